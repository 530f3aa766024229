# Clock arrival at the sinks of each clock, by group, in the session's single corner

# Clock sinks by group: register, SRAM and clock-gate clock pins, and hardened blocks' clock ports
proc clock_sinks {} {
  global block_clock_pins
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[regexp {^(DFF|SDF)} $cell]} {
      set group registers
      set pins CLK
    } elseif {[regexp {^ICG} $cell]} {
      set group clock_gates
      set pins CLK
    } elseif {[regexp {^(fakeram|fakeregfile)} $cell]} {
      set group sram_clock_pins
      set pins clk
    } elseif {[$master isBlock]} {
      set group blocks
      set pins $block_clock_pins
    } else {
      continue
    }
    foreach pin_name $pins {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin != ""} {
        lappend sinks [list $group $pin]
      }
    }
  }
  return $sinks
}

# {clock {group {pin latency_ps}}}: latency of each sink, midway between early and late rise
proc clock_sink_latencies {} {
  set found {}
  foreach entry [clock_sinks] {
    lassign $entry group pin
    set clocks [get_property $pin clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || $late == "" || $early == ""} {
      continue
    }
    dict set found [get_name $clocks] $group [get_full_name $pin] [expr {($late + $early) / 2.0}]
  }
  return $found
}

# Lines of a table: clock, group, sinks, min, max, mean, spread
proc clock_latency_table {latencies} {
  set lines {}
  lappend lines [format "%-10s %-16s %6s %8s %8s %8s %8s" clock group sinks min_ps max_ps mean_ps spread_ps]
  dict for {clock groups} $latencies {
    set all {}
    dict for {group pins} $groups {
      set values [dict values $pins]
      set all [concat $all $values]
      lappend lines [clock_latency_line $clock $group $values]
    }
    lappend lines [clock_latency_line $clock all $all]
  }
  return $lines
}

proc clock_latency_line {clock group values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%-10s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] \
    $low $high $mean [expr {$high - $low}]]
}

# Clock-tree arcs of a clock pin in a Liberty view: {min max} of their values, in the view's unit
proc liberty_clock_tree_delay {file pin_name} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set values {}
  if {![regexp -indices "pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $pin_name]\"?\\s*\\)" $text found]} {
    return {}
  }
  set start [lindex $found 0]
  # The pin's group ends where the next pin begins
  if {![regexp -indices -start [expr {[lindex $found 1] + 1}] {pin\s*\(} $text next]} {
    set next [list [string length $text]]
  }
  set end [lindex $next 0]
  set group [string range $text $start $end]
  # Each timing group of the pin: the values of the clock-tree arcs
  foreach arc [split [regsub -all {timing\s*\(\s*\)} $group "\x01"] "\x01"] {
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $arc]} {
      continue
    }
    foreach {match table} [regexp -all -inline {values\s*\(([^)]*)\)} $arc] {
      foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $table] {
        lappend values $number
      }
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
