diff --git a/rtl/epb_counters.sv b/rtl/epb_counters.sv
index a0176b9..ed7c69b 100644
--- a/rtl/epb_counters.sv
+++ b/rtl/epb_counters.sv
@@ -19,6 +19,7 @@ module epb_counters
   input  logic                  lat_start,
   input  logic                  mark_out,
   input  logic                  lat_clear,
+  input  logic                  window_clear,
   output logic [7:0]            latency_max,
   output logic [15:0]           latency_samples
 );
@@ -91,11 +92,17 @@ module epb_counters
     end
   end
 
+  // A window clear empties both fields and wins over a sample in the same
+  // cycle. Starts still waiting keep their ages and count in the new window.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       latency_max     <= '0;
       latency_samples <= '0;
     end
+    else if (window_clear) begin
+      latency_max     <= '0;
+      latency_samples <= '0;
+    end
     else if (pop) begin
       if (sample > latency_max) begin
         latency_max <= sample;
diff --git a/rtl/epb_regs.sv b/rtl/epb_regs.sv
index d540bb8..3d19cf3 100644
--- a/rtl/epb_regs.sv
+++ b/rtl/epb_regs.sv
@@ -46,6 +46,7 @@ module epb_regs
   input  logic [11:0]                       credit_pd,
   input  logic [7:0]                        nullify_latency_max,
   input  logic [15:0]                       nullify_samples,
+  output logic                              nullify_clear,
   output logic [3:0]                        counter_index,
   input  logic [31:0]                       counter_value,
   input  logic [N_RINGS-1:0][31:0]          ring_offset,
@@ -65,7 +66,7 @@ module epb_regs
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
   localparam logic [1:0]  RESP_DECERR = 2'b11;
-  localparam logic [31:0] BLOCK_ID    = 32'h4550_4201;
+  localparam logic [31:0] BLOCK_ID    = 32'h4550_4202;
   localparam int          RING_SEL_W  = $clog2(N_RINGS);
 
   // Register groups
@@ -191,6 +192,11 @@ module epb_regs
   assign write_error  = write_decode.core_side & ~core_rst_n;
   assign write_local  = write_go_q & (write_decode.group == GROUP_LOCAL);
 
+  // Any write to NULLIFY_LAT_MAX clears the monitor, whatever its data and
+  // strobes. It needs no core reset gating, since the core reset clears the
+  // monitor itself, and the write is then answered SLVERR.
+  assign nullify_clear = write_local & (write_address_q[5:2] == 4'hB);
+
   assign s_axil_awready = write_ready_q;
   assign s_axil_wready  = write_ready_q;
   assign s_axil_bvalid  = bvalid_q;
diff --git a/rtl/gandak_epb.sv b/rtl/gandak_epb.sv
index 0d26a78..2898c43 100644
--- a/rtl/gandak_epb.sv
+++ b/rtl/gandak_epb.sv
@@ -374,6 +374,7 @@ module gandak_epb #(
   logic [31:0] counter_value;
   logic [7:0]  latency_max;
   logic [15:0] latency_samples;
+  logic        latency_clear;
 
   epb_counters u_counters (
     .clk             (core_clk),
@@ -384,6 +385,7 @@ module gandak_epb #(
     .lat_start       (lat_start),
     .mark_out        (mark_out),
     .lat_clear       (~link_active),
+    .window_clear    (latency_clear),
     .latency_max     (latency_max),
     .latency_samples (latency_samples)
   );
@@ -429,6 +431,7 @@ module gandak_epb #(
     .credit_pd           (credit_pd),
     .nullify_latency_max (latency_max),
     .nullify_samples     (latency_samples),
+    .nullify_clear       (latency_clear),
     .counter_index       (counter_index),
     .counter_value       (counter_value),
     .ring_offset         (ring_offset),
