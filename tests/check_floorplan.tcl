set block_name $::env(BLOCK)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_root/$block_name/4_place.odb"}]
set start_db [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$build_root/$block_name/2_floorplan.odb"}]

# targets
set target(subbank,utilization) 0.53
set target(subbank,utilization_tolerance) 0.01
set target(subbank,top_layer) M5
set target(subbank,supply_layer) M5
set target(subbank,chains) 4
set target(bank,top_layer) M7
set target(bank,supply_layer) M9
set target(bank,chains) 28
set target(bank,own_chains) {24 25 26 27}
set target(bank,channel) 12.0
set target(bank,aspect_ratio) 1.5
set target(bank,aspect_tolerance) 0.005
set target(bank,south_span) 230.0

set failures 0
proc result {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  return [[[ord::get_db] getTech] findLayer $name]
}

proc routing_level {name} {
  return [[layer_number $name] getRoutingLevel]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

# the die edge that a pin touches
proc pin_side {bterm die} {
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc signal_bterms {block} {
  set terms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend terms $bterm
    }
  }
  return $terms
}

# loads of a net, through repair and port buffers: scan inputs, block pins and ports
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock]} {
        lappend found [list block $inst $pin]
      } elseif {[string match BUF* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# a chain from its scan_in port, flop by flop, to a port or a block's scan input
proc trace_chain {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    return [list error "no port scan_in\[$index\]"]
  }
  set net [$port getNet]
  set length 0
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list error "[llength $loads] scan loads after $length flops" $flops]
    }
    lassign [lindex $loads 0] kind object pin
    if {$kind eq "port"} {
      return [list port $object $length $flops]
    }
    if {$kind eq "block"} {
      return [list block "[$object getName]/$pin" $length $flops]
    }
    if {[llength $flops] > 100000} {
      return [list error "chain does not end" $flops]
    }
    lappend flops [$object getName]
    incr length
    set net [[$object findITerm QN] getNet]
  }
}

proc check_settings {} {
  global block_name target build_root
  source flow/$block_name/setup.tcl
  result "routing layers" [expr {$max_routing_layer eq $target($block_name,top_layer) && $max_clock_layer eq $target($block_name,top_layer)}] \
    "flow routes signals to $max_routing_layer and clocks to $max_clock_layer, target $target($block_name,top_layer)"
  set own_chains [expr {$block_name eq "bank" ? [llength $target(bank,own_chains)] : $target(subbank,chains)}]
  result "chain setting" [expr {$scan_chains == $own_chains}] "flow stitches $scan_chains chains of its own, target $own_chains"
  if {$block_name eq "subbank"} {
    result "utilization setting" [expr {$utilization_target == $target(subbank,utilization)}] \
      "flow sizes the core for [expr {100 * $utilization_target}]%"
  }
  return [list $macro_halo_x $macro_halo_y]
}

proc check_layers {block} {
  global block_name target
  set top [routing_level $target($block_name,top_layer)]
  set supply [routing_level $target($block_name,supply_layer)]
  set high {}
  foreach bterm [signal_bterms $block] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  result "signal pin layers" [expr {![llength $high]}] \
    "[llength $high] signal pins above $target($block_name,top_layer)"
  set high 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply} {
          incr high
        }
      }
    }
  }
  result "supply layers" [expr {$high == 0}] \
    "$high supply shapes above $target($block_name,supply_layer)"
}

