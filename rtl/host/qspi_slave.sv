// ============================================================================
// qspi_slave.sv   quad SPI host port, request toggles
// ============================================================================

/* verilator lint_off PROCASSINIT */
module qspi_slave (
    input  logic        arst_host,

    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    input  logic [3:0]  qspi_io_in,
    (* syn_useioff *)
    output logic [3:0]  qspi_io_out = '0,
    output logic        qspi_io_oe  = 1'b0,

    output logic        req_dsp,
    output logic        req_comb,
    output logic        req_sram,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,

    input  logic        done_dsp,
    input  logic [31:0] answer_dsp,
    input  logic        error_dsp,
    input  logic        done_comb,
    input  logic [31:0] answer_comb,
    input  logic        error_comb,
    input  logic        done_sram,
    input  logic [31:0] answer_sram,
    input  logic        error_sram
);

    localparam logic [7:0] WRITE = 8'h02;
    localparam logic [7:0] READ  = 8'h0B;

    // ========================================================================
    // Resets
    // ========================================================================
    // SCK runs only inside a transaction. The host reset is released by
    // reset_ctrl only while CS_N is high, so it is clear before the first
    // SCK edge of the next transaction. CS_N is used as a reset only, never
    // as a clock, to keep it off the global clock network.
    logic held_reset;
    logic transaction_reset;

    assign held_reset        = arst_host;
    assign transaction_reset = qspi_cs_n || held_reset;

    // ========================================================================
    // Transaction
    // ========================================================================
    // The transaction reset is high from power-up without an edge, so the
    // registers that it clears, and the output enable above, carry their
    // reset values as power-up values, as the GSR sets them.
    logic [5:0]  count     = '0;
    logic [27:0] shift_in  = '0;
    logic [7:0]  command   = '0;
    logic [15:0] address   = '0;
    logic [35:0] shift_out = '0;
    logic [7:0]  command_now;
    logic [15:0] address_now;
    logic [27:0] data_high;
    logic [39:0] answer_word;
    logic [3:0]  read_nibble;

    // Each nibble is taken by a register in the I/O cell, so the pin to
    // register delay does not depend on placement. Every decode below reads
    // a nibble one edge after its pin edge.
    (* syn_useioff *)
    logic [3:0]  pin_nibble = '0;

    always_ff @(posedge qspi_sck) pin_nibble <= qspi_io_in;

    assign command_now = {shift_in[3:0], pin_nibble};
    assign address_now = {shift_in[11:0], pin_nibble};
    assign data_high   = {shift_in[23:0], pin_nibble};

    always_ff @(posedge qspi_sck or posedge transaction_reset) begin
        if (transaction_reset) begin
            count    <= '0;
            shift_in <= '0;
            command  <= '0;
            address  <= '0;
        end else begin
            if (count != '1) count <= count + 1'b1;
            shift_in <= {shift_in[23:0], pin_nibble};
            if (count == 6'd2) command <= command_now;
            if (count == 6'd6) address <= address_now;
        end
    end

    // ========================================================================
    // Requests
    // ========================================================================
    logic        write_to_comb;
    logic        write_to_sram;
    logic        target_comb;
    logic        target_sram;
    logic        read_toggle_dsp;
    logic        read_toggle_comb;
    logic        read_toggle_sram;
    logic        write_toggle_dsp;
    logic        write_toggle_comb;
    logic        write_toggle_sram;
    logic        checked_dsp;
    logic        checked_comb;
    logic        checked_sram;
    logic        write_failed;
    logic        done_dsp_seen;
    logic        done_comb_seen;
    logic        done_sram_seen;
    logic        read_to_comb;
    logic        read_to_sram;
    logic        answered;
    logic        answer_error;
    logic [31:0] answer;
    logic [27:0] wdata_high;

    cdc_sync u_done_dsp_sync (
        .clk (qspi_sck),
        .rst (held_reset),
        .d   (done_dsp),
        .q   (done_dsp_seen)
    );

    cdc_sync u_done_comb_sync (
        .clk (qspi_sck),
        .rst (held_reset),
        .d   (done_comb),
        .q   (done_comb_seen)
    );

    cdc_sync u_done_sram_sync (
        .clk (qspi_sck),
        .rst (held_reset),
        .d   (done_sram),
        .q   (done_sram_seen)
    );

    // A transaction moves at most one toggle, on an SCK edge, so the
    // exclusive OR seen by the target never glitches.
    assign req_dsp  = read_toggle_dsp  ^ write_toggle_dsp;
    assign req_comb = read_toggle_comb ^ write_toggle_comb;
    assign req_sram = read_toggle_sram ^ write_toggle_sram;

    assign req_wdata = {wdata_high, pin_nibble};

    // 0400h to 04FFh belong to the sram domain
    assign target_comb  = req_addr[15:12] == 4'h1;
    assign target_sram  = req_addr[15:8] == 8'h04;
    assign read_to_comb = address_now[15:12] == 4'h1;
    assign read_to_sram = address_now[15:8] == 8'h04;
    assign write_to_comb = address[15:12] == 4'h1;
    assign write_to_sram = address[15:8] == 8'h04;

    always_comb begin
        if (target_comb) begin
            answered     = done_comb_seen == req_comb;
            answer_error = error_comb;
            answer       = answer_comb;
        end else if (target_sram) begin
            answered     = done_sram_seen == req_sram;
            answer_error = error_sram;
            answer       = answer_sram;
        end else begin
            answered     = done_dsp_seen == req_dsp;
            answer_error = error_dsp;
            answer       = answer_dsp;
        end
    end

    always_ff @(posedge qspi_sck or posedge held_reset) begin
        if (held_reset) begin
            write_toggle_dsp  <= 1'b0;
            write_toggle_comb <= 1'b0;
            write_toggle_sram <= 1'b0;
            req_write        <= 1'b0;
            req_addr         <= '0;
            wdata_high       <= '0;
            read_toggle_dsp  <= 1'b0;
            read_toggle_comb <= 1'b0;
            read_toggle_sram <= 1'b0;
            checked_dsp      <= 1'b0;
            checked_comb     <= 1'b0;
            checked_sram     <= 1'b0;
            write_failed     <= 1'b0;
        end else begin
            // outcome of the previous write
            if (count == 6'd3) begin
                if (checked_dsp != write_toggle_dsp) begin
                    checked_dsp <= write_toggle_dsp;
                    if (done_dsp_seen != req_dsp || error_dsp) write_failed <= 1'b1;
                end
                if (checked_comb != write_toggle_comb) begin
                    checked_comb <= write_toggle_comb;
                    if (done_comb_seen != req_comb || error_comb) write_failed <= 1'b1;
                end
                if (checked_sram != write_toggle_sram) begin
                    checked_sram <= write_toggle_sram;
                    if (done_sram_seen != req_sram || error_sram) write_failed <= 1'b1;
                end
            end

            if (count == 6'd6 && command == READ) begin
                req_write <= 1'b0;
                req_addr  <= address_now;
                if (read_to_comb)      read_toggle_comb <= ~read_toggle_comb;
                else if (read_to_sram) read_toggle_sram <= ~read_toggle_sram;
                else                   read_toggle_dsp  <= ~read_toggle_dsp;
            end

            // The write leaves on its last data edge, which is also the edge
            // at which the I/O register takes the last nibble. No further
            // edge comes before CS_N rises, so that register drives the low
            // nibble of the write data itself. It holds until the first edge
            // of the next transaction, at least 210 ns later, and the target
            // takes the data within 160 ns.
            if (count == 6'd13 && command == WRITE) begin
                req_write   <= 1'b1;
                req_addr    <= address;
                wdata_high  <= data_high;
                if (write_to_comb)      write_toggle_comb <= ~write_toggle_comb;
                else if (write_to_sram) write_toggle_sram <= ~write_toggle_sram;
                else                    write_toggle_dsp  <= ~write_toggle_dsp;
            end

            // sticky failure reported by this read
            if (count == 6'd21 && command == READ) write_failed <= 1'b0;
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================
    // Each nibble leaves on the rising edge before the one at which the host
    // samples it, because the clock tree and pad delays take more than half
    // an SCK period. The pin register sits in the I/O cell and takes the top
    // nibble of the answer at the edge that takes the answer. The host's
    // hold rests on the shortest SCK to pad delay.
    assign answer_word = {(answered && !answer_error) ? answer : 32'd0,
                          4'b1010, 1'b0, write_failed,
                          !(answered && !answer_error), answered && !answer_error};

    always_ff @(posedge qspi_sck or posedge transaction_reset) begin
        if (transaction_reset) begin
            shift_out <= '0;
        end else if (count == 6'd21 && command == READ) begin
            shift_out <= answer_word[35:0];
        end else if (count >= 6'd22) begin
            shift_out <= {shift_out[31:0], 4'b0000};
        end
    end

    // The I/O cell gives its input and output registers one clock enable
    // and one reset, and the input register must keep the last write nibble
    // after CS_N rises. The pin register therefore has neither. It takes
    // zeros at every edge ahead of the answer, so the pins carry 0h when the
    // enable turns on, as they did from the reset.
    always_comb begin
        if (count == 6'd21 && command == READ) read_nibble = answer_word[39:36];
        else if (count >= 6'd22)               read_nibble = shift_out[35:32];
        else                                   read_nibble = '0;
    end

    // read data pins
    always_ff @(posedge qspi_sck) qspi_io_out <= read_nibble;

    // The enable turns on half a cycle ahead of the first nibble, so that
    // nibble does not wait for the slower enable path, and turns off on the
    // falling edge after the last sampling edge.
    always_ff @(negedge qspi_sck or posedge transaction_reset) begin
        if (transaction_reset) qspi_io_oe <= 1'b0;
        else                   qspi_io_oe <= command == READ && count >= 6'd21 && count <= 6'd31;
    end

endmodule
/* verilator lint_on PROCASSINIT */
