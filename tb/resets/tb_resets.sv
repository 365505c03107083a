// ============================================================================
// tb_resets.sv   domain resets and first-cycle accesses
// ============================================================================

`timescale 1ns/1ps

// The dsp flop of the comb reset hold
`ifndef COMB_HOLD
`define COMB_HOLD dut.u_reset.comb_hold
`endif

// ----------------------------------------------------------------------------
// Host bridge probe
// ----------------------------------------------------------------------------
// Values are read at the clock edge before the design's nonblocking updates,
// so every signal is the one that the bridge samples at that edge.
module bridge_probe (
    input  logic clk,
    input  logic rst,
    input  logic req_seen,
    input  logic busy
);

    longint edge_count      = 0;
    longint reset_edge      = -1;
    longint release_edge    = -1;
    longint landed_edge     = -1;
    bit     landed_in_reset = 1'b0;
    bit     taken           = 1'b0;
    logic   rst_last        = 1'b0;
    logic   seen_last       = 1'b0;

    always @(posedge clk) begin
        edge_count++;
        if (rst && !rst_last) reset_edge = edge_count;
        if (!rst && rst_last) release_edge = edge_count;
        if (landed_edge == edge_count - 1) taken = busy === 1'b1;
        if (req_seen !== seen_last) begin
            landed_edge     = edge_count;
            landed_in_reset = rst;
            taken           = 1'b0;
        end
        rst_last  = rst;
        seen_last = req_seen;
    end

endmodule

