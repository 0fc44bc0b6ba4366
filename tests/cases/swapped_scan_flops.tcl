set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(SUBBANK_DB)] ? $::env(SUBBANK_DB) : "$build_root/subbank/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

# chain 1 at positions 100 to 102, from the stitch listing
set listing [open [file join [file dirname $database] reports scan_chains.tsv]]
set flops {}
while {[gets $listing line] >= 0} {
  lassign [split $line \t] chain position name
  if {$chain eq "1" && $position >= 100 && $position <= 102} {
    lappend flops [$block findInst $name]
  }
}
close $listing
lassign $flops first second third

# the second flop takes the first one's place and the first follows it
set before [[$first findITerm SI] getNet]
set first_out [[$first findITerm QN] getNet]
set second_out [[$second findITerm QN] getNet]
foreach {flop net} [list $second $before $first $second_out $third $first_out] {
  set pin [$flop findITerm SI]
  $pin disconnect
  $pin connect $net
}

file mkdir $build_root/scan_sim
write_db $build_root/scan_sim/swapped_scan_flops.odb
