// ============================================================================
// requantizer.sv   lane shift to 8 bits, channel invalid flag
// ============================================================================

module requantizer (
    input  logic               clk,
    input  logic               rst,
    input  logic               rst_far,

    input  logic               eq_valid,
    input  logic [4:0]         eq_slot,
    input  logic [31:0]        eq_frame,
    input  logic signed [17:0] eq_i,
    input  logic signed [17:0] eq_q,
    input  logic               eq_bad,
    input  logic               eq_disabled,
    input  logic               eq_untrained,

    input  logic [127:0]       shift_table,
    input  logic               untrained_invalid,
    input  logic               sat_clear,
    output logic [31:0]        sat_count,

    output logic               rq_valid,
    output logic [4:0]         rq_slot,
    output logic [31:0]        rq_frame,
    output logic signed [7:0]  rq_i,
    output logic signed [7:0]  rq_q,
    output logic               rq_invalid
);

    localparam int DEPTH = 5;

    typedef struct packed {
        logic        valid;
        logic [4:0]  slot;
        logic [31:0] frame;
        logic        invalid;
    } tag_t;

    // ------------------------------------------------------------------------
    // Good frames since the last bad frame
    // ------------------------------------------------------------------------
    // Updated with slot 0, so the count seen one stage later covers frame m.
    logic [5:0] good_frames;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            good_frames <= '0;
        end else if (eq_valid && eq_slot == 5'd0) begin
            if (eq_bad)                    good_frames <= '0;
            else if (good_frames != 6'd32) good_frames <= good_frames + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: shift and flags
    // ------------------------------------------------------------------------
    // Packed, because Icarus cannot select a field of an unpacked struct element.
    tag_t [DEPTH:1]     tag;
    tag_t [2:1]         tag_near;
    tag_t [DEPTH:3]     tag_far;
    logic [3:0]         shift [1:2];
    logic signed [17:0] value_i, value_q;
    logic               disabled_1;
    logic               untrained_1;

    // The tag line runs from the equalizer to the link framer, so its later
    // stages take a reset copy of their own, which equals rst in every cycle.
    assign tag = {tag_far, tag_near};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tag_near <= '0;
        end else begin
            tag_near[1].valid   <= eq_valid;
            tag_near[1].slot    <= eq_slot;
            tag_near[1].frame   <= eq_frame;
            tag_near[1].invalid <= 1'b0;
            tag_near[2]         <= tag_near[1];
            tag_near[2].invalid <= good_frames != 6'd32 || disabled_1 || (untrained_1 && untrained_invalid);
        end
    end

    always_ff @(posedge clk or posedge rst_far) begin
        if (rst_far) tag_far <= '0;
        else         tag_far <= {tag_far[DEPTH-1:3], tag_near[2]};
    end

    always_ff @(posedge clk) begin
        shift[1]    <= shift_table[4*eq_slot +: 4];
        value_i     <= eq_i;
        value_q     <= eq_q;
        disabled_1  <= eq_disabled;
        untrained_1 <= eq_untrained;
    end

    // ------------------------------------------------------------------------
    // Stage 2: carry, stage 3: add rounding half, stage 4: arithmetic shift
    // ------------------------------------------------------------------------
    // The shift is looked up by the shift table, which the register bus
    // writes, and carried to the adders in a register of its own.
    logic [3:0]         shift_far;
    logic signed [17:0] value_far_i, value_far_q;
    logic signed [18:0] rounded_i, rounded_q;
    logic signed [18:0] half;
    logic signed [18:0] shifted_i, shifted_q;

    (* keep *)
    always_ff @(posedge clk) begin
        shift_far   <= shift[1];
        value_far_i <= value_i;
        value_far_q <= value_q;
    end

    assign half = shift_far == 4'd0 ? 19'sd0 : 19'sd1 <<< (shift_far - 4'd1);

    always_ff @(posedge clk) begin
        rounded_i <= 19'(value_far_i) + half;
        rounded_q <= 19'(value_far_q) + half;
        shift[2]  <= shift_far;
        shifted_i <= rounded_i >>> shift[2];
        shifted_q <= rounded_q >>> shift[2];
    end

    // ------------------------------------------------------------------------
    // Stage 5: saturate and count
    // ------------------------------------------------------------------------
    function automatic logic signed [7:0] clamp(input logic signed [18:0] v);
        if (v > 19'sd127)       return 8'sd127;
        else if (v < -19'sd128) return -8'sd128;
        else                    return 8'(v);
    endfunction

    logic [1:0] saturated;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            saturated <= '0;
        end else begin
            saturated[0] <= tag[4].valid && (shifted_i > 19'sd127 || shifted_i < -19'sd128);
            saturated[1] <= tag[4].valid && (shifted_q > 19'sd127 || shifted_q < -19'sd128);
        end
    end

    always_ff @(posedge clk) begin
        rq_i <= clamp(shifted_i);
        rq_q <= clamp(shifted_q);
    end

    // A clear restarts the count from the saturations of its own cycle, so
    // none is lost between the read and the clear.
    logic [32:0] sat_base;
    logic [32:0] sat_next;

    assign sat_base = sat_clear ? 33'd0 : 33'(sat_count);
    assign sat_next = sat_base + 33'(saturated[0]) + 33'(saturated[1]);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) sat_count <= '0;
        else     sat_count <= sat_next[32] ? 32'hFFFF_FFFF : sat_next[31:0];
    end

    assign rq_valid   = tag[DEPTH].valid;
    assign rq_slot    = tag[DEPTH].slot;
    assign rq_frame   = tag[DEPTH].frame;
    assign rq_invalid = tag[DEPTH].invalid;

endmodule
