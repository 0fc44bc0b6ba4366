Status of the design
====================

The design is not signed off. The sub-bank's latest run through sign-off is
``s20c`` (record "Sub-bank routing capacity and the detailed route"), the
ECO database of run ``s20b`` (flow of ``e6c9ccd``, detailed routes ended at
7 iterations as a run setting). It meets setup and hold at every corner in
both modes, clock skew and slew, and every check of function and logic,
with 7 slew misses left at SS and the 94 markers of its ECO's route, at the
corners of the macros' pin edges and in the left channel. The top's last
run through sign-off is ``pdb6``. Its present floorplan has reached global
route (runs ``t6`` and ``t8``), and the detailed route of ``t8`` was stopped
in its fourth pass at 7,563 markers after the third.

RTL freeze was declared at the RTL of commit ``f6b39fd``, with the bank
outline of 637.48 x 424.98 um (270,917 um2, 1.500 to 1) that the sub-bank's
53% starting utilization gives. The outline is a locked limit of both levels
(36,065 um2 for the sub-bank) and is part of their sign-off limits since
``7b76617``. A later RTL change needs a reason from a report, a review entry
or a failing test. The one made since, the read path, follows from the
release run's routed misses.

Last routed runs
----------------

``make signoff`` ran from end to end at commit ``417be04`` with 12 threads
and 12 jobs, over stages cached from the same inputs, and took 2 h 05 min.
80 min of it went to the top's DRC deck, which finished on the top for the
first time. The sub-bank's stages through global route ran at ``3e83700``
(8 threads) and the rest at ``8ca0be4`` (12 threads). These commits give the
stages the same inputs as ``417be04``. The sub-bank's figures equal run
``sb6``'s to the picosecond, and its port latency is 253.2 ps at SS. Its
sign-off took 12 min at 12 jobs.

Run ``pdb6`` took the release run's top (placed, clocked and routed at
``8ca0be4`` and ``31c80a6`` on the sub-bank's views) through the ECO stage
of commit ``da2a3ae`` (``flow/bank/eco.tcl``) in two sessions, the repairs
at 2 threads and the detailed route at 8. The finish stage, the GDS,
``signoff run signoff/bank.toml --record`` (82 min at 12 jobs) and the
project's own checks followed, by the same commands that ``make signoff``
uses. ``make signoff`` itself has not run again since the ECO file landed.
The release run's figures for the top without the ECO are in the record
"Release run: make signoff from end to end".

.. list-table:: Verdicts of the last routed runs
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - ``signoff``, sub-bank
     - release run
     - SIGNOFF OPEN with 23 checks passed, DRC, LVS and mutants among them.
       Routing, ir, slack, clocks and electrical are open, each with its row
       in ``signoff/pending``.
   * - ``signoff``, top
     - release run
     - SIGNOFF FAIL with 23 checks passed. ``clocks`` and ``record`` failed,
       since neither had a pending row. Both have one now (``bank:clocks``, and the record renewed).
   * - ``signoff``, top
     - ``pdb6``
     - SIGNOFF FAIL with 22 checks passed, LVS, routing and mutants among
       them. ``clocks`` failed because the run read the pending list of
       ``417be04``, which had no ``bank:clocks`` row yet. Run again alone
       (``--only clocks``) with the current list, it stands open. The ir,
       drc, slack, electrical and levels checks are open. ``lock`` compared nothing,
       since the run's clone stood outside the checkout's folder.
   * - ``ir-split``
     - ``pdb6``
     - fails, 11.41% on VDD and 13.15% on VSS against 3%
   * - ``flat-timing``
     - ``pdb6``
     - fails in all four sessions
   * - ``four-state``, ``scan-sim``, ``clock-check``, ``targets-check``
     - ``pdb6``
     - pass

Sub-bank
--------

The worst path runs from the way-select register into the line register's
input gates across a channel. A 125-load buffer takes 347 ps, an AO22x1 on
45 fF of channel wire 246 ps, and the capture is on the gated line clock,
67 ps before the launch. The 804 slew misses lie on the same wires. Both
sides of the line register miss at SS, by 293.9 ps into it and by 195.5 ps
out of it into ``chunk_data``, so useful skew on the line clock alone cannot
close the stage.

