// Fill port and fill beats
`default_nettype none

module l2p_fill_path #(
    parameter INDEX_BITS = 5
) (
    input  wire                   clk,
    input  wire                   port_rst_n,
    input  wire                   rst_n,

    // fill port
    input  wire                   be_fill_valid,
    output reg                    be_fill_ready,
    input  wire [29:0]            be_fill_seg,
    input  wire [127:0]           be_fill_data,

    // search of the held fill
    output wire [29:0]            lookup_seg,
    input  wire                   lookup_sent,
    input  wire [INDEX_BITS-1:0]  lookup_index,

    // beats toward the bank
    input  wire                   replay_busy,
    output reg                    fill_valid,
    output reg  [1:0]             fill_bank,
    output reg                    fill_high,
    output wire [29:0]            fill_seg,
    output wire [63:0]            fill_data,
    input  wire                   fill_ready,

    // progress of the matched entry
    output wire                   low_taken,
    output wire                   high_taken,
    output reg  [INDEX_BITS-1:0]  fill_index,
    output wire                   pending,

    // a fill dropped at this edge
    output wire                   stray
);

    reg          held;
    reg          lookup;
    reg          searched;
    reg          matched;
    reg          entry_sent;
    reg  [29:0]  seg_q;
    reg  [127:0] data_q;

    wire accept = be_fill_valid & be_fill_ready;
    wire start  = held & matched & ~fill_valid & ~replay_busy;

    assign pending = held & matched & ~fill_valid;

    assign lookup_seg = seg_q;
    assign low_taken  = fill_valid & fill_ready & ~fill_high;
    assign high_taken = fill_valid & fill_ready & fill_high;

    // Register the search result and decide one cycle later
    // This keeps the table's compare out of be_fill_ready's cycle. The result
    // cannot go stale in between, because only this path's own FILL_LOW moves a
    // sent entry on, an entry is freed only after its replays, and no second
    // entry is allocated for a segment while one is open.
    always @(posedge clk) begin
        if (lookup) begin
            entry_sent <= lookup_sent;
            fill_index <= lookup_index;
        end
    end

    // drop a fill that no fetched entry waits for
    wire hit       = searched & entry_sent;
    wire drop      = searched & ~hit;
    wire vacate    = drop | high_taken;
    wire held_next = accept | (held & ~vacate);

    assign stray = drop;

    always @(posedge clk) begin
        if (!rst_n) begin
            held     <= 1'b0;
            lookup   <= 1'b0;
            searched <= 1'b0;
            matched  <= 1'b0;
        end else begin
            held     <= held_next;
            lookup   <= accept;
            searched <= lookup;
            matched  <= hit | (matched & ~vacate);
        end
    end

    // drop ready at the first edge that samples the port reset low
    always @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            be_fill_ready <= 1'b0;
        else
            be_fill_ready <= ~held_next;
    end

    // capture the fill, then shift the upper half down for FILL_HIGH
    always @(posedge clk) begin
        if (accept) begin
            seg_q  <= be_fill_seg;
            data_q <= be_fill_data;
        end else if (low_taken) begin
            data_q[63:0] <= data_q[127:64];
        end
    end

    assign fill_seg  = seg_q;
    assign fill_data = data_q[63:0];

    // send the two beats back to back
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
            fill_high  <= 1'b0;
        end else if (start) begin
            fill_valid <= 1'b1;
            fill_high  <= 1'b0;
        end else if (low_taken) begin
            fill_high  <= 1'b1;
        end else if (high_taken) begin
            fill_valid <= 1'b0;
            fill_high  <= 1'b0;
        end
    end

    // Hash the segment to its bank
    wire [1:0] seg_bank;

    l2p_hash u_hash (
        .seg  (seg_q),
        .bank (seg_bank)
    );

    always @(posedge clk) begin
        if (start) begin
            fill_bank <= seg_bank;
        end
    end

endmodule

`default_nettype wire
