module lb_flowlet_table
  import lb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic stage0_valid,
  input  logic [SET_BITS-1:0] stage0_set,
  input  logic stage1_valid,
  input  logic [KEY_BITS-1:0] stage1_key,
  input  logic stage2_valid,
  input  logic [KEY_BITS-1:0] stage2_key,
  input  logic stage3_valid,
  input  logic [KEY_BITS-1:0] stage3_key,
  input  logic stage4_valid,
  input  logic [KEY_BITS-1:0] stage4_key,
  input  logic stage5_valid,
  input  logic [SET_BITS-1:0] stage5_set,

  input  logic [TIMESTAMP_BITS-1:0] gap,
  input  logic [3:0] tick_shift,
  input  logic [PATHS-1:0] eligible,
  input  logic best_valid,
  input  logic [3:0] best_path,

  output logic [3:0] path,
  output logic no_path,
  output logic hit,
  output logic new_flowlet,
  output logic restart,
  output logic live_eviction,

  input  logic test_active,
  input  logic test_read_enable,
  input  logic [6:0] test_read_row,
  input  logic test_write_enable,
  input  logic [6:0] test_write_row,
  input  logic test_write_ones,
  input  logic test_compare,
  input  logic test_expect_ones,
  output logic test_mismatch
);

  localparam int WAYS = FLOWLET_WAYS;
  localparam int SETS = 1 << SET_BITS;
  localparam int GROUPS = SETS / 4;

  logic [CYCLE_COUNT_BITS-1:0] cycle_count;
  logic [TIMESTAMP_BITS-1:0] now;
  logic [TIMESTAMP_BITS:0] negated_gap;
  logic half_last;
  logic turned;
  logic [1:0] kept [SETS];
  logic [1:0] kept2;
  logic [1:0] kept3;
  logic [1:0] young_halves;

  logic read_request;
  logic [6:0] read_row_next;
  logic [1:0] read_enable_next;

  logic far_clk;
  logic set_equal1;
  logic neighbour_clk;
  logic [5:1] set_equal2;
  logic tag_equal2;
  logic delay_clk;
  logic [5:1] set_equal3;
  logic tag_equal3;

  logic decision_clk;
  logic same_set4;
  logic tag_equal4;
  logic [TIMESTAMP_BITS-1:0] now4;
  logic [PATHS-1:0] eligible4;
  logic previous_live4;
  logic [TIMESTAMP_BITS-1:0] previous_age4;
  logic [TIMESTAMP_BITS-1:0] previous_age;

  logic write_back_clk;
  logic [WAYS-1:0] write_back_way;
  logic [SET_BITS-1:0] write_back_set;
  flowlet_entry_t write_back_entry;
  logic [1:0] write_back_turns;
  logic [1:0] write_back_kept;
  logic write_back_half;
  logic [WAYS-1:0] write_back_retire;
  logic [WAYS-1:0] history1_way;
  flowlet_entry_t history1_entry;
  logic [1:0] history1_turns;
  logic [WAYS-1:0] history1_retire;
  logic [WAYS-1:0] history2_way;
  flowlet_entry_t history2_entry;
  logic [1:0] history2_turns;
  logic [WAYS-1:0] history2_retire;
  logic [WAYS-1:0] history3_way;
  flowlet_entry_t history3_entry;
  logic [1:0] history3_turns;
  logic [WAYS-1:0] history3_retire;
  logic update_valid;
  logic update_clk;
  logic [SET_BITS-1:0] update_set;
  logic [1:0] update_kept;
  logic history1_clk;
  logic history2_clk;
  logic history3_clk;

  logic [WAYS-1:0] way_valid4;
  logic [WAYS-1:0] way_old4;
  logic [WAYS-1:0] way_match4;
  logic [WAYS-1:0] way_live4;
  logic [WAYS-1:0] way_eligible4;
  logic [TIMESTAMP_BITS-1:0] way_age4 [WAYS];
  logic [3:0] way_path4 [WAYS];

  logic [WAYS-1:0] corrected;
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] live;
  logic [WAYS-1:0] path_eligible;
  logic [TIMESTAMP_BITS-1:0] age [WAYS];
  logic [3:0] way_path [WAYS];
  logic [WAYS-1:0] oldest;
  logic [WAYS-1:0] first_invalid;
  logic [WAYS-1:0] first_expired;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] retire;
  logic [3:0] hit_path;
  logic any_match;
  logic any_invalid;
  logic any_expired;
  logic write_back;
  flowlet_entry_t new_entry;

  logic [WAYS-1:0] way_mismatch;

  // cycle count and time in ticks
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign now = TIMESTAMP_BITS'(cycle_count >> tick_shift);
  assign negated_gap = {1'b1, {TIMESTAMP_BITS{1'b0}}} - {1'b0, gap};

  // turns of the top bit of now
  // an entry is young while the top bit of now has turned at most once since its write, and only
  // then is its age exact. A gap is below 2^13, so an entry that is not young is expired.
  always_ff @(posedge clk) begin
    if (reset) begin
      half_last <= 1'b0;
    end else begin
      half_last <= now[TIMESTAMP_BITS-1];
    end
  end

  assign turned = half_last ^ now[TIMESTAMP_BITS-1];

  // turns of an in-flight entry, thermometer coded
  // every such register holds the turns up to the edge before its load, and counted() adds the
  // turn at the edge that starts the cycle.
  function automatic logic [1:0] counted(logic [1:0] turns);
    return {turns[1] | (turns[0] & turned), turns[0] | turned};
  endfunction

  // young halves of a set
  // bit h is set while entries whose timestamp has top bit h are young. A write-back leaves every
  // entry of its set young, both halves, and the first turn keeps only the half that now had.
  function automatic logic [1:0] aged(logic [1:0] halves);
    logic both;
    both = &halves;
    return turned ? {both & half_last, both & ~half_last} : halves;
  endfunction

  // read request, ahead of the address registers
  assign read_request = test_active ? test_read_enable : stage0_valid;
  assign read_row_next = test_active ? test_read_row : stage0_set[ROW_LSB +: 7];
  assign read_enable_next[0] = test_active ? test_read_enable : stage0_valid & ~stage0_set[MACRO_SELECT_BIT];
  assign read_enable_next[1] = test_active ? test_read_enable : stage0_valid & stage0_set[MACRO_SELECT_BIT];

  // neighbour equality, one stage ahead of use
  lb_clock_gate u_far_gate (
    .clk          (clk),
    .enable       (stage0_valid),
    .test_enable  (test_enable),
    .gated_clk    (far_clk)
  );

  // the descriptor five ahead has left I5 by the next edge, so distance 5 is compared in I0.
  always_ff @(posedge far_clk) begin
    set_equal1 <= stage5_valid & (stage0_set == stage5_set);
  end

  lb_clock_gate u_neighbour_gate (
    .clk          (clk),
    .enable       (stage1_valid),
    .test_enable  (test_enable),
    .gated_clk    (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    set_equal2[1] <= stage2_valid & (stage1_key[SET_BITS-1:0] == stage2_key[SET_BITS-1:0]);
    set_equal2[2] <= stage3_valid & (stage1_key[SET_BITS-1:0] == stage3_key[SET_BITS-1:0]);
    set_equal2[3] <= stage4_valid & (stage1_key[SET_BITS-1:0] == stage4_key[SET_BITS-1:0]);
    set_equal2[4] <= stage5_valid & (stage1_key[SET_BITS-1:0] == stage5_set);
    set_equal2[5] <= set_equal1;
    tag_equal2 <= stage1_key[TAG_LSB +: TAG_BITS] == stage2_key[TAG_LSB +: TAG_BITS];
  end

  lb_clock_gate u_delay_gate (
    .clk          (clk),
    .enable       (stage2_valid),
    .test_enable  (test_enable),
    .gated_clk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    set_equal3 <= set_equal2;
    tag_equal3 <= tag_equal2;
  end

  // I5 write-back register
  // the same-set loop and the forwarding read only this register and its history, never the way
  // channels, which load from it one edge later and sit a long wire away by the macros.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_back_way <= '0;
    end else begin
      write_back_way <= write_back ? victim : '0;
    end
  end

  lb_clock_gate u_write_back_gate (
    .clk          (clk),
    .enable       (stage4_valid),
    .test_enable  (test_enable),
    .gated_clk    (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    write_back_set <= stage4_key[SET_BITS-1:0];
    write_back_entry <= new_entry;
    write_back_turns <= counted(2'b00);
    write_back_kept <= aged(2'b11);
    write_back_half <= now4[TIMESTAMP_BITS-1];
  end

  // old entries of the set, retired with the write-back
  // a retired entry's timestamp is the start of the other half of now, which reads at least 2^13
  // old until the top bit of now turns, and after that the entry is not young.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_back_retire <= '0;
    end else begin
      write_back_retire <= write_back ? retire : '0;
    end
  end

  // write-backs still in flight at distances 3 to 5
  always_ff @(posedge clk) begin
    if (reset) begin
      history1_way <= '0;
      history2_way <= '0;
      history3_way <= '0;
      history1_retire <= '0;
      history2_retire <= '0;
      history3_retire <= '0;
    end else begin
      history1_way <= write_back_way;
      history2_way <= history1_way;
      history3_way <= history2_way;
      history1_retire <= write_back_retire;
      history2_retire <= history1_retire;
      history3_retire <= history2_retire;
    end
  end

  lb_clock_gate u_history1_gate (
    .clk          (clk),
    .enable       (|write_back_way),
    .test_enable  (test_enable),
    .gated_clk    (history1_clk)
  );

  always_ff @(posedge history1_clk) begin
    history1_entry <= write_back_entry;
    history1_turns <= counted(write_back_turns);
  end

  lb_clock_gate u_history2_gate (
    .clk          (clk),
    .enable       (|history1_way),
    .test_enable  (test_enable),
    .gated_clk    (history2_clk)
  );

  always_ff @(posedge history2_clk) begin
    history2_entry <= history1_entry;
    history2_turns <= counted(history1_turns);
  end

  lb_clock_gate u_history3_gate (
    .clk          (clk),
    .enable       (|history2_way),
    .test_enable  (test_enable),
    .gated_clk    (history3_clk)
  );

  always_ff @(posedge history3_clk) begin
    history3_entry <= history2_entry;
    history3_turns <= counted(history2_turns);
  end

  // young halves of every set, in flops beside the macros
  // a set's halves change at the edge that writes its write-back and retirements into the macros,
  // and a lookup reads them in I2, as the macros read. A lookup that reads the macros before that
  // edge gets the halves from before it, so the two always agree.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= |write_back_way;
    end
  end

  lb_clock_gate u_update_gate (
    .clk          (clk),
    .enable       (|write_back_way),
    .test_enable  (test_enable),
    .gated_clk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_set <= write_back_set;
    update_kept <= aged(write_back_kept);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : kept_group
    logic group_update;
    logic group_clk;

    assign group_update = update_valid & (update_set[SET_BITS-1:2] == 7'(g));

    lb_clock_gate u_kept_gate (
      .clk          (clk),
      .enable       (turned | group_update),
      .test_enable  (test_enable),
      .gated_clk    (group_clk)
    );

    for (genvar j = 0; j < 4; j++) begin : set
      logic [1:0] halves;

      always_ff @(posedge group_clk) begin
        halves <= aged(group_update && update_set[1:0] == 2'(j) ? update_kept : halves);
      end

      assign kept[4 * g + j] = halves;
    end
  end

  always_ff @(posedge neighbour_clk) begin
    kept2 <= aged(kept[stage1_key[SET_BITS-1:0]]);
  end

  always_ff @(posedge delay_clk) begin
    kept3 <= aged(kept2);
  end

  assign young_halves = aged(kept3);

  // I4 register bank
  lb_clock_gate u_decision_gate (
    .clk          (clk),
    .enable       (stage3_valid),
    .test_enable  (test_enable),
    .gated_clk    (decision_clk)
  );

  // the previous descriptor's entry has seen one edge since its timestamp, so it is young
  assign previous_age = now - now4;

  always_ff @(posedge decision_clk) begin
    same_set4 <= set_equal3[1];
    tag_equal4 <= tag_equal3;
    now4 <= now;
    eligible4 <= eligible;
    previous_live4 <= previous_age < gap;
    previous_age4 <= previous_age;
  end

  // ways
  for (genvar w = 0; w < WAYS; w++) begin : way
    logic [6:0] read_row;
    logic [1:0] read_enable;
    logic [1:0] read_pending;
    logic [63:0] read_data [2];
    logic [63:0] captured [2];
    logic [1:0] half_mismatch;

    logic write_request;
    logic [1:0] write_enable_next;
    logic [1:0] write_enable;
    logic [6:0] write_row;
    logic [1:0] write_half;
    logic write_stamp_only;
    flowlet_entry_t write_data;
    flowlet_entry_t retired;

    logic read_clk;
    logic write_clk;

    logic [63:0] word;
    flowlet_entry_t stored;
    flowlet_entry_t forwarded;
    logic forwarding;
    flowlet_entry_t entry;
    logic [TIMESTAMP_BITS-1:0] stored_age;
    logic [TIMESTAMP_BITS-1:0] forwarded_age;
    logic [1:0] forwarded_turns;
    logic [1:0] forwarded_count;
    logic forwarded_young;
    logic stored_young;
    logic retiring;
    logic [TIMESTAMP_BITS+1:0] margin_now;
    logic [TIMESTAMP_BITS+1:0] margin_stamp;
    logic [TIMESTAMP_BITS+1:0] margin_gap;
    logic [TIMESTAMP_BITS+1:0] margin_sum;
    logic [TIMESTAMP_BITS+1:0] margin_carry;
    logic [TIMESTAMP_BITS+1:0] stored_margin;
    logic stored_wrapped;
    logic stored_live;

    // read channel
    lb_clock_gate u_read_gate (
      .clk          (clk),
      .enable       (read_request),
      .test_enable  (test_enable),
      .gated_clk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_row <= read_row_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_enable <= '0;
        read_pending <= '0;
      end else begin
        read_enable <= read_enable_next;
        read_pending <= read_enable;
      end
    end

    // write channel
    assign write_request = test_active ? test_write_enable : write_back_way[w] | write_back_retire[w];
    assign write_enable_next[0] = test_active ? test_write_enable : write_request & ~write_back_set[MACRO_SELECT_BIT];
    assign write_enable_next[1] = test_active ? test_write_enable : write_request & write_back_set[MACRO_SELECT_BIT];

    assign retired.valid = 1'b0;
    assign retired.path = '0;
    assign retired.tag = '0;
    assign retired.timestamp = {~write_back_half, {(TIMESTAMP_BITS-1){1'b0}}};

    always_ff @(posedge clk) begin
      if (reset) begin
        write_enable <= '0;
      end else begin
        write_enable <= write_enable_next;
      end
    end

    lb_clock_gate u_write_gate (
      .clk          (clk),
      .enable       (write_request),
      .test_enable  (test_enable),
      .gated_clk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (test_active) begin
        write_row <= test_write_row;
        write_half <= 2'b11;
        write_stamp_only <= 1'b0;
        write_data <= {32{test_write_ones}};
      end else begin
        write_row <= write_back_set[ROW_LSB +: 7];
        write_half <= write_back_set[ENTRY_SELECT_BIT] ? 2'b10 : 2'b01;
        write_stamp_only <= ~write_back_way[w];
        write_data <= write_back_way[w] ? write_back_entry : retired;
      end
    end

    // macros and read capture
    for (genvar h = 0; h < 2; h++) begin : half
      logic capture_clk;
      logic [63:0] capture;

      lb_sram_128x64 u_sram (
        .clk            (clk),
        .read_enable    (read_enable[h]),
        .read_address   (read_row),
        .read_data      (read_data[h]),
        .write_enable   (write_enable[h]),
        .write_address  (write_row),
        .write_data     ({write_data, write_data}),
        .write_mask     ({{(32-TIMESTAMP_BITS){write_half[1] & ~write_stamp_only}}, {TIMESTAMP_BITS{write_half[1]}},
                          {(32-TIMESTAMP_BITS){write_half[0] & ~write_stamp_only}}, {TIMESTAMP_BITS{write_half[0]}}})
      );

      lb_clock_gate u_capture_gate (
        .clk          (clk),
        .enable       (read_pending[h]),
        .test_enable  (test_enable),
        .gated_clk    (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        capture <= read_data[h];
      end

      assign captured[h] = capture;

      assign half_mismatch[h] = |(captured[h] ^ {64{test_expect_ones}});
    end

    assign way_mismatch[w] = |half_mismatch;

    // I4 forwarding, nearest first
    assign word = stage3_key[MACRO_SELECT_BIT] ? captured[1] : captured[0];
    assign stored = stage3_key[ENTRY_SELECT_BIT] ? word[63:32] : word[31:0];

    always_comb begin
      forwarding = 1'b1;
      if (set_equal3[2] & write_back_way[w]) begin
        forwarded = write_back_entry;
        forwarded_turns = write_back_turns;
      end else if (set_equal3[3] & history1_way[w]) begin
        forwarded = history1_entry;
        forwarded_turns = history1_turns;
      end else if (set_equal3[4] & history2_way[w]) begin
        forwarded = history2_entry;
        forwarded_turns = history2_turns;
      end else if (set_equal3[5] & history3_way[w]) begin
        forwarded = history3_entry;
        forwarded_turns = history3_turns;
      end else begin
        forwarded = history3_entry;
        forwarded_turns = history3_turns;
        forwarding = 1'b0;
      end
    end

    assign entry = forwarding ? forwarded : stored;

    // tag compare and expiry
    // the age and liveness of the stored entry are formed apart from those of a forwarded one and
    // picked at the end, because the stored entry arrives late from the macro. Its liveness,
    // (now - timestamp) mod 2^14 < gap, comes from now - timestamp - gap + 2^15, formed by one
    // carry-save stage and one add, and from whether now - timestamp wraps, which a comparator
    // gives in parallel. The one of the inverted timestamp enters in the free low carry bit.
    assign stored_age = now - stored.timestamp;
    assign forwarded_age = now - forwarded.timestamp;
    assign margin_now = {2'b00, now};
    assign margin_stamp = {2'b00, ~stored.timestamp};
    assign margin_gap = {1'b0, negated_gap};
    assign margin_sum = margin_now ^ margin_stamp ^ margin_gap;
    assign margin_carry = {(margin_now[TIMESTAMP_BITS:0] & margin_stamp[TIMESTAMP_BITS:0]) |
                           (margin_now[TIMESTAMP_BITS:0] & margin_gap[TIMESTAMP_BITS:0]) |
                           (margin_stamp[TIMESTAMP_BITS:0] & margin_gap[TIMESTAMP_BITS:0]), 1'b1};
    assign stored_margin = margin_sum + margin_carry;
    assign stored_wrapped = now < stored.timestamp;
    assign stored_live = stored_wrapped ? stored_margin[TIMESTAMP_BITS+1:TIMESTAMP_BITS] == 2'b00
                                        : ~stored_margin[TIMESTAMP_BITS+1];

    // a retirement at distance 5 lands on the read edge, so the stored timestamp is not valid then,
    // and the entry is old
    assign stored_young = young_halves[stored.timestamp[TIMESTAMP_BITS-1]];
    assign retiring = set_equal3[5] & history3_retire[w];
    assign forwarded_count = counted(forwarded_turns);
    assign forwarded_young = ~forwarded_count[1];

    always_ff @(posedge decision_clk) begin
      way_valid4[w] <= entry.valid;
      way_old4[w] <= entry.valid & ~(forwarding ? forwarded_young : stored_young & ~retiring);
      way_match4[w] <= entry.valid & (entry.tag == stage3_key[TAG_LSB +: TAG_BITS]);
      way_live4[w] <= entry.valid & (forwarding ? (forwarded_age < gap) & forwarded_young
                                                : stored_live & stored_young & ~retiring);
      way_eligible4[w] <= eligible[entry.path];
      way_age4[w] <= forwarding ? forwarded_age : stored_age;
      way_path4[w] <= entry.path;
    end

    // I5 same-set correction
    assign corrected[w] = same_set4 & write_back_way[w];
    assign valid[w] = corrected[w] | way_valid4[w];
    assign match[w] = corrected[w] ? tag_equal4 : way_match4[w];
    assign live[w] = corrected[w] ? previous_live4 : way_live4[w];
    assign path_eligible[w] = corrected[w] ? eligible4[write_back_entry.path] : way_eligible4[w];
    assign age[w] = corrected[w] ? previous_age4 : way_age4[w];
    assign way_path[w] = corrected[w] ? write_back_entry.path : way_path4[w];
  end

  assign test_mismatch = test_compare & (|way_mismatch);

  // I5 victim way
  always_comb begin
    oldest = '1;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (age[i] >= age[j]) begin
          oldest[j] = 1'b0;
        end else begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    first_invalid = '0;
    first_expired = '0;
    any_invalid = 1'b0;
    any_expired = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (!valid[w] && !any_invalid) begin
        first_invalid[w] = 1'b1;
      end
      if (valid[w] && !live[w] && !any_expired) begin
        first_expired[w] = 1'b1;
      end
      any_invalid = any_invalid | ~valid[w];
      any_expired = any_expired | (valid[w] & ~live[w]);
    end
  end

  always_comb begin
    hit_path = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (match[w]) begin
        hit_path = hit_path | way_path[w];
      end
    end
  end

  assign any_match = |match;

  always_comb begin
    if (any_match) begin
      victim = match;
    end else if (any_invalid) begin
      victim = first_invalid;
    end else if (any_expired) begin
      victim = first_expired;
    end else begin
      victim = oldest;
    end
  end

  // the previous descriptor's write-back rewrote its way, and its retirements are old here too
  assign retire = way_old4 & ~corrected & ~victim;

  // I5 decision
  assign hit = |(match & live & path_eligible);
  assign no_path = ~hit & ~best_valid;
  assign new_flowlet = ~hit & best_valid;
  assign restart = any_match & ~hit & best_valid;
  assign live_eviction = ~any_match & ~any_invalid & ~any_expired & best_valid;

  always_comb begin
    if (hit) begin
      path = hit_path;
    end else if (best_valid) begin
      path = best_path;
    end else begin
      path = '0;
    end
  end

  assign write_back = stage4_valid & ~no_path;
  assign new_entry.valid = 1'b1;
  assign new_entry.path = path;
  assign new_entry.tag = stage4_key[TAG_LSB +: TAG_BITS];
  assign new_entry.timestamp = now4;

endmodule
