// ============================================================================
// tb_filterbank.sv   file-driven testbench for the filterbank
// ============================================================================

module tb_filterbank #(
    parameter string PROTOTYPE_FILE  = "rtl/gen/prototype.mem",
    parameter string PRETWIDDLE_FILE = "rtl/gen/pretwiddle.mem",
    parameter string TWIDDLE_FILE    = "rtl/gen/fft_twiddle.mem"
);

    string stimulus_path;
    string response_path;

    logic               clk;
    logic               rst = 1'b1;
    logic               rst_out;

    assign rst_out = rst;
    logic [4:0]         tl_slot = '0;
    logic [4:0]         tl_slot_next = '0;
    logic [31:0]        tl_frame = '0;
    logic signed [13:0] in_sample = '0;
    logic               in_bad = 1'b0;
    logic               fb_valid;
    logic [4:0]         fb_bin;
    logic signed [17:0] fb_i;
    logic signed [17:0] fb_q;
    logic [31:0]        fb_frame;
    logic [31:0]        fb_frame_next;
    logic               fb_bad;

    filterbank #(
        .PROTOTYPE_FILE  (PROTOTYPE_FILE),
        .PRETWIDDLE_FILE (PRETWIDDLE_FILE),
        .TWIDDLE_FILE    (TWIDDLE_FILE)
    ) dut (.*);

    initial clk = 1'b0;
    always #5 clk = !clk;

    // ------------------------------------------------------------------------
    // Stimulus and response
    // ------------------------------------------------------------------------

    // One stimulus line per cycle: reset, slot, frame, sample, bad (hex).
    // One response line per valid bin: cycle, bin, I, Q, frame, bad.
    int stimulus;
    int response;
    int cycle = 0;
    int fields;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] next_rst, next_slot, next_frame, next_sample, next_bad;
    logic [31:0] ahead_rst, ahead_slot, ahead_frame, ahead_sample, ahead_bad;
    /* verilator lint_on UNUSEDSIGNAL */
    int          ahead_fields;

    // The filterbank also takes the slot of the next cycle, so the file is
    // read a line ahead.
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus");
        if (!$value$plusargs("response=%s", response_path)) $fatal(1, "no +response");
        stimulus = $fopen(stimulus_path, "r");
        response = $fopen(response_path, "w");
        if (stimulus == 0 || response == 0) $fatal(1, "cannot open files");

        fields = $fscanf(stimulus, "%h %h %h %h %h\n",
                         next_rst, next_slot, next_frame, next_sample, next_bad);
        while (fields == 5) begin
            ahead_fields = $fscanf(stimulus, "%h %h %h %h %h\n",
                                   ahead_rst, ahead_slot, ahead_frame, ahead_sample, ahead_bad);
            if (ahead_fields != 5) ahead_slot = next_slot + 1;
            @(negedge clk);
            rst          = next_rst[0];
            tl_slot      = next_slot[4:0];
            tl_slot_next = ahead_slot[4:0];
            tl_frame     = next_frame;
            in_sample    = next_sample[13:0];
            in_bad       = next_bad[0];
            @(posedge clk);
            cycle++;
            fields      = ahead_fields;
            next_rst    = ahead_rst;
            next_slot   = ahead_slot;
            next_frame  = ahead_frame;
            next_sample = ahead_sample;
            next_bad    = ahead_bad;
        end
        $fclose(response);
        $finish;
    end

    // The stimulus of cycle c is sampled at edge c; outputs are logged with
    // the index of the edge that registered them.
    always @(posedge clk) begin
        #1;
        if (fb_valid)
            $fwrite(response, "%0d %0d %0d %0d %0d %0d\n",
                    cycle, fb_bin, fb_i, fb_q, fb_frame, fb_bad);
    end

    // fb_frame_next leads fb_frame by one cycle
    logic [31:0] frame_ahead;

    always @(posedge clk) frame_ahead <= fb_frame_next;

    always @(negedge clk) begin
        if (cycle > 1 && fb_frame !== frame_ahead)
            $fatal(1, "cycle %0d: fb_frame %08x, fb_frame_next a cycle earlier %08x",
                   cycle, fb_frame, frame_ahead);
    end

endmodule
