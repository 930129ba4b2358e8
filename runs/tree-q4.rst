Tree variants for the 300 ps build target (tree-q0 to tree-q8)
==============================================================

The routed ``clk`` tree of full-a2 reads 265.6 to 316.0 ps at SS, 16 ps over the build target of
300 ps (the limit of 350 ps is met). The latest arrival is set by the path from the pin: in the
binary trunk every tap point is eight buffers from the pin, and the levels below 43 um of branch
cost 18 to 24 ps of cell delay each for under 4 ps of wire. Splitting the lower boxes into four
quadrants removes buffer levels where the wires are short.

Every variant was built tree-only on full-a2's placed database (``flow/cts_stage.tcl`` with
``PBCH_CTS_TREE_ONLY=1``, 2 threads, about 3 minutes each) and read with
``scripts/check_clock_tree.tcl`` on the placement estimate (clock wires on M5, SS). The
input slews by level come from the same estimate. Three were then routed globally with the
flow's layer settings, and their arrivals by level were read with ``scripts/clock_levels.tcl``
on the global route's parasitics at SS (no pin access, 1 thread, about 21 minutes each).

.. code-block:: text

   variant    four-way boxes             buffers to tap   placement estimate        worst trunk input slew
   tree-q0    none (full-a2's trunk)     8                307.0 to 348.0 ps (41.0)  58.4 ps
   tree-q2    2 x 2                      7                293.8 to 333.4 ps (39.6)  not read
   tree-q4    4 x 4 and 2 x 2            6                276.6 to 320.0 ps (43.4)  58.4 ps
   tree-q8    8 x 8, 4 x 4 and 2 x 2     5                274.2 to 317.7 ps (43.5)  86.3 ps
   tree-qtop  16 x 8, 8 x 4 and 4 x 2    5                286.2 to 323.6 ps (37.3)  144.5 ps
   tree-x24   as tree-qtop, BUFx24 trunk  5                307.3 to 344.1 ps (36.8)  not read

   at global route                       earliest   mean     latest   worst trunk input slew
   tree-q0                               306.3      323.5    352.2    51.2 ps
   tree-q4                               275.9      297.8    323.6    not read
   tree-qtop                             276.4      297.0    317.2    118.5 ps

tree-qtop and tree-x24 were built with a first form of the setting, which listed the depths to
split four ways; the committed setting (``PBCH_TREE_QUAD_SPAN``) splits a box four ways once both
its sides are within the span, which gives tree-q2, tree-q4 and tree-q8 for spans of 2, 4 and 8.

A four-way split at the top puts about 340 um of wire and four buffer inputs on one buffer, and
the next level's input slew reaches 144 ps on the estimate (118 ps at global route), against a
clock slew limit of 60 ps at TT. The larger trunk buffer of tree-x24 loads each parent with more
input capacitance and ends 20 ps later. tree-q8 gains 2 ps over tree-q4 for an input slew of
86 ps. tree-q4 takes 28 ps off the latest arrival at both estimates and keeps the worst trunk
input slew of the binary trunk. The flow builds it with ``PBCH_TREE_QUAD_SPAN=4``. The setting's
default was first kept at 1, the binary trunk with which revision A was then built and signed
off, because revisions B and C start from A's final database, and the figures of the README and
the integration notes described that database. Since ``676e4ef`` it is 4, with A, B and C built
again on it (runs full-a3, eco-b5 and eco-c4).

A review of the change worked cases through it on tree-q4's database: empty quadrants (nine of
the 32 nodes of 2 x 2 regions drive two or three children, absorbed by the tap sizing), moved
points (eleven such nodes leave a macro's halo, by up to 14.1 um, and the tap outputs spread
over 21.1 ps against 14.1 ps for the binary trunk), grid settings (every region is reached once),
the tools that read the tree by its cell names, and ``ring_clk`` (unchanged). Its findings are in
the design review's table (Q1 to Q5).

For the binary trunk the global-route estimate lies 36 ps above the routed and extracted tree
of full-a2 (352.2 against 316.0 ps). The estimate takes each layer's own resistance, so the
offset does not come from the wire model's layer; its cause was not traced. With the same offset
tree-q4 would route at about 288 ps. Run full-q4 then routed it on the same placement and read
247.4 to 287.3 ps with 39.9 ps of skew (``runs/full-q4.rst``).

Not tried: a four-way split at the top with a buffer at each end of the H's bar, and moving the
root from the core centre toward the pin.
