First full pass at 4 PEs per path
=================================

RTL of commit ``101ac97`` (channel words registered in the decoder). Synthesis, floorplan and
placement ran with the flow of ``1e48460`` plus the stitch fix of ``9826bc6``, the tree stage with
``9826bc6``, routing and the later stages with ``9211817``. 8 threads up to the tree, 12 from
routing on. Results are in ``build/dev``.

Synthesis and floorplan
-----------------------

.. code-block:: text

   139298 2.66E+04 cells        (138,442 at fd1c4a1; the 128 channel-word flops and their enables)
   outline: cells 17264.1 um2, macros 9604.0 um2
   outline: die 0 0 351.000 175.500, core 2.160 2.160 348.840 170.640
   outline: starting utilization 46.00%

Placement
---------

The first attempt stopped after global placement: the stitch read ``TIELO_CELL_AND_PORT``, which
the place stage drops (``can't read "::env(TIELO_CELL_AND_PORT)"``). The stitch now finds the tie
output by direction, and global placement ran again.

.. code-block:: text

   scan stitch: 14033 flops on clk, 425 on ring_clk
   scan chain 0 to 14: 935 or 936 flops; chain 15: 425 flops on ring_clk
   scan stitch: 16 chains, 904 scan ties removed

The placed design first read a worst slack of -1,803 ps and a TNS of -9,670 ns. Every one of the
worst endpoints was an ``SE`` pin: the implementation constraints gave ``scan_en`` a core cycle to
reach 14,500 loads. ``scan_en`` is static in both modes, so it now has the shift period as a bound
(``set_max_delay 10000``). With that bound the same database reads:

.. code-block:: text

   worst slack max -106.42      tns max -15120.76      worst slack min -11.85

The worst path (``u_dec.result_low[206]``, 1,293 ps) starts at a stage beta pointer
(``u_dec.g_pointer[5].pointer[19]``), selects a betaL bit through the pointer crossbar, and ends in
a macro-stage PE's g adder. The channel read of the previous run is gone from the worst 400.

Clock tree
----------

``clock_tree_synthesis`` split the core clock into a tree of 136 clock-gate inputs and a tree of
1,480 ungated registers, and put six delay buffers on the register tree to match the gated
branches. The tree hook hung each SRAM on the nearest ungated leaf. Repair took 44 minutes:

.. code-block:: text

   worst slack max -183.04   worst slack min -141.63        (tree only)
   [INFO RSZ-0094] Found 1103 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 338 buffers.
   [INFO RSZ-0051] Resized 1481 instances: 385 up, 0 up match, 0 down, 1096 VT
   [INFO RSZ-0046] Found 10896 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 885 hold buffers.
   worst slack max -1.09     worst slack min -114.98

Setup is met at the tree. The hold misses that remain are at SRAM inputs. The tree check
(``scripts/check_clock_tree.tcl`` with clock wires on M5, placement estimate) shows why:

.. code-block:: text

   clk: 14044 sinks (11 macro), insertion 385.8 to 590.1 ps, skew 204.3 ps
          590.1 ps  u_tone_b0_dmrs.u_macro/clk (macro, rise)
          565.6 ps  u_dec.u_psum.u_macro/clk (macro, rise)
          385.8 ps  u_dec.u_traceback.bits[6][2]$_DFFE_PP_/CLK (register, rise)

The nearest ungated leaf lay up to 110 um from an SRAM's clock pin, and the wire alone took
109 ps (246 ps of slew at the pin). Before routing, ``flow/sram_clock.tcl`` now gives each SRAM a
buffer beside its pin, fed two levels above the ungated leaves. On the same tree that moves the
SRAMs inside the registers' span:

.. code-block:: text

   clk: 14044 sinks (11 macro), insertion 385.8 to 504.5 ps, skew 118.7 ps

Insertion and skew still miss their targets of 350 and 80 ps. The registers alone spread over
119 ps: the gated branches (clock gate plus two or three levels) and the delayed ungated tree do
not meet. ``-balance_levels`` changed nothing, and ``-no_insertion_delay`` cut the earliest
arrival to 280 ps but spread the registers over 203 ps (tree-only runs ``t1`` to ``t3``).

Global route
------------

Before routing, ``flow/sram_clock.tcl`` gave each SRAM its own clock buffer. The first global
route had no overflow after 11 extra iterations (M2 44.5%, M3 39.7% used), but its setup repair
was stopped after 25 minutes: every move re-estimates the routes (about 3 s a move), and 834
endpoints were left at -38 ps although setup had been met at the tree. The stage now repairs
setup on the worst 5% of failing endpoints only and hold in full. The second attempt:

.. code-block:: text

   [INFO RSZ-0094] Found 834 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 41 out of 834 (5.00%) violating endpoints...
   [INFO RSZ-0051] Resized 3041 instances: 223 up, 0 up match, 0 down, 2818 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1306 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2451 hold buffers.
   worst slack max -28.89      tns max -974.95      worst slack min 4.28

Congestion after repair (``GRT-0096``):

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      1354920    603240   44.52%      0
   M3      1791826    711158   39.69%      0
   M4      1376935    292491   21.24%      0
   M5      1424803    193994   13.62%      0
   M6       965982     91233    9.44%      0
   M7      1130086     26263    2.32%      0

Detailed routing
----------------

The first attempt started with 12 threads and grew to 47 GB, the whole of the machine's memory.
Its first pass took 40 minutes and ended with 45,164 violations; it was stopped half way through
the second pass. No routed database was written.

The second attempt restarted from ``5_1_grt.odb`` at commit ``6e5d758`` with 10 threads. Memory
did not fall with the thread count: it rose to the same 47.8 GB peak, with 8 GB in swap. It ran
2 h 50 min and ended clean:

.. code-block:: text

   pass        0        1      2      3     4    5
   violations  45,164   6,690  4,602  145   2    0     (pass 0: 54 min, 1: 60 min, 2: 28 min, 3: 12 min)
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1113336 um   (M2 301,568, M3 424,721, M4 210,301, M5 107,865, M6 53,752, M7 15,127)
   Total number of vias = 1661640
   [INFO ANT-0002] Found 0 net violations.  [INFO ANT-0001] Found 0 pin violations.

Most of the first pass's violations were M2 end-of-line keep-outs (16,680) and M2 shorts (4,248).

Eco, fill and GDS
-----------------

The eco stage (``flow/eco.tcl``) extracted the routed database and swapped flavours. It read
setup +66.7 ps and hold -103 ps, and swapped 1,478 cells to slower flavours for hold. Those
figures were wrong: ``extract_parasitics`` fills the database only, and the stage never read the
parasitics back, so it timed the design without its wires. An extracted timing of the final
database (``6_final.spef`` read for both corners) shows the real state after that eco:

.. code-block:: text

   worst slack max -65.45    tns max -1560.74    worst slack min -9.30
   setup: u_dec.metric[1][35] -65.4, u_dec.penalty[1][43] -44.2, u_dec.metric[0][9] -41.4
          (path-metric and penalty registers of the leaf loop)
   hold:  u_ctrl.last_best_score[16]/SI -9.3, u_ctrl.last_second[0]/SI -8.9 (scan shift paths)

Global route had estimated -28.9 ps; part of the extra setup miss comes from slower flavours
that the blind eco put on paths whose real setup slack was under its 60 ps bar. The eco now
writes the extracted parasitics, reads them back for each corner and stops when any driver has
none. Fill took 35 s, the final report 19 minutes (supply drop from the flow's own analysis:
14.4% on VDD, 12.1% on VSS at its default feed points, not the bumps), the GDS merge about 20.

The full-p4c GDS is the one from the blind eco. The sign-off run below is on it.

Eco with parasitics (``build/eco2``)
------------------------------------

The corrected eco ran on a copy of the same routed database (``5_2_route.odb``), 4 threads. Its
first version stopped: 1,362 drivers had no parasitics. All were the tree builder's dummy loads
(``clkload*``), whose outputs drive nothing, so the stage now counts only drivers whose net has
loads, and still stops on any of those. Then:

.. code-block:: text

   eco: 1362 drivers without parasitics, 0 of them with loads
   eco: before   worst slack max -14.58   worst slack min -8.35   tns max -108.05
   eco: setup round 0, 381 cells on failing paths, 248 faster
   eco: hold round 0, 200 cells on failing paths, 57 slower
   eco: hold round 1, 39 cells on failing paths, 1 slower
   eco: after    worst slack max 0.59     worst slack min -8.35   tns max 0.00

So the routed database itself stood at -14.6 ps; the blind eco had taken it to -65 ps. The hold
misses left are scan inputs whose hold buffers are already the slowest flavour.

Sign-off run ``signoff-p4c``
----------------------------

``signoff run signoff/pbch.toml -D results=build/dev/results/asap7/pbch/base -j 12`` on the GDS of
the blind eco, with the configuration of ``df00de9``; every item is in ``runs/signoff-p4c-items.csv``. The run was made without ``--record``, so its ``record`` check failed: ``runs/signoff.csv`` has no row yet.

.. code-block:: text

   PASS  lock size design structure bench coverage equiv crossings placement parasitics corners
         power grid mutants exceptions constrained sdc macros ir rtl
   FAIL  lvs          6 of 7    gds/wires: 13 wires, vias or pins of the database are missing from the GDS
   FAIL  gatesim      0 of 22   every run: result offered at 1.6 ns, before the first reset reached the core
   FAIL  electrical   7 of 13   slew: 45 pins over 320 ps at SS, worst scan_out_buffer_8/Y 384 ps
   FAIL  slack        33 of 36  setup/func/SS -65.4 ps (113 endpoints, -1.56 ns);
                                hold/func/FF and hold/shift/FF -9.6 ps (65 scan inputs)
   FAIL  drc          2 of 9    gds/wires; M2.S.6 567, M3.S.6 3,166, M6.W.2 496, V1.M2.EN.2 38,062,
                                V1.S.3 18, V7.M7.EN.1 82 markers in 130 of 648 windows
   FAIL  clocks       14 of 16  slew/TT: 90 ps at u_ingest.tw_bank/CLK (at most 60)
   FAIL  routing      5 of 24   Min_Area M2 37,123, M3 2,313, M4 1,509, M5 395, M6 51; Corner_Spacing
                                M2 1,667, M3 11,118, M4 1,784, M5 107; a few end-of-line and spacing
                                markers. note: no wire has a patch: extract_parasitics drops them
   ERROR record       0 of 1    runs/signoff.csv has no row: the run was made without --record
   N/A   frozen rebuilt antenna levels faults;  PASS goals

The router ended with no violation, and the database it wrote (``5_2_route.odb``) holds its
patches. The eco stage ran ``extract_parasitics`` in the flow's session and the stage then wrote
that database on; extraction had dropped every patch. The missing patches explain the minimum-area
markers and most likely the corner-spacing and V1 enclosure markers as well. The eco now extracts
a written copy in a session of its own. Patches counted in the databases (wire rectangles, by
``odb.dbWireDecoder``): 261,670 in ``5_2_route.odb``, 0 in ``6_final.odb``.
With the extraction in its own session (``build/eco3``, the eco stage alone on a copy of
``5_2_route.odb``, 8 threads, 12 min 37 s) the stage reads and swaps as before (setup -14.58 to
+0.59 ps, hold -8.35 ps) and its ``5_3_fillcell.odb`` keeps all 261,670 patches. The databases of
``build/eco2`` were written by the earlier eco and have none.

The worst setup path (SS, ``func``) runs from ``u_dec.g_betal[1].bits[0][1]`` to
``u_dec.metric[1][35]``; the worst hold path (FF) from ``u_ctrl.g_tag[1].best_score_q[18]`` through
one hold buffer to the scan input of ``u_ctrl.last_best_score[16]``:

.. code-block:: text

   u_ctrl.g_tag[1].best_score_q[18]/CLK   216.1   clock network delay (propagated)
   .../QN (SDFHx1_ASAP7_75t_L)             27.1   243.2
   hold38446/Y (BUFx2_ASAP7_75t_R)         13.7   256.9
   u_ctrl.last_best_score[16]/SI                  256.9 arrival, 266.2 required (capture clock 256.0)
   slack -9.3 (flow's extracted timing, both corners read)

The capture clock arrives 40 ps after the launch clock: the two registers sit on different
branches of the tree, whose registers spread over 116 ps.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

Every gate-level run, on the synthesized and on the final netlist, from a random and an all-ones
start, failed at 1.6 ns: ``result offered with no SSB in flight``. The registers reset
synchronously, and before the first ``rst_n`` low has passed the synchronizer, ``res_valid`` holds
whatever it powered up with. The bench watched the streams during those three edges. It now
watches them from the first reset on (``d4bfe07``), and the interface specification says so. The
gate-level check alone, on the same two netlists with that bench (run ``sig-gatesim``,
``signoff run --only gatesim -j 3``): 22 of 22 pass.

GDS wire ends
~~~~~~~~~~~~~

One of the 13 missing ends, on net ``net31714``: the database holds the M2 segment from x = 50.913
to 46.740 um with its default 9 nm extension, and a 3 nm segment from 46.740 to 46.737 with no
extension. The DEF writes that as ``( 46740 * ) ( 46737 * 0 )``. KLayout's DEF reader joins the two
into one path and keeps the last point's zero extension, so the GDS wire ends 6 nm short. The merge log
warns ``Joining path (or parts of it) because of short-edged begin or end segments`` 16 times, all on M2.

Own checks
----------

``scripts/own_checks.sh build/dev/results/asap7/pbch/base``:

.. code-block:: text

   PASS  utilization_start: 46.00% (synthesized cells and macros over core, target 46 +- 1)
   PASS  utilization_final: 42.05% (cells with taps, without fillers and decaps, over core less macros, ceiling 70%)
   PASS  slvt: SLVT 8.38% of 157513 cells (ceiling 32%)
   FAIL  clock_tree: clk insertion 365.2 to 481.3 ps, skew 116.1 ps over 14044 sinks;
                     ring_clk 172.4 to 192.9 ps, skew 20.5 ps (limits 350 ps and 80 ps, SS, 6_final.spef)
   PASS  scan_shift: 16 chains of the final netlist
   PASS  fourstate

Checks on this run
------------------

.. code-block:: text

   check_floorplan (3_place.odb): 91 passed, 0 failed; 16 chains from scan_in to scan_out,
                                  chains 0 to 14 balanced: 935 to 936 flops, chain 15 holds 425
   flow gate (3_place.odb): passed
   signoff --early placed.odb: lock, placement, exceptions, constrained, sdc pass (5 of 5)
   signoff --only size,structure,crossings,equiv,rtl -D final=4_cts: 5 passed (rtl 3,909 s)
   scan shift simulation of a netlist written from 3_place.odb: 16 of 16 chains pass

Not run on this pass: sign-off of the database from the corrected eco (``build/eco2``).
