Late changes on the base revision's final database (eco-c1, eco-b1, eco-b2, eco-c2, eco-b3, eco-b4, eco-c3, eco-b5, eco-c4, eco-b6, eco-c5)
===========================================================================================================================================

Revisions B and C are each revision A's final database (run full-a1e, ``build/a1e``) with its own
functional eco, made by ``make layout-rev-b`` and ``make layout-rev-c`` of ``d0f414d``
(``eco/eco.mk``) with ``ECO_BASE_RESULTS=build/a1e/results/asap7/pbch/base`` and
``NUM_CORES=3``. Both ran side by side. Each revision's netlist is the ORFS synthesis of the
revision's source copy (the base RTL with ``eco/rev_b.patch`` or ``eco/rev_c.patch``).

Steps of one revision:

- ``scripts/eco_patch.tcl``: ``eco_patch_diff.py`` compares the database's netlist with the
  revision's by simulation, builds the changed logic and proves every patched point equal to the
  revision's (ABC); the edits are made with every existing cell held, the new cells are legalized
  at the centroid of their connections, fill is taken out under them and put back around them, and
  the global router follows the edits incrementally; ``eco_patch_equiv.py`` then proves the whole
  patched netlist equal to the revision's synthesized netlist (registers cut by name, clock gates
  as enables);
- ``flow/eco_route.tcl`` (through ``scripts/eco_route_run.tcl``): the nets without wires are
  detail-routed in windows of their own, and every other net must keep its wires exactly;
- the flow's final report (extraction, ``6_final.*``), GDS merge and wire patch, in the revision's
  copy of the configuration.

Revision C (eco-c1)
-------------------

.. code-block:: text

   eco_patch_diff: 16056 compared points in scope, 1 changed, 11 new, 0 only in the database
   eco_patch_diff: new register u_ctrl.last_second_crc_ok: clock clktree_clk_g672_leaf0_net of
                   u_ctrl.last_crc_ok, scan chain after it, before u_ctrl.last_metric[2]
   cells added: 11 (3 registers)   removed: 1   resized: 0   moved: 0
   nets to route: 29 (330 pins)
   fill removed under new cells: 20, added in the gaps: 22
   largest legalization move: 8.946 um
   eco_patch_equiv: cec in 1021 s: equivalent
   eco_route: 31 nets routed (2 of them kept nets routed again), 1 window, no marker (1045 s)
   eco_route: 2 kept nets routed again: net21346 u_ctrl.u_status_gate.enable
   eco_route_compare: 152030 nets compared, 0 changed; 31 of 31 routed nets have wires

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - peak memory
   * - eco patch, with the whole-netlist proof
     - 27 min 0 s
     - 2.6 GB
   * - eco route
     - 23 min 43 s
     - 5.1 GB
   * - final report
     - 17 min 31 s
     - 5.2 GB
   * - GDS merge
     - 38 s
     - 1.2 GB

Revision B (eco-b1)
-------------------

.. code-block:: text

   eco_patch_diff: the 288 patched points are proved equal to the revision's
   eco_patch_diff: 327 cells added (0 registers), 366 pins of existing cells reconnected, 10 cells
                   removed; {'cover groups': 35, 'cover gates': 327, 'copied cones': 6}
   masters added: OR2x2 289, AND2x2 12, AND3x1 12, INVx1 12, AO21x1 1, NAND2x1 1
   cells added: 327   removed: 10   resized: 0   moved: 0
   nets to route: 647 (1791 pins)
   fill removed under new cells: 273, added in the gaps: 330
   largest legalization move: 1.447 um
   eco_route: round 1: 647 nets in 1 window, 3 markers left, 3 kept nets in them (3697 s)
   eco_route: round 2: 650 nets in 1 window, no marker (5981 s in all)
   eco_route: 3 kept nets routed again: _000297_ _020052_ clktree_clk_r9_6_leaf0_net
   eco_route_compare: 151718 nets compared, 0 changed; 650 of 650 routed nets have wires

The 288 changed points are the 12-bit path metrics and candidate metrics of the leaf loop
(``u_dec.cand_metric``, 16 words, and ``u_dec.metric``, 8 words). Each bit takes one OR2 of its sum
with its word's overflow signal. The 24 overflow signals take 36 cells: an AND3 of existing nets
for 12 words, and an AND2 of an existing net and an inverted one for the other 12. Three cells lie
elsewhere.

Leaf loop before and after (``scripts/closure_slack.tcl`` on each final database with its
extraction, SS, ``func``):

.. code-block:: text

   stage              endpoints   A (full-a1e)   B (eco-b1)
   candidate update         288       140.4 ps     -127.0 ps  u_dec.metric[0][15] from u_dec.g_pointer[1].pointer[4]
   penalty sum               88       127.5 ps      127.5 ps
   pruning compare          120       284.7 ps      283.6 ps

