Top clock feed, repair at global route and a hold ECO for the sub-bank
======================================================================

The top of run ``pdb3`` sat on a clock tree whose core registers arrived at
about 860 ps at SS, spread from 803 to 991 ps, and it missed setup by 335 ps
after routing. The sub-bank of run ``sb5`` missed hold by up to 35 ps. These
runs rebuild the top from its floorplan on the current sub-bank with a
separate clock feed for the sub-banks and timing repair at global route,
time the bank's scan ports in ``shift`` only, and give the sub-bank a hold
ECO.

Where the top's latency came from
---------------------------------

The tree builder feeds a hardened block's clock pin early by the latest
register latency in its timing view (``max_clock_tree_path``, 500 ps, the
sub-bank's gated line register) and balanced the top's registers to that
with 34 delay buffers. The flow then delayed each sub-bank pin again to the
core registers' mean less the port registers' latency, so the core
registers' mean was set by the line register, which has no timing path to
the top's registers.

Change: a separate feed
-----------------------

``flow/bank/clock.tcl`` takes the six clock pins off the net before the tree
(``clock_off_tree``), so that the tree builder balances the top's registers
alone, and then builds the feed (``feed_subbanks``): a root buffer in the
south band beside the clock pin, one wire across sb1 to a hub in the spine's
centre, a BUFx12f about every 50 um along the spine's middle to each column,
and one buffer a pin. Arrivals on the feed at SS, placement parasitics (run
``pdb4``, a scratch session on its placement):

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ps)
   * - root buffer in the south band
     - 32.9
   * - hub in the spine, after 214 um of wire (210 ps slew at its input)
     - 143.5
   * - pins of the middle column (sb1, sb4)
     - 210.8, 211.2
   * - pins of the west column (sb0, sb3)
     - 293.3, 293.6
   * - pins of the east column (sb2, sb5)
     - 325.8, 326.2

The register tree alone came out at a mean of 383.6 ps, so the slowest feed
plus the port latency (252.6 ps) was 247.4 ps later. Ten BUFx4 at the
register tree's root moved the core registers' mean to 626.6 ps, and one to
six BUFx4 in front of each pin brought the pins to 365.5 to 381.3 ps against
their 374.0 ps target. The ``axi_clk`` root took 12 buffers (629.5 ps).

