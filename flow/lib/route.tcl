source flow/lib/setup.tcl
load_database 5_groute

# routing rules that served the global route only
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] in $detailed_route_cleared_rules} {
    $net setNonDefaultRule NULL
  }
}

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
