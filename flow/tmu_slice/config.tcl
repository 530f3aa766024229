# tmu_slice settings by stage

# Synthesis
set synth_period_ps 888
set synth_blackboxes {}
set synth_keep_modules {}

# Views of hardened blocks inside this level: none
set block_lefs {}
set block_libraries {SS {} TT {} FF {}}

# Die and rows: cells after the scan swap and macros fill just under 50% of the core at the start.
# The width plus an 11.88 um channel falls on the top's 0.432 um grid, the height plus one on its
# 2.16 um grid.
set die_width 165.240
set die_height 173.880
set core_margin 1.080
set utilization_basis core

# Routing
set min_route_layer M2
set max_route_layer M6
set pin_layer M5

# Texel banks in a row near the south edge, each with its lane to the west.
# Positions sit on a 0.432 um grid in x and 2.16 um in y, so that rows and
# the macros' M4 pins stay on their tracks.
set bank_master fakeram_256x128
set tag_master fakeram7_64x28
set bank_orient R0
set bank_pitch 40.608
set bank_y 10.800
set tag_orient R0
set tag_y 101.520
set macro_halo 2.0

# Pins by interface along the south edge; fill data quarter q sits under bank q
set clock_port clk_smp
set pin_min_spacing_tracks 2

# Power grid
set pdn_top_layer M6
set pdn_strap_pitch 5.4
set pdn_macro_strap_pitch 2.16

# Placement
set place_density 0.62
set place_pad_sites 1
set place_routability 1
set tree_ports {scan_en}
set tree_group_size 24
set tree_buffer_cell BUFx4f_ASAP7_75t_L

# Scan: chains of one domain only
set scan_enable_port scan_en
set scan_chains {clk_smp 0 10}
set scan_max_length 1000
set sync_first_stage_pattern {*sync*stage1*}
set macro_orientations [dict create $bank_master $bank_orient $tag_master $tag_orient]

# Clock tree: wires estimated on M5 and routed on M4 and above, SRAMs on the register tree
set min_clock_layer M4
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree_options {-sink_clustering_enable -balance_levels -repair_clock_nets -clk_nets clk_smp}
# Clock gates drive their registers directly, a copy for each group of nearby registers
set clock_gate_group_size 16
set clock_gate_group_span 20.0
set clock_gate_master ICGx4_ASAP7_75t_L
set tree_macro_masters [list $bank_master $tag_master]
set macro_clock_pins {clk}
set block_clock_pins {}
set tree_block_masters {}

# Repair after the tree, in ps. The hold margin covers flat timing at the top, 4 to 6 ps
# worse inside a block than alone. Before detailed route it is wider, since extracted hold at
# the fast corner came out 7 ps worse than on global-route parasitics, and every ECO
# repair costs a detailed route of the whole block (35 to 45 minutes).
set setup_margin_ps 0
set hold_margin_ps 5
set hold_margin_early_ps 10
# The ECO's setup margin in ps and slew and capacitance margin in percent. Its reroute of every
# signal wire cost 17.8 ps of setup in run 30, so 10 ps left the final database short.
set eco_setup_margin_ps 20
set eco_slew_margin_pct 5

# Global and detailed route. ASAP7 states no antenna rules and has no diode cell.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set diode_cell ""
set route_end_iteration 64

# Fillers after routing, of every threshold flavour: the filler placer needs one for each implant
set fill_cells {}
foreach vt [concat $vt_flavours $vt_repair_flavours] {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