proc check_keepouts {block halo} {
  lassign $halo halo_x halo_y
  set dx [ord::microns_to_dbu $halo_x]
  set dy [ord::microns_to_dbu $halo_y]
  set core [$block getCoreArea]
  set rows_in 0
  set cells_in 0
  set macros 0
  set grown {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    lappend grown [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  foreach row [$block getRows] {
    set box [corners [$row getBBox]]
    foreach keepout $grown {
      if {[overlaps $box $keepout]} {
        incr rows_in
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [corners [$inst getBBox]]
    foreach keepout $grown {
      if {[overlaps $box $keepout]} {
        incr cells_in
      }
    }
  }
  result "keep-outs" [expr {$halo_x > 0 && $halo_y > 0 && $rows_in == 0 && $cells_in == 0}] \
    "halo $halo_x x $halo_y um around $macros macros, $rows_in rows and $cells_in cells inside"
}

proc check_chains {block} {
  global block_name target
  set scan_flops 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  set chained 0
  set complete 0
  set broken {}
  for {set index 0} {$index < $target($block_name,chains)} {incr index} {
    set trace [trace_chain $block $index]
    set kind [lindex $trace 0]
    if {$kind eq "port" && [lindex $trace 1] eq "scan_out\[$index\]" && [lindex $trace 2] > 0} {
      incr complete
      incr chained [lindex $trace 2]
    } elseif {$kind eq "block" && $block_name eq "bank" && [regexp {^u_subbank(\d)/scan_in\[(\d)\]$} [lindex $trace 1] -> subbank chain] \
        && 4 * $subbank + $chain == $index && [lindex $trace 2] == 0} {
      set out [[[$block findInst u_subbank$subbank] findITerm "scan_out\[$chain\]"] getNet]
      set loads [scan_loads $out]
      if {[llength $loads] == 1 && [lindex $loads 0] eq [list port "scan_out\[$index\]"]} {
        incr complete
      } else {
        lappend broken "$index (sub-bank output)"
      }
    } else {
      lappend broken "$index ([lrange $trace 0 2])"
    }
  }
  result "scan chains" [expr {$complete == $target($block_name,chains) && ![llength $broken]}] \
    "$complete of $target($block_name,chains) chains from scan_in to scan_out[expr {[llength $broken] ? ", broken: [join $broken {, }]" : ""}]"
  result "scan flops" [expr {$scan_flops > 0 && $chained == $scan_flops}] \
    "$chained of $scan_flops scan flops on the chains"
  set allowed [expr {$block_name eq "bank" ? 4 : 0}]
  result "plain flops" [expr {[llength $plain_flops] <= $allowed}] \
    "[llength $plain_flops] flops without scan (reset synchronizers allowed: $allowed)[expr {[llength $plain_flops] && [llength $plain_flops] <= 8 ? ": [join $plain_flops {, }]" : ""}]"
}

proc check_subbank {block} {
  global target start_db
  set die [$block getDieArea]

  # orientation: way A mirrored, way B as drawn
  set wrong {}
  set count 0
  set off_track {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_(data|check)_([ab])\d\.u_macro$} [$inst getName] -> kind way]} continue
    incr count
    set expected [expr {$way eq "a" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    # M4 pins at 48 nm from the origin, on the M4 tracks
    if {[[$inst getBBox] yMin] % 48 != 0} {
      lappend off_track [$inst getName]
    }
  }
  result "macro orientation" [expr {$count == 14 && ![llength $wrong]}] \
    "$count macros, wrong: [expr {[llength $wrong] ? [join $wrong {, }] : "none"}]"
  result "macro tracks" [expr {$count == 14 && ![llength $off_track]}] \
    "[llength $off_track] macros off the M4 track grid"

  # pins on the port edge
  set sides [dict create]
  foreach bterm [signal_bterms $block] {
    dict incr sides [pin_side $bterm $die]
  }
  result "pin sides" [expr {[dict keys $sides] eq "north"}] "pins by edge: $sides"

  # starting utilization, cells, taps and macros over the core
  if {![file exists $start_db]} {
    result "starting utilization" 0 "no floorplan database $start_db"
    return
  }
  set start [odb::dbDatabase_create]
  odb::read_db $start $start_db
  set start_block [[$start getChip] getBlock]
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$start_block getCoreArea]
  set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
  result "starting utilization" [expr {abs($utilization - $target(subbank,utilization)) <= $target(subbank,utilization_tolerance)}] \
    [format "%.2f%% at the floorplan, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
      [expr {100 * $target(subbank,utilization)}] [expr {100 * $target(subbank,utilization_tolerance)}]]
  odb::dbDatabase_destroy $start
}

proc check_bank {block} {
  global target
  set die [$block getDieArea]

  # outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result "outline" [expr {abs($aspect - $target(bank,aspect_ratio)) <= $target(bank,aspect_ratio) * $target(bank,aspect_tolerance)}] \
    [format "%.3f x %.3f um, width %.4f times the height" [um [$die dx]] [um [$die dy]] $aspect]

  # sub-banks: south row as drawn, north row mirrored, plain channels between
  set boxes [dict create]
  set wrong {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_subbank(\d)$} [$inst getName] -> index]} continue
    dict set boxes $index [$inst getBBox]
    set expected [expr {$index < 3 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result "sub-bank orientation" [expr {[dict size $boxes] == 6 && ![llength $wrong]}] \
    "[dict size $boxes] sub-banks, wrong: [expr {[llength $wrong] ? [join $wrong {, }] : "none"}]"
  if {[dict size $boxes] != 6} {
    return
  }
  set gaps {}
  foreach row {{0 1 2} {3 4 5}} {
    lassign $row west middle east
    lappend gaps [um [expr {[[dict get $boxes $middle] xMin] - [[dict get $boxes $west] xMax]}]]
    lappend gaps [um [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $middle] xMax]}]]
    lappend gaps [expr {2 * [um [expr {[[dict get $boxes $west] xMin] - [$die xMin]}]]}]
    lappend gaps [expr {2 * [um [expr {[$die xMax] - [[dict get $boxes $east] xMax]}]]}]
  }
  set worst [tcl::mathfunc::max {*}$gaps]
  set least [tcl::mathfunc::min {*}$gaps]
  result "channels" [expr {$worst <= $target(bank,channel) && $least >= 0}] \
    [format "channels %.3f to %.3f um, counting the edge strips twice for the abutting bank" $least $worst]

  # spine between the rows
  set spine_y0 [[dict get $boxes 1] yMax]
  set spine_y1 [[dict get $boxes 4] yMin]

  # pins by edge: requests, returns, AXI, clocks, resets and scan on the
  # south, mesh within the spine on the west and east, none on the north
  set misplaced {}
  set north 0
  set outside_spine 0
  set south_x {}
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    set side [pin_side $bterm $die]
    if {$side eq "north"} {
      incr north
    }
    switch -glob -- $name {
      mesh_east_in* - mesh_west_out* { set expected west }
      mesh_east_out* - mesh_west_in* { set expected east }
      default { set expected south }
    }
    if {$side ne $expected} {
      lappend misplaced "$name $side"
    }
    set box [pin_box $bterm]
    if {$expected eq "south" && $box ne ""} {
      lappend south_x [$box xMin] [$box xMax]
    }
    if {$expected ne "south" && $box ne "" && ([$box yMin] < $spine_y0 || [$box yMax] > $spine_y1)} {
      incr outside_spine
    }
  }
  result "pin sides" [expr {![llength $misplaced] && $north == 0}] \
    "[llength $misplaced] pins on the wrong edge[expr {[llength $misplaced] ? " ([join [lrange $misplaced 0 4] {, }])" : ""}], $north on the north edge"
  result "mesh pins in spine" [expr {$outside_spine == 0}] "$outside_spine mesh pins outside the spine's height"
  set span [um [expr {[tcl::mathfunc::max {*}$south_x] - [tcl::mathfunc::min {*}$south_x]}]]
  set centre [um [expr {([tcl::mathfunc::max {*}$south_x] + [tcl::mathfunc::min {*}$south_x]) / 2}]]
  set sb1 [dict get $boxes 1]
  set sb1_centre [um [expr {([$sb1 xMin] + [$sb1 xMax]) / 2}]]
  result "south pins" [expr {$span <= $target(bank,south_span) && abs($centre - $sb1_centre) < 10}] \
    [format "south pins across %.1f um centred at %.1f um, sb1 centred at %.1f um" $span $centre $sb1_centre]

  # mesh heights: bit i leaves at the height it entered
  set mismatch 0
  set bits 0
  foreach {in out} {mesh_east_in mesh_east_out mesh_west_in mesh_west_out} {
    foreach bterm [$block getBTerms] {
      if {![regexp "^${in}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} continue
      incr bits
      set partner [$block findBTerm "${out}\[$bit\]"]
      set a [pin_box $bterm]
      set b [expr {$partner eq "NULL" ? "" : [pin_box $partner]}]
      if {$a eq "" || $b eq "" || [$a yMin] != [$b yMin]} {
        incr mismatch
      }
    }
  }
  result "mesh heights" [expr {$bits == 576 && $mismatch == 0}] "$bits mesh inputs, $mismatch at another height than their output"

  # the sub-bank abstract routes and feeds on M5 at most, so M6 and M7 pass over it
  set master [[ord::get_db] findMaster subbank]
  set high 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [routing_level M5]} {
          incr high
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [routing_level M5]} {
      incr high
    }
  }
  result "sub-bank abstract layers" [expr {$high == 0}] "$high pin or obstruction shapes above M5"
}

if {![file exists $placed_db]} {
  result "database" 0 "no placed database $placed_db"
} elseif {[catch {
  read_db $placed_db
  set block [ord::get_db_block]
  puts "checking [$block getName] in $placed_db"
  set halo [check_settings]
  check_layers $block
  check_keepouts $block $halo
  check_chains $block
  check_$block_name $block
} message]} {
  result "check" 0 "could not run: $message"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
