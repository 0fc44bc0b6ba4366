# clocks
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# twice the derate on the SRAM macros, which have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x*]

# test mode
# shift mode times the chains, so scan_en is held high
set_case_analysis 1 [get_ports scan_en]

# drive and load
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# functional port budgets
set inputs [get_ports -filter "direction == input" {p0_* p1_* repair_* rst_n}]
set_input_delay {*}$core -max 560 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 560 [get_ports beat_*]
set_output_delay {*}$core -min 0 [get_ports beat_*]

# scan
# the bank gives the tester half of the 5 ns cycle at its pins, and the
# wire from those pins to a sub-bank takes up to 500 ps more
set_input_delay {*}$core -max 3000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
