===========================
Lepidolite-LLC data bank
===========================

The Lepidolite-LLC data bank is one 96 KiB, 12-way bank of a last-level cache
slice in ASAP7 at 1.125 GHz. Six hardened sub-banks of two ways each stand
around a central spine that holds the request and return crossbars, the fill
encoder, the AXI4-Lite register file and the chip's mesh link station. A
read returns its line as four corrected beats, the first eight cycles after
acceptance.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - `Data bank specification <spec.html>`_
     - levels, clocks, resets, memories, pipeline, floorplan, power, clock
       trees, scan, budgets and constraints, with the derived sizes
   * - `Bank interface specification <interface.html>`_
     - ports, transaction rules, latency, register map, error log, resets
       and the outcome where requests meet
   * - `Integration notes <integration.html>`_
     - hand-off views, pins, clocks, resets, scan, budgets and power for the
       chip team
   * - `Design review <design_review.html>`_
     - the review findings, their fixes and the tests that cover them
