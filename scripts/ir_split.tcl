# Static IR drop of one level (rae_part or rae_top) against its share of the drop budget (OpenROAD)
#
# Run by scripts/ir_split.py, which passes everything in IR_* environment variables. Exit code 1
# means a rail is over its share, 2 that the analysis could not run.

proc setting {name {default ""}} {
  if {[info exists ::env(IR_$name)] && $::env(IR_$name) ne ""} {
    return $::env(IR_$name)
  }
  if {$default eq ""} {
    error "IR_$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc line {text} {
  puts $::report $text
  puts $text
}

proc result {key value} {
  line [format "result %-20s %s" $key $value]
}

proc run_ir {} {
  set level  [setting LEVEL]
  set share  [setting SHARE_PCT]
  set volts  [setting VOLTS 0.7]
  set out    [setting OUT]
  set ::report [open [file join $out ir_$level.rpt] w]
  line "static IR drop of $level, share [format %.3f $share]% of [format %.3f $volts] V"

  # Libraries and database
  foreach library [setting LIBERTY] {
    read_liberty [need_file $library]
  }
  read_db [need_file [setting DB]]
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "the database holds [$block getName], not $level"
  }

  # Layer resistance: the platform's, plus M8 and M9, which the platform leaves at zero
  source [need_file [setting PLATFORM_RC]]
  source [need_file [setting LAYER_RC]]

  # Workload: the activity of sign-off's power window, which its script keeps in ::so
  namespace eval ::so {}
  source [need_file [setting ACTIVITY]]
  set pins 0
  set annotated 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      }
    }
  }
  if {$pins == 0} {
    error "no cell pins in [setting DB]"
  }
  set annotated_pct [expr {100.0 * $annotated / $pins}]
  line "activity: [setting ACTIVITY]"
  result annotated_pct [format %.2f $annotated_pct]

  # A pin that the script does not name keeps the timer's default activity, which is many times
  # the workload's, so a script of another netlist must stop the run.
  if {$annotated_pct < 95.0} {
    error "the activity covers $annotated of $pins pins, so it is not of this netlist"
  }
  estimate_parasitics -placement

  # Macro power: 4 mW for each SRAM, and at the top the partition's own total for each copy
  set srams 0
  set parts 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {[setting SRAM_MW] / 1000.0}]
      incr srams
    } elseif {$master eq "rae_part"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {[setting PART_MW] / 1000.0}]
      incr parts
    }
  }
  line "macros: $srams SRAMs at [setting SRAM_MW] mW, $parts partitions at [setting PART_MW 0] mW"
  if {$level eq "rae_part" && $srams != 4} {
    error "$srams SRAMs found in rae_part, 4 expected"
  }
  if {$level eq "rae_top" && $parts != 8} {
    error "$parts partitions found in rae_top, 8 expected"
  }

  # Cell power, the design's less the macros' Liberty figures, which are replaced above
  set scene [sta::cmd_scene]
  set cells_mw [expr {[lindex [sta::design_power $scene] 3] * 1000.0}]
  foreach inst [get_cells -quiet -filter "ref_name == fakeram_256x128 || ref_name == rae_part" *] {
    set cells_mw [expr {$cells_mw - [lindex [sta::instance_power $inst $scene] 3] * 1000.0}]
  }
  set total_mw [expr {$cells_mw + $srams * [setting SRAM_MW] + $parts * [setting PART_MW 0]}]
  result cell_power_mw [format %.3f $cells_mw]
  result total_power_mw [format %.3f $total_mw]

  # SRAM bands at the top: the die-side 90 um of each partition row (as the top's grid plan)
  if {$level eq "rae_top"} {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "rae_part"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu)}]
    set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu)}]
    set bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($dbu)}]
    set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu)}]
    set band [setting BAND_UM 90]
    result band_south [format "%.3f %.3f %.3f %.3f" $left $bottom $right [expr {$bottom + $band}]]
    result band_north [format "%.3f %.3f %.3f %.3f" $left [expr {$top - $band}] $right $top]
  }

  # Feed points: bumps at the top, the partition's pins otherwise
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
    set voltages [file join $out ir_${level}_$net.csv]
    file delete $voltages
    if {$level eq "rae_top"} {
      analyze_power_grid -net $net -vsrc [need_file [setting SOURCES_$net]] -voltage_file $voltages
    } else {
      analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
    }
    if {![file readable $voltages]} {
      error "no voltage file for $net"
    }

    # Map of the grid's drop on one layer, from the GUI's heat map (needs openroad -gui)
    if {$level eq "rae_top"} {
      if {[info commands gui::enabled] eq "" || ![gui::enabled]} {
        error "the top's voltage map needs openroad -gui"
      }
      set map [file join $out ir_${level}_${net}_map.csv]
      file delete $map
      gui::set_heatmap IRDrop Net $net
      gui::set_heatmap IRDrop Layer [setting MAP_LAYER M8]
      gui::set_heatmap IRDrop GridX 2
      gui::set_heatmap IRDrop GridY 2
      gui::set_heatmap IRDrop rebuild
      gui::dump_heatmap IRDrop $map
      need_file $map
    }

    # Worst node from the voltage file
    set stream [open $voltages]
    gets $stream
    set nodes 0
    set worst 0.0
    while {[gets $stream row] >= 0} {
      set value [lindex [split $row ,] end]
      if {![string is double -strict $value]} {
        error "unparsed line in $voltages: $row"
      }
      set drop [expr {$net eq "VDD" ? $volts - $value : $value}]
      set worst [expr {max($worst, $drop)}]
      incr nodes
    }
    close $stream
    if {$nodes == 0} {
      error "no nodes in $voltages"
    }
    set percent [expr {100.0 * $worst / $volts}]
    result ${net}_nodes $nodes
    result ${net}_drop_mv [format %.3f [expr {$worst * 1000.0}]]
    result ${net}_drop_pct [format %.4f $percent]
    set over($net) [expr {$percent > $share}]
  }

  line "== end =="
  close $::report
  return [expr {$over(VDD) || $over(VSS)}]
}

if {[catch {run_ir} failed]} {
  puts "IR ERROR: $failed"
  if {[info exists ::report]} {
    catch {puts $::report "IR ERROR: $failed"; close $::report}
  }
  exit 2
}
if {$failed} {
  puts "IR FAIL: a rail is over its share"
  exit 1
}
puts "IR PASS"
exit 0
