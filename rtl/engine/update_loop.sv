// ============================================================================
// update_loop.sv   comb tap, correlator, engine and distributor
// ============================================================================

module update_loop #(
    parameter int L     = 26,
    parameter SINE_FILE = "rtl/gen/sine_table.mem",
    parameter TAP_FILE  = "rtl/gen/tap_table.mem",
    parameter int RESETS = 1
) (
    // dsp domain
    input  logic               clk_dsp,
    input  logic               rst_dsp,
    input  logic               rst_dsp_apply,
    input  logic [RESETS-1:0]  rst_dsp_comb,

    input  logic [3:0]         period,          // in force from the next edge
    input  logic               train_enable,
    input  logic               comb_playing,
    input  logic               check_done,
    input  logic               check_failed,
    input  logic               realign,

    input  logic               fb0_valid,
    input  logic [31:0]        fb0_frame,
    input  logic               fb0_bad,
    input  logic               fb1_valid,
    input  logic [31:0]        fb1_frame,
    input  logic               fb1_bad,

    input  logic               xb_start,
    input  logic [31:0]        xb_frame,
    input  logic               xb0_flip,
    input  logic [31:0]        xb0_changed_mask,
    input  logic               xb1_flip,
    input  logic [31:0]        xb1_changed_mask,
    input  logic [159:0]       lane_bin0,
    input  logic [159:0]       lane_bin1,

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

    output logic [31:0]        epoch_status,
    output logic [31:0]        apply_errors,
    output logic [7:0]         epoch,
    output logic               event_overrun,
    output logic               event_cancel,
    output logic               loop_fault,

    // comb domain
    input  logic               clk_comb,
    input  logic [RESETS-1:0]  rst_comb,
    input  logic               rst_cordic,
    input  logic [2:0]         loop_gain_shift,
    input  logic               phase_loop_enable,
    input  logic [23:0]        target_delay,
    input  logic [55:0]        tone_offset,
    input  logic [71:0]        fit_weight,
    input  logic [71:0]        center_weight,
    output logic [31:0]        windows
);

    // ------------------------------------------------------------------------
    // Reset copies of the blocks
    // ------------------------------------------------------------------------
    logic rst_tap_dsp, rst_fifo_dsp, rst_distributor_cross;
    logic rst_tap_comb, rst_correlator, rst_engine;

    assign rst_tap_dsp           = rst_dsp_comb[0];
    assign rst_fifo_dsp          = rst_dsp_comb[1 % RESETS];
    assign rst_distributor_cross = rst_dsp_comb[2 % RESETS];
    assign rst_tap_comb          = rst_comb[0];
    assign rst_correlator        = rst_comb[1 % RESETS];
    assign rst_engine            = rst_comb[2 % RESETS];

    // ========================================================================
    // Period in force
    // ========================================================================
    // It resets to the reset value of the period copy outside, with the same
    // reset, so the two are equal in every cycle.
    logic [3:0] period_now;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) period_now <= 4'd13;
        else         period_now <= period;
    end

    // ========================================================================
    // Tap and correlator
    // ========================================================================
    logic [73:0]  tap_data;
    logic         tap_empty, tap_pop, tap_overflow;
    logic         window_done, window_done_copy, window_bank, window_complete;
    logic [15:0]  window_frame;
    logic [31:0]  window_rows;
    logic [63:0]  window_lanes;
    logic [3:0]   window_period;
    logic         read_request, read_bank, read_valid, read_band, read_enabled;
    logic [4:0]   read_row, read_slot, read_bin;
    logic [191:0] read_a, read_b;

    comb_tap #(.L(L)) u_tap (
        .clk_dsp       (clk_dsp),
        .rst_dsp       (rst_tap_dsp),
        .period        (period_now),
        .eq0_valid     (eq0_valid),
        .eq0_slot      (eq0_slot),
        .eq0_frame     (eq0_frame),
        .eq0_i         (eq0_i),
        .eq0_q         (eq0_q),
        .eq0_bad       (eq0_bad),
        .eq0_disabled  (eq0_disabled),
        .eq0_untrained (eq0_untrained),
        .eq1_valid     (eq1_valid),
        .eq1_slot      (eq1_slot),
        .eq1_frame     (eq1_frame),
        .eq1_i         (eq1_i),
        .eq1_q         (eq1_q),
        .eq1_bad       (eq1_bad),
        .eq1_disabled  (eq1_disabled),
        .eq1_untrained (eq1_untrained),
        .lane_bin0     (lane_bin0),
        .lane_bin1     (lane_bin1),
        .overflow      (tap_overflow),
        .clk_comb      (clk_comb),
        .rst_comb      (rst_tap_comb),
        .out_data      (tap_data),
        .out_empty     (tap_empty),
        .out_pop       (tap_pop)
    );

    comb_correlator #(.SINE_FILE(SINE_FILE)) u_correlator (
        .clk              (clk_comb),
        .rst              (rst_correlator),
        .in_data          (tap_data),
        .in_empty         (tap_empty),
        .in_pop           (tap_pop),
        .tone_offset      (tone_offset),
        .window_done      (window_done),
        .window_done_copy (window_done_copy),
        .window_frame     (window_frame),
        .window_bank      (window_bank),
        .window_complete  (window_complete),
        .window_rows      (window_rows),
        .window_lanes     (window_lanes),
        .window_period    (window_period),
        .read_request     (read_request),
        .read_bank        (read_bank),
        .read_row         (read_row),
        .read_valid       (read_valid),
        .read_a           (read_a),
        .read_b           (read_b),
        .read_band        (read_band),
        .read_slot        (read_slot),
        .read_bin         (read_bin),
        .read_enabled     (read_enabled)
    );

    // ========================================================================
    // Engine and its crossings
    // ========================================================================
    logic        coef_write, coef_full, coef_empty, coef_pop;
    logic [47:0] coef_entry, coef_head;
    logic        status_write, status_full, status_empty, status_pop;
    logic [39:0] status_entry, status_head;
    logic        engine_error, distributor_error, engine_error_dsp;

    update_engine #(.SINE_FILE(SINE_FILE), .TAP_FILE(TAP_FILE)) u_engine (
        .clk               (clk_comb),
        .rst               (rst_engine),
        .rst_cordic        (rst_cordic),
        .loop_gain_shift   (loop_gain_shift),
        .phase_loop_enable (phase_loop_enable),
        .target_delay      (target_delay),
        .tone_offset       (tone_offset),
        .fit_weight        (fit_weight),
        .center_weight     (center_weight),
        .windows           (windows),
        .window_done       (window_done),
        .window_done_copy  (window_done_copy),
        .window_frame      (window_frame),
        .window_bank       (window_bank),
        .window_complete   (window_complete),
        .window_rows       (window_rows),
        .window_lanes      (window_lanes),
        .window_period     (window_period),
        .read_request      (read_request),
        .read_bank         (read_bank),
        .read_row          (read_row),
        .read_valid        (read_valid),
        .read_a            (read_a),
        .read_b            (read_b),
        .read_band         (read_band),
        .read_slot         (read_slot),
        .read_bin          (read_bin),
        .coef_write        (coef_write),
        .coef_entry        (coef_entry),
        .coef_full         (coef_full),
        .status_entry      (status_head),
        .status_empty      (status_empty),
        .status_pop        (status_pop),
        .protocol_error    (engine_error)
    );

    cdc_fifo #(.WIDTH(48), .DEPTH_LOG2(4), .FULL_AHEAD(1), .READ_AHEAD(1'b1)) u_coefficient_fifo (
        .wr_clk        (clk_comb),
        .wr_rst        (rst_engine),
        .wr_en         (coef_write),
        .wr_data       (coef_entry),
        .wr_full       (coef_full),
        .wr_overflow   (),
        .rd_clk        (clk_dsp),
        .rd_rst        (rst_fifo_dsp),
        .rd_en         (coef_pop),
        .rd_data       (coef_head),
        .rd_empty      (coef_empty),
        .rd_underflow  (),
        .rd_level      (),
        .rd_level_fall ()
    );

    // Status writes are registered on their way to the crossing FIFO, whose
    // memory lies by its comb-side reader, and FULL_AHEAD raises the full
    // flag an entry early for the write held in the register.
    logic        status_write_held;
    logic [39:0] status_entry_held;

    always_ff @(posedge clk_dsp or posedge rst_fifo_dsp) begin
        if (rst_fifo_dsp) status_write_held <= 1'b0;
        else              status_write_held <= status_write;
    end

    always_ff @(posedge clk_dsp) status_entry_held <= status_entry;

    cdc_fifo #(.WIDTH(40), .DEPTH_LOG2(3), .FULL_AHEAD(1), .READ_AHEAD(1'b1)) u_status_fifo (
        .wr_clk        (clk_dsp),
        .wr_rst        (rst_fifo_dsp),
        .wr_en         (status_write_held),
        .wr_data       (status_entry_held),
        .wr_full       (status_full),
        .wr_overflow   (),
        .rd_clk        (clk_comb),
        .rd_rst        (rst_engine),
        .rd_en         (status_pop),
        .rd_data       (status_head),
        .rd_empty      (status_empty),
        .rd_underflow  (),
        .rd_level      (),
        .rd_level_fall ()
    );

    coef_distributor #(.L(L)) u_distributor (
        .clk              (clk_dsp),
        .rst              (rst_dsp),
        .rst_apply        (rst_dsp_apply),
        .rst_cross        (rst_distributor_cross),
        .period           (period),
        .train_enable     (train_enable),
        .comb_playing     (comb_playing),
        .check_done       (check_done),
        .check_failed     (check_failed),
        .realign          (realign),
        .fb0_valid        (fb0_valid),
        .fb0_frame        (fb0_frame),
        .fb0_bad          (fb0_bad),
        .fb1_valid        (fb1_valid),
        .fb1_frame        (fb1_frame),
        .fb1_bad          (fb1_bad),
        .xb_start         (xb_start),
        .xb_frame         (xb_frame),
        .xb0_flip         (xb0_flip),
        .xb0_changed_mask (xb0_changed_mask),
        .xb1_flip         (xb1_flip),
        .xb1_changed_mask (xb1_changed_mask),
        .eq0_valid        (eq0_valid),
        .eq0_frame        (eq0_frame),
        .eq1_valid        (eq1_valid),
        .eq1_frame        (eq1_frame),
        .entry            (coef_head),
        .entry_empty      (coef_empty),
        .entry_pop        (coef_pop),
        .status_write     (status_write),
        .status_entry     (status_entry),
        .status_full      (status_full),
        .coef_we          (coef_we),
        .coef_band        (coef_band),
        .coef_slot        (coef_slot),
        .coef_sel         (coef_sel),
        .coef_data        (coef_data),
        .apply_valid      (apply_valid),
        .apply_frame      (apply_frame),
        .apply_mask0      (apply_mask0),
        .apply_mask1      (apply_mask1),
        .untrained_mask0  (untrained_mask0),
        .untrained_mask1  (untrained_mask1),
        .epoch_status     (epoch_status),
        .apply_errors     (apply_errors),
        .epoch            (epoch),
        .event_overrun    (event_overrun),
        .event_cancel     (event_cancel),
        .protocol_error   (distributor_error)
    );

    // ========================================================================
    // Faults
    // ========================================================================
    cdc_sync u_engine_error_sync (
        .clk (clk_dsp),
        .rst (rst_distributor_cross),
        .d   (engine_error),
        .q   (engine_error_dsp)
    );

    always_ff @(posedge clk_dsp or posedge rst_distributor_cross) begin
        if (rst_distributor_cross) loop_fault <= 1'b0;
        else if (tap_overflow || distributor_error || engine_error_dsp) loop_fault <= 1'b1;
    end

endmodule
