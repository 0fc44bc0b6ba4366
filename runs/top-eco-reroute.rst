Top ECO with a full detailed route
==================================

The top's ECO file of commit ``8ca0be4`` was withdrawn after its incremental
detailed route stopped with DRT-1231 on a pin of an unchanged net (record
"Top ECO, the spine's M5 straps and the first release run"). The file is
back in ``flow/bank/eco.tcl`` (commit ``da2a3ae``) with one addition. After
its repairs it destroys the wires of every net and keeps the global routes,
so the router routes the whole top again, as in the route stage, rather
than a patch of it. Run ``pdb6`` applied it to the release run's routed top.

The ECO
-------

``pdb6`` started from the release run's routed database and the flow's
extraction of it. The stage ran the commands of ``flow/lib/eco.tcl`` in two
sessions. The first made the repairs at 2 threads and wrote the database
ahead of the detailed route, and the second ran the detailed route at 8
threads from that database. On the routed wires at SS the clock rules gave::

  clock, routed, SS: core registers' mean 595.7 ps, axi_clk registers' mean 571.7 ps, port latency 253.2 ps
  clock: sub-bank pins up to 30.2 ps late; 1 buffers of 26.1 ps at the register tree's root
  clock: u_subbank0/clk at 343.8 ps against 368.6; 1 buffers of 23.0 ps
  clock: u_subbank3/clk at 343.4 ps against 368.6; 1 buffers of 23.0 ps
  clock: axi_clk 50.1 ps early of the core's new mean 621.8; 2 buffers of 24.2 ps at its root

The repairs then inserted 206 buffers on 238 slew misses, sized 897 cells up
and cloned 22 in LVT, moved 508 to SLVT in the second pass, and added 139
hold buffers (128 endpoints). With the changed nets on their global routes
the session ended at -186.6 ps setup (TNS -14.4 ns) and +10.0 ps hold, from
-218.0 ps (TNS -35.8 ns) and -20.5 ps on the routed wires. 372 cells were
added and 761 resized, and the wires of all 25,346 nets were destroyed.

The detailed route took 2 h 37 min at 8 threads, while other runs shared
the machine, and ended without a marker. Markers after each pass:

.. list-table::
   :header-rows: 1

   * - Route
     - Passes
     - Markers
   * - release run's route stage
     - 11
     - 14,505, 4,700, 4,244, 745, 234, 109, 92, 45, 45, 1, 0
   * - ``pdb6``'s ECO
     - 14
     - 14,766, 4,525, 4,101, 600, 163, 93, 48, 35, 25, 19, 2, 1, 1, 0

Sign-off
--------

The finish stage, the GDS and ``signoff run signoff/bank.toml --record``
followed, then the project's checks, each by its make target as
``make signoff`` runs them. The sub-bank's sign-off is the release run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - ``pdb6``
   * - setup at SS, registers (ps)
     - -148.3 (607 endpoints, -17.4 ns)
     - -159.3 (130, -4.4 ns)
   * - setup at SS, output budgets (ps)
     - -272.3 (273 of 1148, -8.7 ns)
     - -133.2 (287, -6.9 ns)
   * - worst setup at TT and FF (ps)
     - -166.9, -96.1 (outputs)
     - -61.5, -11.4 (registers)
   * - hold at SS, TT and FF (ps)
     - -20.2, -13.9, -21.4 (15, 3 and 9 endpoints)
     - -23.7, -22.8, -25.1 (3, 1 and 89)
   * - slew over 320 ps at SS (pins)
     - 467 (worst 1.09 ns)
     - 155 (worst 0.57 ns)
   * - port register skew at SS (ps, at most 44.45)
     - 49.9 (99 of 1734)
     - 53.1 (101)

The worst register path is still the mesh link's input into its station
flop (``mesh_east_in[92]``), and the worst output is now ``ret0_data[243]``.
The worst slew pins are the station flops' inputs (``mesh_east_out[92]`` at
0.57 ns, 34 of the 155), and 27 more are output buffers' inputs. Hold is
worse at FF, with 89 endpoints and the worst from ``mesh_west_in[3]`` into
its station flop, where the ECO session had ended at +10.0 ps with the
changed nets estimated. The clock nets, whose extracted
delays the hold repair read, were routed again after it, and the paths
behind the difference were not read.

The ECO's clock delays hold on the new wires. At SS the core registers sit
at 601.0 to 730.4 ps (mean 629.2 ps, against 621.8 ps aimed at), the
``axi_clk`` registers 2.5 ps earlier on average (1.5 ps later at FF), and
the sub-bank pins 261.8 ps ahead of the core's mean against the sub-bank's
271.8 ps insertion. The release run had 563.6 to 770.7 ps, 24.0 ps and
236.4 ps.

Flat timing moved with the top:

.. list-table::
   :header-rows: 1

   * - Session
     - Release run (ps)
     - ``pdb6`` (ps)
   * - func SS, setup across the pins
     - -86.8
     - -22.1
   * - func SS, hold
     - -14.9
     - -39.7
   * - func FF, hold
     - -21.4
     - -21.9 (-16.6 across the pins)
   * - shift SS, hold
     - -9.2
     - -40.6
   * - shift FF, hold
     - -21.4
     - -24.4

Every worst hold path in ``pdb6`` is ``mesh_west_in[3]`` into its station
flop. The setup inside the sub-banks is unchanged (-291.6 ps). The top's
SLVT share rose from 4.82% to 7.51% of its cells.

Verdict and the other checks
----------------------------

``signoff run`` on ``pdb6`` gave SIGNOFF FAIL with 22 checks passed. It read
the pending list of ``417be04``, which had no ``bank:clocks`` row yet, so
``clocks`` failed instead of standing open. Run again alone (``--only
clocks``) with the current list, it stands open. The run was made in a clone
outside the checkout's folder, so ``lock`` had nothing to compare (N/A) and
``record`` wrote its figures (N/A). Open: ir, drc, slack, electrical and
levels.

- DRC (551 windows, 67 min at 12 jobs): 923 markers of M6.W.2 and 100 of
  V7.M7.EN.1, against 932 and 100 in the release run, since the grid is the
  same.
- IR: 10.37% on VDD and 12.12% on VSS, as in the release run.
  ``ir-split`` fails with 11.41% and 13.15%.
- Routing, LVS, mutants (29 of 30, 20 of 20) and coverage pass.
- ``clock-check`` and ``targets-check`` pass, and ``tests/scan_shift/run.sh``
  passes on all 28 chains and fails, as it should, on the swapped pair.
