// ============================================================================
// scan_flush_tb.sv : flush test through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_flush_tb;

    localparam int  CHAINS    = 12;
    localparam real PERIOD_NS = 10.0;
    localparam int  TAG_BITS  = 8;
    localparam int  SHOWN     = 3;

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------
    int    length [CHAINS];
    bit    invert [CHAINS];
    string clock  [CHAINS];
    int    longest = 0;

    initial begin : read_table
        string path;
        int    file, index, chain_length, chain_invert, fields;
        string chain_clock;
        bit    seen [CHAINS];

        if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL no +chains=FILE");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "FAIL cannot open %s", path);
        for (int row = 0; row < CHAINS; row++) begin
            fields = $fscanf(file, "%d %s %d %d\n", index, chain_clock, chain_length, chain_invert);
            if (fields != 4 || index < 0 || index >= CHAINS || seen[index] || chain_length < 1)
                $fatal(1, "FAIL line %0d of %s is not a chain", row + 1, path);
            seen[index]   = 1'b1;
            length[index] = chain_length;
            invert[index] = chain_invert[0];
            clock[index]  = chain_clock;
            if (chain_length > longest) longest = chain_length;
        end
        $fclose(file);
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    // Every domain shifts on one 100 MHz clock
    logic              shift_clk = 1'b0;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    wire        coef_valid, coef_last, ring_out_valid;
    wire [5:0]  coef_index;
    wire [19:0] coef_i, coef_q;
    wire [15:0] ring_out_data;

    similaun_dpd dut (
        .orxa_clk       (shift_clk),
        .orxa_rst_n     (1'b1),
        .orxa_i         (16'h0000),
        .orxa_q         (16'h0000),
        .orxa_valid     (1'b0),
        .orxb_clk       (shift_clk),
        .orxb_rst_n     (1'b1),
        .orxb_i         (16'h0000),
        .orxb_q         (16'h0000),
        .orxb_valid     (1'b0),
        .core_clk       (shift_clk),
        .core_rst_n     (1'b1),
        .ref_a_i        (16'h0000),
        .ref_a_q        (16'h0000),
        .ref_b_i        (16'h0000),
        .ref_b_q        (16'h0000),
        .ref_valid      (1'b0),
        .coef_valid     (coef_valid),
        .coef_index     (coef_index),
        .coef_i         (coef_i),
        .coef_q         (coef_q),
        .coef_last      (coef_last),
        .ring_clk       (shift_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'h0000),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift stream
    // ------------------------------------------------------------------------
    // A tag that names the chain (its index, then the index inverted), the
    // chain filled with 0011, then 1100 until the end. Each flop therefore
    // holds both values and makes every transition, a chain crossed with
    // another shows the wrong tag, and a length off by a multiple of four
    // moves the change of phase.
    function automatic logic stream_bit(input int chain, input int at);
        int   step;
        logic fill;
        if (at < TAG_BITS / 2) return chain[TAG_BITS/2 - 1 - at];
        if (at < TAG_BITS)     return !chain[TAG_BITS - 1 - at];
        step = at - TAG_BITS;
        fill = (step % 4) >= 2;
        return (step < length[chain]) ? fill : !fill;
    endfunction

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------
    // After edge n (counting from 1) the last flop of a chain of length L
    // holds stream bit n - L. The chain starts from X, so one edge short of
    // L its scan_out must still be unknown.
    int checked [CHAINS];
    int wrong   [CHAINS];

    initial begin : flush
        int   edges, bit_index, failed;
        logic expected;

        #1;
        edges = TAG_BITS + 3 * longest;
        $display("scan flush: %0d chains, longest %0d flops, %0d shift cycles at %.0f MHz",
                 CHAINS, longest, edges, 1000.0 / PERIOD_NS);

        for (int edge_count = 1; edge_count <= edges; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream_bit(chain, edge_count - 1);
            #(PERIOD_NS / 2) shift_clk = 1'b1;
            #(PERIOD_NS / 2) shift_clk = 1'b0;

            for (int chain = 0; chain < CHAINS; chain++) begin
                bit_index = edge_count - length[chain];
                if (bit_index < -1) continue;
                checked[chain]++;
                if (bit_index == -1) begin
                    if (scan_out[chain] !== 1'bx) begin
                        wrong[chain]++;
                        if (wrong[chain] <= SHOWN)
                            $display("  chain %0d: scan_out is %b after %0d edges, one short of its length, where X was expected",
                                     chain, scan_out[chain], edge_count);
                    end
                    continue;
                end
                expected = stream_bit(chain, bit_index) ^ invert[chain];
                if (scan_out[chain] !== expected) begin
                    wrong[chain]++;
                    if (wrong[chain] <= SHOWN)
                        $display("  chain %0d: scan_out is %b after %0d edges, expected %b (stream bit %0d)",
                                 chain, scan_out[chain], edge_count, expected, bit_index);
                end
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d  %8s %5d flops  %8s %5d bits checked  %5d wrong  %s",
                     chain, clock[chain], length[chain], invert[chain] ? "inverted" : "true",
                     checked[chain], wrong[chain], wrong[chain] == 0 ? "PASS" : "FAIL");
            if (wrong[chain] != 0 || checked[chain] < 2 * length[chain]) failed++;
        end

        if (failed != 0) begin
            $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN FLUSH PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