.. list-table:: Sub-bank of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, TT, FF
     - -293.9 ps (879 of 8,236 endpoints, -79.7 ns), -148.9 ps, -65.2 ps
   * - ``scan_out[0]`` against its 560 ps output budget
     - -49.9 ps, because the chains run along columns and end away from
       the port band
   * - hold at SS, TT, FF after the hold ECO
     - +30.2 ps, +18.5 ps, +3.5 ps
   * - global route overflow
     - 0 (``sb4``, ``sb5``)
   * - detailed route
     - 10 M4 spacing markers at abutting macro pins after 30 iterations,
       1 h 27 min at 7 threads (``sb5``), and the same 10 after the hold
       ECO's reroute of 7,300 nets, 1 h 23 min at 6 threads (``sb6``)
   * - clock arrivals at SS
     - registers 207.2 to 324.3 ps, port registers' mean 253.2 ps
   * - port register skew at SS
     - 64.6 ps against 44.45 ps (1 of 572, a check-bit write register)
   * - clock slew at TT
     - 31 pins over 60 ps (worst 83.5 ps at a chunk register)
   * - slew and capacitance at SS
     - 804 pins over 320 ps (worst 0.84 ns at an AND-OR input in a
       channel), 1 over the capacitance limit (50.0 fF against 46.1 fF)
   * - static IR drop
     - 1.04% on VDD and VSS at ``u_check_b0``, at the 5.4 um M5 strap pitch
   * - DRC, LVS
     - pass
   * - mutants
     - 30 of 30, 20 of 20 in control
   * - coverage of the bench's 12 runs
     - 96.55% of lines, 100% of branches, with ``bank_pkg``'s two
       elaboration-time functions excluded and their reason given
   * - cells
     - 14,964 at synthesis by sign-off's count, against an estimate of
       about 24,000, and 21,500 in the final layout, 1 of them SLVT

Top
---

The ECO file of ``8ca0be4`` was withdrawn after run ``pdb5``'s incremental
detailed route stopped with DRT-1231. It came back at ``da2a3ae``. After
setting the clock delays again on the routed wires and repairing slew, setup
and hold, it destroys every net's wires and keeps the global routes, so the
whole top is routed again. In ``pdb6`` that route ended without a marker
after 13 iterations (14,766 after the first) in 2 h 37 min at 8 threads.
The release run's own route stage had reached 0 markers after 10 iterations
(14,505 after the first) in 1 h 46 min at 12 threads. Sign-off's routing
check passes on both.

.. list-table:: Top before and after the ECO
   :header-rows: 1

   * - Figure
     - Release run
     - ``pdb6``
   * - setup at SS, registers
     - -148.3 ps (607 endpoints, -17.4 ns)
     - -159.3 ps (130 of 6,432, -4.4 ns, ``mesh_east_in[92]`` into its
       station flop)
   * - setup at SS, output budgets
     - -272.3 ps (273 of 1,148, -8.7 ns, ``ret0_id[6]``)
     - -133.2 ps (287 of 1,148, -6.9 ns, ``ret0_data[243]``)
   * - TNS at SS
     - -26.1 ns
     - -11.4 ns
   * - worst setup at TT, FF
     - -166.9 ps, -96.1 ps (outputs)
     - -61.5 ps, -11.4 ps (registers)
   * - hold at SS, TT, FF
     - -20.2 ps, -13.9 ps, -21.4 ps
     - -23.7 ps, -22.8 ps, -25.1 ps (89 endpoints at FF, mesh inputs into
       station flops)
   * - slew over 320 ps at SS
     - 467 pins (worst 1.09 ns)
     - 155 pins (worst 0.57 ns at the station flop of
       ``mesh_east_out[92]``), 100 at TT, 77 at FF
   * - port register skew at SS
     - 49.9 ps (99 of 1,734)
     - 53.1 ps (101 of 1,734), against 44.45 ps
   * - ``axi_clk`` registers against the core's mean at SS
     - 24.0 ps early
     - 2.5 ps early (1.5 ps late at FF)
   * - core register arrivals at SS
     - 563.6 to 770.7 ps
     - 601.0 to 730.4 ps (mean 629.2 ps)
   * - sub-bank clock pins ahead of the core registers
     - 236.4 ps
     - 261.8 ps, against the sub-bank's 271.8 ps insertion
   * - SLVT share
     - 4.82%
     - 7.51% (1,734 of 23,074 cells)
   * - DRC markers
     - 932 M6.W.2, 100 V7.M7.EN.1
     - 923 M6.W.2, 100 V7.M7.EN.1

