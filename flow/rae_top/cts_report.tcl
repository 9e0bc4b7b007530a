# Clock arrivals, skew and slack of rae_top per corner, for the tree stage and on their own

source [file join [file dirname [info script]] plan.tcl]

# Partition insertion delay (ps) per corner
# RAE_PART_INSERTION (for example "slow 260 fast 120") is the stage input. Without it the figure
# comes from the clock-tree-path arcs of each corner's partition view, which write_timing_model
# gives when the partition's clock is propagated. A given figure overrides the view, whose arcs are
# meaningless while the partition has no tree yet.
proc rae_view_file {corner} {
  set variable [string toupper $corner]_LIB_FILES
  if {![info exists ::env($variable)]} {
    return ""
  }
  foreach file $::env($variable) {
    if {[string match rae_part* [file tail $file]]} {
      return $file
    }
  }
  return ""
}

# {min max} of the clk pin's clock-tree-path arcs in ps, and the earliest clock-to-output
proc rae_view_clock_figures {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"?1(\w+)"?} $text -> unit]} {
    set scale [dict get {ps 1.0 ns 1000.0 us 1.0e6} $unit]
  }
  set tree {}
  set output {}
  # Timing groups are flat in both writers, so each one is read up to its first values table
  foreach {match type values} [regexp -all -inline \
      {timing_type\s*:\s*"?(\w+)"?\s*;[^\}]*?values\s*\(\s*"([^"]*)"} $text] {
    set numbers [lmap value [split $values ", "] {
      if {$value eq ""} continue
      expr {$value * $scale}
    }]
    switch $type {
      min_clock_tree_path { lappend tree min [tcl::mathfunc::min {*}$numbers] }
      max_clock_tree_path { lappend tree max [tcl::mathfunc::max {*}$numbers] }
      rising_edge { lappend output [tcl::mathfunc::min {*}$numbers] }
    }
  }
  set figures [dict create output [expr {[llength $output] ? [tcl::mathfunc::min {*}$output] : ""}]]
  if {[dict exists $tree min] && [dict exists $tree max]} {
    dict set figures tree [list [dict get $tree min] [dict get $tree max]]
  }
  return $figures
}

proc rae_partition_insertion {} {
  set given {}
  if {[info exists ::env(RAE_PART_INSERTION)] && $::env(RAE_PART_INSERTION) ne ""} {
    set given $::env(RAE_PART_INSERTION)
  }
  set insertion {}
  foreach corner $::env(CORNERS) {
    set file [rae_view_file $corner]
    if {$file eq ""} {
      utl::error FLW 821 "no partition view among the $corner corner's Liberty files"
    }
    set figures [rae_view_clock_figures $file]
    set from_view ""
    if {[dict exists $figures tree]} {
      lassign [dict get $figures tree] early late
      set from_view [expr {($early + $late) / 2.0}]
      utl::report [format "Partition view %s: clock tree path %.1f to %.1f ps" [file tail $file] $early $late]
    } else {
      utl::report "Partition view [file tail $file]: no clock tree path arcs"
    }
    if {[dict get $figures output] ne ""} {
      utl::report [format "Partition view %s: earliest clock to output %.1f ps" [file tail $file] \
        [dict get $figures output]]
    }
    if {[dict exists $given $corner]} {
      set value [dict get $given $corner]
      if {$from_view ne "" && abs($from_view - $value) > 5.0} {
        utl::warn FLW 822 [format "RAE_PART_INSERTION gives %.1f ps at %s and overrides the view's %.1f ps" \
          $value $corner $from_view]
      }
      utl::report [format "Partition insertion at %s: %.1f ps from RAE_PART_INSERTION" $corner $value]
    } elseif {$from_view ne ""} {
      set value $from_view
      utl::report [format "Partition insertion at %s: %.1f ps from the view's clock tree path" $corner $value]
    } else {
      utl::error FLW 823 "no partition insertion delay for the $corner corner: set RAE_PART_INSERTION"
    }
    dict set insertion $corner $value
  }
  return $insertion
}

# Mid arrival (ps) of clk's rising edge at a pin (an STA object), between the earliest and the
# latest path
proc rae_clock_arrival {pin corner {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
          && $scene eq $corner && $name eq $clock} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  set middle [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2.0}]
  return [expr {$middle * 1e12}]
}

# The group of a clock sink: the first tree head or clock gate above it
# Heads are named clkhead_GROUP by the tree stage. A clock gate gives its instance's name.
proc rae_sink_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "(port [$net getName])"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clkhead_* $name]} {
      return [string range $name 8 end]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $name
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return "(driver $name)"
    }
    set net [$input getNet]
  }
  return "(deeper than 64)"
}

