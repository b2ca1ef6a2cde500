// =============================================================================
// tb_regs.sv : register block unit testbench with an AXI4-Lite master
// =============================================================================

`timescale 1ns/1ps

module tb_regs;
  import epb_pkg::*;

  localparam int N_RINGS = 16;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n = 1'b1;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = 4'hF;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;

  logic [STREAMS-1:0]        block_lock;
  logic [STREAMS-1:0]        am_lock;
  logic                      aligned;
  logic [STREAMS-1:0][4:0]   lane_map;
  logic                      link_up_seen;
  logic                      link_active;
  logic                      replay_busy;
  logic                      link_reset_req;
  logic [7:0]                credit_ph;
  logic [11:0]               credit_pd;
  logic [7:0]                nullify_latency_max;
  logic [15:0]               nullify_samples;
  logic                      nullify_clear;
  logic [3:0]                counter_index;
  logic [31:0]               counter_value;
  logic [N_RINGS-1:0][31:0]  ring_offset;
  logic [15:0][31:0]         counter_model;

  logic                      rx_enable;
  logic                      ct_enable;
  logic [7:0]                ct_prio_mask;
  logic [13:0]               am_interval;
  logic                      am_interval_write;
  logic [15:0]               requester_id;
  logic [7:0][4:0]           prio_ring;
  logic [N_RINGS-1:0]        ring_enable;
  logic [N_RINGS-1:0][63:12] ring_base;
  logic [N_RINGS-1:0][19:0]  ring_size;

  always #1 clk = ~clk;

  assign counter_value = counter_model[counter_index];

  epb_regs #(.N_RINGS(N_RINGS)) u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .s_axil_awaddr       (awaddr),
    .s_axil_awprot       (3'd0),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (wstrb),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr       (araddr),
    .s_axil_arprot       (3'd0),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .core_rst_n          (core_rst_n),
    .block_lock          (block_lock),
    .am_lock             (am_lock),
    .aligned             (aligned),
    .lane_map            (lane_map),
    .link_up_seen        (link_up_seen),
    .link_active         (link_active),
    .replay_busy         (replay_busy),
    .link_reset_req      (link_reset_req),
    .credit_ph           (credit_ph),
    .credit_pd           (credit_pd),
    .nullify_latency_max (nullify_latency_max),
    .nullify_samples     (nullify_samples),
    .nullify_clear       (nullify_clear),
    .counter_index       (counter_index),
    .counter_value       (counter_value),
    .ring_offset         (ring_offset),
    .rx_enable           (rx_enable),
    .ct_enable           (ct_enable),
    .ct_prio_mask        (ct_prio_mask),
    .am_interval         (am_interval),
    .am_interval_write   (am_interval_write),
    .requester_id        (requester_id),
    .prio_ring           (prio_ring),
    .ring_enable         (ring_enable),
    .ring_base           (ring_base),
    .ring_size           (ring_size)
  );

  int errors = 0;

  // ---------------------------------------------------------------------------
  // Write strobes to the core side
  // ---------------------------------------------------------------------------
  int          edge_count = 0;
  int          accept_edge = -10;
  logic [11:0] accept_address;
  int          clear_pulses = 0;
  int          interval_pulses = 0;
  logic [13:0] interval_at_pulse;

  // The clear is high in the cycle after the write's acceptance, and the
  // interval strobe in the cycle after that, with the new value
  always @(posedge clk) begin
    edge_count++;
    if (nullify_clear) begin
      clear_pulses++;
      if (edge_count != accept_edge + 1 || accept_address[11:2] != 10'h00B) begin
        $display("ERROR: nullify clear at edge %0d, last write %03x accepted at edge %0d", edge_count,
                 accept_address, accept_edge);
        errors++;
      end
    end
    if (am_interval_write) begin
      interval_pulses++;
      interval_at_pulse = am_interval;
      if (edge_count != accept_edge + 2 || accept_address[11:2] != 10'h003) begin
        $display("ERROR: AM_INTERVAL strobe at edge %0d, last write %03x accepted at edge %0d", edge_count,
                 accept_address, accept_edge);
        errors++;
      end
    end
    if (rst_n && awvalid && awready && wvalid && wready) begin
      accept_edge    = edge_count;
      accept_address = awaddr;
    end
  end

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------
  task automatic axi_write(logic [11:0] address, logic [31:0] value, output logic [1:0] resp);
    int wait_cycles;
    @(negedge clk);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = value;
    wvalid  = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!(awready && wready) && wait_cycles < 50);
    if (awready != wready) begin
      $display("ERROR: write readies apart");
      errors++;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    wait_cycles = 0;
    while (!bvalid && wait_cycles < 50) begin
      @(posedge clk);
      wait_cycles++;
    end
    resp = bresp;
    if (!bvalid) begin
      $display("ERROR: no write response for %03x", address);
      errors++;
    end
    @(posedge clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value, output logic [1:0] resp);
    int wait_cycles;
    @(negedge clk);
    araddr  = address;
    arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!arready && wait_cycles < 50);
    @(negedge clk);
    arvalid = 1'b0;
    wait_cycles = 0;
    while (!rvalid && wait_cycles < 50) begin
      @(posedge clk);
      wait_cycles++;
    end
    value = rdata;
    resp  = rresp;
    if (!rvalid) begin
      $display("ERROR: no read response for %03x", address);
      errors++;
    end
    @(posedge clk);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, logic [1:0] resp);
    logic [31:0] got;
    logic [1:0]  got_resp;
    axi_read(address, got, got_resp);
    if (got !== value || got_resp !== resp) begin
      $display("ERROR: read %03x gave %08x/%0d, expected %08x/%0d", address, got, got_resp, value, resp);
      errors++;
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value, logic [1:0] resp);
    logic [1:0] got_resp;
    axi_write(address, value, got_resp);
    if (got_resp !== resp) begin
      $display("ERROR: write %03x gave response %0d, expected %0d", address, got_resp, resp);
      errors++;
    end
  endtask

  // A read and a write accepted in the same cycle
  task automatic read_write_meeting(logic [11:0] address, logic [31:0] value, logic [31:0] old_value);
    int wait_cycles;
    bit read_done;
    bit write_done;
    @(negedge clk);
    awaddr  = address;
    wdata   = value;
    araddr  = address;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    @(posedge clk);
    while (!(arready && awready)) begin
      if (arready || awready) begin
        $display("ERROR: meeting accepted apart");
        errors++;
      end
      @(posedge clk);
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    wait_cycles = 0;
    while (!(read_done && write_done) && wait_cycles < 20) begin
      @(posedge clk);
      if (rvalid && !read_done) begin
        read_done = 1'b1;
        if (rdata !== old_value) begin
          $display("ERROR: meeting read %08x, expected the old value %08x", rdata, old_value);
          errors++;
        end
      end
      if (bvalid) begin
        write_done = 1'b1;
      end
      wait_cycles++;
    end
    if (!(read_done && write_done)) begin
      $display("ERROR: meeting responses missing");
      errors++;
    end
    @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  logic [31:0] value;
  logic [1:0]  resp;
  logic [31:0] expected;
  int          wait_cycles;
  bit          ready_in_reset;

  initial begin
    block_lock          = 20'hA5C3F;
    am_lock             = 20'h5A3C0;
    aligned             = 1'b1;
    link_up_seen        = 1'b1;
    link_active         = 1'b0;
    replay_busy         = 1'b1;
    link_reset_req      = 1'b0;
    credit_ph           = 8'h9C;
    credit_pd           = 12'hABC;
    nullify_latency_max = 8'd9;
    nullify_samples     = 16'h1234;
    for (int s = 0; s < STREAMS; s++) begin
      lane_map[s] = 5'((s * 7 + 3) % 20);
    end
    for (int k = 0; k < 16; k++) begin
      counter_model[k] = $urandom();
    end
    for (int r = 0; r < N_RINGS; r++) begin
      ring_offset[r] = $urandom() & 32'hFFFF_F800;
    end

    // Not ready during reset, even with requests waiting
    ready_in_reset = 1'b0;
    @(negedge clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    repeat (6) begin
      @(posedge clk);
      ready_in_reset |= awready | wready | arready | bvalid | rvalid;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    if (ready_in_reset) begin
      $display("ERROR: port ready during reset");
      errors++;
    end
    rst_n = 1'b1;

    // Reset values, read in the first cycle after reset
    expect_read(12'h000, 32'h4550_4202, OKAY);
    expect_read(12'h004, N_RINGS, OKAY);
    expect_read(12'h008, 32'h0, OKAY);
    expect_read(12'h00C, 32'd16383, OKAY);
    expect_read(12'h010, 32'h0, OKAY);
    expect_read(12'h014, 32'h0, OKAY);
    expect_read(12'h018, 32'h0, OKAY);
    for (int r = 0; r < N_RINGS; r++) begin
      for (int f = 0; f < 4; f++) begin
        expect_read(12'(12'h800 + 16 * r + 4 * f), 32'h0, OKAY);
      end
    end
    if (am_interval != 14'd16383 || rx_enable || ct_enable || ring_enable != '0) begin
      $display("ERROR: configuration outputs after reset");
      errors++;
    end

    // Configuration registers
    expect_write(12'h008, 32'hFFFF_A503, OKAY);
    expect_read(12'h008, 32'h0000_A503, OKAY);
    if (!rx_enable || !ct_enable || ct_prio_mask != 8'hA5) begin
      $display("ERROR: CTRL outputs");
      errors++;
    end
    expect_write(12'h00C, 32'hFFFF_00FF, OKAY);
    expect_read(12'h00C, 32'h0000_00FF, OKAY);
    expect_write(12'h010, 32'h1234_BEEF, OKAY);
    expect_read(12'h010, 32'h0000_BEEF, OKAY);
    expect_write(12'h014, 32'hFF1F_E203, OKAY);
    expect_read(12'h014, 32'h1F1F_0203, OKAY);
    expect_write(12'h018, 32'h0408_1011, OKAY);
    expect_read(12'h018, 32'h0408_1011, OKAY);
    if (am_interval != 14'd255 || requester_id != 16'hBEEF || prio_ring[0] != 5'd3 || prio_ring[1] != 5'd2
        || prio_ring[2] != 5'h1F || prio_ring[3] != 5'h1F || prio_ring[4] != 5'h11 || prio_ring[7] != 5'h04) begin
      $display("ERROR: configuration outputs after writes");
      errors++;
    end

    // Byte strobes
    wstrb = 4'h2;
    expect_write(12'h010, 32'h5678_1200, OKAY);
    expect_read(12'h010, 32'h0000_12EF, OKAY);
    wstrb = 4'h4;
    expect_write(12'h014, 32'h0909_0909, OKAY);
    expect_read(12'h014, 32'h1F09_0203, OKAY);
    wstrb = 4'hF;

    // Read-only registers ignore writes
    expect_write(12'h000, 32'h0, OKAY);
    expect_read(12'h000, 32'h4550_4202, OKAY);
    expect_write(12'h020, 32'h0, OKAY);

    // NULLIFY_LAT_MAX clear: any write, whatever its data, strobes and byte
    // offset, and no other register
    begin
      int pulses;
      pulses = clear_pulses;
      expect_write(12'h02C, 32'h0, OKAY);
      expect_write(12'h02C, 32'hFFFF_FFFF, OKAY);
      wstrb = 4'h0;
      expect_write(12'h02C, 32'h1234_5678, OKAY);
      wstrb = 4'hF;
      expect_write(12'h02F, 32'h0, OKAY);
      if (clear_pulses != pulses + 4) begin
        $display("ERROR: %0d nullify clears for 4 writes", clear_pulses - pulses);
        errors++;
      end
      pulses = clear_pulses;
      expect_write(12'h028, 32'hFFFF_FFFF, OKAY);
      expect_write(12'h000, 32'hFFFF_FFFF, OKAY);
      expect_write(12'h03C, 32'hFFFF_FFFF, DECERR);
      expect_write(12'h12C, 32'hFFFF_FFFF, OKAY);
      expect_write(12'h82C, 32'h0, OKAY);
      if (clear_pulses != pulses) begin
        $display("ERROR: nullify clear on a write to another register");
        errors++;
      end
    end
    expect_read(12'h82C, 32'h0, OKAY);

    // AM_INTERVAL strobe, with the new value, once a write
    begin
      int pulses;
      pulses = interval_pulses;
      expect_write(12'h00C, 32'h0000_0028, OKAY);
      if (interval_pulses != pulses + 1 || interval_at_pulse != 14'd40) begin
        $display("ERROR: AM_INTERVAL strobe count %0d, value %0d", interval_pulses - pulses, interval_at_pulse);
        errors++;
      end
      expect_write(12'h00C, 32'h0000_00FF, OKAY);
      if (interval_pulses != pulses + 2 || interval_at_pulse != 14'd255) begin
        $display("ERROR: AM_INTERVAL strobe count %0d, value %0d", interval_pulses - pulses, interval_at_pulse);
        errors++;
      end
    end

    // Core-side status
    expect_read(12'h020, {12'd0, block_lock}, OKAY);
    expect_read(12'h024, {1'b1, 11'd0, am_lock}, OKAY);
    expect_read(12'h028, {4'd0, credit_pd, credit_ph, 4'd0, link_reset_req, replay_busy, link_active, link_up_seen}, OKAY);
    expect_read(12'h02C, {nullify_samples, 8'd0, nullify_latency_max}, OKAY);
    for (int n = 0; n < 4; n++) begin
      expected = '0;
      for (int s = 0; s < 5; s++) begin
        expected[5*s +: 5] = lane_map[5*n + s];
      end
      expect_read(12'(12'h040 + 4 * n), expected, OKAY);
    end
    for (int k = 0; k < 16; k++) begin
      expect_read(12'(12'h100 + 4 * k), counter_model[k], OKAY);
    end
    for (int r = 0; r < N_RINGS; r++) begin
      expect_read(12'(12'h400 + 4 * r), ring_offset[r], OKAY);
    end

    // Unmapped addresses
    expect_read(12'h01C, 32'h0, DECERR);
    expect_read(12'h030, 32'h0, DECERR);
    expect_read(12'h050, 32'h0, DECERR);
    expect_read(12'h140, 32'h0, DECERR);
    expect_read(12'(12'h400 + 4 * N_RINGS), 32'h0, DECERR);
    expect_read(12'(12'h800 + 16 * N_RINGS), 32'h0, DECERR);
    expect_read(12'hC00, 32'h0, DECERR);
    expect_read(12'hFFC, 32'h0, DECERR);
    expect_write(12'h01C, 32'h1, DECERR);
    expect_write(12'hC00, 32'h1, DECERR);

    // Ring table and base shadow
    for (int r = 0; r < N_RINGS; r++) begin
      expect_write(12'(12'h808 + 16 * r), 32'hFFF0_0000 | 32'(r + 1), OKAY);
      expect_write(12'(12'h80C + 16 * r), 32'(r % 2), OKAY);
    end
    for (int r = 0; r < N_RINGS; r++) begin
      expect_read(12'(12'h808 + 16 * r), 32'(r + 1), OKAY);
      expect_read(12'(12'h80C + 16 * r), 32'(r % 2), OKAY);
      if (ring_size[r] != 20'(r + 1) || ring_enable[r] != 1'(r % 2)) begin
        $display("ERROR: ring %0d size or enable output", r);
        errors++;
      end
    end
    expect_write(12'h830, 32'h1234_5FFF, OKAY);
    expect_read(12'h830, 32'h0, OKAY);
    if (ring_base[3] != '0) begin
      $display("ERROR: base changed before the high word");
      errors++;
    end
    expect_write(12'h844, 32'h0000_0004, OKAY);
    if (ring_base[4] != {32'h4, 20'h0}) begin
      $display("ERROR: ring 4 took another ring's shadow: %013x", ring_base[4]);
      errors++;
    end
    expect_write(12'h834, 32'hCAFE_F00D, OKAY);
    expect_read(12'h830, 32'h1234_5000, OKAY);
    expect_read(12'h834, 32'hCAFE_F00D, OKAY);
    if (ring_base[3] != {32'hCAFE_F00D, 20'h12345}) begin
      $display("ERROR: ring 3 base %013x", ring_base[3]);
      errors++;
    end
    // Shadow written again, committed value unchanged until the high word
    expect_write(12'h830, 32'h0000_1000, OKAY);
    expect_read(12'h830, 32'h1234_5000, OKAY);
    expect_write(12'h834, 32'h0000_0001, OKAY);
    expect_read(12'h830, 32'h0000_1000, OKAY);
    if (ring_base[3] != {32'h1, 20'h00001}) begin
      $display("ERROR: ring 3 base after second commit %013x", ring_base[3]);
      errors++;
    end

    // A read and a write meeting on one register
    read_write_meeting(12'h008, 32'h0000_0001, 32'h0000_A503);
    expect_read(12'h008, 32'h0000_0001, OKAY);
    read_write_meeting(12'h808, 32'h0000_0077, 32'h0000_0001);
    expect_read(12'h808, 32'h0000_0077, OKAY);

    // Core domain in reset
    core_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    expect_read(12'h020, 32'h0, SLVERR);
    expect_read(12'h100, 32'h0, SLVERR);
    expect_read(12'h400, 32'h0, SLVERR);
    expect_read(12'h044, 32'h0, SLVERR);
    expect_write(12'h02C, 32'h0, SLVERR);
    expect_read(12'h008, 32'h0000_0001, OKAY);
    expect_write(12'h010, 32'h0000_5555, OKAY);
    expect_read(12'h010, 32'h0000_5555, OKAY);
    expect_read(12'h01C, 32'h0, DECERR);
    core_rst_n = 1'b1;
    expect_read(12'h020, {12'd0, block_lock}, OKAY);

    // Response back-pressure
    rready = 1'b0;
    @(negedge clk);
    araddr  = 12'h010;
    arvalid = 1'b1;
    do @(posedge clk); while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    repeat (8) @(posedge clk);
    if (!rvalid || rdata != 32'h5555) begin
      $display("ERROR: held read response");
      errors++;
    end
    @(negedge clk);
    rready = 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (rvalid) begin
      $display("ERROR: read response after its handshake");
      errors++;
    end

    // Register reset with a read outstanding
    @(negedge clk);
    araddr  = 12'h000;
    arvalid = 1'b1;
    do @(posedge clk); while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    rst_n   = 1'b0;
    ready_in_reset = 1'b0;
    repeat (5) begin
      @(posedge clk);
      ready_in_reset |= rvalid | bvalid | arready | awready;
    end
    if (ready_in_reset) begin
      $display("ERROR: response or ready during reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (rvalid) begin
      $display("ERROR: stale read response after reset");
      errors++;
    end
    expect_read(12'h008, 32'h0, OKAY);
    expect_read(12'h808, 32'h0, OKAY);
    expect_read(12'h834, 32'h0, OKAY);
    if (ring_base != '0 || ring_size != '0 || ring_enable != '0) begin
      $display("ERROR: ring table after reset");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
