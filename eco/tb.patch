diff --git a/tb/README.rst b/tb/README.rst
index 9ec75ed..4cdcc62 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,7 +51,10 @@ Plusargs                              Coverage
                                       starvation, Nak during a committed frame), C2, C6,
                                       450 groups of short stored frames ahead of bad
                                       cut-through frames of 318 to 368 bytes (deadline
-                                      plan); prints ``FIGURE nullify_latency_cycles``
+                                      plan), 36 clears of NULLIFY_LAT_MAX in those
+                                      groups, each aimed at a status word, every third
+                                      with a read in the same cycle; prints
+                                      ``FIGURE nullify_latency_cycles``
 ``+test=replay``                      Ack, Nak, Nak during a replay, Ack during a
                                       replay, an invalid Ack, window full past the
                                       replay timer, credit starvation, C1, sequence
@@ -62,12 +65,17 @@ Plusargs                              Coverage
 ``+test=resets``                      rx_rst_n0..3 each alone in mid-frame, core_rst_n with
                                       the link kept until retraining (R4), cfg_rst_n in
                                       mid-frame with a read outstanding (R5, R6), link drop
-                                      in mid-TLP (C3); an access after each reset
+                                      in mid-TLP (C3); an access after each reset; a clear
+                                      of NULLIFY_LAT_MAX during the core reset, and one
+                                      beside the first access after the core reset and
+                                      after the cfg reset
 ``+test=registers``                   register map, reset values, base shadow, unmapped
                                       addresses, a read meeting a write, counters read under
                                       traffic, ring disabled and base rewritten in
                                       mid-frame (R5), ring past the table, ring size 0,
-                                      receive disabled, priority mask change
+                                      receive disabled, priority mask change; at the end a
+                                      clear of NULLIFY_LAT_MAX with no strobe and a read of
+                                      it in the same cycle
 ``+test=lanes``                       single sync-header errors inside frames, block lock
                                       loss and marker lock loss with recovery, then every
                                       stream at once in runs of invalid sync headers and
@@ -104,11 +112,13 @@ latency from the lane pins, from the recovered clock edge that delivers the
 word holding the last FCS byte to the flit word with the status DW, and fails
 if the register exceeds that estimate.
 
-A core reset clears the register, so the testbench reads it before each core
-reset and keeps the largest value. A frame cut by a lane reset ends with no
-FCS byte, but the register times it from its end word (up to 29 cycles in the
-resets run), so readings count only up to the first lane reset and again
-after the next core reset.
+A core reset or a write to the register clears it, so the testbench reads it
+before each core reset and clear and keeps the largest value. A latency that
+completes between that read and the clear's third core cycle is not measured,
+which in the fcs run leaves out about half of the 36 frames at which the clears
+are aimed. A frame cut by a lane reset ends with no FCS byte, but the register
+times it from its end word (up to 29 cycles in the resets run), so readings
+count only up to the first lane reset and again after the next core reset.
 
 3. Checks
 =========
@@ -140,7 +150,16 @@ The checks made in every run are the following.
 - Registers: lock status before the first frame and at the end, lane map,
   silence of the register port in cfg_rst_n, SLVERR for a read and a write
   during core_rst_n, and in the registers run byte strobes (WSTRB) on four
-  registers at its end.
+  registers at its end. ID reads 0x45504202.
+- Latency monitor clear: OKAY, or SLVERR during core_rst_n, with BVALID two
+  cycles after the acceptance; a read accepted with the clear returns 0. Each
+  later read of NULLIFY_LAT_MAX is checked against the status words seen at the
+  port from the third core cycle after the clear's acceptance (the cycle in
+  which BVALID rises) on. Its count must lie between the frames surely taken
+  as cut-through and all cut-through-class frames among them, and its largest
+  value must be 0 with no count, and otherwise not above the port-side estimate
+  of those frames. The fcs run fails unless its status words have met the
+  clear's acceptance cycle and each of the next three core cycles.
 - Pass-through: ``pt_out`` is ``pt_in`` of exactly two core_clk cycles before,
   through every reset.
 
@@ -261,6 +280,12 @@ Where the interface leaves a choice open, the testbench assumes the following.
   cycles, which leaves 8 cycles for the port registers.
 - ``FLITS`` counts new flits, or new and replayed flits together.
   ``NULLIFY_LAT_MAX[31:16]`` counts at least every nullified frame.
