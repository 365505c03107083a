// ============================================================================
// comb_regs.sv   comb-domain host registers
// ============================================================================

module comb_regs (
    input  logic         clk,
    input  logic         rst,

    input  logic         req_toggle,
    input  logic         req_write,
    input  logic [15:0]  req_addr,
    input  logic [31:0]  req_wdata,
    output logic         done_toggle,
    output logic [31:0]  answer,
    output logic         error,

    // A testbench of the registers alone may leave the gate open.
    input  logic         write_open = 1'b1,

    output logic         cb_wr,
    output logic         cb_rd,
    output logic [15:0]  cb_addr,
    output logic [31:0]  cb_wdata,
    input  logic [31:0]  cb_rdata_in,
    input  logic         cb_ack_in,

    output logic [2:0]   loop_gain_shift,
    output logic         phase_loop_enable,
    output logic [23:0]  target_delay,
    output logic [55:0]  tone_offset,
    output logic [71:0]  fit_weight,
    output logic [71:0]  center_weight,
    input  logic [31:0]  windows
);

    logic [31:0] own_rdata;
    logic        own_ack;

    host_bridge u_bridge (
        .clk         (clk),
        .rst         (rst),
        .req_toggle  (req_toggle),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .done_toggle (done_toggle),
        .answer      (answer),
        .error       (error),
        .bus_wr      (cb_wr),
        .bus_rd      (cb_rd),
        .bus_addr    (cb_addr),
        .bus_wdata   (cb_wdata),
        .bus_rdata   (cb_rdata_in | own_rdata),
        .bus_ack     (cb_ack_in | own_ack)
    );

    // ------------------------------------------------------------------------
    // Write gate
    // ------------------------------------------------------------------------
    // The synchronizer runs through the comb reset, so that a write in the
    // first cycle after the release sees the level of the dsp domain.
    logic writable;

    cdc_sync #(.RESET_VALUE(1'b0)) u_open_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (write_open),
        .q   (writable)
    );

    // ------------------------------------------------------------------------
    // Bus register
    // ------------------------------------------------------------------------
    // The bridge sits by the host pins and the registers by the update loop,
    // so the bus is registered once on its way. A write that the gate
    // refuses goes on as bus_refused, which only WINDOWS acknowledges, so
    // the bridge ends it with the error bit and no register changes.
    logic        bus_wr, bus_rd, bus_refused;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_wr      <= 1'b0;
            bus_rd      <= 1'b0;
            bus_refused <= 1'b0;
        end else begin
            bus_wr      <= cb_wr && writable;
            bus_rd      <= cb_rd;
            bus_refused <= cb_wr && !writable;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        bus_addr  <= cb_addr;
        bus_wdata <= cb_wdata;
    end

    // ========================================================================
    // Address decode
    // ========================================================================
    // The decode is registered as well, so the acknowledge reaches the bridge
    // three cycles after its bus cycle, within the eight that it waits.
    localparam logic [15:0] ENGINE_CONTROL = 16'h1000;
    localparam logic [15:0] TARGET_DELAY   = 16'h1001;
    localparam logic [15:0] WINDOWS        = 16'h1010;

    logic        write_control, write_target;
    logic [3:0]  write_offset, write_fit, write_center;
    logic        read_control, read_target, read_windows;
    logic [3:0]  read_offset, read_fit, read_center;
    logic        access_hit;
    logic [31:0] write_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_control <= 1'b0;
            write_target  <= 1'b0;
            write_offset  <= '0;
            write_fit     <= '0;
            write_center  <= '0;
            read_control  <= 1'b0;
            read_target   <= 1'b0;
            read_windows  <= 1'b0;
            read_offset   <= '0;
            read_fit      <= '0;
            read_center   <= '0;
            access_hit    <= 1'b0;
        end else begin
            write_control <= bus_wr && bus_addr == ENGINE_CONTROL;
            write_target  <= bus_wr && bus_addr == TARGET_DELAY;
            read_control  <= bus_rd && bus_addr == ENGINE_CONTROL;
            read_target   <= bus_rd && bus_addr == TARGET_DELAY;
            read_windows  <= bus_rd && bus_addr == WINDOWS;
            for (int i = 0; i < 4; i++) begin
                write_offset[i] <= bus_wr && bus_addr == 16'h1004 + 16'(i);
                write_fit[i]    <= bus_wr && bus_addr == 16'h1008 + 16'(i);
                write_center[i] <= bus_wr && bus_addr == 16'h100C + 16'(i);
                read_offset[i]  <= bus_rd && bus_addr == 16'h1004 + 16'(i);
                read_fit[i]     <= bus_rd && bus_addr == 16'h1008 + 16'(i);
                read_center[i]  <= bus_rd && bus_addr == 16'h100C + 16'(i);
            end
            // 1000h, 1001h and 1004h to 1010h, without a magnitude compare
            access_hit <= (bus_wr || bus_rd) && (bus_addr[15:4] == 12'h100 && bus_addr[3:1] != 3'b001
                                                 || bus_addr == WINDOWS)
                          || bus_refused && bus_addr == WINDOWS;
        end
    end

    always_ff @(posedge clk) write_data <= bus_wdata;

    // ========================================================================
    // Registers
    // ========================================================================
    logic [8:0]  engine_control;
    logic [13:0] offset [4];
    logic [17:0] fit [4];
    logic [17:0] center [4];

    assign loop_gain_shift   = engine_control[2:0];
    assign phase_loop_enable = engine_control[8];

    for (genvar i = 0; i < 4; i++) begin : g_pack
        assign tone_offset[14*i +: 14]   = offset[i];
        assign fit_weight[18*i +: 18]    = fit[i];
        assign center_weight[18*i +: 18] = center[i];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            engine_control <= 9'h101;
            target_delay   <= '0;
            for (int i = 0; i < 4; i++) begin
                offset[i] <= '0;
                fit[i]    <= '0;
                center[i] <= '0;
            end
        end else begin
            if (write_control) engine_control <= {write_data[8], 5'd0, write_data[2:0]};
            if (write_target)  target_delay   <= write_data[23:0];
            for (int i = 0; i < 4; i++) begin
                if (write_offset[i]) offset[i] <= write_data[13:0];
                if (write_fit[i])    fit[i]    <= write_data[17:0];
                if (write_center[i]) center[i] <= write_data[17:0];
            end
        end
    end

    // read data as an OR of the selected registers
    logic [31:0] read_data;

    always_comb begin
        read_data = ({32{read_control}} & {23'd0, engine_control})
                  | ({32{read_target}}  & {8'd0, target_delay})
                  | ({32{read_windows}} & windows);
        for (int i = 0; i < 4; i++) begin
            read_data |= {32{read_offset[i]}} & 32'(signed'(offset[i]));
            read_data |= {32{read_fit[i]}}    & 32'(signed'(fit[i]));
            read_data |= {32{read_center[i]}} & 32'(signed'(center[i]));
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            own_ack   <= 1'b0;
            own_rdata <= '0;
        end else begin
            own_ack   <= access_hit;
            own_rdata <= read_data;
        end
    end

endmodule
