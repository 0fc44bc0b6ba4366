source flow/lib/setup.tcl
load_database 4_place
read_sdc $func_sdc

# netlist and placement estimates under the names of the finished views
set views_dir $::env(VIEWS)/$block_name
file mkdir $views_dir
write_verilog $views_dir/6_final.v

# the estimate writes one file per corner, and both have the same wires
estimate_parasitics -placement -spef_file $views_dir/6_final.spef
file rename -force $views_dir/6_final_ss.spef $views_dir/6_final.spef
file delete $views_dir/6_final_ff.spef
