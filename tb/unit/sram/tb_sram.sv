// ============================================================================
// tb_sram.sv   SRAM subsystem testbench with pipelined SRAM model
// ============================================================================

`timescale 1ns/1ps

module tb_sram #(
    parameter int           P            = 8
);

    localparam int          L            = 24;
    localparam int          SAMPLES      = 32 << P;
    localparam realtime     DAC_OFFSET   = 1002.5;
    localparam int          SNAP_FRAMES  = 512;
    localparam logic [20:0] HOST_AREA    = 21'h030000;
    localparam int          READ_LATENCY = 27;

    // The host traffic retries a refused window write after the eight-cycle
    // acknowledge wait, so its rate stays below the slot capacity by an
    // amount that depends on the access time of the register bus.
    localparam real         HOST_LOW     = 5.4;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic clk_dsp  = 1'b0;
    logic clk_sram = 1'b0;
    logic rst_dsp  = 1'b1;
    logic rst_sram = 1'b1;
    logic rst_dsp_sram = 1'b1;

    always #5.0 clk_dsp = ~clk_dsp;
    initial begin
        #2.5;
        forever #5.0 clk_sram = ~clk_sram;
    end

    // ========================================================================
    // Timeline and streams
    // ========================================================================
    logic [4:0]       tl_slot    = '0;
    logic [31:0]      tl_frame   = '0;
    logic             tl_aligned = 1'b0;
    logic             align_now  = 1'b0;
    logic [1:0][13:0] in_sample;
    logic             comb_run   = 1'b0;
    logic [1:0]       rq_valid;
    logic [1:0][4:0]  rq_slot;
    logic [1:0][7:0]  rq_i;
    logic [1:0][7:0]  rq_q;
    logic [1:0]       rq_invalid;

    always @(posedge clk_dsp) begin
        if (align_now) begin
            tl_slot    <= '0;
            tl_frame   <= '0;
            tl_aligned <= 1'b1;
        end else begin
            tl_slot <= tl_slot + 1'b1;
            if (tl_slot == 5'd31) tl_frame <= tl_frame + 1'b1;
        end
    end

    function automatic logic [13:0] adc_value(input int band, input logic [31:0] frame, input int slot);
        return 14'((frame * 32 + slot) * 5 + band * 1000);
    endfunction

    function automatic logic [7:0] lane_i(input int band, input logic [31:0] frame, input int slot);
        return 8'(frame * 7 + slot * 3 + band * 50);
    endfunction

    function automatic logic [7:0] lane_q(input int band, input logic [31:0] frame, input int slot);
        return 8'(frame + slot * 5 + band);
    endfunction

    for (genvar b = 0; b < 2; b++) begin : g_band
        assign in_sample[b]  = adc_value(b, tl_frame, tl_slot);
        assign rq_valid[b]   = tl_aligned;
        assign rq_slot[b]    = tl_slot;
        assign rq_i[b]       = lane_i(b, tl_frame, tl_slot);
        assign rq_q[b]       = lane_q(b, tl_frame, tl_slot);
        assign rq_invalid[b] = b == 1 && tl_slot == 5'd5;
    end

    // ========================================================================
    // Host paths
    // ========================================================================
    logic        req_toggle = 1'b0;
    logic        req_write  = 1'b0;
    logic [15:0] req_addr   = '0;
    logic [31:0] req_wdata  = '0;
    logic        done_toggle;
    logic [31:0] answer;
    logic        answer_error;
    logic        bridge_wr, bridge_rd;
    logic [15:0] bridge_addr;
    logic [31:0] bridge_wdata;

    logic        direct_wr    = 1'b0;
    logic        direct_rd    = 1'b0;
    logic        direct_hold  = 1'b0;
    logic [15:0] direct_addr  = '0;
    logic [31:0] direct_wdata = '0;

    logic        rb_wr, rb_rd, rb_ack;
    logic [15:0] rb_addr;
    logic [31:0] rb_wdata, rb_rdata;

    assign rb_wr    = bridge_wr || direct_wr;
    assign rb_rd    = bridge_rd || direct_rd;
    // The direct master holds its address and data until its access ends, as
    // the bridge does.
    assign rb_addr  = direct_hold ? direct_addr : bridge_addr;
    assign rb_wdata = direct_hold ? direct_wdata : bridge_wdata;

    host_bridge u_bridge (
        .clk         (clk_sram),
        .rst         (rst_sram),
        .req_toggle  (req_toggle),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .done_toggle (done_toggle),
        .answer      (answer),
        .error       (answer_error),
        .bus_wr      (bridge_wr),
        .bus_rd      (bridge_rd),
        .bus_addr    (bridge_addr),
        .bus_wdata   (bridge_wdata),
        .bus_rdata   (rb_rdata),
        .bus_ack     (rb_ack)
    );

    // ========================================================================
    // Design and SRAM
    // ========================================================================
    logic [6:0]  dac_data_p;
    logic        dac_clk_p;
    logic        sram_clk;
    logic [20:0] sram_addr;
    wire  [35:0] sram_dq;
    logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n;
    logic        comb_playing;
    logic        model_check = 1'b0;
    int          model_errors;
    longint      model_reads, model_writes;

    sram_subsystem #(
        .L (L)
    ) u_dut (
        .clk_dsp      (clk_dsp),
        .rst_dsp      (rst_dsp),
        .rst_dsp_sram (rst_dsp_sram),
        .clk_sram     (clk_sram),
        .rst_sram     (rst_sram),
        .rst_playout  (rst_sram),
        .rst_ring     (rst_sram),
        .rst_snapshot (rst_sram),
        .rst_ctrl     (rst_sram),
        .tl_slot      (tl_slot),
        .tl_frame     (tl_frame),
        .tl_aligned   (tl_aligned),
        .in_sample    (in_sample),
        .comb_run     (comb_run),
        .comb_period  (4'(P)),
        .comb_playing (comb_playing),
        .rq_valid     (rq_valid),
        .rq_slot      (rq_slot),
        .rq_i         (rq_i),
        .rq_q         (rq_q),
        .rq_invalid   (rq_invalid),
        .rb_wr        (rb_wr),
        .rb_rd        (rb_rd),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_rdata     (rb_rdata),
        .rb_ack       (rb_ack),
        .dac_data_p   (dac_data_p),
        .dac_clk_p    (dac_clk_p),
        .sram_clk     (sram_clk),
        .sram_addr    (sram_addr),
        .sram_dq      (sram_dq),
        .sram_ce_n    (sram_ce_n),
        .sram_we_n    (sram_we_n),
        .sram_oe_n    (sram_oe_n),
        .sram_adv_n   (sram_adv_n)
    );

    sram_model u_sram (
        .sram_clk     (sram_clk),
        .sram_addr    (sram_addr),
        .sram_dq      (sram_dq),
        .sram_ce_n    (sram_ce_n),
        .sram_we_n    (sram_we_n),
        .sram_oe_n    (sram_oe_n),
        .sram_adv_n   (sram_adv_n),
        .fpga_drive   (u_dut.u_ctrl.drive),
        .check_enable (model_check),
        .errors       (model_errors),
        .reads        (model_reads),
        .writes       (model_writes)
    );

    // ========================================================================
    // Checks
    // ========================================================================
    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("FAIL %0t: %s", $time, text);
        if (errors >= 5) begin
            $display("FAIL tb_sram stopped after %0d errors", errors);
            $finish;
        end
    endtask

    function automatic logic [13:0] comb_sample(input int s);
        return 14'(s * 37 + 11);
    endfunction

    function automatic logic [17:0] extend(input logic [13:0] x);
        return {{4{x[13]}}, x};
    endfunction

    // comb boundaries as the timeline shows them
    realtime last_boundary = 0.0;

    always @(posedge clk_dsp) begin
        #0.1;
        if (tl_aligned && tl_slot == 5'd0 && tl_frame[P-1:0] == '0) last_boundary = $realtime - 0.1;
    end

    // DAC receiver: bit 2i at the rising edge, 2i + 1 at the falling edge
    logic [6:0] rise_bits;
    realtime    rise_time;
    bit         play_expect = 0;
    bit         zero_expect = 0;
    realtime    play_t0;
    longint     played      = 0;
    longint     first_checks = 0;

    always @(posedge dac_clk_p) begin
        rise_bits = dac_data_p;
        rise_time = $realtime;
    end

    always @(negedge dac_clk_p) begin
        logic [13:0] value;
        longint      k;
        for (int i = 0; i < 7; i++) begin
            value[2*i]   = rise_bits[i];
            value[2*i+1] = dac_data_p[i];
        end
        if (play_expect && rise_time > play_t0 - 12.0) begin
            k = $rtoi((rise_time - play_t0 - 2.5) / 10.0 + 1000.5) - 1000;
            if (k < 0) begin
                if (value !== 14'd0) fail($sformatf("DAC sample %h before the start offset", value));
            end else begin
                if (value !== comb_sample(int'(k % SAMPLES)))
                    fail($sformatf("DAC sample %0d is %h, expected %h", k, value, comb_sample(int'(k % SAMPLES))));
                if (k == 0) first_checks++;
                played++;
            end
        end else if (zero_expect && value !== 14'd0) begin
            fail($sformatf("DAC sample %h while the comb is stopped", value));
        end
    end

    // regions at the command register, one cycle ahead of the pads
    bit check_regions = 1;

    logic [20:0] a;
    logic        confined;

    always @(posedge clk_sram) begin
        if (check_regions && !rst_sram && u_dut.u_ctrl.cmd_valid) begin
            a        = u_dut.u_ctrl.cmd_address;
            confined = u_dut.u_snapshot.confine;
            case (u_dut.u_ctrl.cmd_client)
                2'd0: if (u_dut.u_ctrl.cmd_write || a >= 21'(16 << P)) fail($sformatf("comb access at %06h", a));
                2'd1: if (a < 21'h020000 || a >= 21'h1F0000) fail($sformatf("snapshot write at %06h", a));
                2'd2: if (a < (confined ? 21'h1F0000 : 21'h020000))
                          fail($sformatf("capture write at %06h, confined %0d", a, confined));
                default: ;
            endcase
        end
    end

    // capture bursts follow each other in the ring, a move restarts them at its base
    logic [20:0] capture_next   = 21'h020000;
    int          capture_bursts = 0;
    int          moves_on_grant = 0;

    always @(posedge clk_sram) begin
        if (rst_sram) begin
            capture_next = 21'h020000;
        end else begin
            if (u_dut.u_capture.move) begin
                capture_next = u_dut.u_capture.confine ? 21'h1F0000 : 21'h020000;
                if (u_dut.capture_grant) moves_on_grant++;
            end
            if (u_dut.capture_grant) begin
                if (u_dut.capture_address !== capture_next)
                    fail($sformatf("capture burst at %06h, expected %06h", u_dut.capture_address, capture_next));
                capture_bursts++;
                if (capture_next == 21'h1FFFFE) capture_next = u_dut.u_capture.confine ? 21'h1F0000 : 21'h020000;
                else                            capture_next = capture_next + 21'd2;
            end
        end
    end

    // no kept frame is collected across a select change
    logic [47:0] select_seen;
    bit          select_moved   = 0;
    int          select_changes = 0;

    always @(posedge clk_dsp) begin
        if (rst_dsp_sram) begin
            select_moved = 0;
        end else begin
            if (u_dut.u_capture.select_last !== select_seen) select_changes++;
            if (&u_dut.u_capture.band_done) begin
                if (select_moved && u_dut.u_capture.frame_active && u_dut.u_capture.enable_dsp)
                    fail("capture frame kept across a select change");
                select_moved = 0;
            end else if (u_dut.u_capture.select_last !== select_seen) begin
                select_moved = 1;
            end
        end
        select_seen = u_dut.u_capture.select_last;
    end

    // window read latency, from the edge that takes the access to the edge
    // that sets the buffer valid
    int          read_started = -1;
    int          read_cycles  = 0;
    int          read_worst   = 0;
    int          read_count   = 0;
    logic [15:0] read_phases  = '0;

    always @(posedge clk_sram) begin
        if (rst_sram) begin
            read_started = -1;
        end else begin
            if (read_started >= 0) read_cycles++;
            if (u_dut.u_regs.buffer_valid && read_started >= 0) begin
                if (read_cycles - 1 > read_worst) read_worst = read_cycles - 1;
                read_count++;
                read_started = -1;
            end
            if (u_dut.u_regs.write_host_address || u_dut.u_regs.read_host_rdata) begin
                read_started = 0;
                read_cycles  = 0;
                read_phases[u_dut.u_ctrl.slot] = 1'b1;
            end
        end
    end

    // traffic counters
    longint count_comb, count_capture, count_snapshot, count_host;
    int     capture_peak, snapshot_peak;

    task automatic clear_counters();
        count_comb = 0; count_capture = 0; count_snapshot = 0; count_host = 0;
        capture_peak = 0; snapshot_peak = 0;
    endtask

    always @(posedge clk_sram) begin
        if (!rst_sram) begin
            if (u_dut.comb_rvalid)    count_comb++;
            if (u_dut.capture_pop)    count_capture++;
            if (u_dut.snapshot_pop)   count_snapshot++;
            if (u_dut.host_grant)     count_host++;
            if (int'(u_dut.u_capture.rd_level) > capture_peak)   capture_peak  = u_dut.u_capture.rd_level;
            if (int'(u_dut.u_snapshot.rd_level) > snapshot_peak) snapshot_peak = u_dut.u_snapshot.rd_level;
        end
    end

    task automatic check_rate(input string name, input longint count, input realtime span,
                              input real low, input real high);
        real rate;
        rate = count / span * 1000.0;
        $display("rate %-9s %7.3f M words/s (%0d words in %0.1f us)", name, rate, count, span / 1000.0);
        if (rate < low || rate > high) fail($sformatf("%s rate %0.3f outside %0.3f to %0.3f", name, rate, low, high));
    endtask

    // ========================================================================
    // Register access
    // ========================================================================
    // The sequence and the host traffic share the direct master, and the
    // sequence goes first.
    bit bus_lock = 0;
    int main_waiting = 0;

    task automatic take_bus(input bit from_host);
        if (!from_host) main_waiting++;
        @(posedge clk_sram); #1;
        while (bus_lock || (from_host && main_waiting != 0)) begin @(posedge clk_sram); #1; end
        bus_lock = 1;
        if (!from_host) main_waiting--;
    endtask

    task automatic direct_write(input logic [15:0] addr, input logic [31:0] data, output bit ok,
                                input bit from_host = 0);
        take_bus(from_host);
        direct_wr = 1'b1; direct_hold = 1'b1; direct_addr = addr; direct_wdata = data;
        @(posedge clk_sram); #1;
        direct_wr = 1'b0;
        ok = 0;
        for (int i = 0; i < 8 && !ok; i++) begin
            if (rb_ack) ok = 1;
            if (!ok) begin @(posedge clk_sram); #1; end
        end
        direct_hold = 1'b0;
        bus_lock = 0;
    endtask

    task automatic direct_read(input logic [15:0] addr, output logic [31:0] data, output bit ok,
                               input bit from_host = 0);
        take_bus(from_host);
        direct_rd = 1'b1; direct_hold = 1'b1; direct_addr = addr;
        @(posedge clk_sram); #1;
        direct_rd = 1'b0;
        ok = 0;
        data = '0;
        for (int i = 0; i < 8 && !ok; i++) begin
            if (rb_ack) begin ok = 1; data = rb_rdata; end
            if (!ok) begin @(posedge clk_sram); #1; end
        end
        direct_hold = 1'b0;
        bus_lock = 0;
    endtask

    task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
        bit ok;
        direct_write(addr, data, ok);
        if (!ok) fail($sformatf("write of %04h not acknowledged", addr));
    endtask

    task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
        bit ok;
        direct_read(addr, data, ok);
        if (!ok) fail($sformatf("read of %04h not acknowledged", addr));
    endtask

    task automatic bridge_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                 output logic [31:0] value, output bit error);
        req_write = write; req_addr = addr; req_wdata = data;
        #1 req_toggle = ~req_toggle;
        fork : wait_answer
            wait (done_toggle == req_toggle);
            #2000;
        join_any
        disable wait_answer;
        if (done_toggle != req_toggle) fail("bridge gave no answer");
        value = answer;
        error = answer_error;
    endtask

    // ========================================================================
    // Host traffic through the data window
    // ========================================================================
    bit     host_run = 0;
    bit     host_busy = 0;
    longint host_words = 0;

    task automatic host_burst(input logic [20:0] base, input int count, input logic [3:0] high);
        bit          ok;
        logic [31:0] value;
        logic [31:0] data [64];

        do direct_write(16'h0421, {28'd0, high}, ok, 1); while (!ok);
        do direct_write(16'h0420, {11'd0, base}, ok, 1); while (!ok);
        for (int i = 0; i < count; i++) begin
            data[i] = $urandom;
            do direct_write(16'h0422, data[i], ok, 1); while (!ok);
            host_words++;
        end
        do direct_write(16'h0420, {11'd0, base}, ok, 1); while (!ok);
        for (int i = 0; i < count / 8; i++) begin
            do direct_read(16'h0423, value, ok, 1); while (!ok);
            if (value[3:0] !== high) fail($sformatf("host read high %h, expected %h", value[3:0], high));
            do direct_read(16'h0424, value, ok, 1); while (!ok);
            if (value !== data[i]) fail($sformatf("host read %h at %06h, expected %h", value, base + 21'(i), data[i]));
            host_words++;
        end
    endtask

    int host_round = 0;

    initial begin
        forever begin
            wait (host_run);
            host_busy = 1;
            host_burst(HOST_AREA + 21'(64 * (host_round % 16)), 64, 4'(host_round));
            host_round++;
            host_busy = 0;
            #1;
        end
    end

    task automatic host_pause();
        host_run = 0;
        wait (!host_busy);
    endtask

    // ========================================================================
    // Helpers
    // ========================================================================
    task automatic wait_boundary_start();
        realtime seen = last_boundary;
        wait (last_boundary != seen);
    endtask

    task automatic sram_reset(input int cycles);
        #0.3;
        rst_sram = 1'b1;
        rst_dsp_sram = 1'b1;
        repeat (cycles) @(posedge clk_sram);
        #0.2 rst_sram = 1'b0;
        repeat (3) @(posedge clk_dsp);
        #0.2 rst_dsp_sram = 1'b0;
    endtask

    int select_channel [8] = '{0, 5, 23, 24, 29, 47, 12, 36};

    task automatic check_capture_ring(input logic [20:0] first, input int words);
        logic [31:0] frame;
        logic [35:0] word;
        logic [15:0] wanted;
        int          skip, c, b, t;
        word = u_sram.memory[first];
        skip = (4 - int'(word[35:34])) % 4;
        for (int w = skip; w + 4 <= words; w += 4) begin
            // select 0 is channel 0, so word 0 gives the frame modulo 256
            word  = u_sram.memory[first + 21'(w)];
            frame = '0;
            for (int f = 0; f < 256; f++) if (lane_i(0, f, 0) == word[15:8]) frame = f;
            for (int k = 0; k < 4; k++) begin
                word = u_sram.memory[first + 21'(w + k)];
                for (int h = 0; h < 2; h++) begin
                    c = select_channel[2 * k + h];
                    b = c >= L;
                    t = c % L;
                    wanted = {lane_i(b, frame, t), lane_q(b, frame, t)};
                    if (word[16*h +: 16] !== wanted || word[35:34] !== 2'(k)
                        || word[32 + h] !== (b == 1 && t == 5))
                        fail($sformatf("capture word %06h is %h, expected sample %h", first + 21'(w + k), word, wanted));
                end
            end
        end
    endtask

    task automatic check_snapshot(input logic [31:0] first_frame);
        logic [35:0] word, wanted;
        logic [31:0] frame;
        int          slot;
        for (int i = 0; i < SNAP_FRAMES * 16; i++) begin
            word   = u_sram.memory[21'h020000 + 21'(i)];
            frame  = first_frame + 32'(2 * i / 32);
            slot   = (2 * i) % 32;
            wanted = {extend(adc_value(0, frame, slot + 1)), extend(adc_value(0, frame, slot))};
            if (word !== wanted) begin
                fail($sformatf("snapshot word %0d is %h, expected %h", i, word, wanted));
                break;
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    logic [31:0] value;
    bit          ok, error;
    realtime     span_start;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_sram.vcd");
            $dumpvars(0, tb_sram);
        end

        // comb image, one word deliberately wrong with +bad_image
        for (int j = 0; j < (16 << P); j++)
            u_sram.memory[j] = {extend(comb_sample(2 * j + 1)), extend(comb_sample(2 * j))};
        if ($test$plusargs("bad_image")) u_sram.memory[100] = u_sram.memory[100] ^ 36'h1;

        #100 rst_dsp = 1'b0;
        #50  rst_sram = 1'b0;
        repeat (3) @(posedge clk_dsp);
        #0.2 rst_dsp_sram = 1'b0;
        model_check = 1'b1;
        zero_expect = 1;

        @(posedge clk_dsp); #1 align_now = 1'b1;
        @(posedge clk_dsp); #1 align_now = 1'b0;

        // --- normal mode: comb, capture and host
        for (int j = 0; j < 8; j++) write_reg(16'h0410 + 16'(j), select_channel[j]);
        write_reg(16'h0400, 32'h1);
        comb_run = 1'b1;
        wait_boundary_start();
        play_t0 = last_boundary + DAC_OFFSET;
        play_expect = 1;
        host_run = 1;
        #(10_000);
        clear_counters();
        span_start = $realtime;
        #(150_000);
        check_rate("comb", count_comb, $realtime - span_start, 49.5, 50.5);
        check_rate("capture", count_capture, $realtime - span_start, 12.3, 12.7);
        check_rate("host", count_host, $realtime - span_start, HOST_LOW, 6.25);
        $display("peak FIFO level: capture %0d of 16", capture_peak);
        read_reg(16'h0405, value);
        $display("play-out margin: lowest prefetch level %0d of 64 words", value);
        if (value < 8) fail("play-out margin below 8 words");
        read_reg(16'h0403, value);
        if (value !== 32'h0) fail($sformatf("events %h in normal mode", value));
        read_reg(16'h0404, value);
        if (value !== 32'h0001_0000) fail($sformatf("play-out counts %h, expected one start", value));
        if (first_checks != 1) fail("sample 0 not seen at the start offset");
        if (!comb_playing) fail("comb_playing low while playing");

        // --- snapshot refused while the comb plays
        write_reg(16'h0418, SNAP_FRAMES);
        write_reg(16'h0401, 32'h1);
        #100;
        read_reg(16'h0403, value);
        if (value[1] !== 1'b1) fail("snapshot request not refused while the comb plays");
        read_reg(16'h0402, value);
        if (value[4:2] !== 3'b000) fail($sformatf("status %h after a refused snapshot", value));
        write_reg(16'h0403, 32'h1FF);

        $display("step %s at %0t", "ring restarts", $time);
        // --- ring restarts at every phase of the round while capture runs
        host_pause();
        for (int p = 0; p < 16; p++) begin
            @(posedge clk_sram);
            while (u_dut.u_ctrl.slot != 4'(p)) @(posedge clk_sram);
            write_reg(16'h0401, 32'h4);
            repeat (40) @(posedge clk_sram);
        end
        #(5_000);
        $display("ring restarts: 16, on a capture grant %0d", moves_on_grant);

        // window reads started at every phase of the round
        for (int p = 0; p < 16; p++) begin
            @(posedge clk_sram);
            while (u_dut.u_ctrl.slot != 4'(p)) @(posedge clk_sram);
            write_reg(16'h0420, {11'd0, HOST_AREA});
            do direct_read(16'h0423, value, ok); while (!ok);
        end
        if (moves_on_grant == 0) fail("no ring restart met a capture grant");

        $display("step %s at %0t", "reset", $time);
        read_reg(16'h0408, value);
        check_capture_ring(21'h020000, int'(value[20:0] - 21'h020000) - 8);

        // --- select refused while capture runs, taken at once after it stops
        direct_write(16'h0410, 32'd9, ok);
        if (ok) fail("select write accepted while capture runs");
        read_reg(16'h0410, value);
        if (value !== select_channel[0]) fail($sformatf("select 0 is %0d after a refused write", value));
        for (int p = 0; p < 8; p++) begin
            repeat (4 * p) @(posedge clk_dsp);
            write_reg(16'h0400, 32'h0);
            write_reg(16'h0411, 32'd9 + 32'(p));
            write_reg(16'h0411, select_channel[1]);
            write_reg(16'h0400, 32'h1);
            repeat (100) @(posedge clk_sram);
        end
        write_reg(16'h0400, 32'h0);

        // --- sram reset in mid-traffic, then an access in the first cycle after it
        fork
            sram_reset(64);
            begin
                #0.5;
                play_expect = 0;
                repeat (2) @(posedge clk_dsp);
                #0.5 if (comb_playing) fail("comb_playing still high two dsp cycles into the reset");
            end
            begin
                repeat (2) @(posedge clk_sram);
                #1 if (sram_ce_n !== 1'b1) fail("SRAM selected during reset");
                bridge_access(0, 16'h0418, 0, value, error);
                if (!error) fail("read of a domain in reset did not end with an error");
            end
            begin
                repeat (60) begin
                    @(posedge clk_sram);
                    if (rb_ack) fail("acknowledge during reset");
                    if (u_dut.u_capture.u_fifo.wr_ptr != 0) fail("capture FIFO accepted a word during reset");
                    if (u_dut.u_snapshot.u_fifo.wr_ptr != 0) fail("snapshot FIFO accepted a word during reset");
                end
            end
            begin
                @(negedge rst_sram);
                #0.3 direct_rd = 1'b1; direct_hold = 1'b1; direct_addr = 16'h0418;
                @(posedge clk_sram); #0.5 direct_rd = 1'b0;
                ok = 0;
                for (int i = 0; i < 8 && !ok; i++) begin
                    if (rb_ack) begin
                        ok = 1;
                        if (rb_rdata !== 32'd118784)
                            fail($sformatf("first access after reset: data %0d", rb_rdata));
                    end
                    if (!ok) begin @(posedge clk_sram); #0.5; end
                end
                direct_hold = 1'b0;
                if (!ok) fail("first access after reset not acknowledged");
            end
        join

        bridge_access(0, 16'h0408, 0, value, error);
        if (error || value !== 32'h020000) fail($sformatf("capture pointer %h after reset", value));

        $display("step %s at %0t", "restart", $time);
        // play-out restarts at the next boundary, capture resumes
        for (int j = 0; j < 8; j++) write_reg(16'h0410 + 16'(j), select_channel[j]);
        write_reg(16'h0400, 32'h1);
        write_reg(16'h0418, SNAP_FRAMES);
        zero_expect = 1;
        wait_boundary_start();
        play_t0 = last_boundary + DAC_OFFSET;
        play_expect = 1;
        #(30_000);
        if (first_checks != 2) fail("play-out did not restart at the start offset after reset");

        $display("step %s at %0t", "snapshot", $time);
        // --- snapshot mode: comb stopped, capture and host running
        // stopped within 100 ns of COMB_RUN clearing
        comb_run = 1'b0;
        play_expect = 0;
        zero_expect = 0;
        #100;
        zero_expect = 1;
        host_run = 1;
        #(5_000);
        read_reg(16'h0408, value);
        if (value[20:0] <= 21'h020000) fail("capture ring not running before the snapshot");
        comb_run = 1'b1;
        write_reg(16'h0401, 32'h1);
        read_reg(16'h0402, value);
        if (value[3:2] !== 2'b11) fail($sformatf("status %h, snapshot not accepted", value));
        read_reg(16'h0408, value);
        if (value[20:0] < 21'h1F0000) fail($sformatf("ring at %06h after the snapshot start", value));

        // wrap of the confined ring
        @(negedge clk_sram);
        u_dut.u_capture.ring_pointer = 21'h1FFFF0;
        capture_next = 21'h1FFFF0;
        clear_counters();
        span_start = $realtime;
        #(100_000);
        check_rate("snapshot", count_snapshot, $realtime - span_start, 49.5, 50.5);
        check_rate("capture", count_capture, $realtime - span_start, 12.3, 12.7);
        check_rate("host", count_host, $realtime - span_start, HOST_LOW, 6.25);
        $display("peak FIFO level: capture %0d of 16, snapshot %0d of 64", capture_peak, snapshot_peak);
        read_reg(16'h0409, value);
        if (value !== 32'd1) fail($sformatf("confined ring wrapped %0d times, expected 1", value));
        if (u_dut.comb_active) fail("comb started during the snapshot");

        wait (u_dut.u_snapshot.held);
        zero_expect = 0;
        host_pause();
        read_reg(16'h0403, value);
        if (value[3] !== 1'b1 || value[4] !== 1'b1) fail($sformatf("events %h after the snapshot", value));
        if (value[8:7] !== 2'b00 || value[0] !== 1'b0) fail($sformatf("overflow or underrun events %h", value));
        read_reg(16'h041A, value);
        check_snapshot(value);
        read_reg(16'h0408, value);
        check_capture_ring(21'h1F0000, int'(value[20:0] - 21'h1F0000) - 8);

        $display("step %s at %0t", "release", $time);
        // --- region released, ring back to the full region
        write_reg(16'h0401, 32'h2);
        read_reg(16'h0402, value);
        if (value[4:2] !== 3'b000) fail($sformatf("status %h after release", value));
        read_reg(16'h0403, value);
        if (value[5] !== 1'b1) fail("no ring restored event");
        read_reg(16'h0409, value);
        if (value !== 32'd0) fail("wrap count not cleared by the release");

        #(2_000);
        $display("window read latency: %0d cycles worst over %0d reads, %0d of 16 round phases",
                 read_worst, read_count, $countones(read_phases));
        if (read_count < 100 || read_phases !== 16'hFFFF) fail("window reads do not cover every round phase");
        if (read_worst > READ_LATENCY) fail($sformatf("window read latency above %0d cycles", READ_LATENCY));
        $display("capture bursts checked %0d, select changes %0d", capture_bursts, select_changes);
        $display("DAC samples checked %0d, SRAM reads %0d, writes %0d, model errors %0d",
                 played, model_reads, model_writes, model_errors);
        if (model_errors != 0) fail("SRAM model reported errors");
        if (played < 15_000) fail("too few DAC samples checked");
        if (errors == 0) $display("PASS tb_sram");
        else             $display("FAIL tb_sram %0d errors", errors);
        $finish;
    end

    // Two waits for a comb-period boundary grow with P, so the limit does too
    initial begin
        #(1_000_000 + 30 * ((32 << P) - (32 << 8)));
        fail("timeout");
        $finish;
    end

endmodule
