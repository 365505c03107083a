// ============================================================================
// sram_stub.sv   pipelined synchronous SRAM stub for the top level
// ============================================================================

`timescale 1ns/1ps

// A no-bus-latency pipelined SRAM: reads drive data two clocks after the
// address, writes take data two clocks after the address. Only the low
// ADDRESS_BITS of the address are stored, which holds the comb region and
// aliases the capture ring onto it.
module sram_stub #(
    parameter int ADDRESS_BITS = 17
) (
    input  logic        clk,
    input  logic [20:0] addr,
    inout  tri   [35:0] dq,
    input  logic        ce_n,
    input  logic        we_n,
    input  logic        oe_n,
    input  logic        adv_n
);

    logic [35:0] memory [1 << ADDRESS_BITS];

    logic [ADDRESS_BITS-1:0] address_pipe [2];
    logic [1:0]              read_pipe;
    logic [1:0]              write_pipe;
    logic [ADDRESS_BITS-1:0] burst_address;

    logic [35:0] read_data;
    logic        drive;

    initial begin
        for (int i = 0; i < (1 << ADDRESS_BITS); i++) memory[i] = '0;
        read_pipe  = '0;
        write_pipe = '0;
        drive      = 1'b0;
        read_data  = '0;
    end

    // Address and control pipeline
    always @(posedge clk) begin
        logic [ADDRESS_BITS-1:0] address;
        logic                    active;

        active  = (ce_n === 1'b0);
        address = (adv_n === 1'b1) ? burst_address + 1'b1 : addr[ADDRESS_BITS-1:0];
        if (active) burst_address <= address;

        if (write_pipe[1]) memory[address_pipe[1]] <= dq;

        address_pipe[1] <= address_pipe[0];
        address_pipe[0] <= address;
        read_pipe       <= {read_pipe[0],  active && (we_n === 1'b1)};
        write_pipe      <= {write_pipe[0], active && (we_n === 1'b0)};

        #0.5;
        drive     = read_pipe[1] && (oe_n !== 1'b1);
        read_data = memory[address_pipe[1]];
    end

    assign dq = drive ? read_data : 'z;

endmodule
