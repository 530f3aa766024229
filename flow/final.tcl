# Filler cells and the final database, DEF and netlist
source flow/setup.tcl
source flow/backend.tcl
# The routed stage is the ECO's unless the Makefile names the route repair's
set routed_stage eco
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
open_corners $build_dir/$routed_stage.odb

# Threshold-flavour swaps found by flow/swap.tcl on the routed stage's extracted wires
set block [ord::get_db_block]
set swaps [open $build_dir/vt_swaps.txt]
set count 0
foreach line [split [read $swaps] \n] {
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    continue
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    error "Final: swap $line names no instance or cell"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    error "Final: swap $line changes the cell's width"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "Final: $count cells swapped to another threshold flavour"

rename_nets_like_instances

# Fillers only: decap cells placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Antennas on the final wires
set antenna_nets [check_antennas -report_file $build_dir/final_antennas.rpt]
puts "Final: $antenna_nets antenna nets"

# Cells and area without fillers and taps
set cells 0
set fillers 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fillers
  } elseif {![$master isBlock] && [$master getType] != "CORE_WELLTAP"} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set summary [open $build_dir/final.summary w]
puts $summary "stage final"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "fillers $fillers"
puts $summary "antenna_nets $antenna_nets"
close $summary
puts "Final: $cells cells, [format %.1f $area] um2, $fillers fillers"

# Netlist without the cells that carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master getName] in $fill_cells} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v
