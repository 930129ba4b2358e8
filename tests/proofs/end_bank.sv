module end_bank_fv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  tone_tdata,
  input  logic         tone_tvalid,
  input  logic         tone_tlast,
  input  pbch_pkg::pbch_config_t cfg,
  input  logic         cfg_valid,
  input  logic         cfg_hold,
  input  logic [1:0]   bank_free,
  input  logic         ssb_bank,
  input  logic         cfg_copy,
  input  logic         corr_done,
  input  logic         est_done,
  input  logic         rr_done,
  input  logic         ch_release,
  input  logic         dec_done,
  input  logic         crc_done,
  input  logic         crc_ok,
  input  logic         resolve_done,
  input  logic         res_ready
);

  // bank_free, cfg_hold, ssb_bank and the other sequencer inputs are left free, which only
  // adds behaviours to those of pbch_top
  logic                   ssb_start;
  pbch_pkg::pbch_config_t ssb_cfg;
  logic [1:0]             ssb_seq;
  logic                   ssb_end;
  logic                   ssb_dropped;

  pbch_ingest u_ingest (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tone_tdata  (tone_tdata),
    .tone_tvalid (tone_tvalid),
    .tone_tlast  (tone_tlast),
    .tone_tready (),
    .cfg         (cfg),
    .cfg_valid   (cfg_valid),
    .cfg_hold    (cfg_hold),
    .bank_free   (bank_free),
    .ssb_start   (ssb_start),
    .ssb_bank    (),
    .ssb_cfg     (ssb_cfg),
    .ssb_seq     (ssb_seq),
    .ssb_end     (ssb_end),
    .ssb_dropped (ssb_dropped),
    .tw_en       (),
    .tw_bank     (),
    .tw_sel      (),
    .tw_addr     (),
    .tw_data     (),
    .dmrs_valid  (),
    .dmrs_data   (),
    .corr_start  (),
    .corr_abort  ()
  );

  pbch_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg_copy           (cfg_copy),
    .cfg_hold           (),
    .bank_free          (),
    .ssb_start          (ssb_start),
    .ssb_bank           (ssb_bank),
    .ssb_cfg            (ssb_cfg),
    .ssb_seq            (ssb_seq),
    .ssb_end            (ssb_end),
    .ssb_dropped        (ssb_dropped),
    .corr_done          (corr_done),
    .corr_best          ('0),
    .corr_second        ('0),
    .corr_best_score    ('0),
    .corr_second_score  ('0),
    .est_start          (),
    .est_bank           (),
    .est_best           (),
    .est_second         (),
    .est_cell_id        (),
    .est_llr_shift      (),
    .est_done           (est_done),
    .rr_start           (),
    .rr_set             (),
    .rr_hypothesis      (),
    .rr_lmax            (),
    .rr_cell_id         (),
    .rr_done            (rr_done),
    .dec_start          (),
    .ch_release         (ch_release),
    .dec_done           (dec_done),
    .crc_done           (crc_done),
    .crc_ok             (crc_ok),
    .crc_payload        ('0),
    .crc_metric         ('0),
    .resolve_start      (),
    .resolve_seq        (),
    .resolve_dropped    (),
    .resolve_detected   (),
    .resolve_crc_ok     (),
    .resolve_second     (),
    .resolve_hypothesis (),
    .resolve_lmax       (),
    .resolve_cell_id    (),
    .resolve_payload    (),
    .resolve_best_score (),
    .resolve_done       (resolve_done),
    .resolve_result     ('0),
    .res_data           (),
    .res_valid          (),
    .res_ready          (res_ready),
    .status             ()
  );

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

  // end_bank reads last_bank only with both banks ingesting
  always_ff @(posedge clk) begin
    if (!init) begin
      assert (u_ctrl.ingesting != 2'b11);
    end
  end

endmodule
