source flow/lib/setup.tcl
load_database 4_place

# SDF cells are kept out of synthesis only and may be resized from here on
set dont_use_cells [lsearch -all -inline -not $dont_use_cells SDF*]
unset_dont_use [get_lib_cells SDF*]
read_sdc $func_sdc

# stitched chains and port buffers
# the stitch's wires get their first electrical repair here, because the
# netlist that this session read holds its odb edits. scan_en is freed, as
# in placement, to repair its buffers and the chains' hold paths too.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
detailed_placement

# macro clock pins off the tree
source flow/$block_name/clock.tcl
clock_off_tree

# register tree
# dummy loads are off because the tree builder found no master for their
# inverter (CTS-0118)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load {*}$clock_tree_options
set_propagated_clock [all_clocks]
clock_on_tree
repair_clock_nets
detailed_placement
global_connect

# the constraints are read again with the tree built, because the port
# budgets count from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# timing repair, LVT first
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $report_dir/5_cts.txt
file delete $report
report_design_area >> $report
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_clock_min_period >> $report
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set cells [get_cells *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set channel [open $report a]
puts $channel "SLVT cells: [llength $slvt] of [llength $cells]"
close $channel

write_db $build_dir/5_cts.odb
