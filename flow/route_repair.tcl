# Route repair on the ECO's routed database, in rounds, each in a session of its own
# (flow/route_repair_round.tcl), until the router's check is clean or the rounds run out. A round
# that the router stops on a pin without access point runs again with that pin's net rerouted
# too, at most a few times. Only levels whose Makefile chain names this stage run it.
set build_dir $env(BUILD_DIR)
set design $env(DESIGN)

# Rounds, attempts of a round, and the router's end iteration in each round (passes count from 0
# and the end is inclusive). A level may set rounds and end_iteration in its own settings file.
set rounds 2
set attempts 4
set end_iteration 7
set settings flow/$design/route_repair_settings.tcl
if {[file exists $settings]} {
  source $settings
}

# Violations that a router report holds
proc report_violations {report_file} {
  set channel [open $report_file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

proc summary_value {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key (\\S+)\$" $text -> value]} {
    error "Route repair: $file has no $key"
  }
  return $value
}

foreach old [glob -nocomplain $build_dir/route_repair_*] {
  file delete $old
}
set summary [open $build_dir/route_repair.summary w]
puts $summary "stage route_repair"
if {![file exists $build_dir/eco_drc.rpt]} {
  error "Route repair: $build_dir/eco_drc.rpt is missing"
}
set violations [report_violations $build_dir/eco_drc.rpt]
puts "Route repair: the ECO's route left $violations violations"
puts $summary "eco_route_violations $violations"
set last $build_dir/eco.odb
set round 0
while {$violations > 0 && $round < $rounds} {
  incr round
  set done 0
  for {set attempt 1} {$attempt <= $attempts && !$done} {incr attempt} {
    set status 0
    if {[catch {exec env REPAIR_ROUND=$round REPAIR_END_ITERATION=$end_iteration \
                  openroad -no_init -exit flow/route_repair_round.tcl \
                  >> $build_dir/route_repair_round_$round.log 2>@1} message options]} {
      set code [dict get $options -errorcode]
      if {[lindex $code 0] != "CHILDSTATUS" || [lindex $code 2] != 3} {
        error "Route repair: round $round failed ($message), see route_repair_round_$round.log"
      }
      puts "Route repair: round $round attempt $attempt stopped on a pin without access point"
      continue
    }
    set done 1
  }
  if {!$done} {
    error "Route repair: round $round found a pin without access point in each of $attempts attempts"
  }
  set violations [summary_value $build_dir/route_repair_$round.summary route_violations]
  set last $build_dir/route_repair_$round.odb
  puts "Route repair: round $round ends with $violations violations"
  puts $summary "round_${round}_violations $violations"
  puts $summary "round_${round}_attempts [expr {$attempt - 1}]"
}
puts $summary "rounds $round"
puts $summary "route_violations $violations"
close $summary
file copy -force $last $build_dir/route_repair.odb
puts "Route repair: $violations route violations after $round rounds"
