# Clock of the hardened blocks: each block's clock pin gets a repeater chain of its own from the
# point of the ungated register tree whose arrival, with the chain and the block's own insertion
# delay, meets the median arrival of the level's registers. Left on the clock net, the blocks
# went onto a macro tree of their own, and the builder delayed every register by a chain of 35
# buffers to meet them.

source flow/clock_latency.tcl

# Clock pins of the given masters taken off their nets: {inst iterm net_name} each
proc detach_clock_pins {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin_name $pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        continue
      }
      lappend detached [list $inst $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Middle of the early and late rising arrival at a pin, or "" where it has none
proc pin_clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late == "" || $early == ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Buffers of the clock tree below the clock's own net, with no clock gate above them
proc ungated_tree_buffers {root_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_block_* [$inst getName]]
        || [string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK"} {
      continue
    }
    if {[[clock_root_net [$output getNet]] getName] != $root_name} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/Y]
    if {$pin == ""} {
      continue
    }
    set arrival [pin_clock_arrival $pin]
    if {$arrival != ""} {
      lappend found [list $inst $arrival]
    }
  }
  return $found
}

# Points of a chain from one point to another along an L, the bend placed so that fewer points
# fall on a block
proc chain_points {from to count outlines} {
  lassign $from x0 y0
  lassign $to x1 y1
  set best {}
  set best_blocked -1
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner xc yc
    set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
    set length [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
    set points {}
    set blocked 0
    for {set i 0} {$i < $count} {incr i} {
      set distance [expr {$length * $i / double($count)}]
      if {$distance <= $first && $first > 0} {
        set fraction [expr {$distance / double($first)}]
        set x [expr {round($x0 + ($xc - $x0) * $fraction)}]
        set y [expr {round($y0 + ($yc - $y0) * $fraction)}]
      } else {
        set rest [expr {$length - $first}]
        set fraction [expr {$rest > 0 ? ($distance - $first) / double($rest) : 0.0}]
        set x [expr {round($xc + ($x1 - $xc) * $fraction)}]
        set y [expr {round($yc + ($y1 - $yc) * $fraction)}]
      }
      foreach box $outlines {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          incr blocked
          break
        }
      }
      lappend points [list $x $y]
    }
    if {$best_blocked < 0 || $blocked < $best_blocked} {
      set best $points
      set best_blocked $blocked
    }
  }
  return $best
}

# A chain of buffers from a tree buffer's output to a block's clock pin; returns its instances
proc build_chain {tap iterm name points buffer_master} {
  return [build_chain_from_net [[$tap findITerm Y] getNet] $iterm $name $points $buffer_master]
}

proc build_chain_from_net {net iterm name points buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set created {}
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    set net $output
    incr index
  }
  $iterm connect $net
  return $created
}

