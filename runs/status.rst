Status of the design
====================

The design is not signed off. The latest sub-bank through sign-off is run
``s23`` and the latest top is run ``t17``, both of the RTL of ``390f074``
(record "Register file faults, boundary hold and the clock pins' skew").
The sub-bank of ``s23`` stands SIGNOFF FAIL on two DRC markers, with
routing, LVS, slack and electrical open. Run ``s24`` is the same sub-bank
built again, whose GDS also holds 6 M3 gaps under 18 nm at short edges
(record "Sub-bank metal gaps at short edges"). The top of ``t17`` stands
SIGNOFF OPEN, with drc (the sub-bank's two markers), slack (one output
by 0.8 ps), electrical (six slew misses at SS) and levels open.

RTL freeze was declared at the RTL of commit ``f6b39fd``, with the bank
outline of 637.48 x 424.98 um (270,917 um2, 1.500 to 1) that the sub-bank's
53% starting utilization gives. The outline is a locked limit of both levels
(36,065 um2 for the sub-bank) and is part of their sign-off limits since
``7b76617``. A later RTL change needs a reason from a report, a review entry
or a failing test. The ones made since follow from the
release run's routed misses (the read path) and from two failing bench
checks (the register file and AXI slave of ``390f074``).

Last routed runs
----------------

Run ``s23`` is ``make final-subbank views-subbank`` at ``0fd70e2`` with 8
threads from an empty build folder (2 h 38 min), equal to the earlier
``s22`` through its route. Its sign-off took 31 min at 3 jobs. Run ``s24``
is the same make at ``dbcea51``, equal to ``s23`` to the marker, and only
sign-off's drc check (``--seed 1``) and ``checks/short_edges.sh`` ran on it.

Run ``t15`` is ``make final-bank`` at ``0fd70e2`` on ``s23``'s final views
with 12 threads: placement, clock tree and global route, a detailed route
of 59 min with no marker, two ECO rounds, the finish stage and the GDS.
Its sign-off took 80 min at 6 jobs. Run ``t17`` is ``t15``'s second-round
database taken through the steps that the Makefile of ``c1d6fee`` runs
after the second round: the crossing stage (``flow/bank/crossing.tcl``)
and its route with 5 threads, then the extraction, the third ECO round,
its route, the finish stage and the GDS with 12 threads. ``make signoff``
has not run from end to end on this RTL.

.. list-table:: Verdicts of the last routed runs
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - ``signoff``, sub-bank
     - ``s23``
     - SIGNOFF FAIL with 24 checks passed. DRC failed on two M4.AUX.3
       markers at the routing markers, which had no pending row, and
       routing, LVS, slack and electrical are open. With the
       ``subbank:drc`` row, ``--only drc,routing,lvs,slack,electrical``
       gives all five open
   * - ``signoff --only drc --seed 1``, sub-bank
     - ``s24``
     - OPEN with 4 of 6 items passed. ``own/short_edges/M3.S.1`` fails
       with 6 gaps and ``rule/M4.AUX.3`` with ``s23``'s 2 markers
   * - ``short-edges``
     - ``s24``
     - the sub-bank's GDS fails with 6 M3 gaps at 5 places, none on M1 or
       M2. The top's GDS was not checked
   * - ``signoff``, top
     - ``t15``
     - SIGNOFF FAIL with 23 checks passed, LVS, routing and ir among them.
       Macros and clocks failed only because their pending rows were no
       longer needed, and record on the figures recorded from ``pdb6``.
       Drc, slack, electrical and levels are open
   * - ``signoff``, top
     - ``t17``
     - SIGNOFF OPEN with 25 checks passed, LVS, routing, ir, clocks and
       macros among them. Drc, slack, electrical and levels are open, each
       with its row in ``signoff/pending``. 41 min at 12 jobs, with
       ``--record``
   * - ``flat-timing``
     - ``s23``, ``t17``
     - fails in two of four sessions (func SS setup -4.7 ps, func FF hold
       -3.0 ps inside the sub-bank), both shift sessions pass
   * - ``clock-check``, ``targets-check``, ``scan-sim``
     - ``s23``, ``t17``
     - pass
   * - ``ir-split``
     - ``s23``, ``t17``
     - passes, 1.68% on VDD and 1.58% on VSS against 3%. The top's own
       analysis reads 1.82% and 1.66% with the sub-bank added
   * - ``four-state``
     - CI on ``4c3cf86``
     - passes

