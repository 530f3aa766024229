# Cells off the macros and the notch, each kept in its fence
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set spread [expr {round($place_clear_spread * $dbu)}]

# Keep-outs: every macro with its halo, and the notch
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
lappend keepouts [list [expr {round($notch_x * $dbu) - $margin}] [expr {round($notch_y * $dbu) - $margin}] \
  [$die xMax] [$die yMax]]

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc keepout_hit {keepouts x0 y0 x1 y1} {
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return $keepout
    }
  }
  return {}
}

# Places beside one keep-out: mirrored across each edge by the cell's depth, at most the
# spread, then flush with the edge. Mirroring keeps the cells' order without piling them
# on one line, so detailed placement only has short moves.
proc places_beside {keepout allowed x0 y0 w h spread} {
  lassign $keepout kx0 ky0 kx1 ky1
  lassign $allowed ax0 ay0 ax1 ay1
  set places {}
  foreach {side depth} [list west [expr {$x0 + $w - $kx0}] east [expr {$kx1 - $x0}] \
    south [expr {$y0 + $h - $ky0}] north [expr {$ky1 - $y0}]] {
    foreach offset [list [expr {min($depth, $spread)}] 0] {
      switch $side {
        west {set x [expr {$kx0 - $w - $offset}]; set y $y0}
        east {set x [expr {$kx1 + $offset}]; set y $y0}
        south {set x $x0; set y [expr {$ky0 - $h - $offset}]}
        north {set x $x0; set y [expr {$ky1 + $offset}]}
      }
      set x [expr {max($ax0, min($x, $ax1 - $w))}]
      set y [expr {max($ay0, min($y, $ay1 - $h))}]
      lappend places [list $x $y $depth]
    }
  }
  return $places
}

# The nearest free place: the shallowest edge first, mirrored before flush; a place that
# lands on another keep-out is tried again from there once
proc free_place {keepouts allowed x0 y0 w h spread} {
  set best {}
  set best_distance -1
  set first [keepout_hit $keepouts $x0 $y0 [expr {$x0 + $w}] [expr {$y0 + $h}]]
  set candidates [lsort -integer -index 2 [places_beside $first $allowed $x0 $y0 $w $h $spread]]
  foreach step {1 2} {
    set next {}
    foreach place $candidates {
      lassign $place x y
      set hit [keepout_hit $keepouts $x $y [expr {$x + $w}] [expr {$y + $h}]]
      if {$hit == {}} {
        return [list $x $y]
      }
      lappend next {*}[places_beside $hit $allowed $x $y $w $h $spread]
    }
    set candidates [lsort -integer -index 2 $next]
  }
  return {}
}

set moved 0
set stuck 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getPlacementStatus] == "FIRM"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set w [expr {[$box xMax] - $x0}]
  set h [expr {[$box yMax] - $y0}]
  if {[keepout_hit $keepouts $x0 $y0 [expr {$x0 + $w}] [expr {$y0 + $h}]] == {}} {
    continue
  }

  # A fenced cell stays in its fence's first box
  set allowed $core_box
  set group [$inst getGroup]
  if {$group != "NULL" && [$group getRegion] != "NULL"} {
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set allowed [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
  }

  set place [free_place $keepouts $allowed $x0 $y0 $w $h $spread]
  if {$place == {}} {
    incr stuck
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  $inst setLocation [expr {$origin_x + [lindex $place 0] - $x0}] [expr {$origin_y + [lindex $place 1] - $y0}]
  incr moved
}
puts "Clear macros: $moved cells moved off a keep-out, $stuck left on one"

# Detailed placement keeps a fence's rows for its members alone, so a buffer that belongs
# to no partition joins the fence that holds its centre. The centre is first pulled into
# the core, because the port buffers sit on the die's edge, outside every fence.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax]))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax]))}]
  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
      break
    }
  }
}
puts "Clear macros: $joined cells of no partition joined the fence they lie in"
