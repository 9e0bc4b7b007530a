# Die and core of rae_top, sized from the partition outline and the top's own cell area
source [file join [file dirname [info script]] plan.tcl]

# Top cells grow by about a tenth with scan and by a fifth more with repair and the tree
set area_growth 1.35
set strip_utilization 0.45

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [rae_um [$master getWidth]] * [rae_um [$master getHeight]]}]
  }
}
set master [[lindex [rae_partitions] 0] getMaster]
set width [rae_um [$master getWidth]]
set height [rae_um [$master getHeight]]

# Two rows of four partitions, the channel between them, the strip above and the core margin.
# The strip is sized as if it held every top cell; the die is widened where the 1.6:1 outline
# asks for more than the partition rows.
set rows_width [expr {4 * $width + 3 * $::rae_column_gap + 2 * $::rae_core_margin}]
set rows_height [expr {2 * $height + $::rae_channel + 2 * $::rae_core_margin}]
set strip_area [expr {$area_growth * $cell_area / $strip_utilization}]
set die_width $rows_width
for {set step 0} {$step < 8} {incr step} {
  set strip [expr {$strip_area / $die_width}]
  set die_width [expr {max($rows_width, $::rae_aspect * ($rows_height + $strip))}]
}
# Rounded up to the grids; the small offset keeps a figure already on the grid from taking a step more
set die_height [expr {ceil($die_width / $::rae_aspect / $::rae_y_grid - 1e-6) * $::rae_y_grid}]
set die_width [expr {ceil($::rae_aspect * $die_height / $::rae_x_grid - 1e-6) * $::rae_x_grid}]
set strip [expr {$die_height - $rows_height}]

set margin $::rae_core_margin
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::report [format "Top cells %.0f um2 (synthesis), partition %.3f x %.3f um" $cell_area $width $height]
utl::report [format "Die %.3f x %.3f um (%.3f:1), channel %.3f um, column gaps %.3f um, strip %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $::rae_channel $::rae_column_gap $strip]
