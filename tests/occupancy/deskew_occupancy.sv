// =============================================================================
// deskew_occupancy.sv : queue occupancy of every deskew lane, bound into the
// top-level bench's RTL
// =============================================================================
//
// Each of the five queues of a lane counts its entries from the write pointer
// back to the output reader's fetch pointer, which is what the queue's full
// test compares (specification, section 4.3: 25 blocks a queue). The
// look-ahead reader's lead over the output reader is counted the same way.
// Pointers count within the queue's 25 words; the top bit flips at each wrap.

module deskew_occupancy_monitor (
  input logic            clk,
  input logic            rst_n,
  input logic [4:0][7:0] write_pointer,
  input logic [4:0][7:0] out_fetch_pointer,
  input logic [4:0][7:0] la_fetch_pointer
);

  localparam int DEPTH = 25;

  int most_held [5];
  int most_lead [5];
  int bad_cycles;
  bit reset_seen;

  function automatic int entries(logic [7:0] head, logic [7:0] tail);
    return (head[7] == tail[7]) ? int'(head[6:0]) - int'(tail[6:0])
                                : DEPTH + int'(head[6:0]) - int'(tail[6:0]);
  endfunction

  // The readers prefetch a round each, and the output reader has the read
  // port first, so the look-ahead may stand a few entries behind it
  function automatic int lead_of(logic [7:0] la, logic [7:0] out);
    automatic int ahead = entries(la, out);
    return (ahead > DEPTH) ? ahead - 2 * DEPTH : ahead;
  endfunction

  initial begin
    for (int k = 0; k < 5; k++) begin
      most_held[k] = 0;
      most_lead[k] = 0;
    end
    bad_cycles = 0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      for (int k = 0; k < 5; k++) begin
        automatic int held = entries(write_pointer[k], out_fetch_pointer[k]);
        automatic int lead = lead_of(la_fetch_pointer[k], out_fetch_pointer[k]);
        if (held > most_held[k]) most_held[k] = held;
        if (lead > most_lead[k]) most_lead[k] = lead;
        // An entry count outside 0 to 25, or a look-ahead past the writer
        if (held < 0 || held > DEPTH || lead > held) begin
          bad_cycles++;
        end
      end
    end
  end

  final begin
    for (int k = 0; k < 5; k++) begin
      $display("occupancy %m queue %0d held %0d lead %0d depth %0d", k, most_held[k], most_lead[k], DEPTH);
    end
    $display("occupancy %m inconsistent cycles %0d", bad_cycles);
  end

endmodule

bind epb_deskew_lane deskew_occupancy_monitor u_occupancy (
  .clk               (clk),
  .rst_n             (rst_n),
  .write_pointer     (write_pointer),
  .out_fetch_pointer (out_fetch_pointer),
  .la_fetch_pointer  (la_fetch_pointer)
);
