# Lepidolite-LLC data bank

One 96 KiB, 12-way data bank of a last-level cache slice, in ASAP7 at 1.125 GHz (889 ps).
Six hardened sub-banks of two ways each (10 `fakeram7_64x256` and 4 `fakeram7_64x28` apiece, 84 macros in all)
stand in three columns around a horizontal spine that holds the request crossbar, the fill ECC encoder,
the 6-to-2 return crossbar, the AXI4-Lite register file and the station of the chip's east-west mesh link.
A read returns its line as four (266,256) SEC-DED corrected beats, critical chunk first,
the first one sampled eight cycles after the request was accepted, for every sub-bank and both ports.

![placed sub-bank](doc/images/subbank_layout.png)

The congestion map of its global route is [doc/images/subbank_congestion.png](doc/images/subbank_congestion.png).
The picture is the placed sub-bank of the CI flow (port band at the top, way A subarrays mirrored west of
each 33 um channel, way B east of it, the check macros in the right stack next to the band).

## Status

The design is **not signed off**. Both levels have a clock tree and a global route. The sub-bank's detailed
route, GDS and `signoff` run are the first pass through the whole flow, recorded in
`runs/clock-route-first.rst`. The top's detailed route ran 71 minutes through its first iteration
(12,894 violations) and was stopped, so the top has no GDS or `signoff` run yet. RTL freeze is not declared, because the sub-bank's routed timing
calls for a change to its channels or its RTL (see below). Figures come from the runs that the table names, on
the flow of commit `6a79cd7` (RTL of `0ceef1b`, unchanged since).

| Target | Specification | Measured | Run |
|---|---|---|---|
| First-beat latency, every sub-bank and port | at most 8, all equal | 8 on all 12, spread 0 | bench `+test=latency` (`signoff --only bench`), `checks/targets.tcl` |
| Return port rate, ports on different sub-banks | 1 beat per cycle | 1.000 and 1.000 | bench `+test=workload` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control | `signoff --only mutants` |
| Coverage of the bench's 12 runs | 90% of lines and branches | 94.66% of lines, 98.43% of branches | `signoff --only coverage` |
| Four-state simulation, control outputs after reset | never unknown | none unknown over 550 cycles; fails as it should without the AXI read valid's reset | `make four-state` |
| Scan shift through the 28 chains | every chain | all 28 pass (686, 685, 738 and 70 flops), on the placed netlists | `tests/scan_shift/run.sh` |
| Core clock, sub-bank, after the clock tree | 889 ps at SS, 27 ps uncertainty, 5% OCV | WNS -9.8 ps, TNS -9.8 ps, hold +7.3 ps (placement parasitics) | `make cts-subbank` |
| Core clock, sub-bank, at global route | as above | WNS -1115 ps, TNS -541,562 ps, hold -392 ps: detoured clock and data wires in the full channels | `make groute-subbank` |
| Core clock, sub-bank, routed, sign-off's extraction | as above | setup -1095 ps at SS (1,207 endpoints), hold -302 ps (scan hops between the line register and the chunk registers) | `signoff run signoff/subbank.toml` |
| Sub-bank global-route overflow (review R1) | 0 | 0 after 21 extra router iterations | `make groute-subbank` |
| Sub-bank detailed route | no violation | 10 violations left after 2 h 07 min at 8 threads | `make route-subbank` |
| Core clock, top, after the clock tree | 889 ps at SS | WNS -167 ps, hold +4.3 ps, on the sub-bank's clock-tree views | top clock-tree stage |
| Core clock, top, at global route | 889 ps at SS | WNS -230 ps, TNS -19,179 ps, hold -95 ps, overflow 0 | top global route |
| Sub-bank starting utilization | 53% | 52.95% | CI flow, floorplan report |
| SLVT share | at most 25% of cells | 0 of 23,709 sub-bank cells after the clock tree | `make cts-subbank` |
| Sub-bank cells | about 24,000 | 14,978 at synthesis, 23,709 after the clock tree | |
| Top cells | about 14,000 | 11,064 at synthesis (six sub-bank instances included) | `make synth-bank` |
| Outline | 1.5 : 1, channels at most 12 um | 637.48 x 424.98 um (1.500), channels 11.96 um, spine 55.3 um | `checks/targets.tcl` |
| Flat timing across both levels | no violation | not run on extracted parasitics (no routed top) | `checks/flat_timing.sh` |
| Static IR drop | 3% (0.5% sub-bank, 2.5% top) | sub-bank 1.04% on VDD and VSS at `u_check_b0`; top not run | `signoff run signoff/subbank.toml` |
| DRC, LVS, sub-bank | no marker beyond a stock block's | DRC and LVS pass; 10 router spacing markers on M4 at abutting macro pins | `signoff run signoff/subbank.toml` |
| `signoff`, sub-bank | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; coverage, mutants, routing, ir, slack, clocks, electrical and record fail, each in `signoff/pending` | `signoff run signoff/subbank.toml` |
| `signoff`, top | SIGNOFF PASS | not run (no routed top) | |