Sub-bank
--------

.. list-table:: Sub-bank at sign-off
   :header-rows: 1

   * - Figure
     - ``s22``
     - ``s23``
   * - setup at SS, TT, FF in func
     - +15.9 ps, +60.8 ps, +84.4 ps
     - +14.5 ps, +52.7 ps, +76.2 ps
   * - setup at SS in shift
     - +1,694.2 ps
     - +1,685.5 ps
   * - hold at SS, TT, FF
     - +19.2 ps, +5.2 ps, -3.3 ps
     - +18.9 ps, +5.5 ps, -3.0 ps
   * - port latency at SS
     - 252.1 ps
     - 252.5 ps (registers 224.0 to 274.6 ps)
   * - port register skew, clock slew at TT
     - 28.1 ps, 52.2 ps
     - 28.4 ps, 52.1 ps
   * - slew over 320 ps at SS
     - 1 pin (388.7 ps)
     - 42 pins (worst 373.7 ps)
   * - markers after the ECO's rounds
     - 12, 11
     - 20, 42
   * - DRC, LVS
     - DRC passes, 4 shorts
     - 2 markers of M4.AUX.3, 11 shorts. On the same layout of ``s24``,
       6 M3 gaps under 18 nm at short edges
   * - static IR drop
     - 0.38% on VDD and 0.37% on VSS at ``u_check_b0``
     - the same

Both runs pass DRC's other rules on the deck's 76 of 378 windows. The
kit's deck does not measure M1 to M3 gaps between a long and a short edge,
so the project's own deck does, inside sign-off's drc check and on the
whole GDS. Each of ``s24``'s 6 M3 gaps lies on one of the route's metal
spacing markers. At four of the five places the gap is against a VDD
shape, at (133.62, 110.43) um near ``u_check_a0`` and on x = 139.02 um in
the channel between the ways, and the fifth is at (137.67, 109.95) um.
The hold miss is one path from ``corrector[0]``'s line register into the
scan input of ``corrector[3]``'s ``raw_data[101]``. Synthesis gives 17,004 cells
by sign-off's count, 2,798 of them flops, and the layout 23,989 with a cell
area of 3,552 um2.

The hold miss lies on a path whose wires the second round's route laid
again near a marker, after the round's hold repair had left it at +10 ps on
the first round's extraction. In ``s23`` most slew misses are the loads of
one BUFx10 with 136 loads in the left channel, which the ECO's size-up of
BUFx2 and BUFx3 drivers does not cover, and the worst is a two-pin net of
43 fF that the ECO's routes lay with a detour.

Top
---

