// ============================================================================
// sweep_primitives.sv   DELAYF and IDDRX1F with step corner and aperture
// ============================================================================

`timescale 1ns / 1fs

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

// ----------------------------------------------------------------------------
// Board and die figures
// ----------------------------------------------------------------------------
// The testbench sets these before each board set-up. Every DELAYF of the die
// shares one step, and every IDDRX1F one aperture.
package sweep_board;

    real             step      = 0.025;
    real             step_zero = 0.2;
    real             setup     = 0.353;
    real             hold      = 0.215;
    longint unsigned state     = 64'h9E37_79B9_7F4A_7C15;
    int              random_samples = 0;

    function automatic void seed(input longint unsigned value);
        state = value ^ 64'h9E37_79B9_7F4A_7C15;
        if (state == 0) state = 1;
    endfunction

    // xorshift64, so that a run repeats exactly for one seed
    function automatic longint unsigned draw();
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state;
    endfunction

    function automatic logic coin();
        random_samples++;
        return draw() >> 63;
    endfunction

    function automatic real uniform();
        return real'(draw() >> 11) / 9007199254740992.0;
    endfunction

endpackage

// ----------------------------------------------------------------------------
// DELAYF
// ----------------------------------------------------------------------------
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

    integer setting = DEL_VALUE;
    logic   z;

    always @(negedge LOADN) setting = DEL_VALUE;

    always @(posedge MOVE) begin
        if (LOADN !== 1'b0) begin
            if (DIRECTION === 1'b0 && setting < 127) setting = setting + 1;
            if (DIRECTION === 1'b1 && setting > 0)   setting = setting - 1;
        end
    end

    always begin
        z <= #(sweep_board::step_zero + sweep_board::step * setting) A;
        @(A);
    end

    assign Z     = z;
    assign CFLAG = setting == 0 || setting == 127;

endmodule

// ----------------------------------------------------------------------------
// IDDRX1F
// ----------------------------------------------------------------------------
// A change of D less than setup before an edge, or less than hold after it,
// gives a random bit for that edge. A hold violation replaces the bit already
// taken, which is safe because the bit reaches Q0 or Q1 only at the next
// rising edge.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);

    logic    rise_bit = 1'b0;
    logic    fall_bit = 1'b0;
    logic    q0 = 1'b0;
    logic    q1 = 1'b0;
    realtime changed   = -1.0e6;
    realtime rise_time = -1.0e6;
    realtime fall_time = -1.0e6;

    always @(D) begin
        changed = $realtime;
        if ($realtime - rise_time < sweep_board::hold) rise_bit = sweep_board::coin();
        if ($realtime - fall_time < sweep_board::hold) fall_bit = sweep_board::coin();
    end

    always @(posedge SCLK) begin
        q0 <= rise_bit;
        q1 <= fall_bit;
        rise_bit  = $realtime - changed < sweep_board::setup ? sweep_board::coin() : D;
        rise_time = $realtime;
    end

    always @(negedge SCLK) begin
        fall_bit  = $realtime - changed < sweep_board::setup ? sweep_board::coin() : D;
        fall_time = $realtime;
    end

    assign Q0 = q0;
    assign Q1 = q1;

endmodule
