source flow/lib/setup.tcl
set stage $::env(STAGE)
load_database $stage

# extraction runs in a separate session because it drops the router's
# patches from the database that it reads
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
