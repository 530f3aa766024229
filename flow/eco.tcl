# ECO on the routed database: repair what the extracted parasitics show, then reroute what changed
source flow/setup.tcl
source flow/backend.tcl
open_corners $build_dir/route_detail.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# Extracted parasitics of the routed wires at each corner
read_stage_parasitics route_detail
report_backend_stage eco_before

# Nets that the detailed route left in violation, from its report
proc route_violation_nets {report_file} {
  set block [ord::get_db_block]
  set names [dict create]
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach source [lrange [split [string trim $line] " "] 1 end] {
      if {[string match "net:*" $source]} {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  close $report
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "ECO: $report_file names net $name, which the database lacks"
    }
    lappend nets $net
  }
  return $nets
}
set violation_nets [route_violation_nets $build_dir/route_drc.rpt]
puts "ECO: [llength $violation_nets] nets in the detailed route's violations"

# Level hook: reroute mode and edits ahead of the repair
if {[file exists flow/$design/eco_before.tcl]} {
  source flow/$design/eco_before.tcl
}

# Small setup misses alone go to the swap stage, whose flavour swaps move no wire. A level sets
# eco_swap_only_below_ps for this, because the reroute below can cost more than it gains: on run
# 34's slice it took 87 changed cells from -7.0 ps to -23.9 ps after the swaps. Hold then keeps
# only what the route left, without the ECO's hold margin.
set swap_only 0
if {[info exists eco_swap_only_below_ps] && [llength $violation_nets] == 0} {
  set figures [dict create]
  set summary [open $build_dir/eco_before.summary]
  foreach line [split [read $summary] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $summary
  set worst [expr {min([dict get $figures setup_wns_SS_ps], [dict get $figures setup_wns_FF_ps])}]
  if {$worst > -$eco_swap_only_below_ps && [dict get $figures hold_failing] == 0
      && [dict get $figures slew_violations] == 0 && [dict get $figures capacitance_violations] == 0} {
    set swap_only 1
    puts "ECO: setup $worst ps and nothing else to repair, left to the swap stage"
  }
}

# Registers left on a branch net of the clock tree see that branch's slow far-end edge. Run 35's
# slice had a register 64 um west of its branch buffer at 87 ps of clock slew at TT, against a limit
# of 60 ps. A level that sets eco_retap_branch_registers moves each such register to the nearest
# leaf buffer on the same branch net, inside the incremental route so that both nets are routed
# again. The repair then sees its later clock.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc retap_branch_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
      continue
    }
    if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
        continue
      }
      set output [[$load findITerm Y] getNet]
      if {$output == "NULL" || ![drives_registers $output]} {
        continue
      }
      lassign [$load getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    if {$best == ""} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "ECO: %s moved from %s to %s, %.1f um away" [$inst getName] [$net getName] \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr moved
  }
  return $moved
}

# Slew, capacitance, setup and hold, recorded for incremental global route. Setup and slew get
# margins because the reroute below moves every wire: with none, run 10's slice came out of it
# 5.7 ps short of setup and 1.3 ps over the slew limit.
set before [netlist_signature]
set pins_before [net_pins]
global_route -start_incremental
set retapped 0
if {[info exists eco_retap_branch_registers] && $eco_retap_branch_registers} {
  set retapped [retap_branch_registers]
  puts "ECO: $retapped registers moved from branch nets of the clock tree"
  if {$retapped > 0} {
    set swap_only 0
  }
}
if {!$swap_only} {
  repair_design_all_modes -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
  # Buffer removal stays off: on run 31's routed slice it crashed repair_timing (a segmentation
  # fault in its slew estimate after buffer removal, behind RSZ-0075 warnings)
  # Rebuffering can stop with RSZ-0074, when a net's global route does not reach all of its
  # pins (run 35's slice). The repair then goes on from there without new buffers.
  set setup_args [list -setup -repair_tns 100 -setup_margin $eco_setup_margin_ps -skip_buffer_removal]
  if {[catch {repair_timing {*}$setup_args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "ECO: setup repair stopped ($message), repeated without buffering"
    repair_timing {*}$setup_args -skip_buffering
  }
  repair_hold $hold_margin_ps 5
}
set after [netlist_signature]

if {$after == $before && $retapped == 0 && [llength $violation_nets] == 0} {
  global_route -end_incremental
  puts "ECO: nothing to repair"
} else {
  place_changed_cells $before
  global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
  write_db $build_dir/eco_repaired.odb

  # New and resized cells legalized around the rest, then routed again. On top of the old wires
  # the slice's router stopped twice with DRT-1231 (a pin without access point) on nets that the
  # repair had not touched, even with the wires of every cell within 1 um of a change removed.
  # There every signal wire is removed and the guides of the global route kept. A level that
  # sets eco_reroute to changed removes only the wires of nets whose pins changed, and falls back
  # to every wire if the router stops.
  set reroute all
  if {[info exists eco_reroute]} {
    set reroute $eco_reroute
  }
  if {$reroute == "changed"} {
    # The incremental global route has already removed the wires of the nets it rerouted
    set nets [remove_wires [concat [changed_nets $pins_before $before] $violation_nets]]
    puts "ECO: [llength [changed_cells $before]] new or resized cells, wires removed from $nets more nets"
    if {[catch {detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -verbose 1} message]} {
      puts "ECO: detailed route stopped ($message), every signal wire routed again"
      set reroute all
    }
  }
  if {$reroute == "all"} {
    set nets [remove_wires [$block getNets]]
    puts "ECO: [llength [changed_cells $before]] new or resized cells, $nets nets routed again"
    detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -verbose 1
  }
  check_placement -verbose
  puts "ECO: [drt::detailed_route_num_drvs] route violations"
}

# Figures on the repair's own parasitics; the final stage extracts again
global_connect
report_backend_stage eco
set summary [open $build_dir/eco.summary a]
puts $summary "netlist_changed [expr {$after != $before}]"
close $summary
write_db $build_dir/eco.odb
