Release run: make signoff from end to end
=========================================

``make signoff`` ran from end to end at commit ``417be04`` with 12 threads and
12 jobs, over the build folder of the release run in the record "Top ECO, the
spine's M5 straps and the first release run". Every stage of both levels was
cached from that run (the sub-bank's stages through global route from commit
``3e83700``, the rest from ``8ca0be4`` and ``31c80a6``, whose inputs to these
stages are the same as ``417be04``'s), so the target reran only the two
sign-off runs and the project's checks. It took 2 h 05 min, 80 min of it in
the top's DRC deck. The figures below come from this run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Failing or open checks
   * - ``signoff-subbank``
     - SIGNOFF OPEN, 23 checks pass
     - routing, ir, slack, clocks, electrical (all pending)
   * - ``signoff-bank``
     - SIGNOFF FAIL, 23 checks pass
     - clocks and record failed, and ir, drc, slack, electrical and levels
       are open
   * - ``ir-split``
     - fails
     - 11.41% on VDD and 13.15% on VSS against 3%
   * - ``four-state``
     - passes, and fails as it should on the patched register
     -
   * - ``scan-sim``
     - passes on all 28 chains, and fails as it should on 6 chains with two
       flops swapped
     -
   * - ``flat-timing``
     - fails in all four sessions
     - see below
   * - ``clock-check``
     - passes at both levels and corners
     -
   * - ``targets-check``
     - passes
     -

The sub-bank's figures equal ``sb6``'s. The top's ``clocks`` and ``record``
checks had no pending row, so its verdict is FAIL rather than OPEN. The
record was renewed from this run (``signoff run ... --only
slack,power,record --record``) and ``bank:clocks`` now has its row.

The top's misses
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, registers (ps)
     - -148.3 (607 endpoints, -17.4 ns)
     - -97.8
     - -57.7
   * - setup, output budgets (ps)
     - -272.3 (273 of 1148, -8.7 ns)
     - -166.9
     - -96.1
   * - hold (ps)
     - -20.2 (15 endpoints)
     - -13.9 (3)
     - -21.4 (9)
   * - slew over 320 ps (pins)
     - 467 (worst 1.09 ns)
     - 302
     - 264
   * - port register skew (ps, at most 44.45)
     - 49.9 (99 of 1734)
     - 49.6
     - 49.5

The worst register path is ``mesh_west_in[86]`` into its station flop. The
worst output is ``ret0_id[6]``, and its path in sign-off's report reads::

       2    5.3457    0.0656    0.0931    0.7777 v ret0_id[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       2    5.2872    0.0317    0.0471    0.8248 v place26750/Y (BUFx2_ASAP7_75t_L)
       1   64.6872    0.1050    0.0502    0.8750 v place26749/Y (BUFx3_ASAP7_75t_L)
       1    2.4691    0.2004    0.4359    1.3109 ^ _09314_/Y (INVx1_ASAP7_75t_L)
       1    5.1795    0.0408    0.0573    1.3682 ^ output1795/Y (BUFx2_ASAP7_75t_L)

``place26749`` stands in the spine at (357.5, 192.5) um and ``_09314_`` in
the south band at (351.3, 8.4) um, so the 64.7 fF net runs straight over
``u_subbank1`` (218.2 to 419.3 um by 10.0 to 189.3 um), where no buffer can
stand. The worst slew pin, ``output1826/A`` at 1.09 ns, is the input of a
south-edge output buffer too. The hold misses are scan inputs and
``mesh_west_in[3]`` into station and request-buffer flops. The reset
synchronizer's first stage has a 202.9 ps clock slew at TT, against 60 ps,
and no miss at SS or FF.

IR drop with the sub-banks' power
---------------------------------

signoff 1.6d draws each sub-bank's power from the sub-bank's run (102.6 mW)
through the top's grid, so the top's ``ir`` check analysed 649.6 mW, where
``pdb4``'s run counted only the top's 34.2 mW::

  fail drop/VDD: 10.37 % (at most 2.5), 72.6 mV at u_subbank0 (106.212, 99.672)
  fail drop/VSS: 12.116 % (at most 2.5), 84.8 mV at u_subbank1 (319.14, 99.677)
  note: each subbank counts with the 102.6 mW of its own run

The voltage report gives each sub-bank one node, at its centre, and the
six worst nodes are these. Their drop follows that node's distance from
the nearest M8 strap of the rail, not the sub-bank's row:

.. list-table::
   :header-rows: 1

   * - Node
     - Nearest M8 strap of the rail (um)
     - Drop (mV)
   * - north row, VSS
     - 0.5
     - 13.9
   * - north row, VDD
     - 2.7
     - 39.6
   * - south row, VDD
     - 6.3
     - 72.6
   * - south row, VSS
     - 9.5
     - 84.8

In the layout 296 via stacks per rail join each sub-bank's M5 straps to the
M8 straps over it, the same number for all six (counted on the final
database). How signoff's solver ties a block's current to its pins was not
read, but the figures point to a load taken near one point. The top's cells
alone reach 20.3 mV on VDD and 20.4 mV on VSS (2.9%) at the clock buffers in
the spine's centre, which is over the top's 2.5% share without the
sub-banks' nodes. ``ir-split`` adds the sub-bank's 1.04%.

DRC
---

The deck finished on the top for the first time. It draws 551 of the die's
2,752 windows, and two rules fail that stock blocks don't break:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - M6.W.2 (M6 at most 640 nm wide across its direction)
     - 932
     - the grid's M5 to M8 via stacks (the marker read at (289.95, 3.03) um
       is a 0.054 x 1.536 um M6 pad under a 1.6 um M8 strap of VSS)
   * - V7.M7.EN.1 (V7 enclosure by M7)
     - 100
     - on the M5 straps' 5.4 um pitch, not read further

The stacks that pdngen builds from M5 to M8 therefore take the M8 strap's full
height on M6 and M7. The grid stage was run again on the release run's
floorplan with ``-max_rows 7`` on its two M5 to M8 connections (no later
stage, no DRC). All 2,242 stacks per rail then have 0.522 um M6 pads, under
the 640 nm limit, against 1.536 um before, with 7 rows of cuts in each via of
the stack. The change is not in the flow, because it sends the top back to its
grid stage. Its effect on the drop was not measured, and the V7 markers were
not checked against it.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - -291.6 (inside the sub-banks), -86.8 across the pins
     - -14.9
   * - func FF
     - -81.2, not judged
     - -21.4
   * - shift SS
     - +1516.1
     - -9.2
   * - shift FF
     - +1697.8, not judged
     - -21.4

Across the pins the worst is ``u_subbank0``'s ``beat_valid`` into the
return registers (-86.8 ps). ``u_subbank1`` and ``u_subbank4`` pass.

Clock trees
-----------

At SS the core registers sit at 563.6 to 770.7 ps (mean 595.7 ps), the
``axi_clk`` registers 24.0 ps earlier on average (from -226.4 to +47.0 ps),
and the sub-bank pins 236.4 ps ahead of the core's mean against the
sub-bank's 271.8 ps insertion. At FF the ``axi_clk`` offset is -10.9 ps.
