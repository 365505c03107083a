// ============================================================================
// pin_path.sv   pin or trace delay with a min-max window
// ============================================================================

`timescale 1ns/1ps

module pin_path (
    input  logic [3:0] data,
    input  logic       enable,
    output logic [3:0] pin
);

    realtime data_early   = 0.0;
    realtime data_late    = 0.0;
    realtime enable_early = 0.0;
    realtime enable_late  = 0.0;

    // pending changes, by number
    localparam int DEPTH = 64;

    realtime    unknown_from [DEPTH];
    logic [3:0] new_value    [DEPTH];
    realtime    settle_time  = 0.0;
    realtime    early, late;
    int         change  = 0;
    int         settled = 0;
    logic       enable_seen = 1'b0;
    logic       overtaken;

    initial pin = 4'bzzzz;

    // Every change leaves the pins unknown from its earliest to its latest
    // delay. A change settles unless a later one has begun by then, and
    // never ahead of the windows still open before it.
    always @(data or enable) begin
        early = enable !== enable_seen ? enable_early : data_early;
        late  = enable !== enable_seen ? enable_late  : data_late;
        if (enable !== enable_seen || enable !== 1'b0) begin
            change++;
            if ($realtime + late > settle_time) settle_time = $realtime + late;
            unknown_from[change % DEPTH] = $realtime + early;
            new_value[change % DEPTH]    = enable === 1'b1 ? data : enable === 1'b0 ? 4'bzzzz : 4'bxxxx;
            pin     <= #(early) 4'bxxxx;
            settled <= #(settle_time - $realtime) change;
        end
        enable_seen = enable;
    end

    always @(settled) begin
        overtaken = 1'b0;
        for (int later = settled + 1; later <= change; later++)
            if (unknown_from[later % DEPTH] <= $realtime) overtaken = 1'b1;
        if (!overtaken) pin = new_value[settled % DEPTH];
    end

endmodule
