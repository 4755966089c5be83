// ============================================================================
// reset_sync.v : two-flop reset synchronizer, active-high output
// ============================================================================
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    // Assertion and release both pass the two stages, so the domain never
    // sees the raw pin and every flop behind it is reset synchronously.
    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        stage1_q <= ~rst_n;
        stage2_q <= stage1_q;
    end

    assign rst = stage2_q;

endmodule
