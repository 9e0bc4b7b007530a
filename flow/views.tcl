# Views of a level: the abstract LEF, and Liberty for one corner per session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(RAE_VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed views carry the tree's insertion delay and the extracted wires; placed ones have ideal
# clocks. The wires come first, since the port budgets are read off the registers' clock arrival.
set ::clock_tree_built [expr {![string match 3_* $source]}]
set name $::env(DESIGN_NAME)
set corner $::env(RAE_VIEW_CORNER)
if {[string match 6_* $source]} {
  # A routed database (the final one, or the partition's after its first timing ECO): SPEF of this
  # corner. The kit has one extraction rule set, so the three corners' files carry the
  # same wires and differ only in their header.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RAE_VIEW_DIR)/${name}_$corner.spef
  read_spef $::env(RAE_VIEW_DIR)/${name}_$corner.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts an input's driving cell into every arc from it, so the views come from
# a copy of the constraints without set_driving_cell (written by the Makefile).
read_sdc $::env(RAE_VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -source 0 [all_clocks]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -scene $corner -library_name ${name}_$corner $::env(RAE_VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(RAE_VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  # Every obstruction covers the whole die. The detailed router uses the core margin, so the routed
  # block's obstructions reach nearer the edges than those of a LEF written before the route, and
  # a top routed on the earlier LEF left wires there that short to the block (LVS of top-final-3).
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set full [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set inside 0
  set rects 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*RECT\s} $line]} {
      set line $full
      incr rects
    }
    lappend out $line
  }
  if {$rects == 0} {
    utl::error FLW 831 "no obstruction in $lef"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  utl::report "$lef: $rects obstructions set to the die"
}
