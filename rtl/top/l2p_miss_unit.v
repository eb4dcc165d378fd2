// Miss table, park store, fetch, fill and replay
`default_nettype none

module l2p_miss_unit #(
    parameter MISS_ENTRIES = 16
) (
    input  wire                    clk,
    input  wire                    port_rst_n,
    input  wire                    rst_n,

    // segment compares of the port words
    input  wire [29:0]             host_port_seg,
    output wire [MISS_ENTRIES-1:0] host_port_match,
    input  wire [29:0]             rel_port_seg,
    output wire [MISS_ENTRIES-1:0] rel_port_match,
    output wire [MISS_ENTRIES-1:0] allocate_select,
    output wire [29:0]             allocate_seg,

    // port heads
    input  wire [MISS_ENTRIES-1:0] host_match,
    output wire                    host_found,
    output wire                    host_closed,
    input  wire [MISS_ENTRIES-1:0] rel_match,
    output wire                    rel_found,
    output wire                    rel_closed,

    // admission
    output wire [8:0]              free_pairs,
    output wire [8:0]              drain_pairs,
    input  wire                    drain_room,
    output wire [8:0]              wait_free,

    // requests that wait for an entry, sent again one at a time
    output wire                    host_gathering,
    output wire                    rel_gathering,
    output wire                    retry_valid,
    output wire                    retry_active,
    output wire                    retry_reserve,
    output reg                     retry_walk,
    output reg  [1:0]              retry_bank,
    output reg  [108:0]            retry_req,
    input  wire                    retry_issue,
    output wire                    retry_hit,
    input  wire [3:0]              first_response,
    output wire                    replaying,

    // parks from the router
    input  wire                    park_valid,
    input  wire                    park_host,
    input  wire [108:0]            park_req,
    output wire                    park_ready,

    // miss notices from the banks, and the ones appended
    input  wire                    notice_valid,
    input  wire [108:0]            notice_req,
    input  wire [1:0]              notice_bank,
    output wire                    notice_ready,
    output wire                    notice_granted,
    output wire [1:0]              granted_bank,

    // fill beats toward a bank
    output wire                    fill_valid,
    output wire [1:0]              fill_bank,
    output wire                    fill_high,
    output wire [29:0]             fill_seg,
    output wire [63:0]             fill_data,
    input  wire                    fill_ready,

    // replays toward a bank
    output wire                    replay_valid,
    output wire [1:0]              replay_bank,
    output wire [108:0]            replay_req,
    input  wire                    replay_ready,

    // fetch port and write-back check
    output wire                    be_fetch_valid,
    input  wire                    be_fetch_ready,
    output wire [29:0]             be_fetch_seg,
    output wire [29:0]             fetch_probe_seg,
    input  wire                    fetch_probe_blocked,

    // fill port
    input  wire                    be_fill_valid,
    output wire                    be_fill_ready,
    input  wire [29:0]             be_fill_seg,
    input  wire [127:0]            be_fill_data,

    // status
    output wire [7:0]              entries_used,
    output wire [8:0]              parked_used,
    output wire                    notice_taken,
    output wire                    stray_fill
);

    localparam INDEX_BITS = $clog2(MISS_ENTRIES);
    localparam [8:0] WAIT_LIMIT = 9'd64;

    wire [MISS_ENTRIES-1:0] search_match;
    wire                    notice_found;
    wire                    notice_closed;
    wire [7:0]              notice_tail;
    wire [7:0]              host_tail;
    wire [7:0]              rel_tail;
    wire                    entry_available;
    wire                    pick_valid;
    wire [INDEX_BITS-1:0]   pick_index;
    wire                    probe_valid;
    wire [INDEX_BITS-1:0]   probe_index;
    wire                    fetch_sent;
    wire [7:0]              replay_head;
    wire [7:0]              replay_tail;
    wire [7:0]              low_slot;
    wire [7:0]              high_slot;
    wire                    one_free;
    wire                    two_free;
    wire [29:0]             lookup_seg;
    wire                    lookup_sent;
    wire [INDEX_BITS-1:0]   lookup_index;
    wire                    low_taken;
    wire                    high_taken;
    wire [INDEX_BITS-1:0]   fill_index;
    wire                    replay_busy;
    wire [INDEX_BITS-1:0]   replay_index;
    wire                    read_waiting;
    wire                    read_valid;
    wire [7:0]              read_slot;
    wire [7:0]              read_link;
    wire [108:0]            read_request;
    wire                    slot_release;
    wire [7:0]              slot_number;
    wire                    entry_release;
    wire [8:0]              slots_used;
    wire [8:0]              slots_free;
    wire [8:0]              entries_left;
    wire                    fill_pending;
    wire                    walk_hold;

    reg                     notice_held;
    reg                     notice_comparing;
    reg  [108:0]            notice_word;
    reg  [1:0]              notice_source;
    reg  [MISS_ENTRIES-1:0] notice_match;

    localparam RETRY_IDLE = 2'd0;
    localparam RETRY_READ = 2'd1;
    localparam RETRY_HELD = 2'd2;
    localparam RETRY_SENT = 2'd3;

    reg  [8:0]  wait_count;
    reg         wait_ready;
    reg  [7:0]  wait_head;
    reg  [7:0]  wait_tail;
    reg  [1:0]  retry_state;
    reg  [2:0]  drain_stage;

    localparam WALK_IDLE   = 2'd0;
    localparam WALK_READ   = 2'd1;
    localparam WALK_UNLINK = 2'd2;

    reg  [1:0]              walk_state;
    reg                     walk_waiting;
    reg                     walk_decide;
    reg  [MISS_ENTRIES-1:0] walk_hits;
    reg  [2:0]              walk_stage;
    reg  [MISS_ENTRIES-1:0] gather;
    reg  [7:0]              walk_current;
    reg  [7:0]              walk_previous;
    reg  [7:0]              walk_next;
    reg                     walk_first;

    wire wait_busy = (wait_count != 9'd0) | (retry_state != RETRY_IDLE);
    wire retry_sent = (retry_state == RETRY_SENT);
    wire walk_busy = (walk_state != WALK_IDLE);

    // sort the held notice: extend its entry, open one, or wait for an entry
    // While requests wait, only the request sent again from the head of the list
    // may open an entry. The entry then gathers the later requests of its segment
    // from the list before its fill may enter the bank (see the walk below), so a
    // segment with requests in the list is never resident, and a later request to
    // it misses and joins the list behind them.
    wire notice_retry = retry_sent & (notice_source == retry_bank);
    wire to_extend    = notice_found;
    wire to_open      = ~notice_found & (notice_retry | ~wait_busy) & entry_available;
    wire to_wait      = ~to_extend & ~to_open;

    // decide the append from registered state, a pending replay read comes first
    wire port_open    = ~read_waiting;
    wire notice_fit   = (to_extend | (to_wait & wait_ready)) ? one_free : two_free;
    wire notice_grant = notice_held & ~notice_comparing & port_open & notice_fit;

    assign park_ready = port_open & ~notice_held & one_free;

    wire park_take    = park_valid & park_ready;
    wire append_valid = notice_grant | park_take;
    wire append_new   = notice_grant & to_open;
    wire wait_append  = notice_grant & to_wait;
    wire wait_new     = wait_append & ~wait_ready;
    wire take_two     = append_new | wait_new;

    assign notice_granted = notice_grant;
    assign granted_bank   = notice_source;
    assign allocate_seg   = notice_word[95:66];

    // extend the entry that the notice or the parked head found
    wire notice_extend = notice_grant & to_extend;
    wire host_extend   = park_take & park_host;
    wire rel_extend    = park_take & ~park_host;

    wire [MISS_ENTRIES-1:0] extend_select = ({MISS_ENTRIES{notice_extend}} & notice_match)
                                          | ({MISS_ENTRIES{host_extend}} & host_match)
                                          | ({MISS_ENTRIES{rel_extend}} & rel_match);

    // write the request and the new tail link into the old tail, or into a new head
    wire [108:0] append_req  = notice_held ? notice_word : park_req;
    wire [7:0]   park_tail   = park_host ? host_tail : rel_tail;
    wire [7:0]   old_tail    = notice_held ? notice_tail : park_tail;
    wire [7:0]   write_slot  = take_two ? high_slot : (wait_append ? wait_tail : old_tail);
    wire         drain_read;
    wire         walk_read;
    wire         walk_chain;
    wire         walk_unlink;
    wire         walk_take;
    wire [7:0]   walk_slot;
    wire [7:0]   access_slot = append_valid ? write_slot
                             : (drain_read ? wait_head : ((walk_read | walk_chain | walk_unlink) ? walk_slot : read_slot));

    // take the next notice while the held one leaves
    // A notice is compared with the table in the cycle after it is loaded, from
    // its own register, because its segment arrives late through the event
    // dispatcher. No entry is allocated during the compare, since only a held
    // notice allocates, so the match stays true until the append, which reads
    // only registers. Its request stays unresolved at the router until the
    // append, which keeps a fill and any park away from that bank meanwhile.
    wire notice_free = ~notice_held | notice_grant;
    wire walk_compare;
    wire walk_compare_next;

    assign notice_ready = notice_free & ~walk_compare_next;

    wire notice_load = notice_valid & notice_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            notice_held      <= 1'b0;
            notice_comparing <= 1'b0;
        end else begin
            if (notice_free)
                notice_held <= notice_load;
            notice_comparing <= notice_load;
        end
    end

    always @(posedge clk) begin
        if (notice_load) begin
            notice_word   <= notice_req;
            notice_source <= notice_bank;
        end
        if (notice_comparing)
            notice_match <= search_match;
    end

    l2p_miss_table #(
        .MISS_ENTRIES (MISS_ENTRIES),
        .INDEX_BITS   (INDEX_BITS)
    ) u_table (
        .clk               (clk),
        .rst_n             (rst_n),
        .host_port_seg     (host_port_seg),
        .host_port_match   (host_port_match),
        .rel_port_seg      (rel_port_seg),
        .rel_port_match    (rel_port_match),
        .host_match        (host_match),
        .host_found        (host_found),
        .host_closed       (host_closed),
        .host_tail         (host_tail),
        .rel_match         (rel_match),
        .rel_found         (rel_found),
        .rel_closed        (rel_closed),
        .rel_tail          (rel_tail),
        .search_seg        (walk_compare ? read_request[95:66] : notice_word[95:66]),
        .search_match      (search_match),
        .lookup_seg        (lookup_seg),
        .lookup_sent       (lookup_sent),
        .lookup_index      (lookup_index),
        .notice_match      (notice_match),
        .notice_found      (notice_found),
        .notice_closed     (notice_closed),
        .notice_tail       (notice_tail),
        .entry_available   (entry_available),
        .allocate_valid    (append_new),
        .allocate_select   (allocate_select),
        .allocate_seg      (allocate_seg),
        .extend_select     (extend_select),
        .append_head       (high_slot),
        .append_tail       (low_slot),
        .pick_valid        (pick_valid),
        .pick_index        (pick_index),
        .probe_valid       (probe_valid),
        .probe_index       (probe_index),
        .probe_seg         (fetch_probe_seg),
        .fetch_sent_valid  (fetch_sent),
        .fill_close_valid  (low_taken),
        .fill_replay_valid (high_taken),
        .fill_index        (fill_index),
        .replay_index      (replay_index),
        .replay_head       (replay_head),
        .replay_tail       (replay_tail),
        .release_valid     (entry_release),
        .entries_used      (entries_used),
        .entries_free      (entries_left)
    );

    l2p_park_slots u_slots (
        .clk           (clk),
        .port_rst_n    (port_rst_n),
        .rst_n         (rst_n),
        .low_slot      (low_slot),
        .high_slot     (high_slot),
        .take_low      (append_valid),
        .take_high     (take_two),
        .release_valid (slot_release | drain_read | walk_take),
        .release_slot  (drain_read ? wait_head : (walk_take ? walk_current : slot_number)),
        .one_free      (one_free),
        .two_free      (two_free),
        .slots_used    (slots_used),
        .slots_free    (slots_free)
    );

    l2p_park_store u_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .access_valid  (append_valid | read_valid | drain_read | walk_read | walk_chain | walk_unlink),
        .access_write  (append_valid | walk_unlink),
        .access_link   (walk_unlink),
        .access_slot   (access_slot),
        .write_link    (walk_unlink ? walk_next : low_slot),
        .write_request (append_req),
        .read_link     (read_link),
        .read_request  (read_request)
    );

    l2p_fetch_issue #(
        .INDEX_BITS (INDEX_BITS)
    ) u_fetch (
        .clk            (clk),
        .port_rst_n     (port_rst_n),
        .rst_n          (rst_n),
        .pick_valid     (pick_valid),
        .pick_index     (pick_index),
        .probe_valid    (probe_valid),
        .probe_index    (probe_index),
        .probe_seg      (fetch_probe_seg),
        .probe_blocked  (fetch_probe_blocked),
        .fetch_sent     (fetch_sent),
        .be_fetch_valid (be_fetch_valid),
        .be_fetch_ready (be_fetch_ready),
        .be_fetch_seg   (be_fetch_seg)
    );

    l2p_fill_path #(
        .INDEX_BITS (INDEX_BITS)
    ) u_fill (
        .clk           (clk),
        .port_rst_n    (port_rst_n),
        .rst_n         (rst_n),
        .be_fill_valid (be_fill_valid),
        .be_fill_ready (be_fill_ready),
        .be_fill_seg   (be_fill_seg),
        .be_fill_data  (be_fill_data),
        .lookup_seg    (lookup_seg),
        .lookup_sent   (lookup_sent),
        .lookup_index  (lookup_index),
        .replay_busy   (replay_busy | walk_hold | gather[fill_index]),
        .fill_valid    (fill_valid),
        .fill_bank     (fill_bank),
        .fill_high     (fill_high),
        .fill_seg      (fill_seg),
        .fill_data     (fill_data),
        .fill_ready    (fill_ready),
        .low_taken     (low_taken),
        .high_taken    (high_taken),
        .fill_index    (fill_index),
        .pending       (fill_pending),
        .stray         (stray_fill)
    );

    l2p_replay_engine #(
        .INDEX_BITS (INDEX_BITS)
    ) u_replay (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (high_taken),
        .start_index   (fill_index),
        .start_bank    (fill_bank),
        .busy          (replay_busy),
        .entry_index   (replay_index),
        .entry_head    (replay_head),
        .entry_tail    (replay_tail),
        .read_waiting  (read_waiting),
        .append_taken  (append_valid),
        .read_valid    (read_valid),
        .read_slot     (read_slot),
        .read_link     (read_link),
        .read_request  (read_request),
        .slot_release  (slot_release),
        .slot_number   (slot_number),
        .entry_release (entry_release),
        .replay_valid  (replay_valid),
        .replay_bank   (replay_bank),
        .replay_req    (replay_req),
        .replay_ready  (replay_ready)
    );

    // admit first passes that could each need two slots
    // A read of the list head frees its slot, so the list drains on the pairs
    // counted with that slot.
    assign free_pairs  = {1'b0, slots_free[8:1]};
    assign drain_pairs = (slots_free + 9'd1) >> 1;
    assign wait_free   = WAIT_LIMIT - wait_count;

    // report parked requests, without the empty tail slots of the entries and the waiting list
    assign parked_used = slots_used - {1'b0, entries_used} - {8'd0, wait_ready};

    // keep the waiting list
    // Its empty tail slot, taken with the first request to wait, is kept until reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= 9'd0;
            wait_ready <= 1'b0;
        end else begin
            wait_count <= wait_count + {8'd0, wait_append} - {8'd0, drain_read} - {8'd0, walk_take};
            if (wait_new)
                wait_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (wait_new)
            wait_head <= high_slot;
        else if (drain_stage[2])
            wait_head <= read_link;
        else if (walk_take & walk_first)
            wait_head <= walk_next;
        if (wait_append)
            wait_tail <= low_slot;
    end

    // gather the rest of each segment whose request sent again opened an entry
    // The walk reads the list from its head and sends each later request of a
    // gathering entry's segment again, one at a time, so its miss notice extends
    // the entry in list order. No fill enters a gathering entry before the walk
    // has passed the whole list. One walk serves every entry opened since the
    // last, and it starts as soon as the list can drain no further, so a port
    // head held by a gathering entry waits for the walk, never for a fill. Its
    // reads reuse the store's output register, so it keeps out of the replay
    // engine's way, and appends take the store first.
    wire walk_start = (walk_state == WALK_IDLE) & (gather != {MISS_ENTRIES{1'b0}}) & (retry_state == RETRY_IDLE)
                    & ~((wait_count != 9'd0) & (entries_left != 9'd0) & drain_room);
    wire walk_end   = (walk_state == WALK_READ) & ~walk_waiting & ~walk_decide & (walk_current == wait_tail)
                    & (retry_state == RETRY_IDLE);
    wire fill_next  = fill_valid | (fill_pending & ~gather[fill_index]);
    wire walk_free  = ~append_valid & ~replay_busy & ~fill_next & (retry_state == RETRY_IDLE);
    wire walk_found = walk_hits != {MISS_ENTRIES{1'b0}};
    wire walk_move  = walk_decide & walk_found;

    // read the next request once the last one is judged, unless it is sent again
    // The compare shares the notice search port, so a notice is not loaded in
    // the cycle before it, and its result is registered before anything acts
    // on it. Unlinking releases the request's slot, so it waits for the replay
    // engine, which shares the release port.
    assign walk_hold    = walk_waiting | walk_decide;
    assign walk_read    = (walk_state == WALK_READ) & ~walk_waiting & ~walk_decide & ~walk_end & walk_free;
    assign walk_compare = walk_waiting & walk_stage[2];
    assign walk_compare_next = walk_waiting & walk_stage[1];
    assign walk_chain   = walk_decide & ~walk_found & (walk_next != wait_tail) & walk_free;
    assign walk_unlink  = (walk_state == WALK_UNLINK) & ~walk_first & ~append_valid & ~replay_busy;
    assign walk_take    = (walk_state == WALK_UNLINK) & (walk_first ? ~replay_busy : walk_unlink);
    assign walk_slot    = walk_chain ? walk_next
                        : ((walk_state == WALK_UNLINK) ? walk_previous : walk_current);

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_state   <= WALK_IDLE;
            walk_waiting <= 1'b0;
            walk_decide  <= 1'b0;
            walk_stage   <= 3'd0;
        end else begin
            walk_stage   <= {walk_stage[1:0], walk_read | walk_chain};
            walk_waiting <= walk_read | walk_chain | (walk_waiting & ~walk_compare);
            walk_decide  <= walk_compare;
            case (walk_state)
                WALK_IDLE: if (walk_start) walk_state <= WALK_READ;
                WALK_READ: if (walk_end) walk_state <= WALK_IDLE;
                           else if (walk_move) walk_state <= WALK_UNLINK;
                default:   if (walk_take) walk_state <= WALK_READ;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            gather <= {MISS_ENTRIES{1'b0}};
        else if (walk_end)
            gather <= {MISS_ENTRIES{1'b0}};
        else if (notice_grant && notice_retry && to_open && wait_count != 9'd0)
            gather <= gather | allocate_select;
    end

    always @(posedge clk) begin
        if (walk_start) begin
            walk_current <= wait_head;
            walk_first   <= 1'b1;
        end
        if (walk_compare) begin
            walk_next  <= read_link;
            walk_hits  <= search_match & gather;
        end
        if (walk_decide && !walk_found) begin
            walk_previous <= walk_current;
            walk_first    <= 1'b0;
            walk_current  <= walk_next;
        end
        if (walk_take)
            walk_current <= walk_next;
    end

    assign host_gathering = |(host_match & gather);
    assign rel_gathering  = |(rel_match & gather);

    // read the head of the list while an entry is free and the store is idle
    // The entry stays reserved for this request, because no other notice opens
    // one while it is out. The read leaves a replay's captured word alone, since
    // it starts only with the replay engine idle and is copied out before the
    // engine's next read lands.
    assign drain_read = (wait_count != 9'd0) & (retry_state == RETRY_IDLE) & (entries_left != 9'd0) & drain_room
                      & ~replay_busy & ~walk_busy & ~append_valid & ~read_valid;

    always @(posedge clk) begin
        if (!rst_n)
            drain_stage <= 3'd0;
        else
            drain_stage <= {drain_stage[1:0], drain_read};
    end

    // send the request again as a first pass and follow it to its answer
    wire [1:0] read_bank;

    l2p_hash u_retry_hash (
        .seg  (read_request[95:66]),
        .bank (read_bank)
    );

    always @(posedge clk) begin
        if (drain_stage[2] || walk_move) begin
            retry_req  <= read_request;
            retry_bank <= read_bank;
        end
    end

    assign retry_hit = retry_sent & first_response[retry_bank];

    always @(posedge clk) begin
        if (!rst_n) begin
            retry_state <= RETRY_IDLE;
        end else begin
            case (retry_state)
                RETRY_IDLE: if (drain_read) retry_state <= RETRY_READ;
                            else if (walk_move) retry_state <= RETRY_HELD;
                RETRY_READ: if (drain_stage[2]) retry_state <= RETRY_HELD;
                RETRY_HELD: if (retry_issue) retry_state <= RETRY_SENT;
                default:    if (retry_hit | (notice_grant & notice_retry)) retry_state <= RETRY_IDLE;
            endcase
        end
    end

    // mark a request sent again by the walk, whose slot it has already given back
    always @(posedge clk) begin
        if (!rst_n)
            retry_walk <= 1'b0;
        else if (walk_move)
            retry_walk <= 1'b1;
        else if (drain_read)
            retry_walk <= 1'b0;
    end

    assign retry_valid   = (retry_state == RETRY_HELD);
    assign retry_reserve = wait_busy;
    assign retry_active = (retry_state == RETRY_HELD) | retry_sent;
    assign replaying    = replay_busy;

    // count the notices of first passes, not those of requests sent again
    reg notice_taken_q;

    always @(posedge clk) begin
        if (!rst_n)
            notice_taken_q <= 1'b0;
        else
            notice_taken_q <= notice_grant & ~notice_retry;
    end

    assign notice_taken = notice_taken_q;

    // Check the router's guarantees on closed and missing entries
    // The port's reset sample also gates the checks, because the registered
    // reset can start high at power-up before any reset has acted.
    always @(posedge clk) begin
        if (port_rst_n && rst_n && notice_held && !notice_comparing)
            assert (!notice_closed);
        if (port_rst_n && rst_n && notice_held && !notice_comparing && notice_retry && !notice_found)
            assert (entry_available);
        if (port_rst_n && rst_n && notice_held && !notice_comparing && !notice_retry)
            assert ((notice_match & gather) == {MISS_ENTRIES{1'b0}});
        if (port_rst_n && rst_n && park_take && park_host)
            assert (host_found && !host_closed);
        if (port_rst_n && rst_n && park_take && !park_host)
            assert (rel_found && !rel_closed);
    end

endmodule

`default_nettype wire
