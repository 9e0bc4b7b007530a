# Top-level pins on their edges, in the neighbours' order
source [file join [file dirname [info script]] plan.tcl]

set die [[ord::get_db_block] getDieArea]
set ::rae_die_width [rae_um [$die dx]]
set ::rae_die_height [rae_um [$die dy]]
set die_width $::rae_die_width
set die_height $::rae_die_height

proc rae_bits {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pins of one edge, evenly spread from start to end, in um from the west end of the north edge
# or from the north end of a side. North pins are on M5, side pins on M4, each on a track.
proc rae_spread {edge names start end} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set position $start
  foreach name $names {
    if {$edge eq "north"} {
      set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M5 -location [list $x $::rae_die_height] -pin_size {0.024 0.216} \
        -force_to_die_boundary
    } else {
      set y [expr {$::rae_die_height - $position}]
      set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
      set x [expr {$edge eq "west" ? 0 : $::rae_die_width}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.216 0.024} \
        -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# North, west part: the estimator's order, branch 0 first, I before Q, bit 15 first
set estimate {}
for {set branch 0} {$branch < 4} {incr branch} {
  set base [expr {32 * $branch}]
  lappend estimate {*}[rae_bits est_data [expr {$base + 31}] [expr {$base + 16}]]
  lappend estimate {*}[rae_bits est_data [expr {$base + 15}] $base]
}
lappend estimate {*}[rae_bits est_side 15 0] est_valid est_ready
rae_spread north $estimate [expr {0.04 * $die_width}] [expr {0.44 * $die_width}]

# North, centre
rae_spread north {clk rst_n} [expr {0.5 * $die_width - 2.0}] [expr {0.5 * $die_width + 2.0}]

# North, east part: the link-adaptation unit's order, bit 63 first
set report [rae_bits rpt_data 63 0]
lappend report rpt_last rpt_valid rpt_ready
rae_spread north $report [expr {0.60 * $die_width}] [expr {0.86 * $die_width}]

# East: RF command, beside the strip
set rf [list rf_valid {*}[rae_bits rf_branch_en 3 0] {*}[rae_bits rf_rank_cap 2 0]]
rae_spread east $rf 6.0 [expr {6.0 + 2.0 * ([llength $rf] - 1)}]

# West: APB beside the strip, then the test pins. The APB pins keep within 44 um of the north-west
# corner, so that each reaches a row of the strip within about 40 um: beside the north row of
# partitions no row lies, and on top-final-12, with the APB spread to 45% of the height, the input
# pins 110 to 140 um below the strip read 0.327 to 0.387 ns of slew at their first cell (limit
# 0.32 ns). 86 pins over 40 um stand 0.47 um apart, about ten M4 tracks.
set apb [list pclk presetn psel penable pwrite {*}[rae_bits paddr 11 0] {*}[rae_bits pwdata 31 0] \
  {*}[rae_bits prdata 31 0] pready pslverr]
rae_spread west $apb 4.0 44.0
set test [list scan_en test_mode {*}[rae_bits scan_in 35 0] {*}[rae_bits scan_out 35 0]]
rae_spread west $test [expr {0.50 * $die_height}] [expr {$die_height - 4.0}]

# Every port must have a place in the lists above
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 804 "pin [$bterm getName] has no place on the edges"
  }
}
