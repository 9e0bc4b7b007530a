# Clock tree of rae_top: trunk, H-tree and column leaves by script, then setup and hold repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair.odb 3_place.sdc
set ::rae_report_procedures_only 1
source [file join [file dirname [info script]] cts_report.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

if {![info exists ::env(RAE_TOP_SDC)] || ![file exists $::env(RAE_TOP_SDC)]} {
  utl::error FLW 824 "RAE_TOP_SDC must name the functional SDC, which is read again once the tree is built"
}
set insertion [rae_partition_insertion]

# Clock wires sized on M5
# The platform's clock wire estimate is 51 ohm/um; M5 has about 19.
set_wire_rc -clock -layer M5

# Cells, and repeater spacing on the trunk (um)
set trunk_cell BUFx12_ASAP7_75t_L
set head_cell BUFx8_ASAP7_75t_L
# LVT delay cells, so that the chains scale across corners as the partitions' LVT trees do
set delay_cell BUFx2_ASAP7_75t_L
set trunk_spacing 90.0

proc rae_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rae_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer centred at x y (um), from one net to another
proc rae_buffer {name cell x y input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [rae_dbu $x] - [$master getWidth] / 2))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [rae_dbu $y] - [$master getHeight] / 2))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc rae_centre {inst} {
  set box [$inst getBBox]
  return [list [rae_um [expr {([$box xMin] + [$box xMax]) / 2}]] [rae_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Floorplan as placed
set partitions [rae_partitions]
set north_bottom [rae_um [[[lindex $partitions 0] getBBox] yMin]]
set north_top [rae_um [[[lindex $partitions 0] getBBox] yMax]]
set south_top [rae_um [[[lindex $partitions 4] getBBox] yMax]]
set channel_y [expr {($south_top + $north_bottom) / 2}]
set strip_y [expr {($north_top + [rae_um [[$block getCoreArea] yMax]]) / 2}]
set strip_limit [expr {($channel_y + $north_top) / 2}]
set taps {}
foreach column {0 1 2 3} {
  set x 0.0
  foreach index [list $column [expr {$column + 4}]] {
    lassign [[[lindex $partitions $index] findITerm clk] getAvgXY] found pin_x pin_y
    set x [expr {$x + [rae_um $pin_x] / 2}]
  }
  lappend taps $x
}
set centre_x [expr {([lindex $taps 1] + [lindex $taps 2]) / 2}]
utl::report [format "Channel at y %.3f, strip at y %.3f, column taps at x %s" $channel_y $strip_y \
  [join [lmap x $taps {format %.3f $x}] ", "]]

# Clock gates that serve both the strip and the channel
# One tree from the channel up into the strip spread one gate's registers over 110 ps, so such a
# gate gets a copy on the other side, with the same enables, that takes the registers there.
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
foreach iterm [$clk_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  lassign [rae_centre $gate] x y
  set gate_side [expr {$y < $strip_limit ? "channel" : "strip"}]
  set across {}
  foreach sink [$gated getITerms] {
    if {![$sink isInputSignal]} continue
    lassign [rae_centre [$sink getInst]] sink_x sink_y
    if {($sink_y < $strip_limit ? "channel" : "strip") ne $gate_side} {
      lappend across $sink
    }
  }
  if {[llength $across] < 8} continue
  set name [$gate getName]_[expr {$gate_side eq "strip" ? "channel" : "strip"}]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin [$gate getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin isOutputSignal]} continue
    [$copy findITerm [[$pin getMTerm] getName]] connect $net
  }
  set copy_net [odb::dbNet_create $block ${name}_gclk]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  set x 0.0
  set y 0.0
  foreach sink $across {
    lassign [rae_centre [$sink getInst]] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $across]}]
    set y [expr {$y + $sink_y / [llength $across]}]
    $sink disconnect
    $sink connect $copy_net
  }
  $copy setLocation [rae_dbu $x] [rae_dbu $y]
  $copy setPlacementStatus PLACED
  utl::report [format "Clock gate %s: %d registers on the %s side moved to %s" [$gate getName] \
    [llength $across] [expr {$gate_side eq "strip" ? "channel" : "strip"}] $name]
}

