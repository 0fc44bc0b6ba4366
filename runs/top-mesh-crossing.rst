Top floorplan: mesh station, south crossing and the spine's power stacks
========================================================================

Run pdb6 left the top with three layout causes behind its misses. The mesh
link's station flops were placed by the placer between 200 and 400 um from
the west edge, so ``mesh_east_in[92]`` missed setup by 159.3 ps and 89 mesh
inputs missed hold at FF. The last net of a south-edge output ran unbuffered
over sb1 or down the channel beside it (``ret0_id[6]``: 316 um, mostly M3,
64.7 fF, runs/parasitic-correlation.rst), and the outputs missed by 133.2 ps.
The grid's M5 to M8 via stacks had full-height M6 and M7 pads (923 M6.W.2
and 100 V7.M7.EN.1 markers), and none could stand in the mesh pin band, so
the spine's M5 straps there were fed from about 27 um away.

Changes
-------

All three are written into ``flow/bank/floorplan.tcl`` and
``flow/bank/pdn.tcl`` and find their objects by query.

- Mesh pin table. The band of M6 tracks keeps four gaps of ten tracks, one
  under each strap of two M8 pairs over the band, and the grid stage finds
  the gaps from the pins and centres a pair on each pair of gaps. The
  heights are in the Bank interface specification.
- Via stacks. Every M5 to M8 stack, of the spine and of the sub-banks, has
  at most seven rows of cuts (0.52 um pads).
- Mesh station. Each bit's chain is built at the floorplan: a buffer at the
  input pin, two repeaters, the station flop and its output inverter (INVx4),
  two repeaters and a buffer at the output pin, each on the bit's own row,
  firm, with the chain's nets kept from repair. The eastbound flops stand
  48 um east of the bank's centre and the westbound 48 um west of it, the
  repeaters at equal steps on each side.
- South crossing. Every south pin but the clocks and scan (932 nets) gets a
  buffer at the pin in the south band and one at the spine's south edge, at
  the pin's x, the strong one (BUFx12f) driving the 180 um of M7 over sb1.
- Global route keeps 0.10 of M6 and M7 instead of 0.25, since over the
  sub-banks they hold no cell pins.

The plan's wide M7 class could not be built. The kit's M7 width table
(LEF58_WIDTHTABLE) allows 0.032 um and next 0.16 um, and 932 wires at
0.16 um do not fit over sb1. A double-spacing rule was tried instead. The
global router gave the rule up on congested crossing nets and restarted its
extra iterations each time::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ret0_data_247_pin_buffer_net4563

so the crossing keeps the default rule. ``runs/crossing_delay.tcl`` gives the
crossing's delay at SS from the fitted M7 resistance (13.2 ohm/um): a BUFx12f
crosses 180 um in 76 ps at the top's mean M7 capacitance (0.156 fF/um) and
in 88 ps at the densest coupling seen (0.206 fF/um), against 120 and 100 ps
for a BUFx4f.

Global route
------------

Each change was judged by the overflow of a first global route pass
(``global_route -congestion_iterations 1``) on the clock tree's database,
then by the stage itself.

.. list-table::
   :header-rows: 1

   * - Station flops
     - First-pass overflow
     - Where
   * - one column on the centre line
     - 4,268
     - 4,036 within 40 um of the centre, over the crossbar
   * - two columns, 48 um either side, flop beside flop
     - 2,072
     - 1,839 at the two columns
   * - the same, each flop booking twice the widest scan flop
     - 2,329
     - 2,127 at the two columns
   * - successive bits stepping across eight such places
     - converged after 9 extra iterations (stage run)
     -

With the flops stepped, the stage's first pass reached zero overflow after
9 extra iterations in 8 min, and the stage took 21 min at 10 threads. The
release run's global route log shows 33 extra iterations in its first
pass.

.. list-table:: Global route stage at SS, flow's estimate on the guides
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Slew misses
     - Overflow
   * - release run (platform RC)
     - -202.4
     - -21.1
     - -22.0
     - 194
     - 0
   * - t2, this floorplan (correlated RC)
     - -96.6
     - -11.7
     - -9.6
     - 40
     - 0

