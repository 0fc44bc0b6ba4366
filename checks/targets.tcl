set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set views_root [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : $build_root}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "6_final"}]
set bench_log [expr {[info exists ::env(BENCH_LOG)] ? $::env(BENCH_LOG) : "build/signoff/bank/bench/run.test=latency.log"}]

# targets of the specification
# the outlines snap to rows and tracks, so utilization and aspect ratio are
# held within a tolerance
set utilization_target 53.0
set utilization_tolerance 1.0
set channel_limit 12.0
set slvt_limit 25.0
set aspect_target 1.5
set aspect_tolerance 0.005
set latency_limit 8

# pins by edge, as the Data bank specification counts them (section Layers and pins)
set edge_pins {south 998 west 576 east 576 north 0}

file mkdir $build_root/checks
set result_file $build_root/checks/targets.txt
file delete $result_file
set lines {}
set failures 0

proc line {text} {
  lappend ::lines $text
}

proc row {target value bound ok} {
  if {!$ok} {
    incr ::failures
  }
  line [format "%-28s %-34s %-16s %s" $target $value $bound [expr {$ok ? "pass" : "FAIL"}]]
}

proc open_block {path} {
  if {![file exists $path]} {
    return ""
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

line "targets that sign-off does not measure"
line "layouts  $views_root/BLOCK/$layout.odb, starting utilization from $views_root/subbank/2_floorplan.odb"
line "bench    $bench_log"
line ""
line [format "%-28s %-34s %-16s %s" target measured bound result]

# starting utilization of the sub-bank: cells, taps and macros over the core
set floorplan [open_block $views_root/subbank/2_floorplan.odb]
if {$floorplan eq ""} {
  row "sub-bank utilization" "missing floorplan database" "" 0
} else {
  set cell_area 0.0
  set macro_area 0.0
  set boxes {}
  set core [$floorplan getCoreArea]
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  row "sub-bank utilization" [format "%.2f%% at the floorplan" $utilization] \
    [format "%.0f%% +- %.0f" $utilization_target $utilization_tolerance] \
    [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]

  # for comparison, cells over the core that macros and halos leave free,
  # with the union of the halos because neighbouring ones overlap
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max($x0, [$core xMin])}] [expr {min($x1, [$core xMax])}]
    lappend ys [expr {max($y0, [$core yMin])}] [expr {min($y1, [$core yMax])}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set covered 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set covered [expr {$covered + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  line [format "%-28s %-34s %-16s %s" "  cells over free core" \
    [format "%.2f%% of %.0f um2" [expr {100 * $cell_area / ($core_area - $covered)}] [expr {($core_area - $covered) / pow([$floorplan getDbUnitsPerMicron], 2)}]] "" "-"]
}

# channels between sub-banks in a row, and across the abutment with the
# next bank, whose sub-banks face ours over both edge strips
set bank [open_block $views_root/bank/$layout.odb]
if {$bank eq ""} {
  row "channels" "missing $views_root/bank/$layout.odb" "" 0
} else {
  set die [$bank getDieArea]
  set rows [dict create]
  foreach inst [$bank getInsts] {
    if {[[$inst getMaster] getName] ne "subbank"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set gaps {}
  set abutment {}
  dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      lappend gaps [um $bank [expr {[lindex $members [expr {$i + 1}] 0] - [lindex $members $i 1]}]]
    }
    lappend abutment [um $bank [expr {[lindex $members 0 0] - [$die xMin] + [$die xMax] - [lindex $members end 1]}]]
  }
  set count [tcl::mathop::+ {*}[lmap {y members} $rows {llength $members}]]
  if {$count != 6 || ![llength $gaps]} {
    row "channels" "$count sub-bank instances in [dict size $rows] rows" "6 in rows" 0
  } else {
    row "channels between sub-banks" [format "%.3f to %.3f um, %d channels" [tcl::mathfunc::min {*}$gaps] \
      [tcl::mathfunc::max {*}$gaps] [llength $gaps]] "<= $channel_limit um" \
      [expr {[tcl::mathfunc::max {*}$gaps] <= $channel_limit && [tcl::mathfunc::min {*}$gaps] >= 0}]
    row "channels across abutment" [format "%.3f um" [tcl::mathfunc::max {*}$abutment]] "<= $channel_limit um" \
      [expr {[tcl::mathfunc::max {*}$abutment] <= $channel_limit}]
  }

  # outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  row "outline" [format "%.3f x %.3f um, %.4f : 1" [um $bank [$die dx]] [um $bank [$die dy]] $aspect] \
    [format "%.1f : 1 +- %.1f%%" $aspect_target [expr {100 * $aspect_tolerance}]] \
    [expr {abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance}]

  # pins by edge, each on the edge nearest its shapes
  set counts [dict create south 0 west 0 east 0 north 0]
  set misplaced {}
  foreach bterm [$bank getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set distance [dict create \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    dict incr counts $side
    switch -glob -- $name {
      mesh_east_in* - mesh_west_out* { set expected west }
      mesh_west_in* - mesh_east_out* { set expected east }
      default { set expected south }
    }
    if {$side ne $expected} {
      lappend misplaced "$name $side"
    }
  }
  foreach side {south west east north} {
    row "pins on the $side edge" "[dict get $counts $side]" "[dict get $edge_pins $side]" \
      [expr {[dict get $counts $side] == [dict get $edge_pins $side]}]
  }
  row "pins on a wrong edge" "[llength $misplaced][expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 3] {, }]" : ""}]" 0 \
    [expr {![llength $misplaced]}]
}

# threshold voltages per level, over the logic cells
foreach block_name {subbank bank} {
  set block [open_block $views_root/$block_name/$layout.odb]
  if {$block eq ""} {
    row "SLVT share, $block_name" "missing $views_root/$block_name/$layout.odb" "" 0
    continue
  }
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    row "SLVT share, $block_name" "no logic cells" "" 0
    continue
  }
  row "SLVT share, $block_name" [format "%.2f%%, %d of %d cells" [expr {100.0 * $slvt / $cells}] $slvt $cells] \
    "<= $slvt_limit%" [expr {100.0 * $slvt / $cells <= $slvt_limit}]
}

# first-beat latency table of the bench's latency run
proc latency_table {path} {
  if {![file exists $path]} {
    return "missing $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^sub-bank\s+ways\s+port 0 \(min max\)\s+port 1 \(min max\)\s*$} $text]} {
    return "no latency table"
  }
  set entries [dict create]
  set row_lines [regexp -all -inline -line {^\s*\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s*$} $text]
  foreach row_line $row_lines {
    lassign $row_line subbank way_a way_b min0 max0 min1 max1
    if {$way_a != 2 * $subbank || $way_b != 2 * $subbank + 1 || [dict exists $entries $subbank,0]} {
      return "table row not understood: [string trim $row_line]"
    }
    dict set entries $subbank,0 [list $min0 $max0]
    dict set entries $subbank,1 [list $min1 $max1]
  }
  for {set subbank 0} {$subbank < 6} {incr subbank} {
    if {![dict exists $entries $subbank,0]} {
      return "no row for sub-bank $subbank"
    }
  }
  if {![regexp -line {^FIGURE first_beat_max (\d+)$} $text -> figure_max] ||
      ![regexp -line {^FIGURE first_beat_min (\d+)$} $text -> figure_min]} {
    return "no FIGURE first_beat_max or first_beat_min line"
  }
  if {![regexp -line {^BENCH PASS$} $text]} {
    return "the latency run did not pass"
  }
  return [list $entries $figure_min $figure_max]
}

set table [latency_table $bench_log]
if {[llength $table] != 3} {
  row "first-beat latency" $table "" 0
} else {
  lassign $table entries figure_min figure_max
  set values {}
  dict for {key range} $entries {
    lappend values {*}$range
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set figures_agree [expr {$low == $figure_min && $high == $figure_max}]
  row "first-beat latency" \
    [format "%d entries, %d to %d cycles%s" [dict size $entries] $low $high [expr {$figures_agree ? "" : ", FIGURE lines disagree"}]] \
    "all equal, <= $latency_limit" [expr {$figures_agree && $low == $high && $high <= $latency_limit}]
}

line ""
line [expr {$failures ? "TARGETS FAIL ($failures)" : "TARGETS PASS"}]
set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
