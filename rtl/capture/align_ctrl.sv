// ============================================================================
// align_ctrl.sv   strobe timeline, band release and alignment checks
// ============================================================================

module align_ctrl #(
    parameter int RELEASE = 12,
    parameter int COPIES  = 1
) (
    input  logic             clk_dsp,
    input  logic             rst_dsp,
    input  logic [COPIES-1:0] rst_copy,

    input  logic             strobe_pad,
    input  logic [6:0]       strobe_delay,
    input  logic             strobe_phase,
    input  logic             align_enable,
    input  logic             ref_hold,
    input  logic [1:0]       band_lost,
    input  logic [1:0]       band_reset,

    output logic [1:0]       rd_en,
    input  logic [1:0][13:0] rd_sample,
    input  logic [1:0]       rd_marker,
    input  logic [1:0]       rd_empty,
    input  logic [1:0][4:0]  rd_level,
    input  logic [1:0][4:0]  rd_level_fall,
    input  logic [1:0]       overflow,

    output logic [4:0]       tl_slot,
    output logic [31:0]      tl_frame,
    output logic             tl_aligned,
    output logic [COPIES-1:0][4:0]  copy_slot,
    output logic [COPIES-1:0][4:0]  copy_slot_next,
    output logic [COPIES-1:0][31:0] copy_frame,
    output logic [COPIES-1:0]       copy_aligned,
    output logic [1:0][13:0] in_sample,
    output logic [1:0]       in_bad,

    output logic             realign,
    output logic             realign_loop,
    output logic             strobe_seen,
    output logic             check_failed,
    output logic [1:0]       band_fault,
    output logic [1:0]       released,
    output logic [31:0]      strobes,
    output logic             ref_lost,
    output logic             edge_early,
    output logic             edge_late
);

    logic       strobe_rise;
    logic       strobe_fall;
    logic       strobe_reg;
    logic       strobe_last;
    logic       strobe_any_last;
    logic       strobe_edge;
    logic       pending;
    logic [4:0] countdown;
    logic       ref_lost_now;
    logic       decide;
    logic       global_pass;
    logic       global_align;
    logic [1:0] head_marked;
    logic [1:0] band_pass;
    logic [1:0] band_release;
    logic [1:0] fault;
    logic [1:0] passes;
    logic       pass_ready;

    // ------------------------------------------------------------------------
    // Strobe capture
    // ------------------------------------------------------------------------
    ddr_input u_strobe (
        .clk_dsp     (clk_dsp),
        .rst_dsp     (rst_dsp),
        .delay_steps (strobe_delay),
        .pad         (strobe_pad),
        .clk_capture (clk_dsp),
        .q_rise      (strobe_rise),
        .q_fall      (strobe_fall)
    );

    // The strobe cycle t_s is the first cycle with strobe_reg high.
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            strobe_reg      <= 1'b0;
            strobe_last     <= 1'b1;
            strobe_any_last <= 1'b1;
            edge_early      <= 1'b0;
            edge_late       <= 1'b0;
        end else begin
            strobe_reg      <= strobe_phase ? strobe_fall : strobe_rise;
            strobe_last     <= strobe_reg;
            strobe_any_last <= strobe_rise || strobe_fall;
            edge_early      <= strobe_rise && !strobe_any_last;
            edge_late       <= strobe_fall && !strobe_rise && !strobe_any_last;
        end
    end

    assign strobe_edge = strobe_reg && !strobe_last && align_enable;

    // ------------------------------------------------------------------------
    // Release countdown
    // ------------------------------------------------------------------------
    // decide is cycle t_s + R - 1, so the words read in it enter the
    // filterbank at t_s + R. Strobes during a countdown are ignored.
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            pending   <= 1'b0;
            countdown <= '0;
        end else if (strobe_edge && !pending) begin
            pending   <= 1'b1;
            countdown <= 5'(RELEASE - 2);
        end else if (pending) begin
            countdown <= countdown - 1'b1;
            if (countdown == '0) pending <= 1'b0;
        end
    end

    // Decision registers
    // decide, global_pass and global_align are each loaded from a register
    // that holds their next value, and those registers are formed another
    // cycle ahead from the countdown and the timeline. Every timeline copy
    // loads the alignment from that register too, because the copies lie
    // across the die. pass_next leaves out the alignment of its own cycle,
    // which never meets a decision, because decide_next is never high in two
    // cycles running. Synthesis merges registers with one input unless every
    // one of them is kept, the original too.
    logic decide_next;
    logic pass_next;
    logic align_next;
    logic decide_early;
    logic pass_early;

    if (RELEASE < 3) begin : g_release_check
        $error("align_ctrl: RELEASE must be at least 3 for the early decision");
    end

    assign decide_early = pending ? countdown == 5'd2 : strobe_edge && 5'(RELEASE - 2) == 5'd1;
    assign pass_early   = !global_align && tl_aligned && tl_slot == 5'd29 && tl_frame[7:0] == 8'hFF;

    (* keep *)
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            decide_next  <= 1'b0;
            pass_next    <= 1'b0;
            align_next   <= 1'b0;
            decide       <= 1'b0;
            global_pass  <= 1'b0;
            global_align <= 1'b0;
        end else begin
            decide_next  <= decide_early;
            pass_next    <= pass_early;
            align_next   <= decide_early && !pass_early;
            decide       <= decide_next;
            global_pass  <= pass_next;
            global_align <= align_next;
        end
    end

    // ------------------------------------------------------------------------
    // Timeline
    // ------------------------------------------------------------------------
    // The update loop takes its own copy of realign, because it lies on the
    // far side of the die from the flags and the reset request.
    (* keep *)
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) realign <= 1'b0;
        else         realign <= global_align;
    end

    (* keep *)
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) realign_loop <= 1'b0;
        else         realign_loop <= global_align;
    end

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            tl_slot    <= '0;
            tl_frame   <= '0;
            tl_aligned <= 1'b0;
        end else begin
            if (global_align) begin
                tl_slot    <= '0;
                tl_frame   <= '0;
                tl_aligned <= 1'b1;
            end else begin
                tl_slot <= tl_slot + 1'b1;
                if (tl_slot == 5'd31) tl_frame <= tl_frame + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timeline copies
    // ------------------------------------------------------------------------
    // Each unit that decodes the timeline gets its own counter, reset with the
    // unit, so that its decodes stay local. Each copy equals the timeline in
    // every cycle, and keep stops synthesis merging the copies. The slot a
    // copy takes at the next edge is given too, for units that read a table
    // a cycle ahead; the reset copy is sampled as data there.
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        logic [4:0]  slot;
        logic [31:0] frame;
        logic        aligned;
        (* keep *) logic align_here;

        (* keep *)
        always_ff @(posedge clk_dsp or posedge rst_copy[c]) begin
            if (rst_copy[c]) align_here <= 1'b0;
            else             align_here <= align_next;
        end

        (* keep *)
        always_ff @(posedge clk_dsp or posedge rst_copy[c]) begin
            if (rst_copy[c]) begin
                slot    <= '0;
                frame   <= '0;
                aligned <= 1'b0;
            end else if (align_here) begin
                slot    <= '0;
                frame   <= '0;
                aligned <= 1'b1;
            end else begin
                slot <= slot + 1'b1;
                if (slot == 5'd31) frame <= frame + 1'b1;
            end
        end

        assign copy_slot[c]      = slot;
        assign copy_slot_next[c] = rst_copy[c] || align_here ? 5'd0 : slot + 5'd1;
        assign copy_frame[c]   = frame;
        assign copy_aligned[c] = aligned;
    end

    // ------------------------------------------------------------------------
    // Band read and release
    // ------------------------------------------------------------------------
    // An armed band drops words and holds a marked word only while a release
    // is pending. A global alignment re-arms both bands at the same strobe.
    for (genvar b = 0; b < 2; b++) begin : g_band
        assign head_marked[b]  = rd_marker[b] && !rd_empty[b];
        assign band_release[b] = decide && head_marked[b] && (!released[b] || global_align);
        assign band_pass[b]    = !released[b] || head_marked[b];

        always_comb begin
            if (released[b])
                rd_en[b] = 1'b1;
            else if (band_release[b])
                rd_en[b] = 1'b1;
            else
                rd_en[b] = !rd_empty[b] && !(rd_marker[b] && pending);
        end

        // Faults and taken words
        // A checked band faults when its FIFO runs empty or over, when its
        // clock gap check fires, on a marked word outside a decision, and on
        // an unmarked word at a decision that is not a global alignment. A word is taken into the filterbank when
        // it is read without a fault. The terms from the band's own registers
        // are formed apart, so the FIFO flags enter only the last two LUT
        // levels of take.
        (* keep *) logic checked;
        (* keep *) logic take_marked;
        (* keep *) logic take_unmarked;
        logic overrun;
        logic take;
        logic gap;

        assign checked       = released[b] && !band_reset[b];
        assign overrun       = checked && (overflow[b] || rd_level[b][4] || gap);
        assign take_marked   = decide && (!released[b] || global_align || (!band_reset[b] && !band_lost[b]));
        assign take_unmarked = checked && !band_lost[b] && (!decide || global_align);

        assign fault[b] = overrun || (checked && (rd_empty[b] || (rd_marker[b] ? !decide : decide && !global_align)));
        assign take     = !rd_empty[b] && !overrun && (rd_marker[b] ? take_marked : take_unmarked);

        // Clock gap check
        // A released band reads a word in every cycle, so its FIFO level
        // moves only with the phase of the ADC clock against clk_dsp. The
        // sum of the levels seen on both edges of clk_dsp places that phase
        // in steps of half a cycle. A phase wander within 2.5 ns either way
        // spans at most two adjacent steps, and every missing sample moves
        // the sum by two steps, so a band whose sum has spread over three
        // steps since its release has lost samples. The sum settles within
        // three cycles of the release.
        logic [5:0] phase_code;
        logic [5:0] code_low;
        logic [5:0] code_high;
        logic [1:0] settle;

        always_ff @(posedge clk_dsp) phase_code <= 6'(rd_level[b]) + 6'(rd_level_fall[b]);

        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp) begin
                settle    <= '0;
                code_low  <= '0;
                code_high <= '0;
                gap       <= 1'b0;
            end else begin
                if (!checked)            settle <= '0;
                else if (settle != 2'd3) settle <= settle + 1'b1;

                if (settle != 2'd3) begin
                    code_low  <= phase_code;
                    code_high <= phase_code;
                end else begin
                    if (phase_code < code_low)  code_low  <= phase_code;
                    if (phase_code > code_high) code_high <= phase_code;
                end

                gap <= checked && settle == 2'd3 && (phase_code + 6'd2 <= code_high || phase_code >= code_low + 6'd2);
            end
        end

        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp) begin
                released[b]   <= 1'b0;
                in_sample[b]  <= '0;
                in_bad[b]     <= 1'b1;
                band_fault[b] <= 1'b0;
            end else begin
                band_fault[b] <= fault[b];
                if (band_lost[b] || band_reset[b] || fault[b])
                    released[b] <= 1'b0;
                else if (decide)
                    released[b] <= head_marked[b] && (released[b] || band_release[b]);

                if (take) begin
                    in_sample[b] <= rd_sample[b];
                    in_bad[b]    <= band_lost[b] || ref_lost_now;
                end else begin
                    in_sample[b] <= '0;
                    in_bad[b]    <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Check results and reference qualification
    // ------------------------------------------------------------------------
    // After a reference loss two consecutive passing checks are required
    // before the reference counts as good again.
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            strobe_seen  <= 1'b0;
            check_failed <= 1'b0;
            passes       <= 2'd2;
            pass_ready   <= 1'b0;
            strobes      <= '0;
        end else begin
            if (strobe_seen)  strobes[15:0]  <= strobes[15:0] + 1'b1;
            if (check_failed) strobes[31:16] <= strobes[31:16] + 1'b1;
            strobe_seen  <= decide;
            check_failed <= decide && tl_aligned && (!global_pass || !(&band_pass));
            pass_ready   <= decide_next && pass_next && !ref_hold && passes == 2'd1;
            if (ref_hold)
                passes <= '0;
            else if (decide && passes != 2'd2)
                passes <= (global_pass && &band_pass) ? passes + 1'b1 : 2'd0;
        end
    end

    // The check that completes the second pass clears the loss for the band
    // samples in its own cycle, so the sample read with it is already good.
    // Every other user takes the loss from registers, a cycle later, which
    // keeps the band FIFOs off their paths.
    assign ref_lost_now = ref_hold || (passes != 2'd2 && !(pass_ready && &band_pass));
    assign ref_lost     = ref_hold || passes != 2'd2;

endmodule
