# tmu_slice, scan shift mode (ps, fF)

# Shift clock on the sampler clock port
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
foreach macro {fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drive and load, with the driving cell left out for timing views as in functional mode
if {!([info exists ::writing_timing_views] && $::writing_timing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets: a quarter of the shift period on every port
source /opt/signoff/sdc.tcl
set sampler [at_mean_arrival clk_smp]
set_input_delay {*}$sampler -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$sampler -min 0 [all_inputs -no_clocks]
set_output_delay {*}$sampler -max 2500 [all_outputs]
set_output_delay {*}$sampler -min 0 [all_outputs]

# Scan ports
# scan_en is left free, so that this mode times shift, capture and the enable's tree between
# them. The scan ports lead straight to the top's, so half the period replaces the quarter above
# for them: the top's own quarter at its ports and its wire to the slice.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$sampler -max 5000 $scan_inputs
set_input_delay {*}$sampler -min 0 $scan_inputs
set_output_delay {*}$sampler -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$sampler -min 0 [get_ports scan_out[*]]
