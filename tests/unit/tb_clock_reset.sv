// =============================================================================
// tb_clock_reset.sv : scan clock selection and reset synchronizer testbench
// =============================================================================

`timescale 1ns/1ps

module tb_clock_reset;

  logic       core_clk = 1'b0;
  logic       cfg_clk_in = 1'b0;
  logic [3:0] rx_lclk_in = '0;
  logic       scan_mode = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;
  logic       cfg_clk;
  logic [3:0] rx_clk;
  logic       core_rst_sync_n;
  logic       cfg_rst_sync_n;
  logic [3:0] lane_rx_rst_n;
  logic [3:0] lane_core_rst_n;
  int         errors = 0;

  always #0.5 core_clk = ~core_clk;

  // Register clock edge-aligned at half rate; lane clocks at their own rates
  always @(posedge core_clk) cfg_clk_in <= ~cfg_clk_in;
  always #1.241 rx_lclk_in[0] = ~rx_lclk_in[0];
  always #1.237 rx_lclk_in[1] = ~rx_lclk_in[1];
  always #1.245 rx_lclk_in[2] = ~rx_lclk_in[2];
  always #1.239 rx_lclk_in[3] = ~rx_lclk_in[3];

  epb_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .cfg_clk_in      (cfg_clk_in),
    .rx_lclk_in      (rx_lclk_in),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .rx_rst_n        (rx_rst_n),
    .cfg_clk         (cfg_clk),
    .rx_clk          (rx_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .lane_rx_rst_n   (lane_rx_rst_n),
    .lane_core_rst_n (lane_core_rst_n)
  );

  task automatic expect_value(string name, logic [3:0] got, logic [3:0] want);
    if (got !== want) begin
      $display("ERROR: %s is %b, expected %b at %0t", name, got, want, $time);
      errors++;
    end
  endtask

  int edges;

  initial begin
    repeat (10) @(posedge core_clk);
    expect_value("core_rst_sync_n", {3'd0, core_rst_sync_n}, 4'd0);
    expect_value("cfg_rst_sync_n", {3'd0, cfg_rst_sync_n}, 4'd0);
    expect_value("lane_rx_rst_n", lane_rx_rst_n, 4'd0);

    // Core reset leaves two core edges later
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    expect_value("core_rst_sync_n after one edge", {3'd0, core_rst_sync_n}, 4'd0);
    @(posedge core_clk);
    #0.1;
    expect_value("core_rst_sync_n after two edges", {3'd0, core_rst_sync_n}, 4'd1);

    // Lanes need their own pin and the core reset
    expect_value("lane_core_rst_n with lane pins low", lane_core_rst_n, 4'd0);
    rx_rst_n = 4'b0101;
    repeat (4) @(posedge core_clk);
    #0.1;
    expect_value("lane_core_rst_n", lane_core_rst_n, 4'b0101);
    repeat (4) @(posedge rx_clk[3]);
    #0.1;
    expect_value("lane_rx_rst_n", lane_rx_rst_n, 4'b0101);

    // Register reset in its own clock
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #0.1;
    expect_value("cfg_rst_sync_n", {3'd0, cfg_rst_sync_n}, 4'd1);

    // Core reset also resets every lane
    core_rst_n = 1'b0;
    repeat (4) @(posedge rx_clk[0]);
    repeat (4) @(posedge rx_clk[2]);
    #0.1;
    expect_value("lane_rx_rst_n in core reset", lane_rx_rst_n, 4'd0);
    expect_value("lane_core_rst_n in core reset", lane_core_rst_n, 4'd0);
    expect_value("cfg_rst_sync_n in core reset", {3'd0, cfg_rst_sync_n}, 4'd1);

    // Scan mode: resets inactive, every clock from the core clock pin
    scan_mode = 1'b1;
    cfg_rst_n = 1'b0;
    #0.1;
    expect_value("core_rst_sync_n in scan", {3'd0, core_rst_sync_n}, 4'd1);
    expect_value("lane_rx_rst_n in scan", lane_rx_rst_n, 4'hF);
    expect_value("lane_core_rst_n in scan", lane_core_rst_n, 4'hF);
    edges = 0;
    repeat (20) begin
      @(core_clk);
      #0.01;
      if (cfg_clk !== core_clk || rx_clk !== {4{core_clk}}) begin
        edges++;
      end
    end
    if (edges != 0) begin
      $display("ERROR: clocks do not follow the core clock in scan mode");
      errors++;
    end
    expect_value("cfg_rst_sync_n in scan", {3'd0, cfg_rst_sync_n}, 4'd1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
