source flow/lib/setup.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# targets
# skew and insertion delay are only reported here, because the one bound of
# the Data bank specification (section Clock trees), the port registers'
# 44 ps window, is sign-off's clocks check. A bound in ps set here is judged
# against each sink group.
set skew_limit ""
set insertion_limit ""

file mkdir $build_root/checks
set result_file $build_root/checks/clock_tree_${block_name}_$corner.txt
file delete $result_file
set lines {}
set failures 0

proc line {text} {
  lappend ::lines $text
}

proc judged {ok} {
  if {$ok} {
    return pass
  }
  incr ::failures
  return FAIL
}

proc finish {} {
  line [expr {$::failures ? "CLOCK TREE FAIL ($::failures)" : "CLOCK TREE PASS"}]
  set channel [open $::result_file w]
  puts $channel [join $::lines \n]
  close $channel
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

proc give_up {message} {
  incr ::failures
  line "FAIL $message"
  finish
}

if {$corner ni {ss ff}} {
  give_up "CORNER must be ss or ff, not $corner"
}

# database and parasitics: the finished layout and its extraction, or any
# database named by CLOCK_DB with placement estimates
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
  set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
} else {
  set database $build_dir/6_final.odb
  set spef $build_dir/6_final.spef
}
foreach input [list $database $spef] {
  if {$input ne "" && ![file exists $input]} {
    give_up "missing $input"
  }
}
line "clock tree of $block_name at the $corner corner"
line "database    $database"

# kit views of one corner, the SRAMs' typical views, the sub-bank's own view
read_db $database
source $platform_dir/liberty_suppressions.tcl
set process [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
foreach lib [dict get $block_libs $corner] {
  read_liberty $lib
}
set child_views [llength [dict get $block_libs $corner]]
if {$block_name eq "bank" && !$child_views} {
  line "sub-bank    no timing view, so its clock pins load the tree with no capacitance"
}
apply_settings

if {$spef ne ""} {
  read_spef $spef
  line "parasitics  $spef"
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# the estimate needs the clocks defined, so that clock nets take their own RC
if {$spef eq ""} {
  estimate_parasitics -placement
  line "parasitics  placement estimate, not a sign-off figure"
}

# sinks of each clock: register clock pins, and the clock pins of macros
# (SRAMs, and the sub-banks at the top)
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}
set macro_names [lmap cell $macro_cells {get_full_name $cell}]

proc sinks {clock} {
  set groups [dict create registers {} macros {}]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set group [expr {[get_full_name [get_cells -of_objects $pin]] in $::macro_names ? "macros" : "registers"}]
      dict lappend groups $group [list $pin $edge]
    }
  }
  # macros without a sequential timing view are no registers to OpenSTA
  foreach cell $::macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[catch {get_property $pin clocks} clocks_at_pin]} continue
      if {[lsearch -exact [lmap clock_object $clocks_at_pin {get_name $clock_object}] $clock] < 0} continue
      if {[lsearch -exact [lmap entry [dict get $groups macros] {get_full_name [lindex $entry 0]}] [get_full_name $pin]] >= 0} continue
      dict lappend groups macros [list $pin rise]
    }
  }
  return $groups
}

# arrival of the active edge, midway between early and late as the port
# budgets count it, or empty where the clock does not arrive
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [dict create count [llength $values] min $low max $high mean [expr {$sum / [llength $values]}] skew [expr {$high - $low}]]
}

line ""
line [format "%-8s %-10s %6s %9s %9s %9s %9s  %s" clock sinks count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" result]
set figures [dict create]
set tree_faults {}
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  set sources [get_property [get_clocks $clock] sources]
  set root_pins {}
  foreach source $sources {
    set root_net [get_nets -quiet [get_full_name $source]]
    if {$root_net ne ""} {
      set root_pins [concat $root_pins [lmap pin [get_pins -of_objects $root_net] {get_full_name $pin}]]
    }
  }
  set groups [sinks $clock]
  set total 0
  dict for {group entries} $groups {
    if {![llength $entries]} continue
    set values {}
    set unreached 0
    set on_root 0
    foreach entry $entries {
      lassign $entry pin edge
      set time [arrival $pin $edge]
      if {$time eq ""} {
        incr unreached
      } else {
        lappend values $time
      }
      if {[get_full_name $pin] in $root_pins} {
        incr on_root
      }
    }
    incr total [llength $entries]
    if {$unreached} {
      lappend tree_faults "$unreached $clock $group without a propagated arrival"
    }
    if {$on_root} {
      lappend tree_faults "$on_root $clock $group straight on the clock port's net, with no tree"
    }
    if {![llength $values]} continue
    set figure [statistics $values]
    dict set figures $clock $group $figure
    set ok 1
    if {$skew_limit ne "" && [dict get $figure skew] > $skew_limit} {
      set ok 0
    }
    if {$insertion_limit ne "" && [dict get $figure max] > $insertion_limit} {
      set ok 0
    }
    set result [expr {$skew_limit eq "" && $insertion_limit eq "" ? "-" : [judged $ok]}]
    line [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock $group [dict get $figure count] \
      [dict get $figure min] [dict get $figure mean] [dict get $figure max] [dict get $figure skew] $result]
  }
  if {!$total} {
    lappend tree_faults "$clock reaches no register or macro clock pin"
  }
}

# between the trees at the top, where the AXI slave and the register file
# trade data every other core cycle
if {[dict exists $figures clk registers] && [dict exists $figures axi_clk registers]} {
  set core [dict get $figures clk registers]
  set axi [dict get $figures axi_clk registers]
  line ""
  line [format "axi_clk registers against clk registers: mean %+.1f ps, from %+.1f to %+.1f ps" \
    [expr {[dict get $axi mean] - [dict get $core mean]}] \
    [expr {[dict get $axi min] - [dict get $core max]}] [expr {[dict get $axi max] - [dict get $core min]}]]

  # worst paths between the two clocks, read with the constraints' allowance
  # for skew between the pins; sign-off's timing check judges them
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
      if {![llength $paths]} {
        lappend tree_faults "no $check path from $from to $to"
        continue
      }
      set path [lindex $paths 0]
      line [format "%-7s to %-7s %-5s worst slack %8.1f ps, %s to %s" $from $to $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# the early feed of each sub-bank against its own insertion, when the
# sub-bank's figures of the same corner are at hand
if {$block_name eq "bank" && [dict exists $figures clk registers] && [dict exists $figures clk macros]} {
  set feed [expr {[dict get $figures clk registers mean] - [dict get $figures clk macros mean]}]
  set child_result $build_root/checks/clock_tree_subbank_$corner.txt
  set insertion ""
  if {[file exists $child_result]} {
    set channel [open $child_result]
    regexp -line {^clk\s+registers\s+\d+\s+\S+\s+(\S+)} [read $channel] -> insertion
    close $channel
  }
  line [format "sub-bank clock pins ahead of the top's registers by %.1f ps%s" $feed \
    [expr {$insertion eq "" ? "" : [format ", sub-bank insertion %.1f ps in %s" $insertion $child_result]}]]
}

line ""
if {[llength $tree_faults]} {
  line "tree        [join $tree_faults {, }] [judged 0]"
} else {
  line "tree        every sink has a propagated arrival behind a buffered tree pass"
}
finish
