End-of-line keep-outs on M2 in the first routing pass (drt-probe)
=================================================================

The first pass of detailed routing in full-a1 ended with 12,903 ``eolKeepOut`` markers on M2, the
largest class of its 34,822 (Closure run of the base revision, section "Detailed routing"). This
probe routes two 30 x 30 um windows of that run's global-routed database (the copy in
``build/a1e``) and finds where the markers come from without routing the whole design.

Method
------

Each window is cut from ``5_1_grt.odb`` by ``scripts/drt_probe/cut.py``. Cells lying wholly inside the
window are kept and all others removed. Every net that has a pin outside gets a block pin, the
supply shapes are clipped to the window, and the die and core are set to it. The original guides
run out of the window, so ``scripts/drt_probe/grt.tcl`` places the block pins (``place_pins``, M4 and
M5), runs pin access and routes the window again with the layer adjustments of
``flow/route_pre.tcl`` (M2 0.50, M3 0.35, M4 to M7 0.15). ``scripts/drt_probe/drt1.tcl`` then runs
``detailed_route -single_step_dr`` and a single ``drt::step_dr 7 0 3 8 0 8 0.95 1 1``, which is
the router's own first pass, with 6 threads. Markers are counted from ``-output_drc``. A marker
counts as inner when it lies at least 2 um inside the window, away from the block pins.

The scripts run in a scratch folder that holds a copy of ``5_1_grt.odb``:

