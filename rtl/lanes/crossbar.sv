// ============================================================================
// crossbar.sv   bin reorder buffer and double-banked lane table
// ============================================================================

module crossbar #(
    parameter int L = 26
) (
    input  logic               clk,
    input  logic               rst_input,
    input  logic               rst_table,
    input  logic               rst_read,
    input  logic               rst_output,
    input  logic               rst_event,

    input  logic               fb_valid,
    input  logic [4:0]         fb_bin,
    input  logic signed [17:0] fb_i,
    input  logic signed [17:0] fb_q,
    input  logic [31:0]        fb_frame_next,
    input  logic               fb_bad,

    input  logic               table_we,
    input  logic [4:0]         table_slot,
    input  logic [5:0]         table_wdata,
    input  logic [4:0]         table_read_slot,
    output logic [5:0]         table_rdata,

    input  logic               flip_request,
    output logic               flip_pending,

    input  logic               apply_valid,
    input  logic [31:0]        apply_frame,
    input  logic [31:0]        apply_mask,
    input  logic [31:0]        untrained_mask,

    output logic               xb_valid,
    output logic [4:0]         xb_slot,
    output logic [31:0]        xb_frame,
    output logic signed [17:0] xb_i,
    output logic signed [17:0] xb_q,
    output logic               xb_bad,
    output logic               xb_disabled,
    output logic               xb_untrained,
    output logic               xb_idle,
    output logic               xb_apply,
    output logic [3:0]         xb_seq,
    output logic [3:0]         xb_hist,

    output logic               xb_next_valid,
    output logic [4:0]         xb_next_slot,
    output logic               xb_next_apply,

    output logic               xb_flip,
    output logic [159:0]       xb_lane_bin,

    output logic               event_start,
    output logic [31:0]        event_frame,
    output logic [31:0]        event_changed_mask
);

    localparam logic [31:0] LANES = 32'((64'd1 << L) - 64'd1);

    typedef struct packed {
        logic        valid;
        logic [4:0]  slot;
        logic [31:0] frame;
        logic        bad;
        logic        disabled;
        logic        untrained;
        logic        idle;
        logic        apply;
        logic [3:0]  seq;
        logic [3:0]  hist;
        logic        flip;
    } tag_t;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    logic               in_valid;
    logic [4:0]         in_bin;
    logic [35:0]        in_data;
    logic [31:0]        in_frame;
    logic               in_bad;

    // fb_frame_next is the bin frame a cycle ahead, so fb_frame, the frame
    // of the bin on fb_*, is registered here next to the frame compare and
    // the long route from the filterbank ends at a register.
    logic [31:0] fb_frame;

    (* keep *)
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) fb_frame <= '0;
        else           fb_frame <= fb_frame_next;
    end

    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) in_valid <= 1'b0;
        else           in_valid <= fb_valid;
    end

    always_ff @(posedge clk) begin
        in_bin   <= fb_bin;
        in_data  <= {fb_i, fb_q};
        in_frame <= fb_frame;
        in_bad   <= fb_bad;
    end

    // ------------------------------------------------------------------------
    // Frame collection
    // ------------------------------------------------------------------------
    // Four frames are buffered although two would do, so the last read of a
    // frame never meets the first write of the frame after next.
    logic        write_open;
    logic [1:0]  write_quarter;
    logic [5:0]  write_count;
    logic        write_bad;

    logic        new_frame;
    logic [1:0]  quarter;
    logic [5:0]  count;
    logic        frame_bad;

    // The frame compare is made a cycle ahead, against next_frame, the frame
    // of the last bin taken once in_* is written, so new_frame comes from a
    // register. done and flip_now take their own copy of it, because the
    // buffer address keeps the other one next to the EBR. Both copies are
    // kept.
    logic        frame_differs;
    logic        frame_differs_last;
    logic [31:0] next_frame;

    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input)     next_frame <= '0;
        else if (fb_valid) next_frame <= fb_frame;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) frame_differs <= 1'b0;
        else           frame_differs <= fb_frame != next_frame;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) frame_differs_last <= 1'b0;
        else           frame_differs_last <= fb_frame != next_frame;
    end

    assign new_frame = !write_open || frame_differs;
    assign quarter   = new_frame ? write_quarter + 2'd1 : write_quarter;
    assign count     = new_frame ? 6'd1 : write_count + 6'd1;
    assign frame_bad = new_frame ? in_bad : write_bad | in_bad;

    // The bin that completes a frame is one of the open frame that finds 31
    // bins written, flagged in write_full as the count is stored.
    logic write_full;
    logic frame_last;

    assign frame_last = in_valid && write_full && !frame_differs_last;

    logic        done;
    (* keep *) logic done_read;
    (* keep *) logic done_match;
    logic [3:0]  done_group;
    logic [1:0]  done_quarter;
    logic [31:0] done_frame;
    logic        done_bad;

    // Kept, so that the copies of done below stay apart from it
    (* keep *)
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) begin
            write_open    <= 1'b0;
            write_quarter <= '0;
            write_count   <= '0;
            write_bad     <= 1'b0;
            write_full    <= 1'b0;
            done          <= 1'b0;
            done_quarter  <= '0;
            done_frame    <= '0;
            done_bad      <= 1'b0;
        end else begin
            if (in_valid) begin
                write_open    <= 1'b1;
                write_quarter <= quarter;
                write_count   <= count;
                write_bad     <= frame_bad;
                write_full    <= count == 6'd31;
            end
            done         <= frame_last;
            done_quarter <= quarter;
            done_frame   <= in_frame;
            done_bad     <= frame_bad;
        end
    end

    // Own copies of done for the read-out sequencer, for match_frame and for
    // each group of eight slots in read_ring and read_hot, which spread over
    // the die
    (* keep *)
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) done_read <= 1'b0;
        else           done_read <= frame_last;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) done_match <= 1'b0;
        else           done_match <= frame_last;
    end

    for (genvar g = 0; g < 4; g++) begin : g_done
        (* keep *) logic done_copy;

        (* keep *)
        always_ff @(posedge clk or posedge rst_read) begin
            if (rst_read) done_copy <= 1'b0;
            else          done_copy <= frame_last;
        end

        assign done_group[g] = done_copy;
    end

    (* ram_style = "block" *) logic [35:0] buffer [0:127];

    always_ff @(posedge clk) begin
        if (in_valid) buffer[{quarter, in_bin}] <= in_data;
    end

    // ------------------------------------------------------------------------
    // Read-out sequencer
    // ------------------------------------------------------------------------
    logic        read_active;
    logic [4:0]  read_slot;
    logic [1:0]  read_quarter;
    logic [31:0] read_frame;
    (* keep *) logic [31:0] match_frame;
    logic [3:0]  active_group;
    logic        read_bad;
    logic [3:0]  read_seq;
    logic [3:0]  read_hist;
    logic [3:0]  frames_seen;

    // Kept, so that the copy of read_frame stays apart from it
    (* keep *)
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) begin
            read_active  <= 1'b0;
            read_slot    <= '0;
            read_quarter <= '0;
            read_frame   <= '0;
            read_bad     <= 1'b0;
            read_seq     <= '0;
            read_hist    <= '0;
            frames_seen  <= '0;
        end else if (done_read) begin
            read_active  <= 1'b1;
            read_slot    <= '0;
            read_quarter <= done_quarter;
            read_frame   <= done_frame;
            read_bad     <= done_bad;
            read_seq     <= frames_seen;
            read_hist    <= frames_seen;
            frames_seen  <= frames_seen + 4'd1;
        end else if (read_active) begin
            read_slot <= read_slot + 5'd1;
            if (read_slot == 5'd31) read_active <= 1'b0;
        end
    end

    // Own copies of read_active for the groups of read_ring and read_hot,
    // and of read_frame for the apply frame compare
    for (genvar g = 0; g < 4; g++) begin : g_active
        (* keep *) logic active_copy;

        (* keep *)
        always_ff @(posedge clk or posedge rst_read) begin
            if (rst_read)                               active_copy <= 1'b0;
            else if (done_group[g])                     active_copy <= 1'b1;
            else if (active_copy && read_slot == 5'd31) active_copy <= 1'b0;
        end

        assign active_group[g] = active_copy;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input)       match_frame <= '0;
        else if (done_match) match_frame <= done_frame;
    end

    // Sequence wraps modulo 16, history depth saturates at 15.
    logic [4:0] frames_total;

    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input)                          frames_total <= '0;
        else if (done && frames_total != 5'd16) frames_total <= frames_total + 5'd1;
    end

    logic [3:0] hist_now;
    assign hist_now = frames_total[4] ? 4'd15 : read_hist;

    // ------------------------------------------------------------------------
    // Lane table
    // ------------------------------------------------------------------------
    // The flip is decided when the frame is complete, one cycle ahead of
    // slot 0. The two banks are held as an active and a shadow table that
    // swap at a flip, so no bank bit selects in the look-up paths.
    logic [5:0] active_table [0:31];
    logic [5:0] shadow_table [0:31];
    logic       flip_now;
    logic       frame_flip;

    // flip_now is registered from the values that done and flip_pending
    // take next, so the swap starts at a register. It is only ever set
    // together with done.
    always_ff @(posedge clk or posedge rst_input) begin
        if (rst_input) flip_now <= 1'b0;
        else           flip_now <= frame_last && (flip_request || (flip_pending && !flip_now));
    end

    // A host write in the flip cycle lands in the new shadow bank.
    always_ff @(posedge clk or posedge rst_table) begin
        if (rst_table) begin
            for (int t = 0; t < 32; t++) begin
                active_table[t] <= '0;
                shadow_table[t] <= '0;
            end
        end else begin
            for (int t = 0; t < 32; t++) begin
                if (flip_now) active_table[t] <= shadow_table[t];
                if (table_we && table_slot == 5'(t)) shadow_table[t] <= table_wdata;
                else if (flip_now)                   shadow_table[t] <= active_table[t];
            end
        end
    end

    always_ff @(posedge clk or posedge rst_table) begin
        if (rst_table) begin
            flip_pending <= 1'b0;
            frame_flip   <= 1'b0;
        end else begin
            if (flip_request)  flip_pending <= 1'b1;
            else if (flip_now) flip_pending <= 1'b0;
            if (done) frame_flip <= flip_pending;
        end
    end

    assign table_rdata = shadow_table[table_read_slot];

    // changed lanes at a flip
    logic [31:0] changed;

    always_comb begin
        for (int t = 0; t < 32; t++) begin
            changed[t] = t < L && shadow_table[t][5] &&
                         (!active_table[t][5] || shadow_table[t][4:0] != active_table[t][4:0]);
        end
    end

    logic [31:0] frame_changed;
    logic [31:0] changed_next;

    assign changed_next = !done ? frame_changed : flip_now ? changed : '0;

    always_ff @(posedge clk or posedge rst_table) begin
        if (rst_table) frame_changed <= '0;
        else           frame_changed <= changed_next;
    end

    // ------------------------------------------------------------------------
    // Slot lookup
    // ------------------------------------------------------------------------
    // read_ring holds the active table rotated by read_slot, so that the
    // entry of the slot being read is always read_ring[0]. It is loaded with
    // the table that the next frame reads when done is set, and turns by one
    // slot with read_slot.
    logic [5:0] read_ring [0:31];

    always_ff @(posedge clk or posedge rst_read) begin
        if (rst_read) begin
            for (int t = 0; t < 32; t++) read_ring[t] <= '0;
        end else begin
            for (int t = 0; t < 32; t++) begin
                if (done_group[t / 8])
                    read_ring[t] <= flip_now ? shadow_table[t] : active_table[t];
                else if (active_group[t / 8])
                    read_ring[t] <= read_ring[(t + 1) % 32];
            end
        end
    end

    // read_hot is read_slot as a one-hot word, limited to the lanes.
    logic [31:0] read_hot;

    always_ff @(posedge clk or posedge rst_read) begin
        if (rst_read) begin
            read_hot <= 32'd1;
        end else begin
            for (int t = 0; t < 32; t++) begin
                if (done_group[t / 8])        read_hot[t] <= t == 0;
                else if (active_group[t / 8]) read_hot[t] <= read_hot[(t + 31) % 32];
            end
        end
    end

    logic [5:0] entry;
    logic       in_range;

    assign entry    = read_ring[0];
    assign in_range = 32'(read_slot) < L;

    // The apply and untrained decisions take two cycles. The masks are
    // sampled with the slot as one bit per group of eight, and the groups
    // and the frame match are combined into tag[2].
    logic [3:0] apply_group;
    logic [3:0] untrained_group;
    logic [3:0] changed_group;
    logic       frame_match;

    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            apply_group[g]     <= |(apply_mask[8*g +: 8] & read_hot[8*g +: 8] & LANES[8*g +: 8]);
            untrained_group[g] <= |(untrained_mask[8*g +: 8] & read_hot[8*g +: 8] & LANES[8*g +: 8]);
            changed_group[g]   <= |(frame_changed[8*g +: 8] & read_hot[8*g +: 8] & LANES[8*g +: 8]);
        end
        frame_match <= apply_valid && apply_frame == match_frame;
    end

    logic apply_hit;
    logic untrained;

    assign apply_hit = frame_match && |apply_group;
    assign untrained = (|untrained_group && !apply_hit) || |changed_group;

    logic [4:0]  entry_bin;
    logic [1:0]  entry_quarter;
    logic [35:0] read_data;

    always_ff @(posedge clk) begin
        entry_bin     <= entry[4:0];
        entry_quarter <= read_quarter;
        read_data     <= buffer[{entry_quarter, entry_bin}];
    end

    // Packed, because Icarus cannot select a field of an unpacked struct element.
    // Kept, so that tag[4] is not merged with the event copies below.
    tag_t [4:1] tag;

    (* keep *)
    always_ff @(posedge clk or posedge rst_output) begin
        if (rst_output) begin
            for (int k = 1; k <= 4; k++) tag[k] <= '0;
        end else begin
            tag[1].valid     <= read_active;
            tag[1].slot      <= read_slot;
            tag[1].frame     <= read_frame;
            tag[1].bad       <= read_bad;
            tag[1].disabled  <= !in_range || !entry[5];
            tag[1].idle      <= !in_range;
            tag[1].seq       <= read_seq;
            tag[1].hist      <= hist_now;
            tag[1].flip      <= read_active && read_slot == 5'd0 && frame_flip;
            for (int k = 2; k <= 4; k++) tag[k] <= tag[k-1];
            tag[2].untrained <= untrained;
            tag[2].apply     <= apply_hit;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    logic [35:0] slot_data;

    always_ff @(posedge clk) begin
        slot_data <= read_data;
        xb_i      <= tag[3].disabled ? '0 : slot_data[35:18];
        xb_q      <= tag[3].disabled ? '0 : slot_data[17:0];
    end

    assign xb_valid     = tag[4].valid;
    assign xb_slot      = tag[4].slot;
    assign xb_frame     = tag[4].frame;
    assign xb_bad       = tag[4].bad;
    assign xb_disabled  = tag[4].disabled;
    assign xb_untrained = tag[4].untrained;
    assign xb_idle      = tag[4].idle;
    assign xb_apply     = tag[4].apply;
    assign xb_seq       = tag[4].seq;
    assign xb_hist      = tag[4].hist;

    // the slot behind the output, for decisions made a cycle ahead
    assign xb_next_valid = tag[3].valid;
    assign xb_next_slot  = tag[3].slot;
    assign xb_next_apply = tag[3].apply;

    // active bins of the frame at the output, taken with its slot 0
    always_ff @(posedge clk or posedge rst_event) begin
        if (rst_event) begin
            xb_lane_bin <= '0;
        end else if (tag[3].valid && tag[3].slot == 5'd0) begin
            for (int t = 0; t < 32; t++) xb_lane_bin[5*t +: 5] <= active_table[t][4:0];
        end
    end

    assign xb_flip = tag[4].flip;

    // ------------------------------------------------------------------------
    // Events for the update loop
    // ------------------------------------------------------------------------
    // Own copies of the output stage, taken from tag[3], so that the update
    // loop on the far side of the die gets registers that the placer can put
    // near it and no decode follows tag[4]. The changed mask is taken from
    // frame_changed, which changed_next equals here, because done is never
    // set together with tag[3].flip: tag[3] trails done by four cycles and
    // the next done is at least 32 bins later. The lane testbench checks it.
    (* keep *)
    always_ff @(posedge clk or posedge rst_event) begin
        if (rst_event) begin
            event_start        <= 1'b0;
            event_frame        <= '0;
            event_changed_mask <= '0;
        end else begin
            event_start        <= tag[3].valid && tag[3].slot == 5'd0;
            event_frame        <= tag[3].frame;
            event_changed_mask <= tag[3].flip ? frame_changed : '0;
        end
    end

endmodule
