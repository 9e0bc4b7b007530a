# ORFS settings of rae_top from the clock tree on, kept apart so that a change here keeps the placement

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree and repair
export RAE_TOP_SDC = $(RAE_ROOT)/constraints/rae_top.func.sdc

# The partition's layout joins the top's GDS; its SRAMs have no layout in the kit. The merge joins
# cells of one name, and the two levels' grid generators name vias alike with different pads, so
# the top's own vias take names of their own before the GDS (flow/rae_top/unique_vias.tcl).
export ADDITIONAL_GDS = $(RAE_PART_VIEWS)/rae_part.gds

export SKIP_REPORT_METRICS = 1

# Views: a typical corner beside the two that the flow repairs
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAE_PART_VIEWS)/rae_part_typical.lib

# Timing ECO on the routed database, in the fill step (flow/eco.tcl); RAE_ECO = 0 skips it
export POST_DENSITY_FILL_TCL = $(RAE_ROOT)/flow/eco.tcl
export RAE_ECO ?= 1

# Groups of the strip's free registers in the tree step (flow/rae_top/cts.tcl). One group (as
# top-final-14) spread the top's registers over 168.9 ps at SS after the tree on the 52.6% partition's
# early views (top-cts-15a); four groups side by side spread them over 66.0 ps (top-cts-15)
export RAE_STRIP_GROUPS ?= 4
