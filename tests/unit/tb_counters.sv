// =============================================================================
// tb_counters.sv : event counters and latency monitor unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_counters;
  import epb_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [N_COUNTERS-1:0] events = '0;
  logic [3:0]            read_index = '0;
  logic [31:0]           read_value;
  logic                  lat_start = 1'b0;
  logic                  mark_out = 1'b0;
  logic                  lat_clear = 1'b0;
  logic [7:0]            latency_max;
  logic [15:0]           latency_samples;

  always #0.5 clk = ~clk;

  epb_counters u_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .events          (events),
    .read_index      (read_index),
    .read_value      (read_value),
    .lat_start       (lat_start),
    .mark_out        (mark_out),
    .lat_clear       (lat_clear),
    .latency_max     (latency_max),
    .latency_samples (latency_samples)
  );

  int          errors = 0;
  logic [31:0] model [N_COUNTERS] = '{default: 32'd0};
  int          reads_on_increment = 0;

  // Sample the read port as the register block does, at a clock edge
  task automatic check_read(int index, logic [31:0] before_edge, bit increment);
    if (read_value !== before_edge) begin
      $display("ERROR: counter %0d reads %0d, expected %0d", index, read_value, before_edge);
      errors++;
    end
    reads_on_increment += int'(increment);
  endtask

  // Latency monitor stimulus: starts and marks with given gaps
  task automatic latency_pair(int gap);
    @(negedge clk);
    lat_start = 1'b1;
    @(negedge clk);
    lat_start = 1'b0;
    repeat (gap - 1) @(negedge clk);
    mark_out = 1'b1;
    @(negedge clk);
    mark_out = 1'b0;
  endtask

  int start_cycle [$];
  int cycle = 0;
  int worst = 0;
  int samples = 0;
  int latency;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Random events with reads, some meeting an increment
    for (int t = 0; t < 5000; t++) begin
      @(negedge clk);
      events     = N_COUNTERS'({$urandom()} & {$urandom()});
      read_index = 4'($urandom());
      @(posedge clk);
      check_read(read_index, model[read_index], events[read_index]);
      for (int i = 0; i < N_COUNTERS; i++) begin
        model[i] = model[i] + 32'(events[i]);
      end
    end
    @(negedge clk);
    events = '0;
    for (int i = 0; i < N_COUNTERS; i++) begin
      read_index = 4'(i);
      @(posedge clk);
      check_read(i, model[i], 1'b0);
      @(negedge clk);
    end

    // Wrap
    @(negedge clk);
    u_counters.count[5] = 32'hFFFF_FFFE;
    events = N_COUNTERS'(1) << 5;
    read_index = 4'd5;
    @(negedge clk);
    @(negedge clk);
    events = '0;
    @(posedge clk);
    check_read(5, 32'h0, 1'b0);

    // Latency monitor: single samples, then overlapping ones
    latency_pair(6);
    latency_pair(9);
    latency_pair(4);
    @(negedge clk);
    if (latency_max != 8'd12 || latency_samples != 16'd3) begin
      $display("ERROR: latency max %0d samples %0d, expected 12 and 3", latency_max, latency_samples);
      errors++;
    end

    // Four waiting starts, marks in order
    fork
      begin
        for (int s = 0; s < 4; s++) begin
          @(negedge clk);
          lat_start = 1'b1;
          @(negedge clk);
          lat_start = 1'b0;
        end
      end
      begin
        repeat (9) @(negedge clk);
        for (int s = 0; s < 4; s++) begin
          mark_out = 1'b1;
          @(negedge clk);
          mark_out = 1'b0;
          @(negedge clk);
        end
      end
    join
    @(negedge clk);
    // First start at negedge 1, its mark at negedge 9: 3 + 8 = 11; later ones equal
    if (latency_max != 8'd12 || latency_samples != 16'd7) begin
      $display("ERROR: overlapping samples: max %0d samples %0d, expected 12 and 7", latency_max, latency_samples);
      errors++;
    end

    // Longer latency, then saturation at 255
    latency_pair(20);
    if (latency_max != 8'd23) begin
      $display("ERROR: latency max %0d, expected 23", latency_max);
      errors++;
    end
    latency_pair(400);
    if (latency_max != 8'd255) begin
      $display("ERROR: saturated latency max %0d", latency_max);
      errors++;
    end

    // A mark with no waiting start is not a sample; clear drops waiting starts
    @(negedge clk);
    mark_out = 1'b1;
    @(negedge clk);
    mark_out = 1'b0;
    lat_start = 1'b1;
    @(negedge clk);
    lat_start = 1'b0;
    lat_clear = 1'b1;
    @(negedge clk);
    lat_clear = 1'b0;
    mark_out = 1'b1;
    @(negedge clk);
    mark_out = 1'b0;
    @(negedge clk);
    if (latency_samples != 16'd9) begin
      $display("ERROR: samples %0d, expected 9", latency_samples);
      errors++;
    end

    // Core reset clears everything
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    read_index = 4'd1;
    @(posedge clk);
    if (read_value != 0 || latency_max != 0 || latency_samples != 0) begin
      $display("ERROR: values after reset");
      errors++;
    end

    $display("reads meeting an increment %0d", reads_on_increment);
    if (reads_on_increment < 100) begin
      $display("ERROR: too few reads meeting an increment");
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

endmodule