# Large clock gates
# The report unit's two gates each clock about 1,000 registers, and the tree below such a gate took
# 390 ps at SS, so its clock pin came that much ahead of its registers and the enable from
# rpt_ready missed the gate's setup by 20 ps. A gate with more registers than the limit gets copies
# with the same enables, each taking one cluster of its registers by location.
set gate_limit 128
proc rae_sink_clusters {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [rae_sink_clusters [lrange $points 0 [expr {$half - 1}]] $limit] \
    [rae_sink_clusters [lrange $points $half end] $limit]]
}
foreach iterm [$clk_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach sink [$gated getITerms] {
    if {![$sink isInputSignal]} continue
    lappend points [list $sink {*}[rae_centre [$sink getInst]]]
  }
  if {[llength $points] <= $gate_limit} continue
  set clusters [rae_sink_clusters $points $gate_limit]
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
    if {$index == 0} {
      $gate setLocation [rae_dbu $x] [rae_dbu $y]
      continue
    }
    set name [$gate getName]_split$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin [$gate getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$pin isOutputSignal]} continue
      [$copy findITerm [[$pin getMTerm] getName]] connect $net
    }
    set copy_net [rae_clock_net ${name}_gclk]
    [$copy findITerm GCLK] connect $copy_net
    foreach point $cluster {
      set sink [lindex $point 0]
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation [rae_dbu $x] [rae_dbu $y]
    $copy setPlacementStatus PLACED
  }
  utl::report [format "Clock gate %s: %d registers in %d clusters" [$gate getName] [llength $points] \
    [llength $clusters]]
}

