# Floorplan figures and queries used by all of the top's hooks (um)

set ::rae_aspect 1.6
set ::rae_core_margin 2.16
# 44 rows, so the north row starts on a row boundary
set ::rae_channel 11.88
# 27 steps of 0.432 um, the common pitch of the sites and the M5 tracks
set ::rae_column_gap 11.664
set ::rae_x_grid 0.432
set ::rae_y_grid 2.16

proc rae_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Partition instances in index order, u_part_0 first
proc rae_partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != 8} {
    utl::error FLW 801 "expected eight partition instances, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Lower-left corner and orientation of each partition: columns west to east, the south row
# R0 with its pins north, the north row MX with its pins south, facing across the channel.
proc rae_partition_slots {} {
  set core [[ord::get_db_block] getCoreArea]
  set master [[lindex [rae_partitions] 0] getMaster]
  set width [rae_um [$master getWidth]]
  set height [rae_um [$master getHeight]]
  set row_width [expr {4 * $width + 3 * $::rae_column_gap}]
  set core_width [rae_um [$core dx]]
  set west [expr {[rae_um [$core xMin]] + ($core_width - $row_width) / 2}]
  set west [expr {floor($west / $::rae_x_grid) * $::rae_x_grid}]
  set south [rae_um [$core yMin]]
  set north [expr {$south + $height + $::rae_channel}]
  set slots {}
  foreach inst [rae_partitions] {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % 4}]
    set x [expr {$west + $column * ($width + $::rae_column_gap)}]
    if {$index < 4} {
      lappend slots [list $inst $x $north MX]
    } else {
      lappend slots [list $inst $x $south R0]
    }
  }
  return $slots
}
