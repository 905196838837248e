# ---------------------------------------------------------------------------
# Makefile
# Build targets of the demodulator
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
BUILD       := build
TECH        := $(BUILD)/tech
RX          := $(BUILD)/ddm_rx
TOP         := $(BUILD)/ddm_top

# Tool runs are pinned to their own cores and thread count
THREADS     ?= 8
CPUS        ?= 0-7

# Margins of the ECO stage, such as ECO_HOLD_MARGIN=12
ECO_SETTINGS ?=
PIN         := taskset -c $(CPUS)

.PHONY: all FORCE
all: rx-place top-place

# ---------------------------------------------------------------------------
# Stage signatures
# ---------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes: its signature
# file holds their hashes and is rewritten only when one of them differs
define signature
	@mkdir -p $(dir $@)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Technology settings
# ---------------------------------------------------------------------------

TECH_FILES  := $(TECH)/settings.tcl $(TECH)/rc.tcl $(TECH)/settings.mk

# The script rewrites a file only when its content changes
$(TECH_FILES) &: flow/tech/make_tech.py FORCE
	python3 flow/tech/make_tech.py --platform $(FLOW_HOME)/platforms/asap7 --out $(TECH)

.PHONY: tech
tech: $(TECH_FILES)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

RTL         := $(sort $(wildcard rtl/*.sv))

# ORFS synthesis of one level: $(1) level, $(2) build folder
define synthesize
	rm -rf $(2)/results $(2)/logs/synth $(2)/reports/synth $(2)/objects
	$(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(2) \
	  RESULTS_DIR=$(CURDIR)/$(2)/results \
	  LOG_DIR=$(CURDIR)/$(2)/logs/synth \
	  REPORTS_DIR=$(CURDIR)/$(2)/reports/synth \
	  OBJECTS_DIR=$(CURDIR)/$(2)/objects \
	  NUM_CORES=$(THREADS) \
	  ASAP7_USE_VT="$$(sed -n 's/^TECH_USE_VT *= *//p' $(TECH)/settings.mk)" \
	  DONT_USE_CELLS="$$(sed -n 's/^TECH_DONT_USE *= *//p' $(TECH)/settings.mk)" \
	  do-yosys-canonicalize do-yosys
	cp $(2)/results/1_2_yosys.v $(2)/results/1_synth.v
endef

$(RX)/synth.sig: $(RTL) flow/ddm_rx/config.mk $(TECH)/settings.mk FORCE
	$(signature)

$(RX)/results/1_synth.v: $(RX)/synth.sig
	$(call synthesize,ddm_rx,$(RX))

$(TOP)/synth.sig: $(RTL) flow/ddm_top/config.mk flow/ddm_top/canonicalize.tcl $(TECH)/settings.mk FORCE
	$(signature)

$(TOP)/results/1_synth.v: $(TOP)/synth.sig
	$(call synthesize,ddm_top,$(TOP))

.PHONY: rx-synth top-synth
rx-synth: $(RX)/results/1_synth.v
top-synth: $(TOP)/results/1_synth.v

# ---------------------------------------------------------------------------
# OpenROAD stages
# ---------------------------------------------------------------------------

# The global-route stage's capacitance estimate (specification 8.3)
GCELL_ESTIMATE := flow/scripts/gcell_parasitics.tcl scripts/wire_dump.py scripts/gcell_spef.py \
                  scripts/wire_estimate.py scripts/correlation.py flow/tech/make_tech.py
COMMON      := flow/scripts/common.tcl $(TECH)/settings.tcl $(TECH)/rc.tcl
RX_SDC      := flow/sdc/ddm_rx_func.sdc flow/sdc/ddm_rx_shift.sdc flow/sdc/port_reference.tcl
TOP_SDC     := flow/sdc/ddm_top_func.sdc flow/sdc/ddm_top_shift.sdc flow/sdc/port_reference.tcl

# One script in its own session: $(1) level, $(2) script, $(3) log name,
# $(4) further settings. The output's end is shown when the run fails.
define openroad
mkdir -p $(BUILD)/$(1)/logs && \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_DIR=$(TECH) THREADS=$(THREADS) $(4) \
	  $(PIN) openroad -exit -no_splash -log $(BUILD)/$(1)/logs/$(3).log flow/scripts/$(2) \
	  > $(BUILD)/$(1)/logs/$(3).out 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(3).out; exit 1; }
endef

# Stage chain of one level: $(1) level, $(2) floorplan script,
# $(3) grid script, $(4) extra inputs of the floorplan, $(5) SDC files
define stages
$(BUILD)/$(1)/2_1_floorplan.sig: $(BUILD)/$(1)/results/1_synth.v $(COMMON) flow/scripts/$(2) $(4) $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/2_1_floorplan.sig
	$$(call openroad,$(1),$(2),2_1_floorplan)

$(BUILD)/$(1)/2_2_floorplan_scan.sig: $(BUILD)/$(1)/2_1_floorplan.odb $(COMMON) flow/scripts/scan_replace.tcl $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/2_2_floorplan_scan.odb: $(BUILD)/$(1)/2_2_floorplan_scan.sig
	$$(call openroad,$(1),scan_replace.tcl,2_2_floorplan_scan)

$(BUILD)/$(1)/2_3_floorplan_tapcell.sig: $(BUILD)/$(1)/2_2_floorplan_scan.odb $(COMMON) flow/scripts/tapcell.tcl $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/2_3_floorplan_tapcell.odb: $(BUILD)/$(1)/2_3_floorplan_tapcell.sig
	$$(call openroad,$(1),tapcell.tcl,2_3_floorplan_tapcell)

$(BUILD)/$(1)/2_floorplan.sig: $(BUILD)/$(1)/2_3_floorplan_tapcell.odb $(COMMON) flow/scripts/$(3) $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sig
	$$(call openroad,$(1),$(3),2_4_floorplan_pdn)

$(BUILD)/$(1)/3_3_place_gp.sig: $(BUILD)/$(1)/2_floorplan.odb $(COMMON) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/3_3_place_gp.odb: $(BUILD)/$(1)/3_3_place_gp.sig
	$$(call openroad,$(1),global_place.tcl,3_3_place_gp)

$(BUILD)/$(1)/3_4_place_resized.sig: $(BUILD)/$(1)/3_3_place_gp.odb $(COMMON) flow/scripts/resize.tcl $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/3_4_place_resized.odb: $(BUILD)/$(1)/3_4_place_resized.sig
	$$(call openroad,$(1),resize.tcl,3_4_place_resized)

$(BUILD)/$(1)/3_place.sig: $(BUILD)/$(1)/3_4_place_resized.odb $(COMMON) flow/scripts/detail_place.tcl $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.sig
	$$(call openroad,$(1),detail_place.tcl,3_5_place_dp)

$(BUILD)/$(1)/4_1_cts.sig: $(BUILD)/$(1)/3_place.odb $(COMMON) flow/scripts/cts.tcl $(CTS_EXTRA_$(1)) $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/4_1_cts.odb: $(BUILD)/$(1)/4_1_cts.sig
	$$(call openroad,$(1),cts.tcl,4_1_cts)

$(BUILD)/$(1)/4_cts.sig: $(BUILD)/$(1)/4_1_cts.odb $(COMMON) flow/scripts/mirror.tcl $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.sig
	$$(call openroad,$(1),mirror.tcl,4_cts)

$(BUILD)/$(1)/5_1_grt.sig: $(BUILD)/$(1)/4_cts.odb $(COMMON) flow/scripts/global_route.tcl flow/scripts/route_settings.tcl \
	  $(GCELL_ESTIMATE) $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.sig
	$$(call openroad,$(1),global_route.tcl,5_1_grt)

$(BUILD)/$(1)/5_2_route.sig: $(BUILD)/$(1)/5_1_grt.odb $(COMMON) flow/scripts/detail_route.tcl flow/scripts/route_settings.tcl $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.sig
	$$(call openroad,$(1),detail_route.tcl,5_2_route)

# Post-route ECO on the extracted database, which final builds on
$(BUILD)/$(1)/5_3_eco.sig: $(BUILD)/$(1)/5_2_route.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/route_settings.tcl $(ECO_EXTRA_$(1)) $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_3_eco.sig
	$$(call openroad,$(1),eco.tcl,5_3_eco,$(ECO_SETTINGS))

$(BUILD)/$(1)/final.sig: $(BUILD)/$(1)/5_3_eco.odb $(COMMON) flow/scripts/final.tcl flow/scripts/vt_swap.tcl $(5) FORCE
	$$(signature)
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/final.sig
	$$(call openroad,$(1),final.tcl,final)

$(BUILD)/$(1)/reports/final_func.rpt: $(BUILD)/$(1)/final.odb flow/scripts/report_final.tcl
	$$(call openroad,$(1),report_final.tcl,report_final)


# The layout is streamed with the platform's layer map, from a technology
# file whose LEF paths count from the DEF's folder
$(BUILD)/$(1)/objects/klayout.lyt: $(TECH)/settings.tcl
	mkdir -p $$(dir $$@)
	$$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $$@ \
	  --lef-files $(KLAYOUT_LEFS_$(1)) --reference-dir $(BUILD)/$(1) \
	  --map-files $$(wildcard $(FLOW_HOME)/platforms/asap7/*map)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/objects/klayout.lyt $(GDS_EXTRA_$(1))
	GDS_ALLOW_EMPTY="fakeram.*" $(PIN) klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(GDS_EXTRA_$(1))" \
	  -rd config_file= -rd seal_file= \
	  -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/objects/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

# Placed timing in each mode at the slow corner
$(BUILD)/$(1)/reports/3_place_%.rpt: $(BUILD)/$(1)/3_place.odb flow/scripts/report_place.tcl
	$$(call openroad,$(1),report_place.tcl,3_place_$$*,MODE=$$*)
endef

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MEMORY_LEFS  := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# The top's tree is balanced against the routed partition's latency
CTS_EXTRA_ddm_top    := flow/scripts/clock_top.tcl $(RX)/reports/clock_latency.txt
# The top's ECO repairs slew on the extracted parasitics (specification 8.4)
ECO_EXTRA_ddm_rx     :=
ECO_EXTRA_ddm_top    := flow/scripts/slew_split.tcl

KLAYOUT_LEFS_ddm_rx  := $(CELL_LEFS) $(MEMORY_LEFS)
KLAYOUT_LEFS_ddm_top := $(CELL_LEFS) $(CURDIR)/$(RX)/abstract/ddm_rx.lef
GDS_EXTRA_ddm_rx     :=
GDS_EXTRA_ddm_top    := $(RX)/final.gds

$(eval $(call stages,ddm_rx,floorplan_rx.tcl,pdn_rx.tcl,,$(RX_SDC)))
# Every top stage reads the partition views, so each depends on them
PARTITION_VIEWS := $(foreach corner,slow typical fast,$(RX)/abstract/ddm_rx_$(corner).lib) $(RX)/abstract/ddm_rx.lef

$(eval $(call stages,ddm_top,floorplan_top.tcl,pdn_top.tcl,,$(TOP_SDC) $(PARTITION_VIEWS)))

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------

# One session a corner, so that each view keeps its own clock-to-output
RX_VIEWS    := $(foreach corner,slow typical fast,$(RX)/abstract/ddm_rx_$(corner).lib) $(RX)/abstract/ddm_rx.lef

$(RX)/abstract.sig: $(RX)/final.odb $(RX)/reports/final_func.rpt $(COMMON) flow/scripts/abstract.tcl $(RX_SDC) FORCE
	$(signature)

$(RX_VIEWS) &: $(RX)/abstract.sig
	for corner in slow typical fast; do \
	  $(call openroad,ddm_rx,abstract.tcl,abstract_$$corner,CORNER=$$corner) || exit 1; \
	done

# The slow view's session also writes the partition's mean clock latency
$(RX)/reports/clock_latency.txt: $(RX_VIEWS) ;

.PHONY: rx-abstract
rx-abstract: $(RX_VIEWS)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

TOP_VIEWS   := $(foreach corner,slow typical fast,$(TOP)/abstract/ddm_top_$(corner).lib) $(TOP)/abstract/ddm_top.lef

$(TOP)/abstract.sig: $(TOP)/final.odb $(TOP)/reports/final_func.rpt $(RX_VIEWS) $(COMMON) flow/scripts/abstract.tcl $(TOP_SDC) FORCE
	$(signature)

$(TOP_VIEWS) &: $(TOP)/abstract.sig
	for corner in slow typical fast; do \
	  $(call openroad,ddm_top,abstract.tcl,abstract_$$corner,CORNER=$$corner) || exit 1; \
	done

.PHONY: top-abstract handoff handoff-check
top-abstract: $(TOP_VIEWS)

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff
handoff: rx-final rx-abstract top-final top-abstract
	BUILD=$(BUILD) TECH=$(TECH) THREADS=$(THREADS) CPUS=$(CPUS) scripts/handoff.sh

# The top's set timed in sta against the sign-off report
handoff-check: handoff
	BUILD=$(BUILD) CPUS=$(CPUS) scripts/handoff_check.sh

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# CI stops at global placement of the partition
$(RX)/reports/check_3_3_place_gp_%.txt: $(RX)/3_3_place_gp.odb flow/scripts/check_stage.tcl $(RX_SDC)
	$(call openroad,ddm_rx,check_stage.tcl,check_3_3_place_gp_$*,STAGE=3_3_place_gp MODE=$*)

$(TOP)/reports/check_3_place_%.txt: $(TOP)/3_place.odb flow/scripts/check_stage.tcl $(TOP_SDC)
	$(call openroad,ddm_top,check_stage.tcl,check_3_place_$*,STAGE=3_place MODE=$*)

$(RX)/reports/check_3_place_%.txt: $(RX)/3_place.odb flow/scripts/check_stage.tcl $(RX_SDC)
	$(call openroad,ddm_rx,check_stage.tcl,check_3_place_$*,STAGE=3_place MODE=$*)

# Netlist of the partition's global placement, where the chains are first
# stitched, for the scan shift check in CI
$(RX)/3_3_place_gp.v: $(RX)/3_3_place_gp.odb flow/scripts/write_netlist.tcl
	$(call openroad,ddm_rx,write_netlist.tcl,write_netlist,STAGE=3_3_place_gp)

# ---------------------------------------------------------------------------
# Level targets
# ---------------------------------------------------------------------------

.PHONY: rx-floorplan rx-gpl rx-place rx-final top-floorplan top-place top-final

rx-floorplan: $(RX)/2_floorplan.odb

rx-gpl: $(RX)/reports/check_3_3_place_gp_func.txt $(RX)/reports/check_3_3_place_gp_shift.txt

rx-place: $(RX)/3_place.odb $(RX)/reports/3_place_func.rpt $(RX)/reports/3_place_shift.rpt \
          $(RX)/reports/check_3_place_func.txt $(RX)/reports/check_3_place_shift.txt
	python3 scripts/check_floorplan.py --level ddm_rx --stage place

rx-final: $(RX)/final.gds $(RX)/reports/final_func.rpt

top-floorplan: $(TOP)/2_floorplan.odb

top-place: $(TOP)/3_place.odb $(TOP)/reports/3_place_func.rpt $(TOP)/reports/3_place_shift.rpt \
           $(TOP)/reports/check_3_place_func.txt $(TOP)/reports/check_3_place_shift.txt
	python3 scripts/check_floorplan.py --level ddm_top --stage place

top-final: $(TOP)/final.gds $(TOP)/reports/final_func.rpt

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every level to GDS, then the sign-off command and the project's own
# checks. Each step runs even when an earlier one fails, and the target
# fails at the end if any did.
# SIGNOFF_ARGS=--record writes a changed layout's figures to
# runs/signoff.csv, for the check record.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: rx-final rx-abstract top-final
	@status=0; \
	signoff run signoff/ddm_rx.toml  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ddm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	scripts/flat_timing.sh || status=1; \
	scripts/scan_shift.sh ddm_rx || status=1; \
	SCAN_SIMULATOR=verilator scripts/scan_shift.sh ddm_top || status=1; \
	scripts/decision_latency.sh || status=1; \
	scripts/reset_4state.sh || status=1; \
	scripts/reset_4state.sh --netlist || status=1; \
	python3 scripts/check_vt_share.py || status=1; \
	python3 scripts/correlation.py --level ddm_rx || status=1; \
	python3 scripts/correlation.py --level ddm_top || status=1; \
	python3 scripts/margins.py || status=1; \
	python3 scripts/check_floorplan.py --level ddm_rx --stage final || status=1; \
	python3 scripts/check_floorplan.py --level ddm_top --stage final || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# Drawn large enough for the viewer to show single cells, then reduced to
# 48 colours to stay under 200 kB
RENDER_WIDTH_ddm_rx  := 1400
RENDER_WIDTH_ddm_top := 4800
IMAGE_WIDTH_ddm_rx   := 700
IMAGE_WIDTH_ddm_top  := 1000

define picture
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_DIR=$(TECH) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  STAGE=$(2) IMAGE=$(BUILD)/$(1)/reports/$(2).png IMAGE_WIDTH=$(RENDER_WIDTH_$(1)) \
	  $(PIN) openroad -no_splash -gui -log $(BUILD)/$(1)/logs/image_$(2).log flow/scripts/save_image.tcl > /dev/null 2>&1
	convert $(BUILD)/$(1)/reports/$(2).png -resize $(IMAGE_WIDTH_$(1))x -colors 48 $@
endef

runs/%_place.png: $(BUILD)/%/3_place.odb flow/scripts/save_image.tcl
	$(call picture,$*,3_place)

runs/%_final.png: $(BUILD)/%/final.odb flow/scripts/save_image.tcl
	$(call picture,$*,final)

.PHONY: images
images: runs/ddm_rx_place.png runs/ddm_top_place.png runs/ddm_rx_final.png runs/ddm_top_final.png

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh

# ---------------------------------------------------------------------------
# Cleaning
# ---------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(TECH) $(RX) $(TOP)
