// ============================================================================
// tb_strobe_sweep.sv   strobe edge swept over the sample period
// ============================================================================

`timescale 1ns / 1fs

module tb_strobe_sweep;

    localparam int  R_SPEC     = 12;
    localparam int  GRID       = 8192;
    localparam int  ALIGNMENTS = 16;
    localparam real SETTLE     = 6000.0;

    // ------------------------------------------------------------------------
    // Clocks and data
    // ------------------------------------------------------------------------
    // Copies 0 and 1 are the ADC0 and ADC1 strobes, copy 2 the dsp strobe.
    // Every clock runs at 10 ns, and its rising edges lie at its phase plus
    // a whole number of periods.
    real        clock_phase [3] = '{1.7, 4.3, 5.0};
    logic       clk_dsp = 1'b0;
    logic [1:0] clk_adc = '0;
    logic [1:0][6:0] data_pad = '0;
    logic [2:0] strobe_pad = '0;
    logic [1:0] was_good = '0;

    always #5.0 clk_dsp = ~clk_dsp;

    for (genvar b = 0; b < 2; b++) begin : g_adc
        int sample_index = 0;

        initial begin
            #(clock_phase[b]);
            forever begin
                clk_adc[b] = 1'b1;
                #5.0;
                clk_adc[b] = 1'b0;
                #5.0;
            end
        end

        // Sample s has its even bits about rising edge s, its odd bits about
        // the falling edge after it.
        initial begin
            forever begin
                @(posedge clk_adc[b]);
                #2.5;
                for (int i = 0; i < 7; i++) data_pad[b][i] = sample_index[2*i + 1];
                #5.0;
                sample_index = sample_index + 1;
                for (int i = 0; i < 7; i++) data_pad[b][i] = sample_index[2*i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic             rst_dsp = 1'b1;
    logic [1:0]       rst_adc = '1;
    logic [1:0]       rst_read = '1;
    logic             align_enable = 1'b0;
    logic [6:0]       host_delay [3] = '{default: '0};
    logic             host_phase [3] = '{default: 1'b0};
    logic [1:0][7:0][6:0] delay_steps;
    logic [1:0]       rd_en;
    logic [1:0][13:0] rd_sample;
    logic [1:0]       rd_marker;
    logic [1:0]       rd_empty;
    logic [1:0][4:0]  rd_level;
    logic [1:0]       overflow;
    logic [2:0]       edge_early = '0;
    logic [2:0]       edge_late = '0;
    logic [4:0]       tl_slot;
    logic [31:0]      tl_frame;
    logic             tl_aligned;
    logic [1:0][13:0] in_sample;
    logic [1:0]       in_bad;
    logic             realign;
    logic             check_failed;
    logic [1:0]       band_fault;
    logic [1:0]       released;

    for (genvar b = 0; b < 2; b++) begin : g_capture
        always_comb begin
            for (int i = 0; i < 7; i++) delay_steps[b][i] = 7'd0;
            delay_steps[b][7] = host_delay[b];
        end

        adc_capture u_capture (
            .clk_adc      (clk_adc[b]),
            .rst_adc      (rst_adc[b]),
            .data_pad     (data_pad[b]),
            .strobe_pad   (strobe_pad[b]),
            .clk_dsp      (clk_dsp),
            .rst_dsp      (rst_dsp),
            .rst_read     (rst_read[b]),
            .delay_steps  (delay_steps[b]),
`ifndef RISING_ONLY
            .strobe_phase (host_phase[b]),
            .edge_early   (edge_early[b]),
            .edge_late    (edge_late[b]),
`endif
            .rd_en        (rd_en[b]),
            .rd_sample    (rd_sample[b]),
            .rd_marker    (rd_marker[b]),
            .rd_empty     (rd_empty[b]),
            .rd_level     (rd_level[b]),
            .overflow     (overflow[b])
        );
    end

    align_ctrl u_align (
        .clk_dsp        (clk_dsp),
        .rst_dsp        (rst_dsp),
        .rst_copy       (rst_dsp),
        .strobe_pad     (strobe_pad[2]),
        .strobe_delay   (host_delay[2]),
`ifndef RISING_ONLY
        .strobe_phase   (host_phase[2]),
        .edge_early     (edge_early[2]),
        .edge_late      (edge_late[2]),
