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

proc clock_on_tree {} {
  set ::clock_tree_built 1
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
