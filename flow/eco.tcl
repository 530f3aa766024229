# ECO on the routed database: repair what the extracted parasitics show, then reroute what changed
source flow/setup.tcl
source flow/backend.tcl
open_corners $build_dir/route_detail.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Extracted parasitics of the routed wires at each corner
read_stage_parasitics route_detail
report_backend_stage eco_before

# Slew, capacitance, setup and hold, recorded for incremental global route
set before [netlist_signature]
global_route -start_incremental
repair_design_all_modes
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
set after [netlist_signature]

if {$after == $before} {
  global_route -end_incremental
  puts "ECO: nothing to repair"
} else {
  # New and resized cells legalized around the rest, their nets' wires removed and rerouted
  place_changed_cells $before
  set nets [nets_of_changed_cells $before]
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
  puts "ECO: [llength $nets] nets rerouted"
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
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
