// ============================================================================
// capture.v : sample counters, aligned capture and sample read port
// ============================================================================
module capture (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        abort,

    input  wire        ref_valid,
    input  wire [15:0] ref_a_i,
    input  wire [15:0] ref_a_q,
    input  wire [15:0] ref_b_i,
    input  wire [15:0] ref_b_q,

    input  wire        obs_a_valid,
    input  wire [15:0] obs_a_i,
    input  wire [15:0] obs_a_q,
    input  wire        lane_a_rst,
    input  wire        obs_b_valid,
    input  wire [15:0] obs_b_i,
    input  wire [15:0] obs_b_q,
    input  wire        lane_b_rst,

    input  wire        start,
    input  wire [9:0]  delay_a,
    input  wire [9:0]  delay_b,
    output wire        done,
    output wire        lane_fault,

    input  wire        rd_en,
    input  wire [9:0]  rd_index,
    output wire        rd_valid,
    output wire [15:0] rd_obs_a_i,
    output wire [15:0] rd_obs_a_q,
    output wire [15:0] rd_obs_b_i,
    output wire [15:0] rd_obs_b_q,
    output wire [15:0] rd_ref_a_i,
    output wire [15:0] rd_ref_a_q,
    output wire [15:0] rd_ref_b_i,
    output wire [15:0] rd_ref_b_q
);

    // ------------------------------------------------------------------------
    // Reset stage
    // ------------------------------------------------------------------------
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst;
    end

    // ------------------------------------------------------------------------
    // Reference port registers
    // ------------------------------------------------------------------------
    reg        ref_valid_q;
    reg [31:0] ref_a_sample_q;
    reg [31:0] ref_b_sample_q;

    always @(posedge clk) begin
        ref_valid_q  <= ref_valid;
        ref_a_sample_q <= {ref_a_q, ref_a_i};
        ref_b_sample_q <= {ref_b_q, ref_b_i};
    end

    // ------------------------------------------------------------------------
    // Sample counters
    // ------------------------------------------------------------------------
    wire counter_clear = rst_q | lane_a_rst | lane_b_rst;

    reg [15:0] ref_count_q;
    reg [15:0] obs_a_count_q;
    reg [15:0] obs_b_count_q;

    always @(posedge clk) begin
        if (counter_clear) begin
            ref_count_q   <= 16'd0;
            obs_a_count_q <= 16'd0;
            obs_b_count_q <= 16'd0;
        end else begin
            ref_count_q   <= ref_count_q + {15'd0, ref_valid_q};
            obs_a_count_q <= obs_a_count_q + {15'd0, obs_a_valid};
            obs_b_count_q <= obs_b_count_q + {15'd0, obs_b_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    reg  running_q;
    reg  done_q;
    reg  lane_fault_q;
    reg  ref_full_q;
    reg  obs_a_full_q;
    reg  obs_b_full_q;

    wire all_full   = ref_full_q & obs_a_full_q & obs_b_full_q;
    wire lane_reset = lane_a_rst | lane_b_rst;

    always @(posedge clk) begin
        if (rst_q | abort) begin
            running_q    <= 1'b0;
            done_q       <= 1'b0;
            lane_fault_q <= 1'b0;
        end else if (start) begin
            running_q    <= 1'b1;
            done_q       <= 1'b0;
            lane_fault_q <= 1'b0;
        end else begin
            running_q    <= running_q & ~lane_reset & ~all_full;
            done_q       <= running_q & (lane_reset | all_full);
            lane_fault_q <= running_q & lane_reset;
        end
    end

    // ------------------------------------------------------------------------
    // Writer clock
    // ------------------------------------------------------------------------
    wire writer_clk;

    clock_gate u_writer_gate (
        .clk     (clk),
        .en      (running_q),
        .test_en (scan_en),
        .gclk    (writer_clk)
    );

    // ------------------------------------------------------------------------
    // Reference writer
    // ------------------------------------------------------------------------
    reg        ref_started_q;
    reg [9:0]  ref_index_q;
    reg [15:0] target_a_q;
    reg [15:0] target_b_q;

    wire ref_store = running_q & ~ref_full_q & ref_valid_q;

    always @(posedge clk) begin
        if (rst_q | start) begin
            ref_started_q <= 1'b0;
            ref_index_q   <= 10'd0;
            ref_full_q    <= 1'b0;
        end else if (ref_store) begin
            ref_started_q <= 1'b1;
            ref_index_q   <= ref_index_q + 10'd1;
            ref_full_q    <= (ref_index_q == 10'd1023);
        end
    end

    // Targets hold N0 + DELAY + 1, because they are compared with the
    // counter one cycle after the observed sample was counted.
    always @(posedge clk) begin
        if (ref_store & ~ref_started_q) begin
            target_a_q <= ref_count_q + {6'd0, delay_a} + 16'd1;
            target_b_q <= ref_count_q + {6'd0, delay_b} + 16'd1;
        end
    end

    reg [127:0] ref_a_pack_q;
    reg [127:0] ref_b_pack_q;

    always @(posedge writer_clk) begin
        if (ref_store) begin
            ref_a_pack_q <= {ref_a_sample_q, ref_a_pack_q[127:32]};
            ref_b_pack_q <= {ref_b_sample_q, ref_b_pack_q[127:32]};
        end
    end

    // ------------------------------------------------------------------------
    // Observed sample stage
    // ------------------------------------------------------------------------
    reg        obs_a_valid_q;
    reg        obs_b_valid_q;
    reg [31:0] obs_a_sample_q;
    reg [31:0] obs_b_sample_q;

    always @(posedge clk) begin
        if (counter_clear) begin
            obs_a_valid_q <= 1'b0;
            obs_b_valid_q <= 1'b0;
        end else begin
            obs_a_valid_q <= obs_a_valid;
            obs_b_valid_q <= obs_b_valid;
        end
    end

    always @(posedge writer_clk) begin
        if (obs_a_valid) begin
            obs_a_sample_q <= {obs_a_q, obs_a_i};
        end
        if (obs_b_valid) begin
            obs_b_sample_q <= {obs_b_q, obs_b_i};
        end
    end

    // ------------------------------------------------------------------------
    // Observed writers
    // ------------------------------------------------------------------------
    reg        obs_a_started_q;
    reg        obs_b_started_q;
    reg [9:0]  obs_a_index_q;
    reg [9:0]  obs_b_index_q;

    wire obs_a_match = obs_a_started_q | (obs_a_count_q == target_a_q);
    wire obs_b_match = obs_b_started_q | (obs_b_count_q == target_b_q);
    wire obs_a_store = running_q & ref_started_q & ~obs_a_full_q & obs_a_valid_q & obs_a_match;
    wire obs_b_store = running_q & ref_started_q & ~obs_b_full_q & obs_b_valid_q & obs_b_match;

    always @(posedge clk) begin
        if (rst_q | start) begin
            obs_a_started_q <= 1'b0;
            obs_a_index_q   <= 10'd0;
            obs_a_full_q    <= 1'b0;
        end else if (obs_a_store) begin
            obs_a_started_q <= 1'b1;
            obs_a_index_q   <= obs_a_index_q + 10'd1;
            obs_a_full_q    <= (obs_a_index_q == 10'd1023);
        end
    end

    always @(posedge clk) begin
        if (rst_q | start) begin
            obs_b_started_q <= 1'b0;
            obs_b_index_q   <= 10'd0;
            obs_b_full_q    <= 1'b0;
        end else if (obs_b_store) begin
            obs_b_started_q <= 1'b1;
            obs_b_index_q   <= obs_b_index_q + 10'd1;
            obs_b_full_q    <= (obs_b_index_q == 10'd1023);
        end
    end

    reg [127:0] obs_a_pack_q;
    reg [127:0] obs_b_pack_q;

    always @(posedge writer_clk) begin
        if (obs_a_store) begin
            obs_a_pack_q <= {obs_a_sample_q, obs_a_pack_q[127:32]};
        end
        if (obs_b_store) begin
            obs_b_pack_q <= {obs_b_sample_q, obs_b_pack_q[127:32]};
        end
    end

    // ------------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------------
    // A word is written in the cycle after its fourth sample has been shifted
    // in. Reads are served only while no capture runs.
    wire read_issue = rd_en & ~running_q;

    reg       ref_ce_q;
    reg       ref_we_q;
    reg [7:0] ref_addr_q;
    reg       obs_a_ce_q;
    reg       obs_a_we_q;
    reg [7:0] obs_a_addr_q;
    reg       obs_b_ce_q;
    reg       obs_b_we_q;
    reg [7:0] obs_b_addr_q;

    always @(posedge clk) begin
        if (rst_q) begin
            ref_ce_q <= 1'b0;
            ref_we_q <= 1'b0;
        end else if (ref_store & (ref_index_q[1:0] == 2'd3)) begin
            ref_ce_q   <= 1'b1;
            ref_we_q   <= 1'b1;
            ref_addr_q <= ref_index_q[9:2];
        end else if (read_issue) begin
            ref_ce_q   <= 1'b1;
            ref_we_q   <= 1'b0;
            ref_addr_q <= rd_index[9:2];
        end else begin
            ref_ce_q <= 1'b0;
            ref_we_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_q) begin
            obs_a_ce_q <= 1'b0;
            obs_a_we_q <= 1'b0;
        end else if (obs_a_store & (obs_a_index_q[1:0] == 2'd3)) begin
            obs_a_ce_q   <= 1'b1;
            obs_a_we_q   <= 1'b1;
            obs_a_addr_q <= obs_a_index_q[9:2];
        end else if (read_issue) begin
            obs_a_ce_q   <= 1'b1;
            obs_a_we_q   <= 1'b0;
            obs_a_addr_q <= rd_index[9:2];
        end else begin
            obs_a_ce_q <= 1'b0;
            obs_a_we_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_q) begin
            obs_b_ce_q <= 1'b0;
            obs_b_we_q <= 1'b0;
        end else if (obs_b_store & (obs_b_index_q[1:0] == 2'd3)) begin
            obs_b_ce_q   <= 1'b1;
            obs_b_we_q   <= 1'b1;
            obs_b_addr_q <= obs_b_index_q[9:2];
        end else if (read_issue) begin
            obs_b_ce_q   <= 1'b1;
            obs_b_we_q   <= 1'b0;
            obs_b_addr_q <= rd_index[9:2];
        end else begin
            obs_b_ce_q <= 1'b0;
            obs_b_we_q <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------
    wire [127:0] ref_a_word;
    wire [127:0] ref_b_word;
    wire [127:0] obs_a_word;
    wire [127:0] obs_b_word;

    sram_256x128 u_ref_a_mem (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ref_ce_q),
        .we      (ref_we_q),
        .addr    (ref_addr_q),
        .wdata   (ref_a_pack_q),
        .rdata   (ref_a_word)
    );

    sram_256x128 u_ref_b_mem (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ref_ce_q),
        .we      (ref_we_q),
        .addr    (ref_addr_q),
        .wdata   (ref_b_pack_q),
        .rdata   (ref_b_word)
    );

    sram_256x128 u_obs_a_mem (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (obs_a_ce_q),
        .we      (obs_a_we_q),
        .addr    (obs_a_addr_q),
        .wdata   (obs_a_pack_q),
        .rdata   (obs_a_word)
    );

    sram_256x128 u_obs_b_mem (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (obs_b_ce_q),
        .we      (obs_b_we_q),
        .addr    (obs_b_addr_q),
        .wdata   (obs_b_pack_q),
        .rdata   (obs_b_word)
    );

    // ------------------------------------------------------------------------
    // Sample read port
    // ------------------------------------------------------------------------
    // rd_en in cycle 0, SRAM inputs registered in cycle 1, macro output in
    // cycle 2, selected samples and rd_valid registered in cycle 3.
    reg       read_addr_q;
    reg       read_word_q;
    reg [1:0] read_lane_addr_q;
    reg [1:0] read_lane_word_q;
    reg       read_valid_q;

    always @(posedge clk) begin
        if (rst_q) begin
            read_addr_q  <= 1'b0;
            read_word_q  <= 1'b0;
            read_valid_q <= 1'b0;
        end else begin
            read_addr_q  <= read_issue;
            read_word_q  <= read_addr_q;
            read_valid_q <= read_word_q;
        end
    end

    always @(posedge clk) begin
        read_lane_addr_q <= rd_index[1:0];
        read_lane_word_q <= read_lane_addr_q;
    end

    reg [31:0] read_ref_a_q;
    reg [31:0] read_ref_b_q;
    reg [31:0] read_obs_a_q;
    reg [31:0] read_obs_b_q;

    always @(posedge clk) begin
        if (read_word_q) begin
            read_ref_a_q <= ref_a_word[32*read_lane_word_q +: 32];
            read_ref_b_q <= ref_b_word[32*read_lane_word_q +: 32];
            read_obs_a_q <= obs_a_word[32*read_lane_word_q +: 32];
            read_obs_b_q <= obs_b_word[32*read_lane_word_q +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign done       = done_q;
    assign lane_fault = lane_fault_q;
    assign rd_valid   = read_valid_q;
    assign rd_ref_a_i = read_ref_a_q[15:0];
    assign rd_ref_a_q = read_ref_a_q[31:16];
    assign rd_ref_b_i = read_ref_b_q[15:0];
    assign rd_ref_b_q = read_ref_b_q[31:16];
    assign rd_obs_a_i = read_obs_a_q[15:0];
    assign rd_obs_a_q = read_obs_a_q[31:16];
    assign rd_obs_b_i = read_obs_b_q[15:0];
    assign rd_obs_b_q = read_obs_b_q[31:16];

endmodule
