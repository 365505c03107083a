// ============================================================================
// sram_model.sv   2M x 36 pipelined SRAM with board and pad delays
// ============================================================================

`timescale 1ns/1ps

// Every FPGA output, the forwarded clock included, reaches the SRAM 6.0 ns
// after the edge that switches it (5.0 ns clock to pad, 1.0 ns board). The
// SRAM therefore sees at its clock edge what the pins held at the edge of
// sram_clk, so the pins are taken there and only the read data is delayed.
// Read data is invalid from 2.0 ns after an SRAM clock edge and valid from
// 4.1 ns at the FPGA pins.
module sram_model (
    input  logic        sram_clk,
    input  logic [20:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    input  logic        sram_ce_n,
    input  logic        sram_we_n,
    input  logic        sram_oe_n,
    input  logic        sram_adv_n,
    input  logic        fpga_drive,
    input  logic        check_enable,
    output int          errors,
    output longint      reads,
    output longint      writes
);

    localparam realtime PAD     = 6.0;
    localparam realtime INVALID = 2.0;
    localparam realtime VALID   = 4.1;
    localparam realtime OFF     = 4.0;
    localparam realtime FPGA_TO = 5.0;

    bit   [35:0] memory [0:2097151];

    logic [20:0] address_pipe [2];
    logic [1:0]  read_pipe;
    logic [1:0]  write_pipe;
    logic        driving;
    logic [35:0] drive_value;
    wire         fpga_drive_pin;

    initial begin
        errors      = 0;
        reads       = 0;
        writes      = 0;
        read_pipe   = '0;
        write_pipe  = '0;
        driving     = 1'b0;
        drive_value = 'x;
    end

    assign sram_dq = driving ? drive_value : 'z;
    assign #FPGA_TO fpga_drive_pin = fpga_drive;

    task automatic report(input string text);
        errors++;
        if (errors <= 10) $display("FAIL sram model %0t: %s", $time, text);
    endtask

    // Read data at the pins for the SRAM edge PAD after the sram_clk edge.
    // The output enable is taken when it reaches the SRAM.
    task automatic drive_read(input logic read_now, input logic [20:0] read_address);
        logic oe_n_off;
        logic oe_n_valid;

        #OFF;
        oe_n_off = sram_oe_n;
        #(VALID - OFF);
        oe_n_valid = sram_oe_n;

        #(PAD + INVALID - VALID);
        if (driving) drive_value = 'x;
        #(OFF - INVALID);
        if (!read_now || oe_n_off !== 1'b0) driving = 1'b0;
        #(VALID - OFF);
        if (read_now && oe_n_valid === 1'b0) begin
            driving     = 1'b1;
            drive_value = memory[read_address];
        end
    endtask

    // SRAM clock edge
    // Blocking updates only, because Verilator drops the nonblocking updates
    // of a process that forks delayed work when another delayed process
    // resumes in the same time step. The pins are not copied through delayed
    // assignments either, as Verilator takes the right-hand side late.
    always @(posedge sram_clk) begin
        logic        active;
        logic        read_now;
        logic [20:0] read_address;

        if (check_enable && (^{sram_ce_n, sram_we_n, sram_adv_n, sram_addr} === 1'bx))
            report("unknown address or control at the clock edge");
        active = sram_ce_n === 1'b0;
        if (check_enable && active && sram_adv_n !== 1'b0) report("burst advance used");

        if (write_pipe[1]) begin
            if (^sram_dq === 1'bx) report($sformatf("unknown write data at %06h", address_pipe[1]));
            memory[address_pipe[1]] = sram_dq;
            writes++;
        end

        read_now     = read_pipe[1];
        read_address = address_pipe[1];
        if (read_now) reads++;

        address_pipe[1] = address_pipe[0];
        address_pipe[0] = sram_addr;
        read_pipe       = {read_pipe[0],  active && sram_we_n === 1'b1};
        write_pipe      = {write_pipe[0], active && sram_we_n === 1'b0};

        fork
            drive_read(read_now, read_address);
        join_none
    end

    always @(driving or fpga_drive_pin) begin
        if (check_enable && driving && fpga_drive_pin) report("bus contention");
    end

endmodule
