// ============================================================================
// dot_product.v : three-term product sum, rounded and limited
// ============================================================================
module dot_product (
    input  wire               clk,
    input  wire signed [18:0] coef0,
    input  wire signed [18:0] coef1,
    input  wire signed [18:0] coef2,
    input  wire signed [19:0] data0,
    input  wire signed [19:0] data1,
    input  wire signed [19:0] data2,
    output reg  signed [19:0] result,
    output reg                limited
);

    // ------------------------------------------------------------------------
    // Stage 1: two products summed, and the third alone
    // ------------------------------------------------------------------------
    // Coefficients lie within +-2^17, so a product lies within 2^36
    reg signed [38:0] pair_q;
    reg signed [37:0] single_q;

    always @(posedge clk) begin
        pair_q   <= coef0 * data0 + coef1 * data1;
        single_q <= coef2 * data2;
    end

    // ------------------------------------------------------------------------
    // Stage 2: rnd(v) = (v + 2^16) >> 17, limited to 20 bits
    // ------------------------------------------------------------------------
    wire signed [39:0] sum     = pair_q + single_q + 40'sd65536;
    wire signed [21:0] rounded = sum[38:17];

    always @(posedge clk) begin
        if (rounded > 22'sd524287) begin
            result  <= 20'sd524287;
            limited <= 1'b1;
        end else if (rounded < -22'sd524288) begin
            result  <= -20'sd524288;
            limited <= 1'b1;
        end else begin
            result  <= rounded[19:0];
            limited <= 1'b0;
        end
    end

endmodule
