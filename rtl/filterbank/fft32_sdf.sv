// ============================================================================
// fft32_sdf.sv   32-point streaming FFT, five delay-feedback stages
// ============================================================================

module fft32_sdf #(
    parameter TWIDDLE_FILE = "rtl/gen/fft_twiddle.mem"
) (
    input  logic               clk,
    input  logic [4:0]         in_pos,
    input  logic signed [17:0] in_i,
    input  logic signed [17:0] in_q,
    output logic [4:0]         out_pos,
    output logic signed [17:0] out_i,
    output logic signed [17:0] out_q
);

    logic [4:0]         pos    [6];
    logic signed [17:0] data_i [6];
    logic signed [17:0] data_q [6];

    assign pos[0]    = in_pos;
    assign data_i[0] = in_i;
    assign data_q[0] = in_q;

    for (genvar t = 0; t < 5; t++) begin : g_stage
        fft_sdf_stage #(
            .STAGE        (t),
            .TWIDDLE_FILE (TWIDDLE_FILE)
        ) stage (
            .clk     (clk),
            .in_pos  (pos[t]),
            .in_i    (data_i[t]),
            .in_q    (data_q[t]),
            .out_pos (pos[t+1]),
            .out_i   (data_i[t+1]),
            .out_q   (data_q[t+1])
        );
    end

    assign out_pos = pos[5];
    assign out_i   = data_i[5];
    assign out_q   = data_q[5];

endmodule
