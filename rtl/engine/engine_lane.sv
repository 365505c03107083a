// ============================================================================
// engine_lane.sv   residual, fit, loop filter and taps of one lane
// ============================================================================

module engine_lane #(
    parameter SINE_FILE = "rtl/gen/sine_table.mem",
    parameter TAP_FILE  = "rtl/gen/tap_table.mem"
) (
    input  logic               clk,
    input  logic               rst,

    // register snapshot of the window
    input  logic [3:0]         period,
    input  logic [55:0]        tone_offset,
    input  logic [23:0]        target_delay,
    input  logic [71:0]        fit_weight,
    input  logic [71:0]        center_weight,
    input  logic [2:0]         gain_shift,
    input  logic               phase_loop,

    input  logic               prepare,
    input  logic               start,
    output logic               busy,
    input  logic [79:0]        tone_phase,
    input  logic [4:0]         bin,
    input  logic [18:0]        delta,
    input  logic [19:0]        psi,

    output logic               done,
    output logic [18:0]        new_delta,
    output logic [19:0]        new_psi,
    output logic [71:0]        taps_i,
    output logic [71:0]        taps_q,

    output logic [79:0]        reference,
    output logic [79:0]        residual,
    output logic [87:0]        unwrapped,
    output logic signed [22:0] delay_error,
    output logic signed [19:0] phase_error
);

    // ========================================================================
    // Multiplier pair
    // ========================================================================
    // Operands are registered once in fabric before the multiplier's own
    // input register, so products land three cycles after their issue.
    logic signed [17:0] operand_a [2], operand_b [2];
    logic signed [17:0] operand_a_q [2], operand_b_q [2];
    logic signed [35:0] product [2];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            operand_a_q[k] <= operand_a[k];
            operand_b_q[k] <= operand_b[k];
        end
    end

    mult18 u_mult0 (.clk(clk), .a(operand_a_q[0]), .b(operand_b_q[0]), .p(product[0]));
    mult18 u_mult1 (.clk(clk), .a(operand_a_q[1]), .b(operand_b_q[1]), .p(product[1]));

    typedef enum logic [2:0] {USE_NONE, USE_OFFSET, USE_GRID, USE_FIT_LOW, USE_FIT_HIGH, USE_ROT_COS,
                              USE_ROT_SIN} use_t;

    use_t       issue_use, use_d1, use_d2, use_d3;
    logic [1:0] issue_index, index_d1, index_d2, index_d3;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            use_d1 <= USE_NONE;
            use_d2 <= USE_NONE;
            use_d3 <= USE_NONE;
        end else begin
            use_d1 <= issue_use;
            use_d2 <= use_d1;
            use_d3 <= use_d2;
        end
    end

    always_ff @(posedge clk) begin
        index_d1 <= issue_index;
        index_d2 <= index_d1;
        index_d3 <= index_d2;
    end

    // own copies of the index for the two rotation accumulators
    (* keep *) logic [1:0] rot_index_i;
    (* keep *) logic [1:0] rot_index_q;

    (* keep *)
    always_ff @(posedge clk) begin
        rot_index_i <= index_d2;
        rot_index_q <= index_d2;
    end

    // ========================================================================
    // Tables
    // ========================================================================
    (* ram_style = "block" *) logic [35:0] tap_rom [1024];
    initial $readmemh(TAP_FILE, tap_rom);

    logic [12:0]        rotation_index;
    logic signed [17:0] table_sin, table_cos;
    logic [9:0]         tap_address_even, tap_address_odd;
    logic [35:0]        tap_word_even, tap_word_odd;
    logic [5:0]         step;

    sine_lookup #(.SINE_FILE(SINE_FILE)) u_sine (
        .clk    (clk),
        .phase  (rotation_index),
        .sine   (table_sin),
        .cosine (table_cos)
    );

    assign tap_address_even = {new_delta[15:8], step == 6'd27, 1'b0};
    assign tap_address_odd  = {new_delta[15:8], step == 6'd27, 1'b1};

    always_ff @(posedge clk) begin
        tap_word_even <= tap_rom[tap_address_even];
        tap_word_odd  <= tap_rom[tap_address_odd];
    end

    // ========================================================================
    // Operands
    // ========================================================================
    logic               preparing, running;
    logic [2:0]         prepare_step;
    logic               issue_grid, issue_fit, issue_rotation;
    logic [1:0]         issue_pair;
    logic signed [21:0] q [4];
    logic signed [17:0] g_i [4], g_q [4];
    logic signed [17:0] c_value, s_value;
    logic [11:0]        delay_low, delay_high;

    assign delay_low  = target_delay[11:0];
    assign delay_high = target_delay[23:12];

    function automatic logic signed [17:0] low_part(input logic signed [21:0] value);
        return 18'({1'b0, value[10:0]});
    endfunction

    function automatic logic signed [17:0] high_part(input logic signed [21:0] value);
        return 18'(signed'(value[21:11]));
    endfunction

    always_comb begin
        issue_use      = USE_NONE;
        issue_index    = '0;
        operand_a[0]   = '0;
        operand_b[0]   = '0;
        operand_a[1]   = '0;
        operand_b[1]   = '0;
        if (preparing && prepare_step < 3'd4) begin
            issue_use    = USE_OFFSET;
            issue_index  = prepare_step[1:0];
            operand_a[0] = 18'(signed'(tone_offset[14*prepare_step[1:0] +: 14]));
            operand_b[0] = 18'({1'b0, delay_low});
            operand_a[1] = 18'(signed'(tone_offset[14*prepare_step[1:0] +: 14]));
            operand_b[1] = 18'({1'b0, delay_high});
        end else if (running) begin
            if (issue_grid) begin
                issue_use    = USE_GRID;
                operand_a[0] = 18'({bin, 1'b1});
                operand_b[0] = 18'({1'b0, delay_low});
                operand_a[1] = 18'({bin, 1'b1});
                operand_b[1] = 18'({1'b0, delay_high});
            end else if (issue_fit) begin
                issue_use    = USE_FIT_LOW;
                if (step[0]) issue_use = USE_FIT_HIGH;
                issue_index  = issue_pair;
                operand_a[0] = fit_weight[18*issue_index +: 18];
                operand_a[1] = center_weight[18*issue_index +: 18];
                operand_b[0] = step[0] ? high_part(q[issue_index]) : low_part(q[issue_index]);
                operand_b[1] = operand_b[0];
            end else if (issue_rotation) begin
                issue_use    = USE_ROT_SIN;
                if (step[0]) issue_use = USE_ROT_COS;
                issue_index  = issue_pair;
                operand_a[0] = step[0] ? g_i[issue_index] : g_q[issue_index];
                operand_b[0] = step[0] ? c_value : s_value;
                operand_a[1] = step[0] ? g_q[issue_index] : g_i[issue_index];
                operand_b[1] = step[0] ? c_value : s_value;
            end
        end
    end

    // ========================================================================
    // Products
    // ========================================================================
    logic [28:0]        offset_delay [4];
    logic [28:0]        grid_delay;
    logic signed [41:0] fit_sum, center_sum;
    logic signed [36:0] rot_i [4], rot_q [4];

    always_ff @(posedge clk) begin
        case (use_d3)
            USE_OFFSET: offset_delay[index_d3] <= 29'(product[0]) + 29'(product[1] <<< 12);
            USE_GRID:   grid_delay <= 29'(product[0]) + 29'(product[1] <<< 12);
            USE_FIT_LOW: begin
                fit_sum    <= fit_sum + 42'(product[0]);
                center_sum <= center_sum + 42'(product[1]);
            end
            USE_FIT_HIGH: begin
                fit_sum    <= fit_sum + (42'(product[0]) <<< 11);
                center_sum <= center_sum + (42'(product[1]) <<< 11);
            end
            // the rounding constant of rnd(., 17) enters with the first product
            USE_ROT_COS: begin
                rot_i[rot_index_i] <= 37'(product[0]) + 37'sd65536;
                rot_q[rot_index_q] <= 37'(product[1]) + 37'sd65536;
            end
            USE_ROT_SIN: begin
                rot_i[rot_index_i] <= rot_i[rot_index_i] + 37'(product[0]);
                rot_q[rot_index_q] <= rot_q[rot_index_q] - 37'(product[1]);
            end
            default: ;
        endcase
        if (running && step == 6'd11) begin
            fit_sum    <= '0;
            center_sum <= '0;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    logic [28:0]        full_delay [4];
    logic [19:0]        rounded [4];
    logic [7:0]         square [4];
    logic [19:0]        rho [4];
    logic [19:0]        p [4];
    logic signed [19:0] step_difference [4];
    logic signed [22:0] error_shifted;
    logic signed [19:0] phase_shifted;
    logic signed [24:0] delta_difference;
    logic signed [36:0] rot_rounded_i [4], rot_rounded_q [4];
    logic [28:0]        bias;

    // period decodes are registered; period is a window setting
    logic [3:0] grid_shift, round_shift;

    always_ff @(posedge clk) begin
        bias        <= 29'd1 << (period - 4'd5);
        grid_shift  <= period - 4'd2;
        round_shift <= period - 4'd4;
    end
    assign busy = running || preparing;

    // loop state of the lane, held locally from start
    logic [18:0] delta_held;
    logic [19:0] psi_held;

    always_ff @(posedge clk) begin
        if (start && !busy) begin
            delta_held <= delta;
            psi_held   <= psi;
        end
    end

    // (4k + t)**2 mod 256 as a table of the five bin bits, so it maps to
    // two LUT levels instead of a chain of adders
    function automatic logic [7:0] square_low(input logic [4:0] k, input int t);
        logic [7:0] value;
        value = '0;
        for (int n = 0; n < 32; n++) if (k == 5'(n)) value = 8'((4 * n + t) * (4 * n + t));
        return value;
    endfunction

    function automatic logic signed [17:0] round_saturate(input logic signed [36:0] value);
        if (value > 37'sd131071)  return 18'sd131071;
        if (value < -37'sd131072) return -18'sd131072;
        return 18'(value);
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            preparing      <= 1'b0;
            prepare_step   <= '0;
            running        <= 1'b0;
            step           <= '0;
            issue_grid     <= 1'b0;
            issue_fit      <= 1'b0;
            issue_rotation <= 1'b0;
            issue_pair     <= '0;
            done           <= 1'b0;
            new_delta      <= '0;
            new_psi        <= '0;
            rotation_index <= '0;
        end else begin
            done <= 1'b0;

            if (prepare && !busy) begin
                preparing    <= 1'b1;
                prepare_step <= '0;
            end else if (preparing) begin
                prepare_step <= prepare_step + 1'b1;
                if (prepare_step == 3'd6) preparing <= 1'b0;
            end

            // Step decodes of the operand multiplexer are registered from the
            // step before, so the issue cycle sees flags instead of compares.
            issue_grid     <= start && !busy;
            issue_fit      <= running && step >= 6'd11 && step <= 6'd18;
            issue_rotation <= running && step >= 6'd30 && step <= 6'd37;
            issue_pair     <= step >= 6'd30 ? 2'((step - 6'd30) >> 1) : 2'((step - 6'd11) >> 1);

            if (start && !busy) begin
                running <= 1'b1;
                step    <= '0;
            end else if (running) begin
                step <= step + 1'b1;
                case (step)
                    6'd25: begin
                        if (delta_difference < 0)                new_delta <= '0;
                        else if (delta_difference > 25'sd524287) new_delta <= 19'h7FFFF;
                        else                                     new_delta <= 19'(delta_difference);
                    end
                    6'd26: rotation_index <= 13'((new_psi + 20'd64) >> 7);
                    6'd44: begin
                        running <= 1'b0;
                        done    <= 1'b1;
                    end
                    default: ;
                endcase
                if (step == 6'd25) new_psi <= phase_loop ? psi_held + 20'(phase_shifted) : psi_held;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (running) begin
            case (step)
                // reference phase
                6'd4: for (int t = 0; t < 4; t++)
                          full_delay[t] <= (grid_delay << grid_shift) + offset_delay[t];
                6'd5: for (int t = 0; t < 4; t++) begin
                          rounded[t] <= 20'((full_delay[t] + bias) >> round_shift);
                          square[t]  <= square_low(bin, t);
                      end
                6'd6: for (int t = 0; t < 4; t++)
                          rho[t] <= {square[t], 12'd0} - rounded[t];
                6'd7: for (int t = 0; t < 4; t++) p[t] <= tone_phase[20*t +: 20] - rho[t];

                // unwrap, one tone per cycle
                6'd8: begin
                    q[0] <= 22'(signed'(p[0]));
                    for (int t = 1; t < 4; t++) step_difference[t] <= p[t] - p[t-1];
                end
                6'd9:  q[1] <= q[0] + 22'(step_difference[1]);
                6'd10: q[2] <= q[1] + 22'(step_difference[2]);
                6'd11: q[3] <= q[2] + 22'(step_difference[3]);

                // fit products land by step 22
                6'd23: begin
                    delay_error <= 23'((fit_sum + 42'sd262144) >>> 19);
                    phase_error <= 20'((center_sum + 42'sd65536) >>> 17);
                end

                // loop filter
                6'd24: begin
                    error_shifted <= delay_error >>> gain_shift;
                    phase_shifted <= phase_error >>> gain_shift;
                end

                // table words at steps 27 and 28, sine at step 30
                6'd27: begin
                    g_i[0] <= tap_word_even[35:18];
                    g_q[0] <= tap_word_even[17:0];
                    g_i[1] <= tap_word_odd[35:18];
                    g_q[1] <= tap_word_odd[17:0];
                end
                6'd28: begin
                    g_i[2] <= tap_word_even[35:18];
                    g_q[2] <= tap_word_even[17:0];
                    g_i[3] <= tap_word_odd[35:18];
                    g_q[3] <= tap_word_odd[17:0];
                end
                6'd30: begin
                    c_value <= table_cos;
                    s_value <= table_sin;
                end

                // rotation products land by step 41
                6'd42: for (int u = 0; u < 4; u++) begin
                    rot_rounded_i[u] <= rot_i[u] >>> 17;
                    rot_rounded_q[u] <= rot_q[u] >>> 17;
                end
                6'd43: for (int u = 0; u < 4; u++) begin
                    taps_i[18*u +: 18] <= round_saturate(rot_rounded_i[u]);
                    taps_q[18*u +: 18] <= round_saturate(rot_rounded_q[u]);
                end
                default: ;
            endcase
        end
    end

    always_comb delta_difference = 25'(delta_held) - 25'(error_shifted);

    for (genvar t = 0; t < 4; t++) begin : g_debug
        assign reference[20*t +: 20] = rho[t];
        assign residual[20*t +: 20]  = p[t];
        assign unwrapped[22*t +: 22] = q[t];
    end

endmodule