proc remove_chain {created iterm} {
  $iterm disconnect
  foreach buffer $created {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Each detached block clock pin on a chain of its own. The chain's delay per buffer starts at
# a guess and is measured after each try; a block is retried until its pin lands within the
# tolerance of its target or the tries run out. An SRAM has no clock-tree arc, so its caller
# gives the insertion delay instead: a positive one clocks the pin that much ahead of the
# registers.
proc tap_block_clock_pins {detached buffer_master spacing_um tolerance_ps tries {insertion_ps ""} {prefix clkbuf_block_}} {
  global block_libraries
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {$spacing_um * $dbu}]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  set latencies [clock_sink_latencies]

  foreach entry $detached {
    lassign $entry inst iterm root_name
    set pin_name [[$iterm getMTerm] getName]
    set clock $root_name
    if {![dict exists $latencies $clock registers]} {
      error "Block taps: no registers on clock $clock"
    }
    set registers [lsort -real [dict values [dict get $latencies $clock registers]]]
    set median [lindex $registers [expr {[llength $registers] / 2}]]
    if {$insertion_ps == ""} {
      set insertion [liberty_clock_tree_delay [lindex [dict get $block_libraries SS] 0] $pin_name]
      if {$insertion == {}} {
        error "Block taps: no clock-tree arc for $pin_name"
      }
      set target [expr {$median - ([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
    } else {
      set target [expr {$median - $insertion_ps}]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name $prefix[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    if {$prefix != "clkbuf_block_"} {
      append name _$pin_name
    }
    set stage_ps 30.0
    for {set try 1} {$try <= $tries} {incr try} {
      set best ""
      foreach candidate [ungated_tree_buffers $root_name] {
        lassign $candidate tap arrival
        lassign [$tap getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set count [expr {max(1, int(ceil($distance / $spacing)))}]
        set error [expr {abs($arrival + $count * $stage_ps - $target)}]
        if {$best == "" || $error < $best_error} {
          set best [list $tap $arrival $count]
          set best_error $error
        }
      }
      lassign $best tap arrival count
      set points [chain_points [$tap getLocation] [list $pin_x $pin_y] $count $outlines]
      set created [build_chain $tap $iterm $name $points $buffer_master]
      estimate_parasitics -placement
      set reached [pin_clock_arrival [get_pins [$inst getName]/$pin_name]]
      puts [format "Block taps: %s/%s try %d, from %s at %.1f ps, %d buffers, pin at %.1f ps for %.1f" \
        [$inst getName] $pin_name $try [$tap getName] $arrival $count $reached $target]
      if {abs($reached - $target) <= $tolerance_ps || $try == $tries} {
        break
      }
      set stage_ps [expr {($reached - $arrival) / double($count)}]
      remove_chain $created $iterm
    }
  }
}

# Outlines of the given masters' instances in database units: {x0 y0 x1 y1} each
proc master_outlines {masters} {
  set outlines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $outlines
}

# Whether a straight segment crosses the inside of an outline
proc segment_blocked {x0 y0 x1 y1 outlines} {
  foreach box $outlines {
    lassign $box bx0 by0 bx1 by1
    if {$x0 == $x1} {
      if {$x0 > $bx0 && $x0 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
        return 1
      }
    } elseif {$y0 > $by0 && $y0 < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} {
      return 1
    }
  }
  return 0
}

# The feed of each clock port: the single buffers from the port to the tree's root buffer. Where
# no L from the port to the root stays outside the blocks, the whole feed is built again as one
# chain, down to a line below every block, along it and back up, with a buffer every
# spacing_um. The tree builder strings the feed on the straight line from the port to the root,
# and at the top that line ran across a slice, where no horizontal layer is left (run 13). Each
# crossing net detoured on its own went down and up twice and added 180 ps (run 14).
proc route_clock_feeds_around_blocks {ports masters buffer_master spacing_um clearance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outlines [master_outlines $masters]
  if {[llength $outlines] == 0} {
    return
  }
  set below [expr {[tcl::mathfunc::min {*}[lmap box $outlines {lindex $box 1}]] - round($clearance_um * $dbu)}]
  if {$below <= [[$block getCoreArea] yMin]} {
    error "Clock detour: no room below the blocks"
  }
  set detours 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]

    # Feed buffers up to the root, which drives more than one load
    set feed {}
    set net $port_net
    for {set depth 0} {$depth < 64} {incr depth} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
        break
      }
      set load_inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$load_inst getMaster] getName]]} {
        break
      }
      lappend feed $load_inst
      set net [[$load_inst findITerm Y] getNet]
    }
    if {[llength $feed] == 0} {
      continue
    }
    set root [lindex $feed end]
    set root_input [$root findITerm A]

    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$root_input getAvgXY] found x1 y1
    set open 0
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
      lassign $corner xc yc
      if {![segment_blocked $x0 $y0 $xc $yc $outlines] && ![segment_blocked $xc $yc $x1 $y1 $outlines]} {
        set open 1
      }
    }
    if {$open} {
      continue
    }

    # The old feed buffers out, the root straight on the port's net
    foreach buffer [lrange $feed 0 end-1] {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    $root_input connect $port_net

    # Down, along and up, with the buffers spread over the whole way
    set legs [list [list $x0 $y0 $x0 $below] [list $x0 $below $x1 $below] [list $x1 $below $x1 $y1]]
    set length [expr {abs($y0 - $below) + abs($x1 - $x0) + abs($y1 - $below)}]
    set count [expr {max(1, int(ceil($length / ($spacing_um * $dbu))))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
      set distance [expr {$length * ($i - 0.5) / $count}]
      foreach leg $legs {
        lassign $leg ax ay bx by
        set leg_length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $leg_length} {
          set fraction [expr {$leg_length > 0 ? $distance / double($leg_length) : 0.0}]
          lappend points [list [expr {round($ax + ($bx - $ax) * $fraction)}] \
            [expr {round($ay + ($by - $ay) * $fraction)}]]
          break
        }
        set distance [expr {$distance - $leg_length}]
      }
    }
    $root_input disconnect
    build_chain_from_net $port_net $root_input clkbuf_detour_$port $points $buffer_master
    puts [format "Clock detour: %s to %s, %d feed buffers replaced, %.0f um below the blocks, %d buffers" \
      $port [$root getName] [expr {[llength $feed] - 1}] [expr {$length / double($dbu)}] $count]
    incr detours
  }
  puts "Clock detour: $detours feeds routed around the blocks"
}

