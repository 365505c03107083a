// ============================================================================
// lane_path.sv   lane path of one band, crossbar to requantizer
// ============================================================================

module lane_path #(
    parameter int           BAND = 0,
    parameter int           L    = 26,
    parameter int           RESETS = 1,
    // tap table entry 0 (f = 0, zero phase), tap 3 in the top bits
    parameter logic [143:0] DEFAULT_TAPS = {36'hFAD0C0000, 36'h250600000,
                                            36'h24FBC0000, 36'hFAD480000}
) (
    input  logic               clk,
    input  logic [RESETS-1:0]  rst,

    // bin stream
    input  logic               fb_valid,
    input  logic [4:0]         fb_bin,
    input  logic signed [17:0] fb_i,
    input  logic signed [17:0] fb_q,
    input  logic [31:0]        fb_frame_next,
    input  logic               fb_bad,

    // register bus
    input  logic               rb_wr,
    input  logic               rb_rd,
    input  logic [15:0]        rb_addr,
    input  logic [31:0]        rb_wdata,
    output logic [31:0]        rb_rdata,
    output logic               rb_ack,

    // host_regs side
    input  logic               flip_request,
    output logic               flip_pending,
    input  logic               sat_clear,
    output logic [31:0]        sat_count,
    input  logic               untrained_invalid,

    // coefficient port and apply
    input  logic               coef_we,
    input  logic               coef_band,
    input  logic [4:0]         coef_slot,
    input  logic [2:0]         coef_sel,
    input  logic [35:0]        coef_data,
    input  logic               apply_valid,
    input  logic [31:0]        apply_frame,
    input  logic [31:0]        apply_mask,
    input  logic [31:0]        untrained_mask,

    // crossbar events
    output logic               xb_start,
    output logic [31:0]        xb_frame,
    output logic               xb_flip,
    output logic [31:0]        xb_flip_frame,
    output logic [31:0]        xb_changed_mask,

    // correlator tap
    output logic               eq_valid,
    output logic [4:0]         eq_slot,
    output logic [31:0]        eq_frame,
    output logic signed [17:0] eq_i,
    output logic signed [17:0] eq_q,
    output logic               eq_bad,
    output logic               eq_disabled,
    output logic               eq_untrained,
    output logic [159:0]       lane_bin,

    // link samples
    output logic               rq_valid,
    output logic [4:0]         rq_slot,
    output logic [31:0]        rq_frame,
    output logic signed [7:0]  rq_i,
    output logic signed [7:0]  rq_q,
    output logic               rq_invalid
);

    localparam logic [15:0] TABLE_BASE = 16'h0100 + 16'(32 * BAND);
    localparam logic [15:0] SHIFT_BASE = 16'h0200 + 16'(32 * BAND);
    localparam logic [15:0] STATE_BASE = 16'h0300 + 16'(L * BAND);

    // One reset copy for each large block, so that no reset net spans the
    // whole lane path
    logic rst_bus, rst_crossbar, rst_farrow, rst_equalizer, rst_requantizer, rst_requantizer_far;

    assign rst_bus         = rst[0];
    assign rst_crossbar    = rst[1 % RESETS];
    assign rst_farrow      = rst[2 % RESETS];
    assign rst_equalizer   = rst[3 % RESETS];
    assign rst_requantizer = rst[4 % RESETS];
    assign rst_requantizer_far = rst[9 % RESETS];

    // The crossbar takes five copies, one each for its input and frame
    // collection, its lane tables, its read ring, its tags and its event
    // outputs, which lie by the update loop.
    logic rst_crossbar_input, rst_crossbar_read, rst_crossbar_output, rst_crossbar_event;

    assign rst_crossbar_input  = rst[5 % RESETS];
    assign rst_crossbar_read   = rst[6 % RESETS];
    assign rst_crossbar_output = rst[7 % RESETS];
    assign rst_crossbar_event  = rst[8 % RESETS];

    logic        apply_valid_reg;
    logic [31:0] apply_frame_reg;
    logic [31:0] apply_mask_reg;
    logic [31:0] untrained_mask_reg;

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------
    logic        req_wr, req_rd;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        hit_table, hit_shift, hit_state;
    logic [31:0] shift_write;
    logic [4:0]  req_slot;
    logic [4:0]  state_slot;
    logic [4:0]  state_slot_farrow;

    // Kept, so that the two bands never share one bus register or decode.
    // The address is decoded before the register, so the state read and
    // the shift writes start from registered selects. The Farrow bank read
    // has its own copy of the state slot.
    (* keep *)
    always_ff @(posedge clk or posedge rst_bus) begin
        if (rst_bus) begin
            req_wr      <= 1'b0;
            req_rd      <= 1'b0;
            req_addr    <= '0;
            req_wdata   <= '0;
            hit_table   <= 1'b0;
            hit_shift   <= 1'b0;
            hit_state   <= 1'b0;
            shift_write <= '0;
            state_slot        <= '0;
            state_slot_farrow <= '0;
        end else begin
            req_wr      <= rb_wr;
            req_rd      <= rb_rd;
            req_addr    <= rb_addr;
            req_wdata   <= rb_wdata;
            hit_table   <= rb_addr[15:5] == TABLE_BASE[15:5];
            hit_shift   <= rb_addr[15:5] == SHIFT_BASE[15:5];
            hit_state   <= rb_addr >= STATE_BASE && rb_addr < STATE_BASE + 16'(L);
            for (int t = 0; t < 32; t++)
                shift_write[t] <= rb_wr && rb_addr == SHIFT_BASE + 16'(t);
            state_slot        <= 5'(rb_addr - STATE_BASE);
            state_slot_farrow <= 5'(rb_addr - STATE_BASE);
        end
    end

    assign req_slot = req_addr[4:0];

    logic [127:0] shift_table;

    always_ff @(posedge clk or posedge rst_bus) begin
        if (rst_bus) begin
            shift_table <= '0;
        end else begin
            for (int t = 0; t < 32; t++)
                if (shift_write[t]) shift_table[4*t +: 4] <= req_wdata[3:0];
        end
    end

    // Reads take four cycles: the table entry, the shift, the untrained bit
    // and the Farrow bank are sampled in the request cycle as before, the
    // Farrow word is read from its LUT RAM a cycle later, and the last cycle
    // selects the word. Writes are still acknowledged after two cycles.
    logic [5:0]  table_rdata;
    logic [19:0] state_data;
    logic [1:0]  read_stage;
    logic        read_table, read_shift, read_state;
    logic [5:0]  table_word;
    logic [3:0]  shift_word;
    logic        state_untrained;
    logic [31:0] read_word;

    always_ff @(posedge clk or posedge rst_bus) begin
        if (rst_bus) begin
            read_stage      <= '0;
            read_table      <= 1'b0;
            read_shift      <= 1'b0;
            read_state      <= 1'b0;
            table_word      <= '0;
            shift_word      <= '0;
            state_untrained <= 1'b0;
        end else begin
            read_stage <= {read_stage[0], req_rd && (hit_table || hit_shift || hit_state)};
            if (req_rd) begin
                read_table      <= hit_table;
                read_shift      <= hit_shift;
                read_state      <= hit_state;
                table_word      <= table_rdata;
                shift_word      <= shift_table[4*req_slot +: 4];
                state_untrained <= untrained_mask[state_slot];
            end
        end
    end

    always_comb begin
        read_word = '0;
        if (read_table) read_word = {23'd0, table_word[5], 3'd0, table_word[4:0]};
        if (read_shift) read_word = {28'd0, shift_word};
        if (read_state) read_word = {6'd0, state_data[19], state_untrained, 5'd0, state_data[18:0]};
    end

    always_ff @(posedge clk or posedge rst_bus) begin
        if (rst_bus) begin
            rb_ack   <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ack   <= (req_wr && (hit_table || hit_shift || hit_state)) || read_stage[1];
            rb_rdata <= read_stage[1] ? read_word : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient port
    // ------------------------------------------------------------------------
    logic        farrow_we, taps_we;
    logic [1:0]  taps_sel;
    logic [4:0]  coef_slot_farrow;
    logic [4:0]  coef_slot_equalizer;
    logic [35:0] coef_data_reg;

    (* keep *)
    always_ff @(posedge clk or posedge rst_bus) begin
        if (rst_bus) begin
            farrow_we <= 1'b0;
            taps_we   <= 1'b0;
        end else begin
            farrow_we <= coef_we && coef_band == 1'(BAND) && coef_sel == 3'd0;
            taps_we   <= coef_we && coef_band == 1'(BAND) && coef_sel >= 3'd1 && coef_sel <= 3'd4;
        end
    end

    // The Farrow and the equalizer each decode the write bank from the
    // slot, so each takes its own copy.
    (* keep *)
    always_ff @(posedge clk) begin
        taps_sel            <= 2'(coef_sel - 3'd1);
        coef_slot_farrow    <= coef_slot;
        coef_slot_equalizer <= coef_slot;
        coef_data_reg       <= coef_data;
    end

    // ------------------------------------------------------------------------
    // Apply port
    // ------------------------------------------------------------------------
    // The distributor sits between the bands, so its apply is registered on
    // arrival. It decides at the boundary twelve cycles before the crossbar
    // reads the frame, and the register takes one of those cycles.
    (* keep *)
    always_ff @(posedge clk or posedge rst_bus) begin
        if (rst_bus) apply_valid_reg <= 1'b0;
        else         apply_valid_reg <= apply_valid;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        apply_frame_reg    <= apply_frame;
        apply_mask_reg     <= apply_mask;
        untrained_mask_reg <= untrained_mask;
    end

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------
    logic               xb_valid, xb_bad, xb_disabled, xb_untrained, xb_idle, xb_apply;
    logic [4:0]         xb_slot;
    logic [31:0]        xb_tag_frame;
    logic signed [17:0] xb_i, xb_q;
    logic [3:0]         xb_seq, xb_hist;
    logic               xb_next_valid, xb_next_apply;
    logic [4:0]         xb_next_slot;
    logic [159:0]       xb_lane_bin;

    crossbar #(
        .L (L)
    ) u_crossbar (
        .clk                (clk),
        .rst_input          (rst_crossbar_input),
        .rst_table          (rst_crossbar),
        .rst_read           (rst_crossbar_read),
        .rst_output         (rst_crossbar_output),
        .rst_event          (rst_crossbar_event),
        .fb_valid           (fb_valid),
        .fb_bin             (fb_bin),
        .fb_i               (fb_i),
        .fb_q               (fb_q),
        .fb_frame_next      (fb_frame_next),
        .fb_bad             (fb_bad),
        .table_we           (req_wr && hit_table),
        .table_slot         (req_slot),
        .table_wdata        ({req_wdata[8], req_wdata[4:0]}),
        .table_read_slot    (req_slot),
        .table_rdata        (table_rdata),
        .flip_request       (flip_request),
        .flip_pending       (flip_pending),
        .apply_valid        (apply_valid_reg),
        .apply_frame        (apply_frame_reg),
        .apply_mask         (apply_mask_reg),
        .untrained_mask     (untrained_mask_reg),
        .xb_valid           (xb_valid),
        .xb_slot            (xb_slot),
        .xb_frame           (xb_tag_frame),
        .xb_i               (xb_i),
        .xb_q               (xb_q),
        .xb_bad             (xb_bad),
        .xb_disabled        (xb_disabled),
        .xb_untrained       (xb_untrained),
        .xb_idle            (xb_idle),
        .xb_apply           (xb_apply),
        .xb_seq             (xb_seq),
        .xb_hist            (xb_hist),
        .xb_next_valid      (xb_next_valid),
        .xb_next_slot       (xb_next_slot),
        .xb_next_apply      (xb_next_apply),
        .xb_flip            (xb_flip),
        .xb_lane_bin        (xb_lane_bin),
        .event_start        (xb_start),
        .event_frame        (xb_frame),
        .event_changed_mask (xb_changed_mask)
    );

    assign xb_flip_frame = xb_frame;

    // ------------------------------------------------------------------------
    // Farrow resampler
    // ------------------------------------------------------------------------
    logic               fr_valid, fr_bad, fr_disabled, fr_untrained, fr_idle, fr_apply;
    logic [4:0]         fr_slot;
    logic [31:0]        fr_frame;
    logic signed [17:0] fr_i, fr_q;
    logic [3:0]         fr_hist;
    logic               fr_ahead_valid, fr_ahead_apply;
    logic [4:0]         fr_ahead_slot;

    farrow u_farrow (
        .clk           (clk),
        .rst           (rst_farrow),
        .xb_valid      (xb_valid),
        .xb_slot       (xb_slot),
        .xb_frame      (xb_tag_frame),
        .xb_i          (xb_i),
        .xb_q          (xb_q),
        .xb_bad        (xb_bad),
        .xb_disabled   (xb_disabled),
        .xb_untrained  (xb_untrained),
        .xb_idle       (xb_idle),
        .xb_apply      (xb_apply),
        .xb_seq        (xb_seq),
        .xb_hist       (xb_hist),
        .xb_next_valid (xb_next_valid),
        .xb_next_slot  (xb_next_slot),
        .xb_next_apply (xb_next_apply),
        .coef_we       (farrow_we),
        .coef_slot     (coef_slot_farrow),
        .coef_data     (coef_data_reg[18:0]),
        .state_slot    (state_slot_farrow),
        .state_data    (state_data),
        .fr_valid      (fr_valid),
        .fr_slot       (fr_slot),
        .fr_frame      (fr_frame),
        .fr_i          (fr_i),
        .fr_q          (fr_q),
        .fr_bad        (fr_bad),
        .fr_disabled   (fr_disabled),
        .fr_untrained  (fr_untrained),
        .fr_idle       (fr_idle),
        .fr_apply      (fr_apply),
        .fr_hist       (fr_hist),
        .fr_ahead_valid (fr_ahead_valid),
        .fr_ahead_slot  (fr_ahead_slot),
        .fr_ahead_apply (fr_ahead_apply)
    );

    // ------------------------------------------------------------------------
    // Equalizer
    // ------------------------------------------------------------------------
    logic        equalized_valid, equalized_bad, equalized_disabled, equalized_untrained;
    logic [4:0]  equalized_slot;
    logic [31:0] equalized_frame;
    logic        lane_bin_load;

    equalizer #(
        .DEFAULT_TAPS (DEFAULT_TAPS)
    ) u_equalizer (
        .clk            (clk),
        .rst            (rst_equalizer),
        .fr_valid       (fr_valid),
        .fr_slot        (fr_slot),
        .fr_frame       (fr_frame),
        .fr_i           (fr_i),
        .fr_q           (fr_q),
        .fr_bad         (fr_bad),
        .fr_disabled    (fr_disabled),
        .fr_untrained   (fr_untrained),
        .fr_idle        (fr_idle),
        .fr_apply       (fr_apply),
        .fr_hist        (fr_hist),
        .fr_ahead_valid (fr_ahead_valid),
        .fr_ahead_slot  (fr_ahead_slot),
        .fr_ahead_apply (fr_ahead_apply),
        .coef_we        (taps_we),
        .coef_tap       (taps_sel),
        .coef_slot      (coef_slot_equalizer),
        .coef_data      (coef_data_reg),
        .eq_valid       (equalized_valid),
        .eq_slot        (equalized_slot),
        .eq_frame       (equalized_frame),
        .eq_i           (eq_i),
        .eq_q           (eq_q),
        .eq_bad         (equalized_bad),
        .eq_disabled    (equalized_disabled),
        .eq_untrained   (equalized_untrained),
        .loop_valid     (eq_valid),
        .loop_slot      (eq_slot),
        .loop_frame     (eq_frame),
        .loop_bad       (eq_bad),
        .loop_disabled  (eq_disabled),
        .loop_untrained (eq_untrained),
        .loop_last      (lane_bin_load)
    );

    // ------------------------------------------------------------------------
    // Active bins for the correlator tap
    // ------------------------------------------------------------------------
    // The table of a frame is handed on after the previous frame's slot 31
    // has left the equalizer, because the crossbar reads the next frame
    // while the equalizer still puts out this one. lane_bin_load is set
    // while eq_* is idle or on slot 31.
    always_ff @(posedge clk or posedge rst_requantizer) begin
        if (rst_requantizer)    lane_bin <= '0;
        else if (lane_bin_load) lane_bin <= xb_lane_bin;
    end

    // ------------------------------------------------------------------------
    // Requantizer
    // ------------------------------------------------------------------------
    requantizer u_requantizer (
        .clk               (clk),
        .rst               (rst_requantizer),
        .rst_far           (rst_requantizer_far),
        .eq_valid          (equalized_valid),
        .eq_slot           (equalized_slot),
        .eq_frame          (equalized_frame),
        .eq_i              (eq_i),
        .eq_q              (eq_q),
        .eq_bad            (equalized_bad),
        .eq_disabled       (equalized_disabled),
        .eq_untrained      (equalized_untrained),
        .shift_table       (shift_table),
        .untrained_invalid (untrained_invalid),
        .sat_clear         (sat_clear),
        .sat_count         (sat_count),
        .rq_valid          (rq_valid),
        .rq_slot           (rq_slot),
        .rq_frame          (rq_frame),
        .rq_i              (rq_i),
        .rq_q              (rq_q),
        .rq_invalid        (rq_invalid)
    );

endmodule
