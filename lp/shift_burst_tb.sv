// ============================================================================
// shift_burst_tb.sv : scan_en burst between a capture and its solve
// ============================================================================
`timescale 1ns/1ps

// The locked bench runs unchanged inside this top, and scan_en goes high for
// a burst of core cycles in the first run of the test, after its capture and
// before its solve. The bench then judges the run as always.
//
// Window, for the workload run at 1.0 ns: the bench drives the last sample
// that the capture stores (its capture_sent), the capture ends nine cycles
// later, and the basis generator reads sample set 0 from the four 256x128
// SRAMs four cycles after that. Set 1 is read 16 cycles after set 0, and its
// fetch shifts the tap history two cycles before that read. Between the two
// reads no SRAM access is due, the R banks have been cleared and wait for the
// first row pair, and the extra tap shifts of a burst are pushed out of the
// history before the first row pair is formed. The burst begins 16 ns after
// capture_sent, which leaves three cycles on either side of it.

module shift_burst_tb;

    localparam int  BURST_CYCLES   = 8;
    localparam real BURST_DELAY_NS = 16.0;

    // The instance takes the bench's own name, so that names given from the
    // bench's top hold in this run as well
    similaun_dpd_tb similaun_dpd_tb ();

    int  burst_cycles   = BURST_CYCLES;
    real burst_delay_ns = BURST_DELAY_NS;
    bit  burst_done     = 1'b0;
    real burst_from_ns  = -1.0;
    real burst_to_ns    = -1.0;

    // ------------------------------------------------------------------------
    // Burst
    // ------------------------------------------------------------------------
    // scan_en is a variable that the bench never assigns. It is set here by
    // assignment: a released force would keep the forced value.
    initial begin : burst
        if (!$value$plusargs("burst_cycles=%d", burst_cycles)) burst_cycles = BURST_CYCLES;
        if (!$value$plusargs("burst_delay_ns=%f", burst_delay_ns)) burst_delay_ns = BURST_DELAY_NS;

        wait (similaun_dpd_tb.capture_sent === 1'b1);
        $display("SHIFT BURST capture_sent at %0.3f ns", $realtime);
        #(burst_delay_ns);

        @(negedge similaun_dpd_tb.core_clk);
        similaun_dpd_tb.scan_en = 1'b1;
        burst_from_ns = $realtime;
        repeat (burst_cycles) @(negedge similaun_dpd_tb.core_clk);
        similaun_dpd_tb.scan_en = 1'b0;
        burst_to_ns = $realtime;
        burst_done  = 1'b1;

        $display("SHIFT BURST %0d cycles, scan_en high from %0.3f to %0.3f ns", burst_cycles, burst_from_ns, burst_to_ns);
    end

    // ------------------------------------------------------------------------
    // Burst placement
    // ------------------------------------------------------------------------
    // The first coefficient write ends the solve of the run, so the burst must
    // be over before it
    initial begin : placement
        wait (similaun_dpd_tb.coef_valid === 1'b1 && similaun_dpd_tb.core_checks_on);
        if (!burst_done) $error("shift burst: coefficient write at %0.3f ns before the burst was over", $realtime);
    end

    final begin
        if (!burst_done) $error("shift burst: scan_en was never raised");
    end

endmodule
