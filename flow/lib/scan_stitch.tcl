set block [ord::get_db_block]
set design [$block getName]

# chains by clock domain
set chain_clocks [dict create \
  subbank {0 clk 1 clk 2 clk 3 clk} \
  bank {24 clk 25 clk 26 clk 27 axi_clk}]
if {[info exists ::scan_chain_clocks]} {
  set chains $::scan_chain_clocks
} elseif {[dict exists $chain_clocks $design]} {
  set chains [dict get $chain_clocks $design]
} else {
  error "scan_stitch: no chains for $design"
}
if {[info exists ::scan_chains] && [string is integer -strict $::scan_chains] && $::scan_chains != [dict size $chains]} {
  error "scan_stitch: the block's setup asks for $::scan_chains chains, the stitch has [dict size $chains]"
}

# scan_in net behind any port buffers
proc scan_input_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} break
    set net $output
  }
  return $net
}

# clock port behind a register
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} { set next [$pin getNet] }
    }
    set net $next
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# scan flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} { error "scan_stitch: [$inst getName] is not placed" }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
  dict lappend flops $clock $inst
}

# snake order and chain cuts
# the flops are ordered in strips of a few flop pitches and cut into chains
# of equal length. The strips run across the logic, in rows for the top's
# horizontal spine and in columns for the sub-bank's vertical channels
# (scan_snake in the block's setup), so that a chain crosses between two
# regions of logic once and not on each strip.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set snake [expr {[info exists ::scan_snake] ? $::scan_snake : "rows"}]
if {$snake ni {rows columns}} {
  error "scan_stitch: scan_snake is $snake, not rows or columns"
}
set order [dict create]
dict for {clock members} $flops {
  set pitch [expr {sqrt(double([$core dx]) * [$core dy] / [llength $members])}]
  set strip [expr {max(1, int(2 * $pitch / $row_height)) * $row_height}]
  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    if {$snake eq "rows"} {
      set band [expr {($y - [$core yMin]) / $strip}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName] $inst]
    } else {
      set band [expr {($x - [$core xMin]) / $strip}]
      lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] [$inst getName] $inst]
    }
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  dict set order $clock [lmap item $sorted {lindex $item 3}]
}

set report_dir [file join [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}] $design reports]
file mkdir $report_dir
set summary [open $report_dir/scan_chains.txt w]
set listing [open $report_dir/scan_chains.tsv w]
puts $summary "chain\tclock\tflops\tinversions\tscan_out_polarity\tthrough"
puts $listing "chain\tposition\tinstance"

dict for {clock members} $order {
  set indices {}
  dict for {index chain_clock} $chains {
    if {$chain_clock eq $clock} { lappend indices $index }
  }
  if {![llength $indices]} { error "scan_stitch: $clock has [llength $members] scan flops and no chain" }
  set count [llength $indices]
  set total [llength $members]
  set start 0
  foreach index $indices {
    set length [expr {$total / $count + ([lsearch $indices $index] < $total % $count)}]
    set chain [lrange $members $start [expr {$start + $length - 1}]]
    incr start $length
    if {![llength $chain]} { error "scan_stitch: chain $index is empty" }

    # chain end nearer scan_out
    # the output side gets the shorter wire because, with equal port budgets,
    # it also carries the last flop's clock-to-output. Ordered for the shorter
    # sum of both wires, the sub-bank's chain 0 ended at the far end of its
    # channel and missed its output budget by 49.9 ps in the release run.
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch: no scan ports for chain $index" }
    lassign [$out_port getFirstPinLocation] out_placed out_x out_y
    if {$out_placed} {
      set first [centre [lindex $chain 0]]
      set last [centre [lindex $chain end]]
      if {[distance $first [list $out_x $out_y]] < [distance $last [list $out_x $out_y]]} {
        set chain [lreverse $chain]
      }
    }

    # SI from scan_in or the previous flop's QN
    set previous [scan_input_net $block "scan_in\[$index\]"]
    set position 0
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
        $qn connect $previous
      }
      puts $listing "$index\t$position\t[$inst getName]"
      incr position
    }

    # last QN in place of the scan_out tie, behind any port buffers
    set net [$out_port getNet]
    set input ""
    set driver [net_driver $net]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == ($input eq "" ? 1 : 2)} {
      set input [$driver findITerm A]
      set net [$input getNet]
      set driver [net_driver $net]
    }
    if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]] || [llength [$net getITerms]] != ($input eq "" ? 1 : 2)} {
      error "scan_stitch: scan_out\[$index\] is not held by a tie cell alone"
    }
    odb::dbInst_destroy $driver
    if {$input eq ""} {
      $out_port disconnect
      odb::dbNet_destroy $net
      $out_port connect $previous
    } else {
      $input disconnect
      odb::dbNet_destroy $net
      $input connect $previous
    }

    # one inversion per SDFH (QN)
    set inversions [llength $chain]
    puts $summary "$index\t$clock\t[llength $chain]\t$inversions\t[expr {$inversions % 2 ? "inverted" : "true"}]\t-"
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops, $inversions inversions"
  }
}

# chains through the sub-banks
# top chain 4s+k runs through chain k of sub-bank s, as the netlist wires it
# behind any port and repair buffers
proc unbuffered {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}
set subbank_report [file join [file dirname [file dirname $report_dir]] subbank reports scan_chains.txt]
set subbank_chains [dict create]
if {[file exists $subbank_report]} {
  set channel [open $subbank_report]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] k clock length inversions
    dict set subbank_chains $k [list $length $inversions]
  }
  close $channel
}
foreach inst [$block getInsts] {
  if {![regexp {^u_subbank(\d)$} [$inst getName] -> subbank]} continue
  for {set k 0} {$k < 4} {incr k} {
    set index [expr {4 * $subbank + $k}]
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set in_pin [[$inst findITerm "scan_in\[$k\]"] getNet]
    set out_pin [[$inst findITerm "scan_out\[$k\]"] getNet]
    if {$in_net eq "NULL" || [unbuffered $in_pin] ne $in_net} {
      error "scan_stitch: scan_in\[$index\] does not reach [$inst getName]/scan_in\[$k\]"
    }
    if {$out_net eq "NULL" || [unbuffered $out_net] ne $out_pin} {
      error "scan_stitch: scan_out\[$index\] is not driven by [$inst getName]/scan_out\[$k\]"
    }
    lassign [expr {[dict exists $subbank_chains $k] ? [dict get $subbank_chains $k] : {? ?}}] length inversions
    puts $summary "$index\tclk\t$length\t$inversions\t[expr {[string is integer $inversions] ? ($inversions % 2 ? "inverted" : "true") : "?"}]\tu_subbank$subbank chain $k"
  }
}

close $summary
close $listing
