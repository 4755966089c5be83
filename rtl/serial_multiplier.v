// ============================================================================
// serial_multiplier.v : radix-16 shift-and-add multiplier
// ============================================================================
module serial_multiplier (
    input  wire        clk,
    input  wire        load,
    input  wire        step,
    input  wire        step_signed,
    input  wire [24:0] a_in,
    input  wire [47:0] b_in,
    output wire [46:0] product
);

    // Four bits of b are consumed per step, low digit first, and the low
    // product bits move into the top of the b register. After n steps
    // {high_q, low_q[47:48-4n]} is the exact product of a and b[4n-1:0], with
    // the last digit taken as signed. Only the window that the users need
    // leaves the module.
    reg signed [24:0] a_q;
    reg signed [25:0] high_q;
    reg        [47:0] low_q;

    wire signed [4:0]  digit     = {step_signed & low_q[3], low_q[3:0]};
    wire signed [29:0] high_wide = {{4{high_q[25]}}, high_q};
    wire signed [29:0] partial   = high_wide + a_q * digit;

    always @(posedge clk) begin
        if (load) begin
            a_q    <= a_in;
            high_q <= 26'd0;
            low_q  <= b_in;
        end else if (step) begin
            high_q <= partial[29:4];
            low_q  <= {partial[3:0], low_q[47:4]};
        end
    end

    assign product = {high_q[21:0], low_q[47:23]};

endmodule
