# Scan chains in clock-tree order, once the tree is built.
# Each chain keeps its flops and both ends, and visits the flops leaf net by leaf net. Stitched by
# location alone, nearly every shift path ran between two leaves of the tree, and their skew cost
# a hold buffer on most scan inputs (12,659 at the top in run 11).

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

# Reorder every chain of the level; the chains' lengths stay as stitched
proc scan_order_by_leaf {chain_indices} {
  set before_total 0
  set after_total 0
  set removed 0
  foreach index $chain_indices {
    lassign [scan_chain_flops $index] flops buffers
    set count [llength $flops]
    if {$count < 2} {
      error "Scan order: chain $index has $count flops"
    }

    # Leaf groups in the order of their first flop; the last flop stays last, since it was chosen
    # as no synchronizer's first stage
    set tail [lindex $flops end]
    set groups [dict create]
    set hops_before 0
    set previous ""
    foreach inst [lrange $flops 0 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf $inst
      if {$previous != "" && $leaf != $previous} {
        incr hops_before
      }
      set previous $leaf
    }
    if {[[[$tail findITerm CLK] getNet] getName] != $previous} {
      incr hops_before
    }
    set order {}
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
    lappend order $tail

    # The first flop keeps its input net; every other scan input goes straight to its predecessor
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect [[$previous findITerm QN] getNet]
      set previous $inst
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
    incr after_total [dict size $groups]
    puts "Scan order: chain $index, $count flops on [dict size $groups] leaf nets, $hops_before leaf changes before"
  }
  puts "Scan order: $before_total leaf changes along the chains before, at most $after_total after, $removed buffers removed"
}
