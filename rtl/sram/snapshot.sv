// ============================================================================
// snapshot.sv   raw one-band ADC snapshot into SRAM
// ============================================================================

module snapshot (
    input  logic              clk_dsp,
    input  logic              rst_dsp,
    input  logic [4:0]        tl_slot,
    input  logic [31:0]       tl_frame,
    input  logic [1:0][13:0]  in_sample,

    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    input  logic              release_region,
    input  logic              band,
    input  logic [16:0]       length,
    input  logic              comb_active,
    output logic              snapshot_hold,
    output logic              confine,
    output logic              writing,
    output logic              held,
    output logic              refused_comb,
    output logic              refused_setup,
    output logic              complete,
    output logic              snapshot_overflow,
    output logic [31:0]       first_frame,

    output logic              snapshot_request,
    output logic [20:0]       snapshot_address,
    input  logic              snapshot_grant,
    input  logic              snapshot_pop,
    output logic [35:0]       snapshot_wdata
);

    localparam logic [20:0] REGION_BASE = 21'h020000;
    localparam logic [16:0] MAX_FRAMES  = 17'd118784;

    // ========================================================================
    // dsp side: sample pairs from the next frame boundary
    // ========================================================================
    // Band and length are static while run is high.
    logic        run;
    logic        run_dsp;
    logic        band_dsp;
    logic [16:0] length_dsp;

    cdc_sync #(.WIDTH(19)) u_control_sync (
        .clk (clk_dsp),
        .rst (rst_dsp),
        .d   ({run, band, length}),
        .q   ({run_dsp, band_dsp, length_dsp})
    );

    typedef enum logic [1:0] {D_IDLE, D_ARMED, D_ACTIVE, D_DONE} dsp_state_t;

    dsp_state_t  dsp_state;
    logic        band_taken;
    logic [20:0] words_left;
    logic [13:0] first_sample;
    logic [31:0] frame_taken;
    logic        wr_en;
    logic [35:0] wr_data;
    logic        wr_overflow;
    logic [13:0] current;

    assign current = in_sample[band_taken];

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            dsp_state    <= D_IDLE;
            band_taken   <= 1'b0;
            words_left   <= '0;
            first_sample <= '0;
            frame_taken  <= '0;
            wr_en        <= 1'b0;
            wr_data      <= '0;
        end else begin
            wr_en <= 1'b0;
            case (dsp_state)
                D_IDLE: if (run_dsp) begin
                    dsp_state  <= D_ARMED;
                    band_taken <= band_dsp;
                    words_left <= {length_dsp, 4'd0};
                end
                D_ARMED: if (tl_slot == 5'd31) begin
                    dsp_state   <= D_ACTIVE;
                    frame_taken <= tl_frame + 1'b1;
                end
                D_ACTIVE: begin
                    if (!tl_slot[0]) begin
                        first_sample <= current;
                    end else begin
                        wr_en      <= 1'b1;
                        wr_data    <= {{4{current[13]}}, current, {4{first_sample[13]}}, first_sample};
                        words_left <= words_left - 1'b1;
                        if (words_left == 21'd1) dsp_state <= D_DONE;
                    end
                end
                default: ;
            endcase
            if (!run_dsp) dsp_state <= D_IDLE;
        end
    end

    // Static from the first word to the next start.
    cdc_sync #(.WIDTH(32)) u_frame_sync (
        .clk (clk),
        .rst (rst),
        .d   (frame_taken),
        .q   (first_frame)
    );

    // ========================================================================
    // Crossing
    // ========================================================================
    logic [6:0] rd_level;
    logic       rd_empty;
    logic       drain;
    logic       overflow_seen;

    // The full flag is registered, so the memory write enables come from
    // registers alone. It looks at the read pointer of the cycle before and
    // can refuse a write with 63 words stored, a level far above the peak
    // of the stream.
    cdc_fifo #(
        .WIDTH      (36),
        .DEPTH_LOG2 (6),
        .FULL_AHEAD (1)
    ) u_fifo (
        .wr_clk        (clk_dsp),
        .wr_rst        (rst_dsp),
        .wr_en         (wr_en),
        .wr_data       (wr_data),
        .wr_full       (),
        .wr_overflow   (wr_overflow),
        .rd_clk        (clk),
        .rd_rst        (rst),
        .rd_en         (snapshot_pop || drain),
        .rd_data       (snapshot_wdata),
        .rd_empty      (rd_empty),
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
    // sram side: region and bursts
    // ========================================================================
    typedef enum logic [1:0] {IDLE, WRITING, HELD} state_t;

    state_t      state;
    logic [17:0] bursts_left;
    logic        length_ok;
    logic        accept;

    assign length_ok        = length != 17'd0 && length <= MAX_FRAMES;
    assign accept           = start && !comb_active && length_ok && state != WRITING;
    assign snapshot_hold    = state == WRITING || accept;
    assign writing          = state == WRITING;
    assign held             = state == HELD;
    assign snapshot_request = state == WRITING && rd_level >= 7'd8;

    // Words left behind by an abandoned snapshot are dropped once idle.
    assign drain = state == IDLE && !rd_empty;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= IDLE;
            run               <= 1'b0;
            confine           <= 1'b0;
            bursts_left       <= '0;
            snapshot_address  <= REGION_BASE;
            refused_comb      <= 1'b0;
            refused_setup    <= 1'b0;
            complete          <= 1'b0;
            snapshot_overflow <= 1'b0;
        end else begin
            refused_comb      <= start && comb_active;
            refused_setup    <= start && !comb_active && (!length_ok || state == WRITING);
            complete          <= 1'b0;
            snapshot_overflow <= overflow_seen;

            if (snapshot_grant) begin
                snapshot_address <= snapshot_address + 21'd8;
                bursts_left      <= bursts_left - 1'b1;
                if (bursts_left == 18'd1) begin
                    state    <= HELD;
                    run      <= 1'b0;
                    complete <= 1'b1;
                end
            end

            if (accept) begin
                state            <= WRITING;
                run              <= 1'b1;
                confine          <= 1'b1;
                bursts_left      <= {length, 1'b0};
                snapshot_address <= REGION_BASE;
            end else if (release_region) begin
                state   <= IDLE;
                run     <= 1'b0;
                confine <= 1'b0;
            end
        end
    end

endmodule
