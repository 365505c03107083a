// ============================================================================
// ddr_input.sv   LVDS input with stepped delay and DDR capture
// ============================================================================

module ddr_input (
    input  logic       clk_dsp,
    input  logic       rst_dsp,
    input  logic [6:0] delay_steps,

    input  logic       pad,
    input  logic       clk_capture,
    output logic       q_rise,
    output logic       q_fall
);

    logic       delayed;
    logic       move;
    logic       direction;
    logic [1:0] phase;
    logic [6:0] current;
    logic       load_n;

    // ------------------------------------------------------------------------
    // Delay line and capture
    // ------------------------------------------------------------------------
    // LOADN comes from a kept register of each pin, so the shared reset net
    // never has to reach the I/O cell directly. It rises a cycle after the
    // reset ends, which is still a cycle before the first MOVE.
    (* keep *)
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) load_n <= 1'b0;
        else         load_n <= 1'b1;
    end

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) u_delay (
        .A         (pad),
        .LOADN     (load_n),
        .MOVE      (move),
        .DIRECTION (direction),
        .Z         (delayed),
        .CFLAG     ()
    );

    IDDRX1F u_iddr (
        .D    (delayed),
        .SCLK (clk_capture),
        .RST  (1'b0),
        .Q0   (q_rise),
        .Q1   (q_fall)
    );

    // ------------------------------------------------------------------------
    // Step toward the requested delay
    // ------------------------------------------------------------------------
    // DELAYF moves one step per MOVE pulse. DIRECTION is set a cycle ahead of
    // the pulse and MOVE is held for two cycles, because the control inputs
    // have no clock of their own.
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            phase     <= '0;
            move      <= 1'b0;
            direction <= 1'b0;
            current   <= '0;
        end else begin
            case (phase)
                2'd0: if (current != delay_steps) begin
                    direction <= delay_steps < current;
                    phase     <= 2'd1;
                end
                2'd1: begin
                    move  <= 1'b1;
                    phase <= 2'd2;
                end
                2'd2: phase <= 2'd3;
                2'd3: begin
                    move    <= 1'b0;
                    current <= direction ? current - 1'b1 : current + 1'b1;
                    phase   <= 2'd0;
                end
            endcase
        end
    end

endmodule
