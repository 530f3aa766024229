# tmu_top floorplan: notched die, slices, SRAMs, fences, taps and pins
source flow/setup.tcl
source flow/scan.tcl

read_views SS
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Notched die and core
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site_name -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

# Scan flops go in before placement so that the placer sees their size
scan_swap_flops $scan_enable_port

proc place_fixed {name x y orient} {
  global block dbu
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "Floorplan: no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return $inst
}

# Slices and SRAMs
foreach {name place} $slice_places {
  place_fixed $name {*}$place $slice_orient
}
foreach {name place} $sram_places {
  place_fixed $name {*}$place
}
check_macros $macro_orientations

# The slices' M6 obstruction, taken out of the LEF that the top reads (flow/block_lef.py), back
# as the top's own: it closes M6 over each slice and leaves M7 open
source $block_obstruction_file
if {$slice_orient != "R0"} {
  error "Floorplan: slice obstructions are placed for R0 only, not $slice_orient"
}
foreach {name place} $slice_places {
  lassign $place slice_x slice_y
  dict for {layer_name rects} $block_obstructions {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      odb::dbObstruction_create $block $layer \
        [expr {round(($slice_x + $x0) * $dbu)}] [expr {round(($slice_y + $y0) * $dbu)}] \
        [expr {round(($slice_x + $x1) * $dbu)}] [expr {round(($slice_y + $y1) * $dbu)}]
    }
  }
}

# Keep-outs around every macro: tapcell cuts the rows within the halo. A placement blockage
# is left out on purpose, because global_placement counts every blockage against the free
# area of each fence's region, whether it lies inside the region or not.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fences: each partition's cells stay in its area, which other cells may share.
# The placers take a region's members from its group.
foreach {module box} [expr {$place_fences ? $fences : {}}] {
  set region [odb::dbRegion_create $block $module]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $module]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $module.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "Floorplan: fence $module holds no cells"
  }
  puts "Fence $module: $members cells"
}

# The level's own cells other than buffers; its buffers sit where their nets run
if {$place_fences} {
  set group [$block findGroup $own_logic_fence]
  set members 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$inst getGroup] != "NULL"} {
      continue
    }
    if {[regexp {^(BUF|TIE)} [$master getName]]} {
      continue
    }
    $group addInst $inst
    incr members
  }
  puts "Fence $own_logic_fence: $members cells of the level's own logic"
}

# Pins by interface and edge, none on the notch and none below 12% of the die height.
# place_pins does not take the notched outline, so each edge is filled in bus order here.
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
suppress_message PPL 70
proc place_edge_pins {names edge from to layer} {
  global die_width
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      left {
        set location [list 0 $along]
        set size {0.084 0.024}
      }
      right {
        set location [list $die_width $along]
        set size {0.084 0.024}
      }
      bottom {
        set location [list $along 0]
        set size {0.024 0.084}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
proc with_clock {names clock} {
  return [linsert $names [expr {[llength $names] / 2}] $clock]
}
set floor [expr {$pin_floor_fraction * $die_height}]
set column_bottom [lindex [dict get $slice_places u_slice0] 1]

# Shader channel beside the west column, clk_shd among its pins
place_edge_pins [with_clock [concat [ports_matching shd_req_*] [ports_matching shd_rsp_*]] clk_shd] \
  left $column_bottom [expr {$die_height - $core_margin}] $pin_layer_horizontal

# L2 ports beside the back column, below the notch. clk_smp is the lowest, nearest the band,
# where most of its registers are.
place_edge_pins [concat clk_smp [ports_matching l2_req_*] [ports_matching l2_fill_*]] \
  right [expr {$floor + $core_margin}] [expr {$notch_y - $core_margin}] $pin_layer_horizontal

# Scan and resets on the south edge, under the band. The slices' chain ports stand right below
# their column's slice scan pins, so that their nets run straight down on M5 and M7, over the
# descriptor SRAM in the west column. Spread over the edge in port order, u_slice2's chain
# outputs ran 230 um along the band and missed their budget by 99 ps after the tree (run 31),
# and placed east of the SRAM their jogs crossed the band's west end, where the request data
# from the west column meets the most overflow and its global routes ran up to 350 um out of
# their way (run 32).
set scan_pin_pitch 0.72
set column_ports [dict create]
set other_ports [concat [ports_matching rst_*] scan_en scan_mode]
foreach name [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
  set slice_pin ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == $slice_master} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin == ""} {
    lappend other_ports $name
    continue
  }
  lassign [$slice_pin getAvgXY] found pin_x pin_y
  dict lappend column_ports [lindex [[$slice_pin getInst] getLocation] 0] [list $pin_x $name]
}
set column_spans {}
foreach column [lsort -integer [dict keys $column_ports]] {
  set ports [lsort -integer -index 0 [dict get $column_ports $column]]
  set from [expr {[lindex $ports 0 0] / double($dbu)}]
  set length [expr {[llength $ports] * $scan_pin_pitch}]
  place_edge_pins [lmap port $ports {lindex $port 1}] bottom $from [expr {$from + $length}] $pin_layer_vertical
  lappend column_spans [list $from [expr {$from + $length}]]
}
if {[llength $column_spans] != 2} {
  error "Floorplan: slice scan ports in [llength $column_spans] columns, not 2"
}

# Resets, scan enable and mode, and the level's own chains, between the two columns' ports
place_edge_pins $other_ports bottom [expr {[lindex $column_spans 0 1] + 5.0}] \
  [expr {[lindex $column_spans 1 0] - 5.0}] $pin_layer_vertical

# Every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "Floorplan: port [$bterm getName] has no pin"
  }
}

report_stage floorplan
write_db $build_dir/floorplan.odb
