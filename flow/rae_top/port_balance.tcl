# Port-register balance of the top on the routed database, sourced by the timing ECO
# (flow/eco.tcl, RAE_ECO_PRE_REPAIR_TCL) ahead of its repair
#
# The tree step gives each clock gate's group a chain of delay stages, chosen from placement
# parasitics so that the group's mean arrival meets one target at both corners. After routing, the
# report unit's send-gate copy u_icg_split3 clocked its 14 rpt_data registers 75.8 ps after the
# mean of the 268 port registers at SS (top-final-8), against the 62.5 ps that sign-off allows.
#
# This step reads the arrivals of the port registers on the extracted database: registers that an
# input port reaches through logic, or that reach an output port, clocked by clk. A group whose
# latest port register stands more than RAE_PORT_BALANCE_PS (default 45) after the mean at the
# slow corner loses stages from the end of its chain, one for each chain stage (18 ps) of excess,
# as long as its earliest port register stays within that bound below the mean at the fast corner.
# The repair that follows mends the setup and hold that the shift moves. The whole level is routed
# again afterwards (RAE_ECO_ROUTE = full). RAE_PORT_BALANCE_DRY = 1 reports without changing.
#
# The measure here reads later than sign-off's (rpt_data[46]: +94.7 ps here, +75.8 ps in sign-off
# on top-final-8), since it takes the derated arrival and its own set of port registers (277 here,
# 268 there). A trial on top-final-8 with a bound of 40 ps took 3 stages off the chain of gate4,
# 2 off gate3 and 1 off gate1, and the hold repair after it found 452 endpoints to mend, most of
# them in the report unit; hence the bound of 45.

set rae_pb_block [ord::get_db_block]
set rae_pb_bound [expr {[env_var_exists_and_non_empty RAE_PORT_BALANCE_PS] ? $::env(RAE_PORT_BALANCE_PS) : 45.0}]
set rae_pb_dry [expr {[env_var_exists_and_non_empty RAE_PORT_BALANCE_DRY] && $::env(RAE_PORT_BALANCE_DRY)}]
# Delay of one chain stage (BUFx2 LVT into its twin), as the tree step measured it
set rae_pb_stage [dict create slow 18.0 fast 10.0]

# Registers reached from the inputs (forward through logic) and reaching the outputs (backward)
proc rae_pb_port_registers {block} {
  set registers [dict create]
  set skip {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|scan_out.*)$}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp $skip [string map {\\ {}} $name]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            dict set registers [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set onward [$other getNet]
            if {$onward eq "NULL" || [$onward getSigType] in {POWER GROUND CLOCK}} continue
            if {![dict exists $seen [$onward getName]]} {
              dict set seen [$onward getName] 1
              lappend next $onward
            }
          }
        }
      }
      set front $next
    }
  }
  return $registers
}

# The chain group whose head clocks a pin: clkhead_GROUP up the clock nets, or "" if none
proc rae_pb_group {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clkhead_(.+)$} [$inst getName] all group]} {
      return $group
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc rae_pb_arrival {pin min_max} {
  # Rising edge only: the worst arrival of either edge is the falling one, half a period later
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Arrivals: the latest (slow corner, late) and the earliest (fast corner, early)
report_tns
set rae_pb_rows {}
dict for {name inst} [rae_pb_port_registers $rae_pb_block] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  # The database escapes bus brackets in names (rpt_data\[46\]), the timer's patterns do not
  set pin [get_pins -quiet "[string map {\\ {}} $name]/CLK"]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet -of_objects [get_cells -quiet [list $name]] -filter "name == CLK"]
  }
  if {[llength $pin] != 1 || [llength [get_property $pin clocks]] != 1 ||
      [get_full_name [get_property $pin clocks]] ne "clk"} continue
  set late [rae_pb_arrival $pin max]
  set early [rae_pb_arrival $pin min]
  if {$late eq "" || $early eq ""} continue
  lappend rae_pb_rows [list $name [rae_pb_group $clock] $late $early]
}
if {[llength $rae_pb_rows] == 0} {
  utl::error FLW 830 "port balance: no port register of clk found"
}
set rae_pb_late_mean [expr {[tcl::mathop::+ {*}[lmap row $rae_pb_rows {lindex $row 2}]] / [llength $rae_pb_rows]}]
set rae_pb_early_mean [expr {[tcl::mathop::+ {*}[lmap row $rae_pb_rows {lindex $row 3}]] / [llength $rae_pb_rows]}]
utl::report [format "Port balance: %d port registers of clk, mean arrival %.1f ps late, %.1f ps early" \
  [llength $rae_pb_rows] $rae_pb_late_mean $rae_pb_early_mean]

set rae_pb_groups [dict create]
foreach row $rae_pb_rows {
  lassign $row name group late early
  set key [expr {$group eq "" ? "(no chain)" : $group}]
  set spread_late [expr {$late - $rae_pb_late_mean}]
  set spread_early [expr {$early - $rae_pb_early_mean}]
  if {![dict exists $rae_pb_groups $key]} {
    dict set rae_pb_groups $key [list 0 -1e9 1e9 $name]
  }
  lassign [dict get $rae_pb_groups $key] count worst_late worst_early example
  if {$spread_late > $worst_late} {
    set example $name
  }
  dict set rae_pb_groups $key [list [incr count] [expr {max($worst_late, $spread_late)}] \
    [expr {min($worst_early, $spread_early)}] $example]
}

set rae_pb_trimmed 0
foreach key [lsort [dict keys $rae_pb_groups]] {
  lassign [dict get $rae_pb_groups $key] count worst_late worst_early example
  set stages 0
  if {$key ne "(no chain)" && $worst_late > $rae_pb_bound} {
    set stages [expr {int(ceil(($worst_late - $rae_pb_bound + 5.0) / [dict get $rae_pb_stage slow]))}]
    while {$stages > 0 && $worst_early - $stages * [dict get $rae_pb_stage fast] < -$rae_pb_bound} {
      incr stages -1
    }
  }
  utl::report [format "Port balance: group %-10s %3d port registers, latest %+.1f ps (%s), earliest %+.1f ps, %d stages off" \
    $key $count $worst_late $example $worst_early $stages]
  if {$stages == 0 || $rae_pb_dry} continue

  # Remove the last stages of the chain: the head takes the output of the stage before them
  set chain {}
  for {set index 1} {[set inst [$rae_pb_block findInst clkdelay_${key}_$index]] ne "NULL"} {incr index} {
    lappend chain $inst
  }
  if {[llength $chain] < $stages} {
    utl::error FLW 831 "port balance: group $key has [llength $chain] chain stages, $stages to remove"
  }
  set head [[$rae_pb_block findInst clkhead_$key] findITerm A]
  set keep [expr {[llength $chain] - $stages}]
  if {$keep > 0} {
    set feed [[[lindex $chain [expr {$keep - 1}]] findITerm Y] getNet]
  } else {
    set feed [[[lindex $chain 0] findITerm A] getNet]
  }
  $head disconnect
  foreach inst [lrange $chain $keep end] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $head connect $feed
  incr rae_pb_trimmed $stages
}
utl::report "Port balance: $rae_pb_trimmed chain stages removed[expr {$rae_pb_dry ? { (report only)} : {}}]"
