# tmu_top, functional mode (ps, fF)

# Clocks, asynchronous to each other
create_clock -name clk_smp -period 888 [get_ports clk_smp]
create_clock -name clk_shd -period 1000 [get_ports clk_shd]
set_clock_uncertainty -setup 27 [get_clocks clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_shd]
set_clock_uncertainty -hold 8 [get_clocks {clk_smp clk_shd}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional operation: scan_en and scan_mode are low
# Both move only in test, between shift and capture at the shift clock, so they are held here.
# scan_shift times scan_en's tree to every scan flop, clock gate and slice, where it is left free.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Port budgets, from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set sampler [at_mean_arrival clk_smp]
set shader [at_mean_arrival clk_shd]

# Shader channel, west
set shader_inputs [get_ports {shd_req_valid shd_req_data[*] shd_rsp_ready}]
set shader_outputs [get_ports {shd_req_ready shd_rsp_valid shd_rsp_data[*]}]
set_input_delay {*}$shader -max 450 $shader_inputs
set_input_delay {*}$shader -min 0 $shader_inputs
set_output_delay {*}$shader -max 450 $shader_outputs
set_output_delay {*}$shader -min 0 $shader_outputs

# L2 request and fill, east
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*] l2_fill_ready}]
set_input_delay {*}$sampler -max 490 $l2_inputs
set_input_delay {*}$sampler -min 0 $l2_inputs
set_output_delay {*}$sampler -max 490 $l2_outputs
set_output_delay {*}$sampler -min 0 $l2_outputs

# Resets
# Both resets are asynchronous and reach only the clears of pulse catchers: rst_smp_n the south
# band's, rst_shd_n the south band's and the west column's. Everything after a catcher is timed
# on its clock. The port paths are bounded to one sampler period, with no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_smp_n rst_shd_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_shd_n}]

# Scan chains
# Chains 0 to 49 run on the sampler clock (the slices' forty and ten of the top's) and chains 50
# to 55 on the shader clock. Each port takes a quarter of its clock's period, as the others do.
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
set_input_delay {*}$sampler -max 222 [get_ports $sampler_scan_inputs]
set_input_delay {*}$sampler -min 0 [get_ports $sampler_scan_inputs]
set_output_delay {*}$sampler -max 222 [get_ports $sampler_scan_outputs]
set_output_delay {*}$sampler -min 0 [get_ports $sampler_scan_outputs]
set_input_delay {*}$shader -max 250 [get_ports $shader_scan_inputs]
set_input_delay {*}$shader -min 0 [get_ports $shader_scan_inputs]
set_output_delay {*}$shader -max 250 [get_ports $shader_scan_outputs]
set_output_delay {*}$shader -min 0 [get_ports $shader_scan_outputs]

# Crossings between the two clocks
source [file join [file dirname [info script]] tmu_top.crossings.sdc]