Sign-off agrees: ``setup/func/SS`` reads -127.0 ps, 102 of 30,974 endpoints miss, by 4.28 ns in
all. The worst path (sign-off's report) runs from the pointer register through the adder to the
word's existing overflow term (``_252677_``, OR3x1 SLVT, at 1,283 ps), then through three cells of
the patch and four cells of revision A that the patch put on the path:

.. code-block:: text

   cell        master              fanout  slew ps  delay ps  arrival ps
   eco_b_28    INVx1_ASAP7_75t_R       12    106.0      58.4     1,340.9   (patch: overflow, inverted)
   eco_b_36    OR2x2_ASAP7_75t_R        2     29.9      62.0     1,402.9   (patch: saturated candidate bit)
   _248488_    NAND2x1_ASAP7_75t_R      1     36.1      17.1     1,420.0   (A's metric update, now after the patch)
   _248489_    OA211x2_ASAP7_75t_R      1     23.5      64.1     1,484.1
   _248491_    OAI22x1_ASAP7_75t_R      1     50.6      23.2     1,507.3
   _248492_    AND2x2_ASAP7_75t_R       1     23.0      44.1     1,551.4
   eco_b_466   OR2x2_ASAP7_75t_R        1     22.3      35.3     1,586.5   (patch: saturated metric bit)
   u_dec.metric[0][15]/D                                          1,586.8   required 1,459.8

The patch saturates the candidate word and then the path metric that the update selects from it,
so the update logic of revision A now lies between two patched gates, and every cell from the
inverter on is RVT, the patch's inverter at the smallest size driving 12 gates. The leaf loop's
80 ps of margin in A does not cover the 267 ps that this adds. Swapping these seven cells to SLVT
keeps every footprint and wire, but would recover, by an estimate that was not measured, about a third of
their 303 ps, not enough; a closure needs larger new cells or a patch that takes the overflow
earlier, and with either the changed nets must be routed again. Neither was tried: revision B is
not signed off.

The eco route of revision B took 100 minutes in one window of 5,008 um2 over the decoder: its
first round ended with 3 markers against kept wires, and the second round routed the window again
with those three nets, one of them a clock leaf net, whose wires then changed. Peak memory of the
window's session was about 11 GB.

Timing stage of the late changes (eco-b2, eco-c2)
-------------------------------------------------

Revision B's setup miss is closed by a stage that ``make layout-rev-X`` now runs between the eco
route and the final report (``bb78f64``): revision A's post-route eco, ``flow/eco.tcl``, with its
flavour swaps alone (``scripts/eco_timing_run.tcl``, ``make eco-timing-rev-X``). The three flavours
of a cell share footprint and pins, so no wire, place, supply shape or clock tree cell changes, and
no routing is needed. The stage extracts the eco-routed database, times it at SS and FF, and swaps
to faster flavours the cells of every path within 5 ps of failing setup, the eco's own cells first
(they count as changed already), then revision A's. Its hold rounds would slow cells on paths
within 3 ps of failing hold, and found none.

The stage times the routed constraints of revision A (``6_1_fill.sdc``) without the leaf loop's
implementation bound (80 ps inside the period), because late change 1 is what that reserve was
kept for. The first run on B kept the bound: it read -242.0 ps before the swaps, swapped 958
cells, and still ended at -110.4 ps against the bound, so it was discarded and the stage now removes
the bound and fails when it does not find exactly that one (``tests/cases/eco_timing``). The second
run swapped any cell of the failing paths in one order: 421 swaps to +5.6 ps. The third, kept as
eco-b2, takes the eco's own cells first:

.. code-block:: text

   eco: before
   worst slack max -127.01
   worst slack min 6.55
   eco: setup round 0 of eco_b_*, 591 cells on failing paths, 169 faster
   eco: setup round 1 of eco_b_*, 350 cells on failing paths, 73 faster
   eco: setup round 2 of eco_b_*, 314 cells on failing paths, 2 faster
   eco: setup round 3 of eco_b_*, 306 cells on failing paths, 0 faster
   eco: setup round 0, 306 cells on failing paths, 105 faster
   eco: setup round 1, 100 cells on failing paths, 16 faster
   eco: setup round 2, 44 cells on failing paths, 1 faster
   eco: hold round 0, 0 paths within 3 ps, 0 cells slower
   eco: after
   worst slack max 5.39
   worst slack min 6.55

The stage's own reading before the swaps (-127.01 ps) equals sign-off's figure of eco-b1, and its
reading after them (+5.39 ps) equals sign-off's of eco-b2. Sign-off counts 110 of revision A's cells
resized. The worst path is still the one of eco-b1, now in SLVT from the adder to the register.

On revision C the same stage found the 15 cells of revision A's worst paths (+3.62 ps, outside the
patch) within the margin and swapped 12 of them, to +24.43 ps.

.. list-table::
   :header-rows: 1

   * - step (eco-b2)
     - elapsed
     - peak memory
   * - timing stage, extraction included (8 threads)
     - 5 min 4 s
     - 3.6 GB
   * - final report
     - 13 min 30 s
     - 5.2 GB
   * - GDS merge
     - 32 s
     - 1.2 GB

Leaf loop of revision B before and after the stage (``scripts/closure_slack.tcl``, each final
database with the flow's extraction, SS, ``func``):

.. code-block:: text

   stage              endpoints   A (full-a1e)   B (eco-b1)   B (eco-b2)
   candidate update         288       140.4 ps     -127.0 ps       5.4 ps  u_dec.metric[0][15] from u_dec.g_pointer[1].pointer[4]
   penalty sum               88       127.5 ps      127.5 ps     127.5 ps
   pruning compare          120       284.7 ps      283.6 ps     283.6 ps

The goal of at most 300 cells added, resized or moved (eco-b3a, eco-b3)
------------------------------------------------------------------------

Revision B adds 327 cells (eco-b1), and its timing stage resizes 110 more of revision A's cells
(eco-b2): 437 against the goal of 300. The netlist difference copies each changed register's
input logic from B's synthesis, and it saturated the candidate word and then the path metric that
A's update logic selects from it, so that logic lay between two patched gates.

The third attempt writes the edits for A's final netlist directly
(``scripts/eco_saturation_edits.py``, ``make edits-rev-b``, run by ``make layout-rev-b`` with
``ECO_BUILD=build/b3`` and ``NUM_CORES=8``, first of ``b3b85e6``, then of ``de6906d``). Each of the 16 leaf
output words gets an OR2 on each bit, between A's gate that forms the bit and the net that the
candidate register reads, and each of the 8 path-metric words an OR2 on each register input. A
penalty is at most 128 in a leaf and below 2,048 in the frozen-subtree sum, so a sum past full
scale clears bit 11 of a metric that has it set, and one gate a word (NOR2 of the metric's bit 11
and the sum's bit 11, or NOR3 with the add's select) gives the overflow. The generator checks the
edited netlist against B's synthesized netlist at every register input on 2,048 random patterns,
and the eco patch then proves the whole netlist equal to B's (cec). Given revision A's own
synthesized netlist in place of B's, the check fails at all 288 register inputs
(``make edits-rev-b-selftest``).

The first run (eco-b3a) left A's metric update logic on the saturated leaf outputs. Its worst
path ran from the pointer register through the leaf adder to bit 11, through the new overflow
gate (NOR2x1 driving 12 loads, 95 ps of slew), the bit's OR2 and four cells of A's update logic to
the metric register's OR2, -84.4 ps by an extraction of the eco-routed database:

.. code-block:: text

   _252678_/Y (AND2x2 SL)                  1309.3   leaf 1 sum, bit 11
   eco_b_leaf1_zero_over/Y (NOR2x1 SL) 12  1340.1   slew 94.8
   eco_b_leaf1_zero_sat3/Y (OR2x2 SL)      1380.4
   _248488_ .. _248492_ (A's update)       1512.7
   eco_b_metric1_sat3/Y (OR2x2 R)          1550.9   u_dec.metric[0][15]/D, required 1466.5

The timing stage read -95.71 ps, swapped 101 of the eco's cells and 176 of A's, and stopped at
-12.28 ps, so eco-b3a was discarded. In the kept run (eco-b3) the 78 input pins of A's update
logic that read a leaf output take the unsaturated net, since the metric register's own OR2
saturates the word, and the new cells are SLVT, with the overflow gates at twice the drive.

.. code-block:: text

   eco_saturation_edits: 78 metric update pins moved to the unsaturated outputs, 0 shared loads left
   eco_saturation_edits: 314 cells, 314 nets, 1316 connections
   eco_saturation_edits: the edited netlist equals the revision at every compared point on 2048 patterns
   masters added: OR2x2 288, NOR2x2 16, NOR3x2 8, NAND2x2 1, NAND2x1 1 (all SLVT)
   cells added: 314   removed: 0   resized: 0   moved: 0
   nets to route: 613 (1673 pins)
   largest legalization move: 1.990 um
   eco_patch_equiv: cec in 398 s: equivalent
   eco_route: 616 nets routed (3 of them kept nets routed again), 1 windows, no marker (687 s)
   eco_route: 3 kept nets routed again: _044410_ _052572_ net35371
   eco_route_compare: 151749 nets compared, 0 changed; 616 of 616 routed nets have wires
   eco: before
   worst slack max 3.61
   worst slack min 6.55
   eco: setup round 0 of eco_b_*, 0 cells on failing paths, 0 faster

The timing stage's margin for B is now 1 ps, which leaves revision A's worst paths (+3.6 ps at
sign-off, outside the leaf loop) as they are. It found nothing to swap. The eco route's one window
ran on 8 threads (``ECO_ROUTE_WINDOW_THREADS``) and took 11 minutes, against 100 minutes on one
thread in eco-b1.

.. list-table::
   :header-rows: 1

   * - step (eco-b3)
     - elapsed
     - peak memory
   * - edits, with the random-pattern check
     - 1 min 55 s
     - 1.1 GB
   * - eco patch, with the whole-netlist proof
     - 12 min 54 s
     - 2.6 GB
   * - eco route
     - 16 min 36 s
     - 9.1 GB
   * - timing stage
     - 4 min 39 s
     - 3.6 GB
   * - final report
     - 10 min 24 s
     - 5.2 GB
   * - GDS merge
     - 30 s
     - 1.2 GB

Leaf loop of revision B (``scripts/closure_slack.tcl``, each final database with the flow's
extraction, SS, ``func``). The patch spends 92 ps of the candidate update's reserve and keeps 47.9:

.. code-block:: text

   stage              endpoints   A (full-a1e)   B (eco-b2)   B (eco-b3)
   candidate update         288       140.4 ps       5.4 ps      47.9 ps  u_dec.metric[0][19] from u_dec.g_pointer[1].pointer[4]
   penalty sum               88       127.5 ps     127.5 ps     127.5 ps
   pruning compare          120       284.7 ps     283.6 ps     282.7 ps

Every one of the 288 register inputs takes a new function, which needs a gate of its own, and each
of the 24 words needs an overflow term that no net of revision A carries. The kit's cells take no
inverted input, so a bit's gate cannot form the overflow from the sum's bit 11 as well, and this
reasoning puts any eco of this change on this netlist at 312 cells or more. The goal stays a miss,
now with the figure of 314, in the pending list. Three attempts were made: the netlist difference
(eco-b1, 327 cells and a setup miss of 127 ps), the same with the timing stage (eco-b2, 437), and
the edits written for A's netlist (eco-b3, 314).

The reasoning leaves one way open: a net of A's that already carries a word's overflow, or a
pair whose AND does, would let one AO21 or OR2 a bit form the saturated value without the word's
overflow gate, as would the complement of every sum bit (with an OAI21). A probe
(``scripts/eco_probe/overflow_terms.py`` on full-a2's final netlist, 4,096 random patterns,
152,398 nets) found none for any of the 24 words:

.. code-block:: text

   word            overflow  equal  inverse  sum bits with an inverse  covering nets  pairs
   leaf 0 zero          175      0        0                         0             20      0
   leaf 1 zero          183      0        2                         0             24      0
   leaf 6 zero          182      0        0                         2             21      0
   metric 0              93      0        0                         1             12      0
   ...
   overflow_terms: 0 of 24 words have a net or pair that would save their overflow gate

Pairs were sought only among the nets of the sums' logic cones and the metric registers' outputs,
and only AND pairs of nets in their true polarity. Terms of three nets and cells of two levels
were not sought.

Sign-off runs and own checks
----------------------------

``signoff-b4`` (``make signoff-rev-b`` of ``de6906d``, ``ECO_BUILD=build/b3``, 8 jobs, 55 minutes)
on eco-b3: SIGNOFF OPEN pbch_eco1, 27 passed, open: goals (``eco_cells_changed`` 314 against 300,
from 314 cells added, 0 resized and 0 moved); setup +3.6 ps at SS on revision A's worst path
(``u_dec.u_seq.op_stage_hot[5]`` to ``u_dec.landing_b[221]``), hold +6.6 ps at FF, 0 slew pins
over (worst 278 ps at SS), clock slew 37.7 ps at TT, clk port skew 12.4 ps, drop 1.31% (VSS) and
0.98% (VDD), power 57.61 mW; frozen: ports, pins, pin order, outline and clock tree unchanged;
equivalence passes; mutants 100% (control 85%); lines and branches 100%. Its own checks, run by
the same command, pass:

.. code-block:: text

   revision  start    final    SLVT (cells)  clk latest / skew   ring_clk latest / skew  scan shift  four-state
   B (b3)    45.55%   41.05%   10.33%        309.1 / 34.2 ps     116.5 / 13.7 ps         16 chains   pass

``signoff-b3`` (``make signoff-rev-b`` of ``a7ea508``, 6 jobs) on eco-b2, with revision B's cases of
``a7ea508``: SIGNOFF OPEN pbch_eco1, 27 passed, open: goals (437 cells), every figure of signoff-b2
again except the mutants, now 100% (30 of 30 caught, control 85%). ``signoff-b2`` (6 jobs) on eco-b2 with the cases of ``bb78f64``: SIGNOFF OPEN
pbch_eco1, 27 passed, open: goals (437 cells); setup +5.4 ps at SS, hold +6.6 ps at FF, 0 slew pins
over (worst 278 ps at SS), clock slew 37.7 ps at TT, drop 1.31%, frozen: ports, pins, pin order,
outline and clock tree unchanged with 327 cells added and 110 resized; mutants 86.7% (control
85%), with mutants 5, 9, 15 and 31 surviving. Those four are caught in revision A by ``test=order``
and ``test=offsets``; revision B's cases had lost that, because at LLR shift 13 the metrics of its
CRC-fail cases all reach 4,095, and the paths then rank by index alone. The cases of ``a7ea508`` run
``SSB_CRC_FAIL_LIST`` at shift 15 and take noise draws whose reported word changes under each of
the four; each was run against the sign-off tool's mutated bench of signoff-b2 with ``+test=order``
and failed, and the unmutated bench passed.

``signoff-c2`` (``make signoff-rev-c`` of ``bb78f64``, 6 jobs) on eco-c2: SIGNOFF PASS pbch_eco2,
28 passed; setup +24.4 ps at SS, hold +6.6 ps at FF, 0 slew pins over, clock slew 37.7 ps at TT,
drop 1.31%, frozen: ports, pins, pin order and outline unchanged with 11 cells added and 12
resized; mutants 100% (control 85%). ``release-c2`` (``make release-rev-c``, 4 jobs, 113 minutes
beside other runs): ``SIGNOFF PASS pbch_eco2: 29 passed`` with the release bars. Own checks of eco-b2 and eco-c2, run by the same commands:

.. code-block:: text

   revision  start    final    SLVT (cells)  clk latest / skew   ring_clk latest / skew  scan shift  four-state
   B (b2)    45.55%   41.05%   10.19%        309.1 / 34.2 ps     116.5 / 13.7 ps         16 chains   pass
   C (c2)    45.45%   40.99%   10.14%        309.1 / 34.2 ps     117.6 / 14.7 ps         16 chains   pass

Items of each run are in ``runs/signoff-b2-items.csv``, ``runs/signoff-b3-items.csv``,
``runs/signoff-b4-items.csv`` and ``runs/signoff-c2-items.csv``, and the last run of each configuration is its row in
``runs/signoff.csv``.

On the base of a clean checkout (eco-b4, eco-c3)
------------------------------------------------

``make signoff`` of ``1c2833a`` (run full-a2 continued, ``runs/full-a2.rst``) built both
revisions again on full-a2's final database, side by side (``layout-revisions``, 14 threads
named, each revision's eco route window on 8), and then signed each off with ``-j 12``. The
revisions' synthesis ran beside A's sign-off run (``make synth-rev-b synth-rev-c``, 37 minutes,
kept by its stamps). The steps of each, from ``steps.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - eco-b4
     - eco-c3
   * - edits, with the random-pattern check
     - 1 min 55 s, 1.1 GB
     - -
   * - eco patch, with the whole-netlist proof
     - 10 min 21 s, 2.6 GB
     - 12 min 5 s, 2.6 GB
   * - eco route (one window on 8 threads)
     - 20 min 53 s, 12.5 GB (window 939 s)
     - 17 min 59 s, 9.0 GB (window 768 s)
   * - timing stage
     - 5 min 5 s, 3.6 GB
     - 5 min 15 s, 3.6 GB
   * - final report
     - 12 min 28 s, 5.2 GB
     - 13 min 7 s, 5.2 GB
   * - GDS merge
     - 35 s, 1.2 GB
     - 32 s, 1.2 GB

The two routes ran at the same time, 16 router threads on 15 cores, beside the hand-off views of
A; eco-b3 alone took 11 minutes for its window, eco-c2 on one thread 17 minutes.

.. code-block:: text

   eco-b4: 314 cells added (OR2x2 288, NOR2x2 16, NOR3x2 8, NAND2x2 1, NAND2x1 1), 0 removed, 0 resized, 0 moved
           nets to route: 613 (1673 pins); largest legalization move 1.991 um; cec: equivalent
           eco_route: 618 nets routed (5 of them kept nets routed again), 1 windows, no marker
           eco_route: 5 kept nets routed again: _044410_ _102403_ _131569_ _132175_ clktree_clk_g665_leaf2_net
           eco_route_compare: 152096 nets compared, 0 changed; 618 of 618 routed nets have wires
   eco-c3: 11 cells added (3 registers), 1 removed, 0 resized, 0 moved
           nets to route: 29 (329 pins); largest legalization move 8.935 um; cec: equivalent
           eco_route: 32 nets routed (3 of them kept nets routed again), 1 windows, no marker
           eco_route: 3 kept nets routed again: net21346 u_ctrl.u_status_gate.enable net18849
   timing stage of both: before and after, worst slack max 17.40, min 11.62 (flow's extraction);
           nothing to swap

Revision B's edits on full-a2's netlist are those of eco-b3: the same 314 cells. One of the kept
nets that the eco route took up again is a leaf net of the ``clk`` tree
(``clktree_clk_g665_leaf2_net``), where a new cell's pin needed its track; its cells and
connections are unchanged, sign-off's ``frozen`` item ``clock_tree`` reads 0 changes, and the own
clock check reads the same insertion and skew as A, but its wires differ from A's.

Leaf loop (``scripts/closure_slack.tcl``, each final database with the flow's extraction, SS,
``func``):

.. code-block:: text

   stage              endpoints   A (full-a2)   B (eco-b4)   C (eco-c3)
   candidate update         288      126.7 ps      35.3 ps     126.7 ps  B: u_dec.metric[0][19] from u_dec.g_betal[1].bits[0][0]
   penalty sum               88      144.3 ps     144.3 ps     144.3 ps
   pruning compare          120      287.9 ps     287.5 ps     287.9 ps

On this base the patch spends 91.4 ps of the candidate update's reserve (92.5 ps on full-a1e) and
keeps 35.3 ps.

Sign-off runs, both by ``make signoff`` with ``--record``:

- ``signoff-b5`` on eco-b4: SIGNOFF OPEN pbch_eco1, 27 passed, open: goals
  (``eco_cells_changed`` 314 against 300, from 314 cells added, 0 resized and 0 moved); setup
  +17.4 ps at SS on revision A's worst path (``u_dec.u_seq.op_stage_hot[5]`` to
  ``u_dec.landing_b[219]``), hold +11.6 ps at FF, 0 slew pins over (worst 265 ps at SS), clock
  slew 52.1 ps at TT, clk port skew 11.4 ps, drop 1.31% (VSS) and 0.98% (VDD), power 57.62 mW;
  frozen: ports, pins, pin order, outline and clock tree unchanged; equivalence passes; mutants
  100% (control 85%); lines and branches 100%. ``lock`` was not applicable, since the
  revision's copy had no locked limits beside it; ``signoff lock`` in that copy afterwards gave
  LOCK PASS.
- ``signoff-c3`` on eco-c3: SIGNOFF PASS pbch_eco2, 29 passed, ``lock`` included; setup +17.4 ps
  at SS on A's worst path, hold +11.6 ps at FF, 0 slew pins over (worst 265 ps at SS), clock slew
  44.4 ps at TT, clk port skew 11.4 ps, drop 1.31% (VSS) and 0.98% (VDD), power 57.71 mW;
  ``eco_cells_changed`` 11 (11 added, 1 removed, 0 resized, 0 moved; at most 300); frozen: ports,
  pins, pin order and outline unchanged; equivalence passes; mutants 100% (control 85%); lines and
  branches 100%.

Clock slew at TT is 52.1 ps on A and B (limit 60 ps) at ``u_ring.status_copy[33]``, the far sink
of the ``ring_clk`` leaf net ``clktree_ring_clk_g674_leaf4_net`` (27 sinks on a BUFx12f, the
sink 26.5 um from the driver); full-a1e read 37.7 ps. Revision C adds one register to that leaf,
so its eco route wires the net again, and C reads 44.4 ps at another pin: the 52.1 ps follows
full-a2's routing of this one net, not its load. It was not traced further.

Own checks, run by the same command:

.. code-block:: text

   revision  start    final    SLVT (cells)  clk latest / skew   ring_clk latest / skew  scan shift  four-state
   A (a2)    45.56%   41.07%   10.41%        316.0 / 39.0 ps     125.5 / 22.5 ps         16 chains   pass
   B (b4)    45.55%   41.13%   10.60%        316.0 / 39.0 ps     125.5 / 22.5 ps         16 chains   pass
   C (c3)    45.45%   41.07%   10.41%        316.0 / 39.0 ps     117.6 / 14.6 ps         16 chains   pass

Revision C's ``ring_clk`` reads 117.6 ps and 14.6 ps of skew against A's 125.5 ps and 22.5 ps,
from the same leaf net routed again. ``make signoff`` ended with status 0 after 4 h 1 min in
all (A's sign-off run and own checks, both revisions' layouts side by side, then the two sign-off
runs with their own checks).

Items are in ``runs/signoff-b5-items.csv`` and ``runs/signoff-c3-items.csv``, and the rows of
``runs/signoff.csv`` for ``pbch_eco1`` and ``pbch_eco2`` are these runs' records.

C's release bars on eco-c3 were run afterwards, alone (``release-c4``, ``make release-rev-c
SIGNOFF_JOBS=12`` in the same build folder, 63 minutes, 22.3 GB at its peak):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 953 s
   PASS  routing      6 of 6 items passed, 3653 s
   PASS  rtl          6 of 6 items passed, 3689 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pbch_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first release run of C on eco-c3 had been stopped at a landing after 46 minutes, before its
verdict. With ``release-a3`` on A, revisions A and C of the full-a2 set both pass their release
bars, and release 1.1 is cut from this set. Revision B's release bars cannot pass while its goal
stays pending, so they were not run.

On the four-way base (eco-b5, eco-c4)
-------------------------------------

Both revisions were built again on full-a3's final database (``runs/full-a3.rst``), in the same
clone of ``676e4ef``, by ``make layout-revisions NUM_CORES=14`` (each eco route window on 8
threads), beside A's sign-off run. Each revision's synthesis was kept by its content stamp: the
synthesis results of eco-b4 and eco-c3 were copied in, and their stamps matched the patched
copies' sources. The layouts took 82 minutes in all, side by side. Steps, from ``steps.txt``:

.. code-block:: text

   step                                       eco-b5                 eco-c4
   edits, with the random-pattern check       2 min 32 s, 1.1 GB     -
   eco patch, with the whole-netlist proof    25 min 14 s, 2.6 GB    17 min 15 s, 2.6 GB
   eco route (one window on 8 threads)        24 min 3 s, 9.2 GB     14 min 44 s, 8.9 GB
   timing stage                               7 min 18 s, 3.5 GB     7 min 28 s, 3.5 GB
   final report                               20 min 14 s, 5.2 GB    17 min 37 s, 5.2 GB
   GDS merge                                  55 s, 1.2 GB           47 s, 1.2 GB

The steps took longer than eco-b4's and eco-c3's because A's sign-off run shared the cores.

.. code-block:: text

   eco-b5: 314 cells added, 0 removed, 0 resized, 0 moved
           nets to route: 613 (1673 pins); largest legalization move 1.993 um; cec: equivalent
           eco_route: 618 nets routed (5 of them kept nets routed again), 1 windows, no marker
           eco_route: 5 kept nets routed again: net21738 _044406_ _052449_ _058487_ net35274
           eco_route_compare: 151547 nets compared, 0 changed; 618 of 618 routed nets have wires
   eco-c4: 11 cells added (3 registers), 1 removed, 0 resized, 0 moved
           nets to route: 29 (331 pins); largest legalization move 8.935 um; cec: equivalent
           eco_route: 31 nets routed (2 of them kept nets routed again), 1 windows, no marker
           eco_route: 2 kept nets routed again: net21346 u_ctrl.u_status_gate.enable
   timing stage: before and after, worst slack max 30.29 (B) and 30.32 (C), min 9.05 (flow's
           extraction); nothing to swap

Revision B's edits are those of eco-b4, the same 314 cells. On this base, none of the kept nets
that the eco route took up again is a clock net.

Leaf loop (``scripts/closure_slack.tcl``, each final database with the flow's extraction, SS,
``func``):

.. code-block:: text

   stage              endpoints   A (full-a3)   B (eco-b5)   C (eco-c4)
   candidate update         288      136.9 ps      44.8 ps     136.9 ps  B: u_dec.metric[0][19] from u_dec.g_pointer[1].pointer[4]
   penalty sum               88      151.4 ps     151.5 ps     151.4 ps
   pruning compare          120      287.0 ps     286.4 ps     287.0 ps

On this base the patch spends 92.1 ps of the candidate update's reserve (91.4 ps on full-a2) and
keeps 44.8 ps.

Sign-off runs, each by ``make signoff-rev-X`` with ``--record``:

- ``signoff-b6`` on eco-b5: SIGNOFF OPEN pbch_eco1, 27 passed, open: goals
  (``eco_cells_changed`` 314 against 300, from 314 cells added, 0 resized and 0 moved); setup
  +30.3 ps at SS on revision A's worst path (``u_dec.comp_word[1]`` to
  ``u_dec.g_flop_stage[1].llr[0][11]``), hold +9.1 ps at FF, 0 slew pins over (worst 269 ps at
  SS), clock slew 38.3 ps at TT, clk port skew 17.7 ps, drop 1.30% (VSS) and 0.97% (VDD), power
  56.89 mW; frozen: ports, pins, pin order, outline and clock tree unchanged; equivalence passes;
  mutants 100% (control 85%); lines and branches 100%.
- ``signoff-c4`` on eco-c4: SIGNOFF PASS pbch_eco2, 28 passed; setup +30.3 ps at SS on A's worst
  path (``u_dec.comp_word[1]`` to ``u_dec.g_flop_stage[1].llr[0][11]``), hold +9.1 ps at FF, 0
  slew pins over (worst 269 ps at SS), clock slew 38.3 ps at TT, clk port skew 17.7 ps, drop
  1.30% (VSS) and 0.97% (VDD), power 56.98 mW; ``eco_cells_changed`` 11 (11 added, 1 removed, 0
  resized, 0 moved; at most 300); frozen: ports, pins, pin order and outline unchanged;
  equivalence passes; mutants 100% (control 85%); lines and branches 100%.

Neither run had the locked limits beside the revision's copy, so ``lock`` was not applicable in
both. ``signoff lock`` in each copy afterwards gave LOCK PASS (0 of 1 locked files missing or
changed).

Own checks, run by the same command:

.. code-block:: text

   revision  start    final    SLVT (cells)  clk latest / skew   ring_clk latest / skew  scan shift  four-state
   A (a3)    45.56%   40.94%   10.18%        287.3 / 39.9 ps     116.5 / 14.4 ps         16 chains   pass
   B (b5)    45.55%   41.00%   10.36%        287.3 / 39.9 ps     116.5 / 14.4 ps         16 chains   pass
   C (c4)    45.45%   40.94%   10.18%        287.3 / 39.9 ps     117.6 / 15.4 ps         16 chains   pass

C's sign-off run with its own checks took 1 h 48 min 33 s at ``-j 6`` (21.4 GB at its peak),
and B's 2 h 2 min 25 s at ``-j 5`` (23.2 GB). For about an hour the two ran side by side, with
A's sign-off run or hand-off views beside them, and up to 12 GB of swap in use: two sign-off runs
of this design do not fit the machine's memory without swap, as the README states.

Items are in ``runs/signoff-b6-items.csv`` and ``runs/signoff-c4-items.csv``, and the rows of
``runs/signoff.csv`` for ``pbch_eco1`` and ``pbch_eco2`` are these runs' records. The release
bars were not run on this set.

Normalized metrics in revision B (eco-b6, eco-c5)
-------------------------------------------------

Revision B as patched up to ``62c89bb`` saturated absolute path metrics. Bits 0 to 246 are frozen
and only path 0 is active there, so with LLRs near full scale path 0 passed 4,095 before the first
information bit. Every candidate then read 4,095, the compare saw only ties, path 0 took decision
0 at every information bit, and the all-zero word passed CRC24C, which has no initial value. A
noise SSB at cell ID 969, Lmax 64, LLR shift 14 gave ``crc_ok`` 1 with MIB 0x761d50 and SFN 953,
where A gives ``crc_ok`` 0, and the case ``SSB_WRAP`` gave such a pass too. The patch since
``a9f1c5c`` clears bit 11 of every metric wherever it is read when all eight paths have it set
(the specification's revision B section), so the best path stays below 2,048 at the input of
every addition and only paths far behind it saturate.

``model/metric_study.py`` in B's copy decodes 28 noise SSBs, 28 weak SSBs (QPSK at about 4,096 a
component, Gaussian noise of sigma 6,000) and 28 decoys (antenna 0 the DMRS of another hypothesis
at 1.6 times the gain, antenna 1 the SSB, noise of sigma 2,000) at that configuration, with four
kinds of metric arithmetic on the model (seed 1, P = 4):

.. code-block:: text

   metrics               decodes  decoded  false differ   decoded and false by kind
   saturating (old B)         89        0     84     84   noise 0, 28  weak 0, 28  decoy 0, 28
   normalized (B)            166       30      0      0   noise 0, 0  weak 2, 0  decoy 28, 0
   unbounded                 166       30      0      0   noise 0, 0  weak 2, 0  decoy 28, 0
   wrapping (A)              167       29      0     21   noise 0, 0  weak 1, 0  decoy 28, 0

"differ" counts result words that differ from those of unbounded metrics. Seed 2 and P = 8 give
the same picture. B normalized 476 times over the 166 decodes and never saturated, so saturation
is reached only by the directed cases of ``tests/unit/polar_dec/run_full_scale.sh``. The three
new top-level cases (``SSB_FULL_NOISE``, ``SSB_FULL_WRAP``, ``SSB_FULL_DECOY``) run in B's
``offsets`` bench run. On the previous patch's RTL they fail with the lines below (``SSB_WRAP``
and the ``workload``, ``backpressure`` and ``order`` runs failed as well), and they pass on the
mended RTL (``make bench-rev-b``):

