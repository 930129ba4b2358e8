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

A later probe on two 30 um windows of this run's global-routed database (record "End-of-line
keep-outs on M2 in the first routing pass") found the keep-outs to be mostly V1 vias of two
adjacent input pins of one cell (AO21x1, OA211x2, OR3x1) that the router's first pass puts on one
M2 track, although pin access chose separate tracks. Each site counts three markers. The count
does follow the M2 wiring that leaves those pins, so the statement above does not hold: the class
fell 23% with the 27% lower M2 share. The second pass clears most of them, and the memory is not
explained by them. The same record's section "Memory of the whole design's first pass" explains
it: the router keeps about 32 MB for each clip of a batch of up to 1,024 until the batch ends,
whatever the thread count (28.0 GB at 20% of the first pass with 4 threads, 30.3 GB with 12).

The later passes of full-p4c and full-a1:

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

These slacks are not valid for the clock (see "Clock net names" below): the tree's nets bore their
drivers' names, and the parasitics read back left the tree's wires out. Setup closed at +5.8 ps
rather than at the 20 ps margin.

The clock tree check on the eco stage's database with its extracted parasitics (SS):

.. code-block:: text

   clk: 14044 sinks (11 macro), insertion 202.0 to 228.7 ps, skew 26.7 ps, from clk
   ring_clk: 425 sinks (0 macro), insertion 91.5 to 103.2 ps, skew 11.7 ps, from ring_clk

These figures are wrong for the same reason: with the tree's wires left out, the check read the
tree's cells alone. The routed tree reads 274.8 to 309.1 ps (below).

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

Clock net names, and the eco stage again (run full-a1e)
-------------------------------------------------------

The first sign-off run on this GDS stopped in every check that reads the final netlist: Yosys
would not add the cell ``clktree_clk_g100_leaf0`` because a wire of the same name existed. The tree
stage of ``a822b81`` gave each tree net its driver's name, which Verilog does not allow, since cells
and nets share one name space. The same clash spoilt the parasitics: ``read_spef`` took each tree
net's internal nodes (``clktree_clk_g78_leaf1:132``) for pins of the cell of that name, printed
STA-1652 for them and left the tree's wires out. Every extracted figure above that involves the
clock, the own clock check's 202.0 to 228.7 ps and the eco stage's hold of +11.0 ps among them,
was therefore read without the tree's wires. The own scan shift simulation failed on the same
netlist.

The tree stage now names each net after its driver with ``_net`` added, the eco stage renames any
net that bears a cell's name (1,234 nets here), and the own clock check fails on such a net, before
it reads any parasitics. Run full-a1e is full-a1 with the eco stage and the finish redone by the
flow of ``1e84d99`` on full-a1's detailed-routed database (``build/a1e``), with the eco stage's new
cells on:

