# Slice interface registers under their slice pins, each with the buffers and inverters between
# it and the pin. A pin whose net has more than one other end (the fill bus) is left alone, and
# so is a cell above the band, which the legalizer would have to bring back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {round([lindex [dict get $slice_places u_slice0] 1] * $dbu)}]

# A register's output also feeds the next flop's scan input, which does not count
proc other_ends {net inst} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] != $inst && [[$iterm getMTerm] getName] != "SI"} {
      lappend ends $iterm
    }
  }
  return $ends
}

set moved 0
set pins 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] != $slice_master} {
    continue
  }
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y

    # Walk from the pin through single buffers and inverters to a register
    set chain {}
    set inst $slice
    for {set depth 0} {$depth < 4} {incr depth} {
      set ends [other_ends $net $inst]
      if {[llength $ends] != 1} {
        break
      }
      set inst [[lindex $ends 0] getInst]
      set cell [[$inst getMaster] getName]
      lappend chain $inst
      if {[regexp {^(DFF|SDF)} $cell]} {
        break
      }
      if {![regexp {^(BUF|INV)} $cell]} {
        set chain {}
        break
      }
      set next ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] == "SIGNAL" && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
          set next [$iterm getNet]
        }
      }
      if {$next == ""} {
        set chain {}
        break
      }
      set net $next
    }
    if {[llength $chain] == 0 || ![regexp {^(DFF|SDF)} [[[lindex $chain end] getMaster] getName]]} {
      continue
    }

    set inside 1
    foreach inst $chain {
      lassign [$inst getLocation] x y
      if {$y >= $band_top} {
        set inside 0
      }
    }
    if {!$inside} {
      continue
    }
    foreach inst $chain {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
      incr moved
    }
    incr pins
  }
}
puts "Slice registers: $moved cells moved under $pins slice pins"