.. list-table:: Top at sign-off
   :header-rows: 1

   * - Figure
     - ``t15``
     - ``t17``
   * - setup at SS, registers
     - -57.3 ps (17 of 6,432)
     - +5.9 ps
   * - setup at SS, output budgets
     - -0.9 ps (1, ``mesh_west_out[117]``)
     - -0.8 ps (1, the same port)
   * - hold at SS, TT, FF
     - +5.4 ps at SS
     - +5.3 ps, +5.3 ps, +6.6 ps
   * - slew over 320 ps at SS
     - 13 pins (620.0 ps at ``req0_id_3_spine_buffer/A``)
     - 6 pins (341.8 ps at ``place14853/Y``), none at TT or FF
   * - ``axi_clk`` registers against the core's mean at SS
     - 7.9 ps late
     - 8.0 ps late (7.7 ps at FF)
   * - DRC
     - 2 markers of M4.AUX.3 inside ``u_subbank1`` (``s23``'s)
     - the same 2 markers
   * - LVS, routing, ir
     - pass
     - pass

The south crossing nets that ``t15``'s route laid on M3 in the open strip
at ``u_subbank1``'s side edges now run on M7, guided and routed again by the
ECO's crossing stage, and ``t15``'s -57.3 ps path behind the 91 loads of
``head1_slot`` met setup after the third round. The remaining slew misses
are repair buffers of the spine (``place14853``, ``place15593`` and three
more) and the receiver of ``fill_data_8``, whose 329.5 ps comes from its
M7 crossing. signoff 1.6d's ir check passes on the grid of ``c173735``, so
the ``bank:ir`` row with its fault of the command was removed.

With the 25 ps allowed between the clock pins, ``checks/clock_tree.tcl``
reads +79.5 ps (SS) and +13.8 ps (FF) of hold from ``clk`` to ``axi_clk``,
and +69.9 ps and +12.8 ps from ``axi_clk`` to ``clk``, with setup at least
+107.0 ps.

Both levels
-----------

.. list-table:: Flat timing of ``t17`` with ``s23`` in all six places
   :header-rows: 1

   * - Session
     - Worst setup
     - Worst hold
     - Hold across the pins
   * - func SS
     - -4.7 ps (``subbank_rst_n`` into ``u_subbank5/local_reset``)
     - +5.3 ps (``fill_data[12]``)
     - +46.5 ps (``u_subbank4``)
   * - func FF
     - +106.0 ps
     - -3.0 ps (inside ``u_subbank1``)
     - +8.8 ps (``u_subbank4``)
   * - shift SS
     - +1,707.9 ps
     - +15.7 ps
     - +46.5 ps
   * - shift FF
     - +1,862.8 ps
     - +8.8 ps
     - +8.8 ps

The flat sessions take the port budgets from the mean arrival of the top's
own registers, as the top's sign-off does (``b425260``).

The scan shift simulation passes all 28 chains on both final netlists.
The hand-off views were made from ``s23`` and ``t17``, and their model
comparison fails on one figure, the top's earliest ``scan_out``
clock-to-output at FF (model 10.9 ps earlier than flat timing). The integration notes and the first-beat latency table, generated
from the bench's latency run at ``efbd130``, are in ``doc/``.

What the routed runs carry
--------------------------

``s22``, ``s23``, ``s24``, ``t13``, ``t15`` and ``t17`` are routed runs with the sub-bank's read path
of ``1772fa9`` and ``1ce34b8`` (record "Sub-bank read path: register copies
and the corrector split"), the per-region clock trees of ``972230c``
(record "Sub-bank clock skew after the clock tree"), the wire estimates
fitted to sign-off's extraction of ``f82d340`` (record "Parasitic estimates
against sign-off's extraction"), the top floorplan of ``5fbce60`` and the
grid of ``c173735`` (record "Top floorplan: mesh station, south crossing
and the spine's power stacks"), and the register file, early views and
clock pin skew of ``390f074`` and ``3e1c2b6``.

Next work
---------

The sub-bank needs its route markers cleared at the macro corners and in
the channel, where its M3 gaps at short edges lie too, its hold kept
after the reroute near them, and its high-fanout channel net sized. The top
needs the reset into two sub-banks to meet setup in flat timing, one mesh
output 0.8 ps faster, and its six slew misses repaired. Each sub-bank change
takes the top through its flow again from the floorplan. Then ``make
signoff`` must run from a clean checkout. ``signoff/pending`` lists every
present miss with its figure.

Estimates
---------

The SRAM Liberty views are typical-only, with a clock-to-output delay of
218 ps and 50 ps setup and hold, so every timing figure that includes an
SRAM pin is an estimate. Figures at global route, at the clock-tree stage
and at the grid stage are the flow's estimates, not sign-off's.

Pictures
--------

The README's picture, ``doc/images/bank_small.png``, is the routed top in
``doc/images/bank_layout.png`` of run ``t17`` (six sub-banks around the spine, with the
south edge's wires across ``u_subbank1``), drawn by ``flow/lib/picture.tcl`` and reduced to 600 px by::

  convert doc/images/bank_layout.png -resize 600x -strip -define png:exclude-chunks=date,time -colors 64 PNG8:doc/images/bank_small.png

``doc/images/subbank_layout.png`` is the routed sub-bank of run ``sb5``
(``make picture``), with the port band at the top, way A's subarrays
mirrored west of each 33 um channel and way B's east of it, and the check
macros in the right stack next to the band. ``doc/images/subbank_congestion.png``
is the congestion map of its global route (``make congestion-picture``).
