# tree buffers
# leaf clusters are small and close to keep a leaf's slew at the flops' clock
# pins under the 60 ps that sign-off allows at the typical corner
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30

# tree options
# tree buffers stay where the tree builder puts them and are legalized
# afterwards. The builder treats the bounding box of each group of abutting
# macros and hard blockages as one obstruction, and the box of the group
# formed by the left stack's way B column, the right stack's way A column,
# the check macros and the band blockage covers the open area above the
# right stack. In run s6 the builder moved buffers out of that box onto its
# edge, up to 90 um from the registers they drive.
set clock_tree_options {-no_obstruction_aware}

# repair margins over sign-off's extraction
set setup_margin 10
set hold_margin 10

# open regions
# each clock tree covers one region without macros, so that its branch points
# stand among its registers. A region is the channel beside a stack or the
# band above it, on one side of the die's vertical centre line.
proc find_clock_regions {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ::die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set ::stack_top [dict create west 0 east 0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $::die_centre ? "west" : "east"}]
    dict set ::stack_top $side [expr {max([dict get $::stack_top $side], [$box yMax])}]
  }
}

proc clock_region {pin} {
  lassign [$pin getAvgXY] found x y
  return [clock_region_at $x $y]
}

proc clock_region_at {x y} {
  set side [expr {$x < $::die_centre ? "west" : "east"}]
  return ${side}_[expr {$y > [dict get $::stack_top $side] ? "band" : "channel"}]
}

proc place_at_centroid {inst pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  place_region_root $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# channel roots at the mouth
# a channel's root and gate stand at its mouth, where the net above them
# stays in the band and the channel's tree runs down the channel. The macros
# block M1 to M4, so a wire from among the stacks into a channel runs up to
# the band and back down it. With the root at the channel's centroid, the net
# above it took 330 ps on the global route's parasitics against about 40 ps
# on placement's.
proc place_region_root {inst x y count} {
  set region [clock_region_at $x $y]
  if {[string match *_channel $region]} {
    set side [lindex [split $region _] 0]
    set y [expr {[dict get $::stack_top $side] + [ord::microns_to_dbu 1.0]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "clock: %s drives %d registers of %s from (%.1f, %.1f)" [$inst getName] $count $region \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# clock gates, one per region
# a gate keeps the region that holds most of its registers, and each other
# region gets a copy on the same clock, enable and test enable. The gated
# line register lies in both channels and partly in the bands, and from one
# gate in the middle the tree builder drove the east channel's leaves from
# buffers in the west channel, over up to 95 um of leaf wire.
proc split_clock_gates {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set regions {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {[[$pin getMTerm] getName] ne "CLK"} {
        error "clock: [$net getName] drives [[$pin getInst] getName]/[[$pin getMTerm] getName], not a register's clock pin"
      }
      dict lappend regions [clock_region $pin] $pin
    }
    set largest ""
    dict for {region pins} $regions {
      if {$largest eq "" || [llength $pins] > [llength [dict get $regions $largest]]} {
        set largest $region
      }
    }
    place_at_centroid $inst [dict get $regions $largest]
    dict for {region pins} $regions {
      if {$region eq $largest} continue
      set copy [odb::dbInst_create $block $master "[$inst getName]_$region"]
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
      }
      set region_net [odb::dbNet_create $block "[$net getName]_$region"]
      $region_net setSigType CLOCK
      [$copy findITerm GCLK] connect $region_net
      foreach pin $pins {
        $pin disconnect
        $pin connect $region_net
      }
      place_at_centroid $copy $pins
    }
  }
}

# ungated registers, one root buffer per region
# one tree over both sides spread the registers' arrivals over 71 ps at FF,
# and one tree a side over 55 ps, because branch points fell on the macros
# between the regions and a band's leaves lay up to 65 um from their branch
# buffer in the channel below
proc split_register_tree {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]
  set regions {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK"} continue
    if {![string match *DF* [[[$pin getInst] getMaster] getName]]} continue
    dict lappend regions [clock_region $pin] $pin
  }
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  dict for {region pins} $regions {
    set buffer [odb::dbInst_create $block $master clock_root_$region]
    set region_net [odb::dbNet_create $block clk_$region]
    $region_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $region_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $region_net
    }
    place_at_centroid $buffer $pins
  }
}

# SRAM clock pins
# the SRAM clock pins are taken off the net before the tree is built, and
# each gets a separate leaf buffer afterwards beside the nearest register
# leaf, because the tree builder puts macros on a separate tree that is
# balanced against the registers only coarsely
proc clock_off_tree {} {
  find_clock_regions
  split_clock_gates
  split_register_tree
  detailed_placement

  # the clock gates are held firm because the tree builder moves a gate to
  # the centre of its registers, which put the channels' gates back among
  # the stacks
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
    }
  }

  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    set pin [$inst findITerm clk]
    lappend ::macro_clock_pins $pin
    $pin disconnect
  }
  puts "clock: [llength $::macro_clock_pins] macro clock pins held off the tree"
}

# whether a buffer reaches the clock port through buffers alone, to keep the
# SRAMs off the clock gates' branches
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

# register leaves, the tree buffers that drive flop clock pins
proc clock_on_tree {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
    }
  }

  set tree {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    set flops {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers [$load getInst]
      } elseif {[string match *DF* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
        lappend flops $load
      }
    }
    if {[llength $flops]} {
      dict set tree $inst [list $net $buffers $flops]
    }
  }

  # registers on a branch
  # a register on a branch net moves to the nearest leaf below that branch.
  # The tree builder gives a cluster of one register no leaf buffer, which
  # leaves that register on a branch net among the leaf buffers, one stage
  # ahead of the others (23 ps early at FF in run s3).
  dict for {inst entry} $tree {
    lassign $entry net buffers flops
    if {![llength $buffers]} continue
    foreach pin $flops {
      lassign [$pin getAvgXY] found pin_x pin_y
      set nearest ""
      set best 0
      foreach buffer $buffers {
        if {![dict exists $tree $buffer]} continue
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $buffer
          set best $distance
        }
      }
      if {$nearest eq ""} continue
      $pin disconnect
      $pin connect [lindex [dict get $tree $nearest] 0]
      puts [format "clock: %s moved from %s to %s" [[$pin getInst] getName] [$net getName] \
        [[lindex [dict get $tree $nearest] 0] getName]]
    }
  }

  set leaves {}
  dict for {inst entry} $tree {
    lassign $entry net buffers flops
    if {![llength $buffers] && [clock_port_behind $inst]} {
      lappend leaves $inst
    }
  }
  if {![llength $leaves]} {
    error "clock: the tree has no register leaves"
  }

  # a leaf per SRAM
  # each SRAM gets a leaf fed from the parent of the nearest register leaf,
  # because an SRAM clock pin loads 25 fF. Joined to register leaves, three
  # macros shared one leaf and the check macros' clock came up to 47 ps after
  # the registers' mean arrival at FF in run s6.
  set leaf_master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set index 0
  foreach pin $::macro_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s from %s, beside %s" [[$pin getInst] getName] [$net getName] \
      [$parent getName] [$nearest getName]]
    incr index
  }
}