`signoff/pending` lists every miss with its figure. The sub-bank's two 33 um channels carry the correctors,
the way OR and the write buses, and its global route reaches zero overflow only by detours through them. On the
global route's estimate, a leaf wire of the gated line clock took 440 ps and two data wires 282 and 364 ps, and
repair on those parasitics filled the channels further until the incremental route stopped (GRT-0232). Sign-off's
own extraction of the routed sub-bank confirms the miss (-1095 ps on the same path, 955 pins over the 320 ps
slew limit). The channels are the cause of the timing, the slow route and its 10 remaining violations: the
next steps are more routing room at the channel mouths (a per-stack beat merge in the RTL, or wider channels
for the same 53%), repair at global route once there is room, and a hold ECO on the routed database. At the top, the scan inputs that go straight to a far sub-bank's chain miss the functional 400 ps
budget (about -157 ps), and the request inputs to the issue logic miss by up to -167 ps after the tree.

The SRAM Liberty views are typical-only, with a clock-to-output of 218 ps and 50 ps setup and hold,
so every timing figure that includes an SRAM pin is an estimate. The top's figures rest on the sub-bank's
timing views written from its clock-tree database, not from its routed one, and are estimates too.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bank` is the top, `subbank` the hardened partition |
| `model/` | reference model of the bank, and the behavioural SRAM models (`model/macros/`) |
| `tb/` | self-checking testbench, written from the interface specification |
| `doc/` | specification, interface specification, review table, integration notes (reStructuredText) |
| `constraints/` | SDC per block and mode (`func`, `shift`), in ps and fF |
| `flow/` | the Tcl flow: `flow/lib/` stage scripts, `flow/BLOCK/` setup, floorplan and power grid per block |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and records |
| `tests/` | the floorplan check, the corrector-count simulation, the four-state and scan shift simulations, and their cases |
| `checks/` | the own sign-off scripts: flat timing, clock trees, targets, IR split |

## Tools

The project needs the installed `signoff` command (its sign-off: only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout, GNU make and the ASAP7 platform of the
flow scripts in `$FLOW_HOME/platforms/asap7`, read in place. The GDS is streamed by the flow's own
`util/def2stream.py`.

## Use

    make ci                  # the test command: bench and mutants, four-state simulation, sub-bank through placement,
                             # early sign-off, floorplan check
    make place               # both levels through placement (THREADS=8 by default)
    make final               # both levels to GDS: clock tree, global and detailed route, finish, sub-bank views
    make signoff             # both levels to GDS, signoff run at each, then the own checks; only SIGNOFF PASS passes
    make bench               # signoff run signoff/bank.toml --only lock,design,bench
    tests/run_correctors.sh  # the bench at CORRECTORS 2 and 3

`build/` holds every result; it may be a link to a cache folder. A stage reruns when the content of its inputs
changes.
