# Scan chains of rae_part, stitched by location after global placement

# All scan flops are put on one serpentine through horizontal bands, from the north-west corner
# down to the south, clock branch by clock branch, and the serpentine is cut into four chains of
# nearly equal length. Chain c runs from scan_in[c] to scan_out[c].
set chain_count 4
set band_height 5.4

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc rae_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rae_is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Synchronizer first stages
# A chain must not end on a synchronizer's first stage, whose output may be metastable in capture.
# Synchronizers are instances of rae_sync and rae_reset_sync, found in the synthesized netlist; a
# first stage is a register in one whose data cone inside the synchronizer holds no other register.
proc rae_synchronizer_paths {netlist top} {
  set children [dict create]
  set module ""
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $stream

  set paths {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module prefix
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type name
      set path [expr {$prefix eq "" ? $name : "$prefix/$name"}]
      if {[regexp {^rae_(reset_)?sync($|\$)} $type]} {
        lappend paths $path
      } elseif {[dict exists $children $type]} {
        lappend pending [list $type $path]
      }
    }
  }
  return $paths
}

proc rae_first_stages {block paths} {
  set found {}
  foreach path $paths {
    foreach inst [$block getInsts] {
      if {![rae_is_register $inst] || ![string match "$path/*" [$inst getName]]} continue
      set seen {}
      set front [list [[$inst findITerm D] getNet]]
      set from_register 0
      while {[llength $front] && !$from_register} {
        set front [lassign $front net]
        if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} continue
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set driver [$iterm getInst]
          if {![string match "$path/*" [$driver getName]]} continue
          if {[rae_is_register $driver]} {
            set from_register 1
          } else {
            foreach input [$driver getITerms] {
              if {[$input isInputSignal]} { lappend front [$input getNet] }
            }
          }
        }
      }
      if {!$from_register} { lappend found [$inst getName] }
    }
  }
  return $found
}

set synchronizers [rae_synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]
set first_stages [rae_first_stages $block $synchronizers]
utl::info FLW 930 "[llength $synchronizers] synchronizers, [llength $first_stages] first stages kept off chain ends"

# Serpentine order, one clock branch at a time
# A link between a gated and a free branch of the tree sees their skew as hold, and such links took
# most of the 8,000 hold buffers of the earlier passes. The flops are therefore grouped by the net at
# their clock pin (a clock gate's output, or the free clock), the groups are visited in serpentine
# order of their centres, and each group is walked in serpentine order within itself.
set band_dbu [expr {round($band_height * $dbu)}]
set die_top [[$block getDieArea] yMax]
proc rae_serpentine {x y} {
  upvar 1 band_dbu band_dbu die_top die_top
  set band [expr {($die_top - $y) / $band_dbu}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

set members [dict create]
foreach inst [$block getInsts] {
  if {![rae_is_register $inst]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set branch [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  dict lappend members $branch $inst
}

set ordered {}
dict for {branch insts} $members {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [rae_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  lassign [rae_serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}]] branch_band branch_along
  foreach inst $insts {
    lassign [rae_center $inst] x y
    lassign [rae_serpentine $x $y] band along
    lappend ordered [list $branch_band $branch_along $branch $band $along [$inst getName]]
  }
}
foreach index {4 3 2 1 0} {
  set ordered [lsort -index $index [expr {$index == 2 ? "-ascii" : "-integer"}] $ordered]
}
set ordered [lmap entry $ordered { list 0 0 [lindex $entry 5] }]
utl::info FLW 935 "[dict size $members] clock branches on the chains"
set register_count [llength $ordered]
if {$register_count < $chain_count} {
  utl::error FLW 931 "Only $register_count scan flops for $chain_count chains"
}

# Cut into chains; move a synchronizer first stage away from a chain's end
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $register_count / $chain_count}]
  set last [expr {($c + 1) * $register_count / $chain_count - 1}]
  set names [lmap entry [lrange $ordered $first $last] { lindex $entry 2 }]
  set end [expr {[llength $names] - 1}]
  for {set k $end} {$k >= 0 && [lsearch -exact $first_stages [lindex $names $k]] >= 0} {incr k -1} {}
  if {$k < 0} {
    utl::error FLW 932 "Chain $c holds only synchronizer first stages"
  }
  if {$k != $end} {
    set moved [lindex $names $k]
    set names [linsert [lreplace $names $k $k] end $moved]
  }
  lappend chains $names
}

# Net at a flop's QN, created if the flop drives nothing yet
proc rae_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(WORK_HOME)/scan_chains.txt w]
puts $chain_file "# chain length inverting: each SDFH stage inverts from SI to QN"
for {set c 0} {$c < $chain_count} {incr c} {
  set names [lindex $chains $c]

  # scan_in[c] to the first flop
  set input_port [$block findBTerm "scan_in\[$c\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $input_port connect $input_net
  }
  set previous $input_net
  foreach name $names {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [rae_output_net $block $inst]
  }

  # last flop to scan_out[c], in place of the RTL's constant and through the port buffer
  set output_port [$block findBTerm "scan_out\[$c\]"]
  set port_net [$output_port getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${c}_buffer"]
    lassign [rae_center [$block findInst [lindex $names end]]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$driver ne "NULL"} { $driver disconnect }
    [$buffer findITerm Y] connect $port_net
  }
  set buffer_input [$buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$old_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $old_net
    }
  }

  set inverting [expr {[llength $names] % 2}]
  puts $chain_file "chain $c [llength $names] $inverting"
  foreach name $names { puts $chain_file "  $name" }
  utl::info FLW 933 "Chain $c: scan_in\[$c\] -> [llength $names] flops -> scan_out\[$c\], [expr {$inverting ? "inverting" : "not inverting"}]"
}
close $chain_file

# Every scan input is now driven
foreach inst [$block getInsts] {
  if {![rae_is_register $inst]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
    utl::error FLW 934 "[$inst getName] has an open scan input"
  }
}

# Buffers from timing-driven placement and port buffering join the supplies
global_connect
