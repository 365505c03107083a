// ============================================================================
// tb_comb_tap.sv   tap, crossing and correlator against the model
// ============================================================================

module tb_comb_tap #(
    parameter int L = 24
);

    string directory;
    real   comb_half;
    int    band_skew;
    int    stall_length;
    int    stall_period;
    int    reset_window;
    int    reset_phase;
    int    errors = 0;
    int    windows_checked = 0;
    int    max_level = 0;
    int    full_cycles = 0;
    int    words_crossed = 0;

    logic clk_dsp = 1'b0;
    logic clk_comb = 1'b0;
    logic rst_dsp = 1'b1;
    logic rst_comb = 1'b1;

    initial begin
        if (!$value$plusargs("dir=%s", directory)) directory = "build/engine/tap24";
        if (!$value$plusargs("comb_half=%f", comb_half)) comb_half = 5.5555;
        if (!$value$plusargs("skew=%d", band_skew)) band_skew = 0;
        if (!$value$plusargs("stall=%d", stall_length)) stall_length = 0;
        if (!$value$plusargs("stall_period=%d", stall_period)) stall_period = 400;
        if (!$value$plusargs("reset_window=%d", reset_window)) reset_window = -1;
        if (!$value$plusargs("reset_phase=%d", reset_phase)) reset_phase = 0;
    end

    always #5.0 clk_dsp = !clk_dsp;
    initial forever #(comb_half) clk_comb = !clk_comb;

    logic [73:0]  lanes [600000];
    logic [159:0] lane_bins [2];
    logic [395:0] expect_rows [128];
    logic [31:0]  config_words [9];

    // ========================================================================
    // Lane streams
    // ========================================================================
    logic               eq_valid [2];
    logic [4:0]         eq_slot [2];
    logic [31:0]        eq_frame [2];
    logic signed [17:0] eq_i [2], eq_q [2];
    logic               eq_disabled [2];
    logic               overflow;
    int                 cycle = 0;
    logic               streaming = 1'b0;

    always_ff @(posedge clk_dsp) begin
        if (streaming) begin
            for (int b = 0; b < 2; b++) begin
                int position;
                position = cycle - (b == 1 ? band_skew : 0);
                if (position >= 0 && position < 32 * config_words[3]) begin
                    logic [73:0] word;
                    word = lanes[position];
                    eq_valid[b]    <= 1'b1;
                    eq_slot[b]     <= 5'(position % 32);
                    eq_frame[b]    <= config_words[2] + 32'(position / 32);
                    eq_i[b]        <= word[37*b +: 18];
                    eq_q[b]        <= word[37*b + 18 +: 18];
                    eq_disabled[b] <= word[37*b + 36];
                end else begin
                    eq_valid[b] <= 1'b0;
                end
            end
            cycle <= cycle + 1;
        end else begin
            eq_valid <= '{default: 1'b0};
        end
    end

    // ========================================================================
    // Units
    // ========================================================================
    logic [73:0]  tap_data;
    logic         tap_empty, tap_pop;
    logic         correlator_empty, correlator_pop;
    logic         window_done, window_bank, window_complete;
    logic [15:0]  window_frame;
    logic [31:0]  window_rows;
    logic         read_request, read_bank, read_valid, read_band, read_enabled;
    logic [4:0]   read_row, read_slot, read_bin;
    logic [191:0] read_a, read_b;
    logic [55:0]  tone_offset;

    comb_tap #(.L(L)) dut_tap (
        .clk_dsp       (clk_dsp),
        .rst_dsp       (rst_dsp),
        .period        (config_words[0][3:0]),
        .eq0_valid     (eq_valid[0]),
        .eq0_slot      (eq_slot[0]),
        .eq0_frame     (eq_frame[0]),
        .eq0_i         (eq_i[0]),
        .eq0_q         (eq_q[0]),
        .eq0_bad       (1'b0),
        .eq0_disabled  (eq_disabled[0]),
        .eq0_untrained (1'b0),
        .eq1_valid     (eq_valid[1]),
        .eq1_slot      (eq_slot[1]),
        .eq1_frame     (eq_frame[1]),
        .eq1_i         (eq_i[1]),
        .eq1_q         (eq_q[1]),
        .eq1_bad       (1'b0),
        .eq1_disabled  (eq_disabled[1]),
        .eq1_untrained (1'b0),
        .lane_bin0     (lane_bins[0]),
        .lane_bin1     (lane_bins[1]),
        .overflow      (overflow),
        .clk_comb      (clk_comb),
        .rst_comb      (rst_comb),
        .out_data      (tap_data),
        .out_empty     (tap_empty),
        .out_pop       (tap_pop)
    );

    // Comb-side stalls
    // The correlator is held off the crossing for stall_length of every
    // stall_period comb cycles, so the FIFO fills and the band queues take
    // the backlog.
    int   comb_cycle = 0;
    logic stalled;

    always_ff @(posedge clk_comb) comb_cycle <= comb_cycle + 1;

    assign stalled          = stall_length > 0 && comb_cycle % stall_period < stall_length;
    assign correlator_empty = tap_empty || stalled;
    assign tap_pop          = correlator_pop && !stalled;

    comb_correlator dut_correlator (
        .clk             (clk_comb),
        .rst             (rst_comb),
        .in_data         (tap_data),
        .in_empty        (correlator_empty),
        .in_pop          (correlator_pop),
        .tone_offset     (tone_offset),
        .window_done     (window_done),
        .window_frame    (window_frame),
        .window_bank     (window_bank),
        .window_complete (window_complete),
        .window_rows     (window_rows),
        .read_request    (read_request),
        .read_bank       (read_bank),
        .read_row        (read_row),
        .read_valid      (read_valid),
        .read_a          (read_a),
        .read_b          (read_b),
        .read_band       (read_band),
        .read_slot       (read_slot),
        .read_bin        (read_bin),
        .read_enabled    (read_enabled)
    );

    always_ff @(posedge clk_comb) begin
        if (int'(dut_tap.u_crossing.rd_level) > max_level) max_level = int'(dut_tap.u_crossing.rd_level);
    end

    always_ff @(posedge clk_dsp) begin
        if (overflow) begin
            $display("FAIL  tap overflow at cycle %0d", cycle);
            errors++;
        end
    end

    // ========================================================================
    // Crossing scoreboard
    // ========================================================================
    // Every word written must come out once and in order, no write may be
    // refused, and the true level (both binary pointers) never exceeds the
    // depth.
    logic [73:0] crossing_words [$];

    always_ff @(posedge clk_dsp) begin
        if (rst_dsp) begin
            crossing_words.delete();
        end else begin
            if (dut_tap.u_crossing.wr_blocked) full_cycles++;
            if (dut_tap.u_crossing.wr_en && dut_tap.u_crossing.wr_blocked) begin
                if (errors < 10) $display("FAIL  crossing write refused at cycle %0d", cycle);
                errors++;
            end else if (dut_tap.u_crossing.wr_en) begin
                crossing_words.push_back(dut_tap.u_crossing.wr_data);
            end
            if (6'(dut_tap.u_crossing.wr_ptr - dut_tap.u_crossing.rd_ptr) > 6'd32) begin
                if (errors < 10) $display("FAIL  crossing level above 32 at cycle %0d", cycle);
                errors++;
            end
        end
    end

    always_ff @(posedge clk_comb) begin
        if (!rst_comb && tap_pop && !tap_empty) begin
            if (crossing_words.size() == 0 || crossing_words[0] !== tap_data) begin
                if (errors < 10) $display("FAIL  crossing word %0d out of order or lost", words_crossed);
                errors++;
            end
            if (crossing_words.size() > 0) void'(crossing_words.pop_front());
            words_crossed++;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================
    initial begin
        int period, first, last_window, rows_expected;
        $readmemh({directory, "/tap_lanes.hex"}, lanes);
        $readmemh({directory, "/tap_bins.hex"}, lane_bins);
        $readmemh({directory, "/tap_expect.hex"}, expect_rows);
        $readmemh({directory, "/tap_config.hex"}, config_words);
        period      = config_words[0];
        first       = config_words[2];
        last_window = config_words[4];
        for (int t = 0; t < 4; t++) tone_offset[14*t +: 14] = config_words[5+t][13:0];
        read_request = 1'b0;
        read_bank    = 1'b0;
        read_row     = '0;
        repeat (5) @(posedge clk_dsp);
        rst_dsp  = 1'b0;
        rst_comb = 1'b0;
        repeat (5) @(posedge clk_dsp);
        streaming = 1'b1;

        while (windows_checked < last_window - (reset_window > 0 ? 1 : 0)) begin
            int w, index;
            @(posedge clk_comb iff window_done);
            w = int'(window_frame) >> period;
            if (w == 0 || w == reset_window) begin
                if (window_complete) begin
                    $display("FAIL  partial window %0d reported complete", w);
                    errors++;
                end
                continue;
            end
            rows_expected = 0;
            for (int c = 0; c < 2 * L; c++) if (c % 3 == w % 3) rows_expected++;
            if (!window_complete || window_rows != (32'd1 << rows_expected) - 1) begin
                $display("FAIL  window %0d: complete %b rows %h", w, window_complete, window_rows);
                errors++;
            end
            for (int r = 0; r < rows_expected; r++) begin
                logic [395:0] want;
                read_request <= 1'b1;
                read_bank    <= window_bank;
                read_row     <= 5'(r);
                @(posedge clk_comb);
                read_request <= 1'b0;
                @(posedge clk_comb iff read_valid);
                want = expect_rows[(w - 1) * 18 + r];
                if (read_b !== want[191:0] || read_a !== want[383:192] || read_bin !== want[388:384]
                    || read_slot !== want[393:389] || read_band !== want[394] || read_enabled !== want[395]) begin
                    if (errors < 10) $display("FAIL  window %0d row %0d", w, r);
                    errors++;
                end
            end
            windows_checked++;
        end
        $display("tap L=%0d: %0d windows, %0d words crossed, level at most %0d of 32, full for %0d dsp cycles",
                 L, windows_checked, words_crossed, max_level, full_cycles);
        if (words_crossed == 0) begin
            $display("FAIL  tap_L%0d: no word crossed", L);
            errors++;
        end
        if (stall_length > 0 && full_cycles == 0) begin
            $display("FAIL  tap_L%0d: the stalls never filled the crossing FIFO", L);
            errors++;
        end
        if (errors == 0) $display("PASS  tap_L%0d", L);
        else             $display("FAIL  tap_L%0d: %0d errors", L, errors);
        $finish;
    end

    // ========================================================================
    // Reset in mid-stream
    // ========================================================================
    // Both sides are reset as by the comb hold of reset_ctrl. The comb side
    // is released at the third clk_comb edge after dsp cycle 80 of the hold,
    // and the dsp side after cycle 88, in frame 100 of the reset window and
    // reset_phase cycles into a frame of band 0. The cut window must not be
    // complete, and every later window must equal the model.
    initial begin
        int release_cycle;
        wait (config_words[0] != '0);
        if (reset_window > 0) begin
            release_cycle = 32 * ((reset_window << config_words[0]) + 100 - int'(config_words[2])) + reset_phase;
            @(posedge clk_dsp iff cycle == release_cycle - 88);
            @(negedge clk_dsp);
            rst_dsp  = 1'b1;
            rst_comb = 1'b1;
            @(posedge clk_dsp iff cycle == release_cycle - 8);
            repeat (3) @(posedge clk_comb);
            rst_comb = 1'b0;
            @(posedge clk_dsp iff cycle == release_cycle);
            @(negedge clk_dsp);
            rst_dsp = 1'b0;
            $display("reset released at cycle %0d, phase %0d of window %0d", release_cycle, reset_phase, reset_window);
        end
    end

    initial begin
        #20ms;
        $display("FAIL  tap_L%0d: time-out", L);
        $finish;
    end

endmodule
