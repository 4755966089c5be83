// ============================================================================
// rotation_engine.v : one element update every two cycles
// ============================================================================
module rotation_engine (
    input  wire               clk,
    input  wire               load,
    input  wire signed [19:0] r_i,
    input  wire signed [19:0] r_q,
    input  wire signed [19:0] x_i,
    input  wire signed [19:0] x_q,
    input  wire        [17:0] c,
    input  wire signed [18:0] s_i,
    input  wire signed [18:0] s_q,
    output wire signed [19:0] result_i,
    output wire signed [19:0] result_q,
    output wire               limited
);

    // First cycle:  R'I = c RI + sI xI + sQ xQ    R'Q = c RQ + sI xQ - sQ xI
    // Second cycle: x'I = c xI - sI RI + sQ RQ    x'Q = c xQ - sI RQ - sQ RI
    //
    // The operands of the second cycle are a permutation of those of the
    // first, and sI changes sign, so the registers feed the products with no
    // select in between.
    reg signed [19:0] data_i0_q;
    reg signed [19:0] data_i1_q;
    reg signed [19:0] data_i2_q;
    reg signed [19:0] data_q0_q;
    reg signed [19:0] data_q1_q;
    reg signed [19:0] data_q2_q;
    reg        [17:0] c_q;
    reg signed [18:0] s_i_q;
    reg signed [18:0] s_q_q;
    reg signed [18:0] neg_s_q_q;

    always @(posedge clk) begin
        if (load) begin
            data_i0_q <= r_i;
            data_i1_q <= x_i;
            data_i2_q <= x_q;
            data_q0_q <= r_q;
            data_q1_q <= x_q;
            data_q2_q <= x_i;
            c_q       <= c;
            s_i_q     <= s_i;
            s_q_q     <= s_q;
            neg_s_q_q <= -s_q;
        end else begin
            data_i0_q <= data_i1_q;
            data_i1_q <= data_i0_q;
            data_i2_q <= data_q0_q;
            data_q0_q <= data_q1_q;
            data_q1_q <= data_q0_q;
            data_q2_q <= data_i0_q;
            s_i_q     <= -s_i_q;
        end
    end

    wire limited_i;
    wire limited_q;

    dot_product u_dot_i (
        .clk     (clk),
        .coef0   ($signed({1'b0, c_q})),
        .coef1   (s_i_q),
        .coef2   (s_q_q),
        .data0   (data_i0_q),
        .data1   (data_i1_q),
        .data2   (data_i2_q),
        .result  (result_i),
        .limited (limited_i)
    );

    dot_product u_dot_q (
        .clk     (clk),
        .coef0   ($signed({1'b0, c_q})),
        .coef1   (s_i_q),
        .coef2   (neg_s_q_q),
        .data0   (data_q0_q),
        .data1   (data_q1_q),
        .data2   (data_q2_q),
        .result  (result_q),
        .limited (limited_q)
    );

    assign limited = limited_i | limited_q;

endmodule
