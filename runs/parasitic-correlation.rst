Parasitic estimates against sign-off's extraction
=================================================

The flow repairs on two estimates before the routed wires exist. At
placement ``estimate_parasitics -placement`` prices Steiner trees at the one
``set_wire_rc -signal`` value of the platform's ``setRC.tcl`` (32.3 ohm/um,
0.173 fF/um). At global route ``estimate_parasitics -global_routing`` prices
the guides at that file's ``set_layer_rc`` value for each layer. Both were
compared with sign-off's SS extraction on the routed sub-bank of the release
run and on the release run's routed top, and on ``pdb6``'s top after its
ECO. ``runs/rc_correlation.tcl`` makes the tables. It runs once on
``5_groute.odb`` for the global-route estimate and once on the routed
database for the rest, at 3 threads, and each session took 21 to 87 s.

The flow's extraction (``flow/lib/extract.tcl`` and the finish stage)
equals sign-off's. Both run OpenRCX with the kit's ``rcx_patterns.rules`` and
the same cut resistances, and the SPEFs differ only in their date line. The
SS, TT and FF files of each sign-off run are the same file, so sign-off's
wire RC does not change with the corner. Repair on the routed wires already
sees what sign-off sees, and only the two estimates differ from it.

Long nets
---------

The script picks about 30 nets a level from the return, mesh and spine nets
of the top and the macro output, way select, corrector and port band nets of
the sub-bank, the longest first and then by dominant layer. C is the wire's
ground and coupling capacitance plus the sinks' pin capacitance at SS
(output ports without their ``set_load``). The delay is the worst Elmore
delay from the driver to a sink with coupling grounded. The flow's column is
left out below because it equals sign-off's.

Sub-bank, release run:

.. list-table::
   :header-rows: 1

   * - Net
     - Class
     - Routed (um)
     - C place / groute / sign-off (fF)
     - Delay place / groute / sign-off (ps)
   * - ``net4645``
     - way select
     - 261 (M3 154, M2 94)
     - 40.6 / 56.2 / 60.4
     - 41 / 160 / 142
   * - ``request_way``
     - way select
     - 193 (M3 121, M2 70)
     - 23.1 / 35.6 / 40.6
     - 25 / 98 / 98
   * - ``net4631``
     - way select
     - 124 (M3 52, M2 50)
     - 67.4 / 69.2 / 74.9
     - 29 / 55 / 77
   * - ``_01901_``
     - corrector
     - 183 (M3 114, M2 66)
     - 13.1 / 31.9 / 37.1
     - 13 / 123 / 130
   * - ``net4952``
     - corrector
     - 158 (M5 80, M4 69)
     - 20.5 / 29.0 / 28.8
     - 39 / 53 / 57
   * - ``_01896_``
     - corrector
     - 150 (M3 75, M2 46)
     - 13.4 / 26.4 / 31.5
     - 9 / 85 / 96
   * - ``net4606``
     - port band
     - 165 (M2 84, M3 65)
     - 17.7 / 29.0 / 28.3
     - 30 / 108 / 85
   * - ``net4611``
     - port band
     - 163 (M4 81, M3 64)
     - 17.7 / 29.0 / 29.9
     - 30 / 77 / 78
   * - ``u_data_b1.read_data[144]``
     - macro output
     - 53 (M2 30, M3 22)
     - 5.7 / 9.4 / 10.4
     - 3 / 11 / 10
   * - ``u_data_b3.read_data[152]``
     - macro output
     - 52 (M4 29, M3 12)
     - 6.3 / 10.5 / 12.0
     - 4 / 8 / 10

Top, release run's routed database (the one that ``5_groute.odb`` was routed
into):

