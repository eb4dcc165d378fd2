// Clock gate cell for the proof

// Reduce the latch gate to the edges that it passes. taken is high in the cycle
// after an edge that reached the gated clock, and l2p_bank_gate.tcl moves every
// flop on this net to the free clock with GATE as its enable. This is the
// cell's behaviour when GATE settles within the low phase, as timing ensures.
module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE
);

    reg taken;

    always @(posedge CLK)
        taken <= GATE;

    assign GCLK = taken;

endmodule
