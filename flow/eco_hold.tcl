# Held nets for the ECO's detailed routes
#
# The router rips up and routes again every signal net, wired or not. On a routed level that took
# as long as the first route and stopped with DRT-1231 on nets that the ECO never touched. Every net
# that keeps its wires is therefore held as a special net while the router runs, with its wires
# copied into special wires, which the router only avoids. Its pins are disconnected meanwhile,
# because the router crashes when it writes access points to a special net's pins
# (dbITerm::setAccessPoint). Ports stay connected, since it crashes reading them without a net.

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

# Double spacing on M2 to M5 for nets that are routed beside held wires
# The router applies no corner spacing against special wiring: 292 of the 333 faults that sign-off's
# routing check found on part-final-7 were corner spacing on M2 to M4, where nets freed by a
# clean-up round ran beside held wires. Twice the minimum spacing (36 nm on M2 and M3, 48 nm on M4
# and M5) is more than each layer's corner spacing (20, 20, 40 and 40 nm in the technology LEF).
proc rae_spacing_rule {block names} {
  if {[$block findNonDefaultRule rae_eco_spacing] eq "NULL"} {
    create_ndr -name rae_eco_spacing -spacing {M1 *1 M2:M5 *2 M6:M9 *1} -width {M1:M9 *1}
  }
  foreach name $names {
    assign_ndr -ndr rae_eco_spacing -net $name
  }
}
