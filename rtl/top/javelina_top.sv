// ============================================================================
// javelina_top.sv   Javelina PFB channelizer top level
// ============================================================================

module javelina_top #(
    parameter int L        = 26,
    parameter int COMB_MHZ = 90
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
    logic [1:0] adc_lost_align;
    logic [1:0] rst_dsp_adc_align;
    logic [4:0] reset_request;
    logic [1:0] band_fault;

    localparam int LANE_RESETS = 10;
    // Copies 30 and up go to units that split their registers between
    // several copies, so that no copy fans out across the die.
    localparam int FRAMER_RESETS = 4;
    localparam int DSP_COPIES    = 44;

    logic [DSP_COPIES-1:0]       rst_dsp_unit;
    logic [5:0]                  rst_sram_unit;
    logic [4:0]                  rst_comb_unit;
    logic [1:0]                  rst_dsp_sram_unit;
    logic [2:0]                  rst_dsp_comb_unit;
    logic [1:0]                  rst_capture;
    logic                        rst_align;
    logic                        rst_monitor;
    logic [1:0]                  rst_filterbank;
    logic [1:0]                  rst_filterbank_out;
    logic [1:0]                  rst_timeline;
    logic [1:0][LANE_RESETS-1:0] rst_lanes;
    logic                        rst_loop;
    logic                        rst_loop_apply;
    logic                        rst_pps;
    logic [FRAMER_RESETS-1:0]    rst_framer;
    logic                        rst_link_tx;
    logic [3:0]                  rst_host_regs;
    logic                        rst_sram_dsp;
    logic                        rst_flags;
    logic                        rst_sram_bridge;
    logic                        rst_playout;
    logic                        rst_sram_cross;
    logic                        rst_flags_sram;
    logic [2:0]                  rst_loop_comb;
    logic                        rst_loop_cordic;
    logic                        rst_comb_regs;
    logic [2:0]                  rst_loop_cross;

    clocks #(
        .COMB_MHZ (COMB_MHZ)
    ) u_clocks (
        .ref_10m       (ref_10m),
        .clk_dsp       (clk_dsp),
        .clk_sram      (clk_sram),
        .clk_link_edge (clk_link_edge),
        .clk_comb      (clk_comb),
        .lock_r        (lock_r),
        .lock_c        (lock_c)
    );

    // STATUS bit 9 and the comb hold share one lock synchronizer, so the
    // hold ends a fixed count after the first cycle in which bit 9 reads 1.
    logic pll_c_locked;

    cdc_sync u_lock_c_sync (
        .clk (clk_dsp),
        .rst (rst_flags),
        .d   (lock_c),
        .q   (pll_c_locked)
    );

    // The link request counter runs on clk_dsp, which has the frequency of
    // the link clock. link_tx synchronizes rst_link to its divided clock.
    reset_ctrl #(
        .DSP_COPIES      (DSP_COPIES),
        .SRAM_COPIES     (6),
        .COMB_COPIES     (5),
        .DSP_SRAM_COPIES (2),
        .DSP_COMB_COPIES (3)
    ) u_reset (
        .clk_dsp       (clk_dsp),
        .clk_sram      (clk_sram),
        .clk_link      (clk_dsp),
        .clk_comb      (clk_comb),
        .clk_adc       ({adc1_clk_p, adc0_clk_p}),
        .lock_r        (lock_r),
        .lock_c        (lock_c),
        .lock_c_seen   (pll_c_locked),
        .adc_lost      (adc_lost),
        .reset_request (reset_request),
        .band_fault    (band_fault),
        .qspi_cs_n     (qspi_cs_n),
        .rst_dsp       (rst_dsp),
        .rst_sram      (rst_sram),
        .rst_link      (rst_link),
        .rst_comb      (rst_comb),
        .rst_adc       (rst_adc),
        .rst_host      (rst_host),
        .rst_dsp_adc   (rst_dsp_adc),
        .rst_dsp_adc_align (rst_dsp_adc_align),
        .rst_dsp_sram  (rst_dsp_sram),
        .rst_dsp_comb  (rst_dsp_comb),
        .rst_dsp_unit      (rst_dsp_unit),
        .rst_sram_unit     (rst_sram_unit),
        .rst_comb_unit     (rst_comb_unit),
        .rst_dsp_sram_unit (rst_dsp_sram_unit),
        .rst_dsp_comb_unit (rst_dsp_comb_unit)
    );

    // ------------------------------------------------------------------------
    // Reset copies of the units
    // ------------------------------------------------------------------------
    assign rst_capture     = rst_dsp_unit[1:0];
    assign rst_align       = rst_dsp_unit[2];
    assign rst_monitor     = rst_dsp_unit[3];
    assign rst_filterbank  = rst_dsp_unit[5:4];
    assign rst_filterbank_out = rst_dsp_unit[41:40];
    // The filterbanks' timeline copies take the reset into their next-slot
    // term, which addresses the prototype ROMs, so they get copies of their own.
    assign rst_timeline    = rst_dsp_unit[39:38];
    assign rst_lanes[0]    = {rst_dsp_unit[42], rst_dsp_unit[6 +: 9]};
    assign rst_lanes[1]    = {rst_dsp_unit[43], rst_dsp_unit[15 +: 9]};
    assign rst_loop        = rst_dsp_unit[24];
    assign rst_loop_apply  = rst_dsp_unit[34];
    assign rst_pps         = rst_dsp_unit[25];
    assign rst_framer      = {rst_dsp_unit[33:31], rst_dsp_unit[26]};
    assign rst_link_tx     = rst_dsp_unit[27];
    assign rst_host_regs   = {rst_dsp_unit[37:35], rst_dsp_unit[28]};
    assign rst_sram_dsp    = rst_dsp_unit[29];
    assign rst_flags       = rst_dsp_unit[30];
    assign rst_sram_bridge = rst_sram_unit[1];
    assign rst_playout     = rst_sram_unit[2];
    assign rst_sram_cross  = rst_dsp_sram_unit[0];
    assign rst_flags_sram  = rst_dsp_sram_unit[1];
    assign rst_loop_comb   = rst_comb_unit[2:0];
    assign rst_comb_regs   = rst_comb_unit[3];
    assign rst_loop_cordic = rst_comb_unit[4];
    assign rst_loop_cross  = rst_dsp_comb_unit;

    // ========================================================================
    // Capture and alignment
    // ========================================================================
    logic [118:0]     delay_steps;
    logic [1:0]       rd_en;
    logic [1:0][13:0] rd_sample;
    logic [1:0]       rd_marker;
    logic [1:0]       rd_empty;
    logic [1:0][4:0]  rd_level;
    logic [1:0][4:0]  rd_level_fall;
    logic [1:0]       fifo_overflow;
    logic [2:0]       strobe_phase;
    logic [5:0]       strobe_edges;

    logic [4:0]       tl_slot;
    logic [31:0]      tl_frame;
    logic             tl_aligned;
    logic [5:0][4:0]  tl_copy_slot;
    logic [5:0][4:0]  tl_copy_slot_next;
    logic [5:0][31:0] tl_copy_frame;
    logic [5:0]       tl_copy_aligned;
    logic [4:0]       tl_flags_slot;
    logic [31:0]      tl_flags_frame;
    logic             tl_flags_aligned;
    logic [1:0][13:0] in_sample;
    logic [1:0]       in_bad;

    logic             align_enable;
    logic             realign;
    logic             realign_loop;
    logic             check_done;
    logic             check_failed;
    logic [1:0]       released;
    logic [31:0]      strobes;
    logic             ref_lost;
    logic             ref_hold;
    logic [1:0][31:0] adc_count;

    adc_capture u_capture0 (
        .clk_adc       (adc0_clk_p),
        .rst_adc       (rst_adc[0]),
        .data_pad      (adc0_data_p),
        .strobe_pad    (adc0_strobe_p),
        .clk_dsp       (clk_dsp),
        .rst_dsp       (rst_capture[0]),
        .rst_read      (rst_dsp_adc[0]),
        .delay_steps   (delay_steps[55:0]),
        .strobe_phase  (strobe_phase[0]),
        .rd_en         (rd_en[0]),
        .rd_sample     (rd_sample[0]),
        .rd_marker     (rd_marker[0]),
        .rd_empty      (rd_empty[0]),
        .rd_level      (rd_level[0]),
        .rd_level_fall (rd_level_fall[0]),
        .overflow      (fifo_overflow[0]),
        .edge_early    (strobe_edges[0]),
        .edge_late     (strobe_edges[1])
    );

    adc_capture u_capture1 (
        .clk_adc       (adc1_clk_p),
        .rst_adc       (rst_adc[1]),
        .data_pad      (adc1_data_p),
        .strobe_pad    (adc1_strobe_p),
        .clk_dsp       (clk_dsp),
        .rst_dsp       (rst_capture[1]),
        .rst_read      (rst_dsp_adc[1]),
        .delay_steps   (delay_steps[111:56]),
        .strobe_phase  (strobe_phase[1]),
        .rd_en         (rd_en[1]),
        .rd_sample     (rd_sample[1]),
        .rd_marker     (rd_marker[1]),
        .rd_empty      (rd_empty[1]),
        .rd_level      (rd_level[1]),
        .rd_level_fall (rd_level_fall[1]),
        .overflow      (fifo_overflow[1]),
        .edge_early    (strobe_edges[2]),
        .edge_late     (strobe_edges[3])
    );

    // Timeline copies: filterbanks, PPS timer, framer, SRAM, frame flags
    align_ctrl #(
        .COPIES (6)
    ) u_align (
        .clk_dsp        (clk_dsp),
        .rst_dsp        (rst_align),
        .strobe_pad     (dsp_strobe_p),
        .strobe_delay   (delay_steps[118:112]),
        .strobe_phase   (strobe_phase[2]),
        .align_enable   (align_enable),
        .ref_hold       (ref_hold),
        .band_lost      (adc_lost_align),
        .band_reset     (rst_dsp_adc_align),
        .rd_en          (rd_en),
        .rd_sample      (rd_sample),
        .rd_marker      (rd_marker),
        .rd_empty       (rd_empty),
        .rd_level       (rd_level),
        .rd_level_fall  (rd_level_fall),
        .overflow       (fifo_overflow),
        .tl_slot        (tl_slot),
        .tl_frame       (tl_frame),
        .tl_aligned     (tl_aligned),
        .rst_copy       ({rst_flags, rst_sram_dsp, rst_framer[0], rst_pps, rst_timeline}),
        .copy_slot      (tl_copy_slot),
        .copy_slot_next (tl_copy_slot_next),
        .copy_frame     (tl_copy_frame),
        .copy_aligned   (tl_copy_aligned),
        .in_sample      (in_sample),
        .in_bad         (in_bad),
        .realign        (realign),
        .realign_loop   (realign_loop),
        .strobe_seen    (check_done),
        .check_failed   (check_failed),
        .band_fault     (band_fault),
        .released       (released),
        .strobes        (strobes),
        .ref_lost       (ref_lost),
        .edge_early     (strobe_edges[4]),
        .edge_late      (strobe_edges[5])
    );

    assign tl_flags_slot    = tl_copy_slot[5];
    assign tl_flags_frame   = tl_copy_frame[5];
    assign tl_flags_aligned = tl_copy_aligned[5];

    clock_monitor u_monitor (
        .clk_dsp     (clk_dsp),
        .rst_dsp     (rst_monitor),
        .clk_adc     ({adc1_clk_p, adc0_clk_p}),
        .ref_los_pin (ref_los),
        .adc_lost       (adc_lost),
        .adc_lost_align (adc_lost_align),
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
    logic [1:0][31:0]        fb_frame_next;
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
    logic [1:0][159:0]       lane_bin;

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
            .rst       (rst_filterbank[b]),
            .rst_out   (rst_filterbank_out[b]),
            .tl_slot   (tl_copy_slot[b]),
            .tl_slot_next (tl_copy_slot_next[b]),
            .tl_frame  (tl_copy_frame[b]),
            .in_sample (in_sample[b]),
            .in_bad    (in_bad[b]),
            .fb_valid  (fb_valid[b]),
            .fb_bin    (fb_bin[b]),
            .fb_i      (fb_i[b]),
            .fb_q      (fb_q[b]),
            .fb_frame  (fb_frame[b]),
            .fb_frame_next (fb_frame_next[b]),
            .fb_bad    (fb_bad[b])
        );

        lane_path #(
            .BAND   (b),
            .L      (L),
            .RESETS (LANE_RESETS)
        ) u_lane_path (
            .clk               (clk_dsp),
            .rst               (rst_lanes[b]),
            .fb_valid          (fb_valid[b]),
            .fb_bin            (fb_bin[b]),
            .fb_i              (fb_i[b]),
            .fb_q              (fb_q[b]),
            .fb_frame_next     (fb_frame_next[b]),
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
            .lane_bin          (lane_bin[b]),
            .rq_valid          (rq_valid[b]),
            .rq_slot           (rq_slot[b]),
            .rq_frame          (rq_frame[b]),
            .rq_i              (rq_i[b]),
            .rq_q              (rq_q[b]),
            .rq_invalid        (rq_invalid[b])
        );
    end

    // ========================================================================
    // Frame-level training conditions
    // ========================================================================
    logic        comb_run;
    logic        train_enable;
    logic [3:0]  comb_period;
    logic [3:0]  active_period;
    logic [12:0] period_mask;
    logic        comb_active;
    logic        comb_active_last;
    logic        comb_drop;
    logic        comb_boundary;
    logic        comb_playing;
    logic        playing_now;
    logic        training_frozen;
    logic        frozen_frame;
    logic [7:0]  playing_history;
    logic [7:0]  train_history;
    logic [2:0]  loop_next;
    logic [2:0]  loop_index;

    // COMB_PERIOD is taken at every global alignment. The update loop has a
    // copy of its own, so that the period does not cross the die. The loop
    // registers its period decodes beside their logic, so it is given the
    // value that the copy takes at the next edge.
    logic [3:0] loop_period;
    logic [3:0] loop_period_held;

    always_ff @(posedge clk_dsp or posedge rst_flags) begin
        if (rst_flags)    active_period <= 4'd13;
        else if (realign) active_period <= comb_period;
    end

    (* keep *)
    always_ff @(posedge clk_dsp or posedge rst_loop) begin
        if (rst_loop)     loop_period_held <= 4'd13;
        else if (realign_loop) loop_period_held <= comb_period;
    end

    assign loop_period = realign_loop ? comb_period : loop_period_held;

    // Comb-period boundary, a cycle ahead
    // A frame starts a comb period when the frame before it ends one, so the
    // test runs on the frame before and is registered for slot 0. A global
    // alignment restarts the timeline at frame 0, which always starts one,
    // and realign is high in exactly that slot 0. The period changes only at
    // the end of that cycle, so the registered mask is current at every
    // slot 31.
    logic boundary_ahead;

    (* keep *)
    always_ff @(posedge clk_dsp or posedge rst_flags) begin
        if (rst_flags) begin
            period_mask    <= '1;
            boundary_ahead <= 1'b0;
        end else begin
            period_mask <= '0;
            for (int p = 0; p < 16; p++)
                if (active_period == 4'(p))
                    for (int i = 0; i < 13; i++) period_mask[i] <= i < p;
            boundary_ahead <= (tl_flags_frame[12:0] & period_mask) == period_mask;
        end
    end

    // The play-out reports PLAY about a microsecond after the boundary, so
    // the frame-level flag is set by the boundary that requests the start.
    // The sram side only takes it down, on an sram reset or when the player
    // falls idle (underrun or snapshot). A resync keeps the player active.
    always_ff @(posedge clk_dsp or posedge rst_flags) begin
        if (rst_flags) comb_active_last <= 1'b0;
        else         comb_active_last <= comb_active;
    end

    assign comb_drop     = rst_flags_sram || (comb_active_last && !comb_active);
    assign comb_boundary = tl_flags_aligned && (realign || boundary_ahead);
    assign playing_now   = tl_flags_slot == 5'd0 ? comb_run && !comb_drop && (comb_playing || comb_boundary)
                                           : comb_playing && !comb_drop;

    // Training frozen describes frame m as sample 32m enters the filterbank.
    assign training_frozen = train_enable && (ref_lost || (|adc_lost) || (|in_bad) || !playing_now);

    always_ff @(posedge clk_dsp or posedge rst_flags) begin
        if (rst_flags) begin
            comb_playing    <= 1'b0;
            frozen_frame    <= 1'b0;
            playing_history <= '0;
            train_history   <= '0;
        end else begin
            comb_playing <= playing_now;
            if (tl_flags_slot == 5'd0) begin
                frozen_frame                   <= training_frozen;
                playing_history[tl_flags_frame[2:0]] <= playing_now;
                train_history[tl_flags_frame[2:0]]   <= train_enable;
            end else if (!playing_now) begin
                playing_history[tl_flags_frame[2:0]] <= 1'b0;
            end
        end
    end

    // The distributor decides frame m about two frames after the timeline
    // has passed it, so it reads the flags of that frame from the history.
    // It uses them at xb_start (frame xb_frame) and at the boundary that
    // follows (frame xb_frame + 1).
    always_ff @(posedge clk_dsp or posedge rst_flags) begin
        if (rst_flags)          loop_next <= '0;
        else if (xb_start[0]) loop_next <= xb_frame[0][2:0] + 3'd1;
    end

    assign loop_index = xb_start[0] ? xb_frame[0][2:0] : loop_next;

    // ========================================================================
    // Update loop
    // ========================================================================
    logic [7:0]   epoch;
    logic [31:0]  epoch_status;
    logic [31:0]  apply_errors;
    logic [31:0]  windows;
    logic         apply_overrun;
    logic         apply_cancelled;
    logic         loop_fault;
    logic [2:0]   loop_gain_shift;
    logic         phase_loop_enable;
    logic [23:0]  target_delay;
    logic [55:0]  tone_offset;
    logic [71:0]  fit_weight;
    logic [71:0]  center_weight;

    update_loop #(
        .L      (L),
        .RESETS (3)
    ) u_update_loop (
        .clk_dsp           (clk_dsp),
        .rst_dsp           (rst_loop),
        .rst_dsp_apply     (rst_loop_apply),
        .rst_dsp_comb      (rst_loop_cross),
        .period            (loop_period),
        .train_enable      (train_history[loop_index]),
        .comb_playing      (playing_history[loop_index]),
        .check_done        (check_done),
        .check_failed      (check_failed),
        .realign           (realign_loop),
        .fb0_valid         (fb_valid[0]),
        .fb0_frame         (fb_frame[0]),
        .fb0_bad           (fb_bad[0]),
        .fb1_valid         (fb_valid[1]),
        .fb1_frame         (fb_frame[1]),
        .fb1_bad           (fb_bad[1]),
        .xb_start          (xb_start[0]),
        .xb_frame          (xb_frame[0]),
        .xb0_flip          (xb_flip[0]),
        .xb0_changed_mask  (xb_changed_mask[0]),
        .xb1_flip          (xb_flip[1]),
        .xb1_changed_mask  (xb_changed_mask[1]),
        .lane_bin0         (lane_bin[0]),
        .lane_bin1         (lane_bin[1]),
        .eq0_valid         (eq_valid[0]),
        .eq0_slot          (eq_slot[0]),
        .eq0_frame         (eq_frame[0]),
        .eq0_i             (eq_i[0]),
        .eq0_q             (eq_q[0]),
        .eq0_bad           (eq_bad[0]),
        .eq0_disabled      (eq_disabled[0]),
        .eq0_untrained     (eq_untrained[0]),
        .eq1_valid         (eq_valid[1]),
        .eq1_slot          (eq_slot[1]),
        .eq1_frame         (eq_frame[1]),
        .eq1_i             (eq_i[1]),
        .eq1_q             (eq_q[1]),
        .eq1_bad           (eq_bad[1]),
        .eq1_disabled      (eq_disabled[1]),
        .eq1_untrained     (eq_untrained[1]),
        .coef_we           (coef_we),
        .coef_band         (coef_band),
        .coef_slot         (coef_slot),
        .coef_sel          (coef_sel),
        .coef_data         (coef_data),
        .apply_valid       (apply_valid),
        .apply_frame       (apply_frame),
        .apply_mask0       (apply_mask[0]),
        .apply_mask1       (apply_mask[1]),
        .untrained_mask0   (untrained_mask[0]),
        .untrained_mask1   (untrained_mask[1]),
        .epoch_status      (epoch_status),
        .apply_errors      (apply_errors),
        .epoch             (epoch),
        .event_overrun     (apply_overrun),
        .event_cancel      (apply_cancelled),
        .loop_fault        (loop_fault),
        .clk_comb          (clk_comb),
        .rst_comb          (rst_loop_comb),
        .rst_cordic        (rst_loop_cordic),
        .loop_gain_shift   (loop_gain_shift),
        .phase_loop_enable (phase_loop_enable),
        .target_delay      (target_delay),
        .tone_offset       (tone_offset),
        .fit_weight        (fit_weight),
        .center_weight     (center_weight),
        .windows           (windows)
    );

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
        .rst       (rst_pps),
        .pps       (pps),
        .tl_slot   (tl_copy_slot[2]),
        .tl_frame  (tl_copy_frame[2]),
        .pps_tag   (pps_tag),
        .pps_frame (pps_frame),
        .pps_event ()
    );

    // The distributor decides the apply of frame F at its boundary, about
    // two and a half frames after sample 32F, so the epoch is taken three
    // frames late.
    link_framer #(
        .LANES     (L),
        .EPOCH_LAG (3),
        .RESETS    (FRAMER_RESETS)
    ) u_link_framer (
        .clk             (clk_dsp),
        .rst             (rst_framer),
        .tl_slot         (tl_copy_slot[3]),
        .tl_frame        (tl_copy_frame[3]),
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
        .aligned         (tl_copy_aligned[3]),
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
        .rst_dsp         (rst_link_tx),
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
    logic        req_sram;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        done_dsp;
    logic [31:0] answer_dsp;
    logic        error_dsp;
    logic        done_comb;
    logic [31:0] answer_comb;
    logic        error_comb;
    logic        done_sram;
    logic [31:0] answer_sram;
    logic        error_sram;
    logic [8:0]  status;
    logic [9:0]  event_set;
    logic [1:0]  adc_lost_last;
    logic        ref_lost_last;
    logic        loop_fault_last;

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
        .req_sram    (req_sram),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .done_dsp    (done_dsp),
        .answer_dsp  (answer_dsp),
        .error_dsp   (error_dsp),
        .done_comb   (done_comb),
        .answer_comb (answer_comb),
        .error_comb  (error_comb),
        .done_sram   (done_sram),
        .answer_sram (answer_sram),
        .error_sram  (error_sram)
    );

    // status and event bits
    always_ff @(posedge clk_dsp or posedge rst_flags) begin
        if (rst_flags) begin
            adc_lost_last   <= '0;
            ref_lost_last   <= 1'b0;
            loop_fault_last <= 1'b0;
        end else begin
            adc_lost_last   <= adc_lost;
            ref_lost_last   <= ref_lost;
            loop_fault_last <= loop_fault;
        end
    end

    // comb register write gate
    // Comb register writes are taken only once TRAIN_ENABLE has been clear
    // for 1024 dsp cycles, so that no window can use a value written near
    // its match, whose comb cycle differs between the two images.
    logic [10:0] train_clear_cycles;
    logic        comb_write_open;

    always_ff @(posedge clk_dsp or posedge rst_flags) begin
        if (rst_flags) begin
            train_clear_cycles <= 11'd1024;
            comb_write_open    <= 1'b1;
        end else begin
            if (train_enable)                 train_clear_cycles <= '0;
            else if (!train_clear_cycles[10]) train_clear_cycles <= train_clear_cycles + 1'b1;
            comb_write_open <= !train_enable && train_clear_cycles >= 11'd1023;
        end
    end

    assign status    = {link_phase_good, comb_playing, frozen_frame, adc_lost,
                        ref_lost, released, tl_flags_aligned};
    assign event_set = {loop_fault && !loop_fault_last, late_event, apply_cancelled,
                        adc_lost & ~adc_lost_last, ref_lost && !ref_lost_last, apply_overrun,
                        realign, band_fault};

    host_regs #(
        .LANES  (L),
        .RESETS (4)
    ) u_host_regs (
        .clk               (clk_dsp),
        .rst               (rst_host_regs),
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
        .active_period     (active_period),
        .status            (status),
        .pll_c_locked      (pll_c_locked),
        .frame_count       (tl_flags_frame),
        .comb_period       (comb_period),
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
        .strobe_phase      (strobe_phase),
        .strobe_edge_set   (strobe_edges),
        .host_irq          (host_irq)
    );

    comb_regs u_comb_regs (
        .clk               (clk_comb),
        .rst               (rst_comb_regs),
        .req_toggle        (req_comb),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .done_toggle       (done_comb),
        .answer            (answer_comb),
        .error             (error_comb),
        .write_open        (comb_write_open),
        .cb_wr             (),
        .cb_rd             (),
        .cb_addr           (),
        .cb_wdata          (),
        .cb_rdata_in       ('0),
        .cb_ack_in         (1'b0),
        .loop_gain_shift   (loop_gain_shift),
        .phase_loop_enable (phase_loop_enable),
        .target_delay      (target_delay),
        .tone_offset       (tone_offset),
        .fit_weight        (fit_weight),
        .center_weight     (center_weight),
        .windows           (windows)
    );

    // ========================================================================
    // SRAM and DAC
    // ========================================================================
    logic        sb_wr;
    logic        sb_rd;
    logic [15:0] sb_addr;
    logic [31:0] sb_wdata;
    logic [31:0] sb_rdata;
    logic        sb_ack;

    host_bridge u_sram_bridge (
        .clk         (clk_sram),
        .rst         (rst_sram_bridge),
        .req_toggle  (req_sram),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .done_toggle (done_sram),
        .answer      (answer_sram),
        .error       (error_sram),
        .bus_wr      (sb_wr),
        .bus_rd      (sb_rd),
        .bus_addr    (sb_addr),
        .bus_wdata   (sb_wdata),
        .bus_rdata   (sb_rdata),
        .bus_ack     (sb_ack)
    );

    sram_subsystem #(
        .L (L)
    ) u_sram (
        .clk_dsp         (clk_dsp),
        .rst_dsp         (rst_sram_dsp),
        .rst_dsp_sram    (rst_sram_cross),
        .clk_sram        (clk_sram),
        .rst_sram        (rst_sram_unit[0]),
        .rst_playout     (rst_playout),
        .rst_ring        (rst_sram_unit[3]),
        .rst_snapshot    (rst_sram_unit[4]),
        .rst_ctrl        (rst_sram_unit[5]),
        .tl_slot         (tl_copy_slot[4]),
        .tl_frame        (tl_copy_frame[4]),
        .tl_aligned      (tl_copy_aligned[4]),
        .in_sample       (in_sample),
        .comb_run        (comb_run),
        .comb_period     (active_period),
        .comb_playing    (),
        .comb_active_dsp (comb_active),
        .rq_valid        (rq_valid),
        .rq_slot         (rq_slot),
        .rq_i            (rq_i),
        .rq_q            (rq_q),
        .rq_invalid      (rq_invalid),
        .rb_wr           (sb_wr),
        .rb_rd           (sb_rd),
        .rb_addr         (sb_addr),
        .rb_wdata        (sb_wdata),
        .rb_rdata        (sb_rdata),
        .rb_ack          (sb_ack),
        .dac_data_p      (dac_data_p),
        .dac_clk_p       (dac_clk_p),
        .sram_clk        (sram_clk),
        .sram_addr       (sram_addr),
        .sram_dq         (sram_dq),
        .sram_ce_n       (sram_ce_n),
        .sram_we_n       (sram_we_n),
        .sram_oe_n       (sram_oe_n),
        .sram_adv_n      (sram_adv_n)
    );

endmodule
