# ORFS settings of rae_part from the clock tree on, kept apart so that a change here keeps the placement

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree and repair
export RAE_PART_SDC       = $(RAE_ROOT)/constraints/rae_part.func.sdc
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 10
export SKIP_LAST_GASP     = 1

# Routing
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(RAE_FLOW)/grt_layers.tcl
# Fifty rounds of rip-up and reroute in place of the stock thirty: on part-grt-11 the overflow was
# still falling at the thirtieth (20, then 4)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# Finishing: filler cells only, since the kit gives no metal fill rules
export SKIP_REPORT_METRICS = 1

# Views: a typical corner beside the two that the flow repairs
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Timing ECO on the routed database, in the fill step (flow/eco.tcl); RAE_ECO = 0 skips it
export POST_DENSITY_FILL_TCL = $(RAE_ROOT)/flow/eco.tcl
export RAE_ECO ?= 1
