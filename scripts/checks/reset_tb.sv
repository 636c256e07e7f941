`timescale 1ns/1ps

module reset_tb;

  // minimum reset lengths in core cycles
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int READY_TIMEOUT = 400;

  logic clk = 1'b0;
  logic clk_axi_en = 1'b1;
  logic rst_n = 1'bx;
  logic rst_axi_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic prs_ing_valid = 1'bx;
  logic prs_ing_ready;
  logic [159:0] prs_ing_desc = 'x;
  logic prs_egr_valid = 1'bx;
  logic prs_egr_ready;
  logic [159:0] prs_egr_desc = 'x;
  logic tm_ing_valid;
  logic [159:0] tm_ing_desc;
  logic [15:0] ul_tx_valid = 'x;
  logic [223:0] ul_tx_bytes = 'x;
  logic [11:0] axi_awaddr = 'x;
  logic axi_awvalid = 1'bx;
  logic axi_awready;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  logic axi_wvalid = 1'bx;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'bx;
  logic [11:0] axi_araddr = 'x;
  logic axi_arvalid = 1'bx;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'bx;
  logic bist_start = 1'bx;
  logic bist_done;
  logic bist_fail;

  leaf_lb dut (.*);

  // core_clk, and the AXI fabric's clock gated from the same enable
  always #0.444 clk = !clk;

  always @(posedge clk) begin
    clk_axi_en <= #0.1 !clk_axi_en;
  end

  logic fabric_clk;

  ICGx1_ASAP7_75t_L u_fabric_gate (
    .CLK  (clk),
    .ENA  (clk_axi_en),
    .SE   (1'b0),
    .GCLK (fabric_clk)
  );

  // checks
  // Each group is checked from the edge at which its reset has been low for the minimum length,
  // to the end of the run.
  logic core_checked = 1'b0;
  logic axi_checked = 1'b0;
  int core_low = 0;
  int axi_low = 0;
  int edges = 0;
  int unknown = 0;
  int decisions = 0;
  int responses = 0;
  string view = "rtl";

  initial begin
    void'($value$plusargs("view=%s", view));
  end

  task automatic judge(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown < 8) begin
        $display("%0t ps: %s is %b", $time, name, value);
      end
      unknown++;
    end
  endtask

  always @(posedge clk) begin
    core_low = rst_n === 1'b0 ? core_low + 1 : 0;
    axi_low = rst_axi_n === 1'b0 ? axi_low + 1 : 0;
    if (core_low >= CORE_RESET_CYCLES) begin
      core_checked = 1'b1;
    end
    if (axi_low >= AXI_RESET_CYCLES) begin
      axi_checked = 1'b1;
    end
    decisions += tm_ing_valid === 1'b1;
    if (core_checked) begin
      edges++;
      judge("prs_ing_ready", prs_ing_ready);
      judge("prs_egr_ready", prs_egr_ready);
      judge("tm_ing_valid", tm_ing_valid);
      judge("bist_done", bist_done);
      judge("bist_fail", bist_fail);
    end
    if (axi_checked) begin
      judge("axi_awready", axi_awready);
      judge("axi_wready", axi_wready);
      judge("axi_bvalid", axi_bvalid);
      judge("axi_bresp", axi_bresp);
      judge("axi_arready", axi_arready);
      judge("axi_rvalid", axi_rvalid);
      judge("axi_rresp", axi_rresp);
    end
  end

  always @(posedge fabric_clk) begin
    responses += (axi_bvalid === 1'b1 && axi_bready === 1'b1) || (axi_rvalid === 1'b1 && axi_rready === 1'b1);
  end

  // AXI master
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge fabric_clk);
    axi_awaddr <= #0.1 address;
    axi_wdata <= #0.1 data;
    axi_wstrb <= #0.1 4'hf;
    axi_awvalid <= #0.1 1'b1;
    axi_wvalid <= #0.1 1'b1;
    do begin
      @(posedge fabric_clk);
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    axi_awvalid <= #0.1 1'b0;
    axi_wvalid <= #0.1 1'b0;
    do begin
      @(posedge fabric_clk);
    end while (axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(logic [11:0] address);
    @(posedge fabric_clk);
    axi_araddr <= #0.1 address;
    axi_arvalid <= #0.1 1'b1;
    do begin
      @(posedge fabric_clk);
    end while (axi_arready !== 1'b1);
    axi_arvalid <= #0.1 1'b0;
    do begin
      @(posedge fabric_clk);
    end while (axi_rvalid !== 1'b1);
  endtask

  initial begin
    #2000;
    $display("FAIL reset_x %s: the run did not end within 2 us", view);
    $finish;
  end

  // stimulus
  // Every register and memory starts unknown, as do the inputs, until both resets fall together.
  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    prs_ing_valid = 1'b0;
    prs_ing_desc = '0;
    prs_egr_valid = 1'b0;
    prs_egr_desc = '0;
    ul_tx_valid = '0;
    ul_tx_bytes = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    bist_start = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (AXI_RESET_CYCLES - CORE_RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_axi_n = 1'b1;

    // initialization
    for (int cycle = 0; prs_ing_ready !== 1'b1; cycle++) begin
      if (cycle == READY_TIMEOUT) begin
        $display("FAIL reset_x %s: prs_ing_ready is %b %0d cycles after reset", view, prs_ing_ready, READY_TIMEOUT);
        $finish;
      end
      @(posedge clk);
    end

    // traffic
    fork
      begin
        repeat (TRAFFIC_CYCLES) begin
          @(posedge clk);
          prs_ing_valid <= #0.1 $urandom_range(1);
          prs_ing_desc <= #0.1 {$urandom, $urandom, $urandom, $urandom, $urandom};
          prs_egr_valid <= #0.1 $urandom_range(1);
          prs_egr_desc <= #0.1 {$urandom, $urandom, $urandom, $urandom, $urandom};
          ul_tx_valid <= #0.1 $urandom;
          ul_tx_bytes <= #0.1 {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
        prs_ing_valid <= #0.1 1'b0;
        prs_egr_valid <= #0.1 1'b0;
        ul_tx_valid <= #0.1 '0;
      end
      begin
        axi_write(12'h008, 32'h0000_0040);
        axi_read(12'h000);
        axi_read(12'h040);
        axi_write(12'h7fc, 32'h0000_0001);
        axi_read(12'h7fc);
      end
    join
    repeat (16) @(posedge clk);

    if (unknown != 0 || edges == 0 || decisions == 0) begin
      $display("FAIL reset_x %s: %0d unknown control outputs over %0d edges after reset, %0d decisions",
               view, unknown, edges, decisions);
    end else begin
      $display("PASS reset_x %s: every control output known at %0d edges after reset, with %0d decisions and %0d AXI responses",
               view, edges, decisions, responses);
    end
    $finish;
  end

endmodule
