# Shared procedures of the stages after placement: clock tree, routing, ECO and hand-off

# Setup at the slow corner, hold at the slow and the fast one
set backend_corners {SS FF}
set rcx_rules $platform_dir/rcx_patterns.rules

# Open a database at both corners, with the constraints as they read once the tree is built
proc open_corners {db_file {clock_tree_built 1}} {
  global platform_dir place_dont_use_cells backend_corners
  set ::clock_tree_built $clock_tree_built
  read_views_at $backend_corners
  read_db $db_file
  read_constraints $::env(SDC)
  source $platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {[info exists ::layer_capacitance]} {
    foreach {layer capacitance} $::layer_capacitance {
      set_layer_rc -layer $layer -capacitance $capacitance
    }
  }
  set_dont_use $place_dont_use_cells
}

# Physical views, then the timing views of each corner under the corner's name
proc read_views_at {corners} {
  global tech_lef cell_lefs macro_lefs macro_libraries vt_flavours vt_repair_flavours
  global block_lefs block_libraries
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libraries $corner [concat $vt_flavours $vt_repair_flavours]] $macro_libraries] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $block_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Clock wires estimated on one layer, as the tree is routed
proc set_clock_wire_layer {layer} {
  set_wire_rc -clock -layer $layer
}

# Slew, capacitance and fanout repair with the scan enable free. The functional mode holds it
# at 0, and repair_design leaves a constant net alone, but scan shift times its tree.
proc repair_design_all_modes {args} {
  global scan_enable_port
  set enable [get_ports $scan_enable_port]
  unset_case_analysis $enable
  repair_design {*}$args
  set_case_analysis 0 $enable
}

# A net named like an instance reads wrongly from SPEF, where NET:NODE then looks like INST:PIN
# (the scan enable's tree names each buffer and its net alike): such nets take a suffix
proc rename_nets_like_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] != "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "Nets: $renamed named like an instance, renamed"
}

# Fences serve placement only. Afterwards they hold the tree's, repair's and hold buffers out of a
# full fence's rows, and detailed placement fails (DPL-0017 in the top's band), so they are released.
proc release_fences {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
  }
  puts "Fences: $released released after placement"
}

# Worst slack of one corner and check kind, in ps; INF where nothing is timed
proc corner_slack {corner kind} {
  # One path for each path group: the worst of them
  set worst INF
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst == "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Count of endpoints with negative slack of one kind at any corner
proc failing_endpoints {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  return [llength $paths]
}

# Stage summary of the stages after placement: setup and hold at each corner, slew and capacitance
proc report_backend_stage {name} {
  global build_dir backend_corners
  report_stage $name
  set report [open $build_dir/$name.summary a]
  foreach corner $backend_corners {
    puts $report [format "setup_wns_%s_ps %.1f" $corner [corner_slack $corner max]]
    puts $report [format "hold_wns_%s_ps %.1f" $corner [corner_slack $corner min]]
  }
  puts $report [format "tns_hold_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  puts $report "setup_failing [failing_endpoints max]"
  puts $report "hold_failing [failing_endpoints min]"
  puts $report "slew_violations [sta::max_slew_violation_count]"
  puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
  close $report
  set figures [open $build_dir/$name.summary r]
  puts -nonewline [read $figures]
  close $figures
}

# Instances and masters, to tell whether a repair changed the netlist
proc netlist_signature {} {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend entries "[$inst getName] [[$inst getMaster] getName]"
  }
  return [lsort $entries]
}

# Legalize new and resized cells only: the rest is locked around detailed placement
proc place_changed_cells {before} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach entry $before {
    dict set known $entry 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] != "PLACED"} {
      continue
    }
    if {[dict exists $known "[$inst getName] [[$inst getMaster] getName]"]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New and resized cells since a signature
proc changed_cells {before} {
  set known [dict create]
  foreach entry $before {
    dict set known $entry 1
  }
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known "[$inst getName] [[$inst getMaster] getName]"]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Pins of every signal net, to find the nets that a repair reconnected
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Signal nets that are new, whose pins changed, or that reach a new or resized cell
proc changed_nets {pins_before cells_before} {
  set nets [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
      dict set nets $name 1
    }
  }
  foreach inst [changed_cells $cells_before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  set block [ord::get_db_block]
  set found {}
  foreach name [dict keys $nets] {
    lappend found [$block findNet $name]
  }
  return $found
}

# Remove the routed wires of signal nets; returns how many had one
proc remove_wires {nets} {
  set count 0
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Parasitics of a stage's routed wires, one SPEF for each corner as flow/extract.tcl wrote them
proc read_stage_parasitics {stage} {
  global build_dir backend_corners
  foreach corner $backend_corners {
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
  }
}

# Detailed placement, after the level's own step that moves cells off macros and into fences
proc clear_macros_then_legalize {} {
  global place_clear_macros
  if {[info exists place_clear_macros]} {
    uplevel #0 [list source $place_clear_macros]
  }
  # Hold buffers and gate copies crowd the top's band at the collector, where 9 cells found no
  # site within the default reach (DPL-0036); they may then go further along the band
  if {[catch {detailed_placement} message]} {
    if {![string match "*DPL-0036*" $message]} {
      error $message
    }
    puts "Legalization: cells without a site near them, placed again with a wider reach"
    detailed_placement -max_displacement {2000 400}
  }
}

# Hold repair within a buffer budget. At the top the stock tree's skew needed more buffers than
# the budget allows (RSZ-0060); the stage then goes on with the hold misses left, which its
# summary counts, rather than stopping the pass.
proc repair_hold {margin_ps buffer_percent} {
  if {[catch {repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $buffer_percent} message]} {
    if {![string match "*RSZ-0060*" $message]} {
      error $message
    }
    puts "Hold repair: stopped at the buffer limit of $buffer_percent%, misses remain"
  }
}
