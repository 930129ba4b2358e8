=====================
Design review results
=====================

The plan was reviewed before design work against the requirements, by working concrete cases
through it. Each row gives the failing case as found, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` plusarg (``tb/pbch_tb.sv``). A second set of cases (S1 to S3) was raised later against
the plan and is handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A coherent DMRS sum over one symbol's 60 tones turns a full circle at 139 ns of timing offset
       (30 kHz), so a wrong hypothesis outscores the true one. The conjugate QPSK product had also
       been written as a sign change and swap, which puts every equalized point on an axis.
     - high
     - Coherent runs of four DMRS tones within one segment, energies summed; the product is a sum
       and a difference of I and Q.
     - ``offsets``: 0, 0.14, 0.5 and 1 us at 15 and 30 kHz, hypothesis and result bit-exact; then SSB_CLIP, whose correlator sums and channel estimates saturate
       against the model
   * - R2
     - Lmax = 4: SSB index 2 in the second half-frame arrives as hypothesis 6, scrambling with
       three bits of it uses offset 5,184 instead of 1,728, and no second-half-frame SSB decodes.
       The k_SSB MSB (payload bit A+5) was missing from the result.
     - high
     - Scrambling offset and SSB index by Lmax; half-frame bit from the payload; payload bits A+5 to
       A+7 carried raw in the result.
     - ``lmax``: Lmax 4 in both half-frames, 8 and 64, k_SSB MSB 0 and 1
   * - R3
     - A cell ID written during traffic took effect at the next SSB's first tone but was used for
       the SSB already decoding, so a clean SSB failed its CRC; an Lmax change gave a passing CRC
       with a wrong index.
     - high
     - Configuration latched into the bank tag at the SSB's first beat and carried through every
       unit.
     - ``ring``: updates of cell ID and Lmax in every phase of an SSB
   * - R4
     - Synchronous resets never reached flops behind a closed clock gate: counters kept their
       counts through a core reset, and a held ``res_valid`` offered a stale word after reset.
     - high
     - Each domain's synchronized reset is in every clock-gate enable of that domain.
     - ``core_reset``; the four-state reset simulation (``make fourstate``), in which every flop and
       memory starts unknown and every control output must be 0 or 1 in each of the 200 ``clk``
       cycles after both resets at their minimum lengths; its self-test in CI removes the reset of
       ``res_valid`` and of the ring shift register and sees each copy fail
   * - R5
     - Toggle crossings lost or repeated transfers: two config writes and a core reset left the
       core on the default cell ID, two framing errors 2.5 ns apart flipped a toggle twice inside
       one ring cycle, and a captured count could tear.
     - high
     - Four-phase request and acknowledge both ways, re-armed by either reset; the core asks for
       the configuration after its own reset; the status snapshot is held until acknowledged.
     - ``min_resets`` (seeds 1 and 2): each reset alone and both at minimum length; a core reset
       starting in every ``clk`` cycle 0 to 63 of a configuration transfer and 0 to 89 after a
       count change (odd cycles in seed 1, even in seed 2), which spans a whole handshake round trip
       at its longest, and a ring reset in each ``ring_clk`` cycle 0 to 7 of a configuration
       transfer and 0 to 11 after a count change in both seeds. A run fails when a cycle of its
       share was not reached or a core reset fell in another cycle. Each run checks only its own
       half, so the list of runs must keep one odd and one even seed
   * - R6
     - The cycle figure as first defined measured queueing: from the last tone of an SSB queued
       behind another, latency grew to 5,000 to 7,900 cycles while results left every 2,600.
     - medium
     - ``ssb_cycles`` is the larger of the idle-block latency and the steady-state interval.
     - ``workload``, which prints both
   * - R7
     - The ring has no ready signal, so an access while the ring reset's synchronizer releases is
       lost, and a later update loads a field shifted by two or three bits.
     - medium
     - Strobes ignored on the first four ``ring_clk`` edges after ``ring_rst_n`` rises, stated in
       the interface specification.
     - ``ring`` and ``ring_reset``: a strobe on the fifth edge honoured, on the fourth ignored
   * - R8
     - Results could leave out of order: an undetected SSB finished long before the SSB ahead of it,
       with nothing in the result word to match it by.
     - medium
     - Results in arrival order; a 2-bit sequence number in the result word.
     - ``order``
   * - R9
     - An LLR set equalized with the wrong DMRS sequence is noise under any descrambling, so a
       second-best decode from the best hypothesis' set can never pass.
     - high
     - The two LLR macros hold the best and second-best sets of one SSB; the next SSB's
       correlation overlaps the decode.
     - ``workload``: every SSB carries a stronger decoy DMRS and decodes on the second hypothesis
   * - R10
     - The path-metric saturation change must cover every metric adder; if the frozen-subtree
       penalty sum still wraps, a metric at full scale wraps to the best one.
     - medium
     - Saturation covers the candidate update, the penalty sum and the compare; those stages keep
       80 ps of slack for it.
     - the first ECO's bench case with a metric driven to full scale through a frozen subtree
       (not written yet; ``SSB_WRAP`` already wraps a metric in the base revision)
   * - R11
     - Static IR drop exceeds 3% at the tone buffer when three 256x64 macros share one bump cell.
     - high
     - Bumps modelled as 16 um pads feeding the M9 straps at several points; tone macros at about
       45 um centres; IR with macro power alone on the placed floorplan before the grid is frozen.
     - macro-power IR run on the placement of ``runs/place-p4.rst`` (VDD 0.240%, VSS 0.446%); the sign-off
       drop check passes on the routed design (sign-off run ``signoff-eco5``: VDD 0.96%, VSS 1.31%)
   * - S1
     - Dropped SSBs had nowhere to wait: five bad frames behind a decoding SSB each owed a result,
       but their sequence numbers lived only in a tag that the next frame overwrote.
     - high
     - A bank and its tag stay occupied until the SSB's result is transferred, dropped SSBs
       included; ``tone_tready`` is low while no bank is free.
     - ``framing``: five one-beat frames during a decode
   * - S2
     - A core reset of 6 cycles during a status transfer ends before the ring sees the request
       fall, so the old acknowledge answers the new snapshot; a reset between the ring's
       synchronizer and its copy changes the snapshot while it is copied.
     - high
     - Minimum ``rst_n`` length of 64 cycles covers the ring side's return to idle; snapshot flops
       have no reset and are loaded only when the handshake is idle.
     - ``min_resets``: core resets of 64 cycles in every ``clk`` cycle of a status transfer, each
       with a capture inside the reset, which must read the counts from before it
   * - S3
     - After a ring reset alone the shadow returns to its reset value; a later core reset alone
       loads that value and accepts tones with a configuration nobody wrote.
     - high
     - The shadow has a valid bit, cleared by the ring reset and set by an update; after its reset
       the core accepts no tone until it has loaded a valid shadow.
     - ``core_reset``

Clock tree plan
===============

The designed clock trees (specification, section Clocking and reset) were reviewed by working
cases through ``flow/clock_tree.tcl``, ``scripts/clock_cells.py`` and the stages after the tree.
Measured figures come from the tree-only build w8x4 (``build/ct/w8x4/results/asap7/pbch/base/4_1_tree.odb``),
which the builder made on an older placed database with the present outline (die 351 x 175.5 um).
It holds 1,480 ungated and 12,553 gated registers behind 136 gates and 11 SRAMs on ``clk``, and
94 ungated and 331 gated registers on ``ring_clk``. Unless stated otherwise, the figures use the
placement estimate with every clock wire on M5 RC, without derates.

What was run and what was read
------------------------------

.. code-block:: text

   python3 scripts/clock_cells.py --budget
   python3 scripts/clock_cells.py
   CHECK_CLOCK_LAYER=M5 CHECK_ODB=build/ct/w8x4/results/asap7/pbch/base/4_1_tree.odb \
     CHECK_SDC=constraints/func.sdc openroad -exit -no_splash -threads 2 scripts/check_clock_tree.tcl

The clock tree check passes on w8x4, with ``clk`` at 273.8 to 332.9 ps and 59.1 ps of skew over
14,044 sinks, and ``ring_clk`` at 166.9 to 178.3 ps and 11.4 ps over 425 sinks. A read-only OpenROAD
session on the same database at SS and at TT (SLVT, LVT and RVT Liberty of each corner,
``constraints/func.sdc``, derates removed) listed every tree cell with its master, the load
on its output net and the worst slew at its loads, walked every register and SRAM clock pin up to
its tap, and read net types, non-default rules, clock gate pins, positions and the routing layers
stored in the database. Cell delays and slews of the budget were looked up by hand in the SS SLVT
Liberty tables at 30 ps input slew. The specification was parsed with docutils 0.19.

Read only: ``flow/clock_tree.tcl``, ``flow/cts_stage.tcl``, ``flow/cts_post.tcl``,
``flow/route_pre.tcl``, ``flow/eco.tcl``, ``flow/eco_cells.tcl``, ``flow/macro_place.tcl``,
``flow/config.mk``, the ``cts`` target of the ``Makefile``, the flow's ``floorplan.tcl`` and
``global_route.tcl``, the platform's ``fastroute.tcl``, and the public OpenROAD source of the
global router's layer choice for clock nets and of the resizer's repair loops. That source is not
necessarily the installed build (26Q2).

Cases worked
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - result
   * - Depth below the tap, every branch of the builder
     - Holds. A gated register gets its gate clone and a leaf, an ungated register a branch and a
       leaf, an SRAM a branch and a leaf of its own. In w8x4 all 12,884 gated and 1,574 ungated
       register pins and the 11 SRAM pins are exactly two cells below their tap. Only the eco
       stage's new-cell step can add a third cell (C8).
   * - Gate whose registers span three regions
     - The gate itself serves the first region in sort order and moves to the centroid of its
       registers there. A clone at the centroid of each other region drives that region's
       registers through its own leaves. The gate's original clock net keeps only its own leaves.
   * - Gate with 400 registers in one region
     - The registers are split at 192 (32 x 6) into groups of 133, 134 and 133, so the gate and two
       clones drive five leaves each, of 26 or 27 registers. Any group of at most 192 registers
       gives at most six leaves, because the median split keeps exactly ceil(n / 32) groups. The
       ring's ``u_ring.u_sr_gate`` (331 registers in one region) gets one clone this way.
   * - Gate with no registers
     - Warning FLW 966, its clock pin moves to the nearest tap and it becomes ICGx4 SLVT. A gate
       whose GCLK has no net stops the sizing with a Tcl error (C12). w8x4 has no such gate.
   * - Region with SRAM pins only
     - One branch and one leaf for each SRAM, the leaf at the pin point on the macro edge, moved
       clear of the keep-out by detailed placement (9.9 um at most in w8x4).
   * - Tap point on a macro
     - 11 of the 32 tap points (row 3 columns 0, 1, 2, 4, 6, 7 and row 0 columns 0, 1, 2, 4, 6)
       and 9 of the 16 buffers above them lie on a macro or its 2.5 um halo. In w8x4 the taps
       moved 2.2 to 14.4 um, and every trunk cell stands at least 2.1 um from a macro, outside the
       2 um blockage. The wire from the pin to a moved tap is longer by the move.
   * - Ring clock
     - The tap is not beside the pin but at the centre of the core (C3).
   * - Scan
     - All 395 gates in w8x4 have ENA, SE and GCLK connected, each clone on the nets of its
       original.
   * - Register on a gate and on the root
     - Cannot occur, since a pin has one net. A pin on the root net that is no register, SRAM or
       gate clock pin stops the build (FLW 964), and so does anything behind a gate that is not a
       register clock pin, an SRAM or a second gate included (FLW 965).
   * - Every size over the slew cap
     - The cell silently takes the largest size of its family, BUFx24 or ICGx5 (C5). Five taps
       and one gate of w8x4 are beyond that size's reach at 45 ps.
   * - Later stages on clock nets
     - ``repair_design`` and ``repair_timing`` skip every driver of a clock net, and hold buffers
       go on data pins. The flavour swaps of the eco stage stop at the first clock pin of each
       path (the SRAM clock pins are clock pins in their Liberty), and SLVT has no faster flavour,
       so no tree cell is swapped. The eco stage's new-cell step adds clock buffers (C8).
   * - Net type, rule and layers
     - Every clock net of w8x4 is of type CLOCK, and the global router marks every timing clock net
       CLOCK as well. Only the two ``ring_clk`` trunk nets carry the ``clock_trunk`` rule (C2). The
       router gives the clock layer range only to clock nets without a register or macro clock pin,
       so the leaf nets take M2 to M7 (C6).
   * - Budget table
     - Equal to the script's output. Pin buffer, first trunk level, tap, gate and leaf were
       recomputed by hand and agree within 0.1 ps, and the linear models agree with the Liberty
       tables within 0.5 ps at the budget loads. The 0.46 fF register clock pin is SDFHx1 LVT at SS
       (0.461 fF). The rows break the plan's own slew rule (C7).

Defects
-------

.. list-table::
   :header-rows: 1
   :widths: 5 50 8 37

   * - id
     - defect, with the case that shows it
     - severity
     - suggested fix
   * - C1
     - A tap drives every gate clone and branch of its region, without a bound
       (``flow/clock_tree.tcl`` lines 299 to 348). In w8x4 the taps drive 3 to 67 cells, ten of them
       more than 12, with up to 185 fF of load. The worst tap (``clktree_clk_t01011``, 66 gates)
       has 146.4 ps of slew at its loads at TT and 158.6 ps at SS, and 7 taps exceed 60 ps at TT.
       Nothing after the tree repairs a clock net, so the clock slew limit fails.
     - high
     - Bound a tap's fanout (a BUFx24 within 45 ps carries about 12 gates with a region's wire),
       for example with one more level of tap buffers at the centroids of the load groups in every
       region, so that the depth stays equal. Stop the build when a cell cannot meet the slew cap.
   * - C2
     - The non-default rule reaches only ``ring_clk``. The script is sourced at global scope, so
       ``trunk_nets`` (line 389) is the same variable as ``::trunk_nets``, which the ``ring_clk``
       call resets at line 260. Lines 395 and 396 then assign the rule twice to the two ring nets.
       None of the 64 ``clk`` trunk and tap nets in w8x4 has it.
     - high
     - Collect the nets in a local list inside ``build_clock_tree``, and check after
       ``assign_ndr`` that every trunk and tap net carries the rule.
   * - C3
     - The ``ring_clk`` tap of the 1 x 1 grid is placed at the centre of its region, the whole core
       (175.5, 86.7 um), while the ring registers lie at y = 144.7 to 170.4 um and the pin buffer
       at (154.0, 169.6 um). The pin buffer drives about 100 um to the tap and the tap drives back
       north. At TT its loads see 86.2 ps of slew and the tap's input 58.8 ps. The tap also
       overlaps the ``clk`` centre buffer at (175.5, 86.4 um).
     - high
     - Place a one-tap tree at the centroid of the tap's loads, next to the pin as planned.
   * - C4
     - The slew cap is checked on the driver's output from the linear model at 30 ps input slew
       (lines 471 to 473), not at the loads. Wire adds up to 40 ps. ``clktree_clk_t10001`` (BUFx16f,
       49.5 fF) passes at 44.0 ps and has 83.3 ps at its loads at SS.
     - medium
     - After sizing, time the slews at every clock pin and fail the stage over the limit.
   * - C5
     - When no size meets the cap, the largest size of the family is taken without a message
       (lines 477 to 480).
     - medium
     - Report the cell and its load, and fail unless a flag allows it.
   * - C6
     - The global router applies MIN_CLK_ROUTING_LAYER only to clock nets without a register or
       macro clock pin. The 680 leaf nets, which reach every sink, are routed on M2 to M7, while
       the build and the check time them with M5 RC (19.3 ohm/um against 46.2 on M2 and 36.3 on
       M3). The specification says every clock net is on M5 to M7. The layer range is stored in
       the database at floorplan, and w8x4 still carries M4 for clocks, so the new setting takes
       effect only in a run from the floorplan.
     - medium
     - State the leaf nets' range in the specification, and estimate or check the leaf level
       with the global route estimate before the tree is accepted.
   * - C7
     - The insertion budget does not meet its own rules. The tap row (BUFx16f, 64.6 fF) gives
       53.9 ps of slew in the Liberty table and even BUFx24 gives 46.8 ps, both over the 45 ps cap.
       The gate row (ICGx4, 16.2 fF) gives 45.8 ps. Every level is taken at 30 ps input slew, where
       45 ps adds about 2.5 ps a level, some 20 ps over nine levels. The taps carry 3 to 67 cells,
       not 16. So 327 ps is no bound, and w8x4 reads 332.9 ps before routing and derates. The
       300 ps build target cannot be met by this structure and is never checked.
     - medium
     - Budget the worst tap after the fix of C1, at the cap slew and with the leaf nets' layers.
       Set the build target to what the structure gives, and report against it.
   * - C8
     - With ``PBCH_ECO_NEW_CELLS`` = 1, ``flow/eco_cells.tcl`` (lines 51 to 93) inserts a buffer
       ahead of every clock pin over 70 ps, a third cell below the tap. It reads
       ``PBCH_CLOCK_BUFFER``, which ``flow/config.mk`` no longer sets, so the step fails with a Tcl
       error. The former value was an LVT cell.
     - medium
     - Remove the step or have it resize the leaf, and keep every clock cell SLVT.
   * - C9
     - The comment at lines 399 to 402 says leaves are sized first, while the code sizes taps,
       then gates and branches, then leaves. The parents are sized on their children's old input
       capacitance (371 leaves go from BUFx12f at 2.34 fF to BUFx8 at 0.85 fF). The choices add a
       model delay at 30 ps input to timed arrivals, so each cell is balanced with its model error.
     - low
     - Correct the comment. Size on the timed arrival plus the model difference between the
       candidate and the present size, and repeat the measure and size pass once.
   * - C10
     - A gate is cloned for every region that holds one of its registers. 275 of the 395 gates in
       w8x4 drive a single leaf, and these clones make up most of the taps' load in C1.
     - low
     - Cluster each gate's registers across region borders and hang each clone on the nearest tap.
   * - C11
     - ``tree_free_point`` keeps only edge points inside the core. If none is left, ``x`` and ``y``
       become empty and the stage stops with a Tcl error. After four passes a point may still lie
       on a macro without a message.
     - low
     - Report the point and fail, or search outward for a free site.
   * - C12
     - ``tree_measure`` (lines 434 to 436) fails on a gate whose GCLK has no net. A gate whose
       GCLK net has no load gets a negative wire delay, which enters the level's percentile.
     - low
     - Leave such gates out of the tree and report them.
   * - C13
     - In the specification, the paragraph on SRAMs has no blank line before the Floorplan title,
       so docutils drops that heading. The Floorplan section still gives a die of 349.704 x
       174.852 um, while ``flow/config.mk`` fixes 351 x 175.5 um, which the budget uses. Each tap is
       the seventh cell from the pin, and 11 taps are moved, so their wire lengths differ.
     - low
     - Add the blank line, update the outline, and word the tap depth as seven cells.

Unchecked
---------

No tree has been routed, so insertion, skew and clock slew after routing with extracted
parasitics are not known. w8x4 was built on an older placed database and not on the present
netlist. The clock nets' layers come from the router's source, not from a global route of the
tree. Whether the detailed router keeps the trunk rule's spacing, the FF corner and hold after the
tree, and the sign-off clock check were not looked at. The cases without a register, with an SRAM
region only and with a macro point without a free edge were worked by reading, not by a run.

Action taken
------------

The tree was changed before the closure run (commit ``728870f``) and built again tree-only on the
same placed database (``w16x8``, placement estimate with M5 RC):

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - action
     - state
   * - C1
     - Tap points on a 16 x 8 grid, and at most 16 first cells a tap buffer: a region with more
       gets further tap buffers side by side on the same parent, so the depth stays the same. The
       worst load-pin slew below a tap is 43.4 ps at SS, and no clock pin of ``clk`` exceeds
       44.3 ps.
     - fixed, to be confirmed at TT after routing
   * - C2
     - The trunk and tap nets of each clock are collected apart, every one gets the rule of
       double spacing, and the stage stops if one lacks it (257 nets). A double width was tried
       and dropped: the width tables of M2 to M7 do not allow it (run full-a1).
     - fixed
   * - C3
     - A one-tap tree places its tap at the centroid of its registers.
     - fixed; ``ring_clk`` 127.5 ps, skew 14.1 ps
   * - C4
     - The driver cap was lowered to 40 ps. The slews at the loads were timed on ``w16x8``, but the
       stage does not yet stop on them.
     - open
   * - C5
     - The stage warns (FLW 969) with the count of cells that no size brings under the cap
       (4 of ``clk`` and 2 of ``ring_clk`` in ``w16x8``); it does not stop.
     - open
   * - C6
     - The specification states the leaf nets' range, M2 to M7. A global route of ``w8x4``
       confirms it: leaf guides lie 94% on M1 to M3, trunk guides 59% on M5 and M6. The closure
       run's floorplan carries M5.
     - fixed in the text; leaf estimate still on M5
   * - C7
     - The budget is given as the bound of a fully loaded branch for the new grid (360 ps), with
       the sizing as what brings the tree under the limit, and the 300 ps build target is stated as
       a miss of the structure. ``w16x8`` reads 317.2 ps with a skew of 31.8 ps with the trunk rule
       at double width, and 337.7 ps with 31.6 ps at minimum width, as routed.
     - reworded; target missed
   * - C8
     - Not changed here; the eco stage's new-cell step is reworked separately.
     - open
   * - C9, C10, C11
     - Not changed.
     - open
   * - C12
     - A gate without a GCLK net is left out of the measure.
     - fixed
   * - C13
     - Blank line and outline corrected.
     - fixed

Four-way split of the lower trunk levels
----------------------------------------

The change to the ``clk`` trunk that splits boxes of 4 x 4 and 2 x 2 regions four ways
(specification, "Four-way split of the lower levels") was reviewed by working cases through
``flow/clock_tree.tcl`` and ``scripts/clock_cells.py`` and through the tree built on full-a2's
placed database with a span of 4 (run tree-q4). The review recomputed the budget rows, rebuilt the
tree in memory from the committed code and compared it with tree-q4's (174 buffers, the same
links), and read the global route's parasitics. It did not route the tree in detail, and looked at
no TT or FF corner and no hold.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - Q1
     - As the default, the four-way split would change revision A's tree after its sign-off.
       Revisions B and C start from A's final database, and the README's and integration notes'
       insertion figures (mean 286.8 ps, the reference of the port budgets) describe the binary
       trunk, so a rebuild would no longer match them.
     - high
     - The setting defaulted to 1, which rebuilds the binary trunk exactly (251 trunk and tap
       buffers), until A was built again with the four-way split (run full-a3) and B and C on it
       (eco-b5, eco-c4), with the figures issued again from those runs. It now defaults to 4; a
       span of 1 gives the binary trunk of full-a1e and full-a2.
     - tree-q0, tree-q4
   * - Q2
     - The specification cited a run record that did not yet exist.
     - medium
     - ``runs/tree-q4.rst`` written.
     - none
   * - Q3
     - The specification gave minimum-width M5 as the cause of the 36 ps between the global-route
       estimate and the routed tree. The estimate takes each layer's own resistance (M6 11.9 and
       M7 12.5 ohm per um; the root's net reads 13.6 ohm per um).
     - low
     - The cause was dropped, and the offset is stated as untraced.
     - none
   * - Q4
     - The four-way budget is not a bound where a crowded region's extra tap buffers hang on a
       2 x 2 node: eight tap inputs add 4.2 ps (331.5 ps).
     - low
     - Stated in the specification as outside the bound.
     - none
   * - Q5
     - ``clock_cells.py --budget`` printed the 16 x 8 grid and a fixed span whatever the flow's
       settings.
     - low
     - It reads ``PBCH_TREE_COLUMNS``, ``PBCH_TREE_ROWS`` and ``PBCH_TREE_QUAD_SPAN`` or takes
       them as options.
     - none

Cases without a fault: the budget rows (the first H is 127.6 um and 31.3 fF with 7.45 ps of
Elmore delay); empty quadrants (nine of the 32 nodes of 2 x 2 regions drive two or three
children, and the clock pins spread over 47.7 ps against 45.9 ps for the binary trunk); points
moved off a macro's halo (eleven such nodes, at most 14.1 um, the tap outputs spreading over
21.1 ps against 14.1 ps); other grid and span settings (every region is reached exactly once,
and a span of 0 or 1 gives the binary trunk); the lower levels' slews (at most 45.4 ps at SS at
global route); the tools that read the tree by its cell names; and ``ring_clk``, whose one-region
tree is unchanged.

Mutants that no test can catch
==============================

The mutants check draws three mutants of the control draw that no bench run catches (92, 102 and
110 in ``mutants/mutants.csv`` of ``signoff run signoff/pbch.toml --only
lock,design,bench,mutants``, control 85%, 17 of 20). None of them can change a port of the block
under any input sequence after a core reset, so they are answered by a proof rather than a test. The sign-off's
own proof cuts the instances out of the module under test, so it cannot use the facts below,
which lie across modules.

``tests/proofs/run.sh`` runs one SymbiYosys proof (``abc pdr``) for each mutant. A proof starts
with a reset in the first cycle and every other register unknown, and allows a reset in any later
cycle. The RTL's own assertions are removed from the proved model, not assumed. Each proof is also
run on a copy of the RTL with one statement changed so that the argument no longer holds, and must
fail there. The proofs pass on revisions B and C as well.

.. list-table::
   :header-rows: 1
   :widths: 8 30 38 24

   * - mutant
     - change
     - why no port changes
     - proof
   * - 92
     - ``lr_en`` stuck at 1 in ``llr_read[0]`` (``pbch_top``): ``u_llr0`` reads in every cycle
       in which rate recovery is not reading set 1.
     - The extra reads write nothing. Rate recovery loads ``lr_data`` only in the cycle after its
       own read (``s1_valid``), when the macro output holds that read's word in both designs. Words
       loaded into the channel array during reset are overwritten by the first 64 words of the
       next run before an add or a decode reads them.
     - ``llr_read``: in every ``s1_valid`` cycle outside reset the read data of both designs are
       equal, every add reads a group written earlier in the same run, and a finished run has
       written all 64 groups.
   * - 102
     - ``g_pointer[7].beta_load`` stuck at 1 (``pbch_polar_dec``): the stage-7 beta pointers load
       in every cycle, so a survivor's pointers last one cycle and then return to the identity.
     - Apart from their own next value, the stage-7 pointers feed only the partial-sum crossbar in
       the cycle after a stage-7 betaL read. Every such read follows a load of the identity (a
       start, penalty, leaf chain or write-back) with no survivor update in between, so both
       designs read through the identity.
     - ``beta_pointer``: on ``pbch_polar_dec`` with free ``dec_start`` and channel words, whenever
       ``psum_stage`` is 7 the last load of the stage-7 pointers took the identity and the cycle
       before had no survivor update.
   * - 110
     - ``last_bank`` stuck at 1 in ``!last_bank`` (``pbch_ctrl``), the arm of ``end_bank`` for
       two banks ingesting.
     - Ingest passes ``ssb_start`` and ``ssb_end`` through the same two flops, and an SSB starts
       only on a beat after the one that ended the SSB before it, so the sequencer never has two
       banks ingesting. The coverage exclusion of that branch rests on the same fact.
     - ``end_bank``: ``pbch_ingest`` driving ``pbch_ctrl``, with ``bank_free``, ``cfg_hold``,
       ``ssb_bank`` and every other sequencer input free, never reaches ``ingesting == 2'b11``.

The proofs are on these units and not on ``pbch_top``. Three steps are taken from reading the RTL
and are not proved: the ``llr_read`` proof assumes the buffer's port rule (no estimator write in a
rate recovery read cycle, ``a_llr_port``), which every bench run checks; it stands for the LLR
macros by one free word a bank that both designs read; and the sequencer starts a decode only
after rate recovery has finished a run. The mutants only add reads of ``u_llr0`` and loads of 24
pointer flops, which costs power and nothing else.
