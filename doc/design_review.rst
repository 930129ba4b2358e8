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
     - ``min_resets`` (two seeds): each reset alone and both at minimum length; a core reset at
       every even cycle 0 to 62 of a configuration transfer, a ring reset at each ring cycle 0 to 7
       of one; in a status transfer, a core reset starting in each ``clk`` cycle 0 to 89 after a
       count change (odd cycles in one seed, even in the other) and a ring reset in each
       ``ring_clk`` cycle 0 to 11 after one, which spans a whole handshake round trip at its
       longest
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
