package require json

set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set reports [dict create \
  subbank [expr {[info exists ::env(SUBBANK_REPORT)] ? $::env(SUBBANK_REPORT) : "$signoff_dir/subbank/report.json"}] \
  bank [expr {[info exists ::env(BANK_REPORT)] ? $::env(BANK_REPORT) : "$signoff_dir/bank/report.json"}]]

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

# figures of the top's own analysis for one rail, or a reason
proc spread_figures {path} {
  if {![file exists $path]} {
    return [list missing "missing $path"]
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {dict size $text}]} {
    return [list missing "$path is no list of figures"]
  }
  foreach key {supply_v cells_w subbank_w cells_pct cells_mv spread_pct spread_mv spread_own_mv} {
    if {![dict exists $text $key] || ![string is double -strict [dict get $text $key]]} {
      return [list missing "$key is missing or no number in $path"]
    }
  }
  foreach key {cells_at spread_at spread_own_at} {
    if {![dict exists $text $key] || [llength [dict get $text $key]] != 3} {
      return [list missing "$key is missing or no location in $path"]
    }
  }
  return [list found $text]
}

# sign-off's figures of both levels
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

if {[dict size $drops] == 2} {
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
}

# the top's own analysis
# the top's figure is also taken from an analysis that draws each sub-bank's
# current at the M4 to M5 vias of the sub-bank's run, because sign-off's ir
# check joins each sub-bank's pins at one node. It is judged against the same
# share, with the top's cells alone and with the sub-banks loaded.
if {[info exists ::env(IR_SPREAD_RESULTS)]} {
  set spread_dir $::env(IR_SPREAD_RESULTS)
} else {
  set spread_dir $build_root/checks/ir_spread
  file delete -force $spread_dir
  file mkdir $spread_dir
  set ::env(SIGNOFF_DIR) $signoff_dir
  set ::env(IR_SPREAD_DIR) $spread_dir
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  set log $spread_dir/ir_spread.log
  if {[catch {exec openroad -no_init -no_splash -exit -threads $threads [file dirname [info script]]/ir_spread.tcl > $log 2>@1}]} {
    set channel [open $log]
    set errors [lsearch -all -inline [split [read $channel] \n] Error*]
    close $channel
    incr failures
    line "FAIL the top's own analysis stopped ([expr {[llength $errors] ? [lindex $errors end] : "no error line"}], $log)"
  }
}

set spread [dict create]
foreach rail {VDD VSS} {
  lassign [spread_figures $spread_dir/$rail.txt] state found
  if {$state ne "found"} {
    incr failures
    line "FAIL $found"
    continue
  }
  dict set spread $rail $found
}

if {[dict size $spread]} {
  set figures [lindex [dict values $spread] 0]
  line "top's own analysis, each sub-bank's current at its own M4 to M5 vias, from $spread_dir"
  line [format "power: own cells %.1f mW, sub-banks 6 x %.1f mW, %.1f mW in all, at %.2f V" \
    [expr {[dict get $figures cells_w] * 1000}] [expr {[dict get $figures subbank_w] * 1000}] \
    [expr {([dict get $figures cells_w] + 6 * [dict get $figures subbank_w]) * 1000}] [dict get $figures supply_v]]
  line ""
  line [format "%-8s %14s %14s %12s  %s" rail "own cells (%)" "with subs (%)" "+ sub (%)" result]
  line [format "%-8s %14.1f %14.1f %12.1f" "at most" [dict get $shares bank] [dict get $shares bank] $rail_limit]
  dict for {rail figures} $spread {
    set own [dict get $figures cells_pct]
    set loaded [dict get $figures spread_pct]
    set ok [expr {$own <= [dict get $shares bank] && $loaded <= [dict get $shares bank]}]
    set sum -
    if {[dict exists $drops subbank $rail]} {
      set sum [format %.2f [expr {[dict get $drops subbank $rail] + $loaded}]]
      if {$sum > $rail_limit} {
        set ok 0
      }
    }
    if {!$ok} {
      incr failures
    }
    line [format "%-8s %14.2f %14.2f %12s  %s" $rail $own $loaded $sum [expr {$ok ? "pass" : "FAIL"}]]
  }
  line ""
  dict for {rail figures} $spread {
    line [format "%s own cells alone: %.1f mV at %s (%s, %s)" $rail [dict get $figures cells_mv] {*}[dict get $figures cells_at]]
    line [format "%s with sub-banks: %.1f mV at %s (%s, %s), own cells %.1f mV at %s (%s, %s)" $rail \
      [dict get $figures spread_mv] {*}[dict get $figures spread_at] \
      [dict get $figures spread_own_mv] {*}[dict get $figures spread_own_at]]
  }
  line ""
}
finish
