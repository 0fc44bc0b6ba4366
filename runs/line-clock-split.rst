Line-clock gate per side and the top's sub-bank clock feed
==========================================================

The second pass's routed sub-bank missed setup by 480 ps and hold by 150 to
166 ps, and the top's clock tree on its views ran out of hold buffers. These
runs read where the clock arrived and change both clock stages accordingly.

Where the sub-bank's clock arrived
----------------------------------

The table groups the clock arrivals at SS on the second pass's final layout
and extraction by register. They come from a scratch script in sta that is
not committed, and ``checks/clock_tree.tcl`` gives the same extremes (237 and
519 ps).

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - line register (``corrector``, gated ``line_clk``)
     - 1,072
     - 313.0
     - 408.8
     - 555.7
   * - chunk registers
     - 1,024
     - 295.1
     - 330.2
     - 371.4
   * - request, beat and other port registers
     - 573
     - 237.2
     - 282.5
     - 328.5

Tracing each line-register leaf back to the gate showed the cause. The
single gate stood at (102.7, 104.0) um, between the two channels, and all
branch buffers of its tree stood in the west channel (x = 64 um). The east
channel's leaves (x = 134 to 159 um) were driven from there over up to 95 um
of leaf wire. Those leaves arrived at 434 to 547 ps, the west channel's at 313
to 346 ps. The worst setup path (-479.5 ps) launched from such a leaf (545 ps)
and was captured on the register tree (280 ps), and its data path had one
more 300 ps stage on a channel wire.

Change: one gate a side
-----------------------

``flow/subbank/clock.tcl`` (``split_clock_gates``, before the tree) gives each
clock gate whose registers lie on both sides of the die's vertical centre
line a copy on the same clock, enable and test enable, moves the east side's
registers to it and places each gate at the centroid of its registers. The
line clock's 1,082 registers split 521 west and 561 east.

Clock-tree stage, placement parasitics, SS (run ``sb4`` from the second pass's
placement, flow of commit ``1cae2ce`` at 7 threads):

.. list-table::
   :header-rows: 1

   * - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - line register
     - 258.2
     - 277.7
     - 303.6
   * - chunk registers
     - 266.3
     - 288.3
     - 327.5
   * - port registers
     - 267.5 to 274.4 (means of the request and beat groups)
     -
     - 285.8

The tree builder's average leaf wire on the line clock fell from 164 to 77 and
83 um. After the tree WNS is -29.7 ps and hold +7.3 ps (1,920 hold buffers on
scan hops into the chunk registers). The global route has 0 overflow and an
estimate of -269.1 ps (-475 ps on the second pass). Its worst path is now a
data path, from the way-select register's fanout tree (one buffer stage of
368 ps) into the line register's input gates across the channel (a second
stage of 327 ps).

The top's feed to the sub-banks
-------------------------------

The tree builder feeds a hardened block's clock pin early by the block's
insertion delay, and takes the latest register's from the view
(``max_clock_tree_path``, 500 ps at SS on the second pass, set by the line
register). The registers at the sub-bank's pins sit at 282.5 ps on average,
so the top's registers came out about 200 ps later than them. On those views
the top's clock stage found hold misses of up to 342 ps on the return
registers and stopped after 4,806 hold buffers (RSZ-0060).

``flow/lib/port_latency.tcl`` writes the mean latency of the registers behind
the sub-bank's pins (``port_latency_ss.tcl``, 282.5 ps on the second pass), and
the top's clock stage (``feed_subbanks`` in ``flow/bank/clock.tcl``) puts
BUFx4 delay buffers in front of each sub-bank's clock pin until its arrival is
the core registers' mean less that latency. Top run ``pdb3`` (from the
floorplan, on the second pass's routed abstract and views, flow of commit
``1cae2ce`` at 8 threads):

- core registers' mean arrival 909.5 ps at SS
- sub-bank clock pins at 615.5 to 635.3 ps against 627.0, with 7 to 11
  buffers each
- ``axi_clk`` registers at 916.1 ps after 29 buffers at its root
- hold repair finished at +10.0 ps with 4,031 buffers (the worst before it,
  -137.8 ps, on AXI write data)
- after the tree, setup WNS -185.1 ps (scan_in into ``u_subbank5``'s chain
  against the 400 ps functional budget), TNS -13,184 ps and hold +5.9 ps

