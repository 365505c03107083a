// ============================================================================
// host_regs.sv   dsp register bus master and own registers
// ============================================================================

module host_regs #(
    parameter int LANES   = 26,
    parameter int VERSION = 1,
    parameter int RESETS  = 1
) (
    input  logic              clk,
    input  logic [RESETS-1:0] rst,

    input  logic         req_toggle,
    input  logic         req_write,
    input  logic [15:0]  req_addr,
    input  logic [31:0]  req_wdata,
    output logic         done_toggle,
    output logic [31:0]  answer,
    output logic         error,

    output logic         rb_wr,
    output logic         rb_rd,
    output logic [15:0]  rb_addr,
    output logic [31:0]  rb_wdata,
    input  logic [31:0]  rb_rdata_in,
    input  logic         rb_ack_in,

    output logic         align_enable,
    output logic         comb_run,
    output logic         train_enable,
    output logic         untrained_invalid,
    output logic         irq_enable,
    input  logic [3:0]   active_period,
    input  logic [8:0]   status,
    input  logic         pll_c_locked,
    input  logic [31:0]  frame_count,
    output logic [3:0]   comb_period,
    output logic [1:0]   bin_flip,
    input  logic [1:0]   bin_flip_pending,
    input  logic [9:0]   event_set,
    input  logic [31:0]  sat_count0,
    input  logic [31:0]  sat_count1,
    output logic         sat_clear0,
    output logic         sat_clear1,
    input  logic [31:0]  epoch_status,
    input  logic [31:0]  apply_errors,
    input  logic [31:0]  strobes,
    input  logic [31:0]  adc0_clock,
    input  logic [31:0]  adc1_clock,
    output logic [4:0]   reset_request,
    output logic         fe_spi_sck,
    output logic         fe_spi_mosi,
    output logic [2:0]   fe_spi_cs_n,
    input  logic         fe_spi_miso,
    output logic [3:0]   fe_ctrl,
    input  logic [31:0]  pps_frame,
    input  logic [15:0]  link_late,
    output logic [118:0] delay_steps,
    output logic [16:0]  delay_load,
    output logic [2:0]   strobe_phase,
    input  logic [5:0]   strobe_edge_set,

    output logic         host_irq
);

    // The registers take one of RESETS copies of the reset, all equal in
    // every cycle, by the part they sit in: the bus side, the decode and
    // reads, the written registers, and the delay steps by the pins.
    logic rst_bus, rst_decode, rst_write, rst_delay;

    assign rst_bus    = rst[0];
    assign rst_decode = rst[RESETS > 1 ? 1 : 0];
    assign rst_write  = rst[RESETS > 2 ? 2 : 0];
    assign rst_delay  = rst[RESETS > 3 ? 3 : 0];

    // ========================================================================
    // Bus master
    // ========================================================================
    logic [31:0] own_rdata;
    logic        own_ack;

    host_bridge u_bridge (
        .clk         (clk),
        .rst         (rst_bus),
        .req_toggle  (req_toggle),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .done_toggle (done_toggle),
        .answer      (answer),
        .error       (error),
        .bus_wr      (rb_wr),
        .bus_rd      (rb_rd),
        .bus_addr    (rb_addr),
        .bus_wdata   (rb_wdata),
        .bus_rdata   (rb_rdata_in | own_rdata),
        .bus_ack     (rb_ack_in | own_ack)
    );

    // Own register map
    localparam logic [15:0] ID            = 16'h0000;
    localparam logic [15:0] PARAM         = 16'h0001;
    localparam logic [15:0] CONTROL       = 16'h0002;
    localparam logic [15:0] STATUS        = 16'h0003;
    localparam logic [15:0] FRAME_COUNT   = 16'h0004;
    localparam logic [15:0] COMB_PERIOD   = 16'h0005;
    localparam logic [15:0] BIN_FLIP      = 16'h0006;
    localparam logic [15:0] EVENT         = 16'h0007;
    localparam logic [15:0] SAT_COUNT0    = 16'h0008;
    localparam logic [15:0] SAT_COUNT1    = 16'h0009;
    localparam logic [15:0] EPOCH         = 16'h000A;
    localparam logic [15:0] APPLY_ERRORS  = 16'h000B;
    localparam logic [15:0] STROBES       = 16'h000C;
    localparam logic [15:0] ADC0_CLOCK    = 16'h000D;
    localparam logic [15:0] ADC1_CLOCK    = 16'h000E;
    localparam logic [15:0] RESET_REQUEST = 16'h000F;
    localparam logic [15:0] FE_SPI        = 16'h0010;
    localparam logic [15:0] FE_CTRL       = 16'h0011;
    localparam logic [15:0] PPS_TAG       = 16'h0012;
    localparam logic [15:0] LINK_LATE     = 16'h0013;
    localparam logic [15:0] STROBE_EDGES  = 16'h0014;
    localparam logic [15:0] DELAY_FIRST   = 16'h0020;
    localparam logic [15:0] DELAY_LAST    = 16'h0030;

    // ------------------------------------------------------------------------
    // Own bus register
    // ------------------------------------------------------------------------
    // The own registers reach the captures, the front-end pins and the
    // interrupt, so their decode starts from a register of its own. The
    // address compares are registered with it from rb_addr, the addresses up
    // to STROBE_EDGES as one-hot selects. The bridge waits up to eight cycles
    // for the acknowledge.
    logic        own_wr, own_rd;
    logic [4:0]  delay_index;
    logic [31:0] own_wdata;
    logic [20:0] own_select;
    logic        own_hit;
    logic        is_delay;

    (* keep *)
    always_ff @(posedge clk or posedge rst_bus) begin
        if (rst_bus) begin
            own_wr <= 1'b0;
            own_rd <= 1'b0;
        end else begin
            own_wr <= rb_wr;
            own_rd <= rb_rd;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        delay_index <= rb_addr[4:0];
        own_wdata   <= rb_wdata;
        own_select  <= rb_addr <= STROBE_EDGES ? 21'd1 << rb_addr[4:0] : '0;
        is_delay    <= rb_addr >= DELAY_FIRST && rb_addr <= DELAY_LAST;
        own_hit     <= rb_addr <= STROBE_EDGES || (rb_addr >= DELAY_FIRST && rb_addr <= DELAY_LAST);
    end

    // ========================================================================
    // Own registers
    // ========================================================================
    logic [4:0]  control;
    logic [10:0] events;
    logic [5:0]  edges;
    logic [4:0]  fe_spi;
    logic [6:0]  delay [17];
    logic [6:0]  delay_copy [17];
    logic        miso;

    cdc_sync u_miso_sync (
        .clk (clk),
        .rst (rst_write),
        .d   (fe_spi_miso),
        .q   (miso)
    );

    assign {irq_enable, untrained_invalid, train_enable, comb_run, align_enable} = control;
    assign fe_spi_sck  = fe_spi[0];
    assign fe_spi_mosi = fe_spi[1];
    assign fe_spi_cs_n = fe_spi[4:2];

    for (genvar i = 0; i < 17; i++) begin : g_delay
        assign delay_steps[7*i +: 7] = delay[i];
    end

    // ------------------------------------------------------------------------
    // Registered decode
    // ------------------------------------------------------------------------
    // The read multiplexer gathers status from across the die and the written
    // registers drive pins and pulses far apart, so both start from one-hot
    // selects in registers. The acknowledge follows them a cycle later.
    // A delay entry is read out in the decode cycle as well. No write can
    // land between, because the bridge runs one access at a time.
    localparam int OWN = 21;

    logic            access_hit;
    logic [OWN-1:0]  read_select;
    logic [8:0]      delay_value;
    logic            phase_value;
    logic            write_control;
    logic            write_period;
    logic            write_flip;
    logic            write_event;
    logic            write_clear0;
    logic            write_clear1;
    logic            write_reset;
    logic            write_fe_spi;
    logic            write_fe_ctrl;
    logic            write_delay;
    logic            write_edges;

    // strobe entries 0027h, 002Fh and 0030h
    always_comb begin
        case (delay_index)
            5'd7:    phase_value = strobe_phase[0];
            5'd15:   phase_value = strobe_phase[1];
            5'd16:   phase_value = strobe_phase[2];
            default: phase_value = 1'b0;
        endcase
    end

    always_ff @(posedge clk or posedge rst_decode) begin
        if (rst_decode) begin
            access_hit    <= 1'b0;
            read_select   <= '0;
            delay_value   <= '0;
            write_control <= 1'b0;
            write_period  <= 1'b0;
            write_flip    <= 1'b0;
            write_event   <= 1'b0;
            write_clear0  <= 1'b0;
            write_clear1  <= 1'b0;
            write_reset   <= 1'b0;
            write_fe_spi  <= 1'b0;
            write_fe_ctrl <= 1'b0;
            write_delay   <= 1'b0;
            write_edges   <= 1'b0;
        end else begin
            access_hit    <= (own_wr || own_rd) && own_hit;
            for (int k = 0; k < OWN; k++) read_select[k] <= own_rd && own_select[k];
            delay_value   <= own_rd && is_delay ? {phase_value, 1'b0, delay_copy[delay_index]} : 9'd0;
            write_control <= own_wr && own_select[CONTROL[4:0]];
            write_period  <= own_wr && own_select[COMB_PERIOD[4:0]];
            write_flip    <= own_wr && own_select[BIN_FLIP[4:0]];
            write_event   <= own_wr && own_select[EVENT[4:0]];
            write_clear0  <= own_wr && own_select[SAT_COUNT0[4:0]];
            write_clear1  <= own_wr && own_select[SAT_COUNT1[4:0]];
            write_reset   <= own_wr && own_select[RESET_REQUEST[4:0]];
            write_fe_spi  <= own_wr && own_select[FE_SPI[4:0]];
            write_fe_ctrl <= own_wr && own_select[FE_CTRL[4:0]];
            write_delay   <= own_wr && is_delay;
            write_edges   <= own_wr && own_select[STROBE_EDGES[4:0]];
        end
    end

    // PLL C lock loss
    // The lock is seen low after every dsp reset, so only a fall after the
    // reset counts as a loss.
    logic        locked_last;
    logic [10:0] event_pulses;

    assign event_pulses = {locked_last && !pll_c_locked, event_set};

    // writes
    always_ff @(posedge clk or posedge rst_write) begin
        if (rst_write) begin
            locked_last   <= 1'b0;
            control       <= 5'b01000;
            comb_period   <= 4'd13;
            fe_spi        <= 5'b11100;
            fe_ctrl       <= '0;
            events        <= '0;
            bin_flip      <= '0;
            sat_clear0    <= 1'b0;
            sat_clear1    <= 1'b0;
            reset_request <= '0;
            delay_load    <= '0;
            strobe_phase  <= '0;
            edges         <= '0;
        end else begin
            bin_flip      <= '0;
            sat_clear0    <= 1'b0;
            sat_clear1    <= 1'b0;
            reset_request <= '0;
            delay_load    <= '0;
            locked_last   <= pll_c_locked;

            // An event in the cycle of a clearing write stays set.
            if (write_event) events <= (events & ~own_wdata[10:0]) | event_pulses;
            else             events <= events | event_pulses;
            edges <= (write_edges ? 6'd0 : edges) | strobe_edge_set;

            if (write_control) control <= own_wdata[4:0];
            if (write_period && own_wdata[3:0] >= 4'd8 && own_wdata[3:0] <= 4'd13)
                comb_period <= own_wdata[3:0];
            if (write_flip)    bin_flip      <= own_wdata[1:0];
            if (write_clear0)  sat_clear0    <= 1'b1;
            if (write_clear1)  sat_clear1    <= 1'b1;
            if (write_reset)   reset_request <= own_wdata[4:0];
            if (write_fe_spi)  fe_spi        <= own_wdata[4:0];
            if (write_fe_ctrl) fe_ctrl       <= own_wdata[3:0];
            if (write_delay)   delay_load[delay_index] <= 1'b1;

            // Only a host write moves a strobe phase, so realignment and
            // ADC resets keep the board's choice.
            if (write_delay && delay_index == 5'd7)  strobe_phase[0] <= own_wdata[8];
            if (write_delay && delay_index == 5'd15) strobe_phase[1] <= own_wdata[8];
            if (write_delay && delay_index == 5'd16) strobe_phase[2] <= own_wdata[8];
        end
    end

    // Delay steps and their readback copy
    // The steps sit by the input delays on both sides of the die, so reads
    // take a copy of their own next to the read multiplexer. Both are kept.
    // A write reaches the steps through a register on each side, a cycle
    // after the copy, because the input delays move one step at a time
    // towards the value anyway.
    logic [1:0]       side_write;
    logic [1:0][4:0]  side_index;
    logic [1:0][6:0]  side_data;

    (* keep *)
    always_ff @(posedge clk or posedge rst_delay) begin
        if (rst_delay) side_write <= '0;
        else           side_write <= {write_delay && delay_index[3], write_delay && !delay_index[3]};
    end

    (* keep *)
    always_ff @(posedge clk) begin
        for (int side = 0; side < 2; side++) begin
            side_index[side] <= delay_index;
            side_data[side]  <= own_wdata[6:0];
        end
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_delay) begin
        if (rst_delay) begin
            for (int i = 0; i < 17; i++) delay[i] <= '0;
        end else begin
            for (int i = 0; i < 17; i++)
                if (side_write[i / 8 % 2] && side_index[i / 8 % 2] == 5'(i)) delay[i] <= side_data[i / 8 % 2];
        end
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_decode) begin
        if (rst_decode) begin
            for (int i = 0; i < 17; i++) delay_copy[i] <= '0;
        end else if (write_delay) begin
            delay_copy[delay_index] <= own_wdata[6:0];
        end
    end

    // reads
    logic [31:0] read_value;

    always_comb begin
        read_value = {23'd0, delay_value};
        for (int k = 0; k < OWN; k++) begin
            logic [31:0] source;
            case (16'(k))
                ID:            source = 32'h4A50_4642;
                PARAM:         source = {8'd0, 8'(VERSION), 4'd0, active_period, 8'(LANES)};
                CONTROL:       source = {27'd0, control};
                STATUS:        source = {22'd0, pll_c_locked, status};
                FRAME_COUNT:   source = frame_count;
                COMB_PERIOD:   source = {28'd0, comb_period};
                BIN_FLIP:      source = {30'd0, bin_flip_pending};
                EVENT:         source = {21'd0, events};
                SAT_COUNT0:    source = sat_count0;
                SAT_COUNT1:    source = sat_count1;
                EPOCH:         source = epoch_status;
                APPLY_ERRORS:  source = apply_errors;
                STROBES:       source = strobes;
                ADC0_CLOCK:    source = adc0_clock;
                ADC1_CLOCK:    source = adc1_clock;
                FE_SPI:        source = {23'd0, miso, 3'd0, fe_spi};
                FE_CTRL:       source = {28'd0, fe_ctrl};
                PPS_TAG:       source = pps_frame;
                LINK_LATE:     source = {16'd0, link_late};
                STROBE_EDGES:  source = {26'd0, edges};
                default:       source = '0;
            endcase
            read_value = read_value | ({32{read_select[k]}} & source);
        end
    end

    always_ff @(posedge clk or posedge rst_decode) begin
        if (rst_decode) begin
            own_ack   <= 1'b0;
            own_rdata <= '0;
        end else begin
            own_ack   <= access_hit;
            own_rdata <= read_value;
        end
    end

    // ========================================================================
    // Interrupt
    // ========================================================================
    always_ff @(posedge clk or posedge rst_write) begin
        if (rst_write) host_irq <= 1'b0;
        else     host_irq <= control[4] && events != '0;
    end

endmodule
