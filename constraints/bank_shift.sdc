# clocks
# both clock pins run at 200 MHz from one tester source while shifting
create_clock -name clk -period 5000 [get_ports clk]

# axi_clk has a separate pin and tree, in phase with clk
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# skew between the clock pins
# the chip may deliver axi_clk up to 25 ps early or late against clk, so the
# paths between the two clocks carry 25 ps on top of the common uncertainty
set_clock_uncertainty -from clk -to axi_clk -setup 52
set_clock_uncertainty -from clk -to axi_clk -hold 33
set_clock_uncertainty -from axi_clk -to clk -setup 52
set_clock_uncertainty -from axi_clk -to clk -hold 33

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# twice the derate on the SRAM macros, which have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x*]

# test mode
# shift mode times the chains, so scan_en is held high
set_case_analysis 1 [get_ports scan_en]

# the tester holds both reset pins inactive while shifting to keep the logic
# out of reset, because the synchronizers are on no chain
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# drive and load
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets from mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# functional port budgets
set request_inputs [get_ports -filter "direction == input" {req0_* req1_*}]
set_input_delay {*}$core -max 356 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 400 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$core -min 0 [get_ports {req0_ready req1_ready}]
set_input_delay {*}$core -max 400 [get_ports fill_data*]
set_input_delay {*}$core -min 0 [get_ports fill_data*]
set_output_delay {*}$core -max 400 [get_ports {ret0_* ret1_*}]
set_output_delay {*}$core -min 0 [get_ports {ret0_* ret1_*}]
set_input_delay {*}$core -max 490 [get_ports {mesh_east_in* mesh_west_in*}]
set_input_delay {*}$core -min 0 [get_ports {mesh_east_in* mesh_west_in*}]
set_output_delay {*}$core -max 445 [get_ports {mesh_east_out* mesh_west_out*}]
set_output_delay {*}$core -min 0 [get_ports {mesh_east_out* mesh_west_out*}]
set_input_delay {*}$axi -max 889 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 889 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axi_*]

# scan
# chains 0 to 26 shift on clk and chain 27 on axi_clk
# the tester's scan routing outside the bank takes half of the 5 ns cycle on
# either side
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 2500 [get_ports {scan_in[27]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$axi -max 2500 [get_ports {scan_out[27]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[27]}]
