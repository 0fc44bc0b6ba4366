# clocks
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# twice the derate on the SRAM macros, which have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x*]

# test mode
# scan_en is 1 only while shifting, so functional timing holds it low
set_case_analysis 0 [get_ports scan_en]

# drive and load
# the top drives each pin from a BUFx4 beside the sub-bank and buffers each
# output within about 20 um of wire (0.5 fF and 0.17 fF/um). Timing views are
# written with PORT_DRIVERS=0 because write_timing_model would count the
# driver into each arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# budgets between levels
# the top takes 560 ps of the 862 ps after uncertainty, because its E1 issue
# registers and E7 return registers stand at the spine centre, up to about
# 330 um of repeated wire from a corner sub-bank's farthest pin. Its share
# covers clock-to-output, that wire, the bus fanout and the return AND-OR
# (about 300 ps). The sub-bank keeps the other 302 ps on each side for a pin
# buffer, up to 100 um of band wire and the setup or clock-to-output of its
# registers next to the port edge (about 110 ps).
set inputs [get_ports -filter "direction == input" {p0_* p1_* repair_* rst_n scan_in*}]
set_input_delay {*}$core -max 560 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {beat_* scan_out*}]
set_output_delay {*}$core -max 560 $outputs
set_output_delay {*}$core -min 0 $outputs
