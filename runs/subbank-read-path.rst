Sub-bank read path: register copies and the corrector split
============================================================

The routed sub-bank of the release run missed setup at SS by 293.9 ps into
the line register and by 195.5 ps out of it. The first path ran from the
single way-select register through a buffer tree across the sub-bank into
every macro output's AND-OR. Read from the same sign-off database at SS,
the beat select from the one ``pick_source`` register into ``beat_data``
missed by 166.4 ps, and the stage from the corrected chunk registers into
the beat register had +20.2 ps.

RTL
---

Commits ``1772fa9`` and ``1ce34b8`` change the sub-bank (specification,
section Read path):

- the way select in one register per facing pair and per check-macro pair,
  and one for the sequencer, all with ``keep``
- ``pick_source`` in four copies, one per 64-bit slice of the beat data
- E5 holds each corrector's data bits and syndrome, and the bit flip and
  flags are computed in the stage into the beat register

.. list-table:: Synthesis of the sub-bank
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
   * - release run
     - 14,978
     - 2,741
   * - ``1ce34b8``
     - 16,167
     - 2,798

At synthesis, without wires, the split moved slack from E5 to E6 into E4
to E5: E4 to E5 went from +150.6 to +436.4 ps, and E5 to E6 from +745.8 to
+461.5 ps for the data and to +370.2 ps for the flags. With the routed
release run's wire delays added, E5 to E6 would land near -264 ps for the
data. The two stages together miss by about 175 ps on the data path
whatever the cut, because about 725 ps of the routed E5 to E6 stage is
wire. The split therefore does not close the stage alone, and the wires
into and out of the code word registers must be shortened by placement and
repair.

Global route
------------

A first global route pass (``global_route -congestion_iterations 1``) on the
clock tree's database measured how much the new RTL loads the channels. All
three runs use the sub-bank's committed floorplan, at 4 threads. s1 and s4
estimate wires with the platform's RC, s2 with the correlated RC.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - First-pass overflow
     - Worst region
   * - s4
     - release run (``de3a7f1``)
     - 30,051
     - left channel, 6,885 in one 25 um square
   * - s2
     - ``1772fa9`` with the release run's corrector
     - 31,802
     - left channel
   * - s1, whole stage
     - ``1772fa9``
     - 8,573 left after 100 extra iterations, stage failed
     - left channel

An earlier global route of the sub-bank reached zero overflow after 19
extra iterations (design review, R1). With the new RTL the committed floorplan's left channel does
not route, so the sub-bank cannot be built with this RTL until its layout
gives that channel more room. A side build with a different macro spacing,
extra M5 strap pairs over the check macros and repair at global route
(run s3, not committed) reached zero overflow after 26 extra iterations,
but its first setup repair at global route left -611.6 ps at a line
register input (``corrector[0].u_corrector.line[651]``), against -248.5 ps
at the sub-bank's global route of commit ``dc9fec5``. No routed figure exists for the new RTL.

Layout runs on the new read path
--------------------------------

Four side builds took the RTL of ``1ce34b8`` from synthesis to the global
route stage at 5 to 8 threads, none of them committed. All of them use a
0.096 um gap between stacked macros, extra M5 strap pairs over the check
macros, repair at global route and capacity adjustments of 0.15 on M2 and
M4 and 0.05 on M3 and M5 (run s3's layout). s3 and s8 also give each SRAM
clock pin a leaf buffer of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers at the tree
     - Global route
     - Setup, hold before repair (ps)
   * - s3
     - layout and SRAM clock leaves
     - 2,483
     - 0 overflow after 26 extra iterations, 13 min
     - -280.2, -199.7
   * - s5
     - layout only
     - 2,863
     - 21 overflow left after 50 extra iterations, 29 min
     - -1403.2, -484.2
   * - s6
     - s5 and a placement blockage over the band above the left stack's
       way B column
     - 4,200
     - no convergence: 50 extra iterations, then the router dropped the
       clock nets' rule (GRT-0273) and started again twice, stopped after
       90 min
     - not reached
   * - s7
     - s6 with the resistance-aware option
     - 4,200
     - as s6, stopped at the first restart
     - not reached

In s3 the repair of 535 slew misses at global route inserted 930 buffers,
after which setup read -611.6 ps at a line register input
(``corrector[0].u_corrector.line[651]``), and the setup repair ended at
-571.4 ps. The run was stopped during the hold repair.

Every horizontal route between the two channels must pass through the band
over the left stack, since the macros block M1 to M4 and the sub-bank has
no horizontal layer above M4. Over the left stack's way B column (x 67.3 to
100.6 um) that band is the only way across. The nets whose pins lie on
both sides of that column at placement were counted and traced through
buffers to their registers or gates:

