# Leaf balance once every chain of the tree is hung. The builder leaves the top's leaves spread
# over about 150 ps: the gated branches at the band's west end came out 30 to 40 ps late, the
# free registers in the band's middle up to 76 ps early, and the chains that the late-leaf pass
# hung on leaf buffers slowed those leaves again. Run 35's worst path ran from a late free
# register to an early gated one, 136 ps apart. Each leaf clocked early now gets delay buffers in
# front of it, up to a target near the late end of the registers' arrivals.

# Late rising arrival at a clock pin in the slow corner alone, in ps, or "" where it has none.
# The tree's other passes take the middle of all corners' early and late arrivals, which puts
# a slice's clock pin, with its insertion delay from the slow view, about 60 ps early at SS.
proc balance_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin == ""} {
    return ""
  }
  # The property brings the timing up to date, which the path iterator does not
  if {[get_property $pin arrival_max_rise] == ""} {
    return ""
  }
  set arrival ""
  set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^\d+ SS \^max} [$path tag]]} {
      set value [expr {[$path arrival] * 1e12}]
      if {$arrival == "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $iterator finish
  if {$arrival != "" && abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Sinks below one clock net, each as {pin offset_ps is_port}: the registers that it clocks directly or
# through a clock gate, and the clock pins of SRAMs and hardened blocks. Adding the offset to a
# sink's arrival gives the register arrival that it stands for.
proc balance_sinks {net port_leads block_offsets sram_offset_ps} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^(DFF|SDF)} $cell] && $pin_name == "CLK"} {
      set lead [expr {[dict exists $port_leads [$inst getName]] ? [dict get $port_leads [$inst getName]] : 0.0}]
      lappend sinks [list [$inst getName]/CLK $lead [dict exists $port_leads [$inst getName]]]
    } elseif {[regexp {^ICG} $cell] && $pin_name == "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated != "NULL"} {
        lappend sinks {*}[balance_sinks $gated $port_leads $block_offsets $sram_offset_ps]
      }
    } elseif {[regexp {^(fakeram|fakeregfile)} $cell]} {
      lappend sinks [list [$inst getName]/$pin_name $sram_offset_ps 0]
    } elseif {[dict exists $block_offsets $cell]} {
      lappend sinks [list [$inst getName]/$pin_name [dict get $block_offsets $cell] 0]
    }
  }
  return $sinks
}

# How late a leaf's sinks are against the target, or "" where none has an arrival. A leaf that
# clocks port registers is judged by them alone, as in the late-leaf pass.
proc balance_lateness {sinks target} {
  set all {}
  set ports {}
  foreach sink $sinks {
    lassign $sink pin_name offset is_port
    set arrival [balance_arrival $pin_name]
    if {$arrival == ""} {
      continue
    }
    lappend all [expr {$arrival + $offset - $target}]
    if {$is_port} {
      lappend ports [expr {$arrival + $offset - $target}]
    }
  }
  if {[llength $ports] > 0} {
    set all $ports
  }
  if {[llength $all] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
}

# Leaf buffers of a clock: {buffer sinks pure} for each buffer whose output carries sinks. A
# pure leaf drives no other buffer or inverter, so that a delay in front of it moves its sinks
# alone.
proc balance_leaves_of {root_name port_leads block_offsets sram_offset_ps} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL" || [$output getSigType] != "CLOCK" || [[clock_root_net $output] getName] != $root_name} {
      continue
    }
    set pure 1
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] != $inst && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set pure 0
      }
    }
    set sinks [balance_sinks $output $port_leads $block_offsets $sram_offset_ps]
    if {[llength $sinks] > 0} {
      lappend leaves [list $inst $sinks $pure]
    }
  }
  return $leaves
}

# Delay buffers in front of a leaf, or taken out again where count is negative. Where no delay
# buffer is left, a late leaf loses the last buffer of the chain that the late-leaf pass gave it,
# one in a pass. Returns how many buffers were added or taken out.
proc balance_delay {leaf count buffer_master} {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  set done 0
  if {$count < 0} {
    set chain clkbuf_retap_[regsub -all {[^A-Za-z0-9]+} [$leaf getName] _]_*
    for {set i 0} {$i < -$count} {incr i} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver == "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match clkbuf_balance_* [$buffer getName]]
          && !($done == 0 && [string match $chain [$buffer getName]])} {
        break
      }
      # A chain buffer that also feeds another chain stays
      if {[llength [[$input getNet] getITerms]] != 2} {
        break
      }
      set retap [string match $chain [$buffer getName]]
      set upstream [[$buffer findITerm A] getNet]
      set output [$input getNet]
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $input connect $upstream
      incr done
      if {$retap} {
        break
      }
    }
    return $done
  }
  set master [[ord::get_db] findMaster $buffer_master]
  lassign [$leaf getLocation] x y
  set base clkbuf_balance_[regsub -all {[^A-Za-z0-9]+} [$leaf getName] _]
  for {set i 0} {$i < $count} {incr i} {
    set index 0
    while {[$block findInst ${base}_$index] != "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master ${base}_$index]
    set output [odb::dbNet_create $block ${base}_${index}_clk]
    $output setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $output
    $input connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr done
  }
  return $done
}

