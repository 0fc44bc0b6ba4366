First pass through the clock tree and routing
=============================================

Both levels were taken from placement through the clock tree, global and
detailed routing to GDS, to measure where closure starts. The sub-bank ran
through ``make route-subbank`` at 8 threads. The top was built from the
sub-bank's abstract and from timing views written from the sub-bank's
clock-tree database with placement parasitics, so that it could start
before the sub-bank was routed. Its figures are estimates for that reason.

Sub-bank clock tree
-------------------

The tree builder put the SRAMs on a separate macro tree. Their clock
pins are now held off the net while the tree is built and each joins the
nearest ungated register leaf afterwards. The first version of that step
chose leaves of the line register's gated branch, so the leaf search now
walks up through buffers to the clock port. The tree itself stopped once with
``CTS-0118`` (no master for the dummy load inverter) and runs with
``-dont_use_dummy_load``. After the tree and repair at placement parasitics::

    wns max -9.79
    tns max -9.79
    worst slack min 7.34
    SLVT cells: 0 of 23709

The project's clock check read the registers' arrivals at 246.7 to 340.4 ps
(mean 298.5) at SS and 145.6 to 220.1 ps at FF, and the SRAM clock pins at
306.7 to 342.9 ps at SS.

Sub-bank global route
---------------------

The global route ended with zero overflow after 21 extra iterations
(18 minutes). Its parasitics read far worse than placement's::

    global route overflow: 0 in 0 gcells
    wns max -1115.03
    tns max -541561.69
    worst slack min -391.75

The worst path starts at a corrector's code register, whose clock comes
through a leaf of the gated line clock that took 440 ps on its routed
wire, and ends at a chunk register through two detoured data wires of 282
and 364 ps. Both detours lie in the two channels, which the congestion map
shows at 80 to 100% of their tracks over their full height.

A first version of the stage repaired on those parasitics (``repair_design``
and ``repair_timing`` between ``-start_incremental`` and
``-end_incremental``). After an hour and a half the incremental route
stopped with ``GRT-0232`` (congestion too high), since the new buffers went
into the same channels. The stage now routes without repair, and the
channels' capacity, not repair, is the cause to fix.

Top clock tree
--------------

With the sub-banks as obstructions, the tree builder moved a tap that fell
on a sub-bank into the south band, and its wire back to the spine's
registers took 330 ps at FF. Hold then read -381 ps and hold repair ran out
of buffers (``RSZ-0060``). Placing the taps freely, legalized to the nearest
row, with buffers every 50 um on long branches, brought the worst hold to
-105 ps before repair on the same placement. The ``axi_clk`` tree took 21
buffers at its root to reach the core's mean arrival (764.8 ps against
774.4 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sub-bank
     - Top
   * - WNS after the tree (ps)
     - -9.8
     - -167.1
   * - Worst hold after the tree (ps)
     - +7.3
     - +4.3
   * - WNS at global route (ps)
     - -1115.0
     - -230.3
   * - Worst hold at global route (ps)
     - -391.8
     - -94.9
   * - Global-route overflow
     - 0 (21 extra iterations)
     - 0

Top detailed route
------------------

The top's detailed route (6 threads) took 71 minutes for its first
iteration and left 12,894 violations::

    Completing 100% with 12894 violations.
    cpu time = 06:18:40, elapsed time = 01:11:19, peak = 12425.56 (MB)

It was stopped in its second iteration for time. The top has no GDS,
SPEF or sign-off run from this pass, and flat timing was not run.

Sub-bank detailed route and extraction
--------------------------------------

The detailed route (8 threads) ran its full course of iterations in
2 hours 7 minutes, the last 40 of them on a few tiles that kept
failing, and left 10 violations. The finish stage wrote the database,
DEF, netlist, abstract and OpenRCX SPEF, the GDS merged without error, and
the two timing views were written in separate sessions.

The finish stage's report read setup as met and hold at -61 ps, but it
had not read the SPEF back, so it timed the netlist without the extracted
wires. The stage now reads its SPEF before reporting. Sign-off extracts
afresh and confirms the global route's estimate::

    fail setup/func/SS: -1.0951 ns, corrector[0].u_corrector.code[262]$_DFF_P_/QN
         to chunk_data[199]$_DFF_P_/D; 1207 of 8235 endpoints miss
    fail hold/func/SS: -0.30191 ns, chunk_data[745]$_DFF_P_/QN
         to corrector[0].u_corrector.line[773]$_DFF_P_/SI; 532 of 8235 endpoints miss
    fail slew/func/SS: 955 pins over; worst chunk_data[250]$_DFF_P_/D 1.342 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.11001 ns (at most 0.04445); 567 of 574 port registers over
    fail slew/func/TT: 80.531 ps (at most 60), corrector[0].u_corrector.line[557]$_DFF_P_/CLK

The hold misses are scan hops between the line register, on the gated line
clock's branch, and the chunk registers on the ungated tree, with no cell
between QN and SI.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route estimate
     - Routed, sign-off's extraction
   * - WNS (ps)
     - -1115.0
     - -1095.1
   * - Worst hold (ps)
     - -391.8
     - -301.9
   * - Setup endpoints missed
     - not counted
     - 1,207 of 8,235
   * - Router violations
     - not applicable
     - 10

Sub-bank sign-off run
---------------------

``signoff run signoff/subbank.toml`` on the routed sub-bank took 21
minutes at 8 threads and ended::

    SIGNOFF FAIL subbank (not signed off): 19 passed; failed: coverage,
    mutants, routing, ir, slack, clocks, electrical, record

DRC, LVS, placement, grid, macros, equivalence, crossings, gate simulation,
power and the constraint checks pass. Besides the timing above, the static
drop reads 1.04% on both rails at ``u_check_b0`` against the sub-bank's
0.5% share, the router's checker finds 10 M4 spacing markers at the
``read_data[0]`` pins of vertically abutting macros, and the port registers
sit up to 110 ps from the mean clock arrival against 44 ps. The sub-bank's
bench had only the workload run, so coverage (82.8% of lines) and mutants
(20 of 30) were measured on that run alone. The bench now runs all twelve.
The record check has no row yet in ``runs/signoff.csv``.
