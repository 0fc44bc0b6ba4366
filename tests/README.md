# Tests

## Floorplan check

`tests/check_floorplan.tcl` holds a placed block and the flow's settings to the floorplan and scan targets.
It runs on `build/BLOCK/4_place.odb`, or on the database named by `CHECK_DB`, and exits with 1 on any miss.
The sub-bank's utilization at the floorplan must be 53% within 1 point, and the top's outline 1.5 times as wide as
tall within 0.5%.

    BLOCK=subbank openroad -exit -no_init tests/check_floorplan.tcl

It must fail on `tests/cases/rotated_macro.tcl`, which turns way A's subarray 0 of the placed sub-bank from MY to R0:

    openroad -exit -no_init tests/cases/rotated_macro.tcl && BLOCK=subbank CHECK_DB=build/subbank/rotated_macro.odb openroad -exit -no_init tests/check_floorplan.tcl; test $? -eq 1

## Corrector settings

`tests/run_correctors.sh` runs each bench run with the sub-bank's `CORRECTORS` default changed to 2 and to 3 in a
copy of the RTL, since the bench may not override parameters. It works in `$BUILD/correctors` (`build/correctors` by
default) and exits with 1 when any run fails.

## Four-state simulation

`tests/four_state/run.sh` builds the top with Icarus, together with the SRAM models and a model of the clock gate cell
in `tests/four_state/`, and runs it into `$BUILD/four_state`. Every register starts unknown. Both resets are held low
for 8 `clk` cycles, which is the shortest joint reset of 4 `axi_clk` cycles, and are released together. From the
first cycle after each reset ends, the ready, valid, response and error flag outputs, `scan_out` and bit 0 of each
mesh output must be 0 or 1 at every falling edge of `clk`. A data field may be unknown only while its valid is 0. The
bank stays idle for 400 cycles and then takes an `INJECT` write, two fills, a read and an eviction in the same cycles,
a request to way 13 and three AXI reads. The run must return four beats on each port, one of them corrected.

    tests/four_state/run.sh

The script prints `FOUR-STATE PASS` or `FOUR-STATE FAIL` with the unknown outputs. It exits with 1 when the check
fails and with 2 when the testbench can't be built or gives no verdict. Given a patch, it runs on a copy of `rtl/`
with the patch applied. It must fail on `tests/cases/rvalid_without_reset.patch`, which leaves the AXI slave's
`rvalid_q` out of the reset:

    tests/four_state/run.sh tests/cases/rvalid_without_reset.patch; test $? -eq 1

## Checks outside sign-off

The scripts in `checks/` measure the targets that `signoff` does not. Each prints its figures as a table, writes the
table to `$BUILD/checks/NAME.txt` and exits with 1 when a target is missed, an input is missing or a report line can't
be read.

| Script | Runs in | Reads | Judges |
|---|---|---|---|
| `checks/flat_timing.sh` | four `sta` sessions, `func` and `shift` at SS and FF | both levels' `6_final.v` and `6_final.spef`, `constraints/bank_MODE.sdc` | setup WNS at SS, hold WNS at SS and FF, the worst path through each sub-bank's pins |
| `checks/clock_tree.tcl` | `openroad`, one level and corner (`BLOCK`, `CORNER`) | `build/BLOCK/6_final.odb` and its SPEF | a tree to every register and macro clock pin, while skew and insertion are only reported, since the port registers' window is sign-off's clocks check |
| `checks/targets.tcl` | `openroad` | `build/subbank/2_floorplan.odb`, both levels' `6_final.odb`, the latency run's log | utilization, channels, outline, pins by edge, SLVT share, first-beat latency |
| `checks/ir_split.tcl` | `tclsh` | `build/signoff/subbank/report.json` and `build/signoff/bank/report.json` | the static drop of each rail against each level's share and against 3% for the sum |

The latency run's log is the one that `make bench` leaves in `build/signoff/bank/bench/run.test=latency.log`. Other
inputs are given by environment variables.

| Variable | Script | Meaning |
|---|---|---|
| `VIEWS` | flat timing, targets | folder holding `subbank/` and `bank/` with the views, default `$BUILD` |
| `SUBBANK_NETLIST`, `BANK_NETLIST`, `SUBBANK_SPEF`, `BANK_SPEF` | flat timing | one view in place of the one in `VIEWS` |
| `FLAT_TEST` | flat timing | `no_spef` reads no parasitics and `ideal_clocks` leaves the clocks ideal, and the table is marked as a test |
| `CLOCK_DB`, `CLOCK_SPEF` | clock tree | another database, with placement estimates unless a SPEF is given |
| `LAYOUT` | targets | database stage, default `6_final` |
| `BENCH_LOG` | targets | the latency run's log |
| `SUBBANK_REPORT`, `BANK_REPORT` | IR split | sign-off reports of the two levels |

