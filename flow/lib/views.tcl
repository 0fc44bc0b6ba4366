source flow/lib/setup.tcl

# one corner per session, because with both loaded the fast view took the
# slow corner's clock-to-output
set view_corner $::env(CORNER)

# each hardened child is timed by its view at this corner, because the
# block's setup names only the slow and fast views
foreach lef $block_lefs {
  set child [file rootname [file tail $lef]]
  dict set block_libs $view_corner [list [file dirname $lef]/${child}_$view_corner.lib]
  dict set block_early_libs $view_corner [list [file dirname $lef]/${child}_${view_corner}_early.lib]
}

read_db $build_dir/6_final.odb
read_timing_views $view_corner
apply_settings

# constraints without port drivers (PORT_DRIVERS=0), because the timing
# model would count the driver into each arc
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${block_name}_$view_corner -cell_name $block_name \
  $build_dir/${block_name}_$view_corner.lib

# early view
# a second library has the same arcs with each output's tables lowered by
# the gap between its earliest and latest arrival, measured as the model was,
# without derates or port loads. write_timing_model keeps only the latest
# clock-to-output of each output, which left the models' earliest up to 65 ps
# later than flat timing and optimistic for the parent's hold. The parent
# reads the second library for hold with read_liberty -min.
unset_timing_derate
set_load 0 [all_outputs]
set shifts [dict create]
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[sta::pin_direction $pin] ne "output"} continue
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
      dict set shifts [get_full_name $pin] $edge [expr {$early - $late}]
    }
  }
}
$pins finish

set channel [open $build_dir/${block_name}_$view_corner.lib]
set lines [split [read $channel] \n]
close $channel
set output {}
set pin ""
set edge_arc 0
set table ""
set shifted 0
foreach line $lines {
  if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
    set line "library (${name}_early) \{"
  } elseif {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
    set edge_arc 0
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set edge_arc 0
  } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;$} $line]} {
    set edge_arc 1
  } elseif {[regexp {^\s*(\w+)\(\w*\) \{$} $line -> table]} {
  } elseif {$edge_arc && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {[dict exists $shifts $pin $edge]} {
      set shift [dict get $shifts $pin $edge]
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
      set line $head$numbers$tail
      incr shifted
    }
  }
  lappend output $line
}
if {!$shifted} {
  error "views: no clock-to-output table of $block_name was lowered for the early view"
}
set channel [open $build_dir/${block_name}_${view_corner}_early.lib w]
puts -nonewline $channel [join $output \n]
close $channel
puts "views: ${block_name}_${view_corner}_early.lib with $shifted clock-to-output tables lowered"
