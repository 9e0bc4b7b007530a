# Slew ECO on the routed database, in a session of its own after the timing ECO's route
#
# On part-final-8 sign-off found 53 pins over the slew limit of 0.32 ns at SS, on 25 nets. All but
# two are driven by buffers of the placement's repair (BUFx2 to BUFx6f), with 3 to 15 loads on
# 150 to 280 um of routed wire. The drivers' own slew is 150 to 260 ps, and the loads see 320 to
# 390 ps: the wire's resistance makes the miss, where the repair had judged the net on its average
# wire estimate. The ECO's extraction reads the same 53 misses as sign-off's.
#
# This step reads the level's extracted parasitics and finds every load pin whose slew is over
# RAE_ECO_SLEW_TARGET percent (default 85) of the limit at any loaded corner, clock nets left out.
# Each such net gets a buffer (RAE_ECO_SLEW_CELL) halfway between its driver and the centre of
# those loads, which takes them over. Only the new buffers move in legalization. The touched nets
# are then routed beside the wires of the rest (RAE_ECO_ROUTE = held): as regular wiring with
# RAE_ECO_HOLD = 0, an incremental route (the flow's default, ECO_ROUTE = incremental in the
# Makefile), or held as special wiring. RAE_ECO_ROUTE = full routes the whole level again from its
# guides, as after the timing ECO.
# RAE_ECO_SLEW_DRY = 1 reports without changing.
#
# At the top two more edits come first (RAE_ECO_SLEW_UPSIZE and RAE_ECO_SLEW_SCAN_HOLD): see below.

if {[info exists ::env(RAE_ECO)] && $::env(RAE_ECO) == 0} {
  puts "ECO slew: the ECO is off (RAE_ECO = 0)"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_hold.tcl]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set threads [expr {[env_var_exists_and_non_empty NUM_CORES] ? $::env(NUM_CORES) : 4}]
set target [expr {[env_var_exists_and_non_empty RAE_ECO_SLEW_TARGET] ? $::env(RAE_ECO_SLEW_TARGET) : 85}]
set cell [expr {[env_var_exists_and_non_empty RAE_ECO_SLEW_CELL] ? $::env(RAE_ECO_SLEW_CELL) : "BUFx4_ASAP7_75t_R"}]
# The libraries' max_transition, in the libraries' unit (ps), as sign-off reads it
set limit [expr {[env_var_exists_and_non_empty RAE_ECO_SLEW_LIMIT] ? $::env(RAE_ECO_SLEW_LIMIT) : 320.0}]
set dry [expr {[env_var_exists_and_non_empty RAE_ECO_SLEW_DRY] && $::env(RAE_ECO_SLEW_DRY)}]

