Closure run of the base revision
================================

Run full-a1 is the first pass of the flow of this revision: the RTL with the write-back and table
removals (``0372a3f``), the frozen outline, the designed clock trees and the new repair margins.
Synthesis to placement ran with the flow of ``054733a``, the tree stage and global route with
``a822b81`` (the tree stage's enable-net repair and the leaf-loop pattern), 8 threads up to the
tree, 10 at global route and 12 for detailed routing. Results are in ``build/a1``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - peak memory
   * - synthesis (Yosys)
     - 19 min 55 s
     - 3.4 GB
   * - netlist to database, floorplan, macros, taps, grid
     - 3 min 14 s
     - 1.4 GB
   * - global placement (3_1 and 3_3, timing- and routability-driven)
     - 26 min 47 s
     - 2.7 GB
   * - port buffers, repair and setup repair (3_2, 3_4)
     - 3 min 56 s
     - 1.7 GB
   * - detailed placement
     - 3 min 18 s
     - 1.6 GB
   * - clock trees and repair (the project's stage)
     - about 23 min, from the log's times
     - not measured (the stage is timed from the next run on)
   * - global route with repair
     - 60 min 3 s (pin access 9 min, routing 7 min, repair 40 min)
     - 4.4 GB

Synthesis and floorplan
-----------------------

.. code-block:: text

   137104 2.64E+04 cells                       (139,298 in full-p4c)
   outline: cells 17004.4 um2, macros 9604.0 um2
   outline: die 0 0 351.000 175.500, core 2.160 2.160 348.840 170.640
   outline: starting utilization 45.56%

Placement
---------

The leaf-loop endpoints (``u_dec.cand_metric``, ``u_dec.metric``, ``u_dec.penalty``,
``u_dec.u_sort.beats_q``) carry a bound 80 ps under the period in the flow's constraints, and
repair closes setup 20 ps short of the period.

.. code-block:: text

   worst slack max -51.51    tns max -1393.68    (after repair_design)
   worst slack max 1.15      tns max 0.00        (after setup repair)

Clock trees
-----------

The first attempt stopped in its setup repair: the gate clones had added their test-enable pins to
``scan_en``'s nets, about 500 more pins, and a path from ``scan_en`` read 74 ns against its 10 ns
bound. The stage now repairs the enable and test-enable nets before timing repair.

.. code-block:: text

   clock tree clk: 1480 registers, 11 srams, 12553 gated registers behind 136 gates
   clock tree clk: 251 trunk and tap buffers, 114 taps, 61 branch buffers, 537 gate clones, 903 leaf buffers
   clock tree ring_clk: 94 registers, 0 srams, 331 gated registers behind 2 gates
   clock tree: 253 trunk and tap nets on the trunk rule
   clock tree clk: 126 taps sized to 265.7 ps at their latest load
   clock tree clk: 734 gates and branch buffers sized to 286.9 ps at their latest load
   clock tree clk: 903 leaf buffers sized to 316.5 ps at their latest sink
   [WARNING FLW-0969] clock tree clk: 4 cells meet the slew cap with no size, and take the largest
   [INFO RSZ-0038] Inserted 988 buffers in 45 nets.          (enable and test-enable nets)
   worst slack max -142.25   worst slack min -36.73
   [INFO RSZ-0045] Inserted 372 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 920 instances: 218 up, 0 up match, 0 down, 702 VT
   [INFO RSZ-0046] Found 11888 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12270 hold buffers.
   worst slack max 19.25     worst slack min -11.07

The clock tree check on the tree stage's database (placement estimate, clock wires on M5, SS):

.. code-block:: text

   clk: 14044 sinks (11 macro), insertion 284.8 to 317.3 ps, skew 32.5 ps, from clk
   ring_clk: 425 sinks (0 macro), insertion 109.3 to 126.4 ps, skew 17.1 ps, from ring_clk

against 385.8 to 590.1 ps and a skew of 204 ps for full-p4c's stock tree on the same estimate. The
estimate honours the trunk rule's width: with the rule narrowed to minimum width, as it was routed
(see below), the same database reads 306.2 to 337.8 ps with a skew of 31.6 ps (``ring_clk`` 110.3 to
127.2 ps, 16.9 ps).
Skew meets the 60 ps build target and insertion misses the 300 ps one, as the specification's
budget expects. The hold margin of 20 ps took 12,270 buffers, one for almost every endpoint within
20 ps. The one left at -11 ps (``u_chest.est_next[42]``'s scan input)
was not among the three worst hold endpoints after global route.

Global route
------------

The layer adjustments now keep half of M2 and 35% of M3 for pin access and 15% of the layers
above. No overflow, and the router put 27% less wire on M2 than in full-p4c:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)         full-p4c demand (usage)
   M2       897739    442007    49.24%            603240 (44.52%)
   M3      1493301    602400    40.34%            711158 (39.69%)
   M4      1535475    375054    24.43%            292491 (21.24%)
   M5      1602645    235891    14.72%            193994 (13.62%)
   M6      1103009     92545     8.39%             91233  (9.44%)
   M7      1295254     30069     2.32%             26263  (2.32%)
   Total wirelength: 1276913 um

Repair at global route:

.. code-block:: text

   [INFO RSZ-0038] Inserted 40 buffers in 26 nets.            (slew, 20% margin)
   [INFO RSZ-0099] Repairing 32 out of 655 (5.00%) violating endpoints...   (under the 20 ps margin)
   [INFO RSZ-0051] Resized 2460 instances: 150 up, 0 up match, 0 down, 2310 VT
   [INFO RSZ-0046] Found 1309 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1589 hold buffers.

Timed again from the stored guides (both corners, ``5_1_grt.sdc``):

.. code-block:: text

   worst slack max -2.6      tns max -2.6       (u_corr.energy[0][47], one endpoint)
   worst slack min -14.2                        (u_dec.u_llr_a.u_macro/wd_in[184], SRAM inputs)
   no slew or capacitance violator

The setup margin of 20 ps was not reached everywhere, since repair at global route takes only the
worst 5% of endpoints. The hold misses left are SRAM data inputs.

Detailed routing
----------------

The first attempt (12 threads) ended its first pass after 64 minutes at 43.5 GB with 42,663
violations, against 45,164 in full-p4c. The classes that the layer adjustments aimed at fell, and a
new one appeared:

.. code-block:: text

   class, layer         full-p4c   full-a1, attempt 1
   eolKeepOut M2          16,680     12,810
   EOL M2                  3,120      1,945
   Short M2                4,248      2,390
   Short M3                  854        403
   Metal Spacing M3        2,358      1,707
   Rect Only M2 to M6          0      6,777     (M4 1,921, M5 3,886)
   Metal Spacing M5           98        621

The rect-only markers lay on the trunk and tap nets, whose rule then had double width as well as
double spacing. The width tables of M2 to M7 allow the minimum width and then five times it and
more, so a doubled wire breaks them, and the router cannot leave the rule's width. The attempt was
stopped after the first pass. The rule of the global-routed database was set back to minimum width
with double spacing (a width change only, since the guides stay valid), the tree stage now creates
it that way, and detailed routing started again from that database.

The second attempt (12 threads, the narrowed rule) ended its first pass after 38 minutes at
43.4 GB with 34,822 violations, 23% fewer than full-p4c's first pass, which took 54 minutes:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    195      0    222      0     46      0     35      0
   EOL                  0   1938      0    211      0    104      0     19      0     13      0      9
   Metal Spacing      201    783      0   1684      0    198      0    129      0    199      0     15
   Recheck             20   6221      0   3480      0    785      0    192      0     64      0     20
   Short                0   2398     55    401     16    274     36    228     10    152      0      5
   eolKeepOut           0  12903      0    779      0    610      0    108      0     36      0     27

The M2 end-of-line keep-outs are still the largest class. They sit at the cells' pin access on M2
and do not follow the global router's M2 share, which fell by 27%, so the adjustments are not their
cure. Memory does not follow the violations either: the first pass of both runs reached 43 to 48 GB.
The later passes:

.. code-block:: text

   pass          0        1        2      3     4    5
   full-p4c   45,164    6,690    4,602    145    2    0     (54, 60, 28 and 12 minutes for passes 0 to 3)
   full-a1    34,822    4,463    2,644     97    7    7     (38, 59, 23 and 8 minutes for passes 0 to 3)

After pass 4, seven markers stayed (metal spacing and shorts on M3 and M6), and the router was
still working through its later passes, up to the 64th, when this record was written. Peak memory
was 47.5 GB, the machine's whole memory, with up to 10 GB in swap. Total wire length 1,026,314 um
and 1,527,060 vias, against 1,113,336 um and 1,661,640 in full-p4c.

The router ended with no violation after 2 h 28 min in all (peak 48.6 GB by ``/usr/bin/time``).

Eco stage and extracted timing
------------------------------

The eco stage (5 min 31 s, 3.5 GB) extracted the routed database and read it at both corners:

.. code-block:: text

   eco: before   worst slack max 3.07    worst slack min 11.03   tns max 0.00
   eco: slew round 0, 22 pins over 300 ps, 12 drivers, 12 faster
   eco: slew round 1, 6 pins over 300 ps, 6 drivers, 0 faster
   eco: 6 pins over their slew limit after the eco        (the stage's own bar of 300 ps)
   eco: after    worst slack max 5.83    worst slack min 11.03   tns max 0.00
   pdn_vias: 6240 supply vias shortened to 7 rows
   pdn_vias: 2080 M6 bars at the stacks cut to 522 nm

Hold, which read -14.2 ps on the global-route estimate, reads +11.0 ps once extracted, so the 20 ps
margin left about 11 ps. Setup closed at +5.8 ps rather than at the 20 ps margin.

The clock tree check on the eco stage's database with its extracted parasitics (SS):

.. code-block:: text

   clk: 14044 sinks (11 macro), insertion 202.0 to 228.7 ps, skew 26.7 ps, from clk
   ring_clk: 425 sinks (0 macro), insertion 91.5 to 103.2 ps, skew 11.7 ps, from ring_clk

Both clocks meet the build targets of 300 and 60 ps as well as the limits: the placement estimate
on M5 RC (337.8 ps) was far above the routed tree, whose trunk lies on M5 to M7. Clock slew at TT
was not measured here.

Leaf loop and macro reads (``scripts/closure_slack.tcl`` on the same database and parasitics, SS,
``func``):

.. code-block:: text

   worst setup slack of the design 5.8 ps
   stage              endpoints  slack ps  endpoint / startpoint
   candidate update         288     154.6  u_dec.metric[0][23] from u_dec.g_pointer[1].pointer[4]
   penalty sum               88     140.4  u_dec.penalty[0][20] from u_dec.landing_b[57]
   pruning compare          120     297.8  u_dec.u_sort.beats_q[93] from u_dec.cand_metric[60]

   macro                    endpoints  slack as timed  with the read x 1.387 (SS/TT of the cells)
   u_dec.u_llr_a.u_macro          256     579.3         516.7      (crossbar, to u_dec.landing_a)
   u_dec.u_llr_b.u_macro          256     705.5         642.9      (crossbar, to u_dec.landing_b)
   u_dec.u_psum.u_macro          1024     627.5         565.0
   u_llr0.u_macro                  64     735.7         673.2
   u_llr1.u_macro                  64     880.1         817.6
   u_tone_b0_data0.u_macro         64     677.8         615.2
   u_tone_b0_data1.u_macro         64     750.4         687.8
   u_tone_b0_dmrs.u_macro          64     771.8         709.3
   u_tone_b1_data0.u_macro         64     676.2         613.7
   u_tone_b1_data1.u_macro         64     763.8         701.3
   u_tone_b1_dmrs.u_macro          64     878.1         815.5

Every leaf-loop stage keeps more than its 80 ps. The macro-read slacks rest on the typical-only SRAM
views and are estimates. These figures are the flow's own extraction, not sign-off's: fill, the
final report, the GDS, the sign-off run and the own checks on this database were not run yet.

Fill, final report and GDS
--------------------------

``make finish`` took about 20 minutes and wrote ``6_final.gds``. The wire patch found no database
shape missing from the merged GDS (``gds_wire_patch: 0 regions added``). The flow's own drop
analysis, at its default feed points rather than the bumps, read 11.0% on VDD. The sign-off run
and the own checks on this GDS were not started.
