// ============================================================================
// engine_cordic.sv   vectoring CORDIC, two tones interleaved
// ============================================================================

module engine_cordic (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic [95:0]        a,
    input  logic [95:0]        b,
    output logic               done,
    output logic [39:0]        phase
);

    localparam int STEPS = 20;

    // round(2**20 * atan(2**-i) / (2 pi)), zero beyond the last step
    function automatic logic [17:0] alpha(input logic [4:0] step);
        case (step)
            5'd0:    return 18'd131072;
            5'd1:    return 18'd77376;
            5'd2:    return 18'd40884;
            5'd3:    return 18'd20753;
            5'd4:    return 18'd10417;
            5'd5:    return 18'd5213;
            5'd6:    return 18'd2607;
            5'd7:    return 18'd1304;
            5'd8:    return 18'd652;
            5'd9:    return 18'd326;
            5'd10:   return 18'd163;
            5'd11:   return 18'd81;
            5'd12:   return 18'd41;
            5'd13:   return 18'd20;
            5'd14:   return 18'd10;
            5'd15:   return 18'd5;
            5'd16:   return 18'd3;
            5'd17:   return 18'd1;
            5'd18:   return 18'd1;
            default: return 18'd0;
        endcase
    endfunction

    // The two tones circulate through a two-register loop. The shifts of a
    // tone are formed in the cycle before its add, so no cycle holds both.
    logic signed [34:0] x_shift_stage, y_shift_stage;
    logic signed [21:0] z_shift_stage;
    logic [4:0]         step_shift_stage;
    logic signed [34:0] x_add_stage, y_add_stage, x_shifted, y_shifted;
    logic signed [21:0] z_add_stage;
    logic [4:0]         step_add_stage;
    logic [17:0]        alpha_add_stage;
    logic [5:0]         count;
    logic               count_zero;
    logic               running;
    logic signed [19:0] result [2];

    function automatic logic signed [34:0] initial_x(input logic signed [47:0] value);
        logic signed [31:0] x0;
        x0 = 32'(value >>> 16);
        return x0 < 0 ? -35'(x0) : 35'(x0);
    endfunction

    function automatic logic signed [34:0] initial_y(input logic signed [47:0] value_a,
                                                     input logic signed [47:0] value_b);
        logic signed [31:0] x0, y0;
        x0 = 32'(value_a >>> 16);
        y0 = 32'(value_b >>> 16);
        return x0 < 0 ? -35'(y0) : 35'(y0);
    endfunction

    // The correlator's read-out is taken into local registers at start and
    // the loop is loaded a cycle later, so no carry chain follows the
    // read-out registers of the other unit.
    logic        load;
    logic [95:0] a_held, b_held;

    always_ff @(posedge clk) begin
        if (start) begin
            a_held <= a;
            b_held <= b;
        end
    end

    // Each unit keeps its own step and count registers. The two units run in
    // step, and without keep Yosys merges their control into one copy that
    // drives both shifters. The angle of the add stage is looked up when its
    // step is loaded, so alpha_add_stage always equals alpha(step_add_stage).
    // count_zero is loaded with count and always equals count == 0, so the
    // first-step select of the add stage comes from one register.
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            load             <= 1'b0;
            running          <= 1'b0;
            done             <= 1'b0;
            count            <= '0;
            count_zero       <= 1'b1;
            step_shift_stage <= '0;
            step_add_stage   <= '0;
            alpha_add_stage  <= alpha(5'd0);
        end else begin
            done <= 1'b0;
            load <= start;
            if (load) begin
                running          <= 1'b1;
                count            <= '0;
                count_zero       <= 1'b1;
                step_shift_stage <= '0;
                step_add_stage   <= '0;
                alpha_add_stage  <= alpha(5'd0);
            end else if (running) begin
                step_add_stage  <= step_shift_stage;
                alpha_add_stage <= alpha(step_shift_stage);
                if (count_zero) step_shift_stage <= '0;
                else            step_shift_stage <= step_add_stage + 1'b1;
                count      <= count + 1'b1;
                count_zero <= 6'(count + 1'b1) == '0;
                if (count == 6'(2 * STEPS + 1)) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            x_shift_stage <= '0;
            y_shift_stage <= '0;
            z_shift_stage <= '0;
            x_add_stage   <= '0;
            y_add_stage   <= '0;
            z_add_stage   <= '0;
            x_shifted     <= '0;
            y_shifted     <= '0;
            for (int k = 0; k < 2; k++) result[k] <= '0;
        end else if (load) begin
            // initial half turn of both tones
            x_shift_stage <= initial_x(a_held[47:0]);
            y_shift_stage <= initial_y(a_held[47:0], b_held[47:0]);
            z_shift_stage <= a_held[47] ? 22'sd524288 : 22'sd0;
            x_add_stage   <= initial_x(a_held[95:48]);
            y_add_stage   <= initial_y(a_held[95:48], b_held[95:48]);
            z_add_stage   <= a_held[95] ? 22'sd524288 : 22'sd0;
            x_shifted     <= '0;
            y_shifted     <= '0;
        end else if (running) begin
            // shift stage
            x_add_stage <= x_shift_stage;
            y_add_stage <= y_shift_stage;
            z_add_stage <= z_shift_stage;
            x_shifted   <= x_shift_stage >>> step_shift_stage;
            y_shifted   <= y_shift_stage >>> step_shift_stage;

            // add stage
            if (count_zero) begin
                // tone 1 waits one cycle so both tones enter the loop in step
                x_shift_stage <= x_add_stage;
                y_shift_stage <= y_add_stage;
                z_shift_stage <= z_add_stage;
            end else if (y_add_stage < 0) begin
                x_shift_stage <= x_add_stage - y_shifted;
                y_shift_stage <= y_add_stage + x_shifted;
                z_shift_stage <= z_add_stage - 22'(alpha_add_stage);
            end else begin
                x_shift_stage <= x_add_stage + y_shifted;
                y_shift_stage <= y_add_stage - x_shifted;
                z_shift_stage <= z_add_stage + 22'(alpha_add_stage);
            end

            if (count == 6'(2 * STEPS))     result[0] <= z_shift_stage[19:0];
            if (count == 6'(2 * STEPS + 1)) result[1] <= z_shift_stage[19:0];
        end
    end

    assign phase = {result[1], result[0]};

endmodule
