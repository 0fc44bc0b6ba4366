set design_block [ord::get_db_block]

# outline from the sub-bank abstract
# three columns of sub-banks with plain channels set the width, the height is
# the width over 1.5, and the spine takes what the two rows and the south
# band leave of the height
set subbank_master [[ord::get_db] findMaster subbank]
set subbank_width [ord::dbu_to_microns [$subbank_master getWidth]]
set subbank_height [ord::dbu_to_microns [$subbank_master getHeight]]

# columns step on the M5 track pitch to keep the pins of each copy on track
set track_pitch 0.048
set column_step [expr {floor(($subbank_width + $channel_width) / $track_pitch) * $track_pitch}]
set column_x0 [expr {ceil($edge_margin / $track_pitch) * $track_pitch}]
set die_width [expr {2 * $column_x0 + 2 * $column_step + $subbank_width}]
set row_height 0.27
set die_height [expr {round($die_width / $aspect_ratio / $row_height) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# sub-banks around the spine, the north row mirrored so that each port edge
# faces it
set south_y [expr {ceil($south_band / $track_pitch) * $track_pitch}]
set north_y [expr {floor(($die_height - $core_margin - $subbank_height) / $track_pitch) * $track_pitch}]
set spine_y0 [expr {$south_y + $subbank_height}]
set spine_y1 $north_y
set spine_height [expr {$spine_y1 - $spine_y0}]
if {$spine_height < $min_spine} {
  error [format "spine of %.2f um is under %.2f um" $spine_height $min_spine]
}
set placed 0
foreach inst [$design_block getInsts] {
  if {[[$inst getMaster] getName] ne "subbank"} continue
  if {![regexp {^u_subbank([0-5])$} [$inst getName] -> index]} {
    error "sub-bank [$inst getName] has no slot in the floorplan"
  }
  set column [expr {$index % 3}]
  set x [expr {$column_x0 + $column * $column_step}]
  if {$index < 3} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 6} {
  error "placed $placed sub-banks, expected 6"
}
insert_taps

# mesh pin heights
# eastbound and westbound bit i take neighbouring M6 tracks at the same
# heights on both edges, with the group centred in the spine. Under each M8
# strap over the group a gap of free tracks is kept for the grid's via
# stacks, and the two straps of a pair are one strap width and one spacing
# apart. flow/bank/pdn.tcl finds the gaps from these pins.
set m6_pitch 0.064
set m6_offset 0.016
set mesh_bits [llength [get_ports mesh_east_in*]]
set band_tracks [expr {2 * $mesh_bits + 2 * $mesh_strap_pairs * $mesh_gap_tracks}]
set pair_tracks [expr {round(($mesh_strap_width + $mesh_strap_spacing) / $m6_pitch)}]
set gap_starts {}
for {set pair 1} {$pair <= $mesh_strap_pairs} {incr pair} {
  set first [expr {round($pair * $band_tracks / ($mesh_strap_pairs + 1.0) - ($pair_tracks + $mesh_gap_tracks) / 2.0)}]
  lappend gap_starts $first [expr {$first + $pair_tracks}]
}
set mesh_tracks {}
for {set track 0} {$track < $band_tracks} {incr track} {
  set free 1
  foreach first $gap_starts {
    if {$track >= $first && $track < $first + $mesh_gap_tracks} {
      set free 0
    }
  }
  if {$free} {
    lappend mesh_tracks $track
  }
}
if {[llength $mesh_tracks] != 2 * $mesh_bits} {
  error "mesh band holds [llength $mesh_tracks] tracks for [expr {2 * $mesh_bits}] pins"
}
set band_span [expr {($band_tracks - 1) * $m6_pitch}]
set mesh_y0 [expr {$m6_offset + round((($spine_y0 + $spine_y1 - $band_span) / 2 - $m6_offset) / $m6_pitch) * $m6_pitch}]
set table [open $report_dir/mesh_pins.tsv w]
puts $table "bit\teastbound_um\twestbound_um"
set east_heights {}
set west_heights {}
for {set bit 0} {$bit < $mesh_bits} {incr bit} {
  set east_y [expr {$mesh_y0 + [lindex $mesh_tracks [expr {2 * $bit}]] * $m6_pitch}]
  set west_y [expr {$mesh_y0 + [lindex $mesh_tracks [expr {2 * $bit + 1}]] * $m6_pitch}]
  lappend east_heights $east_y
  lappend west_heights $west_y
  place_pin -pin_name "mesh_east_in\[$bit\]" -layer $mesh_pin_layer -location [list 0 $east_y] \
    -pin_size {0.256 0.032} -placed_status -force_to_die_boundary
  place_pin -pin_name "mesh_east_out\[$bit\]" -layer $mesh_pin_layer -location [list $die_width $east_y] \
    -pin_size {0.256 0.032} -placed_status -force_to_die_boundary
  place_pin -pin_name "mesh_west_in\[$bit\]" -layer $mesh_pin_layer -location [list $die_width $west_y] \
    -pin_size {0.256 0.032} -placed_status -force_to_die_boundary
  place_pin -pin_name "mesh_west_out\[$bit\]" -layer $mesh_pin_layer -location [list 0 $west_y] \
    -pin_size {0.256 0.032} -placed_status -force_to_die_boundary
  puts $table [format "%d\t%.3f\t%.3f" $bit $east_y $west_y]
}
close $table

# mesh station and repeaters
# the station flops of each direction stand in a column near the bank's
# centre, where the input side (372 ps after the 490 ps budget) and the
# output side (417 ps less clock-to-output) balance. Each column stands
# mesh_offset um from the centre toward its input edge, because the input
# side also loses about 60 ps of derate on the clock, with the budget's
# reference register timed late and the station flop early.
set core_x0 [ord::dbu_to_microns [[$design_block getCoreArea] xMin]]
set core_x1 [ord::dbu_to_microns [[$design_block getCoreArea] xMax]]
set bank_centre [expr {($core_x0 + $core_x1) / 2}]
set row_lists [dict create]
foreach row [$design_block getRows] {
  dict lappend row_lists [[$row getBBox] yMin] $row
}
set site_width [[[lindex [$design_block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$design_block getRows] 0] getSite] getHeight]
foreach inst [$design_block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set site [expr {[$box xMin] / $site_width}]} {$site < [$box xMax] / $site_width} {incr site} {
      set occupied([$box yMin],$site) 1
    }
  }
}

