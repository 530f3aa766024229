# Port buffers, electrical repair and setup repair on the global placement
source flow/setup.tcl
open_stage $build_dir/place_global.odb
set_routing_layers -signal $min_route_layer-$max_route_layer
if {[info exists place_slice_registers]} {
  source $place_slice_registers
}
estimate_parasitics -placement

# A buffer at every port, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
if {[info exists place_clear_macros]} {
  source $place_clear_macros
}
detailed_placement
estimate_parasitics -placement
report_stage place_resized

# Setup at the slow corner; SLVT is open to the repair only
repair_timing -setup -repair_tns 100 -verbose
if {[info exists place_clear_macros]} {
  source $place_clear_macros
}
detailed_placement
estimate_parasitics -placement

global_connect
report_stage place_repaired
write_db $build_dir/place_repaired.odb
