=============================
Tideway-PBCH specification
=============================

Tideway-PBCH is the NR physical broadcast channel (PBCH) blind decoder of a 5G handset modem.
It takes the 576 PBCH resource elements of one SS/PBCH block (SSB) from the RE demapper, finds the
SSB-index hypothesis from the PBCH DMRS, equalizes the data tones of two receive antennas and runs
a CRC-aided successive-cancellation list (CA-SCL) polar decoder on the best hypothesis and, when
its CRC fails, on the second best. The result word carries the MIB payload with the SFN,
half-frame bit and SSB index that the payload and the hypothesis imply.

The block is implemented flat on ASAP7 at 800 MHz (1,250 ps at SS, 0.63 V, 100 C) with one
sign-off level, ``pbch``. The reference model (``model/pbch_model.py``) is bit-exact to the RTL's
arithmetic and is the authority wherever this document gives a formula.

Ports, registers, the result word and the rules at the boundaries are in the interface
specification (``doc/interface.rst``).

Data flow
=========

.. code-block:: text

   tone stream -> ingest -> tone buffer (two banks of three 256x64 macros)
                    |                         |
                    +-> DMRS correlator       +-> channel estimator and MRC -> LLR buffer (two 128x64)
                        (during ingest)                                            |
                                                          rate recovery <----------+
                                                                |
                                                     channel LLRs (512 x 8 bits, flops)
                                                                |
                                              polar list decoder (two 64x256 path-LLR macros,
                                              one 64x256 partial-sum and decision macro)
                                                                |
                                                     traceback and CRC24C -> resolver -> result

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - storage
   * - ingest and tone buffer
     - ``pbch_ingest``
     - six fakeram_256x64 (``u_tone_b0_dmrs`` ... ``u_tone_b1_data1``)
   * - DMRS correlator
     - ``pbch_dmrs_corr``
     - run accumulators and scores in flops
   * - channel estimator and MRC equalizer
     - ``pbch_chest_mrc``
     - LLR buffer, two fakeram7_128x64 (``u_llr0``, ``u_llr1``)
   * - descrambler and rate recovery
     - ``pbch_rate_recovery``
     - channel LLR array, 512 x 8 bits in flops
   * - polar list decoder
     - ``pbch_polar_dec``
     - three fakeram7_64x256 (``u_dec.u_llr_a``, ``u_dec.u_llr_b``, ``u_dec.u_psum``)
   * - CRC check
     - ``pbch_crc24c``
     - none
   * - resolver
     - ``pbch_resolver``
     - result word
   * - register ring
     - ``pbch_ring``
     - config and status shift register, config shadow, status copy
   * - SSB sequencer
     - ``pbch_ctrl``
     - bank states and tags

Number formats
==============

Every value is two's complement unless it is called unsigned. ``x >>> n`` is an arithmetic
right shift, which rounds toward minus infinity. ``sat_w(x)`` clamps ``x`` to the signed range of
``w`` bits. ``clip127(x)`` clamps ``x`` to -127..127, so that every LLR is symmetric and its
negation never overflows. Path metrics are unsigned 12-bit numbers and wrap modulo 4,096 in this
revision.

Gold sequences
--------------

All pseudo-random sequences are the length-31 Gold sequence of TS 38.211, section 5.2.1, with
N_C = 1,600. A generator is a pair of 31-bit LFSR states. The RTL starts a sequence at an offset
with a constant GF(2) jump matrix (1,600 steps, and 864 steps for the PBCH scrambling offset)
instead of stepping one bit a cycle.

Ingest and tone buffer
======================

Beats arrive in the order of TS 38.211, section 7.4.3.1.3: symbol 1 (subcarriers 0 to 239), symbol
2 (subcarriers 0 to 47, then 192 to 239), symbol 3 (subcarriers 0 to 239). Beat ``b`` of an SSB has
subcarrier ``k``:

.. list-table::
   :header-rows: 1

   * - beats
     - symbol
     - subcarrier k
   * - 0 to 239
     - 1
     - b
   * - 240 to 287
     - 2
     - b - 240
   * - 288 to 335
     - 2
     - b - 96
   * - 336 to 575
     - 3
     - b - 336

A beat is a DMRS tone when ``k mod 4 = N_ID mod 4``. DMRS tone ``m`` (0 to 143, in arrival order)
is written to word ``m`` of the bank's DMRS macro. Data tone ``d`` (0 to 431, in arrival order) is
written to word ``d`` of data macro 0 when ``d < 216`` and to word ``d - 216`` of data macro 1
otherwise. Each word holds the beat as it arrived (antenna 0 I in bits 15:0, antenna 0 Q in 31:16,
antenna 1 I in 47:32, antenna 1 Q in 63:48).

