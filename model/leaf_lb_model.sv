module leaf_lb_model (
  input  logic         clk,
  input  logic         clk_axi_en,
  input  logic         rst_n,
  input  logic         rst_axi_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         prs_ing_valid,
  output logic         prs_ing_ready,
  input  logic [159:0] prs_ing_desc,
  input  logic         prs_egr_valid,
  output logic         prs_egr_ready,
  input  logic [159:0] prs_egr_desc,
  output logic         tm_ing_valid,
  output logic [159:0] tm_ing_desc,
  input  logic [15:0]  ul_tx_valid,
  input  logic [223:0] ul_tx_bytes,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int WAYS = 4;
  localparam int SETS = 512;
  localparam int LEAVES = 128;
  localparam int PATHS = 16;
  localparam int INIT_CYCLES = 130;
  localparam int BIST_CYCLES = 920;
  localparam logic [31:0] BLOCK_ID = 32'h4C42_0100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct packed {
    logic        valid;
    logic [3:0]  path;
    logic [12:0] tag;
    logic [13:0] stamp;
    logic [31:0] turns;
  } flowlet_entry_t;

  typedef struct packed {
    logic         valid;
    logic [159:0] desc;
    logic [3:0]   feedback_start;
    logic         no_path;
    logic         hit;
    logic         restart;
    logic         eviction;
    logic         sent_changed;
    logic [3:0]   path;
    logic [159:0] result;
  } ingress_stage_t;

  typedef struct packed {
    logic       valid;
    logic [6:0] leaf;
    logic [3:0] path;
    logic [2:0] metric;
    logic       feedback;
    logic [3:0] feedback_path;
    logic [2:0] feedback_metric;
  } egress_stage_t;

  typedef enum logic [2:0] {
    AXI_IDLE,
    AXI_WRITE_READY,
    AXI_WRITE_APPLY,
    AXI_WRITE_RESPONSE,
    AXI_READ_READY,
    AXI_READ_SAMPLE,
    AXI_READ_WAIT,
    AXI_READ_RESPONSE
  } axi_state_t;

  // reset synchronizers
  logic [1:0] core_sync;
  logic [1:0] axi_sync;
  logic core_reset;
  logic axi_reset;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    if (clk_axi_en)
      axi_sync <= {axi_sync[0], rst_axi_n};
  end

  assign core_reset = test_mode ? !rst_n : !core_sync[1];
  assign axi_reset = test_mode ? !rst_axi_n : !axi_sync[1];

  // tables
  flowlet_entry_t flowlet [WAYS][SETS];
  logic [2:0]  from_leaf [LEAVES][PATHS];
  logic [15:0] changed [LEAVES];
  logic [2:0]  to_leaf [LEAVES][PATHS];
  logic [15:0] aged [LEAVES];
  logic [23:0] accumulator [PATHS];
  logic [2:0]  local_metric [PATHS];

  // registers
  logic [6:0]  leaf_id;
  logic [12:0] gap;
  logic [3:0]  tick;
  logic [15:0] eligible;
  logic [15:0] decay_interval;
  logic [3:0]  decay_shift;
  logic [3:0]  decay_quant;
  logic [15:0] aging_interval;

  // counters
  logic [31:0] ingress_count;
  logic [31:0] egress_count;
  logic [31:0] hit_count;
  logic [31:0] new_flowlet_count;
  logic [31:0] live_eviction_count;
  logic [31:0] no_path_count;
  logic [31:0] restart_count;
  logic [31:0] feedback_sent_count;
  logic [31:0] feedback_received_count;
  logic [31:0] path_descriptors [PATHS];
  logic [31:0] path_flowlets [PATHS];
  logic [31:0] path_bytes [PATHS];

  // timers and control
  logic [31:0] cycle_count;
  logic [15:0] aging_timer;
  logic [6:0]  aging_row;
  logic [15:0] aging_fed;
  logic [15:0] decay_timer;
  logic [3:0]  feedback_start [LEAVES];
  logic [31:0] turn_count;
  logic        now_top;
  logic        initializing;
  logic [7:0]  init_count;
  logic        bist_running;
  logic [9:0]  bist_count;
  logic        bist_start_last;
  logic        bist_done_q;
  logic        bist_fail_q;

  // pipelines
  ingress_stage_t ingress_stage [7];
  egress_stage_t  egress_stage [2];
  logic [15:0]    report_valid;
  logic [223:0]   report_bytes;
  logic           clear_valid;
  logic [6:0]     clear_leaf;
  logic [3:0]     clear_path;
  logic           tm_valid_q;
  logic [159:0]   tm_desc_q;

  // AXI slave
  axi_state_t  axi_state;
  logic [11:0] axi_address;
  logic [31:0] axi_write_data;
  logic [3:0]  axi_write_strobe;
  logic [31:0] axi_read_data;
  logic [1:0]  axi_read_response;
  logic [1:0]  axi_write_response;
  logic [31:0] counter_sample;
  logic        axi_caught;

  // handshakes
  logic ready;
  logic ingress_take;
  logic egress_take;
  logic write_handshake;
  logic read_handshake;
  logic register_write;
  logic counter_clear;

  assign ready = !initializing && !bist_running;
  assign prs_ing_ready = rst_n && ready;
  assign prs_egr_ready = rst_n && ready;
  assign tm_ing_valid = rst_n && tm_valid_q;
  assign tm_ing_desc = tm_desc_q;
  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;
  assign scan_out = '0;

  assign ingress_take = prs_ing_valid && prs_ing_ready;
  assign egress_take = prs_egr_valid && prs_egr_ready;

  assign axi_awready = rst_axi_n && axi_state == AXI_WRITE_READY;
  assign axi_wready = axi_awready;
  assign axi_arready = rst_axi_n && axi_state == AXI_READ_READY;
  assign axi_bvalid = rst_axi_n && axi_state == AXI_WRITE_RESPONSE;
  assign axi_rvalid = rst_axi_n && axi_state == AXI_READ_RESPONSE;
  assign axi_bresp = axi_write_response;
  assign axi_rresp = axi_read_response;
  assign axi_rdata = axi_read_data;

  assign write_handshake = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
  assign read_handshake = axi_arvalid && axi_arready;
  assign register_write = clk_axi_en && !axi_reset && !core_reset && !axi_caught && axi_state == AXI_WRITE_APPLY;
  assign counter_clear = register_write && axi_address == 12'h020 && axi_write_strobe[0] && axi_write_data[0];

  function automatic logic mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    if (address <= 12'h020)
      return 1'b1;
    if (address >= 12'h040 && address <= 12'h060)
      return 1'b1;
    return address >= 12'h100 && address <= 12'h1FC;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  function automatic logic [31:0] counter_value(input logic [11:0] address);
    logic [3:0] p;
    p = address[5:2];
    case (address[11:6])
      6'h01: begin
        case (address[5:2])
          4'h0: return ingress_count;
          4'h1: return egress_count;
          4'h2: return hit_count;
          4'h3: return new_flowlet_count;
          4'h4: return live_eviction_count;
          4'h5: return no_path_count;
          4'h6: return restart_count;
          4'h7: return feedback_sent_count;
          4'h8: return feedback_received_count;
          default: return 32'h0;
        endcase
      end
      6'h04: return path_descriptors[p];
      6'h05: return path_flowlets[p];
      6'h06: return path_bytes[p];
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_value(input logic [11:0] address);
    logic [3:0] p;
    p = address[5:2];
    case (address)
      12'h000: return BLOCK_ID;
      12'h004: return {25'h0, leaf_id};
      12'h008: return {19'h0, gap};
      12'h00C: return {28'h0, tick};
      12'h010: return {16'h0, eligible};
      12'h014: return {4'h0, decay_quant, 4'h0, decay_shift, decay_interval};
      12'h018: return {16'h0, aging_interval};
      12'h01C: return {28'h0, bist_fail_q, bist_done_q, bist_running, initializing};
      default: ;
    endcase
    if (address[11:6] == 6'h07)
      return {accumulator[p], 5'h0, local_metric[p]};
    return 32'h0;
  endfunction

  function automatic logic counter_address(input logic [11:0] address);
    return address[11:6] == 6'h01 || (address[11:6] >= 6'h04 && address[11:6] <= 6'h06);
  endfunction

  // AXI slave
  always @(posedge clk) begin
    counter_sample <= counter_value(axi_address);

    if (clk_axi_en) begin
      if (axi_reset) begin
        axi_state <= AXI_IDLE;
        axi_write_response <= OKAY;
        axi_read_response <= OKAY;
        axi_read_data <= '0;
      end else begin
        case (axi_state)
          AXI_IDLE: begin
            if (!core_reset && axi_awvalid && axi_wvalid)
              axi_state <= AXI_WRITE_READY;
            else if (!core_reset && axi_arvalid)
              axi_state <= AXI_READ_READY;
          end

          AXI_WRITE_READY: begin
            if (write_handshake) begin
              axi_address <= axi_awaddr;
              axi_write_data <= axi_wdata;
              axi_write_strobe <= axi_wstrb;
              axi_caught <= core_reset;
              axi_state <= AXI_WRITE_APPLY;
            end else if (!axi_awvalid || !axi_wvalid) begin
              axi_state <= AXI_IDLE;
            end
          end

          AXI_WRITE_APPLY: begin
            axi_write_response <= (axi_caught || core_reset || !mapped(axi_address)) ? SLVERR : OKAY;
            axi_state <= AXI_WRITE_RESPONSE;
          end

          AXI_WRITE_RESPONSE: begin
            if (axi_bvalid && axi_bready)
              axi_state <= AXI_IDLE;
          end

          AXI_READ_READY: begin
            if (read_handshake) begin
              axi_address <= axi_araddr;
              axi_caught <= core_reset;
              axi_state <= AXI_READ_SAMPLE;
            end else if (!axi_arvalid) begin
              axi_state <= AXI_IDLE;
            end
          end

          AXI_READ_SAMPLE: begin
            if (axi_caught || core_reset || !mapped(axi_address)) begin
              axi_read_data <= '0;
              axi_read_response <= SLVERR;
            end else begin
              axi_read_data <= counter_address(axi_address) ? counter_sample : register_value(axi_address);
              axi_read_response <= OKAY;
            end
            axi_state <= AXI_READ_WAIT;
          end

          AXI_READ_WAIT: begin
            if (core_reset) begin
              axi_read_data <= '0;
              axi_read_response <= SLVERR;
            end
            axi_state <= AXI_READ_RESPONSE;
          end

          AXI_READ_RESPONSE: begin
            if (axi_rvalid && axi_rready)
              axi_state <= AXI_IDLE;
          end

          default: axi_state <= AXI_IDLE;
        endcase
      end
    end
  end

  // core
  always @(posedge clk) begin
    automatic ingress_stage_t decided;
    automatic logic [31:0] hash;
    automatic logic [6:0] taken_leaf;
    automatic logic [6:0] dest;
    automatic logic [8:0] set;
    automatic logic [12:0] tag;
    automatic logic [3:0] start;
    automatic logic [13:0] now;
    automatic logic [31:0] turns;
    automatic logic [31:0] entry_turns;
    automatic logic [13:0] age [WAYS];
    automatic logic live [WAYS];
    automatic int match;
    automatic int way;
    automatic logic found;
    automatic logic [3:0] p;
    automatic logic [2:0] remote;
    automatic logic [2:0] cost;
    automatic logic [2:0] best_cost;
    automatic logic [3:0] best_path;
    automatic logic [15:0] row;
    automatic egress_stage_t egress;
    automatic logic visit;
    automatic logic [15:0] landing;
    automatic logic [24:0] sum;
    automatic logic [23:0] base;
    automatic logic [13:0] bytes;
    automatic logic [31:0] value;

    if (core_reset) begin
      for (int w = 0; w < WAYS; w++)
        for (int s = 0; s < SETS; s++)
          flowlet[w][s] <= '0;
      for (int l = 0; l < LEAVES; l++) begin
        for (int q = 0; q < PATHS; q++) begin
          from_leaf[l][q] <= '0;
          to_leaf[l][q] <= '0;
        end
        changed[l] <= '0;
        aged[l] <= '0;
        feedback_start[l] <= '0;
      end
      for (int q = 0; q < PATHS; q++) begin
        accumulator[q] <= '0;
        local_metric[q] <= '0;
        path_descriptors[q] <= '0;
        path_flowlets[q] <= '0;
        path_bytes[q] <= '0;
      end

      leaf_id <= '0;
      gap <= 13'h0100;
      tick <= 4'd4;
      eligible <= 16'hFFFF;
      decay_interval <= 16'h0100;
      decay_shift <= 4'd3;
      decay_quant <= 4'd10;
      aging_interval <= 16'h0400;

      ingress_count <= '0;
      egress_count <= '0;
      hit_count <= '0;
      new_flowlet_count <= '0;
      live_eviction_count <= '0;
      no_path_count <= '0;
      restart_count <= '0;
      feedback_sent_count <= '0;
      feedback_received_count <= '0;

      cycle_count <= '0;
      aging_timer <= '0;
      aging_row <= '0;
      aging_fed <= '0;
      decay_timer <= '0;
      turn_count <= '0;
      now_top <= 1'b0;
      initializing <= 1'b1;
      init_count <= '0;
      bist_running <= 1'b0;
      bist_count <= '0;
      bist_start_last <= 1'b1;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;

      for (int j = 0; j < 7; j++)
        ingress_stage[j] <= '0;
      for (int j = 0; j < 2; j++)
        egress_stage[j] <= '0;
      report_valid <= '0;
      report_bytes <= '0;
      clear_valid <= 1'b0;
      tm_valid_q <= 1'b0;
      tm_desc_q <= '0;
    end else begin
      // initialization
      init_count <= init_count + 1'b1;
      if (initializing && init_count == INIT_CYCLES - 1)
        initializing <= 1'b0;

      // cycle count and feedback start
      cycle_count <= cycle_count + 1'b1;
      taken_leaf = prs_ing_desc[38:32];
      if (ingress_take)
        feedback_start[taken_leaf] <= feedback_start[taken_leaf] + 1'b1;

      // changes of bit 13 of now
      // Like every other input of the decision, turns counts the changes up to the previous edge, so the
      // difference to an entry's count covers the changes at edges x + 4 to s + 3.
      value = cycle_count >> tick;
      now = value[13:0];
      turns = turn_count + 32'(now_top != now[13]);
      turn_count <= turns;
      now_top <= now[13];

      // ingress capture
      ingress_stage[0] <= '0;
      if (ingress_take) begin
        ingress_stage[0].valid <= 1'b1;
        ingress_stage[0].desc <= prs_ing_desc;
        ingress_stage[0].feedback_start <= feedback_start[taken_leaf];
      end
      ingress_stage[1] <= ingress_stage[0];
      ingress_stage[2] <= ingress_stage[1];
      ingress_stage[3] <= ingress_stage[2];

      // decision
      // Every input is read before this edge updates it, which is its state after edge s + 3.
      decided = ingress_stage[3];
      clear_valid <= 1'b0;
      if (decided.valid) begin
        hash = decided.desc[31:0];
        dest = decided.desc[38:32];
        set = hash[8:0];
        tag = hash[21:9];
        start = hash[25:22];

        match = -1;
        for (int w = 0; w < WAYS; w++) begin
          age[w] = now - flowlet[w][set].stamp;
          entry_turns = turns - flowlet[w][set].turns;
          live[w] = flowlet[w][set].valid && entry_turns <= 1 && age[w] < gap;
          if (flowlet[w][set].valid && flowlet[w][set].tag == tag)
            match = w;
        end

        found = 1'b0;
        best_cost = '0;
        best_path = '0;
        for (int i = 0; i < PATHS; i++) begin
          p = start + 4'(i);
          if (eligible[p]) begin
            remote = aged[dest][p] ? 3'd0 : to_leaf[dest][p];
            cost = local_metric[p] > remote ? local_metric[p] : remote;
            if (!found || cost < best_cost) begin
              best_cost = cost;
              best_path = p;
            end
            found = 1'b1;
          end
        end

        decided.hit = 1'b0;
        decided.restart = 1'b0;
        decided.eviction = 1'b0;
        decided.no_path = 1'b0;
        if (match >= 0 && live[match] && eligible[flowlet[match][set].path]) begin
          decided.hit = 1'b1;
          decided.path = flowlet[match][set].path;
          flowlet[match][set].stamp <= now;
          flowlet[match][set].turns <= turns;
        end else if (!found) begin
          decided.no_path = 1'b1;
          decided.path = '0;
        end else begin
          if (match >= 0) begin
            way = match;
            decided.restart = 1'b1;
          end else begin
            way = -1;
            for (int w = WAYS - 1; w >= 0; w--)
              if (!flowlet[w][set].valid)
                way = w;
            if (way < 0)
              for (int w = WAYS - 1; w >= 0; w--)
                if (!live[w])
                  way = w;
            if (way < 0) begin
              way = 0;
              for (int w = 1; w < WAYS; w++)
                if (age[w] > age[way])
                  way = w;
              decided.eviction = 1'b1;
            end
          end
          decided.path = best_path;
          flowlet[way][set] <= '{valid: 1'b1, path: best_path, tag: tag, stamp: now, turns: turns};
        end

        // feedback pick
        row = changed[dest];
        if (clear_valid && clear_leaf == dest)
          row[clear_path] = 1'b0;
        decided.sent_changed = 1'b0;
        p = decided.feedback_start;
        for (int i = PATHS - 1; i >= 0; i--)
          if (row[decided.feedback_start + 4'(i)]) begin
            p = decided.feedback_start + 4'(i);
            decided.sent_changed = 1'b1;
          end

        // An egress update taken at edge s + 3 is newer than the metric sent, so its bit stays set.
        if (decided.sent_changed) begin
          clear_valid <= !(egress_stage[0].valid && egress_stage[0].leaf == dest && egress_stage[0].path == p);
          clear_leaf <= dest;
          clear_path <= p;
        end

        decided.result = decided.desc;
        decided.result[59:53] = leaf_id;
        decided.result[63:60] = decided.no_path ? 4'd0 : decided.path;
        decided.result[66:64] = decided.no_path ? 3'd0 : local_metric[decided.path];
        decided.result[67] = decided.no_path;
        decided.result[68] = decided.sent_changed;
        decided.result[72:69] = decided.sent_changed ? p : 4'd0;
        decided.result[75:73] = decided.sent_changed ? from_leaf[dest][p] : 3'd0;
      end
      ingress_stage[4] <= decided;
      ingress_stage[5] <= ingress_stage[4];
      ingress_stage[6] <= ingress_stage[5];

      // output register
      tm_valid_q <= ingress_stage[5].valid;
      if (ingress_stage[5].valid)
        tm_desc_q <= ingress_stage[5].result;

      // ingress counters
      decided = ingress_stage[6];
      if (decided.valid) begin
        ingress_count <= ingress_count + 1'b1;
        if (decided.sent_changed)
          feedback_sent_count <= feedback_sent_count + 1'b1;
        if (decided.no_path) begin
          no_path_count <= no_path_count + 1'b1;
        end else begin
          p = decided.path;
          path_descriptors[p] <= path_descriptors[p] + 1'b1;
          path_bytes[p] <= path_bytes[p] + 32'(decided.desc[52:39]);
          if (decided.hit) begin
            hit_count <= hit_count + 1'b1;
          end else begin
            new_flowlet_count <= new_flowlet_count + 1'b1;
            path_flowlets[p] <= path_flowlets[p] + 1'b1;
          end
          if (decided.restart)
            restart_count <= restart_count + 1'b1;
          if (decided.eviction)
            live_eviction_count <= live_eviction_count + 1'b1;
        end
      end

      // egress capture
      egress_stage[0] <= '0;
      if (egress_take) begin
        egress_stage[0].valid <= 1'b1;
        egress_stage[0].leaf <= prs_egr_desc[59:53];
        egress_stage[0].path <= prs_egr_desc[63:60];
        egress_stage[0].metric <= prs_egr_desc[66:64];
        egress_stage[0].feedback <= prs_egr_desc[68];
        egress_stage[0].feedback_path <= prs_egr_desc[72:69];
        egress_stage[0].feedback_metric <= prs_egr_desc[75:73];
      end
      egress_stage[1] <= egress_stage[0];

      // from-leaf and changed bits
      // The set is written after the clear so that it wins at the same edge.
      egress = egress_stage[0];
      if (clear_valid)
        changed[clear_leaf][clear_path] <= 1'b0;
      if (egress.valid) begin
        from_leaf[egress.leaf][egress.path] <= egress.metric;
        changed[egress.leaf][egress.path] <= 1'b1;
      end

      // to-leaf feedback and aging
      landing = '0;
      if (egress.valid && egress.feedback) begin
        to_leaf[egress.leaf][egress.feedback_path] <= egress.feedback_metric;
        if (egress.leaf == aging_row)
          landing[egress.feedback_path] = 1'b1;
      end
      visit = aging_interval != 0 && aging_timer >= aging_interval - 1'b1;
      if (visit) begin
        aged[aging_row] <= aged[aging_row] | ~(aging_fed | landing);
        aging_row <= aging_row + 1'b1;
        aging_fed <= '0;
        aging_timer <= '0;
      end else begin
        aging_fed <= aging_fed | landing;
        aging_timer <= aging_interval == 0 ? 16'd0 : aging_timer + 1'b1;
      end
      if (egress.valid && egress.feedback)
        aged[egress.leaf][egress.feedback_path] <= 1'b0;

      // egress counters
      egress = egress_stage[1];
      if (egress.valid) begin
        egress_count <= egress_count + 1'b1;
        if (egress.feedback)
          feedback_received_count <= feedback_received_count + 1'b1;
      end

      // rate estimators
      report_valid <= ul_tx_valid;
      report_bytes <= ul_tx_bytes;
      visit = decay_interval != 0 && decay_timer >= decay_interval - 1'b1;
      if (visit)
        decay_timer <= '0;
      else
        decay_timer <= decay_interval == 0 ? 16'd0 : decay_timer + 1'b1;
      for (int q = 0; q < PATHS; q++) begin
        base = accumulator[q];
        local_metric[q] <= (base >> decay_quant) > 24'd7 ? 3'd7 : 3'(base >> decay_quant);
        bytes = report_valid[q] ? report_bytes[14*q +: 14] : 14'd0;
        if (visit)
          base = base - (base >> decay_shift);
        sum = {1'b0, base} + 25'(bytes);
        accumulator[q] <= sum[24] ? 24'hFF_FFFF : sum[23:0];
      end

      // registers
      if (register_write) begin
        case (axi_address)
          12'h004: leaf_id <= 7'(merge({25'h0, leaf_id}, axi_write_data, axi_write_strobe));
          12'h008: gap <= 13'(merge({19'h0, gap}, axi_write_data, axi_write_strobe));
          12'h00C: tick <= 4'(merge({28'h0, tick}, axi_write_data, axi_write_strobe));
          12'h010: eligible <= 16'(merge({16'h0, eligible}, axi_write_data, axi_write_strobe));
          12'h014: begin
            value = merge({4'h0, decay_quant, 4'h0, decay_shift, decay_interval}, axi_write_data, axi_write_strobe);
            decay_interval <= value[15:0];
            decay_shift <= value[19:16];
            decay_quant <= value[27:24];
          end
          12'h018: aging_interval <= 16'(merge({16'h0, aging_interval}, axi_write_data, axi_write_strobe));
          default: ;
        endcase
      end

      // counter clear
      // The clear is written after the increments so that it wins at the same edge.
      if (counter_clear) begin
        ingress_count <= '0;
        egress_count <= '0;
        hit_count <= '0;
        new_flowlet_count <= '0;
        live_eviction_count <= '0;
        no_path_count <= '0;
        restart_count <= '0;
        feedback_sent_count <= '0;
        feedback_received_count <= '0;
        for (int q = 0; q < PATHS; q++) begin
          path_descriptors[q] <= '0;
          path_flowlets[q] <= '0;
          path_bytes[q] <= '0;
        end
      end

      // self-test
      bist_start_last <= bist_start;
      if (bist_start && !bist_start_last && ready) begin
        bist_running <= 1'b1;
        bist_count <= '0;
        bist_done_q <= 1'b0;
        bist_fail_q <= 1'b0;
      end
      if (bist_running) begin
        bist_count <= bist_count + 1'b1;
        if (bist_count == BIST_CYCLES - 1) begin
          bist_running <= 1'b0;
          bist_done_q <= 1'b1;
          for (int w = 0; w < WAYS; w++)
            for (int s = 0; s < SETS; s++)
              flowlet[w][s] <= '0;
          for (int l = 0; l < LEAVES; l++) begin
            for (int q = 0; q < PATHS; q++) begin
              from_leaf[l][q] <= '0;
              to_leaf[l][q] <= '0;
            end
            changed[l] <= '0;
            aged[l] <= '0;
          end
        end
      end
    end
  end

endmodule
