# Partitions in two rows of four, pin edges facing across the interface channel
source [file join [file dirname [info script]] plan.tcl]

foreach slot [rae_partition_slots] {
  lassign $slot inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Soft blockages over the column gaps and the side margins beside the rows, so that global
# placement keeps the logic in the strip and the channel. Repair and the clock tree may still
# put repeaters there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set north [[lindex [rae_partitions] 0] getBBox]
set south [[lindex [rae_partitions] 4] getBBox]
set edges [list [$core xMin]]
foreach column {0 1 2 3} {
  set box [[lindex [rae_partitions] $column] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  foreach row [list $north $south] {
    set blockage [odb::dbBlockage_create $block $left [$row yMin] $right [$row yMax]]
    $blockage setSoft
  }
}

# Report the outline, the partitions and the gaps that placement on track left
set insts [rae_partitions]
set box [[lindex $insts 0] getBBox]
utl::report [format "Partition %.3f x %.3f um" [rae_um [$box getDX]] [rae_um [$box getDY]]]
foreach inst $insts {
  set box [$inst getBBox]
  utl::report [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [rae_um [$box xMin]] [rae_um [$box yMin]]]
}
foreach column {0 1 2 3} {
  set north [[lindex $insts $column] getBBox]
  set south [[lindex $insts [expr {$column + 4}]] getBBox]
  set channel [rae_um [expr {[$north yMin] - [$south yMax]}]]
  if {$channel > 12.0 || $channel < 0} {
    utl::error FLW 802 "channel of column $column is $channel um"
  }
  utl::report [format "Column %d channel %.3f um" $column $channel]
  if {$column > 0} {
    set west [[lindex $insts [expr {$column - 1}]] getBBox]
    set gap [rae_um [expr {[$north xMin] - [$west xMax]}]]
    if {$gap > 12.0 || $gap < 0} {
      utl::error FLW 803 "gap west of column $column is $gap um"
    }
    utl::report [format "Column %d gap to the west %.3f um" $column $gap]
  }
}
