# Writes a routed database as DEF twice: as it is, and with every wired signal net held as the
# ECO's held routes hold it (flow/eco_hold.tcl, or the copy named by RAE_HOLD_SCRIPT). The two
# DEFs are compared shape by shape by scripts/hold_copy_check.py.
#   openroad -no_init -exit scripts/hold_copy.tcl  (RAE_HOLD_DB, RAE_HOLD_OUT: a prefix)
proc env_var_exists_and_non_empty {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}
read_db $::env(RAE_HOLD_DB)
set script [expr {[env_var_exists_and_non_empty RAE_HOLD_SCRIPT] ? $::env(RAE_HOLD_SCRIPT) : \
  [file join [file dirname [info script]] .. flow eco_hold.tcl]}]
source $script
set block [ord::get_db_block]
write_def $::env(RAE_HOLD_OUT)_wired.def
set held [rae_hold_all $block]
utl::report "hold copy: [dict size $held] nets held by $script"
write_def $::env(RAE_HOLD_OUT)_held.def
