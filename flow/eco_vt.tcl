# Setup repair by threshold swap on the routed database, the last step of the final stage
#
# Each full route moves every wire, and the slack after it is not the slack that the repair before
# it aimed at: part-final-10's route after the slew step came out at -10.3 ps of setup (TNS -40 ps)
# where the level had read +3.3 ps before it. A cell's RVT and LVT versions have one footprint and
# the same pins, so swapping one for the other changes no wire: this step repairs setup with the
# resizer's threshold swap alone (repair_timing -sequence vt_swap, footprints matched) on the
# extracted level, to RAE_ECO_VT_MARGIN ps (default 5), and checks that no cell moved, changed size
# or was added. Hold is reported before and after; the swap only makes cells faster.

if {[info exists ::env(RAE_ECO)] && $::env(RAE_ECO) == 0} {
  puts "ECO threshold swap: the ECO is off (RAE_ECO = 0)"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set threads [expr {[env_var_exists_and_non_empty NUM_CORES] ? $::env(NUM_CORES) : 4}]
set margin [expr {[env_var_exists_and_non_empty RAE_ECO_VT_MARGIN] ? $::env(RAE_ECO_VT_MARGIN) : 5}]

# Extraction in a session of its own, as in flow/eco.tcl
set ::env(RAE_ECO_DB) $::env(RESULTS_DIR)/6_1_vt_before.odb
set ::env(RAE_ECO_SPEF) $::env(RESULTS_DIR)/6_1_vt_before.spef
write_db $::env(RAE_ECO_DB)
exec openroad -no_init -no_splash -exit -threads $threads \
  [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $::env(RAE_ECO_SPEF)

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "ECO threshold swap: before, setup %.1f ps, hold %.1f ps, target %s ps" \
  $setup_before $hold_before $margin]
if {$setup_before >= $margin} {
  utl::report "ECO threshold swap: setup meets the target, nothing changed"
  exit
}

# The resizer's cell swaps call the global router, which holds no routes on a routed database and
# crashed without them (signal 11 in addDirtyNet, part-final-10's first try): route globally first,
# with the level's own layer adjustments, and keep the extracted parasitics. The guides are not used.
if {[env_var_exists_and_non_empty RAE_ECO_GRT_TCL]} {
  source $::env(RAE_ECO_GRT_TCL)
}
global_route -allow_congestion
read_spef $::env(RAE_ECO_SPEF)

set places [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $margin \
    -max_iterations 1000 -verbose} message]} {
  utl::warn FLW 913 "ECO threshold swap: repair_timing stopped: $message"
}

# Nothing may move, change size or appear
set swaps {}
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    utl::warn FLW 914 "ECO threshold swap: new instance $name"
    incr faults
    continue
  }
  lassign [dict get $places $name] master x0 y0 x1 y1
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
    utl::warn FLW 915 "ECO threshold swap: $name moved or changed size ($master to [[$inst getMaster] getName])"
    incr faults
  } elseif {$master ne [[$inst getMaster] getName]} {
    lappend swaps [list $name [[$inst getMaster] getName]]
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  utl::warn FLW 916 "ECO threshold swap: [expr {[dict size $places] - [llength [$block getInsts]]}] instances removed"
  incr faults
}
if {$faults > 0} {
  utl::error FLW 917 "ECO threshold swap: $faults cells moved, changed size, appeared or went; nothing written"
}
utl::report [format "ECO threshold swap: %d cells swapped; after, setup %.1f ps, hold %.1f ps (before %.1f and %.1f)" \
  [llength $swaps] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  $setup_before $hold_before]

# The swaps are applied to the database as it was before the repair, in a session of its own: in
# this one the global router took the wires off every net of a swapped cell (part-final-10's second
# try left four nets open in sign-off's LVS)
set stream [open $::env(RESULTS_DIR)/6_1_vt_swaps.txt w]
foreach swap $swaps {
  puts $stream [join $swap " "]
}
close $stream
set ::env(RAE_ECO_VT_SWAPS) $::env(RESULTS_DIR)/6_1_vt_swaps.txt
set ::env(RAE_ECO_VT_OUT) $::env(RESULTS_DIR)/6_1_fill.odb
exec openroad -no_init -no_splash -exit -threads $threads \
  [file join [file dirname [info script]] eco_vt_apply.tcl] >@ stdout 2>@ stderr
