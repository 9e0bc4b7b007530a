# Setup repair by threshold swap on the routed database, the last step of the final stage
#
# Each full route moves every wire, and the slack after it is not the slack that the repair before
# it aimed at: part-final-10's route after the slew step came out at -10.3 ps of setup (TNS -40 ps)
# where the level had read +3.3 ps before it. A cell's RVT and LVT versions have one footprint and
# the same pins, so swapping one for the other changes no wire: this step repairs setup with the
# resizer's threshold swap alone (repair_timing -sequence vt_swap, footprints matched) on the
# extracted level, to RAE_ECO_VT_MARGIN ps (default 5), and checks that no cell moved, changed size
# or was added. Hold is reported before and after; the swap only makes cells faster.
#
# RAE_ECO_VT_PINS = "PATTERN MARGIN" (the top: "u_part_*/rst_n 40") asks more of the paths into the
# pins that match: cells of the worst path into each such pin are swapped from RVT to LVT, the
# slowest first, until the pin's setup slack reaches MARGIN ps. The top times a partition's rst_n
# on the partition's Liberty view, whose setup arc leaves out the on-chip derate of the ~250 ps
# data path and the ~450 ps clock insertion inside the partition: the top read +14.5 ps there and
# flat timing across both levels -16.3 ps (top-final-11 with part-final-10).

if {[info exists ::env(RAE_ECO)] && $::env(RAE_ECO) == 0} {
  puts "ECO threshold swap: the ECO is off (RAE_ECO = 0)"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set threads [expr {[env_var_exists_and_non_empty NUM_CORES] ? $::env(NUM_CORES) : 4}]
set margin [expr {[env_var_exists_and_non_empty RAE_ECO_VT_MARGIN] ? $::env(RAE_ECO_VT_MARGIN) : 5}]

# Extraction in a session of its own, as in flow/eco.tcl
set ::env(RAE_ECO_DB) $::env(RESULTS_DIR)/6_1_vt_before.odb
set ::env(RAE_ECO_SPEF) $::env(RESULTS_DIR)/6_1_vt_before.spef
write_db $::env(RAE_ECO_DB)
exec openroad -no_init -no_splash -exit -threads $threads \
  [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $::env(RAE_ECO_SPEF)

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "ECO threshold swap: before, setup %.1f ps, hold %.1f ps, target %s ps" \
  $setup_before $hold_before $margin]
set pin_pattern ""
set pin_margin 0
set pin_short {}
if {[env_var_exists_and_non_empty RAE_ECO_VT_PINS]} {
  lassign $::env(RAE_ECO_VT_PINS) pin_pattern pin_margin
  set matched [get_pins -quiet $pin_pattern]
  if {[llength $matched] == 0} {
    utl::error FLW 918 "ECO threshold swap: no pin matches $pin_pattern"
  }
  foreach pin $matched {
    set slack [get_property $pin slack_max]
    utl::report [format "ECO threshold swap: %s, setup %.1f ps (target %s ps)" [get_full_name $pin] $slack $pin_margin]
    if {$slack < $pin_margin} {
      lappend pin_short $pin
    }
  }
}
if {$setup_before >= $margin && [llength $pin_short] == 0} {
  utl::report "ECO threshold swap: setup meets the target, nothing changed"
  exit
}

# The resizer's cell swaps call the global router, which holds no routes on a routed database and
# crashed without them (signal 11 in addDirtyNet, part-final-10's first try): route globally first,
# with the level's own layer adjustments, and keep the extracted parasitics. The guides are not used.
if {[env_var_exists_and_non_empty RAE_ECO_GRT_TCL]} {
  source $::env(RAE_ECO_GRT_TCL)
}
global_route -allow_congestion
read_spef $::env(RAE_ECO_SPEF)

set places [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$setup_before < $margin && [catch {repair_timing -setup -sequence vt_swap -match_cell_footprint \
    -setup_margin $margin -max_iterations 1000 -verbose} message]} {
  utl::warn FLW 913 "ECO threshold swap: repair_timing stopped: $message"
}

# The named pins: the slowest RVT cell of the worst path into each, swapped to its LVT version of
# the same footprint, one at a time
proc rae_lvt_of {master} {
  if {![regexp {^(.*)_ASAP7_75t_R$} $master -> stem]} {
    return ""
  }
  set lvt [get_lib_cells -quiet ${stem}_ASAP7_75t_L]
  if {[llength $lvt] == 0} {
    return ""
  }
  set lvt_name [get_name [lindex $lvt 0]]
  foreach pattern [expr {[env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {}}] {
    if {[string match $pattern $lvt_name]} {
      return ""
    }
  }
  return $lvt_name
}
foreach pin $pin_short {
  set name [get_full_name $pin]
  for {set step 0} {$step < 20} {incr step} {
    set slack [get_property $pin slack_max]
    if {$slack >= $pin_margin} break
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set best ""
    set best_delay -1
    set previous 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set point_pin [get_property $point pin]
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_hierarchical]} continue
      set cell [get_cells -of_objects $point_pin]
      if {[rae_lvt_of [get_property $cell ref_name]] ne "" && $delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      utl::warn FLW 919 [format "ECO threshold swap: %s at %.1f ps, no RVT cell left on its worst path" $name $slack]
      break
    }
    set lvt [rae_lvt_of [get_property $best ref_name]]
    utl::report [format "ECO threshold swap: %s at %.1f ps, %s from %s to %s" $name $slack \
      [get_full_name $best] [get_property $best ref_name] $lvt]
    replace_cell $best $lvt
  }
  utl::report [format "ECO threshold swap: %s, setup %.1f ps after" $name [get_property $pin slack_max]]
}