Until the finished views exist, flat timing runs on netlists and placement estimates written from the placed
databases. Those have no clock tree, so they are timed with ideal clocks:

    for block in subbank bank; do BLOCK=$block BUILD=build/integ/ci VIEWS=build/checks/placed openroad -exit -no_init tests/cases/placed_views.tcl; done
    VIEWS=build/checks/placed FLAT_TEST=ideal_clocks checks/flat_timing.sh

Flat timing must fail when the sub-bank's parasitics are missing. `tests/cases/no_subbank_spef.sh` links a views
folder without them and prints its path:

    VIEWS=$(VIEWS=build/checks/placed tests/cases/no_subbank_spef.sh) MODE=func CORNER=ss sta -no_init -exit checks/flat_timing.tcl; test $? -eq 1

The clock check must fail on `tests/cases/clock_on_root.tcl`, which clocks one register of a database with a tree
straight from the `clk` port:

    CASE_DB=build/subbank/5_cts.odb openroad -exit -no_init tests/cases/clock_on_root.tcl && BLOCK=subbank CORNER=ss CLOCK_DB=build/checks/cases/clock_on_root.odb openroad -exit -no_init checks/clock_tree.tcl; test $? -eq 1

The target check must fail on `tests/cases/latency_unequal.txt`, a latency table in which port 1 of sub-bank 5 takes
9 cycles:

    BENCH_LOG=tests/cases/latency_unequal.txt openroad -exit -no_init checks/targets.tcl; test $? -eq 1

The IR split must fail on `tests/cases/ir_over_share/`, where the top's VDD drop of 2.71% is over its 2.5% share:

    SUBBANK_REPORT=tests/cases/ir_over_share/subbank.json BANK_REPORT=tests/cases/ir_over_share/bank.json tclsh checks/ir_split.tcl; test $? -eq 1

The top's IR figure from `checks/ir_spread.tcl` (each sub-bank's current at the M4 to M5 vias of the sub-bank's run)
must fail on `tests/cases/ir_spread_over_share/`, where VDD with the sub-banks loaded reads 2.56% against 2.5% while
sign-off's figures and their sum pass:

    SUBBANK_REPORT=tests/cases/ir_spread_over_share/subbank.json BANK_REPORT=tests/cases/ir_spread_over_share/bank.json IR_SPREAD_RESULTS=tests/cases/ir_spread_over_share tclsh checks/ir_split.tcl; test $? -eq 1

## Metal gaps at short edges

The kit's KLayout deck, which sign-off's drc check runs, measures M1.S.1, M2.S.1 and M3.S.1 (18 nm) only between
edges longer than 36 nm, and its other spacing rules on these layers leave out a gap between a long edge and a short
one. `checks/short_edges.drc` measures every pair of facing M1, M2 or M3 edges closer than 18 nm, whatever their
lengths. Sign-off runs it as an own deck of its drc check (items
`own/short_edges/M3.S.1` and so on), and `checks/short_edges.sh` runs it on a whole GDS:

    checks/short_edges.sh build/subbank/6_final.gds subbank build/checks/short_edges_subbank.lyrdb

The script prints each gap with its place and cell and ends with `SHORT EDGES PASS` or `SHORT EDGES FAIL`. It exits
with 1 on any gap and with 2 when KLayout is missing, fails or writes a report that does not parse. `make
short-edges` runs it on both levels' final GDS. `tests/short_edges/run.sh` writes two small layouts with
`tests/short_edges/write_case.py`, each with an 18 nm wide stub facing a long wire on M1, M2 and M3, and runs the
check on them. The 15 nm gaps must give exactly one marker per layer (exit status 1) and the 18 nm gaps none. CI runs
these cases.

## Latency table

`tests/latency_table.tcl` writes `doc/latency_table.rst` from the bench's latency log (`BENCH_LOG`, default
`$BUILD/signoff/bank/bench/run.test=latency.log`), naming the run given in `LATENCY_RUN`, or to `LATENCY_TABLE`.
It exits 1 when latencies differ or exceed 8 cycles, and 2 when the log is missing, unparsed or from a failed run.
It must fail on `tests/cases/latency_unequal.txt` and on `tests/cases/latency_over_bound.txt` (every entry 9):

    BENCH_LOG=tests/cases/latency_unequal.txt LATENCY_RUN=case LATENCY_TABLE=build/checks/latency_case.rst tclsh tests/latency_table.tcl; test $? -eq 1
    BENCH_LOG=tests/cases/latency_over_bound.txt LATENCY_RUN=case LATENCY_TABLE=build/checks/latency_case.rst tclsh tests/latency_table.tcl; test $? -eq 1

