source flow/lib/setup.tcl
read_db $build_dir/6_final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bloated $build_dir/${block_name}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# supply pin layer
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "abstract: $block_name has no $name pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {[llength $supply_layers] != 1} {
  error "abstract: supply pins on [llength $supply_layers] layers ($supply_layers), expected one"
}
set supply_layer [lindex $supply_layers 0]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]

# each routing layer under the supply pin layer is blocked over the whole
# outline, because the tool's bloated box stops at the last shape and left a
# strip along the north edge open. The supply layer gets no obstruction,
# which would cover the pins that the chip's grid lands on.
set die [$block getDieArea]
set outline [format "0 0 %g %g" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set blocked {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level < $supply_level} {
    lappend blocked [$layer getName]
  }
}

set channel [open $bloated]
set lines [split [read $channel] \n]
close $channel
set output {}
set in_obstructions 0
set layer ""
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstructions 1
    lappend output $line
    foreach name $blocked {
      lappend output "    LAYER $name ;" "     RECT  $outline ;"
    }
    continue
  }
  if {$in_obstructions && $line eq "  END"} {
    set in_obstructions 0
  }
  if {$in_obstructions} {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer in $blocked || $layer eq $supply_layer} continue
    } elseif {$layer in $blocked || $layer eq $supply_layer} {
      continue
    }
  }
  lappend output $line
}
if {![llength $blocked] || [lsearch -exact $output "  OBS"] < 0} {
  error "abstract: no obstruction section written for [join $blocked {, }]"
}

set channel [open $build_dir/$block_name.lef w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $bloated
puts "abstract: $block_name.lef, [join $blocked {, }] blocked, supply pins on $supply_layer"
