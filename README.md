# Lepidolite-LLC data bank

Lepidolite-LLC is one 96 KiB, 12-way data bank of a last-level cache slice, in ASAP7 at 1.125 GHz (889 ps).
Six hardened sub-banks of two ways each (10 `fakeram7_64x256` and 4 `fakeram7_64x28` apiece, 84 macros in all)
stand in two rows of three around a horizontal spine. The spine holds the request crossbar, the fill ECC encoder, the
6-to-2 return crossbar, the AXI4-Lite register file and the station of the chip's east-west mesh link. A read returns
its line as four (266,256) SEC-DED corrected beats, critical chunk first, and the first beat is sampled eight cycles
after the request was accepted, for every sub-bank and both return ports.

![Routed top of the bank](doc/images/bank_small.png)

The routed top of run `pdb6` (the release run's top after its ECO). The sub-banks stand above and below the spine, whose mesh band runs from the west
edge to the east edge, and the south edge's wires cross `u_subbank1`.

## Targets and results

The design is **not signed off**. This README describes the checkout at commit `4c3cf86`; its sign-off figures are unchanged from commit `2e8a3f6`, and the top's predate the RTL of `390f074`. The sub-bank's
sign-off figures come from run `s20c` (the ECO database of run `s20b`, flow of `e6c9ccd` with its detailed routes ended
at 7 iterations as a run setting), and the top's from run `pdb6` (the release run's top through the ECO stage of
`da2a3ae`, on the release run's sub-bank). For the top's present floorplan and grid, runs `t6` (`4c5b83d`) and `t8`
(`6dfb830`, on run `s15`'s sub-bank views) give estimates at global route. Every timing figure that includes an SRAM
pin rests on the typical-only SRAM view.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, sub-bank | 889 ps at SS (0.63 V, 100 C), 27 ps setup uncertainty, 5% OCV | met at sign-off: +15.2 ps at SS, +61.5 ps at TT and +84.7 ps at FF in func, +1,694.7 ps at SS in shift. Release run: -293.9 ps at SS (879 endpoints) | `s20c`, `e6c9ccd`. Release run, `417be04` |
| Core clock, top | as above | -159.3 ps at SS (`mesh_east_in[92]` into its station flop), -61.5 ps at TT, -11.4 ps at FF. Present floorplan at global route: -6.9 ps (`rst_n` into the reset synchronizer), TNS -0.01 ns (estimates) | `pdb6`, `da2a3ae`. `t6`, `4c5b83d` |
| Hold | no violation at SS and FF, 8 ps uncertainty | sub-bank met in both modes, +19.1 ps at SS, +10.4 ps at TT and +4.3 ps at FF (`s20c`, sign-off). Top -23.7 ps at SS, -25.1 ps at FF (89 endpoints, mesh inputs into station flops). At global route: top +6.1 ps and mesh inputs +34.6 ps (estimates) | `s20c`, `e6c9ccd`. `pdb6`. `t6` |
| AXI4-Lite clock | 562.5 MHz, divided from the core clock and synchronous to it | `axi_clk` registers 2.5 ps early of the core registers' mean at SS, `axi_clk` port register skew 38.2 ps against 88.9 ps. The pins may be 25 ps apart (integration notes, constraints of `3e1c2b6`): after the clock tree, hold between the two clocks +8.9 ps (`clk` to `axi_clk`) and +10.2 ps (`axi_clk` to `clk`) at FF (estimates on a placed sub-bank's views) | `pdb6`, `da2a3ae`. `t12`, `9626e13` |
| Scan shift mode | 200 MHz | setup +1,577.7 ps at SS, hold -23.7 ps at SS and -25.1 ps at FF (the same mesh inputs as in func) | `pdb6`, `da2a3ae` |
| Input budgets | request 356 ps, fill data 400 ps, mesh 490 ps, AXI4-Lite 889 ps | mesh inputs -159.3 ps. Present floorplan at global route: request and fill +50.6 ps, mesh -1.95 ps (estimates) | `pdb6`. `t6`, `4c5b83d` |
| Output budgets | return 400 ps, mesh 445 ps, AXI4-Lite 889 ps | -133.2 ps at `ret0_data[243]` (287 of 1,148 endpoints). Present floorplan at global route: return +134.5 ps, mesh +1.2 ps (estimates) | `pdb6`. `t6`, `4c5b83d` |
| Sub-bank budgets, one set for six placements | met in flat timing | every port meets its 560 ps budget in `s20c`'s sign-off, `scan_out` among them (release run: `scan_out[0]` -49.9 ps). The paths across the pins are in the flat timing row | `s20c`, `e6c9ccd`. Release run, `417be04` |
| First-beat latency | at most 8 cycles, equal for every sub-bank and port | 8 cycles in all 12 entries of the latency table | bench, `efbd130` |
| Return port rate | 1 beat per cycle per port, ports on different sub-banks | 1.000 and 1.000 beats per cycle | bench `test=workload` in `pdb6`'s sign-off, `da2a3ae` |
| Correctors per sub-bank | 2 to 4, beat rate unchanged | all 24 bench runs pass at 2 and 3. No timing run at 2 or 3 | `tests/run_correctors.sh`, `efbd130` |
| Mesh station | one cycle edge to edge | the bench checks every flit and passes | bench, `efbd130` |
| Outline | 1.5 times as wide as tall | 637.48 x 424.98 um, 1.5000 to 1 | `targets-check`, `pdb6` |
| Sub-bank starting utilization | 53% | 52.95% | `targets-check`, release run |
| Channels between sub-banks | at most 12 um | 11.96 um, and 10.08 um across the abutment | `targets-check`, `pdb6` |
| Pin edges | request, fill, return and AXI4-Lite south, mesh west and east, none north | 998 south, 576 west, 576 east, 0 north, 0 on a wrong edge | `targets-check`, `pdb6` |
| Routing layers | sub-bank M1 to M5, top to M7, M8 and M9 for power | no net above M5 in the sub-bank or above M7 in the top, no supply above M9 | sign-off `routing`, release run and `pdb6` |
| SLVT share | at most 25% of cells | sub-bank 0.00% (1 of 21,500), top 7.51% (1,734 of 23,074) | `targets-check`, `pdb6` |
| Static IR drop | 3% per rail, 0.5% in the sub-bank and 2.5% in the top | sub-bank 0.38% on VDD and 0.37% on VSS at `u_check_b0` (`s20c`, sign-off), 1.04% in the release run. Top 10.37% on VDD and 12.12% on VSS, with each sub-bank loaded at one node. The top's own analysis reads 18.99% and 26.14%, and 1.78% and 1.72% on the present grid at the grid stage (estimate) | `s20c`, `e6c9ccd`. Release run. `pdb6`. Grid stage, `c173735` |
| DRC and LVS | no class of DRC error beyond a stock block's | present sub-bank: DRC passes on the deck's 76 of 378 windows, LVS finds 26 shorts at the 94 markers of its ECO's route. Release run: sub-bank DRC and LVS pass. Top LVS passes, DRC has 923 M6.W.2 and 100 V7.M7.EN.1 markers at the grid's via stacks. The present grid alone passes sign-off's deck on the same windows (its cells not placed) | `s20c`, `e6c9ccd`. Release run. `pdb6`. `t6`'s grid stage |
| Detailed route | no violation | sub-bank 10 M4 spacing markers at abutting macro pins, top none. Present sub-bank, run `s22` (flow of `c3fb30c`): 75 markers after the route's 9 passes and 12 after the ECO's first round. Run `s20c`: 98 markers after the route's 8 passes and 94 after the ECO's, at the corners of the macros' pin edges and in the left channel. A second ECO round (flow of `940aba8`, run `s20x` on `s20c`) leaves 28, not yet signed off. Present top: routed clean, 0 markers after 11 passes (run `t9`, placement density 0.45; `t8` at 0.60 stopped at 7,563 after three) | release run. `pdb6`. `s20c`, `e6c9ccd`. `s20x`, `940aba8`. `t9`, `ad27c61`. `s22` |
| Clock rules | port registers within 44.45 ps of their mean, clock slew at most 60 ps at TT | sub-bank met (`s20c`, sign-off; release run 64.6 ps on 1 of 572 and 31 pins over). Top 53.1 ps (101 of 1,734) and 1 pin over (203.1 ps, reset synchronizer) | `s20c`, `e6c9ccd`. `pdb6` |
| Slew and capacitance | 320 ps slew at SS | sub-bank 7 slew misses at SS (worst 586 ps, on a net that the ECO's route lengthened) and 1 at TT and FF, no capacitance miss (release run: 804 and 1). Top 155 slew misses | `s20c`, `e6c9ccd`. `pdb6` |
| Flat timing across both levels | no violation | fails in all four sessions: func SS setup -291.6 ps inside the sub-banks and -22.1 ps across the pins, hold -39.7 ps. Func FF hold -21.9 ps (-16.6 ps across the pins). Shift hold -40.6 ps at SS, -24.4 ps at FF. The top's stages read the sub-bank's early views for hold since `3e1c2b6`: +23.1 ps across the pins at FF after the global route stage (estimate), flat timing not run | `checks/flat_timing.sh`, `pdb6`. `t12`, `9626e13` |
| Mutants and coverage | at least 85% of mutants (70% in control), 90% of lines and branches | top 30 of 30 (20 of 20 in control), 94.7% of lines, 98.4% of branches, the same on the RTL of `390f074` with its two new bench checks. Sub-bank 30 of 30, 96.55% and 100% | sign-off, `efbd130`, and `make ci` on `3aefa59`. Release run |
| Four-state simulation | no control output unknown after reset | none over 550 cycles, and the case without the AXI read valid's reset fails | `make four-state`, `1ce34b8` |
| Scan chains | every chain shifts | all 28 chains pass, and the case with two flops swapped fails | `make scan-sim`, release run and `pdb6` |
| `signoff`, sub-bank | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass, slack, DRC, IR and clocks among them. It failed on the pending rows of slack and DRC, which had nothing left to carry and were then removed, so the committed pending list leaves routing, LVS and electrical open. Release run: SIGNOFF OPEN, 23 checks pass | `s20c`, `e6c9ccd`. Release run, `417be04` |
| `signoff`, top | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass. Clocks failed on an older pending list and stands open with the current one. The ir, drc, slack, electrical and levels checks are open | `pdb6`, `da2a3ae` |

## Closed and open

The testbench targets (latency, port rate, correctors, mesh station), the outline, utilization, channels, pin edges,
routing layers and SLVT share are met, as are, in the release run and `pdb6`, LVS of both levels, DRC of the
sub-bank and the top's detailed route, and the four-state simulation and the scan chains. `make views` builds the hand-off views from the routed runs, and the
integration notes and the first-beat latency table are in `doc/`.

The sub-bank meets setup and hold at every corner in both modes, clock skew and slew, IR drop and DRC at sign-off
(run `s20c`), and every check of function and logic passes. It is not signed off: its ECO's route leaves 94
markers, at the corners of the macros' pin edges and in the left channel's way AND-OR, so routing and LVS fail, and 7
pins miss the slew limit at SS, the worst on a net that the ECO's route lengthened after its repair. The extra M5
strap pairs now cover only the check macros and row ends that they feed, which took the global route stage from
-72.7 ps to -0.8 ps and the route's markers from 325 to 98 after eight passes. The top's timing, clock skew, slew,
IR drop and DRC, flat timing and both sign-off verdicts are open. On the top's present floorplan, run `t9` (placement density 0.45) meets setup with +8.0 ps hold at global
route (estimates) and its detailed route ends with no marker after 11 passes; its ECO and sign-off have not run. In the sub-bank, a
second ECO round (run `s20x`) takes the ECO route's 94 markers to 28, and a third went back to 85; corner boxes at the macros
(runs `s21`, `s21b`) overflowed the global route and were removed.
The register file and AXI slave of `390f074` (a beat in the cycle of a `STATUS[1]` clear loads `UE_ADDR`, and a
write is taken only at its handshake) pass the whole bench with a check for each fault, which failed before
(`ae14417`). No routed top has this RTL yet, so the top's figures above (`pdb6`) are of the RTL before it. The early
views that the top's stages read for hold and the 25 ps allowed between the clock pins (`3e1c2b6`), and the loads of
outputs moved back to their drivers at the south crossing (`9626e13`, which removed the RSZ-3006 and ODB-0372 stops of
runs `t10` and `t11`), have been measured only at the clock tree and global route stages of run `t12`, on views of a
placed sub-bank (estimates). The sub-bank was laid out again from synthesis (run `s22`, 75 markers after its route).
Its first ECO round overflowed the global route with the nets near the markers, which now join from the second round
(`c3fb30c`); with that, the first round's route left 12 markers, against 94 in `s20c`. The buffers that still miss the
slew limit on the extracted wires are now sized up in the ECO (`4c3cf86`). s22's second round, finish stage, views and
sign-off had not ended when these figures were written, so the sub-bank's sign-off figures stay those of `s20c`.
Each miss stands with its figure in `signoff/pending`. The history and the figures of each
run are in [Status of the design](runs/status.rst) and the run records in `runs/`.

## Build and check

    make ci                  # CI: bench with mutants and coverage, four-state, sub-bank placement, early sign-off, floorplan check
    make bench               # signoff run signoff/bank.toml --only lock,design,bench
    make place               # both levels through placement (THREADS=8 by default)
    make final               # both levels to GDS, ECOs included
    make eco-BLOCK           # the block's ECO on its routed database, then its detailed route
    make views               # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/views, and the model check
    make latency-table       # the first-beat latency table from the bench's latency run
    make ir-split            # both levels' IR drop added, and the top's own analysis
    make signoff             # both levels from a clean checkout, signoff at each, then the project's own checks
    make four-state scan-sim flat-timing clock-check targets-check
    tests/run_correctors.sh  # the bench at CORRECTORS 2 and 3

`make signoff` passes only when both levels give SIGNOFF PASS and every own check passes. `build/` holds every result
and may be a link to a cache folder. A stage reruns when the content of its inputs changes.

## Tools

The installed `signoff` command (1.6d) is the project's sign-off, and only SIGNOFF PASS counts as signed off. The
flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout, Tcl, GNU make and
ImageMagick for the pictures. It reads the ASAP7 platform in place from `$FLOW_HOME/platforms/asap7` and streams the
GDS with that flow's `util/def2stream.py`.
