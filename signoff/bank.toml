include = "signoff/bank.limits.toml"
design = "design.json"

# clk and axi_clk come from one source, axi_clk divided by two in phase
related_clocks = [["clk", "axi_clk"]]

# the build folder and the layout that sign-off reads; CI points them at
# its own build and the placed database
[vars]
build = "build"
layout = "6_final"

# the kit's deck leaves out metal gaps at short edges on M1 to M3
[decks]
own = ["checks/short_edges.drc"]

[files]
synth = "$build/bank/1_synth.v"
odb = "$build/bank/$layout.odb"
gds = "$build/bank/6_final.gds"

# a macro takes one library per corner, so sign-off times the sub-bank's
# outputs for hold by its latest clock-to-output, and flat timing across the
# pins (checks/flat_timing.sh) is the binding hold check at the boundary
[[macro]]
name = "subbank"
lef = "$build/subbank/subbank.lef"
gds = "$build/subbank/6_final.gds"
lib = { slow = "$build/subbank/subbank_ss.lib", typical = "$build/subbank/subbank_tt.lib", fast = "$build/subbank/subbank_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

# ports that the specification gives no budget: the scan chains at the
# south edge's budget, and the reset pins, which are bounded by a maximum delay
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]

# while shifting, the functional ports keep their functional budgets, the
# tightest of which are the request inputs and the south outputs
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]

# every pin, clocks too: a BUFx4 at the neighbour and 4 fF of load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own clock and applied synchronously"

# no entry for shift: its constraints hold both reset pins inactive by case
# analysis, so no crossing from them is left to list

# func takes the setup paths from scan_in as false, which makes the pins
# asynchronous here; the top's own scan flops are held off them by case
# analysis, the sub-banks' scan inputs are opaque pins
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_subbank*.scan_in"]
modes = ["func"]
reason = "the chain inputs of the sub-banks, which select nothing while scan_en is 0 in func; the bench drives scan_in with random data in every cycle and the gate-level runs show no effect"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched by location after global placement, where the top's own scan_out bits leave their tie to 0"

# the widest register field ends at bit 24 (INJECT's position b), and a slave
# response is OKAY or SLVERR
[[allow]]
what = "constant_output"
names = ["s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]",
  "s_axi_rdata[30]", "s_axi_rdata[31]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "register bits 31 to 25 are unused and read as 0, and bit 0 of a response is 0 for both OKAY and SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
  "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "register bits 31 to 25 are unused, so writes ignore them"

# faults that the bench must catch
[[fault]]
patch = "tests/cases/scan_out_tied_high.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/arready_during_read.patch"
fails = "bench"