Banks and tags
--------------

The two banks are filled alternately, bank 0 first after reset. At the first beat of an SSB the
ingest unit latches the core's configuration (cell ID, Lmax, LLR shift, detection threshold) and
the 2-bit SSB sequence number into the bank's tag. Every later unit reads the tag, never the live
configuration. A bank and its tag stay occupied from the SSB's first beat until that SSB's result
has been transferred on the result port, for dropped and undetected SSBs too. ``tone_tready`` is
low while the next bank is occupied, while the core is in reset, until the core holds a valid
configuration, and for the cycle of a configuration copy and the three cycles after it (the
correlator's sequence states settle in that time). After the result transfer that frees the next
bank, ``tone_tready`` stays low for one more cycle.

Framing errors
--------------

An SSB is dropped, with a framing error, when ``tone_tlast`` arrives on any beat but the 576th, or
when the 576th beat arrives without ``tone_tlast``. In the first case ingest starts a new SSB on
the next beat. In the second it discards beats up to and including the next beat with
``tone_tlast``, and starts the new SSB on the beat after it. A dropped SSB keeps its bank and its
sequence number and produces a result with the framing-error flag set, in its place in the result
order. Its result can leave before the discard ends.

DMRS correlator
===============

The correlator runs during ingest on each DMRS tone as it is accepted, for all eight hypotheses
``h`` (i_SSB-bar, 0 to 7) side by side, and is finished a few cycles after the SSB's last beat.

Sequence of hypothesis ``h`` (TS 38.211, section 7.4.1.4.1):
``c_init = 2^11 (h + 1) (floor(N_ID / 4) + 1) + 2^6 (h + 1) + (N_ID mod 4)``, with
``a = c(2m)`` and ``b = c(2m + 1)`` for DMRS tone ``m``, so ``s_I = 1 - 2a`` and ``s_Q = 1 - 2b``.

Product of a received tone ``(x_I, x_Q)`` (16 bits each) with the conjugate sequence, without the
factor 1/sqrt(2), for each antenna:

.. code-block:: text

   p_I = s_I * x_I + s_Q * x_Q        (18-bit signed, sums and differences only)
   p_Q = s_I * x_Q - s_Q * x_I

A run is four consecutive DMRS tones of one symbol segment (tones 4j to 4j + 3). The segments are
symbol 1 (m = 0 to 59), symbol 2 low (60 to 71), symbol 2 high (72 to 83) and symbol 3 (84 to
143), so no run crosses a segment and there are 36 runs. For each run, antenna and hypothesis:

.. code-block:: text

   R = sum of the four p                            (20-bit signed, I and Q)
   r = sat_12(R >>> 6)
   e = r_I^2 + r_Q^2                                (unsigned 24-bit, at most 2^23)
   score[h] += e                                    (unsigned 32-bit, no overflow possible)

The best hypothesis is the one with the largest score, the lower index winning a tie. The second
best is the largest of the others, by the same rule. The SSB is detected when
``score[best] >= threshold * 2^14``. An undetected SSB produces a result without a decode.

A coherent run spans 16 subcarriers. At 30 kHz subcarrier spacing a timing offset of 1 us turns the
phase by 3.0 rad over a run, and the run keeps 68% of its amplitude; over a full symbol the same
offset would turn the phase 11 times.

Channel estimator and MRC
=========================

The estimator works on the bank's DMRS and data macros and produces two LLR sets, one for the best
and one for the second-best hypothesis. Set ``q`` is written to LLR macro ``q``. For each
hypothesis, DMRS tone ``m`` and antenna, the raw estimate ``h_m`` is the correlator's product
``(p_I, p_Q)`` with that hypothesis' sequence. The smoothed estimate is

.. code-block:: text

   H_m = h_(m-1) + 2 h_m + h_(m+1)      (20-bit signed; a neighbour outside the segment is replaced by h_m)
   G_m = sat_12(H_m >>> 6)

A data tone at subcarrier ``k`` of a segment uses the ``G`` of DMRS tone ``segment_base + floor(k_seg / 4)``,
where ``k_seg`` is the subcarrier counted from the segment's first subcarrier (0 or 192). For each
data tone ``d`` and hypothesis, maximum-ratio combining over both antennas:

.. code-block:: text

   z_I = sum over antennas of (G_I * x_I + G_Q * x_Q)      (12 x 16 products, 30-bit sum)
   z_Q = sum over antennas of (G_I * x_Q - G_Q * x_I)
   llr(2d)     = clip127(z_I >>> llr_shift)
   llr(2d + 1) = clip127(z_Q >>> llr_shift)

A positive LLR favours bit 0, as QPSK maps bit 0 to +1/sqrt(2). LLR macro word ``w`` (0 to 107)
holds ``llr(8w)`` to ``llr(8w + 7)``, LLR ``8w + j`` in bits ``8j + 7 : 8j``.

Rate recovery
=============

Rate recovery reads one LLR set (108 words, one a cycle) and writes the 512 channel LLRs of the
polar decoder:

1. Descrambling (TS 38.211, section 7.3.3.1): ``c_init = N_ID`` and offset ``v * 864``, with ``v``
   the two LSBs of the hypothesis for Lmax = 4 and its three bits otherwise. LLR ``i`` is negated
   where ``c(v * 864 + i) = 1``.
2. Repetition (TS 38.212, section 5.4.1.2): ``y(n) = clip127(e(n) + e(n + 512))`` for ``n < 352``,
   and ``y(n) = e(n)`` for ``352 <= n < 512``.
3. Sub-block deinterleaving (TS 38.212, section 5.4.1.1): ``ch(J(n)) = y(n)`` with
   ``J(n) = P(floor(n / 16)) * 16 + (n mod 16)``.

Eight consecutive ``n`` map to eight consecutive, aligned ``ch`` entries, so the array is written
eight entries a cycle: the first 64 words write, and the last 44 add into entries already written.

Polar list decoder
==================

The decoder decodes N = 512, K = 56 with a list of 8. The information set of TS 38.212, section
5.3.1.2 for K = 56 and N = 512 is:

.. code-block:: text

   247 253 254 255 367 375 379 381 382 383 415 431 439 441 443 444 445 446 447 463
   469 470 471 473 474 475 476 477 478 479 483 485 486 487 489 490 491 492 493 494
   495 497 498 499 500 501 502 503 504 505 506 507 508 509 510 511

Tree and arithmetic
-------------------

Stage ``s`` holds 2^s LLRs; stage 9 is the channel array and stage 0 a leaf. A node at stage ``s``
covering ``u(a .. a + 2^s - 1)`` computes its left child with ``f`` and its right child with
``g``, over ``i = 0 .. 2^(s-1) - 1``:

.. code-block:: text

   f(x, y)    = (x < 0) xor (y < 0) ? -min(|x|, |y|) : min(|x|, |y|)
   g(x, y, b) = clip127(y + (b ? -x : x))
   left(i)  = f(alpha(i), alpha(i + 2^(s-1)))
   right(i) = g(alpha(i), alpha(i + 2^(s-1)), betaL(i))

``betaL`` is the partial-sum vector of the left child, ``beta = [betaL xor betaR, betaR]`` is the
node's own when its right child completes, and a leaf's beta is its bit. This is the natural order
of TS 38.212, section 5.3.1.2 (``d = u G_N`` without bit reversal).

Path metrics
------------

Each path ``l`` has an unsigned 12-bit metric ``PM(l)``. At a frozen leaf with LLR ``x`` the bit
is 0 and ``PM += (x < 0) ? -x : 0``. At an information leaf each active path gives two candidates
``(l, 0)`` with ``PM + ((x < 0) ? -x : 0)`` and ``(l, 1)`` with ``PM + ((x > 0) ? x : 0)``.
Candidate ``c = 2l + u`` beats candidate ``c'`` when it is active and ``c'`` is not, or when both
are active or both inactive and ``(metric, c) < (metric', c')``. The rank of a candidate is the
number of candidates that beat it, from 120 pairwise comparisons. The candidate of rank ``r < 8``
becomes path ``r``, active when ``r`` is below the number of active candidates. Paths therefore
stay ordered by metric, path 0 the best. After reset of the decoder only path 0 is active, with
metric 0.

A subtree of 2 x ``PE_PER_PATH`` bits or more whose bits are all frozen is not descended. Each path
adds ``sum over i of ((alpha(i) < 0) ? -alpha(i) : 0)`` of the subtree's root LLRs to its metric,
modulo 4,096, and the subtree's beta is zero. At ``PE_PER_PATH`` = 8 these subtrees are the nodes
(stage, first bit) (7, 0), (6, 128), (5, 192), (4, 224), (6, 256), (5, 320) and (4, 384).
At P = 4 the stage-3 nodes (3, 352), (3, 400), (3, 416) and (3, 448) join them, and the
path metrics of a noisy SSB differ between the two sizes, so the cases are generated at the
package's P.

Memories and lazy copy
----------------------

Each path has, for every stage, a pointer to the physical slot that holds its LLRs of that stage,
and a second pointer to the slot that holds its ``betaL`` of that stage. A path that computes a
stage writes its own slot and points to it. A surviving candidate ``(l, u)`` that becomes path
``r`` takes all of path ``l``'s pointers. Every read of LLRs or partial sums goes through this
pointer crossbar, an 8:1 multiplexer for each destination path, and lands in a flop in the same
cycle. All paths move through the tree in lockstep, so a slot's stage is only overwritten when
every path writes that stage.

.. list-table:: Where each stage lives (``PE_PER_PATH`` = P)
   :header-rows: 1

   * - data
     - macros
     - flops
   * - stage LLRs
     - stages with 2^s >= 2P (8 to 4 at P = 8), lower half in macro A, upper half in macro B
     - stages with 2^s < 2P (3 to 1 at P = 8), 8 slots each
   * - betaL
     - stages 6 to 9 (32 bits or more a path), in the partial-sum macro
     - stages 1 to 5, 8 slots each
   * - decisions
     - one record an information bit, in the partial-sum macro
     - 7 information bits staged before a word is written

Path-LLR macros A and B: a word holds four 8-bit LLRs of each of the eight slots, slot ``l``'s
LLR ``j`` in bits ``32l + 8j + 7 : 32l + 8j``. Word ``base(s) + k`` of macro A holds
``alpha(4k .. 4k + 3)`` of stage ``s`` and the same word of macro B holds
``alpha(2^(s-1) + 4k .. 2^(s-1) + 4k + 3)``. One read of both macros at one address gives four
operand pairs a path. ``base(8) = 0`` and each lower stage follows the one above it (at P = 8:
0, 32, 48, 56, 60; 62 words used).

Partial-sum macro: ``betaL`` of stage 9 at words 0 to 7, stage 8 at 8 to 11, stage 7 at 12 and
13, stage 6 at 14. A word holds 32 bits of each slot, slot ``l`` in bits ``32l + 31 : 32l``, and
word ``k`` of a stage holds ``betaL(32k .. 32k + 31)``. Decisions are at words 16 to 22:
information bit ``t`` (0 to 55, ascending bit index) is in word ``16 + t / 8``, bits
``32 (t mod 8) + 31 : 32 (t mod 8)``, with path ``r``'s record in bits ``4r + 3 : 4r`` of that
group: bit 0 is its decision and bits 3:1 the index of the path it came from.

When a left child at stage ``s >= 5`` completes, its beta is written to ``betaL`` of stage
``s + 1`` in the partial-sum macro, one word at a time. Output word ``w`` is the XOR of the
stage-5 partial sum held in flops and the words ``w mod 2^(j-6)`` of ``betaL`` of every stage
``j`` from 6 to ``s`` whose bit ``j - 6`` of ``w`` is zero (only stages above a frozen subtree
that ends the chain count).

The tree walk depends only on the information set, and for K = 56 only the write-backs of stage 6
read ``betaL`` words. Every write-back of stage 5, 7 or 8 either follows a frozen subtree, so its
words are zero, or has a chain of zero ``betaL`` words, so each word is the stage-5 sum. The
decoder implements only these cases and asserts that no other write-back occurs.

Schedule
--------

The decoder's cycle counts at ``PE_PER_PATH`` = P are, for each operation:

.. list-table::
   :header-rows: 1

   * - operation
     - cycles
   * - f or g from the channel array (stage 9), eight outputs a path a cycle
     - 2^8 / 8 + 2
   * - f or g between macro stages (two reads, one write for eight outputs a path)
     - 3 x 2^(s-1) / 8 + 3
   * - f or g from a macro stage into flops (four outputs a path a read)
     - 2^(s-1) / 4 + 2
   * - f or g between flop stages
     - 1
   * - f or g into stage 0
     - 0, folded into the leaf
   * - frozen leaf
     - 1
   * - information leaf (candidate metrics, pairwise compare, rank and select, survivor and pointer update, partial-sum update)
     - 5
   * - frozen subtree penalty from a macro stage (eight LLRs a path a read)
     - 2^s / 8 + 3
   * - beta of a completed left child written to stage s + 1 >= 6
     - words + reads + 2

The channel-array and macro-stage operations use eight f/g units a path at every P. P sets which
stages are flop-resident and the width of the flop-stage operations. In the last row, ``reads``
counts the ``betaL`` words of each stage from the completed child's own stage down to, and
including, the first stage that holds a pruned subtree's zero beta, as the model does.

The model adds these over the tree (``model/pbch_model.py``, function ``decode_schedule``). At
P = 8 one decode takes 1,364 cycles, at P = 4 1,428 and at P = 16 1,318.

Traceback and CRC
=================

After the last leaf the decoder traces each of the eight final paths back through the decision
records, one information bit a cycle (56 cycles), and hands the paths to the CRC unit in order,
path 0 first. For path ``r`` the information bits in ascending bit index are ``c'(0 .. 55)``. The
CRC unit undoes the interleaver of TS 38.212, section 5.3.1.1 (``I_IL`` = 1), ``c(pi(k)) = c'(k)``,
with ``pi`` for K = 56:

.. code-block:: text

   0 2 3 5 7 10 11 12 14 15 18 19 21 24 26 30 31 32 1 4 6 8 13 16 20 22 25 27 33 9
   17 23 28 34 29 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55

and divides ``c(0 .. 55)`` by the CRC24C polynomial of TS 38.212, section 5.1. The first active
path with a zero remainder passes. When none passes, path 0 is reported with the CRC failed.

Resolver
========

The resolver takes ``a'(0 .. 31) = c(0 .. 31)`` of the reported path and undoes TS 38.212,
sections 7.1.2 and 7.1.1:

1. ``v = 2 a'(G(7)) + a'(G(8))``. The bits at ``G(7)``, ``G(8)`` and ``G(10)`` are not scrambled,
   nor, for Lmax = 64, those at ``G(11)``, ``G(12)`` and ``G(13)``. The others, in ascending
   position, take ``c(j + v M)`` with ``j`` counting them from 0, ``c_init = N_ID``, and
   ``M = 29`` (Lmax 4 or 8) or ``M = 26`` (Lmax 64).
2. The payload bits are put back in order with the pattern ``G`` of TS 38.212, section 7.1.1:
   SFN bits (payload bits 1 to 6, then A to A+3) from ``G(0)`` upward, the half-frame bit
   (A+4) from ``G(10)``, payload bits A+5 to A+7 from ``G(11)`` upward, and the others from
   ``G(14)`` upward, with A = 24.
3. SFN is payload bits 1 to 6 (SFN bits 9 to 4) and A to A+3 (SFN bits 3 to 0). The half-frame
   bit is payload bit A+4. The SSB index is the hypothesis mod 4 for Lmax = 4, the hypothesis for
   Lmax = 8, and for Lmax = 64 payload bits A+5 to A+7 as index bits 5 to 3 above the hypothesis.

Cycle budget
============

The workload figure ``ssb_cycles`` is the larger of the idle-block latency (last tone accepted to
result offered) and the steady-state interval between results, with every SSB decoded on both
hypotheses. The budget is ``max(3300, 2800 + 6400 / P)`` cycles.

The build uses P = 4, whose budget is 4,400 cycles.

.. list-table:: Latency at P = 4
   :header-rows: 1

   * - step
     - cycles
     - source
   * - correlator finish after the last tone
     - 11
     - front-end unit bench
   * - estimation and MRC of both sets (432 data tones, one a cycle)
     - 442
     - front-end unit bench
   * - rate recovery of the best set
     - 112
     - back-end unit bench
   * - decode of the best set
     - 1,428
     - model schedule, equal in the decoder's unit bench
   * - traceback, path output and CRC
     - 67
     - decoder and back-end unit benches
   * - rate recovery of the second set (overlaps the first decode once the channel array is released)
     - 0
     -
   * - decode of the second set, traceback and CRC
     - 1,495
     -
   * - resolver
     - 1
     - back-end unit bench
   * - sum
     - 3,556
     -
   * - measured from the last tone to the result (``workload`` run)
     - 3,564
     - top-level bench

The sequencer's hand-offs between units add the eight cycles between the sum and the
measurement. At P = 8 the decode takes 1,364 cycles and the workload measured 3,436 cycles,
against a budget of 3,600; at P = 16 the model's decode is 1,318 cycles.

The channel array is released by the decoder after its last stage-9 operation, so rate recovery of
the second set runs during the first decode. The next SSB's estimation starts once the second set
has been read out of the LLR buffer, and its rate recovery once the channel array is released
again, so the interval between results is about two decodes plus their CRCs (2,994 cycles measured at P = 4).

Clocking and reset
==================

``clk`` (1,250 ps) clocks everything but the register ring, which runs on ``ring_clk`` (10 ns),
asynchronous to ``clk``. Both clocks run at 10 ns in scan shift. Every flop has a synchronous reset
or none. Each reset port passes a two-flop synchronizer (``pbch_sync``) in its own domain. Clock
gates are ``pbch_clock_gate`` instances (ASAP7 ICG) with ``scan_en`` on the test enable, and every
gate's enable includes its domain's synchronized reset, so that a synchronous reset reaches the
flops behind a closed gate. Minimum reset lengths and what a reset of one domain alone does are in
the interface specification.

The two domains exchange two transfers by four-phase request and acknowledge through
``pbch_sync`` synchronizers: configuration from the ring to the core, and status from the core to
the ring. The data registers of each transfer hold still from request to acknowledge.

``clk`` enters at the centre of the north edge and ``ring_clk`` in the north opening beside it.
Both trees are built by the flow's own stage (``flow/clock_tree.tcl``), not by the tree builder,
and every cell on them is SLVT. The targets at SS are an insertion delay of at most 350 ps and a
skew of at most 80 ps over every register and SRAM clock pin of a clock, after routing with
extracted parasitics, and a clock slew of at most 60 ps at TT. The tree is built to 300 ps and
60 ps.

Tree structure
--------------

The core is divided into 16 x 8 tap regions of 21.7 x 21.1 um. A buffer beside the ``clk`` pin
drives an H-tree of BUFx16f to a tap point at the centre of each region. The tree splits each box
across its wider side, so every tap point is eight buffers and the same wire length from the pin.
Tree buffers whose point falls on a macro or its 2.5 um halo move to the nearest free point, and
regions that hold no clock pin get no tap. A tap buffer drives at most 16 first cells, and a tap
point whose region holds more gets further tap buffers side by side on the same parent, so the
depth does not change. The trunk and tap nets carry a non-default rule of double spacing. A double
width is not allowed by the width tables of M2 to M7. Global routing keeps clock nets that drive no register or SRAM pin, which are the trunk,
tap and gate-input nets, on M5 to M7, and routes the leaf nets on M2 to M7 like signals.

Below its tap, every clock pin is exactly two cells deep:

.. list-table:: Levels below a tap
   :header-rows: 1

   * - sink
     - first cell
     - second cell
   * - register behind a clock gate
     - the clock gate (ICG), placed at the centroid of the registers it drives in the region
     - a leaf buffer at the centroid of at most 32 of those registers
   * - ungated register
     - a branch buffer at the centroid of its leaves
     - a leaf buffer at the centroid of at most 32 registers
   * - SRAM clock pin
     - a branch buffer shared with the region's ungated registers
     - a leaf buffer of its own beside the pin

A clock gate whose registers lie in several regions is cloned once for each region, and again
for every six leaves, so that each clone drives at most six leaf buffers. Clones share the
enable and test enable of the gate. Leaves, branches and tap groups are formed by splitting the
pins at the median of the wider side until each group is small enough. ``ring_clk`` has one tap
at the centroid of its registers, with the same two levels below it.

Each level is then sized to one arrival at SS from the kit's linear delay models
(``scripts/clock_cells.py``): the taps to one arrival at their latest load, the gates and branch
buffers to one arrival at their latest leaf, and the leaves to one arrival at their latest
register. A size whose output slew would exceed 40 ps at SS is not used, and the stage reports
the cells that no size brings under it. The common arrival of each level is the 90th percentile
of the earliest arrival that its cells can reach.

Insertion budget
----------------

The budget below is derived by ``scripts/clock_cells.py --budget`` from the SS delay models of the
SLVT cells at 30 ps input slew and Elmore delays of minimum-width M5 wire (19.3 ohm and 0.172 fF
per um). It is the bound for a fully loaded branch: a tap with 16 gates over its region, a gate
with four leaves and a leaf with 32 registers.

.. list-table:: Insertion at SS by level: the budget, and the latest arrival of the routed tree
   :header-rows: 1

   * - level
     - cell
     - wire per branch (um)
     - cell (ps)
     - wire (ps)
     - arrival (ps)
     - routed (ps)
   * - pin buffer
     - BUFx16f
     - 84.2
     - 25.3
     - 15.6
     - 40.9
     - 25.9
   * - trunk, split across x
     - BUFx16f
     - 86.7
     - 30.5
     - 16.4
     - 87.8
     - 63.1
   * - trunk, split across x
     - BUFx16f
     - 43.3
     - 26.1
     - 5.1
     - 119.0
     - 97.8
   * - trunk, split across y
     - BUFx16f
     - 42.1
     - 26.0
     - 4.8
     - 149.9
     - 124.2
   * - trunk, split across x
     - BUFx16f
     - 21.7
     - 24.0
     - 1.8
     - 175.6
     - 151.8
   * - trunk, split across y
     - BUFx16f
     - 21.1
     - 23.9
     - 1.7
     - 201.2
     - 176.7
   * - trunk, split across x
     - BUFx16f
     - 10.8
     - 22.9
     - 0.7
     - 224.7
     - 199.8
   * - trunk, split across y
     - BUFx16f
     - 10.5
     - 22.8
     - 0.7
     - 248.2
     - 216.7
   * - tap
     - BUFx16f
     - 21.4
     - 35.0
     - 8.0
     - 291.3
     - 249.1
   * - clock gate
     - ICGx4
     - 20.0
     - 36.9
     - 2.5
     - 330.6
     - 279.4
   * - leaf
     - BUFx12f
     - 15.0
     - 26.6
     - 2.5
     - 359.7
     - 306.0

The trunk alone takes 248 ps in the budget, because every tap lies about 300 um of wire and eight
buffers from the pin at the north edge. A fully loaded branch would reach 360 ps, over the 350 ps
limit, so the sizing matters: most taps drive far fewer than 16 gates and most gates one leaf, and
each level is brought to the arrival that its lighter cells reach.

The last column is the latest output arrival of each level in the routed tree of run full-a1e, at
SS with the flow's extraction and no derate (``scripts/clock_levels.tcl``); its register and SRAM
clock pins read 274.8 to 309.1 ps. The budget runs 15 to 54 ps above the routed tree at every
level, for two reasons that the routed figures show. Its cell delays take a 30 ps input slew and a
full load, while the routed trunk buffers take 17 to 26 ps. Its wires are minimum-width M5 at 19.3
ohm per um, while the routed trunk runs on M5 to M7 at double spacing, whose wire delays were 1 to
11 ps a level against the budget's 0.7 to 16.4 ps. The budget is therefore a bound, not an
estimate. The routed tree still misses the 300 ps build target by 9 ps and meets the 350 ps limit.

Four-way split of the lower levels
----------------------------------

With ``PBCH_TREE_QUAD_SPAN`` at 4 the tree stage splits a box of 4 x 4 regions and then one of
2 x 2 into its four quadrants, with an H of wire from the buffer at its centre, and keeps the
binary splits above. Every tap point is then six buffers from the pin instead of eight, and the
budget falls to 327.3 ps (``scripts/clock_cells.py --budget --quad-span 4``). That bound leaves out
the further tap buffers that a crowded region hangs on the same parent, which add about 4 ps
where a 2 x 2 node drives eight of them. The four-way split is kept to the lower levels, whose
wires are short. At the top, one buffer would drive about 340 um of wire and four inputs, and the
next level's input slew would pass the clock slew limit. The setting defaults to 4; a span of 1
keeps every split binary, as the trunk of the earlier builds full-a1e and full-a2 was built. A
global route of the tree stage's database reads 275.9 to 323.6 ps at SS with the four-way split and 306.3 to 352.2 ps without it (runs
``tree-q4`` and ``tree-q0``). Routed, the four-way tree reads 247.4 to 287.3 ps with 39.9 ps of
skew at SS with the flow's extraction, against 277.0 to 316.0 ps for the binary trunk (runs
``full-q4`` and ``full-a2``), so it meets the build target. Revision A is built with it from run
``full-a3`` on, whose tree is full-q4's: 287.3 ps and 39.9 ps of skew at SS after routing, by the
own clock check.

