# Drive of the partitions' reset inputs, sourced by the timing ECO (flow/eco.tcl) ahead of its repair
#
# Flat timing across both levels (scripts/flat_timing.py) on part-final-7 and top-final-8 missed
# setup by 84.9 ps from the top's reset synchronizer into u_part_3's reset register, and by 32.6 ps
# into u_part_0 and u_part_4, while the top on the partition's Liberty met it by 19.3 ps. The top
# drove each partition's rst_n at up to 232 ps of slew at SS over a net that spans the die, and
# behind that pin the partition's hold cell (HB4xp67) took 251 ps; the view's setup arc for rst_n
# (-143.6 ps) was characterised at a sharp input. Each partition's rst_n therefore gets a buffer of
# its own beside the pin, so that the pin sees the slew that the view assumes. (The timer takes no
# set_max_transition on a pin of an instance, STA-0100.)
set rae_rd_cell [expr {[env_var_exists_and_non_empty RAE_RESET_BUFFER] ? $::env(RAE_RESET_BUFFER) : "BUFx4_ASAP7_75t_R"}]
set rae_rd_pins [get_pins -quiet u_part_*/rst_n]
if {[llength $rae_rd_pins] == 0} {
  utl::error FLW 832 "reset drive: no partition rst_n pin found"
}
set rae_rd_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set rae_rd_index 0
foreach pin $rae_rd_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $rae_rd_dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $rae_rd_dbu}]
  set slew [get_property $pin slew_max]
  insert_buffer -buffer_cell $rae_rd_cell -load_pins $pin -location [list $x $y] \
    -buffer_name eco_reset_buf_$rae_rd_index -net_name eco_reset_net_$rae_rd_index
  utl::report [format "Reset drive: %s (%.1f ps of slew at SS before) gets %s at (%.2f, %.2f) um" \
    [get_full_name $pin] $slew $rae_rd_cell $x $y]
  incr rae_rd_index
}