`endif
        .align_enable   (align_enable),
        .ref_hold       (1'b0),
        .band_lost      (2'b00),
        .band_reset     (rst_read),
        .rd_en          (rd_en),
        .rd_sample      (rd_sample),
        .rd_marker      (rd_marker),
        .rd_empty       (rd_empty),
        .rd_level       (rd_level),
        .overflow       (overflow),
        .tl_slot        (tl_slot),
        .tl_frame       (tl_frame),
        .tl_aligned     (tl_aligned),
        .copy_slot      (),
        .copy_slot_next (),
        .copy_frame     (),
        .copy_aligned   (),
        .in_sample      (in_sample),
        .in_bad         (in_bad),
        .realign        (realign),
        .realign_loop   (),
        .strobe_seen    (),
        .check_failed   (check_failed),
        .band_fault     (band_fault),
        .released       (released),
        .strobes        (),
        .ref_lost       ()
    );

    // ------------------------------------------------------------------------
    // Board
    // ------------------------------------------------------------------------
    // position is the strobe edge at the pad after the rising capture edge
    // of the launch cycle, at the drift of the set-up.
    real position [3];
    real drift    [3];
    real drift_limit [3] = '{1.05, 1.05, 0.75};

    task automatic strobe_copy(input int c, input longint k);
        realtime rise_at;
        rise_at = clock_phase[c] + 10.0 * real'(k) + position[c] + drift[c];
        #(rise_at - $realtime);
        strobe_pad[c] = 1'b1;
        #40.0;
        strobe_pad[c] = 1'b0;
    endtask

    task automatic launch(input longint k);
        fork
            strobe_copy(0, k);
            strobe_copy(1, k);
            strobe_copy(2, k);
        join
    endtask

    // Edge at the IDDRX1F after the launch cycle's rising edge
    function automatic real arrival(input int c, input int steps);
        return position[c] + sweep_board::step_zero + sweep_board::step * real'(steps);
    endfunction

    // Distance of an edge at x from the aperture of a phase
    function automatic real margin(input real x, input logic phase);
        real offset;
        offset = x - (phase ? 5.0 : 0.0);
        offset = offset - 10.0 * $floor(offset / 10.0);
        if (offset <= sweep_board::hold || offset >= 10.0 - sweep_board::setup) return 0.0;
        return offset - sweep_board::hold < 10.0 - sweep_board::setup - offset
             ? offset - sweep_board::hold : 10.0 - sweep_board::setup - offset;
    endfunction

    // Sample marked for an edge at x, counted from the launch cycle. Phase 0
    // marks n for t(n-1) < x <= t(n), phase 1 for t(n) - T/2 < x <= t(n) + T/2.
    // Inside an aperture either neighbour may be marked, so the lower one is
    // returned with defined clear.
    function automatic int marks(input real x, input logic phase, output bit defined);
        real offset;
        offset = x - (phase ? 5.0 : 0.0);
        defined = margin(x, phase) > 0.0;
        if (defined) return int'($ceil(offset / 10.0));
        return int'($floor((offset + 5.0) / 10.0));
    endfunction

    // ------------------------------------------------------------------------
    // Edge read-back
    // ------------------------------------------------------------------------
    logic [2:0] seen_early = '0;
    logic [2:0] seen_late = '0;
    bit         clear_edges = 1'b0;

    always @(posedge clk_dsp) begin
        if (clear_edges) begin
            seen_early  <= '0;
            seen_late   <= '0;
            clear_edges = 1'b0;
        end else begin
            seen_early <= seen_early | edge_early;
            seen_late  <= seen_late | edge_late;
        end
    end

    // ------------------------------------------------------------------------
    // Host set-up
    // ------------------------------------------------------------------------
    // Classes of one delay: 1 early, 2 late, 3 both
    localparam byte EARLY = 1;
    localparam byte LATE  = 2;
    localparam byte BOTH  = 3;

    bit  rising_only  = 1'b0;
    int  setup_faults = 0;
    int  split_changes = 0;
    byte classes [3][128];

    task automatic write_setup(input logic [6:0] delay [3], input logic phase [3]);
        host_delay = delay;
        host_phase = phase;
        #(SETTLE);
    endtask

    // Release 2.0 has the rising output alone, so its host can only put the
    // delay where the edge is farthest from the rising aperture.
    task automatic rising_setup(output logic [6:0] delay [3], output logic phase [3]);
        for (int c = 0; c < 3; c++) begin
            real best;
            best     = -1.0;
            phase[c] = 1'b0;
            for (int n = 0; n < 128; n++) begin
                if (margin(arrival(c, n), 1'b0) > best) begin
                    best     = margin(arrival(c, n), 1'b0);
                    delay[c] = 7'(n);
                end
            end
        end
    endtask

    // Sweep of every delay with alignment off, as the interface gives it
    task automatic sweep_setup(output logic [6:0] delay [3], output logic phase [3],
                               output bit rejected);
        logic [6:0] step_delay [3];
        logic       step_phase [3] = '{default: 1'b0};

        for (int n = 0; n < 128; n++) begin
            step_delay = '{7'(n), 7'(n), 7'(n)};
            host_delay = step_delay;
            host_phase = step_phase;
            #200.0;
            // The cell moves one step per 40 ns, so 200 ns replace the 6 us
            // that the host waits for any write. An empty read is repeated,
            // and a copy still empty after four reads rejects the board.
            for (int attempt = 0; attempt < 4; attempt++) begin
                clear_edges = 1'b1;
                @(posedge clk_dsp);
                #1.0;
                launch(cycle + 2);
                launch(cycle + 10);
                #1000.0;
                for (int c = 0; c < 3; c++) classes[c][n] = byte'({seen_late[c], seen_early[c]});
                if (classes[0][n] != 0 && classes[1][n] != 0 && classes[2][n] != 0) break;
            end
        end

        rejected = 1'b0;
        for (int c = 0; c < 3; c++) begin
            byte   first;
            byte   last;
            int    leave;
            int    enter;
            string runs;

            // Runs of classes, to count the sweeps whose change is not one
            // run of both
            runs = "";
            for (int n = 0; n < 128; n++)
                if (n == 0 || classes[c][n] != classes[c][n-1])
                    runs = {runs, classes[c][n] == EARLY ? "E" : classes[c][n] == LATE ? "L" : "X"};
            if (!(runs inside {"E", "L", "EL", "LE", "EXL", "LXE", "XL", "XE", "EX", "LX"})) split_changes++;

            // Leading and trailing classes, a run of both at one end taking
            // the class that the other end lacks
            first = classes[c][0];
            last  = classes[c][127];
            if (classes[c].sum() with (int'(item == 0)) != 0) begin
                rejected = 1'b1;
                $display("board rejected: copy %0d shows no edge at some delay", c);
                continue;
            end
            if (first == BOTH && last == BOTH) begin
                rejected = 1'b1;
                $display("board rejected: copy %0d classes %s", c, runs);
                continue;
            end
            if (first == BOTH) first = last == EARLY ? LATE : EARLY;
            if (last == BOTH)  last  = first == EARLY ? LATE : EARLY;

            leave = 128;
            enter = -1;
            for (int n = 0; n < 128; n++) begin
                if (classes[c][n] != first && leave == 128) leave = n;
                if (classes[c][n] != last) enter = n;
            end

            // The change spans every delay from the first that leaves the
            // leading class to the last before the trailing class. With one
            // class at both ends, the edge met an aperture without crossing
            // it, and the change runs to the nearer end of the range.
            phase[c] = 1'b0;
            if (first != last) begin
                phase[c] = first == EARLY;
                delay[c] = 7'((leave + enter) / 2);
            end else if (leave == 128) begin
                delay[c] = first == EARLY ? 7'd0 : 7'd127;
            end else if (leave + enter > 127) begin
                phase[c] = first == EARLY;
                delay[c] = 7'((leave + 127) / 2);
            end else begin
                phase[c] = first == LATE;
                delay[c] = 7'(enter / 2);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Measurement
    // ------------------------------------------------------------------------
    longint cycle = 0;
    longint launched;
    longint zero_cycle = 0;
    logic [13:0] zero_sample [2];
    logic [1:0]  zero_bad;
    logic [13:0] marker_sample [2];
    int     faults        = 0;
    int     checks_failed = 0;
    int     errors        = 0;
    logic [13:0] last_sample [2];

    function automatic int wrap(input longint value);
        longint folded;
        folded = value & 16'h3FFF;
        return folded >= 8192 ? int'(folded - 16384) : int'(folded);
    endfunction

    always @(posedge clk_dsp) cycle = longint'(($realtime - 5.0) / 10.0);

    // Timeline zero, marked words and sample order
    // The marked word of every strobe must enter as sample 0 of a frame that
    // is 0 modulo 256, so the band samples of that cycle give the delay of
    // each band. The marked sample itself is taken where the FIFO read side
    // takes a word with its marker.
    always @(negedge clk_dsp) begin
        if (!rst_dsp) begin
            if (check_failed) checks_failed++;
            for (int b = 0; b < 2; b++)
                if (rd_en[b] && !rd_empty[b] && rd_marker[b]) marker_sample[b] = rd_sample[b];
            if (tl_aligned && tl_slot == 0 && tl_frame[7:0] == 0) begin
                zero_cycle  = cycle;
                zero_sample = '{in_sample[0], in_sample[1]};
                zero_bad    = in_bad;
            end
            for (int b = 0; b < 2; b++) begin
                if (band_fault[b]) faults++;
                if (!in_bad[b] && was_good[b] && in_sample[b] != 14'(last_sample[b] + 1)) begin
                    errors++;
                    $display("%t  FAIL  band %0d sample %0d after %0d", $realtime, b,
                             in_sample[b], last_sample[b]);
                end
                last_sample[b] = in_sample[b];
            end
        end
        was_good = rst_dsp ? 2'b00 : ~in_bad;
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic release_dsp();
        @(posedge clk_dsp);
        #1.0;
        rst_dsp  = 1'b0;
        rst_read = '0;
    endtask

    task automatic release_adc(input int b);
        @(posedge clk_adc[b]);
        #1.0;
        rst_adc[b] = 1'b0;
    endtask

    // A dsp reset clears the DELAY entries and ALIGN_ENABLE.
    task automatic reset_all();
        align_enable = 1'b0;
        rst_dsp      = 1'b1;
        rst_read     = '1;
        rst_adc      = '1;
        host_delay   = '{default: '0};
        host_phase   = '{default: 1'b0};
        #200.0;
        release_adc(0);
        release_adc(1);
        release_dsp();
    endtask

    task automatic relock_adc();
        rst_adc  = '1;
        rst_read = '1;
        #200.0;
        release_adc(0);
        release_adc(1);
        @(posedge clk_dsp);
        #1.0;
        rst_read = '0;
        #200.0;
    endtask

    // ------------------------------------------------------------------------
    // One board
    // ------------------------------------------------------------------------
    // Alignment events
    // Each copy drifts to both of its limits seven times, and the copies move
    // apart as well as together. Sign 2 is a random drift within the limits.
    typedef enum {POWER_UP, RELOCK_ADC, REALIGN, RELOCK_DSP, CHECK} event_kind;

    event_kind schedule [ALIGNMENTS] = '{
        POWER_UP, RELOCK_ADC, REALIGN, RELOCK_DSP, CHECK, REALIGN, REALIGN, REALIGN,
        REALIGN, REALIGN, REALIGN, REALIGN, REALIGN, REALIGN, REALIGN, REALIGN
    };

    int sign [ALIGNMENTS][3] = '{
        '{ 0,  0,  0},
        '{ 1, -1,  1},
        '{-1,  1, -1},
        '{ 1,  1, -1},
        '{-1, -1,  1},
        '{ 1, -1, -1},
        '{-1,  1,  1},
        '{ 1,  1,  1},
        '{-1, -1, -1},
        '{ 1, -1,  1},
        '{-1,  1, -1},
        '{ 1,  1, -1},
        '{-1, -1,  1},
        '{ 1,  1,  1},
        '{-1, -1, -1},
        '{ 2,  2,  2}
    };

    int failed_boards      = 0;
    int failed_safe_boards = 0;
    int risky_boards       = 0;

    task automatic set_drift(input int alignment);
        for (int c = 0; c < 3; c++) begin
            if (sign[alignment][c] == 2)
                drift[c] = drift_limit[c] * (2.0 * sweep_board::uniform() - 1.0);
            else
                drift[c] = drift_limit[c] * real'(sign[alignment][c]);
        end
    endtask

    task automatic run_board(input string corner, input real place);
        logic [6:0] delay [3];
        logic       phase [3];
        bit         rejected;
        int         expect_marked [3];
        bit         expect_defined [3];
        int         keep_marked [3];
        bit         keep_defined [3];
        int         marked [2];
        int         interval [2];
        int         first_marked [2];
        int         first_interval [2];
        bit         measured [2] = '{1'b0, 1'b0};
        int         errors_before;
        longint     next;
        string      line;
        bit         at_risk;

        errors_before = errors;
        position[0] = place;
        position[1] = place + 10.0 / 3.0;
        position[2] = place + 20.0 / 3.0;
        for (int c = 0; c < 3; c++) begin
            position[c] = position[c] - 10.0 * $floor(position[c] / 10.0);
            drift[c]    = 0.0;
        end

        // Set-up at the drift of bring-up
        reset_all();
        rejected = 1'b0;
        if (rising_only) rising_setup(delay, phase);
        else             sweep_setup(delay, phase, rejected);
        if (rejected) begin
            errors++;
            setup_faults++;
        end

        // Expected marks, at the chosen setting and for the rising phase at
        // delay 0, which the set-up keeps
        for (int c = 0; c < 3; c++) begin
            expect_marked[c] = marks(arrival(c, int'(delay[c])), phase[c], expect_defined[c]);
            keep_marked[c]   = marks(arrival(c, 0), 1'b0, keep_defined[c]);
            if (!rising_only && expect_defined[c] && keep_defined[c] && expect_marked[c] != keep_marked[c]) begin
                errors++;
                $display("FAIL  %s edge %0.3f: copy %0d set-up marks %0d, the rising phase at delay 0 marks %0d",
                         corner, place, c, expect_marked[c], keep_marked[c]);
            end
        end

        for (int a = 0; a < ALIGNMENTS; a++) begin
            int faults_before;
            int checks_before;
            bit realigned;

            set_drift(a);
            realigned = schedule[a] == REALIGN;
            case (schedule[a])
                POWER_UP: begin
                    write_setup(delay, phase);
                    align_enable = 1'b1;
                    next = cycle + 20;
                end
                RELOCK_ADC: begin
                    relock_adc();
                    next = launched + GRID;
                end
                REALIGN:
                    next = launched + 1001;
                RELOCK_DSP: begin
                    reset_all();
                    write_setup(delay, phase);
                    align_enable = 1'b1;
                    next = cycle + 20;
                end
                CHECK:
                    next = launched + GRID;
            endcase
            faults_before = faults;
            checks_before = checks_failed;
            launched = next;
            launch(next);
            #400.0;

            if (faults != faults_before || checks_failed != checks_before + int'(realigned)) begin
                errors++;
                $display("FAIL  %s edge %0.3f alignment %0d: %0d band faults, %0d failed checks",
                         corner, place, a, faults - faults_before, checks_failed - checks_before);
            end
            if (zero_cycle < launched) begin
                errors++;
                $display("FAIL  %s edge %0.3f alignment %0d: no timeline zero after the strobe",
                         corner, place, a);
                continue;
            end

            for (int b = 0; b < 2; b++) begin
                int  specified;
                bit  expected;

                // A band that is not released, or that drops out after the
                // timeline zero, has not taken the marked word at the zero.
                marked[b]   = wrap(longint'(marker_sample[b]) - launched);
                interval[b] = wrap(zero_cycle - longint'(zero_sample[b]));
                if (zero_bad[b] || in_bad[b]) begin
                    errors++;
                    $display("FAIL  %s edge %0.3f alignment %0d: band %0d not released",
                             corner, place, a, b);
                    continue;
                end
                if (marker_sample[b] != zero_sample[b]) begin
                    errors++;
                    $display("FAIL  %s edge %0.3f alignment %0d: band %0d marked %0d, sample %0d at the zero",
                             corner, place, a, b, marked[b], wrap(longint'(zero_sample[b]) - launched));
                    continue;
                end

                // Later alignments against the first release of the band
                if (measured[b]) begin
                    if (marked[b] != first_marked[b] || interval[b] != first_interval[b]) begin
                        errors++;
                        $display("FAIL  %s edge %0.3f alignment %0d: band %0d marked %0d delay %0d, at the first %0d and %0d",
                                 corner, place, a, b, marked[b], interval[b], first_marked[b], first_interval[b]);
                    end
                    continue;
                end
                measured[b]       = 1'b1;
                first_marked[b]   = marked[b];
                first_interval[b] = interval[b];

                // First release against the mapping. The dsp copy sets t_s
                // two cycles after the cycle that it marks.
                specified = R_SPEC + 2 + expect_marked[2] - expect_marked[b];
                expected  = 1'b1;
                if (expect_defined[b] && marked[b] != expect_marked[b]) expected = 1'b0;
                if (!expect_defined[b] && marked[b] != expect_marked[b] && marked[b] != expect_marked[b] + 1)
                    expected = 1'b0;
                if (expect_defined[2] && expect_defined[b] && interval[b] != specified) expected = 1'b0;
                if (!expected) begin
                    errors++;
                    $display("FAIL  %s edge %0.3f: band %0d marked %0d delay %0d, specified %0d and %0d",
                             corner, place, b, marked[b], interval[b], expect_marked[b], specified);
                end
            end
        end

        // The budget has the edge enter the aperture where a margin is below
        // the drift of its copy.
        at_risk = 1'b0;
        line = $sformatf("%-7s %6.3f", corner, place);
        for (int c = 0; c < 3; c++) begin
            real left;
            left = margin(arrival(c, int'(delay[c])), phase[c]);
            if (left < drift_limit[c]) at_risk = 1'b1;
            line = {line, $sformatf("  %s %3d %5.3f", phase[c] ? "fall" : "rise", delay[c], left)};
        end
        line = {line, $sformatf("  %2d %2d  %2d %2d", first_marked[0], first_marked[1],
                                first_interval[0], first_interval[1])};
        if (at_risk) risky_boards++;
        if (errors != errors_before) failed_boards++;
        if (errors != errors_before && !at_risk) failed_safe_boards++;
        $display("%s  %-4s %s", line, at_risk ? "risk" : "", errors == errors_before ? "pass" : "FAIL");
    endtask

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    initial begin
        int    positions;
        int    grade;
        int    seed;
        string corners;

        $timeformat(-9, 3, " ns", 14);
        if (!$value$plusargs("positions=%d", positions)) positions = 48;
        if (!$value$plusargs("grade=%d", grade))         grade = 7;
        if (!$value$plusargs("seed=%d", seed))           seed = 1;
        if (!$value$plusargs("corners=%s", corners))     corners = "both";
`ifdef RISING_ONLY
        rising_only = 1'b1;
