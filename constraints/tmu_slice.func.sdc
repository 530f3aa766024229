# tmu_slice, functional mode (ps, fF)

# Sampler clock
create_clock -name clk_smp -period 888 [get_ports clk_smp]
set_clock_uncertainty -setup 27 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional operation: scan_en is low
# scan_en moves only between shift and capture at the shift clock, so it is held here. Its tree
# to every scan flop and clock gate is timed in scan_shift, where it is left free.
set_case_analysis 0 [get_ports scan_en]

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

# Drive and load
# A flow that writes the slice's timing views sets writing_timing_views to 1, because
# write_timing_model would add the clock port's driving cell to every arc.
if {!([info exists ::writing_timing_views] && $::writing_timing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the slice's registers. Every port path runs from
# a register in the slice to one in the top within a cycle, and each delay below is the top's
# share of it, which covers up to about 400 um of top-level wire to the far slice.
source /opt/signoff/sdc.tcl
set sampler [at_mean_arrival clk_smp]

# Pixels and results, to and from the south band
set pixel_inputs [get_ports -filter "direction == input" {px_* res_credit}]
set pixel_outputs [get_ports {px_credit res_valid res_data[*] res_row[*]}]
set_input_delay {*}$sampler -max 500 $pixel_inputs
set_input_delay {*}$sampler -min 0 $pixel_inputs
set_output_delay {*}$sampler -max 450 $pixel_outputs
set_output_delay {*}$sampler -min 0 $pixel_outputs

# Misses and fill requests, to and from the east column
set back_inputs [get_ports miss_credit]
set back_outputs [get_ports {miss_valid miss_addr[*] miss_entry[*] fill_req_valid fill_req_entry[*]}]
set_input_delay {*}$sampler -max 500 $back_inputs
set_input_delay {*}$sampler -min 0 $back_inputs
set_output_delay {*}$sampler -max 450 $back_outputs
set_output_delay {*}$sampler -min 0 $back_outputs

# Fill bus and landed notices, broadcast from the east column to all four slices
set fill_inputs [get_ports {fill_landed_valid fill_landed_entry[*] fill_valid fill_entry[*] fill_data[*]}]
set_input_delay {*}$sampler -max 540 $fill_inputs
set_input_delay {*}$sampler -min 0 $fill_inputs

# Reset, from the reset sequence's register in the south band
# The top's reset port is asynchronous and reaches only its pulse catchers, so the slice's reset is
# a register output on the sampler clock, and its delay is the top's share like the pixels'.
set_input_delay {*}$sampler -max 420 [get_ports rst_smp_n]
set_input_delay {*}$sampler -min 0 [get_ports rst_smp_n]

# Scan chains
# A chain's ports lead straight to the top's scan ports, so their delays count the top's own
# port budget (a quarter of the period) and its wire to the slice.
set_input_delay {*}$sampler -max 444 [get_ports scan_in[*]]
set_input_delay {*}$sampler -min 0 [get_ports scan_in[*]]
set_output_delay {*}$sampler -max 444 [get_ports scan_out[*]]
set_output_delay {*}$sampler -min 0 [get_ports scan_out[*]]
