// ============================================================================
// tb_host.sv   host port, dsp and comb register testbench
// ============================================================================

`timescale 1ns/1ps

module tb_host;

    parameter real SCK_HALF = 10.0;
    parameter real CS_HIGH  = 200.0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic clk_dsp  = 1'b0;
    logic clk_comb = 1'b0;
    logic arst_dsp  = 1'b0;
    logic arst_comb = 1'b0;
    logic arst_host = 1'b0;
    logic rst_dsp;
    logic rst_comb;

    always #5      clk_dsp  = ~clk_dsp;
    always #5.5555 clk_comb = ~clk_comb;

    reset_sync u_dsp_reset  (.clk(clk_dsp),  .arst(arst_dsp),  .rst(rst_dsp));
    reset_sync u_comb_reset (.clk(clk_comb), .arst(arst_comb), .rst(rst_comb));

    // ========================================================================
    // Host, board and FPGA pins
    // ========================================================================
    // host side
    logic       qspi_sck  = 1'b0;
    logic       qspi_cs_n;
    logic [3:0] host_drive = 4'd0;
    logic       host_drive_en = 1'b0;
    wire  [3:0] host_pin;
    wire  [3:0] device_at_host;

    // FPGA side
    logic       sck_pin = 1'b0;
    logic       cs_n_pin;
    wire  [3:0] host_at_fpga;
    wire  [3:0] device_pin;
    wire  [3:0] qspi_io;
    logic [3:0] qspi_io_out;
    logic       qspi_io_oe;

    // board figures
    localparam realtime TRACE_MIN    = 0.2;
    localparam realtime TRACE_MAX    = 0.8;
    localparam realtime HOST_OUT_MIN = 0.5;
    localparam realtime HOST_OUT_MAX = 4.0;
    localparam realtime HOST_SETUP   = 2.0;
    localparam realtime HOST_HOLD    = 1.0;

    // pin times of the grade
    int      grade;
    realtime t_v, t_ho, t_en;
    realtime sck_trace;

    always @(qspi_sck)  sck_pin  <= #(sck_trace) qspi_sck;
    always @(qspi_cs_n) cs_n_pin <= #(sck_trace) qspi_cs_n;

    pin_path u_host_out  (.data(host_drive),  .enable(host_drive_en), .pin(host_pin));
    pin_path u_trace_out (.data(host_pin),    .enable(1'b1),          .pin(host_at_fpga));
    pin_path u_device    (.data(qspi_io_out), .enable(qspi_io_oe),    .pin(device_pin));
    pin_path u_trace_in  (.data(device_pin),  .enable(1'b1),          .pin(device_at_host));

    assign qspi_io = host_at_fpga;
    assign qspi_io = device_pin;

    function automatic logic overlap(input logic [3:0] a, input logic [3:0] b);
        for (int i = 0; i < 4; i++) if (a[i] !== 1'bz && b[i] !== 1'bz) return 1'b1;
        return 1'b0;
    endfunction

    int contention = 0;

    always @(host_pin or device_at_host) if (overlap(host_pin, device_at_host)) contention++;
    always @(host_at_fpga or device_pin) if (overlap(host_at_fpga, device_pin))   contention++;

    task automatic set_corner();
        string trace;
        if (!$value$plusargs("grade=%d", grade) || !$value$plusargs("sck_trace=%s", trace)
            || (grade != 8 && grade != 7) || (trace != "short" && trace != "long")) begin
            $display("FAIL tb_host: needs +grade=8|7 and +sck_trace=short|long");
            $finish;
        end
        t_v       = grade == 8 ? 9.558 : 10.248;
        t_ho      = grade == 8 ? 5.569 : 5.938;
        t_en      = grade == 8 ? 9.907 : 10.598;
        sck_trace = trace == "short" ? TRACE_MIN : TRACE_MAX;

        u_host_out.data_early   = HOST_OUT_MIN;
        u_host_out.data_late    = HOST_OUT_MAX;
        u_host_out.enable_early = HOST_OUT_MIN;
        u_host_out.enable_late  = HOST_OUT_MAX;
        u_trace_out.data_early  = TRACE_MIN;
        u_trace_out.data_late   = TRACE_MAX;
        u_device.data_early     = t_ho;
        u_device.data_late      = t_v;
        // No least enable delay is specified, so the pins may turn at the edge.
        u_device.enable_early   = 0.0;
        u_device.enable_late    = t_en;
        u_trace_in.data_early   = TRACE_MIN;
        u_trace_in.data_late    = TRACE_MAX;
    endtask

    // ========================================================================
    // Device under test
    // ========================================================================
    logic        req_dsp, req_comb, req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        done_dsp, done_comb, error_dsp, error_comb;
    logic [31:0] answer_dsp, answer_comb;

    qspi_slave u_qspi (
        .arst_host   (arst_host),
        .qspi_sck    (sck_pin),
        .qspi_cs_n   (cs_n_pin),
        .qspi_io_in  (qspi_io),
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
        .error_comb  (error_comb),
        .req_sram    (),
        .done_sram   (1'b0),
        .answer_sram (32'd0),
        .error_sram  (1'b1)
    );

    logic         rb_wr, rb_rd;
    logic [15:0]  rb_addr;
    logic [31:0]  rb_wdata;
    logic [31:0]  unit_rdata;
    logic         unit_ack;
    logic [9:0]   event_set = '0;
    logic [1:0]   bin_flip;
    logic         sat_clear0, sat_clear1;
    logic [4:0]   reset_request;
    logic         fe_spi_sck, fe_spi_mosi;
    logic [2:0]   fe_spi_cs_n;
    logic [3:0]   fe_ctrl, comb_period;
    logic [118:0] delay_steps;
    logic [16:0]  delay_load;
    logic [2:0]   strobe_phase;
    logic [5:0]   strobe_edge_set = '0;
    logic         align_enable, comb_run, train_enable, untrained_invalid, irq_enable;
    logic         host_irq;

    host_regs #(.LANES(24), .VERSION(1)) u_host_regs (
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
        .rb_rdata_in       (unit_rdata),
        .rb_ack_in         (unit_ack),
        .align_enable      (align_enable),
        .comb_run          (comb_run),
        .train_enable      (train_enable),
        .untrained_invalid (untrained_invalid),
        .irq_enable        (irq_enable),
        .active_period     (4'd13),
        .status            (9'h1A5),
        .pll_c_locked      (1'b1),
        .frame_count       (32'h0001_2345),
        .comb_period       (comb_period),
        .bin_flip          (bin_flip),
        .bin_flip_pending  (2'b10),
        .event_set         (event_set),
        .sat_count0        (32'h0000_0011),
        .sat_count1        (32'h0000_0022),
        .sat_clear0        (sat_clear0),
        .sat_clear1        (sat_clear1),
        .epoch_status      (32'h0003_0007),
        .apply_errors      (32'h0001_0002),
        .strobes           (32'h0000_0040),
        .adc0_clock        (32'd12500),
        .adc1_clock        (32'd12501),
        .reset_request     (reset_request),
        .fe_spi_sck        (fe_spi_sck),
        .fe_spi_mosi       (fe_spi_mosi),
        .fe_spi_cs_n       (fe_spi_cs_n),
        .fe_spi_miso       (1'b1),
        .fe_ctrl           (fe_ctrl),
        .pps_frame         (32'h0000_BEEF),
        .link_late         (16'd3),
        .delay_steps       (delay_steps),
        .delay_load        (delay_load),
        .strobe_phase      (strobe_phase),
        .strobe_edge_set   (strobe_edge_set),
        .host_irq          (host_irq)
    );

    // a slow unit at 0100h to 011Fh answering in four cycles
    logic [31:0] unit_table [32];
    logic [3:0]  unit_delay;
    logic        unit_read;
    logic [4:0]  unit_index;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            unit_delay <= '0;
            unit_ack   <= 1'b0;
            unit_rdata <= '0;
            unit_read  <= 1'b0;
            unit_index <= '0;
            for (int i = 0; i < 32; i++) unit_table[i] <= 32'(i);
        end else begin
            unit_ack   <= 1'b0;
            unit_rdata <= '0;
            if ((rb_wr || rb_rd) && rb_addr[15:5] == 11'h008) begin
                unit_delay <= 4'd3;
                unit_read  <= rb_rd;
                unit_index <= rb_addr[4:0];
                if (rb_wr) unit_table[rb_addr[4:0]] <= rb_wdata;
            end else if (unit_delay != 0) begin
                unit_delay <= unit_delay - 1'b1;
                if (unit_delay == 4'd1) begin
                    unit_ack   <= 1'b1;
                    unit_rdata <= unit_read ? unit_table[unit_index] : 32'd0;
                end
            end
        end
    end

    logic         cb_wr, cb_rd;
    logic [15:0]  cb_addr;
    logic [31:0]  cb_wdata;
    logic [2:0]   loop_gain_shift;
    logic         phase_loop_enable;
    logic [23:0]  target_delay;
    logic [55:0]  tone_offset;
    logic [71:0]  fit_weight, center_weight;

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
        .cb_wr             (cb_wr),
        .cb_rd             (cb_rd),
        .cb_addr           (cb_addr),
        .cb_wdata          (cb_wdata),
        .cb_rdata_in       (32'd0),
        .cb_ack_in         (1'b0),
        .loop_gain_shift   (loop_gain_shift),
        .phase_loop_enable (phase_loop_enable),
        .target_delay      (target_delay),
        .tone_offset       (tone_offset),
        .fit_weight        (fit_weight),
        .center_weight     (center_weight),
        .windows           (32'h0002_0031)
    );

    // pulse counters
    int flips = 0, clears = 0, resets = 0, loads = 0;

    always @(posedge clk_dsp) begin
        if (bin_flip != 0)      flips++;
        if (sat_clear0)         clears++;
        if (reset_request != 0) resets++;
        if (delay_load != 0)    loads++;
    end

    // an event forced into the cycle of the clearing write
    logic collide = 1'b0;

    // The own registers act on a registered decode of the bus, so the event
    // is raised in the cycle of the registered clear.
    always @(negedge clk_dsp) event_set[5] <= collide && u_host_regs.write_event;

    // answer time in SCK cycles after the read request, worst case per domain
    int answer_wait [2] = '{0, 0};
    int answer_seen = 0;

    always @(posedge sck_pin) begin
        if (u_qspi.command == 8'h0B && u_qspi.count >= 6 && u_qspi.count <= 21
            && u_qspi.answered && !answer_seen && !u_qspi.answer_error) begin
            answer_seen = 1;
            if (u_qspi.count - 5 > answer_wait[u_qspi.req_addr[12]])
                answer_wait[u_qspi.req_addr[12]] = u_qspi.count - 5;
        end
        if (u_qspi.count < 6) answer_seen = 0;
    end

    // ========================================================================
    // Drive window at the FPGA pins
    // ========================================================================
    int errors = 0;

    // Delays are rounded to the 1 ps precision, so the limits allow 1 ps.
    localparam realtime SLACK = 0.001;

    logic       window_armed = 1'b0;
    logic       port_ready   = 1'b0;
    int         pin_edge     = 0;
    logic [7:0] pin_command  = '0;
    realtime    enable_edge  = -1.0;
    realtime    end_of_read  = -1.0;
    realtime    driven_at    = -1.0;
    logic [3:0] first_value;
    logic [3:0] device_pin_was = 4'bzzzz;
    int         drive_faults = 0;

    task automatic drive_fault(input string what);
        errors++;
        drive_faults++;
        if (drive_faults <= 10) $display("FAIL drive window at %.3f ns: %s", $realtime, what);
    endtask

    // The window is checked from the first host reset, which ends the
    // power-up state of the pins.
    always @(posedge arst_host) begin
        window_armed = 1'b1;
        port_ready   = 1'b0;
        if (end_of_read < 0) end_of_read = $realtime;
    end

    always @(negedge cs_n_pin) if (window_armed) begin
        if (device_pin !== 4'bzzzz) drive_fault("driven when CS_N falls");
        pin_edge    = 0;
        port_ready  = !arst_host;
        enable_edge = -1.0;
        end_of_read = -1.0;
        driven_at   = -1.0;
    end

    always @(posedge cs_n_pin) if (end_of_read < 0) end_of_read = $realtime;

    always @(posedge sck_pin) if (cs_n_pin === 1'b0) begin
        pin_edge++;
        if (pin_edge <= 2) pin_command = {pin_command[3:0], qspi_io};
        if (pin_edge == 23 && window_armed && port_ready && pin_command == 8'h0B) begin
            if (driven_at < 0 || driven_at > enable_edge + t_en + SLACK)
                drive_fault("not driven t_EN after the falling edge after edge 21");
            else if (first_value !== 4'h0)
                drive_fault($sformatf("drives %h ahead of the first nibble", first_value));
        end
    end

    always @(negedge sck_pin) if (cs_n_pin === 1'b0) begin
        if (pin_edge == 21) enable_edge = $realtime;
        if (pin_edge == 32 && end_of_read < 0) end_of_read = $realtime;
    end

    always @(device_pin) begin
        if (window_armed) begin
            if (device_pin_was === 4'bzzzz && !(cs_n_pin === 1'b0 && port_ready
                && pin_command == 8'h0B && enable_edge >= 0 && end_of_read < 0))
                drive_fault($sformatf("driven after edge %0d of command %h", pin_edge, pin_command));
            if (device_pin === 4'bzzzz && end_of_read < 0)
                drive_fault($sformatf("released after edge %0d, before the end of the read", pin_edge));
            if (device_pin === 4'bzzzz && end_of_read >= 0 && $realtime > end_of_read + t_en + SLACK)
                drive_fault($sformatf("released %.3f ns after the end of the read",
                                      $realtime - end_of_read));
            if (!$isunknown(device_pin) && driven_at < 0) begin
                driven_at   = $realtime;
                first_value = device_pin;
            end
        end
        device_pin_was = device_pin;
    end

    // ========================================================================
    // Read sampling at the host
    // ========================================================================
    realtime host_changed  = 0.0;
    realtime sampled_at    = 0.0;
    logic    hold_open     = 1'b0;
    int      sample_edge   = 0;
    int      samples       = 0;
    int      timing_faults = 0;
    realtime setup_least   = 1.0e9;
    realtime hold_least    = 1.0e9;

    task automatic timing_fault(input string what);
        errors++;
        timing_faults++;
        if (timing_faults <= 10)
            $display("FAIL read timing at edge %0d, %.3f ns: %s", sample_edge, $realtime, what);
    endtask

    always @(device_at_host) begin
        realtime hold;
        if (hold_open) begin
            hold_open = 1'b0;
            hold = $realtime - sampled_at - HOST_HOLD;
            if (hold < hold_least) hold_least = hold;
            if (hold < 0) timing_fault($sformatf("hold %.3f ns", hold));
        end
        host_changed = $realtime;
    end

    // ========================================================================
    // QSPI host model
    // ========================================================================
    int transactions = 0;

    task automatic sck_cycle(input logic [3:0] nibble, input logic drive);
        host_drive    = nibble;
        host_drive_en = drive;
        #(SCK_HALF) qspi_sck = 1'b1;
        #(SCK_HALF) qspi_sck = 1'b0;
    endtask

    task automatic sample_cycle(input int edge_number, output logic [3:0] seen);
        realtime setup;
        host_drive_en = 1'b0;
        #(SCK_HALF) qspi_sck = 1'b1;
        seen        = device_at_host;
        sample_edge = edge_number;
        sampled_at  = $realtime;
        hold_open   = 1'b1;
        samples++;
        setup = $realtime - host_changed - HOST_SETUP;
        if (setup < setup_least) setup_least = setup;
        if ($isunknown(seen)) timing_fault($sformatf("sampled %b", seen));
        else if (setup < 0)   timing_fault($sformatf("setup %.3f ns", setup));
        #(SCK_HALF) qspi_sck = 1'b0;
    endtask

    task automatic begin_transaction(input logic [7:0] command, input logic [15:0] addr);
        qspi_cs_n = 1'b0;
        transactions++;
        sck_cycle(command[7:4], 1'b1);
        sck_cycle(command[3:0], 1'b1);
        for (int n = 3; n >= 0; n--) sck_cycle(addr[4*n +: 4], 1'b1);
    endtask

    task automatic end_transaction();
        host_drive_en = 1'b0;
        #(SCK_HALF) qspi_cs_n = 1'b1;
        #(CS_HIGH);
    endtask

    task automatic qspi_write(input logic [15:0] addr, input logic [31:0] data);
        begin_transaction(8'h02, addr);
        for (int n = 7; n >= 0; n--) sck_cycle(data[4*n +: 4], 1'b1);
        end_transaction();
    endtask

    task automatic qspi_read(input logic [15:0] addr, output logic [31:0] data,
                             output logic [7:0] status);
        logic [3:0] seen;
        begin_transaction(8'h0B, addr);
        for (int n = 0; n < 16; n++) sck_cycle(4'd0, 1'b0);
        for (int n = 7; n >= 0; n--) begin
            sample_cycle(30 - n, seen);
            data[4*n +: 4] = seen;
        end
        for (int n = 1; n >= 0; n--) begin
            sample_cycle(32 - n, seen);
            status[4*n +: 4] = seen;
        end
        end_transaction();
    endtask

    task automatic expect_read(input string name, input logic [15:0] addr,
                               input logic [31:0] data, input logic [7:0] status);
        logic [31:0] got;
        logic [7:0]  got_status;
        qspi_read(addr, got, got_status);
        if (got !== data || got_status !== status) begin
            $display("FAIL %s: read %04h gave %08h status %02h, expected %08h status %02h",
                     name, addr, got, got_status, data, status);
            errors++;
        end
    endtask

    task automatic check(input string name, input logic condition);
        if (!condition) begin
            $display("FAIL %s", name);
            errors++;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    localparam logic [7:0] OK      = 8'hA1;
    localparam logic [7:0] ERROR   = 8'hA2;
    localparam logic [7:0] OK_WF   = 8'hA5;
    localparam logic [7:0] ERR_WF  = 8'hA6;

    initial begin
        logic [31:0] data;
        logic [7:0]  status;
        int          outcome_ok;
        int          outcome_error;

        set_corner();

        // power-up: first transaction 5 ns after the host reset ends
        // CS_N rises with the pull-up, which resets the transaction logic
        #0.5 qspi_cs_n = 1'b1;
        #1 {arst_dsp, arst_comb, arst_host} = 3'b111;
        #100 arst_dsp = 1'b0;
        arst_comb = 1'b0;
        #100 arst_host = 1'b0;
        #5 expect_read("power-up first read", 16'h0000, 32'h4A50_4642, OK);

        // readback
        expect_read("CONTROL reset",   16'h0002, 32'h0000_0008, OK);
        qspi_write(16'h0002, 32'h0000_0017);
        expect_read("CONTROL",         16'h0002, 32'h0000_0017, OK);
        check("CONTROL outputs", {irq_enable, untrained_invalid, train_enable, comb_run,
                                  align_enable} == 5'b10111);
        expect_read("PARAM",           16'h0001, 32'h0001_0D18, OK);
        expect_read("STATUS",          16'h0003, 32'h0000_03A5, OK);
        expect_read("FRAME_COUNT",     16'h0004, 32'h0001_2345, OK);
        expect_read("COMB_PERIOD",     16'h0005, 32'h0000_000D, OK);
        qspi_write(16'h0005, 32'h0000_0009);
        expect_read("COMB_PERIOD set", 16'h0005, 32'h0000_0009, OK);
        qspi_write(16'h0005, 32'h0000_0007);
        expect_read("COMB_PERIOD out of range", 16'h0005, 32'h0000_0009, OK);
        expect_read("FE_SPI reset",    16'h0010, 32'h0000_011C, OK);
        qspi_write(16'h0010, 32'h0000_0003);
        expect_read("FE_SPI",          16'h0010, 32'h0000_0103, OK);
        qspi_write(16'h0011, 32'h0000_000A);
        expect_read("FE_CTRL",         16'h0011, 32'h0000_000A, OK);
        expect_read("PPS_TAG",         16'h0012, 32'h0000_BEEF, OK);
        expect_read("LINK_LATE",       16'h0013, 32'h0000_0003, OK);
        qspi_write(16'h0030, 32'h0000_0055);
        expect_read("DELAY dsp strobe", 16'h0030, 32'h0000_0055, OK);
        check("DELAY output", delay_steps[7*16 +: 7] == 7'h55 && loads == 1);

        // strobe phase and edge read-back
        check("PHASE reset", strobe_phase == 3'b000);
        qspi_write(16'h0030, 32'h0000_0155);
        qspi_write(16'h002F, 32'h0000_0107);
        qspi_write(16'h0021, 32'h0000_0155);
        expect_read("DELAY dsp strobe falling", 16'h0030, 32'h0000_0155, OK);
        expect_read("DELAY ADC1 strobe falling", 16'h002F, 32'h0000_0107, OK);
        expect_read("DELAY pair has no PHASE", 16'h0021, 32'h0000_0055, OK);
        check("PHASE outputs", strobe_phase == 3'b110 && delay_steps[7*16 +: 7] == 7'h55);
        qspi_write(16'h002F, 32'h0000_0007);
        check("PHASE cleared by a write alone", strobe_phase == 3'b100);
        expect_read("STROBE_EDGES reset", 16'h0014, 32'h0000_0000, OK);
        @(posedge clk_dsp) strobe_edge_set <= 6'b100001;
        @(posedge clk_dsp) strobe_edge_set <= 6'b000000;
        @(posedge clk_dsp) strobe_edge_set <= 6'b000100;
        @(posedge clk_dsp) strobe_edge_set <= 6'b000000;
        expect_read("STROBE_EDGES", 16'h0014, 32'h0000_0025, OK);
        qspi_write(16'h0014, 32'h0000_0000);
        expect_read("STROBE_EDGES cleared", 16'h0014, 32'h0000_0000, OK);
        qspi_write(16'h0105, 32'hCAFE_F00D);
        expect_read("slow unit",       16'h0105, 32'hCAFE_F00D, OK);
        expect_read("slow unit other", 16'h0106, 32'h0000_0006, OK);

        expect_read("ENGINE_CONTROL reset", 16'h1000, 32'h0000_0101, OK);
        qspi_write(16'h1001, 32'h0012_3456);
        expect_read("TARGET_DELAY",    16'h1001, 32'h0012_3456, OK);
        qspi_write(16'h1006, 32'h0000_3E0C);
        expect_read("TONE_OFFSET 2",   16'h1006, 32'hFFFF_FE0C, OK);
        qspi_write(16'h100B, 32'h0003_FFFF);
        expect_read("FIT_WEIGHT 3",    16'h100B, 32'hFFFF_FFFF, OK);
        qspi_write(16'h100C, 32'h0000_1234);
        expect_read("CENTER_WEIGHT 0", 16'h100C, 32'h0000_1234, OK);
        expect_read("WINDOWS",         16'h1010, 32'h0002_0031, OK);
        check("comb outputs", target_delay == 24'h123456 && tone_offset[28 +: 14] == 14'h3E0C
                              && loop_gain_shift == 3'd1 && phase_loop_enable);

        // unowned addresses
        expect_read("unowned dsp",     16'h0050, 32'd0, ERROR);
        expect_read("unowned comb",    16'h1011, 32'd0, ERROR);
        expect_read("outside map",     16'h2000, 32'd0, ERROR);
        qspi_write(16'h0050, 32'h1);
        expect_read("write to unowned", 16'h0000, 32'h4A50_4642, OK_WF);
        expect_read("sticky cleared",   16'h0000, 32'h4A50_4642, OK);

        // pulses and events
        qspi_write(16'h0006, 32'h3);
        qspi_write(16'h0008, 32'h0);
        qspi_write(16'h000F, 32'h8);
        expect_read("BIN_FLIP pending", 16'h0006, 32'h2, OK);
        check("pulses", flips == 1 && clears == 1 && resets == 1);
        @(posedge clk_dsp) event_set[3] <= 1'b1;
        @(posedge clk_dsp) event_set[3] <= 1'b0;
        #50 check("interrupt raised", host_irq);
        expect_read("EVENT",           16'h0007, 32'h8, OK);
        qspi_write(16'h0007, 32'h8);
        #50 check("interrupt cleared", !host_irq);
        collide = 1'b1;
        qspi_write(16'h0007, 32'h20);
        collide = 1'b0;
        expect_read("event during clear", 16'h0007, 32'h20, OK);
        qspi_write(16'h0007, 32'h20);
        expect_read("EVENT clear",     16'h0007, 32'h0, OK);

        // back-to-back at the shortest CS_N high time
        for (int n = 0; n < 6; n++) begin
            qspi_write(16'h0100 + 16'(n), 32'h1000 * n + 1);
            qspi_write(16'h1004 + 16'(n % 4), 32'(n));
            expect_read("back-to-back dsp",  16'h0100 + 16'(n), 32'h1000 * n + 1, OK);
            expect_read("back-to-back comb", 16'h1004 + 16'(n % 4), 32'(n), OK);
        end

        // dsp domain held in reset
        arst_dsp = 1'b1;
        #100 qspi_write(16'h0002, 32'h0000_0001);
        expect_read("read comb after dropped write", 16'h1001, 32'h0012_3456, OK_WF);
        expect_read("read dsp in reset", 16'h0002, 32'd0, ERROR);
        expect_read("sticky cleared after report", 16'h1001, 32'h0012_3456, OK);
        arst_dsp = 1'b0;
        #100 expect_read("CONTROL after dsp reset", 16'h0002, 32'h0000_0008, OK);

        // comb domain held in reset
        arst_comb = 1'b1;
        #100 expect_read("read comb in reset", 16'h1000, 32'd0, ERROR);
        qspi_write(16'h1001, 32'h1);
        expect_read("write to comb in reset", 16'h0000, 32'h4A50_4642, OK_WF);
        arst_comb = 1'b0;
        #100 expect_read("TARGET_DELAY after comb reset", 16'h1001, 32'd0, OK);

        // host reset in mid-transaction, then the first transaction after it
        qspi_write(16'h0002, 32'h0000_0005);
        begin_transaction(8'h0B, 16'h0000);
        arst_host = 1'b1;
        repeat (4) sck_cycle(4'd0, 1'b0);
        end_transaction();
        arst_host = 1'b0;
        #1 expect_read("first read after host reset", 16'h0002, 32'h0000_0005, OK);
        expect_read("second read after host reset", 16'h1010, 32'h0002_0031, OK);
        arst_host = 1'b1;
        #20 arst_host = 1'b0;
        qspi_write(16'h0011, 32'h0000_0006);
        expect_read("write first after host reset", 16'h0011, 32'h0000_0006, OK);

        // requests landing around the end of a dsp reset
        outcome_ok = 0;
        outcome_error = 0;
        for (int n = 0; n < 24; n++) begin
            arst_dsp = 1'b1;
            fork
                #(60.0 + 5.0 * n) arst_dsp = 1'b0;
                qspi_read(16'h0000, data, status);
            join
            if (status == OK && data == 32'h4A50_4642)  outcome_ok++;
            else if (status == ERROR && data == 32'd0) outcome_error++;
            else begin
                $display("FAIL reset edge %0d: %08h status %02h", n, data, status);
                errors++;
            end
            #100;
        end
        $display("requests around the dsp reset end: %0d served, %0d refused",
                 outcome_ok, outcome_error);
        check("both outcomes seen around the reset end", outcome_ok > 0 && outcome_error > 0);
        expect_read("after reset sweep", 16'h0000, 32'h4A50_4642, OK);

        // requests landing around the end of a comb reset
        outcome_ok = 0;
        outcome_error = 0;
        for (int n = 0; n < 24; n++) begin
            arst_comb = 1'b1;
            fork
                #(60.0 + 5.5 * n) arst_comb = 1'b0;
                qspi_read(16'h1010, data, status);
            join
            if (status == OK && data == 32'h0002_0031)  outcome_ok++;
            else if (status == ERROR && data == 32'd0) outcome_error++;
            else begin
                $display("FAIL comb reset edge %0d: %08h status %02h", n, data, status);
                errors++;
            end
            #100;
        end
        $display("requests around the comb reset end: %0d served, %0d refused",
                 outcome_ok, outcome_error);
        check("both outcomes seen around the comb reset end", outcome_ok > 0 && outcome_error > 0);

        // dsp reset asserted between the request and the answer, then after it
        outcome_ok = 0;
        outcome_error = 0;
        for (int n = 0; n < 24; n++) begin
            fork
                begin
                    #(120.0 + 15.0 * n) arst_dsp = 1'b1;
                    #30 arst_dsp = 1'b0;
                end
                qspi_read(16'h0107, data, status);
            join
            // Edge 22 comes 430 ns after CS_N falls, and offset 20 lands on it.
            if (status == OK && data == 32'h0000_0007 && n >= 20)       outcome_ok++;
            else if (status == ERROR && data == 32'd0 && n <= 20)      outcome_error++;
            else begin
                $display("FAIL reset in service %0d: %08h status %02h", n, data, status);
                errors++;
            end
            #100;
        end
        $display("reads with a dsp reset in service: %0d served, %0d refused",
                 outcome_ok, outcome_error);
        check("both outcomes seen with a reset in service", outcome_ok > 0 && outcome_error > 0);
        expect_read("after service sweep", 16'h0107, 32'h0000_0007, OK);

        check("no bus contention", contention == 0);
        check("pins released at the end", device_pin === 4'bzzzz);
        check("read samples taken", samples > 0);
        $display("read timing, grade %0d, SCK trace %.1f ns: %0d samples, least setup %.3f ns, least hold %.3f ns",
                 grade, sck_trace, samples, setup_least, hold_least);
        $display("transactions %0d, longest answer %0d SCK cycles (dsp), %0d (comb), of 16",
                 transactions, answer_wait[0], answer_wait[1]);
        if (errors == 0) $display("PASS tb_host");
        else             $display("FAIL tb_host %0d errors", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL tb_host: time-out");
        $finish;
    end

endmodule
