# Size, threshold mix and unplaced slack of the synthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(RAE_ROOT)/flow/rae_part/timing_report.tcl
rae_timing_report 1_synth
