name,figure,value
rae_part,bench_cycles,20095
rae_part,bench_decision_cycles,3418
rae_part,cell_area_um2,16579.2
rae_part,core_area_um2,42223
rae_part,die_area_um2,44028.1
rae_part,excepted_endpoints,0
rae_part,exceptions,3
rae_part,hold_slack_ns,0.004566
rae_part,period_ns,1.25
rae_part,power_mw,62.6458
rae_part,setup_slack_ns,0.007118
rae_part,synth_cells,107688
rae_part,timed_endpoints,60864
rae_part,wire_length_um,884055
rae_top,bench_cycles,20095
rae_top,bench_decision_cycles,3418
rae_top,cell_area_um2,4250.32
rae_top,core_area_um2,392752
rae_top,die_area_um2,398338
rae_top,excepted_endpoints,796
rae_top,exceptions,20
rae_top,hold_slack_ns,0.003365
rae_top,max_delays_ns,11.25
rae_top,period_ns,1.25
rae_top,power_mw,505.191
rae_top,setup_slack_ns,0.009619
rae_top,synth_cells,16374
rae_top,timed_endpoints,20071
rae_top,wire_length_um,418515
