// ============================================================================
// coef_distributor.sv   coefficient port, applies, cancels and outcomes
// ============================================================================

module coef_distributor #(
    parameter int L = 26
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               rst_apply,
    input  logic               rst_cross,

    input  logic [3:0]         period,          // in force from the next edge
    input  logic               train_enable,
    input  logic               comb_playing,
    input  logic               check_done,
    input  logic               check_failed,
    input  logic               realign,

    // band frame marks from the bin streams
    input  logic               fb0_valid,
    input  logic [31:0]        fb0_frame,
    input  logic               fb0_bad,
    input  logic               fb1_valid,
    input  logic [31:0]        fb1_frame,
    input  logic               fb1_bad,

    // crossbar frame starts and flips
    input  logic               xb_start,
    input  logic [31:0]        xb_frame,
    input  logic               xb0_flip,
    input  logic [31:0]        xb0_changed_mask,
    input  logic               xb1_flip,
    input  logic [31:0]        xb1_changed_mask,

    // equalizer outputs, to hold the apply until its frame has left
    input  logic               eq0_valid,
    input  logic [31:0]        eq0_frame,
    input  logic               eq1_valid,
    input  logic [31:0]        eq1_frame,

    // coefficient FIFO, show-ahead read side
    input  logic [47:0]        entry,
    input  logic               entry_empty,
    output logic               entry_pop,

    // status FIFO, write side
    output logic               status_write,
    output logic [39:0]        status_entry,
    input  logic               status_full,

    // coefficient port and pending apply
    output logic               coef_we,
    output logic               coef_band,
    output logic [4:0]         coef_slot,
    output logic [2:0]         coef_sel,
    output logic [35:0]        coef_data,
    output logic               apply_valid,
    output logic [31:0]        apply_frame,
    output logic [31:0]        apply_mask0,
    output logic [31:0]        apply_mask1,
    output logic [31:0]        untrained_mask0,
    output logic [31:0]        untrained_mask1,

    // host registers
    output logic [31:0]        epoch_status,
    output logic [31:0]        apply_errors,
    output logic [7:0]         epoch,
    output logic               event_overrun,
    output logic               event_cancel,
    output logic               protocol_error
);

    localparam logic [63:0] IN_RANGE = {{(32 - L){1'b0}}, {L{1'b1}}, {(32 - L){1'b0}}, {L{1'b1}}};

    // ========================================================================
    // Lane state, kept through a crossing reset
    // ========================================================================
    logic [63:0] bank;
    logic [63:0] untrained;
    logic [63:0] untrained_clear;
    logic [15:0] applies, overruns, cancels;

    assign untrained_mask0 = untrained[31:0];
    assign untrained_mask1 = untrained[63:32];
    assign epoch_status    = {applies, 8'd0, epoch};
    assign apply_errors    = {cancels, overruns};

    // Frame numbers wrap, so order is taken from the signed difference. The
    // sign of b - a is tested beside a compare of a with b + 2**31, which
    // equals $signed(a - b) > 0 without a zero test behind the carry chain.
    function automatic logic after(input logic [31:0] a, input logic [31:0] b);
        logic [31:0] difference;
        difference = b - a;
        return difference[31] && a != {~b[31], b[30:0]};
    endfunction

    // ========================================================================
    // Frame boundaries
    // ========================================================================
    // Boundary m is taken half a frame after the crossbar put out frame m - 1,
    // twelve cycles before it reads frame m, so an apply decided at the
    // boundary reaches the crossbar in time.
    logic [4:0]  boundary_count;
    logic        boundary_armed;
    logic        boundary;
    logic [31:0] boundary_frame;
    logic        window_start;
    logic        target_match, before_target;
    logic [31:0] last_boundary;
    logic        start_unseen;
    logic        boundary_parity;

    // Period decodes
    // They are registered here from the value that the period takes at the
    // next edge, so each equals the decode of the period in force in every
    // cycle, and no logic lies between the period copy and the frame tests.
    // The head mask holds bits P - 2 and P - 1, so a frame lies in the first
    // quarter of its window when it has none of them set. Each bit is
    // selected by equality with the period, which keeps it to one LUT.
    logic [15:0] frame_mask, head_mask, quarter, period_bit;

    function automatic logic [63:0] period_decode(input logic [3:0] p);
        logic [15:0] low, head, first, select;
        {low, head, first, select} = '0;
        for (int v = 0; v < 16; v++) begin
            if (p == 4'(v)) begin
                for (int i = 0; i < 16; i++) begin
                    low[i]    = i < v;
                    first[i]  = i == (v + 14) % 16;
                    head[i]   = i < v && i >= (v + 14) % 16;
                    select[i] = i == v;
                end
            end
        end
        return {low, head, first, select};
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst) {frame_mask, head_mask, quarter, period_bit} <= period_decode(4'd13);
        else     {frame_mask, head_mask, quarter, period_bit} <= period_decode(period);
    end

    assign start_unseen    = xb_start && xb_frame != last_boundary && (xb_frame[15:0] & frame_mask) == '0;
    assign boundary_parity = |(boundary_frame[15:0] & period_bit);

    // Boundary frame
    // The crossbar frame is registered here before the increment, so the
    // boundary frame is loaded a cycle after the frame start. Its first use
    // is the boundary, 16 cycles after the start, and the registered
    // compares that read it settle long before.
    logic        start_late;
    logic [31:0] start_frame;

    always_ff @(posedge clk or posedge rst_cross) begin
        if (rst_cross) start_late <= 1'b0;
        else           start_late <= xb_start;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (xb_start) start_frame <= xb_frame;
    end

    always_ff @(posedge clk or posedge rst_cross) begin
        if (rst_cross) boundary_frame <= '0;
        else if (start_late) boundary_frame <= start_frame + 32'd1;
    end

    always_ff @(posedge clk or posedge rst_cross) begin
        if (rst_cross) begin
            boundary_armed <= 1'b0;
            boundary_count <= '0;
            last_boundary  <= '1;
            boundary       <= 1'b0;
        end else if (xb_start) begin
            boundary_armed <= 1'b1;
            boundary_count <= 5'd15;
            boundary       <= 1'b0;
        end else if (boundary_armed) begin
            if (boundary_count == '0) begin
                boundary_armed <= 1'b0;
                last_boundary  <= boundary_frame;
            end
            else                      boundary_count <= boundary_count - 1'b1;
            boundary <= boundary_count == 5'd1;
        end
    end

    // ========================================================================
    // Bad frames per band and window parity
    // ========================================================================
    logic [1:0] bad_window [2];
    logic [1:0] bad_head [2];

    // The bin streams are registered on arrival, with the decodes a cycle
    // late to match. The frame tests of each sample are registered in turn,
    // so the flags settle three cycles after the sample. They are read only
    // at boundaries, a frame or more after the last sample of the frames
    // that they cover, so the extra cycles do not show. The frame and bad
    // flag are taken only with a valid sample and kept, because the
    // crossbar's input register of the same stream would otherwise absorb
    // them.
    logic [15:0] frame_mask_late, head_mask_late, period_bit_late;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_mask_late <= 16'h1FFF;
            head_mask_late  <= 16'h1800;
            period_bit_late <= 16'h2000;
        end else begin
            frame_mask_late <= frame_mask;
            head_mask_late  <= head_mask;
            period_bit_late <= period_bit;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bad
        logic        valid, bad;
        logic [31:0] frame, last;
        logic        tested, tested_bad, restart, in_head, parity;

        always_ff @(posedge clk or posedge rst_cross) begin
            if (rst_cross) valid <= 1'b0;
            else           valid <= b == 0 ? fb0_valid : fb1_valid;
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (b == 0 ? fb0_valid : fb1_valid) begin
                frame <= b == 0 ? fb0_frame : fb1_frame;
                bad   <= b == 0 ? fb0_bad   : fb1_bad;
            end
        end

        // frame tests
        always_ff @(posedge clk or posedge rst_cross) begin
            if (rst_cross) begin
                tested <= 1'b0;
                last   <= '1;
            end else begin
                tested <= valid;
                if (valid) last <= frame;
            end
        end

        always_ff @(posedge clk) begin
            tested_bad <= bad;
            restart    <= frame != last && (frame[15:0] & frame_mask_late) == '0;
            in_head    <= (frame[15:0] & head_mask_late) == '0;
            parity     <= |(frame[15:0] & period_bit_late);
        end

        // flags
        always_ff @(posedge clk or posedge rst_cross) begin
            if (rst_cross) begin
                bad_window[b] <= '0;
                bad_head[b]   <= '0;
            end else if (tested) begin
                if (restart) begin
                    bad_window[b][parity] <= tested_bad;
                    bad_head[b][parity]   <= tested_bad;
                end else if (tested_bad) begin
                    bad_window[b][parity] <= 1'b1;
                    if (in_head) bad_head[b][parity] <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Records
    // ========================================================================
    typedef enum logic [1:0] {CLOSED_EMPTY, CLOSED_WAITING, CLOSED_TAKEN, CLOSED_LATE} closed_t;

    logic        open_clean, open_stopped;
    logic [63:0] open_untrained;
    closed_t     closed_state;
    logic [1:0]  closed_tag;
    logic [31:0] closed_target;
    logic [1:0]  closed_cancel;
    logic        closed_stopped;
    logic [63:0] closed_lanes;
    logic [7:0]  closed_epoch;
    logic [63:0] staged;
    logic [63:0] shadow;
    logic [1:0]  tag_following;
    logic [31:0] window_target;
    logic        last_check_failed;
    logic        stopped;
    logic [1:0]  good;
    logic [1:0]  band_ok;
    logic [63:0] final_mask;
    logic        resolve;

    assign stopped = !train_enable || !comb_playing;
    assign resolve = boundary && (closed_state == CLOSED_WAITING || closed_state == CLOSED_TAKEN)
                     && target_match;

    // The frame compares and the target of a new window are registered.
    // Their operands settle at least a dozen cycles before the boundary that
    // uses them. The period changes only with a global alignment, which
    // drops both records.
    always_ff @(posedge clk) begin
        window_start  <= (boundary_frame[15:0] & frame_mask) == '0;
        window_target <= boundary_frame + 32'(quarter);
        target_match  <= boundary_frame == closed_target;
        before_target <= after(closed_target, boundary_frame);
    end

    // The outcome of the closed record is formed every cycle and registered.
    // Its inputs change at most once a frame, far from the boundary.
    logic       final_any;
    logic [1:0] final_band;

    always_comb begin
        for (int b = 0; b < 2; b++)
            good[b] = open_clean && !open_stopped && !bad_window[b][!boundary_parity];
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++)
            band_ok[b] <= !closed_cancel[b] && !closed_stopped && !last_check_failed
                          && !bad_head[b][boundary_parity];
        final_mask <= staged & ~closed_lanes & {{32{band_ok[1]}}, {32{band_ok[0]}}};
        final_band <= {final_mask[63:32] != '0, final_mask[31:0] != '0};
        final_any  <= final_mask != '0;
    end

    // ========================================================================
    // Coefficient entries
    // ========================================================================
    logic [1:0]  kind;
    logic        take_write, take_mask, take_apply;
    logic        apply_match, apply_on_time, take_on_time;

    // Entries are registered once after the FIFO, off its Gray pointer path.
    logic        entry_valid;
    logic [47:0] entry_word;

    always_ff @(posedge clk or posedge rst_cross) begin
        if (rst_cross) entry_valid <= 1'b0;
        else           entry_valid <= entry_pop;
    end

    always_ff @(posedge clk) entry_word <= entry;

    // The tag and target of the next word are compared a cycle early, with
    // the record that the same edge leaves in place (a window start loads a
    // new one), so the APPLY match is a register in front of the outcome.
    // Both compares are formed apart and kept, so that synthesis cannot
    // share one comparator behind an operand select, which put the late
    // boundary term in front of the whole compare.
    logic record_load;
    logic record_equal;
    (* keep *) logic equal_following;
    (* keep *) logic equal_closed;

    assign record_load = boundary && window_start;

    assign equal_following = entry[41:40] == tag_following && entry[31:0] == window_target;
    assign equal_closed    = entry[41:40] == closed_tag && entry[31:0] == closed_target;

    always_ff @(posedge clk) record_equal <= record_load ? equal_following : equal_closed;

    assign entry_pop     = !entry_empty && !protocol_error;
    assign kind          = entry_word[47:46];
    assign take_write    = entry_valid && !protocol_error && kind == 2'b00;
    assign take_mask     = entry_valid && !protocol_error && kind == 2'b01;
    assign take_apply    = entry_valid && !protocol_error && kind == 2'b10;
    assign apply_match   = (closed_state == CLOSED_WAITING || closed_state == CLOSED_LATE) && record_equal;
    assign apply_on_time = closed_state == CLOSED_WAITING && !resolve;
    assign take_on_time  = take_apply && apply_match && apply_on_time;

    // ========================================================================
    // Status entries
    // ========================================================================
    logic        outcome_pending;
    logic [39:0] outcome_entry;
    logic [1:0]  untrained_pending;
    logic [31:0] untrained_lanes [2];
    logic        window_pending;
    logic [39:0] window_entry;
    logic [2:0]  sync_step;
    logic        sync_pending;
    logic [63:0] sync_bank, sync_untrained;
    logic [7:0]  sync_epoch;

    // The SYNC word of the current step is a register, and the entry is not
    // gated by the full flag, so the memory data of the status FIFO comes
    // from registers through the select alone. The FIFO ignores the entry in
    // cycles without a write.
    logic [39:0] sync_word;

    function automatic logic [39:0] sync_entry(input logic [2:0] step, input logic [63:0] bank_bits,
                                               input logic [63:0] untrained_bits, input logic [7:0] epoch_value);
        case (step)
            3'd0:    return {3'b011, 3'd0, 1'b0, 1'b0, bank_bits[31:0]};
            3'd1:    return {3'b011, 3'd0, 1'b0, 1'b1, bank_bits[63:32]};
            3'd2:    return {3'b011, 3'd0, 1'b1, 1'b0, untrained_bits[31:0]};
            3'd3:    return {3'b011, 3'd0, 1'b1, 1'b1, untrained_bits[63:32]};
            default: return {3'b100, 29'd0, epoch_value};
        endcase
    endfunction

    // Entries of the last few cycles
    // Each kind has one slot, and the slots give up one entry per cycle by
    // the fixed priority below, to the FIFO or to the backlog. A frame start
    // and the next boundary are 16 cycles apart, so the slots never hold
    // entries of two of them, and the priority orders only entries whose
    // order is free.
    logic        slot_any;
    logic [39:0] slot_entry;
    logic        slot_taken;

    assign slot_any = outcome_pending || untrained_pending != '0 || window_pending;

    always_comb begin
        if (outcome_pending)           slot_entry = outcome_entry;
        else if (untrained_pending[0]) slot_entry = {3'b010, 4'd0, 1'b0, untrained_lanes[0]};
        else if (untrained_pending[1]) slot_entry = {3'b010, 4'd0, 1'b1, untrained_lanes[1]};
        else                           slot_entry = window_entry;
    end

    // Backlog
    // While the FIFO is full, or older entries still wait, the slot entry is
    // queued here in its order. An UNTRAINED entry joins the last queued
    // UNTRAINED of its band when no OUTCOME or WINDOW_END was queued after
    // it, because entries of the other band commute with it.
    localparam int BACKLOG = 8;

    logic [39:0] backlog [BACKLOG];
    logic [2:0]  backlog_read, backlog_write;
    logic [3:0]  backlog_count;
    logic        backlog_push, backlog_pop, backlog_join, backlog_overflow;
    logic [1:0]  join_valid;
    logic [2:0]  join_index [2];
    logic        push_untrained, push_band;

    assign backlog_push = !sync_pending && slot_any && (status_full || backlog_count != '0);
    assign backlog_pop  = !sync_pending && !status_full && backlog_count != '0;
    assign push_untrained = !outcome_pending && untrained_pending != '0;
    assign push_band    = !untrained_pending[0];
    assign backlog_join = push_untrained && join_valid[push_band]
                          && !(backlog_pop && join_index[push_band] == backlog_read);
    assign backlog_overflow = backlog_push && !backlog_join && !backlog_pop && backlog_count == 4'(BACKLOG);

    always_ff @(posedge clk) begin
        if (backlog_push && backlog_join)
            backlog[join_index[push_band]][31:0] <= backlog[join_index[push_band]][31:0] | slot_entry[31:0];
        else if (backlog_push && !backlog_overflow)
            backlog[backlog_write] <= slot_entry;
    end

    always_ff @(posedge clk or posedge rst_cross) begin
        if (rst_cross) begin
            backlog_read  <= '0;
            backlog_write <= '0;
            backlog_count <= '0;
            join_valid    <= '0;
            join_index[0] <= '0;
            join_index[1] <= '0;
        end else begin
            if (backlog_pop) begin
                backlog_read <= backlog_read + 1'b1;
                for (int b = 0; b < 2; b++)
                    if (join_index[b] == backlog_read) join_valid[b] <= 1'b0;
            end
            if (backlog_push && !backlog_join && !backlog_overflow) begin
                backlog_write <= backlog_write + 1'b1;
                if (!push_untrained) begin
                    join_valid <= '0;
                end else begin
                    join_valid[push_band] <= 1'b1;
                    join_index[push_band] <= backlog_write;
                end
            end
            backlog_count <= backlog_count + 4'(backlog_push && !backlog_join && !backlog_overflow)
                             - 4'(backlog_pop);
        end
    end

    assign status_write = !status_full && (sync_pending || backlog_count != '0 || slot_any);
    assign slot_taken   = !sync_pending && slot_any && (backlog_push || status_write);

    always_comb begin
        if (sync_pending)               status_entry = sync_word;
        else if (backlog_count != '0)   status_entry = backlog[backlog_read];
        else                            status_entry = slot_entry;
    end

    // ========================================================================
    // Control
    // ========================================================================
    logic [63:0] flipped;
    logic [63:0] reported;
    logic        hold_release;
    logic        present_take, present_resolve, present_drop;
    logic        realign_take;
    logic [31:0] present_frame;
    logic [63:0] present_mask;
    logic        cross_reset_seen;
    logic [1:0]  sent;
    logic        count_cancel;
    logic        sync_loaded;
    logic        start_seen, start_dropped, start_stopped, start_open;
    logic        window_open;

    assign sent[0] = slot_taken && !outcome_pending && untrained_pending[0];
    assign sent[1] = slot_taken && !outcome_pending && !untrained_pending[0] && untrained_pending[1];


    assign flipped = {xb1_flip ? xb1_changed_mask : 32'd0, xb0_flip ? xb0_changed_mask : 32'd0} & IN_RANGE;

    // A flip of a lane that is already untrained is reported only while a
    // window that can still apply is open or closed. Otherwise the engine
    // restarts the lane anyway, and an UNTRAINED would keep it out of the
    // first window that starts after the flip (a flip before the alignment).
    assign reported = flipped & (window_open || closed_state != CLOSED_EMPTY
                                 ? 64'('1) : ~(untrained & ~untrained_clear));

    // Missed window start
    // The first frame after an alignment or a reset opens its window even
    // though its start boundary was not seen. The frame test is registered
    // off the crossbar path, so the open record is written a cycle after the
    // frame start, and window_open gives in that cycle what the record would
    // already hold. A realign in the frame start cycle still closes it.
    always_ff @(posedge clk or posedge rst_cross) begin
        if (rst_cross) begin
            start_seen    <= 1'b0;
            start_dropped <= 1'b0;
            start_stopped <= 1'b0;
            start_open    <= 1'b0;
        end else begin
            start_seen    <= start_unseen;
            start_dropped <= realign;
            start_stopped <= stopped;
            start_open    <= !realign && !stopped;
        end
    end

    assign window_open = start_seen ? start_open : open_clean && !open_stopped;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank            <= '0;
            untrained       <= IN_RANGE;
            untrained_clear <= '0;
            epoch           <= '0;
            applies   <= '0;
            overruns  <= '0;
            cancels   <= '0;
        end else begin
            // The crossbar is still reading frame F - 1 at the boundary, so
            // the applied lanes leave the untrained mask with its slot 0 of F.
            if (resolve && closed_state == CLOSED_TAKEN) begin
                bank            <= bank ^ final_mask;
                untrained_clear <= final_mask;
                if (final_any) begin
                    epoch   <= closed_epoch;
                    applies <= applies + 16'd1;
                end
            end else if (xb_start) begin
                untrained_clear <= '0;
            end
            untrained <= (untrained & ~(xb_start ? untrained_clear : 64'd0)) | flipped;
            if (event_overrun) overruns <= overruns + 16'd1;
            if (count_cancel)  cancels  <= cancels + 16'd1;
        end
    end

    always_ff @(posedge clk or posedge rst_cross) begin
        if (rst_cross) begin
            open_clean        <= 1'b0;
            open_stopped      <= 1'b0;
            open_untrained    <= '0;
            closed_state      <= CLOSED_EMPTY;
            closed_tag        <= '0;
            closed_target     <= '0;
            closed_cancel     <= '0;
            closed_stopped    <= 1'b0;
            closed_lanes      <= '0;
            closed_epoch      <= '0;
            staged            <= '0;
            shadow            <= '0;
            tag_following     <= 2'd1;
            last_check_failed <= 1'b0;
            outcome_pending   <= 1'b0;
            outcome_entry     <= '0;
            untrained_pending <= '0;
            for (int b = 0; b < 2; b++) untrained_lanes[b] <= '0;
            window_pending    <= 1'b0;
            window_entry      <= '0;
            sync_pending      <= 1'b1;
            sync_step         <= '0;
            sync_bank         <= '0;
            sync_untrained    <= '0;
            sync_epoch        <= '0;
            sync_word         <= sync_entry(3'd0, '0, '0, '0);
            present_take      <= 1'b0;
            present_drop      <= 1'b0;
            realign_take      <= 1'b0;
            present_frame     <= '0;
            present_mask      <= '0;
            coef_we           <= 1'b0;
            coef_band         <= 1'b0;
            coef_slot         <= '0;
            coef_sel          <= '0;
            coef_data         <= '0;
            event_overrun     <= 1'b0;
            event_cancel      <= 1'b0;
            count_cancel      <= 1'b0;
            sync_loaded       <= 1'b0;
            protocol_error    <= 1'b0;
        end else begin
            event_overrun   <= 1'b0;
            event_cancel    <= 1'b0;
            count_cancel    <= 1'b0;
            coef_we         <= 1'b0;
            present_take    <= 1'b0;
            present_drop    <= 1'b0;

            // lane state after the crossing reset, all from one cycle
            if (!sync_loaded) begin
                sync_loaded    <= 1'b1;
                sync_bank      <= bank;
                sync_untrained <= untrained & ~untrained_clear;
                sync_epoch     <= epoch;
                sync_word      <= sync_entry(3'd0, bank, untrained & ~untrained_clear, epoch);
            end
            if (sync_pending && sync_loaded && !status_full) begin
                sync_step <= sync_step + 1'b1;
                sync_word <= sync_entry(sync_step + 1'b1, sync_bank, sync_untrained, sync_epoch);
                if (sync_step == 3'd4) sync_pending <= 1'b0;
            end
            if (slot_taken) begin
                if (outcome_pending)           outcome_pending      <= 1'b0;
                else if (untrained_pending[0]) untrained_pending[0] <= 1'b0;
                else if (untrained_pending[1]) untrained_pending[1] <= 1'b0;
                else                           window_pending       <= 1'b0;
            end

            if (check_done) last_check_failed <= check_failed;

            // flips: the lanes leave the open window and the closed record
            // The lanes of a band are loaded in every cycle, with no enable
            // behind the reduction of the reported flips. They are read only
            // while their UNTRAINED entry is pending.
            for (int b = 0; b < 2; b++) begin
                if (reported[32*b +: 32] != '0) untrained_pending[b] <= 1'b1;
                untrained_lanes[b] <= (untrained_pending[b] && !sent[b] ? untrained_lanes[b] : 32'd0)
                                      | reported[32*b +: 32];
            end
            open_untrained <= open_untrained | flipped;
            if (closed_state != CLOSED_EMPTY) closed_lanes <= closed_lanes | flipped;

            // coefficient entries
            if (take_write) begin
                coef_we   <= 1'b1;
                coef_band <= entry_word[44];
                coef_slot <= entry_word[43:39];
                coef_sel  <= entry_word[38:36];
                coef_data <= entry_word[35:0];
                if (entry_word[38:36] == 3'd4) shadow[{entry_word[44], entry_word[43:39]}] <= 1'b1;
            end
            if (take_mask) begin
                if (entry_word[44]) staged[63:32] <= entry_word[31:0];
                else           staged[31:0]  <= entry_word[31:0];
            end
            if (entry_valid && kind == 2'b11) protocol_error <= 1'b1;
            if (backlog_overflow)             protocol_error <= 1'b1;

            if (take_apply) begin
                if (take_on_time) begin
                    if ((staged & ~shadow) != '0) protocol_error <= 1'b1;
                    closed_state  <= CLOSED_TAKEN;
                    closed_epoch  <= entry_word[39:32];
                    present_take  <= 1'b1;
                    present_frame <= entry_word[31:0];
                    present_mask  <= staged & ~closed_lanes;
                end else begin
                    // late or unknown: answered at once with no band applied
                    outcome_pending <= 1'b1;
                    outcome_entry   <= {3'b001, 1'b0, entry_word[41:40], 2'b00, apply_match, 23'd0, entry_word[39:32]};
                    event_cancel    <= 1'b1;
                    event_overrun   <= apply_match;
                    count_cancel    <= !apply_match;
                    if (apply_match) closed_state <= CLOSED_EMPTY;
                end
            end

            // frame boundary
            if (boundary) begin
                if (closed_state != CLOSED_EMPTY && before_target)
                    closed_stopped <= closed_stopped || stopped;

                if (resolve) begin
                    if (closed_state == CLOSED_TAKEN) begin
                        // a band is applied when it flips at least one lane, as in the model
                        shadow          <= shadow & ~final_mask;
                        outcome_pending <= 1'b1;
                        outcome_entry   <= {3'b001, 1'b0, closed_tag, final_band, 24'd0, closed_epoch};
                        if ((staged[31:0] != '0 && !band_ok[0]) || (staged[63:32] != '0 && !band_ok[1])) begin
                            event_cancel <= 1'b1;
                            count_cancel <= 1'b1;
                        end
                        closed_state <= CLOSED_EMPTY;
                    end else begin
                        closed_state <= CLOSED_LATE;
                    end
                end

                if (window_start) begin
                    window_pending <= 1'b1;
                    window_entry   <= {3'b000, 1'b0, tag_following, good, window_target};
                    tag_following  <= tag_following + 2'd1;
                    closed_state   <= CLOSED_WAITING;
                    closed_tag     <= tag_following;
                    closed_target  <= window_target;
                    closed_cancel  <= ~good;
                    closed_stopped <= stopped;
                    closed_lanes   <= open_untrained | flipped;
                    staged         <= '0;
                    open_clean     <= 1'b1;
                    open_stopped   <= stopped;
                    open_untrained <= flipped;
                end else begin
                    open_stopped <= open_stopped || stopped;
                end
            end

            // missed window start, a cycle late
            if (start_seen) begin
                if (!start_dropped) open_clean <= 1'b1;
                open_stopped   <= start_stopped;
                open_untrained <= flipped;
            end


            // A global alignment drops the records that are not resolved, and
            // an apply resolved in the same cycle keeps its outcome. An APPLY
            // taken in the same cycle is answered as dropped a cycle later,
            // from the tag and epoch that the take left in the record, so the
            // entry compares stay off the outcome register.
            realign_take <= realign && take_on_time;
            if (realign) begin
                open_clean   <= 1'b0;
                closed_state <= CLOSED_EMPTY;
                staged       <= '0;
                present_drop <= 1'b1;
            end
            if (realign && closed_state == CLOSED_TAKEN && !resolve || realign_take) begin
                outcome_pending <= 1'b1;
                outcome_entry   <= {3'b001, 1'b0, closed_tag, 2'b00, 24'd0, closed_epoch};
                event_cancel    <= 1'b1;
                count_cancel    <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Pending apply
    // ========================================================================
    // An apply decided at its boundary is carried out even if a crossing
    // reset or a global alignment follows, because the distributor has
    // already flipped its copy of the bank bits. Only an apply not yet
    // decided is dropped. The resolve is registered on the dsp reset alone,
    // so that a crossing reset asserted just after the boundary cannot clear
    // it before the apply port takes the final masks.
    cdc_sync u_cross_reset_sync (
        .clk (clk),
        .rst (rst),
        .d   (rst_cross),
        .q   (cross_reset_seen)
    );

    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply) present_resolve <= 1'b0;
        else           present_resolve <= resolve && closed_state == CLOSED_TAKEN;
    end

    // Release of a resolved apply
    // Frame F has left an equalizer once it has put out F and then another
    // frame. Only equality with F is tested, because a global alignment
    // restarts the frame count behind F and a new count would pass F again.
    // The equalizer frames are registered on arrival and the release is
    // registered too, so the apply comes down three cycles after both
    // equalizers show the next frame, when the crossbar has long passed F.
    logic [1:0]  eq_valid_in;
    logic [31:0] eq_frame_in [2];
    logic [1:0]  eq_at_target;
    logic [1:0]  target_seen;
    logic        release_due;
    logic [31:0] release_frame;

    for (genvar b = 0; b < 2; b++) begin : g_release
        assign eq_at_target[b] = eq_frame_in[b] == release_frame;
    end

    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply) begin
            eq_valid_in <= '0;
            target_seen <= '0;
            release_due <= 1'b0;
        end else begin
            eq_valid_in <= {eq1_valid, eq0_valid};
            target_seen <= hold_release ? target_seen | (eq_valid_in & eq_at_target) : 2'b00;
            release_due <= hold_release && &(target_seen & eq_valid_in & ~eq_at_target);
        end
    end

    always_ff @(posedge clk) begin
        eq_frame_in[0] <= eq0_frame;
        eq_frame_in[1] <= eq1_frame;
    end

    // The crossbars' apply frame and the copy by the release compare are
    // kept in blocks of their own, because synthesis merges two registers
    // with one input unless both are kept.
    (* keep *)
    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply)         apply_frame <= '0;
        else if (present_take) apply_frame <= present_frame;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply)         release_frame <= '0;
        else if (present_take) release_frame <= present_frame;
    end

    // A resolved apply is held through a global alignment and a crossing
    // reset until its frame has left both equalizers.
    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply) begin
            apply_valid   <= 1'b0;
            apply_mask0   <= '0;
            apply_mask1   <= '0;
            hold_release  <= 1'b0;
        end else begin
            if (present_take) begin
                apply_valid   <= 1'b1;
                apply_mask0   <= present_mask[31:0];
                apply_mask1   <= present_mask[63:32];
                hold_release  <= 1'b0;
            end

            // the closed record's outcome is still registered in the cycle after its boundary
            if (present_resolve) begin
                apply_valid   <= final_any;
                apply_mask0   <= final_mask[31:0];
                apply_mask1   <= final_mask[63:32];
                hold_release  <= 1'b1;
            end else if (!hold_release && (present_drop || cross_reset_seen)) begin
                apply_valid   <= 1'b0;
            end

            if (hold_release && release_due) begin
                apply_valid   <= 1'b0;
                hold_release  <= 1'b0;
            end
        end
    end

endmodule
