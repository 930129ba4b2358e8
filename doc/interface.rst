===================================
Tideway-PBCH interface specification
===================================

This document gives what is seen at the ports of ``pbch_top`` and in its register ring, in enough
detail to verify the block from its boundary. Arithmetic is in the specification
(``doc/specification.rst``) and the reference model.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1,250 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``tone_tdata``
     - in
     - 64
     - clk
     - west
     - one PBCH tone: antenna 0 I (15:0), antenna 0 Q (31:16), antenna 1 I (47:32), antenna 1 Q (63:48)
   * - ``tone_tvalid``
     - in
     - 1
     - clk
     - west
     - AXI4-Stream valid
   * - ``tone_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of an SSB (the 576th)
   * - ``tone_tready``
     - out
     - 1
     - clk
     - west
     - AXI4-Stream ready, from a flop
   * - ``res_data``
     - out
     - 64
     - clk
     - east
     - result word, from flops
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - result valid, from a flop
   * - ``res_ready``
     - in
     - 1
     - clk
     - east
     - result ready
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_si``
     - in
     - 1
     - ring_clk
     - north
     - serial input of the ring
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - north
     - shift one bit
   * - ``ring_capture``
     - in
     - 1
     - ring_clk
     - north
     - load the status snapshot and the config shadow into the shift register
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - north
     - copy the shift register's config field to the config shadow
   * - ``ring_so``
     - out
     - 1
     - ring_clk
     - north
     - serial output of the ring, from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, ring_clk
     - south
     - scan chain inputs (chain 15 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 16
     - clk, ring_clk
     - south
     - scan chain outputs, tied low until the chains are stitched

Both streams follow the valid/ready rule of AXI4-Stream: a beat or result is transferred in a cycle
in which valid and ready are both high, valid never waits for ready, and a raised valid holds its
data until the transfer. ``tone_tready`` and ``res_valid`` are low in every cycle in which the core
is in reset, and in the first cycle after ``rst_n`` has been seen high by the core's synchronizer.
The core's registers reset synchronously, so from power-up until the first ``rst_n`` low has passed
the synchronizer (three edges of ``clk``) every core output is undefined: a consumer ignores the
streams until then. ``rst_n`` acts on the third rising edge of ``clk`` after it falls. A beat or
result transferred on one of those three edges is taken, and the reset clears what is in flight.

Result word
===========

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - ``seq``
     - SSB sequence number, counting every SSB whose first beat was accepted, from 0 after reset
   * - 61
     - ``detected``
     - best DMRS score reached the threshold
   * - 60
     - ``framing_error``
     - the SSB was dropped for a framing error
   * - 59
     - ``crc_ok``
     - a path passed its CRC
   * - 58
     - ``second``
     - the reported payload comes from the second-best hypothesis
   * - 57:55
     - ``hypothesis``
     - i_SSB-bar of the reported hypothesis
   * - 54:52
     - ``raw_bits``
     - payload bits A+5, A+6, A+7, descrambled and not interpreted (bit 54 is A+5, the MSB of k_SSB
       for Lmax 4 and 8)
   * - 51:46
     - ``ssb_index``
     - SSB index
   * - 45
     - ``half_frame``
     - half-frame bit (payload bit A+4)
   * - 44:35
     - ``sfn``
     - system frame number
   * - 34:11
     - ``mib``
     - payload bits 0 to 23 (the BCCH-BCH message), bit 0 in bit 34
   * - 10:0
     - ``score``
     - bits 29:19 of the best hypothesis' DMRS score

A dropped SSB's word has ``framing_error`` set and every field but ``seq`` zero. An undetected
SSB's word has ``detected`` clear, ``hypothesis`` and ``score`` of the best hypothesis, and the
other fields zero. When both hypotheses fail their CRC, the word reports path 0 of the best
hypothesis with ``crc_ok`` and ``second`` clear. Results leave in the order in which the SSBs'
first beats were accepted.

Register ring
=============

The ring is a 200-bit shift register ``sr`` on ``ring_clk``. A ``ring_shift`` cycle moves
``sr <= {ring_si, sr[199:1]}``, and ``ring_so`` is ``sr[0]``. The first bit shifted in after a
capture reaches ``sr[0]`` after 200 shifts, so a host writes the config field by shifting its bit 0
first and reads the ring by capturing and then shifting out ``sr[0]`` first.

.. list-table:: Config field, ``sr[39:0]``
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 9:0
     - ``cell_id``
     - 0
     - N_ID, 0 to 1007
   * - 11:10
     - ``lmax``
     - 0
     - 0: Lmax 4, 1: Lmax 8, 2 and 3: Lmax 64
   * - 16:12
     - ``llr_shift``
     - 0
     - right shift of the MRC sums before LLR clipping
   * - 32:17
     - ``threshold``
     - 0
     - detection threshold, compared with the best score divided by 2^14
   * - 39:33
     - reserved
     - 0
     - written and read back, no function

.. list-table:: Status field, ``sr[199:40]`` (bit numbers relative to bit 40)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``ssb_count``
     - results transferred, wrapping
   * - 31:16
     - ``crc_fail_count``
     - results transferred with ``detected`` set and ``crc_ok`` clear, wrapping
   * - 47:32
     - ``framing_error_count``
     - results transferred with ``framing_error`` set, wrapping
   * - 50:48
     - ``last_best``
     - best hypothesis of the last transferred result
   * - 53:51
     - ``last_second``
     - second-best hypothesis of the last transferred result
   * - 54
     - ``last_crc_ok``
     - ``crc_ok`` of the last transferred result
   * - 63:55
     - reserved
     - read as zero
   * - 75:64
     - ``last_metric``
     - path metric of the reported path of the last transferred result
   * - 79:76
     - reserved
     - read as zero
   * - 111:80
     - ``last_best_score``
     - best DMRS score of the last transferred result
   * - 143:112
     - ``last_second_score``
     - second-best DMRS score of the last transferred result
   * - 159:144
     - reserved
     - read as zero

The "last result" fields are zero after a core reset until the first result is transferred, and
are zero for a dropped SSB's result; for an undetected SSB they hold its hypotheses and scores and
a metric of zero.

Strobes
-------

In one ``ring_clk`` cycle the strobes act in this order, all on the register values before the
edge:

1. ``ring_update`` copies ``sr[39:0]`` to the staged configuration.
2. ``ring_capture`` loads ``sr[39:0]`` with the config shadow and ``sr[199:40]`` with the status
   copy. A capture in the same cycle as a shift wins, and the shift is lost.
3. ``ring_shift`` shifts, unless a capture is in the same cycle.

An update and a capture in one cycle therefore stage the old field and then load the shadow, which
does not yet hold the staged value.

Configuration transfer
----------------------

A ``ring_update`` stages the config field and marks it pending. When the transfer handshake is idle
and a value is pending, the ring copies the staged value to the shadow, sets the shadow valid and
raises its request. The core, on seeing the request, copies the shadow to its configuration in one
cycle and acknowledges. Updates during a transfer are staged, and the latest one is sent when the
handshake is idle again, so no update is repeated and only an update overwritten by a later one
before it could be sent is lost. The core also asks for the shadow after its own reset; the ring
answers only once its shadow is valid, and the shadow is invalid after a ring reset until the next
``ring_update``. A configuration reaches an SSB only through the tag latched at the SSB's first
beat, so a transfer during an SSB never changes it. A staged value reaches the core's
configuration at most eight ``ring_clk`` cycles plus eight ``clk`` cycles after its
``ring_update``, or after ``rst_n`` rises if the core was in reset.

Status transfer
---------------

The core loads its status snapshot when the handshake is idle (request low and acknowledge seen
low), raises its request, and holds the snapshot unchanged until it sees the acknowledge. The ring
copies the snapshot into its status copy when it sees the request and acknowledges. Counters keep
counting during a transfer. A capture reads the status copy, which is at most ten
``ring_clk`` cycles plus ten ``clk`` cycles older than the counters (one four-phase round trip
through two-flop synchronizers in each domain). The snapshot flops have no
reset, so a reset of the core alone never changes them while the ring may be copying.

After a ring reset the first status copy can be the snapshot that the core held when the reset
began. The bound holds again from the sixteenth ``ring_clk`` edge after ``ring_rst_n`` rises.
During a core reset, and until ten ``ring_clk`` cycles plus fifteen ``clk`` cycles after ``rst_n``
rises, a capture can read the status of before the reset.

Quiet cycles
------------

``ring_shift``, ``ring_capture`` and ``ring_update`` are ignored on the first four rising edges of
``ring_clk`` after ``ring_rst_n`` rises, while the ring's reset synchronizer and quiet counter
release. A strobe is honoured from the fifth rising edge on. The ring has no ready signal, so the
host must keep to this rule.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` alone
     - 64 ``clk`` cycles, with ``ring_clk`` running
     - all SSBs in flight (no result for them), both banks, the result register, counters, the
       sequence number, the core configuration (to be asked for again), the core side of both
       handshakes
     - the ring: its shift register, shadow and status copy; the status snapshot flops
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles, with ``clk`` running
     - the shift register, the staged configuration, the shadow and its valid bit, the status copy,
       the ring side of both handshakes
     - all core state, including the core's configuration and SSBs in flight
   * - both
     - the longer of the two
     - everything
     -

The minimum lengths let the other domain see its handshake partner go idle, and return to idle
itself, before the reset ends, so neither handshake loses or repeats a transfer. After its own
reset the core asks for the configuration and keeps ``tone_tready`` low until it holds a valid one.
At power-up both resets are applied, ``ring_rst_n`` no later than ``rst_n``.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``ring_update`` during an SSB's ingest or decode
     - the SSB keeps the configuration of its tag; the new one applies from the next SSB whose first
       beat is accepted after the copy (``tone_tready`` is low for four cycles at the copy)
   * - ``ring_capture`` while a status count changes
     - the capture reads the status copy, which is a consistent snapshot of one cycle of the core
   * - ``ring_update`` and ``ring_capture`` in one cycle
     - see Strobes; the update stages the field before the capture overwrites it
   * - ``res_ready`` low with both banks occupied
     - ``tone_tready`` stays low; processing of the later bank continues as far as the units
       allow, and its result waits
   * - a framing error while the other bank is decoding
     - the dropped SSB keeps its bank until its result, which follows the other bank's
   * - an undetected SSB behind a decoded one
     - its result waits behind the decoded SSB's, in arrival order
   * - a core reset during a result transfer
     - ``res_valid`` is low from the cycle after the reset is seen; the result is not offered again
   * - a ring reset during a configuration transfer
     - the core keeps what it has; a transfer not yet copied is lost with the shadow
