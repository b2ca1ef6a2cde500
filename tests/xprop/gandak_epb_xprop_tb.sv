// =============================================================================
// gandak_epb_xprop_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module gandak_epb_xprop_tb;

  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 200;
  localparam int  WINDOW_CYCLES = 400;
  localparam int  READ_TIMEOUT  = 64;
  localparam real LANE_HALF_NS  = 1.241;

  // ---------------------------------------------------------------------------
  // Stimulus, all defined
  // ---------------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic [3:0]   rx_lclk    = '0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic [3:0]   rx_rst_n   = '0;

  logic [63:0]  rx_data    = '0;
  logic [3:0]   rx_valid   = '0;

  logic         lnk_up           = 1'b0;
  logic         lnk_acknak_valid = 1'b0;
  logic         lnk_acknak_nak   = 1'b0;
  logic [9:0]   lnk_acknak_seq   = '0;
  logic         lnk_credit_valid = 1'b0;
  logic [7:0]   lnk_credit_ph    = '0;
  logic [11:0]  lnk_credit_pd    = '0;

  logic [575:0] pt_in = '0;

  logic [11:0]  s_axil_awaddr  = '0;
  logic [2:0]   s_axil_awprot  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_bready  = 1'b1;
  logic [11:0]  s_axil_araddr  = '0;
  logic [2:0]   s_axil_arprot  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready  = 1'b1;

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  logic [127:0] flit_data;
  logic         flit_valid;
  logic         flit_sof;
  logic         flit_eof;
  logic         flit_link_reset;
  logic [575:0] pt_out;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [15:0]  scan_out;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #0.5 core_clk = ~core_clk;

  // Rising edges on every other core_clk rising edge
  initial begin
    #0.5;
    forever begin
      cfg_clk = ~cfg_clk;
      #1;
    end
  end

  // Lane clocks with unrelated phases
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.37 * (lane + 1));
      forever begin
        rx_lclk[lane] = ~rx_lclk[lane];
        #(LANE_HALF_NS);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  gandak_epb u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .rx_lclk0         (rx_lclk[0]),
    .rx_rst_n0        (rx_rst_n[0]),
    .rx_data0         (rx_data),
    .rx_valid0        (rx_valid[0]),
    .rx_lclk1         (rx_lclk[1]),
    .rx_rst_n1        (rx_rst_n[1]),
    .rx_data1         (rx_data),
    .rx_valid1        (rx_valid[1]),
    .rx_lclk2         (rx_lclk[2]),
    .rx_rst_n2        (rx_rst_n[2]),
    .rx_data2         (rx_data),
    .rx_valid2        (rx_valid[2]),
    .rx_lclk3         (rx_lclk[3]),
    .rx_rst_n3        (rx_rst_n[3]),
    .rx_data3         (rx_data),
    .rx_valid3        (rx_valid[3]),
    .flit_data        (flit_data),
    .flit_valid       (flit_valid),
    .flit_sof         (flit_sof),
    .flit_eof         (flit_eof),
    .flit_link_reset  (flit_link_reset),
    .lnk_up           (lnk_up),
    .lnk_acknak_valid (lnk_acknak_valid),
    .lnk_acknak_nak   (lnk_acknak_nak),
    .lnk_acknak_seq   (lnk_acknak_seq),
    .lnk_credit_valid (lnk_credit_valid),
    .lnk_credit_ph    (lnk_credit_ph),
    .lnk_credit_pd    (lnk_credit_pd),
    .pt_in            (pt_in),
    .pt_out           (pt_out),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control output check, once a core cycle
  // ---------------------------------------------------------------------------
  logic checking = 1'b0;
  int   unknown_cycles = 0;
  int   checked_cycles = 0;
  int   cycle = 0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(flit_valid))      names = {names, " flit_valid"};
    if ($isunknown(flit_sof))        names = {names, " flit_sof"};
    if ($isunknown(flit_eof))        names = {names, " flit_eof"};
    if ($isunknown(flit_link_reset)) names = {names, " flit_link_reset"};
    if ($isunknown(s_axil_awready))  names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready))   names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid))   names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp))    names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready))  names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid))   names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp))    names = {names, " s_axil_rresp"};
    if ($isunknown(scan_out))        names = {names, " scan_out"};
    return names;
  endfunction

  // Sampled mid-cycle, away from both clock domains' edges
  always @(negedge core_clk) begin
    string names;
    cycle++;
    if (checking) begin
      checked_cycles++;
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (unknown_cycles <= 8) begin
          $display("core cycle %0d: unknown control outputs:%s", cycle, names);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic        read_done = 1'b0;
  logic        read_bad  = 1'b0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_resp = '0;

  task automatic read_register(input logic [11:0] address);
    int waited = 0;

    // Address phase
    @(negedge cfg_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < READ_TIMEOUT);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;

    // Data phase
    while (s_axil_rvalid !== 1'b1 && waited < READ_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (s_axil_rvalid === 1'b1) begin
      read_done = 1'b1;
      read_data = s_axil_rdata;
      read_resp = s_axil_rresp;
      read_bad  = $isunknown(s_axil_rdata) || $isunknown(s_axil_rresp);
    end
  endtask

  initial begin
    // Every reset for 16 cycles of the slowest clock
    repeat (RESET_CYCLES) @(posedge rx_lclk[0]);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    rx_rst_n   = '1;

    // Settle, then check every cycle
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (WINDOW_CYCLES / 2) @(posedge core_clk);

    // One register read inside the window
    read_register(12'h000);
    repeat (WINDOW_CYCLES / 2) @(posedge core_clk);
    checking = 1'b0;

    // Verdict
    $display("checked %0d cycles, %0d with unknown control outputs", checked_cycles, unknown_cycles);
    if (!read_done) begin
      $display("register 0x000: no read response");
    end
    else begin
      $display("register 0x000: rdata %h rresp %b", read_data, read_resp);
    end
    if (unknown_cycles != 0 || !read_done || read_bad) begin
      $error("control outputs unknown after reset or register read failed");
      $display("BENCH FAIL");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
