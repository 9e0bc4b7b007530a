# Router's check of the whole level after the held routes
#
# Routes beside held wires are checked by the router against its own wires only, so corner and
# end-of-line faults against held wires show only in a check of the restored level. The markers go
# where the next clean-up round reads the route's markers.
#
# The check of the whole partition at once passed 44 GB while loading and was stopped by the
# memory limit; one of four boxes took 28 GB and 102 s (part-route-16). The level is
# therefore checked in RAE_ECO_CHECK_TILES x RAE_ECO_CHECK_TILES boxes, one after the other.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set tiles [expr {[env_var_exists_and_non_empty RAE_ECO_CHECK_TILES] ? $::env(RAE_ECO_CHECK_TILES) : 2}]
set width [expr {([$die xMax] - [$die xMin] + $tiles - 1) / $tiles}]
set height [expr {([$die yMax] - [$die yMin] + $tiles - 1) / $tiles}]

set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set start [clock seconds]
set text ""
for {set column 0} {$column < $tiles} {incr column} {
  for {set row 0} {$row < $tiles} {incr row} {
    set x1 [expr {[$die xMin] + $column * $width}]
    set y1 [expr {[$die yMin] + $row * $height}]
    set part $::env(REPORTS_DIR)/6_1_eco_check_${column}_${row}.rpt
    drt::check_drc -output_file $part -box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
    set stream [open $part]
    append text [read $stream]
    close $stream
  }
}
set stream [open $report w]
puts -nonewline $stream $text
close $stream
utl::report [format "ECO check: %d markers in %d boxes in %.1f minutes, in %s" \
  [regexp -all {violation type:} $text] [expr {$tiles * $tiles}] [expr {([clock seconds] - $start) / 60.0}] $report]