.. code-block:: text

   ERROR result of SSB 0 (case 23) is 29e0c949286f5810, expected 2980c32066171010      (SSB_WRAP)
   ERROR result of SSB 2 (case 26) is a8805dcbb0ea800e, expected a0ec41342947000e      (SSB_FULL_NOISE)
   ERROR result of SSB 3 (case 27) is e9e0c949286f580d, expected e980c3206617100d      (SSB_FULL_WRAP)
   ERROR result of SSB 0 (case 28) is 2a815dcbb0ea8034, expected 2d5abaab548ed034      (SSB_FULL_DECOY)

The eco (``scripts/eco_saturation_edits.py`` of ``490b9e4``) keeps the 314 saturation cells and
adds the normalize term as two NOR4 gates on the bit-11 metric registers and an AO21 gate a path,
to which every functional load of that register moves; the scan chain stays on the register. Both
revisions were built on full-a4's final database by ``make layout-revisions NUM_CORES=14`` at
``490b9e4``, B's and C's synthesis kept by their stamps from runs beside A's flow. Steps, from
``steps.txt``:

.. code-block:: text

   step                                       eco-b6                 eco-c5
   edits, with the random-pattern check       2 min 10 s, 1.1 GB     -
   eco patch, with the whole-netlist proof    8 min 32 s, 2.6 GB     10 min 38 s, 2.6 GB
   eco route (one window on 8 threads)        26 min 3 s, 10.2 GB    12 min 54 s, 9.0 GB
   timing stage                               4 min 35 s, 3.5 GB     4 min 4 s, 3.5 GB
   final report                               9 min 45 s, 5.2 GB     10 min 13 s, 5.2 GB
   GDS merge                                  29 s, 1.2 GB           35 s, 1.2 GB

