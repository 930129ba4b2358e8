Revision A from an empty build folder (full-a4)
===============================================

full-a4 is revision A built by ``make finish NUM_CORES=14`` at ``62c89bb``, whose flow is that of
``676e4ef``, in an empty build folder on a new machine of the same kind. It is the first build of
the four-way trunk's flow from synthesis to GDS in one piece. Nothing was copied in: every stage
ran. Revisions B and C were then built on its final database (``runs/eco-revisions.rst``, eco-b6
and eco-c5).

Stage times
-----------

From the stage logs (``Elapsed time`` and peak memory) and the tree stage's ``cts.time``:

.. code-block:: text

   stage                                            full-a4                  full-a2 (14 threads)
   synthesis (Yosys)                                15 min 47 s, 3.3 GB      19 min 12 s
   floorplan, macros, taps, grid                    1 min 46 s, 1.4 GB       2 min 0 s
   global placement (3_1 to 3_3)                    17 min 11 s, 2.7 GB      18 min 47 s
   port buffers, repair and setup repair (3_4)      4 min 22 s, 1.7 GB       2 min 58 s
   detailed placement                               3 min 15 s, 1.6 GB       2 min 53 s
   clock trees and repair                           25 min 54 s, 2.8 GB      25 min 14 s
   global route with repair                         47 min 22 s, 4.5 GB      53 min 39 s
   detailed route                                   2 h 2 min 34 s, 48.9 GB  1 h 39 min 5 s, 48.9 GB
   eco stage and filler cells                       18 min 30 s, 5.4 GB      14 min 13 s
   fill, final report, GDS merge and wire patch     about 12 min (report 10 min 5 s, 5.2 GB)
   whole run (14:58 to 19:30)                       4 h 31 min

The machine had no swap at first; a 16 GB swap file was added before the run, and detailed routing
used up to about 8 GB of it. Revision B's and C's synthesis, bench runs and a CI
run shared the cores until global routing ended; detailed routing ran alone.

Repeatability
-------------

Every figure that full-a3's record gives for these stages came out the same: 137,104 cells
synthesized, 34,688 violations after the detailed router's first pass and none after its sixth,
and the eco stage's lines.

.. code-block:: text

   eco: before   worst slack max 4.69    worst slack min -5.08
   eco: setup round 0, 73 cells on failing paths, 62 faster
   eco: slew round 0, 8 pins over 300 ps, 7 drivers, 7 faster
   eco: hold round 0, 1 paths within 3 ps, 0 cells slower
   eco: after    worst slack max 20.09   worst slack min -5.08
   [INFO RSZ-0038] Inserted 3 buffers in 15 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco_route: round 1: 11 nets in 4 windows, the largest 2955 um2

full-a3's databases were not kept on the new machine, so no file was compared byte for byte.
The own checks that read the final database alone, run on it afterwards, give full-a3's figures
too: final utilization 40.94% (19,771.8 um2 of logic cells), SLVT 10.18% of 150,477 cells, and
``clk`` 287.3 ps with 39.9 ps of skew over 14,044 sinks and ``ring_clk`` 116.5 ps with 14.4 ps
over 425 sinks at SS with the flow's extraction. ``scripts/closure_slack.tcl`` reads a worst setup
slack of 30.3 ps and leaf-loop slacks of 136.9, 151.4 and 287.0 ps, as on full-a3. The scan shift and four-state simulations and a
sign-off run were not made on full-a4, so A's sign-off figures remain those of ``signoff-a4`` on
full-a3.
