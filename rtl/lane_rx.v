// ============================================================================
// lane_rx.v : observation lane pins and dual-clock sample FIFO
// ============================================================================
module lane_rx (
    input  wire        orx_clk,
    input  wire        orx_rst_n,
    input  wire [15:0] orx_i,
    input  wire [15:0] orx_q,
    input  wire        orx_valid,
    input  wire        core_clk,
    input  wire        core_rst,
    output wire        obs_valid,
    output wire [15:0] obs_i,
    output wire [15:0] obs_q,
    output wire        lane_rst,
    output wire        overflow
);

    // ========================================================================
    // Lane domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Pin flops
    // ------------------------------------------------------------------------
    reg        pin_valid_q;
    reg [15:0] pin_i_q;
    reg [15:0] pin_q_q;

    always @(posedge orx_clk) begin
        pin_valid_q <= orx_valid;
        pin_i_q     <= orx_i;
        pin_q_q     <= orx_q;
    end

    // ------------------------------------------------------------------------
    // Lane resets
    // ------------------------------------------------------------------------
    wire lane_rst_sync;
    wire read_rst_lane;

    reset_sync u_lane_rst_sync (
        .clk   (orx_clk),
        .rst_n (orx_rst_n),
        .rst   (lane_rst_sync)
    );

    // The write pointer is cleared only once the read side is seen in reset.
    // Clearing it at the lane reset alone would let the read side compare its
    // pointer with a jumping Gray value and pop stale entries.
    wire write_clear = read_rst_lane;

    // Writes resume a fixed six lane cycles after the lane reset, by which
    // time the read side's release has come back (at most four cycles at any
    // core clock above the lane clock), so the first sample taken does not
    // depend on the phase of the two clocks.
    reg  [2:0] holdoff_q;
    wire       holdoff_done = (holdoff_q == 3'd6);

    always @(posedge orx_clk) begin
        if (lane_rst_sync) begin
            holdoff_q <= 3'd0;
        end else if (!holdoff_done) begin
            holdoff_q <= holdoff_q + 3'd1;
        end
    end

    wire write_block = lane_rst_sync | ~holdoff_done | read_rst_lane;

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------
    reg  [3:0] write_bin_q;
    reg  [3:0] write_gray_q;
    wire [3:0] read_gray_lane;

    wire       fifo_full  = (write_gray_q == {~read_gray_lane[3:2], read_gray_lane[1:0]});
    wire       push       = pin_valid_q & ~write_block & ~fifo_full;
    wire       drop       = pin_valid_q & ~write_block & fifo_full;
    wire [3:0] write_next = write_bin_q + 4'd1;

    always @(posedge orx_clk) begin
        if (write_clear) begin
            write_bin_q  <= 4'd0;
            write_gray_q <= 4'd0;
        end else if (push) begin
            write_bin_q  <= write_next;
            write_gray_q <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    reg [31:0] fifo_mem [0:7];

    always @(posedge orx_clk) begin
        if (push) begin
            fifo_mem[write_bin_q[2:0]] <= {pin_q_q, pin_i_q};
        end
    end

    // ------------------------------------------------------------------------
    // Overflow report
    // ------------------------------------------------------------------------
    // Drops are collected while a report is in flight and sent as one toggle
    // once the read side has acknowledged the last, so the toggle never moves
    // faster than the core clock can sample it.
    reg  overflow_pending_q;
    reg  overflow_toggle_q;
    wire overflow_ack_lane;

    wire overflow_send = overflow_pending_q & (overflow_ack_lane == overflow_toggle_q);

    always @(posedge orx_clk) begin
        if (write_block) begin
            overflow_pending_q <= 1'b0;
        end else begin
            overflow_pending_q <= (overflow_pending_q & ~overflow_send) | drop;
        end
    end

    always @(posedge orx_clk) begin
        if (write_clear) begin
            overflow_toggle_q <= 1'b0;
        end else if (overflow_send) begin
            overflow_toggle_q <= ~overflow_toggle_q;
        end
    end

    // ========================================================================
    // Core domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Core resets
    // ------------------------------------------------------------------------
    reg  core_rst_q;
    reg  read_rst_q;
    wire lane_rst_core;

    always @(posedge core_clk) begin
        core_rst_q <= core_rst;
    end

    sync_cell u_lane_rst_to_core (
        .clk (core_clk),
        .d   (lane_rst_sync),
        .q   (lane_rst_core)
    );

    wire read_rst = core_rst_q | lane_rst_core;

    always @(posedge core_clk) begin
        read_rst_q <= read_rst;
    end

    sync_cell u_read_rst_to_lane (
        .clk (orx_clk),
        .d   (read_rst_q),
        .q   (read_rst_lane)
    );

    // ------------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------------
    reg  [3:0] read_bin_q;
    reg  [3:0] read_gray_q;
    wire [3:0] write_gray_core;

    sync_cell #(.WIDTH(4)) u_write_gray_to_core (
        .clk (core_clk),
        .d   (write_gray_q),
        .q   (write_gray_core)
    );

    sync_cell #(.WIDTH(4)) u_read_gray_to_lane (
        .clk (orx_clk),
        .d   (read_gray_q),
        .q   (read_gray_lane)
    );

    // ------------------------------------------------------------------------
    // Read pointer and output
    // ------------------------------------------------------------------------
    wire       fifo_empty = (read_gray_q == write_gray_core);
    wire       pop        = ~read_rst & ~fifo_empty;
    wire [3:0] read_next  = read_bin_q + 4'd1;

    always @(posedge core_clk) begin
        if (read_rst) begin
            read_bin_q  <= 4'd0;
            read_gray_q <= 4'd0;
        end else if (pop) begin
            read_bin_q  <= read_next;
            read_gray_q <= read_next ^ {1'b0, read_next[3:1]};
        end
    end

    reg        obs_valid_q;
    reg [31:0] obs_data_q;

    always @(posedge core_clk) begin
        if (read_rst) begin
            obs_valid_q <= 1'b0;
        end else begin
            obs_valid_q <= pop;
        end
    end

    always @(posedge core_clk) begin
        if (pop) begin
            obs_data_q <= fifo_mem[read_bin_q[2:0]];
        end
    end

    // ------------------------------------------------------------------------
    // Overflow pulse
    // ------------------------------------------------------------------------
    wire overflow_toggle_core;
    reg  overflow_seen_q;
    reg  overflow_q;

    sync_cell u_overflow_to_core (
        .clk (core_clk),
        .d   (overflow_toggle_q),
        .q   (overflow_toggle_core)
    );

    // The acknowledge is the synchronized toggle itself, sent back
    sync_cell u_overflow_ack_to_lane (
        .clk (orx_clk),
        .d   (overflow_toggle_core),
        .q   (overflow_ack_lane)
    );

    // The last seen toggle follows through reset as well, so the toggle's
    // return to zero while both sides reset gives no pulse afterwards.
    always @(posedge core_clk) begin
        overflow_seen_q <= overflow_toggle_core;
    end

    always @(posedge core_clk) begin
        if (read_rst) begin
            overflow_q <= 1'b0;
        end else begin
            overflow_q <= overflow_toggle_core ^ overflow_seen_q;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign obs_valid = obs_valid_q;
    assign obs_i     = obs_data_q[15:0];
    assign obs_q     = obs_data_q[31:16];
    assign lane_rst  = lane_rst_core;
    assign overflow  = overflow_q;

endmodule
