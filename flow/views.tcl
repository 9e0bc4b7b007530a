# Partition views for the top: the abstract LEF, and Liberty for one corner per session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RAE_VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts an input's driving cell into every arc from it, so the views come from
# a copy of the constraints without set_driving_cell (written by the Makefile).
read_sdc $::env(RAE_VIEW_SDC)
estimate_parasitics -placement

# Before the tree the clocks are ideal, so the model holds no insertion delay yet
set_clock_latency -source 0 [all_clocks]

set corner $::env(RAE_VIEW_CORNER)
write_timing_model -scene $corner -library_name rae_part_$corner $::env(RAE_VIEW_DIR)/rae_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RAE_VIEW_DIR)/rae_part.lef
}
