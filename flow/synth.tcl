# Synthesis of one level, mapped for delay at the slow corner
yosys -import
source flow/platform.tcl
source flow/$::env(DESIGN)/config.tcl

set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set slow_libraries [cell_libraries SS $vt_flavours]

# Cells and macros as black boxes
foreach lib [concat $slow_libraries $macro_libraries] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Hardened blocks as black boxes, from the ports of their own netlists
foreach {module netlist} $synth_blackboxes {
  read_verilog -lib $netlist
}

# RTL
set slang_args [list --top $design --ignore-assertions --keep-hierarchy]
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Modules kept whole, so that their cells keep the module's instance path.
# The front end names each elaborated module after its instance (module$path).
foreach module $synth_keep_modules {
  select -assert-mod-count 1 "$module\$*"
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Generic synthesis; the fast adders are Kogge-Stone and no full-adder map is used
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $extra_map
opt -purge
yosys rename -wire

# Flops from the first flavour's sequential library
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_library [lsearch -inline -glob $slow_libraries *SEQ_[lindex $vt_flavours 0]VT*]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# Logic mapped against the slow corner at the sampler period
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $slow_libraries {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc_delay.script -D $synth_period_ps {*}$liberty_args {*}$dont_use_args \
  -constr $out_dir/abc.constr

# Kept modules are flattened last. Their mapped cells get public names first, so that
# each carries its instance path (u_front.cell12) into the flat netlist.
foreach module $synth_keep_modules {
  yosys rename -enumerate -pattern cell% "$module\$*"
  setattr -mod -unset keep_hierarchy "$module\$*"
}
flatten

# Bits of each bus as wires of their own, sorted by name. splitnets creates them in the
# order of their memory addresses, and unsorted they put insbuf's buffers on other instance
# names from run to run. The clean-up then starts from the file in a process of its own.
splitnets
sort
write_rtlil $out_dir/synth_flat.il
