// ============================================================================
// reg_bank.v : setup and status registers, run handshake to the core
// ============================================================================
module reg_bank (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire [7:0]  acc_addr,
    input  wire [15:0] acc_wdata,
    output wire [15:0] acc_rdata,
    output wire        acc_error,
    input  wire        core_clk,
    input  wire        core_rst,
    output wire        run_start,
    output wire        run_abort,
    output wire [9:0]  cfg_delay_a,
    output wire [9:0]  cfg_delay_b,
    output wire [9:0]  cfg_rows,
    input  wire        run_done,
    input  wire [5:0]  run_flags
);

    localparam [7:0]  ADDR_ID      = 8'h00;
    localparam [7:0]  ADDR_CONTROL = 8'h01;
    localparam [7:0]  ADDR_STATUS  = 8'h02;
    localparam [7:0]  ADDR_DELAY_A = 8'h03;
    localparam [7:0]  ADDR_DELAY_B = 8'h04;
    localparam [7:0]  ADDR_ROWS    = 8'h05;

    localparam [15:0] BLOCK_ID     = 16'h5D01;
    localparam [9:0]  ROWS_RESET   = 10'd1021;
    localparam [15:0] ROWS_MIN     = 16'd24;
    localparam [15:0] ROWS_MAX     = 16'd1021;

    // ========================================================================
    // Ring domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Crossings from the core
    // ------------------------------------------------------------------------
    wire core_in_reset;
    wire done_toggle_ring;

    reg  core_rst_q;
    reg  done_toggle_q;

    sync_cell u_core_rst_to_ring (
        .clk (ring_clk),
        .d   (core_rst),
        .q   (core_in_reset)
    );

    sync_cell u_done_to_ring (
        .clk (ring_clk),
        .d   (done_toggle_q),
        .q   (done_toggle_ring)
    );

    // The seen copy follows the synchronizer in every cycle, so an edge is
    // counted only while neither domain is in reset. A toggle flop that is
    // cleared by a reset on the far side is then never taken for a done.
    reg  done_seen_q;

    always @(posedge ring_clk) begin
        done_seen_q <= done_toggle_ring;
    end

    wire done_edge = (done_toggle_ring != done_seen_q) && !ring_rst && !core_in_reset;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    reg       busy_q;
    reg       done_q;
    reg [5:0] flags_q;
    reg       aborted_q;
    reg [3:0] run_q;
    reg [9:0] delay_a_q;
    reg [9:0] delay_b_q;
    reg [9:0] rows_q;

    wire is_id      = (acc_addr == ADDR_ID);
    wire is_control = (acc_addr == ADDR_CONTROL);
    wire is_status  = (acc_addr == ADDR_STATUS);
    wire is_delay_a = (acc_addr == ADDR_DELAY_A);
    wire is_delay_b = (acc_addr == ADDR_DELAY_B);
    wire is_rows    = (acc_addr == ADDR_ROWS);
    wire is_setup   = is_delay_a || is_delay_b || is_rows;
    wire is_known   = is_id || is_control || is_status || is_setup;

    wire rows_in_range = (acc_wdata >= ROWS_MIN) && (acc_wdata <= ROWS_MAX);
    wire start_bit     = acc_wdata[0];

    reg refused;

    always @(*) begin
        refused = 1'b0;
        if (!is_known) begin
            refused = 1'b1;
        end
        if ((is_id || is_status) && acc_write) begin
            refused = 1'b1;
        end
        if ((is_control || is_status) && core_in_reset) begin
            refused = 1'b1;
        end
        if (is_control && acc_write && start_bit && busy_q) begin
            refused = 1'b1;
        end
        if (is_setup && acc_write && busy_q) begin
            refused = 1'b1;
        end
        if (is_rows && acc_write && !rows_in_range) begin
            refused = 1'b1;
        end
    end

    wire accept       = acc_valid && acc_write && !refused;
    wire start_accept = accept && is_control && start_bit;

    wire [15:0] status = {run_q, 2'b00, core_in_reset, aborted_q, flags_q, done_q, busy_q};

    reg [15:0] read_data;

    always @(*) begin
        case (acc_addr)
            ADDR_ID:      read_data = BLOCK_ID;
            ADDR_STATUS:  read_data = status;
            ADDR_DELAY_A: read_data = {6'd0, delay_a_q};
            ADDR_DELAY_B: read_data = {6'd0, delay_b_q};
            ADDR_ROWS:    read_data = {6'd0, rows_q};
            default:      read_data = 16'd0;
        endcase
    end

    assign acc_rdata = read_data;
    assign acc_error = refused;

    // ------------------------------------------------------------------------
    // Setup registers
    // ------------------------------------------------------------------------
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            delay_a_q <= 10'd0;
            delay_b_q <= 10'd0;
            rows_q    <= ROWS_RESET;
        end else if (accept) begin
            if (is_delay_a) begin
                delay_a_q <= acc_wdata[9:0];
            end
            if (is_delay_b) begin
                delay_b_q <= acc_wdata[9:0];
            end
            if (is_rows) begin
                rows_q <= acc_wdata[9:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            busy_q    <= 1'b0;
            done_q    <= 1'b0;
            flags_q   <= 6'd0;
            aborted_q <= 1'b0;
            run_q     <= 4'd0;
        end else if (start_accept) begin
            busy_q    <= 1'b1;
            done_q    <= 1'b0;
            flags_q   <= 6'd0;
            aborted_q <= 1'b0;
            run_q     <= run_q + 4'd1;
        end else if (busy_q && core_in_reset) begin
            busy_q    <= 1'b0;
            aborted_q <= 1'b1;
        end else if (busy_q && done_edge) begin
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
            flags_q <= run_flags;
        end
    end

    // ------------------------------------------------------------------------
    // Start toggle
    // ------------------------------------------------------------------------
    reg start_toggle_q;

    always @(posedge ring_clk) begin
        if (ring_rst || core_in_reset) begin
            start_toggle_q <= 1'b0;
        end else if (start_accept) begin
            start_toggle_q <= ~start_toggle_q;
        end
    end

    // ========================================================================
    // Core domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Crossings from the ring
    // ------------------------------------------------------------------------
    wire ring_in_reset;
    wire start_toggle_core;

    always @(posedge core_clk) begin
        core_rst_q <= core_rst;
    end

    sync_cell u_ring_rst_to_core (
        .clk (core_clk),
        .d   (ring_rst),
        .q   (ring_in_reset)
    );

    sync_cell u_start_to_core (
        .clk (core_clk),
        .d   (start_toggle_q),
        .q   (start_toggle_core)
    );

    reg start_seen_q;

    always @(posedge core_clk) begin
        start_seen_q <= start_toggle_core;
    end

    wire start_edge = (start_toggle_core != start_seen_q) && !core_rst_q && !ring_in_reset;

    // ------------------------------------------------------------------------
    // Run start and setup snapshot
    // ------------------------------------------------------------------------
    // The setup registers are refused writes while BUSY, so they are stable
    // when the start edge takes them.
    reg       run_start_q;
    reg [9:0] cfg_delay_a_q;
    reg [9:0] cfg_delay_b_q;
    reg [9:0] cfg_rows_q;

    always @(posedge core_clk) begin
        if (core_rst_q) begin
            run_start_q <= 1'b0;
        end else begin
            run_start_q <= start_edge;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst_q) begin
            cfg_delay_a_q <= 10'd0;
            cfg_delay_b_q <= 10'd0;
            cfg_rows_q    <= ROWS_RESET;
        end else if (start_edge) begin
            cfg_delay_a_q <= delay_a_q;
            cfg_delay_b_q <= delay_b_q;
            cfg_rows_q    <= rows_q;
        end
    end

    // ------------------------------------------------------------------------
    // Done toggle
    // ------------------------------------------------------------------------
    // The ring samples core_rst one register earlier than this toggle is
    // cleared, so it sees the core in reset before the toggle moves.
    always @(posedge core_clk) begin
        if (core_rst_q || ring_in_reset) begin
            done_toggle_q <= 1'b0;
        end else if (run_done) begin
            done_toggle_q <= ~done_toggle_q;
        end
    end

    assign run_start   = run_start_q;
    assign run_abort   = ring_in_reset;
    assign cfg_delay_a = cfg_delay_a_q;
    assign cfg_delay_b = cfg_delay_b_q;
    assign cfg_rows    = cfg_rows_q;

endmodule
