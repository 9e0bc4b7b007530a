# SRAM placement of rae_part

# The four SRAMs stand on the south edge, away from the pins, in two pairs whose pin edges face
# each other across a channel: in each pair the MY copy on the west (pins east) and the R0 copy on
# the east (pins west). The outer SRAMs are flush with the core's west and east edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 4} {
  utl::error FLW 920 "Expected four fakeram_256x128, found [llength $srams]"
}

# Ports 0 to 3 from west to east, by the wrapper's instance names
set srams [lsort -dictionary $srams]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Pair channel: about five hold buffers for each of the 2 x 138 SRAM inputs (some 100 um2 of
# buffers) and the M4 escape of 2 x 267 pins, with room to spare for the wrapper's registers.
set channel 14.04
set pair_width [expr {2 * $sram_width + $channel}]
set places [list \
  [list [lindex $srams 0] $core_left MY] \
  [list [lindex $srams 1] [expr {$core_left + $sram_width + $channel}] R0] \
  [list [lindex $srams 2] [expr {$core_right - $pair_width}] MY] \
  [list [lindex $srams 3] [expr {$core_right - $sram_width}] R0] \
]
foreach place $places {
  lassign $place name x orientation
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Soft blockages keep global placement out of the channels, so that the hold buffers and the SRAM
# pin escapes find room there later. Detailed placement may still use them, which a partial
# blockage would not allow: legalization treats it as hard and cannot move the cells that global
# placement left inside it past the next SRAM.
foreach left [list [expr {$core_left + $sram_width}] [expr {$core_right - $pair_width + $sram_width}]] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round(($left + $channel) * $dbu)}] [expr {round(($core_bottom + $sram_height) * $dbu)}]]
  $blockage setSoft
}
utl::info FLW 921 "SRAM pairs at x = $core_left and [expr {$core_right - $pair_width}] um, channels of $channel um under soft blockages"
