// ============================================================================
// pfb_branches.sv   polyphase branches, two outputs per clock
// ============================================================================

module pfb_branches #(
    parameter PROTOTYPE_FILE = "rtl/gen/prototype.mem"
) (
    input  logic               clk,
    input  logic               rst,
    input  logic [4:0]         in_slot,
    input  logic [4:0]         in_slot_next,
    input  logic signed [13:0] in_sample,
    output logic [4:0]         out_slot,
    output logic [4:0]         out_slot_next,
    output logic signed [17:0] out_low,
    output logic signed [17:0] out_high
);

    localparam int TAPS     = 16;
    localparam int SEGMENTS = TAPS - 1;
    localparam int LATENCY  = 7;

    // ------------------------------------------------------------------------
    // Sample history
    // ------------------------------------------------------------------------

    // Segment q of a line word holds x(n - 32 (q + 1)). Each word is read and
    // written back one segment further on, so the 32-word RAM is a 480-sample
    // tapped delay line.
    (* ram_style = "block", no_rw_check *) logic [14*SEGMENTS-1:0] line_ram [32];

    logic [4:0]              line_addr;
    logic [4:0]              line_addr_d;
    logic [14*SEGMENTS-1:0]  line_read;
    logic [14*SEGMENTS-1:0]  line_word;
    logic signed [13:0]      sample_d;
    logic [9:0]              filled;
    logic [TAPS-1:0]         tap_live;

    // Kept, so that each band has its own copy near its memories.
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            line_addr   <= '0;
            line_addr_d <= '0;
            filled      <= '0;
            tap_live    <= '0;
        end else begin
            line_addr   <= line_addr + 5'd1;
            line_addr_d <= line_addr;
            if (!filled[9]) filled <= filled + 10'd1;
            for (int q = 0; q < TAPS; q++) tap_live[q] <= (filled >= 10'(32 * q));
        end
    end

    // The word is read one cycle early and registered in the fabric, because
    // the slow EBR output cannot reach the multiplier inputs in one cycle.
    // The read runs two addresses ahead of the write, so the two ports never
    // collide.
    always_ff @(posedge clk) begin
        sample_d  <= in_sample;
        line_read <= line_ram[line_addr + 5'd1];
        line_word <= line_read;
        line_ram[line_addr_d] <= {line_word[14*(SEGMENTS-1)-1:0], sample_d};
    end

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    // Tap q of slot s uses h(32 q + 31 - s), so each table serves two taps.
    // The tables are read with the next slot and their words registered in
    // the fabric, as the line words are, so the multipliers see the same
    // coefficient in the same cycle.
    logic [TAPS-1:0][17:0] coef_read;
    logic [TAPS-1:0][17:0] coef;

    for (genvar b = 0; b < TAPS / 2; b++) begin : g_table
        (* ram_style = "block" *) logic [17:0] table_rom [512];
        initial $readmemh(PROTOTYPE_FILE, table_rom);

        always_ff @(posedge clk) begin
            coef_read[2*b]   <= table_rom[{4'(2 * b), ~in_slot_next}];
            coef_read[2*b+1] <= table_rom[{4'(2 * b + 1), ~in_slot_next}];
        end
    end

    always_ff @(posedge clk) begin
        coef <= coef_read;
    end

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    // mult18 holds the operand and product registers, so the operands are
    // selected combinationally.
    logic signed [13:0] operand_x [TAPS];
    logic signed [35:0] product   [TAPS];

    always_comb begin
        for (int q = 0; q < TAPS; q++) begin
            if (!tap_live[q])
                operand_x[q] = '0;
            else if (q == 0)
                operand_x[q] = sample_d;
            else
                operand_x[q] = line_word[14*(q-1) +: 14];
        end
    end

    for (genvar q = 0; q < TAPS; q++) begin : g_mult
        mult18 u_mult (.clk(clk), .a(18'(operand_x[q])), .b(coef[q]), .p(product[q]));
    end

    // ------------------------------------------------------------------------
    // Adder trees
    // ------------------------------------------------------------------------

    // Even taps feed u(31 - s), odd taps u(63 - s). Branch p carries the
    // sign (-1)**p, applied in the first level.
    logic signed [32:0] level1 [2][4];
    logic signed [33:0] level2 [2][2];
    logic signed [34:0] level3 [2];

    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            for (int k = 0; k < 4; k++)
                level1[half][k] <= 33'(product[4*k + half]) - 33'(product[4*k + 2 + half]);
            for (int k = 0; k < 2; k++)
                level2[half][k] <= 34'(level1[half][2*k]) + 34'(level1[half][2*k+1]);
            level3[half] <= 35'(level2[half][0]) + 35'(level2[half][1]);
        end
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------

    function automatic logic signed [17:0] round_branch(input logic signed [34:0] acc);
        logic signed [34:0] biased;
        logic signed [20:0] shifted;
        biased  = acc + 35'sd8192;
        shifted = 21'(biased >>> 14);
        if (shifted > 21'sd131071)       return 18'sd131071;
        else if (shifted < -21'sd131072) return -18'sd131072;
        else                             return 18'(shifted);
    endfunction

    always_ff @(posedge clk) begin
        out_low  <= round_branch(level3[0]);
        out_high <= round_branch(level3[1]);
    end

    // ------------------------------------------------------------------------
    // Slot tag
    // ------------------------------------------------------------------------

    // Kept for the same reason as the line address.
    logic [4:0] slot_line [LATENCY];

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 0; k < LATENCY; k++) slot_line[k] <= '0;
        end else begin
            slot_line[0] <= in_slot;
            for (int k = 1; k < LATENCY; k++) slot_line[k] <= slot_line[k-1];
        end
    end

    assign out_slot      = slot_line[LATENCY-1];
    assign out_slot_next = slot_line[LATENCY-2];

endmodule
