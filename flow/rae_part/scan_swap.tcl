# Scan flops in place of the synthesized flops, same drive and flavour

# DFFHQN and SDFH both store the inverse of their data input and drive only QN, so the swap keeps
# the function when SE is low. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan_en has no net to drive the scan enables"
}

# The masters differ in their terminals, so each flop is rebuilt: a scan flop under the old
# name takes over its data, clock and output nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([RL])$} $master -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No scan flop SDFHx${drive} for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be scannable: other flops and latches have no scan twin here. Clock
# gates and SRAMs are not scan elements.
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
    puts "Not scannable: [$inst getName] ([$master getName])"
    incr unscanned
  }
}
if {$unscanned > 0} {
  utl::error FLW 913 "$unscanned registers have no scan flop"
}
utl::info FLW 914 "Swapped $swapped flops to SDFH, scan enables on scan_en"
