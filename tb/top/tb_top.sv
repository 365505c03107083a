// ============================================================================
// tb_top.sv   top-level testbench against the bit-exact model
// ============================================================================

`timescale 1ns/1ps

module tb_top;

    parameter int L        = 24;
    parameter int COMB_MHZ = 90;

    localparam realtime SAMPLE_PERIOD = 10.0;
    localparam realtime REF_PERIOD    = 100.0;
    localparam realtime REF_START     = 20.0;
    localparam realtime SCK_PERIOD    = 20.0;
    localparam realtime CS_HIGH_MIN   = 200.0;
    localparam realtime EDGE_WINDOW   = 0.5;
    localparam int      PPS_WIDTH     = 100;
    localparam int      FRAME_WORDS   = 32;
    localparam int      REPORT_LIMIT  = 8;
    localparam int      LOSS_SAMPLES  = 100;
    localparam int      DAC_LATENCY   = 114;
    localparam int      WRITE_LATENCY = 200;
    localparam realtime DAC_CLOCK     = 5.0;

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

`ifdef GATE_LEVEL
    javelina_top dut (
`elsif TOP_WITHOUT_COMB_MHZ
    javelina_top #(.L(L)) dut (
`else
    javelina_top #(.L(L), .COMB_MHZ(COMB_MHZ)) dut (
`endif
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

    // The SRAM model of the unit test, with its board and pad delays. Bus
    // contention is checked in the unit test, where the pad enable is seen.
    logic   sram_check = 1'b0;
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
        .check_enable (sram_check),
        .errors       (sram_errors),
        .reads        (sram_reads),
        .writes       (sram_writes)
    );

    // ========================================================================
    // Case
    // ========================================================================
    string   case_dir;
    string   command_file;
    string   case_name      = "unnamed";
    int      case_lanes     = -1;
    int      case_period    = 13;
    int      sample_count   = -1;
    int      align_sample   = -1;
    int      first_frame    = -1;
    int      last_frame     = -1;
    int      skip_first [$];
    int      skip_last  [$];
    realtime drift_amplitude [2] = '{0.0, 0.0};
    int      drift_period    [2] = '{1, 1};

    logic [13:0] adc0_samples [];
    logic [13:0] adc1_samples [];
    logic [31:0] expected [$];
    int          expected_frames = 0;
    logic [13:0] dac_loop [];
    int          dac_loop_length = 0;

    bit          strobe_mask [];
    bit          gap0_mask   [];
    bit          gap1_mask   [];
    int          strobe_list [$];
    int          pps_list    [$];
    int          ref_los_begin [$];
    int          ref_los_end   [$];
    int          cut_begin     [$];
    int          cut_end       [$];
    int          dac_start     [$];
    int          dac_stop      [$];
    int          measure_begin [$];
    int          measure_end   [$];
    string       measure_label [$];

    // Host transactions in start order
    localparam int HOST_WRITE  = 0;
    localparam int HOST_READ   = 1;
    localparam int HOST_STATUS = 2;
    localparam int HOST_ERROR  = 3;
    int          host_kind    [$];
    int          host_sample  [$];
    logic [15:0] host_address [$];
    logic [31:0] host_data    [$];
    logic [31:0] host_mask    [$];

    // ========================================================================
    // Results
    // ========================================================================
    int frames_passed   = 0;
    int frames_failed   = 0;
    int errors          = 0;
    int reports         = 0;
    int word_reports    = 0;

    task automatic fail(input string message);
        errors++;
        if (reports < 40) $display("ERROR   %0.3f ns  %s", $realtime, message);
        else if (reports == 40) $display("ERROR   further messages suppressed");
        reports++;
    endtask

    // Word mismatches have their own message budget, so they cannot hide
    // the other errors
    task automatic word_miss(input string message);
        errors++;
        if (word_reports < 16) $display("ERROR   %0.3f ns  %s", $realtime, message);
        word_reports++;
    endtask

    task automatic stop_run(input string message);
        $display("FATAL   %s", message);
        $display("%0d passed, %0d failed", frames_passed, frames_failed + 1);
        $fatal(1, "%s", message);
    endtask

    // ========================================================================
    // Case loading
    // ========================================================================
    // One hex word per line, checked as text because a two-state simulator
    // reads x and z digits as zero
    task automatic read_hex_line(input int fd, output bit ok, output logic [31:0] value, output bit at_end);
        string line;
        int    digits;
        byte   c;

        ok     = 1'b0;
        value  = '0;
        at_end = 1'b0;
        digits = 0;
        if ($fgets(line, fd) == 0) begin
            at_end = 1'b1;
            return;
        end
        for (int i = 0; i < line.len(); i++) begin
            c = line[i];
            if (c == "\n" || c == "\r") continue;
            if (digits == 8) return;
            if      (c >= "0" && c <= "9") value = {value[27:0], 4'(c - "0")};
            else if (c >= "a" && c <= "f") value = {value[27:0], 4'(c - "a" + 10)};
            else if (c >= "A" && c <= "F") value = {value[27:0], 4'(c - "A" + 10)};
            else return;
            digits++;
        end
        ok = digits != 0;
    endtask

    task automatic load_adc(input int adc, input string path);
        int          fd;
        int          line;
        logic [31:0] value;
        bit          ok;
        bit          at_end;

        fd = $fopen(path, "r");
        if (fd == 0) stop_run($sformatf("case file %s is missing", path));
        for (line = 0; line < sample_count; line++) begin
            read_hex_line(fd, ok, value, at_end);
            if (!ok) stop_run($sformatf("%s line %0d: not a hex sample", path, line + 1));
            if (value > 32'h3FFF) stop_run($sformatf("%s line %0d: %h is wider than 14 bits", path, line + 1, value));
            if (adc == 0) adc0_samples[line] = value[13:0];
            else          adc1_samples[line] = value[13:0];
        end
        read_hex_line(fd, ok, value, at_end);
        if (ok || !at_end)
            stop_run($sformatf("%s holds more than %0d samples", path, sample_count));
        $fclose(fd);
    endtask

    task automatic load_frames(input string path);
        int          fd;
        int          line;
        logic [31:0] value;
        bit          ok;
        bit          at_end;

        fd = $fopen(path, "r");
        if (fd == 0) stop_run($sformatf("case file %s is missing", path));
        expected.delete();
        line = 0;
        forever begin
            read_hex_line(fd, ok, value, at_end);
            if (!ok) begin
                if (at_end) break;
                stop_run($sformatf("%s line %0d: not a hex word", path, line + 1));
            end
            expected.push_back(value);
            line++;
        end
        $fclose(fd);
        if (line == 0 || line % FRAME_WORDS != 0)
            stop_run($sformatf("%s holds %0d words, not a whole number of frames", path, line));
        expected_frames = line / FRAME_WORDS;
    endtask

    task automatic load_commands(input string path);
        int             fd;
        int             code;
        int             line;
        int             sample;
        logic [8*24-1:0] keyword;
        int             a, b, c;
        logic [31:0]    address, data, mask;
        string          name;
        int             gap_start [2] = '{-1, -1};
        int             los_start = -1;

        fd = $fopen(path, "r");
        if (fd == 0) stop_run($sformatf("command file %s is missing", path));
        line = 0;
        forever begin
            code = $fscanf(fd, "%d %s", sample, keyword);
            if (code == -1 || (code == 0 && $feof(fd))) break;
            line++;
            if (code != 2) stop_run($sformatf("%s line %0d: cannot parse", path, line));

            if (keyword == "name") begin
                code = $fscanf(fd, " %s\n", name);
                if (code != 1) stop_run($sformatf("%s line %0d: name", path, line));
                case_name = name;
            end else if (keyword == "case") begin
                code = $fscanf(fd, " %d %d %d\n", a, b, c);
                if (code != 3) stop_run($sformatf("%s line %0d: case L P samples", path, line));
                case_lanes   = a;
                case_period  = b;
                sample_count = c;
                strobe_mask  = new[c];
                gap0_mask    = new[c];
                gap1_mask    = new[c];
                adc0_samples = new[c];
                adc1_samples = new[c];
            end else if (keyword == "align") begin
                code = $fscanf(fd, " %d\n", a);
                if (code != 1) stop_run($sformatf("%s line %0d: align S", path, line));
                align_sample = a;
            end else if (keyword == "compare") begin
                code = $fscanf(fd, " %d %d\n", a, b);
                if (code != 2) stop_run($sformatf("%s line %0d: compare first last", path, line));
                first_frame = a;
                last_frame  = b;
            end else if (keyword == "skip") begin
                code = $fscanf(fd, " %d %d\n", a, b);
                if (code != 2) stop_run($sformatf("%s line %0d: skip first last", path, line));
                skip_first.push_back(a);
                skip_last.push_back(b);
            end else if (keyword == "dac_loop") begin
                code = $fscanf(fd, " %d %s\n", a, name);
                if (code != 2 || a < 2) stop_run($sformatf("%s line %0d: dac_loop samples file", path, line));
                load_dac_loop(name, a);
            end else if (keyword == "drift") begin
                code = $fscanf(fd, " %d %d %d\n", a, b, c);
                if (code != 3 || a < 0 || a > 1 || c < 1)
                    stop_run($sformatf("%s line %0d: drift adc amplitude_ps period", path, line));
                drift_amplitude[a] = b / 1000.0;
                drift_period[a]    = c;
            end else begin
                if (sample_count < 0) stop_run($sformatf("%s line %0d: event before the case line", path, line));
                if (sample < 0 || sample >= sample_count)
                    stop_run($sformatf("%s line %0d: sample %0d outside the case", path, line, sample));

                if (keyword == "strobe") begin
                    strobe_list.push_back(sample);
                    for (int n = sample; n < sample + 4 && n < sample_count; n++) strobe_mask[n] = 1'b1;
                end else if (keyword == "pps") begin
                    pps_list.push_back(sample);
                end else if (keyword == "write" || keyword == "reset_begin") begin
                    code = $fscanf(fd, " %h %h\n", address, data);
                    if (code != 2) stop_run($sformatf("%s line %0d: write address data", path, line));
                    host_kind.push_back(HOST_WRITE);
                    host_sample.push_back(sample);
                    host_address.push_back(address[15:0]);
                    host_data.push_back(data);
                    host_mask.push_back('0);
                end else if (keyword == "read") begin
                    code = $fscanf(fd, " %h %h %h\n", address, data, mask);
                    if (code != 3) stop_run($sformatf("%s line %0d: read address data mask", path, line));
                    host_kind.push_back(HOST_READ);
                    host_sample.push_back(sample);
                    host_address.push_back(address[15:0]);
                    host_data.push_back(data);
                    host_mask.push_back(mask);
                end else if (keyword == "read_error") begin
                    code = $fscanf(fd, " %h\n", address);
                    if (code != 1) stop_run($sformatf("%s line %0d: read_error address", path, line));
                    host_kind.push_back(HOST_ERROR);
                    host_sample.push_back(sample);
                    host_address.push_back(address[15:0]);
                    host_data.push_back('0);
                    host_mask.push_back('0);
                end else if (keyword == "reset_end") begin
                    code = $fscanf(fd, " %h\n", address);
                    if (code != 1) stop_run($sformatf("%s line %0d: reset_end address", path, line));
                    host_kind.push_back(HOST_STATUS);
                    host_sample.push_back(sample);
                    host_address.push_back(address[15:0]);
                    host_data.push_back('0);
                    host_mask.push_back('0);
                end else if (keyword == "gap_begin" || keyword == "gap_end") begin
                    code = $fscanf(fd, " %d\n", a);
                    if (code != 1 || a < 0 || a > 1) stop_run($sformatf("%s line %0d: gap adc", path, line));
                    if (keyword == "gap_begin") begin
                        gap_start[a] = sample;
                    end else begin
                        if (gap_start[a] < 0) stop_run($sformatf("%s line %0d: gap_end without gap_begin", path, line));
                        for (int n = gap_start[a]; n < sample; n++)
                            if (a == 0) gap0_mask[n] = 1'b1;
                            else        gap1_mask[n] = 1'b1;
                        if (sample - gap_start[a] >= LOSS_SAMPLES) add_loss(a + 1, gap_start[a], sample);
                        gap_start[a] = -1;
                    end
                end else if (keyword == "link_reset") begin
                    code = $fscanf(fd, " %d\n", a);
                    if (code != 1 || a <= sample) stop_run($sformatf("%s line %0d: link_reset end", path, line));
                    cut_begin.push_back(sample);
                    cut_end.push_back(a);
                end else if (keyword == "dac_start") begin
                    if (dac_start.size() != dac_stop.size())
                        stop_run($sformatf("%s line %0d: dac_start while the DAC plays", path, line));
                    dac_start.push_back(sample);
                end else if (keyword == "dac_stop") begin
                    if (dac_start.size() != dac_stop.size() + 1)
                        stop_run($sformatf("%s line %0d: dac_stop without dac_start", path, line));
                    dac_stop.push_back(sample);
                end else if (keyword == "measure_begin" || keyword == "measure_end") begin
                    code = $fscanf(fd, " %s\n", name);
                    if (code != 1) stop_run($sformatf("%s line %0d: measure label", path, line));
                    if ((keyword == "measure_begin") != (measure_begin.size() == measure_end.size()))
                        stop_run($sformatf("%s line %0d: measure windows overlap or do not close", path, line));
                    if (keyword == "measure_begin") begin
                        measure_begin.push_back(sample);
                        measure_label.push_back(name);
                    end else begin
                        if (name != measure_label[measure_label.size() - 1])
                            stop_run($sformatf("%s line %0d: measure_end %0s closes %0s", path, line, name,
                                               measure_label[measure_label.size() - 1]));
                        measure_end.push_back(sample);
                    end
                end else if (keyword == "ref_los_begin") begin
                    los_start = sample;
                end else if (keyword == "ref_los_end") begin
                    if (los_start < 0) stop_run($sformatf("%s line %0d: ref_los_end without ref_los_begin", path, line));
                    ref_los_begin.push_back(los_start);
                    ref_los_end.push_back(sample);
                    add_loss(0, los_start, sample);
                    los_start = -1;
                end else begin
                    stop_run($sformatf("%s line %0d: unknown event %0s", path, line, keyword));
                end
            end
        end
        $fclose(fd);

        if (line == 0)           stop_run($sformatf("%s is empty", path));
        if (sample_count < 0)    stop_run($sformatf("%s has no case line", path));
        if (first_frame < 0)     stop_run($sformatf("%s has no compare line", path));
        if (align_sample < 0)    stop_run($sformatf("%s has no align line", path));
        if (case_lanes != L)     stop_run($sformatf("case L = %0d, testbench built for L = %0d", case_lanes, L));
        if (gap_start[0] >= 0 || gap_start[1] >= 0) stop_run($sformatf("%s: open ADC gap", path));
        if (los_start >= 0)      stop_run($sformatf("%s: open reference loss", path));
        if (dac_start.size() != 0 && dac_loop_length == 0) stop_run($sformatf("%s: dac_start without dac_loop", path));
        if (measure_begin.size() != measure_end.size()) stop_run($sformatf("%s: open measure window", path));
    endtask

    // ========================================================================
    // Timeline
    // ========================================================================
    // Sample n of the nominal timeline is at sample_zero + 10n, and its data
    // and strobe transitions are half a bit earlier. The ADC edges sit on
    // dsp clock edges by default, which makes the drift-free pin-to-link
    // delay a whole number of samples and keeps a wander of up to a quarter
    // sample clear of the rounding point.
    realtime sample_zero;
    realtime reset_end;
    realtime adc_phase      = 0.0;
    realtime time_limit;
    realtime window_end     = 0.0;
    int      lock_cycles    = 40;

    function automatic realtime nominal_time(input int sample);
        return sample_zero + sample * SAMPLE_PERIOD;
    endfunction

    function automatic realtime edge_time(input int adc, input int sample);
        return nominal_time(sample) +
               drift_amplitude[adc] * $sin(2.0 * 3.14159265358979 * sample / drift_period[adc]);
    endfunction

    task automatic wait_until(input realtime when);
        if (when > $realtime) #(when - $realtime);
    endtask

    // ========================================================================
    // Reference
    // ========================================================================
    initial begin
        #(REF_START);
        forever begin
            ref_10m = 1'b1;
            #(REF_PERIOD / 2.0);
            ref_10m = 1'b0;
            #(REF_PERIOD / 2.0);
        end
    end

    // ========================================================================
    // ADC models
    // ========================================================================
    function automatic logic [13:0] sample_value(input int adc, input int sample);
        if (sample < 0 || sample >= sample_count) return '0;
        return adc == 0 ? adc0_samples[sample] : adc1_samples[sample];
    endfunction

    function automatic logic strobe_at(input int sample);
        if (sample < 0 || sample >= sample_count) return 1'b0;
        return strobe_mask[sample];
    endfunction

    function automatic logic gap_at(input int adc, input int sample);
        if (sample < 0 || sample >= sample_count) return 1'b0;
        return adc == 0 ? gap0_mask[sample] : gap1_mask[sample];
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

    // Even bits are centred on the rising edge and odd bits on the falling
    // edge. During a gap the clock stays low and the data holds.
    task automatic run_adc(input int adc);
        int          sample;
        realtime     rising;
        logic [13:0] value;
        logic [6:0]  even_bits, odd_bits;
        logic [6:0]  data_hold  = '0;
        logic        strobe_hold = 1'b0;

        sample = -$rtoi((sample_zero - 10.0) / SAMPLE_PERIOD);
        forever begin
            rising = edge_time(adc, sample);
            value = sample_value(adc, sample);
            for (int i = 0; i < 7; i++) begin
                even_bits[i] = value[2 * i];
                odd_bits[i]  = value[2 * i + 1];
            end

            if (gap_at(adc, sample)) begin
                wait_until(rising + 2.5);
                set_adc_pins(adc, data_hold, strobe_hold, 1'b0);
            end else begin
                wait_until(rising - 2.5);
                set_adc_pins(adc, even_bits, strobe_at(sample), 1'b0);
                wait_until(rising);
                set_adc_pins(adc, even_bits, strobe_at(sample), 1'b1);
                wait_until(rising + 2.5);
                set_adc_pins(adc, odd_bits, strobe_at(sample), 1'b1);
                wait_until(rising + 5.0);
                set_adc_pins(adc, odd_bits, strobe_at(sample), 1'b0);
                data_hold   = odd_bits;
                strobe_hold = strobe_at(sample);
            end
            sample++;
        end
    endtask

    // ========================================================================
    // Strobe, PPS and reference loss
    // ========================================================================
    task automatic run_dsp_strobe();
        foreach (strobe_list[i]) begin
            wait_until(nominal_time(strobe_list[i]) - 2.5);
            dsp_strobe_p = 1'b1;
            wait_until(nominal_time(strobe_list[i] + 4) - 2.5);
            dsp_strobe_p = 1'b0;
        end
    endtask

    task automatic run_pps();
        foreach (pps_list[i]) begin
            wait_until(nominal_time(pps_list[i]) - 2.5);
            pps = 1'b1;
            wait_until(nominal_time(pps_list[i] + PPS_WIDTH) - 2.5);
            pps = 1'b0;
        end
    endtask

    task automatic run_ref_los();
        foreach (ref_los_begin[i]) begin
            wait_until(nominal_time(ref_los_begin[i]) - 2.5);
            ref_los = 1'b1;
            wait_until(nominal_time(ref_los_end[i]) - 2.5);
            ref_los = 1'b0;
        end
    endtask

    // ========================================================================
    // QSPI host
    // ========================================================================
    logic [3:0] host_nibble = '0;
    logic       host_drive  = 1'b0;
    realtime    host_free   = 0.0;
    int         host_reads  = 0;
    int         host_made   = 0;
    bit         host_done   = 1'b0;

    assign qspi_io = host_drive ? host_nibble : 4'bz;

    // One SCK cycle: the nibble is set on the falling edge before the rising
    // edge that samples it, and the host samples on the rising edge.
    task automatic sck_cycle(input logic drive, input logic [3:0] nibble, output logic [3:0] sampled);
        host_drive  = drive;
        host_nibble = nibble;
        #(SCK_PERIOD / 2.0);
        qspi_sck = 1'b1;
        sampled  = qspi_io;
        #(SCK_PERIOD / 2.0);
        qspi_sck = 1'b0;
    endtask

    task automatic host_transfer(input logic read, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic [7:0] status);
        logic [7:0]  command;
        logic [3:0]  sampled;
        logic [55:0] request;

        command = read ? 8'h0B : 8'h02;
        request = {command, address, data};
        wait_until(host_free + CS_HIGH_MIN);
        qspi_cs_n = 1'b0;

        for (int i = 0; i < 6; i++) sck_cycle(1'b1, request[55 - 4 * i -: 4], sampled);
        if (!read) begin
            for (int i = 6; i < 14; i++) sck_cycle(1'b1, request[55 - 4 * i -: 4], sampled);
            read_data = '0;
            status    = '0;
        end else begin
            for (int i = 0; i < 16; i++) sck_cycle(1'b0, 4'h0, sampled);
            for (int i = 0; i < 8; i++) begin
                sck_cycle(1'b0, 4'h0, sampled);
                read_data[31 - 4 * i -: 4] = sampled;
            end
            for (int i = 0; i < 2; i++) begin
                sck_cycle(1'b0, 4'h0, sampled);
                status[7 - 4 * i -: 4] = sampled;
            end
        end

        host_drive = 1'b0;
        #(SCK_PERIOD / 2.0);
        qspi_cs_n = 1'b1;
        host_free = $realtime;
    endtask

    task automatic host_read_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask,
                                   input bit status_only);
        logic [31:0] value;
        logic [7:0]  status;

        host_transfer(1'b1, address, '0, value, status);
        host_reads++;
        if ($isunknown(status) || status[7:4] != 4'b1010)
            fail($sformatf("host read %04h: status byte %02h lacks the 1010b mark", address, status));
        else if (status[1] || !status[0])
            fail($sformatf("host read %04h: status %02h, error or no data", address, status));
        else if (status[2])
            fail($sformatf("host read %04h: status %02h reports a failed write", address, status));
        else if (!status_only && ((value ^ data) & mask) !== 0)
            fail($sformatf("host read %04h: data %08h, expected %08h under mask %08h", address, value, data, mask));
    endtask

    // An unlisted address reads zero with the error bit set
    task automatic host_error_check(input logic [15:0] address);
        logic [31:0] value;
        logic [7:0]  status;

        host_transfer(1'b1, address, '0, value, status);
        host_reads++;
        if ($isunknown(status) || status[7:4] != 4'b1010)
            fail($sformatf("host read %04h: status byte %02h lacks the 1010b mark", address, status));
        else if (!status[1])
            fail($sformatf("host read %04h: status %02h, no error for an unlisted address", address, status));
        else if (status[2])
            fail($sformatf("host read %04h: status %02h reports a failed write", address, status));
        else if (value !== 32'h0)
            fail($sformatf("host read %04h: data %08h with the error status, expected zero", address, value));
    endtask

    task automatic run_host();
        logic [31:0] unused;
        logic [7:0]  status;

        // First access after the power-up reset
        wait_until(reset_end);
        host_read_check(16'h0000, 32'h4A504642, 32'hFFFF_FFFF, 1'b0);
        host_read_check(16'h0001, L, 32'h0000_00FF, 1'b0);

        foreach (host_kind[i]) begin
            wait_until(nominal_time(host_sample[i]));
            case (host_kind[i])
                HOST_WRITE:  host_transfer(1'b0, host_address[i], host_data[i], unused, status);
                HOST_READ:   host_read_check(host_address[i], host_data[i], host_mask[i], 1'b0);
                HOST_STATUS: host_read_check(host_address[i], '0, '0, 1'b1);
                HOST_ERROR:  host_error_check(host_address[i]);
            endcase
            host_made++;
        end
        host_done = 1'b1;
    endtask

    // ========================================================================
    // Link receiver
    // ========================================================================
    realtime     last_clock_edge   = -100.0;
    realtime     last_data_change  = -100.0;
    realtime     frame_rise        = 0.0;
    realtime     frame_start       = 0.0;
    longint      link_frames       = 0;
    longint      link_edges        = 0;
    longint      start_edges       = 0;
    int          edge_errors       = 0;

    bit          synced            = 1'b0;
    int          bit_index         = 0;
    logic        frame_bit_last    = 1'b0;
    logic [31:0] frame_words [FRAME_WORDS];
    longint      frames_seen       = 0;
    longint      frames_matched    = 0;
    longint      last_matched      = -1;
    int          crc_errors        = 0;
    int          framing_errors    = 0;
    int          cut_frames        = 0;
    int          cut_framing       = 0;
    bit          received [];
    bit          receive_done      = 1'b0;

    int          word_misses [FRAME_WORDS];
    longint      word_first  [FRAME_WORDS];
    logic [31:0] word_bits   [FRAME_WORDS];
    logic [31:0] word_got    [FRAME_WORDS];
    logic [31:0] word_want   [FRAME_WORDS];
    int          delay_reference   = -1;
    int          expect_delay      = -1;
    realtime     delay_min         = 1.0e9;
    realtime     delay_max         = -1.0e9;
    int          delay_frames      = 0;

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

    // A link reset is asynchronous to the frame, so a frame on the wire
    // while it is asserted may be cut. Such a frame is dropped by its CRC.
    function automatic bit in_link_reset(input realtime from, input realtime to);
        foreach (cut_begin[i])
            if (to >= nominal_time(cut_begin[i]) && from <= nominal_time(cut_end[i])) return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit skipped(input longint frame);
        foreach (skip_first[i])
            if (frame >= skip_first[i] && frame <= skip_last[i]) return 1'b1;
        return 1'b0;
    endfunction

    // Setup and hold around both clock edges, checked from both sides so
    // that the order of events in one time step does not matter
    always @(link_data_p or link_frame_p) begin
        last_data_change = $realtime;
        if ($realtime > reset_end && $realtime - last_clock_edge < EDGE_WINDOW) begin
            edge_errors++;
            if (edge_errors <= REPORT_LIMIT)
                fail($sformatf("link data changes %0.3f ns after a link_clk edge", $realtime - last_clock_edge));
        end
    end

    always @(posedge link_frame_p) begin
        frame_rise = $realtime;
        link_frames++;
    end

    always @(posedge link_clk_p or negedge link_clk_p) begin
        last_clock_edge = $realtime;
        link_edges++;
        if ($realtime > reset_end) begin
            if ($realtime - last_data_change < EDGE_WINDOW) begin
                edge_errors++;
                if (edge_errors <= REPORT_LIMIT)
                    fail($sformatf("link data changes %0.3f ns before a link_clk edge", $realtime - last_data_change));
            end
            receive_bit(link_data_p, link_frame_p);
        end
    end

    // The link may pause between whole frames after a link reset, so a
    // missing frame pair only drops the sync. A cut frame is an error.
    task automatic receive_bit(input logic [7:0] data, input logic frame_bit);
        if (frame_bit === 1'b1 && frame_bit_last !== 1'b1) begin
            if (synced && bit_index != 0) framing_event($sformatf("frame pair rises after %0d bits of a frame", bit_index));
            synced      = 1'b1;
            bit_index   = 0;
            frame_start = frame_rise;
            start_edges = link_edges;
        end else if (synced && bit_index == 0) begin
            synced = 1'b0;
        end
        frame_bit_last = frame_bit;
        if (!synced) return;

        if ((bit_index < 4) != (frame_bit === 1'b1))
            framing_event($sformatf("frame pair is %b at bit %0d of a frame", frame_bit, bit_index));
        for (int j = 0; j < 8; j++) frame_words[bit_index / 4][4 * j + 3 - bit_index % 4] = data[j];
        bit_index++;
        if (bit_index == 4 * FRAME_WORDS) begin
            bit_index = 0;
            frames_seen++;
            check_frame(frame_start);
        end
    endtask

    task automatic framing_event(input string message);
        if (in_link_reset(frame_start, $realtime)) begin
            cut_framing++;
            $display("INFO    %0.3f ns  framing in a link reset: %s", $realtime, message);
            return;
        end
        framing_errors++;
        fail($sformatf("framing: %s (after %0d frames)", message, frames_seen));
    endtask

    // Frame number from the 16 counter bits of word 0, taken nearest to
    // the frame after the last one matched
    function automatic longint frame_number(input logic [15:0] counter);
        longint reference;
        longint number;
        reference = last_matched < 0 ? first_frame : last_matched + 1;
        number    = (reference & ~longint'(16'hFFFF)) | counter;
        if (number > reference + 32768) number -= 65536;
        if (number < reference - 32768) number += 65536;
        return number;
    endfunction

    int          dump_fd           = 0;
    localparam int EARLIER_COUNT   = 256;
    int          earlier_frames    = 0;

    task automatic check_frame(input realtime start);
        logic [31:0] computed;
        longint      index;
        bit          frame_ok;
        logic [63:0] invalid;
        logic [31:0] mask;
        logic [31:0] want;
        int          mismatches;
        realtime     delay;
        int          delay_samples;
        longint      base;

        if (dump_fd != 0)
            for (int w = 0; w < FRAME_WORDS; w++) $fdisplay(dump_fd, "%08h", frame_words[w]);

        computed = frame_crc();
        if (computed !== frame_words[31] && in_link_reset(start, $realtime)) begin
            cut_frames++;
            $display("INFO    %0.3f ns  frame cut by a link reset after %0d received: CRC %08h, computed %08h",
                     $realtime, frames_seen - 1, frame_words[31], computed);
            return;
        end
        if (computed !== frame_words[31]) begin
            crc_errors++;
            fail($sformatf("frame after %0d received: CRC %08h, computed %08h, word 0 %08h",
                           frames_seen - 1, frame_words[31], computed, frame_words[0]));
            return;
        end

        // Only aligned frames carry a frame number
        if (frame_words[0][31:24] != 8'hBC) begin
            fail($sformatf("frame after %0d received: sync byte %02h", frames_seen - 1, frame_words[0][31:24]));
            return;
        end
        if (!frame_words[0][3]) return;

        // A repeated alignment can leave frames of the earlier count at the
        // pins well ahead of frame 0 of the final count, which leaves 533
        // samples after the final alignment strobe. They are counted and not
        // compared, because the model numbers frames from the final alignment.
        if (start < edge_time(0, align_sample + EARLIER_COUNT)) begin
            earlier_frames++;
            return;
        end

        index        = frame_number(frame_words[0][23:8]);
        if (last_matched >= 0 && index <= last_matched)
            fail($sformatf("frame %0d received after frame %0d", index, last_matched));
        last_matched = index;
        frames_matched++;
        note_link_rate(start);
        note_realignment(start, index);
        if (index >= last_frame) receive_done = 1'b1;
        if (window_end > 0.0) return;
        if (index < first_frame || index > last_frame || skipped(index)) return;
        received[index - first_frame] = 1'b1;
        frame_ok = 1'b1;

        // Words, with the samples of invalid channels masked
        base       = (index - first_frame) * FRAME_WORDS;
        invalid    = {expected[base + 2], expected[base + 1]};
        mismatches = 0;
        for (int w = 0; w < FRAME_WORDS - 1; w++) begin
            want = expected[base + w];
            mask = 32'hFFFF_FFFF;
            if (w >= 3 && w < 3 + L) begin
                if (invalid[2 * (w - 3)])     mask[31:16] = '0;
                if (invalid[2 * (w - 3) + 1]) mask[15:0]  = '0;
            end
            if (((frame_words[w] ^ want) & mask) !== 32'h0) begin
                if (word_misses[w] == 0) begin
                    word_first[w] = index;
                    word_got[w]   = frame_words[w];
                    word_want[w]  = want;
                end
                word_misses[w]++;
                word_bits[w] |= (frame_words[w] ^ want) & mask;
                mismatches++;
                if (mismatches <= 4)
                    word_miss($sformatf("frame %0d word %0d: %08h, expected %08h, mask %08h",
                                   index, w, frame_words[w], want, mask));
            end
        end
        if (mismatches != 0) frame_ok = 1'b0;

        // Pin-to-link delay from ADC0 sample S + 32f to word 0 of frame f
        delay         = (start - edge_time(0, align_sample + 32 * int'(index))) / SAMPLE_PERIOD;
        delay_samples = $rtoi(delay + 0.5);
        if (delay < delay_min) delay_min = delay;
        if (delay > delay_max) delay_max = delay;
        delay_frames++;
        if (delay_reference < 0) begin
            delay_reference = delay_samples;
        end else if (delay_samples != delay_reference) begin
            frame_ok = 1'b0;
            fail($sformatf("frame %0d: pin-to-link delay %0d samples (%0.3f), earlier frames %0d",
                           index, delay_samples, delay, delay_reference));
        end
        if (expect_delay >= 0 && delay_samples != expect_delay) begin
            frame_ok = 1'b0;
            fail($sformatf("frame %0d: pin-to-link delay %0d samples (%0.3f), expected %0d",
                           index, delay_samples, delay, expect_delay));
        end

        if (frame_ok) frames_passed++;
        else          frames_failed++;
    endtask

    // ========================================================================
    // Link rates
    // ========================================================================
    // Frames and clock edges between the first and the last aligned frame
    // at the pins
    realtime     rate_first_time   = -1.0;
    realtime     rate_last_time    = 0.0;
    longint      rate_first_frames = 0;
    longint      rate_last_frames  = 0;
    longint      rate_first_edges  = 0;
    longint      rate_last_edges   = 0;

    task automatic note_link_rate(input realtime start);
        if (rate_first_time < 0.0) begin
            rate_first_time   = start;
            rate_first_frames = frames_seen;
            rate_first_edges  = start_edges;
        end
        rate_last_time   = start;
        rate_last_frames = frames_seen;
        rate_last_edges  = start_edges;
    endtask

    task automatic report_link_rate();
        real span_us;
        real frame_rate;
        real line_rate;

        if (rate_last_frames - rate_first_frames < 2) return;
        span_us    = (rate_last_time - rate_first_time) / 1000.0;
        frame_rate = (rate_last_frames - rate_first_frames) / span_us;
        line_rate  = 8.0 * (rate_last_edges - rate_first_edges) / span_us / 1000.0;
        $display("INFO    link rate: %0d frames in %0.3f us, %0.6f M frames/s, %0.6f Msps per channel",
                 rate_last_frames - rate_first_frames, span_us, frame_rate, frame_rate);
        $display("INFO    link rate: %0d clock edges on each of 8 pairs, line rate %0.6f Gb/s",
                 rate_last_edges - rate_first_edges, line_rate);
        $display("INFO    link rate: %0d channels of 16 bits per frame, payload %0.6f Gb/s",
                 2 * L, frame_rate * 2 * L * 16 / 1000.0);
    endtask

    // ========================================================================
    // Realignment after a loss
    // ========================================================================
    // A loss has ended when an aligned frame at the pins shows no lost flag
    // and the channel flags that the last frame before the loss showed.
    // Kind 0 is the reference, 1 and 2 the ADC clocks.
    int          loss_kind     [$];
    int          loss_first    [$];
    int          loss_return   [$];
    bit          loss_based    [$];
    bit          loss_seen     [$];
    realtime     loss_done     [$];
    longint      loss_frame    [$];
    logic [63:0] loss_flags    [$];

    task automatic add_loss(input int kind, input int first, input int last);
        loss_kind.push_back(kind);
        loss_first.push_back(first);
        loss_return.push_back(last);
        loss_based.push_back(1'b0);
        loss_seen.push_back(1'b0);
        loss_done.push_back(-1.0);
        loss_frame.push_back(-1);
        loss_flags.push_back('0);
    endtask

    task automatic note_realignment(input realtime start, input longint index);
        logic [63:0] flags;
        logic [2:0]  lost;

        flags = {frame_words[2], frame_words[1]};
        lost  = frame_words[0][2:0];
        foreach (loss_kind[i]) begin
            if (start < nominal_time(loss_first[i])) begin
                loss_based[i] = 1'b1;
                loss_flags[i] = flags;
            end else if (lost[loss_kind[i]]) begin
                loss_seen[i] = 1'b1;
            end else if (start >= nominal_time(loss_return[i]) && loss_done[i] < 0.0 && loss_seen[i] &&
                         lost == 3'b000 && flags == loss_flags[i]) begin
                loss_done[i]  = start;
                loss_frame[i] = index;
            end
        end
    endtask

    task automatic report_realignment();
        string what;

        foreach (loss_kind[i]) begin
            if (loss_kind[i] == 0) what = "reference";
            else                   what = $sformatf("ADC%0d clock", loss_kind[i] - 1);
            if (!loss_based[i] || !loss_seen[i])
                fail($sformatf("%0s loss at sample %0d never flagged at the link", what, loss_first[i]));
            else if (loss_done[i] < 0.0)
                $display("INFO    realignment after the %0s return at sample %0d: not complete in the case",
                         what, loss_return[i]);
            else
                $display("INFO    realignment after the %0s return at sample %0d: %0.3f us to frame %0d at the link pins",
                         what, loss_return[i], (loss_done[i] - nominal_time(loss_return[i])) / 1000.0,
                         loss_frame[i]);
        end
    endtask

    // ========================================================================
    // DAC receiver
    // ========================================================================
    // Sample k of the play-out timeline has its DAC clock rise at
    // t(S + DAC_LATENCY + k) + DAC_CLOCK. A run starts exactly on its comb
    // period and stops at one sample of the window that follows the
    // COMB_RUN write, and the DAC is zero outside the runs.
    logic [6:0]  dac_even;
    realtime     dac_rise;
    int          dac_run         = 0;
    bit          dac_stopped     = 1'b0;
    longint      dac_checked     = 0;
    longint      dac_played      = 0;
    longint      dac_clocks      = 0;
    int          dac_errors      = 0;
    int          dac_runs_seen   = 0;
    realtime     dac_phase_min   = 1.0e9;
    realtime     dac_phase_max   = -1.0e9;

    task automatic load_dac_loop(input string path, input int length);
        int          fd;
        logic [31:0] value;
        bit          ok;
        bit          at_end;

        fd = $fopen(path, "r");
        if (fd == 0) stop_run($sformatf("DAC loop file %s is missing", path));
        dac_loop = new[length];
        for (int n = 0; n < length; n++) begin
            read_hex_line(fd, ok, value, at_end);
            if (!ok || value > 32'h3FFF) stop_run($sformatf("%s line %0d: not a 14-bit hex sample", path, n + 1));
            dac_loop[n] = value[13:0];
        end
        read_hex_line(fd, ok, value, at_end);
        if (ok || !at_end) stop_run($sformatf("%s holds more than %0d samples", path, length));
        $fclose(fd);
        dac_loop_length = length;
    endtask

    function automatic int dac_stop_end(input int run);
        return dac_stop[run] + WRITE_LATENCY;
    endfunction

    task automatic dac_miss(input string message);
        dac_errors++;
        if (dac_errors <= REPORT_LIMIT) fail(message);
        else errors++;
    endtask

    always @(posedge dac_clk_p) begin
        dac_even = dac_data_p;
        dac_rise = $realtime;
    end

    always @(negedge dac_clk_p) if (dac_rise > reset_end) check_dac_sample(dac_rise, dac_even, dac_data_p);

    task automatic check_dac_sample(input realtime rise, input logic [6:0] even_bits, input logic [6:0] odd_bits);
        logic [13:0] value;
        logic [13:0] want;
        realtime     offset;
        longint      k;
        longint      pin;
        bit          playing;

        for (int i = 0; i < 7; i++) begin
            value[2 * i]     = even_bits[i];
            value[2 * i + 1] = odd_bits[i];
        end
        offset = rise - nominal_time(align_sample + DAC_LATENCY) - DAC_CLOCK;
        k      = longint'($floor(offset / SAMPLE_PERIOD + 0.5));
        offset = offset - k * SAMPLE_PERIOD + DAC_CLOCK;
        if (offset < dac_phase_min) dac_phase_min = offset;
        if (offset > dac_phase_max) dac_phase_max = offset;
        pin = align_sample + DAC_LATENCY + k;
        dac_clocks++;

        // Runs in order, each ends at its stop or its window
        while (dac_run < dac_start.size() && dac_run < dac_stop.size() &&
               pin > dac_stop_end(dac_run)) begin
            if (!dac_stopped)
                dac_miss($sformatf("DAC run %0d still plays at sample %0d, after its stop window", dac_run, k));
            dac_run++;
            dac_stopped = 1'b0;
        end
        playing = dac_run < dac_start.size() && k >= dac_start[dac_run] - align_sample && !dac_stopped;
        want    = playing ? dac_loop[(k - (dac_start[dac_run] - align_sample)) % dac_loop_length] : '0;
        if (playing && k == dac_start[dac_run] - align_sample) dac_runs_seen++;

        if (value === want) begin
            if (playing) dac_played++;
        end else if (playing && value === '0 && dac_run < dac_stop.size() &&
                     pin >= dac_stop[dac_run]) begin
            dac_stopped = 1'b1;
            $display("INFO    %0.3f ns  DAC run %0d stops at sample %0d, %0d samples after the COMB_RUN write",
                     rise, dac_run, k, pin - dac_stop[dac_run]);
        end else begin
            dac_miss($sformatf("DAC sample %0d: %h, expected %h%0s", k, value, want, playing ? " (loop)" : ""));
        end
        dac_checked++;
    endtask

    task automatic report_dac();
        int runs_due = 0;

        $display("INFO    DAC: %0d samples checked, %0d loop samples played in %0d runs of %0d, clock %0.3f to %0.3f ns after the sample time",
                 dac_checked, dac_played, dac_runs_seen, dac_start.size(), dac_phase_min, dac_phase_max);
        if (dac_checked == 0) fail("no DAC sample was clocked");
        foreach (dac_start[i])
            if (nominal_time(dac_start[i] + DAC_LATENCY) + DAC_CLOCK < $realtime) runs_due++;
        if (dac_runs_seen != runs_due)
            fail($sformatf("%0d of %0d DAC runs started", dac_runs_seen, runs_due));
        if (dac_start.size() != 0 && dac_played == 0) fail("no comb sample was played at the DAC");
    endtask

    // ========================================================================
    // SRAM traffic and rate windows
    // ========================================================================
    // Commands are counted at the pins at every sram_clk edge, as the SRAM
    // model takes them, and split by the regions of the memory map.
    localparam logic [20:0] RING_FIRST   = 21'h020000;
    localparam logic [20:0] CONFINED     = 21'h1F0000;
    longint      sram_loop_reads  = 0;
    longint      sram_other_reads = 0;
    longint      sram_main_writes = 0;
    longint      sram_top_writes  = 0;
    bit          main_first_open  = 1'b0;
    realtime     main_first       = 0.0;
    realtime     main_last        = 0.0;

    always @(posedge sram_clk) begin
        if (sram_ce_n === 1'b0) begin
            if (sram_we_n === 1'b1) begin
                if (sram_addr < RING_FIRST) sram_loop_reads++;
                else                        sram_other_reads++;
            end else if (sram_addr >= CONFINED) begin
                sram_top_writes++;
            end else begin
                sram_main_writes++;
                main_last = $realtime;
                if (main_first_open) begin
                    main_first      = $realtime;
                    main_first_open = 1'b0;
                end
            end
        end
    end

    task automatic run_measure();
        longint  counts [7];
        realtime begin_time;
        real     span_us;

        foreach (measure_begin[i]) begin
            wait_until(nominal_time(measure_begin[i]));
            begin_time      = $realtime;
            main_first_open = 1'b1;
            counts = '{sram_loop_reads, sram_other_reads, sram_main_writes, sram_top_writes,
                       link_frames, link_edges, dac_clocks};
            wait_until(nominal_time(measure_end[i]));
            span_us = ($realtime - begin_time) / 1000.0;
            $display("INFO    rate %0s: window %0.3f us", measure_label[i], span_us);
            $display("INFO    rate %0s: SRAM reads below 020000h %0d, %0.3f M words/s", measure_label[i],
                     sram_loop_reads - counts[0], (sram_loop_reads - counts[0]) / span_us);
            $display("INFO    rate %0s: SRAM reads from 020000h %0d, %0.3f M words/s", measure_label[i],
                     sram_other_reads - counts[1], (sram_other_reads - counts[1]) / span_us);
            $display("INFO    rate %0s: SRAM writes 020000h to 1EFFFFh %0d, %0.3f M words/s", measure_label[i],
                     sram_main_writes - counts[2], (sram_main_writes - counts[2]) / span_us);
            if (sram_main_writes != counts[2])
                $display("INFO    rate %0s: SRAM writes 020000h to 1EFFFFh from %0.3f us to %0.3f us, %0.6f ms",
                         measure_label[i], main_first / 1000.0, main_last / 1000.0,
                         (main_last - main_first) / 1.0e6);
            $display("INFO    rate %0s: SRAM writes from 1F0000h %0d, %0.3f M words/s", measure_label[i],
                     sram_top_writes - counts[3], (sram_top_writes - counts[3]) / span_us);
            $display("INFO    rate %0s: link %0d frames, %0.6f M frames/s, %0d clock edges, %0.6f Gb/s on 8 pairs",
                     measure_label[i], link_frames - counts[4], (link_frames - counts[4]) / span_us,
                     link_edges - counts[5], 8.0 * (link_edges - counts[5]) / span_us / 1000.0);
            $display("INFO    rate %0s: DAC %0d samples clocked, %0.3f M samples/s", measure_label[i],
                     dac_clocks - counts[6], (dac_clocks - counts[6]) / span_us);
        end
    endtask

    // ========================================================================
    // Unknown control outputs
    // ========================================================================
    int          unknown_errors = 0;

`ifdef FOUR_STATE
    // The output clocks wake this check at every edge, so only the Icarus
    // build watches them.
    logic [21:0] control_outputs;

    assign control_outputs = {host_irq, link_frame_p, link_clk_p, sram_ce_n, sram_we_n, sram_oe_n,
                              fe_spi_cs_n, link_data_p, sram_adv_n, sram_clk, dac_clk_p, fe_spi_sck};

    task automatic check_control(input string when);
        if ($realtime >= reset_end && $isunknown(control_outputs)) begin
            unknown_errors++;
            if (unknown_errors <= REPORT_LIMIT)
                fail($sformatf({"control output unknown %s: irq %b frame %b clk %b ce_n %b we_n %b oe_n %b",
                                " fe_cs_n %b data %b adv_n %b sram_clk %b dac_clk %b fe_sck %b"},
                               when, host_irq, link_frame_p, link_clk_p, sram_ce_n, sram_we_n, sram_oe_n,
                               fe_spi_cs_n, link_data_p, sram_adv_n, sram_clk, dac_clk_p, fe_spi_sck));
        end
    endtask
`else
    logic [16:0] control_outputs;

    assign control_outputs = {host_irq, link_frame_p, link_clk_p, sram_ce_n, sram_we_n, sram_oe_n,
                              fe_spi_cs_n, link_data_p};

    task automatic check_control(input string when);
        if ($realtime >= reset_end && $isunknown(control_outputs)) begin
            unknown_errors++;
            if (unknown_errors <= REPORT_LIMIT)
                fail($sformatf("control output unknown %s: irq %b frame %b clk %b ce_n %b we_n %b oe_n %b fe_cs_n %b data %b",
                               when, host_irq, link_frame_p, link_clk_p, sram_ce_n, sram_we_n, sram_oe_n,
                               fe_spi_cs_n, link_data_p));
        end
    endtask
`endif

    always @(control_outputs) check_control("after a change");

    initial begin
        #1;
        wait_until(reset_end);
        check_control("at the end of the reset sequence");
        sram_check = 1'b1;
    end

    // ========================================================================
    // Lane banks against the distributor
    // ========================================================================
    // At every frame boundary of each stage, when slot 0 of the next frame
    // reaches it, the bank of every lane in the crossbar, the Farrow
    // resampler and the equalizer must equal the bank that the distributor
    // recorded at the boundary of the frame that has just passed. The
    // crossbar keeps no bank, so the testbench keeps one from the apply bit
    // of each slot that it puts out. A frame without a record, such as frame
    // 0 after a repeated alignment, whose boundary the distributor never
    // takes, is not checked. The gate-level and four-state builds leave the
    // check out.
`ifndef GATE_LEVEL
`ifndef FOUR_STATE
    localparam int          BANK_STAGES = 3;
    localparam logic [31:0] LANE_MASK   = 32'((64'd1 << L) - 64'd1);

    string       bank_stage_name [BANK_STAGES] = '{"crossbar", "resampler", "equalizer"};
    logic [63:0] bank_record [8];
    longint      bank_record_of [8];
    logic        record_due = 1'b0;
    logic [31:0] record_frame;
    longint      bank_checks [BANK_STAGES] = '{0, 0, 0};
    int          bank_errors = 0;
    logic [63:0] crossbar_bank = '0;
    longint      stage_last [2][BANK_STAGES];

    logic        stage_valid [2][BANK_STAGES];
    logic [4:0]  stage_slot [2][BANK_STAGES];
    logic [31:0] stage_frame [2][BANK_STAGES];
    logic [31:0] stage_bank [2][BANK_STAGES];
    logic        crossbar_apply [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign stage_valid[b][0] = dut.g_band[b].u_lane_path.u_crossbar.xb_valid;
        assign stage_slot[b][0]  = dut.g_band[b].u_lane_path.u_crossbar.xb_slot;
        assign stage_frame[b][0] = dut.g_band[b].u_lane_path.u_crossbar.xb_frame;
        assign stage_bank[b][0]  = crossbar_bank[32*b +: 32];
        assign crossbar_apply[b] = dut.g_band[b].u_lane_path.u_crossbar.xb_apply;
        assign stage_valid[b][1] = dut.g_band[b].u_lane_path.u_farrow.tag_in.valid;
        assign stage_slot[b][1]  = dut.g_band[b].u_lane_path.u_farrow.tag_in.slot;
        assign stage_frame[b][1] = dut.g_band[b].u_lane_path.u_farrow.tag_in.frame;
        assign stage_bank[b][1]  = dut.g_band[b].u_lane_path.u_farrow.bank;
        assign stage_valid[b][2] = dut.g_band[b].u_lane_path.u_equalizer.tag_in.valid;
        assign stage_slot[b][2]  = dut.g_band[b].u_lane_path.u_equalizer.tag_in.slot;
        assign stage_frame[b][2] = dut.g_band[b].u_lane_path.u_equalizer.tag_in.frame;
        assign stage_bank[b][2]  = dut.g_band[b].u_lane_path.u_equalizer.bank;
    end

    initial begin
        for (int k = 0; k < 8; k++) bank_record_of[k] = -1;
        for (int b = 0; b < 2; b++) for (int s = 0; s < BANK_STAGES; s++) stage_last[b][s] = -1;
    end

    always @(posedge dut.clk_dsp) begin
        if (dut.rst_dsp) begin
            for (int k = 0; k < 8; k++) bank_record_of[k] = -1;
            for (int b = 0; b < 2; b++) for (int s = 0; s < BANK_STAGES; s++) stage_last[b][s] = -1;
            crossbar_bank = '0;
            record_due    = 1'b0;
        end else begin
            // the bank bits after each boundary, taken in the cycle after it
            if (record_due) begin
                bank_record[record_frame % 8]    = dut.u_update_loop.u_distributor.bank;
                bank_record_of[record_frame % 8] = record_frame;
            end
            record_due   = dut.u_update_loop.u_distributor.boundary;
            record_frame = dut.u_update_loop.u_distributor.boundary_frame;

            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < BANK_STAGES; s++) begin
                    if (!stage_valid[b][s]) continue;
                    if (stage_slot[b][s] == 5'd0 && stage_last[b][s] >= 0 && stage_frame[b][s] != stage_last[b][s]
                        && bank_record_of[stage_last[b][s] % 8] == stage_last[b][s]) begin
                        logic [31:0] want;
                        want = bank_record[stage_last[b][s] % 8][32*b +: 32];
                        bank_checks[s]++;
                        if ((stage_bank[b][s] & LANE_MASK) !== (want & LANE_MASK)) begin
                            bank_errors++;
                            if (bank_errors <= REPORT_LIMIT)
                                fail($sformatf("band %0d %s banks %08h after frame %0d, distributor %08h", b,
                                               bank_stage_name[s], stage_bank[b][s] & LANE_MASK,
                                               stage_last[b][s], want & LANE_MASK));
                            else
                                errors++;
                        end
                    end
                    stage_last[b][s] = stage_frame[b][s];
                end
                if (stage_valid[b][0] && crossbar_apply[b] && int'(stage_slot[b][0]) < L)
                    crossbar_bank[32 * b + int'(stage_slot[b][0])] ^= 1'b1;
            end
        end
    end

    task automatic report_banks();
        $display("INFO    lane banks compared with the distributor at %0d, %0d and %0d frame boundaries of the crossbar, resampler and equalizer, %0d differed",
                 bank_checks[0], bank_checks[1], bank_checks[2], bank_errors);
        if (bank_checks[0] == 0 || bank_checks[1] == 0 || bank_checks[2] == 0)
            fail("lane banks never compared with the distributor");
    endtask
`else
    task automatic report_banks();
    endtask
`endif
`else
    task automatic report_banks();
    endtask
`endif

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        real         limit_us;
        real         window_us;
        string       dump_path;
        real         preroll_us;
        int          short_last;
        real         phase_ns;

        if (!$value$plusargs("case=%s", case_dir)) stop_run("no +case=DIR given");
        for (int w = 0; w < FRAME_WORDS; w++) begin
            word_misses[w] = 0;
            word_bits[w]   = '0;
        end
        if (!$value$plusargs("commands=%s", command_file)) command_file = {case_dir, "/case.cmd"};
        if ($value$plusargs("dump=%s", dump_path)) begin
            dump_fd = $fopen(dump_path, "w");
            if (dump_fd == 0) stop_run($sformatf("cannot write %s", dump_path));
        end
        if (!$value$plusargs("expect_delay=%d", expect_delay)) expect_delay = -1;
        if (!$value$plusargs("pll_lock_cycles=%d", lock_cycles)) lock_cycles = 40;
        if ($value$plusargs("adc_phase_ns=%f", phase_ns)) adc_phase = phase_ns;
        if (!$value$plusargs("preroll_us=%f", preroll_us)) preroll_us = 1100.0;

        load_commands(command_file);
        if ($value$plusargs("last_frame=%d", short_last) && short_last < last_frame) last_frame = short_last;
        load_adc(0, {case_dir, "/adc0.hex"});
        load_adc(1, {case_dir, "/adc1.hex"});
        load_frames({case_dir, "/frames.hex"});
        if (last_frame < first_frame) stop_run("empty compare range");
        if (last_frame - first_frame + 1 > expected_frames)
            stop_run($sformatf("frames %0d to %0d compared, frames.hex holds %0d", first_frame, last_frame,
                               expected_frames));
        received = new[last_frame - first_frame + 1];

        reset_end   = REF_START + REF_PERIOD * (lock_cycles + 20);
        sample_zero = REF_START + REF_PERIOD * (lock_cycles + 60 + $rtoi(preroll_us * 10.0)) + adc_phase;
        time_limit  = nominal_time(sample_count + 4096);
        if ($value$plusargs("timeout_us=%f", limit_us)) time_limit = limit_us * 1000.0;
        if ($value$plusargs("window_us=%f", window_us)) window_end = window_us * 1000.0;
        if (window_end > 0.0 && window_end <= reset_end + 2000.0)
            stop_run($sformatf("window of %0.1f us ends before the first host reads", window_us));

        $display("INFO    case %0s: L %0d, P %0d, %0d samples, frames %0d to %0d of %0d, align at sample %0d",
                 case_name, case_lanes, case_period, sample_count, first_frame, last_frame, expected_frames,
                 align_sample);

        fork
            run_adc(0);
            run_adc(1);
            run_dsp_strobe();
            run_pps();
            run_ref_los();
            run_host();
            run_measure();
        join_none

        if (window_end > 0.0) begin
            wait_until(window_end);
            finish_window();
        end else begin
            fork
                begin
                    wait_until(time_limit);
                    fail($sformatf("simulation time limit of %0.1f us reached", time_limit / 1000.0));
                end
                wait (receive_done && host_done);
            join_any
            finish_run();
        end
    end

    // ========================================================================
    // Short window
    // ========================================================================
    // The window ends long before the compared frames, so it checks the
    // first host reads, the link framing and the control outputs only.
    task automatic finish_window();
        if (host_reads < 2) fail($sformatf("%0d of the first two host reads completed", host_reads));
        if (frames_seen == 0) fail("no link frame was received");

        $display("INFO    window of %0.1f us: frames seen %0d, aligned %0d, CRC errors %0d, framing errors %0d, host reads %0d",
                 window_end / 1000.0, frames_seen, frames_matched, crc_errors, framing_errors, host_reads);
        $display("INFO    frames not compared in a window run");
        if (errors != 0) $fatal(1, "case %0s failed with %0d errors", case_name, errors);
        $display("PASS    case %0s", case_name);
        $finish;
    endtask

    task automatic finish_run();
        int missing = 0;

        if (dump_fd != 0) $fclose(dump_fd);
        if (frames_seen == 0) fail("no link frame was received");
        else if (frames_matched == 0) fail("no aligned link frame was received");
        foreach (received[i])
            if (!received[i] && !skipped(first_frame + i)) missing++;
        if (missing != 0) fail($sformatf("%0d compared frames were never received", missing));
        if (host_made != host_kind.size())
            fail($sformatf("%0d of %0d host transactions of the case were made", host_made, host_kind.size()));

        $display("INFO    frames seen %0d, aligned %0d, CRC errors %0d, framing errors %0d, host reads %0d",
                 frames_seen, frames_matched, crc_errors, framing_errors, host_reads);
`ifdef GATE_LEVEL
        $display("INFO    cut by a link reset: %0d frames, %0d framing events", cut_frames, cut_framing);
`else
        $display("INFO    cut by a link reset: %0d frames, %0d framing events; divider restarts %0d",
                 cut_frames, cut_framing, dut.u_link_tx.phase_restarts);
`endif
        for (int w = 0; w < FRAME_WORDS; w++)
            if (word_misses[w] != 0)
                $display("INFO    word %2d differs in %0d frames, bits %08h, first in frame %0d: %08h, expected %08h",
                         w, word_misses[w], word_bits[w], word_first[w], word_got[w], word_want[w]);
        if (delay_frames > 0)
            $display("INFO    pin-to-link delay %0d samples, measured %0.3f to %0.3f over %0d frames",
                     delay_reference, delay_min, delay_max, delay_frames);
        report_link_rate();
        report_realignment();
        report_dac();
        report_banks();
        if (earlier_frames != 0)
            $display("INFO    %0d frames of an earlier count not compared", earlier_frames);
        $display("%0d passed, %0d failed", frames_passed, frames_failed + missing);

        // Coverage data is written only after $finish, so a coverage run
        // ends a failed case that way and is judged by its log.
        if (errors != 0 || frames_failed + missing != 0 || frames_passed == 0) begin
            if ($test$plusargs("finish_on_failure")) begin
                $display("FAIL    case %0s with %0d errors", case_name, errors);
                $finish;
            end else begin
                $fatal(1, "case %0s failed with %0d errors", case_name, errors);
            end
        end else begin
            $display("PASS    case %0s", case_name);
            $finish;
        end
    endtask

endmodule
