// ============================================================================
// qspi_timing_top.sv   QSPI slave on its pins, for timing
// ============================================================================

// The data registers of the slave are packed into the I/O cells of its pins,
// so it cannot be placed out of context. Its requests and answers cross to
// other clocks in the full design. Here they come from a shift register in
// a dsp clock, loaded from one pin, and go into another that shifts out to
// one pin, so they need no free pins and add no path in the qspi clock.
module qspi_timing_top (
    input  logic       clk_dsp,
    input  logic       arst_host,
    input  logic       scan_in,
    input  logic       scan_shift,
    output logic       scan_out,

    input  logic       qspi_sck,
    input  logic       qspi_cs_n,
    inout  wire  [3:0] qspi_io
);

    // ------------------------------------------------------------------------
    // Pins, as in javelina_top
    // ------------------------------------------------------------------------
    logic [3:0] qspi_io_in;
    logic [3:0] qspi_io_out;
    logic       qspi_io_oe;

    assign qspi_io    = qspi_io_oe ? qspi_io_out : 4'bzzzz;
    assign qspi_io_in = qspi_io;

    // ------------------------------------------------------------------------
    // Answer register
    // ------------------------------------------------------------------------
    logic        done_dsp;
    logic [31:0] answer_dsp;
    logic        error_dsp;
    logic        done_comb;
    logic [31:0] answer_comb;
    logic        error_comb;
    logic        done_sram;
    logic [31:0] answer_sram;
    logic        error_sram;

    localparam int INPUTS = 3 * 34;

    logic [INPUTS-1:0] inputs;

    always_ff @(posedge clk_dsp) inputs <= {inputs[INPUTS-2:0], scan_in};

    assign {done_dsp, answer_dsp, error_dsp, done_comb, answer_comb, error_comb,
            done_sram, answer_sram, error_sram} = inputs;

    // ------------------------------------------------------------------------
    // Slave
    // ------------------------------------------------------------------------
    logic        req_dsp;
    logic        req_comb;
    logic        req_sram;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;

    qspi_slave u_qspi (
        .arst_host   (arst_host),
        .qspi_sck    (qspi_sck),
        .qspi_cs_n   (qspi_cs_n),
        .qspi_io_in  (qspi_io_in),
        .qspi_io_out (qspi_io_out),
        .qspi_io_oe  (qspi_io_oe),
        .req_dsp     (req_dsp),
        .req_comb    (req_comb),
        .req_sram    (req_sram),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .done_dsp    (done_dsp),
        .answer_dsp  (answer_dsp),
        .error_dsp   (error_dsp),
        .done_comb   (done_comb),
        .answer_comb (answer_comb),
        .error_comb  (error_comb),
        .done_sram   (done_sram),
        .answer_sram (answer_sram),
        .error_sram  (error_sram)
    );

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------
    logic [51:0] outputs;

    always_ff @(posedge clk_dsp) begin
        if (scan_shift)
            outputs <= {outputs[50:0], 1'b0};
        else
            outputs <= {req_dsp, req_comb, req_sram, req_write, req_addr, req_wdata};
    end

    assign scan_out = outputs[51];

endmodule
