{
 "top": "rae_top",
 "files": [
  "rtl/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rae_top_tb",
  "files": [
   "tb/rae_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/top"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=small_grids",
   "+test=sideband",
   "+test=back_to_back",
   "+test=config",
   "+test=stalls",
   "+test=resets",
   "+test=reset_sweep",
   "+test=reset_entry",
   "+test=ranks",
   "+test=correlated",
   "+test=apb"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rae_model.py",
 "macros": [
  "rae_part",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rae_top/config.mk",
  "sdc": [
   "constraints/rae_top.func.sdc",
   "constraints/rae_top.shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_decision_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
