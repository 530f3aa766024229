# Parasitics of a routed stage's database, one SPEF for each corner. ASAP7 has one set of
# extraction rules, so the files differ only in name. The database is not written here,
# because extraction drops the router's patches.
source flow/setup.tcl
source flow/backend.tcl
set stage $::env(STAGE)
open_corners $build_dir/$stage.odb
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corner_names {
  write_spef $build_dir/${stage}_$corner.spef
}
