Top ECO, the spine's M5 straps and the first release run
========================================================

Run ``pdb4`` left the top at -110.5 ps setup at SS and -24.6 ps hold at FF
after routing, with no ECO file, and 3.28% static drop on VDD. These runs
give the top an ECO file, test wider M5 straps against the drop, and start
``make signoff`` from an empty build folder.

Clock delays on the routed wires
--------------------------------

The clock stage sets the delay buffers at the register tree's root, in
front of each sub-bank clock pin and at the ``axi_clk`` root on placement
parasitics. On ``pdb4``'s extracted wires at SS the result was off:

.. list-table::
   :header-rows: 1

   * - Point
     - Aimed at (ps)
     - Routed (ps)
   * - core registers' mean
     - 626.6
     - 606.7
   * - ``u_subbank0`` and ``u_subbank3`` clock pins
     - 353.5
     - 387.1, 386.3
   * - ``u_subbank1`` and ``u_subbank4`` clock pins
     - 353.5
     - 372.3, 371.1
   * - ``u_subbank2`` and ``u_subbank5`` clock pins
     - 353.5
     - 403.7, 403.6
   * - ``axi_clk`` registers' mean
     - 606.7
     - 561.8

The pins' target is the core registers' mean less the sub-bank's port
latency (253.2 ps for ``sb6``). Late pins make the sub-banks launch late
into the return registers, which were the worst paths (-110.5 ps), and the
early ``axi_clk`` tree gave the AXI slave's paths into the register file
their hold miss at FF (-24.6 ps).

The ECO file of commit ``8ca0be4`` (``flow/bank/eco.tcl``) applied the clock
stage's rules again on the extracted wires: the register tree's root is
delayed until no pin is late, each pin is delayed up to its target, and the
``axi_clk`` root up to the core's new mean. Every buffer is a BUFx4 at the
head of its chain, and the count comes from the delay of the chain's first
stage, because the new nets carry no extracted parasitics. It then
repairs slew, setup (SLVT held back for a second pass) and hold, as the
global-route stage does.

Run ``pdb5`` (``pdb4``'s routed database and the flow's extraction of it, 3
threads) ran that file with one difference. A pin whose chain is a single
buffer took that buffer's delay as its step (49.1 ps below) instead of the
root's stage. Both pins concerned needed 1.9 ps, so the counts are the
same. From its report::

  clock: sub-bank pins up to 51.4 ps late; 2 buffers of 26.1 ps at the register tree's root
  clock: u_subbank0/clk at 387.1 ps against 405.6; 1 buffers of 23.0 ps
  clock: u_subbank1/clk at 372.3 ps against 405.6; 1 buffers of 23.3 ps
  clock: u_subbank2/clk at 403.7 ps against 405.6; 0 buffers of 49.1 ps
  clock: axi_clk 97.0 ps early of the core's new mean 658.8; 4 buffers of 24.2 ps at its root

The repairs inserted 167 buffers on 188 slew misses, sized 2,164 cells up,
moved 611 to SLVT and added 865 hold buffers (511 endpoints under the 10 ps
margin). With the changed nets on their global routes the session ended at
-53.0 ps setup (TNS -0.97 ns) and +10.0 ps hold, from -110.5 ps and
-23.1 ps on the routed wires. In all 1,051 cells were added and 1,218
resized, and 9,199 nets were routed again, 3,877 of them on changed cells.

The detailed route of the 9,199 nets left 33,989 markers after its first
pass and 3,707 after the second, at 3 threads, and stopped in the third,
4 h 16 min after the stage began::

  [ERROR DRT-1231] Pin mesh_east_out\[189\]$_DFF_P_/SE does not have access point

