// Miss table entries and segment search
`default_nettype none

module l2p_miss_table #(
    parameter MISS_ENTRIES = 16,
    parameter INDEX_BITS   = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,

    // segment compares of the port words, registered with the heads
    input  wire [29:0]             host_port_seg,
    output wire [MISS_ENTRIES-1:0] host_port_match,
    input  wire [29:0]             rel_port_seg,
    output wire [MISS_ENTRIES-1:0] rel_port_match,

    // port heads, from their registered compares
    input  wire [MISS_ENTRIES-1:0] host_match,
    output wire                    host_found,
    output wire                    host_closed,
    output reg  [7:0]              host_tail,
    input  wire [MISS_ENTRIES-1:0] rel_match,
    output wire                    rel_found,
    output wire                    rel_closed,
    output reg  [7:0]              rel_tail,

    // search for the incoming miss notice
    input  wire [29:0]             search_seg,
    output wire [MISS_ENTRIES-1:0] search_match,

    // search for the held fill
    input  wire [29:0]             lookup_seg,
    output wire                    lookup_sent,
    output reg  [INDEX_BITS-1:0]   lookup_index,

    // held miss notice, from its registered compare
    input  wire [MISS_ENTRIES-1:0] notice_match,
    output wire                    notice_found,
    output wire                    notice_closed,
    output reg  [7:0]              notice_tail,

    // allocate a new entry, or extend the selected one
    output wire                    entry_available,
    input  wire                    allocate_valid,
    output wire [MISS_ENTRIES-1:0] allocate_select,
    input  wire [29:0]             allocate_seg,
    input  wire [MISS_ENTRIES-1:0] extend_select,
    input  wire [7:0]              append_head,
    input  wire [7:0]              append_tail,

    // fetch candidate
    output wire                    pick_valid,
    output reg  [INDEX_BITS-1:0]   pick_index,
    input  wire                    probe_valid,
    input  wire [INDEX_BITS-1:0]   probe_index,
    output reg  [29:0]             probe_seg,
    input  wire                    fetch_sent_valid,

    // fill and replay progress
    input  wire                    fill_close_valid,
    input  wire                    fill_replay_valid,
    input  wire [INDEX_BITS-1:0]   fill_index,
    input  wire [INDEX_BITS-1:0]   replay_index,
    output reg  [7:0]              replay_head,
    output reg  [7:0]              replay_tail,
    input  wire                    release_valid,

    output reg  [7:0]              entries_used,
    output reg  [8:0]              entries_free
);

    localparam [1:0] FETCH_PENDING = 2'd0;
    localparam [1:0] FETCH_SENT    = 2'd1;
    localparam [1:0] FILLING       = 2'd2;
    localparam [1:0] REPLAYING     = 2'd3;
    localparam [8:0] ENTRY_LIMIT   = MISS_ENTRIES;

    wire [MISS_ENTRIES-1:0]    valid_vec;
    wire [MISS_ENTRIES-1:0]    closed_vec;
    wire [MISS_ENTRIES-1:0]    sent_vec;
    wire [MISS_ENTRIES-1:0]    pending_vec;
    wire [MISS_ENTRIES-1:0]    probe_vec;
    wire [MISS_ENTRIES-1:0]    lookup_match;
    wire [30*MISS_ENTRIES-1:0] seg_flat;
    wire [8*MISS_ENTRIES-1:0]  head_flat;
    wire [8*MISS_ENTRIES-1:0]  tail_flat;
    reg  [MISS_ENTRIES-1:0]    free_first;
    integer                    k_free;
    integer                    k_lookup;
    integer                    k_pick;
    integer                    k_select;
    integer                    k_tail;

    // pick the lowest free entry
    always @(*) begin
        free_first = {MISS_ENTRIES{1'b0}};
        for (k_free = MISS_ENTRIES - 1; k_free >= 0; k_free = k_free - 1)
            if (!valid_vec[k_free]) begin
                free_first         = {MISS_ENTRIES{1'b0}};
                free_first[k_free] = 1'b1;
            end
    end

    assign entry_available = ~&valid_vec;
    assign allocate_select = free_first & {MISS_ENTRIES{allocate_valid}};

    // entry registers
    genvar i;
    generate
        for (i = 0; i < MISS_ENTRIES; i = i + 1) begin : entry
            localparam [INDEX_BITS-1:0] INDEX = i;

            reg        valid;
            reg [1:0]  state;
            reg [29:0] seg;
            reg [7:0]  head;
            reg [7:0]  tail;

            wire allocate  = allocate_select[i];
            wire extend    = extend_select[i] & valid;
            wire fetched   = fetch_sent_valid & (probe_index == INDEX);
            wire closing   = fill_close_valid & (fill_index == INDEX);
            wire replaying = fill_replay_valid & (fill_index == INDEX);
            wire releasing = release_valid & (replay_index == INDEX);

            always @(posedge clk) begin
                if (!rst_n)
                    valid <= 1'b0;
                else if (allocate)
                    valid <= 1'b1;
                else if (releasing)
                    valid <= 1'b0;
            end

            always @(posedge clk) begin
                if (allocate)
                    state <= FETCH_PENDING;
                else if (fetched)
                    state <= FETCH_SENT;
                else if (closing)
                    state <= FILLING;
                else if (replaying)
                    state <= REPLAYING;
            end

            always @(posedge clk) begin
                if (allocate) begin
                    seg  <= allocate_seg;
                    head <= append_head;
                end
            end

            always @(posedge clk) begin
                if (allocate || extend)
                    tail <= append_tail;
            end

            // compare segments only, every user qualifies the result with valid
            assign host_port_match[i]   = (seg == host_port_seg);
            assign rel_port_match[i]    = (seg == rel_port_seg);
            assign search_match[i]      = (seg == search_seg);
            assign lookup_match[i]      = (seg == lookup_seg);

            assign valid_vec[i]         = valid;
            assign closed_vec[i]        = valid & state[1];
            assign sent_vec[i]          = valid & (state == FETCH_SENT);
            assign pending_vec[i]       = valid & (state == FETCH_PENDING);
            assign probe_vec[i]         = probe_valid & (probe_index == INDEX);
            assign seg_flat[30*i +: 30] = seg;
            assign head_flat[8*i +: 8]  = head;
            assign tail_flat[8*i +: 8]  = tail;
        end
    endgenerate

    // reduce the port heads and the held notice
    wire [MISS_ENTRIES-1:0] host_hit   = host_match & valid_vec;
    wire [MISS_ENTRIES-1:0] rel_hit    = rel_match & valid_vec;
    wire [MISS_ENTRIES-1:0] notice_hit = notice_match & valid_vec;

    assign host_found    = |host_hit;
    assign host_closed   = |(host_match & closed_vec);
    assign rel_found     = |rel_hit;
    assign rel_closed    = |(rel_match & closed_vec);
    assign notice_found  = |notice_hit;
    assign notice_closed = |(notice_match & closed_vec);

    // select the tail of each hit, at most one entry per segment
    always @(*) begin
        host_tail   = 8'd0;
        rel_tail    = 8'd0;
        notice_tail = 8'd0;
        for (k_tail = 0; k_tail < MISS_ENTRIES; k_tail = k_tail + 1) begin
            if (host_hit[k_tail])
                host_tail = host_tail | tail_flat[8*k_tail +: 8];
            if (rel_hit[k_tail])
                rel_tail = rel_tail | tail_flat[8*k_tail +: 8];
            if (notice_hit[k_tail])
                notice_tail = notice_tail | tail_flat[8*k_tail +: 8];
        end
    end

    // reduce the fill's search to its fetched entry
    // The fill has a compare of its own rather than a share of the notice's,
    // so that a fill and a notice are compared in the same cycle.
    wire [MISS_ENTRIES-1:0] lookup_hit = lookup_match & sent_vec;

    assign lookup_sent = |lookup_hit;

    always @(*) begin
        lookup_index = {INDEX_BITS{1'b0}};
        for (k_lookup = 0; k_lookup < MISS_ENTRIES; k_lookup = k_lookup + 1)
            if (lookup_hit[k_lookup])
                lookup_index = lookup_index | k_lookup[INDEX_BITS-1:0];
    end

    // pick the lowest pending entry, skipping the one held for the fetch port
    // The pick is loaded only when the held entry leaves or none is held, so
    // skipping it always equals skipping the entry sent now, and be_fetch_ready
    // stays out of the pick.
    wire [MISS_ENTRIES-1:0] pick_vec = pending_vec & ~probe_vec;

    assign pick_valid = |pick_vec;

    always @(*) begin
        pick_index = {INDEX_BITS{1'b0}};
        for (k_pick = MISS_ENTRIES - 1; k_pick >= 0; k_pick = k_pick - 1)
            if (pick_vec[k_pick])
                pick_index = k_pick[INDEX_BITS-1:0];
    end

    // select the probe segment and the replay list ends
    always @(*) begin
        probe_seg   = 30'd0;
        replay_head = 8'd0;
        replay_tail = 8'd0;
        for (k_select = 0; k_select < MISS_ENTRIES; k_select = k_select + 1) begin
            if (probe_index == k_select[INDEX_BITS-1:0])
                probe_seg = probe_seg | seg_flat[30*k_select +: 30];
            if (replay_index == k_select[INDEX_BITS-1:0]) begin
                replay_head = replay_head | head_flat[8*k_select +: 8];
                replay_tail = replay_tail | tail_flat[8*k_select +: 8];
            end
        end
    end

    // count entries in use and free
    always @(posedge clk) begin
        if (!rst_n) begin
            entries_used <= 8'd0;
            entries_free <= ENTRY_LIMIT;
        end else if (allocate_valid && !release_valid) begin
            entries_used <= entries_used + 8'd1;
            entries_free <= entries_free - 9'd1;
        end else if (release_valid && !allocate_valid) begin
            entries_used <= entries_used - 8'd1;
            entries_free <= entries_free + 9'd1;
        end
    end

endmodule

`default_nettype wire
