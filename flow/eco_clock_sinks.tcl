# Clock sinks far from their leaf, sourced by the timing ECO (flow/eco.tcl) ahead of its repair
#
# The tree's clustering can leave a register well away from the rest of its leaf: on part-final-7
# the solver's rcp1_hold5[7] sat 27 um below the leaf buffer of load_clk_13, whose twelve other
# registers lie 12 to 19 um above it, and its clock pin saw 141.5 ps of slew at TT (limit 60) behind
# 47 ps of wire. The same pin read 143.5 ps on the routed database before the ECO, so routing is
# not the cause. The repairs of the ECO leave clock nets alone.
#
# Each register clock pin whose slew at the slow corner exceeds RAE_ECO_CLOCK_SLEW (ps, default
# 75; the limit of 60 ps holds at TT) gets, with the other such pins of its net, a buffer of the
# leaf's own cell halfway between the leaf's driver and their centre. With RAE_ECO_CLOCK_CLUSTER
# (um) set, the pins of a net form groups, a pin joining any group that has a pin within that
# distance, and each group gets its own buffer at the centre of its pins, so that the long wire is
# the one into the buffer's input and not the one to the sinks. The repair that
# follows mends the setup and hold that this moves. RAE_ECO_CLOCK_SINKS_DRY = 1 reports without
# changing.
#
# On the 52.6% core the four SRAMs' clock pins (each at the top corner of its SRAM, in two facing
# pairs 150 um apart) shared one leaf. A first version took the SRAMs' centres for the pins and
# gave all four one buffer, whose net read 133 fF and 593 ps of slew at the pins after the held
# route of the last ECO (hold -164.4 ps, part-final-15b). A buffer for each pair placed halfway
# from the driver still left 40 um of wire to two pins of 25 fF each (235 ps at the pins, above the
# SRAM's own limit of 227 ps; part-final-15c). The last ECO groups them (30 um) and places each
# group's buffer among its pins.

proc rae_cs_slew {pin} {
  return [get_property $pin slew_max]
}

set rae_cs_limit [expr {[env_var_exists_and_non_empty RAE_ECO_CLOCK_SLEW] ? $::env(RAE_ECO_CLOCK_SLEW) : 75.0}]
set rae_cs_dry [expr {[env_var_exists_and_non_empty RAE_ECO_CLOCK_SINKS_DRY] && $::env(RAE_ECO_CLOCK_SINKS_DRY)}]
set rae_cs_block [ord::get_db_block]
set rae_cs_nets [dict create]
foreach pin [get_pins -quiet -of_objects [all_registers] -filter "is_register_clock == 1"] {
  set slew [rae_cs_slew $pin]
  if {$slew <= $rae_cs_limit} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} continue
  dict lappend rae_cs_nets [get_full_name $net] [list $pin $slew]
}

# Location of a sink in database units: the centre of the pin's shapes when the sinks are grouped,
# else the centre of its instance (the first ECO of the final stage, as run on part-final-15)
proc rae_cs_location {pin} {
  if {$::rae_cs_radius > 0} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks of one net in groups: a pin joins every group that has a pin within the radius
proc rae_cs_clusters {sinks radius} {
  if {$radius <= 0} {
    return [list $sinks]
  }
  set groups {}
  foreach sink $sinks {
    lassign [rae_cs_location [lindex $sink 0]] x y
    set joined [list $sink]
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        lassign [rae_cs_location [lindex $other 0]] ox oy
        if {hypot($x - $ox, $y - $oy) <= $radius} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list $joined]]
  }
  return $groups
}

# ORFS sources this hook inside a procedure, and the grouping procedure reads the radius as a
# global
set ::rae_cs_radius [expr {[env_var_exists_and_non_empty RAE_ECO_CLOCK_CLUSTER] ? $::env(RAE_ECO_CLOCK_CLUSTER) : 0.0}]
set rae_cs_index 0
set rae_cs_groups 0
foreach name [lsort [dict keys $rae_cs_nets]] {
  set driver [get_pins -quiet -of_objects [get_nets [list $name]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 908 "ECO clock sinks: net $name has no single driver, left as it is"
    continue
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set cell [[$driver_inst getMaster] getName]
  set box [$driver_inst getBBox]
  set dbu [$rae_cs_block getDbUnitsPerMicron]
  foreach sinks [rae_cs_clusters [dict get $rae_cs_nets $name] [expr {$::rae_cs_radius * $dbu}]] {
    incr rae_cs_groups
    set sx 0
    set sy 0
    set pins {}
    foreach sink $sinks {
      lassign $sink pin slew
      lassign [rae_cs_location $pin] px py
      incr sx $px
      incr sy $py
      lappend pins $pin
    }
    set count [llength $pins]
    if {$::rae_cs_radius > 0} {
      set x [expr {$sx / $count}]
      set y [expr {$sy / $count}]
    } else {
      set x [expr {(([$box xMin] + [$box xMax]) / 2 + $sx / $count) / 2}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 + $sy / $count) / 2}]
    }
    utl::report [format "ECO clock sinks: %s, %d of its pins over %.0f ps (worst %.1f ps at %s), buffer %s at (%.2f, %.2f) um" \
      $name $count $rae_cs_limit [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]] \
      [get_full_name [lindex $pins 0]] $cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$rae_cs_dry} continue
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clock_buf_$rae_cs_index -net_name eco_clock_net_$rae_cs_index
    incr rae_cs_index
  }
}
utl::report "ECO clock sinks: $rae_cs_index buffers added for $rae_cs_groups groups on [dict size $rae_cs_nets] clock nets[expr {$rae_cs_dry ? { (report only)} : {}}]"
