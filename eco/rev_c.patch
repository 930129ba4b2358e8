diff --git a/design.json b/design.json
index 4bc690e..336086f 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=core_reset",
       "+test=ring_reset",
       "+test=min_resets +seed=1",
-      "+test=min_resets +seed=2"
+      "+test=min_resets +seed=2",
+      "+test=second_crc"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 550ab81..e3a0052 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -255,7 +255,11 @@ first and reads the ring by capturing and then shifting out ``sr[0]`` first.
    * - 54
      - ``last_crc_ok``
      - ``crc_ok`` of the last transferred result
-   * - 63:55
+   * - 55
+     - ``last_second_crc_ok``
+     - ``crc_ok`` and ``second`` both set in the last transferred result (revision C; reserved in
+       the base revision)
+   * - 63:56
      - reserved
      - read as zero
    * - 75:64
@@ -276,7 +280,7 @@ first and reads the ring by capturing and then shifting out ``sr[0]`` first.
 
 The "last result" fields are zero after a core reset until the first result is transferred, and
 are zero for a dropped SSB's result; for an undetected SSB they hold its hypotheses and scores and
-a metric of zero.
+a metric of zero, and ``last_second_crc_ok`` is zero.
 
 Strobes
 -------
diff --git a/doc/specification.rst b/doc/specification.rst
index f66c702..bd6faf2 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -451,6 +451,26 @@ the second set runs during the first decode. The next SSB's estimation starts on
 has been read out of the LLR buffer, and its rate recovery once the channel array is released
 again, so the interval between results is about two decodes plus their CRCs (2,994 cycles measured at P = 4).
 
+Revision C: second-hypothesis CRC flag
+======================================
+
+Revision C adds one status field to the base revision, ``last_second_crc_ok`` in bit 55 of the
+ring status (bit 95 of the shift register), which was reserved. It tells the host that the last
+transferred result passed its CRC on the second-best hypothesis. The sequencer (``pbch_ctrl``)
+loads it with the other last-result fields at each result transfer, as the AND of the result
+word's ``crc_ok`` (bit 59) and ``second`` (bit 58). Those bits are zero in the words of dropped and
+undetected SSBs and of SSBs whose hypotheses both fail, so the flag is zero after them, and a core
+reset clears it with the other fields. The status snapshot, the ring's status copy and the shift
+register already carry all 160 status bits, so neither the ring nor the clock-domain crossing
+changes.
+
+The model gives the flag as bit 7 of the status flags in the generated cases. The bench run
+``second_crc`` reads bit 55 through the ring after a pass on the second-best hypothesis
+(``SSB_DECOY_0`` to ``SSB_DECOY_5``), a pass on the best (``SSB_L8``), a decode with both
+hypotheses failing (``SSB_CRC_FAIL``), a dropped SSB, an undetected SSB (``SSB_NOISE``), a core
+reset alone and a ring reset alone, and every other run compares the flag with the model in each
+status read.
+
 Clocking and reset
 ==================
 
diff --git a/model/pbch_model.py b/model/pbch_model.py
index 520fe0b..5b71787 100644
--- a/model/pbch_model.py
+++ b/model/pbch_model.py
@@ -870,15 +870,16 @@ def decode_ssb(tones, cfg, pe_per_path=8):
     out.update(path=index, metric=metric, crc_ok=crc_ok, second_used=second_used, fields=fields, payload=payload,
                metric_unwrapped=unwrapped)
     out["word"] = result_word("decoded", fields, second=second_used, score=scores[best])
-    out["status"] = status_fields(best, second, crc_ok, metric, scores[best], scores[second])
+    out["status"] = status_fields(best, second, crc_ok, metric, scores[best], scores[second], second_used)
     return out
 
 
