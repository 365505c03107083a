// ============================================================================
// ecp5_clocks.sv   behavioural ECP5 PLL, edge clock and divider models
// ============================================================================

`timescale 1ns/1ps

// Behavioural models: string parameters, initialised variables and
// blocking clock updates are intended here.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */

// ----------------------------------------------------------------------------
// EHXPLLL
// ----------------------------------------------------------------------------
// Outputs are ideal clocks at CLKI * CLKFB_DIV / CLKI_DIV scaled by the
// feedback divider. The feedback output is edge-aligned with CLKI. An output
// with CPHASE = DIV - 1 and FPHASE = 0 has zero phase, and every VCO period
// (or eighth of one in FPHASE) above that delays it.
module EHXPLLL #(
    parameter integer CLKI_DIV         = 1,
    parameter integer CLKFB_DIV        = 1,
    parameter integer CLKOP_DIV        = 8,
    parameter integer CLKOS_DIV        = 8,
    parameter integer CLKOS2_DIV       = 8,
    parameter integer CLKOS3_DIV       = 8,
    parameter         CLKOP_ENABLE     = "ENABLED",
    parameter         CLKOS_ENABLE     = "DISABLED",
    parameter         CLKOS2_ENABLE    = "DISABLED",
    parameter         CLKOS3_ENABLE    = "DISABLED",
    parameter integer CLKOP_CPHASE     = 0,
    parameter integer CLKOS_CPHASE     = 0,
    parameter integer CLKOS2_CPHASE    = 0,
    parameter integer CLKOS3_CPHASE    = 0,
    parameter integer CLKOP_FPHASE     = 0,
    parameter integer CLKOS_FPHASE     = 0,
    parameter integer CLKOS2_FPHASE    = 0,
    parameter integer CLKOS3_FPHASE    = 0,
    parameter         FEEDBK_PATH      = "CLKOP",
    parameter         CLKOP_TRIM_POL   = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL   = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA  = "DIVA",
    parameter         OUTDIVIDER_MUXB  = "DIVB",
    parameter         OUTDIVIDER_MUXC  = "DIVC",
    parameter         OUTDIVIDER_MUXD  = "DIVD",
    parameter integer PLL_LOCK_MODE    = 0,
    parameter integer PLL_LOCK_DELAY   = 200,
    parameter         STDBY_ENABLE     = "DISABLED",
    parameter         REFIN_RESET      = "DISABLED",
    parameter         SYNC_ENABLE      = "DISABLED",
    parameter         INT_LOCK_STICKY  = "ENABLED",
    parameter         DPHASE_SOURCE    = "DISABLED",
    parameter         PLLRST_ENA       = "DISABLED",
    parameter         INTFB_WAKE       = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    localparam integer FEEDBACK_DIV =
        FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV  :
        FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
        FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_CPHASE =
        FEEDBK_PATH == "CLKOS"  ? CLKOS_CPHASE  :
        FEEDBK_PATH == "CLKOS2" ? CLKOS2_CPHASE :
        FEEDBK_PATH == "CLKOS3" ? CLKOS3_CPHASE : CLKOP_CPHASE;
    localparam integer FEEDBACK_FPHASE =
        FEEDBK_PATH == "CLKOS"  ? CLKOS_FPHASE  :
        FEEDBK_PATH == "CLKOS2" ? CLKOS2_FPHASE :
        FEEDBK_PATH == "CLKOS3" ? CLKOS3_FPHASE : CLKOP_FPHASE;

    // Reference period and lock
    realtime reference_period = 0.0;
    realtime reference_edge   = 0.0;
    realtime vco_period       = 0.0;
    logic    locked           = 1'b0;
    integer  lock_cycles      = 40;
    integer  stable_edges     = 0;

    initial begin
        if (!$value$plusargs("pll_lock_cycles=%d", lock_cycles)) lock_cycles = 40;
    end

    // A testbench sets lock_loss through a hierarchical reference to make one
    // PLL lose lock alone, because the PLLs share CLKI and RST is tied low. It
    // acts as RST does, from the next CLKI edge.
    bit lock_loss = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST === 1'b1 || lock_loss) begin
            locked       <= 1'b0;
            stable_edges <= 0;
        end else begin
            if (reference_edge > 0.0) begin
                if (reference_period > 0.0 &&
                    ($realtime - reference_edge > reference_period * 1.001 ||
                     $realtime - reference_edge < reference_period * 0.999)) begin
                    locked       <= 1'b0;
                    stable_edges <= 0;
                end else begin
                    stable_edges <= stable_edges + 1;
                    if (stable_edges + 1 >= lock_cycles) locked <= 1'b1;
                end
                reference_period = $realtime - reference_edge;
                vco_period       = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
            end
            reference_edge = $realtime;
        end
    end

    function automatic realtime output_offset(input integer divider, input integer cphase,
                                              input integer fphase);
        realtime offset;
        realtime period;
        period = vco_period * divider;
        offset = vco_period * ((cphase - (divider - 1) + fphase / 8.0) -
                               (FEEDBACK_CPHASE - (FEEDBACK_DIV - 1) + FEEDBACK_FPHASE / 8.0));
        while (offset < 0.0)     offset = offset + period;
        while (offset >= period) offset = offset - period;
        return offset;
    endfunction

    // Output generators
    logic clock_op = 1'b0, clock_os = 1'b0, clock_os2 = 1'b0, clock_os3 = 1'b0;

`define EHXPLLL_OUTPUT(clock, divider, cphase, fphase, enable) \
    always begin \
        realtime start_time; \
        realtime half_period; \
        longint  edge_count; \
        clock = 1'b0; \
        wait (locked === 1'b1); \
        @(posedge CLKI); \
        start_time  = $realtime + output_offset(divider, cphase, fphase); \
        half_period = vco_period * divider / 2.0; \
        edge_count  = 0; \
        while (locked === 1'b1) begin \
            #(start_time + edge_count * half_period - $realtime); \
            if (locked === 1'b1 && enable != "DISABLED") clock = ~clock; \
            edge_count++; \
        end \
    end

    `EHXPLLL_OUTPUT(clock_op,  CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_ENABLE)
    `EHXPLLL_OUTPUT(clock_os,  CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_ENABLE)
    `EHXPLLL_OUTPUT(clock_os2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE)
    `EHXPLLL_OUTPUT(clock_os3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE)