# Sinks of clk by group
# The strip's free registers form one group, or RAE_STRIP_GROUPS groups side by side. As one group,
# 759 registers along the whole strip, the tree builder's tree spread them over 121 ps at SS
# (top-final-14, against 48 ps on top-final-12), which leaves the port-register skew 57.6 ps against
# 62.5. Four groups of about 200 um each (the flow's default, flow/rae_top/late.mk) spread the top's
# registers over 66.0 ps after the tree on the 52.6% partition (top-cts-15), where one group spread
# them over 168.9 ps (top-cts-15a). The groups differ in size: most strip registers sit mid-strip.
set strip_groups [expr {[info exists ::env(RAE_STRIP_GROUPS)] ? $::env(RAE_STRIP_GROUPS) : 1}]
set core_left [rae_um [[$block getCoreArea] xMin]]
set core_right [rae_um [[$block getCoreArea] xMax]]
# Each partition column, the free registers of each column and of the strip, and each clock gate
# form a group. Every group gets a head buffer, and a delay chain ahead of it balances the groups.
set groups {}
set group_sinks {}
set gate_count 0
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    utl::error FLW 825 "clk has a driver inside the design: [[$iterm getInst] getName]"
  }
  set inst [$iterm getInst]
  lassign [rae_centre $inst] x y
  set source strip
  if {$y < $strip_limit} {
    set distances [lmap tap $taps {expr {abs($tap - $x)}}]
    set source [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  }
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> index
    set source [expr {$index % 4}]
    set group part$source
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set group gate$gate_count
    incr gate_count
    dict set groups $group gate [$inst getName]
  } elseif {$source eq "strip"} {
    set group strip
    if {$strip_groups > 1} {
      # Slices of equal width across the core, each with a head of its own
      set slice [expr {int(($x - $core_left) / (($core_right - $core_left) / $strip_groups))}]
      set group strip[expr {min($strip_groups - 1, max(0, $slice))}]
    }
  } else {
    set group column$source
  }
  dict set groups $group source $source
  dict lappend group_sinks $group $iterm
}
foreach group [lsort [dict keys $groups]] {
  set sinks [dict get $group_sinks $group]
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [rae_centre [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  if {[string match part* $group]} {
    set x [lindex $taps [dict get $groups $group source]]
    set y $channel_y
  }
  dict set groups $group place [list $x $y]
  set label $group
  if {[dict exists $groups $group gate]} {
    set label "$group ([dict get $groups $group gate])"
  }
  utl::report [format "Group %-34s %4d sinks, source %-5s head at (%.1f, %.1f)" $label [llength $sinks] \
    [dict get $groups $group source] $x $y]
  foreach iterm $sinks {
    $iterm disconnect
  }
}

# Trunk from the clk pin down the middle column gap to the channel
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set pin_x [rae_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set top_y [expr {[rae_um [[$block getCoreArea] yMax]] - 1.0}]
set trunk_net [rae_clock_net clk_trunk_0]
rae_buffer clktrunk_root $trunk_cell $pin_x $top_y $clk_net $trunk_net
set length [expr {$top_y - $channel_y}]
set segments [expr {max(1, int(ceil($length / $trunk_spacing)))}]
for {set index 1} {$index < $segments} {incr index} {
  set net [rae_clock_net clk_trunk_$index]
  rae_buffer clktrunk_$index $trunk_cell $centre_x [expr {$top_y - $index * $length / $segments}] $trunk_net $net
  set trunk_net $net
}

# Strip branches, taken at the top of the trunk: one for the strip's groups west of the clk pin and
# one for those east of it, each buffer at the mean place of its groups. On top-final-12 one BUFx12
# at the pin drove all 21 groups over 395 um, and its four loads 155 to 215 um east read 0.329 to
# 0.349 ns of slew at SS (limit 0.32 ns).
set strip_sides [dict create]
foreach group [lsort [dict keys $groups]] {
  if {[dict get $groups $group source] ne "strip"} continue
  set x [lindex [dict get $groups $group place] 0]
  dict lappend strip_sides [expr {$x < $pin_x ? "west" : "east"}] $x
}
set strip_nets [dict create]
dict for {side xs} $strip_sides {
  set net [rae_clock_net clk_strip_$side]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  rae_buffer clkstrip_$side $trunk_cell $x $strip_y [$block findNet clk_trunk_0] $net
  dict set strip_nets $side $net
  utl::report [format "Strip branch %s: %d groups from x %.1f to %.1f, buffer at x %.1f" $side \
    [llength $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $x]
}

# H-tree along the channel: centre, one buffer per half, one per column tap
set htree_net [rae_clock_net clk_htree]
rae_buffer clkhtree_centre $trunk_cell $centre_x $channel_y $trunk_net $htree_net
set tap_nets {}
foreach half {west east} first {0 2} {
  set half_net [rae_clock_net clk_htree_$half]
  set x [expr {([lindex $taps $first] + [lindex $taps [expr {$first + 1}]]) / 2}]
  rae_buffer clkhtree_$half $trunk_cell $x $channel_y $htree_net $half_net
  foreach column [list $first [expr {$first + 1}]] {
    set tap_net [rae_clock_net clk_tap$column]
    rae_buffer clktap$column $trunk_cell [lindex $taps $column] $channel_y $half_net $tap_net
    lappend tap_nets $tap_net
  }
}

# Heads: one buffer per group on its tap or on the strip branch
set tree_nets {}
foreach group [lsort [dict keys $groups]] {
  set source [dict get $groups $group source]
  if {$source eq "strip"} {
    set side [expr {[lindex [dict get $groups $group place] 0] < $pin_x ? "west" : "east"}]
    set source_net [dict get $strip_nets $side]
  } else {
    set source_net [lindex $tap_nets $source]
  }
  dict set groups $group source_net [$source_net getName]
  set leaf_net [rae_clock_net clk_leaf_$group]
  lassign [dict get $groups $group place] x y
  rae_buffer clkhead_$group $head_cell $x $y $source_net $leaf_net
  foreach iterm [dict get $group_sinks $group] {
    $iterm connect $leaf_net
  }
  if {![dict exists $groups $group gate] && ![string match part* $group]} {
    lappend tree_nets [$leaf_net getName]
  }
}

# Gated nets of both clocks, and pclk, which gets the tree builder's own tree
set pclk_net [[$block findBTerm pclk] getNet]
lappend tree_nets [$pclk_net getName]
set pending [list $clk_net $pclk_net {*}[lmap group [dict keys $groups] {$block findNet clk_leaf_$group}]]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $seen} continue
    lappend seen [$inst getName]
    set gated [[$inst findITerm GCLK] getNet]
    lappend tree_nets [$gated getName]
    lappend pending $gated
  }
}
utl::report "Tree builder nets: [join $tree_nets {, }]"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Leaf and gated trees
# Only the listed nets get a tree, so the trunk and the H-tree above them stay as built.
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets \
  -root_buf $trunk_cell -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Long leaf nets
# The builder's H-tree expects its sinks spread evenly. A gated net whose registers sit in two
# clumps along the channel gets leaf buffers in the empty stretch between them, each wired to
# registers up to 200 um away (over 170 ps of clock slew at TT). Such a leaf is split where its
# registers part, and every piece gets a buffer of the same cell at its centre. The buffer is fed
# from the nearest net at the same depth of the same tree, so the number of stages to every
# register stays the same. A leaf whose registers lie close together but far from their buffer
# keeps one buffer, moved and fed in the same way.
proc rae_leaf_clusters {points limit} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || $width + $height <= $limit} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set split 1
  set widest -1.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set split $index
    }
  }
  return [concat [rae_leaf_clusters [lrange $points 0 [expr {$split - 1}]] $limit] \
    [rae_leaf_clusters [lrange $points $split end] $limit]]
}

