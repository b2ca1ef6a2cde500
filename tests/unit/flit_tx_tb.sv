// =============================================================================
// flit_tx_tb.sv : flit layer unit testbench with a link partner
// =============================================================================

`timescale 1ns / 1ps

module flit_tx_tb;

  import epb_pkg::*;

  localparam int TIMEOUT = 4096;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         tlp_valid = 1'b0;
  logic [127:0] tlp_data = '0;
  logic         tlp_sot = 1'b0;
  logic         tlp_eot = 1'b0;
  logic         tlp_mark = 1'b0;
  logic         tlp_ready;
  logic         replay_hold = 1'b0;
  logic         link_active;
  logic         replay_busy;
  logic [10:0]  window_free_words;
  logic [7:0]   credit_ph;
  logic [11:0]  credit_pd;
  logic         flit_open;
  logic [3:0]   slot_index;
  logic         lnk_up = 1'b1;
  logic         lnk_acknak_valid = 1'b0;
  logic         lnk_acknak_nak = 1'b0;
  logic [9:0]   lnk_acknak_seq = '0;
  logic         lnk_credit_valid = 1'b0;
  logic [7:0]   lnk_credit_ph = '0;
  logic [11:0]  lnk_credit_pd = '0;
  logic [127:0] flit_data;
  logic         flit_valid;
  logic         flit_sof;
  logic         flit_eof;
  logic         flit_link_reset;
  logic         mark_out;
  logic [15:0]  events;
  logic [3:0]   link_status;

  always #0.5 clk = ~clk;

  epb_flit_tx #(.REPLAY_TIMEOUT(TIMEOUT)) dut (.*);

  // ---------------------------------------------------------------------------
  // Checking functions
  // ---------------------------------------------------------------------------
  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Bit-serial CRC-64/XZ reference
  function automatic logic [63:0] crc_bytes(logic [63:0] state, logic [7:0] value);
    logic [63:0] next;
    next = state;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[0] ^ value[bit_index]) begin
        next = (next >> 1) ^ 64'hC96C_5795_D787_0F42;
      end
      else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  typedef logic [127:0] flit_t [16];

  function automatic logic [63:0] flit_crc(flit_t words);
    logic [63:0] state;
    state = '1;
    for (int word = 0; word < 15; word++) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        state = crc_bytes(state, words[word][8*byte_index +: 8]);
      end
    end
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      state = crc_bytes(state, words[15][8*byte_index +: 8]);
    end
    return ~state;
  endfunction

  // ---------------------------------------------------------------------------
  // Segmenter model: words wait in a queue, accepted in order
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [127:0] data;
    logic         sot;
    logic         eot;
    logic         mark;
  } tlp_word_t;

  tlp_word_t    send_queue [$];
  tlp_word_t    expect_queue [$];
  int           gap_percent = 0;
  int           accepted = 0;
  int           ready_refused = 0;    // words offered to a cut-through check and refused
  logic         cut_check = 1'b0;     // every offered word must be taken, trailers aside

  // Each word alone ends a TLP unless the caller clears eot
  task automatic queue_words(int count, logic eot = 1'b1);
    tlp_word_t word;
    for (int index = 0; index < count; index++) begin
      word.data = {$urandom, $urandom, $urandom, $urandom | 32'h0001_0000};
      word.sot  = 1'b0;
      word.eot  = eot;
      word.mark = 1'b0;
      send_queue.push_back(word);
    end
  endtask

  task automatic queue_header(int length);
    tlp_word_t word;
    word.data       = {$urandom, $urandom, $urandom, 32'h6000_0000};
    word.data[9:0]  = length[9:0];
    word.sot        = 1'b1;
    word.eot        = 1'b0;
    word.mark       = 1'b0;
    send_queue.push_back(word);
  endtask

  // Header and payload words, tlp_eot on the last
  task automatic queue_tlp(int payload_words);
    queue_header(payload_words * 4);
    queue_words(payload_words - 1, 1'b0);
    queue_words(1);
  endtask

  // ---------------------------------------------------------------------------
  // Link partner model
  // ---------------------------------------------------------------------------
  flit_t        first_sent [1024];
  logic         seen [1024];
  flit_t        current;
  int           word_count = 0;
  logic [9:0]   rx_expect = 10'd1;
  logic         rx_nak_sent = 1'b0;
  logic         auto_ack = 1'b1;
  int           corrupt_next = 0;
  int           flits_good = 0;
  int           flits_duplicate = 0;
  logic [9:0]   last_seq;
  int           down_cycles = 0;
  int           valid_while_down = 0;
  logic         reset_seen = 1'b1;
  logic         rx_in_tlp = 1'b0;
  int           nak_at_flit = -1;     // Nak this flit at its trailer instead of an Ack
  int           early_ack_flit = -1;  // Ack this flit one cycle before its trailer
  int           wire_seqs [$];        // flit numbers in the order seen

  always @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  typedef struct packed {
    logic       nak;
    logic [9:0] seq;
  } response_t;

  response_t    responses [$];

  // Event totals
  int count_flits = 0;
  int count_replay = 0;
  int count_naks = 0;
  int count_errors = 0;
  int count_marks = 0;

  task automatic partner_restart();
    rx_expect   = 10'd1;
    rx_nak_sent = 1'b0;
    rx_in_tlp   = 1'b0;
    word_count  = 0;
    responses.delete();
    for (int index = 0; index < 1024; index++) begin
      seen[index] = 1'b0;
    end
  endtask

  task automatic partner_flit();
    logic [9:0]   seq;
    logic [9:0]   behind;
    tlp_word_t    expected;
    seq = current[15][9:0];
    last_seq = seq;
    wire_seqs.push_back(int'(seq));
    if (current[15][63:10] != '0) begin
      fail("trailer bits [63:10] not zero");
    end
    if (current[15][127:64] != flit_crc(current)) begin
      fail($sformatf("flit %0d CRC-64 %h, expected %h", seq, current[15][127:64], flit_crc(current)));
    end
    if (seen[seq]) begin
      if (current != first_sent[seq]) begin
        fail($sformatf("replayed flit %0d differs from its first transmission", seq));
      end
    end
    else begin
      first_sent[seq] = current;
      seen[seq] = 1'b1;
    end
    behind = rx_expect - seq;
    if (corrupt_next > 0) begin
      corrupt_next--;
      if (!rx_nak_sent) begin
        responses.push_back({1'b1, rx_expect - 10'd1});
        rx_nak_sent = 1'b1;
      end
    end
    else if (seq == rx_expect) begin
      for (int word = 0; word < 15; word++) begin
        if (current[word] == '0) begin
          if (rx_in_tlp) begin
            fail($sformatf("flit %0d word %0d: idle word inside a TLP", seq, word));
          end
        end
        else if (expect_queue.size() == 0) begin
          fail("word delivered that was never sent");
        end
        else begin
          expected = expect_queue.pop_front();
          rx_in_tlp = !expected.eot;
          if (expected.data != current[word]) begin
            fail($sformatf("flit %0d word %0d data differ", seq, word));
          end
        end
      end
      seen[seq + 10'd512] = 1'b0;
      rx_expect++;
      rx_nak_sent = 1'b0;
      flits_good++;
      if (int'(seq) == nak_at_flit) begin
        responses.push_back({1'b1, seq});
      end
      else if (auto_ack) begin
        responses.push_back({1'b0, seq});
      end
    end
    else if (behind >= 1 && behind <= 64) begin
      flits_duplicate++;
      if (auto_ack && !rx_nak_sent) begin
        responses.push_back({1'b0, rx_expect - 10'd1});
      end
    end
    else if (!rx_nak_sent) begin
      fail($sformatf("flit %0d arrived while %0d was expected", seq, rx_expect));
    end
  endtask

  // Inputs change and outputs are sampled on the falling edge
  always @(negedge clk) begin
    cycle++;

    // events
    count_flits  += int'(events[CNT_FLITS]);
    count_replay += int'(events[CNT_FLITS_REPLAY]);
    count_naks   += int'(events[CNT_NAKS]);
    count_errors += int'(events[CNT_ACKNAK_ERRORS]);
    count_marks  += int'(mark_out);
    if (events & ~(16'd1 << CNT_FLITS | 16'd1 << CNT_FLITS_REPLAY | 16'd1 << CNT_NAKS | 16'd1 << CNT_ACKNAK_ERRORS)) begin
      fail("event outside the flit layer's bits");
    end

    // east port
    if (reset_seen) begin
      if (flit_valid) begin
        fail("flit_valid during core reset");
      end
      word_count = 0;
    end
    else if (!lnk_up) begin
      down_cycles++;
      if (flit_valid) begin
        valid_while_down++;
        if (down_cycles >= 3) begin
          fail("flit_valid while lnk_up has been 0 for three cycles");
        end
      end
      word_count = 0;
    end
    else if (flit_valid) begin
      down_cycles = 0;
      if (flit_sof != (word_count == 0) || flit_eof != (word_count == 15)) begin
        fail($sformatf("framing: word %0d with sof %0b eof %0b", word_count, flit_sof, flit_eof));
      end
      current[word_count] = flit_data;
      if (word_count == 15) begin
        partner_flit();
        word_count = 0;
      end
      else begin
        word_count++;
        if (word_count == 15 && int'(rx_expect) == early_ack_flit) begin
          responses.push_front({1'b0, rx_expect});
        end
      end
    end
    else begin
      down_cycles = 0;
      if (word_count != 0) begin
        fail("flit cut short");
        word_count = 0;
      end
    end

    // Ack and Nak port
    lnk_acknak_valid = 1'b0;
    if (responses.size() != 0 && lnk_up) begin
      {lnk_acknak_nak, lnk_acknak_seq} = responses.pop_front();
      lnk_acknak_valid = 1'b1;
    end

    // segmenter port
    if (rst_n && tlp_valid && tlp_ready) begin
      accepted++;
      void'(send_queue.pop_front());
    end
    if (cut_check && tlp_valid && !tlp_ready && !(flit_open && slot_index == 4'd15)) begin
      ready_refused++;
    end
    tlp_valid = 1'b0;
    if (send_queue.size() != 0 && ($urandom_range(99) >= gap_percent || tlp_valid)) begin
      tlp_valid = 1'b1;
      tlp_data  = send_queue[0].data;
      tlp_sot   = send_queue[0].sot;
      tlp_eot   = send_queue[0].eot;
      tlp_mark  = send_queue[0].mark;
    end
    if (tlp_valid && tlp_ready) begin
      expect_queue.push_back(send_queue[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || flit_open || replay_busy || flit_valid || word_count != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(8);
    if (waited >= limit) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic send_ack(logic nak, logic [9:0] seq);
    responses.push_back({nak, seq});
  endtask

  task automatic give_credits(int ph, int pd);
    @(negedge clk);
    lnk_credit_valid = 1'b1;
    lnk_credit_ph    = 8'(ph);
    lnk_credit_pd    = 12'(pd);
    @(negedge clk);
    lnk_credit_valid = 1'b0;
  endtask

  // Core reset, then a link-up seen by a partner that retrains
  task automatic start_link();
    rst_n = 1'b0;
    send_queue.delete();
    expect_queue.delete();
    wait_cycles(4);
    rst_n = 1'b1;
    lnk_up = 1'b1;
    wait_cycles(3);
    if (!flit_link_reset) begin
      fail("no link-reset request after core reset");
    end
    lnk_up = 1'b0;
    wait_cycles(4);
    if (flit_link_reset) begin
      fail("link-reset request held after lnk_up fell");
    end
    partner_restart();
    lnk_up = 1'b1;
    wait_cycles(3);
    if (!link_active || window_free_words != 11'd960) begin
      fail("link not active with a full window after link-up");
    end
  endtask

  task automatic check_free_words();
    if (window_free_words != 11'd960) begin
      fail($sformatf("window_free_words %0d after all Acks", window_free_words));
    end
  endtask

  // CRC reference check value
  task automatic test_crc_reference();
    logic [63:0] state;
    string       text;
    text = "123456789";
    state = '1;
    for (int index = 0; index < 9; index++) begin
      state = crc_bytes(state, text[index]);
    end
    if (~state != 64'h995D_C9BB_DF19_39FA) begin
      fail("CRC-64/XZ check value");
    end
  endtask

  task automatic test_basic();
    start_link();
    queue_words(100);
    wait_idle(2000);
    check_free_words();
    if (expect_queue.size() != 0 || rx_expect != 10'd8 || count_flits != 7) begin
      fail($sformatf("basic: %0d words left, next %0d, %0d flits", expect_queue.size(), rx_expect, count_flits));
    end
  endtask

  task automatic test_sequence_wrap();
    start_link();
    queue_words(1040 * 15);
    wait_idle(40000);
    check_free_words();
    if (rx_expect != 10'(1041)) begin
      fail($sformatf("wrap: next expected %0d", rx_expect));
    end
  endtask

  task automatic test_window_full();
    start_link();
    auto_ack = 1'b0;
    queue_words(70 * 15);
    wait_cycles(70 * 16 + 40);
    if (rx_expect != 10'd65 || window_free_words != '0 || tlp_ready) begin
      fail($sformatf("window full: next %0d, free %0d", rx_expect, window_free_words));
    end
    send_ack(1'b0, 10'd10);
    wait_cycles(6);
    if (int'(window_free_words) + (flit_open ? int'(slot_index) : 0) != 150) begin
      fail($sformatf("window after Ack 10: %0d", window_free_words));
    end
    auto_ack = 1'b1;
    send_ack(1'b0, 10'd64);
    wait_idle(4000);
    check_free_words();
  endtask

  task automatic test_nak();
    int replay_before;
    start_link();
    auto_ack = 1'b0;
    queue_words(10 * 15);
    wait_idle(1000);
    replay_before = count_replay;
    send_ack(1'b1, 10'd3);
    wait_cycles(200);
    if (count_replay - replay_before != 7 || flits_duplicate != 7 || count_naks != 1) begin
      fail($sformatf("Nak 3: %0d replayed, %0d duplicates", count_replay - replay_before, flits_duplicate));
    end
    send_ack(1'b0, 10'd10);
    wait_cycles(10);
    check_free_words();
    auto_ack = 1'b1;
  endtask

  task automatic test_nak_during_replay();
    start_link();
    auto_ack = 1'b0;
    queue_words(10 * 15);
    wait_idle(1000);
    send_ack(1'b1, 10'd1);
    wait_cycles(30);
    send_ack(1'b1, 10'd7);
    wait_cycles(400);
    // 2, 3 (current), then 8..10
    if (flits_duplicate != 5 || count_naks != 2) begin
      fail($sformatf("Nak during replay: %0d duplicates", flits_duplicate));
    end
    send_ack(1'b0, 10'd10);
    wait_cycles(10);
    check_free_words();
    auto_ack = 1'b1;
  endtask

  task automatic test_ack_during_replay();
    start_link();
    auto_ack = 1'b0;
    queue_words(6 * 15);
    wait_idle(1000);
    send_ack(1'b1, 10'd0);
    wait_cycles(20);
    send_ack(1'b0, 10'd6);
    wait_cycles(300);
    if (flits_duplicate != 6 || replay_busy) begin
      fail($sformatf("Ack during replay: %0d duplicates", flits_duplicate));
    end
    check_free_words();
    auto_ack = 1'b1;
  endtask

  task automatic test_out_of_window();
    start_link();
    auto_ack = 1'b0;
    queue_words(5 * 15);
    wait_idle(1000);
    send_ack(1'b0, 10'd3);
    wait_cycles(4);
    send_ack(1'b0, 10'd2);
    send_ack(1'b0, 10'd6);
    send_ack(1'b1, 10'd700);
    send_ack(1'b0, 10'd3);
    wait_cycles(10);
    if (count_errors != 3 || window_free_words != 11'(960 - 2 * 15) || replay_busy) begin
      fail($sformatf("out-of-window: %0d errors, free %0d", count_errors, window_free_words));
    end
    auto_ack = 1'b1;
    send_ack(1'b0, 10'd5);
    wait_cycles(10);
    check_free_words();
  endtask

  // Hold defers the Nak while cut-through words keep flowing
  task automatic test_replay_hold();
    start_link();
    auto_ack = 1'b0;
    queue_words(3 * 15);
    wait_idle(1000);
    replay_hold = 1'b1;
    cut_check = 1'b1;
    queue_words(40);
    send_ack(1'b1, 10'd1);
    wait_cycles(60);
    if (flits_duplicate != 0 || ready_refused != 0 || !replay_busy) begin
      fail("replay started under replay_hold");
    end
    replay_hold = 1'b0;
    cut_check = 1'b0;
    auto_ack = 1'b1;
    wait_idle(2000);
    if (flits_duplicate < 2) begin
      fail("no replay after replay_hold fell");
    end
    check_free_words();
  endtask

  // A Nak on the port while the segmenter commits on replay_busy = 0
  task automatic test_nak_at_commit();
    logic busy;
    start_link();
    auto_ack = 1'b0;
    queue_words(2 * 15);
    wait_idle(1000);
    send_ack(1'b1, 10'd0);
    #0.1;
    while (!lnk_acknak_valid) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    busy = replay_busy;
    @(posedge clk);
    #0.1;
    replay_hold = 1'b1;
    @(negedge clk);
    cut_check = 1'b1;
    queue_words(30);
    wait_cycles(50);
    if (busy || !replay_busy || ready_refused != 0 || flits_duplicate != 0) begin
      fail("Nak at commit: cut-through words refused");
    end
    replay_hold = 1'b0;
    cut_check = 1'b0;
    auto_ack = 1'b1;
    wait_idle(2000);
    check_free_words();
  endtask

  // Idle slots use window space; the count follows every slot
  task automatic test_idle_fill_window();
    int slots;
    start_link();
    auto_ack = 1'b0;
    gap_percent = 60;
    queue_words(40);
    repeat (200) begin
      @(negedge clk);
      slots = flit_open ? int'(slot_index) : 0;
      if ((int'(window_free_words) + slots) % 15 != 0) begin
        fail($sformatf("idle fill: free %0d at slot %0d", window_free_words, slots));
      end
    end
    if (window_free_words != 11'(960 - 15 * int'(rx_expect - 10'd1))) begin
      fail($sformatf("idle fill: free %0d after %0d flits", window_free_words, rx_expect - 10'd1));
    end
    gap_percent = 0;
    auto_ack = 1'b1;
    send_ack(1'b0, rx_expect - 10'd1);
    wait_idle(1000);
    check_free_words();
  endtask

  task automatic test_replay_then_new();
    start_link();
    corrupt_next = 1;
    queue_words(8 * 15);
    wait_idle(3000);
    if (expect_queue.size() != 0 || count_replay == 0) begin
      fail($sformatf("replay then new flits: %0d words lost, %0d replayed", expect_queue.size(), count_replay));
    end
    check_free_words();
  endtask

  // A Nak of the flit just received while the next one is open only acknowledges
  task automatic test_nak_last_sent();
    start_link();
    nak_at_flit = 3;
    queue_words(8 * 15);
    wait_idle(2000);
    nak_at_flit = -1;
    if (count_naks != 1 || count_replay != 0 || flits_duplicate != 0 || count_errors != 0) begin
      fail($sformatf("Nak of the last sent flit: %0d Naks, %0d replayed, %0d errors", count_naks, count_replay, count_errors));
    end
    if (expect_queue.size() != 0 || rx_expect != 10'd9) begin
      fail($sformatf("Nak of the last sent flit: %0d words left, next %0d", expect_queue.size(), rx_expect));
    end
    check_free_words();
  endtask

  // An Ack of a flit whose trailer has not left the east port is ignored
  task automatic test_ack_before_sent();
    start_link();
    early_ack_flit = 3;
    queue_words(6 * 15);
    wait_idle(2000);
    early_ack_flit = -1;
    if (count_errors != 1 || count_replay != 0 || expect_queue.size() != 0 || rx_expect != 10'd7) begin
      fail($sformatf("Ack before sent: %0d errors, %0d replayed, next %0d", count_errors, count_replay, rx_expect));
    end
    check_free_words();
  endtask

  // A waiting Nak is cancelled by a Nak of the last sent flit
  task automatic test_nak_cancel();
    start_link();
    auto_ack = 1'b0;
    queue_words(3 * 15);
    wait_idle(1000);
    replay_hold = 1'b1;
    send_ack(1'b1, 10'd1);
    wait_cycles(10);
    if (!replay_busy) begin
      fail("Nak cancel: no Nak waiting");
    end
    send_ack(1'b1, 10'd3);
    wait_cycles(10);
    replay_hold = 1'b0;
    wait_cycles(100);
    if (count_naks != 2 || count_replay != 0 || flits_duplicate != 0 || replay_busy) begin
      fail($sformatf("Nak cancel: %0d Naks, %0d replayed", count_naks, count_replay));
    end
    auto_ack = 1'b1;
    check_free_words();
  endtask

  // A Nak in mid-TLP: the TLP ends, idle words fill its flit, then the replay
  task automatic test_nak_mid_tlp();
    int at;
    int base;
    start_link();
    auto_ack = 1'b0;
    wire_seqs.delete();
    base = accepted;
    // header at slot 10 of flit 3, last payload word at slot 0 of flit 5
    queue_words(2 * 15 + 10);
    queue_tlp(20);
    queue_words(10);
    while (accepted < base + 43) begin
      @(negedge clk);
    end
    send_ack(1'b1, 10'd1);
    wait_idle(2000);
    at = -1;
    foreach (wire_seqs[index]) begin
      if (at < 0 && wire_seqs[index] == 5) begin
        at = index;
      end
    end
    if (at < 0 || wire_seqs.size() != at + 6 || wire_seqs[at + 1] != 2 || wire_seqs[at + 4] != 5 || wire_seqs[at + 5] != 6) begin
      fail($sformatf("Nak in mid-TLP: flit order %p", wire_seqs));
    end
    for (int word = 1; word < 15; word++) begin
      if (first_sent[5][word] != '0) begin
        fail($sformatf("Nak in mid-TLP: flit 5 word %0d not idle", word));
      end
    end
    if (flits_duplicate != 4 || expect_queue.size() != 0) begin
      fail($sformatf("Nak in mid-TLP: %0d duplicates, %0d words left", flits_duplicate, expect_queue.size()));
    end
    send_ack(1'b0, 10'd6);
    wait_cycles(10);
    auto_ack = 1'b1;
    check_free_words();
  endtask

  task automatic test_replay_timer();
    start_link();
    auto_ack = 1'b0;
    queue_words(4 * 15);
    wait_cycles(TIMEOUT);
    if (flits_duplicate != 0) begin
      fail("replay before the timer expired");
    end
    wait_cycles(150);
    if (flits_duplicate != 4) begin
      fail($sformatf("replay timer: %0d duplicates", flits_duplicate));
    end
    auto_ack = 1'b1;
    send_ack(1'b0, 10'd4);
    wait_cycles(10);
    check_free_words();
  endtask

  task automatic test_link_drop();
    start_link();
    give_credits(10, 100);
    queue_words(200);
    wait_cycles(100);
    lnk_up = 1'b0;
    wait_cycles(6);
    if (link_active || credit_ph != '0 || flit_valid) begin
      fail("link drop: state kept");
    end
    wait_cycles(14);
    if (!link_status[0]) begin
      fail("LINK_STATUS[0] cleared by a link drop");
    end
    send_queue.delete();
    expect_queue.delete();
    partner_restart();
    lnk_up = 1'b1;
    wait_cycles(3);
    queue_words(20);
    wait_idle(1000);
    if (last_seq != 10'd2 || rx_expect != 10'd3) begin
      fail($sformatf("relink: last flit %0d", last_seq));
    end
    check_free_words();
  endtask

  task automatic test_core_reset();
    start_link();
    queue_words(100);
    wait_cycles(30);
    rst_n = 1'b0;
    wait_cycles(1);
    if (flit_valid) begin
      fail("flit_valid during core reset");
    end
    send_queue.delete();
    expect_queue.delete();
    wait_cycles(3);
    if (link_status[0]) begin
      fail("LINK_STATUS[0] set during core reset");
    end
    lnk_up = 1'b0;
    rst_n = 1'b1;
    wait_cycles(1);
    if (!flit_link_reset) begin
      fail("no link-reset pulse");
    end
    wait_cycles(1);
    if (flit_link_reset) begin
      fail("link-reset pulse longer than one cycle");
    end
    if (link_status[0]) begin
      fail("LINK_STATUS[0] set by a link-up seen only in core reset");
    end
    partner_restart();
    lnk_up = 1'b1;
    wait_cycles(3);
    if (!link_status[0]) begin
      fail("LINK_STATUS[0] not set by a link-up after core reset");
    end
    queue_words(20);
    wait_idle(1000);
    if (rx_expect != 10'd3) begin
      fail("core reset: numbering did not restart at 1");
    end
  endtask

  task automatic test_credits();
    int lengths [6] = '{1, 4, 5, 64, 0, 3};
    int need;
    start_link();
    if (credit_ph != '0 || credit_pd != '0) begin
      fail("credits not zero at link-up");
    end
    give_credits(8, 300);
    give_credits(1, 60);
    wait_cycles(2);
    if (credit_ph != 8'd9 || credit_pd != 12'd360) begin
      fail($sformatf("credit return: %0d %0d", credit_ph, credit_pd));
    end
    need = 0;
    foreach (lengths[index]) begin
      queue_header(lengths[index]);
      queue_words(2);
      need += (lengths[index] == 0) ? 256 : (lengths[index] + 3) / 4;
    end
    wait_idle(1000);
    if (credit_ph != 8'd3 || credit_pd != 12'(360 - need)) begin
      fail($sformatf("credit use: %0d %0d, expected 3 %0d", credit_ph, credit_pd, 360 - need));
    end
  endtask

  task automatic test_mark();
    tlp_word_t word;
    start_link();
    count_marks = 0;
    queue_words(3);
    word.data = {$urandom, $urandom, $urandom, 32'h0000_FFFF};
    word.sot = 1'b0;
    word.eot = 1'b1;
    word.mark = 1'b1;
    send_queue.push_back(word);
    queue_words(3);
    fork
      begin
        while (!mark_out) begin
          @(negedge clk);
        end
        if (flit_data != word.data || !flit_valid) begin
          fail("mark_out not with the marked word");
        end
      end
    join_none
    wait_idle(1000);
    if (count_marks != 1) begin
      fail($sformatf("%0d marks", count_marks));
    end
  endtask

  // Each test starts from zero counts
  task automatic reset_counts(string name);
    $display("test %s", name);
    count_flits = 0;
    count_replay = 0;
    count_naks = 0;
    count_errors = 0;
    flits_duplicate = 0;
    ready_refused = 0;
  endtask

  initial begin
    for (int index = 0; index < 1024; index++) begin
      seen[index] = 1'b0;
    end
    test_crc_reference();
    reset_counts("basic");
    test_basic();
    reset_counts("window_full");
    test_window_full();
    reset_counts("nak");
    test_nak();
    reset_counts("nak_during_replay");
    test_nak_during_replay();
    reset_counts("ack_during_replay");
    test_ack_during_replay();
    reset_counts("out_of_window");
    test_out_of_window();
    reset_counts("replay_hold");
    test_replay_hold();
    reset_counts("nak_at_commit");
    test_nak_at_commit();
    reset_counts("idle_fill_window");
    test_idle_fill_window();
    reset_counts("replay_then_new");
    test_replay_then_new();
    reset_counts("nak_last_sent");
    test_nak_last_sent();
    reset_counts("ack_before_sent");
    test_ack_before_sent();
    reset_counts("nak_cancel");
    test_nak_cancel();
    reset_counts("nak_mid_tlp");
    test_nak_mid_tlp();
    reset_counts("replay_timer");
    test_replay_timer();
    reset_counts("link_drop");
    test_link_drop();
    reset_counts("core_reset");
    test_core_reset();
    reset_counts("credits");
    test_credits();
    reset_counts("mark");
    test_mark();
    reset_counts("sequence_wrap");
    test_sequence_wrap();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
