// ============================================================================
// coef_ring.v : rotating store of one band's coefficients
// ============================================================================
module coef_ring (
    input  wire        clk,
    input  wire        keep,
    input  wire        insert,
    input  wire [39:0] insert_data,
    output wire [39:0] head
);

    // Stage p holds entry (rotation + p) mod 24. The store turns every cycle,
    // so no stage needs a hold multiplexer. Each stage takes the complement of
    // the one behind it, so a stage is fed straight from the inverted output
    // of the library flop. With 24 stages an entry is back in true polarity
    // when it reaches the tail, and stage 0 holds it inverted.
    reg [39:0] stage_q [0:23];

    wire [39:0] head_data = ~stage_q[0];
    wire [39:0] tail_data = insert ? insert_data : (keep ? head_data : 40'd0);

    integer position;

    always @(posedge clk) begin
        for (position = 0; position < 23; position = position + 1) begin
            stage_q[position] <= ~stage_q[position + 1];
        end
        stage_q[23] <= tail_data;
    end

    assign head = head_data;

endmodule
