# Routing congestion of a globally routed database, as the GUI's heat map, written to CSV
#
# Run by scripts/congestion_map.py in `openroad -gui` with the offscreen platform. Environment:
# CONG_DB (the .odb after global routing), CONG_LAYERS (a Tcl file that sets the layer adjustments
# that the level's global route used, or empty), CONG_CSV (output). The global route is run again
# in this session, since the heat map reads the router's grid, which the database does not keep.

foreach name {CONG_DB CONG_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(CONG_DB)
if {[info exists ::env(CONG_LAYERS)] && $::env(CONG_LAYERS) ne ""} {
  source $::env(CONG_LAYERS)
}
global_route -allow_congestion
if {[info commands gui::enabled] eq "" || ![gui::enabled]} {
  error "the congestion map needs openroad -gui"
}
file delete $::env(CONG_CSV)
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONG_CSV)
if {![file exists $::env(CONG_CSV)]} {
  error "no heat map written to $::env(CONG_CSV)"
}
puts "congestion map written"
exit
