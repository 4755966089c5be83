// ============================================================================
// ring_node.v : register ring node, frame forwarding and execution
// ============================================================================
module ring_node (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [15:0] in_data,
    output wire        out_valid,
    output wire [15:0] out_data,
    output wire        acc_valid,
    output wire        acc_write,
    output wire [7:0]  acc_addr,
    output wire [15:0] acc_wdata,
    input  wire [15:0] acc_rdata,
    input  wire        acc_error
);

    // ------------------------------------------------------------------------
    // Word pipeline
    // ------------------------------------------------------------------------
    // A header is judged in the cycle after its data word, when in_valid
    // shows whether the burst ends after two words. Words therefore pass two
    // registers inside the node and the output register.
    reg        synced_q;
    reg        first_valid_q;
    reg [15:0] first_data_q;
    reg        second_valid_q;
    reg [15:0] second_data_q;
    reg        out_valid_q;
    reg [15:0] out_data_q;

    // Words are dropped after reset until the input has been seen idle
    always @(posedge clk) begin
        if (rst) begin
            synced_q <= 1'b0;
        end else if (!in_valid) begin
            synced_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------
    // The word before the header has left through the output register, so
    // out_valid_q tells whether the header started its burst.
    wire frame = second_valid_q && !out_valid_q && first_valid_q && !in_valid;

    wire       answered = second_data_q[15];
    wire       write    = second_data_q[14];
    wire [4:0] hop      = second_data_q[12:8];

    wire pass_hop = frame && !answered && (hop != 5'd0);
    wire execute  = frame && !answered && (hop == 5'd0);

    reg [15:0] header_out;

    always @(*) begin
        header_out = second_data_q;
        if (pass_hop) begin
            header_out[12:8] = hop - 5'd1;
        end
        if (execute) begin
            header_out[15] = 1'b1;
            header_out[13] = second_data_q[13] | acc_error;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            first_valid_q  <= 1'b0;
            second_valid_q <= 1'b0;
            out_valid_q    <= 1'b0;
        end else begin
            first_valid_q  <= in_valid && synced_q;
            second_valid_q <= first_valid_q;
            out_valid_q    <= second_valid_q;
        end
    end

    always @(posedge clk) begin
        first_data_q  <= in_data;
        second_data_q <= (execute && !write) ? acc_rdata : first_data_q;
        out_data_q    <= header_out;
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    assign acc_valid = execute;
    assign acc_write = write;
    assign acc_addr  = second_data_q[7:0];
    assign acc_wdata = first_data_q;

    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;

endmodule
