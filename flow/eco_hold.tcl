# Held nets for the ECO's detailed routes
#
# A route of the nets that an ECO changed can hold every other wired net as a special net, with its
# wires copied into special wires, which the router only avoids. Its pins are disconnected
# meanwhile, because the router crashes when it writes access points to a special net's pins
# (dbITerm::setAccessPoint). Ports stay connected, since it crashes reading them without a net.
# The copy takes the router's patches too (rectangles that it adds at line ends and via landings),
# which the wire's path iterator does not return (make hold-copy-check compares the copy with the
# wires).
#
# Holding was brought in when a route of a routed level, on an earlier version of the router, took
# every signal net up again and stopped with DRT-1231 on nets that the ECO never touched. Beside
# held wires, though, the router applies neither the end-of-line keep-out nor corner spacing
# against them, and the faults show once the wires are restored. The router of this flow keeps
# the wires of a routed level where it finds no fault: on the flow's example design gcd at 70%
# utilization it routed 184 freed nets beside the other 244 as regular wiring, re-routed 3 of
# those, and left no fault (run hold-gcd-2, scripts/held_route_probe.tcl). The flow's last steps
# therefore hold nothing (RAE_ECO_HOLD = 0). A level of the partition's size has not been routed
# so yet.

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

# Every wired signal net, held; returns the records for rae_release_all. With RAE_ECO_HOLD = 0
# nothing is held: the nets to route are routed beside the other nets' wires as regular wiring,
# which the router keeps where it finds no fault and applies every rule against (an incremental
# route). Held as special wiring, the other wires are only avoided: on the flow's example design
# gcd at 70% utilization (run hold-gcd-2, scripts/held_route_probe.tcl), 184 nets routed beside
# held wires left three end-of-line keep-out faults against them once the wires were restored,
# and the same nets routed incrementally left none, with 3 of the 244 other nets re-routed.
proc rae_hold_all {block} {
  set held [dict create]
  if {[env_var_exists_and_non_empty RAE_ECO_HOLD] && $::env(RAE_ECO_HOLD) == 0} {
    utl::report "ECO: no net held (RAE_ECO_HOLD = 0), the route is incremental"
    return $held
  }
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

# Passes of the router for the routes of changed nets: 6 beside held wires, since faults against
# held wires and pins stay through all of them; 20 in an incremental route, which can mend them
proc rae_route_iterations {} {
  if {[env_var_exists_and_non_empty RAE_ECO_ROUTE_ITERATIONS]} {
    return $::env(RAE_ECO_ROUTE_ITERATIONS)
  }
  if {[env_var_exists_and_non_empty RAE_ECO_HOLD] && $::env(RAE_ECO_HOLD) == 0} {
    return 20
  }
  return 6
}

# The detailed route of the changed nets. In an incremental route the router can stop with
# DRT-1231, a pin without an access point, on a net that the ECO did not touch: the wires that it
# keeps leave the pin no access (top-final-4, on the flow of d92cc65). The nets on the named pins'
# cells then lose their wires too, and the route runs again, up to four times. Beside held wires
# the held nets' pins are disconnected, and the first stop is final.
proc rae_detailed_route {block arguments} {
  set incremental [expr {[env_var_exists_and_non_empty RAE_ECO_HOLD] && $::env(RAE_ECO_HOLD) == 0}]
  set log $::env(REPORTS_DIR)/5_route_eco_drt.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log [list detailed_route {*}$arguments]} message]} {
      return
    }
    set stream [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {!$incremental || $pins eq "" || $attempt >= 4} {
      error "ECO: detailed route stopped ($message) in attempt $attempt"
    }
    set freed 0
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: DRT-1231 names $pin, whose cell is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    utl::report "ECO: DRT-1231 on [expr {[llength $pins] / 2}] pins, $freed nets on their cells lose their wires, route again"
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

# Extra spacing for the nets that a route of changed nets routes (RAE_ECO_NDR_SPACING, um; one
# figure for M2 and M3, or LAYER:SPACING items). Off in the flow. It was set from part-final-15e
# to 8f4c558 as a guard against the corner faults beside held wires, but never applied (see
# below), so the faults that part-final-15e and 16a kept at the same places say nothing of it.
# Returns the number of nets given the rule.
proc rae_space_unrouted {block} {
  if {![env_var_exists_and_non_empty RAE_ECO_NDR_SPACING]} {
    return 0
  }
  set name RAE_ECO_SPACE
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    # One figure for M2 and M3, or a list of LAYER:SPACING. create_ndr takes pairs of a layer and
    # a value: the list {M2:0.020 M3:0.020} that this step gave it up to 8f4c558 read as one pair
    # with the value 'M3:0.020', which it refused for every layer (ODB-1009), so the rule had no
    # spacing on any layer.
    set spacing $::env(RAE_ECO_NDR_SPACING)
    if {[string first : $spacing] < 0} {
      set spacing [list M2:$spacing M3:$spacing]
    }
    set pairs {}
    foreach item $spacing {
      lassign [split $item :] layer value
      lappend pairs $layer $value
    }
    create_ndr -name $name -spacing $pairs
    set rule [$block findNonDefaultRule $name]
    foreach {layer value} $pairs {
      set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] != [ord::microns_to_dbu $value]} {
        utl::error FLW 915 "ECO: the rule $name has no spacing of $value um on $layer"
      }
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  utl::report "ECO: $count nets to route with $name ($::env(RAE_ECO_NDR_SPACING) um)"
  return $count
}
