// ============================================================================
// sram_timing_top.sv   SRAM subsystem with registered ports, for timing
// ============================================================================

// In the full design every internal port of the subsystem comes from or
// goes to a register of another unit. Placed alone on its pins, the ports
// would otherwise land on free pins and drag the subsystem's own bus
// registers there, so each port is registered once here in its own clock.
module sram_timing_top #(
    parameter int L = 26
) (
    input  logic              clk_dsp,
    input  logic              rst_dsp,
    input  logic              clk_sram,
    input  logic              rst_sram,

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

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------
    logic       rst_dsp_next;
    logic       rst_sram_next;
    logic [1:0] rst_dsp_unit;
    logic [4:0] rst_sram_unit;

    always_ff @(posedge clk_dsp)  rst_dsp_next  <= rst_dsp;
    always_ff @(posedge clk_sram) rst_sram_next <= rst_sram;

    reset_copies #(.COPIES(2)) u_dsp_copies (
        .clk      (clk_dsp),
        .arst     (rst_dsp),
        .rst_next (rst_dsp_next),
        .rst      (rst_dsp_unit)
    );

    reset_copies #(.COPIES(5)) u_sram_copies (
        .clk      (clk_sram),
        .arst     (rst_sram),
        .rst_next (rst_sram_next),
        .rst      (rst_sram_unit)
    );

    // ------------------------------------------------------------------------
    // dsp ports
    // ------------------------------------------------------------------------
    logic [4:0]       tl_slot_r;
    logic [31:0]      tl_frame_r;
    logic             tl_aligned_r;
    logic [1:0][13:0] in_sample_r;
    logic             comb_run_r;
    logic [3:0]       comb_period_r;
    logic             comb_playing_r;
    logic             comb_active_r;
    logic [1:0]       rq_valid_r;
    logic [1:0][4:0]  rq_slot_r;
    logic [1:0][7:0]  rq_i_r;
    logic [1:0][7:0]  rq_q_r;
    logic [1:0]       rq_invalid_r;

    always_ff @(posedge clk_dsp) begin
        tl_slot_r       <= tl_slot;
        tl_frame_r      <= tl_frame;
        tl_aligned_r    <= tl_aligned;
        in_sample_r     <= in_sample;
        comb_run_r      <= comb_run;
        comb_period_r   <= comb_period;
        rq_valid_r      <= rq_valid;
        rq_slot_r       <= rq_slot;
        rq_i_r          <= rq_i;
        rq_q_r          <= rq_q;
        rq_invalid_r    <= rq_invalid;
        comb_playing    <= comb_playing_r;
        comb_active_dsp <= comb_active_r;
    end

    // ------------------------------------------------------------------------
    // sram ports
    // ------------------------------------------------------------------------
    logic        rb_wr_r;
    logic        rb_rd_r;
    logic [15:0] rb_addr_r;
    logic [31:0] rb_wdata_r;
    logic [31:0] rb_rdata_r;
    logic        rb_ack_r;

    always_ff @(posedge clk_sram) begin
        rb_wr_r    <= rb_wr;
        rb_rd_r    <= rb_rd;
        rb_addr_r  <= rb_addr;
        rb_wdata_r <= rb_wdata;
        rb_rdata   <= rb_rdata_r;
        rb_ack     <= rb_ack_r;
    end

    // ------------------------------------------------------------------------
    // Subsystem
    // ------------------------------------------------------------------------
    sram_subsystem #(
        .L (L)
    ) u_subsystem (
        .clk_dsp         (clk_dsp),
        .rst_dsp         (rst_dsp_unit[0]),
        .rst_dsp_sram    (rst_dsp_unit[1]),
        .clk_sram        (clk_sram),
        .rst_sram        (rst_sram_unit[0]),
        .rst_playout     (rst_sram_unit[1]),
        .rst_ring        (rst_sram_unit[2]),
        .rst_snapshot    (rst_sram_unit[3]),
        .rst_ctrl        (rst_sram_unit[4]),
        .tl_slot         (tl_slot_r),
        .tl_frame        (tl_frame_r),
        .tl_aligned      (tl_aligned_r),
        .in_sample       (in_sample_r),
        .comb_run        (comb_run_r),
        .comb_period     (comb_period_r),
        .comb_playing    (comb_playing_r),
        .comb_active_dsp (comb_active_r),
        .rq_valid        (rq_valid_r),
        .rq_slot         (rq_slot_r),
        .rq_i            (rq_i_r),
        .rq_q            (rq_q_r),
        .rq_invalid      (rq_invalid_r),
        .rb_wr           (rb_wr_r),
        .rb_rd           (rb_rd_r),
        .rb_addr         (rb_addr_r),
        .rb_wdata        (rb_wdata_r),
        .rb_rdata        (rb_rdata_r),
        .rb_ack          (rb_ack_r),
        .dac_data_p      (dac_data_p),
        .dac_clk_p       (dac_clk_p),
        .sram_clk        (sram_clk),
        .sram_addr       (sram_addr),
        .sram_dq         (sram_dq),
        .sram_ce_n       (sram_ce_n),
        .sram_we_n       (sram_we_n),
        .sram_oe_n       (sram_oe_n),
        .sram_adv_n      (sram_adv_n)
    );

endmodule
