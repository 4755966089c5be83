diff -ru a/rtl/reg_bank.v b/rtl/reg_bank.v
--- a/rtl/reg_bank.v	2026-12-24 07:48:15.162512242 +0000
+++ b/rtl/reg_bank.v	2026-12-24 07:48:23.929587391 +0000
@@ -12,6 +12,8 @@
     output wire        acc_error,
     input  wire        core_clk,
     input  wire        core_rst,
+    input  wire        orxa_rst_n,
+    input  wire        orxb_rst_n,
     output wire        run_start,
     output wire        run_abort,
     output wire [9:0]  cfg_delay_a,
@@ -28,7 +30,7 @@
     localparam [7:0]  ADDR_DELAY_B = 8'h04;
     localparam [7:0]  ADDR_ROWS    = 8'h05;
 
-    localparam [15:0] BLOCK_ID     = 16'h5D01;
+    localparam [15:0] BLOCK_ID     = 16'h5D02;
     localparam [9:0]  ROWS_RESET   = 10'd1021;
     localparam [15:0] ROWS_MIN     = 16'd24;
     localparam [15:0] ROWS_MAX     = 16'd1021;
@@ -70,6 +72,29 @@
     wire done_edge = (done_toggle_ring != done_seen_q) && !ring_rst && !core_in_reset;
 
     // ------------------------------------------------------------------------
+    // Lane reset pins
+    // ------------------------------------------------------------------------
+    // The pins are sampled on the ring clock, not taken from the lane
+    // domains, so a lane whose clock has stopped still shows its reset.
+    wire lane_a_rst_n_ring;
+    wire lane_b_rst_n_ring;
+
+    sync_cell u_lane_a_rst_to_ring (
+        .clk (ring_clk),
+        .d   (orxa_rst_n),
+        .q   (lane_a_rst_n_ring)
+    );
+
+    sync_cell u_lane_b_rst_to_ring (
+        .clk (ring_clk),
+        .d   (orxb_rst_n),
+        .q   (lane_b_rst_n_ring)
+    );
+
+    wire lane_a_in_reset = !lane_a_rst_n_ring;
+    wire lane_b_in_reset = !lane_b_rst_n_ring;
+
+    // ------------------------------------------------------------------------
     // Access decode
     // ------------------------------------------------------------------------
     reg       busy_q;
@@ -109,6 +134,9 @@
         if (is_control && acc_write && start_bit && busy_q) begin
             refused = 1'b1;
         end
+        if (is_control && acc_write && start_bit && (lane_a_in_reset || lane_b_in_reset)) begin
+            refused = 1'b1;
+        end
         if (is_setup && acc_write && busy_q) begin
             refused = 1'b1;
         end
@@ -120,7 +148,7 @@
     wire accept       = acc_valid && acc_write && !refused;
     wire start_accept = accept && is_control && start_bit;
 
-    wire [15:0] status = {run_q, 2'b00, core_in_reset, aborted_q, flags_q, done_q, busy_q};
+    wire [15:0] status = {run_q, lane_b_in_reset, lane_a_in_reset, core_in_reset, aborted_q, flags_q, done_q, busy_q};
 
     reg [15:0] read_data;
 
diff -ru a/rtl/similaun_dpd.v b/rtl/similaun_dpd.v
--- a/rtl/similaun_dpd.v	2026-12-24 07:48:15.162991539 +0000
+++ b/rtl/similaun_dpd.v	2026-12-24 07:48:23.924812444 +0000
@@ -180,6 +180,8 @@
         .acc_error   (acc_error),
         .core_clk    (core_clk),
         .core_rst    (rst_regs_q),
+        .orxa_rst_n  (orxa_rst_n),
+        .orxb_rst_n  (orxb_rst_n),
         .run_start   (run_start),
         .run_abort   (run_abort),
         .cfg_delay_a (cfg_delay_a),