# Every net of the trees that drives registers and no further buffer, with its tree and depth
set pending [lmap name $tree_nets {list [$block findNet $name] $name 0}]
set leaves {}
set feeds {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net root depth
  set leaf 0
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [list [$output getNet] $root [expr {$depth + 1}]]
      set branch 1
    } elseif {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      set leaf 1
    }
  }
  set driver [$net getFirstOutput]
  if {!$leaf || $branch || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend leaves [list $net $root $depth]
  set feed [[[$driver getInst] findITerm A] getNet]
  if {![dict exists $feeds $root,$depth] || $feed ni [dict get $feeds $root,$depth]} {
    dict lappend feeds $root,$depth $feed
  }
}

# On the tree step's own output, every register within 60 um (Manhattan) of its leaf buffer saw
# under 50 ps of clock slew at TT with placement parasitics, and every one beyond 70 um over 50 ps.
set leaf_reach 60.0
set split_count 0
foreach entry $leaves {
  lassign $entry net root depth
  set driver [[$net getFirstOutput] getInst]
  lassign [rae_centre $driver] driver_x driver_y
  set points {}
  set dummies {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend dummies $inst
      continue
    }
    lassign [rae_centre $inst] x y
    lappend points [list $iterm $x $y]
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach <= $leaf_reach} continue
  set clusters [rae_leaf_clusters $points $leaf_reach]

  # The cluster nearest the buffer keeps it, and its dummy loads
  set centres {}
  set kept 0
  set nearest -1.0
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set kept [llength $centres]
    }
    lappend centres [list $x $y]
  }
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $centres $index] x y

    # Fed from the nearest net at the same depth of the same tree
    set feed ""
    set nearest -1.0
    foreach candidate [dict get $feeds $root,$depth] {
      lassign [rae_centre [[$candidate getFirstOutput] getInst]] feed_x feed_y
      set distance [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set feed $candidate
      }
    }

    if {$index == $kept} {
      foreach inst [list $driver {*}$dummies] {
        set master [$inst getMaster]
        $inst setLocation [expr {[rae_dbu $x] - [$master getWidth] / 2}] \
          [expr {[rae_dbu $y] - [$master getHeight] / 2}]
      }
      set input [$driver findITerm A]
      $input disconnect
      $input connect $feed
      continue
    }
    set piece [rae_clock_net [$net getName]_split$index]
    rae_buffer [$driver getName]_split$index [[$driver getMaster] getName] $x $y $feed $piece
    foreach point [lindex $clusters $index] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $piece
    }
  }
  utl::report [format "Leaf %s: %d registers up to %.1f um from the buffer, %d nets after the split" \
    [$net getName] [llength $points] $reach [llength $clusters]]
  incr split_count
}
utl::report "Leaf nets moved or split: $split_count of [llength $leaves]"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Delay chains ahead of the heads
# Groups are balanced at the flops: a partition's clk pin counts with its insertion delay, so the
# top's registers end up that much later than the partitions' pins. Each pass takes every group's
# arrival without its chain, sets a target per corner a few stages after the latest of them, and
# gives every group the chain that minimises its worst miss over the corners. The first guess of
# a stage (BUFx2 RVT into its twin) is then replaced by the measured one.
# A chain goes between a head and the net that feeds the head once the tree is built: the tree
# step's repair of long clock wires may have put buffers on a branch net, and a chain fed from the
# branch itself left them without loads (two BUFx24 on clk_strip of top-final-12).
foreach group [dict keys $groups] {
  dict set groups $group source_net [[[[$block findInst clkhead_$group] findITerm A] getNet] getName]
}
set chains [dict create]
set counts [dict create]
foreach group [dict keys $groups] {
  dict set chains $group {}
  dict set counts $group 0
}

