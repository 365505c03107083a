// ============================================================================
// reset_ctrl.sv   per-domain resets from lock, loss and host requests
// ============================================================================

module reset_ctrl #(
    parameter int DSP_COPIES      = 1,
    parameter int SRAM_COPIES     = 1,
    parameter int COMB_COPIES     = 1,
    parameter int DSP_SRAM_COPIES = 1,
    parameter int DSP_COMB_COPIES = 1
) (
    input  logic       clk_dsp,
    input  logic       clk_sram,
    input  logic       clk_link,
    input  logic       clk_comb,
    input  logic [1:0] clk_adc,
    input  logic       lock_r,
    input  logic       lock_c,
    input  logic       lock_c_seen,

    input  logic [1:0] adc_lost,
    input  logic [4:0] reset_request,
    input  logic [1:0] band_fault,
    input  logic       qspi_cs_n,

    output logic       rst_dsp,
    output logic       rst_sram,
    output logic       rst_link,
    output logic       rst_comb,
    output logic [1:0] rst_adc,
    output logic       rst_host,

    output logic [1:0] rst_dsp_adc,
    output logic [1:0] rst_dsp_adc_align,
    output logic       rst_dsp_sram,
    output logic       rst_dsp_comb,

    output logic [DSP_COPIES-1:0]      rst_dsp_unit,
    output logic [SRAM_COPIES-1:0]     rst_sram_unit,
    output logic [COMB_COPIES-1:0]     rst_comb_unit,
    output logic [DSP_SRAM_COPIES-1:0] rst_dsp_sram_unit,
    output logic [DSP_COMB_COPIES-1:0] rst_dsp_comb_unit
);

    // ------------------------------------------------------------------------
    // dsp
    // ------------------------------------------------------------------------
    logic rst_dsp_next;

    reset_sync u_dsp (
        .clk      (clk_dsp),
        .arst     (!lock_r),
        .rst      (rst_dsp),
        .rst_next (rst_dsp_next)
    );

    reset_copies #(.COPIES(DSP_COPIES)) u_dsp_copies (
        .clk      (clk_dsp),
        .arst     (!lock_r),
        .rst_next (rst_dsp_next),
        .rst      (rst_dsp_unit)
    );

    // ------------------------------------------------------------------------
    // Requestable domains
    // ------------------------------------------------------------------------
    // Every domain is in reset while dsp is, so both sides of each crossing
    // with dsp are reset together. The request counter is cleared only by
    // the base reset, to avoid holding the domain in its own reset.
    logic [3:0] domain_clk;
    logic [3:0] domain_arst;
    logic [3:0] domain_rst;
    logic [3:0] domain_base;
    logic [3:0] domain_next;

    assign domain_clk  = {clk_link, clk_sram, clk_adc[1], clk_adc[0]};
    assign domain_arst = {rst_dsp, rst_dsp, rst_dsp || adc_lost[1], rst_dsp || adc_lost[0]};

    for (genvar d = 0; d < 4; d++) begin : g_domain
        logic       base_rst;
        logic       receive_rst;
        logic       request_seen;
        logic       request;
        logic       fault_seen;
        logic       fault_request;
        logic [6:0] hold;
        logic       held;

        reset_sync u_base (
            .clk      (domain_clk[d]),
            .arst     (domain_arst[d]),
            .rst      (base_rst),
            .rst_next ()
        );

        // The request receivers are reset with dsp only, as their source
        // toggles are. Were they cleared by a clock loss too, a toggle left
        // odd by earlier requests would read as a new request at the release.
        // Requests seen while the domain is held are dropped instead.
        reset_sync u_receive (
            .clk      (domain_clk[d]),
            .arst     (rst_dsp),
            .rst      (receive_rst),
            .rst_next ()
        );

        cdc_pulse u_request (
            .src_clk   (clk_dsp),
            .src_rst   (rst_dsp),
            .src_pulse (reset_request[d]),
            .dst_clk   (domain_clk[d]),
            .dst_rst   (receive_rst),
            .dst_pulse (request_seen)
        );

        assign request = request_seen && !base_rst;

        // A band fault also resets its ADC domain, which empties the band
        // FIFO, so the marked word of the next strobe meets the release
        // decision with the whole skew margin instead of nine words late.
        // It has a crossing of its own, because two toggles of one crossing
        // within three cycles would cancel.
        if (d < 2) begin : g_fault
            cdc_pulse u_fault (
                .src_clk   (clk_dsp),
                .src_rst   (rst_dsp),
                .src_pulse (band_fault[d]),
                .dst_clk   (domain_clk[d]),
                .dst_rst   (receive_rst),
                .dst_pulse (fault_seen)
            );
        end else begin : g_no_fault
            assign fault_seen = 1'b0;
        end

        assign fault_request = fault_seen && !base_rst;

        always_ff @(posedge domain_clk[d] or posedge base_rst) begin
            if (base_rst)                      hold <= '0;
            else if (request || fault_request) hold <= 7'd64;
            else if (hold != 0)                hold <= hold - 1'b1;
        end

        always_ff @(posedge domain_clk[d] or posedge base_rst) begin
            if (base_rst) held <= 1'b1;
            else          held <= request || fault_request || hold != 0;
        end

        assign domain_rst[d]  = held;
        assign domain_base[d] = base_rst;
        assign domain_next[d] = request || fault_request || hold != 0;
    end

    assign rst_adc  = domain_rst[1:0];
    assign rst_sram = domain_rst[2];
    assign rst_link = domain_rst[3];

    // ------------------------------------------------------------------------
    // comb hold
    // ------------------------------------------------------------------------
    // The comb hold is counted on clk_dsp, so that the comb release and the
    // dsp ends of its crossings fall in the same dsp cycles at either comb
    // clock. The STATUS synchronizer of the PLL C lock reloads the count in
    // every cycle in which it reads low, so a relock starts the same hold.
    localparam int COMB_HOLD = 80;

    logic [6:0] comb_count;
    logic       comb_load;
    logic       comb_hold;
    logic       comb_arst;
    logic       rst_comb_next;

    assign comb_load = reset_request[4] || !lock_c_seen;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            comb_count <= '0;
            comb_hold  <= 1'b0;
        end else begin
            if (comb_load)            comb_count <= 7'(COMB_HOLD);
            else if (comb_count != 0) comb_count <= comb_count - 1'b1;
            comb_hold <= comb_load || comb_count > 1;
        end
    end

    assign comb_arst = comb_hold || !lock_c || rst_dsp;

    reset_sync u_comb (
        .clk      (clk_comb),
        .arst     (comb_arst),
        .rst      (rst_comb),
        .rst_next (rst_comb_next)
    );

    // ------------------------------------------------------------------------
    // dsp sides of the crossings
    // ------------------------------------------------------------------------
    logic rst_dsp_sram_next;
    logic rst_dsp_comb_next;

    logic [1:0] rst_dsp_adc_next;

    reset_sync u_dsp_adc0 (.clk(clk_dsp), .arst(rst_adc[0]), .rst(rst_dsp_adc[0]), .rst_next(rst_dsp_adc_next[0]));
    reset_sync u_dsp_adc1 (.clk(clk_dsp), .arst(rst_adc[1]), .rst(rst_dsp_adc[1]), .rst_next(rst_dsp_adc_next[1]));

    // copies for the alignment controller's take decode
    for (genvar b = 0; b < 2; b++) begin : g_dsp_adc_copy
        reset_copies #(.COPIES(1)) u_copy (
            .clk      (clk_dsp),
            .arst     (rst_adc[b]),
            .rst_next (rst_dsp_adc_next[b]),
            .rst      (rst_dsp_adc_align[b])
        );
    end
    reset_sync u_dsp_sram (.clk(clk_dsp), .arst(rst_sram),   .rst(rst_dsp_sram),   .rst_next(rst_dsp_sram_next));

    // The dsp ends of the comb crossings leave reset 8 dsp cycles after the
    // hold, which is after the comb release at 80 MHz too.
    reset_sync #(.STAGES(8)) u_dsp_comb (
        .clk      (clk_dsp),
        .arst     (comb_arst),
        .rst      (rst_dsp_comb),
        .rst_next (rst_dsp_comb_next)
    );

    // ------------------------------------------------------------------------
    // Per-unit copies
    // ------------------------------------------------------------------------
    reset_copies #(.COPIES(SRAM_COPIES)) u_sram_copies (
        .clk      (clk_sram),
        .arst     (domain_base[2]),
        .rst_next (domain_next[2]),
        .rst      (rst_sram_unit)
    );

    reset_copies #(.COPIES(COMB_COPIES)) u_comb_copies (
        .clk      (clk_comb),
        .arst     (comb_arst),
        .rst_next (rst_comb_next),
        .rst      (rst_comb_unit)
    );

    reset_copies #(.COPIES(DSP_SRAM_COPIES)) u_dsp_sram_copies (
        .clk      (clk_dsp),
        .arst     (rst_sram),
        .rst_next (rst_dsp_sram_next),
        .rst      (rst_dsp_sram_unit)
    );

    reset_copies #(.COPIES(DSP_COMB_COPIES)) u_dsp_comb_copies (
        .clk      (clk_dsp),
        .arst     (comb_arst),
        .rst_next (rst_dsp_comb_next),
        .rst      (rst_dsp_comb_unit)
    );

    // ------------------------------------------------------------------------
    // host
    // ------------------------------------------------------------------------
    // SCK runs only inside a transaction, so the dsp side lets the host go
    // once CS_N has been seen high for four cycles. CS_N may have fallen
    // inside that synchronizer delay, so the slave itself leaves reset only
    // through the asynchronous clear of host_blocked, which needs CS_N high.
    // A transaction that began before the dsp release is ignored whole.
    logic       cs_n_sync;
    logic [1:0] cs_n_high;
    logic       host_held;
    logic       host_blocked;
    logic       unblock;

    cdc_sync #(.RESET_VALUE(1'b0)) u_cs_n (
        .clk (clk_dsp),
        .rst (rst_dsp),
        .d   (qspi_cs_n),
        .q   (cs_n_sync)
    );

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            cs_n_high <= '0;
            host_held <= 1'b1;
        end else begin
            if (!cs_n_sync)          cs_n_high <= '0;
            else if (!(&cs_n_high))  cs_n_high <= cs_n_high + 1'b1;
            if (&cs_n_high && cs_n_sync) host_held <= 1'b0;
        end
    end

    // A runt on unblock needs CS_N to fall just as host_held falls. The flop
    // then has the 10 ns from CS_N low to the first SCK edge to settle, and
    // either value leaves that transaction whole, served or ignored.
    assign unblock = qspi_cs_n && !host_held;

    always_ff @(posedge clk_dsp or posedge unblock) begin
        if (unblock) host_blocked <= 1'b0;
        else         host_blocked <= host_blocked || host_held;
    end

    assign rst_host = host_held || host_blocked;

endmodule
