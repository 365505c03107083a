// ============================================================================
// cdc_fifo.sv   asynchronous FIFO, Gray pointers, show-ahead read
// ============================================================================

module cdc_fifo #(
    parameter int WIDTH      = 16,
    parameter int DEPTH_LOG2 = 4,
    parameter int FULL_AHEAD = 0,
    parameter bit READ_AHEAD = 1'b0,
    parameter bit FALL_LEVEL = 1'b0
) (
    input  logic                  wr_clk,
    input  logic                  wr_rst,
    input  logic                  wr_en,
    input  logic [WIDTH-1:0]      wr_data,
    output logic                  wr_full,
    output logic                  wr_overflow,

    input  logic                  rd_clk,
    input  logic                  rd_rst,
    input  logic                  rd_en,
    output logic [WIDTH-1:0]      rd_data,
    output logic                  rd_empty,
    output logic                  rd_underflow,
    output logic [DEPTH_LOG2:0]   rd_level,
    output logic [DEPTH_LOG2:0]   rd_level_fall
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0] memory [DEPTH];

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] g);
        logic [DEPTH_LOG2:0] b;
        b[DEPTH_LOG2] = g[DEPTH_LOG2];
        for (int n = DEPTH_LOG2 - 1; n >= 0; n--) b[n] = b[n+1] ^ g[n];
        return b;
    endfunction

    logic [DEPTH_LOG2:0] wr_ptr;
    logic [DEPTH_LOG2:0] wr_ptr_gray;
    logic [DEPTH_LOG2:0] rd_ptr_gray_sync;
    logic [DEPTH_LOG2:0] rd_ptr_at_wr;
    logic [DEPTH_LOG2:0] rd_ptr;
    logic [DEPTH_LOG2:0] rd_ptr_gray;
    logic [DEPTH_LOG2:0] wr_ptr_gray_sync;
    logic [DEPTH_LOG2:0] wr_ptr_at_rd;
    logic                wr_blocked;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    assign rd_ptr_at_wr = from_gray(rd_ptr_gray_sync);

    // Registered full flags
    // With FULL_AHEAD = n, the writer reaches wr_en through n registers, so
    // wr_full is raised n entries early. Both flags are then registers,
    // formed from the next write pointer and the read pointer of the cycle
    // before, which can only overstate the level. A write decided on a clear
    // wr_full never meets wr_blocked, and the memory write enable comes from
    // registers alone.
    if (FULL_AHEAD > 0) begin : g_full_ahead
        logic [DEPTH_LOG2:0] wr_ptr_next;
        logic [DEPTH_LOG2:0] wr_level_next;

        assign wr_ptr_next   = wr_ptr + (DEPTH_LOG2 + 1)'(wr_en && !wr_blocked);
        assign wr_level_next = wr_ptr_next - rd_ptr_at_wr;

        always_ff @(posedge wr_clk or posedge wr_rst) begin
            if (wr_rst) begin
                wr_blocked <= 1'b0;
                wr_full    <= 1'b0;
            end else begin
                wr_blocked <= wr_level_next[DEPTH_LOG2];
                wr_full    <= wr_level_next >= (DEPTH_LOG2 + 1)'(DEPTH - FULL_AHEAD);
            end
        end
    end else begin : g_full_now
        assign wr_blocked = (wr_ptr - rd_ptr_at_wr) == DEPTH[DEPTH_LOG2:0];
        assign wr_full    = wr_blocked;
    end

    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_ptr      <= '0;
            wr_ptr_gray <= '0;
            wr_overflow <= 1'b0;
        end else begin
            wr_overflow <= wr_en && wr_blocked;
            if (wr_en && !wr_blocked) begin
                wr_ptr      <= wr_ptr + 1'b1;
                wr_ptr_gray <= to_gray(wr_ptr + 1'b1);
            end
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_en && !wr_blocked) memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_ptr_sync (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_ptr_gray),
        .q   (rd_ptr_gray_sync)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign wr_ptr_at_rd = from_gray(wr_ptr_gray_sync);

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_ptr       <= '0;
            rd_ptr_gray  <= '0;
            rd_underflow <= 1'b0;
        end else begin
            rd_underflow <= rd_en && rd_empty;
            if (rd_en && !rd_empty) begin
                rd_ptr      <= rd_ptr + 1'b1;
                rd_ptr_gray <= to_gray(rd_ptr + 1'b1);
            end
        end
    end

    // Registered read side
    // With READ_AHEAD the level, the empty flag and the head word are
    // registers, formed from the pointer after both synchronizer stages and
    // the read pointer after the read of the cycle.
    // The read enable enters only the final selects. The head word is read
    // from the entry after the head too, and it may be stale for one cycle
    // only where the FIFO is still empty, because a word is written before
    // its pointer crosses.
    if (READ_AHEAD) begin : g_read_ahead
        logic [DEPTH_LOG2:0]   level_ahead;
        logic                  taken;
        logic [DEPTH_LOG2-1:0] after_head;
        logic [WIDTH-1:0]      head_word;

        always_ff @(posedge rd_clk or posedge rd_rst) begin
            if (rd_rst)     after_head <= (DEPTH_LOG2)'(1);
            else if (taken) after_head <= after_head + 1'b1;
        end

        always_ff @(posedge rd_clk) begin
            head_word <= taken ? memory[after_head] : memory[rd_ptr[DEPTH_LOG2-1:0]];
        end

        assign rd_data = head_word;

        cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_ptr_sync (
            .clk (rd_clk),
            .rst (rd_rst),
            .d   (wr_ptr_gray),
            .q   (wr_ptr_gray_sync)
        );

        assign level_ahead = wr_ptr_at_rd - rd_ptr;
        assign taken       = rd_en && !rd_empty;

        always_ff @(posedge rd_clk or posedge rd_rst) begin
            if (rd_rst) begin
                rd_level <= '0;
                rd_empty <= 1'b1;
            end else if (taken) begin
                rd_level <= level_ahead - 1'b1;
                rd_empty <= level_ahead == (DEPTH_LOG2 + 1)'(1);
            end else begin
                rd_level <= level_ahead;
                rd_empty <= level_ahead == '0;
            end
        end
    end else begin : g_read_now
        cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_ptr_sync (
            .clk (rd_clk),
            .rst (rd_rst),
            .d   (wr_ptr_gray),
            .q   (wr_ptr_gray_sync)
        );

        assign rd_level = wr_ptr_at_rd - rd_ptr;
        assign rd_empty = rd_level == '0;
        assign rd_data  = memory[rd_ptr[DEPTH_LOG2-1:0]];
    end

    // Level seen on the falling edge
    // The write pointer is synchronized on the falling edge of rd_clk as
    // well and taken over on the rising edge half a cycle later, so this
    // level differs from rd_level only by where the write clock's phase
    // falls against the two edges.
    if (FALL_LEVEL) begin : g_fall_level
        (* keep *) logic [DEPTH_LOG2:0] fall_stage [2];
        (* keep *) logic [DEPTH_LOG2:0] fall_taken;

        initial begin
            fall_stage[0] = '0;
            fall_stage[1] = '0;
        end

        always_ff @(negedge rd_clk or posedge rd_rst) begin
            if (rd_rst) begin
                fall_stage[0] <= '0;
                fall_stage[1] <= '0;
            end else begin
                fall_stage[0] <= wr_ptr_gray;
                fall_stage[1] <= fall_stage[0];
            end
        end

        always_ff @(posedge rd_clk or posedge rd_rst) begin
            if (rd_rst) begin
                fall_taken    <= '0;
                rd_level_fall <= '0;
            end else begin
                fall_taken    <= fall_stage[1];
                rd_level_fall <= from_gray(fall_taken) - (rd_ptr + (DEPTH_LOG2 + 1)'(rd_en && !rd_empty));
            end
        end
    end else begin : g_no_fall_level
        assign rd_level_fall = '0;
    end

endmodule
