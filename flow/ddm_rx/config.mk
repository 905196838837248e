# ---------------------------------------------------------------------------
# config.mk
# Synthesis settings of the receive partition
# ---------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME            = ddm_rx
export DESIGN_NICKNAME        = ddm_rx
export PLATFORM               = asap7
export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE               = $(PROJECT_DIR)/flow/sdc/ddm_rx_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# ---------------------------------------------------------------------------
# Memories, read as black boxes
# ---------------------------------------------------------------------------

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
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

# Keep every module, so that the registers of different units and lanes are
# never merged and each keeps its unit's name for placement
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