The tree builder's balancing put 34 delay buffers ahead of the top's
register tree to meet the sub-banks' 500 ps, so the top's registers sit at
about 900 ps. With the sub-banks fed by their port latency, a tree built
without that insertion delay (``-no_insertion_delay``) and delayed at the
register root to the pins' arrival plus 282.5 ps would have about 300 ps less
latency, and 5% derate on it costs about 15 ps on each side of a crossing.
That is not yet run.

Routed sub-bank
---------------

Run ``sb4`` continued to detailed route (30 iterations, 1 h 18 min at 7
threads, 10 markers of the same M4 spacing at the abutting macros' pins as in
both earlier passes), finished, and wrote its views one corner a session.
Sign-off on that layout (``signoff run signoff/subbank.toml``, full run,
21 min at 7 threads), against the second pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Gate per side
   * - setup WNS at SS (endpoints missing)
     - -479.5 ps (1,397 of 8,235)
     - -293.5 ps (1,003 of 8,236)
   * - setup TNS at SS
     - -279.3 ns
     - -117.1 ns
   * - setup WNS at TT, FF
     - -208.6 ps, -61.7 ps
     - -136.8 ps, -45.8 ps
   * - hold WNS at SS, TT, FF
     - -149.6, -160.6, -165.9 ps
     - -76.9, -68.8, -64.0 ps (161, 172 and 259 endpoints)
   * - port registers off the mean arrival (limit 44.45 ps)
     - 94 ps, 419 of 574 over
     - 68 ps, 4 of 574 over
   * - clock pins over 60 ps slew at TT
     - 59 (worst 100.7 ps)
     - 49 (worst 96.7 ps)
   * - pins over the 320 ps slew limit at SS
     - 929
     - 916
   * - static IR drop
     - 1.04%
     - 1.04%
   * - verdict
     - OPEN, 22 pass
     - 22 pass, with routing, ir, slack, clocks and electrical open and
       record failing until the new figures are recorded

The port registers' mean latency is now 239.6 ps at SS (198.3 to 333.9 ps).

The worst setup path is the way-select register's fanout tree into the line
register's input gates (AO22 and AO21 across a channel). Of the 916 pins
over the slew limit, 242 are AO21 ``A2`` and 223 AO221 ``C`` inputs, and 31
are scan inputs (counted by cell from the sign-off report). The worst slews
(0.99 ns) are scan hops that cross the middle SRAM column, because the chains
snake along rows and each strip crosses from one channel to the other.

Hold ECO on the routed sub-bank (not kept)
------------------------------------------

