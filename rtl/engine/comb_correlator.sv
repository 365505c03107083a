// ============================================================================
// comb_correlator.sv   tone correlator over one comb period
// ============================================================================

module comb_correlator #(
    parameter SINE_FILE = "rtl/gen/sine_table.mem"
) (
    input  logic               clk,
    input  logic               rst,

    // subset samples from the tap crossing
    input  logic [73:0]        in_data,
    input  logic               in_empty,
    output logic               in_pop,

    input  logic [55:0]        tone_offset,

    // window end
    output logic               window_done,
    output logic               window_done_copy,
    output logic [15:0]        window_frame,
    output logic               window_bank,
    output logic               window_complete,
    output logic [31:0]        window_rows,
    output logic [63:0]        window_lanes,
    output logic [3:0]         window_period,

    // accumulator read-out
    input  logic               read_request,
    input  logic               read_bank,
    input  logic [4:0]         read_row,
    output logic               read_valid,
    output logic [191:0]       read_a,
    output logic [191:0]       read_b,
    output logic               read_band,
    output logic [4:0]         read_slot,
    output logic [4:0]         read_bin,
    output logic               read_enabled
);

    // ========================================================================
    // Head of the sample stream
    // ========================================================================
    // The FIFO word passes a staging register and is decoded on its way into
    // the head, so the FIFO's memory read and the frame compares stay out of
    // the dispatch decision.
    logic [73:0] stage_word, head_word;
    logic        stage_valid, stage_move;
    logic        head_valid, head_take, head_empty;

    logic out_of_reset;

    assign stage_move = stage_valid && (!head_valid || head_take);
    assign in_pop     = out_of_reset && !in_empty && (!stage_valid || stage_move);
    assign head_empty = !head_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_of_reset <= 1'b0;
            stage_valid  <= 1'b0;
            head_valid   <= 1'b0;
        end else begin
            out_of_reset <= 1'b1;
            if (in_pop)          stage_valid <= 1'b1;
            else if (stage_move) stage_valid <= 1'b0;
            if (stage_move)      head_valid  <= 1'b1;
            else if (head_take)  head_valid  <= 1'b0;
        end
    end

    // The window mask of the staged word is registered beside it, so no
    // shift and carry chain lies in front of the frame position tests.
    logic [15:0] stage_mask;

    always_ff @(posedge clk) begin
        if (in_pop)     stage_word <= in_data;
        if (in_pop)     stage_mask <= 16'((17'd1 << in_data[72:69]) - 17'd1);
        if (stage_move) head_word  <= stage_word;
    end

    logic signed [17:0] head_i, head_q;
    logic               head_disabled, head_band, head_end;
    logic [4:0]         head_bin, head_slot, head_row;
    logic [15:0]        head_frame;
    logic [3:0]         head_period;
    logic               head_bank, head_first, head_last;

    assign head_i        = head_word[17:0];
    assign head_q        = head_word[35:18];
    assign head_disabled = head_word[36];
    assign head_bin      = head_word[41:37];
    assign head_slot     = head_word[46:42];
    assign head_band     = head_word[47];
    assign head_row      = head_word[52:48];
    assign head_frame    = head_word[68:53];
    assign head_period   = head_word[72:69];
    assign head_end      = head_word[73];

    // window position of the word taken into the head
    logic [15:0] in_frame;
    logic [3:0]  in_period;

    assign in_frame  = stage_word[68:53];
    assign in_period = stage_word[72:69];

    // The fill's start phase, frame << (13 - P) in 13 bits, is formed as
    // the word enters the head, so no barrel shift lies behind the fill
    // start decision.
    logic [12:0] head_scaled;

    always_ff @(posedge clk) begin
        if (stage_move) begin
            head_scaled <= 13'(in_frame << (5'd13 - 5'(in_period)));
            head_bank   <= in_frame[in_period];
            head_first  <= (in_frame & stage_mask) == '0;
            head_last   <= (in_frame & stage_mask) == stage_mask;
        end
    end

    // ========================================================================
    // Tone phase cache
    // ========================================================================
    // Two slots, indexed by the frame's low bit. The slot of frame f + 1 is
    // filled while frame f is processed; a miss stalls the stream.
    logic signed [17:0] cache_cos [2][4];
    logic signed [17:0] cache_sin [2][4];
    logic [19:0]        cache_tag [2];
    logic               cache_valid [2];
    logic               head_cached;

    // The cache hit of the head is decided as the word comes in and again when
    // a fill completes, so no tag compare sits in front of the dispatch.
    logic        fill_done;
    logic        in_cached;

    assign in_cached = cache_valid[in_frame[0]] && cache_tag[in_frame[0]] == {in_period, in_frame};

    typedef enum logic [1:0] {FILL_IDLE, FILL_MULTIPLY, FILL_LOOKUP} fill_state_t;

    fill_state_t        fill_state;
    logic [15:0]        fill_frame;
    logic [3:0]         fill_period;
    logic [3:0]         fill_count;
    logic [12:0]        fill_product [4];
    logic [12:0]        fill_phase;
    logic [1:0]         fill_tone;
    logic [3:0]         fill_write;
    logic               fill_quiet;
    logic [1:0]         fill_write_tone [4];
    logic               next_pending;
    logic [15:0]        next_frame;
    logic [3:0]         next_period;
    logic [12:0]        next_scaled;
    logic               pop_sample;
    logic [15:0]        last_frame;
    logic               last_frame_valid;
    logic signed [17:0] table_sin, table_cos;
    logic [12:0]        fill_scaled;

    sine_lookup #(.SINE_FILE(SINE_FILE)) u_sine (
        .clk    (clk),
        .phase  (fill_phase),
        .sine   (table_sin),
        .cosine (table_cos)
    );

    // Fill start
    // fill_quiet is fill_write == 0, registered from the shift's next value.
    // An idle fill loads its count, start phase, frame and period in every
    // quiet cycle and clears its products in every cycle, so only the state,
    // the cache valid bit and next_pending wait for the start decision. None
    // of the loaded values is read before the next start.
    logic head_ready;

    assign head_ready = !head_empty && !head_end && !head_cached;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fill_state   <= FILL_IDLE;
            fill_frame   <= '0;
            fill_period  <= '0;
            fill_count   <= '0;
            fill_tone    <= '0;
            fill_write   <= '0;
            fill_quiet   <= 1'b1;
            next_pending <= 1'b0;
            next_frame   <= '0;
            next_period  <= '0;
            next_scaled  <= '0;
            for (int k = 0; k < 2; k++) begin
                cache_valid[k] <= 1'b0;
                cache_tag[k]   <= '0;
            end
            for (int t = 0; t < 4; t++) fill_product[t] <= '0;
            for (int k = 0; k < 4; k++) fill_write_tone[k] <= '0;
        end else begin
            // next frame after the first sample of a frame
            if (pop_sample && !(last_frame_valid && last_frame == head_frame)) begin
                next_pending <= 1'b1;
                next_frame   <= head_frame + 16'd1;
                next_period  <= head_period;
                next_scaled  <= head_scaled + 13'(13'd1 << (5'd13 - 5'(head_period)));
            end

            fill_write <= {fill_write[2:0], 1'b0};
            fill_quiet <= fill_write[2:0] == '0 && fill_state != FILL_LOOKUP;
            fill_write_tone[0] <= fill_tone;
            for (int k = 1; k < 4; k++) fill_write_tone[k] <= fill_write_tone[k-1];

            case (fill_state)
                FILL_IDLE: begin
                    fill_count  <= 4'd12;
                    for (int t = 0; t < 4; t++) fill_product[t] <= '0;
                    if (fill_quiet) begin
                        fill_frame  <= head_ready ? head_frame : next_frame;
                        fill_period <= head_ready ? head_period : next_period;
                    end

                    if (head_ready && fill_quiet) begin
                        fill_state <= FILL_MULTIPLY;
                        cache_valid[head_frame[0]] <= 1'b0;
                    end else if (next_pending && fill_quiet) begin
                        next_pending <= 1'b0;
                        fill_state   <= FILL_MULTIPLY;
                        cache_valid[next_frame[0]] <= 1'b0;
                    end
                end

                // ((o_t * j) mod 2**P) << (13 - P) as o_t * (j << (13 - P)) mod 2**13
                FILL_MULTIPLY: begin
                    for (int t = 0; t < 4; t++)
                        fill_product[t] <= {fill_product[t][11:0], 1'b0}
                                         + (fill_scaled[12] ? tone_offset[14*t +: 13] : 13'd0);
                    if (fill_count == '0) begin
                        fill_state <= FILL_LOOKUP;
                        fill_tone  <= '0;
                    end else begin
                        fill_count <= fill_count - 1'b1;
                    end
                end

                FILL_LOOKUP: begin
                    fill_write[0] <= 1'b1;
                    fill_tone     <= fill_tone + 1'b1;
                    if (fill_tone == 2'd3) fill_state <= FILL_IDLE;
                end

                default: fill_state <= FILL_IDLE;
            endcase

            if (fill_done) begin
                cache_valid[fill_frame[0]] <= 1'b1;
                cache_tag[fill_frame[0]]   <= {fill_period, fill_frame};
            end
        end
    end

    assign fill_done = fill_write[3] && fill_write_tone[3] == 2'd3;

    // The scaled start phase has no reset, so the domain reset does not
    // reach its enables. It is loaded in every idle cycle before it is read.
    always_ff @(posedge clk) begin
        case (fill_state)
            FILL_IDLE:     fill_scaled <= head_ready ? head_scaled : next_scaled;
            FILL_MULTIPLY: fill_scaled <= fill_scaled << 1;
            default:       ;
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)         head_cached <= 1'b0;
        else if (stage_move) head_cached <= in_cached || (fill_done && {fill_period, fill_frame} == {in_period, in_frame});
        else if (fill_done && {fill_period, fill_frame} == {head_period, head_frame}) head_cached <= 1'b1;
    end

    always_ff @(posedge clk) begin
        fill_phase <= fill_product[fill_tone];
    end

    always_ff @(posedge clk) begin
        if (fill_write[3]) begin
            cache_cos[fill_frame[0]][fill_write_tone[3]] <= table_cos;
            cache_sin[fill_frame[0]][fill_write_tone[3]] <= table_sin;
        end
    end

    // ========================================================================
    // Sample dispatch
    // ========================================================================
    // Processor p may start a sample only when phase == p, so at every cycle
    // the three processors work on three different tones.
    logic [1:0] phase;
    logic       pop_end;
    logic [2:0] start;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) phase <= '0;
        else     phase <= phase + 1'b1;
    end

    assign pop_sample = !head_empty && !head_end && head_cached && phase != 2'd3;
    assign pop_end    = !head_empty && head_end;
    assign head_take  = pop_sample || pop_end;

    for (genvar p = 0; p < 3; p++) begin : g_start
        assign start[p] = pop_sample && phase == 2'(p);
    end

    // ========================================================================
    // Processors
    // ========================================================================
    logic               busy      [3];
    logic [1:0]         tone      [3];
    logic signed [17:0] sample_i  [3];
    logic signed [17:0] sample_q  [3];
    logic [5:0]         address   [3];
    logic               first     [3];
    logic               slot      [3];

    // stage 1: multiplier input registers
    logic               s1_valid [3], s1_first [3];
    logic [1:0]         s1_tone [3];
    logic [5:0]         s1_address [3];

    // stage 2: products
    logic signed [35:0] product_ic [3], product_qs [3], product_qc [3], product_is [3];
    logic               s2_valid [3], s2_first [3];
    logic [1:0]         s2_tone [3];
    logic [5:0]         s2_address [3];

    // stage 3: tone increments
    logic signed [36:0] increment_a [3], increment_b [3];
    logic               s3_valid [3], s3_first [3];
    logic [1:0]         s3_tone [3];
    logic [5:0]         s3_address [3];

    for (genvar p = 0; p < 3; p++) begin : g_processor
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                busy[p] <= 1'b0;
                tone[p] <= '0;
            end else if (start[p]) begin
                busy[p] <= 1'b1;
                tone[p] <= '0;
            end else if (busy[p]) begin
                tone[p] <= tone[p] + 1'b1;
                if (tone[p] == 2'd3) busy[p] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (start[p]) begin
                sample_i[p] <= head_i;
                sample_q[p] <= head_q;
                address[p]  <= {head_bank, head_row};
                first[p]    <= head_first;
                slot[p]     <= head_frame[0];
            end
        end

        logic signed [17:0] cos_value, sin_value;

        assign cos_value = cache_cos[slot[p]][tone[p]];
        assign sin_value = cache_sin[slot[p]][tone[p]];

        mult18 u_ic (.clk(clk), .a(sample_i[p]), .b(cos_value), .p(product_ic[p]));
        mult18 u_qs (.clk(clk), .a(sample_q[p]), .b(sin_value), .p(product_qs[p]));
        mult18 u_qc (.clk(clk), .a(sample_q[p]), .b(cos_value), .p(product_qc[p]));
        mult18 u_is (.clk(clk), .a(sample_i[p]), .b(sin_value), .p(product_is[p]));

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                s1_valid[p] <= 1'b0;
                s2_valid[p] <= 1'b0;
                s3_valid[p] <= 1'b0;
            end else begin
                s1_valid[p] <= busy[p];
                s2_valid[p] <= s1_valid[p];
                s3_valid[p] <= s2_valid[p];
            end
        end

        always_ff @(posedge clk) begin
            s1_first[p]   <= first[p];
            s1_tone[p]    <= tone[p];
            s1_address[p] <= address[p];

            s2_first[p]   <= s1_first[p];
            s2_tone[p]    <= s1_tone[p];
            s2_address[p] <= s1_address[p];

            increment_a[p] <= 37'(product_ic[p]) + 37'(product_qs[p]);
            increment_b[p] <= 37'(product_qc[p]) - 37'(product_is[p]);
            s3_first[p]    <= s2_first[p];
            s3_tone[p]     <= s2_tone[p];
            s3_address[p]  <= s2_address[p];
        end
    end

    // ========================================================================
    // Tone accumulators
    // ========================================================================
    logic [3:0]  readout_pending;
    logic [3:0]  readout_issue;
    logic [3:0]  readout_capture;
    logic [5:0]  readout_address;
    logic        readout_busy;

    for (genvar t = 0; t < 4; t++) begin : g_tone
        (* ram_style = "block" *) logic [95:0] accumulator [64];

        logic [5:0]         read_address;
        logic               hit;
        logic [95:0]        stored;
        logic signed [47:0] stored_a, stored_b;
        logic               take_valid, take_first;
        logic [5:0]         take_address, take_address_d;
        logic signed [36:0] take_a, take_b;
        logic signed [47:0] sum_a, sum_b;
        logic               write_enable;
        logic [5:0]         write_address;

        // read port: a processor at stage 1 or the read-out
        always_comb begin
            hit          = 1'b0;
            read_address = readout_address;
            for (int p = 0; p < 3; p++) begin
                if (s1_valid[p] && s1_tone[p] == 2'(t)) begin
                    hit          = 1'b1;
                    read_address = s1_address[p];
                end
            end
        end

        assign readout_issue[t] = readout_pending[t] && !hit;

        always_ff @(posedge clk) begin
            stored <= accumulator[read_address];
        end

        // stage 3: increment of the processor on this tone
        always_comb begin
            take_valid   = 1'b0;
            take_first   = 1'b0;
            take_address = '0;
            take_a       = '0;
            take_b       = '0;
            for (int p = 0; p < 3; p++) begin
                if (s3_valid[p] && s3_tone[p] == 2'(t)) begin
                    take_valid   = 1'b1;
                    take_first   = s3_first[p];
                    take_address = s3_address[p];
                    take_a       = increment_a[p];
                    take_b       = increment_b[p];
                end
            end
        end

        logic               add_valid, add_first;
        logic signed [36:0] add_a, add_b;
        logic signed [47:0] held_a, held_b;

        always_ff @(posedge clk) begin
            stored_a <= stored[95:48];
            stored_b <= stored[47:0];
            held_a   <= stored_a;
            held_b   <= stored_b;
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                add_valid    <= 1'b0;
                write_enable <= 1'b0;
            end else begin
                add_valid    <= take_valid;
                write_enable <= add_valid;
            end
        end

        always_ff @(posedge clk) begin
            add_first      <= take_first;
            add_a          <= take_a;
            add_b          <= take_b;
            take_address_d <= take_address;
            write_address  <= take_address_d;
            sum_a <= add_first ? 48'(add_a) : held_a + 48'(add_a);
            sum_b <= add_first ? 48'(add_b) : held_b + 48'(add_b);
        end

        always_ff @(posedge clk) begin
            if (write_enable) accumulator[write_address] <= {sum_a, sum_b};
        end

        // read-out capture, one cycle after the read
        always_ff @(posedge clk) begin
            if (readout_capture[t]) begin
                read_a[48*t +: 48] <= stored[95:48];
                read_b[48*t +: 48] <= stored[47:0];
            end
        end
    end

    // ========================================================================
    // Read-out
    // ========================================================================
    logic [3:0] readout_waiting;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            readout_pending <= '0;
            readout_waiting <= '0;
            readout_capture <= '0;
            readout_address <= '0;
            readout_busy    <= 1'b0;
            read_valid      <= 1'b0;
        end else begin
            read_valid      <= 1'b0;
            readout_capture <= readout_issue;
            if (read_request && !readout_busy) begin
                readout_busy    <= 1'b1;
                readout_pending <= 4'hF;
                readout_waiting <= 4'hF;
                readout_address <= {read_bank, read_row};
            end else begin
                readout_pending <= readout_pending & ~readout_issue;
                readout_waiting <= readout_waiting & ~readout_capture;
                if (readout_busy && (readout_waiting & ~readout_capture) == '0) begin
                    readout_busy <= 1'b0;
                    read_valid   <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Row records and window end
    // ========================================================================
    logic [11:0] row_record [64];
    logic [31:0] rows [2];
    logic [63:0] lanes [2];
    logic        window_ok [2];
    logic [3:0]  drain;
    logic [15:0] end_frame;
    logic [3:0]  end_period;
    logic        end_valid;
    logic        end_match;

    // Window end strobe
    // The engine's window match reads a copy of its own. Both are kept in
    // blocks of their own, because synthesis merges two registers with one
    // input unless both are kept.
    logic window_end_next;

    assign window_end_next = !pop_end && end_valid && drain == '0;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) window_done <= 1'b0;
        else     window_done <= window_end_next;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) window_done_copy <= 1'b0;
        else     window_done_copy <= window_end_next;
    end

    always_ff @(posedge clk) begin
        if (pop_sample && head_last)
            row_record[{head_bank, head_row}] <= {!head_disabled, head_band, head_slot, head_bin};
        if (read_request && !readout_busy)
            {read_enabled, read_band, read_slot, read_bin} <= row_record[{read_bank, read_row}];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 0; k < 2; k++) begin
                rows[k]      <= '0;
                lanes[k]     <= '0;
                window_ok[k] <= 1'b0;
            end
            window_lanes     <= '0;
            window_period    <= '0;
            last_frame       <= '0;
            last_frame_valid <= 1'b0;
            drain            <= '0;
            end_valid        <= 1'b0;
            end_frame        <= '0;
            end_period       <= '0;
            end_match        <= 1'b0;
            window_frame     <= '0;
            window_bank      <= 1'b0;
            window_complete  <= 1'b0;
            window_rows      <= '0;
        end else begin
            if (pop_sample) begin
                last_frame       <= head_frame;
                last_frame_valid <= 1'b1;
                // a gap in the frame numbers breaks both windows
                if (last_frame_valid && head_frame != last_frame && head_frame != last_frame + 16'd1)
                    for (int k = 0; k < 2; k++) window_ok[k] <= 1'b0;
                if (head_first && head_row == '0) begin
                    rows[head_bank]      <= '0;
                    lanes[head_bank]     <= '0;
                    window_ok[head_bank] <= 1'b1;
                end
                if (head_last) begin
                    rows[head_bank][head_row]                <= 1'b1;
                    lanes[head_bank][{head_band, head_slot}] <= !head_disabled;
                end
            end

            if (pop_end) begin
                end_valid  <= 1'b1;
                end_frame  <= head_frame;
                end_period <= head_period;
                end_match  <= last_frame_valid && last_frame == head_frame;
                drain      <= 4'd10;
            end else if (end_valid) begin
                if (drain == '0) begin
                    end_valid       <= 1'b0;
                    window_frame    <= end_frame;
                    window_bank     <= end_frame[end_period];
                    window_complete <= window_ok[end_frame[end_period]] && end_match;
                    window_rows     <= rows[end_frame[end_period]];
                    window_lanes    <= lanes[end_frame[end_period]];
                    window_period   <= end_period;
                    window_ok[end_frame[end_period]] <= 1'b0;
                end else begin
                    drain <= drain - 1'b1;
                end
            end
        end
    end

endmodule
