# slew and capacitance on the routed wires
# the misses left after the route are mostly placement buffers (BUFx2 and
# BUFx3) on long wires, which the repair sizes up
repair_design

# drivers still over the limit on the extracted wires
# repair_design sizes on estimated wires (EST-0027), which miss the detours
# of the routed ones: in run s22 place5426, a BUFx2, drove 36 fF over a
# 74 um span and _16245_/A2 read 356.7 ps, and the repair left it
with_output_to_variable slew_report { report_check_types -max_slew -violators }
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {[regexp {^BUFx[23]_ASAP7_75t_(L|SL)$} $master -> vt]} {
    replace_cell [get_full_name $inst] BUFx6f_ASAP7_75t_$vt
    puts "eco: [get_full_name $inst] $master to BUFx6f for $name"
  } else {
    puts "eco: $name over the slew limit, driver $master not sized here"
  }
}

# setup by sizing only
# setup repair with buffers put them in the full channels on the routed
# wires, and the worst path came out worse
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal

repair_timing -hold -hold_margin $hold_margin
