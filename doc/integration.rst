=====================================
Tideway-PBCH integration notes
=====================================

``pbch_top`` is delivered as a hard block of 351.000 x 175.500 um on ASAP7, flat, with 11 SRAM
macros inside. It runs on two clocks: ``clk`` at 1,250 ps, the core clock, and ``ring_clk`` at
10 ns, the clock of the register ring, asynchronous to ``clk``. It is timed in two modes, ``func``
with ``scan_en`` low and ``shift`` with ``scan_en`` high, at three corners.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM views
     - parasitics
   * - SS
     - 0.63 V, 100 C
     - typical (0.70 V, 25 C), cell delays derated by 10%
     - one extraction, ASAP7 has one set of RC rules
   * - TT
     - 0.70 V, 25 C
     - typical
     - as SS
   * - FF
     - 0.77 V, 0 C
     - typical, cell delays derated by 10%
     - as SS

SS is the corner that sign-off requires. TT and FF views are delivered as well.

Revisions
=========

Each revision is handed over from the final database of one flow run. Its figures below carry the
revision letter and the run that made them.

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - state
   * - A
     - final database of run ``full-a3`` (the four-way clock trunk; flow of ``676e4ef``), built again
       from an empty folder as run ``full-a4``, which repeated full-a3's recorded figures
     - signed off: run ``signoff-a4``, SIGNOFF PASS; own checks pass
   * - B
     - final database of run ``eco-b6``: full-a4's final database with the eco of late change 1, with normalized metrics
     - not signed off: run ``signoff-b7`` gives SIGNOFF OPEN, as its eco adds 324 cells against at most 300; every other check and every own check passes
   * - C
     - final database of run ``eco-c5``: full-a4's final database with the eco of late change 2 (no cell swapped by the late changes' timing stage)
     - signed off: run ``signoff-c5``, SIGNOFF PASS; own checks pass

Release 1.0 was handed over from the earlier runs ``full-a1e``, ``eco-b2`` and ``eco-c2``, and
release 1.1 from ``full-a2``, ``eco-b4`` and ``eco-c3``, both with the binary clock trunk. The
figures below are those of ``full-a3``, ``eco-b6`` and ``eco-c5``, from which no release is cut.
B's and C's frozen tables in sign-off hold the ports, pins, pin order, outline, clock tree,
placement and the supply-only layers M8, M9, V7 and V8.

Views
=====

Every view of a revision is made by ``make handoff`` from the final database and lands in one
folder. Each timing view is written in an OpenROAD session of its own, with one corner loaded, so
that no corner's clock-to-output leaks into another's view.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pbch.gds``
     - layout, with fill, as sign-off read it
   * - ``pbch.v``
     - final netlist, without physical-only cells
   * - ``pbch.lef``
     - abstract: pins, and M1 to M9 blocked over the whole block
   * - ``pbch_ss.spef``, ``pbch_tt.spef``, ``pbch_ff.spef``
     - extracted parasitics of the final database, the same for every corner
   * - ``pbch_func.sdc``, ``pbch_shift.sdc``
     - the block's constraints of each mode, with the reference registers of the port budgets
       written out by name
   * - ``pbch_MODE_CORNER.lib``
     - Liberty timing view of each mode at SS, TT and FF, cell ``pbch_top``

The constraint files stand alone: they source no file and name no path. Each port budget counts
from a named register whose clock arrival lies nearest the mean arrival of its clock at every
corner.

The Liberty views are written from the mode's constraints without the input driving cells, so
each arc starts at an ideal edge on the block's pin and the integrating level adds its own driver.
The on-chip variation derates of the block are not in the views, and the clock source latency is
zero. The clock pins carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``.

The ASAP7 clock gates (ICG) condition their fall arc from ``CLK`` to ``GCLK`` on ``ENA + !ENA *
SE``. With ``scan_en`` held high, OpenSTA then passes no rising clock edge through a gate, and the
``shift`` view lost the arcs of chains 0 to 14. The views, the constraints and the figures are
therefore timed with a copy of the sequential libraries that lacks this condition. The ``func`` and
``shift`` views of revision A on run ``eco5`` then differed only in the clock tree path, by less
than 0.2 ps, because the scan flops' arcs from ``SI`` do not depend on ``SE``; this comparison was
not repeated on the later runs.

Pins and budgets
================

