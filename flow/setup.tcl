# OpenROAD session set-up shared by every stage
source flow/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/$design/config.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Physical views, then timing views of one corner
proc read_views {corner} {
  global tech_lef cell_lefs macro_lefs macro_libraries vt_flavours vt_repair_flavours
  global block_lefs block_libraries
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libraries $corner [concat $vt_flavours $vt_repair_flavours]] $macro_libraries] {
    read_liberty $lib
  }
  foreach lib [dict get $block_libraries $corner] {
    read_liberty $lib
  }
}

# Constraints: a warning while reading them (a name that matches nothing) is an error
proc read_constraints {sdc_file} {
  sta::redirect_string_begin
  read_sdc $sdc_file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {WARNING|Warning|ERROR|Error} $messages]} {
    error "Constraints: $sdc_file does not read clean"
  }
}

# Every endpoint constrained, every clock defined, no loop left to the timer.
# check_setup also lists endpoints and inputs that only a set_max_delay bounds (resets,
# scan enable); those pass when a constrained path reaches them.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set messages [sta::redirect_string_end]
  set section ""
  set open {}
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name == ""} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $section]} {
      set object [get_pins -quiet $name]
      if {$object == ""} {
        set object [get_ports -quiet $name]
      }
      if {$object == "" || [get_property $object slack_max] == "INF"} {
        lappend open "unconstrained endpoint $name"
      }
    } elseif {[string match "*missing set_input_delay*" $section]} {
      if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] == 0} {
        lappend open "input $name without a delay or a bound"
      }
    } elseif {[string match "*missing set_output_delay*" $section]} {
      if {[llength [find_timing_paths -to [get_ports $name] -path_delay max]] == 0} {
        lappend open "output $name without a delay or a bound"
      }
    } else {
      lappend open "$section: $name"
    }
  }
  foreach item $open {
    puts "Constraints: $item"
  }
  if {[llength $open] > 0} {
    error "Constraints: check_setup is not clean ([llength $open] items)"
  }
  puts "Constraints: every endpoint constrained"
}

# Open the previous stage's database with its constraints
proc open_stage {db_file {corner SS}} {
  global platform_dir place_dont_use_cells
  read_views $corner
  read_db $db_file
  read_constraints $::env(SDC)
  source $platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $place_dont_use_cells
}

# Stage summary: cells, cell area and slack at the slow corner
proc report_stage {name} {
  global build_dir
  set report [open $build_dir/$name.summary w]
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts $report "stage $name"
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $area]
  if {[llength [all_clocks]] > 0} {
    puts $report [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $report [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  }
  close $report
  puts "Stage $name: $cells cells, [format %.1f $area] um2"
}

# Macros placed, inside the core, on the grid, apart and in the planned orientation
proc check_macros {orient_by_master} {
  # Planned orientation by instance name, or else by master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] != "FIRM"} {
      error "Macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "Macro $name lies outside the core"
    }
    if {[dict exists $orient_by_master $name]} {
      set orient [dict get $orient_by_master $name]
    } else {
      set orient [dict get $orient_by_master [$master getName]]
    }
    if {[$inst getOrient] != $orient} {
      error "Macro $name is [$inst getOrient], planned $orient"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "Macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros: [llength $boxes] placed legally"
}

# Every supply pin on its net, and each net's grid connected
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "Supplies: $open supply pins not connected"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $::build_dir/grid_$net.rpt {*}$args]} {
      error "Supplies: $net grid is not connected"
    }
  }
}
