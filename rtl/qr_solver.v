// ============================================================================
// qr_solver.v : QR solver by complex Givens rotations into six R banks
// ============================================================================
module qr_solver #(
    parameter ENGINES = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         abort,
    input  wire         start,
    // ROWS is not needed: the final pair arrives with row_last
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]   rows,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         row_valid,
    input  wire [799:0] row_a,
    input  wire [799:0] row_b,
    input  wire         row_last,
    output wire         row_take,
    output wire         done,
    output wire         sat,
    input  wire         r_rd_en,
    input  wire         r_rd_band,
    input  wire [4:0]   r_rd_row,
    input  wire [4:0]   r_rd_col,
    output wire         r_rd_valid,
    output wire [19:0]  r_rd_i,
    output wire [19:0]  r_rd_q
);

    localparam LANES = (ENGINES + 1) / 2;

    // ------------------------------------------------------------------------
    // Reset, second stage of the core tree
    // ------------------------------------------------------------------------
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst;
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    localparam IDLE  = 2'd0;
    localparam CLEAR = 2'd1;
    localparam RUN   = 2'd2;

    reg  [1:0] state_q;
    reg        request_q;
    reg        read1_q;
    reg        read2_q;
    reg        read3_q;
    wire       gclk;

    // The read port serves back-substitution while the solver is idle, and
    // its last stage must be clocked once more to drop r_rd_valid.
    wire gate_enable = rst_q | start | (state_q != IDLE)
                     | r_rd_en | request_q | read1_q | read2_q | read3_q;

    clock_gate u_gate (
        .clk     (clk),
        .en      (gate_enable),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    // On start every address of the six banks is written with zero, 128
    // cycles, before row pairs are taken.
    wire       sched_done;
    wire       clear = rst_q | abort | start;
    reg  [6:0] clear_count_q;

    always @(posedge gclk) begin
        if (rst_q | abort) begin
            state_q <= IDLE;
        end else if (start) begin
            state_q       <= CLEAR;
            clear_count_q <= 7'd0;
        end else if (state_q == CLEAR) begin
            clear_count_q <= clear_count_q + 7'd1;
            if (clear_count_q == 7'd127) begin
                state_q <= RUN;
            end
        end else if (state_q == RUN && sched_done) begin
            state_q <= IDLE;
        end
    end

    assign done = sched_done;

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------
    wire                 param_issue;
    wire [1:0]           param_slot;
    wire                 param_first;
    wire                 param_parity;
    wire [2:0]           param_bank;
    wire [6:0]           param_addr;
    wire                 reserve_valid;
    wire [1:0]           reserve_slot;
    wire                 diag_write;
    wire [1:0]           diag_slot;
    wire [19:0]          diag_value;
    wire [2:0]           diag_bank;
    wire [6:0]           diag_addr;
    wire                 cs_write;
    wire [1:0]           cs_slot;
    wire                 cs_parity;

    wire [LANES-1:0]     issue;
    wire [3*LANES-1:0]   issue_bank;
    wire [7*LANES-1:0]   issue_addr;
    wire [LANES-1:0]     load;
    wire [LANES-1:0]     load_engine;
    wire [3*LANES-1:0]   load_bank;
    wire [2*LANES-1:0]   load_slot;
    wire [5*LANES-1:0]   load_column;
    wire [LANES-1:0]     load_first;
    wire [LANES-1:0]     load_parity;
    wire [LANES-1:0]     store_r;
    wire [LANES-1:0]     store_r_engine;
    wire [3*LANES-1:0]   store_r_bank;
    wire [7*LANES-1:0]   store_r_addr;
    wire [LANES-1:0]     store_x;
    wire [LANES-1:0]     store_x_engine;
    wire [2*LANES-1:0]   store_x_slot;
    wire [5*LANES-1:0]   store_x_column;
    wire [LANES-1:0]     store_x_pivot;

    solver_sched #(
        .ENGINES (ENGINES)
    ) u_sched (
        .clk            (gclk),
        .clear          (clear),
        .run            (state_q == RUN),
        .row_valid      (row_valid),
        .row_last       (row_last),
        .row_take       (row_take),
        .done           (sched_done),
        .param_issue    (param_issue),
        .param_slot     (param_slot),
        .param_first    (param_first),
        .param_parity   (param_parity),
        .param_bank     (param_bank),
        .param_addr     (param_addr),
        .reserve_valid  (reserve_valid),
        .reserve_slot   (reserve_slot),
        .diag_slot      (diag_slot),
        .diag_bank      (diag_bank),
        .diag_addr      (diag_addr),
        .cs_write       (cs_write),
        .cs_slot        (cs_slot),
        .cs_parity      (cs_parity),
        .issue          (issue),
        .issue_bank     (issue_bank),
        .issue_addr     (issue_addr),
        .load           (load),
        .load_engine    (load_engine),
        .load_bank      (load_bank),
        .load_slot      (load_slot),
        .load_column    (load_column),
        .load_first     (load_first),
        .load_parity    (load_parity),
        .store_r        (store_r),
        .store_r_engine (store_r_engine),
        .store_r_bank   (store_r_bank),
        .store_r_addr   (store_r_addr),
        .store_x        (store_x),
        .store_x_engine (store_x_engine),
        .store_x_slot   (store_x_slot),
        .store_x_column (store_x_column),
        .store_x_pivot  (store_x_pivot)
    );

    // ------------------------------------------------------------------------
    // R banks
    // ------------------------------------------------------------------------
    reg  [5:0]  bank_rd_en_q;
    reg  [6:0]  bank_rd_addr_q [0:5];
    reg  [5:0]  bank_wr_en_q;
    reg  [6:0]  bank_wr_addr_q [0:5];
    reg  [39:0] bank_wr_data_q [0:5];
    wire [63:0] bank_rd_data   [0:7];

    // Bank selects have three bits; codes 6 and 7 read as zero
    assign bank_rd_data[6] = 64'd0;
    assign bank_rd_data[7] = 64'd0;

    sram_128x64 u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en_q[0]),
        .rd_addr (bank_rd_addr_q[0]),
        .rd_data (bank_rd_data[0]),
        .wr_en   (bank_wr_en_q[0]),
        .wr_addr (bank_wr_addr_q[0]),
        .wr_data ({24'd0, bank_wr_data_q[0]})
    );

    sram_128x64 u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en_q[1]),
        .rd_addr (bank_rd_addr_q[1]),
        .rd_data (bank_rd_data[1]),
        .wr_en   (bank_wr_en_q[1]),
        .wr_addr (bank_wr_addr_q[1]),
        .wr_data ({24'd0, bank_wr_data_q[1]})
    );

    sram_128x64 u_bank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en_q[2]),
        .rd_addr (bank_rd_addr_q[2]),
        .rd_data (bank_rd_data[2]),
        .wr_en   (bank_wr_en_q[2]),
        .wr_addr (bank_wr_addr_q[2]),
        .wr_data ({24'd0, bank_wr_data_q[2]})
    );

    sram_128x64 u_bank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en_q[3]),
        .rd_addr (bank_rd_addr_q[3]),
        .rd_data (bank_rd_data[3]),
        .wr_en   (bank_wr_en_q[3]),
        .wr_addr (bank_wr_addr_q[3]),
        .wr_data ({24'd0, bank_wr_data_q[3]})
    );

    sram_128x64 u_bank4 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en_q[4]),
        .rd_addr (bank_rd_addr_q[4]),
        .rd_data (bank_rd_data[4]),
        .wr_en   (bank_wr_en_q[4]),
        .wr_addr (bank_wr_addr_q[4]),
        .wr_data ({24'd0, bank_wr_data_q[4]})
    );

    sram_128x64 u_bank5 (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (bank_rd_en_q[5]),
        .rd_addr (bank_rd_addr_q[5]),
        .rd_data (bank_rd_data[5]),
        .wr_en   (bank_wr_en_q[5]),
        .wr_addr (bank_wr_addr_q[5]),
        .wr_data ({24'd0, bank_wr_data_q[5]})
    );

    // ------------------------------------------------------------------------
    // Back-substitution read request
    // ------------------------------------------------------------------------
    // The request is registered before the address is formed: r_rd_valid
    // follows r_rd_en after four cycles.
    reg        request_band_q;
    reg  [4:0] request_row_q;
    reg  [4:0] request_col_q;
    wire [2:0] read_bank;
    wire [5:0] read_offset;
    reg  [2:0] read1_bank_q;
    reg  [2:0] read2_bank_q;

    r_address u_read_address (
        .row    (request_row_q),
        .column (request_col_q),
        .bank   (read_bank),
        .offset (read_offset)
    );

    always @(posedge gclk) begin
        if (rst_q) begin
            request_q <= 1'b0;
            read1_q   <= 1'b0;
            read2_q   <= 1'b0;
            read3_q   <= 1'b0;
        end else begin
            request_q <= r_rd_en;
            read1_q   <= request_q;
            read2_q   <= read1_q;
            read3_q   <= read2_q;
        end
        request_band_q <= r_rd_band;
        request_row_q  <= r_rd_row;
        request_col_q  <= r_rd_col;
        read1_bank_q   <= read_bank;
        read2_bank_q   <= read1_bank_q;
    end

    // ------------------------------------------------------------------------
    // Bank read ports
    // ------------------------------------------------------------------------
    // Lanes, the parameter unit and the read request never share a bank in
    // one cycle; the scheduler keeps them apart, and reads only come after
    // done.
    integer read_port;
    integer read_lane;

    always @(posedge gclk) begin
        for (read_port = 0; read_port < 6; read_port = read_port + 1) begin
            if (clear) begin
                bank_rd_en_q[read_port] <= 1'b0;
            end else begin
                bank_rd_en_q[read_port] <= 1'b0;
                if (request_q && read_bank == read_port) begin
                    bank_rd_en_q[read_port]   <= 1'b1;
                    bank_rd_addr_q[read_port] <= {request_band_q, read_offset};
                end
                if (param_issue && param_bank == read_port) begin
                    bank_rd_en_q[read_port]   <= 1'b1;
                    bank_rd_addr_q[read_port] <= param_addr;
                end
                for (read_lane = 0; read_lane < LANES; read_lane = read_lane + 1) begin
                    if (issue[read_lane] && issue_bank[3*read_lane +: 3] == read_port) begin
                        bank_rd_en_q[read_port]   <= 1'b1;
                        bank_rd_addr_q[read_port] <= issue_addr[7*read_lane +: 7];
                    end
                end
            end
        end
    end

    // Read data: lane 0's select also serves the read request
    reg [39:0] lane_r [0:LANES-1];
    reg [2:0]  lane_r_bank;
    integer    data_lane;

    always @(*) begin
        for (data_lane = 0; data_lane < LANES; data_lane = data_lane + 1) begin
            lane_r_bank = load_bank[3*data_lane +: 3];
            if (data_lane == 0 && !load[0]) begin
                lane_r_bank = read2_bank_q;
            end
            lane_r[data_lane] = bank_rd_data[lane_r_bank][39:0];
        end
    end

    // The diagonal is real and non-negative, so bits 18:0 hold it
    reg [2:0] param1_bank_q;
    reg [2:0] param2_bank_q;

    always @(posedge gclk) begin
        param1_bank_q <= param_bank;
        param2_bank_q <= param1_bank_q;
    end

    wire [18:0] diag = bank_rd_data[param2_bank_q][18:0];

    // Read request output
    reg [19:0] r_rd_i_q;
    reg [19:0] r_rd_q_q;

    always @(posedge gclk) begin
        if (read2_q) begin
            r_rd_i_q <= lane_r[0][19:0];
            r_rd_q_q <= lane_r[0][39:20];
        end
    end

    assign r_rd_valid = read3_q;
    assign r_rd_i     = r_rd_i_q;
    assign r_rd_q     = r_rd_q_q;

    // ------------------------------------------------------------------------
    // Parameter unit
    // ------------------------------------------------------------------------
    wire [1:0]            pivot_slot_a;
    wire                  pivot_first_a;
    wire [39:0]           pivot_data_a;
    wire [1:0]            pivot_slot_b;
    wire                  pivot_first_b;
    wire [39:0]           pivot_data_b;
    wire [18*LANES-1:0]   lane_c;
    wire [19*LANES-1:0]   lane_s_i;
    wire [19*LANES-1:0]   lane_s_q;
    wire                  param_sat;

    param_unit #(
        .LANES (LANES)
    ) u_param (
        .clk           (gclk),
        .gate_clk      (clk),
        .scan_en       (scan_en),
        .clear         (clear),
        .issue         (param_issue),
        .issue_slot    (param_slot),
        .issue_first   (param_first),
        .issue_parity  (param_parity),
        .diag          (diag),
        .pivot_slot_a  (pivot_slot_a),
        .pivot_first_a (pivot_first_a),
        .pivot_data_a  (pivot_data_a),
        .pivot_slot_b  (pivot_slot_b),
        .pivot_first_b (pivot_first_b),
        .pivot_data_b  (pivot_data_b),
        .reserve_valid (reserve_valid),
        .reserve_slot  (reserve_slot),
        .diag_write    (diag_write),
        .diag_slot     (diag_slot),
        .diag_value    (diag_value),
        .cs_write      (cs_write),
        .cs_slot       (cs_slot),
        .cs_parity     (cs_parity),
        .read_slot     (load_slot),
        .read_parity   (load_parity),
        .read_c        (lane_c),
        .read_s_i      (lane_s_i),
        .read_s_q      (lane_s_q),
        .sat_event     (param_sat)
    );

    // ------------------------------------------------------------------------
    // Row store
    // ------------------------------------------------------------------------
    wire [40*LANES-1:0] lane_x;
    reg  [40*LANES-1:0] x_write_data;

    row_store #(
        .LANES (LANES)
    ) u_rows (
        .clk           (clk),
        .scan_en       (scan_en),
        .row_a         (row_a),
        .row_b         (row_b),
        .read_slot     (load_slot),
        .read_column   (load_column),
        .read_first    (load_first),
        .read_data     (lane_x),
        .pivot_slot_a  (pivot_slot_a),
        .pivot_first_a (pivot_first_a),
        .pivot_data_a  (pivot_data_a),
        .pivot_slot_b  (pivot_slot_b),
        .pivot_first_b (pivot_first_b),
        .pivot_data_b  (pivot_data_b),
        .write_enable  (store_x),
        .write_slot    (store_x_slot),
        .write_column  (store_x_column),
        .write_pivot   (store_x_pivot),
        .write_data    (x_write_data)
    );

    // ------------------------------------------------------------------------
    // Rotation engines
    // ------------------------------------------------------------------------
    // Engines 0 and 1 take lane 0 in alternate cycles, engine 2 takes lane 1.
    // Each result is limited to 20 bits inside the engine.
    wire [20*ENGINES-1:0] engine_i;
    wire [20*ENGINES-1:0] engine_q;
    wire [ENGINES-1:0]    engine_limited;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine
            localparam L    = e / 2;
            localparam UNIT = e % 2;

            rotation_engine u_engine (
                .clk      (gclk),
                .load     (load[L] & (load_engine[L] == (UNIT == 1))),
                .r_i      (lane_r[L][19:0]),
                .r_q      (lane_r[L][39:20]),
                .x_i      (lane_x[40*L +: 20]),
                .x_q      (lane_x[40*L + 20 +: 20]),
                .c        (lane_c[18*L +: 18]),
                .s_i      (lane_s_i[19*L +: 19]),
                .s_q      (lane_s_q[19*L +: 19]),
                .result_i (engine_i[20*e +: 20]),
                .result_q (engine_q[20*e +: 20]),
                .limited  (engine_limited[e])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane results
    // ------------------------------------------------------------------------
    // R' leaves an engine in lane stage 5 and x' in stage 6
    reg [40*LANES-1:0] r_write_data;
    reg                lane_sat;
    integer            r_engine;
    integer            x_engine;
    integer            result_lane;

    always @(*) begin
        lane_sat = 1'b0;
        for (result_lane = 0; result_lane < LANES; result_lane = result_lane + 1) begin
            r_engine = 2 * result_lane + store_r_engine[result_lane];
            x_engine = 2 * result_lane + store_x_engine[result_lane];
            r_write_data[40*result_lane +: 40] = {engine_q[20*r_engine +: 20], engine_i[20*r_engine +: 20]};
            x_write_data[40*result_lane +: 40] = {engine_q[20*x_engine +: 20], engine_i[20*x_engine +: 20]};
            if (store_r[result_lane] && engine_limited[r_engine]) begin
                lane_sat = 1'b1;
            end
            if (store_x[result_lane] && engine_limited[x_engine]) begin
                lane_sat = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank write ports
    // ------------------------------------------------------------------------
    // R' of a lane and r' of the parameter unit never meet on a bank: the
    // scheduler reserves the write port for r'.
    integer write_port;
    integer write_lane;

    always @(posedge gclk) begin
        for (write_port = 0; write_port < 6; write_port = write_port + 1) begin
            if (clear) begin
                bank_wr_en_q[write_port] <= 1'b0;
            end else if (state_q == CLEAR) begin
                bank_wr_en_q[write_port]   <= 1'b1;
                bank_wr_addr_q[write_port] <= clear_count_q;
                bank_wr_data_q[write_port] <= 40'd0;
            end else begin
                bank_wr_en_q[write_port] <= 1'b0;
                if (diag_write && diag_bank == write_port) begin
                    bank_wr_en_q[write_port]   <= 1'b1;
                    bank_wr_addr_q[write_port] <= diag_addr;
                    bank_wr_data_q[write_port] <= {20'd0, diag_value};
                end
                for (write_lane = 0; write_lane < LANES; write_lane = write_lane + 1) begin
                    if (store_r[write_lane] && store_r_bank[3*write_lane +: 3] == write_port) begin
                        bank_wr_en_q[write_port]   <= 1'b1;
                        bank_wr_addr_q[write_port] <= store_r_addr[7*write_lane +: 7];
                        bank_wr_data_q[write_port] <= r_write_data[40*write_lane +: 40];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Saturation, sticky from start
    // ------------------------------------------------------------------------
    reg sat_q;

    always @(posedge gclk) begin
        if (rst_q | start) begin
            sat_q <= 1'b0;
        end else if (param_sat | lane_sat) begin
            sat_q <= 1'b1;
        end
    end

    assign sat = sat_q;

endmodule
