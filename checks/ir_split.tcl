package require json

set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set reports [dict create \
  subbank [expr {[info exists ::env(SUBBANK_REPORT)] ? $::env(SUBBANK_REPORT) : "build/signoff/subbank/report.json"}] \
  bank [expr {[info exists ::env(BANK_REPORT)] ? $::env(BANK_REPORT) : "build/signoff/bank/report.json"}]]

# static drop per rail in percent of the supply, shared between the levels
# because their drops add (Data bank specification, section Power grid and IR drop)
set rail_limit 3.0
set shares {subbank 0.5 bank 2.5}

file mkdir $build_root/checks
set result_file $build_root/checks/ir_split.txt
file delete $result_file
set lines {}
set failures 0

proc line {text} {
  lappend ::lines $text
}

proc finish {} {
  line [expr {$::failures ? "IR SPLIT FAIL ($::failures)" : "IR SPLIT PASS"}]
  set channel [open $::result_file w]
  puts $channel [join $::lines \n]
  close $channel
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

# {rail percent} from the drop/RAIL items of sign-off's ir check, or a reason
proc level_drops {path} {
  if {![file exists $path]} {
    return [list missing "missing $path"]
  }
  set channel [open $path]
  if {[catch {json::json2dict [read $channel]} report]} {
    close $channel
    return [list missing "$path is no JSON report: $report"]
  }
  close $channel
  if {![dict exists $report checks ir]} {
    return [list missing "missing ir figures, sign-off's ir check did not run for $path"]
  }
  set drops [dict create]
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(.+)$} $name -> rail]} continue
    set text [dict get $item text]
    if {![regexp {^([-+0-9.eE]+) %} $text -> value] || ![string is double -strict $value]} {
      return [list missing "$name could not be read in $path ([dict get $item status]: $text)"]
    }
    dict set drops $rail $value
  }
  if {![dict size $drops]} {
    set reason [lindex [lmap item [dict get $report checks ir items] {dict get $item text}] 0]
    return [list missing "missing ir figures in $path (ir check [dict get $report checks ir status]: $reason)"]
  }
  return [list found $drops]
}

set drops [dict create]
dict for {level path} $reports {
  lassign [level_drops $path] state found
  if {$state ne "found"} {
    incr failures
    line "FAIL $found"
    continue
  }
  dict set drops $level $found
}
if {$failures} {
  finish
}

set rails [lsort -unique [concat [dict keys [dict get $drops subbank]] [dict keys [dict get $drops bank]]]]
line "static IR drop per rail, sub-bank from [dict get $reports subbank], top from [dict get $reports bank]"
line ""
line [format "%-8s %12s %12s %12s  %s" rail "sub-bank (%)" "top (%)" "sum (%)" result]
line [format "%-8s %12.1f %12.1f %12.1f" "at most" [dict get $shares subbank] [dict get $shares bank] $rail_limit]
foreach rail $rails {
  set ok 1
  set cells {}
  foreach level {subbank bank} {
    if {![dict exists $drops $level $rail]} {
      lappend cells missing
      set ok 0
    } else {
      set value [dict get $drops $level $rail]
      lappend cells [format %.3f $value]
      if {$value > [dict get $shares $level]} {
        set ok 0
      }
    }
  }
  set sum -
  if {[dict exists $drops subbank $rail] && [dict exists $drops bank $rail]} {
    set sum [format %.3f [expr {[dict get $drops subbank $rail] + [dict get $drops bank $rail]}]]
    if {$sum > $rail_limit} {
      set ok 0
    }
  }
  if {!$ok} {
    incr failures
  }
  line [format "%-8s %12s %12s %12s  %s" $rail {*}$cells $sum [expr {$ok ? "pass" : "FAIL"}]]
}
line ""
finish
