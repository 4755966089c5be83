`timescale 1ns/1ps
// ============================================================================
// similaun_dpd_tb.sv : self-checking top-level testbench
// ============================================================================
module similaun_dpd_tb;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int        LANE_NOMINAL_HPS = 4069;        // 2.0345 ns in half picoseconds
    localparam real       RING_PERIOD_NS   = 10.014;        // see ring_clock
    localparam real       RESET_MIN_NS     = 40.0;
    localparam int        RING_LATENCY     = 3;             // ring_in cycle to ring_out cycle
    localparam int        FOREVER          = 32'h3FFF_FFFF;
    localparam int        MAX_FAILS        = 25;
    localparam int        QUIET_MARGIN     = 2000;          // core cycles past the end of a whole run

    localparam bit [7:0]  ADDR_ID          = 8'h00;
    localparam bit [7:0]  ADDR_CONTROL     = 8'h01;
    localparam bit [7:0]  ADDR_STATUS      = 8'h02;
    localparam bit [7:0]  ADDR_DELAY_A     = 8'h03;
    localparam bit [7:0]  ADDR_DELAY_B     = 8'h04;
    localparam bit [7:0]  ADDR_ROWS        = 8'h05;

    localparam bit [15:0] ID_VALUE         = 16'h5D01;
    localparam bit [15:0] ROWS_RESET       = 16'h03FD;

    localparam int        BUSY             = 0;
    localparam int        DONE             = 1;
    localparam int        SATURATED        = 2;
    localparam int        OVERFLOW_A       = 3;
    localparam int        OVERFLOW_B       = 4;
    localparam int        SILENT_A         = 5;
    localparam int        SILENT_B         = 6;
    localparam int        LANE_RESET       = 7;
    localparam int        ABORTED          = 8;
    localparam int        CORE_RESET       = 9;

    localparam int        PICK_CORE        = 1;
    localparam int        PICK_LANE_A      = 2;
    localparam int        PICK_LANE_B      = 4;
    localparam int        PICK_RING        = 8;
    localparam int        PICK_ALL         = 15;

    // ========================================================================
    // Run control
    // ========================================================================
    string test_name   = "";
    string cases_root  = "tests/cases";
    string phase       = "start-up";
    int    seed        = 1;
    int    fail_count  = 0;
    bit    finished    = 1'b0;
    real   watchdog_ns = 400000.0;

    function automatic void finish_bench();
        if (finished) return;
        finished = 1'b1;
        if (fail_count == 0) $display("BENCH PASS");
        else                 $display("BENCH FAIL %0d failures in test %s", fail_count, test_name);
        $finish;
    endfunction

    function automatic void fail(string message);
        fail_count++;
        $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, phase, message);
    endfunction

    initial begin : fail_limit
        wait (fail_count >= MAX_FAILS);
        finish_bench();
    end

    function automatic void note(string message);
        $display("[%0.3f ns] %s: %s", $realtime, phase, message);
    endfunction

    // Seeded so that a run repeats exactly on every simulator
    int unsigned prng_state = 32'h2545_F491;

    function automatic int unsigned prng();
        prng_state ^= prng_state << 13;
        prng_state ^= prng_state >> 17;
        prng_state ^= prng_state << 5;
        return prng_state;
    endfunction

    function automatic int prng_range(int low, int high);
        return low + int'(prng() % (high - low + 1));
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================
    logic   core_clk            = 1'b0;
    logic   orxa_clk            = 1'b0;
    logic   orxb_clk            = 1'b0;
    logic   ring_clk            = 1'b0;

    real    core_period_ns      = 1.0;
    int     lane_a_hps          = LANE_NOMINAL_HPS;
    int     lane_b_hps          = LANE_NOMINAL_HPS;
    real    lane_a_phase_ns     = 0.3;
    real    lane_b_phase_ns     = 1.1;
    real    ring_phase_ns       = 2.35;
    bit     clocks_go           = 1'b0;
    bit     lanes_run           = 1'b1;
    bit     lane_pause_ok       = 1'b0;

    longint core_cycle          = 0;
    longint lane_a_cycle        = 0;
    longint ring_cycle          = 0;
    real    core_rise_ns        = 0.0;
    real    lane_a_next_rise_ns = 0.0;

    initial begin : core_clock
        wait (clocks_go);
        forever begin
            #(core_period_ns / 2.0) core_clk = 1'b1;
            #(core_period_ns / 2.0) core_clk = 1'b0;
        end
    end

    // 2.0345 ns is not a whole number of picoseconds, so cycles of 2.034 and
    // 2.035 ns alternate and the mean period is exact. Outside the workload
    // the lane clocks stop, low, while the solver runs and no lane sample is
    // due, which saves a third of the events of a run.
    initial begin : lane_a_clock
        int cycle_ps;
        bit odd;
        odd = 1'b0;
        wait (clocks_go);
        #(lane_a_phase_ns);
        forever begin
            if (!lanes_run) wait (lanes_run);
            cycle_ps = (lane_a_hps + int'(odd)) / 2;
            odd      = ~odd;
            orxa_clk = 1'b1;
            #((cycle_ps / 2) / 1000.0);
            lane_a_next_rise_ns = $realtime + (cycle_ps - cycle_ps / 2) / 1000.0;
            orxa_clk = 1'b0;
            #((cycle_ps - cycle_ps / 2) / 1000.0);
        end
    end

    initial begin : lane_b_clock
        int cycle_ps;
        bit odd;
        odd = 1'b0;
        wait (clocks_go);
        #(lane_b_phase_ns);
        forever begin
            if (!lanes_run) wait (lanes_run);
            cycle_ps = (lane_b_hps + int'(odd)) / 2;
            odd      = ~odd;
            orxb_clk = 1'b1;
            #((cycle_ps / 2) / 1000.0);
            orxb_clk = 1'b0;
            #((cycle_ps - cycle_ps / 2) / 1000.0);
        end
    end

    // The ring period is 0.14% long, so that it is no whole number of core
    // periods and the phase between the two clocks drifts through every
    // value, as between independent oscillators
    initial begin : ring_clock
        wait (clocks_go);
        #(ring_phase_ns);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    end

    always @(posedge core_clk) begin
        core_cycle   = core_cycle + 1;
        core_rise_ns = $realtime;
    end

    always @(posedge orxa_clk) lane_a_cycle = lane_a_cycle + 1;

    // ========================================================================
    // Design under test
    // ========================================================================
    logic        core_rst_n    = 1'b0;
    logic        orxa_rst_n    = 1'b0;
    logic        orxb_rst_n    = 1'b0;
    logic        ring_rst_n    = 1'b0;

    logic [15:0] orxa_i        = 16'h0000;
    logic [15:0] orxa_q        = 16'h0000;
    logic        orxa_valid    = 1'b0;
    logic [15:0] orxb_i        = 16'h0000;
    logic [15:0] orxb_q        = 16'h0000;
    logic        orxb_valid    = 1'b0;

    logic [15:0] ref_a_i       = 16'h0000;
    logic [15:0] ref_a_q       = 16'h0000;
    logic [15:0] ref_b_i       = 16'h0000;
    logic [15:0] ref_b_q       = 16'h0000;
    logic        ref_valid     = 1'b0;

    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_in_data  = 16'h0000;

    logic        scan_en       = 1'b0;
    logic [11:0] scan_in       = 12'h000;

    wire         coef_valid;
    wire  [5:0]  coef_index;
    wire  [19:0] coef_i;
    wire  [19:0] coef_q;
    wire         coef_last;
    wire         ring_out_valid;
    wire  [15:0] ring_out_data;
    wire  [11:0] scan_out;

    similaun_dpd dut (
        .orxa_clk       (orxa_clk),
        .orxa_rst_n     (orxa_rst_n),
        .orxa_i         (orxa_i),
        .orxa_q         (orxa_q),
        .orxa_valid     (orxa_valid),
        .orxb_clk       (orxb_clk),
        .orxb_rst_n     (orxb_rst_n),
        .orxb_i         (orxb_i),
        .orxb_q         (orxb_q),
        .orxb_valid     (orxb_valid),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ref_a_i        (ref_a_i),
        .ref_a_q        (ref_a_q),
        .ref_b_i        (ref_b_i),
        .ref_b_q        (ref_b_q),
        .ref_valid      (ref_valid),
        .coef_valid     (coef_valid),
        .coef_index     (coef_index),
        .coef_i         (coef_i),
        .coef_q         (coef_q),
        .coef_last      (coef_last),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Reset pins
    // ========================================================================
    real coef_cutoff_ns    = -1.0;
    real ring_quiet_from   = -1.0;
    real ring_quiet_to     = -1.0;
    bit  core_checks_on    = 1'b0;
    bit  ring_check_on     = 1'b0;
    bit  ring_disturbed    = 1'b0;

    // Domains enter reset a fixed number of edges after the pin falls. The
    // coefficient port may finish the writes already in its pipeline for
    // four core edges, and the ring node must be silent from the third ring
    // edge until after release.
    task automatic pins_fall(input int pick);
        lanes_run = 1'b1;
        if (pick & PICK_CORE) begin
            core_rst_n     = 1'b0;
            coef_cutoff_ns = $realtime + 4.0 * core_period_ns;
        end
        if (pick & PICK_LANE_A) orxa_rst_n = 1'b0;
        if (pick & PICK_LANE_B) orxb_rst_n = 1'b0;
        if (pick & PICK_RING) begin
            ring_rst_n      = 1'b0;
            ring_check_on   = 1'b0;
            ring_disturbed  = 1'b1;
            ring_quiet_from = $realtime + 3.0 * RING_PERIOD_NS + 0.5;
            ring_quiet_to   = 1.0e12;
        end
    endtask

    task automatic pins_rise(input int pick);
        if (pick & PICK_CORE)   core_rst_n = 1'b1;
        if (pick & PICK_LANE_A) orxa_rst_n = 1'b1;
        if (pick & PICK_LANE_B) orxb_rst_n = 1'b1;
        if (pick & PICK_RING) begin
            ring_rst_n    = 1'b1;
            ring_quiet_to = $realtime + 2.0 * RING_PERIOD_NS;
        end
    endtask

    // Names are built as strings, because a conditional between literals of
    // unequal length pads the shorter one
    function automatic string domain_name(input int pick);
        string name;
        case (pick)
            PICK_CORE:   name = "core";
            PICK_LANE_A: name = "lane A";
            PICK_LANE_B: name = "lane B";
            PICK_RING:   name = "ring";
            default:     name = "every";
        endcase
        return name;
    endfunction

    function automatic string start_fate(input bit answered, input bit refused);
        string fate;
        if (!answered)    fate = "lost";
        else if (refused) fate = "refused";
        else              fate = "accepted";
        return fate;
    endfunction

    task automatic wait_until(input real when_ns);
        if (when_ns > $realtime) #(when_ns - $realtime);
    endtask

    // ========================================================================
    // Coefficient port
    // ========================================================================
    bit        coef_armed        = 1'b0;
    bit        coef_check_values = 1'b1;
    int        coef_next         = 0;
    int        coef_sets         = 0;
    int        coef_mismatches   = 0;
    longint    coef_last_cycle   = 0;
    bit        capture_sent      = 1'b0;
    string     coef_run          = "";
    bit [39:0] coef_expect [48];

    // Wakes only while coef_valid is not low
    initial begin : coef_monitor
        forever begin
            wait (core_checks_on && coef_valid !== 1'b0);
            @(negedge core_clk);
            if (!core_checks_on || finished) continue;
            if ($isunknown({coef_valid, coef_last})) begin
                fail("coef_valid or coef_last is unknown");
            end else if (coef_valid) begin
                if (coef_cutoff_ns >= 0.0 && core_rise_ns > coef_cutoff_ns + 0.001) begin
                    fail($sformatf("coefficient write (index %0d) after the core domain entered reset", coef_index));
                end else if (!coef_armed) begin
                    fail($sformatf("coefficient write (index %0d) with no run expecting one", coef_index));
                end else begin
                    if (!capture_sent) begin
                        fail($sformatf("coefficient write (index %0d) before every captured sample was sent", coef_index));
                    end
                    if (coef_index !== 6'(coef_next)) begin
                        fail($sformatf("%s: coefficient index %0d, expected %0d", coef_run, coef_index, coef_next));
                    end else if (coef_check_values && {coef_i, coef_q} !== coef_expect[coef_next]) begin
                        coef_mismatches++;
                        if (coef_mismatches <= 8) begin
                            fail($sformatf("%s: coefficient %0d is (%0d, %0d), expected (%0d, %0d)", coef_run, coef_next,
                                           $signed(coef_i), $signed(coef_q),
                                           $signed(coef_expect[coef_next][39:20]), $signed(coef_expect[coef_next][19:0])));
                        end
                    end
                    if (coef_last !== (coef_next == 47)) begin
                        fail($sformatf("coef_last is %b at write %0d", coef_last, coef_next));
                    end
                    coef_next = coef_next + 1;
                    if (coef_last === 1'b1 || coef_next == 48) begin
                        coef_last_cycle = core_cycle;
                        coef_armed      = 1'b0;
                        coef_sets       = coef_sets + 1;
                    end
                end
            end
        end
    end

    // Port rules that hold in every cycle once reset has acted
    property coef_idle_zero;
        @(posedge core_clk) disable iff (!core_checks_on)
            !coef_valid |-> (coef_i == 20'd0 && coef_q == 20'd0 && !coef_last);
    endproperty

    property coef_last_on_47;
        @(posedge core_clk) disable iff (!core_checks_on)
            coef_last |-> (coef_valid && coef_index == 6'd47);
    endproperty

    property coef_index_range;
        @(posedge core_clk) disable iff (!core_checks_on)
            coef_valid |-> (coef_index <= 6'd47);
    endproperty

    assert property (coef_idle_zero)   else fail("coef_i, coef_q or coef_last not zero while coef_valid is low");
    assert property (coef_last_on_47)  else fail("coef_last without a valid write of index 47");
    assert property (coef_index_range) else fail("coef_index above 47");

    // ========================================================================
    // Register ring
    // ========================================================================
    bit          ring_drv_valid [256];
    logic [15:0] ring_drv_data  [256];
    bit          ring_obs_valid [256];
    logic [15:0] ring_obs_data  [256];

    // A size cast would keep the sign of the cycle count and index outside
    // the history, so the slot is a part-select
    function automatic bit [7:0] ring_slot(input longint cycle);
        return cycle[7:0];
    endfunction

    // A word on ring_in in ring cycle k must be on ring_out in cycle k + 3,
    // so the next node takes it three edges after this one did
    always @(posedge ring_clk) begin
        ring_drv_valid[ring_cycle[7:0]] = ring_in_valid;
        ring_drv_data[ring_cycle[7:0]]  = ring_in_data;
        ring_cycle = ring_cycle + 1;
    end

    always @(negedge ring_clk) begin
        ring_obs_valid[ring_cycle[7:0]] = (ring_out_valid === 1'b1);
        ring_obs_data[ring_cycle[7:0]]  = ring_out_data;
        if (!finished) begin
            if (ring_check_on) begin
                if ($isunknown(ring_out_valid)) begin
                    fail("ring_out_valid is unknown");
                end else if (ring_out_valid !== ring_drv_valid[ring_slot(ring_cycle - RING_LATENCY)]) begin
                    fail($sformatf("ring_out_valid is %b, the word that entered three cycles earlier had valid %b",
                                   ring_out_valid, ring_drv_valid[ring_slot(ring_cycle - RING_LATENCY)]));
                end
            end
            if ($realtime > ring_quiet_from && $realtime < ring_quiet_to && ring_out_valid !== 1'b0) begin
                fail("ring_out_valid not 0 while the ring domain is in reset");
            end
        end
    end

    function automatic logic [15:0] header(input bit answered, input bit write, input bit error,
                                           input int hop, input bit [7:0] addr);
        return {answered, write, error, 5'(hop), addr};
    endfunction

    function automatic string reg_name(input bit [7:0] addr);
        case (addr)
            ADDR_ID:      return "ID";
            ADDR_CONTROL: return "CONTROL";
            ADDR_STATUS:  return "STATUS";
            ADDR_DELAY_A: return "DELAY_A";
            ADDR_DELAY_B: return "DELAY_B";
            ADDR_ROWS:    return "ROWS";
            default:      return $sformatf("address 0x%02h", addr);
        endcase
    endfunction

    function automatic string status_text(input logic [15:0] value);
        string text;
        text = $sformatf("0x%04h (RUN %0d", value, value[15:12]);
        if (value[BUSY])       text = {text, " BUSY"};
        if (value[DONE])       text = {text, " DONE"};
        if (value[SATURATED])  text = {text, " SATURATED"};
        if (value[OVERFLOW_A]) text = {text, " OVERFLOW_A"};
        if (value[OVERFLOW_B]) text = {text, " OVERFLOW_B"};
        if (value[SILENT_A])   text = {text, " SILENT_A"};
        if (value[SILENT_B])   text = {text, " SILENT_B"};
        if (value[LANE_RESET]) text = {text, " LANE_RESET"};
        if (value[ABORTED])    text = {text, " ABORTED"};
        if (value[CORE_RESET]) text = {text, " CORE_RESET"};
        return {text, ")"};
    endfunction

    // ------------------------------------------------------------------------
    // Ring master
    // ------------------------------------------------------------------------
    // The simulator inlines every task at every call, so each ring operation
    // runs in this one process and the tasks below only post a request.
    localparam int RING_FRAMES = 0;
    localparam int RING_EXPECT = 1;
    localparam int RING_ACCESS = 2;

    bit          ring_busy         = 1'b0;
    int          ring_op           = RING_FRAMES;
    logic [15:0] ring_words    [$];
    int          ring_lengths  [$];
    logic [15:0] ring_expected [$];
    logic [15:0] ring_replies  [$];
    bit          ring_returned [$];
    string       ring_what         = "";
    bit          ring_complete     = 1'b0;
    bit          ring_write        = 1'b0;
    bit [7:0]    ring_addr         = 8'h00;
    logic [15:0] ring_wdata        = 16'h0000;
    int          ring_expect_error = -1;
    logic [15:0] ring_rdata        = 16'h0000;
    bit          ring_error        = 1'b0;
    bit          ring_answered     = 1'b0;
    longint      ring_start_core_cycle = 0;

    initial begin : ring_master
        longint first;
        int     total;
        int     index;
        longint cycle;

        forever begin
            wait (ring_busy);
            if (ring_op == RING_ACCESS) begin
                ring_words   = {header(0, ring_write, 0, 0, ring_addr), ring_wdata};
                ring_lengths = {2};
            end

            // Bursts with one idle cycle after each
            @(negedge ring_clk);
            first                 = ring_cycle;
            ring_start_core_cycle = core_cycle;
            index                 = 0;
            total                 = 0;
            foreach (ring_lengths[burst]) begin
                for (int word = 0; word < ring_lengths[burst]; word++) begin
                    ring_in_valid = 1'b1;
                    ring_in_data  = ring_words[index];
                    index++;
                    @(negedge ring_clk);
                end
                ring_in_valid = 1'b0;
                ring_in_data  = 16'h0000;
                @(negedge ring_clk);
                total += ring_lengths[burst] + 1;
            end
            repeat (RING_LATENCY) @(negedge ring_clk);

            // What came back three cycles after each word entered
            ring_replies.delete();
            ring_returned.delete();
            ring_complete = 1'b1;
            for (int slot = 0; slot < total; slot++) begin
                cycle = first + slot;
                if (ring_drv_valid[ring_slot(cycle)]) begin
                    ring_replies.push_back(ring_obs_data[ring_slot(cycle + RING_LATENCY)]);
                    ring_returned.push_back(ring_obs_valid[ring_slot(cycle + RING_LATENCY)]);
                    if (!ring_obs_valid[ring_slot(cycle + RING_LATENCY)]) ring_complete = 1'b0;
                end else if (ring_obs_valid[ring_slot(cycle + RING_LATENCY)]) begin
                    ring_complete = 1'b0;
                end
            end

            if (ring_op == RING_EXPECT) begin
                if (!ring_complete) begin
                    fail($sformatf("%s: words not returned exactly three cycles after they entered", ring_what));
                end else begin
                    foreach (ring_expected[i]) begin
                        if (ring_replies[i] !== ring_expected[i]) begin
                            fail($sformatf("%s: word %0d came back as 0x%04h, expected 0x%04h",
                                           ring_what, i, ring_replies[i], ring_expected[i]));
                        end
                    end
                end
            end

            if (ring_op == RING_ACCESS) begin
                ring_rdata    = ring_replies[1];
                ring_error    = ring_replies[0][13];
                ring_answered = 1'b0;
                if (ring_write) ring_what = $sformatf("write of 0x%04h to %s", ring_wdata, reg_name(ring_addr));
                else            ring_what = {"read of ", reg_name(ring_addr)};
                if (!ring_complete) begin
                    fail($sformatf("%s: frame not returned three cycles after it entered", ring_what));
                end else if (ring_replies[0][15] !== 1'b1 || ring_replies[0][14] !== ring_write ||
                             ring_replies[0][12:0] !== {5'd0, ring_addr}) begin
                    fail($sformatf("%s: header came back as 0x%04h", ring_what, ring_replies[0]));
                end else begin
                    ring_answered = 1'b1;
                    if (ring_write && ring_rdata !== ring_wdata) begin
                        fail($sformatf("%s: data word came back as 0x%04h", ring_what, ring_rdata));
                    end
                    if (ring_expect_error >= 0 && ring_error !== ring_expect_error[0]) begin
                        fail($sformatf("%s answered with ERROR %0b, expected %0b", ring_what, ring_error, ring_expect_error));
                    end
                end
            end
            ring_busy = 1'b0;
        end
    end

    task automatic ring_call(input int op);
        ring_op   = op;
        ring_busy = 1'b1;
        wait (!ring_busy);
    endtask

    task automatic ring_exchange(input logic [15:0] words [$], input int lengths [$],
                                 output logic [15:0] replies [$], output bit complete);
        ring_words   = words;
        ring_lengths = lengths;
        ring_call(RING_FRAMES);
        replies  = ring_replies;
        complete = ring_complete;
    endtask

    // Words that must come back as given
    task automatic frame_expect(input logic [15:0] words [$], input int lengths [$],
                                input logic [15:0] expected [$], input string what);
        ring_words    = words;
        ring_lengths  = lengths;
        ring_expected = expected;
        ring_what     = what;
        ring_call(RING_EXPECT);
    endtask

    task automatic reg_access(input bit write, input bit [7:0] addr, input logic [15:0] wdata, input int expect_error);
        ring_write        = write;
        ring_addr         = addr;
        ring_wdata        = wdata;
        ring_expect_error = expect_error;
        ring_call(RING_ACCESS);
    endtask

    task automatic reg_write(input bit [7:0] addr, input logic [15:0] data, input bit expect_error);
        reg_access(1'b1, addr, data, int'(expect_error));
    endtask

    task automatic reg_read(input bit [7:0] addr, input int expect_error, output logic [15:0] data);
        reg_access(1'b0, addr, 16'hC3A5, expect_error);
        data = ring_rdata;
    endtask

    task automatic reg_expect(input bit [7:0] addr, input logic [15:0] value);
        reg_access(1'b0, addr, 16'hC3A5, 0);
        if (ring_answered && ring_rdata !== value) begin
            fail($sformatf("%s reads 0x%04h, expected 0x%04h", reg_name(addr), ring_rdata, value));
        end
    endtask

    task automatic status_read(input int expect_error, output logic [15:0] status);
        reg_read(ADDR_STATUS, expect_error, status);
    endtask

    // START, and STATUS in the very next frame. The answered flag covers the
    // START frame alone.
    task automatic start_with_status(output bit start_error, output logic [15:0] status, output bit answered);
        ring_words   = {header(0, 1, 0, 0, ADDR_CONTROL), 16'h0001, header(0, 0, 0, 0, ADDR_STATUS), 16'h0000};
        ring_lengths = {2, 2};
        ring_call(RING_FRAMES);
        start_error = ring_replies[0][13];
        status      = ring_replies[3];
        answered    = ring_returned[0] && ring_returned[1] && ring_replies[0][15];
    endtask

    // ========================================================================
    // Sample streams
    // ========================================================================
    // One process a stream sends lines next to upto-1 of stream_case, and
    // filler beyond its last line. Manual mode leaves the pins to a test.
    dpd_case stream_case   = null;
    int      ref_next      = 0;
    int      a_next        = 0;
    int      b_next        = 0;
    int      ref_upto      = 0;
    int      a_upto        = 0;
    int      b_upto        = 0;
    int      ref_count     = 0;
    int      a_count       = 0;
    int      b_count       = 0;
    int      ref_window    = FOREVER;
    int      a_window      = FOREVER;
    int      b_window      = FOREVER;
    bit      ref_gaps      = 1'b1;
    bit      halt_streams  = 1'b0;
    bit      ref_manual    = 1'b0;
    bit      a_manual      = 1'b0;
    bit      b_manual      = 1'b0;

    function automatic logic [15:0] filler16();
        return 16'(prng() >> 8);
    endfunction

    function automatic void note_capture_sent();
        if (ref_next >= ref_window && a_next >= a_window && b_next >= b_window) capture_sent = 1'b1;
    endfunction

    // About every other core cycle, with an occasional extra gap
    initial begin : ref_stream
        bit skip;
        skip = 1'b0;
        forever begin
            if (!ref_valid && !skip) wait (ref_next < ref_upto && !halt_streams && !ref_manual);
            @(negedge core_clk);
            if (ref_manual) begin
                skip = 1'b0;
            end else if (ref_valid) begin
                ref_valid = 1'b0;
                skip      = ref_gaps && (prng() % 16 == 0);
            end else if (skip) begin
                skip = 1'b0;
            end else if (ref_next < ref_upto && !halt_streams) begin
                ref_valid = 1'b1;
                if (stream_case != null && ref_next < stream_case.n_ref()) begin
                    {ref_a_i, ref_a_q, ref_b_i, ref_b_q} = stream_case.ref_lines[ref_next];
                end else begin
                    {ref_a_i, ref_a_q, ref_b_i, ref_b_q} = {filler16(), filler16(), filler16(), filler16()};
                end
                ref_next++;
                ref_count++;
                note_capture_sent();
            end
        end
    end

    initial begin : lane_a_stream
        forever begin
            if (!orxa_valid || a_manual) wait (a_next < a_upto && !halt_streams && !a_manual);
            @(negedge orxa_clk);
            if (a_manual) begin
            end else if (a_next < a_upto && !halt_streams) begin
                orxa_valid = 1'b1;
                if (stream_case != null && a_next < stream_case.n_a()) {orxa_i, orxa_q} = stream_case.lane_a_lines[a_next];
                else                                                  {orxa_i, orxa_q} = {filler16(), filler16()};
                a_next++;
                a_count++;
                note_capture_sent();
            end else begin
                orxa_valid = 1'b0;
            end
        end
    end

    initial begin : lane_b_stream
        forever begin
            if (!orxb_valid || b_manual) wait (b_next < b_upto && !halt_streams && !b_manual);
            @(negedge orxb_clk);
            if (b_manual) begin
            end else if (b_next < b_upto && !halt_streams) begin
                orxb_valid = 1'b1;
                if (stream_case != null && b_next < stream_case.n_b()) {orxb_i, orxb_q} = stream_case.lane_b_lines[b_next];
                else                                                  {orxb_i, orxb_q} = {filler16(), filler16()};
                b_next++;
                b_count++;
                note_capture_sent();
            end else begin
                orxb_valid = 1'b0;
            end
        end
    end

    // Sends up to the given lines and returns once the pins are idle
    task automatic streams_to(input int ref_last, input int a_last, input int b_last);
        lanes_run = 1'b1;
        ref_upto = ref_last;
        a_upto   = a_last;
        b_upto   = b_last;
        wait ((ref_next >= ref_upto && a_next >= a_upto && b_next >= b_upto) || halt_streams);
        wait (!ref_valid && !orxa_valid && !orxb_valid);
    endtask

    // The lane pin flops and FIFO write side hold the last samples until a
    // few more lane edges have passed, so the clocks run on before they stop
    task automatic lanes_pause();
        #(40.0);
        if (lane_pause_ok && !orxa_valid && !orxb_valid && a_next >= a_upto && b_next >= b_upto) lanes_run = 1'b0;
    endtask

    // Streams go on with filler after the case lines until halted
    task automatic traffic_start();
        lanes_run = 1'b1;
        ref_upto = FOREVER;
        a_upto   = FOREVER;
        b_upto   = FOREVER;
    endtask

    task automatic traffic_halt();
        halt_streams = 1'b1;
        @(negedge core_clk);
        wait (!ref_valid && !orxa_valid && !orxb_valid);
        ref_upto     = ref_next;
        a_upto       = a_next;
        b_upto       = b_next;
        halt_streams = 1'b0;
    endtask

    task automatic streams_restart(input dpd_case c);
        stream_case = c;
        ref_next    = 0;
        a_next      = 0;
        b_next      = 0;
        ref_upto    = 0;
        a_upto      = 0;
        b_upto      = 0;
    endtask

    // Filler until all three counters agree, so that line c of the next case
    // arrives with the same count on every stream
    task automatic counts_align();
        int target;
        target = ref_count;
        if (a_count > target) target = a_count;
        if (b_count > target) target = b_count;
        stream_case = null;
        ref_next    = ref_count;
        a_next      = a_count;
        b_next      = b_count;
        streams_to(target, target, target);
        #(40.0);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    int          run_number  = 0;
    logic [15:0] delay_a_set = 16'h0000;
    logic [15:0] delay_b_set = 16'h0000;
    logic [15:0] rows_set    = ROWS_RESET;

    // Core and lane resets zero the sample counters, the ring reset the setup
    task automatic bench_state_after_reset(input int pick);
        if (pick & (PICK_CORE | PICK_LANE_A | PICK_LANE_B)) begin
            ref_count = 0;
            a_count   = 0;
            b_count   = 0;
            ref_next  = 0;
            a_next    = 0;
            b_next    = 0;
            ref_upto  = 0;
            a_upto    = 0;
            b_upto    = 0;
        end
        if (pick & (PICK_CORE | PICK_RING)) begin
            coef_armed     = 1'b0;
            coef_cutoff_ns = -1.0;
        end
        if (pick & PICK_RING) begin
            run_number  = 0;
            delay_a_set = 16'h0000;
            delay_b_set = 16'h0000;
            rows_set    = ROWS_RESET;
        end
    endtask

    // Every domain, held for hold_ns with all four clocks running
    task automatic reset_all(input real hold_ns);
        traffic_halt();
        coef_armed     = 1'b0;
        core_checks_on = 1'b0;
        pins_fall(PICK_ALL);
        #(hold_ns);
        pins_rise(PICK_ALL);
        #(200.0);
        bench_state_after_reset(PICK_ALL);
        ring_disturbed = 1'b0;
        ring_check_on  = 1'b1;
        core_checks_on = 1'b1;
    endtask

    // ========================================================================
    // Case procedure
    // ========================================================================
    // Runs in one process for the same reason as the ring master
    localparam int CASE_PROGRAM = 0;
    localparam int CASE_PRE     = 1;
    localparam int CASE_START   = 2;
    localparam int CASE_REST    = 3;
    localparam int CASE_FINISH  = 4;
    localparam int CASE_RUN     = 5;

    bit       case_busy         = 1'b0;
    int       case_op           = CASE_RUN;
    dpd_case  case_arg          = null;
    bit [5:0] case_mask         = 6'h3F;
    int       solve_sets_before = 0;
    longint   start_core_cycle  = 0;

    task automatic case_load(input string name, output dpd_case c);
        c = new(cases_root, name);
        if (!c.load()) begin
            fail($sformatf("case %s: %s", name, c.problem));
            finish_bench();
            #(1.0e9);
        end
    endtask

    // Upper bound of a run: capture at the slowest stream, 2,000 cycles a row
    // pair (three times the goal) and a margin
    function automatic real run_limit_ns(input dpd_case c);
        return 2.1 * (c.n_a() + c.n_b() + c.n_ref()) + 2000.0 * core_period_ns * c.rows() + 20000.0;
    endfunction

    task automatic wait_coef_last(input dpd_case c, output bit arrived);
        real deadline;
        deadline = $realtime + run_limit_ns(c);
        while (coef_sets == solve_sets_before && $realtime < deadline && !finished) #(100.0);
        arrived = (coef_sets != solve_sets_before);
        if (!arrived) fail($sformatf("no coef_last within %0.0f ns (case %s)", run_limit_ns(c), c.name));
    endtask

    task automatic wait_done(output logic [15:0] status);
        for (int attempt = 0; attempt < 40; attempt++) begin
            status_read(0, status);
            if (status[DONE] === 1'b1) return;
        end
        fail($sformatf("DONE not set, STATUS %s", status_text(status)));
    endtask

    initial begin : case_runner
        dpd_case     c;
        bit          start_error;
        bit          answered;
        bit          arrived;
        logic [15:0] status;
        bit          steps [6];

        forever begin
            wait (case_busy);
            c = case_arg;
            foreach (steps[i]) steps[i] = (case_op == i) || (case_op == CASE_RUN);

            if (case_op == CASE_RUN) begin
                note($sformatf("case %s: ROWS %0d, DELAY_A %0d, DELAY_B %0d", c.name, c.rows(), c.delay_a(), c.delay_b()));
                if (ref_count != a_count || ref_count != b_count) counts_align();
                streams_restart(c);
            end

            if (steps[CASE_PROGRAM]) begin
                reg_write(ADDR_DELAY_A, 16'(c.delay_a()), 1'b0);
                reg_write(ADDR_DELAY_B, 16'(c.delay_b()), 1'b0);
                reg_write(ADDR_ROWS,    16'(c.rows()),    1'b0);
                delay_a_set = 16'(c.delay_a());
                delay_b_set = 16'(c.delay_b());
                rows_set    = 16'(c.rows());
                reg_expect(ADDR_DELAY_A, delay_a_set);
                reg_expect(ADDR_DELAY_B, delay_b_set);
                reg_expect(ADDR_ROWS,    rows_set);
            end

            // Samples before the start, then every stream paused and drained
            if (steps[CASE_PRE]) begin
                stream_case = c;
                streams_to(c.pre_ref(), c.pre_a(), c.pre_b());
                #(40.0);
            end

            if (steps[CASE_START]) begin
                coef_expect       = c.coefs;
                coef_run          = $sformatf("run %0d (%s, started in %s)", (run_number + 1) % 16, c.name, phase);
                coef_next         = 0;
                coef_mismatches   = 0;
                coef_check_values = 1'b1;
                coef_cutoff_ns    = -1.0;
                capture_sent      = 1'b0;
                ref_window        = c.ref_window();
                a_window          = c.a_window();
                b_window          = c.b_window();
                solve_sets_before = coef_sets;
                coef_armed        = 1'b1;

                start_with_status(start_error, status, answered);
                start_core_cycle = ring_start_core_cycle;
                if (!answered || !ring_complete) begin
                    fail("START or the STATUS read after it was not answered");
                end else if (start_error) begin
                    fail($sformatf("START refused, STATUS %s", status_text(status)));
                end else begin
                    run_number = (run_number + 1) % 16;
                    if (status[15:12] !== 4'(run_number) || status[11:0] !== 12'h001) begin
                        fail($sformatf("STATUS right after START is %s, expected BUSY alone and RUN %0d",
                                       status_text(status), run_number));
                    end
                end
                note_capture_sent();
                #(300.0);
            end

            if (steps[CASE_REST]) begin
                streams_to(c.n_ref(), c.n_a(), c.n_b());
                lanes_pause();
            end

            if (steps[CASE_FINISH]) begin
                wait_coef_last(c, arrived);
                if (arrived) begin
                    wait_done(status);
                    if (status[BUSY] !== 1'b0 || status[ABORTED] !== 1'b0 || status[CORE_RESET] !== 1'b0 ||
                        status[15:12] !== 4'(run_number) || (status[7:2] & case_mask) !== (c.flags() & case_mask)) begin
                        fail($sformatf("STATUS after the run is %s, expected DONE, RUN %0d and flags 0x%02h (mask 0x%02h)",
                                       status_text(status), run_number, c.flags(), case_mask));
                    end
                end
            end
            case_busy = 1'b0;
        end
    end

    task automatic case_call(input int op, input dpd_case c);
        case_op   = op;
        case_arg  = c;
        case_busy = 1'b1;
        wait (!case_busy);
    endtask

    task automatic case_program(input dpd_case c); case_call(CASE_PROGRAM, c); endtask
    task automatic case_pre(input dpd_case c);     case_call(CASE_PRE, c);     endtask
    task automatic case_start(input dpd_case c);   case_call(CASE_START, c);   endtask
    task automatic case_rest(input dpd_case c);    case_call(CASE_REST, c);    endtask

    task automatic case_finish(input dpd_case c, input bit [5:0] mask);
        case_mask = mask;
        case_call(CASE_FINISH, c);
    endtask

    // Whole run from counts that agree on every stream
    task automatic run_case(input dpd_case c);
        case_mask = 6'h3F;
        case_call(CASE_RUN, c);
    endtask

    // ========================================================================
    // Reset scenarios
    // ========================================================================
    // Two samples inside reset that must be dropped, nothing at the edge on
    // which the domain leaves reset, and line 0 at the first edge after it
    task automatic core_release_with_sample(input dpd_case c);
        ref_manual = 1'b1;
        @(negedge core_clk);
        pins_rise(PICK_CORE);
        @(negedge core_clk);
        ref_valid = 1'b1;
        {ref_a_i, ref_a_q, ref_b_i, ref_b_q} = {filler16(), filler16(), filler16(), filler16()};
        @(negedge core_clk);
        {ref_a_i, ref_a_q, ref_b_i, ref_b_q} = {filler16(), filler16(), filler16(), filler16()};
        @(negedge core_clk);
        ref_valid = 1'b0;
        @(negedge core_clk);
        ref_valid = 1'b1;
        {ref_a_i, ref_a_q, ref_b_i, ref_b_q} = c.ref_lines[0];
        @(negedge core_clk);
        ref_valid   = 1'b0;
        stream_case = c;
        ref_count   = 1;
        ref_next    = 1;
        ref_upto    = 1;
        ref_manual  = 1'b0;
    endtask

    // Valid lane samples on every lane edge while the core pin is low, the
    // last one up to a lane cycle after the pin rises. The core domain is
    // then still in reset, so all of them must be dropped.
    task automatic lane_fill_core_reset(input int lane);
        if (lane == 0) begin
            a_manual = 1'b1;
            @(negedge orxa_clk);
            while (core_rst_n === 1'b0) begin
                orxa_valid = 1'b1;
                {orxa_i, orxa_q} = {filler16(), filler16()};
                @(negedge orxa_clk);
            end
            orxa_valid = 1'b0;
            a_manual   = 1'b0;
        end else begin
            b_manual = 1'b1;
            @(negedge orxb_clk);
            while (core_rst_n === 1'b0) begin
                orxb_valid = 1'b1;
                {orxb_i, orxb_q} = {filler16(), filler16()};
                @(negedge orxb_clk);
            end
            orxb_valid = 1'b0;
            b_manual   = 1'b0;
        end
    endtask

    // The pin falls in mid-traffic and the lane keeps valid samples through
    // the reset. Line 0 goes to the first edge at which the lane takes
    // samples again, and the other streams stop at the fall.
    localparam int LANE_FIRST_EDGE = 8;

    task automatic lane_reset_with_sample(input int lane, input dpd_case c, input real hold_ns);
        real fall;
        lanes_run = 1'b1;
        if (lane == 0) @(negedge orxa_clk);
        else           @(negedge orxb_clk);
        fall = $realtime;
        pins_fall(lane == 0 ? PICK_LANE_A : PICK_LANE_B);
        traffic_halt();

        if (lane == 0) begin
            a_manual = 1'b1;
            @(negedge orxa_clk);
            orxa_valid = 1'b1;
            while ($realtime < fall + hold_ns) begin
                {orxa_i, orxa_q} = {filler16(), filler16()};
                @(negedge orxa_clk);
            end
            pins_rise(PICK_LANE_A);
            repeat (LANE_FIRST_EDGE - 1) begin
                {orxa_i, orxa_q} = {filler16(), filler16()};
                @(negedge orxa_clk);
            end
            {orxa_i, orxa_q} = c.lane_a_lines[0];
            @(negedge orxa_clk);
            orxa_valid = 1'b0;
            a_manual   = 1'b0;
        end else begin
            b_manual = 1'b1;
            @(negedge orxb_clk);
            orxb_valid = 1'b1;
            while ($realtime < fall + hold_ns) begin
                {orxb_i, orxb_q} = {filler16(), filler16()};
                @(negedge orxb_clk);
            end
            pins_rise(PICK_LANE_B);
            repeat (LANE_FIRST_EDGE - 1) begin
                {orxb_i, orxb_q} = {filler16(), filler16()};
                @(negedge orxb_clk);
            end
            {orxb_i, orxb_q} = c.lane_b_lines[0];
            @(negedge orxb_clk);
            orxb_valid = 1'b0;
            b_manual   = 1'b0;
        end

        bench_state_after_reset(lane == 0 ? PICK_LANE_A : PICK_LANE_B);
        stream_case = c;
        if (lane == 0) begin
            a_count = 1;
            a_next  = 1;
            a_upto  = 1;
        end else begin
            b_count = 1;
            b_next  = 1;
            b_upto  = 1;
        end
    endtask

    // A lane reset outside capture restarts all three counters together
    task automatic counts_restart_by_lane_reset(input int lane);
        real fall;
        lanes_run = 1'b1;
        if (lane == 0) @(negedge orxa_clk);
        else           @(negedge orxb_clk);
        fall = $realtime;
        pins_fall(lane == 0 ? PICK_LANE_A : PICK_LANE_B);
        wait_until(fall + RESET_MIN_NS);
        pins_rise(lane == 0 ? PICK_LANE_A : PICK_LANE_B);
        #(100.0);
        bench_state_after_reset(lane == 0 ? PICK_LANE_A : PICK_LANE_B);
    endtask

    // Run of a case that is interrupted at the given point
    task automatic case_until(input dpd_case c, input string where);
        real deadline;
        case_program(c);
        if (ref_count != a_count || ref_count != b_count) counts_align();
        streams_restart(c);
        case_pre(c);
        case_start(c);
        traffic_start();
        deadline = $realtime + run_limit_ns(c);
        if (where == "capture") begin
            while (ref_next < c.pre_ref() + 400 && $realtime < deadline) @(negedge core_clk);
        end else if (where == "solve") begin
            while (!capture_sent && $realtime < deadline) #(100.0);
            #(4000.0);
        end else begin
            while (coef_next < 10 && $realtime < deadline) @(negedge core_clk);
        end
        if ($realtime >= deadline) fail($sformatf("the run never reached its %s", where));
        if (where != "coefficients" && (coef_next != 0 || coef_sets != solve_sets_before)) begin
            fail($sformatf("coefficients written before the %s was interrupted", where));
        end
    endtask

    // ========================================================================
    // Lane FIFO transfer points
    // ========================================================================
    // One lane A sample is written at lane edge W, and a reset is placed so
    // that the first edge at which its domain is in reset lies step cycles
    // after W, in lane cycles for the lane reset and in core cycles for the
    // core reset. A core reset point runs between two runs, a lane reset point
    // in the solve of a run, which must go on unharmed.
    task automatic lane_fifo_point(input int pick, input int step);
        longint target;
        real    write_edge;
        real    fall;

        lanes_run = 1'b1;
        @(negedge orxa_clk);
        target     = lane_a_cycle + 6;
        write_edge = lane_a_next_rise_ns + 5.0 * LANE_NOMINAL_HPS / 2000.0;
        if (pick == PICK_LANE_A) fall = write_edge + (step - 2.5) * LANE_NOMINAL_HPS / 1000.0;
        else                     fall = write_edge + (step - 4.5) * core_period_ns;
        note($sformatf("%s reset, in reset from %0d cycles after a lane A write",
                       domain_name(pick), step));
        fork
            begin
                a_manual = 1'b1;
                while (lane_a_cycle < target - 1) @(negedge orxa_clk);
                orxa_valid = 1'b1;
                {orxa_i, orxa_q} = {filler16(), filler16()};
                @(negedge orxa_clk);
                orxa_valid = 1'b0;
                a_manual   = 1'b0;
            end
            begin
                wait_until(fall);
                pins_fall(pick);
                wait_until(fall + RESET_MIN_NS);
                pins_rise(pick);
            end
        join
        wait_until(fall + RESET_MIN_NS + 100.0);
        bench_state_after_reset(pick);
    endtask

    // Run of a case with a lane FIFO point before it (core) or in its solve
    // (lane A)
    task automatic run_with_point(input dpd_case c, input int pick, input int step);
        logic [15:0] status;
        phase = $sformatf("%s, %s reset point %0d", c.name, domain_name(pick), step);
        if (pick == PICK_CORE) begin
            lane_fifo_point(PICK_CORE, step);
            status_read(0, status);
            if (status[CORE_RESET] !== 1'b0 || status[BUSY] !== 1'b0) begin
                fail($sformatf("STATUS after the core reset is %s", status_text(status)));
            end
            run_case(c);
        end else begin
            case_program(c);
            if (ref_count != a_count || ref_count != b_count) counts_align();
            streams_restart(c);
            case_pre(c);
            case_start(c);
            case_rest(c);
            #(500.0);
            lane_fifo_point(PICK_LANE_A, step);
            lanes_pause();
            case_finish(c, 6'h3F);
        end
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================
    task automatic test_workload();
        dpd_case short_case;
        dpd_case long_case;
        longint  short_cycles;
        longint  long_cycles;
        real     per_pair;

        case_load("workload_r24", short_case);
        case_load("workload_r64", long_case);
        if (short_case.rows() != 24 || long_case.rows() != 64) begin
            fail($sformatf("workload cases have ROWS %0d and %0d, not 24 and 64", short_case.rows(), long_case.rows()));
        end

        phase = "workload_r24";
        reset_all(100.0);
        run_case(short_case);
        short_cycles = coef_last_cycle - start_core_cycle;

        phase = "workload_r64";
        reset_all(100.0);
        run_case(long_case);
        long_cycles = coef_last_cycle - start_core_cycle;

        phase = "workload";
        note($sformatf("START to coef_last: %0d cycles at ROWS %0d, %0d cycles at ROWS %0d",
                       short_cycles, short_case.rows(), long_cycles, long_case.rows()));
        if (fail_count == 0) begin
            per_pair = real'(long_cycles - short_cycles) / real'(long_case.rows() - short_case.rows());
            $display("FIGURE row_pair_cycles %0d", longint'(per_pair));
        end
    endtask

    // ========================================================================
    // Test: full scale
    // ========================================================================
    task automatic test_fullscale();
        dpd_case c;
        case_load("fullscale_r1021", c);
        if (c.rows() != 1021 || c.flags()[SATURATED - 2] != 1'b0) begin
            fail($sformatf("case fullscale_r1021 has ROWS %0d and flags 0x%02h", c.rows(), c.flags()));
        end
        phase = "fullscale_r1021";
        watchdog_ns = 200000.0 + run_limit_ns(c);
        reset_all(100.0);
        run_case(c);
    endtask

    // ========================================================================
    // Test: capture alignment and a second solve
    // ========================================================================
    // Lane FIFO points ride along, and the bands test takes the rest of them.
    // Together they put the core domain in reset from one to six core cycles
    // after the write and the lane domain from the write edge to three lane
    // cycles after it.
    task automatic test_align();
        dpd_case c;

        reset_all(100.0);
        case_load("align_d0", c);
        if (c.delay_a() != 0 || c.delay_b() != 0) fail("case align_d0 has a delay other than 0");
        run_with_point(c, PICK_CORE, 1);

        case_load("align_d1", c);
        if (c.delay_a() != 1 && c.delay_b() != 1) fail("case align_d1 has no delay of 1");
        run_with_point(c, PICK_LANE_A, 0);

        case_load("align_d1023", c);
        if (c.delay_a() != 1023 && c.delay_b() != 1023) fail("case align_d1023 has no delay of 1,023");
        run_with_point(c, PICK_CORE, 2);

        case_load("align_d0_d1023", c);
        if (c.delay_a() == c.delay_b()) fail("case align_d0_d1023 has equal delays");
        run_with_point(c, PICK_LANE_A, 1);

        // No core reset here, so R must be cleared by the capture of this run
        case_load("second_solve", c);
        phase = "second_solve";
        run_case(c);

        case_load("workload_r24", c);
        run_with_point(c, PICK_CORE, 3);
    endtask

    // ========================================================================
    // Test: silent bands and saturation
    // ========================================================================
    task automatic check_pass_through(input dpd_case c, input int band);
        for (int j = 0; j < 24; j++) begin
            if (c.coefs[24 * band + j] !== (j == 0 ? {20'd65536, 20'd0} : 40'd0)) begin
                fail($sformatf("case %s: expected coefficient %0d is not the pass-through set", c.name, 24 * band + j));
            end
        end
    endtask

    task automatic test_bands();
        dpd_case c;

        reset_all(100.0);
        case_load("silent_a", c);
        if (c.flags()[SILENT_A - 2] != 1'b1) fail("case silent_a does not expect SILENT_A");
        check_pass_through(c, 0);
        run_with_point(c, PICK_CORE, 4);

        case_load("silent_b", c);
        if (c.flags()[SILENT_B - 2] != 1'b1) fail("case silent_b does not expect SILENT_B");
        check_pass_through(c, 1);
        run_with_point(c, PICK_LANE_A, 2);

        case_load("saturate", c);
        if (c.flags()[SATURATED - 2] != 1'b1) fail("case saturate does not expect SATURATED");
        run_with_point(c, PICK_CORE, 5);

        case_load("workload_r24", c);
        run_with_point(c, PICK_LANE_A, 3);

        case_load("align_d1", c);
        run_with_point(c, PICK_CORE, 6);
    endtask

    // ========================================================================
    // Test: ring node and registers
    // ========================================================================
    task automatic test_ring();
        dpd_case     c;
        logic [15:0] words    [$];
        int          lengths  [$];
        logic [15:0] expected [$];
        logic [15:0] value;
        logic [15:0] status;
        bit          start_error;
        bit          answered;
        bit [7:0]    unlisted [4];

        case_load("workload_r24", c);
        reset_all(100.0);

        phase = "ring reset values";
        reg_expect(ADDR_ID,      ID_VALUE);
        reg_expect(ADDR_STATUS,  16'h0000);
        reg_expect(ADDR_DELAY_A, 16'h0000);
        reg_expect(ADDR_DELAY_B, 16'h0000);
        reg_expect(ADDR_ROWS,    ROWS_RESET);
        reg_read(ADDR_CONTROL, -1, value);
        if (value !== 16'h0000) fail($sformatf("CONTROL reads 0x%04h", value));

        phase = "ring unlisted addresses";
        unlisted = '{8'h06, 8'h0F, 8'h80, 8'hFF};
        foreach (unlisted[i]) begin
            reg_read(unlisted[i], 1, value);
            if (value !== 16'h0000) fail($sformatf("%s reads 0x%04h", reg_name(unlisted[i]), value));
            reg_write(unlisted[i], 16'hA5A5, 1'b1);
        end

        phase = "ring ROWS limits";
        reg_write(ADDR_ROWS, 16'd23, 1'b1);
        reg_expect(ADDR_ROWS, ROWS_RESET);
        reg_write(ADDR_ROWS, 16'd0, 1'b1);
        reg_write(ADDR_ROWS, 16'd1022, 1'b1);
        reg_expect(ADDR_ROWS, ROWS_RESET);
        reg_write(ADDR_ROWS, 16'd24, 1'b0);
        reg_expect(ADDR_ROWS, 16'd24);
        reg_write(ADDR_ROWS, 16'd1021, 1'b0);
        reg_expect(ADDR_ROWS, 16'd1021);
        reg_write(ADDR_DELAY_A, 16'd1023, 1'b0);
        reg_expect(ADDR_DELAY_A, 16'd1023);
        reg_write(ADDR_DELAY_A, 16'd0, 1'b0);

        phase = "ring HOP above zero";
        lengths = {2};
        for (int hop = 1; hop < 32; hop = hop * 2 + 1) begin
            words    = {header(0, 1, 0, hop, ADDR_DELAY_A), 16'h0155};
            expected = {header(0, 1, 0, hop - 1, ADDR_DELAY_A), 16'h0155};
            frame_expect(words, lengths, expected, $sformatf("write with HOP %0d", hop));
        end
        words    = {header(0, 0, 0, 4, ADDR_STATUS), 16'hBEEF};
        expected = {header(0, 0, 0, 3, ADDR_STATUS), 16'hBEEF};
        frame_expect(words, lengths, expected, "read with HOP 4");
        reg_expect(ADDR_DELAY_A, 16'h0000);

        phase = "ring answered frames";
        words = {header(1, 1, 0, 0, ADDR_DELAY_A), 16'h0077};
        frame_expect(words, lengths, words, "answered write with HOP 0");
        words = {header(1, 0, 1, 3, ADDR_ID), 16'h1234};
        frame_expect(words, lengths, words, "answered read with HOP 3 and ERROR");
        words = {header(1, 1, 0, 0, ADDR_CONTROL), 16'h0001};
        frame_expect(words, lengths, words, "answered START");
        reg_expect(ADDR_DELAY_A, 16'h0000);
        reg_expect(ADDR_STATUS, 16'h0000);

        phase = "ring bursts";
        words   = {header(0, 1, 0, 0, ADDR_DELAY_A)};
        lengths = {1};
        frame_expect(words, lengths, words, "burst of one word");
        words   = {header(0, 1, 0, 0, ADDR_DELAY_A), 16'h0066, 16'h0011};
        lengths = {3};
        frame_expect(words, lengths, words, "burst of three words");
        words   = {header(0, 1, 0, 0, ADDR_DELAY_B), 16'h0022, header(0, 1, 0, 0, ADDR_DELAY_B), 16'h0033};
        lengths = {4};
        frame_expect(words, lengths, words, "burst of four words");
        words   = {header(0, 1, 0, 0, ADDR_CONTROL), 16'h0001, 16'h0001};
        lengths = {3};
        frame_expect(words, lengths, words, "START in a burst of three words");
        reg_expect(ADDR_DELAY_A, 16'h0000);
        reg_expect(ADDR_DELAY_B, 16'h0000);
        reg_expect(ADDR_STATUS, 16'h0000);

        phase = "ring back-to-back writes";
        words = {header(0, 1, 0, 0, ADDR_DELAY_A), 16'd5,
                 header(0, 1, 0, 0, ADDR_DELAY_A), 16'd9,
                 header(0, 1, 0, 0, ADDR_DELAY_B), 16'd7,
                 header(0, 1, 0, 0, ADDR_ROWS),    16'd100,
                 header(0, 1, 0, 0, ADDR_ROWS),    16'd20,
                 header(0, 0, 0, 0, ADDR_DELAY_A), 16'h0000};
        lengths  = {2, 2, 2, 2, 2, 2};
        expected = {header(1, 1, 0, 0, ADDR_DELAY_A), 16'd5,
                    header(1, 1, 0, 0, ADDR_DELAY_A), 16'd9,
                    header(1, 1, 0, 0, ADDR_DELAY_B), 16'd7,
                    header(1, 1, 0, 0, ADDR_ROWS),    16'd100,
                    header(1, 1, 1, 0, ADDR_ROWS),    16'd20,
                    header(1, 0, 0, 0, ADDR_DELAY_A), 16'd9};
        frame_expect(words, lengths, expected, "six frames one idle cycle apart");
        reg_expect(ADDR_DELAY_B, 16'd7);
        reg_expect(ADDR_ROWS, 16'd100);

        // A run, and refused requests while it is busy
        phase = "ring run";
        case_program(c);
        streams_restart(c);
        case_pre(c);
        case_start(c);
        fork
            case_rest(c);
            begin
                reg_write(ADDR_DELAY_A, 16'd77, 1'b1);
                reg_write(ADDR_DELAY_B, 16'd78, 1'b1);
                reg_write(ADDR_ROWS, 16'd200, 1'b1);
                reg_write(ADDR_ROWS, 16'd5, 1'b1);
                reg_expect(ADDR_DELAY_A, delay_a_set);
                reg_expect(ADDR_DELAY_B, delay_b_set);
                reg_expect(ADDR_ROWS, rows_set);
                start_with_status(start_error, status, answered);
                if (!answered || start_error !== 1'b1) fail("START while BUSY was not refused with ERROR");
                if (status[15:12] !== 4'(run_number) || status[BUSY] !== 1'b1 || status[DONE] !== 1'b0) begin
                    fail($sformatf("STATUS after a refused START is %s", status_text(status)));
                end
            end
        join
        case_finish(c, 6'h3F);

        // The next START clears DONE at once
        phase = "ring second START";
        start_with_status(start_error, status, answered);
        run_number = (run_number + 1) % 16;
        if (!answered || !ring_complete || start_error) begin
            fail("second START or the STATUS read after it not accepted");
        end else if (status[15:12] !== 4'(run_number) || status[11:0] !== 12'h001) begin
            fail($sformatf("STATUS right after the second START is %s, expected BUSY alone and RUN %0d",
                           status_text(status), run_number));
        end
    endtask

    // ========================================================================
    // Test: reset swept over the start handshake
    // ========================================================================
    // The START data word enters the node at ring edge S; the reset pin falls
    // at S plus an offset that moves the domain's entry into reset across
    // every cycle from the START frame to the core's start. A probe run, cut
    // short by a lane reset in its capture, shows that the next start reaches
    // the core once and that its end comes back; a whole run closes the sweep.
    task automatic start_probe(input dpd_case c);
        logic [15:0] status;
        real         deadline;

        case_program(c);
        streams_restart(c);
        case_pre(c);
        case_start(c);
        coef_armed = 1'b0;
        traffic_start();
        deadline = $realtime + run_limit_ns(c);
        while (ref_next < c.pre_ref() + 200 && $realtime < deadline) @(negedge core_clk);
        traffic_halt();
        counts_restart_by_lane_reset(0);
        wait_done(status);
        if (status[8:0] !== 9'b0_1000_0010 || status[15:12] !== 4'(run_number)) begin
            fail($sformatf("STATUS after the probe is %s, expected DONE and LANE_RESET", status_text(status)));
        end
    endtask

    task automatic start_point(input dpd_case c, input int pick, input real offset_ns);
        logic [15:0] status;
        bit          start_error;
        bit          answered;
        real         data_edge;
        real         fall;

        phase = $sformatf("%s reset %0.0f ns from the START data edge", domain_name(pick), offset_ns);
        case_program(c);
        streams_restart(c);
        case_pre(c);

        @(negedge ring_clk);
        data_edge  = $realtime + 6.0 * RING_PERIOD_NS + 1.5 * RING_PERIOD_NS;
        coef_armed = 1'b0;
        fork
            begin
                repeat (5) @(negedge ring_clk);
                start_with_status(start_error, status, answered);
            end
            begin
                wait_until(data_edge + offset_ns);
                fall = $realtime;
                pins_fall(pick);
                wait_until(fall + RESET_MIN_NS);
                pins_rise(pick);
            end
        join
        wait_until(fall + RESET_MIN_NS + 200.0);
        note($sformatf("START %s", start_fate(answered, start_error)));

        if (pick == PICK_CORE) begin
            if (answered && !start_error) run_number = (run_number + 1) % 16;
            status_read(0, status);
            if (status[BUSY] !== 1'b0 || status[CORE_RESET] !== 1'b0 || status[15:12] !== 4'(run_number) ||
                (answered && !start_error && status[ABORTED] !== 1'b1)) begin
                fail($sformatf("STATUS after the reset is %s (START %s)", status_text(status),
                               start_fate(answered, start_error)));
            end
        end else begin
            ring_check_on  = 1'b1;
            ring_disturbed = 1'b0;
            status_read(0, status);
            if (status !== 16'h0000) fail($sformatf("STATUS after the ring reset is %s", status_text(status)));
        end
        bench_state_after_reset(pick);
        start_probe(c);
    endtask

    task automatic test_sweep_start();
        dpd_case c;
        case_load("workload_r24", c);
        reset_all(100.0);
        for (int edge_offset = -1; edge_offset <= 4; edge_offset++) begin
            start_point(c, PICK_RING, (edge_offset - 2.5) * RING_PERIOD_NS);
        end
        start_point(c, PICK_CORE, -45.0);
        for (int offset = -5; offset <= 20; offset++) start_point(c, PICK_CORE, real'(offset));
        phase = "run after the start handshake sweep";
        run_case(c);
    endtask

    // ========================================================================
    // Test: core reset alone
    // ========================================================================
    task automatic core_reset_during(input dpd_case c, input string where);
        logic [15:0] status;
        real         fall;

        phase = {"core reset mid-", where};
        case_until(c, where);
        @(negedge core_clk);
        fall = $realtime;
        pins_fall(PICK_CORE);
        traffic_halt();
        fork
            lane_fill_core_reset(0);
            lane_fill_core_reset(1);
        join_none

        // While the core is in reset
        wait_until(fall + 60.0);
        status_read(1, status);
        if (status[CORE_RESET] !== 1'b1 || status[BUSY] !== 1'b0 || status[ABORTED] !== 1'b1 ||
            status[DONE] !== 1'b0 || status[7:2] !== 6'd0 || status[15:12] !== 4'(run_number)) begin
            fail($sformatf("STATUS during the core reset is %s, expected CORE_RESET and ABORTED", status_text(status)));
        end
        reg_write(ADDR_CONTROL, 16'h0001, 1'b1);
        status_read(1, status);
        if (status[15:12] !== 4'(run_number) || status[BUSY] !== 1'b0) begin
            fail($sformatf("START during the core reset changed STATUS to %s", status_text(status)));
        end
        if (coef_sets != solve_sets_before) fail("coef_last sent for the interrupted set");

        // First cycle after the release, then a whole run from that sample
        wait_until(fall + 250.0);
        bench_state_after_reset(PICK_CORE);
        core_release_with_sample(c);
        #(40.0);
        status_read(0, status);
        if (status[CORE_RESET] !== 1'b0 || status[ABORTED] !== 1'b1 || status[BUSY] !== 1'b0) begin
            fail($sformatf("STATUS after the core reset is %s, expected ABORTED", status_text(status)));
        end
        phase = {"run after the core reset mid-", where};
        case_pre(c);
        case_start(c);
        case_rest(c);
        case_finish(c, 6'h3F);
    endtask

    // The last row pair enters the solver a few hundred cycles before the
    // solve ends, and from then on the solver waits on nothing. Resets are
    // placed after the capture at steps of 3% of ROWS row pair periods
    // (1,200 / ENGINES + 40 cycles at the default two engines), so that one
    // falls between that entry and the end of the solve. No coefficient may
    // follow until a whole run would have ended.
    localparam real PAIR_PERIOD_CYCLES = 640.0;

    task automatic core_reset_near_solve_end(input dpd_case c, input real fraction, input longint whole_run_cycles);
        logic [15:0] status;
        real         deadline;
        real         reset_at;
        real         fall;

        phase = $sformatf("core reset at %0.3f of ROWS row pair periods after the capture", fraction);
        case_program(c);
        if (ref_count != a_count || ref_count != b_count) counts_align();
        streams_restart(c);
        case_pre(c);
        case_start(c);
        traffic_start();
        deadline = $realtime + run_limit_ns(c);
        while (!capture_sent && $realtime < deadline) @(negedge core_clk);
        if (!capture_sent) fail("the capture never ended");
        reset_at = $realtime + fraction * c.rows() * PAIR_PERIOD_CYCLES * core_period_ns;
        traffic_halt();
        lanes_pause();
        wait_until(reset_at);

        @(negedge core_clk);
        fall = $realtime;
        pins_fall(PICK_CORE);
        wait_until(fall + RESET_MIN_NS);
        pins_rise(PICK_CORE);
        wait_until(fall + RESET_MIN_NS + 100.0);
        bench_state_after_reset(PICK_CORE);
        status_read(0, status);
        if (status[CORE_RESET] !== 1'b0 || status[BUSY] !== 1'b0 || status[15:12] !== 4'(run_number) ||
            (coef_sets == solve_sets_before && status[ABORTED] !== 1'b1)) begin
            fail($sformatf("STATUS after the core reset is %s, expected ABORTED", status_text(status)));
        end

        lanes_pause();
        wait_until($realtime + real'(start_core_cycle + whole_run_cycles + QUIET_MARGIN - core_cycle) * core_period_ns);
    endtask

    task automatic test_core_reset();
        dpd_case c;
        longint  whole_run_cycles;

        case_load("workload_r24", c);
        reset_all(100.0);
        core_reset_during(c, "capture");
        whole_run_cycles = coef_last_cycle - start_core_cycle;
        core_reset_during(c, "solve");
        for (int step = 0; step < 5; step++) begin
            core_reset_near_solve_end(c, 0.88 + 0.03 * step, whole_run_cycles);
        end
        core_reset_during(c, "coefficients");
    endtask

    // ========================================================================
    // Test: lane resets alone
    // ========================================================================
    task automatic test_lane_reset();
        dpd_case     c;
        logic [15:0] status;
        longint      whole_run_cycles;
        longint      reset_cycle;

        case_load("workload_r24", c);
        reset_all(100.0);

        // Lane A reset in mid-capture, which ends the run with LANE_RESET
        // and no coefficients
        phase = "lane A reset mid-capture";
        case_until(c, "capture");
        coef_armed = 1'b0;
        lane_reset_with_sample(0, c, 60.0);
        wait_done(status);
        if (status[8:0] !== 9'b0_1000_0010 || status[15:12] !== 4'(run_number)) begin
            fail($sformatf("STATUS after the lane A reset is %s, expected DONE and LANE_RESET", status_text(status)));
        end

        // The same case from the sample at the first lane edge
        phase = "run after the lane A reset";
        a_upto = c.pre_a();
        #(40.0);
        streams_to(c.pre_ref(), c.pre_a(), c.pre_b());
        #(40.0);
        case_start(c);
        case_rest(c);

        // Lane B reset in mid-solve. Outside capture the run goes on and the
        // counters restart together.
        phase = "lane B reset mid-solve";
        traffic_start();
        #(3000.0);
        if (coef_sets != solve_sets_before || coef_next != 0) fail("coefficients written before the lane B reset");
        lane_reset_with_sample(1, c, 60.0);
        b_upto = c.pre_b();
        #(40.0);
        streams_to(c.pre_ref(), c.pre_a(), c.pre_b());
        lanes_pause();
        case_finish(c, 6'h3F);

        phase = "run after the lane B reset";
        case_start(c);
        case_rest(c);
        case_finish(c, 6'h3F);

        // Lane B reset in mid-capture, with the streams going on for a whole
        // capture window after it. The capture must stay ended and form no
        // rows, so nothing is written for as long as a whole run takes.
        phase = "lane B reset mid-capture";
        whole_run_cycles = coef_last_cycle - start_core_cycle;
        case_until(c, "capture");
        coef_armed = 1'b0;
        traffic_halt();
        reset_cycle = core_cycle;
        counts_restart_by_lane_reset(1);
        traffic_start();
        wait_done(status);
        if (status[8:0] !== 9'b0_1000_0010 || status[15:12] !== 4'(run_number)) begin
            fail($sformatf("STATUS after the lane B reset is %s, expected DONE and LANE_RESET", status_text(status)));
        end
        while (ref_next < c.ref_window() || a_next < c.a_window() || b_next < c.b_window()) #(100.0);
        traffic_halt();
        lanes_pause();
        wait_until($realtime + real'(reset_cycle + whole_run_cycles + QUIET_MARGIN - core_cycle) * core_period_ns);
        status_read(0, status);
        if (status[8:0] !== 9'b0_1000_0010 || status[15:12] !== 4'(run_number)) begin
            fail($sformatf("STATUS a whole run after the lane B reset is %s", status_text(status)));
        end
    endtask

    // ========================================================================
    // Test: ring reset alone
    // ========================================================================
    task automatic test_ring_reset();
        dpd_case     c;
        dpd_case     next_case;
        logic [15:0] status;
        logic [15:0] words    [$];
        int          lengths  [$];
        logic [15:0] replies  [$];
        bit          complete;
        real         fall;

        case_load("workload_r24", c);
        case_load("align_d0", next_case);
        reset_all(100.0);

        // Mid-solve with every stream running; no coefficient of this run
        // may follow
        phase = "ring reset mid-solve";
        case_until(c, "solve");
        coef_armed = 1'b0;
        @(negedge ring_clk);
        fall = $realtime;
        pins_fall(PICK_RING);

        // A frame inside the reset is dropped
        wait_until(fall + 35.0);
        words   = {header(0, 1, 0, 0, ADDR_DELAY_A), 16'h0123};
        lengths = {2};
        ring_exchange(words, lengths, replies, complete);

        // Release inside a burst: the words up to the first idle cycle are
        // dropped whole, the one in the first cycle out of reset included
        wait_until(fall + 100.0);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = header(0, 1, 0, 0, ADDR_DELAY_A);
        @(negedge ring_clk);
        ring_in_data  = 16'h0123;
        @(negedge ring_clk);
        pins_rise(PICK_RING);
        ring_quiet_to = 1.0e12;
        ring_in_data  = header(0, 1, 0, 0, ADDR_DELAY_B);
        @(negedge ring_clk);
        ring_in_data  = 16'h0124;
        @(negedge ring_clk);
        ring_in_data  = header(0, 1, 0, 0, ADDR_DELAY_A);
        @(negedge ring_clk);
        ring_in_data  = 16'h0125;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0000;
        repeat (5) @(negedge ring_clk);
        ring_quiet_to  = $realtime;
        ring_check_on  = 1'b1;
        ring_disturbed = 1'b0;

        // Setup and status at their reset values, and the run aborted
        bench_state_after_reset(PICK_RING);
        status_read(0, status);
        if (status !== 16'h0000) fail($sformatf("STATUS after the ring reset is %s, expected 0x0000", status_text(status)));
        reg_expect(ADDR_DELAY_A, 16'h0000);
        reg_expect(ADDR_DELAY_B, 16'h0000);
        reg_expect(ADDR_ROWS, ROWS_RESET);
        reg_expect(ADDR_ID, ID_VALUE);

        // The counters were not touched: the next case goes on from them
        phase = "run after the ring reset";
        traffic_halt();
        counts_align();
        run_case(next_case);

        // Release, one idle cycle and a frame at the next edge
        phase = "ring reset, frame at the first edge";
        @(negedge ring_clk);
        fall = $realtime;
        pins_fall(PICK_RING);
        wait_until(fall + RESET_MIN_NS);
        @(negedge ring_clk);
        pins_rise(PICK_RING);
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_check_on  = 1'b1;
        ring_disturbed = 1'b0;
        ring_quiet_to  = $realtime;
        bench_state_after_reset(PICK_RING);
        reg_write(ADDR_DELAY_B, 16'h0042, 1'b0);
        reg_expect(ADDR_DELAY_B, 16'h0042);
        reg_expect(ADDR_STATUS, 16'h0000);
    endtask

    // ========================================================================
    // Test: all resets together from random traffic
    // ========================================================================
    bit ring_traffic_active = 1'b0;
    bit ring_traffic_stop   = 1'b0;

    task automatic ring_random_traffic();
        logic [15:0] words    [$];
        int          lengths  [$];
        logic [15:0] expected [$];
        logic [15:0] replies  [$];
        bit          complete;
        int          kind;
        int          hop;

        ring_traffic_active = 1'b1;
        while (!ring_traffic_stop) begin
            kind = prng_range(0, 4);
            hop  = prng_range(1, 31);
            case (kind)
                0: begin
                    words    = {header(0, 0, 0, 0, ADDR_ID), 16'(prng())};
                    lengths  = {2};
                    expected = {header(1, 0, 0, 0, ADDR_ID), ID_VALUE};
                end
                1: begin
                    words    = {header(0, 1, 0, hop, ADDR_ROWS), 16'(prng())};
                    lengths  = {2};
                    expected = {header(0, 1, 0, hop - 1, ADDR_ROWS), words[1]};
                end
                2: begin
                    words    = {header(1, prng_range(0, 1), prng_range(0, 1), hop, 8'(prng())), 16'(prng())};
                    lengths  = {2};
                    expected = words;
                end
                3: begin
                    words    = {header(0, 1, 0, 0, ADDR_DELAY_A), 16'(prng()), 16'(prng())};
                    lengths  = {3};
                    expected = words;
                end
                default: begin
                    words    = {header(0, 0, 0, 0, ADDR_DELAY_A), 16'(prng())};
                    lengths  = {2};
                    expected = {header(1, 0, 0, 0, ADDR_DELAY_A), delay_a_set};
                end
            endcase
            ring_exchange(words, lengths, replies, complete);
            if (!ring_disturbed) begin
                if (!complete) begin
                    fail("random frame not returned three cycles after it entered");
                end else begin
                    foreach (expected[i]) begin
                        if (replies[i] !== expected[i]) begin
                            fail($sformatf("random frame word %0d came back as 0x%04h, expected 0x%04h",
                                           i, replies[i], expected[i]));
                        end
                    end
                end
            end
            repeat (prng_range(0, 3)) @(negedge ring_clk);
        end
        ring_traffic_active = 1'b0;
    endtask

    task automatic test_all_resets();
        dpd_case     c;
        logic [15:0] status;
        real         moment;
        real         fall;

        case_load("workload_r24", c);
        reset_all(100.0);
        for (int round = 0; round < 3; round++) begin
            phase = $sformatf("all resets, round %0d", round);
            case_program(c);
            streams_restart(c);
            case_pre(c);
            case_start(c);
            traffic_start();
            fork
                ring_random_traffic();
            join_none
            moment = $realtime + real'(prng_range(0, 16000000)) / 1000.0;
            note($sformatf("all four resets at %0.3f ns for %0.0f ns", moment, RESET_MIN_NS));
            wait_until(moment);

            fall              = $realtime;
            halt_streams      = 1'b1;
            ring_traffic_stop = 1'b1;
            pins_fall(PICK_ALL);
            wait_until(fall + RESET_MIN_NS);
            pins_rise(PICK_ALL);
            traffic_halt();
            wait (!ring_traffic_active);
            ring_traffic_stop = 1'b0;
            wait_until(fall + RESET_MIN_NS + 200.0);
            bench_state_after_reset(PICK_ALL);
            ring_check_on  = 1'b1;
            ring_disturbed = 1'b0;
            status_read(0, status);
            if (status !== 16'h0000) fail($sformatf("STATUS after all resets is %s", status_text(status)));
            reg_expect(ADDR_ROWS, ROWS_RESET);
        end

        phase = "run after all resets";
        run_case(c);
    endtask

    // ========================================================================
    // Test: lane FIFO overflow
    // ========================================================================
    // One lane runs at 2 GHz during the capture, faster than the core reads.
    // Coefficient values are not compared, but their order and the flags are.
    task automatic overflow_run(input dpd_case c, input int lane);
        logic [15:0] status;
        bit          arrived;

        phase = {domain_name(lane == 0 ? PICK_LANE_A : PICK_LANE_B), " overflow"};
        case_program(c);
        streams_restart(c);
        case_pre(c);
        case_start(c);
        coef_check_values = 1'b0;
        if (lane == 0) lane_a_hps = 1000;
        else           lane_b_hps = 1000;
        traffic_start();
        while (!capture_sent || (lane == 0 ? a_next : b_next) < 3 * (lane == 0 ? c.a_window() : c.b_window())) #(100.0);
        traffic_halt();
        lane_a_hps = LANE_NOMINAL_HPS;
        lane_b_hps = LANE_NOMINAL_HPS;
        lanes_pause();
        wait_coef_last(c, arrived);
        wait_done(status);
        if (status[OVERFLOW_A] !== (lane == 0) || status[OVERFLOW_B] !== (lane == 1) ||
            status[LANE_RESET] !== 1'b0 || status[BUSY] !== 1'b0 || status[ABORTED] !== 1'b0) begin
            fail($sformatf("STATUS after the run is %s, expected the %s overflow alone", status_text(status),
                           domain_name(lane == 0 ? PICK_LANE_A : PICK_LANE_B)));
        end

        // The counters restart through the other lane, so the lane that
        // dropped samples goes into its next run without a reset of its own
        counts_restart_by_lane_reset(lane == 0 ? 1 : 0);
    endtask

    task automatic test_overflow();
        dpd_case c;
        case_load("workload_r24", c);
        reset_all(100.0);
        overflow_run(c, 0);
        overflow_run(c, 1);

        // OVERFLOW_A and OVERFLOW_B belong to the run that dropped samples
        phase = "run after both overflows";
        run_case(c);
    endtask

    // ========================================================================
    // Main
    // ========================================================================
    initial begin : main
        real period;

        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
        if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;

        prng_state      = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        if (prng_state == 0) prng_state = 32'h1;
        lane_a_phase_ns = 0.101 + real'(prng_range(0, 1900)) / 1000.0;
        lane_b_phase_ns = 0.101 + real'(prng_range(0, 1900)) / 1000.0;
        ring_phase_ns   = 0.101 + real'(prng_range(0, 9800)) / 1000.0;

        // Both lanes in phase share their events; the workload keeps every
        // clock running for its activity
        if (test_name != "all_resets") lane_b_phase_ns = lane_a_phase_ns;
        lane_pause_ok = (test_name != "workload");

        case (test_name)
            "workload":    watchdog_ns = 300000.0;
            "fullscale":   watchdog_ns = 2000000.0;
            "align":       watchdog_ns = 600000.0;
            "bands":       watchdog_ns = 600000.0;
            "ring":        watchdog_ns = 200000.0;
            "sweep_start": watchdog_ns = 400000.0;
            "core_reset":  watchdog_ns = 600000.0;
            "lane_reset":  watchdog_ns = 400000.0;
            "ring_reset":  watchdog_ns = 300000.0;
            "all_resets":  watchdog_ns = 400000.0;
            "overflow":    watchdog_ns = 300000.0;
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
                finish_bench();
            end
        endcase
        $display("similaun_dpd_tb: test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);
        clocks_go = 1'b1;

        case (test_name)
            "workload":    test_workload();
            "fullscale":   test_fullscale();
            "align":       test_align();
            "bands":       test_bands();
            "ring":        test_ring();
            "sweep_start": test_sweep_start();
            "core_reset":  test_core_reset();
            "lane_reset":  test_lane_reset();
            "ring_reset":  test_ring_reset();
            "all_resets":  test_all_resets();
            "overflow":    test_overflow();
            default:       ;
        endcase
        #(100.0);
        finish_bench();
    end

    initial begin : watchdog
        wait (clocks_go);
        while ($realtime < watchdog_ns) #(1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
    end

endmodule
