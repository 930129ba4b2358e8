Removal of unselected write-back logic and x2 table copies
==========================================================

Changes to the RTL of commit 101ac97, committed as 0372a3f. The sign-off bench gives the same
results and cycle counts as before. Coverage passes with one exclusion instead of three, and no
mutant of the main draw survives.

Decoder write-back arms
-----------------------

``pbch_polar_seq`` has no data input. After ``start`` it walks the code tree as a function of the
K = 56 information set of TS 38.212, section 5.3.1.2, and of ``PE_PER_PATH``, so every decode takes
the same walk. A write-back flagged frozen or zero chain is handled by the first two arms of the
write-back decode in ``pbch_polar_dec``. The arms of the case on ``{op_stage, op_step}`` serve a
write-back that is neither. Stage 5 has no ``betaL`` chain above it, so ``ZERO_CHAIN`` flags every
stage-5 write-back for any information set, and its general arm did what the zero-chain arm does.
For stages 7 and 8 the walk has three write-backs: (7, 0) follows a frozen subtree, and (7, 256)
and (8, 0) have chains made only of frozen subtrees ((6, 256) and (5, 320), and (7, 0), (6, 128)
and (5, 192)). The single write-back that reads ``betaL`` is (6, 384).

The following were removed, together with the two coverage exclusions that listed them
(``signoff/pbch.toml``):

- the general arms of stage 5, of stage 7 (steps 0 to 6) and of stage 8 (steps 0 to 14),
- the V6, V7 low and V7 high word sources. The source select is now a stage-5 enable, and the
  ``betaL`` read address is fixed at stage 6, word 0,
- the write-back loads of ``hold``, ``result_low`` and ``result_high`` (their ``path_wb`` arms
  and the ``wb_load`` terms of their clock-gate enables).

``hold``, ``result_low`` and ``result_high`` and their gates stay, because the stage-9 and
macro-stage writes use them, so the flop count does not change. An assertion in
``pbch_polar_dec`` now fails when a write-back of any stage other than 6 is neither frozen nor a
zero chain.

``tests/polar_walk/run.sh`` runs the sequencer alone through its walk and counts the write-backs.
It fails on a set with bits 100, 150 and 200 in place of 247, 253 and 254, whose stage-8
write-back must read ``betaL``. Its output at P = 4 (identical at P = 2, 8 and 16):

.. code-block:: text

   walk of 1428 cycles
   stage  frozen  zero chain  reads betaL
       5       2           2            0
       6       2           0            1
       7       1           1            0
       8       0           1            0
   CHECK PASS

and on the bad set ``stage 8: 1 write-backs read betaL words``, ``CHECK FAIL``. The walk takes
1,364 cycles at P = 8 and 1,318 at P = 16, as the specification states.

Rate recovery x2 table
----------------------

Survivor 21 of signoff-eco5 flipped bit 10 of ``X2_START`` in the copy that the seed loop makes
for cell-ID bit 1. In the mutated netlist that copy is indexed by ``31 * (79 - 10 * offset - 1)``,
so it reaches entries 78, 68 and so on down to 8 and never entry 0. Entry 0 itself is needed,
because bit 9's copy selects it for Lmax 8 or 64, hypothesis 7 and a cell ID of 512 or more. No
entry was removed. Instead, the offset now selects one 310-bit row of the table for all ten bits,
and each bit takes its word from that row with a constant select. Every bit of the one remaining
select is reached by some offset.

``tests/rr_seed/run.sh`` compares the x2 seed with the sequence of TS 38.211, section 5.2.1, at
``n = 1600 + 864 v`` for every offset and cell ID (8,192 inputs). It passes on both the old and
the new ``pbch_rate_recovery.sv`` with 0 mismatches. It fails on a spoilt expectation at offset 7
and cell ID 512, and on a copy of the new file with bit 10 of the table flipped (512 mismatches).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - signoff-eco5 (101ac97)
     - this change
   * - sign-off bench
     - 15 of 15, ``bench_ssb_cycles`` 3,564
     - 15 of 15, ``bench_ssb_cycles`` 3,564, other figures equal
   * - coverage, lines
     - 1,765 of 1,765, 28 of 955 points excluded
     - 1,760 of 1,760, 1 of 928 points excluded
   * - coverage, branches
     - 653 of 653
     - 653 of 653
   * - mutants, all
     - 29 of 30, survivor 21
     - 30 of 30
   * - mutants, control
     - 18 of 20, survivors 92 and 102, 110 set aside
     - 17 of 20, survivors 92, 102 and 110
   * - decoder cells (Yosys)
     - 47,254, 5,377.1 um2
     - 44,764, 5,176.7 um2
   * - rate recovery cells (Yosys)
     - 11,955, 2,222.4 um2
     - 11,915, 2,221.2 um2

``make unit`` passes on the change (the decoder bench has 58 cases bit-exact at P = 4, 1,428
cycles a decode). It was not rerun on 101ac97. The sign-off run was
``signoff run signoff/pbch.toml --only lock,design,bench,coverage,mutants -j 4`` (partial, every
selected check passes). It used the sign-off bench of 0372a3f. The bench of 3588cae, which adds
minimum-length resets, passes 15 of 15 on the change too (``--only lock,design,bench``). The cell counts come from Yosys (``read_slang``, ``synth -flatten``,
``abc -D 1250`` on the ASAP7 LVT slow libraries) of each unit alone, with the path-LLR macros as
black boxes. The decoder keeps its 4,744 flops.

Survivor 110 (``u_ctrl.last_bank`` stuck at 1) is in ``pbch_ctrl``, which did not change. In
signoff-eco5 it was set aside after a 2.8-second analysis. In this run its analysis wrote no result
within its CPU limit on a loaded machine, so it counts as a survivor. Survivor 102
(``g_pointer[7].beta_load`` stuck at 1) cannot be caught by any test. The walk reads ``betaL`` of
stage 7 only in the g pass that directly follows the stage-6 write-back, and that write-back loads
the stage-7 beta pointers with identity. No bench was changed for survivors 92, 102 and 110, and
``tests/polar_walk`` and ``tests/rr_seed`` are not yet part of ``make unit``.

Commands::

   tests/polar_walk/run.sh 4 8 2 16
   tests/rr_seed/run.sh
   make unit
   signoff run signoff/pbch.toml --only lock,design,bench -j 4 --out build/rtl_removals/bench
   signoff run signoff/pbch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/rtl_removals/signoff
