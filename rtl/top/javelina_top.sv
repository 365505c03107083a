// ============================================================================
// javelina_top.sv   Javelina PFB channelizer top level
// ============================================================================

module javelina_top #(
    parameter int L = 24
) (
    input  logic        adc0_clk_p,
    input  logic [6:0]  adc0_data_p,
    input  logic        adc0_strobe_p,
    input  logic        adc1_clk_p,
    input  logic [6:0]  adc1_data_p,
    input  logic        adc1_strobe_p,
    input  logic        dsp_strobe_p,
    input  logic        ref_10m,
    input  logic        ref_los,
    input  logic        pps,

    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,
    output logic        host_irq,

    output logic [7:0]  link_data_p,
    output logic        link_clk_p,
    output logic        link_frame_p,

    output logic [6:0]  dac_data_p,
    output logic        dac_clk_p,

    output logic        sram_clk,
    output logic [20:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_oe_n,
    output logic        sram_adv_n,

    output logic        fe_spi_sck,
    output logic        fe_spi_mosi,
    input  logic        fe_spi_miso,
    output logic [2:0]  fe_spi_cs_n,
    output logic [3:0]  fe_ctrl
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic       clk_dsp;
    logic       clk_sram;
    logic       clk_link_edge;
    logic       clk_comb;
    logic       lock_r;
    logic       lock_c;

    logic       rst_dsp;
    logic       rst_sram;
    logic       rst_link;
    logic       rst_comb;
    logic [1:0] rst_adc;
    logic       rst_host;
    logic [1:0] rst_dsp_adc;
    logic       rst_dsp_sram;
    logic       rst_dsp_comb;

    logic [1:0] adc_lost;
    logic [4:0] reset_request;

    clocks u_clocks (
        .ref_10m       (ref_10m),
        .clk_dsp       (clk_dsp),
        .clk_sram      (clk_sram),
        .clk_link_edge (clk_link_edge),
        .clk_comb      (clk_comb),
        .lock_r        (lock_r),
        .lock_c        (lock_c)
    );

    // The link request counter runs on clk_dsp, which has the frequency of
    // the link clock. link_tx synchronizes rst_link to its divided clock.
    reset_ctrl u_reset (
        .clk_dsp       (clk_dsp),
        .clk_sram      (clk_sram),
        .clk_link      (clk_dsp),
        .clk_comb      (clk_comb),
        .clk_adc       ({adc1_clk_p, adc0_clk_p}),
        .lock_r        (lock_r),
        .lock_c        (lock_c),
        .adc_lost      (adc_lost),
        .reset_request (reset_request),
        .qspi_cs_n     (qspi_cs_n),
        .rst_dsp       (rst_dsp),
        .rst_sram      (rst_sram),
        .rst_link      (rst_link),
        .rst_comb      (rst_comb),
        .rst_adc       (rst_adc),
        .rst_host      (rst_host),
        .rst_dsp_adc   (rst_dsp_adc),
        .rst_dsp_sram  (rst_dsp_sram),
        .rst_dsp_comb  (rst_dsp_comb)
    );

    // ========================================================================
    // Capture and alignment
    // ========================================================================
    logic [118:0]     delay_steps;
    logic [1:0]       rd_en;
    logic [1:0][13:0] rd_sample;
    logic [1:0]       rd_marker;
    logic [1:0]       rd_empty;
    logic [1:0][4:0]  rd_level;
    logic [1:0]       fifo_overflow;

    logic [4:0]       tl_slot;
    logic [31:0]      tl_frame;
    logic             tl_aligned;
    logic [1:0][13:0] in_sample;
    logic [1:0]       in_bad;

    logic             align_enable;
    logic             realign;
    logic [1:0]       band_fault;
    logic [1:0]       released;
    logic [31:0]      strobes;
    logic             ref_lost;
    logic             ref_hold;
    logic [1:0][31:0] adc_count;

    adc_capture u_capture0 (
        .clk_adc     (adc0_clk_p),
        .rst_adc     (rst_adc[0]),
        .data_pad    (adc0_data_p),
        .strobe_pad  (adc0_strobe_p),
        .clk_dsp     (clk_dsp),
        .rst_dsp     (rst_dsp),
        .rst_read    (rst_dsp_adc[0]),
        .delay_steps (delay_steps[55:0]),
        .rd_en       (rd_en[0]),
        .rd_sample   (rd_sample[0]),
        .rd_marker   (rd_marker[0]),
        .rd_empty    (rd_empty[0]),
        .rd_level    (rd_level[0]),
        .overflow    (fifo_overflow[0])
    );

    adc_capture u_capture1 (
        .clk_adc     (adc1_clk_p),
        .rst_adc     (rst_adc[1]),
        .data_pad    (adc1_data_p),
        .strobe_pad  (adc1_strobe_p),
        .clk_dsp     (clk_dsp),
        .rst_dsp     (rst_dsp),
        .rst_read    (rst_dsp_adc[1]),
        .delay_steps (delay_steps[111:56]),
        .rd_en       (rd_en[1]),
        .rd_sample   (rd_sample[1]),
        .rd_marker   (rd_marker[1]),
        .rd_empty    (rd_empty[1]),
        .rd_level    (rd_level[1]),
        .overflow    (fifo_overflow[1])
    );

    align_ctrl u_align (
        .clk_dsp      (clk_dsp),
        .rst_dsp      (rst_dsp),
        .strobe_pad   (dsp_strobe_p),
        .strobe_delay (delay_steps[118:112]),
        .align_enable (align_enable),
        .ref_hold     (ref_hold),
        .band_lost    (adc_lost),
        .band_reset   (rst_dsp_adc),
        .rd_en        (rd_en),
        .rd_sample    (rd_sample),
        .rd_marker    (rd_marker),
        .rd_empty     (rd_empty),
        .rd_level     (rd_level),
        .overflow     (fifo_overflow),
        .tl_slot      (tl_slot),
        .tl_frame     (tl_frame),
        .tl_aligned   (tl_aligned),
        .in_sample    (in_sample),
        .in_bad       (in_bad),
        .realign      (realign),
        .strobe_seen  (),
        .check_failed (),
        .band_fault   (band_fault),
        .released     (released),
        .strobes      (strobes),
        .ref_lost     (ref_lost)
    );

    clock_monitor u_monitor (
        .clk_dsp     (clk_dsp),
        .rst_dsp     (rst_dsp),
        .clk_adc     ({adc1_clk_p, adc0_clk_p}),
        .ref_los_pin (ref_los),
        .adc_lost    (adc_lost),
        .adc_count   (adc_count),
        .ref_los     (),
        .ref_hold    (ref_hold)
    );

    // ========================================================================
    // Signal path
    // ========================================================================
    logic [1:0]              fb_valid;
    logic [1:0][4:0]         fb_bin;
    logic [1:0][17:0]        fb_i;
    logic [1:0][17:0]        fb_q;
    logic [1:0][31:0]        fb_frame;
    logic [1:0]              fb_bad;

    logic [1:0]              rq_valid;
    logic [1:0][4:0]         rq_slot;
    logic [1:0][31:0]        rq_frame;
    logic [1:0][7:0]         rq_i;
    logic [1:0][7:0]         rq_q;
    logic [1:0]              rq_invalid;

    logic [1:0]              eq_valid;
    logic [1:0][4:0]         eq_slot;
    logic [1:0][31:0]        eq_frame;
    logic [1:0][17:0]        eq_i;
    logic [1:0][17:0]        eq_q;
    logic [1:0]              eq_bad;
    logic [1:0]              eq_disabled;
    logic [1:0]              eq_untrained;

    logic [1:0]              xb_start;
    logic [1:0][31:0]        xb_frame;
    logic [1:0]              xb_flip;
    logic [1:0][31:0]        xb_flip_frame;
    logic [1:0][31:0]        xb_changed_mask;

    logic                    rb_wr;
    logic                    rb_rd;
    logic [15:0]             rb_addr;
    logic [31:0]             rb_wdata;
    logic [1:0][31:0]        lane_rdata;
    logic [1:0]              lane_ack;

    logic [1:0]              bin_flip;
    logic [1:0]              bin_flip_pending;
    logic [1:0]              sat_clear;
    logic [1:0][31:0]        sat_count;
    logic                    untrained_invalid;

    logic                    coef_we;
    logic                    coef_band;
    logic [4:0]              coef_slot;
    logic [2:0]              coef_sel;
    logic [35:0]             coef_data;
    logic                    apply_valid;
    logic [31:0]             apply_frame;
    logic [1:0][31:0]        apply_mask;
    logic [1:0][31:0]        untrained_mask;

    for (genvar b = 0; b < 2; b++) begin : g_band
        filterbank u_filterbank (
            .clk       (clk_dsp),
            .rst       (rst_dsp),
            .tl_slot   (tl_slot),
            .tl_frame  (tl_frame),
            .in_sample (in_sample[b]),
            .in_bad    (in_bad[b]),
            .fb_valid  (fb_valid[b]),
            .fb_bin    (fb_bin[b]),
            .fb_i      (fb_i[b]),
            .fb_q      (fb_q[b]),
            .fb_frame  (fb_frame[b]),
            .fb_bad    (fb_bad[b])
        );

        lane_path #(
            .BAND (b),
            .L    (L)
        ) u_lane_path (
            .clk               (clk_dsp),
            .rst               (rst_dsp),
            .fb_valid          (fb_valid[b]),
            .fb_bin            (fb_bin[b]),
            .fb_i              (fb_i[b]),
            .fb_q              (fb_q[b]),
            .fb_frame          (fb_frame[b]),
            .fb_bad            (fb_bad[b]),
            .rb_wr             (rb_wr),
            .rb_rd             (rb_rd),
            .rb_addr           (rb_addr),
            .rb_wdata          (rb_wdata),
            .rb_rdata          (lane_rdata[b]),
            .rb_ack            (lane_ack[b]),
            .flip_request      (bin_flip[b]),
            .flip_pending      (bin_flip_pending[b]),
            .sat_clear         (sat_clear[b]),
            .sat_count         (sat_count[b]),
            .untrained_invalid (untrained_invalid),
            .coef_we           (coef_we),
            .coef_band         (coef_band),
            .coef_slot         (coef_slot),
            .coef_sel          (coef_sel),
            .coef_data         (coef_data),
            .apply_valid       (apply_valid),
            .apply_frame       (apply_frame),
            .apply_mask        (apply_mask[b]),
            .untrained_mask    (untrained_mask[b]),
            .xb_start          (xb_start[b]),
            .xb_frame          (xb_frame[b]),
            .xb_flip           (xb_flip[b]),
            .xb_flip_frame     (xb_flip_frame[b]),
            .xb_changed_mask   (xb_changed_mask[b]),
            .eq_valid          (eq_valid[b]),
            .eq_slot           (eq_slot[b]),
            .eq_frame          (eq_frame[b]),
            .eq_i              (eq_i[b]),
            .eq_q              (eq_q[b]),
            .eq_bad            (eq_bad[b]),
            .eq_disabled       (eq_disabled[b]),
            .eq_untrained      (eq_untrained[b]),
            .rq_valid          (rq_valid[b]),
            .rq_slot           (rq_slot[b]),
            .rq_frame          (rq_frame[b]),
            .rq_i              (rq_i[b]),
            .rq_q              (rq_q[b]),
            .rq_invalid        (rq_invalid[b])
        );
    end

    // ========================================================================
    // Comb domain units, not yet built
    // ========================================================================
    // Stand-in for comb_correlator, update_engine and coef_distributor. It
    // drives their outputs to the values of an engine that never trains.
    logic [7:0]  epoch;
    logic [31:0] epoch_status;
    logic [31:0] apply_errors;
    logic [31:0] windows;
    logic        training_frozen;
    logic        comb_playing;
    logic        apply_overrun;
    logic        apply_cancelled;

    logic comb_run;
    logic train_enable;

    always_comb begin : comb_units_idle
        coef_we         = 1'b0;
        coef_band       = 1'b0;
        coef_slot       = '0;
        coef_sel        = '0;
        coef_data       = '0;
        apply_valid     = 1'b0;
        apply_frame     = '0;
        apply_mask      = '0;
        untrained_mask  = '1;
        epoch           = '0;
        epoch_status    = '0;
        apply_errors    = '0;
        windows         = '0;
        training_frozen = train_enable;
        comb_playing    = 1'b0;
        apply_overrun   = 1'b0;
        apply_cancelled = 1'b0;
    end

    // ========================================================================
    // Link
    // ========================================================================
    logic        lf_valid;
    logic        lf_first;
    logic [31:0] lf_word;
    logic        late_event;
    logic [15:0] late_count;
    logic        link_phase_good;
    logic [23:0] pps_tag;
    logic [31:0] pps_frame;

    pps_timer u_pps (
        .clk       (clk_dsp),
        .rst       (rst_dsp),
        .pps       (pps),
        .tl_slot   (tl_slot),
        .tl_frame  (tl_frame),
        .pps_tag   (pps_tag),
        .pps_frame (pps_frame),
        .pps_event ()
    );

    link_framer #(
        .LANES (L)
    ) u_link_framer (
        .clk             (clk_dsp),
        .rst             (rst_dsp),
        .tl_slot         (tl_slot),
        .tl_frame        (tl_frame),
        .rq0_valid       (rq_valid[0]),
        .rq0_slot        (rq_slot[0]),
        .rq0_frame       (rq_frame[0]),
        .rq0_i           (rq_i[0]),
        .rq0_q           (rq_q[0]),
        .rq0_invalid     (rq_invalid[0]),
        .rq1_valid       (rq_valid[1]),
        .rq1_slot        (rq_slot[1]),
        .rq1_frame       (rq_frame[1]),
        .rq1_i           (rq_i[1]),
        .rq1_q           (rq_q[1]),
        .rq1_invalid     (rq_invalid[1]),
        .ref_lost        (ref_lost),
        .adc0_lost       (adc_lost[0]),
        .adc1_lost       (adc_lost[1]),
        .aligned         (tl_aligned),
        .training_frozen (training_frozen),
        .pps_tag         (pps_tag),
        .epoch           (epoch),
        .lf_valid        (lf_valid),
        .lf_first        (lf_first),
        .lf_word         (lf_word),
        .late_event      (late_event),
        .late_count      (late_count)
    );

    link_tx u_link_tx (
        .clk_dsp         (clk_dsp),
        .rst_dsp         (rst_dsp),
        .clk_edge        (clk_link_edge),
        .arst_link       (rst_link),
        .lf_valid        (lf_valid),
        .lf_first        (lf_first),
        .lf_word         (lf_word),
        .link_phase_good (link_phase_good),
        .phase_restarts  (),
        .link_data       (link_data_p),
        .link_frame      (link_frame_p),
        .link_clk        (link_clk_p)
    );

    // ========================================================================
    // Host
    // ========================================================================
    logic [3:0]  qspi_io_in;
    logic [3:0]  qspi_io_out;
    logic        qspi_io_oe;
    logic        req_dsp;
    logic        req_comb;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        done_dsp;
    logic [31:0] answer_dsp;
    logic        error_dsp;
    logic        done_comb;
    logic [31:0] answer_comb;
    logic        error_comb;
    logic [8:0]  status;
    logic [8:0]  event_set;
    logic [1:0]  adc_lost_last;
    logic        ref_lost_last;

    assign qspi_io    = qspi_io_oe ? qspi_io_out : 4'bzzzz;
    assign qspi_io_in = qspi_io;

    qspi_slave u_qspi (
        .arst_host   (rst_host),
        .qspi_sck    (qspi_sck),
        .qspi_cs_n   (qspi_cs_n),
        .qspi_io_in  (qspi_io_in),
        .qspi_io_out (qspi_io_out),
        .qspi_io_oe  (qspi_io_oe),
        .req_dsp     (req_dsp),
        .req_comb    (req_comb),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .done_dsp    (done_dsp),
        .answer_dsp  (answer_dsp),
        .error_dsp   (error_dsp),
        .done_comb   (done_comb),
        .answer_comb (answer_comb),
        .error_comb  (error_comb)
    );

    // status and event bits
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            adc_lost_last <= '0;
            ref_lost_last <= 1'b0;
        end else begin
            adc_lost_last <= adc_lost;
            ref_lost_last <= ref_lost;
        end
    end

    assign status    = {link_phase_good, comb_playing, training_frozen, adc_lost,
                        ref_lost, released, tl_aligned};
    assign event_set = {late_event, apply_cancelled, adc_lost & ~adc_lost_last,
                        ref_lost && !ref_lost_last, apply_overrun, realign, band_fault};

    host_regs #(
        .LANES (L)
    ) u_host_regs (
        .clk               (clk_dsp),
        .rst               (rst_dsp),
        .req_toggle        (req_dsp),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .done_toggle       (done_dsp),
        .answer            (answer_dsp),
        .error             (error_dsp),
        .rb_wr             (rb_wr),
        .rb_rd             (rb_rd),
        .rb_addr           (rb_addr),
        .rb_wdata          (rb_wdata),
        .rb_rdata_in       (lane_rdata[0] | lane_rdata[1]),
        .rb_ack_in         (|lane_ack),
        .align_enable      (align_enable),
        .comb_run          (comb_run),
        .train_enable      (train_enable),
        .untrained_invalid (untrained_invalid),
        .irq_enable        (),
        .active_period     (4'd13),
        .status            (status),
        .frame_count       (tl_frame),
        .comb_period       (),
        .bin_flip          (bin_flip),
        .bin_flip_pending  (bin_flip_pending),
        .event_set         (event_set),
        .sat_count0        (sat_count[0]),
        .sat_count1        (sat_count[1]),
        .sat_clear0        (sat_clear[0]),
        .sat_clear1        (sat_clear[1]),
        .epoch_status      (epoch_status),
        .apply_errors      (apply_errors),
        .strobes           (strobes),
        .adc0_clock        (adc_count[0]),
        .adc1_clock        (adc_count[1]),
        .reset_request     (reset_request),
        .fe_spi_sck        (fe_spi_sck),
        .fe_spi_mosi       (fe_spi_mosi),
        .fe_spi_cs_n       (fe_spi_cs_n),
        .fe_spi_miso       (fe_spi_miso),
        .fe_ctrl           (fe_ctrl),
        .pps_frame         (pps_frame),
        .link_late         (late_count),
        .delay_steps       (delay_steps),
        .delay_load        (),
        .host_irq          (host_irq)
    );

    comb_regs u_comb_regs (
        .clk               (clk_comb),
        .rst               (rst_comb),
        .req_toggle        (req_comb),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .done_toggle       (done_comb),
        .answer            (answer_comb),
        .error             (error_comb),
        .cb_wr             (),
        .cb_rd             (),
        .cb_addr           (),
        .cb_wdata          (),
        .cb_rdata_in       ('0),
        .cb_ack_in         (1'b0),
        .loop_gain_shift   (),
        .phase_loop_enable (),
        .target_delay      (),
        .tone_offset       (),
        .fit_weight        (),
        .center_weight     (),
        .windows           (windows)
    );

    // ========================================================================
    // SRAM and DAC, held idle
    // ========================================================================
    // The SRAM clock is forwarded from clk_dsp, which leads clk_sram by
    // 2.5 ns, so the read data is captured late in its window.
    logic        sram_dq_unused;
    logic [35:0] sram_dq_in;

    ODDRX1F u_sram_clk (
        .SCLK (clk_dsp),
        .RST  (rst_dsp),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sram_clk)
    );

    always_ff @(posedge clk_sram or posedge rst_sram) begin
        if (rst_sram) begin
            sram_addr  <= '0;
            sram_ce_n  <= 1'b1;
            sram_we_n  <= 1'b1;
            sram_oe_n  <= 1'b1;
            sram_adv_n <= 1'b0;
        end else begin
            sram_addr  <= '0;
            sram_ce_n  <= 1'b1;
            sram_we_n  <= 1'b1;
            sram_oe_n  <= 1'b1;
            sram_adv_n <= 1'b0;
        end
    end

    assign sram_dq    = {36{1'bz}};
    assign sram_dq_in = sram_dq;

    assign sram_dq_unused = ^sram_dq_in;

    // DAC at two's complement zero, clock delayed a quarter period
    logic dac_clk_early;

    for (genvar i = 0; i < 7; i++) begin : g_dac
        ODDRX1F u_oddr (
            .SCLK (clk_sram),
            .RST  (rst_sram),
            .D0   (1'b0),
            .D1   (1'b0),
            .Q    (dac_data_p[i])
        );
    end

    ODDRX1F u_dac_clk (
        .SCLK (clk_sram),
        .RST  (rst_sram),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (dac_clk_early)
    );

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (100)
    ) u_dac_clk_delay (
        .A (dac_clk_early),
        .Z (dac_clk_p)
    );

endmodule
