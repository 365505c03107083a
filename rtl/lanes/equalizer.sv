// ============================================================================
// equalizer.sv   four-tap complex group-delay equalizer per lane
// ============================================================================

module equalizer #(
    parameter logic [143:0] DEFAULT_TAPS = '0
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               fr_valid,
    input  logic [4:0]         fr_slot,
    input  logic [31:0]        fr_frame,
    input  logic signed [17:0] fr_i,
    input  logic signed [17:0] fr_q,
    input  logic               fr_bad,
    input  logic               fr_disabled,
    input  logic               fr_untrained,
    input  logic               fr_idle,
    input  logic               fr_apply,
    input  logic [3:0]         fr_hist,

    input  logic               fr_ahead_valid,
    input  logic [4:0]         fr_ahead_slot,
    input  logic               fr_ahead_apply,

    input  logic               coef_we,
    input  logic [1:0]         coef_tap,
    input  logic [4:0]         coef_slot,
    input  logic [35:0]        coef_data,

    output logic               eq_valid,
    output logic [4:0]         eq_slot,
    output logic [31:0]        eq_frame,
    output logic signed [17:0] eq_i,
    output logic signed [17:0] eq_q,
    output logic               eq_bad,
    output logic               eq_disabled,
    output logic               eq_untrained,

    output logic               loop_valid,
    output logic [4:0]         loop_slot,
    output logic [31:0]        loop_frame,
    output logic               loop_bad,
    output logic               loop_disabled,
    output logic               loop_untrained,
    output logic               loop_last
);

    localparam int DEPTH = 9;

    typedef struct packed {
        logic        valid;
        logic [4:0]  slot;
        logic [31:0] frame;
        logic        bad;
        logic        disabled;
        logic        untrained;
        logic        idle;
        logic        apply;
        logic [3:0]  hist;
    } tag_t;

    // Packed, because Icarus cannot select a field of an unpacked struct element.
    tag_t             tag_in;
    tag_t [DEPTH-1:1] tag;

    assign tag_in = {fr_valid, fr_slot, fr_frame, fr_bad, fr_disabled, fr_untrained, fr_idle,
                     fr_apply, fr_hist};

    logic [DEPTH:1] tag_valid;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) tag_valid <= '0;
        else     tag_valid <= {tag_valid[DEPTH-1:1], tag_in.valid};
    end

    // Only the valid bits are reset. The other fields are qualified by them,
    // so the pipeline takes no reset fan-out.
    always_ff @(posedge clk) begin
        tag[1] <= tag_in;
        for (int k = 2; k < DEPTH; k++) tag[k] <= tag[k-1];
    end

    // The slot behind the input, registered here from the Farrow's look two
    // slots ahead, so that its decodes start from local registers. The
    // history RAM has a copy of the slot of its own.
    logic       fr_next_valid;
    logic [4:0] fr_next_slot;
    logic [4:0] history_slot;
    logic       fr_next_apply;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) fr_next_valid <= 1'b0;
        else     fr_next_valid <= fr_ahead_valid;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        fr_next_slot  <= fr_ahead_slot;
        fr_next_apply <= fr_ahead_apply;
    end

    (* keep *)
    always_ff @(posedge clk) history_slot <= fr_ahead_slot;

    // ------------------------------------------------------------------------
    // Taps, double-banked
    // ------------------------------------------------------------------------
    logic [31:0] bank;
    logic        flip;
    logic        bank_now;

    assign flip = tag_in.valid && tag_in.apply;

    // bank_now is registered from the bank bits that the next slot will
    // find, as in farrow, so the read address starts at registers.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank     <= '0;
            bank_now <= 1'b0;
        end else begin
            if (tag_in.valid) bank[tag_in.slot] <= bank_now;
            bank_now <= (tag_in.valid && tag_in.slot == fr_next_slot ? bank_now : bank[fr_next_slot])
                        ^ (fr_next_valid && fr_next_apply);
        end
    end

    // The bank of a write is chosen in the cycle of the write, as in farrow,
    // and the tap RAM is written one cycle later from registers. Not reset,
    // so that a write taken before a reset still lands.
    logic [3:0]  write_enable;
    logic        write_bank;
    logic [4:0]  write_slot;
    logic [35:0] write_data;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) write_enable[k] <= coef_we && coef_tap == 2'(k);
        write_bank <= !(bank[coef_slot] ^ (flip && tag_in.slot == coef_slot));
        write_slot <= coef_slot;
        write_data <= coef_data;
    end

    // A read of the word being written can only come from its lane flipping
    // into that bank, and it takes the word from the write registers.
    logic       write_hit;
    logic       use_default_next;
    logic [3:0] bypass;

    assign write_hit        = flip && tag_in.slot == write_slot;
    assign use_default_next = tag_in.untrained || tag_in.idle;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) bypass[k] <= write_enable[k] && write_hit;
    end

    // Packed for the copy into tap_reg, as bank_data in farrow
    logic [3:0][35:0] tap_data;

    // The RAM word of a read that meets a write is never used, because the
    // bypass replaces it, so no read-during-write logic is built.
    for (genvar k = 0; k < 4; k++) begin : g_tap
        (* ram_style = "block", no_rw_check *) logic [35:0] taps [0:63];

        always_ff @(posedge clk) begin
            if (write_enable[k]) taps[{write_bank, write_slot}] <= write_data;
            tap_data[k] <= taps[{bank_now, tag_in.slot}];
        end
    end

    // ------------------------------------------------------------------------
    // History y(m-1) .. y(m-3), rewritten once per frame
    // ------------------------------------------------------------------------
    // The history is read a cycle ahead, at the next slot, and the word is
    // registered once more by the RAM, so that the RAM output does not cross
    // to the multipliers in the cycle of its read. Within a frame the slot
    // read ahead is never the one written in that cycle, which trails it by
    // three. An idle slot after a frame can read a word being written, and
    // its output is not used.
    (* ram_style = "block" *) logic [107:0] history [0:31];
    logic [107:0] history_ahead;
    logic [107:0] history_data;

    logic [35:0] sample [1:2];

    always_ff @(posedge clk) begin
        sample[1]     <= {fr_i, fr_q};
        sample[2]     <= sample[1];
        history_ahead <= history[history_slot];
        history_data  <= history_ahead;
    end

    // Operand select, one set per tap
    // alt_data holds the default taps or the bypass word, and tap_reg is
    // cleared by its sync reset while alt_data is in use. An operand is then
    // the OR of two registers, so no select flag reaches the multipliers.
    // Kept, because yosys would merge the flag and word copies.
    logic [3:0][35:0] tap_reg;
    logic [3:0][35:0] alt_data;

    for (genvar k = 0; k < 4; k++) begin : g_select
        (* keep *) logic        clear;
        (* keep *) logic        use_default;
        (* keep *) logic [35:0] bypass_data;

        (* keep *)
        always_ff @(posedge clk) clear <= use_default_next || (write_enable[k] && write_hit);

        (* keep *)
        always_ff @(posedge clk) use_default <= use_default_next;

        (* keep *)
        always_ff @(posedge clk) bypass_data <= write_data;

        always_ff @(posedge clk) begin
            tap_reg[k]  <= clear ? '0 : tap_data[k];
            alt_data[k] <= use_default ? DEFAULT_TAPS[36*k +: 36] : bypass[k] ? bypass_data : '0;
        end
    end

    // History older than its lane's first frames reads as zero. The test
    // is registered beside the EBR read and clears history_reg by its sync
    // reset, so the multiplier inputs take no select.
    logic [3:1]   history_keep;
    logic [107:0] history_reg;

    always_ff @(posedge clk) begin
        for (int k = 1; k < 4; k++) history_keep[k] <= tag_in.hist >= 4'(k);
    end

    always_ff @(posedge clk) begin
        for (int k = 1; k < 4; k++)
            history_reg[108-36*k +: 36] <= history_keep[k] ? history_data[108-36*k +: 36] : '0;
    end

    logic [35:0] y [0:3];

    always_comb begin
        y[0] = sample[2];
        for (int k = 1; k < 4; k++) y[k] = history_reg[108-36*k +: 36];
    end

    always_ff @(posedge clk) begin
        if (tag_valid[2]) history[tag[2].slot] <= {y[0], y[1], y[2]};
    end

    // ------------------------------------------------------------------------
    // Complex products, four multipliers per tap
    // ------------------------------------------------------------------------
    logic signed [17:0] op_g [0:15];
    logic signed [17:0] op_y [0:15];
    logic signed [35:0] product [0:15];

    // per tap: gI*yI, gQ*yQ, gI*yQ, gQ*yI
    function automatic logic [17:0] tap_half(input logic [35:0] word, input int m);
        return (m % 4 == 0 || m % 4 == 2) ? word[35:18] : word[17:0];
    endfunction

    always_comb begin
        for (int m = 0; m < 16; m++) begin
            op_g[m] = tap_half(tap_reg[m/4] | alt_data[m/4], m);
        end
        for (int k = 0; k < 4; k++) begin
            op_y[4*k]   = y[k][35:18];
            op_y[4*k+1] = y[k][17:0];
            op_y[4*k+2] = y[k][17:0];
            op_y[4*k+3] = y[k][35:18];
        end
    end

    // operand and product registers inside mult18
    for (genvar m = 0; m < 16; m++) begin : g_mult
        mult18 u_mult (.clk(clk), .a(op_g[m]), .b(op_y[m]), .p(product[m]));
    end

    // ------------------------------------------------------------------------
    // Adder tree, round and saturate
    // ------------------------------------------------------------------------
    // The products are registered twice in the fabric, once by each
    // multiplier and once by the adders, because the sixteen multipliers lie
    // far apart along the column. The final sum of two operands shares its
    // cycle with the saturation.
    logic signed [35:0] product_near [0:15];
    logic signed [35:0] product_reg [0:15];

    (* keep *)
    always_ff @(posedge clk) begin
        for (int m = 0; m < 16; m++) product_near[m] <= product[m];
    end

    (* keep *)
    always_ff @(posedge clk) begin
        for (int m = 0; m < 16; m++) product_reg[m] <= product_near[m];
    end

    // Each tap's two products of I and of Q are summed by its multipliers,
    // and the tap sums are added in pairs, so that every adder starts from
    // registers near it. Tap 0 carries the rounding half, and the I sums of
    // the negated products their one, through a row of constants compressed
    // into the tap adder. The result is exact modulo 2^40, as before.
    localparam logic [39:0] HALF = 40'd32768;

    function automatic logic [39:0] add3(input logic [39:0] a, input logic [39:0] b, input logic [39:0] constant);
        return (a ^ b ^ constant) + (((a & b) | (a & constant) | (b & constant)) << 1);
    endfunction

    logic signed [39:0] tap_i [0:3];
    logic signed [39:0] tap_q [0:3];

    always_ff @(posedge clk) begin
        tap_i[0] <= add3(40'(product_reg[0]), ~40'(product_reg[1]), HALF + 40'd1);
        tap_q[0] <= add3(40'(product_reg[2]), 40'(product_reg[3]), HALF);
        for (int k = 1; k < 4; k++) begin
            tap_i[k] <= 40'(product_reg[4*k]) - 40'(product_reg[4*k+1]);
            tap_q[k] <= 40'(product_reg[4*k+2]) + 40'(product_reg[4*k+3]);
        end
    end

    logic signed [39:0] part_i [0:1];
    logic signed [39:0] part_q [0:1];

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            part_i[h] <= tap_i[2*h] + tap_i[2*h+1];
            part_q[h] <= tap_q[2*h] + tap_q[2*h+1];
        end
    end

    logic signed [39:0] sum_i, sum_q;

    assign sum_i = part_i[0] + part_i[1];
    assign sum_q = part_q[0] + part_q[1];

    // Bits 39 to 33 of the sum are the sign of the 18-bit result exactly when
    // it fits, so the range test needs no comparator after the adder.
    function automatic logic signed [17:0] saturate(input logic signed [39:0] sum);
        if (!sum[39] && sum[38:33] != '0)     return 18'sd131071;
        else if (sum[39] && sum[38:33] != '1) return -18'sd131072;
        else                                  return sum[33:16];
    endfunction

    always_ff @(posedge clk) begin
        eq_i <= saturate(sum_i);
        eq_q <= saturate(sum_q);
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    // The output stage feeds the requantizer, and the update loop has its
    // own copy, so that the two do not share one register across the die.
    // loop_last marks an idle output or slot 31, decoded a cycle ahead.
    // Both stages are kept, because yosys would otherwise merge them.
    assign eq_valid = tag_valid[DEPTH];

    (* keep *)
    always_ff @(posedge clk) begin
        eq_slot      <= tag[DEPTH-1].slot;
        eq_frame     <= tag[DEPTH-1].frame;
        eq_bad       <= tag[DEPTH-1].bad;
        eq_disabled  <= tag[DEPTH-1].disabled;
        eq_untrained <= tag[DEPTH-1].untrained;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            loop_valid <= 1'b0;
            loop_last  <= 1'b1;
        end else begin
            loop_valid <= tag_valid[DEPTH-1];
            loop_last  <= !tag_valid[DEPTH-1] || tag[DEPTH-1].slot == 5'd31;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        loop_slot      <= tag[DEPTH-1].slot;
        loop_frame     <= tag[DEPTH-1].frame;
        loop_bad       <= tag[DEPTH-1].bad;
        loop_disabled  <= tag[DEPTH-1].disabled;
        loop_untrained <= tag[DEPTH-1].untrained;
    end

endmodule
