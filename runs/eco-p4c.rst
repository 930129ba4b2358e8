Ecos on the routed database of full-p4c (eco3, eco4, eco5)
==========================================================

All three start from a copy of full-p4c's ``5_2_route.odb`` (RTL ``101ac97``, the router's
database with its 261,670 patches) and run the eco stage (``flow/eco.tcl``) with its extraction
in a session of its own. Each eco reads the extracted parasitics back for both corners before it
times anything. The figures are the flow's extracted timing unless a sign-off run is named.

eco3: flavour swaps only, and the sign-off run ``signoff-eco3``
------------------------------------------------------------------

The eco stage of commit ``1540fa7``, then fill, final report and GDS (``make do-5_route
do-5_route.sdc do-finish do-gds`` on ``build/eco3``). Setup -14.58 to +0.59 ps, hold -8.35 ps (a
scan-input path from a port, which sign-off constrains otherwise).

``signoff run signoff/pbch.toml -D results=build/eco3/results/asap7/pbch/base -j 8 --record``, 82
minutes; every item is in ``runs/signoff-eco3-items.csv``, and the figures went to
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock size design placement structure bench grid coverage equiv crossings parasitics
         corners macros gatesim power exceptions constrained sdc ir mutants rtl goals
   FAIL  slack       hold/func/FF and hold/shift/FF -2.0 ps, 2 endpoints
                     (u_ingest.dmrs_data[48]/QN to u_ingest.s1_data[48]/SI); setup met (+0.59 ps)
   OPEN  electrical  slew: 45 pins over 320 ps at SS, 10 at TT, 40 at FF
   OPEN  clocks      slew/TT: 90 ps at u_ingest.tw_bank/CLK (at most 60)
   FAIL  drc         M6.W.2 496, V7.M7.EN.1 82 markers; no other rule, and no wire missing from
                     the GDS
   FAIL  lvs, routing, record: only pending rows under which nothing failed any more
   SIGNOFF FAIL pbch: 22 passed; failed: routing, drc, lvs, slack, record; open: clocks, electrical

With the patches kept, every routing-check marker of ``signoff-p4c`` (56,118) and the deck's
M2.S.6, M3.S.6, V1.M2.EN.2 and V1.S.3 markers are gone; the GDS merge of this database wrote no
"Joining path" warning and lost no wire end.

M6.W.2 and V7.M7.EN.1 come from the supply grid. ``flow/pdn.tcl`` lands the M8 mesh on the M5
straps through via stacks of 20 rows across the 1.6 um M8 strap, and pdngen draws an M6 bar of
the same length at each stack. The M6 shapes are then 1.5 um long across M6's direction (the
layer's maximum width is 640 nm), and the end V7 cuts lie flush with their M7 pad. Probed in the
GDS at (2.46, 101.36) um: an M6 path 54 nm x 1,536 nm on VSS in the top cell, and the via cells
``VIA56_20_1_78_78`` and ``via6_7_120_1600_20_1_78_78`` of the same length.

eco4: new cells and a detailed route (stopped)
----------------------------------------------

``flow/eco_cells.tcl`` on eco3's swapped database, 6 threads: slew repair with a 15% margin
(101 buffers in 100 nets), a clock buffer halfway to ``u_ingest.tw_bank/CLK`` (95.7 ps at SS),
hold repair with a 6 ps margin (504 buffers); the 606 new cells were legalized with every other
cell held (largest move 16.6 um) and 1,192 nets lost their wires. ``detailed_route`` then worked
on the whole design, not only on those nets: pin access of all 103,000 instance groups (about
20 minutes), then a first pass that had reached 20% after 12 minutes with 43.5 GB, with the
machine's memory full. It was stopped. New cells on the routed database therefore cost about a
full detailed route (2 hours 50 minutes in full-p4c), and are left out of the eco stage
(``PBCH_ECO_NEW_CELLS`` is unset); the script stays for a run with that time.

eco5: swaps for slew and hold as well, and the supply via stacks shortened
--------------------------------------------------------------------------