+- A cut-through-class frame is surely cut-through when it is nullified, or
+  when its first TLP has left the east port before its last FCS word reaches
+  the lanes. Any other may have been stored, and then has no latency.
+- A latency whose status word is at the east port in either core cycle of the
+  cycle in which a read of NULLIFY_LAT_MAX samples may or may not be counted by
+  that read, as for a counter.
 - A frame of the cut-through class must go as cut-through only where the
   admission conditions surely hold. Each committed frame holds 8 header
   credits, 128 data credits and 12 replay flits until its last TLP starts, so
diff --git a/tb/gandak_epb_tb.sv b/tb/gandak_epb_tb.sv
index 3310834..7e4ce5f 100644
--- a/tb/gandak_epb_tb.sv
+++ b/tb/gandak_epb_tb.sv
@@ -99,6 +99,8 @@ module gandak_epb_tb;
   localparam logic [11:0] A_RING_OFFSET  = 12'h400;
   localparam logic [11:0] A_RING         = 12'h800;
 
+  localparam logic [31:0] ID_VALUE = 32'h4550_4202;
+
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
@@ -259,6 +261,8 @@ module gandak_epb_tb;
   real         frame_end_time [FRAMES_MAX];
   logic        frame_first_seen [FRAMES_MAX];
   logic        frame_lane_damage [FRAMES_MAX];
+  bit          frame_sure_ct [FRAMES_MAX];
+  real         frame_status_time [FRAMES_MAX];
 
   // Events
   int          event_word [EVENTS_MAX];
@@ -461,6 +465,10 @@ module gandak_epb_tb;
     s_axil_rready  = 1'b0;
   end
 
+  // Sample point at which the last write and the last read were accepted
+  real write_accept_time;
+  real read_accept_time;
+
   // Address and data phase; the handshake completes at the edge after the sample
   task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response);
@@ -487,6 +495,7 @@ module gandak_epb_tb;
       cfg_step();
       waited++;
     end
+    write_accept_time = $realtime;
     cfg_step();
     s_axil_awvalid = 1'b0;
     s_axil_wvalid  = 1'b0;
@@ -518,6 +527,7 @@ module gandak_epb_tb;
       cfg_step();
       waited++;
     end
+    read_accept_time = $realtime;
     cfg_step();
     s_axil_arvalid = 1'b0;
     s_axil_rready  = 1'b1;
@@ -627,6 +637,54 @@ module gandak_epb_tb;
     end
   endtask
 
+  // A write, and optionally a read, presented in one cycle and accepted together;
+  // both responses must rise exactly two cycles after the acceptance
+  task automatic axi_write_read(input logic [11:0] write_address, input logic [31:0] data,
+                                input logic [3:0] strobes, input bit with_read,
+                                input logic [11:0] read_address, output logic [1:0] write_response,
+                                output logic [31:0] read_data, output logic [1:0] read_response);
+    int waited;
+    s_axil_awaddr  = write_address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata   = data;
+    s_axil_wstrb   = strobes;
+    s_axil_wvalid  = 1'b1;
+    s_axil_araddr  = read_address;
+    s_axil_arvalid = with_read;
+    #0.01;
+    waited = 0;
+    while (!(s_axil_awready || s_axil_wready || s_axil_arready) && waited < AXI_TIMEOUT) begin
+      cfg_step();
+      waited++;
+    end
+    if (!(s_axil_awready && s_axil_wready) || s_axil_arready !== with_read) begin
+      fail($sformatf("write of 0x%03h and read of 0x%03h not accepted in one cycle",
+                     write_address, read_address));
+    end
+    write_accept_time = $realtime;
+    read_accept_time  = $realtime;
+    cfg_step();
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid  = 1'b0;
+    s_axil_arvalid = 1'b0;
+    s_axil_bready  = 1'b1;
+    s_axil_rready  = with_read;
+    #0.01;
+    if (s_axil_bvalid || s_axil_rvalid) begin
+      fail("response one cycle after its acceptance");
+    end
+    cfg_step();
+    if (!s_axil_bvalid || s_axil_rvalid !== with_read) begin
+      fail("no response two cycles after its acceptance");
+    end
+    write_response = s_axil_bresp;
+    read_data      = with_read ? s_axil_rdata : '0;
+    read_response  = with_read ? s_axil_rresp : RESP_OKAY;
+    cfg_step();
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+  endtask
+
   // The port must stay silent while its logic is in reset
   int cfg_reset_cycles;
 
