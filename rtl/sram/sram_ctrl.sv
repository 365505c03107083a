// ============================================================================
// sram_ctrl.sv   pipelined SRAM round scheduler and pad pipeline
// ============================================================================

module sram_ctrl (
    input  logic        clk,
    input  logic        rst,
    input  logic        clk_forward,
    input  logic        rst_forward,

    input  logic        comb_request,
    input  logic [20:0] comb_address,
    output logic        comb_grant,
    output logic        comb_rvalid,

    input  logic        snapshot_request,
    input  logic [20:0] snapshot_address,
    output logic        snapshot_grant,
    output logic        snapshot_pop,
    input  logic [35:0] snapshot_wdata,

    input  logic        capture_request,
    input  logic [20:0] capture_address,
    output logic        capture_grant,
    output logic        capture_pop,
    input  logic [35:0] capture_wdata,

    input  logic        host_request,
    input  logic        host_write,
    input  logic [20:0] host_address,
    input  logic [35:0] host_wdata,
    output logic        host_grant,
    output logic        host_rvalid,

    output logic [35:0] rdata,

    output logic        sram_clk,
    output logic [20:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_oe_n,
    output logic        sram_adv_n
);

    localparam logic [1:0] COMB     = 2'd0;
    localparam logic [1:0] SNAPSHOT = 2'd1;
    localparam logic [1:0] CAPTURE  = 2'd2;
    localparam logic [1:0] HOST     = 2'd3;

    localparam logic [3:0] STREAM_SLOT  = 4'd0;
    localparam logic [3:0] CAPTURE_SLOT = 4'd10;
    localparam logic [3:0] HOST_SLOT    = 4'd12;

    // ========================================================================
    // Round schedule
    // ========================================================================
    // A round is 16 cycles: 8 stream words, two idle cycles, 2 capture
    // writes, one host access and three idle cycles. Every read-to-write
    // change has at least two idle cycles, because the SRAM may still drive
    // its last read word when a write one cycle later starts driving the bus.
    logic [3:0]  slot;
    logic        burst_busy;
    logic [2:0]  burst_left;
    logic [20:0] burst_address;
    logic        burst_write;
    logic [1:0]  burst_client;

    logic        cmd_valid;
    logic        cmd_write;
    logic [1:0]  cmd_client;
    logic [20:0] cmd_address;

    // Requests are registered. One cycle of age is safe, because a level
    // only falls through the bursts of this scheduler, which are over
    // before the next slot of the same client.
    logic comb_wants;
    logic snapshot_wants;
    logic capture_wants;
    logic host_wants;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            comb_wants     <= 1'b0;
            snapshot_wants <= 1'b0;
            capture_wants  <= 1'b0;
            host_wants     <= 1'b0;
        end else begin
            comb_wants     <= comb_request;
            snapshot_wants <= snapshot_request;
            capture_wants  <= capture_request;
            host_wants     <= host_request && !host_grant;
        end
    end

    assign comb_grant     = slot == STREAM_SLOT && comb_wants;
    assign snapshot_grant = slot == STREAM_SLOT && !comb_wants && snapshot_wants;
    assign capture_grant  = slot == CAPTURE_SLOT && capture_wants;
    assign host_grant     = slot == HOST_SLOT && host_wants;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot          <= '0;
            burst_busy    <= 1'b0;
            burst_left    <= '0;
            burst_address <= '0;
            burst_write   <= 1'b0;
            burst_client  <= COMB;
            cmd_valid     <= 1'b0;
            cmd_write     <= 1'b0;
            cmd_client    <= COMB;
            cmd_address   <= '0;
        end else begin
            slot      <= slot + 1'b1;
            cmd_valid <= 1'b0;

            if (comb_grant || snapshot_grant) begin
                burst_busy    <= 1'b1;
                burst_left    <= 3'd7;
                burst_write   <= snapshot_grant;
                burst_client  <= snapshot_grant ? SNAPSHOT : COMB;
                burst_address <= (snapshot_grant ? snapshot_address : comb_address) + 1'b1;
                cmd_valid     <= 1'b1;
                cmd_write     <= snapshot_grant;
                cmd_client    <= snapshot_grant ? SNAPSHOT : COMB;
                cmd_address   <= snapshot_grant ? snapshot_address : comb_address;
            end else if (capture_grant) begin
                burst_busy    <= 1'b1;
                burst_left    <= 3'd1;
                burst_write   <= 1'b1;
                burst_client  <= CAPTURE;
                burst_address <= capture_address + 1'b1;
                cmd_valid     <= 1'b1;
                cmd_write     <= 1'b1;
                cmd_client    <= CAPTURE;
                cmd_address   <= capture_address;
            end else if (host_grant) begin
                cmd_valid     <= 1'b1;
                cmd_write     <= host_write;
                cmd_client    <= HOST;
                cmd_address   <= host_address;
            end else if (burst_busy) begin
                cmd_valid     <= 1'b1;
                cmd_write     <= burst_write;
                cmd_client    <= burst_client;
                cmd_address   <= burst_address;
                burst_address <= burst_address + 1'b1;
                burst_left    <= burst_left - 1'b1;
                if (burst_left == 3'd1) burst_busy <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Command pipeline
    // ========================================================================
    // Stage k holds the command that was in cmd_* k cycles earlier. A stage
    // of fabric registers sits between cmd_* and the pad registers, so the
    // SRAM cycle is stage 2. The extra stage lets the pad side be placed at
    // the pins while the client multiplexers stay near the clients.
    localparam int STAGES = 8;

    logic [STAGES:1]      pipe_valid;
    logic [STAGES:1]      pipe_write;
    logic [1:0]           pipe_client [1:STAGES];
    logic [STAGES:1]      pipe_read;
    logic [35:0]          wdata;
    logic [35:0]          wdata_pad;
    logic [35:0]          host_held;
    logic [35:0]          drive;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pipe_valid <= '0;
            pipe_write <= '0;
            for (int k = 1; k <= STAGES; k++) pipe_client[k] <= COMB;
        end else begin
            pipe_valid[1]  <= cmd_valid;
            pipe_write[1]  <= cmd_write;
            pipe_client[1] <= cmd_client;
            for (int k = 2; k <= STAGES; k++) begin
                pipe_valid[k]  <= pipe_valid[k-1];
                pipe_write[k]  <= pipe_write[k-1];
                pipe_client[k] <= pipe_client[k-1];
            end
        end
    end

    assign pipe_read      = pipe_valid & ~pipe_write;

    // write data: popped in stage 1, on the pads in stage 4
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            snapshot_pop <= 1'b0;
            capture_pop  <= 1'b0;
        end else begin
            snapshot_pop <= cmd_valid && cmd_write && cmd_client == SNAPSHOT;
            capture_pop  <= cmd_valid && cmd_write && cmd_client == CAPTURE;
        end
    end

    // The host data is held from the grant, because the register block may
    // take the next word before the pipeline reaches stage 1.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            wdata     <= '0;
            wdata_pad <= '0;
            host_held <= '0;
        end else begin
            if (host_grant) host_held <= host_wdata;
            if (pipe_valid[1] && pipe_write[1]) begin
                case (pipe_client[1])
                    SNAPSHOT: wdata <= snapshot_wdata;
                    CAPTURE:  wdata <= capture_wdata;
                    default:  wdata <= host_held;
                endcase
            end
            wdata_pad <= wdata;
        end
    end

    // The output enable is kept once per pin, so that synthesis does not
    // merge the copies into one flip-flop with a fan-out along the edge.
    for (genvar i = 0; i < 36; i++) begin : g_drive
        (* keep *)
        always_ff @(posedge clk or posedge rst) begin
            if (rst) drive[i] <= 1'b0;
            else     drive[i] <= pipe_valid[3] && pipe_write[3];
        end
    end

    // read data: on the pads at the end of stage 5, out of the IDDR in
    // stage 7, registered at the pins and again for the clients
    logic [35:0] dq_in;
    logic [35:0] dq_rise;
    logic [35:0] dq_out;
    logic [35:0] rdata_pad;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rdata_pad   <= '0;
            rdata       <= '0;
            comb_rvalid <= 1'b0;
            host_rvalid <= 1'b0;
        end else begin
            rdata_pad   <= dq_rise;
            rdata       <= rdata_pad;
            comb_rvalid <= pipe_read[8] && pipe_client[8] == COMB;
            host_rvalid <= pipe_read[8] && pipe_client[8] == HOST;
        end
    end

    // ========================================================================
    // Pads
    // ========================================================================
    // Every output leaves an I/O register on clk so that clock to pad is the
    // same on every pin. Byte writes are tied low on the board.
    logic [20:0] pad_address;
    logic        pad_ce_n;
    logic        pad_we_n;
    logic        pad_oe_n;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pad_address <= '0;
            pad_ce_n    <= 1'b1;
            pad_we_n    <= 1'b1;
            pad_oe_n    <= 1'b1;
        end else begin
            pad_address <= cmd_address;
            pad_ce_n    <= !cmd_valid;
            pad_we_n    <= !(cmd_valid && cmd_write);
            pad_oe_n    <= !(pipe_read[2] || pipe_read[3] || pipe_read[4] || pipe_read[5]);
        end
    end

    assign sram_adv_n = 1'b0;

    ODDRX1F u_clk_pad (
        .SCLK (clk_forward),
        .RST  (rst_forward),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sram_clk)
    );

    for (genvar i = 0; i < 21; i++) begin : g_addr
        ODDRX1F u_pad (
            .SCLK (clk),
            .RST  (rst),
            .D0   (pad_address[i]),
            .D1   (pad_address[i]),
            .Q    (sram_addr[i])
        );
    end

    // The control pads have no reset of their own, because an ODDRX1F
    // resets low and that would select the SRAM. Their inputs reset high,
    // so they go idle at the first edge.
    ODDRX1F u_ce_pad (
        .SCLK (clk), .RST (1'b0), .D0 (pad_ce_n), .D1 (pad_ce_n), .Q (sram_ce_n)
    );
    ODDRX1F u_we_pad (
        .SCLK (clk), .RST (1'b0), .D0 (pad_we_n), .D1 (pad_we_n), .Q (sram_we_n)
    );
    ODDRX1F u_oe_pad (
        .SCLK (clk), .RST (1'b0), .D0 (pad_oe_n), .D1 (pad_oe_n), .Q (sram_oe_n)
    );

    for (genvar i = 0; i < 36; i++) begin : g_dq
        ODDRX1F u_out (
            .SCLK (clk),
            .RST  (rst),
            .D0   (wdata_pad[i]),
            .D1   (wdata_pad[i]),
            .Q    (dq_out[i])
        );

        assign sram_dq[i] = drive[i] ? dq_out[i] : 1'bz;
        assign dq_in[i]   = sram_dq[i];

        IDDRX1F u_in (
            .D    (dq_in[i]),
            .SCLK (clk),
            .RST  (rst),
            .Q0   (dq_rise[i]),
            .Q1   ()
        );
    end

endmodule
