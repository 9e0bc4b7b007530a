# Threshold swaps of flow/eco_vt.tcl, applied to the database before the repair
#
# Reads RAE_ECO_DB (the routed level), swaps each instance named in RAE_ECO_VT_SWAPS (one
# "instance master" a line) to its new master in the database alone, checks that every signal net
# keeps its wires and every swapped cell its outline, and writes RAE_ECO_VT_OUT.
read_db $::env(RAE_ECO_DB)
set block [ord::get_db_block]
proc rae_wired {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [rae_wired $block]
set stream [open $::env(RAE_ECO_VT_SWAPS)]
set lines [split [string trim [read $stream]] \n]
close $stream
set count 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 918 "ECO threshold swap: cannot apply '$line'"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 919 "ECO threshold swap: $name, [$old getName] and $master_name differ in size"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 920 "ECO threshold swap: $name could not take $master_name"
  }
  incr count
}
set after [rae_wired $block]
if {$after != $wired} {
  utl::error FLW 921 "ECO threshold swap: [expr {$wired - $after}] nets lost their wires; nothing written"
}
utl::report "ECO threshold swap: $count swaps applied, $after nets keep their wires"
write_db $::env(RAE_ECO_VT_OUT)
