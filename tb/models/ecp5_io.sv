// ============================================================================
// ecp5_io.sv   behavioural ECP5 I/O buffer models
// ============================================================================

`timescale 1ns/1ps

// Behavioural models: string parameters, initialised variables and
// blocking clock updates are intended here.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */

// ----------------------------------------------------------------------------
// TRELLIS_IO
// ----------------------------------------------------------------------------
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);

    generate
        if (DIR == "INPUT") begin : input_only
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_only
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule

// ----------------------------------------------------------------------------
// BB
// ----------------------------------------------------------------------------
module BB (
    input  I,
    input  T,
    output O,
    inout  B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule
