// ============================================================================
// clock_monitor.sv   ADC clock loss and return, reference loss hold
// ============================================================================

module clock_monitor #(
    parameter int GATE_CYCLES = 100_000,
    parameter int NOMINAL     = 12_500,
    parameter int TOLERANCE   = 2,
    parameter int GAP_CYCLES  = 100,
    parameter int HOLD_CYCLES = 100_000
) (
    input  logic            clk_dsp,
    input  logic            rst_dsp,

    input  logic [1:0]      clk_adc,
    input  logic            ref_los_pin,

    output logic [1:0]      adc_lost,
    output logic [1:0]      adc_lost_align,
    output logic [1:0][31:0] adc_count,
    output logic            ref_los,
    output logic            ref_hold
);

    // ------------------------------------------------------------------------
    // ADC clocks
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < 2; b++) begin : g_adc
        logic [2:0]  divider;
        logic        divider_rst;
        logic        divided;
        logic        divided_last;
        logic [7:0]  gap;
        logic [16:0] gate;
        logic [15:0] edges;
        logic        gap_hit;
        logic        gate_end;
        logic [15:0] counted;
        logic        edge_now;
        logic        count_ok;

        // The divider has its own reset, because it must keep running while
        // its ADC domain is held in reset during a loss.
        reset_sync u_divider_rst (
            .clk      (clk_adc[b]),
            .arst     (rst_dsp),
            .rst      (divider_rst),
            .rst_next ()
        );

        always_ff @(posedge clk_adc[b] or posedge divider_rst) begin
            if (divider_rst) divider <= '0;
            else             divider <= divider + 1'b1;
        end

        cdc_sync u_sync (
            .clk (clk_dsp),
            .rst (rst_dsp),
            .d   (divider[2]),
            .q   (divided)
        );

        assign gap_hit  = gap == 8'(GAP_CYCLES);
        assign gate_end = gate == 17'(GATE_CYCLES - 1);
        assign edge_now = divided && !divided_last;
        assign counted  = edges + 16'(edge_now);

        // The range test is made on the count before this cycle's edge, so
        // no adder lies in front of the compares.
        assign count_ok = edge_now ? edges >= 16'(NOMINAL - TOLERANCE - 1) && edges <= 16'(NOMINAL + TOLERANCE - 1)
                                   : edges >= 16'(NOMINAL - TOLERANCE) && edges <= 16'(NOMINAL + TOLERANCE);

        // Gate restarts at a gap, so a returning clock is qualified exactly
        // one gate after its first edge.
        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp) begin
                divided_last <= 1'b0;
                gap          <= 8'(GAP_CYCLES);
                gate         <= '0;
                edges        <= '0;
                adc_lost[b]  <= 1'b1;
                adc_count[b] <= '0;
            end else begin
                divided_last <= divided;

                if (divided != divided_last) gap <= '0;
                else if (!gap_hit)           gap <= gap + 1'b1;

                if (gap_hit) begin
                    adc_lost[b] <= 1'b1;
                    gate        <= '0;
                    edges       <= '0;
                end else if (gate_end) begin
                    gate         <= '0;
                    edges        <= '0;
                    adc_count[b] <= 32'(counted);
                    if (count_ok) adc_lost[b] <= 1'b0;
                end else begin
                    gate  <= gate + 1'b1;
                    edges <= counted;
                end
            end
        end

        // Copy for the alignment controller, loaded as adc_lost is, so that
        // the placer can put it by the take decode on the far side
        (* keep *)
        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp)                    adc_lost_align[b] <= 1'b1;
            else if (gap_hit)               adc_lost_align[b] <= 1'b1;
            else if (gate_end && count_ok)  adc_lost_align[b] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Reference loss
    // ------------------------------------------------------------------------
    logic [16:0] hold;
    logic        hold_running;

    cdc_sync u_ref_sync (
        .clk (clk_dsp),
        .rst (rst_dsp),
        .d   (ref_los_pin),
        .q   (ref_los)
    );

    // hold_running is the registered form of hold != 0, so ref_hold leaves
    // the monitor through one gate and keeps its cycle timing.
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            hold         <= '0;
            hold_running <= 1'b0;
        end else begin
            hold_running <= ref_los || hold[16:1] != '0;
            if (ref_los)          hold <= 17'(HOLD_CYCLES);
            else if (hold != '0)  hold <= hold - 1'b1;
        end
    end

    assign ref_hold = ref_los || hold_running;

endmodule
