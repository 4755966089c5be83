--- a/design.json	2026-12-24 07:43:53.429606813 +0000
+++ b/design.json	2026-12-24 08:03:37.227884432 +0000
@@ -94,7 +94,8 @@
       "+test=lane_reset",
       "+test=ring_reset",
       "+test=all_resets +seed=2",
-      "+test=overflow"
+      "+test=overflow",
+      "+test=lane_status"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/pending b/tb/pending
--- a/tb/pending	2026-12-24 07:43:53.438189788 +0000
+++ b/tb/pending	2026-12-24 08:24:04.719378917 +0000
@@ -1,6 +1,7 @@
 bench-scope:start-sweep  each of the 33 start handshake points is followed by a probe run that a lane reset ends in its capture, which shows one start reaching the core and its end returning. Coefficients are compared only in the one whole run after the last point, because a whole run costs about one second of simulation
 bench-scope:lane-fifo-sweep  the lane FIFO transfer sweep has ten points (lane domain in reset from the write edge to three lane cycles after it, core domain from one to six core cycles after it), each followed by a whole run, and the points ride along the align and bands runs
-bench-scope:lane-clocks  outside the workload run the lane clocks stop, low, while the solver runs and no lane sample is due, and lane A and lane B share one phase except in the all_resets run. Both choices save simulation time
+bench-scope:lane-clocks  outside the workload run the lane clocks stop, low, while the solver runs and no lane sample is due, and lane A and lane B share one phase except in the all_resets run and, once a lane clock has been stopped and started again, in the lane_status run. Both choices save simulation time
+bench-scope:lane-bit-bound  a STATUS read or START executed within 0.1 ns of two ring cycles after a lane reset pin changes is not judged, which leaves room for the first synchronizer flop's setup; the nine bursts of the lane_status run place the pin change so that a frame is executed 0.5, 1.5 or 2.5 ring cycles after it, by turns for each lane and with a random 0.4 cycles either way, rather than at every phase
 bench-scope:overflow  the overflow runs compare coefficient order, coef_last and the STATUS flags, not coefficient values, since no vectors exist for a capture with dropped samples
 bench-scope:ring-first-cycle  a frame that starts in the first ring cycle after release, with only idle cycles inside the reset before it, is not checked, because the interface does not say whether those idle cycles count. A burst across the release (dropped whole) and a frame after one idle cycle out of reset are checked
 bench-scope:solve-end-sweep  the ports do not show when the last row pair enters the solver, so the core resets near the end of the solve are placed by the specification's row pair period model (640 cycles at two engines), at five points 3% apart that cover 0.88 to 1.00 of ROWS periods after the capture. After each of them coefficients are watched for until 2,000 cycles past the time that a whole run of the same case took from its START, and after the lane reset that ends a capture for that time counted from the reset
diff -ruN a/tb/similaun_dpd_tb.sv b/tb/similaun_dpd_tb.sv
--- a/tb/similaun_dpd_tb.sv	2026-12-24 07:43:53.438189788 +0000
+++ b/tb/similaun_dpd_tb.sv	2026-12-24 08:24:04.718911272 +0000
@@ -22,7 +22,7 @@
     localparam bit [7:0]  ADDR_DELAY_B     = 8'h04;
     localparam bit [7:0]  ADDR_ROWS        = 8'h05;
 
-    localparam bit [15:0] ID_VALUE         = 16'h5D01;
+    localparam bit [15:0] ID_VALUE         = 16'h5D02;
     localparam bit [15:0] ROWS_RESET       = 16'h03FD;
 
     localparam int        BUSY             = 0;
@@ -35,6 +35,8 @@
     localparam int        LANE_RESET       = 7;
     localparam int        ABORTED          = 8;
     localparam int        CORE_RESET       = 9;
+    localparam int        LANE_A_RESET     = 10;
+    localparam int        LANE_B_RESET     = 11;
 
     localparam int        PICK_CORE        = 1;
     localparam int        PICK_LANE_A      = 2;
@@ -106,9 +108,12 @@
     bit     clocks_go           = 1'b0;
     bit     lanes_run           = 1'b1;
     bit     lane_pause_ok       = 1'b0;
+    bit     lane_a_off          = 1'b0;
+    bit     lane_b_off          = 1'b0;
 
     longint core_cycle          = 0;
     longint lane_a_cycle        = 0;
