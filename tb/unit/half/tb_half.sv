// ============================================================================
// tb_half.sv   half-rate step pipeline against a 100 MHz step
// ============================================================================
`timescale 1ns/1ps

module tb_half;

    // +phase=0 or 1 selects which dsp edges clk_half shares, +slip=N moves
    // clk_half by one dsp period after N ns, and +delay sets the result
    // shift that the check expects.
    int phase;
    int slip;
    int slip_at;
    int delay;
    int cycles;
    realtime slipped = 0;
    realtime flagged = 0;

    logic clk_dsp = 1'b0;
    logic clk_half = 1'b0;
    logic rst_dsp = 1'b1;
    logic rst_half;

    initial begin
        if (!$value$plusargs("phase=%d", phase))   phase  = 0;
        if (!$value$plusargs("slip=%d", slip))     slip   = 0;
        slip_at = slip;
        if (!$value$plusargs("delay=%d", delay))   delay  = 6;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    end

    // ------------------------------------------------------------------------
    // Clocks of PLL R
    // ------------------------------------------------------------------------
    always #5 clk_dsp = ~clk_dsp;

    initial begin
        #(6 + 10 * phase);
        clk_half = 1'b1;
        forever begin
            #10 clk_half = ~clk_half;
            if (slip != 0 && $realtime > slip && clk_half) begin
                slip = 0;
                slipped = $realtime;
                #10;
            end
        end
    end

    // clk_half is modelled 1 ns after clk_dsp, inside the hold margin
    initial begin
        repeat (5) @(posedge clk_dsp);
        rst_dsp <= 1'b0;
    end

    reset_sync u_half_reset (
        .clk      (clk_half),
        .arst     (rst_dsp),
        .rst      (rst_half),
        .rst_next ()
    );

    // ------------------------------------------------------------------------
    // Step of one dsp cycle
    // ------------------------------------------------------------------------
    // An order-sensitive state, cleared by a reset bit of the input, stands
    // for the distributor's records. The result is formed from the state
    // before the step, as the distributor's registered outputs are.
    typedef struct packed {
        logic       clear;
        logic [7:0] value;
    } step_in_t;

    function automatic logic [15:0] next_state(input logic [15:0] state, input step_in_t in);
        return in.clear ? 16'd0 : state * 16'd5 + 16'(in.value);
    endfunction

    function automatic logic [15:0] result_of(input logic [15:0] state, input step_in_t in);
        return state ^ {in.value, in.value};
    endfunction

    step_in_t x;

    always @(posedge clk_dsp) begin
        x.clear <= ($urandom % 64) == 0;
        x.value <= 8'($urandom);
    end

    // 100 MHz reference
    logic [15:0] ref_state;
    logic [15:0] ref_result;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            ref_state  <= '0;
            ref_result <= '0;
        end else begin
            ref_state  <= next_state(ref_state, x);
            ref_result <= result_of(ref_state, x);
        end
    end

    // ------------------------------------------------------------------------
    // Half-rate pipeline
    // ------------------------------------------------------------------------
    logic        phase_taken, even_cycle, phase_error;
    step_in_t    first, second;
    logic [15:0] half_state, middle;
    logic [15:0] result_first, result_second, out_result;

    half_phase u_phase (
        .clk_dsp     (clk_dsp),
        .rst_dsp     (rst_dsp),
        .clk_half    (clk_half),
        .rst_half    (rst_half),
        .phase_taken (phase_taken),
        .even_cycle  (even_cycle),
        .phase_error (phase_error)
    );

    logic pipe_even;

`ifdef PLANT_PARITY
    assign pipe_even = !even_cycle;
`else
    assign pipe_even = even_cycle;
`endif

    half_rate_pipe #(.IN_WIDTH(9), .OUT_WIDTH(16)) u_pipe (
        .clk_dsp       (clk_dsp),
        .rst_dsp       (rst_dsp),
        .even_cycle    (pipe_even),
        .in_data       (x),
        .out_data      (out_result),
        .out_next      (),
        .clk_half      (clk_half),
        .rst_half      (rst_half),
        .step_first    (first),
        .step_second   (second),
        .result_first  (result_first),
        .result_second (result_second)
    );

`ifdef PLANT_ORDER
    assign middle        = next_state(half_state, second);
    assign result_first  = result_of(half_state, second);
    assign result_second = result_of(middle, first);
`else
    assign middle        = next_state(half_state, first);
    assign result_first  = result_of(half_state, first);
    assign result_second = result_of(middle, second);
`endif

    always_ff @(posedge clk_half or posedge rst_half) begin
        if (rst_half) half_state <= '0;
`ifdef PLANT_ORDER
        else          half_state <= next_state(middle, first);
`else
        else          half_state <= next_state(middle, second);
`endif
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // The comparison starts at the first reset bit after the phase is
    // taken, which clears both states, and waits for it to leave the
    // pipeline.
    logic [15:0] ref_history [64];
    int          count;
    int          compared;
    int          mismatches;
    int          start;
    int          even_loads;

    initial begin
        count      = 0;
        compared   = 0;
        mismatches = 0;
        start      = -1;
        even_loads = 0;
    end

    always @(posedge clk_dsp) begin
        if (!rst_dsp) begin
            count <= count + 1;
            ref_history[count % 64] <= ref_result;
            if (start < 0 && phase_taken && x.clear) start <= count + 1;
            if (start >= 0 && count >= start + delay + 4 && !phase_error) begin
                compared <= compared + 1;
                if (out_result !== ref_history[(count - delay) % 64]) begin
                    if (mismatches < 5)
                        $display("mismatch at cycle %0d: %h, expected %h", count, out_result,
                                 ref_history[(count - delay) % 64]);
                    mismatches <= mismatches + 1;
                end
            end
        end
    end

    // The pair register may change only at edges that clk_half does not
    // share. clk_half rises 1 ns after the shared edge, so a load there shows
    // as a change since the falling edge before.
    logic [17:0] pair_mid;

    always @(negedge clk_dsp) pair_mid = {u_pipe.pair_first, u_pipe.pair_second};

    always @(posedge clk_half) begin
        if (phase_taken && !phase_error && {u_pipe.pair_first, u_pipe.pair_second} !== pair_mid)
            even_loads++;
    end

    always @(posedge phase_error) flagged = $realtime;

    initial begin
        wait (!rst_dsp);
        repeat (cycles) @(posedge clk_dsp);
        $display("phase %0d slip %0d delay %0d: %0d compared, %0d mismatches, phase taken %0b (value %0b), phase error %0b, %0d pair loads at shared edges",
                 phase, slip_at, delay, compared, mismatches, phase_taken, u_phase.phase_value, phase_error,
                 even_loads);
        if (slip_at != 0) begin
            // a slip must be flagged within 10 dsp cycles
            $display("slip at %0.1f ns, flagged at %0.1f ns", slipped, flagged);
            if (phase_error && flagged > slipped && flagged - slipped <= 100.0) $display("PASS tb_half");
            else                                                                 $display("FAIL tb_half");
        end else if (phase_taken && !phase_error && compared > cycles / 2 && mismatches == 0 && even_loads == 0) begin
            $display("PASS tb_half");
        end else begin
            $display("FAIL tb_half");
        end
        $finish;
    end

endmodule
