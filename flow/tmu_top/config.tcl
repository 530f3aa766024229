# tmu_top settings by stage

# Synthesis: the slice is a hardened block, and the top's three partitions keep
# their hierarchy so that their cells can be fenced by instance path
set synth_period_ps 888
set slice_dir [file dirname $::env(BUILD_DIR)]/tmu_slice
set synth_blackboxes [list tmu_slice $slice_dir/synth.v]
set synth_keep_modules {tmu_shader_side tmu_front tmu_l2_side}

# Views of the routed slice. The top reads a copy of its LEF without the M6 obstruction and
# puts that obstruction back over each slice as its own, because global route also closes the
# layer above a macro's topmost obstruction: M7, the top's only layer over the slices (run 13).
set block_lefs [list $::env(BUILD_DIR)/tmu_slice_top.lef]
set block_obstruction_file $::env(BUILD_DIR)/tmu_slice_obstructions.tcl
set block_libraries [dict create \
  SS $slice_dir/tmu_slice_SS.lib TT $slice_dir/tmu_slice_TT.lib FF $slice_dir/tmu_slice_FF.lib]

# Notched die: the notch at the north-east corner holds no cells, wires, pins or supply
set die_width 440.856
set die_height 416.880
set notch_x 378.864
set notch_y 242.730
set core_margin 1.080
# Utilization of the top counts its own cells over the core that macros leave free
set utilization_basis free
set target_utilization_pct {10 50}

# Routing
set min_route_layer M2
set max_route_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
# M7 capacitance in fF/um for the estimates after placement. The platform's 0.147 is a fit to
# blocks where M7 is sparse. Over the south slices the north slices' buses fill M7 track by
# track, and run 28's extraction gave 0.27 to 0.31 fF/um on three such nets, whose slew the
# global-route estimates put at 60% of the extracted figure.
set layer_capacitance {M7 0.28}
# M7 closed in a strip inside each slice's west and east edges. M6 is closed over the slice, so
# an M7 track within 1 um of the edge has no way down, and run 28's router dropped via stacks
# from such tracks through the slice's own obstructions (12 shorts at u_slice1's east edge).
set slice_edge_m7_strip_um 1.0

# Slices R0 in a 2x2 grid with 11.88 um channels, above the south band and east of the west column.
# The band is 54.54 um tall. At 48.06 um the descriptor SRAM (46.8 um) left M6 alone for the
# about 700 nets that cross it at the band's west end, on about 630 tracks (run 17); the 6.48 um
# added above it carry about 300 more.
set slice_master tmu_slice
set slice_orient R0
set slice_places {u_slice0 {24.192 56.160} u_slice1 {201.312 56.160} u_slice2 {24.192 241.920} u_slice3 {201.312 241.920}}

# SRAMs: reorder buffer and descriptor table at the band's west end, staging in the back column.
# Every pin of these SRAMs is on one edge, west at R0. The two at the band's west end are
# mirrored so that their pins face the front logic east of them: R0, the descriptor SRAM's 521
# pins escaped west and came back over it on M6, the only layer across it, together with the
# shader side's request data, and the band's west end held half the overflow (run 15).
set sram_places {
  u_front.u_collector.u_rob_ram.u_ram {3.456 8.640 MY}
  u_front.u_descriptor_cache.u_descriptor_ram.u_ram {25.920 2.160 MY}
  u_l2_side.u_staging.u_staging_low.u_ram {397.872 58.320 R0}
  u_l2_side.u_staging.u_staging_high.u_ram {397.872 112.320 R0}
}
set macro_halo 2.0
set macro_orientations [dict create $slice_master $slice_orient]
foreach {name place} $sram_places {
  dict set macro_orientations $name [lindex $place 2]
}

# Fences by module instance: x0 y0 x1 y1. The west column holds the shader partition, the
# whole band the front, and the back column below the notch the L2 partition. A front fence
# on the band's west half alone was packed solid once the tree and hold buffers came in (run 11).
set place_fences 1
# The level's own logic, the reset synchronizers of the band and the slices, joins the band's fence
set own_logic_fence u_front
set fences {
  u_shader_side {1.080 56.160 23.328 415.800}
  u_front {1.080 1.080 366.120 55.620}
  u_l2_side {367.200 1.080 439.776 241.650}
}

# Pins: shader on the west edge, L2 on the east edge, all above 12% of the die height
set pin_floor_fraction 0.12
set clock_ports {clk_smp clk_shd}

# Power grid
set pdn_top_layer M9

