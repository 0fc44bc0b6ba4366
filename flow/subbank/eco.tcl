# slew and capacitance on the routed wires
# the misses left after the route are mostly placement buffers (BUFx2 and
# BUFx3) on long wires, which the repair sizes up
repair_design

# setup by sizing only
# setup repair with buffers put them in the full channels on the routed
# wires, and the worst path came out worse
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal

repair_timing -hold -hold_margin $hold_margin
