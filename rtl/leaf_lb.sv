module leaf_lb
  import lb_pkg::*;
(
  input  logic clk,
  input  logic clk_axi_en,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic prs_ing_valid,
  output logic prs_ing_ready,
  input  logic [DESC_WIDTH-1:0] prs_ing_desc,
  input  logic prs_egr_valid,
  output logic prs_egr_ready,
  input  logic [DESC_WIDTH-1:0] prs_egr_desc,

  output logic tm_ing_valid,
  output logic [DESC_WIDTH-1:0] tm_ing_desc,

  input  logic [PATHS-1:0] ul_tx_valid,
  input  logic [14*PATHS-1:0] ul_tx_bytes,

  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail
);

  logic reset;
  logic axi_clk;
  logic axi_reset;

  logic ready;
  logic initializing;
  logic bist_running;

  logic stage0_valid;
  logic [SET_BITS-1:0] stage0_set;
  logic [6:0] stage0_leaf;
  logic stage1_valid;
  logic [KEY_BITS-1:0] stage1_key;
  logic [6:0] stage1_leaf;
  logic stage2_valid;
  logic [KEY_BITS-1:0] stage2_key;
  logic [6:0] stage2_leaf;
  logic stage3_valid;
  logic [KEY_BITS-1:0] stage3_key;
  logic [3:0] stage3_start;
  logic [6:0] stage3_leaf;
  logic stage4_valid;
  logic [KEY_BITS-1:0] stage4_key;
  logic [6:0] stage4_leaf;
  logic stage5_valid;
  logic [SET_BITS-1:0] stage5_set;

  logic best_valid;
  logic [3:0] best_path;
  logic [3:0] chosen_path;
  logic no_path;
  logic hit;
  logic new_flowlet;
  logic restart;
  logic live_eviction;

  logic [3:0] feedback_path;
  logic [2:0] feedback_metric;
  logic feedback_sent;
  logic [PATHS-1:0] clear_path;
  logic [PATHS-1:0] changed_row;
  logic [3:0] leaf_start;

  logic [3*PATHS-1:0] remote_metric;
  logic [3*PATHS-1:0] from_leaf_metric;
  logic egress0_valid;
  logic [6:0] egress0_leaf;
  logic [3:0] egress0_path;
  logic egress_event;
  logic egress_feedback;

  logic decided_valid;
  logic [DESC_WIDTH-1:0] decided_desc;
  logic decided_hit;
  logic decided_new_flowlet;
  logic decided_no_path;
  logic decided_live_eviction;
  logic decided_restart;
  logic decided_feedback_sent;
  logic count_valid_replica;
  logic [3:0] count_path_replica;
  logic [13:0] count_length_replica;

  logic test_active;
  logic test_read_enable;
  logic [6:0] test_read_row;
  logic test_write_enable;
  logic [6:0] test_write_row;
  logic test_write_ones;
  logic test_compare;
  logic test_compare_lower;
  logic test_expect_ones;
  logic test_clear;
  logic flowlet_mismatch;
  logic leaf_mismatch;

  logic [6:0] leaf_id;
  logic [13:0] gap;
  logic [3:0] tick_shift;
  logic [PATHS-1:0] eligible;
  logic [15:0] decay_interval;
  logic [63:0] decay_shift_replica;
  logic [63:0] quant_shift_replica;
  logic [15:0] aging_interval;
  logic counter_clear;
  logic [11:0] counter_read_address;
  logic [31:0] counter_read_data;

  logic decay_tick;
  logic aging_tick;
  logic [3*PATHS-1:0] local_metric;
  logic [24*PATHS-1:0] accumulators;

  logic request_valid;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0] request_write_strobe;
  logic [31:0] response_read_data;
  logic response_error;

  // scan chains are stitched during layout
  assign scan_out = '0;

  // clocks and resets
  lb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset       (reset)
  );

  lb_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (clk_axi_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  lb_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (rst_axi_n),
    .test_mode   (test_mode),
    .reset       (axi_reset)
  );

  // handshakes
  assign prs_ing_ready = ready & rst_n;
  assign prs_egr_ready = ready & rst_n;
  assign tm_ing_valid = decided_valid & rst_n;
  assign tm_ing_desc = decided_desc;

  // ingress pipeline
  lb_ingress u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (scan_en),
    .ready                 (ready),
    .in_valid              (prs_ing_valid),
    .in_desc               (prs_ing_desc),
    .leaf_id               (leaf_id),
    .local_metric          (local_metric),
    .stage0_valid          (stage0_valid),
    .stage0_set            (stage0_set),
    .stage0_leaf           (stage0_leaf),
    .stage1_valid          (stage1_valid),
    .stage1_key            (stage1_key),
    .stage1_leaf           (stage1_leaf),
    .stage2_valid          (stage2_valid),
    .stage2_key            (stage2_key),
    .stage2_leaf           (stage2_leaf),
    .stage3_valid          (stage3_valid),
    .stage3_key            (stage3_key),
    .stage3_start          (stage3_start),
    .stage3_leaf           (stage3_leaf),
    .stage4_valid          (stage4_valid),
    .stage4_key            (stage4_key),
    .stage4_leaf           (stage4_leaf),
    .stage5_valid          (stage5_valid),
    .stage5_set            (stage5_set),
    .path                  (chosen_path),
    .no_path               (no_path),
    .hit                   (hit),
    .new_flowlet           (new_flowlet),
    .restart               (restart),
    .live_eviction         (live_eviction),
    .feedback_path         (feedback_path),
    .feedback_metric       (feedback_metric),
    .feedback_sent         (feedback_sent),
    .out_valid             (decided_valid),
    .out_desc              (decided_desc),
    .out_hit               (decided_hit),
    .out_new_flowlet       (decided_new_flowlet),
    .out_no_path           (decided_no_path),
    .out_live_eviction     (decided_live_eviction),
    .out_restart           (decided_restart),
    .out_feedback_sent     (decided_feedback_sent),
    .count_valid_replica   (count_valid_replica),
    .count_path_replica    (count_path_replica),
    .count_length_replica  (count_length_replica)
  );

  lb_flowlet_table u_flowlet (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .stage0_valid       (stage0_valid),
    .stage0_set         (stage0_set),
    .stage1_valid       (stage1_valid),
    .stage1_key         (stage1_key),
    .stage2_valid       (stage2_valid),
    .stage2_key         (stage2_key),
    .stage3_valid       (stage3_valid),
    .stage3_key         (stage3_key),
    .stage4_valid       (stage4_valid),
    .stage4_key         (stage4_key),
    .stage5_valid       (stage5_valid),
    .stage5_set         (stage5_set),
    .gap                (gap),
    .tick_shift         (tick_shift),
    .eligible           (eligible),
    .best_valid         (best_valid),
    .best_path          (best_path),
    .path               (chosen_path),
    .no_path            (no_path),
    .hit                (hit),
    .new_flowlet        (new_flowlet),
    .restart            (restart),
    .live_eviction      (live_eviction),
    .test_active        (test_active),
    .test_read_enable   (test_read_enable),
    .test_read_row      (test_read_row),
    .test_write_enable  (test_write_enable),
    .test_write_row     (test_write_row),
    .test_write_ones    (test_write_ones),
    .test_compare       (test_compare),
    .test_expect_ones   (test_expect_ones),
    .test_mismatch      (flowlet_mismatch)
  );

  lb_path_select u_path_select (
    .clk            (clk),
    .test_enable    (scan_en),
    .stage3_valid   (stage3_valid),
    .stage3_start   (stage3_start),
    .local_metric   (local_metric),
    .remote_metric  (remote_metric),
    .eligible       (eligible),
    .best_valid     (best_valid),
    .best_path      (best_path)
  );

  // egress and leaf tables
  lb_leaf_tables u_leaf_tables (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (scan_en),
    .ready                   (ready),
    .egress_valid            (prs_egr_valid),
    .egress_source_leaf      (prs_egr_desc[SOURCE_LEAF_LSB +: 7]),
    .egress_path             (prs_egr_desc[PATH_LSB +: 4]),
    .egress_metric           (prs_egr_desc[METRIC_LSB +: 3]),
    .egress_feedback_valid   (prs_egr_desc[FEEDBACK_VALID_BIT]),
    .egress_feedback_path    (prs_egr_desc[FEEDBACK_PATH_LSB +: 4]),
    .egress_feedback_metric  (prs_egr_desc[FEEDBACK_METRIC_LSB +: 3]),
    .stage0_valid            (stage0_valid),
    .stage0_leaf             (stage0_leaf),
    .stage1_valid            (stage1_valid),
    .stage1_leaf             (stage1_leaf),
    .stage2_valid            (stage2_valid),
    .stage2_leaf             (stage2_leaf),
    .stage3_valid            (stage3_valid),
    .aging_tick              (aging_tick),
    .remote_metric           (remote_metric),
    .from_leaf_metric        (from_leaf_metric),
    .egress0_valid           (egress0_valid),
    .egress0_leaf            (egress0_leaf),
    .egress0_path            (egress0_path),
    .egress_event            (egress_event),
    .egress_feedback         (egress_feedback),
    .test_active             (test_active),
    .test_read_enable        (test_read_enable),
    .test_read_row           (test_read_row),
    .test_write_enable       (test_write_enable),
    .test_write_row          (test_write_row),
    .test_write_ones         (test_write_ones),
    .test_compare            (test_compare_lower),
    .test_expect_ones        (test_expect_ones),
    .test_clear              (test_clear),
    .test_mismatch           (leaf_mismatch)
  );

  lb_changed_bits u_changed_bits (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .egress0_valid  (egress0_valid),
    .egress0_leaf   (egress0_leaf),
    .egress0_path   (egress0_path),
    .stage2_valid   (stage2_valid),
    .stage2_leaf    (stage2_leaf),
    .stage3_valid   (stage3_valid),
    .clear_path     (clear_path),
    .clear_all      (test_clear),
    .changed_row    (changed_row),
    .leaf_start     (leaf_start)
  );

  lb_feedback_select u_feedback_select (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .egress0_valid     (egress0_valid),
    .egress0_leaf      (egress0_leaf),
    .egress0_path      (egress0_path),
    .stage3_valid      (stage3_valid),
    .stage3_leaf       (stage3_leaf),
    .stage4_valid      (stage4_valid),
    .stage4_leaf       (stage4_leaf),
    .changed_row       (changed_row),
    .leaf_start        (leaf_start),
    .from_leaf_metric  (from_leaf_metric),
    .feedback_path     (feedback_path),
    .feedback_metric   (feedback_metric),
    .feedback_sent     (feedback_sent),
    .clear_path        (clear_path)
  );

  // initialization and self-test
  lb_bist u_bist (
    .clk                 (clk),
    .reset               (reset),
    .bist_start          (bist_start),
    .flowlet_mismatch    (flowlet_mismatch),
    .leaf_mismatch       (leaf_mismatch),
    .ready               (ready),
    .initializing        (initializing),
    .running             (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .test_active         (test_active),
    .test_read_enable    (test_read_enable),
    .test_read_row       (test_read_row),
    .test_write_enable   (test_write_enable),
    .test_write_row      (test_write_row),
    .test_write_ones     (test_write_ones),
    .test_compare        (test_compare),
    .test_compare_lower  (test_compare_lower),
    .test_expect_ones    (test_expect_ones),
    .test_clear          (test_clear)
  );

  // rate estimators
  lb_interval_timer u_decay_timer (
    .clk       (clk),
    .reset     (reset),
    .interval  (decay_interval),
    .tick      (decay_tick)
  );

  lb_interval_timer u_aging_timer (
    .clk       (clk),
    .reset     (reset),
    .interval  (aging_interval),
    .tick      (aging_tick)
  );

  for (genvar i = 0; i < PATHS; i++) begin : uplink
    lb_rate_estimator u_estimator (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .report_valid  (ul_tx_valid[i]),
      .report_bytes  (ul_tx_bytes[14*i +: 14]),
      .decay_tick    (decay_tick),
      .decay_shift   (decay_shift_replica[4*i +: 4]),
      .quant_shift   (quant_shift_replica[4*i +: 4]),
      .metric        (local_metric[3*i +: 3]),
      .accumulator   (accumulators[24*i +: 24])
    );
  end

  // counters and registers
  lb_counters u_counters (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .clear                  (counter_clear),
    .ingress_event          (count_valid_replica),
    .ingress_path           (count_path_replica),
    .ingress_length         (count_length_replica),
    .ingress_hit            (decided_hit),
    .ingress_new_flowlet    (decided_new_flowlet),
    .ingress_no_path        (decided_no_path),
    .ingress_live_eviction  (decided_live_eviction),
    .ingress_restart        (decided_restart),
    .ingress_feedback_sent  (decided_feedback_sent),
    .egress_event           (egress_event),
    .egress_feedback        (egress_feedback),
    .read_address           (counter_read_address),
    .read_data              (counter_read_data)
  );

  lb_registers u_registers (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .axi_phase             (clk_axi_en),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_write_strobe  (request_write_strobe),
    .response_read_data    (response_read_data),
    .response_error        (response_error),
    .leaf_id               (leaf_id),
    .gap                   (gap),
    .tick_shift            (tick_shift),
    .eligible              (eligible),
    .decay_interval        (decay_interval),
    .decay_shift_replica   (decay_shift_replica),
    .quant_shift_replica   (quant_shift_replica),
    .aging_interval        (aging_interval),
    .counter_clear         (counter_clear),
    .initializing          (initializing),
    .bist_running          (bist_running),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .counter_read_address  (counter_read_address),
    .counter_read_data     (counter_read_data),
    .metrics               (local_metric),
    .accumulators          (accumulators)
  );

  lb_axi_slave u_axi_slave (
    .axi_clk               (axi_clk),
    .reset                 (axi_reset),
    .rst_axi_n             (rst_axi_n),
    .core_in_reset         (reset),
    .scan_en               (scan_en),
    .axi_awaddr            (axi_awaddr),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_araddr            (axi_araddr),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_write_strobe  (request_write_strobe),
    .response_read_data    (response_read_data),
    .response_error        (response_error)
  );

endmodule
