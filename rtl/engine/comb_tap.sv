// ============================================================================
// comb_tap.sv   training subset selection and crossing to comb
// ============================================================================

module comb_tap #(
    parameter int L = 26
) (
    input  logic               clk_dsp,
    input  logic               rst_dsp,

    input  logic [3:0]         period,

    input  logic               eq0_valid,
    input  logic [4:0]         eq0_slot,
    input  logic [31:0]        eq0_frame,
    input  logic signed [17:0] eq0_i,
    input  logic signed [17:0] eq0_q,
    input  logic               eq0_bad,
    input  logic               eq0_disabled,
    input  logic               eq0_untrained,

    input  logic               eq1_valid,
    input  logic [4:0]         eq1_slot,
    input  logic [31:0]        eq1_frame,
    input  logic signed [17:0] eq1_i,
    input  logic signed [17:0] eq1_q,
    input  logic               eq1_bad,
    input  logic               eq1_disabled,
    input  logic               eq1_untrained,

    input  logic [159:0]       lane_bin0,
    input  logic [159:0]       lane_bin1,

    output logic               overflow,

    input  logic               clk_comb,
    input  logic               rst_comb,
    output logic [73:0]        out_data,
    output logic               out_empty,
    input  logic               out_pop
);

    function automatic logic [1:0] residue_add(input logic [1:0] a, input logic [1:0] b);
        logic [2:0] sum;
        sum = 3'(a) + 3'(b);
        return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
    endfunction

    // Residues mod 3 of the low and high halves of a word, from
    // 2**k mod 3 = 1, 2, 1, 2, ... as balanced trees. 2**16 mod 3 = 1, so the
    // residue of the word is the sum of the two.
    function automatic logic [3:0] mod3_halves(input logic [31:0] value);
        logic [1:0] level0 [16];
        logic [1:0] level1 [8];
        logic [1:0] level2 [4];
        for (int k = 0; k < 16; k++)
            level0[k] = value[2*k+1] && value[2*k] ? 2'd0 : {value[2*k+1], value[2*k]};
        for (int k = 0; k < 8; k++) level1[k] = residue_add(level0[2*k], level0[2*k+1]);
        for (int k = 0; k < 4; k++) level2[k] = residue_add(level1[2*k], level1[2*k+1]);
        return {residue_add(level2[2], level2[3]), residue_add(level2[0], level2[1])};
    endfunction

    // ========================================================================
    // Subset selection, one pipeline per band
    // ========================================================================
    // After a reset each band passes whole frames only, band 1 from its first
    // slot 0 once band 0 has started, so both queues begin with one frame as
    // long as band 1 never leads band 0. A start in mid-frame would leave the
    // merge a frame out of step between the bands until the next reset.
    logic [75:0] band_word   [2];
    logic        band_push   [2];
    logic        band_first  [2];
    logic        band_open   [2];
    logic        band_begin  [2];

    assign band_begin[0] = band_first[0];
    assign band_begin[1] = band_first[1] && (band_open[0] || band_first[0]);

    // Period of each frame
    // A global alignment changes the period at any slot of the frame then
    // passing the tap, so each band takes the period with its slot 0 and
    // holds it for the whole frame. Band 1 runs up to a frame behind band 0
    // and takes the period that band 0 took for the same frame, so every
    // word of a frame, in both bands, is decoded with one period. A frame of
    // the old timeline that starts after the alignment takes the new period,
    // and its window is one that the alignment cancels. The decodes of the
    // period are registered, and the selects below start at stage 1
    // registers, so no logic lies between the equalizer and stage 1 but the
    // slot test. The window residue is formed under every decode a word can
    // take (the new one, band 0's frame and, in band 1, its own frame) in
    // parallel, and the slot tests pick one after the residue trees: stage 2
    // registers the halves of each residue and the pick, and stage 3 compares
    // the residue under each decode and takes the one picked.
    //
    // The window number is frame >> P cut to 24 bits. Its residue is that of
    // the frame bits P to P + 23, negated for odd P because 2**-1 = 2 mod 3.
    typedef struct packed {
        logic [3:0]  period;
        logic [31:0] window_bits;
        logic [15:0] window_low;
    } decode_t;

    function automatic decode_t period_decode(input logic [3:0] p);
        logic [31:0] bits;
        logic [15:0] low;
        bits = '0;
        low  = '0;
        for (int v = 0; v < 16; v++) begin
            if (p == 4'(v)) begin
                for (int k = 0; k < 32; k++) bits[k] = k >= v && k <= v + 23;
                for (int k = 0; k < 16; k++) low[k]  = k < v;
            end
        end
        return {p, bits, low};
    endfunction

    // Packed, because Icarus cannot select a field of an unpacked struct element.
    decode_t       decode_now;
    decode_t [1:0] decode_word;
    decode_t [1:0] decode_frame;

    always_ff @(posedge clk_dsp) decode_now <= period_decode(period);

    // Candidate decodes of a word: 0 the new period, 1 band 0's frame,
    // 2 band 1's frame
    decode_t [2:0] decode_candidate;
    logic    [1:0] decode_pick [2];

    assign decode_candidate = {decode_frame[1], decode_frame[0], decode_now};
    assign decode_pick[0]   = band_first[0] ? 2'd0 : 2'd1;
    assign decode_pick[1]   = band_first[1] ? (band_first[0] ? 2'd0 : 2'd1) : 2'd2;
    assign decode_word[0]   = decode_candidate[decode_pick[0]];
    assign decode_word[1]   = decode_candidate[decode_pick[1]];

    always_ff @(posedge clk_dsp) begin
        decode_frame[0] <= decode_word[0];
        decode_frame[1] <= decode_word[1];
    end

    for (genvar b = 0; b < 2; b++) begin : g_band
        logic               in_valid, in_disabled;
        logic [4:0]         in_slot;
        logic [31:0]        in_frame;
        logic signed [17:0] in_i, in_q;
        logic [159:0]       lane_bins;

        assign in_valid    = b == 0 ? eq0_valid    : eq1_valid;
        assign in_slot     = b == 0 ? eq0_slot     : eq1_slot;
        assign in_frame    = b == 0 ? eq0_frame    : eq1_frame;
        assign in_i        = b == 0 ? eq0_i        : eq1_i;
        assign in_q        = b == 0 ? eq0_q        : eq1_q;
        assign in_disabled = b == 0 ? eq0_disabled : eq1_disabled;
        assign lane_bins   = b == 0 ? lane_bin0    : lane_bin1;

        // stage 1: capture and window number
        logic               s1_valid, s1_disabled, s1_slot_zero;
        logic [4:0]         s1_slot, s1_bin;
        logic [31:0]        s1_frame;
        logic signed [17:0] s1_i, s1_q;

        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp) s1_valid <= 1'b0;
            else         s1_valid <= in_valid && in_slot < 5'(L);
        end

        always_ff @(posedge clk_dsp) begin
            s1_slot        <= in_slot;
            s1_bin         <= lane_bins[5*in_slot +: 5];
            s1_frame       <= in_frame;
            s1_i           <= in_i;
            s1_q           <= in_q;
            s1_disabled    <= in_disabled;
            s1_slot_zero   <= in_slot == '0;
        end

        assign band_first[b] = s1_valid && s1_slot_zero;

        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp)            band_open[b] <= 1'b0;
            else if (band_begin[b]) band_open[b] <= 1'b1;
        end

        // stage 2: subset of the window and channel residue
        logic               s2_valid, s2_disabled, s2_window_last;
        logic [4:0]         s2_slot, s2_bin, s2_row;
        logic [15:0]        s2_frame;
        logic signed [17:0] s2_i, s2_q;
        logic [1:0]         s2_residue, s2_pick;
        logic [3:0]         s2_period;
        logic [3:0]         s2_halves [3];
        logic [2:0]         window_last, subset_match;
        logic [6:0]         lane_place [32];

        // residue and row of channel b * L + t, a constant table per band
        for (genvar t = 0; t < 32; t++) begin : g_place
            assign lane_place[t] = {2'((b * L + t) % 3), 5'((b * L + t) / 3)};
        end

        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp) s2_valid <= 1'b0;
            else         s2_valid <= s1_valid && (band_open[b] || band_begin[b]);
        end

        for (genvar c = 0; c < 3; c++) begin : g_last
            assign window_last[c] = &(s1_frame[15:0] | ~decode_candidate[c].window_low);
        end

        always_ff @(posedge clk_dsp) begin
            for (int c = 0; c < 3; c++)
                s2_halves[c] <= mod3_halves(s1_frame & decode_candidate[c].window_bits);
            s2_pick        <= decode_pick[b];
            {s2_residue, s2_row} <= lane_place[s1_slot];
            s2_slot        <= s1_slot;
            s2_bin         <= s1_bin;
            s2_frame       <= s1_frame[15:0];
            s2_i           <= s1_i;
            s2_q           <= s1_q;
            s2_disabled    <= s1_disabled;
            s2_window_last <= window_last[decode_pick[b]];
            s2_period      <= decode_word[b].period;
        end

        // stage 3: selection, the subset of the window under each candidate
        // decode against the lane residue, s2_period being the picked one's
        for (genvar c = 0; c < 3; c++) begin : g_match
            logic [1:0] window_residue, subset;

            assign window_residue  = residue_add(s2_halves[c][3:2], s2_halves[c][1:0]);
            assign subset          = s2_period[0] ? {window_residue[0], window_residue[1]} : window_residue;
            assign subset_match[c] = subset == s2_residue;
        end

        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp) band_push[b] <= 1'b0;
            else         band_push[b] <= s2_valid && subset_match[s2_pick];
        end

        always_ff @(posedge clk_dsp) begin
            band_word[b] <= {s2_window_last, 32'(s2_slot) + 3 >= L,
                             1'b0, s2_period, s2_frame, s2_row, 1'(b), s2_slot, s2_bin,
                             s2_disabled, s2_q, s2_i};
        end
    end

    // ========================================================================
    // Band queues
    // ========================================================================
    // A band's lanes are queued while the other band's lanes of the frame are
    // forwarded, so the comb side sees each frame in channel order.
    logic [75:0] queue_head [2];
    logic        queue_empty [2];
    logic        queue_pop [2];
    logic        queue_overflow [2];

    for (genvar b = 0; b < 2; b++) begin : g_queue
        logic [75:0] memory [16];
        logic [4:0]  write_pointer, read_pointer;
        logic        full;

        assign full           = (write_pointer - read_pointer) == 5'd16;
        assign queue_empty[b] = write_pointer == read_pointer;
        assign queue_head[b]  = memory[read_pointer[3:0]];

        always_ff @(posedge clk_dsp or posedge rst_dsp) begin
            if (rst_dsp) begin
                write_pointer     <= '0;
                read_pointer      <= '0;
                queue_overflow[b] <= 1'b0;
            end else begin
                queue_overflow[b] <= band_push[b] && full;
                if (band_push[b] && !full) write_pointer <= write_pointer + 1'b1;
                if (queue_pop[b])          read_pointer  <= read_pointer + 1'b1;
            end
        end

        always_ff @(posedge clk_dsp) begin
            if (band_push[b] && !full) memory[write_pointer[3:0]] <= band_word[b];
        end
    end

    // ========================================================================
    // Merge and crossing
    // ========================================================================
    logic        turn;
    logic        end_pending;
    logic [73:0] end_word;
    logic        fifo_write;
    logic [73:0] fifo_word;
    logic        fifo_full, fifo_overflow;
    logic [75:0] merge_head;
    logic        merge_take;

    assign merge_head   = queue_head[turn];
    // The write goes out through one more register, so the crossing is
    // built with FULL_AHEAD = 1 and its registered full flag is raised one
    // entry early. The FIFO can then fill to its last entry without
    // refusing a word.
    assign merge_take   = !end_pending && !queue_empty[turn] && !fifo_full;
    assign queue_pop[0] = merge_take && !turn;
    assign queue_pop[1] = merge_take && turn;
    assign fifo_write   = merge_take || (end_pending && !fifo_full);
    assign fifo_word    = end_pending ? end_word : merge_head[73:0];

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            turn        <= 1'b0;
            end_pending <= 1'b0;
            end_word    <= '0;
            overflow    <= 1'b0;
        end else begin
            overflow <= queue_overflow[0] || queue_overflow[1] || fifo_overflow;
            if (end_pending && !fifo_full) end_pending <= 1'b0;
            if (merge_take && merge_head[74]) begin
                turn <= !turn;
                if (turn && merge_head[75]) begin
                    end_pending <= 1'b1;
                    end_word    <= {1'b1, merge_head[72:53], 53'd0};
                end
            end
        end
    end

    // The write itself is registered, so the merge decision does not drive
    // the write enable of every memory slice.
    logic        crossing_write;
    logic [73:0] crossing_word;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) crossing_write <= 1'b0;
        else         crossing_write <= fifo_write;
    end

    always_ff @(posedge clk_dsp) crossing_word <= fifo_word;

    cdc_fifo #(.WIDTH(74), .DEPTH_LOG2(5), .FULL_AHEAD(1), .READ_AHEAD(1'b1)) u_crossing (
        .wr_clk        (clk_dsp),
        .wr_rst        (rst_dsp),
        .wr_en         (crossing_write),
        .wr_data       (crossing_word),
        .wr_full       (fifo_full),
        .wr_overflow   (fifo_overflow),
        .rd_clk        (clk_comb),
        .rd_rst        (rst_comb),
        .rd_en         (out_pop),
        .rd_data       (out_data),
        .rd_empty      (out_empty),
        .rd_underflow  (),
        .rd_level      (),
        .rd_level_fall ()
    );

endmodule
