# Global placement, then scan chains stitched by location
source flow/setup.tcl
source flow/scan.tcl
source flow/fanout_tree.tcl
open_stage $build_dir/pdn.odb
set_routing_layers -signal $min_route_layer-$max_route_layer

# High-fanout inputs get their own trees once the loads are placed
foreach port $tree_ports {
  set_dont_touch [get_nets $port]
}
set placement_modes [list -timing_driven]
if {[info exists place_keep_resize_below_overflow]} {
  lappend placement_modes -keep_resize_below_overflow $place_keep_resize_below_overflow
}
if {$place_routability} {
  lappend placement_modes -routability_driven
}

# On a notched die, global_placement counts the sites of the notch against every region's
# free area, so a region's target density turns negative (GPL-0304). It therefore runs on
# the die's bounding box; the notch holds no rows, so no cell can go there.
set block [ord::get_db_block]
set die_polygon [$block getDieAreaPolygon]
$block setDieArea [$block getDieArea]
global_placement -density $place_density -pad_left $place_pad_sites -pad_right $place_pad_sites \
  {*}$placement_modes
$block setDieArea $die_polygon

# Cells off the macros, where the level's settings name a script for it
if {[info exists place_clear_macros]} {
  source $place_clear_macros
}

# Chains by location, one clock domain each
set chain_report [open $build_dir/scan_chains.txt w]
foreach {clock_port first_chain chains} $scan_chains {
  set lengths [scan_stitch_domain $clock_port $first_chain $chains $sync_first_stage_pattern]
  set index $first_chain
  foreach length $lengths {
    puts $chain_report "$index $clock_port $length"
    incr index
  }
}
close $chain_report

foreach port $tree_ports {
  unset_dont_touch [get_nets $port]
  build_fanout_tree $port $tree_group_size $tree_buffer_cell
}

estimate_parasitics -placement
report_stage place_global
set layout_file $build_dir/layout_global.json
set layout_stage global
source flow/layout_report.tcl

# A failed check keeps its database for diagnosis under another name
if {[catch {check_constraints} message]} {
  write_db $build_dir/place_global-failed.odb
  error $message
}
write_db $build_dir/place_global.odb
