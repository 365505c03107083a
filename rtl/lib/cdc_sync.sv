// ============================================================================
// cdc_sync.sv   multi-flop level synchronizer
// ============================================================================

module cdc_sync #(
    parameter int   WIDTH       = 1,
    parameter int   STAGES      = 2,
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // Each bit is synchronized alone, so only single-bit or Gray-coded
    // buses may be passed through. The stages start at the reset value, as
    // the GSR leaves them, because host_bridge reads its chain, which has no
    // reset, in a power-up reset that is shorter than the chain.
    (* keep *) logic [WIDTH-1:0] stage [STAGES];

    initial for (int i = 0; i < STAGES; i++) stage[i] = {WIDTH{RESET_VALUE}};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int i = 0; i < STAGES; i++) stage[i] <= {WIDTH{RESET_VALUE}};
        end else begin
            stage[0] <= d;
            for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
        end
    end

    assign q = stage[STAGES-1];

endmodule
