// ============================================================================
// update_engine.sv   window control, loop state and coefficient messages
// ============================================================================

module update_engine #(
    parameter SINE_FILE = "rtl/gen/sine_table.mem",
    parameter TAP_FILE  = "rtl/gen/tap_table.mem"
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               rst_cordic,

    // comb registers
    input  logic [2:0]         loop_gain_shift,
    input  logic               phase_loop_enable,
    input  logic [23:0]        target_delay,
    input  logic [55:0]        tone_offset,
    input  logic [71:0]        fit_weight,
    input  logic [71:0]        center_weight,
    output logic [31:0]        windows,

    // correlator
    input  logic               window_done,
    input  logic               window_done_copy,
    input  logic [15:0]        window_frame,
    input  logic               window_bank,
    input  logic               window_complete,
    input  logic [31:0]        window_rows,
    input  logic [63:0]        window_lanes,
    input  logic [3:0]         window_period,
    output logic               read_request,
    output logic               read_bank,
    output logic [4:0]         read_row,
    input  logic               read_valid,
    input  logic [191:0]       read_a,
    input  logic [191:0]       read_b,
    input  logic               read_band,
    input  logic [4:0]         read_slot,
    input  logic [4:0]         read_bin,

    // coefficient FIFO, write side
    output logic               coef_write,
    output logic [47:0]        coef_entry,
    input  logic               coef_full,

    // status FIFO, show-ahead read side
    input  logic [39:0]        status_entry,
    input  logic               status_empty,
    output logic               status_pop,

    output logic               protocol_error
);

    localparam logic [2:0] WINDOW_END = 3'd0;
    localparam logic [2:0] OUTCOME    = 3'd1;
    localparam logic [2:0] UNTRAINED  = 3'd2;
    localparam logic [2:0] SYNC       = 3'd3;
    localparam logic [2:0] SYNC_DONE  = 3'd4;

    localparam logic [18:0] DEFAULT_DELTA = 19'd262144;

    // ========================================================================
    // Status entries
    // ========================================================================
    logic       take;
    logic       synced;
    logic       take_window, take_outcome, take_untrained, take_sync, take_sync_done;
    logic       entry_error;
    logic       outcome_match;

    // tables
    logic [63:0] lane_bank;
    logic [63:0] lane_restart;
    logic [63:0] front_mask;
    logic [63:0] pending_mask;
    logic [7:0]  epoch_last, epoch_following;

    // back stage
    logic        coef_hold;
    logic        outstanding;
    logic        back_done;
    logic [1:0]  back_tag;
    logic [7:0]  back_epoch;

    // Entries are registered once after the FIFO, off its Gray pointer path.
    // take is the valid bit of that register with the error stop applied, so
    // an entry popped in the cycle that raises protocol_error is dropped here
    // and the error flag stays off every decode below. The kind is decoded
    // from the FIFO head into registers beside the word.
    logic [39:0] status_word;
    logic        kind_window, kind_outcome, kind_untrained, kind_sync, kind_sync_done;

    assign status_pop  = !status_empty && !protocol_error;
    assign entry_error = take && !(take_window || take_outcome || take_untrained || take_sync || take_sync_done);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) take <= 1'b0;
        else     take <= status_pop && !entry_error;
    end

    always_ff @(posedge clk) begin
        status_word    <= status_entry;
        kind_window    <= status_entry[39:37] == WINDOW_END;
        kind_outcome   <= status_entry[39:37] == OUTCOME;
        kind_untrained <= status_entry[39:37] == UNTRAINED;
        kind_sync      <= status_entry[39:37] == SYNC;
        kind_sync_done <= status_entry[39:37] == SYNC_DONE;
    end

    assign take_window    = take && synced && kind_window;
    assign take_outcome   = take && synced && kind_outcome && outcome_match;
    assign take_untrained = take && synced && kind_untrained;
    assign take_sync      = take && !synced && kind_sync;
    assign take_sync_done = take && !synced && kind_sync_done;

    function automatic logic [63:0] band_lanes(input logic band, input logic [31:0] lanes);
        return band ? {lanes, 32'd0} : {32'd0, lanes};
    endfunction

    // Lanes kept by an UNTRAINED entry
    // The front mask and its flags read their own copy of the entry's lanes,
    // inverted and spread over both bands, registered from the FIFO head
    // beside status_word. status_word itself spreads over the whole engine.
    logic [63:0] kept_lanes;

    always_ff @(posedge clk) kept_lanes <= ~band_lanes(status_entry[32], status_entry[31:0]);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            synced         <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            if (take_sync_done) synced         <= 1'b1;
            if (entry_error)    protocol_error <= 1'b1;
        end
    end

    // Copies of protocol_error stop the front stage, the front mask and the
    // entry output, so the flag itself drives only the FIFO pop.
    (* keep *) logic front_halt;
    (* keep *) logic mask_halt;
    (* keep *) logic send_halt;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            front_halt <= 1'b0;
            mask_halt  <= 1'b0;
            send_halt  <= 1'b0;
        end else if (entry_error) begin
            front_halt <= 1'b1;
            mask_halt  <= 1'b1;
            send_halt  <= 1'b1;
        end
    end

    // ========================================================================
    // Window hand-over
    // ========================================================================
    // A window end waits in the hold register while the front stage is busy.
    // A second one abandons both, because the frame F of both has passed.
    logic        front_busy, front_abort;
    logic        held_valid;
    logic [1:0]  held_tag, front_tag;
    logic [1:0]  held_good, front_good;
    logic [31:0] held_target, front_target;
    logic [15:0] discarded, completed;
    logic [63:0] window_cancel, held_cancel, front_cancel;
    logic [63:0] untrained_lanes, match_lanes;

    assign untrained_lanes = band_lanes(status_word[32], status_word[31:0]);

    assign windows = {discarded, completed};

    logic corr_valid, corr_complete, corr_bank;
    logic [15:0] corr_frame;
    logic [31:0] corr_rows;
    logic [63:0] corr_lanes;
    logic [3:0]  corr_period;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            corr_valid    <= 1'b0;
            corr_complete <= 1'b0;
            corr_bank     <= 1'b0;
            corr_frame    <= '0;
            corr_rows     <= '0;
            corr_lanes    <= '0;
            corr_period   <= 4'd13;
        end else if (window_done) begin
            corr_valid    <= 1'b1;
            corr_complete <= window_complete;
            corr_bank     <= window_bank;
            corr_frame    <= window_frame;
            corr_rows     <= window_rows;
            corr_lanes    <= window_lanes;
            corr_period   <= window_period;
        end
    end

    // ========================================================================
    // Front stage control
    // ========================================================================
    typedef enum logic [2:0] {F_IDLE, F_MATCH, F_LANES, F_BACK} front_t;

    front_t      front_state;
    logic [15:0] last_frame;
    logic        lanes_done;
    logic        pipeline_idle;
    logic        window_ready, window_passed;

    assign front_busy  = front_state != F_IDLE;

    // The window's last frame and its match with the correlator are
    // registered, so F_MATCH decides one cycle after its inputs settle.
    logic match_settled;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            last_frame    <= '0;
            match_settled <= 1'b0;
            window_ready  <= 1'b0;
            window_passed <= 1'b0;
        end else begin
            last_frame    <= 16'(front_target - (32'd1 << (corr_period - 4'd2)) - 32'd1);
            match_settled <= front_state == F_MATCH && !window_done && !window_ready && !window_passed;
            window_ready  <= front_state == F_MATCH && match_settled && corr_valid && corr_frame == last_frame;
            window_passed <= front_state == F_MATCH && match_settled && corr_valid
                             && $signed(corr_frame - last_frame) > 0;
        end
    end
    assign match_lanes  = corr_lanes & ~front_cancel & {{32{front_good[1]}}, {32{front_good[0]}}};

    logic [1:0]  back_step;
    logic        back_commit;
    logic [63:0] front_mask_next;
    logic        front_mask_any, front_mask_next_any;
    logic        match_any, match_kept_any, front_kept_any;

    assign back_commit = front_state == F_BACK && !front_abort && front_mask_any && back_step == 2'd2
                         && !coef_hold;
    assign back_done   = front_state == F_BACK && !front_abort && back_step == 2'd2 && !coef_hold && !front_halt;

    // The outcome match is compared against the head of the FIFO, which is
    // the next status word, and against the back-stage record of the next
    // cycle. It equals outstanding && the tag and epoch compare in every cycle.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)            outcome_match <= 1'b0;
        else if (back_done) outcome_match <= status_entry[35:34] == front_tag && status_entry[7:0] == epoch_following;
        else                outcome_match <= outstanding && !take_outcome
                                             && status_entry[35:34] == back_tag && status_entry[7:0] == back_epoch;
    end

    // match_any is used only where F_MATCH decides (F_MATCH and window_ready).
    // The two cycles before are F_MATCH too, so no window end loads the front
    // registers across the last edge. Only a correlator window end and an
    // untrained entry can then change match_lanes, and the flag is reduced a
    // cycle early with both folded in.
    // Both sources are reduced apart and the window end selects between the
    // flags, so the window end reaches only the last LUT level.
    logic [63:0] window_live, corr_live;
    logic [1:0]  band_any, band_kept, band_untrained;

    assign window_live = window_lanes & ~front_cancel;
    assign corr_live   = corr_lanes & ~front_cancel;

    for (genvar b = 0; b < 2; b++) begin : g_band_any
        logic window_any, window_kept, corr_any, corr_kept;

        assign window_any  = window_live[32*b +: 32] != '0;
        assign window_kept = (window_live[32*b +: 32] & kept_lanes[32*b +: 32]) != '0;
        assign corr_any    = corr_live[32*b +: 32] != '0;
        assign corr_kept   = (corr_live[32*b +: 32] & kept_lanes[32*b +: 32]) != '0;

        assign band_any[b]       = window_done_copy ? window_any : corr_any;
        assign band_kept[b]      = window_done_copy ? window_kept : corr_kept;
        assign band_untrained[b] = take_untrained && status_word[32] == 1'(b);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) match_any <= 1'b0;
        else     match_any <= front_good[0] && (band_untrained[0] ? band_kept[0] : band_any[0])
                              || front_good[1] && (band_untrained[1] ? band_kept[1] : band_any[1]);
    end

    // front_mask is formed apart, so its non-zero flag can be registered
    // with it instead of reducing 64 bits in front of the back stage. The
    // flag is reduced from each source of the mask beside the selection, so
    // the status decode reaches only the last multiplexer. It relies on
    // front_mask_any being equal to front_mask != 0 in every cycle.
    assign match_kept_any = (match_lanes & kept_lanes) != '0;
    assign front_kept_any = (front_mask & kept_lanes) != '0;

    always_comb begin
        front_mask_next     = front_mask;
        front_mask_next_any = front_mask_any;
        if (!mask_halt) begin
            if (front_state == F_MATCH && !(front_abort || front_good == '0 || window_passed) && window_ready) begin
                front_mask_next     = match_lanes;
                front_mask_next_any = match_any;
            end
            if (take_untrained) begin
                front_mask_next     = (front_state == F_MATCH ? match_lanes : front_mask) & kept_lanes;
                front_mask_next_any = front_state == F_MATCH ? match_kept_any : front_kept_any;
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            front_mask     <= '0;
            front_mask_any <= 1'b0;
        end else begin
            front_mask     <= front_mask_next;
            front_mask_any <= front_mask_next_any;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            front_state     <= F_IDLE;
            held_valid      <= 1'b0;
            held_tag        <= '0;
            held_good       <= '0;
            held_target     <= '0;
            front_tag       <= '0;
            front_good      <= '0;
            front_target    <= '0;
            front_abort     <= 1'b0;
            window_cancel   <= '0;
            held_cancel     <= '0;
            front_cancel    <= '0;
            pending_mask    <= '0;
            lane_bank       <= '0;
            lane_restart    <= '0;
            epoch_last      <= '0;
            epoch_following <= 8'd1;
            outstanding     <= 1'b0;
            back_tag        <= '0;
            back_epoch      <= '0;
            back_step       <= '0;
        end else if (!front_halt) begin
            // lane state after a crossing reset
            if (take_sync) begin
                if (status_word[33]) begin
                    if (status_word[32]) lane_restart[63:32] <= status_word[31:0];
                    else                  lane_restart[31:0]  <= status_word[31:0];
                end else begin
                    if (status_word[32]) lane_bank[63:32] <= status_word[31:0];
                    else                  lane_bank[31:0]  <= status_word[31:0];
                end
            end
            if (take_sync_done) begin
                epoch_last      <= status_word[7:0];
                epoch_following <= status_word[7:0] + 8'd1;
            end

            // window ends: lanes untrained since the previous window end are left out
            if (take_window) begin
                window_cancel <= '0;
                if (!front_busy && !held_valid) begin
                    front_state  <= F_MATCH;
                    front_tag    <= status_word[35:34];
                    front_good   <= status_word[33:32];
                    front_target <= status_word[31:0];
                    front_cancel <= window_cancel;
                    front_abort  <= 1'b0;
                end else if (!front_busy) begin
                    front_state  <= F_MATCH;
                    front_tag    <= held_tag;
                    front_good   <= held_good;
                    front_target <= held_target;
                    front_cancel <= held_cancel;
                    front_abort  <= 1'b0;
                    held_tag     <= status_word[35:34];
                    held_good    <= status_word[33:32];
                    held_target  <= status_word[31:0];
                    held_cancel  <= window_cancel;
                end else if (!held_valid) begin
                    held_valid  <= 1'b1;
                    held_tag    <= status_word[35:34];
                    held_good   <= status_word[33:32];
                    held_target <= status_word[31:0];
                    held_cancel <= window_cancel;
                end else begin
                    held_tag    <= status_word[35:34];
                    held_good   <= status_word[33:32];
                    held_target <= status_word[31:0];
                    held_cancel <= window_cancel;
                    front_abort <= 1'b1;
                end
            end

            case (front_state)
                F_IDLE: begin
                    if (held_valid && !take_window) begin
                        held_valid   <= 1'b0;
                        front_state  <= F_MATCH;
                        front_tag    <= held_tag;
                        front_good   <= held_good;
                        front_target <= held_target;
                        front_cancel <= held_cancel;
                        front_abort  <= 1'b0;
                    end
                end

                // wait for the correlator's result of the same window
                F_MATCH: begin
                    if (front_abort || front_good == '0 || window_passed) begin
                        front_state <= F_IDLE;
                    end else if (window_ready) begin
                        if (!corr_complete || !match_any) begin
                            front_state <= F_IDLE;
                        end else begin
                            front_state <= F_LANES;
                        end
                    end
                end

                F_LANES: begin
                    if (lanes_done && pipeline_idle) begin
                        if (front_abort) begin
                            front_state <= F_IDLE;
                        end else begin
                            front_state <= F_BACK;
                            back_step   <= '0;
                        end
                    end
                end

                // MASK, MASK, APPLY once the previous outcome is in
                F_BACK: begin
                    if (front_abort) begin
                        front_state <= F_IDLE;
                    end else if (!front_mask_any && back_step == '0) begin
                        front_state <= F_IDLE;
                    end else if ((!outstanding || back_step != '0) && !coef_hold) begin
                        back_step <= back_step + 1'b1;
                        if (back_step == 2'd2) begin
                            front_state  <= F_IDLE;
                            outstanding  <= 1'b1;
                            back_tag     <= front_tag;
                            back_epoch   <= epoch_following;
                            pending_mask <= front_mask;
                        end
                    end
                end

                default: front_state <= F_IDLE;
            endcase

            // commit with the flips reported by the distributor
            if (take_outcome) begin
                outstanding  <= 1'b0;
                pending_mask <= '0;
                if (status_word[32]) begin
                    lane_bank[31:0]    <= lane_bank[31:0] ^ pending_mask[31:0];
                    lane_restart[31:0] <= lane_restart[31:0] & ~pending_mask[31:0];
                end
                if (status_word[33]) begin
                    lane_bank[63:32]    <= lane_bank[63:32] ^ pending_mask[63:32];
                    lane_restart[63:32] <= lane_restart[63:32] & ~pending_mask[63:32];
                end
                if (status_word[33:32] != '0) begin
                    epoch_last      <= status_word[7:0];
                    epoch_following <= status_word[7:0] + 8'd1;
                end
            end

            // an entry taken in the cycle of a table update applies to the new value
            if (take_untrained) begin
                lane_restart  <= lane_restart | untrained_lanes;
                pending_mask  <= (back_commit ? front_mask : pending_mask) & ~untrained_lanes;
                window_cancel <= window_cancel | untrained_lanes;
                front_cancel  <= front_cancel | untrained_lanes;
                if (held_valid) held_cancel <= held_cancel | untrained_lanes;
            end
        end
    end

    // Window counts. The window ends are decoded beside the state update, so
    // the counter enables do not follow the next-state logic. A cycle in
    // which a held window is abandoned and the front stage discards its own
    // counts one discard.
    logic discard;

    assign discard = !front_halt
                     && (take_window && front_busy && held_valid
                         || front_state == F_MATCH && (front_abort || front_good == '0 || window_passed
                                                       || window_ready && (!corr_complete || !match_any))
                         || front_state == F_LANES && lanes_done && pipeline_idle && front_abort
                         || front_state == F_BACK && (front_abort || !front_mask_any && back_step == '0));

    // The counts are taken a cycle after their events, because the discard
    // decode spans the engine and the counters sit by the register read.
    logic discard_seen, done_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            discard_seen <= 1'b0;
            done_seen    <= 1'b0;
            discarded    <= '0;
            completed    <= '0;
        end else begin
            discard_seen <= discard;
            done_seen    <= back_done;
            if (discard_seen) discarded <= discarded + 16'd1;
            if (done_seen)    completed <= completed + 16'd1;
        end
    end

    // ========================================================================
    // Lane capture: read-out and CORDIC
    // ========================================================================
    typedef enum logic [2:0] {C_IDLE, C_READ, C_WAIT, C_CHECK, C_CORDIC, C_HAND} capture_t;

    capture_t    capture_state;
    logic [4:0]  row;
    logic        cordic_start;
    logic [1:0]  cordic_done;
    logic [79:0] phase;
    logic        buffer_valid;
    logic        buffer_take;
    logic [79:0] buffer_phase;
    logic [5:0]  buffer_lane;
    logic [4:0]  buffer_bin;
    logic [5:0]  capture_lane;
    logic [4:0]  capture_bin;
    logic [1:0]  cordic_seen;
    logic        capture_in_front;
    logic        lanes_begin;
    logic [31:0] rows_left;

    engine_cordic u_cordic0 (
        .clk   (clk),
        .rst   (rst_cordic),
        .start (cordic_start),
        .a     (read_a[95:0]),
        .b     (read_b[95:0]),
        .done  (cordic_done[0]),
        .phase (phase[39:0])
    );

    engine_cordic u_cordic1 (
        .clk   (clk),
        .rst   (rst_cordic),
        .start (cordic_start),
        .a     (read_a[191:96]),
        .b     (read_b[191:96]),
        .done  (cordic_done[1]),
        .phase (phase[79:40])
    );

    assign read_bank    = corr_bank;
    assign cordic_start = capture_state == C_CHECK && capture_in_front;
    assign lanes_done   = capture_state == C_IDLE && !lanes_begin;

    // The capture starts a cycle after the match, so the 64-lane reduction
    // and the row mask stay off the row counter. rows_left holds the mask
    // from the current row up. read_row is a second counter that steps with
    // row, so the correlator's RAM addresses do not load the row counter.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) lanes_begin <= 1'b0;
        else     lanes_begin <= front_state == F_MATCH && window_ready && !front_abort && corr_complete
                                && match_any;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            capture_state <= C_IDLE;
            row           <= '0;
            read_row      <= '0;
            read_request  <= 1'b0;
            buffer_valid  <= 1'b0;
            buffer_phase  <= '0;
            buffer_lane   <= '0;
            buffer_bin    <= '0;
            capture_lane  <= '0;
            capture_bin   <= '0;
            cordic_seen   <= '0;
            capture_in_front <= 1'b0;
            rows_left     <= '0;
        end else begin
            read_request <= 1'b0;
            if (buffer_take) buffer_valid <= 1'b0;
            case (capture_state)
                C_IDLE: begin
                    if (lanes_begin) begin
                        capture_state <= C_READ;
                        row           <= '0;
                        read_row      <= '0;
                        rows_left     <= corr_rows;
                    end
                end

                C_READ: begin
                    if (front_abort || row == 5'd31 && !rows_left[0]) begin
                        capture_state <= C_IDLE;
                    end else if (rows_left[0]) begin
                        read_request  <= 1'b1;
                        capture_state <= C_WAIT;
                    end else begin
                        row       <= row + 1'b1;
                        read_row  <= read_row + 1'b1;
                        rows_left <= rows_left >> 1;
                    end
                end

                C_WAIT: begin
                    if (read_valid) begin
                        capture_lane     <= {read_band, read_slot};
                        capture_bin      <= read_bin;
                        capture_in_front <= front_mask[{read_band, read_slot}];
                        cordic_seen      <= '0;
                        capture_state    <= C_CHECK;
                    end
                end

                C_CHECK: begin
                    if (capture_in_front) begin
                        capture_state <= C_CORDIC;
                    end else begin
                        capture_state <= C_READ;
                        if (row == 5'd31) capture_state <= C_IDLE;
                        row           <= row + 1'b1;
                        read_row      <= read_row + 1'b1;
                        rows_left     <= rows_left >> 1;
                    end
                end

                C_CORDIC: begin
                    cordic_seen <= cordic_seen | cordic_done;
                    if ((cordic_seen | cordic_done) == 2'b11) capture_state <= C_HAND;
                end

                // the buffer is refilled a cycle after it is taken, never in the same cycle
                C_HAND: begin
                    if (!buffer_valid) begin
                        buffer_valid  <= 1'b1;
                        buffer_phase  <= phase;
                        buffer_lane   <= capture_lane;
                        buffer_bin    <= capture_bin;
                        capture_state <= C_READ;
                        if (row == 5'd31) capture_state <= C_IDLE;
                        row           <= row + 1'b1;
                        read_row      <= read_row + 1'b1;
                        rows_left     <= rows_left >> 1;
                    end
                end

                default: capture_state <= C_IDLE;
            endcase
        end
    end

    // ========================================================================
    // Lane stage: RD, EX, WB
    // ========================================================================
    typedef enum logic [2:0] {L_IDLE, L_READ, L_START, L_EXECUTE, L_WRITE} lane_t;

    lane_t       lane_state;
    logic [5:0]  lane;
    logic [4:0]  lane_bin;
    logic [79:0] lane_phase;
    logic        lane_committed_bank;
    logic        lane_default;
    (* ram_style = "distributed" *) logic [38:0] loop_state [128];
    logic [38:0] state_read;
    logic        lane_prepare, lane_start, lane_busy, lane_done;
    logic [18:0] new_delta;
    logic [19:0] new_psi;
    logic [71:0] taps_i, taps_q;
    logic [2:0]  write_sel;

    // register snapshot of the window
    logic [3:0]  snap_period;
    logic [55:0] snap_offset;
    logic [23:0] snap_target;
    logic [71:0] snap_fit, snap_center;
    logic [2:0]  snap_gain;
    logic        snap_phase_loop;

    always_ff @(posedge clk) begin
        if (front_state == F_MATCH && window_ready) begin
            snap_period     <= corr_period;
            snap_offset     <= tone_offset;
            snap_target     <= target_delay;
            snap_fit        <= fit_weight;
            snap_center     <= center_weight;
            snap_gain       <= loop_gain_shift;
            snap_phase_loop <= phase_loop_enable;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) lane_prepare <= 1'b0;
        else     lane_prepare <= front_state == F_MATCH && window_ready;
    end

    engine_lane #(.SINE_FILE(SINE_FILE), .TAP_FILE(TAP_FILE)) u_lane (
        .clk           (clk),
        .rst           (rst),
        .period        (snap_period),
        .tone_offset   (snap_offset),
        .target_delay  (snap_target),
        .fit_weight    (snap_fit),
        .center_weight (snap_center),
        .gain_shift    (snap_gain),
        .phase_loop    (snap_phase_loop),
        .prepare       (lane_prepare),
        .start         (lane_start),
        .busy          (lane_busy),
        .tone_phase    (lane_phase),
        .bin           (lane_bin),
        .delta         (lane_default ? DEFAULT_DELTA : state_read[18:0]),
        .psi           (lane_default ? 20'd0 : state_read[38:19]),
        .done          (lane_done),
        .new_delta     (new_delta),
        .new_psi       (new_psi),
        .taps_i        (taps_i),
        .taps_q        (taps_q),
        .reference     (),
        .residual      (),
        .unwrapped     (),
        .delay_error   (),
        .phase_error   ()
    );

    // The table bits of the buffered lane are looked up a cycle ahead. A lane
    // in pending_mask waits, and it leaves pending_mask in the cycle its bank
    // bit changes, so the bank and restart bits taken here are never older
    // than the stall allows.
    logic buffer_blocked, buffer_bank, buffer_restart, buffer_settled;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            buffer_blocked <= 1'b1;
            buffer_bank    <= 1'b0;
            buffer_restart <= 1'b1;
            buffer_settled <= 1'b0;
        end else begin
            buffer_blocked <= pending_mask[buffer_lane];
            buffer_bank    <= lane_bank[buffer_lane];
            buffer_restart <= lane_restart[buffer_lane];
            buffer_settled <= buffer_valid && !buffer_take;
        end
    end

    assign buffer_take   = lane_state == L_IDLE && buffer_valid && buffer_settled && !buffer_blocked
                           && !lane_prepare && !lane_busy;
    assign pipeline_idle = lane_state == L_IDLE && !buffer_valid;
    assign lane_start    = lane_state == L_START;

    // The loop-state RAM has no reset: a comb reset keeps every lane's banks.
    always_ff @(posedge clk) begin
        if (lane_state == L_READ) state_read <= loop_state[{lane_committed_bank, lane}];
        if (lane_state == L_WRITE && write_sel == 3'd0)
            loop_state[{!lane_committed_bank, lane}] <= {new_psi, new_delta};
    end

    // The lane registers follow the buffer through L_IDLE, so buffer_take
    // drives only the state.
    always_ff @(posedge clk) begin
        if (lane_state == L_IDLE) begin
            lane                <= buffer_lane;
            lane_bin            <= buffer_bin;
            lane_phase          <= buffer_phase;
            lane_committed_bank <= buffer_bank;
            lane_default        <= buffer_restart;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            lane_state <= L_IDLE;
            write_sel  <= '0;
        end else begin
            case (lane_state)
                L_IDLE: if (buffer_take) lane_state <= L_READ;

                L_READ:    lane_state <= L_START;
                L_START:   lane_state <= L_EXECUTE;

                L_EXECUTE: begin
                    if (lane_done) begin
                        lane_state <= L_WRITE;
                        write_sel  <= '0;
                    end
                end

                // five WRITE entries, the loop state goes with the first
                L_WRITE: begin
                    if (!coef_hold) begin
                        write_sel <= write_sel + 1'b1;
                        if (write_sel == 3'd4) lane_state <= L_IDLE;
                    end
                end

                default: lane_state <= L_IDLE;
            endcase
        end
    end

    // ========================================================================
    // Coefficient entries
    // ========================================================================
    logic [35:0] write_data;

    always_comb begin
        case (write_sel)
            3'd0:    write_data = {17'd0, new_delta};
            3'd1:    write_data = {taps_i[17:0],  taps_q[17:0]};
            3'd2:    write_data = {taps_i[35:18], taps_q[35:18]};
            3'd3:    write_data = {taps_i[53:36], taps_q[53:36]};
            default: write_data = {taps_i[71:54], taps_q[71:54]};
        endcase
    end

    logic        send;
    logic [47:0] send_entry;

    // The entry is formed whether or not it is sent, so the send
    // conditions do not reach its 48 bits.
    always_comb begin
        send = !send_halt && !coef_hold
               && (lane_state == L_WRITE || front_state == F_BACK && !front_abort && front_mask_any
                   && (!outstanding || back_step != '0));
        if (lane_state == L_WRITE) begin
            send_entry = {2'b00, 1'b0, lane[5], lane[4:0], write_sel, write_data};
        end else begin
            case (back_step)
                2'd0:    send_entry = {2'b01, 1'b0, 1'b0, 12'd0, front_mask[31:0]};
                2'd1:    send_entry = {2'b01, 1'b0, 1'b1, 12'd0, front_mask[63:32]};
                default: send_entry = {2'b10, 4'd0, front_tag, epoch_following, front_target};
            endcase
        end
    end

    // ========================================================================
    // Coefficient output stage
    // ========================================================================
    // Entries leave through a register and a spare register, so the FIFO's
    // full flag reaches neither the lane stage nor the entry multiplexer. The
    // engine holds while the spare is in use.
    logic        out_valid, spare_valid;
    logic [47:0] out_entry, spare_entry;

    assign coef_hold  = spare_valid;
    assign coef_write = out_valid && !coef_full && !send_halt;
    assign coef_entry = out_entry;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!out_valid || !coef_full) begin
            out_valid   <= spare_valid || send;
            spare_valid <= 1'b0;
        end else if (send) begin
            spare_valid <= 1'b1;
        end
    end

    // The spare register is loaded whenever it is free and the output waits,
    // so its enable does not depend on the send conditions.
    always_ff @(posedge clk) begin
        if (!out_valid || !coef_full) out_entry   <= spare_valid ? spare_entry : send_entry;
        else if (!spare_valid)        spare_entry <= send_entry;
    end

endmodule
