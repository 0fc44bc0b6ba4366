# Lepidolite-LLC data bank

One 96 KiB, 12-way data bank of a last-level cache slice, in ASAP7 at 1.125 GHz (889 ps).
Six hardened sub-banks of two ways each (10 `fakeram7_64x256` and 4 `fakeram7_64x28` apiece, 84 macros in all)
stand in three columns around a horizontal spine that holds the request crossbar, the fill ECC encoder,
the 6-to-2 return crossbar, the AXI4-Lite register file and the station of the chip's east-west mesh link.
A read returns its line as four (266,256) SEC-DED corrected beats, critical chunk first,
the first one sampled eight cycles after the request was accepted, for every sub-bank and both ports.

![routed sub-bank](doc/images/subbank_layout.png)

The picture is the routed sub-bank of run `sb5` (port band at the top, way A subarrays mirrored west of each 33 um
channel, way B east of it, the check macros in the right stack next to the band). The congestion map of its global
route is [doc/images/subbank_congestion.png](doc/images/subbank_congestion.png), and the routed top (six sub-banks
around the spine; the south edge's wires cross `u_subbank1`) is [doc/images/bank_layout.png](doc/images/bank_layout.png).

## Status

The design is **not signed off**. Both levels are routed to GDS and have a `signoff` run, and flat timing has run
across both levels on extracted parasitics. **RTL freeze is declared** at the RTL of commit `f6b39fd`, unchanged
since, with the bank outline of 637.48 x 424.98 um (270,917 um2, 1.500 to 1) that the sub-bank's 53% starting
utilization gives. The remaining misses are physical, and a later RTL change needs a reason from a report, a review
entry or a failing test.

Since the second pass (records in `runs/line-clock-split.rst`):

- The sub-bank's line-clock gate has a copy for the east channel (`split_clock_gates` in `flow/subbank/clock.tcl`).
  One gate between the channels had left the east half's leaves up to 95 um from their branch buffers (313 to
  556 ps at SS); now the line register arrives at 258 to 304 ps after the tree.
- The top feeds each sub-bank's clock pin by the mean latency of the sub-bank's port registers
  (`flow/lib/port_latency.tcl`, `feed_subbanks` in `flow/bank/clock.tcl`), where the tree builder had used the
  latest register's (the line register's). The top's clock stage on the routed sub-bank's views had stopped
  after 4,806 hold buffers; it now ends with hold met after the tree, and the flat hold across the sub-banks'
  pins went from -42.9 to -0.1 ps.
- The top was rebuilt from its floorplan on the routed sub-bank's abstract, so its `macros` check passes.
- The sub-bank's chains snake along columns (`scan_snake columns`): along rows every strip crossed the middle SRAM
  column. Commit `dc9fec5`; its global route improved from -269.1 to -248.5 ps and hold from -94.7 to -42.2 ps.

Which run each figure comes from:

- Sub-bank: run `sb5`, the flow of commit `dc9fec5` from placement on (the floorplan and power-grid stages are
  unchanged since the second pass, whose databases it started from), no ECO file. It was signed off and recorded
  with all checks but `drc` and `mutants`, which ran in a separate run. Run `sb4` (the flow of `1cae2ce`, chains
  along rows) is in `runs/line-clock-split.rst`.
- Top: run `pdb3`, the flow of commit `1cae2ce` from the floorplan, on the second pass's routed sub-bank (flow of
  `71bcf76`): its abstract, views, GDS and port latency (282.5 ps). It was signed off and recorded with all checks
  but `drc`; the DRC deck, started in a separate run, was stopped unfinished after 1 h 25 min. Flat timing, the clock-tree check and the picture are on the same pair.
  The top is not yet rebuilt on the `sb5` sub-bank, whose abstract differs in its SLVT obstruction layers and whose
  port registers sit at 252.6 ps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| First-beat latency, every sub-bank and port | at most 8, all equal | 8 on all 12, spread 0 | bench `+test=latency` (`signoff --only bench`), `checks/targets.tcl` |
