// ============================================================================
// basis_gen.v : cross-band memory polynomial basis rows
// ============================================================================
module basis_gen (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         abort,
    input  wire         start,
    input  wire [9:0]   rows,

    output wire         rd_en,
    output wire [9:0]   rd_index,
    input  wire         rd_valid,
    input  wire [15:0]  rd_obs_a_i,
    input  wire [15:0]  rd_obs_a_q,
    input  wire [15:0]  rd_obs_b_i,
    input  wire [15:0]  rd_obs_b_q,
    // Bits 1:0 of the reference are shifted away by the basis definition
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  rd_ref_a_i,
    input  wire [15:0]  rd_ref_a_q,
    input  wire [15:0]  rd_ref_b_i,
    input  wire [15:0]  rd_ref_b_q,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire         row_valid,
    output wire [799:0] row_a,
    output wire [799:0] row_b,
    output wire         row_last,
    input  wire         row_take
);

    // ------------------------------------------------------------------------
    // Reset stage
    // ------------------------------------------------------------------------
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst;
    end

    // ========================================================================
    // Control
    // ========================================================================

    // ------------------------------------------------------------------------
    // Sample fetch and term schedule
    // ------------------------------------------------------------------------
    // A sample index is fetched only while no row pair is presented. The
    // history shifts as the fetch is launched, and tap 0 is rebuilt within
    // about 17 cycles of each take.
    reg       active_q;
    reg       fetching_q;
    reg       computing_q;
    reg [3:0] step_q;
    reg [9:0] fetch_index_q;
    reg       fetch_done_q;
    reg       rd_en_q;
    reg [9:0] rd_index_q;
    reg       row_valid_q;

    wire launch        = active_q & ~fetching_q & ~computing_q & ~fetch_done_q & ~row_valid_q;
    wire sample_arrive = fetching_q & rd_valid;
    wire set_complete  = computing_q & (step_q == 4'd10);

    always @(posedge clk) begin
        if (rst_q | abort | start) begin
            fetching_q    <= 1'b0;
            computing_q   <= 1'b0;
            step_q        <= 4'd0;
            fetch_index_q <= 10'd0;
            fetch_done_q  <= 1'b0;
            rd_en_q       <= 1'b0;
        end else begin
            rd_en_q <= launch;
            if (launch) begin
                fetching_q    <= 1'b1;
                fetch_index_q <= fetch_index_q + 10'd1;
                fetch_done_q  <= ({1'b0, fetch_index_q} == {1'b0, rows} + 11'd2);
            end else if (sample_arrive) begin
                fetching_q  <= 1'b0;
                computing_q <= 1'b1;
                step_q      <= 4'd0;
            end else if (set_complete) begin
                computing_q <= 1'b0;
            end else if (computing_q) begin
                step_q <= step_q + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (launch) begin
            rd_index_q <= fetch_index_q;
        end
    end

    // ------------------------------------------------------------------------
    // Row handshake
    // ------------------------------------------------------------------------
    reg       row_last_q;
    reg [2:0] filled_q;
    reg [9:0] rows_left_q;

    wire take = row_valid_q & row_take;

    always @(posedge clk) begin
        if (rst_q | abort) begin
            active_q    <= 1'b0;
            filled_q    <= 3'd0;
            row_valid_q <= 1'b0;
            row_last_q  <= 1'b0;
            rows_left_q <= 10'd0;
        end else if (start) begin
            active_q    <= 1'b1;
            filled_q    <= 3'd0;
            row_valid_q <= 1'b0;
            row_last_q  <= 1'b0;
            rows_left_q <= rows;
        end else begin
            if (set_complete & ~filled_q[2]) begin
                filled_q <= filled_q + 3'd1;
            end

            if (set_complete & (filled_q[2] | (filled_q == 3'd3))) begin
                row_valid_q <= 1'b1;
                row_last_q  <= (rows_left_q == 10'd1);
            end else if (take) begin
                row_valid_q <= 1'b0;
                row_last_q  <= 1'b0;
                rows_left_q <= rows_left_q - 10'd1;
                active_q    <= (rows_left_q != 10'd1);
            end
        end
    end

    // ========================================================================
    // Datapath
    // ========================================================================

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    wire work_clk;
    wire shift_clk;

    clock_gate u_work_gate (
        .clk     (clk),
        .en      (fetching_q | computing_q),
        .test_en (scan_en),
        .gclk    (work_clk)
    );

    clock_gate u_shift_gate (
        .clk     (clk),
        .en      (launch),
        .test_en (scan_en),
        .gclk    (shift_clk)
    );

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------
    reg [15:0] obs_a_i_q;
    reg [15:0] obs_a_q_q;
    reg [15:0] obs_b_i_q;
    reg [15:0] obs_b_q_q;

    always @(posedge work_clk) begin
        if (sample_arrive) begin
            obs_a_i_q <= rd_obs_a_i;
            obs_a_q_q <= rd_obs_a_q;
            obs_b_i_q <= rd_obs_b_i;
            obs_b_q_q <= rd_obs_b_q;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier operands
    // ------------------------------------------------------------------------
    // Operands are loaded at the end of a step and their product is ready
    // two steps later. Multipliers 0 and 1 take band A's I and Q, 2 and 3
    // band B's, except for the squares and the envelope products.
    reg  [14:0] env_a_q;
    reg  [14:0] env_b_q;
    reg  [14:0] env_aa_q;
    reg  [14:0] env_ab_q;
    reg  [14:0] env_bb_q;

    wire [15:0] e_a  = {1'b0, env_a_q};
    wire [15:0] e_b  = {1'b0, env_b_q};
    wire [15:0] e_aa = {1'b0, env_aa_q};
    wire [15:0] e_ab = {1'b0, env_ab_q};
    wire [15:0] e_bb = {1'b0, env_bb_q};

    reg [15:0] operand_a [0:3];
    reg [15:0] operand_b [0:3];

    always @(*) begin
        operand_a[0] = obs_a_i_q;
        operand_a[1] = obs_a_q_q;
        operand_a[2] = obs_b_i_q;
        operand_a[3] = obs_b_q_q;
        case (step_q)
            4'd0: begin
                operand_b[0] = obs_a_i_q;
                operand_b[1] = obs_a_q_q;
                operand_b[2] = obs_b_i_q;
                operand_b[3] = obs_b_q_q;
            end
            4'd3: begin
                operand_a[0] = e_a;
                operand_a[1] = e_a;
                operand_a[2] = e_b;
                operand_b[0] = e_a;
                operand_b[1] = e_b;
                operand_b[2] = e_b;
                operand_b[3] = e_b;
            end
            4'd4: begin
                operand_b[0] = e_a;
                operand_b[1] = e_a;
                operand_b[2] = e_b;
                operand_b[3] = e_b;
            end
            4'd5: begin
                operand_b[0] = e_b;
                operand_b[1] = e_b;
                operand_b[2] = e_a;
                operand_b[3] = e_a;
            end
            4'd6: begin
                operand_b[0] = e_aa;
                operand_b[1] = e_aa;
                operand_b[2] = e_bb;
                operand_b[3] = e_bb;
            end
            4'd7: begin
                operand_b[0] = e_ab;
                operand_b[1] = e_ab;
                operand_b[2] = e_ab;
                operand_b[3] = e_ab;
            end
            default: begin
                operand_b[0] = e_bb;
                operand_b[1] = e_bb;
                operand_b[2] = e_aa;
                operand_b[3] = e_aa;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------
    // The first register stage holds the products with the low and the high
    // byte of operand B. Their sum is used straight from the adder.
    reg  [15:0] op_a_q      [0:3];
    reg  [15:0] op_b_q      [0:3];
    reg  [23:0] part_low_q  [0:3];
    reg  [23:0] part_high_q [0:3];
    wire [31:0] product     [0:3];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_mult
            wire signed [23:0] low_full  = $signed(op_a_q[m]) * $signed({1'b0, op_b_q[m][7:0]});
            wire signed [23:0] high_full = $signed(op_a_q[m]) * $signed(op_b_q[m][15:8]);

            always @(posedge work_clk) begin
                op_a_q[m]      <= operand_a[m];
                op_b_q[m]      <= operand_b[m];
                part_low_q[m]  <= low_full;
                part_high_q[m] <= high_full;
            end

            assign product[m] = {{8{part_low_q[m][23]}}, part_low_q[m]} + {part_high_q[m], 8'd0};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Envelopes and envelope products
    // ------------------------------------------------------------------------
    // Squares are non-negative, so both sums fit 32 bits unsigned. The
    // envelope is limited to 32767 when the sum reaches 2^30.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] power_a = product[0] + product[1];
    wire [31:0] power_b = product[2] + product[3];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [16:0] level_a = power_a[31:15];
    wire [16:0] level_b = power_b[31:15];

    always @(posedge work_clk) begin
        if (computing_q & (step_q == 4'd2)) begin
            env_a_q <= (level_a[16] | level_a[15]) ? 15'd32767 : level_a[14:0];
            env_b_q <= (level_b[16] | level_b[15]) ? 15'd32767 : level_b[14:0];
        end
        if (computing_q & (step_q == 4'd5)) begin
            env_aa_q <= product[0][29:15];
            env_ab_q <= product[1][29:15];
            env_bb_q <= product[2][29:15];
        end
    end

    // ------------------------------------------------------------------------
    // Tap 0
    // ------------------------------------------------------------------------
    // Each band holds 28 bits per product p, the Q term above the I term.
    // A term (x * p) >> 17 lies in -8192 to 8191 and is bits 30:17 of the
    // product.
    reg [167:0] tap0_a_q;
    reg [167:0] tap0_b_q;
    reg [27:0]  ref_a_q;
    reg [27:0]  ref_b_q;

    wire [27:0] term_a = {product[1][30:17], product[0][30:17]};
    wire [27:0] term_b = {product[3][30:17], product[2][30:17]};

    always @(posedge work_clk) begin
        if (sample_arrive) begin
            tap0_a_q[27:0] <= {rd_obs_a_q[15:2], rd_obs_a_i[15:2]};
            tap0_b_q[27:0] <= {rd_obs_b_q[15:2], rd_obs_b_i[15:2]};
            ref_a_q        <= {rd_ref_a_q[15:2], rd_ref_a_i[15:2]};
            ref_b_q        <= {rd_ref_b_q[15:2], rd_ref_b_i[15:2]};
        end
        if (computing_q & (step_q == 4'd6)) begin
            tap0_a_q[55:28] <= term_a;
            tap0_b_q[55:28] <= term_b;
        end
        if (computing_q & (step_q == 4'd7)) begin
            tap0_a_q[83:56] <= term_a;
            tap0_b_q[83:56] <= term_b;
        end
        if (computing_q & (step_q == 4'd8)) begin
            tap0_a_q[111:84] <= term_a;
            tap0_b_q[111:84] <= term_b;
        end
        if (computing_q & (step_q == 4'd9)) begin
            tap0_a_q[139:112] <= term_a;
            tap0_b_q[139:112] <= term_b;
        end
        if (computing_q & (step_q == 4'd10)) begin
            tap0_a_q[167:140] <= term_a;
            tap0_b_q[167:140] <= term_b;
        end
    end

    // ------------------------------------------------------------------------
    // Taps 1 to 3
    // ------------------------------------------------------------------------
    reg [503:0] taps_a_q;
    reg [503:0] taps_b_q;

    always @(posedge shift_clk) begin
        taps_a_q <= {taps_a_q[335:0], tap0_a_q};
        taps_b_q <= {taps_b_q[335:0], tap0_b_q};
    end

    // ------------------------------------------------------------------------
    // Rows
    // ------------------------------------------------------------------------
    // Entry j = 6t + p comes from tap t (sample n - t), product p, and every
    // 14-bit term is sign-extended to 16 bits.
    wire [671:0] history_a = {taps_a_q, tap0_a_q};
    wire [671:0] history_b = {taps_b_q, tap0_b_q};

    genvar k;
    generate
        for (k = 0; k < 48; k = k + 1) begin : g_entry
            assign row_a[16*k +: 16] = {{2{history_a[14*k + 13]}}, history_a[14*k +: 14]};
            assign row_b[16*k +: 16] = {{2{history_b[14*k + 13]}}, history_b[14*k +: 14]};
        end
        for (k = 0; k < 2; k = k + 1) begin : g_reference
            assign row_a[768 + 16*k +: 16] = {{2{ref_a_q[14*k + 13]}}, ref_a_q[14*k +: 14]};
            assign row_b[768 + 16*k +: 16] = {{2{ref_b_q[14*k + 13]}}, ref_b_q[14*k +: 14]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign rd_en     = rd_en_q;
    assign rd_index  = rd_index_q;
    assign row_valid = row_valid_q;
    assign row_last  = row_last_q;

endmodule
