# One round of the route repair, in a session of its own (flow/route_repair.tcl runs it): the
# nets in the last route's violations, and those that an earlier attempt of this round found with
# a pin without access point, lose their wires and are routed again around every other wire.
# A router stopped by such a pin (DRT-1231) leaves its session unfit for another route, so this
# session then records the pin's net and ends with status 3, and the round is run again.
source flow/setup.tcl
source flow/backend.tcl
set round $::env(REPAIR_ROUND)
set repair_end_iteration $::env(REPAIR_END_ITERATION)
if {$round == 1} {
  set start_db $build_dir/eco.odb
  set start_report $build_dir/eco_drc.rpt
} else {
  set start_db $build_dir/route_repair_[expr {$round - 1}].odb
  set start_report $build_dir/route_repair_drc_[expr {$round - 1}].rpt
}
open_corners $start_db
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# A net by the name that a router message gives, whose brackets may be escaped
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
  }
  return $net
}

# Nets named as sources of the violations in a router report
proc report_nets {report_file} {
  set names [dict create]
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach source [lrange [split [string trim $line] " "] 1 end] {
      if {[string match "net:*" $source]} {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  close $report
  set nets {}
  foreach name [dict keys $names] {
    set net [find_net $name]
    if {$net == "NULL"} {
      error "Route repair: $report_file names net $name, which the database lacks"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets of the pins that the router's output names as having no access point
proc access_point_nets {output} {
  set block [ord::get_db_block]
  set nets {}
  foreach {line path} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set slash [string last / $path]
    set inst_name [string range $path 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst == "NULL"} {
      error "Route repair: the router names pin $path, whose instance the database lacks"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "Route repair: the router names pin $path, which has no net"
    }
    lappend nets [$iterm getNet]
  }
  return $nets
}

set nets [report_nets $start_report]
set access_file $build_dir/route_repair_access_$round.txt
set access_names {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_names [split [string trim [read $channel]] \n]
  close $channel
}
foreach name $access_names {
  set net [find_net $name]
  if {$net == "NULL"} {
    error "Route repair: $access_file names net $name, which the database lacks"
  }
  lappend nets $net
}

global_route -start_incremental
set removed [remove_wires $nets]
global_route -end_incremental
puts "Route repair: round $round, wires removed from $removed nets ([llength $access_names] for pin access)"

set round_report $build_dir/route_repair_drc_$round.rpt
proc route_attempt {} {
  global round_report repair_end_iteration
  detailed_route -output_drc $round_report -droute_end_iter $repair_end_iteration \
    -drc_report_iter_step 1 -verbose 1
}
set route_output ""
if {[catch {tee -variable route_output route_attempt} message]} {
  set more [access_point_nets $route_output]
  if {[llength $more] == 0} {
    error $message
  }
  set channel [open $access_file a]
  foreach net $more {
    if {[$net getName] in $access_names} {
      error "Route repair: [$net getName] has a pin without access point again"
    }
    puts "Route repair: round $round stopped ($message) on a pin of [$net getName]"
    puts $channel [$net getName]
  }
  close $channel
  exit 3
}

set violations [drt::detailed_route_num_drvs]
check_placement -verbose
global_connect
write_db $build_dir/route_repair_$round.odb
set channel [open $build_dir/route_repair_$round.summary w]
puts $channel "route_violations $violations"
close $channel
puts "Route repair: round $round ends with $violations violations"
