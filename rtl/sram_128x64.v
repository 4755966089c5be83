// ============================================================================
// sram_128x64.v : two-port 128x64 register file wrapper
// ============================================================================
module sram_128x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [6:0]  wr_addr,
    input  wire [63:0] wr_data
);

    // Shift must neither write nor read the macro, which is on no chain
    wire ren_in = rd_en & ~scan_en;
    wire wen_in = wr_en & ~scan_en;

    fakeregfile_128x64 u_mem (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren_in),
        .wen_in    (wen_in),
        .raddr_in  (rd_addr),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rd_data)
    );

endmodule
