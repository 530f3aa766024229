# tmu_top, scan shift mode (ps, fF)

# The shift clock drives both clock ports
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
create_clock -name clk_shd -period 10000 [get_ports clk_shd]
set_clock_uncertainty -setup 30 [get_clocks {clk_smp clk_shd}]
set_clock_uncertainty -hold 8 [get_clocks {clk_smp clk_shd}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test: scan_mode holds the pulse catchers' clears inactive. scan_en is left free, so that this
# mode times shift and capture and the enable's tree to every scan flop, clock gate and slice.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drive and load
# A flow that writes timing views sets writing_timing_views to 1, because write_timing_model
# would add the clock ports' driving cell to every arc.
if {!([info exists ::writing_timing_views] && $::writing_timing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets: a quarter of the shift period on every port
source /opt/signoff/sdc.tcl
set sampler [at_mean_arrival clk_smp]
set shader [at_mean_arrival clk_shd]

# Shader channel, west
set shader_inputs [get_ports {shd_req_valid shd_req_data[*] shd_rsp_ready}]
set shader_outputs [get_ports {shd_req_ready shd_rsp_valid shd_rsp_data[*]}]
set_input_delay {*}$shader -max 2500 $shader_inputs
set_input_delay {*}$shader -min 0 $shader_inputs
set_output_delay {*}$shader -max 2500 $shader_outputs
set_output_delay {*}$shader -min 0 $shader_outputs

# L2 ports and the scan enable
set sampler_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*] scan_en}]
set sampler_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*] l2_fill_ready}]
set_input_delay {*}$sampler -max 2500 $sampler_inputs
set_input_delay {*}$sampler -min 0 $sampler_inputs
set_output_delay {*}$sampler -max 2500 $sampler_outputs
set_output_delay {*}$sampler -min 0 $sampler_outputs

# Scan chains, each against its own clock port as in the functional mode: chains 0 to 49 on
# clk_smp and 50 to 55 on clk_shd. The two ports carry one shift clock, but the crossing check
# takes the two clocks apart, and a shader chain's scan_out against clk_smp read as a crossing.
set sampler_scan_inputs {}
set sampler_scan_outputs {}
set shader_scan_inputs {}
set shader_scan_outputs {}
for {set chain 0} {$chain < 56} {incr chain} {
  if {$chain < 50} {
    lappend sampler_scan_inputs scan_in\[$chain\]
    lappend sampler_scan_outputs scan_out\[$chain\]
  } else {
    lappend shader_scan_inputs scan_in\[$chain\]
    lappend shader_scan_outputs scan_out\[$chain\]
  }
}
set_input_delay {*}$sampler -max 2500 [get_ports $sampler_scan_inputs]
set_input_delay {*}$sampler -min 0 [get_ports $sampler_scan_inputs]
set_output_delay {*}$sampler -max 2500 [get_ports $sampler_scan_outputs]
set_output_delay {*}$sampler -min 0 [get_ports $sampler_scan_outputs]
set_input_delay {*}$shader -max 2500 [get_ports $shader_scan_inputs]
set_input_delay {*}$shader -min 0 [get_ports $shader_scan_inputs]
set_output_delay {*}$shader -max 2500 [get_ports $shader_scan_outputs]
set_output_delay {*}$shader -min 0 [get_ports $shader_scan_outputs]

# Resets
# Both resets are asynchronous in every mode. scan_mode blocks them here, so these bounds only
# keep the two modes alike.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_smp_n rst_shd_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_shd_n}]

# Crossings between the two clocks
# No shift path crosses between the clock ports, since no chain mixes domains. The functional
# crossings keep their bounds so that the skew between the two trees is not taken for a hold miss.
source [file join [file dirname [info script]] tmu_top.crossings.sdc]
