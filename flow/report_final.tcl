# Timing of the final database on its extracted parasitics, at both corners
source flow/setup.tcl
source flow/backend.tcl
open_corners $build_dir/final.odb
read_stage_parasitics final

sta::redirect_file_begin $build_dir/timing_final.rpt
foreach corner $backend_corners {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Timing summary of the final stage
set summary [open $build_dir/timing_final.summary w]
foreach corner $backend_corners {
  puts $summary [format "final_setup_wns_%s_ps %.1f" $corner [corner_slack $corner max]]
  puts $summary [format "final_hold_wns_%s_ps %.1f" $corner [corner_slack $corner min]]
}
puts $summary [format "final_setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "final_hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $summary "final_setup_failing [failing_endpoints max]"
puts $summary "final_hold_failing [failing_endpoints min]"
puts $summary "final_slew_violations [sta::max_slew_violation_count]"
puts $summary "final_capacitance_violations [sta::max_capacitance_violation_count]"
close $summary