.. code-block:: text

   cd SCRATCH   (with 5_1_grt.odb copied in; P is the checkout's scripts/drt_probe)
   WINDOW="140 20 170 50" TARGET=w1_cut.odb openroad -python -exit $P/cut.py
   CUT=w1_cut.odb OUT=w1_grt openroad -exit $P/grt.tcl
   GRT=w1_grt.odb OUT=w1_p0 openroad -exit $P/drt1.tcl
   ODB=w1_p0.odb DRC=w1_p0.drc openroad -python -exit $P/where.py
   python3 $P/count.py w1_p0.drc 140 20 170 50

The changes below set ``FIRST_PASS`` (the arguments of ``drt::step_dr``) or ``DRT_OPTIONS``
(arguments of ``detailed_route``) for ``drt1.tcl``, or set ``M2_ADJUSTMENT`` (0.80) for ``grt.tcl``.
The second pass ran the router's own schedule with ``drt.tcl`` (``-droute_end_iter 1``).

.. list-table::
   :header-rows: 1

   * - Window
     - Area (um)
     - Cells
     - Nets inside
     - Nets with a block pin
     - Note
   * - W1
     - x 140 to 170, y 20 to 50
     - 3,412
     - 3,067
     - 614
     - densest placement, 64% cell area
   * - W2
     - x 220 to 250, y 20 to 50
     - 3,921
     - 3,269
     - 1,111
     - most decoder cells (``u_dec``) by name

The first pass of W1 reproduces the full run's proportions:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 663.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      8      0     16      0      8      0      0
   EOL                  0     20      0      0      0      0      0      0      0      0
   Metal Spacing        0     12     23      0     12      0     12      0      4      0
   Recheck              2    118     83      0     21      0      5      0      5      2
   Short                0     18      3      2     22      4     27      0     13      0
   eolKeepOut           0    198      0      0     25      0      0      0      0      0
   [INFO DRT-0267] cpu time = 00:05:38, elapsed time = 00:01:10, memory = 1391.03 (MB), peak = 2058.70 (MB)

W2 gave 870 markers with 216 ``eolKeepOut`` on M2, again the largest class.

Where the markers are
---------------------

Every keep-out is reported three times, as one marker over the overlap and two of zero height on
its top and bottom edges (132 of the 198 in W1):

.. code-block:: text

   violation type: Lef58EolKeepOut
   	srcs: net:_028489_ net:net20634
   	bbox = (140.3330, 30.1140) - (140.3590, 30.1320) on Layer M2
   	bbox = (140.3330, 30.1140) - (140.3590, 30.1140) on Layer M2
   	bbox = (140.3330, 30.1320) - (140.3590, 30.1320) on Layer M2

W1 therefore has 66 sites and W2 has 72. If the full run counts the same way, its 12,903 markers
are about 4,300 sites, fewer than its 6,221 ``Recheck`` markers on M2.

``scripts/drt_probe/where.py`` looks up the shapes of both nets at each site in the routed window and
the cell pin under each V1 via:

.. list-table::
   :header-rows: 1

   * - Site
     - W1
     - W2
   * - two pin-access vias, pins of one cell
     - 46
     - 53
   * - two pin-access vias, pins of two cells
     - 0
     - 1
   * - one pin-access via against another via, a wire or a supply rail
     - 20
     - 18
   * - all sites
     - 66
     - 72

The pairs inside one cell are almost all on three masters. AO21x1 pins A2 and B, OA211x2 pins
A1, B and C and OR3x1 pins A, B and C are input pins 94 to 130 nm tall on neighbouring gate
columns, 54 nm apart, and the two pins of a pair span the same two to four M2 tracks. The VIA12
pad is 28 nm long on M2, so two such vias on one track leave 26 nm between their ends. M2
requires 31 nm ahead of a line end narrower than 25 nm (``LEF58_EOLKEEPOUT 0.025 EXTENSION 0.0
0.0125 0.031 CORNERONLY``, and the same 31 nm as ``ENDTOEND`` in ``LEF58_SPACING``), so the
markers are real violations and no via position on a shared track can clear them. The design
holds 12,346 AO21x1, 7,764 OA211x2 and 5,292 OR3x1 instances, 16% of its 157,785 instances.

Pin access had put the two pins of each pair on different tracks, in all 46 pairs of W1 and all
53 of W2. At the first site above, the preferred access points of ``_213408_`` (AO21x1) are B at
(140.373, 30.123) and A2 at (140.319, 30.087), but the router placed A2's via at
(140.319, 30.123) on B's track, and the two nets then leave in opposite directions along it. Of
the vias at the W1 sites, 42 stand on their pin's preferred access point and 55 on another track
(W2: 43 and 75). The router is free to land on another access point of a pin, and its first pass
does not see that two vias on adjacent gate columns conflict.

Changes tried
-------------

Each change was run on W1 against the same first pass. Sites are counted after merging the three
markers of a site.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - All markers
     - eolKeepOut M2 (inner)
     - Sites
     - First pass
   * - none
     -
     - 663
     - 198 (168)
     - 66
     - 70 s, 2.06 GB
   * - route shape cost 8 to 32 in the first pass
     - does the router pay for the conflict
     - 660
     - 183 (147)
     - 61
     - 98 s, 2.09 GB
   * - ``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``
     - fewer access points per pin
     - 690
     - 171 (138)
     - 57
     - 75 s, 2.13 GB
   * - global route adjustment of M2 0.50 to 0.80
     - less M2 wiring leaving the pins
     - 642
     - 114 (93)
     - 38
     - 74 s, 2.07 GB
   * - second pass of the router's own schedule
     - how the markers are cleared
     - 143
     - 12
     - 4
     - 88 s

Four times the cost of a shape conflict moves 5 of 66 sites, so the first pass hardly prices the
conflict. Via in pin cuts the valid via access points from 2,297 to 1,340 but keeps the tracks
of these pins and nearly all sites. Taking 43% of the M2 wiring off (3,252 to 1,846
um) removes 42% of the sites, and 34 of the 38 left are still pairs inside one cell. The count
therefore follows the M2 wires that leave these pins, which also fits the full run: its M2
keep-outs fell from 16,680 (full-p4c) to 12,903 when the M2 share fell by 27%. The second pass,
which prices markers, clears 94% of them in W1 (86% in the full run, 12,903 to 1,821).

Cause
-----

The M2 end-of-line keep-outs of the first pass are mostly pairs of V1 vias that the router puts
on one M2 track on adjacent gate columns of a single cell, 54 nm apart, against the 31 nm
tip-to-tip rule. Pin access chose compatible points, and the first pass leaves them without
pricing the conflict. AO21x1, OA211x2 and OR3x1 make most of the sites. No setting of the flow
that was tried removes the class. Less M2 wiring reduces it in proportion, and M3 takes more
``Recheck`` markers in exchange (83 to 138).

How much of the later passes' time goes to this class was not measured. It does not explain the
memory. A window's first pass peaks at 2.1 GB for 3,400 cells, and the full run had reached
16.5 GB at 10% of its first pass, before any marker was counted.

Not tried
---------

- Placement padding, since the pairs lie inside one cell and padding only separates cells.
- The droute end iteration and the minimum routing layer, which do not act on the first pass
  (M1 carries pins only).
- Holding the router to the preferred access points, which this OpenROAD has no option for.
- Other masters for the three cells. The x2 sizes of AO21 and OR3 have the same input pins, so
  only a change of synthesis (for example ``DONT_USE_CELLS``) would test it.
- The original guides, replaced by a global route of each window. No constraints were read, so
  the window's global route may have treated clock nets as signals.
- A route of the whole design.

Memory of the whole design's first pass
---------------------------------------

The first pass of full-a1 (12 threads) reached 16.5 GB at 10% of its workers and 30.3 GB at 20%,
from 4.6 GB before routing, and its later passes stayed between 37 and 47 GB. To tell whether
memory follows the thread count, ``scripts/drt_probe/memory.tcl`` ran the same first pass on the
same global-routed database (the copy in ``build/a1e``) with 4 threads and was stopped at 20%:

.. code-block:: text

   threads   before routing   10% of pass 0   20% of pass 0   time to 20%
   12        4.6 GB           16.5 GB         30.3 GB         4 min 33 s    (full-a1, route log)
   4         3.0 GB           13.7 GB         28.0 GB         12 min 39 s   (this probe)

   cd SCRATCH; GRT=5_1_grt.odb THREADS=4 OUT=t4 /usr/bin/time -v openroad -exit P/memory.tcl

A third of the threads took 93% of the memory at 20%, so memory follows the work done and not
the threads. The router cuts the die into clips of 7 x 7 global-routing cells (the grid is 615 x
307 cells of 0.57 um, so 88 x 44 = 3,872 clips a pass) and runs them in batches of one colour of
a checkerboard, up to 1,024 clips each (``BATCHSIZE`` of the router, which this OpenROAD does not
expose). From the growth above, each clip keeps about 32 MB until its batch ends, which fits a
routing grid of the clip and its 2 um halo on this kit's 36 nm M2 pitch; a batch of about 970
clips then holds about 30 GB, and later batches reuse that memory without returning it. The
memory is therefore set by the design's area and the router's batch, not by the violations or
the thread count. The router's time does follow the threads (2.8 times as long to 20% with a
third of them), so the flow now runs at 14 threads by default (``NUM_CORES`` of the Makefile,
one short of the machine's 15 cores), at no cost in memory. Neither a smaller batch nor a smaller clip was tried: the first has no
setting, and the second (``drt::step_dr`` takes the clip size) would hold about a quarter less
per batch for a clip of 5 cells and change every pass's result.

The probe's scripts are in ``scripts/drt_probe``. Their logs, reports and databases are not
committed.
