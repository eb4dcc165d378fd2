// L2P engine top level
`default_nettype none

module l2p_engine #(
    parameter MISS_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         host_req_valid,
    output wire         host_req_ready,
    input  wire [107:0] host_req_data,
    input  wire         rel_req_valid,
    output wire         rel_req_ready,
    input  wire [107:0] rel_req_data,

    output wire         host_rsp_valid,
    input  wire         host_rsp_ready,
    output wire [47:0]  host_rsp_data,
    output wire         rel_rsp_valid,
    input  wire         rel_rsp_ready,
    output wire [47:0]  rel_rsp_data,

    output wire         be_fetch_valid,
    input  wire         be_fetch_ready,
    output wire [29:0]  be_fetch_seg,
    input  wire         be_fill_valid,
    output wire         be_fill_ready,
    input  wire [29:0]  be_fill_seg,
    input  wire [127:0] be_fill_data,
    output wire         be_wb_valid,
    input  wire         be_wb_ready,
    output wire [29:0]  be_wb_seg,
    output wire [127:0] be_wb_data,

    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

localparam STATUS_OK = 8'h00;
localparam STATUS_BAD_OPCODE = 8'h80;

wire         rst_n_q;
wire         bank_rst_n;

wire [29:0]  host_port_seg;
wire [MISS_ENTRIES-1:0] host_port_match;
wire [MISS_ENTRIES-1:0] host_match;
wire [29:0]  rel_port_seg;
wire [MISS_ENTRIES-1:0] rel_port_match;
wire [MISS_ENTRIES-1:0] rel_match;
wire [MISS_ENTRIES-1:0] allocate_select;
wire [29:0]  allocate_seg;

wire [107:0] host_head_data;
wire         host_head_request;
wire         host_head_flush;
wire         host_head_config;
wire         host_head_bad;
wire         host_pop;
wire [1:0]   host_bank;
wire         host_found;
wire         host_closed;
wire         host_router_pop;
wire         host_issue;
wire         host_park;

wire [107:0] rel_head_data;
wire         rel_head_request;
wire         rel_head_bad;
wire         rel_head_flush;
wire         rel_head_config;
wire         rel_pop;
wire [1:0]   rel_bank;
wire         rel_found;
wire         rel_closed;
wire         rel_router_pop;

wire [8:0]   free_pairs;
wire [8:0]   drain_pairs;
wire         drain_room;
wire [8:0]   wait_free;
wire         host_gathering;
wire         rel_gathering;
wire         retry_valid;
wire         retry_active;
wire         retry_reserve;
wire         retry_walk;
wire [1:0]   retry_bank;
wire [108:0] retry_req;
wire         retry_issue;
wire         retry_hit;
wire         replaying;
wire         park_valid;
wire [108:0] park_req;
wire         park_ready;
wire         notice_valid;
wire [108:0] notice_req;
wire [1:0]   notice_bank;
wire         notice_ready;
wire         notice_granted;
wire [1:0]   granted_bank;
wire         fill_valid;
wire [1:0]   fill_bank;
wire         fill_high;
wire [29:0]  fill_seg;
wire [63:0]  fill_data;
wire         fill_ready;
wire         replay_valid;
wire [1:0]   replay_bank;
wire [108:0] replay_req;
wire         replay_ready;
wire [29:0]  fetch_probe_seg;
wire         fetch_probe_blocked;
wire [7:0]   entries_used;
wire [8:0]   parked_used;
wire         notice_taken;
wire         stray_fill;

wire [3:0]   bank_ready;
wire [3:0]   cmd_valid;
wire [7:0]   cmd_kind;
wire [3:0]   cmd_port;
wire [3:0]   cmd_replay;
wire [31:0]  cmd_tag;
wire [15:0]  cmd_opcode;
wire [127:0] cmd_lba;
wire [255:0] cmd_data;
wire [3:0]   cmd_credit;
wire [3:0]   rsp_valid;
wire [3:0]   rsp_port;
wire [3:0]   rsp_replay;
wire [191:0] rsp_word;
wire [3:0]   rsp_fail;
wire [7:0]   rsp_credit;
wire [3:0]   evt_valid;
wire [7:0]   evt_kind;
wire [3:0]   evt_wb;
wire [119:0] evt_seg;
wire [511:0] evt_data;
wire [3:0]   evt_credit;

wire [3:0]   event_valid;
wire [7:0]   event_kind;
wire [3:0]   event_wb;
wire [119:0] event_seg;
wire [511:0] event_data;
wire [3:0]   event_pop;
wire [3:0]   flush_done;

wire         wb_push;
wire [29:0]  wb_seg;
wire [127:0] wb_data;
wire         wb_room;
wire [1:0]   wb_pending;
wire         wb_taken;

wire [3:0]   flush_request;
wire [3:0]   flush_grant;
wire         flush_respond;

wire [3:0]   first_response;
wire [3:0]   host_bank_response;
wire [2:0]   hits;

wire         config_execute;
wire [31:0]  config_read;
wire [7:0]   config_status;
wire         host_local_room;
wire         host_local_push;
wire [47:0]  host_local_word;
wire [7:0]   host_local_status;
wire         rel_local_room;
wire         rel_local_push;

// Register the reset
l2p_reset_pipe u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_rst_n (bank_rst_n),
    .rst_n_q    (rst_n_q)
);

// Take requests
l2p_ingress #(
    .RELOCATION   (0),
    .MISS_ENTRIES (MISS_ENTRIES)
) u_host_ingress (
    .clk             (clk),
    .port_rst_n      (rst_n),
    .rst_n           (rst_n_q),
    .req_valid       (host_req_valid),
    .req_ready       (host_req_ready),
    .req_data        (host_req_data),
    .head_data       (host_head_data),
    .head_bank       (host_bank),
    .head_request    (host_head_request),
    .head_flush      (host_head_flush),
    .head_config     (host_head_config),
    .head_bad        (host_head_bad),
    .head_pop        (host_pop),
    .port_seg        (host_port_seg),
    .port_match      (host_port_match),
    .allocate_select (allocate_select),
    .allocate_seg    (allocate_seg),
    .head_match      (host_match)
);

l2p_ingress #(
    .RELOCATION   (1),
    .MISS_ENTRIES (MISS_ENTRIES)
) u_rel_ingress (
    .clk             (clk),
    .port_rst_n      (rst_n),
    .rst_n           (rst_n_q),
    .req_valid       (rel_req_valid),
    .req_ready       (rel_req_ready),
    .req_data        (rel_req_data),
    .head_data       (rel_head_data),
    .head_bank       (rel_bank),
    .head_request    (rel_head_request),
    .head_flush      (rel_head_flush),
    .head_config     (rel_head_config),
    .head_bad        (rel_head_bad),
    .head_pop        (rel_pop),
    .port_seg        (rel_port_seg),
    .port_match      (rel_port_match),
    .allocate_select (allocate_select),
    .allocate_seg    (allocate_seg),
    .head_match      (rel_match)
);

// Miss table, park store, fetch and fill
l2p_miss_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
) u_miss (
    .clk                 (clk),
    .port_rst_n          (rst_n),
    .rst_n               (rst_n_q),
    .host_port_seg       (host_port_seg),
    .host_port_match     (host_port_match),
    .rel_port_seg        (rel_port_seg),
    .rel_port_match      (rel_port_match),
    .allocate_select     (allocate_select),
    .allocate_seg        (allocate_seg),
    .host_match          (host_match),
    .host_found          (host_found),
    .host_closed         (host_closed),
    .rel_match           (rel_match),
    .rel_found           (rel_found),
    .rel_closed          (rel_closed),
    .free_pairs          (free_pairs),
    .drain_pairs         (drain_pairs),
    .drain_room          (drain_room),
    .wait_free           (wait_free),
    .host_gathering      (host_gathering),
    .rel_gathering       (rel_gathering),
    .retry_valid         (retry_valid),
    .retry_active        (retry_active),
    .retry_reserve       (retry_reserve),
    .retry_walk          (retry_walk),
    .retry_bank          (retry_bank),
    .retry_req           (retry_req),
    .retry_issue         (retry_issue),
    .retry_hit           (retry_hit),
    .first_response      (first_response),
    .replaying           (replaying),
    .park_valid          (park_valid),
    .park_host           (host_park),
    .park_req            (park_req),
    .park_ready          (park_ready),
    .notice_valid        (notice_valid),
    .notice_req          (notice_req),
    .notice_bank         (notice_bank),
    .notice_ready        (notice_ready),
    .notice_granted      (notice_granted),
    .granted_bank        (granted_bank),
    .fill_valid          (fill_valid),
    .fill_bank           (fill_bank),
    .fill_high           (fill_high),
    .fill_seg            (fill_seg),
    .fill_data           (fill_data),
    .fill_ready          (fill_ready),
    .replay_valid        (replay_valid),
    .replay_bank         (replay_bank),
    .replay_req          (replay_req),
    .replay_ready        (replay_ready),
    .be_fetch_valid      (be_fetch_valid),
    .be_fetch_ready      (be_fetch_ready),
    .be_fetch_seg        (be_fetch_seg),
    .fetch_probe_seg     (fetch_probe_seg),
    .fetch_probe_blocked (fetch_probe_blocked),
    .be_fill_valid       (be_fill_valid),
    .be_fill_ready       (be_fill_ready),
    .be_fill_seg         (be_fill_seg),
    .be_fill_data        (be_fill_data),
    .entries_used        (entries_used),
    .parked_used         (parked_used),
    .notice_taken        (notice_taken),
    .stray_fill          (stray_fill)
);

// Route commands to the banks
l2p_router u_router (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .host_request   (host_head_request),
    .host_data      (host_head_data),
    .host_bank      (host_bank),
    .host_found     (host_found),
    .host_closed    (host_closed),
    .host_pop       (host_router_pop),
    .host_issue     (host_issue),
    .host_park      (host_park),
    .rel_request    (rel_head_request),
    .rel_data       (rel_head_data),
    .rel_bank       (rel_bank),
    .rel_found      (rel_found),
    .rel_closed     (rel_closed),
    .rel_pop        (rel_router_pop),
    .free_pairs     (free_pairs),
    .drain_pairs    (drain_pairs),
    .drain_room     (drain_room),
    .wait_free      (wait_free),
    .host_gathering (host_gathering),
    .rel_gathering  (rel_gathering),
    .retry_valid    (retry_valid),
    .retry_active   (retry_active),
    .retry_reserve  (retry_reserve),
    .retry_walk     (retry_walk),
    .retry_bank     (retry_bank),
    .retry_req      (retry_req),
    .retry_issue    (retry_issue),
    .replaying      (replaying),
    .park_valid     (park_valid),
    .park_req       (park_req),
    .park_ready     (park_ready),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_high      (fill_high),
    .fill_seg       (fill_seg),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .replay_valid   (replay_valid),
    .replay_bank    (replay_bank),
    .replay_req     (replay_req),
    .replay_ready   (replay_ready),
    .flush_request  (flush_request),
    .flush_grant    (flush_grant),
    .first_response (first_response),
    .notice_taken   (notice_granted),
    .notice_bank    (granted_bank),
    .bank_ready     (bank_ready),
    .cmd_credit     (cmd_credit),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_port       (cmd_port),
    .cmd_replay     (cmd_replay),
    .cmd_tag        (cmd_tag),
    .cmd_opcode     (cmd_opcode),
    .cmd_lba        (cmd_lba),
    .cmd_data       (cmd_data)
);

// Bank 0, SW
l2p_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_kind   (cmd_kind[1:0]),
    .cmd_port   (cmd_port[0]),
    .cmd_replay (cmd_replay[0]),
    .cmd_tag    (cmd_tag[7:0]),
    .cmd_opcode (cmd_opcode[3:0]),
    .cmd_lba    (cmd_lba[31:0]),
    .cmd_data   (cmd_data[63:0]),
    .cmd_credit (cmd_credit[0]),
    .ready      (bank_ready[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_port   (rsp_port[0]),
    .rsp_replay (rsp_replay[0]),
    .rsp_tag    (rsp_word[47:40]),
    .rsp_ppa    (rsp_word[39:8]),
    .rsp_fail   (rsp_fail[0]),
    .rsp_credit (rsp_credit[1:0]),
    .evt_valid  (evt_valid[0]),
    .evt_kind   (evt_kind[1:0]),
    .evt_wb     (evt_wb[0]),
    .evt_seg    (evt_seg[29:0]),
    .evt_data   (evt_data[127:0]),
    .evt_credit (evt_credit[0])
);

// Bank 1, SE
l2p_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_kind   (cmd_kind[3:2]),
    .cmd_port   (cmd_port[1]),
    .cmd_replay (cmd_replay[1]),
    .cmd_tag    (cmd_tag[15:8]),
    .cmd_opcode (cmd_opcode[7:4]),
    .cmd_lba    (cmd_lba[63:32]),
    .cmd_data   (cmd_data[127:64]),
    .cmd_credit (cmd_credit[1]),
    .ready      (bank_ready[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_port   (rsp_port[1]),
    .rsp_replay (rsp_replay[1]),
    .rsp_tag    (rsp_word[95:88]),
    .rsp_ppa    (rsp_word[87:56]),
    .rsp_fail   (rsp_fail[1]),
    .rsp_credit (rsp_credit[3:2]),
    .evt_valid  (evt_valid[1]),
    .evt_kind   (evt_kind[3:2]),
    .evt_wb     (evt_wb[1]),
    .evt_seg    (evt_seg[59:30]),
    .evt_data   (evt_data[255:128]),
    .evt_credit (evt_credit[1])
);

// Bank 2, NW
l2p_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_kind   (cmd_kind[5:4]),
    .cmd_port   (cmd_port[2]),
    .cmd_replay (cmd_replay[2]),
    .cmd_tag    (cmd_tag[23:16]),
    .cmd_opcode (cmd_opcode[11:8]),
    .cmd_lba    (cmd_lba[95:64]),
    .cmd_data   (cmd_data[191:128]),
    .cmd_credit (cmd_credit[2]),
    .ready      (bank_ready[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_port   (rsp_port[2]),
    .rsp_replay (rsp_replay[2]),
    .rsp_tag    (rsp_word[143:136]),
    .rsp_ppa    (rsp_word[135:104]),
    .rsp_fail   (rsp_fail[2]),
    .rsp_credit (rsp_credit[5:4]),
    .evt_valid  (evt_valid[2]),
    .evt_kind   (evt_kind[5:4]),
    .evt_wb     (evt_wb[2]),
    .evt_seg    (evt_seg[89:60]),
    .evt_data   (evt_data[383:256]),
    .evt_credit (evt_credit[2])
);

// Bank 3, NE
l2p_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_kind   (cmd_kind[7:6]),
    .cmd_port   (cmd_port[3]),
    .cmd_replay (cmd_replay[3]),
    .cmd_tag    (cmd_tag[31:24]),
    .cmd_opcode (cmd_opcode[15:12]),
    .cmd_lba    (cmd_lba[127:96]),
    .cmd_data   (cmd_data[255:192]),
    .cmd_credit (cmd_credit[3]),
    .ready      (bank_ready[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_port   (rsp_port[3]),
    .rsp_replay (rsp_replay[3]),
    .rsp_tag    (rsp_word[191:184]),
    .rsp_ppa    (rsp_word[183:152]),
    .rsp_fail   (rsp_fail[3]),
    .rsp_credit (rsp_credit[7:6]),
    .evt_valid  (evt_valid[3]),
    .evt_kind   (evt_kind[7:6]),
    .evt_wb     (evt_wb[3]),
    .evt_seg    (evt_seg[119:90]),
    .evt_data   (evt_data[511:384]),
    .evt_credit (evt_credit[3])
);

// Queue each bank's events
genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : g_event
        l2p_event_queue u_event_queue (
            .clk        (clk),
            .rst_n      (rst_n_q),
            .evt_valid  (evt_valid[b]),
            .evt_kind   (evt_kind[2*b+1:2*b]),
            .evt_wb     (evt_wb[b]),
            .evt_seg    (evt_seg[30*b+29:30*b]),
            .evt_data   (evt_data[128*b+127:128*b]),
            .evt_credit (evt_credit[b]),
            .head_valid (event_valid[b]),
            .head_kind  (event_kind[2*b+1:2*b]),
            .head_wb    (event_wb[b]),
            .head_seg   (event_seg[30*b+29:30*b]),
            .head_data  (event_data[128*b+127:128*b]),
            .head_pop   (event_pop[b])
        );
    end
endgenerate

// Dispatch the events
l2p_event_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .head_valid   (event_valid),
    .head_kind    (event_kind),
    .head_wb      (event_wb),
    .head_seg     (event_seg),
    .head_data    (event_data),
    .head_pop     (event_pop),
    .notice_valid (notice_valid),
    .notice_req   (notice_req),
    .notice_bank  (notice_bank),
    .notice_ready (notice_ready),
    .wb_push      (wb_push),
    .wb_seg       (wb_seg),
    .wb_data      (wb_data),
    .wb_room      (wb_room),
    .flush_done   (flush_done)
);

// Send write-backs
l2p_wb_merge u_wb_merge (
    .clk           (clk),
    .port_rst_n    (rst_n),
    .rst_n         (rst_n_q),
    .push          (wb_push),
    .push_seg      (wb_seg),
    .push_data     (wb_data),
    .room          (wb_room),
    .probe_seg     (fetch_probe_seg),
    .probe_blocked (fetch_probe_blocked),
    .pending       (wb_pending),
    .taken         (wb_taken),
    .be_wb_valid   (be_wb_valid),
    .be_wb_ready   (be_wb_ready),
    .be_wb_seg     (be_wb_seg),
    .be_wb_data    (be_wb_data)
);

// Complete the bank status and sort responses for counting
genvar r;
generate
    for (r = 0; r < 4; r = r + 1) begin : g_response
        assign rsp_word[48*r+7:48*r] = {7'd0, rsp_fail[r]};
        assign first_response[r] = rsp_valid[r] & ~rsp_replay[r];
        assign host_bank_response[r] = rsp_valid[r] & ~rsp_port[r];
    end
endgenerate

assign hits = {2'd0, first_response[0]} + {2'd0, first_response[1]}
            + {2'd0, first_response[2]} + {2'd0, first_response[3]} - {2'd0, retry_hit};

// Flush the banks
l2p_flush u_flush (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .head_flush         (host_head_flush),
    .local_room         (host_local_room),
    .respond            (flush_respond),
    .host_issue         (host_issue),
    .host_park          (host_park & park_ready),
    .host_bank_response (host_bank_response),
    .flush_request      (flush_request),
    .flush_grant        (flush_grant),
    .flush_done         (flush_done),
    .wb_pending         (wb_pending),
    .wb_taken           (wb_taken)
);

// Execute CONFIG at the host head
assign config_execute = host_head_config & host_local_room;

l2p_config #(
    .MISS_ENTRIES (MISS_ENTRIES)
) u_config (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .execute      (config_execute),
    .number       (host_head_data[95:64]),
    .value        (host_head_data[63:32]),
    .read_data    (config_read),
    .status       (config_status),
    .hits         (hits),
    .miss         (notice_taken),
    .writeback    (wb_taken),
    .entries_used (entries_used),
    .parked_used  (parked_used),
    .stray        (stray_fill)
);

// Answer CONFIG, FLUSH and bad opcodes locally
assign host_local_push = ((host_head_bad | host_head_config) & host_local_room) | flush_respond;
assign host_local_status = host_head_bad ? STATUS_BAD_OPCODE : (host_head_config ? config_status : STATUS_OK);
assign host_local_word = {host_head_data[107:100], (host_head_config ? config_read : 32'd0), host_local_status};
assign host_pop = host_router_pop | host_local_push;

assign rel_local_push = rel_head_bad & rel_local_room;
assign rel_pop = rel_router_pop | rel_local_push;

// Merge responses onto the ports
l2p_rsp_merge u_rsp_merge (
    .clk             (clk),
    .port_rst_n      (rst_n),
    .rst_n           (rst_n_q),
    .rsp_valid       (rsp_valid),
    .rsp_port        (rsp_port),
    .rsp_word        (rsp_word),
    .rsp_credit      (rsp_credit),
    .host_local_push (host_local_push),
    .host_local_word (host_local_word),
    .host_local_room (host_local_room),
    .rel_local_push  (rel_local_push),
    .rel_local_word  ({rel_head_data[107:100], 32'd0, STATUS_BAD_OPCODE}),
    .rel_local_room  (rel_local_room),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .rel_rsp_valid   (rel_rsp_valid),
    .rel_rsp_ready   (rel_rsp_ready),
    .rel_rsp_data    (rel_rsp_data)
);

// Tie the top's own chains, stitched after synthesis
assign scan_out[19:16] = 4'd0;

endmodule

`default_nettype wire