.. code-block:: text

   eco-b6: 324 cells added, 0 removed, 0 resized, 0 moved (by the eco patch's count)
           edits: 39 loads of the metric registers' bit 11 moved to the gated nets, 78 metric
           update pins moved to the unsaturated outputs; equal to B's netlist on 2,048 patterns
           nets to route: 623 (1715 pins); largest legalization move 1.855 um; cec: equivalent
           eco_route: 634 nets routed (11 of them kept nets routed again), 1 windows, no marker
           eco_route_compare: 151541 nets compared, 0 changed; 634 of 634 routed nets have wires
   eco-c5: 11 cells added (3 registers), 1 removed, 0 resized, 0 moved
           nets to route: 29 (331 pins); largest legalization move 8.935 um; cec: equivalent
           eco_route: 31 nets routed (2 of them kept nets routed again), 1 windows, no marker
           eco_route_compare: 151830 nets compared, 0 changed; 31 of 31 routed nets have wires
   timing stage: before and after, worst slack max 30.33 (B) and 30.32 (C), min 9.05 (flow's
           extraction); nothing to swap

Leaf loop (``scripts/closure_slack.tcl``, each final database with the flow's extraction, SS,
``func``):

.. code-block:: text

   stage              endpoints   A (full-a4)   B (eco-b6)   C (eco-c5)
   candidate update         288      136.9 ps      47.8 ps     136.9 ps  B: u_dec.metric[0][22] from u_dec.g_pointer[1].pointer[4]
   penalty sum               88      151.4 ps     151.4 ps     151.4 ps
   pruning compare          120      287.0 ps     286.1 ps     287.0 ps

The normalized patch spends 89.1 ps of the candidate update's reserve and keeps 47.8 ps, below the
80 ps that the leaf loop keeps for the change, as the saturation alone did on full-a3 (44.8 ps).
The worst setup slack of each design is 30.3 ps, on A's path.

Before the sign-off runs, the frozen check alone ran in each revision's copy on the database of the timing stage (``signoff run
signoff/pbch_eco1.toml --only frozen -D final=6_1_fill`` with the ``results`` and ``start`` of
``make signoff-rev-b``, and likewise for C), which the final report changes in no cell or wire.
C's first run, before its table listed the flag's registers and the removed cell, failed on
exactly those:

.. code-block:: text

   pbch_eco1 (eco-b6)   PASS  frozen  10 of 10 items passed: ports, pins, pin_order, outline,
                        clock_tree, placement, layer/M8, layer/M9, layer/V7, layer/V8
                        cells_added=324 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=634
   pbch_eco2 (eco-c5)   FAIL  frozen  8 of 10 items passed
                        fail clock_tree: 3 changes: u_ctrl.last_second_crc_ok$_SDFF_PN0_ (added),
                          u_ring.snapshot[55]$_DFFE_PP_ (added), u_ring.status_copy[55]$_SDFF_PN0_ (added)
                        fail placement: 1 changes: _235910_ (removed)
   pbch_eco2 (eco-c5)   PASS  frozen  11 of 11 items passed, with frozen.except
                        note: clock_tree: frozen.except allows 3 changes
                        note: placement: frozen.except allows 1 changes
                        cells_added=11 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=32

``_235910_`` is the NOR2 that formed the next value of the ring shift register's bit 95 (status bit
55, reserved in the base); the eco replaces it by the logic that loads the flag.

Sign-off runs at ``ee08cfc``, each by ``make signoff-rev-X`` with ``--record``, side by side from
20:50 and 20:57 (C at ``SIGNOFF_JOBS=7``, B at 6):