SRAMs are clocked like ungated registers, so their clock pins arrive within the registers' span.

Size
====

The planned size is about 140,000 cells at ``PE_PER_PATH`` = 4, with 14,458 registers. Unit
syntheses put the decoder at 44,000 cells (45,700 at 8 PEs per path and 54,600 at 16), the DMRS
correlator at 20,000, the channel estimator at 23,000 and rate recovery at 13,000, of which 4,096
flops are the channel LLR array. The flop arrays, the pointer crossbar and the eight-hypothesis
correlator set the size rather than the PE count, so 4 PEs per path is the nearest setting. The
frozen RTL synthesized to 139,298 cells (run full-p4c). Removing the write-back arms and table copy
that no input selects took it to 137,104 cells (run full-a1).

Floorplan
=========

The outline is a 2:1 rectangle whose core held the synthesized cell and macro area of the frozen
netlist at 46%:

.. code-block:: text

   core_area = (cell_area + macro_area) / 0.46
   (2H - 2m)(H - 2m) = core_area,  m = 2.16 um,  H = (3m + sqrt(m^2 + 2 core_area)) / 2

The core height is rounded down to a multiple of 2.16 um (the row height and the M4 track pitch
both divide it, so macros flush with the core edges keep their pins on track), the core width
restores the area, and the die height is half the die width. The outline was fixed at RTL freeze
from the netlist of run full-p4c (17,264 um2 of cells and 9,604 um2 of macros): a die of
351.000 x 175.500 um (61,600.5 um2) and a core of 346.680 x 168.480 um from (2.160, 2.160).
``flow/floorplan.tcl`` sets it and reports the starting utilization of the current netlist on it;
``flow/macro_place.tcl`` places the macros.