`endif
        sweep_board::seed(longint'(seed));

        // A board takes about 0.45 ms, so four times that per board is a hang.
        fork
            begin
                #(2.0e6 * real'(positions) * (corners == "all" ? 3.0 : corners == "both" ? 2.0 : 1.0));
                $fatal(1, "time-out");
            end
        join_none

        sweep_board::setup = grade == 8 ? 0.305 : 0.353;
        sweep_board::hold  = grade == 8 ? 0.197 : 0.215;

        $display("grade %0d, %0d positions, seed %0d, %s set-up", grade, positions, seed,
                 rising_only ? "rising phase" : "sweep");
        $display("corner  edge     adc0 copy         adc1 copy         dsp copy          marked  delay");
        for (int k = 0; k < 3; k++) begin
            string corner;
            corner = k == 0 ? "nominal" : k == 1 ? "short" : "long";
            if (!(corners == corner || corners == "all" || (corners == "both" && k < 2))) continue;
            sweep_board::step = k == 0 ? 0.025 : k == 1 ? 0.0175 : 0.0325;
            for (int i = 0; i < positions; i++)
                run_board(corner, 10.0 * real'(i) / real'(positions));
        end

        $display("boards: %0d at risk by the budget, %0d failed, %0d of them not at risk",
                 risky_boards, failed_boards, failed_safe_boards);
        $display("set-ups rejected %0d, copy sweeps whose change is not one run of both %0d", setup_faults, split_changes);
        $display("failed checks %0d, samples in the aperture %0d", errors, sweep_board::random_samples);
        if (errors != 0) $fatal(1, "%0d checks failed", errors);
        $display("PASS  strobe_sweep");
        $finish;
    end

endmodule
