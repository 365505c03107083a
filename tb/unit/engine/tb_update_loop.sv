// ============================================================================
// tb_update_loop.sv   whole update loop against the model's UpdateLoop
// ============================================================================

module tb_update_loop #(
    parameter int L = 26
);

    string directory;
    string scenario;
    real   comb_half;
    int    errors = 0;

    logic clk_dsp = 1'b0;
    logic clk_comb = 1'b0;
    always #5.0 clk_dsp = !clk_dsp;
    initial forever #(comb_half) clk_comb = !clk_comb;

    initial begin
        if (!$value$plusargs("dir=%s", directory)) directory = "build/engine/loop_plain";
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "plain";
        if (!$value$plusargs("comb_half=%f", comb_half)) comb_half = 5.5555;
    end

    // ========================================================================
    // Vectors
    // ========================================================================
    logic [73:0]  lanes [1 << 18];
    logic [159:0] lane_bins [2];
    logic [44:0]  expect_writes [16384];
    logic [111:0] expect_applies [256];
    logic [64:0]  flips [32];
    logic [63:0]  cancel_frames [256];
    logic [50:0]  events [256];
    logic [31:0]  config_words [48];
    int           period, frames, write_count, apply_count, reset_cycle, flip_count, event_count, repeat_frames;

    initial begin
        $readmemh({directory, "/loop_lanes.hex"}, lanes);
        $readmemh({directory, "/loop_bins.hex"}, lane_bins);
        $readmemh({directory, "/loop_writes.hex"}, expect_writes);
        $readmemh({directory, "/loop_applies.hex"}, expect_applies);
        $readmemh({directory, "/loop_flips.hex"}, flips);
        $readmemh({directory, "/loop_cancels.hex"}, cancel_frames);
        $readmemh({directory, "/loop_config.hex"}, config_words);
        $readmemh({directory, "/loop_events.hex"}, events);
        period        = config_words[0];
        frames        = config_words[2];
        write_count   = config_words[3];
        apply_count   = config_words[4];
        reset_cycle   = config_words[5];
        flip_count    = config_words[6];
        event_count   = config_words[42];
        repeat_frames = config_words[43];
        if (32 * repeat_frames > $size(lanes) || apply_count > $size(expect_applies)
            || write_count > $size(expect_writes) || event_count >= $size(events)
            || int'(config_words[23]) > $size(cancel_frames)) begin
            $display("FAIL  %s: vectors larger than the testbench tables", scenario);
            $finish;
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================
    logic rst_dsp = 1'b1;
    logic rst_dsp_comb = 1'b1;
    logic rst_comb = 1'b1;

    // ========================================================================
    // Streams: bins lead the crossbar by 40 cycles, the equalizer lags 20
    // ========================================================================
    int   cycle = -64;
    logic running = 1'b0;
    logic train_enable, realign, stalled;
    logic fb0_bad, fb1_bad;

    assign train_enable = !(cycle >= 32 * int'(config_words[21]) && cycle < 32 * int'(config_words[22]));
    assign stalled      = int'(config_words[28]) >= 0 && cycle >= 32 * int'(config_words[28])
                          && cycle < 32 * int'(config_words[29]);

    // an engine held off the coefficient FIFO, as by a slow comb clock
    always @(stalled) begin
        if (stalled) force dut.u_engine.coef_full = 1'b1;
        else         release dut.u_engine.coef_full;
    end

    // Backlog overflow
    // The ninth waiting entry is the WINDOW_END that arises at the boundary
    // of its window end, 16 cycles after the crossbar put out the frame before.
    // Alone in the slots it overflows in the next cycle, and protocol_error
    // and loop_fault follow one and two cycles after that.
    localparam int ERROR_AFTER = 2;
    localparam int FAULT_AFTER = 3;

    int ninth_arose;
    int fault_at = -1;
    int error_at = -1;

    assign ninth_arose = 32 * (int'(config_words[40]) - 1) + 16;

    // Events next to a resolve
    // Each event lands a signed number of dsp cycles from the resolve of its
    // F, which the distributor makes at the boundary 16 cycles after the
    // crossbar put out frame F - 1. A realign is high for its whole cycle, a
    // crossing reset is asserted 3 ns into its cycle.
    localparam int REALIGN            = 0;
    localparam int CROSSING_RESET     = 1;
    localparam int TAKE_REALIGN       = 2;
    localparam int DSP_CROSSING_RESET = 3;

    function automatic int resolve_of(input logic [31:0] target);
        return 32 * (int'(target) - 1) + 16;
    endfunction

    function automatic int event_at(input int n);
        return resolve_of(events[n][31:0]) + int'($signed(events[n][47:32]));
    endfunction

    // a realign at an APPLY take falls between E and F
    function automatic int span_at(input int n);
        if (int'(events[n][49:48]) == TAKE_REALIGN) return 32 * (int'(events[n][31:0]) - (1 << (period - 2)));
        return event_at(n);
    endfunction

    int   realign_next = 0;
    logic realign_event;
    int   resolve_next = 0;
    int   resolves_seen = 0;

    assign realign_event = realign_next < event_count && cycle == event_at(realign_next);

    always_ff @(posedge clk_dsp) begin
        if (realign_next < event_count && (int'(events[realign_next][49:48]) != REALIGN
                                           || cycle >= event_at(realign_next)))
            realign_next <= realign_next + 1;
    end

    // The resolve of each event's F must come in its predicted cycle with an
    // apply taken, or never for an event that drops the record first.
    always_ff @(posedge clk_dsp) begin
        if (event_count > 0 && dut.u_distributor.resolve) begin
            for (int n = 0; n < event_count; n++) begin
                if (dut.u_distributor.boundary_frame == events[n][31:0]) begin
                    resolves_seen++;
                    if (cycle != resolve_of(events[n][31:0]) || dut.u_distributor.closed_state != 2'd2
                        || !events[n][50]) begin
                        $display("FAIL  resolve of frame %0d at cycle %0d, state %0d, predicted at cycle %0d %s",
                                 events[n][31:0], cycle, dut.u_distributor.closed_state,
                                 resolve_of(events[n][31:0]), events[n][50] ? "with an apply taken" : "never");
                        errors++;
                    end
                end
            end
        end
    end

    // Errors are charged to the event whose span holds them, from two frames
    // before it to two frames before the next one.
    int event_errors [256];
    int event_span = 0;
    int span_errors = 0;

    always_ff @(posedge clk_dsp) begin
        if (event_span < event_count && cycle == (event_span + 1 < event_count ? span_at(event_span + 1) - 64
                                                                               : 32 * (frames - 2) - 1)) begin
            event_errors[event_span] <= errors - span_errors;
            span_errors <= errors;
            event_span  <= event_span + 1;
        end
    end

    // Realigns next to an APPLY take
    // From the MASK of band 0 that opens the apply of an event's F, the
    // distributor is held off the coefficient FIFO until that MASK, the MASK
    // of band 1 and the APPLY all wait in it, and for TAKE_LEAD cycles more.
    // It then takes one entry per cycle, so the APPLY is taken three cycles
    // after the pop of that MASK and a realign can come before it. The pop is
    // watched rather than predicted, because a released force reaches the
    // distributor a cycle late in Verilator. The OUTCOME must
    // arise in the cycle of the take for an earlier realign, in the cycle
    // after it for a realign in that cycle, and in the cycle of a later one.
    localparam int TAKE_LEAD = 2;

    typedef enum logic [1:0] {TAKE_WAIT, TAKE_FILL, TAKE_HELD, TAKE_PLACED} take_t;

    take_t       take_state = TAKE_WAIT;
    int          take_next = 0;
    int          take_fill = 0;
    int          take_release, take_cycle, take_realign_at, take_arise, take_end;
    logic        take_armed, take_hold, take_realign, head_mask;
    logic [47:0] take_entry;
    logic        take_failed [256];

    initial for (int n = 0; n < 256; n++) take_failed[n] = 1'b0;

    assign head_mask    = dut.u_coefficient_fifo.rd_level != '0 && dut.u_coefficient_fifo.rd_data[47:46] == 2'b01
                          && !dut.u_coefficient_fifo.rd_data[44];
    assign take_armed   = take_next < event_count && int'(events[take_next][49:48]) == TAKE_REALIGN
                          && cycle >= 32 * (int'(events[take_next][31:0]) - (1 << (period - 2)));
    assign take_hold    = take_armed && (take_state == TAKE_WAIT && head_mask || take_state == TAKE_FILL
                                         || take_state == TAKE_HELD && cycle < take_release);
    assign take_realign = take_armed && take_state == TAKE_PLACED && cycle == take_realign_at;

    always @(take_hold) begin
        if (take_hold) force dut.u_distributor.entry_empty = 1'b1;
        else           release dut.u_distributor.entry_empty;
    end

    always_ff @(posedge clk_dsp) begin
        int          offset, placed_take, placed_realign, placed_arise;
        logic [31:0] target;
        target = events[take_next][31:0];
        offset = int'($signed(events[take_next][47:32]));
        if (take_next < event_count && int'(events[take_next][49:48]) != TAKE_REALIGN) begin
            take_next <= take_next + 1;
        end else if (take_armed) begin
            case (take_state)
                TAKE_WAIT: begin
                    if (head_mask) take_state <= TAKE_FILL;
                    take_fill <= 0;
                end
                TAKE_FILL: begin
                    take_fill <= take_fill + 1;
                    if (int'(dut.u_coefficient_fifo.rd_level) >= 3) begin
                        take_state   <= TAKE_HELD;
                        take_release <= cycle + TAKE_LEAD + 1;
                    end else if (take_fill > 64) begin
                        $display("FAIL  apply of frame %0d: MASK, MASK and APPLY not all in the FIFO by cycle %0d",
                                 target, cycle);
                        take_failed[take_next] = 1'b1;
                        errors++;
                        take_state <= TAKE_WAIT;
                        take_next  <= take_next + 1;
                    end
                end
                TAKE_HELD: begin
                    if (cycle >= take_release && dut.u_distributor.entry_pop) begin
                        placed_take    = cycle + 3;
                        placed_realign = placed_take + offset;
                        placed_arise   = offset < 0 ? placed_take : offset == 0 ? placed_take + 1 : placed_realign;
                        take_state      <= TAKE_PLACED;
                        take_cycle      <= placed_take;
                        take_realign_at <= placed_realign;
                        take_arise      <= placed_arise;
                        take_end        <= placed_arise + 1 > (offset > 0 ? placed_realign : placed_take) + 2
                                           ? placed_arise + 1 : (offset > 0 ? placed_realign : placed_take) + 2;
                        if (offset < -2 || dut.u_coefficient_fifo.rd_data[47:46] != 2'b01
                            || dut.u_coefficient_fifo.rd_data[44] || int'(dut.u_coefficient_fifo.rd_level) < 3) begin
                            $display("FAIL  apply of frame %0d: head %h at %0d entries when released, offset %0d",
                                     target, dut.u_coefficient_fifo.rd_data, dut.u_coefficient_fifo.rd_level, offset);
                            take_failed[take_next] = 1'b1;
                            errors++;
                        end
                    end else if (cycle > take_release + 4) begin
                        $display("FAIL  apply of frame %0d: distributor not released by cycle %0d", target, cycle);
                        take_failed[take_next] = 1'b1;
                        errors++;
                        take_state <= TAKE_WAIT;
                        take_next  <= take_next + 1;
                    end
                end
                default: begin
                    if (cycle == take_cycle) begin
                        take_entry <= dut.u_distributor.entry_word;
                        if (!dut.u_distributor.take_apply || dut.u_distributor.entry_word[31:0] != target) begin
                            $display("FAIL  APPLY of frame %0d not taken at cycle %0d, entry %h", target, cycle,
                                     dut.u_distributor.entry_word);
                            take_failed[take_next] = 1'b1;
                            errors++;
                        end
                    end
                    if (cycle > take_cycle && cycle <= take_arise
                        && (dut.u_distributor.outcome_pending || event_cancel)) begin
                        $display("FAIL  realign %0d cycles from the APPLY take of frame %0d: OUTCOME %b and cancel %b at cycle %0d, before the OUTCOME due from cycle %0d",
                                 offset, target, dut.u_distributor.outcome_pending, event_cancel, cycle,
                                 take_arise + 1);
                        take_failed[take_next] = 1'b1;
                        errors++;
                    end
                    if (cycle == take_arise + 1) begin
                        if (!dut.u_distributor.outcome_pending || !event_cancel
                            || dut.u_distributor.outcome_entry[39:37] != 3'd1
                            || dut.u_distributor.outcome_entry[35:31] != {take_entry[41:40], 3'b000}
                            || dut.u_distributor.outcome_entry[7:0] != take_entry[39:32]) begin
                            $display("FAIL  realign %0d cycles from the APPLY take of frame %0d: OUTCOME %b entry %h and cancel %b at cycle %0d, expected tag %0d epoch %0d and no band",
                                     offset, target, dut.u_distributor.outcome_pending, dut.u_distributor.outcome_entry,
                                     event_cancel, cycle, take_entry[41:40], take_entry[39:32]);
                            take_failed[take_next] = 1'b1;
                            errors++;
                        end
                    end
                    if (cycle >= (offset > 0 ? take_realign_at : take_cycle) + 2 && apply_valid) begin
                        $display("FAIL  realign %0d cycles from the APPLY take of frame %0d: apply port up at cycle %0d",
                                 offset, target, cycle);
                        take_failed[take_next] = 1'b1;
                        errors++;
                    end
                    if (cycle == take_end) begin
                        $display("take %0d: APPLY of frame %0d taken at cycle %0d, realign at %0d, OUTCOME from %0d",
                                 take_next, target, take_cycle, take_realign_at, take_arise + 1);
                        take_state <= TAKE_WAIT;
                        take_next  <= take_next + 1;
                    end
                end
            endcase
        end
    end

    assign realign = xb_start && int'(config_words[27]) >= 0 && xb_frame == config_words[27] || realign_event
                     || take_realign;

    // ========================================================================
    // Held FIFO readers
    // ========================================================================
    // The distributor is held off the coefficient FIFO over a range of dsp
    // cycles. The engine is held off the status FIFO from a dsp cycle until a
    // later one, or until a set number of comb cycles after the correlator
    // took the next end marker (+release).
    logic coefficient_held;
    logic status_held = 1'b0;
    logic status_hold_done = 1'b0;
    int   release_after = -1;
    int   marker_cycles = -1;

    initial if (!$value$plusargs("release=%d", release_after)) release_after = -1;

    assign coefficient_held = int'(config_words[31]) >= 0 && cycle >= int'(config_words[31])
                              && cycle < int'(config_words[32]);

    always @(coefficient_held) begin
        if (coefficient_held) force dut.u_distributor.entry_empty = 1'b1;
        else                  release dut.u_distributor.entry_empty;
    end

    always_ff @(posedge clk_comb) begin
        if (status_held && (marker_cycles >= 0 || dut.tap_pop && !dut.tap_empty && dut.tap_data[73]))
            marker_cycles <= marker_cycles + 1;
        if (!status_held && !status_hold_done && int'(config_words[33]) >= 0 && running
            && cycle >= int'(config_words[33])) begin
            status_held <= 1'b1;
        end else if (status_held && (int'(config_words[34]) >= 0 ? cycle >= int'(config_words[34])
                                                                 : marker_cycles == release_after)) begin
            status_held      <= 1'b0;
            status_hold_done <= 1'b1;
        end
    end

    always @(status_held) begin
        if (status_held) force dut.u_engine.status_empty = 1'b1;
        else             release dut.u_engine.status_empty;
    end

    initial begin
        #1;
        if (int'(config_words[33]) >= 0 && int'(config_words[34]) < 0 && release_after < 0) begin
            $display("FAIL  %s: status hold without +release", scenario);
            errors++;
        end
    end

    always_ff @(posedge clk_dsp) if (running) cycle <= cycle + 1;

    logic               fb_valid, xb_start;
    logic [31:0]        fb_frame, xb_frame;
    logic               xb0_flip, xb1_flip;
    logic [31:0]        xb0_changed, xb1_changed;
    logic               eq_valid [2];
    logic [4:0]         eq_slot [2];
    logic [31:0]        eq_frame [2];
    logic signed [17:0] eq_i [2], eq_q [2];
    logic               eq_disabled [2];

    always_comb begin
        int position;
        fb_valid    = running && cycle + 40 >= 0;
        fb_frame    = 32'((cycle + 40) / 32);
        fb0_bad     = int'(config_words[37]) == 0 && fb_frame >= config_words[38] && fb_frame < config_words[39];
        fb1_bad     = int'(config_words[37]) == 1 && fb_frame >= config_words[38] && fb_frame < config_words[39];
        xb_start    = running && cycle >= 0 && cycle % 32 == 0;
        xb_frame    = 32'(cycle / 32);
        xb0_flip    = 1'b0;
        xb1_flip    = 1'b0;
        xb0_changed = '0;
        xb1_changed = '0;
        for (int k = 0; k < flip_count; k++) begin
            if (xb_start && xb_frame == 32'(flips[k][64:33])) begin
                if (flips[k][32]) begin
                    xb1_flip    = 1'b1;
                    xb1_changed = flips[k][31:0];
                end else begin
                    xb0_flip    = 1'b1;
                    xb0_changed = flips[k][31:0];
                end
            end
        end
        position = cycle - 20;
        for (int b = 0; b < 2; b++) begin
            logic [73:0] word;
            word           = position >= 0 && position < 32 * frames ? lanes[position % (32 * repeat_frames)] : '0;
            eq_valid[b]    = running && position >= 0 && position < 32 * frames;
            eq_slot[b]     = 5'(position % 32);
            eq_frame[b]    = 32'(position / 32);
            eq_i[b]        = word[37*b +: 18];
            eq_q[b]        = word[37*b + 18 +: 18];
            eq_disabled[b] = word[37*b + 36];
        end
    end

    // ========================================================================
    // Unit under test
    // ========================================================================
    logic               coef_we, coef_band, apply_valid, event_overrun, event_cancel, loop_fault;
    logic [4:0]         coef_slot;
    logic [2:0]         coef_sel;
    logic [35:0]        coef_data;
    logic [31:0]        apply_frame, apply_mask0, apply_mask1, untrained_mask0, untrained_mask1;
    logic [31:0]        epoch_status, apply_errors, windows;
    logic [7:0]         epoch;

    update_loop #(.L(L)) dut (
        .clk_dsp           (clk_dsp),
        .rst_dsp           (rst_dsp),
        .rst_dsp_apply     (rst_dsp),
        .rst_dsp_comb      (rst_dsp_comb),
        .period            (4'(period)),
        .train_enable      (train_enable),
        .comb_playing      (1'b1),
        .check_done        (1'b0),
        .check_failed      (1'b0),
        .realign           (realign),
        .fb0_valid         (fb_valid),
        .fb0_frame         (fb_frame),
        .fb0_bad           (fb0_bad),
        .fb1_valid         (fb_valid),
        .fb1_frame         (fb_frame),
        .fb1_bad           (fb1_bad),
        .xb_start          (xb_start),
        .xb_frame          (xb_frame),
        .xb0_flip          (xb0_flip),
        .xb0_changed_mask  (xb0_changed),
        .xb1_flip          (xb1_flip),
        .xb1_changed_mask  (xb1_changed),
        .lane_bin0         (lane_bins[0]),
        .lane_bin1         (lane_bins[1]),
        .eq0_valid         (eq_valid[0]),
        .eq0_slot          (eq_slot[0]),
        .eq0_frame         (eq_frame[0]),
        .eq0_i             (eq_i[0]),
        .eq0_q             (eq_q[0]),
        .eq0_bad           (1'b0),
        .eq0_disabled      (eq_disabled[0]),
        .eq0_untrained     (1'b0),
        .eq1_valid         (eq_valid[1]),
        .eq1_slot          (eq_slot[1]),
        .eq1_frame         (eq_frame[1]),
        .eq1_i             (eq_i[1]),
        .eq1_q             (eq_q[1]),
        .eq1_bad           (1'b0),
        .eq1_disabled      (eq_disabled[1]),
        .eq1_untrained     (1'b0),
        .coef_we           (coef_we),
        .coef_band         (coef_band),
        .coef_slot         (coef_slot),
        .coef_sel          (coef_sel),
        .coef_data         (coef_data),
        .apply_valid       (apply_valid),
        .apply_frame       (apply_frame),
        .apply_mask0       (apply_mask0),
        .apply_mask1       (apply_mask1),
        .untrained_mask0   (untrained_mask0),
        .untrained_mask1   (untrained_mask1),
        .epoch_status      (epoch_status),
        .apply_errors      (apply_errors),
        .epoch             (epoch),
        .event_overrun     (event_overrun),
        .event_cancel      (event_cancel),
        .loop_fault        (loop_fault),
        .clk_comb          (clk_comb),
        .rst_comb          (rst_comb),
        .rst_cordic        (rst_comb),
        .loop_gain_shift   (config_words[7][2:0]),
        .phase_loop_enable (config_words[7][8]),
        .target_delay      (config_words[8][23:0]),
        .tone_offset       ({config_words[12][13:0], config_words[11][13:0], config_words[10][13:0],
                             config_words[9][13:0]}),
        .fit_weight        ({config_words[16][17:0], config_words[15][17:0], config_words[14][17:0],
                             config_words[13][17:0]}),
        .center_weight     ({config_words[20][17:0], config_words[19][17:0], config_words[18][17:0],
                             config_words[17][17:0]}),
        .windows           (windows)
    );

    // ========================================================================
    // Lane paths
    // ========================================================================
    // A lane path of each band takes the coefficient and apply ports, so the
    // banks of its crossbar, Farrow resampler and equalizer are seen. Its bin
    // stream leads the crossbar reads by 38 cycles, which puts its frame
    // starts on xb_start, as at the top level, and its samples are zero.
    localparam int LANE_STAGES = 3;
    string lane_stage_name [LANE_STAGES] = '{"crossbar", "resampler", "equalizer"};

    logic        lane_fb_valid;
    logic [4:0]  lane_fb_bin;
    logic [31:0] lane_fb_frame_next;
    logic        lane_start [2];
    logic [31:0] lane_start_frame [2];
    logic        lane_valid [2][LANE_STAGES];
    logic [4:0]  lane_slot [2][LANE_STAGES];
    logic [31:0] lane_frame [2][LANE_STAGES];
    logic        lane_flip [2][LANE_STAGES];
    logic        lane_bank_now [2][LANE_STAGES];

    assign lane_fb_valid      = running && cycle + 38 >= 0;
    assign lane_fb_bin        = 5'((cycle + 38) % 32);
    assign lane_fb_frame_next = 32'((cycle + 39) / 32);

    for (genvar b = 0; b < 2; b++) begin : g_lanes
        lane_path #(.BAND(b), .L(L)) u_lane_path (
            .clk               (clk_dsp),
            .rst               (rst_dsp),
            .fb_valid          (lane_fb_valid),
            .fb_bin            (lane_fb_bin),
            .fb_i              (18'sd0),
            .fb_q              (18'sd0),
            .fb_frame_next     (lane_fb_frame_next),
            .fb_bad            (1'b0),
            .rb_wr             (1'b0),
            .rb_rd             (1'b0),
            .rb_addr           (16'd0),
            .rb_wdata          (32'd0),
            .rb_rdata          (),
            .rb_ack            (),
            .flip_request      (1'b0),
            .flip_pending      (),
            .sat_clear         (1'b0),
            .sat_count         (),
            .untrained_invalid (1'b0),
            .coef_we           (coef_we),
            .coef_band         (coef_band),
            .coef_slot         (coef_slot),
            .coef_sel          (coef_sel),
            .coef_data         (coef_data),
            .apply_valid       (apply_valid),
            .apply_frame       (apply_frame),
            .apply_mask        (b == 0 ? apply_mask0 : apply_mask1),
            .untrained_mask    (b == 0 ? untrained_mask0 : untrained_mask1),
            .xb_start          (lane_start[b]),
            .xb_frame          (lane_start_frame[b]),
            .xb_flip           (),
            .xb_flip_frame     (),
            .xb_changed_mask   (),
            .eq_valid          (),
            .eq_slot           (),
            .eq_frame          (),
            .eq_i              (),
            .eq_q              (),
            .eq_bad            (),
            .eq_disabled       (),
            .eq_untrained      (),
            .lane_bin          (),
            .rq_valid          (),
            .rq_slot           (),
            .rq_frame          (),
            .rq_i              (),
            .rq_q              (),
            .rq_invalid        ()
        );

        // The crossbar keeps no bank, so its stage reports the apply bit of
        // each slot read, and the testbench keeps the bank.
        assign lane_valid[b][0]    = u_lane_path.u_crossbar.xb_valid;
        assign lane_slot[b][0]     = u_lane_path.u_crossbar.xb_slot;
        assign lane_frame[b][0]    = u_lane_path.u_crossbar.xb_frame;
        assign lane_flip[b][0]     = u_lane_path.u_crossbar.xb_apply;
        assign lane_bank_now[b][0] = 1'b0;
        assign lane_valid[b][1]    = u_lane_path.u_farrow.tag_in.valid;
        assign lane_slot[b][1]     = u_lane_path.u_farrow.tag_in.slot;
        assign lane_frame[b][1]    = u_lane_path.u_farrow.tag_in.frame;
        assign lane_flip[b][1]     = u_lane_path.u_farrow.flip;
        assign lane_bank_now[b][1] = u_lane_path.u_farrow.bank_now;
        assign lane_valid[b][2]    = u_lane_path.u_equalizer.tag_in.valid;
        assign lane_slot[b][2]     = u_lane_path.u_equalizer.tag_in.slot;
        assign lane_frame[b][2]    = u_lane_path.u_equalizer.tag_in.frame;
        assign lane_flip[b][2]     = u_lane_path.u_equalizer.flip;
        assign lane_bank_now[b][2] = u_lane_path.u_equalizer.bank_now;
    end

    // ========================================================================
    // Checks
    // ========================================================================
    logic [44:0] seen_writes [16384];
    int          seen_count = 0;
    int          applies_seen = 0;
    int          last_write_cycle = 0;
    int          worst_margin = 1 << 30;
    int          cancels_seen = 0;

    // ------------------------------------------------------------------------
    // Loop FIFO levels and full flags
    // ------------------------------------------------------------------------
    // The flags are compared with the level only where no flag is forced.
    int coefficient_watch_errors, coefficient_full_cycles, coefficient_flag_checks, coefficient_most;
    int status_watch_errors, status_full_cycles, status_flag_checks, status_most;

    fifo_watch #(.NAME("coefficient"), .DEPTH_LOG2(4), .LIMIT(15)) u_coefficient_watch (
        .clk         (clk_comb),
        .rst         (rst_comb || rst_dsp_comb),
        .enable      (!stalled),
        .wr_ptr      (dut.u_coefficient_fifo.wr_ptr),
        .rd_ptr      (dut.u_coefficient_fifo.rd_ptr),
        .wr_full     (dut.u_coefficient_fifo.wr_full),
        .wr_overflow (dut.u_coefficient_fifo.wr_overflow),
        .errors      (coefficient_watch_errors),
        .full_cycles (coefficient_full_cycles),
        .checks      (coefficient_flag_checks),
        .most        (coefficient_most)
    );

    fifo_watch #(.NAME("status"), .DEPTH_LOG2(3), .LIMIT(8)) u_status_watch (
        .clk         (clk_dsp),
        .rst         (rst_comb || rst_dsp_comb),
        .enable      (1'b1),
        .wr_ptr      (dut.u_status_fifo.wr_ptr),
        .rd_ptr      (dut.u_status_fifo.rd_ptr),
        .wr_full     (dut.u_status_fifo.wr_full),
        .wr_overflow (dut.u_status_fifo.wr_overflow),
        .errors      (status_watch_errors),
        .full_cycles (status_full_cycles),
        .checks      (status_flag_checks),
        .most        (status_most)
    );

    // ------------------------------------------------------------------------
    // Entries across the loop FIFOs
    // ------------------------------------------------------------------------
    // Every coefficient entry that the engine forms reaches the distributor
    // once and in order, and so does every status entry the other way.
    logic [47:0] coefficient_queue [$];
    logic [39:0] status_queue [$];
    int          coefficient_passed = 0;
    int          status_passed = 0;
    int          sends_while_full = 0;
    int          most_sends_while_full = 0;

    always_ff @(posedge clk_comb) begin
        if (rst_comb || rst_dsp_comb) begin
            coefficient_queue.delete();
        end else if (dut.u_engine.send) begin
            coefficient_queue.push_back(dut.u_engine.send_entry);
        end
    end

    always_ff @(posedge clk_dsp) begin
        if (rst_comb || rst_dsp_comb) begin
            coefficient_queue.delete();
        end else if (dut.u_coefficient_fifo.rd_en && !dut.u_coefficient_fifo.rd_empty) begin
            if (coefficient_queue.size() == 0 || coefficient_queue[0] !== dut.u_coefficient_fifo.rd_data) begin
                if (errors < 10)
                    $display("FAIL  coefficient entry %h taken at cycle %0d, expected %h", dut.u_coefficient_fifo.rd_data,
                             cycle, coefficient_queue.size() == 0 ? 48'hx : coefficient_queue[0]);
                errors++;
            end
            if (coefficient_queue.size() > 0) void'(coefficient_queue.pop_front());
            coefficient_passed++;
        end
    end

    always_ff @(posedge clk_dsp) begin
        if (rst_comb || rst_dsp_comb) begin
            status_queue.delete();
        end else begin
            if (dut.u_distributor.status_write) status_queue.push_back(dut.u_distributor.status_entry);
            if (dut.u_distributor.status_write && dut.u_distributor.status_full) begin
                $display("FAIL  status entry sent into a full status FIFO at cycle %0d", cycle);
                errors++;
            end
        end
    end

    always_ff @(posedge clk_comb) begin
        if (rst_comb || rst_dsp_comb) begin
            status_queue.delete();
        end else if (dut.u_status_fifo.rd_en && !dut.u_status_fifo.rd_empty) begin
            if (status_queue.size() == 0 || status_queue[0] !== dut.u_status_fifo.rd_data) begin
                if (errors < 10)
                    $display("FAIL  status entry %h taken at cycle %0d, expected %h", dut.u_status_fifo.rd_data, cycle,
                             status_queue.size() == 0 ? 40'hx : status_queue[0]);
                errors++;
            end
            if (status_queue.size() > 0) void'(status_queue.pop_front());
            status_passed++;
        end
    end

    // The engine stalls behind a full coefficient FIFO with at most its
    // output and spare registers loaded.
    always_ff @(posedge clk_comb) begin
        if (!dut.u_coefficient_fifo.wr_full || stalled) begin
            sends_while_full <= 0;
        end else if (dut.u_engine.send) begin
            if (sends_while_full >= 2) begin
                $display("FAIL  engine formed a third entry behind a full coefficient FIFO at cycle %0d", cycle);
                errors++;
            end
            sends_while_full <= sends_while_full + 1;
            if (sends_while_full + 1 > most_sends_while_full) most_sends_while_full <= sends_while_full + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Status entries in the order in which they arose
    // ------------------------------------------------------------------------
    // A flip arises at its frame start, and a WINDOW_END or an OUTCOME when
    // the distributor decides it. The lanes of one UNTRAINED entry may come
    // from several flips.
    int          flip_cycle [64];
    logic [63:0] flip_waiting = '0;
    int          other_arise = -(1 << 30);
    int          arise [2];
    logic [1:0]  waiting = '0;
    logic [1:0]  pending_last = '0;
    string       kind_name [2] = '{"WINDOW_END", "OUTCOME"};

    always_ff @(posedge clk_dsp) begin
        logic [39:0] word;
        logic [1:0]  pending;
        int          kind;
        word    = dut.u_distributor.status_entry;
        kind    = int'(word[39:37]);
        pending = {dut.u_distributor.outcome_pending, dut.u_distributor.window_pending};
        pending_last <= pending;
        if (rst_dsp_comb) begin
            flip_waiting <= '0;
            waiting      <= '0;
            other_arise  <= -(1 << 30);
        end else begin
            for (int k = 0; k < 2; k++) begin
                if (pending[k] && !pending_last[k]) begin
                    waiting[k] <= 1'b1;
                    arise[k]   <= cycle;
                end
            end
            if (dut.u_distributor.status_write && kind <= 1) begin
                for (int n = 0; n < 64; n++) begin
                    if (flip_waiting[n] && flip_cycle[n] < arise[kind]) begin
                        $display("FAIL  %s arisen at cycle %0d sent before the UNTRAINED of band %0d slot %0d, flipped at frame %0d",
                                 kind_name[kind], arise[kind], n / 32, n % 32, flip_cycle[n] / 32);
                        errors++;
                    end
                end
                waiting[kind] <= 1'b0;
                other_arise   <= arise[kind];
            end
            if (dut.u_distributor.status_write && kind == 2) begin
                for (int n = 0; n < 32; n++) begin
                    int lane;
                    lane = 32 * int'(word[32]) + n;
                    if (word[n]) begin
                        if (!flip_waiting[lane]) begin
                            $display("FAIL  UNTRAINED of band %0d slot %0d without a flip at cycle %0d", word[32], n, cycle);
                            errors++;
                        end else begin
                            if (flip_cycle[lane] < other_arise) begin
                                $display("FAIL  UNTRAINED of band %0d slot %0d, flipped at frame %0d, sent after an entry arisen at cycle %0d",
                                         word[32], n, flip_cycle[lane] / 32, other_arise);
                                errors++;
                            end
                            for (int k = 0; k < 2; k++) begin
                                if (waiting[k] && arise[k] < flip_cycle[lane]) begin
                                    $display("FAIL  UNTRAINED of band %0d slot %0d, flipped at frame %0d, sent before the %s arisen at cycle %0d",
                                             word[32], n, flip_cycle[lane] / 32, kind_name[k], arise[k]);
                                    errors++;
                                end
                            end
                        end
                        flip_waiting[lane] <= 1'b0;
                    end
                end
            end
            for (int n = 0; n < 64; n++) begin
                if (n < 32 ? xb0_flip && xb0_changed[n] : xb1_flip && xb1_changed[n - 32]) begin
                    flip_waiting[n] <= 1'b1;
                    flip_cycle[n]   <= cycle;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status entries against rule 5
    // ------------------------------------------------------------------------
    // Every waiting entry carries the index of the frame start or boundary at
    // which it arose, counted in half frames (frame start m is 2m, boundary m
    // is 2m - 1). No entry may be sent while one of a lower index waits, but
    // UNTRAINED lanes are not ordered among themselves, because an UNTRAINED
    // entry may take the lanes of later flips of its band.
    typedef struct {
        int kind;
        int arose;
        int index;
    } waiting_entry_t;

    waiting_entry_t separators [$];
    int             lane_index [64];
    logic [63:0]    lane_waiting = '0;
    logic [1:0]     separator_pending_last = '0;
    logic [1:0]     separator_taken_last = '0;
    int             rule_checks = 0;
    int             backlog_most = 0;

    function automatic int half_frame(input int at);
        return at >= 0 ? at / 16 : -1;
    endfunction

    always_ff @(posedge clk_dsp) begin
        logic [39:0] word;
        logic [1:0]  pending, taken;
        int          kind, oldest;
        word    = dut.u_distributor.status_entry;
        kind    = int'(word[39:37]);
        pending = {dut.u_distributor.outcome_pending, dut.u_distributor.window_pending};
        taken   = {dut.u_distributor.slot_taken && dut.u_distributor.outcome_pending,
                   dut.u_distributor.slot_taken && !dut.u_distributor.outcome_pending
                   && dut.u_distributor.untrained_pending == '0 && dut.u_distributor.window_pending};
        separator_pending_last <= pending;
        separator_taken_last   <= taken;
        if (int'(dut.u_distributor.backlog_count) > backlog_most) backlog_most <= int'(dut.u_distributor.backlog_count);

        if (rst_dsp_comb) begin
            separators.delete();
            lane_waiting <= '0;
        end else if (running) begin
            // a slot loaded in the cycle before holds an entry that arose then
            for (int k = 0; k < 2; k++) begin
                if (pending[k] && (!separator_pending_last[k] || separator_taken_last[k]))
                    separators.push_back('{kind: k, arose: cycle - 1, index: half_frame(cycle - 1)});
            end

            if (dut.u_distributor.status_write && !dut.u_distributor.sync_pending && kind <= 1) begin
                oldest = -1;
                foreach (separators[n]) if (oldest < 0 && separators[n].kind == kind) oldest = n;
                if (oldest < 0) begin
                    $display("FAIL  rule 5: %s sent at cycle %0d without an entry that arose", kind_name[kind], cycle);
                    errors++;
                end else begin
                    rule_checks++;
                    foreach (separators[n]) begin
                        if (n != oldest && separators[n].index < separators[oldest].index) begin
                            $display("FAIL  rule 5: %s arisen at cycle %0d sent at cycle %0d ahead of the %s arisen at cycle %0d",
                                     kind_name[kind], separators[oldest].arose, cycle, kind_name[separators[n].kind],
                                     separators[n].arose);
                            errors++;
                        end
                    end
                    for (int n = 0; n < 64; n++) begin
                        if (lane_waiting[n] && lane_index[n] < separators[oldest].index) begin
                            $display("FAIL  rule 5: %s arisen at cycle %0d sent at cycle %0d ahead of the UNTRAINED of band %0d slot %0d, flipped at frame %0d",
                                     kind_name[kind], separators[oldest].arose, cycle, n / 32, n % 32, lane_index[n] / 2);
                            errors++;
                        end
                    end
                    if (kind == 0 && (separators[oldest].arose % 32 != 16
                                      || word[31:0] != 32'((separators[oldest].arose - 16) / 32 + 1
                                                           + (1 << (period - 2))))) begin
                        $display("FAIL  WINDOW_END for frame %0d arisen at cycle %0d, off its window boundary", word[31:0],
                                 separators[oldest].arose);
                        errors++;
                    end
                    separators.delete(oldest);
                end
            end

            if (dut.u_distributor.status_write && !dut.u_distributor.sync_pending && kind == 2) begin
                for (int n = 0; n < 32; n++) begin
                    int lane;
                    lane = 32 * int'(word[32]) + n;
                    if (word[n] && lane_waiting[lane]) begin
                        rule_checks++;
                        foreach (separators[k]) begin
                            if (separators[k].index < lane_index[lane]) begin
                                $display("FAIL  rule 5: UNTRAINED of band %0d slot %0d, flipped at frame %0d, sent at cycle %0d ahead of the %s arisen at cycle %0d",
                                         word[32], n, lane_index[lane] / 2, cycle, kind_name[separators[k].kind],
                                         separators[k].arose);
                                errors++;
                            end
                        end
                        lane_waiting[lane] <= 1'b0;
                    end
                end
            end

            for (int n = 0; n < 64; n++) begin
                if (n < 32 ? xb0_flip && xb0_changed[n] : xb1_flip && xb1_changed[n - 32]) begin
                    if (!lane_waiting[n]) lane_index[n] <= half_frame(cycle);
                    lane_waiting[n] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane banks against the distributor
    // ------------------------------------------------------------------------
    // Each lane keeps a bank bit at two stages, the crossbar read of its slot
    // (12 cycles after the boundary for slot 0) and the equalizer output. At
    // both, the bank that a lane takes for frame m must equal the
    // distributor's bank bit after the boundary of m.
    localparam int STAGES = 2;
    string       stage_name [STAGES] = '{"crossbar", "equalizer"};
    logic [63:0] stage_bank [STAGES];
    logic [63:0] frame_bank [8];
    int          frame_bank_of [8];
    int          lane_checks = 0;
    int          lane_flips [STAGES] = '{0, 0};
    int          lane_errors = 0;

    always_ff @(posedge clk_dsp) begin
        int stage_frame [STAGES];
        int stage_slot [STAGES];
        logic stage_valid [STAGES];
        stage_valid[0] = running && cycle + 4 >= 0;
        stage_frame[0] = (cycle + 4) / 32;
        stage_slot[0]  = (cycle + 4) % 32;
        stage_valid[1] = eq_valid[0];
        stage_frame[1] = int'(eq_frame[0]);
        stage_slot[1]  = int'(eq_slot[0]);

        if (rst_dsp) begin
            for (int s = 0; s < STAGES; s++) stage_bank[s] <= '0;
            for (int k = 0; k < 8; k++) frame_bank_of[k] <= -1;
        end else begin
            if (running && cycle >= 0 && cycle % 32 == 24) begin
                frame_bank[((cycle + 8) / 32) % 8]    <= dut.u_distributor.bank;
                frame_bank_of[((cycle + 8) / 32) % 8] <= (cycle + 8) / 32;
            end
            for (int s = 0; s < STAGES; s++) begin
                if (stage_valid[s] && stage_slot[s] < L) begin
                    for (int b = 0; b < 2; b++) begin
                        int   lane;
                        logic flip, bank_after;
                        lane       = 32 * b + stage_slot[s];
                        flip       = apply_valid && apply_frame == 32'(stage_frame[s])
                                     && (b == 0 ? apply_mask0[stage_slot[s]] : apply_mask1[stage_slot[s]]);
                        bank_after = stage_bank[s][lane] ^ flip;
                        stage_bank[s][lane] <= bank_after;
                        if (flip) lane_flips[s]++;
                        if (frame_bank_of[stage_frame[s] % 8] == stage_frame[s]) begin
                            lane_checks++;
                            if (bank_after !== frame_bank[stage_frame[s] % 8][lane]) begin
                                if (lane_errors < 6)
                                    $display("FAIL  lane band %0d slot %0d on bank %0d at the %s in frame %0d, distributor bank %0d",
                                             b, stage_slot[s], bank_after, stage_name[s], stage_frame[s],
                                             frame_bank[stage_frame[s] % 8][lane]);
                                lane_errors++;
                                errors++;
                            end
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane path banks, distributor banks and outcomes against the model
    // ------------------------------------------------------------------------
    // Every slot of a lane at each stage of the lane paths must use the bank
    // that the distributor holds after the boundary of its frame, the
    // distributor's bank bits must follow the model's applies, and each lane
    // must flip at each stage exactly as often as the applies name it. The
    // bank and flip counts are not checked across a dsp reset or after a
    // protocol error.
    logic [63:0] crossbar_bank;
    int          path_flips [LANE_STAGES][64];
    int          flip_first [LANE_STAGES] = '{1 << 30, 1 << 30, 1 << 30};
    int          flip_last [LANE_STAGES] = '{-(1 << 30), -(1 << 30), -(1 << 30)};
    int          path_checks = 0;
    int          path_errors = 0;
    int          settled = 0;
    logic [63:0] model_bank = '0;
    int          model_next = 0;
    int          bank_checks = 0;
    int          bank_errors = 0;
    logic        bank_checked;

    assign bank_checked = int'(config_words[25]) < 0 && int'(config_words[40]) < 0;

    initial for (int s = 0; s < LANE_STAGES; s++) for (int n = 0; n < 64; n++) path_flips[s][n] = 0;

    always_ff @(posedge clk_dsp) begin
        settled <= rst_dsp ? 0 : settled + 1;
        if (rst_dsp) begin
            crossbar_bank <= '0;
        end else begin
            // frame starts of the lane paths on the testbench timeline
            if (running && settled > 96) begin
                for (int b = 0; b < 2; b++) begin
                    if (lane_start[b] !== xb_start || xb_start && lane_start_frame[b] !== xb_frame) begin
                        if (path_errors < 6)
                            $display("FAIL  band %0d lane path frame start %b of frame %0d at cycle %0d, xb_start %b of frame %0d",
                                     b, lane_start[b], lane_start_frame[b], cycle, xb_start, xb_frame);
                        path_errors++;
                        errors++;
                    end
                end
            end

            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < LANE_STAGES; s++) begin
                    if (lane_valid[b][s] && int'(lane_slot[b][s]) < L) begin
                        int   lane, frame;
                        logic used;
                        lane  = 32 * b + int'(lane_slot[b][s]);
                        frame = int'(lane_frame[b][s]);
                        used  = s == 0 ? crossbar_bank[lane] ^ lane_flip[b][s] : lane_bank_now[b][s];
                        if (s == 0) crossbar_bank[lane] <= used;
                        if (lane_flip[b][s]) begin
                            path_flips[s][lane]++;
                            if (cycle - resolve_of(lane_frame[b][s]) < flip_first[s])
                                flip_first[s] = cycle - resolve_of(lane_frame[b][s]);
                            if (cycle - resolve_of(lane_frame[b][s]) > flip_last[s])
                                flip_last[s] = cycle - resolve_of(lane_frame[b][s]);
                        end
                        if (frame >= 0 && frame_bank_of[frame % 8] == frame) begin
                            path_checks++;
                            if (used !== frame_bank[frame % 8][lane]) begin
                                if (path_errors < 6)
                                    $display("FAIL  lane band %0d slot %0d on bank %0d at the lane path %s in frame %0d, distributor bank %0d",
                                             b, lane_slot[b][s], used, lane_stage_name[s], frame,
                                             frame_bank[frame % 8][lane]);
                                path_errors++;
                                errors++;
                            end
                        end
                    end
                end
            end
        end

        // the model's bank bits, flipped in the cycle after each resolve
        if (bank_checked && model_next < apply_count
            && cycle == resolve_of(expect_applies[model_next][95:64]) + 1) begin
            model_bank <= model_bank ^ expect_applies[model_next][63:0];
            model_next <= model_next + 1;
        end
        if (bank_checked && running && cycle >= 0 && cycle % 32 == 24) begin
            bank_checks++;
            if (dut.u_distributor.bank !== model_bank) begin
                if (bank_errors < 6)
                    $display("FAIL  distributor bank bits %h in frame %0d, %h after the model's applies",
                             dut.u_distributor.bank, xb_frame, model_bank);
                bank_errors++;
                errors++;
            end
        end
    end

    // Apply port of each of the model's applies, from the cycle r + 2 after
    // its resolve r to its release, which must come in the third cycle after
    // the first cycle in which both equalizer streams carry a frame other
    // than F, each having carried F after r.
    int   port_next = 0;
    int   port_leave = -1;
    logic port_seen [2] = '{1'b0, 1'b0};
    int   port_checks = 0;
    int   port_errors = 0;

    always_ff @(posedge clk_dsp) begin
        if (bank_checked && port_next < apply_count) begin
            logic [31:0] target;
            int          resolved;
            target   = expect_applies[port_next][95:64];
            resolved = resolve_of(target);
            if (cycle > resolved) begin
                if (port_leave < 0 && eq_valid[0] && eq_valid[1] && eq_frame[0] != target
                    && eq_frame[1] != target && port_seen[0] && port_seen[1])
                    port_leave = cycle;
                for (int b = 0; b < 2; b++) if (eq_valid[b] && eq_frame[b] == target) port_seen[b] = 1'b1;
            end
            if (cycle >= resolved + 2 && (port_leave < 0 || cycle < port_leave + 3)) begin
                port_checks++;
                if (!apply_valid || apply_frame != target || {apply_mask1, apply_mask0} != expect_applies[port_next][63:0]) begin
                    if (port_errors < 6)
                        $display("FAIL  apply port %b frame %0d masks %h %h at cycle %0d, %0d after the resolve of frame %0d",
                                 apply_valid, apply_frame, apply_mask1, apply_mask0, cycle, cycle - resolved, target);
                    port_errors++;
                    errors++;
                end
            end
            if (port_leave >= 0 && cycle == port_leave + 3) begin
                if (apply_valid) begin
                    $display("FAIL  apply port of frame %0d still up at cycle %0d, %0d after the resolve", target, cycle,
                             cycle - resolved);
                    errors++;
                end
                port_next++;
                port_leave = -1;
                port_seen  = '{1'b0, 1'b0};
            end
        end
    end

    // The OUTCOME of an apply taken in time must give the bands that the
    // model applies at its F, or none.
    logic        taken_valid = 1'b0;
    logic [31:0] taken_frame;
    int          outcome_of [256];
    logic        outcome_failed [256];
    int          outcome_checks = 0;

    initial for (int n = 0; n < 256; n++) outcome_of[n] = -1;

    function automatic logic [1:0] model_bands(input logic [31:0] target);
        for (int k = 0; k < apply_count; k++)
            if (expect_applies[k][95:64] == target)
                return {expect_applies[k][63:32] != '0, expect_applies[k][31:0] != '0};
        return 2'b00;
    endfunction

    always_ff @(posedge clk_dsp) begin
        logic [39:0] word;
        word = dut.u_distributor.status_entry;
        if (rst_dsp_comb) begin
            taken_valid <= 1'b0;
        end else begin
            if (dut.u_distributor.present_take) begin
                taken_valid <= 1'b1;
                taken_frame <= dut.u_distributor.present_frame;
            end
            if (dut.u_distributor.status_write && !dut.u_distributor.sync_pending && word[39:37] == 3'd1
                && taken_valid) begin
                outcome_checks++;
                if (word[33:32] !== model_bands(taken_frame)) begin
                    $display("FAIL  OUTCOME of frame %0d with bands %b at cycle %0d, the model applies %b",
                             taken_frame, word[33:32], cycle, model_bands(taken_frame));
                    errors++;
                end
                for (int n = 0; n < event_count; n++)
                    if (events[n][31:0] == taken_frame) outcome_of[n] = int'(word[33:32]);
                taken_valid <= 1'b0;
            end
        end
    end

    function automatic int sum_flips(input int s);
        int total;
        total = 0;
        for (int n = 0; n < 64; n++) total += path_flips[s][n];
        return total;
    endfunction

    // ------------------------------------------------------------------------
    // Lane ownership
    // ------------------------------------------------------------------------
    // Once no status entry is waiting or in flight, the engine's bank and
    // restart bits of every lane equal the distributor's bank and untrained
    // bits.
    int   ownership_quiet = 0;
    int   ownership_checks = 0;
    logic ownership_differs = 1'b0;

    always_ff @(posedge clk_comb) begin
        if (rst_comb || rst_dsp_comb || dut.u_engine.take || !dut.u_engine.synced
            || dut.u_status_fifo.wr_ptr != dut.u_status_fifo.rd_ptr || dut.status_write_held
            || dut.u_distributor.sync_pending || dut.u_distributor.outcome_pending
            || dut.u_distributor.untrained_pending != '0 || dut.u_distributor.window_pending) begin
            ownership_quiet <= 0;
        end else begin
            ownership_quiet <= ownership_quiet + 1;
            if (ownership_quiet >= 4) begin
                ownership_checks  <= ownership_checks + 1;
                ownership_differs <= dut.u_engine.lane_bank !== dut.u_distributor.bank
                    || dut.u_engine.lane_restart !== (dut.u_distributor.untrained & ~dut.u_distributor.untrained_clear)
                    || dut.u_engine.epoch_last !== dut.u_distributor.epoch;
                if (!ownership_differs && (dut.u_engine.lane_bank !== dut.u_distributor.bank
                    || dut.u_engine.lane_restart !== (dut.u_distributor.untrained & ~dut.u_distributor.untrained_clear)
                    || dut.u_engine.epoch_last !== dut.u_distributor.epoch)) begin
                    $display("FAIL  engine lane bits differ from the distributor at cycle %0d: bank %h and %h, untrained %h and %h, epoch %0d and %0d",
                             cycle, dut.u_engine.lane_bank, dut.u_distributor.bank, dut.u_engine.lane_restart,
                             dut.u_distributor.untrained & ~dut.u_distributor.untrained_clear, dut.u_engine.epoch_last,
                             dut.u_distributor.epoch);
                    errors++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events next to the decision of the focus window
    // ------------------------------------------------------------------------
    int          comb_count = 0;
    int          done_at = -1, entry_at = -1, decision_at = -1, untrained_at = -1;
    logic [31:0] focus_target;
    int          focus_band, focus_slot;

    assign focus_target = config_words[35];
    assign focus_band   = int'(config_words[36]) / 32;
    assign focus_slot   = int'(config_words[36]) % 32;

    always_ff @(posedge clk_comb) begin
        comb_count <= comb_count + 1;
        if (int'(focus_target) >= 0) begin
            if (done_at < 0 && dut.u_correlator.window_done
                && dut.u_correlator.window_frame == 16'(focus_target - 32'(1 << (period - 2)) - 1))
                done_at <= comb_count;
            if (entry_at < 0 && dut.u_engine.take_window && dut.u_engine.status_word[31:0] == focus_target)
                entry_at <= comb_count;
            if (decision_at < 0 && dut.u_engine.front_state == 3'd1 && dut.u_engine.window_ready
                && dut.u_engine.front_target == focus_target)
                decision_at <= comb_count;
            if (untrained_at < 0 && dut.u_engine.take_untrained && int'(dut.u_engine.status_word[32]) == focus_band
                && dut.u_engine.status_word[focus_slot])
                untrained_at <= comb_count;
        end
    end

    // registered boundary flag against its counter
    always_ff @(posedge clk_dsp) begin
        if (dut.u_distributor.boundary !== (dut.u_distributor.boundary_armed
                                            && dut.u_distributor.boundary_count == '0)) begin
            $display("FAIL  boundary flag differs from its counter at cycle %0d", cycle);
            errors++;
        end
    end

    // non-zero flag of the engine's front mask and the row counter copy
    always_ff @(posedge clk_comb) begin
        if (dut.u_engine.front_mask_any !== (dut.u_engine.front_mask != '0)) begin
            $display("FAIL  front mask flag differs from its mask at cycle %0d", cycle);
            errors++;
        end
        if (dut.u_engine.read_row !== dut.u_engine.row) begin
            $display("FAIL  read row differs from the capture row at cycle %0d", cycle);
            errors++;
        end
    end

    // registered status decodes of the engine against the logic they replace
    logic engine_checked = 1'b0;
    logic status_popped  = 1'b0;

    always_ff @(posedge clk_comb) begin
        engine_checked <= !dut.u_engine.rst;
        status_popped  <= !dut.u_engine.rst && dut.u_engine.status_pop;
        if (engine_checked && !dut.u_engine.rst) begin
            if (dut.u_engine.take !== (status_popped && !dut.u_engine.protocol_error)) begin
                $display("FAIL  registered status take differs from pop and error at cycle %0d", cycle);
                errors++;
            end
            if ({dut.u_engine.kind_window, dut.u_engine.kind_outcome, dut.u_engine.kind_untrained,
                 dut.u_engine.kind_sync, dut.u_engine.kind_sync_done}
                !== {dut.u_engine.status_word[39:37] == 3'd0, dut.u_engine.status_word[39:37] == 3'd1,
                     dut.u_engine.status_word[39:37] == 3'd2, dut.u_engine.status_word[39:37] == 3'd3,
                     dut.u_engine.status_word[39:37] == 3'd4}) begin
                $display("FAIL  registered status kind differs from the word at cycle %0d", cycle);
                errors++;
            end
            if (dut.u_engine.outcome_match !== (dut.u_engine.outstanding
                    && dut.u_engine.status_word[35:34] == dut.u_engine.back_tag
                    && dut.u_engine.status_word[7:0] == dut.u_engine.back_epoch)) begin
                $display("FAIL  registered outcome match differs from its compare at cycle %0d", cycle);
                errors++;
            end
            if (dut.u_engine.epoch_following !== dut.u_engine.epoch_last + 8'd1) begin
                $display("FAIL  following epoch differs from the last epoch at cycle %0d", cycle);
                errors++;
            end
            if ({dut.u_engine.front_halt, dut.u_engine.mask_halt, dut.u_engine.send_halt}
                !== {3{dut.u_engine.protocol_error}}) begin
                $display("FAIL  halt copy differs from the protocol error at cycle %0d", cycle);
                errors++;
            end
            if (dut.u_engine.u_cordic0.count_zero !== (dut.u_engine.u_cordic0.count == '0)
                || dut.u_engine.u_cordic1.count_zero !== (dut.u_engine.u_cordic1.count == '0)) begin
                $display("FAIL  CORDIC first-step flag differs from its count at cycle %0d", cycle);
                errors++;
            end
            if (dut.u_engine.u_lane.rot_index_i !== dut.u_engine.u_lane.index_d3
                || dut.u_engine.u_lane.rot_index_q !== dut.u_engine.u_lane.index_d3) begin
                $display("FAIL  rotation index copy differs from the index at cycle %0d", cycle);
                errors++;
            end
            if (dut.u_engine.kept_lanes !== ~dut.u_engine.untrained_lanes) begin
                $display("FAIL  kept-lane copy differs from the status word at cycle %0d", cycle);
                errors++;
            end
            if (dut.u_engine.front_state == 3'd1 && dut.u_engine.window_ready
                && dut.u_engine.match_any !== (dut.u_engine.match_lanes != '0)) begin
                $display("FAIL  registered window match differs from its lanes at cycle %0d", cycle);
                errors++;
            end
        end
    end

    // correlator fill-quiet flag and window end copy
    always_ff @(posedge clk_comb) begin
        if (!dut.u_correlator.rst && dut.u_correlator.fill_quiet !== (dut.u_correlator.fill_write == '0)) begin
            $display("FAIL  fill quiet flag differs from the fill writes at cycle %0d", cycle);
            errors++;
        end
        if (dut.u_correlator.window_done_copy !== dut.u_correlator.window_done) begin
            $display("FAIL  window end copy differs from the window end at cycle %0d", cycle);
            errors++;
        end
    end

    // registered window tag and target against the boundary frame
    always_ff @(posedge clk_dsp) begin
        if (dut.u_distributor.boundary
            && (dut.u_distributor.window_target !== dut.u_distributor.boundary_frame
                                                    + 32'(dut.u_distributor.quarter)
                || dut.u_distributor.tag_following !== dut.u_distributor.closed_tag + 2'd1)) begin
            $display("FAIL  registered window target differs from the boundary frame at cycle %0d", cycle);
            errors++;
        end
    end

    // registered APPLY match against the record, from the second edge on
    logic record_checked = 1'b0;

    always_ff @(posedge clk_dsp) begin
        record_checked <= 1'b1;
        if (record_checked && dut.u_distributor.record_equal
            !== (dut.u_distributor.entry_word[41:40] == dut.u_distributor.closed_tag
                 && dut.u_distributor.entry_word[31:0] == dut.u_distributor.closed_target)) begin
            $display("FAIL  registered APPLY match differs from its compare at cycle %0d", cycle);
            errors++;
        end
    end

    always_ff @(posedge clk_dsp) begin
        if (coef_we) begin
            seen_writes[seen_count] <= {coef_band, coef_slot, coef_sel, coef_data};
            seen_count              <= seen_count + 1;
            last_write_cycle        <= cycle;
        end
        if (event_overrun && config_words[24] == 0) begin
            $display("FAIL  overrun at cycle %0d", cycle);
            errors++;
        end
        // an overrun raises EVENT[7] with EVENT[3], and a cancel alone
        if (event_cancel && !event_overrun) begin
            $display("cancel %0d in frame %0d", cancels_seen, xb_frame);
            if (cancels_seen >= int'(config_words[23]) || xb_frame < cancel_frames[cancels_seen][31:0]
                || xb_frame >= cancel_frames[cancels_seen][63:32]) begin
                $display("FAIL  cancel %0d in frame %0d, expected %0d in frames [%0d, %0d)", cancels_seen,
                         xb_frame, config_words[23], cancel_frames[cancels_seen][31:0],
                         cancel_frames[cancels_seen][63:32]);
                errors++;
            end
            cancels_seen <= cancels_seen + 1;
        end
        if (loop_fault && fault_at < 0) fault_at <= cycle;
        if (dut.u_distributor.protocol_error && error_at < 0) error_at <= cycle;
        if (loop_fault && fault_at < 0 && (int'(config_words[40]) < 0 || cycle <= ninth_arose)) begin
            $display("FAIL  loop fault at cycle %0d, from the tap %b, distributor %b, engine %b", cycle,
                     dut.tap_overflow, dut.distributor_error, dut.engine_error_dsp);
            errors++;
        end
        if (xb_start && apply_valid && apply_frame == xb_frame) begin
            logic [111:0] want;
            int           group, first;
            want  = expect_applies[applies_seen];
            group = int'(want[111:96]);
            if (applies_seen >= apply_count || apply_frame != want[95:64] || apply_mask0 != want[31:0]
                || apply_mask1 != want[63:32]) begin
                $display("FAIL  apply %0d: frame %0d masks %h %h, expected frame %0d masks %h %h", applies_seen,
                         apply_frame, apply_mask1, apply_mask0, want[95:64], want[63:32], want[31:0]);
                errors++;
            end
            // the writes of this apply are the last ones before it
            first = 0;
            for (int k = 0; k < applies_seen; k++) first += int'(expect_applies[k][111:96]);
            for (int k = 0; k < group; k++) begin
                if (seen_count - group + k < 0 || seen_writes[seen_count - group + k] !== expect_writes[first + k]) begin
                    if (errors < 10)
                        $display("FAIL  apply %0d write %0d: got %h expected %h", applies_seen, k,
                                 seen_writes[seen_count - group + k], expect_writes[first + k]);
                    errors++;
                end
            end
            if (32 * int'(apply_frame) - 4 - last_write_cycle < worst_margin)
                worst_margin = 32 * int'(apply_frame) - 4 - last_write_cycle;
            applies_seen <= applies_seen + 1;
        end
    end

    // The comb reset hold of reset_ctrl: both resets asserted at once, the
    // comb domain released by three clk_comb stages after 80 dsp cycles and
    // the dsp ends of the crossings after 88
    localparam int HOLD_END     = 80;
    localparam int CROSSING_END = 88;

    task automatic comb_hold(input bit comb_side);
        if (comb_side) rst_comb = 1'b1;
        rst_dsp_comb = 1'b1;
        repeat (HOLD_END) @(posedge clk_dsp);
        fork
            begin
                repeat (3) @(posedge clk_comb);
                rst_comb = 1'b0;
            end
            begin
                repeat (CROSSING_END - HOLD_END) @(posedge clk_dsp);
                rst_dsp_comb = 1'b0;
            end
        join
    endtask

    initial begin
        repeat (4) @(posedge clk_dsp);
        rst_dsp = 1'b0;
        repeat (3) @(posedge clk_comb);
        rst_comb = 1'b0;
        repeat (3) @(posedge clk_dsp);
        rst_dsp_comb = 1'b0;
        repeat (8) @(posedge clk_dsp);
        running = 1'b1;

        if (reset_cycle >= 0 || int'(config_words[26]) >= 0) begin
            // comb reset alone, held as by RESET_REQUEST
            if (reset_cycle >= 0) @(posedge clk_dsp iff cycle == reset_cycle);
            else @(posedge clk_dsp iff cycle > 32 * int'(config_words[26]) && coef_we && coef_sel == 3'd2);
            $display("comb reset at cycle %0d", cycle);
            comb_hold(1'b1);
        end
        for (int n = 0; n < event_count; n++) begin
            if (int'(events[n][49:48]) == REALIGN || int'(events[n][49:48]) == TAKE_REALIGN) continue;
            // crossing reset from the comb side, as a comb reset alone, or
            // its dsp side alone
            do begin
                @(posedge clk_dsp);
                #1;
            end while (cycle < event_at(n));
            if (cycle != event_at(n)) begin
                $display("FAIL  crossing reset %0d due at cycle %0d, reached at %0d", n, event_at(n), cycle);
                errors++;
            end
            #2;
            comb_hold(int'(events[n][49:48]) == CROSSING_RESET);
        end
        if (int'(config_words[25]) >= 0) begin
            // dsp reset, which resets every domain with it
            @(posedge clk_dsp iff cycle == int'(config_words[25]));
            rst_dsp      = 1'b1;
            rst_dsp_comb = 1'b1;
            rst_comb     = 1'b1;
            repeat (64) @(posedge clk_dsp);
            rst_dsp = 1'b0;
            repeat (3) @(posedge clk_comb);
            rst_comb = 1'b0;
            repeat (3) @(posedge clk_dsp);
            rst_dsp_comb = 1'b0;
        end

        @(posedge clk_dsp iff cycle == (int'(config_words[40]) >= 0 ? ninth_arose + 128 : 32 * (frames - 2)));
        errors += coefficient_watch_errors + status_watch_errors;
        if (int'(config_words[41]) >= 0 && backlog_most != int'(config_words[41])) begin
            $display("FAIL  status backlog held at most %0d entries, %0d expected", backlog_most, config_words[41]);
            errors++;
        end
        if (int'(config_words[40]) >= 0) begin
            // a ninth waiting entry: protocol error and loop fault, sticky
            $display("overflow %s: ninth entry arose at cycle %0d, protocol error from cycle %0d, loop_fault from cycle %0d",
                     scenario, ninth_arose, error_at, fault_at);
            if (error_at != ninth_arose + ERROR_AFTER || fault_at != ninth_arose + FAULT_AFTER) begin
                $display("FAIL  protocol error %0d and loop_fault %0d cycles after the ninth entry, expected %0d and %0d",
                         error_at - ninth_arose, fault_at - ninth_arose, ERROR_AFTER, FAULT_AFTER);
                errors++;
            end
            if (!loop_fault || !dut.u_distributor.protocol_error) begin
                $display("FAIL  loop_fault %b and protocol error %b did not stay raised", loop_fault,
                         dut.u_distributor.protocol_error);
                errors++;
            end
        end else begin
            if (applies_seen != apply_count) begin
                $display("FAIL  %0d applies seen, %0d expected", applies_seen, apply_count);
                errors++;
            end
            if (epoch != 8'(config_words[30]) || epoch_status[31:16] != 16'(config_words[30])) begin
                $display("FAIL  epoch %0d, applies %0d, expected %0d", epoch, epoch_status[31:16], config_words[30]);
                errors++;
            end
            if (cancels_seen != int'(config_words[23])) begin
                $display("FAIL  %0d cancel events seen, %0d expected", cancels_seen, config_words[23]);
                errors++;
            end
            if (apply_errors != {16'(config_words[23]), 16'(config_words[24])}) begin
                $display("FAIL  APPLY_ERRORS %h", apply_errors);
                errors++;
            end
            if (int'(config_words[5]) < 0 && int'(config_words[25]) < 0 && int'(config_words[26]) < 0
                && int'(config_words[27]) < 0 && flip_waiting != '0) begin
                $display("FAIL  flips never reported by UNTRAINED: %h", flip_waiting);
                errors++;
            end
            if (int'(config_words[31]) >= 0 && (coefficient_full_cycles < 1000 || coefficient_flag_checks < 1000
                                                || most_sends_while_full == 0)) begin
                $display("FAIL  coefficient FIFO full for %0d cycles, flag checked in %0d, %0d entries formed behind it",
                         coefficient_full_cycles, coefficient_flag_checks, most_sends_while_full);
                errors++;
            end
            if (int'(config_words[34]) >= 0 && (status_full_cycles < 1000 || status_flag_checks < 1000)) begin
                $display("FAIL  status FIFO full for %0d cycles, flag checked in %0d", status_full_cycles,
                         status_flag_checks);
                errors++;
            end
            if (int'(config_words[5]) < 0 && int'(config_words[25]) < 0 && int'(config_words[26]) < 0
                && int'(config_words[27]) < 0 && event_count == 0 && separators.size() != 0) begin
                $display("FAIL  %0d WINDOW_END or OUTCOME entries never sent, the first arisen at cycle %0d",
                         separators.size(), separators[0].arose);
                errors++;
            end
        end
        if (int'(config_words[40]) < 0) begin
            int kept;
            kept = 0;
            for (int n = 0; n < event_count; n++) begin
                logic [1:0] want;
                want = events[n][50] ? model_bands(events[n][31:0]) : 2'b00;
                if (events[n][50]) kept++;
                if (events[n][50] && want == 2'b00) begin
                    $display("FAIL  event %0d keeps the apply of frame %0d, which the model does not apply", n,
                             events[n][31:0]);
                    errors++;
                end
                if (int'(events[n][49:48]) == TAKE_REALIGN && n >= take_next) begin
                    $display("FAIL  event %0d: no APPLY of frame %0d taken to place the realign", n, events[n][31:0]);
                    take_failed[n] = 1'b1;
                    errors++;
                end
                case (int'(events[n][49:48]))
                    REALIGN:      outcome_failed[n] = outcome_of[n] != int'(want);
                    TAKE_REALIGN: outcome_failed[n] = take_failed[n] || outcome_of[n] >= 0 && outcome_of[n] != 0;
                    default:      outcome_failed[n] = outcome_of[n] >= 0 && outcome_of[n] != int'(want);
                endcase
                if (outcome_failed[n] && int'(events[n][49:48]) != TAKE_REALIGN) begin
                    $display("FAIL  event %0d at offset %0d from the resolve of frame %0d: OUTCOME %0d, expected bands %b",
                             n, $signed(events[n][47:32]), events[n][31:0], outcome_of[n], want);
                    errors++;
                end
            end
            if (resolves_seen != kept) begin
                $display("FAIL  %0d resolves of event frames, %0d expected", resolves_seen, kept);
                errors++;
            end
            if (path_checks == 0) begin
                $display("FAIL  lane path banks never checked");
                errors++;
            end
            if (bank_checked) begin
                if (port_next != apply_count) begin
                    $display("FAIL  apply port released for %0d of %0d applies", port_next, apply_count);
                    errors++;
                end
                if (model_next != apply_count || bank_checks == 0) begin
                    $display("FAIL  distributor bank bits checked %0d times over %0d of %0d applies", bank_checks,
                             model_next, apply_count);
                    errors++;
                end
                for (int n = 0; n < 64; n++) begin
                    int want;
                    want = 0;
                    for (int k = 0; k < apply_count; k++) want += int'(expect_applies[k][n]);
                    for (int s = 0; s < LANE_STAGES; s++) begin
                        if (path_flips[s][n] != want) begin
                            if (path_errors < 12)
                                $display("FAIL  band %0d slot %0d flipped %0d times at the lane path %s, %0d applies name it",
                                         n / 32, n % 32, path_flips[s][n], lane_stage_name[s], want);
                            path_errors++;
                            errors++;
                        end
                    end
                end
            end
            // A failed event leaves the lanes and the engine apart from the
            // model, so the events after it are not judged.
            if (event_count > 0) begin
                int first;
                first = -1;
                for (int n = event_count - 1; n >= 0; n--)
                    if (n >= event_span || event_errors[n] != 0 || outcome_failed[n]) first = n;
                if (first < 0) $display("offsets %s: none failed", scenario);
                else           $display("offsets %s: first failed at %0d, %0d later events not judged", scenario,
                                        $signed(events[first][47:32]), event_count - 1 - first);
            end
            $display("flips %s: %0d to %0d cycles after the resolve at the lane path crossbar output, %0d to %0d at the resampler, %0d to %0d at the equalizer",
                     scenario, flip_first[0], flip_last[0], flip_first[1], flip_last[1], flip_first[2], flip_last[2]);
            $display("lanes %s: %0d events, %0d lane path slots and %0d distributor banks checked, %0d OUTCOME entries checked, %0d, %0d and %0d lane flips at the lane path crossbar, resampler and equalizer",
                     scenario, event_count, path_checks, bank_checks, outcome_checks, sum_flips(0), sum_flips(1),
                     sum_flips(2));
        end
        if (int'(focus_target) >= 0) begin
            $display("timing  untrained-decision %0d  untrained-window_done %0d  window_entry-window_done %0d  window_entry-decision %0d",
                     untrained_at - decision_at, untrained_at - done_at, entry_at - done_at, entry_at - decision_at);
            if (done_at < 0 || entry_at < 0 || decision_at < 0 || untrained_at < 0) begin
                $display("FAIL  focus window events not all seen: %0d %0d %0d %0d", done_at, entry_at, decision_at,
                         untrained_at);
                errors++;
            end
        end
        $display("loop %s: %0d applies, %0d writes, windows %h, least margin %0d dsp cycles before F, coefficient and status FIFOs full for %0d and %0d cycles",
                 scenario, applies_seen, seen_count, windows, worst_margin, coefficient_full_cycles,
                 status_full_cycles);
        $display("fifos %s: at most %0d and %0d entries, %0d and %0d entries passed, flags checked in %0d and %0d cycles, %0d entries formed behind a full FIFO, lane bits in %0d",
                 scenario, coefficient_most, status_most, coefficient_passed, status_passed, coefficient_flag_checks,
                 status_flag_checks, most_sends_while_full, ownership_checks);
        $display("order %s: %0d entries checked against rule 5, backlog at most %0d entries, lane banks checked %0d times, %0d and %0d lane flips at the crossbar and equalizer",
                 scenario, rule_checks, backlog_most, lane_checks, lane_flips[0], lane_flips[1]);
        if (rule_checks == 0 || lane_checks == 0) begin
            $display("FAIL  status order or lane banks never checked");
            errors++;
        end
        if (ownership_checks == 0) begin
            $display("FAIL  lane bits never compared");
            errors++;
        end
        if (errors == 0 && applies_seen > 0) $display("PASS  %s", scenario);
        else                                 $display("FAIL  %s: %0d errors", scenario, errors);
        $finish;
    end

    initial begin
        #1;
        #(10ns * (32 * frames + 100000));
        $display("FAIL  %s: time-out", scenario);
        $finish;
    end

endmodule

// ============================================================================
// Level and full flag of one loop FIFO
// ============================================================================
// The flag must equal level >= DEPTH - 1 once the read pointer has held
// still long enough to cross, because FULL_AHEAD = 1 raises it an entry early.
module fifo_watch #(
    parameter string NAME       = "",
    parameter int    DEPTH_LOG2 = 4,
    parameter int    LIMIT      = 16
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                enable,
    input  logic [DEPTH_LOG2:0] wr_ptr,
    input  logic [DEPTH_LOG2:0] rd_ptr,
    input  logic                wr_full,
    input  logic                wr_overflow,
    output int                  errors,
    output int                  full_cycles,
    output int                  checks,
    output int                  most
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [DEPTH_LOG2:0] level, rd_last;
    int                  steady;

    assign level = wr_ptr - rd_ptr;

    initial begin
        errors      = 0;
        full_cycles = 0;
        checks      = 0;
        most        = 0;
        steady      = 0;
    end

    always_ff @(posedge clk) begin
        rd_last <= rd_ptr;
        steady  <= rst || !enable || rd_ptr != rd_last ? 0 : steady + 1;
        if (!rst) begin
            if (int'(level) > most) most <= int'(level);
            if (int'(level) > LIMIT) begin
                if (errors < 5) $display("FAIL  %s FIFO holds %0d entries, more than %0d", NAME, level, LIMIT);
                errors <= errors + 1;
            end
            if (wr_overflow) begin
                if (errors < 5) $display("FAIL  %s FIFO refused a write", NAME);
                errors <= errors + 1;
            end
            if (wr_full && enable) full_cycles <= full_cycles + 1;
            if (steady >= 4 && rd_ptr == rd_last) begin
                checks <= checks + 1;
                if (wr_full !== (int'(level) >= DEPTH - 1)) begin
                    if (errors < 5)
                        $display("FAIL  %s FIFO full flag %b at %0d entries at time %0t, full expected from %0d", NAME, wr_full,
                                 level, $time, DEPTH - 1);
                    errors <= errors + 1;
                end
            end
        end
    end

endmodule
