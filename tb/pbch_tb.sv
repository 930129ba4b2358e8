module pbch_tb;
  import pbch_pkg::*;
  import pbch_cases_pkg::*;

  localparam int BEATS = 576;
  localparam int RING_BITS = 200;
  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 8;
  localparam real RING_PERIOD_NS = 10.0;

  // a configuration transfer is back to idle within this many ring_clk cycles of its update
  localparam int CONFIG_TRANSFER_RING_CYCLES = 8;

  // a copy of the config or of a status snapshot may lag the core by this much
  localparam real CONFIG_SETTLE_NS = 200.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] tone_tdata = '0;
  logic tone_tvalid = 1'b0;
  logic tone_tlast = 1'b0;
  logic tone_tready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_si = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_so;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pbch_top dut (.*);

  // settings
  string test_name = "workload";
  real clk_period_ns = 1.25;
  int seed = 1;
  int watchdog_us = 400;
  bit debug = 1'b0;
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // verdict
  int error_count = 0;
  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f ns] ERROR %s", now_ns(), message);
    if (error_count >= 12) finish_bench();
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", now_ns(), message);
  endfunction

  // cases
  logic [63:0] tone_mem [NUM_SSB * BEATS];
  logic [63:0] expect_mem [NUM_SSB * 8];

  function automatic logic [61:0] case_word(int index);
    return expect_mem[8 * index][61:0];
  endfunction

  function automatic logic [31:0] case_best_score(int index);
    return expect_mem[8 * index + 1][31:0];
  endfunction

  function automatic logic [31:0] case_second_score(int index);
    return expect_mem[8 * index + 2][31:0];
  endfunction

  function automatic logic [11:0] case_metric(int index);
    return expect_mem[8 * index + 3][11:0];
  endfunction

  function automatic logic [6:0] case_flags(int index);
    return expect_mem[8 * index + 4][6:0];
  endfunction

  function automatic logic [39:0] case_config(int index);
    return expect_mem[8 * index + 5][39:0];
  endfunction

  function automatic int case_hypotheses(int index);
    return int'(expect_mem[8 * index + 6][7:0]);
  endfunction

  function automatic string word_fields(logic [63:0] word);
    return $sformatf("seq %0d det %0b fe %0b crc %0b second %0b hyp %0d raw %03b index %0d hf %0b sfn %0d mib %06h score %0d",
                     word[63:62], word[61], word[60], word[59], word[58], word[57:55], word[54:52], word[51:46],
                     word[45], word[44:35], word[34:11], word[10:0]);
  endfunction

  function automatic string status_fields(logic [159:0] status);
    return $sformatf("ssb %0d crc_fail %0d framing %0d best %0d second %0d crc_ok %0b metric %0d best_score %0d second_score %0d reserved %0h",
                     status[15:0], status[31:16], status[47:32], status[50:48], status[53:51], status[54],
                     status[75:64], status[111:80], status[143:112], {status[159:144], status[79:76], status[63:55]});
  endfunction

  // case sanity
  function automatic void check_cases();
    for (int index = 0; index < NUM_SSB; index++) begin
      logic [61:0] word = case_word(index);
      logic [6:0] flags = case_flags(index);
      if (^expect_mem[8 * index] === 1'bx || ^tone_mem[BEATS * index] === 1'bx)
        fail($sformatf("cases: SSB %0d has no data", index));
      else if (word[61] && (word[58] ? flags[5:3] : flags[2:0]) != word[57:55])
        fail($sformatf("cases: SSB %0d status flags %b disagree with its result word", index, flags));
      else if (!word[61] && flags[2:0] != word[57:55])
        fail($sformatf("cases: undetected SSB %0d has best %0d but hypothesis %0d", index, flags[2:0], word[57:55]));
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #((0.37 + 1.3 * (seed % 7)) * 1ns);
    forever #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = ~ring_clk;
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    finish_bench();
  end

  // status model
  logic [15:0] count_ssb = '0;
  logic [15:0] count_crc_fail = '0;
  logic [15:0] count_framing = '0;
  logic [6:0] last_flags = '0;
  logic [11:0] last_metric = '0;
  logic [31:0] last_best_score = '0;
  logic [31:0] last_second_score = '0;

  typedef struct {
    real time_ns;
    logic [159:0] value;
  } status_entry_t;

  status_entry_t status_history[$];

  function automatic logic [159:0] status_now();
    logic [159:0] status = '0;
    status[15:0] = count_ssb;
    status[31:16] = count_crc_fail;
    status[47:32] = count_framing;
    status[54:48] = last_flags;
    status[75:64] = last_metric;
    status[111:80] = last_best_score;
    status[143:112] = last_second_score;
    return status;
  endfunction

  function automatic void status_changed();
    status_entry_t entry;
    entry.time_ns = now_ns();
    entry.value = status_now();
    status_history.push_back(entry);
    while (status_history.size() > 2 && status_history[1].time_ns < now_ns() - 5000.0)
      void'(status_history.pop_front());
  endfunction

  // a status copy can be a whole four-phase round trip old, beyond the time the copy itself takes
  function automatic real status_window_ns();
    return 10.0 * RING_PERIOD_NS + 10.0 * clk_period_ns;
  endfunction

  // configuration model
  logic [39:0] shadow_value = '0;
  logic [39:0] shadow_previous = '0;
  bit shadow_valid = 1'b0;
  real shadow_time_ns = -1.0e9;
  logic [39:0] core_config = '0;
  logic [39:0] core_config_previous = '0;
  bit core_config_valid = 1'b0;
  bit core_config_previous_valid = 1'b0;
  bit core_config_ambiguous = 1'b0;
  real core_config_time_ns = -1.0e9;
  int update_count = 0;
  event update_event;

  function automatic bit core_config_settling();
    return now_ns() - core_config_time_ns < CONFIG_SETTLE_NS;
  endfunction

  function automatic void set_core_config(logic [39:0] value, bit valid);
    core_config_previous = core_config;
    core_config_previous_valid = core_config_valid;
    core_config = value;
    core_config_valid = valid;
    core_config_ambiguous = 1'b0;
    core_config_time_ns = now_ns();
  endfunction

  // scoreboard
  typedef struct {
    int seq;
    int case_index;
    bit complete;
    bit dropped;
  } ssb_entry_t;

  ssb_entry_t inflight[$];
  int seq_next = 0;
  int frame_beats = 0;
  bit frame_discard = 1'b0;
  int frame_case = -1;
  bit frame_clean = 1'b0;
  int beat_case = -1;
  int beat_position = 0;
  int frames_done = 0;
  int ssb_starts = 0;
  int results_done = 0;
  longint cycle = 0;
  longint last_beat_cycles[$];
  longint offer_cycles[$];

  // core reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_started = 1'b0;
  real core_release_ns = -1.0e9;
  real core_clear_ns = -1.0e9;
  real core_fall_ns = -1.0e9;
  int core_resets = 0;

  // protocol tracking
  bit result_waiting = 1'b0;
  logic [63:0] result_held = '0;
  bit result_previous_valid = 1'b0;
  bit result_previous_taken = 1'b0;
  int tone_stall_cycles = 0;

  function automatic void take_result(logic [63:0] word);
    ssb_entry_t entry;
    logic [63:0] expected;
    if (inflight.size() == 0) begin
      fail($sformatf("result offered with no SSB in flight: %016h (%s)", word, word_fields(word)));
      return;
    end
    entry = inflight.pop_front();
    if (!entry.complete) fail($sformatf("result %0d transferred before its SSB's last beat", entry.seq));
    if (entry.dropped) expected = {entry.seq[1:0], 2'b01, 60'd0};
    else expected = {entry.seq[1:0], case_word(entry.case_index)};
    if (word !== expected) begin
      fail($sformatf("result of SSB %0d (case %0d) is %016h, expected %016h", entry.seq, entry.case_index, word, expected));
      $display("    got      %s", word_fields(word));
      $display("    expected %s", word_fields(expected));
    end
    results_done++;

    // ring status follows the transferred result
    count_ssb++;
    if (entry.dropped) begin
      count_framing++;
      last_flags = '0;
      last_metric = '0;
      last_best_score = '0;
      last_second_score = '0;
    end else begin
      if (expected[61] && !expected[59]) count_crc_fail++;
      last_flags = case_flags(entry.case_index);
      last_metric = case_metric(entry.case_index);
      last_best_score = case_best_score(entry.case_index);
      last_second_score = case_second_score(entry.case_index);
    end
    status_changed();
  endfunction

  function automatic void take_beat();
    ssb_entry_t entry;
    if (frame_discard) begin
      if (tone_tlast) frame_discard = 1'b0;
      return;
    end

    // first beat latches the tag
    if (frame_beats == 0) begin
      if (inflight.size() >= 2) fail("first beat of an SSB accepted while both banks are occupied");
      entry.seq = seq_next;
      entry.case_index = beat_case;
      entry.complete = 1'b0;
      entry.dropped = 1'b0;
      seq_next = (seq_next + 1) % 4;
      ssb_starts++;
      frame_case = beat_case;
      frame_clean = 1'b1;
      if (beat_case >= 0) begin
        if (!core_config_valid)
          fail($sformatf("bench: SSB %0d started while the core holds no configuration", entry.seq));
        else if (core_config_ambiguous || (core_config_settling() && core_config_previous_valid && core_config_previous != core_config))
          fail($sformatf("bench: SSB %0d started while its configuration was settling", entry.seq));
        else if (core_config != case_config(beat_case))
          fail($sformatf("bench: case %0d needs config %010h, the core holds %010h", beat_case, case_config(beat_case), core_config));
      end
      inflight.push_back(entry);
    end

    if (beat_case != frame_case || beat_position != frame_beats) frame_clean = 1'b0;
    frame_beats++;

    // end of frame
    if (tone_tlast || frame_beats == BEATS) begin
      int last = inflight.size() - 1;
      inflight[last].complete = 1'b1;
      if (frame_beats == BEATS && tone_tlast) begin
        if (!frame_clean || frame_case < 0) begin
          fail("bench: a well-framed SSB has no expectation");
          inflight[last].dropped = 1'b1;
        end
        last_beat_cycles.push_back(cycle);
      end else begin
        inflight[last].dropped = 1'b1;
      end
      if (debug) note($sformatf("frame of %0d beats, tlast %0b, case %0d, clean %0b", frame_beats, tone_tlast, frame_case, frame_clean));
      frame_discard = frame_beats == BEATS && !tone_tlast;
      frame_beats = 0;
      frames_done++;
    end
  endfunction

  function automatic void core_clear();
    inflight.delete();
    seq_next = 0;
    frame_beats = 0;
    frame_discard = 1'b0;
    count_ssb = '0;
    count_crc_fail = '0;
    count_framing = '0;
    last_flags = '0;
    last_metric = '0;
    last_best_score = '0;
    last_second_score = '0;
    result_waiting = 1'b0;
    result_previous_valid = 1'b0;
    result_previous_taken = 1'b0;
    core_config_valid = 1'b0;
    core_clear_ns = now_ns();
    core_resets++;
  endfunction

  function automatic void core_release();
    core_release_ns = now_ns();
    status_changed();
    set_core_config(shadow_value, shadow_valid);
    core_config_previous_valid = 1'b0;
    core_started = 1'b1;
  endfunction

  // the sample stands for the coming rising edge of clk, after the bench has driven its inputs
  always @(negedge clk) begin
    #(clk_period_ns / 4.0 * 1ns);
    monitor_core();
  end

  function automatic void monitor_core();
    bit active;
    cycle++;

    // reset is seen through two synchronizer flops and acts on the third edge
    if (!rst_n) begin
      core_high_edges = 0;
      core_low_edges++;
      // before the first reset reaches the core its registers hold whatever they powered up with,
      // so the streams are watched only from then on; later resets act after the same three edges
      active = core_started && core_low_edges <= 3;
      if (core_low_edges >= 4 && core_started && (tone_tready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("tone_tready %b and res_valid %b during core reset", tone_tready, res_valid));
    end else begin
      if (core_low_edges >= 3) core_release();
      core_low_edges = 0;
      core_high_edges++;
      active = core_started;
      if (core_high_edges <= 3 && core_started && (tone_tready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("tone_tready %b and res_valid %b in the cycles after core reset", tone_tready, res_valid));
    end

    if (active) begin
      if ($isunknown({tone_tready, res_valid})) fail("tone_tready or res_valid unknown");

      // result stream rules
      if (result_waiting && rst_n) begin
        if (res_valid !== 1'b1) fail("res_valid dropped before its result was transferred");
        else if (res_data !== result_held) fail($sformatf("res_data changed from %016h to %016h while waiting", result_held, res_data));
      end
      if (res_valid && (!result_previous_valid || result_previous_taken)) offer_cycles.push_back(cycle);
      if (res_valid && res_ready) take_result(res_data);
      result_waiting = res_valid && !res_ready;
      result_held = res_data;
      result_previous_valid = res_valid;
      result_previous_taken = res_valid && res_ready;

      // tone stream rules
      if (tone_tready === 1'b1) begin
        if (frame_beats == 0 && !frame_discard && inflight.size() >= 2)
          fail("tone_tready high while both banks are occupied");
        if (!core_config_valid && !core_config_settling() && rst_n)
          fail("tone_tready high while the core holds no configuration");
      end
      if (tone_tvalid && !tone_tready) tone_stall_cycles++;
      if (tone_tvalid && tone_tready) take_beat();
    end

    if (core_low_edges == 3) core_clear();
  endfunction

  // ring model
  logic [RING_BITS-1:0] sr_value = '0;
  int sr_source [RING_BITS];
  bit ring_model_valid = 1'b0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  real ring_release_ns = -1.0e9;
  real ring_clear_ns = -1.0e9;

  // capture under read
  bit capture_open = 1'b0;
  logic [RING_BITS-1:0] capture_bits = '0;
  logic [RING_BITS-1:0] capture_mask = '0;
  logic [39:0] capture_config_options[$];
  logic [159:0] capture_status_options[$];
  logic [RING_BITS-1:0] last_capture = '0;
  int captures_checked = 0;

  function automatic void close_capture();
    bit config_ok = 1'b0;
    bit status_ok = 1'b0;
    if (!capture_open) return;
    capture_open = 1'b0;
    if (capture_mask == '0) return;
    last_capture = capture_bits;
    foreach (capture_config_options[i])
      if (((capture_bits[39:0] ^ capture_config_options[i]) & capture_mask[39:0]) == '0) config_ok = 1'b1;
    foreach (capture_status_options[i])
      if (((capture_bits[199:40] ^ capture_status_options[i]) & capture_mask[199:40]) == '0) status_ok = 1'b1;
    if (!config_ok)
      fail($sformatf("ring config field read %010h, expected %010h", capture_bits[39:0] & capture_mask[39:0],
                     capture_config_options[0]));
    if (debug) note($sformatf("capture %050h mask %050h", capture_bits, capture_mask));
    if (!status_ok) begin
      fail("ring status field is none of the states the core held");
      $display("    read     %s", status_fields(capture_bits[199:40] & capture_mask[199:40]));
      foreach (capture_status_options[i])
        $display("    possible %s", status_fields(capture_status_options[i]));
    end
    captures_checked++;
  endfunction

  function automatic void open_capture();
    real window = status_window_ns();
    real start;

    // no snapshot moves while either side is in reset
    start = now_ns() - window;
    if (core_release_ns > start) start -= core_release_ns - core_clear_ns;
    if (ring_release_ns > start) start -= ring_release_ns - ring_clear_ns;
    close_capture();
    capture_open = 1'b1;
    capture_mask = '0;
    capture_bits = '0;
    capture_config_options.delete();
    capture_status_options.delete();
    capture_config_options.push_back(shadow_value);
    if (now_ns() - shadow_time_ns < CONFIG_SETTLE_NS) capture_config_options.push_back(shadow_previous);
    for (int i = 0; i < status_history.size(); i++) begin
      real ends = i + 1 < status_history.size() ? status_history[i + 1].time_ns : now_ns() + 1.0;
      if (ends >= start) capture_status_options.push_back(status_history[i].value);
    end
    if (now_ns() - ring_release_ns < window || status_history.size() == 0) capture_status_options.push_back('0);
    for (int i = 0; i < RING_BITS; i++) sr_source[i] = i;
  endfunction

  function automatic void ring_clear();
    close_capture();
    sr_value = '0;
    for (int i = 0; i < RING_BITS; i++) sr_source[i] = -1;
    shadow_previous = shadow_value;
    shadow_value = '0;
    shadow_valid = 1'b0;
    shadow_time_ns = -1.0e9;
    ring_clear_ns = now_ns();
    if (core_config_settling()) core_config_ambiguous = 1'b1;
    ring_model_valid = 1'b1;
  endfunction

  function automatic void ring_check_staged();
    for (int i = 0; i < 40; i++)
      if (sr_source[i] >= 0) begin
        fail("bench: ring_update of a field that holds captured bits");
        return;
      end
  endfunction

  function automatic void ring_apply_update(logic [39:0] staged);
    shadow_previous = shadow_value;
    shadow_value = staged;
    shadow_valid = 1'b1;
    shadow_time_ns = now_ns();
    if (!rst_n || core_low_edges > 0 || core_high_edges < 3) begin
      core_config = staged;
      core_config_time_ns = now_ns();
    end else begin
      set_core_config(staged, 1'b1);
    end
    update_count++;
    ->update_event;
  endfunction

  // the sample stands for the coming rising edge of ring_clk
  always @(negedge ring_clk) begin
    #(RING_PERIOD_NS / 4.0 * 1ns);
    monitor_ring();
  end

  function automatic void monitor_ring();
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      ring_low_edges++;
      if (ring_low_edges == 3) ring_clear();
      return;
    end
    if (ring_low_edges >= 3) ring_release_ns = now_ns();
    ring_low_edges = 0;
    ring_high_edges++;
    if (!ring_model_valid) return;

    // ring_so is sr[0] before this edge
    if (sr_source[0] < 0) begin
      if (ring_so !== sr_value[0]) fail($sformatf("ring_so is %b, expected %b", ring_so, sr_value[0]));
    end else if (capture_open) begin
      capture_bits[sr_source[0]] = ring_so;
      capture_mask[sr_source[0]] = 1'b1;
      if (&capture_mask) close_capture();
    end

    // strobes after the quiet edges, in the order update, capture, shift
    if (ring_high_edges <= 4) return;
    if (ring_capture) begin
      logic [39:0] staged = sr_value[39:0];
      if (ring_update) ring_check_staged();
      open_capture();
      if (ring_update) ring_apply_update(staged);
    end else begin
      if (ring_update) begin
        ring_check_staged();
        ring_apply_update(sr_value[39:0]);
      end
      if (ring_shift) begin
        for (int i = 0; i < RING_BITS - 1; i++) begin
          sr_value[i] = sr_value[i + 1];
          sr_source[i] = sr_source[i + 1];
        end
        sr_value[RING_BITS-1] = ring_si;
        sr_source[RING_BITS-1] = -1;
      end
    end
  endfunction

  // tone driver
  bit tone_abort = 1'b0;
  bit sending = 1'b0;
  int tone_stall_percent = 0;

  task automatic drive_beat(logic [63:0] data, bit last, int case_index, int position, output bit aborted);
    aborted = 1'b0;
    if (tone_stall_percent > 0 && random_range(1, 100) <= tone_stall_percent) begin
      tone_tvalid = 1'b0;
      repeat (random_range(1, 4)) @(negedge clk);
    end
    tone_tdata = data;
    tone_tlast = last;
    tone_tvalid = 1'b1;
    beat_case = case_index;
    beat_position = position;
    for (int waited = 0; ; waited++) begin
      bit taken = tone_tready === 1'b1;
      @(negedge clk);
      if (taken) break;
      if (tone_abort || waited > 60000) begin
        if (!tone_abort) fail("time-out: tone_tready stayed low");
        aborted = 1'b1;
        break;
      end
    end
  endtask

  // drivers change inputs on falling edges of clk only
  task automatic align_clk();
    longint period_ps = longint'(clk_period_ns * 1000.0);
    longint time_ps = longint'($realtime / 1.0ps);
    if (time_ps % period_ps != 0 || clk !== 1'b0) @(negedge clk);
  endtask

  task automatic send_frame(int case_index, int beats, int tlast_at);
    bit aborted;
    align_clk();
    for (int beat = 0; beat < beats; beat++) begin
      drive_beat(case_index >= 0 ? tone_mem[BEATS * case_index + beat] : {random_word(), random_word()},
                 beat == tlast_at, case_index, beat, aborted);
      if (aborted) break;
    end
    tone_tvalid = 1'b0;
    tone_tlast = 1'b0;
  endtask

  task automatic send_ssb(int case_index);
    send_frame(case_index, BEATS, BEATS - 1);
  endtask

  task automatic send_garbage(int beats, int tlast_at);
    send_frame(-1, beats, tlast_at);
  endtask

  // result ready
  int ready_percent = 100;

  always @(negedge clk) begin
    if (ready_percent >= 100) res_ready = 1'b1;
    else if (ready_percent <= 0) res_ready = 1'b0;
    else res_ready = random_range(1, 100) <= ready_percent;
  end

  // waits
  task automatic wait_clk(int cycles);
    align_clk();
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited = 0;
    while (inflight.size() != 0 || frame_beats != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out: %0d SSBs still without a result", inflight.size()));
        return;
      end
    end
  endtask

  task automatic wait_frames(int count, int limit = 40000);
    int waited = 0;
    while (frames_done < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("time-out waiting for the tone stream");
        return;
      end
    end
  endtask

  // resets
  task automatic core_reset(int cycles);
    align_clk();
    tone_abort = 1'b1;
    rst_n = 1'b0;
    core_fall_ns = now_ns();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    tone_abort = 1'b0;
  endtask

  task automatic ring_strobe(bit shift, bit si, bit capture, bit update);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_si = si;
    ring_capture = capture;
    ring_update = update;
  endtask

  task automatic ring_idle(int cycles = 1);
    repeat (cycles) ring_strobe(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // returns so that the next strobe lands on the given edge after release
  task automatic ring_reset(int cycles, int first_edge = 5);
    ring_idle();
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (first_edge - 2) @(negedge ring_clk);
  endtask

  task automatic both_reset();
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
    join
  endtask

  // ring host
  task automatic ring_shift_in(logic [39:0] value);
    for (int i = 0; i < RING_BITS; i++) ring_strobe(1'b1, i < 40 ? value[i] : 1'b0, 1'b0, 1'b0);
    ring_idle();
  endtask

  task automatic ring_pulse_update();
    ring_strobe(1'b0, 1'b0, 1'b0, 1'b1);
    ring_idle();
  endtask

  task automatic ring_write(logic [39:0] value);
    ring_shift_in(value);
    ring_pulse_update();
  endtask

  task automatic ring_read(int bits = RING_BITS, bit shift_too = 1'b0, bit update_too = 1'b0);
    ring_strobe(shift_too, 1'b1, 1'b1, update_too);
    for (int i = 1; i < bits; i++) ring_strobe(1'b1, 1'b0, 1'b0, 1'b0);
    ring_idle(2);
    close_capture();
  endtask

  task automatic settle();
    #(CONFIG_SETTLE_NS * 1ns);
    @(negedge clk);
  endtask

  task automatic settle_status();
    #((status_window_ns() + 20.0) * 1ns);
  endtask

  task automatic configure(logic [39:0] value);
    if (core_config_valid && !core_config_ambiguous && core_config == value && shadow_valid && shadow_value == value
        && !core_config_settling())
      return;
    ring_write(value);
    settle();
  endtask

  // each SSB's config is shifted in ahead and updated once the SSB before it has started, to keep the stream full
  task automatic run_sequence(int cases[$]);
    int base;
    int ready = 0;
    real ready_ns[$];
    configure(case_config(cases[0]));
    base = ssb_starts;
    ready_ns.push_back(0.0);
    fork
      for (int k = 1; k < cases.size(); k++) begin
        if (case_config(cases[k]) != case_config(cases[k - 1])) begin
          ring_shift_in(case_config(cases[k]));
          wait (ssb_starts >= base + k);
          ring_pulse_update();
        end
        ready_ns.push_back(now_ns());
        ready = k;
      end
      for (int k = 0; k < cases.size(); k++) begin
        wait (ready >= k);
        while (now_ns() - ready_ns[k] < CONFIG_SETTLE_NS) @(negedge clk);
        send_ssb(cases[k]);
      end
    join
  endtask

  task automatic check_status_now();
    settle_status();
    ring_read();
  endtask

  task automatic power_on(int core_cycles = 100, int ring_cycles = 12);
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
      end
    join
    wait_clk(4);
  endtask

  // workload
  task automatic test_workload();
    int cases[$] = '{SSB_DECOY_0, SSB_DECOY_1, SSB_DECOY_2, SSB_DECOY_3, SSB_DECOY_4, SSB_DECOY_5};
    longint latency;
    longint interval;
    longint cycles;
    power_on();
    foreach (cases[i])
      if (case_hypotheses(cases[i]) != 2) fail($sformatf("cases: workload SSB %0d is not decoded on both hypotheses", cases[i]));
    offer_cycles.delete();
    last_beat_cycles.delete();
    run_sequence(cases);
    wait_idle();
    if (offer_cycles.size() != cases.size() || last_beat_cycles.size() != cases.size()) begin
      fail("workload: results or SSBs missing");
      return;
    end

    // first SSB met an idle block; later results show the steady state
    latency = offer_cycles[0] - last_beat_cycles[0];
    interval = (offer_cycles[cases.size() - 1] - offer_cycles[1] + cases.size() - 3) / (cases.size() - 2);
    cycles = latency > interval ? latency : interval;
    $display("FIGURE idle_latency_cycles %0d", latency);
    $display("FIGURE result_interval_cycles %0d", interval);
    $display("FIGURE ssb_cycles %0d", cycles);
    $display("FIGURE pe_per_path %0d", PE_PER_PATH);
    check_status_now();
  endtask

  // lmax and k_SSB
  task automatic test_lmax();
    power_on();
    run_sequence('{SSB_L4_HF0, SSB_L4_HF1, SSB_L8, SSB_L64, SSB_K6, SSB_K18, SSB_K24});
    wait_idle();
    check_status_now();
  endtask

  // timing offsets and signal levels
  task automatic test_offsets();
    power_on();
    run_sequence('{SSB_OFS_15K_0US, SSB_OFS_15K_014US, SSB_OFS_15K_05US, SSB_OFS_15K_1US,
                   SSB_OFS_30K_0US, SSB_OFS_30K_014US, SSB_OFS_30K_05US, SSB_OFS_30K_1US, SSB_WRAP});
    wait_idle();
    check_status_now();

    // correlator runs and channel estimates saturated at both limits; the status read checks both scores
    run_sequence('{SSB_CLIP});
    wait_idle();
    check_status_now();
  endtask

  // result order and sequence numbers
  task automatic test_order();
    int frames;
    power_on();
    if (case_word(SSB_NOISE)[61] || !case_word(SSB_CRC_FAIL)[61] || case_word(SSB_CRC_FAIL)[59])
      fail("cases: the noise SSB must be undetected and the CRC-fail SSB detected without a CRC pass");
    run_sequence('{SSB_L8, SSB_NOISE, SSB_CRC_FAIL, SSB_CRC_FAIL_LIST, SSB_NOISE, SSB_L8, SSB_NOISE});
    wait_idle();
    check_status_now();
    if (count_crc_fail != 2 || count_ssb != 7) fail("order: counts off in the bench model");

    // undetected result held while the other bank decodes, then one SSB alone, in each bank
    repeat (2) begin
      ready_percent = 0;
      frames = frames_done;
      run_sequence('{SSB_NOISE, SSB_L8});
      wait_frames(frames + 2);
      wait_clk(IDLE_LATENCY_MODEL + 1000);
      if (res_valid !== 1'b1 || inflight.size() != 2) fail("order: the undetected result should be waiting");
      ready_percent = 100;
      wait_idle();
      run_sequence('{SSB_L8});
      wait_idle(2 * IDLE_LATENCY_MODEL);
    end
    check_status_now();
  endtask

  // framing errors
  task automatic test_framing();
    int good = SSB_L8;
    int stall_before;
    power_on();
    configure(case_config(good));

    // five one-beat frames behind a decoding SSB
    send_ssb(good);
    stall_before = tone_stall_cycles;
    repeat (5) send_garbage(1, 0);
    if (tone_stall_cycles - stall_before < 1000) fail("framing: one-beat frames were not held off while no bank was free");
    wait_idle();

    // tone_tlast early, in mid-frame
    send_frame(good, 300, 299);
    send_ssb(good);

    // tone_tlast missing, resynchronized a few beats later
    send_frame(good, BEATS, -1);
    send_garbage(7, 6);
    send_ssb(good);

    // tone_tlast missing, resynchronized on the next beat
    send_frame(good, BEATS, -1);
    send_garbage(1, 0);
    send_ssb(good);
    wait_idle();
    check_status_now();

    // tone_tlast one beat early, after the last DMRS tone of cell ID 1 mod 4, and another SSB
    // right behind it, so that a withdrawn correlation would land on the next SSB
    if (case_config(SSB_DECOY_0)[1:0] != 2'd1 || case_config(SSB_DECOY_1) != case_config(SSB_DECOY_0))
      fail("cases: the first two workload SSBs must share a config with cell ID 1 mod 4");
    configure(case_config(SSB_DECOY_0));
    send_frame(SSB_DECOY_0, BEATS - 1, BEATS - 2);
    send_ssb(SSB_DECOY_1);
    wait_idle();
    check_status_now();
    if (count_framing != 9) fail($sformatf("framing: the bench counted %0d framing errors", count_framing));
  endtask

  // back-pressure on both streams
  task automatic test_backpressure();
    int cases[$] = '{SSB_DECOY_0, SSB_DECOY_1, SSB_DECOY_2, SSB_DECOY_3, SSB_DECOY_4, SSB_DECOY_5};
    power_on();
    tone_stall_percent = 20;
    ready_percent = 0;
    fork
      run_sequence(cases);
      begin
        wait_clk(9000);
        if (inflight.size() != 2 || frame_beats != 0) fail("back-pressure: both banks should be occupied");
        if (res_valid !== 1'b1) fail("back-pressure: no result is waiting");
        ready_percent = 30;
        wait_frames(frames_done + 3);
        ready_percent = 0;
        wait_clk(3000);
        ready_percent = 60;
      end
    join
    wait_idle();
    ready_percent = 100;
    tone_stall_percent = 0;
    check_status_now();
  endtask

  // two configurations that differ in cell ID and Lmax
  function automatic bit find_pair(output int pair[2]);
    int candidates[$] = '{SSB_L8, SSB_L64, SSB_L4_HF0, SSB_L4_HF1, SSB_K18, SSB_K24, SSB_DECOY_0};
    foreach (candidates[i])
      foreach (candidates[j])
        if (case_config(candidates[i])[9:0] != case_config(candidates[j])[9:0]
            && case_config(candidates[i])[11:10] != case_config(candidates[j])[11:10]) begin
          pair[0] = candidates[i];
          pair[1] = candidates[j];
          return 1'b1;
        end
    fail("cases: no two SSBs differ in both cell ID and Lmax");
    return 1'b0;
  endfunction

  // configuration copies seen as tone_tready falling in an idle core
  bit watch_copies = 1'b0;
  bit tready_was = 1'b0;
  real copy_falls[$];

  always @(negedge clk) begin
    if (watch_copies && tone_tready === 1'b0 && tready_was) copy_falls.push_back(now_ns());
    tready_was = tone_tready === 1'b1;
  end

  // register ring
  task automatic update_in_phase(int phase);
    case (phase)
      0: wait (frame_beats >= 1);
      1: wait (frame_beats >= 288);
      2: wait (frame_beats >= BEATS - 1);
      default: begin
        int done = frames_done;
        wait (frames_done > done);
        case (phase)
          3: wait_clk(8);
          4: wait_clk(300);
          5: wait_clk(1200);
          6: wait_clk(2600);
          default: begin
            wait (res_valid === 1'b1);
            wait_clk(100);
          end
        endcase
      end
    endcase
    ring_pulse_update();
  endtask

  task automatic test_ring();
    int pair[2];
    logic [39:0] scratch;
    bit [RING_BITS-1:0] pattern;
    bit reads_done = 1'b0;
    power_on();
    if (!find_pair(pair)) return;

    // write and read back, reserved bits too
    scratch = {7'h5a, random_word(), 1'b1};
    ring_write(scratch);
    settle();
    ring_read();

    // a capture wins over a shift in the same cycle
    ring_read(RING_BITS, 1'b1);

    // update and capture in one cycle: the capture still sees the old shadow
    ring_shift_in(case_config(pair[0]));
    ring_read(RING_BITS, 1'b0, 1'b1);
    settle();
    ring_read(40);

    // updates in every phase of an SSB
    ring_shift_in(case_config(pair[1]));
    for (int phase = 0; phase < 8; phase++) begin
      int current = pair[phase % 2];
      int next = pair[(phase + 1) % 2];
      if (phase == 7) ready_percent = 0;
      fork
        send_ssb(current);
        update_in_phase(phase);
      join
      settle();
      ready_percent = 100;
      fork
        ring_shift_in(case_config(current));
        wait_idle();
      join
    end
    wait_idle();
    check_status_now();

    // captures while the counts move
    configure(case_config(pair[0]));
    send_ssb(pair[0]);
    wait_idle();
    ready_percent = 50;
    fork
      begin
        repeat (4) begin
          ring_idle(random_range(1, 30));
          ring_read();
        end
        reads_done = 1'b1;
      end
      while (!reads_done) send_garbage(1, 0);
    join
    ready_percent = 100;
    wait_idle();
    check_status_now();

    // a strobe on the fourth edge after ring reset is ignored
    ring_reset(RING_RESET_MIN, 4);
    for (int i = 0; i < RING_BITS; i++) pattern[i] = random_word() % 2;
    pattern[0] = 1'b1;
    for (int i = 0; i < RING_BITS; i++) ring_strobe(1'b1, pattern[i], 1'b0, 1'b0);
    for (int i = 0; i < RING_BITS; i++) ring_strobe(1'b1, 1'b0, 1'b0, 1'b0);
    ring_idle(2);

    // and one on the fifth is honoured
    ring_reset(RING_RESET_MIN, 5);
    ring_write(case_config(pair[1]));
    settle();
    ring_read(40);
    ring_reset(RING_RESET_MIN, 5);
    ring_read();

    // the core kept its configuration through the ring resets
    send_ssb(pair[1]);
    wait_idle();
    check_status_now();

    // updates on two consecutive edges, staging pair[0]'s config moved up a bit and then the config itself
    scratch = case_config(pair[0]);
    for (int i = 0; i < RING_BITS; i++) ring_strobe(1'b1, i == 0 ? 1'b1 : (i <= 40 ? scratch[i - 1] : 1'b0), 1'b0, 1'b0);
    copy_falls.delete();
    watch_copies = 1'b1;
    ring_strobe(1'b1, 1'b0, 1'b0, 1'b1);
    ring_strobe(1'b0, 1'b0, 1'b0, 1'b1);
    ring_idle();
    settle();
    watch_copies = 1'b0;

    // both are sent, one handshake round trip apart: the ring sees the acknowledge rise and fall
    // through its two flops before it raises the next request
    if (copy_falls.size() != 2)
      fail($sformatf("ring: %0d configuration copies for two updates on consecutive edges", copy_falls.size()));
    else if (copy_falls[1] - copy_falls[0] < 4.0 * RING_PERIOD_NS)
      fail($sformatf("ring: configuration copies %0.3f ns apart", copy_falls[1] - copy_falls[0]));
    else if (debug)
      note($sformatf("configuration copies %0.3f ns apart", copy_falls[1] - copy_falls[0]));
    send_ssb(pair[0]);
    wait_idle();
    check_status_now();
  endtask

  // core reset
  task automatic test_core_reset();
    int good = SSB_L8;
    int frames;
    power_on();
    configure(case_config(good));

    // during ingest, then a beat offered in the first cycle after
    fork
      send_ssb(good);
      begin
        wait (frame_beats >= 300);
        @(negedge clk);
        core_reset(CORE_RESET_MIN);
        send_ssb(good);
      end
    join
    wait_idle();
    check_status_now();

    // during decode, then all counts and last-result fields read zero
    send_ssb(good);
    wait_clk(1500);
    core_reset(CORE_RESET_MIN);
    check_status_now();
    if (status_now() != '0) fail("bench: status model not cleared");
    send_ssb(good);
    wait_idle();

    // with a result waiting, which must not be offered again
    ready_percent = 0;
    send_ssb(good);
    wait (res_valid === 1'b1);
    wait_clk(50);
    core_reset(CORE_RESET_MIN);
    ready_percent = 100;
    send_ssb(good);
    wait_idle();

    // reset during the result transfer cycle itself
    ready_percent = 0;
    send_ssb(good);
    wait (res_valid === 1'b1);
    @(negedge clk);
    ready_percent = 100;
    core_reset(CORE_RESET_MIN);
    send_ssb(good);
    wait_idle();
    check_status_now();

    // ring reset leaves the shadow invalid, so after a core reset no SSB may start
    ring_reset(RING_RESET_MIN);
    send_ssb(good);
    wait_idle();
    @(negedge clk);
    core_reset(CORE_RESET_MIN);
    frames = frames_done;
    fork
      send_ssb(good);
      begin
        wait_clk(3000);
        if (frames_done != frames || frame_beats != 0) fail("core reset: an SSB was accepted with no configuration written");
        ring_write(case_config(good));
      end
    join
    wait_idle();
    check_status_now();
  endtask

  // ring reset
  task automatic test_ring_reset();
    int good = SSB_L8;
    power_on();
    configure(case_config(good));

    // during decode, with the first access right after the quiet edges
    send_ssb(good);
    wait_clk(1000);
    ring_reset(RING_RESET_MIN);
    ring_read();

    // during ingest
    fork
      send_ssb(good);
      begin
        wait (frame_beats >= 200);
        ring_reset(RING_RESET_MIN);
        ring_read(40);
      end
    join
    send_ssb(good);
    wait_idle();
    check_status_now();

    // the shadow comes back with the next update
    configure(case_config(good));
    ring_read(40);
    send_ssb(good);
    wait_idle();
    check_status_now();
  endtask

  // minimum-length resets from a random state, swept over both transfers
  real sweep_from_ns = 0.0;
  int sweep_runs [string][int];

  task automatic wait_update_then(int clk_cycles);
    @(update_event);
    @(negedge clk);
    sweep_from_ns = now_ns();
    wait_clk(clk_cycles);
  endtask

  function automatic void sweep_mark(string sweep, int offset);
    sweep_runs[sweep][offset]++;
  endfunction

  // a core reset is counted at the clk cycle in which rst_n really fell
  function automatic void core_sweep_mark(string sweep, int offset);
    int landed = int'($floor((core_fall_ns - sweep_from_ns) / clk_period_ns + 0.5));
    if (landed != offset) fail($sformatf("%s: reset meant for cycle %0d fell in cycle %0d", sweep, offset, landed));
    sweep_mark(sweep, landed);
  endfunction

  function automatic void sweep_check(string sweep, int first, int last, int step);
    int missing[$];
    int reached = 0;
    for (int offset = first; offset <= last; offset += step)
      if (!sweep_runs.exists(sweep) || !sweep_runs[sweep].exists(offset)) missing.push_back(offset);
      else reached = offset;
    if (missing.size() != 0)
      fail($sformatf("%s: %0d of the cycles %0d to %0d by %0d never ran, the first is %0d", sweep, missing.size(),
                     first, last, step, missing[0]));
    else
      note($sformatf("%s: cycles %0d to %0d by %0d all ran", sweep, first, reached, step));
  endfunction

  // a reset of the same kind restarts the status handshake, so the second count change and the
  // transfer that carries it fall at the same point of the handshake in every case
  task automatic reset_in_status_transfer(bit core, int offset);
    @(negedge ring_clk);
    if (core) core_reset(CORE_RESET_MIN);
    else ring_reset(RING_RESET_MIN);

    // the first change ages past the status window, so that a read tells it from the zeros of a reset
    send_garbage(1, 0);
    wait_idle();
    settle_status();
    send_garbage(1, 0);
    wait_idle();
    @(negedge ring_clk);
    if (debug) note($sformatf("%s reset %0d cycles after a count change", core ? "core" : "ring", offset));

    // a core reset keeps the snapshot and the status copy, so a capture inside it reads the counts from before
    if (core) begin
      align_clk();
      sweep_from_ns = now_ns();
      wait_clk(offset);
      fork
        core_reset(CORE_RESET_MIN);
        begin
          repeat (5) @(negedge ring_clk);
          ring_read(88);
        end
      join
      core_sweep_mark("core reset in a status transfer", offset);
    end else begin
      repeat (offset) @(negedge ring_clk);
      ring_reset(RING_RESET_MIN);
      sweep_mark("ring reset in a status transfer", offset);
      ring_read(88);
    end

    // config field and the three counters
    settle_status();
    ring_read(88);
  endtask

  task automatic test_min_resets();
    int pair[2];
    int points = CONFIG_TRANSFER_RING_CYCLES;
    int config_cycles;
    int status_cycles = int'($ceil(status_window_ns() / clk_period_ns));
    int status_ring_cycles = int'($ceil(status_window_ns() / RING_PERIOD_NS));
    int frames;
    void'($value$plusargs("points=%d", points));
    power_on(CORE_RESET_MIN, RING_RESET_MIN);
    if (!find_pair(pair)) return;

    // both together from power-on, then again at a random point of traffic
    configure(case_config(pair[0]));
    sending = 1'b1;
    fork
      begin
        send_ssb(pair[0]);
        sending = 1'b0;
      end
    join_none
    wait_clk(random_range(10, 4000));
    both_reset();
    wait (!sending);
    frames = frames_done;
    fork
      send_ssb(pair[1]);
      begin
        wait_clk(500);
        if (frames_done != frames || frame_beats != 0) fail("both resets: an SSB was accepted with no configuration written");
        ring_write(case_config(pair[1]));
      end
    join
    wait_idle();

    // core reset in each clk cycle of a configuration transfer: the last write stays in effect.
    // Odd seeds take the odd cycles and even seeds the even ones. The ring clock falls at the same
    // point of a clk cycle for every seed, and the regression must run one seed of each kind.
    config_cycles = int'($ceil(points * RING_PERIOD_NS / clk_period_ns));
    for (int offset = seed % 2; offset < config_cycles; offset += 2) begin
      int next = pair[offset / 2 % 2];
      fork
        ring_shift_in(case_config(next));
        wait_idle();
      join
      fork
        ring_pulse_update();
        begin
          wait_update_then(offset);
          core_reset(CORE_RESET_MIN);
        end
      join
      core_sweep_mark("core reset in a configuration transfer", offset);
      send_ssb(next);
    end
    wait_idle();

    // ring reset in each ring cycle of a configuration transfer: the core keeps either value
    for (int point = 0; point < points; point++) begin
      int next = pair[point % 2];
      int offset = point % 8;
      ring_shift_in(case_config(next));
      fork
        ring_pulse_update();
        begin
          @(update_event);
          repeat (offset) @(negedge ring_clk);
          ring_reset(RING_RESET_MIN);
        end
      join
      sweep_mark("ring reset in a configuration transfer", offset);
      ring_read(40);
      configure(case_config(next));
      send_ssb(next);
      wait_idle();
    end

    // both resets in a configuration transfer: nothing starts until the next write
    for (int point = 0; point < points / 2; point++) begin
      int next = pair[point % 2];
      ring_shift_in(case_config(next));
      fork
        ring_pulse_update();
        begin
          wait_update_then(random_range(0, 70));
          both_reset();
        end
      join
      fork
        send_ssb(next);
        begin
          wait_clk(400);
          if (frame_beats != 0) fail("both resets: an SSB was accepted with no configuration written");
          ring_write(case_config(next));
        end
      join
      wait_idle();
    end

    // each reset alone in every cycle of a status transfer, over one round trip at its longest from
    // a count change; the two seeds take alternate clk cycles
    configure(case_config(pair[1]));
    for (int offset = seed % 2; offset < status_cycles; offset += 2)
      reset_in_status_transfer(1'b1, offset);
    for (int offset = 0; offset < status_ring_cycles; offset++)
      reset_in_status_transfer(1'b0, offset);

    // this seed's share of every sweep ran
    config_cycles = int'($ceil(CONFIG_TRANSFER_RING_CYCLES * RING_PERIOD_NS / clk_period_ns));
    sweep_check("core reset in a configuration transfer", seed % 2, config_cycles - 1, 2);
    sweep_check("ring reset in a configuration transfer", 0, CONFIG_TRANSFER_RING_CYCLES - 1, 1);
    sweep_check("core reset in a status transfer", seed % 2, status_cycles - 1, 2);
    sweep_check("ring reset in a status transfer", 0, status_ring_cycles - 1, 1);
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    debug = $test$plusargs("debug");
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < RING_BITS; i++) sr_source[i] = -1;
    $readmemh("tests/cases/tones.hex", tone_mem);
    $readmemh("tests/cases/expect.hex", expect_mem);
    check_cases();
    note($sformatf("test %s, seed %0d, clk %0.3f ns, %0d cases, %0d PEs a path", test_name, seed, clk_period_ns, NUM_SSB, PE_PER_PATH));

    case (test_name)
      "workload": test_workload();
      "lmax": test_lmax();
      "offsets": test_offsets();
      "order": test_order();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "min_resets": test_min_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    if (inflight.size() != 0) fail($sformatf("%0d SSBs left without a result", inflight.size()));
    note($sformatf("%0d SSBs, %0d results, %0d ring captures checked, %0d core resets", frames_done, results_done,
                   captures_checked, core_resets));
    finish_bench();
  end

endmodule
