// Bank clock gate check
`timescale 1ns/1ps

module l2p_clock_gate_check (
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
  input wire       gated_clk
);

  localparam bit [1:0] CMD_FLUSH = 2'd3;
  localparam bit [1:0] EVT_FLUSH_DONE = 2'd3;

  // The gated clock passes at most four edges after the last cycle with pin
  // activity, the fourth ending wr of a FILL_LOW with nothing behind it, so an
  // edge is idle once four quiet cycles precede it. make gate-proof proves this
  // on the bank RTL (formal/l2p_bank_gate.sby) with the same counts as below,
  // so change the two together.
  localparam int QUIET_EDGES = 4;

  string  bank;
  int     queued;
  int     walks;
  int     quiet;
  bit     idle;
  bit     rose;

  // register the bank with the bench under its instance path
  // A local declaration would add an unnamed block to the %m path, so there is none here.
  initial begin
    bank = $sformatf("%m");
    for (int i = bank.len() - 1; i > 0; i--)
      if (bank[i] == ".") begin
        bank = bank.substr(0, i - 1);
        break;
      end
    l2p_engine_tb.gate_check_bound = 1;
    l2p_engine_tb.gate_idle_edges[bank] = 0;
  end

  always @(posedge gated_clk)
    rose = 1;

  // Judge the edge just passed, then decide whether the next one must be gated
  // Pins change only at rising edges, so they are read at the falling edge.
  always @(negedge clk) begin
    bit busy;

    if (idle) begin
      l2p_engine_tb.gate_idle_edges[bank]++;
      if (rose)
        l2p_engine_tb.fail($sformatf("%s gated clock ran at an idle edge, %0d edges after the last command, event, reset or walk",
                                     bank, quiet));
    end
    rose = 0;

    // count queued commands and open flush walks
    // Walks are counted rather than flagged, so that a FLUSH sent before the
    // previous walk's FLUSH_DONE keeps the bank busy.
    if (rst_n !== 1'b1 || ready !== 1'b1) begin
      queued = 0;
      walks = 0;
    end else begin
      if (cmd_valid === 1'b1)
        queued++;
      if (cmd_credit === 1'b1)
        queued--;
      if (cmd_valid === 1'b1 && cmd_kind === CMD_FLUSH)
        walks++;
      if (evt_valid === 1'b1 && evt_kind === EVT_FLUSH_DONE)
        walks--;
    end

    busy = rst_n !== 1'b1 || ready !== 1'b1 || scan_en !== 1'b0 || cmd_valid !== 1'b0 || cmd_credit !== 1'b0
           || rsp_valid !== 1'b0 || evt_valid !== 1'b0 || queued != 0 || walks != 0;
    quiet = busy ? 0 : quiet + 1;
    idle = quiet >= QUIET_EDGES;
  end

endmodule

// bind into every bank
// Sign-off's bench may not reach inside the design, so this file is read only
// by the project's own build of the bench.
bind l2p_bank l2p_clock_gate_check u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .cmd_valid  (cmd_valid),
  .cmd_kind   (cmd_kind),
  .cmd_credit (cmd_credit),
  .ready      (ready),
  .rsp_valid  (rsp_valid),
  .evt_valid  (evt_valid),
  .evt_kind   (evt_kind),
  .gated_clk  (u_clock_gate.gated_clk)
);