- ``signoff-b7`` on eco-b6: SIGNOFF OPEN pbch_eco1, 27 passed, open: goals
  (``eco_cells_changed`` 324 against 300, from 324 cells added, 0 removed, 0 resized and 0 moved;
  634 nets rerouted); setup +30.3 ps at SS on revision A's worst path (``u_dec.comp_word[1]`` to
  ``u_dec.g_flop_stage[1].llr[0][11]``), hold +9.1 ps at FF (the chip enable of SRAM ``u_llr1``),
  0 slew pins over (worst 269 ps at SS), clock slew 38.3 ps at TT, clk port skew 17.7 ps, drop
  1.30% (VSS) and 0.97% (VDD), power 56.98 mW; frozen: 10 of 10 items (ports, pins, pin order,
  outline, clock tree, placement, M8, M9, V7, V8) unchanged, with no exception listed;
  equivalence passes (14,466 registers by sign-off's count); gate-level bench 22 of 22 items;
  mutants 100% (30 of 30; one proved equivalent, two set aside), control 90% (18 of 20; 92 and
  102 survive, 95 proved equivalent, 110 set aside by sign-off's analysis, which in
  ``signoff-c5`` and every earlier run left it a survivor); lines (1,773) and branches (653)
  100%. 1 h 26 min 1 s with its own checks, 18.8 GB at its peak.
- ``signoff-c5`` on eco-c5: SIGNOFF PASS pbch_eco2, 28 passed; setup +30.3 ps at SS on the same
  path, hold +9.1 ps at FF, 0 slew pins over (worst 269 ps), clock slew 38.3 ps at TT, clk port
  skew 17.7 ps, drop 1.30% (VSS) and 0.97% (VDD), power 56.98 mW; ``eco_cells_changed`` 11 (11
  added, 1 removed, 0 resized, 0 moved; 32 nets rerouted; at most 300); frozen: 11 of 11 items,
  the ten above and ``listed`` (no name under ``except`` that matches no change), with the notes
  "clock_tree: frozen.except allows 3 changes" and "placement: frozen.except allows 1 changes";
  equivalence passes; mutants 100%, control 85% (17 of 20; 92, 102 and 110 survive); lines and
  branches 100%. 1 h 16 min 38 s with its own checks, 21.7 GB at its peak.

Every item of ``signoff-c5`` but the frozen table's six new ones reads as in ``signoff-c4``, apart
from the bench's reset share (2.91% of a run at most, from 3.02%, after the core-reset sweep of
``356f5f3``) and log paths. Swap held 7 GB at 21:22 and 9 GB at 21:51. Neither copy had the
locked limits beside it, so ``lock`` was not applicable; the copies' ``signoff`` folders equal the
checkout's, where ``signoff lock`` gave LOCK PASS. Items are in ``runs/signoff-b7-items.csv`` and
``runs/signoff-c5-items.csv``, and the rows of ``runs/signoff.csv`` for ``pbch_eco1`` and
``pbch_eco2`` are these runs' records (C's figures there are unchanged from ``signoff-c4``).

