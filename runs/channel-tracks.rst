Channel tracks, the line clock and the ECO stage
================================================

The first pass left the routed sub-bank 1095 ps short of the clock, with
440 ps on one leaf of the gated line clock and two data wires of 282 and
364 ps. These runs find where the wires went and change the global route
and the clock tree accordingly. Every run starts from the same placement,
which the flow rebuilt at 8 threads and whose global route gave the same
figures.

Demand in the channels
----------------------

``runs/channel_crossings.tcl`` counts the nets whose global-route guides cross
a height in each channel on the vertical layers (M3, M5), by the register or
macro that drives them. At the first pass's global route:

.. list-table::
   :header-rows: 1

   * - Height (um)
     - Left channel
     - Right channel
   * - 50 (pair 0 and 1)
     - 868
     - 872
   * - 80 (pair 1)
     - 893
     - 913
   * - 110 (pair 2)
     - 1014
     - 1028
   * - 130 (pair 2)
     - 1035
     - 612
   * - 150 (port band)
     - 593
     - 300

At 130 um in the left channel the largest groups are the write data from
``request_data`` (261 nets), the way OR and repair shift on their way to the
line register (289), the merged chunks on their way to the beat register
(about 260) and the wiring inside the correctors. Each group is one 256-bit
bus that the stacked floorplan needs, so the count is near the floor for this
arrangement. A 33 um channel has about 916 M3 and 640 M5 tracks between the
straps, and the router kept a quarter of each in reserve, which left about
1170 for about 1040 nets plus the local wiring.

The guides of the worst path show the cause of the delay. The corrector's
output bit ``decoded_data[199]`` was placed 60 um below its chunk register
and its guide ran 366 um on M2 and M3, out to the die's left edge strip and
back. The router reached zero overflow only by detours of this kind.

Global route with more vertical capacity
----------------------------------------

Three global routes from the same clock-tree database, judged on the global
route's parasitics:

.. list-table::
   :header-rows: 1

   * - Reserve kept
     - Other setting
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - 0.25 on M2 to M5 (first pass)
     -
     - -1115.0
     - -541,562
     - -391.8
     - 0
   * - 0.25 on M2 to M5
     - ``-critical_nets_percentage 10``
     - -1115.0
     - -541,562
     - -391.8
     - 0
   * - 0.25 on M2 and M4, 0.10 on M3 and M5
     -
     - -475.5
     - -287,622
     - -190.5
     - 0

The critical-net option changed nothing. Keeping less reserve on the two
vertical layers removed most detours with the same demand, and is now the
sub-bank's setting. The worst path still starts on the line clock, whose
leaf arrived at 606 ps against about 310 ps for the chunk registers' leaves.

The gated line clock
--------------------

The line register's 1064 flops fill both channels, and the tree builder
gave each of its eight third-level buffers about ten leaf buffers spread over
150 to 177 um of a channel's height. Their nets' guides were 270 to 372 um
long. A trial tree with ``-distance_between_buffers 40`` and
``-branching_point_buffers_distance 40`` (2 threads, outside the flow)
buffered the trunk but not those last nets:

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS after the tree (ps)
     - WNS at global route (ps)
     - Hold at global route (ps)
     - Leaf of the worst path (ps)
   * - stock distances
     - -9.8
     - -475.5
     - -190.5
     - 244
   * - buffers every 40 um
     - -43.9
     - -488.8
     - -164.8
     - 252

The trial was not taken into the flow. The line clock's skew stays open.
The hold misses that it causes are scan hops between the gated branch and
the chunk registers, and the next step is to stitch the chains by clock
branch before location.

ECO on the routed database
--------------------------

The new stage (``make eco-BLOCK``) reads the routed database with the SPEF
that ``flow/lib/extract.tcl`` writes in a separate session, repairs on those
wires between an incremental global route and a detailed route of the
touched nets, and locks every unchanged cell while the placement is
legalized. A block without a file ``flow/BLOCK/eco.tcl`` takes its routed
database as it is.

Its first rounds, all on the sub-bank:

.. list-table::
   :header-rows: 1

   * - Round
     - Outcome
   * - extraction in the ECO session, then repair and reroute
     - the router met 835,229 markers at 30% of its first iteration and ran
       out of memory (19 GB), because extraction had dropped the router's
       patches
   * - ``repair_timing -setup`` on the extracted wires
     - 20 moves in 20 minutes on the worst endpoint (-1095 to -857 ps), then
       no progress in 25 minutes; stopped
   * - ``repair_timing -hold``
     - stopped with ``RSZ-0060`` after 4810 buffers (-302 to -210 ps)
   * - unlocked legalization
     - 13,086 nets lost their wires, since the legalizer moved their cells
   * - ``repair_design`` only, cells locked, on the second pass's route
     - 330 cells added, 675 nets routed again and 10 markers after 30
       iterations. WNS went from -480 to -1091 ps in a check session on the
       ECO's final database, because a new long-wire buffer's net was routed
       through the full channel at 116.8 fF and its AO21 load took 1305 ps

The last round made the worst path worse, because the repaired nets were
routed again into the same full channels. The sub-bank therefore has no ECO
file, and its sign-off run is on the routed database. The hold misses are
left to the scan order above, and the slew misses to the channels.
