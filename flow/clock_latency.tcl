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
