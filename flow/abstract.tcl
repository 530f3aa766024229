# Abstract of the routed level: the LEF, or the Liberty of one corner per session from its
# SPEF. The SDC leaves out set_driving_cell here, because write_timing_model would add the
# clock port's driver to every arc.
set ::writing_timing_views 1
set ::clock_tree_built 1
source flow/setup.tcl
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner SS
}
open_stage $build_dir/final.odb $corner
set_routing_layers -signal $min_route_layer-$max_route_layer

if {[info exists ::env(CORNER)]} {
  read_spef $build_dir/final_$corner.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
} else {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
