Revision A from a clean checkout (full-a2)
==========================================

Run full-a2 is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=14`` started on a clean clone of
``16f7843`` with an empty build folder, the first time the committed flow ran as one command on
this RTL (``0372a3f``). Every stage ran at 14 threads; full-a1 ran at 8 threads up to the tree
stage, 10 at global route and 12 in detailed routing, and with flows of earlier commits. The
flow's stages since ``16f7843`` are stamped by content (``scripts/flow_stamps.py``), so a later
``make signoff`` on the same build folder takes up where this one stopped.

Stage times
-----------

From each stage's log (``Elapsed time`` of the flow's wrapper and ``/usr/bin/time``):

.. list-table::
   :header-rows: 1

   * - stage
     - full-a2 (14 threads)
     - peak memory
     - full-a1
   * - synthesis (Yosys)
     - 19 min 12 s
     - 3.2 GB
     - 19 min 55 s
   * - netlist to database, floorplan, macros, taps, grid
     - 2 min 0 s
     - 1.4 GB
     - 3 min 14 s
   * - global placement (3_1 to 3_3, timing- and routability-driven)
     - 18 min 47 s
     - 2.7 GB
     - 26 min 47 s
   * - port buffers, repair and setup repair (3_4)
     - 2 min 58 s
     - 1.7 GB
     - 3 min 56 s
   * - detailed placement
     - 2 min 53 s
     - 1.6 GB
     - 3 min 18 s
   * - clock trees and repair (the project's stage)
     - 25 min 14 s
     - 2.8 GB
     - about 23 min
   * - global route with repair
     - 53 min 39 s (routing 6 min, timing repair 38 min)
     - 4.5 GB
     - 60 min 3 s
   * - detailed route
     - 1 h 39 min 5 s (router 1 h 37 min)
     - 48.9 GB, with up to 7 GB in swap
     - 2 h 28 min, 48.6 GB (12 threads)
   * - eco stage (extraction, swaps, new cells and their route), filler cells
     - 14 min 13 s
     - 5.3 GB
     - 45 min 18 s, 12.2 GB (full-a1e)
   * - fill, final report, GDS merge and wire patch
     - about 12 min (final report 11 min 12 s)
     - 5.2 GB
     - 21 min 53 s (full-a1e)

Synthesis
---------

The synthesized netlist ``1_2_yosys.v`` is byte for byte that of full-a1 (137,104 cells), so the
flow's synthesis repeats exactly from a clean checkout.

Clock trees
-----------

The tree stage built the same structure as in full-a1 (1,480 ungated registers and 11 SRAM pins
and 12,553 gated registers behind 136 gates on ``clk``, 126 taps, 537 gate clones and 903 leaf
buffers), with the trunk and tap nets on the trunk rule at minimum width, which the stage now
creates itself. Slack at both corners on the placement estimate:

.. code-block:: text

   worst slack max -143.66   worst slack min -40.10    (before repair; full-a1 -142.25, -36.73)
   worst slack max 18.95     worst slack min -13.95    (after repair;  full-a1  19.25, -11.07)

Global route
------------

No overflow, and the layer use matches full-a1 (M2 49.41%, M3 40.39%, M4 24.40%, total wire
1,278,445 um against 1,276,913 um). Repair at global route:

.. code-block:: text

   [INFO RSZ-0038] Inserted 58 buffers in 35 nets.            (slew, 20% margin)
   [INFO RSZ-0099] Repairing 33 out of 672 (5.00%) violating endpoints...   (under the 20 ps margin)
       final setup row: WNS +1.354 ps
   [INFO RSZ-0051] Resized 2934 instances: 168 up, 0 up match, 0 down, 2766 VT
   [INFO RSZ-0032] Inserted 1847 hold buffers.
       final hold row: WNS +20.000 ps

Detailed route
--------------

The router ran at 14 threads on 47 GB of memory and 15 GB of swap. Its first pass took 28 minutes
against 39 in full-a1 (12 threads), and its second 38 minutes against 59. Each pass's violations,
with full-a1's:

.. code-block:: text

   pass          0        1        2      3    4    5    6    7
   full-a2    35,328    4,287    2,811    64    4    3    3    0     (28, 38, 15, 6, 2 minutes for passes 0 to 4)
   full-a1    34,822    4,463    2,644    97    7    7   ...         (38, 59, 23, 8 minutes for passes 0 to 3)

The first pass's classes are full-a1's again (M2: 12,933 end-of-line keep-outs, 6,316 recheck,
2,398 shorts, 1,954 end-of-line), so the thread count changed the time and not the routing
problem. Memory reached 45.9 GB at 90% of the first pass and 47.8 GB in the second (full-a1 38.2 and
47.5 GB), so the two more threads cost about 2 GB; swap took up to 7 GB, and the pass times
do not show it slowing the run. Total wire length 1,027,328 um and 1,530,022 vias (full-a1
1,026,314 um and 1,527,060).

Eco stage and finish
--------------------

The eco stage extracted the routed database and read it at both corners (flow's extraction):

.. code-block:: text

   eco: before   worst slack max 11.70    worst slack min -7.70     (full-a1e: 0.73, -7.74)
   eco: setup round 0, 0 cells on failing paths
   eco: slew round 0, 10 pins over 300 ps, 9 drivers, 9 faster
   eco: 3 pins over their slew limit after the eco
   [INFO RSZ-0038] Inserted 5 buffers in 19 nets.      (slew, 15% margin)
   [INFO RSZ-0032] Inserted 4 hold buffers.            (6 ps margin)
   eco_route: 15 nets routed (0 of them kept nets routed again), 3 windows, no marker (380 s)
   eco_route_compare: 152385 nets compared, 0 changed; 15 of 15 routed nets have wires

Setup at the eco stage reads +11.7 ps, against +0.7 ps in full-a1e before its swaps, so no swap
was needed. The hold miss at one scan input is the same as in full-a1e and took the same four
hold buffers. The eco route's windows were smaller than full-a1e's and took 6 minutes instead of
30. The wire patch found no shape missing from the merged GDS.

Sign-off
--------

``signoff run signoff/pbch.toml -D results=... -j 14 --record --out build/signoff_full``, 56
minutes, then ``scripts/own_checks.sh`` (the Makefile's ``signoff-a``):

.. code-block:: text

   SIGNOFF PASS pbch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item is in ``signoff-a2-items.csv``. The ``lock`` check was not applicable because the
clone had no locked limits beside it to compare with, and ``record`` wrote its 18 figures to the
clone's copy of ``runs/signoff.csv`` without comparing. Against the sign-off of full-a1e
(``signoff-a1e``):

.. code-block:: text

   figure             full-a2      full-a1e
   setup at SS        +17.4 ps     +3.6 ps     (u_dec.u_seq.op_stage_hot[5] to u_dec.landing_b[219])
   hold, worst        +11.6 ps     +6.6 ps
   power (TT)         57.71 mW     57.69 mW
   cell area          19,837.1     19,798.1 um2
   wire length        1,027,120    1,026,280 um

The own checks all pass:

.. code-block:: text

   utilization_start  45.56% (target 46 +- 1)
   utilization_final  41.07% (ceiling 70%)
   slvt               10.41% of 151,026 cells (ceiling 32%)
   clock_tree         clk insertion 316.0 ps, skew 39.0 ps over 14,044 sinks;
                      ring_clk 125.5 ps, skew 22.5 ps over 425 sinks (limits 350 and 80 ps)
   scan_shift         16 chains pass
   fourstate          pass

So ``make signoff-a`` from a clean checkout gives SIGNOFF PASS for ``pbch`` with every own check
passing, in 5 h 9 min from an empty build folder. The ``clk`` insertion is 316.0 ps against the
300 ps build target (full-a1e 309.1 ps). ``make signoff`` then went on to revisions B and C on
this database; that first session ended during their synthesis.

``make signoff`` continued (signoff-a3, eco-b4, eco-c3)
-------------------------------------------------------

The same command, ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12``, ran again in the same clone,
brought to ``1c2833a``, on the kept build folder. Since ``16f7843`` only the Makefile's targets
(revisions side by side, stamps at global and detailed route), the stamp script and records had
changed; no flow hook, RTL or constraint. Every stage of A was kept by its content stamp (synthesis to finish; the
finish target merges the GDS again, since the flow's GDS rule always runs, and the wire patch
rewrote a GDS of the same size). The two revisions' synthesis ran beside the sign-off of A by
``make synth-rev-b synth-rev-c`` (37 minutes, stamped), so that ``layout-revisions`` kept it.
The clone had a link to the locked limits beside it this time.

- ``signoff-a3`` (A, ``-j 12``, about 53 minutes): ``SIGNOFF PASS pbch: 28 passed``, every item
  equal to signoff-a2's except ``lock``, which now passes (``signoff-a3-items.csv``); the own
  checks pass with the figures above. Its ``--record`` rows are those of ``runs/signoff.csv``.
- ``layout-revisions``, B and C side by side on A's final database (56 minutes): revision B
  (run eco-b4) and revision C (run eco-c3), recorded in ``eco-revisions.rst``.
- ``signoff-b5`` and ``signoff-c3``, one after the other, with their own checks, also recorded in
  ``eco-revisions.rst``.

Leaf loop and macro reads on the final database of full-a2 (``scripts/closure_slack.tcl`` with
``6_final.spef``, SS, ``func``):

.. code-block:: text

   worst setup slack of the design 17.4 ps
   stage              endpoints  slack ps  endpoint / startpoint
   candidate update         288     126.7  u_dec.metric[0][23] from u_dec.g_betal[1].bits[0][0]
   penalty sum               88     144.3  u_dec.penalty[0][31] from u_dec.landing_b[72]
   pruning compare          120     287.9  u_dec.u_sort.beats_q[70] from u_dec.cand_metric[48]

   macro                    endpoints  slack as timed  with the read x 1.387 (SS/TT of the cells)
   u_dec.u_llr_a.u_macro          256     576.1         513.6      (crossbar, to u_dec.landing_a)
   u_dec.u_llr_b.u_macro          256     720.5         658.0      (crossbar, to u_dec.landing_b)
   u_dec.u_psum.u_macro          1024     609.7         547.1
   u_llr0.u_macro                  64     737.9         675.3
   u_llr1.u_macro                  64     866.5         804.0
   u_tone_b0_data0.u_macro         64     668.8         606.3
   u_tone_b0_data1.u_macro         64     752.0         689.4
   u_tone_b0_dmrs.u_macro          64     763.3         700.7
   u_tone_b1_data0.u_macro         64     669.3         606.7
   u_tone_b1_data1.u_macro         64     761.2         698.6
   u_tone_b1_dmrs.u_macro          64     871.0         808.5

Every stage of the leaf loop keeps more than the 80 ps that the late changes need. The SRAM timing
views are typical only, so every slack through a macro is an estimate; with the read delay scaled
by the cells' SS-to-TT ratio the worst macro path keeps 513.6 ps.

Hand-off views of A (``make handoff``, 3 jobs of 2 threads, 10 min 34 s, then
``make handoff-figures``): ``handoff_check: PASS 14 views``; the figures are the A rows of
``doc/integration.rst``.

Memory beside the sign-off runs. A sign-off run of this design holds 15 to 18 GB in its main
process. The first release run of A (``signoff run signoff/pbch.toml --release``, 4 jobs)
ran beside revision B's sign-off run and both revisions' hand-off views; memory and the 15 GB of
swap filled, the four hand-off constraint sessions were stopped to make room (and later run
again), and the kernel still ended the release run for lack of memory after 74 minutes, at
15.0 GB. Its verdict is therefore none. ``release-a3`` ran afterwards, with ``-j 12``, beside nothing but the own
checks and hand-off figures, and took 60 minutes at a peak of 17.8 GB: ``SIGNOFF PASS pbch: 29 passed`` with the
release bars, its ``record`` check finding the 20 recorded figures of signoff-a3 again.
