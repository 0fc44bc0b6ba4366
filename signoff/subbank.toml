include = "signoff/subbank.limits.toml"
design = "designs/subbank.json"

# the build folder and the layout that sign-off reads; CI points them at
# its own build and the placed database
[vars]
build = "build"
layout = "6_final"

# the kit's deck leaves out metal gaps at short edges on M1 to M3
[decks]
own = ["checks/short_edges.drc"]

[files]
synth = "$build/subbank/1_synth.v"
odb = "$build/subbank/$layout.odb"
gds = "$build/subbank/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

# budgets between the levels: inputs from the top's E1 registers, outputs to
# its E7 registers; the scan ports' wider shift budgets pass this bar too
[[timing.port]]
name = "*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/subbank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/subbank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched by location after global placement, where scan_out leaves its tie to 0"

# the two functions build the localparams ECC_ROWS and ECC_CORRECTABLE while
# the design is elaborated, and never run in simulation
[[coverage.exclude]]
module = "bank_pkg"
text = ["ecc_rows()", "int weight = 3", "value < 1024", "$countones(value) == weight", "ecc_correctable(input", "bit_index < DATA_W; bit_index++"]
reason = "ecc_rows and ecc_correctable only compute the localparams ECC_ROWS and ECC_CORRECTABLE at elaboration, so no stimulus reaches their lines at run time"