proc rae_slew_extract {name} {
  set ::env(RAE_ECO_DB) $::env(RESULTS_DIR)/$name.odb
  set ::env(RAE_ECO_SPEF) $::env(RESULTS_DIR)/$name.spef
  write_db $::env(RAE_ECO_DB)
  exec openroad -no_init -no_splash -exit -threads $::threads \
    [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
  read_spef $::env(RAE_ECO_SPEF)
}

# Load pins over the target, by net, from the timer's report at the tightened limit
set driver_misses {}
proc rae_slew_misses {limit} {
  set_max_transition $limit [current_design]
  # The report prints and returns nothing: its text is caught
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 3
  set text [sta::redirect_string_end]
  set misses [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name lim slew slack]} continue
    set pin [get_pins -quiet [list $name]]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
      # Clock drivers keep their size unless clock nets are split too (RAE_ECO_SLEW_CLOCK = 1)
      set iterm [sta::sta_to_db_pin $pin]
      set driven [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$driven ne "NULL" && ([$driven getSigType] ne "CLOCK" ||
          ([env_var_exists_and_non_empty RAE_ECO_SLEW_CLOCK] && $::env(RAE_ECO_SLEW_CLOCK)))} {
        lappend ::driver_misses $name
      }
    }
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    # A hardened block's pin is left out with RAE_ECO_SLEW_SKIP_BLOCKS = 1 (the top): sign-off
    # holds no slew limit there, and the block's outline is no place for the load centre (splits of
    # nets into the partitions put their buffers up to 555 um from the driver, whose new wire then
    # read 3 ns; top-final-12's first try)
    if {[env_var_exists_and_non_empty RAE_ECO_SLEW_SKIP_BLOCKS] && $::env(RAE_ECO_SLEW_SKIP_BLOCKS) &&
        [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set dbnet [$::block findNet [get_full_name $net]]
    if {$dbnet eq "NULL" || [$dbnet getSigType] in {POWER GROUND} || [$dbnet isSpecial]} continue
    # A clock net only where the pin is a buffer's or an inverter's (the top's delay chains, whose
    # first stage sits far from its tap), with RAE_ECO_SLEW_CLOCK = 1
    if {[$dbnet getSigType] eq "CLOCK"} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {!([env_var_exists_and_non_empty RAE_ECO_SLEW_CLOCK] && $::env(RAE_ECO_SLEW_CLOCK)) ||
          ![regexp {^(BUF|INV)} $master]} continue
    }
    dict set misses [get_full_name $net] $name $slew
  }
  return $misses
}

rae_slew_extract 6_1_slew_before
set before [sta::max_slew_violation_count]
set misses [rae_slew_misses [expr {$limit * $target / 100.0}]]