@@ -1066,6 +1124,9 @@ module gandak_epb_tb;
       frame_actual_slot[frame] = slot;
       frame_first_seen[frame]  = 1'b1;
       slot_frame[slot]         = frame;
+
+      // a stored frame cannot start before its last FCS word is in
+      frame_sure_ct[frame] = frame_end_time[frame] == 0.0 || status_time < frame_end_time[frame];
     end
     else begin
       if (!slot_frame.exists(slot)) begin
@@ -1137,6 +1198,7 @@ module gandak_epb_tb;
       if (flags[F_LATENCY] && frame_end_time[frame] > 0.0) begin
         latency_estimate(frame, status_time);
       end
+      status_record(frame, status_time, 1'b1);
     end
     else if (index + 1 == frame_tlps[frame]) begin
       frame_state[frame] = S_GOOD;
@@ -1153,6 +1215,9 @@ module gandak_epb_tb;
       if (flags[F_LATENCY] && flags[F_CT_CLASS] && frame_end_time[frame] > 0.0) begin
         latency_estimate(frame, status_time);
       end
+      if (flags[F_CT_CLASS]) begin
+        status_record(frame, status_time, frame_sure_ct[frame]);
+      end
     end
     if (frame_state[frame] != S_SENDING) begin
       slot_frame.delete(slot);
@@ -1569,6 +1634,8 @@ module gandak_epb_tb;
       frame_actual_slot[frame] = '0;
       frame_end_time[frame]    = 0.0;
       frame_first_seen[frame]  = 1'b0;
+      frame_sure_ct[frame]     = 1'b0;
+      frame_status_time[frame] = 0.0;
       offset += 8;
       for (int tlp = 0; tlp < frame_tlps[frame]; tlp++) begin
         offset += 4 + int'(expect_mem[offset][9:0]);
@@ -1645,12 +1712,12 @@ module gandak_epb_tb;
     logic [31:0] data;
     logic [31:0] old_value;
     logic [1:0]  response;
-    read_expect(A_ID, 32'hFFFF_FFFF, 32'h4550_4201, "ID");
+    read_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     axi_write(A_ID, 32'h0, response);
     if (response !== RESP_OKAY) begin
       fail("write to a read-only register not answered OKAY");
     end
-    read_expect(A_ID, 32'hFFFF_FFFF, 32'h4550_4201, "ID after a write");
+    read_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     read_ok(A_PARAMS, data);
     if (data[5:0] < 6'd8 || data[5:0] > 6'd32 || data[31:6] != '0) begin
       fail($sformatf("PARAMS reads 0x%08h", data));
@@ -1712,6 +1779,20 @@ module gandak_epb_tb;
     read_expect(A_REQUESTER, 32'hFFFF_FFFF, 32'h0000_0A5C, "after the meeting write");
   endtask
 
+  // Clear of the latency monitor at the end, with its count not 0
+  task automatic check_nullify_clear();
+    logic [31:0] data;
+    nullify_read_check("before the clear", data);
+    if (data[31:16] == '0) begin
+      fail("NULLIFY_LAT_MAX counts no latency, so its clear shows nothing");
+    end
+    nullify_clear_meet(32'h0, 4'h0, "with no strobe");
+    nullify_read_check("after the clear", data);
+    if (data !== '0) begin
+      fail($sformatf("NULLIFY_LAT_MAX reads 0x%08h after its clear", data));
+    end
+  endtask
+
   // Byte strobes: a write changes only the bytes whose WSTRB bits are set
   task automatic check_write_strobes();
     check_strobes(A_CTRL, 32'h0000_FF03, 32'h0000_A502);
@@ -1853,6 +1934,7 @@ module gandak_epb_tb;
   task automatic event_core_reset(input int duration_ns);
     logic [31:0] data;
     logic [1:0]  response;
+    logic [1:0]  clear_response;
     int          waited;
     int          retrains_before;
     retrains_before = retrain_count;
@@ -1870,10 +1952,16 @@ module gandak_epb_tb;
     tally_naks          = 0;
     tally_acknak_errors = 0;
     repeat (8) cfg_step();
-    axi_read(A_COUNTER, data, response);
+
+    // a clear beside the read, so that the reset keeps its length
+    axi_write_read(A_NULLIFY_LAT, 32'hFFFF_FFFF, 4'hF, 1'b1, A_COUNTER, clear_response, data,
+                   response);
     if (response !== RESP_SLVERR) begin
       fail($sformatf("core-side read during core reset answered %0d", response));
     end
+    if (clear_response !== RESP_SLVERR) begin
+      fail($sformatf("clear of NULLIFY_LAT_MAX during core reset answered %0d", clear_response));
+    end
     axi_write(A_COUNTER, 32'h0, response);
     if (response !== RESP_SLVERR) begin
       fail($sformatf("core-side write during core reset answered %0d", response));
@@ -1883,11 +1971,18 @@ module gandak_epb_tb;
     core_rst_n   = 1'b1;
     wait_retrain = 1'b1;
 
-    // an access in the first cycle after the reset ends
-    axi_read(A_COUNTER, data, response);
+    // an access in the first cycle after the reset ends, with a clear beside it
+    nullify_clear(32'hFFFF_FFFF, 4'hF, 1'b1, A_COUNTER, clear_response, data, response);
     if (!(response === RESP_SLVERR || (response === RESP_OKAY && data === '0))) begin
       fail($sformatf("first read after core reset answered %0d with 0x%08h", response, data));
     end
+    if (clear_response !== RESP_SLVERR && clear_response !== RESP_OKAY) begin
+      fail($sformatf("clear of NULLIFY_LAT_MAX as core reset ends answered %0d", clear_response));
+    end
+    nullify_read_check("after a clear as core reset ends", data);
+    if (data !== '0) begin
+      fail($sformatf("NULLIFY_LAT_MAX reads 0x%08h after a clear as core reset ends", data));
+    end
     waited = 0;
     while (retrain_count == retrains_before && waited < 200) begin
       @(negedge core_clk);
@@ -1902,7 +1997,9 @@ module gandak_epb_tb;
   task automatic event_cfg_reset(input int duration_ns);
     logic [31:0] data;
     logic [1:0]  response;
+    logic [1:0]  clear_response;
     int          waited;
+    bit          sending;
 
     // read accepted, then master and slave reset together (R6)
     s_axil_araddr  = A_ID;
@@ -1921,13 +2018,30 @@ module gandak_epb_tb;
     cfg_step();
     cfg_rst_n = 1'b1;
 
-    // an access in the first cycle after the reset ends
-    axi_read(A_ID, data, response);
-    if (response !== RESP_OKAY || data !== 32'h4550_4201) begin
+    // an access in the first cycle after the reset ends, with a clear beside it;
+    // the core domain was not reset, so the clear drops what it measured before
+    nullify_clear(32'h0, 4'h0, 1'b1, A_ID, clear_response, data, response);
+    if (response !== RESP_OKAY || data !== ID_VALUE) begin
       fail($sformatf("first read after cfg reset answered %0d with 0x%08h", response, data));
     end
+    if (clear_response !== RESP_OKAY) begin
+      fail($sformatf("clear of NULLIFY_LAT_MAX after cfg reset answered %0d", clear_response));
+    end
     read_expect(A_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after cfg reset");
     program_registers();
+
+    // frames in progress go on through the reset, so the read waits for them
+    waited  = 0;
+    sending = 1'b1;
+    while (sending && waited < 2000) begin
+      sending = 1'b0;
+      for (int frame = 0; frame < frame_count; frame++) begin
+        sending |= frame_state[frame] == S_SENDING;
+      end
+      @(negedge core_clk);
+      waited++;
+    end
+    nullify_read_check("after a clear as cfg reset ends", data);
   endtask
 
   task automatic event_check_lock(input int wanted, input int duration_ns);
@@ -1995,12 +2109,22 @@ module gandak_epb_tb;
   endtask
 
   task automatic run_event(input int index);
-    int  code;
-    int  frame;
-    bit  seen;
+    int          code;
+    int          frame;
+    bit          seen;
+    logic [31:0] data;
     code  = event_code[index];
     frame = event_frame[index];
     wait_lane_word(event_word[index]);
+
+    // latencies measured before a cfg reset, for the clear that follows it; the
+    // read is made ahead of the frame so that the reset keeps its place in it
+    if ((code & 32'h7F) == EV_CFG_RESET) begin
+      nullify_read_check("before the cfg reset", data);
+      if (data[31:16] == '0) begin
+        fail("NULLIFY_LAT_MAX counts no latency before the cfg reset, so its clear shows nothing");
+      end
+    end
     if ((code & EV_DURING) != 0) begin
       if (frame_state[frame] == S_GOOD || frame_state[frame] == S_NULLIFY) begin
         fail($sformatf("event due during frame %0d comes after the frame", frame));
@@ -2216,6 +2340,261 @@ module gandak_epb_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Nullify latency monitor clear
+  // ---------------------------------------------------------------------------
+  localparam int NULLIFY_CLEARS = 36;
+
+  // Status words at the east port since the last clear. A clear accepted in
+  // the cycle sampled at nullify_clear_time drops the latencies of the next two
+  // core cycles, and counts from the third one, in which BVALID rises.
+  bit  nullify_logging;
+  bit  nullify_cleared;
+  real nullify_clear_time;
+  real status_times [$];
+  int  status_frames [$];
+  bit  status_sure [$];
+
+  function automatic void status_record(input int frame, input real status_time, input bit sure);
+    frame_status_time[frame] = status_time;
+    if (nullify_logging) begin
+      status_times.push_back(status_time);
+      status_frames.push_back(frame);
+      status_sure.push_back(sure);
+    end
+  endfunction
+
+  function automatic int cycles_between(input real from, input real to);
+    return int'((to - from) / core_period_ns);
+  endfunction
+
+  // A frame of the cut-through class whose first TLP left before its last FCS
+  // word reached the lanes is surely cut-through, as is every nullified frame.
+  // Other cut-through-class frames may have been stored, so their latencies
+  // give only an upper bound of the count. A latency in the cycle in which the
+  // read samples may or may not be seen.
+  function automatic void nullify_window_check(input string when, input logic [31:0] data,
+                                               input real read_time);
+    int sure;
+    int maybe;
+    int estimate;
+    int after_clear;
+    int after_read;
+    int count;
+    int largest;
+    sure     = 0;
+    maybe    = 0;
+    estimate = 0;
+    for (int index = 0; index < status_times.size(); index++) begin
+      after_clear = cycles_between(nullify_clear_time, status_times[index]);
+      after_read  = cycles_between(read_time, status_times[index]);
+      if (after_clear < 3 || after_read > 2) begin
+        continue;
+      end
+      if (status_sure[index] && after_read <= 0) begin
+        sure++;
+      end
+      else begin
+        maybe++;
+      end
+      if (frame_end_time[status_frames[index]] > 0.0
+          && cycles_between(frame_end_time[status_frames[index]], status_times[index]) > estimate) begin
+        estimate = cycles_between(frame_end_time[status_frames[index]], status_times[index]);
+      end
+    end
+    count   = int'(data[31:16]);
+    largest = int'(data[7:0]);
+    $display("%0t ns: NULLIFY_LAT_MAX %s: %0d latencies, largest %0d (seen %0d, possible %0d more, estimate %0d)",
+             $time, when, count, largest, sure, maybe, estimate);
+    if (data[15:8] != '0) begin
+      fail($sformatf("NULLIFY_LAT_MAX %s reads 0x%08h, unused bits set", when, data));
+    end
+    if (count < sure || count > sure + maybe) begin
+      fail($sformatf("NULLIFY_LAT_MAX %s counts %0d latencies since the clear, expected %0d to %0d",
+                     when, count, sure, sure + maybe));
+    end
+    if (count == 0 && largest != 0) begin
+      fail($sformatf("NULLIFY_LAT_MAX %s holds largest %0d with no latency counted", when, largest));
+    end
+    if (count > 0 && largest > estimate) begin
+      fail($sformatf("NULLIFY_LAT_MAX %s holds largest %0d, above the %0d of the frames counted",
+                     when, largest, estimate));
+    end
+  endfunction
+
+  // Read the monitor, keep its largest value, and check the window since the last clear
+  task automatic nullify_read_check(input string when, output logic [31:0] data);
+    read_ok(A_NULLIFY_LAT, data);
+    if (!nullify_lane_cut && int'(data[7:0]) > nullify_kept) begin
+      nullify_kept = int'(data[7:0]);
+    end
+    if (nullify_cleared) begin
+      nullify_window_check(when, data, read_accept_time);
+    end
+  endtask
+
+  // A clear opens a new window from its acceptance
+  task automatic nullify_clear(input logic [31:0] data, input logic [3:0] strobes,
+                               input bit with_read, input logic [11:0] read_address,
+                               output logic [1:0] response, output logic [31:0] read_data,
+                               output logic [1:0] read_response);
+    nullify_logging = 1'b1;
+    axi_write_read(A_NULLIFY_LAT, data, strobes, with_read, read_address, response, read_data,
+                   read_response);
+    nullify_clear_time = write_accept_time;
+    nullify_cleared    = 1'b1;
+    while (status_times.size() > 0 && cycles_between(nullify_clear_time, status_times[0]) <= 0) begin
+      void'(status_times.pop_front());
+      void'(status_frames.pop_front());
+      void'(status_sure.pop_front());
+    end
+  endtask
+
+  // Clear with a read of the monitor accepted in the same cycle, which returns 0
+  task automatic nullify_clear_meet(input logic [31:0] data, input logic [3:0] strobes,
+                                    input string when);
+    logic [1:0]  response;
+    logic [31:0] read_data;
+    logic [1:0]  read_response;
+    nullify_clear(data, strobes, 1'b1, A_NULLIFY_LAT, response, read_data, read_response);
+    if (response !== RESP_OKAY || read_response !== RESP_OKAY) begin
+      fail($sformatf("clear of NULLIFY_LAT_MAX %s answered %0d, its read %0d", when, response,
+                     read_response));
+    end
+    if (read_data !== '0) begin
+      fail($sformatf("read meeting a clear of NULLIFY_LAT_MAX %s returned 0x%08h", when,
+                     read_data));
+    end
+  endtask
+
+  // Clears across the longest stretch of frames in which every cut-through-class
+  // frame must be nullified, so that every latency is seen at the port. Each
+  // clear is aimed at the status word of the next such frame, from the delay
+  // of the previous one, with an offset that steps across the clear's cycles.
+  task automatic nullify_clear_sweep();
+    int          first;
+    int          best_first;
+    int          best_length;
+    int          targets [$];
+    int          previous;
+    int          target;
+    int          aim;
+    int          met;
+    int          offset;
+    int          waited;
+    int          hits [7];
+    real         present_time;
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [31:0] read_data;
+    logic [1:0]  read_response;
+    logic [31:0] flags;
+    int          aims [6] = '{3, 1, 2, 0, 4, -1};
+
+    // stretch
+    first       = -1;
+    best_first  = 0;
+    best_length = 0;
+    for (int frame = 0; frame <= frame_count; frame++) begin
+      flags = frame < frame_count ? frame_flags[frame] : '1;
+      if (frame < frame_count && !flags[F_LOSSY] && !flags[F_PREFIX]
+          && (!flags[F_CT_CLASS] || flags[F_NULLIFY])) begin
+        first = first < 0 ? frame : first;
+      end
+      else begin
+        if (first >= 0 && frame - first > best_length) begin
+          best_first  = first;
+          best_length = frame - first;
+        end
+        first = -1;
+      end
+    end
+    for (int frame = best_first; frame < best_first + best_length; frame++) begin
+      if (frame_flags[frame][F_CT_CLASS]) begin
+        targets.push_back(frame);
+      end
+    end
+    $display("%0t ns: clears over frames %0d to %0d, %0d cut-through frames", $time, best_first,
+             best_first + best_length - 1, targets.size());
+    if (targets.size() < NULLIFY_CLEARS + 1) begin
+      fail("no stretch of nullified cut-through frames long enough for the clears");
+      return;
+    end
+    for (int index = 0; index < 7; index++) begin
+      hits[index] = 0;
+    end
+
+    // the first frame gives the delay from the lanes to its status word
+    previous = targets[0];
+    waited   = 0;
+    while (frame_status_time[previous] == 0.0 && waited < 200000) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    nullify_read_check("before the clears", data);
+
+    for (int attempt = 0; attempt < NULLIFY_CLEARS; attempt++) begin
+      target = targets[attempt + 1];
+      waited = 0;
+      while (frame_end_time[target] == 0.0 && waited < 20000) begin
+        @(negedge core_clk);
+        waited++;
+      end
+      if (frame_status_time[target] > 0.0) begin
+        fail($sformatf("status word of frame %0d passed before its clear", target));
+        continue;
+      end
+      offset = 0;
+      if (frame_status_time[previous] > 0.0 && frame_end_time[previous] > 0.0) begin
+        offset = cycles_between(frame_end_time[previous], frame_status_time[previous]);
+      end
+
+      // present one cycle ahead of the acceptance that puts the status word at the aim
+      aim          = aims[attempt % 6];
+      present_time = frame_end_time[target] + real'(offset - aim - 2) * core_period_ns;
+      cfg_step();
+      while ($realtime + 2.0 * core_period_ns <= present_time) begin
+        cfg_step();
+      end
+      data = {4{8'(37 * attempt + 11)}};
+      nullify_clear(data, 4'(5 * attempt), attempt % 3 == 2, A_NULLIFY_LAT, response, read_data,
+                    read_response);
+      if (response !== RESP_OKAY) begin
+        fail($sformatf("clear of NULLIFY_LAT_MAX in traffic answered %0d", response));
+      end
+      if (attempt % 3 == 2 && (read_response !== RESP_OKAY || read_data !== '0)) begin
+        fail($sformatf("read meeting a clear in traffic answered %0d with 0x%08h", read_response,
+                       read_data));
+      end
+
+      // read once the frame is out, long before the next status word
+      met    = -99;
+      waited = 0;
+      while (frame_status_time[target] == 0.0 && waited < 400) begin
+        @(negedge core_clk);
+        waited++;
+      end
+      if (frame_status_time[target] > 0.0) begin
+        met = cycles_between(nullify_clear_time, frame_status_time[target]);
+        if (met >= -1 && met <= 5) begin
+          hits[met + 1]++;
+        end
+        previous = target;
+      end
+      nullify_read_check($sformatf("after clear %0d, status word %0d cycles after it", attempt,
+                                   met), data);
+    end
+
+    // the status word must have met the clear in each of its cycles
+    $display("clear cycles met by a status word: before %0d, accepting %0d, first %0d, second %0d, BVALID %0d, later %0d",
+             hits[0], hits[1], hits[2], hits[3], hits[4], hits[5] + hits[6]);
+    for (int index = 1; index <= 4; index++) begin
+      if (hits[index] == 0) begin
+        fail($sformatf("no status word met the clear %0d cycles after its acceptance", index - 1));
+      end
+    end
+  endtask
+
   // Offset after the last admitted frame of a ring
   function automatic int ring_offset_model(input int ring);
     int offset;
@@ -2304,6 +2683,11 @@ module gandak_epb_tb;
     nullify_samples      = 0;
     nullify_kept         = 0;
     nullify_lane_cut     = 1'b0;
+    nullify_logging      = 1'b0;
+    nullify_cleared      = 1'b0;
+    nullify_clear_time   = 0.0;
+    write_accept_time    = 0.0;
+    read_accept_time     = 0.0;
     run_done             = 1'b0;
     case_loaded          = 1'b0;
     frame_count          = 0;
@@ -2360,6 +2744,9 @@ module gandak_epb_tb;
     check_locked("before the first frame");
     check_lane_map(1'b1);
 
+    if (test_name == "fcs" && case_name == "fcs") begin
+      nullify_clear_sweep();
+    end
     for (int index = 0; index < event_count; index++) begin
       run_event(index);
     end
@@ -2383,6 +2770,7 @@ module gandak_epb_tb;
     end
     if (test_name == "registers") begin
       check_write_strobes();
+      check_nullify_clear();
     end
     if (test_name == "workload") begin
       line_rate = line_rate_pct();
@@ -2402,7 +2790,7 @@ module gandak_epb_tb;
       nullify_latency = nullify_kept;
     end
     else if (nullify_kept > nullify_latency) begin
-      $display("nullify latency: %0d cycles kept before a core reset", nullify_kept);
+      $display("nullify latency: %0d cycles kept before a core reset or a clear", nullify_kept);
       nullify_latency = nullify_kept;
     end
     $display("FIGURE nullify_latency_cycles %0d", nullify_latency);