# firm placement on the free sites nearest to (x, y)
# the search runs outward from x up to max_shift um in the row that holds y,
# then in the next rows by distance up to max_rows. A footprint (um) books
# more sites than the cell takes.
proc place_firm {inst x y {max_shift 21.6} {max_rows 1} {footprint 0}} {
  global occupied site_width site_height
  set dbu_y [ord::microns_to_dbu $y]
  set centre [expr {round([ord::microns_to_dbu $x] / double($site_width))}]
  set rows {}
  foreach row_y [dict keys $::row_lists] {
    lappend rows [list [expr {abs($row_y + $site_height / 2 - $dbu_y)}] $row_y]
  }
  set width [expr {max([[$inst getMaster] getWidth], [ord::microns_to_dbu $footprint])}]
  set sites [expr {int(ceil($width / double($site_width)))}]
  set steps [expr {round([ord::microns_to_dbu $max_shift] / double($site_width))}]
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$max_rows - 1}]] {
    set row_y [lindex $entry 1]
    for {set step 0} {$step <= $steps} {incr step} {
      foreach first [list [expr {$centre - $sites / 2 + $step}] [expr {$centre - $sites / 2 - $step}]] {
        set row_found {}
        foreach row [dict get $::row_lists $row_y] {
          set box [$row getBBox]
          if {$first * $site_width >= [$box xMin] && ($first + $sites) * $site_width <= [$box xMax]} {
            set row_found $row
          }
        }
        if {$row_found eq ""} continue
        set clear 1
        for {set site $first} {$site < $first + $sites} {incr site} {
          if {[info exists occupied($row_y,$site)]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        for {set site $first} {$site < $first + $sites} {incr site} {
          set occupied($row_y,$site) 1
        }
        $inst setOrient [$row_found getOrient]
        $inst setLocation [expr {$first * $site_width}] $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site for [$inst getName] near ($x, $y)"
}

# buffer between a net's driver and all its loads, under the given name
proc insert_repeater {net name {cell {}}} {
  if {$cell eq ""} {
    set cell $::mesh_repeater
  }
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
    -buffer_name $name -net_name ${name}_net]]
  $inst rename $name
  return $inst
}

proc net_of_port {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# one chain per bit and direction
# each chain runs from the input pin through repeaters to the flop and its
# output inverter, then through repeaters to the output pin. Repeaters stand
# at a fixed pitch on each side of a flop, each on its bit's row, the first
# and last at the edge pins. All are placed firm here and their nets are
# kept from repair, so that placement and repair build the rest of the spine
# around them. The flops of successive bits step across mesh_flop_stagger
# places of mesh_flop_footprint each to spread their pins over several
# gcells. With the flops side by side in one column, the two columns took
# 1,839 of the 2,072 overflow of a first global route pass.
set mesh_cells {}
set inverter_master [[ord::get_db] findMaster $mesh_inverter]
set flop_master [[ord::get_db] findMaster $mesh_flop]
foreach direction {east west} {
  set in_edge [expr {$direction eq "east" ? $core_x0 : $core_x1}]
  set out_edge [expr {$direction eq "east" ? $core_x1 : $core_x0}]
  set flop_x [expr {$direction eq "east" ? $bank_centre - $mesh_offset : $bank_centre + $mesh_offset}]
  set in_step [expr {($flop_x - $in_edge) / $mesh_segments}]
  set out_step [expr {($out_edge - $flop_x) / $mesh_segments}]
  set heights [expr {$direction eq "east" ? $east_heights : $west_heights}]
  for {set bit 0} {$bit < $mesh_bits} {incr bit} {
    set y [lindex $heights $bit]
    set net [net_of_port "mesh_${direction}_in\[$bit\]"]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      error "mesh_${direction}_in\[$bit\] has [llength $loads] loads, expected its station flop"
    }
    set flop [[lindex $loads 0] getInst]
    for {set column 0} {$column < $mesh_segments} {incr column} {
      set name mesh_${direction}_in_repeater_${column}_$bit
      set repeater [insert_repeater $net $name]
      set net [[$repeater findITerm Y] getNet]
      place_firm $repeater [expr {$in_edge + $column * $in_step}] $y
      lappend mesh_cells $repeater
    }
    set stagger [expr {(($bit % $mesh_flop_stagger) - ($mesh_flop_stagger - 1) / 2.0) * $mesh_flop_footprint}]
    $flop swapMaster $flop_master
    place_firm $flop [expr {$flop_x + $stagger}] $y 21.6 1 $mesh_flop_footprint
    lappend mesh_cells $flop

    set net [net_of_port "mesh_${direction}_out\[$bit\]"]
    set inverter [[$net getFirstOutput] getInst]
    if {[[$inverter getMaster] getName] ne [$inverter_master getName]} {
      $inverter swapMaster $inverter_master
    }
    place_firm $inverter [expr {$flop_x + $stagger}] $y
    lappend mesh_cells $inverter
    for {set column [expr {$mesh_segments + 1}]} {$column <= 2 * $mesh_segments} {incr column} {
      set name mesh_${direction}_out_repeater_${column}_$bit
      set repeater [insert_repeater $net $name]
      set net [net_of_port "mesh_${direction}_out\[$bit\]"]
      place_firm $repeater [expr {$flop_x + ($column - $mesh_segments) * $out_step}] $y
      lappend mesh_cells $repeater
    }
  }
}

# repair exclusions and routing rule
# the flops stay open to repair, whose buffers on scan_en must reach their
# scan enables, and so do their QN nets, from which the chains are stitched.
# The chain's nets carry a rule that repeats the kit's widths and spacings,
# because the global router assigns each net with a rule and a negative
# slack to the layers of least resistance, where of the other nets it takes
# only the worst 10 percent (groute_options in setup.tcl). Without the rule
# 93% of the inner input segments ran on M2. The route stage clears the rule
# again before the detailed route.
create_ndr -name mesh_chain \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
foreach cell $mesh_cells {
  set flop [expr {[$cell findITerm QN] ne "NULL"}]
  if {!$flop} {
    $cell setDoNotTouch 1
  }
  set pins [expr {[$cell getMaster] eq $inverter_master ? {Y} : {A Y D}}]
  foreach pin $pins {
    set iterm [$cell findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      assign_ndr -ndr mesh_chain -net [[$iterm getNet] getName]
    }
  }
}
puts [format "mesh: %d station cells, flops %.1f um from the centre toward their inputs" [llength $mesh_cells] $mesh_offset]

# south pins
# from west to east and centred on sb1, the pins are scan in and enable,
# requests and fill data, the clocks and resets, then returns, AXI4-Lite and
# scan out
set south_names {}
foreach pattern {scan_in* scan_en req0_* req1_* fill_data* clk axi_clk rst_n axi_rst_n ret0_* ret1_* s_axi_* scan_out*} {
  lappend south_names {*}[bus_bits $pattern]
}
set mesh_names [get_ports mesh_*]
if {[llength $south_names] + [llength $mesh_names] != [llength [get_ports *]]} {
  error "pin order covers [expr {[llength $south_names] + [llength $mesh_names]}] of [llength [get_ports *]] ports"
}
set m7_pitch 0.064
set m7_offset 0.016
set centre [expr {$column_x0 + $column_step + $subbank_width / 2}]
set x0 [expr {$centre - ([llength $south_names] - 1) * $south_pin_pitch / 2}]
set x0 [expr {$m7_offset + round(($x0 - $m7_offset) / $m7_pitch) * $m7_pitch}]
set position 0
foreach name $south_names {
  set x [expr {$x0 + $position * $south_pin_pitch}]
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] \
    -pin_size {0.032 0.256} -placed_status -force_to_die_boundary
  incr position
}

# south crossing
# each south pin but the clocks and scan reaches the spine in one M7 wire
# over sb1, from a buffer at the pin in the south band to one at the spine's
# south edge, with the strong buffer driving the crossing. At SS a BUFx12f
# crosses 180 um of M7 in 88 ps at the densest coupling
# (runs/crossing_delay.tcl). The wire keeps the default rule. The kit's M7
# width table allows 0.032 um and next 0.16 um, too wide for 932 wires over
# sb1, and with double spacing the global router gave up the rule on
# congested nets and restarted its extra iterations each time (GRT-0273).
set band_y [expr {$core_margin + 0.135}]
set spine_edge_y [expr {$spine_y0 + $macro_halo_y + 0.135}]
set crossings 0
set moved_loads 0
set unused {}
foreach name $south_names {
  if {[string match scan_* $name] || $name in {clk axi_clk}} continue
  set port [$design_block findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set net [$port getNet]
  if {[llength [$net getITerms]] == 0} {
    lappend unused $name
    continue
  }
  regsub -all {[\[\]]} $name _ base
  set base [string trimright $base _]
  if {[$port getIoType] eq "INPUT"} {
    set pin_buffer [insert_repeater $net ${base}_pin_buffer $crossing_driver]
    set spine_buffer [insert_repeater [[$pin_buffer findITerm Y] getNet] ${base}_spine_buffer $crossing_receiver]
    set crossing [[$pin_buffer findITerm Y] getNet]
  } else {
    set pin_buffer [insert_repeater $net ${base}_pin_buffer $crossing_receiver]
    set spine_buffer [insert_repeater [[$pin_buffer findITerm A] getNet] ${base}_spine_buffer $crossing_driver]
    set crossing [[$spine_buffer findITerm Y] getNet]

    # loads inside the bank that read the output move back to its driver,
    # because the buffer insertion leaves them on the port's net at the pin
    set driver_net [[$spine_buffer findITerm A] getNet]
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm getInst] ne $pin_buffer} {
        $iterm disconnect
        $iterm connect $driver_net
        incr moved_loads
      }
    }
  }
  place_firm $pin_buffer $x $band_y 1.0 20
  place_firm $spine_buffer $x $spine_edge_y 1.0 20
  $pin_buffer setDoNotTouch 1

  # an output's spine buffer stays open to repair, because the resizer stops
  # with RSZ-3006 where a long net's only load is a dont_touch pin
  if {[$port getIoType] eq "INPUT"} {
    $spine_buffer setDoNotTouch 1
  }
  $crossing setDoNotTouch 1
  [$port getNet] setDoNotTouch 1
  incr crossings
}
puts "south crossing: $crossings wires, $moved_loads loads moved back to their drivers, unused pins: $unused"

puts [format "bank %.3f x %.3f um, sub-bank %.3f x %.3f um, column step %.3f um, spine %.3f um" \
  $die_width $die_height $subbank_width $subbank_height $column_step $spine_height]
