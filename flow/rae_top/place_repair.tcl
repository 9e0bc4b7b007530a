# Setup repair of rae_top after detailed placement, at the slow corner with the partitions' views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# test_mode reaches every partition and both reset bypasses, and the functional constraints hold it
# at 0, so repair_design leaves the net alone (2.2 ns of slew at sign-off on top-final-3). It is
# repaired with the case analysis lifted for this step only.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# Hold is left to the clock tree, since with ideal clocks every partition input reads as a miss
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(RAE_ROOT)/flow/rae_part/timing_report.tcl
rae_timing_report 3_6_place_repair

write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