.. code-block:: text

   eco: 1234 nets renamed apart from the cells of the same name
   eco: before   worst slack max 0.73    worst slack min -7.74   tns max 0.00
   eco: slew round 0, 22 pins over 300 ps, 12 drivers, 12 faster
   eco: slew round 1, 6 pins over 300 ps, 6 drivers, 0 faster
   eco: after    worst slack max 3.56    worst slack min -7.74
   eco: slew repair with a margin of 15%      [INFO RSZ-0038] Inserted 3 buffers in 20 nets.
   eco: 0 clock pins given a buffer of their own
   eco: hold repair with a margin of 6 ps    1 endpoint, u_rr.u_array.g_group[5].group_q[55]/SI, -7.742 ps
                                             [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 7 new cells, 11 nets to route again
   eco_route: 11 nets routed (0 of them kept nets routed again), 2 windows, no marker (1804 s)
   eco_route_compare: 152040 nets compared, 0 changed; 11 of 11 routed nets have wires

With the tree's wires in, hold read -7.7 ps at one scan input rather than +11.0 ps, and setup
+0.7 ps before the swaps rather than +3.1 ps. The eco stage took 45 min 18 s at 12.2 GB peak, of
which the eco route took 30 minutes: one of its two windows (6 nets, 88 x 69 um at the die's
south edge) needed nine router passes, and its session grew to 12 GB. The finish took 21 min 53 s
at 5.2 GB, and the wire patch found no shape missing from the merged GDS.

The clock tree check on the final database with the final extraction (SS, own check of
``scripts/own_checks.sh``):

.. code-block:: text

   clk: 14044 sinks (11 macro), insertion 274.8 to 309.1 ps, skew 34.2 ps
   ring_clk: 425 sinks, insertion 116.5 ps latest, skew 13.7 ps

Both clocks meet the limits of 350 ps and 80 ps and the skew target of 60 ps; ``clk`` misses the
300 ps build target by 9 ps. Arrival by level (``scripts/clock_levels.tcl``, latest output at SS,
no derate), which the specification's insertion budget now compares with its bound:

.. code-block:: text

   level                   cells  earliest      mean    latest      cell      wire
   pin buffer                  1      25.9      25.9      25.9      19.7       0.0
   trunk, depth 0              1      63.1      63.1      63.1      26.3      10.9
   trunk, depth 1              2      97.2      97.5      97.8      25.0       9.5
   trunk, depth 2              4     122.0     123.2     124.2      21.6       4.1
   trunk, depth 3              8     147.2     149.4     151.8      21.1       5.1
   trunk, depth 4             16     168.4     171.5     176.7      19.6       2.5
   trunk, depth 5             32     189.3     193.1     199.8      18.9       2.7
   trunk, depth 6             61     207.3     211.3     216.7      17.3       1.2
   tap                       126     231.5     238.9     249.1      26.5       1.0
   branch buffer              61     254.1     264.5     274.7      23.0       2.3
   clock gate                673     250.8     265.9     279.4      22.0       4.8
   leaf                      903     274.8     290.5     306.0      24.0       0.5
   sink pins               14044     274.8     293.4     309.1

The own checks on full-a1e all pass (7 min 32 s): starting utilization 45.56%, final utilization
40.99%, SLVT 10.14% of the cells (10.53% of their area), the clock tree as above, the scan shift
simulation through all 16 chains, and the four-state reset simulation.

Leaf loop and macro reads on the final database of full-a1e (``scripts/closure_slack.tcl`` with
``6_final.spef``, SS, ``func``; the earlier figures above lacked the tree's wires):

.. code-block:: text

   worst setup slack of the design 3.6 ps
   stage              endpoints  slack ps  endpoint / startpoint
   candidate update         288     140.4  u_dec.metric[0][23] from u_dec.g_pointer[1].pointer[4]
   penalty sum               88     127.5  u_dec.penalty[0][20] from u_dec.landing_b[57]
   pruning compare          120     284.7  u_dec.u_sort.beats_q[93] from u_dec.cand_metric[60]

   macro                    endpoints  slack as timed  with the read x 1.387 (SS/TT of the cells)
   u_dec.u_llr_a.u_macro          256     564.1         501.6      (crossbar, to u_dec.landing_a)
   u_dec.u_llr_b.u_macro          256     701.3         638.7      (crossbar, to u_dec.landing_b)
   u_dec.u_psum.u_macro          1024     618.0         555.5
   u_llr0.u_macro                  64     728.7         666.2
   u_llr1.u_macro                  64     873.8         811.2
   u_tone_b0_data0.u_macro         64     670.1         607.6
   u_tone_b0_data1.u_macro         64     751.1         688.5
   u_tone_b0_dmrs.u_macro          64     767.1         704.6
   u_tone_b1_data0.u_macro         64     669.7         607.2
   u_tone_b1_data1.u_macro         64     757.2         694.6
   u_tone_b1_dmrs.u_macro          64     872.1         809.6

Every leaf-loop stage keeps more than its 80 ps. The macro-read slacks rest on the typical-only
SRAM views and are estimates.

Release bars (run release-a1e)
------------------------------

``signoff run signoff/pbch.toml --release`` on full-a1e's final database (tree of ``35ddc0d``, 6 jobs)
gave ``SIGNOFF PASS pbch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
with the same checks as signoff-a1e and the release bars on top (nothing pending, record within
its bounds). It took 77 minutes beside other runs.
