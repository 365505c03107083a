// ============================================================================
// sram_regs.sv   sram-domain registers and host data window
// ============================================================================

module sram_regs (
    input  logic        clk,
    input  logic        rst,

    input  logic        rb_wr,
    input  logic        rb_rd,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic [31:0] rb_rdata,
    output logic        rb_ack,

    output logic        capture_enable,
    output logic [47:0] capture_select,
    output logic        capture_restart,
    output logic        snapshot_band,
    output logic [16:0] snapshot_length,
    output logic        snapshot_start,
    output logic        snapshot_release,

    input  logic        comb_playing,
    input  logic        comb_active,
    input  logic        confined,
    input  logic        snapshot_writing,
    input  logic        snapshot_held,
    input  logic [20:0] capture_pointer,
    input  logic [31:0] capture_wraps,
    input  logic [20:0] snapshot_pointer,
    input  logic [31:0] snapshot_frame,
    input  logic        fetch,
    input  logic [6:0]  fetch_level,
    input  logic [8:0]  event_set,
    input  logic        play_start,

    output logic        host_request,
    output logic        host_write,
    output logic [20:0] host_address,
    output logic [35:0] host_wdata,
    input  logic        host_grant,
    input  logic        host_rvalid,
    input  logic [35:0] rdata
);

    localparam logic [7:0] SRAM_CONTROL     = 8'h00;
    localparam logic [7:0] SRAM_COMMAND     = 8'h01;
    localparam logic [7:0] SRAM_STATUS      = 8'h02;
    localparam logic [7:0] SRAM_EVENT       = 8'h03;
    localparam logic [7:0] PLAYOUT_COUNTS   = 8'h04;
    localparam logic [7:0] PLAYOUT_MARGIN   = 8'h05;
    localparam logic [7:0] CAPTURE_POINTER  = 8'h08;
    localparam logic [7:0] CAPTURE_WRAPS    = 8'h09;
    localparam logic [7:0] CAPTURE_SELECT   = 8'h10;
    localparam logic [7:0] SNAPSHOT_LENGTH  = 8'h18;
    localparam logic [7:0] SNAPSHOT_POINTER = 8'h19;
    localparam logic [7:0] SNAPSHOT_FRAME   = 8'h1A;
    localparam logic [7:0] HOST_ADDRESS     = 8'h20;
    localparam logic [7:0] HOST_WDATA_HIGH  = 8'h21;
    localparam logic [7:0] HOST_WDATA       = 8'h22;
    localparam logic [7:0] HOST_RDATA_HIGH  = 8'h23;
    localparam logic [7:0] HOST_RDATA       = 8'h24;

    // ========================================================================
    // Bus register
    // ========================================================================
    // The bridge sits by the host pins, so the bus is registered here before
    // it is decoded, and the decode is registered again before the enables.
    // The acknowledge comes three cycles after the strobe, and the bridge
    // waits up to eight.
    logic        bus_wr, bus_rd;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_wr <= 1'b0;
            bus_rd <= 1'b0;
        end else begin
            bus_wr <= rb_wr;
            bus_rd <= rb_rd;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        bus_addr  <= rb_addr;
        bus_wdata <= rb_wdata;
    end

    // ========================================================================
    // Host data window
    // ========================================================================
    logic        fetching;
    logic        buffer_valid;
    logic [35:0] buffer;
    logic        window_busy;

    assign window_busy = host_request || fetching;

    // ========================================================================
    // Decode
    // ========================================================================
    typedef enum int {
        READ_SELECT, READ_CONTROL, READ_STATUS, READ_EVENT, READ_COUNTS, READ_MARGIN,
        READ_CAPTURE_POINTER, READ_WRAPS, READ_LENGTH, READ_SNAPSHOT_POINTER, READ_FRAME,
        READ_HOST_ADDRESS, READ_WDATA_HIGH, READ_RDATA_HIGH, READ_RDATA, READS
    } read_t;

    logic             page;
    logic [7:0]       offset;
    logic             select_hit;
    logic             select_locked;
    logic             window_locked;
    logic             rdata_ready;
    logic             hit;
    logic [READS-1:0] read_choice;

    assign page       = bus_addr[15:8] == 8'h04;
    assign offset     = bus_addr[7:0];
    assign select_hit = offset[7:3] == CAPTURE_SELECT[7:3];

    // The selects cross to clk_dsp bit by bit, so a write is refused while
    // capture runs. Window registers refuse an access while the previous one
    // is open.
    assign select_locked = bus_wr && capture_enable;
    assign window_locked = bus_wr && window_busy;
    assign rdata_ready   = buffer_valid && !window_busy;

    always_comb begin
        hit         = 1'b0;
        read_choice = '0;
        if (page) begin
            if (select_hit) begin
                hit                      = !select_locked;
                read_choice[READ_SELECT] = 1'b1;
            end
            case (offset)
                SRAM_CONTROL:     begin hit = 1'b1;                  read_choice[READ_CONTROL] = 1'b1; end
                SRAM_COMMAND:           hit = 1'b1;
                SRAM_STATUS:      begin hit = 1'b1;                  read_choice[READ_STATUS] = 1'b1; end
                SRAM_EVENT:       begin hit = 1'b1;                  read_choice[READ_EVENT] = 1'b1; end
                PLAYOUT_COUNTS:   begin hit = 1'b1;                  read_choice[READ_COUNTS] = 1'b1; end
                PLAYOUT_MARGIN:   begin hit = 1'b1;                  read_choice[READ_MARGIN] = 1'b1; end
                CAPTURE_POINTER:  begin hit = 1'b1;                  read_choice[READ_CAPTURE_POINTER] = 1'b1; end
                CAPTURE_WRAPS:    begin hit = 1'b1;                  read_choice[READ_WRAPS] = 1'b1; end
                SNAPSHOT_LENGTH:  begin hit = 1'b1;                  read_choice[READ_LENGTH] = 1'b1; end
                SNAPSHOT_POINTER: begin hit = 1'b1;                  read_choice[READ_SNAPSHOT_POINTER] = 1'b1; end
                SNAPSHOT_FRAME:   begin hit = 1'b1;                  read_choice[READ_FRAME] = 1'b1; end
                HOST_ADDRESS:     begin hit = !window_locked;        read_choice[READ_HOST_ADDRESS] = 1'b1; end
                HOST_WDATA_HIGH:  begin hit = 1'b1;                  read_choice[READ_WDATA_HIGH] = 1'b1; end
                HOST_WDATA:             hit = !window_locked;
                HOST_RDATA_HIGH:  begin hit = buffer_valid;          read_choice[READ_RDATA_HIGH] = 1'b1; end
                HOST_RDATA:       begin hit = bus_rd && rdata_ready; read_choice[READ_RDATA] = 1'b1; end
                default: ;
            endcase
        end
    end

    // Registered selects
    // The state that a refusal looks at (capture enable, window open, buffer
    // valid) changes only through a host access or towards acceptance, so a
    // decision taken a cycle before the access acts still holds when it acts.
    // Each write select repeats the refusal of its own register rather than
    // waiting for the whole hit.
    logic             access_hit;
    logic [READS-1:0] read_select;
    logic [7:0]       write_select;
    logic             write_control;
    logic             write_command;
    logic             write_event;
    logic             write_margin;
    logic             write_length;
    logic             write_host_address;
    logic             write_wdata_high;
    logic             write_host_wdata;
    logic             read_host_rdata;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            access_hit         <= 1'b0;
            read_select        <= '0;
            write_select       <= '0;
            write_control      <= 1'b0;
            write_command      <= 1'b0;
            write_event        <= 1'b0;
            write_margin       <= 1'b0;
            write_length       <= 1'b0;
            write_host_address <= 1'b0;
            write_wdata_high   <= 1'b0;
            write_host_wdata   <= 1'b0;
            read_host_rdata    <= 1'b0;
        end else begin
            access_hit         <= (bus_wr || bus_rd) && hit;
            read_select        <= bus_rd && hit ? read_choice : '0;
            for (int j = 0; j < 8; j++)
                write_select[j] <= bus_wr && page && select_hit && offset[2:0] == 3'(j) && !select_locked;
            write_control      <= bus_wr && page && offset == SRAM_CONTROL;
            write_command      <= bus_wr && page && offset == SRAM_COMMAND;
            write_event        <= bus_wr && page && offset == SRAM_EVENT;
            write_margin       <= bus_wr && page && offset == PLAYOUT_MARGIN;
            write_length       <= bus_wr && page && offset == SNAPSHOT_LENGTH;
            write_host_address <= bus_wr && page && offset == HOST_ADDRESS && !window_locked;
            write_wdata_high   <= bus_wr && page && offset == HOST_WDATA_HIGH;
            write_host_wdata   <= bus_wr && page && offset == HOST_WDATA && !window_locked;
            read_host_rdata    <= bus_rd && page && offset == HOST_RDATA && rdata_ready;
        end
    end

    // ========================================================================
    // Answer
    // ========================================================================
    logic [5:0]  select [8];
    logic [8:0]  events;
    logic [15:0] underruns;
    logic [15:0] starts;
    logic [6:0]  margin;
    logic [31:0] read_value;

    for (genvar j = 0; j < 8; j++) begin : g_select
        assign capture_select[6*j +: 6] = select[j];
    end

    // The address and write data are held by the bridge for the whole access.
    assign read_value =
          ({32{read_select[READ_SELECT]}}           & {26'd0, select[bus_addr[2:0]]})
        | ({32{read_select[READ_CONTROL]}}          & {23'd0, snapshot_band, 7'd0, capture_enable})
        | ({32{read_select[READ_STATUS]}}           & {25'd0, window_busy, buffer_valid, snapshot_held,
                                                       snapshot_writing, confined,
                                                       comb_active && !comb_playing, comb_playing})
        | ({32{read_select[READ_EVENT]}}            & {23'd0, events})
        | ({32{read_select[READ_COUNTS]}}           & {starts, underruns})
        | ({32{read_select[READ_MARGIN]}}           & {25'd0, margin})
        | ({32{read_select[READ_CAPTURE_POINTER]}}  & {11'd0, capture_pointer})
        | ({32{read_select[READ_WRAPS]}}            & capture_wraps)
        | ({32{read_select[READ_LENGTH]}}           & {15'd0, snapshot_length})
        | ({32{read_select[READ_SNAPSHOT_POINTER]}} & {11'd0, snapshot_pointer})
        | ({32{read_select[READ_FRAME]}}            & snapshot_frame)
        | ({32{read_select[READ_HOST_ADDRESS]}}     & {11'd0, host_address})
        | ({32{read_select[READ_WDATA_HIGH]}}       & {28'd0, host_wdata[35:32]})
        | ({32{read_select[READ_RDATA_HIGH]}}       & {28'd0, buffer[35:32]})
        | ({32{read_select[READ_RDATA]}}            & buffer[31:0]);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_ack   <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ack   <= access_hit;
            rb_rdata <= read_value;
        end
    end

    // ========================================================================
    // Registers
    // ========================================================================
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            capture_enable   <= 1'b0;
            snapshot_band    <= 1'b0;
            snapshot_length  <= 17'd118784;
            capture_restart  <= 1'b0;
            snapshot_start   <= 1'b0;
            snapshot_release <= 1'b0;
            for (int j = 0; j < 8; j++) select[j] <= 6'(j);
            events           <= '0;
            underruns        <= '0;
            starts           <= '0;
            margin           <= 7'd64;
        end else begin
            capture_restart  <= 1'b0;
            snapshot_start   <= 1'b0;
            snapshot_release <= 1'b0;

            events <= events | event_set;
            if (event_set[0] && underruns != 16'hFFFF) underruns <= underruns + 1'b1;
            if (play_start) starts <= starts + 1'b1;
            if (fetch && comb_playing && fetch_level < margin) margin <= fetch_level;

            for (int j = 0; j < 8; j++)
                if (write_select[j]) select[j] <= bus_wdata[5:0];

            if (write_control) begin
                capture_enable <= bus_wdata[0];
                snapshot_band  <= bus_wdata[8];
            end
            if (write_command) begin
                snapshot_start   <= bus_wdata[0];
                snapshot_release <= bus_wdata[1];
                capture_restart  <= bus_wdata[2];
            end
            if (write_event)  events          <= (events & ~bus_wdata[8:0]) | event_set;
            if (write_margin) margin          <= 7'd64;
            if (write_length) snapshot_length <= bus_wdata[16:0];
        end
    end

    // ========================================================================
    // Window sequencing
    // ========================================================================
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_request <= 1'b0;
            host_write   <= 1'b0;
            host_address <= '0;
            host_wdata   <= '0;
            fetching     <= 1'b0;
            buffer_valid <= 1'b0;
            buffer       <= '0;
        end else begin
            if (host_grant) begin
                host_request <= 1'b0;
                fetching     <= !host_write;
                if (host_write) host_address <= host_address + 1'b1;
            end

            if (host_rvalid) begin
                fetching     <= 1'b0;
                buffer_valid <= 1'b1;
                buffer       <= rdata;
            end

            if (write_wdata_high) host_wdata[35:32] <= bus_wdata[3:0];

            if (write_host_address) begin
                host_address <= bus_wdata[20:0];
                host_request <= 1'b1;
                host_write   <= 1'b0;
                buffer_valid <= 1'b0;
            end

            if (write_host_wdata) begin
                host_wdata[31:0] <= bus_wdata;
                host_request     <= 1'b1;
                host_write       <= 1'b1;
                buffer_valid     <= 1'b0;
            end

            if (read_host_rdata) begin
                host_address <= host_address + 1'b1;
                host_request <= 1'b1;
                host_write   <= 1'b0;
                buffer_valid <= 1'b0;
            end
        end
    end

endmodule
