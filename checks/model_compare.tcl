proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level [setting LEVEL ""]
set corner [setting CORNER ""]
set role [setting ROLE ""]
set views [setting VIEWS [setting BUILD build]/views]
set result_file [setting RESULT ""]
set tolerance_ps 2.0
set tolerance_share 0.01

proc give_up {message} {
  puts stderr "model_compare: $message"
  exit 1
}

# figures of both sessions, judged
# a figure that one session lacks fails, as does a missing result file
if {$role eq "compare"} {
  set flat_file [setting FLAT ""]
  set model_file [setting MODEL ""]
  set figures [dict create]
  foreach side {flat model} file [list $flat_file $model_file] {
    if {![file exists $file]} {
      give_up "$level $corner: no $side result $file"
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line group figure value
      dict set figures [list $group $figure] $side $value
    }
    close $channel
  }
  set failures 0
  set lines [list [format "%s, %s corner: Liberty model against flat timing, without derates or port drivers" $level $corner]]
  lappend lines [format "%-16s %-9s %10s %10s %8s  %s" "port group" figure "flat (ps)" "model (ps)" "diff" result]
  foreach key [lsort [dict keys $figures]] {
    lassign $key group figure
    set values [dict get $figures $key]
    set flat [expr {[dict exists $values flat] ? [dict get $values flat] : "-"}]
    set model [expr {[dict exists $values model] ? [dict get $values model] : "-"}]
    if {$flat eq "-" || $model eq "-"} {
      incr failures
      lappend lines [format "%-16s %-9s %10s %10s %8s  %s" $group $figure $flat $model - "FAIL missing"]
      continue
    }
    set difference [expr {$model - $flat}]
    set ok [expr {abs($difference) <= $tolerance_ps || abs($difference) <= $tolerance_share * abs($flat)}]
    if {!$ok} {
      incr failures
    }
    lappend lines [format "%-16s %-9s %10.2f %10.2f %8.2f  %s" $group $figure $flat $model $difference \
      [expr {$ok ? "pass" : "FAIL"}]]
  }
  if {![dict size $figures]} {
    incr failures
    lappend lines "FAIL no figures in either session"
  }
  lappend lines [expr {$failures ? "MODEL COMPARE FAIL $level $corner ($failures)" : "MODEL COMPARE PASS $level $corner"}]
  set channel [open $result_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {$failures ? 1 : 0}]
}

if {$level ni {bank subbank} || $corner ni {ss ff} || $role ni {flat model}} {
  give_up "LEVEL must be bank or subbank, CORNER ss or ff and ROLE flat, model or compare, not '$level' '$corner' '$role'"
}

# kit views of one corner, the SRAMs' typical views at both
source [file join [file dirname [info script]] kit_liberty.tcl]

# the level flat, every sub-bank by its netlist and parasitics
if {$role eq "flat"} {
  set inputs [list $views/subbank.v $views/subbank_$corner.spef]
  if {$level eq "bank"} {
    lappend inputs $views/bank.v $views/bank_$corner.spef
  }
  foreach input $inputs {
    if {![file exists $input]} {
      give_up "missing $input"
    }
  }
  read_verilog $views/subbank.v
  if {$level eq "bank"} {
    read_verilog $views/bank.v
  }
  if {![link_design $level]} {
    give_up "$level does not link"
  }
  read_spef $views/${level}_$corner.spef
  if {$level eq "bank"} {
    for {set index 0} {$index < 6} {incr index} {
      if {![get_property [get_cells u_subbank$index] is_hierarchical]} {
        give_up "u_subbank$index did not link to the sub-bank's netlist"
      }
      read_spef -path u_subbank$index $views/subbank_$corner.spef
    }
  }
}

# the model in a wrapper with the same ports, its early library for hold
if {$role eq "model"} {
  set model_lib $views/${level}_$corner.lib
  set early_lib $views/${level}_${corner}_early.lib
  foreach lib [list $model_lib $early_lib] {
    if {![file exists $lib]} {
      give_up "missing $lib"
    }
  }
  read_liberty -max $model_lib
  read_liberty -min $early_lib
  set pins [get_lib_pins -quiet ${level}_$corner/$level/*]
  if {![llength $pins]} {
    give_up "$model_lib has no cell $level"
  }
  set widths [dict create]
  set directions [dict create]
  foreach pin $pins {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict set widths $bus [expr {max($bit + 1, [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}])}]
      dict set directions $bus [get_property $pin direction]
    } elseif {![dict exists $widths $name]} {
      dict set widths $name 0
      dict set directions $name [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $result_file]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${level}_model ([join [dict keys $widths] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $level u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {![link_design ${level}_model]} {
    give_up "the wrapper of $level does not link"
  }
}

# the level's constraints without port drivers and derates, which
# write_timing_model sets aside
set ::env(PORT_DRIVERS) 0
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# port groups: the name without its bit and last word, and the direction
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set groups [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  regsub {\[\d+\]$} $name {} base
  regsub {_[^_]+$} $base {} group
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  dict lappend groups ${group}_$direction $port
}

# each path's figure as the model states it: setup and hold at the pin
# against the clock port, and clock-to-output from the clock port
proc start_arrival {end} {
  return [get_property [lindex [get_property $end points] 0] arrival]
}
proc figures {ends figure} {
  set values {}
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    switch $figure {
      setup {
        if {![$end is_check] && ![$end is_path_delay]} continue
        lappend values [expr {$arrival - [start_arrival $end] - [$end target_clk_delay] * 1e12 + [$end margin] * 1e12}]
      }
      hold {
        if {![$end is_check] && ![$end is_path_delay]} continue
        lappend values [expr {[$end target_clk_delay] * 1e12 - ($arrival - [start_arrival $end]) + [$end margin] * 1e12}]
      }
      default {
        lappend values $arrival
      }
    }
  }
  return $values
}

set lines {}
dict for {group ports} $groups {
  if {[string match *_in $group]} {
    set checks {setup max -from hold min -from}
  } else {
    set checks {c2q_max max -to c2q_min min -to}
  }
  foreach {figure side key} $checks {
    set ends [find_timing_paths $key $ports -path_delay $side -sort_by_slack -group_path_count 200 -endpoint_path_count 1]
    set values [figures $ends $figure]
    if {![llength $values]} continue
    set value [expr {$figure eq "c2q_min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    lappend lines [format "%s %s %.3f" $group $figure $value]
  }
}
set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
puts "model_compare: $level $corner $role, [llength $lines] figures in $result_file"