# Mean of how late a leaf buffer's register and clock gate sinks are clocked against the
# median of their kind, or "" where it drives none. A leaf that clocks port registers, directly
# or through a clock gate, is judged by those registers alone, each against the registers'
# median less its own lead (port_leads: instance name to lead in ps).
proc leaf_lateness {leaf medians {port_leads {}}} {
  set output [[$leaf findITerm Y] getNet]
  set sum 0.0
  set count 0
  set port_sum 0.0
  set port_count 0
  foreach iterm [$output getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] != "CLK"} {
      continue
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
      set group registers
      set registers [list [$iterm getInst]]
    } elseif {[regexp {^ICG} $cell]} {
      set group clock_gates
      set registers {}
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated != "NULL"} {
        foreach sink [$gated getITerms] {
          if {[[$sink getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
            lappend registers [$sink getInst]
          }
        }
      }
    } else {
      continue
    }
    foreach register $registers {
      set name [$register getName]
      if {![dict exists $port_leads $name]} {
        continue
      }
      set arrival [pin_clock_arrival [get_pins $name/CLK]]
      if {$arrival != ""} {
        set port_sum [expr {$port_sum + $arrival - [dict get $medians registers] + [dict get $port_leads $name]}]
        incr port_count
      }
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
    set arrival [expr {$pin == "" ? "" : [pin_clock_arrival $pin]}]
    if {$arrival == ""} {
      continue
    }
    set sum [expr {$sum + $arrival - [dict get $medians $group]}]
    incr count
  }
  if {$port_count > 0} {
    return [expr {$port_sum / $port_count}]
  }
  return [expr {$count == 0 ? "" : $sum / $count}]
}

# Registers behind the input ports and ahead of the output ports, through the ports' buffers
# and inverters only, each with its lead on the registers' median in ps: lead_ps for those of
# lead_ports, none for those of mean_ports
proc port_register_leads {lead_ports lead_ps mean_ports} {
  set block [ord::get_db_block]
  set leads [dict create]
  foreach {ports lead} [list $mean_ports 0.0 $lead_ports $lead_ps] {
    foreach port [get_ports -quiet $ports] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {[$bterm getIoType] == "INPUT"} {
        set nets [list [$bterm getNet]]
        while {[llength $nets] > 0} {
          set net [lindex $nets 0]
          set nets [lrange $nets 1 end]
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $cell]} {
              dict set leads [$inst getName] $lead
            } elseif {[regexp {^(BUF|INV)} $cell]} {
              lappend nets [[$inst findITerm Y] getNet]
            }
          }
        }
        continue
      }
      set net [$bterm getNet]
      while {$net != "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
          break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $cell]} {
          dict set leads [$inst getName] $lead
          break
        }
        if {![regexp {^(BUF|INV)} $cell]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return $leads
}

