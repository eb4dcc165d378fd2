// Bank command router
`default_nettype none

module l2p_router (
    input  wire         clk,
    input  wire         rst_n,

    // port heads
    input  wire         host_request,
    input  wire [107:0] host_data,
    input  wire [1:0]   host_bank,
    input  wire         host_found,
    input  wire         host_closed,
    output wire         host_pop,
    output wire         host_issue,
    output wire         host_park,

    input  wire         rel_request,
    input  wire [107:0] rel_data,
    input  wire [1:0]   rel_bank,
    input  wire         rel_found,
    input  wire         rel_closed,
    output wire         rel_pop,

    // miss unit
    input  wire [8:0]   free_pairs,
    input  wire [8:0]   drain_pairs,
    input  wire [8:0]   wait_free,
    output wire         drain_room,
    input  wire         host_gathering,
    input  wire         rel_gathering,
    input  wire         retry_valid,
    input  wire         retry_active,
    input  wire         retry_reserve,
    input  wire         retry_walk,
    input  wire [1:0]   retry_bank,
    input  wire [108:0] retry_req,
    output wire         retry_issue,
    input  wire         replaying,
    output wire         park_valid,
    output wire [108:0] park_req,
    input  wire         park_ready,

    input  wire         fill_valid,
    input  wire [1:0]   fill_bank,
    input  wire         fill_high,
    input  wire [29:0]  fill_seg,
    input  wire [63:0]  fill_data,
    output wire         fill_ready,

    input  wire         replay_valid,
    input  wire [1:0]   replay_bank,
    input  wire [108:0] replay_req,
    output wire         replay_ready,

    // flush steps
    input  wire [3:0]   flush_request,
    output wire [3:0]   flush_grant,

    // first-pass requests leaving the flight
    input  wire [3:0]   first_response,
    input  wire         notice_taken,
    input  wire [1:0]   notice_bank,

    // bank pins
    input  wire [3:0]   bank_ready,
    input  wire [3:0]   cmd_credit,
    output reg  [3:0]   cmd_valid,
    output reg  [7:0]   cmd_kind,
    output reg  [3:0]   cmd_port,
    output reg  [3:0]   cmd_replay,
    output reg  [31:0]  cmd_tag,
    output reg  [15:0]  cmd_opcode,
    output reg  [127:0] cmd_lba,
    output reg  [255:0] cmd_data
);

localparam KIND_REQUEST = 2'd0;
localparam KIND_FILL_LOW = 2'd1;
localparam KIND_FILL_HIGH = 2'd2;
localparam KIND_FLUSH = 2'd3;

reg  [2:0]   credit [0:3];
reg  [8:0]   unresolved [0:3];
reg  [8:0]   in_flight;
reg  [8:0]   in_flight_one;
reg  [8:0]   in_flight_two;
reg          prefer_rel;
reg  [3:0]   ready_q;

wire [3:0]   quiet;
wire [3:0]   open;
wire [3:0]   fill_here;
wire [3:0]   take_fill;
wire [3:0]   take_replay;
wire [3:0]   take_flush;
wire [3:0]   take_retry;
wire [3:0]   retry_hold;
wire [3:0]   port_free;
wire [3:0]   host_select;
wire [3:0]   rel_select;
wire [3:0]   issue;

wire [108:0] host_word;
wire [108:0] rel_word;

wire         host_waits;
wire         rel_waits;
wire         host_issue_ok;
wire         host_park_ok;
wire         host_want;
wire         rel_issue_ok;
wire         rel_park_ok;
wire         rel_want;
wire         room_one;
wire         room_two;
wire         conflict;
wire         host_go;
wire         rel_go;
wire         rel_issue;
wire         rel_park;
wire [2:0]   resolved;
wire [1:0]   issued;
wire         room_retry;

assign host_word = {1'b0, host_data};
assign rel_word = {1'b1, rel_data};

// Register the banks' ready
// ready rises once, at the end of the tag-clear walk, so a cycle of delay costs
// nothing and keeps the partition pin out of the command decision.
always @(posedge clk) begin
    if (!rst_n) begin
        ready_q <= 4'd0;
    end else begin
        ready_q <= bank_ready;
    end
end

// Decide per bank
genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
        wire [1:0]   this_bank;
        wire         has_two;
        wire         replay_here;
        wire         retry_here;
        wire [108:0] word;
        wire         first_issue;
        wire         notice_here;
        wire [1:0]   leaving;

        assign this_bank = b;
        assign quiet[b] = (unresolved[b] == 9'd0);
        assign open[b] = ready_q[b] & (credit[b] != 3'd0);
        assign has_two = ready_q[b] & (credit[b] >= 3'd2);
        assign fill_here[b] = fill_valid & (fill_bank == this_bank);
        assign replay_here = replay_valid & (replay_bank == this_bank);
        assign retry_here = retry_valid & (retry_bank == this_bank);
        assign retry_hold[b] = retry_active & (retry_bank == this_bank);

        // Rank fill beats, replays, flush steps, a request sent again, then port heads
        // A request sent again goes only into a quiet bank with no fill or replay
        // under way, and the port heads stay out of that bank until it is answered,
        // so the bank's next miss notice is its own.
        assign take_fill[b] = fill_here[b] & (fill_high | (quiet[b] & has_two));
        assign take_replay[b] = replay_here & open[b] & ~take_fill[b];
        assign take_flush[b] = flush_request[b] & open[b] & ~take_fill[b] & ~replay_here;
        assign take_retry[b] = retry_here & open[b] & quiet[b] & ~replaying & (room_retry | retry_walk)
                             & ~fill_here[b] & ~replay_here & ~flush_request[b];
        assign port_free[b] = open[b] & ~fill_here[b] & ~replay_here & ~flush_request[b] & ~retry_hold[b];

        assign host_select[b] = host_issue & (host_bank == this_bank);
        assign rel_select[b] = rel_issue & (rel_bank == this_bank);
        assign issue[b] = take_fill[b] | take_replay[b] | take_flush[b] | take_retry[b] | host_select[b] | rel_select[b];

        // Select the request word
        assign word = ({109{take_replay[b]}} & replay_req)
                    | ({109{take_retry[b]}} & retry_req)
                    | ({109{host_select[b]}} & host_word)
                    | ({109{rel_select[b]}} & rel_word);

        // Register the command at the bank pins
        always @(posedge clk) begin
            if (!rst_n) begin
                cmd_valid[b] <= 1'b0;
            end else begin
                cmd_valid[b] <= issue[b];
            end
        end

        always @(posedge clk) begin
            if (issue[b]) begin
                cmd_kind[2*b+1:2*b] <= take_fill[b] ? (fill_high ? KIND_FILL_HIGH : KIND_FILL_LOW)
                                     : (take_flush[b] ? KIND_FLUSH : KIND_REQUEST);
                cmd_port[b] <= word[108];
                cmd_replay[b] <= take_replay[b];
                cmd_tag[8*b+7:8*b] <= word[107:100];
                cmd_opcode[4*b+3:4*b] <= word[99:96];
                cmd_lba[32*b+31:32*b] <= word[95:64] | ({32{take_fill[b]}} & {fill_seg, 2'b00});
                cmd_data[64*b+63:64*b] <= word[63:0] | ({64{take_fill[b]}} & fill_data);
            end
        end

        // Count command credits
        always @(posedge clk) begin
            if (!rst_n) begin
                credit[b] <= 3'd4;
            end else if (issue[b] & ~cmd_credit[b]) begin
                credit[b] <= credit[b] - 3'd1;
            end else if (cmd_credit[b] & ~issue[b]) begin
                credit[b] <= credit[b] + 3'd1;
            end
        end

        // Count first-pass requests not yet resolved
        assign first_issue = host_select[b] | rel_select[b] | take_retry[b];
        assign notice_here = notice_taken & (notice_bank == this_bank);
        assign leaving = {1'b0, first_response[b]} + {1'b0, notice_here};

        always @(posedge clk) begin
            if (!rst_n) begin
                unresolved[b] <= 9'd0;
            end else begin
                unresolved[b] <= unresolved[b] + {8'd0, first_issue} - {7'd0, leaving};
            end
        end
    end
endgenerate

// Qualify the port heads
// A head that the CAM finds in the entry whose requests are being gathered from
// the waiting list is held until they are all in it. A head that the CAM finds
// in an open entry parks only into a quiet bank, where no earlier request of its
// port to that segment can still be, and otherwise goes to the bank like any
// other request, to be parked by its miss notice in bank order.
assign host_waits = host_gathering;
assign host_issue_ok = host_request & ~host_waits & (~host_found | (~host_closed & ~quiet[host_bank]))
                     & port_free[host_bank];
assign host_park_ok = host_request & ~host_waits & host_found & ~host_closed & quiet[host_bank] & ~fill_here[host_bank];
assign host_want = host_issue_ok | host_park_ok;

assign rel_waits = rel_gathering;
assign rel_issue_ok = rel_request & ~rel_waits & (~rel_found | (~rel_closed & ~quiet[rel_bank]))
                    & port_free[rel_bank];
assign rel_park_ok = rel_request & ~rel_waits & rel_found & ~rel_closed & quiet[rel_bank] & ~fill_here[rel_bank];
assign rel_want = rel_issue_ok | rel_park_ok;

// Admit first passes while the park store has two slots for each one in flight
// A miss notice takes at most two slots, to open an entry or to start the list of
// requests waiting for one, so the miss unit can always take it. While requests
// wait, the heads leave one more pair for the request that is sent again, which
// otherwise could find none and never be sent. Every first pass in flight also
// keeps a place in the waiting list, whose length is capped to bound the walk
// that gathers it. A request that the walk sends again has given its own slot
// back, which covers its notice, so it needs no pair. The counts plus one and
// two are kept as registers to leave the adders out of the decision.
assign room_one = (free_pairs > (retry_reserve ? in_flight_one : in_flight)) & (wait_free > in_flight);
assign room_two = (free_pairs > (retry_reserve ? in_flight_two : in_flight_one)) & (wait_free > in_flight_one);
assign room_retry = free_pairs > in_flight;
assign drain_room = drain_pairs > in_flight;
assign retry_issue = |take_retry;

// Share a bank, the park port or the last room by turns
assign conflict = host_want & rel_want
                & ((host_issue_ok & rel_issue_ok & (host_bank == rel_bank))
                 | (host_park_ok & rel_park_ok)
                 | ~room_two);
assign host_go = host_want & room_one & ~retry_issue & (~conflict | ~prefer_rel);
assign rel_go = rel_want & room_one & ~retry_issue & (~conflict | prefer_rel);

always @(posedge clk) begin
    if (!rst_n) begin
        prefer_rel <= 1'b0;
    end else if (conflict & room_one & ~retry_issue) begin
        prefer_rel <= ~prefer_rel;
    end
end

assign host_issue = host_go & host_issue_ok;
assign host_park = host_go & host_park_ok;
assign rel_issue = rel_go & rel_issue_ok;
assign rel_park = rel_go & rel_park_ok;

// Park a head that the CAM found in an open entry
assign park_valid = host_park | rel_park;
assign park_req = host_park ? host_word : rel_word;

assign host_pop = host_issue | (host_park & park_ready);
assign rel_pop = rel_issue | (rel_park & park_ready);

// Answer the miss unit and the flush controller
assign fill_ready = fill_high | (quiet[fill_bank] & ready_q[fill_bank] & (credit[fill_bank] >= 3'd2));
assign replay_ready = |take_replay;
assign flush_grant = take_flush;

// Count first-pass requests in flight over all banks
assign issued = {1'b0, host_issue} + {1'b0, rel_issue} + {1'b0, retry_issue};
assign resolved = {2'd0, first_response[0]} + {2'd0, first_response[1]}
                + {2'd0, first_response[2]} + {2'd0, first_response[3]}
                + {2'd0, notice_taken};

always @(posedge clk) begin
    if (!rst_n) begin
        in_flight <= 9'd0;
        in_flight_one <= 9'd1;
        in_flight_two <= 9'd2;
    end else begin
        in_flight <= in_flight + {7'd0, issued} - {6'd0, resolved};
        in_flight_one <= in_flight_one + {7'd0, issued} - {6'd0, resolved};
        in_flight_two <= in_flight_two + {7'd0, issued} - {6'd0, resolved};
    end
end

endmodule

`default_nettype wire
