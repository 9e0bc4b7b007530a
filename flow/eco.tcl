# Timing ECO on the routed database, run as the fill step's POST hook
#
# The fill step has loaded 5_route.odb and copied it to 6_1_fill.odb (the kit gives no metal fill
# rules). Here the routed design is extracted, and where setup, hold or slew still miss, the repair
# runs on the extracted parasitics: fillers out, repair, legalization of the new and resized cells
# only, the touched nets' wires removed, incremental global route, detailed route of what changed,
# fillers back. The result overwrites 6_1_fill.odb. RAE_ECO = 0 leaves the copy as it is.

if {![info exists ::env(RAE_ECO)] || $::env(RAE_ECO) != 0} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_eco_before.spef
  write_spef $spef
  read_spef $spef

  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::report [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
  report_check_types -max_slew -max_capacitance -violators

  # Masters before the repair, so that new and resized cells can be told apart
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  remove_fillers
  repair_design -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 400 -verbose
  repair_timing -setup -repair_tns 20 -max_iterations 200 -skip_last_gasp -verbose

  # Only new and resized cells move in legalization
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  utl::report "ECO: [llength $changed] new or resized cells"
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # The touched nets lose their wires and are routed again
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_eco_after.spef
  write_spef $spef
  read_spef $spef
  utl::report [format "ECO: after, setup %.1f ps, hold %.1f ps (before %.1f and %.1f)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $setup_before $hold_before]
  report_check_types -max_slew -max_capacitance -violators
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
