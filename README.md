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
route is [doc/images/subbank_congestion.png](doc/images/subbank_congestion.png), and the routed top of run `pdb4` (six
sub-banks around the spine; the south edge's wires cross `u_subbank1`) is [doc/images/bank_layout.png](doc/images/bank_layout.png).

## Status

The design is **not signed off**. Both levels are routed to GDS and have a `signoff` run, and flat timing has run
across both levels on extracted parasitics. **RTL freeze is declared** at the RTL of commit `f6b39fd`, unchanged
since, with the bank outline of 637.48 x 424.98 um (270,917 um2, 1.500 to 1) that the sub-bank's 53% starting
utilization gives. The remaining misses are physical, and a later RTL change needs a reason from a report, a review
entry or a failing test.

Since the last record (records in `runs/top-eco.rst`):

- An ECO file for the top (`flow/bank/eco.tcl` of commit `8ca0be4`) set the register tree's root delay, each
  sub-bank pin's delay and the `axi_clk` root delay again on the routed, extracted wires by the clock stage's rules,
  then repaired slew, setup and hold. On `pdb4`'s routed database (run `pdb5`) its repairs left an estimate of
  -53.0 ps setup and +10.0 ps hold at SS and FF, from -110.5 ps and -23.1 ps, but its detailed route stopped after
  4 h 16 min at 3 threads with DRT-1231 (no access point) on a station flop's scan-enable pin. The file is withdrawn
  until that route is mended, so the top's ECO stage takes the routed database as it is.
- Wider M5 straps in the top's spine cut its drop in a copy of `pdb4`'s layout from 3.28% to 1.48% (run `irw`).
  The grid rebuilt with 0.312 um straps (run `pdn_t`) took 7% of M5, and on the same placement and clock tree as
  the release run's it entered timing repair at -230.5 ps setup and -156.0 ps hold, against -193.1 ps and -78.3 ps,
  and left the global-route stage at -541.2 ps and -141.6 ps. The flow keeps 0.12 um straps, and the drop stays open.
- `make signoff` runs from an emptied build folder (the release run, 12 threads). The sub-bank is through its
  sign-off, with `sb6`'s figures to the picosecond and SIGNOFF OPEN on its pending rows. The top's global-route
  stage ended without overflow at -202.4 ps setup and -22.0 ps hold (`pdb4`: -124.4 ps and -11.1 ps). Its worst
  paths are the mesh link's inputs into the station flops. The top's detailed route ended with 0 markers after 10
  iterations (1 h 46 min), and the top was in its finish stage when this was written. The run resumes from its
  cached stages.

Which run each figure comes from:

- Sub-bank: run `sb6`, the routed database of run `sb5` (the flow of `dc9fec5` from placement on) and the ECO stage
  of commit `6e2f796`. Its sign-off with all checks but `drc` and `mutants` is recorded; DRC and mutants ran apart.
  Its port latency is 253.2 ps at SS (`sb5`: 252.6 ps; the ECO's reroute moved a few clock wire pieces), and its
  abstract is the same file as `sb5`'s.
- Top: run `pdb4`, the flow of commit `9ab452c` from the floorplan (the global-route stage resumed from its
  repaired checkpoint after a script error that `6e2f796` fixes), at 8 threads and 10 for detailed route, placed,
  clocked and routed on `sb5`'s abstract, views and port latency, then finished and signed off with `sb6`'s views
  and GDS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| First-beat latency, every sub-bank and port | at most 8, all equal | 8 on all 12, spread 0 | bench `+test=latency` (`signoff --only bench`), `checks/targets.tcl` |
| Return port rate, ports on different sub-banks | 1 beat per cycle | 1.000 and 1.000 | bench `+test=workload` |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control (survivor 20 in `signoff/pending`) | `signoff run signoff/bank.toml` (`pdb4`) |
| Mutants caught, sub-bank | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | `signoff run signoff/subbank.toml --only drc,mutants` (`sb6`) |
| Coverage of the bench's 12 runs, top | 90% of lines and branches | 94.66% of lines, 98.43% of branches | `signoff run signoff/bank.toml` (`pdb4`) |
| Coverage of the bench's 12 runs, sub-bank | 90% of lines and branches | 96.55% of lines, 100% of branches (bank_pkg's two elaboration-time functions excluded, with their reason) | `signoff run signoff/subbank.toml` (`sb6`) |
| Four-state simulation, control outputs after reset | never unknown | none unknown over 550 cycles; fails as it should without the AXI read valid's reset | `make four-state` |
| Scan shift through the 28 chains | every chain | all 28 pass on the finals of `pdb4` and `sb6` (686, 685, 738 and 70 flops, with each chain's inversion count), 1,171 shift cycles | `tests/scan_shift/run.sh` |
| Core clock, sub-bank, routed | 889 ps at SS, 27 ps uncertainty, 5% OCV | setup -293.9 ps at SS (879 of 8,236 endpoints, -79.7 ns; the way-select fanout into the line register's input gates), -148.9 ps at TT, -65.2 ps at FF; `scan_out[0]` -49.9 ps against its 560 ps output budget; hold met: +30.2 ps at SS, +18.5 ps at TT, +3.5 ps at FF | `signoff run signoff/subbank.toml` (`sb6`) |
| Sub-bank global-route overflow (review R1) | 0 | 0 (`sb4`, `sb5`) | `make groute-subbank` |
| Sub-bank detailed route | no violation | 10 markers (M4 spacing at abutting macro pins) after 30 iterations, 1 h 27 min at 7 threads (`sb5`); the same 10 after the hold ECO's reroute of 7,300 nets, 1 h 23 min at 6 threads (`sb6`) | `make route-subbank`, `make eco-subbank` |
| Core clock, top, routed | 889 ps at SS | setup -110.5 ps at SS (673 of 6,432 endpoints, -26.5 ns; a sub-bank's `beat_valid` into the return registers along the spine), -101.6 ps on the `ret1_data` outputs against their 400 ps budget, -37.0 ps at TT and -11.7 ps at FF on the mesh link; hold -5.8 ps at TT and -24.6 ps at FF (the AXI slave into the register file) | `signoff run signoff/bank.toml` (`pdb4`, all but drc) |
| Top detailed route | no violation | 0 markers after 10 iterations (13,465 after the first), 2 h 05 min at 10 threads | top route stage (`pdb4`) |
| Flat timing across both levels | no violation | fails: func SS setup -291.7 ps inside the sub-banks (their own way-select miss) and -115.3 ps across the pins (into the return registers), hold met (+11.4 ps); FF hold -24.7 ps (the AXI slave into the register file); shift SS passes, shift FF hold -24.7 ps (the same path) | `checks/flat_timing.sh` (`pdb4`, `sb6`) |
| Sub-bank starting utilization | 53% | 52.95% | CI flow, floorplan report |
| SLVT share | at most 25% of cells | 0.00% of the sub-bank's 21,500 cells (1 cell), 2.42% of the top's 22,681 | `checks/targets.tcl` (`pdb4`, `sb6`) |
| Sub-bank cells | about 24,000 | 14,964 at synthesis | `signoff run signoff/subbank.toml` |
| Top cells | about 14,000 | 11,058 at synthesis (six sub-bank instances included) | `signoff run signoff/bank.toml` |
| Outline | 1.5 : 1, channels at most 12 um | 637.48 x 424.98 um (1.500), channels 11.96 um between the sub-banks and 10.08 um across the abutment | `checks/targets.tcl` (`pdb4`, `sb6`) |
| Clock trees, SS | `axi_clk` registers matched to the core's (review R10) | sub-bank: registers 207 to 324 ps, port registers' mean 253.2 ps (`sb6`); top: core registers 577.8 to 650.9 ps (mean 606.7 ps, was 863.4), `axi_clk` registers 44.9 ps earlier on average (27.2 ps at FF), sub-bank clock pins 218.2 ps ahead of the core registers against the 252.6 ps aimed at on placement estimates (`pdb4`) | `flow/lib/port_latency.tcl`, `checks/clock_tree.tcl` |
| Static IR drop | 3% (0.5% sub-bank, 2.5% top) | sub-bank 1.04% on VDD and VSS at `u_check_b0` (`sb6`); top 3.28% on VDD and 3.33% on VSS at the clock buffers in the spine's centre (`pdb4`; 2.60% and 2.66% on `pdb3`); top 1.48% on both rails with 0.36 um M5 shapes laid over the spine's straps in a copy of `pdb4`'s layout (`irw`), a change that the flow does not take (`runs/top-eco.rst`) | `signoff run` at each level |
| DRC, LVS, sub-bank | no marker beyond a stock block's | DRC (a run of its own) and LVS pass; the router's 10 M4 spacing markers stand in the routing check | `signoff run signoff/subbank.toml` (`sb6`) |
| DRC, LVS, top | no marker beyond a stock block's | LVS passes; DRC: no result (the deck's 551 windows need about three hours at 4 jobs; stopped to land) | `signoff run signoff/bank.toml` (`pdb4`) |
| `signoff`, sub-bank | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass, DRC, LVS and mutants (30 of 30, 20 of 20) among them; routing, ir, slack, clocks and electrical are open, each in `signoff/pending` | `make signoff` (release run, commit `8ca0be4`, 17 min at 12 jobs; the same figures as `sb6`) |
| `signoff`, top | SIGNOFF PASS | recorded run: SIGNOFF FAIL, 20 checks pass; crossings failed on the scan inputs that the new `func` false paths make asynchronous, and routing, lvs and clocks only on their pending rows, which this record removes; all four pass in a rerun on the same layout with the crossing listed. Open: ir, slack, electrical, levels; drc not finished | `signoff run signoff/bank.toml --record` (`pdb4`, all but drc), `--only crossings,routing,lvs,clocks` |

`signoff/pending` lists every miss with its figure. The sub-bank's worst path is the way-select register's fanout
into the line register's input gates across a channel: a 125-load buffer (347 ps), an AO22x1 on 45 fF of channel wire
(246 ps), and a capture on the gated line clock 67 ps before the launch. Its 804 slew misses are on the same wires.
The top's misses are now the return path from the sub-banks into the return registers and out of `ret1_data`, the
mesh link's long spine wires, and 25 ps of hold where the routed `axi_clk` tree came out early of the core's. Next:
the top's ECO with a detailed route that completes, the sub-bank's read path (both sides of the line register miss at SS: -293.9 ps into
it, -195.5 ps out of it into `chunk_data` in `sb6`, so useful skew on the line clock alone can't close it), and IR at both
levels.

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
