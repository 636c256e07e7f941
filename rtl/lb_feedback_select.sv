module lb_feedback_select
  import lb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic egress0_valid,
  input  logic [6:0] egress0_leaf,
  input  logic [3:0] egress0_path,

  input  logic stage3_valid,
  input  logic [6:0] stage3_leaf,
  input  logic stage4_valid,
  input  logic [6:0] stage4_leaf,

  input  logic [PATHS-1:0] changed_row,
  input  logic [3:0] leaf_start,
  input  logic [3*PATHS-1:0] from_leaf_metric,

  output logic [3:0] feedback_path,
  output logic [2:0] feedback_metric,
  output logic feedback_sent,
  output logic [PATHS-1:0] clear_path
);

  logic [3:0] search_start;
  logic [PATHS-1:0] ahead;
  logic [2*PATHS-1:0] search;
  logic [2*PATHS-1:0] first_search;
  logic [2*PATHS-1:0] second_search;
  logic [PATHS-1:0] egress_field;

  logic decision_clk;
  logic [PATHS-1:0] first4;
  logic [PATHS-1:0] second4;
  logic any_first4;
  logic any_second4;
  logic [PATHS-1:0] issue4;
  logic same_leaf;
  logic [PATHS-1:0] removed4;

  logic first_removed;
  logic [PATHS-1:0] picked;

  // I4 first and second changed paths in search order
  // the leaf's descriptors are counted as they leave I5, which gives the same k as counting at the
  // input because the pipeline never drops or reorders one. The one in I5 now is still to be
  // counted. The low half of the search vector holds the paths at or after the start and the high
  // half the paths before it, so bit order is search order.
  assign search_start = leaf_start + 4'(same_leaf);
  assign ahead = {PATHS{1'b1}} << search_start;
  assign search = {changed_row & ~ahead, changed_row & ahead};

  // the counts of changed paths up to each position, saturating at two, come from one
  // parallel-prefix network, so the second path does not wait for the first.
  logic [2*PATHS-1:0] up_to_one [6];
  logic [2*PATHS-1:0] up_to_two [6];

  assign up_to_one[0] = search;
  assign up_to_two[0] = '0;

  for (genvar level = 0; level < 5; level++) begin : prefix
    localparam int DISTANCE = 1 << level;

    for (genvar j = 0; j < 2 * PATHS; j++) begin : position
      if (j < DISTANCE) begin : start_bits
        assign up_to_one[level+1][j] = up_to_one[level][j];
        assign up_to_two[level+1][j] = up_to_two[level][j];
      end else begin : merge
        assign up_to_one[level+1][j] = up_to_one[level][j] | up_to_one[level][j-DISTANCE];
        assign up_to_two[level+1][j] = up_to_two[level][j] | up_to_two[level][j-DISTANCE] |
                                       (up_to_one[level][j] & up_to_one[level][j-DISTANCE]);
      end
    end
  end

  for (genvar j = 0; j < 2 * PATHS; j++) begin : order
    if (j == 0) begin : lowest
      assign first_search[j] = search[j];
      assign second_search[j] = 1'b0;
    end else begin : above
      assign first_search[j] = search[j] & ~up_to_one[5][j-1];
      assign second_search[j] = search[j] & up_to_one[5][j-1] & ~up_to_two[5][j-1];
    end
  end


  // egress update taken at s+3
  always_comb begin
    egress_field = '0;
    egress_field[egress0_path] = egress0_valid;
  end

  lb_clock_gate u_decision_gate (
    .clk          (clk),
    .enable       (stage3_valid),
    .test_enable  (test_enable),
    .gated_clk    (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    first4 <= first_search[PATHS-1:0] | first_search[2*PATHS-1:PATHS];
    second4 <= second_search[PATHS-1:0] | second_search[2*PATHS-1:PATHS];
    any_first4 <= |changed_row;
    any_second4 <= up_to_two[5][2*PATHS-1];
    issue4 <= egress0_leaf == stage3_leaf ? ~egress_field : '1;
  end

  // previous descriptor's clear, kept for the same leaf only
  assign same_leaf = stage4_valid & (stage3_leaf == stage4_leaf);

  always_ff @(posedge clk) begin
    if (reset) begin
      removed4 <= '0;
    end else begin
      removed4 <= same_leaf ? clear_path : '0;
    end
  end

  // I5 pick
  // the previous clear removes at most one path, so the pick falls to the second path only when
  // that clear took the first.
  assign first_removed = |(first4 & removed4);
  assign picked = first_removed ? second4 : first4;
  assign feedback_sent = first_removed ? any_second4 : any_first4;

  always_comb begin
    feedback_path = '0;
    feedback_metric = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (picked[p]) begin
        feedback_path = feedback_path | 4'(p);
        feedback_metric = feedback_metric | from_leaf_metric[3*p +: 3];
      end
    end
  end

  // clear unless rewritten at s+3
  // the row select in the changed bits carries the stage valid, so the clear is not qualified here.
  assign clear_path = picked & issue4;

endmodule
