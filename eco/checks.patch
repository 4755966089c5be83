diff -ruN a/scripts/reset_x_tb.sv b/scripts/reset_x_tb.sv
--- a/scripts/reset_x_tb.sv	2026-12-24 07:43:53.436446185 +0000
+++ b/scripts/reset_x_tb.sv	2026-12-24 08:11:14.377302570 +0000
@@ -11,10 +11,11 @@
     localparam real RESET_NS  = 40.0;
     localparam real SETTLE_NS = 100.0;
 
-    localparam logic [7:0]  ADDR_ID     = 8'h00;
-    localparam logic [7:0]  ADDR_STATUS = 8'h02;
-    localparam logic [15:0] ID_VALUE    = 16'h5D01;
-    localparam logic [15:0] STATUS_IDLE = 16'h0000;
+    localparam logic [7:0]  ADDR_ID      = 8'h00;
+    localparam logic [7:0]  ADDR_CONTROL = 8'h01;
+    localparam logic [7:0]  ADDR_STATUS  = 8'h02;
+    localparam logic [15:0] ID_VALUE     = 16'h5D02;
+    localparam logic [15:0] STATUS_IDLE  = 16'h0000;
 
     int failures = 0;
 
@@ -43,9 +44,12 @@
         forever #(LANE_NS / 2.0) orxa_clk = !orxa_clk;
     end
 
+    // Lane B's clock can be stopped, low, as by a receiver that is switched off
+    bit orxb_run = 1'b1;
+
     initial begin
         #1.1;
-        forever #(LANE_NS / 2.0) orxb_clk = !orxb_clk;
+        forever #(LANE_NS / 2.0) if (orxb_run || orxb_clk) orxb_clk = !orxb_clk;
     end
 
     initial begin
@@ -186,6 +190,35 @@
         end
     endtask
 
+    // A write frame; its header comes back with ERROR set when it was refused
+    task automatic ring_write(input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] header,
+                              output bit answered);
+        @(negedge ring_clk);
+        ring_in_valid = 1'b1;
+        ring_in_data  = {8'h40, addr};
+        @(negedge ring_clk);
+        ring_in_data  = wdata;
+        @(negedge ring_clk);
+        ring_in_valid = 1'b0;
+        ring_in_data  = 16'h0000;
+        answered = 1'b0;
+        header   = 'x;
+        for (int waited = 0; waited < 8; waited++) begin
+            if (ring_out_valid === 1'b1) begin
+                header = ring_out_data;
+                @(negedge ring_clk);
+                answered = ring_out_valid === 1'b1 && ring_out_data === wdata;
+                break;
+            end
+            @(negedge ring_clk);
+        end
+    endtask
+
+    // STATUS bits 10 and 11 show the lane reset pins, whatever else is known
+    function automatic logic [1:0] lane_pins_low();
+        return {!orxb_rst_n, !orxa_rst_n};
+    endfunction
+
     task automatic check_registers(input string phase, input bit status_known);
         logic [15:0] header, data;
         bit          answered;
@@ -201,8 +234,11 @@
             fail($sformatf("%s: STATUS read answered %h %h", phase, header, data));
         else if (header !== {8'h80, ADDR_STATUS})
             fail($sformatf("%s: STATUS read header %h, expected %h", phase, header, {8'h80, ADDR_STATUS}));
-        else if (status_known && data !== STATUS_IDLE)
-            fail($sformatf("%s: STATUS %h, expected its reset value %h", phase, data, STATUS_IDLE));
+        else if (data[11:10] !== lane_pins_low())
+            fail($sformatf("%s: STATUS %h, expected bits 11:10 at %b from the lane reset pins", phase, data, lane_pins_low()));
+        else if (status_known && data !== (STATUS_IDLE | {4'h0, lane_pins_low(), 10'h000}))
+            fail($sformatf("%s: STATUS %h, expected its reset value %h with the lane bits %b", phase, data, STATUS_IDLE,
+                           lane_pins_low()));
         $display("%s STATUS %h", pad(phase, 14), data);
     endtask
 
@@ -225,7 +261,8 @@
     initial begin : sequence_of_resets
         int control_x, other_x, start_x;
 
-        $display("reset check: every reset held %.0f ns from an unknown start, then each alone", RESET_NS);
+        $display("reset check: every reset held %.0f ns from an unknown start, then each alone, then lane B with its clock stopped",
+                 RESET_NS);
 
         // Before the first clock edge the start must be unknown, or the
         // check proves nothing
@@ -252,6 +289,39 @@
         hold_reset(1'b0, 1'b0, 1'b0, 1'b1);
         check_registers("ring_rst_n", 1'b1);
 
+        // Each lane pin held low with its clock running: its bit is 1
+        orxa_rst_n = 1'b0;
+        #(RESET_NS);
+        check_registers("orxa_rst_n low", 1'b1);
+        orxa_rst_n = 1'b1;
+        orxb_rst_n = 1'b0;
+        #(RESET_NS);
+        check_registers("orxb_rst_n low", 1'b1);
+        orxb_rst_n = 1'b1;
+        #(SETTLE_NS);
+
+        // Lane B's clock stops, then its pin falls: the lane domain never
+        // sees the reset, but its bit is known and 1 and START is refused
+        begin
+            logic [15:0] header;
+            bit          answered;
+            orxb_run = 1'b0;
+            #(2 * LANE_NS);
+            orxb_rst_n = 1'b0;
+            #(RESET_NS);
+            check_registers("lane B stopped", 1'b1);
+            ring_write(ADDR_CONTROL, 16'h0001, header, answered);
+            if (!answered) fail("lane B stopped: no answer to the START");
+            else if (header !== {8'hE0, ADDR_CONTROL})
+                fail($sformatf("lane B stopped: START answered %h, expected %h (refused)", header, {8'hE0, ADDR_CONTROL}));
+            check_registers("START refused", 1'b1);
+            orxb_run = 1'b1;
+            #(RESET_NS);
+            orxb_rst_n = 1'b1;
+            #(SETTLE_NS);
+            check_registers("lane B back", 1'b1);
+        end
+
         #(2 * RING_NS);
         watching = 1'b0;
 
