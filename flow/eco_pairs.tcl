# Nets to free for a clean-up round after a check of the whole level (flow/eco_clean.tcl,
# RAE_ECO_CLEAN_PICK_TCL), from the markers in $text into the dict $freed
#
# The router does not apply corner spacing against held wires, so a marker between a new wire
# and a held one stands when only the new net is routed again. Every net that a marker names is
# freed here, clock nets too except those on a macro's pin, with every signal net whose wires
# pass within RAE_ECO_CLEAN_RADIUS um of the marker, so that the router sees the whole corner.
set radius [expr {round($::env(RAE_ECO_CLEAN_RADIUS) * [$block getDbUnitsPerMicron])}]
set scale [$block getDbUnitsPerMicron]
set boxes {}
foreach chunk [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
  foreach {all kind name} [regexp -all -inline {(net):(\S+)} $chunk] {
    set net [$block findNet $name]
    # Sign-off writes names plain; the database keeps the escapes of brackets and slashes
    if {$net eq "NULL"} {
      if {![info exists pair_plain_names]} {
        set pair_plain_names [dict create]
        foreach candidate [$block getNets] {
          dict set pair_plain_names [string map {\\ {}} [$candidate getName]] $candidate
        }
      }
      if {[dict exists $pair_plain_names $name]} {
        set net [dict get $pair_plain_names $name]
      }
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set on_macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set on_macro 1 }
    }
    if {[$net getSigType] eq "CLOCK" && $on_macro} continue
    dict set freed [$net getName] $net
  }
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $chunk -> x1 y1 x2 y2]} {
    lappend boxes [list [expr {round($x1 * $scale) - $radius}] [expr {round($y1 * $scale) - $radius}] \
      [expr {round($x2 * $scale) + $radius}] [expr {round($y2 * $scale) + $radius}]]
  }
}
proc rae_touches {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} { return 1 }
  }
  return 0
}
set near 0
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set step [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $freed [$net getName]] || [$net isSpecial]} continue
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set term [$net getTermBBox]
  set reach [expr {20 * $scale}]
  if {![rae_touches [expr {[$term xMin] - $reach}] [expr {[$term yMin] - $reach}] \
      [expr {[$term xMax] + $reach}] [expr {[$term yMax] + $reach}] $boxes]} continue
  set hit 0
  $paths begin $wire
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set point [$step cget -point]
        set hit [rae_touches [$point getX] [$point getY] [$point getX] [$point getY] $boxes]
      } else {
        set box [$shape getBox]
        set hit [rae_touches [$box xMin] [$box yMin] [$box xMax] [$box yMax] $boxes]
      }
      if {$hit} break
    }
  }
  if {$hit} {
    dict set freed [$net getName] $net
    incr near
  }
}
odb::delete_dbWirePathItr $paths
odb::delete_dbWirePath $path
odb::delete_dbWirePathShape $step
utl::report "ECO clean-up round $round: [llength $boxes] markers, $near nets freed beside them"
