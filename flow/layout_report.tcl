# Layout figures of a level for the floorplan check, written to layout_file for layout_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc json_name {name} {
  return [string map {\\ ""} $name]
}
proc box_json {box} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cells, flavours and area
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavour_counts [dict create L 0 R 0 SL 0]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [format {{"name": "%s", "master": "%s", "orient": "%s", "box": %s}} \
      [json_name [$inst getName]] [$master getName] [$inst getOrient] [box_json [$inst getBBox]]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] == "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavour_counts $flavour
  }
}

# Core area from the rows, so that the cut rows around macros count as they are
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_box [$block getCoreArea]
set core_outline_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]

# Standard cells inside a macro's keep-out
set halo [expr {round($macro_halo * $dbu)}]
set intrusions 0
set halo_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intrusions
    }
  }

  # The keep-out as built: no row may reach into the halo
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr halo_rows
    }
  }
}

# Pins with their layer and box
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pins [format {{"name": "%s", "layer": "%s", "box": %s}} \
        [json_name [$bterm getName]] [[$shape getTechLayer] getName] [box_json $shape]]
    }
  }
}

# Scan chains traced through the netlist from each input port
proc scan_loads {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin == "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains [dict create]
  set end ""
  set last ""
  set guard 0
  while {$net != "NULL" && $guard < 5000} {
    incr guard
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      incr length
      dict set domains [clock_source [[$inst findITerm CLK] getNet]] 1
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      foreach port $ports {
        if {[string match scan_out* [lindex $port 1]]} {
          set end [lindex $port 1]
        }
      }
      break
    }
  }
  lappend chains [format {{"index": %d, "length": %d, "domains": [%s], "out": "%s", "last": "%s"}} \
    $index $length [join [lmap d [dict keys $domains] {format {"%s"} $d}] ", "] $end [json_name $last]]
}

# Layout figures for the floorplan check
set die [$block getDieArea]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size] - 1} {incr index} {
  set point [$points get $index]
  lappend outline [format {[%.3f, %.3f]} [um [$point getX]] [um [$point getY]]]
}
# Supply layers, and any wire or cell inside the notch of a notched die
set supply_layers [dict create]
set notch_shapes 0
if {[info exists notch_x]} {
  set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
} else {
  set notch_box {}
}
proc in_notch {box} {
  global notch_box
  if {$notch_box == {}} {
    return 0
  }
  return [expr {[$box xMax] > [lindex $notch_box 0] && [$box yMax] > [lindex $notch_box 1]}]
}
foreach net [$block getNets] {
  if {[$net getSigType] != "POWER" && [$net getSigType] != "GROUND"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch $wire]} {
        incr notch_shapes
      }
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    incr notch_shapes
  }
}
set report [open $layout_file w]
puts $report "{"
puts $report "  \"design\": \"$design\", \"stage\": \"$layout_stage\","
puts $report "  \"die\": [box_json $die],"
puts $report "  \"outline\": \[[join $outline {, }]\],"
puts $report "  \"core\": [box_json $core_box],"
puts $report [format {  "core_area_um2": %.1f, "row_area_um2": %.1f,} $core_outline_area $core_area]
puts $report [format {  "cell_area_um2": %.1f, "macro_area_um2": %.1f, "cells": %d,} $cell_area $macro_area $cells]
puts $report [format {  "flavours": {"L": %d, "R": %d, "SL": %d},} \
  [dict get $flavour_counts L] [dict get $flavour_counts R] [dict get $flavour_counts SL]]
puts $report [format {  "halo_um": %.2f, "halo_intrusions": %d, "halo_rows": %d, "notch_shapes": %d,} \
  $macro_halo $intrusions $halo_rows $notch_shapes]
puts $report "  \"route_layers\": \[\"$min_route_layer\", \"$max_route_layer\"\],"
puts $report "  \"supply_layers\": \[[join [lmap layer [dict keys $supply_layers] {format {"%s"} $layer}] {, }]\],"
puts $report "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $report "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
puts $report "  \"chains\": \[\n    [join $chains ",\n    "]\n  \]"
puts $report "}"
close $report
