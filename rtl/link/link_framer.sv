// ============================================================================
// link_framer.sv   link frame assembly, CRC and timed release
// ============================================================================

module link_framer #(
    parameter int LANES   = 26,
    parameter int RELEASE = 512,
    parameter int EPOCH_LAG = 0,
    parameter int RESETS  = 1
) (
    input  logic              clk,
    input  logic [RESETS-1:0] rst,

    input  logic [4:0]  tl_slot,
    input  logic [31:0] tl_frame,

    input  logic        rq0_valid,
    input  logic [4:0]  rq0_slot,
    input  logic [31:0] rq0_frame,
    input  logic [7:0]  rq0_i,
    input  logic [7:0]  rq0_q,
    input  logic        rq0_invalid,

    input  logic        rq1_valid,
    input  logic [4:0]  rq1_slot,
    input  logic [31:0] rq1_frame,
    input  logic [7:0]  rq1_i,
    input  logic [7:0]  rq1_q,
    input  logic        rq1_invalid,

    input  logic        ref_lost,
    input  logic        adc0_lost,
    input  logic        adc1_lost,
    input  logic        aligned,
    input  logic        training_frozen,
    input  logic [23:0] pps_tag,
    input  logic [7:0]  epoch,

    output logic        lf_valid,
    output logic        lf_first,
    output logic [31:0] lf_word,

    output logic        late_event,
    output logic [15:0] late_count
);

    // The framer's registers take one of RESETS copies of its reset, all
    // equal in every cycle (reset_copies), by the part of the framer they
    // sit in: the port registers, the buffer writes and slot checks, the
    // release, and the read pipeline. With one copy all four are the same.
    logic rst_port, rst_write, rst_release, rst_read;

    assign rst_port    = rst[0];
    assign rst_write   = rst[RESETS > 1 ? 1 : 0];
    assign rst_release = rst[RESETS > 2 ? 2 : 0];
    assign rst_read    = rst[RESETS > 3 ? 3 : 0];

    localparam int         BUFFERED   = RELEASE / 32;
    localparam int         TAG_WORD   = LANES + 3;
    localparam logic [4:0] FLAGS_LOW  = 5'(LANES + 1);
    localparam logic [4:0] FLAGS_HIGH = 5'(LANES + 2);
    localparam logic [31:0] LATE_FLAGS_HIGH = 32'((64'd1 << (2 * LANES - 32)) - 1);

    initial begin
        assert (BUFFERED == 16) else $error("link_framer: buffer sized for 16 frames");
        assert (LANES % 2 == 0 && LANES >= 16 && LANES <= 26)
            else $error("link_framer: LANES must be even, 16 to 26");
    end

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] data);
        logic [31:0] c;
        c = crc;
        for (int i = 31; i >= 0; i--) begin
            if (c[31] ^ data[i]) c = {c[30:0], 1'b0} ^ 32'h04C11DB7;
            else                 c = {c[30:0], 1'b0};
        end
        return c;
    endfunction

    // With a word as wide as the CRC, the step depends on crc ^ data only,
    // and bit k of the result is the parity of that sum under row k.
    function automatic logic [31:0] crc_row(input int k);
        logic [31:0] row;
        logic [31:0] column;
        for (int j = 0; j < 32; j++) begin
            column = crc_step(32'd0, 32'd1 << j);
            row[j] = column[k];
        end
        return row;
    endfunction

    // ========================================================================
    // Arrival side
    // ========================================================================
    // Both streams come from lane paths far across the die, so they are
    // registered at the ports before any decode, and kept apart from other
    // registers of the same streams. The completion marks run two cycles
    // and the buffer writes three cycles behind the ports. The release is
    // timed by the timeline alone, so this moves no output.
    logic        band0_valid;
    logic [4:0]  band0_slot;
    logic [31:0] band0_frame;
    logic [15:0] band0_sample;
    logic        band0_invalid;
    logic        band1_valid;
    logic [4:0]  band1_slot;
    logic [31:0] band1_frame;
    logic [15:0] band1_sample;
    logic        band1_invalid;

    (* keep *)
    always_ff @(posedge clk or posedge rst_port) begin
        if (rst_port) begin
            band0_valid   <= 1'b0;
            band0_slot    <= '0;
            band0_frame   <= '0;
            band0_sample  <= '0;
            band0_invalid <= 1'b0;
            band1_valid   <= 1'b0;
            band1_slot    <= '0;
            band1_frame   <= '0;
            band1_sample  <= '0;
            band1_invalid <= 1'b0;
        end else begin
            band0_valid   <= rq0_valid;
            band0_slot    <= rq0_slot;
            band0_frame   <= rq0_frame;
            band0_sample  <= {rq0_i, rq0_q};
            band0_invalid <= rq0_invalid;
            band1_valid   <= rq1_valid;
            band1_slot    <= rq1_slot;
            band1_frame   <= rq1_frame;
            band1_sample  <= {rq1_i, rq1_q};
            band1_invalid <= rq1_invalid;
        end
    end

    // The streams follow the timeline, so a write never reaches the frame
    // under read, and no_rw_check lets the RAM map without the read-first
    // emulation logic.
    (* no_rw_check *)
    logic [31:0] frame_ram [512];
    logic        ram_we;
    logic [8:0]  ram_waddr;
    logic [31:0] ram_wdata;

    logic [3:0]  index_in;
    logic [15:0] even0;
    logic [15:0] even1;
    logic [63:0] flags;
    logic        defer_we;
    logic [8:0]  defer_addr;
    logic [31:0] defer_data;

    assign index_in = band0_frame[3:0];

    // Write stage
    // The slot decodes of the buffer writes are registered beside the words,
    // a cycle behind the port registers, so that no compare lies in front of
    // the write select.
    logic        write_slot;
    logic        write_flags_low;
    logic        write_flags_high;
    logic        write_odd;
    logic [4:0]  write_lane;
    logic [3:0]  write_index;
    logic [4:0]  write_word0;
    logic [4:0]  write_word1;
    logic [15:0] write_sample0;
    logic [15:0] write_sample1;
    logic        write_invalid0;
    logic        write_invalid1;

    always_ff @(posedge clk or posedge rst_port) begin
        if (rst_port) begin
            write_slot       <= 1'b0;
            write_flags_low  <= 1'b0;
            write_flags_high <= 1'b0;
        end else begin
            write_slot       <= band0_valid && band0_slot < 5'(LANES);
            write_flags_low  <= band0_valid && band0_slot == FLAGS_LOW;
            write_flags_high <= band0_valid && band0_slot == FLAGS_HIGH;
        end
    end

    always_ff @(posedge clk) begin
        write_odd      <= band0_slot[0];
        write_lane     <= band0_slot;
        write_index    <= band0_frame[3:0];
        write_word0    <= 5'd3 + {1'b0, band0_slot[4:1]};
        write_word1    <= 5'(3 + LANES / 2) + {1'b0, band0_slot[4:1]};
        write_sample0  <= band0_sample;
        write_sample1  <= band1_sample;
        write_invalid0 <= band0_invalid;
        write_invalid1 <= band1_invalid;
    end

    // lane pairs and flags
    always_ff @(posedge clk or posedge rst_port) begin
        if (rst_port) begin
            even0      <= '0;
            even1      <= '0;
            flags      <= '0;
            defer_we   <= 1'b0;
            defer_addr <= '0;
            defer_data <= '0;
        end else begin
            defer_we <= 1'b0;
            if (write_slot) begin
                flags[{1'b0, write_lane}]             <= write_invalid0;
                flags[6'(LANES) + {1'b0, write_lane}] <= write_invalid1;
                if (!write_odd) begin
                    even0 <= write_sample0;
                    even1 <= write_sample1;
                end else begin
                    defer_we   <= 1'b1;
                    defer_addr <= {write_index, write_word1};
                    defer_data <= {even1, write_sample1};
                end
            end
        end
    end

    // Band 0 is written in its odd slot and band 1 one cycle later, so the
    // single write port never sees two words at once.
    logic write_pair;
    logic write_defer;
    logic write_low;
    logic write_high;

    assign write_pair  = write_slot && write_odd;
    assign write_defer = defer_we && !write_pair;
    assign write_low   = write_flags_low && !defer_we;
    assign write_high  = write_flags_high && !defer_we;

    always_ff @(posedge clk or posedge rst_write) begin
        if (rst_write) begin
            ram_we    <= 1'b0;
            ram_waddr <= '0;
            ram_wdata <= '0;
        end else begin
            ram_we    <= write_pair || defer_we || write_low || write_high;
            ram_wdata <= ({32{write_pair}}  & {even0, write_sample0})
                       | ({32{write_defer}} & defer_data)
                       | ({32{write_low}}   & flags[31:0])
                       | ({32{write_high}}  & flags[63:32]);
            if (write_defer)     ram_waddr <= defer_addr;
            else if (write_pair) ram_waddr <= {write_index, write_word0};
            else                 ram_waddr <= {write_index, write_high ? 5'd2 : 5'd1};
        end
    end

    always_ff @(posedge clk) begin
        if (ram_we) frame_ram[ram_waddr] <= ram_wdata;
    end

    // slot checks
    // A slot continues the frame when it follows the previous slot of band 0
    // with the same frame number. Chained from slot 0, this is the same as
    // comparing every slot with the frame number of slot 0.
    logic        check_valid;
    logic        check_pair;
    logic        check_step;
    logic        check_first;
    logic        check_end;
    logic [4:0]  check_slot;
    logic [31:0] check_frame;
    logic [15:0] check_entry;
    logic        check_tag_match;
    logic [15:0] next_release;

    always_ff @(posedge clk or posedge rst_write) begin
        if (rst_write) begin
            check_valid     <= 1'b0;
            check_pair      <= 1'b0;
            check_step      <= 1'b0;
            check_first     <= 1'b0;
            check_end       <= 1'b0;
            check_slot      <= '0;
            check_frame     <= '0;
            check_entry     <= '0;
            check_tag_match <= 1'b0;
        end else begin
            check_valid     <= band0_valid;
            check_pair      <= band1_valid && band1_slot == band0_slot && band1_frame == band0_frame;
            check_step      <= band0_slot == check_slot + 1'b1 && band0_frame == check_frame;
            check_first     <= band0_slot == 5'd0;
            check_end       <= band0_valid && band0_slot == 5'd31;
            check_slot      <= band0_slot;
            check_frame     <= band0_frame;
            check_entry     <= 16'd1 << index_in;
            check_tag_match <= band0_frame[11:4] == next_release[11:4];
        end
    end

    // completion
    // Slot 31 never starts a chain, so a frame closes on a continued slot.
    logic chain;
    logic chain_ok;
    logic complete_write;

    assign chain_ok       = check_valid && check_pair && (check_first || (chain && check_step));
    assign complete_write = check_end && check_pair && chain && check_step;

    always_ff @(posedge clk or posedge rst_write) begin
        if (rst_write) chain <= 1'b0;
        else     chain <= chain_ok;
    end

    // ========================================================================
    // Timeline side
    // ========================================================================
    // The release is prepared a cycle ahead, and only the frame check is left
    // to the release cycle. The registers are kept so that synthesis does not
    // merge them with the timeline registers of the filterbanks, which sit
    // far apart on the die.
    logic        started;
    logic [4:0]  next_slot;
    logic        before_last;
    logic        wrap;
    logic [31:0] next_frame;
    logic        release_wraps;
    logic [4:0]  history;
    logic        ready;
    logic        release_always;
    logic        release_if_on;
    logic        count_always;
    logic        count_if_on;

    logic        in_order;
    logic        frame_match;
    logic        restart;
    logic        may_release;
    logic        late_full;
    logic        frame_late;

    assign in_order    = tl_slot == next_slot;
    assign frame_match = tl_frame == next_frame;
    assign restart     = !started || !in_order || (wrap && !frame_match);

    // Slot 31 in order never follows a wrap, so no frame compare is needed
    assign may_release = tl_slot == 5'd31 && before_last && started && history >= 5'(BUFFERED - 1);

    (* keep *)
    always_ff @(posedge clk or posedge rst_release) begin
        if (rst_release) begin
            started        <= 1'b0;
            next_slot      <= 5'd1;
            before_last    <= 1'b0;
            wrap           <= 1'b0;
            next_frame     <= '0;
            release_wraps  <= 1'b0;
            next_release   <= '0;
            history        <= '0;
            ready          <= 1'b0;
            release_always <= 1'b0;
            release_if_on  <= 1'b0;
            count_always   <= 1'b0;
            count_if_on    <= 1'b0;
        end else begin
            started        <= 1'b1;
            next_slot      <= tl_slot + 1'b1;
            before_last    <= tl_slot == 5'd30;
            wrap           <= tl_slot == 5'd31;
            ready          <= may_release;
            release_always <= may_release && release_wraps;
            release_if_on  <= may_release && !release_wraps;
            count_always   <= may_release && release_wraps && frame_late && !late_full;
            count_if_on    <= may_release && !release_wraps && frame_late && !late_full;
            if (tl_slot == 5'd0) begin
                next_frame     <= tl_frame + 1'b1;
                release_wraps  <= &tl_frame;
                next_release   <= tl_frame[15:0] + 16'd1 - 16'(BUFFERED);
            end
            if (restart)                                  history <= '0;
            else if (wrap && history != 5'(BUFFERED))     history <= history + 1'b1;
        end
    end

    // The timeline copy either counts on or clears to slot 0 of frame 0, so
    // after slot 31 without a restart the release cycle shows slot 0 and
    // either next_frame or frame 0. Telling these apart needs only an OR of
    // the frame bits, and at the frame counter wrap both match.
    (* keep *) logic frame_low;
    (* keep *) logic frame_high;
    logic            release_now;
    logic            count_now;

    assign frame_low   = |tl_frame[15:0];
    assign frame_high  = |tl_frame[31:16];
    assign release_now = release_always || (release_if_on && (frame_low || frame_high));
    assign count_now   = count_always   || (count_if_on   && (frame_low || frame_high));

    // per-frame header, sampled when sample 32f enters the filterbank
    logic [28:0] header [16];
    logic [7:0]  epoch_log [16];
    logic [36:0] header_out;

    assign header_out = {header[next_release[3:0]], epoch_log[next_release[3:0]]};

    // The epoch of frame f is taken EPOCH_LAG frames after sample 32f,
    // because its source may decide the apply of a frame after the frame.
    // The status comes from units across the die, so it is registered at
    // the ports in every cycle, and the value of slot 0 is written one cycle
    // later. A release never reads an entry in the cycle after its write.
    logic        header_we;
    logic [3:0]  header_index;
    logic [3:0]  epoch_index;
    logic [28:0] header_data;
    logic [7:0]  epoch_data;

    always_ff @(posedge clk) begin
        header_we    <= tl_slot == 5'd0;
        header_index <= tl_frame[3:0];
        epoch_index  <= tl_frame[3:0] - 4'(EPOCH_LAG);
        header_data  <= {training_frozen, aligned, adc1_lost, adc0_lost, ref_lost, pps_tag};
        epoch_data   <= epoch;
        if (header_we) begin
            header[header_index]   <= header_data;
            epoch_log[epoch_index] <= epoch_data;
        end
    end

    // completion marks, tagged with frame bits [11:4]
    // The marks follow the arrival registers, so a restart clears them two
    // cycles late. A slot 31 that reached the ports before the restart is
    // then cleared, and one that arrived with it is dropped, as at the ports.
    logic [15:0] complete;
    logic [7:0]  complete_tag [16];
    logic [1:0]  restart_delay;
    logic        release_late;

    always_ff @(posedge clk or posedge rst_release) begin
        if (rst_release) begin
            restart_delay <= '0;
            complete      <= '0;
            for (int i = 0; i < 16; i++) complete_tag[i] <= '0;
        end else begin
            restart_delay <= {restart_delay[0], restart};
            for (int i = 0; i < 16; i++) begin
                if (restart_delay[1]) complete[i] <= 1'b0;
                else if (complete_write && check_entry[i]) begin
                    complete[i]     <= 1'b1;
                    complete_tag[i] <= check_frame[11:4];
                end
            end
        end
    end

    // Each entry keeps a registered hit for the frame to be released, formed
    // from the next state of its mark, so the late decision in slot 31 sees
    // the marks as they stand and selects one bit. The tag of a new mark is
    // compared a cycle early, which is safe because next_release holds from
    // slot 1 until the release. A restart in slot 31 leaves ready low, so the
    // release cycle sees the same decision. late_count never moves in slot
    // 30 or 31, so its saturation is decided there as well.
    logic [15:0] hit;
    logic [15:0] release_entry;

    always_ff @(posedge clk or posedge rst_release) begin
        if (rst_release) begin
            hit           <= '0;
            release_entry <= '0;
            late_full     <= 1'b0;
        end else begin
            release_entry <= 16'd1 << next_release[3:0];
            late_full     <= &late_count;
            for (int i = 0; i < 16; i++) begin
                if (restart_delay[1])                      hit[i] <= 1'b0;
                else if (complete_write && check_entry[i]) hit[i] <= check_tag_match;
                else hit[i] <= complete[i] && complete_tag[i] == next_release[11:4];
            end
        end
    end

    assign frame_late = (hit & release_entry) == '0;

    always_ff @(posedge clk or posedge rst_release) begin
        if (rst_release)                    release_late <= 1'b1;
        else if (tl_slot == 5'd31)  release_late <= frame_late;
    end

    // ========================================================================
    // Read pipeline
    // ========================================================================
    // A: frame selected, B: RAM word, C: word assembled, D: CRC and output
    logic        a_valid;
    logic [4:0]  a_word;
    logic [3:0]  a_index;
    logic [15:0] a_frame;
    logic        a_late;
    logic [36:0] a_header;

    // The frame fields are loaded in every cycle that may release, which
    // keeps the timeline compare off their enables. ready is only high when
    // no frame is being read, so the loads never cut a frame.
    always_ff @(posedge clk or posedge rst_read) begin
        if (rst_read) begin
            a_valid    <= 1'b0;
            a_word     <= '0;
            a_index    <= '0;
            a_frame    <= '0;
            a_late     <= 1'b0;
            a_header   <= '0;
            late_event <= 1'b0;
            late_count <= '0;
        end else begin
            late_event <= release_now && release_late;
            if (count_now) late_count <= late_count + 1'b1;
            if (ready) begin
                a_valid  <= release_now;
                a_word   <= '0;
                a_index  <= next_release[3:0];
                a_frame  <= next_release;
                a_late   <= release_late;
                a_header <= header_out;
            end else if (a_valid) begin
                a_word  <= a_word + 1'b1;
                a_valid <= a_word != 5'd31;
            end
        end
    end

    logic [31:0] ram_q;
    logic        b_valid;
    logic        b_first;
    logic        b_last;
    logic        b_use_ram;
    logic [31:0] b_fixed;

    always_ff @(posedge clk) begin
        ram_q <= frame_ram[{a_index, a_word}];
    end

    // Words that do not come from the RAM are prepared a stage early, so
    // the RAM output sees a single multiplexer.
    always_ff @(posedge clk or posedge rst_read) begin
        if (rst_read) begin
            b_valid   <= 1'b0;
            b_first   <= 1'b0;
            b_last    <= 1'b0;
            b_use_ram <= 1'b0;
            b_fixed   <= '0;
        end else begin
            b_valid   <= a_valid;
            b_first   <= a_valid && a_word == 5'd0;
            b_last    <= a_valid && a_word == 5'd31;
            b_use_ram <= !a_late && a_word != 5'd0 && a_word < 5'(TAG_WORD);
            if (a_word == 5'd0)
                b_fixed <= {8'hBC, a_frame, 2'b00, a_late, a_header[36:32]};
            else if (a_word == 5'd1)
                b_fixed <= 32'hFFFF_FFFF;
            else if (a_word == 5'd2)
                b_fixed <= LATE_FLAGS_HIGH;
            else if (a_word == 5'(TAG_WORD))
                b_fixed <= a_header[31:0];
            else
                b_fixed <= '0;
        end
    end

    logic        c_valid;
    logic        c_first;
    logic        c_last;
    logic        c_hold;
    logic [31:0] c_word;

    always_ff @(posedge clk or posedge rst_read) begin
        if (rst_read) begin
            c_valid <= 1'b0;
            c_first <= 1'b0;
            c_last  <= 1'b0;
            c_hold  <= 1'b1;
            c_word  <= '0;
        end else begin
            c_valid <= b_valid;
            c_first <= b_first;
            c_last  <= b_last;
            c_hold  <= b_last || !b_valid;
            c_word  <= b_use_ram ? ram_q : b_fixed;
        end
    end

    logic [31:0] crc;
    logic [31:0] crc_sum;
    logic [31:0] crc_next;

    assign crc_sum = crc ^ c_word;

    for (genvar k = 0; k < 32; k++) begin : g_crc
        localparam logic [31:0] ROW = crc_row(k);
        assign crc_next[k] = ^(crc_sum & ROW);
    end

    // The remainder is held at its initial value outside a frame, so word 0
    // needs no select in front of the parity trees. A frame always follows
    // the last word of a frame or an idle cycle.
    always_ff @(posedge clk) begin
        if (c_hold) crc <= '1;
        else        crc <= crc_next;
    end

    always_ff @(posedge clk or posedge rst_read) begin
        if (rst_read) begin
            lf_valid <= 1'b0;
            lf_first <= 1'b0;
            lf_word  <= '0;
        end else begin
            lf_valid <= c_valid;
            lf_first <= c_first;
            lf_word  <= c_last ? ~crc : c_word;
        end
    end

endmodule
