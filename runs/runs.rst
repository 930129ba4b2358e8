Runs
====

Every run of the flow on the real RTL, in order. WNS and TNS are at the slow corner and hold is the
worst of both corners, in ``func`` mode, with estimated wires at the stage reached and from the flow's
own timing, unless the stage column says otherwise. Overflow and DRC count are empty until
routing. Area is the standard-cell area at the stage reached, without fillers and decaps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - P
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-p8
     - working tree, not committed
     - 8
     - global placement
     - 145,613 (synthesis)
     - -338
     - -436
     - -15
     -
     -
     - 20,155
     - ``trial-p8.rst``
   * - place-p4
     - ``860cfe8``
     - 4
     - detailed placement
     - 133,479 (synthesis)
     - -280
     - -188
     - -15
     -
     -
     - 18,565
     - ``place-p4.rst``
   * - place-p4b
     - ``fd1c4a1``
     - 4
     - detailed placement
     - 138,442 (synthesis)
     - -152
     - -41
     - -15
     -
     -
     - 18,599
     - ``place-p4b.rst``
   * - full-p4c
     - ``101ac97``
     - 4
     - GDS and a complete sign-off run (``signoff-p4c``); figures from sign-off, extracted
     - 139,298 (synthesis)
     - -65
     - -1.56
     - -10
     - 0
     - 0 from the router; after the eco 56,118 routing-check markers (patches lost) and 6 rules of sign-off's deck
     - 20,523
     - ``full-p4c.rst``
   * - full-p4c eco2
     - ``101ac97``
     - 4
     - eco stage again on the routed database of full-p4c, with parasitics read back (flow's extracted timing)
     - 139,298 (synthesis)
     - +0.6
     - 0
     - -8
     - 0
     - 0 from the router
     -
     - ``full-p4c.rst``
   * - place-p4d
     - ``101ac97``
     - 4
     - detailed placement (setup repair hook on the resized database of full-p4c)
     - 139,298 (synthesis)
     - -5
     - -0.03
     - -11
     -
     -
     -
     - ``place-p4d.rst``
   * - place-p4e
     - ``101ac97``
     - 4
     - detailed placement, clean run of the committed flow
     - 139,298 (synthesis)
     - -4
     - -0.02
     - -12
     -
     -
     -
     - ``place-p4e.rst``
   * - full-p4c eco3
     - ``101ac97``
     - 4
     - eco stage with the extraction in a session of its own, fill and GDS; complete sign-off run ``signoff-eco3``, figures from sign-off
     - 139,298 (synthesis)
     - +0.6
     - 0
     - -2
     - 0
     - 0 from the router and the routing check; deck: M6.W.2 496, V7.M7.EN.1 82 in the sampled windows
     - 20,316 (sign-off)
     - ``eco-p4c.rst``
   * - full-p4c eco4
     - ``101ac97``
     - 4
     - new cells on eco3's swapped database (606); detailed route stopped at 20% of its first pass
     - 139,298 (synthesis)
     -
     -
     -
     -
     -
     -
     - ``eco-p4c.rst``
   * - full-p4c eco5
     - ``101ac97``
     - 4
     - eco stage with slew and hold swaps and the shortened supply via stacks, fill and GDS; complete sign-off run ``signoff-eco5``
     - 139,298 (synthesis)
     - +0.6
     - 0
     - -0.09
     - 0
     - 0 from the router and the routing check; deck: no judged marker in the sampled windows
     - 20,316 (sign-off)
     - ``eco-p4c.rst``
   * - full-a1
     - ``0372a3f``
     - 4
     - eco stage after detailed route (designed clock trees, frozen outline, 20 ps repair margins); flow's extraction
     - 137,104 (synthesis)
     - +5.8
     - 0
     - +11.0 (read without the clock tree's wires, see the record)
     - 0
     - 0 (router)
     -
     - ``full-a1.rst``
   * - full-a1e
     - ``0372a3f``
     - 4
     - full-a1's detailed route with the eco stage (4 hold and 3 slew buffers) and finish redone by the flow of ``1e84d99``; GDS and a complete sign-off run (``signoff-a1e``); figures from sign-off
     - 137,104 (synthesis)
     - +3.6
     - 0
     - +6.6
     - 0
     - 0 from the router and the routing check; deck: no judged marker in the sampled windows
     - 19,798 (sign-off)
     - ``full-a1.rst``
   * - eco-c1
     - ``0372a3f`` with ``eco/rev_c.patch``
     - 4
     - revision C: functional eco on full-a1e's final database (11 cells), eco route, GDS and a complete sign-off run (``signoff-c1``); figures from sign-off
     - 136,470 (synthesis)
     - +3.6
     - 0
     - +6.6
     - 0
     - 0 from the router and the routing check; deck: no judged marker in the sampled windows
     - 19,800 (sign-off)
     - ``eco-revisions.rst``
   * - eco-b1
     - ``0372a3f`` with ``eco/rev_b.patch``
     - 4
     - revision B: functional eco on full-a1e's final database (327 cells), eco route, GDS and a complete sign-off run (``signoff-b1``); figures from sign-off
     - 137,106 (synthesis, sign-off count)
     - -127.0 (102 endpoints, sign-off)
     - -4.28
     - +6.6
     - 0
     - 0 from the router and the routing check; deck: no judged marker in the sampled windows
     - 19,825 (sign-off)
     - ``eco-revisions.rst``
   * - eco-b2
     - ``0372a3f`` with ``eco/rev_b.patch``
     - 4
     - revision B: eco-b1's eco-routed database with the late changes' timing stage (366 flavour swaps, 244 of them on its own cells; 110 of revision A's cells resized), final report, GDS and complete sign-off runs (``signoff-b2``, and ``signoff-b3`` with the cases of ``a7ea508``); figures from sign-off
     - 137,106 (synthesis, sign-off count)
     - +5.4
     - 0
     - +6.6
     - 0
     - 0 from the router and the routing check; deck: no judged marker in the sampled windows
     - 19,825 (sign-off)
     - ``eco-revisions.rst``
   * - eco-c2
     - ``0372a3f`` with ``eco/rev_c.patch``
     - 4
     - revision C: eco-c1's eco-routed database with the late changes' timing stage (12 of revision A's cells resized on A's worst paths), final report, GDS and a complete sign-off run (``signoff-c2``); figures from sign-off
     - 136,470 (synthesis)
     - +24.4
     - 0
     - +6.6
     - 0
     - 0 from the router and the routing check; deck: no judged marker in the sampled windows
     - 19,800 (sign-off)
     - ``eco-revisions.rst``
   * - eco-b3a
     - ``0372a3f`` with ``eco/rev_b.patch``
     - 4
     - revision B: edits written for A's final netlist (``scripts/eco_saturation_edits.py`` of ``b3b85e6``, 314 cells), eco route and timing stage; A's metric update logic read the saturated leaf outputs, and the stage swapped 277 cells (176 of A's) and still missed, so the run was discarded before its final report; figures from the stage's own extraction
     - 137,106 (synthesis)
     - -95.7 before the stage, -12.3 after
     - -1.75 before the stage, -0.02 after
     - +6.6
     - 0
     - 0 from the eco route
     -
     - ``eco-revisions.rst``
   * - eco-b3
     - ``0372a3f`` with ``eco/rev_b.patch``
     - 4
     - revision B: edits of ``de6906d`` (314 cells, A's metric update on the unsaturated leaf outputs), eco route on 8 threads, timing stage (nothing to swap), final report, GDS and a complete sign-off run (``signoff-b4``); figures from sign-off
     - 137,106 (synthesis, sign-off count)
     - +3.6
     - 0
     - +6.6
     - 0
     - 0 from the router and the routing check; deck: no judged marker in the sampled windows
     - 19,828 (sign-off)
     - ``eco-revisions.rst``
   * - full-a2
     - ``0372a3f`` (flow of ``16f7843``)
     - 4
     - ``make signoff`` from a clean clone, 14 threads: synthesis (netlist identical to full-a1's) to GDS and ``signoff-a2`` (SIGNOFF PASS, own checks pass); figures from sign-off
     - 137,104 (synthesis)
     - +17.4
     - 0
     - +11.6
     - 0
     - 0 from the router and the routing check
     - 19,837 (sign-off)
     - ``full-a2.rst``
   * - eco-b4
     - ``0372a3f`` with ``eco/rev_b.patch``
     - 4
     - revision B on full-a2's final database by ``make signoff`` of ``1c2833a``: edits (314 cells), eco route on 8 threads, timing stage (nothing to swap), final report, GDS and ``signoff-b5`` (SIGNOFF OPEN, 314 cells against 300); figures from sign-off
     - 137,106 (synthesis, sign-off count)
     - +17.4
     - 0
     - +11.6
     - 0
     - 0 from the router and the routing check
     - 19,867 (sign-off)
     - ``eco-revisions.rst``
   * - eco-c3
     - ``0372a3f`` with ``eco/rev_c.patch``
     - 4
     - revision C on full-a2's final database by ``make signoff`` of ``1c2833a``: eco patch (11 cells added, 1 removed), eco route on 8 threads, timing stage (nothing to swap), final report, GDS and ``signoff-c3`` (SIGNOFF PASS); figures from sign-off
     - 136,470 (synthesis, sign-off count)
     - +17.4
     - 0
     - +11.6
     - 0
     - 0 from the router and the routing check
     - 19,839 (sign-off)
     - ``eco-revisions.rst``
   * - tree-q0 to tree-q8
     - ``0372a3f``
     - 4
     - the tree stage alone on full-a2's placed database, six variants of the ``clk`` trunk (binary, four-way splits at several levels, a larger trunk buffer), three of them routed globally; figures are the latest ``clk`` arrival at SS, not slack
     - 137,104 (synthesis)
     -
     -
     -
     - 0 (global route)
     -
     -
     - ``tree-q4.rst``
   * - full-q4
     - ``0372a3f`` (flow of ``49b7db2``, ``PBCH_TREE_QUAD_SPAN=4``)
     - 4
     - the four-way trunk from the tree stage to GDS on full-a2's placement, 14 threads, then a sign-off run without ``--record`` (SIGNOFF PASS, own checks pass, ``clk`` 287.3 ps); figures from sign-off
     - 137,104 (synthesis)
     - +7.2
     - 0
     - +9.1
     - 0
     - 0 from the router and the routing check
     - 19,772 (sign-off)
     - ``full-q4.rst``
   * - full-a3
     - ``0372a3f`` (flow of ``676e4ef``)
     - 4
     - revision A with the four-way trunk and the eco stage's 20 ps setup margin: tree stage run again at the new default (database identical to full-q4's), full-q4's global and detailed route kept, eco stage and finish, then ``signoff-a4`` with ``--record`` (SIGNOFF PASS, own checks pass, ``clk`` 287.3 ps); figures from sign-off
     - 137,104 (synthesis)
     - +30.3
     - 0
     - +9.1
     - 0
     - 0 from the router and the routing check
     - 19,772 (sign-off)
     - ``full-a3.rst``
   * - eco-b5
     - ``0372a3f`` with ``eco/rev_b.patch``
     - 4
     - revision B on full-a3's final database (``make layout-revisions`` and ``make signoff-rev-b`` of ``676e4ef``): edits (314 cells), eco route on 8 threads, timing stage (nothing to swap), final report, GDS and ``signoff-b6`` (SIGNOFF OPEN, 314 cells against 300); figures from sign-off
     - 137,106 (synthesis, sign-off count)
     - +30.3
     - 0
     - +9.1
     - 0
     - 0 from the router and the routing check
     - 19,802 (sign-off)
     - ``eco-revisions.rst``
   * - eco-c4
     - ``0372a3f`` with ``eco/rev_c.patch``
     - 4
     - revision C on full-a3's final database (``make layout-revisions`` and ``make signoff-rev-c`` of ``676e4ef``): eco patch (11 cells added, 1 removed), eco route on 8 threads, timing stage (nothing to swap), final report, GDS and ``signoff-c4`` (SIGNOFF PASS); figures from sign-off
     - 136,470 (synthesis, sign-off count)
     - +30.3
     - 0
     - +9.1
     - 0
     - 0 from the router and the routing check
     - 19,773 (sign-off)
     - ``eco-revisions.rst``
   * - full-a4
     - ``0372a3f`` (flow of ``676e4ef``)
     - 4
     - revision A from an empty build folder on a new machine, ``make finish NUM_CORES=14`` at ``62c89bb``: every stage run, the flow's figures those of full-a3 (first-pass violations, eco stage); no sign-off run; figures from the eco stage's extraction
     - 137,104 (synthesis)
     - +20.09 (flow's extraction)
     - 0
     - -5.08 before the hold cells (flow's extraction)
     - 0
     - 0 from the router
     - 19,772 (own check)
     - ``full-a4.rst``
   * - eco-b6
     - ``0372a3f`` with ``eco/rev_b.patch`` of ``a9f1c5c``
     - 4
     - revision B with normalized metrics on full-a4's final database (``make layout-revisions`` at ``490b9e4``): edits (324 cells) checked on 2,048 random patterns, eco patch with the whole-netlist proof (equivalent), eco route on 8 threads (no marker), timing stage (nothing to swap), final report, GDS; then ``signoff-b7`` (``make signoff-rev-b`` at ``ee08cfc``: SIGNOFF OPEN, 324 cells against 300, every other check passing, own checks pass); figures from sign-off
     - 137,133 (synthesis; 137,122 by sign-off's count)
     - +30.3
     - 0
     - +9.1
     - 0
     - 0 from the router and the routing check
     - 19,803 (sign-off)
     - ``eco-revisions.rst``
   * - eco-c5
     - ``0372a3f`` with ``eco/rev_c.patch``
     - 4
     - revision C on full-a4's final database (``make layout-revisions`` at ``490b9e4``): eco patch (11 cells added, 1 removed) with the whole-netlist proof (equivalent), eco route on 8 threads (no marker), timing stage (nothing to swap), final report, GDS; then ``signoff-c5`` (``make signoff-rev-c`` at ``ee08cfc``: SIGNOFF PASS, own checks pass); figures from sign-off
     - 136,481 (synthesis; 136,470 by sign-off's count)
     - +30.3
     - 0
     - +9.1
     - 0
     - 0 from the router and the routing check
     - 19,774 (sign-off)
     - ``eco-revisions.rst``
