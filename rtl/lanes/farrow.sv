// ============================================================================
// farrow.sv   cubic Lagrange Farrow resampler, lane-multiplexed
// ============================================================================

module farrow (
    input  logic               clk,
    input  logic               rst,

    input  logic               xb_valid,
    input  logic [4:0]         xb_slot,
    input  logic [31:0]        xb_frame,
    input  logic signed [17:0] xb_i,
    input  logic signed [17:0] xb_q,
    input  logic               xb_bad,
    input  logic               xb_disabled,
    input  logic               xb_untrained,
    input  logic               xb_idle,
    input  logic               xb_apply,
    input  logic [3:0]         xb_seq,
    input  logic [3:0]         xb_hist,

    input  logic               xb_next_valid,
    input  logic [4:0]         xb_next_slot,
    input  logic               xb_next_apply,

    input  logic               coef_we,
    input  logic [4:0]         coef_slot,
    input  logic [18:0]        coef_data,

    input  logic [4:0]         state_slot,
    output logic [19:0]        state_data,

    output logic               fr_valid,
    output logic [4:0]         fr_slot,
    output logic [31:0]        fr_frame,
    output logic signed [17:0] fr_i,
    output logic signed [17:0] fr_q,
    output logic               fr_bad,
    output logic               fr_disabled,
    output logic               fr_untrained,
    output logic               fr_idle,
    output logic               fr_apply,
    output logic [3:0]         fr_hist,

    output logic               fr_ahead_valid,
    output logic [4:0]         fr_ahead_slot,
    output logic               fr_ahead_apply
);

    localparam int DEPTH = 23;

    typedef struct packed {
        logic        valid;
        logic [4:0]  slot;
        logic [31:0] frame;
        logic        bad;
        logic        disabled;
        logic        untrained;
        logic        idle;
        logic        apply;
        logic [3:0]  seq;
        logic [3:0]  hist;
    } tag_t;

    // Packed, because Icarus cannot select a field of an unpacked struct element.
    tag_t           tag_in;
    tag_t [DEPTH:1] tag;

    assign tag_in = {xb_valid, xb_slot, xb_frame, xb_bad, xb_disabled, xb_untrained, xb_idle,
                     xb_apply, xb_seq, xb_hist};

    logic [DEPTH:1] tag_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) tag_valid <= '0;
        else     tag_valid <= {tag_valid[DEPTH-1:1], tag_in.valid};
    end

    // Only the valid bits are reset. The other fields are qualified by them,
    // so the pipeline takes no reset fan-out.
    always_ff @(posedge clk) begin
        tag[1] <= tag_in;
        for (int k = 2; k <= DEPTH; k++) tag[k] <= tag[k-1];
    end

    // ------------------------------------------------------------------------
    // Delay and fraction, double-banked
    // ------------------------------------------------------------------------
    logic [31:0] bank;
    logic        flip;
    logic        bank_now;
    logic [18:0] coef_mem [0:63];

    assign flip = tag_in.valid && tag_in.apply;

    // bank_now is registered from the bank bits that the next slot will
    // find, so the read address starts at registers.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank     <= '0;
            bank_now <= 1'b0;
        end else begin
            if (tag_in.valid) bank[tag_in.slot] <= bank_now;
            bank_now <= (tag_in.valid && tag_in.slot == xb_next_slot ? bank_now : bank[xb_next_slot])
                        ^ (xb_next_valid && xb_next_apply);
        end
    end

    // A write in the cycle its lane flips goes to the new shadow bank. The
    // bank is chosen in the cycle of the write, and the RAM is written one
    // cycle later from registers, so that no bank decode drives its write
    // enables.
    logic        write_pending;
    logic        write_bank;
    logic [4:0]  write_slot;
    logic [18:0] write_data;

    // Not reset, so that a write taken before a reset still lands, as it
    // did when the RAM was written in the cycle of the write.
    always_ff @(posedge clk) begin
        write_pending <= coef_we;
        write_bank    <= !(bank[coef_slot] ^ (flip && tag_in.slot == coef_slot));
        write_slot    <= coef_slot;
        write_data    <= coef_data;
        if (write_pending) coef_mem[{write_bank, write_slot}] <= write_data;
    end

    // Words written since reset
    // The RAM keeps its words through a reset, so the host view reads zero
    // for a word that the engine has not written since, as the datapath
    // runs untrained lanes on the defaults anyway.
    logic [63:0] written;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)                written <= '0;
        else if (write_pending) written[{write_bank, write_slot}] <= 1'b1;
    end

    // Host read, bank select registered, then the word. The written bits of
    // both banks of the slot are registered with the bank select, including
    // a write that sets one at that edge, so they equal the written bits of
    // the next cycle, in which the word is read.
    logic       state_bank;
    logic [4:0] state_slot_reg;
    logic [1:0] state_written;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state_written <= '0;
        end else begin
            for (int k = 0; k < 2; k++)
                state_written[k] <= written[{1'(k), state_slot}]
                                    || (write_pending && write_bank == 1'(k) && write_slot == state_slot);
        end
    end

    always_ff @(posedge clk) begin
        state_bank     <= bank[state_slot];
        state_slot_reg <= state_slot;
        state_data     <= {state_bank, state_written[state_bank] ? coef_mem[{state_bank, state_slot_reg}] : 19'd0};
    end

    // The only read that can meet the pending word is that of its lane
    // flipping into the bank just written, which takes the word directly.
    // The hit is decoded a cycle ahead from the next slot and the write,
    // and gated with xb_valid, which a crossbar reset clears in between.
    logic        write_match;
    logic        write_hit;
    logic [18:0] coef;
    logic [2:0]  delay;
    logic [15:0] fraction;

    always_ff @(posedge clk) begin
        write_match <= coef_we && xb_next_valid && xb_next_apply && xb_next_slot == coef_slot;
    end

    assign write_hit = write_match && tag_in.valid;
    assign coef      = write_hit ? write_data : coef_mem[{bank_now, tag_in.slot}];

    // untrained lanes run at D = 4, f = 0, and so do idle slots, whose RAM
    // words are never written
    logic use_default;

    assign use_default = tag_in.untrained || tag_in.idle;

    always_ff @(posedge clk) begin
        delay    <= use_default ? 3'd4 : coef[18:16];
        fraction <= use_default ? 16'd0 : coef[15:0];
    end

    // ------------------------------------------------------------------------
    // History, four banks interleaved by sequence number
    // ------------------------------------------------------------------------
    logic [35:0] sample [1:3];

    always_ff @(posedge clk) begin
        sample[1] <= {xb_i, xb_q};
        sample[2] <= sample[1];
        sample[3] <= sample[2];
    end

    // Sample n of lane t is kept in bank n mod 4 at word {t, n[3:2]}.
    logic [3:0] oldest;
    logic [3:0] index [0:3];
    logic [1:0] select [0:3];
    logic       zero [0:3];

    assign oldest = tag[1].seq - {1'b0, delay} - 4'd3;

    always_comb begin
        for (int j = 0; j < 4; j++) index[j] = oldest + 4'(2'(j - oldest[1:0]));
        for (int k = 0; k < 4; k++) select[k] = 2'(tag[1].seq - {1'b0, delay} - 4'(k));
    end

    // sample s0 = x(n) is taken from the stream, and history older than reset is zero
    logic [3:0][1:0] select_reg;
    logic [3:0]      zero_reg;
    logic            bypass_reg;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            select_reg[k] <= select[k];
            zero_reg[k]   <= 5'(delay) + 5'(k) > 5'(tag[1].hist);
        end
        bypass_reg <= delay == 3'd0;
    end

    // Packed, so that bank_reg copies it in one assignment. Icarus cannot copy
    // an unpacked array, and a copy by element makes yosys infer bank_data as
    // a memory, after which history no longer maps to EBR.
    logic [3:0][35:0] bank_data;

    // A read meets the write of its own slot only for x(m) at D = 0, which
    // is taken from the stream instead, so no read-during-write logic is
    // built.
    for (genvar j = 0; j < 4; j++) begin : g_bank
        (* ram_style = "block", no_rw_check *) logic [35:0] history [0:127];

        always_ff @(posedge clk) begin
            if (tag_valid[1] && tag[1].seq[1:0] == 2'(j))
                history[{tag[1].slot, tag[1].seq[3:2]}] <= sample[1];
            bank_data[j] <= history[{tag[1].slot, index[j][3:2]}];
        end
    end

    // EBR output goes straight to a register, the select mux follows
    logic [3:0][35:0] bank_reg;
    logic [3:0][1:0]  select_d;
    logic [3:0]       zero_d;
    logic             bypass_d;

    always_ff @(posedge clk) begin
        bank_reg <= bank_data;
        select_d <= select_reg;
        zero_d   <= zero_reg;
        bypass_d <= bypass_reg;
    end

    logic signed [17:0] s_i [0:3];
    logic signed [17:0] s_q [0:3];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (zero_d[k]) begin
                s_i[k] <= '0;
                s_q[k] <= '0;
            end else if (k == 0 && bypass_d) begin
                s_i[k] <= sample[3][35:18];
                s_q[k] <= sample[3][17:0];
            end else begin
                {s_i[k], s_q[k]} <= bank_reg[select_d[k]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Polynomial terms and Horner chain
    // ------------------------------------------------------------------------
    logic [15:0] fraction_d [2:15];

    always_ff @(posedge clk) begin
        fraction_d[2] <= fraction;
        for (int k = 3; k <= 15; k++) fraction_d[k] <= fraction_d[k-1];
    end

    logic signed [17:0] y_i;
    logic signed [17:0] y_q;

    farrow_path u_path_i (
        .clk      (clk),
        .s        (s_i),
        .f_step1  (fraction_d[7]),
        .f_step2  (fraction_d[11]),
        .f_step3  (fraction_d[15]),
        .y        (y_i)
    );

    farrow_path u_path_q (
        .clk      (clk),
        .s        (s_q),
        .f_step1  (fraction_d[7]),
        .f_step2  (fraction_d[11]),
        .f_step3  (fraction_d[15]),
        .y        (y_q)
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    assign fr_valid     = tag_valid[DEPTH];
    assign fr_slot      = tag[DEPTH].slot;
    assign fr_frame     = tag[DEPTH].frame;
    assign fr_i         = y_i;
    assign fr_q         = y_q;
    assign fr_bad       = tag[DEPTH].bad;
    assign fr_disabled  = tag[DEPTH].disabled;
    assign fr_untrained = tag[DEPTH].untrained;
    assign fr_idle      = tag[DEPTH].idle;
    assign fr_apply     = tag[DEPTH].apply;
    assign fr_hist      = tag[DEPTH].hist;

    // Two slots behind the output. The equalizer registers them, so that it
    // has the slot behind its input for decisions made a cycle ahead.
    assign fr_ahead_valid = tag_valid[DEPTH-2];
    assign fr_ahead_slot  = tag[DEPTH-2].slot;
    assign fr_ahead_apply = tag[DEPTH-2].apply;

endmodule
