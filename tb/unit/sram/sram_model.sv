// ============================================================================
// sram_model.sv   2M x 36 pipelined SRAM with board and pad delays
// ============================================================================

`timescale 1ns/1ps

// The I/O models switch their pins on the clock edge, so every FPGA output
// reaches the SRAM 6.0 ns later (5.0 ns clock to pad, 1.0 ns board). Read
// data is invalid from 2.0 ns after an SRAM clock edge and valid from 4.1 ns
// at the FPGA pins.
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

    // transport delays, since the clock pulses are shorter than the delay
    logic        clk_at;
    logic [20:0] addr_at;
    logic [35:0] dq_at;
    logic        ce_n_at;
    logic        we_n_at;
    logic        oe_n_at;
    logic        adv_n_at;
    logic        fpga_drive_pin;

    always @(sram_clk)   clk_at         <= #PAD sram_clk;
    always @(sram_addr)  addr_at        <= #PAD sram_addr;
    always @(sram_ce_n)  ce_n_at        <= #PAD sram_ce_n;
    always @(sram_we_n)  we_n_at        <= #PAD sram_we_n;
    always @(sram_oe_n)  oe_n_at        <= #PAD sram_oe_n;
    always @(sram_adv_n) adv_n_at       <= #PAD sram_adv_n;
    always @(sram_dq)    dq_at          <= #PAD sram_dq;
    always @(fpga_drive) fpga_drive_pin <= #FPGA_TO fpga_drive;

    logic [20:0] address_pipe [2];
    logic [1:0]  read_pipe;
    logic [1:0]  write_pipe;
    logic        driving;
    logic [35:0] drive_value;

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

    task automatic report(input string text);
        errors++;
        if (errors <= 10) $display("FAIL sram model %0t: %s", $time, text);
    endtask

    always @(posedge clk_at) begin
        logic        active;
        logic        read_now;
        logic [20:0] read_address;

        if (check_enable && (^{ce_n_at, we_n_at, adv_n_at, addr_at} === 1'bx))
            report("unknown address or control at the clock edge");
        active = ce_n_at === 1'b0;
        if (check_enable && active && adv_n_at !== 1'b0) report("burst advance used");

        if (write_pipe[1]) begin
            if (^dq_at === 1'bx) report($sformatf("unknown write data at %06h", address_pipe[1]));
            memory[address_pipe[1]] = dq_at;
            writes++;
        end

        read_now     = read_pipe[1];
        read_address = address_pipe[1];
        if (read_now) reads++;

        address_pipe[1] <= address_pipe[0];
        address_pipe[0] <= addr_at;
        read_pipe       <= {read_pipe[0],  active && we_n_at === 1'b1};
        write_pipe      <= {write_pipe[0], active && we_n_at === 1'b0};

        fork
            begin
                #INVALID;
                if (driving) drive_value = 'x;
                #(OFF - INVALID);
                if (!read_now || oe_n_at !== 1'b0) driving = 1'b0;
                #(VALID - OFF);
                if (read_now && oe_n_at === 1'b0) begin
                    driving     = 1'b1;
                    drive_value = memory[read_address];
                end
            end
        join_none
    end

    always @(driving or fpga_drive_pin) begin
        if (check_enable && driving && fpga_drive_pin) report("bus contention");
    end

endmodule
