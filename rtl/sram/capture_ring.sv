// ============================================================================
// capture_ring.sv   eight-channel link sample capture into an SRAM ring
// ============================================================================

module capture_ring #(
    parameter int L = 26
) (
    input  logic              clk_dsp,
    input  logic              rst_dsp,
    input  logic [1:0]        rq_valid,
    input  logic [1:0][4:0]   rq_slot,
    input  logic [1:0][7:0]   rq_i,
    input  logic [1:0][7:0]   rq_q,
    input  logic [1:0]        rq_invalid,

    input  logic              clk,
    input  logic              rst,
    input  logic              capture_enable,
    input  logic [47:0]       capture_select,
    input  logic              confine,
    input  logic              restart,
    output logic              capture_request,
    output logic [20:0]       capture_address,
    input  logic              capture_grant,
    input  logic              capture_pop,
    output logic [35:0]       capture_wdata,
    output logic [31:0]       capture_wraps,
    output logic              ring_moved,
    output logic              ring_restored,
    output logic              capture_overflow
);

    localparam logic [20:0] FULL_BASE     = 21'h020000;
    localparam logic [20:0] CONFINED_BASE = 21'h1F0000;
    localparam logic [20:0] LAST_BURST    = 21'h1FFFFE;

    // ========================================================================
    // dsp side: channel selection and packing
    // ========================================================================
    // The register block refuses a select write while capture runs, and a
    // frame is kept only if the enable was high in every cycle of it. A
    // select change therefore reaches no kept frame, so each bit is
    // synchronized alone.
    logic        enable_dsp;
    logic [47:0] select_dsp;

    cdc_sync u_enable_sync (
        .clk (clk_dsp),
        .rst (rst_dsp),
        .d   (capture_enable),
        .q   (enable_dsp)
    );

    cdc_sync #(.WIDTH(48)) u_select_sync (
        .clk (clk_dsp),
        .rst (rst_dsp),
        .d   (capture_select),
        .q   (select_dsp)
    );

    // ------------------------------------------------------------------------
    // Lane register
    // ------------------------------------------------------------------------
    // The requantizer streams come from both lane paths, so they are
    // registered here first, with the enable and selects that go with them.
    // The collection registers then hold the state of the cycle before, and
    // the state of this cycle is formed from them and the lane register. The
    // emitter takes that state, so the FIFO is written in the same cycles as
    // from unregistered lanes.
    logic [1:0]       lane_valid;
    logic [1:0][4:0]  lane_slot;
    logic [1:0][15:0] lane_sample;
    logic [1:0]       lane_invalid;
    logic             enable_last;
    logic [47:0]      select_last;

    (* keep *)
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            lane_valid   <= '0;
            lane_slot    <= '0;
            lane_sample  <= '0;
            lane_invalid <= '0;
            enable_last  <= 1'b0;
            select_last  <= '0;
        end else begin
            lane_valid   <= rq_valid;
            lane_slot    <= rq_slot;
            for (int b = 0; b < 2; b++) lane_sample[b] <= {rq_i[b], rq_q[b]};
            lane_invalid <= rq_invalid;
            enable_last  <= enable_dsp;
            select_last  <= select_dsp;
        end
    end

    // ------------------------------------------------------------------------
    // Collection
    // ------------------------------------------------------------------------
    logic [15:0]  sample_held [8];
    logic [7:0]   invalid_held;
    logic [1:0]   band_held;
    logic         active_held;
    logic [15:0]  sample [8];
    logic [7:0]   invalid;
    logic [1:0]   band_done;
    logic         frame_active;

    always_comb begin
        for (int j = 0; j < 8; j++) sample[j] = sample_held[j];
        invalid      = invalid_held;
        band_done    = band_held;
        frame_active = active_held;

        // selected lanes of both bands
        for (int b = 0; b < 2; b++) begin
            if (lane_valid[b] && 32'(lane_slot[b]) < L) begin
                for (int j = 0; j < 8; j++) begin
                    if (32'(select_last[6*j +: 6]) == b * L + 32'(lane_slot[b])) begin
                        sample[j]  = lane_sample[b];
                        invalid[j] = lane_invalid[b];
                    end
                end
            end
            if (lane_valid[b] && lane_slot[b] == 5'd31) band_done[b] = 1'b1;
        end

        // frame end
        if (&band_held) begin
            band_done    = '0;
            frame_active = enable_last;
        end else begin
            if (!enable_last) frame_active = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Emitter
    // ------------------------------------------------------------------------
    logic [15:0]  emit_sample [8];
    logic [7:0]   emit_invalid;
    logic [2:0]   emit_left;
    logic [1:0]   emit_word;
    logic         wr_en;
    logic [35:0]  wr_data;
    logic         wr_full;
    logic         wr_overflow;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            for (int j = 0; j < 8; j++) begin
                sample_held[j] <= '0;
                emit_sample[j] <= '0;
            end
            invalid_held <= '0;
            band_held    <= '0;
            active_held  <= 1'b0;
            emit_invalid <= '0;
            emit_left    <= '0;
            emit_word    <= '0;
        end else begin
            for (int j = 0; j < 8; j++) sample_held[j] <= sample[j];
            invalid_held <= invalid;
            band_held    <= band_done;
            active_held  <= frame_active;

            // hand a frame with capture enabled in every cycle to the emitter
            if (&band_done) begin
                if (frame_active && enable_dsp) begin
                    for (int j = 0; j < 8; j++) emit_sample[j] <= sample[j];
                    emit_invalid <= invalid;
                    emit_left    <= 3'd4;
                    emit_word    <= '0;
                end
            end else if (emit_left != 3'd0) begin
                emit_left <= emit_left - 1'b1;
                emit_word <= emit_word + 1'b1;
            end
        end
    end

    assign wr_en   = emit_left != 3'd0;
    assign wr_data = {emit_word, emit_invalid[2*emit_word+1], emit_invalid[2*emit_word],
                      emit_sample[2*emit_word+1], emit_sample[2*emit_word]};

    // ========================================================================
    // Crossing
    // ========================================================================
    logic       overflow_seen;
    logic [4:0] rd_level;

    cdc_fifo #(
        .WIDTH      (36),
        .DEPTH_LOG2 (4)
    ) u_fifo (
        .wr_clk        (clk_dsp),
        .wr_rst        (rst_dsp),
        .wr_en         (wr_en),
        .wr_data       (wr_data),
        .wr_full       (wr_full),
        .wr_overflow   (wr_overflow),
        .rd_clk        (clk),
        .rd_rst        (rst),
        .rd_en         (capture_pop),
        .rd_data       (capture_wdata),
        .rd_empty      (),
        .rd_underflow  (),
        .rd_level      (rd_level),
        .rd_level_fall ()
    );

    cdc_pulse u_overflow (
        .src_clk   (clk_dsp),
        .src_rst   (rst_dsp),
        .src_pulse (wr_overflow),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_pulse (overflow_seen)
    );

    // ========================================================================
    // Ring pointer
    // ========================================================================
    logic        confined;
    logic        move;
    logic [20:0] ring_base;
    logic [20:0] ring_pointer;

    assign move            = confine != confined || restart;
    assign ring_base       = confine ? CONFINED_BASE : FULL_BASE;
    assign capture_request = rd_level >= 5'd2;

    // The scheduler grants on the request it registered a cycle earlier, so a
    // grant can fall in the cycle of a move. That burst takes the new base.
    assign capture_address = move ? ring_base : ring_pointer;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            confined         <= 1'b0;
            ring_pointer     <= FULL_BASE;
            capture_wraps    <= '0;
            ring_moved       <= 1'b0;
            ring_restored    <= 1'b0;
            capture_overflow <= 1'b0;
        end else begin
            confined         <= confine;
            ring_moved       <= confine && !confined;
            ring_restored    <= !confine && confined;
            capture_overflow <= overflow_seen;
            if (move) begin
                ring_pointer  <= capture_grant ? ring_base + 21'd2 : ring_base;
                capture_wraps <= '0;
            end else if (capture_grant) begin
                if (ring_pointer == LAST_BURST) begin
                    ring_pointer  <= ring_base;
                    capture_wraps <= capture_wraps + 1'b1;
                end else begin
                    ring_pointer  <= ring_pointer + 21'd2;
                end
            end
        end
    end

endmodule
