# Clock insertion delay and skew of the final database at one corner, on its extracted
# parasitics, with the insertion delay that the hardened blocks' timing views give
source flow/setup.tcl
source flow/backend.tcl
source flow/clock_latency.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
open_stage $build_dir/final.odb $corner
read_spef $build_dir/final_$corner.spef

set latencies [clock_sink_latencies]
set lines [list "Clock insertion delay at $corner, extracted parasitics (ps, from the clock port)"]
set lines [concat $lines [clock_latency_table $latencies]]

# Skew: spread of the registers, and of registers and SRAMs together
dict for {clock groups} $latencies {
  foreach members {{registers} {registers sram_clock_pins}} {
    set values {}
    foreach group $members {
      if {[dict exists $groups $group]} {
        set values [concat $values [dict values [dict get $groups $group]]]
      }
    }
    if {[llength $values] > 0} {
      lappend lines [format "%-10s skew of %-26s %8.1f" $clock [join $members " and "] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}

# Insertion delay inside each hardened block, as its Liberty view gives it, and at this level's own
# view where one is written (the slice's)
if {[info exists clock_ports]} {
  set own_clocks $clock_ports
} else {
  set own_clocks [list $clock_port]
}
set views {}
foreach file [dict get $block_libraries $corner] {
  lappend views [list $file $block_clock_pins]
}
if {[file exists $build_dir/${design}_$corner.lib]} {
  lappend views [list $build_dir/${design}_$corner.lib $own_clocks]
}
foreach view $views {
  lassign $view file pins
  foreach pin_name $pins {
    set delay [liberty_clock_tree_delay $file $pin_name]
    if {$delay == {}} {
      lappend lines "View [file tail $file]: $pin_name has no clock-tree arcs"
    } else {
      lappend lines [format "View %s: %s insertion delay %.1f to %.1f ps" [file tail $file] $pin_name {*}$delay]
    }
  }
}

set report [open $build_dir/clock_report_$corner.txt w]
puts $report [join $lines "\n"]
puts $report ""
close $report
puts [join $lines "\n"]
