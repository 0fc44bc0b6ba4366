source flow/lib/setup.tcl
load_database 5_eco
source flow/$block_name/clock.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# hand-off database, DEF and netlist
# these are written ahead of extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}] $build_dir/6_final.v
if {$write_abstract} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block_name.lef
}

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# the SPEF is read back because the timer takes the extracted wires only
# from it, and without it reported the unannotated netlist
read_spef $build_dir/6_final.spef

# reports on the extracted wires
set report $report_dir/6_final.txt
file delete $report
report_design_area >> $report
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