.. list-table::
   :header-rows: 1

   * - Net
     - Class
     - Routed (um)
     - C place / groute / sign-off (fF)
     - Delay place / groute / sign-off (ps)
   * - ``net26749`` (``ret0_id[6]``)
     - return
     - 317 (M3 184, M4 58)
     - 33.6 / 53.1 / 64.7
     - 106 / 254 / 376
   * - ``net24267``
     - return
     - 421 (M7 237, M4 82)
     - 34.4 / 68.6 / 61.2
     - 111 / 334 / 285
   * - ``net30839``
     - return
     - 256 (M5 182, M4 73)
     - 42.7 / 46.0 / 58.2
     - 170 / 123 / 212
   * - ``net24244``
     - return
     - 333 (M3 193, M4 69)
     - 33.5 / 57.2 / 56.6
     - 105 / 318 / 349
   * - ``net27516``
     - mesh
     - 344 (M4 159, M2 90)
     - 57.0 / 63.4 / 67.1
     - 304 / 312 / 305
   * - ``net27745``
     - mesh
     - 305 (M6 220, M2 33)
     - 50.7 / 54.8 / 63.7
     - 240 / 138 / 183
   * - ``net1243``
     - mesh
     - 130 (M3 64, M2 41)
     - 9.1 / 23.2 / 24.9
     - 8 / 69 / 66
   * - ``net940``
     - spine
     - 464 (M2 190, M3 187)
     - 81.2 / 80.3 / 79.5
     - 616 / 778 / 644
   * - ``net934``
     - spine
     - 413 (M5 238, M6 169)
     - 92.7 / 92.9 / 73.1
     - 761 / 419 / 397
   * - ``p1_data[22]``
     - spine
     - 378 (M7 138, M6 99)
     - 47.8 / 68.7 / 66.9
     - 54 / 102 / 108

Over every routed signal net of 10 um or more (8,382 in the sub-bank and
15,574 at the top with the same pins in every column), the global-route
estimate had 89% of sign-off's wire capacitance in the sub-bank and 95% at
the top, and 110% and 118% of its resistance. On the sampled nets the two
errors roughly cancel in the delay (median ratio 0.99 and 1.06), but a net
can be off by 0.6 to 2 times. The placement estimate had 71% of the
capacitance in the sub-bank and put the sampled sub-bank nets' median delay
at 0.37 of sign-off's, since the Steiner trees miss the detours through the
channels.

Layer RC from sign-off's extraction
-----------------------------------

Each net's resistance and capacitance in sign-off's SPEF were fitted by least
squares to its routed length on each layer (decoded from the database's
wires), its cuts on each cut layer (resistance) and its pin count
(capacitance). Clock nets and nets with a non-default rule were left out.

.. list-table::
   :header-rows: 1

   * - Layer
     - r fitted (ohm/um)
     - r set (ohm/um)
     - c fitted, sub-bank (fF/um)
     - c fitted, top (fF/um)
     - c set (fF/um)
     - Coupling share, sub-bank / top
   * - M2
     - 29.71
     - 46.23
     - 0.197
     - 0.186
     - 0.185
     - 55% / 62%
   * - M3
     - 31.28
     - 36.33
     - 0.184
     - 0.129
     - 0.154
     - 70% / 47%
   * - M4
     - 18.03
     - 20.31
     - 0.202
     - 0.201
     - 0.189
     - 63% / 70%
   * - M5
     - 19.00
     - 19.30
     - 0.193
     - 0.122
     - 0.172
     - 73% / 25%
   * - M6
     - 11.87
     - 11.86
     -
     - 0.208
     - 0.176
     - 65% at the top
   * - M7
     - 12.50
     - 12.53
     -
     - 0.151
     - 0.147
     - 68% at the top

