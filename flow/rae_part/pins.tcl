# Signal pins of rae_part, all on the north edge

# Groups from west to east. The estimate bus takes the middle, split by the clock and reset so that
# the top's clock leaf meets the partition at the centre of its edge. The data follows the top's
# order: branch by branch, I before Q, the highest bit first.
proc rae_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pin_groups [list \
  [concat scan_en test_mode [lreverse [rae_bits scan_in 3 0]]] \
  [concat [rae_bits cfg_samples 7 0] [rae_bits cfg_ports 2 0]] \
  [concat est_valid [rae_bits est_port 1 0] [rae_bits est_addr 7 0]] \
  [concat [rae_bits est_data 31 0] [rae_bits est_data 63 32]] \
  [list clk rst_n] \
  [concat [rae_bits est_data 95 64] [rae_bits est_data 127 96]] \
  [list walk_start walk_done sum_read sum_valid] \
  [concat [rae_bits sum_hyp 3 0] [rae_bits sum_value 23 0]] \
  [lreverse [rae_bits scan_out 3 0]] \
]

# Every signal port must be in exactly one group
set block [ord::get_db_block]
set listed [concat {*}$pin_groups]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
foreach port $ports {
  if {[lsearch -exact $listed $port] < 0} {
    utl::error FLW 901 "Port $port has no place in the north pin order"
  }
}
foreach port $listed {
  if {[lsearch -exact $ports $port] < 0} {
    utl::error FLW 902 "The north pin order names $port, which rae_part does not have"
  }
}

# Slots on the M5 tracks, with one empty slot between groups
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set track 0.048
set track_offset 0.012
set edge_keepout 2.0
set slots [expr {[llength $listed] + [llength $pin_groups] - 1}]
set pitch [expr {floor(($die_right - $die_left - 2 * $edge_keepout) / $slots / $track) * $track}]
set first [expr {$die_left + ($die_right - $die_left - ($slots - 1) * $pitch) / 2}]
set first [expr {$track_offset + round(($first - $track_offset) / $track) * $track}]
set pin_length 0.6
puts "North pins: [llength $listed] pins at a pitch of $pitch um from x = $first um"

set slot 0
foreach group $pin_groups {
  foreach port $group {
    set x [expr {$first + $slot * $pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_top - $pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
    incr slot
  }
  incr slot
}
