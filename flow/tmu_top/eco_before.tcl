# Every signal wire is routed again, as the level's settings give. The changed nets alone could
# not be routed once the repair had changed hundreds of cells: with 757 (run 29) the router ran
# out of memory in its seventh pass, and with 467 (run 37) it stopped with DRT-1231, after which
# the whole route in the same session ended with 7,963 violations.

# M7 closed beside a slice's vertical edge wherever the detailed route left a violation inside
# the slice. M6 is closed over the whole slice, so an M7 track within the edge has no way down,
# and run 28's router dropped via stacks from such tracks onto the slice's own obstructions to
# reach cells in the back column. The window covers 1 um inside the edge and 10 um above and
# below the violation.
set edge_window_um 1.0
set edge_window_reach_um 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $slice_master} {
    lappend slice_boxes [$inst getBBox]
  }
}
set report [open $build_dir/route_drc.rpt]
set windows 0
foreach line [split [read $report] \n] {
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  foreach box $slice_boxes {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set width [expr {round($edge_window_um * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set left [$box xMin]
      set right [expr {[$box xMin] + $width}]
    } else {
      set left [expr {[$box xMax] - $width}]
      set right [$box xMax]
    }
    set reach [expr {round($edge_window_reach_um * $dbu)}]
    set bottom [expr {max([$box yMin], $y - $reach)}]
    set top [expr {min([$box yMax], $y + $reach)}]
    odb::dbObstruction_create $block $m7 $left $bottom $right $top
    incr windows
  }
}
close $report
puts "ECO: $windows M7 windows closed beside slice edges"

# The ECO's route ends with the optimization passes, for the same memory growth in the later
# passes (runs 29 and 30)
set route_end_iteration 6
