// ============================================================================
// sram_256x128.v : single-port 256x128 SRAM wrapper
// ============================================================================
module sram_256x128 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    // Shift must neither write nor read the macro, which is on no chain
    wire ce_in = ce & ~scan_en;

    fakeram_256x128 u_mem (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