The per-group worst slacks of t2 after the stage's repairs, read with the
same settings (``find_timing_paths``), were +137.0 ps into the return ports,
+103.4 ps into ``ready``, +35.5 ps from the request and fill inputs, -96.6 ps
from the mesh inputs and -4.9 ps into the mesh outputs. The correlated RC is
more pessimistic than the platform's, so the comparison with the release run
understates the gain.

The mesh misses are wire. In ``mesh_east_in[135]``'s path the three
segments of about 120 um took 106, 116 and 80 ps, and the guides of the
segment between its first two repeaters lay on M2 alone (46 ohm/um in the
estimate, 30 at sign-off) rather than on M6 (12.5 ohm/um). The global route
now marks the worst tenth of the nets by slack as critical and routes them
on the layers of least resistance (``-critical_nets_percentage 10
-resistance_aware``). A pass with these options on t2's clock tree database
took 27 min instead of 8. It read -52.7 ps before repair, against -158.0 ps
for t2's first pass, and the same segment's guides ran on M6. Run t3 took
t2's clock tree database through the global route stage with the option.
Its first pass converged after 9 extra iterations and read -52.7 ps and
+3.9 ps hold. The repairs fixed 36 slew misses with 58 buffers and hold
with 265 buffers, and the second pass reached zero overflow too. The stage
took 70 min at 10 threads, against 21 min without the option. Its report
reads -57.8 ps, TNS -3.8 ns, +8.3 ps hold and 59 slew misses. By group:
+148.8 ps into the return ports, +117.1 ps into ``ready``, +56.9 ps from
the request and fill inputs, -57.8 ps from the mesh inputs
(``mesh_west_out[179]``'s station flop, whose chain the repairs may not
touch) and +13.8 ps into the mesh outputs. The mesh inputs need shorter segments, four
repeaters a side or the flops nearer their inputs.

Run time
--------

``make signoff`` from an empty build folder must fit in six hours on 15
cores. The stage times known so far, from the logs of the runs named:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Run, threads
   * - sub-bank, synthesis to clock tree
     - 12 to 14 min
     - s3 and s4 of this record's session, 4 threads
   * - sub-bank, detailed route
     - 54 min
     - release run, 8 threads
   * - sub-bank, ECO with its detailed route
     - 51 min
     - release run
   * - top, floorplan to clock tree
     - 14 min
     - t2, 10 threads
   * - top, global route with repair
     - 21 min (t2), where the release run's first pass alone needed 33 extra iterations
     - t2, 10 threads
   * - top, detailed route
     - 1 h 45 min
     - release run, 12 threads
   * - top, ECO routing every net again
     - 2 h 37 min
     - pdb6, 8 threads
   * - top, sign-off with DRC
     - 67 to 82 min
     - release run and pdb6, 12 jobs
   * - sub-bank, sign-off
     - 12 min
     - release run, 12 jobs

The sub-bank's sign-off and the top's own checks now run beside the next
stage (Makefile, target ``signoff``). The top's ECO still routes every net
again, which remains the largest single item.

Not run
-------

No detailed route, extraction or sign-off was run on this floorplan, so
DRC at the shortened stacks, the IR drop of the spine with the new M8 pairs
and every routed figure are open. The top's runs used the release run's
sub-bank views, not those of the sub-bank with the new read path.

Mesh segments
-------------

Run t3's worst mesh input, read again on its ``5_groute.odb`` with the
flow's estimate on the guides::

     1   24.4   37.9   30.4 1198.3 ^ mesh_west_in_repeater_0_179/Y (BUFx6f_ASAP7_75t_L)
     1   25.7   54.5  104.9 1303.3 ^ mesh_west_in_repeater_1_179/Y (BUFx6f_ASAP7_75t_L)
     1   29.7   67.2   98.8 1402.1 ^ mesh_west_in_repeater_2_179/Y (BUFx6f_ASAP7_75t_L)
                200.9   65.0 1467.1 ^ mesh_west_out[179]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -43.0 1409.3   library setup time

