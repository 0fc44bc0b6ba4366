Sub-bank and top placement
==========================

The sub-bank was placed by ``make ci`` (synthesis, floorplan, power grid,
placement) with the floorplan of the specification, which has two stacks of
three facing subarray pairs around 33 um channels, the port band of 35 um on
the north edge and the four check macros in the right stack below the band.
The floorplan report gives 52.95% starting utilization of a 34,815 um2
core. The first placement, at a global-placement density of 0.60, packed
the correctors into the two channels::

    wns max -22.99
    tns max -161.64
    Startpoint: corrector[0].u_corrector.line[627]
    SLVT cells: 0 of 21158

The same run failed sign-off's grid check, because the buffers that
``repair_design`` inserted had no supply connection::

    fail pins: 5816 supply pins are on no net of their kind

The place stage now runs ``global_connect`` after repair and stitching, and
places at a density of 0.40, which spreads the cells over the channels,
the port band and the open top row. ``tests/check_floorplan.tcl`` passes on
the result and was seen to fail once on ``tests/cases/rotated_macro.tcl``
(``FAIL macro orientation: 14 macros, wrong: u_data_a0.u_macro R0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60
     - Density 0.40
   * - WNS (ps)
     - -23.0
     - 0
   * - TNS (ps)
     - -161.6
     - 0
   * - Worst hold (ps, ideal clocks)
     - -6.5
     - +0.1
   * - Cells
     - 21,158
     - 21,079
   * - Sign-off placement, macros and grid
     - grid failed
     - passed
   * - Global-route overflow
     - not run
     - 0 (after 19 extra iterations)
   * - WNS at global route (ps)
     - not run
     - -589

Global route of the 0.40 placement (``make groute-subbank``, M2 to M5,
0.25 adjustment) overflowed in its first pass and ended with zero overflow
after 19 extra iterations, which covers finding R1 of the design review::

    Layer   Resource   Demand   Usage (%)
    M2      541946     216499   39.95%
    M3      691437     343665   49.70%
    M4      533028     190607   35.76%
    M5      506825     156910   30.96%
    global route overflow: 0 in 0 gcells
    wns max -588.98
    tns max -101442.54

The congestion map (doc/images/subbank_congestion.png) shows both
channels and the middle of the port band near full, while the top corners
of the band and the rows above the check macros stay below 40%. The
detours cost timing. The worst path, from a line register bit to a
corrected chunk register, has 288 ps and 340 ps in two single wires. The
correctors' cells need to spread into the open band corners, and the
stage needs repair after the route. Neither is done yet.

The top was placed on the sub-bank's abstract with the six copies in three
columns, the north row mirrored. The die is 637.48 x 424.98 um (1.5 to 1),
the channels 11.96 um and the spine 55.3 um. Placement without timing
repair left::

    wns max -310.34
    Endpoint: scan_out[26]            -310.34
    Endpoint: mesh_west_out[55]       -261.70

The chain end of the top's core chain 2 is placed far from its pin, and the
mesh station flops are placed by the placer without regard to the edge they
feed. Both causes lie in the placement. The chains' last flops and the station
flops need to stand near their edges (a region or a placement bound), and the
mesh paths need repeaters. The sub-bank's timing view is not used yet, so no
path through a sub-bank is timed at the top.

The floorplan trials that took the sub-bank to zero overflow follow. Each
row is a placement and global route of the same netlist generation at SS.

.. list-table::
   :header-rows: 1

   * - Floorplan and placement
     - Density
     - Placed WNS / TNS (ps)
     - Overflow
   * - as planned (pair 3 at the top of the right stack)
     - 0.60
     - -102 / -2,098
     - 11,668
   * - right stack on the bottom, check macros over pair 3, pins interleaved
     - 0.60
     - -28 / -139
     - 17,530
   * - the same
     - 0.45
     - -50 / -202
     - 11,541
   * - plus one buffer per stack for the buses that feed both stacks
     - 0.60
     - -22 / -44
     - 634
   * - the same
     - 0.40
     - -34 / -124
     - 0

With pair 3 at the top of the right stack the right channel's mouth
overflowed by 1,916 vertically, so pairs 3 and 4 moved to the bottom rows
and the check macros sit over pair 3, which leaves the top of the right
stack open to the band. Write data crossed the left channel's mouth 391
times for 266 bits until each bus that feeds both stacks got one fixed
buffer per stack in the band. This arrangement departs from the plan's
right stack (pairs 3 and 4 from the port edge) and needs the same review as
any change of the plan.

The synthesized beat merge joins chunks 2 and 3 with the merged chunks 0
and 1 in one gate, which draws about three 256-bit buses through one
channel mouth. A merge per stack in the RTL would relieve both the route
and the timing after it. The functional SDC holds ``scan_en`` at 0, so
``repair_design`` left it unbuffered (28 ns slew at the scan enables). The
place stage now lifts that constant for the repair alone.
