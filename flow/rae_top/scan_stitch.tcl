# Scan chains of rae_top, stitched by location after global placement
#
# Each clock domain gets chains of its own, so no chain needs a lockup latch. The clk registers
# are put on one serpentine through horizontal bands, from the north-west corner down, and cut
# into three chains of nearly equal length on scan_in/scan_out[32] to [34]. The pclk registers
# form the chain on [35]. A synchronizer's first stage never ends a chain.

set band_height 5.4
set chain_ports {clk {32 33 34} pclk {35}}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc rae_is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc rae_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port that reaches a register, through clock gates and buffers
proc rae_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Synchronizer first stages: registers of a rae_sync or rae_reset_sync instance that no other
# register of the same instance feeds. The instances are found in the hierarchical netlist.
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
utl::info FLW 830 "[llength $synchronizers] synchronizers, [llength $first_stages] first stages kept off chain ends"

# Registers by clock domain, in serpentine order
set band_dbu [expr {round($band_height * $dbu)}]
set die_top [[$block getDieArea] yMax]
set ordered [dict map {clock ports} $chain_ports {list}]
foreach inst [$block getInsts] {
  if {![rae_is_register $inst]} continue
  set clock [rae_clock_port $inst]
  if {![dict exists $ordered $clock]} {
    utl::error FLW 831 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [rae_center $inst] x y
  set band [expr {($die_top - $y) / $band_dbu}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend ordered $clock [list $band $along [$inst getName]]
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

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(WORK_HOME)/scan_chains.txt w]
puts $chain_file "# chain length inverting: each SDFH stage inverts from SI to QN"

dict for {clock ports} $chain_ports {
  set entries [lsort -integer -index 0 [lsort -integer -index 1 [dict get $ordered $clock]]]
  set register_count [llength $entries]
  set chain_count [llength $ports]
  if {$register_count < $chain_count} {
    utl::error FLW 832 "only $register_count $clock registers for $chain_count chains"
  }

  for {set c 0} {$c < $chain_count} {incr c} {
    set port [lindex $ports $c]
    set first [expr {$c * $register_count / $chain_count}]
    set last [expr {($c + 1) * $register_count / $chain_count - 1}]
    set names [lmap entry [lrange $entries $first $last] { lindex $entry 2 }]

    # Move a synchronizer first stage away from the chain's end
    set end [expr {[llength $names] - 1}]
    for {set k $end} {$k >= 0 && [lsearch -exact $first_stages [lindex $names $k]] >= 0} {incr k -1} {}
    if {$k < 0} {
      utl::error FLW 833 "chain $port holds only synchronizer first stages"
    }
    if {$k != $end} {
      set moved [lindex $names $k]
      set names [linsert [lreplace $names $k $k] end $moved]
    }

    # scan_in to the first flop, then flop to flop
    set input_port [$block findBTerm "scan_in\[$port\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$port\]"]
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

    # Last flop to scan_out, in place of the RTL's constant, through the port buffer
    set output_port [$block findBTerm "scan_out\[$port\]"]
    set port_net [$output_port getNet]
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
    } else {
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_${port}_buffer"]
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

    # Remove the tie cell and net that held the output low, once nothing else uses them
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
    puts $chain_file "chain $port $clock [llength $names] $inverting"
    foreach name $names { puts $chain_file "  $name" }
    utl::info FLW 834 "Chain $port ($clock): [llength $names] flops, [expr {$inverting ? "inverting" : "not inverting"}]"
  }
}
close $chain_file

# Every scan input is now driven
foreach inst [$block getInsts] {
  if {![rae_is_register $inst]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
    utl::error FLW 835 "[$inst getName] has an open scan input"
  }
}
