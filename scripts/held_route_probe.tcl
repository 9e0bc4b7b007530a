# Probe of the held routes on a routed level: frees every RAE_PROBE_EVERY-th signal net whose pins
# lie inside a window, holds every other wired net with the copy of RAE_HOLD_SCRIPT (flow/eco_hold.tcl
# or an older one), routes the freed nets as the ECO's clean-up rounds do (flow/eco_clean.tcl),
# restores the held wires, and runs the router's checker over the window and 2 um round it, before
# and after. Markers within 0.5 um of the checked box's edge are left out of the counts, since the
# checker reports false markers at its box's edges. Run through ORFS's 'run' target with the late
# settings, so that the level loads as the final stages load it; writes nothing to the results.
#   RAE_PROBE_WINDOW  "x0 y0 x1 y1" in um;  RAE_PROBE_EVERY  default 4;  RAE_PROBE_OUT  report prefix
#   RAE_PROBE_SOURCE  the database in RESULTS_DIR, default 5_route;  RAE_PROBE_HOLD  0 holds nothing

source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[env_var_exists_and_non_empty RAE_PROBE_SOURCE] ? $::env(RAE_PROBE_SOURCE) : "5_route"}]
load_design $source.odb $source.sdc
source $::env(RAE_HOLD_SCRIPT)
# RAE_PROBE_HOLD = 0 holds nothing: the freed nets are routed beside the other nets' wires as
# they are, which the router keeps where it finds no fault (an incremental route)
set hold [expr {[env_var_exists_and_non_empty RAE_PROBE_HOLD] ? $::env(RAE_PROBE_HOLD) : 1}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(RAE_PROBE_WINDOW) wx0 wy0 wx1 wy1
set window [list [expr {round($wx0 * $dbu)}] [expr {round($wy0 * $dbu)}] [expr {round($wx1 * $dbu)}] [expr {round($wy1 * $dbu)}]]
set margin [expr {2 * $dbu}]
set box [list [expr {[lindex $window 0] - $margin}] [expr {[lindex $window 1] - $margin}] \
  [expr {[lindex $window 2] + $margin}] [expr {[lindex $window 3] + $margin}]]
set every [expr {[env_var_exists_and_non_empty RAE_PROBE_EVERY] ? $::env(RAE_PROBE_EVERY) : 4}]
set out $::env(RAE_PROBE_OUT)

# Markers of the checker over the box, without those within 0.5 um of its edge
proc probe_check {name} {
  global box out dbu
  set report ${out}_$name.rpt
  drt::check_drc -output_file $report -box $box
  set stream [open $report]
  set text [read $stream]
  close $stream
  set edge [expr {0.5 * $dbu}]
  set inner 0
  set types [dict create]
  foreach {all type x0 y0 x1 y1} [regexp -all -inline \
      {violation type: ([^\n]+?)\s*\n.*?bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    if {$x0 * $dbu < [lindex $box 0] + $edge || $y0 * $dbu < [lindex $box 1] + $edge ||
        $x1 * $dbu > [lindex $box 2] - $edge || $y1 * $dbu > [lindex $box 3] - $edge} continue
    incr inner
    dict incr types [string map {" " _} $type]
  }
  utl::report "probe $name: [regexp -all {violation type:} $text] markers in the box, $inner inside its edge: $types"
  return $inner
}

set before [probe_check before]

# Wired signal nets whose pins all lie inside the window, every N-th by name
set names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} continue
  set inside 1
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {[$pin xMin] < [lindex $window 0] || [$pin yMin] < [lindex $window 1] ||
        [$pin xMax] > [lindex $window 2] || [$pin yMax] > [lindex $window 3]} {
      set inside 0
      break
    }
  }
  if {$inside} {
    lappend names [$net getName]
  }
}
set freed {}
set index 0
foreach name [lsort $names] {
  if {[incr index] % $every == 0} {
    lappend freed $name
  }
}
utl::report "probe: [llength $names] signal nets inside the window, [llength $freed] freed"

set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -allow_congestion
foreach name $freed {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
# A sum over each wired net's segments and vias, to count the nets that the route changes
proc probe_wire_sum {wire} {
  set count 0
  set sum 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set box [[$step cget -shape] getBox]
      incr count
      incr sum [expr {[$box xMin] + 3 * [$box yMin] + 7 * [$box xMax] + 11 * [$box yMax]}]
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $step
  return [list $count $sum]
}
set wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wires [$net getName] [probe_wire_sum [$net getWire]]
}
if {$hold} {
  set held [rae_hold_all $block]
  utl::report "probe: [dict size $held] nets held by $::env(RAE_HOLD_SCRIPT)"
} else {
  utl::report "probe: no net held"
}
rae_space_unrouted $block
set start [clock seconds]
set iterations [expr {[env_var_exists_and_non_empty RAE_ECO_ROUTE_ITERATIONS] ? $::env(RAE_ECO_ROUTE_ITERATIONS) : 6}]
if {!$hold} { set ::env(RAE_ECO_HOLD) 0 }
rae_detailed_route $block [list -output_drc ${out}_route.rpt -droute_end_iter $iterations -verbose 1]
set stream [open ${out}_route.rpt]
set left [regexp -all {violation type:} [read $stream]]
close $stream
utl::report [format "probe: %d nets routed in %.1f minutes, %d violations left by the router" \
  [llength $freed] [expr {([clock seconds] - $start) / 60.0}] $left]
if {$hold} {
  rae_release_all $block $held
}
set changed 0
dict for {name figures} $wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [probe_wire_sum $wire] ne $figures} {
    incr changed
  }
}
utl::report "probe: [dict size $wires] other wired nets, $changed of them with other wires after the route"
filler_placement [dict keys $fillers]
set after [probe_check after]
utl::report "probe: $before markers before, $after after"
