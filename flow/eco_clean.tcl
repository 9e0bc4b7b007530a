# Clean-up rounds of the ECO's route, each in a session of its own
#
# The ECO's route leaves violations where a new cell's pins find no free track beside wires that
# it holds. Each round here frees the nets that the markers name, and the nets on the pins of the
# instances that they name, holds every other wired net, and routes the freed ones again. A round
# in the ECO's own session stopped with DRT-0218 on every freed net, so each runs in a new session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_hold.tcl]
set block [ord::get_db_block]

# Each round reads the markers of the route before it; the first clears older rounds' reports
set round [expr {[env_var_exists_and_non_empty RAE_ECO_CLEAN_ROUND] ? $::env(RAE_ECO_CLEAN_ROUND) : 1}]
if {$round == 1} {
  file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/5_route_eco_clean*_drc.rpt]
  set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
} else {
  set report $::env(REPORTS_DIR)/5_route_eco_clean[expr {$round - 1}]_drc.rpt
}
# With RAE_ECO_FREE_NETS (a file of net pairs, scripts/free_nets.py), the first round frees the
# nets that the file names in place of the route's markers
set free_file [expr {[env_var_exists_and_non_empty RAE_ECO_FREE_NETS] ? $::env(RAE_ECO_FREE_NETS) : ""}]
if {$free_file ne "" && (![env_var_exists_and_non_empty RAE_ECO] || $::env(RAE_ECO) != 0)} {
  if {![file exists $free_file]} {
    utl::error FLW 911 "ECO clean-up: no file $free_file"
  }
  set stream [open $free_file]
  set text {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    if {[llength $line] != 2} {
      utl::error FLW 912 "ECO clean-up: a line of $free_file is not a pair of nets: $line"
    }
    # The check writes names plain; the database keeps brackets, and the slashes of flat names
    # such as the clock tree's, escaped
    if {![info exists plain_names]} {
      set plain_names [dict create]
      foreach net [$block getNets] {
        dict set plain_names [string map {\\ {}} [$net getName]] [$net getName]
      }
    }
    # The list names nets of the run that it was written from. A pair that this database lacks
    # is left out with a warning, since a run whose earlier steps differ has other faults.
    set names {}
    foreach name $line {
      if {![dict exists $plain_names $name]} {
        utl::warn FLW 913 "ECO clean-up: net $name of $free_file is not in the database, pair left out"
        set names {}
        break
      }
      lappend names [dict get $plain_names $name]
    }
    if {$names eq ""} continue
    append text "violation type: pair\n\tsrcs: net:[lindex $names 0] net:[lindex $names 1]\n"
  }
  close $stream
  set report $free_file
} elseif {![env_var_exists_and_non_empty RAE_ECO] || $::env(RAE_ECO) == 0 || ![file exists $report]} {
  utl::report "ECO clean-up round $round: no route before it in this run"
  exit
}
if {$free_file eq ""} {
  set stream [open $report]
  set text [read $stream]
  close $stream
}
set markers [regexp -all {violation type:} $text]
if {$markers == 0} {
  utl::report "ECO clean-up round $round: no violation in $report"
  exit
}

# Nets to free, marker by marker
# A marker that names an SRAM frees none of its pins' nets, and a clock net is freed only where the
# marker names no signal net: on the partition, the first version of this step freed all 540 nets of
# two SRAMs, their clock among them, and the SRAM clock's new wire added 320 ps at its pin.
proc rae_marker_nets {block sources} {
  set signal {}
  set clock {}
  foreach {all kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
    set nets {}
    if {$kind eq "net"} {
      lappend nets [$block findNet $name]
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
    foreach net $nets {
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock $net
      } else {
        lappend signal $net
      }
    }
  }
  return [expr {[llength $signal] ? $signal : $clock}]
}
# RAE_ECO_CLEAN_PICK_TCL names a script that picks the nets to free from the markers in place of
# the rule below (flow/eco_pairs.tcl)
set freed [dict create]
if {[env_var_exists_and_non_empty RAE_ECO_CLEAN_PICK_TCL]} {
  source $::env(RAE_ECO_CLEAN_PICK_TCL)
} else {
  foreach sources [regexp -all -inline {srcs:[^\n]*} $text] {
    foreach net [rae_marker_nets $block $sources] {
      dict set freed [$net getName] $net
    }
  }
}
if {[dict size $freed] == 0} {
  if {[env_var_exists_and_non_empty RAE_ECO_CLEAN_PICK_TCL]} {
    utl::warn FLW 905 "ECO clean-up round $round: $markers markers in $report name no net that may be freed"
    exit
  }
  utl::error FLW 903 "ECO clean-up: $markers violations in $report name no signal net"
}
utl::report "ECO clean-up round $round: $markers violations, [dict size $freed] nets freed"

# Fresh guides for every net, then the freed nets lose their wires
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clean$round.rpt
foreach net [dict values $freed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held [rae_hold_all $block]
set routing [rae_unrouted $block]

set drc_report $::env(REPORTS_DIR)/5_route_eco_clean${round}_drc.rpt
set iterations [rae_route_iterations]
set start [clock seconds]
rae_space_unrouted $block
rae_detailed_route $block [list -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
set stream [open $drc_report]
set left [regexp -all {violation type:} [read $stream]]
close $stream
utl::report [format "ECO clean-up round %d: %d nets routed in %.1f minutes, %d violations left (%d before)" \
  $round $routing [expr {([clock seconds] - $start) / 60.0}] $left $markers]

rae_release_all $block $held
set unrouted [rae_unrouted $block]
if {$unrouted > 0} {
  utl::warn FLW 904 "ECO clean-up: $unrouted nets left without wires"
}
filler_placement [dict keys $fillers]
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
