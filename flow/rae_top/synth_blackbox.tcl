# rae_part is a hardened block built with its own defaults. The front end records the block's
# parameters on every black-box instance, which the flow's netlist reader can't take, so they
# are dropped from the instances.
set stream [open $::env(RAE_ROOT)/rtl/rae_part.sv]
set source [read $stream]
close $stream
foreach {match name} [regexp -all -inline {(?:local)?param(?:eter)?\s+(?:\w+\s+)?(\w+)\s*=} $source] {
  setparam -unset $name t:rae_part
}
