Sub-bank routing capacity and the detailed route
================================================

Run s13's detailed route did not converge. After the 21st of its 30
iterations it still held 112 markers, and each later iteration took 10 to 17
minutes with the CPU time equal to the elapsed time, so one worker was
grinding on a few regions while the others waited. Its last marker table
(iteration 23) spread the 110 markers over every layer from M2 to M5, with
M4 spacing (17) and end-of-line keep-out (15) on M4 the largest groups. The
release run's sub-bank, routed with more capacity kept back at global route
and no repair there, had come down to 10 markers by its seventh iteration.

The global route stage keeps back 15% of M2 and M4 and 5% of M3 and M5
(``routing_adjustments`` in ``flow/subbank/setup.tcl``). Two runs tested
whether more capacity kept back at global route would let the detailed route
converge without costing the read path its timing. Both started from s13's
grid stage and changed only that setting, s14 on the flow of ``05d375d`` and
s16 on that of ``ea02e53``, whose stages up to global route differ from it
only in comments.

Capacity tests
--------------

s14 went back to the release run's setting, 25% on M2 and M4 and 10% on M3
and M5. s16 kept 25% on the horizontal layers only, since the stuck markers
lay mostly on M4, where the macros' pins are, and kept the channels'
vertical tracks at 5%. Both first global routes had no overflow, but the
repair then met full channels::

  s14  groute: before repair setup -278.6 ps, hold -36.7 ps
       [INFO RSZ-0038] Inserted 731 buffers in 422 nets.
       0* | ... | -1007.477 |   -27048.0 |   -12284.4 |     62 | beat_data\[65\]$_DFF_P_/D
  s16  groute: before repair setup -241.6 ps, hold -28.6 ps
       [INFO RSZ-0038] Inserted 592 buffers in 355 nets.
       0* | ... | -1775.112 |    -4004.3 |   -12416.2 |     36 | corrector\[0\].u_corrector.line\[553\]$_DFF_P_/D

The slew repair's buffers are routed again one net at a time, and with less
capacity to take them the router laid them on detours. In s14 the slew repair
alone ran for about 40 minutes, where s13's whole stage took 21. Its first
setup pass reached -942.7 ps, and s16's -1761.9 ps, so both were stopped in
their setup repair, before any detailed route. This repeats what
``5c1dafa`` found with the older read path: at the release run's capacity the
repair at global route does not work on this layout.

.. list-table:: Global route stage by capacity kept back
   :header-rows: 1

   * - Run
     - M2, M4 / M3, M5
     - First route WNS (ps)
     - First route hold (ps)
     - Wire length (um)
     - After the slew repair (ps)
     - Result
   * - s15
     - 0.15 / 0.05
     - -249.3
     - -31.3
     - 563,018
     - not read
     - -72.7 ps after the stage, 20 min
   * - s14
     - 0.25 / 0.10
     - -278.6
     - -36.7
     - 582,398
     - -1007.5
     - stopped in setup repair at -942.7 ps
   * - s16
     - 0.25 / 0.05
     - -241.6
     - -28.6
     - 570,513
     - -1775.1
     - stopped in setup repair at -1761.9 ps

The committed capacity therefore stays.

Run s15
-------

s15 is the committed flow of ``ea02e53``, with the scan chains' ends of
``c92b80e``, placed again from s13's grid stage at 8 threads. Its global route stage took 20
minutes. The slew repair inserted 612 buffers on 362 nets and hold repair 3
buffers, and the second route from scratch read::

  global route overflow: 0 in 0 gcells
  wns max -72.66
  tns max -145.02
  worst slack min 2.75

The worst path is the one of s13, from corrector 1's syndrome into
``beat_data[91]``, with 164.5 ps on one wire between repair buffers
(``wire8612`` to ``wire6411``), where s13 had 351 ps.

Its detailed route first ran with the committed 30 iterations and was
restarted in its second pass to end after 10 (11 passes, 1 h 55 min), so
that the run could reach sign-off within the time at hand. The markers followed s13's closely,
and ``-drc_report_iter_step 2`` wrote them out every second iteration:

