Sub-bank clock skew after the clock tree
========================================

On the floorplan with the macro gap, the extra M5 straps and the placement
blockage over the band (run ``s6``), the sub-bank's registers left the
clock-tree stage with their clock arrivals spread from 133.5 to 232.7 ps at
FF. The hold repair at the end of the stage then inserted 4,200 buffers on
1,291 endpoints, into the channels that the global route is already short
of.

Where the spread came from
--------------------------

A scratch session repeated the stage's steps on run ``s6``'s placement and
read every register's clock arrival after each step, with placement
parasitics. The spread was there as soon as the tree builder had finished:

.. list-table::
   :header-rows: 1

   * - Step
     - Registers at FF (ps)
     - Registers at SS (ps)
   * - tree builder, SRAM clock pins off the net
     - 136.0 to 236.6
     - 225.2 to 334.6
   * - SRAM clock pins joined to register leaves
     - 136.0 to 236.6
     - 225.2 to 335.9
   * - ``repair_clock_nets`` (3 buffers, one on the port wire)
     - 133.3 to 233.8
     - 221.3 to 330.7
   * - detailed placement
     - 133.7 to 233.6
     - 222.1 to 331.3

Every ungated register was five buffers from the port, but some leaves hung
on up to 90 um of wire from their branch buffer. All branch buffers of the
register tree stood in the east channel, those of the west half included
(arrivals at FF)::

    clkbuf_3_5_0_clk_regs    BUFx12f (136.5, 172.3)  out 109.7 ps
    clkbuf_leaf_25_clk_regs  BUFx8   ( 48.6, 174.4)  out 230.2 ps
    request_id[3]/CLK                ( 47.6, 175.4)      230.7 ps

The tree builder merges abutting macros and hard blockages into groups and
takes the bounding box of each group as one obstruction::

    [INFO CTS-0201] 3 blockages from hard placement blockages and placed macros will be used.

The left stack's way B column, the right stack's way A column, the check
macros and the band blockage form one group, whose box runs from (67.3, 2.2)
to (133.8, 175.5) um. It holds the H-tree's west branch points (at about
x = 71 um, over the way B column) and also the open area above the right
stack, where 503 registers stand. The builder moved buffers out of the box
onto its east edge, so the west half's leaves were driven across the macro
column.

With the buffers placed freely and legalized afterwards, three smaller
causes remained. A tree that spans both channels, or a channel and the band
above it, still had branch points over the macros between them, and a band's
leaves hung up to 65 um from their branch buffer in the channel below. An
SRAM clock pin joined to a register leaf adds 25 fF to it, and three macros
shared one leaf, so the check macros came up to 47 ps after the registers'
mean arrival at FF. The builder gives a cluster of one register no leaf
buffer, and on run ``s3``'s placement one such register hung on a branch net,
23 ps early at FF.

Change
------

``flow/subbank/clock.tcl`` now builds the tree as follows:

- ``clock_tree_options`` is ``-no_obstruction_aware``, so tree buffers stay
  where the builder puts them and the detailed placement after the tree
  legalizes them, as at the top.
- Each clock tree covers one region without macros, which is the channel
  beside a stack or the band above it (above 142.8 um in the west and
  108.0 um in the east) on one side of the die's vertical centre line. The
  ungated registers get one root buffer per region at their centroid, and
  the line clock's gate gets a copy per region on the same clock, enable and
  test enable. The builder balances the eight trees below the port with five
  delay buffers.
- Each SRAM clock pin gets a separate BUFx8, fed from the parent of the
  nearest register leaf.
- A register left on a branch net moves to the nearest leaf below it.

Each part was measured in the scratch session, after legalization:

.. list-table::
   :header-rows: 1

   * - Clock plan
     - Spread at FF (ps)
     - Spread at SS (ps)
   * - as before (gate copy a side, one register tree)
     - 99.9
     - 109.2
   * - buffers placed freely
     - 71.0
     - 84.8
   * - one register tree a side
     - 57.8
     - 63.5
   * - one register tree a side, placed freely
     - 54.6
     - 62.3
   * - register trees per region, placed freely
     - 29.9
     - 63.2
   * - and a leaf buffer per SRAM
     - 26.1
     - 44.2
   * - and a gate copy per region (this plan)
     - 19.9
     - 25.4
   * - this plan with the obstruction-aware builder
     - 66.0
     - 65.1

Results
-------

