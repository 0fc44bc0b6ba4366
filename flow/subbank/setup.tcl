set design_top subbank

# the outline is two stacks of 33.25 um subarrays and 33 um channels wide,
# and tall enough for 53% utilization at the floorplan
set die_width 201.16
set die_height 179.28
set core_margin_x 1.08
# 2.16 um is whole rows and whole M4 tracks, which keeps the pins of macros
# flush with the core's bottom edge on track
set core_margin_y 2.16
set utilization_target 0.53
set right_channel 33.0

# keep-outs
set macro_halo_x 2.0
set macro_halo_y 2.0

# repair at global route, then a second global route from scratch
set groute_repair 1

# wire estimates per um (kohm, fF), layer by layer the larger of the
# platform's value and the fit to sign-off's extraction of the routed sub-bank
set layer_rc {
  M2 4.62311E-02 1.976E-01
  M3 3.63251E-02 1.854E-01
  M4 2.03083E-02 2.036E-01
  M5 2.087E-02 1.937E-01
}
set signal_wire_rc {4.112E-02 2.431E-01}

# global route options
set groute_options {}

# routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set max_clock_layer M5
set pin_layer M5
set pin_pitch 0.192

# power straps, shared with the pin placement so that pins avoid them
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7

# extra strap pairs
# offsets are pair centres from the core's left edge, on a quarter pitch
# halfway between the regular pairs. A macro draws its current along its M4
# pins, and the 14.6 um wide check macros cross only two straps of each net
# at the regular pitch, which made their current run up to 2.7 um along a
# 96 nm pin to the nearest via. A row that ends at a macro's halo is fed from
# one side only, up to a full pitch from its end. Both get a pair on each
# quarter-pitch slot over the check macros and at the first slot inside each
# such row end.
# each pair spans only the macros or row ends that it serves. Run full
# height, the pairs over the check macros put a strap every 1.35 um with a
# via stack on every rail into the logic above them, and the detailed route
# stalled at the corner where the centre channel opens into that logic.
proc extra_straps {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set pitch [expr {$::strap_pitch / 4}]
  set phase [expr {$::strap_offset + $pitch / 2}]
  set left [expr {$::strap_width / 2}]
  set right [expr {1.5 * $::strap_width + $::strap_spacing}]
  set spans {}

  # check macros
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
    set box [$inst getBBox]
    set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $core_x0 + $left}]
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] - $core_x0 - $right}]
    set span [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    for {set slot [expr {int(ceil(($x0 - $phase) / $pitch - 1e-6))}]} {$phase + $slot * $pitch <= $x1 + 1e-6} {incr slot} {
      dict lappend spans $slot $span
    }
  }

  # row ends at macro halos
  foreach row [$block getRows] {
    set box [$row getBBox]
    set span [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    if {[$box xMin] > [$core xMin]} {
      set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $core_x0 + $left}]
      dict lappend spans [expr {int(ceil(($x0 - $phase) / $pitch - 1e-6))}] $span
    }
    if {[$box xMax] < [$core xMax]} {
      set x1 [expr {[ord::dbu_to_microns [$box xMax]] - $core_x0 - $right}]
      dict lappend spans [expr {int(floor(($x1 - $phase) / $pitch + 1e-6))}] $span
    }
  }

  # merge the spans of each slot, bridging the gaps between stacked macros
  set straps {}
  foreach slot [lsort -integer [dict keys $spans]] {
    set merged {}
    foreach span [lsort -real -index 0 [dict get $spans $slot]] {
      lassign $span y0 y1
      if {[llength $merged] > 0 && $y0 <= [lindex $merged end 1] + 0.5} {
        lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
      } else {
        lappend merged [list $y0 $y1]
      }
    }
    dict set straps [expr {$phase + $slot * $pitch}] $merged
  }
  return $straps
}

# constraints by mode
set sdc_modes {func shift}

# scan chains
set scan_chains 4
# chains snake along columns because the registers stand in two vertical
# channels, and snaking along rows crossed the middle SRAM column on each
# strip with 73 um hops from a flop's QN, where the worst slews at SS were
# (0.99 ns)
set scan_snake columns

# views of hardened children
set block_lefs {}
set block_libs {ss {} ff {}}
set block_early_libs {ss {} ff {}}

# placement
# the low density spreads the cells over most of the channels, the port band
# and the open top row, because at 0.6 they packed the channels and left the
# mouths short of tracks
set place_density 0.40
set write_abstract 1

# global route capacity kept per layer
# the channels' vertical tracks (M3, M5) keep less in reserve: at 0.25 every
# layer, the router reached zero overflow only by detours through the die's
# edge strips, which cost over 600 ps on the correctors' wires. The repair at
# global route routes each changed net again against all the others, and with
# 0.25 on M2 and M4 and 0.10 on M3 and M5 those nets met full channels:
# repair_design ran over 40 minutes and left -1372 ps on detoured wires,
# against 10 minutes and -202 ps at the values below.
set routing_adjustments {M2 0.15 M3 0.05 M4 0.15 M5 0.05}

# the route ends after eight iterations. In run s20 the ninth took 17
# minutes and left all of the eighth's 75 markers, which the ECO stage's
# route meets again with the ECO's nets. The markers are
# written every second iteration to show where a route stalls.
set detailed_route_options {-droute_end_iter 8 -drc_report_iter_step 2}
set detailed_route_cleared_rules {}
