# tree buffers
# leaf clusters stay small and close, so that a leaf's slew at the flops' clock
# pins stays under the 60 ps that sign-off allows at the typical corner
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_tree_options {}

# repair margins over sign-off's extraction
set setup_margin 10
set hold_margin 10

# clock gates, one a side
# the gated line register lies in both channels. From one gate in the
# middle, the tree builder drove the east channel's leaves from buffers in
# the west channel, over up to 95 um of leaf wire, and the register's clock
# arrivals spread from 313 to 556 ps at the slow corner. A gate whose
# registers lie on both sides of the die's vertical centre line gets a copy
# on the same clock, enable and test enable for the east side's registers,
# and each gate stands at the centroid of its own registers, so that each
# side gets a tree of its own.
proc split_clock_gates {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sides [dict create west {} east {}]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {[[$pin getMTerm] getName] ne "CLK"} {
        error "clock: [$net getName] drives [[$pin getInst] getName]/[[$pin getMTerm] getName], not a register's clock pin"
      }
      lassign [$pin getAvgXY] found x y
      dict lappend sides [expr {$x < $centre ? "west" : "east"}] $pin
    }
    if {![llength [dict get $sides west]] || ![llength [dict get $sides east]]} continue
    set copy [odb::dbInst_create $block $master "[$inst getName]_east"]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set east_net [odb::dbNet_create $block "[$net getName]_east"]
    $east_net setSigType CLOCK
    [$copy findITerm GCLK] connect $east_net
    foreach pin [dict get $sides east] {
      $pin disconnect
      $pin connect $east_net
    }
    foreach gate [list $inst $copy] side {west east} {
      set sum_x 0
      set sum_y 0
      set pins [dict get $sides $side]
      foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $pins]
      $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $gate setPlacementStatus PLACED
      puts [format "clock: %s drives %d registers from (%.1f, %.1f)" [$gate getName] $count \
        [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    }
  }
  detailed_placement
}

# SRAM clock pins
# the tree builder puts macros on a tree of their own, balanced against the
# registers only coarsely, so the SRAMs' clock pins are taken off the net
# before the tree is built and each joins the register leaf nearest it after
proc clock_off_tree {} {
  split_clock_gates
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    set pin [$inst findITerm clk]
    lappend ::macro_clock_pins $pin
    $pin disconnect
  }
  puts "clock: [llength $::macro_clock_pins] macro clock pins held off the tree"
}

# whether a buffer hangs on the clock port through buffers alone, so that
# the SRAMs stay off the clock gates' branches
proc clock_port_behind {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# register leaves: tree buffers that drive flops' clock pins
proc clock_on_tree {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set flops 0
    foreach load [$net getITerms] {
      if {[string match *DF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops && [clock_port_behind $inst]} {
      lappend leaves [list $inst $net]
    }
  }
  if {![llength $leaves]} {
    error "clock: the tree has no register leaves"
  }
  foreach pin $::macro_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    $pin connect [lindex $nearest 1]
    puts [format "clock: %s on %s, %.1f um away" [[$pin getInst] getName] \
      [[lindex $nearest 1] getName] [ord::dbu_to_microns $best]]
  }
}
