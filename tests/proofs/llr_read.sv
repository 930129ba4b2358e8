module llr_read_fv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rr_start,
  input  logic        rr_set,
  input  logic [2:0]  hypothesis,
  input  logic [1:0]  lmax,
  input  logic [9:0]  cell_id,
  input  logic [4:0]  ch_group,
  input  logic        lw_en,
  input  logic [63:0] word0,
  input  logic [63:0] word1
);

  logic        lr_en;
  logic        lr_sel;
  logic [6:0]  lr_addr;
  logic [63:0] lr_data;

  pbch_rate_recovery u_rr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .rr_start   (rr_start),
    .rr_set     (rr_set),
    .hypothesis (hypothesis),
    .lmax       (lmax),
    .cell_id    (cell_id),
    .lr_en      (lr_en),
    .lr_sel     (lr_sel),
    .lr_addr    (lr_addr),
    .lr_data    (lr_data),
    .ch_group   (ch_group),
    .ch_lo      (),
    .ch_hi      (),
    .rr_done    ()
  );

  // read enables of pbch_top and the mutant's bank 0 enable
  logic [1:0] llr_read;
  logic       llr_read0_mutant;

  assign llr_read[0] = lr_en && !lr_sel;
  assign llr_read[1] = lr_en && lr_sel;
  assign llr_read0_mutant = 1'b1 && !lr_sel;

  // macro output registers. the mutant changes no write, so both copies of bank 0 hold the same
  // words, and one free word a bank stands for the addressed contents
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic [63:0] rdata0_mutant;
  logic        llr_sel_q;

  always_ff @(posedge clk) begin
    if ((lw_en | llr_read[0]) && !lw_en) begin
      rdata0 <= word0;
    end
    if ((lw_en | llr_read0_mutant) && !lw_en) begin
      rdata0_mutant <= word0;
    end
    if ((lw_en | llr_read[1]) && !lw_en) begin
      rdata1 <= word1;
    end
    if (lr_en) begin
      llr_sel_q <= lr_sel;
    end
  end

  logic [63:0] lr_data_mutant;

  assign lr_data = llr_sel_q ? rdata1 : rdata0;
  assign lr_data_mutant = llr_sel_q ? rdata1 : rdata0_mutant;

  // channel array groups written in this run
  logic [63:0] written;

  always_ff @(posedge clk) begin
    if (u_rr.start) begin
      written <= '0;
    end else if (rst_n && u_rr.write_en) begin
      for (int g = 0; g < 64; g++) begin
        if (u_rr.write_group == 6'(g)) begin
          written[g] <= 1'b1;
        end
      end
    end
  end

  // reset in the first cycle, free afterwards
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (!rst_n);
    end
  end

  // port rule of pbch_top (a_llr_port)
  always_comb begin
    assume (!(lw_en && lr_en));
  end

  logic add_written;

  always_comb begin
    add_written = 1'b0;
    for (int g = 0; g < 64; g++) begin
      if (u_rr.s1_group == 6'(g)) begin
        add_written = written[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!init && rst_n) begin
      // capture of the read word
      if (u_rr.s1_valid) begin
        assert (lr_data == lr_data_mutant);
      end

      // descrambled word from the capture before
      if (u_rr.s2_valid) begin
        assert ($past(u_rr.s1_valid) && $past(rst_n));
      end

      // repetition adds and finished runs
      if (u_rr.s1_valid && u_rr.s1_add) begin
        assert (u_rr.busy && add_written);
      end
      if (u_rr.finish) begin
        assert (&written);
      end
    end
  end

endmodule
