# Clock tree, then setup and hold repair on propagated clocks at both corners
source flow/setup.tcl
source flow/backend.tcl
open_corners $build_dir/placed.odb 0
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
if {[info exists clock_wire_layer]} {
  set_clock_wire_layer $clock_wire_layer
}
estimate_parasitics -placement
set block [ord::get_db_block]
rename_nets_like_instances
release_fences

# SRAM clock pins off the clock net: the tree builder would put them on a macro tree of
# their own, clocked well before the registers. They join the register tree once it is built.
source flow/block_taps.tcl
set detached [detach_clock_pins $tree_macro_masters $macro_clock_pins]
puts "Clock tree: [llength $detached] SRAM clock pins detached"

# Hardened blocks' clock pins too, fed after the tree by chains of their own
set block_pins [detach_clock_pins $tree_block_masters $block_clock_pins]
puts "Clock tree: [llength $block_pins] block clock pins detached"

# A tie cell for each load: one tie net across the block broke the slew limit by a nanosecond
repair_tie_fanout -separation 1 $tie_low_cell/L
repair_tie_fanout -separation 1 $tie_high_cell/H

# Clock gates split by location, each copy beside its registers
source flow/clock_gates.tcl
if {$clock_gate_group_size > 0} {
  split_clock_gates $clock_gate_group_size $clock_gate_group_span $clock_gate_master
  # The enables now fan out to every copy, and the scan enable to every copy's gate
  estimate_parasitics -placement
  repair_design_all_modes
}

# Level hook before the tree: early taps and the like
if {[file exists flow/$design/cts_before.tcl]} {
  source flow/$design/cts_before.tcl
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Clock feeds that would cross a hardened block, routed below the blocks instead
if {[llength $tree_block_masters] > 0} {
  route_clock_feeds_around_blocks $clock_ports $tree_block_masters $block_tap_buffer $block_tap_spacing_um 5.0
}

# First net up the tree that no buffer or inverter drives
proc clock_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return $net
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $cell] && ![string match INV* $cell]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Leaves clocked late, each moved onto a chain of its own, before the SRAMs and blocks are
# tapped against the registers' median
if {[info exists late_leaf_tolerance_ps]} {
  set port_leads {}
  if {[info exists port_input_lead_ps]} {
    set port_leads [port_register_leads $port_lead_inputs $port_input_lead_ps $port_mean_ports]
    puts "Clock tree: [dict size $port_leads] port registers"
  }
  foreach clock_port $clock_ports {
    set moved [retap_late_leaves $clock_port $block_tap_buffer $block_tap_spacing_um $late_leaf_tolerance_ps 3 $port_leads]
    puts "Clock tree: $moved late leaves of $clock_port moved"
  }
}

# Leaf buffers of the tree: each drives a register's clock pin
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list [$driver getInst] [clock_root_net $net]]
      break
    }
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, a twin of the nearest leaf buffer
# of its clock and fed from the same net, so that it reaches the SRAM when the leaf reaches
# its registers. On a leaf net itself the SRAM's 25 fF slowed that leaf's registers by 80 ps.
# A level that sets sram_clock_early_ps instead taps each SRAM clock pin like a block's, that
# much ahead of the registers: the SRAM's 50 ps hold on its data inputs cost two to three
# hold buffers on every data bit at the top (run 14).
if {[info exists sram_clock_early_ps]} {
  tap_block_clock_pins $detached $block_tap_buffer $block_tap_spacing_um $block_tap_tolerance_ps 3 \
    $sram_clock_early_ps clkbuf_sram_
  set detached {}
}
set dbu [$block getDbUnitsPerMicron]
foreach entry $detached {
  lassign $entry inst iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer root
    if {[$root getName] != $root_name} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "Clock tree: no leaf buffer of $root_name for [$inst getName]"
  }
  set name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[[$iterm getMTerm] getName]
  set twin [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$best findITerm A] getNet]
  [$twin findITerm Y] connect $net
  $iterm connect $net
  # West of the pin, outside the halo; detailed placement legalizes it
  $twin setLocation [expr {$pin_x - round(($macro_halo + 2.0) * $dbu)}] $pin_y
  $twin setPlacementStatus PLACED
  puts [format "Clock tree: %s from %s, leaf buffer %.1f um away" [$inst getName] $name \
    [expr {$best_distance / double($dbu)}]]
}

if {[llength $block_pins] > 0} {
  tap_block_clock_pins $block_pins $block_tap_buffer $block_tap_spacing_um $block_tap_tolerance_ps 3
}

# Level hook after the tree
if {[file exists flow/$design/cts_after.tcl]} {
  source flow/$design/cts_after.tcl
}

# Constraints as they read once the tree is built
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Scan chains in the tree's leaf order, ends at the mean arrival
source flow/scan_order.tcl
set chain_indices {}
foreach {clock_port first_chain chains} $scan_chains {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend chain_indices [expr {$first_chain + $chain}]
  }
}
scan_order_by_leaf $chain_indices $sync_first_stage_pattern

# Tree buffers legalized
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
clear_macros_then_legalize
estimate_parasitics -placement
report_backend_stage cts_tree
write_db $build_dir/cts_tree.odb

# Setup, then hold with a margin for flat timing at the level above
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps
repair_hold $hold_margin_early_ps 20
clear_macros_then_legalize
estimate_parasitics -placement
check_placement -verbose

global_connect
report_backend_stage cts
write_db $build_dir/cts.odb
