source flow/lib/setup.tcl
load_database 5_cts

# SDF cells are kept out of synthesis only and may be resized from here on
set dont_use_cells [lsearch -all -inline -not $dont_use_cells SDF*]
unset_dont_use [get_lib_cells SDF*]
source flow/$block_name/clock.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# capacity kept for pin access and vias
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# global route
# a congested result is kept for its map and fails the stage at the end
set congestion_report $report_dir/5_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose {*}$groute_options
estimate_parasitics -global_routing

# repair on the global route
# the repair runs where the block's setup sets groute_repair. The top's wires
# across the sub-bank rows and along the spine come out longer than placement
# estimates them, which left 314 slew misses and took setup from -185 ps
# after the tree to -319 ps here in run pdb3. The design is routed again from
# scratch after the repair, because an incremental route inside it stopped
# with GRT-0229 (edge usage 65535 against 3400) at the start of the second
# setup pass in run pdb4.
if {$groute_repair} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "groute: before repair setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
  repair_design
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $dont_use_cells]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  detailed_placement
  check_placement -verbose

  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -allow_congestion -verbose {*}$groute_options
  estimate_parasitics -global_routing
}

# overflow from the congestion report
set overflow 0
set gcells 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
    incr overflow $count
    incr gcells
  }
  close $channel
}
set report $report_dir/5_groute.txt
set channel [open $report w]
puts $channel "global route overflow: $overflow in $gcells gcells"
close $channel

# no antenna repair, because the kit's LEFs carry no antenna rules
check_placement -verbose

# reports
report_design_area >> $report
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes ff -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build_dir/5_groute.odb
write_guides $build_dir/5_groute.guide

# layout and congestion pictures
# these are drawn offscreen in this session because it holds the router's
# usage
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  source flow/lib/images.tcl
  gui::hide
} false
if {$overflow > 0} {
  error "global route left an overflow of $overflow in $gcells gcells, see $congestion_report"
}
