`timescale 1ns/1ps

module seed_tb;

  import pbch_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rr_start = 1'b0;
  logic [2:0]  hypothesis = '0;
  logic [1:0]  lmax = LMAX_8;
  logic [9:0]  cell_id = '0;
  logic        rr_done;

  always #0.5 clk = ~clk;

  pbch_rate_recovery dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .rr_start   (rr_start),
    .rr_set     (1'b0),
    .hypothesis (hypothesis),
    .lmax       (lmax),
    .cell_id    (cell_id),
    .lr_en      (),
    .lr_sel     (),
    .lr_addr    (),
    .lr_data    (64'd0),
    .ch_group   (5'd0),
    .ch_lo      (),
    .ch_hi      (),
    .rr_done    (rr_done)
  );

  // x2 of TS 38.211 section 5.2.1, bits x2(n) .. x2(n + 30) for n = 1600 + 864 v
  function automatic logic [30:0] x2_state(input logic [9:0] c_init, input int v);
    logic [30:0] state;
    state = 31'(c_init);
    for (int n = 0; n < 1600 + 864 * v; n++) begin
      state = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  initial begin
    int errors;
    int checked;
    bit spoil;
    logic [30:0] want;
    errors = 0;
    checked = 0;
    spoil = $test$plusargs("spoil");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    for (int v = 0; v < 8; v++) begin
      for (int c = 0; c < 1024; c++) begin
        @(posedge clk);
        rr_start <= 1'b1;
        hypothesis <= 3'(v);
        cell_id <= 10'(c);
        @(posedge clk);
        rr_start <= 1'b0;
        @(negedge clk);
        want = x2_state(10'(c), v);
        if (spoil && (v == 7) && (c == 512)) begin
          want[0] = !want[0];
        end
        if (dut.x2_seed !== want) begin
          if (errors < 10) begin
            $display("offset %0d cell %0d: x2 seed %08h, want %08h", v, c, dut.x2_seed, want);
          end
          errors++;
        end
        checked++;
        wait (rr_done);
      end
    end

    $display("%0d offsets and cell IDs checked, %0d mismatches", checked, errors);
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
    end
    $finish;
  end

endmodule
