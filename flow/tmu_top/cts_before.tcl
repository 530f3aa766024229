# L2 port registers for the late-leaf pass after the tree: the inputs' clocked 20 ps ahead of
# the median, the outputs' at it. The port budgets count from the mean with a minimum input
# delay of 0, and with 5% OCV on about 620 ps of unshared tree an input register at the mean
# still misses hold by about 60 ps at SS. Run 25's L2 input registers, 0 to 47 ps late, took
# 3,880 hold buffers. Sign-off keeps port registers within 44.4 ps of the mean. The shader
# clock's tree is about 150 ps deep, so its ports keep the ordinary tolerance.
set port_input_lead_ps 20.0
set port_lead_inputs {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}
set port_mean_ports {l2_req_valid l2_req_addr[*] l2_req_id[*] l2_fill_ready}

# Registers that drive the ports named in early_clock_ports, with their clock gates, taken off
# the clock net before the tree; cts_after.tcl hangs them on an early tap of the port's net.
# The level's settings name no port at present.
set early_pins {}
if {[llength $early_clock_ports] > 0} {
  set cells [all_fanin -to [get_ports $early_clock_ports] -startpoints_only -only_cells -flat]
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    # A gated register moves with its gate
    if {$driver != "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    if {[lsearch -exact $early_pins $iterm] < 0} {
      lappend early_pins $iterm
    }
  }
  foreach iterm $early_pins {
    $iterm disconnect
  }
  puts "Clock tree: [llength $early_pins] clock pins of port registers and their gates detached"
}
