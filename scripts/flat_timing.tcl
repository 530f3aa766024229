# Flat timing of tmu_top with its four slices, one mode and one corner a session

source flow/platform.tcl
suppress_msg 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT_TIMING FAIL: $message"
  exit 1
}

set mode [setting MODE func]
set corner [setting CORNER SS]
# IDEAL=1 reads no parasitics and keeps the clocks ideal, to try the script before routing.
# Such a run is an estimate on every line and never passes.
set ideal [setting IDEAL 0]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set report_dir [setting REPORT_DIR build/flat_timing]

if {$mode ni {func scan_shift}} {
  fail "MODE $mode, known func and scan_shift"
}
if {$corner ni {SS FF}} {
  fail "CORNER $corner, known SS and FF"
}

# Inputs: each routed level's netlist and the flow's extraction of it
set top_netlist [setting TOP_NETLIST build/tmu_top/final.v]
set slice_netlist [setting SLICE_NETLIST build/tmu_slice/final.v]
set top_spef [setting TOP_SPEF build/tmu_top/final_$corner.spef]
set slice_spef [setting SLICE_SPEF build/tmu_slice/final_$corner.spef]
set sdc_file [setting SDC_DIR constraints]/tmu_top.$mode.sdc
set inputs [list TOP_NETLIST $top_netlist SLICE_NETLIST $slice_netlist SDC $sdc_file]
if {!$ideal} {
  lappend inputs TOP_SPEF $top_spef SLICE_SPEF $slice_spef
}
foreach {name path} $inputs {
  if {![file readable $path]} {
    fail "$name $path is missing"
  }
}
if {$ideal} {
  set label "$mode $corner (IDEAL wires and clocks: an estimate, not a sign-off result)"
} else {
  set label "$mode $corner"
}
file mkdir $report_dir
set report_file $report_dir/$mode.$corner[expr {$ideal ? ".ideal" : ""}].rpt

# Views of one corner; the slices come as netlists, not as their abstract
foreach library [concat [cell_libraries $corner [concat $vt_flavours $vt_repair_flavours]] $macro_libraries] {
  read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design tmu_top

# Parasitics: the top's, then each slice's under its instance. A line that does not read is a
# failure, since its net would be timed without its wire.
if {!$ideal} {
  sta::redirect_string_begin
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  set messages [split [string trim [sta::redirect_string_end]] "\n"]
  set warnings [lsearch -all -inline -regexp $messages {Warning|Error}]
  if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 4] "\n"]
    fail "[llength $warnings] warnings while reading the parasitics"
  }
}

# Constraints of the mode, with the clocks propagated once the tree is built
set ::clock_tree_built [expr {!$ideal}]
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {Warning|Error} $messages]} {
  fail "$sdc_file does not read clean on the flat netlist"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# Every SRAM has a typical view only. The top's constraints derate its own two; the slices'
# constraints give the same derate to theirs, which the flat netlist holds too.
foreach macro $macro_names {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Parasitics read onto every net that has a load. A driver with no load (a CTS dummy load, an
# SRAM output left open) has no wire, so the tool lists it as unannotated too.
if {!$ideal} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    fail "the parasitic annotation report could not be read"
  }
  set missing {}
  set open_drivers 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name == "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin == ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin == ""} {
      fail "the parasitic annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net != "" && $net != "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {$loads > 0} {
      lappend missing $name
    } else {
      incr open_drivers
    }
  }
  if {[llength $missing] + $open_drivers != $unannotated + $partial} {
    fail "the parasitic annotation report lists [expr {[llength $missing] + $open_drivers}] drivers, not [expr {$unannotated + $partial}]"
  }
  if {[llength $missing] > 0} {
    puts [join [lrange $missing 0 9] "\n"]
    fail "[llength $missing] drivers with loads without parasitics or with part of them"
  }
  puts "Parasitics: every driver with a load annotated; $open_drivers drivers without a load have none"
}

# Worst slack and total negative slack. Hold counts at both corners, setup at the slow one.
set checks [expr {$corner == "SS" ? {max min} : {min}}]
set summary {}
set failed 0
foreach check $checks {
  set name [expr {$check == "max" ? "setup" : "hold"}]
  set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
  lappend summary [format "%s WNS %.1f ps, TNS %.1f ps" $name $worst $total]
  if {$worst < 0} {
    set failed 1
  }
}

# Paths across the slice boundary: from a slice to the top or another slice, and into a slice
set slice_pins [get_pins -hierarchical -quiet [lmap slice $slices {format {%s/*} $slice}]]
if {[llength $slice_pins] == 0} {
  fail "no pins found on the slice instances"
}
sta::redirect_file_begin $report_file
puts "Flat timing, $label"
puts "Netlists $top_netlist, $slice_netlist"
if {!$ideal} {
  puts "Parasitics $top_spef, $slice_spef under [join $slices {, }]"
}
puts [join $summary "\n"]
foreach check $checks {
  report_checks -path_delay $check -through $slice_pins -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
foreach check $checks {
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -digits 1
}
sta::redirect_file_end

foreach check $checks {
  set name [expr {$check == "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $check -through $slice_pins -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $name path crosses the slice boundary"
  }
  set path [lindex $paths 0]
  lappend summary [format "%s across the slice boundary %.1f ps, %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach line $summary {
  puts "FLAT_TIMING $label: $line"
}
puts "Paths in $report_file"
if {$ideal} {
  puts "FLAT_TIMING ESTIMATE $label"
  exit 2
}
if {$failed} {
  puts "FLAT_TIMING FAIL $label: negative slack"
  exit 1
}
puts "FLAT_TIMING PASS $label"
exit 0