The stage destroys the wires of every changed cell's nets and of its
neighbours' signal nets, which had removed the same stop in the sub-bank's
ECO. Here the flop, the cells around it and its scan-enable net were all
unchanged, and the net still had its wires when the route began (checked on
the database that the stage routes, written again from the same inputs), so
the router itself ripped it up in a later pass. The ECO file is withdrawn
from the flow (it stands in commit ``8ca0be4``), so the top's ECO stage
again copies the routed database, and no sign-off figure comes from
this run. The clock offsets above and the repairs' estimate are what it
showed.

The spine's M5 straps
---------------------

The drop of ``pdb4`` is worst in the middle of the spine (23 mV at
352, 219.5 um) and already 10 mV at the spine's ends, where no clock buffer
stands. The spine's M8 pairs lie in its margins, beside the mesh link's pin
band, so the rows in the band are fed along M5 straps of 0.12 um over up to
20 um. A copy of ``pdb4``'s final database with 0.36 um M5 shapes laid over
the spine's straps (no other change, run ``irw``) read 1.48% on both rails
in sign-off's ``ir`` check, against 3.28% and 3.33%.

pdngen takes M5 widths of 0.024 um plus a multiple of 0.096 um, so the grid
was rebuilt with 0.312 um straps everywhere in the top (run ``pdn_t``,
``pdb4``'s floorplan, 2 threads). Placement and the clock tree came out
the same as in the release run below, which has 0.12 um straps, so the two
global routes compare one change:

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - 0.12 um (release)
     - 0.312 um (``pdn_t``)
   * - extra iterations of the first route
     - 15
     - 26
   * - setup and hold before repair (ps)
     - -193.1, -78.3
     - -230.5, -156.0
   * - setup and hold after repair and the second route (ps)
     - -202.4, -22.0
     - -541.2, -141.6

Both first routes end without overflow, but the wider straps took 7.3% of
M5 (1,335,230 against 1,439,902 derated resources), and in ``pdn_t`` the
second route after the repair ran all 50 extra iterations. The change is
not in the flow. The drop stays in ``signoff/pending``, and a grid that
feeds the band from above without cutting its M6 tracks is still to be
found.

Release run
-----------

``make signoff`` runs from an emptied build folder. The sub-bank's stages
through global route ran in the previous session (commit ``3e83700``, 8
threads), and the rest ran at 12 threads from a clean clone that was
fast-forwarded to ``8ca0be4`` before the top's first stage. The two commits
differ only in the top's ECO file and the README, so the sub-bank's inputs are
the same. The stages before detailed route gave the same files as ``sb5`` at 4
threads, and the sub-bank's sign-off in the release gave ``sb6``'s figures to
the picosecond (-293.9, -148.9 and -65.2 ps setup, +3.5 ps hold at FF). Its
verdict was SIGNOFF OPEN with 22 checks passed, DRC and mutants among them.
Routing, ir, slack, clocks and electrical are open on their pending rows. The
sub-bank's sign-off took 17 minutes at 12 jobs.

The top's stages up to global route gave the same placement and clock tree
as ``pdn_t`` above (-150.6 ps at placement with ideal clocks, -16.0 ps and
+7.4 ps hold after the tree). Its global-route stage ended without overflow
at -202.4 ps setup (TNS -21.1 ns) and -22.0 ps hold, where ``pdb4``'s ended
at -124.4 ps and -11.1 ps. ``pdb4`` was placed on ``sb5``'s views and
before the scan ports' setup paths became false in ``func``, so the two
placements differ in their inputs. The paths behind the difference were
not read. The clone was then moved to ``31c80a6``, which withdraws the ECO
file and changes no input of the stages before it, and the top's stages
went on from the cached global route (``make final-bank``). The worst paths
at the global route are the mesh link's inputs into the station flops
(``mesh_west_out[86]`` at -202.4 ps). The detailed route ended with 0
markers after 10 iterations (14,505 after the first), in 1 h 46 min at 12
threads. The run had not reached the top's sign-off when this record was
written, so ``make signoff`` had not yet run from end to end. The run's
sign-off and the project's checks are in the record "Release run: make
signoff from end to end".
