source flow/lib/setup.tcl
load_database 5_groute

# fill goes in ahead of routing so that the router sees the decap rails
place_fill

# detailed route
set drc_report $report_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$detailed_route_options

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
