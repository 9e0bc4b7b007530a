# Static IR drop of the placed partition, an estimate against its 0.8% share

# Cells switch at the timer's default activity, which reads several times the expected power, and
# each SRAM is taken at 4 mW. The supplies are fed over the M5 straps, the partition's pins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair.odb 3_place.sdc
estimate_parasitics -placement

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004 -corner slow
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/3_7_ir_$net.csv
}
report_power -corner slow
