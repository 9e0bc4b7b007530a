# Timing ECO on the routed database, as the fill step's POST hook (RAE_ECO = 0 skips the repair)

# The flow erases other stages' settings before this step (HOLD_SLACK_MARGIN, FILL_CELLS and the
# padding), so the margin and padding come as RAE_ECO_HOLD_MARGIN (ps) and RAE_ECO_CELL_PAD (sites),
# and the filler masters are read off the database.

# Nets named like an instance
# A SPEF node 'name:1' of such a net reads as a pin of the instance, and the net loses its
# parasitics. The top's delay chains were built so: their nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
}
utl::report "ECO: $renamed nets renamed apart from instances"

# The clean-up rounds read this run's route markers only
file delete $::env(REPORTS_DIR)/5_route_eco_drc.rpt

if {![info exists ::env(RAE_ECO)] || $::env(RAE_ECO) != 0} {
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # Extraction runs apart: it rewrites the wires that it reads, and the detailed router then
  # finds thousands of faults (pins not visited) in nets that it did not change.
  set ::env(RAE_ECO_DB) $::env(RESULTS_DIR)/5_route_eco_before.odb
  set ::env(RAE_ECO_SPEF) $::env(RESULTS_DIR)/5_route_eco_before.spef
  write_db $::env(RAE_ECO_DB)
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec openroad -no_init -no_splash -exit -threads $threads \
    [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
  set spef $::env(RAE_ECO_SPEF)
  read_spef $spef

  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::report [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
  report_check_types -max_slew -max_capacitance -violators
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]

  # Inputs that reach a register directly, which sign-off's electrical check fails
  # Scan stitching after placement joins a scan input to its chain's first flop directly. A first
  # version of this test counted any cell other than a BUF*, and took the partition's 143 inputs
  # that meet a hold buffer for unbuffered.
  set bare_inputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        lappend bare_inputs [$bterm getName]
        break
      }
    }
  }
  utl::report "ECO: [llength $bare_inputs] inputs without a buffer: [join $bare_inputs]"
  set hold_margin [expr {[info exists ::env(RAE_ECO_HOLD_MARGIN)] ? $::env(RAE_ECO_HOLD_MARGIN) : 0}]
  # A full route moves every wire, so the repair can aim above zero (RAE_ECO_SETUP_MARGIN, ps)
  set setup_margin [expr {[env_var_exists_and_non_empty RAE_ECO_SETUP_MARGIN] ? $::env(RAE_ECO_SETUP_MARGIN) : 0}]
  set cell_pad [expr {[info exists ::env(RAE_ECO_CELL_PAD)] ? $::env(RAE_ECO_CELL_PAD) : 0}]
  utl::report "ECO: $slew_misses slew and $cap_misses capacitance misses, hold margin $hold_margin ps, setup margin $setup_margin ps"
}
if {(![info exists ::env(RAE_ECO)] || $::env(RAE_ECO) != 0) &&
    ($setup_before < 0 || $hold_before < 0 || $slew_misses > 0 || $cap_misses > 0 || [llength $bare_inputs])} {
  # Filler masters as placed by the flow, to place them again after the repair
  set fillers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict set fillers [$master getName] 1
    }
  }
  utl::report "ECO: filler masters [lsort [dict keys $fillers]]"

  # Masters and connections before the repair, to find what it changed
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

  # The global router holds no routes on a routed database, and without them the resizer's
  # edits crash it (addDirtyNet) or find no tree (RSZ-0074): route afresh first. Timing keeps the
  # extracted parasitics of untouched nets. A repair that stops (RSZ-0060) keeps what it did.
  remove_fillers
  # The level's own global-route layer adjustments, so that the guides match those of its route
  if {[env_var_exists_and_non_empty RAE_ECO_GRT_TCL]} {
    source $::env(RAE_ECO_GRT_TCL)
  }
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
  read_spef $spef
  global_route -start_incremental
  # A level's own edits ahead of the repair (RAE_ECO_PRE_REPAIR_TCL, a list of scripts), on the
  # extracted timing
  if {[env_var_exists_and_non_empty RAE_ECO_PRE_REPAIR_TCL]} {
    foreach script $::env(RAE_ECO_PRE_REPAIR_TCL) {
      source $script
    }
  }
  set buffered {}
  foreach name $bare_inputs {
    # The timer's get_nets takes no port as -of_objects (STA-0100): the net comes from the database
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL" || [llength [get_nets -quiet [list [$net getName]]]] != 1} {
      utl::warn FLW 905 "ECO: the net of input $name is not found in the timer"
      continue
    }
    # Without -buffer_name the command crashed in naming the buffer (signal 11, makeNewInstName)
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [list [$net getName]]] \
      -buffer_name eco_input_buf_[llength $buffered] -net_name eco_input_net_[llength $buffered]
    lappend buffered $name
  }
  foreach repair [list {repair_design -verbose} \
      [list repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_iterations 200 -skip_last_gasp -verbose] \
      [list repair_timing -hold -hold_margin $hold_margin -max_iterations 400 -verbose]] {
    if {[catch {{*}$repair} message]} {
      utl::warn FLW 901 "ECO: [lindex $repair 0] [lindex $repair 1] stopped: $message"
    }
  }

  # Only new and resized cells move in legalization
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  utl::report "ECO: [llength $changed] new or resized cells"
  set_placement_padding -global -left $cell_pad -right $cell_pad
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets that are new, changed their pins (buffering, pin swaps, removed buffers) or reach a
  # changed cell lose their wires
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [rae_connections $net]} {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO: [dict size $touched] nets lose their wires"
  # No -congestion_report_file here: with -end_incremental the router wrote its report to a file
  # with an unprintable name in the working folder (part-final-8)
  global_route -end_incremental -allow_congestion
}
set eco_route [expr {[env_var_exists_and_non_empty RAE_ECO_ROUTE] ? $::env(RAE_ECO_ROUTE) : "held"}]
if {[info exists touched] && $eco_route eq "full"} {
  # Full route (RAE_ECO_ROUTE = full): every signal net loses its wires and keeps its guides, and
  # flow/eco_route.tcl routes the whole level from them in a session of its own. Routes against
  # wires held as special wiring (the other mode) left corner-spacing faults that the router did
  # not report (part-final-7: 333 in sign-off's routing check).
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    utl::error FLW 906 "ECO: $unguided nets to route have no global-route guide"
  }
  utl::report "ECO: $cleared nets lose their wires for the full route (flow/eco_route.tcl)"
  filler_placement [dict keys $fillers]
  global_connect
  check_placement -verbose
} elseif {[info exists touched] && [dict size $touched] == 0} {
  # A repair that changed nothing leaves nothing to route: a route of no net stopped with DRT-0626
  # (guide loading failed) on top-final-15b, after the setup repair had stopped on RSZ-0074
  utl::report "ECO: the repair changed no cell and no net, nothing to route"
  filler_placement [dict keys $fillers]
  global_connect
} elseif {[info exists touched]} {

  # Held nets (flow/eco_hold.tcl)
  source [file join [file dirname [info script]] eco_hold.tcl]
  set held [rae_hold_all $block]
  utl::report "ECO: [dict size $held] nets held with their wires"

  # Route of the touched nets
  # Violations against held wires and pins stay through all 64 of the router's iterations, since
  # it cannot move them, so it stops after RAE_ECO_ROUTE_ITERATIONS (6). Do not route a second
  # time in this session to free the held nets that the violations name: that route stopped with
  # DRT-0218 on every released net, although the same nets route from a fresh session.
  set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
  set iterations [rae_route_iterations]
  set arguments [list -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  set routing [rae_unrouted $block]
  set start [clock seconds]
  rae_space_unrouted $block
  rae_detailed_route $block $arguments
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set stream [open $drc_report]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
  utl::report [format "ECO: %d nets routed in %.1f minutes, %d violations left" $routing $minutes $markers]

  rae_release_all $block $held
  set unrouted [rae_unrouted $block]
  if {$unrouted > 0} {
    utl::warn FLW 902 "ECO: $unrouted nets left without wires"
  }

  filler_placement [dict keys $fillers]
  global_connect
  check_placement -verbose

  set ::env(RAE_ECO_DB) $::env(RESULTS_DIR)/6_1_fill.odb
  set ::env(RAE_ECO_SPEF) $::env(RESULTS_DIR)/5_route_eco_after.spef
  write_db $::env(RAE_ECO_DB)
  exec openroad -no_init -no_splash -exit -threads $threads \
    [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
  read_spef $::env(RAE_ECO_SPEF)
  utl::report [format "ECO: after, setup %.1f ps, hold %.1f ps (before %.1f and %.1f)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $setup_before $hold_before]
  report_check_types -max_slew -max_capacitance -violators
} elseif {![info exists ::env(RAE_ECO)] || $::env(RAE_ECO) != 0} {
  utl::report "ECO: setup, hold, slew and capacitance pass on the routed database, nothing changed"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