Pins lie on M4 on the east and west edges and on M5 on the north and south edges. Which port sits
on which edge, and the function of each, is given in the interface specification, section Ports.
Supplies ``VDD`` and ``VSS`` are M9 straps 1.6 um wide across the core, every 10.8 um for each
net.

The budgets are those of the timing constraints document (table Port budgets and bounds). Every input
is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Every minimum delay is 0, so the
neighbour must hold its data for as long as the port register's hold needs. Maximum delays count
from the mean clock arrival at the block's registers, whose figures per corner are under Clocks.

.. list-table:: Port budgets (ps), outside delay against the period
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``tone_tdata``, ``tone_tvalid``, ``tone_tlast`` in, ``tone_tready`` out
     - ``clk``
     - 500 of 1,250
     - 500 of 10,000
   * - ``res_ready`` in, ``res_data``, ``res_valid`` out
     - ``clk``
     - 680 of 1,250
     - 680 of 10,000
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update`` in, ``ring_so`` out
     - ``ring_clk``
     - 4,500 of 10,000
     - 4,500 of 10,000
   * - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``clk``
     - 500 of 1,250
     - 4,000 of 10,000
   * - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``ring_clk``
     - 4,000 of 10,000
     - 4,000 of 10,000
   * - ``rst_n``, ``ring_rst_n`` to the first synchronizer stage
     - none
     - at most 1,250, no hold
     - at most 1,250, no hold
   * - ``scan_en``
     - none
     - static, held at 0
     - static, held at 1

``scan_en`` changes only between the modes, with the clocks stopped. The block's own flow bounds
its paths by the shift period, so ``scan_en`` must be stable 10,000 ps before the first clock
edge after a change.

The Liberty views give what the block needs at its pins, measured from the edge at the clock pin
of the block. The tables hold the worst bit of each group. A negative setup time allows the data
to arrive after the clock edge at the pin, because the edge reaches the port registers only after
the clock tree's insertion delay. The scan ports are read from the ``shift`` view, and the others
from the ``func`` view. The reset pins have a setup arc only, which anchors the bound on the path
to the first synchronizer stage.

.. list-table:: Setup and hold at the clock pin (ps)
   :header-rows: 1

   * - revision
     - inputs
     - clock
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - A
     - ``tone_tdata``, ``tone_tvalid``, ``tone_tlast``
     - ``clk``
     - 255.1
     - 143.2
     - 81.3
     - 145.6
     - 131.8
     - 123.8
   * - A
     - ``res_ready``
     - ``clk``
     - 108.0
     - 69.0
     - 45.4
     - 134.4
     - 114.8
     - 106.5
   * - A
     - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``ring_clk``
     - 327.0
     - 232.4
     - 191.8
     - 18.7
     - 22.1
     - 26.3
   * - A
     - ``scan_in[14:0]``
     - ``clk``
     - 3.0
     - 12.7
     - 9.8
     - 178.9
     - 143.6
     - 131.4
   * - A
     - ``scan_in[15]``
     - ``ring_clk``
     - 49.9
     - 46.1
     - 41.1
     - -11.0
     - -17.1
     - -15.6
   * - A
     - ``rst_n``
     - ``clk``
     - -165.6
     - -139.2
     - -125.0
     - none
     - none
     - none
   * - A
     - ``ring_rst_n``
     - ``ring_clk``
     - -54.3
     - -44.8
     - -38.9
     - none
     - none
     - none
   * - B
     - ``tone_tdata``, ``tone_tvalid``, ``tone_tlast``
     - ``clk``
     - 254.6
     - 142.8
     - 80.9
     - 146.1
     - 132.3
     - 124.3
   * - B
     - ``res_ready``
     - ``clk``
     - 107.5
     - 68.5
     - 45.0
     - 134.9
     - 115.3
     - 106.9
   * - B
     - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``ring_clk``
     - 327.0
     - 232.4
     - 191.8
     - 18.7
     - 22.1
     - 26.3
   * - B
     - ``scan_in[14:0]``
     - ``clk``
     - 2.5
     - 12.2
     - 9.4
     - 179.4
     - 144.1
     - 131.9
   * - B
     - ``scan_in[15]``
     - ``ring_clk``
     - 49.9
     - 46.1
     - 41.1
     - -11.0
     - -17.1
     - -15.6
   * - B
     - ``rst_n``
     - ``clk``
     - -166.3
     - -139.8
     - -125.6
     - none
     - none
     - none
   * - B
     - ``ring_rst_n``
     - ``ring_clk``
     - -54.3
     - -44.8
     - -38.9
     - none
     - none
     - none
   * - C
     - ``tone_tdata``, ``tone_tvalid``, ``tone_tlast``
     - ``clk``
     - 255.0
     - 143.2
     - 81.3
     - 145.6
     - 131.8
     - 123.9
   * - C
     - ``res_ready``
     - ``clk``
     - 108.1
     - 69.0
     - 45.4
     - 134.4
     - 114.8
     - 106.4
   * - C
     - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``ring_clk``
     - 337.0
     - 239.3
     - 196.7
     - 18.5
     - 22.1
     - 26.3
   * - C
     - ``scan_in[14:0]``
     - ``clk``
     - 3.0
     - 12.6
     - 9.8
     - 179.0
     - 143.7
     - 131.5
   * - C
     - ``scan_in[15]``
     - ``ring_clk``
     - 49.9
     - 46.1
     - 41.0
     - -11.0
     - -17.1
     - -15.6
   * - C
     - ``rst_n``
     - ``clk``
     - -165.5
     - -139.2
     - -125.0
     - none
     - none
     - none
   * - C
     - ``ring_rst_n``
     - ``ring_clk``
     - -54.3
     - -44.8
     - -38.9
     - none
     - none
     - none

