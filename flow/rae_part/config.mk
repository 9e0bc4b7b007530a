# ORFS configuration of the partition rae_part

include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

# Timing corners for every stage after synthesis
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core holds the finished cells and the SRAMs at 54% within two points. The first sizing, from
# the frozen RTL's synthesis (14,600.6 um2 of cells grown by 20% for repair and the tree, plus
# 5,617.9 um2 of SRAMs, at 54%), gave 185.112 x 231.660 um, and the finished partition filled 51.8%
# of it (part-final-10: 16,579.8 um2 of cells and 5,617.9 um2 of SRAMs in 42,883.0 um2), since
# repair added fewer cells than allowed for. The core is now sized from those finished figures.
# At 53.3% (182.628 x 228.150 um) global route overflowed (part-grt-11) and, with M2 at 0.45,
# detoured nets round the solver (part-grt-11b; the M2 setting was later found to be the cause,
# see grt_layers.tcl). It is sized at 52.6%, the least that keeps half a point above the band's
# floor: 22,197.7 / 0.526 = 42,201 um2 at the width to height ratio of 0.8 that gives the die its
# 1.6:1 shape with two rows of four, or 3,403 sites by 851 rows (42,223.2 um2). Width is a whole
# number of sites (0.054 um), height of rows (0.27 um). The margin is a multiple of both the row
# height and the M4 pitch (0.048 um), so the SRAMs stand flush with the core and their pins on the
# M4 tracks.
RAE_CORE_WIDTH  ?= 183.762
RAE_CORE_HEIGHT ?= 229.77
RAE_CORE_MARGIN  = 2.16
export DIE_AREA  = 0 0 $(shell echo "$(RAE_CORE_WIDTH) + 2 * $(RAE_CORE_MARGIN)" | bc) $(shell echo "$(RAE_CORE_HEIGHT) + 2 * $(RAE_CORE_MARGIN)" | bc)
export CORE_AREA = $(RAE_CORE_MARGIN) $(RAE_CORE_MARGIN) $(shell echo "$(RAE_CORE_WIDTH) + $(RAE_CORE_MARGIN)" | bc) $(shell echo "$(RAE_CORE_HEIGHT) + $(RAE_CORE_MARGIN)" | bc)
export IO_CONSTRAINTS      = $(RAE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(RAE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RAE_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.5
export PDN_TCL             = $(RAE_FLOW)/pdn.tcl

# Signals on M2 to M5 only; M6 and above belong to the top
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
# The standard cells fill about half of the core outside the SRAMs, so the placer's target density
# sits just above that share and the cells spread over the whole core. One site of padding on each
# side of every cell keeps room for pin access on M2 between neighbours (most of the detailed
# router's violations on earlier passes were M2 end-of-line keep-outs between abutted cells).
# Global placement is timing-driven in the production flow; CI turns that off for its time budget.
# The placer packs the solver at the centre to its target density and leaves the sides sparse. With
# an addition of 0.10 the target was 0.632 on the first core (0.644 once timing-driven placement
# raised it) and 0.641 (0.662) on the 52.6% core; with 0.06 it is 0.625 (0.644) there, as on the
# first core. On global route with M2 at 0.45 the lower density cut the hold misses at the start
# of the repair from 1,523 to 659 (part-grt-12, part-grt-13); its effect at M2 0.50, where
# part-grt-14 was clean, was not measured.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY_LB_ADDON = 0.06
export GPL_TIMING_DRIVEN     ?= 1
export POST_GLOBAL_PLACE_TCL = $(RAE_FLOW)/scan_stitch.tcl
export HOLD_SLACK_MARGIN     = 0
export SETUP_SLACK_MARGIN    = 0
export TNS_END_PERCENT       = 100
