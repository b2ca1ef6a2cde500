// =============================================================================
// tb_mac_rx.sv : receive MAC and classifier unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_mac_rx;
  import epb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset, design
  // ---------------------------------------------------------------------------
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;

  logic                       in_valid = 1'b0;
  logic [127:0]               in_data = '0;
  blk_ctl_t [1:0]             in_ctl = '0;
  logic                       in_flush = 1'b0;
  logic [1:0]                 in_end = 2'd0;

  logic                       mac_valid;
  logic [127:0]               mac_data;
  logic                       mac_sof;
  logic                       mac_eof;
  logic [4:0]                 mac_bytes;
  logic                       mac_fcs_ok;
  logic                       mac_len_ok;
  logic                       mac_dec_err;
  logic [LEN_W-1:0]           mac_length;

  logic [7:0][RING_IDX_W-1:0] prio_ring;
  logic                       fr_valid;
  logic [127:0]               fr_data;
  frame_ctl_t                 fr_ctl;

  always #0.5 clk = ~clk;

  epb_mac_rx u_mac (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ctl      (in_ctl),
    .in_flush    (in_flush),
    .in_end      (in_end),
    .mac_valid   (mac_valid),
    .mac_data    (mac_data),
    .mac_sof     (mac_sof),
    .mac_eof     (mac_eof),
    .mac_bytes   (mac_bytes),
    .mac_fcs_ok  (mac_fcs_ok),
    .mac_len_ok  (mac_len_ok),
    .mac_dec_err (mac_dec_err),
    .mac_length  (mac_length)
  );

  epb_classifier u_classifier (
    .clk         (clk),
    .rst_n       (rst_n),
    .mac_valid   (mac_valid),
    .mac_data    (mac_data),
    .mac_sof     (mac_sof),
    .mac_eof     (mac_eof),
    .mac_bytes   (mac_bytes),
    .mac_fcs_ok  (mac_fcs_ok),
    .mac_len_ok  (mac_len_ok),
    .mac_dec_err (mac_dec_err),
    .mac_length  (mac_length),
    .prio_ring   (prio_ring),
    .fr_valid    (fr_valid),
    .fr_data     (fr_data),
    .fr_ctl      (fr_ctl)
  );

  // ---------------------------------------------------------------------------
  // Reference CRC-32
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Block stream and expected frames
  // ---------------------------------------------------------------------------
  blk_kind_e   blk_kind  [$];
  logic [2:0]  blk_bytes [$];
  logic [63:0] blk_data  [$];
  bit          blk_flush [$];     // flush acts before this block
  int          blk_cycle [int];   // cycle in which the block was presented
  int          blk_gap [int];     // empty cycles before the pair at this block
  int          flush_cycle [int];

  logic [7:0]  exp_byte   [$];    // bytes of every expected frame in order
  int          exp_start  [$];    // first index into exp_byte
  int          exp_len    [$];
  bit          exp_err    [$];
  int          exp_last   [$];    // block holding the last byte
  int          exp_close  [$];    // block that ends the frame
  bit          exp_flush  [$];    // ended by a flush before exp_close

  logic [7:0]  frame_bytes [$];
  int          frames_out = 0;
  int          errors = 0;
  int          cycle = 0;
  int          latency_checked = 0;
  int          latency_late = 0;
  int          fcs_good_frames = 0;
  int          end_start_cycles = 0;
  int          closed_early = 0;
  int          flush_padded = 0;
  int          back_to_back = 0;
  int          last_eof_cycle = -10;
  int          empty_runts = 0;
  int          empty_errors = 0;
  int          restarts = 0;

  // Start block whose frame has no data block and waits for its next block
  bit          empty_open = 1'b0;

  // A frame with no data block ends at the block after its start. A
  // terminate 0x87 there gives a runt of 0 bytes and any other block but a
  // start a decode error of 0 bytes, while a start restarts the frame.
  task automatic push_block(blk_kind_e kind, logic [2:0] count, logic [63:0] data, bit flush);
    if (empty_open && kind != BLK_START && !flush) begin
      exp_start.push_back(exp_byte.size());
      exp_len.push_back(0);
      exp_err.push_back(!(kind == BLK_TERM && count == 3'd0));
      exp_flush.push_back(1'b0);
      exp_last.push_back(blk_kind.size());
      exp_close.push_back(blk_kind.size());
    end
    restarts += int'(empty_open && kind == BLK_START);
    empty_open = 1'b0;
    blk_kind.push_back(kind);
    blk_bytes.push_back(count);
    blk_data.push_back(data);
    blk_flush.push_back(flush);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Frame bytes with FCS, optionally tagged and with a corrupted FCS
  task automatic make_frame(int length, bit tagged_frame, logic [2:0] pcp, bit bad_fcs);
    logic [31:0] crc;
    int          flip;
    frame_bytes.delete();
    for (int i = 0; i < length; i++) begin
      frame_bytes.push_back(8'($urandom()));
    end
    if (tagged_frame && length >= 16) begin
      frame_bytes[12] = 8'h81;
      frame_bytes[13] = 8'h00;
      frame_bytes[14] = {pcp, frame_bytes[14][4:0]};
    end
    if (length >= 4) begin
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < length - 4; i++) begin
        crc = crc_byte(crc, frame_bytes[i]);
      end
      crc = ~crc;
      for (int i = 0; i < 4; i++) begin
        frame_bytes[length - 4 + i] = crc[8*i +: 8];
      end
      if (bad_fcs) begin
        flip = length - 1 - ($urandom() % 4);
        frame_bytes[flip] = frame_bytes[flip] ^ 8'(1 << ($urandom() % 8));
      end
    end
  endtask

  // Place the start block in block 0 (aligned = 0) or block 1 (aligned = 1)
  task automatic align_start(bit aligned);
    if ((blk_kind.size() % 2) != (aligned ? 1 : 0)) begin
      push_block(BLK_IDLE, 3'd0, random_word(), 1'b0);
    end
  endtask

  // Frame stream: close 0 terminate, 1 error block, 2 next start, 3 flush
  // after data_blocks blocks (ignored for close 0)
  task automatic add_frame(int length, bit aligned, bit tagged_frame, bit bad_fcs,
                           int close, int data_blocks, int idles_after);
    int          blocks;
    int          delivered;
    int          first;
    logic [63:0] word;

    make_frame(length, tagged_frame, 3'($urandom()), bad_fcs);
    align_start(aligned);
    push_block(BLK_START, 3'd0, 64'hD555_5555_5555_55FB, 1'b0);

    blocks = (close == 0) ? (length / 8) : data_blocks;
    if (close == 3 && ((blk_kind.size() + blocks) % 2) != 0) begin
      blocks = blocks + 1;
    end
    delivered = (close == 0) ? length : 8 * blocks;

    for (int b = 0; b < blocks; b++) begin
      for (int i = 0; i < 8; i++) begin
        word[8*i +: 8] = frame_bytes[8*b + i];
      end
      push_block(BLK_DATA, 3'd0, word, 1'b0);
    end

    // A frame closed by the next start with no data block waits for the
    // block that follows (push_block), and one flushed after its start
    // block has no word to end it
    if (delivered > 0 || close == 0 || close == 1) begin
      first = exp_byte.size();
      for (int i = 0; i < delivered; i++) begin
        exp_byte.push_back(frame_bytes[i]);
      end
      exp_start.push_back(first);
      exp_len.push_back(delivered);
      exp_err.push_back(close != 0);
      exp_flush.push_back(close == 3);
    end

    case (close)
      0: begin
        word = random_word();
        for (int i = 0; i < length % 8; i++) begin
          word[8*i +: 8] = frame_bytes[8*blocks + i];
        end
        exp_last.push_back((length % 8 == 0 && length > 0) ? blk_kind.size() - 1 : blk_kind.size());
        exp_close.push_back(blk_kind.size());
        push_block(BLK_TERM, 3'(length % 8), word, 1'b0);
      end
      1: begin
        exp_last.push_back((delivered > 0) ? blk_kind.size() - 1 : blk_kind.size());
        exp_close.push_back(blk_kind.size());
        push_block(BLK_ERROR, 3'd0, random_word(), 1'b0);
      end
      2: begin
        // The next frame's start block ends this one
        if (delivered > 0) begin
          exp_last.push_back(blk_kind.size() - 1);
          exp_close.push_back(blk_kind.size());
        end
        else begin
          empty_open = 1'b1;
        end
      end
      default: begin
        if (delivered > 0) begin
          exp_last.push_back(blk_kind.size() - 1);
          exp_close.push_back(blk_kind.size());
        end
        push_block(BLK_IDLE, 3'd0, random_word(), 1'b1);
        push_block(BLK_IDLE, 3'd0, random_word(), 1'b0);
      end
    endcase

    if (close != 2) begin
      for (int i = 0; i < idles_after; i++) begin
        push_block(BLK_IDLE, 3'd0, random_word(), 1'b0);
      end
    end
  endtask

  // Frame whose closing block comes after gap empty cycles
  task automatic add_gap_frame(int length, bit aligned, int close, int gap);
    add_frame(length, aligned, 1'b0, 1'b0, close, length / 8, 0);
    blk_gap[exp_close[exp_close.size() - 1]] = gap;
  endtask

  // ---------------------------------------------------------------------------
  // Driver: two blocks a cycle, optional bubbles
  // ---------------------------------------------------------------------------
  int bubble_percent = 0;
  int lone_flush_percent = 0;
  int next_block = 0;
  bit driving_done = 1'b0;
  bit drive_open = 1'b0;

  // End flags as deskew gives them: the frame is open after block 1 and the
  // next block neither carries data nor is a terminate with data. A flush
  // before the next block hides it, as the look-ahead then saw the old stream.
  function automatic logic [1:0] pair_end(int index, bit open_after);
    blk_kind_e  kind;
    logic [2:0] count;
    if (!open_after || blk_flush[index]) begin
      return 2'd0;
    end
    kind  = blk_kind[index];
    count = blk_bytes[index];
    if (kind == BLK_DATA || (kind == BLK_TERM && count != 3'd0)) begin
      return 2'd0;
    end
    return {kind != BLK_TERM, 1'b1};
  endfunction

  task automatic drive_stream();
    int stop;
    stop = blk_kind.size();
    while (next_block < stop) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_flush = 1'b0;
      in_end   = 2'd0;
      if (blk_gap.exists(next_block) && blk_gap[next_block] > 0) begin
        blk_gap[next_block]--;
        continue;
      end
      if (blk_flush[next_block] && ($urandom() % 100) < lone_flush_percent) begin
        in_flush = 1'b1;
        flush_cycle[next_block] = cycle + 1;
        blk_flush[next_block] = 1'b0;
        drive_open = 1'b0;
        continue;
      end
      if (!blk_flush[next_block] && ($urandom() % 100) < bubble_percent) begin
        continue;
      end
      while (next_block + 2 >= blk_kind.size()) begin
        push_block(BLK_IDLE, 3'd0, '0, 1'b0);
      end
      if (blk_flush[next_block]) begin
        in_flush = 1'b1;
        flush_cycle[next_block] = cycle + 1;
        drive_open = 1'b0;
      end
      in_valid = 1'b1;
      for (int k = 0; k < 2; k++) begin
        in_ctl[k].kind       = blk_kind[next_block + k];
        in_ctl[k].term_bytes = blk_bytes[next_block + k];
        in_data[64*k +: 64]  = blk_data[next_block + k];
        blk_cycle[next_block + k] = cycle + 1;
        drive_open = (in_ctl[k].kind == BLK_START) || (drive_open && in_ctl[k].kind == BLK_DATA);
      end
      // A start in block 1 leaves its frame open into the next pair
      in_end = pair_end(next_block + 2, drive_open && in_ctl[1].kind != BLK_START);
      if (in_ctl[0].kind == BLK_TERM && in_ctl[1].kind == BLK_START) begin
        end_start_cycles++;
      end
      next_block = next_block + 2;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_flush = 1'b0;
    in_end   = 2'd0;
  endtask

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  logic [7:0] got [$];
  bit         in_output_frame = 1'b0;

  task automatic check_frame(int eof_cycle);
    int          index;
    int          start;
    int          length;
    logic [31:0] crc;
    bit          fcs_good;
    int          close_cycle;
    int          expected_cycle;
    int          reported;
    bit          padded;

    padded = 0;

    index = frames_out;
    if (index >= exp_len.size()) begin
      $display("ERROR: unexpected frame %0d", index);
      errors++;
      return;
    end
    start  = exp_start[index];
    length = exp_len[index];

    // A flush after the frame's last word has gone ends it with eight zero bytes
    if (exp_flush[index] && got.size() == length + 8) begin
      for (int i = length; i < length + 8; i++) begin
        if (got[i] !== 8'd0) begin
          $display("ERROR: frame %0d flush word byte %0d is %02x", index, i, got[i]);
          errors++;
          break;
        end
      end
      void'(got.pop_back());
      repeat (7) void'(got.pop_back());
      flush_padded++;
      padded = 1;
    end

    if (got.size() != length) begin
      $display("ERROR: frame %0d has %0d bytes, expected %0d", index, got.size(), length);
      errors++;
    end
    for (int i = 0; i < length && i < got.size(); i++) begin
      if (got[i] !== exp_byte[start + i]) begin
        $display("ERROR: frame %0d byte %0d is %02x, expected %02x", index, i, got[i], exp_byte[start + i]);
        errors++;
        break;
      end
    end

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc_byte(crc, exp_byte[start + i]);
    end
    fcs_good = (crc == 32'hDEBB_20E3);
    fcs_good_frames += int'(fcs_good);
    // The added word's bytes are outside the CRC, so only dec_err counts there
    if (!padded && fr_ctl.fcs_ok !== fcs_good) begin
      $display("ERROR: frame %0d fcs_ok %0b, expected %0b", index, fr_ctl.fcs_ok, fcs_good);
      errors++;
    end
    if (fr_ctl.dec_err !== exp_err[index]) begin
      $display("ERROR: frame %0d dec_err %0b, expected %0b", index, fr_ctl.dec_err, exp_err[index]);
      errors++;
    end
    reported = padded ? length + 8 : length;
    if (fr_ctl.len_ok !== (reported >= 64 && reported <= 2048)) begin
      $display("ERROR: frame %0d len_ok %0b for %0d bytes", index, fr_ctl.len_ok, reported);
      errors++;
    end
    if (int'(fr_ctl.length) != ((reported >= 16376) ? 16383 : reported)) begin
      $display("ERROR: frame %0d length %0d, expected %0d", index, fr_ctl.length, reported);
      errors++;
    end

    // Latency from the block holding the last byte. Only a flush may close a
    // frame late: every other end is known with the last data block.
    expected_cycle = blk_cycle[exp_last[index]] + 2;
    if (exp_flush[index]) begin
      close_cycle = flush_cycle[exp_close[index]];
      if (close_cycle + 1 > expected_cycle) begin
        expected_cycle = close_cycle + 1;
        latency_late++;
      end
    end
    else if (!blk_cycle.exists(exp_close[index]) || blk_cycle[exp_close[index]] > blk_cycle[exp_last[index]] + 1) begin
      closed_early++;
    end
    if (eof_cycle != expected_cycle) begin
      $display("ERROR: frame %0d (%0d bytes) eof in cycle %0d, expected %0d", index, length, eof_cycle, expected_cycle);
      errors++;
    end
    latency_checked++;
    if (length == 0) begin
      empty_errors += int'(exp_err[index]);
      empty_runts  += int'(!exp_err[index]);
    end
    frames_out++;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && fr_valid) begin
      if (fr_ctl.sof) begin
        if (last_eof_cycle == cycle - 1) begin
          back_to_back++;
        end
        if (in_output_frame) begin
          $display("ERROR: start of frame %0d inside a frame", frames_out);
          errors++;
        end
        got.delete();
        in_output_frame = 1'b1;
        // Header check against the expected bytes
        if (frames_out < exp_len.size()) begin
          logic [7:0] b12;
          logic [7:0] b13;
          logic [7:0] b14;
          bit         tag;
          logic [2:0] pcp;
          b12 = (exp_len[frames_out] > 12) ? exp_byte[exp_start[frames_out] + 12] : 8'd0;
          b13 = (exp_len[frames_out] > 13) ? exp_byte[exp_start[frames_out] + 13] : 8'd0;
          b14 = (exp_len[frames_out] > 14) ? exp_byte[exp_start[frames_out] + 14] : 8'd0;
          tag = (b12 == 8'h81) && (b13 == 8'h00);
          pcp = tag ? b14[7:5] : 3'd0;
          if (fr_ctl.vlan_tagged !== tag || fr_ctl.pcp !== pcp || fr_ctl.ring !== prio_ring[pcp]) begin
            $display("ERROR: frame %0d tag %0b pcp %0d ring %0d, expected %0b %0d %0d", frames_out,
                     fr_ctl.vlan_tagged, fr_ctl.pcp, fr_ctl.ring, tag, pcp, prio_ring[pcp]);
            errors++;
          end
        end
      end
      if (!in_output_frame) begin
        $display("ERROR: word outside a frame");
        errors++;
      end
      if (!fr_ctl.eof && fr_ctl.bytes != 5'd16) begin
        $display("ERROR: frame %0d middle word with %0d bytes", frames_out, fr_ctl.bytes);
        errors++;
      end
      // Only the single word of a frame with no data byte is empty
      if ((fr_ctl.bytes == 5'd0 && !(fr_ctl.sof && fr_ctl.eof)) || fr_ctl.bytes > 5'd16) begin
        $display("ERROR: frame %0d word with %0d bytes", frames_out, fr_ctl.bytes);
        errors++;
      end
      for (int i = 0; i < 16; i++) begin
        if (i < int'(fr_ctl.bytes)) begin
          got.push_back(fr_data[8*i +: 8]);
        end
        else if (fr_data[8*i +: 8] != 8'd0) begin
          $display("ERROR: frame %0d byte %0d past the end is not zero", frames_out, i);
          errors++;
          break;
        end
      end
      if (fr_ctl.eof) begin
        last_eof_cycle = cycle;
        check_frame(cycle);
        in_output_frame = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  task automatic add_random_frames(int count, int max_length);
    int length;
    int close;
    int pick;
    for (int f = 0; f < count; f++) begin
      pick = $urandom() % 100;
      if (pick < 60) begin
        length = 64 + ($urandom() % (max_length - 63));
      end
      else if (pick < 80) begin
        length = 64 + ($urandom() % 48);
      end
      else begin
        length = 1 + ($urandom() % 80);
      end
      pick = $urandom() % 100;
      close = (pick < 80) ? 0 : (pick < 87) ? 1 : (pick < 94) ? 2 : 3;
      add_frame(length, bit'($urandom()), bit'($urandom()), ($urandom() % 3) == 0, close,
                $urandom() % (length / 8 + 1), $urandom() % 3);
    end
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    for (int p = 0; p < 8; p++) begin
      prio_ring[p] = 5'($urandom());
    end

    // Directed: every length 64..2,048 class at both alignments, good and bad
    for (int length = 64; length <= 96; length++) begin
      add_frame(length, 1'b0, 1'b1, 1'b0, 0, 0, 0);
      add_frame(length, 1'b1, 1'b1, 1'b1, 0, 0, 1);
    end
    add_frame(2048, 1'b0, 1'b0, 1'b0, 0, 0, 2);
    add_frame(2048, 1'b1, 1'b0, 1'b1, 0, 0, 2);
    add_frame(2049, 1'b0, 1'b1, 1'b0, 0, 0, 2);
    add_frame(2049, 1'b1, 1'b1, 1'b0, 0, 0, 2);
    add_frame(1518, 1'b1, 1'b0, 1'b0, 0, 0, 2);
    add_frame(2047, 1'b0, 1'b0, 1'b0, 0, 0, 0);

    // Frame ends in block 0 and the next starts in block 1 of the same cycle
    for (int length = 64; length <= 80; length++) begin
      add_frame(length, 1'b1, 1'b0, 1'b0, 0, 0, 0);
    end
    for (int length = 65; length <= 79; length += 2) begin
      add_frame(length, 1'b0, 1'b0, 1'b1, 0, 0, 0);
    end

    // Runts and tiny frames, including ones with no data byte
    for (int length = 0; length < 64; length++) begin
      add_frame(length, bit'(length % 2), 1'b0, 1'b0, 0, 0, length % 3);
    end

    // No data block after the start: terminate 0x87, error block, a start
    // at once, and a start after an idle, at both pair phases
    for (int phase = 0; phase < 2; phase++) begin
      add_frame(0, bit'(phase), 1'b0, 1'b0, 0, 0, 1);
      add_frame(200, bit'(phase), 1'b1, 1'b0, 1, 0, 1);
      add_frame(200, bit'(phase), 1'b1, 1'b0, 2, 0, 0);
      add_frame(100, bit'(1 - phase), 1'b1, 1'b0, 0, 0, 0);
      add_frame(200, bit'(phase), 1'b1, 1'b0, 2, 0, 0);
      add_frame(100, bit'(phase), 1'b1, 1'b0, 0, 0, 1);
    end

    // Decode errors, start inside a frame, flush
    for (int blocks = 0; blocks < 12; blocks++) begin
      add_frame(200, bit'(blocks % 2), 1'b1, 1'b0, 1, blocks, 1);
      add_frame(200, bit'(blocks % 2), 1'b1, 1'b0, 2, blocks, 0);
      add_frame(200, bit'(blocks % 2), 1'b1, 1'b0, 3, blocks, 1);
    end

    // Data ending on block 1, then a terminate or an error block after a gap
    for (int gap = 1; gap <= 8; gap++) begin
      add_gap_frame(64 + 16 * (gap % 3), 1'b1, 0, gap);
      add_gap_frame(72 + 16 * (gap % 3), 1'b0, 0, gap);
      add_gap_frame(96, 1'b1, 1, gap);
      add_gap_frame(88, 1'b0, 1, gap);
      add_gap_frame(128, 1'b1, 2, gap);
      add_gap_frame(8, 1'b0, 0, gap);
      add_gap_frame(16, 1'b1, 1, gap);
      add_gap_frame(112, 1'b1, 3, gap);
      add_gap_frame(104, 1'b0, 3, gap);
    end

    // Saturating length
    add_frame(16500, 1'b0, 1'b0, 1'b0, 0, 0, 1);
    add_frame(16379, 1'b1, 1'b0, 1'b0, 0, 0, 1);

    // Random mix
    add_random_frames(300, 2048);
    push_block(BLK_IDLE, 3'd0, '0, 1'b0);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    drive_stream();

    // Random mix with bubbles and lone flushes
    bubble_percent = 25;
    lone_flush_percent = 50;
    add_random_frames(300, 700);
    push_block(BLK_IDLE, 3'd0, '0, 1'b0);
    drive_stream();
    repeat (20) @(negedge clk);

    if (frames_out != exp_len.size()) begin
      $display("ERROR: %0d frames out, expected %0d", frames_out, exp_len.size());
      for (int i = frames_out; i < exp_len.size(); i++) begin
        $display("  missing frame %0d: %0d bytes, error %0b, close block %0d of %0d", i, exp_len[i],
                 exp_err[i], exp_close[i], blk_kind.size());
      end
      errors++;
    end
    $display("frames %0d, good FCS %0d, latency checked %0d (%0d closed late by a bubble)", frames_out,
             fcs_good_frames, latency_checked, latency_late);
    $display("end and start in one cycle %0d, end and start in consecutive output cycles %0d",
             end_start_cycles, back_to_back);
    $display("closed before a late closing block %0d, flush ends with an added word %0d",
             closed_early, flush_padded);
    if (closed_early < 40) begin
      $display("ERROR: too few frames closed by the end flags");
      errors++;
    end
    $display("frames of no data block: runts %0d, decode errors %0d, restarted by a start %0d",
             empty_runts, empty_errors, restarts);
    if (end_start_cycles == 0 || back_to_back == 0 || empty_runts == 0 || empty_errors == 0 || restarts == 0) begin
      $display("ERROR: frame boundary cases not reached");
      errors++;
    end
    if (fcs_good_frames < frames_out / 3) begin
      $display("ERROR: too few good frames, reference CRC suspect");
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

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
