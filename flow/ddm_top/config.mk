# ---------------------------------------------------------------------------
# config.mk
# Synthesis settings of the demodulator top
# ---------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME            = ddm_top
export DESIGN_NICKNAME        = ddm_top
export PLATFORM               = asap7
export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE               = $(PROJECT_DIR)/flow/sdc/ddm_top_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# The partition is hardened on its own and placed as a macro
export SYNTH_BLACKBOXES       = ddm_rx

export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/ddm_top/canonicalize.tcl

# The partition's memory wrappers are among the sources, so the memories'
# views are read to resolve them, although the top holds none
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

# Slow corner, LVT first so that flip-flops and clock buffers are LVT
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock full-adder map gives FAx1 and HAxp5 chains that are far too slow
# at 909 ps, so adders are left to ABC's delay mapping
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# Keep every module, so that the copies of a register near each partition
# row are never merged and each keeps its unit's name for placement
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
