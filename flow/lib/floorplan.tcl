source flow/lib/setup.tcl
load_netlist

# scan flops are swapped in ahead of the floorplan so that its utilization
# counts them
source flow/lib/scan_replace.tcl

source flow/$block_name/floorplan.tcl

# starting utilization
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "core area %.1f um2, cells and macros %.1f um2, utilization %.2f%%" \
  $core_area $cell_area [expr {100.0 * $cell_area / $core_area}]]
close $report
report_design_area

write_db $build_dir/2_floorplan.odb
