// ============================================================================
// tb_distributor.sv   half-rate distributor against the 100 MHz one
// ============================================================================
`timescale 1ns/1ps

module tb_distributor;

    localparam int L = 26;
    localparam int D = 6;

    int phase;
    int cycles;
    int seed;
    int shift;

    logic clk = 1'b0;
    logic clk_half = 1'b0;
    logic rst = 1'b1;
    logic rst_cross = 1'b1;

    initial begin
        if (!$value$plusargs("phase=%d", phase))   phase  = 0;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
        if (!$value$plusargs("seed=%d", seed))     seed   = 1;
        if (!$value$plusargs("shift=%d", shift))   shift  = D;
        void'($urandom(seed));
    end

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    // clk_half rises 1 ns after the dsp edges it shares.
    always #5 clk = ~clk;

    initial begin
        #(6 + 10 * phase);
        forever begin
            clk_half = 1'b1;
            #10 clk_half = 1'b0;
            #10;
        end
    end

    int count = 0;

    always @(posedge clk) count <= count + 1;

    // The crossing reset is held for 200 cycles after the dsp reset (or
    // +cross_hold cycles), and pulses later for 1 to 40 cycles. It
    // is asserted 1 ns before a dsp edge; asserted just after one, the
    // 100 MHz distributor clears its records a cycle earlier than the steps.
    int   cross_hold;

    initial if (!$value$plusargs("cross_hold=%d", cross_hold)) cross_hold = 200;
    logic cross_next = 1'b1;

    always @(posedge clk) begin
        if (count == 10) rst <= 1'b0;
        if (count > 10) begin
            if (cross_hold > 0) begin
                cross_hold <= cross_hold - 1;
                cross_next <= 1'b1;
            end else begin
                cross_next <= 1'b0;
                if (($urandom % 100000) == 0) cross_hold <= 1 + $urandom % 40;
            end
        end
    end

    always @(negedge clk) begin
        #4 rst_cross = cross_next;
    end

    // ------------------------------------------------------------------------
    // Timeline, bin streams and crossbar events
    // ------------------------------------------------------------------------
    logic [4:0]  slot = 0;
    logic [31:0] frame = 0;
    logic        realign = 1'b0;
    logic        check_done = 1'b0;
    logic        check_failed = 1'b0;
    logic        train_enable = 1'b1;
    logic        comb_playing = 1'b1;
    logic [1:0]  bad = '0;
    int          bad_left = 0;
    int          stop_left = 0;
    logic [1:0]  flip = '0;
    logic [31:0] changed [2];

    always @(posedge clk) begin
        realign      <= 1'b0;
        check_done   <= 1'b0;
        check_failed <= 1'b0;
        flip         <= '0;
        slot <= slot + 1'b1;
        if (slot == 5'd31) frame <= frame + 1;

        // a realignment restarts the frames at a random cycle
        if (count > 300 && ($urandom % 150000) == 0) begin
            realign <= 1'b1;
            slot    <= '0;
            frame   <= '0;
        end

        // strobe checks at the end of every 256 frames, a few failing
        if (slot == 5'd31 && frame[7:0] == 8'hFF) begin
            check_done   <= 1'b1;
            check_failed <= ($urandom % 16) == 0;
        end

        // bad samples and comb stops in bursts
        if (bad_left > 0) bad_left <= bad_left - 1;
        else if (($urandom % 20000) == 0) begin
            bad_left <= 1 + $urandom % 200;
            bad      <= 2'($urandom % 3 + 1);
        end
        if (bad_left == 0) bad <= '0;
        if (stop_left > 0) stop_left <= stop_left - 1;
        else if (($urandom % 60000) == 0) stop_left <= 32 + $urandom % 4000;
        comb_playing <= stop_left == 0;

        // bin flips, taken with the crossbar frame start
        if (($urandom % 64) == 0) begin
            flip       <= 2'($urandom % 3 + 1);
            changed[0] <= $urandom & $urandom;
            changed[1] <= $urandom & $urandom;
        end
    end

    // The crossbar stream trails the timeline by 100 cycles and the
    // equalizer stream by 136, as at the top level.
    logic        fb_valid;
    logic [31:0] fb_frame;
    logic        xb_start;
    logic [31:0] xb_frame;
    logic        eq_valid;
    logic [31:0] eq_frame;
    logic [35:0] line [256];

    always @(posedge clk) begin
        line[count % 256] <= {bad, slot, frame[28:0]};
    end

    logic [35:0] fb_word, xb_word, eq_word;

    assign fb_word = line[(count + 256 - 40) % 256];
    assign xb_word = line[(count + 256 - 78) % 256];
    assign eq_word = line[(count + 256 - 100) % 256];

    assign fb_valid = count > 60;
    assign fb_frame = {3'd0, fb_word[28:0]};
    assign xb_start = count > 100 && xb_word[33:29] == 5'd0;
    assign xb_frame = {3'd0, xb_word[28:0]};
    assign eq_valid = count > 120;
    assign eq_frame = {3'd0, eq_word[28:0]};

    // ------------------------------------------------------------------------
    // Engine model
    // ------------------------------------------------------------------------
    // On each WINDOW_END of the 100 MHz distributor it writes a few lanes,
    // the masks and the apply, sometimes late, sometimes with a bad kind.
    logic [47:0] queue [$];
    logic [47:0] queue_half [$];
    logic [7:0]  epoch_next = 8'd1;
    logic        status_write_a, status_write_b;
    logic [39:0] status_entry_a, status_entry_b;
    int          delay_left = -1;
    logic [39:0] pending_end;
    logic [31:0] masks [2];

    task automatic push(input logic [47:0] word);
        queue.push_back(word);
        queue_half.push_back(word);
    endtask

    always @(posedge clk) begin
        if (status_write_a && status_entry_a[39:37] == 3'b000 && !rst_cross) begin
            pending_end = status_entry_a;
            delay_left  = ($urandom % 6 == 0) ? 1900 + $urandom % 400 : 20 + $urandom % 200;
        end
        if (delay_left > 0) delay_left--;
        else if (delay_left == 0) begin
            delay_left = -1;
            masks = '{default: '0};
            for (int lane = 0; lane < 3; lane++) begin
                logic band;
                logic [4:0] lane_slot;
                band      = 1'($urandom);
                lane_slot = 5'($urandom % L);
                masks[band][lane_slot] = 1'b1;
                for (int sel = 0; sel < 5; sel++)
                    push({2'b00, 1'b0, band, lane_slot, 3'(sel), 36'($urandom)});
            end
            if ($urandom % 50 == 0) masks[0] = masks[0] | (32'd1 << ($urandom % L));
            push({2'b01, 1'b0, 1'b0, 12'd0, masks[0]});
            push({2'b01, 1'b0, 1'b1, 12'd0, masks[1]});
            push({2'b10, 4'd0, pending_end[35:34], epoch_next,
                  ($urandom % 16 == 0) ? pending_end[31:0] + 1 : pending_end[31:0]});
            if ($urandom % 200 == 0) push({2'b11, 46'd0});
            epoch_next = epoch_next + 1'b1;
        end
        if (rst_cross) begin
            queue.delete();
            queue_half.delete();
            delay_left = -1;
        end
    end

    // ------------------------------------------------------------------------
    // Both distributors
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic        entry_pop;
        logic        status_write;
        logic [39:0] status_entry;
        logic        coef_we;
        logic        coef_band;
        logic [4:0]  coef_slot;
        logic [2:0]  coef_sel;
        logic [35:0] coef_data;
        logic        apply_valid;
        logic [31:0] apply_frame;
        logic [31:0] apply_mask0;
        logic [31:0] apply_mask1;
        logic [31:0] untrained_mask0;
        logic [31:0] untrained_mask1;
        logic [31:0] epoch_status;
        logic [31:0] apply_errors;
        logic [7:0]  epoch;
        logic        event_overrun;
        logic        event_cancel;
        logic        protocol_error;
    } ports_t;

    ports_t a, b;
    logic   phase_error;

    coef_distributor #(.L(L)) u_full (
        .clk (clk), .rst (rst), .rst_apply (rst), .rst_cross (rst_cross),
        .period (4'd8), .train_enable (train_enable), .comb_playing (comb_playing),
        .check_done (check_done), .check_failed (check_failed), .realign (realign),
        .fb0_valid (fb_valid), .fb0_frame (fb_frame), .fb0_bad (fb_word[35]),
        .fb1_valid (fb_valid), .fb1_frame (fb_frame), .fb1_bad (fb_word[34]),
        .xb_start (xb_start), .xb_frame (xb_frame),
        .xb0_flip (flip[0] && xb_start), .xb0_changed_mask (changed[0]),
        .xb1_flip (flip[1] && xb_start), .xb1_changed_mask (changed[1]),
        .eq0_valid (eq_valid), .eq0_frame (eq_frame), .eq1_valid (eq_valid), .eq1_frame (eq_frame),
        .entry (queue.size() != 0 ? queue[0] : 48'd0), .entry_empty (queue.size() == 0),
        .entry_pop (a.entry_pop),
        .status_write (a.status_write), .status_entry (a.status_entry), .status_full (1'b0),
        .coef_we (a.coef_we), .coef_band (a.coef_band), .coef_slot (a.coef_slot), .coef_sel (a.coef_sel),
        .coef_data (a.coef_data), .apply_valid (a.apply_valid), .apply_frame (a.apply_frame),
        .apply_mask0 (a.apply_mask0), .apply_mask1 (a.apply_mask1),
        .untrained_mask0 (a.untrained_mask0), .untrained_mask1 (a.untrained_mask1),
        .epoch_status (a.epoch_status), .apply_errors (a.apply_errors), .epoch (a.epoch),
        .event_overrun (a.event_overrun), .event_cancel (a.event_cancel), .protocol_error (a.protocol_error)
    );

    coef_distributor_half #(.L(L)) u_half (
        .clk (clk), .rst (rst), .rst_apply (rst), .rst_cross (rst_cross), .clk_half (clk_half),
        .period (4'd8), .train_enable (train_enable), .comb_playing (comb_playing),
        .check_done (check_done), .check_failed (check_failed), .realign (realign),
        .fb0_valid (fb_valid), .fb0_frame (fb_frame), .fb0_bad (fb_word[35]),
        .fb1_valid (fb_valid), .fb1_frame (fb_frame), .fb1_bad (fb_word[34]),
        .xb_start (xb_start), .xb_frame (xb_frame),
        .xb0_flip (flip[0] && xb_start), .xb0_changed_mask (changed[0]),
        .xb1_flip (flip[1] && xb_start), .xb1_changed_mask (changed[1]),
        .eq0_valid (eq_valid), .eq0_frame (eq_frame), .eq1_valid (eq_valid), .eq1_frame (eq_frame),
        .entry (queue_half.size() != 0 ? queue_half[0] : 48'd0), .entry_empty (queue_half.size() == 0),
        .entry_pop (b.entry_pop),
        .status_write (b.status_write), .status_entry (b.status_entry), .status_full (1'b0),
        .coef_we (b.coef_we), .coef_band (b.coef_band), .coef_slot (b.coef_slot), .coef_sel (b.coef_sel),
        .coef_data (b.coef_data), .apply_valid (b.apply_valid), .apply_frame (b.apply_frame),
        .apply_mask0 (b.apply_mask0), .apply_mask1 (b.apply_mask1),
        .untrained_mask0 (b.untrained_mask0), .untrained_mask1 (b.untrained_mask1),
        .epoch_status (b.epoch_status), .apply_errors (b.apply_errors), .epoch (b.epoch),
        .event_overrun (b.event_overrun), .event_cancel (b.event_cancel), .protocol_error (b.protocol_error),
        .phase_error (phase_error)
    );

    assign status_write_a = a.status_write;
    assign status_entry_a = a.status_entry;

    always @(posedge clk) begin
        if (a.entry_pop && queue.size() != 0)      void'(queue.pop_front());
        if (b.entry_pop && queue_half.size() != 0) void'(queue_half.pop_front());
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------
    // Every port of the half-rate distributor equals the 100 MHz one D cycles
    // earlier, except the untrained masks, which are compared unshifted, and
    // the pop, which differs after a protocol error.
    ports_t history [64];
    int     compared = 0;
    int     mismatches = 0;
    int     applies_seen = 0, cancels = 0, overruns = 0, realigns = 0, crosses = 0;
    logic [15:0] applies_last = '0;
    logic   error_seen = 1'b0;
    logic   cross_last = 1'b1;

    function automatic ports_t shifted_view(input ports_t p);
        ports_t v;
        v = p;
        v.untrained_mask0 = '0;
        v.untrained_mask1 = '0;
        v.entry_pop       = 1'b0;
        v.status_write    = 1'b0;
        v.status_entry    = '0;
        return v;
    endfunction

    // Status entries are compared as a stream, because the FIFO is
    // asynchronous and the half-rate writer starts later after a dsp reset.
    // Within each stretch between crossing resets the half-rate stream must
    // equal the 100 MHz one, less at most the entries of the last D cycles.
    logic [39:0] full_stream [$];
    logic [39:0] half_stream [$];
    int          streamed = 0;

    always @(posedge clk) begin
        if (!rst && !rst_cross && a.status_write) full_stream.push_back(a.status_entry);
        if (!rst && !rst_cross && b.status_write) half_stream.push_back(b.status_entry);
        while (full_stream.size() != 0 && half_stream.size() != 0) begin
            if (full_stream[0] !== half_stream[0]) begin
                if (mismatches < 8) $display("status stream mismatch at cycle %0d: half %h, full %h", count,
                                             half_stream[0], full_stream[0]);
                mismatches++;
            end
            streamed++;
            void'(full_stream.pop_front());
            void'(half_stream.pop_front());
        end
        if (rst_cross && !cross_last) begin
            if (half_stream.size() != 0 || full_stream.size() > D) begin
                if (mismatches < 8) $display("status stream at reset, cycle %0d: %0d half, %0d full left", count,
                                             half_stream.size(), full_stream.size());
                mismatches++;
            end
            full_stream.delete();
            half_stream.delete();
        end
    end

    task automatic show(input int at, input ports_t h, input ports_t f, input ports_t f_now);
        $display("mismatch at cycle %0d", at);
        if (h.status_write !== f.status_write || h.status_entry !== f.status_entry)
            $display("  status %b %h, full %b %h", h.status_write, h.status_entry, f.status_write, f.status_entry);
        if (h.coef_we !== f.coef_we || h.coef_data !== f.coef_data || h.coef_slot !== f.coef_slot)
            $display("  coef %b %h %h, full %b %h %h", h.coef_we, h.coef_slot, h.coef_data, f.coef_we, f.coef_slot, f.coef_data);
        if (h.apply_valid !== f.apply_valid || h.apply_frame !== f.apply_frame || h.apply_mask0 !== f.apply_mask0
            || h.apply_mask1 !== f.apply_mask1)
            $display("  apply %b %h %h %h, full %b %h %h %h", h.apply_valid, h.apply_frame, h.apply_mask0, h.apply_mask1,
                     f.apply_valid, f.apply_frame, f.apply_mask0, f.apply_mask1);
        if (h.epoch_status !== f.epoch_status || h.apply_errors !== f.apply_errors || h.epoch !== f.epoch)
            $display("  counters %h %h %h, full %h %h %h", h.epoch_status, h.apply_errors, h.epoch,
                     f.epoch_status, f.apply_errors, f.epoch);
        if (h.event_overrun !== f.event_overrun || h.event_cancel !== f.event_cancel || h.protocol_error !== f.protocol_error)
            $display("  events %b%b%b, full %b%b%b", h.event_overrun, h.event_cancel, h.protocol_error,
                     f.event_overrun, f.event_cancel, f.protocol_error);
        if (h.untrained_mask0 !== f_now.untrained_mask0 || h.untrained_mask1 !== f_now.untrained_mask1)
            $display("  untrained %h %h, full %h %h", h.untrained_mask0, h.untrained_mask1, f_now.untrained_mask0, f_now.untrained_mask1);
        if (h.entry_pop !== f_now.entry_pop) $display("  pop %b, full %b", h.entry_pop, f_now.entry_pop);
    endtask

    ports_t half_view, full_view;

    always @(posedge clk) begin
        history[count % 64] <= a;
        if (a.protocol_error) error_seen <= 1'b1;
        if (a.event_overrun) overruns <= overruns + 1;
        applies_last <= a.epoch_status[31:16];
        if (a.epoch_status[31:16] != applies_last && a.epoch_status[31:16] != 0) applies_seen <= applies_seen + 1;
        if (a.event_cancel)  cancels  <= cancels + 1;
        if (realign)         realigns <= realigns + 1;
        cross_last <= rst_cross;
        if (rst_cross && !cross_last) crosses <= crosses + 1;
        if (count > 400) begin
            compared <= compared + 1;
            half_view = shifted_view(b);
            full_view = shifted_view(history[(count - shift) % 64]);
            if (half_view !== full_view
                || b.untrained_mask0 !== a.untrained_mask0 || b.untrained_mask1 !== a.untrained_mask1
                || (!error_seen && !rst_cross && b.entry_pop !== a.entry_pop) || phase_error) begin
                if (mismatches < 8) show(count, b, history[(count - shift) % 64], a);
                mismatches++;
            end
        end
    end

    initial begin
        repeat (cycles) @(posedge clk);
        $display("phase %0d seed %0d shift %0d: %0d cycles and %0d status entries compared, %0d mismatches; %0d applies, %0d cancels, %0d overruns, %0d realigns, %0d crossing resets, protocol error %0b",
                 phase, seed, shift, compared, streamed, mismatches, applies_seen, cancels, overruns, realigns, crosses, error_seen);
        if (mismatches == 0 && applies_seen > 8 && cancels > 0 && overruns > 0) $display("PASS tb_distributor");
        else                                                $display("FAIL tb_distributor");
        $finish;
    end

endmodule