Hand-off views of both revisions, side by side once the sign-off runs had ended (``make -j3
handoff-figures FLOW_BUILD=build/rev_X HANDOFF_THREADS=2`` with the revision, run names and the
sign-off report, then ``make handoff-check``): B 16 min 28 s, C 17 min 14 s; ``handoff_check: PASS
14 views`` on each. B's insertion reads 237.4 to 287.8 ps for ``clk`` at SS (eco-b5: 236.9 to
287.3), its views' setup, hold and clock-to-output figures move by 0.5 ps at most, and its power
reads 56.98 mW (56.89 in signoff-b6); every figure of C equals eco-c4's. The rows
are in ``doc/integration.rst``.

Own checks (``scripts/own_checks.sh`` in each revision's copy on its final database, with A's
floorplan for the starting utilization), first on their own and again by ``make signoff-rev-X``
with the sign-off runs above, which gave the same figures; every check that ran passes:

.. code-block:: text

   revision  start    final    SLVT (cells)  clk latest / skew   ring_clk latest / skew  scan shift  four-state
   A (a4)    -        40.94%   10.18%        287.3 / 39.9 ps     116.5 / 14.4 ps         not run     not run
   B (b6)    45.58%   41.00%   10.37%        287.8 / 39.9 ps     116.5 / 14.4 ps         16 chains   pass
   C (c5)    45.45%   40.94%   10.18%        287.3 / 39.9 ps     117.6 / 15.4 ps         16 chains   pass


