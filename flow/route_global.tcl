# Global route, antenna repair and repair on global-route parasitics
source flow/setup.tcl
source flow/backend.tcl
open_corners $build_dir/cts.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
set route_setup_margin_ps $setup_margin_ps
if {[file exists flow/$design/route_global_before.tcl]} {
  source flow/$design/route_global_before.tcl
}

# M6 closed over each slice's whole width. The slice's own M6 obstruction stops 0.6 um short of
# its east edge, and the router landed M7 vias in that strip whose M6 enclosure touched the
# obstruction (u_slice1's east edge, runs 19 and 24). The strip along the north edge stays open
# to the channel above.
if {[info exists block_obstruction_file]} {
  source $block_obstruction_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {layer_name rects} $block_obstructions {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set bottom [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
    set top [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] != $slice_master} {
        continue
      }
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] + round($bottom * $dbu)}] \
        [$box xMax] [expr {[$box yMin] + round($top * $dbu)}]
    }
  }
}
pin_access

# A route with overflow stops here with the congestion report
proc route_or_stop {} {
  global build_dir
  if {[catch {global_route -congestion_report_file $build_dir/congestion.rpt -congestion_iterations 100 -verbose} message]} {
    write_db $build_dir/route_global-failed.odb
    error "Global route: $message"
  }
}
route_or_stop
estimate_parasitics -global_routing
report_backend_stage route_global_first

# Slew and capacitance, then setup and hold, on global-route parasitics. The block is then
# routed again whole: the incremental route reported congestion that a whole route, under a
# minute here, does not have.
set before [netlist_signature]
repair_design_all_modes
repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin_ps
repair_hold $hold_margin_early_ps 20
clear_macros_then_legalize
if {[netlist_signature] != $before} {
  puts "Global route: repair changed the netlist, routed again"
  route_or_stop
}

# The whole route takes its own detours, and at the top the stage ended 180 ps worse than its
# repair had left it (run 22). A second round repairs on the final routes, and only the nets
# that legalization touches are routed again. Slew and capacitance are repaired there too, with
# a margin: without it, run 24's 243 slew misses at this stage grew to 816 on extracted wires.
estimate_parasitics -global_routing
set before [netlist_signature]
set route_slew_margin_pct 15
repair_design_all_modes -slew_margin $route_slew_margin_pct -cap_margin $route_slew_margin_pct
repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin_ps
repair_hold $hold_margin_early_ps 20
if {[netlist_signature] != $before} {
  global_route -start_incremental
  clear_macros_then_legalize
  if {[catch {global_route -end_incremental -congestion_report_file $build_dir/congestion_incremental.rpt} message]} {
    puts "Global route: incremental route failed ($message), routed again whole"
    route_or_stop
  }
}

# Antennas: diodes where a net breaks the rule on its global route. A kit without antenna
# rules names no diode cell, and the routed check after detailed route stands alone.
if {$diode_cell != ""} {
  global_route -start_incremental
  repair_antennas $diode_cell -iterations 3 -ratio_margin 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/congestion_antenna.rpt
  check_placement -verbose
}

estimate_parasitics -global_routing
global_connect
report_backend_stage route_global
write_db $build_dir/route_global.odb
