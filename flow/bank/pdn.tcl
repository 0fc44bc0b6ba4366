add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# dont-touch cells are released while global_connect runs, because the
# cells that floorplan.tcl keeps from repair are also kept out of global
# connections
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps for the top's cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# upper straps
# M8 pairs lie over the south band, in the spine's margins beside the mesh
# link and over the gaps that the mesh pin table leaves for them. Narrow M8
# straps cover the two rows of sub-banks, and M9 runs across all of them. An
# M8 strap must lie within the band, spine or row that it feeds, because one
# that crossed a sub-bank edge would pull the M5 straps beside it into the
# block.
set design_block [ord::get_db_block]
set core_y0 [ord::dbu_to_microns [[$design_block getCoreArea] yMin]]
set spine_y0 [ord::dbu_to_microns [[[$design_block findInst u_subbank1] getBBox] yMax]]
set spine_y1 [ord::dbu_to_microns [[[$design_block findInst u_subbank4] getBBox] yMin]]
set mesh_heights {}
foreach bterm [$design_block getBTerms] {
  if {[string match mesh_*_in* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend mesh_heights [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set mesh_heights [lsort -real -unique $mesh_heights]
set mesh_y0 [expr {[lindex $mesh_heights 0] - 0.016}]
set mesh_y1 [expr {[lindex $mesh_heights end] + 0.016}]
set pair_height [expr {2 * $mesh_strap_width + $mesh_strap_spacing}]
if {$mesh_y0 - $spine_y0 < $pair_height || $spine_y1 - $mesh_y1 < $pair_height} {
  error [format "spine margins of %.2f and %.2f um beside the mesh pins hold no M8 pair" \
    [expr {$mesh_y0 - $spine_y0}] [expr {$spine_y1 - $mesh_y1}]]
}

# gaps in the mesh pin table, in pairs one strap width and one spacing apart
set gap_centres {}
foreach lower [lrange $mesh_heights 0 end-1] upper [lrange $mesh_heights 1 end] {
  if {$upper - $lower > 0.1} {
    lappend gap_centres [expr {($lower + $upper) / 2}]
  }
}
if {[llength $gap_centres] != 2 * $mesh_strap_pairs} {
  error "mesh pin table has [llength $gap_centres] gaps, expected [expr {2 * $mesh_strap_pairs}]"
}
foreach {vdd_y vss_y} $gap_centres {
  if {abs($vss_y - $vdd_y - $mesh_strap_width - $mesh_strap_spacing) > 0.01} {
    error [format "mesh pin gaps at %.3f and %.3f um do not fit one M8 pair" $vdd_y $vss_y]
  }
}

# offsets count from the core's edge to the centre of a pair's first strap
proc pair_offset {y0 y1} {
  return [expr {($y0 + $y1) / 2 - $::core_y0 - ($::mesh_strap_width + $::mesh_strap_spacing) / 2}]
}
set m8_pairs [list [list $mesh_strap_offset 1] [list [pair_offset $spine_y0 $mesh_y0] 1] \
  [list [pair_offset $mesh_y1 $spine_y1] 1]]
foreach {vdd_y vss_y} $gap_centres {
  lappend m8_pairs [list [expr {$vdd_y - $core_y0}] 1]
}
foreach pair $m8_pairs {
  add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
    -pitch $mesh_strap_pitch -offset [lindex $pair 0] -number_of_straps [lindex $pair 1]
}

# M8 over the sub-bank rows
# narrow straps of alternating rails cover the whole length of the
# sub-bank's straps, the outermost within 0.8 um of either end, so that no
# end is fed from one side only. The sub-bank's IR run holds its M5 straps
# ideal, which leaves their drop between the top's stacks and the sub-bank's
# loads to the top. Under the check macros a strap takes 0.4 mA at every
# 0.7 um over 11.5 um, which needs a stack every 2.7 um per rail.
set subbank_master [[ord::get_db] findMaster subbank]
set pin_y0 Inf
set pin_y1 -Inf
foreach mterm [$subbank_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $strap_layer} {
        set pin_y0 [expr {min($pin_y0, [ord::dbu_to_microns [$box yMin]])}]
        set pin_y1 [expr {max($pin_y1, [ord::dbu_to_microns [$box yMax]])}]
      }
    }
  }
}
set strap_step [expr {$subbank_strap_width + $subbank_strap_spacing}]
set row_pairs [expr {int((($pin_y1 - $pin_y0 - $subbank_strap_width) / $strap_step + 1) / 2)}]
set row_span [expr {(2 * $row_pairs - 1) * $strap_step + $subbank_strap_width}]
# the mirrored north row starts with VDD to keep VSS at the outer end of
# both rows and give each sub-bank the same feeds
foreach inst_name {u_subbank1 u_subbank4} {
  set inst [$design_block findInst $inst_name]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set strap_y0 [expr {[ord::dbu_to_microns [$box yMin]] + $pin_y0}]
      set first_rail GROUND
    }
    MX {
      set strap_y0 [expr {[ord::dbu_to_microns [$box yMax]] - $pin_y1}]
      set first_rail POWER
    }
    default {
      error "$inst_name has orientation [$inst getOrient]"
    }
  }
  set first_centre [expr {$strap_y0 + ($pin_y1 - $pin_y0 - $row_span + $subbank_strap_width) / 2}]
  add_pdn_stripe -grid core -layer M8 -width $subbank_strap_width -spacing $subbank_strap_spacing \
    -pitch [expr {2 * $strap_step}] -offset [expr {$first_centre - $core_y0}] \
    -number_of_straps $row_pairs -starts_with $first_rail
}
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset $mesh_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# via stacks
# both stack types get a cut pitch, because pdngen's default arrays break the
# V6 cut spacing in M6 and M7 and the wire rules from M8 to M9. A stack
# takes at most seven rows of cuts, because full-height M6 and M7 pads under
# a 1.6 um M8 strap broke the wide-metal width and V7 enclosure rules.
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch {0.078 0.078} -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# sub-banks, whose M5 straps are their supply pins
define_pdn_grid -name subbank -macro -cells subbank -voltage_domains CORE
add_pdn_connect -grid subbank -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_max_rows

pdngen
