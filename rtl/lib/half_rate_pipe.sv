// ============================================================================
// half_rate_pipe.sv   dsp cycles in pairs to clk_half and back
// ============================================================================

module half_rate_pipe #(
    parameter int IN_WIDTH  = 8,
    parameter int OUT_WIDTH = 8
) (
    input  logic                 clk_dsp,
    input  logic                 rst_dsp,
    input  logic                 even_cycle,
    input  logic [IN_WIDTH-1:0]  in_data,
    output logic [OUT_WIDTH-1:0] out_data,
    output logic [OUT_WIDTH-1:0] out_next,

    input  logic                 clk_half,
    input  logic                 rst_half,
    output logic [IN_WIDTH-1:0]  step_first,
    output logic [IN_WIDTH-1:0]  step_second,
    input  logic [OUT_WIDTH-1:0] result_first,
    input  logic [OUT_WIDTH-1:0] result_second
);

    // ------------------------------------------------------------------------
    // Pairs (dsp to half)
    // ------------------------------------------------------------------------
    // The pair register loads at the edge after an even cycle, which clk_half
    // does not share, so the crossing has 10 ns of setup and of hold. None of
    // these registers takes the crossing reset, which travels in the data.
    logic [IN_WIDTH-1:0] held;
    logic [IN_WIDTH-1:0] pair_first;
    logic [IN_WIDTH-1:0] pair_second;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            held        <= '0;
            pair_first  <= '0;
            pair_second <= '0;
        end else begin
            held <= in_data;
            if (even_cycle) begin
                pair_first  <= held;
                pair_second <= in_data;
            end
        end
    end

    always_ff @(posedge clk_half or posedge rst_half) begin
        if (rst_half) begin
            step_first  <= '0;
            step_second <= '0;
        end else begin
            step_first  <= pair_first;
            step_second <= pair_second;
        end
    end

    // ------------------------------------------------------------------------
    // Results (half to dsp)
    // ------------------------------------------------------------------------
    logic [OUT_WIDTH-1:0] result_first_reg;
    logic [OUT_WIDTH-1:0] result_second_reg;
    logic [OUT_WIDTH-1:0] capture_first;
    logic [OUT_WIDTH-1:0] capture_second;

    always_ff @(posedge clk_half or posedge rst_half) begin
        if (rst_half) begin
            result_first_reg  <= '0;
            result_second_reg <= '0;
        end else begin
            result_first_reg  <= result_first;
            result_second_reg <= result_second;
        end
    end

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            capture_first  <= '0;
            capture_second <= '0;
            out_data       <= '0;
        end else begin
            if (even_cycle) begin
                capture_first  <= result_first_reg;
                capture_second <= result_second_reg;
            end
            out_data <= out_next;
        end
    end

    assign out_next = even_cycle ? capture_second : capture_first;

endmodule
