# ORFS configuration of the top level rae_top, with the eight rae_part as hardened blocks

export RAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RAE_TOP_FLOW := $(RAE_ROOT)/flow/rae_top

# Design and platform
export DESIGN_NAME     = rae_top
export DESIGN_NICKNAME = rae_top
export PLATFORM        = asap7
export PLATFORM_DIR    = $(RAE_ROOT)/build/platform/asap7_rl
export ASAP7_USE_VT    = RVT LVT
export WORK_HOME       = $(RAE_ROOT)/build/rae_top

# Sources: all RTL, with rae_part a black box. The SRAM's Liberty names the one cell of the
# partition's RTL that no source defines.
export SYNTH_HDL_FRONTEND = slang
RAE_TOP_RTL ?= $(sort $(wildcard $(RAE_ROOT)/rtl/*.sv))
export VERILOG_FILES    = $(RAE_TOP_RTL)
export SYNTH_BLACKBOXES = rae_part
export SYNTH_CANONICALIZE_TCL = $(RAE_TOP_FLOW)/synth_blackbox.tcl
export SDC_FILE         = $(RAE_ROOT)/constraints/rae_top.func.sdc
export RAE_SHIFT_SDC    = $(RAE_ROOT)/constraints/rae_top.shift.sdc

# Partition views from the partition flow's abstract. Synthesis needs none of them, so that the
# top's netlist can be checked before the partition is laid out.
RAE_PART_VIEWS ?= $(RAE_ROOT)/build/rae_part/results/asap7/rae_part/base
export ADDITIONAL_LEFS = $(RAE_PART_VIEWS)/rae_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis, as for the partition: no full-adder map and ABC's delay script
export CORNER                  = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# Timing corners for every stage after synthesis, with the partition's own views
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAE_PART_VIEWS)/rae_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAE_PART_VIEWS)/rae_part_fast.lib

# Floorplan: die from the partition outline, then pins, partitions and grid by script
export PRE_FLOORPLAN_TCL   = $(RAE_TOP_FLOW)/die.tcl
export FOOTPRINT_TCL       = $(RAE_TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(RAE_ROOT)/flow/rae_part/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RAE_TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(RAE_TOP_FLOW)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(RAE_TOP_FLOW)/layer_rc.tcl

# Top signals on M2 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement, timing-driven, with the chains stitched once the cells have places
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RAE_TOP_FLOW)/scan_stitch.tcl
export SETUP_SLACK_MARGIN    = 0
export TNS_END_PERCENT       = 100

# Hold is repaired once the tree is built, with 10 ps kept in hand (ps, as the kit's Liberty)
export HOLD_SLACK_MARGIN = 10
