Sub-bank metal gaps at short edges
==================================

The kit's KLayout deck, which sign-off's drc check runs, measures M1.S.1,
M2.S.1 and M3.S.1 (18 nm) only between edges longer than 36 nm. A gap
between a wire and a short edge, such as a line end or a via landing next
to a long wire, is not measured, and on a generated layout with a 15 nm
gap of that kind on each layer the kit's deck gave no marker.
``checks/short_edges.drc`` measures every facing pair of M1, M2 or M3 edges
closer than 18 nm, whatever their lengths. Both sign-off configurations
list it under ``[decks] own`` (``dbcea51``), so sign-off's drc check runs
it, and ``checks/short_edges.sh`` runs it on a whole GDS. On the generated
cases, a 15 nm gap on each layer gives its three markers and an 18 nm gap
none.

Run ``s24``
-----------

The build folder was empty again. ``make
final-subbank views-subbank`` at ``dbcea51`` with 8 threads (run ``s24``)
repeated ``s23`` to the marker, since the sub-bank's RTL, constraints and
flow have not changed since ``0fd70e2``. The route left 14,728 markers
after its first pass and 75 after its ninth, the ECO's first round 20, and
the nine passes of its second round 5,156, 609, 442, 234, 184, 120, 120, 85
and 42. The layout holds 23,989 cells with 3,552 um2 of cell area, the
flow's final report reads setup met and -2.49 ps of hold at FF on the path
of ``s23``'s hold miss, and the port latency at SS is 252.5 ps, all as in
``s23``. The make took 5 h 2 min, against 2 h 38 min for ``s23``. Bench and
CI runs shared the machine in its first hour, and the rest of the
difference was not looked into.

``checks/short_edges.sh`` on the whole GDS of ``s24``::

  M1.S.1: 0 gaps under 18 nm
  M2.S.1: 0 gaps under 18 nm
  M3.S.1: 6 gaps under 18 nm
    at (133.625, 110.430) um in subbank
    at (133.625, 110.430) um in subbank
    at (137.673, 109.953) um in subbank
    at (139.024, 66.707) um in subbank
    at (139.024, 101.233) um in subbank
    at (139.024, 134.714) um in subbank
  SHORT EDGES FAIL /var/cache/lepidolite/build/subbank/6_final.gds: 6 gaps

``signoff run signoff/subbank.toml --only drc --seed 1`` (880 s)::

  OPEN  drc          4 of 6 items passed, 880 s
          fail own/short_edges/M3.S.1: 6 of 'M3.S.1 : two M3 edges closer than 18 nm, at any edge length' at (139.02, 134.71) in subbank, (139.02, 101.23) in subbank, (133.62, 110.43) in subbank and 3 more
          fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (133.33, 110.16) in subbank, (133.43, 110.16) in subbank; stock blocks have none
          note: the deck ran on 76 of the die's 378 windows; --seed draws others

Every gap lies on one of the M3 metal spacing markers that the ECO's
second route left and lists in its own report, the markers that sign-off's
routing check counted on ``s23`` under ``subbank:routing``. At four of the five places the gap is between a
signal and a VDD shape: at (133.62, 110.43) um, just above ``u_check_a0``'s
north-east corner (``net5629``), and on x = 139.02 um in the channel
between the two ways at y = 66.71, 101.23 and 134.71 um (``net5677``,
``_01889_`` and ``net5629``). The fifth place, at (137.67, 109.95) um, lies
between ``u_read_path.chunk_code[748]`` and ``net234``, where the route
also marks end-of-line spacing. The route's own report reads, for
example::

  violation type: Metal Spacing
  	srcs: net:_01889_ net:VDD
  	bbox = (139.0170, 101.2330) - (139.0320, 101.2340) on Layer M3

The gaps are therefore no new class of fault but route markers that the
kit's deck does not measure, and clearing the route's markers is the fix
they need. That fix has not been tried.

.. list-table:: Sign-off's drc on the sub-bank
   :header-rows: 1

   * - Item
     - ``s23``, before the own deck
     - ``s24``, ``--seed 1``
   * - windows of the kit's deck
     - 76 of 378
     - 76 of 378
   * - M4.AUX.3 (M4 may not bend)
     - 2 markers
     - the same 2 markers
   * - ``own/short_edges/M3.S.1``
     - not measured
     - 6 gaps
   * - ``checks/short_edges.sh`` on the whole GDS
     - not run
     - 6 M3 gaps, none on M1 or M2
   * - verdict
     - FAIL, no pending row for the drc markers
     - OPEN, rows ``subbank:drc`` and ``short_edges``

Not run
-------

The top was not built on ``s24``, so the top's GDS, which holds the
sub-bank six times, has not been checked for these gaps, and ``make
short-edges`` cannot run in full. The full sub-bank sign-off did not run on
``s24``, and the gate-level runs of the bench's scan shift check on the
final netlists did not run.
