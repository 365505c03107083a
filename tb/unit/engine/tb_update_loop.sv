// ============================================================================
// tb_update_loop.sv   whole update loop against the model's UpdateLoop
// ============================================================================

module tb_update_loop #(
    parameter int L = 24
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
    logic [73:0]  lanes [100000];
    logic [159:0] lane_bins [2];
    logic [44:0]  expect_writes [4096];
    logic [111:0] expect_applies [64];
    logic [64:0]  flips [8];
    logic [63:0]  cancel_frames [8];
    logic [31:0]  config_words [40];
    int           period, frames, write_count, apply_count, reset_cycle, flip_count;

    initial begin
        $readmemh({directory, "/loop_lanes.hex"}, lanes);
        $readmemh({directory, "/loop_bins.hex"}, lane_bins);
        $readmemh({directory, "/loop_writes.hex"}, expect_writes);
        $readmemh({directory, "/loop_applies.hex"}, expect_applies);
        $readmemh({directory, "/loop_flips.hex"}, flips);
        $readmemh({directory, "/loop_cancels.hex"}, cancel_frames);
        $readmemh({directory, "/loop_config.hex"}, config_words);
        period      = config_words[0];
        frames      = config_words[2];
        write_count = config_words[3];
        apply_count = config_words[4];
        reset_cycle = config_words[5];
        flip_count  = config_words[6];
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
    assign realign      = xb_start && int'(config_words[27]) >= 0 && xb_frame == config_words[27];
    assign stalled      = int'(config_words[28]) >= 0 && cycle >= 32 * int'(config_words[28])
                          && cycle < 32 * int'(config_words[29]);

    // an engine held off the coefficient FIFO, as by a slow comb clock
    always @(stalled) begin
        if (stalled) force dut.u_engine.coef_full = 1'b1;
        else         release dut.u_engine.coef_full;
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
        fb0_bad     = int'(config_words[31]) == 0 && fb_frame >= config_words[32] && fb_frame < config_words[33];
        fb1_bad     = int'(config_words[31]) == 1 && fb_frame >= config_words[32] && fb_frame < config_words[33];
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
            word           = position >= 0 && position < 32 * frames ? lanes[position] : '0;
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
    // Checks
    // ========================================================================
    logic [44:0] seen_writes [8192];
    int          seen_count = 0;
    int          applies_seen = 0;
    int          last_write_cycle = 0;
    int          worst_margin = 1 << 30;
    int          cancels_seen = 0;

    // cycles in which a protocol FIFO is full
    int coefficient_full_cycles = 0;
    int status_full_cycles = 0;

    always_ff @(posedge clk_comb) if (dut.u_coefficient_fifo.wr_full) coefficient_full_cycles++;
    always_ff @(posedge clk_dsp) if (dut.u_status_fifo.wr_full) status_full_cycles++;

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
        if (loop_fault) begin
            $display("FAIL  loop fault at cycle %0d", cycle);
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
            // comb reset alone, held 64 comb cycles as by RESET_REQUEST
            if (reset_cycle >= 0) @(posedge clk_dsp iff cycle == reset_cycle);
            else @(posedge clk_dsp iff cycle > 32 * int'(config_words[26]) && coef_we && coef_sel == 3'd2);
            $display("comb reset at cycle %0d", cycle);
            rst_comb     = 1'b1;
            rst_dsp_comb = 1'b1;
            repeat (64) @(posedge clk_comb);
            rst_comb = 1'b0;
            repeat (3) @(posedge clk_dsp);
            rst_dsp_comb = 1'b0;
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

        @(posedge clk_dsp iff cycle == 32 * (frames - 2));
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
        $display("loop %s: %0d applies, %0d writes, windows %h, least margin %0d dsp cycles before F, coefficient and status FIFOs full for %0d and %0d cycles",
                 scenario, applies_seen, seen_count, windows, worst_margin, coefficient_full_cycles,
                 status_full_cycles);
        if (errors == 0 && applies_seen > 0) $display("PASS  %s", scenario);
        else                                 $display("FAIL  %s: %0d errors", scenario, errors);
        $finish;
    end

    initial begin
        #30ms;
        $display("FAIL  %s: time-out", scenario);
        $finish;
    end

endmodule
