// =============================================================================
// scan_flush_tb.sv : scan shift harness for a gate-level netlist
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS        = 16;
  localparam int  MAX_CYCLES    = 65536;
  localparam real SHIFT_HALF_NS = 2.0;
  localparam real SETUP_NS      = 1.0;
  localparam real LANE_HALF_NS  = 1.241;
  localparam real CFG_HALF_NS   = 3.1;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic               core_clk  = 1'b0;
  logic               cfg_clk   = 1'b0;
  logic [3:0]         rx_lclk   = '0;
  logic               scan_mode = 1'b1;
  logic               scan_en   = 1'b1;
  logic [CHAINS-1:0]  scan_in   = '0;
  logic [CHAINS-1:0]  scan_out;

  // Shift ignores the functional resets, so they stay asserted
  logic               core_rst_n = 1'b0;
  logic               cfg_rst_n  = 1'b0;
  logic [3:0]         rx_rst_n   = '0;

  // ---------------------------------------------------------------------------
  // Functional clocks
  // ---------------------------------------------------------------------------

  // They run free at unrelated rates, so that a clock mux left in function
  // mode shifts its chains on the wrong edges and the pattern breaks.
  always #(CFG_HALF_NS) cfg_clk = ~cfg_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.29 * (lane + 1));
      forever begin
        rx_lclk[lane] = ~rx_lclk[lane];
        #(LANE_HALF_NS + 0.013 * lane);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Netlist under test
  // ---------------------------------------------------------------------------
  gandak_epb u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .rx_lclk0         (rx_lclk[0]),
    .rx_rst_n0        (rx_rst_n[0]),
    .rx_data0         (64'h0),
    .rx_valid0        (1'b0),
    .rx_lclk1         (rx_lclk[1]),
    .rx_rst_n1        (rx_rst_n[1]),
    .rx_data1         (64'h0),
    .rx_valid1        (1'b0),
    .rx_lclk2         (rx_lclk[2]),
    .rx_rst_n2        (rx_rst_n[2]),
    .rx_data2         (64'h0),
    .rx_valid2        (1'b0),
    .rx_lclk3         (rx_lclk[3]),
    .rx_rst_n3        (rx_rst_n[3]),
    .rx_data3         (64'h0),
    .rx_valid3        (1'b0),
    .flit_data        (),
    .flit_valid       (),
    .flit_sof         (),
    .flit_eof         (),
    .flit_link_reset  (),
    .lnk_up           (1'b0),
    .lnk_acknak_valid (1'b0),
    .lnk_acknak_nak   (1'b0),
    .lnk_acknak_seq   (10'h0),
    .lnk_credit_valid (1'b0),
    .lnk_credit_ph    (8'h0),
    .lnk_credit_pd    (12'h0),
    .pt_in            (576'h0),
    .pt_out           (),
    .s_axil_awaddr    (12'h0),
    .s_axil_awprot    (3'h0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (),
    .s_axil_wdata     (32'h0),
    .s_axil_wstrb     (4'h0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (),
    .s_axil_bresp     (),
    .s_axil_bvalid    (),
    .s_axil_bready    (1'b1),
    .s_axil_araddr    (12'h0),
    .s_axil_arprot    (3'h0),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (),
    .s_axil_rdata     (),
    .s_axil_rresp     (),
    .s_axil_rvalid    (),
    .s_axil_rready    (1'b1),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;

  // Cycle n prints scan_out as it stands before rising edge n, then applies
  // pattern word n, which rising edge n takes into each chain's first flop
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_flush_tb: +pattern=FILE and +cycles=N are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_flush_tb: %0d cycles out of range", cycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    for (int n = 0; n < cycles; n++) begin
      #(SETUP_NS);
      $display("shift %0d %h", n, scan_out);
      scan_in = pattern[n];
      #(SHIFT_HALF_NS - SETUP_NS);
      core_clk = 1'b1;
      #(SHIFT_HALF_NS);
      core_clk = 1'b0;
    end

    $display("shift done %0d", cycles);
    $finish;
  end

endmodule
