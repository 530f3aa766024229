# tmu_top crossings between clk_smp and clk_shd, read by every mode (ps)

# Each bound is one sampler period, the shorter of the two, and no crossing has a hold check.
# Registers are named as the flattened netlist names them. A bound ends on the synchronizer's D
# pin, so that scan_en, timed against clk_smp in scan shift, is not taken for a crossing.

# Request FIFO pointers
# The Gray write and read pointers each enter a two-flop synchronizer. The bound keeps the skew
# between a pointer's bits under one period of the capturing clock.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_shd] -to [get_pins u_front.u_request_read.u_write_pointer_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk_shd] -to [get_pins u_front.u_request_read.u_write_pointer_sync.stage1*/D]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_pins u_shader_side.u_request_write.u_read_pointer_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_shader_side.u_request_write.u_read_pointer_sync.stage1*/D]

# Request FIFO words
# The sampler side reads an entry only once the synchronized write pointer shows it written, at
# least two sampler edges after the entry was loaded, and the entry holds until it is read. The
# bound keeps the word's path within that time.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_shader_side.u_request_write.entry*] -to [get_clocks clk_smp]
set_false_path -hold -from [get_cells u_shader_side.u_request_write.entry*] -to [get_clocks clk_smp]

# Reorder buffer pointers
# The row words cross inside the two-clock register file. Outside it only the Gray write pointer
# goes to the shader side and the Gray read pointer comes back, each into a two-flop synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_pins u_shader_side.u_response_read.u_write_pointer_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_shader_side.u_response_read.u_write_pointer_sync.stage1*/D]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_shd] -to [get_pins u_front.u_dispatch.u_rob_read_pointer_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk_shd] -to [get_pins u_front.u_dispatch.u_rob_read_pointer_sync.stage1*/D]

# Sampler running flag
# The level from the reset sequence enters a two-flop synchronizer on the shader side. The reset
# sequence's hold-off counts this bound in the time that the shader ports take to close.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_pins u_shader_side.u_running_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_shader_side.u_running_sync.stage1*/D]
