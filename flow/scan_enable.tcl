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

# The enable changes only between shift and capture. The shift constraints give scan_en an input
# delay like the other scan inputs, so its paths to the SE pins are timed there at the shift
# clock's 10 ns, for setup and hold; sign-off times them in that mode. Against the 800 MHz clock
# of the functional constraints the repair would chase the enable's setup for nothing,
# so the flow drops only that check and keeps its hold check.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Tree for the enable
# repair_design alone strings the enable's thousands of loads into a chain of buffers (3.6 ns on
# the partition). The loads are cut here into groups of nearby pins by halving along the longer
# side, a buffer is placed at each group's centre, and the buffers are grouped again, level by level,
# until the port's net drives few enough.
set tree_fanout 24
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} break
  set stage [[lindex $loads 0] getInst]
  if {![string match BUF* [[$stage getMaster] getName]] && ![string match input* [$stage getName]]} break
  set enable_net [[$stage findITerm Y] getNet]
}

proc rae_groups {points fanout} {
  if {[llength $points] <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [rae_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [rae_groups [lrange $sorted $half end] $fanout]]
}

set points {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  lappend points [list $iterm $x $y]
}

# Buffers are made in the database directly: insert_buffer updates the timer at each call, which
# took minutes for a few hundred buffers at this size.
set db [ord::get_db]
set level 0
set buffer_count 0
while {[llength $points] > $tree_fanout} {
  set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set next {}
  set index 0
  foreach group [rae_groups $points $tree_fanout] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffer_count
  }
  set points $next
  incr level
}
global_connect
utl::info FLW 940 "Scan enable tree: $buffer_count buffers in $level levels on [$enable_net getName]"
estimate_parasitics -placement

report_net scan_en
repair_design -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold on the scan enable's own paths, now that it has a tree of buffers
# Delay cells freed for hold repair alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
