// ============================================================================
// back_subst.v : back-substitution of both bands and coefficient port
// ============================================================================
module back_subst (
    input  wire        clk,
    input  wire        rst,
    input  wire        abort,
    input  wire        start,
    output wire        r_rd_en,
    output wire        r_rd_band,
    output wire [4:0]  r_rd_row,
    output wire [4:0]  r_rd_col,
    input  wire        r_rd_valid,
    input  wire [19:0] r_rd_i,
    input  wire [19:0] r_rd_q,
    output wire        coef_valid,
    output wire [5:0]  coef_index,
    output wire [19:0] coef_i,
    output wire [19:0] coef_q,
    output wire        coef_last,
    output wire        done,
    output wire        sat,
    output wire        silent_a,
    output wire        silent_b
);

    // ------------------------------------------------------------------------
    // Reset stage
    // ------------------------------------------------------------------------
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst;
    end

    // ------------------------------------------------------------------------
    // Sequencer encoding
    // ------------------------------------------------------------------------
    localparam [3:0] S_IDLE       = 4'd0;
    localparam [3:0] S_CHECK      = 4'd1;
    localparam [3:0] S_CHECK_WAIT = 4'd2;
    localparam [3:0] S_ROW        = 4'd3;
    localparam [3:0] S_ROW_WAIT   = 4'd4;
    localparam [3:0] S_MAC_WAIT   = 4'd5;
    localparam [3:0] S_DIV_WAIT   = 4'd6;
    localparam [3:0] S_NORM       = 4'd7;
    localparam [3:0] S_LOAD       = 4'd8;
    localparam [3:0] S_STEP       = 4'd9;
    localparam [3:0] S_WRITE      = 4'd10;
    localparam [3:0] S_SHIFT      = 4'd11;
    localparam [3:0] S_INSERT     = 4'd12;
    localparam [3:0] S_OUT_WAIT   = 4'd13;
    localparam [3:0] S_OUT        = 4'd14;

    // Products: 0 to 3 form one complex MAC term, 4 to 10 one division
    localparam [3:0] OP_MAC_II  = 4'd0;
    localparam [3:0] OP_MAC_QQ  = 4'd1;
    localparam [3:0] OP_MAC_IQ  = 4'd2;
    localparam [3:0] OP_MAC_QI  = 4'd3;
    localparam [3:0] OP_SEED    = 4'd4;
    localparam [3:0] OP_N1      = 4'd5;
    localparam [3:0] OP_E1      = 4'd6;
    localparam [3:0] OP_N2      = 4'd7;
    localparam [3:0] OP_E2      = 4'd8;
    localparam [3:0] OP_FINAL_I = 4'd9;
    localparam [3:0] OP_FINAL_Q = 4'd10;

    reg [3:0] state_q;
    reg [3:0] op_q;
    reg [3:0] digit_q;
    reg       band_q;
    reg [4:0] row_q;
    reg [4:0] col_q;
    reg [4:0] shift_q;
    reg [4:0] rotation_q;

    // ------------------------------------------------------------------------
    // Rotation of the coefficient stores
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_q || rotation_q == 5'd23) begin
            rotation_q <= 5'd0;
        end else begin
            rotation_q <= rotation_q + 5'd1;
        end
    end

    wire at_row = (rotation_q == row_q);
    wire at_col = (rotation_q == col_q);
    wire at_end = (rotation_q == 5'd23);

    // ------------------------------------------------------------------------
    // Status flags
    // ------------------------------------------------------------------------
    reg silent_a_q;
    reg silent_b_q;
    reg sat_q;

    wire silent_band = band_q ? silent_b_q : silent_a_q;
    wire read_zero   = (r_rd_i == 20'd0);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------
    reg  [19:0] r_i_q;
    reg  [19:0] r_q_q;
    reg  [39:0] w_hold_q;
    reg  [23:0] recip_q;
    reg  [22:0] error_q;
    reg  [44:0] acc_i_q;
    reg  [44:0] acc_q_q;

    wire [39:0] head_a;
    wire [39:0] head_b;
    wire [39:0] head = band_q ? head_b : head_a;

    wire [22:0] seed;
    wire [23:0] factor = 24'h800000 - {1'b0, error_q};

    recip_seed u_seed (
        .index (r_i_q[18:13]),
        .seed  (seed)
    );

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------
    wire [46:0] product;

    // A MAC term starts as its coefficient passes the head of the store, and
    // its R entry must already be in r_i_q and r_q_q. The entry of the next
    // column is read once the last term product has taken r_q_q, so a
    // column takes exactly one turn of the store plus one cycle.
    reg r_ready_q;

    wire mac_op    = (op_q[3:2] == 2'b00);
    wire write_mac = (state_q == S_WRITE) && mac_op;
    wire mac_start = (state_q == S_MAC_WAIT) && at_col && r_ready_q;
    wire load_next = write_mac && (op_q != OP_MAC_QI);
    wire mult_load = (state_q == S_LOAD) || mac_start || load_next;
    wire mult_step = (state_q == S_STEP);
    wire [3:0] load_op = load_next ? op_q + 4'd1 : op_q;

    reg [3:0] last_digit;

    always @(*) begin
        if (mac_op) begin
            last_digit = 4'd4;
        end else if (op_q == OP_FINAL_I || op_q == OP_FINAL_Q) begin
            last_digit = 4'd11;
        end else begin
            last_digit = 4'd5;
        end
    end

    wire step_last = (digit_q == last_digit);

    reg [24:0] mult_a;
    reg [47:0] mult_b;

    always @(*) begin
        case (load_op)
            OP_MAC_II:  mult_a = {{5{r_i_q[19]}}, r_i_q};
            OP_MAC_QQ:  mult_a = {{5{r_q_q[19]}}, r_q_q};
            OP_MAC_IQ:  mult_a = {{5{r_i_q[19]}}, r_i_q};
            OP_MAC_QI:  mult_a = {{5{r_q_q[19]}}, r_q_q};
            OP_SEED:    mult_a = {2'b00, seed};
            OP_E1:      mult_a = {2'b00, error_q};
            OP_E2:      mult_a = {2'b00, error_q};
            default:    mult_a = {1'b0, recip_q};
        endcase
    end

    always @(*) begin
        case (load_op)
            OP_MAC_II:  mult_b = {{28{head[19]}}, head[19:0]};
            OP_MAC_QQ:  mult_b = {{28{w_hold_q[39]}}, w_hold_q[39:20]};
            OP_MAC_IQ:  mult_b = {{28{w_hold_q[39]}}, w_hold_q[39:20]};
            OP_MAC_QI:  mult_b = {{28{w_hold_q[19]}}, w_hold_q[19:0]};
            OP_SEED:    mult_b = {28'd0, r_i_q};
            OP_FINAL_I: mult_b = {{3{acc_i_q[44]}}, acc_i_q};
            OP_FINAL_Q: mult_b = {{3{acc_q_q[44]}}, acc_q_q};
            default:    mult_b = {24'd0, factor};
        endcase
    end

    serial_multiplier u_mult (
        .clk         (clk),
        .load        (mult_load),
        .step        (mult_step),
        .step_signed (step_last),
        .a_in        (mult_a),
        .b_in        (mult_b),
        .product     (product)
    );

    always @(posedge clk) begin
        if (mult_load) begin
            digit_q <= 4'd0;
        end else if (mult_step) begin
            digit_q <= digit_q + 4'd1;
        end
    end

    // Product taps: window bit 5 is product bit 0 after five digits, bit 1
    // after six, and bit 0 is product bit 23 after twelve
    wire [39:0] term       = product[44:5];
    wire [22:0] seed_error = product[43:21];
    wire [23:0] iter_recip = product[46:23];
    wire [22:0] iter_error = product[45:23];
    wire [44:0] quotient   = product[44:0];

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    wire [44:0] mac_base = op_q[1] ? acc_q_q : acc_i_q;
    wire [44:0] mac_term = {{5{term[39]}}, term};
    wire [44:0] mac_sum  = (op_q == OP_MAC_QQ) ? mac_base + mac_term : mac_base - mac_term;

    wire [44:0] pass_through = (row_q == 5'd0) ? 45'd65536 : 45'd0;

    wire shift_more = (shift_q != 5'd19);

    always @(posedge clk) begin
        case (state_q)
            S_ROW: begin
                if (silent_band) begin
                    acc_i_q <= pass_through;
                    acc_q_q <= 45'd0;
                end
            end
            S_ROW_WAIT: begin
                if (r_rd_valid) begin
                    acc_i_q <= {{9{r_rd_i[19]}}, r_rd_i, 16'd0};
                    acc_q_q <= {{9{r_rd_q[19]}}, r_rd_q, 16'd0};
                end
            end
            S_DIV_WAIT: begin
                if (r_rd_valid && read_zero) begin
                    acc_i_q <= 45'd0;
                    acc_q_q <= 45'd0;
                end
            end
            S_WRITE: begin
                if (mac_op && !op_q[1]) begin
                    acc_i_q <= mac_sum;
                end
                if (mac_op && op_q[1]) begin
                    acc_q_q <= mac_sum;
                end
                if (op_q == OP_FINAL_I) begin
                    acc_i_q <= quotient;
                end
                if (op_q == OP_FINAL_Q) begin
                    acc_q_q <= quotient;
                end
            end
            S_SHIFT: begin
                if (shift_more) begin
                    acc_i_q <= {acc_i_q[44], acc_i_q[44:1]};
                    acc_q_q <= {acc_q_q[44], acc_q_q[44:1]};
                end
            end
            default: begin
                acc_i_q <= acc_i_q;
                acc_q_q <= acc_q_q;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Reciprocal and operand registers
    // ------------------------------------------------------------------------
    wire normalized = r_i_q[19];

    always @(posedge clk) begin
        if (state_q == S_WRITE && op_q == OP_SEED) begin
            recip_q <= {1'b0, seed};
            error_q <= seed_error;
        end
        if (state_q == S_WRITE && (op_q == OP_N1 || op_q == OP_N2)) begin
            recip_q <= iter_recip;
        end
        if (state_q == S_WRITE && (op_q == OP_E1 || op_q == OP_E2)) begin
            error_q <= iter_error;
        end
    end

    // Every read lands here; only MAC and diagonal reads are used
    always @(posedge clk) begin
        if (r_rd_valid) begin
            r_i_q <= r_rd_i;
            r_q_q <= r_rd_q;
        end else if (state_q == S_NORM && !normalized) begin
            r_i_q <= {r_i_q[18:0], 1'b0};
        end
    end

    wire mac_read_state = (state_q == S_MAC_WAIT) || (state_q == S_STEP) || (state_q == S_WRITE);

    always @(posedge clk) begin
        if (state_q == S_ROW || mac_start) begin
            r_ready_q <= 1'b0;
        end else if (r_rd_valid && mac_read_state) begin
            r_ready_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (mac_start) begin
            w_hold_q <= head;
        end
    end

    // ------------------------------------------------------------------------
    // Limiting and coefficient stores
    // ------------------------------------------------------------------------
    wire fits_i = (acc_i_q[44:19] == {26{acc_i_q[44]}});
    wire fits_q = (acc_q_q[44:19] == {26{acc_q_q[44]}});

    wire [19:0] limit_i = fits_i ? acc_i_q[19:0] : {acc_i_q[44], {19{~acc_i_q[44]}}};
    wire [19:0] limit_q = fits_q ? acc_q_q[19:0] : {acc_q_q[44], {19{~acc_q_q[44]}}};

    wire insert_now = (state_q == S_INSERT) && at_row;
    wire keep       = (state_q != S_IDLE);

    coef_ring u_ring_a (
        .clk         (clk),
        .keep        (keep),
        .insert      (insert_now && !band_q),
        .insert_data ({limit_q, limit_i}),
        .head        (head_a)
    );

    coef_ring u_ring_b (
        .clk         (clk),
        .keep        (keep),
        .insert      (insert_now && band_q),
        .insert_data ({limit_q, limit_i}),
        .head        (head_b)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_q || abort) begin
            state_q <= S_IDLE;
        end else begin
            case (state_q)
                S_IDLE: begin
                    if (start) begin
                        state_q <= S_CHECK;
                    end
                end
                S_CHECK: begin
                    state_q <= S_CHECK_WAIT;
                end
                S_CHECK_WAIT: begin
                    if (r_rd_valid) begin
                        state_q <= S_ROW;
                    end
                end
                S_ROW: begin
                    state_q <= silent_band ? S_INSERT : S_ROW_WAIT;
                end
                S_ROW_WAIT: begin
                    if (r_rd_valid) begin
                        state_q <= (row_q == 5'd23) ? S_DIV_WAIT : S_MAC_WAIT;
                    end
                end
                S_MAC_WAIT: begin
                    if (mac_start) begin
                        state_q <= S_STEP;
                    end
                end
                S_DIV_WAIT: begin
                    if (r_rd_valid) begin
                        state_q <= read_zero ? S_INSERT : S_NORM;
                    end
                end
                S_NORM: begin
                    if (normalized) begin
                        state_q <= S_LOAD;
                    end
                end
                S_LOAD: begin
                    state_q <= S_STEP;
                end
                S_STEP: begin
                    if (step_last) begin
                        state_q <= S_WRITE;
                    end
                end
                S_WRITE: begin
                    if (load_next) begin
                        state_q <= S_STEP;
                    end else if (op_q == OP_MAC_QI) begin
                        state_q <= (col_q == 5'd23) ? S_DIV_WAIT : S_MAC_WAIT;
                    end else if (op_q == OP_FINAL_Q) begin
                        state_q <= S_SHIFT;
                    end else begin
                        state_q <= S_LOAD;
                    end
                end
                S_SHIFT: begin
                    if (!shift_more) begin
                        state_q <= S_INSERT;
                    end
                end
                S_INSERT: begin
                    if (at_row && row_q != 5'd0) begin
                        state_q <= S_ROW;
                    end else if (at_row && !band_q) begin
                        state_q <= S_CHECK;
                    end else if (at_row) begin
                        state_q <= S_OUT_WAIT;
                    end
                end
                S_OUT_WAIT: begin
                    if (at_end) begin
                        state_q <= S_OUT;
                    end
                end
                default: begin
                    // S_OUT
                    if (at_end && band_q) begin
                        state_q <= S_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Band, row, column and product counters
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (state_q == S_IDLE) begin
            band_q <= 1'b0;
        end else if (state_q == S_INSERT && at_row && row_q == 5'd0) begin
            band_q <= 1'b1;
        end else if (state_q == S_OUT_WAIT && at_end) begin
            band_q <= 1'b0;
        end else if (state_q == S_OUT && at_end) begin
            band_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (state_q == S_CHECK) begin
            row_q <= 5'd23;
        end else if (insert_now) begin
            row_q <= row_q - 5'd1;
        end
    end

    wire next_col = ((state_q == S_ROW_WAIT) && r_rd_valid) || (write_mac && op_q == OP_MAC_QI);

    always @(posedge clk) begin
        if (state_q == S_ROW) begin
            col_q <= row_q;
        end else if (next_col) begin
            col_q <= col_q + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (state_q == S_ROW || (state_q == S_WRITE && op_q == OP_MAC_QI)) begin
            op_q <= OP_MAC_II;
        end else if (state_q == S_NORM) begin
            op_q <= OP_SEED;
        end else if (state_q == S_WRITE) begin
            op_q <= op_q + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (state_q == S_DIV_WAIT) begin
            shift_q <= 5'd0;
        end else if ((state_q == S_NORM && !normalized) || (state_q == S_SHIFT && shift_more)) begin
            shift_q <= shift_q + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Flags
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_q || (state_q == S_IDLE && start)) begin
            silent_a_q <= 1'b0;
            silent_b_q <= 1'b0;
            sat_q      <= 1'b0;
        end else begin
            if (state_q == S_CHECK_WAIT && r_rd_valid && !band_q) begin
                silent_a_q <= read_zero;
            end
            if (state_q == S_CHECK_WAIT && r_rd_valid && band_q) begin
                silent_b_q <= read_zero;
            end
            if (insert_now && !(fits_i && fits_q)) begin
                sat_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // R read port
    // ------------------------------------------------------------------------
    wire read_check = (state_q == S_CHECK);
    wire read_row   = (state_q == S_ROW) && !silent_band;
    wire read_term  = ((state_q == S_ROW_WAIT) && r_rd_valid && row_q != 5'd23)
                    || (load_next && op_q == OP_MAC_IQ && col_q != 5'd23);
    wire read_diag  = ((state_q == S_ROW_WAIT) && r_rd_valid && row_q == 5'd23)
                    || (write_mac && op_q == OP_MAC_QI && col_q == 5'd23);

    reg       rd_en_q;
    reg       rd_band_q;
    reg [4:0] rd_row_q;
    reg [4:0] rd_col_q;

    always @(posedge clk) begin
        if (rst_q || abort) begin
            rd_en_q <= 1'b0;
        end else begin
            rd_en_q <= read_check || read_row || read_term || read_diag;
        end
    end

    always @(posedge clk) begin
        rd_band_q <= band_q;
        rd_row_q  <= read_check ? 5'd0 : row_q;
        if (read_check) begin
            rd_col_q <= 5'd0;
        end else if (read_row) begin
            rd_col_q <= 5'd24;
        end else if (read_term) begin
            rd_col_q <= col_q + 5'd1;
        end else begin
            rd_col_q <= row_q;
        end
    end

    assign r_rd_en   = rd_en_q;
    assign r_rd_band = rd_band_q;
    assign r_rd_row  = rd_row_q;
    assign r_rd_col  = rd_col_q;

    // ------------------------------------------------------------------------
    // Coefficient port
    // ------------------------------------------------------------------------
    reg        coef_valid_q;
    reg [5:0]  coef_index_q;
    reg [19:0] coef_i_q;
    reg [19:0] coef_q_q;
    reg        coef_last_q;
    reg        done_q;

    wire       out_write = (state_q == S_OUT) && !abort;
    wire [5:0] out_index = band_q ? {1'b0, rotation_q} + 6'd24 : {1'b0, rotation_q};

    always @(posedge clk) begin
        if (rst_q || !out_write) begin
            coef_valid_q <= 1'b0;
            coef_index_q <= 6'd0;
            coef_i_q     <= 20'd0;
            coef_q_q     <= 20'd0;
            coef_last_q  <= 1'b0;
        end else begin
            coef_valid_q <= 1'b1;
            coef_index_q <= out_index;
            coef_i_q     <= head[19:0];
            coef_q_q     <= head[39:20];
            coef_last_q  <= band_q && at_end;
        end
    end

    always @(posedge clk) begin
        if (rst_q || abort) begin
            done_q <= 1'b0;
        end else begin
            done_q <= coef_last_q;
        end
    end

    assign coef_valid = coef_valid_q;
    assign coef_index = coef_index_q;
    assign coef_i     = coef_i_q;
    assign coef_q     = coef_q_q;
    assign coef_last  = coef_last_q;
    assign done       = done_q;
    assign sat        = sat_q;
    assign silent_a   = silent_a_q;
    assign silent_b   = silent_b_q;

endmodule
