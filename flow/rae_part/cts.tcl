# Clock tree of rae_part, then setup and hold repair at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Clock wires on M4 and M5
# The platform's clock wire estimate is 51 ohm/um; M5 has about 19, so the tree is sized on M5.
set_wire_rc -clock -layer M5

# SRAMs off the tree while it is built
# The tree builder puts the SRAMs on a macro tree of their own that arrives well before the flops.
# They are taken off and hung on the register tree's nearest leaf afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# SRAMs onto the nearest leaf of their own clock's tree
proc rae_tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_buffer 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set drives_buffer 1
        }
      }
    }
    if {!$drives_buffer} {
      lappend leaves $current
    }
  }
  return $leaves
}

foreach entry $srams {
  lassign $entry inst net_name
  set root [$block findNet $net_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best $root
  set best_distance -1
  foreach leaf [rae_tree_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts "SRAM [$inst getName] clk on [$best getName]"
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Constraints again, with the tree built
# The port budgets follow the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RAE_PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold margin of 10 ps: flat timing reads hold inside a block a few ps worse than the block alone
# The worst endpoints are cycle-boundary misses of the RTL that sizing can't close; a full TNS
# pass ran 25 minutes for 15% of TNS and no WNS, so the pass is capped.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations 600 -skip_last_gasp -verbose
# The platform bars every *xp* cell. The kit's delay cells (HB*xp67) are freed for hold repair
# alone, since one of them stands in for a chain of buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(RAE_ROOT)/flow/rae_part/timing_report.tcl
rae_timing_report 4_1_cts

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_cts.sdc
