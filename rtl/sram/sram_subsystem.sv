// ============================================================================
// sram_subsystem.sv   SRAM controller, comb play-out, capture and snapshot
// ============================================================================

module sram_subsystem #(
    parameter int L           = 26,
    parameter int START_DELAY = 95
) (
    input  logic              clk_dsp,
    input  logic              rst_dsp,
    input  logic              rst_dsp_sram,
    input  logic              clk_sram,
    input  logic              rst_sram,
    input  logic              rst_playout,
    input  logic              rst_ring,
    input  logic              rst_snapshot,
    input  logic              rst_ctrl,

    input  logic [4:0]        tl_slot,
    input  logic [31:0]       tl_frame,
    input  logic              tl_aligned,
    input  logic [1:0][13:0]  in_sample,
    input  logic              comb_run,
    input  logic [3:0]        comb_period,
    output logic              comb_playing,
    output logic              comb_active_dsp,

    input  logic [1:0]        rq_valid,
    input  logic [1:0][4:0]   rq_slot,
    input  logic [1:0][7:0]   rq_i,
    input  logic [1:0][7:0]   rq_q,
    input  logic [1:0]        rq_invalid,

    input  logic              rb_wr,
    input  logic              rb_rd,
    input  logic [15:0]       rb_addr,
    input  logic [31:0]       rb_wdata,
    output logic [31:0]       rb_rdata,
    output logic              rb_ack,

    output logic [6:0]        dac_data_p,
    output logic              dac_clk_p,

    output logic              sram_clk,
    output logic [20:0]       sram_addr,
    inout  wire  [35:0]       sram_dq,
    output logic              sram_ce_n,
    output logic              sram_we_n,
    output logic              sram_oe_n,
    output logic              sram_adv_n
);

    // ========================================================================
    // Client wires
    // ========================================================================
    logic        comb_request;
    logic [20:0] comb_address;
    logic        comb_grant;
    logic        comb_rvalid;
    logic        snapshot_request;
    logic [20:0] snapshot_address;
    logic        snapshot_grant;
    logic        snapshot_pop;
    logic [35:0] snapshot_wdata;
    logic        capture_request;
    logic [20:0] capture_address;
    logic        capture_grant;
    logic        capture_pop;
    logic [35:0] capture_wdata;
    logic        host_request;
    logic        host_write;
    logic [20:0] host_address;
    logic [35:0] host_wdata;
    logic        host_grant;
    logic        host_rvalid;
    logic [35:0] rdata;

    logic        capture_enable;
    logic [47:0] capture_select;
    logic        capture_restart;
    logic        snapshot_band;
    logic [16:0] snapshot_length;
    logic        snapshot_start;
    logic        snapshot_release;

    logic        playing;
    logic        comb_active;
    logic        snapshot_hold;
    logic        confine;
    logic        snapshot_writing;
    logic        snapshot_held;
    logic [31:0] capture_wraps;
    logic [31:0] snapshot_frame;
    logic        fetch;
    logic [6:0]  fetch_level;
    logic        play_start;
    logic        resync;
    logic        underrun;
    logic        refused_comb;
    logic        refused_setup;
    logic        complete;
    logic        ring_moved;
    logic        ring_restored;
    logic        capture_overflow;
    logic        snapshot_overflow;
    logic [8:0]  event_set;

    assign event_set = {snapshot_overflow, capture_overflow, resync, ring_restored, ring_moved,
                        complete, refused_setup, refused_comb, underrun};

    // ========================================================================
    // Units
    // ========================================================================
    sram_regs u_regs (
        .clk              (clk_sram),
        .rst              (rst_sram),
        .rb_wr            (rb_wr),
        .rb_rd            (rb_rd),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_rdata         (rb_rdata),
        .rb_ack           (rb_ack),
        .capture_enable   (capture_enable),
        .capture_select   (capture_select),
        .capture_restart  (capture_restart),
        .snapshot_band    (snapshot_band),
        .snapshot_length  (snapshot_length),
        .snapshot_start   (snapshot_start),
        .snapshot_release (snapshot_release),
        .comb_playing     (playing),
        .comb_active      (comb_active),
        .confined         (confine),
        .snapshot_writing (snapshot_writing),
        .snapshot_held    (snapshot_held),
        .capture_pointer  (capture_address),
        .capture_wraps    (capture_wraps),
        .snapshot_pointer (snapshot_address),
        .snapshot_frame   (snapshot_frame),
        .fetch            (fetch),
        .fetch_level      (fetch_level),
        .event_set        (event_set),
        .play_start       (play_start),
        .host_request     (host_request),
        .host_write       (host_write),
        .host_address     (host_address),
        .host_wdata       (host_wdata),
        .host_grant       (host_grant),
        .host_rvalid      (host_rvalid),
        .rdata            (rdata)
    );

    comb_playout #(
        .START_DELAY (START_DELAY)
    ) u_playout (
        .clk_dsp          (clk_dsp),
        .rst_dsp          (rst_dsp_sram),
        .tl_slot          (tl_slot),
        .tl_frame         (tl_frame),
        .tl_aligned       (tl_aligned),
        .comb_run         (comb_run),
        .comb_period      (comb_period),
        .comb_playing_dsp (comb_playing),
        .comb_active_dsp  (comb_active_dsp),
        .clk              (clk_sram),
        .rst              (rst_playout),
        .snapshot_hold    (snapshot_hold),
        .comb_active      (comb_active),
        .comb_playing     (playing),
        .play_start       (play_start),
        .resync           (resync),
        .underrun         (underrun),
        .fetch_level      (fetch_level),
        .fetch            (fetch),
        .comb_request     (comb_request),
        .comb_address     (comb_address),
        .comb_grant       (comb_grant),
        .comb_rvalid      (comb_rvalid),
        .rdata            (rdata),
        .dac_data_p       (dac_data_p),
        .dac_clk_p        (dac_clk_p)
    );

    capture_ring #(
        .L (L)
    ) u_capture (
        .clk_dsp          (clk_dsp),
        .rst_dsp          (rst_dsp_sram),
        .rq_valid         (rq_valid),
        .rq_slot          (rq_slot),
        .rq_i             (rq_i),
        .rq_q             (rq_q),
        .rq_invalid       (rq_invalid),
        .clk              (clk_sram),
        .rst              (rst_ring),
        .capture_enable   (capture_enable),
        .capture_select   (capture_select),
        .confine          (confine),
        .restart          (capture_restart),
        .capture_request  (capture_request),
        .capture_address  (capture_address),
        .capture_grant    (capture_grant),
        .capture_pop      (capture_pop),
        .capture_wdata    (capture_wdata),
        .capture_wraps    (capture_wraps),
        .ring_moved       (ring_moved),
        .ring_restored    (ring_restored),
        .capture_overflow (capture_overflow)
    );

    snapshot u_snapshot (
        .clk_dsp           (clk_dsp),
        .rst_dsp           (rst_dsp_sram),
        .tl_slot           (tl_slot),
        .tl_frame          (tl_frame),
        .in_sample         (in_sample),
        .clk               (clk_sram),
        .rst               (rst_snapshot),
        .start             (snapshot_start),
        .release_region    (snapshot_release),
        .band              (snapshot_band),
        .length            (snapshot_length),
        .comb_active       (comb_active),
        .snapshot_hold     (snapshot_hold),
        .confine           (confine),
        .writing           (snapshot_writing),
        .held              (snapshot_held),
        .refused_comb      (refused_comb),
        .refused_setup     (refused_setup),
        .complete          (complete),
        .snapshot_overflow (snapshot_overflow),
        .first_frame       (snapshot_frame),
        .snapshot_request  (snapshot_request),
        .snapshot_address  (snapshot_address),
        .snapshot_grant    (snapshot_grant),
        .snapshot_pop      (snapshot_pop),
        .snapshot_wdata    (snapshot_wdata)
    );

    sram_ctrl u_ctrl (
        .clk              (clk_sram),
        .rst              (rst_ctrl),
        .clk_forward      (clk_dsp),
        .rst_forward      (rst_dsp),
        .comb_request     (comb_request),
        .comb_address     (comb_address),
        .comb_grant       (comb_grant),
        .comb_rvalid      (comb_rvalid),
        .snapshot_request (snapshot_request),
        .snapshot_address (snapshot_address),
        .snapshot_grant   (snapshot_grant),
        .snapshot_pop     (snapshot_pop),
        .snapshot_wdata   (snapshot_wdata),
        .capture_request  (capture_request),
        .capture_address  (capture_address),
        .capture_grant    (capture_grant),
        .capture_pop      (capture_pop),
        .capture_wdata    (capture_wdata),
        .host_request     (host_request),
        .host_write       (host_write),
        .host_address     (host_address),
        .host_wdata       (host_wdata),
        .host_grant       (host_grant),
        .host_rvalid      (host_rvalid),
        .rdata            (rdata),
        .sram_clk         (sram_clk),
        .sram_addr        (sram_addr),
        .sram_dq          (sram_dq),
        .sram_ce_n        (sram_ce_n),
        .sram_we_n        (sram_we_n),
        .sram_oe_n        (sram_oe_n),
        .sram_adv_n       (sram_adv_n)
    );

endmodule
