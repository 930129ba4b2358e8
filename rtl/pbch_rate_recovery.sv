module pbch_rate_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rr_start,
  input  logic        rr_set,
  input  logic [2:0]  hypothesis,
  input  logic [1:0]  lmax,
  input  logic [9:0]  cell_id,
  output logic        lr_en,
  output logic        lr_sel,
  output logic [6:0]  lr_addr,
  input  logic [63:0] lr_data,
  input  logic [4:0]  ch_group,
  output logic [63:0] ch_lo,
  output logic [63:0] ch_hi,
  output logic        rr_done
);

  import pbch_pkg::*;

  localparam int LAST_WORD = CODED_BITS / 8 - 1;

  // sub-block interleaver pattern, TS 38.212 Table 5.4.1.1-1 (each table lists entry 0 first)
  localparam logic [159:0] SUBBLOCK = {
    5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7,
    5'd8, 5'd16, 5'd9, 5'd17, 5'd10, 5'd18, 5'd11, 5'd19,
    5'd12, 5'd20, 5'd13, 5'd21, 5'd14, 5'd22, 5'd15, 5'd23,
    5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31
  };

  // x1 state (bit k is x1(n + k)) at n = 1600 + 864 v
  localparam logic [247:0] X1_START = {
    31'h5e485840, 31'h69a5b25a, 31'h197432e8, 31'h05a4c800,
    31'h5041a492, 31'h3a488126, 31'h3d48e868, 31'h733550b3
  };

  // x2 state at n = 1600 + 864 v for each set bit b of c_init, v major
  localparam logic [2479:0] X2_START = {
    31'h70889900, 31'h1199ab01, 31'h53bbcf03, 31'h57ff0707, 31'h2ffe0e0e,
    31'h5ffc1c1c, 31'h3ff83838, 31'h7ff07070, 31'h7fe0e0e1, 31'h7fc1c1c2,
    31'h3dee25ef, 31'h46326e30, 31'h318af98e, 31'h5efbd6f3, 31'h3df7ade7,
    31'h7bef5bcf, 31'h77deb79e, 31'h6fbd6f3d, 31'h5f7ade7b, 31'h3ef5bcf7,
    31'h08976567, 31'h19b9afa8, 31'h3be43a37, 31'h7f5f1108, 31'h7ebe2211,
    31'h7d7c4422, 31'h7af88844, 31'h75f11088, 31'h6be22111, 31'h57c44222,
    31'h0efef090, 31'h130311b0, 31'h28f8d3f0, 31'h5f0f5770, 31'h3e1eaee1,
    31'h7c3d5dc3, 31'h787abb87, 31'h70f5770e, 31'h61eaee1d, 31'h43d5dc3b,
    31'h4eadb152, 31'h53f6d3f6, 31'h694016bf, 31'h1c2d9c2c, 31'h385b3859,
    31'h70b670b3, 31'h616ce167, 31'h42d9c2ce, 31'h05b3859d, 31'h0b670b3a,
    31'h2b00d283, 31'h7d017785, 31'h51023d88, 31'h0904a992, 31'h12095325,
    31'h2412a64a, 31'h48254c95, 31'h104a992b, 31'h20953256, 31'h412a64ac,
    31'h331f8028, 31'h55208078, 31'h195e80d9, 31'h01a2819b, 31'h03450336,
    31'h068a066c, 31'h0d140cd9, 31'h1a2819b3, 31'h34503366, 31'h68a066cc,
    31'h518ce15d, 31'h729523e6, 31'h34a6a690, 31'h38c1ac7d, 31'h718358fa,
    31'h6306b1f4, 31'h460d63e8, 31'h0c1ac7d1, 31'h18358fa3, 31'h306b1f46
  };

  function automatic logic [4:0] subblock(input logic [4:0] index);
    return SUBBLOCK[5 * (31 - int'(index)) +: 5];
  endfunction

  function automatic logic [30:0] x1_start(input logic [2:0] offset);
    return X1_START[31 * (7 - int'(offset)) +: 31];
  endfunction

  logic        start;
  logic        busy;
  logic        seed_load;
  logic        set_q;
  logic [2:0]  offset_q;
  logic [9:0]  cell_q;
  logic        reading;
  logic [6:0]  read_addr;
  logic        s1_valid;
  logic [5:0]  s1_group;
  logic        s1_add;
  logic        s1_last;
  logic [4:0]  read_group;
  logic [63:0] existing;
  logic        s2_valid;
  logic [5:0]  s2_group;
  logic        s2_add;
  logic        s2_last;
  logic [63:0] llr_q;
  logic [63:0] existing_q;
  logic        capture_clk;
  logic [30:0] x1_q;
  logic [30:0] x2_q;
  logic [309:0] x2_row;
  logic [30:0] x2_seed;
  logic [7:0]  x1_feedback;
  logic [7:0]  x2_feedback;
  logic [7:0]  scramble;
  logic [63:0] sum_word;
  logic        write_en;
  logic        write_last;
  logic [5:0]  write_group;
  logic [63:0] write_data;
  logic        finish;

  assign start = rr_start && !busy;
  assign finish = write_en && write_last;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      set_q <= 1'b0;
      seed_load <= 1'b0;
      reading <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      write_en <= 1'b0;
      rr_done <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        set_q <= rr_set;
      end else if (finish) begin
        busy <= 1'b0;
      end
      seed_load <= start;
      if (start) begin
        reading <= 1'b1;
      end else if (read_addr == 7'(LAST_WORD)) begin
        reading <= 1'b0;
      end
      s1_valid <= reading;
      s2_valid <= s1_valid;
      write_en <= s2_valid;
      rr_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset_q <= (lmax == LMAX_4) ? {1'b0, hypothesis[1:0]} : hypothesis;
      cell_q <= cell_id;
    end
  end

  // LLR buffer read, one word a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      read_addr <= '0;
    end else if (reading) begin
      read_addr <= read_addr + 7'd1;
    end
  end

  assign lr_en = reading;
  assign lr_sel = set_q;
  assign lr_addr = read_addr;

  // target group of each word, ch(J(n)) with eight n to a word
  always_ff @(posedge clk) begin
    s1_group <= {subblock(read_addr[5:1]), read_addr[0]};
    s1_add <= read_addr[6];
    s1_last <= read_addr == 7'(LAST_WORD);
  end

  // the decoder's read port is borrowed while busy, because the decoder has released the
  // array then. the repeated words read their group one stage ahead of the add, and the
  // groups of three words in flight always differ, so a read never meets a pending write.
  assign read_group = busy ? s1_group[4:0] : ch_group;
  assign existing = s1_group[5] ? ch_hi : ch_lo;

  // the macro output is only valid the cycle after the read
  pbch_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (s1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    llr_q <= lr_data;
    existing_q <= existing;
  end

  always_ff @(posedge clk) begin
    s2_group <= s1_group;
    s2_add <= s1_add;
    s2_last <= s1_last;
  end

  // scrambling sequence start. the offset selects one row of the table for all ten bits,
  // because a select for each bit would carry a copy of the table that its bit never reaches
  assign x2_row = X2_START[310 * (7 - int'(offset_q)) +: 310];

  always_comb begin
    x2_seed = '0;
    for (int b = 0; b < 10; b++) begin
      if (cell_q[b]) begin
        x2_seed = x2_seed ^ x2_row[31 * (9 - b) +: 31];
      end
    end
  end

  // eight sequence bits a word
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      x1_feedback[k] = x1_q[k + 3] ^ x1_q[k];
      x2_feedback[k] = x2_q[k + 3] ^ x2_q[k + 2] ^ x2_q[k + 1] ^ x2_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      x1_q <= x1_start(offset_q);
      x2_q <= x2_seed;
    end else if (s2_valid) begin
      x1_q <= {x1_feedback, x1_q[30:8]};
      x2_q <= {x2_feedback, x2_q[30:8]};
    end
  end

  assign scramble = x1_q[7:0] ^ x2_q[7:0];

  // descramble and repetition add
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [9:0] value;
      logic signed [9:0] base;
      logic signed [9:0] sum;

      value = 10'(signed'(llr_q[8 * j +: 8]));
      base = s2_add ? 10'(signed'(existing_q[8 * j +: 8])) : 10'sd0;
      sum = scramble[j] ? base - value : base + value;
      if (sum > 10'sd127) begin
        sum_word[8 * j +: 8] = 8'sd127;
      end else if (sum < -10'sd127) begin
        sum_word[8 * j +: 8] = -8'sd127;
      end else begin
        sum_word[8 * j +: 8] = sum[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_group <= s2_group;
    write_data <= sum_word;
    write_last <= s2_last;
  end

  pbch_channel_array u_array (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_en    (write_en),
    .write_group (write_group),
    .write_data  (write_data),
    .read_group  (read_group),
    .read_lo     (ch_lo),
    .read_hi     (ch_hi)
  );

endmodule