The segments' guides lay mostly on M2, which the estimate prices at
46 ohm/um: 48% and 62% of the middle input segment of each direction and
79% to 100% of the outer output segments. The resistance-aware option takes
only nets with a negative slack, and of those only the worst 15% by its own
score, so the output side never moved up and much of the input side stayed
on M2. A segment of 122 um on M2 took about 100 ps, and the last one left a
201 ps slew at the flop, where the SDFHx1's setup time came to 43 ps.

The input side also has less time than its 372 ps share. Its budget counts
from the reference register's clock taken late (674.8 ps), and the station
flop's clock is taken early (590.3 ps), so about 85 ps go to skew and
derate and 287.5 ps are left for the wire and the setup time. The output
side's required time takes the reference late as well, so that side loses
nothing this way.

``runs/crossing_delay.tcl`` now also writes ``mesh_chain.tsv``, each side of
the station against its repeater and segment count at SS, for spans of
305.7 um in and 329.7 um out. Figures in ps, the input side including the
flop's setup time, the output side from the flop's clock to the edge pin:

.. list-table::
   :header-rows: 1

   * - Repeater
     - Segments
     - Input, M2 / M4 / M6 sign-off RC
     - Input, M2 flow estimate
     - Output, M2 / M4 / M6 sign-off RC
     - Output, M2 flow estimate
   * - BUFx6f
     - 3
     - 225.0 / 200.3 / 188.8
     - 277.0
     - 292.1 / 259.0 / 243.2
     - 355.1
   * - BUFx6f
     - 4
     - 225.8 / 211.6 / 204.3
     - 271.8
     - 291.5 / 268.0 / 257.8
     - 342.6
   * - BUFx12f
     - 3
     - 215.3 / 178.9 / 162.6
     - 271.7
     - 285.8 / 247.8 / 224.7
     - 353.6
   * - BUFx12f
     - 4
     - 211.5 / 188.5 / 177.0
     - 264.7
     - 284.4 / 253.6 / 235.7
     - 341.4
   * - BUFx12f
     - 5
     - 220.3 / 201.4 / 191.7
     - 261.9
     - 288.8 / 262.5 / 247.4
     - 338.8
   * - BUFx16f
     - 4
     - 224.7 / 196.3 / 182.0
     - 280.5
     - 300.3 / 266.6 / 246.7
     - 360.4

BUFx10 and BUFx8 read 15 to 30 ps slower than BUFx12f. Four BUFx12f a side
are within 3 ps of the best count on M2 and close to it on M4 and M6. The
station flop became an SDFHx4, whose clock to QN at the chain's load (the
inverter and the scan chain, 5 fF) is 47 ps shorter than the SDFHx1's for
9 ps more setup time, and its inverter an INVx8 (5 ps). With every segment
on M2, the table with the 5% derate and the 85 ps clock loss above leaves
about +11 ps in and, with the 33 ps by which run t3's output side read
slower than the same model, about +20 ps out when the flops stand 12 um from
the centre toward their inputs. The columns at 48 um had a first-pass
overflow of 525 on run t3's clock tree database, and the new ones 463
(``global_route -congestion_iterations 1``, 1 min).

Run t4 took this floorplan through the global route stage at 5 threads.
Its first pass converged after 12 extra iterations in 38 min and read::

  groute: before repair setup -54.0 ps, hold 0.8 ps

and its worst mesh input, after the repairs and the second pass::

     1   16.8   14.0   24.3 1199.5 v mesh_east_in_repeater_0_82/Y (BUFx12f_ASAP7_75t_L)
     1   16.9   17.9   64.6 1264.2 v mesh_east_in_repeater_1_82/Y (BUFx12f_ASAP7_75t_L)
     1   16.9   18.0   65.4 1329.6 v mesh_east_in_repeater_2_82/Y (BUFx12f_ASAP7_75t_L)
     1   19.5   22.9   64.4 1394.0 v mesh_east_in_repeater_3_82/Y (BUFx12f_ASAP7_75t_L)
                84.5   27.2 1421.1 v mesh_east_out[82]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                      -33.4 1405.2   library setup time
                             -15.9   slack (VIOLATED)