A hold-only round (``repair_timing -hold`` in a ``flow/subbank/eco.tcl``, on
the route's extraction) took the flow's hold estimate from -104.8 to -49.0 ps
with 56 buffers, and the rest stopped at RSZ-0064 (the first flops behind
``scan_in[0]``). The placement step of the round, however, legalized 1,775
cells, not 56, and 2,962 nets were routed again. The detailed route started
from 3,325 markers (1,149 after the second iteration) and stopped in its third
iteration with DRT-1231 (a scan input of the line register without an access
point), 45 minutes in. The sub-bank has no ECO file, so the figures above are
those of the routed database. Why so many cells moved is not yet found.

Chains along columns
--------------------

With the chains snaking along rows, every strip of a chain crossed the middle
SRAM column between the two channels. ``scan_snake columns`` in the
sub-bank's setup makes ``flow/lib/scan_stitch.tcl`` snake along columns
instead, so that each chain crosses between the channels about once. Run
``sb5`` repeated ``sb4`` from the power grid with only this change (placement
at 4 threads and the rest at 7, with the flow of this record's commit):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Rows (``sb4``)
     - Columns (``sb5``)
   * - placement (ideal clocks)
     - WNS
     - 0 (second pass's placement)
     - -133.3 ps (a chain's last flop 200 ps from its ``scan_out`` pin,
       against the 560 ps output budget)
   * - clock tree
     - WNS, hold
     - -29.7 ps, +7.3 ps
     - -30.1 ps, +7.6 ps
   * - global route
     - WNS, TNS, hold
     - -269.1 ps, -78.5 ns, -94.7 ps
     - -248.5 ps, -55.0 ns, -42.2 ps

The chain ends now fall anywhere along a channel's height, not next to the
port band. The clock-tree stage's repair closed the ``scan_out`` path.

Repair at the top's global route (trial, not a flow stage)
----------------------------------------------------------

The top's global route (run ``pdb3``) estimated -319.1 ps setup and -82.8 ps
hold, worse than after the tree (-185.1 and +5.9 ps), because its long wires
to the south edge cross a row of sub-banks, where no buffer can stand. A
scratch session on that global route ran ``repair_design`` (314 slew misses,
343 buffers), which took the setup estimate to -201.2 ps, then
``repair_timing -setup`` (to -187.8 ps with 446 endpoints left, the worst
being ``u_subbank0``'s ``scan_out[2]`` against the 400 ps output budget). It
was stopped during hold repair, so the routed top has none of it. Unlike the
sub-bank's channels, the top has room for these buffers, and its global-route
stage is where repair goes next.

The rebuilt top, routed
-----------------------

Run ``pdb3`` continued from the clock tree: global route with 0 overflow
(estimate -319.1 ps setup, -82.8 ps hold), detailed route stopped at its 12
iterations with 14 markers at one spot of the spine (2 h 41 min at 8
threads), finish and GDS with the second pass's sub-bank layout. Sign-off
with all checks but ``drc`` (``--record``), and ``drc`` in a run of its own:

- 20 checks pass, ``macros`` among them (the top now stands on the abstract
  that its sub-bank layout gives)
- ``routing`` fails on the 14 markers, and ``lvs`` finds two of them as
  shorts
- setup -335.0 ps at SS (882 of 6,460 endpoints, -40.1 ns), -199.7 ps at TT
  and -131.0 ps at FF
- the worst path runs from ``req1_chunk[1]`` into the issue stage's tie
  register, with its budget counted from a reference register at 923 ps and
  the capture at 798 ps (5% derate on both)
- output ``scan_out[2]`` from ``u_subbank0`` at -324.9 ps (557 ps inside the
  sub-bank, then a wire across ``u_subbank1`` to the south edge)
- hold -76.4 ps at SS, -62.8 ps at TT, -59.0 ps at FF (fill and request pins
  into the request buffers; the AXI slave at FF)
- 716 pins over the slew limit at SS (worst 1.11 ns on the wire above)
- IR 2.60% on VDD and 2.66% on VSS (the second pass: 2.98% and 3.03%)
- port skew 127 ps at SS (130 of 1,738 port registers, the AXI slave's)

On the routed top ``checks/clock_tree.tcl`` read the core registers at 803 to
991 ps at SS (mean 863.4 ps) and the sub-bank clock pins at 490 to 598 ps
(mean 557.9 ps, 305.5 ps ahead of the core registers against the 282.5 ps
aimed for). The ``axi_clk`` registers were +57.8 ps on the core's at SS and
+19.6 ps at FF.

Flat timing (``checks/flat_timing.sh`` on this top and the second pass's
sub-bank) read -476.8 ps setup and -146.8 ps hold inside the sub-banks in
func SS, which are that sub-bank's misses, and -165.1 ps hold in func FF.
Across the sub-banks' pins it read -337.6 ps setup (``scan_out`` at SS) and
-0.1 ps hold at FF, against -241.5 and -42.9 ps on the second pass. The shift
SS session read -44.5 ps hold on the mesh link.

Chains along columns, routed
----------------------------

Run ``sb5`` continued to detailed route (30 iterations, 1 h 27 min at 7
threads, the same 10 markers) and was finished, with its views one corner a
session. Sign-off with all checks but ``drc`` and ``mutants`` (``--record``),
and those two in a run of their own, against ``sb4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rows (``sb4``)
     - Columns (``sb5``)
   * - setup WNS at SS (endpoints missing, TNS)
     - -293.5 ps (1,003, -117.1 ns)
     - -297.9 ps (905, -81.6 ns)
   * - setup WNS at TT, FF
     - -136.8 ps, -45.8 ps
     - -154.8 ps, -71.0 ps
   * - output setup at SS
     - met
     - -49.9 ps (``scan_out[0]``, with the chain's last flop now away from
       the port band)
   * - hold WNS at SS, TT, FF
     - -76.9, -68.8, -64.0 ps
     - -28.7, -30.8, -34.7 ps (10, 180 and 353 endpoints)
   * - pins over the slew limit at SS
     - 916 (worst 0.99 ns)
     - 817 (worst 0.83 ns)
   * - port registers over the port-skew limit
     - 4 of 574 (68 ps)
     - 1 of 572 (64 ps)
   * - clock pins over 60 ps slew at TT
     - 49 (worst 96.7 ps)
     - 30 (worst 83.5 ps)
   * - port registers' mean latency at SS
     - 239.6 ps
     - 252.6 ps
   * - IR drop
     - 1.04%
     - 1.04%
