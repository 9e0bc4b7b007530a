# Repair on global-route parasitics, with the setup pass capped
#
# The stock incremental repair takes every violating endpoint in turn and ran 20 minutes on the
# partition without moving WNS, whose worst paths are cycle-boundary misses of the RTL. Hold repair
# on global-route parasitics took about 5 s an iteration there, and once ran an hour on one endpoint
# that it could not move (1,290 iterations). Both passes are capped, and what is left goes to the ECO on the routed database. After the repair the incremental
# route once stopped with GRT-0116 (congestion after the last legalization), so the incremental
# routes allow congestion, write their congestion reports, and leave what is left to the detailed
# router; the overflow is reported here.

estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
# Delay cells freed for hold repair alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 2 -max_iterations 100 \
  -max_buffer_percent 1 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -setup -repair_tns 5 -max_iterations 100 -skip_last_gasp -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
