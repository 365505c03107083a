// ============================================================================
// ecp5_delay.sv   behavioural ECP5 input and output delay models
// ============================================================================

`timescale 1ns/1ps

// Behavioural models: string parameters, initialised variables and
// blocking clock updates are intended here.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */

// ----------------------------------------------------------------------------
// DELAYF
// ----------------------------------------------------------------------------
// Transport delay of 25 ps per step, 0 to 127 steps. LOADN low reloads
// DEL_VALUE. Each rising MOVE steps once, up with DIRECTION low and down
// with DIRECTION high. CFLAG is high while the setting is at a limit.
module DELAYF #(
    parameter         DEL_MODE  = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    localparam realtime STEP = 0.025;

    integer  setting = DEL_VALUE;
    logic    z;

    always @(negedge LOADN) setting = DEL_VALUE;

    always @(posedge MOVE) begin
        if (LOADN !== 1'b0) begin
            if (DIRECTION === 1'b0 && setting < 127) setting = setting + 1;
            if (DIRECTION === 1'b1 && setting > 0)   setting = setting - 1;
        end
    end

    // The input is taken once at time 0 as well, because a pad that keeps
    // its start value gives no event.
    always begin
        z <= #(STEP * setting) A;
        @(A);
    end

    assign Z     = z;
    assign CFLAG = (setting == 0 || setting == 127);

endmodule

// ----------------------------------------------------------------------------
// DELAYG
// ----------------------------------------------------------------------------
// Only USER_DEFINED is modelled. The centred and aligned modes depend on the
// DDR clocking of the hardware, so they are refused rather than guessed.
module DELAYG #(
    parameter         DEL_MODE  = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  A,
    output Z
);

    localparam realtime STEP = 0.025;

    logic z;

    initial begin
        if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYG model: DEL_MODE %s is not modelled", DEL_MODE);
    end

    // Taken at time 0 as in DELAYF
    always begin
        z <= #(STEP * DEL_VALUE) A;
        @(A);
    end

    assign Z = z;

endmodule
