# Flat timing of rae_top with every rae_part copy, one mode and one corner a session (OpenSTA).
# With FLAT_PART_VIEW, the top is timed on the partition's Liberty view instead.
#
# Run by scripts/flat_timing.py, which passes everything in FLAT_* environment variables. Any
# file that cannot be read, a cell without timing, unannotated nets over the limit or a negative
# slack ends the session with a non-zero exit code.

proc setting {name {default ""}} {
  if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} {
    return $::env(FLAT_$name)
  }
  if {$default eq ""} {
    error "FLAT_$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc line {text} {
  puts $::report $text
  puts $text
}

proc result {key value} {
  line [format "result %-22s %s" $key $value]
}

# Slack in ps, or an error where no path was timed
proc slack_figure {kind} {
  set wns [sta::worst_slack -$kind]
  if {abs($wns) > 1e20} {
    error "no constrained $kind path was found"
  }
  return [format "%.2f" $wns]
}

proc run_flat {} {
  set mode     [setting MODE]
  set corner   [setting CORNER]
  set estimate [setting ESTIMATE 0]
  set ideal    [setting IDEAL_CLOCKS 0]
  set paths    [setting PATHS 5]
  set allowed  [setting MAX_UNANNOTATED 10]
  set copies   [setting COPIES 8]
  set physical [setting PHYSICAL_ONLY {TAPCELL_* FILLER* DECAPx*}]
  set ::report [open [setting REPORT] w]

  line "flat timing of rae_top, mode $mode, corner $corner"
  if {$estimate} {
    line "ESTIMATE: development run, not a sign-off figure"
  }

  # Libraries
  set libraries [setting LIBERTY]
  foreach library $libraries {
    read_liberty [need_file $library]
  }
  line "liberty: [llength $libraries] files read"

  # Netlists, linked flat, or the top alone on the partition's Liberty view
  set part_view [setting PART_VIEW none]
  if {$part_view eq "none"} {
    read_verilog [need_file [setting PART_NETLIST]]
  } else {
    read_liberty [need_file $part_view]
    line "partition: Liberty view $part_view"
  }
  read_verilog [need_file [setting TOP_NETLIST]]
  if {![link_design rae_top]} {
    error "rae_top did not link"
  }

  # Every leaf instance must have a Liberty cell. Tap, filler and decap cells have none in this
  # kit, so they are allowed as long as nothing connects to them.
  set leaves 0
  set skipped 0
  set unlinked {}
  foreach inst [sta::network_leaf_instances] {
    incr leaves
    set cell [$inst cell]
    if {[$cell liberty_cell] ne "NULL"} {
      continue
    }
    set name [$cell name]
    set known 0
    foreach pattern $physical {
      if {[string match $pattern $name]} {
        set known 1
      }
    }
    set pins [$inst pin_iterator]
    set connected 0
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        set connected 1
      }
    }
    $pins finish
    if {$known && !$connected} {
      incr skipped
    } else {
      lappend unlinked "[get_full_name $inst] ($name)"
    }
  }
  set parts [get_cells -quiet -filter "ref_name == rae_part" *]
  line "link: $leaves leaf instances, $skipped physical only, [llength $unlinked] without timing, [llength $parts] rae_part copies"
  foreach item [lrange $unlinked 0 19] {
    line "  no timing: $item"
  }
  if {[llength $unlinked] > 0} {
    error "[llength $unlinked] instances have no timing model"
  }
  if {[llength $parts] != $copies} {
    error "[llength $parts] copies of rae_part found, $copies expected"
  }

  # Parasitics: the top's SPEF and the partition's once for every copy
  set top_spef [setting TOP_SPEF none]
  set part_spef [setting PART_SPEF none]
  if {$top_spef eq "none" || ($part_spef eq "none" && $part_view eq "none")} {
    if {!$estimate} {
      error "both SPEF files are required outside an estimate run"
    }
    line "parasitics: none read, pin loads only"
  } else {
    read_spef [need_file $top_spef]
    if {$part_view eq "none"} {
      foreach part $parts {
        read_spef -path [get_full_name $part] [need_file $part_spef]
      }
      line "parasitics: $top_spef and $part_spef (x[llength $parts])"
    } else {
      line "parasitics: $top_spef"
    }
  }

  # Constraints
  if {$ideal} {
    if {!$estimate} {
      error "ideal clocks are allowed only in an estimate run"
    }
    line "clocks: ideal"
  } else {
    set ::clock_tree_built 1
    line "clocks: propagated"
  }
  read_sdc [need_file [setting SDC]]
  if {!$ideal} {
    foreach clock [all_clocks] {
      if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
      }
    }
  }

  # Annotation
  set annotation [file rootname [setting REPORT]].annotation
  report_parasitic_annotation -report_unannotated > $annotation
  set stream [open $annotation]
  set text [read $stream]
  close $stream
  if {![regexp {Found\s+(\d+)\s+unannotated drivers} $text -> unannotated]} {
    error "no count of unannotated drivers in $annotation"
  }
  regexp {Found\s+(\d+)\s+partially unannotated drivers} $text -> partial
  if {![info exists partial]} {
    error "no count of partially unannotated drivers in $annotation"
  }
  # An output that drives nothing (the tree builder's dummy loads, unused tie outputs) has no wire to
  # extract: such drivers are counted apart. Every other driver without parasitics is a miss.
  set dangling 0
  set missing 0
  foreach entry [split $text "\n"] {
    set name [string trim $entry]
    if {$name eq "" || [string match "Found*" $name]} {
      continue
    }
    # A driver is an instance pin or an input port (listed once a reference pin is set)
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is not a pin or port of the design"
    }
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads == 0} {
      incr dangling
    } else {
      incr missing
    }
  }
  if {$dangling + $missing != $unannotated + $partial} {
    error "[expr {$dangling + $missing}] unannotated drivers listed in $annotation, [expr {$unannotated + $partial}] counted"
  }
  result unannotated $unannotated
  result partially_annotated $partial
  result unannotated_without_loads $dangling
  if {$top_spef ne "none" && $missing > $allowed} {
    error "$missing drivers with loads lack parasitics, at most $allowed allowed"
  }

  # Slack
  set setup_wns [slack_figure max]
  set hold_wns [slack_figure min]
  result setup_wns_ps $setup_wns
  result setup_tns_ps [format "%.2f" [sta::total_negative_slack -max]]
  result hold_wns_ps $hold_wns
  result hold_tns_ps [format "%.2f" [sta::total_negative_slack -min]]

  # Worst paths
  foreach {kind title} {max setup min hold} {
    line "\n== worst $title paths =="
    close $::report
    report_checks -path_delay $kind -group_path_count $paths -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 2 >> [setting REPORT]
    set ::report [open [setting REPORT] a]
  }
  line "\n== end =="
  close $::report

  return [expr {$setup_wns < 0 || $hold_wns < 0}]
}

if {[catch {run_flat} failed]} {
  puts "FLAT ERROR: $failed"
  if {[info exists ::report]} {
    catch {puts $::report "FLAT ERROR: $failed"; close $::report}
  }
  exit 2
}
if {$failed} {
  puts "FLAT FAIL: negative slack"
  exit 1
}
puts "FLAT PASS"
exit 0
