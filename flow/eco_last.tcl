# Last timing ECO on the routed database, in a session of its own after the threshold swap
#
# The full route after the slew step moves every wire, and on the 52.6% core it left hold at
# -5.1 ps at FF (u_cvt/valid_1 from cvt_rst_n, a reset path inside the solver; two more endpoints
# under zero) where the timing ECO before it had repaired to a margin of 10 ps. This step runs the
# timing ECO of flow/eco.tcl again on the result (repair_design, setup and hold with the margins
# of RAE_ECO_*_MARGIN), and routes only the nets that it changes (RAE_ECO_ROUTE = held), beside the
# other wires as they are (incrementally with RAE_ECO_HOLD = 0), so that they, and their timing, stay.

if {[info exists ::env(RAE_ECO)] && $::env(RAE_ECO) == 0} {
  puts "ECO last: the ECO is off (RAE_ECO = 0)"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco.tcl]
