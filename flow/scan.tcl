# Scan insertion by odb: flop swap before placement, chains by location after it

# Clock source port of a clock pin's net, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

# Every plain flop becomes its scan twin with SE on the scan enable.
# SDFH has only QN, the same output as DFFHQN, so the function is unchanged.
proc scan_swap_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net != "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
  puts "Scan swap: $swapped flops swapped, $plain non-scan flops left"
  return $swapped
}

# Scan flops of one clock domain, with their centres
proc domain_flops {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst findITerm SI] == "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net == "NULL" || [clock_source $clock_net] != $clock_port} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Chains of one domain: flops cut into equal column groups, each walked
# up its west half and down its east half so that it starts and ends at the south edge.
# A chain never ends on a synchronizer's first stage, which would reach a scan output.
proc scan_stitch_domain {clock_port first_chain chains first_stage_pattern} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 1 [domain_flops $clock_port]]
  set total [llength $flops]
  if {$total == 0} {
    error "Scan: no scan flops on $clock_port"
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set group [lrange $flops $first $last]
    set half [expr {[llength $group] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $group $half end]]]
    set insts {}
    foreach flop $order {
      lappend insts [lindex $flop 0]
    }
    # Synchronizer stages sit together, so the last flop that is no first stage moves to the end
    for {set position [expr {[llength $insts] - 1}]} {$position >= 0} {incr position -1} {
      if {![string match $first_stage_pattern [[lindex $insts $position] getName]]} {
        break
      }
    }
    if {$position < 0} {
      error "Scan: chain [expr {$first_chain + $chain}] holds only synchronizer first stages"
    }
    set tail [lindex $insts $position]
    set insts [concat [lreplace $insts $position $position] [list $tail]]
    set index [expr {$first_chain + $chain}]
    scan_connect_chain $insts scan_in\[$index\] scan_out\[$index\]
    lappend lengths [llength $insts]
  }
  puts "Scan: $clock_port chains [expr {$first_chain}] to [expr {$first_chain + $chains - 1}], lengths $lengths"
  return $lengths
}

# One chain from its input port through the flops to its output port
proc scan_connect_chain {insts in_port out_port} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_port]
  set out_term [$block findBTerm $out_port]
  if {$in_term == "NULL" || $out_term == "NULL"} {
    error "Scan: port $in_port or $out_port missing"
  }
  set net [$in_term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_term connect $net
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The output port leaves the tie net that held it low in the RTL
  set old_net [$out_term getNet]
  if {$old_net != "NULL"} {
    $out_term disconnect
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $net
}