The wire and setup took 283.9 ps, 6 ps above the table's M2 figure with
derate, as predicted. The clock took 20 ps more than in run t3: the
reference register is now a station flop at 680.6 ps, and the eastbound
flop's early clock came to 576.6 ps. The middle input segments still ran
87% to 98% on M2, and moving the flops cannot close both sides, since the
two sides together missed by 11.5 ps and the table gains nothing from
unequal segments.

The chain's nets now carry a routing rule of the kit's own widths and
spacings (``mesh_chain``). The router puts every net with a rule and a
negative slack into its resistance-aware layer assignment, so the segments
that miss move to M6 and M7, and those that pass may stay on M2. Run t5
took this through the stage. Its first pass converged after 12 extra
iterations in 44 min, with M6 demand up from 295,280 to 423,343 and M2 down
from 664,251 to 596,312 against run t4, and read::

  groute: before repair setup -56.9 ps, hold -4.8 ps

Its worst mesh input after the repairs and the second pass reached
-2.0 ps (``mesh_east_out[28]``), and its worst outputs +3.9 ps. The two
sides together now keep +1.9 ps, so moving the flops about 2.5 um further
toward their inputs would leave about +1 ps on each side, within the
router's noise. The stage's worst hold, -1.25 ps at FF, is a scan path
between two station flops, whose SDFHx4 has the shorter clock to QN.

.. list-table:: Global route stage at SS, flow's estimate on the guides
   :header-rows: 1

   * - Figure
     - t3
     - t4
     - t5
   * - mesh inputs (ps)
     - -57.8
     - -15.9
     - -2.0
   * - mesh outputs (ps)
     - +13.8
     - +4.4
     - +3.9
   * - request and fill inputs (ps)
     - +56.9
     - +55.2
     - +53.0
   * - into ``ready`` (ps)
     - +117.1
     - +151.5
     - +144.6
   * - into the return ports (ps)
     - +148.8
     - +132.3
     - +125.8
   * - TNS (ns)
     - -3.8
     - -0.39
     - -0.10 (WNS -12.3 ps at ``ret0_data[11]``)
   * - hold (ps)
     - +8.3
     - +7.1
     - -1.25
   * - overflow
     - 0
     - 0
     - 0
   * - slew misses
     - 59
     - 95
     - 119
   * - stage time
     - 70 min, 10 threads
     - 71 min, 5 threads
     - 88 min, 5 threads

Runs t4 and t5 used run t3's sub-bank views and the top's synthesis of the
release run, and each built its own floorplan, grid, placement and clock
tree (2, 2 and 7 to 9 min at 5 threads). The slew misses lie on the
placement's and repair's buffers in the spine (``place*`` and ``wire*``),
none on the mesh chain.

Both runs used the grid before commit ``c173735`` (the 1.6 um M8 pairs
over the sub-bank rows), and neither reached a detailed route, so how the
detailed router treats the ``mesh_chain`` rule is not known. The figures
of the SDFHx4 against the SDFHx1 come from a scratch comparison at SS, not
from the committed table script.

Run t6: the committed floorplan and grid
----------------------------------------

Run t6 built the top of commit ``4c5b83d`` (the mesh station of
``e069f5b`` and the narrow M8 straps of ``c173735``) from the release run's
top synthesis and sub-bank views, through the global route stage at 6
threads: floorplan 0, grid 3, placement 3 and clock tree 7 min, and 87 min
for the global route stage (first route 45 min, second 36 min). The first
route read -66.8 ps setup and -3.6 ps hold before repair. After the repair
and the second route::

  global route overflow: 0 in 0 gcells
  wns max -6.87
  tns max -12.09
  worst slack min 6.09

The worst path is ``rst_n`` into the reset synchronizer's first stage,
under its maximum delay. Read by group on the same database (estimates,
``estimate_parasitics -global_routing``, SS for setup and FF for hold):

