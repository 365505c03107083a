// ============================================================================
// coef_distributor_half.sv   distributor with its records on clk_half
// ============================================================================

module coef_distributor_half #(
    parameter int L = 24
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               rst_apply,
    input  logic               rst_cross,
    input  logic               clk_half,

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
    output logic               protocol_error,
    output logic               phase_error
);

    localparam logic [63:0] IN_RANGE = {{(32 - L){1'b0}}, {L{1'b1}}, {(32 - L){1'b0}}, {L{1'b1}}};

    // Result shift of the step pipeline in dsp cycles
    localparam int D = 6;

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
    // Real-time inputs of the step
    // ========================================================================
    logic        stopped;
    logic [31:0] window_target;
    logic [63:0] bank;
    logic [63:0] untrained;
    logic [63:0] untrained_clear;
    logic [63:0] flipped;
    logic        start_seen, start_dropped, start_stopped, start_open;

    assign stopped = !train_enable || !comb_playing;

    always_ff @(posedge clk) begin
        window_start  <= (boundary_frame[15:0] & frame_mask) == '0;
        window_target <= boundary_frame + 32'(quarter);
    end

    // Entries are registered once after the FIFO, off its Gray pointer path.
    // The pop stops D cycles after a protocol error, and the steps ignore
    // every entry popped meanwhile.
    logic        entry_valid;
    logic [47:0] entry_word;
    logic        protocol_error_seen;

    assign entry_pop = !entry_empty && !protocol_error_seen;

    always_ff @(posedge clk or posedge rst_cross) begin
        if (rst_cross) entry_valid <= 1'b0;
        else           entry_valid <= entry_pop;
    end

    always_ff @(posedge clk) entry_word <= entry;

    assign flipped = {xb1_flip ? xb1_changed_mask : 32'd0, xb0_flip ? xb0_changed_mask : 32'd0} & IN_RANGE;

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

    typedef struct packed {
        logic        reset;
        logic        boundary;
        logic        window_start;
        logic        boundary_parity;
        logic        stopped;
        logic [31:0] window_target;
        logic [31:0] boundary_frame;
        logic [1:0]  bad_window0;
        logic [1:0]  bad_window1;
        logic [1:0]  bad_head0;
        logic [1:0]  bad_head1;
        logic        realign;
        logic        check_done;
        logic        check_failed;
        logic [63:0] flipped;
        logic [63:0] untrained_open;
        logic [63:0] untrained;
        logic        xb_start;
        logic        start_seen;
        logic        start_dropped;
        logic        start_stopped;
        logic        start_open;
        logic        entry_valid;
        logic [47:0] entry_word;
        logic [1:0]  ahead_tag;
        logic [31:0] ahead_frame;
    } step_in_t;

    step_in_t step_now;

    // The crossing reset enters as its live level, so the step of the cycle
    // in which it is asserted is a reset step, as the 100 MHz records are
    // cleared in that cycle.
    always_comb begin
        step_now.reset           = rst_cross;
        step_now.boundary        = boundary;
        step_now.window_start    = window_start;
        step_now.boundary_parity = boundary_parity;
        step_now.stopped         = stopped;
        step_now.window_target   = window_target;
        step_now.boundary_frame  = boundary_frame;
        step_now.bad_window0     = bad_window[0];
        step_now.bad_window1     = bad_window[1];
        step_now.bad_head0       = bad_head[0];
        step_now.bad_head1       = bad_head[1];
        step_now.realign         = realign;
        step_now.check_done      = check_done;
        step_now.check_failed    = check_failed;
        step_now.flipped         = flipped;
        step_now.untrained_open  = untrained & ~untrained_clear;
        step_now.untrained       = untrained;
        step_now.xb_start        = xb_start;
        step_now.start_seen      = start_seen;
        step_now.start_dropped   = start_dropped;
        step_now.start_stopped   = start_stopped;
        step_now.start_open      = start_open;
        step_now.entry_valid     = entry_valid;
        step_now.entry_word      = entry_word;
        step_now.ahead_tag       = entry[41:40];
        step_now.ahead_frame     = entry[31:0];
    end

    // ========================================================================
    // Step of one dsp cycle
    // ========================================================================
    typedef enum logic [1:0] {CLOSED_EMPTY, CLOSED_WAITING, CLOSED_TAKEN, CLOSED_LATE} closed_t;

    typedef struct packed {
        logic        open_clean;
        logic        open_stopped;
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
        logic        last_check_failed;
        logic        protocol_error;
        logic        target_match;
        logic        before_target;
        logic        record_equal;
        logic [1:0]  band_ok;
        logic [63:0] final_mask;
        logic [1:0]  final_band;
        logic        final_any;
    } records_t;

    // Held results are the registers of the 100 MHz distributor after the
    // step; decisions are its combinational terms within the step.
    typedef struct packed {
        logic        reset_step;
        logic        coef_we;
        logic        coef_band;
        logic [4:0]  coef_slot;
        logic [2:0]  coef_sel;
        logic [35:0] coef_data;
        logic        present_take;
        logic        present_resolve;
        logic        present_drop;
        logic [31:0] present_frame;
        logic [63:0] present_mask;
        logic [63:0] final_mask;
        logic        final_any;
        logic        event_overrun;
        logic        event_cancel;
        logic        count_cancel;
        logic        protocol_error;
    } held_t;

    typedef struct packed {
        logic        applied;
        logic [63:0] applied_mask;
        logic        applied_any;
        logic [7:0]  applied_epoch;
        logic        outcome_set;
        logic [39:0] outcome_value;
        logic        window_set;
        logic [39:0] window_value;
        logic [63:0] reported;
        logic [63:0] untrained;
        logic        xb_start;
    } decision_t;

    typedef struct packed {
        held_t     held;
        decision_t decision;
    } step_out_t;

    function automatic records_t records_reset(input records_t s);
        records_t r;
        r = s;
        r.open_clean        = 1'b0;
        r.open_stopped      = 1'b0;
        r.open_untrained    = '0;
        r.closed_state      = CLOSED_EMPTY;
        r.closed_tag        = '0;
        r.closed_target     = '0;
        r.closed_cancel     = '0;
        r.closed_stopped    = 1'b0;
        r.closed_lanes      = '0;
        r.closed_epoch      = '0;
        r.staged            = '0;
        r.shadow            = '0;
        r.tag_following     = 2'd1;
        r.last_check_failed = 1'b0;
        r.protocol_error    = 1'b0;
        return r;
    endfunction

    // A reset step clears the records and still forms the registered
    // compares, which have no reset in the 100 MHz distributor.
    function automatic records_t step_records(input records_t s_in, input step_in_t x);
        records_t    s;
        records_t    n;
        logic        resolve;
        logic [1:0]  kind;
        logic        take_write, take_mask, take_apply;
        logic        apply_match, apply_on_time;
        logic        record_load;
        logic        equal_following, equal_closed;
        logic [1:0]  good;
        s = x.reset ? records_reset(s_in) : s_in;
        n = s;

        // registered compares, formed in reset steps too
        n.target_match  = x.boundary_frame == s.closed_target;
        n.before_target = after(s.closed_target, x.boundary_frame);
        record_load     = x.boundary && x.window_start;
        equal_following = x.ahead_tag == s.tag_following && x.ahead_frame == x.window_target;
        equal_closed    = x.ahead_tag == s.closed_tag && x.ahead_frame == s.closed_target;
        n.record_equal  = record_load ? equal_following : equal_closed;
        n.band_ok[0]    = !s.closed_cancel[0] && !s.closed_stopped && !s.last_check_failed
                          && !x.bad_head0[x.boundary_parity];
        n.band_ok[1]    = !s.closed_cancel[1] && !s.closed_stopped && !s.last_check_failed
                          && !x.bad_head1[x.boundary_parity];
        n.final_mask    = s.staged & ~s.closed_lanes & {{32{s.band_ok[1]}}, {32{s.band_ok[0]}}};
        n.final_band    = {s.final_mask[63:32] != '0, s.final_mask[31:0] != '0};
        n.final_any     = s.final_mask != '0;

        if (x.reset) return n;

        resolve       = x.boundary && (s.closed_state == CLOSED_WAITING || s.closed_state == CLOSED_TAKEN)
                        && s.target_match;
        kind          = x.entry_word[47:46];
        take_write    = x.entry_valid && !s.protocol_error && kind == 2'b00;
        take_mask     = x.entry_valid && !s.protocol_error && kind == 2'b01;
        take_apply    = x.entry_valid && !s.protocol_error && kind == 2'b10;
        apply_match   = (s.closed_state == CLOSED_WAITING || s.closed_state == CLOSED_LATE) && s.record_equal;
        apply_on_time = s.closed_state == CLOSED_WAITING && !resolve;
        good[0] = s.open_clean && !s.open_stopped && !x.bad_window0[!x.boundary_parity];
        good[1] = s.open_clean && !s.open_stopped && !x.bad_window1[!x.boundary_parity];

        if (x.check_done) n.last_check_failed = x.check_failed;

        n.open_untrained = s.open_untrained | x.flipped;
        if (s.closed_state != CLOSED_EMPTY) n.closed_lanes = s.closed_lanes | x.flipped;

        // coefficient entries
        if (take_write && x.entry_word[38:36] == 3'd4)
            n.shadow[{x.entry_word[44], x.entry_word[43:39]}] = 1'b1;
        if (take_mask) begin
            if (x.entry_word[44]) n.staged[63:32] = x.entry_word[31:0];
            else                  n.staged[31:0]  = x.entry_word[31:0];
        end
        if (x.entry_valid && kind == 2'b11) n.protocol_error = 1'b1;

        if (take_apply) begin
            if (apply_match && apply_on_time) begin
                if ((s.staged & ~s.shadow) != '0) n.protocol_error = 1'b1;
                n.closed_state = CLOSED_TAKEN;
                n.closed_epoch = x.entry_word[39:32];
            end else if (apply_match) begin
                n.closed_state = CLOSED_EMPTY;
            end
        end

        // frame boundary
        if (x.boundary) begin
            if (s.closed_state != CLOSED_EMPTY && s.before_target)
                n.closed_stopped = s.closed_stopped || x.stopped;

            if (resolve) begin
                if (s.closed_state == CLOSED_TAKEN) begin
                    n.shadow       = s.shadow & ~s.final_mask;
                    n.closed_state = CLOSED_EMPTY;
                end else begin
                    n.closed_state = CLOSED_LATE;
                end
            end

            if (x.window_start) begin
                n.tag_following  = s.tag_following + 2'd1;
                n.closed_state   = CLOSED_WAITING;
                n.closed_tag     = s.tag_following;
                n.closed_target  = x.window_target;
                n.closed_cancel  = ~good;
                n.closed_stopped = x.stopped;
                n.closed_lanes   = s.open_untrained | x.flipped;
                n.staged         = '0;
                n.open_clean     = 1'b1;
                n.open_stopped   = x.stopped;
                n.open_untrained = x.flipped;
            end else begin
                n.open_stopped = s.open_stopped || x.stopped;
            end
        end

        // missed window start, a cycle late
        if (x.start_seen) begin
            if (!x.start_dropped) n.open_clean = 1'b1;
            n.open_stopped   = x.start_stopped;
            n.open_untrained = x.flipped;
        end

        // a global alignment drops both records
        if (x.realign) begin
            n.open_clean   = 1'b0;
            n.closed_state = CLOSED_EMPTY;
            n.staged       = '0;
        end
        return n;
    endfunction

    function automatic step_out_t step_results(input records_t s, input step_in_t x);
        step_out_t   o;
        logic        resolve;
        logic [1:0]  kind;
        logic        take_write, take_apply;
        logic        apply_match, apply_on_time;
        logic        window_open;
        logic [1:0]  good;
        records_t    next;
        o = '0;
        if (!x.reset) begin
            resolve     = x.boundary && (s.closed_state == CLOSED_WAITING || s.closed_state == CLOSED_TAKEN)
                          && s.target_match;
            kind        = x.entry_word[47:46];
            take_write  = x.entry_valid && !s.protocol_error && kind == 2'b00;
            take_apply  = x.entry_valid && !s.protocol_error && kind == 2'b10;
            apply_match   = (s.closed_state == CLOSED_WAITING || s.closed_state == CLOSED_LATE) && s.record_equal;
            apply_on_time = s.closed_state == CLOSED_WAITING && !resolve;
            window_open   = x.start_seen ? x.start_open : s.open_clean && !s.open_stopped;
            good[0] = s.open_clean && !s.open_stopped && !x.bad_window0[!x.boundary_parity];
            good[1] = s.open_clean && !s.open_stopped && !x.bad_window1[!x.boundary_parity];

            o.decision.applied       = resolve && s.closed_state == CLOSED_TAKEN;
            o.decision.applied_mask  = s.final_mask;
            o.decision.applied_any   = s.final_any;
            o.decision.applied_epoch = s.closed_epoch;
            o.decision.reported      = x.flipped & (window_open || s.closed_state != CLOSED_EMPTY
                                                    ? 64'('1) : ~x.untrained_open);

            if (take_write) begin
                o.held.coef_we   = 1'b1;
                o.held.coef_band = x.entry_word[44];
                o.held.coef_slot = x.entry_word[43:39];
                o.held.coef_sel  = x.entry_word[38:36];
                o.held.coef_data = x.entry_word[35:0];
            end
            if (take_apply) begin
                if (apply_match && apply_on_time) begin
                    o.held.present_take  = 1'b1;
                    o.held.present_frame = x.entry_word[31:0];
                    o.held.present_mask  = s.staged & ~s.closed_lanes;
                end else begin
                    o.decision.outcome_set   = 1'b1;
                    o.decision.outcome_value = {3'b001, 1'b0, x.entry_word[41:40], 2'b00, apply_match, 23'd0,
                                                x.entry_word[39:32]};
                    o.held.event_cancel      = 1'b1;
                    o.held.event_overrun     = apply_match;
                    o.held.count_cancel      = !apply_match;
                end
            end
            if (x.boundary && resolve && s.closed_state == CLOSED_TAKEN) begin
                o.held.present_resolve   = 1'b1;
                o.decision.outcome_set   = 1'b1;
                o.decision.outcome_value = {3'b001, 1'b0, s.closed_tag, s.final_band, 24'd0, s.closed_epoch};
                if ((s.staged[31:0] != '0 && !s.band_ok[0]) || (s.staged[63:32] != '0 && !s.band_ok[1])) begin
                    o.held.event_cancel = 1'b1;
                    o.held.count_cancel = 1'b1;
                end
            end
            if (x.boundary && x.window_start) begin
                o.decision.window_set   = 1'b1;
                o.decision.window_value = {3'b000, 1'b0, s.tag_following, good, x.window_target};
            end
            if (x.realign) begin
                o.held.present_drop = 1'b1;
                if (s.closed_state == CLOSED_TAKEN) begin
                    o.decision.outcome_set   = 1'b1;
                    o.decision.outcome_value = {3'b001, 1'b0, s.closed_tag, 2'b00, 24'd0, s.closed_epoch};
                    o.held.event_cancel      = 1'b1;
                    o.held.count_cancel      = 1'b1;
                end
            end
        end
        next               = step_records(s, x);
        o.held.reset_step  = x.reset;
        o.held.final_mask  = next.final_mask;
        o.held.final_any   = next.final_any;
        o.held.protocol_error = next.protocol_error;
        o.decision.untrained = x.untrained;
        o.decision.xb_start  = x.xb_start;
        return o;
    endfunction

    // ========================================================================
    // Half-rate side
    // ========================================================================
    logic       rst_half;
    logic       phase_taken;
    logic       even_cycle;
    logic       phase_moved;
    logic       phase_fault;
    step_in_t   step_first, step_second;
    step_out_t  result_first, result_second;
    step_out_t  result_pipe_now, result_pipe_next;
    step_out_t  result_now, result_next;
    records_t   records, records_middle;

    // A phase error holds the half-rate side in reset until the next dsp
    // reset, and every result reads as a reset step, so nothing is applied
    // or written after it.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)              phase_fault <= 1'b0;
        else if (phase_moved) phase_fault <= 1'b1;
    end

    assign phase_error = phase_fault;

    reset_sync u_half_reset (
        .clk      (clk_half),
        .arst     (rst || phase_fault),
        .rst      (rst_half),
        .rst_next ()
    );

    half_phase u_phase (
        .clk_dsp     (clk),
        .rst_dsp     (rst),
        .clk_half    (clk_half),
        .rst_half    (rst_half),
        .phase_taken (phase_taken),
        .even_cycle  (even_cycle),
        .phase_error (phase_moved)
    );

    half_rate_pipe #(.IN_WIDTH($bits(step_in_t)), .OUT_WIDTH($bits(step_out_t))) u_pipe (
        .clk_dsp       (clk),
        .rst_dsp       (rst),
        .even_cycle    (even_cycle),
        .in_data       (step_now),
        .out_data      (result_pipe_now),
        .out_next      (result_pipe_next),
        .clk_half      (clk_half),
        .rst_half      (rst_half),
        .step_first    (step_first),
        .step_second   (step_second),
        .result_first  (result_first),
        .result_second (result_second)
    );

    always_comb begin
        result_now  = result_pipe_now;
        result_next = result_pipe_next;
        if (phase_fault) begin
            result_now             = '0;
            result_next            = '0;
            result_now.held.reset_step  = 1'b1;
            result_next.held.reset_step = 1'b1;
        end
    end

    assign records_middle = step_records(records, step_first);
    assign result_first   = step_results(records, step_first);
    assign result_second  = step_results(records_middle, step_second);

    always_ff @(posedge clk_half or posedge rst_half) begin
        if (rst_half) records <= records_reset('0);
        else          records <= step_records(records_middle, step_second);
    end

    // ========================================================================
    // Delayed outputs (dsp)
    // ========================================================================
    held_t     held;
    decision_t decision;

    // A crossing reset asserted during a cycle clears the 100 MHz registers
    // before the edge that ends it, so a held result whose next step is a
    // reset step is shown as cleared.
    always_comb begin
        held = result_now.held;
        if (result_next.held.reset_step) begin
            held.coef_we         = 1'b0;
            held.present_take    = 1'b0;
            held.present_resolve = 1'b0;
            held.present_drop    = 1'b0;
            held.event_overrun   = 1'b0;
            held.event_cancel    = 1'b0;
            held.count_cancel    = 1'b0;
            held.protocol_error  = 1'b0;
        end
    end

    assign decision = result_next.decision;


    // Coefficient port fields keep their last write, as the 100 MHz port
    // registers do.
    logic        coef_band_held;
    logic [4:0]  coef_slot_held;
    logic [2:0]  coef_sel_held;
    logic [35:0] coef_data_held;

    always_ff @(posedge clk) begin
        if (result_next.held.reset_step) begin
            coef_band_held <= 1'b0;
            coef_slot_held <= '0;
            coef_sel_held  <= '0;
            coef_data_held <= '0;
        end else if (result_next.held.coef_we) begin
            coef_band_held <= result_next.held.coef_band;
            coef_slot_held <= result_next.held.coef_slot;
            coef_sel_held  <= result_next.held.coef_sel;
            coef_data_held <= result_next.held.coef_data;
        end
    end

    assign coef_band = result_next.held.reset_step ? 1'b0 : coef_band_held;
    assign coef_slot = result_next.held.reset_step ? 5'd0 : coef_slot_held;
    assign coef_sel  = result_next.held.reset_step ? 3'd0 : coef_sel_held;
    assign coef_data = result_next.held.reset_step ? 36'd0 : coef_data_held;

    assign coef_we        = held.coef_we;
    assign event_overrun  = held.event_overrun;
    assign event_cancel   = held.event_cancel;
    assign protocol_error = held.protocol_error;

    assign protocol_error_seen = held.protocol_error;

    // ========================================================================
    // Lane state
    // ========================================================================
    // The untrained mask stays in real time. It takes the clear of an
    // applied frame D cycles late, which is still 9 cycles before the
    // xb_start that uses it.
    logic [15:0] applies, overruns, cancels;
    logic [63:0] untrained_clear_late;

    assign untrained_mask0 = untrained[31:0];
    assign untrained_mask1 = untrained[63:32];
    assign epoch_status    = {applies, 8'd0, epoch};
    assign apply_errors    = {cancels, overruns};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            untrained       <= IN_RANGE;
            untrained_clear <= '0;
        end else begin
            if (decision.applied)
                untrained_clear <= decision.applied_mask;
            else if (xb_start)
                untrained_clear <= '0;
            untrained <= (untrained & ~(xb_start ? untrained_clear : 64'd0)) | flipped;
        end
    end

    // delayed copies
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank                 <= '0;
            untrained_clear_late <= '0;
            epoch                <= '0;
            applies              <= '0;
            overruns             <= '0;
            cancels              <= '0;
        end else begin
            if (decision.applied) begin
                bank                 <= bank ^ decision.applied_mask;
                untrained_clear_late <= decision.applied_mask;
                if (decision.applied_any) begin
                    epoch   <= decision.applied_epoch;
                    applies <= applies + 16'd1;
                end
            end else if (decision.xb_start) begin
                untrained_clear_late <= '0;
            end
            if (held.event_overrun) overruns <= overruns + 16'd1;
            if (held.count_cancel)  cancels  <= cancels + 16'd1;
        end
    end

    // ========================================================================
    // Status entries
    // ========================================================================
    // The writer runs D cycles behind, so its crossing reset is released D
    // cycles late and SYNC sees every step before the reset.
    logic        rst_writer;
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
    logic [39:0] sync_word;
    logic        sync_loaded;
    logic [1:0]  sent;
    logic [63:0] untrained_view;

    // The writer also waits for the first results of the pipeline after a
    // dsp reset, because SYNC takes the untrained bits from them.
    logic [3:0] fill_count;
    logic       pipe_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fill_count <= '0;
            pipe_ready <= 1'b0;
        end else if (phase_taken && !pipe_ready) begin
            fill_count <= fill_count + 1'b1;
            if (fill_count == 4'(D + 2)) pipe_ready <= 1'b1;
        end
    end

    reset_sync #(.STAGES(D)) u_writer_reset (
        .clk      (clk),
        .arst     (rst_cross || !pipe_ready),
        .rst      (rst_writer),
        .rst_next ()
    );

    assign untrained_view = decision.untrained & ~untrained_clear_late;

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

    // The writer is held in reset longer than the FIFO, so it must not write
    // while in reset, as the 100 MHz writer never does into a FIFO out of
    // reset.
    assign status_write = !rst_writer && !status_full
                          && (sync_pending || outcome_pending || untrained_pending != '0 || window_pending);

    always_comb begin
        if (sync_pending)              status_entry = sync_word;
        else if (outcome_pending)      status_entry = outcome_entry;
        else if (untrained_pending[0]) status_entry = {3'b010, 4'd0, 1'b0, untrained_lanes[0]};
        else if (untrained_pending[1]) status_entry = {3'b010, 4'd0, 1'b1, untrained_lanes[1]};
        else                           status_entry = window_entry;
    end

    assign sent[0] = status_write && !sync_pending && !outcome_pending && untrained_pending[0];
    assign sent[1] = status_write && !sync_pending && !outcome_pending && !untrained_pending[0]
                     && untrained_pending[1];

    always_ff @(posedge clk or posedge rst_writer) begin
        if (rst_writer) begin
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
            sync_loaded       <= 1'b0;
        end else begin
            if (!sync_loaded) begin
                sync_loaded    <= 1'b1;
                sync_bank      <= bank;
                sync_untrained <= untrained_view;
                sync_epoch     <= epoch;
                sync_word      <= sync_entry(3'd0, bank, untrained_view, epoch);
            end
            if (sync_pending && sync_loaded && !status_full) begin
                sync_step <= sync_step + 1'b1;
                sync_word <= sync_entry(sync_step + 1'b1, sync_bank, sync_untrained, sync_epoch);
                if (sync_step == 3'd4) sync_pending <= 1'b0;
            end
            if (!sync_pending && status_write) begin
                if (outcome_pending)           outcome_pending      <= 1'b0;
                else if (untrained_pending[0]) untrained_pending[0] <= 1'b0;
                else if (untrained_pending[1]) untrained_pending[1] <= 1'b0;
                else                           window_pending       <= 1'b0;
            end

            for (int b = 0; b < 2; b++) begin
                if (decision.reported[32*b +: 32] != '0) untrained_pending[b] <= 1'b1;
                untrained_lanes[b] <= (untrained_pending[b] && !sent[b] ? untrained_lanes[b] : 32'd0)
                                      | decision.reported[32*b +: 32];
            end
            if (decision.outcome_set) begin
                outcome_pending <= 1'b1;
                outcome_entry   <= decision.outcome_value;
            end
            if (decision.window_set) begin
                window_pending <= 1'b1;
                window_entry   <= decision.window_value;
            end
        end
    end

    // ========================================================================
    // Pending apply
    // ========================================================================
    // Every input of the apply port is taken D cycles late, so the port
    // follows the 100 MHz one exactly D cycles behind.
    logic        cross_reset_seen;
    logic [D:0]  cross_reset_line;
    logic [1:0]  eq_valid_line [D];
    logic [31:0] eq_frame_line [D][2];

    cdc_sync u_cross_reset_sync (
        .clk (clk),
        .rst (rst),
        .d   (rst_cross),
        .q   (cross_reset_line[0])
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst) cross_reset_line[D:1] <= '0;
        else     cross_reset_line[D:1] <= cross_reset_line[D-1:0];
    end

    assign cross_reset_seen = cross_reset_line[D];

    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply) begin
            for (int i = 0; i < D; i++) eq_valid_line[i] <= '0;
        end else begin
            eq_valid_line[0] <= {eq1_valid, eq0_valid};
            for (int i = 1; i < D; i++) eq_valid_line[i] <= eq_valid_line[i-1];
        end
    end

    always_ff @(posedge clk) begin
        eq_frame_line[0][0] <= eq0_frame;
        eq_frame_line[0][1] <= eq1_frame;
        for (int i = 1; i < D; i++) eq_frame_line[i] <= eq_frame_line[i-1];
    end

    logic        hold_release;
    logic [1:0]  eq_valid_in;
    logic [31:0] eq_frame_in [2];
    logic        release_due;
    logic [31:0] release_frame;

    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply) begin
            eq_valid_in <= '0;
            release_due <= 1'b0;
        end else begin
            eq_valid_in <= eq_valid_line[D-1];
            release_due <= hold_release && &eq_valid_in && after(eq_frame_in[0], release_frame)
                           && after(eq_frame_in[1], release_frame);
        end
    end

    always_ff @(posedge clk) begin
        eq_frame_in[0] <= eq_frame_line[D-1][0];
        eq_frame_in[1] <= eq_frame_line[D-1][1];
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply)           apply_frame <= '0;
        else if (held.present_take) apply_frame <= held.present_frame;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply)           release_frame <= '0;
        else if (held.present_take) release_frame <= held.present_frame;
    end

    always_ff @(posedge clk or posedge rst_apply) begin
        if (rst_apply) begin
            apply_valid   <= 1'b0;
            apply_mask0   <= '0;
            apply_mask1   <= '0;
            hold_release  <= 1'b0;
        end else begin
            if (held.present_take) begin
                apply_valid   <= 1'b1;
                apply_mask0   <= held.present_mask[31:0];
                apply_mask1   <= held.present_mask[63:32];
                hold_release  <= 1'b0;
            end
            if (held.present_resolve) begin
                apply_valid   <= held.final_any;
                apply_mask0   <= held.final_mask[31:0];
                apply_mask1   <= held.final_mask[63:32];
                hold_release  <= 1'b1;
            end
            if (held.present_drop || (cross_reset_seen && !hold_release)) begin
                apply_valid   <= 1'b0;
                hold_release  <= 1'b0;
            end

            if (hold_release && release_due) begin
                apply_valid   <= 1'b0;
                hold_release  <= 1'b0;
            end
        end
    end

endmodule