# Nothing may move, change size or appear
set swaps {}
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    utl::warn FLW 914 "ECO threshold swap: new instance $name"
    incr faults
    continue
  }
  lassign [dict get $places $name] master x0 y0 x1 y1
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin]] ne [list $x0 $y0]} {
    utl::warn FLW 915 "ECO threshold swap: $name moved ($master to [[$inst getMaster] getName])"
    incr faults
  } elseif {[list [$box xMax] [$box yMax]] ne [list $x1 $y1]} {
    # A change of size in place (the resizer took BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L under the
    # threshold-swap sequence on top-final-13c's first try) is left out of the swaps, which are
    # applied to the database as it was: the cell keeps its size and its wires
    utl::warn FLW 920 "ECO threshold swap: $name changed size ($master to [[$inst getMaster] getName]), left out"
  } elseif {$master ne [[$inst getMaster] getName]} {
    lappend swaps [list $name [[$inst getMaster] getName]]
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  utl::warn FLW 916 "ECO threshold swap: [expr {[dict size $places] - [llength [$block getInsts]]}] instances removed"
  incr faults
}
if {$faults > 0} {
  utl::error FLW 917 "ECO threshold swap: $faults cells moved, changed size, appeared or went; nothing written"
}
utl::report [format "ECO threshold swap: %d cells swapped; after, setup %.1f ps, hold %.1f ps (before %.1f and %.1f)" \
  [llength $swaps] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  $setup_before $hold_before]

# The swaps are applied to the database as it was before the repair, in a session of its own: in
# this one the global router took the wires off every net of a swapped cell (part-final-10's second
# try left four nets open in sign-off's LVS)
set stream [open $::env(RESULTS_DIR)/6_1_vt_swaps.txt w]
foreach swap $swaps {
  puts $stream [join $swap " "]
}
close $stream
set ::env(RAE_ECO_VT_SWAPS) $::env(RESULTS_DIR)/6_1_vt_swaps.txt
set ::env(RAE_ECO_VT_OUT) $::env(RESULTS_DIR)/6_1_fill.odb
exec openroad -no_init -no_splash -exit -threads $threads \
  [file join [file dirname [info script]] eco_vt_apply.tcl] >@ stdout 2>@ stderr
