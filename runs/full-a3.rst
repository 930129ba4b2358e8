Revision A with the four-way trunk (full-a3)
============================================

full-a3 is revision A built by the flow of ``676e4ef``, whose tree stage now splits the lower
trunk levels four ways by default (``PBCH_TREE_QUAD_SPAN`` 4, ``runs/tree-q4.rst``) and whose
eco stage swaps flavours on every path below a 20 ps setup margin (``ECO_SETUP_MARGIN``, 0 before).
Its sign-off run is ``signoff-a4``, with ``--record``. Revisions B and C were built on its final
database as ``eco-b5`` and ``eco-c4`` (``runs/eco-revisions.rst``).

How the build folder was made
-----------------------------

The run used a clone of ``676e4ef`` whose build folder was a copy of full-q4's. full-q4 ran the
flow of ``49b7db2`` with the same span from the environment, from full-a2's stamped synthesis,
floorplan and placement (``runs/full-q4.rst``). In the copy the content stamps matched up to
placement, and the tree stage was stale, since ``flow/clock_tree.tcl`` had changed.

- ``make cts NUM_CORES=14`` ran the tree stage again at the new default: 23 min 17 s, 2.8 GB.
  Its database ``4_cts.odb`` (and ``4_1_cts.odb``) is byte for byte full-q4's. Its ``4_cts.sdc``
  holds the same statements, with two timing derates of one SRAM written in another order. The
  stage log differs only in file paths and times.
- Global and detailed routing were therefore not run again. Their inputs were the same database,
  the same constraints and an unchanged ``flow/route_pre.tcl``, at the same thread count. Their
  outputs were full-q4's, which were re-dated in stage order and stamped by
  ``scripts/flow_stamps.py record``. Their times are full-q4's: global route 46 min 53 s at 4.5 GB,
  detailed route 1 h 33 min 57 s at 48.9 GB, 34,688 violations on pass 0 and none after pass 6.
- ``make finish NUM_CORES=14`` then ran the eco stage (its script had changed) and the finish
  stages: 37 min 5 s in all.

A ``make signoff`` from an empty build folder at ``676e4ef`` would run every stage, and at 14
threads it is expected to repeat these databases (full-a2 repeated full-a1's synthesis byte for
byte, and the tree stage repeated here). That rebuild was not run in this session.

Stage times
-----------

.. code-block:: text

   stage                                   full-a3                      full-q4
   clock trees and repair                  23 min 17 s, 2.8 GB          21 min 8 s
   global route with repair                (full-q4's)                  46 min 53 s, 4.5 GB
   detailed route                          (full-q4's)                  1 h 33 min 57 s, 48.9 GB
   eco stage and filler cells              19 min 20 s, 5.4 GB          16 min 16 s
   fill, final report, GDS merge           about 17 min (report 14 min 53 s, 5.2 GB)   about 11 min
   signoff-a4 with own checks              1 h 42 min 49 s, 20.7 GB, at -j 7 beside B's and C's layouts

Eco stage
---------

.. code-block:: text

   eco: before   worst slack max 4.69    worst slack min -5.08
   eco: setup round 0, 73 cells on failing paths, 62 faster
   eco: setup round 1, 0 cells on failing paths, 0 faster
   eco: slew round 0, 8 pins over 300 ps, 7 drivers, 7 faster
   eco: hold round 0, 1 paths within 3 ps, 0 cells slower
   eco: after    worst slack max 20.09   worst slack min -5.08
   [INFO RSZ-0038] Inserted 3 buffers in 15 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco_route: 11 nets routed (0 of them kept nets routed again), 4 windows, no marker (587 s)

The 20 ps margin took 62 cells on the five endpoints' paths that the global-route repair had left
below it (``u_dec.landing_b[218]`` at +7.2 ps and four more below +17 ps in full-q4). The swaps
change no footprint, so no wire moved. The new cells and their 11 nets are those of full-q4's
eco stage.

Sign-off (signoff-a4)
---------------------

``make signoff-a NUM_CORES=14 SIGNOFF_JOBS=7``: ``signoff run signoff/pbch.toml -D
results=build/pbch/results/asap7/pbch/base -j 7 --record --out build/signoff_full``, then
``scripts/own_checks.sh``:

.. code-block:: text

   SIGNOFF PASS pbch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figure               full-a3 (signoff-a4)   full-q4        full-a2 (signoff-a3)
   setup at SS          +30.3 ps               +7.2 ps        +17.4 ps
   hold, worst          +9.1 ps (FF)           +9.1 ps        +11.6 ps
   clock slew at TT     38.3 ps                38.3 ps        52.1 ps
   clk port skew (SS)   17.7 ps                17.7 ps        11.4 ps
   power (TT)           56.98 mW               56.97 mW       57.71 mW
   static drop          VSS 1.30%, VDD 0.97%   1.30%          1.31%, 0.98%
   signal slew, worst   269.1 ps (SS)                         265 ps
   cell area            19,771.8 um2           19,771.8       19,837.1

   utilization_start  45.56%      utilization_final  40.94%      slvt  10.18% of 150,477 cells
   clock_tree         clk insertion 287.3 ps, skew 39.9 ps over 14,044 sinks;
                      ring_clk 116.5 ps, skew 14.4 ps over 425 sinks

The worst setup path is now ``u_dec.comp_word[1]`` to ``u_dec.g_flop_stage[1].llr[0][11]``. The
worst hold is ``u_rr.lr_sel`` to the chip enable of ``u_llr1`` at FF, an SRAM input.

Leaf loop and macro reads
-------------------------

``scripts/closure_slack.tcl`` on the final database with the flow's extraction (SS, ``func.sdc``):

.. code-block:: text

   worst setup slack of the design 30.3 ps
   stage              endpoints  slack ps  endpoint / startpoint
   candidate update         288     136.9  u_dec.metric[0][23]  from u_dec.g_pointer[1].pointer[4]
   penalty sum               88     151.4  u_dec.penalty[0][31] from u_dec.landing_b[79]
   pruning compare          120     287.0  u_dec.u_sort.beats_q[93] from u_dec.cand_metric[60]

   macro reads (SRAM views typical; scaled by the cells' SS/TT ratio of 1.387, an estimate)
   u_dec.u_llr_a   602.3 ps timed, 539.8 ps scaled      u_dec.u_llr_b   723.6 / 661.1
   u_dec.u_psum    619.7 / 557.2                        u_llr0          740.1 / 677.6
   u_llr1          869.2 / 806.6                        tone banks      662.4 to 875.4 / 599.9 to 812.8

The leaf loop keeps 136.9 ps, over the 80 ps reserve, as in full-q4 (full-a2: 126.7 ps).