The ECO's own hold repair ended at +10.0 ps on estimated wires, before the
clock nets were routed again, and the paths behind the difference to
-25.1 ps were not read. The reset synchronizer's first stage has a 203.1 ps
clock slew at TT against 60 ps. The top has 11,058 cells at synthesis, the
six sub-bank instances included, against an estimate of about 14,000.
Sign-off of ``pdb6`` caught 29 of 30 mutants (20 of 20 in control), and the
bench covered 94.66% of lines and 98.43% of branches.

The top's misses come from its layout. The mesh link's long spine wires run
into station flops that the placer put up to 400 um from their pins. The
south-edge outputs run their last net straight over ``u_subbank1``, where
no buffer can stand. The grid feeds each sub-bank strap from stacks 21.6 um
apart per rail. Its M5 to M8 via stacks take the 1.6 um height of the M8
straps on M6 and M7. DRC ran on 551 of the die's 2,752 windows (67 min at
12 jobs) and found the M6 markers at those pads and the V7 markers on the M5
straps' 5.4 um pitch. In a grid stage run alone, seven rows of cuts
(``-max_rows 7``) bring the pads to 0.522 um.

signoff 1.6d draws each sub-bank's 102.6 mW through the top's grid (650.4 mW
in all, 649.6 mW in the release run) and loads it at one node at the
sub-bank's centre. The top's drop is 10.37% on VDD at ``u_subbank0`` and
12.12% on VSS at ``u_subbank1``, and it follows that node's distance from
the nearest M8 strap of the rail. The top's own cells reach 2.9% on both
rails at the clock buffers in the spine's centre (release run). ``pdb4``'s
run, which counted only the top's own 34.2 mW, read 3.28%.

Both levels
-----------

.. list-table:: Flat timing, release run's sub-bank in all six places
   :header-rows: 1

   * - Session
     - Release run's top
     - ``pdb6``
   * - func SS, setup inside the sub-banks
     - -291.6 ps
     - -291.6 ps
   * - func SS, setup across the pins
     - -86.8 ps
     - -22.1 ps (``u_subbank2``'s ``beat_valid`` into the return
       registers)
   * - func SS, hold
     - -14.9 ps
     - -39.7 ps
   * - func FF, hold
     - -21.4 ps
     - -21.9 ps, and -16.6 ps across the pins (``u_subbank4``'s
       ``beat_data`` into the return registers)
   * - shift SS, hold
     - -9.2 ps
     - -40.6 ps
   * - shift FF, hold
     - -21.4 ps
     - -24.4 ps

Every worst hold path of ``pdb6`` is ``mesh_west_in[3]`` into its station
flop.

