Sub-bank routing capacity and the detailed route
================================================

Run s13's detailed route did not converge. After the 21st of its 30
iterations it still held 112 markers, and each later iteration took 10 to 17
minutes with the CPU time equal to the elapsed time, so one worker was
grinding on a few regions while the others waited. Its last marker table
(iteration 23) spread the 110 markers over every layer from M2 to M5, with
M4 spacing (17) and end-of-line keep-out (15) on M4 the largest groups. The
release run's sub-bank, routed with more capacity kept back at global route
and no repair there, had come down to 10 markers by its seventh iteration.

The global route stage keeps back 15% of M2 and M4 and 5% of M3 and M5
(``routing_adjustments`` in ``flow/subbank/setup.tcl``). Two runs tested
whether more capacity kept back at global route would let the detailed route
converge without costing the read path its timing. Both started from s13's
grid stage and changed only that setting, s14 on the flow of ``05d375d`` and
s16 on that of ``ea02e53``, whose stages up to global route differ from it
only in comments.

Capacity tests
--------------

s14 went back to the release run's setting, 25% on M2 and M4 and 10% on M3
and M5. s16 kept 25% on the horizontal layers only, since the stuck markers
lay mostly on M4, where the macros' pins are, and kept the channels'
vertical tracks at 5%. Both first global routes had no overflow, but the
repair then met full channels::

  s14  groute: before repair setup -278.6 ps, hold -36.7 ps
       [INFO RSZ-0038] Inserted 731 buffers in 422 nets.
       0* | ... | -1007.477 |   -27048.0 |   -12284.4 |     62 | beat_data\[65\]$_DFF_P_/D
  s16  groute: before repair setup -241.6 ps, hold -28.6 ps
       [INFO RSZ-0038] Inserted 592 buffers in 355 nets.
       0* | ... | -1775.112 |    -4004.3 |   -12416.2 |     36 | corrector\[0\].u_corrector.line\[553\]$_DFF_P_/D

The slew repair's buffers are routed again one net at a time, and with less
capacity to take them the router laid them on detours. In s14 the slew repair
alone ran for about 40 minutes, where s13's whole stage took 21. Its first
setup pass reached -942.7 ps, and s16's -1761.9 ps, so both were stopped in
their setup repair, before any detailed route. This repeats what
``5c1dafa`` found with the older read path: at the release run's capacity the
repair at global route does not work on this layout.

.. list-table:: Global route stage by capacity kept back
   :header-rows: 1

   * - Run
     - M2, M4 / M3, M5
     - First route WNS (ps)
     - First route hold (ps)
     - Wire length (um)
     - After the slew repair (ps)
     - Result
   * - s15
     - 0.15 / 0.05
     - -249.3
     - -31.3
     - 563,018
     - not read
     - -72.7 ps after the stage, 20 min
   * - s14
     - 0.25 / 0.10
     - -278.6
     - -36.7
     - 582,398
     - -1007.5
     - stopped in setup repair at -942.7 ps
   * - s16
     - 0.25 / 0.05
     - -241.6
     - -28.6
     - 570,513
     - -1775.1
     - stopped in setup repair at -1761.9 ps

The committed capacity therefore stays.

Run s15
-------

s15 is the committed flow of ``ea02e53``, with the scan chains' ends of
``c92b80e``, placed again from s13's grid stage at 8 threads. Its global route stage took 20
minutes. The slew repair inserted 612 buffers on 362 nets and hold repair 3
buffers, and the second route from scratch read::

  global route overflow: 0 in 0 gcells
  wns max -72.66
  tns max -145.02
  worst slack min 2.75

The worst path is the one of s13, from corrector 1's syndrome into
``beat_data[91]``, with 164.5 ps on one wire between repair buffers
(``wire8612`` to ``wire6411``), where s13 had 351 ps.
