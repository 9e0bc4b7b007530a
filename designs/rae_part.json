{
 "top": "rae_part",
 "files": [
  "rtl/rae_part.sv",
  "rtl/rae_grid_store.sv",
  "rtl/rae_sram_256x128.sv",
  "rtl/rae_gram*.sv",
  "rtl/rae_mi_*.sv",
  "rtl/rae_hyp_accum.sv",
  "rtl/rae_walk_ctrl.sv",
  "rtl/rae_solver*.sv",
  "rtl/rae_recip*.sv",
  "rtl/rae_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rae_top_tb",
  "files": [
   "rtl/rae_top.sv",
   "rtl/rae_est_ingress.sv",
   "rtl/rae_est_fanout.sv",
   "rtl/rae_grid_ctrl.sv",
   "rtl/rae_reduce.sv",
   "rtl/rae_tput_map.sv",
   "rtl/rae_decide.sv",
   "rtl/rae_report.sv",
   "rtl/rae_apb_regs.sv",
   "rtl/rae_cfg_cdc.sv",
   "rtl/rae_reset_sync.sv",
   "rtl/rae_sync.sv",
   "tb/rae_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/top"
  ],
  "seconds": 40,
  "instance": "dut.u_part_0",
  "plusargs": [
   "+test=workload",
   "+test=small_grids",
   "+test=sideband",
   "+test=back_to_back",
   "+test=config",
   "+test=stalls",
   "+test=resets",
   "+test=reset_sweep",
   "+test=ranks",
   "+test=correlated",
   "+test=apb"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rae_part_model.py",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rae_part/config.mk",
  "sdc": [
   "constraints/rae_part.func.sdc",
   "constraints/rae_part.shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
