Run full-q4: the four-way trunk routed
======================================

full-q4 builds revision A's tree with the four-way split of the lower trunk levels
(``runs/tree-q4.rst``) and takes it through global and detailed routing, the eco stage and
finish, to see whether the routed tree meets the 300 ps build target. It ran in a clone of
``49b7db2`` with ``PBCH_TREE_QUAD_SPAN=4`` in the environment and ``make finish NUM_CORES=14``. The
build folder started with full-a2's synthesis, floorplan and placement, whose content stamps
matched, so the flow began at the tree stage on the same placed database. The setting came from
the environment and not from the make command line, which the stamps would have covered, so that
the earlier stages stayed matched; the stamps of this build folder therefore do not record the
span, and the folder is kept apart from the project's own.

Stage times
-----------

.. code-block:: text

   stage                                   full-q4                  full-a2
   clock trees and repair                  21 min 8 s, 2.8 GB       25 min 14 s
   global route with repair                46 min 53 s, 4.5 GB      53 min 39 s
   detailed route                          1 h 33 min 57 s, 48.9 GB 1 h 39 min 5 s, 48.9 GB
   eco stage and filler cells              16 min 16 s, 5.4 GB      14 min 13 s
   final report, fill and GDS merge        about 11 min             about 12 min
   tree stage to finish                    3 h 10 min 48 s

Tree stage and global route
---------------------------

The tree stage built 174 trunk and tap buffers for ``clk`` (251 in full-a2) and sized the taps
to 265.9 ps, the gates and branch buffers to 287.4 ps and the leaves to 315.6 ps at their latest
load on the placement estimate. Its repair ended as full-a2's did:

.. code-block:: text

   worst slack max -140.90   worst slack min -33.99    (before repair; full-a2 -143.66, -40.10)
   worst slack max 19.43     worst slack min -10.62    (after repair;  full-a2  18.95, -13.95)

Global route had no overflow, with M2 at 49.38% and M3 at 40.48% (full-a2 49.41% and 40.39%)
and 1,276,717 um of wire. Its repair resized 2,291 instances and inserted 107 buffers and 1,556
hold buffers (full-a2 2,934, 89 and 1,847), and ended at +1.5 ps of setup and +20.0 ps of hold
against the 20 ps margins (full-a2 +1.4 and +20.0).

Detailed route and eco stage
----------------------------

.. code-block:: text

   pass          0        1        2      3    4    5    6
   full-q4    34,688    4,289    2,791    54    6    6    0     (26 and 34 minutes for passes 0 and 1)
   full-a2    35,328    4,287    2,811    64    4    3    3  0

Total wire length 1,025,977 um and 1,525,212 vias. The eco stage read its extraction at both
corners and closed the same kind of misses as in full-a2:

.. code-block:: text

   eco: before   worst slack max 4.69    worst slack min -5.08      (full-a2: 11.70, -7.70)
   eco: slew round 0, 8 pins over 300 ps, 7 drivers, 7 faster
   [INFO RSZ-0038] Inserted 3 buffers in 15 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco_route: 11 nets routed (0 of them kept nets routed again), 4 windows, no marker (469 s)

Setup at the eco stage is 7 ps below full-a2's, on paths outside the tree's reach (the eco's
setup round found no failing path).

The routed tree
---------------

The own clock check on the final database with the flow's extraction (``CHECK_SPEF`` of
``6_final.spef``, SS, no derate):

.. code-block:: text

   clk: 14044 sinks (11 macro), insertion 247.4 to 287.3 ps, skew 39.9 ps, from clk
   ring_clk: 425 sinks (0 macro), insertion 102.1 to 116.5 ps, skew 14.4 ps, from ring_clk
   check_clock_tree: PASS clk insertion 287.3 ps skew 39.9 ps over 14044 sinks, ...

against 277.0 to 316.0 ps with 39.0 ps of skew in full-a2 by the same check. The tree meets the
build targets of 300 ps and 60 ps. The arrival by level (``make clock-levels``) shows where the
29 ps went. Both trees reach the outputs of depth 2 at 124.5 ps. From there full-a2's four binary
levels take 92.7 ps to the latest tap input, and full-q4's two four-way levels 61.0 ps, of which
the taps give back 4 ps to their heavier loads.

.. code-block:: text

   level                   cells  earliest      mean    latest      cell      wire
   pin buffer                  1      25.9      25.9      25.9      19.8       0.0
   trunk, depth 0              1      63.1      63.1      63.1      26.3      10.8
   trunk, depth 1              2      97.6      97.9      98.2      25.2       9.6
   trunk, depth 2              4     122.4     123.4     124.4      21.6       4.0
   trunk, depth 3              8     149.8     152.0     154.4      23.6       5.0
   trunk, depth 4             32     175.6     180.8     185.4      22.5       6.3
   tap                       126     200.6     212.8     222.5      29.0       2.4
   branch buffer              61     224.1     239.0     249.4      23.6       2.2
   clock gate                673     219.8     240.6     253.4      21.7       4.4
   leaf                      903     247.2     264.6     281.9      23.5       0.5
   sink pins               14044     247.4     267.6     287.3

Sign-off
--------

``signoff run signoff/pbch.toml -D results=... -j 14 --out build/signoff_q4``, without
``--record`` so that the project's records stay those of full-a2, 41 minutes and 20.8 GB, alone
but for the own checks (``scripts/own_checks.sh``, pinned to two cores):

.. code-block:: text

   SIGNOFF PASS pbch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figure               full-q4      full-a2 (signoff-a3)
   setup at SS          +7.2 ps      +17.4 ps   (u_dec.u_seq.op_stage_hot[4] to u_dec.landing_b[218])
   hold, worst          +9.1 ps      +11.6 ps   (FF)
   clock slew at TT     38.3 ps      52.1 ps
   clk port skew        17.7 ps      11.4 ps
   power (TT)           56.97 mW     57.71 mW   (clock network 4.25 against 4.97 mW)
   static drop          1.30%        1.31%
   cell area            19,771.8     19,837.1 um2
   wire length          1,025,995    1,027,122 um

   utilization_start  45.56%        utilization_final  40.94%
   slvt               10.16% of 150,477 cells
   clock_tree         clk insertion 287.3 ps, skew 39.9 ps; ring_clk 116.5 ps, skew 14.4 ps
   scan_shift         16 chains pass         fourstate  pass

The worst setup path is of the same family as full-a2's and lies outside the leaf loop. Its
slack of +7.2 ps is 10 ps below full-a2's, which the eco stage's reading (+4.7 against +11.7 ps)
had already shown; it follows the routing of those paths and not the tree. The leaf loop's
slack (``scripts/closure_slack.tcl``) was not read on this database.

Revisions B and C start from revision A's final database, and the README's figures, the
integration notes and releases 1.0 and 1.1 describe the binary trunk of full-a2. full-q4 is
therefore not revision A until A is built with the four-way split by ``make signoff`` and B and C
are rebuilt on it. Run full-a3 then took its tree stage again at the new default, with the same
database, and kept its global and detailed routes (``runs/full-a3.rst``).
