set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(BANK_DB)] ? $::env(BANK_DB) : "$build_root/bank/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

# chain 27 at positions 29 and 40, from the stitch listing
set listing [open [file join [file dirname $database] reports scan_chains.tsv]]
while {[gets $listing line] >= 0} {
  lassign [split $line \t] chain position name
  if {$chain eq "27" && $position in {29 40}} {
    set flop($position) [$block findInst $name]
  }
}
close $listing

# position 40 shifts from position 29, so ten flops drop out of the chain
set pin [$flop(40) findITerm SI]
$pin disconnect
$pin connect [[$flop(29) findITerm QN] getNet]

file mkdir $build_root/scan_sim
write_db $build_root/scan_sim/broken_scan_chain.odb
