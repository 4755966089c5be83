// ============================================================================
// dot_product.v : three-term product sum with rounding
// ============================================================================
module dot_product (
    input  wire               clk,
    input  wire signed [18:0] coef0,
    input  wire signed [18:0] coef1,
    input  wire signed [18:0] coef2,
    input  wire signed [19:0] data0,
    input  wire signed [19:0] data1,
    input  wire signed [19:0] data2,
    output reg  signed [21:0] result
);

    // Coefficients lie within +-2^17, so the sum lies within 3 x 2^36 and
    // rnd(v) = (v + 2^16) >> 17 within 22 bits; limiting follows outside.
    wire signed [39:0] sum = coef0 * data0 + coef1 * data1 + coef2 * data2 + 40'sd65536;

    always @(posedge clk) begin
        result <= sum[38:17];
    end

endmodule
