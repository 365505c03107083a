// ============================================================================
// filterbank.sv   odd-stacked 64-bin polyphase filterbank, one band
// ============================================================================

module filterbank #(
    parameter PROTOTYPE_FILE  = "rtl/gen/prototype.mem",
    parameter PRETWIDDLE_FILE = "rtl/gen/pretwiddle.mem",
    parameter TWIDDLE_FILE    = "rtl/gen/fft_twiddle.mem"
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               rst_out,      // a copy of rst, for the frame and output registers
    input  logic [4:0]         tl_slot,
    input  logic [4:0]         tl_slot_next,
    input  logic [31:0]        tl_frame,
    input  logic signed [13:0] in_sample,
    input  logic               in_bad,
    output logic               fb_valid,
    output logic [4:0]         fb_bin,
    output logic signed [17:0] fb_i,
    output logic signed [17:0] fb_q,
    output logic [31:0]        fb_frame,
    output logic [31:0]        fb_frame_next,
    output logic               fb_bad
);

    // Slot tag delay from the input to the FFT output
    localparam int BRANCH_LATENCY  = 7;
    localparam int TWIDDLE_LATENCY = 4;
    localparam int FFT_LATENCY     = (16 + 6) + (8 + 6) + (4 + 6) + (2 + 3) + (1 + 3);
    localparam int CORE_LATENCY    = BRANCH_LATENCY + TWIDDLE_LATENCY + FFT_LATENCY;
    localparam int LAUNCH_DEPTH    = CORE_LATENCY - 31;

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    logic [4:0]         branch_slot;
    logic [4:0]         branch_slot_next;
    logic signed [17:0] branch_low;
    logic signed [17:0] branch_high;
    logic [4:0]         twiddle_slot;
    logic signed [17:0] twiddle_i;
    logic signed [17:0] twiddle_q;
    logic [4:0]         fft_pos;
    logic signed [17:0] fft_i;
    logic signed [17:0] fft_q;

    pfb_branches #(
        .PROTOTYPE_FILE (PROTOTYPE_FILE)
    ) branches (
        .clk           (clk),
        .rst           (rst),
        .in_slot       (tl_slot),
        .in_slot_next  (tl_slot_next),
        .in_sample     (in_sample),
        .out_slot      (branch_slot),
        .out_slot_next (branch_slot_next),
        .out_low       (branch_low),
        .out_high      (branch_high)
    );

    pfb_twiddle #(
        .PRETWIDDLE_FILE (PRETWIDDLE_FILE)
    ) twiddle (
        .clk          (clk),
        .rst          (rst),
        .in_slot      (branch_slot),
        .in_slot_next (branch_slot_next),
        .in_low       (branch_low),
        .in_high      (branch_high),
        .out_slot     (twiddle_slot),
        .out_i        (twiddle_i),
        .out_q        (twiddle_q)
    );

    fft32_sdf #(
        .TWIDDLE_FILE (TWIDDLE_FILE)
    ) fft (
        .clk     (clk),
        .in_pos  (twiddle_slot),
        .in_i    (twiddle_i),
        .in_q    (twiddle_q),
        .out_pos (fft_pos),
        .out_i   (fft_i),
        .out_q   (fft_q)
    );

    // ------------------------------------------------------------------------
    // Frame bookkeeping
    // ------------------------------------------------------------------------

    // Timeline entry registers. They are kept so that synthesis does not merge
    // them with the equal registers of the other band and the link framer,
    // which would route one shared copy across the die.
    logic [4:0]  next_slot;
    logic        in_order;
    logic        at_start;
    logic        at_end;
    logic        sample_bad;
    logic [31:0] sample_frame;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            next_slot    <= 5'd1;
            in_order     <= 1'b0;
            at_start     <= 1'b0;
            at_end       <= 1'b0;
            sample_bad   <= 1'b0;
            sample_frame <= '0;
        end else begin
            next_slot    <= tl_slot + 5'd1;
            in_order     <= tl_slot == next_slot;
            at_start     <= tl_slot == 5'd0;
            at_end       <= tl_slot == 5'd31;
            sample_bad   <= in_bad;
            sample_frame <= tl_frame;
        end
    end

    // Only a frame whose 32 slots arrive in consecutive cycles is emitted. The
    // FFT still uses the slot tags of the next 16 cycles to finish it, so a
    // break in the timeline during that tail marks the frame bad. This runs a
    // cycle behind the input, so the launch line is one stage shorter.
    logic        run;
    logic        bad_seen;
    logic [4:0]  tail_left;
    logic [31:0] hold_frame;
    logic        hold_bad;
    logic [31:0] wait_frame;
    logic        wait_bad;
    logic [LAUNCH_DEPTH-2:0] launch_line;

    wire in_run    = at_start || (run && in_order);
    wire frame_end = at_end && in_run;
    wire frame_bad = sample_bad || (!at_start && bad_seen);

    always_ff @(posedge clk or posedge rst_out) begin
        if (rst_out) begin
            run         <= 1'b0;
            bad_seen    <= 1'b0;
            tail_left   <= '0;
            hold_frame  <= '0;
            hold_bad    <= 1'b0;
            wait_frame  <= '0;
            wait_bad    <= 1'b0;
            launch_line <= '0;
        end else begin
            run         <= in_run;
            bad_seen    <= frame_bad;
            launch_line <= {launch_line[LAUNCH_DEPTH-3:0], frame_end};

            if (frame_end) begin
                tail_left  <= 5'd16;
                hold_frame <= sample_frame;
                hold_bad   <= frame_bad;
            end else if (tail_left != 5'd0) begin
                tail_left <= tail_left - 5'd1;
                if (!in_order) hold_bad <= 1'b1;
            end

            if (launch_line[28]) begin
                wait_frame <= hold_frame;
                wait_bad   <= hold_bad;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output frame
    // ------------------------------------------------------------------------

    wire         start = launch_line[LAUNCH_DEPTH-2];
    logic [4:0]  emit_left;
    logic [31:0] emit_frame;
    logic        emit_bad;
    wire         emit_now = start || emit_left != 5'd0;

    always_ff @(posedge clk or posedge rst_out) begin
        if (rst_out) begin
            emit_left  <= '0;
            emit_frame <= '0;
            emit_bad   <= 1'b0;
        end else if (start) begin
            emit_left  <= 5'd31;
            emit_frame <= wait_frame;
            emit_bad   <= wait_bad;
        end else if (emit_left != 5'd0) begin
            emit_left  <= emit_left - 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Bin mapping
    // ------------------------------------------------------------------------

    // Position p holds Z(31 - bitrev5(p)). Z(q) feeds bin 2q conjugated for
    // q < 16 and bin 63 - 2q for q >= 16.
    function automatic logic signed [17:0] negate(input logic signed [17:0] value);
        return value == -18'sd131072 ? 18'sd131071 : -value;
    endfunction

    logic [4:0]         source;
    logic               map_valid;
    logic [4:0]         map_bin;
    logic signed [17:0] map_i;
    logic signed [17:0] map_q;
    logic signed [17:0] map_neg_i;
    logic signed [17:0] map_neg_q;
    logic signed [17:0] fft_neg_q;

    always_comb begin
        for (int b = 0; b < 5; b++) source[b] = !fft_pos[4-b];
    end

    always_ff @(posedge clk or posedge rst_out) begin
        if (rst_out) begin
            map_valid <= 1'b0;
            map_bin   <= '0;
        end else begin
            map_valid <= emit_now;
            map_bin   <= source[4] ? 5'(6'd63 - {source, 1'b0}) : {source[3:0], 1'b0};
        end
    end

    // The mapped word is registered with its negation, so that no adder lies
    // behind the turn and negate selects. negate(negate(x)) is x except for
    // the most negative value, which becomes -131071.
    assign fft_neg_q = negate(fft_q);

    always_ff @(posedge clk) begin
        map_i     <= fft_i;
        map_q     <= source[4] ? fft_q : fft_neg_q;
        map_neg_i <= negate(fft_i);
        map_neg_q <= source[4] ? fft_neg_q : (fft_q == -18'sd131072 ? -18'sd131071 : fft_q);
    end

    // ------------------------------------------------------------------------
    // Commutator correction
    // ------------------------------------------------------------------------

    // (-1)**(k m) (-j)**m is a quarter turn for odd m and a sign flip for
    // odd k and odd m or for m mod 4 >= 2. The selects are registered with
    // the mapped word, from the frame that emit_frame holds next and from
    // map_bin[0], which is source[4]. Each output half has its own turn and
    // negate registers, each in a kept block, because synthesis merges
    // registers with one input and one select then fans out to 72 cells.
    logic [1:0] frame_next;
    logic       quarter_i, quarter_q;
    logic       negate_i, negate_q;
    logic       flip_next;

    assign frame_next = start ? wait_frame[1:0] : emit_frame[1:0];
    assign flip_next  = (source[4] && frame_next[0]) ^ frame_next[1];

    (* keep *)
    always_ff @(posedge clk or posedge rst_out) begin
        if (rst_out) quarter_i <= 1'b0;
        else     quarter_i <= frame_next[0];
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_out) begin
        if (rst_out) quarter_q <= 1'b0;
        else     quarter_q <= frame_next[0];
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_out) begin
        if (rst_out) negate_i <= 1'b0;
        else     negate_i <= flip_next;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_out) begin
        if (rst_out) negate_q <= 1'b0;
        else     negate_q <= flip_next ^ frame_next[0];
    end


    always_ff @(posedge clk or posedge rst_out) begin
        if (rst_out) begin
            fb_valid <= 1'b0;
            fb_bin   <= '0;
            fb_frame <= '0;
            fb_bad   <= 1'b0;
        end else begin
            fb_valid <= map_valid;
            fb_bin   <= map_bin;
            fb_frame <= emit_frame;
            fb_bad   <= emit_bad;
        end
    end

    // the frame that fb_frame takes next, for registers far from the bank
    assign fb_frame_next = emit_frame;

    // fb_i is the turned word, map_q on a quarter turn and map_i otherwise,
    // negated on negate_i, and fb_q likewise.
    always_ff @(posedge clk) begin
        fb_i <= quarter_i ? (negate_i ? map_neg_q : map_q) : (negate_i ? map_neg_i : map_i);
        fb_q <= quarter_q ? (negate_q ? map_neg_i : map_i) : (negate_q ? map_neg_q : map_q);
    end

endmodule
