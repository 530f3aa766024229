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

# Spans of the band's SRAMs with their halo. Over an SRAM only M6 runs east and west, and the
# first global route of run 25 overflowed on it above the descriptor SRAM, where u_slice2's
# registers stood under their pins in the strip between the SRAM and the slice. A north slice's
# register there moves to the SRAM's east side, in pin order over half the SRAM's width, and its
# net turns west in the channel under the north slices instead.
set band_macro_spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] == $slice_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $band_top} {
    lappend band_macro_spans [list [expr {[$box xMin] - round($macro_halo * $dbu)}] \
      [expr {[$box xMax] + round($macro_halo * $dbu)}]]
  }
}
set north_y [expr {round([lindex [dict get $slice_places u_slice2] 1] * $dbu)}]

set moved 0
set pins 0
set beside 0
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
    set target_x $pin_x
    if {$pin_y >= $north_y} {
      foreach span $band_macro_spans {
        lassign $span span_west span_east
        if {$target_x > $span_west && $target_x < $span_east} {
          set target_x [expr {$span_east + ($target_x - $span_west) / 2}]
          incr beside
        }
      }
    }
    foreach inst $chain {
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      if {$target_x == $pin_x} {
        $inst setLocation [expr {$pin_x - $width / 2}] $y
      } else {
        $inst setLocation [expr {$target_x + $width}] $y
      }
      incr moved
    }
    incr pins
  }
}
puts "Slice registers: $moved cells moved under $pins slice pins, $beside of them beside a band SRAM"

# A north slice's pin gets a buffer of its own in the band under it when its net also reaches
# the other north slice or ends more than north_pin_reach_um away along the band. Without it the
# router ran the fill bus between the two north slices along the channel between the slice rows,
# which overflowed (run 16).
#
# A net whose other ends all lie in the back column, east of every slice, keeps the channel. The
# back column's registers on it stand near the channel's east end, and through the band its route
# ran down over the south slice, east along the band and up the column again: about 550 um for
# u_slice2's miss address against 240 um along the channel, and the worst endpoints of run 31's
# first global route. These are the miss and fill requests, about 50 nets a slice, where run 16's
# channel also carried the 512-bit fill bus.
set master [[ord::get_db] findMaster $north_pin_buffer]
set buffer_y [expr {$band_top - round(3.0 * $dbu)}]
set reach [expr {round($north_pin_reach_um * $dbu)}]
set slices_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $slice_master} {
    set slices_east [expr {max($slices_east, [[$inst getBBox] xMax])}]
  }
}
set buffered 0
set eastward 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] != $slice_master} {
    continue
  }
  lassign [$slice getLocation] slice_x slice_y
  if {$slice_y < $north_y} {
    continue
  }
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [[$pin getMTerm] getName] in $block_clock_pins} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set far 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst == $slice} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[[$inst getMaster] getName] == $slice_master && $y >= $north_y} {
        set far 1
      }
      if {abs($x - $pin_x) > $reach} {
        set far 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set far 1
    }
    if {!$far} {
      continue
    }
    set east_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] == $slice} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$x < $slices_east} {
        set east_only 0
      }
    }
    if {$east_only && [llength [$net getBTerms]] == 0} {
      incr eastward
      continue
    }
    set name northbuf_[regsub -all {[^A-Za-z0-9]+} "[$slice getName]_[[$pin getMTerm] getName]" _]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $pin disconnect
    if {[$pin isOutputSignal]} {
      [$buffer findITerm A] connect $branch
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
    }
    $pin connect $branch
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$buffer_y}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
puts "Slice registers: $buffered north slice pins on a buffer of their own in the band, $eastward left to run east along the channel"
