// ============================================================================
// pps_timer.sv   PPS capture and frames-since-PPS tag
// ============================================================================

module pps_timer (
    input  logic        clk,
    input  logic        rst,
    input  logic        pps,
    input  logic [4:0]  tl_slot,
    input  logic [31:0] tl_frame,
    output logic [23:0] pps_tag,
    output logic [31:0] pps_frame,
    output logic        pps_event
);

    logic pps_sync;
    logic pps_last;
    logic pending;

    cdc_sync u_pps_sync (
        .clk (clk),
        .rst (rst),
        .d   (pps),
        .q   (pps_sync)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst) pps_last <= 1'b0;
        else     pps_last <= pps_sync;
    end

    assign pps_event = pps_sync && !pps_last;

    // ------------------------------------------------------------------------
    // Tag update before every frame start
    // ------------------------------------------------------------------------
    // The tag moves in the last slot of a frame, so the value seen in slot 0
    // belongs to the frame that starts there.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pps_tag   <= '1;
            pps_frame <= '0;
            pending   <= 1'b0;
        end else begin
            if (pps_event) pps_frame <= tl_frame;

            if (tl_slot == 5'd31) begin
                pending <= 1'b0;
                if (pending || pps_event)  pps_tag <= '0;
                else if (pps_tag != '1)    pps_tag <= pps_tag + 1'b1;
            end else if (pps_event) begin
                pending <= 1'b1;
            end
        end
    end

endmodule
