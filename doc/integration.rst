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
     - final database of run ``eco5`` (tree of run ``full-p4c``)
     - not signed off: run ``signoff-eco5`` misses hold at FF by 0.09 ps at one scan input, and
       leaves 13 pins over the slew limit at SS and one clock pin over the clock slew limit at TT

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
``shift`` views of revision A then differ only in the clock tree path, by less than 0.2 ps,
because the scan flops' arcs from ``SI`` do not depend on ``SE``.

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
     - 115.1
     - 55.7
     - 25.1
     - 250.4
     - 209.4
     - 188.0
   * - A
     - ``res_ready``
     - ``clk``
     - -24.3
     - -13.8
     - -9.3
     - 273.1
     - 201.4
     - 163.5
   * - A
     - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``ring_clk``
     - 370.0
     - 248.5
     - 192.3
     - 85.5
     - 67.9
     - 62.1
   * - A
     - ``scan_in[14:0]``
     - ``clk``
     - -115.1
     - -61.6
     - -39.2
     - 332.6
     - 243.0
     - 196.4
   * - A
     - ``scan_in[15]``
     - ``ring_clk``
     - -17.3
     - 1.3
     - 8.5
     - 57.8
     - 29.7
     - 16.8
   * - A
     - ``rst_n``
     - ``clk``
     - -280.9
     - -217.7
     - -180.0
     - none
     - none
     - none
   * - A
     - ``ring_rst_n``
     - ``ring_clk``
     - -126.5
     - -96.8
     - -78.5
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
     - 546.4
     - 408.3
     - 329.0
   * - A
     - ``res_data``, ``res_valid``
     - ``clk``
     - 703.7
     - 523.9
     - 421.8
   * - A
     - ``ring_so``
     - ``ring_clk``
     - 278.0
     - 200.4
     - 156.9
   * - A
     - ``scan_out[14:0]``
     - ``clk``
     - 585.1
     - 457.6
     - 385.5
   * - A
     - ``scan_out[15]``
     - ``ring_clk``
     - 312.0
     - 243.8
     - 206.0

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
     - eco5
     - ``clk``
     - SS
     - 14,044
     - 350.6
     - 407.2
     - 481.3
   * - A
     - eco5
     - ``clk``
     - TT
     - 14,044
     - 260.1
     - 303.7
     - 358.4
   * - A
     - eco5
     - ``clk``
     - FF
     - 14,044
     - 210.0
     - 246.3
     - 291.1
   * - A
     - eco5
     - ``ring_clk``
     - SS
     - 425
     - 163.2
     - 178.3
     - 192.9
   * - A
     - eco5
     - ``ring_clk``
     - TT
     - 425
     - 119.4
     - 130.7
     - 141.6
   * - A
     - eco5
     - ``ring_clk``
     - FF
     - 425
     - 95.2
     - 104.5
     - 113.1

On revision A the sinks of ``clk`` spread over 131 ps at SS from earliest to latest. The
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
     - eco5
     - LVT
     - 27,838
     - 17.67
     - 6,816.6
     - 33.55
   * - A
     - eco5
     - RVT
     - 116,248
     - 73.80
     - 11,933.9
     - 58.74
   * - A
     - eco5
     - SLVT
     - 13,427
     - 8.52
     - 1,565.0
     - 7.70
   * - A
     - eco5
     - all
     - 157,513
     - 100.00
     - 20,315.6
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
     - signoff-eco5
     - ``test=workload``, ``func``, TT
     - 56.78
     - 3.63
     - 2.64
     - 5.26
     - 45.24
     - 1.65
     - 28,447.5
     - 1,615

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
     - signoff-eco5
     - VDD
     - 0.96
     - 6.73
     - ``u_llr1.u_macro``
   * - A
     - signoff-eco5
     - VSS
     - 1.31
     - 9.19
     - ``clkbuf_sram_u_tone_b0_dmrs_u_macro``

Estimates
=========

The three SRAM masters (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeram7_64x256``) have a
typical view only. These figures rest on it and are estimates:

- the timing of every path that starts or ends at an SRAM, at SS and FF, where the typical delays
  are derated by 10% instead of being characterized (inside the block only; no path from a port
  reaches an SRAM, and no SRAM drives an output),
- the SRAM share of power, 45.24 of 56.78 mW on revision A, which is what the view states,
- the supply drop, which follows those currents (the worst ``VDD`` point of revision A lies at an
  SRAM, the worst ``VSS`` point at an SRAM clock buffer).

The Liberty views, the port budgets and the clock insertion do not depend on the SRAM views.

Figures
=======

The tables above are refreshed for a revision by ``make handoff-figures FLOW_BUILD=<run>
HANDOFF_REVISION=<letter> HANDOFF_SIGNOFF=<report.json of its sign-off run>``, which prints the
revision's rows of each table (``scripts/handoff_figures.tcl`` measures insertion and flavours,
``scripts/handoff_rows.py`` reads the views and the sign-off report). ``make handoff-check`` fails
when a view is missing or empty, when a constraint file sources a file or names an absolute path,
or when a ``shift`` view has no setup and hold arcs from a scan input.
