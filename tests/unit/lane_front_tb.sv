// =============================================================================
// lane_front_tb.sv : lane front end and block decoder unit testbench
// =============================================================================

module lane_front_tb;

  import epb_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int  BLOCKS       = 1500;
  localparam int  WORDS        = ((BLOCKS - 2) * 66 * 5) / 64;
  localparam real RX_PERIOD    = 2482.44;
  localparam real CORE_PERIOD  = 1000.0;
  localparam int  LOSS_STREAM  = 2;
  localparam int  LOSS_FIRST   = 1000;
  localparam int  ERROR_STREAM = 3;
  localparam int  HOLD_STREAM  = 4;
  localparam int  HOLD_FIRST   = 800;

  // Decoder flushes: the pair ending with this block of stream 0 comes with a
  // flush, or after a flush alone; both pairs are idles after a started frame.
  localparam int  FLUSH_WITH_PAIR = 903;
  localparam int  FLUSH_ALONE     = 1103;

  int  seed;
  int  ppm;
  int  gaps;
  int  corrupt;
  int  reset_run;
  real rx_half;
  real core_half;
  int  errors;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic rx_clk;
  logic core_clk;
  logic rx_rst_n;
  logic core_rst_n;
  logic lane_reset;
  int   words_sent;
  int   rotation;

  initial begin
    // Options: seed, ppm (lane clock fast and core clock slow by this much),
    // gaps (idle lane cycles), reset (a lane reset in mid-run), corrupt (one
  // wrong expected bit, to see a failure)
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ppm=%d", ppm)) begin
      ppm = 0;
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if (!$value$plusargs("reset=%d", reset_run)) begin
      reset_run = 0;
    end
    void'($urandom(seed));
    rx_half   = RX_PERIOD * (1.0 - ppm * 1.0e-6) / 2.0;
    core_half = CORE_PERIOD * (1.0 + ppm * 1.0e-6) / 2.0;
    $display("seed %0d ppm %0d gaps %0d reset %0d corrupt %0d", seed, ppm, gaps, reset_run, corrupt);
  end

  initial begin
    rx_clk = 1'b0;
    #100;
    forever #(rx_half) rx_clk = ~rx_clk;
  end

  initial begin
    core_clk = 1'b0;
    #137;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    rx_rst_n   = 1'b0;
    core_rst_n = 1'b0;
    #50000;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    #3000;
    @(posedge rx_clk);
    rx_rst_n = 1'b1;
  end

  // Lane reset in mid-run: both sides of the lane, as the reset synchronizers
  // derive them. The transmitter goes on and the lane counts bits from 0 again,
  // so stream s then carries transmitted stream (s + 64 w) mod 5, w being the
  // first word taken after the reset.
  initial begin
    lane_reset = 1'b0;
    rotation   = 0;
    if (reset_run != 0) begin
      wait (words_sent >= WORDS / 2);
      @(posedge rx_clk);
      lane_reset = 1'b1;
      #200000;
      @(posedge rx_clk);
      #500;
      lane_reset = 1'b0;
      rotation   = (4 * (rx_valid ? words_sent - 1 : words_sent)) % 5;
    end
  end

  // Watchdog
  initial begin
    #(real'(WORDS) * RX_PERIOD * 1.5 + 200000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Devices under test
  // ---------------------------------------------------------------------------
  logic [63:0]      rx_data;
  logic             rx_valid;
  logic [4:0]       blk_valid;
  logic [4:0][65:0] blk_data;
  logic [4:0]       blk_lock;

  epb_lane_front dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n & ~lane_reset),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n & ~lane_reset),
    .blk_valid  (blk_valid),
    .blk_data   (blk_data),
    .blk_lock   (blk_lock),
    .scan_en    (1'b0)
  );

  logic             dec_in_valid;
  logic [1:0][65:0] dec_in_block;
  logic             dec_in_flush;
  logic [1:0]       dec_in_end;
  logic             dec_out_valid;
  logic [127:0]     dec_out_data;
  blk_ctl_t [1:0]   dec_out_ctl;
  logic [1:0]       dec_out_end;
  logic             dec_out_flush;

  epb_rx_decode dut_decode (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (dec_in_valid),
    .in_block  (dec_in_block),
    .in_flush  (dec_in_flush),
    .in_end    (dec_in_end),
    .out_valid (dec_out_valid),
    .out_data  (dec_out_data),
    .out_ctl   (dec_out_ctl),
    .out_end   (dec_out_end),
    .out_flush (dec_out_flush)
  );

  // ---------------------------------------------------------------------------
  // Transmit model: frames, reference scrambler, five PCS lanes
  // ---------------------------------------------------------------------------
  logic [65:0] tx_block    [5][BLOCKS];
  int          offset      [5];

  function automatic logic [7:0] term_type(input int n);
    case (n)
      0:       return 8'h87;
      1:       return 8'h99;
      2:       return 8'hAA;
      3:       return 8'hB4;
      4:       return 8'hCC;
      5:       return 8'hD2;
      6:       return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  task automatic generate_stream(input int s);
    logic [57:0] history;
    logic [63:0] payload;
    logic [63:0] scrambled;
    logic [1:0]  sync;
    logic        bit_out;
    int          state;
    int          left;
    int          n;

    history = 58'({$urandom, $urandom});
    state   = 0;
    left    = 0;
    for (int j = 0; j < BLOCKS; j++) begin
      sync = 2'b01;

      // Block content
      if (state == 0) begin
        payload = ($urandom_range(7) == 0) ? 64'h4B : 64'h1E;
        if (left == 0) begin
          state = 1;
        end
        else begin
          left--;
        end
      end
      else if (state == 1) begin
        payload = {8'hD5, {6{8'h55}}, 8'h78};
        state   = 2;
        left    = $urandom_range(6);
      end
      else if (left > 0) begin
        sync    = 2'b10;
        payload = {$urandom, $urandom};
        left--;
        if ($urandom_range(40) == 0) begin
          sync    = 2'b01;
          payload = ($urandom_range(1) == 0) ? 64'h1E : 64'h2D;
        end
      end
      else begin
        n       = $urandom_range(7);
        payload = {$urandom, $urandom};
        payload = payload & ((64'd1 << (8 * n + 8)) - 64'd1);
        payload = {payload[63:8], term_type(n)};
        state   = 0;
        left    = $urandom_range(2);
      end

      // Frames cut by a flush on the decoder lane
      if (s == 0 && (j == FLUSH_WITH_PAIR - 3 || j == FLUSH_ALONE - 3)) begin
        sync    = 2'b01;
        payload = {8'hD5, {6{8'h55}}, 8'h78};
      end
      if (s == 0 && (j == FLUSH_WITH_PAIR - 2 || j == FLUSH_ALONE - 2)) begin
        sync    = 2'b10;
        payload = {$urandom, $urandom};
      end
      if (s == 0 && (j == FLUSH_WITH_PAIR - 1 || j == FLUSH_WITH_PAIR || j == FLUSH_ALONE - 1 ||
                     j == FLUSH_ALONE)) begin
        sync    = 2'b01;
        payload = 64'h1E;
      end

      // Reference scrambler, payload bit 0 first
      for (int i = 0; i < 64; i++) begin
        bit_out      = payload[i] ^ history[38] ^ history[57];
        scrambled[i] = bit_out;
        history      = {history[56:0], bit_out};
      end
      tx_block[s][j] = {scrambled, sync};
    end

    // Sync header errors: two alone, 15 that keep lock, 32 that lose it
    // The two runs of 15 lie half a window apart, so one of them falls in a
    // single lock window whatever the lock time.
    if (s == ERROR_STREAM) begin
      tx_block[s][700][1:0] = 2'b00;
      tx_block[s][705][1:0] = 2'b11;
    end
    if (s == HOLD_STREAM) begin
      for (int j = 0; j < 15; j++) begin
        tx_block[s][HOLD_FIRST + j][1:0]       = 2'b00;
        tx_block[s][HOLD_FIRST + 416 + j][1:0] = 2'b00;
      end
    end
    if (s == LOSS_STREAM) begin
      for (int j = LOSS_FIRST; j < LOSS_FIRST + 32; j++) begin
        tx_block[s][j][1:0] = 2'b11;
      end
    end
  endtask

  function automatic logic lane_bit(input longint k);
    int     s;
    longint index;
    int     block;
    int     position;

    s        = int'(k % 5);
    index    = longint'(offset[s]) + k / 5;
    block    = int'(index / 66);
    position = int'(index % 66);
    if (block >= BLOCKS) begin
      return 1'b0;
    end
    return tx_block[s][block][position];
  endfunction

  initial begin
    #1;
    for (int s = 0; s < 5; s++) begin
      offset[s] = $urandom_range(65);
      generate_stream(s);
    end
    $display("bit offsets %0d %0d %0d %0d %0d", offset[0], offset[1], offset[2], offset[3], offset[4]);
  end

  // Lane driver
  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_valid   <= 1'b0;
      rx_data    <= '0;
      words_sent <= 0;
    end
    else if (words_sent < WORDS && (gaps == 0 || $urandom_range(19) != 0)) begin
      for (int j = 0; j < 64; j++) begin
        rx_data[j] <= lane_bit(64 * longint'(words_sent) + longint'(j));
      end
      rx_valid   <= 1'b1;
      words_sent <= words_sent + 1;
    end
    else begin
      rx_valid <= 1'b0;
      rx_data  <= {$urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Block checker
  // ---------------------------------------------------------------------------
  logic        synced      [5];
  int          source      [5];
  int          next_index  [5];
  int          delivered   [5];
  int          lock_losses [5];
  logic [4:0]  lock_before;

  initial begin
    for (int s = 0; s < 5; s++) begin
      synced[s]      = 1'b0;
      source[s]      = s;
      next_index[s]  = 0;
      delivered[s]   = 0;
      lock_losses[s] = 0;
    end
    lock_before = '0;
    errors      = 0;
  end

  function automatic int find_block(input int s, input logic [65:0] value);
    for (int j = 0; j < BLOCKS; j++) begin
      if (tx_block[s][j] == value) begin
        return j;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference decoder
  // ---------------------------------------------------------------------------
  logic ref_frame;

  task automatic ref_decode(input logic [65:0] blk, output blk_kind_e kind, output logic [2:0] count,
                            output logic [63:0] data);
    logic [7:0] block_type;

    block_type = blk[9:2];
    kind       = BLK_ERROR;
    count      = 3'd0;
    data       = blk[65:2];
    if (blk[1:0] == 2'b10) begin
      kind = BLK_DATA;
    end
    else if (blk[1:0] == 2'b01) begin
      if (block_type == 8'h78) begin
        kind = BLK_START;
      end
      else if (block_type == 8'h1E || block_type == 8'h4B) begin
        kind = ref_frame ? BLK_ERROR : BLK_IDLE;
      end
      else begin
        for (int n = 0; n < 8; n++) begin
          if (block_type == term_type(n)) begin
            kind  = BLK_TERM;
            count = 3'(n);
            data  = {8'h00, blk[65:10]};
          end
        end
      end
    end
    ref_frame = (kind == BLK_START) | (ref_frame & (kind == BLK_DATA));
  endtask

  // Decoder feed from stream 0
  logic [127:0] expect_data [$];
  blk_ctl_t     expect_ctl0 [$];
  blk_ctl_t     expect_ctl1 [$];
  logic         expect_check [$];
  logic [1:0]   expect_end [$];
  logic [65:0]  pair_low;
  logic         pair_low_valid;
  int           pairs_fed;
  int           pairs_checked;
  int           terms_checked;
  logic         flush_sent;
  logic         flush_request;
  logic [57:0]  ref_state;

  initial begin
    pairs_fed     = 0;
    pairs_checked = 0;
    terms_checked = 0;
    ref_frame     = 1'b0;
    flush_request = 1'b0;
    ref_state     = '0;
  end

  // Reference descrambler, restarted with the decoder on every flush
  function automatic logic [65:0] descramble(input logic [65:0] block);
    logic [65:0] plain;
    plain[1:0] = block[1:0];
    for (int i = 2; i < 66; i++) begin
      plain[i]  = block[i] ^ ref_state[19] ^ ref_state[0];
      ref_state = {block[i], ref_state[57:1]};
    end
    return plain;
  endfunction

  task automatic feed_pair(input int index_high);
    blk_ctl_t    ctl [2];
    logic [63:0] data [2];
    blk_kind_e   kind;
    logic [2:0]  count;
    logic [65:0] plain;

    logic        flush;
    logic [1:0]  end_flags;

    // The flush with the second pair clears the frame state left by the first
    flush = (pairs_fed == 1) || (index_high == FLUSH_WITH_PAIR);
    if (flush) begin
      ref_frame = 1'b0;
      ref_state = '0;
    end
    if (index_high == FLUSH_ALONE - 2) begin
      flush_request = 1'b1;
    end
    for (int b = 0; b < 2; b++) begin
      plain = descramble(tx_block[source[0]][index_high - 1 + b]);
      if (corrupt != 0 && pairs_fed == 40 && b == 1) begin
        plain[20] = ~plain[20];
      end
      ref_decode(plain, kind, count, data[b]);
      ctl[b].kind       = kind;
      ctl[b].term_bytes = count;
    end
    expect_data.push_back({data[1], data[0]});
    expect_ctl0.push_back(ctl[0]);
    expect_ctl1.push_back(ctl[1]);
    expect_check.push_back(pairs_fed > 0);
    end_flags = 2'($urandom);
    expect_end.push_back(end_flags);
    dec_in_end   <= end_flags;
    dec_in_valid <= 1'b1;
    dec_in_block <= {blk_data[0], pair_low};
    dec_in_flush <= flush;
    pairs_fed++;
  endtask

  // Data bytes that the decoder must deliver
  function automatic logic [63:0] byte_mask(input blk_ctl_t ctl);
    case (ctl.kind)
      BLK_DATA: return '1;
      BLK_TERM: return (64'd1 << (8 * ctl.term_bytes)) - 64'd1;
      default:  return '0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    dec_in_valid <= 1'b0;
    dec_in_flush <= 1'b0;
    dec_in_end   <= 2'd0;
    flush_sent   <= dec_in_flush;

    // Flush without a pair
    if (flush_request) begin
      dec_in_flush <= 1'b1;
      ref_frame     = 1'b0;
      ref_state     = '0;
      flush_request = 1'b0;
    end

    for (int s = 0; s < 5; s++) begin
      if (lock_before[s] && !blk_lock[s]) begin
        lock_losses[s]++;
        synced[s] = 1'b0;
      end
      if (blk_valid[s] && !blk_lock[s]) begin
        $display("ERROR stream %0d: block valid without lock", s);
        errors++;
      end
      if (blk_valid[s]) begin
        if (!synced[s]) begin
          for (int t = 0; t < 5 && !synced[s]; t++) begin
            next_index[s] = find_block(t, blk_data[s]);
            if (next_index[s] >= 0) begin
              $display("stream %0d locked at block %0d of stream %0d, time %0t", s, next_index[s], t, $time);
              source[s] = t;
              synced[s] = 1'b1;
            end
          end
          if (!synced[s]) begin
            $display("ERROR stream %0d: first block after lock not in any stream", s);
            errors++;
          end
          else if (source[s] != (s + rotation) % 5) begin
            $display("ERROR stream %0d carries stream %0d, expected %0d", s, source[s], (s + rotation) % 5);
            errors++;
          end
          if (s == 0) begin
            pairs_fed      = 0;
            pair_low_valid = 1'b0;
          end
        end
        else if (blk_data[s] != tx_block[source[s]][next_index[s]]) begin
          $display("ERROR stream %0d block %0d: got %h expected %h", s, next_index[s], blk_data[s],
                   tx_block[source[s]][next_index[s]]);
          errors++;
        end

        // Pairs of stream 0 blocks into the decoder
        if (s == 0 && synced[0]) begin
          if (next_index[0] % 2 == 0) begin
            pair_low       = blk_data[0];
            pair_low_valid = 1'b1;
          end
          else if (pair_low_valid) begin
            feed_pair(next_index[0]);
          end
        end
        next_index[s]++;
        delivered[s]++;
      end
    end
    lock_before <= blk_lock;

    // Decoder output check
    if (dec_out_flush != flush_sent) begin
      $display("ERROR decoder flush output %b expected %b", dec_out_flush, flush_sent);
      errors++;
    end
    if (!dec_out_valid && dec_out_end != 2'd0) begin
      $display("ERROR decoder end flags %b without a pair", dec_out_end);
      errors++;
    end
    if (dec_out_valid) begin
      if (expect_end.size() != 0 && dec_out_end != expect_end.pop_front()) begin
        $display("ERROR decoder pair %0d: end flags %b differ", pairs_checked, dec_out_end);
        errors++;
      end
      if (expect_data.size() == 0) begin
        $display("ERROR decoder output without input");
        errors++;
      end
      else begin
        logic [127:0] want;
        blk_ctl_t     want0;
        blk_ctl_t     want1;
        logic [127:0] mask;

        want  = expect_data.pop_front();
        want0 = expect_ctl0.pop_front();
        want1 = expect_ctl1.pop_front();
        mask  = {byte_mask(want1), byte_mask(want0)};
        if (expect_check.pop_front()) begin
          if (dec_out_ctl[0] != want0 || dec_out_ctl[1] != want1 || ((dec_out_data ^ want) & mask) != '0) begin
            $display("ERROR decoder pair %0d: ctl %h %h data %h, expected ctl %h %h data %h", pairs_checked,
                     dec_out_ctl[1], dec_out_ctl[0], dec_out_data, want1, want0, want);
            errors++;
          end
          if (want0.kind == BLK_TERM || want1.kind == BLK_TERM) begin
            terms_checked++;
          end
          pairs_checked++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  initial begin
    int total_losses;

    total_losses = 0;
    wait (rx_rst_n);
    wait (words_sent == WORDS);
    #100000;
    for (int s = 0; s < 5; s++) begin
      $display("stream %0d: offset %0d, source %0d, %0d blocks, last %0d, lock %b, lock losses %0d", s,
               offset[s], source[s], delivered[s], next_index[s] - 1, blk_lock[s], lock_losses[s]);
      if (!blk_lock[s] || next_index[s] - 1 < BLOCKS - 4) begin
        $display("ERROR stream %0d: not locked or blocks missing at the end", s);
        errors++;
      end
      if (delivered[s] < BLOCKS / 2) begin
        $display("ERROR stream %0d: only %0d blocks", s, delivered[s]);
        errors++;
      end
      total_losses += lock_losses[s];
    end

    // One loss from the header errors, and one per stream from the lane reset
    if (total_losses != 1 + ((reset_run != 0) ? 5 : 0)) begin
      $display("ERROR %0d lock losses", total_losses);
      errors++;
    end
    $display("decoder: %0d pairs checked, %0d with a terminate", pairs_checked, terms_checked);
    if (pairs_checked < BLOCKS / 4 || terms_checked < 20) begin
      $display("ERROR decoder: too few pairs checked");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