proc rae_set_chain {group count} {
  upvar #0 groups groups chains chains counts counts delay_cell delay_cell
  set block [ord::get_db_block]
  set head [[$block findInst clkhead_$group] findITerm A]
  set source [$block findNet [dict get $groups $group source_net]]
  $head disconnect
  foreach name [dict get $chains $group] {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  lassign [dict get $groups $group place] x y
  set names {}
  set net $source
  for {set stage 1} {$stage <= $count} {incr stage} {
    set output [rae_clock_net clkdelay_${group}_$stage]
    rae_buffer clkdelay_${group}_$stage $delay_cell [expr {$x - 0.5 * ($count - $stage + 1)}] $y $net $output
    lappend names clkdelay_${group}_$stage
    set net $output
  }
  $head connect $net
  dict set chains $group $names
  dict set counts $group $count
}

# Mean arrival per group and corner, with the gates' groups under their own names
proc rae_balance_arrivals {} {
  upvar #0 groups groups insertion insertion
  set traced [rae_group_arrivals [rae_clock_sinks] $insertion]
  set arrivals {}
  dict for {group figures} $groups {
    set key [expr {[dict exists $figures gate] ? [dict get $figures gate] : $group}]
    if {![dict exists $traced $key]} {
      utl::error FLW 826 "no clock arrival found for group $group ($key)"
    }
    foreach corner $::env(CORNERS) {
      dict set arrivals $group $corner [lindex [dict get $traced $key $corner] 3]
    }
  }
  return $arrivals
}

proc rae_worst_miss {arrival reference unit stages} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set miss [expr {[dict get $arrival $corner] + $stages * [dict get $unit $corner] - [dict get $reference $corner]}]
    set worst [expr {max($worst, abs($miss))}]
  }
  return $worst
}

