// ============================================================================
// crossings.sv   two-clock block for the crossing check tests
// ============================================================================

module crossings (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       rst_a,
    input  logic       go,
    output logic       seen,
    output logic [2:0] count_b,
    output logic [3:0] held_b,
    output logic       extra
);

    // ------------------------------------------------------------------------
    // Sending side
    // ------------------------------------------------------------------------
    logic [1:0] state;
    logic [2:0] count;
    logic [2:0] count_gray;
    logic [3:0] value;
    logic       strobe;

    always_ff @(posedge clk_a or posedge rst_a) begin
        if (rst_a) begin
            state      <= '0;
            count      <= '0;
            count_gray <= '0;
            value      <= '0;
            strobe     <= 1'b0;
        end else begin
            state      <= state + 2'(go);
            count      <= count + 1'b1;
            count_gray <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
            if (state == 2'd3) value <= value + 1'b1;
            strobe     <= state == 2'd0;
        end
    end

`ifdef DECODED
    logic busy;
    assign busy = state != 2'd0;
`else
    logic busy;
    always_ff @(posedge clk_a) busy <= state != 2'd0;
`endif

    // ------------------------------------------------------------------------
    // Receiving side
    // ------------------------------------------------------------------------
    logic       busy_first;
    logic       busy_second;
    logic [2:0] bus_first;
    logic [2:0] bus_second;
    logic       strobe_first;
    logic       strobe_second;

    always_ff @(posedge clk_b) begin
        busy_first    <= busy;
        busy_second   <= busy_first;
        strobe_first  <= strobe;
        strobe_second <= strobe_first;
`ifdef BINARY
        bus_first     <= count;
`else
        bus_first     <= count_gray;
`endif
        bus_second    <= bus_first;
    end

`ifdef ONE_FLOP
    assign seen = busy_first && busy_second;
`else
    assign seen = busy_second;
`endif

    assign count_b = bus_second;

    // data held stable while the synchronized strobe takes it
    always_ff @(posedge clk_b) begin
        if (strobe_second) held_b <= value;
    end

    // same clock on the other edge and through an inverter
`ifdef INVERTED
    logic clk_b_n;
    logic busy_fall;
    logic busy_late;
    assign clk_b_n = !clk_b;
    always_ff @(negedge clk_b) busy_fall <= busy_second;
    always_ff @(posedge clk_b_n) busy_late <= busy_fall;
    assign extra = busy_late;
`endif

    // clock formed by logic
`ifdef GATED
    logic clk_gated;
    logic busy_gated;
    assign clk_gated = clk_b && go;
    always_ff @(posedge clk_gated) busy_gated <= busy_second;
    assign extra = busy_gated;
`endif

`ifndef INVERTED
`ifndef GATED
    assign extra = 1'b0;
`endif
`endif

endmodule