Clock-tree stage from run ``s6``'s placement, before (``s6``) and after
(``c1``), at 3 threads. Arrivals are min to max, with the mean in
parentheses, at placement parasitics:

.. list-table::
   :header-rows: 1

   * - Registers
     - FF before (ps)
     - FF after (ps)
     - SS before (ps)
     - SS after (ps)
   * - request (276)
     - 140.4 to 232.7 (186.4)
     - 132.0 to 144.1 (138.2)
     - 231.5 to 330.3 (279.2)
     - 220.2 to 243.9 (231.6)
   * - beat (277)
     - 139.2 to 232.5 (180.6)
     - 131.8 to 144.3 (138.4)
     - 228.1 to 329.6 (272.2)
     - 220.0 to 244.0 (232.3)
   * - line register, E4 (1,064)
     - 158.5 to 205.0 (168.3)
     - 130.4 to 145.5 (137.2)
     - 260.9 to 313.7 (272.9)
     - 218.0 to 236.2 (227.5)
   * - E5 (1,064)
     - 133.5 to 229.3 (166.3)
     - 132.7 to 151.1 (140.0)
     - 221.8 to 324.8 (261.3)
     - 220.1 to 244.5 (232.6)
   * - other (117)
     - 138.5 to 232.1 (172.5)
     - 131.9 to 149.8 (139.4)
     - 229.0 to 328.6 (267.8)
     - 220.0 to 244.0 (232.7)
   * - SRAM clock pins (14)
     - 154.2 to 223.1 (180.6)
     - 141.0 to 156.0 (148.8)
     - 254.7 to 332.8 (285.1)
     - 235.9 to 254.3 (246.4)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold skew at FF (``report_clock_skew``)
     - -140.7 ps
     - -56.0 ps
   * - hold repair: endpoints, buffers
     - 1,291, 4,200
     - 661, 1,233
   * - cells after the stage
     - 28,150
     - 25,227
   * - WNS, TNS at SS after the stage
     - -361.5 ps, -4,340 ps
     - -47.6 ps, -109.4 ps
   * - clock pins over 60 ps slew at TT (worst)
     - 157 (269.8 ps)
     - 0 (58.6 ps)
   * - stage time
     - 2 min 25 s
     - 1 min 33 s to 1 min 45 s

The stage's report lines after the change::

    [INFO CTS-0036]  inserted 5 delay buffers
    [INFO RSZ-0046] Found 661 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1233 hold buffers.

The worst hold skew is now between ``check_write_data`` and a check macro's
clock pin, since the SRAM pins arrive about 10 ps after the registers. In
the scratch session, the endpoints under the 10 ps hold margin before
repair were:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before
     - After
   * - scan inputs of registers
     - 374
     - 49
   * - data inputs of registers and macros
     - 340
     - 20
   * - inputs from ports
     - 266
     - 269
   * - worst slack
     - -114.6 ps
     - -55.0 ps

The ports' 0 ps minimum input delay counts from the register at the mean
arrival. The derates on the two clock paths, the uncertainty and the hold
time exceed the input buffer's delay there (``p1_data`` into
``request_data``, -36.9 ps), so those inputs need hold buffers at any skew.
The worst endpoint in both runs is ``scan_in[0]`` into ``local_reset``.

The same plan on run ``s3``'s placement, which has the macro gap and the
straps but no band blockage, moved one register off a branch net and gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan as before
     - This plan
   * - registers at FF
     - 139.1 to 204.0 ps
     - 129.8 to 150.5 ps
   * - registers at SS
     - 236.2 to 321.6 ps
     - 219.1 to 245.9 ps
   * - hold repair: endpoints, buffers
     - 1,136, 2,431
     - 590, 1,158
   * - worst clock slew at TT
     - 113.4 ps (88 pins over 60 ps)
     - 55.7 ps

Not checked
-----------

Only the clock-tree stage was run, so the global route, the routed clock
slew and sign-off were not run on the new tree. The worst slew at TT,
58.6 ps, is an estimate at the input of ``clock_root_east_channel``, on the
port net's east branch, and leaves little room for the routed wire. At SS
22 clock pins are over 60 ps (worst 67.5 ps, at an SRAM leaf buffer's
input). The ``shift`` mode's hold was not read. ``flow/lib/cts.tcl`` is
unchanged, so the top's stage is not affected and was not run. The
specification's section "Clock trees" still describes one gate copy a side
and SRAM clock pins joined to register leaves.
