set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $::env(CASE_DB)

# one register clocked straight from the clk port, around the tree
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $root
    puts "[$inst getName] clocked from the clk port"
    break
  }
}

file mkdir $build_root/checks/cases
write_db $build_root/checks/cases/clock_on_root.odb
