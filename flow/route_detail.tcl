# Detailed route, then the router's own check and the antenna check
source flow/setup.tcl
source flow/backend.tcl
open_corners $build_dir/route_global.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[file exists flow/$design/route_detail_before.tcl]} {
  source flow/$design/route_detail_before.tcl
}

detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -verbose 1

# Antennas on the routed wires; a diode and another route where the kit has rules
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
if {$antenna_nets > 0 && $diode_cell != ""} {
  repair_antennas $diode_cell -iterations 3 -ratio_margin 20
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
}

set violations [drt::detailed_route_num_drvs]
puts "Detailed route: $violations violations, $antenna_nets antenna nets"
estimate_parasitics -global_routing
report_backend_stage route_detail
set summary [open $build_dir/route_detail.summary a]
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antenna_nets"
close $summary
write_db $build_dir/route_detail.odb