.. list-table:: Macro placement, west to east
   :header-rows: 1

   * - group
     - macros
     - position
     - pin edge
   * - tone buffer
     - bank 0 on the north edge, bank 1 on the south, DMRS, data 0 and data 1 of each
     - 45 um centres from 12 um inside the west core edge
     - west, toward the ingest logic at the tone pins
   * - LLR buffer
     - ``u_llr0`` north, ``u_llr1`` south
     - centred between the tone buffer and the path-LLR macros
     - east, toward rate recovery
   * - decoder
     - path-LLR A north and B south, partial-sum macro on the north edge at the east core edge
     - A and B 26 um west of the partial-sum macro
     - A and B east, the partial-sum macro west, so the PEs, crossbar and sort sit between them

Every macro lies flush with its core edge and has a 2 um hard keep-out. Channels between macros
narrower than 40 um get a soft blockage 6 um deep across their mouth, so that global placement
does not fill them and repair and hold buffers still may. The region between the path-LLR
macros and the partial-sum macro is capped at 35% placement density against 50% elsewhere,
because the crossbar and the 120-comparator sort are wire-bound. The logic fills the central
band between the macro rows, following the data flow from west to east.

Pins: the tone stream on the west edge, the result on the east, the ring, ``rst_n`` and the
clocks on the north edge (``clk`` at its centre, on M5), and the scan ports on the south edge.
Signal routing uses M2 to M7 (M1 carries the rails); M8 and M9 are power only.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - role
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um (the row pitch)
   * - M5
     - lower straps, north-south
     - 0.12 um
     - 5.4 um
   * - M6
     - lower straps, east-west
     - 0.288 um
     - 5.4 um
   * - M8
     - upper mesh
     - 1.6 um
     - 10.8 um
   * - M9
     - upper mesh and block pins
     - 1.6 um
     - 10.8 um