The resistance fit is exact (median error 0.0% on nets of 50 um or more) and
the same at both levels, because the extraction's wire resistance is linear
in length for each layer. ``setRC.tcl`` overstates M2 by 56%, M3 by 16% and
M4 by 13%, and M5 to M7 match. The cuts fit at 17.6 to 17.7 ohm (V1 to V3),
12.2 ohm (V4, V5) and 8.6 ohm (V6), about 0.4 ohm above the values set,
which is the short wire at each landing. The capacitance depends on the
neighbours, so its fit leaves a median error of 5.7% in the sub-bank and
10.7% at the top (90th percentile 14% and 30%). The sub-bank's wires read
7% to 20% above ``setRC.tcl`` on every layer. At the top M4, M6 and M7 read
above it, and M3 and M5 read below it, where the top's wires have fewer
signal neighbours (47% and 25% coupling). The M8 and M9 resistances in
``flow/lib/setup.tcl`` apply to the grid only and were not compared, and the
clock estimate (``set_wire_rc -clock -layer M5``) was not
compared either.

The 64.7 fF of ``ret0_id[6]``
-----------------------------

Sign-off's path for ``ret0_id[6]`` in the release run read::

       1   64.6872    0.1050    0.0502    0.8750 v place26749/Y (BUFx3_ASAP7_75t_L)
       1    2.4691    0.2004    0.4359    1.3109 ^ _09314_/Y (INVx1_ASAP7_75t_L)

The net (``net26749``) is not the 190 um of M7 that the straight run over
sb1 would be. Its global-route guides go east along the spine, down the
channel east of sb1 on M3 (x 418.4 to 419.0 um, 184.7 um of M3) and back
west in the south band, and the router followed them:

.. list-table::
   :header-rows: 1

   * - Part
     - Value
   * - routed length
     - 316.5 um (M3 184.0, M4 57.7, M6 40.7, M2 30.0, M5 4.1, no M7)
   * - ground capacitance of the wire
     - 11.95 fF
   * - coupling capacitance of the wire
     - 52.14 fF
   * - pin of ``_09314_/A``
     - 0.60 fF
   * - cuts (56)
     - no capacitance in the extraction, 920 ohm
   * - total
     - 64.69 fF, 9196 ohm, Elmore delay 376 ps

At the layer RC of ``setRC.tcl`` the same routed lengths give 52.7 fF, and at
the fit 53.1 fF. The remaining 11 fF is coupling above the layers' mean,
from 184 um in the channel beside other wires (81% of the wire's
capacitance is coupling). The global-route estimate saw 53.1 fF and 254 ps
of this net, and the placement estimate 33.6 fF and
106 ps, so repair at either stage priced the wire at two thirds of its
delay or less.

In ``pdb6`` the ECO buffered the net near the spine, and the crossing is now
``net32315``, 180.9 um of M7 over sb1: 37.3 fF (5.3 fF ground, 31.4 fF
coupling, 0.6 fF pin), 2507 ohm and 83 ps. The straight M7 run at
``setRC.tcl``'s 0.147 fF/um gives 27.5 fF for the same wire. Coupling is
86% of its wire capacitance, which comes to 0.197 fF/um, 31% above the top's
fitted M7 mean. The double-spaced M7 class of the south-edge crossing is
meant to remove this case.

Recommended layer RC
--------------------

The lines below were made in two passes of the script. The first pass
proposed the fitted values. The second ran both estimates with them and
scaled each level's layer values by the global-route estimate's remaining
ratio to sign-off, which covers the cuts and detours that the guides lack
(R by 1.099 and C by 1.005 in the sub-bank, R by 1.055 and C by 1.034 at the
top), and the placement value by its own ratio. The capacitance differs by
level, so the lines belong to each block and must be applied after the
platform's ``setRC.tcl`` in ``apply_settings``.

Sub-bank::

  set_layer_rc -layer M2 -resistance 3.267E-02 -capacitance 1.976E-01
  set_layer_rc -layer M3 -resistance 3.439E-02 -capacitance 1.854E-01
  set_layer_rc -layer M4 -resistance 1.982E-02 -capacitance 2.036E-01
  set_layer_rc -layer M5 -resistance 2.087E-02 -capacitance 1.937E-01
  set_wire_rc -signal -resistance 4.112E-02 -capacitance 2.431E-01

