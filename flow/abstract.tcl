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

# Early views for a top that starts before the level is routed: the tree's database on
# placement parasitics, written to a folder of their own
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view_dir $build_dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
  file mkdir $view_dir
}
# Before the tree the clocks stay ideal: propagated on an unbuffered clock net they arrive
# nanoseconds late at every register
if {$stage in {floorplan pdn place_global place_repaired placed}} {
  set ::clock_tree_built 0
}
open_stage $build_dir/$stage.odb $corner
set_routing_layers -signal $min_route_layer-$max_route_layer

if {[info exists ::env(CORNER)]} {
  if {$stage == "final"} {
    read_spef $build_dir/final_$corner.spef
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
} else {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
