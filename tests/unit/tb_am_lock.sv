// =============================================================================
// tb_am_lock.sv : marker lock unit testbench, interval changes
// =============================================================================

`timescale 1ns/1ps

module tb_am_lock;

  // Marker values {M0, M1, M2} of logical lanes 0..19
  localparam logic [23:0] MARKER [20] = '{
    24'hC16821, 24'h9D718E, 24'h594BE8, 24'h4D957B, 24'hF50709,
    24'hDD14C2, 24'h9A4A26, 24'h7B4566, 24'hA02476, 24'h68C9FB,
    24'hFD6C99, 24'hB99155, 24'h5CB9B2, 24'h1AF8BD, 24'h83C7CA,
    24'h3536CD, 24'hC4314C, 24'hADD6B7, 24'h5F662A, 24'hC0F0E5
  };

  localparam int LANE_OF [5] = '{7, 3, 12, 0, 19};

  // Cycles from an interval change to the lock bits, and the marker periods
  // a relock may take: one to find a marker, one to confirm it
  localparam int DROP_CYCLES    = 4;
  localparam int RELOCK_PERIODS = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [13:0]      am_interval = 14'd150;
  logic             am_interval_write = 1'b0;
  logic             in_valid = 1'b0;
  logic [2:0]       in_stream = 3'd0;
  logic [65:0]      in_block = '0;
  logic [4:0]       locked;
  logic [4:0][4:0]  lane;
  logic [2:0]       out_stream;
  logic [65:0]      out_block;
  logic             out_data;
  logic             out_marker;
  logic             out_any_marker;

  always #0.5 clk = ~clk;

  epb_am_lock u_am_lock (
    .clk               (clk),
    .rst_n             (rst_n),
    .stream_clear      (5'd0),
    .am_interval       (am_interval),
    .am_interval_write (am_interval_write),
    .in_valid          (in_valid),
    .in_stream         (in_stream),
    .in_block          (in_block),
    .locked            (locked),
    .lane              (lane),
    .out_stream        (out_stream),
    .out_block         (out_block),
    .out_data          (out_data),
    .out_marker        (out_marker),
    .out_any_marker    (out_any_marker)
  );

  // ---------------------------------------------------------------------------
  // Transmitter: one block a cycle, streams in turn, each with its own phase
  // ---------------------------------------------------------------------------
  int errors = 0;
  int cycle = 0;
  int period = 151;
  int position [5] = '{0, 37, 74, 111, 148};
  bit marker_check = 1'b0;
  string marker_label = "";
  int markers_seen [5] = '{default: 0};

  function automatic logic [65:0] marker_block(int logical);
    logic [63:0] payload;
    payload = {8'h5A, ~MARKER[logical][7:0], ~MARKER[logical][15:8], ~MARKER[logical][23:16],
               8'hA5, MARKER[logical][7:0], MARKER[logical][15:8], MARKER[logical][23:16]};
    return {payload, 2'b01};
  endfunction

  // With marker_check set, every block leaving as a stream's own marker must
  // be flagged out_marker
  task automatic check_output();
    int k;
    k = int'(out_stream);
    if (!marker_check || k > 4 || out_block != marker_block(LANE_OF[k])) begin
      return;
    end
    markers_seen[k]++;
    if (!out_marker || out_data) begin
      $display("ERROR: %s: stream %0d marker %0d left with out_marker %0b out_data %0b",
               marker_label, k, markers_seen[k], out_marker, out_data);
      errors++;
    end
  endtask

  task automatic send_blocks(int count);
    for (int index = 0; index < count; index++) begin
      int stream;
      stream = cycle % 5;
      @(negedge clk);
      check_output();
      in_valid  = 1'b1;
      in_stream = 3'(stream);
      if (position[stream] % period == 0) begin
        in_block = marker_block(LANE_OF[stream]);
      end
      else begin
        in_block = {{2{$urandom()}}, 2'b10};
      end
      position[stream]++;
      cycle++;
    end
  endtask

  // Blocks until every stream holds lock on its own lane, or a limit
  task automatic expect_relock(string label, int limit);
    int waited;
    waited = 0;
    while (locked != 5'h1F && waited < limit) begin
      send_blocks(1);
      waited++;
    end
    if (locked != 5'h1F) begin
      $display("ERROR: %s: locked %05b after %0d blocks", label, locked, limit);
      errors++;
    end
    for (int k = 0; k < 5; k++) begin
      if (locked[k] && lane[k] != 5'(LANE_OF[k])) begin
        $display("ERROR: %s: stream %0d on lane %0d", label, k, lane[k]);
        errors++;
      end
    end
  endtask

  // Lock held for a number of blocks
  task automatic expect_held(string label, int count);
    for (int index = 0; index < count; index++) begin
      send_blocks(1);
      if (locked != 5'h1F) begin
        $display("ERROR: %s: lock lost at block %0d", label, index);
        errors++;
        return;
      end
    end
  endtask

  // Lock held and markers flagged, at least one per stream and period
  task automatic expect_markers(string label, int count);
    int at_start [5];
    at_start     = markers_seen;
    marker_label = label;
    expect_held(label, count);
    for (int k = 0; k < 5; k++) begin
      if (markers_seen[k] - at_start[k] < count / (5 * period)) begin
        $display("ERROR: %s: %0d markers of stream %0d seen in %0d blocks", label,
                 markers_seen[k] - at_start[k], k, count);
        errors++;
      end
    end
  endtask

  // Transmitter and register change together, then every lock bit drops.
  // Block positions run on, so that a period that divides the old one puts
  // a new marker at every position that the old count expects.
  task automatic change_interval(string label, int interval);
    period = interval + 1;
    am_interval       = 14'(interval);
    am_interval_write = 1'b1;
    send_blocks(2);
    am_interval_write = 1'b0;
    send_blocks(DROP_CYCLES - 2);
    if (locked != 5'd0) begin
      $display("ERROR: %s: locked %05b %0d cycles after the change", label, locked, DROP_CYCLES);
      errors++;
    end
    expect_relock(label, 5 * (RELOCK_PERIODS * period + 1));
    expect_held(label, 5 * 4 * period);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    expect_relock("first lock", 5 * RELOCK_PERIODS * period);
    expect_held("first lock", 5 * 4 * period);

    // New markers off the old positions
    change_interval("150 to 40", 40);

    // Every old position holds a new marker, so the old count would keep lock
    change_interval("40 to 81", 81);
    change_interval("81 to 40", 40);

    // A cfg reset returns the register to 16383 with no write, here for two
    // marker periods, and the interval in use is then written again. Lock
    // holds and every marker leaves as a marker throughout.
    marker_check = 1'b1;
    am_interval  = 14'd16383;
    expect_markers("cfg reset", 5 * 2 * period);
    am_interval       = 14'd40;
    am_interval_write = 1'b1;
    send_blocks(2);
    am_interval_write = 1'b0;
    expect_markers("cfg reset and rewrite", 5 * 4 * period);
    marker_check = 1'b0;

    // A write of the interval in use changes nothing
    am_interval_write = 1'b1;
    send_blocks(2);
    am_interval_write = 1'b0;
    expect_held("same interval written", 5 * 4 * period);

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
