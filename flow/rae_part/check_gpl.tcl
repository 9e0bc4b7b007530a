# Checks of the globally placed partition: constraints, macros and supplies

set failures {}
proc rae_fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  lappend failures $message
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(RAE_CHECK_DB)] ? $::env(RAE_CHECK_DB) : "$::env(WORK_HOME)/gpl.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Constraints of both modes
# Every object query in an SDC must match something: a query that finds nothing leaves its
# constraint out silently. Each mode is read in its own session.
set mode $::env(RAE_CHECK_MODE)
set sdc [dict get [list func $::env(SDC_FILE) shift $::env(RAE_SHIFT_SDC)] $mode]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
  rename $query rae_original_$query
  proc $query {args} [string map [list QUERY $query] {
    if {[catch {rae_original_QUERY {*}$args} found]} {
      rae_fail "SDC query 'QUERY $args' fails: $found"
      return {}
    }
    if {![llength $found]} {
      rae_fail "SDC query 'QUERY $args' matches nothing"
    }
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {[llength $args] && ![string match -* $patterns] && [lindex $options end] ni {-filter -of_objects}} {
      foreach pattern $patterns {
        if {![llength [rae_original_QUERY {*}$options $pattern]]} {
          rae_fail "SDC pattern '$pattern' of 'QUERY $args' matches nothing"
        }
      }
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} {
  rae_fail "reading $sdc: $message"
}

# The shift constraints hold test_mode only; scan_en has an input delay there, so that both the
# D and the SI paths of the scan flops and the enable's own paths to the SE pins are timed, and the
# clock gates pass their clock.

# Unconstrained endpoints and other gaps in the constraints
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  rae_fail "check_setup in $mode mode is not clean"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, unrotated, apart
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    rae_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    rae_fail "macro $name is in [$inst getOrient], only R0 and MY are planned"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    rae_fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    rae_fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      rae_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each net a connected grid with pins. Cells are not
# on rows yet, so the grid is checked with the fixed instances only (macros and taps).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      rae_fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    rae_fail "supply net $name is missing"
    continue
  }
  if {![llength [$net getBTerms]]} {
    rae_fail "supply net $name has no pins"
  }
  if {[catch {check_power_grid -net $name -floorplanning} message] || !$message} {
    rae_fail "supply net $name does not pass check_power_grid ($message)"
  }
}

if {[llength $failures]} {
  puts "check_gpl: [llength $failures] failures in $mode mode"
  exit 1
}
puts "check_gpl: $mode mode clean"
