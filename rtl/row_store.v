// ============================================================================
// row_store.v : row vectors of the four rows in flight
// ============================================================================
module row_store #(
    parameter LANES = 1
) (
    input  wire                  clk,
    input  wire                  scan_en,

    // row pair at the input, read directly during step 0
    input  wire [799:0]          row_a,
    input  wire [799:0]          row_b,

    // lane reads, {Q, I}
    input  wire [2*LANES-1:0]    read_slot,
    input  wire [5*LANES-1:0]    read_column,
    input  wire [LANES-1:0]      read_first,
    output reg  [40*LANES-1:0]   read_data,

    // pivot reads of the parameter unit
    input  wire [1:0]            pivot_slot_a,
    input  wire                  pivot_first_a,
    output wire [39:0]           pivot_data_a,
    input  wire [1:0]            pivot_slot_b,
    input  wire                  pivot_first_b,
    output wire [39:0]           pivot_data_b,

    // lane writes
    input  wire [LANES-1:0]      write_enable,
    input  wire [2*LANES-1:0]    write_slot,
    input  wire [5*LANES-1:0]    write_column,
    input  wire [LANES-1:0]      write_pivot,
    input  wire [40*LANES-1:0]   write_data
);

    // Column j (2 to 24) of slot s is entry 23 s + j - 2. Column 1 is never
    // stored: step 0 reads it from the input, and its update is the pivot of
    // step 1. Each slot keeps its next pivot x[k] in a register of its own.
    localparam ENTRIES = 4 * 23;

    // Entries 92 to 95 are the pivots of slots 0 to 3. The read index has
    // seven bits, and the entries above read as zero.
    wire [39:0] stored [0:127];

    genvar unused;
    generate
        for (unused = ENTRIES + 4; unused < 128; unused = unused + 1) begin : no_entry
            assign stored[unused] = 40'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Input rows, sign-extended to 20 bits
    // ------------------------------------------------------------------------
    function [39:0] input_entry;
        input [799:0] row;
        input [4:0]   column;
        reg   [1023:0] padded;
        reg   [31:0]   packed_entry;
        begin
            padded       = {224'd0, row};
            packed_entry = padded[32*column +: 32];
            input_entry  = {{4{packed_entry[31]}}, packed_entry[31:16],
                            {4{packed_entry[15]}}, packed_entry[15:0]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Lane reads
    // ------------------------------------------------------------------------
    integer   lane;
    reg [1:0] slot;
    reg [4:0] column;
    reg [6:0] index;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            slot   = read_slot[2*lane +: 2];
            column = read_column[5*lane +: 5];
            index  = 7'd23 * slot + column - 7'd2;
            if (read_first[lane]) begin
                read_data[40*lane +: 40] = input_entry(slot[1] ? row_b : row_a, column);
            end else begin
                read_data[40*lane +: 40] = stored[index];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pivot reads
    // ------------------------------------------------------------------------
    assign pivot_data_a = pivot_first_a ? input_entry(pivot_slot_a[1] ? row_b : row_a, 5'd0)
                                        : stored[ENTRIES + pivot_slot_a];
    assign pivot_data_b = pivot_first_b ? input_entry(pivot_slot_b[1] ? row_b : row_a, 5'd0)
                                        : stored[ENTRIES + pivot_slot_b];

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------
    // Each entry and pivot has a clock gate of its own in place of a hold
    // select. Lanes write distinct slots in any one cycle.
    genvar entry;
    genvar source;
    generate
        for (entry = 0; entry < ENTRIES + 4; entry = entry + 1) begin : store_entry
            wire [LANES-1:0] hit;
            wire             entry_clk;
            reg  [39:0]      data;
            reg  [39:0]      value_q;
            integer          lane_index;

            for (source = 0; source < LANES; source = source + 1) begin : lane_hit
                if (entry < ENTRIES) begin : column_entry
                    assign hit[source] = write_enable[source] && !write_pivot[source]
                        && 23 * write_slot[2*source +: 2] + write_column[5*source +: 5] - 2 == entry;
                end else begin : pivot_entry
                    assign hit[source] = write_enable[source] && write_pivot[source]
                        && write_slot[2*source +: 2] == entry - ENTRIES;
                end
            end

            always @(*) begin
                data = write_data[39:0];
                for (lane_index = 1; lane_index < LANES; lane_index = lane_index + 1) begin
                    if (hit[lane_index]) begin
                        data = write_data[40*lane_index +: 40];
                    end
                end
            end

            clock_gate u_gate (
                .clk     (clk),
                .en      (|hit),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                value_q <= data;
            end

            assign stored[entry] = value_q;
        end
    endgenerate

endmodule
