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

Detailed routing started with 12 threads and grew to 47 GB, the whole of the machine's memory, so
the rest ran partly from swap. The first pass took 40 minutes and ended with about 45,000
violations; the second pass was at half way with 34,219 when the run was stopped. No routed
database was written. The next attempt restarts from ``5_1_grt.odb`` with 8 threads.

Checks on this run
------------------

.. code-block:: text

   check_floorplan (3_place.odb): 91 passed, 0 failed; 16 chains from scan_in to scan_out,
                                  chains 0 to 14 balanced: 935 to 936 flops, chain 15 holds 425
   flow gate (3_place.odb): passed
   signoff --early placed.odb: lock, placement, exceptions, constrained, sdc pass (5 of 5)
   signoff --only size,structure,crossings,equiv,rtl -D final=4_cts: 5 passed (rtl 3,909 s)
   scan shift simulation of a netlist written from 3_place.odb: 16 of 16 chains pass

Not run on this pass: the eco stage, fill, GDS, the complete sign-off run, gate-level simulation,
the final utilization and SLVT checks, and the scan shift simulation after the tree.
