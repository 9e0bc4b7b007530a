# Clock arrival at the port registers after the tree, one corner a session (run by scripts/port_skew.sh)

proc setting {name {default ""}} {
  if {[info exists ::env(SKEW_$name)] && $::env(SKEW_$name) ne ""} {
    return $::env(SKEW_$name)
  }
  if {$default eq ""} {
    error "SKEW_$name is not set"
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

# Arrival of the active clock edge at a register's clock pin, in ps. The kit's falling-edge
# registers are the DFFL and SDFL cells, so every other register takes the rising edge.
proc clock_arrival {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[string match {DFFL*} $cell] || [string match {SDFL*} $cell] ? "fall" : "rise"}]
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc run_skew {} {
  set corner [setting CORNER]
  set limit [setting LIMIT_PS]
  set ::report [open [setting REPORT] w]
  line "port register clock arrival, corner $corner, spread limit $limit ps"

  foreach library [setting LIBERTY] {
    read_liberty [need_file $library]
  }
  read_db [need_file [setting DB]]
  set block [ord::get_db_block]
  line "design: [$block getName] from [setting DB]"

  # A tree must be there before the clocks are propagated
  set clock_buffers [llength [get_cells -quiet -filter "ref_name =~ *BUF*" clkbuf_*]]
  if {$clock_buffers == 0} {
    error "no clock tree buffers (clkbuf_*) in the database"
  }

  source [need_file [setting PLATFORM_RC]]
  set ::clock_tree_built 1
  read_sdc [need_file [setting SDC]]
  if {[setting SPEF none] ne "none"} {
    read_spef [need_file [setting SPEF]]
    line "parasitics: [setting SPEF]"
  } else {
    estimate_parasitics -placement
    line "parasitics: placement estimate"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "clock [get_name $clock] is not propagated"
    }
  }
  line "clocks: [join [lmap clock [all_clocks] {get_name $clock}] {, }], propagated, $clock_buffers tree buffers"

  # Clock pin of every register
  foreach pin [all_registers -clock_pins] {
    set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
  }

  # Functional ports; clock ports and the test pins stay out
  set exclude [setting EXCLUDE {scan_* test_mode}]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend exclude [get_full_name $source]
    }
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend ports $port
    }
  }

  # Registers right behind each input and in front of each output
  set registers {}
  set unregistered {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    set found 0
    foreach pin $pins {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[info exists clock_pin($inst)]} {
        dict lappend registers $inst $name
        incr found
      }
    }
    if {!$found} {
      lappend unregistered $name
    }
  }
  line "ports: [llength $ports] functional, [llength $unregistered] without a register"
  foreach name $unregistered {
    line "  no register: $name"
  }
  if {[dict size $registers] == 0} {
    error "no port register found"
  }

  # Arrival at each
  set arrivals {}
  set rows {}
  dict for {inst names} $registers {
    set arrival [clock_arrival $clock_pin($inst)]
    if {$arrival eq ""} {
      error "no clock arrives at $inst"
    }
    lappend arrivals $arrival
    lappend rows [list $arrival $inst [lindex $names 0] [llength $names]]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  set spread [expr {$high - $low}]
  line [format "result registers %d" [llength $arrivals]]
  line [format "result min_ps %.2f" $low]
  line [format "result mean_ps %.2f" $mean]
  line [format "result max_ps %.2f" $high]
  line [format "result spread_ps %.2f" $spread]

  # Earliest and latest registers, then every one
  set sorted [lsort -real -index 0 $rows]
  line "\n  arrival_ps  from_mean_ps  register  (port, ports)"
  foreach row $sorted {
    lassign $row arrival inst port count
    puts $::report [format "%10.2f  %+10.2f  %s  (%s, %d)" $arrival [expr {$arrival - $mean}] $inst $port $count]
  }
  line "== end =="
  close $::report
  return [expr {$spread > $limit}]
}

if {[catch {run_skew} failed]} {
  puts "SKEW ERROR: $failed"
  if {[info exists ::report]} {
    catch {puts $::report "SKEW ERROR: $failed"; close $::report}
  }
  exit 2
}
if {$failed} {
  puts "SKEW FAIL: spread over the limit"
  exit 1
}
puts "SKEW PASS"
exit 0
