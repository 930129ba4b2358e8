Eco route of new cells on the routed database (eco-route)
=========================================================

New cells on a routed database need their nets routed, and OpenROAD's ``detailed_route`` has no
incremental mode: run ``eco4`` (``runs/eco-p4c.rst``) spent 20 minutes in pin access over the
whole design and stopped at 20% of its first pass with 43.5 GB. The eco route
(``flow/eco_route.tcl``, sourced by ``flow/eco_cells.tcl`` after ``global_route
-end_incremental``) routes only the nets without wires and writes every other wire back exactly
as it was.

Method
------

``scripts/eco_route_scratch.py`` gathers the nets to route into windows: nets whose global routes
overlap share a window, the bounding box of their guides and a margin of 6 um. Each window is
routed by an OpenROAD session of its own, one thread each and four at a time, on a copy of the
database cut down to it:

- the die and the global routing grid are cut to the window;
- cells more than the margin away from the window's guides are removed, and the cells left keep
  only their pins on the window's nets, so that pin access covers those pins alone;
- every other signal net is made special, with its wires within the margin as special wires, and
  the supply shapes outside are removed. ``detailed_route`` takes special wires for fixed shapes
  and routes only the regular nets;
- a window that overlaps one routed before it takes that one's new wires as fixed shapes.

``detailed_route -single_step_dr`` then prepares the router, and ``drt::step_dr`` runs its first
pass once and then the passes of its own schedule that work around markers only, until no marker
is left or the count has not fallen for three passes. The router's own schedule repeats the
first pass, which rips up and routes again in every tile of the die, three times. Every routed
shape must lie 2 um inside the region whose shapes the session kept, since the router did not
see what lies beyond.

A new cell can stand under a kept wire. A kept wire on the same layer as a new cell's pin or
blockage is routed again from the start, since the router takes both for fixed shapes and would
not report the short. A kept wire that only blocks the router's access to a new pin shows as a
marker between it and a routed net: the window is routed again in a second round, with that
kept net as well. Three rounds are allowed.

The routed wires are written as the calls of the wire encoder that rebuild them and replayed into
the flow's database. ``scripts/eco_route_compare.py`` then compares the database before and after
net by net: every net outside the routed list must have exactly the same segments, vias and
patches, and every supply net the same special wires. The stage stops on any difference, on a
marker left by the router, and on a window whose session fails twice.

Test case
---------

``scripts/eco_route_case.tcl`` on a copy of run ``eco5``'s ``5_2_route.odb`` (164,628 cells,
157,525 nets, the router's database of ``full-p4c``), 76 s and 2.7 GB at 4 threads:

.. code-block:: text

   ECO_CASE_IN=build/h_ecoroute/base.odb ECO_CASE_OUT=build/h_ecoroute/case/case.odb \
     openroad -exit -threads 4 scripts/eco_route_case.tcl

It inserts 28 hold buffers (``BUFx2_ASAP7_75t_R``) on scan inputs spread over the chains and 12
buffers (``BUFx4f_ASAP7_75t_R``) that take the farther half of the loads of the 12 largest scan
enable nets, legalizes them with every other cell held (largest move 1.2 um), removes the wires of
the 80 nets whose pins changed and routes them globally (``global_route -start_incremental`` and
``-end_incremental``), as ``flow/eco_cells.tcl`` does.

Run eco-route
-------------

The eco route on the test case with the committed scripts, 4 sessions of one thread at a time.
``scripts/eco_route_run.tcl`` stands in for the flow session: it reads the database, sources
``flow/eco_route.tcl``, runs ``check_antennas`` and writes the result.

.. code-block:: text

   ECO_ROUTE_RUN_IN=build/h_ecoroute/case/case.odb ECO_ROUTE_RUN_OUT=<results>/final.odb \
     RESULTS_DIR=<results> REPORTS_DIR=<reports> OPENROAD_EXE=openroad NUM_CORES=4 \
     /usr/bin/time -v openroad -exit scripts/eco_route_run.tcl

.. code-block:: text

   eco_route: 80 nets to route, 41 new cells, 0 kept nets on their pins routed again (54 s)
   eco_route: round 1: 80 nets in 31 windows, the largest 1874 um2 (57 s)
   eco_route: round 1: 14 markers in 6 windows, 6 kept nets in them (1210 s)
   eco_route: round 2: 28 nets in 6 windows, the largest 1583 um2 (1271 s)
   eco_route: round 2: 0 markers in 0 windows, 0 kept nets in them (1809 s)
   eco_route: 86 nets routed (6 of them kept nets routed again), 31 windows, no marker (1809 s)
   eco_route_compare: 157479 nets compared, 0 changed; 86 of 86 routed nets have wires
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - nets routed
     - 86: the 80 changed nets and 6 kept nets (below)
   * - windows
     - 31 in round 1 (13,179 um2, 21% of the die, the largest 1,874 um2), 6 in round 2 (5,141 um2)
   * - window sessions
     - round 1: 16 to 728 s each, median 48 s, 3,686 s in all; round 2: 36 to 535 s; 491 to 3,168
       cells and 6,009 to 49,092 special shapes a window
   * - routing time
     - 30 min 9 s (plan 54 s, round 1 19 min, round 2 10 min), load average 5 to 7 on 15 cores
   * - whole run
     - 37 min 53 s, with the write-back, the comparison (two databases written and read) and the
       antenna check
   * - peak memory
     - 11.9 GB, the sum over every process of the run sampled every 2 s; the largest window session
       measured alone (window 17 of round 1) 3.45 GB
   * - router markers left
     - 0 (``5_3_eco_drc.rpt`` is empty)
   * - antennas
     - 0 net and 0 pin violations

