# Power grid of rae_top
#
# The top's own rows get M1/M2 rails and M5 straps. An M8/M9 mesh covers the whole die and is fed
# from bumps on M9; stacked vias take it down to the M5 straps of the top's rows and to the M5
# power pins of the partitions. M8 is denser and wider over the two SRAM bands, where the
# partitions' SRAM rows meet along the die's north and south edges, and narrow M8 straps in
# groups of four run along the centre line of each row of partitions.
source [file join [file dirname [info script]] plan.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and straps of the top's rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 by region: 2 um wide at a 6.48 um pitch over the SRAM bands and the strip, elsewhere 1.6 um
# in pairs at most 10.8 um apart. The partitions keep their SRAMs along the edge away from their
# pins, so the bands lie at the die-side edge of each row, 84 um of SRAM plus the partition's own
# margin.
set sram_band 90.0
set core [[ord::get_db_block] getCoreArea]
set core_south [rae_um [$core yMin]]
set core_north [rae_um [$core yMax]]
set south_row [[lindex [rae_partitions] 4] getBBox]
set north_row [[lindex [rae_partitions] 0] getBBox]
set south_band_top [expr {[rae_um [$south_row yMin]] + $sram_band}]
set north_band_bottom [expr {[rae_um [$north_row yMax]] - $sram_band}]
set channel_middle [expr {([rae_um [$south_row yMax]] + [rae_um [$north_row yMin]]) / 2}]

# South band, from the core's south edge up
set band_pitch 6.48
set band_count [expr {int(ceil(($south_band_top - $core_south) / $band_pitch))}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing [expr {$band_pitch / 2 - 2.0}] \
  -pitch $band_pitch -offset 1.0 -number_of_straps $band_count
set south_end [expr {$core_south + $band_count * $band_pitch}]

# North band and strip, down from the core's north edge, so that the strip's top rows have
# both nets within a few microns
set north_count [expr {int(ceil(($core_north - $north_band_bottom) / $band_pitch))}]
set north_start [expr {$core_north - $north_count * $band_pitch}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing [expr {$band_pitch / 2 - 2.0}] \
  -pitch $band_pitch -offset [expr {$north_start + 1.0 - $core_south}] -number_of_straps $north_count

# In between, VSS and VDD straps run in pairs 1 um apart. The pitch is the widest up to 10.8 um
# that puts one pair along the middle of the channel, over the rows of the fan-out taps and
# reduction adders, and a whole number of pitches from there to the centre line of each row.
set pair_width 1.6
set pair_gap 1.0
set pair_reach [expr {$pair_width + $pair_gap / 2}]
set row_centre [expr {([rae_um [$south_row yMin]] + [rae_um [$south_row yMax]]) / 2}]
set steps [expr {int(ceil(($channel_middle - $row_centre) / 10.8))}]
set pitch [expr {($channel_middle - $row_centre) / $steps}]
set first [expr {int(ceil(($south_end + $pair_reach - $channel_middle) / $pitch))}]
set last [expr {int(floor(($north_start - $pair_gap - $pair_reach - $channel_middle) / $pitch))}]

# The IR analysis draws a partition's current from each of its supply pins at the partition's
# centre line, and the 0.12 um M5 pins add about 3.9 ohm for every micron between that line and
# the nearest stack. On each centre line the pair is therefore replaced by four narrower straps,
# VDD VSS VDD VSS, so that either net has a stack 0.98 um from the line and another beyond it.
set group_width 0.96
set group_gap 1.0
set group_step [expr {$group_width + $group_gap}]

for {set index $first} {$index <= $last} {incr index} {
  set middle [expr {$channel_middle + $index * $pitch}]
  if {abs($index) == $steps} {
    add_pdn_stripe -grid top -layer M8 -width $group_width -spacing $group_gap \
      -pitch [expr {2 * $group_step}] -offset [expr {$middle - 1.5 * $group_step - $core_south}] \
      -number_of_straps 2 -starts_with POWER
  } else {
    add_pdn_stripe -grid top -layer M8 -width $pair_width -spacing $pair_gap -pitch $pitch \
      -offset [expr {$middle - ($pair_width + $pair_gap) / 2 - $core_south}] \
      -number_of_straps 1 -starts_with GROUND
  }
}

# M9 over the whole die, so that every bump pad covers a strap of its own net. M9 is thin, so
# its straps are twice as wide as M8's to spread each bump's current.
add_pdn_stripe -grid top -layer M9 -width 3.2 -spacing 2.2 -pitch 10.8 -offset 2.0

# Connections. Vias from M5 up to M8 and from M8 to M9 keep their cuts apart by the pitch
# that the kit's spacing rules need, wider than pdngen's own. A stack from M5 to M8 is as tall as
# the M8 strap (up to 2 um), and its M6 landing takes that height, while the kit allows M6 at most
# 640 nm across (M6.W.2, 7,027 pieces in the sign-off run of top-final-3): five rows of cuts keep
# the landing to about 0.4 um.
set stack_rows 5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: stacks from the M8 straps down to their M5 power pins. Their halo is narrower than
# the rows' keep-out, so that the top's M5 straps reach the outermost rail of every row.
define_pdn_grid -macro -name partition -cells [[[lindex [rae_partitions] 0] getMaster] getName] \
  -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows
