# tree buffers
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30

# tree options
# taps are placed freely and legalized to the nearest row, and long branches
# are buffered every 50 um. The tree's taps fall on the sub-banks, and with
# the sub-banks as obstructions a tap over the spine was put in the south
# band, where its wire back to the spine's leaves took 330 ps.
set clock_tree_options {-no_obstruction_aware -distance_between_buffers 50 -branching_point_buffers_distance 50}

# repair margins over sign-off's extraction
set setup_margin 10
set hold_margin 10

# sub-bank clock pins
# the sub-bank clock pins are held off the tree builder, which builds the
# register tree alone, and each pin gets a separate buffered feed in
# clock_on_tree. Through the tree builder, each pin was fed early by the
# latest register latency in the sub-bank view (max_clock_tree_path, 500 ps
# at the gated line register), and the top's registers were balanced to that
# with delay buffers. In run pdb3 the core registers then sat about 860 ps
# down the tree at SS, spread over 190 ps, and 5% derate on that latency cost
# about 90 ps.
proc clock_off_tree {} {
  set ::subbank_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::subbank_clock_pins $pin
    $pin disconnect
  }
  if {[llength $::subbank_clock_pins] != 6} {
    error "clock: [llength $::subbank_clock_pins] sub-bank clock pins, expected 6"
  }
  puts "clock: 6 sub-bank clock pins held off the tree"
}

# axi_clk tree
# buffers at the axi_clk root bring its mean register arrival to within one
# buffer of the core's at the slow corner. axi_clk has far fewer registers
# than clk, and its shorter tree would make the crossings into the core miss
# hold by the difference.
set axi_delay_cell BUFx4_ASAP7_75t_L
set axi_delay_limit 60

# sub-bank clock feed
# the feed runs from a root buffer in the south band as one wire north over
# the middle sub-bank to a hub buffer in the middle of the spine, because the
# clock port stands on the south edge under the middle column and no row
# lies between the south band and the spine. Targets are set at the slow
# corner, and a pin left more than 10 ps late is reported.
set feed_buffer BUFx12f_ASAP7_75t_L
set feed_step 60.0
set feed_delay_cell BUFx4_ASAP7_75t_L
set feed_delay_limit 30
set root_delay_limit 30

# midway between early and late at one corner, in ps
proc pin_clock_arrival {pin clock corner} {
  # reading the property brings the pin's arrivals up to date after an edit
  get_property [get_pins $pin] arrival_max_rise
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock $corner]} {
    error "clock: no propagated $clock arrival at $pin"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# feed buffers from net at the points (um), returning the last net
proc feed_chain {net points prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::feed_buffer]
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set width [$master getWidth]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr index
  }
  return $net
}

# points every feed_step um from x0 to x1 at height y, x1 included
proc feed_points {x0 x1 y} {
  set points {}
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $::feed_step)))}]
  for {set i 1} {$i <= $steps} {incr i} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $i / double($steps)}] $y]
  }
  return $points
}

