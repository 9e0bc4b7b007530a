# Stage figures of rae_part: slack, size, threshold mix and the worst paths by module

# Up to two levels of hierarchy above a pin's instance
proc rae_module_of {pin} {
  set parts [lrange [split $pin /] 0 end-2]
  if {![llength $parts]} {
    return [expr {[string first / $pin] < 0 ? "(port)" : "(top)"}]
  }
  return [join [lrange $parts 0 1] /]
}

proc rae_timing_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report_file $::env(REPORTS_DIR)/${stage}_timing.rpt
  set stream [open $report_file w]

  # Slack
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set wns_ps [expr {[sta::time_sta_ui $wns]}]
  set tns_ps [expr {[sta::time_sta_ui $tns]}]
  set hold_ps [expr {[sta::time_sta_ui $hold]}]

  # Size and threshold mix
  set cells 0
  set flops 0
  set area 0.0
  set rvt 0
  set lvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr flops }
    if {[string match *_R [$master getName]]} { incr rvt }
    if {[string match *_L [$master getName]]} { incr lvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}] }
    if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $size}] }
  }
  set utilization [expr {$core_area > 0 ? 100.0 * ($area + $macro_area + $tap_area) / $core_area : 0.0}]

  puts $stream "stage $stage"
  puts $stream [format "setup WNS %.1f ps, TNS %.1f ps (slow corner); hold WNS %.1f ps (ideal clocks)" $wns_ps $tns_ps $hold_ps]
  puts $stream [format "cells %d (flops %d), cell area %.1f um2, macros %.1f um2, utilization %.1f%%" $cells $flops $area $macro_area $utilization]
  puts $stream [format "RVT %d (%.1f%%), LVT %d" $rvt [expr {100.0 * $rvt / max(1, $cells)}] $lvt]

  # Worst endpoints grouped by module
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set modules [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set key "[rae_module_of $startpoint] -> [rae_module_of $endpoint]"
    if {![dict exists $modules $key]} {
      dict set modules $key [list 0 $slack $startpoint $endpoint]
    }
    lassign [dict get $modules $key] count worst first_start first_end
    dict set modules $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] $first_start $first_end]
  }
  puts $stream "\nfailing endpoints by module among the worst 2000 (start -> end): count, worst slack, worst path"
  set ranked {}
  dict for {key entry} $modules {
    lappend ranked [list [lindex $entry 1] $key]
  }
  foreach item [lsort -real -index 0 $ranked] {
    set key [lindex $item 1]
    lassign [dict get $modules $key] count worst start end
    puts $stream [format "  %-50s %5d %8.1f ps  %s -> %s" $key $count $worst $start $end]
  }
  close $stream

  sta::redirect_file_append_begin $report_file
  puts "\nworst paths"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  sta::redirect_file_end

  set notes $::env(WORK_HOME)/run_notes.csv
  set new [expr {![file exists $notes]}]
  set note [open $notes a]
  if {$new} {
    puts $note "stage,wns_ps,tns_ps,hold_ps,cells,flops,cell_area_um2,utilization_pct,rvt_pct"
  }
  puts $note [format "%s,%.1f,%.1f,%.1f,%d,%d,%.1f,%.1f,%.1f" $stage $wns_ps $tns_ps $hold_ps $cells $flops $area $utilization [expr {100.0 * $rvt / max(1, $cells)}]]
  close $note
  set stream [open $report_file]
  puts [read $stream]
  close $stream
}