An earlier run of the same scripts, before a fix to the write-back, routed exactly the same wires
(the wire files are byte for byte equal); the layout rule check and the decoding below were run
on its result.

The 6 kept nets routed again are ``_011464_``, ``_028733_``, ``net23644``, ``net29180``,
``net31098`` and the clock leaf net ``clknet_3_4__leaf_u_rr.u_array.g_group[27].group_clk``. In
round 1 their M2 wires met routed nets in 14 M2 markers (short, spacing and end-of-line) that
outlasted three passes; routed with them, round 2 ended clean. No kept wire lay on a new cell's
own pin or blockage.

What was compared
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - every net not routed, before and after the eco route (``scripts/eco_route_compare.py``, in
       the stage)
     - 157,479 nets compared, 0 changed; 86 of 86 routed nets have wires
   * - the same against the database before the eco (``5_2_route.odb`` of ``eco5``)
     - 157,479 nets compared, 0 changed (1 min 10 s, 0.87 GB)
   * - the same with the wire of one kept net (``_000007_``) removed
     - ``changed: _000007_``, exit status 1
   * - routed wires in the flow's database against the router's output, decoded again
     - identical, 23,350 lines
   * - layout rules with the router's own checker (``scripts/eco_route_drc.tcl``,
       ``drt::check_drc``) in the 31 windows, before the eco and after it
     - 409 markers before, 394 after; none new, 15 gone (on the scan enable nets ``net31131``
       and ``net31143``, which the eco split and routed again)
   * - ``tests/cases/eco_route/selftest.sh`` (small databases of four buffers)
     - 6 of 6: passes the database where only the routed net gained a wire, fails a moved via
       stack, an added patch, an unrouted net, a changed supply rail and a routed net that
       differs from its session's copy

Of the 409 markers before the eco, 369 name one net only (end-of-line keep-out, spacing and
minimum width, mostly on M2 and M3) and 40 two nets (mostly corner spacing). ``drt::check_drc`` reports them
on the database whose router ended with no violation and which passed the sign-off routing
check; they were not looked into. The checker's memory grows with every box
(8.2 GB for 5 boxes), so it ran 5 boxes a session.

What was tried and failed
-------------------------

.. list-table::
   :header-rows: 1

   * - approach
     - result
   * - ``detailed_route`` on the eco's database with every wire in place (``eco4``). Nets with wires
       make the router's first three passes keep those wires, but the passes still visit every tile
       with every net in it
     - pin access 17 min over 103,152 groups, the first pass at 20% after 12 min with 43.5 GB;
       stopped
   * - one session on the whole die, every other net special with its wires (those within 20 um
       of the guides, 134,181 nets)
     - pin access 6 min 16 s (58,713 groups), first pass 8 min at 10.9 GB with 457 markers; the
       second pass covers every tile again. Stopped in it
   * - one session on the whole die, cells and wires more than 6 um from the guides removed, other
       pins taken off their nets
     - pin access 1 min 52 s (17,675 groups), first pass 5 min 29 s at 10.3 GB: the empty tiles
       cost most of the pass. Stopped in the second pass
   * - windows merged while their boxes with the margin overlap
     - one window of 295 x 175 um, the whole die in effect
   * - the router's own schedule in a window
     - three full passes: 216 s for window 13, against 141 s with one full pass and passes around
       the markers
   * - every kept wire of a window in one special net
     - 1,961 s for window 13, against 216 s: the checker works net by net over each net's shapes
   * - reading the ``.odb`` in the routing sessions
     - worked; the crash seen from the ``.odb`` on sky130 did not occur
   * - each blocked window routed on to 64 passes
     - three windows held 1 to 5 markers for 10 to 20 passes at up to 90 s each; the blocking kept
       nets are now routed again in a further round instead
   * - write-back with ``addPoint x y ext 0`` for a point with an extension
     - Tcl finds no overload with the property argument; ``addPoint x y ext`` takes the extension

Open
----

- The time, 30 minutes of routing for 40 cells, comes from the first pass over each
  window and the passes around stubborn markers. A smaller margin would shrink the windows; it
  was not tried, and a route that reaches the edge of its region stops the stage.
- 6 kept nets were routed again. Legalizing the new cells where no M2 wire covers their pins
  would keep them; it was not done.
- The sessions need memory beyond the flow's own: while another run held 48 GB, the kernel
  stopped two window sessions of an attempt (signal 9, 7.3 GB in all); a session that ends on a
  signal is started once more, and a second one stops the stage.
- ``flow/eco_cells.tcl`` now sources the eco route, but the whole stage (``PBCH_ECO_NEW_CELLS =
  1``) has not been run, since it needs the eco's extraction and timing of ``eco5``. No routed
  net of the case had a non-default rule or a via made by the router; both are written back but
  were not exercised.
- ``tests/cases/eco_route/selftest.sh`` is not part of ``make ci``.