The scan shift simulation passes all 28 chains on both final netlists (686,
685, 738 and 70 flops, with each chain's inversion count) in 1,171 shift
cycles, and 6 chains fail as they should with two sub-bank flops swapped
(``make scan-sim`` on the release run, ``tests/scan_shift/run.sh`` on
``pdb6``). The four-state simulation finds no control output unknown over
550 cycles and fails as it should without the AXI read valid's reset.

``make views`` builds the hand-off views from the release run's sub-bank and
``pdb6``'s top. ``checks/model_compare.sh`` finds every one of the 46 port
groups within 1.50 ps of flat timing at SS and FF, and the model with one
arc edited fails as it should. The integration notes and the first-beat
latency table, generated from the bench's latency run at ``efbd130``, are
in ``doc/``.

Changes since the routed runs
-----------------------------

Sub-bank read path
~~~~~~~~~~~~~~~~~~

Commits ``1772fa9`` and ``1ce34b8`` register the way select in one copy per
facing pair and per check-macro pair, write the beat select's
``pick_source`` in four copies and split the corrector at E5. E5 holds the
data bits and the syndrome, and the bit flip and flags are computed in the
stage into the beat register. The first beat stays at E8. Synthesis gives
16,167 cells and 2,798 flops, against 14,978 and 2,741 for the release RTL.

On ``1ce34b8`` sign-off's lock, design, bench, mutants and coverage pass,
with 30 of 30 mutants caught (20 of 20 in control), 94.8% of lines and
98.4% of branches. Mutant 20, which survived before, is caught by a backdoor
test of stored words with odd syndromes that match no column. The four-state
run passes, and ``tests/run_correctors.sh`` passes all 24 runs at 2 and 3
correctors. CI now runs coverage as well. Gate-level simulation, equivalence
and the layout checks have not run on this RTL.

With this RTL alone the sub-bank's global route failed on the committed floorplan.
Run ``s1`` stopped with 8,573 overflow left after 100 extra iterations,
most of it in the left channel. The side builds s3 to s7 (record "Sub-bank
read path: register copies and the corrector split") tried a macro gap,
extra M5 straps and a placement blockage over the band. ``s3`` reached zero
overflow but read -611.6 ps after its first setup repair. ``s5`` left 21
overflow (-1,403.2 ps before repair), and ``s6`` and ``s7`` did not
converge. The new read path takes 1,004 nets across the band over the left
stack's way B column, against 757 for the release RTL, because the placer
puts one side's E5 registers and flip gates over the other side.

Since ``b3786e0`` the channels' clock trees are entered at the channels'
mouths, and since ``efbd130`` the beat select is a chain of kept nets in
corrector order (record "Sub-bank read path: register copies and the
corrector split", runs s10 to s13). On s8's placement the first global route
then reaches zero overflow in 3 min 24 s and reads -218.1 ps setup and -7.6
ps hold before repair (s8: -870.7 ps and -251.0 ps), with every register's
clock within 257.7 to 309.8 ps at SS. The global route stage finishes in 21
min with -196.2 ps setup and -10.6 ps hold after its repair (run s13).

Sub-bank clock tree
~~~~~~~~~~~~~~~~~~~

Since ``972230c`` each macro-free region of the sub-bank has a clock tree of
its own, the tree builder places buffers without obstruction awareness, and
every SRAM clock pin has a leaf buffer. On ``s6``'s placement (run ``c1``,
placement parasitics) the registers arrive within 130.4 to 151.1 ps at FF
and 218.0 to 244.5 ps at SS, against 133.5 to 232.7 ps and 221.8 to
330.3 ps before. The stage's hold repair adds 1,233 buffers instead of
4,200, WNS after the stage is -47.6 ps instead of -361.5 ps, and no clock
pin is over 60 ps at TT. Only the clock-tree stage has run with it.

Wire estimates
~~~~~~~~~~~~~~

Since ``f82d340`` each block takes, layer by layer, the larger of the
platform's RC and the fit to sign-off's extraction, which equals the flow's
own. Before, the global route's estimate had 89% (sub-bank) and 95% (top)
of sign-off's wire capacitance, and placement's 71% in the sub-bank. The
effect on repair was not measured.

Top floorplan
~~~~~~~~~~~~~

Since ``5fbce60`` the mesh station's chains (pin buffer, two repeaters,
station flop and its inverter, two repeaters, pin buffer) are placed by
script on each bit's row, with the flops 48 um either side of the bank's
centre. Every south pin but the clocks and scan (932 nets) crosses
``u_subbank1`` as one buffered M7 wire driven by a BUFx12f at the spine's
south edge. The mesh pin table keeps four gaps of ten M6 tracks for two M8
pairs over the band, and every M5 to M8 via stack has at most seven rows of
cuts. The plan's double-width M7 class is not legal in the kit, and with
double spacing the global router gave up the rule (GRT-0273), so the
crossing keeps the default rule.

On the release run's sub-bank views, run ``t2`` read -96.6 ps at global
route (release run -202.4 ps), TNS -11.7 ns, +137.0 ps into the return
ports and zero overflow after 9 extra iterations (release run 33), in
21 min at 10 threads. Its mesh inputs still missed on M2 wires. With the
global route's resistance-aware option, run ``t3`` (70 min at 10 threads)
put those wires on M6 and read:

.. list-table:: Run ``t3`` at global route, SS
   :header-rows: 1

   * - Group
     - Slack (ps)
   * - whole design
     - -57.8 (TNS -3.8 ns), hold +8.3, 59 slew misses
   * - mesh inputs
     - -57.8 (``mesh_west_out[179]``'s station flop)
   * - mesh outputs
     - +13.8
   * - request and fill inputs
     - +56.9
   * - into ``ready``
     - +117.1
   * - into the return ports
     - +148.8

No detailed route has run on this floorplan. ``doc/images/bank_groute_t3.png``
shows ``t3``'s global-routed top with the four M8 pairs over the spine. It
is written by the global route stage (``flow/lib/images.tcl``).

Top power grid
~~~~~~~~~~~~~~

The top's own IR analysis (``checks/ir_spread.tcl``, record "The top's own
IR drop with the sub-banks' current at their vias") draws each sub-bank's
current at its M4 to M5 vias instead of one node. On ``pdb6`` it read
18.99% on VDD and 26.14% on VSS, at the outer ends of the sub-banks' M5
straps, which were fed from one side. The own cells alone read 2.90% and
2.95%. With the sub-bank's power put back on the instance, the same setup
gave sign-off's figures exactly, so ``bank:ir`` stands open with a reason
that starts with ``tool:``.

Since ``c173735`` the grid has, over each row of sub-banks, narrow M8
straps that give a seven-row stack every 2.72 um per rail along every
sub-bank strap. The same analysis on the grid-stage database reads 1.78% on
VDD and 1.72% on VSS, against 22.37% and 30.14% before. On ``t3``'s
placement the own cells read an estimated 1.46% and 1.42%. No placement,
route, DRC or sign-off ir check has run on this grid.

Flow
~~~~

``make signoff`` runs each level's sign-off in the background beside the
next work (``652cc12``). Extraction, the ECO's parasitics and the sub-bank's
views follow content hashes like the other stages (``0f44866``), so a fresh
checkout over a kept build folder reruns nothing.

Register file, AXI slave and the top's boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``390f074`` makes an uncorrectable beat in the cycle of a clear of
``STATUS[1]`` load ``UE_ADDR``, and takes an AXI write only at a handshake
of ``AWVALID``, ``WVALID`` and the registered ready. The bench checks both
(``ae14417``). From ``3e1c2b6`` the top's stages read the sub-bank's early
views for hold and the constraints allow 25 ps of skew between the clock
pins, and ``9626e13`` keeps the loads that read an output on the driver's
side of the south crossing. No routed top has this RTL or flow yet (record
"Register file faults, boundary hold and the clock pins' skew").

Next work
---------

The sub-bank needs a layout whose left channel routes the new read path.
Then both levels must be routed again, with the new clock tree, floorplan
and grid, and ``make signoff`` run from a clean checkout. The top still
needs a hold pass after its ECO's reroute and shorter segments on the mesh
inputs (four repeaters a side, or the flops nearer their inputs).
``signoff/pending`` lists every present miss with its figure.

Estimates
---------

The SRAM Liberty views are typical-only, with a clock-to-output delay of
218 ps and 50 ps setup and hold, so every timing figure that includes an
SRAM pin is an estimate. Figures at global route, at the clock-tree stage
and at the grid stage are the flow's estimates, not sign-off's.

Pictures
--------

The README's picture, ``doc/images/bank_small.png``, is the routed top in
``doc/images/bank_layout.png`` of run ``pdb6`` (six sub-banks around the spine, with the
south edge's wires across ``u_subbank1``) reduced to 600 px by::

  convert doc/images/bank_layout.png -resize 600x -strip -define png:exclude-chunks=date,time -colors 64 PNG8:doc/images/bank_small.png

``doc/images/subbank_layout.png`` is the routed sub-bank of run ``sb5``
(``make picture``), with the port band at the top, way A's subarrays
mirrored west of each 33 um channel and way B's east of it, and the check
macros in the right stack next to the band. ``doc/images/subbank_congestion.png``
is the congestion map of its global route (``make congestion-picture``).
