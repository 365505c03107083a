// ============================================================================
// sine_lookup.sv   quarter-wave sine and cosine, 13-bit phase
// ============================================================================

module sine_lookup #(
    parameter SINE_FILE = "rtl/gen/sine_table.mem"
) (
    input  logic               clk,
    input  logic [12:0]        phase,
    output logic signed [17:0] sine,
    output logic signed [17:0] cosine
);

    localparam logic signed [17:0] FULL = 18'sd131071;

    (* ram_style = "block" *) logic [17:0] table_rom [2048];
    initial $readmemh(SINE_FILE, table_rom);

    // ------------------------------------------------------------------------
    // Quadrant fold
    // ------------------------------------------------------------------------
    // The folded address goes straight to the block RAM's own address
    // register, and the RAM output is registered before the sign, so the
    // RAM's long clock-to-output delay sees no logic.
    logic [12:0] phase_cos;
    logic [10:0] address_sin, address_cos;
    logic        peak_sin, peak_cos, negate_sin, negate_cos;

    assign phase_cos   = phase + 13'd2048;
    assign address_sin = phase[11]     ? 11'(12'd2048 - {1'b0, phase[10:0]})     : phase[10:0];
    assign address_cos = phase_cos[11] ? 11'(12'd2048 - {1'b0, phase_cos[10:0]}) : phase_cos[10:0];

    always_ff @(posedge clk) begin
        peak_sin   <= phase[11]     && phase[10:0] == '0;
        peak_cos   <= phase_cos[11] && phase_cos[10:0] == '0;
        negate_sin <= phase[12];
        negate_cos <= phase_cos[12];
    end

    // ------------------------------------------------------------------------
    // Table read and sign
    // ------------------------------------------------------------------------
    logic [17:0] read_sin, read_cos, magnitude_sin, magnitude_cos;
    logic        peak_sin_d, peak_cos_d, negate_sin_d, negate_cos_d;

    always_ff @(posedge clk) begin
        read_sin      <= table_rom[address_sin];
        read_cos      <= table_rom[address_cos];
        magnitude_sin <= read_sin;
        magnitude_cos <= read_cos;
        peak_sin_d    <= peak_sin;
        peak_cos_d    <= peak_cos;
        negate_sin_d  <= negate_sin;
        negate_cos_d  <= negate_cos;
    end

    function automatic logic signed [17:0] signed_value(input logic [17:0] value, input logic top,
                                                         input logic minus);
        logic signed [17:0] base;
        base = top ? FULL : $signed(value);
        return minus ? -base : base;
    endfunction

    always_ff @(posedge clk) begin
        sine   <= signed_value(magnitude_sin, peak_sin_d, negate_sin_d);
        cosine <= signed_value(magnitude_cos, peak_cos_d, negate_cos_d);
    end

endmodule
