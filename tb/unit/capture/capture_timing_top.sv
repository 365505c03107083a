// ============================================================================
// capture_timing_top.sv   band 0 capture and alignment, for timing
// ============================================================================

// The delay and DDR cells of both units need their own pins, so the units
// cannot be placed out of context. Their other ports would need some 470
// free pins, so the inputs come from a shift register loaded from one pin
// and the outputs are loaded into another that shifts out to one pin. Every
// internal port is then a register in its own clock, as in the full design.
// Band 1 of the controller reads from the input register.
module capture_timing_top (
    input  logic       clk_dsp,
    input  logic       rst_dsp,
    input  logic       rst_adc,
    input  logic       scan_in,
    input  logic       scan_shift,
    output logic       scan_out,

    input  logic       adc0_clk_p,
    input  logic [6:0] adc0_data_p,
    input  logic       adc0_strobe_p,
    input  logic       dsp_strobe_p
);

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------
    logic       rst_dsp_next;
    logic       rst_adc_next;
    logic [8:0] rst_dsp_unit;
    logic [0:0] rst_adc_unit;

    always_ff @(posedge clk_dsp)    rst_dsp_next <= rst_dsp;
    always_ff @(posedge adc0_clk_p) rst_adc_next <= rst_adc;

    reset_copies #(.COPIES(9)) u_dsp_copies (
        .clk      (clk_dsp),
        .arst     (rst_dsp),
        .rst_next (rst_dsp_next),
        .rst      (rst_dsp_unit)
    );

    reset_copies #(.COPIES(1)) u_adc_copies (
        .clk      (adc0_clk_p),
        .arst     (rst_adc),
        .rst_next (rst_adc_next),
        .rst      (rst_adc_unit)
    );

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    logic [55:0] delay_steps;
    logic [6:0]  strobe_delay;
    logic [1:0]  strobe_phase;
    logic        align_enable;
    logic        ref_hold;
    logic [1:0]  band_lost;
    logic [1:0]  band_reset;
    logic [13:0] band1_sample;
    logic        band1_marker;
    logic        band1_empty;
    logic [4:0]  band1_level;
    logic        band1_overflow;

    localparam int INPUTS = 56 + 7 + 2 + 1 + 1 + 2 + 2 + 14 + 1 + 1 + 5 + 1;

    logic [INPUTS-1:0] inputs;

    always_ff @(posedge clk_dsp) inputs <= {inputs[INPUTS-2:0], scan_in};

    assign {delay_steps, strobe_delay, strobe_phase, align_enable, ref_hold, band_lost, band_reset,
            band1_sample, band1_marker, band1_empty, band1_level, band1_overflow} = inputs;

    // ------------------------------------------------------------------------
    // ADC capture, band 0
    // ------------------------------------------------------------------------
    logic [1:0]       rd_en;
    logic [1:0][13:0] rd_sample;
    logic [1:0]       rd_marker;
    logic [1:0]       rd_empty;
    logic [1:0][4:0]  rd_level;
    logic [1:0]       overflow;
    logic             capture_early;
    logic             capture_late;

    adc_capture u_capture (
        .clk_adc      (adc0_clk_p),
        .rst_adc      (rst_adc_unit[0]),
        .data_pad     (adc0_data_p),
        .strobe_pad   (adc0_strobe_p),
        .clk_dsp      (clk_dsp),
        .rst_dsp      (rst_dsp_unit[0]),
        .rst_read     (rst_dsp_unit[1]),
        .delay_steps  (delay_steps),
        .strobe_phase (strobe_phase[0]),
        .rd_en        (rd_en[0]),
        .rd_sample    (rd_sample[0]),
        .rd_marker    (rd_marker[0]),
        .rd_empty     (rd_empty[0]),
        .rd_level     (rd_level[0]),
        .overflow     (overflow[0]),
        .edge_early   (capture_early),
        .edge_late    (capture_late)
    );

    assign rd_sample[1] = band1_sample;
    assign rd_marker[1] = band1_marker;
    assign rd_empty[1]  = band1_empty;
    assign rd_level[1]  = band1_level;
    assign overflow[1]  = band1_overflow;

    // ------------------------------------------------------------------------
    // Alignment controller, copies as in javelina_top
    // ------------------------------------------------------------------------
    logic [4:0]         tl_slot;
    logic [31:0]        tl_frame;
    logic               tl_aligned;
    logic [5:0][4:0]    copy_slot;
    logic [5:0][4:0]    copy_slot_next;
    logic [5:0][31:0]   copy_frame;
    logic [5:0]         copy_aligned;
    logic [1:0][13:0]   in_sample;
    logic [1:0]         in_bad;
    logic               realign;
    logic               realign_loop;
    logic               strobe_seen;
    logic               check_failed;
    logic [1:0]         band_fault;
    logic [1:0]         released;
    logic [31:0]        strobes;
    logic               ref_lost;
    logic               align_early;
    logic               align_late;

    align_ctrl #(
        .COPIES (6)
    ) u_align (
        .clk_dsp        (clk_dsp),
        .rst_dsp        (rst_dsp_unit[2]),
        .rst_copy       (rst_dsp_unit[8:3]),
        .strobe_pad     (dsp_strobe_p),
        .strobe_delay   (strobe_delay),
        .strobe_phase   (strobe_phase[1]),
        .align_enable   (align_enable),
        .ref_hold       (ref_hold),
        .band_lost      (band_lost),
        .band_reset     (band_reset),
        .rd_en          (rd_en),
        .rd_sample      (rd_sample),
        .rd_marker      (rd_marker),
        .rd_empty       (rd_empty),
        .rd_level       (rd_level),
        .overflow       (overflow),
        .tl_slot        (tl_slot),
        .tl_frame       (tl_frame),
        .tl_aligned     (tl_aligned),
        .copy_slot      (copy_slot),
        .copy_slot_next (copy_slot_next),
        .copy_frame     (copy_frame),
        .copy_aligned   (copy_aligned),
        .in_sample      (in_sample),
        .in_bad         (in_bad),
        .realign        (realign),
        .realign_loop   (realign_loop),
        .strobe_seen    (strobe_seen),
        .check_failed   (check_failed),
        .band_fault     (band_fault),
        .released       (released),
        .strobes        (strobes),
        .ref_lost       (ref_lost),
        .edge_early     (align_early),
        .edge_late      (align_late)
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    logic [$bits(tl_slot) + $bits(tl_frame) + 1 + $bits(copy_slot) + $bits(copy_slot_next)
           + $bits(copy_frame) + $bits(copy_aligned) + $bits(in_sample) + 2 + 1 + 1 + 1 + 1
           + 2 + 2 + 32 + 1 + 2 + 2 + 1 - 1:0] outputs;

    always_ff @(posedge clk_dsp) begin
        if (scan_shift)
            outputs <= {outputs[$bits(outputs)-2:0], 1'b0};
        else
            outputs <= {tl_slot, tl_frame, tl_aligned, copy_slot, copy_slot_next, copy_frame,
                        copy_aligned, in_sample, in_bad, realign, realign_loop, strobe_seen,
                        check_failed, band_fault, released, strobes, ref_lost,
                        capture_early, capture_late, align_early, align_late, rd_en[1]};
    end

    assign scan_out = outputs[$bits(outputs)-1];

endmodule
