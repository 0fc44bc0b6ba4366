source flow/lib/setup.tcl
load_database 5_groute

# fill ahead of routing, so that the router sees the decaps' rails
set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fill_masters
check_placement -verbose
global_connect

# detailed route
set drc_report $report_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
}
set report [open $report_dir/5_route.txt w]
puts $report "detailed route violations: $violations"
close $report

write_db $build_dir/5_route.odb
