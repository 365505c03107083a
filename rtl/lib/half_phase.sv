// ============================================================================
// half_phase.sv   phase of clk_half to clk_dsp, taken and checked
// ============================================================================

module half_phase #(
    parameter int TAKE_CYCLES = 16
) (
    input  logic clk_dsp,
    input  logic rst_dsp,
    input  logic clk_half,
    input  logic rst_half,

    output logic phase_taken,
    output logic even_cycle,
    output logic phase_error
);

    // ------------------------------------------------------------------------
    // Falling-edge toggle (dsp)
    // ------------------------------------------------------------------------
    // It moves 5 ns before every rising edge, so clk_half samples it 5 ns
    // after a move and always sees the same value, which gives the phase.
    logic fall_toggle;

    always_ff @(negedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) fall_toggle <= 1'b0;
        else         fall_toggle <= ~fall_toggle;
    end

    // ------------------------------------------------------------------------
    // Sample and check (half)
    // ------------------------------------------------------------------------
    logic       phase_seen;
    logic       phase_last;
    logic [1:0] samples;
    logic       running;
    logic       moved;

    always_ff @(posedge clk_half or posedge rst_half) begin
        if (rst_half) begin
            phase_seen <= 1'b0;
            phase_last <= 1'b0;
            samples    <= '0;
            moved      <= 1'b0;
        end else begin
            phase_seen <= fall_toggle;
            phase_last <= phase_seen;
            if (samples != 2'd3) samples <= samples + 1'b1;
            if (samples == 2'd3 && phase_seen != phase_last) moved <= 1'b1;
        end
    end

    assign running = samples == 2'd3;

    // ------------------------------------------------------------------------
    // Phase taken (dsp)
    // ------------------------------------------------------------------------
    // The sample is static once running is seen, so a level synchronizer
    // carries it. rise_toggle during the cycle opened by an edge that
    // clk_half shares equals the sample.
    logic       running_sync;
    logic       phase_sync;
    logic       moved_sync;
    logic       rise_toggle;
    logic       phase_value;
    logic [4:0] wait_count;
    logic       mismatch;

    cdc_sync #(.WIDTH(3)) u_phase_sync (
        .clk (clk_dsp),
        .rst (rst_dsp),
        .d   ({running, phase_seen, moved}),
        .q   ({running_sync, phase_sync, moved_sync})
    );

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            rise_toggle <= 1'b0;
            wait_count  <= '0;
            phase_taken <= 1'b0;
            phase_value <= 1'b0;
            mismatch    <= 1'b0;
        end else begin
            rise_toggle <= ~rise_toggle;
            if (running_sync && !phase_taken) begin
                wait_count <= wait_count + 1'b1;
                if (32'(wait_count) == TAKE_CYCLES - 1) begin
                    phase_taken <= 1'b1;
                    phase_value <= phase_sync;
                end
            end
            if (phase_taken && phase_sync != phase_value) mismatch <= 1'b1;
        end
    end

    assign even_cycle  = phase_taken && !phase_error && rise_toggle == phase_value;
    assign phase_error = moved_sync || mismatch;

endmodule
