set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set out_dir [expr {[info exists ::env(IR_SPREAD_DIR)] ? $::env(IR_SPREAD_DIR) : "build/checks/ir_spread"}]
file mkdir $out_dir

read_db $signoff_dir/bank/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet resistance
# M8 and M9 take M7's, as in sign-off's ir check, because the kit states none
# for them and the database holds the flow's lower estimate.
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# supplies at the typical corner, where the workload's power was computed
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# own cells at the workload's power
set channel [open $signoff_dir/bank/power/instances.tsv]
set column [lsearch [split [gets $channel] \t] total_w]
if {$column < 0} {
  error "no total_w column in $signoff_dir/bank/power/instances.tsv"
}
set cell_watts [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set cell_watts [lindex $fields 0] [lindex $fields $column]
}
close $channel
set subbanks {}
set cells_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "subbank"} {
    lappend subbanks $inst
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $cell_watts $name]} {
    error "$name has no power in $signoff_dir/bank/power/instances.tsv"
  }
  set watts [dict get $cell_watts $name]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set cells_total [expr {$cells_total + $watts}]
}
if {[llength $subbanks] != 6} {
  error "[llength $subbanks] sub-bank instances found, 6 expected"
}

# a point of the sub-bank's own layout in the top's coordinates
proc to_top {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
  }
  error "[$inst getName] has orientation [$inst getOrient]"
}

# sub-bank pins as plain wires
# psm joins every pin of an instance to one node of the instance, which would
# short the sub-bank's 37 straps of a rail together at their middles. The
# straps are therefore taken off the instance and kept as wires of the net.
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach inst $subbanks {
    set iterm [$inst findITerm $rail]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [to_top $inst [$box xMin] [$box yMin]] x0 y0
        lassign [to_top $inst [$box xMax] [$box yMax]] x1 y1
        odb::dbSBox_create $wire [$box getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
      }
    }
    $iterm disconnect
  }
}

# worst drop of one rail, over all terminals and over the own cells alone
proc analyze {rail stem} {
  global out_dir supply
  psm::clear_solvers
  tee -variable report -quiet [list analyze_power_grid -net $rail -voltage_file $out_dir/$stem.voltage.csv]
  puts $report
  if {![regexp {All shapes on net \S+ are connected} $report]} {
    error "$rail is not connected in the $stem analysis"
  }
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> volts]
      || ![regexp {Percentage drop\s*:\s*(\S+) %} $report -> percent]} {
    error "no IR report for $rail in the $stem analysis"
  }
  set worst {-1}
  set worst_cell {-1}
  set channel [open $out_dir/$stem.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name - layer x y voltage
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
    if {$drop > [lindex $worst_cell 0] && ![string match ir_load_* $name]} {
      set worst_cell [list $drop $name $x $y]
    }
  }
  close $channel
  if {[llength $worst] < 4 || [llength $worst_cell] < 4} {
    error "no terminal voltages in $out_dir/$stem.voltage.csv"
  }
  return [dict create \
    pct $percent \
    mv [format %.2f [expr {$volts * 1000}]] \
    at [lrange $worst 1 end] \
    own_mv [format %.2f [expr {[lindex $worst_cell 0] * 1000}]] \
    own_at [lrange $worst_cell 1 end]]
}

set results [dict create]
foreach rail {VDD VSS} {
  dict set results $rail cells [analyze $rail ${rail}_cells]
}

# sub-bank current at its M4 to M5 vias
# each via draws what the sub-bank's IR run gives it, at the same supply, and
# the straps carry the current to the loads as the sub-bank draws it. The
# loads' masters come from a LEF file, because the timing network registers
# only a master that read_lef brings in, and psm asks it for each load.
set load_lef $out_dir/ir_loads.lef
set channel [open $load_lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail {VDD VSS} use {POWER GROUND} {
  puts $channel "MACRO ir_load_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.06 BY 0.06 ;"
  puts $channel "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.06 0.06 ;\n    END\n  END $rail"
  puts $channel "END ir_load_$rail"
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $load_lef
set load_size [expr {round(0.06 * $dbu)}]

foreach rail {VDD VSS} {
  set master [[ord::get_db] findMaster ir_load_$rail]
  set vias {}
  set via_total 0.0
  set channel [open $signoff_dir/subbank/ir/$rail.current.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {$layer0 eq "M4" && $layer1 eq "M5"} {
      lappend vias $x1 $y1 $amps
    } elseif {$layer0 eq "M5" && $layer1 eq "M4"} {
      lappend vias $x0 $y0 $amps
    } else {
      continue
    }
    set via_total [expr {$via_total + $amps}]
  }
  close $channel
  if {![llength $vias]} {
    error "no M4 to M5 via currents in $signoff_dir/subbank/ir/$rail.current.csv"
  }

  set net [$block findNet $rail]
  foreach inst $subbanks {
    set count 0
    foreach {x y amps} $vias {
      lassign [to_top $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] px py
      set load [odb::dbInst_create $block $master ir_load_[$inst getName]_${rail}_[incr count]]
      $load setLocation [expr {$px - $load_size / 2}] [expr {$py - $load_size / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $rail] connect $net
      psm::set_inst_power $load [sta::cmd_scene] [expr {$amps * $supply}]
    }
  }
  dict set results $rail vias [expr {[llength $vias] / 3}]
  dict set results $rail subbank_w [format %.6f [expr {$via_total * $supply}]]
}

foreach rail {VDD VSS} {
  dict set results $rail spread [analyze $rail ${rail}_spread]
}

foreach rail {VDD VSS} {
  set channel [open $out_dir/$rail.txt w]
  puts $channel "database [file normalize $signoff_dir/bank/layout/final.odb]"
  puts $channel "supply_v $supply"
  puts $channel "cells_w [format %.6f $cells_total]"
  puts $channel "subbank_w [dict get $results $rail subbank_w]"
  puts $channel "subbank_vias [dict get $results $rail vias]"
  foreach stem {cells spread} {
    dict for {key value} [dict get $results $rail $stem] {
      puts $channel "${stem}_$key [list $value]"
    }
  }
  close $channel
}