The eco stage of commit ``be52f6c`` on ``build/eco5``, 6 threads (11 minutes), then fill, final
report, GDS and the GDS wire patch. The stage's first version shortened only the vias; the M6
bars were cut by a second pass of ``flow/pdn_vias.tcl`` (as committed) on its database, ahead of
fill, which is what the committed stage does in one pass:

.. code-block:: text

   eco: before   worst slack max -14.58   worst slack min -8.35   tns max -108.05
   eco: setup round 0, 381 cells on failing paths, 248 faster
   eco: slew round 0, 348 pins over 300 ps, 49 drivers, 47 faster
   eco: slew round 1, 231 pins over 300 ps, 29 drivers, 0 faster
   eco: hold round 0, 217 paths within 3 ps, 212 cells slower
   eco: hold round 1, 42 paths within 3 ps, 2 cells slower
   eco: hold round 2, 40 paths within 3 ps, 0 cells slower
   eco: setup recovery round 0, 52 cells on failing paths, 27 faster
   eco: 44 pins over their slew limit after the eco
   pdn_vias: 6240 supply vias shortened to 7 rows
   pdn_vias: 2080 M6 bars at the stacks cut to 522 nm

Read again in a fresh session with both corners' parasitics: setup +0.59 ps, TNS 0; the hold path
that sign-off failed in eco3 (``u_ingest.dmrs_data[48]`` to ``u_ingest.s1_data[48]/SI``) now has
+10.7 ps, its launching flop taken to the slowest flavour. The eco's own "after" line, printed
once the slew limit had been set back, read -2,069 ps in that session; the fresh session does not
show it, and the cause was not found.

The remaining slew misses are the scan enable nets of the result registers (343 ps at SS) and
a few repair buffers, whose drivers are already the fastest flavour: they need buffers.

The shortened stacks were checked with the platform's own KLayout deck on a 19 x 14 um window at
(1, 96) um, in a GDS streamed from eco3's database with this step applied: M6.W.2 went from 8
markers to none. On a window at (320, 36) um, M6.W.2 went from 12 to none; V7.M7.EN.1 showed in
neither window, so its fix (11 nm of M7 beyond the end cuts) is not confirmed there.

Sign-off run ``signoff-eco5``
-----------------------------

``signoff run signoff/pbch.toml -D results=build/eco5/results/asap7/pbch/base -j 12 --record``
at commit ``be52f6c``, 79 minutes; every item is in ``runs/signoff-eco5-items.csv`` and the
figures are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock size design structure bench placement coverage equiv grid lvs crossings macros
         gatesim parasitics corners power drc ir exceptions constrained sdc mutants routing rtl goals
   FAIL  slack       hold/func/FF and hold/shift/FF -0.09 ps, 1 endpoint
                     (u_ctrl.g_tag[1].best_score_q[18]/QN to u_ctrl.last_best_score[16]/SI);
                     setup met (+0.59 ps)
   OPEN  electrical  slew: 13 pins over 320 ps at SS, 8 at TT, 26 at FF
   OPEN  clocks      slew/TT: 90 ps at u_ingest.tw_bank/CLK (at most 60)
   SIGNOFF FAIL pbch: 25 passed; failed: slack; open: clocks, electrical

The deck found no judged marker in its 130 windows: M6.W.2 and V7.M7.EN.1 are gone with the
shortened via stacks. Static drop 0.96% on VDD and 1.31% on VSS (0.83% and 1.23% in eco3, with
the stacks of 20 rows). The GDS wire patch found no missing wire end on this database, and the
database holds the router's 261,670 patches.

Own checks on eco5 (``scripts/own_checks.sh``): starting utilization 46.00%, final 42.05%,
SLVT 8.52% of cells, scan shift 16 of 16 chains, four-state reset simulation pass; clock tree
missed (clk 481.3 ps insertion at the latest sink, 116.1 ps skew; ring_clk 192.9 ps, 20.5 ps).
