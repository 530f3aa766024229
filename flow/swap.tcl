# Threshold-flavour swaps for the setup misses that the routed database holds, found on its
# extracted wires and written as a list for the final stage. A swap keeps each cell's outline and
# pins, so no wire moves. The repair runs inside an incremental global route, since the swap
# calls the router's bookkeeping (without one, swapMaster crashed there), and that route rips
# the wires of every net that it marks, so this session writes no database.
source flow/setup.tcl
source flow/backend.tcl
# The routed stage is the ECO's unless the Makefile names the route repair's
set routed_stage eco
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
open_corners $build_dir/$routed_stage.odb
read_stage_parasitics $routed_stage
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps

set swaps [open $build_dir/vt_swaps.txt w]
set count 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "Swap: new instance $name, where only flavours may change"
  }
  set master [[$inst getMaster] getName]
  set old_master [dict get $before $name]
  if {$master == $old_master} {
    continue
  }

  # The vt_swap sequence can also resize a cell (BUFx2 to BUFx3_SL on the slice). Such a move
  # keeps only its flavour, on the old size, so that no outline changes under the wires.
  if {![regexp {^(.*_ASAP7_75t_)(\w+)$} $master -> new_base flavour]
      || ![regexp {^(.*_ASAP7_75t_)\w+$} $old_master -> old_base]} {
    error "Swap: $name from $old_master to $master is not a standard cell's move"
  }
  if {$new_base != $old_base} {
    set kept ${old_base}${flavour}
    if {[[ord::get_db] findMaster $kept] == "NULL" || $kept == $old_master} {
      puts "Swap: $name $old_master to $master resizes it, dropped"
      continue
    }
    puts "Swap: $name $old_master to $master resizes it, $kept taken"
    set master $kept
    incr resized
  }
  puts $swaps "$name $master"
  incr count
}
close $swaps
puts "Swap: $count cells to another threshold flavour, $resized of them moves that resized a cell"
