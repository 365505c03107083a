// ============================================================================
// host_bridge.sv   target side of the host request crossing
// ============================================================================

module host_bridge #(
    parameter int TIMEOUT = 8
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        req_toggle,
    input  logic        req_write,
    input  logic [15:0] req_addr,
    input  logic [31:0] req_wdata,

    output logic        done_toggle,
    output logic [31:0] answer,
    output logic        error,

    output logic        bus_wr,
    output logic        bus_rd,
    output logic [15:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic [31:0] bus_rdata,
    input  logic        bus_ack
);

    logic       req_seen;
    logic       busy;
    logic       serving;
    logic [3:0] timer;
    logic       finish;

    // The synchronizer is never reset, so a domain reset cannot fake a request.
    // It powers up at zero, as the request toggle does, because the power-up
    // reset of dsp is over before an unknown start value would be flushed.
    cdc_sync #(.STAGES(3)) u_req_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (req_toggle),
        .q   (req_seen)
    );

    assign finish = busy && (bus_ack || timer == 4'(TIMEOUT));

    // ------------------------------------------------------------------------
    // Bus cycle
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy      <= 1'b0;
            serving   <= 1'b0;
            timer     <= '0;
            bus_wr    <= 1'b0;
            bus_rd    <= 1'b0;
            bus_addr  <= '0;
            bus_wdata <= '0;
        end else begin
            bus_wr <= 1'b0;
            bus_rd <= 1'b0;
            if (busy) begin
                timer <= timer + 1'b1;
                if (finish) busy <= 1'b0;
            end else if (req_seen != done_toggle) begin
                busy      <= 1'b1;
                serving   <= req_seen;
                timer     <= '0;
                bus_wr    <= req_write;
                bus_rd    <= !req_write;
                bus_addr  <= req_addr;
                bus_wdata <= req_wdata;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Answer
    // ------------------------------------------------------------------------
    // These registers keep running through the domain reset and refuse every
    // request with the error bit, so the host never waits on a held domain.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk) begin
        if (rst) begin
            done_toggle <= req_seen;
            answer      <= '0;
            error       <= 1'b1;
        end else if (finish) begin
            done_toggle <= serving;
            answer      <= bus_ack ? bus_rdata : 32'd0;
            error       <= !bus_ack;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