.. list-table::
   :header-rows: 1

   * - Run
     - Nets across
     - Way AND-OR to the shift of chunk 2
     - Beat select
     - Write data to the right stack
     - Corrector (E4 to E5 and flip)
   * - release RTL, s3's layout
     - 757
     - 256
     - 258
     - 155
     - 0
   * - ``1ce34b8``, s5
     - 1,004
     - 256
     - 330
     - 181
     - 141

The shift, the beat select and the write data cross in any layout of this
floorplan. The split corrector adds about 250 crossings, because the placer
puts E5 registers and flip gates of one side's correctors over the other
side, so that both the code word and the corrected chunk cross. The
blockage of s6 took the cells out of that band but not out of the crossing
(1,176 nets across), and it did not converge.

The hold buffers at the clock tree stage (2,483 to 4,200, against 1,947 in
the release run) come from the tree's skew: at FF the registers' clock
arrivals in s6 spread from 133.5 to 232.7 ps (``report_clock_skew -hold``
-140.7 ps; s3 -104.7 ps). The request registers beside the clock pin
arrive last, at about 231 ps, and most scan-in pins need one to four
buffers. They add to the channels' load.

Run s8: the committed layout with the new clock tree
----------------------------------------------------

Run s8 took ``1ce34b8``'s RTL through the layout of commit ``5c1dafa``
(macro gap, extra straps, repair at global route) and the clock plan of
``972230c`` (a tree per macro-free region) at 8 threads. The clock tree
stage left 1,132 hold buffers (s3: 2,483) and -12.1 ps setup on placement
parasitics. The first global route converged with zero overflow in
15 min 51 s, and then read::

  groute: before repair setup -870.7 ps, hold -251.0 ps

Read on that route (the same commands as the stage, written to a side
database), the worst stage ends were -322.7 ps into the line register,
-137.3 ps into E5 and -870.7 ps into the beat register. The last runs from
corrector 0's syndrome register through the flip to ``beat_data[193]``,
where an XNOR2x2 drives 85.2 fF of detoured wire (864 ps of wire delay
into the next buffer). The clock explains much of the rest. At SS the
registers' clock arrivals, which the clock tree stage had left within 218
to 244 ps on placement parasitics, spread from 219.7 to 518.8 ps on the
global route's: the trees in the band stay at 220 to 260 ps, while the
channels' trees come to about 490 to 520 ps for the line register
(``code`` flops, mean 488.8 ps), the E5 registers and the way-select
copies. The router ran the channels' clock nets on M4 and M5 through the
full channels, and twice dropped a clock net's routing rule to reduce
congestion (GRT-0273, on ``clk`` and on the port wire's net), so the
channels' registers launch about 250 ps late into the band and capture
that much late from the band.

The repair at global route then inserted 1,174 buffers on 629 slew misses
in 45 min. The first setup repair (LVT) started from -770.2 ps at
``corrector[0].u_corrector.line[534]`` (494 endpoints) and ended at -696.6 ps
(424 endpoints, TNS -49.0 ns) after about 50 min, having sized 589 cells up
and inserted 144 buffers. The second pass, with SLVT, had not finished when
this record was written, and the stage's second global route did not run.

Run s9 added one change to s8, in the RTL only: the beat select's or
tree was split so that the first three correctors' chunks are merged into
one kept net per bit before the last corrector's chunk joins, so that only
one of the two crosses the band. At placement the nets across the band over
the left stack's way B column fell from 1,004 to 903, but its first global
route did not converge: after 50 extra iterations the router dropped the
rule of three clock nets in turn and started again each time (174
iterations at 4 threads, stopped). The change is not in the RTL.

A side session repeated that first global route from s8's clock tree
database with the tree builder's routing rule taken off its 18 clock nets
and the clock nets allowed on M2 to M5, as the signal nets are. The
registers' clock arrivals at SS then spread from 259.1 to 418.2 ps (band
260 to 295 ps, channels up to 418 ps), against 219.7 to 518.8 ps, but the
signal nets lost the tracks that the clock took: -1017.2 ps into the line
register and -998.2 ps into the beat register. Neither the layer range nor
the rule alone gives the channels' clock its placement latency, so the
channels themselves are short of tracks for this read path.

