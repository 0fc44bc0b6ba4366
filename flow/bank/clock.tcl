# tree buffers
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30

# the tree's taps fall on the sub-banks; moved around them as obstructions,
# a tap over the spine was put in the south band and its wire back to the
# spine's leaves took 330 ps, so the taps are placed freely and legalized to
# the nearest row, and long branches are buffered every 50 um
set clock_tree_options {-no_obstruction_aware -distance_between_buffers 50 -branching_point_buffers_distance 50}

# repair margins over sign-off's extraction
set setup_margin 10
set hold_margin 10

# sub-bank clock pins
# the tree builder reads each sub-bank's insertion delay from its timing view
# and feeds its clock pin that much earlier, so they stay on the tree
proc clock_off_tree {} {
}

# axi_clk tree
# axi_clk has far fewer registers than clk, so its tree comes out shorter and
# the crossings into the core would miss hold by the difference. Buffers at
# its root bring its mean register arrival to within one buffer of the
# core's, at the slow corner.
set axi_delay_cell BUFx4_ASAP7_75t_L
set axi_delay_limit 60

# sub-bank clock pins
# the tree builder feeds each sub-bank's clock pin early by the latest
# register latency in its view (max_clock_tree_path), which belongs to the
# sub-bank's gated line register, far from its pins. The registers behind
# its pins sit earlier (flow/lib/port_latency.tcl measures their mean), so
# fed by the latest latency, the top's registers would come out late of
# them and miss hold on the return paths. Delay buffers in front of each
# clock pin bring its arrival to the core registers' mean less the port
# registers' mean latency, at the slow corner. A pin that the tree feeds
# later than that is reported, since no buffer can make it earlier.
set feed_delay_cell BUFx4_ASAP7_75t_L
set feed_delay_limit 30

# midway between early and late at one corner, in ps
proc pin_clock_arrival {pin clock corner} {
  # the property brings the pin's arrivals up to date after an edit
  get_property [get_pins $pin] arrival_max_rise
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock $corner]} {
    error "clock: no propagated $clock arrival at $pin"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc feed_subbanks {} {
  uplevel #0 [list source $::block_port_latency]
  set port_latency $::port_latency(subbank,ss)
  estimate_parasitics -placement
  set core [mean_clock_arrival clk ss]
  set target [expr {$core - $port_latency}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [$inst findITerm clk]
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
