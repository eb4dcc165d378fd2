// Bank clock gate property

module l2p_clock_gate_property #(
    parameter int QUIET_EDGES = 4
) (
    input wire       clk,
    input wire       rst_n,
    input wire       scan_en,
    input wire       cmd_valid,
    input wire [1:0] cmd_kind,
    input wire       cmd_credit,
    input wire       ready,
    input wire       rsp_valid,
    input wire       evt_valid,
    input wire [1:0] evt_kind,
    input wire       gated_clk,

    // bank state that the induction needs
    input wire       reset,
    input wire [2:0] queue_count,
    input wire [1:0] queue_read_slot,
    input wire [1:0] queue_write_slot,
    input wire [7:0] queue_kinds,
    input wire       clear_active,
    input wire       walk_active,
    input wire       walk_high_due,
    input wire       walk_done_due,
    input wire       rd_valid,
    input wire [2:0] rd_kind,
    input wire       cmp_valid,
    input wire [2:0] cmp_kind,
    input wire       mrg_valid,
    input wire [2:0] mrg_kind,
    input wire       wr_valid
);

    localparam bit [1:0] CMD_FLUSH = 2'd3;
    localparam bit [1:0] EVT_FLUSH_DONE = 2'd3;
    localparam bit [2:0] STEP_WALK_DONE = 3'b100;

    // Count queued commands and open flush walks as the bench check does
    // Both counts wrap instead of saturating, so that a wrapped count can only
    // make the property stricter than the check.
    reg [7:0] queued = 8'd0;
    reg [7:0] walks = 8'd0;
    reg [3:0] quiet = 4'd0;

    wire       clear;
    wire [7:0] queued_next;
    wire [7:0] walks_next;
    wire       busy;
    wire [3:0] quiet_next;

    assign clear       = !rst_n || !ready;
    assign queued_next = clear ? 8'd0 : queued + {7'd0, cmd_valid} - {7'd0, cmd_credit};
    assign walks_next  = clear ? 8'd0 : walks + {7'd0, cmd_valid && cmd_kind == CMD_FLUSH}
                                              - {7'd0, evt_valid && evt_kind == EVT_FLUSH_DONE};
    assign busy        = clear || scan_en || cmd_valid || cmd_credit || rsp_valid || evt_valid
                         || queued_next != 8'd0 || walks_next != 8'd0;
    assign quiet_next  = busy ? 4'd0 : (quiet == 4'd15 ? quiet : quiet + 4'd1);

    always @(posedge clk) begin
        queued <= queued_next;
        walks  <= walks_next;
        quiet  <= quiet_next;
    end

    // Note the first edge that takes the registered reset
    // Every register of the bank starts at an arbitrary value, and the
    // property and its invariants are claimed from this edge on.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset)
            reset_seen <= 1'b1;
    end

    // Send nothing while ready is low, and no more than the four command credits
    always @* begin
        if (!ready)
            assume (!cmd_valid);
        assume (queued_next <= 8'd4);
    end

    // Hold the gated clock at every edge judged idle
    // In the proof, gated_clk is high in the cycle after an edge that the gate
    // passed, and quiet then holds the count up to the cycle before that edge.
    always @* begin
        if (reset_seen)
            gate_held_when_idle: assert (!(gated_clk && quiet >= QUIET_EDGES));
    end

    // Reach an edge that the gate passes one count short of the limit, and an
    // idle edge after a flush walk has ended
    reg walk_ended = 1'b0;

    always @(posedge clk) begin
        if (evt_valid && evt_kind == EVT_FLUSH_DONE)
            walk_ended <= 1'b1;
    end

    always @* begin
        if (reset_seen) begin
            cover (gated_clk && quiet == QUIET_EDGES - 1);
            cover (walk_ended && quiet >= QUIET_EDGES);
        end
    end

    // Count the FLUSH commands held in the queue
    reg [7:0] flushes_queued;

    always @* begin
        flushes_queued = 8'd0;
        for (int slot = 0; slot < 4; slot++)
            if (2'(slot - queue_read_slot) < queue_count && queue_kinds[2*slot +: 2] == CMD_FLUSH)
                flushes_queued = flushes_queued + 8'd1;
    end

    // Count the walks that have not yet shown FLUSH_DONE at the pins
    wire [7:0] walks_open;

    assign walks_open = flushes_queued + {7'd0, walk_active}
                        + {7'd0, rd_valid && rd_kind == STEP_WALK_DONE}
                        + {7'd0, cmp_valid && cmp_kind == STEP_WALK_DONE}
                        + {7'd0, mrg_valid && mrg_kind == STEP_WALK_DONE}
                        + {7'd0, evt_valid && evt_kind == EVT_FLUSH_DONE};

    // Tie the counts to the bank state
    // These invariants make the property inductive and are proven with it.
    always @* begin
        if (reset_seen && clear_active) begin
            assert (!ready && !walk_active && !cmd_credit);
            assert (queue_count == 3'd0 && queue_write_slot == queue_read_slot);
            assert (!rd_valid && !cmp_valid && !mrg_valid && !wr_valid && !evt_valid && !rsp_valid);
        end

        if (reset_seen) begin
            assert (!(walk_high_due && walk_done_due));
            assert (walk_active || !(walk_high_due || walk_done_due));
        end

        if (reset_seen && ready && !reset) begin
            assert (queue_count <= 3'd4 && queue_write_slot == queue_read_slot + queue_count[1:0]);
            assert (queued == {5'd0, queue_count} + {7'd0, cmd_credit});
            assert (walks == walks_open);
        end
    end

endmodule

bind l2p_bank l2p_clock_gate_property u_gate_property (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_credit       (cmd_credit),
    .ready            (ready),
    .rsp_valid        (rsp_valid),
    .evt_valid        (evt_valid),
    .evt_kind         (evt_kind),
    .gated_clk        (clk_gated),
    .reset            (reset),
    .queue_count      (u_queue.count),
    .queue_read_slot  (u_queue.read_slot),
    .queue_write_slot (u_queue.write_slot),
    .queue_kinds      ({u_queue.entry[3][111:110], u_queue.entry[2][111:110],
                        u_queue.entry[1][111:110], u_queue.entry[0][111:110]}),
    .clear_active     (clear_active),
    .walk_active      (walk_active),
    .walk_high_due    (u_sequencer.walk_high_due),
    .walk_done_due    (u_sequencer.walk_done_due),
    .rd_valid         (rd_valid),
    .rd_kind          (u_compare.rd_kind),
    .cmp_valid        (cmp_valid),
    .cmp_kind         (u_compare.cmp_kind),
    .mrg_valid        (mrg_valid),
    .mrg_kind         (mrg_kind),
    .wr_valid         (wr_valid)
);