`undef EHXPLLL_OUTPUT

    // Lock is reported after the outputs have started. It is set low at time
    // 0 rather than declared low, so the reset synchronizers on !LOCK see an
    // edge and assert before the first output clock edge. The assignment is
    // non-blocking so that every process is waiting when the edge comes.
    logic lock_out;
    /* verilator lint_off INITIALDLY */
    initial lock_out <= 1'b0;
    /* verilator lint_on INITIALDLY */
    always @(posedge CLKI or negedge locked) begin
        if (locked !== 1'b1) lock_out <= 1'b0;
        else                 lock_out <= 1'b1;
    end

    assign CLKOP    = clock_op;
    assign CLKOS    = clock_os;
    assign CLKOS2   = clock_os2;
    assign CLKOS3   = clock_os3;
    assign LOCK     = lock_out;
    assign INTLOCK  = lock_out;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule

// ----------------------------------------------------------------------------
// ECLKSYNCB
// ----------------------------------------------------------------------------
// STOP is taken while the clock is low, so the output never gets a runt.
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    logic stopped = 1'b0;

    always @(negedge ECLKI) stopped <= (STOP === 1'b1);

    assign ECLKO = ECLKI & ~stopped;

endmodule

// ----------------------------------------------------------------------------
// CLKDIVF
// ----------------------------------------------------------------------------
// The first rising edge of CDIVX comes on the first CLKI edge after RST has
// fallen, so the start phase follows the release time on the CLKI grid.
// +clkdivf_phase=1 delays that edge by one CLKI period, because the hardware
// does not define which edge wins. A release within RECOVERY of a CLKI edge
// has no defined start at all and is reported as an error. A rising ALIGNWD
// holds the output for one extra CLKI period, which slips its phase by half
// an output period. CDIVX changes with a blocking assignment, so logic on it
// samples values from before the CLKI edge as it would behind the real
// divider.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);

    localparam realtime RECOVERY = 0.1;

    integer  start_phase  = 0;
    logic    divided      = 1'b0;
    logic    skip         = 1'b1;
    logic    align_last   = 1'b0;
    realtime clock_edge   = -1.0;
    realtime release_time = -1.0;

    initial begin
        if (!$value$plusargs("clkdivf_phase=%d", start_phase)) start_phase = 0;
        if (start_phase != 0 && start_phase != 1) $fatal(1, "CLKDIVF model: clkdivf_phase %0d", start_phase);
        skip = (start_phase != 0);
        if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
    end

    // Recovery, checked from both sides because the order of the two events
    // in one time step is free
    always @(negedge RST) begin
        release_time = $realtime;
        if (clock_edge >= 0.0 && $realtime - clock_edge < RECOVERY)
            $error("CLKDIVF model: RST released %0.3f ns after a CLKI edge", $realtime - clock_edge);
    end

    always @(posedge CLKI) begin
        clock_edge = $realtime;
        if (RST !== 1'b1 && release_time >= 0.0 && $realtime - release_time < RECOVERY)
            $error("CLKDIVF model: CLKI edge %0.3f ns after RST released", $realtime - release_time);
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST === 1'b1) begin
            divided     = 1'b0;
            skip       <= (start_phase != 0);
            align_last <= 1'b0;
        end else begin
            align_last <= (ALIGNWD === 1'b1);
            if (skip || (ALIGNWD === 1'b1 && !align_last)) skip <= 1'b0;
            else                                           divided = ~divided;
        end
    end

    assign CDIVX = divided;

endmodule
