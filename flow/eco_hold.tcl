# Held nets for the ECO's detailed routes
#
# The router rips up and routes again every signal net, wired or not. On a routed level that took
# as long as the first route and stopped with DRT-1231 on nets that the ECO never touched. Every net
# that keeps its wires is therefore held as a special net while the router runs, with its wires
# copied into special wires, which the router only avoids. Its pins are disconnected meanwhile,
# because the router crashes when it writes access points to a special net's pins
# (dbITerm::setAccessPoint). Ports stay connected, since it crashes reading them without a net.
# The copy takes the router's patches too (rectangles that it adds at line ends and via landings),
# which the wire's path iterator does not return: held without them, a net's patches were hidden
# from the router and came back beside the new routes when the wires were restored.

# The router's patches of a wire as boxes {layer x0 y0 x1 y1}, in database units
# Each patch is coded as RECT (14) with its first offset, and three operands with the rest, from
# the point before it, which the wire's decoder gives with its layer (its code 8 for a patch).
proc rae_wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set patches {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[set code [$decoder next]] != 12} {
    if {$code == 8} {
      lassign [$decoder getPoint] x y
      lassign [lindex $offsets $count] dx0 dy0 dx1 dy1
      lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}]]
      incr count
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$count != [llength $offsets]} {
    utl::error FLW 914 "hold: [llength $offsets] patches in the wire's codes, $count read by its decoder"
  }
  return $patches
}

proc rae_hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set point [$step cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $step
  foreach patch [rae_wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
      [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] NONE
  }

  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return [list $wire $iterms $guides]
}
proc rae_release {net record} {
  lassign $record wire iterms guides
  $net destroySWires
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested jumper term
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set copy [odb::dbGuide_create $net $layer $via $box $congested]
    odb::delete_Rect $box
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $term
  }
}

# Every wired signal net, held; returns the records for rae_release_all
proc rae_hold_all {block} {
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set held [$net getName] [rae_hold $net]
  }
  return $held
}

proc rae_release_all {block held} {
  dict for {name record} $held {
    rae_release [$block findNet $name] $record
  }
}

# Signal nets with pins and no wires
proc rae_unrouted {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Extra spacing for the nets that a held route routes (RAE_ECO_NDR_SPACING, um, on M2 and M3)
# Routes beside held wires broke the corner rule on part-final-7, and part-final-15d carried nine
# corner-to-corner faults on M2 and M3 (sign-off's routing check; M2.S.6 and M3.S.6 of the deck).
# With this rule on the last steps' nets (part-final-15e) the same nine faults stood at the same
# places, so those came from the full routes before; the rule stays as a guard on the held routes,
# and no fault of its own has been seen. A spacing of 20 nm keeps a net off the tracks beside other
# wires, where such corners lie. Returns the number of nets given the rule.
proc rae_space_unrouted {block} {
  if {![env_var_exists_and_non_empty RAE_ECO_NDR_SPACING]} {
    return 0
  }
  set name RAE_ECO_SPACE
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set spacing $::env(RAE_ECO_NDR_SPACING)
    create_ndr -name $name -spacing [list M2:$spacing M3:$spacing]
    set rule [$block findNonDefaultRule $name]
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  utl::report "ECO: $count nets to route with $name ($::env(RAE_ECO_NDR_SPACING) um on M2 and M3)"
  return $count
}
