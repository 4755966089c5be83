// ============================================================================
// reset_x_tb.sv : outputs known after reset, from an unknown start
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_NS   = 1.0;
    localparam real LANE_NS   = 2.0345;
    localparam real RING_NS   = 10.0;
    localparam real RESET_NS  = 40.0;
    localparam real SETTLE_NS = 100.0;

    localparam logic [7:0]  ADDR_ID     = 8'h00;
    localparam logic [7:0]  ADDR_STATUS = 8'h02;
    localparam logic [15:0] ID_VALUE    = 16'h5D01;
    localparam logic [15:0] STATUS_IDLE = 16'h0000;

    int failures = 0;

    function automatic string pad(input string text, input int width);
        while (text.len() < width) text = {text, " "};
        return text;
    endfunction

    function automatic void fail(input string message);
        failures++;
        $display("  FAIL %s", message);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic core_clk = 1'b0;
    logic orxa_clk = 1'b0;
    logic orxb_clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(CORE_NS / 2.0) core_clk = !core_clk;

    initial begin
        #0.3;
        forever #(LANE_NS / 2.0) orxa_clk = !orxa_clk;
    end

    initial begin
        #1.1;
        forever #(LANE_NS / 2.0) orxb_clk = !orxb_clk;
    end

    initial begin
        #2.35;
        forever #(RING_NS / 2.0) ring_clk = !ring_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic        core_rst_n    = 1'b0;
    logic        orxa_rst_n    = 1'b0;
    logic        orxb_rst_n    = 1'b0;
    logic        ring_rst_n    = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_in_data  = 16'h0000;

    wire        coef_valid, coef_last, ring_out_valid;
    wire [5:0]  coef_index;
    wire [19:0] coef_i, coef_q;
    wire [15:0] ring_out_data;
    wire [11:0] scan_out;

    similaun_dpd dut (
        .orxa_clk       (orxa_clk),
        .orxa_rst_n     (orxa_rst_n),
        .orxa_i         (16'h0000),
        .orxa_q         (16'h0000),
        .orxa_valid     (1'b0),
        .orxb_clk       (orxb_clk),
        .orxb_rst_n     (orxb_rst_n),
        .orxb_i         (16'h0000),
        .orxb_q         (16'h0000),
        .orxb_valid     (1'b0),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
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
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (12'h000),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output watch
    // ------------------------------------------------------------------------
    // Once the first reset is over, every output is sampled at each falling
    // core edge, through the single resets too
    localparam int PORTS = 8;

    string port_name [PORTS] = '{"coef_valid", "coef_last", "coef_index", "ring_out_valid",
                                 "coef_i", "coef_q", "ring_out_data", "scan_out"};
    bit    control   [PORTS] = '{1, 1, 1, 1, 0, 0, 0, 0};
    int    unknown   [PORTS];
    real   first_x   [PORTS];
    logic [19:0] x_seen [PORTS] = '{default: 20'h00000};
    bit    watching  = 1'b0;
    int    samples   = 0;

    function automatic logic [19:0] value_of(input int port);
        case (port)
            0: return 20'(coef_valid);
            1: return 20'(coef_last);
            2: return 20'(coef_index);
            3: return 20'(ring_out_valid);
            4: return coef_i;
            5: return coef_q;
            6: return 20'(ring_out_data);
            default: return 20'(scan_out);
        endcase
    endfunction

    function automatic logic [19:0] x_bits(input int port);
        logic [19:0] value, bits;
        value = value_of(port);
        for (int index = 0; index < 20; index++) bits[index] = $isunknown(value[index]);
        return bits;
    endfunction

    function automatic bit has_x(input int port);
        return x_bits(port) != 0;
    endfunction

    always @(negedge core_clk) begin
        if (watching) begin
            samples++;
            for (int port = 0; port < PORTS; port++) begin
                if (has_x(port)) begin
                    if (unknown[port] == 0) first_x[port] = $realtime;
                    unknown[port]++;
                    x_seen[port] |= x_bits(port);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------
    // A read frame goes in on two falling ring edges, and its two words
    // come back three ring cycles later
    task automatic ring_read(input logic [7:0] addr, output logic [15:0] header, output logic [15:0] data,
                             output bit answered);
        int waited;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {8'h00, addr};
        @(negedge ring_clk);
        ring_in_data  = 16'h0000;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        answered = 1'b0;
        header   = 'x;
        data     = 'x;
        for (waited = 0; waited < 8; waited++) begin
            if (ring_out_valid === 1'b1) begin
                header = ring_out_data;
                @(negedge ring_clk);
                data     = ring_out_data;
                answered = ring_out_valid === 1'b1;
                break;
            end
            @(negedge ring_clk);
        end
    endtask

    task automatic check_registers(input string phase, input bit status_known);
        logic [15:0] header, data;
        bit          answered;

        ring_read(ADDR_ID, header, data, answered);
        if (!answered) fail($sformatf("%s: no answer to the ID read", phase));
        else if (header !== {8'h80, ADDR_ID} || data !== ID_VALUE)
            fail($sformatf("%s: ID read answered %h %h, expected %h %h", phase, header, data, {8'h80, ADDR_ID}, ID_VALUE));

        ring_read(ADDR_STATUS, header, data, answered);
        if (!answered) fail($sformatf("%s: no answer to the STATUS read", phase));
        else if ($isunknown(header) || $isunknown(data))
            fail($sformatf("%s: STATUS read answered %h %h", phase, header, data));
        else if (header !== {8'h80, ADDR_STATUS})
            fail($sformatf("%s: STATUS read header %h, expected %h", phase, header, {8'h80, ADDR_STATUS}));
        else if (status_known && data !== STATUS_IDLE)
            fail($sformatf("%s: STATUS %h, expected its reset value %h", phase, data, STATUS_IDLE));
        $display("%s STATUS %h", pad(phase, 14), data);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic hold_reset(input bit core, input bit lane_a, input bit lane_b, input bit ring);
        if (core)   core_rst_n = 1'b0;
        if (lane_a) orxa_rst_n = 1'b0;
        if (lane_b) orxb_rst_n = 1'b0;
        if (ring)   ring_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
        orxa_rst_n = 1'b1;
        orxb_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(SETTLE_NS);
    endtask

    initial begin : sequence_of_resets
        int control_x, other_x, start_x;

        $display("reset check: every reset held %.0f ns from an unknown start, then each alone", RESET_NS);

        // Before the first clock edge the start must be unknown, or the
        // check proves nothing
        #0.2;
        start_x = 0;
        for (int port = 0; port < PORTS; port++) if (control[port] && has_x(port)) start_x++;
        $display("%0d of 4 control outputs unknown at the start", start_x);
        if (start_x == 0) fail("the design did not start unknown");
        #(RESET_NS - 0.2);
        core_rst_n = 1'b1;
        orxa_rst_n = 1'b1;
        orxb_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(SETTLE_NS);
        watching = 1'b1;
        check_registers("all resets", 1'b1);

        hold_reset(1'b1, 1'b0, 1'b0, 1'b0);
        check_registers("core_rst_n", 1'b0);
        hold_reset(1'b0, 1'b1, 1'b0, 1'b0);
        check_registers("orxa_rst_n", 1'b0);
        hold_reset(1'b0, 1'b0, 1'b1, 1'b0);
        check_registers("orxb_rst_n", 1'b0);
        hold_reset(1'b0, 1'b0, 1'b0, 1'b1);
        check_registers("ring_rst_n", 1'b1);

        #(2 * RING_NS);
        watching = 1'b0;

        control_x = 0;
        other_x   = 0;
        for (int port = 0; port < PORTS; port++) begin
            $display("%s %s %6d samples  %6d unknown%s", pad(port_name[port], 14),
                     pad(control[port] ? "control" : "data", 7),
                     samples, unknown[port],
                     unknown[port] ? $sformatf(", first at %.3f ns, bits %h", first_x[port], x_seen[port]) : "");
            if (unknown[port] && control[port]) control_x++;
            if (unknown[port] && !control[port]) other_x++;
        end
        if (control_x) fail($sformatf("%0d control outputs were unknown after reset", control_x));
        if (other_x) fail($sformatf("%0d other outputs were unknown after reset", other_x));
        if (samples == 0) fail("no output was sampled");

        if (failures) $error("RESET X FAIL: %0d failures", failures);
        else          $display("RESET X PASS: %0d samples of %0d outputs", samples, PORTS);
        $finish;
    end

endmodule
