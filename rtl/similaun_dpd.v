// ============================================================================
// similaun_dpd.v : dual-band DPD coefficient estimator, top level
// ============================================================================
module similaun_dpd #(
    parameter ENGINES = 2
) (
    // lane A
    input  wire        orxa_clk,
    input  wire        orxa_rst_n,
    input  wire [15:0] orxa_i,
    input  wire [15:0] orxa_q,
    input  wire        orxa_valid,

    // lane B
    input  wire        orxb_clk,
    input  wire        orxb_rst_n,
    input  wire [15:0] orxb_i,
    input  wire [15:0] orxb_q,
    input  wire        orxb_valid,

    // core clock and reset
    input  wire        core_clk,
    input  wire        core_rst_n,

    // reference samples
    input  wire [15:0] ref_a_i,
    input  wire [15:0] ref_a_q,
    input  wire [15:0] ref_b_i,
    input  wire [15:0] ref_b_q,
    input  wire        ref_valid,

    // coefficients
    output wire        coef_valid,
    output wire [5:0]  coef_index,
    output wire [19:0] coef_i,
    output wire [19:0] coef_q,
    output wire        coef_last,

    // register ring
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,

    // scan
    input  wire        scan_en,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out
);

    // ------------------------------------------------------------------------
    // Core reset tree
    // ------------------------------------------------------------------------
    wire core_rst_sync;

    reset_sync u_core_rst_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .rst   (core_rst_sync)
    );

    // One register per unit: the second stage sits inside each unit
    reg rst_lane_a_q;
    reg rst_lane_b_q;
    reg rst_capture_q;
    reg rst_basis_q;
    reg rst_solver_q;
    reg rst_backsub_q;
    reg rst_regs_q;

    always @(posedge core_clk) begin
        rst_lane_a_q  <= core_rst_sync;
        rst_lane_b_q  <= core_rst_sync;
        rst_capture_q <= core_rst_sync;
        rst_basis_q   <= core_rst_sync;
        rst_solver_q  <= core_rst_sync;
        rst_backsub_q <= core_rst_sync;
        rst_regs_q    <= core_rst_sync;
    end

    // ------------------------------------------------------------------------
    // Ring reset
    // ------------------------------------------------------------------------
    wire ring_rst;

    reset_sync u_ring_rst_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .rst   (ring_rst)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    wire        obs_a_valid;
    wire [15:0] obs_a_i;
    wire [15:0] obs_a_q;
    wire        lane_a_rst;
    wire        lane_a_overflow;

    wire        obs_b_valid;
    wire [15:0] obs_b_i;
    wire [15:0] obs_b_q;
    wire        lane_b_rst;
    wire        lane_b_overflow;

    lane_rx u_lane_a (
        .orx_clk   (orxa_clk),
        .orx_rst_n (orxa_rst_n),
        .orx_i     (orxa_i),
        .orx_q     (orxa_q),
        .orx_valid (orxa_valid),
        .core_clk  (core_clk),
        .core_rst  (rst_lane_a_q),
        .obs_valid (obs_a_valid),
        .obs_i     (obs_a_i),
        .obs_q     (obs_a_q),
        .lane_rst  (lane_a_rst),
        .overflow  (lane_a_overflow)
    );

    lane_rx u_lane_b (
        .orx_clk   (orxb_clk),
        .orx_rst_n (orxb_rst_n),
        .orx_i     (orxb_i),
        .orx_q     (orxb_q),
        .orx_valid (orxb_valid),
        .core_clk  (core_clk),
        .core_rst  (rst_lane_b_q),
        .obs_valid (obs_b_valid),
        .obs_i     (obs_b_i),
        .obs_q     (obs_b_q),
        .lane_rst  (lane_b_rst),
        .overflow  (lane_b_overflow)
    );

    // ------------------------------------------------------------------------
    // Register ring and setup registers
    // ------------------------------------------------------------------------
    wire        acc_valid;
    wire        acc_write;
    wire [7:0]  acc_addr;
    wire [15:0] acc_wdata;
    wire [15:0] acc_rdata;
    wire        acc_error;

    wire        run_start;
    wire        run_abort;
    wire [9:0]  cfg_delay_a;
    wire [9:0]  cfg_delay_b;
    wire [9:0]  cfg_rows;
    wire        run_done;
    wire [5:0]  run_flags;

    ring_node u_ring (
        .clk       (ring_clk),
        .rst       (ring_rst),
        .in_valid  (ring_in_valid),
        .in_data   (ring_in_data),
        .out_valid (ring_out_valid),
        .out_data  (ring_out_data),
        .acc_valid (acc_valid),
        .acc_write (acc_write),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_rdata (acc_rdata),
        .acc_error (acc_error)
    );

    reg_bank u_regs (
        .ring_clk    (ring_clk),
        .ring_rst    (ring_rst),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_addr    (acc_addr),
        .acc_wdata   (acc_wdata),
        .acc_rdata   (acc_rdata),
        .acc_error   (acc_error),
        .core_clk    (core_clk),
        .core_rst    (rst_regs_q),
        .run_start   (run_start),
        .run_abort   (run_abort),
        .cfg_delay_a (cfg_delay_a),
        .cfg_delay_b (cfg_delay_b),
        .cfg_rows    (cfg_rows),
        .run_done    (run_done),
        .run_flags   (run_flags)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    wire        capture_done;
    wire        capture_lane_fault;
    wire        smp_rd_en;
    wire [9:0]  smp_rd_index;
    wire        smp_rd_valid;
    wire [15:0] smp_obs_a_i;
    wire [15:0] smp_obs_a_q;
    wire [15:0] smp_obs_b_i;
    wire [15:0] smp_obs_b_q;
    wire [15:0] smp_ref_a_i;
    wire [15:0] smp_ref_a_q;
    wire [15:0] smp_ref_b_i;
    wire [15:0] smp_ref_b_q;

    capture u_capture (
        .clk          (core_clk),
        .rst          (rst_capture_q),
        .scan_en      (scan_en),
        .abort        (run_abort),
        .ref_valid    (ref_valid),
        .ref_a_i      (ref_a_i),
        .ref_a_q      (ref_a_q),
        .ref_b_i      (ref_b_i),
        .ref_b_q      (ref_b_q),
        .obs_a_valid  (obs_a_valid),
        .obs_a_i      (obs_a_i),
        .obs_a_q      (obs_a_q),
        .lane_a_rst   (lane_a_rst),
        .obs_b_valid  (obs_b_valid),
        .obs_b_i      (obs_b_i),
        .obs_b_q      (obs_b_q),
        .lane_b_rst   (lane_b_rst),
        .start        (run_start),
        .delay_a      (cfg_delay_a),
        .delay_b      (cfg_delay_b),
        .done         (capture_done),
        .lane_fault   (capture_lane_fault),
        .rd_en        (smp_rd_en),
        .rd_index     (smp_rd_index),
        .rd_valid     (smp_rd_valid),
        .rd_obs_a_i   (smp_obs_a_i),
        .rd_obs_a_q   (smp_obs_a_q),
        .rd_obs_b_i   (smp_obs_b_i),
        .rd_obs_b_q   (smp_obs_b_q),
        .rd_ref_a_i   (smp_ref_a_i),
        .rd_ref_a_q   (smp_ref_a_q),
        .rd_ref_b_i   (smp_ref_b_i),
        .rd_ref_b_q   (smp_ref_b_q)
    );

    // ------------------------------------------------------------------------
    // Basis generator
    // ------------------------------------------------------------------------
    wire         row_valid;
    wire [799:0] row_a;
    wire [799:0] row_b;
    wire         row_last;
    wire         row_take;

    basis_gen u_basis (
        .clk        (core_clk),
        .rst        (rst_basis_q),
        .scan_en    (scan_en),
        .abort      (run_abort),
        .start      (capture_done & ~capture_lane_fault),
        .rows       (cfg_rows),
        .rd_en      (smp_rd_en),
        .rd_index   (smp_rd_index),
        .rd_valid   (smp_rd_valid),
        .rd_obs_a_i (smp_obs_a_i),
        .rd_obs_a_q (smp_obs_a_q),
        .rd_obs_b_i (smp_obs_b_i),
        .rd_obs_b_q (smp_obs_b_q),
        .rd_ref_a_i (smp_ref_a_i),
        .rd_ref_a_q (smp_ref_a_q),
        .rd_ref_b_i (smp_ref_b_i),
        .rd_ref_b_q (smp_ref_b_q),
        .row_valid  (row_valid),
        .row_a      (row_a),
        .row_b      (row_b),
        .row_last   (row_last),
        .row_take   (row_take)
    );

    // ------------------------------------------------------------------------
    // QR solver
    // ------------------------------------------------------------------------
    wire        solve_done;
    wire        solve_sat;
    wire        r_rd_en;
    wire        r_rd_band;
    wire [4:0]  r_rd_row;
    wire [4:0]  r_rd_col;
    wire        r_rd_valid;
    wire [19:0] r_rd_i;
    wire [19:0] r_rd_q;

    qr_solver #(
        .ENGINES (ENGINES)
    ) u_solver (
        .clk        (core_clk),
        .rst        (rst_solver_q),
        .scan_en    (scan_en),
        .abort      (run_abort),
        .start      (run_start),
        .rows       (cfg_rows),
        .row_valid  (row_valid),
        .row_a      (row_a),
        .row_b      (row_b),
        .row_last   (row_last),
        .row_take   (row_take),
        .done       (solve_done),
        .sat        (solve_sat),
        .r_rd_en    (r_rd_en),
        .r_rd_band  (r_rd_band),
        .r_rd_row   (r_rd_row),
        .r_rd_col   (r_rd_col),
        .r_rd_valid (r_rd_valid),
        .r_rd_i     (r_rd_i),
        .r_rd_q     (r_rd_q)
    );

    // ------------------------------------------------------------------------
    // Back-substitution and coefficient port
    // ------------------------------------------------------------------------
    wire backsub_done;
    wire backsub_sat;
    wire silent_a;
    wire silent_b;

    back_subst u_backsub (
        .clk        (core_clk),
        .rst        (rst_backsub_q),
        .abort      (run_abort),
        .start      (solve_done),
        .r_rd_en    (r_rd_en),
        .r_rd_band  (r_rd_band),
        .r_rd_row   (r_rd_row),
        .r_rd_col   (r_rd_col),
        .r_rd_valid (r_rd_valid),
        .r_rd_i     (r_rd_i),
        .r_rd_q     (r_rd_q),
        .coef_valid (coef_valid),
        .coef_index (coef_index),
        .coef_i     (coef_i),
        .coef_q     (coef_q),
        .coef_last  (coef_last),
        .done       (backsub_done),
        .sat        (backsub_sat),
        .silent_a   (silent_a),
        .silent_b   (silent_b)
    );

    // ------------------------------------------------------------------------
    // Run status
    // ------------------------------------------------------------------------
    run_status u_status (
        .clk             (core_clk),
        .rst             (rst_regs_q),
        .abort           (run_abort),
        .start           (run_start),
        .lane_a_overflow (lane_a_overflow),
        .lane_b_overflow (lane_b_overflow),
        .capture_done    (capture_done),
        .lane_fault      (capture_lane_fault),
        .solve_sat       (solve_sat),
        .backsub_done    (backsub_done),
        .backsub_sat     (backsub_sat),
        .silent_a        (silent_a),
        .silent_b        (silent_b),
        .run_done        (run_done),
        .run_flags       (run_flags)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 12'b0;

endmodule
