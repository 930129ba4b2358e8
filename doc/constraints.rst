Timing constraints
==================

Tideway-PBCH is timed in two modes, each with its own SDC: ``func`` (constraints/func.sdc) with ``clk`` at
1250 ps and ``scan_en`` held low, and ``shift`` (constraints/shift.sdc) with ``clk`` at 10000 ps and
``scan_en`` held high. ``ring_clk`` runs at 10000 ps in both modes and is asynchronous to ``clk``. Both clocks
carry 35 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late, and the
three SRAM macros, whose Liberty views are typical only, by 10% on their cell delays. Every input is driven
by BUFx4_ASAP7_75t_R and every output is loaded with 4 fF. Port delays count from the mean clock arrival at
the block's registers, so the insertion delay of the clock tree is not charged to the internal path, while
skew between the port registers and that mean still is. Every minimum delay is 0, so the port registers must
meet hold against an outside path of no length. The time left inside the block is the period less the
external delay and the setup uncertainty, and it must also cover the clock-to-output or setup time of the
port register.

The stream and ring budgets are those of the specification. In ``shift`` the stream ports keep their
functional delays, because the neighbouring blocks' logic and wires take the same time whatever the clock
period. The scan ports reach the tester over the chip's scan bus, which is given 40% of the period on each
side (4000 ps in ``shift``). Chains 0 to 14 shift on ``clk`` and chain 15 on ``ring_clk``, so each scan port
is timed against the clock of its chain. The same 40% share applies in ``func`` (500 ps on ``clk``), because
the timer times the scan input of every scan flop whatever ``scan_en`` holds, and each scan output follows
the last flop of its chain.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pin and feed only the first stage of a two-flop
synchronizer. Each has an input delay of 0 against its own clock, which only anchors the path, a maximum
delay of 1250 ps to that first stage with clock latency ignored, and no hold check. Between ``clk`` and
``ring_clk`` the requests and acknowledges pass two-flop synchronizers, and the data that they qualify is
held from request to acknowledge. The destination acts on a synchronized request no earlier than two of its
own edges after the first stage can sample it. A bound of 1250 ps on every crossing path in both directions,
with clock latency ignored and no hold check, is at most one destination period in either mode, so the data
settles a full period before it is used. No clock groups or false paths are set between the two clocks.

.. list-table:: Port budgets and bounds (ps)
   :header-rows: 1

   * - ports
     - clock
     - delay in and out, func
     - left inside, func
     - delay in and out, shift
     - left inside, shift
   * - ``tone_tdata``, ``tone_tvalid``, ``tone_tlast``, ``tone_tready``
     - ``clk``
     - 500
     - 715
     - 500
     - 9465
   * - ``res_ready``, ``res_data``, ``res_valid``
     - ``clk``
     - 680
     - 535
     - 680
     - 9285
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_so``
     - ``ring_clk``
     - 4500
     - 5465
     - 4500
     - 5465
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500
     - 715
     - 4000
     - 5965
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4000
     - 5965
     - 4000
     - 5965
   * - ``rst_n``, ``ring_rst_n`` to the first synchronizer stage
     - none
     - 
     - 1250 maximum
     - 
     - 1250 maximum
   * - crossings between ``clk`` and ``ring_clk``, both directions
     - none
     - 
     - 1250 maximum
     - 
     - 1250 maximum

Implementation constraints
--------------------------

The flow reads constraints/flow.sdc, which is ``func`` with ``scan_en`` left free, so that placement,
tree and route repair also see the shift paths through the scan inputs and mend their hold. Sign-off
never reads it. ``scan_en`` is static in both modes and changes only between them, while the tester
holds the clocks, so the flow bounds its paths by the shift period (``set_max_delay 10000``) with the
usual 500 ps input delay and a minimum of 0. The bound keeps every ``SE`` pin constrained without sizing a
tree of 14,500 loads for one core cycle.
