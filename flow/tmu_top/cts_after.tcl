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
