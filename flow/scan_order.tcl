# Scan chains in clock-tree order, once the tree is built.
# Each chain keeps its flops and visits them leaf net by leaf net. Stitched by location alone,
# nearly every shift path ran between two leaves of the tree, and their skew cost a hold buffer
# on most scan inputs (12,659 at the top in run 11).
# A chain's first and last flops are on port paths, so sign-off holds their clock arrival to the
# port registers' skew limit. Both ends move to the flops nearest the mean arrival: run 30's slice
# failed that limit by 3.1 ps on a chain end clocked 47.5 ps before the mean.

# Clock arrival at a flop, midway between early and late rise
proc scan_flop_latency {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late == "" || $early == ""} {
    error "Scan order: [$inst getName] has no clock arrival"
  }
  return [expr {($late + $early) / 2.0}]
}

# The pin that the scan output hangs from: the port itself, or the input of the first buffer on
# a path of buffers that lead only to the port. Further up, a repair buffer can also drive
# functional loads of the last flop (chain 49 at the top), so those stay where they are.
proc scan_output_attachment {out_term} {
  set attachment $out_term
  set net [$out_term getNet]
  while {1} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver == "NULL" || $loads != 1} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set attachment [$inst findITerm A]
    set net [$attachment getNet]
  }
  return [list $attachment $net]
}

# Scan input that a net reaches, directly or through buffers, and the buffers on the way
proc scan_successor {net} {
  set nets [list $net]
  set buffers {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] == "SI" && [string match SDFH* $master_name]} {
        return [list $iterm $buffers]
      }
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend buffers $inst
          lappend nets $output
        }
      }
    }
  }
  return [list NULL $buffers]
}

# Flops of one chain from its input port, in shift order
proc scan_chain_flops {index} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm scan_in\[$index\]]
  if {$in_term == "NULL" || [$in_term getNet] == "NULL"} {
    error "Scan order: scan_in\[$index\] missing or unconnected"
  }
  set flops {}
  set buffers {}
  set net [$in_term getNet]
  while {1} {
    lassign [scan_successor $net] iterm found
    if {$iterm == "NULL"} {
      break
    }
    lappend buffers {*}$found
    set inst [$iterm getInst]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "Scan order: chain $index does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops $buffers]
}

# Reorder every chain of the level; the chains' lengths stay as stitched. The ends are chosen
# against the mean arrival at the level's registers of the chain's clock.
proc scan_order_by_leaf {chain_indices first_stage_pattern} {
  set before_total 0
  set after_total 0
  set removed 0
  set register_means [dict create]
  dict for {clock groups} [clock_sink_latencies] {
    if {[dict exists $groups registers]} {
      set values [dict values [dict get $groups registers]]
      dict set register_means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  foreach index $chain_indices {
    lassign [scan_chain_flops $index] flops buffers
    set count [llength $flops]
    if {$count < 2} {
      error "Scan order: chain $index has $count flops"
    }

    # Arrival at every flop, and the mean over the clock's registers
    set latencies [dict create]
    foreach inst $flops {
      dict set latencies $inst [scan_flop_latency $inst]
    }
    set clock [get_property [get_pins [[lindex $flops 0] getName]/CLK] clocks]
    set mean [dict get $register_means [get_name $clock]]

    # The last flop is the one nearest the mean that is no synchronizer's first stage
    set head [lindex $flops 0]
    set old_tail [lindex $flops end]
    set tail ""
    foreach inst $flops {
      if {[string match $first_stage_pattern [$inst getName]]} {
        continue
      }
      set distance [expr {abs([dict get $latencies $inst] - $mean)}]
      if {$tail == "" || $distance < $tail_distance} {
        set tail $inst
        set tail_distance $distance
      }
    }
    if {$tail == ""} {
      error "Scan order: chain $index holds only synchronizer first stages"
    }

    # Leaf groups in the order of their first flop, starting with the group nearest the mean
    set groups [dict create]
    set hops_before 0
    set previous ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous != "" && $leaf != $previous} {
        incr hops_before
      }
      set previous $leaf
      if {$inst != $tail} {
        dict lappend groups $leaf $inst
      }
    }
    set leaves [dict keys $groups]
    set first_leaf ""
    dict for {leaf members} $groups {
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [dict get $latencies $inst]}]
      }
      set distance [expr {abs($sum / [llength $members] - $mean)}]
      if {$first_leaf == "" || $distance < $first_distance} {
        set first_leaf $leaf
        set first_distance $distance
      }
    }
    set position [lsearch -exact $leaves $first_leaf]
    set order {}
    foreach leaf [concat [lrange $leaves $position end] [lrange $leaves 0 [expr {$position - 1}]]] {
      lappend order {*}[dict get $groups $leaf]
    }
    lappend order $tail

    # The new first flop takes the scan input's net, the new last flop the scan output's path
    lassign [scan_output_attachment [[ord::get_db_block] findBTerm scan_out\[$index\]]] attachment out_net
    set tail_net [[$old_tail findITerm QN] getNet]
    set net $out_net
    while {$net != $tail_net} {
      set driver [$net getFirstOutput]
      if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "Scan order: scan_out\[$index\] is not reached from [$old_tail getName] through buffers alone"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set in_net [[$head findITerm SI] getNet]
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    [[lindex $order 0] findITerm SI] connect $in_net
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      set previous $inst
    }
    if {$tail != $old_tail} {
      $attachment disconnect
      $attachment connect [[$tail findITerm QN] getNet]
    }

    # Buffers that served only the old shift paths
    set changed 1
    while {$changed} {
      set changed 0
      foreach buffer $buffers {
        if {[lsearch -exact $buffers $buffer] < 0} {
          continue
        }
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
          set buffers [lsearch -all -inline -not -exact $buffers $buffer]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          incr removed
          set changed 1
        }
      }
    }

    # The chain read back in its new order
    set read_back [lindex [scan_chain_flops $index] 0]
    if {$read_back != $order} {
      error "Scan order: chain $index reads back [llength $read_back] flops out of order"
    }
    incr before_total $hops_before
    incr after_total [expr {[dict size $groups] + 1}]
    puts [format "Scan order: chain %d, %d flops on %d leaf nets, %d leaf changes before, ends at %.1f and %.1f ps against a mean of %.1f ps" \
      $index $count [dict size $groups] $hops_before [dict get $latencies [lindex $order 0]] [dict get $latencies $tail] $mean]
  }
  puts "Scan order: $before_total leaf changes along the chains before, at most $after_total after, $removed buffers removed"
}