.. list-table:: Detailed route markers of s15 (8 threads)
   :header-rows: 1

   * - Iteration
     - Markers
     - Around the top of ``u_check_a0``
     - Upper left channel
   * - 0
     - 14,885
     - not written
     - not written
   * - 2
     - 4,672
     - 1,331
     - 2,178
   * - 4
     - 601
     - 381
     - 181
   * - 6
     - 343
     - 305
     - 38
   * - 8
     - 307
     - 290
     - 17
   * - 10 (end)
     - 246
     - not written
     - not written

The left channel's markers clear as the passes go on. Those of the right
stack do not. By the eighth iteration 155 of the 307 lie in one 2 um
square at (134, 108) um, the top corner of ``u_check_a0`` on its pin edge,
and 262 within 20 um of it. The grid there is unusually dense. The extra
strap pairs of ``extra_strap_offsets`` put VDD M5 straps at x 131.49,
132.84 and 133.51 um, over the check macro and up to 0.2 um from its pin
edge (133.82 um), and at 136.89 and 138.91 um, where each has a stack of
vias down to every rail (0.54 um apart). A later reading of the grid showed
that 133.51 and 138.91 um are regular pairs and that the extra pairs run the
core's full height (section Strap spans). The VSS straps stand 0.19 um to the left of
each. The macro's control pins (``addr_in[5:0]``, ``we_in``, ``ce_in`` and
``clk``) lie in the last 1.3 um of its pin edge, between y 106.61 and
107.93 um, so the macro's address, enable and clock nets all end at that
corner. The nets from the check macros' pins and those of the channel turn
up into the open area above the stack through that corner. The next sub-bank
run should keep the extra straps off the last 1.5 um of a macro's pin edge
and off the halo's first slot, and check the check macros' IR drop without
them.

On the routed wires (the flow's extraction, read by the ECO stage) s15 is
far closer to closure than any earlier routed sub-bank::

  before the ECO, on the routed wires
  wns max -37.91
  tns max -78.03
  worst slack min -6.59

with 15 pins over the 320 ps slew limit (worst 477.9 ps). The release run's
sub-bank read -293.9 ps on 879 endpoints at sign-off. The ECO added 231
hold buffers and routed 1,540 nets again, 459 of them on the new cells, in
the sessions of ``flow/lib/eco_route.sh``, with its route ended after 3
iterations for the same reason.

The ECO's route took 36 min at 8 threads in one session (no pin without
access), and left 296 markers after its four passes (4,400, 707, 513, 296).
The finish stage then read -36.8 ps setup and +6.3 ps hold, and the port
latency of the registers at the sub-bank's pins is 261.6 ps at SS (release
run 253.2 ps).

Sign-off
--------

``signoff run signoff/subbank.toml`` ran on s15's finished layout at 8 jobs
with ``--only`` placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, exceptions, constrained
and sdc. The bench, coverage, mutants, gate-level simulation, equivalence,
crossings and the remaining checks did not run on it:

.. list-table:: Sub-bank sign-off, release run against s15
   :header-rows: 1

   * - Check
     - Release run
     - s15
   * - slack
     - -293.9 ps at SS (879 endpoints), -148.9 ps at TT, -65.2 ps at FF
     - -36.8 ps at SS in func (3 of 8,352 endpoints, -0.074 ns), every other item passes
   * - clocks
     - port registers 64.6 ps from the mean, 31 clock pins over 60 ps at TT
     - pass
   * - electrical
     - 804 slew misses, 1 capacitance miss
     - 17 slew misses at SS, 7 at TT and FF, no capacitance miss
   * - ir
     - 1.04%
     - pass, 0.38% on VDD and 0.37% on VSS
   * - routing
     - 10 M4 markers at abutting macro pins
     - open, the markers of the unfinished route around (136, 110) um
   * - lvs
     - pass
     - 29 shorts at those markers
   * - drc
     - pass
     - 13 markers beyond the stock classes on 76 of 378 windows, at (135.7, 108.4) um and (64.0, 144.5) um

The slack, clocks, ir and electrical figures hold only with the markers
left as they are, so they are no sign-off of this layout. They show that
the read path of ``efbd130``, the clock entry of ``b3786e0`` and the
check macros' straps close the sub-bank's timing, skew and IR drop to
within a few picoseconds, once its detailed route converges.

Strap spans
-----------

