// ============================================================================
// run_status.v : run flags and run end in the core domain
// ============================================================================
module run_status (
    input  wire       clk,
    input  wire       rst,
    input  wire       abort,
    input  wire       start,
    input  wire       lane_a_overflow,
    input  wire       lane_b_overflow,
    input  wire       capture_done,
    input  wire       lane_fault,
    input  wire       solve_sat,
    input  wire       backsub_done,
    input  wire       backsub_sat,
    input  wire       silent_a,
    input  wire       silent_b,
    output wire       run_done,
    output wire [5:0] run_flags
);

    // ------------------------------------------------------------------------
    // Reset stage
    // ------------------------------------------------------------------------
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst;
    end

    // ------------------------------------------------------------------------
    // Run window
    // ------------------------------------------------------------------------
    reg active_q;
    reg run_done_q;

    wire lane_end   = active_q && capture_done && lane_fault;
    wire solved_end = active_q && backsub_done;
    wire run_end    = lane_end || solved_end;

    always @(posedge clk) begin
        if (rst_q || abort) begin
            active_q   <= 1'b0;
            run_done_q <= 1'b0;
        end else begin
            active_q   <= start || (active_q && !run_end);
            run_done_q <= run_end;
        end
    end

    // ------------------------------------------------------------------------
    // Flags
    // ------------------------------------------------------------------------
    // Overflow and solver saturation are collected while the run is active.
    // The back-substitution flags are sticky until its next start, so they
    // are taken only with its done.
    reg saturated_q;
    reg overflow_a_q;
    reg overflow_b_q;
    reg silent_a_q;
    reg silent_b_q;
    reg lane_reset_q;

    always @(posedge clk) begin
        if (rst_q || start) begin
            saturated_q  <= 1'b0;
            overflow_a_q <= 1'b0;
            overflow_b_q <= 1'b0;
            silent_a_q   <= 1'b0;
            silent_b_q   <= 1'b0;
            lane_reset_q <= 1'b0;
        end else if (active_q) begin
            saturated_q  <= saturated_q | solve_sat | (solved_end & backsub_sat);
            overflow_a_q <= overflow_a_q | lane_a_overflow;
            overflow_b_q <= overflow_b_q | lane_b_overflow;
            silent_a_q   <= solved_end & silent_a;
            silent_b_q   <= solved_end & silent_b;
            lane_reset_q <= lane_end;
        end
    end

    assign run_done  = run_done_q;
    assign run_flags = {lane_reset_q, silent_b_q, silent_a_q, overflow_b_q, overflow_a_q, saturated_q};

endmodule
