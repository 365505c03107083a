// ============================================================================
// tb_capture.sv   capture, alignment and clock monitor testbench
// ============================================================================

`timescale 1ns / 1fs

module tb_capture #(
    parameter int RELEASE = 12
);

    localparam int    R_SPEC        = 12;
    localparam real   STROBE_PERIOD = 81920.0;
    localparam real   FIRST_STROBE  = 1_050_006.0;

    // ------------------------------------------------------------------------
    // Clocks and stimulus state
    // ------------------------------------------------------------------------
    logic       clk_dsp = 1'b0;
    logic [1:0] clk_adc = '0;
    logic [1:0] adc_run = 2'b11;
    real        adc_period [2];
    real        adc_phase  [2];
    logic       lock_r = 1'b0;
    logic       strobe_level = 1'b0;
    logic [1:0] strobe_extra = '0;
    logic [1:0][6:0] data_pad;
    logic [1:0] strobe_pad;
    int         sample_index [2];
    string      scenario;
    int         errors = 0;

    always #5.0 clk_dsp = ~clk_dsp;

    // The clocks start at PLL lock, because each scenario sets its own
    // periods and phases at time 0.
    for (genvar b = 0; b < 2; b++) begin : g_adc
        initial begin
            wait (lock_r);
            #(adc_phase[b]);
            forever begin
                if (adc_run[b]) begin
                    clk_adc[b] = 1'b1;
                    #(adc_period[b] / 2.0);
                    clk_adc[b] = 1'b0;
                    #(adc_period[b] / 2.0);
                end else begin
                    #1.0;
                end
            end
        end

        // Even bits are centred on the rising edge, odd bits on the falling.
        initial begin
            sample_index[b] = 0;
            data_pad[b]     = '0;
            forever begin
                @(posedge clk_adc[b]);
                #(adc_period[b] / 4.0);
                for (int i = 0; i < 7; i++) data_pad[b][i] = sample_index[b][2*i + 1];
                #(adc_period[b] / 2.0);
                sample_index[b] = sample_index[b] + 1;
                for (int i = 0; i < 7; i++) data_pad[b][i] = sample_index[b][2*i];
            end
        end
    end

    assign strobe_pad = {2{strobe_level}} | strobe_extra;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic [1:0]       rst_adc;
    logic [1:0]       rst_dsp_adc;
    logic             rst_dsp;
    logic [1:0]       adc_lost;
    logic [1:0][31:0] adc_count;
    logic             ref_los;
    logic             ref_hold;
    logic [1:0]       rd_en;
    logic [1:0][13:0] rd_sample;
    logic [1:0]       rd_marker;
    logic [1:0]       rd_empty;
    logic [1:0][4:0]  rd_level;
    logic [1:0]       overflow;
    logic [4:0]       tl_slot;
    logic [31:0]      tl_frame;
    logic             tl_aligned;
    logic [1:0][13:0] in_sample;
    logic [1:0]       in_bad;
    logic             realign;
    logic             strobe_seen;
    logic             check_failed;
    logic [1:0]       band_fault;
    logic [1:0]       released;
    logic             ref_lost;
    logic [7:0][6:0]  delay_steps;
    logic [2:0]       phase_select = '0;
    logic [2:0]       edge_early;
    logic [2:0]       edge_late;

    always_comb for (int i = 0; i < 8; i++) delay_steps[i] = 7'd20;

    reset_ctrl u_reset (
        .clk_dsp       (clk_dsp),
        .clk_sram      (clk_dsp),
        .clk_link      (clk_dsp),
        .clk_comb      (clk_dsp),
        .clk_adc       (clk_adc),
        .lock_r        (lock_r),
        .lock_c        (1'b1),
        .lock_c_seen   (1'b1),
        .adc_lost      (adc_lost),
        .reset_request (5'b0),
        .qspi_cs_n     (1'b1),
        .rst_dsp       (rst_dsp),
        .rst_sram      (),
        .rst_link      (),
        .rst_comb      (),
        .rst_adc       (rst_adc),
        .rst_host      (),
        .rst_dsp_adc   (rst_dsp_adc),
        .rst_dsp_sram  (),
        .rst_dsp_comb  ()
    );

    for (genvar b = 0; b < 2; b++) begin : g_capture
        adc_capture u_capture (
            .clk_adc      (clk_adc[b]),
            .rst_adc      (rst_adc[b]),
            .data_pad     (data_pad[b]),
            .strobe_pad   (strobe_pad[b]),
            .clk_dsp      (clk_dsp),
            .rst_dsp      (rst_dsp),
            .rst_read     (rst_dsp_adc[b]),
            .delay_steps  (delay_steps),
            .strobe_phase (phase_select[b]),
            .rd_en        (rd_en[b]),
            .rd_sample    (rd_sample[b]),
            .rd_marker    (rd_marker[b]),
            .rd_empty     (rd_empty[b]),
            .rd_level     (rd_level[b]),
            .overflow     (overflow[b]),
            .edge_early   (edge_early[b]),
            .edge_late    (edge_late[b])
        );
    end

    align_ctrl #(.RELEASE(RELEASE)) u_align (
        .clk_dsp      (clk_dsp),
        .rst_dsp      (rst_dsp),
        .strobe_pad   (strobe_level),
        .strobe_delay (7'd20),
        .strobe_phase (phase_select[2]),
        .align_enable (1'b1),
        .ref_hold     (ref_hold),
        .band_lost    (adc_lost),
        .band_reset   (rst_dsp_adc),
        .rd_en        (rd_en),
        .rd_sample    (rd_sample),
        .rd_marker    (rd_marker),
        .rd_empty     (rd_empty),
        .rd_level     (rd_level),
        .overflow     (overflow),
        .tl_slot      (tl_slot),
        .tl_frame     (tl_frame),
        .tl_aligned   (tl_aligned),
        .in_sample    (in_sample),
        .in_bad       (in_bad),
        .realign      (realign),
        .realign_loop (),
        .strobe_seen  (strobe_seen),
        .check_failed (check_failed),
        .band_fault   (band_fault),
        .released     (released),
        .strobes      (),
        .ref_lost     (ref_lost),
        .edge_early   (edge_early[2]),
        .edge_late    (edge_late[2])
    );

    clock_monitor u_monitor (
        .clk_dsp     (clk_dsp),
        .rst_dsp     (rst_dsp),
        .clk_adc     (clk_adc),
        .ref_los_pin (1'b0),
        .adc_lost    (adc_lost),
        .adc_count   (adc_count),
        .ref_los     (ref_los),
        .ref_hold    (ref_hold)
    );

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    logic [13:0] marked   [2];
    logic [13:0] base     [2];
    logic [1:0]  was_good = '0;
    int          realigns = 0;
    int          failed_checks = 0;
    int          faults [2] = '{0, 0};
    int          releases [2] = '{0, 0};
    realtime     strobe_time;
    realtime     realign_time;
    int          last_frame = -1;
    int          frame_at_fault = -1;

    int          early_count [3] = '{0, 0, 0};
    int          late_count [3] = '{0, 0, 0};

    always @(posedge clk_dsp)
        for (int c = 0; c < 3; c++) begin
            if (edge_early[c]) early_count[c]++;
            if (edge_late[c])  late_count[c]++;
        end

    task automatic fail(input string text);
        errors++;
        $display("%t  FAIL  %s", $realtime, text);
    endtask

    for (genvar b = 0; b < 2; b++) begin : g_marker
        always @(posedge clk_adc[b])
            if (g_capture[b].u_capture.marker && g_capture[b].u_capture.write_enable)
                marked[b] <= g_capture[b].u_capture.word;
    end

    always @(posedge clk_dsp) begin
        if (u_align.strobe_reg && !u_align.strobe_last) strobe_time = $realtime;
        if (realign) begin
            realigns++;
            realign_time = $realtime;
            if (realign_time - strobe_time != 10.0 * R_SPEC)
                fail($sformatf("timeline zeroed %0.1f ns after the strobe cycle, expected %0d cycles",
                               realign_time - strobe_time, R_SPEC));
        end
        if (check_failed) failed_checks++;
    end

    always @(negedge clk_dsp) begin
        if (!rst_dsp && tl_aligned) begin
            if (last_frame >= 0 && !realign && tl_frame != 32'(last_frame) &&
                tl_frame != 32'(last_frame + 1))
                fail($sformatf("frame counter jumped from %0d to %0d", last_frame, tl_frame));
            last_frame = int'(tl_frame);
        end
        for (int b = 0; b < 2; b++) begin
            if (band_fault[b]) faults[b]++;
            if (!in_bad[b]) begin
                if (!was_good[b]) begin
                    releases[b]++;
                    if (tl_slot != 0 || tl_frame[7:0] != 0)
                        fail($sformatf("band %0d released at slot %0d frame %0d", b, tl_slot, tl_frame));
                    if (in_sample[b] != marked[b])
                        fail($sformatf("band %0d released with sample %0d, marked %0d",
                                       b, in_sample[b], marked[b]));
                    base[b] = in_sample[b] - 14'(tl_frame * 32);
                end else if (in_sample[b] != 14'(base[b] + tl_frame * 32 + tl_slot)) begin
                    fail($sformatf("band %0d sample %0d at frame %0d slot %0d, expected %0d",
                                   b, in_sample[b], tl_frame, tl_slot,
                                   14'(base[b] + tl_frame * 32 + tl_slot)));
                end
            end
            was_good[b] = !in_bad[b];
        end
    end

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    task automatic strobe_at(input realtime at);
        #(at - $realtime);
        strobe_level = 1'b1;
        #40.0;
        strobe_level = 1'b0;
    endtask

    task automatic expect_true(input logic condition, input string text);
        if (!condition) fail(text);
        else            $display("%t  pass  %s", $realtime, text);
    endtask

    task automatic run_main();
        realtime stopped;
        realtime returned;
        int      frame_before;

        adc_period = '{10.0, 10.0};
        adc_phase  = '{1.7, 4.3};
        #200.0 lock_r = 1'b1;

        // first strobe: global alignment and release
        strobe_at(FIRST_STROBE);
        #1000.0;
        expect_true(tl_aligned && realigns == 1, "global alignment at the first strobe");
        expect_true(released == 2'b11, "both bands released at the first strobe");

        // second strobe passes
        strobe_at(FIRST_STROBE + STROBE_PERIOD);
        #1000.0;
        expect_true(failed_checks == 0 && released == 2'b11 && faults[0] == 0 && faults[1] == 0,
                    "second strobe check passes");

        // misplaced marker on band 1 alone
        #20000.0;
        frame_before = int'(tl_frame);
        strobe_extra[1] = 1'b1;
        #40.0 strobe_extra[1] = 1'b0;
        #1000.0;
        expect_true(faults[1] == 1 && faults[0] == 0, "misplaced marker faults band 1 alone");
        expect_true(released == 2'b01, "band 1 re-armed, band 0 still released");
        expect_true(realigns == 1 && int'(tl_frame) > frame_before, "frame counter keeps counting");
        strobe_at(FIRST_STROBE + 2 * STROBE_PERIOD);
        #1000.0;
        expect_true(released == 2'b11 && realigns == 1, "band 1 released again at the next strobe");

        // 0.5 us gap on ADC0
        #20000.0;
        adc_run[0] = 1'b0;
        #500.0 adc_run[0] = 1'b1;
        #2000.0;
        expect_true(faults[0] == 1 && faults[1] == 1, "0.5 us gap on ADC0 faults band 0");
        expect_true(adc_lost == 2'b00, "0.5 us gap is not a clock loss");
        strobe_at(FIRST_STROBE + 3 * STROBE_PERIOD);
        #1000.0;
        expect_true(released == 2'b11 && realigns == 1, "band 0 released again after the gap");

        // 2 us gap on ADC1
        #20000.0;
        adc_run[1] = 1'b0;
        stopped = $realtime;
        wait (adc_lost[1]);
        expect_true($realtime - stopped > 950.0 && $realtime - stopped < 1200.0,
                    $sformatf("ADC1 declared lost %0.0f ns after it stopped", $realtime - stopped));
        #1.0;
        expect_true(rst_adc[1] && !released[1] && released[0], "ADC1 domain held in reset");
        #(stopped + 2000.0 - $realtime);
        adc_run[1] = 1'b1;
        returned = $realtime;
        wait (!adc_lost[1]);
        expect_true($realtime - returned > 999_000.0 && $realtime - returned < 1_002_000.0,
                    $sformatf("ADC1 requalified %0.0f ns after its return", $realtime - returned));
        repeat (2) begin
            strobe_at(FIRST_STROBE + STROBE_PERIOD *
                      ($floor(($realtime - FIRST_STROBE) / STROBE_PERIOD) + 1.0));
            #1000.0;
        end
        expect_true(released == 2'b11 && realigns == 1, "band 1 released after requalification");
        expect_true(failed_checks == 0, "no strobe check failed");
        expect_true(releases[0] == 2 && releases[1] == 3, "every release was checked");
    endtask

    // Band 1 and the dsp copy take the falling phase and band 0 the rising
    // one. Both ADCs run in one phase, so their samples carry equal numbers
    // and the marks differ by the phase rule alone: by one sample for an edge
    // in the half period after a rising capture edge, by none in the half
    // before it.
    task automatic run_phase(input real clock_phase, input bit late_half);
        int      offset;
        realtime first_strobe_time;

        adc_period   = '{10.0, 10.0};
        adc_phase    = '{clock_phase, clock_phase};
        phase_select = 3'b110;
        offset       = late_half ? 1 : 0;
        #200.0 lock_r = 1'b1;

        // alignment on the chosen phases
        strobe_at(FIRST_STROBE);
        #1000.0;
        first_strobe_time = strobe_time;
        expect_true(tl_aligned && realigns == 1 && released == 2'b11, "global alignment at the first strobe");
        expect_true(marked[0] == 14'(marked[1] + offset),
                    $sformatf("band 0 marks %0d, band 1 marks %0d", marked[0], marked[1]));
        expect_true(first_strobe_time - FIRST_STROBE == 29.0,
                    $sformatf("dsp strobe cycle %0.1f ns after the edge", first_strobe_time - FIRST_STROBE));
        // The dsp copy reaches its IDDRX1F 1.5 ns after a rising edge.
        for (int c = 0; c < 3; c++)
            expect_true(late_half || c == 2 ? late_count[c] == 1 && early_count[c] == 0
                                            : early_count[c] == 1 && late_count[c] == 0,
                        $sformatf("copy %0d edges: %0d early, %0d late", c, early_count[c], late_count[c]));

        // the choice holds through a band re-arm
        strobe_at(FIRST_STROBE + STROBE_PERIOD);
        #20000.0;
        strobe_extra = 2'b11;
        #40.0 strobe_extra = 2'b00;
        #1000.0;
        expect_true(faults[0] == 1 && faults[1] == 1 && released == 2'b00, "misplaced markers re-arm both bands");
        strobe_at(FIRST_STROBE + 2 * STROBE_PERIOD);
        #1000.0;
        expect_true(released == 2'b11 && realigns == 1 && failed_checks == 0,
                    "both bands released again, no check failed");
        expect_true(marked[0] == 14'(marked[1] + offset),
                    $sformatf("after the re-arm band 0 marks %0d, band 1 marks %0d", marked[0], marked[1]));
        expect_true(strobe_time - first_strobe_time == 2.0 * STROBE_PERIOD, "dsp strobe cycle on its grid");
        expect_true(releases[0] == 2 && releases[1] == 2, "every release was checked");
    endtask

    task automatic run_monitor(input real ppm0, input real ppm1);
        adc_period = '{10.0 / (1.0 + ppm0 * 1e-6), 10.0 / (1.0 + ppm1 * 1e-6)};
        adc_phase  = '{2.0, 6.0};
        #200.0 lock_r = 1'b1;
        #3_500_000.0;
        for (int b = 0; b < 2; b++) begin
            real ppm;
            ppm = b == 0 ? ppm0 : ppm1;
            if (ppm < 200.0 && ppm > -200.0)
                expect_true(!adc_lost[b], $sformatf("ADC%0d at %0.0f ppm qualified, count %0d",
                                                    b, ppm, adc_count[b]));
            else
                expect_true(adc_lost[b], $sformatf("ADC%0d at %0.0f ppm not qualified, count %0d",
                                                   b, ppm, adc_count[b]));
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);
        adc_period = '{10.0, 10.0};
        adc_phase  = '{1.7, 4.3};
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "main";
        $display("scenario %s", scenario);
        case (scenario)
            "main":    run_main();
            "ppm_a":   run_monitor(150.0, -300.0);
            "ppm_b":   run_monitor(-150.0, 300.0);
            "phase_late":  run_phase(4.3, 1'b1);
            "phase_early": run_phase(8.0, 1'b0);
            default:   fail("unknown scenario");
        endcase
        if (errors != 0) $fatal(1, "%0d checks failed", errors);
        $display("PASS  %s", scenario);
        $finish;
    end

    initial begin
        #6_000_000.0;
        $fatal(1, "time-out");
    end

endmodule
