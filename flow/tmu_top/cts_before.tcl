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
