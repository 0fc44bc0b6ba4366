source flow/lib/setup.tcl
load_database 5_eco_groute
set design_block [ord::get_db_block]
set report $report_dir/5_eco.txt

# nets whose pins had no access point in an earlier attempt
# Destroying such a net's wires lets the router place its pins again, where
# the routed wires beside a new cell had left the pin no access.
set access_list $report_dir/5_eco_access.txt
set access_nets {}
if {[file exists $access_list]} {
  set channel [open $access_list]
  foreach line [split [read $channel] "\n"] {
    set pin [string trim $line]
    if {$pin eq ""} continue
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$design_block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$design_block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco_route: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: no net at $pin" }
    set net [$iterm getNet]
    dict set access_nets [$net getName] $net
  }
  close $channel
}
dict for {name net} $access_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# nets without wires
set unrouted 0
foreach net [$design_block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

# detailed route of the unrouted nets; with none the routed wires stand as
# they are, with the route stage's markers
set drc_report $report_dir/5_eco_drc.rpt
file delete $drc_report
if {$unrouted > 0} {
  detailed_route -output_drc $drc_report -verbose 1 {*}$detailed_route_options
} else {
  foreach previous {5_eco_drc_previous.rpt 5_route_drc.rpt} {
    if {[file exists $report_dir/$previous]} {
      file copy -force $report_dir/$previous $drc_report
      break
    }
  }
}
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
}
set channel [open $report a]
puts $channel "nets routed in the ECO's detailed route: $unrouted, [dict size $access_nets] of them for pins without access"
puts $channel "detailed route violations after the ECO: $violations"
close $channel

write_db $build_dir/5_eco.odb
