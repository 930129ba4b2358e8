module beta_pointer_fv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_start,
  input  logic [63:0] ch_lo,
  input  logic [63:0] ch_hi
);

  pbch_polar_dec u_dec (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .dec_start   (dec_start),
    .ch_group    (),
    .ch_lo       (ch_lo),
    .ch_hi       (ch_hi),
    .ch_release  (),
    .path_valid  (),
    .path_index  (),
    .path_active (),
    .path_bits   (),
    .path_metric (),
    .dec_done    ()
  );

  // the stage-7 beta pointers hold the identity unless their last load was a survivor update.
  // with the gate always open they would also hold it unless the cycle before was one
  logic permuted;
  logic survived;

  always_ff @(posedge clk) begin
    if (u_dec.g_pointer[7].beta_load || !rst_n) begin
      permuted <= u_dec.survive_pointer;
    end
    survived <= u_dec.survive_pointer;
  end

  // reset in the first two cycles, free afterwards
  logic [1:0] init = 2'b11;

  always_ff @(posedge clk) begin
    init <= {init[0], 1'b0};
  end

  always_comb begin
    if (init != 2'b00) begin
      assume (!rst_n);
    end
  end

  // reads through the stage-7 pointers
  always_ff @(posedge clk) begin
    if (init == 2'b00 && u_dec.psum_stage == 4'd7) begin
      assert (!permuted && !survived);
    end
  end

endmodule
