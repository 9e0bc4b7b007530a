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

# Clock gate enables on a driver of their own
# The ingress data gate's enable (the estimate handshake from est_valid) also fed 18 registers, and
# its 262 ps of slew at SS cost 105 ps of the gate's setup (top-grt-16). Where a gate's enable net
# has more loads than the gate, the others move behind a buffer at their centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc rae_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set enable_iterm [$gate findITerm ENA]
  if {[$enable_iterm getNet] eq "NULL"} continue
  set enable [rae_sta_pin $enable_iterm]
  set others {}
  set sum_x 0
  set sum_y 0
  foreach iterm [[$enable_iterm getNet] getITerms] {
    if {$iterm eq $enable_iterm || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set pin [rae_sta_pin $iterm]
    if {$pin eq "" || $pin eq "NULL"} continue
    lappend others $pin
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $others] < 4} continue
  set x [expr {double($sum_x) / [llength $others] / $dbu}]
  set y [expr {double($sum_y) / [llength $others] / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $others -location [list $x $y] \
    -buffer_name enable_split_buf_$index -net_name enable_split_net_$index
  utl::report [format "Enable split: %s keeps its driver, %d other loads behind a buffer at (%.1f, %.1f) um" \
    [get_full_name $enable] [llength $others] $x $y]
  incr index
}
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(RAE_ROOT)/flow/rae_part/timing_report.tcl
rae_timing_report 3_6_place_repair

write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