A reading of s15's grid stage showed a larger cause than the straps at the
pin edge. ``extra_strap_offsets`` gave each extra pair as one more regular
stripe, so every pair ran the core's full height, from y 2.2 to 177.1 um.
The ten pairs over each check macro therefore went on through the open
logic above both stacks, where the centre channel ends, and put a pair of
straps every 1.35 um, each with a via stack down to every rail, into the
region where the route stalled. The row-end pairs of the channels likewise
ran past the corners of ``u_check_a0`` and ``u_data_b2``, where the two
clusters of markers lay.

``6dfb830`` cuts each extra pair back to what it serves: over the check
macros from their bottom to their top edge, and at a row end over the rows
that end there. ``pdn.tcl`` removes the rest of each strap and the via
stacks outside its span. On s15's floorplan the 27 pairs lost 30,928
stack shapes, and both nets stayed in one piece. The pins keep their
positions.

Run s20 is the flow of ``6dfb830`` from the floorplan, with the synthesis
of s15 (unchanged inputs), at 8 threads. Its global route stage read::

  groute: before repair setup -123.0 ps, hold -21.2 ps
  [INFO RSZ-0038] Inserted 585 buffers in 328 nets.
  global route overflow: 0 in 0 gcells
  wns max -0.79
  worst slack min -3.15

against s15's -249.3 ps before and -72.7 ps after the repair. The one path
left is ``scan_in[2]`` into a scan input, which the flow times at the core
clock with ``scan_en`` free, and which sign-off times only in shift mode.
The stage took 42 min, while a scratch ECO test and the top's run t8 shared
the machine.

.. list-table:: Detailed route markers, s15 against s20 (8 threads)
   :header-rows: 1

   * - Iteration
     - s15
     - s20
   * - 0
     - 14,885
     - 14,728
   * - 2
     - 4,672
     - 3,849
   * - 3
     - 1,077
     - 584
   * - 4
     - 601
     - 390
   * - 5
     - 474
     - 244
   * - 6
     - 343
     - 144
   * - 7
     - 325
     - 98
   * - 8
     - 307
     - 75
   * - 9
     - 302
     - 75

The corner of ``u_check_a0`` no longer holds the route. At iteration 6, 28
of s20's 144 markers lie within 8 um of it (s15 had 305 of 343 around it), and the
largest group, 77, lies in the left channel at (46 to 54, 100 to 108) um,
where the AND-OR of the ways' read data is densest. Iterations 0 to 7 took
between 3 and 20 minutes each. The eighth, the router's first guides tiles
iteration, took 17 minutes for 23 markers, and the ninth 16 minutes for
none, so s20 was stopped in its tenth iteration. At that rate its 30
iterations would have run for about five more hours.

Run s20b repeats s20's detailed route from the same global route at the
same 8 threads, ended after iteration 7 as a run setting, and hands its
markers to the ECO stage of ``e6c9ccd``, which routes the nets at the
markers again together with the nets of its new and resized cells.

Run s20b
--------

s20b's route repeated s20's to the marker (98 after iteration 7, 82 min
at 8 threads beside the top's route). On its routed wires, by the flow's
extraction, no setup path misses at SS and the worst hold slack is
-3.0 ps::

  before the ECO, on the routed wires
  wns max 0.00
  tns max 0.00
  worst slack min -2.97

The ECO repaired 3 slew misses with one buffer, needed no setup sizing
and inserted 280 hold buffers. It routed 1,882 nets again, 558 of them on
the new cells and 67 more at the route's markers. The ECO's route
(end_iter 7 as in the route) took 55 min in one session and went from
6,685 markers to 786, 491, 175, 139, 132, 104 and 94. s20c is s20b's ECO
database taken through the finish stage, the views and sign-off. The
finish stage read setup met and +8.7 ps hold, and the port latency of the
registers at the sub-bank's pins is 252.0 ps at SS (s15 261.6 ps, release
run 253.2 ps).

``signoff run signoff/subbank.toml --record`` ran every check on s20c at 8
jobs in 23 min:

.. list-table:: Sub-bank sign-off, s15 against s20c
   :header-rows: 1

   * - Check
     - s15 (layout and timing checks only)
     - s20c (every check)
   * - slack
     - -36.8 ps at SS in func
     - pass: setup +15.2, +61.5 and +84.7 ps at SS, TT and FF in func,
       +1,694.7 ps at SS in shift; hold +19.1, +10.4 and +4.3 ps
   * - clocks
     - pass
     - pass
   * - electrical
     - 17 slew misses at SS, 7 at TT and FF
     - 7 slew misses at SS (worst 585.7 ps at ``_16245_/A2``), 1 at TT and FF
   * - ir
     - pass, 0.38% and 0.37%
     - pass, 0.378% on VDD and 0.366% on VSS at ``u_check_b0``
   * - routing
     - open
     - open, 93 violations at the ECO route's markers
   * - lvs
     - 29 shorts
     - 26 shorts at those markers
   * - drc
     - 13 markers beyond the stock classes on 76 of 378 windows
     - pass on the same 76 windows
   * - function and logic
     - not run
     - bench, coverage, mutants, gate-level simulation, equivalence,
       crossings and structure pass