# Clock sinks of clk: partition pins and the top's register clock pins, by group
# The arrivals are read from the search, so a full timing update comes first.
proc rae_clock_sinks {} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach inst [rae_partitions] {
    set iterm [$inst findITerm clk]
    dict lappend sinks [rae_sink_group $iterm] [list [get_pins [$inst getName]/clk] partition]
  }
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[rae_clock_arrival $pin [lindex $::env(CORNERS) 0]] eq ""} continue
    dict lappend sinks [rae_sink_group $iterm] [list $pin register]
  }
  return $sinks
}

proc rae_statistics {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Mean arrival per group and corner; a partition's counts its insertion delay
proc rae_group_arrivals {sinks insertion} {
  set arrivals {}
  dict for {group members} $sinks {
    foreach corner $::env(CORNERS) {
      set values {}
      foreach member $members {
        lassign $member pin kind
        set time [rae_clock_arrival $pin $corner]
        if {$time eq ""} continue
        if {$kind eq "partition"} {
          set time [expr {$time + [dict get $insertion $corner]}]
        }
        lappend values $time
      }
      dict set arrivals $group $corner [rae_statistics $values]
    }
  }
  return $arrivals
}

# Clock report: partition pins, their flops by the view's insertion, the top's registers, groups
proc rae_clock_report {stage insertion} {
  set sinks [rae_clock_sinks]
  set arrivals [rae_group_arrivals $sinks $insertion]
  set file $::env(REPORTS_DIR)/${stage}_clock.rpt
  set stream [open $file w]
  puts $stream "stage $stage, clock clk, rising edge, mid of early and late arrival (ps)"
  foreach corner $::env(CORNERS) {
    set pins {}
    set registers {}
    foreach members [dict values $sinks] {
      foreach member $members {
        lassign $member pin kind
        set time [rae_clock_arrival $pin $corner]
        if {$time eq ""} continue
        if {$kind eq "partition"} {
          lappend pins $time
        } else {
          lappend registers $time
        }
      }
    }
    lassign [rae_statistics $pins] count low high mean
    set shift [dict get $insertion $corner]
    puts $stream [format "\n%s corner, partition insertion %.1f" $corner $shift]
    puts $stream [format "  %-34s %5s %8s %8s %8s %8s" "" count min max mean skew]
    puts $stream [format "  %-34s %5d %8.1f %8.1f %8.1f %8.1f" "partition clk pins" $count $low $high \
      $mean [expr {$high - $low}]]
    puts $stream [format "  %-34s %5d %8.1f %8.1f %8.1f %8.1f" "partition flops (pin + insertion)" \
      $count [expr {$low + $shift}] [expr {$high + $shift}] [expr {$mean + $shift}] [expr {$high - $low}]]
    lassign [rae_statistics $registers] count low high register_mean
    puts $stream [format "  %-34s %5d %8.1f %8.1f %8.1f %8.1f" "top registers" $count $low $high \
      $register_mean [expr {$high - $low}]]
    puts $stream [format "  partition flops against top registers (means): %+.1f" \
      [expr {$mean + $shift - $register_mean}]]
    puts $stream "  by group (partition groups with insertion):"
    foreach group [lsort [dict keys $arrivals]] {
      lassign [dict get $arrivals $group $corner] count low high group_mean
      puts $stream [format "    %-32s %5d %8.1f %8.1f %8.1f %8.1f" $group $count $low $high $group_mean \
        [expr {$high - $low}]]
    }
  }
  close $stream

  sta::redirect_file_append_begin $file
  foreach corner $::env(CORNERS) {
    puts "\nreport_clock_skew, $corner corner"
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
  }
  sta::redirect_file_end
  set stream [open $file]
  puts [read $stream]
  close $stream
}

# Setup and hold per corner (ps)
proc rae_slack_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set figures $corner $side wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      dict set figures $corner $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
  }
  return $figures
}

proc rae_slack_report {stage} {
  set figures [rae_slack_figures]
  set stream [open $::env(REPORTS_DIR)/${stage}_slack.rpt w]
  foreach channel [list stdout $stream] {
    puts $channel "slack, $stage (ps)"
    puts $channel [format "  %-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $::env(CORNERS) {
      puts $channel [format "  %-6s %10.1f %12.1f %10.1f %12.1f" $corner \
        [dict get $figures $corner max wns] [dict get $figures $corner max tns] \
        [dict get $figures $corner min wns] [dict get $figures $corner min tns]]
    }
  }
  close $stream

  sta::redirect_file_append_begin $::env(REPORTS_DIR)/${stage}_slack.rpt
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      puts "\nworst $side paths, $corner corner"
      report_checks -path_delay $side -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout slew} -digits 1
    }
  }
  sta::redirect_file_end
  return $figures
}

# On its own (RUN_SCRIPT), the report reads the tree stage's results. The tree stage sources this
# file for its procedures only.
if {![info exists ::rae_report_procedures_only]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 4_1_cts.odb 4_cts.sdc
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set insertion [rae_partition_insertion]
  rae_clock_report 4_1_cts_check $insertion
  rae_slack_report 4_1_cts_check
}
