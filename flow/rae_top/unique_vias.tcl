# The top's own grid vias under names of their own, in a session of its own before the final report
#
# The power grid generator names its vias by layers, cuts and pitches only. The partition's
# VIA45_1_2_58_58 is an M4 pad of 120 by 96 nm (on its ring and SRAM pins) and the top's is 104 by
# 24 nm (in its M2 to M5 stacks). The GDS merge joins cells of one name, so on top-final-8 every
# stack of the top took the partition's pad (M4 spacing markers and a short from VDD to VSS). Each
# via of the top's block is copied under the prefix RAE_VIA_PREFIX (default rae_top_), every
# special wire's via is moved to the copy at the same place, and the database is written again.
# The partition's GDS then merges as it is, the GDS that the partition's sign-off judged, and the
# top's GDS streams its vias under the new names from this database. No shape moves. The old
# definitions stay in the database unused (the database has no call that removes a via), and a
# second run reuses the copies of the first; the step fails if an old definition is still used by
# a special wire.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set prefix [expr {[env_var_exists_and_non_empty RAE_VIA_PREFIX] ? $::env(RAE_VIA_PREFIX) : "rae_top_"}]

# Copies of every block via that does not yet carry the prefix
set copies [dict create]
foreach via [$block getVias] {
  set name [$via getName]
  if {[string match ${prefix}* $name]} continue
  # A second run finds the copies of the first
  set copy [$block findVia $prefix$name]
  if {$copy ne "NULL"} {
    dict set copies [$via getId] $copy
    continue
  }
  if {![$via hasParams]} {
    utl::error FLW 921 "Unique vias: $name has no via parameters to copy"
  }
  set copy [odb::dbVia_create $block $prefix$name]
  $copy setViaParams [$via getViaParams]
  if {[$via getViaGenerateRule] ne "NULL"} {
    $copy setViaGenerateRule [$via getViaGenerateRule]
  }
  if {[$via getPattern] ne ""} {
    $copy setPattern [$via getPattern]
  }
  dict set copies [$via getId] $copy
}

# Every special wire's via, moved to its copy
set moved 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    set redo {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![dict exists $copies [$via getId]]} continue
      lassign [$sbox getViaXY] x y
      lappend redo [list $sbox [dict get $copies [$via getId]] $x $y [$sbox getWireShapeType]]
    }
    foreach item $redo {
      lassign $item sbox copy x y shape
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $copy $x $y $shape
      incr moved
    }
  }
}

# Nothing may still use an old definition
set left 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" &&
          ![string match ${prefix}* [[$sbox getBlockVia] getName]]} {
        incr left
      }
    }
  }
}
if {$left > 0} {
  utl::error FLW 922 "Unique vias: $left special-wire vias still use a definition without the prefix"
}
utl::report "Unique vias: [dict size $copies] block vias copied with prefix $prefix, $moved special-wire vias moved"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
