module lb_changed_bits
  import lb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic egress0_valid,
  input  logic [6:0] egress0_leaf,
  input  logic [3:0] egress0_path,

  input  logic stage2_valid,
  input  logic [6:0] stage2_leaf,
  input  logic stage3_valid,
  input  logic [PATHS-1:0] clear_path,
  input  logic clear_all,

  output logic [PATHS-1:0] changed_row,
  output logic [3:0] leaf_start
);

  logic read_select_clk;
  logic [7:0] read_low;
  logic [15:0] read_high;
  logic [7:0] read_low_replica [4];
  logic [15:0] read_high_replica [4];
  logic [7:0] clear_low;
  logic clear_select_clk;
  logic [15:0] clear_high;

  logic [PATHS-1:0] changed [LEAVES];
  logic [3:0] start_count [LEAVES];
  logic [PATHS-1:0] set_field;
  logic start_leaving;

  // row selects, decoded a stage ahead
  lb_clock_gate u_read_select_gate (
    .clk          (clk),
    .enable       (stage2_valid),
    .test_enable  (test_enable),
    .gated_clk    (read_select_clk)
  );

  always_ff @(posedge read_select_clk) begin
    for (int i = 0; i < 8; i++) begin
      read_low[i] <= stage2_leaf[2:0] == 3'(i);
    end
    for (int i = 0; i < 16; i++) begin
      read_high[i] <= stage2_leaf[6:3] == 4'(i);
    end
  end

  // the row read takes its own copy of the selects for each quarter of the paths, because one
  // select bit would otherwise load 256 gate inputs. Synthesis keeps the copies apart.
  always_ff @(posedge read_select_clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 8; i++) begin
        read_low_replica[q][i] <= stage2_leaf[2:0] == 3'(i);
      end
      for (int i = 0; i < 16; i++) begin
        read_high_replica[q][i] <= stage2_leaf[6:3] == 4'(i);
      end
    end
  end

  // the low select carries the stage valid, so a row clear needs one gate in I5
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_low <= '0;
    end else begin
      clear_low <= stage3_valid ? read_low : '0;
    end
  end

  lb_clock_gate u_clear_select_gate (
    .clk          (clk),
    .enable       (stage3_valid),
    .test_enable  (test_enable),
    .gated_clk    (clear_select_clk)
  );

  always_ff @(posedge clear_select_clk) begin
    clear_high <= read_high;
  end

  // changed bits, one clock gate a row
  always_comb begin
    set_field = '0;
    set_field[egress0_path] = 1'b1;
  end

  for (genvar r = 0; r < LEAVES; r++) begin : row
    logic set_row;
    logic clear_row;
    logic bits_clk;
    logic [PATHS-1:0] bits;

    assign set_row = egress0_valid & (egress0_leaf == 7'(r));
    assign clear_row = clear_low[r % 8] & clear_high[r / 8];

    lb_clock_gate u_row_gate (
      .clk          (clk),
      .enable       (reset | clear_all | set_row | clear_row),
      .test_enable  (test_enable),
      .gated_clk    (bits_clk)
    );

    // a set wins over a clear of the same bit
    always_ff @(posedge bits_clk) begin
      if (reset || clear_all) begin
        bits <= '0;
      end else begin
        bits <= (bits & ~(clear_row ? clear_path : '0)) | (set_row ? set_field : '0);
      end
    end

    // descriptors to this leaf, counted as they leave I5
    // the clear select is the I5 descriptor's leaf with its valid, so it counts them whether or
    // not a clear is issued. A self-test leaves the count.
    logic [3:0] count;

    always_ff @(posedge bits_clk) begin
      if (reset) begin
        count <= '0;
      end else if (clear_row) begin
        count <= count + 1'b1;
      end
    end

    assign changed[r] = bits;
    assign start_count[r] = count;
  end

  // I3 search start of the leaf
  // the descriptor in I5 leaves at the edge that loads the start, so it is added here, and the
  // one in I4 is added by the feedback pick.
  assign start_leaving = clear_low[stage2_leaf[2:0]] & clear_high[stage2_leaf[6:3]];

  always_ff @(posedge read_select_clk) begin
    leaf_start <= start_count[stage2_leaf] + 4'(start_leaving);
  end

  // I4 row read, as it stands after edge s+3
  always_comb begin
    changed_row = '0;
    for (int r = 0; r < LEAVES; r++) begin
      for (int q = 0; q < 4; q++) begin
        if (read_low_replica[q][r % 8] && read_high_replica[q][r / 8]) begin
          changed_row[4*q +: 4] = changed_row[4*q +: 4] | changed[r][4*q +: 4];
        end
      end
    end
  end

endmodule
