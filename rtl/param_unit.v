// ============================================================================
// param_unit.v : pipelined Givens parameters c, s and r'
// ============================================================================
module param_unit #(
    parameter LANES = 1
) (
    input  wire                  clk,
    input  wire                  gate_clk,
    input  wire                  scan_en,
    input  wire                  clear,

    // operation, registered here as stage 1
    input  wire                  issue,
    input  wire [1:0]            issue_slot,
    input  wire                  issue_first,
    input  wire                  issue_parity,

    // R[k][k] in stage 2
    input  wire [18:0]           diag,

    // pivot x[k], read in stages 2 and 9
    output wire [1:0]            pivot_slot_a,
    output wire                  pivot_first_a,
    input  wire [39:0]           pivot_data_a,
    output wire [1:0]            pivot_slot_b,
    output wire                  pivot_first_b,
    input  wire [39:0]           pivot_data_b,

    // operation in stage 6, whose r' is written six cycles later
    output wire                  reserve_valid,
    output wire [1:0]            reserve_slot,

    // r' in stage 11
    output wire                  diag_write,
    output wire [1:0]            diag_slot,
    output wire [19:0]           diag_value,

    // c and s written at the end of stage 12
    output wire                  cs_write,
    output wire [1:0]            cs_slot,
    output wire                  cs_parity,

    // c and s read by the lanes
    input  wire [2*LANES-1:0]    read_slot,
    input  wire [LANES-1:0]      read_parity,
    output reg  [18*LANES-1:0]   read_c,
    output reg  [19*LANES-1:0]   read_s_i,
    output reg  [19*LANES-1:0]   read_s_q,

    output wire                  sat_event
);

    localparam STAGES = 12;

    // ------------------------------------------------------------------------
    // Operation tags
    // ------------------------------------------------------------------------
    // tag = {parity, first, slot}. One operation per slot is in flight at a
    // time, so the slot also indexes the values kept per operation.
    reg [STAGES:1] valid_q;
    reg [3:0]      tag_q [1:STAGES];

    integer stage;

    always @(posedge clk) begin
        if (clear) begin
            valid_q <= {STAGES{1'b0}};
        end else begin
            valid_q <= {valid_q[STAGES-1:1], issue};
        end
        tag_q[1] <= {issue_parity, issue_first, issue_slot};
        for (stage = 2; stage <= STAGES; stage = stage + 1) begin
            tag_q[stage] <= tag_q[stage-1];
        end
    end

    wire [1:0] slot2  = tag_q[2][1:0];
    wire [1:0] slot4  = tag_q[4][1:0];
    wire [1:0] slot9  = tag_q[9][1:0];
    wire [1:0] slot11 = tag_q[11][1:0];
    wire [1:0] slot12 = tag_q[12][1:0];

    // ------------------------------------------------------------------------
    // Values kept per slot
    // ------------------------------------------------------------------------
    // r returns in stage 9 for c, the normalization shift and the zero case
    // of S in stages 9 to 12.
    reg [18:0] diag_hold_q  [0:3];
    reg [4:0]  shift_hold_q [0:3];
    reg        zero_hold_q  [0:3];

    // ------------------------------------------------------------------------
    // Stage 2: operands
    // ------------------------------------------------------------------------
    reg        [18:0] r_q;
    reg signed [19:0] x_i_q;
    reg signed [19:0] x_q_q;

    assign pivot_slot_a  = slot2;
    assign pivot_first_a = tag_q[2][2];

    always @(posedge clk) begin
        r_q   <= diag;
        x_i_q <= pivot_data_a[19:0];
        x_q_q <= pivot_data_a[39:20];
        if (valid_q[2]) begin
            diag_hold_q[slot2] <= diag;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: S = r^2 + xI^2 + xQ^2
    // ------------------------------------------------------------------------
    reg [39:0] sum_q;

    always @(posedge clk) begin
        sum_q <= $signed({1'b0, r_q}) * $signed({1'b0, r_q}) + x_i_q * x_i_q + x_q_q * x_q_q;
    end

    // ------------------------------------------------------------------------
    // Stage 4: M = (S << h) >> 16 with h even, and the seed
    // ------------------------------------------------------------------------
    reg [4:0] half_shift;
    integer   pair;

    always @(*) begin
        half_shift = 5'd0;
        for (pair = 0; pair < 20; pair = pair + 1) begin
            if (sum_q[2*pair +: 2] != 2'b00) begin
                half_shift = 5'd19 - pair[4:0];
            end
        end
    end

    wire [39:0] normalized = sum_q << {half_shift, 1'b0};
    wire [22:0] seed;

    rsqrt_seed u_seed (
        .index (normalized[39:33]),
        .seed  (seed)
    );

    reg [21:0] m22_q;
    reg [22:0] y0_q;

    always @(posedge clk) begin
        m22_q <= normalized[39:18];
        y0_q  <= seed;
        if (valid_q[4]) begin
            shift_hold_q[slot4] <= half_shift;
            zero_hold_q[slot4]  <= (sum_q == 40'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: g0 = (M22 y0) >> 22, h0 = y0 >> 1
    // ------------------------------------------------------------------------
    wire [44:0] g0_product = m22_q * y0_q;

    reg [22:0] g0_q;
    reg [21:0] h0_q;

    always @(posedge clk) begin
        g0_q <= g0_product[44:22];
        h0_q <= y0_q[22:1];
    end

    // ------------------------------------------------------------------------
    // Stage 6: e1 = 2^21 - ((g0 h0) >> 22) - 1
    // ------------------------------------------------------------------------
    // e1 lies within 16 bits, so bits 37:22 of g0 h0 are enough, and the
    // inversion ~t = -t - 1 replaces a subtraction.
    wire [37:0] t1_product = g0_q * h0_q;

    reg signed [15:0] e1_q;
    reg        [22:0] g0_next_q;
    reg        [21:0] h0_next_q;

    always @(posedge clk) begin
        e1_q      <= ~t1_product[37:22];
        g0_next_q <= g0_q;
        h0_next_q <= h0_q;
    end

    assign reserve_valid = valid_q[6];
    assign reserve_slot  = tag_q[6][1:0];

    // ------------------------------------------------------------------------
    // Stage 7: g1 = g0 + ((g0 (e1 + 1)) >> 22), h1 alike
    // ------------------------------------------------------------------------
    wire signed [46:0] g1_sum = $signed({1'b0, g0_next_q, 22'd0}) + $signed({1'b0, g0_next_q})
                              + $signed({1'b0, g0_next_q}) * e1_q;
    wire signed [46:0] h1_sum = $signed({1'b0, h0_next_q, 22'd0}) + $signed({1'b0, h0_next_q})
                              + $signed({1'b0, h0_next_q}) * e1_q;

    reg [21:0] g1_q;
    reg [21:0] h1_q;

    always @(posedge clk) begin
        g1_q <= g1_sum[43:22];
        h1_q <= h1_sum[43:22];
    end


    // ------------------------------------------------------------------------
    // Stage 8: e2 = 2^21 - ((g1 h1) >> 22) - 1, within 10 bits
    // ------------------------------------------------------------------------
    wire [31:0] t2_product = g1_q * h1_q;

    reg signed [9:0]  e2_q;
    reg        [21:0] g1_next_q;
    reg        [21:0] h1_next_q;

    always @(posedge clk) begin
        e2_q      <= ~t2_product[31:22];
        g1_next_q <= g1_q;
        h1_next_q <= h1_q;
    end

    // ------------------------------------------------------------------------
    // Stage 9: g2 and h2, and r and x scaled by 2^(h/2)
    // ------------------------------------------------------------------------
    // c = (r y) >> (25 - h/2) = ((r << h/2) y) >> 25. Both scaled values lie
    // within 2^20, as S << h does within 2^40.
    wire signed [46:0] g2_sum = $signed({1'b0, g1_next_q, 22'd0}) + $signed({1'b0, g1_next_q})
                              + $signed({1'b0, g1_next_q}) * e2_q;
    wire signed [46:0] h2_sum = $signed({1'b0, h1_next_q, 22'd0}) + $signed({1'b0, h1_next_q})
                              + $signed({1'b0, h1_next_q}) * e2_q;

    wire        [4:0]  shift9   = shift_hold_q[slot9];
    wire        [39:0] r_scaled = {21'd0, diag_hold_q[slot9]} << shift9;
    wire signed [39:0] i_scaled = $signed(pivot_data_b[19:0]) <<< shift9;
    wire signed [39:0] q_scaled = $signed(pivot_data_b[39:20]) <<< shift9;

    assign pivot_slot_b  = slot9;
    assign pivot_first_b = tag_q[9][2];

    reg        [21:0] g2_q;
    reg        [22:0] h2_q;
    reg        [19:0] r_scaled_q;
    reg signed [20:0] i_scaled_q;
    reg signed [20:0] q_scaled_q;

    always @(posedge clk) begin
        g2_q       <= g2_sum[43:22];
        h2_q       <= h2_sum[44:22];
        r_scaled_q <= r_scaled[19:0];
        i_scaled_q <= i_scaled[20:0];
        q_scaled_q <= q_scaled[20:0];
    end

    // ------------------------------------------------------------------------
    // Stage 10: r y and x y, with y = 2 h2
    // ------------------------------------------------------------------------
    wire        [43:0] c_product = r_scaled_q * h2_q;
    wire signed [44:0] i_product = i_scaled_q * $signed({1'b0, h2_q});
    wire signed [44:0] q_product = q_scaled_q * $signed({1'b0, h2_q});

    reg        [19:0] c_raw_q;
    reg signed [20:0] i_raw_q;
    reg signed [20:0] q_raw_q;
    reg        [21:0] g2_next_q;

    always @(posedge clk) begin
        c_raw_q   <= c_product[43:24];
        i_raw_q   <= i_product[44:24];
        q_raw_q   <= q_product[44:24];
        g2_next_q <= g2_q;
    end

    // ------------------------------------------------------------------------
    // Stage 11: r' = min(g2 >> (2 + h/2), 2^19 - 1)
    // ------------------------------------------------------------------------
    wire [21:0] diag_shifted = g2_next_q >> (5'd2 + shift_hold_q[slot11]);
    wire        diag_limit   = diag_shifted > 22'd524287;

    assign diag_write = valid_q[11];
    assign diag_slot  = slot11;
    assign diag_value = zero_hold_q[slot11] ? 20'd0
                      : diag_limit          ? 20'd524287
                      :                       diag_shifted[19:0];

    // The limits on c and s only catch the truncation of an exact unit value,
    // so only a limited r' counts as saturation.
    assign sat_event = valid_q[11] & ~zero_hold_q[slot11] & diag_limit;

    reg        [17:0] c_q;
    reg signed [18:0] s_i_q;
    reg signed [18:0] s_q_q;

    wire zero11 = zero_hold_q[slot11];

    always @(posedge clk) begin
        if (zero11 || c_raw_q > 20'd131072) begin
            c_q <= 18'd131072;
        end else begin
            c_q <= c_raw_q[17:0];
        end
        if (zero11) begin
            s_i_q <= 19'sd0;
        end else if (i_raw_q > 21'sd131072) begin
            s_i_q <= 19'sd131072;
        end else if (i_raw_q < -21'sd131072) begin
            s_i_q <= -19'sd131072;
        end else begin
            s_i_q <= i_raw_q[18:0];
        end
        if (zero11) begin
            s_q_q <= 19'sd0;
        end else if (q_raw_q > 21'sd131072) begin
            s_q_q <= 19'sd131072;
        end else if (q_raw_q < -21'sd131072) begin
            s_q_q <= -19'sd131072;
        end else begin
            s_q_q <= q_raw_q[18:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 12: c and s per slot and step parity
    // ------------------------------------------------------------------------
    // Each entry has a clock gate of its own in place of a hold select.
    assign cs_write  = valid_q[12];
    assign cs_slot   = slot12;
    assign cs_parity = tag_q[12][3];

    wire [55:0] cs_stored [0:7];

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : cs_entry
            wire       entry_clk;
            reg [55:0] value_q;

            clock_gate u_gate (
                .clk     (gate_clk),
                .en      (cs_write && {cs_slot, cs_parity} == entry),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                value_q <= {s_q_q, s_i_q, c_q};
            end

            assign cs_stored[entry] = value_q;
        end
    endgenerate

    integer   lane;
    reg [2:0] read_entry;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            read_entry              = {read_slot[2*lane +: 2], read_parity[lane]};
            read_c[18*lane +: 18]   = cs_stored[read_entry][17:0];
            read_s_i[19*lane +: 19] = cs_stored[read_entry][36:18];
            read_s_q[19*lane +: 19] = cs_stored[read_entry][55:37];
        end
    end

endmodule
