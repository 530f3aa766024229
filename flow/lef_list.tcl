# LEF files of one level, for tools outside OpenROAD
source flow/platform.tcl
source flow/$::env(DESIGN)/config.tcl
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] " "]