.. list-table:: Clock to output at 4 fF (ps)
   :header-rows: 1

   * - revision
     - outputs
     - clock
     - SS
     - TT
     - FF
   * - A
     - ``tone_tready``
     - ``clk``
     - 467.9
     - 365.8
     - 308.5
   * - A
     - ``res_data``, ``res_valid``
     - ``clk``
     - 576.0
     - 425.5
     - 340.7
   * - A
     - ``ring_so``
     - ``ring_clk``
     - 208.5
     - 150.8
     - 118.9
   * - A
     - ``scan_out[14:0]``
     - ``clk``
     - 444.0
     - 355.6
     - 308.6
   * - A
     - ``scan_out[15]``
     - ``ring_clk``
     - 259.3
     - 212.1
     - 186.6
   * - B
     - ``tone_tready``
     - ``clk``
     - 468.4
     - 366.3
     - 308.9
   * - B
     - ``res_data``, ``res_valid``
     - ``clk``
     - 576.5
     - 425.9
     - 341.2
   * - B
     - ``ring_so``
     - ``ring_clk``
     - 208.5
     - 150.8
     - 118.9
   * - B
     - ``scan_out[14:0]``
     - ``clk``
     - 444.5
     - 356.0
     - 309.0
   * - B
     - ``scan_out[15]``
     - ``ring_clk``
     - 259.4
     - 212.3
     - 186.8
   * - C
     - ``tone_tready``
     - ``clk``
     - 467.9
     - 365.9
     - 308.5
   * - C
     - ``res_data``, ``res_valid``
     - ``clk``
     - 576.0
     - 425.5
     - 340.7
   * - C
     - ``ring_so``
     - ``ring_clk``
     - 208.5
     - 150.8
     - 118.9
   * - C
     - ``scan_out[14:0]``
     - ``clk``
     - 444.0
     - 355.6
     - 308.6
   * - C
     - ``scan_out[15]``
     - ``ring_clk``
     - 260.4
     - 212.9
     - 187.2

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - uncertainty, setup and hold
     - domain
   * - ``clk``
     - 1,250 ps
     - 10,000 ps
     - 35 and 8 ps
     - core, scan chains 0 to 14
   * - ``ring_clk``
     - 10,000 ps
     - 10,000 ps
     - 35 and 8 ps
     - register ring, scan chain 15

The two clocks are asynchronous. Every crossing passes a two-flop synchronizer or is qualified by a
synchronized handshake, and is bounded at 1,250 ps without hold inside the block. The integrating
level needs no relation between the two clocks.

Insertion delay is measured from the block's clock pin, driven as in the constraints, to the clock
pin of every register and SRAM (11 of them on ``clk``), on the extracted parasitics with nominal
delays. Clock gates are not counted as sinks. The earliest figure is the least early arrival, the
latest the greatest late arrival, and the mean is taken over the midpoints of early and late
arrival at each sink. The mean is the reference of the port budgets.