# A copy of a leaf that also drives other buffers, hung behind it, which takes over the leaf's
# sinks alone; the next pass finds it as a pure leaf
proc balance_split {leaf} {
  set block [ord::get_db_block]
  set source [[$leaf findITerm Y] getNet]
  set name clkbuf_balance_[regsub -all {[^A-Za-z0-9]+} [$leaf getName] _]_split
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  set sum_x 0
  set sum_y 0
  set moved 0
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {$inst == $leaf || $inst == $buffer || [regexp {^(BUF|INV)} $cell]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect $output
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr moved
  }
  $buffer setLocation [expr {$sum_x / max(1, $moved)}] [expr {$sum_y / max(1, $moved)}]
  $buffer setPlacementStatus PLACED
  return 1
}

# Spread of the registers' effective arrivals, for the log
proc balance_spread {root_name port_leads} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net == "NULL" || [[clock_root_net_through_gates $net] getName] != $root_name} {
      continue
    }
    set arrival [balance_arrival [$inst getName]/CLK]
    if {$arrival == ""} {
      continue
    }
    set lead [expr {[dict exists $port_leads [$inst getName]] ? [dict get $port_leads [$inst getName]] : 0.0}]
    lappend values [expr {$arrival + $lead}]
  }
  return [lsort -real $values]
}

# The clock port's net above a register's clock net, through buffers and clock gates
proc clock_root_net_through_gates {net} {
  while {1} {
    set net [clock_root_net $net]
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

# Target: the given percentile of the registers' effective arrivals. Each pass delays every
# leaf that is more than the tolerance early, by as many buffers as its lateness needs at the
# stage delay measured in the pass before, and takes a buffer back from a leaf that it made late.
proc balance_leaves {root_name buffer_master percentile tolerance_ps passes port_leads block_offsets sram_offset_ps} {
  estimate_parasitics -placement
  set values [balance_spread $root_name $port_leads]
  if {[llength $values] == 0} {
    error "Leaf balance: no registers on $root_name"
  }
  set target [lindex $values [expr {int([llength $values] * $percentile / 100.0)}]]
  puts [format "Leaf balance: %s, %d registers from %.1f to %.1f ps, target %.1f ps" $root_name \
    [llength $values] [lindex $values 0] [lindex $values end] $target]

  set stage_ps 20.0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed {}
    set late 0
    foreach leaf [balance_leaves_of $root_name $port_leads $block_offsets $sram_offset_ps] {
      lassign $leaf buffer sinks pure
      set lateness [balance_lateness $sinks $target]
      if {$lateness == ""} {
        continue
      }
      # A copy behind the leaf costs about 40 ps
      if {!$pure && $lateness < -40.0} {
        balance_split $buffer
        lappend changed [list $buffer $sinks $lateness 0]
        continue
      }
      if {!$pure && $lateness < 0} {
        continue
      }
      if {$lateness < -$tolerance_ps} {
        set count [expr {max(1, int(round(-$lateness / $stage_ps)))}]
      } elseif {$lateness > $tolerance_ps} {
        set count [expr {-max(1, int(round($lateness / $stage_ps)))}]
        incr late
      } else {
        continue
      }
      if {[balance_delay $buffer $count $buffer_master] > 0} {
        lappend changed [list $buffer $sinks $lateness $count]
      }
    }
    if {[llength $changed] == 0} {
      break
    }
    estimate_parasitics -placement

    # Stage delay of the buffers added in this pass
    set moved 0.0
    set added 0
    foreach entry $changed {
      lassign $entry buffer sinks before count
      if {$count > 0} {
        set after [balance_lateness $sinks $target]
        if {$after == ""} {
          continue
        }
        set moved [expr {$moved + $after - $before}]
        incr added $count
      }
    }
    if {$added > 0 && $moved > 0} {
      set stage_ps [expr {$moved / $added}]
    }
    puts [format "Leaf balance: %s pass %d, %d leaves changed, %d found late, %d buffers added at %.1f ps each" \
      $root_name $pass [llength $changed] $late $added $stage_ps]
  }

  # SRAMs and blocks, each against the target less its own offset
  foreach leaf [balance_leaves_of $root_name $port_leads $block_offsets $sram_offset_ps] {
    lassign $leaf buffer sinks
    foreach sink $sinks {
      lassign $sink pin_name offset
      if {![string match */CLK $pin_name]} {
        set lateness [balance_lateness [list $sink] $target]
        puts [format "Leaf balance: %s %.1f ps from its target" $pin_name $lateness]
      }
    }
  }

  set values [balance_spread $root_name $port_leads]
  set count [llength $values]
  puts [format "Leaf balance: %s now from %.1f to %.1f ps, 5th to 95th percentile %.1f to %.1f ps" $root_name \
    [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 20}]] \
    [lindex $values [expr {$count * 19 / 20}]]]
}