# Placement. At 0.55 the placer packed the front into the band's middle at up to 78% of a 10 um
# bin while the band's east half stayed empty; 0.35 spreads it and took the placed stage from
# -142.2 to -2.1 ps (runs 19 and 22).
set place_density 0.35
set place_pad_sites 1
# The top's own cells fill about a fifth of its free area, so routability mode
# only costs time there (25 minutes of inflation rounds in the first run).
set place_routability 0
# A fence's density leaves its SRAMs out, and nothing keeps the timing-driven buffers off
# the slices. The buffers are dropped (repair puts them back after global placement), and
# every cell on a macro is mirrored off it, by at most 8 um, before each legalization.
set place_keep_resize_below_overflow 0
set place_clear_macros flow/tmu_top/clear_macros.tcl
# Registers on a slice pin's net stand under the pin after global placement, so that a north
# slice's net runs along the band and straight up on M7 over the south slice. Placed by wire
# length alone, u_slice3's dispatch registers sat at the foot of the channel between the south
# slices, and their nets went up that channel and along the 11.88 um channel between the slice
# rows, which overflowed and spilt over the slices (run 15).
set place_slice_registers flow/tmu_top/slice_registers.tcl
# A 4x buffer here drove the fill bus over the south slice to u_slice2's pins through 280 ps
# of wire at 840 ps slew (run 20).
set north_pin_buffer BUFx12f_ASAP7_75t_L
set north_pin_reach_um 100.0
set place_clear_spread 8.0
set tree_ports {scan_en}
set tree_group_size 24
set tree_buffer_cell BUFx4f_ASAP7_75t_L

# Scan: the top's own chains 40 to 55, ten for the sampler domain and six for the shader,
# in proportion to their flops (about 4,900 and 3,200 in the first run)
set scan_enable_port scan_en
set scan_chains {clk_smp 40 10 clk_shd 50 6}
set scan_max_length 1000
set sync_first_stage_pattern {*sync*stage1*}

# Clock tree: routed on M4 and above, SRAMs on the register tree. The slices are sinks of the
# tree with the insertion delay of their timing views. Clock wires are estimated with the
# platform's clock RC: estimated as M5, at 0.38 of its resistance, the long wires into the back
# column looked balanced, and the L2 port registers there came out 182 ps late (runs 20 and 22).
set min_clock_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# With -clk_nets a gated net gets no tree of its own, as in the slice. Each gate copy drives
# at most 16 registers beside it, and the two buffer levels that the builder put under each
# copy (2,193 buffers) clocked the gates 168 ps ahead of their registers (run 14).
# The builder takes the gate copies for macros, and left to itself it grouped them four at a
# time over up to 339 um (run 19); eight within 50 um keeps each group beside its registers.
set clock_tree_options {-sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 50 -repair_clock_nets -clk_nets {clk_smp clk_shd}}
# Leaves whose sinks are clocked more than this after the median get chains of their own
set late_leaf_tolerance_ps 40.0
# Clock gates split as in the slice; the fences are released after placement, so the copies fit
set clock_gate_group_size 16
set clock_gate_group_span 20.0
set clock_gate_master ICGx4_ASAP7_75t_L
set tree_macro_masters {fakeram7_64x256 fakeregfile_64x64}
# The slices' clock pins hang on chains of their own, tapped from the register tree where the
# slices' own insertion delay meets the top's registers
set tree_block_masters [list $slice_master]
set block_tap_buffer BUFx12f_ASAP7_75t_L
set block_tap_spacing_um 80.0
set block_tap_tolerance_ps 10.0
# The reorder buffer has a write and a read clock
set macro_clock_pins {clk wclk rclk}
# SRAM clock pins on taps of their own, 40 ps ahead of the registers, for their 50 ps data hold
set sram_clock_early_ps 40.0
set block_clock_pins {clk_smp}

# Registers on an early tap of a clock port's net, named by the output ports they drive: none.
# Sign-off counts port budgets from the mean register arrival and holds the registers on port
# paths within 30 ps of it, so the L2 port registers stay on the balanced tree.
set early_clock_ports {}
set early_clock_source clk_smp
set early_clock_buffer BUFx12f_ASAP7_75t_L

# Repair after the tree, in ps: the ECO's hold margin, and a wider one before detailed route
set setup_margin_ps 0
set hold_margin_ps 5
set hold_margin_early_ps 10
# The ECO's setup margin in ps and slew and capacitance margin in percent
set eco_setup_margin_ps 10
set eco_slew_margin_pct 5
# The ECO routes every signal wire again from the incremental global route's guides. With only
# the changed nets' wires removed (3,029 cells changed), the router still assigned tracks to every
# guide and met more violations in its first iteration than the first detailed route (run 19).
set eco_reroute all

# Global and detailed route. ASAP7 states no antenna rules and has no diode cell.
# M6 and M7 keep 10%: M6 is the only layer across the descriptor SRAM, which spans the band,
# and the shader side's request data must cross it (run 16)
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10}
set diode_cell ""
set route_end_iteration 64

# Fillers after routing, of every threshold flavour: the filler placer needs one for each implant
set fill_cells {}
foreach vt [concat $vt_flavours $vt_repair_flavours] {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
