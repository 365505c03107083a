// ============================================================================
// lanes_tb.sv   lane path testbench, file-driven
// ============================================================================

module lanes_tb #(
    parameter int BAND = 0,
    parameter int L    = 26
);

    logic clk = 1'b0;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Stimulus fields
    // ------------------------------------------------------------------------
    logic               rst = 1'b1;
    logic               fb_valid = 1'b0;
    logic [4:0]         fb_bin = '0;
    logic signed [17:0] fb_i = '0, fb_q = '0;
    logic [31:0]        fb_frame = '0, fb_frame_next = '0;
    logic               fb_bad = 1'b0;
    logic               rb_wr = 1'b0, rb_rd = 1'b0;
    logic [15:0]        rb_addr = '0;
    logic [31:0]        rb_wdata = '0;
    logic               flip_request = 1'b0, sat_clear = 1'b0, untrained_invalid = 1'b0;
    logic               coef_we = 1'b0, coef_band = 1'b0;
    logic [4:0]         coef_slot = '0;
    logic [2:0]         coef_sel = '0;
    logic [35:0]        coef_data = '0;
    logic               apply_valid = 1'b0;
    logic [31:0]        apply_frame = '0, apply_mask = '0;
    logic               u_load = 1'b0, probe = 1'b0;
    logic [31:0]        u_value = '0;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic [31:0]        untrained_mask;
    logic [31:0]        rb_rdata, sat_count, xb_frame, xb_flip_frame, xb_changed_mask;
    logic               rb_ack, flip_pending, xb_start, xb_flip;
    logic               eq_valid, eq_bad, eq_disabled, eq_untrained;
    logic [4:0]         eq_slot, rq_slot;
    logic [31:0]        eq_frame, rq_frame;
    logic signed [17:0] eq_i, eq_q;
    logic               rq_valid, rq_invalid;
    logic signed [7:0]  rq_i, rq_q;
    logic [159:0]       lane_bin;

    lane_path #(
        .BAND (BAND),
        .L    (L)
    ) dut (
        .clk               (clk),
        .rst               (rst),
        .fb_valid          (fb_valid),
        .fb_bin            (fb_bin),
        .fb_i              (fb_i),
        .fb_q              (fb_q),
        .fb_frame_next     (fb_frame_next),
        .fb_bad            (fb_bad),
        .rb_wr             (rb_wr),
        .rb_rd             (rb_rd),
        .rb_addr           (rb_addr),
        .rb_wdata          (rb_wdata),
        .rb_rdata          (rb_rdata),
        .rb_ack            (rb_ack),
        .flip_request      (flip_request),
        .flip_pending      (flip_pending),
        .sat_clear         (sat_clear),
        .sat_count         (sat_count),
        .untrained_invalid (untrained_invalid),
        .coef_we           (coef_we),
        .coef_band         (coef_band),
        .coef_slot         (coef_slot),
        .coef_sel          (coef_sel),
        .coef_data         (coef_data),
        .apply_valid       (apply_valid),
        .apply_frame       (apply_frame),
        .apply_mask        (apply_mask),
        .untrained_mask    (untrained_mask),
        .xb_start          (xb_start),
        .xb_frame          (xb_frame),
        .xb_flip           (xb_flip),
        .xb_flip_frame     (xb_flip_frame),
        .xb_changed_mask   (xb_changed_mask),
        .eq_valid          (eq_valid),
        .eq_slot           (eq_slot),
        .eq_frame          (eq_frame),
        .eq_i              (eq_i),
        .eq_q              (eq_q),
        .eq_bad            (eq_bad),
        .eq_disabled       (eq_disabled),
        .eq_untrained      (eq_untrained),
        .lane_bin          (lane_bin),
        .rq_valid          (rq_valid),
        .rq_slot           (rq_slot),
        .rq_frame          (rq_frame),
        .rq_i              (rq_i),
        .rq_q              (rq_q),
        .rq_invalid        (rq_invalid)
    );

    // ------------------------------------------------------------------------
    // Distributor stand-in
    // ------------------------------------------------------------------------
    // Changed lanes become untrained and applied lanes trained, both updated
    // with the crossbar frame start as the distributor contract asks.
    always_ff @(posedge clk) begin
        if (u_load)
            untrained_mask <= u_value;
        else if (xb_start)
            untrained_mask <= (untrained_mask & ~(apply_valid && apply_frame == xb_frame ? apply_mask : 32'd0))
                            | (xb_flip ? xb_changed_mask : 32'd0);
    end

    // ------------------------------------------------------------------------
    // Drive and log at the falling edge
    // ------------------------------------------------------------------------
    // The lane path takes the bin frame a cycle ahead, so the file is read a
    // line ahead of the cycle that it drives.
    int    stim, log_file, cycle, fields, ahead_fields;
    string stim_path, log_path, line, ahead;
    logic [31:0] skip [5];

    initial begin
        if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "no +stim");
        if (!$value$plusargs("log=%s", log_path))   $fatal(1, "no +log");
        stim     = $fopen(stim_path, "r");
        log_file = $fopen(log_path, "w");
        if (stim == 0 || log_file == 0) $fatal(1, "cannot open files");
        cycle = 0;
        ahead = "";
        void'($fgets(ahead, stim));

        forever begin
            @(negedge clk);

            if (rq_valid)
                $fdisplay(log_file, "R %0d %08x %0d %0d %0d %0d", cycle, rq_frame, rq_slot, rq_i, rq_q, rq_invalid);
            if (eq_valid)
                $fdisplay(log_file, "E %0d %08x %0d %0d %0d %0d %0d %0d", cycle, eq_frame, eq_slot, eq_i, eq_q,
                          eq_bad, eq_disabled, eq_untrained);
            if (eq_valid && 32'(eq_slot) < L)
                $fdisplay(log_file, "B %0d %0d %0d", cycle, eq_slot, lane_bin[5*eq_slot +: 5]);
            if (dut.fr_valid)
                $fdisplay(log_file, "F %0d %08x %0d %0d %0d", cycle, dut.fr_frame, dut.fr_slot, dut.fr_i, dut.fr_q);
            if (xb_start)
                $fdisplay(log_file, "T %0d %08x", cycle, xb_frame);
            if (xb_flip)
                $fdisplay(log_file, "X %0d %08x %08x", cycle, xb_flip_frame, xb_changed_mask);
            if (rb_ack)
                $fdisplay(log_file, "A %0d %08x", cycle, rb_rdata);
            if (probe)
                $fdisplay(log_file, "S %0d %08x", cycle, sat_count);
            if (dut.u_crossbar.tag[3].flip && dut.u_crossbar.done)
                $fdisplay(log_file, "Z %0d frame done with the changed mask of a flip", cycle);
            if (rst && (rq_valid || eq_valid || rb_ack || xb_start))
                $fdisplay(log_file, "Z %0d output during reset", cycle);

            line  = ahead;
            ahead = "";
            void'($fgets(ahead, stim));
            fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                             rst, fb_valid, fb_bin, fb_i, fb_q, fb_frame, fb_bad,
                             rb_wr, rb_rd, rb_addr, rb_wdata, flip_request, sat_clear, untrained_invalid,
                             coef_we, coef_band, coef_slot, coef_sel, coef_data,
                             apply_valid, apply_frame, apply_mask, u_load, u_value, probe);
            ahead_fields = $sscanf(ahead, "%h %h %h %h %h %h",
                                   skip[0], skip[1], skip[2], skip[3], skip[4], fb_frame_next);
            if (ahead_fields != 6) fb_frame_next = fb_frame;
            if (fields != 25) begin
                $fdisplay(log_file, "END %0d", cycle);
                $fclose(log_file);
                $finish;
            end
            cycle++;
        end
    end

endmodule
