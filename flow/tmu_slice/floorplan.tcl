# tmu_slice floorplan: die, scan flops, macros, taps and pins
source flow/setup.tcl
source flow/scan.tcl

read_views SS
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(SDC)
set block [ord::get_db_block]

# Die and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Scan flops go in before placement so that the placer sees their size
scan_swap_flops $scan_enable_port

# Macro position on the grid that keeps rows and pin tracks aligned
proc place_on_grid {inst x y orient} {
  global dbu
  set x [expr {round($x / 0.432) * 0.432}]
  set y [expr {round($y / 2.16) * 2.16}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macros_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# Texel banks: bank 3 flush with the east core edge, the others one lane pitch apart
set banks [macros_of $bank_master]
set tags [macros_of $tag_master]
if {[llength $banks] != 4 || [llength $tags] != 4} {
  error "Floorplan: expected 4 banks and 4 tag SRAMs, found [llength $banks] and [llength $tags]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set bank_x {}
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {floor(($core_east - $bank_width - (3 - $bank) * $bank_pitch) / 0.432) * 0.432}]
  lappend bank_x $x
  place_on_grid [lindex $banks $bank] $x $bank_y $bank_orient
}

# Tag ways north of the banks, each above its bank column
for {set way 0} {$way < 4} {incr way} {
  place_on_grid [lindex $tags $way] [lindex $bank_x $way] $tag_y $tag_orient
}

# Keep-outs: no rows within the halo, and a placement blockage over it
foreach inst [concat $banks $tags] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins, all on the south edge by interface
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return $names
}
proc edge_range {x0 x1} {
  return "bottom:[format %.3f $x0]-[format %.3f $x1]"
}
set lane_width [expr {$bank_pitch - $bank_width}]

# Fill data quarter q under bank q
for {set bank 0} {$bank < 4} {incr bank} {
  set x [lindex $bank_x $bank]
  set names {}
  for {set bit [expr {128 * $bank}]} {$bit < 128 * ($bank + 1)} {incr bit} {
    lappend names fill_data\[$bit\]
  }
  set_io_pin_constraint -pin_names $names -region [edge_range $x [expr {$x + $bank_width}]] -group -order
}

# Pixel inputs in the two middle lanes, either side of the clock
set middle [expr {$die_width / 2}]
set px_ports [ports_matching px_*]
set px_split [expr {[llength $px_ports] / 2}]
set_io_pin_constraint -pin_names [lrange $px_ports 0 [expr {$px_split - 1}]] \
  -region [edge_range [expr {[lindex $bank_x 1] - $lane_width}] [expr {[lindex $bank_x 1] - 1}]]
set_io_pin_constraint -pin_names [lrange $px_ports $px_split end] \
  -region [edge_range [expr {$middle + 1}] [expr {[lindex $bank_x 2] - 1}]]

# Results, scan and reset in the west lane; misses and fill requests in the east lane
set_io_pin_constraint -pin_names [concat [ports_matching res_*] [ports_matching scan_*] [ports_matching rst_*]] \
  -region [edge_range 2 [expr {[lindex $bank_x 0] - 1}]]
set_io_pin_constraint -pin_names [concat [ports_matching miss_*] [ports_matching fill_landed_*] \
  [ports_matching fill_req_*] fill_valid [ports_matching fill_entry*]] \
  -region [edge_range [expr {[lindex $bank_x 3] - $lane_width}] [expr {[lindex $bank_x 3] - 1}]]

# Clock at the centre of the south edge
place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle 0.042] -pin_size {0.024 0.084}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_min_spacing_tracks -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

check_macros $macro_orientations
report_stage floorplan
write_db $build_dir/floorplan.odb
