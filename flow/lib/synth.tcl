yosys -import

set block $::env(BLOCK)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/$block
file mkdir $out/reports $out/synth

# slow LVT libraries
# the combinational libraries are unpacked into the build because abc reads
# no gzip
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set copy $out/synth/asap7sc7p5t_$name.lib
  exec gzip -dc $lib_dir/asap7sc7p5t_$name.lib.gz > $copy
  lappend libs $copy
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $seq_lib
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }

# the platform's dont_use list, and DFFHQx4, which has no scan twin
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} { lappend dont_use_args -dont_use $pattern }

# cells and macros as blackboxes
foreach lib $libs { read_liberty -lib $lib }
read_liberty -lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_64x28.lib

# rtl, the package first
set files [list rtl/bank_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $files} { lappend files $file }
}

# the top takes the sub-bank as a hardened block, from its port list alone
set slang_args [list --top $block --no-implicit-memories]
if {$block eq "bank"} { lappend slang_args --blackboxed-module subbank }
read_slang {*}$slang_args {*}$files
setattr -unset init

# generic synthesis
# no fsm recoding, to keep each register's name
hierarchy -check -top $block
synth -top $block -flatten -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# register names
splitnets
yosys rename -wire t:*DFF*

# flip-flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# gates
# the script maps for delay at the core period, then recovers area and sizes
# gates. Adders stay as gates because the kit's full adders are slow at SS.
setundef -zero
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,{D},-c;dnsize,{D},-c"
set constraints $out/synth/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -D 889 -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints

# the hardened sub-bank is instantiated by name alone, with its defaults
if {$block eq "bank"} {
  set dump [tee -q -s result.string dump t:subbank]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:subbank
  }
}

# netlist cleanup
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# reports and netlist
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/1_synth_stat.txt stat {*}$lib_args -liberty $lib_dir/fakeram7_64x256.lib -liberty $lib_dir/fakeram7_64x28.lib
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