.. list-table:: Clock insertion (ps)
   :header-rows: 1

   * - revision
     - run
     - clock
     - corner
     - sinks
     - earliest
     - mean
     - latest
   * - A
     - full-a3
     - ``clk``
     - SS
     - 14,044
     - 236.9
     - 260.2
     - 287.3
   * - A
     - full-a3
     - ``clk``
     - TT
     - 14,044
     - 187.1
     - 205.3
     - 225.0
   * - A
     - full-a3
     - ``clk``
     - FF
     - 14,044
     - 161.4
     - 177.1
     - 193.0
   * - A
     - full-a3
     - ``ring_clk``
     - SS
     - 425
     - 95.2
     - 105.7
     - 116.5
   * - A
     - full-a3
     - ``ring_clk``
     - TT
     - 425
     - 71.9
     - 80.1
     - 88.3
   * - A
     - full-a3
     - ``ring_clk``
     - FF
     - 425
     - 59.7
     - 66.9
     - 73.7
   * - B
     - eco-b6
     - ``clk``
     - SS
     - 14,044
     - 237.4
     - 260.7
     - 287.8
   * - B
     - eco-b6
     - ``clk``
     - TT
     - 14,044
     - 187.5
     - 205.8
     - 225.4
   * - B
     - eco-b6
     - ``clk``
     - FF
     - 14,044
     - 161.8
     - 177.6
     - 193.4
   * - B
     - eco-b6
     - ``ring_clk``
     - SS
     - 425
     - 95.2
     - 105.7
     - 116.5
   * - B
     - eco-b6
     - ``ring_clk``
     - TT
     - 425
     - 71.9
     - 80.1
     - 88.3
   * - B
     - eco-b6
     - ``ring_clk``
     - FF
     - 425
     - 59.7
     - 66.9
     - 73.7
   * - C
     - eco-c5
     - ``clk``
     - SS
     - 14,046
     - 236.9
     - 260.2
     - 287.3
   * - C
     - eco-c5
     - ``clk``
     - TT
     - 14,046
     - 187.1
     - 205.4
     - 225.0
   * - C
     - eco-c5
     - ``clk``
     - FF
     - 14,046
     - 161.4
     - 177.2
     - 193.0
   * - C
     - eco-c5
     - ``ring_clk``
     - SS
     - 426
     - 95.2
     - 105.8
     - 117.6
   * - C
     - eco-c5
     - ``ring_clk``
     - TT
     - 426
     - 71.9
     - 80.2
     - 89.2
   * - C
     - eco-c5
     - ``ring_clk``
     - FF
     - 426
     - 59.7
     - 67.0
     - 74.5

On each revision the sinks of ``clk`` spread over about 50 ps at SS from earliest to latest. The
integrating level balances its tree to the mean and takes the spread from the clock tree paths of
the Liberty view.

Threshold flavours
==================

Cells are counted without fillers, decaps, taps and macros.

.. list-table:: Flavour mix
   :header-rows: 1

   * - revision
     - run
     - flavour
     - cells
     - share of cells (%)
     - area (um2)
     - share of area (%)
   * - A
     - full-a3
     - LVT
     - 24,027
     - 15.97
     - 6,183.2
     - 31.27
   * - A
     - full-a3
     - RVT
     - 111,135
     - 73.86
     - 11,509.7
     - 58.21
   * - A
     - full-a3
     - SLVT
     - 15,315
     - 10.18
     - 2,078.8
     - 10.51
   * - A
     - full-a3
     - all
     - 150,477
     - 100.00
     - 19,771.8
     - 100.00
   * - B
     - eco-b6
     - LVT
     - 24,027
     - 15.93
     - 6,183.2
     - 31.22
   * - B
     - eco-b6
     - RVT
     - 111,135
     - 73.70
     - 11,509.7
     - 58.12
   * - B
     - eco-b6
     - SLVT
     - 15,639
     - 10.37
     - 2,110.1
     - 10.66
   * - B
     - eco-b6
     - all
     - 150,801
     - 100.00
     - 19,803.1
     - 100.00
   * - C
     - eco-c5
     - LVT
     - 24,030
     - 15.97
     - 6,184.3
     - 31.28
   * - C
     - eco-c5
     - RVT
     - 111,142
     - 73.85
     - 11,510.3
     - 58.21
   * - C
     - eco-c5
     - SLVT
     - 15,315
     - 10.18
     - 2,078.8
     - 10.51
   * - C
     - eco-c5
     - all
     - 150,487
     - 100.00
     - 19,773.5
     - 100.00

Resets
======

