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

# SRAM clock pins
# the tree builder puts macros on a tree of their own, balanced against the
# registers only coarsely, so the SRAMs' clock pins are taken off the net
# before the tree is built and each joins the register leaf nearest it after
proc clock_off_tree {} {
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