Earlier runs on eco-b1 and eco-c1
---------------------------------

``signoff-c1`` (``make signoff-rev-c``, 5 jobs): SIGNOFF PASS pbch_eco2, 28 passed; setup +3.6 ps
at SS, hold +6.6 ps at FF, 0 slew pins over, clock slew 37.7 ps at TT, drop 1.31%, frozen: ports,
pins, pin order and outline unchanged, 11 cells added. ``signoff-b1`` (5 jobs): SIGNOFF FAIL
pbch_eco1, 26 passed; failed: slack (setup -127.0 ps at SS, above); open: goals (327 cells);
hold +6.6 ps at FF, 0 slew pins over, clock slew 37.7 ps, drop 1.31%, frozen: ports, pins, pin
order, outline and clock tree unchanged; mutants 86.7% (control 85%). Both runs recorded with
``--record`` under their own names in ``runs/signoff.csv``; their items are in
``runs/signoff-b1-items.csv`` and ``runs/signoff-c1-items.csv``.

The first own-check runs inside ``make signoff-rev-X`` stopped at the starting utilization,
because a revision has no floorplan of its own and the copy lacked the project's scripts; the
starting utilization now reads the revision's synthesized netlist on A's floorplan
(``OWN_CHECKS_FLOORPLAN``, ``7405577``), and the own checks were run again by that command on each
revision. All pass:

.. code-block:: text

   revision  start    final    SLVT (cells)  clk latest / skew   ring_clk latest / skew  scan shift  four-state
   B         45.55%   41.05%   10.12%        309.1 / 34.2 ps     116.5 / 13.7 ps         16 chains   pass
   C         45.45%   40.99%   10.14%        309.1 / 34.2 ps     117.6 / 14.7 ps         16 chains   pass
