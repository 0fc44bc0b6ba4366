The top's own IR analysis with the sub-banks' current at their vias
===================================================================

Sign-off 1.6d's ir check gives run ``pdb6`` 10.37% on VDD and 12.12% on VSS
against the top's 2.5% share. Its files show each sub-bank as one terminal
at the instance's centre (``u_subbank0`` at (106.2, 99.7) um), and its
current file shows the current leaving the middle of each of the sub-bank's
M5 straps at that height (3.85 mA on ``u_subbank0``'s strap at x 106.2 um,
2.67 mA down and 1.19 mA up). The figure therefore follows the distance
from those middles to the top's via stacks, and not the sub-bank's loads.
The project's analysis of the top draws each sub-bank's current where the
sub-bank draws it.

Method
------

``checks/ir_spread.tcl`` runs psm on sign-off's copy of ``pdb6`` (the same
file as ``build/bank/6_final.odb``) with the same inputs as sign-off: the
top's 165,304 instances at the workload power of sign-off's power run
(34.9 mW), 0.7 V at the typical corner, the 30 M9 pins of each rail as
sources, and M7's 0.401 ohm/sq for M8 and M9, which the kit does not state.
The sub-banks' straps are taken off the instances and kept as wires of the
nets, and a small load is placed on the strap at each M4 to M5 via of the
sub-bank's sign-off IR run, 9,801 on VDD and 9,723 on VSS per sub-bank.
Each load draws its via's current from that run's current file, 146.53 mA
in all (102.57 mW, so 650.4 mW for the bank as in sign-off). The loads'
masters are read from a LEF file, since psm stopped with signal 11 in
``dbNetwork::libertyCell`` on a master made with odb calls alone.
``checks/ir_split.tcl`` runs it, prints it below sign-off's sum and fails
when either of the top's figures is over 2.5%.

With the sub-bank's 102.6 mW put back on the instance, the same setup gave
sign-off's figures exactly (10.37% with 72.6 mV at ``u_subbank0``, and
12.12% with 84.8 mV at ``u_subbank1``), so only the attachment differs
between the two.

Results
-------

``THREADS=3 tclsh checks/ir_split.tcl``, with ``BUILD`` at a side build of
run pdb6's top and ``SIGNOFF_DIR`` at that run's sign-off folder, took
7 min 26 s for the four analyses and ended with ``IR SPLIT FAIL (4)``::

  rail      own cells (%)  with subs (%)    + sub (%)  result
  at most             2.5            2.5          3.0
  VDD                2.90          18.99        20.03  FAIL
  VSS                2.95          26.14        27.18  FAIL

  VDD own cells alone: 20.3 mV at subbank_clk_trunk_1 (286.4160, 217.3500)
  VDD with sub-banks: 133.0 mV at ir_load_u_subbank3_VDD_5441 (122.4120, 421.4970), own cells 20.3 mV at subbank_clk_trunk_1 (286.4160, 217.3500)

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off, one node per sub-bank
     - Top cells alone
     - Sub-banks at their vias
   * - VDD
     - 10.37% (72.6 mV)
     - 2.90% (20.3 mV)
     - 18.99% (133.0 mV)
   * - VSS
     - 12.12% (84.8 mV)
     - 2.95% (20.7 mV)
     - 26.14% (183.0 mV)

The top's cells alone miss in the spine's centre, on VDD at a clock buffer
as in the release run. The sub-banks' load does not raise them
(20.3 mV on VDD and 20.7 mV on VSS either way).

Cause
-----

Every sub-bank's worst load is at the end of a strap on the bank's outer edge,
2.4 um into the sub-bank. There the strap is fed from one side only. The top's
outermost stack stands about 20 um (VSS 23 um) from that end in the upper row
and about 16 um (VSS 13 um) in the lower row, whose worst loads read 88.9 mV
on VDD and 63.0 mV on VSS. On ``u_subbank3``'s strap at x 122.4 um (15.4 mA in
all), the 26 vias beyond the last stack draw 3.19 mA, which gives 123.6 mV
along the strap's 3.86 ohm/um alone, of the 133.0 mV read. The drop is also
over the share between the stacks. The worst there is 91.6 mV at (559.5,
324.1) um in ``u_subbank5``, where one strap feeds a macro's supply through
vias of 0.41 mA each. Over 17.5 mV are 3,288 of 50,880 loads between the
outermost stacks and 953 of 7,926 beyond them.

The sub-bank's IR run holds its straps ideal, so a strap's drop between
the top's stacks and the sub-bank's loads is counted in neither sign-off
figure. The grid needs feed points near both ends of every strap and a
shorter feed pitch on the straps that carry the macros' supply. That change
belongs to the grid's design and was not made here.

Not covered
-----------

- Each via's current is fixed at its value with ideal straps. The
  sub-bank's M4 and lower layers, which would move some current between
  straps, are not in the top's database, so the figures are pessimistic by
  an amount that was not measured.
- All six sub-banks take the one sub-bank run that sign-off made, as
  sign-off does.
- Only the static drop at the typical corner was analysed. Current density
  was not checked.
- ``make ir-split`` was not run. The script was run directly on the
  read-only release databases, and the correlation run with the current on
  the instances was a one-off outside the repository.

Grid change
-----------

