# Netlist of one level from its flat mapped design
yosys -import
source flow/platform.tcl
source flow/$::env(DESIGN)/config.tcl

set out_dir $::env(BUILD_DIR)
set slow_libraries [cell_libraries SS $vt_flavours]

foreach lib [concat $slow_libraries $macro_libraries] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_rtlil $out_dir/synth_flat.il

# Tie cells and assignment buffers
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Reports and netlist
set stat_args {}
foreach lib [concat $slow_libraries $macro_libraries] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
