// ============================================================================
// pfb_twiddle.sv   branch fold and odd-stacking pre-twiddle
// ============================================================================

module pfb_twiddle #(
    parameter PRETWIDDLE_FILE = "rtl/gen/pretwiddle.mem"
) (
    input  logic               clk,
    input  logic               rst,
    input  logic [4:0]         in_slot,
    input  logic [4:0]         in_slot_next,
    input  logic signed [17:0] in_low,
    input  logic signed [17:0] in_high,
    output logic [4:0]         out_slot,
    output logic signed [17:0] out_i,
    output logic signed [17:0] out_q
);

    localparam int LATENCY = 4;

    // ------------------------------------------------------------------------
    // Twiddle table
    // ------------------------------------------------------------------------

    (* ram_style = "logic" *) logic [35:0] twiddle_rom [32];
    initial $readmemh(PRETWIDDLE_FILE, twiddle_rom);

    // Slot s carries s' = 31 - s of the fold, so the table is read at ~s.
    // The table is read a cycle early with the next slot and registered
    // once per multiplier, because the four multipliers lie in different
    // DSP blocks.
    logic [35:0]        twiddle_next;
    logic signed [17:0] b_li;
    logic signed [17:0] b_hq;
    logic signed [17:0] b_lq;
    logic signed [17:0] b_hi;

    assign twiddle_next = twiddle_rom[~in_slot_next];

    (* keep *)
    always_ff @(posedge clk) begin
        b_li <= twiddle_next[35:18];
        b_hi <= twiddle_next[35:18];
        b_hq <= twiddle_next[17:0];
        b_lq <= twiddle_next[17:0];
    end

    // ------------------------------------------------------------------------
    // Complex multiply
    // ------------------------------------------------------------------------

    // v = u(s) - j u(s + 32) would need 19 bits for -u, so the sign of the
    // imaginary part is folded into the sums instead.
    logic signed [35:0] product_li;
    logic signed [35:0] product_hq;
    logic signed [35:0] product_lq;
    logic signed [35:0] product_hi;
    logic signed [36:0] sum_i;
    logic signed [36:0] sum_q;

    mult18 u_li (.clk(clk), .a(in_low),  .b(b_li), .p(product_li));
    mult18 u_hq (.clk(clk), .a(in_high), .b(b_hq), .p(product_hq));
    mult18 u_lq (.clk(clk), .a(in_low),  .b(b_lq), .p(product_lq));
    mult18 u_hi (.clk(clk), .a(in_high), .b(b_hi), .p(product_hi));

    always_ff @(posedge clk) begin
        sum_i <= 37'(product_li) + 37'(product_hq);
        sum_q <= 37'(product_lq) - 37'(product_hi);
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------

    function automatic logic signed [17:0] round_product(input logic signed [36:0] value);
        logic signed [36:0] biased;
        logic signed [19:0] shifted;
        biased  = value + 37'sd65536;
        shifted = 20'(biased >>> 17);
        if (shifted > 20'sd131071)       return 18'sd131071;
        else if (shifted < -20'sd131072) return -18'sd131072;
        else                             return 18'(shifted);
    endfunction

    always_ff @(posedge clk) begin
        out_i <= round_product(sum_i);
        out_q <= round_product(sum_q);
    end

    // ------------------------------------------------------------------------
    // Slot tag
    // ------------------------------------------------------------------------

    logic [4:0] slot_line [LATENCY];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 0; k < LATENCY; k++) slot_line[k] <= '0;
        end else begin
            slot_line[0] <= in_slot;
            for (int k = 1; k < LATENCY; k++) slot_line[k] <= slot_line[k-1];
        end
    end

    assign out_slot = slot_line[LATENCY-1];

endmodule
