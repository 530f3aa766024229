# Detailed placement and the checks of the placed level
source flow/setup.tcl
open_stage $build_dir/place_repaired.odb
set_routing_layers -signal $min_route_layer-$max_route_layer

set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
if {[info exists place_clear_macros]} {
  source $place_clear_macros
}
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement
report_stage place_legalized

# Legalizing a dense placement loses part of what repair won: one more setup pass
repair_timing -setup -repair_tns 100 -max_passes 3
if {[info exists place_clear_macros]} {
  source $place_clear_macros
}
detailed_placement
estimate_parasitics -placement

check_placement -verbose
check_macros $macro_orientations

# Cells added by repair take their supplies here
global_connect
check_supplies

report_stage placed
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
