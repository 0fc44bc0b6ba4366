source flow/lib/setup.tcl

# round 1 repairs the route, round 2 the first round's own route
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set routed_stage [expr {$round == 1 ? "5_route" : "5_eco"}]
load_database $routed_stage
source flow/$block_name/clock.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set design_block [ord::get_db_block]

# routed parasitics, extracted in a separate session
read_spef $build_dir/$routed_stage.spef

set report $report_dir/5_eco.txt
set channel [open $report [expr {$round == 1 ? "w" : "a"}]]
puts $channel "round $round, before the ECO, on the routed wires"
close $channel
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# cells as routed
remove_fillers
set routed_cells {}
foreach inst [$design_block getInsts] {
  dict set routed_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# block ECO on the routed wires
global_route -start_incremental
source flow/$block_name/eco.tcl

# all but the new and resized cells are locked while the placement is
# legalized, because the nets of each moved cell are routed again
set locked {}
foreach inst [$design_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[lindex [dict get $routed_cells $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new, moved and resized cells
# new cells are counted from the database because repair_timing -hold
# resets its buffer count whenever it backs a buffer out, and RSZ-0032 then
# reports only the buffers since the last one backed out
set changed {}
set new_cells 0
set moved_cells 0
set resized_cells 0
set row_cells {}
foreach inst [$design_block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list [$inst getLocation] $master [$inst getOrient]]
  if {![dict exists $routed_cells $name]} {
    incr new_cells
  } elseif {[lindex [dict get $routed_cells $name] 1] ne $master} {
    incr resized_cells
  } elseif {[dict get $routed_cells $name] ne $now} {
    incr moved_cells
  } else {
    if {[string match CORE* [[$inst getMaster] getType]]} {
      set box [$inst getBBox]
      dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    continue
  }
  lappend changed $inst
}

# unchanged neighbours of changed cells
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach row [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $row_cells $row]} continue
    foreach cell [dict get $row_cells $row] {
      lassign $cell left right other
      if {$right >= [$box xMin] && $left <= [$box xMax]} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}

# nets routed again
# the signal nets of the neighbours are routed again with those of the
# changed cells, because with their wires kept the router stopped in its
# third iteration with DRT-1231 on the pin of an untouched net beside a new
# hold buffer. The neighbours' clock nets keep their wires to hold the
# tree's latencies.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
set changed_nets [dict size $rerouted]
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set rerouted [$net getName] $net
  }
}

# nets at the route's remaining markers
# they are routed again with the others, from scratch around the routed
# wires, because the detailed route's last passes repair such nets in place
# and in run s15 kept over 200 markers in two corners for many passes. With
# them go, from the second round on, the signal nets whose wires pass within
# a micron of a marker, so that the router has room to lay the spot out
# anew: in run s20b the marker nets alone came back to 94 markers at the
# same corners, and a second round with the nets near them (1,405) left 28
# (run s20x). In the first round the near nets of the route's 75 markers
# (1,271) overflowed the incremental global route (GRT-0232, run s22).
set marker_nets 0
set windows 0
set marker_report $report_dir/5_route_drc.rpt
file delete $report_dir/5_eco_drc_previous.rpt
if {$round > 1} {
  file rename -force $report_dir/5_eco_drc.rpt $report_dir/5_eco_drc_previous.rpt
  set marker_report $report_dir/5_eco_drc_previous.rpt
}
if {[file exists $marker_report]} {
  set channel [open $marker_report]
  set markers [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$design_block findNet $name]
    if {$net eq "NULL"} {
      set net [$design_block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] $net
    incr marker_nets
  }
  # micron bins within a micron of each marker
  set bin [ord::microns_to_dbu 1.0]
  set near_bins {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $markers] {
    incr windows
    for {set i [expr {int(floor($x0)) - 1}]} {$i <= int(floor($x1)) + 1} {incr i} {
      for {set j [expr {int(floor($y0)) - 1}]} {$j <= int(floor($y1)) + 1} {incr j} {
        dict set near_bins $i,$j 1
      }
    }
  }
  if {$round > 1 && [dict size $near_bins] > 0} {
    set decoder [odb::dbWireDecoder]
    foreach net [$design_block getNets] {
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $rerouted [$net getName]]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      # each segment's bins, from the path points of the wire
      $decoder begin $wire
      set found 0
      set last {}
      while {!$found && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        # a path, a junction or a short starts a new run of points
        if {$op <= $odb::dbWireDecoder_VWIRE} {
          set last {}
          continue
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
        set point [$decoder getPoint]
        if {$last eq {}} {
          set last $point
        }
        set i0 [expr {min([lindex $last 0], [lindex $point 0]) / $bin}]
        set i1 [expr {max([lindex $last 0], [lindex $point 0]) / $bin}]
        set j0 [expr {min([lindex $last 1], [lindex $point 1]) / $bin}]
        set j1 [expr {max([lindex $last 1], [lindex $point 1]) / $bin}]
        for {set i $i0} {!$found && $i <= $i1} {incr i} {
          for {set j $j0} {$j <= $j1} {incr j} {
            if {[dict exists $near_bins $i,$j]} {
              set found 1
              break
            }
          }
        }
        set last $point
      }
      if {$found} {
        dict set rerouted [$net getName] $net
        incr marker_nets
      }
    }
  }
}

# most wires destroyed here are the neighbours', because the resizer has
# already dropped the wires of the nets that it reconnected
set destroyed 0
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set channel [open $report a]
puts $channel "cells before the ECO: [dict size $routed_cells], after: [llength [$design_block getInsts]]"
puts $channel "new cells: $new_cells, moved: $moved_cells, resized: $resized_cells, unchanged neighbours: [dict size $neighbours]"
puts $channel "nets routed again: [dict size $rerouted], $changed_nets of them on changed cells and $marker_nets more at or near the route's $windows markers; wires destroyed: $destroyed"
close $channel
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# decaps and fillers
place_fill

# the detailed route runs in sessions of its own (eco_route.sh), since the
# router ends the session when it finds a pin without an access point
write_db $build_dir/5_eco_groute.odb
