// ============================================================================
// solver_sched.v : rows in flight and greedy dispatch of the solver
// ============================================================================
module solver_sched #(
    parameter ENGINES = 2,
    parameter LANES   = (ENGINES + 1) / 2
) (
    input  wire                 clk,
    input  wire                 clear,
    input  wire                 run,

    // row pairs
    input  wire                 row_valid,
    input  wire                 row_last,
    output wire                 row_take,
    output wire                 done,

    // parameter unit
    output reg                  param_issue,
    output reg  [1:0]           param_slot,
    output wire                 param_first,
    output wire                 param_parity,
    output wire [2:0]           param_bank,
    output wire [6:0]           param_addr,
    input  wire                 reserve_valid,
    input  wire [1:0]           reserve_slot,
    input  wire [1:0]           diag_slot,
    output wire [2:0]           diag_bank,
    output wire [6:0]           diag_addr,
    input  wire                 cs_write,
    input  wire [1:0]           cs_slot,
    input  wire                 cs_parity,

    // lane dispatch: R read address
    output reg  [LANES-1:0]     issue,
    output wire [3*LANES-1:0]   issue_bank,
    output wire [7*LANES-1:0]   issue_addr,

    // lane stage 2: operands to an engine
    output wire [LANES-1:0]     load,
    output wire [LANES-1:0]     load_engine,
    output wire [3*LANES-1:0]   load_bank,
    output wire [2*LANES-1:0]   load_slot,
    output wire [5*LANES-1:0]   load_column,
    output wire [LANES-1:0]     load_first,
    output wire [LANES-1:0]     load_parity,

    // lane stage 5: R' to its bank
    output wire [LANES-1:0]     store_r,
    output wire [LANES-1:0]     store_r_engine,
    output wire [3*LANES-1:0]   store_r_bank,
    output wire [7*LANES-1:0]   store_r_addr,

    // lane stage 6: x' to the row store
    output wire [LANES-1:0]     store_x,
    output wire [LANES-1:0]     store_x_engine,
    output wire [2*LANES-1:0]   store_x_slot,
    output wire [5*LANES-1:0]   store_x_column,
    output wire [LANES-1:0]     store_x_pivot
);

    // Slot s holds a row of band s[1]; a row pair occupies slots {0, i} and
    // {1, i}, and pairs alternate between i = 0 and i = 1.

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------
    reg  [3:0] busy_q;
    reg  [3:0] follow_q;
    reg  [3:0] pivot_ready_q;
    reg  [4:0] param_step_q   [0:3];
    reg  [2:0] param_bank_q   [0:3];
    reg  [5:0] param_offset_q [0:3];
    reg  [4:0] issue_step_q   [0:3];
    reg  [4:0] issue_column_q [0:3];
    reg  [2:0] issue_bank_q   [0:3];
    reg  [5:0] issue_offset_q [0:3];
    reg  [4:0] avail_q        [0:3];
    reg  [4:0] rows_done_q    [0:3];
    reg  [1:0] cs_valid_q     [0:3];

    reg        newest_q;
    reg        pair_present_q;
    reg        take_q;
    reg        last_q;
    reg        done_q;
    reg        phase_q;

    // ------------------------------------------------------------------------
    // Lane pipeline tags
    // ------------------------------------------------------------------------
    // tag = {engine, slot, step, column, bank, addr}
    localparam TAG = 23;
    localparam LANE_STAGES = 6;

    reg [LANES-1:0] valid_q [1:LANE_STAGES];
    reg [TAG-1:0]   tag_q   [1:LANE_STAGES][0:LANES-1];

    // ------------------------------------------------------------------------
    // Next addresses per slot
    // ------------------------------------------------------------------------
    wire [4:0] next_step   [0:3];
    wire [4:0] next_column [0:3];
    wire [2:0] next_bank   [0:3];
    wire [5:0] next_offset [0:3];
    wire [2:0] step_bank   [0:3];
    wire [5:0] step_offset [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : slot_address
            assign next_step[g]   = (issue_column_q[g] == 5'd24) ? issue_step_q[g] + 5'd1
                                                                 : issue_step_q[g];
            assign next_column[g] = (issue_column_q[g] == 5'd24) ? issue_step_q[g] + 5'd2
                                                                 : issue_column_q[g] + 5'd1;

            r_address u_next (
                .row    (next_step[g]),
                .column (next_column[g]),
                .bank   (next_bank[g]),
                .offset (next_offset[g])
            );

            r_address u_diag (
                .row    (param_step_q[g]),
                .column (param_step_q[g]),
                .bank   (step_bank[g]),
                .offset (step_offset[g])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Priority: the older pair first, band A before band B
    // ------------------------------------------------------------------------
    wire [1:0] order [0:3];

    assign order[0] = {1'b0, ~newest_q};
    assign order[1] = {1'b1, ~newest_q};
    assign order[2] = {1'b0, newest_q};
    assign order[3] = {1'b1, newest_q};

    // ------------------------------------------------------------------------
    // Parameter dispatch
    // ------------------------------------------------------------------------
    // Step k waits for x[k] and for the previous row of the band to have
    // written R row k, which also holds every entry that the updates read.
    reg [3:0] param_ready;
    integer   slot;
    integer   rank;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            param_ready[slot] = busy_q[slot] & pivot_ready_q[slot]
                              & (~follow_q[slot] | (rows_done_q[slot ^ 1] > param_step_q[slot]));
        end
        param_issue = 1'b0;
        param_slot  = 2'd0;
        for (rank = 3; rank >= 0; rank = rank - 1) begin
            if (param_ready[order[rank]]) begin
                param_issue = 1'b1;
                param_slot  = order[rank];
            end
        end
    end

    assign param_first  = (param_step_q[param_slot] == 5'd0);
    assign param_parity = param_step_q[param_slot][0];
    assign param_bank   = param_bank_q[param_slot];
    assign param_addr   = {param_slot[1], param_offset_q[param_slot]};
    assign diag_bank    = param_bank_q[diag_slot];
    assign diag_addr    = {diag_slot[1], param_offset_q[diag_slot]};

    // ------------------------------------------------------------------------
    // Lane dispatch
    // ------------------------------------------------------------------------
    // A lane skips the bank that the parameter unit reads in this cycle and
    // the bank whose write port the r' of the operation in stage 6 takes
    // when this update writes back. The lanes of three engines take distinct
    // slots and banks.
    wire [2:0] reserved_bank = param_bank_q[reserve_slot];

    reg [3:0] lane_ready [0:LANES-1];
    reg [1:0] lane_slot  [0:LANES-1];
    reg [3:0] granted;
    integer   lane;
    integer   other;

    always @(*) begin
        granted = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                lane_ready[lane][slot] = busy_q[slot]
                    & cs_valid_q[slot][issue_step_q[slot][0]]
                    & ((issue_step_q[slot] == 5'd0) | (avail_q[slot] != 5'd0))
                    & ~(param_issue & (issue_bank_q[slot] == param_bank))
                    & ~(reserve_valid & (issue_bank_q[slot] == reserved_bank))
                    & ~granted[slot];
                for (other = 0; other < lane; other = other + 1) begin
                    if (issue[other] && issue_bank_q[lane_slot[other]] == issue_bank_q[slot]) begin
                        lane_ready[lane][slot] = 1'b0;
                    end
                end
            end
            issue[lane]     = 1'b0;
            lane_slot[lane] = 2'd0;
            if ((lane == 0 && ENGINES != 1) || !phase_q) begin
                for (rank = 3; rank >= 0; rank = rank - 1) begin
                    if (lane_ready[lane][order[rank]]) begin
                        issue[lane]     = 1'b1;
                        lane_slot[lane] = order[rank];
                    end
                end
            end
            if (issue[lane]) begin
                granted[lane_slot[lane]] = 1'b1;
            end
        end
    end

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane_port
            assign issue_bank[3*l +: 3] = issue_bank_q[lane_slot[l]];
            assign issue_addr[7*l +: 7] = {lane_slot[l][1], issue_offset_q[lane_slot[l]]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane pipeline
    // ------------------------------------------------------------------------
    // Lane 0 alternates between engines 0 and 1; lane 1 feeds engine 2
    wire engine = (ENGINES != 1) & phase_q;

    integer stage;
    integer tag_lane;

    always @(posedge clk) begin
        if (clear) begin
            for (stage = 1; stage <= LANE_STAGES; stage = stage + 1) begin
                valid_q[stage] <= {LANES{1'b0}};
            end
        end else begin
            valid_q[1] <= issue;
            for (stage = 2; stage <= LANE_STAGES; stage = stage + 1) begin
                valid_q[stage] <= valid_q[stage-1];
            end
        end
        for (tag_lane = 0; tag_lane < LANES; tag_lane = tag_lane + 1) begin
            tag_q[1][tag_lane] <= {(tag_lane == 0) & engine, lane_slot[tag_lane], issue_step_q[lane_slot[tag_lane]],
                               issue_column_q[lane_slot[tag_lane]], issue_bank_q[lane_slot[tag_lane]],
                               lane_slot[tag_lane][1], issue_offset_q[lane_slot[tag_lane]]};
            for (stage = 2; stage <= LANE_STAGES; stage = stage + 1) begin
                tag_q[stage][tag_lane] <= tag_q[stage-1][tag_lane];
            end
        end
    end

    // Tag fields
    localparam ENGINE = 22;
    localparam SLOT   = 20;
    localparam STEP   = 15;
    localparam COLUMN = 10;
    localparam BANK   = 7;
    localparam ADDR   = 0;

    // The last update of a row, (23, 24), also writes the slot's pivot. The
    // next row of the slot reads its first pivot from the input.
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane_stage
            assign load[l]                  = valid_q[2][l];
            assign load_engine[l]           = tag_q[2][l][ENGINE];
            assign load_bank[3*l +: 3]      = tag_q[2][l][BANK +: 3];
            assign load_slot[2*l +: 2]      = tag_q[2][l][SLOT +: 2];
            assign load_column[5*l +: 5]    = tag_q[2][l][COLUMN +: 5];
            assign load_first[l]            = (tag_q[2][l][STEP +: 5] == 5'd0);
            assign load_parity[l]           = tag_q[2][l][STEP];

            assign store_r[l]               = valid_q[5][l];
            assign store_r_engine[l]        = tag_q[5][l][ENGINE];
            assign store_r_bank[3*l +: 3]   = tag_q[5][l][BANK +: 3];
            assign store_r_addr[7*l +: 7]   = tag_q[5][l][ADDR +: 7];

            assign store_x[l]               = valid_q[6][l];
            assign store_x_engine[l]        = tag_q[6][l][ENGINE];
            assign store_x_slot[2*l +: 2]   = tag_q[6][l][SLOT +: 2];
            assign store_x_column[5*l +: 5] = tag_q[6][l][COLUMN +: 5];
            assign store_x_pivot[l]         = (tag_q[6][l][COLUMN +: 5] == tag_q[6][l][STEP +: 5] + 5'd1);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Completions seen by the dispatch
    // ------------------------------------------------------------------------
    // x' can be read by a dispatch five cycles after its own (stage 4 here),
    // and a finished R row by a parameter dispatch six cycles after (stage 5).
    reg [3:0] pivot_done;
    reg [3:0] entry_done;
    reg [3:0] row_done;
    reg [3:0] finishing;
    reg [1:0] slot4;
    reg [4:0] step4;
    reg [4:0] column4;
    reg [1:0] slot5;
    reg [4:0] column5;
    integer   done_lane;
    integer   done_slot;

    always @(*) begin
        pivot_done = 4'd0;
        entry_done = 4'd0;
        row_done   = 4'd0;
        for (done_lane = 0; done_lane < LANES; done_lane = done_lane + 1) begin
            slot4   = tag_q[4][done_lane][SLOT +: 2];
            step4   = tag_q[4][done_lane][STEP +: 5];
            column4 = tag_q[4][done_lane][COLUMN +: 5];
            slot5   = tag_q[5][done_lane][SLOT +: 2];
            column5 = tag_q[5][done_lane][COLUMN +: 5];
            if (valid_q[4][done_lane]) begin
                if (column4 == step4 + 5'd1) begin
                    pivot_done[slot4] = (column4 != 5'd24);
                end else begin
                    entry_done[slot4] = 1'b1;
                end
            end
            if (valid_q[5][done_lane] && column5 == 5'd24) begin
                row_done[slot5] = 1'b1;
            end
        end
        for (done_slot = 0; done_slot < 4; done_slot = done_slot + 1) begin
            finishing[done_slot] = row_done[done_slot] & (rows_done_q[done_slot] == 5'd23);
        end
    end

    // ------------------------------------------------------------------------
    // Row pairs in and out
    // ------------------------------------------------------------------------
    wire [1:0] enter_a = {1'b0, ~newest_q};
    wire [1:0] enter_b = {1'b1, ~newest_q};
    wire       enter   = run & row_valid & ~pair_present_q & ~take_q
                       & ~busy_q[enter_a] & ~busy_q[enter_b];
    wire       leave   = pair_present_q & ~take_q
                       & (issue_step_q[{1'b0, newest_q}] != 5'd0)
                       & (issue_step_q[{1'b1, newest_q}] != 5'd0);
    wire       finish  = last_q & ~pair_present_q & (busy_q == 4'd0);

    always @(posedge clk) begin
        if (clear) begin
            newest_q       <= 1'b1;
            pair_present_q <= 1'b0;
            take_q         <= 1'b0;
            last_q         <= 1'b0;
            done_q         <= 1'b0;
            phase_q        <= 1'b0;
        end else begin
            phase_q <= ~phase_q;
            take_q  <= leave;
            done_q  <= finish;
            if (enter) begin
                newest_q       <= ~newest_q;
                pair_present_q <= 1'b1;
                last_q         <= row_last;
            end else if (take_q) begin
                pair_present_q <= 1'b0;
            end else if (finish) begin
                last_q <= 1'b0;
            end
        end
    end

    assign row_take = take_q;
    assign done     = done_q;

    // ------------------------------------------------------------------------
    // Slot updates
    // ------------------------------------------------------------------------
    // An update of step 1 or later takes an entry that an update of the
    // step before left in the row store
    wire [3:0] pop;

    generate
        for (g = 0; g < 4; g = g + 1) begin : slot_pop
            assign pop[g] = granted[g] & (issue_step_q[g] != 5'd0);
        end
    endgenerate

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (clear) begin
                busy_q[index] <= 1'b0;
            end else if (enter && index[0] != newest_q) begin
                busy_q[index]         <= 1'b1;
                follow_q[index]       <= busy_q[index ^ 1] & ~finishing[index ^ 1];
                pivot_ready_q[index]  <= 1'b1;
                param_step_q[index]   <= 5'd0;
                param_bank_q[index]   <= 3'd0;
                param_offset_q[index] <= 6'd0;
                issue_step_q[index]   <= 5'd0;
                issue_column_q[index] <= 5'd1;
                issue_bank_q[index]   <= 3'd1;
                issue_offset_q[index] <= 6'd0;
                avail_q[index]        <= 5'd0;
                rows_done_q[index]    <= 5'd0;
                cs_valid_q[index]     <= 2'b00;
            end else begin
                if (finishing[index]) begin
                    busy_q[index] <= 1'b0;
                end
                if (finishing[index ^ 1]) begin
                    follow_q[index] <= 1'b0;
                end

                // parameter unit
                if (param_issue && param_slot == index[1:0]) begin
                    pivot_ready_q[index] <= 1'b0;
                    param_step_q[index]  <= param_step_q[index] + 5'd1;
                end else if (pivot_done[index]) begin
                    pivot_ready_q[index] <= 1'b1;
                end
                if (cs_write && cs_slot == index[1:0]) begin
                    param_bank_q[index]          <= step_bank[index];
                    param_offset_q[index]        <= step_offset[index];
                    cs_valid_q[index][cs_parity] <= 1'b1;
                end

                // updates
                if (granted[index]) begin
                    issue_step_q[index]   <= next_step[index];
                    issue_column_q[index] <= next_column[index];
                    issue_bank_q[index]   <= next_bank[index];
                    issue_offset_q[index] <= next_offset[index];
                    if (issue_column_q[index] == 5'd24) begin
                        cs_valid_q[index][issue_step_q[index][0]] <= 1'b0;
                    end
                end
                if (pop[index] && !entry_done[index]) begin
                    avail_q[index] <= avail_q[index] - 5'd1;
                end else if (!pop[index] && entry_done[index]) begin
                    avail_q[index] <= avail_q[index] + 5'd1;
                end
                if (row_done[index]) begin
                    rows_done_q[index] <= rows_done_q[index] + 5'd1;
                end
            end
        end
    end

endmodule