The next step is therefore the clock's own routing in the channels, so
that the channels' trees keep their placement latency on the global route:
clock nets routed ahead of the signal nets on tracks kept for them, and
fewer signal nets in the channels (the E5 registers and flips of each
side's correctors kept on that side, so that about 250 crossings go).
Only then is the read path's own timing measured.

Runs s10 and s13: the channels' clock entry and the beat select chain
---------------------------------------------------------------------

Read on s8's first global route at SS, a code register of the line
register took its clock 330.6 ps after the tree's first branch, in one
stage::

  clkbuf_1_0__f_clk/Y           83.3 fF   33.8   95.9
  clock_root_west_channel/Y      2.7 fF  330.6  426.5
  u_line_gate.u_icg/GCLK         2.1 fF  275.2 1248.4 (capture edge)

The net between them joined the channels' region roots and clock gates,
which stood at their registers' centroids in mid-channel, to a branch
buffer that the tree builder had placed at (103.4, 98.1) among the stacks.
The macros block M1 to M4, so its wire ran up to the band, across it and
down each channel, and its guides came to 389 um for a 123 um box. The
region roots and gate copies now stand at the channel's mouth, 1 um above
the stack, and the trees of the regions run down the channels
(``flow/subbank/clock.tcl``). The tree builder then moved each clock gate
back to the centre of its registers, which run s10 showed (its code
registers still 386 ps late), so the gates are held FIRM while it runs.

The global route of s10 also showed where the data went. The worst
path's last net, from corrector 3 in the right stack's channel to the OR
gate of ``beat_data[43]``'s select, which the placer had put among the
left stack's correctors at (63.8, 83.8), ran down the west channel, along
the die's bottom edge, up its left edge and back along the band: 102.1 fF
and 1,237 ps. The select's or tree had each slice's four chunks meet at one
gate, so the west channel carried the wires of three chunks past each
pair. The select is now a chain of kept nets (``rtl/subbank_beat.sv``):
chunk 0's slice joins chunk 1's at the next pair up, then chunk 2's, and
chunk 3's joins in the band, so one slice of wires runs between
neighbouring correctors. Equivalence of the module against the or tree was
proven with Yosys (``equiv_simple -seq 2``, 1,579 of 1,579 cells), and the
bench passes on it.

Runs s10 and s10b started from s8's placement, and s13, whose RTL
differs, was synthesized and placed again by the committed scripts. Each
took its clock tree and first global route at 8 threads (s13 at 4) and was
read with the same script (``estimate_parasitics -global_routing``, SS,
before any repair). The route times come from the files' dates, except
s8's, which the router logged (15 min 51 s). For s13 the stage run below
logged 3 min 24 s for the same first route at 8 threads:

.. list-table:: First global route of the sub-bank
   :header-rows: 1

   * - Run
     - Change
     - Register clock at SS (ps)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Route time
   * - s8
     - ``5c1dafa`` layout and ``972230c`` tree
     - 219.7 to 518.8
     - -870.7
     - not read
     - -251.0
     - 16 min
   * - s10
     - roots and gates at the mouths
     - 253.5 to 396.6
     - -1024.3
     - -33.4
     - -102.4
     - 31 min
   * - s10b
     - s10 with the gates held
     - 247.1 to 309.6
     - -689.5
     - -18.8
     - -29.8
     - 16 min
   * - s13
     - s10b with the select chain
     - 257.7 to 309.8
     - -218.1
     - -1.6
     - -7.6
     - 4 min

In s13 the stage into the line register meets timing (+16.4 ps) and so
does the one into E5 (+177.1 ps). The worst path runs into
``beat_data[97]`` through an AO21x1 link that drives 52.7 fF unbuffered
(510 ps of slew), one of the slew misses that the stage's repair buffers.
``scan_out[0]`` reads -92.5 ps against its output budget.

Run s13 then went through the committed global route stage at 8 threads in
21 min (s8's had not finished after 140 min). The repair inserted 587
buffers on 364 slew misses, its setup passes left only ``scan_out[0]``
(-33.7 ps), and hold repair inserted 321 buffers. The second global route,
from scratch, read::

  global route overflow: 0 in 0 gcells
  wns max -196.19
  tns max -385.91
  worst slack min -10.59

Its worst path runs from corrector 1's syndrome into ``beat_data[91]``, and
351 ps of it lie on one net between two of the repair's wire buffers, which
the second route laid on a detour.

The detailed route (``flow/lib/route.tcl``, 8 threads) left 14,895
markers after its first pass (13 min 39 s) and then 5,241, 5,096, 1,038,
664, 499, 328, 288, 287, 264 and 155, 153 from the tenth to the 16th
iteration, then 152, 151, 627, 140, 113 and 112 after the 21st, at 5 to 10
min an iteration. The release run's sub-bank (sb5) had come down
from 9,225 to 57 by its fourth pass and to 10 by its seventh. This route had
not finished when this record was written, so no routed timing of the
present read path exists yet.

Scan chain ends
---------------

The chains run along the sub-bank's columns, and the stitch chose each
chain's direction for the shorter sum of its two port wires. Chain 0
then ended at the far end of its channel, and ``scan_out[0]`` missed its
560 ps output budget in every routed run. Both ports have the same budget,
but the output side also carries the last flop's clock-to-output, so the
stitch now ends each chain at the end nearer its ``scan_out`` pin
(``c92b80e``). Placed again from s13's grid stage (side build sc1, 3 min at
4 threads) and read at placement with ideal clocks:

.. list-table:: Scan port paths at placement, SS
   :header-rows: 1

   * - Chain
     - Output before (ps)
     - Output after (ps)
     - Input before (ps)
     - Input after (ps)
   * - 0
     - -268.1
     - -67.5
     - +271.1
     - +166.4
   * - 1
     - +83.7
     - +83.7
     - +172.1
     - +172.1
   * - 2
     - -80.6
     - +79.3
     - +223.8
     - -28.9
   * - 3
     - +188.6
     - +188.6
     - -32.6
     - -32.6

Chain 0 still misses before repair. The top's four chains keep their
direction, and their scan port slacks in shift mode on t6's placement are
the same to the picosecond. No clock tree, route or scan shift simulation
has run on this order.

Checks on the RTL
-----------------

Sign-off's lock, design, bench, mutants and coverage pass on ``1ce34b8``:
30 of 30 mutants caught and 20 of 20 in control, lines 94.8%, branches
98.4%, first beat 8 cycles for every sub-bank and port. The four-state run
passes, and ``tests/run_correctors.sh`` passes all 24 runs at 2 and 3
correctors. Gate-level simulation, equivalence and every layout check have
not run on this RTL.