// ----------------------------------------------------------------------------
// ADC capture probe
// ----------------------------------------------------------------------------
// Checks the crossing FIFO writes of one band against the sample pattern on
// the pins, with the capture latency learned in steady state.
module capture_probe #(
    parameter int ADC = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        write_enable,
    input  logic        full,
    input  logic [14:0] data,
    input  logic [4:0]  pointer
);

    localparam realtime SAMPLE_ZERO   = 20.0;
    localparam realtime SAMPLE_PERIOD = 10.0;

    int     errors         = 0;
    int     latency        = -1;
    int     releases       = 0;
    int     first_checked  = 0;
    longint edge_count     = 0;
    longint release_edge   = -1;
    longint first_write    = -1;
    int     steady         = 0;
    logic   rst_last       = 1'b0;
    string  last_result    = "";

    function automatic logic [13:0] pattern(input longint n);
        return 14'((n * 1237 + ADC * 5000 + 91) & 16'h3FFF);
    endfunction

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) $display("ERROR   %0.3f ns  adc%0d capture: %s", $realtime, ADC, text);
    endtask

    always @(posedge clk) begin
        longint n;
        bit     wrote;

        edge_count++;
        n     = longint'($rtoi(($realtime - SAMPLE_ZERO) / SAMPLE_PERIOD + 0.5));
        wrote = write_enable === 1'b1 && full !== 1'b1;

        if (rst === 1'b1 && wrote) fail("FIFO written while the domain is in reset");
        if (rst !== 1'b1 && rst_last === 1'b1) begin
            release_edge = edge_count;
            first_write  = -1;
            releases++;
            if (wrote) fail("FIFO written in the first cycle after the reset");
        end

        // steady-state latency, taken once
        if (latency < 0 && wrote && release_edge > 0 && edge_count > release_edge + 32) begin
            for (int k = 0; k < 12; k++)
                if (data[13:0] == pattern(n - k)) latency = k;
            if (latency < 0) fail($sformatf("word %04h matches no recent pin sample", data[13:0]));
        end

        // the first write after a release
        if (wrote && release_edge > 0 && first_write < 0) begin
            first_write = edge_count;
            if (latency >= 0) begin
                first_checked++;
                if (edge_count != release_edge + 1)
                    fail($sformatf("first write %0d cycles after the release, expected 1",
                                   edge_count - release_edge));
                if (pointer !== 5'd0)
                    fail($sformatf("first write at pointer %0d, expected 0", pointer));
                if (data !== {1'b0, pattern(n - latency)})
                    fail($sformatf("first word %05h, expected pin sample %0d (%04h)",
                                   data, n - latency, pattern(n - latency)));
                last_result = $sformatf("first word written %0d cycle after the release: sample %0d, %04h",
                                        edge_count - release_edge, n - latency, data[13:0]);
            end
            steady = 0;
        end else if (wrote && latency >= 0 && first_write > 0 && steady < 64) begin
            steady++;
            if (data[13:0] !== pattern(n - latency))
                fail($sformatf("word %04h at edge %0d after the release, expected sample %0d",
                               data[13:0], edge_count - release_edge, n - latency));
        end

        rst_last = rst;
    end

endmodule

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------
module tb_resets;

    parameter int L        = 26;
    parameter int P        = 8;
    parameter int COMB_MHZ = 90;

    localparam realtime SAMPLE_PERIOD = 10.0;
    localparam realtime SAMPLE_ZERO   = 20.0;
    localparam realtime REF_PERIOD    = 100.0;
    localparam realtime REF_START     = 20.0;
    localparam realtime SCK_PERIOD    = 20.0;
    localparam realtime COMB_CYCLE    = 1000.0 / COMB_MHZ;
    localparam realtime CS_HIGH_MIN   = 200.0;
    localparam realtime CS_SETUP      = 10.0;
    localparam realtime FRAME_TIME    = 320.0;
    localparam realtime NEAR_RELEASE  = 1.5;
    localparam int      STROBE_PERIOD = 8192;
    localparam int      REQUEST_SYNC  = 3;
    localparam int      FRAME_WORDS   = 32;
    localparam int      LINK_DELAY    = 533;
    localparam longint  WINDOW        = longint'(1) << P;
    localparam longint  LEAD          = longint'(1) << (P - 2);
    localparam realtime TIME_LIMIT    = 5.0e6 + 160.0 * WINDOW * FRAME_TIME;

    // Registers
    localparam logic [15:0] ID             = 16'h0000;
    localparam logic [15:0] PARAM          = 16'h0001;
    localparam logic [15:0] CONTROL        = 16'h0002;
    localparam logic [15:0] STATUS         = 16'h0003;
    localparam logic [15:0] COMB_PERIOD    = 16'h0005;
    localparam logic [15:0] BIN_FLIP       = 16'h0006;
    localparam logic [15:0] EVENT          = 16'h0007;
    localparam logic [15:0] EPOCH          = 16'h000A;
    localparam logic [15:0] RESET_REQUEST  = 16'h000F;
    localparam logic [15:0] FE_CTRL        = 16'h0011;
    localparam logic [15:0] ENGINE_CONTROL = 16'h1000;
    localparam logic [15:0] TARGET_DELAY   = 16'h1001;
    localparam logic [15:0] WINDOWS        = 16'h1010;
    localparam logic [15:0] BIN_TABLE0     = 16'h0100;
    localparam logic [15:0] BIN_TABLE1     = 16'h0120;
    localparam logic [15:0] LANE_STATE     = 16'h0300;
    localparam logic [15:0] SRAM_CONTROL   = 16'h0400;
    localparam logic [15:0] SRAM_STATUS    = 16'h0402;
    localparam logic [15:0] SRAM_EVENT     = 16'h0403;
    localparam logic [15:0] PLAYOUT_COUNTS = 16'h0404;
    localparam logic [15:0] HOST_ADDRESS   = 16'h0420;
    localparam logic [15:0] HOST_WDATA     = 16'h0422;
    localparam logic [15:0] HOST_RDATA     = 16'h0424;

    // Status bytes
    localparam logic [7:0] VALID        = 8'hA1;
    localparam logic [7:0] ERROR        = 8'hA2;
    localparam logic [7:0] VALID_FAILED = 8'hA5;
    localparam logic [7:0] NO_STATUS    = 8'hFF;

    // Domains, in the bit order of RESET_REQUEST, then those without a bit
    localparam int ADC0 = 0;
    localparam int ADC1 = 1;
    localparam int SRAM = 2;
    localparam int LINK = 3;
    localparam int COMB = 4;
    localparam int HOST = 5;
    localparam int DSP  = 6;

    // ========================================================================
    // Top level
    // ========================================================================
    logic        adc0_clk_p    = 1'b0;
    logic [6:0]  adc0_data_p   = '0;
    logic        adc0_strobe_p = 1'b0;
    logic        adc1_clk_p    = 1'b0;
    logic [6:0]  adc1_data_p   = '0;
    logic        adc1_strobe_p = 1'b0;
    logic        dsp_strobe_p  = 1'b0;
    logic        ref_10m       = 1'b0;
    logic        ref_los       = 1'b0;
    logic        pps           = 1'b0;
    logic        qspi_sck      = 1'b0;
    logic        qspi_cs_n     = 1'b1;
    tri1  [3:0]  qspi_io;
    logic        host_irq;
    logic [7:0]  link_data_p;
    logic        link_clk_p;
    logic        link_frame_p;
    logic [6:0]  dac_data_p;
    logic        dac_clk_p;
    logic        sram_clk;
    logic [20:0] sram_addr;
    tri0  [35:0] sram_dq;
    logic        sram_ce_n;
    logic        sram_we_n;
    logic        sram_oe_n;
    logic        sram_adv_n;
    logic        fe_spi_sck;
    logic        fe_spi_mosi;
    logic        fe_spi_miso   = 1'b0;
    logic [2:0]  fe_spi_cs_n;
    logic [3:0]  fe_ctrl;

    javelina_top #(.L(L), .COMB_MHZ(COMB_MHZ)) dut (
        .adc0_clk_p    (adc0_clk_p),
        .adc0_data_p   (adc0_data_p),
        .adc0_strobe_p (adc0_strobe_p),
        .adc1_clk_p    (adc1_clk_p),
        .adc1_data_p   (adc1_data_p),
        .adc1_strobe_p (adc1_strobe_p),
        .dsp_strobe_p  (dsp_strobe_p),
        .ref_10m       (ref_10m),
        .ref_los       (ref_los),
        .pps           (pps),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io       (qspi_io),
        .host_irq      (host_irq),
        .link_data_p   (link_data_p),
        .link_clk_p    (link_clk_p),
        .link_frame_p  (link_frame_p),
        .dac_data_p    (dac_data_p),
        .dac_clk_p     (dac_clk_p),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_dq       (sram_dq),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_oe_n     (sram_oe_n),
        .sram_adv_n    (sram_adv_n),
        .fe_spi_sck    (fe_spi_sck),
        .fe_spi_mosi   (fe_spi_mosi),
        .fe_spi_miso   (fe_spi_miso),
        .fe_spi_cs_n   (fe_spi_cs_n),
        .fe_ctrl       (fe_ctrl)
    );

    int     sram_errors;
    longint sram_reads;
    longint sram_writes;

    sram_model sram (
        .sram_clk     (sram_clk),
        .sram_addr    (sram_addr),
        .sram_dq      (sram_dq),
        .sram_ce_n    (sram_ce_n),
        .sram_we_n    (sram_we_n),
        .sram_oe_n    (sram_oe_n),
        .sram_adv_n   (sram_adv_n),
        .fpga_drive   (1'b0),
        .check_enable (1'b0),
        .errors       (sram_errors),
        .reads        (sram_reads),
        .writes       (sram_writes)
    );

    // ========================================================================
    // Probes
    // ========================================================================
    bridge_probe sram_probe (
        .clk      (dut.clk_sram),
        .rst      (dut.u_sram_bridge.rst),
        .req_seen (dut.u_sram_bridge.req_seen),
        .busy     (dut.u_sram_bridge.busy)
    );

    bridge_probe comb_probe (
        .clk      (dut.clk_comb),
        .rst      (dut.u_comb_regs.u_bridge.rst),
        .req_seen (dut.u_comb_regs.u_bridge.req_seen),
        .busy     (dut.u_comb_regs.u_bridge.busy)
    );

    capture_probe #(.ADC(0)) adc0_probe (
        .clk          (adc0_clk_p),
        .rst          (dut.u_capture0.rst_adc),
        .write_enable (dut.u_capture0.u_fifo.wr_en),
        .full         (dut.u_capture0.u_fifo.wr_full),
        .data         (dut.u_capture0.u_fifo.wr_data),
        .pointer      (dut.u_capture0.u_fifo.wr_ptr)
    );

    capture_probe #(.ADC(1)) adc1_probe (
        .clk          (adc1_clk_p),
        .rst          (dut.u_capture1.rst_adc),
        .write_enable (dut.u_capture1.u_fifo.wr_en),
        .full         (dut.u_capture1.u_fifo.wr_full),
        .data         (dut.u_capture1.u_fifo.wr_data),
        .pointer      (dut.u_capture1.u_fifo.wr_ptr)
    );

    // ========================================================================
    // Results
    // ========================================================================
    // An error outside a test is counted as one of between_tests.
    int    errors       = 0;
    int    checks       = 0;
    string test_name    = "between_tests";
    bit    test_open    = 1'b0;
    int    test_errors  = 0;
    int    stray_errors = 0;
    string results [$];

    task automatic fail(input string message);
        errors++;
        if (!test_open) stray_errors++;
        if (errors <= 60) $display("ERROR   %0.3f ns  %s: %s", $realtime, test_name, message);
    endtask

    task automatic check(input bit ok, input string message);
        checks++;
        if (!ok) fail(message);
    endtask

    task automatic begin_test(input string name);
        test_name   = name;
        test_open   = 1'b1;
        test_errors = errors;
        $display("INFO    %0.3f ns  test %s", $realtime, name);
    endtask

    task automatic end_test();
        string line;
        line = $sformatf("%s %s", errors == test_errors ? "PASS   " : "FAIL   ", test_name);
        results.push_back(line);
        $display("%s", line);
        test_name = "between_tests";
        test_open = 1'b0;
    endtask

    task automatic wait_until(input realtime when);
        if (when > $realtime) #(when - $realtime);
    endtask

    function automatic realtime nominal_time(input longint sample);
        return SAMPLE_ZERO + sample * SAMPLE_PERIOD;
    endfunction

    function automatic longint sample_now();
        return longint'($rtoi(($realtime - SAMPLE_ZERO) / SAMPLE_PERIOD));
    endfunction

    // Frame f of the timeline starts with pin sample S + 32 f
    function automatic realtime frame_time(input longint frame);
        return nominal_time(strobe_first + 32 * frame);
    endfunction

    function automatic longint frame_now();
        return (sample_now() - strobe_first) / 32;
    endfunction

    function automatic longint strobe_after(input longint sample);
        return strobe_first + (sample - strobe_first + STROBE_PERIOD - 1) / STROBE_PERIOD * STROBE_PERIOD;
    endfunction

    // ========================================================================
    // Reference
    // ========================================================================
    // Rising edges from ref_skip_first to ref_skip_last are left out, which
    // makes both PLLs lose lock at the next edge.
    longint ref_edge       = 0;
    longint ref_skip_first = -1;
    longint ref_skip_last  = -1;

    initial begin
        #(REF_START);
        forever begin
            ref_10m = !(ref_edge >= ref_skip_first && ref_edge <= ref_skip_last);
            ref_edge++;
            #(REF_PERIOD / 2.0);
            ref_10m = 1'b0;
            #(REF_PERIOD / 2.0);
        end
    end

    function automatic realtime ref_edge_time(input longint index);
        return REF_START + index * REF_PERIOD;
    endfunction

    // ========================================================================
    // ADCs and strobes
    // ========================================================================
    // Sample n of either ADC has its rising clock edge at SAMPLE_ZERO + 10n,
    // on a dsp clock edge, and a value that no other sample within 16384
    // has, so a word in the FIFO names its sample. In a clock gap the clock
    // stays low, the data pins hold and the samples of the gap are skipped.
    longint strobe_first  = -1;
    longint gap_first [2] = '{-1, -1};
    longint gap_last  [2] = '{-1, -1};

    function automatic logic [13:0] pattern(input int adc, input longint n);
        return 14'((n * 1237 + adc * 5000 + 91) & 16'h3FFF);
    endfunction

    function automatic logic strobe_at(input longint sample);
        if (strobe_first < 0 || sample < strobe_first) return 1'b0;
        return (sample - strobe_first) % STROBE_PERIOD < 4;
    endfunction

    task automatic set_adc_pins(input int adc, input logic [6:0] data, input logic strobe, input logic clock);
        if (adc == 0) begin
            adc0_data_p   = data;
            adc0_strobe_p = strobe;
            adc0_clk_p    = clock;
        end else begin
            adc1_data_p   = data;
            adc1_strobe_p = strobe;
            adc1_clk_p    = clock;
        end
    endtask

    task automatic run_adc(input int adc);
        longint      sample = 0;
        realtime     rising;
        logic [13:0] value;
        logic [6:0]  even_bits, odd_bits;
        logic        strobe;

        forever begin
            rising = nominal_time(sample);
            value  = pattern(adc, sample);
            strobe = strobe_at(sample);
            for (int i = 0; i < 7; i++) begin
                even_bits[i] = value[2 * i];
                odd_bits[i]  = value[2 * i + 1];
            end
            if (sample >= gap_first[adc] && sample <= gap_last[adc]) begin
                wait_until(rising + 2.5);
            end else begin
                wait_until(rising - 2.5);
                set_adc_pins(adc, even_bits, strobe, 1'b0);
                wait_until(rising);
                set_adc_pins(adc, even_bits, strobe, 1'b1);
                wait_until(rising + 2.5);
                set_adc_pins(adc, odd_bits, strobe, 1'b1);
                wait_until(rising + 5.0);
                set_adc_pins(adc, odd_bits, strobe, 1'b0);
            end
            sample++;
        end
    endtask

    initial fork
        run_adc(0);
        run_adc(1);
    join_none

    initial begin
        longint strobe;
        wait (strobe_first >= 0);
        strobe = strobe_first;
        forever begin
            wait_until(nominal_time(strobe) - 2.5);
            dsp_strobe_p = 1'b1;
            wait_until(nominal_time(strobe + 4) - 2.5);
            dsp_strobe_p = 1'b0;
            strobe += STROBE_PERIOD;
        end
    end

    // ========================================================================
    // QSPI host
    // ========================================================================
    // A transaction can start at a set time (host_cs_at) and can stop before
    // one rising SCK edge (host_aim_edge, counted from 1) until host_aim_fire
    // is set, so that the edge that issues the request is placed exactly.
    logic [3:0] host_nibble     = '0;
    logic       host_drive      = 1'b0;
    realtime    host_free       = 0.0;
    realtime    host_cs_at      = 0.0;
    realtime    host_cs_fall    = 0.0;
    int         host_aim_edge   = 0;
    bit         host_aim_wait   = 1'b0;
    bit         host_aim_fire   = 1'b0;
    bit         host_aim_late   = 1'b0;
    bit         host_io_driven  = 1'b0;
    int         host_reset_edges = 0;
    logic [2:0] host_requests;
    bit         host_requested  = 1'b0;

    assign qspi_io = host_drive ? host_nibble : 4'bz;

    // One process drives the pins, so the transfer is compiled once and not
    // inlined at every call, which keeps each test process short.
    bit          host_go   = 1'b0;
    bit          host_done = 1'b0;
    logic        host_read_request;
    logic [15:0] host_address;
    logic [31:0] host_data;
    logic [31:0] host_read_data;
    logic [7:0]  host_status;

    task automatic host_transfer(input logic read, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic [7:0] status);
        host_read_request = read;
        host_address      = address;
        host_data         = data;
        host_done         = 1'b0;
        host_go           = 1'b1;
        wait (host_done);
        read_data = host_read_data;
        status    = host_status;
    endtask

    initial forever begin
        wait (host_go);
        host_go = 1'b0;
        pin_transfer(host_read_request, host_address, host_data, host_read_data, host_status);
        host_done = 1'b1;
    end

    task automatic pin_transfer(input logic read, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic [7:0] status);
        logic [55:0] request;
        logic [3:0]  sampled;
        int          edges;

        request   = {read ? 8'h0B : 8'h02, address, data};
        edges     = read ? 32 : 14;
        read_data = '0;
        status    = '0;
        wait_until(host_free + CS_HIGH_MIN);
        wait_until(host_cs_at);
        qspi_cs_n        = 1'b0;
        host_cs_fall     = $realtime;
        host_io_driven   = 1'b0;
        host_reset_edges = 0;
        host_aim_late    = 1'b0;
        host_requests    = {dut.req_dsp, dut.req_comb, dut.req_sram};

        for (int i = 0; i < edges; i++) begin
            host_drive  = read ? i < 6 : 1'b1;
            host_nibble = i < 14 ? request[55 - 4 * i -: 4] : 4'h0;
            #(SCK_PERIOD / 2.0);
            if (i + 1 == host_aim_edge) begin
                host_aim_late = host_aim_fire;
                host_aim_wait = 1'b1;
                wait (host_aim_fire);
            end
            qspi_sck = 1'b1;
            sampled  = qspi_io;
            if (dut.qspi_io_oe === 1'b1) host_io_driven = 1'b1;
            if (dut.rst_host !== 1'b0) host_reset_edges++;
            if (read && i >= 22 && i < 30) read_data[31 - 4 * (i - 22) -: 4] = sampled;
            if (read && i >= 30)           status[7 - 4 * (i - 30) -: 4]     = sampled;
            #(SCK_PERIOD / 2.0);
            qspi_sck = 1'b0;
            if (dut.qspi_io_oe === 1'b1) host_io_driven = 1'b1;
        end

        host_drive = 1'b0;
        #(SCK_PERIOD / 2.0);
        host_requested = {dut.req_dsp, dut.req_comb, dut.req_sram} != host_requests;
        qspi_cs_n      = 1'b1;
        host_free      = $realtime;
        host_cs_at     = 0.0;
        host_aim_edge  = 0;
        host_aim_wait  = 1'b0;
        host_aim_fire  = 1'b0;
    endtask

    task automatic host_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused_data;
        logic [7:0]  unused_status;
        host_transfer(1'b0, address, data, unused_data, unused_status);
    endtask

    task automatic host_read(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
        host_transfer(1'b1, address, '0, data, status);
    endtask

    // A read with its status byte and its data under a mask
    task automatic expect_read(input logic [15:0] address, input logic [7:0] want_status,
                               input logic [31:0] want, input logic [31:0] mask);
        logic [31:0] data;
        logic [7:0]  status;
        host_read(address, data, status);
        check(status === want_status,
              $sformatf("read %04h: status %02h, expected %02h", address, status, want_status));
        check(((data ^ want) & mask) === 32'd0,
              $sformatf("read %04h: data %08h, expected %08h under mask %08h", address, data, want, mask));
    endtask

    // ========================================================================
    // Reset monitors
    // ========================================================================
    int      rises [7] = '{0, 0, 0, 0, 0, 0, 0};
    realtime host_release_time = -100.0;
    realtime host_held_fall    = -100.0;
    realtime dsp_release_time  = -100.0;

    always @(posedge dut.rst_adc[0]) rises[ADC0]++;
    always @(posedge dut.rst_adc[1]) rises[ADC1]++;
    always @(posedge dut.rst_sram)   rises[SRAM]++;
    always @(posedge dut.rst_link)   rises[LINK]++;
    always @(posedge dut.rst_comb)   rises[COMB]++;
    always @(posedge dut.rst_host)   rises[HOST]++;
    always @(posedge dut.rst_dsp)    rises[DSP]++;

    always @(negedge dut.u_reset.host_held) host_held_fall = $realtime;

    // The slave leaves its reset asynchronously to SCK. That is safe only
    // while CS_N is high, with the CS_N to SCK setup still to come.
    always @(negedge dut.rst_host) begin
        host_release_time = $realtime;
        if ($realtime > 0.0 && qspi_cs_n !== 1'b1)
            fail("rst_host released while CS_N is low");
    end

    always @(posedge qspi_sck) begin
        if (dut.rst_host === 1'b0 && $realtime - host_release_time < CS_SETUP)
            fail($sformatf("SCK edge %0.3f ns after the host reset release", $realtime - host_release_time));
    end

    // Only the named domain may be reset
    task automatic check_alone(input int domain, input int prior [7], input string what);
        for (int d = 0; d < 7; d++) begin
            if (d == domain)
                check(rises[d] == prior[d] + 1,
                      $sformatf("%s: %0d resets of the domain, expected 1", what, rises[d] - prior[d]));
            else
                check(rises[d] == prior[d],
                      $sformatf("%s: domain %0d was reset as well", what, d));
        end
    endtask

    // ========================================================================
    // Comb hold
    // ========================================================================
    // Levels are taken at the falling clk_dsp edge, each being that of the
    // dsp cycle begun at the rising edge before it. Cycle t is the cycle in
    // which host_regs presents RESET_REQUEST bit 4. A cycle in which the lock
    // synchronizer reads low counts as a request too, so after a relock the
    // last one is u - 1, u being the first cycle that reads high. The checks
    // start once the comb side is idle after a dsp reset, because the dsp
    // reset clears the hold.
    localparam int      HOLD_END       = 80;
    localparam int      CROSSING_END   = 88;
    localparam realtime RELOCK_RELEASE = 910.0;
    localparam realtime DSP_PERIOD     = 10.0;

    longint  dsp_count          = 0;
    realtime dsp_count_time     = 0.0;
    realtime comb_edges_seen [4] = '{-1.0, -1.0, -1.0, -1.0};
    int      comb_edge_index    = 0;

    always @(posedge dut.clk_dsp) begin
        dsp_count++;
        dsp_count_time = $realtime;
    end

    always @(posedge dut.clk_comb) begin
        comb_edges_seen[comb_edge_index % 4] = $realtime;
        comb_edge_index++;
    end

    // Start of a dsp cycle, past or future
    function automatic realtime cycle_time(input longint cycle);
        return dsp_count_time + DSP_PERIOD * real'(cycle - dsp_count);
    endfunction

    longint  hold_start         = -1000;
    bit      hold_by_lock       = 1'b0;
    bit      hold_armed         = 1'b0;
    longint  hold_requests      = 0;
    longint  request_cycle      = -1;
    longint  request_cycles [$];
    longint  relocks            = 0;
    longint  relock_cycle       = -1;
    realtime lock_rise_time     = -1.0;
    logic    lock_seen_last     = 1'b0;
    logic    hold_last          = 1'b0;
    logic    crossing_last      = 1'b0;
    logic    comb_last          = 1'b0;
    logic    train_last         = 1'b0;
    int      hold_rises         = 0;
    longint  hold_rise_cycle    = -1;
    longint  hold_fall_cycle    = -1;
    int      crossing_rises     = 0;
    longint  crossing_rise_cycle = -1;
    longint  crossing_fall_cycle = -1;
    realtime crossing_fall_time = -1.0;
    real     comb_release_cycles = -1.0;
    longint  frame_enter        = -1;
    longint  frame_leave        = -1;
    int      crossing_releases  = 0;
    longint  train_clears       = 0;
    longint  train_clear_cycle  = -1;
    longint  position_offset    = 0;
    longint  hold_checked       = 0;

    always @(posedge dut.lock_c) lock_rise_time = $realtime;

    // Errors of the cycle checks are results of their own, so that a wrong
    // hold does not fail every comb test with it: comb_hold_cycles after a
    // RESET_REQUEST and comb_relock_cycles after a PLL C lock loss.
    int hold_errors   = 0;
    int relock_errors = 0;

    task automatic hold_fail(input string message);
        if (hold_by_lock || dut.lock_c !== 1'b1) begin
            relock_errors++;
            if (relock_errors <= 20) $display("ERROR   %0.3f ns  comb_relock_cycles: %s", $realtime, message);
        end else begin
            hold_errors++;
            if (hold_errors <= 20) $display("ERROR   %0.3f ns  comb_hold_cycles: %s", $realtime, message);
        end
    endtask

    always @(negedge dut.clk_dsp) begin
        longint cycle;
        longint since;
        bit     lock_low;
        bit     hold_due;
        bit     crossing_due;
        logic   hold_now;
        logic   crossing_now;

        cycle        = dsp_count;
        since        = cycle - hold_start;
        lock_low     = dut.lock_c !== 1'b1;
        hold_due     = since >= 1 && since <= HOLD_END;
        crossing_due = (since >= 1 && since <= CROSSING_END) || lock_low;
        hold_now     = `COMB_HOLD;
        crossing_now = dut.rst_dsp_comb;
        position_offset = longint'(dut.tl_frame) * 32 + longint'(dut.tl_slot) - cycle;

        // transitions
        if (hold_now === 1'b1 && hold_last !== 1'b1) begin
            hold_rises++;
            hold_rise_cycle = cycle;
        end
        if (hold_now !== 1'b1 && hold_last === 1'b1) hold_fall_cycle = cycle;
        if (crossing_now === 1'b1 && crossing_last !== 1'b1) begin
            crossing_rises++;
            crossing_rise_cycle = cycle;
        end
        if (crossing_now !== 1'b1 && crossing_last === 1'b1) begin
            crossing_releases++;
            crossing_fall_cycle = cycle;
            crossing_fall_time  = dsp_count_time;
            frame_leave         = longint'(dut.tl_frame);
        end
        if (dut.rst_comb === 1'b1 && comb_last !== 1'b1) frame_enter = longint'(dut.tl_frame);
        if (dut.train_enable !== 1'b1 && train_last === 1'b1) begin
            train_clears++;
            train_clear_cycle = cycle;
        end
        hold_last     = hold_now;
        crossing_last = crossing_now;
        comb_last     = dut.rst_comb;
        train_last    = dut.train_enable;

        // levels against the last request before this cycle
        if (hold_armed && dut.rst_dsp === 1'b0) begin
            hold_checked++;
            if (hold_now !== hold_due)
                hold_fail($sformatf("comb hold %b in cycle %0d after the request, expected %b", hold_now, since, hold_due));
            if (crossing_now !== crossing_due)
                hold_fail($sformatf("rst_dsp_comb %b in cycle %0d after the request, expected %b", crossing_now, since,
                                    crossing_due));
            if (dut.rst_dsp_comb_unit !== {3{crossing_now}})
                hold_fail($sformatf("rst_dsp_comb copies %b with rst_dsp_comb %b", dut.rst_dsp_comb_unit, crossing_now));
            if ((hold_due || lock_low) && dut.rst_comb !== 1'b1)
                hold_fail($sformatf("comb domain out of reset in cycle %0d after the request", since));
            if (!hold_due && !lock_low && since > HOLD_END + 5 && dut.rst_comb !== 1'b0)
                hold_fail($sformatf("comb domain in reset in cycle %0d after the request", since));
        end

        // requests seen in this cycle
        if (dut.rst_dsp !== 1'b0) begin
            hold_armed     = 1'b0;
            hold_start     = -1000;
            lock_seen_last = 1'b0;
        end else begin
            if (dut.reset_request[COMB] === 1'b1) begin
                hold_start    = cycle;
                hold_by_lock  = 1'b0;
                request_cycle = cycle;
                request_cycles.push_back(cycle);
                hold_requests++;
            end
            if (dut.pll_c_locked !== 1'b1) begin
                hold_start   = cycle;
                hold_by_lock = 1'b1;
            end else if (lock_seen_last !== 1'b1) begin
                relock_cycle = cycle;
                relocks++;
            end
            lock_seen_last = dut.pll_c_locked;
            if (!hold_armed && cycle - hold_start > CROSSING_END && hold_now === 1'b0 && crossing_now === 1'b0 &&
                dut.rst_comb === 1'b0)
                hold_armed = 1'b1;
        end
    end

    // The comb release is timed from the rising clk_dsp edge at which the
    // hold falls, in clk_comb periods.
    always @(negedge dut.rst_comb) begin
        comb_release_cycles = ($realtime - cycle_time(hold_start + HOLD_END + 1)) / COMB_CYCLE;
        if (hold_armed && dut.rst_dsp === 1'b0 && dut.lock_c === 1'b1 &&
            (comb_release_cycles < 2.0 - 0.001 || comb_release_cycles > 3.0 + 0.001))
            hold_fail($sformatf("comb domain released %0.3f clk_comb cycles after the hold fell, expected 2 to 3",
                                comb_release_cycles));
    end

    always @(negedge dut.rst_dsp_comb) begin
        if (hold_armed && hold_by_lock && relock_cycle == hold_start + 1 && $realtime - lock_rise_time > RELOCK_RELEASE)
            hold_fail($sformatf("rst_dsp_comb released %0.1f ns after LOCK rose, limit %0.1f ns",
                                $realtime - lock_rise_time, RELOCK_RELEASE));
    end

    // Time of the first clk_comb edge at which the comb domain reset is
    // sampled low after a request in cycle t. The reset falls at the third
    // edge after the hold, as three reset_sync stages give it.
    function automatic realtime comb_first_cycle(input longint t);
        realtime fall;
        realtime last;
        longint  steps;
        fall  = cycle_time(t + HOLD_END + 1);
        last  = comb_edges_seen[(comb_edge_index + 3) % 4];
        steps = longint'($ceil((fall + 0.0005 - last) / COMB_CYCLE));
        return last + COMB_CYCLE * real'(steps + 3);
    endfunction

    // First dsp cycle of a timeline position (32 frames + slot)
    function automatic longint position_cycle(input longint position);
        return position - position_offset;
    endfunction

    // ========================================================================
    // Timeline
    // ========================================================================
    // Once aligned, the frame counter and slot advance by one position per
    // dsp cycle through every reset other than that of dsp.
    bit     timeline_check = 1'b0;
    longint timeline_last  = -1;

    always @(posedge dut.clk_dsp) begin
        longint position;
        position = longint'(dut.tl_frame) * 32 + dut.tl_slot;
        if (timeline_check && timeline_last >= 0 && position != timeline_last + 1)
            fail($sformatf("timeline moved from %0d to %0d", timeline_last, position));
        timeline_last = position;
    end

    // A band out of release carries bad samples
    always @(posedge dut.clk_dsp) begin
        for (int b = 0; b < 2; b++)
            if (timeline_check && dut.released[b] !== 1'b1 && dut.in_bad[b] !== 1'b1)
                fail($sformatf("band %0d not released but its samples are not flagged bad", b));
    end

    // ========================================================================
    // Filterbank input
    // ========================================================================
    // The pattern names the sample that enters each filterbank at slot 0.
    // Its offset from 32 tl_frame is learned once and must never change.
    localparam longint PATTERN_INVERSE = 5245;

    longint entry_offset [2];
    bit     entry_known  [2] = '{1'b0, 1'b0};

    always @(posedge dut.clk_dsp) begin
        longint residue;
        longint sample;
        longint offset;

        for (int b = 0; b < 2; b++) begin
            if (timeline_check && dut.in_bad[b] === 1'b0 && dut.tl_copy_slot[b] == 5'd0) begin
                residue = ((longint'(dut.in_sample[b]) - 5000 * b - 91 + 65536) * PATTERN_INVERSE) & 16'h3FFF;
                sample  = sample_now() - ((sample_now() - residue) & 16'h3FFF);
                offset  = sample - 32 * longint'(dut.tl_copy_frame[b]);
                if (!entry_known[b]) begin
                    entry_offset[b] = offset;
                    entry_known[b]  = 1'b1;
                    $display("INFO    band %0d: sample %0d enters the filterbank at frame %0d, strobe sample %0d",
                             b, sample, dut.tl_copy_frame[b], strobe_first);
                end else if (offset != entry_offset[b]) begin
                    fail($sformatf("band %0d: sample %0d enters at frame %0d, %0d samples from its place",
                                   b, sample, dut.tl_copy_frame[b], offset - entry_offset[b]));
                end
            end
        end
    end

    // ========================================================================
    // SRAM and DAC outputs in an sram reset
    // ========================================================================
    // The pins pass through one more register in the ODDRX1F, so a command
    // issued before the reset can still be on them at the first reset edge.
    int   sram_idle_edges = 0;
    logic sram_rst_last   = 1'b0;

    always @(posedge dut.clk_sram) begin
        if (dut.rst_sram === 1'b1 && sram_rst_last === 1'b1 && timeline_check) begin
            sram_idle_edges++;
            if (sram_ce_n !== 1'b1 || sram_we_n !== 1'b1)
                fail($sformatf("SRAM access in an sram reset: ce_n %b we_n %b", sram_ce_n, sram_we_n));
            if (dac_data_p !== 7'd0)
                fail($sformatf("DAC data %b in an sram reset", dac_data_p));
        end
        sram_rst_last = dut.rst_sram;
    end

    // ========================================================================
    // Link word at the first link cycle
    // ========================================================================
    // The link domain takes the framer word at every link clock edge. The
    // index of that word in its frame and the frame counter are kept, and
    // both are recorded at the first edge after a link reset.
    int      link_word_index    = 0;
    int      link_counter       = 0;
    int      link_releases      = 0;
    int      link_first_index   = -1;
    int      link_first_counter = -1;
    realtime link_release_time  = -1.0;
    logic    link_rst_last      = 1'b0;

    always @(posedge dut.u_link_tx.sclk) begin
        if (dut.lf_valid === 1'b1 && dut.lf_first === 1'b1) begin
            link_word_index = 0;
            link_counter    = int'(dut.lf_word[23:8]);
        end else begin
            link_word_index++;
        end
        if (dut.u_link_tx.rst_link !== 1'b1 && link_rst_last === 1'b1) begin
            link_releases++;
            link_first_index   = link_word_index;
            link_first_counter = link_counter;
            link_release_time  = $realtime;
        end
        link_rst_last = dut.u_link_tx.rst_link;
    end

    // ========================================================================
    // Link receiver
    // ========================================================================
    // A frame cut by a link reset is allowed only if it overlaps the time
    // from the reset request to 100 ns after link_tx leaves its reset.
    bit          link_check   = 1'b0;
    bit          synced       = 1'b0;
    int          bit_index    = 0;
    logic        frame_last   = 1'b0;
    realtime     frame_start  = 0.0;
    logic [31:0] frame_words [FRAME_WORDS];
    int          cut_events   = 0;
    realtime     window_first [$];
    realtime     window_last  [$];
    realtime     rx_start     [$];
    int          rx_counter   [$];
    logic [7:0]  rx_flags     [$];
    logic [7:0]  rx_epoch     [$];
    logic [63:0] rx_invalid   [$];
    longint      rx_frame     [$];

    always @(posedge dut.rst_link) begin
        window_first.push_back($realtime);
        window_last.push_back(1.0e18);
    end

    always @(negedge dut.u_link_tx.rst_link) begin
        if (window_last.size() > 0 && window_last[window_last.size() - 1] > 1.0e17)
            window_last[window_last.size() - 1] = $realtime + 100.0;
    end

    // The pairs are quiet from 30 ns after link_tx enters its reset, which
    // covers the output registers, until the next frame pair rises.
    realtime link_quiet_from = -1.0;

    always @(posedge dut.u_link_tx.rst_link) begin
        if (link_check) link_quiet_from = $realtime + 30.0;
    end

    function automatic bit in_link_window(input realtime from, input realtime to);
        foreach (window_first[i])
            if (to >= window_first[i] && from <= window_last[i]) return 1'b1;
        return 1'b0;
    endfunction

    task automatic link_event(input string message);
        if (!link_check) return;
        if (in_link_window(frame_start, $realtime)) cut_events++;
        else fail({"link: ", message});
    endtask

    function automatic logic [31:0] frame_crc();
        logic [31:0] crc = 32'hFFFF_FFFF;
        logic        feedback;
        for (int w = 0; w < FRAME_WORDS - 1; w++)
            for (int b = 31; b >= 0; b--) begin
                feedback = crc[31] ^ frame_words[w][b];
                crc      = {crc[30:0], 1'b0};
                if (feedback) crc = crc ^ 32'h04C1_1DB7;
            end
        return ~crc;
    endfunction

    task automatic frame_done();
        int      counter;
        int      slots;
        int      last;
        realtime delay;

        if (frame_crc() !== frame_words[31]) begin
            link_event($sformatf("CRC %08h, computed %08h", frame_words[31], frame_crc()));
            return;
        end
        if (!link_check || frame_words[0][31:24] != 8'hBC || !frame_words[0][3]) return;

        // Counter against the time since the previous frame
        counter = int'(frame_words[0][23:8]);
        last    = rx_start.size() - 1;
        if (last >= 0) begin
            slots = $rtoi((frame_start - rx_start[last]) / FRAME_TIME + 0.5);
            if (((counter - rx_counter[last]) & 16'hFFFF) != slots)
                fail($sformatf("link: frame %0d follows frame %0d after %0d frame times",
                               counter, rx_counter[last], slots));
        end

        // Word 0 against the pin edge of sample S + 32 f, S being the
        // alignment strobe. The frame pair is sampled half a bit after its
        // edge, so the figure is rounded. The run is shorter than the
        // counter's wrap.
        delay = (frame_start - nominal_time(strobe_first + 32 * longint'(counter))) / SAMPLE_PERIOD;
        if ($rtoi(delay + 0.5) != LINK_DELAY)
            fail($sformatf("link: frame %0d left %0.2f samples after its first sample, expected %0d",
                           counter, delay, LINK_DELAY));

        rx_start.push_back(frame_start);
        rx_counter.push_back(counter);
        rx_flags.push_back(frame_words[0][7:0]);
        rx_epoch.push_back(frame_words[L + 3][7:0]);
        rx_invalid.push_back({frame_words[2], frame_words[1]});
        rx_frame.push_back(last < 0 ? longint'(counter) : rx_frame[last] + ((counter - rx_counter[last]) & 16'hFFFF));
    endtask

    task automatic receive_bit(input logic [7:0] data, input logic frame_bit);
        if (link_quiet_from >= 0.0 && $realtime > link_quiet_from && frame_bit !== 1'b1 && data !== 8'h00)
            fail($sformatf("link: data %02h on the pairs while the link is stopped", data));
        if (frame_bit === 1'b1 && frame_last !== 1'b1) begin
            link_quiet_from = -1.0;
            if (synced && bit_index != 0) link_event($sformatf("frame pair rises after %0d bits", bit_index));
            synced      = 1'b1;
            bit_index   = 0;
            frame_start = $realtime;
        end else if (synced && bit_index == 0) begin
            synced = 1'b0;
        end
        frame_last = frame_bit;
        if (!synced) begin
            if (link_check && data !== 8'h00) link_event($sformatf("data %02h between frames", data));
            return;
        end
        if ((bit_index < 4) != (frame_bit === 1'b1))
            link_event($sformatf("frame pair is %b at bit %0d", frame_bit, bit_index));
        for (int j = 0; j < 8; j++) frame_words[bit_index / 4][4 * j + 3 - bit_index % 4] = data[j];
        bit_index++;
        if (bit_index == 4 * FRAME_WORDS) begin
            bit_index = 0;
            frame_done();
        end
    endtask

    always @(posedge link_clk_p or negedge link_clk_p) receive_bit(link_data_p, link_frame_p);

    // First frame that starts after a time
    function automatic int frame_after(input realtime when);
        foreach (rx_start[i])
            if (rx_start[i] > when) return rx_counter[i];
        return -1;
    endfunction

    function automatic realtime frame_start_after(input realtime when);
        foreach (rx_start[i])
            if (rx_start[i] > when) return rx_start[i];
        return -1.0;
    endfunction

    // ========================================================================
    // Aimed accesses
    // ========================================================================
    // A domain reset is requested, and a host access is then issued so that
    // the host bridge first sees it at the release edge plus offset. The
    // bridge sees a request at the fourth edge after the SCK edge that
    // issues it, so that edge is put midway between two domain clock edges.
    longint hold_edges [6] = '{-1, -1, -1, -1, -1, -1};

    task automatic domain_edge(input int domain);
        if (domain == SRAM) @(posedge dut.clk_sram);
        else                @(posedge dut.clk_comb);
    endtask

    function automatic logic domain_reset(input int domain);
        return domain == SRAM ? dut.u_sram_bridge.rst : dut.u_comb_regs.u_bridge.rst;
    endfunction

    function automatic realtime domain_period(input int domain);
        return domain == SRAM ? 10.0 : COMB_CYCLE;
    endfunction

    task automatic aimed_access(input int domain, input int offset, input logic read,
                                input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic [7:0] status);
        int      prior [7];
        longint  reset_edge;
        longint  landed_before;
        longint  requests;

        prior         = rises;
        reset_edge    = domain == SRAM ? sram_probe.reset_edge : comb_probe.reset_edge;
        landed_before = domain == SRAM ? sram_probe.landed_edge : comb_probe.landed_edge;
        requests      = hold_requests;
        host_write(RESET_REQUEST, 32'(1) << domain);
        fork
            begin
                if (domain == SRAM) begin
                    do domain_edge(domain); while (domain_reset(domain) !== 1'b1);
                    repeat (hold_edges[domain] + offset - REQUEST_SYNC - 1) domain_edge(domain);
                    #(domain_period(domain) / 2.0);
                end else begin
                    // the comb hold is counted in dsp cycles from t
                    wait (hold_requests > requests);
                    wait_until(comb_first_cycle(request_cycle) + COMB_CYCLE * (real'(offset - REQUEST_SYNC) - 0.5));
                end
                host_aim_fire = 1'b1;
            end
            begin
                host_aim_edge = read ? 7 : 14;
                host_transfer(read, address, data, read_data, status);
            end
        join

        check_landing(domain, offset, reset_edge, landed_before, prior);
    endtask

    // The bridge is seen one edge after the landing
    task automatic check_landing(input int domain, input int offset, input longint reset_edge,
                                 input longint landed_before, input int prior [7]);
        longint  release_edge;
        longint  landed_edge;
        bit      in_reset;
        bit      taken;
        realtime limit;

        // A reset that never comes fails here rather than at the time limit
        limit = $realtime + 2000.0;
        wait ((domain == SRAM ? sram_probe.reset_edge : comb_probe.reset_edge) != reset_edge || $realtime > limit);
        if ((domain == SRAM ? sram_probe.reset_edge : comb_probe.reset_edge) == reset_edge) begin
            fail("the bridge was not reset");
            return;
        end
        if (domain == SRAM) begin
            wait (sram_probe.reset_edge != reset_edge);
            wait (sram_probe.release_edge > sram_probe.reset_edge);
            limit = $realtime + 2000.0;
            wait (sram_probe.landed_edge != landed_before || $realtime > limit);
            wait (sram_probe.edge_count > sram_probe.landed_edge + 1);
            release_edge = sram_probe.release_edge;
            landed_edge  = sram_probe.landed_edge;
            in_reset     = sram_probe.landed_in_reset;
            taken        = sram_probe.taken;
        end else begin
            wait (comb_probe.reset_edge != reset_edge);
            wait (comb_probe.release_edge > comb_probe.reset_edge);

            // a write returns before its request reaches the bridge
            limit = $realtime + 2000.0;
            wait (comb_probe.landed_edge != landed_before || $realtime > limit);
            wait (comb_probe.edge_count > comb_probe.landed_edge + 1);
            release_edge = comb_probe.release_edge;
            landed_edge  = comb_probe.landed_edge;
            in_reset     = comb_probe.landed_in_reset;
            taken        = comb_probe.taken;
        end
        check(!host_aim_late, "the host reached the aimed edge late");
        check(landed_edge - release_edge == offset,
              $sformatf("request landed %0d cycles from the release, aimed at %0d", landed_edge - release_edge, offset));
        check(in_reset == (offset < 0), $sformatf("request landed with the bridge reset at %b", in_reset));
        if (offset >= 0) check(taken, "the bridge did not start the access at the landing edge");
        check_alone(domain, prior, "aimed access");
    endtask

    // A domain reset requested by a write whose last SCK edge comes 7.5 ns
    // after the dsp edge at which the timeline is in the given slot
    task automatic link_reset_at_slot(input int slot);
        fork
            begin
                wait (host_aim_wait);
                do @(posedge dut.clk_dsp); while (dut.tl_slot != 5'(slot));
                #7.5;
                host_aim_fire = 1'b1;
            end
            begin
                host_aim_edge = 14;
                host_write(RESET_REQUEST, 32'(1) << LINK);
            end
        join
    endtask

    // ========================================================================
    // Host reset tests
    // ========================================================================
    int dsp_to_host_release = -1;

    // Both PLLs lose lock at the first reference edge after a gap, and this
    // returns the time of that edge.
    function automatic realtime plan_ref_gap(input realtime not_before);
        longint first;
        first          = longint'((not_before - REF_START) / REF_PERIOD) + 2;
        ref_skip_first = first;
        ref_skip_last  = first + 2;
        return ref_edge_time(first + 3);
    endfunction

    task automatic wait_dsp_release();
        @(negedge dut.rst_dsp);
        dsp_release_time = $realtime;
        check(dut.u_reset.host_held === 1'b1, "host domain released with the dsp domain");
    endtask

    task automatic test_host_powerup();
        logic [31:0] data;
        logic [7:0]  status;

        begin_test("host_first_after_powerup");
        wait (dut.lock_r === 1'b1);
        wait_dsp_release();
        @(negedge dut.u_reset.host_held);
        dsp_to_host_release = $rtoi(($realtime - dsp_release_time) / 10.0 + 0.5);
        host_cs_at = $realtime + NEAR_RELEASE;
        host_read(ID, data, status);
        check(host_release_time <= host_cs_fall, "rst_host was not released before CS_N fell");
        check(status === VALID && data === 32'h4A50_4642,
              $sformatf("first read after the release: status %02h data %08h", status, data));
        check(host_reset_edges == 0, "SCK edges with the slave in reset");
        $display("INFO    host released %0d dsp cycles after dsp, CS_N fell %0.1f ns later",
                 dsp_to_host_release, host_cs_fall - host_held_fall);
        end_test();
    endtask

    // A dsp reset from a reference gap cuts a read in its data phase. After
    // the relock, CS_N falls just before the dsp side releases the host, and
    // that write must be ignored whole. The next transaction is served.
    task automatic test_host_ignored_write();
        logic [31:0] data;
        logic [7:0]  status;
        realtime     loss;

        begin_test("host_reset_mid_read_then_early_cs");
        host_write(FE_CTRL, 32'h9);
        loss       = plan_ref_gap($realtime + 400.0);
        host_cs_at = loss - 500.0;
        host_read(FE_CTRL, data, status);
        check(status !== VALID && status[7:4] !== 4'b1010,
              $sformatf("read cut by the dsp reset returned status %02h", status));
        check(dut.rst_host === 1'b1, "host not in reset after the lock loss");

        wait_dsp_release();
        host_cs_at = dsp_release_time + 10.0 * dsp_to_host_release - NEAR_RELEASE;
        host_write(FE_CTRL, 32'h5);
        check(host_held_fall > host_cs_fall && host_held_fall - host_cs_fall < 2.0 * NEAR_RELEASE,
              $sformatf("dsp side released the host %0.3f ns after CS_N fell, aimed at %0.1f",
                        host_held_fall - host_cs_fall, NEAR_RELEASE));
        check(host_reset_edges == 14, $sformatf("%0d of 14 SCK edges with the slave in reset", host_reset_edges));
        check(!host_requested, "an ignored write issued a request");
        check(!host_io_driven, "the slave drove qspi_io in an ignored transaction");
        expect_read(FE_CTRL, VALID, 32'h0, 32'hFFFF_FFFF);
        end_test();
    endtask

    task automatic test_host_ignored_read();
        logic [31:0] data;
        logic [7:0]  status;
        realtime     loss;

        begin_test("host_early_cs_read_ignored");
        loss = plan_ref_gap($realtime + 400.0);
        wait_until(loss);
        wait_dsp_release();
        host_cs_at = dsp_release_time + 10.0 * dsp_to_host_release - NEAR_RELEASE;
        host_read(ID, data, status);
        check(host_held_fall > host_cs_fall, "dsp side released the host before CS_N fell");
        check(status === NO_STATUS && data === 32'hFFFF_FFFF,
              $sformatf("ignored read: status %02h data %08h, expected the idle bus", status, data));
        check(host_reset_edges == 32, $sformatf("%0d of 32 SCK edges with the slave in reset", host_reset_edges));
        check(!host_requested, "an ignored read issued a request");
        check(!host_io_driven, "the slave drove qspi_io in an ignored transaction");
        expect_read(ID, VALID, 32'h4A50_4642, 32'hFFFF_FFFF);
        end_test();
    endtask

    task automatic test_host_late_cs();
        realtime loss;

        begin_test("host_cs_just_after_release");
        loss = plan_ref_gap($realtime + 400.0);
        wait_until(loss);
        wait_dsp_release();
        host_cs_at = dsp_release_time + 10.0 * dsp_to_host_release + NEAR_RELEASE;
        host_write(FE_CTRL, 32'h3);
        check(host_held_fall < host_cs_fall, "dsp side released the host after CS_N fell");
        check(host_release_time == host_held_fall, "slave released later than the dsp side");
        check(host_reset_edges == 0, "SCK edges with the slave in reset");
        check(host_requested, "the write issued no request");
        expect_read(FE_CTRL, VALID, 32'h3, 32'hFFFF_FFFF);
        end_test();
    endtask

    // ========================================================================
    // Link reset tests
    // ========================================================================
    int link_calibration = -1;

    task automatic test_link(input string name, input int target_index);
        int      prior [7];
        int      releases;
        int      first;
        int      slot;
        realtime start;

        begin_test(name);
        prior   = rises;
        releases = link_releases;
        slot     = target_index < 0 ? 0 : (target_index - link_calibration + 64) % 32;
        link_reset_at_slot(slot);
        expect_read(STATUS, VALID, 32'h0, 32'h100);
        wait (link_releases > releases);
        wait_until($realtime + 10 * FRAME_TIME);
        expect_read(STATUS, VALID, 32'h100, 32'h100);
        check_alone(LINK, prior, "link reset");

        if (target_index < 0) begin
            link_calibration = link_first_index;
        end else begin
            check(link_first_index == target_index,
                  $sformatf("first link cycle took word %0d, aimed at word %0d", link_first_index, target_index));
        end

        // Restart at word 0: the frame taken whole in the first cycle, or the next one
        first = frame_after(link_release_time);
        start = frame_start_after(link_release_time);
        check(first == ((link_first_counter + (link_first_index == 0 ? 0 : 1)) & 16'hFFFF),
              $sformatf("first frame after the reset is %0d, word %0d of frame %0d taken in the first cycle",
                        first, link_first_index, link_first_counter));
        $display("INFO    link released with word %0d of frame %0d, first frame %0d on the pins %0.1f ns later",
                 link_first_index, link_first_counter, first, start - link_release_time);
        end_test();
    endtask

    // ========================================================================
    // Comb and sram reset tests
    // ========================================================================
    task automatic test_domain_calibration(input int domain, input string name);
        int     prior [7];
        longint reset_edge;

        begin_test(name);
        prior = rises;
        reset_edge = domain == SRAM ? sram_probe.reset_edge : comb_probe.reset_edge;
        host_write(RESET_REQUEST, 32'(1) << domain);
        if (domain == SRAM) begin
            wait (sram_probe.reset_edge != reset_edge);
            wait (sram_probe.release_edge > sram_probe.reset_edge);
            hold_edges[domain] = sram_probe.release_edge - sram_probe.reset_edge;
        end else begin
            wait (comb_probe.reset_edge != reset_edge);
            wait (comb_probe.release_edge > comb_probe.reset_edge);
            hold_edges[domain] = comb_probe.release_edge - comb_probe.reset_edge;
        end
        if (domain == SRAM) begin
            check(hold_edges[domain] >= 64,
                  $sformatf("reset held for %0d cycles, expected at least 64", hold_edges[domain]));
            $display("INFO    sram held for %0d of its cycles", hold_edges[domain]);
        end else begin
            wait (crossing_fall_cycle > request_cycle);
            check(hold_rise_cycle == request_cycle + 1 && hold_fall_cycle == request_cycle + HOLD_END + 1,
                  $sformatf("comb hold high in cycles t + %0d to t + %0d, expected t + 1 to t + %0d",
                            hold_rise_cycle - request_cycle, hold_fall_cycle - 1 - request_cycle, HOLD_END));
            $display("INFO    comb held for %0d of its cycles, %0d dsp cycles", hold_edges[domain],
                     hold_fall_cycle - hold_rise_cycle);
        end
        check_alone(domain, prior, "reset request");
    endtask

    task automatic test_comb();
        logic [31:0] data;
        logic [7:0]  status;

        host_write(ENGINE_CONTROL, 32'h003);
        host_write(TARGET_DELAY, 32'h12_3456);
        expect_read(TARGET_DELAY, VALID, 32'h12_3456, 32'hFF_FFFF);
        test_domain_calibration(COMB, "comb_reset_alone");
        expect_read(ENGINE_CONTROL, VALID, 32'h101, 32'hFFFF_FFFF);
        expect_read(TARGET_DELAY, VALID, 32'h0, 32'hFFFF_FFFF);
        end_test();

        begin_test("comb_access_in_reset");
        aimed_access(COMB, -16, 1'b1, ENGINE_CONTROL, '0, data, status);
        check(status === ERROR && data === '0, $sformatf("read in reset: status %02h data %08h", status, data));
        aimed_access(COMB, -16, 1'b0, TARGET_DELAY, 32'h55, data, status);
        expect_read(TARGET_DELAY, VALID_FAILED, 32'h0, 32'hFFFF_FFFF);
        end_test();

        begin_test("comb_access_last_reset_cycle");
        aimed_access(COMB, -1, 1'b1, ENGINE_CONTROL, '0, data, status);
        check(status === ERROR && data === '0, $sformatf("read in the last cycle: status %02h data %08h", status, data));
        end_test();

        begin_test("comb_read_first_cycle");
        aimed_access(COMB, 0, 1'b1, ENGINE_CONTROL, '0, data, status);
        check(status === VALID && data === 32'h101,
              $sformatf("read in the first cycle: status %02h data %08h", status, data));
        end_test();

        begin_test("comb_write_first_cycle");
        aimed_access(COMB, 0, 1'b0, TARGET_DELAY, 32'hAB_CDEF, data, status);
        expect_read(TARGET_DELAY, VALID, 32'hAB_CDEF, 32'hFFFF_FFFF);
        end_test();
    endtask

    task automatic test_sram();
        logic [31:0] data;
        logic [7:0]  status;
        int          idle_before;

        sram.memory[21'h0A_5A5A] = 36'h9_1357_9BDF;
        sram.memory[21'h00_0000] = 36'h0;
        host_write(SRAM_CONTROL, 32'h1);
        expect_read(SRAM_CONTROL, VALID, 32'h1, 32'hFFFF_FFFF);
        idle_before = sram_idle_edges;
        test_domain_calibration(SRAM, "sram_reset_alone");
        expect_read(SRAM_CONTROL, VALID, 32'h0, 32'hFFFF_FFFF);
        expect_read(STATUS, VALID, 32'h0, 32'h080);
        check(sram_idle_edges - idle_before >= 63, "SRAM outputs not checked through the reset");
        end_test();

        begin_test("sram_access_in_reset");
        aimed_access(SRAM, -16, 1'b1, SRAM_STATUS, '0, data, status);
        check(status === ERROR && data === '0, $sformatf("read in reset: status %02h data %08h", status, data));
        end_test();

        begin_test("sram_access_last_reset_cycle");
        aimed_access(SRAM, -1, 1'b1, SRAM_CONTROL, '0, data, status);
        check(status === ERROR && data === '0, $sformatf("read in the last cycle: status %02h data %08h", status, data));
        end_test();

        begin_test("sram_read_first_cycle");
        aimed_access(SRAM, 0, 1'b1, SRAM_CONTROL, '0, data, status);
        check(status === VALID && data === 32'h0, $sformatf("read in the first cycle: status %02h data %08h", status, data));
        end_test();

        begin_test("sram_window_address_first_cycle");
        aimed_access(SRAM, 0, 1'b0, HOST_ADDRESS, 32'h0A_5A5A, data, status);
        expect_read(HOST_RDATA, VALID, 32'h1357_9BDF, 32'hFFFF_FFFF);
        expect_read(HOST_ADDRESS, VALID, 32'h0A_5A5B, 32'hFFFF_FFFF);
        end_test();

        begin_test("sram_window_data_first_cycle");
        aimed_access(SRAM, 0, 1'b0, HOST_WDATA, 32'h2468_ACE0, data, status);
        expect_read(HOST_ADDRESS, VALID, 32'h1, 32'hFFFF_FFFF);
        check(sram.memory[0] === 36'h0_2468_ACE0, $sformatf("SRAM word 0 is %09h", sram.memory[0]));
        end_test();
    endtask

    // ========================================================================
    // PLL C lock loss tests
    // ========================================================================
    // PLL C alone loses lock at the first reference edge after lock_loss is
    // set in its model, and the comb clock stops low until the relock, 40
    // reference edges after lock_loss clears.
    localparam realtime LOSS_HOLD    = 3000.0;
    localparam realtime SHORT_HOLD   = 1000.0;
    localparam realtime RELOCK_LIMIT = 5000.0;

    longint  pll_c_hold_edges = -1;
    realtime lock_c_fall      = -1.0;
    realtime lock_c_rise      = -1.0;
    longint  comb_edges       = 0;
    longint  tap_writes       = 0;

    always @(negedge dut.lock_c) lock_c_fall = $realtime;
    always @(posedge dut.lock_c) lock_c_rise = $realtime;
    always @(posedge dut.clk_comb) comb_edges++;

    always @(posedge dut.clk_dsp) begin
        if (dut.u_update_loop.u_tap.crossing_write === 1'b1) tap_writes++;
    end

    // Loses lock, holds the loss and returns the time of the first comb
    // clock edge after the relock, which comes one reference period after
    // the model locks.
    task automatic pll_c_loss(input realtime hold, output realtime restart);
        realtime limit;
        realtime released;

        limit = $realtime + 2.0 * REF_PERIOD;
        dut.u_clocks.u_pll_c.lock_loss = 1'b1;
        wait (dut.lock_c === 1'b0 || $realtime > limit);
        check(dut.lock_c === 1'b0, "PLL C still locked two reference periods after the loss");
        wait_until($realtime + 50.0);
        check(dut.lock_r === 1'b1, "PLL R lost lock with PLL C");
        check(dut.rst_comb === 1'b1, "comb domain not in reset with PLL C unlocked");
        check(&dut.rst_comb_unit === 1'b1, $sformatf("comb unit resets %b with PLL C unlocked", dut.rst_comb_unit));
        check(dut.rst_dsp_comb === 1'b1, "dsp ends of the comb crossings not in reset with PLL C unlocked");
        check(dut.u_update_loop.u_tap.rst_dsp === 1'b1, "comb tap not in reset with PLL C unlocked");

        wait_until(lock_c_fall + hold);
        dut.u_clocks.u_pll_c.lock_loss = 1'b0;
        released = $realtime;
        limit    = released + RELOCK_LIMIT;
        wait (dut.u_clocks.u_pll_c.locked === 1'b1 || $realtime > limit);
        check(dut.u_clocks.u_pll_c.locked === 1'b1,
              $sformatf("PLL C not locked %0.1f us after the loss ended", RELOCK_LIMIT / 1000.0));
        restart = $realtime + REF_PERIOD;
    endtask

    // Every frame time from one time to another has its aligned frame, with
    // the flags, invalid bits and epoch of the frame before
    task automatic check_frames(input realtime from, input realtime to, input string what);
        int first;
        int frames;
        int gaps;
        int changes;

        first = -1;
        foreach (rx_start[i])
            if (first < 0 && rx_start[i] >= from) first = i;
        frames  = 0;
        gaps    = 0;
        changes = 0;
        if (first > 0) begin
            for (int i = first; i < rx_start.size() && rx_start[i] <= to; i++) begin
                frames++;
                if (rx_start[i] - rx_start[i - 1] > FRAME_TIME + 1.0) gaps++;
                if (rx_flags[i] !== rx_flags[first - 1] || rx_epoch[i] !== rx_epoch[first - 1] ||
                    rx_invalid[i] !== rx_invalid[first - 1])
                    changes++;
            end
        end
        check(frames >= $rtoi((to - from) / FRAME_TIME) - 1,
              $sformatf("%s: %0d aligned frames in %0.1f us", what, frames, (to - from) / 1000.0));
        check(gaps == 0, $sformatf("%s: %0d gaps between frames", what, gaps));
        check(changes == 0, $sformatf("%s: %0d frames with other flags or epoch than frame %0d",
                                      what, changes, first > 0 ? rx_counter[first - 1] : -1));
        $display("INFO    %s: %0d frames without a gap, flags %02h, epoch %0d",
                 what, frames, first > 0 ? rx_flags[first - 1] : 8'hxx, first > 0 ? rx_epoch[first - 1] : 8'hxx);
    endtask

    task automatic test_pll_c_alone();
        int          prior [7];
        logic [31:0] events;
        logic [31:0] counts;
        logic [31:0] epoch;
        logic [7:0]  status;
        longint      reset_edge;
        longint      edges;
        realtime     from;
        realtime     restart;
        realtime     limit;

        begin_test("pll_c_lock_loss_alone");
        host_write(ENGINE_CONTROL, 32'h003);
        host_write(TARGET_DELAY, 32'h12_3456);
        host_write(EVENT, 32'h3FF);
        host_write(SRAM_EVENT, 32'h1FF);
        host_read(EVENT, events, status);
        host_read(PLAYOUT_COUNTS, counts, status);
        host_read(EPOCH, epoch, status);
        expect_read(TARGET_DELAY, VALID, 32'h12_3456, 32'hFF_FFFF);
        prior      = rises;
        reset_edge = comb_probe.reset_edge;
        from       = $realtime;

        fork
            pll_c_loss(LOSS_HOLD, restart);
            begin
                wait (dut.lock_c === 1'b0 || $realtime > from + 1000.0);
                edges = comb_edges;
                expect_read(STATUS, VALID, 32'h187, 32'h1FF);
                expect_read(SRAM_STATUS, VALID, 32'h1, 32'h1);
                expect_read(ENGINE_CONTROL, ERROR, 32'h0, 32'hFFFF_FFFF);
                host_write(TARGET_DELAY, 32'h55);
                check(dut.lock_c === 1'b0, "PLL C locked again before the accesses of the loss ended");
                check(comb_edges == edges, $sformatf("%0d comb clock edges with PLL C unlocked", comb_edges - edges));
            end
        join

        // reset held over the relock, then released on the running clock
        limit = $realtime + REF_PERIOD + RELOCK_RELEASE + 100.0;
        wait ((comb_probe.reset_edge != reset_edge && comb_probe.release_edge > comb_probe.reset_edge) ||
              $realtime > limit);
        check(comb_probe.reset_edge != reset_edge, "comb bridge not in reset after the relock");
        pll_c_hold_edges = comb_probe.release_edge - comb_probe.reset_edge;
        check(dut.rst_comb === 1'b0, "comb domain still in reset after the relock");
        $display("INFO    PLL C unlocked for %0.1f us, comb reset for %0d cycles of the restarted clock",
                 (lock_c_rise - lock_c_fall) / 1000.0, pll_c_hold_edges);

        expect_read(TARGET_DELAY, VALID_FAILED, 32'h0, 32'hFFFF_FFFF);
        expect_read(ENGINE_CONTROL, VALID, 32'h101, 32'hFFFF_FFFF);
        check_alone(COMB, prior, "PLL C lock loss");
        expect_read(STATUS, VALID, 32'h187, 32'h1FF);
        expect_read(EVENT, VALID, events, 32'h3FF);
        expect_read(EPOCH, VALID, epoch, 32'hFFFF_FFFF);
        expect_read(PLAYOUT_COUNTS, VALID, counts, 32'hFFFF_FFFF);
        expect_read(SRAM_EVENT, VALID, 32'h0, 32'h041);
        check_frames(from, $realtime - 2.0 * FRAME_TIME, "PLL C lock loss");
        end_test();
    endtask

    // A comb access whose request leaves 10 ns before the reference edge at
    // which PLL C loses lock, while the correlator samples cross to comb
    task automatic test_pll_c_mid_access(input string name, input logic read);
        int          prior [7];
        logic [31:0] data;
        logic [7:0]  status;
        logic [31:0] events;
        longint      writes;
        longint      landed_edge;
        realtime     loss;
        realtime     from;
        realtime     restart;

        begin_test(name);
        host_read(EVENT, events, status);
        prior  = rises;
        from   = $realtime;
        writes = tap_writes;
        loss   = ref_edge_time(longint'(($realtime - REF_START) / REF_PERIOD) + 20);
        landed_edge = comb_probe.landed_edge;

        // the request leaves at edge 7 of a read and edge 14 of a write
        host_cs_at = loss - 10.0 - SCK_PERIOD * (read ? 6.5 : 13.5);
        fork
            begin
                wait_until(loss - REF_PERIOD / 2.0);
                check(tap_writes > writes, "no correlator samples crossed before the loss");
                pll_c_loss(SHORT_HOLD, restart);
            end
            begin
                if (read) host_read(ENGINE_CONTROL, data, status);
                else      host_write(TARGET_DELAY, 32'hAA_AAAA);
            end
        join
        check(lock_c_fall == loss, $sformatf("PLL C lost lock %0.1f ns after the aimed edge", lock_c_fall - loss));
        if (read)
            check(status === ERROR && data === '0,
                  $sformatf("read cut by the lock loss: status %02h data %08h", status, data));

        wait_until(restart + RELOCK_RELEASE);
        writes = tap_writes;
        check(dut.rst_comb === 1'b0 && dut.rst_dsp_comb === 1'b0,
              $sformatf("comb domain still in reset %0.1f ns after the relock", RELOCK_RELEASE));
        check(comb_probe.landed_edge == landed_edge || comb_probe.landed_in_reset,
              "the request reached the comb bridge outside its reset");
        if (read) expect_read(ENGINE_CONTROL, VALID, 32'h101, 32'hFFFF_FFFF);
        else      expect_read(TARGET_DELAY, VALID_FAILED, 32'h0, 32'hFFFF_FFFF);
        check(tap_writes > writes, "no correlator samples crossed after the relock");
        check_alone(COMB, prior, "PLL C lock loss");
        expect_read(EVENT, VALID, events, 32'h3FF);
        check_frames(from, $realtime - 2.0 * FRAME_TIME, "PLL C lock loss");
        end_test();
    endtask

    // As aimed_access, with the comb reset made by a PLL C lock loss. The
    // release is counted from t = u - 1, the last dsp cycle in which the
    // lock synchronizer reads low.
    task automatic aimed_loss_access(input int offset, input logic read, input logic [15:0] address,
                                     input logic [31:0] data, output logic [31:0] read_data,
                                     output logic [7:0] status);
        int      prior [7];
        longint  reset_edge;
        realtime restart;
        longint  landed_before;
        longint  count;

        prior         = rises;
        reset_edge    = comb_probe.reset_edge;
        landed_before = comb_probe.landed_edge;
        count         = relocks;
        fork
            begin
                pll_c_loss(SHORT_HOLD, restart);
                wait (relocks > count);
                wait_until(comb_first_cycle(relock_cycle - 1) + COMB_CYCLE * (real'(offset - REQUEST_SYNC) - 0.5));
                host_aim_fire = 1'b1;
            end
            begin
                host_aim_edge = read ? 7 : 14;
                host_transfer(read, address, data, read_data, status);
            end
        join
        check_landing(COMB, offset, reset_edge, landed_before, prior);
    endtask

    task automatic test_pll_c_aimed();
        logic [31:0] data;
        logic [7:0]  status;

        begin_test("pll_c_access_last_reset_cycle");
        aimed_loss_access(-1, 1'b1, ENGINE_CONTROL, '0, data, status);
        check(status === ERROR && data === '0, $sformatf("read in the last cycle: status %02h data %08h", status, data));
        end_test();

        begin_test("pll_c_read_first_cycle");
        host_write(ENGINE_CONTROL, 32'h002);
        aimed_loss_access(0, 1'b1, ENGINE_CONTROL, '0, data, status);
        check(status === VALID && data === 32'h101,
              $sformatf("read in the first cycle: status %02h data %08h", status, data));
        end_test();

        begin_test("pll_c_write_first_cycle");
        aimed_loss_access(0, 1'b0, TARGET_DELAY, 32'h65_4321, data, status);
        expect_read(TARGET_DELAY, VALID, 32'h65_4321, 32'hFFFF_FFFF);
        end_test();
    endtask

    // ========================================================================
    // PLL C lock bits
    // ========================================================================
    // A read takes its value at the dsp edge at which the read select of
    // host_regs is set. A first read with CS_N falling 3 ns after a dsp edge
    // gives the offset from CS_N to that edge, and later reads keep the same
    // phase, so each can be placed on a chosen dsp edge.
    localparam int      STATUS_SELECT = 3;
    localparam int      EVENT_SELECT  = 7;
    localparam int      LOCK_LATENCY  = 3;
    localparam int      EVENT_LATENCY = 4;

    realtime dsp_edge_time    = 0.0;
    realtime read_sample_time = -1.0;
    realtime read_offset      = -1.0;
    realtime relock_time      = -1.0;

    always @(posedge dut.clk_dsp) begin
        dsp_edge_time = $realtime;
        if (dut.u_host_regs.read_select[STATUS_SELECT] === 1'b1 || dut.u_host_regs.read_select[EVENT_SELECT] === 1'b1)
            read_sample_time = $realtime;
    end

    // n-th dsp edge after a time, n = 0 being the last edge at or before it
    function automatic realtime dsp_edge(input realtime when, input int n);
        return dsp_edge_time + DSP_PERIOD * ($floor((when - dsp_edge_time + 0.001) / DSP_PERIOD) + n);
    endfunction

    task automatic placed_read(input logic [15:0] address, input realtime sample_edge,
                               output logic [31:0] data, output logic [7:0] status);
        host_cs_at = sample_edge - read_offset;
        host_read(address, data, status);
        check(read_sample_time > sample_edge - 0.5 && read_sample_time < sample_edge + 0.5,
              $sformatf("read %04h sampled at %0.2f ns, aimed at %0.2f ns", address, read_sample_time, sample_edge));
    endtask

    task automatic test_pll_c_lock_bits();
        logic [31:0] data;
        logic [7:0]  status;
        realtime     loss;
        realtime     restart;

        begin_test("pll_c_lock_bits");
        wait_until(host_free + CS_HIGH_MIN + 20.0);
        host_cs_at = dsp_edge($realtime, 2) + 3.0;
        host_read(STATUS, data, status);
        read_offset = read_sample_time - host_cs_fall;
        check(status === VALID && data[9] === 1'b1, $sformatf("STATUS %08h with status %02h before the loss", data, status));
        host_write(EVENT, 32'h400);
        expect_read(EVENT, VALID, 32'h0, 32'h400);
        relock_time = lock_c_rise - lock_c_fall;

        // First loss: STATUS bit 9 clear at the latency after the fall and
        // set at the latency after the return, which comes as in the loss of
        // the test before
        loss = ref_edge_time(longint'(($realtime - REF_START) / REF_PERIOD) + 20);
        fork
            begin
                wait_until(loss - REF_PERIOD / 2.0);
                pll_c_loss(SHORT_HOLD, restart);
            end
            begin
                placed_read(STATUS, dsp_edge(loss, LOCK_LATENCY), data, status);
                check(status === VALID && data[9] === 1'b0,
                      $sformatf("STATUS %08h with status %02h %0d dsp cycles after the loss", data, status, LOCK_LATENCY));
                expect_read(EVENT, VALID, 32'h400, 32'h400);
                placed_read(STATUS, dsp_edge(loss + relock_time, LOCK_LATENCY), data, status);
                check(status === VALID && data[9] === 1'b1,
                      $sformatf("STATUS %08h with status %02h %0d dsp cycles after the relock", data, status, LOCK_LATENCY));
            end
        join
        wait (lock_c_rise > loss || $realtime > loss + 2.0 * relock_time);
        check(lock_c_fall == loss && lock_c_rise == loss + relock_time,
              $sformatf("PLL C unlocked from %0.1f to %0.1f ns, aimed at %0.1f to %0.1f ns", lock_c_fall, lock_c_rise,
                        loss, loss + relock_time));

        // the comb domain is held for 0.91 us more, so a comb access is
        // served from 1 us after the read that shows the lock
        wait_until(read_sample_time + 1000.0);
        expect_read(ENGINE_CONTROL, VALID, 32'h101, 32'hFFFF_FFFF);
        expect_read(EVENT, VALID, 32'h400, 32'h400);
        host_write(EVENT, 32'h400);
        expect_read(EVENT, VALID, 32'h0, 32'h400);

        // Second loss: EVENT bit 10 set at its latency, bit 9 still clear in
        // the last cycle before the return, and a clear in the loss holds
        loss = ref_edge_time(longint'(($realtime - REF_START) / REF_PERIOD) + 20);
        fork
            begin
                wait_until(loss - REF_PERIOD / 2.0);
                pll_c_loss(SHORT_HOLD, restart);
            end
            begin
                placed_read(EVENT, dsp_edge(loss, EVENT_LATENCY), data, status);
                check(status === VALID && data[10] === 1'b1,
                      $sformatf("EVENT %08h with status %02h %0d dsp cycles after the loss", data, status, EVENT_LATENCY));
                host_write(EVENT, 32'h400);
                expect_read(EVENT, VALID, 32'h0, 32'h400);
                placed_read(STATUS, dsp_edge(loss + relock_time, 0), data, status);
                check(status === VALID && data[9] === 1'b0,
                      $sformatf("STATUS %08h with status %02h in the cycle of the relock", data, status));
            end
        join
        wait (lock_c_rise > loss || $realtime > loss + 2.0 * relock_time);
        check(lock_c_rise == loss + relock_time, $sformatf("PLL C locked again at %0.1f ns, aimed at %0.1f ns",
                                                           lock_c_rise, loss + relock_time));
        expect_read(STATUS, VALID, 32'h200, 32'h200);
        expect_read(EVENT, VALID, 32'h0, 32'h400);
        $display("INFO    read value taken %0.1f ns after CS_N falls, PLL C relocks %0.1f us after the loss",
                 read_offset, relock_time / 1000.0);
        end_test();
    endtask

    // ========================================================================
    // ADC reset tests
    // ========================================================================
    task automatic test_adc(input int adc, input longint next_strobe);
        int          prior [7];
        int          firsts;
        logic [31:0] released;
        logic [31:0] other;

        begin_test($sformatf("adc%0d_reset_alone", adc));
        prior   = rises;
        firsts   = adc == 0 ? adc0_probe.first_checked : adc1_probe.first_checked;
        released = adc == 0 ? 32'h2 : 32'h4;
        other    = adc == 0 ? 32'h4 : 32'h2;
        expect_read(STATUS, VALID, 32'h7, 32'h7);
        host_write(RESET_REQUEST, 32'(1) << adc);
        wait_until($realtime + 3000.0);
        expect_read(STATUS, VALID, 32'h1 | other, 32'h7);
        check_alone(adc, prior, "adc reset");
        if (adc == 0) begin
            check(adc0_probe.first_checked == firsts + 1, "first word after the reset not checked");
            $display("INFO    %s", adc0_probe.last_result);
        end else begin
            check(adc1_probe.first_checked == firsts + 1, "first word after the reset not checked");
            $display("INFO    %s", adc1_probe.last_result);
        end
        check(dut.released[adc] === 1'b0, "band released before the next strobe");
        wait_until(nominal_time(next_strobe + 300));
        expect_read(STATUS, VALID, 32'h7, 32'h7);
        end_test();
    endtask

    // A gap of 3 us is a loss after 1 us. The domain stays in reset until a
    // full 1 ms gate after the clock returns, and the band is released at
    // the strobe after that.
    int loss_resets   = 0;
    int loss_releases = 0;

    task automatic test_adc_clock_loss(input longint gap_end, input longint next_strobe);
        int      prior [7];
        int      firsts;
        realtime limit;
        realtime released_at;

        begin_test("adc1_clock_loss");
        prior        = rises;
        firsts       = adc1_probe.first_checked;
        gap_first[1] = gap_end - 300;
        gap_last[1]  = gap_end - 1;
        wait_until(nominal_time(gap_end - 100));
        expect_read(STATUS, VALID, 32'h23, 32'h37);
        check(dut.rst_adc[1] === 1'b1, "ADC1 domain not in reset in the clock loss");
        wait_until(nominal_time(gap_end + 1000));
        check(dut.rst_adc[1] === 1'b1, "ADC1 domain released before the qualification");

        limit = $realtime + 1.2e6;
        wait (dut.rst_adc[1] === 1'b0 || $realtime > limit);
        released_at = $realtime;
        check(dut.rst_adc[1] === 1'b0, "ADC1 domain not released within 1.2 ms of the clock return");
        $display("INFO    ADC1 domain released %0.1f us after the clock returned",
                 (released_at - nominal_time(gap_end)) / 1000.0);
        wait_until($realtime + 1000.0);
        check(adc1_probe.first_checked > firsts, "first word after the qualification not checked");
        $display("INFO    %s", adc1_probe.last_result);
        expect_read(STATUS, VALID, 32'h03, 32'h37);
        wait_until(nominal_time(next_strobe + 300));
        expect_read(STATUS, VALID, 32'h07, 32'h37);
        for (int d = 0; d < 7; d++)
            if (d != ADC1) check(rises[d] == prior[d], $sformatf("domain %0d was reset in the ADC1 clock loss", d));
        loss_resets   = rises[ADC1] - prior[ADC1];
        loss_releases = adc1_probe.first_checked - firsts;
        end_test();

        // One reset and one release, with no request left over from before
        begin_test("adc1_single_reset_after_loss");
        check(loss_resets == 1, $sformatf("%0d resets of the ADC1 domain in one clock loss", loss_resets));
        check(loss_releases == 1, $sformatf("%0d releases of the ADC1 domain after one clock loss", loss_releases));
        end_test();
    endtask

    // ========================================================================
    // Training across a comb reset and a PLL C lock loss
    // ========================================================================
    // Lanes 0 to 2 of each band are enabled, so every subset of the schedule
    // holds one lane of each band (channels 0, 1, 2, L, L + 1, L + 2).
    localparam int TRAINED_LANES = 3;

    longint  training_from     = -1;
    realtime comb_release_time = -1.0;

    always @(negedge dut.rst_comb) comb_release_time = $realtime;

    function automatic longint target_frame(input longint window);
        return (window + 1) * WINDOW + LEAD;
    endfunction

    function automatic int trained_channel(input int index);
        return index < TRAINED_LANES ? index : L + index - TRAINED_LANES;
    endfunction

    // Index of the first received frame at or after a frame, or -1
    function automatic int frame_index(input longint frame);
        for (int i = 0; i < rx_frame.size(); i++)
            if (rx_frame[i] >= frame) return i;
        return -1;
    endfunction

    // First frame in (from, to] whose link epoch differs from that of the
    // frame before it, -1 if none, -2 if frame to has not been received
    function automatic longint epoch_change(input longint from, input longint to);
        int first;
        first = frame_index(from);
        if (first < 0 || rx_frame[rx_frame.size() - 1] < to) return -2;
        for (int i = first + 1; i < rx_frame.size() && rx_frame[i] <= to; i++)
            if (rx_epoch[i] !== rx_epoch[i - 1]) return rx_frame[i];
        return -1;
    endfunction

    task automatic training_setup();
        for (int t = 0; t < TRAINED_LANES; t++) begin
            host_write(BIN_TABLE0 + 16'(t), 32'h100 | 32'(4 + t));
            host_write(BIN_TABLE1 + 16'(t), 32'h100 | 32'(4 + t));
        end
        host_write(BIN_FLIP, 32'h3);
        host_write(CONTROL, 32'hF);
        expect_read(BIN_FLIP, VALID, 32'h0, 32'h3);
        training_from = (frame_now() + 16) / WINDOW + 1;
        $display("INFO    training from window %0d (frame %0d), P = %0d", training_from,
                 training_from * WINDOW, P);
    endtask

    // The reset lands in window w, half way between the end of window w - 1
    // and its frame F, so that the apply of w - 1 is pending. Window w is
    // cut, and w + 1 is the first full window after the reset.
    task automatic test_training_reset(input string name, input bit pll);
        int          prior [7];
        longint      window;
        longint      resume;
        longint      target;
        longint      changed;
        logic [31:0] lanes [2 * TRAINED_LANES];
        logic [31:0] epoch;
        logic [31:0] data;
        logic [7:0]  status;
        realtime     reset_time;
        realtime     restart;
        int          index;
        int          subset;

        begin_test(name);
        window = (frame_now() + 64) / WINDOW + 1;
        if (window < training_from + 1) window = training_from + 1;
        resume = window + 1;
        target = target_frame(resume);

        // state before the reset, after the last apply that comes before it
        wait_until(frame_time(target_frame(window - 2) + 40));
        host_read(EPOCH, epoch, status);
        check(status === VALID, $sformatf("read %04h: status %02h", EPOCH, status));
        for (int i = 0; i < 2 * TRAINED_LANES; i++) begin
            host_read(LANE_STATE + 16'(trained_channel(i)), lanes[i], status);
            check(status === VALID, $sformatf("read of LANE_STATE %0d: status %02h", trained_channel(i), status));
        end
        prior = rises;
        check($realtime < frame_time(window * WINDOW + LEAD / 2), "state before the reset read too late");

        wait_until(frame_time(window * WINDOW + LEAD / 2));
        reset_time = $realtime;
        if (pll) begin
            pll_c_loss(LOSS_HOLD, restart);
        end else begin
            host_write(RESET_REQUEST, 32'(1) << COMB);
            expect_read(STATUS, VALID, 32'h187, 32'h1FF);
        end
        wait (comb_release_time > reset_time || $realtime > reset_time + 20000.0);
        check(comb_release_time > reset_time && comb_release_time < frame_time(resume * WINDOW),
              $sformatf("comb domain not released in window %0d", window));
        check_alone(COMB, prior, name);
        $display("INFO    comb reset from frame %0d to frame %0d, window %0d pending with F = %0d",
                 frame_now() - $rtoi(($realtime - reset_time) / FRAME_TIME), $rtoi((comb_release_time - frame_time(0)) / FRAME_TIME),
                 window - 1, target_frame(window - 1));

        // Frozen up to F of the first full window after the reset. The reads
        // end before that window does, because WINDOWS counts a window when
        // its APPLY is sent.
        wait_until(frame_time((resume + 1) * WINDOW - 32));
        expect_read(EPOCH, VALID, epoch, 32'hFFFF_FFFF);
        expect_read(WINDOWS, VALID, 32'h0001_0000, 32'hFFFF_FFFF);
        for (int i = 0; i < 2 * TRAINED_LANES; i++)
            expect_read(LANE_STATE + 16'(trained_channel(i)), VALID, lanes[i], 32'hFFFF_FFFF);

        // the apply of window w + 1 lands at its F, and none before it
        wait_until(frame_time(target + 40));
        changed = epoch_change(window * WINDOW, target + 16);
        check(changed == target, $sformatf("first link epoch change after frame %0d at frame %0d, expected F = %0d",
                                           window * WINDOW, changed, target));
        index = frame_index(target);
        check(index >= 0 && rx_frame[index] == target && rx_epoch[index] == epoch[7:0] + 8'd1,
              $sformatf("link epoch at F = %0d is %0d, expected %0d", target, index >= 0 ? rx_epoch[index] : 8'hxx,
                        epoch[7:0] + 8'd1));
        expect_read(EPOCH, VALID, {epoch[31:16] + 16'd1, 8'd0, epoch[7:0] + 8'd1}, 32'hFFFF_00FF);
        expect_read(WINDOWS, VALID, 32'h0001_0001, 32'hFFFF_FFFF);
        subset = int'(resume % 3);
        for (int i = 0; i < 2 * TRAINED_LANES; i++) begin
            if (trained_channel(i) % 3 == subset) begin
                host_read(LANE_STATE + 16'(trained_channel(i)), data, status);
                check(status === VALID && data[25] !== lanes[i][25] && data[24] === 1'b0,
                      $sformatf("LANE_STATE %0d: %08h after F = %0d, %08h before, status %02h",
                                trained_channel(i), data, target, lanes[i], status));
            end else begin
                expect_read(LANE_STATE + 16'(trained_channel(i)), VALID, lanes[i], 32'hFFFF_FFFF);
            end
        end
        $display("INFO    %s: no apply from frame %0d, window %0d applied at F = %0d with epoch %0d",
                 name, window * WINDOW, resume, target, epoch[7:0] + 8'd1);
        end_test();
    endtask

    // ========================================================================
    // Lane banks after a PLL R relock
    // ========================================================================
    // The reference stops for 1 us, so that both PLLs relock and the dsp
    // domain is reset. By then every subset has been trained in several
    // windows, so both banks of each trained lane hold written values, and
    // every LANE_STATE must read the reset value once the host is released.
    localparam longint REF_GAP_EDGES = 10;
    localparam int     MIN_APPLIES   = 6;

    task automatic test_lane_state_after_relock();
        logic [31:0] epoch;
        logic [31:0] data;
        logic [7:0]  status;
        longint      first;
        realtime     limit;

        begin_test("lane_state_after_relock");
        host_read(EPOCH, epoch, status);
        check(status === VALID && int'(epoch[31:16]) >= MIN_APPLIES,
              $sformatf("EPOCH %08h with status %02h before the gap, at least %0d applies needed", epoch, status,
                        MIN_APPLIES));
        for (int i = 0; i < 2 * TRAINED_LANES; i++) begin
            host_read(LANE_STATE + 16'(trained_channel(i)), data, status);
            check(status === VALID && data[18:0] !== 19'd0,
                  $sformatf("LANE_STATE %0d: %08h with status %02h before the gap, expected a written bank",
                            trained_channel(i), data, status));
            $display("INFO    LANE_STATE %0d before the gap: %08h", trained_channel(i), data);
        end

        timeline_check = 1'b0;
        link_check     = 1'b0;
        first          = longint'(($realtime + 400.0 - REF_START) / REF_PERIOD) + 2;
        ref_skip_first = first;
        ref_skip_last  = first + REF_GAP_EDGES - 1;
        limit          = $realtime + 200000.0;
        wait (dut.rst_dsp === 1'b1 || $realtime > limit);
        check(dut.rst_dsp === 1'b1, "no dsp reset after the reference gap");
        if (dut.rst_dsp === 1'b1) begin
            wait_dsp_release();
            if (dut.rst_host !== 1'b0) @(negedge dut.rst_host);
            wait_until($realtime + 100.0);
            $display("INFO    reference stopped from edge %0d for %0d edges, dsp released at %0.1f ns", first,
                     REF_GAP_EDGES, dsp_release_time);
            for (int c = 0; c < 2 * L; c++)
                expect_read(LANE_STATE + 16'(c), VALID, 32'h0100_0000, 32'hFFFF_FFFF);
        end
        end_test();
    endtask

    // ========================================================================
    // Status backlog overflow
    // ========================================================================
    // The status FIFO hold forces the engine's view of the FIFO empty, so
    // the engine takes no status entry and the FIFO fills. Each flip of the
    // two tables makes one UNTRAINED entry per band, and entries of one band
    // join in the backlog until a WINDOW_END follows them.
    localparam int ERROR_AFTER_BOUNDARY = 2;
    localparam int FAULT_AFTER_BOUNDARY = 3;
    localparam int EVENT_AFTER_BOUNDARY = 4;

    bit status_hold = 1'b0;

    always @(status_hold) begin
        if (status_hold) force dut.u_update_loop.u_engine.status_empty = 1'b1;
        else             release dut.u_update_loop.u_engine.status_empty;
    end

    longint boundary_cycle   = -1;
    longint error_cycle      = -1;
    longint fault_cycle      = -1;
    longint event_cycle      = -1;
    longint dsp_cycle        = 0;
    int     backlog_most     = 0;

    always @(posedge dut.clk_dsp) begin
        dsp_cycle++;
        if (status_hold) begin
            if (int'(dut.u_update_loop.u_distributor.backlog_count) > backlog_most)
                backlog_most = int'(dut.u_update_loop.u_distributor.backlog_count);
            if (dut.u_update_loop.u_distributor.boundary === 1'b1 && dut.u_update_loop.u_distributor.window_start === 1'b1)
                boundary_cycle = dsp_cycle;
            if (dut.u_update_loop.u_distributor.protocol_error === 1'b1 && error_cycle < 0) error_cycle = dsp_cycle;
            if (dut.loop_fault === 1'b1 && fault_cycle < 0) fault_cycle = dsp_cycle;
            if (dut.u_host_regs.events[9] === 1'b1 && event_cycle < 0) event_cycle = dsp_cycle;
        end
    end

    task automatic flip_tables();
        host_write(BIN_FLIP, 32'h3);
        expect_read(BIN_FLIP, VALID, 32'h0, 32'h3);
    endtask

    task automatic test_backlog_overflow();
        logic [31:0] epoch;
        logic [31:0] data;
        logic [7:0]  status;
        longint      window;
        longint      overflow;

        begin_test("status_backlog_overflow_event");
        host_write(CONTROL, 32'hB);
        for (int t = 0; t < TRAINED_LANES; t++) begin
            host_write(BIN_TABLE0 + 16'(t), 32'h100 | 32'(10 + t));
            host_write(BIN_TABLE1 + 16'(t), 32'h100 | 32'(10 + t));
        end
        host_write(EVENT, 32'h3FF);
        expect_read(EVENT, VALID, 32'h0, 32'h200);
        host_read(EPOCH, epoch, status);
        host_read(STATUS, data, status);

        // Training is off, so no OUTCOME arises. Four flips fill the FIFO,
        // and each later window adds a pair and its WINDOW_END, which makes
        // the WINDOW_END of the third boundary the ninth waiting entry.
        window = frame_now() / WINDOW + 1;
        overflow = (window + 3) * WINDOW;
        wait_until(frame_time(window * WINDOW + 8));
        status_hold = 1'b1;
        repeat (5) flip_tables();
        check(dut.u_update_loop.status_full === 1'b1, "status FIFO not full after five flips");
        for (int k = 1; k < 3; k++) begin
            wait_until(frame_time((window + k) * WINDOW + 8));
            flip_tables();
        end
        wait_until(frame_time(overflow - 16));
        check(backlog_most == 8, $sformatf("status backlog held at most %0d entries before the ninth, 8 expected",
                                           backlog_most));
        expect_read(EVENT, VALID, 32'h0, 32'h200);

        wait_until(frame_time(overflow + 16));
        expect_read(EVENT, VALID, 32'h200, 32'h200);
        expect_read(EPOCH, VALID, epoch, 32'hFFFF_FFFF);
        expect_read(STATUS, VALID, data, 32'hFFFF_FFFF);
        $display("INFO    ninth entry at the boundary of frame %0d (dsp cycle %0d): protocol error %0d, loop_fault %0d, EVENT[9] %0d cycles after",
                 overflow, boundary_cycle, error_cycle - boundary_cycle, fault_cycle - boundary_cycle,
                 event_cycle - boundary_cycle);
        check(error_cycle - boundary_cycle == ERROR_AFTER_BOUNDARY,
              $sformatf("protocol error %0d cycles after the boundary, expected %0d", error_cycle - boundary_cycle,
                        ERROR_AFTER_BOUNDARY));
        check(fault_cycle - boundary_cycle == FAULT_AFTER_BOUNDARY,
              $sformatf("loop_fault %0d cycles after the boundary, expected %0d", fault_cycle - boundary_cycle,
                        FAULT_AFTER_BOUNDARY));
        check(event_cycle - boundary_cycle == EVENT_AFTER_BOUNDARY,
              $sformatf("EVENT[9] %0d cycles after the boundary, expected %0d", event_cycle - boundary_cycle,
                        EVENT_AFTER_BOUNDARY));

        // a comb reset clears the fault, and EVENT[9] stays set until written
        status_hold = 1'b0;
        host_write(RESET_REQUEST, 32'(1) << COMB);
        wait_until($realtime + 2000.0);
        check(dut.loop_fault === 1'b0, "loop_fault still raised after the comb reset");
        expect_read(EVENT, VALID, 32'h200, 32'h200);
        host_write(EVENT, 32'h200);
        expect_read(EVENT, VALID, 32'h0, 32'h200);
        end_test();
    endtask

    // ========================================================================
    // Comb hold and comb register gate
    // ========================================================================
    // A transfer whose request edge (7 of a read, 14 of a write) rises at a
    // set time. CS_N falls 25 ns ahead of the last edge before it.
    task automatic timed_transfer(input logic read, input logic [15:0] address, input logic [31:0] data,
                                  input realtime edge_time, output logic [31:0] read_data,
                                  output logic [7:0] status);
        int edge_number;

        edge_number = read ? 7 : 14;
        host_cs_at  = edge_time - SCK_PERIOD * (real'(edge_number) - 0.5) - 25.0;
        check(host_cs_at >= host_free + CS_HIGH_MIN,
              $sformatf("request edge at %0.3f ns is too close to the transaction before", edge_time));
        fork
            begin
                wait (host_aim_wait);
                check($realtime <= edge_time, $sformatf("request edge reached %0.3f ns late", $realtime - edge_time));
                wait_until(edge_time);
                host_aim_fire = 1'b1;
            end
            begin
                host_aim_edge = edge_number;
                host_transfer(read, address, data, read_data, status);
            end
        join
    endtask

    task automatic wait_request(input longint count);
        realtime limit;
        limit = $realtime + 1000.0;
        wait (hold_requests > count || $realtime > limit);
        check(hold_requests > count, "RESET_REQUEST bit 4 never reached reset_ctrl");
    endtask

    // Comb reset request, a second one inside its hold, then a PLL C loss in
    // a test of its own, each checked by the comb hold monitor as well
    task automatic test_comb_hold_exact();
        int      prior [7];
        longint  count;
        longint  first;
        longint  second;
        int      rises_before;
        realtime restart;

        begin_test("comb_hold_exact");
        check(hold_armed, "comb hold monitor not armed");

        // one request
        prior = rises;
        count = hold_requests;
        host_write(RESET_REQUEST, 32'(1) << COMB);
        wait_request(count);
        first = request_cycle;
        wait_until(cycle_time(first + CROSSING_END + 20));
        check(hold_rise_cycle == first + 1 && hold_fall_cycle == first + HOLD_END + 1,
              $sformatf("hold high in t + %0d to t + %0d, expected t + 1 to t + %0d", hold_rise_cycle - first,
                        hold_fall_cycle - 1 - first, HOLD_END));
        check(crossing_rise_cycle == first + 1 && crossing_fall_cycle == first + CROSSING_END + 1,
              $sformatf("rst_dsp_comb high in t + %0d to t + %0d, expected t + 1 to t + %0d",
                        crossing_rise_cycle - first, crossing_fall_cycle - 1 - first, CROSSING_END));
        check(comb_release_cycles >= 2.0 - 0.001 && comb_release_cycles <= 3.0 + 0.001,
              $sformatf("comb domain released %0.3f comb cycles after the hold", comb_release_cycles));
        check_alone(COMB, prior, "comb reset request");
        $display("INFO    request at t = %0d: hold t + 1 to t + %0d, rst_dsp_comb t + 1 to t + %0d, comb released %0.3f clk_comb cycles after the hold",
                 first, hold_fall_cycle - 1 - first, crossing_fall_cycle - 1 - first, comb_release_cycles);

        // a second request inside the hold restarts it
        prior        = rises;
        count        = hold_requests;
        rises_before = hold_rises;
        host_write(RESET_REQUEST, 32'(1) << COMB);
        host_write(RESET_REQUEST, 32'(1) << COMB);
        wait_request(count + 1);
        first  = request_cycles[request_cycles.size() - 2];
        second = request_cycles[request_cycles.size() - 1];
        check(second - first < HOLD_END, $sformatf("second request %0d cycles after the first", second - first));
        wait_until(cycle_time(second + CROSSING_END + 20));
        check(hold_rises == rises_before + 1, $sformatf("hold rose %0d times for two requests", hold_rises - rises_before));
        check(hold_rise_cycle == first + 1 && hold_fall_cycle == second + HOLD_END + 1,
              $sformatf("hold high in t + %0d to t' + %0d, expected t + 1 to t' + %0d", hold_rise_cycle - first,
                        hold_fall_cycle - 1 - second, HOLD_END));
        check(crossing_rise_cycle == first + 1 && crossing_fall_cycle == second + CROSSING_END + 1,
              $sformatf("rst_dsp_comb high in t + %0d to t' + %0d, expected t + 1 to t' + %0d",
                        crossing_rise_cycle - first, crossing_fall_cycle - 1 - second, CROSSING_END));
        check_alone(COMB, prior, "two comb reset requests");
        $display("INFO    requests at t and t + %0d: hold to t' + %0d, rst_dsp_comb to t' + %0d",
                 second - first, hold_fall_cycle - 1 - second, crossing_fall_cycle - 1 - second);

        end_test();

        // PLL C loss, counted from the first cycle u that reads the lock
        begin_test("comb_hold_relock");
        prior = rises;
        count = relocks;
        pll_c_loss(SHORT_HOLD, restart);
        wait (relocks > count);
        wait_until(cycle_time(relock_cycle + CROSSING_END + 20));
        check(relock_cycle >= 0 && cycle_time(relock_cycle) - lock_rise_time > 0.0 &&
              cycle_time(relock_cycle) - lock_rise_time < 3.0 * DSP_PERIOD + 0.5,
              $sformatf("lock synchronizer high %0.1f ns after LOCK", cycle_time(relock_cycle) - lock_rise_time));
        check(hold_fall_cycle == relock_cycle + HOLD_END,
              $sformatf("hold high to u + %0d, expected u + %0d", hold_fall_cycle - 1 - relock_cycle, HOLD_END - 1));
        check(crossing_fall_cycle == relock_cycle + CROSSING_END,
              $sformatf("rst_dsp_comb low from u + %0d, expected u + %0d", crossing_fall_cycle - relock_cycle,
                        CROSSING_END));
        check(crossing_fall_time - lock_rise_time <= RELOCK_RELEASE,
              $sformatf("rst_dsp_comb released %0.1f ns after LOCK", crossing_fall_time - lock_rise_time));
        check(comb_release_cycles >= 2.0 - 0.001 && comb_release_cycles <= 3.0 + 0.001,
              $sformatf("comb domain released %0.3f comb cycles after the hold", comb_release_cycles));
        check_alone(COMB, prior, "PLL C lock loss");
        $display("INFO    PLL C relock: u %0.1f ns after LOCK, hold to u + %0d, rst_dsp_comb low from u + %0d, %0.1f ns after LOCK, comb released %0.3f clk_comb cycles after the hold",
                 cycle_time(relock_cycle) - lock_rise_time, hold_fall_cycle - 1 - relock_cycle,
                 crossing_fall_cycle - relock_cycle, crossing_fall_time - lock_rise_time, comb_release_cycles);
        end_test();
    endtask

    // A read of ENGINE_CONTROL whose request edge is swept across the end of
    // dsp cycle t + 80. Outside 30 ns either side the outcome is fixed.
    localparam realtime ORDER_FREE = 30.0;

    task automatic test_comb_read_release_sweep();
        logic [31:0] data;
        logic [7:0]  status;
        longint      count;
        realtime     offset;
        realtime     last_refused;
        realtime     first_served;
        bit          served;
        bit          refused;

        begin_test("comb_read_release_sweep");
        last_refused = -1.0e9;
        first_served = 1.0e9;
        for (int step = -28; step <= 28; step++) begin
            offset = 2.5 * real'(step);
            count  = hold_requests;
            host_write(RESET_REQUEST, 32'(1) << COMB);
            wait_request(count);
            timed_transfer(1'b1, ENGINE_CONTROL, '0, cycle_time(request_cycle + HOLD_END + 1) + offset, data, status);
            served  = status === VALID && data === 32'h101;
            refused = status === ERROR && data === 32'h0;
            check(served || refused, $sformatf("read %0.1f ns from the release: status %02h data %08h", offset, status, data));
            if (offset < -ORDER_FREE) check(refused, $sformatf("read served %0.1f ns before the release", -offset));
            if (offset > ORDER_FREE)  check(!refused, $sformatf("read refused %0.1f ns after the release", offset));
            if (refused && offset > last_refused) last_refused = offset;
            if (served && offset < first_served)  first_served = offset;
            $display("SWEEP   comb_read_release %0.1f %0d %s", offset, offset >= -ORDER_FREE && offset <= ORDER_FREE,
                     served ? "served" : refused ? "refused" : $sformatf("status_%02h", status));
        end
        $display("INFO    comb read at %0d MHz: refused up to %0.1f ns, served from %0.1f ns after the end of cycle t + %0d",
                 COMB_MHZ, last_refused, first_served, HOLD_END);
        end_test();
    endtask

    // Comb register writes against TRAIN_ENABLE. The limit is the end of the
    // 1024th cycle with the enable clear, and a write whose request edge
    // comes up to 50 ns before it may go either way.
    localparam int      WRITE_GATE      = 1024;
    localparam realtime WRITE_GATE_FREE = 50.0;

    task automatic test_comb_write_gate_sweep();
        logic [31:0] control;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] held [2];
        logic [31:0] mask;
        logic [15:0] address;
        logic [7:0]  status;
        longint      count;
        realtime     offset;
        realtime     last_refused [2];
        realtime     first_taken [2];
        bit          taken;
        bit          refused;
        int          index;

        begin_test("comb_write_gate_closed");
        host_read(CONTROL, control, status);
        check(status === VALID, $sformatf("read of CONTROL: status %02h", status));
        control = control & ~32'h4;
        host_read(ENGINE_CONTROL, held[0], status);
        host_read(TARGET_DELAY, held[1], status);

        // refused while TRAIN_ENABLE is set, and reads are served meanwhile
        host_write(CONTROL, control | 32'h4);
        wait_until($realtime + DSP_PERIOD * (WRITE_GATE + 100));
        host_write(ENGINE_CONTROL, held[0] ^ 32'h104);
        expect_read(ENGINE_CONTROL, VALID_FAILED, held[0], 32'hFFFF_FFFF);
        host_write(TARGET_DELAY, held[1] ^ 32'h5A_5A5A);
        expect_read(TARGET_DELAY, VALID_FAILED, held[1], 32'hFFFF_FFFF);
        expect_read(WINDOWS, VALID, 32'h0, 32'h0);
        end_test();

        begin_test("comb_write_gate_sweep");
        index = 0;
        for (int r = 0; r < 2; r++) begin
            address         = r == 0 ? ENGINE_CONTROL : TARGET_DELAY;
            mask            = r == 0 ? 32'h107 : 32'hFF_FFFF;
            last_refused[r] = -1.0e9;
            first_taken[r]  = 1.0e9;
            for (int step = -16; step <= 6; step++) begin
                offset = 5.0 * real'(step);
                value  = r == 0 ? (32'(index % 2) << 8) | 32'(index % 7 + 1) : 32'h10_0000 + 32'h111 * 32'(index);
                index++;
                host_write(CONTROL, control | 32'h4);
                count = train_clears;
                host_write(CONTROL, control);
                wait (train_clears > count);
                expect_read(address, VALID, held[r], 32'hFFFF_FFFF);
                timed_transfer(1'b0, address, value, cycle_time(train_clear_cycle + WRITE_GATE) + offset, data, status);
                host_read(address, data, status);
                taken   = status === VALID && data === (value & mask);
                refused = status === VALID_FAILED && data === held[r];
                check(taken || refused, $sformatf("%04h written %0.1f ns from the limit: status %02h data %08h",
                                                  address, offset, status, data));
                if (offset < -WRITE_GATE_FREE) check(refused, $sformatf("%04h written %0.1f ns before the limit was taken", address, -offset));
                if (offset > 0.0)              check(taken, $sformatf("%04h written %0.1f ns after the limit was refused", address, offset));
                if (refused && offset > last_refused[r]) last_refused[r] = offset;
                if (taken && offset < first_taken[r])    first_taken[r] = offset;
                if (taken) held[r] = data;
                $display("SWEEP   comb_write_gate_%04h %0.1f %0d %s", address, offset,
                         offset >= -WRITE_GATE_FREE && offset <= 0.0, taken ? "taken" : refused ? "refused" :
                         $sformatf("status_%02h", status));
            end
            $display("INFO    %04h at %0d MHz: refused up to %0.1f ns, taken from %0.1f ns after the end of cycle %0d",
                     address, COMB_MHZ, last_refused[r], first_taken[r], WRITE_GATE);
        end
        end_test();
    endtask

    // ------------------------------------------------------------------------
    // Comb reset against the training windows
    // ------------------------------------------------------------------------
    // Each reset is placed in a chosen dsp cycle t and judged by the frames
    // m_0 and m_1 that it takes on the frame counter. Windows w - 1 and w are
    // judged against both this reset and the one before it, and either reset
    // can take a window's apply away.
    localparam int SETTLED = 36;

    longint      request_latency = -1;
    longint      sweep_enter     = -1000000;
    longint      sweep_leave     = -1000000;
    longint      sweep_read      = -1;
    logic [31:0] sweep_epoch;
    logic [31:0] sweep_windows;
    logic [31:0] sweep_lanes [2 * TRAINED_LANES];
    int          sweep_either    = 0;
    int          sweep_landed    = 0;

    task automatic comb_reset_in_cycle(input longint target);
        logic [31:0] unused_data;
        logic [7:0]  unused_status;
        longint      count;
        longint      fired;

        count = hold_requests;
        fired = target - (request_latency < 0 ? 40 : request_latency);
        timed_transfer(1'b0, RESET_REQUEST, 32'(1) << COMB, cycle_time(fired) + DSP_PERIOD / 2.0, unused_data,
                       unused_status);
        wait_request(count);
        if (request_latency < 0) begin
            request_latency = request_cycle - fired;
            $display("INFO    RESET_REQUEST reaches reset_ctrl %0d dsp cycles after the cycle of SCK edge 14",
                     request_latency);
        end else begin
            check(request_cycle == target, $sformatf("request in cycle %0d, aimed at %0d", request_cycle, target));
        end
    endtask

    function automatic int window_outcome(input longint window, input longint enter, input longint leave);
        longint start;
        longint target;
        start  = window * WINDOW;
        target = target_frame(window);
        if (leave <= start || enter >= target + 4) return 1;
        if ((enter > start + 4 ? enter : start + 4) <= (leave < target + 1 ? leave : target + 1)) return 0;
        return -1;
    endfunction

    function automatic int both_outcomes(input int first, input int second);
        if (first == 0 || second == 0) return 0;
        if (first == 1 && second == 1) return 1;
        return -1;
    endfunction

    task automatic read_training_state();
        logic [7:0] status;
        host_read(EPOCH, sweep_epoch, status);
        check(status === VALID, $sformatf("read of EPOCH: status %02h", status));
        host_read(WINDOWS, sweep_windows, status);
        check(status === VALID, $sformatf("read of WINDOWS: status %02h", status));
        for (int i = 0; i < 2 * TRAINED_LANES; i++) begin
            host_read(LANE_STATE + 16'(trained_channel(i)), sweep_lanes[i], status);
            check(status === VALID, $sformatf("read of LANE_STATE %0d: status %02h", trained_channel(i), status));
        end
    endtask

    // One reset in the cycle at a timeline position, judged at window w
    task automatic window_reset(input string sweep, input longint window, input longint position, input longint offset);
        logic [31:0] epoch;
        logic [31:0] lanes [2 * TRAINED_LANES];
        longint      enter;
        longint      leave;
        longint      last;
        int          expected [2];
        bit          landed [2];
        int          stray;
        int          flips;
        int          first;
        string       line;

        epoch = sweep_epoch;
        lanes = sweep_lanes;
        check(cycle_time(position_cycle(position)) > $realtime + 1000.0,
              $sformatf("%s %0d: the reset cycle is too close", sweep, offset));
        comb_reset_in_cycle(position_cycle(position));
        wait (crossing_fall_cycle > request_cycle);
        enter = frame_enter;
        leave = frame_leave;

        wait_until(cycle_time(position_cycle(32 * (target_frame(window) + SETTLED))));
        read_training_state();
        last = target_frame(window) + 16;
        check(rx_frame.size() > 0 && rx_frame[rx_frame.size() - 1] >= last,
              $sformatf("link frame %0d not received", last));

        // link epoch changes since the last read, at F of w - 1 or w only
        landed = '{1'b0, 1'b0};
        stray  = 0;
        first  = frame_index(sweep_read);
        for (int i = first + 1; first >= 0 && i < rx_frame.size() && rx_frame[i] <= last; i++) begin
            if (rx_epoch[i] === rx_epoch[i - 1]) continue;
            if (rx_frame[i] == target_frame(window - 1))  landed[0] = 1'b1;
            else if (rx_frame[i] == target_frame(window)) landed[1] = 1'b1;
            else stray++;
        end
        check(first >= 0 && stray == 0, $sformatf("%s %0d: %0d epoch changes off the apply frames", sweep, offset, stray));

        for (int k = 0; k < 2; k++) begin
            expected[k] = both_outcomes(window_outcome(window - 1 + k, enter, leave),
                                        window_outcome(window - 1 + k, sweep_enter, sweep_leave));
            if (expected[k] >= 0)
                check(landed[k] == expected[k][0],
                      $sformatf("%s %0d: window %0d %s, m_0 = S + %0d, m_1 = S + %0d", sweep, offset, window - 1 + k,
                                landed[k] ? "applied" : "gave no apply", enter - (window - 1 + k) * WINDOW,
                                leave - (window - 1 + k) * WINDOW));
            else
                sweep_either++;
        end
        sweep_landed += landed[0] + landed[1];

        // registers follow the link
        check(sweep_epoch[7:0] == epoch[7:0] + 8'(landed[0] + landed[1]) &&
              sweep_epoch[31:16] == epoch[31:16] + 16'(landed[0] + landed[1]),
              $sformatf("%s %0d: EPOCH %08h after %08h with %0d applies", sweep, offset, sweep_epoch, epoch,
                        landed[0] + landed[1]));
        for (int i = 0; i < 2 * TRAINED_LANES; i++) begin
            flips = 0;
            for (int k = 0; k < 2; k++)
                if (landed[k] && trained_channel(i) % 3 == int'((window - 1 + k) % 3)) flips++;
            if (flips == 0)
                check(sweep_lanes[i] === lanes[i], $sformatf("%s %0d: LANE_STATE %0d %08h, %08h before without an apply",
                                                             sweep, offset, trained_channel(i), sweep_lanes[i], lanes[i]));
            else
                check(sweep_lanes[i][25] !== lanes[i][25] && sweep_lanes[i][24] === 1'b0,
                      $sformatf("%s %0d: LANE_STATE %0d %08h, %08h before an apply", sweep, offset,
                                trained_channel(i), sweep_lanes[i], lanes[i]));
        end
        check(sweep_windows[15:0] == (sweep == "start" ? 16'(landed[1]) : 16'd0),
              $sformatf("%s %0d: WINDOWS %08h with window %0d %s", sweep, offset, sweep_windows, window,
                        landed[1] ? "applied" : "not applied"));

        line = $sformatf("SWEEP   comb_reset_window_%s %0d 0 m0 %0d m1 %0d expected %0d %0d applied %0d %0d epoch %08h windows %08h lanes",
                         sweep, offset, enter - window * WINDOW, leave - window * WINDOW, expected[0], expected[1],
                         landed[0], landed[1], sweep_epoch, sweep_windows);
        foreach (sweep_lanes[i]) line = {line, $sformatf(" %08h", sweep_lanes[i])};
        $display("%s", line);

        sweep_enter = enter;
        sweep_leave = leave;
        sweep_read  = last;
    endtask

    // Offsets in dsp cycles from sample 32 S of a window start, and from
    // sample 32 F of an apply frame. The table fixes the outcome for
    // t <= 32 S - 58 and t >= 32 S + 39 at a start, and for t <= 32 F + 62
    // and t >= 32 F + 127 at an apply frame, so the steps are 4 cycles
    // inside and around those ranges.
    task automatic test_comb_reset_window_sweep();
        longint window;
        longint offset;

        begin_test("comb_reset_window_sweep");
        check(P == 8, $sformatf("the sweep offsets are set for P = 8, not %0d", P));

        // calibration, then a clean window before the first offset
        window = (longint'(dut.tl_frame) + 16) / WINDOW + 2;
        comb_reset_in_cycle(position_cycle(32 * (window * WINDOW + LEAD)));
        window += 3;
        wait_until(cycle_time(position_cycle(32 * (target_frame(window - 2) + SETTLED))));
        read_training_state();
        sweep_read = target_frame(window - 2) + 16;
        sweep_enter = frame_enter;
        sweep_leave = frame_leave;

        for (offset = -72; offset <= 52; offset += 4) begin
            window_reset("start", window, 32 * window * WINDOW + offset, offset);
            window += 2;
        end
        for (offset = -16; offset <= 148; offset += (offset < 56 ? 8 : 4)) begin
            window_reset("apply", window, 32 * target_frame(window) + offset, offset);
            window += 2;
        end
        $display("INFO    comb reset sweep at %0d MHz: %0d windows applied, %0d outcomes left open by the table",
                 COMB_MHZ, sweep_landed, sweep_either);
        end_test();
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    // The tests run in a chain of processes, each starting when the one before
    // sets sequence_step. Verilator 5.046 splits a long initial process and
    // then loses the sync variable of a fork in it, so every process must
    // stay short.
    int sequence_step = 0;

    initial begin
        realtime limit;

        // host domain first, while the ADC clocks still qualify
        test_host_powerup();
        test_host_ignored_write();
        test_host_ignored_read();
        test_host_late_cs();

        // alignment once both ADC clocks are qualified
        limit = $realtime + 1.2e6;
        wait (dut.adc_lost === 2'b00 || $realtime > limit);
        if (dut.adc_lost !== 2'b00) begin
            fail("ADC clocks not qualified within 1.2 ms");
            finish_run();
        end
        begin_test("alignment");
        host_write(COMB_PERIOD, P);
        host_write(CONTROL, 32'hB);
        strobe_first = sample_now() + 400;
        wait_until(nominal_time(strobe_first + 300));
        expect_read(STATUS, VALID, 32'h187, 32'h1C7);
        expect_read(PARAM, VALID, (32'(P) << 8) | 32'(L), 32'hFFF);
        timeline_check = 1'b1;
        link_check     = 1'b1;
        end_test();

        wait_until(nominal_time(strobe_first + 600));
        test_link("link_reset_alone", -1);
        test_link("link_first_cycle_word0", 0);
        test_link("link_first_cycle_word1", 1);
        sequence_step = 1;
    end

    initial begin
        wait (sequence_step == 1);
        test_comb();
        sequence_step = 11;
    end

    initial begin
        wait (sequence_step == 11);
        test_comb_hold_exact();
        sequence_step = 12;
    end

    initial begin
        wait (sequence_step == 12);
        test_comb_read_release_sweep();
        sequence_step = 2;
    end

    initial begin
        wait (sequence_step == 2);
        test_sram();

        // the comb plays again from the next comb-period boundary
        begin_test("sram_reset_comb_restart");
        expect_read(STATUS, VALID, 32'h0, 32'h080);
        wait_until(nominal_time(strobe_first + 32 * (frame_now() / WINDOW + 1) * WINDOW + 300));
        expect_read(STATUS, VALID, 32'h080, 32'h080);
        end_test();
        sequence_step = 3;
    end

    initial begin
        wait (sequence_step == 3);
        test_pll_c_alone();
        test_pll_c_mid_access("pll_c_loss_mid_write", 1'b0);
        test_pll_c_mid_access("pll_c_loss_mid_read", 1'b1);
        test_pll_c_aimed();
        sequence_step = 4;
    end

    initial begin
        longint next;

        wait (sequence_step == 4);
        test_adc(0, strobe_after(sample_now() + 600));
        next = strobe_after(sample_now() + 600);
        test_adc(1, next);

        // the qualification time lies midway between strobes
        test_adc_clock_loss(next + 2400, next + 13 * STROBE_PERIOD);
        sequence_step = 5;
    end

    initial begin
        wait (sequence_step == 5);
        test_pll_c_lock_bits();
        training_setup();
        test_training_reset("training_comb_reset", 1'b0);
        test_training_reset("training_pll_c_loss", 1'b1);
        sequence_step = 51;
    end

    initial begin
        wait (sequence_step == 51);
        test_comb_reset_window_sweep();
        sequence_step = 6;
    end

    initial begin
        wait (sequence_step == 6);
        test_backlog_overflow();
        sequence_step = 61;
    end

    initial begin
        wait (sequence_step == 61);
        test_comb_write_gate_sweep();

        begin_test("link_frames");
        check(rx_start.size() > 4000, $sformatf("%0d aligned frames received", rx_start.size()));
        $display("INFO    %0d aligned frames, %0d events of frames cut by link resets", rx_start.size(), cut_events);
        end_test();

        // last, because the dsp reset restarts the timeline
        test_lane_state_after_relock();
        finish_run();
    end

    task automatic finish_run();
        results.push_back($sformatf("%s between_tests", stray_errors == 0 ? "PASS   " : "FAIL   "));
        results.push_back($sformatf("%s capture_probes", adc0_probe.errors + adc1_probe.errors == 0 ? "PASS   " : "FAIL   "));
        results.push_back($sformatf("%s comb_hold_cycles", hold_errors == 0 && hold_armed ? "PASS   " : "FAIL   "));
        results.push_back($sformatf("%s comb_relock_cycles", relock_errors == 0 && hold_armed ? "PASS   " : "FAIL   "));
        $display("INFO    %0d checks", checks);
        $display("RESULTS");
        foreach (results[i]) $display("%s", results[i]);
        $display("INFO    comb hold checked in %0d dsp cycles, %0d errors after requests, %0d after relocks",
                 hold_checked, hold_errors, relock_errors);
        if (errors != 0 || adc0_probe.errors != 0 || adc1_probe.errors != 0 || hold_errors != 0 || relock_errors != 0 ||
            !hold_armed) begin
            $display("FAIL    tb_resets with %0d errors", errors + adc0_probe.errors + adc1_probe.errors + hold_errors +
                     relock_errors);
            $fatal(1, "tb_resets failed");
        end
        $display("PASS    tb_resets");
        $finish;
    endtask

    // time limit
    initial begin
        #(TIME_LIMIT);
        fail($sformatf("time limit of %0.2f ms reached", TIME_LIMIT / 1.0e6));
        results.push_back("FAIL    time_limit");
        finish_run();
    end

endmodule
