# tmu_top power grid: M1 and M2 rails, M5 and M6 straps for the top's cells,
# M7 to M9 straps over the whole core, fed from M9
source flow/setup.tcl
open_stage $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid and the upper mesh
define_pdn_grid -name core -pins $pdn_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices bring their supply out on M6 straps, joined from the M7 straps above
define_pdn_grid -name slices -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps across their M4 rails. The core straps stop 1 um from an SRAM, inside its
# 2 um keep-out: at 2 um they ended 18 nm short of the first rail above the descriptor SRAM,
# which then had no via to M5 over 37 um and dropped 2.3% (run 20).
set sram_grid_halo 1.0
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeregfile_64x64} \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_supplies -floorplanning

# M7 strips along each slice's vertical edges, between the M7 straps that cross them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] == $m7} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set strip [expr {round($slice_edge_m7_strip_um * $dbu)}]
set strip_count 0
foreach {name place} $slice_places {
  set box [[$block findInst $name] getBBox]
  foreach {left right} [list [$box xMin] [expr {[$box xMin] + $strip}] [expr {[$box xMax] - $strip}] [$box xMax]] {
    set spans [list [list $left $right]]
    foreach strap [lsort -integer -index 0 $straps] {
      lassign $strap strap_left strap_right
      set last [lindex $spans end]
      if {$strap_right <= [lindex $last 0] || $strap_left >= [lindex $last 1]} {
        continue
      }
      set spans [lreplace $spans end end]
      if {$strap_left > [lindex $last 0]} {
        lappend spans [list [lindex $last 0] $strap_left]
      }
      if {$strap_right < [lindex $last 1]} {
        lappend spans [list $strap_right [lindex $last 1]]
      }
    }
    foreach span $spans {
      odb::dbObstruction_create $block $m7 [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]
      incr strip_count
    }
  }
}
puts "PDN: $strip_count M7 strips along the slices' edges"

report_stage pdn
write_db $build_dir/pdn.odb