# Whether a leaf buffer clocks any port register, directly or through a clock gate
proc leaf_clocks_ports {leaf port_leads} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $port_leads [$inst getName]]} {
      return 1
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated == "NULL"} {
        continue
      }
      foreach sink [$gated getITerms] {
        if {[dict exists $port_leads [[$sink getInst] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Leaf buffers of a clock whose sinks are clocked more than tolerance_ps after the median of
# their kind (registers or clock gates), each moved onto a chain of its own from the nearest
# ungated tree point early enough for the chain to bring its sinks to the median. The builder
# strings the back column's leaves on long wires from branch points in the middle of the band,
# and the L2 port registers there came out 182 ps after the mean at sign-off (run 20). The sinks
# are measured after each try, because the sharper slew at the leaf's input also speeds up the
# leaf itself. Leaves of port registers (port_leads, from port_register_leads) are held to a
# quarter of the tolerance, because sign-off keeps those registers within 44.4 ps of the mean.
# Returns how many leaves were moved.
proc retap_late_leaves {root_name buffer_master spacing_um tolerance_ps tries {port_leads {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {$spacing_um * $dbu}]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  set latencies [clock_sink_latencies]
  if {![dict exists $latencies $root_name registers]} {
    error "Late leaves: no registers on clock $root_name"
  }

  # Median arrival of each kind of sink
  set medians [dict create]
  dict for {group pins} [dict get $latencies $root_name] {
    set values [lsort -real [dict values $pins]]
    dict set medians $group [lindex $values [expr {[llength $values] / 2}]]
  }

  # Leaves whose sinks are late, on average
  set late {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL" || [$output getSigType] != "CLOCK"
        || [[clock_root_net $output] getName] != $root_name} {
      continue
    }
    set lateness [leaf_lateness $inst $medians $port_leads]
    set allowed $tolerance_ps
    if {[leaf_clocks_ports $inst $port_leads]} {
      set allowed [expr {$tolerance_ps / 4.0}]
    }
    if {$lateness != "" && $lateness > $allowed} {
      lappend late [list $inst $lateness $allowed]
    }
  }

  set moved 0
  foreach entry $late {
    lassign $entry leaf lateness allowed

    # A leaf far from its sinks first moves to their centre, unless that lies on a block. The
    # builder's repeaters on long clock wires count as leaves here, and a chain brought to one
    # that stood 130 um from its clock gate in the band left that gate's registers 180 ps late
    # at FF, with hold misses the repair could not mend (run 32).
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] != $leaf} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
      }
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    if {$sinks > 0} {
      set centre_x [expr {round($sum_x / $sinks)}]
      set centre_y [expr {round($sum_y / $sinks)}]
      set on_block 0
      foreach outline $outlines {
        lassign $outline x0 y0 x1 y1
        if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
          set on_block 1
        }
      }
      set away [expr {abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y)}]
      if {!$on_block && $away > $spacing} {
        $leaf setLocation $centre_x $centre_y
        estimate_parasitics -placement
        set before $lateness
        set lateness [leaf_lateness $leaf $medians $port_leads]
        puts [format "Late leaves: %s moved %.1f um to its sinks, %.1f ps late before and %.1f ps after" \
          [$leaf getName] [expr {$away / double($dbu)}] $before $lateness]
        if {$lateness <= $allowed} {
          continue
        }
      }
    }

    set input [$leaf findITerm A]
    set pin [get_pins [$leaf getName]/A]
    set target [expr {[pin_clock_arrival $pin] - $lateness}]
    lassign [$input getAvgXY] found pin_x pin_y
    set original [$input getNet]
    $input disconnect
    set name clkbuf_retap_[regsub -all {[^A-Za-z0-9]+} [$leaf getName] _]
    set stage_ps 30.0
    set kept 0
    set best_try ""
    for {set try 1} {$try <= $tries} {incr try} {
      # The nearest tap from which a chain of at least one buffer per spacing meets the target
      set best ""
      foreach candidate [ungated_tree_buffers $root_name] {
        lassign $candidate tap arrival
        lassign [$tap getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set least [expr {max(1, int(ceil($distance / $spacing)))}]
        if {$arrival + $least * $stage_ps > $target + $allowed / 2.0} {
          continue
        }
        if {$best == "" || $distance < $best_distance} {
          set count [expr {max($least, int(round(($target - $arrival) / $stage_ps)))}]
          set best [list $tap $arrival $count]
          set best_distance $distance
        }
      }
      # A port register's lead is a preference: where no tap is early enough, the leaf stays
      if {$best == "" && $allowed < $tolerance_ps} {
        puts "Late leaves: [$leaf getName] [format %.1f $lateness] ps late with its port registers' lead, no tree point early enough, left"
        $input connect $original
        set kept 1
        break
      }
      if {$best == ""} {
        error "Late leaves: no tree point early enough for [$leaf getName]"
      }
      lassign $best tap arrival count
      set points [chain_points [$tap getLocation] [list $pin_x $pin_y] $count $outlines]
      set created [build_chain $tap $input $name $points $buffer_master]
      estimate_parasitics -placement
      set reached [pin_clock_arrival $pin]
      set left [leaf_lateness $leaf $medians $port_leads]
      puts [format "Late leaves: %s %.1f ps late, try %d, from %s at %.1f ps, %d buffers, now %.1f ps late" \
        [$leaf getName] $lateness $try [$tap getName] $arrival $count $left]
      if {$best_try == "" || abs($left) < abs([lindex $best_try 2])} {
        set best_try [list $tap $count $left]
      }
      if {abs($left) <= $allowed / 2.0 || $try == $tries} {
        break
      }
      set stage_ps [expr {max(5.0, ($reached - $arrival) / double($count))}]
      set target [expr {$reached - $left}]
      remove_chain $created $input
    }
    # A later try can land further off than an earlier one, whose chain is then built again
    if {!$kept && abs($left) > abs([lindex $best_try 2])} {
      remove_chain $created $input
      lassign $best_try tap count left
      set points [chain_points [$tap getLocation] [list $pin_x $pin_y] $count $outlines]
      build_chain $tap $input $name $points $buffer_master
      estimate_parasitics -placement
      puts [format "Late leaves: %s back to %d buffers from %s, %.1f ps late" [$leaf getName] $count [$tap getName] \
        [leaf_lateness $leaf $medians $port_leads]]
    }
    if {!$kept} {
      incr moved
    }
  }
  return $moved
}
