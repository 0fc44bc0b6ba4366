set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan_replace: [$block getName] has no scan_en port" }
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# flops whose D a net reaches through buffers and inverters
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master] && [[$pin getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# reset synchronizers
# the two stages are found from each asynchronous reset pin as well as by
# instance name, because synthesis may name the last stage after the wire
# that it drives
set asynchronous_resets [dict create bank {rst_n axi_rst_n} subbank {}]
set synchronizers {}
foreach port [dict get $asynchronous_resets [$block getName]] {
  set pin [$block findBTerm $port]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  foreach first [flops_behind [$pin getNet]] {
    lappend synchronizers $first
    set output [[$first findITerm QN] getNet]
    if {$output ne "NULL"} { lappend synchronizers {*}[flops_behind $output] }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_(core|axi)_reset_sync[./]} [$inst getName]]} { lappend synchronizers $inst }
}
set synchronizers [lsort -unique $synchronizers]

# SDFH swap at the same drive
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {$inst in $synchronizers} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "scan_replace: no SDFHx$drive for $name" }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  $inst rename "$name.scan_replace"
  set scan [odb::dbInst_create $block $master $name]
  if {[$inst isPlaced]} {
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst

  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }

  # SI is tied to scan_en until the chains are stitched after global placement
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect $enable
  incr swapped
}

# check for unscanned flops
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && $inst ni $synchronizers} {
    error "scan_replace: [$inst getName] ($master) has no scan twin"
  }
}
puts "scan_replace: $swapped flops swapped to SDFH, [llength $synchronizers] synchronizer flops kept:"
foreach inst $synchronizers { puts "  [$inst getName]" }
