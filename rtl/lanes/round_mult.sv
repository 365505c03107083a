// ============================================================================
// round_mult.sv   sat(rnd(a * b, 16) + c, 18) in four cycles
// ============================================================================

module round_mult (
    input  logic               clk,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    input  logic signed [17:0] c,
    output logic signed [17:0] y
);

    logic signed [35:0] product;

    mult18 u_mult (.clk(clk), .a(a), .b(b), .p(product));

    // The rounding half and the addend share one adder: c sits above bit 16.
    logic signed [17:0] c_delay [1:2];
    logic signed [36:0] sum;

    always_ff @(posedge clk) begin
        c_delay[1] <= c;
        c_delay[2] <= c_delay[1];
        sum        <= 37'(product) + 37'(signed'({c_delay[2], 16'h8000}));
    end

    // saturate
    logic signed [20:0] scaled;

    assign scaled = 21'(sum >>> 16);

    always_ff @(posedge clk) begin
        if (scaled > 21'sd131071)       y <= 18'sd131071;
        else if (scaled < -21'sd131072) y <= -18'sd131072;
        else                            y <= 18'(scaled);
    end

endmodule
