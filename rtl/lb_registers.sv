module lb_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         axi_phase,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [11:0]  request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  request_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   request_write_strobe,
  output logic [31:0]  response_read_data,
  output logic         response_error,
  output logic [6:0]   leaf_id,
  output logic [13:0]  gap,
  output logic [3:0]   tick_shift,
  output logic [15:0]  eligible,
  output logic [15:0]  decay_interval,
  output logic [63:0]  decay_shift_replica,
  output logic [63:0]  quant_shift_replica,
  output logic [15:0]  aging_interval,
  output logic         counter_clear,
  input  logic         initializing,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_fail,
  output logic [11:0]  counter_read_address,
  input  logic [31:0]  counter_read_data,
  input  logic [47:0]  metrics,
  input  logic [383:0] accumulators
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] LEAF_ID = 12'h004;
  localparam logic [11:0] GAP = 12'h008;
  localparam logic [11:0] TICK = 12'h00C;
  localparam logic [11:0] ELIGIBLE = 12'h010;
  localparam logic [11:0] DECAY = 12'h014;
  localparam logic [11:0] AGING = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] COUNTER_CLEAR = 12'h020;

  localparam logic [31:0] BLOCK_ID = 32'h4C42_0100;
  localparam int LANES = 12;

  logic             access_pending;
  logic             write_now;
  logic             listed;
  logic [3:0]       metric_path;
  logic             metric_selected;
  logic [31:0]      metric_value;
  logic [31:0]      register_value;
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] lane_clock;
  logic             response_clock;
  logic [7:0]       gap_low;
  logic [4:0]       gap_high;
  logic [7:0]       eligible_low;
  logic [7:0]       eligible_high;
  logic [7:0]       decay_interval_low;
  logic [7:0]       decay_interval_high;
  logic [7:0]       aging_interval_low;
  logic [7:0]       aging_interval_high;
  logic [3:0]       decay_shift;
  logic [3:0]       quant_shift;

  // access timing
  // The request holds for one AXI cycle, which is two core cycles. access_pending is set at the
  // first core edge and the access is made at the second, the AXI edge. The counters register
  // their read bus at the first edge, so a counter read returns the count before that edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= request_valid & ~axi_phase;
    end
  end

  assign write_now = access_pending & request_write;

  // address decode
  assign listed = request_address[1:0] == 2'd0
                  && (request_address[11:5] == 7'd0
                      || request_address == COUNTER_CLEAR
                      || (request_address[11:6] == 6'h01 && request_address[5:2] <= 4'd8)
                      || request_address[11:8] == 4'h1);

  // The error is registered at the first core edge, so the slave can return it with
  // axi_bvalid at the AXI edge that applies the write.
  always_ff @(posedge clk) begin
    if (request_valid && !axi_phase) begin
      response_error <= ~listed;
    end
  end

  // configuration byte lanes
  assign lane_write[0] = write_now && request_address == LEAF_ID && request_write_strobe[0];
  assign lane_write[1] = write_now && request_address == GAP && request_write_strobe[0];
  assign lane_write[2] = write_now && request_address == GAP && request_write_strobe[1];
  assign lane_write[3] = write_now && request_address == TICK && request_write_strobe[0];
  assign lane_write[4] = write_now && request_address == ELIGIBLE && request_write_strobe[0];
  assign lane_write[5] = write_now && request_address == ELIGIBLE && request_write_strobe[1];
  assign lane_write[6] = write_now && request_address == DECAY && request_write_strobe[0];
  assign lane_write[7] = write_now && request_address == DECAY && request_write_strobe[1];
  assign lane_write[8] = write_now && request_address == DECAY && request_write_strobe[2];
  assign lane_write[9] = write_now && request_address == DECAY && request_write_strobe[3];
  assign lane_write[10] = write_now && request_address == AGING && request_write_strobe[0];
  assign lane_write[11] = write_now && request_address == AGING && request_write_strobe[1];

  for (genvar l = 0; l < LANES; l++) begin : lane
    lb_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | lane_write[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[l])
    );
  end

  always_ff @(posedge lane_clock[0]) begin
    if (reset) begin
      leaf_id <= '0;
    end else begin
      leaf_id <= request_write_data[6:0];
    end
  end

  always_ff @(posedge lane_clock[1]) begin
    if (reset) begin
      gap_low <= 8'h00;
    end else begin
      gap_low <= request_write_data[7:0];
    end
  end

  always_ff @(posedge lane_clock[2]) begin
    if (reset) begin
      gap_high <= 5'h01;
    end else begin
      gap_high <= request_write_data[12:8];
    end
  end

  always_ff @(posedge lane_clock[3]) begin
    if (reset) begin
      tick_shift <= 4'd4;
    end else begin
      tick_shift <= request_write_data[3:0];
    end
  end

  always_ff @(posedge lane_clock[4]) begin
    if (reset) begin
      eligible_low <= 8'hFF;
    end else begin
      eligible_low <= request_write_data[7:0];
    end
  end

  always_ff @(posedge lane_clock[5]) begin
    if (reset) begin
      eligible_high <= 8'hFF;
    end else begin
      eligible_high <= request_write_data[15:8];
    end
  end

  always_ff @(posedge lane_clock[6]) begin
    if (reset) begin
      decay_interval_low <= 8'h00;
    end else begin
      decay_interval_low <= request_write_data[7:0];
    end
  end

  always_ff @(posedge lane_clock[7]) begin
    if (reset) begin
      decay_interval_high <= 8'h01;
    end else begin
      decay_interval_high <= request_write_data[15:8];
    end
  end

  always_ff @(posedge lane_clock[8]) begin
    if (reset) begin
      decay_shift <= 4'd3;
    end else begin
      decay_shift <= request_write_data[19:16];
    end
  end

  always_ff @(posedge lane_clock[9]) begin
    if (reset) begin
      quant_shift <= 4'd10;
    end else begin
      quant_shift <= request_write_data[27:24];
    end
  end

  // shift replicas
  // each estimator reads its own copy, written with the register, because one register cannot
  // drive 16 estimators' shifters across the block in a cycle. Synthesis keeps the copies apart.
  for (genvar p = 0; p < 16; p++) begin : shift_copy
    always_ff @(posedge lane_clock[8]) begin
      if (reset) begin
        decay_shift_replica[4*p +: 4] <= 4'd3;
      end else begin
        decay_shift_replica[4*p +: 4] <= request_write_data[19:16];
      end
    end

    always_ff @(posedge lane_clock[9]) begin
      if (reset) begin
        quant_shift_replica[4*p +: 4] <= 4'd10;
      end else begin
        quant_shift_replica[4*p +: 4] <= request_write_data[27:24];
      end
    end
  end

  always_ff @(posedge lane_clock[10]) begin
    if (reset) begin
      aging_interval_low <= 8'h00;
    end else begin
      aging_interval_low <= request_write_data[7:0];
    end
  end

  always_ff @(posedge lane_clock[11]) begin
    if (reset) begin
      aging_interval_high <= 8'h04;
    end else begin
      aging_interval_high <= request_write_data[15:8];
    end
  end

  assign gap = {1'b0, gap_high, gap_low};
  assign eligible = {eligible_high, eligible_low};
  assign decay_interval = {decay_interval_high, decay_interval_low};
  assign aging_interval = {aging_interval_high, aging_interval_low};

  // counter access
  assign counter_clear = write_now
                         && request_address == COUNTER_CLEAR
                         && request_write_strobe[0]
                         && request_write_data[0];

  assign counter_read_address = request_address;

  // read mux
  assign metric_path = request_address[5:2];
  assign metric_selected = request_address[11:6] == 6'h07 && request_address[1:0] == 2'd0;
  assign metric_value = {accumulators[24*metric_path +: 24], 5'd0, metrics[3*metric_path +: 3]};

  always_comb begin
    case (request_address)
      ID: register_value = BLOCK_ID;
      LEAF_ID: register_value = {25'd0, leaf_id};
      GAP: register_value = {18'd0, gap};
      TICK: register_value = {28'd0, tick_shift};
      ELIGIBLE: register_value = {16'd0, eligible};
      DECAY: register_value = {4'd0, quant_shift, 4'd0, decay_shift, decay_interval};
      AGING: register_value = {16'd0, aging_interval};
      STATUS: register_value = {28'd0, bist_fail, bist_done, bist_running, initializing};
      default: register_value = metric_selected ? metric_value : '0;
    endcase
  end

  lb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_pending),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  // counter_read_data is 0 at every address that is not a counter
  always_ff @(posedge response_clock) begin
    response_read_data <= register_value | counter_read_data;
  end

endmodule