# Long nets (RAE_ECO_SLEW_MAX_SPAN um, the top): every load farther than that from its driver
# (Manhattan) is taken as a miss whatever its slew, so that its net gets a chain. On top-final-13
# the step read wire5762/A under its target, with a BUFx10 driver 201 um away, and after the full
# route that follows it the pin read 0.375 ns at SS, the only pin over the limit. Clock nets, and
# loads on a hardened block with RAE_ECO_SLEW_SKIP_BLOCKS, are left out as above.
if {[env_var_exists_and_non_empty RAE_ECO_SLEW_MAX_SPAN]} {
  set span [expr {$::env(RAE_ECO_SLEW_MAX_SPAN) * $dbu}]
  set skip_blocks [expr {[env_var_exists_and_non_empty RAE_ECO_SLEW_SKIP_BLOCKS] && $::env(RAE_ECO_SLEW_SKIP_BLOCKS)}]
  set long_nets 0
  set long_pins 0
  foreach dbnet [$block getNets] {
    if {[$dbnet isSpecial] || [$dbnet getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$dbnet getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_inst [$driver getInst]
      if {[[$driver_inst getMaster] isBlock]} {
        lassign [$driver getAvgXY] found dx dy
      } else {
        set box [$driver_inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    } elseif {[llength [$dbnet getBTerms]] == 1} {
      set box [[lindex [[lindex [$dbnet getBTerms] 0] getBPins] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    set name [string map {\\ {}} [$dbnet getName]]
    set found_long 0
    foreach iterm [$dbnet getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$skip_blocks && [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set lx [expr {([$box xMin] + [$box xMax]) / 2}]
      set ly [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($lx - $dx) + abs($ly - $dy) <= $span} continue
      set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $misses $name $pin_name]} continue
      set pin [get_pins -quiet [list $pin_name]]
      if {[llength $pin] != 1} {
        utl::warn FLW 914 "ECO slew: long net $name, load $pin_name not found by the timer, left out"
        continue
      }
      if {[catch {get_property $pin slew_max} slew] || $slew eq ""} {
        set slew 0.0
      }
      dict set misses $name $pin_name $slew
      incr long_pins
      set found_long 1
    }
    incr long_nets $found_long
  }
  utl::report [format "ECO slew: %d load pins on %d nets more than %.0f um from their driver, taken as misses" \
    $long_pins $long_nets $::env(RAE_ECO_SLEW_MAX_SPAN)]
}
set pins [llength [concat {*}[lmap net [dict keys $misses] {dict keys [dict get $misses $net]}]]]
utl::report [format "ECO slew: %d pins over the limit; %d load pins on %d nets over %d%% of it (%.0f ps)" \
  $before $pins [dict size $misses] $target [expr {$limit * $target / 100.0}]]
utl::report [format "ECO slew: before, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Scan inputs near their hold limit (RAE_ECO_SLEW_SCAN_HOLD = "LOW TARGET", ps; the top). The top's
# scan links run between branches of its own tree, and the full route after the timing ECO moved
# one such link by 27 ps (top-final-11: -17.1 ps at FF on g_tap[2].data[87]/SI, where the ECO had
# left every hold path 10 ps or more above its limit). Every SI pin under LOW on the extracted level
# gets hold cells (HB1xp67) ahead of it until it reads TARGET or four cells stand there. A scan
# link's setup is not at risk: in shift mode it has the 10 ns cycle, and in functional mode the
# scan multiplexer's SI arc is timed but scan_en holds it unselected.
set scan_hold {}
if {[env_var_exists_and_non_empty RAE_ECO_SLEW_SCAN_HOLD]} {
  lassign $::env(RAE_ECO_SLEW_SCAN_HOLD) scan_low scan_target
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $scan_low} continue
    lappend scan_hold [list [get_full_name $pin] $slack]
  }
  utl::report "ECO slew: [llength $scan_hold] scan inputs under $scan_low ps of hold slack"
}

if {$dry || ([dict size $misses] == 0 && [llength $scan_hold] == 0)} {
  utl::report "ECO slew: nothing changed[expr {$dry ? { (report only)} : {}}]"
  exit
}

# Fillers out, guides for every net, then the splits
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
if {[env_var_exists_and_non_empty RAE_ECO_GRT_TCL]} {
  source $::env(RAE_ECO_GRT_TCL)
}
# No -congestion_report_file: with an incremental route after it, the router wrote a report into the
# working folder under a name taken from a command line (part-final-10)
global_route -allow_congestion
read_spef $::env(RAE_ECO_SPEF)
global_route -start_incremental

proc rae_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Masters and connections before the edits, to find what they changed (as in flow/eco.tcl):
# insert_buffer appends a number to the names that it is given
proc rae_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [rae_connections $net]
}

# Outlines of the macros, with a margin of 2 um, where no buffer is put (RAE_ECO_SLEW_AVOID_MACROS
# = 1, the top, whose partitions are wider than the legalizer's reach; in the partition, the one
# buffer of part-final-10 that fell on an SRAM was legalized beside it)
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[env_var_exists_and_non_empty RAE_ECO_SLEW_AVOID_MACROS] && $::env(RAE_ECO_SLEW_AVOID_MACROS) &&
      [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {2 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
# The core, 1 um inside its edge: a point beyond it has no row (a port's driver stands on the die's
# edge, outside the core)
set core_box [$block getCoreArea]
set core_bounds [list [expr {[$core_box xMin] + $dbu}] [expr {[$core_box yMin] + $dbu}] \
  [expr {[$core_box xMax] - $dbu}] [expr {[$core_box yMax] - $dbu}]]
proc rae_on_macro {x y} {
  lassign $::core_bounds x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 1
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Hold cells on the scan inputs, each beside its flop; the slack is read again after each cell,
# with the new nets on no parasitics (short, beside the flop) and the old net's extracted ones
set hold_cells 0
if {[llength $scan_hold]} {
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
  foreach item $scan_hold {
    lassign $item pin_name slack
    set target_pin [get_pins [list $pin_name]]
    for {set count 0} {$count < 4 && $slack < $scan_target} {incr count} {
      lassign [rae_centre [sta::sta_to_db_inst [get_cells -of_objects $target_pin]]] x y
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $target_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_scan_hold_$hold_cells -net_name eco_scan_hold_net_$hold_cells
      incr hold_cells
      set slack [get_property $target_pin slack_min]
    }
    utl::report [format "ECO slew: %s, %d hold cells, %.1f ps of hold slack (%.1f before)" \
      $pin_name $count $slack [lindex $item 1]]
  }
  set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
}

# A place for a buffer between two points (dbu): where no macro lies and the longer of the two
# Manhattan legs is shortest, on a 2 um grid over the two points' box and 20 um around it. At the top
# the straight line between a strip driver and channel loads crosses a partition, and its nearest
# free point could leave one leg at 150 um or more.
proc rae_free_point {ax ay bx by} {
  set dbu $::dbu
  set step [expr {2 * $dbu}]
  set pad [expr {20 * $dbu}]
  set best ""
  set best_leg -1
  for {set x [expr {min($ax, $bx) - $pad}]} {$x <= max($ax, $bx) + $pad} {incr x $step} {
    for {set y [expr {min($ay, $by) - $pad}]} {$y <= max($ay, $by) + $pad} {incr y $step} {
      set leg [expr {max(abs($x - $ax) + abs($y - $ay), abs($x - $bx) + abs($y - $by))}]
      if {$best_leg >= 0 && $leg >= $best_leg} continue
      if {[rae_on_macro $x $y]} continue
      set best [list $x $y]
      set best_leg $leg
    }
  }
  return $best
}

# Buffer places from a driver to its loads' centre (dbu), in that order, so that no leg is longer
# than RAE_ECO_SLEW_MAX_LEG um (Manhattan; the top), at most three. Without it, one buffer halfway.
# On top-final-12 every first leg of 167 um or more, from a BUFx2 or a BUFx16f, still read 0.33 to
# 0.40 ns at its buffer: the wire, not the driver, made the slew.
proc rae_chain_points {ax ay bx by depth} {
  set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
  if {$depth >= 2 || $leg <= $::max_leg} {
    return {}
  }
  set point [rae_free_point $ax $ay $bx $by]
  if {$point eq ""} {
    return {}
  }
  lassign $point px py
  # No buffer where it would not shorten the longer leg by 10 um (a driver beside a partition whose
  # only free point is the loads' own row)
  set longer [expr {max(abs($px - $ax) + abs($py - $ay), abs($bx - $px) + abs($by - $py))}]
  if {$longer > $leg - 10 * $::dbu} {
    return {}
  }
  return [concat [rae_chain_points $ax $ay $px $py [expr {$depth + 1}]] [list $point] \
    [rae_chain_points $px $py $bx $by [expr {$depth + 1}]]]
}
set max_leg 0
if {[env_var_exists_and_non_empty RAE_ECO_SLEW_MAX_LEG]} {
  set max_leg [expr {round($::env(RAE_ECO_SLEW_MAX_LEG) * $dbu)}]
}

set index 0
foreach name [lsort [dict keys $misses]] {
  set loads [dict get $misses $name]
  set net [get_nets [list $name]]
  set dbnet [$block findNet $name]
  # The database escapes bus brackets in hierarchical names, the timer does not
  if {$dbnet eq "NULL" && [llength $net] == 1} {
    set dbnet [sta::sta_to_db_net $net]
  }
  if {$dbnet eq "NULL" || $dbnet eq ""} {
    utl::warn FLW 916 "ECO slew: net $name not found in the database, left as it is"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [rae_centre $driver_inst] dx dy
    # A hardened block drives from its pin, not from its centre
    if {[[$driver_inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    }
    set driver_name [get_full_name $driver]
  } elseif {[llength [$dbnet getBTerms]] == 1} {
    lassign [rae_centre [lindex [[lindex [$dbnet getBTerms] 0] getBPins] 0]] dx dy
    set driver_name [[lindex [$dbnet getBTerms] 0] getName]
  } else {
    utl::warn FLW 909 "ECO slew: net $name has no single driver, left as it is"
    continue
  }
  set sx 0
  set sy 0
  set load_pins {}
  foreach pin_name [dict keys $loads] {
    set pin [get_pins [list $pin_name]]
    lassign [rae_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] lx ly
    incr sx $lx
    incr sy $ly
    lappend load_pins $pin
  }
  set count [llength $load_pins]
  # Halfway from the driver to the loads' centre, or the point nearest to that on the way which no
  # macro covers (at the top, halfway can fall on a partition, where there are no rows)
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9 0.05 0.95} {
    set px [expr {$dx + ($cx - $dx) * $share}]
    set py [expr {$dy + ($cy - $dy) * $share}]
    if {![rae_on_macro $px $py]} break
  }
  set points [list [list $px $py]]
  if {$max_leg > 0} {
    set points [rae_chain_points $dx $dy $cx $cy 0]
    if {![llength $points]} {
      set points [list [list $px $py]]
    }
  }
  set places [join [lmap point $points {format "(%.2f, %.2f)" [expr {double([lindex $point 0]) / $dbu}] \
    [expr {double([lindex $point 1]) / $dbu}]}] ", "]
  utl::report [format "ECO slew: %s from %s, %d of %d loads over (worst %.1f ps), %d %s at %s um" \
    $name $driver_name $count [expr {[llength [$dbnet getITerms]] + [llength [$dbnet getBTerms]] - 1}] \
    [tcl::mathfunc::max {*}[dict values $loads]] [llength $points] $cell $places]
  # From the loads back to the driver: each buffer takes over the pins that the one before it drove
  set pins $load_pins
  foreach point [lreverse $points] {
    lassign $point px py
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index]
    incr index
    # The resizer gives NULL where it could not insert (seen on a second pass over a level that
    # already held this step's buffers): the rest of this net's chain is left out
    if {$buffer eq "" || $buffer eq "NULL"} {
      utl::warn FLW 915 "ECO slew: no buffer inserted on $name, the rest of its chain left out"
      break
    }
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    set pins [get_pins [list $buffer_name/A]]
    if {[llength $pins] != 1} {
      utl::error FLW 913 "ECO slew: the buffer inserted on $name has no input pin to chain from"
    }
  }
}

# Optional (RAE_ECO_SLEW_REPAIR = 1, the top): drivers whose own output pin is over the target take
# the smallest drive of their cell that is at least twice theirs, then setup and hold are repaired on the extracted wires with
# the ECO's margins (RAE_ECO_SETUP_MARGIN, RAE_ECO_HOLD_MARGIN, ps)
# Drivers over the target alone (RAE_ECO_SLEW_UPSIZE = 1, the top: output buffers and port
# drivers), with no repair after it; RAE_ECO_SLEW_REPAIR = 1 upsizes as well
set upsize [expr {([env_var_exists_and_non_empty RAE_ECO_SLEW_UPSIZE] && $::env(RAE_ECO_SLEW_UPSIZE)) ||
                  ([env_var_exists_and_non_empty RAE_ECO_SLEW_REPAIR] && $::env(RAE_ECO_SLEW_REPAIR))}]
if {$upsize} {
  set upsized 0
  foreach pin_name $driver_misses {
    set sta_cell [get_cells -quiet -of_objects [get_pins -quiet [list $pin_name]]]
    if {[llength $sta_cell] != 1} continue
    set inst_name [get_full_name $sta_cell]
    set master [get_property $sta_cell ref_name]
    if {![regexp {^(.*)x([0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive f vt]} continue
    set now [string map {p .} $drive]
    set best ""
    set best_drive 1e9
    foreach candidate [get_lib_cells -quiet ${stem}x*$vt] {
      set cname [get_name $candidate]
      if {![regexp {^.*x([0-9p]+)f?_ASAP7_75t_[A-Z]+$} $cname -> cdrive]} continue
      set value [string map {p .} $cdrive]
      set barred 0
      foreach pattern [expr {[env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {}}] {
        if {[string match $pattern $cname]} {
          set barred 1
        }
      }
      # The smallest drive of at least twice the present one
      if {$value >= 2 * $now && $value < $best_drive && !$barred} {
        set best $cname
        set best_drive $value
      }
    }
    if {$best eq ""} continue
    utl::report "ECO slew: $pin_name over the target at its driver, $inst_name from $master to $best"
    replace_cell $sta_cell $best
    incr upsized
  }
  utl::report "ECO slew: $upsized drivers upsized"
}
if {[env_var_exists_and_non_empty RAE_ECO_SLEW_REPAIR] && $::env(RAE_ECO_SLEW_REPAIR)} {
  set setup_margin [expr {[env_var_exists_and_non_empty RAE_ECO_SETUP_MARGIN] ? $::env(RAE_ECO_SETUP_MARGIN) : 0}]
  set hold_margin [expr {[env_var_exists_and_non_empty RAE_ECO_HOLD_MARGIN] ? $::env(RAE_ECO_HOLD_MARGIN) : 0}]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  foreach repair [list \
      [list repair_timing -setup -setup_margin $setup_margin -max_iterations 100 -skip_last_gasp -verbose] \
      [list repair_timing -hold -hold_margin $hold_margin -max_iterations 100 -verbose]] {
    if {[catch {{*}$repair} message]} {
      utl::warn FLW 911 "ECO slew: [lindex $repair 0] [lindex $repair 1] stopped: $message"
    }
  }
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
}

# New and resized cells, and the nets that they or the edits touched
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [rae_connections $net]} {
    dict set touched $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
utl::report "ECO slew: [llength $changed] new or resized cells"

# Only those cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# At the top one buffer in the strip found no site within the legalizer's default reach (DPL-0036,
# top-final-10's first try), with free rows around it: a second try reaches further
if {[catch {detailed_placement} message]} {
  utl::warn FLW 912 "ECO slew: legalization stopped ($message), tried again with a wider reach"
  detailed_placement -max_displacement {4000 800}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The rerouted nets lose their wires
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO slew: $index buffers, $hold_cells hold cells; [dict size $touched] nets touched"
global_route -end_incremental -allow_congestion

set mode [expr {[env_var_exists_and_non_empty RAE_ECO_ROUTE] ? $::env(RAE_ECO_ROUTE) : "held"}]
if {$mode eq "full"} {
  # Full route (RAE_ECO_ROUTE = full, ECO_ROUTE = full in the Makefile): every signal net loses its wires and
  # keeps its guides, and flow/eco_route.tcl routes the whole level again in a session of its own,
  # as after the timing ECO. Routes of only the changed nets beside held wires either break corner
  # spacing, which the router does not apply against held wires (part-final-7), or, with a rule of
  # double spacing on the changed nets, ended their first pass with 27,838 violations on the
  # partition (part-final-10's first try, stopped).
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::report "ECO slew: $cleared nets lose their wires for the full route (flow/eco_route.tcl)"
  filler_placement [dict keys $fillers]
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Route of the touched nets beside the other wires (RAE_ECO_ROUTE = held, as in flow/eco.tcl),
# held as special wiring unless RAE_ECO_HOLD = 0
set held [rae_hold_all $block]
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
file delete $drc_report
set iterations [rae_route_iterations]
set routing [rae_unrouted $block]
set start [clock seconds]
rae_space_unrouted $block
rae_detailed_route $block [list -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
utl::report [format "ECO slew: %d nets routed in %.1f minutes, %d violations left" \
  $routing [expr {([clock seconds] - $start) / 60.0}] $markers]
rae_release_all $block $held
set unrouted [rae_unrouted $block]
if {$unrouted > 0} {
  utl::warn FLW 910 "ECO slew: $unrouted nets left without wires"
}

filler_placement [dict keys $fillers]
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The result on its own extraction
rae_slew_extract 6_1_slew_after
set_max_transition $limit [current_design]
utl::report [format "ECO slew: after, %d pins over the limit (%d before); setup %.1f ps, hold %.1f ps" \
  [sta::max_slew_violation_count] $before \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -violators -max_count 100 -no_line_splits
