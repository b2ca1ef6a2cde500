// =============================================================================
// deskew_tb.sv : deskew unit testbench, skewed and permuted lanes
// =============================================================================

`timescale 1ns/1ps

module deskew_tb;

  import epb_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int FIRST_POS   = 40;                 // first lane position sent
  localparam int MIN_LEAD    = 20;                 // look-ahead lead in cycles
  localparam int OUT_LEAD    = 24;                 // look-ahead take to output
  localparam int EVENT_LEAD  = 21;                 // descriptor to output
  localparam logic [7:0] PRIO_MASK = 8'b1010_0101;

  int am_interval;
  int period;
  int block_ps;                                    // block period of one stream
  string order_text;                               // logical lane of each stream
  int sim_cycles;
  int skew_max;                                    // cycles, 180 ns at 1 GHz
  int reset_cycle;
  int marker_loss_cycle;
  int flush_from;
  int flush_to;
  int identity_map;
  int lane_skew;
  int seed;
  int rounds;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic              clk = 1'b0;
  logic              rst_n;
  logic [3:0]        lane_rst_n;
  logic [19:0]       blk_valid;
  logic [19:0][65:0] blk_data;
  logic [19:0]       blk_lock;
  logic              out_valid;
  logic [1:0][65:0]  out_block;
  logic [1:0]        out_end;
  logic              out_flush;
  la_desc_t          la;
  logic [19:0]       am_lock;
  logic              aligned;
  logic [19:0][4:0]  lane_map;

  always #0.5 clk = !clk;

  epb_deskew dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_rst_n        (lane_rst_n),
    .blk_valid         (blk_valid),
    .blk_data          (blk_data),
    .blk_lock          (blk_lock),
    .am_interval       (14'(am_interval)),
    .am_interval_write (1'b0),
    .ct_enable         (1'b1),
    .ct_prio_mask      (PRIO_MASK),
    .scan_en           (1'b0),
    .out_valid         (out_valid),
    .out_block         (out_block),
    .out_end           (out_end),
    .out_flush         (out_flush),
    .la                (la),
    .am_lock           (am_lock),
    .aligned           (aligned),
    .lane_map          (lane_map)
  );

  // ---------------------------------------------------------------------------
  // Transmit stream
  // ---------------------------------------------------------------------------
  logic [65:0] tx_data [];          // scrambled data blocks, transmit order
  int          out_cycle [];        // cycle each block left deskew
  int          lane_of [20];        // logical lane of each stream
  int          skew [20];
  int          errors = 0;

  function automatic logic [23:0] marker_value(int lane);
    logic [23:0] table_value [20] = '{
      24'hC16821, 24'h9D718E, 24'h594BE8, 24'h4D957B, 24'hF50709,
      24'hDD14C2, 24'h9A4A26, 24'h7B4566, 24'hA02476, 24'h68C9FB,
      24'hFD6C99, 24'hB99155, 24'h5CB9B2, 24'h1AF8BD, 24'h83C7CA,
      24'h3536CD, 24'hC4314C, 24'hADD6B7, 24'h5F662A, 24'hC0F0E5
    };
    return table_value[lane];
  endfunction

  function automatic logic [65:0] make_block(logic [1:0] header, logic [7:0] bytes [8]);
    logic [65:0] value;
    value[1:0] = header;
    for (int i = 0; i < 8; i++) begin
      value[2 + 8*i +: 8] = bytes[i];
    end
    return value;
  endfunction

  function automatic logic [65:0] marker_block(int lane);
    logic [23:0] m;
    logic [7:0]  bytes [8];
    m        = marker_value(lane);
    bytes[0] = m[23:16];
    bytes[1] = m[15:8];
    bytes[2] = m[7:0];
    bytes[3] = 8'($urandom);
    bytes[4] = ~m[23:16];
    bytes[5] = ~m[15:8];
    bytes[6] = ~m[7:0];
    bytes[7] = 8'($urandom);
    return make_block(2'b01, bytes);
  endfunction

  // Plain blocks of frames and idles, then scrambled in place
  task automatic build_stream(int count);
    logic [65:0] plain [$];
    logic [7:0]  bytes [8];
    logic [7:0]  frame [];
    logic [57:0] history;
    int          length;
    int          full;
    int          rest;
    int          ending;
    logic        started;
    logic [7:0]  term_type [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    logic [7:0]  error_type [4] = '{8'h00, 8'h2D, 8'h66, 8'hF0};   // not 100GBASE-R types

    started = 1'b0;
    while (plain.size() < count) begin
      // Idle gap, none after a start that ended the previous frame
      if (!started) begin
        repeat (1 + ($urandom % 3)) begin
          bytes = '{8'h1E, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
          plain.push_back(make_block(2'b01, bytes));
        end
      end

      // Frame bytes, tagged about half the time
      case (started ? ($urandom % 2) : ($urandom % 10))
        0:       length = 1 + ($urandom % 20);
        1:       length = 200 + ($urandom % 400);
        2:       length = 0;
        default: length = 60 + ($urandom % 90);
      endcase
      frame = new[length];
      foreach (frame[i]) begin
        frame[i] = 8'($urandom);
      end
      if (($urandom % 2) == 0 && length > 14) begin
        frame[12] = 8'h81;
        frame[13] = 8'h00;
      end

      // Start block
      if (!started) begin
        bytes = '{8'h78, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
        plain.push_back(make_block(2'b01, bytes));
      end

      // Data blocks
      full = length / 8;
      rest = length % 8;
      for (int b = 0; b < full; b++) begin
        for (int i = 0; i < 8; i++) begin
          bytes[i] = frame[8*b + i];
        end
        plain.push_back(make_block(2'b10, bytes));
      end

      // Good end, error end, or a new start
      ending  = (length == 0) ? ($urandom % 3) : ($urandom % 12);
      started = (ending == 1);
      if (ending == 0) begin
        bytes = '{8'h1E, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        case ($urandom % 4)
          0: plain.push_back(make_block(2'b01, bytes));
          1: begin
            bytes[0] = 8'h4B;
            plain.push_back(make_block(2'b01, bytes));
          end
          2: begin
            bytes[0] = error_type[$urandom % 4];
            plain.push_back(make_block(2'b01, bytes));
          end
          default: plain.push_back(make_block(($urandom % 2) ? 2'b11 : 2'b00, bytes));
        endcase
      end
      else if (ending == 1) begin
        bytes = '{8'h78, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
        plain.push_back(make_block(2'b01, bytes));
      end
      else begin
        bytes[0] = term_type[rest];
        for (int i = 1; i < 8; i++) begin
          bytes[i] = (i <= rest) ? frame[8*full + i - 1] : 8'h00;
        end
        plain.push_back(make_block(2'b01, bytes));
      end
    end

    // Scrambler x^58 + x^39 + 1 over the payload bits
    tx_data = new[count];
    history = 58'($urandom);
    for (int index = 0; index < count; index++) begin
      tx_data[index][1:0] = plain[index][1:0];
      for (int bit_index = 2; bit_index < 66; bit_index++) begin
        tx_data[index][bit_index] = plain[index][bit_index] ^ history[19] ^ history[0];
        history = {tx_data[index][bit_index], history[57:1]};
      end
    end
  endtask

  function automatic logic [65:0] lane_block(int lane, int position);
    int round;
    if ((position % period) == 0) begin
      return marker_block(lane);
    end
    round = position - (position / period) - 1;
    return tx_data[20*round + lane];
  endfunction

  // ---------------------------------------------------------------------------
  // Reference look-ahead events
  // ---------------------------------------------------------------------------
  typedef struct {
    logic       fin;       // 0: start event, 1: fin event
    logic       cut;
    logic [2:0] pcp;
    int         length;
    logic       error;
    int         anchor;    // block that completes the event
    int         first;     // first data block, or last FCS byte block
    logic       boundary;  // frame ends on a block boundary
    int         cycle;
  } atom_t;

  atom_t reference [$];
  atom_t observed [$];

  // End flags by the first block of each pair
  logic [1:0] end_reference [int];
  logic [1:0] end_observed [int];

  task automatic add_start(logic [7:0] tci_bytes [3], int length, int anchor, int first);
    atom_t atom;
    atom             = '{default: 0};
    atom.fin         = 1'b0;
    atom.pcp         = (length >= 15 && tci_bytes[0] == 8'h81 && tci_bytes[1] == 8'h00) ? tci_bytes[2][7:5] : 3'd0;
    atom.cut         = PRIO_MASK[atom.pcp];
    atom.anchor      = anchor;
    atom.first       = first;
    reference.push_back(atom);
  endtask

  task automatic add_fin(int length, logic error, int anchor, int last, logic boundary);
    atom_t atom;
    atom             = '{default: 0};
    atom.fin         = 1'b1;
    atom.length      = length;
    atom.error       = error;
    atom.anchor      = anchor;
    atom.first       = last;
    atom.boundary    = boundary;
    reference.push_back(atom);
  endtask

  task automatic build_reference(int first, int last);
    logic [57:0] history;
    logic [57:0] peek_history;
    logic [63:0] payload;
    logic [7:0]  peek_type;
    logic [1:0]  peek_header;
    logic [7:0]  tci_bytes [3];
    logic [1:0]  header;
    logic [7:0]  block_type;
    logic        open;
    logic        sent;
    int          length;
    int          first_data;
    int          rest;

    reference.delete();
    end_reference.delete();
    history = '0;
    open    = 1'b0;
    sent    = 1'b0;
    length  = 0;
    first_data = 0;
    tci_bytes  = '{8'h00, 8'h00, 8'h00};
    for (int index = first; index <= last && index < tx_data.size(); index++) begin
      header = tx_data[index][1:0];
      for (int i = 0; i < 64; i++) begin
        payload[i] = tx_data[index][i + 2] ^ history[19] ^ history[0];
        history    = {tx_data[index][i + 2], history[57:1]};
      end
      block_type = payload[7:0];

      if (open && header == 2'b10) begin
        for (int i = 0; i < 8; i++) begin
          if (length + i >= 12 && length + i <= 14) begin
            tci_bytes[length + i - 12] = payload[8*i +: 8];
          end
        end
        length += 8;
        if (length == 16) begin
          add_start(tci_bytes, length, index, first_data);
          sent = 1'b1;
        end
      end
      else if (open && header == 2'b01 && block_type inside {8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF}) begin
        case (block_type)
          8'h87:   rest = 0;
          8'h99:   rest = 1;
          8'hAA:   rest = 2;
          8'hB4:   rest = 3;
          8'hCC:   rest = 4;
          8'hD2:   rest = 5;
          8'hE1:   rest = 6;
          default: rest = 7;
        endcase
        for (int i = 0; i < rest; i++) begin
          if (length + i >= 12 && length + i <= 14) begin
            tci_bytes[length + i - 12] = payload[8*(i + 1) +: 8];
          end
        end
        length += rest;
        // Both events come with the frame's last byte
        if (length > 0) begin
          if (!sent) begin
            add_start(tci_bytes, length, (rest > 0) ? index : index - 1, first_data);
          end
          add_fin(length, 1'b0, (rest > 0) ? index : index - 1, (rest > 0) ? index : index - 1, rest == 0);
        end
        else begin
          // Start then terminate 0x87, a frame of 0 bytes ended by this block
          add_start(tci_bytes, 0, index, index);
          add_fin(0, 1'b0, index, index, 1'b0);
        end
        open = 1'b0;
      end
      else if (open && length == 0) begin
        // Start then start restarts the frame, any other block is a decode error
        if (!(header == 2'b01 && block_type == 8'h78)) begin
          add_start(tci_bytes, 0, index, index);
          add_fin(0, 1'b1, index, index, 1'b0);
        end
        open = 1'b0;
      end
      else if (open) begin
        if (!sent) begin
          add_start(tci_bytes, length, index - 1, first_data);
        end
        add_fin(length, 1'b1, index - 1, index - 1, 1'b1);
        open = 1'b0;
      end

      if (header == 2'b01 && block_type == 8'h78) begin
        open       = 1'b1;
        sent       = 1'b0;
        length     = 0;
        first_data = index + 1;
        tci_bytes  = '{8'h00, 8'h00, 8'h00};
      end

      // End flags of a pair from the block after it
      if (((index - first) % 2) == 1 && index + 1 < tx_data.size()) begin
        peek_history = history;
        peek_header  = tx_data[index + 1][1:0];
        for (int i = 0; i < 8; i++) begin
          peek_type[i] = tx_data[index + 1][i + 2] ^ peek_history[19] ^ peek_history[0];
          peek_history = {tx_data[index + 1][i + 2], peek_history[57:1]};
        end
        // A frame with no data block has no data end to flag
        end_reference[index - 1] = 2'd0;
        if (open && length > 0 && !(peek_header == 2'b10)
            && !(peek_header == 2'b01 && peek_type inside {8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF})) begin
          end_reference[index - 1] = {!(peek_header == 2'b01 && peek_type == 8'h87), 1'b1};
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Segment check (one segment per alignment)
  // ---------------------------------------------------------------------------
  int segment_first = -1;
  int segment_next  = -1;
  int segments_checked = 0;
  int events_checked = 0;
  int min_lead = 1 << 30;
  int first_lead_min = 1 << 30;
  int first_lead_max = 0;
  int fcs_lead_min = 1 << 30;
  int fcs_lead_max = 0;
  int boundary_ends = 0;
  int pair_ends = 0;
  int pair_error_ends = 0;
  int empty_ends [2][2];                           // by decode error, by start block phase

  task automatic check_segment();
    int   covered;
    int   lead;
    if (segment_first < 0) begin
      if (observed.size() != 0) begin
        $display("ERROR: %0d look-ahead events but no output in the segment", observed.size());
        errors++;
      end
      observed.delete();
      return;
    end

    build_reference(segment_first, segment_next + 2000);
    if (observed.size() > reference.size()) begin
      $display("ERROR: %0d look-ahead events, reference has %0d", observed.size(), reference.size());
      errors++;
    end

    // Every event whose anchor left deskew must have been seen
    covered = 0;
    foreach (reference[i]) begin
      if (reference[i].anchor < segment_next) begin
        covered = i + 1;
      end
    end
    if (observed.size() < covered) begin
      $display("ERROR: %0d look-ahead events, %0d expected before the last output", observed.size(), covered);
      errors++;
    end

    foreach (observed[i]) begin
      if (i < reference.size()) begin
        if (observed[i].fin != reference[i].fin
            || (!observed[i].fin && (observed[i].pcp != reference[i].pcp || observed[i].cut != reference[i].cut))
            || (observed[i].fin && (observed[i].length != reference[i].length || observed[i].error != reference[i].error))) begin
          $display("ERROR: event %0d: fin %0d pcp %0d cut %0d length %0d error %0d, expected fin %0d pcp %0d cut %0d length %0d error %0d",
                   i, observed[i].fin, observed[i].pcp, observed[i].cut, observed[i].length, observed[i].error,
                   reference[i].fin, reference[i].pcp, reference[i].cut, reference[i].length, reference[i].error);
          errors++;
        end
        else if (reference[i].anchor < segment_next) begin
          // Exact lead to the block that completes the event
          if (out_cycle[reference[i].anchor] - observed[i].cycle != EVENT_LEAD) begin
            $display("ERROR: event %0d at cycle %0d, its block left at %0d, lead %0d instead of %0d",
                     i, observed[i].cycle, out_cycle[reference[i].anchor],
                     out_cycle[reference[i].anchor] - observed[i].cycle, EVENT_LEAD);
            errors++;
          end
          if (out_cycle[reference[i].anchor] - observed[i].cycle < MIN_LEAD) begin
            $display("ERROR: event %0d at cycle %0d, its block left at %0d", i, observed[i].cycle, out_cycle[reference[i].anchor]);
            errors++;
          end
          if (out_cycle[reference[i].anchor] - observed[i].cycle < min_lead) begin
            min_lead = out_cycle[reference[i].anchor] - observed[i].cycle;
          end

          // Leads to the first data block and to the last FCS byte
          lead = out_cycle[reference[i].first] - observed[i].cycle;
          if (!reference[i].fin && reference[i].first < segment_next) begin
            first_lead_min = (lead < first_lead_min) ? lead : first_lead_min;
            first_lead_max = (lead > first_lead_max) ? lead : first_lead_max;
          end
          if (reference[i].fin && reference[i].boundary) begin
            boundary_ends++;
          end
          if (reference[i].fin && reference[i].length == 0) begin
            empty_ends[reference[i].error][(reference[i].anchor - 1 - segment_first) % 2]++;
          end
          if (reference[i].fin && reference[i].first < segment_next) begin
            fcs_lead_min = (lead < fcs_lead_min) ? lead : fcs_lead_min;
            fcs_lead_max = (lead > fcs_lead_max) ? lead : fcs_lead_max;
          end
          events_checked++;
        end
      end
    end
    // End flags of every pair that left
    for (int pair = segment_first; pair < segment_next; pair += 2) begin
      if (!end_observed.exists(pair) || !end_reference.exists(pair) || end_observed[pair] != end_reference[pair]) begin
        if (errors < 20) begin
          $display("ERROR: pair at block %0d end flags %0b, expected %0b", pair,
                   end_observed.exists(pair) ? end_observed[pair] : 2'bxx,
                   end_reference.exists(pair) ? end_reference[pair] : 2'bxx);
        end
        errors++;
      end
      else begin
        pair_ends       += int'(end_reference[pair][0]);
        pair_error_ends += int'(end_reference[pair][1]);
      end
    end
    end_observed.delete();

    $display("segment from block %0d to %0d: %0d events, %0d timed", segment_first, segment_next,
             observed.size(), covered);
    segments_checked++;
    observed.delete();
    segment_first = -1;
    segment_next  = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and monitor
  // ---------------------------------------------------------------------------
  int cycle = 0;
  int next_count [20];
  int flushes = 0;
  int pairs_out = 0;
  int first_out_cycle = -1;
  int last_out_cycle = 0;
  int steady_pairs = 0;
  int window_first = -1;
  int window_last = 0;
  int window_pairs = 0;
  int window_count = 0;

  // Look-ahead takes in order, each with the cycle its pair must leave
  typedef struct {
    int               due;
    logic [1:0][65:0] pair;
  } take_t;

  take_t takes [$];
  int    pairs_timed = 0;
  int max_lag = 0;
  int delivered_round [20];
  int map_seen = 0;
  int finished = 0;

  always @(posedge clk) begin
    atom_t atom;
    int    position;
    int    slowest;
    cycle <= cycle + 1;

    // Deliver one block per stream when its time comes
    for (int s = 0; s < 20; s++) begin
      if (cycle == skew[s] + 8 + int'((longint'(next_count[s]) * block_ps) / 1000)) begin
        position        = FIRST_POS + next_count[s];
        blk_valid[s]   <= 1'b1;
        blk_data[s]    <= lane_block(lane_of[s], position);
        // Stream 7 sends broken markers for six marker periods
        if (marker_loss_cycle > 0 && s == 7 && (position % period) == 0
            && cycle >= marker_loss_cycle && cycle < marker_loss_cycle + 6 * period * 13) begin
          blk_data[s] <= lane_block(lane_of[s], position) ^ 66'h4;
        end
        next_count[s]  <= next_count[s] + 1;
        if ((position % period) != 0) begin
          delivered_round[s] <= position - (position / period) - 1;
        end
      end
      else begin
        blk_valid[s] <= 1'b0;
      end
    end

    // Lane reset in mid-traffic
    if (reset_cycle > 0 && cycle == reset_cycle) begin
      lane_rst_n[2]   <= 1'b0;
      blk_lock[14:10] <= 5'd0;
    end
    if (reset_cycle > 0 && cycle == reset_cycle + 20) begin
      lane_rst_n[2] <= 1'b1;
    end
    if (reset_cycle > 0 && cycle == reset_cycle + 60) begin
      blk_lock[14:10] <= 5'h1F;
    end

    if (rst_n && !finished) begin
      // Lane map once aligned
      if (aligned && map_seen == 0) begin
        map_seen = 1;
        for (int s = 0; s < 20; s++) begin
          if (!am_lock[s] || lane_map[s] != 5'(lane_of[s])) begin
            $display("ERROR: stream %0d lane %0d lock %0d, expected lane %0d", s, lane_map[s], am_lock[s], lane_of[s]);
            errors++;
          end
        end
      end

      // Look-ahead events
      if (la.start && !la.fin && la.seen != 14'd16 && la.seen != 14'd24) begin
        $display("ERROR: cycle %0d: start event with %0d bytes seen", cycle, la.seen);
        errors++;
      end
      if (la.start) begin
        atom       = '{default: 0};
        atom.fin   = 1'b0;
        atom.pcp   = la.pcp;
        atom.cut   = la.cut;
        atom.cycle = cycle;
        observed.push_back(atom);
      end
      if (la.fin) begin
        atom        = '{default: 0};
        atom.fin    = 1'b1;
        atom.length = int'(la.length);
        atom.error  = la.error;
        atom.cycle  = cycle;
        observed.push_back(atom);
      end

      // Output pairs against the transmit order
      if (out_valid) begin
        if (segment_first < 0) begin
          for (int round = 0; 20*round < tx_data.size(); round++) begin
            if (tx_data[20*round] == out_block[0] && tx_data[20*round + 1] == out_block[1]) begin
              segment_first = 20*round;
              segment_next  = 20*round;
              break;
            end
          end
          if (segment_first < 0) begin
            $display("ERROR: first output pair is not the start of a round");
            errors++;
          end
          else if (((segment_first / 20) % am_interval) != 0) begin
            $display("ERROR: output starts at round %0d, not after a marker", segment_first / 20);
            errors++;
          end
          else begin
            $display("cycle %0d: output starts at round %0d", cycle, segment_first / 20);
          end
        end
        if (segment_next >= 0) begin
          if (out_block[0] != tx_data[segment_next] || out_block[1] != tx_data[segment_next + 1]) begin
            if (errors < 20) begin
              $display("ERROR: cycle %0d: pair at block %0d differs", cycle, segment_next);
            end
            errors++;
          end
          out_cycle[segment_next]     = cycle;
          out_cycle[segment_next + 1] = cycle;
          end_observed[segment_next]  = out_end;
          segment_next += 2;
        end
        pairs_out++;
        if (first_out_cycle < 0) begin
          first_out_cycle = cycle;
        end
        last_out_cycle = cycle;
        if (flushes == 0) begin
          steady_pairs++;
        end

        // Rate over whole rounds after the start, so the start-up lag does not count
        if (flushes == 0 && cycle >= sim_cycles / 4 && ((segment_next - 2) % 20) == 0) begin
          if (window_first < 0) begin
            window_first = cycle;
          end
          else begin
            window_last  = cycle;
            window_count = window_pairs;
          end
        end
        if (window_first >= 0) begin
          window_pairs++;
        end

        // Same pair exactly OUT_LEAD cycles after the look-ahead took it
        if (takes.size() == 0) begin
          $display("ERROR: cycle %0d: output pair the look-ahead has not taken", cycle);
          errors++;
        end
        else begin
          if (takes[0].due != cycle || takes[0].pair != out_block) begin
            if (errors < 20) begin
              $display("ERROR: cycle %0d: output pair due at %0d, or its data differ", cycle, takes[0].due);
            end
            errors++;
          end
          void'(takes.pop_front());
          pairs_timed++;
        end

        // Output lag behind the latest stream, in rounds
        slowest = 1 << 30;
        for (int s = 0; s < 20; s++) begin
          if (delivered_round[s] < slowest) begin
            slowest = delivered_round[s];
          end
        end
        if (slowest - segment_next / 20 > max_lag) begin
          max_lag = slowest - segment_next / 20;
        end
      end

      if (takes.size() != 0 && takes[0].due < cycle) begin
        if (errors < 20) begin
          $display("ERROR: cycle %0d: pair due at %0d did not leave", cycle, takes[0].due);
        end
        errors++;
        void'(takes.pop_front());
      end
      if (dut.la_pair_valid) begin
        takes.push_back('{due: cycle - 1 + OUT_LEAD, pair: dut.la_pair});
      end

      if (out_flush) begin
        takes.delete();
        flushes++;
        $display("cycle %0d: flush", cycle);
        if (cycle < flush_from || cycle > flush_to) begin
          $display("ERROR: unexpected flush");
          errors++;
        end
        check_segment();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  // Lane order as 20 comma-separated logical lanes, streams 0 to 19
  task automatic parse_order(string text, ref int order [20]);
    int count;
    int value;
    int used [20];
    count = 0;
    value = 0;
    foreach (used[i]) begin
      used[i] = 0;
    end
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (count < 20 && value < 20) begin
          order[count] = value;
          used[value]++;
        end
        count++;
        value = 0;
      end
      else begin
        value = 10 * value + int'(text.getc(i)) - 48;
      end
    end
    foreach (used[i]) begin
      if (count != 20 || used[i] != 1) begin
        $display("ERROR: order %s is not a permutation of 20 lanes", text);
        $finish;
      end
    end
  endtask

  initial begin
    int order [20];
    int swap;
    int pick;
    int rate_milli;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("identity=%d", identity_map)) begin
      identity_map = 0;
    end
    if (!$value$plusargs("lane_skew=%d", lane_skew)) begin
      lane_skew = 0;
    end
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if (!$value$plusargs("marker_loss_cycle=%d", marker_loss_cycle)) begin
      marker_loss_cycle = 0;
    end
    if (!$value$plusargs("cycles=%d", sim_cycles)) begin
      sim_cycles = 12000;
    end
    if (!$value$plusargs("skew=%d", skew_max)) begin
      skew_max = 180;
    end
    if (!$value$plusargs("am_interval=%d", am_interval)) begin
      am_interval = 63;
    end
    period = am_interval + 1;
    if (!$value$plusargs("block_ps=%d", block_ps)) begin
      block_ps = 12800;
    end
    if (!$value$plusargs("order=%s", order_text)) begin
      order_text = "";
    end
    void'($urandom(seed));

    // Lane map and skew
    for (int i = 0; i < 20; i++) begin
      order[i] = i;
    end
    if (order_text.len() != 0) begin
      parse_order(order_text, order);
    end
    else if (!identity_map) begin
      for (int i = 19; i > 0; i--) begin
        pick        = $urandom % (i + 1);
        swap        = order[i];
        order[i]    = order[pick];
        order[pick] = swap;
      end
    end
    for (int s = 0; s < 20; s++) begin
      lane_of[s]         = order[s];
      skew[s]            = $urandom % (skew_max + 1);
      next_count[s]      = 0;
      delivered_round[s] = 0;
    end
    skew[$urandom % 20] = 0;
    skew[$urandom % 20] = skew_max;

    // Same skew for the five streams of a physical lane, as from one lane's gearbox
    if (lane_skew != 0) begin
      for (int n = 0; n < 4; n++) begin
        pick = $urandom % (skew_max + 1);
        for (int s = 5 * n; s < 5 * n + 5; s++) begin
          skew[s] = pick + ($urandom % 2);
        end
      end
    end

    // The reset lane leads, so that it locks again in the middle of a marker round
    if (reset_cycle > 0) begin
      for (int s = 10; s < 15; s++) begin
        skew[s] = $urandom % 20;
      end
      skew[0] = skew_max;
    end

    // Window of the one expected flush
    flush_from = 1 << 30;
    flush_to   = 0;
    if (reset_cycle > 0) begin
      flush_from = reset_cycle;
      flush_to   = reset_cycle + 10;
    end
    if (marker_loss_cycle > 0) begin
      flush_from = marker_loss_cycle + 3 * period * 12;
      flush_to   = marker_loss_cycle + 5 * period * 13;
    end

    rounds = FIRST_POS + sim_cycles / 12 + 40;
    build_stream(20 * rounds);
    out_cycle = new[20 * rounds];
    foreach (out_cycle[i]) begin
      out_cycle[i] = 1 << 30;
    end

    rst_n      = 1'b0;
    lane_rst_n = 4'hF;
    blk_lock   = 20'hFFFFF;
    blk_valid  = 20'd0;
    blk_data   = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    repeat (sim_cycles) @(posedge clk);
    finished = 1;
    check_segment();

    // Results
    if (first_out_cycle < 0) begin
      $display("ERROR: no output");
      errors++;
    end
    else begin
      rate_milli = (window_last > window_first) ? (window_count * 2000) / (window_last - window_first) : 0;
      $display("pairs %0d, blocks per cycle %0d.%03d, lag %0d rounds, lead %0d cycles, events %0d",
               pairs_out, rate_milli / 1000, rate_milli % 1000, max_lag, min_lead, events_checked);
      $display("pairs timed %0d, start to first data %0d..%0d, fin to last FCS byte %0d..%0d, boundary ends %0d",
               pairs_timed, first_lead_min, first_lead_max, fcs_lead_min, fcs_lead_max, boundary_ends);
      $display("pair end flags %0d, error ends %0d", pair_ends, pair_error_ends);
      $display("frames of 0 bytes, start in block 0 and 1 of a pair: %0d and %0d ended by 0x87, %0d and %0d by a decode error",
               empty_ends[0][0], empty_ends[0][1], empty_ends[1][0], empty_ends[1][1]);
      if (pair_ends < 20 || pair_error_ends < 5) begin
        $display("ERROR: too few pairs with end flags");
        errors++;
      end
      if (empty_ends[0][0] < 2 || empty_ends[0][1] < 2 || empty_ends[1][0] < 2 || empty_ends[1][1] < 2) begin
        $display("ERROR: too few frames of 0 bytes timed");
        errors++;
      end
      if (boundary_ends < 20) begin
        $display("ERROR: only %0d frames timed that end on a block boundary", boundary_ends);
        errors++;
      end
      if (pairs_timed < 1000) begin
        $display("ERROR: only %0d output pairs timed", pairs_timed);
        errors++;
      end
      // Line rate without the marker rounds
      if (flush_to == 0 && rate_milli < ((20000000 / block_ps) * am_interval) / period - 10) begin
        $display("ERROR: output below line rate");
        errors++;
      end
      if (max_lag > 6) begin
        $display("ERROR: output lags the input by %0d rounds", max_lag);
        errors++;
      end
    end
    if (flush_to > 0 && (flushes != 1 || segments_checked != 2)) begin
      $display("ERROR: %0d flushes, %0d segments", flushes, segments_checked);
      errors++;
    end
    if (events_checked < 50) begin
      $display("ERROR: only %0d look-ahead events timed", events_checked);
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
