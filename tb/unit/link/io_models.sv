// ============================================================================
// io_models.sv   minimal ECP5 gearing models for the link test
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// ECLKSYNCB
// ----------------------------------------------------------------------------
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    reg stop_low = 1'b1;

    always @(negedge ECLKI) stop_low <= STOP;

    assign ECLKO = ECLKI & ~stop_low;
endmodule

// ----------------------------------------------------------------------------
// CLKDIVF
// ----------------------------------------------------------------------------
// The output starts on the first ECLK edge after RST falls, or one edge later
// if slip is set at that moment, so the testbench can put either start phase
// on top of the release timing of link_tx.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);
    reg slip = 1'b0;
    reg hold = 1'b0;
    reg divided = 1'b0;

    always @(negedge RST) hold = slip;

    always @(posedge CLKI or posedge RST) begin
        if (RST)       divided <= 1'b0;
        else if (hold) hold    <= 1'b0;
        else           divided <= ~divided;
    end

    assign #0.2 CDIVX = divided;
endmodule

// ----------------------------------------------------------------------------
// ODDRX2F
// ----------------------------------------------------------------------------
// D0 leaves first, 5 ns after the SCLK edge that captured it (one ECLK
// period, the model's own figure), then one bit per ECLK edge.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output reg  Q
);
    initial Q = 1'b0;

    always @(posedge SCLK) begin
        if (RST) begin
            Q <= #4.8 1'b0;
        end else begin
            Q <= #4.8 D0;
            Q <= #7.3 D1;
            Q <= #9.8 D2;
            Q <= #12.3 D3;
        end
    end
endmodule

// ----------------------------------------------------------------------------
// DELAYG
// ----------------------------------------------------------------------------
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z
);
    initial Z = 1'b0;

    // 25 ps per step, the nominal figure
    always @(A) Z <= #(DEL_VALUE * 0.025) A;
endmodule
