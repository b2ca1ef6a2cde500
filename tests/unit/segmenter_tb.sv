// =============================================================================
// segmenter_tb.sv : self-checking unit testbench of the segmenter
// =============================================================================

module segmenter_tb;

  import epb_pkg::*;

  localparam int N_RINGS   = 16;
  localparam int LEAD      = 23;
  localparam int MAX_FR    = 1024;
  localparam int MAX_CYC   = 200000;
  localparam int LAT_BOUND = 12;
  // A frame's last TLP can start 2 cycles late behind its last full TLP, so
  // its status DW is fetched a cycle after the end word and then meets two
  // trailer slots (specification, section 4.7)
  localparam int LAT_PLAN  = 11;
  localparam int FLUSH_SEEN = 968;

  // Cycles from a flush to the last header that may leave for a TLP started before it
  localparam int CUT_SLACK = 8;

  // Frame expectations
  localparam int EXP_SF     = 0;
  localparam int EXP_CT     = 1;
  localparam int EXP_EITHER = 2;

  // ---------------------------------------------------------------------------
  // Clock, reset, cycle count
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cyc = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                     fr_valid;
  logic [127:0]             fr_data;
  frame_ctl_t               fr_ctl;
  la_desc_t                 la;
  logic                     flush;
  logic                     rx_enable;
  logic [7:0][4:0]          prio_ring;
  logic [15:0]              requester_id;
  logic [N_RINGS-1:0]       ring_enable;
  logic [N_RINGS-1:0][63:0] ring_base;
  logic [N_RINGS-1:0][19:0] ring_size;
  logic                     link_active;
  logic                     replay_busy;
  logic [10:0]              window_free_words;
  logic [7:0]               credit_ph;
  logic [11:0]              credit_pd;
  logic                     flit_open;
  logic [3:0]               slot_index;
  logic                     tlp_valid;
  logic [127:0]             tlp_data;
  logic                     tlp_sot;
  logic                     tlp_eot;
  logic                     tlp_mark;
  logic                     tlp_ready;
  logic                     replay_hold;
  logic [N_RINGS-1:0][31:0] ring_offset;
  logic [15:0]              events;
  logic                     lat_start;

  epb_segmenter #(
    .N_RINGS (N_RINGS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fr_valid          (fr_valid),
    .fr_data           (fr_data),
    .fr_ctl            (fr_ctl),
    .la                (la),
    .flush             (flush),
    .rx_enable         (rx_enable),
    .prio_ring         (prio_ring),
    .requester_id      (requester_id),
    .ring_enable       (ring_enable),
    .ring_base         (ring_base),
    .ring_size         (ring_size),
    .link_active       (link_active),
    .replay_busy       (replay_busy),
    .window_free_words (window_free_words),
    .credit_ph         (credit_ph),
    .credit_pd         (credit_pd),
    .flit_open         (flit_open),
    .slot_index        (slot_index),
    .tlp_valid         (tlp_valid),
    .tlp_data          (tlp_data),
    .tlp_sot           (tlp_sot),
    .tlp_eot           (tlp_eot),
    .tlp_mark          (tlp_mark),
    .tlp_ready         (tlp_ready),
    .replay_hold       (replay_hold),
    .ring_offset       (ring_offset),
    .events            (events),
    .lat_start         (lat_start)
  );

  // ---------------------------------------------------------------------------
  // Frame list
  // ---------------------------------------------------------------------------
  int  n_frames;
  int  f_len      [MAX_FR];
  int  f_pcp      [MAX_FR];
  bit  f_cut      [MAX_FR];
  bit  f_fcs_bad  [MAX_FR];
  bit  f_dec_err  [MAX_FR];
  int  f_gap      [MAX_FR];
  int  f_expect   [MAX_FR];
  bit  f_lat_free [MAX_FR];
  bit  f_early    [MAX_FR];
  bit  f_flushed  [MAX_FR];

  // Observed
  bit      f_admitted [MAX_FR];
  bit      f_dropped  [MAX_FR];
  longint  f_slot     [MAX_FR];
  int      f_tlps     [MAX_FR];
  bit      f_is_ct    [MAX_FR];
  bit      f_status   [MAX_FR];
  int      f_eof_cyc  [MAX_FR];
  int      f_lat      [MAX_FR];
  int      f_present  [MAX_FR];
  bit      f_corrupt  [MAX_FR];
  string   f_wrong    [MAX_FR];
  bit      f_ovf      [MAX_FR];
  int      f_rid      [MAX_FR];

  int  fr_frame;
  int  errors;
  int  line_rate;
  bit  done_driving;

  function automatic byte frame_byte(int f, int b);
    if ((b % 256) == 0) begin
      return byte'(f);
    end
    // Chunk number, and the frame number's high bits
    if ((b % 256) == 1) begin
      return byte'(b / 256 + (f / 256) * 16);
    end
    return byte'(f * 37 + b * 11 + 5);
  endfunction

  task automatic add_frame(int len, int pcp, bit cut, bit fcs_bad, int expect_kind, int gap = 1);
    f_len[n_frames]      = len;
    f_pcp[n_frames]      = pcp;
    f_cut[n_frames]      = cut;
    f_fcs_bad[n_frames]  = fcs_bad;
    f_dec_err[n_frames]  = 1'b0;
    f_gap[n_frames]      = gap;
    f_expect[n_frames]   = expect_kind;
    f_lat_free[n_frames] = 1'b0;
    f_early[n_frames]    = 1'b0;
    f_flushed[n_frames]  = 1'b0;
    n_frames++;
  endtask

  task automatic fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
  endtask

  // ---------------------------------------------------------------------------
  // Line model: look-ahead events, then the frame words LEAD cycles later
  // ---------------------------------------------------------------------------
  // A frame that starts at byte 8 of a deskew word reaches the segmenter one
  // cycle early, all but its last word.
  typedef struct packed {
    bit        valid;
    bit [15:0] frame;
    bit [15:0] word;
    bit        sof;
    bit        eof;
    bit        cut;
  } sched_t;

  sched_t sched [64];

  int  gen_frame;
  int  gen_phase;
  int  gen_wait;
  int  gen_seen;
  int  gen_word;
  int  gen_acc;

  // Deskew flush in the middle of a frame's look-ahead, which it voids
  int  flush_at;
  int  flush_seen;
  int  f_cut_cyc [MAX_FR];
  bit  fr_open_q;
  int  open_frame_q;
  int  sof_frame_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      fr_open_q       <= 1'b0;
      open_frame_q <= 0;
      sof_frame_q  <= -1;
    end else if (fr_valid) begin
      fr_open_q       <= ~fr_ctl.eof;
      open_frame_q <= fr_frame;
      if (fr_ctl.sof) begin
        sof_frame_q <= fr_frame;
      end
    end
  end

  always @(posedge clk) begin
    la_desc_t next_la;
    sched_t   item;
    next_la = '0;
    item    = '0;
    flush  <= 1'b0;
    if (rst_n && (flush_at >= 0) && (gen_frame == flush_at) && (gen_phase == 1) && (gen_seen >= flush_seen)) begin
      bit open;
      int open_frame;
      int last_sof;
      // Words up to three cycles on have left deskew; later ones never come
      open       = fr_open_q;
      open_frame = open_frame_q;
      last_sof   = sof_frame_q;
      if (fr_valid) begin
        open       = ~fr_ctl.eof;
        open_frame = fr_frame;
        if (fr_ctl.sof) begin
          last_sof = fr_frame;
        end
      end
      for (int k = 1; k <= 3; k++) begin
        sched_t s_item;
        s_item = sched[(cyc + k) % 64];
        if (s_item.valid) begin
          open       = ~s_item.eof;
          open_frame = int'(s_item.frame);
          if (s_item.sof) begin
            last_sof = int'(s_item.frame);
          end
        end
      end
      for (int k = 4; k < 64; k++) begin
        sched[(cyc + k) % 64] <= '0;
      end
      if (open) begin
        item.valid = 1'b1;
        item.frame = 16'(open_frame);
        item.eof   = 1'b1;
        item.cut   = 1'b1;
        sched[(cyc + 4) % 64] <= item;
        f_dec_err[open_frame] = 1'b1;
        f_flushed[open_frame] = 1'b1;
        f_cut_cyc[open_frame] = cyc;
      end
      for (int f = last_sof + 1; f <= gen_frame; f++) begin
        f_dec_err[f] = 1'b1;
        f_flushed[f] = 1'b1;
        f_cut_cyc[f] = cyc;
      end
      flush     <= 1'b1;
      la        <= '0;
      gen_phase <= 0;
      gen_wait  <= -300;
      gen_frame <= gen_frame + ((gen_phase != 0) ? 1 : 0);
    end else if (!rst_n) begin
      gen_frame    <= 0;
      gen_phase    <= 0;
      gen_wait     <= 0;
      gen_seen     <= 0;
      gen_word     <= 0;
      gen_acc      <= 0;
      done_driving <= 1'b0;
      for (int i = 0; i < 64; i++) begin
        sched[i] <= '0;
      end
    end else begin
      next_la.seen = 14'(gen_seen > 16383 ? 16383 : gen_seen);
      if (gen_frame >= n_frames) begin
        done_driving <= 1'b1;
      end else if (gen_phase == 0) begin
        if (gen_wait >= f_gap[gen_frame] && f_len[gen_frame] <= 16) begin
          // A runt: start, its only word and its end in one event
          next_la.start  = 1'b1;
          next_la.cut    = f_cut[gen_frame];
          next_la.pcp    = 3'(f_pcp[gen_frame]);
          next_la.seen   = '0;
          next_la.fin    = 1'b1;
          next_la.length = 14'(f_len[gen_frame]);
          item.valid = 1'b1;
          item.frame = 16'(gen_frame);
          item.word  = 16'd0;
          item.sof   = 1'b1;
          item.eof   = 1'b1;
          sched[(cyc + 1 + LEAD) % 64] <= item;
          gen_wait  <= 0;
          gen_seen  <= f_len[gen_frame];
          gen_frame <= gen_frame + 1;
        end else if (line_rate == 2 && gen_acc < 40) begin
          // Byte pacing: 20 bytes of preamble and gap, in half bytes
          gen_acc <= gen_acc + 25;
        end else if (gen_wait >= f_gap[gen_frame]) begin
          if (line_rate == 2) begin
            gen_acc <= gen_acc + 25 - 40;
          end
          gen_phase      <= 1;
          gen_wait       <= 0;
          gen_seen       <= 0;
          gen_word       <= 0;
          next_la.start  = 1'b1;
          next_la.cut    = f_cut[gen_frame];
          next_la.pcp    = 3'(f_pcp[gen_frame]);
          next_la.seen   = '0;
        end else begin
          gen_wait <= gen_wait + 1;
        end
      end else begin
        bit allow;
        allow = 1'b1;
        if (line_rate == 2) begin
          // 12.5 bytes a cycle, each word waits for its last byte
          int need;
          need  = 2 * min_int(f_len[gen_frame] - gen_seen, 16);
          allow = gen_acc >= need;
          gen_acc <= allow ? gen_acc + 25 - need : gen_acc + 25;
        end else if (line_rate != 0) begin
          allow = (gen_acc + 25) >= 32;
          gen_acc <= ((gen_acc + 25) >= 32) ? gen_acc + 25 - 32 : gen_acc + 25;
        end
        if (allow) begin
          int n;
          int seen_next;
          n = f_len[gen_frame] - gen_seen;
          if (n > 16) begin
            n = 16;
          end
          seen_next    = gen_seen + n;
          next_la.seen = 14'(seen_next > 16383 ? 16383 : seen_next);
          item.valid = 1'b1;
          item.frame = 16'(gen_frame);
          item.word  = 16'(gen_word);
          item.sof   = gen_word == 0;
          item.eof   = seen_next == f_len[gen_frame];
          if (f_early[gen_frame] && !item.eof) begin
            sched[(cyc + LEAD) % 64] <= item;
          end else begin
            sched[(cyc + 1 + LEAD) % 64] <= item;
          end
          gen_seen <= seen_next;
          gen_word <= gen_word + 1;
          if (item.eof) begin
            // As in the look-ahead, the seen count covers open frames only
            next_la.seen   = '0;
            next_la.fin    = 1'b1;
            next_la.length = 14'(seen_next > 16383 ? 16383 : seen_next);
            next_la.error  = f_dec_err[gen_frame];
            gen_phase <= 0;
            gen_frame <= gen_frame + 1;
          end
        end
      end
      la <= next_la;
    end
  end

  // Frame words
  always @(posedge clk) begin
    sched_t     item;
    frame_ctl_t ctl;
    logic [127:0] data;
    item = sched[(cyc + 1) % 64];
    ctl  = '0;
    data = '0;
    if (rst_n && item.valid) begin
      int f;
      int base;
      f    = int'(item.frame);
      base = int'(item.word) * 16;
      for (int b = 0; b < 16; b++) begin
        if (base + b < f_len[f]) begin
          data[8*b +: 8] = frame_byte(f, base + b);
        end
      end
      ctl.sof     = item.sof;
      ctl.eof     = item.eof;
      ctl.bytes   = 5'(f_len[f] - base > 16 ? 16 : f_len[f] - base);
      if (item.cut) begin
        data      = '0;
        ctl.bytes = 5'd8;
      end
      ctl.ring    = prio_ring[f_pcp[f]];
      ctl.pcp     = 3'(f_pcp[f]);
      ctl.fcs_ok  = ~f_fcs_bad[f];
      ctl.len_ok  = (f_len[f] >= 64) && (f_len[f] <= 2048);
      ctl.dec_err = f_dec_err[f];
      ctl.length  = 14'(f_len[f] > 16383 ? 16383 : f_len[f]);
      if (item.eof) begin
        f_eof_cyc[f] = cyc + 1;
      end
    end
    fr_valid <= rst_n & item.valid;
    fr_frame <= int'(item.frame);
    fr_data  <= data;
    fr_ctl   <= ctl;
    sched[(cyc + 1) % 64].valid <= 1'b0;
  end

  // Staging overflow seen by the design on a frame's words, checked against
  // the loss of every good frame, and deciding the counter of a failed one
  always @(posedge clk) begin
    if (rst_n && fr_valid && dut.u_frames.cur_admit && dut.u_frames.ovf_now) begin
      f_ovf[fr_frame] = 1'b1;
    end
  end

  // Cut-through tail words formed from the bypass after the next frame's word
  // with the same two low index bits has arrived. A bypass indexed by word
  // number loses such a tail, so the bypass_tail case must reach this timing.
  int        tail_tag;
  int        tail_word;
  int        tail_frame;
  bit        tail_open;
  bit        tail_reached;
  int        bypass_tails;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_open    = 1'b0;
      tail_reached = 1'b0;
      bypass_tails = 0;
    end else begin
      if (tail_open && tail_reached && dut.u_tlp.s2.valid && !dut.u_tlp.s2.in_sram &&
          (dut.u_tlp.s2.kind == dut.u_tlp.KIND_PAYLOAD) && !dut.u_frames.form_live &&
          (int'(dut.u_tlp.s2.frame) == tail_tag) && (int'(dut.u_tlp.s2.word) == tail_word)) begin
        bypass_tails++;
        tail_open = 1'b0;
      end
      if (fr_valid && dut.u_frames.cur_admit) begin
        if (tail_open && fr_frame == tail_frame + 1 && int'(dut.u_frames.cur_word) == tail_word % 4) begin
          tail_reached = 1'b1;
        end
        if (fr_ctl.eof && f_cut[fr_frame]) begin
          tail_open    = 1'b1;
          tail_reached = 1'b0;
          tail_frame   = fr_frame;
          tail_tag     = int'(dut.u_frames.cur_frame);
          tail_word    = int'(dut.u_frames.cur_word);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flit layer stand-in: 16-slot flits, trailer in slot 15, 2-cycle pipeline
  // ---------------------------------------------------------------------------
  int  slot_q;
  bit  open_q;
  int  credit_ph_q;
  int  credit_pd_q;
  int  window_q;
  bit  credit_auto;
  bit  window_slots;
  bit  link_q;
  bit  nak_pending;
  int  replay_left;
  int  replay_len;
  bit  stall;
  bit  accepted;
  int  trailer_on_flag;

  assign accepted   = tlp_valid & tlp_ready;
  assign flit_open  = open_q;
  assign slot_index = 4'(slot_q);

  always_comb begin
    tlp_ready = link_q & (replay_left == 0) & ~stall;
    if (open_q && (slot_q == 15)) begin
      tlp_ready = 1'b0;
    end
  end

  assign link_active       = link_q;
  assign replay_busy       = nak_pending | (replay_left != 0);
  assign credit_ph         = 8'(credit_ph_q);
  assign credit_pd         = 12'(credit_pd_q);
  assign window_free_words = 11'(window_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_q      <= 0;
      open_q      <= 1'b0;
      replay_left <= 0;
    end else begin
      // Flit framing
      if (open_q) begin
        if (slot_q == 15) begin
          open_q <= 1'b0;
          slot_q <= 0;
        end else begin
          slot_q <= slot_q + 1;
        end
      end else if (accepted) begin
        open_q <= 1'b1;
        slot_q <= 1;
      end
      if (!link_q) begin
        open_q <= 1'b0;
        slot_q <= 0;
      end

      // Credits and window
      if (accepted && tlp_sot) begin
        int dw;
        dw = int'(tlp_data[9:0]);
        if (!credit_auto) begin
          credit_ph_q <= credit_ph_q - 1;
          credit_pd_q <= credit_pd_q - (dw + 3) / 4;
        end
      end
      // Every slot of an open flit, idle or not, when the window counts slots
      if (!credit_auto && (accepted || (window_slots && open_q && slot_q != 15))) begin
        window_q <= window_q - 1;
      end

      // Deferred replay
      if (nak_pending && !replay_hold && (!open_q || slot_q == 15)) begin
        nak_pending <= 1'b0;
        replay_left <= replay_len;
      end else if (replay_left != 0) begin
        replay_left <= replay_left - 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TLP monitor
  // ---------------------------------------------------------------------------
  logic [127:0] tlp_words [32];
  bit           tlp_marks [32];
  int           tlp_count;
  int           tlps_seen;
  int           tlps_started;
  int           ev_count [16];
  int           lat_max;
  int           present_max;
  int           first_mark_cyc;
  bit           mark_pending;
  bit           after_link_up;
  int           tlp_sot_cyc;

  // Latency monitor starts waiting for their status words, as cycles
  int           lat_starts [$];

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Frame id in the payload, else the oldest frame of this slot still
  // expecting this TLP. A corrupted payload can carry another frame's id.
  function automatic int tlp_owner();
    longint addr;
    int     f;
    int     chunk;
    addr  = {tlp_words[0][95:64], tlp_words[0][127:98], 2'b00};
    f     = int'({tlp_words[1][15:12], tlp_words[1][7:0]});
    chunk = int'(addr[10:8]);
    if (f < n_frames && f_admitted[f] && (addr & ~64'h7FF) == f_slot[f] && f_tlps[f] == chunk) begin
      return f;
    end
    for (int g = 0; g < n_frames; g++) begin
      if (f_admitted[g] && (addr & ~64'h7FF) == f_slot[g] && f_tlps[g] == chunk &&
          256 * chunk < min_int(f_len[g], 2048)) begin
        return g;
      end
    end
    return f;
  endfunction

  task automatic check_tlp(int n_words);
    logic [31:0] dw0;
    logic [31:0] dw1;
    longint      addr;
    int          len_dw;
    int          f;
    int          chunk;
    int          bytes;
    int          eff_len;
    int          payload_dw;
    int          words_exp;
    bit          last;
    bit          has_mark;
    bit          cut_in;
    logic [3:0]  be;
    dw0    = tlp_words[0][31:0];
    dw1    = tlp_words[0][63:32];
    addr   = {tlp_words[0][95:64], tlp_words[0][127:98], 2'b00};
    len_dw = int'(dw0[9:0]);
    f      = tlp_owner();
    chunk  = int'(addr[10:8]);
    tlps_seen++;

    // A frame cut at the staging input starts no TLP after the cut: its
    // header leaves within the engine and output delay of an earlier start
    if (f < n_frames && f_cut_cyc[f] >= 0 && tlp_sot_cyc > f_cut_cyc[f] + CUT_SLACK) begin
      fail($sformatf("frame %0d TLP %0d started %0d cycles after its cut", f, chunk, tlp_sot_cyc - f_cut_cyc[f]));
    end

    if (dw0[31:29] != 3'b011 || dw0[28:24] != 5'd0 || dw0[23:10] != 14'd0) begin
      fail($sformatf("bad DW0 %h", dw0));
    end
    if (dw1[15:8] != 8'd0) begin
      fail($sformatf("bad DW1 %h", dw1));
    end
    if (f >= n_frames || !f_admitted[f]) begin
      fail($sformatf("TLP for unknown frame %0d addr %h", f, addr));
      return;
    end
    if (int'(dw1[31:16]) != f_rid[f]) begin
      fail($sformatf("frame %0d TLP %0d requester ID %h, %h at admission", f, chunk, dw1[31:16], f_rid[f]));
    end
    eff_len = min_int(f_len[f], 2048);
    bytes   = min_int(eff_len - 256 * chunk, 256);
    last    = (256 * chunk + bytes) >= eff_len;

    // A frame cut at the staging input ends with its TLP in progress, whose
    // length is kept and whose status takes one more word, or with a TLP of
    // 4 bytes when no TLP was in progress
    cut_in = f_flushed[f] || f_ovf[f];
    if (cut_in && len_dw == 1 && bytes > 4) begin
      bytes = 4;
    end
    if (addr != f_slot[f] + 256 * chunk) begin
      fail($sformatf("frame %0d TLP %0d address %h expected %h", f, chunk, addr, f_slot[f] + 256 * chunk));
    end
    if (chunk != f_tlps[f]) begin
      fail($sformatf("frame %0d TLP %0d out of order, expected %0d", f, chunk, f_tlps[f]));
    end
    f_tlps[f] = chunk + 1;
    if (len_dw != (bytes + 3) / 4) begin
      fail($sformatf("frame %0d TLP %0d length %0d DW for %0d bytes", f, chunk, len_dw, bytes));
    end
    case (bytes % 4)
      1:       be = 4'b0001;
      2:       be = 4'b0011;
      3:       be = 4'b0111;
      default: be = 4'b1111;
    endcase
    if (len_dw == 1) begin
      if (dw1[3:0] != be || dw1[7:4] != 4'd0) begin
        fail($sformatf("frame %0d 1-DW byte enables %h", f, dw1[7:0]));
      end
    end else if (dw1[3:0] != 4'hF || dw1[7:4] != be) begin
      fail($sformatf("frame %0d byte enables %h", f, dw1[7:0]));
    end

    // Payload and padding
    for (int j = 0; j < 4 * len_dw; j++) begin
      logic [7:0] got;
      got = tlp_words[1 + j / 16][8 * (j % 16) +: 8];
      if (j < bytes) begin
        if (got != 8'(frame_byte(f, 256 * chunk + j))) begin
          // Allowed only in a frame that ends nullified, checked at the end,
          // and then only as zero filler for words that never arrived
          if (got != 8'd0) begin
            fail($sformatf("frame %0d TLP %0d byte %0d is %h, neither its own byte %h nor filler", f, chunk,
                           j, got, 8'(frame_byte(f, 256 * chunk + j))));
          end
          if (!f_corrupt[f]) begin
            f_wrong[f] = $sformatf("TLP %0d byte %0d is %h, expected %h", chunk, j, got,
                                   8'(frame_byte(f, 256 * chunk + j)));
          end
          f_corrupt[f] = 1'b1;
        end
      end else if (got != 8'd0) begin
        fail($sformatf("frame %0d TLP %0d pad byte %0d not zero", f, chunk, j));
      end
    end

    // Status DW after a cut-through frame's last TLP
    payload_dw = len_dw;
    has_mark   = 1'b0;
    for (int w = 0; w < n_words; w++) begin
      has_mark |= tlp_marks[w];
    end
    if (has_mark) begin
      f_is_ct[f] = 1'b1;
      if (!last && !cut_in) begin
        fail($sformatf("frame %0d TLP %0d status on a TLP that is not the last", f, chunk));
      end
      if (!last && tlp_marks[1 + payload_dw / 4] &&
          tlp_words[1 + payload_dw / 4][32 * (payload_dw % 4) +: 32] != 32'hFFFF_FFFF) begin
        fail($sformatf("frame %0d TLP %0d closes a cut frame without the nullified status", f, chunk));
      end
      words_exp = 1 + (payload_dw + 1 + 3) / 4;
      if (n_words != words_exp) begin
        fail($sformatf("frame %0d status TLP has %0d words, expected %0d", f, n_words, words_exp));
      end else begin
        logic [31:0] st;
        st = tlp_words[1 + payload_dw / 4][32 * (payload_dw % 4) +: 32];
        if (!tlp_marks[1 + payload_dw / 4]) begin
          fail($sformatf("frame %0d mark not on the status word", f));
        end
        if (st != 32'h0 && st != 32'hFFFF_FFFF) begin
          fail($sformatf("frame %0d status DW %h", f, st));
        end
        f_status[f] = st == 32'hFFFF_FFFF;
        for (int k = payload_dw + 1; k < 4 * (n_words - 1); k++) begin
          if (tlp_words[1 + k / 4][32 * (k % 4) +: 32] != 32'd0) begin
            fail($sformatf("frame %0d word after status not zero", f));
          end
        end
      end
    end else begin
      words_exp = 1 + (payload_dw + 3) / 4;
      if (n_words != words_exp) begin
        fail($sformatf("frame %0d TLP %0d has %0d words, expected %0d", f, chunk, n_words, words_exp));
      end
      for (int k = payload_dw; k < 4 * (n_words - 1); k++) begin
        if (tlp_words[1 + k / 4][32 * (k % 4) +: 32] != 32'd0) begin
          fail($sformatf("frame %0d TLP %0d padding DW not zero", f, chunk));
        end
      end
      if (last && f_is_ct[f]) begin
        fail($sformatf("frame %0d last TLP without status", f));
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 16; k++) begin
        ev_count[k] += int'(events[k]);
      end

      if (!link_active) begin
        lat_starts.delete();
      end
      if (lat_start) begin
        lat_starts.push_back(cyc);
      end

      // Presentation of the status word
      if (tlp_valid && tlp_mark && open_q && slot_q == 15) begin
        trailer_on_flag++;
      end
      if (tlp_valid && tlp_mark && !mark_pending) begin
        mark_pending   = 1'b1;
        first_mark_cyc = cyc;
      end

      if (accepted) begin
        if (after_link_up && !tlp_sot) begin
          fail("first word after link-up is not a header");
        end
        after_link_up = 1'b0;
        if (tlp_sot) begin
          tlp_count   = 0;
          tlp_sot_cyc = cyc;
        end
        if (tlp_count < 32) begin
          tlp_words[tlp_count] = tlp_data;
          tlp_marks[tlp_count] = tlp_mark;
        end
        tlp_count++;
        if (tlp_sot) begin
          tlps_started++;
        end
        if (tlp_mark) begin
          int f;
          int owner;
          // The monitor pairs starts and status words in order, so a start
          // must come exactly for a status word sent after its frame's end
          owner = tlp_owner();
          if (owner < n_frames && f_eof_cyc[owner] > 0 && f_eof_cyc[owner] < cyc) begin
            if (lat_starts.size() == 0) begin
              fail($sformatf("frame %0d status word with no latency start", owner));
            end else if (lat_starts[0] != f_eof_cyc[owner]) begin
              fail($sformatf("frame %0d status word meets the latency start of cycle %0d, end at %0d",
                             owner, lat_starts[0], f_eof_cyc[owner]));
              void'(lat_starts.pop_front());
            end else begin
              void'(lat_starts.pop_front());
            end
          end else if (lat_starts.size() != 0) begin
            fail($sformatf("frame %0d status word ahead of its end would take the latency start of cycle %0d",
                           owner, lat_starts[0]));
          end
          f = owner;
          if (f >= n_frames || f_lat[f] >= 0 || f_eof_cyc[f] <= 0) begin
            f = -1;
          end
          for (int g = int'(tlp_words[1][7:0]); f < 0 && g < n_frames; g += 256) begin
            if (f_lat[g] < 0 && f_eof_cyc[g] > 0) begin
              f = g;
              break;
            end
          end
          mark_pending = 1'b0;
          if (f >= 0) begin
            f_lat[f]     = cyc + 2 - (f_eof_cyc[f] - 3);
            f_present[f] = first_mark_cyc - f_eof_cyc[f] + 3;
            // Frames cut at the staging input have no FCS and are not measured
            if (!f_lat_free[f] && !f_flushed[f] && !f_ovf[f]) begin
              if (f_lat[f] > lat_max) begin
                lat_max = f_lat[f];
              end
              if (f_present[f] > present_max) begin
                present_max = f_present[f];
              end
            end
          end
        end
        if (tlp_eot) begin
          check_tlp(tlp_count);
        end
      end
    end
  end

  // Admission as seen from the counter events, in frame order
  int       admit_next;
  int       stale_seen;
  longint   ring_model [N_RINGS];

  always @(posedge clk) begin
    for (int r = 0; r < N_RINGS; r++) begin
      if (!ring_enable[r]) begin
        ring_model[r] = 0;
      end
    end
    if (rst_n && events[CNT_FRAMES_RX]) begin
      int r;
      r = int'(prio_ring[f_pcp[admit_next]]);
      if (events[CNT_DROP_RING] || events[CNT_DROP_NOSPACE]) begin
        f_dropped[admit_next] = 1'b1;
      end else begin
        f_admitted[admit_next] = 1'b1;
        f_rid[admit_next]      = int'(requester_id);
        // An offset beyond a reduced size counts as 0
        if (ring_model[r] >= longint'(ring_size[r]) * 4096) begin
          ring_model[r] = 0;
          stale_seen++;
        end
        f_slot[admit_next]     = {ring_base[r][63:12], 12'd0} + ring_model[r];
        ring_model[r]          = ring_model[r] + 2048;
        if (ring_model[r] >= longint'(ring_size[r]) * 4096) begin
          ring_model[r] = 0;
        end
      end
      admit_next++;
    end
  end

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string test_name;
  int    link_drop_at;
  int    link_drop_len;
  int    nak_at;

  task automatic setup_defaults();
    rx_enable    = 1'b1;
    requester_id = 16'hBEEF;
    for (int p = 0; p < 8; p++) begin
      prio_ring[p] = 5'(p);
    end
    for (int r = 0; r < N_RINGS; r++) begin
      ring_enable[r] = 1'b1;
      ring_base[r]   = {32'h0000_00A0 + 32'(r), 32'h1234_5000 + 32'(r) * 32'h0010_0000};
      ring_size[r]   = 20'd2;
      ring_model[r]  = 0;
    end
    credit_auto   = 1'b1;
    window_slots  = 1'b0;
    credit_ph_q   = 255;
    credit_pd_q   = 4095;
    window_q      = 2047;
    link_q        = 1'b1;
    nak_pending   = 1'b0;
    replay_len    = 0;
    stall         = 1'b0;
    line_rate     = 1;
    link_drop_at  = -1;
    nak_at        = -1;
    flush_at      = -1;
    flush_seen    = 48;
    n_frames      = 0;
    for (int f = 0; f < MAX_FR; f++) begin
      f_admitted[f] = 1'b0;
      f_dropped[f]  = 1'b0;
      f_tlps[f]     = 0;
      f_is_ct[f]    = 1'b0;
      f_status[f]   = 1'b0;
      f_eof_cyc[f]  = 0;
      f_lat[f]      = -1;
      f_present[f]  = -1;
      f_corrupt[f]  = 1'b0;
      f_ovf[f]      = 1'b0;
      f_cut_cyc[f]  = -1;
    end
  endtask

  // Cut-through frame of a length with good or bad FCS
  task automatic ct(int len, bit bad, int gap = 1);
    add_frame(len, 5, 1'b1, bad, EXP_CT, gap);
  endtask

  task automatic sf(int len, bit bad, int gap = 1);
    add_frame(len, 1, 1'b0, bad, EXP_SF, gap);
  endtask

  task automatic build_test();
    case (test_name)
      "basic": begin
        int lens [12] = '{64, 65, 79, 100, 128, 255, 256, 257, 512, 1000, 1518, 2048};
        foreach (lens[i]) begin
          ct(lens[i], 1'b0, 3);
          ct(lens[i], 1'b1, 3);
          sf(lens[i], 1'b0, 3);
          sf(lens[i], 1'b1, 3);
        end
        add_frame(300, 2, 1'b0, 1'b0, EXP_SF, 2);
        f_dec_err[n_frames - 1] = 1'b1;
        ct(10, 1'b0, 2);
        ct(16, 1'b0, 2);
        sf(12, 1'b0, 2);
        ct(40, 1'b0, 2);
        ct(64, 1'b0, 2);
        add_frame(300, 6, 1'b1, 1'b0, EXP_CT, 2);
        f_dec_err[n_frames - 1] = 1'b1;
      end
      "flush": begin
        for (int k = 0; k < 3; k++) begin
          sf(200, 1'b0, 3);
          ct(200, 1'b0, 3);
          sf(1000, 1'b0, 3);
          add_frame(100, 5, 1'b1, 1'b0, EXP_EITHER, 1);
          add_frame(80, 1, 1'b0, 1'b0, EXP_SF, 1);
          if (k == 0) begin
            flush_at = n_frames - 1;
          end
        end
        sf(200, 1'b0, 3);
        ct(300, 1'b0, 3);
      end
      "r1": begin
        for (int k = 0; k < 4; k++) begin
          sf(1518, 1'b0);
          sf(64, 1'b0);
          ct(64, 1'b1);
          sf(2048, 1'b0);
          sf(64, 1'b0);
          ct(64, 1'b1);
        end
      end
      "r2": begin
        for (int k = 0; k < 4; k++) begin
          sf(256, 1'b0);
          ct(512, 1'b1);
        end
        ct(2048, 1'b1);
        add_frame(2048, 5, 1'b1, 1'b1, EXP_EITHER);
        add_frame(2048, 5, 1'b1, 1'b0, EXP_EITHER);
        sf(256, 1'b0);
        add_frame(2048, 5, 1'b1, 1'b1, EXP_EITHER);
      end
      "cut_flush": begin
        // A long cut-through frame cut by a flush while its words leave
        // deskew, the look-ahead a chunk or more ahead of the cut
        ct(2000, 1'b0, 400);
        flush_at   = n_frames - 1;
        flush_seen = FLUSH_SEEN;
        sf(300, 1'b0, 400);
        ct(600, 1'b1, 40);
        sf(1000, 1'b0, 40);
      end
      "r8": begin
        line_rate = 0;
        for (int k = 0; k < 120; k++) begin
          ct(65 + (k % 15), 1'b1, 1 + (k % 2));
        end
      end
      "ctsf": begin
        // Long cut-through frames behind a long stored one at line rate:
        // nothing may be lost, a frame may be taken as stored
        for (int k = 0; k < 3; k++) begin
          sf(2048, 1'b0);
          for (int j = 0; j < 3; j++) begin
            add_frame(2048, 5, 1'b1, 1'b0, EXP_EITHER);
          end
        end
        sf(64, 1'b0, 600);
        ct(2048, 1'b0, 2);
        add_frame(2048, 5, 1'b1, 1'b0, EXP_EITHER);
      end
      "rid": begin
        // Requester ID rewritten while frames are in progress
        for (int k = 0; k < 8; k++) begin
          ct(1500, k % 3 == 0);
          sf(1000, 1'b0);
        end
      end
      "bypass_tail": begin
        // Cut-through frames ending on word 4k or 4k + 1, each followed back
        // to back by a stored frame whose first words arrive 1 to 3 cycles
        // after the tail word
        int lens [10] = '{65, 96, 129, 257, 264, 272, 321, 385, 513, 520};
        foreach (lens[i]) begin
          for (int gap = 0; gap <= 1; gap++) begin
            for (int early = 0; early <= 1; early++) begin
              ct(lens[i], 1'b0, 40);
              sf(64 + 16 * early, 1'b0, gap);
              f_early[n_frames - 1] = early;
            end
          end
        end
      end
      "linerate": begin
        // Random classes at line rate, paced by the byte with a 20-byte
        // gap: the east port is 94-96% loaded and nothing may overflow; a
        // cut-through frame may be stored
        int lens [3] = '{64, 65, 79};
        int count [3] = '{200, 300, 200};
        line_rate = 2;
        for (int g = 0; g < 3; g++) begin
          for (int k = 0; k < count[g]; k++) begin
            if ($urandom % 2 == 0) begin
              add_frame(lens[g], 5, 1'b1, 1'b0, EXP_EITHER, 0);
            end else begin
              sf(lens[g], 1'b0, 0);
            end
          end
        end
      end
      "runt_limit": begin
        // A runt of the cut-through class close behind a long stored frame
        // is admitted short of space with its start and end in one event
        int stored [4] = '{2048, 2048, 2049, 4000};
        int runt [4] = '{8, 16, 8, 16};
        foreach (stored[i]) begin
          sf(stored[i], 1'b0, 300);
          ct(runt[i], 1'b0, 2);
          for (int k = 0; k < 10; k++) begin
            add_frame(64 + (k * 159) % 1437, (k % 2 == 0) ? 5 : 1, k % 2 == 0, 1'b0, EXP_EITHER, 16);
          end
        end
      end
      "r9": begin
        for (int k = 0; k < 3; k++) begin
          sf(2048, 1'b0);
          for (int j = 0; j < 30; j++) begin
            sf(64, 1'b0);
          end
        end
      end
      "r10": begin
        // Credit starvation: only one frame's credit at a time
        credit_auto = 1'b0;
        credit_ph_q = 12;
        credit_pd_q = 200;
        ct(300, 1'b1);
        add_frame(300, 5, 1'b1, 1'b0, EXP_SF);
        add_frame(300, 5, 1'b1, 1'b1, EXP_EITHER);
        // Nak while a cut-through frame is committed
        nak_at     = 400;
        replay_len = 200;
        for (int k = 0; k < 6; k++) begin
          add_frame(1000, 5, 1'b1, 1'b1, EXP_EITHER, 30);
        end
      end
      "c1": begin
        credit_auto = 1'b0;
        credit_ph_q = 255;
        credit_pd_q = 4095;
        window_q    = 130;
        add_frame(2048, 5, 1'b1, 1'b1, EXP_SF);
        add_frame(2048, 5, 1'b1, 1'b1, EXP_CT, 600);
      end
      "window": begin
        // 10 flits of the window free: stored. Exactly 12 free: cut-through,
        // and the frame's TLPs and the idle slots between them all fit.
        // 179 slots free: stored
        credit_auto  = 1'b0;
        window_slots = 1'b1;
        window_q     = 150;
        add_frame(2048, 5, 1'b1, 1'b0, EXP_SF);
        add_frame(2048, 5, 1'b1, 1'b1, EXP_CT, 700);
        add_frame(2048, 5, 1'b1, 1'b0, EXP_SF, 900);
      end
      "held": begin
        // Back-to-back frames at line rate, a cut-through frame admitted
        // with stored frames still in the staging buffer
        int lens [20] = '{68, 86, 94, 453, 1831, 349, 491, 291, 535, 1987,
                          1829, 90, 2033, 66, 487, 360, 544, 2016, 441, 443};
        int pcps [20] = '{4, 2, 0, 1, 2, 5, 3, 3, 5, 5, 2, 7, 3, 3, 6, 0, 4, 6, 5, 1};
        line_rate = 2;
        foreach (lens[i]) begin
          add_frame(lens[i], pcps[i], pcps[i] < 4, i == 1, (pcps[i] < 4) ? EXP_EITHER : EXP_SF, 0);
        end
      end
      "heldmix": begin
        // Random back-to-back frames of 64 to 2,048 bytes of both classes at
        // line rate: nothing may be lost
        line_rate = 2;
        for (int k = 0; k < 600; k++) begin
          int len;
          int pcp;
          len = ($urandom % 4 == 0) ? 64 + $urandom % 200 : 64 + $urandom % 1985;
          pcp = $urandom % 8;
          add_frame(len, pcp, pcp < 4, $urandom % 8 == 0, (pcp < 4) ? EXP_EITHER : EXP_SF, 0);
        end
      end
      "heldsweep": begin
        // A stored frame of 1,500 to 2,048 bytes, a 2,048-byte cut-through
        // frame and 64-byte frames back to back, sweeping the space held
        // ahead of the cut-through frame across its limit
        line_rate = 2;
        for (int len = 1500; len <= 2048; len += 12) begin
          sf(len, 1'b0, 0);
          add_frame(2048, 5, 1'b1, 1'b0, EXP_EITHER, 0);
          for (int k = 0; k < 12; k++) begin
            add_frame(64, (k % 2 == 0) ? 5 : 1, k % 2 == 0, 1'b0, (k % 2 == 0) ? EXP_EITHER : EXP_SF, 0);
          end
          f_gap[n_frames - 1] = 900;
        end
      end
      "linkdown": begin
        // Stored frames with the link down: frames that have passed their
        // check count as free, so all three are admitted and later sent
        link_q = 1'b0;
        sf(1200, 1'b0, 1);
        sf(1200, 1'b0, 160);
        sf(800, 1'b0, 160);
      end
      "nakheld": begin
        // A Nak waits behind committed cut-through frames while frames
        // arrive back to back; none is dropped at its start for space that
        // checked stored frames hold
        nak_at     = 150;
        replay_len = 300;
        sf(1000, 1'b0);
        ct(1500, 1'b0, 0);
        add_frame(700, 5, 1'b1, 1'b1, EXP_EITHER, 0);
        add_frame(1200, 5, 1'b1, 1'b0, EXP_EITHER, 0);
        for (int k = 0; k < 4; k++) begin
          sf(600, 1'b0, 0);
        end
      end
      "c2": begin
        ct(64, 1'b1);
        ct(64, 1'b0);
        ct(2048, 1'b1);
        ct(2048, 1'b0);
        ct(80, 1'b1);
        ct(77, 1'b1);
        ct(78, 1'b0);
        ct(79, 1'b1);
        ct(76, 1'b1);
      end
      "c3": begin
        link_drop_at  = 600;
        link_drop_len = 40;
        for (int k = 0; k < 8; k++) begin
          add_frame(1500, 5, 1'b1, 1'b0, EXP_EITHER);
          add_frame(700, 1, 1'b0, 1'b0, EXP_EITHER);
        end
      end
      "c5": begin
        sf(2048, 1'b0);
        for (int k = 0; k < 60; k++) begin
          add_frame(65, 5, 1'b1, 1'b0, EXP_EITHER);
          sf(65, 1'b0);
        end
      end
      "c6": begin
        for (int k = 0; k < 4; k++) begin
          sf(256, 1'b0, 300);
          ct(512, 1'b1, 1);
          sf(256, 1'b0, 300);
          ct(2048, 1'b1, 1);
          sf(1024, 1'b0, 300);
          ct(1500, 1'b1, 1);
          sf(256, 1'b0, 300);
          sf(256, 1'b0, 1);
          ct(2048, 1'b0, 1);
        end
      end
      "probe": begin
        // Short cut-through frame with a bad FCS close behind a short stored
        // frame, whose TLP must not start inside the cut-through deadline
        int stored [6] = '{128, 144, 160, 176, 192, 200};
        int cut [5] = '{180, 200, 220, 240, 250};
        foreach (stored[i]) begin
          for (int gap = 0; gap <= 13; gap++) begin
            foreach (cut[j]) begin
              sf(stored[i], 1'b0, 25);
              ct(cut[j], 1'b1, gap);
            end
          end
        end
      end
      "r5": begin
        for (int k = 0; k < 12; k++) begin
          add_frame(1500, 5, 1'b1, k % 3 == 0, EXP_EITHER, 2);
          add_frame(300, 1, 1'b0, 1'b0, EXP_EITHER, 2);
        end
      end
      "stall": begin
        int lens [6] = '{64, 65, 300, 1024, 1518, 2048};
        for (int k = 0; k < 36; k++) begin
          add_frame(lens[k % 6], (k % 2 == 0) ? 5 : 1, k % 2 == 0, k % 5 == 0, EXP_EITHER, 1);
          f_lat_free[n_frames - 1] = 1'b1;
        end
      end
      "early": begin
        int lens [14] = '{17, 31, 32, 64, 65, 79, 255, 256, 257, 511, 1000, 1518, 2048, 2049};
        for (int k = 0; k < 4; k++) begin
          foreach (lens[i]) begin
            ct(lens[i], (i + k) % 3 == 0, 1 + (i % 2));
            f_early[n_frames - 1] = ((i + k) % 2 == 0) || (k == 3);
          // Behind a stored 2 KB frame the staging buffer has no room for it
          if (i == 13) begin
            f_expect[n_frames - 1] = EXP_EITHER;
          end
            sf(lens[i], (i + k) % 4 == 1, 1);
            f_early[n_frames - 1] = ((i + k) % 2 == 1) || (k == 3);
          end
        end
        for (int k = 0; k < 40; k++) begin
          ct(65 + (k % 15), k % 2 == 0, 1);
          f_early[n_frames - 1] = k % 3 != 0;
        end
      end
      "oversize": begin
        // Frames behind a waiting frame during a replay
        nak_at     = 120;
        replay_len = 900;
        sf(2048, 1'b0);
        add_frame(2049, 1, 1'b0, 1'b0, EXP_SF);
        add_frame(9000, 1, 1'b0, 1'b0, EXP_SF);
        add_frame(2049, 5, 1'b1, 1'b0, EXP_EITHER, 400);
        add_frame(9000, 5, 1'b1, 1'b0, EXP_EITHER);
        sf(64, 1'b0);
        add_frame(2049, 5, 1'b1, 1'b0, EXP_CT, 1200);
        add_frame(9000, 5, 1'b1, 1'b0, EXP_CT);
        sf(2049, 1'b0);
        add_frame(2048, 5, 1'b1, 1'b1, EXP_EITHER);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // Link and replay events during a run
  always @(posedge clk) begin
    if (rst_n) begin
      if (cyc == link_drop_at) begin
        link_q <= 1'b0;
      end
      if (link_drop_at >= 0 && cyc == link_drop_at + link_drop_len) begin
        link_q        <= 1'b1;
        after_link_up = 1'b1;
      end
      if (cyc == nak_at) begin
        nak_pending <= 1'b1;
      end
      if (test_name == "r10" && cyc == 300) begin
        credit_ph_q <= credit_ph_q + 100;
        credit_pd_q <= credit_pd_q + 3000;
        window_q    <= 2047;
      end
      if (test_name == "c1" && cyc == 500) begin
        window_q <= 2047;
      end
      if (test_name == "window" && cyc == 800) begin
        window_q <= 180;
      end
      if (test_name == "window" && cyc == 1800) begin
        window_q <= 179;
      end
      if (test_name == "linkdown" && cyc == 1400) begin
        link_q        <= 1'b1;
        after_link_up = 1'b1;
      end
      if (test_name == "r5" && cyc == 150) begin
        ring_base[5] <= 64'h0000_7777_0000_0000;
      end
      if (test_name == "r5" && cyc == 420) begin
        ring_size[1] <= 20'd1;
      end
      if (test_name == "r5" && cyc == 700) begin
        ring_enable[5] <= 1'b0;
      end
      if (test_name == "r5" && cyc == 1100) begin
        ring_enable[5] <= 1'b1;
        ring_base[5]   <= 64'h0000_8888_0000_3000;
        ring_size[5]   <= 20'd3;
      end
      if (test_name == "rid" && (cyc % 97) == 0) begin
        requester_id <= requester_id + 16'h0101;
      end
      if (test_name == "stall") begin
        stall <= ($urandom % 100) < 15;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Final checks
  // ---------------------------------------------------------------------------
  task automatic final_checks();
    int n_ok;
    int n_ct;
    int n_null;
    int n_fcs;
    int n_len;
    int n_dec;
    int n_ovf;
    bit drops_allowed;
    n_ok   = 0;
    n_ct   = 0;
    n_null = 0;
    n_fcs  = 0;
    n_len  = 0;
    n_dec  = 0;
    n_ovf  = 0;
    drops_allowed = test_name == "stall" || test_name == "oversize" || test_name == "r5" ||
                    test_name == "nakheld";
    for (int f = 0; f < n_frames; f++) begin
      int  eff_len;
      int  tlps_exp;
      bit  bad;
      bit  oversize;
      bit  lost;
      eff_len  = min_int(f_len[f], 2048);
      tlps_exp = (eff_len + 255) / 256;
      oversize = f_len[f] > 2048;
      bad      = f_fcs_bad[f] | f_dec_err[f] | oversize | (f_len[f] < 64);
      lost     = 1'b0;
      if (!f_admitted[f]) begin
        if (!f_dropped[f]) begin
          fail($sformatf("frame %0d never admitted", f));
        end
        continue;
      end
      if (f_corrupt[f] && !(f_is_ct[f] && f_status[f])) begin
        fail($sformatf("frame %0d delivered with wrong payload, %s", f, f_wrong[f]));
      end else if (f_corrupt[f] && !bad && !f_ovf[f] && test_name != "c3") begin
        fail($sformatf("good frame %0d nullified with wrong payload, %s", f, f_wrong[f]));
      end
      if (f_is_ct[f]) begin
        n_ct++;
        if (f_tlps[f] != tlps_exp && !((f_flushed[f] || f_ovf[f]) && f_tlps[f] < tlps_exp)) begin
          fail($sformatf("cut-through frame %0d sent %0d of %0d TLPs", f, f_tlps[f], tlps_exp));
        end
        if (f_status[f]) begin
          n_null++;
        end
        if (f_status[f] != bad) begin
          if (bad || !drops_allowed) begin
            fail($sformatf("cut-through frame %0d status %0d, verdict bad %0d", f, f_status[f], bad));
          end
          lost = 1'b1;
        end
        if (f_expect[f] == EXP_SF) begin
          fail($sformatf("frame %0d sent cut-through, expected stored", f));
        end
      end else begin
        if (bad && f_tlps[f] != 0) begin
          fail($sformatf("failed stored frame %0d was sent", f));
        end
        if (!bad && f_tlps[f] != tlps_exp && test_name != "c3") begin
          if (f_tlps[f] != 0 || !drops_allowed) begin
            fail($sformatf("stored frame %0d sent %0d of %0d TLPs", f, f_tlps[f], tlps_exp));
          end
          lost = 1'b1;
        end
        if (f_expect[f] == EXP_CT) begin
          fail($sformatf("frame %0d stored, expected cut-through", f));
        end
      end
      if (!bad && (f_ovf[f] != lost) && test_name != "c3") begin
        fail($sformatf("frame %0d overflow %0d, lost %0d", f, f_ovf[f], lost));
      end

      // Overflow before decode before length before FCS
      if (lost || f_ovf[f]) begin
        n_ovf++;
      end else if (f_dec_err[f]) begin
        n_dec++;
      end else if (f_len[f] < 64 || oversize) begin
        n_len++;
      end else if (f_fcs_bad[f]) begin
        n_fcs++;
      end else begin
        n_ok++;
      end
    end

    if (ev_count[CNT_FRAMES_RX] != n_frames) begin
      fail($sformatf("FRAMES_RX %0d, frames %0d", ev_count[CNT_FRAMES_RX], n_frames));
    end
    if (ev_count[CNT_TLPS] != tlps_started) begin
      fail($sformatf("TLPS %0d, seen %0d", ev_count[CNT_TLPS], tlps_started));
    end
    if (test_name != "c3") begin
      if (ev_count[CNT_FRAMES_CT] != n_ct) begin
        fail($sformatf("FRAMES_CT %0d, seen %0d", ev_count[CNT_FRAMES_CT], n_ct));
      end
      if (ev_count[CNT_NULLIFIED] != n_null) begin
        fail($sformatf("NULLIFIED %0d, seen %0d", ev_count[CNT_NULLIFIED], n_null));
      end
      if (ev_count[CNT_FRAMES_OK] != n_ok) begin
        fail($sformatf("FRAMES_OK %0d, expected %0d", ev_count[CNT_FRAMES_OK], n_ok));
      end
      if (ev_count[CNT_FCS_ERRORS] != n_fcs) begin
        fail($sformatf("FCS_ERRORS %0d, expected %0d", ev_count[CNT_FCS_ERRORS], n_fcs));
      end
      if (ev_count[CNT_LENGTH_ERRORS] != n_len) begin
        fail($sformatf("LENGTH_ERRORS %0d, expected %0d", ev_count[CNT_LENGTH_ERRORS], n_len));
      end
      if (ev_count[CNT_DECODE_ERRORS] != n_dec) begin
        fail($sformatf("DECODE_ERRORS %0d, expected %0d", ev_count[CNT_DECODE_ERRORS], n_dec));
      end
      if (ev_count[CNT_DROP_OVERFLOW] != n_ovf) begin
        fail($sformatf("DROP_OVERFLOW %0d, expected %0d", ev_count[CNT_DROP_OVERFLOW], n_ovf));
      end
      if (!drops_allowed && (ev_count[CNT_DROP_NOSPACE] != 0 || ev_count[CNT_DROP_RING] != 0)) begin
        fail("unexpected drop");
      end
    end else begin
      int total;
      total = ev_count[CNT_FRAMES_OK] + ev_count[CNT_DROP_LINK];
      if (ev_count[CNT_DROP_LINK] == 0) begin
        fail("link drop discarded no frame");
      end
      if (total != n_frames) begin
        fail($sformatf("FRAMES_OK %0d + DROP_LINK %0d, frames %0d", ev_count[CNT_FRAMES_OK],
                       ev_count[CNT_DROP_LINK], n_frames));
      end
    end
    for (int r = 0; r < N_RINGS; r++) begin
      if (longint'(ring_offset[r]) != ring_model[r]) begin
        fail($sformatf("ring %0d offset %h, expected %h", r, ring_offset[r], ring_model[r]));
      end
    end
    if (test_name == "r5" && stale_seen == 0) begin
      fail("no frame found its ring offset beyond a reduced size");
    end
    if (test_name == "r5" && ev_count[CNT_DROP_RING] == 0) begin
      fail("disabled ring dropped no frame");
    end
    if (test_name == "bypass_tail" && bypass_tails == 0) begin
      fail("no cut-through tail word was formed from the bypass behind the next frame's words");
    end
    if (test_name == "c5" && n_ct >= 60) begin
      fail("no cut-through frame was stored behind the refused stored frame");
    end
    if (test_name == "nakheld" && ev_count[CNT_DROP_NOSPACE] != 0) begin
      fail($sformatf("%0d frames dropped for space while a Nak waited", ev_count[CNT_DROP_NOSPACE]));
    end
    if (test_name == "nakheld" && hold_cycles == 0) begin
      fail("no Nak was held back by a committed cut-through frame");
    end
    if (test_name == "r10" && hold_cycles == 0) begin
      fail("no Nak was held back by a committed cut-through frame");
    end
    if (lat_starts.size() != 0) begin
      fail($sformatf("%0d latency starts never met a status word", lat_starts.size()));
    end
    if (lat_max > LAT_BOUND) begin
      fail($sformatf("nullify latency %0d cycles over the bound", lat_max));
    end else if (lat_max > LAT_PLAN) begin
      fail($sformatf("nullify latency %0d cycles over the pipeline plan", lat_max));
    end
  endtask

  int hold_cycles;

  initial begin
    int idle;
    hold_cycles     = 0;
    errors          = 0;
    tlps_seen       = 0;
    tlps_started    = 0;
    lat_max         = 0;
    present_max     = 0;
    mark_pending    = 1'b0;
    after_link_up   = 1'b0;
    admit_next      = 0;
    stale_seen      = 0;
    trailer_on_flag = 0;
    for (int k = 0; k < 16; k++) begin
      ev_count[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    setup_defaults();
    build_test();
    fr_valid = 1'b0;
    la       = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // Run until driven and drained
    idle = 0;
    while (idle < 3000 && cyc < MAX_CYC) begin
      @(posedge clk);
      if (done_driving && !tlp_valid && !fr_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
      if (nak_pending && replay_hold) begin
        hold_cycles++;
      end
    end
    if (cyc >= MAX_CYC) begin
      fail("watchdog");
    end

    final_checks();
    $display("test %s: frames %0d, cut-through %0d, TLPs %0d, cycles %0d", test_name, n_frames,
             ev_count[CNT_FRAMES_CT], tlps_seen, cyc);
    $display("events rx %0d ok %0d ct %0d null %0d fcs %0d len %0d dec %0d ring %0d nospace %0d overflow %0d link %0d tlps %0d",
             ev_count[CNT_FRAMES_RX], ev_count[CNT_FRAMES_OK], ev_count[CNT_FRAMES_CT], ev_count[CNT_NULLIFIED],
             ev_count[CNT_FCS_ERRORS], ev_count[CNT_LENGTH_ERRORS], ev_count[CNT_DECODE_ERRORS],
             ev_count[CNT_DROP_RING], ev_count[CNT_DROP_NOSPACE], ev_count[CNT_DROP_OVERFLOW],
             ev_count[CNT_DROP_LINK], ev_count[CNT_TLPS]);
    if (test_name == "bypass_tail") begin
      $display("tail words formed from the bypass behind the next frame's words: %0d", bypass_tails);
    end
    $display("FIGURE nullify_latency_cycles %0d", lat_max);
    $display("status word presented at cycle %0d at the latest, trailer on flag word %0d times",
             present_max, trailer_on_flag);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
