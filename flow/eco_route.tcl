# Full route after the timing ECO (RAE_ECO_ROUTE = full), in a session of its own
#
# flow/eco.tcl leaves every signal net without wires and with its global-route guides. This step
# routes the whole level from those guides with the router's full run of passes, as the route step
# did, and writes its markers where the clean-up rounds (flow/eco_clean.tcl) read them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_hold.tcl]
set block [ord::get_db_block]

set mode [expr {[env_var_exists_and_non_empty RAE_ECO_ROUTE] ? $::env(RAE_ECO_ROUTE) : "held"}]
set routing [rae_unrouted $block]
if {![env_var_exists_and_non_empty RAE_ECO] || $::env(RAE_ECO) == 0 || $mode ne "full" || $routing == 0} {
  utl::report "ECO full route: nothing to route (ECO [expr {[env_var_exists_and_non_empty RAE_ECO] ? $::env(RAE_ECO) : 0}], mode $mode, $routing nets without wires)"
  exit
}

set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers

set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
file delete $drc_report
set last [expr {[env_var_exists_and_non_empty RAE_ECO_FULL_LAST_PASS] ? $::env(RAE_ECO_FULL_LAST_PASS) : 63}]
set arguments [list -output_drc $drc_report -droute_end_iter $last -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
set start [clock seconds]
detailed_route {*}$arguments
set stream [open $drc_report]
set left [regexp -all {violation type:} [read $stream]]
close $stream
utl::report [format "ECO full route: %d nets routed in %.1f minutes, %d violations left" \
  $routing [expr {([clock seconds] - $start) / 60.0}] $left]

set unrouted [rae_unrouted $block]
if {$unrouted > 0} {
  utl::warn FLW 907 "ECO full route: $unrouted nets left without wires"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement [dict keys $fillers]
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