The verdict was SIGNOFF FAIL only because the pending rows of slack and
DRC had nothing under them, and both rows are removed. A second run on
s20c with the committed list (``--only slack,electrical,lvs,drc``) gave
slack and DRC PASS and electrical and LVS OPEN, so a whole run would be
open on routing, LVS and electrical.

The ECO's slew repair read 356.7 ps at ``_16245_/A2`` before its route,
and the ECO's route then laid that net longer (585.7 ps at sign-off), so
the worst slew comes from the route after the last repair. The markers
that remain lie where the route stage left them: at the top corners of
``u_data_b2`` (67.3, 142.8 um and 100.6, 142.7 um), on ``u_data_a2``'s
pin edge near y 118 um, at the top corner of ``u_check_a0``'s pin edge and
in the left channel near (50, 105) um. Three of the four groups are at the
end of a macro's pin edge, where the pins run to the macro's corner.

A clean-up round, which destroys the wires of the nets at the ECO route's
markers and routes them again (a scratch script, not committed), ran on
s20b's database after s20c was copied from it. Its first pass read 1,079
markers and its second 204. It was stopped there to free the machine for
CI, so whether such a round ends below the ECO route's 94 is not known.

Next steps: a slew repair after the ECO's route, and routing room at the
ends of the macros' pin edges.

Corner boxes (s21, s21b)
------------------------

Runs s21 (c22f80d with acf2a97) and s21b (07c42bd) tried to give the
router room at the corners where the remaining markers stand: a partial
placement blockage of 25% and a global route adjustment on M2 to M5 in
8 um boxes at the seven open top corners of the top macros. Both started
from s20's synthesis at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Boxes
     - Setup before the stage's repair
     - After it
     - Hold
     - Overflow
   * - s20
     - none
     - -123.0 ps
     - -0.8 ps
     - -3.2 ps
     - 0
   * - s21
     - centred on each corner, over the macros too, 0.45
     - -273.3 ps
     - -83.7 ps
     - -1.5 ps
     - 15 gcells, all on M5 over ``u_check_a0``
   * - s21b
     - the open area beside and above each corner only, 0.30
     - -1,281.2 ps
     - -507.1 ps
     - -17.4 ps
     - 125 in 37 gcells

In s21 the boxes left M5 over the check macro, between the extra strap
pairs, without capacity. In s21b, with the boxes kept off the macros, the
overflow and the setup miss grew: the corners are funnels for traffic that
has no other way between the left channel, the band and the right stack's
open row, so capacity taken there moves the overflow and lengthens the
wires. The boxes are removed (bcad6a7); the route's end at eight
iterations stays. Neither run reached a detailed route.

Second ECO round (s20x)
-----------------------

940aba8 adds a second ECO round: the first round's route is extracted, the
block's repairs run again on it, and the nets at the markers and every
signal net with wires within a micron of one are routed again with the
repaired nets. Run s20x ran that round on s20c's ECO database (flow of
940aba8, 6 threads). The round read 7 slew misses and hold -2.97 ps on
the extracted wires, added 12 cells and routed 1,486 nets again (1,405 of
them near the 94 markers). Its route took 78 min for eight passes:
9,035, 1,307, 216, 162, 109, 77, 28 and 28 markers.

A third round on that result (the same script) routed 1,061 nets again
(1,011 near the 28 markers) and ended at 85 markers, so the rounds do not
converge, and the flow keeps two. The worst slew pin of s20c,
``_16245_/A2``, still read 555.4 ps on the second round's extracted
wires: the repair left it, for a reason not yet read. s20x was not taken
through the finish stage or sign-off, so s20c's sign-off figures stand.
The markers that remain after the second round lie in the left channel
near (50, 105) um (11) and at ``u_data_b2``'s top left corner (9).
