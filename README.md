# Lepidolite-LLC data bank

Lepidolite-LLC is one 96 KiB, 12-way data bank of a last-level cache slice, in ASAP7 at 1.125 GHz (889 ps).
Six hardened sub-banks of two ways each (10 `fakeram7_64x256` and 4 `fakeram7_64x28` apiece, 84 macros in all)
stand in two rows of three around a horizontal spine. The spine holds the request crossbar, the fill ECC encoder, the
6-to-2 return crossbar, the AXI4-Lite register file and the station of the chip's east-west mesh link. A read returns
its line as four (266,256) SEC-DED corrected beats, critical chunk first, and the first beat is sampled eight cycles
after the request was accepted, for every sub-bank and both return ports.

![Routed top of the bank](doc/images/bank_small.png)

The routed top of run `t17` on the sub-banks of run `s23`. The sub-banks stand above and below the spine, whose mesh
band runs from the west edge to the east edge, and the south edge's wires cross `u_subbank1` on M7.

## Targets and results

The design is **not signed off**. The layout figures come from runs of the RTL of `390f074` with the constraints and
flow of `c1d6fee`, which have not changed since. After `c1d6fee` the testbench, the Makefile's check and CI targets,
both sign-off configurations and the project's own checks changed (the short-edge deck and two planted faults), and
the rows that rest on them name their own commit. Run `s23` is the sub-bank as `make final-subbank views-subbank`
builds it at `0fd70e2` from an empty build folder with 8 threads. Run `t15` is the top as `make final-bank` builds it
at `0fd70e2` on `s23`'s final views with 12 threads, through two ECO rounds. Run `t17` is `t15`'s second-round
database taken through the steps that the Makefile of `c1d6fee` adds after the second round (M7 guides for the south
crossing nets that the route laid below M6, their route, and a third ECO round), then finished and streamed; its
figures are the present top's. Sign-off of `t17` ran at 12 jobs with `--record`. Run `s24` is `s23` again at
`dbcea51`, equal to it marker for marker, on which only sign-off's drc check and the short-edge check ran. Every
timing figure that includes an SRAM pin rests on the typical-only SRAM view.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, sub-bank | 889 ps at SS (0.63 V, 100 C), 27 ps setup uncertainty, 5% OCV | met at sign-off: +14.5 ps at SS, +52.7 ps at TT and +76.2 ps at FF in func, +1,685.5 ps at SS in shift (`s22`: +15.9, +60.8, +84.4 ps) | `s23`. `s22` |
| Core clock, top | as above | registers met at sign-off (worst +5.9 ps at SS, `mesh_east_in[59]` into its station flop), +69.2 ps at TT, +106.0 ps at FF. `t15` before the third round: -57.3 ps | `t17`. `t15` |
| Hold | no violation at SS and FF, 8 ps uncertainty | sub-bank +18.9 ps at SS, +5.5 ps at TT, -3.0 ps at FF (1 of 8,352 endpoints, between two correctors; `s22` -3.3 ps on the same path). Top met: +5.3 ps at SS and TT, +6.6 ps at FF (`fill_data[12]` into the request buffer) | `s23`. `t17` |
| AXI4-Lite clock | 562.5 MHz, divided from the core clock and synchronous to it | the pins may be 25 ps apart either way (integration notes, both SDCs). With that allowance, `clk` to `axi_clk` has +176.2 ps setup and +79.5 ps hold at SS, +13.8 ps hold at FF, and `axi_clk` to `clk` +107.0 ps setup and +69.9 ps hold at SS, +12.8 ps hold at FF. The `axi_clk` registers arrive 8.0 ps (SS) and 7.7 ps (FF) after the core registers' mean | `checks/clock_tree.tcl`, `t17` |
| Scan shift mode | 200 MHz | sub-bank +1,685.5 ps setup at SS. Top at sign-off +1,746.3 ps setup at SS, hold met. Flat timing passes both shift sessions (+1,707.9 ps setup, hold +15.7 ps at SS and +8.8 ps at FF) | `s23`. `t17` |
| Input budgets | request 356 ps, fill data 400 ps, mesh 490 ps, AXI4-Lite 889 ps | met at sign-off (worst +5.9 ps, a mesh input) | `t17` |
| Output budgets | return 400 ps, mesh 445 ps, AXI4-Lite 889 ps | -0.8 ps at `mesh_west_out[117]` (1 of 1,148 endpoints), the others met | `t17` |
| Sub-bank budgets, one set for six placements | met in flat timing | every port meets its 560 ps budget in `s23`'s sign-off. Across the pins in flat timing: hold +46.5 ps at SS and +8.8 ps at FF (`u_subbank4`), setup -4.7 ps at SS on the reset into `u_subbank5` (-3.4 ps into `u_subbank2`) | `s23`. `t17` |
| First-beat latency | at most 8 cycles, equal for every sub-bank and port | 8 cycles in all 12 entries of the latency table | bench, `efbd130` |
| Return port rate | 1 beat per cycle per port, ports on different sub-banks | 1.000 and 1.000 beats per cycle | bench `test=workload` in `t17`'s sign-off |
| Correctors per sub-bank | 2 to 4, beat rate unchanged | all 24 bench runs pass at 2 and 3. No timing run at 2 or 3 | `tests/run_correctors.sh`, `efbd130` |
| Mesh station | one cycle edge to edge | the bench checks every flit and passes | bench, `efbd130` |
| Outline | 1.5 times as wide as tall | 637.48 x 424.98 um, 1.5000 to 1 | `targets-check`, `t17` |
| Sub-bank starting utilization | 53% | 53.13% | `targets-check`, `s22` |
| Channels between sub-banks | at most 12 um | 11.96 um, and 10.08 um across the abutment | `targets-check`, `t17` |
| Pin edges | request, fill, return and AXI4-Lite south, mesh west and east, none north | 998 south, 576 west, 576 east, 0 north, 0 on a wrong edge | `targets-check`, `t17` |
| Routing layers | sub-bank M1 to M5, top to M7, M8 and M9 for power | no net above M5 in the sub-bank or above M7 in the top, no supply above M9. All 932 south crossing nets run on M7 | sign-off `routing`, `s22` and `t17` |
| SLVT share | at most 25% of cells | sub-bank 0.04%, top 0.15% | `targets-check`, `s23` and `t17` |
| Static IR drop | 3% per rail, 0.5% in the sub-bank and 2.5% in the top | sub-bank 0.38% on VDD and 0.37% on VSS at `u_check_b0` (`s22` the same). Top at sign-off 1.30% on VDD and 1.21% on VSS, so 1.68% and 1.58% for both levels. The top's own analysis, with each sub-bank's current at its own vias, reads 1.44% and 1.29%, 1.82% and 1.66% with the sub-bank added | `s23`. `t17`, `make ir-split` |
| DRC and LVS | no class of DRC error beyond a stock block's | sub-bank: 2 markers of M4.AUX.3 on the deck's 76 of 378 windows and 11 LVS shorts, at the route's markers (`s22`: DRC passed, 4 shorts). Top: LVS passes, and DRC on the deck's 551 of 2,752 windows has only the sub-bank's own 2 markers of M4.AUX.3 inside `u_subbank1` | `s23`, `s22`. `t17` |
| M1 to M3 gaps at short edges | no gap under 18 nm | sub-bank: 6 M3 gaps at 5 places, each on one of the route's metal spacing markers (near `u_check_a0` and in the channel between the ways), found by `checks/short_edges.sh` on the whole GDS and by sign-off's drc through the project's own deck. The kit's deck does not measure these gaps. Top not checked | `s24` (the flow of `s23` again at `dbcea51`) |
| Detailed route | no violation | sub-bank 42 markers after the ECO's second round (23 shorts, 11 spacing, 6 end-of-line and cut), at the corners of `u_data_b2` and `u_check_a0` (`s22`: 11). Top 0 markers after `t15`'s 10 passes and after each ECO route, the crossing route and the third round's included | `s23`. `t15`, `t17` |
| Clock rules | port registers within 44.45 ps of their mean, clock slew at most 60 ps at TT | sub-bank met, port register skew 28.4 ps and clock slew 52.1 ps. Top met, all 16 items of sign-off's clocks check | `s23`. `t17` |
| Slew and capacitance | 320 ps slew at SS | sub-bank 42 slew misses (worst 373.7 ps at `_16245_/A2`, most on one BUFx10 with 136 loads), no capacitance miss (`s22`: 1). Top 6 slew misses at SS (worst 341.8 ps at `place14853/Y`), none at TT or FF, no capacitance miss (`t15`: 13, up to 620.0 ps at the south crossing) | `s23`. `t17` |
| Flat timing across both levels | no violation | fails in two of four sessions: func SS setup -4.7 ps (`subbank_rst_n` into `u_subbank5/local_reset`), func FF hold -3.0 ps inside `u_subbank1` (the sub-bank's own FF miss). Func SS hold +5.3 ps. Both shift sessions pass | `checks/flat_timing.sh` of `b425260`, `s23` and `t17` |
| Mutants and coverage | at least 85% of mutants (70% in control), 90% of lines and branches | top 30 of 30 (20 of 20 in control), 94.7% of lines, 98.4% of branches, the same on the RTL of `390f074` with its two new bench checks. Sub-bank 100% of mutants (100% in control), 96.69% of lines, 100% of branches | sign-off, `efbd130`, and `make ci` on `3aefa59`. `s23` |
| Four-state simulation | no control output unknown after reset | none over 550 cycles, and the case without the AXI read valid's reset fails | `make four-state`, `1ce34b8`, and CI on `4c3cf86` |
| Scan chains | every chain shifts | all 28 chains pass, and the case with two flops swapped fails | `make scan-sim`, `s23` and `t17` |
| `signoff`, sub-bank | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass. DRC failed, having no pending row then, and routing, LVS, slack and electrical are open. Run again on those five checks with the present pending list, all five stand open (`s22`: SIGNOFF OPEN, 25 checks pass) | `s23`. `s22` |
| `signoff`, top | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass (LVS, routing, ir, clocks and macros among them). Open: drc (the sub-bank's 2 markers), slack (one output by 0.8 ps), electrical (6 slew misses at SS) and levels (the sub-bank is not signed off). `t15`: SIGNOFF FAIL on pending rows that its passing checks no longer needed | `t17`. `t15` |

## Closed and open

The testbench targets (latency, port rate, correctors, mesh station), the outline, utilization, channels, pin edges,
routing layers and SLVT share are met, as are the four-state simulation and the scan chains. The bench checks that
`ARREADY` is 0 while a read is in progress and that a `scan_out` bit without chain data stays 0 in a scan shift.
Sign-off's faults check plants one fault for each (`tests/cases/arready_during_read.patch`,
`tests/cases/scan_out_tied_high.patch`) and passes, 2 of 2, at `7748b40`. These two checks have not run at gate level
on the final netlists. The register file and AXI slave of `390f074` (a beat in the cycle of a `STATUS[1]` clear loads
`UE_ADDR`, and a write is taken only at its handshake) pass the whole bench with a check for each case (`ae14417`).
Every timing session of the top reads the sub-bank's early views with `read_liberty -min`, and hold across the
sub-bank pins passes in flat timing at SS and FF on `t17`. The constraints and the integration notes allow the `clk`
and `axi_clk` pins 25 ps of skew either way, which the paths between the two clocks meet on `t17` at SS and FF.

The sub-bank meets setup at every corner in both modes, clock skew and slew and IR drop at sign-off (run `s23`), and
every check of function and logic passes. It is not signed off: its ECO's route leaves 42 markers at the corners of two
macros and in the channel between the ways (11 in `s22`), so routing, LVS and DRC fail, one hold path misses by 3.0 ps
at FF, and 42 pins miss the slew limit, most of them on one BUFx10 with 136 loads that the ECO does not size. Five of
the route's M3 spacing markers hold 6 gaps under 18 nm at short edges, which the kit's deck does not measure and the
project's own deck finds in the GDS of `s24` (pending row `short_edges`).

The top of `t17` meets setup on every register and hold at every corner, and passes LVS, routing, IR drop and its
clock rules at sign-off, which stands OPEN. One mesh output misses its budget by 0.8 ps and six pins miss the slew
limit at SS. Its DRC holds only the sub-bank's two markers, its GDS has not been checked for gaps at short edges, and
its levels check waits on a signed-off sub-bank. Flat timing misses setup by 4.7 ps on the reset into two sub-banks,
which the top's timing on the sub-bank's views passes, and hold by 3.0 ps on the sub-bank's own FF path. The hand-off
views were made from `s23` and `t17`, and their model comparison misses on one figure, the top's earliest `scan_out`
clock-to-output at FF, by 10.9 ps on the safe side. Each miss stands with its figure in `signoff/pending`. The history
and the figures of each run are in [Status of the design](runs/status.rst) and the run records in `runs/`.

## Build and check

    make ci                  # CI: bench with mutants, coverage and planted faults, four-state, short-edge cases,
                             # sub-bank placement, early sign-off, floorplan check
    make bench               # signoff run signoff/bank.toml --only lock,design,bench
    make place               # both levels through placement (THREADS=8 by default)
    make final               # both levels to GDS, ECOs included
    make eco-BLOCK           # the block's ECO on its routed database, then its detailed route
    make views               # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/views, and the model check
    make latency-table       # the first-beat latency table from the bench's latency run
    make ir-split            # both levels' IR drop added, and the top's own analysis
    make signoff             # both levels from a clean checkout, signoff at each, then the project's own checks
    make four-state scan-sim flat-timing clock-check targets-check short-edges
    tests/run_correctors.sh  # the bench at CORRECTORS 2 and 3

`make signoff` passes only when both levels give SIGNOFF PASS and every own check passes. `build/` holds every result
and may be a link to a cache folder. A stage reruns when the content of its inputs changes.

The scripts in `runs/` are analyses that their run records describe, outside the build and CI: `channel_crossings.tcl`
ran at `a18a47f`, `crossing_delay.tcl` at `e069f5b`, `rc_correlation.tcl` at `f82d340`, and `early_views.sh` (in the
tree from `0fd70e2`, on the view scripts of `3e1c2b6`) wrote the preliminary sub-bank views of runs `t10` to `t13`.
The top's layout now uses the final sub-bank views, which `make` writes, so `early_views.sh` is not part of the build.

## Tools

The installed `signoff` command (1.6d) is the project's sign-off, and only SIGNOFF PASS counts as signed off. The
flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout, Tcl, GNU make and
ImageMagick for the pictures. It reads the ASAP7 platform in place from `$FLOW_HOME/platforms/asap7` and streams the
GDS with that flow's `util/def2stream.py`.