Both reset pins are asynchronous and active low. Each enters a two-flop synchronizer of its own
clock, and the registers behind it reset synchronously. The minimum lengths below let the other
domain see its handshake partner go idle before the reset ends, so that neither handshake loses or
repeats a transfer. What each reset clears and keeps is given in the interface specification,
section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - other clock
   * - ``rst_n``
     - 64 ``clk`` cycles
     - ``ring_clk`` running
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ``clk`` running
   * - both
     - the longer of the two
     - both running

From power-up every core output is undefined until a low ``rst_n`` has passed the synchronizer
(three edges of ``clk``), so the neighbours ignore the streams until then. After ``ring_rst_n``
rises, the ring ignores its strobes on the first four rising edges of ``ring_clk``.

Power
=====

Power is taken from sign-off's analysis of the gate-level ``workload`` run: six SSBs, each decoded
on both hypotheses, over 28,447.5 ns with ``clk`` at 1,250 ps and ``ring_clk`` at 10 ns, at TT.
The activity comes from a simulation without cell delays, so glitch power is left out. The SRAM
figure is an estimate (see Estimates). Leakage is part of the other columns.

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - revision
     - run
     - test, mode, corner
     - total
     - clock network
     - registers
     - logic
     - SRAMs
     - leakage
     - workload (ns)
     - energy (nJ)
   * - A
     - signoff-a4
     - ``test=workload``, ``func``, TT
     - 56.98
     - 4.26
     - 2.63
     - 4.86
     - 45.23
     - 1.73
     - 28,447.5
     - 1,621
   * - B
     - signoff-b7
     - ``test=workload``, ``func``, TT
     - 56.98
     - 4.26
     - 2.63
     - 4.87
     - 45.23
     - 1.73
     - 28,447.5
     - 1,621
   * - C
     - signoff-c5
     - ``test=workload``, ``func``, TT
     - 56.98
     - 4.26
     - 2.64
     - 4.86
     - 45.23
     - 1.73
     - 28,447.5
     - 1,621

Supply drop
===========

The static drop is solved with the supplies fed at the points under the chip's bump array over the
block, 144 for ``VDD`` and 99 for ``VSS``, with the workload's currents at TT. The limit is 3% of
0.70 V. The drop in the chip's grid up to those points is not included.

.. list-table:: Static drop
   :header-rows: 1

   * - revision
     - run
     - net
     - worst drop (%)
     - worst drop (mV)
     - at
   * - A
     - signoff-a4
     - VDD
     - 0.97
     - 6.81
     - ``u_llr1.u_macro``
   * - A
     - signoff-a4
     - VSS
     - 1.30
     - 9.12
     - ``clktree_clk_r0_7_m0_leaf0``
   * - B
     - signoff-b7
     - VDD
     - 0.97
     - 6.81
     - ``u_llr1.u_macro``
   * - B
     - signoff-b7
     - VSS
     - 1.30
     - 9.12
     - ``clktree_clk_r0_7_m0_leaf0``
   * - C
     - signoff-c5
     - VDD
     - 0.97
     - 6.81
     - ``u_llr1.u_macro``
   * - C
     - signoff-c5
     - VSS
     - 1.30
     - 9.12
     - ``clktree_clk_r0_7_m0_leaf0``

Estimates
=========

The three SRAM masters (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeram7_64x256``) have a
typical view only. These figures rest on it and are estimates:

- the timing of every path that starts or ends at an SRAM, at SS and FF, where the typical delays
  are derated by 10% instead of being characterized (inside the block only; no path from a port
  reaches an SRAM, and no SRAM drives an output),
- the SRAM share of power, 45.23 of 56.98 mW on each revision, which is what the view states,
- the supply drop, which follows those currents (the worst ``VDD`` point of each revision lies at
  an SRAM, the worst ``VSS`` point at an SRAM's leaf clock buffer).

The Liberty views, the port budgets and the clock insertion do not depend on the SRAM views.

Figures
=======

The tables above are refreshed for a revision by ``make handoff-figures FLOW_BUILD=<run>
HANDOFF_REVISION=<letter> HANDOFF_SIGNOFF=<report.json of its sign-off run>``, which prints the
revision's rows of each table (``scripts/handoff_figures.tcl`` measures insertion and flavours,
``scripts/handoff_rows.py`` reads the views and the sign-off report). ``make handoff-check`` fails
when a view is missing or empty, when a constraint file sources a file or names an absolute path,
or when a ``shift`` view has no setup and hold arcs from a scan input.