.. list-table:: Run t6 at global route
   :header-rows: 1

   * - Group
     - Setup (ps)
     - Hold (ps)
   * - mesh inputs into the station flops
     - -1.95 (``mesh_west_out[52]``'s flop)
     - +34.6
   * - mesh outputs
     - +1.2 (``mesh_west_out[180]``)
     - +129.5
   * - request and fill inputs
     - +50.6
     - +14.2
   * - return outputs and ``ready``
     - +134.5 (``ret0_corrected``)
     - +88.3

The 75 slew misses at SS (worst 434 ps) lie on placement and repair
buffers (``place*``, ``wire*``), none on the mesh chain or the south
crossing. No detailed route of t6 has run, so the ``mesh_chain`` rule's
effect on the detailed router is still unknown, and the figures rest on
the release run's sub-bank views, whose clock latency (253.2 ps at SS) is
below that of the sub-bank of run s13.

Sign-off's DRC deck also ran on t6's grid stage, to see the via stacks of
``c173735`` before any signal route. The grid-stage database was written
as DEF and streamed with the release run's sub-bank layout by the
Makefile's commands, and ``signoff run signoff/bank.toml --only drc`` read
it from a scratch build folder (68 min at 6 jobs, the deck's own sample of
551 of 2,752 windows)::

  deck pass ran 258 rules
  gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
  gds/cells fail 9906 cells differ between the GDS and the database
  note: 177927 markers lie in 15 rules that stock blocks break too, and are not judged

The M6.W.2 and V7.M7.EN.1 markers of ``pdb6`` (923 and 100 in the same
windows) are gone. The cells item fails because the grid stage's cells are
not yet placed, so this is no DRC result for the top as a whole, and the
mesh chain's routing rule and the top's signal wires on M6 and M7 are not
in it.

Run t6's detailed route
-----------------------

The route stage ran on t6's global route at 7 threads beside the sub-bank's
runs, and was stopped after 85 min, 30% into its first pass. Its progress
lines against those of the release run's top (``flow/lib/route.tcl`` in
both)::

  t6:       Completing 10% with 41 violations.    elapsed time = 00:11:11
            Completing 20% with 5890 violations.  elapsed time = 00:31:16
            Completing 30% with 5966 violations.  elapsed time = 00:54:24
  release:  Completing 10% with 85 violations.    elapsed time = 00:00:59
            Completing 30% with 3896 violations.  elapsed time = 00:04:37
            Completing 100% with 12014 violations. elapsed time = 00:25:54

The first pass ran about twelve times slower. Its global route had used
13.0% of the resources, with no overflow, so the router was not short of
tracks. The grid of ``c173735`` has many more via stacks. A count of the
special vias in both grid-stage databases gives, per rail:

.. list-table:: Via stacks per rail at the grid stage
   :header-rows: 1

   * - Cut layer
     - Release run
     - t6
   * - M5 to M6
     - 2,242
     - 15,694
   * - M6 to M7
     - 2,242
     - 15,694
   * - M7 to M8
     - 2,242
     - 15,694
   * - M8 to M9
     - 570
     - 3,990

Seven times as many stacks stand over the sub-bank rows, one every 2.72 um
per rail along every M5 strap. To test them as the cause, a scratch
session loaded t6's global route, destroyed the 85,248 special vias from
M5 to M8 that lie over the six sub-banks, placed the fill and ran one pass
of the detailed route at 7 threads::

  removed 85248 stack vias over the sub-banks
  Completing 10% with 41 violations.    elapsed time = 00:10:37

The first 10% took as long as with the stacks, so they are not the cause.
The progress lines do not say which region held the slow workers. Two other
changes of t6 remain as suspects: the south crossing, which places one
buffer at each of the 932 crossing pins in a 10 um band and takes each of
their nets straight up to M7, and the mesh chain's routing rule.
At this rate the first pass alone would
have taken about three hours, so t6 has no routed figures.

A second scratch session cleared the routing rules of t6's global route
instead, with the stacks in place, and ran the same pass. It cleared 5,813
rules, the ``mesh_chain`` rule on 5,760 nets and the tree's rules on 53
clock nets, which the release run's top also had:

.. list-table:: First pass of the top's detailed route, 7 threads (12 for the release run)
   :header-rows: 1

   * - Progress
     - Release run
     - t6
     - t6 without the via stacks
     - t6 without routing rules
   * - 10%
     - 0 min 59 s
     - 11 min 11 s
     - 10 min 37 s
     - 2 min 26 s
   * - 20%
     - 3 min 53 s
     - 31 min 16 s
     - not reached
     - 8 min 55 s
   * - 30%
     - 4 min 37 s
     - 54 min 24 s
     - not reached
     - 10 min 1 s

The ``mesh_chain`` rule repeats the kit's widths and spacings and serves
only to steer the global router's layer assignment, so it has no use once
the guides exist. ``flow/lib/route.tcl`` now clears the rules that a block
lists in ``detailed_route_cleared_rules`` (``mesh_chain`` for the top)
before the detailed route. The pass without rules still ran about twice as
slow as the release run's, which had 12 threads, so part of the rest may
be the thread count and part the south crossing.

Run t7 routed t6's global route again with that change (flow of
``3f2a044``, 7 threads, beside the sub-bank's route at 8). Its first pass
took 55 min 12 s and left 18,057 markers, where the release run's top left
14,505 after 25 min 54 s at 12 threads. The second pass had reached 80%
with 10,739 markers after 51 min when the run was stopped for lack of time,
so the top still has no routed figures on this floorplan.

Run t8
------

Run t8 built the top of ``6dfb830`` from a new synthesis on run s15's
sub-bank views (its LEF, Liberty at three corners and port latency), at 7
threads beside the sub-bank's runs s20 and s20b at 8. The bank's flow is
that of ``3f2a044``, with the mesh chain's rule cleared before the
detailed route. The stages before the global route took 17 min. The global
route stage took 77 min, of which the two routes took 34 and 37 min, and
read::

  groute: before repair setup -30.9 ps, hold 0.6 ps
  [INFO RSZ-0038] Inserted 54 buffers in 38 nets.
  global route overflow: 0 in 0 gcells
  wns max -6.10
  tns max -10.39
  worst slack min 6.52

The worst path is again ``rst_n`` into the reset synchronizer's first
stage, and the mesh outputs follow within a picosecond. Run t2, before the
global router's resistance-aware layer assignment, had taken 21 min for the
whole stage, so that option and the rule that steers it are the likely cost
of the longer routes. This was not tested.

.. list-table:: Detailed route of t8 (7 threads)
   :header-rows: 1

   * - Iteration
     - Markers
     - Elapsed
   * - 0
     - 17,938
     - 55 min 35 s
   * - 1
     - 8,477
     - 67 min 3 s
   * - 2
     - 7,563
     - 22 min 15 s

The release run's top, at 12 threads, went from 14,505 to 4,700 and 4,244
in its first three passes and to 0 after eleven. t8 starts from 3,433 more
markers and stands at 1.8 times the release run's count after three passes.
The top's route writes no marker report between passes, so where they lie
is not known. The run was stopped at the end of the session in its fourth
pass, and the top still has no routed database on this floorplan.

Run t9: placement density 0.45
------------------------------

Run t8 packed the crossbar to 0.71 cell density in 10 um bins at the
spine's centre (x 270 to 280 um), with the global route's map at full use
there, while the spine's outer thirds held under 0.1. Run t9 (ad27c61,
7 threads, on run s20c's sub-bank views) placed at a density of 0.45 in
place of 0.60, with t8's flow otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - t8 (0.60)
     - t9 (0.45)
   * - setup before the global route stage's repair
     - not read
     - -24.0 ps
   * - after it (estimates)
     - -6.1 ps
     - met (WNS 0.00)
   * - hold
     - +6.5 ps
     - +8.0 ps
   * - overflow
     - 0
     - 0
   * - global route stage
     - 75 min
     - 32 min
   * - detailed route markers by pass
     - 17,938, 8,477, 7,563, stopped
     - 14,867, 6,051, 5,508, 823, 259, 113, 55, 55, 1, 1, 0
   * - detailed route time
     - over 145 min for three passes
     - 181 min for eleven

t9 is the first top on the present floorplan and grid with a complete
detailed route. Its ECO, finish stage and sign-off were not run in this
session.
