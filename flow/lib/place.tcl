source flow/lib/setup.tcl
load_database 3_pdn
read_sdc $func_sdc

# port buffers
buffer_ports

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# electrical repair in LVT
# SLVT is left to timing repair. The repair runs ahead of the stitch because
# repair_design crashed (dbModITerm::getParent) on the network that the
# stitch's odb edits leave in this session. scan_en is freed from its case
# analysis for the repair, because it drives each scan flop's SE and
# switches in shift mode. Held, it was left unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
set_case_analysis 0 [get_ports scan_en]

# scan chains by location
source flow/lib/scan_stitch.tcl

# supplies of repair buffers
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report $report_dir/4_place.txt
file delete $report
report_design_area >> $report
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes ff -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set cells [get_cells *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set channel [open $report a]
puts $channel "SLVT cells: [llength $slvt] of [llength $cells]"
close $channel

write_db $build_dir/4_place.odb
if {$write_abstract} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block_name.lef
}
