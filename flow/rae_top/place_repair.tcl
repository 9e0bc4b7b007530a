# Setup repair of rae_top after detailed placement, at the slow corner with the partitions' views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Hold is left to the clock tree, since with ideal clocks every partition input reads as a miss
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(RAE_ROOT)/flow/rae_part/timing_report.tcl
rae_timing_report 3_6_place_repair

write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
