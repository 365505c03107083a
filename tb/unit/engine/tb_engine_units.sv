// ============================================================================
// tb_engine_units.sv   correlator, CORDIC and lane arithmetic against the model
// ============================================================================

module tb_engine_units;

    string test;
    string directory;
    int    errors = 0;
    int    vectors = 0;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5.555 clk = !clk;

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "corr8";
        if (!$value$plusargs("dir=%s", directory)) directory = "build/engine/vec";
        if (!$value$plusargs("count=%d", vectors)) vectors = 0;
    end

    // ========================================================================
    // Correlator
    // ========================================================================
    localparam int MAX_WORDS = 300000;

    logic [73:0]  words [MAX_WORDS];
    logic [395:0] expect_rows [64];
    logic [31:0]  config_words [7];
    int           word_count;
    int           word_index;
    logic         bubble;

    logic [73:0]  in_data;
    logic         in_empty, in_pop;
    logic [55:0]  tone_offset;
    logic         window_done, window_bank, window_complete;
    logic [15:0]  window_frame;
    logic [31:0]  window_rows;
    logic         read_request, read_bank, read_valid, read_band, read_enabled;
    logic [4:0]   read_row, read_slot, read_bin;
    logic [191:0] read_a, read_b;

    assign in_data  = words[word_index];
    assign in_empty = word_index >= word_count || bubble;

    comb_correlator dut_correlator (
        .clk             (clk),
        .rst             (rst),
        .in_data         (in_data),
        .in_empty        (in_empty),
        .in_pop          (in_pop),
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

    // show-ahead source with random bubbles
    always_ff @(posedge clk) begin
        if (in_pop) word_index <= word_index + 1;
        bubble <= ($urandom % 8) == 0;
    end

    task automatic run_correlator();
        int windows, rows, checked;
        $readmemh({directory, "/", test, "_in.hex"}, words);
        $readmemh({directory, "/", test, "_expect.hex"}, expect_rows);
        $readmemh({directory, "/", test, "_config.hex"}, config_words);
        windows = config_words[1];
        rows    = config_words[2];
        for (int t = 0; t < 4; t++) tone_offset[14*t +: 14] = config_words[3+t][13:0];
        word_count   = vectors;
        word_index   = 0;
        read_request = 1'b0;
        read_bank    = 1'b0;
        read_row     = '0;
        checked      = 0;
        repeat (4) @(posedge clk);
        rst = 1'b0;

        for (int w = 0; w < windows; w++) begin
            @(posedge clk iff window_done);
            if (!window_complete || window_rows != (32'd1 << rows) - 1 || window_bank != 1'(w)) begin
                $display("FAIL  %s window %0d: complete %b rows %h bank %b", test, w, window_complete,
                         window_rows, window_bank);
                errors++;
            end
            // read-out while the next window accumulates
            for (int r = 0; r < rows; r++) begin
                logic [395:0] want;
                read_request <= 1'b1;
                read_bank    <= window_bank;
                read_row     <= 5'(r);
                @(posedge clk);
                read_request <= 1'b0;
                @(posedge clk iff read_valid);
                want = expect_rows[w * rows + r];
                if (read_b !== want[191:0] || read_a !== want[383:192] || read_bin !== want[388:384]
                    || read_slot !== want[393:389] || read_band !== want[394] || read_enabled !== want[395]) begin
                    if (errors < 10)
                        $display("FAIL  %s window %0d row %0d: a %h b %h, expected a %h b %h", test, w, r,
                                 read_a, read_b, want[383:192], want[191:0]);
                    errors++;
                end
                checked++;
            end
        end
        $display("%s: %0d rows checked over %0d windows", test, checked, windows);
    endtask

    // ========================================================================
    // CORDIC
    // ========================================================================
    logic [383:0] cordic_in [512];
    logic [79:0]  cordic_expect [512];
    logic [383:0] cordic_vector;
    logic         cordic_start;
    logic [1:0]   cordic_done;
    logic [79:0]  cordic_phase;

    for (genvar k = 0; k < 2; k++) begin : g_cordic
        engine_cordic dut_cordic (
            .clk   (clk),
            .rst   (rst),
            .start (cordic_start),
            .a     (cordic_vector[96*k +: 96]),
            .b     (cordic_vector[192 + 96*k +: 96]),
            .done  (cordic_done[k]),
            .phase (cordic_phase[40*k +: 40])
        );
    end

    task automatic run_cordic();
        int cycles;
        $readmemh({directory, "/cordic_in.hex"}, cordic_in);
        $readmemh({directory, "/cordic_expect.hex"}, cordic_expect);
        repeat (4) @(posedge clk);
        rst = 1'b0;
        for (int n = 0; n < vectors; n++) begin
            cordic_vector <= cordic_in[n];
            cordic_start  <= 1'b1;
            @(posedge clk);
            cordic_start  <= 1'b0;
            cycles = 1;
            while (!cordic_done[0]) begin
                @(posedge clk);
                cycles++;
            end
            if (cordic_phase !== cordic_expect[n]) begin
                if (errors < 10) $display("FAIL  cordic %0d: got %h expected %h", n, cordic_phase, cordic_expect[n]);
                errors++;
            end
        end
        $display("cordic: %0d vectors, %0d cycles per lane", vectors, cycles);
    endtask

    // ========================================================================
    // Lane arithmetic
    // ========================================================================
    logic [359:0] lane_in [512];
    logic [479:0] lane_expect [512];
    logic [359:0] lane_vector;
    logic         lane_prepare, lane_start, lane_busy, lane_done;
    logic [18:0]  new_delta;
    logic [19:0]  new_psi;
    logic [71:0]  taps_i, taps_q;
    logic [79:0]  reference, residual;
    logic [87:0]  unwrapped;
    logic signed [22:0] delay_error;
    logic signed [19:0] phase_error;

    engine_lane dut_lane (
        .clk           (clk),
        .rst           (rst),
        .period        (lane_vector[88:85]),
        .tone_offset   (lane_vector[144:89]),
        .target_delay  (lane_vector[168:145]),
        .fit_weight    (lane_vector[240:169]),
        .center_weight (lane_vector[312:241]),
        .gain_shift    (lane_vector[354:352]),
        .phase_loop    (lane_vector[355]),
        .prepare       (lane_prepare),
        .start         (lane_start),
        .busy          (lane_busy),
        .tone_phase    (lane_vector[79:0]),
        .bin           (lane_vector[84:80]),
        .delta         (lane_vector[331:313]),
        .psi           (lane_vector[351:332]),
        .done          (lane_done),
        .new_delta     (new_delta),
        .new_psi       (new_psi),
        .taps_i        (taps_i),
        .taps_q        (taps_q),
        .reference     (reference),
        .residual      (residual),
        .unwrapped     (unwrapped),
        .delay_error   (delay_error),
        .phase_error   (phase_error)
    );

    task automatic run_lane();
        int cycles;
        $readmemh({directory, "/lane_in.hex"}, lane_in);
        $readmemh({directory, "/lane_expect.hex"}, lane_expect);
        repeat (4) @(posedge clk);
        rst = 1'b0;
        for (int n = 0; n < vectors; n++) begin
            logic [479:0] got;
            lane_vector  <= lane_in[n];
            lane_prepare <= 1'b1;
            @(posedge clk);
            lane_prepare <= 1'b0;
            @(posedge clk iff !lane_busy);
            lane_start <= 1'b1;
            @(posedge clk);
            lane_start <= 1'b0;
            cycles = 1;
            while (!lane_done) begin
                @(posedge clk);
                cycles++;
            end
            got = {6'd0, taps_q, taps_i, new_psi, new_delta, phase_error, delay_error, unwrapped, residual,
                   reference};
            if (got !== lane_expect[n]) begin
                if (errors < 10) $display("FAIL  lane %0d: got %h expected %h", n, got, lane_expect[n]);
                errors++;
            end
        end
        $display("lane: %0d vectors, %0d cycles per lane", vectors, cycles);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        cordic_start = 1'b0;
        lane_prepare = 1'b0;
        lane_start   = 1'b0;
        read_request = 1'b0;
        word_count    = 0;
        word_index    = 0;
        #1;
        case (test)
            "cordic": run_cordic();
            "lane":   run_lane();
            default:   run_correlator();
        endcase
        if (vectors == 0) errors++;
        if (errors == 0) $display("PASS  %s", test);
        else             $display("FAIL  %s: %0d errors", test, errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL  %s: time-out", test);
        $finish;
    end

endmodule