## Timing models

`checks/model_compare.sh` compares each level's Liberty views with flat timing of its final netlist and SPEF at SS
and FF (setup, hold and clock-to-output per port group, within 2 ps or 1%). It must fail on
`tests/cases/model_arc_edited.sh`, which sets the setup arc of the sub-bank's `p0_valid` to 500 ps:

    tests/cases/model_arc_edited.sh; test $? -eq 1

## Scan shift simulation

`tests/scan_shift/run.sh` shifts a random pattern through all 28 chains of the bank at once. The netlists are written
from the two levels' databases, and the sub-bank's netlist gives the `subbank` module for all six instances, so
chains 0 to 23 pass through the top's wiring into a sub-bank's own chain and back. Icarus runs them on the kit's cell
models, read in place, and on the SRAM models in `model/macros/`. The kit's models are RVT only, so each cell is
renamed to its RVT twin, which has the same function. The scan flops are wrapped in `tests/scan_shift/cells.v` with
10 ps on QN, because the clock trees have no delay in the simulation and a flop on a deeper branch would otherwise
take its neighbour's new state.

`scan_en` is held at 1 and both resets are held inactive. `clk` and `axi_clk` run in phase at 200 MHz, as in the shift
mode constraints. A new random bit enters every `scan_in` pin on each cycle, for 1.5 times the longest chain plus 64
cycles. The script then checks each chain against the stitch reports (`reports/scan_chains.txt` and
`reports/scan_chains.tsv` beside each database):

- `scan_out` repeats `scan_in` after exactly as many cycles as the chain has listed flops
- the pattern returns inverted when the report gives an odd number of inversions, since each flop drives its
  successor from QN
- in each of the last 16 cycles, each listed flop holds the bit that its position predicts
- each netlist has as many scan flops as its report lists

A chain that passes through a sub-bank takes its inversion count from the sub-bank's report, and a chain without a
count stops the script (exit status 2). The flop check catches two neighbours swapped within a chain, which leaves the
length unchanged. It sees a swap only where the two bits differ, hence the 16 samples. The script prints each chain's
expected and measured length, its polarity and result, and ends with `SCAN SHIFT PASS` or `SCAN SHIFT FAIL`. It exits
with 1 when a chain fails and with 2 when an input is missing or a tool fails. A run takes about 10 minutes, most of
it in the simulation itself.

| Variable | Meaning |
|---|---|
| `BANK_DB`, `SUBBANK_DB` | databases, default `$BUILD/bank/6_final.odb` and `$BUILD/subbank/6_final.odb` |
| `BANK_REPORTS`, `SUBBANK_REPORTS` | folders holding the stitch reports, default `reports/` beside each database |
| `SCAN_SIM_DIR` | output folder, default `$BUILD/scan_sim` |
| `SCAN_SEED` | seed of the pattern, default 1 |

Until the final databases exist, it runs on the placed ones:

    BANK_DB=build/integ/ci/bank/4_place.odb SUBBANK_DB=build/integ/ci/subbank/4_place.odb tests/scan_shift/run.sh

It must fail on `tests/cases/swapped_scan_flops.tcl`, which swaps the flops at positions 100 and 101 of the
sub-bank's chain 1, and so of the bank's chains 1, 5, 9, 13, 17 and 21:

    openroad -exit -no_init tests/cases/swapped_scan_flops.tcl && SUBBANK_DB=build/scan_sim/swapped_scan_flops.odb SUBBANK_REPORTS=build/subbank/reports SCAN_SIM_DIR=build/scan_sim/swapped tests/scan_shift/run.sh; test $? -eq 1

It must also fail on `tests/cases/broken_scan_chain.tcl`, which feeds position 40 of the top's chain 27 from position
29, so that the chain measures 60 flops instead of 70:

    openroad -exit -no_init tests/cases/broken_scan_chain.tcl && BANK_DB=build/scan_sim/broken_scan_chain.odb BANK_REPORTS=build/bank/reports SCAN_SIM_DIR=build/scan_sim/broken tests/scan_shift/run.sh; test $? -eq 1

Both case scripts read `$BUILD/BLOCK/6_final.odb` unless `SUBBANK_DB` or `BANK_DB` names another database.