+    longint lane_b_cycle        = 0;
     longint ring_cycle          = 0;
     real    core_rise_ns        = 0.0;
     real    lane_a_next_rise_ns = 0.0;
@@ -124,7 +129,8 @@
     // 2.0345 ns is not a whole number of picoseconds, so cycles of 2.034 and
     // 2.035 ns alternate and the mean period is exact. Outside the workload
     // the lane clocks stop, low, while the solver runs and no lane sample is
-    // due, which saves a third of the events of a run.
+    // due, which saves a third of the events of a run. A lane's own off bit
+    // stops its clock alone, low, as a receiver that is switched off does.
     initial begin : lane_a_clock
         int cycle_ps;
         bit odd;
@@ -132,7 +138,7 @@
         wait (clocks_go);
         #(lane_a_phase_ns);
         forever begin
-            if (!lanes_run) wait (lanes_run);
+            if (!lanes_run || lane_a_off) wait (lanes_run && !lane_a_off);
             cycle_ps = (lane_a_hps + int'(odd)) / 2;
             odd      = ~odd;
             orxa_clk = 1'b1;
@@ -150,7 +156,7 @@
         wait (clocks_go);
         #(lane_b_phase_ns);
         forever begin
-            if (!lanes_run) wait (lanes_run);
+            if (!lanes_run || lane_b_off) wait (lanes_run && !lane_b_off);
             cycle_ps = (lane_b_hps + int'(odd)) / 2;
             odd      = ~odd;
             orxb_clk = 1'b1;
@@ -179,7 +185,19 @@
         core_rise_ns = $realtime;
     end
 
-    always @(posedge orxa_clk) lane_a_cycle = lane_a_cycle + 1;
+    // Rising lane edges by number, for the edge on which a lane leaves reset
+    real    lane_a_edge_ns [256];
+    real    lane_b_edge_ns [256];
+
+    always @(posedge orxa_clk) begin
+        lane_a_edge_ns[lane_a_cycle[7:0]] = $realtime;
+        lane_a_cycle = lane_a_cycle + 1;
+    end
+
+    always @(posedge orxb_clk) begin
+        lane_b_edge_ns[lane_b_cycle[7:0]] = $realtime;
+        lane_b_cycle = lane_b_cycle + 1;
+    end
 
     // ========================================================================
     // Design under test
@@ -399,6 +417,7 @@
     logic [15:0] ring_drv_data  [256];
     bit          ring_obs_valid [256];
     logic [15:0] ring_obs_data  [256];
+    real         ring_edge_ns   [256];
 
     // A size cast would keep the sign of the cycle count and index outside
     // the history, so the slot is a part-select
@@ -411,6 +430,7 @@
     always @(posedge ring_clk) begin
         ring_drv_valid[ring_cycle[7:0]] = ring_in_valid;
         ring_drv_data[ring_cycle[7:0]]  = ring_in_data;
+        ring_edge_ns[ring_cycle[7:0]]   = $realtime;
         ring_cycle = ring_cycle + 1;
     end
 
@@ -462,6 +482,8 @@
         if (value[LANE_RESET]) text = {text, " LANE_RESET"};
         if (value[ABORTED])    text = {text, " ABORTED"};
         if (value[CORE_RESET]) text = {text, " CORE_RESET"};
+        if (value[LANE_A_RESET]) text = {text, " LANE_A_RESET"};
+        if (value[LANE_B_RESET]) text = {text, " LANE_B_RESET"};
         return {text, ")"};
     endfunction
 
@@ -491,6 +513,7 @@
     bit          ring_error        = 1'b0;
     bit          ring_answered     = 1'b0;
     longint      ring_start_core_cycle = 0;
+    longint      ring_first_cycle      = 0;
 
     initial begin : ring_master
         longint first;
@@ -508,6 +531,7 @@
             // Bursts with one idle cycle after each
             @(negedge ring_clk);
             first                 = ring_cycle;
+            ring_first_cycle      = ring_cycle;
             ring_start_core_cycle = core_cycle;
             index                 = 0;
             total                 = 0;
@@ -974,6 +998,7 @@
                 if (arrived) begin
                     wait_done(status);
                     if (status[BUSY] !== 1'b0 || status[ABORTED] !== 1'b0 || status[CORE_RESET] !== 1'b0 ||
+                        status[LANE_B_RESET:LANE_A_RESET] !== 2'b00 ||
                         status[15:12] !== 4'(run_number) || (status[7:2] & case_mask) !== (c.flags() & case_mask)) begin
                         fail($sformatf("STATUS after the run is %s, expected DONE, RUN %0d and flags 0x%02h (mask 0x%02h)",
                                        status_text(status), run_number, c.flags(), case_mask));
@@ -2018,6 +2043,415 @@
     endtask
 
     // ========================================================================
+    // Test: lane reset bits in STATUS
+    // ========================================================================
+    // LANE_A_RESET and LANE_B_RESET show the lane reset pins through two flops
+    // on the ring clock, with or without the lane clock. A STATUS read takes
+    // the bits on the edge that executes it (the edge after its data word),
+    // so it returns a pin's new level when it is executed more than two ring
+    // cycles after the pin changed, and the old level when it is executed
+    // less than two ring cycles after. Reads within LANE_BIT_MARGIN_NS of the
+    // bound are not judged, which leaves room for the first flop's setup.
+    localparam int  BURST_FRAMES       = 8;
+    localparam real LANE_BIT_MARGIN_NS = 0.1;
+
+    // Bursts of each lane take turns at placing the fourth frame's execution
+    // 0.5, 1.5 and 2.5 ring cycles after the pin change, give or take 0.4,
+    // so that the bound is tested from both sides and one flop more or less
+    // on either lane's path fails
+    int lane_bursts [2] = '{0, 0};
+
+    function automatic int lane_pick(input int lane);
+        return lane == 0 ? PICK_LANE_A : PICK_LANE_B;
+    endfunction
+
+    function automatic int lane_bit(input int lane);
+        return lane == 0 ? LANE_A_RESET : LANE_B_RESET;
+    endfunction
+
+    // The lane domain leaves reset on the second rising lane edge after the
+    // pin rises; a lane whose clock has not run that far is still in reset
+    function automatic real lane_release_ns(input int lane, input real rise_ns, input longint edges_before);
+        longint edges_now;
+        int     seen;
+        real    edge_ns;
+        edges_now = (lane == 0) ? lane_a_cycle : lane_b_cycle;
+        seen      = 0;
+        for (longint n = edges_before - 1; n < edges_now; n++) begin
+            if (n < 0) continue;
+            edge_ns = (lane == 0) ? lane_a_edge_ns[n[7:0]] : lane_b_edge_ns[n[7:0]];
+            if (edge_ns > rise_ns) begin
+                seen++;
+                if (seen == 2) return edge_ns;
+            end
+        end
+        return 1.0e12;
+    endfunction
+
+    // The lane's clock off or on, each at a falling edge, with its stream idle
+    task automatic lane_clock(input int lane, input bit on);
+        lanes_run = 1'b1;
+        if (lane == 0) begin
+            if (!on && !lane_a_off) @(negedge orxa_clk);
+            lane_a_off = !on;
+        end else begin
+            if (!on && !lane_b_off) @(negedge orxb_clk);
+            lane_b_off = !on;
+        end
+        #(5.0 * LANE_NOMINAL_HPS / 2000.0);
+    endtask
+
+    // BURST_FRAMES frames one idle cycle apart, STATUS reads or STARTs, with
+    // the pin of one lane falling or rising near the execution of the fourth. STATUS reads must give the lane's bit by the bound
+    // above, the other lane's bit as other_bit, no ERROR and, when rest_known,
+    // the other bits as in rest. A read that gives 0 after the rise must come
+    // after the lane domain has left reset. STARTs (starts = 1, at a rise) are
+    // refused while the bit is 1; the first one executed more than two ring
+    // cycles after the rise is accepted and the later ones are refused as
+    // BUSY, so exactly one is accepted.
+    task automatic lane_pin_burst(input int lane, input bit rise, input bit starts, input bit other_bit,
+                                  input bit rest_known, input logic [15:0] rest);
+        logic [15:0] words    [$];
+        int          lengths  [$];
+        logic [15:0] replies  [$];
+        bit          complete;
+        real         offset_ns;
+        real         pin_ns;
+        real         release_ns;
+        real         exec_ns;
+        real         after_ns;
+        longint      edges_before;
+        longint      first;
+        logic [15:0] head;
+        logic [15:0] value;
+        bit          old_level;
+        int          judged_old;
+        int          judged_new;
+        int          accepted;
+        int          bit_index;
+        int          other_index;
+        string       what;
+        string       kind;
+
+        kind        = "STATUS";
+        if (starts) kind = "START";
+        bit_index   = lane_bit(lane);
+        other_index = lane_bit(1 - lane);
+        old_level   = rise;
+        what        = $sformatf("%s pin %s", domain_name(lane_pick(lane)), rise ? "rise" : "fall");
+        for (int i = 0; i < BURST_FRAMES; i++) begin
+            if (starts) words.push_back(header(0, 1, 0, 0, ADDR_CONTROL));
+            else        words.push_back(header(0, 0, 0, 0, ADDR_STATUS));
+            words.push_back(starts ? 16'h0001 : 16'h0000);
+            lengths.push_back(2);
+        end
+        offset_ns = (12.0 - real'(lane_bursts[lane] % 3)) * RING_PERIOD_NS +
+                    real'(prng_range(-400, 400)) / 1000.0 * RING_PERIOD_NS;
+        lane_bursts[lane]++;
+
+        @(negedge ring_clk);
+        pin_ns       = -1.0;
+        edges_before = 0;
+        fork
+            ring_exchange(words, lengths, replies, complete);
+            begin
+                #(offset_ns);
+                pin_ns       = $realtime;
+                edges_before = (lane == 0) ? lane_a_cycle : lane_b_cycle;
+                if (rise) pins_rise(lane_pick(lane));
+                else      pins_fall(lane_pick(lane));
+            end
+        join
+        first      = ring_first_cycle;
+        release_ns = rise ? lane_release_ns(lane, pin_ns, edges_before) : 1.0e12;
+
+        if (!complete || replies.size() != 2 * BURST_FRAMES) begin
+            fail($sformatf("%s: burst frames not returned three cycles after they entered", what));
+            return;
+        end
+        judged_old = 0;
+        judged_new = 0;
+        accepted   = 0;
+        for (int i = 0; i < BURST_FRAMES; i++) begin
+            head     = replies[2 * i];
+            value    = replies[2 * i + 1];
+            exec_ns  = ring_edge_ns[ring_slot(first + 3 * i + 2)];
+            after_ns = exec_ns - pin_ns;
+            if (head[15] !== 1'b1 || head[12:0] !== {5'd0, starts ? ADDR_CONTROL : ADDR_STATUS}) begin
+                fail($sformatf("%s: frame %0d header came back as 0x%04h", what, i, head));
+                continue;
+            end
+            if (starts) begin
+                if (value !== 16'h0001) fail($sformatf("%s: START %0d data word came back as 0x%04h", what, i, value));
+                if (after_ns < 2.0 * RING_PERIOD_NS - LANE_BIT_MARGIN_NS) begin
+                    judged_old++;
+                    if (head[13] !== 1'b1) begin
+                        fail($sformatf("%s: START executed %0.3f ns after the pin rose was accepted, the bit still 1",
+                                       what, after_ns));
+                    end
+                end else if (after_ns > 2.0 * RING_PERIOD_NS + LANE_BIT_MARGIN_NS) begin
+                    judged_new++;
+                    if (head[13] !== (accepted != 0)) begin
+                        fail($sformatf("%s: START executed %0.3f ns after the pin rose answered ERROR %b with %0d accepted before",
+                                       what, after_ns, head[13], accepted));
+                    end
+                end
+                if (head[13] === 1'b0) accepted++;
+            end else begin
+                if (head[13] !== 1'b0) fail($sformatf("%s: STATUS read %0d answered with ERROR", what, i));
+                if (value[other_index] !== other_bit) begin
+                    fail($sformatf("%s: STATUS read %0d is %s, the other lane's bit changed", what, i, status_text(value)));
+                end
+                if (rest_known && (value & 16'hF3FF) !== (rest & 16'hF3FF)) begin
+                    fail($sformatf("%s: STATUS read %0d is %s, expected %s apart from the lane bits", what, i,
+                                   status_text(value), status_text(rest)));
+                end
+                if (after_ns < 2.0 * RING_PERIOD_NS - LANE_BIT_MARGIN_NS) begin
+                    judged_old++;
+                    if (value[bit_index] !== old_level) begin
+                        fail($sformatf("%s: STATUS read executed %0.3f ns after the pin is %s, expected the bit still %b",
+                                       what, after_ns, status_text(value), old_level));
+                    end
+                end else if (after_ns > 2.0 * RING_PERIOD_NS + LANE_BIT_MARGIN_NS) begin
+                    judged_new++;
+                    if (value[bit_index] !== !old_level) begin
+                        fail($sformatf("%s: STATUS read executed %0.3f ns after the pin is %s, expected the bit %b",
+                                       what, after_ns, status_text(value), !old_level));
+                    end
+                end
+                if (rise && value[bit_index] === 1'b0 && exec_ns - RING_PERIOD_NS < release_ns) begin
+                    fail($sformatf("%s: STATUS read executed %0.3f ns after the pin reads the bit 0 while the lane is in reset until %0.3f ns after it",
+                                   what, after_ns, release_ns - pin_ns));
+                end
+            end
+        end
+        if (rise) begin
+            note($sformatf("%s: %0d %s frames, %0d judged before the bound and %0d after; the lane left reset %0.3f ns after the pin",
+                           what, BURST_FRAMES, kind, judged_old, judged_new, release_ns - pin_ns));
+        end else begin
+            note($sformatf("%s: %0d %s frames, %0d judged before the bound and %0d after",
+                           what, BURST_FRAMES, kind, judged_old, judged_new));
+        end
+        if (judged_old < 2 || judged_new < 2) begin
+            fail($sformatf("%s: the burst judged %0d frames before and %0d after the bound", what, judged_old, judged_new));
+        end
+        if (starts) begin
+            if (accepted != 1) fail($sformatf("%s: %0d STARTs of the burst were accepted, expected one", what, accepted));
+            else               run_number = (run_number + 1) % 16;
+        end
+    endtask
+
+    // STATUS must read the given value, with or without ERROR
+    task automatic status_expect(input int expect_error, input logic [15:0] value, input string what);
+        logic [15:0] status;
+        status_read(expect_error, status);
+        if (ring_answered && status !== value) begin
+            fail($sformatf("STATUS %s is %s, expected %s", what, status_text(status), status_text(value)));
+        end
+    endtask
+
+    // START refused with ERROR, and STATUS in the next frame as before it
+    task automatic start_refused(input logic [15:0] expected, input string why);
+        logic [15:0] status;
+        bit          start_error;
+        bit          answered;
+        start_with_status(start_error, status, answered);
+        if (!answered || !ring_complete) begin
+            fail($sformatf("START %s or the STATUS read after it was not answered", why));
+        end else begin
+            if (start_error !== 1'b1) fail($sformatf("START %s was not refused with ERROR", why));
+            if (status !== expected) begin
+                fail($sformatf("STATUS after a START %s is %s, expected %s", why, status_text(status), status_text(expected)));
+            end
+        end
+    endtask
+
+    // START once the lane bits read 0, which must be accepted at once
+    task automatic start_once_clear(input string why);
+        logic [15:0] status;
+        bit          start_error;
+        bit          answered;
+        int          reads;
+        reads = 0;
+        do begin
+            status_read(0, status);
+            reads++;
+        end while (status[LANE_B_RESET:LANE_A_RESET] !== 2'b00 && reads < 4);
+        if (status[LANE_B_RESET:LANE_A_RESET] !== 2'b00) fail($sformatf("lane bits not clear %s: %s", why, status_text(status)));
+        start_with_status(start_error, status, answered);
+        if (!answered || !ring_complete || start_error) begin
+            fail($sformatf("START once the lane bits read 0 %s was not accepted", why));
+        end else begin
+            run_number = (run_number + 1) % 16;
+            if (status !== {4'(run_number), 12'h001}) begin
+                fail($sformatf("STATUS right after the START %s is %s, expected BUSY alone and RUN %0d", why,
+                               status_text(status), run_number));
+            end
+        end
+    endtask
+
+    task automatic test_lane_status();
+        dpd_case     c;
+        logic [15:0] status;
+        real         fall;
+        real         moment;
+
+        case_load("workload_r24", c);
+        reset_all(100.0);
+
+        // Lane A with its clock running, in mid-traffic with the block idle.
+        // While the pin is low START is refused and other writes are not.
+        phase = "lane A reset, lane clock running";
+        traffic_start();
+        status_expect(0, 16'h0000, "before the lane A reset");
+        lane_pin_burst(0, 1'b0, 1'b0, 1'b0, 1'b1, 16'h0000);
+        status_expect(0, 16'h0400, "with the lane A pin low");
+        start_refused(16'h0400, "while LANE_A_RESET is 1");
+        reg_write(ADDR_CONTROL, 16'h0000, 1'b0);
+        reg_write(ADDR_DELAY_A, 16'd1023, 1'b0);
+        reg_write(ADDR_DELAY_B, 16'd1023, 1'b0);
+        reg_expect(ADDR_DELAY_A, 16'd1023);
+        reg_expect(ADDR_DELAY_B, 16'd1023);
+        status_expect(0, 16'h0400, "after the refused START and the writes");
+        lane_pin_burst(0, 1'b1, 1'b0, 1'b0, 1'b1, 16'h0000);
+
+        // Started at once, the capture must not end by the lane reset
+        start_once_clear("after the lane A reset");
+        #(1000.0);
+        status_expect(0, {4'(run_number), 12'h001}, "1 us into the capture after the lane A reset");
+
+        // Lane B with its clock running, in that capture, which it ends
+        phase = "lane B reset in a capture, lane clock running";
+        lane_pin_burst(1, 1'b0, 1'b0, 1'b0, 1'b0, 16'h0000);
+        wait_done(status);
+        if (status !== {4'(run_number), 12'h882}) begin
+            fail($sformatf("STATUS after the lane B reset in the capture is %s, expected DONE, LANE_RESET and LANE_B_RESET",
+                           status_text(status)));
+        end
+        start_refused({4'(run_number), 12'h882}, "while LANE_B_RESET is 1");
+        lane_pin_burst(1, 1'b1, 1'b0, 1'b0, 1'b1, {4'(run_number), 12'h082});
+        start_once_clear("after the lane B reset");
+        #(1000.0);
+        status_expect(0, {4'(run_number), 12'h001}, "1 us into the capture after the lane B reset");
+
+        // Both bits through a core reset: STATUS answers with ERROR and
+        // still returns them
+        phase = "lane resets inside a core reset";
+        @(negedge core_clk);
+        fall = $realtime;
+        pins_fall(PICK_CORE);
+        wait_until(fall + 60.0);
+        status_expect(1, {4'(run_number), 12'h300}, "in the core reset");
+        pins_fall(PICK_LANE_A);
+        #(RESET_MIN_NS);
+        status_expect(1, {4'(run_number), 12'h700}, "in the core reset with the lane A pin low");
+        pins_fall(PICK_LANE_B);
+        #(RESET_MIN_NS);
+        status_expect(1, {4'(run_number), 12'hF00}, "in the core reset with both lane pins low");
+        reg_write(ADDR_CONTROL, 16'h0001, 1'b1);
+        pins_rise(PICK_LANE_A);
+        #(RESET_MIN_NS);
+        status_expect(1, {4'(run_number), 12'hB00}, "in the core reset with the lane B pin low");
+        pins_rise(PICK_CORE);
+        #(100.0);
+        bench_state_after_reset(PICK_CORE);
+        status_expect(0, {4'(run_number), 12'h900}, "after the core reset with the lane B pin low");
+        start_refused({4'(run_number), 12'h900}, "after the core reset while LANE_B_RESET is 1");
+
+        // A ring reset of the minimum length clears the run state but not the
+        // bits, which are read from the first frame after it
+        phase = "ring reset with the lane B pin low";
+        @(negedge ring_clk);
+        fall = $realtime;
+        pins_fall(PICK_RING);
+        wait_until(fall + RESET_MIN_NS);
+        pins_rise(PICK_RING);
+        repeat (3) @(negedge ring_clk);
+        ring_check_on  = 1'b1;
+        ring_disturbed = 1'b0;
+        ring_quiet_to  = $realtime;
+        bench_state_after_reset(PICK_RING);
+        status_expect(0, 16'h0800, "at the first frame after the ring reset");
+        reg_expect(ADDR_ID, ID_VALUE);
+        reg_expect(ADDR_DELAY_A, 16'h0000);
+        start_refused(16'h0800, "after the ring reset while LANE_B_RESET is 1");
+
+        // STARTs back to back across the lane B rise: refused while the bit
+        // is 1, the first one after it accepted
+        phase = "STARTs across the lane B release";
+        lane_pin_burst(1, 1'b1, 1'b1, 1'b0, 1'b0, 16'h0000);
+        status_expect(0, {4'(run_number), 12'h001}, "after the STARTs across the lane B release");
+
+        // Lane A's clock stops with its pin high: the bit reads 0 and the
+        // capture waits (the stated limit). Once the pin falls the bit is 1
+        // without a lane clock, the capture waits on until the clock runs
+        // and the lane domain enters reset, and START is refused.
+        phase = "lane A reset, lane clock stopped";
+        traffic_halt();
+        lane_clock(0, 1'b0);
+        status_expect(0, {4'(run_number), 12'h001}, "with lane A's clock stopped and its pin high");
+        lane_pin_burst(0, 1'b0, 1'b0, 1'b0, 1'b1, {4'(run_number), 12'h001});
+        #(1000.0);
+        status_expect(0, {4'(run_number), 12'h401}, "1 us after the lane A pin fell, its clock stopped");
+        lane_clock(0, 1'b1);
+        wait_done(status);
+        if (status !== {4'(run_number), 12'h482}) begin
+            fail($sformatf("STATUS once lane A's clock runs in its reset is %s, expected DONE, LANE_RESET and LANE_A_RESET",
+                           status_text(status)));
+        end
+        lane_clock(0, 1'b0);
+        start_refused({4'(run_number), 12'h482}, "while LANE_A_RESET is 1 and lane A's clock is stopped");
+        #(1000.0);
+        status_expect(0, {4'(run_number), 12'h482}, "1 us later, lane A's clock still stopped");
+
+        // The receiver comes back: clock first, the pin a reset length later
+        lane_clock(0, 1'b1);
+        #(RESET_MIN_NS);
+        lane_pin_burst(0, 1'b1, 1'b0, 1'b0, 1'b1, {4'(run_number), 12'h082});
+        #(100.0);
+        bench_state_after_reset(PICK_LANE_A);
+        phase = "run after the lane A clock stop";
+        run_case(c);
+
+        // Lane B as a receiver switched off: the clock stops, then the pin
+        // falls, so the lane domain never enters reset
+        phase = "lane B reset, lane clock stopped";
+        lane_clock(1, 1'b0);
+        status_expect(0, {4'(run_number), 12'h002}, "with lane B's clock stopped and its pin high");
+        lane_pin_burst(1, 1'b0, 1'b0, 1'b0, 1'b1, {4'(run_number), 12'h002});
+        start_refused({4'(run_number), 12'h802}, "while LANE_B_RESET is 1 and lane B's clock is stopped");
+        #(1000.0);
+        status_expect(0, {4'(run_number), 12'h802}, "1 us later, lane B's clock still stopped");
+        lane_clock(1, 1'b1);
+        #(RESET_MIN_NS);
+        lane_pin_burst(1, 1'b1, 1'b1, 1'b0, 1'b0, 16'h0000);
+        #(1000.0);
+        status_expect(0, {4'(run_number), 12'h001}, "1 us into the capture after lane B's clock stop");
+
+        // All four resets of the minimum length from a random moment in
+        // mid-traffic; the bits read 0 from the first frame after them
+        phase = "all resets of the minimum length, lane bits";
+        bench_state_after_reset(PICK_LANE_B);
+        traffic_start();
+        moment = $realtime + 200.0 + real'(prng_range(0, 19999)) / 1000.0;
+        wait_until(moment);
+        fall         = $realtime;
+        halt_streams = 1'b1;
+        pins_fall(PICK_ALL);
+        wait_until(fall + RESET_MIN_NS);
+        pins_rise(PICK_ALL);
+        traffic_halt();
+        repeat (3) @(negedge ring_clk);
+        ring_check_on  = 1'b1;
+        ring_disturbed = 1'b0;
+        ring_quiet_to  = $realtime;
+        bench_state_after_reset(PICK_ALL);
+        status_expect(0, 16'h0000, "at the first frame after all resets");
+        reg_expect(ADDR_ID, ID_VALUE);
+        start_once_clear("after all resets");
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
     initial begin : main
@@ -2051,6 +2485,7 @@
             "ring_reset":  watchdog_ns = 300000.0;
             "all_resets":  watchdog_ns = 400000.0;
             "overflow":    watchdog_ns = 300000.0;
+            "lane_status": watchdog_ns = 200000.0;
             default: begin
                 fail($sformatf("unknown test '%s'", test_name));
                 finish_bench();
@@ -2071,6 +2506,7 @@
             "ring_reset":  test_ring_reset();
             "all_resets":  test_all_resets();
             "overflow":    test_overflow();
+            "lane_status": test_lane_status();
             default:       ;
         endcase
         #(100.0);
