# Buffer tree for a high-fanout input port: its loads clustered by location, level by level.
# repair_design strings such a net as one long chain of buffers along its Steiner tree.
proc build_fanout_tree {port_name group_size buffer_master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master_name]
  set net [[$block findBTerm $port_name] getNet]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set count [llength $loads]
    if {$count <= $group_size} {
      break
    }

    # Columns by x, then groups by y within each column, each driven from its centre
    set groups [expr {($count + $group_size - 1) / $group_size}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    set buffers 0
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * $count / $columns}]
      set last [expr {($column + 1) * $count / $columns - 1}]
      set column_loads [lsort -integer -index 2 [lrange $loads $first $last]]
      for {set start 0} {$start < [llength $column_loads]} {incr start $group_size} {
        set group [lrange $column_loads $start [expr {$start + $group_size - 1}]]
        set name ${port_name}_tree${level}_$buffers
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set group_net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        set x 0
        set y 0
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $group_net
          incr x [lindex $load 1]
          incr y [lindex $load 2]
        }
        set size [llength $group]
        $buffer setLocation [expr {$x / $size}] [expr {$y / $size}]
        $buffer setPlacementStatus PLACED
        incr buffers
      }
    }
    puts "Fanout tree: $port_name level $level, $count loads in $buffers groups"
    incr level
  }
  global_connect
}
