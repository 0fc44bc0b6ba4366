source flow/lib/setup.tcl
load_database 2_floorplan

source flow/$block_name/pdn.tcl

# supply connections and grid check
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
