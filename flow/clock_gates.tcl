# Clock gates split by location before the tree, one copy for each group of nearby registers.
# A gate that feeds a buffered subtree is clocked that much before its registers, and its
# enable loses the subtree's delay (up to 190 ps in the first tree). A copy beside each group
# drives its registers directly, so that the enable loses only the gate's own delay.

# Sinks split in halves along the wider side until no group exceeds the size or the span (dbu).
# A group of 16 spread over the length of a bank reached a clock-pin slew of 79 ps at TT.
proc split_by_location {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

# Every clock gate with more sinks than the group size, split; returns the number of copies
proc split_clock_gates {group_size group_span_um gate_master_name} {
  set block [ord::get_db_block]
  set span [expr {round($group_span_um * [$block getDbUnitsPerMicron])}]
  set gate_master [[ord::get_db] findMaster $gate_master_name]
  if {$gate_master == "NULL"} {
    error "Clock gates: no master $gate_master_name"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    $gate swapMaster $gate_master
    set groups [split_by_location $sinks $group_size $span]
    set number 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$number == 0} {
        # The gate itself serves the first group
        set copy $gate
      } else {
        set name [$gate getName]_group$number
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        # Scan enable from the branch of its tree that feeds the group's first scan flop
        set first_register [[lindex $group 0 0] getInst]
        set register_enable [$first_register findITerm SE]
        if {$register_enable != "NULL" && [$register_enable getNet] != "NULL"} {
          [$copy findITerm SE] disconnect
          [$copy findITerm SE] connect [$register_enable getNet]
        }
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr number
    }
  }
  puts "Clock gates: [llength $gates] gates, $copies copies added, groups of $group_size within $group_span_um um at most"
  return $copies
}
