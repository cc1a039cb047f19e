diff -Nru a/rtl/cem_async_fifo.sv b/rtl/cem_async_fifo.sv
--- a/rtl/cem_async_fifo.sv
+++ b/rtl/cem_async_fifo.sv
@@ -5,6 +5,7 @@
 ) (
   // WRITE SIDE
   input  logic             wr_clk,
+  input  logic             wr_rst_n,
   input  logic             wr_hold,     // write-side reset, synchronous level
   input  logic             wr_valid,
   input  logic [WIDTH-1:0] wr_data,
@@ -44,6 +45,7 @@
   // FLUSH ON A RESET OF EITHER SIDE
   cem_fifo_flush u_wr_flush (
     .clk       (wr_clk),
+    .rst_n     (wr_rst_n),
     .hold      (wr_hold),
     .peer_flush(rd_flush),
     .flush     (wr_flush),
@@ -53,6 +55,7 @@
 
   cem_fifo_flush u_rd_flush (
     .clk       (rd_clk),
+    .rst_n     (rd_rst_n),
     .hold      (rd_hold),
     .peer_flush(wr_flush),
     .flush     (rd_flush),
diff -Nru a/rtl/cem_fifo_flush.sv b/rtl/cem_fifo_flush.sv
--- a/rtl/cem_fifo_flush.sv
+++ b/rtl/cem_fifo_flush.sv
@@ -3,6 +3,7 @@
   parameter int CLEAR_DELAY = 12
 ) (
   input  logic clk,
+  input  logic rst_n,        // this side's reset, asynchronous assertion
   input  logic hold,         // this side's reset, synchronous level
   input  logic peer_flush,   // flush flag of the other side, not synchronized
   output logic flush,        // flush flag of this side
@@ -16,6 +17,8 @@
   logic peer_seen;
 
   // OTHER SIDE
+  // The synchronizer has no reset: holding it through this side's reset
+  // would hide the other side's flag for two cycles after the release.
   cem_sync u_peer_sync (
     .clk  (clk),
     .rst_n(1'b1),
@@ -24,15 +27,27 @@
   );
 
   // OWN RESET
-  // The own pointer is cleared only after the reset has lasted CLEAR_DELAY
-  // cycles, by which time the other side has seen the flag and stopped
-  // sampling the pointer. A reset shorter than that is stretched by pending.
+  // The flag rises as the reset asserts, so the other side sees it from any
+  // state. The own pointer is cleared only after the flush has lasted
+  // CLEAR_DELAY cycles, by which time the other side has seen the flag and
+  // stopped sampling the pointer. A reset shorter than that is stretched by
+  // pending, which the flag also starts.
   assign own = hold | pending;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      flush <= 1'b1;
+    else
+      flush <= own;
+  end
+
+  // While the other side's flag is seen, that side is blocked and its own
+  // delay covers the wait, so the delay line counts as full and nothing is
+  // pending. This also gives both a known state early in a first reset,
+  // since every side's flag is set by its reset.
   always_ff @(posedge clk) begin
-    delay <= {delay[CLEAR_DELAY-2:0], own};
-    pending <= own & ~&delay;
-    flush <= own;
+    delay <= peer_seen ? '1 : {delay[CLEAR_DELAY-2:0], own};
+    pending <= (own | flush) & ~&delay & ~peer_seen;
   end
 
   assign block = own | peer_seen;
diff -Nru a/rtl/tektite_cem.sv b/rtl/tektite_cem.sv
--- a/rtl/tektite_cem.sv
+++ b/rtl/tektite_cem.sv
@@ -223,6 +223,7 @@
 
   cem_async_fifo #(.DEPTH(16), .WIDTH(36)) u_drive_fifo (
     .wr_clk  (conv_clk),
+    .wr_rst_n(conv_rst_n_sync),
     .wr_hold (conv_hold),
     .wr_valid(drive_valid_in),
     .wr_data ({drive_cavity_in, drive_iq_in}),
@@ -474,6 +475,7 @@
 
   cem_async_fifo #(.DEPTH(16), .WIDTH(37)) u_probe_fifo (
     .wr_clk  (core_clk),
+    .wr_rst_n(core_rst_n_sync),
     .wr_hold (core_hold),
     .wr_valid(probe_write),
     .wr_data ({probe_write_cavity, probe_write_iq}),