# Stages per group for one target, and the worst miss over all groups
proc rae_plan_chains {bare reference unit} {
  set plan {}
  set worst 0.0
  dict for {group arrival} $bare {
    set best 0
    set best_miss [rae_worst_miss $arrival $reference $unit 0]
    for {set stages 1} {$stages <= 60} {incr stages} {
      set miss [rae_worst_miss $arrival $reference $unit $stages]
      if {$miss < $best_miss - 0.5} {
        set best $stages
        set best_miss $miss
      }
    }
    dict set plan $group $best
    set worst [expr {max($worst, $best_miss)}]
  }
  return [list $plan $worst]
}

set unit [dict create slow 20.0 fast 10.5]
set start [rae_balance_arrivals]
set arrivals $start
for {set pass 1} {$pass <= 4} {incr pass} {
  set bare {}
  dict for {group count} $counts {
    foreach corner $::env(CORNERS) {
      dict set bare $group $corner \
        [expr {[dict get $arrivals $group $corner] - $count * [dict get $unit $corner]}]
    }
  }
  set best_worst -1
  for {set extra 0} {$extra <= 3} {incr extra} {
    set reference {}
    foreach corner $::env(CORNERS) {
      set latest [tcl::mathfunc::max {*}[lmap group [dict keys $bare] {dict get $bare $group $corner}]]
      dict set reference $corner [expr {$latest + $extra * [dict get $unit $corner]}]
    }
    lassign [rae_plan_chains $bare $reference $unit] plan worst
    if {$best_worst < 0 || $worst < $best_worst - 0.5} {
      set best_plan $plan
      set best_worst $worst
      set target $reference
    }
  }
  set changed 0
  dict for {group count} $best_plan {
    if {$count != [dict get $counts $group]} {
      rae_set_chain $group $count
      set changed 1
    }
  }
  utl::report [format "Balance pass %d: expected worst miss %.1f ps, stages per group %s" $pass $best_worst $counts]
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
  set arrivals [rae_balance_arrivals]
  set stages [tcl::mathop::+ {*}[dict values $counts]]
  if {$stages} {
    foreach corner $::env(CORNERS) {
      set added 0.0
      dict for {group count} $counts {
        set added [expr {$added + [dict get $arrivals $group $corner] - [dict get $start $group $corner]}]
      }
      dict set unit $corner [expr {$added / $stages}]
    }
  }
  utl::report [format "Balance pass %d: chain stage %s ps" $pass \
    [join [lmap {corner value} $unit {format "%s %.1f" $corner $value}] ", "]]
}
set reference {}
foreach corner $::env(CORNERS) {
  set values [lmap group [dict keys $arrivals] {dict get $arrivals $group $corner}]
  dict set reference $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach group [lsort [dict keys $groups]] {
  set text [lmap corner $::env(CORNERS) {
    format "%s %+.1f" $corner [expr {[dict get $arrivals $group $corner] - [dict get $reference $corner]}]
  }]
  utl::report [format "Group %-8s %2d delay stages, against the mean of the groups: %s ps" $group \
    [dict get $counts $group] [join $text ", "]]
}

# Clock buffers that drive nothing
# The tree step's repair of long clock wires buffered the strip's branch, and the chains built after
# it take their input from the branch net itself, so those buffers were left with no load: two
# BUFx24 hung on clk_strip of top-final-12. They, and any chain of such buffers, are removed. The
# tree step's dummy loads (clkload*) balance its leaves and stay.
set removed 0
for {set found 1} {$found} {} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    utl::report "Clock buffer [$inst getName] on [$input getName] drives nothing, removed"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
utl::report "Clock buffers without loads removed: $removed"
if {$removed} {
  estimate_parasitics -placement
}

rae_clock_report 4_1_cts_tree $insertion

# Constraints again, with the tree built
# The port budgets follow the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RAE_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
rae_slack_report 4_1_cts_before_repair

# Every scan connection from QN to SI needs a hold buffer or two, more than the default cap of
# 20% of the instances at this level
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

rae_clock_report 4_1_cts $insertion
rae_slack_report 4_1_cts

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts.sdc
