add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and M5 straps over cells and macros, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# extra pairs over the check macros and at row ends
set straps [extra_straps]
foreach offset [dict keys $straps] {
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# macros, whose supply pins run across them on M4
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# cut the extra pairs back to their spans, with their via stacks
set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set cut_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M2 M3 M4}} continue
      } elseif {[[$box getTechLayer] getName] ni [list M3 M4 $strap_layer]} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      dict for {offset spans} $straps {
        set left [expr {$core_x0 + $offset - $strap_width / 2}]
        if {$x < $left || $x > $left + $pair_width} continue
        lappend cut_boxes [list $swire $box $spans]
      }
    }
  }
}
set trimmed 0
foreach item $cut_boxes {
  lassign $item swire box spans
  if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inside 0
    foreach span $spans {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      odb::dbSBox_destroy $box
      incr trimmed
    }
    continue
  }
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set shape [$box getWireShapeType]
  odb::dbSBox_destroy $box
  foreach span $spans {
    odb::dbSBox_create $swire $layer $x0 [ord::microns_to_dbu [lindex $span 0]] \
      $x1 [ord::microns_to_dbu [lindex $span 1]] $shape
  }
}
puts "extra straps: [dict size $straps] pairs, [llength $cut_boxes] shapes, $trimmed stack shapes removed"
