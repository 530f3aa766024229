# Starting utilization of the slice: the floorplan's cells with their taps, and its macros
set build_dir $::env(BUILD_DIR)
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set report [open $build_dir/start.json w]
puts $report [format {{"design": "%s", "stage": "floorplan", "cell_area_um2": %.1f, "macro_area_um2": %.1f}} \
  $::env(DESIGN) $cell_area $macro_area]
close $report
puts [format "Start: cells and taps %.1f um2, macros %.1f um2" $cell_area $macro_area]
