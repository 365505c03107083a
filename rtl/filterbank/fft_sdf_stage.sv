// ============================================================================
// fft_sdf_stage.sv   radix-2 DIF delay-feedback stage
// ============================================================================

// The stream enters in reversed order (position p holds element 31 - p), so
// the first word of a pair is b, the second is a, the twiddled difference
// leaves first and the sum is fed back.
module fft_sdf_stage #(
    parameter int STAGE        = 0,
    parameter     TWIDDLE_FILE = "rtl/gen/fft_twiddle.mem"
) (
    input  logic               clk,
    input  logic [4:0]         in_pos,
    input  logic signed [17:0] in_i,
    input  logic signed [17:0] in_q,
    output logic [4:0]         out_pos,
    output logic signed [17:0] out_i,
    output logic signed [17:0] out_q
);

    localparam int SPAN    = 16 >> STAGE;
    localparam bit GENERAL = STAGE < 3;
    localparam int PIPE    = GENERAL ? 6 : 3;
    localparam int LATENCY = SPAN + PIPE;

    localparam logic [1:0] PASS  = 2'd0;
    localparam logic [1:0] EXACT = 2'd1;
    localparam logic [1:0] MULT  = 2'd2;

    // ------------------------------------------------------------------------
    // Butterfly and feedback delay
    // ------------------------------------------------------------------------

    logic signed [17:0] delay_i [SPAN];
    logic signed [17:0] delay_q [SPAN];

    wire                second = in_pos[4-STAGE];
    wire signed [17:0]  held_i = delay_i[SPAN-1];
    wire signed [17:0]  held_q = delay_q[SPAN-1];
    wire signed [18:0]  sum_i  = 19'(in_i) + 19'(held_i) + 19'sd1;
    wire signed [18:0]  sum_q  = 19'(in_q) + 19'(held_q) + 19'sd1;

    // rnd(a + b, 1) never leaves the 18-bit range, so the sum needs no clamp.
    always_ff @(posedge clk) begin
        delay_i[0] <= second ? 18'(sum_i >>> 1) : in_i;
        delay_q[0] <= second ? 18'(sum_q >>> 1) : in_q;
        for (int k = 1; k < SPAN; k++) begin
            delay_i[k] <= delay_i[k-1];
            delay_q[k] <= delay_q[k-1];
        end
    end

    // ------------------------------------------------------------------------
    // Difference and twiddle select
    // ------------------------------------------------------------------------

    logic [3:0] index_raw;
    logic [3:0] index;

    always_comb begin
        index_raw = '0;
        index     = '0;
        if (SPAN > 1) begin
            index_raw = 4'(SPAN - 1) - 4'(in_pos & 5'(SPAN - 1));
            index     = 4'(index_raw << STAGE);
        end
    end

    logic [1:0]         kind_1;
    logic               turn_1;
    logic signed [17:0] pass_i_1;
    logic signed [17:0] pass_q_1;
    logic signed [18:0] diff_i_1;
    logic signed [18:0] diff_q_1;
    logic               top_i_1;
    logic               top_q_1;

    // The largest difference, 262143, comes only from 131071 - (-131072), so
    // its test is made on the inputs, a stage ahead of the halving.
    always_ff @(posedge clk) begin
        pass_i_1 <= held_i;
        pass_q_1 <= held_q;
        diff_i_1 <= 19'(in_i) - 19'(held_i);
        diff_q_1 <= 19'(in_q) - 19'(held_q);
        top_i_1  <= in_i == 18'sd131071 && held_i == -18'sd131072;
        top_q_1  <= in_q == 18'sd131071 && held_q == -18'sd131072;
        turn_1   <= index == 4'd8;
        if (!second)                            kind_1 <= PASS;
        else if (index == 4'd0 || index == 4'd8) kind_1 <= EXACT;
        else                                    kind_1 <= MULT;
    end

    // ------------------------------------------------------------------------
    // Exact twiddles
    // ------------------------------------------------------------------------

    // rnd(d, 1) clamps only for the largest difference, flagged by top.
    function automatic logic signed [17:0] halve(input logic signed [18:0] value, input logic top);
        logic signed [19:0] biased;
        biased = 20'(value) + 20'sd1;
        return top ? 18'sd131071 : 18'(biased >>> 1);
    endfunction

    logic [1:0]         kind_2;
    logic               turn_2;
    logic signed [17:0] half_i_2;
    logic signed [17:0] half_q_2;

    always_ff @(posedge clk) begin
        kind_2   <= kind_1;
        turn_2   <= turn_1;
        half_i_2 <= kind_1 == PASS ? pass_i_1 : halve(diff_i_1, top_i_1);
        half_q_2 <= kind_1 == PASS ? pass_q_1 : halve(diff_q_1, top_q_1);
    end

    // The halved difference is never below -131071, so -j needs no clamp.
    logic signed [17:0] keep_i_3;
    logic signed [17:0] keep_q_3;

    always_ff @(posedge clk) begin
        keep_i_3 <= kind_2 == EXACT && turn_2 ? half_q_2 : half_i_2;
        keep_q_3 <= kind_2 == EXACT && turn_2 ? -half_i_2 : half_q_2;
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    if (GENERAL) begin : g_general
        (* ram_style = "logic" *) logic [35:0] twiddle_rom [16];
        initial $readmemh(TWIDDLE_FILE, twiddle_rom);

        // Pass and exact words wait for the multiplier
        logic [1:0]         kind   [3:5];
        logic signed [17:0] keep_i [4:5];
        logic signed [17:0] keep_q [4:5];

        always_ff @(posedge clk) begin
            kind[3]   <= kind_2;
            kind[4]   <= kind[3];
            keep_i[4] <= keep_i_3;
            keep_q[4] <= keep_q_3;
            kind[5]   <= kind[4];
            keep_i[5] <= keep_i[4];
            keep_q[5] <= keep_q[4];
        end

        // A 19-bit difference d is split as 2 d_high + d_low, so d_high fits
        // the 18-bit multiplier and d_low only adds or subtracts the twiddle.
        logic signed [17:0] operand_i;
        logic signed [17:0] operand_q;
        logic signed [17:0] twiddle_i;
        logic signed [17:0] twiddle_q;
        logic               low_i;
        logic               low_q;
        logic signed [17:0] twiddle_i_d;
        logic signed [17:0] twiddle_q_d;
        logic [3:0]         index_1;

        always_ff @(posedge clk) index_1 <= index;

        assign operand_i = 18'(diff_i_1 >>> 1);
        assign operand_q = 18'(diff_q_1 >>> 1);
        assign {twiddle_i, twiddle_q} = twiddle_rom[index_1];

        logic signed [35:0] product_ii;
        logic signed [35:0] product_qq;
        logic signed [35:0] product_iq;
        logic signed [35:0] product_qi;

        mult18 u_ii (.clk(clk), .a(operand_i), .b(twiddle_i), .p(product_ii));
        mult18 u_qq (.clk(clk), .a(operand_q), .b(twiddle_q), .p(product_qq));
        mult18 u_iq (.clk(clk), .a(operand_i), .b(twiddle_q), .p(product_iq));
        mult18 u_qi (.clk(clk), .a(operand_q), .b(twiddle_i), .p(product_qi));

        // The low terms keep their own copy of the twiddle, because the one
        // in the multiplier input register cannot be read out.
        logic signed [17:0] masked_ii;
        logic signed [17:0] masked_qq;
        logic signed [17:0] masked_iq;
        logic signed [17:0] masked_qi;

        always_ff @(posedge clk) begin
            low_i       <= diff_i_1[0];
            low_q       <= diff_q_1[0];
            twiddle_i_d <= twiddle_i;
            twiddle_q_d <= twiddle_q;
            masked_ii   <= low_i ? twiddle_i_d : 18'sd0;
            masked_qq   <= low_q ? twiddle_q_d : 18'sd0;
            masked_iq   <= low_i ? twiddle_q_d : 18'sd0;
            masked_qi   <= low_q ? twiddle_i_d : 18'sd0;
        end

        // Flipping the sign bit adds the rounding constant 2**17 for free.
        logic signed [36:0] pair_re;
        logic signed [36:0] pair_im;
        logic signed [19:0] low_re;
        logic signed [19:0] low_im;

        always_ff @(posedge clk) begin
            pair_re <= 37'(product_ii) - 37'(product_qq);
            pair_im <= 37'(product_iq) + 37'(product_qi);
            low_re  <= 20'({1'b0, ~masked_ii[17], masked_ii[16:0]}) - 20'(masked_qq);
            low_im  <= 20'({1'b0, ~masked_iq[17], masked_iq[16:0]}) + 20'(masked_qi);
        end

        logic signed [38:0] total_re;
        logic signed [38:0] total_im;

        always_ff @(posedge clk) begin
            total_re <= (39'(pair_re) <<< 1) + 39'(low_re);
            total_im <= (39'(pair_im) <<< 1) + 39'(low_im);
        end

        function automatic logic signed [17:0] clamp(input logic signed [38:0] value);
            logic signed [20:0] shifted;
            shifted = 21'(value >>> 18);
            if (shifted > 21'sd131071)       return 18'sd131071;
            else if (shifted < -21'sd131072) return -18'sd131072;
            else                             return 18'(shifted);
        endfunction

        always_ff @(posedge clk) begin
            out_i <= kind[5] == MULT ? clamp(total_re) : keep_i[5];
            out_q <= kind[5] == MULT ? clamp(total_im) : keep_q[5];
        end
    end else begin : g_exact
        assign out_i = keep_i_3;
        assign out_q = keep_q_3;
    end

    // ------------------------------------------------------------------------
    // Position tag
    // ------------------------------------------------------------------------

    // The tags carry no reset. Every word of an emitted frame enters after
    // the reset, and its tags travel with it, so older tags only ever meet
    // words that the filterbank drops.
    logic [4:0] pos_line [LATENCY];

    always_ff @(posedge clk) begin
        pos_line[0] <= in_pos;
        for (int k = 1; k < LATENCY; k++) pos_line[k] <= pos_line[k-1];
    end

    assign out_pos = pos_line[LATENCY-1];

endmodule