Clock-tree stage of ``pdb4`` (flow of commit ``9ab452c``, 8 threads, on the
``sb5`` sub-bank's abstract, views and port latency):

.. list-table::
   :header-rows: 1

   * - Run
     - Core mean (ps)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Hold buffers
   * - ``pdb3``, pins fed by the tree builder
     - 863.4
     - -185.1
     - -13.2
     - +5.9
     - 4,031
   * - ``pdb4``, separate feed, scan ports at 400 ps in ``func``
     - 626.6
     - -285.7 (``scan_out[12]``)
     - -3.2
     - +7.6
     - not kept
   * - ``pdb4``, separate feed, scan ports in ``shift`` only
     - 626.6
     - -24.5
     - -0.09
     - +7.6
     - 1,593

The worst paths left are ``req1_valid`` into the request buffer's clock-gate
enables (-24.5 ps) and ``req1_chunk[0]`` into the issue stage's tie register
(-24.0 ps).

The scan ports in ``func``
--------------------------

With the latency gone, the worst 28 paths were all scan ports, from the bank's
``scan_in`` into the sub-banks' ``scan_in`` pins and from their ``scan_out``
to the south edge, up to 290 ps over the 400 ps that the functional
constraints gave them. They cross a row of sub-banks, where no buffer can
stand. The architecture budgets the scan ports in ``shift`` only, so
``constraints/bank_func.sdc`` now keeps their hold checks and takes their
setup paths as false, and the testbench drives random ``scan_in`` in every
cycle with ``scan_en`` low, which the gate-level runs on the stitched netlist
carry to every chain.

Repair at global route
----------------------

``flow/lib/groute.tcl`` repairs on the global route's parasitics where the
block's setup sets ``groute_repair`` (the top only). With repair inside an
incremental route, the second setup pass stopped at once:

::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (410, 373) usage=65535 limit=3400

The stage now repairs against the first route's parasitics and routes the
whole design again. Figures at SS and FF from the stage:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - Hold (ps)
     - Changes
   * - first global route
     - -140.7
     - -43.1
     - 
   * - repair_design
     - -126.9
     -
     - 176 buffers on 165 slew misses
   * - setup, LVT
     - -106.9
     -
     - 3,084 cells sized up, 23 buffers, 4 clones
   * - setup, SLVT allowed
     - -65.3 (70 endpoints)
     -
     - 481 cells to SLVT
   * - hold
     -
     - -0.8 against a 10 ps margin
     - 74 hold buffers

After the second route the stage reported -124.4 ps setup (TNS -13.6 ns)
and -11.1 ps hold, with no overflow. The new route differs from the one
that the repair worked on. The worst paths are the mesh link's, from
``mesh_east_in`` across 342 um of spine to its station flop (one wire of
234 ps behind a placement buffer) and from the station flops to the east
edge. The top has no ECO file yet to mend them on the routed wires.

Hold ECO for the sub-bank
-------------------------

The ECO stage's first hold-only round (run ``sb4``) stopped its detailed
route in the third iteration:

::

  [ERROR DRT-1231] Pin corrector\[0\].u_corrector.line\[712\]$_DFF_P_/SI does not have access point

That pin's net kept its wires, and a new hold buffer stood in the row below
the flop. ``flow/lib/eco.tcl`` now destroys the signal wires of every unchanged
cell that abuts a new, moved or resized cell (clock nets keep theirs), and it
counts new cells from the database, since ``repair_timing -hold`` reports
only the buffers since the last one that it backed out (RSZ-0032 said 1 for
1,712 on ``sb5``). The sub-bank's ECO file, ``flow/subbank/eco.tcl``, is
hold repair alone, because setup repair on the routed channel wires had put
its buffers in the full channels.

Run ``sb6`` (``sb5``'s routed database and extraction, the ECO stage of
commit ``6e2f796``, 6 threads) found 971 endpoints under the 10 ps margin and
added 1,712 BUFx2, with no cell moved or resized. It counted 2,648
neighbours, routed 7,300 nets again (3,247 on new cells) and destroyed 4,044
wires. The detailed route went from 12,852 markers to the route stage's
10 M4 markers in five iterations (1 h 23 min), with no DRT-1231.

Sign-off of ``sb6`` (all checks but ``drc`` and ``mutants`` recorded, and
those two passed in a separate run):

.. list-table::
   :header-rows: 1

   * - Item
     - ``sb5``
     - ``sb6``
   * - hold, SS / TT / FF
     - -28.7 / -30.8 / -34.7 ps
     - +30.2 / +18.5 / +3.5 ps
   * - setup, SS / TT / FF
     - -297.9 / -154.8 / -71.0 ps
     - -293.9 / -148.9 / -65.2 ps
   * - setup endpoints missing at SS
     - 905 (-81.6 ns)
     - 879 (-79.7 ns)
   * - slew misses at SS
     - 817 (worst 0.83 ns)
     - 804 (worst 0.84 ns)
   * - port skew at SS
     - 64.3 ps (1 of 572)
     - 64.6 ps (1 of 572)
   * - router markers
     - 10
     - 10
   * - standard-cell area
     - 3,063 um2
     - 3,188 um2
   * - port latency at SS
     - 252.6 ps
     - 253.2 ps

The abstract written by the finish stage is the same file as ``sb5``'s. The
port latency moved by 0.6 ps because the detailed route reshaped short
pieces of 22 of the 217 clock nets while it cleared markers.

The sub-bank's worst path is unchanged. ``u_read_path.way_select[0]``
launches at 292 ps, its fanout buffer (125 loads, 72 fF) takes 347 ps, an
AO22x1 drives 45 fF of channel wire (246 ps), and the line register it
reaches is clocked at 225 ps on the gated line clock, 67 ps before the
launching register.

The routed top
--------------

Run ``pdb4``'s detailed route (10 threads, at most 24 iterations) went from
13,465 markers after the first iteration to none after the tenth, in
2 h 05 min (``pdb3``: 15,681, then 14 left after 12 iterations in
2 h 39 min at 8 threads). It was finished and streamed with ``sb6``'s views
and GDS, whose abstract is the file that the top was placed and routed on.

Sign-off of ``pdb4`` (all checks but ``drc``, recorded, while ``drc`` in a
separate run did not finish before this record):

.. list-table::
   :header-rows: 1

   * - Item
     - ``pdb3``
     - ``pdb4``
   * - setup at SS
     - -335.0 ps (882 endpoints, -40.1 ns)
     - -110.5 ps (673 endpoints, -26.5 ns)
   * - output setup at SS
     - -324.9 ps (``scan_out``)
     - -101.6 ps (``ret1_data``)
   * - setup at TT / FF
     - -199.7 / -131.0 ps
     - -37.0 / -11.7 ps
   * - hold at SS / TT / FF
     - -76.4 / -62.8 / -59.0 ps
     - met / -5.8 / -24.6 ps
   * - slew misses at SS
     - 716 (worst 1.11 ns)
     - 367 (worst 0.70 ns)
   * - port skew
     - 127 ps (130 of 1738)
     - passes
   * - router markers, LVS
     - 14, two shorts
     - 0, LVS passes
   * - static IR drop, VDD / VSS
     - 2.60% / 2.66%
     - 3.28% / 3.33%
   * - standard-cell area
     - 3,204 um2
     - 3,173 um2

The recorded run failed ``crossings``, since the setup false paths make
``scan_in`` asynchronous in ``func`` and the sub-banks' scan inputs are
opaque pins. ``signoff/bank.toml`` now lists them with their reason, and a
rerun of ``crossings``, ``routing``, ``lvs`` and ``clocks`` on the same
layout passed all four. The three others had failed only on their pending
rows. The IR drop rose and was not analysed beyond its location, the
clock buffers in the spine's centre.

On the routed clock tree ``checks/clock_tree.tcl`` read the core registers at
577.8 to 650.9 ps at SS (mean 606.7 ps and 73 ps of skew, against 803 to 991
ps in ``pdb3``), the ``axi_clk`` registers 44.9 ps earlier on average (27.2 ps
at FF), and the sub-bank clock pins 218.2 ps ahead of the core registers,
against the 252.6 ps that the feed aimed at on placement estimates. Flat
timing on ``pdb4`` and ``sb6`` holds across the sub-banks' pins at every
corner and misses setup there by 115.3 ps at SS. Its FF hold miss (-24.7 ps)
is the ``axi_clk`` register file path above. The scan shift simulation passes
on all 28 chains of these finals, and ``checks/targets.tcl`` passes (SLVT
share 0.00% and 2.42%).

Not done
--------

The top has no ECO file, so the mesh and return wires and the ``axi_clk``
root delay stand as routed. The top's DRC run cut the GDS into 551 windows
and finished 16 in its first six minutes at 4 jobs. It was stopped to land,
so the top has no DRC result. The placement stage of ``pdb4`` ran before the
scan ports' ``func`` constraints changed, and every later stage read the
new ones. ``make signoff`` was not run end to end.
