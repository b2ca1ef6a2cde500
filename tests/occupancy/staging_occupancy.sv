// =============================================================================
// staging_occupancy.sv : staging words in use, bound into the segmenter
// =============================================================================
//
// A word is in use from its write until it is freed, which is the distance
// from the oldest word still needed to the write pointer. Both pointers count
// 9 bits over the 256 words, so a distance above 256 means the pair is
// inconsistent.

module staging_occupancy_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [8:0] write_pointer,
  input logic [8:0] free_pointer
);

  localparam int WORDS = 256;

  int most_used;
  int full_cycles;
  int bad_cycles;
  bit reset_seen;

  initial begin
    most_used   = 0;
    full_cycles = 0;
    bad_cycles  = 0;
    reset_seen  = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      automatic logic [8:0] distance = write_pointer - free_pointer;
      automatic int used = int'(distance);
      // Each new largest value is printed at once, because a run that stops
      // at a fault never reaches the final block
      if (used > most_used) begin
        most_used = used;
        $display("staging %m rose to %0d", used);
      end
      if (used == WORDS) full_cycles++;
      if (used > WORDS) bad_cycles++;
    end
  end

  final begin
    $display("staging %m used %0d full cycles %0d inconsistent cycles %0d words %0d", most_used,
             full_cycles, bad_cycles, WORDS);
  end

endmodule

bind epb_seg_frames staging_occupancy_monitor u_staging_occupancy (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_pointer (wr_ptr),
  .free_pointer  (free_ptr)
);