| Return port rate, ports on different sub-banks | 1 beat per cycle | 1.000 and 1.000 | bench `+test=workload` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control | `signoff --only mutants` |
| Mutants caught, sub-bank | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control | `signoff run signoff/subbank.toml` |
| Coverage of the bench's 12 runs, top | 90% of lines and branches | 94.66% of lines, 98.43% of branches | `signoff --only coverage` |
| Coverage of the bench's 12 runs, sub-bank | 90% of lines and branches | 96.55% of lines, 100% of branches (bank_pkg's two elaboration-time functions excluded, with their reason) | `signoff run signoff/subbank.toml` |
| Four-state simulation, control outputs after reset | never unknown | none unknown over 550 cycles; fails as it should without the AXI read valid's reset | `make four-state` |
| Scan shift through the 28 chains | every chain | all 28 pass on the second pass's finals (686, 685, 738 and 70 flops, with each chain's inversion count); not run on `sb5` or `pdb3` | `tests/scan_shift/run.sh` |
| Core clock, sub-bank, routed | 889 ps at SS, 27 ps uncertainty, 5% OCV | setup -297.9 ps at SS (905 of 8,236 endpoints, -81.6 ns; the way-select fanout into the line register's input gates), -154.8 ps at TT, -71.0 ps at FF; `scan_out[0]` -49.9 ps against its 560 ps output budget; hold -28.7 ps at SS, -34.7 ps at FF (the first flops behind `scan_in[1]`) | `signoff run signoff/subbank.toml` (`sb5`) |
| Sub-bank global-route overflow (review R1) | 0 | 0 (`sb4`, `sb5`) | `make groute-subbank` |
| Sub-bank detailed route | no violation | 10 markers (M4 spacing at abutting macro pins) after 30 iterations, 1 h 27 min at 7 threads | `make route-subbank` (`sb5`) |
| Core clock, top, routed | 889 ps at SS | setup -335 ps at SS (882 of 6,460 endpoints; a request pin into the issue stage), -325 ps on a sub-bank's `scan_out` against the 400 ps output budget; hold -76 ps at SS and -59 ps at FF | `signoff run signoff/bank.toml` (`pdb3`, all but drc) |
| Top detailed route | no violation | 14 markers after 12 iterations (one spot of the spine, two of them shorts), 2 h 41 min at 8 threads | top route stage (`pdb3`) |
| Flat timing across both levels | no violation | fails: func SS setup -477 ps and hold -147 ps inside the sub-banks (the second pass's sub-bank), FF hold -165 ps; across the sub-banks' pins setup -338 ps (`scan_out` at SS) and hold -0.1 ps (FF); shift hold -45 ps on the mesh link | `checks/flat_timing.sh` (`pdb3`) |
| Sub-bank starting utilization | 53% | 52.95% | CI flow, floorplan report |
| SLVT share | at most 25% of cells | 0% of the sub-bank's 20,081 cells, 6.99% of the top's 23,911, on the second pass's final databases; not rerun | `checks/targets.tcl` |
| Sub-bank cells | about 24,000 | 14,964 at synthesis | `signoff run signoff/subbank.toml` |
| Top cells | about 14,000 | 11,058 at synthesis (six sub-bank instances included) | `signoff run signoff/bank.toml` |
| Outline | 1.5 : 1, channels at most 12 um | 637.48 x 424.98 um (1.500), channels 11.96 um, spine 55.3 um | `checks/targets.tcl` on the second pass's final databases |
| Clock trees, SS | `axi_clk` registers matched to the core's (review R10) | sub-bank: port registers at 207 to 309 ps, mean 252.6 ps (`sb5`); top: core registers mean 863.4 ps, `axi_clk` registers 921.2 ps (+57.8 ps), sub-bank clock pins 305.5 ps ahead of the core registers (`pdb3`) | `flow/lib/port_latency.tcl`, `checks/clock_tree.tcl` |
| Static IR drop | 3% (0.5% sub-bank, 2.5% top) | sub-bank 1.04% on VDD and VSS at `u_check_b0` (`sb5`); top 2.60% on VDD and 2.66% on VSS in the spine's centre (`pdb3`) | `signoff run` at each level |
| DRC, LVS, sub-bank | no marker beyond a stock block's | DRC (a run of its own) and LVS pass; the router's 10 M4 spacing markers stand in the routing check | `signoff run signoff/subbank.toml` (`sb5`) |
| DRC, LVS, top | no marker beyond a stock block's | LVS: two shorts (the router's markers); DRC: not finished (stopped after 1 h 25 min) | `signoff run signoff/bank.toml` (`pdb3`) |
| `signoff`, sub-bank | SIGNOFF PASS | 20 checks pass in the recorded run, LVS among them, and DRC and mutants (29 of 30, 20 of 20) pass in their own run; routing, ir, slack, clocks and electrical are open, each in `signoff/pending`; the record check failed only on the pending row that this record removes | `signoff run signoff/subbank.toml --record` (`sb5`, all but drc and mutants), and `--only drc,mutants` |
| `signoff`, top | SIGNOFF PASS | SIGNOFF FAIL with drc in a run of its own: 20 checks pass, macros among them; routing fails (14 markers), and ir, lvs, slack, clocks, electrical and levels are open, each in `signoff/pending`. The run was recorded in `runs/signoff.csv` | `signoff run signoff/bank.toml --record` (`pdb3`, all but drc) |

`signoff/pending` lists every miss with its figure. The sub-bank's worst paths are now data paths in its channels:
the way-select register's fanout tree into the line register's input gates, whose wires the global route detours
through the full channels (one stage of 368 ps on the global route's estimate). Of `sb4`'s 916 pins over the slew
limit, 242 were AO21 and 223 AO221 inputs and 31 scan inputs; `sb5`, with its chains along columns, has 817. The top's worst paths are the long wires from the south edge across a row of
sub-banks, where no buffer can stand, and the derate on about 860 ps of clock latency. Next: repair at the top's
global route (a trial there took the estimate from -319 to -188 ps), a top tree built without the sub-banks'
insertion delay and delayed at its register root, the way-select fanout split per channel, and the top rebuilt on
the current sub-bank. A hold-only ECO round on the routed sub-bank stopped with DRT-1231; the sub-bank has no ECO
file.

The SRAM Liberty views are typical-only, with a clock-to-output of 218 ps and 50 ps setup and hold,
so every timing figure that includes an SRAM pin is an estimate.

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
    make final               # both levels to GDS: clock tree, global and detailed route, ECO, finish, sub-bank views
    make eco-BLOCK           # the block's ECO file on its routed, extracted database, then an incremental route
    make signoff             # both levels to GDS, signoff run at each, then the own checks; only SIGNOFF PASS passes
    make bench               # signoff run signoff/bank.toml --only lock,design,bench
    tests/run_correctors.sh  # the bench at CORRECTORS 2 and 3

`build/` holds every result; it may be a link to a cache folder. A stage reruns when the content of its inputs
changes.
