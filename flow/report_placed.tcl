# Timing and layout figures of the placed level
source flow/setup.tcl
source flow/scan.tcl
open_stage $build_dir/placed.odb
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# Timing at the slow corner
sta::redirect_file_begin $build_dir/timing_placed.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [format "Placed timing: WNS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

set layout_file $build_dir/layout.json
set layout_stage placed
source flow/layout_report.tcl

# Top only: partition cells outside their fences, and cells in the channels between slices
if {[info exists slice_places]} {
  set partitions [open $build_dir/partitions.json w]
  set fence_entries {}
  foreach {module box} $fences {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set members 0
    set outside 0
    foreach inst [$block getInsts] {
      if {![string match $module.* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      incr members
      set cell [$inst getBBox]
      if {[$cell xMin] < $x0 || [$cell yMin] < $y0 || [$cell xMax] > $x1 || [$cell yMax] > $y1} {
        incr outside
      }
    }
    lappend fence_entries [format {"%s": {"cells": %d, "outside": %d}} $module $members $outside]
  }

  # Channels from the slice boxes: one between the columns, one between the rows
  foreach name {u_slice0 u_slice1 u_slice2} {
    set slice_box($name) [[$block findInst $name] getBBox]
  }
  set channels [list \
    [list [$slice_box(u_slice0) xMax] [$slice_box(u_slice0) yMin] [$slice_box(u_slice1) xMin] [$slice_box(u_slice2) yMax]] \
    [list [$slice_box(u_slice0) xMin] [$slice_box(u_slice0) yMax] [$slice_box(u_slice1) xMax] [$slice_box(u_slice2) yMin]]]
  set repeaters 0
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          incr repeaters
        } else {
          lappend logic [json_name [$inst getName]]
        }
        break
      }
    }
  }
  puts $partitions "{"
  puts $partitions "  \"fences\": {[join $fence_entries {, }]},"
  puts $partitions "  \"channel_repeaters\": $repeaters,"
  puts $partitions "  \"channel_logic\": \[[join [lmap name $logic {format {"%s"} $name}] {, }]\]"
  puts $partitions "}"
  close $partitions
  puts "Partitions: [join $fence_entries {, }]; channels $repeaters repeaters, [llength $logic] other cells"
}