proc feed_subbanks {} {
  uplevel #0 [list source $::block_port_latency]
  set port_latency $::port_latency(subbank,ss)
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set tree_roots [$port_net getITerms]

  # spine between the two rows
  set south_top {}
  set north_bottom {}
  foreach pin $::subbank_clock_pins {
    set box [[$pin getInst] getBBox]
    if {[[$pin getInst] getOrient] eq "R0"} {
      lappend south_top [ord::dbu_to_microns [$box yMax]]
    } else {
      lappend north_bottom [ord::dbu_to_microns [$box yMin]]
    }
  }
  set spine_y0 [tcl::mathfunc::max {*}$south_top]
  set spine_y1 [tcl::mathfunc::min {*}$north_bottom]
  set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]

  # root buffer and hub
  set box [$port getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [$box yMax]]
  set hub_net [feed_chain $port_net [list [list $port_x [expr {$port_y + 3.0}]] [list $port_x $spine_mid]] subbank_clk_trunk]

  # one branch per column along the middle of the spine, with a buffer every
  # feed_step um and one buffer for each of the column's two clock pins
  set columns [dict create]
  foreach pin $::subbank_clock_pins {
    lassign [$pin getAvgXY] found x y
    dict lappend columns [ord::dbu_to_microns $x] $pin
  }
  foreach column_x [lsort -real [dict keys $columns]] {
    set column_net [feed_chain $hub_net [feed_points $port_x $column_x $spine_mid] \
      [format "subbank_clk_column_%.0f" $column_x]]
    foreach pin [dict get $columns $column_x] {
      lassign [$pin getAvgXY] found x y
      set pin_y [ord::dbu_to_microns $y]
      set y [expr {$pin_y < $spine_mid ? $spine_y0 + 2.0 : $spine_y1 - 4.0}]
      set net [feed_chain $column_net [list [list $column_x $y]] "[[$pin getInst] getName]_clk_feed"]
      $pin connect $net
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # each pin must see the core registers' mean arrival less the mean latency
  # of the registers behind its pins (flow/lib/port_latency.tcl)
  set core [mean_clock_arrival clk ss]
  set late 0.0
  foreach pin $::subbank_clock_pins {
    set name [[$pin getInst] getName]
    set late [expr {max($late, [pin_clock_arrival $name/clk clk ss] - ($core - $port_latency))}]
  }
  puts [format "clock: feed %.1f ps late of the core registers' mean %.1f less %.1f" $late $core $port_latency]

  # a late feed first delays the register tree's root until no feed is late
  set x $port_x
  set y [expr {$port_y + 3.0}]
  set added 0
  set step 0.0
  while {$late > $step / 2} {
    if {$added == $::root_delay_limit} {
      error [format "clock: the feed is still %.1f ps late after %d root delay buffers" $late $added]
    }
    set loads {}
    foreach pin $tree_roots {
      lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
    insert_buffer -load_pins $loads -buffer_cell $::feed_delay_cell -location [list $x $y] \
      -buffer_name clk_root_delay_$added -net_name clk_root_delay_net_$added
    foreach pin [[[lindex $tree_roots 0] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set tree_roots [list [[$pin getInst] findITerm A]]
      }
    }
    incr added
    estimate_parasitics -placement
    set before $core
    set core [mean_clock_arrival clk ss]
    set step [expr {$core - $before}]
    set late [expr {$late - $step}]
  }
  puts [format "clock: %d delay buffers at the register tree's root, core mean %.1f ps" $added $core]

  # each pin then takes delay buffers up to its target
  set target [expr {$core - $port_latency}]
  foreach pin $::subbank_clock_pins {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set arrival [pin_clock_arrival $name/clk clk ss]
    set added 0
    set step 0.0
    while {$target - $arrival > $step / 2} {
      if {$added == $::feed_delay_limit} {
        error [format "clock: %s/clk still %.1f ps early after %d buffers" $name [expr {$target - $arrival}] $added]
      }
      insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $::feed_delay_cell -location [list $x $y] \
        -buffer_name ${name}_clk_delay_$added -net_name ${name}_clk_delay_net_$added
      incr added
      estimate_parasitics -placement
      set before $arrival
      set arrival [pin_clock_arrival $name/clk clk ss]
      set step [expr {$arrival - $before}]
    }
    puts [format "clock: %s/clk %d buffers, arrival %.1f ps against %.1f (core mean %.1f less port latency %.1f)%s" \
      $name $added $arrival $target $core $port_latency [expr {$arrival > $target + 10 ? ", late" : ""}]]
  }
}

proc clock_on_tree {} {
  set ::clock_tree_built 1
  feed_subbanks
  set port [[ord::get_db_block] findBTerm axi_clk]
  set box [$port getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
  estimate_parasitics -placement
  set core [mean_clock_arrival clk ss]
  set axi [mean_clock_arrival axi_clk ss]
  set added 0
  set step 0.0
  while {$core - $axi > $step / 2} {
    if {$added == $::axi_delay_limit} {
      error [format "clock: axi_clk still %.1f ps short of clk after %d buffers" [expr {$core - $axi}] $added]
    }
    set root [get_nets [[$port getNet] getName]]
    insert_buffer -net $root -buffer_cell $::axi_delay_cell -location [list $x $y] \
      -buffer_name axi_clk_delay_$added -net_name axi_clk_delay_net_$added
    incr added
    estimate_parasitics -placement
    set before $axi
    set axi [mean_clock_arrival axi_clk ss]
    set step [expr {$axi - $before}]
  }
  puts [format "clock: %d buffers at the axi_clk root, mean arrival clk %.1f ps, axi_clk %.1f ps" $added $core $axi]
}
