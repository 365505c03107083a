// ============================================================================
// farrow_path.sv   Farrow terms and Horner chain for one component
// ============================================================================

module farrow_path (
    input  logic               clk,
    input  logic signed [17:0] s [0:3],
    input  logic [15:0]        f_step1,
    input  logic [15:0]        f_step2,
    input  logic [15:0]        f_step3,
    output logic signed [17:0] y
);

    localparam logic signed [17:0] GAIN = 18'sd87381;

    // ------------------------------------------------------------------------
    // Terms q3..q0
    // ------------------------------------------------------------------------
    logic signed [22:0] triple0, triple1, triple2, outer_diff, outer_sum;

    always_ff @(posedge clk) begin
        triple0    <= 23'(s[0]) + (23'(s[0]) <<< 1);
        triple1    <= 23'(s[1]) + (23'(s[1]) <<< 1);
        triple2    <= 23'(s[2]) + (23'(s[2]) <<< 1);
        outer_diff <= 23'(s[3]) - 23'(s[0]);
        outer_sum  <= 23'(s[3]) + (23'(s[0]) <<< 1);
    end

    logic signed [22:0] n3, n2, n1, n0;

    always_ff @(posedge clk) begin
        n3 <= (triple1 - triple2) + outer_diff;
        n2 <= (triple0 + triple2) - (triple1 <<< 1);
        n1 <= ((triple2 <<< 1) - triple1) - outer_sum;
        n0 <= triple1 <<< 1;
    end

    // The range tests are made on n, beside the rounding adder instead of
    // behind it. They equal the tests on the rounded value, because every
    // term stays within 2^21 and n + 4 cannot wrap.
    function automatic logic signed [17:0] round3(input logic signed [22:0] n);
        logic signed [22:0] r;
        r = (n + 23'sd4) >>> 3;
        if (n >= 23'sd1048572)       return 18'sd131071;
        else if (n < -23'sd1048580)  return -18'sd131072;
        else                         return 18'(r);
    endfunction

    logic signed [17:0] q3, q2, q1, q0;

    always_ff @(posedge clk) begin
        q3 <= round3(n3);
        q2 <= round3(n2);
        q1 <= round3(n1);
        q0 <= round3(n0);
    end

    // ------------------------------------------------------------------------
    // Horner steps
    // ------------------------------------------------------------------------
    logic signed [17:0] q1_d [1:4];
    logic signed [17:0] q0_d [1:8];

    always_ff @(posedge clk) begin
        q1_d[1] <= q1;
        q0_d[1] <= q0;
        for (int k = 2; k <= 4; k++) q1_d[k] <= q1_d[k-1];
        for (int k = 2; k <= 8; k++) q0_d[k] <= q0_d[k-1];
    end

    logic signed [17:0] h2, h1, h0;

    round_mult u_step1 (.clk(clk), .a(q3), .b(18'(f_step1)), .c(q2),      .y(h2));
    round_mult u_step2 (.clk(clk), .a(h2), .b(18'(f_step2)), .c(q1_d[4]), .y(h1));
    round_mult u_step3 (.clk(clk), .a(h1), .b(18'(f_step3)), .c(q0_d[8]), .y(h0));
    round_mult u_gain  (.clk(clk), .a(h0), .b(GAIN),         .c('0),      .y(y));

endmodule
