# Early tap: one buffer from the clock port's net, beside the registers that cts_before.tcl took off
if {[llength $early_pins] > 0} {
  set xs {}
  set ys {}
  foreach iterm $early_pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set tap_net [[$block findBTerm $early_clock_source] getNet]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $early_clock_buffer] clkbuf_early_tap]
  set tap_output [odb::dbNet_create $block clkbuf_early_tap_clk]
  $tap_output setSigType CLOCK
  [$tap findITerm A] connect $tap_net
  [$tap findITerm Y] connect $tap_output
  foreach iterm $early_pins {
    $iterm connect $tap_output
  }
  $tap setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $tap setPlacementStatus PLACED
  puts "Clock tree: [llength $early_pins] clock pins on the early tap from $early_clock_source"
}

# Leaves balanced once every chain is hung, up to the 80th percentile of the registers and
# within 10 ps of it. The slices' clock pins count with their own insertion delay and the
# SRAMs' with their lead.
source flow/tmu_top/cts_balance.tcl
set balance_offsets [dict create]
set insertion [liberty_clock_tree_delay [lindex [dict get $block_libraries SS] 0] [lindex $block_clock_pins 0]]
dict set balance_offsets $slice_master [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
foreach clock_port $clock_ports {
  balance_leaves $clock_port $buffer_cell 80 10.0 6 $port_leads $balance_offsets $sram_clock_early_ps
}
