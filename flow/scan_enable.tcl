# Scan enable buffered after the tree
#
# The functional constraints hold scan_en at 0, and repair_design leaves a constant net alone, so
# the enable reached every scan flop and clock gate unbuffered. The case analysis is dropped here
# and the design repaired again, so that shift mode gets a buffered enable. The constraints that
# later stages read keep scan_en free for hold.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_1_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The enable changes only between shift and capture, and its setup is timed at the shift clock's
# 10 ns in the shift mode's own constraints. Against the 800 MHz clock the repair would chase it
# for nothing, so the flow drops its setup check and keeps its hold check.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

report_net scan_en
repair_design -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold on the scan enable's own paths, now that it has a tree of buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
