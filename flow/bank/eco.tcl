# clock delays on the routed wires
# the tree stage's rules are applied again here, because its delay buffers
# were set on placement estimates, and on the routed wires the sub-bank pins
# came out up to 51 ps late of their target and the axi_clk registers 45 ps
# early of the core's at SS. Each buffer goes in at the head of its chain and
# is counted as one stage of the chain's delay, because the new short nets
# have no extracted parasitics.
uplevel #0 [list source $block_port_latency]
set eco_port_latency $port_latency(subbank,ss)

# first buffer of a chain of one master
proc eco_chain_head {inst} {
  while 1 {
    set driver {}
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne [[$inst getMaster] getName]} {
      return $inst
    }
    set inst $driver
  }
}

# delay of one stage at SS
proc eco_stage_delay {inst {clock clk}} {
  set name [$inst getName]
  return [expr {[pin_clock_arrival $name/Y $clock ss] - [pin_clock_arrival $name/A $clock ss]}]
}

# buffers at the head of a chain
proc eco_delay_chain {inst count prefix} {
  set head [eco_chain_head $inst]
  lassign [$head getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [get_pins [$head getName]/A] -buffer_cell $::feed_delay_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$i -net_name ${prefix}_net_$i
    set head [eco_chain_head $head]
  }
}

# stages of step ps for need ps, within half a step
proc eco_stages {need step} {
  if {$need <= $step / 2} { return 0 }
  return [expr {int(round($need / $step))}]
}

set design_block [ord::get_db_block]
set eco_pins {}
foreach inst [$design_block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend eco_pins [$inst getName] }
}
set core [mean_clock_arrival clk ss]
set axi [mean_clock_arrival axi_clk ss]
set channel [open $report a]
puts $channel [format "clock, routed, SS: core registers' mean %.1f ps, axi_clk registers' mean %.1f ps, port latency %.1f ps" \
  $core $axi $eco_port_latency]

# register tree root
set root_tail {}
foreach inst [$design_block getInsts] {
  if {[string match clk_root_delay_0* [$inst getName]]} { set root_tail $inst }
}
if {$root_tail eq ""} { error "eco: no delay buffer at the register tree's root" }
set root_step [eco_stage_delay [eco_chain_head $root_tail]]
set late 0.0
foreach name $eco_pins {
  set late [expr {max($late, [pin_clock_arrival $name/clk clk ss] - ($core - $eco_port_latency))}]
}
set root_added [eco_stages $late $root_step]
puts $channel [format "clock: sub-bank pins up to %.1f ps late; %d buffers of %.1f ps at the register tree's root" \
  $late $root_added $root_step]
eco_delay_chain $root_tail $root_added clk_root_eco_delay
set core [expr {$core + $root_added * $root_step}]

# each sub-bank pin
set target [expr {$core - $eco_port_latency}]
foreach name $eco_pins {
  set driver [[[[$design_block findInst $name] findITerm clk] getNet] getITerms]
  set tail {}
  foreach iterm $driver {
    if {[$iterm isOutputSignal]} { set tail [$iterm getInst] }
  }
  set arrival [pin_clock_arrival $name/clk clk ss]
  # the root's stage stands in for a chain of one buffer, which drives the
  # pin itself
  set head [eco_chain_head $tail]
  set step [expr {$head eq $tail ? $root_step : [eco_stage_delay $head]}]
  set added [eco_stages [expr {$target - $arrival}] $step]
  eco_delay_chain $tail $added ${name}_clk_eco_delay
  puts $channel [format "clock: %s/clk at %.1f ps against %.1f; %d buffers of %.1f ps" \
    $name $arrival $target $added $step]
}

# axi_clk root
set axi_tail {}
foreach inst [$design_block getInsts] {
  if {[string match axi_clk_delay_0* [$inst getName]]} { set axi_tail $inst }
}
if {$axi_tail eq ""} { error "eco: no delay buffer at the axi_clk root" }
set axi_step [eco_stage_delay [eco_chain_head $axi_tail] axi_clk]
set axi_added [eco_stages [expr {$core - $axi}] $axi_step]
eco_delay_chain $axi_tail $axi_added axi_clk_eco_delay
puts $channel [format "clock: axi_clk %.1f ps early of the core's new mean %.1f; %d buffers of %.1f ps at its root" \
  [expr {$core - $axi}] $core $axi_added $axi_step]
close $channel

# slew, setup and hold, SLVT in the second setup pass
repair_design
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

set channel [open $report a]
puts $channel "after the ECO's repairs, with the changed nets estimated on their global routes"
close $channel
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
