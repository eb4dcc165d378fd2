// STRAY_FILL mutant miter

module l2p_eco_miter (
    input wire clk,
    input wire rst_n
);

    wire        trigger;
    wire [12:0] port_equal;
    wire [1:0]  response_register_equal;
    wire        top_rst_n;
    wire        patched_stray_fill;
    wire        mutant_stray_fill;
    wire        local_read;
    wire        local_write;
    wire [1:0]  local_count;
    wire [47:0] patched_local_0;
    wire [47:0] patched_local_1;
    wire [47:0] mutant_local_0;
    wire [47:0] mutant_local_1;

    // Leave every other input of the miter open, so that each is free and shared by both copies
    miter u_miter (
        .in_clk                                          (clk),
        .in_rst_n                                        (rst_n),
        .trigger                                         (trigger),
        .cmp_host_req_ready                              (port_equal[0]),
        .cmp_rel_req_ready                               (port_equal[1]),
        .cmp_host_rsp_valid                              (port_equal[2]),
        .cmp_host_rsp_data                               (port_equal[3]),
        .cmp_rel_rsp_valid                               (port_equal[4]),
        .cmp_rel_rsp_data                                (port_equal[5]),
        .cmp_be_fetch_valid                              (port_equal[6]),
        .cmp_be_fetch_seg                                (port_equal[7]),
        .cmp_be_fill_ready                               (port_equal[8]),
        .cmp_be_wb_valid                                 (port_equal[9]),
        .cmp_be_wb_seg                                   (port_equal[10]),
        .cmp_be_wb_data                                  (port_equal[11]),
        .cmp_scan_out                                    (port_equal[12]),
        .\cmp_u_rsp_merge.port_valid                     (response_register_equal[0]),
        .\cmp_u_rsp_merge.port_data[0]                   (response_register_equal[1]),
        .\gold_u_reset.rst_n_q                           (top_rst_n),
        .\gold.u_config.stray_fill                       (patched_stray_fill),
        .\gate.u_config.stray_fill                       (mutant_stray_fill),
        .\gold_u_rsp_merge.g_port[0].u_local.read_ptr    (local_read),
        .\gold_u_rsp_merge.g_port[0].u_local.write_ptr   (local_write),
        .\gold_u_rsp_merge.g_port[0].u_local.count       (local_count),
        .\gold.u_rsp_merge.g_port[0].u_local.store[0]    (patched_local_0),
        .\gold.u_rsp_merge.g_port[0].u_local.store[1]    (patched_local_1),
        .\gate.u_rsp_merge.g_port[0].u_local.store[0]    (mutant_local_0),
        .\gate.u_rsp_merge.g_port[0].u_local.store[1]    (mutant_local_1)
    );

    // Count the first edges
    reg [1:0] edges = 2'd0;

    always @(posedge clk) begin
        if (edges != 2'd2)
            edges <= edges + 2'd1;
    end

    // Slots of the host's local response queue that hold a word still to be sent
    wire local_live_0 = local_count == 2'd2 || (local_count == 2'd1 && !local_read);
    wire local_live_1 = local_count == 2'd2 || (local_count == 2'd1 && local_read);

    always @* begin
        // Start at the first edge that samples the port reset low, both copies in one power-up state
        if (edges == 2'd0) begin
            assume (!rst_n);
            assume (!trigger);
            assume (patched_stray_fill == mutant_stray_fill);
            assume (patched_local_0 == mutant_local_0 && patched_local_1 == mutant_local_1);
        end

        // Claims
        ports_equal: assert (&port_equal);
        pins_and_registers_equal: assert (!trigger);

        // Name the host response port and the registers that drive it
        // Both copies read the patched copy's registers, so a mutant shows a
        // different response first as a different next value of these registers.
        host_response_equal: assert (port_equal[2] && port_equal[3] && &response_register_equal);

        // Invariants that make the claims inductive
        // The top can run one edge from its power-up state before its registered
        // reset acts at the second edge. A mutant can then leave STRAY_FILL, and
        // through an OCCUPANCY read the host's local response queue, different,
        // but only in slots that this reset empties.
        stray_fill_equal: assert (!top_rst_n || patched_stray_fill == mutant_stray_fill);
        if (edges == 2'd1)
            top_reset_at_second_edge: assert (!top_rst_n);
        if (edges == 2'd2) begin
            local_pointers: assert (local_count <= 2'd2 && local_write == (local_read ^ local_count[0]));
            local_slot_0_equal: assert (!local_live_0 || patched_local_0 == mutant_local_0);
            local_slot_1_equal: assert (!local_live_1 || patched_local_1 == mutant_local_1);
        end
    end

endmodule
