Runs
====

Each row is one run of the flow at the commit it names. Timing is at SS
with 27 ps uncertainty and 5% derates, from the stage's own report, with
ideal clocks before the clock tree and propagated clocks after it. The
sub-bank's routed row is from sign-off's own extraction. Hold is the worst
hold slack in the same report. Area is the standard-cell area without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Block
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis
     - 2559e73
     - subbank
     - synthesis
     - +74.4
     - 0
     - not read
     - not run
     - not run
     - 2,230
   * - flag table
     - f709fcb
     - subbank
     - synthesis
     - +125.4
     - 0
     - -14.0
     - not run
     - not run
     - 2,250
   * - placement at density 0.60
     - 1c1cc54
     - subbank
     - placement
     - -23.0
     - -161.6
     - -6.5
     - not run
     - not run
     - 2,820
   * - placement at density 0.40
     - 9a6e72e
     - subbank
     - placement
     - 0
     - 0
     - +0.1
     - not run
     - not run
     - 2,820
   * - global route
     - 9a6e72e
     - subbank
     - global route
     - -589.0
     - -101,443
     - +0.1
     - 0
     - not run
     - 2,820
   * - top placement
     - 9a6e72e
     - bank
     - placement
     - -310.3
     - -5,103
     - -4.5
     - not run
     - not run
     - not read
   * - sub-bank first pass
     - 6a79cd7
     - subbank
     - GDS, signoff
     - -1095.1
     - not read
     - -301.9
     - 0
     - 10
     - not read
   * - top first pass
     - 6a79cd7
     - bank
     - global route
     - -230.3
     - -19,179
     - -94.9
     - 0
     - not run
     - not read
   * - vertical reserve 0.10
     - a18a47f
     - subbank
     - global route
     - -475.5
     - -287,622
     - -190.5
     - 0
     - not run
     - not read
   * - line clock buffered every 40 um (trial, not kept)
     - a18a47f
     - subbank
     - global route
     - -488.8
     - -286,153
     - -164.8
     - 0
     - not run
     - not read
   * - sub-bank second pass
     - da39c19
     - subbank
     - GDS, signoff
     - -479.5
     - -279,300
     - -165.9
     - 0
     - 10
     - 3,084
   * - ECO with repair_design (not kept)
     - 8e3dfd0
     - subbank
     - ECO, finish
     - -1090.7
     - not read
     - -165.8
     - 0
     - 10
     - not read
   * - top second pass
     - da39c19
     - bank
     - GDS, signoff
     - -248.6
     - -16,170
     - -65.9
     - 0
     - 0
     - 3,176
   * - line-clock gate per side (sb4)
     - 1cae2ce
     - subbank
     - GDS, signoff
     - -293.5
     - -117,100
     - -76.9
     - 0
     - 10
     - 3,060
   * - hold ECO on sb4 (not kept)
     - 1cae2ce
     - subbank
     - ECO, stopped in detailed route (DRT-1231)
     - not read
     - not read
     - -49.0 (flow's estimate)
     - not read
     - not read
     - not read
   * - chains along columns (sb5)
     - dc9fec5
     - subbank
     - global route
     - -248.5
     - -55,000
     - -42.2
     - 0
     - not run
     - not read
   * - chains along columns, routed (sb5)
     - dc9fec5
     - subbank
     - GDS, signoff
     - -297.9
     - -81,600
     - -34.7
     - 0
     - 10
     - 3,063
   * - top on the routed sub-bank (pdb3)
     - 1cae2ce
     - bank
     - GDS, signoff (drc apart)
     - -335.0
     - -40,100
     - -76.4
     - 0
     - 14
     - 3,204
   * - top repair at global route (trial on pdb3)
     - 1cae2ce
     - bank
     - global route, repair
     - -187.8
     - -27,658
     - not read
     - not read
     - not run
     - not read
   * - sub-bank hold ECO (sb6)
     - 6e2f796
     - subbank
     - ECO, GDS, signoff
     - -293.9
     - -79,700
     - +3.5
     - 0
     - 10
     - 3,188
   * - top, own sub-bank clock feed (pdb4)
     - 9ab452c
     - bank
     - clock tree
     - -24.5
     - -89
     - +7.6
     - not run
     - not run
     - not read
   * - top, repair inside an incremental route (pdb4, stopped with GRT-0229)
     - not committed (the repair inside an incremental route)
     - bank
     - global route, repair
     - -106.9
     - -13,845
     - not read
     - 0
     - not run
     - not read
   * - top, repair at global route (pdb4)
     - 9ab452c
     - bank
     - global route, repair, second route
     - -124.4
     - -13,650
     - -11.1
     - 0
     - not run
     - not read
   * - top on the sub-bank with its ECO, routed (pdb4)
     - 9ab452c
     - bank
     - GDS, signoff (drc apart)
     - -110.5
     - -26,510
     - -24.6
     - 0
     - 0
     - 3,173
   * - top ECO on pdb4's routed database (pdb5)
     - 8ca0be4
     - bank
     - ECO repairs (changed nets on global routes); detailed route stopped with DRT-1231
     - -53.0
     - -973
     - +10.0
     - not read
     - not read
     - not read
   * - top grid with 0.312 um M5 straps (pdn_t)
     - not committed (0.312 um M5 straps)
     - bank
     - global route, repair, second route
     - -541.2
     - -49,207
     - -141.6
     - 0
     - not run
     - not read
   * - release run, sub-bank (make signoff)
     - 8ca0be4 (sub-bank stages through global route from 3e83700)
     - subbank
     - GDS, signoff
     - -293.9
     - -79,700
     - +3.5
     - 0
     - 10
     - 3,188
   * - release run, top (make signoff), before the global route's repair
     - 8ca0be4
     - bank
     - global route
     - -193.1
     - not read
     - -78.3
     - 0
     - not run
     - not read
   * - release run, top (make signoff)
     - 8ca0be4
     - bank
     - global route, repair, second route
     - -202.4
     - -21,095
     - -22.0
     - 0
     - not run
     - not read
   * - release run, top (make final-bank)
     - 31c80a6
     - bank
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - release run, top sign-off (make signoff)
     - 417be04 (stages from 31c80a6)
     - bank
     - GDS, signoff
     - -148.3 (outputs -272.3)
     - -17,390
     - -21.4
     - 0
     - 1,032 (M6.W.2, V7.M7.EN.1)
     - 3,123
   * - top ECO on the release run's routed top, repairs (pdb6)
     - da2a3ae
     - bank
     - ECO, before its detailed route
     - -186.6 (flow's estimate)
     - -14,422
     - +10.0
     - 0
     - not run
     - not read
   * - top ECO, every net routed again, signed off (pdb6)
     - da2a3ae
     - bank
     - GDS, signoff
     - -159.3 (outputs -133.2)
     - -4,411
     - -25.1
     - 0
     - 1,023 (M6.W.2, V7.M7.EN.1)
     - 3,202
   * - top floorplan with the scripted mesh station and south crossing (t2)
     - 5fbce60, without the resistance-aware global route
     - bank
     - global route
     - -96.6
     - -11,685
     - -9.6
     - 0
     - not run
     - not read
   * - the same with the resistance-aware global route (t3)
     - 5fbce60
     - bank
     - global route
     - -57.8
     - -3,820
     - +8.3
     - 0
     - not run
     - not read
   * - sub-bank with the new read path on the committed floorplan (s1)
     - 1772fa9
     - subbank
     - global route, failed
     - not read
     - not read
     - not read
     - 8,573
     - not run
     - not read
   * - the new read path with a macro gap and extra straps (s5, side build)
     - 1ce34b8
     - subbank
     - global route, stopped in repair
     - -1,403.2 before repair
     - not read
     - -484.2 before repair
     - 21
     - not run
     - not read
   * - s5 with a placement blockage over the band (s6, side build)
     - 1ce34b8
     - subbank
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - no convergence
     - not run
     - not read
   * - sub-bank clock tree, one tree per macro-free region (c1, on s6's placement)
     - side build
     - subbank
     - clock tree
     - -47.6
     - -109.4
     - +10.0 after 1,233 hold buffers
     - not run
     - not run
     - not read
   * - top mesh station with four BUFx12f a side and SDFHx4 flops (t4)
     - side build
     - bank
     - global route
     - -15.9
     - -390
     - +7.1
     - 0
     - not run
     - not read
   * - t4 with the mesh_chain routing rule on the chain's nets (t5)
     - side build
     - bank
     - global route
     - -12.3
     - -100
     - -1.25
     - 0
     - not run
     - not read
   * - committed sub-bank layout and clock tree on the new read path (s8, side build)
     - 5c1dafa
     - subbank
     - global route, in repair
     - -870.7 before repair
     - -72,138 at the setup repair's start
     - -251.0 before repair
     - 0 (first route)
     - not run
     - not read
   * - s8's placement with the channels' clock roots and gates at their mouths (s10, side build)
     - b3786e0 (gates moved by the tree builder)
     - subbank
     - global route, first route only
     - -1024.3
     - -33,414
     - -102.4
     - 0
     - not run
     - not read
   * - s10 with the clock gates held in place (s10b, side build)
     - b3786e0
     - subbank
     - global route, first route only
     - -689.5
     - -18,769
     - -29.8
     - 0
     - not run
     - not read
   * - s10b with the beat select chain (s13)
     - efbd130
     - subbank
     - global route, first route
     - -218.1
     - -1,582
     - -7.6
     - 0
     - not run
     - not read
   * - s13 after the repair at global route and the second global route
     - efbd130
     - subbank
     - global route
     - -196.2
     - -386
     - -10.6
     - 0
     - not run
     - not read
   * - top with the grid of c173735 and the mesh station of e069f5b, on the release run's sub-bank views (t6)
     - 4c5b83d
     - bank
     - global route
     - -6.9
     - -12
     - +6.1
     - 0
     - not run
     - not read
   * - s13 detailed route
     - efbd130
     - subbank
     - detailed route, stopped after 23 of 30 iterations (110 markers)
     - not read
     - not read
     - not read
     - 0
     - 110
     - not read
   * - t6 detailed route
     - 4c5b83d
     - bank
     - detailed route, stopped in its first pass after 50 min for lack of session time
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
   * - release capacity at global route (s14)
     - 05d375d
     - subbank
     - global route, stopped in setup repair
     - -942.7
     - -25,762
     - -36.7 (first route)
     - 0
     - not run
     - not read
   * - horizontal capacity at global route (s16)
     - ea02e53
     - subbank
     - global route, stopped in setup repair
     - -1,761.9
     - -3,482
     - -28.6 (first route)
     - 0
     - not run
     - not read
   * - scan chain ends of c92b80e (s15)
     - ea02e53
     - subbank
     - global route
     - -72.7
     - -145
     - +2.8
     - 0
     - not run
     - not read
   * - s15 detailed route, ended at 10 iterations
     - ea02e53
     - subbank
     - detailed route (flow's extraction, before the ECO)
     - -37.9
     - -78
     - -6.6
     - 0
     - 246
     - not read
   * - t6's detailed route again (t6, second attempt)
     - 4c5b83d
     - bank
     - detailed route, stopped at 30% of its first pass after 85 min
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read

   * - extra straps cut to their spans (s20)
     - 6dfb830
     - subbank
     - global route
     - -0.8
     - -1
     - -3.2
     - 0
     - not run
     - not read
   * - s20 detailed route
     - 6dfb830
     - subbank
     - detailed route, stopped in its tenth iteration (75 markers after the eighth and ninth)
     - not read
     - not read
     - not read
     - 0
     - 75
     - not read
   * - s20's global route, route ended at 7 iterations (s20b)
     - 6dfb830
     - subbank
     - detailed route (flow's extraction, before the ECO)
     - 0.0 (met)
     - 0
     - -3.0
     - 0
     - 98
     - not read
   * - top on run s15's sub-bank views (t8)
     - 6dfb830
     - bank
     - global route
     - -6.1
     - -10
     - +6.5
     - 0
     - not run
     - not read
   * - t8 detailed route
     - 6dfb830
     - bank
     - detailed route, stopped in its fourth pass at the end of the session (7,563 markers after the third)
     - not read
     - not read
     - not read
     - 0
     - 7,563
     - not read
   * - corner boxes over the macros (s21)
     - c22f80d, acf2a97
     - subbank
     - global route, failed on overflow
     - -83.7
     - -109
     - -1.5
     - 15
     - not run
     - not read
   * - corner boxes beside the macros (s21b)
     - 07c42bd
     - subbank
     - global route, failed on overflow
     - -507.1
     - -4,061
     - -17.4
     - 125
     - not run
     - not read
   * - second ECO round on s20c (s20x)
     - 940aba8
     - subbank
     - ECO route (flow's extraction before it)
     - 0.0 (met)
     - 0
     - -3.0
     - 0
     - 28
     - not read
   * - third ECO round on s20x
     - 940aba8
     - subbank
     - ECO route
     - 0.0 (met)
     - 0
     - -2.8
     - 0
     - 85
     - not read
   * - top at density 0.45 on run s20c's views (t9)
     - ad27c61
     - bank
     - global route
     - 0.0 (met)
     - 0
     - +8.0
     - 0
     - not run
     - not read
   * - t9 detailed route
     - ad27c61
     - bank
     - detailed route, 11 iterations in 181 min
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - sub-bank from an empty build folder (s22)
     - 3e1c2b6
     - subbank
     - global route
     - -0.8
     - -1
     - -3.2
     - 0
     - not run
     - not read
   * - s22 detailed route
     - 3e1c2b6
     - subbank
     - detailed route, 9 passes
     - not read
     - not read
     - not read
     - 0
     - 75
     - not read
   * - s22 ECO, first round
     - c3fb30c
     - subbank
     - ECO route (flow's extraction before it)
     - 0.0 (met)
     - 0
     - -3.0
     - 0
     - 12
     - not read
   * - s22 ECO, second round
     - 4c3cf86
     - subbank
     - ECO route, 9 passes
     - not read
     - not read
     - not read
     - 0
     - 11
     - not read
   * - s22 sign-off
     - 4c3cf86
     - subbank
     - sign-off, FAIL (hold)
     - +15.9
     - 0
     - -3.3 (FF)
     - 0
     - 11
     - 3,552
   * - top on s22's clock tree views (t10)
     - 3e1c2b6
     - bank
     - placement, stopped on RSZ-3006
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - output spine buffers open to repair (t11)
     - 7b12406
     - bank
     - clock tree, stopped on ODB-0372
     - -160.3 (placement)
     - -366
     - +13.6
     - not run
     - not run
     - not read
   * - loads of outputs moved to their drivers (t12)
     - 9626e13
     - bank
     - global route (views of a placed sub-bank)
     - -12.1
     - -57
     - +1.8
     - 0
     - not run
     - not read
   * - t12 detailed route
     - 9626e13
     - bank
     - detailed route, 14 passes in 178 min
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - top ECO, first round (t13)
     - 5be5e57
     - bank
     - ECO route, 9 passes in 157 min (views of a placed sub-bank)
     - -29.0 (flow's estimate)
     - -204
     - +10.0
     - 0
     - 0
     - not read
   * - t13 sign-off, on s22's final views
     - 5be5e57
     - bank
     - sign-off, stopped before drc, routing, LVS and IR; macros failed
     - -7.5 (outputs -9.3)
     - -26
     - -6.7 (SS), -2.6 (FF)
     - 0
     - not read
     - not read
   * - s23, make from an empty build folder
     - 0fd70e2
     - subbank
     - GDS, signoff FAIL (drc)
     - +14.5
     - 0
     - -3.0 (FF)
     - 0
     - 42
     - 3,552
   * - t14, t12 again on views of s23's clock tree database
     - 0fd70e2
     - bank
     - detailed route, 14 passes in 93 min
     - -12.1
     - -57
     - +1.8
     - 0
     - 0
     - not read
   * - t15, on s23's final views
     - 0fd70e2
     - bank
     - GDS after two ECO rounds, signoff FAIL (macros, clocks and record; drc, slack, electrical and levels open)
     - -57.3
     - -336
     - +8.0
     - 0
     - 2 (inside u_subbank1)
     - 4,540.7
   * - t17, t15 with the crossing stage and a third ECO round
     - c1d6fee
     - bank
     - GDS, SIGNOFF OPEN (drc, slack, electrical, levels)
     - -6.4
     - -23
     - +10.0
     - 0
     - 2 (inside u_subbank1)
     - 4,540.8
   * - t16, sub-bank side strips closed (trial, not kept)
     - cd69d8f and a floorplan change
     - bank
     - global route
     - -3.2
     - -10
     - +3.4
     - 0
     - not run
     - not read
   * - t16b, strips and M3 in the channels closed (trial, not kept)
     - d8cd549 and a floorplan change
     - bank
     - global route
     - -1.5
     - -2
     - +8.6
     - 0
     - not run
     - not read
   * - s24, s23 again from an empty build folder
     - dbcea51
     - subbank
     - GDS and views, then sign-off's drc alone with --seed 1, OPEN
     - 0.0 (met, the flow's extraction)
     - 0
     - -2.5 (FF, the flow's extraction)
     - 0
     - 42, and 6 M3 gaps under 18 nm and 2 of M4.AUX.3 in the GDS
     - 3,552

Records
-------

- `Status of the design <status.rst>`_
- `First synthesis and the corrector count <synthesis-first-counts.rst>`_
- `Corrector flag path and bench elaboration time <ecc-flag-table.rst>`_
- `Sub-bank and top placement <placement-first.rst>`_
- `First pass through the clock tree and routing <clock-route-first.rst>`_
- `Channel tracks, the line clock and the ECO stage <channel-tracks.rst>`_
- `Top detailed route and the first pass of both levels <top-route-first.rst>`_
- `Line-clock gate per side and the top's sub-bank clock feed <line-clock-split.rst>`_
- `Top clock feed, repair at global route and a hold ECO for the sub-bank <top-clock-feed.rst>`_
- `Top ECO, the spine's M5 straps and the first release run <top-eco.rst>`_
- `Release run: make signoff from end to end <release-signoff.rst>`_
- `Top ECO with a full detailed route <top-eco-reroute.rst>`_
- `Parasitic estimates against sign-off's extraction <parasitic-correlation.rst>`_
- `Top floorplan: mesh station, south crossing and the spine's power stacks <top-mesh-crossing.rst>`_
- `The top's own IR drop with the sub-banks' current at their vias <top-ir-spread.rst>`_
- `Sub-bank clock skew after the clock tree <subbank-clock-skew.rst>`_
- `Sub-bank read path: register copies and the corrector split <subbank-read-path.rst>`_
- `Sub-bank routing capacity and the detailed route <subbank-route-capacity.rst>`_
- `Register file faults, boundary hold and the clock pins' skew <register-file-and-boundary-hold.rst>`_
- `Sub-bank metal gaps at short edges <subbank-short-edges.rst>`_
