// ============================================================================
// tb_link.sv   link framer and transmitter testbench
// ============================================================================

`timescale 1ns/1ps

module tb_link;

    parameter int LANES  = 24;
    parameter int ARRIVE = 420;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic clk_edge = 1'b0;
    logic clk_dsp  = 1'b0;
    logic arst_dsp = 1'b1;
    logic arst_link = 1'b0;
    logic rst_dsp;

    // every other rising edge of the edge clock lines up with a dsp edge
    always #2.5 clk_edge = ~clk_edge;
    initial begin
        #2.5;
        forever #5 clk_dsp = ~clk_dsp;
    end

    reset_sync u_dsp_reset (.clk(clk_dsp), .arst(arst_dsp), .rst(rst_dsp));

    // ========================================================================
    // Timeline and requantizer streams
    // ========================================================================
    logic [4:0]  tl_slot;
    logic [31:0] tl_frame;
    logic        realign = 1'b0;
    int          segment = 0;
    int          missing_frame = -1;
    int          stall_first = -1;
    int          stall_last  = -1;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            tl_slot  <= '0;
            tl_frame <= '0;
        end else if (realign) begin
            tl_slot  <= '0;
            tl_frame <= '0;
        end else begin
            tl_slot <= tl_slot + 1'b1;
            if (tl_slot == 5'd31) tl_frame <= tl_frame + 1'b1;
        end
    end

    logic        rq_valid [2];
    logic [4:0]  rq_slot  [2];
    logic [31:0] rq_frame [2];
    logic [7:0]  rq_i     [2];
    logic [7:0]  rq_q     [2];
    logic        rq_invalid [2];

    logic        ref_lost = 1'b0, adc0_lost = 1'b0, adc1_lost = 1'b0;
    logic        aligned = 1'b0, training_frozen = 1'b0;
    logic [7:0]  epoch = 8'd0;
    logic        pps = 1'b0;
    logic [23:0] pps_tag;
    logic [31:0] pps_frame;
    logic        pps_event;

    int stim;
    int pins;

    function automatic logic [7:0] sample_value(int frame, int slot, int band, int part);
        return 8'((frame * 37 + slot * 11 + band * 101 + part * 53 + segment * 7) ^ (frame >> 3));
    endfunction

    // streams leave ARRIVE cycles after the first sample of their frame
    always @(posedge clk_dsp) begin
        longint position;
        int     frame;
        int     slot;
        position = longint'(tl_frame) * 32 + longint'(tl_slot) - ARRIVE;
        frame    = int'(position >>> 5);
        slot     = int'(position & 31);
        for (int b = 0; b < 2; b++) begin
            rq_valid[b]   <= position >= 0 && !(frame == missing_frame && slot == 5)
                             && !(frame >= stall_first && frame <= stall_last);
            rq_slot[b]    <= 5'(slot);
            rq_frame[b]   <= 32'(frame);
            rq_i[b]       <= slot < LANES ? sample_value(frame, slot, b, 0) : 8'd0;
            rq_q[b]       <= slot < LANES ? sample_value(frame, slot, b, 1) : 8'd0;
            rq_invalid[b] <= slot >= LANES || ((frame + slot + b) % 7 == 0);
        end
        if (position >= 0 && slot < LANES && !rst_dsp)
            for (int b = 0; b < 2; b++)
                $fdisplay(stim, "S %0d %0d %0d %0d %0d %0d %0d", segment, frame, b, slot,
                          sample_value(frame, slot, b, 0), sample_value(frame, slot, b, 1),
                          (frame + slot + b) % 7 == 0);
        if (position >= 0 && slot == 0 && (frame == missing_frame
                                           || (frame >= stall_first && frame <= stall_last)))
            $fdisplay(stim, "M %0d %0d", segment, frame);
    end

    // status changes in mid-frame, so sampling in slot 0 is visible
    always @(posedge clk_dsp) begin
        if (tl_slot == 5'd13) begin
            {training_frozen, aligned, adc1_lost, adc0_lost, ref_lost} <= 5'(tl_frame * 3 + 1);
            epoch <= 8'(tl_frame * 5 + 3);
        end
        if (tl_slot == 5'd0 && !rst_dsp)
            $fdisplay(stim, "H %0d %0d %0d %0d %0d %0.3f", segment, tl_frame,
                      {training_frozen, aligned, adc1_lost, adc0_lost, ref_lost}, pps_tag, epoch,
                      $realtime - 10.0);
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    logic        lf_valid, lf_first;
    logic [31:0] lf_word;
    logic        late_event;
    logic [15:0] late_count;
    logic        link_phase_good;
    logic [7:0]  phase_restarts;
    logic [7:0]  link_data;
    logic        link_frame, link_clk;

    pps_timer u_pps (
        .clk       (clk_dsp),
        .rst       (rst_dsp),
        .pps       (pps),
        .tl_slot   (tl_slot),
        .tl_frame  (tl_frame),
        .pps_tag   (pps_tag),
        .pps_frame (pps_frame),
        .pps_event (pps_event)
    );

    link_framer #(.LANES(LANES)) u_framer (
        .clk             (clk_dsp),
        .rst             (rst_dsp),
        .tl_slot         (tl_slot),
        .tl_frame        (tl_frame),
        .rq0_valid       (rq_valid[0]),
        .rq0_slot        (rq_slot[0]),
        .rq0_frame       (rq_frame[0]),
        .rq0_i           (rq_i[0]),
        .rq0_q           (rq_q[0]),
        .rq0_invalid     (rq_invalid[0]),
        .rq1_valid       (rq_valid[1]),
        .rq1_slot        (rq_slot[1]),
        .rq1_frame       (rq_frame[1]),
        .rq1_i           (rq_i[1]),
        .rq1_q           (rq_q[1]),
        .rq1_invalid     (rq_invalid[1]),
        .ref_lost        (ref_lost),
        .adc0_lost       (adc0_lost),
        .adc1_lost       (adc1_lost),
        .aligned         (aligned),
        .training_frozen (training_frozen),
        .pps_tag         (pps_tag),
        .epoch           (epoch),
        .lf_valid        (lf_valid),
        .lf_first        (lf_first),
        .lf_word         (lf_word),
        .late_event      (late_event),
        .late_count      (late_count)
    );

    link_tx u_tx (
        .clk_dsp         (clk_dsp),
        .rst_dsp         (rst_dsp),
        .clk_edge        (clk_edge),
        .arst_link       (arst_link),
        .lf_valid        (lf_valid),
        .lf_first        (lf_first),
        .lf_word         (lf_word),
        .link_phase_good (link_phase_good),
        .phase_restarts  (phase_restarts),
        .link_data       (link_data),
        .link_frame      (link_frame),
        .link_clk        (link_clk)
    );

    // releases on the dsp timeline
    always @(posedge clk_dsp) begin
        // Sampled values belong to the cycle that ends at this edge.
        if (u_framer.release_now)
            $fdisplay(stim, "R %0d %0d %0.3f", segment, tl_frame - 16, $realtime - 10.0);
        if (late_event)
            $fdisplay(stim, "L %0d %0d", segment, late_count);
    end

    // ========================================================================
    // Link receiver
    // ========================================================================
    logic [3:0]  nibble [8];
    logic [31:0] words [32];
    int          bit_index = 0;
    int          word_index = 32;
    logic        frame_last = 1'b0;
    real         frame_time;
    int          frames_received = 0;

    always @(link_frame) if (link_frame) frame_time = $realtime;

    always @(posedge pps) $fdisplay(stim, "Q %0d %0.3f", segment, $realtime);

    always @(link_clk) begin
        if (link_frame && !frame_last) begin
            bit_index  = 0;
            word_index = 0;
        end
        frame_last = link_frame;
        if (word_index < 32) begin
            for (int j = 0; j < 8; j++) nibble[j] = {nibble[j][2:0], link_data[j]};
            bit_index++;
            if (bit_index == 4) begin
                for (int j = 0; j < 8; j++) words[word_index][4*j +: 4] = nibble[j];
                bit_index = 0;
                word_index++;
                if (word_index == 32) begin
                    $fwrite(pins, "F %0.3f", frame_time);
                    for (int w = 0; w < 32; w++) $fwrite(pins, " %08x", words[w]);
                    $fwrite(pins, "\n");
                    frames_received++;
                end
            end
        end
    end

    // quiet pins while the link domain is held
    logic quiet_check = 1'b0;
    int   quiet_errors = 0;

    always @(clk_edge) begin
        if (quiet_check && (link_frame !== 1'b0 || link_data !== 8'd0)) quiet_errors++;
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    int errors = 0;

    task automatic wait_frames(int count);
        repeat (32 * count) @(posedge clk_dsp);
    endtask

    task automatic wait_phase(string phase);
        int timeout = 0;
        while (!link_phase_good && timeout < 20000) begin
            @(posedge clk_dsp);
            timeout++;
        end
        if (!link_phase_good) begin
            $display("FAIL %s: link phase never good", phase);
            errors++;
        end
    endtask

    initial begin
        stim = $fopen("stim.txt", "w");
        pins = $fopen("pins.txt", "w");
        $fdisplay(stim, "P %0d", LANES);

        // power-up with the divider in the wrong phase
        // Without slip the first start is wrong here. The retry releases the
        // divider one edge clock period later, which must correct it.
        u_tx.u_divider.slip = 1'b0;
        #53 arst_dsp = 1'b0;
        wait_phase("power-up");
        $fdisplay(stim, "C power-up restarts %0d", phase_restarts);
        if (phase_restarts != 8'd1) begin
            $display("FAIL power-up: %0d restarts, expected 1", phase_restarts);
            errors++;
        end

        // traffic with PPS edges, a missing slot and a stalled stream
        missing_frame = 30;
        stall_first   = 40;
        stall_last    = 42;
        wait_frames(6);
        pps = 1'b1;
        wait_frames(1);
        pps = 1'b0;
        wait_frames(20);
        #3.1 pps = 1'b1;
        wait_frames(2);
        pps = 1'b0;
        wait_frames(20);

        // link reset in mid-frame
        repeat (11) @(posedge clk_dsp);
        #1 arst_link = 1'b1;
        $fdisplay(stim, "X %0.3f", $realtime);
        #100 quiet_check = 1'b1;
        if (link_phase_good) begin
            $display("FAIL link reset: link_phase_good stayed high");
            errors++;
        end
        #540 quiet_check = 1'b0;
        arst_link = 1'b0;
        $fdisplay(stim, "Y %0.3f", $realtime);
        wait_frames(2);
        if (!link_phase_good) begin
            $display("FAIL link reset: link_phase_good not back");
            errors++;
        end
        wait_frames(22);

        if (late_count != 16'd4) begin
            $display("FAIL late count %0d, expected 4", late_count);
            errors++;
        end
        missing_frame = -1;
        stall_first   = -1;
        stall_last    = -1;

        // global realignment
        @(posedge clk_dsp);
        #1 realign = 1'b1;
        @(posedge clk_dsp);
        #1 realign = 1'b0;
        segment++;
        wait_frames(30);

        // relock: dsp reset, divider restarted, wrong phase twice
        // Setting slip after the first retry cancels the retry's shift, so
        // the second start is wrong as well and the third is right.
        u_tx.u_divider.slip = 1'b0;
        #1 arst_dsp = 1'b1;
        $fdisplay(stim, "X %0.3f", $realtime);
        segment++;
        #200 arst_dsp = 1'b0;
        wait (phase_restarts == 8'd1);
        u_tx.u_divider.slip = 1'b1;
        wait_phase("relock");
        $fdisplay(stim, "Y %0.3f", $realtime);
        $fdisplay(stim, "C relock restarts %0d", phase_restarts);
        if (phase_restarts != 8'd2) begin
            $display("FAIL relock: %0d restarts, expected 2", phase_restarts);
            errors++;
        end
        wait_frames(40);

        if (quiet_errors != 0) begin
            $display("FAIL link reset: pins active %0d times while held", quiet_errors);
            errors++;
        end
        if (late_count != 16'd0) begin
            $display("FAIL late count %0d after relock, expected 0", late_count);
            errors++;
        end
        $display("frames received %0d, late %0d, restarts %0d", frames_received, late_count,
                 phase_restarts);
        $fdisplay(stim, "E %0d", errors);
        if (errors == 0) $display("PASS tb_link");
        else             $display("FAIL tb_link %0d errors", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL tb_link: time-out");
        $finish;
    end

endmodule
