Setup repair at placement
=========================

RTL of commit ``101ac97``. The resize-stage hook ``flow/place_repair.tcl`` (``POST_RESIZE_TCL``),
then detailed placement, run on the resized database of ``full-p4c`` (``3_4_place_resized.odb``)
with the committed implementation constraints read again, 4 threads. This is not a full run:
the global placement underneath is that of ``full-p4c``, which ran before ``scan_en`` had its
bound. A clean run of the flow at this commit places with the bound from the start.

Why
---

``full-p4c`` read -106 ps at placement against the placed target of -62 ps (5% of the period),
although repair after the tree reached -1.1 ps on the same netlist. ORFS's place stage runs only
``repair_design``; setup repair first ran after the tree. The worst paths (a stage beta pointer
through the pointer crossbar into a macro-stage PE's g adder and the result word) are long in
logic depth, not in wire, so sizing and threshold swaps close them.

A first try of the hook read the floorplan stage's constraints as ``full-p4c`` had written them,
without the ``scan_en`` bound. Repair then chased 13,929 ``SE`` endpoints for 678 s and ended at
-20.9 ps, with 213 clones and 117 buffers spent on a static enable. With the bound in place:

.. code-block:: text

   worst slack max -106.91      tns max -16505.95       (before the hook)
   [INFO RSZ-0094] Found 412 endpoints with setup violations.
   [INFO RSZ-0059] Removed 1 buffers.
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 262 instances: 60 up, 0 up match, 0 down, 202 VT
   worst slack max 0.77         tns max 0.00            (after the hook, 154 s)
   worst slack max -5.18        tns max -32.27          (after detailed placement)
   worst slack min -11.46                               (hold waits for the tree)

The worst endpoint after detailed placement is ``u_dec.result_low[204]`` (-5.2 ps), from the
comparator word ``u_dec.comp_word[0]`` through the same result-select logic.

Result
------

Placed WNS -5.2 ps and TNS -32 ps at SS in ``func`` mode, with scan flops, clock gates, 5% OCV and
35 ps uncertainty: inside the placed target of -62 ps. The hook is now part of the flow
(``flow/config.mk``). The routed run ``full-p4c`` was placed without it.
