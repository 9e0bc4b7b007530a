# Final database, netlist, DEF and extracted parasitics of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source_step_tcl PRE FINAL_REPORT
set_propagated_clock [all_clocks]
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb

# Routing obstructions are left out of the DEF that the GDS is streamed from
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_cell_usage
