# Setup repair at the slow corner after detailed placement, then legalize again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Hold waits for the clock tree: with ideal clocks it would only pad the SRAM inputs twice
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement

# Legalizing moves the repaired cells: with improve_placement after it, WNS fell from -95 to
# -144 ps. A second pass on the worst paths alone, then legalizing without improve_placement,
# won most of it back (-80 ps) in four minutes.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

source $::env(RAE_ROOT)/flow/rae_part/timing_report.tcl
rae_timing_report 3_6_place_repair

write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
