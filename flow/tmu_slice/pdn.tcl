# tmu_slice power grid: M1 and M2 rails, M5 and M6 straps, M6 as the block's supply pins
source flow/setup.tcl
open_stage $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins $pdn_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: denser M5 straps across their M4 rails, joined to the M6 straps
define_pdn_grid -name sram -macro -cells [list $bank_master $tag_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_macro_strap_pitch -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_supplies -floorplanning

report_stage pdn
write_db $build_dir/pdn.odb