Top::

  set_layer_rc -layer M2 -resistance 3.135E-02 -capacitance 1.918E-01
  set_layer_rc -layer M3 -resistance 3.301E-02 -capacitance 1.331E-01
  set_layer_rc -layer M4 -resistance 1.903E-02 -capacitance 2.082E-01
  set_layer_rc -layer M5 -resistance 2.005E-02 -capacitance 1.257E-01
  set_layer_rc -layer M6 -resistance 1.253E-02 -capacitance 2.152E-01
  set_layer_rc -layer M7 -resistance 1.319E-02 -capacitance 1.560E-01
  set_wire_rc -signal -resistance 2.600E-02 -capacitance 1.923E-01

Ratios to sign-off before and after, measured by running both estimates with
these lines (sum over the nets of 10 um or more with the median per net in
parentheses, and the median delay ratio of the sampled nets with its range):

.. list-table::
   :header-rows: 1

   * - Estimate
     - C before
     - C after
     - R before
     - R after
     - Sample delay before
     - Sample delay after
   * - global route, sub-bank
     - 0.886 (0.864)
     - 1.000 (0.975)
     - 1.101 (1.101)
     - 0.988 (1.004)
     - 0.99 (0.71 to 1.45)
     - 0.94 (0.60 to 1.27)
   * - global route, top
     - 0.951 (0.915)
     - 0.995 (0.937)
     - 1.180 (1.121)
     - 0.994 (1.016)
     - 1.06 (0.58 to 1.96)
     - 0.96 (0.54 to 1.81)
   * - placement, sub-bank
     - 0.713 (0.824)
     - 1.000 (1.156)
     - 0.793 (0.873)
     - 1.000 (1.101)
     - 0.37 (0.09 to 1.18)
     - 0.61 (0.15 to 2.06)
   * - placement, top
     - 0.896 (0.870)
     - 0.994 (0.965)
     - 1.233 (0.994)
     - 0.996 (0.804)
     - 0.91 (0.12 to 2.25)
     - 0.79 (0.10 to 2.02)

The top rows are on the release run's routed top. On ``pdb6``'s top the
global-route estimate moved from 0.956 to 1.000 in C and from 1.182 to
0.994 in R. After the change the global-route estimate's totals are within
1.2% of sign-off at both levels, and its median net reads 2.5% (sub-bank)
and 6.3% (top) low in C. The spread of single nets stays, because it comes
from detours and neighbours that no layer value carries. At the top M3 and
M5 the new capacitance is below ``setRC.tcl``'s, so keeping those two
values would leave those layers about 16% and 37% pessimistic. The
placement estimate matches in total only. Its sub-bank nets in the channels
remain short by about 40% in delay, so the sub-bank's long nets must be
repaired at global route or later.

Not checked
-----------

Delays are Elmore delays of the RC networks, not the delay calculator's, and
couplings are grounded at a factor of one. The flow was not run with the
new lines and nothing was signed off, so their effect on repair and timing
is not measured. The ``pdb6`` top was rerouted from the ECO's global
routes, so 424 of its nets differ in pins from ``5_groute.odb`` and were
left out of its comparison, and its crossing net has no global-route
estimate. Clock nets, nets with a non-default rule (12 in the sub-bank) and
M1 were not fitted. No wide M7 wire exists yet, so the double-spaced class has
no extracted figure.

Applied in the flow
-------------------

The flow takes, layer by layer, the larger of the platform's value and the
line above (``layer_rc`` and ``signal_wire_rc`` in each block's setup), so
that no estimate reads below sign-off. That keeps the platform's resistance
on M2 to M4 at both levels, where it overstates the extraction, and its
capacitance on the top's M3 and M5, which read 16% and 37% above sign-off.
Runs made before this change used the platform's values alone.
