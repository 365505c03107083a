// ============================================================================
// adc_capture.sv   ADC pins to marked words in the crossing FIFO
// ============================================================================

module adc_capture (
    input  logic            clk_adc,
    input  logic            rst_adc,
    input  logic [6:0]      data_pad,
    input  logic            strobe_pad,

    input  logic            clk_dsp,
    input  logic            rst_dsp,
    input  logic            rst_read,
    input  logic [7:0][6:0] delay_steps,
    input  logic            strobe_phase,

    input  logic            rd_en,
    output logic [13:0]     rd_sample,
    output logic            rd_marker,
    output logic            rd_empty,
    output logic [4:0]      rd_level,
    output logic [4:0]      rd_level_fall,
    output logic            overflow,
    output logic            edge_early,
    output logic            edge_late
);

    logic [6:0]  rise;
    logic [6:0]  fall;
    logic        strobe_rise;
    logic        strobe_fall;
    logic        strobe_selected;
    logic        strobe_last;
    logic        strobe_any_last;
    logic        phase;
    logic [13:0] word;
    logic        marker;
    logic        early;
    logic        late;
    logic        write_enable;
    logic        wr_overflow;
    logic        rd_early;
    logic        rd_late;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < 7; i++) begin : g_pair
        ddr_input u_pair (
            .clk_dsp     (clk_dsp),
            .rst_dsp     (rst_dsp),
            .delay_steps (delay_steps[i]),
            .pad         (data_pad[i]),
            .clk_capture (clk_adc),
            .q_rise      (rise[i]),
            .q_fall      (fall[i])
        );
    end

    ddr_input u_strobe (
        .clk_dsp     (clk_dsp),
        .rst_dsp     (rst_dsp),
        .delay_steps (delay_steps[7]),
        .pad         (strobe_pad),
        .clk_capture (clk_adc),
        .q_rise      (strobe_rise),
        .q_fall      (strobe_fall)
    );

    // The phase copy has no reset, so it holds the host's choice through
    // every ADC domain reset and never shows its reset value at a release.
    cdc_sync u_phase (
        .clk (clk_adc),
        .rst (1'b0),
        .d   (strobe_phase),
        .q   (phase)
    );

    assign strobe_selected = phase ? strobe_fall : strobe_rise;

    // ------------------------------------------------------------------------
    // Word and marker
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_adc or posedge rst_adc) begin
        if (rst_adc) begin
            word            <= '0;
            marker          <= 1'b0;
            early           <= 1'b0;
            late            <= 1'b0;
            strobe_last     <= 1'b1;
            strobe_any_last <= 1'b1;
            write_enable    <= 1'b0;
        end else begin
            for (int i = 0; i < 7; i++) begin
                word[2*i]     <= rise[i];
                word[2*i + 1] <= fall[i];
            end
            marker          <= strobe_selected && !strobe_last;
            early           <= strobe_rise && !strobe_any_last;
            late            <= strobe_fall && !strobe_rise && !strobe_any_last;
            strobe_last     <= strobe_selected;
            strobe_any_last <= strobe_rise || strobe_fall;
            write_enable    <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Crossing to dsp
    // ------------------------------------------------------------------------
    cdc_fifo #(
        .WIDTH      (17),
        .DEPTH_LOG2 (4),
        .READ_AHEAD (1'b1),
        .FALL_LEVEL (1'b1)
    ) u_fifo (
        .wr_clk        (clk_adc),
        .wr_rst        (rst_adc),
        .wr_en         (write_enable),
        .wr_data       ({late, early, marker, word}),
        .wr_full       (),
        .wr_overflow   (wr_overflow),
        .rd_clk        (clk_dsp),
        .rd_rst        (rst_read),
        .rd_en         (rd_en),
        .rd_data       ({rd_late, rd_early, rd_marker, rd_sample}),
        .rd_empty      (rd_empty),
        .rd_underflow  (),
        .rd_level      (rd_level),
        .rd_level_fall (rd_level_fall)
    );

    // Edge classes at the read side
    always_ff @(posedge clk_dsp or posedge rst_read) begin
        if (rst_read) begin
            edge_early <= 1'b0;
            edge_late  <= 1'b0;
        end else begin
            edge_early <= rd_en && !rd_empty && rd_early;
            edge_late  <= rd_en && !rd_empty && rd_late;
        end
    end

    cdc_pulse u_overflow (
        .src_clk   (clk_adc),
        .src_rst   (rst_adc),
        .src_pulse (wr_overflow),
        .dst_clk   (clk_dsp),
        .dst_rst   (rst_read),
        .dst_pulse (overflow)
    );

endmodule
