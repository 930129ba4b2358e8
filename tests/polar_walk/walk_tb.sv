`timescale 1ns/1ps

module walk_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  logic       busy;
  logic       op_fg;
  logic       op_leaf;
  logic       op_pen;
  logic       op_wb;
  logic       op_is_g;
  logic [3:0] op_stage;
  logic [5:0] op_step;
  logic       wb_frozen;
  logic       wb_zero_chain;
  logic       tree_done;

  always #0.5 clk = ~clk;

  pbch_polar_seq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .busy              (busy),
    .op_fg             (op_fg),
    .op_leaf           (op_leaf),
    .op_pen            (op_pen),
    .op_wb             (op_wb),
    .op_is_g           (op_is_g),
    .op_stage          (op_stage),
    .op_stage_hot      (),
    .path_stage_hot    (),
    .path_fg_flop      (),
    .path_wb           (),
    .path_channel      (),
    .path_odd          (),
    .leaf_right        (),
    .op_step           (op_step),
    .op_unit           (),
    .op_phase          (),
    .op_last           (),
    .leaf_info         (),
    .leaf_first_info   (),
    .leaf_first_frozen (),
    .wb_frozen         (wb_frozen),
    .wb_zero_chain     (wb_zero_chain),
    .chain             (),
    .tree_done         (tree_done)
  );

  // write-backs by stage: frozen, zero chain, and those that read betaL words
  int frozen_count [10];
  int zero_count [10];
  int read_count [10];
  int cycles = 0;

  always @(posedge clk) begin
    if (busy) begin
      cycles <= cycles + 1;
    end
    if (op_wb && (op_step == 6'd0)) begin
      if (wb_frozen) begin
        frozen_count[op_stage]++;
      end else if (wb_zero_chain) begin
        zero_count[op_stage]++;
      end else begin
        read_count[op_stage]++;
      end
    end
  end

  initial begin
    int failures;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    fork
      wait (tree_done);
      begin
        repeat (100000) @(posedge clk);
        $display("CHECK FAIL: the walk did not end");
        $finish;
      end
    join_any
    @(posedge clk);

    $display("walk of %0d cycles", cycles);
    $display("stage  frozen  zero chain  reads betaL");
    for (int s = 5; s <= 8; s++) begin
      $display("%5d  %6d  %10d  %11d", s, frozen_count[s], zero_count[s], read_count[s]);
    end

    // the decoder has write-back arms that read betaL only for stage 6
    failures = 0;
    for (int s = 0; s < 10; s++) begin
      if ((s != 6) && (read_count[s] != 0)) begin
        $display("stage %0d: %0d write-backs read betaL words", s, read_count[s]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
    end
    $finish;
  end

endmodule
