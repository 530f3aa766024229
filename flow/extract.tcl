# Parasitics of a routed stage's database, one SPEF for each corner. ASAP7 has one set of
# extraction rules, so the files differ only in name. The database is not written here,
# because extraction drops the router's patches.
source flow/setup.tcl
source flow/backend.tcl
set stage $::env(STAGE)
open_corners $build_dir/$stage.odb
extract_parasitics -ext_model_file $rcx_rules

# The date line is blanked, so that a stage whose stamp holds a SPEF runs again only when the
# parasitics change, not each time they are extracted
foreach corner $corner_names {
  set spef_file $build_dir/${stage}_$corner.spef
  write_spef $spef_file
  set channel [open $spef_file]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
    error "Extraction: $spef_file has no date line"
  }
  set channel [open $spef_file w]
  puts -nonewline $channel $text
  close $channel
}