-def status_fields(best, second, crc_ok, metric, best_score, second_score):
+def status_fields(best, second, crc_ok, metric, best_score, second_score, second_used=False):
     return {
         "last_best": best,
         "last_second": second,
         "last_crc_ok": int(crc_ok),
+        "last_second_crc_ok": int(crc_ok and second_used),
         "last_metric": metric,
         "last_best_score": best_score,
         "last_second_score": second_score,
@@ -886,8 +887,9 @@ def status_fields(best, second, crc_ok, metric, best_score, second_score):
 
 
 def status_flags(status):
-    """last_best, last_second and last_crc_ok as status bits 54:48."""
-    return status["last_best"] | (status["last_second"] << 3) | (status["last_crc_ok"] << 6)
+    """last_best, last_second, last_crc_ok and last_second_crc_ok as status bits 55:48."""
+    return (status["last_best"] | (status["last_second"] << 3) | (status["last_crc_ok"] << 6)
+            | (status["last_second_crc_ok"] << 7))
 
 
 # transmitter
diff --git a/rtl/pbch_ctrl.sv b/rtl/pbch_ctrl.sv
index 1f07eb4..d6a3914 100644
--- a/rtl/pbch_ctrl.sv
+++ b/rtl/pbch_ctrl.sv
@@ -560,6 +560,7 @@ module pbch_ctrl
   logic [2:0]  last_best;
   logic [2:0]  last_second;
   logic        last_crc_ok;
+  logic        last_second_crc_ok;
   logic [11:0] last_metric;
   logic [31:0] last_best_score;
   logic [31:0] last_second_score;
@@ -583,6 +584,7 @@ module pbch_ctrl
       last_best <= '0;
       last_second <= '0;
       last_crc_ok <= 1'b0;
+      last_second_crc_ok <= 1'b0;
       last_metric <= '0;
       last_best_score <= '0;
       last_second_score <= '0;
@@ -593,6 +595,7 @@ module pbch_ctrl
       last_best <= kept ? best[out_bank] : 3'd0;
       last_second <= kept ? second[out_bank] : 3'd0;
       last_crc_ok <= res_data[59];
+      last_second_crc_ok <= res_data[59] && res_data[58];
       last_metric <= res_metric;
       last_best_score <= kept ? best_score[out_bank] : 32'd0;
       last_second_score <= kept ? second_score[out_bank] : 32'd0;
@@ -600,7 +603,7 @@ module pbch_ctrl
   end
 
   assign status = {16'd0, last_second_score, last_best_score, 4'd0, last_metric,
-                   9'd0, last_crc_ok, last_second, last_best,
+                   8'd0, last_second_crc_ok, last_crc_ok, last_second, last_best,
                    framing_count, crc_fail_count, ssb_count};
 
   // ingest gating
diff --git a/tb/pbch_tb.sv b/tb/pbch_tb.sv
index 3f86bb3..9da6200 100644
--- a/tb/pbch_tb.sv
+++ b/tb/pbch_tb.sv
@@ -106,8 +106,8 @@ module pbch_tb;
     return expect_mem[8 * index + 3][11:0];
   endfunction
 
-  function automatic logic [6:0] case_flags(int index);
-    return expect_mem[8 * index + 4][6:0];
+  function automatic logic [7:0] case_flags(int index);
+    return expect_mem[8 * index + 4][7:0];
   endfunction
 
   function automatic logic [39:0] case_config(int index);
@@ -125,16 +125,16 @@ module pbch_tb;
   endfunction
 
   function automatic string status_fields(logic [159:0] status);
-    return $sformatf("ssb %0d crc_fail %0d framing %0d best %0d second %0d crc_ok %0b metric %0d best_score %0d second_score %0d reserved %0h",
-                     status[15:0], status[31:16], status[47:32], status[50:48], status[53:51], status[54],
-                     status[75:64], status[111:80], status[143:112], {status[159:144], status[79:76], status[63:55]});
+    return $sformatf("ssb %0d crc_fail %0d framing %0d best %0d second %0d crc_ok %0b second_crc_ok %0b metric %0d best_score %0d second_score %0d reserved %0h",
+                     status[15:0], status[31:16], status[47:32], status[50:48], status[53:51], status[54], status[55],
+                     status[75:64], status[111:80], status[143:112], {status[159:144], status[79:76], status[63:56]});
   endfunction
 
   // case sanity
   function automatic void check_cases();
     for (int index = 0; index < NUM_SSB; index++) begin
       logic [61:0] word = case_word(index);
-      logic [6:0] flags = case_flags(index);
+      logic [7:0] flags = case_flags(index);
       if (^expect_mem[8 * index] === 1'bx || ^tone_mem[BEATS * index] === 1'bx)
         fail($sformatf("cases: SSB %0d has no data", index));
       else if (word[61] && (word[58] ? flags[5:3] : flags[2:0]) != word[57:55])
@@ -168,7 +168,7 @@ module pbch_tb;
   logic [15:0] count_ssb = '0;
   logic [15:0] count_crc_fail = '0;
   logic [15:0] count_framing = '0;
-  logic [6:0] last_flags = '0;
+  logic [7:0] last_flags = '0;
   logic [11:0] last_metric = '0;
   logic [31:0] last_best_score = '0;
   logic [31:0] last_second_score = '0;
@@ -185,7 +185,7 @@ module pbch_tb;
     status[15:0] = count_ssb;
     status[31:16] = count_crc_fail;
     status[47:32] = count_framing;
-    status[54:48] = last_flags;
+    status[55:48] = last_flags;
     status[75:64] = last_metric;
     status[111:80] = last_best_score;
     status[143:112] = last_second_score;
@@ -1409,6 +1409,8 @@ module pbch_tb;
     sweep_check("ring reset in a status transfer", 0, status_ring_cycles - 1, 1);
   endtask
 
+  `include "pbch_tb_second_crc.svh"
+
   // main
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1432,6 +1434,7 @@ module pbch_tb;
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "min_resets": test_min_resets();
+      "second_crc": test_second_crc();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/pbch_tb_second_crc.svh b/tb/pbch_tb_second_crc.svh
new file mode 100644
index 0000000..46b3344
--- /dev/null
+++ b/tb/pbch_tb_second_crc.svh
@@ -0,0 +1,56 @@
+  // status bit 55, last_second_crc_ok, read through the ring after each kind of result and reset
+  int second_crc_reads = 0;
+
+  task automatic read_second_crc(bit expected, string after);
+    settle_status();
+    ring_read();
+    if (status_now()[55] !== expected)
+      fail($sformatf("second_crc: the model gives bit 55 as %b after %s, the case needs %b", status_now()[55], after, expected));
+    if (last_capture[40 + 55] !== expected)
+      fail($sformatf("second_crc: status bit 55 read %b after %s, expected %b", last_capture[40 + 55], after, expected));
+    else if (debug)
+      note($sformatf("status bit 55 read %b after %s", last_capture[40 + 55], after));
+    second_crc_reads++;
+  endtask
+
+  task automatic pass_on_second(int index);
+    run_sequence('{index});
+    wait_idle();
+    read_second_crc(1'b1, "a pass on the second-best hypothesis");
+  endtask
+
+  task automatic test_second_crc();
+    power_on();
+
+    pass_on_second(SSB_DECOY_0);
+    run_sequence('{SSB_L8});
+    wait_idle();
+    read_second_crc(1'b0, "a pass on the best hypothesis");
+
+    pass_on_second(SSB_DECOY_1);
+    run_sequence('{SSB_CRC_FAIL});
+    wait_idle();
+    read_second_crc(1'b0, "both hypotheses failing");
+
+    pass_on_second(SSB_DECOY_2);
+    send_garbage(5, 4);
+    wait_idle();
+    read_second_crc(1'b0, "a dropped SSB");
+
+    pass_on_second(SSB_DECOY_3);
+    run_sequence('{SSB_NOISE});
+    wait_idle();
+    read_second_crc(1'b0, "an undetected SSB");
+
+    // a core reset clears the flag with the other last-result fields
+    pass_on_second(SSB_DECOY_4);
+    core_reset(CORE_RESET_MIN);
+    read_second_crc(1'b0, "a core reset");
+
+    // a ring reset alone leaves the core's status, and the next status transfer brings it back
+    pass_on_second(SSB_DECOY_5);
+    ring_reset(RING_RESET_MIN);
+    read_second_crc(1'b1, "a ring reset");
+
+    if (second_crc_reads != 12) fail($sformatf("second_crc: %0d reads of bit 55", second_crc_reads));
+  endtask
diff --git a/tests/cases/bad_expect.hex b/tests/cases/bad_expect.hex
index 1e07d75..c037477 100644
--- a/tests/cases/bad_expect.hex
+++ b/tests/cases/bad_expect.hex
@@ -3,7 +3,7 @@
 000000000094bedb
 0000000000624c9f
 00000000000001b0
-000000000000005e
+00000000000000de
 00000000012cf591
 0000000000000002
 0000000000000000
diff --git a/tests/cases/expect.hex b/tests/cases/expect.hex
index 64c2e32..eaf90ae 100644
--- a/tests/cases/expect.hex
+++ b/tests/cases/expect.hex
@@ -4,7 +4,7 @@
 000000000094bedb
 0000000000624c9f
 00000000000001b0
-000000000000005e
+00000000000000de
 00000000012cf591
 0000000000000002
 0000000000000000
@@ -13,7 +13,7 @@
 0000000000bd69ae
 00000000007636e2
 00000000000004cb
-0000000000000045
+00000000000000c5
 00000000012cf591
 0000000000000002
 0000000000000000
@@ -22,7 +22,7 @@
 00000000009e7039
 00000000006e0c11
 0000000000000172
-0000000000000071
+00000000000000f1
 00000000012cf591
 0000000000000002
 0000000000000000
@@ -31,7 +31,7 @@
 0000000000af4915
 0000000000749cdf
 0000000000000422
-000000000000004a
+00000000000000ca
 00000000012cf591
 0000000000000002
 0000000000000000
@@ -40,7 +40,7 @@
 0000000000ad8245
 00000000005ddb80
 00000000000006b2
-000000000000006f
+00000000000000ef
 00000000012cf591
 0000000000000002
 0000000000000000
@@ -49,7 +49,7 @@
 0000000000a7de57
 0000000000632f25
 00000000000002a3
-0000000000000063
+00000000000000e3
 00000000012cf591
 0000000000000002
 0000000000000000