The strap's drop between the top's stacks and the sub-bank's vias is the top's
to carry, and the figures above show that a feed every 21.6 um per rail leaves
far too much of it. The loads come in two kinds. Along the data macros a strap
takes 12 to 19 mA spread over 140 um. Under the check macros (``u_check_a0``
to ``u_check_b1``), the straps at x 122.8, 128.2, 171.4 and 176.8 um of the
sub-bank take 6 to 8 mA each, most of it through 16 vias of about 0.4 mA
within 11.5 um. A 0.12 um M5 strap has 4.0 ohm/um, and the seven-row stack has
4.0 ohm (V5, V6 and V7 at 11.8, 8.2 and 8.2 ohm per cut). A model of each
strap with those values and M8 held ideal gave 113 mV on VDD at a 21.6 um feed
pitch, 39 mV at 10.8 um and 25 mV at 7.2 um, all under the check macros. At
the 5.2 um that 1.6 um straps allow at their 1.0 um spacing it gave 16 to 18
mV, and at the 2.72 um of 0.8 um straps at 0.56 um spacing 7.7 mV on VDD and
8.1 mV on VSS.

The grid now has, over each row of sub-banks, 128 M8 straps of 0.8 um at a
1.36 um step, alternating between the rails and covering the sub-bank's M5
straps from end to end (the outermost 0.73 um from each end). The north row
starts with VDD, so that VSS lies at the outer end of both rows and every
sub-bank has its stacks at the same places. The 1.6 um pairs over the rows are
gone. The south band's pair, the two pairs in the spine's margins, the two
pairs over the mesh band and the M9 straps and pins are unchanged.

The before figures come from the grid stage of the unchanged checkout and the
after figures from the changed one, both built from the same synthesized
netlist and sub-bank views (floorplan and grid, 3 min each at 3 threads).
``checks/ir_spread.tcl`` ran unchanged at 3 threads on each ``3_pdn.odb``
through a scratch folder laid out like sign-off's, with the top's cells at
0 W, since they are not yet placed there. To see the top's cells with the new
grid,
the grid of run ``t3``'s global-routed top was removed and built again with
each version of the grid script, and the same analysis ran on both. There the
cells take ``pdb6``'s power by instance name where it exists (13,773 cells,
8.6 mW) and otherwise the mean of ``pdb6``'s cells of the same master (10,380
cells, 27.4 mW), 36.0 mW in all, so these figures for the top's cells are
estimates.
``checks/ir_split.tcl`` read the results with ``IR_SPREAD_RESULTS`` and gave,
for the new grid on ``t3``'s placement::

  rail      own cells (%)  with subs (%)    + sub (%)  result
  at most             2.5            2.5          3.0
  VDD                1.46           1.78         2.82  pass
  VSS                1.42           1.72         2.76  pass

  VDD with sub-banks: 12.4 mV at ir_load_u_subbank5_VDD_6080 (559.4520, 322.3200), own cells 10.2 mV at mesh_east_in_repeater_0_52 (1.4580, 203.8500)
  VSS with sub-banks: 12.1 mV at ir_load_u_subbank2_VSS_5999 (559.2600, 112.6080), own cells 9.9 mV at mesh_east_in_repeater_0_237 (1.4580, 230.0400)

.. list-table::
   :header-rows: 1

   * - Database
     - Grid
     - Top cells alone (VDD, VSS)
     - Sub-banks at their vias (VDD, VSS)
   * - grid stage
     - before
     - not placed
     - 22.37%, 30.14% (157.0, 211.0 mV)
   * - grid stage
     - after
     - not placed
     - 1.78%, 1.72% (12.4, 12.1 mV)
   * - ``t3``, grid built again
     - before
     - 1.47%, 1.42% (10.3, 9.9 mV)
     - 22.37%, 30.14% (157.0, 211.0 mV)
   * - ``t3``, grid built again
     - after
     - 1.46%, 1.42% (10.3, 9.9 mV)
     - 1.78%, 1.72% (12.4, 12.1 mV)

Before the change the worst loads were again at the north end of
``u_subbank3``'s strap at x 122.4 um. After it, they are under the check
macros of ``u_subbank5`` and ``u_subbank2``, the east column, whose hot straps
lie 9 um (VDD) and 6 um (VSS) from the nearest M9 strap of their rail. The
strap model puts 7.7 and 8.1 mV in the straps and stacks there, so about 4 to
5 mV is in M8 and V8. The 2.9% of the top's cells in run ``pdb6`` does not
appear on the current grid, which has the two pairs over the mesh band, with
``t3``'s placement. The worst cell is then a mesh input repeater at the west
edge (10.3 mV), not a clock buffer in the spine's centre, and the new grid
leaves that figure as it was.

The grid stage gives 15,694 M5 to M8 stacks per rail instead of 2,478, every
one of seven rows and one column of cuts, and 3,990 M8 to M9 arrays per rail
instead of 630. The new stacks use the same M6 pads (0.046 by 0.522 um and
0.054 by 0.500 um) and M7 pads (0.032 by 0.522 um and 0.032 by 0.500 um) as
the existing ones, and only their M8 landing is 0.8 um high. The M8 straps
keep at least 0.06 um more than the spacing table asks. Every power shape
inside the mesh band (197.248 to 236.640 um) is the same before and after. The
seven core M5 straps per rail in the channels and at the edges now run on to
the last narrow M8 strap of the north row, outside the band. Over
``u_subbank1`` the grid's M7 shapes take the same 74 columns as before, so the
south crossing loses no track.

Not checked with the change: DRC and LVS (no GDS was written), placement,
routing and timing on the new grid, and sign-off's ir check, whose one node
per sub-bank this change does not address. About 40% of the M6 tracks over the
sub-bank rows now run into a stack pad every 5.4 um, against 5% before. Run
``t3``'s global route used 11% of M6, but no global route has run on the new
grid. The sub-bank's figure in sign-off is 1.04% against its 0.5% share,
which the top's grid cannot change.