M6 and M8 both run east-west and M7 carries no supply, so M8 lands on the M5 straps through
stacked vias placed in the gaps between M6 pairs. The upper connections use explicit cut
pitches, because the default via arrays break the V6 and V8 spacing rules. Over the full
1.6 um of an M8 strap such a stack has M6 pads 1.5 um long across M6's direction, over that
layer's 640 nm maximum width, and its end V7 cuts lie flush with their M7 pad; the eco stage on
the routed database (``flow/pdn_vias.tcl``) therefore replaces each stack by one of seven cut
rows (522 nm of M6) with 11 nm of M7 beyond the end cuts, at the same place. The macros' M4
supply bars are tied to the M5 straps that run over them.

For IR analysis the supply is fed from the bump array above the block: one bump a rail every
50 um, VDD and VSS offset by 25 um, each bump a 16 um pad that feeds the M9 straps under it at
several points. The limit is 3% of the supply on each rail. In a chip the drop of the package
and the top-level grid adds to this block's, so the 3% is this level's share. The macros draw
2.0 mW each (256x64 and 64x256) and 1.0 mW each (128x64); the tone macros are spread at 45 um
centres so that no bump cell carries two of them.

Test
====

There are 16 scan chains: 0 to 14 on ``clk`` and 15 on ``ring_clk``, so no chain mixes clocks.
Scan flops (SDFH, which has only an inverted output, so every stage inverts) replace plain ones
after the floorplan. After global placement the ``clk`` flops are split into 15 vertical strips of
equal count, ordered by the x position of their ``scan_in`` pins on the south edge. Each chain
runs up the left half of its strip and down the right half, so that both of its ends lie near its
pins. Chain 15 takes the ``ring_clk`` flops in nearest-neighbour order from its ``scan_in`` pin. No
chain ends on the first stage of a synchronizer. ``scan_en`` drives every scan enable and the test
enable of every clock gate. In the RTL the scan outputs are tied low, and sign-off compares the
layout with it at ``scan_en`` = 0.

.. list-table:: Scan chains of run full-p4c
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - 935 or 936 (14,033 in all)
   * - 15
     - ``ring_clk``
     - 425
