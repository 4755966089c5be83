// ============================================================================
// macro_clock_check.sv : SRAM clock edges against their enables
// ============================================================================
`timescale 1ns/1ps

// Bound to the macro models by module name, so that the same checks run on
// the RTL and on a gate-level netlist. The bench's ungated core_clk and its
// scan_en are the reference. For each macro clock pin:
//
// - edges: in every core_clk cycle the pin rises at the core_clk edge, in the
//   same time step, exactly when the pin's enable at the macro or scan_en was
//   high before that edge, and at no other time
// - races: at each rising pin edge every macro input of that pin still holds
//   the value it had before the time step of the edge
// - shift: no access while scan_en is high, so an enable at the macro must be
//   low at every edge that the gate's test enable opens
//
// Each pin prints one MACRO CLOCK line at the end of the run.

`ifndef MACRO_CLOCK_BENCH
`define MACRO_CLOCK_BENCH similaun_dpd_tb
`endif

// The inputs of a pin arrive as one vector, up to four inputs from the top
// bit down, with their names and widths (width 0 for none)
module macro_pin_check #(
    parameter string PIN        = "clk",
    parameter string NAMES  [4] = '{"", "", "", ""},
    parameter int    WIDTHS [4] = '{1, 0, 0, 0},
    localparam int   INPUTS     = WIDTHS[0] + WIDTHS[1] + WIDTHS[2] + WIDTHS[3]
) (
    input wire              pin,
    input wire              enable,
    input wire [INPUTS-1:0] inputs
);

    localparam int REPORTED = 5;    // messages per pin and check

    // ------------------------------------------------------------------------
    // Macro instance path
    // ------------------------------------------------------------------------
    // This checker sits two levels below the macro (binding, then pin), and a
    // netlist's escaped names may hold dots, so the last two names are cut
    // from the end.
    string macro_path = "";

    function automatic string parent_path(input string path, input int levels);
        int cut;
        cut = path.len();
        for (int level = 0; level < levels; level++) begin
            cut--;
            while (cut > 0 && path[cut] != ".") cut--;
        end
        return path.substr(0, cut - 1);
    endfunction

    initial macro_path = parent_path($sformatf("%m"), 2);

    // ------------------------------------------------------------------------
    // Values before the current time step
    // ------------------------------------------------------------------------
    // A change in this time step may reach these trackers before or after the
    // process that asks, so both orders are covered: the first change of a
    // time step saves the value that ended the previous one.
    logic [INPUTS-1:0] inputs_last    = 'x;
    logic [INPUTS-1:0] inputs_settled = 'x;
    realtime           inputs_stamp   = -1.0;
    logic              enable_last    = 1'bx;
    logic              enable_settled = 1'bx;
    realtime           enable_stamp   = -1.0;
    logic              scan_last      = 1'bx;
    logic              scan_settled   = 1'bx;
    realtime           scan_stamp     = -1.0;

    always @(inputs) begin
        if ($realtime != inputs_stamp) begin
            inputs_settled = inputs_last;
            inputs_stamp   = $realtime;
        end
        inputs_last = inputs;
    end

    always @(enable) begin
        if ($realtime != enable_stamp) begin
            enable_settled = enable_last;
            enable_stamp   = $realtime;
        end
        enable_last = enable;
    end

    always @(`MACRO_CLOCK_BENCH.scan_en) begin
        if ($realtime != scan_stamp) begin
            scan_settled = scan_last;
            scan_stamp   = $realtime;
        end
        scan_last = `MACRO_CLOCK_BENCH.scan_en;
    end

    // A signal that keeps its initial value raises no event, so the values
    // are also taken at the start and in the middle of each cycle, when
    // nothing changes
    initial begin
        inputs_last = inputs;
        enable_last = enable;
        scan_last   = `MACRO_CLOCK_BENCH.scan_en;
    end

    always @(negedge `MACRO_CLOCK_BENCH.core_clk) begin
        if ($realtime != inputs_stamp) inputs_last = inputs;
        if ($realtime != enable_stamp) enable_last = enable;
        if ($realtime != scan_stamp)   scan_last   = `MACRO_CLOCK_BENCH.scan_en;
    end

    function automatic logic [INPUTS-1:0] inputs_before();
        return ($realtime == inputs_stamp) ? inputs_settled : inputs_last;
    endfunction

    function automatic logic enable_before();
        return ($realtime == enable_stamp) ? enable_settled : enable_last;
    endfunction

    function automatic logic scan_before();
        return ($realtime == scan_stamp) ? scan_settled : scan_last;
    endfunction

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------
    longint  cycles        = 0;     // core_clk cycles with known enables
    longint  unknown       = 0;     // cycles with an unknown enable or scan_en
    longint  enabled       = 0;     // cycles with the enable high
    longint  test_open     = 0;     // cycles opened by scan_en alone
    longint  edges         = 0;     // rising edges of the pin to 1
    longint  edge_errors   = 0;
    longint  race_errors   = 0;
    longint  shift_errors  = 0;

    // ------------------------------------------------------------------------
    // Core clock edge
    // ------------------------------------------------------------------------
    realtime core_rise     = -1.0;
    logic    enable_at_rise;
    logic    scan_at_rise;

    always @(posedge `MACRO_CLOCK_BENCH.core_clk) begin
        core_rise      = $realtime;
        enable_at_rise = enable_before();
        scan_at_rise   = scan_before();
    end

    // ------------------------------------------------------------------------
    // Pin edge
    // ------------------------------------------------------------------------
    int      rises         = 0;     // rises since the last judged cycle
    realtime rise_time     = -1.0;

    always @(posedge pin) begin
        if (pin === 1'b1) begin
            rises++;
            edges++;
            rise_time = $realtime;
            race_check();
            shift_check();
        end
    end

    // Names of the inputs that differ between two values
    function automatic string changed_inputs(input logic [INPUTS-1:0] value, input logic [INPUTS-1:0] previous);
        string names;
        int    top;
        bit    changed;
        names = "";
        top   = INPUTS;
        for (int field = 0; field < 4; field++) begin
            changed = 1'b0;
            for (int bit_index = top - WIDTHS[field]; bit_index < top; bit_index++) begin
                if (value[bit_index] !== previous[bit_index]) changed = 1'b1;
            end
            if (changed) names = {names, names == "" ? "" : " ", NAMES[field]};
            top -= WIDTHS[field];
        end
        return names;
    endfunction

    task automatic race_check();
        logic [INPUTS-1:0] previous;
        previous = inputs_before();
        if (inputs !== previous) begin
            race_errors++;
            if (race_errors <= REPORTED) begin
                $error("macro clock race: %s %s rises at %0.3f ns after %s changed in the same time step",
                       macro_path, PIN, $realtime, changed_inputs(inputs, previous));
            end
        end
    endtask

    task automatic shift_check();
        logic scan;
        logic access;
        scan   = scan_before();
        access = enable_before();
        if (scan !== 1'b0 && access !== 1'b0) begin
            shift_errors++;
            if (shift_errors <= REPORTED) begin
                $error("macro access in shift: %s %s rises at %0.3f ns with scan_en %b and its enable %b",
                       macro_path, PIN, $realtime, scan, access);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cycle judgement
    // ------------------------------------------------------------------------
    // Half a cycle after the edge every delta of that time step has run, so
    // the rises counted since the last judgement all belong to this cycle.
    always @(negedge `MACRO_CLOCK_BENCH.core_clk) begin
        logic open;
        bit   wrong;
        string problem;

        if (core_rise >= 0.0) begin
            open    = enable_at_rise | scan_at_rise;
            wrong   = 1'b0;
            problem = "";
            if ($isunknown(open)) begin
                unknown++;
            end else begin
                cycles++;
                if (enable_at_rise === 1'b1) enabled++;
                else if (open === 1'b1)      test_open++;
                if (open === 1'b1 && rises == 0) begin
                    wrong   = 1'b1;
                    problem = "no rising edge in an enabled cycle";
                end else if (open === 1'b0 && rises != 0) begin
                    wrong   = 1'b1;
                    problem = "rising edge in a cycle without enable";
                end
            end
            if (!wrong && rises > 1) begin
                wrong   = 1'b1;
                problem = $sformatf("%0d rising edges in one cycle", rises);
            end
            if (!wrong && rises != 0 && rise_time != core_rise) begin
                wrong   = 1'b1;
                problem = "rising edge away from the core_clk edge";
            end
            if (wrong) begin
                edge_errors++;
                if (edge_errors <= REPORTED) begin
                    $error("macro clock edge: %s %s, cycle of the core_clk edge at %0.3f ns: %s (enable %b, scan_en %b)",
                           macro_path, PIN, core_rise, problem, enable_at_rise, scan_at_rise);
                end
            end
        end
        rises = 0;
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    final begin
        bit passed;
        passed = (edges == enabled + test_open) && edge_errors == 0 && race_errors == 0 && shift_errors == 0;
        $display("MACRO CLOCK %s %s edges %0d enabled %0d test_open %0d cycles %0d unknown %0d duty %0.4f edge_errors %0d race_errors %0d shift_errors %0d %s",
                 macro_path, PIN, edges, enabled, test_open, cycles, unknown,
                 cycles > 0 ? real'(enabled) / real'(cycles) : 0.0,
                 edge_errors, race_errors, shift_errors, passed ? "PASS" : "FAIL");
        if (!passed) begin
            $error("macro clock check: %s %s has %0d edges for %0d open cycles, %0d edge, %0d race and %0d shift errors",
                   macro_path, PIN, edges, enabled + test_open, edge_errors, race_errors, shift_errors);
        end
    end

endmodule

// ============================================================================
// Macro bindings
// ============================================================================
module fakeram_256x128_clock_check (
    input wire         clk,
    input wire         ce_in,
    input wire         we_in,
    input wire [7:0]   addr_in,
    input wire [127:0] wd_in
);

    macro_pin_check #(
        .PIN    ("clk"),
        .NAMES  ('{"ce_in", "we_in", "addr_in", "wd_in"}),
        .WIDTHS ('{1, 1, 8, 128})
    ) u_clk (
        .pin    (clk),
        .enable (ce_in),
        .inputs ({ce_in, we_in, addr_in, wd_in})
    );

endmodule

module fakeregfile_128x64_clock_check (
    input wire        rclk,
    input wire        wclk,
    input wire        ren_in,
    input wire        wen_in,
    input wire [6:0]  raddr_in,
    input wire [6:0]  waddr_in,
    input wire [63:0] wdata_in,
    input wire [63:0] wmask_in
);

    macro_pin_check #(
        .PIN    ("rclk"),
        .NAMES  ('{"ren_in", "raddr_in", "", ""}),
        .WIDTHS ('{1, 7, 0, 0})
    ) u_rclk (
        .pin    (rclk),
        .enable (ren_in),
        .inputs ({ren_in, raddr_in})
    );

    macro_pin_check #(
        .PIN    ("wclk"),
        .NAMES  ('{"wen_in", "waddr_in", "wdata_in", "wmask_in"}),
        .WIDTHS ('{1, 7, 64, 64})
    ) u_wclk (
        .pin    (wclk),
        .enable (wen_in),
        .inputs ({wen_in, waddr_in, wdata_in, wmask_in})
    );

endmodule

bind fakeram_256x128    fakeram_256x128_clock_check    u_clock_check (.*);
bind fakeregfile_128x64 fakeregfile_128x64_clock_check u_clock_check (.*);
