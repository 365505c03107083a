// ============================================================================
// primitives.sv   behavioral DELAYF and IDDRX1F for unit tests
// ============================================================================

`timescale 1ns / 1fs

module DELAYF #(
    parameter string DEL_MODE  = "USER_DEFINED",
    parameter int    DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

    // 25 ps per step, DIRECTION low counts up
    int steps = DEL_VALUE;

    always @(posedge MOVE or negedge LOADN) begin
        if (!LOADN)                         steps = DEL_VALUE;
        else if (DIRECTION && steps > 0)    steps = steps - 1;
        else if (!DIRECTION && steps < 127) steps = steps + 1;
    end

    always @(A) Z <= #(steps * 0.025) A;

    assign CFLAG = steps == 0 || steps == 127;

endmodule

module IDDRX1F #(
    parameter string GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);

    logic rise;
    logic fall;

    always @(posedge SCLK) begin
        Q0   <= rise;
        Q1   <= fall;
        rise <= D;
    end

    always @(negedge SCLK) fall <= D;

endmodule
