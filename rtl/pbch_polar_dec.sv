module pbch_polar_dec
  import pbch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_start,
  output logic [4:0]  ch_group,
  input  logic [63:0] ch_lo,
  input  logic [63:0] ch_hi,
  output logic        ch_release,
  output logic        path_valid,
  output logic [2:0]  path_index,
  output logic        path_active,
  output logic [55:0] path_bits,
  output logic [11:0] path_metric,
  output logic        dec_done
);

  // stages with 2^s >= 2P live in the macros, the ones below in flops
  localparam int MACRO_STAGE = $clog2(2 * PE_PER_PATH);
  localparam int FLOP_LLRS = 1 << (MACRO_STAGE - 1);

  localparam logic [1:0] TAG_LOW = 2'd0;
  localparam logic [1:0] TAG_HIGH = 2'd1;
  localparam logic [1:0] TAG_FLOP = 2'd2;
  localparam logic [1:0] TAG_PENALTY = 2'd3;

  localparam logic [1:0] DEST_BETA_LOW = 2'd0;
  localparam logic [1:0] DEST_BETA_HIGH = 2'd1;
  localparam logic [1:0] DEST_LANDING = 2'd2;
  localparam logic [1:0] DEST_RECORD = 2'd3;

  // first word of stage s in macros A and B, and of betaL stage s in the partial-sum macro
  function automatic logic [5:0] llr_base(input logic [3:0] stage);
    return 6'(64 - (1 << (stage - 2)));
  endfunction

  function automatic logic [5:0] beta_base(input logic [3:0] stage);
    return 6'(16 - (1 << (stage - 5)));
  endfunction

  // sequencer
  logic       seq_busy;
  logic       op_fg;
  logic       op_leaf;
  logic       op_pen;
  logic       op_wb;
  logic       op_is_g;
  logic [3:0] op_stage;
  logic [9:0] op_stage_hot;
  logic [9:0] path_stage_hot;
  logic [7:0] path_fg_flop;
  logic [7:0] path_wb;
  logic [7:0] path_channel;
  logic [7:0] path_odd;
  logic       leaf_right;
  logic [5:0] op_step;
  logic [4:0] op_unit;
  logic [1:0] op_phase;
  logic       op_last;
  logic       leaf_info;
  logic       leaf_first_info;
  logic       leaf_first_frozen;
  logic       wb_frozen;
  logic       wb_zero_chain;
  logic [3:0] chain;
  logic       tree_done;
  logic       trace_busy;
  logic       start;

  assign start = dec_start && !seq_busy && !tree_done && !trace_busy;

  pbch_polar_seq u_seq (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (seq_busy),
    .op_fg     (op_fg),
    .op_leaf   (op_leaf),
    .op_pen    (op_pen),
    .op_wb     (op_wb),
    .op_is_g   (op_is_g),
    .op_stage  (op_stage),
    .op_stage_hot (op_stage_hot),
    .path_stage_hot (path_stage_hot),
    .path_fg_flop (path_fg_flop),
    .path_wb   (path_wb),
    .path_channel (path_channel),
    .path_odd  (path_odd),
    .leaf_right (leaf_right),
    .op_step   (op_step),
    .op_unit   (op_unit),
    .op_phase  (op_phase),
    .op_last   (op_last),
    .leaf_info (leaf_info),
    .leaf_first_info (leaf_first_info),
    .leaf_first_frozen (leaf_first_frozen),
    .wb_frozen (wb_frozen),
    .wb_zero_chain (wb_zero_chain),
    .chain     (chain),
    .tree_done (tree_done)
  );

  // one-hot views of the operation stage and the completed chain
  logic [9:0] stage_is;
  logic [9:1] stage_above;
  logic [9:1] chain_above;

  always_comb begin
    stage_is = op_stage_hot;
    stage_above = stage_is[8:0];
    for (int d = 1; d < 10; d++) begin
      chain_above[d] = chain == 4'(d - 1);
    end
  end

  logic fg_channel;
  logic fg_macro;
  logic fg_to_flop;
  logic fg_flop;
  logic [4:0] units;

  assign fg_channel = op_fg && stage_is[9];
  assign fg_macro = op_fg && (|stage_is[8:MACRO_STAGE + 1]);
  assign fg_to_flop = op_fg && stage_is[MACRO_STAGE];
  assign fg_flop = op_fg && (|stage_is[MACRO_STAGE - 1:0]);
  assign units = 5'(1 << (op_stage - 4));


  // info leaf steps
  logic leaf_frozen;
  logic leaf_metric;
  logic leaf_compare;
  logic leaf_select;
  logic leaf_survive;
  logic leaf_beta;
  logic [5:0] info_index;

  // an information leaf runs its five steps back to back, so each step strobe is the one
  // before it delayed by a cycle, which keeps the wide loads off the step decode
  assign leaf_frozen = leaf_first_frozen;
  assign leaf_metric = leaf_first_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_compare <= 1'b0;
      leaf_select <= 1'b0;
      leaf_survive <= 1'b0;
      leaf_beta <= 1'b0;
    end else begin
      leaf_compare <= leaf_metric;
      leaf_select <= leaf_compare;
      leaf_survive <= leaf_select;
      leaf_beta <= leaf_survive;
    end
  end

  // copies of the survivor strobe for the flop stages and the pointers, kept apart to split its fanout
  logic survive_llr;
  logic survive_pointer;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survive_llr <= 1'b0;
    end else begin
      survive_llr <= leaf_select;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survive_pointer <= 1'b0;
    end else begin
      survive_pointer <= leaf_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (survive_llr == leaf_survive);
      assert (survive_pointer == leaf_survive);
      assert (leaf_frozen == (op_leaf && !leaf_info));
      assert (leaf_metric == (op_leaf && leaf_info && (op_step == 6'd0)));
      assert (leaf_compare == (op_leaf && leaf_info && (op_step == 6'd1)));
      assert (leaf_select == (op_leaf && leaf_info && (op_step == 6'd2)));
      assert (leaf_survive == (op_leaf && leaf_info && (op_step == 6'd3)));
      assert (leaf_beta == (op_leaf && leaf_info && (op_step == 6'd4)));
    end
  end

  // storage declarations
  logic [23:0] ptr_llr [1:8];
  logic [23:0] ptr_beta [1:9];
  logic [7:0][2:0] llr_pointers [1:8];
  logic [7:0][2:0] beta_pointers [1:9];
  logic [15:0] betal [1:5][8];
  logic [31:0] stage5 [8];
  logic [11:0] metric [8];
  logic [7:0]  active;
  logic [8*FLOP_LLRS-1:0] flop_view [1:MACRO_STAGE-1][8];
  logic [511:0] landing;
  logic [255:0] result_low;
  logic [255:0] result_high;
  logic [255:0] hold;
  logic [255:0] beta_low;
  logic [255:0] beta_high;
  logic [7:0][7:0][3:0] record_word;
  logic [191:0] cand_metric;

  // path-LLR and partial-sum macros
  logic         a_ce;
  logic         a_we;
  logic [5:0]   a_addr;
  logic [255:0] a_wdata;
  logic [255:0] a_rdata;
  logic         b_ce;
  logic         b_we;
  logic [5:0]   b_addr;
  logic [255:0] b_wdata;
  logic [255:0] b_rdata;
  logic         p_ce;
  logic         p_we;
  logic [5:0]   p_addr;
  logic [255:0] p_wdata;
  logic [255:0] p_rdata;

  pbch_sram_64x256 u_llr_a (
    .clk   (clk),
    .ce    (a_ce),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (a_rdata)
  );

  pbch_sram_64x256 u_llr_b (
    .clk   (clk),
    .ce    (b_ce),
    .we    (b_we),
    .addr  (b_addr),
    .wdata (b_wdata),
    .rdata (b_rdata)
  );

  pbch_sram_64x256 u_psum (
    .clk   (clk),
    .ce    (p_ce),
    .we    (p_we),
    .addr  (p_addr),
    .wdata (p_wdata),
    .rdata (p_rdata)
  );

  // channel group g_(n+1) is addressed in step n and its two words are registered, so that
  // step n computes from flops and the array's 32:1 read ends at a register. Ahead of step 0
  // the group is 0: the cycle before an f or g pass of stage 9 is never one of its steps,
  // and the array is written only while the decoder is idle (start waits for rr_done) or
  // after ch_release, so the word read then is still current in step 0.
  logic [4:0]  next_count;
  logic        ch_release_q;
  logic        ch_capture;
  logic [63:0] ch_lo_q;
  logic [63:0] ch_hi_q;

  assign next_count = op_step[4:0] + 5'd1;
  assign ch_group = (fg_channel && (op_step < 6'd31)) ? {next_count[0], next_count[4:1]} : 5'd0;
  assign ch_capture = seq_busy || start;

  // an enable rather than a clock gate: behind a gate, the unit bench's Verilator model
  // sampled the word of the next address, a race between the gated edge and the read
  // addressed from flops of the same edge
  always_ff @(posedge clk) begin
    if (ch_capture) begin
      ch_lo_q <= ch_lo;
      ch_hi_q <= ch_hi;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_release_q <= 1'b0;
    end else begin
      ch_release_q <= fg_channel && op_is_g && op_last;
    end
  end

  assign ch_release = ch_release_q;

  // path-LLR macro accesses
  logic       read_issue;
  logic [1:0] read_kind;
  logic [4:0] read_word;
  logic       write_macro;

  always_comb begin
    read_issue = 1'b0;
    read_kind = TAG_LOW;
    read_word = '0;
    if (fg_macro && (op_unit < units) && (op_phase == 2'd0)) begin
      read_issue = 1'b1;
      read_kind = TAG_LOW;
      read_word = op_unit;
    end else if (fg_macro && (op_unit < units) && (op_phase == 2'd1)) begin
      read_issue = 1'b1;
      read_kind = TAG_HIGH;
      read_word = op_unit + units;
    end else if (fg_to_flop && (op_step < 6'(1 << (MACRO_STAGE - 3)))) begin
      read_issue = 1'b1;
      read_kind = TAG_FLOP;
      read_word = op_step[4:0];
    end else if (op_pen && (op_step < 6'(1 << (op_stage - 3)))) begin
      read_issue = 1'b1;
      read_kind = TAG_PENALTY;
      read_word = op_step[4:0];
    end
  end

  assign write_macro = fg_macro && (op_phase == 2'd2) && (op_unit != 5'd0);

  always_comb begin
    a_ce = 1'b0;
    a_we = 1'b0;
    a_addr = '0;
    b_ce = 1'b0;
    b_we = 1'b0;
    b_addr = '0;
    if (read_issue) begin
      a_ce = 1'b1;
      b_ce = 1'b1;
      a_addr = llr_base(op_stage) + 6'(read_word);
      b_addr = llr_base(op_stage) + 6'(read_word);
    end else if (write_macro) begin
      a_ce = 1'b1;
      a_we = 1'b1;
      b_ce = 1'b1;
      b_we = 1'b1;
      a_addr = llr_base(op_stage - 4'd1) + 6'(op_unit - 5'd1);
      b_addr = llr_base(op_stage - 4'd1) + 6'(op_unit - 5'd1);
    end else if (fg_channel) begin
      // low word of the newest group and high word held from the one before
      if ((op_step >= 6'd1) && (op_step <= 6'd32)) begin
        a_ce = 1'b1;
        a_we = 1'b1;
        a_addr = op_step - 6'd1;
      end
      if (op_step >= 6'd2) begin
        b_ce = 1'b1;
        b_we = 1'b1;
        b_addr = op_step - 6'd2;
      end
    end
  end

  // write data a path at a time, steered by that path's copies of the channel-stage flags
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (path_channel[l] && !path_odd[l]) begin
        a_wdata[32*l +: 32] = hold[32*l +: 32];
      end else begin
        a_wdata[32*l +: 32] = result_low[32*l +: 32];
      end
      if (path_channel[l] && path_odd[l]) begin
        b_wdata[32*l +: 32] = hold[32*l +: 32];
      end else if (path_channel[l]) begin
        b_wdata[32*l +: 32] = result_low[32*l +: 32];
      end else begin
        b_wdata[32*l +: 32] = result_high[32*l +: 32];
      end
    end
  end

  // read tags: landing in the cycle after the read, compute in the one after that
  logic       land_valid;
  logic [1:0] land_kind;
  logic [4:0] land_word;
  logic       comp_valid;
  logic [1:0] comp_kind;
  logic [4:0] comp_word;
  logic       penalty_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_kind <= TAG_LOW;
      land_word <= '0;
      comp_valid <= 1'b0;
      comp_kind <= TAG_LOW;
      comp_word <= '0;
      penalty_add <= 1'b0;
    end else begin
      land_valid <= read_issue;
      land_kind <= read_kind;
      land_word <= read_word;
      comp_valid <= land_valid;
      comp_kind <= land_kind;
      comp_word <= land_word;
      penalty_add <= comp_valid && (comp_kind == TAG_PENALTY);
    end
  end

  // partial-sum macro accesses
  logic       beta_read;
  logic [1:0] beta_dest;
  logic [3:0] beta_stage;
  logic [5:0] beta_addr;
  logic       wb_read;
  logic       wb_write;
  logic [2:0] wb_write_word;
  logic       wb_use_landing;
  logic       wb_use_stage5;
  logic       record_write;
  logic       trace_read;
  logic [5:0] trace_addr;
  logic [255:0] wb_data;

  // betaL words for g: two streams, refilled as the reads move on
  always_comb begin
    beta_read = 1'b0;
    beta_dest = DEST_BETA_LOW;
    beta_stage = op_stage;
    beta_addr = '0;
    if (fg_channel && op_is_g) begin
      if ((op_step == 6'd6) || (op_step == 6'd14) || (op_step == 6'd22)) begin
        beta_read = 1'b1;
        beta_dest = DEST_BETA_LOW;
        beta_addr = 6'(op_step[4:3]) + 6'd1;
      end else if ((op_step == 6'd7) || (op_step == 6'd15) || (op_step == 6'd23)) begin
        beta_read = 1'b1;
        beta_dest = DEST_BETA_HIGH;
        beta_addr = 6'(op_step[4:3]) + 6'd5;
      end
    end else if (fg_macro && op_is_g && (op_stage >= 4'd6)) begin
      if (op_step == 6'd0) begin
        beta_read = 1'b1;
        beta_dest = DEST_BETA_LOW;
        beta_addr = beta_base(op_stage);
      end else if (op_step == 6'd1) begin
        beta_read = 1'b1;
        beta_dest = DEST_BETA_HIGH;
        beta_addr = beta_base(op_stage) + 6'(units >> 3);
      end else if ((op_stage == 4'd8) && (op_step == 6'd22)) begin
        beta_read = 1'b1;
        beta_dest = DEST_BETA_LOW;
        beta_addr = beta_base(op_stage) + 6'd1;
      end else if ((op_stage == 4'd8) && (op_step == 6'd23)) begin
        beta_read = 1'b1;
        beta_dest = DEST_BETA_HIGH;
        beta_addr = beta_base(op_stage) + 6'd3;
      end
    end
  end

  // beta of a completed left child into betaL of the stage above. only stage 6 has arms that
  // read betaL, because the walk for the K = 56 information set has no write-back of stage
  // 5, 7 or 8 that is neither frozen nor an all-zero chain. the assertion below guards this
  always_comb begin
    wb_read = 1'b0;
    wb_write = 1'b0;
    wb_write_word = '0;
    wb_use_landing = 1'b0;
    wb_use_stage5 = 1'b0;
    if (op_wb && wb_frozen) begin
      if (op_step < 6'(1 << (op_stage - 5))) begin
        wb_write = 1'b1;
        wb_write_word = op_step[2:0];
      end
    end else if (op_wb && wb_zero_chain) begin
      // every betaL of the chain is zero, so each word is the stage-5 sum
      if (op_step < 6'(1 << (op_stage - 5))) begin
        wb_write = 1'b1;
        wb_write_word = op_step[2:0];
        wb_use_stage5 = 1'b1;
      end
    end else if (op_wb) begin
      case ({op_stage, op_step})
        {4'd6, 6'd0}: begin
          wb_read = 1'b1;
        end
        {4'd6, 6'd2}: begin
          wb_write = 1'b1;
          wb_use_landing = 1'b1;
          wb_use_stage5 = 1'b1;
        end
        {4'd6, 6'd3}: begin
          wb_write = 1'b1;
          wb_write_word = 3'd1;
          wb_use_stage5 = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && op_wb && !wb_frozen && !wb_zero_chain) begin
      assert (op_stage == 4'd6);
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      wb_data[32*l +: 32] = (wb_use_stage5 ? stage5[l] : 32'd0)
                            ^ (wb_use_landing ? landing[64*l +: 32] : 32'd0);
    end
  end

  assign record_write = leaf_beta && (info_index[2:0] == 3'd7);

  // records are written only in leaf operations and write-back words only outside them,
  // so the write data needs no priority over the other accesses
  assign p_wdata = record_write ? record_word : wb_data;

  always_comb begin
    p_ce = 1'b0;
    p_we = 1'b0;
    p_addr = '0;
    if (beta_read) begin
      p_ce = 1'b1;
      p_addr = beta_addr;
    end else if (wb_read) begin
      p_ce = 1'b1;
      p_addr = beta_base(4'd6);
    end else if (wb_write) begin
      p_ce = 1'b1;
      p_we = 1'b1;
      p_addr = beta_base(op_stage + 4'd1) + 6'(wb_write_word);
    end else if (record_write) begin
      p_ce = 1'b1;
      p_we = 1'b1;
      p_addr = 6'd16 + 6'(info_index[5:3]);
    end else if (trace_read) begin
      p_ce = 1'b1;
      p_addr = trace_addr;
    end
  end

  logic       psum_valid;
  logic [1:0] psum_dest;
  logic [3:0] psum_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_dest <= DEST_BETA_LOW;
      psum_stage <= '0;
    end else begin
      psum_valid <= beta_read || wb_read || trace_read;
      if (beta_read) begin
        psum_dest <= beta_dest;
        psum_stage <= beta_stage;
      end else if (wb_read) begin
        psum_dest <= DEST_LANDING;
        psum_stage <= 4'd6;
      end else begin
        psum_dest <= DEST_RECORD;
        psum_stage <= '0;
      end
    end
  end

  // pointer crossbars on the macro read data
  logic [23:0]  llr_select;
  logic [23:0]  beta_select;
  logic [255:0] a_paths;
  logic [255:0] b_paths;
  logic [255:0] p_paths;

  always_comb begin
    llr_select = ptr_llr[MACRO_STAGE];
    for (int s = MACRO_STAGE + 1; s <= 8; s++) begin
      if (stage_is[s]) begin
        llr_select = ptr_llr[s];
      end
    end
    beta_select = ptr_beta[6];
    for (int s = 7; s <= 9; s++) begin
      if (psum_stage == 4'(s)) begin
        beta_select = ptr_beta[s];
      end
    end
  end

  pbch_polar_xbar #(.WIDTH(32)) u_xbar_a (
    .slots  (a_rdata),
    .select (llr_select),
    .paths  (a_paths)
  );

  pbch_polar_xbar #(.WIDTH(32)) u_xbar_b (
    .slots  (b_rdata),
    .select (llr_select),
    .paths  (b_paths)
  );

  pbch_polar_xbar #(.WIDTH(32)) u_xbar_p (
    .slots  (p_rdata),
    .select (beta_select),
    .paths  (p_paths)
  );

  // landing flops: macro A and B data, or partial sums for a write-back in the A half
  logic land_a_load;
  logic clk_land_a;
  logic clk_land_b;

  assign land_a_load = land_valid || (psum_valid && (psum_dest == DEST_LANDING));

  pbch_clock_gate u_gate_land_a (
    .clk         (clk),
    .enable      (land_a_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_land_a)
  );

  pbch_clock_gate u_gate_land_b (
    .clk         (clk),
    .enable      (land_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_land_b)
  );

  logic [255:0] landing_a;
  logic [255:0] landing_b;

  always_ff @(posedge clk_land_a) begin
    landing_a <= land_valid ? a_paths : p_paths;
  end

  always_ff @(posedge clk_land_b) begin
    landing_b <= b_paths;
  end

  for (genvar l = 0; l < 8; l++) begin : g_landing
    assign landing[64*l +: 64] = {landing_b[32*l +: 32], landing_a[32*l +: 32]};
  end

  // betaL word streams for g from the partial-sum macro
  logic beta_low_load;
  logic beta_high_load;
  logic clk_beta_low;
  logic clk_beta_high;

  assign beta_low_load = (psum_valid && (psum_dest == DEST_BETA_LOW))
                         || (wb_write && (op_stage == 4'd8) && (wb_write_word == 3'd0));
  assign beta_high_load = (psum_valid && (psum_dest == DEST_BETA_HIGH))
                          || (wb_write && (op_stage == 4'd8) && (wb_write_word == 3'd4));

  pbch_clock_gate u_gate_beta_low (
    .clk         (clk),
    .enable      (beta_low_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_beta_low)
  );

  pbch_clock_gate u_gate_beta_high (
    .clk         (clk),
    .enable      (beta_high_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_beta_high)
  );

  // the write-back of stage 9 also fills the first words that the g of stage 9 needs
  always_ff @(posedge clk_beta_low) begin
    for (int l = 0; l < 8; l++) begin
      beta_low[32*l +: 32] <= path_wb[l] ? wb_data[32*l +: 32] : p_paths[32*l +: 32];
    end
  end

  always_ff @(posedge clk_beta_high) begin
    for (int l = 0; l < 8; l++) begin
      beta_high[32*l +: 32] <= path_wb[l] ? wb_data[32*l +: 32] : p_paths[32*l +: 32];
    end
  end

  // betaL flops through the beta pointers
  logic [15:0] betal_path [1:5][8];

  for (genvar j = 1; j <= 5; j++) begin : g_betal_xbar
    localparam int BITS = 1 << (j - 1);
    logic [8*BITS-1:0] slots;
    logic [8*BITS-1:0] paths;

    for (genvar l = 0; l < 8; l++) begin : g_slot
      assign slots[l*BITS +: BITS] = betal[j][l][BITS-1:0];
      assign betal_path[j][l] = 16'(paths[l*BITS +: BITS]);
    end

    pbch_polar_xbar #(.WIDTH(BITS)) u_xbar (
      .slots  (slots),
      .select (ptr_beta[j]),
      .paths  (paths)
    );
  end

  // flop-stage LLRs of the source stage, already in path order
  logic [8*FLOP_LLRS-1:0] flop_path [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      flop_path[l] = flop_view[1][l];
      for (int d = 2; d < MACRO_STAGE; d++) begin
        if (path_stage_hot[d]) begin
          flop_path[l] = flop_view[d][l];
        end
      end
    end
  end

  // betaL words as bytes and nibbles of each path
  logic [7:0][3:0][7:0] beta_low_bytes;
  logic [7:0][3:0][7:0] beta_high_bytes;
  logic [7:0][7:0][3:0] beta_low_nibbles;
  logic [7:0][7:0][3:0] beta_high_nibbles;
  logic [7:0][3:0] macro_beta;

  assign beta_low_bytes = beta_low;
  assign beta_high_bytes = beta_high;
  assign beta_low_nibbles = beta_low;
  assign beta_high_nibbles = beta_high;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [3:0] comp_nibble;
      comp_nibble = '0;
      macro_beta[l] = '0;
      if (op_stage >= 4'd6) begin
        macro_beta[l] = (comp_kind == TAG_HIGH) ? beta_high_nibbles[l][comp_word[2:0]]
                                                : beta_low_nibbles[l][comp_word[2:0]];
      end else begin
        for (int d = MACRO_STAGE; d <= 5; d++) begin
          if (stage_is[d]) begin
            comp_nibble = '0;
            for (int i = 0; i < 4; i++) begin
              if (4 * i < (1 << (d - 1))) begin
                if (comp_word[1:0] == 2'(i)) begin
                  comp_nibble = betal_path[d][l][4*i +: 4];
                end
              end
            end
            macro_beta[l] = comp_nibble;
          end
        end
      end
    end
  end

  // channel f and both g sums, shared by all paths because stage 9 is common to them
  logic signed [7:0] channel_f [8];
  logic signed [7:0] channel_plus [8];
  logic signed [7:0] channel_minus [8];
  logic [7:0]        channel_llr [8][8];

  for (genvar j = 0; j < 8; j++) begin : g_channel
    pbch_polar_pe_channel u_pe_channel (
      .alpha_lo (ch_lo_q[8*j +: 8]),
      .alpha_hi (ch_hi_q[8*j +: 8]),
      .f_llr    (channel_f[j]),
      .g_plus   (channel_plus[j]),
      .g_minus  (channel_minus[j])
    );
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < 8; j++) begin
        logic beta;
        beta = op_step[0] ? beta_high_bytes[l][op_step[2:1]][j] : beta_low_bytes[l][op_step[2:1]][j];
        if (!op_is_g) begin
          channel_llr[l][j] = channel_f[j];
        end else if (beta) begin
          channel_llr[l][j] = channel_minus[j];
        end else begin
          channel_llr[l][j] = channel_plus[j];
        end
      end
    end
  end

  // processing elements of the path stages
  localparam int PE_COUNT = (FLOP_LLRS / 2 > 4) ? FLOP_LLRS / 2 : 4;

  logic signed [7:0] pe_lo [8][PE_COUNT];
  logic signed [7:0] pe_hi [8][PE_COUNT];
  logic              pe_beta [8][PE_COUNT];
  logic signed [7:0] pe_out [8][PE_COUNT];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < PE_COUNT; j++) begin
        pe_lo[l][j] = '0;
        pe_hi[l][j] = '0;
        pe_beta[l][j] = 1'b0;
        if (path_fg_flop[l]) begin
          for (int d = 2; d < MACRO_STAGE; d++) begin
            if (path_stage_hot[d] && (j < (1 << (d - 1)))) begin
              pe_lo[l][j] = flop_path[l][8*j +: 8];
              pe_hi[l][j] = flop_path[l][8*(j + (1 << (d - 1))) +: 8];
              pe_beta[l][j] = betal_path[d][l][j];
            end
          end
        end else if (j < 4) begin
          pe_lo[l][j] = landing[64*l + 8*j +: 8];
          pe_hi[l][j] = landing[64*l + 32 + 8*j +: 8];
          pe_beta[l][j] = macro_beta[l][j];
        end
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_path
    for (genvar j = 0; j < PE_COUNT; j++) begin : g_pe
      pbch_polar_pe u_pe (
        .alpha_lo (pe_lo[l][j]),
        .alpha_hi (pe_hi[l][j]),
        .beta     (pe_beta[l][j]),
        .use_g    (op_is_g),
        .llr      (pe_out[l][j])
      );
    end
  end

  // results for the macro writes, and the channel word held for macro B
  logic result_low_load;
  logic result_high_load;
  logic hold_load;
  logic clk_result_low;
  logic clk_result_high;
  logic clk_hold;

  assign result_low_load = (fg_channel && (op_step < 6'd32)) || (comp_valid && (comp_kind == TAG_LOW));
  assign result_high_load = (fg_channel && (op_step < 6'd32)) || (comp_valid && (comp_kind == TAG_HIGH));
  assign hold_load = fg_channel;

  pbch_clock_gate u_gate_result_low (
    .clk         (clk),
    .enable      (result_low_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_result_low)
  );

  pbch_clock_gate u_gate_result_high (
    .clk         (clk),
    .enable      (result_high_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_result_high)
  );

  pbch_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_result_low) begin
    for (int l = 0; l < 8; l++) begin
      if (path_channel[l]) begin
        result_low[32*l +: 32] <= {channel_llr[l][3], channel_llr[l][2], channel_llr[l][1], channel_llr[l][0]};
      end else begin
        result_low[32*l +: 32] <= {pe_out[l][3], pe_out[l][2], pe_out[l][1], pe_out[l][0]};
      end
    end
  end

  always_ff @(posedge clk_result_high) begin
    for (int l = 0; l < 8; l++) begin
      if (path_channel[l]) begin
        result_high[32*l +: 32] <= {channel_llr[l][7], channel_llr[l][6], channel_llr[l][5], channel_llr[l][4]};
      end else begin
        result_high[32*l +: 32] <= {pe_out[l][3], pe_out[l][2], pe_out[l][1], pe_out[l][0]};
      end
    end
  end

  always_ff @(posedge clk_hold) begin
    for (int l = 0; l < 8; l++) begin
      hold[32*l +: 32] <= result_high[32*l +: 32];
    end
  end

  // leaf candidates from stage 1
  logic [15:0] leaf_pair [8];
  logic [11:0] leaf_zero [8];
  logic [11:0] leaf_one [8];

  for (genvar l = 0; l < 8; l++) begin : g_leaf
    assign leaf_pair[l] = flop_view[1][l][15:0];

    pbch_polar_leaf u_leaf (
      .alpha_lo  (leaf_pair[l][7:0]),
      .alpha_hi  (leaf_pair[l][15:8]),
      .beta      (betal_path[1][l][0]),
      .right     (leaf_right),
      .metric    (metric[l]),
      .cand_zero (leaf_zero[l]),
      .cand_one  (leaf_one[l])
    );
  end

  // candidate metrics
  logic clk_cand;

  pbch_clock_gate u_gate_cand (
    .clk         (clk),
    .enable      (leaf_metric | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_cand)
  );

  always_ff @(posedge clk_cand) begin
    for (int l = 0; l < 8; l++) begin
      cand_metric[24*l +: 12] <= leaf_zero[l];
      cand_metric[24*l + 12 +: 12] <= leaf_one[l];
    end
  end

  logic [15:0] cand_active;
  logic [23:0] sel_parent;
  logic [7:0]  sel_bit;
  logic [95:0] sel_metric;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      cand_active[c] = active[c >> 1];
    end
  end

  pbch_polar_sort u_sort (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .compare_en  (leaf_compare),
    .select_en   (leaf_select),
    .cand_metric (cand_metric),
    .cand_active (cand_active),
    .sel_parent  (sel_parent),
    .sel_bit     (sel_bit),
    .sel_metric  (sel_metric)
  );

  // penalty sum of a frozen subtree, eight LLRs a path a read, as a balanced adder tree
  logic [7:0]  penalty_term [8][8];
  logic [8:0]  penalty_pair [8][4];
  logic [9:0]  penalty_quad [8][2];
  logic [10:0] penalty_sum [8];
  logic [10:0] penalty [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < 8; j++) begin
        if (landing[64*l + 8*j + 7]) begin
          penalty_term[l][j] = 8'(-landing[64*l + 8*j +: 8]);
        end else begin
          penalty_term[l][j] = 8'd0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        penalty_pair[l][k] = 9'(penalty_term[l][2*k]) + 9'(penalty_term[l][2*k + 1]);
      end
      for (int k = 0; k < 2; k++) begin
        penalty_quad[l][k] = 10'(penalty_pair[l][2*k]) + 10'(penalty_pair[l][2*k + 1]);
      end
      penalty_sum[l] = 11'(penalty_quad[l][0]) + 11'(penalty_quad[l][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (comp_valid && (comp_kind == TAG_PENALTY)) begin
      for (int l = 0; l < 8; l++) begin
        penalty[l] <= penalty_sum[l];
      end
    end
  end

  // path metrics and active flags, cleared the cycle after a start to keep the decoder input
  // off the metric load, which is safe because no leaf or traceback reads them in that cycle
  logic start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && record_write) begin
      assert (!beta_read && !wb_read && !wb_write);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && start_q) begin
      assert (!op_leaf && !trace_busy && !tree_done);
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      for (int l = 0; l < 8; l++) begin
        metric[l] <= '0;
      end
      active <= 8'd1;
    end else if (leaf_frozen) begin
      for (int l = 0; l < 8; l++) begin
        metric[l] <= leaf_zero[l];
      end
    end else if (penalty_add) begin
      for (int l = 0; l < 8; l++) begin
        metric[l] <= metric[l] + 12'(penalty[l]);
      end
    end else if (leaf_survive) begin
      for (int r = 0; r < 8; r++) begin
        metric[r] <= sel_metric[12*r +: 12];
        active[r] <= active[r >> 1];
      end
    end
  end

  // partial sums of a completed leaf, up to stage 5
  logic [31:0] cascade [8];
  logic [7:0]  leaf_bit;
  logic        cascade_write;

  assign cascade_write = leaf_frozen || leaf_beta;
  assign leaf_bit = leaf_beta ? sel_bit : 8'd0;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      cascade[r] = {31'd0, leaf_bit[r]};
      for (int j = 1; j <= 5; j++) begin
        if (chain >= 4'(j)) begin
          for (int i = 0; i < (1 << (j - 1)); i++) begin
            cascade[r][i + (1 << (j - 1))] = cascade[r][i];
            cascade[r][i] = cascade[r][i] ^ betal_path[j][r][i];
          end
        end
      end
    end
  end

  logic stage5_load;
  logic clk_stage5;

  assign stage5_load = cascade_write && (chain >= 4'd5);

  // betaL flops of one stage, written by a leaf chain or zeroed behind a frozen subtree
  for (genvar j = 1; j <= 5; j++) begin : g_betal
    logic load;
    logic clk_betal;

    assign load = (cascade_write && chain_above[j]) || (op_pen && op_last && stage_above[j]);

    pbch_clock_gate u_gate_betal (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_betal)
    );

    logic [(1 << (j - 1)) - 1:0] bits [8];

    always_ff @(posedge clk_betal) begin
      for (int r = 0; r < 8; r++) begin
        bits[r] <= op_pen ? '0 : cascade[r][(1 << (j - 1)) - 1:0];
      end
    end

    for (genvar r = 0; r < 8; r++) begin : g_view
      assign betal[j][r] = 16'(bits[r]);
    end
  end

  pbch_clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (stage5_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage5)
  );

  always_ff @(posedge clk_stage5) begin
    for (int r = 0; r < 8; r++) begin
      stage5[r] <= cascade[r];
    end
  end

  // pointers
  // a survivor takes every pointer of its parent
  logic [8*51-1:0] pointer_slots;
  logic [8*51-1:0] pointer_paths;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int s = 1; s <= 8; s++) begin
        pointer_slots[51*l + 3*(s-1) +: 3] = ptr_llr[s][3*l +: 3];
      end
      for (int s = 1; s <= 9; s++) begin
        pointer_slots[51*l + 24 + 3*(s-1) +: 3] = ptr_beta[s][3*l +: 3];
      end
    end
    for (int s = 1; s <= 8; s++) begin
      for (int l = 0; l < 8; l++) begin
        llr_pointers[s][l] = pointer_paths[51*l + 3*(s-1) +: 3];
      end
    end
    for (int s = 1; s <= 9; s++) begin
      for (int l = 0; l < 8; l++) begin
        beta_pointers[s][l] = pointer_paths[51*l + 24 + 3*(s-1) +: 3];
      end
    end
  end

  pbch_polar_xbar #(.WIDTH(51)) u_xbar_pointer (
    .slots  (pointer_slots),
    .select (sel_parent),
    .paths  (pointer_paths)
  );

  // each pointer stage loads on a start, a survivor update or its own stage's write
  for (genvar s = 1; s <= 9; s++) begin : g_pointer
    logic [23:0] identity;
    logic beta_load;
    logic clk_beta_ptr;

    for (genvar l = 0; l < 8; l++) begin : g_identity
      assign identity[3*l +: 3] = 3'(l);
    end

    // flop stages are copied on a survivor update and keep no pointer
    if (s < MACRO_STAGE) begin : g_llr_flop
      assign ptr_llr[s] = identity;
    end else if (s <= 8) begin : g_llr
      logic llr_load;
      logic clk_llr_ptr;

      assign llr_load = start || survive_pointer || (op_fg && op_last && stage_is[s + 1]);

      pbch_clock_gate u_gate_llr_ptr (
        .clk         (clk),
        .enable      (llr_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_llr_ptr)
      );

      logic [23:0] pointer;

      always_ff @(posedge clk_llr_ptr) begin
        pointer <= survive_pointer ? llr_pointers[s] : identity;
      end

      assign ptr_llr[s] = pointer;
    end

    assign beta_load = start || survive_pointer || (op_wb && op_last && stage_above[s])
                       || (op_pen && op_last && stage_above[s]) || (cascade_write && chain_above[s]);

    pbch_clock_gate u_gate_beta_ptr (
      .clk         (clk),
      .enable      (beta_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_beta_ptr)
    );

    logic [23:0] pointer;

    always_ff @(posedge clk_beta_ptr) begin
      pointer <= survive_pointer ? beta_pointers[s] : identity;
    end

    assign ptr_beta[s] = pointer;
  end

  // flop-resident LLR stages, each behind its own gate
  // a survivor copies its parent's flop-stage LLRs, so these stages are read without a crossbar
  for (genvar d = 1; d < MACRO_STAGE; d++) begin : g_flop_stage
    localparam int LLRS = 1 << d;
    logic [8*LLRS-1:0] llr [8];

    if (d == MACRO_STAGE - 1) begin : g_from_macro
      // four LLRs a path from each macro read
      for (genvar k = 0; k < LLRS / 4; k++) begin : g_group
        logic load;
        logic clk_group;

        assign load = (comp_valid && (comp_kind == TAG_FLOP) && (comp_word == 5'(k))) || survive_llr;

        pbch_clock_gate u_gate_group (
          .clk         (clk),
          .enable      (load | !rst_n),
          .test_enable (scan_en),
          .gated_clk   (clk_group)
        );

        logic [31:0] group [8];

        always_ff @(posedge clk_group) begin
          for (int l = 0; l < 8; l++) begin
            if (survive_llr) begin
              group[l] <= group[sel_parent[3*l +: 3]];
            end else begin
              group[l] <= {pe_out[l][3], pe_out[l][2], pe_out[l][1], pe_out[l][0]};
            end
          end
        end

        for (genvar l = 0; l < 8; l++) begin : g_view
          assign llr[l][32*k +: 32] = group[l];
        end
      end
    end else begin : g_from_flop
      logic load;
      logic clk_stage;

      assign load = (fg_flop && stage_is[d + 1]) || survive_llr;

      pbch_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_stage)
      );

      always_ff @(posedge clk_stage) begin
        for (int l = 0; l < 8; l++) begin
          if (survive_llr) begin
            llr[l] <= llr[sel_parent[3*l +: 3]];
          end else begin
            for (int j = 0; j < LLRS; j++) begin
              llr[l][8*j +: 8] <= pe_out[l][j];
            end
          end
        end
      end
    end

    for (genvar l = 0; l < 8; l++) begin : g_view
      assign flop_view[d][l] = (8*FLOP_LLRS)'(llr[l]);
    end
  end

  // decision records, eight information bits a partial-sum word
  logic record_load;

  assign record_load = psum_valid && (psum_dest == DEST_RECORD);

  for (genvar t = 0; t < 8; t++) begin : g_record
    logic load;
    logic clk_record;

    assign load = (leaf_survive && (info_index[2:0] == 3'(t))) || record_load;

    pbch_clock_gate u_gate_record (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_record)
    );

    logic [7:0][3:0] records;

    always_ff @(posedge clk_record) begin
      for (int r = 0; r < 8; r++) begin
        records[r] <= record_load ? p_rdata[32*t + 4*r +: 4] : {sel_parent[3*r +: 3], sel_bit[r]};
      end
    end

    assign record_word[t] = records;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_index <= '0;
    end else if (start) begin
      info_index <= '0;
    end else if (leaf_beta) begin
      info_index <= info_index + 6'd1;
    end
  end

  // traceback and path output
  logic [95:0] metric_flat;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      metric_flat[12*l +: 12] = metric[l];
    end
  end

  pbch_polar_traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (tree_done),
    .record_word    (record_word),
    .path_active_in (active),
    .path_metric_in (metric_flat),
    .busy           (trace_busy),
    .read_en        (trace_read),
    .read_addr      (trace_addr),
    .path_valid     (path_valid),
    .path_index     (path_index),
    .path_active    (path_active),
    .path_bits      (path_bits),
    .path_metric    (path_metric),
    .dec_done       (dec_done)
  );

endmodule
