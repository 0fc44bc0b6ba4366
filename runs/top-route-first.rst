Top detailed route and the first pass of both levels
====================================================

The top was routed from the global route of the first pass, which rests on
the sub-bank's abstract and on timing views written from the sub-bank's
clock-tree database. Its layout does not depend on the sub-bank's timing, so
it was finished and signed off with the views of the routed sub-bank of the
record "Channel tracks, the line clock and the ECO stage". The timing
figures of the top and of flat timing therefore come from final views and
final parasitics, while the top's tree was balanced to the older views.

Detailed route
--------------

The first attempt was stopped after 71 minutes in its first iteration. This
run ran to the stage's limit of 12 iterations at 7 threads, beside the
sub-bank's runs on the same machine, and took 3 h 07 min:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 to 9
     - 10 and 11
     - 12
   * - Markers
     - 14,725
     - 4,582
     - 3,988
     - 468
     - 116
     - 44
     - 18
     - 11 to 10
     - 5
     - 0

The first iteration took about two hours, almost all of it in the spine's
centre, where the congestion map shows 80 to 100% of the tracks in use under
the crossbar and the return AND-OR.

Top clock tree on the routed sub-bank's views
---------------------------------------------

The top's clock-tree stage was also run on the routed sub-bank's views
before this route. The sub-bank's clock pin then read about 300 ps more
insertion, the tree delayed the top's registers to a mean of 1072.5 ps, and
hold repair stopped with ``RSZ-0060`` after 4806 buffers at 1741 failing
endpoints. The sub-bank's clock skew (the gated line clock against the
register tree) is the cause, and it is open in the sub-bank's records.

Sign-off of both levels
-----------------------

Both runs read the build that holds the routed sub-bank and this top. The
sub-bank's run was complete, and the top's left out the DRC deck for time.

.. list-table::
   :header-rows: 1

   * - Check
     - Sub-bank
     - Top
   * - verdict
     - SIGNOFF OPEN, 22 pass
     - SIGNOFF FAIL, 19 pass, DRC not run
   * - setup at SS
     - -480 ps, 1397 of 8235 endpoints
     - -249 ps (scan_in to ``u_subbank5``), 501 of 6460
   * - hold
     - -150 ps at SS, -166 ps at FF
     - -66 ps at SS, -49 ps at FF
   * - slew over 320 ps at SS
     - 929 pins
     - 813 pins
   * - port skew at SS
     - 94 ps against 44
     - 97 ps against 44
   * - static IR drop
     - 1.04% against 0.5%
     - 3.03% against 2.5%
   * - routing, LVS
     - 10 router markers, LVS passes
     - no marker, LVS finds one short
   * - DRC
     - passes
     - not run

The top's ``structure`` and ``crossings`` checks failed on its configuration.
Seven unused AXI data bits and two response bits had no ``[[allow]]``
entry, and the reset crossing had an entry for shift mode, where case
analysis holds both reset pins. Both are corrected in ``signoff/bank.toml``
and were run again on their own. The ``macros`` and ``lvs`` failures come
from building the top on the sub-bank's clock-tree-stage abstract, so the
next top pass starts from its floorplan on the routed sub-bank's views.

Flat timing and scan shift
--------------------------

``checks/flat_timing.sh`` read both final netlists and SPEFs (the sub-bank's
per instance) and fails in all four sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst through the sub-banks' pins (setup, hold)
   * - func SS
     - -498.0
     - -168.0
     - -241.5 (scan_in into ``u_subbank5``), +36.5
   * - func FF
     - -133.4 (not judged)
     - -181.6
     - -133.4, -42.9 (top into ``u_subbank1``'s request register)
   * - shift SS
     - +1802.1
     - -47.5 (mesh link)
     - +1802.1, +36.5
   * - shift FF
     - +1917.2 (not judged)
     - -42.9
     - +1917.2, -42.9

The inner figures are the sub-bank's misses and match its sign-off
within 18 ps. ``tests/scan_shift/run.sh`` passes all 28 chains on the final
netlists. Its first run here failed 18 chains, because it took the
sub-bank chains' inversion count as 0 where the top's stitch report gives
none. It now reads the count from the sub-bank's report instead and fails when
a chain has no count (seen on a report with one count removed).

Project checks on the final layouts
-----------------------------------

``checks/clock_tree.tcl`` at SS read the sub-bank's registers at 237.2 to
518.8 ps (mean 331.2, skew 281.7 ps) and its SRAM clock pins at 305.3 to
359.1 ps. At the top the core registers arrive at a mean of 702.9 ps and the
``axi_clk`` registers at 776.3 ps, 73.4 ps apart (from -34.2 to +152.9 ps),
because the ``axi_clk`` root delay was set against the older sub-bank views.
The sub-bank clock pins lead the top's registers by 352.4 ps against the
sub-bank's 331.2 ps of insertion. The check passes at SS and FF at both
levels, since it judges only that every sink has a propagated arrival
behind a buffered tree.

``checks/targets.tcl`` passes on the final databases: 52.95% sub-bank
utilization at the floorplan, channels 11.96 um, outline 637.48 x 424.98 um
(1.5000 : 1), every pin on its edge, SLVT at 0% of the sub-bank's 20,081
cells and 6.99% of the top's 23,911, and first-beat latency 8 cycles in all
12 entries of the top's bench run.

