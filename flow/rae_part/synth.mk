# ORFS settings of rae_part up to synthesis, kept apart so that a later stage's change keeps the netlist

export RAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RAE_FLOW := $(RAE_ROOT)/flow/rae_part

# Design and platform
export DESIGN_NAME     = rae_part
export DESIGN_NICKNAME = rae_part
export PLATFORM        = asap7
export PLATFORM_DIR    = $(RAE_ROOT)/build/platform/asap7_rl
export ASAP7_USE_VT    = RVT LVT
export WORK_HOME       = $(RAE_ROOT)/build/rae_part

# Sources
export SYNTH_HDL_FRONTEND = slang
RAE_PART_RTL ?= $(sort $(wildcard $(RAE_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(RAE_PART_RTL)
export SDC_FILE      = $(RAE_ROOT)/constraints/rae_part.func.sdc
export RAE_SHIFT_SDC = $(RAE_ROOT)/constraints/rae_part.shift.sdc

# SRAM macro; its only timing view is typical, so it serves both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# No full-adder map and no pre-mapping ABC pass, with ABC's delay script: the stock adder map
# leaves multiplier trees far short of 800 MHz at the slow corner without SLVT.
export CORNER                  = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1250
# Register arrays with indexed access come out of the front end as memories and are mapped to
# flops, so the memory size check only guards against a runaway array.
export SYNTH_MEMORY_MAX_BITS   = 32768
