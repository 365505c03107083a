// ============================================================================
// ecp5_ddr.sv   behavioural ECP5 DDR input and output registers
// ============================================================================

`timescale 1ns/1ps

// Behavioural models: string parameters, initialised variables and
// blocking clock updates are intended here.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */

// ----------------------------------------------------------------------------
// IDDRX1F
// ----------------------------------------------------------------------------
// Q0 holds the bit taken on a rising edge of SCLK and Q1 the bit taken on
// the falling edge that follows. Both change on the next rising edge.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);

    logic rise_bit, fall_bit;
    logic q0, q1;

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) begin
            rise_bit <= 1'b0;
            q0       <= 1'b0;
            q1       <= 1'b0;
        end else begin
            rise_bit <= D;
            q0       <= rise_bit;
            q1       <= fall_bit;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST === 1'b1) fall_bit <= 1'b0;
        else              fall_bit <= D;
    end

    assign Q0 = q0;
    assign Q1 = q1;

endmodule

// ----------------------------------------------------------------------------
// ODDRX1F
// ----------------------------------------------------------------------------
// D0 and D1 are taken on the rising edge of SCLK. D0 goes out while SCLK is
// high and D1 while it is low.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

    logic first, second, q;

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    always @(SCLK or first or second) q = SCLK ? first : second;

    assign Q = q;

endmodule

// ----------------------------------------------------------------------------
// ODDRX2F
// ----------------------------------------------------------------------------
// D0..D3 are taken on the rising edge of SCLK (ECLK / 2) and handed to the
// ECLK shift register on the falling ECLK edge in the first half of the SCLK
// cycle. They leave D0 first on the next four ECLK edges, so D0 reaches the
// pin one ECLK period after the SCLK edge that took it. The handover is
// decided from the level of SCLK at a falling ECLK edge, to avoid a race
// between the two clocks in a zero-delay simulation.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output Q
);

    logic [3:0] taken;
    logic [3:0] shift;
    logic [1:0] position;
    logic       q;

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) taken <= 4'b0;
        else              taken <= {D3, D2, D1, D0};
    end

    // Falling ECLK edge with SCLK high sends D3 and loads the next word
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST === 1'b1) begin
            shift    <= 4'b0;
            position <= 2'd0;
            q        <= 1'b0;
        end else if (ECLK === 1'b0 && SCLK === 1'b1) begin
            q        <= shift[3];
            shift    <= taken;
            position <= 2'd0;
        end else begin
            q        <= shift[position];
            position <= position + 2'd1;
        end
    end

    assign Q = q;

endmodule
