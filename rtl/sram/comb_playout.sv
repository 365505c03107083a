// ============================================================================
// comb_playout.sv   strobe-referenced comb loop play-out to the DAC
// ============================================================================

module comb_playout #(
    parameter int START_DELAY = 95
) (
    input  logic        clk_dsp,
    input  logic        rst_dsp,
    input  logic [4:0]  tl_slot,
    input  logic [31:0] tl_frame,
    input  logic        tl_aligned,
    input  logic        comb_run,
    input  logic [3:0]  comb_period,
    output logic        comb_playing_dsp,
    output logic        comb_active_dsp,

    input  logic        clk,
    input  logic        rst,
    input  logic        snapshot_hold,
    output logic        comb_active,
    output logic        comb_playing,
    output logic        play_start,
    output logic        resync,
    output logic        underrun,
    output logic [6:0]  fetch_level,
    output logic        fetch,

    output logic        comb_request,
    output logic [20:0] comb_address,
    input  logic        comb_grant,
    input  logic        comb_rvalid,
    input  logic [35:0] rdata,

    output logic [6:0]  dac_data_p,
    output logic        dac_clk_p
);

    // ========================================================================
    // dsp side: boundary pulse
    // ========================================================================
    logic [12:0] period_mask;
    logic        boundary;
    logic        start_toggle;
    logic        run_level;
    logic [3:0]  period_held;

    // Shifted rather than subtracted, so that every bit is one LUT
    assign period_mask = ~(13'h1FFF << comb_period);

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) boundary <= 1'b0;
        else         boundary <= comb_run && tl_aligned && tl_slot == 5'd0
                              && (tl_frame[12:0] & period_mask) == 13'd0;
    end

    // The crossing is launched on the falling clk_dsp edge. clk_sram lags
    // clk_dsp by 2.5 ns, so the first synchronizer flop has 7.5 ns and takes
    // the toggle on the same edge in every build and after every power cycle.
    always_ff @(negedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            start_toggle <= 1'b0;
            run_level    <= 1'b0;
            period_held  <= 4'd13;
        end else begin
            run_level <= comb_run;
            if (boundary) begin
                start_toggle <= ~start_toggle;
                period_held  <= comb_period;
            end
        end
    end

    cdc_sync u_playing_sync (
        .clk (clk_dsp),
        .rst (rst_dsp),
        .d   (comb_playing),
        .q   (comb_playing_dsp)
    );

    cdc_sync u_active_sync (
        .clk (clk_dsp),
        .rst (rst_dsp),
        .d   (comb_active),
        .q   (comb_active_dsp)
    );

    // ========================================================================
    // sram side: start event
    // ========================================================================
    logic       toggle_sync;
    logic       toggle_last;
    logic       run_sync;
    logic [3:0] period_sync;
    logic       event_seen;

    cdc_sync #(.WIDTH(2)) u_start_sync (
        .clk (clk),
        .rst (rst),
        .d   ({run_level, start_toggle}),
        .q   ({run_sync, toggle_sync})
    );

    // Held for a whole comb period before the toggle that uses it moves.
    cdc_sync #(.WIDTH(4), .RESET_VALUE(1'b1)) u_period_sync (
        .clk (clk),
        .rst (rst),
        .d   (period_held),
        .q   (period_sync)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst) toggle_last <= 1'b0;
        else     toggle_last <= toggle_sync;
    end

    assign event_seen = toggle_sync ^ toggle_last;

    // ========================================================================
    // Prefetch FIFO
    // ========================================================================
    localparam int DEPTH = 64;

    logic [35:0] memory [DEPTH];
    logic [6:0]  write_pointer;
    logic [6:0]  read_pointer;
    logic [6:0]  level;
    logic        empty;
    logic [6:0]  inflight;
    logic        fifo_clear;
    logic        fifo_write;
    logic        fifo_read;
    logic [35:0] head;

    assign head        = memory[read_pointer[5:0]];
    assign fetch_level = level;

    always_ff @(posedge clk) begin
        if (fifo_write) memory[write_pointer[5:0]] <= rdata;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            inflight      <= '0;
        end else begin
            inflight <= inflight + (comb_grant ? 7'd8 : 7'd0) - (comb_rvalid ? 7'd1 : 7'd0);
            if (fifo_clear) begin
                write_pointer <= '0;
                read_pointer  <= '0;
            end else begin
                if (fifo_write) write_pointer <= write_pointer + 1'b1;
                if (fifo_read)  read_pointer  <= read_pointer + 1'b1;
            end
        end
    end

    // The level is counted beside the pointers, and its zero flag is taken
    // a cycle ahead, because the underrun test gates every DAC sample.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            level <= '0;
            empty <= 1'b1;
        end else if (fifo_clear) begin
            level <= '0;
            empty <= 1'b1;
        end else begin
            level <= level + 7'(fifo_write) - 7'(fifo_read);
            if (fifo_write == fifo_read) empty <= level == 7'd0;
            else if (fifo_read)          empty <= level == 7'd1;
            else                         empty <= level == 7'h7F;
        end
    end

    // ========================================================================
    // Sequencer
    // ========================================================================
    // Bit 2 is comb_active and bit 1 comb_playing, each a register of its
    // own, because both cross to clk_dsp and a decode of two bits that
    // change at one edge could glitch into the synchronizer.
    typedef enum logic [2:0] {
        IDLE    = 3'b000,
        FLUSH   = 3'b100,
        PREFILL = 3'b101,
        PLAY    = 3'b110
    } state_t;

    (* fsm_encoding = "none" *) state_t state;
    logic [7:0]  delay_count;
    logic        delay_done;
    logic [17:0] sample_index;
    logic [17:0] last_sample;
    logic [17:0] phase_before;
    logic        phase_first;
    logic [16:0] read_address;
    logic [16:0] last_address;
    logic        at_phase;
    logic        load;
    logic        in_phase;
    logic [13:0] dac_sample;

    // Loop limits of a period, loaded together when the period is taken
    function automatic logic [17:0] final_sample(input logic [3:0] p);
        return 18'((19'd32 << p) - 19'd1);
    endfunction

    function automatic logic [17:0] start_sample(input logic [3:0] p);
        return 18'((19'd32 << p) - 19'(START_DELAY));
    endfunction

    function automatic logic [17:0] before_start(input logic [3:0] p);
        return 18'((19'd32 << p) - 19'(START_DELAY) - 19'd1);
    endfunction

    function automatic logic [16:0] final_address(input logic [3:0] p);
        return 17'((18'd16 << p) - 18'd8);
    endfunction

    // PLAY is entered and kept only by a load, which steps sample_index, and
    // the limits change only on the way to FLUSH. at_phase therefore holds
    // the compare for the stepped index, and it is exact in every PLAY cycle.
    // The step is taken out of the compare by matching the index against
    // the sample before the start phase.
    assign in_phase = state == PLAY && at_phase;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) at_phase <= 1'b0;
        else     at_phase <= sample_index == last_sample ? phase_first : sample_index == phase_before;
    end

    assign load       = state == PLAY || (state == PREFILL && delay_done);
    assign fetch      = load && !sample_index[0];
    assign fifo_read  = load && sample_index[0];
    assign fifo_write = comb_rvalid && (state == PREFILL || state == PLAY);
    assign fifo_clear = state == IDLE || state == FLUSH;

    assign comb_request = (state == PREFILL || state == PLAY) && level + inflight <= 7'd56;
    assign comb_address = {4'd0, read_address};
    assign comb_active  = state[2];
    assign comb_playing = state[1];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= IDLE;
            delay_count  <= '0;
            delay_done   <= 1'b1;
            last_sample  <= final_sample(4'd13);
            phase_before <= before_start(4'd13);
            phase_first  <= start_sample(4'd13) == 18'd0;
            last_address <= final_address(4'd13);
            sample_index <= '0;
            read_address <= '0;
            dac_sample   <= '0;
            play_start   <= 1'b0;
            resync       <= 1'b0;
            underrun     <= 1'b0;
        end else begin
            play_start <= 1'b0;
            resync     <= 1'b0;
            underrun   <= 1'b0;
            dac_sample <= '0;

            if (comb_grant) read_address <= read_address == last_address ? 17'd0 : read_address + 17'd8;
            if (delay_count != 8'd0) delay_count <= delay_count - 1'b1;
            delay_done <= delay_count < 8'd2;

            // play one sample per cycle, low half of each word first
            if (load) begin
                if (fetch && empty) begin
                    state    <= IDLE;
                    underrun <= 1'b1;
                end else begin
                    state        <= PLAY;
                    dac_sample   <= sample_index[0] ? head[31:18] : head[13:0];
                    sample_index <= sample_index == last_sample ? 18'd0 : sample_index + 1'b1;
                    play_start   <= state == PREFILL;
                end
            end

            if (state == FLUSH && inflight == 7'd0 && !comb_grant) begin
                state        <= PREFILL;
                read_address <= '0;
                sample_index <= '0;
            end

            // A missed prefill is reported as an underrun, although the
            // schedule leaves it no way to happen.
            if (state == FLUSH && delay_done) begin
                state    <= IDLE;
                underrun <= 1'b1;
            end

            if (!run_sync || snapshot_hold) begin
                state      <= IDLE;
                dac_sample <= '0;
            end else if (event_seen && !in_phase) begin
                state        <= FLUSH;
                delay_count  <= 8'(START_DELAY - 1);
                delay_done   <= START_DELAY == 1;
                last_sample  <= final_sample(period_sync);
                phase_before <= before_start(period_sync);
                phase_first  <= start_sample(period_sync) == 18'd0;
                last_address <= final_address(period_sync);
                resync       <= state == PLAY;
                dac_sample   <= '0;
            end
        end
    end

    // ========================================================================
    // DAC pads
    // ========================================================================
    logic dac_clk_early;

    for (genvar i = 0; i < 7; i++) begin : g_dac
        ODDRX1F u_pad (
            .SCLK (clk),
            .RST  (rst),
            .D0   (dac_sample[2*i]),
            .D1   (dac_sample[2*i+1]),
            .Q    (dac_data_p[i])
        );
    end

    ODDRX1F u_dac_clk (
        .SCLK (clk),
        .RST  (rst),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (dac_clk_early)
    );

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (100)
    ) u_dac_clk_delay (
        .A (dac_clk_early),
        .Z (dac_clk_p)
    );

endmodule
