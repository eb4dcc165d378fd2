// L2P engine testbench
`timescale 1ns/1ps

module l2p_engine_tb;

  localparam bit [3:0] OP_LOOKUP = 4'd0;
  localparam bit [3:0] OP_UPDATE = 4'd1;
  localparam bit [3:0] OP_RELOCATE = 4'd2;
  localparam bit [3:0] OP_FLUSH = 4'd3;
  localparam bit [3:0] OP_CONFIG = 4'd4;

  localparam bit [7:0] ST_OK = 8'h00;
  localparam bit [7:0] ST_COMPARE_FAIL = 8'h01;
  localparam bit [7:0] ST_BAD_OPCODE = 8'h80;
  localparam bit [7:0] ST_BAD_REGISTER = 8'h81;

  localparam int HOST = 0;
  localparam int REL = 1;

  localparam bit [31:0] REG_ID = 32'h4C32_5033;
  localparam bit [31:0] REG_GEOMETRY = {16'd256, 8'd4, 8'd16};

  // clock and reset
  real    period_ns = 8.333;
  logic   clk = 0;
  logic   rst_n = 0;
  longint cycle;
  int     reset_left = 8;
  int     reset_edges;
  int     since_reset;
  bit     in_reset = 1;
  longint release_cycle;

  // port signals
  logic         req_valid [2];
  logic [107:0] req_data [2];
  wire          req_ready [2];
  wire          rsp_valid [2];
  wire  [47:0]  rsp_data [2];
  logic         rsp_ready [2];

  wire          be_fetch_valid;
  wire          be_fetch_ready;
  wire  [29:0]  be_fetch_seg;
  wire          be_fill_valid;
  wire          be_fill_ready;
  wire  [29:0]  be_fill_seg;
  wire  [127:0] be_fill_data;
  wire          be_wb_valid;
  wire          be_wb_ready;
  wire  [29:0]  be_wb_seg;
  wire  [127:0] be_wb_data;
  wire  [19:0]  scan_out;

  l2p_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_req_valid (req_valid[HOST]),
    .host_req_ready (req_ready[HOST]),
    .host_req_data  (req_data[HOST]),
    .rel_req_valid  (req_valid[REL]),
    .rel_req_ready  (req_ready[REL]),
    .rel_req_data   (req_data[REL]),
    .host_rsp_valid (rsp_valid[HOST]),
    .host_rsp_ready (rsp_ready[HOST]),
    .host_rsp_data  (rsp_data[HOST]),
    .rel_rsp_valid  (rsp_valid[REL]),
    .rel_rsp_ready  (rsp_ready[REL]),
    .rel_rsp_data   (rsp_data[REL]),
    .be_fetch_valid (be_fetch_valid),
    .be_fetch_ready (be_fetch_ready),
    .be_fetch_seg   (be_fetch_seg),
    .be_fill_valid  (be_fill_valid),
    .be_fill_ready  (be_fill_ready),
    .be_fill_seg    (be_fill_seg),
    .be_fill_data   (be_fill_data),
    .be_wb_valid    (be_wb_valid),
    .be_wb_ready    (be_wb_ready),
    .be_wb_seg      (be_wb_seg),
    .be_wb_data     (be_wb_data),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  l2p_backend_model backend (
    .clk         (clk),
    .rst_n       (rst_n),
    .fetch_valid (be_fetch_valid),
    .fetch_ready (be_fetch_ready),
    .fetch_seg   (be_fetch_seg),
    .fill_valid  (be_fill_valid),
    .fill_ready  (be_fill_ready),
    .fill_seg    (be_fill_seg),
    .fill_data   (be_fill_data),
    .wb_valid    (be_wb_valid),
    .wb_ready    (be_wb_ready),
    .wb_seg      (be_wb_seg),
    .wb_data     (be_wb_data)
  );

  // requests and their outcome
  typedef struct {
    int         port;
    bit [7:0]   tag;
    bit [3:0]   opcode;
    bit [31:0]  lba;
    bit [31:0]  new_ppa;
    bit [31:0]  old_ppa;
    int         epoch;
    longint     accept_cycle;
    longint     response_cycle;
    longint     shown_cycle;
    bit [31:0]  rsp_ppa;
    bit [7:0]   rsp_status;
    bit         accepted;
    bit         responded;
    bit         dropped;
  } op_t;

  op_t ops[$];
  int  pend_q [2][$];
  int  cur_op [2] = '{-1, -1};
  bit  tag_busy [2][256];
  int  tag_op [2][256];
  int  tag_next [2];
  int  in_flight [2];
  int  accepted_count [2];
  int  response_count [2];
  int  open_flush[$];
  int  after_reset_q [2][$];

  // per-phase scoreboard state
  int        epoch;
  int        order_q [bit [32:0]][$];
  int        lba_ops [bit [31:0]][$];
  bit [31:0] phase_start [bit [31:0]];
  bit [31:0] succ [bit [31:0]][bit [31:0]];
  bit [31:0] last_seen [bit [31:0]];
  int        last_host_write [bit [31:0]];
  bit [31:0] tail [bit [31:0]];

  typedef struct {
    bit [31:0] lba;
    int        write_id;
    bit [31:0] stored;
    int        flush_id;
  } flush_mark_t;

  flush_mark_t flush_marks[$];

  // knobs
  string test_name;
  int    seed;
  int    req_gap_pct [2];
  int    rsp_ready_pct [2] = '{100, 100};
  int    rsp_stall_pct;
  int    rsp_stall_max;
  int    rsp_stall [2];
  bit    hold_valid_in_reset;
  int    stuck_limit = 20000;
  longint watchdog_cycles = 200000;

  int        errors;
  bit        finished;
  bit [31:0] ppa_counter;

  // output channel stability
  logic         prev_valid [4];
  logic         prev_ready [4];
  logic [159:0] prev_payload [4];
  logic         prev_rst_n;
  bit           ready_seen [2];
  longint       beat_shown [2];

  // back-end rule 2 monitor
  int           wb_wait_on_fill;
  int           fill_and_wb_waiting;

  // bank clock gate check, set by tb/l2p_clock_gate_check.sv where a build binds it in
  bit     gate_check_bound;
  longint gate_idle_edges [string];

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR [cycle %0d, %0t] %s", cycle, $realtime, text);
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  // address helpers
  function automatic bit [1:0] bank_of(bit [29:0] seg);
    return {seg[1] ^ (^seg[8:3]), seg[0] ^ (^seg[29:2])};
  endfunction

  function automatic bit [21:0] even_tag(int i);
    bit [21:0] t;
    t = {i[20:0], 1'b0};
    if (^t)
      t[21] = 1'b1;
    return t;
  endfunction

  // a set whose tag-0 segment lies in the given bank, searched from hint
  function automatic bit [7:0] set_in_bank(int bank, int hint);
    for (int i = 0; i < 256; i++) begin
      bit [7:0] s;
      s = 8'(hint + i);
      if (bank_of({22'd0, s}) == 2'(bank))
        return s;
    end
    return 0;
  endfunction

  function automatic bit [29:0] seg_at(int bank, int hint, int tag_index);
    bit [7:0] s;
    s = set_in_bank(bank, hint);
    return {even_tag(tag_index), s};
  endfunction

  function automatic bit [31:0] lba_at(bit [29:0] seg, int entry);
    return {seg, entry[1:0]};
  endfunction

  function automatic bit [31:0] fresh_ppa();
    ppa_counter++;
    return 32'h8000_0000 | ppa_counter;
  endfunction

  function automatic bit is_map(int port, bit [3:0] opcode);
    return opcode == OP_LOOKUP || (opcode == OP_UPDATE && port == HOST) || (opcode == OP_RELOCATE && port == REL);
  endfunction

  function automatic bit is_legal(int port, bit [3:0] opcode);
    return is_map(port, opcode) || (port == HOST && (opcode == OP_FLUSH || opcode == OP_CONFIG));
  endfunction

  function automatic bit is_commit(int id);
    if (ops[id].rsp_status != ST_OK)
      return 0;
    return (ops[id].opcode == OP_UPDATE && ops[id].port == HOST) || (ops[id].opcode == OP_RELOCATE && ops[id].port == REL);
  endfunction

  function automatic string describe(int id);
    return $sformatf("op %0d (%s tag 0x%02x opcode %0d lba 0x%08x new 0x%08x old 0x%08x, accepted at %0d)",
                     id, ops[id].port == HOST ? "host" : "rel", ops[id].tag, ops[id].opcode, ops[id].lba,
                     ops[id].new_ppa, ops[id].old_ppa, ops[id].accept_cycle);
  endfunction

  function automatic bit [31:0] start_value(bit [31:0] lba);
    if (phase_start.exists(lba))
      return phase_start[lba];
    return backend.initial_ppa(lba);
  endfunction

  // newest value known to the bench, exact while the LBA is quiet
  function automatic bit [31:0] current(bit [31:0] lba);
    if (last_seen.exists(lba))
      return last_seen[lba];
    return backend.value(lba);
  endfunction

  // request queue
  function automatic int send(int port, bit [3:0] opcode, bit [31:0] lba, bit [31:0] new_ppa = 0, bit [31:0] old_ppa = 0);
    op_t o;
    o.port = port;
    o.tag = 0;
    o.opcode = opcode;
    o.lba = lba;
    o.new_ppa = new_ppa;
    o.old_ppa = old_ppa;
    o.epoch = epoch;
    o.accept_cycle = -1;
    o.response_cycle = -1;
    o.shown_cycle = -1;
    o.rsp_ppa = 0;
    o.rsp_status = 0;
    o.accepted = 0;
    o.responded = 0;
    o.dropped = 0;
    ops.push_back(o);
    pend_q[port].push_back(ops.size() - 1);
    return ops.size() - 1;
  endfunction

  function automatic int lookup(int port, bit [31:0] lba);
    return send(port, OP_LOOKUP, lba);
  endfunction

  function automatic int update(bit [31:0] lba, bit [31:0] value);
    return send(HOST, OP_UPDATE, lba, value);
  endfunction

  function automatic int relocate(bit [31:0] lba, bit [31:0] expected, bit [31:0] value);
    return send(REL, OP_RELOCATE, lba, value, expected);
  endfunction

  function automatic int flush();
    return send(HOST, OP_FLUSH, 0);
  endfunction

  function automatic int config_read(int number);
    return send(HOST, OP_CONFIG, number);
  endfunction

  function automatic int config_write(int number, bit [31:0] value);
    return send(HOST, OP_CONFIG, 32'h8000_0000 | number, value);
  endfunction

  function automatic int free_tag(int port);
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (tag_next[port] + i) & 255;
      if (!tag_busy[port][t]) begin
        tag_next[port] = (t + 1) & 255;
        return t;
      end
    end
    return -1;
  endfunction

  // called by the back-end model at each fetch
  function automatic bit newer_copy_held(bit [29:0] seg);
    for (int k = 0; k < 4; k++) begin
      bit [31:0] lba;
      bit [31:0] stored;
      lba = {seg, k[1:0]};
      stored = backend.value(lba);
      if (succ.exists(lba) && succ[lba].exists(stored)) begin
        $display("  lba 0x%08x: back-end holds 0x%08x, engine answered a commit of 0x%08x over it",
                 lba, stored, succ[lba][stored]);
        return 1;
      end
    end
    return 0;
  endfunction

  // acceptance of a request
  function automatic void accept(int port);
    int id;
    id = cur_op[port];
    cur_op[port] = -1;
    ops[id].accepted = 1;
    ops[id].accept_cycle = cycle;
    in_flight[port]++;
    accepted_count[port]++;
    if (is_map(port, ops[id].opcode)) begin
      order_q[{port[0], ops[id].lba}].push_back(id);
      lba_ops[ops[id].lba].push_back(id);
      if (port == HOST && ops[id].opcode == OP_UPDATE)
        last_host_write[ops[id].lba] = id;
    end
    if (port == HOST && ops[id].opcode == OP_FLUSH && is_legal(port, ops[id].opcode))
      open_flush.push_back(id);
  endfunction

  function automatic void check_config(int id, bit [31:0] ppa, bit [7:0] status);
    bit [31:0] field;
    bit [7:0]  number;
    bit        bad;
    field = ops[id].lba;
    number = field[7:0];
    bad = field[30:8] != 0 || number > 5 || (field[31] && (number == 0 || number == 1 || number == 5));
    if (bad) begin
      if (status != ST_BAD_REGISTER)
        fail($sformatf("CONFIG 0x%08x answered status 0x%02x, expected BAD_REGISTER: %s", field, status, describe(id)));

      // a missing register answers PPA 0, a read-only one its value
      if (field[30:8] == 0 && number > 5 && ppa != 0)
        fail($sformatf("CONFIG of missing register %0d answered PPA 0x%08x, expected 0", number, ppa));
      if (field[30:8] == 0 && number == 0 && ppa != REG_ID)
        fail($sformatf("write to ID answered PPA 0x%08x, expected 0x%08x", ppa, REG_ID));
      if (field[30:8] == 0 && number == 1 && ppa != REG_GEOMETRY)
        fail($sformatf("write to GEOMETRY answered PPA 0x%08x, expected 0x%08x", ppa, REG_GEOMETRY));
      if (field[30:8] == 0 && number == 5 && (ppa[7:0] > REG_GEOMETRY[7:0] || ppa[30:25] != 0 || ppa[15:8] != 0))
        fail($sformatf("write to OCCUPANCY answered PPA 0x%08x, not an occupancy", ppa));
    end else begin
      if (status != ST_OK)
        fail($sformatf("CONFIG 0x%08x answered status 0x%02x, expected OK", field, status));
      if (number == 0 && ppa != REG_ID)
        fail($sformatf("ID reads 0x%08x, expected 0x%08x", ppa, REG_ID));
      if (number == 1 && ppa != REG_GEOMETRY)
        fail($sformatf("GEOMETRY reads 0x%08x, expected 0x%08x", ppa, REG_GEOMETRY));
      if (number == 5 && (ppa[7:0] > REG_GEOMETRY[7:0] || ppa[24:16] > 256 || ppa[15:8] != 0 || ppa[30:25] != 0))
        fail($sformatf("OCCUPANCY reads 0x%08x, outside the table and store sizes", ppa));
    end

    // only a fill that matches no fetch sets STRAY_FILL, and reset clears it
    if (field[30:8] == 0 && number == 5 && ppa[31] && backend.stray_fills == 0)
      fail($sformatf("OCCUPANCY reads 0x%08x, with STRAY_FILL set and no stray fill since reset", ppa));
  endfunction

  // a response beat
  function automatic void respond(int port, logic [47:0] data);
    bit [7:0]  tag;
    bit [31:0] ppa;
    bit [7:0]  status;
    int        id;
    tag = data[47:40];
    ppa = data[39:8];
    status = data[7:0];
    response_count[port]++;
    if (!tag_busy[port][tag] || !ops[tag_op[port][tag]].accepted) begin
      fail($sformatf("%s response with tag 0x%02x that no request in flight carries (data 0x%012x)",
                     port == HOST ? "host" : "rel", tag, data));
      return;
    end
    id = tag_op[port][tag];
    tag_busy[port][tag] = 0;
    in_flight[port]--;
    ops[id].responded = 1;
    ops[id].response_cycle = cycle;
    ops[id].shown_cycle = beat_shown[port];
    ops[id].rsp_ppa = ppa;
    ops[id].rsp_status = status;

    // banks answer nothing before their tag-clear walk of 256 sets
    if (is_map(port, ops[id].opcode) && since_reset < 256)
      fail($sformatf("answered %0d cycles after reset, before the tag-clear walk can end: %s", since_reset, describe(id)));

    // host requests behind a FLUSH wait for its answer
    if (port == HOST) begin
      if (open_flush.size() > 0 && open_flush[0] != id && ops[open_flush[0]].accept_cycle < ops[id].accept_cycle)
        fail($sformatf("answered before the FLUSH accepted ahead of it (op %0d): %s", open_flush[0], describe(id)));
      if (open_flush.size() > 0 && open_flush[0] == id)
        void'(open_flush.pop_front());
    end

    // per-LBA order on one port
    if (is_map(port, ops[id].opcode)) begin
      bit [32:0] key;
      key = {port[0], ops[id].lba};
      if (order_q[key].size() == 0 || order_q[key][0] != id)
        fail($sformatf("response out of arrival order for its LBA (oldest is op %0d): %s",
                       order_q[key].size() > 0 ? order_q[key][0] : -1, describe(id)));
      foreach (order_q[key][i])
        if (order_q[key][i] == id) begin
          order_q[key].delete(i);
          break;
        end
    end

    // status and value by opcode
    if (!is_legal(port, ops[id].opcode)) begin
      if (status != ST_BAD_OPCODE || ppa != 0)
        fail($sformatf("expected BAD_OPCODE with PPA 0, got status 0x%02x PPA 0x%08x: %s", status, ppa, describe(id)));
    end else begin
      case (ops[id].opcode)
        OP_LOOKUP: begin
          if (status != ST_OK)
            fail($sformatf("LOOKUP answered status 0x%02x: %s", status, describe(id)));
          last_seen[ops[id].lba] = ppa;
        end
        OP_UPDATE: begin
          if (status != ST_OK)
            fail($sformatf("UPDATE answered status 0x%02x: %s", status, describe(id)));
          last_seen[ops[id].lba] = ops[id].new_ppa;
        end
        OP_RELOCATE: begin
          if (ppa == ops[id].old_ppa && status != ST_OK)
            fail($sformatf("RELOCATE returned the expected PPA 0x%08x but status 0x%02x: %s", ppa, status, describe(id)));
          if (ppa != ops[id].old_ppa && status != ST_COMPARE_FAIL)
            fail($sformatf("RELOCATE returned 0x%08x, not the expected PPA, but status 0x%02x: %s", ppa, status, describe(id)));
          last_seen[ops[id].lba] = status == ST_OK ? ops[id].new_ppa : ppa;
        end
        OP_FLUSH: begin
          if (status != ST_OK || ppa != 0)
            fail($sformatf("FLUSH answered status 0x%02x PPA 0x%08x: %s", status, ppa, describe(id)));
          mark_flush(id);
        end
        OP_CONFIG:
          check_config(id, ppa, status);
        default: ;
      endcase
    end

    // commits seen by the host side, for the back-end's fetch check
    if (is_commit(id)) begin
      if (succ.exists(ops[id].lba) && succ[ops[id].lba].exists(ppa))
        fail($sformatf("two commits returned the same old PPA 0x%08x (the other wrote 0x%08x): %s",
                       ppa, succ[ops[id].lba][ppa], describe(id)));
      succ[ops[id].lba][ppa] = ops[id].new_ppa;
    end
  endfunction

  // record what the back-end held, when the FLUSH answer was first shown, for every host UPDATE before it
  function automatic void mark_flush(int flush_id);
    foreach (last_host_write[lba]) begin
      int w;
      w = last_host_write[lba];
      if (ops[w].accept_cycle < ops[flush_id].accept_cycle && ops[w].epoch == epoch) begin
        flush_mark_t m;
        m.lba = lba;
        m.write_id = w;
        m.stored = backend.value_at(lba, ops[flush_id].shown_cycle - 1);
        m.flush_id = flush_id;
        flush_marks.push_back(m);
      end
    end
  endfunction

  // order check of one LBA over the phase
  function automatic bit check_lba(bit [31:0] lba, bit compare_backend);
    int        ids[$];
    int        writer [bit [31:0]];
    int        pos [bit [31:0]];
    int        key [int];
    int        committed;
    int        steps;
    int        last_key [2];
    bit [31:0] v;

    ids = lba_ops[lba];
    foreach (ids[i])
      if (!ops[ids[i]].responded)
        return 0;

    // commits form one chain from the start value
    committed = 0;
    foreach (ids[i]) begin
      if (is_commit(ids[i])) begin
        committed++;
        if (writer.exists(ops[ids[i]].rsp_ppa))
          fail($sformatf("lba 0x%08x: lost update, ops %0d and %0d both committed over 0x%08x",
                         lba, writer[ops[ids[i]].rsp_ppa], ids[i], ops[ids[i]].rsp_ppa));
        else
          writer[ops[ids[i]].rsp_ppa] = ids[i];
      end
    end
    v = start_value(lba);
    pos[v] = 0;
    steps = 0;
    while (writer.exists(v)) begin
      steps++;
      v = ops[writer[v]].new_ppa;
      if (pos.exists(v))
        break;
      pos[v] = steps;
    end
    tail[lba] = v;
    if (steps != committed)
      foreach (ids[i])
        if (is_commit(ids[i]) && !pos.exists(ops[ids[i]].new_ppa))
          fail($sformatf("lba 0x%08x: commit over 0x%08x, a value never stored there (start 0x%08x): %s",
                         lba, ops[ids[i]].rsp_ppa, start_value(lba), describe(ids[i])));

    // place every request in that chain
    foreach (ids[i]) begin
      int id;
      id = ids[i];
      if (is_commit(id)) begin
        key[id] = pos.exists(ops[id].new_ppa) ? 2 * pos[ops[id].new_ppa] : -1;
      end else if (pos.exists(ops[id].rsp_ppa)) begin
        key[id] = 2 * pos[ops[id].rsp_ppa] + 1;
      end else begin
        key[id] = -1;
        fail($sformatf("lba 0x%08x: returned 0x%08x, which was never stored there (start 0x%08x): %s",
                       lba, ops[id].rsp_ppa, start_value(lba), describe(id)));
      end
    end

    // one port commits in arrival order
    last_key = '{-1, -1};
    foreach (ids[i]) begin
      int id;
      int p;
      id = ids[i];
      p = ops[id].port;
      if (key[id] >= 0) begin
        if (key[id] < last_key[p])
          fail($sformatf("lba 0x%08x: %s request saw an older state than the one before it on its port: %s",
                         lba, p == HOST ? "host" : "rel", describe(id)));
        last_key[p] = key[id];
      end
    end

    // a request accepted after an answer sees that answer's effect
    foreach (ids[j]) begin
      foreach (ids[i]) begin
        if (ops[ids[i]].response_cycle < ops[ids[j]].accept_cycle && key[ids[i]] >= 0 && key[ids[j]] >= 0
            && key[ids[j]] < key[ids[i]]) begin
          fail($sformatf("lba 0x%08x: request accepted after op %0d was answered does not see it: %s",
                         lba, ids[i], describe(ids[j])));
          break;
        end
      end
    end

    // FLUSH covered every host UPDATE before it
    foreach (flush_marks[m]) begin
      if (flush_marks[m].lba == lba) begin
        int w;
        w = flush_marks[m].write_id;
        if (!pos.exists(flush_marks[m].stored) || !pos.exists(ops[w].new_ppa)
            || pos[flush_marks[m].stored] < pos[ops[w].new_ppa])
          fail($sformatf("lba 0x%08x: FLUSH op %0d answered while the back-end held 0x%08x, older than %s",
                         lba, flush_marks[m].flush_id, flush_marks[m].stored, describe(w)));
      end
    end

    if (compare_backend && backend.value(lba) != v)
      fail($sformatf("lba 0x%08x: back-end holds 0x%08x after the final FLUSH, last committed 0x%08x",
                     lba, backend.value(lba), v));
    return 1;
  endfunction

  function automatic void check_phase(bit compare_backend);
    int checked;
    int skipped;
    checked = 0;
    skipped = 0;
    foreach (lba_ops[lba]) begin
      if (check_lba(lba, compare_backend))
        checked++;
      else
        skipped++;
    end
    $display("[cycle %0d] order check: %0d LBAs checked, %0d skipped for requests lost to reset", cycle, checked, skipped);
  endfunction

  // drop everything in flight at the first reset edge
  function automatic void start_reset();
    int dropped;
    dropped = 0;
    foreach (ops[i]) begin
      if (ops[i].epoch == epoch && !ops[i].responded && !ops[i].dropped) begin
        ops[i].dropped = 1;
        dropped++;
      end
    end
    check_phase(0);
    for (int p = 0; p < 2; p++) begin
      pend_q[p].delete();
      cur_op[p] = -1;
      in_flight[p] = 0;
      for (int t = 0; t < 256; t++)
        tag_busy[p][t] = 0;
    end
    open_flush.delete();
    order_q.delete();
    lba_ops.delete();
    succ.delete();
    last_seen.delete();
    last_host_write.delete();
    flush_marks.delete();
    tail.delete();
    phase_start = backend.store;
    backend.fetch_count.delete();
    epoch++;

    // requests held back for the end of this reset
    for (int p = 0; p < 2; p++) begin
      foreach (after_reset_q[p][i]) begin
        ops[after_reset_q[p][i]].epoch = epoch;
        pend_q[p].push_back(after_reset_q[p][i]);
      end
      after_reset_q[p].delete();
    end
    $display("[cycle %0d] reset: %0d requests dropped, phase %0d begins", cycle, dropped, epoch);
  endfunction

  // sample every channel at the rising edge
  always @(posedge clk) begin
    logic         valid [4];
    logic         ready [4];
    logic [159:0] payload [4];

    cycle++;
    valid = '{rsp_valid[HOST], rsp_valid[REL], be_fetch_valid, be_wb_valid};
    ready = '{rsp_ready[HOST], rsp_ready[REL], be_fetch_ready, be_wb_ready};
    payload = '{160'(rsp_data[HOST]), 160'(rsp_data[REL]), 160'(be_fetch_seg), {2'b0, be_wb_seg, be_wb_data}};

    if (!rst_n) begin
      reset_edges++;
      since_reset = 0;
      if (reset_edges == 1) begin
        in_reset = 1;
        start_reset();
      end
      if (reset_edges >= 2) begin
        if (req_ready[HOST] || req_ready[REL] || be_fill_ready)
          fail($sformatf("a ready is high during reset (host %0b rel %0b fill %0b)",
                         req_ready[HOST], req_ready[REL], be_fill_ready));
      end
      if (reset_edges >= 2) begin
        if (rsp_valid[HOST] || rsp_valid[REL] || be_fetch_valid || be_wb_valid)
          fail($sformatf("a valid is high during reset (host rsp %0b rel rsp %0b fetch %0b wb %0b)",
                         rsp_valid[HOST], rsp_valid[REL], be_fetch_valid, be_wb_valid));
      end
    end else begin
      if (reset_edges > 0) begin
        reset_edges = 0;
        ready_seen = '{0, 0};
        release_cycle = cycle;
      end
      since_reset++;
      if (in_reset && since_reset > 0)
        in_reset = 0;

      // request ports come up within three cycles
      for (int p = 0; p < 2; p++) begin
        if (req_ready[p] && since_reset <= 4)
          ready_seen[p] = 1;
        if (since_reset == 5 && !ready_seen[p])
          fail($sformatf("%s request port not ready within 3 cycles of reset", p == HOST ? "host" : "rel"));
      end

      // fill port ready from the third edge after reset ends, never before
      if (since_reset <= 3 && be_fill_ready === 1'b1)
        fail($sformatf("be_fill_ready high at edge %0d after the edge that ends reset, where no fill may be taken before edge 3",
                       since_reset - 1));
      if (since_reset == 4 && be_fill_ready !== 1'b1)
        fail("be_fill_ready low at edge 3 after the edge that ends reset, where the first fill may be taken");

      // output channels hold a beat until it is taken
      if (prev_rst_n) begin
        for (int c = 0; c < 4; c++) begin
          if (prev_valid[c] && !prev_ready[c] && (!valid[c] || payload[c] != prev_payload[c]))
            fail($sformatf("output channel %0d changed a beat that was not taken (valid %0b, 0x%0x to 0x%0x)",
                           c, valid[c], prev_payload[c], payload[c]));
        end
      end

      // back-end rule 2: write-backs are taken without waiting for a fill to be taken
      if (be_fill_valid && !be_fill_ready && be_wb_valid && !backend.hold_wb)
        fill_and_wb_waiting++;
      if (be_wb_valid && !be_wb_ready && be_fill_valid && !be_fill_ready && !backend.hold_wb)
        wb_wait_on_fill++;
      else
        wb_wait_on_fill = 0;
      if (wb_wait_on_fill == backend.stall_max + 64)
        fail($sformatf("back-end rule 2: write-back of segment 0x%08x kept waiting %0d cycles while a fill waited",
                       be_wb_seg, wb_wait_on_fill));

      for (int p = 0; p < 2; p++) begin
        if (rsp_valid[p] && !(prev_rst_n && prev_valid[p] && !prev_ready[p]))
          beat_shown[p] = cycle;
        if (req_valid[p] && req_ready[p] && cur_op[p] >= 0)
          accept(p);
        if (rsp_valid[p] && rsp_ready[p])
          respond(p, rsp_data[p]);
      end
    end
    prev_valid = valid;
    prev_ready = ready;
    prev_payload = payload;
    prev_rst_n = rst_n;

    // watchdogs
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (cycle % 512 == 0) begin
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 256; t++)
          if (!finished && tag_busy[p][t] && ops[tag_op[p][t]].accepted && cycle - ops[tag_op[p][t]].accept_cycle > stuck_limit) begin
            fail($sformatf("watchdog: no answer after %0d cycles: %s", stuck_limit, describe(tag_op[p][t])));
            finish_run();
          end
    end
  end

  // port trace for the transaction model, printed with +trace
  bit         trace;
  longint     trace_cycle;
  logic       trace_rst_n = 1;
  logic [6:0] trace_levels = 'x;
  logic [3:0] trace_channels = 'x;

  function automatic string port_name(int port);
    return port == HOST ? "host" : "rel";
  endfunction

  // print the transfers of one edge, responses and write-backs ahead of fetches, fills and requests
  always @(posedge clk) begin
    logic [6:0] levels;
    logic [3:0] channels;
    if (trace) begin
      trace_cycle++;
      if (rst_n !== 1'b1 && trace_rst_n === 1'b1)
        $display("TXN %0d reset", trace_cycle);
      if (rst_n === 1'b1 && trace_rst_n !== 1'b1)
        $display("TXN %0d release", trace_cycle);
      trace_rst_n = rst_n;

      levels = {req_ready[HOST], req_ready[REL], be_fill_ready, rsp_valid[HOST], rsp_valid[REL], be_fetch_valid, be_wb_valid};
      if (levels !== trace_levels)
        $display("TXN %0d levels %b %b %b %b %b %b %b", trace_cycle, levels[6], levels[5], levels[4], levels[3],
                 levels[2], levels[1], levels[0]);
      trace_levels = levels;
      channels = {be_wb_valid, be_wb_ready, be_fill_valid, be_fill_ready};
      if (channels !== trace_channels)
        $display("TXN %0d channels %b %b %b %b", trace_cycle, channels[3], channels[2], channels[1], channels[0]);
      trace_channels = channels;

      for (int p = 0; p < 2; p++)
        if (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1)
          $display("TXN %0d response %s %02x %08x %02x", trace_cycle, port_name(p), rsp_data[p][47:40],
                   rsp_data[p][39:8], rsp_data[p][7:0]);
      if (be_wb_valid === 1'b1 && be_wb_ready === 1'b1)
        $display("TXN %0d writeback %08x %032x", trace_cycle, be_wb_seg, be_wb_data);
      if (be_fetch_valid === 1'b1 && be_fetch_ready === 1'b1)
        $display("TXN %0d fetch %08x", trace_cycle, be_fetch_seg);
      if (be_fill_valid === 1'b1 && be_fill_ready === 1'b1)
        $display("TXN %0d fill %08x %032x", trace_cycle, be_fill_seg, be_fill_data);
      for (int p = 0; p < 2; p++)
        if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1)
          $display("TXN %0d accept %s %02x %01x %08x %08x %08x", trace_cycle, port_name(p), req_data[p][107:100],
                   req_data[p][99:96], req_data[p][95:64], req_data[p][63:32], req_data[p][31:0]);
    end
  end

  // drive requests, readies and reset between edges
  always @(negedge clk) begin
    if (reset_left > 0) begin
      rst_n = 0;
      reset_left--;
    end else begin
      rst_n = 1;
    end

    for (int p = 0; p < 2; p++) begin
      if (cur_op[p] < 0) begin
        req_valid[p] = 0;
        if (pend_q[p].size() > 0 && (rst_n || hold_valid_in_reset) && !chance(req_gap_pct[p])) begin
          int t;
          t = free_tag(p);
          if (t >= 0) begin
            int id;
            id = pend_q[p].pop_front();
            ops[id].tag = t[7:0];
            tag_busy[p][t] = 1;
            tag_op[p][t] = id;
            req_data[p] = {ops[id].tag, ops[id].opcode, ops[id].lba, ops[id].new_ppa, ops[id].old_ppa};
            req_valid[p] = 1;
            cur_op[p] = id;
          end
        end
      end

      if (rsp_stall[p] > 0)
        rsp_stall[p]--;
      else if (chance(rsp_stall_pct))
        rsp_stall[p] = $urandom_range(rsp_stall_max, 1);
      rsp_ready[p] = rsp_stall[p] == 0 && chance(rsp_ready_pct[p]);
    end
  end

  // waits
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_op(int id, int limit = 20000);
    int n;
    n = 0;
    while (!ops[id].responded && !ops[id].dropped) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("no answer within %0d cycles: %s", limit, describe(id)));
        finish_run();
      end
    end
  endtask

  function automatic bit idle();
    return pend_q[HOST].size() == 0 && pend_q[REL].size() == 0 && cur_op[HOST] < 0 && cur_op[REL] < 0
           && in_flight[HOST] == 0 && in_flight[REL] == 0;
  endfunction

  task automatic wait_idle(int limit = 50000);
    int n;
    n = 0;
    while (!idle()) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("not idle within %0d cycles: %0d host and %0d rel requests pending, %0d and %0d in flight",
                       limit, pend_q[HOST].size(), pend_q[REL].size(), in_flight[HOST], in_flight[REL]));
        for (int p = 0; p < 2; p++)
          for (int t = 0; t < 256; t++)
            if (tag_busy[p][t] && ops[tag_op[p][t]].accepted) begin
              $display("  waiting: %s", describe(tag_op[p][t]));
              break;
            end
        finish_run();
      end
    end
  endtask

  task automatic wait_ready_after_reset();
    while (in_reset || reset_left > 0)
      @(posedge clk);
  endtask

  // return once the first reset edge has dropped what was in flight
  task automatic pulse_reset(int length);
    int phase;
    phase = epoch;
    @(negedge clk);
    reset_left = length;
    @(posedge clk);
    while (epoch == phase)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic quiet_knobs();
    req_gap_pct = '{0, 0};
    rsp_ready_pct = '{100, 100};
    rsp_stall_pct = 0;
    backend.fetch_ready_pct = 100;
    backend.wb_ready_pct = 100;
    backend.fill_valid_pct = 100;
    backend.latency_min = 6;
    backend.latency_max = 6;
    backend.stall_pct = 0;
    backend.hold_fetch = 0;
    backend.hold_fill = 0;
    backend.hold_wb = 0;
  endtask

  task automatic expect_value(int id, bit [31:0] value, string what);
    wait_op(id);
    if (ops[id].rsp_ppa != value)
      fail($sformatf("%s: returned 0x%08x, expected 0x%08x: %s", what, ops[id].rsp_ppa, value, describe(id)));
  endtask

  task automatic expect_status(int id, bit [7:0] status, string what);
    wait_op(id);
    if (ops[id].rsp_status != status)
      fail($sformatf("%s: status 0x%02x, expected 0x%02x: %s", what, ops[id].rsp_status, status, describe(id)));
  endtask

  // look every LBA of the phase up, flush, and hold the back-end to the chains
  task automatic verify_all();
    int touched[$];
    int id;
    wait_idle();
    foreach (lba_ops[lba]) begin
      void'(lookup(touched.size() % 2, lba));
      touched.push_back(0);
    end
    wait_idle();
    id = flush();
    wait_op(id);
    wait_idle();
    check_phase(1);
    $display("[cycle %0d] final state checked on %0d LBAs", cycle, touched.size());
  endtask

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1;

    // report the idle edges at which each bank's gated clock was held
    if (gate_check_bound) begin
      if (gate_idle_edges.size() != 4)
        fail($sformatf("clock gate check bound to %0d banks instead of 4", gate_idle_edges.size()));
      foreach (gate_idle_edges[bank]) begin
        $display("[cycle %0d] clock gate %s: %0d idle edges checked", cycle, bank, gate_idle_edges[bank]);
        if (gate_idle_edges[bank] == 0)
          fail($sformatf("clock gate %s: no idle edge checked", bank));
      end
    end else begin
      $display("[cycle %0d] clock gate check not bound in this build", cycle);
    end

    total = errors + backend.errors;
    if (trace)
      $display("TXN %0d end", trace_cycle);
    $display("[cycle %0d] %0d requests, %0d host and %0d rel answers, %0d fetches, %0d fills, %0d write-backs",
             cycle, ops.size(), response_count[HOST], response_count[REL], backend.fetches, backend.fills,
             backend.writebacks);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish(0);
  endtask

  // look segments up and wait until they are resident
  task automatic warm(bit [29:0] segs[$]);
    foreach (segs[i])
      void'(lookup(i % 2, lba_at(segs[i], i)));
    wait_idle();
  endtask

  task automatic read_register(int number, output bit [31:0] value);
    int id;
    id = config_read(number);
    expect_status(id, ST_OK, $sformatf("CONFIG read of register %0d", number));
    value = ops[id].rsp_ppa;
  endtask

  task automatic expect_register(int number, bit [31:0] value, string what);
    bit [31:0] got;
    read_register(number, got);
    if (got != value)
      fail($sformatf("%s: register %0d reads 0x%08x, expected 0x%08x", what, number, got, value));
  endtask

  function automatic int fetches_of(bit [29:0] seg);
    return backend.fetch_count.exists(seg) ? backend.fetch_count[seg] : 0;
  endfunction

  // host UPDATE and RELOCATE of one LBA, the RELOCATE offset cycles later
  task automatic race_update_relocate(bit [31:0] x, int offset, inout int host_first, inout int rel_first);
    bit [31:0] old;
    bit [31:0] v;
    bit [31:0] w;
    int        u;
    int        r;
    old = current(x);
    v = fresh_ppa();
    w = fresh_ppa();
    u = -1;
    r = -1;
    for (int c = -3; c <= 8; c++) begin
      if (c == 0)
        u = update(x, v);
      if (c == offset)
        r = relocate(x, old, w);
      @(posedge clk);
    end
    wait_op(u);
    wait_op(r);
    if (ops[r].rsp_status == ST_OK && ops[r].rsp_ppa == old && ops[u].rsp_ppa == w)
      rel_first++;
    else if (ops[r].rsp_status == ST_COMPARE_FAIL && ops[r].rsp_ppa == v && ops[u].rsp_ppa == old)
      host_first++;
    else
      fail($sformatf("UPDATE and RELOCATE of 0x%08x fit no order: UPDATE returned 0x%08x, RELOCATE 0x%08x status 0x%02x (old 0x%08x, update 0x%08x, relocate 0x%08x)",
                     x, ops[u].rsp_ppa, ops[r].rsp_ppa, ops[r].rsp_status, old, v, w));
  endtask

  // sustained lookups and hit latency
  task automatic test_workload();
    bit [29:0] segs[$];
    int        segments;
    int        window;
    longint    start_cycle;
    int        start_count;
    int        worst;
    real       rate;

    watchdog_cycles = 40000;
    segments = 512;
    window = 3000;
    for (int i = 0; i < segments; i++)
      segs.push_back(30'(i));
    $display("[cycle %0d] workload: warming %0d segments", cycle, segments);
    warm(segs);

    // load both ports with uniform hits
    $display("[cycle %0d] workload: both ports loaded with lookups for %0d cycles", cycle, window);
    start_cycle = 0;
    start_count = 0;
    for (int c = 0; c < 300 + window; c++) begin
      for (int p = 0; p < 2; p++)
        while (pend_q[p].size() < 4)
          void'(lookup(p, lba_at(30'($urandom_range(segments - 1)), $urandom_range(3))));
      if (c == 300) begin
        start_cycle = cycle;
        start_count = response_count[HOST] + response_count[REL];
      end
      @(posedge clk);
    end
    rate = real'(response_count[HOST] + response_count[REL] - start_count) / real'(cycle - start_cycle);
    wait_idle();

    // unloaded hit latency on both ports
    worst = 0;
    for (int i = 0; i < 16; i++) begin
      int id;
      id = lookup(i % 2, lba_at(30'($urandom_range(segments - 1)), i));
      wait_op(id);
      if (ops[id].response_cycle - ops[id].accept_cycle > worst)
        worst = int'(ops[id].response_cycle - ops[id].accept_cycle);
      wait_cycles(4);
    end

    check_phase(0);
    $display("FIGURE lookups_per_cycle %.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (rate < 1.6)
      fail($sformatf("sustained %.3f lookups per cycle, below 1.6", rate));
    if (worst > 10)
      fail($sformatf("unloaded hit latency %0d cycles, above 10", worst));
  endtask

  // R1: writes forwarded to commands one to three behind
  task automatic order_forwarding();
    int host_first;
    int rel_first;
    host_first = 0;
    rel_first = 0;
    for (int b = 0; b < 4; b++) begin
      bit [29:0] segs[$];
      bit [31:0] x;
      bit [31:0] fillers[4];
      segs.push_back(seg_at(b, 10, 0));
      for (int f = 0; f < 4; f++) begin
        fillers[f] = lba_at(seg_at(b, 60 + 20 * f, 0), 2);
        segs.push_back(fillers[f] >> 2);
      end
      x = lba_at(segs[0], 1);
      warm(segs);

      for (int gap = 0; gap < 4; gap++) begin
        bit [31:0] v1;
        bit [31:0] v2;
        bit [31:0] v3;
        int        l;
        int        u;
        int        r;
        int        l2;

        // host UPDATE, gap fillers, then LOOKUP and UPDATE of the entry
        v1 = fresh_ppa();
        v2 = fresh_ppa();
        void'(update(x, v1));
        for (int f = 0; f < gap; f++)
          void'(lookup(HOST, fillers[f]));
        l = lookup(HOST, x);
        for (int f = 0; f < gap; f++)
          void'(lookup(HOST, fillers[f]));
        u = update(x, v2);
        for (int f = 0; f < 4; f++)
          void'(lookup(REL, fillers[f]));
        expect_value(l, v1, $sformatf("R1 LOOKUP %0d behind an UPDATE", gap + 1));
        expect_value(u, v1, $sformatf("R1 UPDATE %0d behind an UPDATE", gap + 1));
        wait_idle();

        // RELOCATE, gap fillers, then RELOCATE and LOOKUP on the relocation port
        v3 = fresh_ppa();
        r = relocate(x, v2, v3);
        for (int f = 0; f < gap; f++)
          void'(lookup(REL, fillers[f]));
        l2 = lookup(REL, x);
        for (int f = 0; f < 4; f++)
          void'(lookup(HOST, fillers[f]));
        expect_status(r, ST_OK, "R1 RELOCATE of a quiet entry");
        expect_value(l2, v3, $sformatf("R1 LOOKUP %0d behind a RELOCATE", gap + 1));
        wait_idle();
      end

      // RELOCATE with the old PPA, issued around a host UPDATE
      for (int offset = -2; offset <= 6; offset++)
        race_update_relocate(x, offset, host_first, rel_first);
    end
    $display("[cycle %0d] R1 done: UPDATE first %0d times, RELOCATE first %0d times", cycle, host_first, rel_first);
  endtask

  // every write of the forwarding window, reached by a LOOKUP or RELOCATE of the same entry
  task automatic order_forwarding_window();
    int committed;
    int compared;

    committed = 0;
    compared = 0;
    for (int b = 0; b < 4; b++) begin
      bit [29:0] segs[$];
      bit [29:0] home;
      bit [29:0] neighbour;
      bit [31:0] x;
      bit [31:0] others[4];
      bit [31:0] writers[3];

      home = seg_at(b, 70 + 13 * b, 2600 + 2 * b);
      neighbour = seg_at(b, 70 + 13 * b, 2601 + 2 * b);
      segs.push_back(home);
      segs.push_back(neighbour);
      for (int f = 0; f < 4; f++) begin
        others[f] = lba_at(seg_at(b, 100 + 23 * f, 2610 + 4 * b + f), f);
        segs.push_back(others[f] >> 2);
      end
      x = lba_at(home, 1);
      writers = '{lba_at(neighbour, 1), lba_at(home, 0), lba_at(home, 3)};
      warm(segs);
      warm(segs);

      for (int gap = 0; gap <= 4; gap++) begin
        bit [31:0] v;
        bit [31:0] v1;
        bit [31:0] v2;
        int        l;
        int        r1;
        int        r2;

        // UPDATE, gap LOOKUPs of other segments in the bank, LOOKUP of the entry
        v = fresh_ppa();
        void'(update(x, v));
        for (int f = 0; f < gap; f++)
          void'(lookup(HOST, others[f]));
        l = lookup(HOST, x);
        expect_value(l, v, $sformatf("bank %0d, LOOKUP %0d commands behind an UPDATE", b, gap));
        wait_idle();

        // RELOCATE, gap LOOKUPs, RELOCATE that expects the first one's PPA
        v1 = fresh_ppa();
        v2 = fresh_ppa();
        r1 = relocate(x, current(x), v1);
        for (int f = 0; f < gap; f++)
          void'(lookup(REL, others[f]));
        r2 = relocate(x, v1, v2);
        expect_status(r1, ST_OK, $sformatf("bank %0d, RELOCATE of a quiet entry", b));
        expect_status(r2, ST_OK, $sformatf("bank %0d, RELOCATE %0d commands behind a RELOCATE", b, gap));
        expect_value(r2, v1, $sformatf("bank %0d, RELOCATE %0d commands behind a RELOCATE", b, gap));
        wait_idle();

        // UPDATE, writes to the other way and to other entries of the set, LOOKUP of the entry
        if (gap <= 3) begin
          v = fresh_ppa();
          void'(update(x, v));
          for (int f = 0; f < gap; f++)
            void'(update(writers[f], fresh_ppa()));
          l = lookup(HOST, x);
          expect_value(l, v, $sformatf("bank %0d, LOOKUP behind an UPDATE and %0d writes to its set", b, gap));
          wait_idle();
        end

        // UPDATE of another entry or of the other way, gap LOOKUPs, LOOKUP of the entry, which matches neither
        for (int w = 0; w < 2; w++) begin
          string target;
          target = w == 0 ? "another entry of its segment" : "the other way";
          v = current(x);
          void'(update(w == 0 ? lba_at(home, 2) : lba_at(neighbour, 1), fresh_ppa()));
          for (int f = 0; f < gap; f++)
            void'(lookup(HOST, others[f]));
          l = lookup(HOST, x);
          expect_value(l, v, $sformatf("bank %0d, LOOKUP %0d commands behind a write to %s", b, gap, target));
          wait_idle();
        end
      end

      // host UPDATE, two other commands, RELOCATE that expects the UPDATE's PPA
      for (int i = 0; i < 4; i++) begin
        bit [31:0] old;
        bit [31:0] v;
        bit [31:0] w;
        int        u;
        int        r;

        old = current(x);
        v = fresh_ppa();
        w = fresh_ppa();
        u = update(x, v);
        void'(lookup(HOST, others[i]));
        void'(lookup(HOST, others[(i + 1) % 4]));
        @(posedge clk);
        @(posedge clk);
        @(posedge clk);
        r = relocate(x, v, w);
        wait_op(u);
        wait_op(r);
        compared++;
        if (ops[r].rsp_status == ST_OK && ops[r].rsp_ppa == v && ops[u].rsp_ppa == old)
          committed++;
        else if (!(ops[r].rsp_status == ST_COMPARE_FAIL && ops[r].rsp_ppa == old && ops[u].rsp_ppa == old))
          fail($sformatf("UPDATE and RELOCATE three commands apart fit no order: UPDATE returned 0x%08x, RELOCATE 0x%08x status 0x%02x (old 0x%08x, update 0x%08x)",
                         ops[u].rsp_ppa, ops[r].rsp_ppa, ops[r].rsp_status, old, v));
        wait_idle();
      end
    end
    $display("[cycle %0d] forwarding window done: RELOCATE three commands behind a host UPDATE committed %0d of %0d times",
             cycle, committed, compared);
  endtask

  // R2: UPDATEs to the victim around the fill that evicts it
  task automatic order_fill_victim();
    for (int i = 0; i < 16; i++) begin
      int        b;
      int        d;
      bit        dirty;
      bit [29:0] victim;
      bit [29:0] keeper;
      bit [29:0] newcomer;
      int        n;

      b = i % 4;
      d = i - 4;
      dirty = (i / 4) % 2 == 0;
      victim = seg_at(b, 16 + 8 * i, 3 * i + 10);
      keeper = seg_at(b, 16 + 8 * i, 3 * i + 11);
      newcomer = seg_at(b, 16 + 8 * i, 3 * i + 12);

      // victim least recently used, dirty or clean
      void'(lookup(HOST, lba_at(victim, 0)));
      wait_idle();
      if (dirty) begin
        void'(update(lba_at(victim, 1), fresh_ppa()));
        wait_idle();
      end
      void'(lookup(HOST, lba_at(keeper, 0)));
      wait_idle();
      void'(lookup(REL, lba_at(keeper, 2)));
      wait_idle();

      // hold the newcomer's fill, then release it with UPDATEs d cycles off
      backend.hold_fill = 1;
      n = lookup(HOST, lba_at(newcomer, 0));
      for (int w = 0; w < 300 && !backend.outstanding.exists(newcomer); w++)
        @(posedge clk);
      wait_cycles(3);
      for (int c = -6; c <= 12; c++) begin
        if (c == 0)
          backend.hold_fill = 0;
        if (c >= d && c < d + 4) begin
          bit [31:0] y;
          void'(update(lba_at(victim, c - d), fresh_ppa()));
          y = lba_at(victim, c - d + 2);
          void'(relocate(y, current(y), fresh_ppa()));
        end
        if (c == d + 2)
          void'(update(lba_at(keeper, 3), fresh_ppa()));
        @(posedge clk);
      end
      wait_idle();
    end
    $display("[cycle %0d] R2 done: 16 fills with victim UPDATEs from 4 cycles before to 11 after", cycle);
  endtask

  // R3: second UPDATE to a missing LBA after the miss entry exists
  task automatic order_parked_updates();
    backend.latency_min = 40;
    backend.latency_max = 40;
    for (int d = 0; d < 5; d++) begin
      for (int gap = 1; gap <= 4; gap++) begin
        bit [29:0] seg;
        bit [31:0] x;
        bit [31:0] y;
        bit [31:0] start;
        bit [31:0] va;
        bit [31:0] vb;
        int        a;
        int        second;
        int        l;

        seg = seg_at((d + gap) % 4, 8 * gap + 40 * d, 100 + 8 * d + gap);
        x = lba_at(seg, 2);
        y = lba_at(seg, 0);
        start = current(x);
        va = fresh_ppa();
        vb = fresh_ppa();
        a = -1;
        second = -1;
        l = -1;
        for (int c = 0; c <= d + gap + 1; c++) begin
          if (c == 0)
            void'(lookup((d + gap) % 2, y));
          if (c == d)
            a = update(x, va);
          if (c == d + gap)
            second = update(x, vb);
          if (c == d + gap + 1)
            l = lookup(HOST, x);
          @(posedge clk);
        end
        expect_value(a, start, "R3 first UPDATE to a missing LBA");
        expect_value(second, va, "R3 second UPDATE sees the first");
        expect_value(l, vb, "R3 LOOKUP after both UPDATEs");
        wait_idle();
      end
    end
    backend.latency_min = 6;
    backend.latency_max = 6;
    $display("[cycle %0d] R3 done: 20 pairs of UPDATEs around a miss entry", cycle);
  endtask

  // two host UPDATEs of one LBA commit and answer in arrival order
  task automatic expect_in_order(int first, int second, bit [31:0] start, bit [31:0] v1, bit [31:0] v2, string what);
    int l;
    expect_value(first, start, $sformatf("%s: first UPDATE", what));
    expect_value(second, v1, $sformatf("%s: second UPDATE sees the first", what));
    if (ops[second].response_cycle < ops[first].response_cycle)
      fail($sformatf("%s: second UPDATE answered before the first", what));
    l = lookup(HOST, ops[first].lba);
    expect_value(l, v2, $sformatf("%s: LOOKUP after both UPDATEs", what));
  endtask

  // a second host UPDATE to A finds A's entry open while the first is still unresolved
  task automatic order_park_behind_notice();
    bit [29:0] fillers[4][$];
    bit [29:0] spread[$];
    bit [29:0] warmed[$];

    backend.latency_min = 60;
    backend.latency_max = 60;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 5; i++) begin
        fillers[b].push_back(seg_at(b, 40 + 11 * i, 2500 + 5 * b + i));
        warmed.push_back(fillers[b][i]);
      end
    warm(warmed);

    // first UPDATE held in the bank's command queue behind five held host responses
    for (int b = 0; b < 4; b++) begin
      bit [29:0] a;
      bit [31:0] x;
      bit [31:0] start;
      bit [31:0] v1;
      bit [31:0] v2;
      int        l0;
      int        u1;
      int        u2;

      a = seg_at(b, 120 + 9 * b, 2520 + b);
      x = lba_at(a, 1);
      start = current(x);
      v1 = fresh_ppa();
      v2 = fresh_ppa();
      rsp_ready_pct[HOST] = 0;
      for (int k = 0; k < 5; k++)
        void'(lookup(HOST, lba_at(fillers[b][k], k)));
      wait_cycles(40);

      // a relocation LOOKUP opens A's entry, the first UPDATE follows it into the bank
      backend.hold_fill_of[a] = 1;
      l0 = lookup(REL, lba_at(a, 0));
      @(posedge clk);
      u1 = update(x, v1);
      wait_cycles(40);
      u2 = update(x, v2);
      wait_cycles(40);
      rsp_ready_pct[HOST] = 100;
      wait_cycles(20);
      backend.hold_fill_of.delete(a);
      wait_op(l0);
      expect_in_order(u1, u2, start, v1, v2, $sformatf("bank %0d, park while an UPDATE waits in the bank", b));
      wait_idle();
    end

    // first UPDATE's notice among other banks' notices, second UPDATE d cycles later
    for (int d = 4; d <= 12; d++) begin
      bit [29:0] a;
      bit [31:0] x;
      bit [31:0] start;
      bit [31:0] v1;
      bit [31:0] v2;
      int        u1;
      int        u2;

      a = seg_at(d % 4, 60 + 7 * d, 2530 + d);
      x = lba_at(a, 3);
      start = current(x);
      v1 = fresh_ppa();
      v2 = fresh_ppa();
      spread.delete();
      for (int k = 0; k < 6; k++)
        spread.push_back(seg_at((d + 1 + k % 3) % 4, 60 + 7 * d + 3 * k, 2560 + 8 * d + k));
      for (int c = 0; c <= d + 1; c++) begin
        if (c == 0) begin
          void'(lookup(REL, lba_at(a, 0)));
          for (int k = 0; k < 3; k++)
            void'(lookup(REL, lba_at(spread[k], k)));
        end
        if (c == 1)
          u1 = update(x, v1);
        if (c > 1 && c <= d && c - 2 < 3)
          void'(lookup(HOST, lba_at(spread[3 + c - 2], c)));
        if (c == d + 1)
          u2 = update(x, v2);
        @(posedge clk);
      end
      expect_in_order(u1, u2, start, v1, v2, $sformatf("park %0d cycles behind an UPDATE in flight", d));
      wait_idle();
    end
    backend.latency_min = 6;
    backend.latency_max = 6;
    $display("[cycle %0d] park behind an UPDATE in flight done: 4 held in the bank, 9 among other banks' notices", cycle);
  endtask

  // R7: refetch of a victim whose write-back is held
  task automatic order_held_writeback();
    bit [29:0] victim[4];
    bit [29:0] keeper[4];
    bit [29:0] newcomer[4];
    bit [29:0] segs[$];
    bit [31:0] dirty_value[4];
    int        fetched_before[4];
    int        l[4];
    int        fills_before;

    for (int b = 0; b < 4; b++) begin
      victim[b] = seg_at(b, 200, 300 + 3 * b);
      keeper[b] = seg_at(b, 200, 301 + 3 * b);
      newcomer[b] = seg_at(b, 200, 302 + 3 * b);
    end
    for (int b = 0; b < 4; b++)
      segs.push_back(victim[b]);
    warm(segs);
    for (int b = 0; b < 4; b++) begin
      dirty_value[b] = fresh_ppa();
      void'(update(lba_at(victim[b], 3), dirty_value[b]));
    end
    wait_idle();
    segs.delete();
    for (int b = 0; b < 4; b++)
      segs.push_back(keeper[b]);
    warm(segs);
    warm(segs);

    // evict the dirty victims with write-backs held
    backend.hold_wb = 1;
    fills_before = backend.fills;
    for (int b = 0; b < 4; b++)
      void'(lookup(b % 2, lba_at(newcomer[b], 1)));
    for (int w = 0; w < 400 && backend.fills == fills_before; w++)
      @(posedge clk);
    wait_cycles(40);
    for (int b = 0; b < 4; b++) begin
      fetched_before[b] = fetches_of(victim[b]);
      l[b] = lookup(b % 2, lba_at(victim[b], 3));
    end
    wait_cycles(200);
    for (int b = 0; b < 4; b++)
      if (fetches_of(victim[b]) != fetched_before[b])
        fail($sformatf("R7: segment 0x%08x fetched while its write-back was held", victim[b]));
    backend.hold_wb = 0;
    for (int b = 0; b < 4; b++)
      expect_value(l[b], dirty_value[b], "R7 LOOKUP of a victim whose write-back was held");
    wait_idle();
    $display("[cycle %0d] R7 done: %0d fills taken while write-backs were held", cycle, backend.fills - fills_before);
  endtask

  // S4: LOOKUP of a victim whose write-back waits in the be_wb port register
  task automatic order_port_writeback();
    int shown;
    shown = 0;
    for (int i = 0; i < 8; i++) begin
      bit [29:0] victim;
      bit [29:0] keeper;
      bit [29:0] newcomer;
      bit [31:0] x;
      bit [31:0] v;
      int        earlier;
      int        l;
      bit        seen;

      victim = seg_at(i % 4, 60 + 21 * i, 1600 + 3 * i);
      keeper = seg_at(i % 4, 60 + 21 * i, 1601 + 3 * i);
      newcomer = seg_at(i % 4, 60 + 21 * i, 1602 + 3 * i);
      x = lba_at(victim, i);

      // make the victim dirty and least recently used
      void'(lookup(HOST, lba_at(victim, 0)));
      wait_idle();
      v = fresh_ppa();
      void'(update(x, v));
      wait_idle();
      void'(lookup(REL, lba_at(keeper, 1)));
      wait_idle();
      void'(lookup(HOST, lba_at(keeper, 2)));
      wait_idle();

      // evict it with be_wb_ready low and wait until its write-back is shown
      backend.hold_wb = 1;
      void'(lookup(i % 2, lba_at(newcomer, 3)));
      seen = 0;
      for (int w = 0; w < 400 && !seen; w++) begin
        @(posedge clk);
        seen = be_wb_valid && be_wb_seg == victim;
      end
      if (!seen)
        fail($sformatf("S4: write-back of dirty victim 0x%08x never shown at be_wb", victim));
      shown += seen;

      // the LOOKUP misses, and its fetch must wait for the write-back
      earlier = fetches_of(victim);
      l = lookup((i + 1) % 2, x);
      wait_cycles(10 + 15 * i);
      if (fetches_of(victim) != earlier)
        fail($sformatf("S4: segment 0x%08x fetched while its write-back was held at be_wb", victim));
      if (!(be_wb_valid && be_wb_seg == victim))
        fail($sformatf("S4: write-back of 0x%08x left be_wb while be_wb_ready was low", victim));
      backend.hold_wb = 0;
      expect_value(l, v, "S4 LOOKUP of a victim whose write-back was held");
      if (fetches_of(victim) != earlier + 1)
        fail($sformatf("S4: segment 0x%08x fetched %0d times after its write-back", victim, fetches_of(victim) - earlier));
      else if (backend.fetch_cycle[victim] <= backend.last_writeback[victim])
        fail($sformatf("S4: fetch of 0x%08x at cycle %0d, not after its write-back at cycle %0d",
                       victim, backend.fetch_cycle[victim], backend.last_writeback[victim]));
      wait_idle();
    end
    $display("[cycle %0d] S4 done: %0d victims held in the be_wb port register, LOOKUP and fetch checked", cycle, shown);
  endtask

  // evict the least recently used way, where a hit counts as a use
  task automatic order_replacement();
    for (int i = 0; i < 8; i++) begin
      bit [29:0] older;
      bit [29:0] newer;
      bit [29:0] third;
      int        kept;
      int        evicted;

      older = seg_at(i % 4, 100 + 11 * i, 1650 + 3 * i);
      newer = seg_at(i % 4, 100 + 11 * i, 1651 + 3 * i);
      third = seg_at(i % 4, 100 + 11 * i, 1652 + 3 * i);
      void'(lookup(HOST, lba_at(older, 0)));
      wait_idle();
      void'(lookup(REL, lba_at(newer, 1)));
      wait_idle();

      // a hit makes the older segment the most recent, so the third one evicts the newer
      void'(lookup(i % 2, lba_at(older, 2)));
      wait_idle();
      void'(lookup(HOST, lba_at(third, 3)));
      wait_idle();
      kept = fetches_of(older);
      evicted = fetches_of(newer);
      void'(lookup(REL, lba_at(older, 3)));
      wait_idle();
      void'(lookup(HOST, lba_at(newer, 2)));
      wait_idle();
      if (fetches_of(older) != kept)
        fail($sformatf("segment 0x%08x, hit after both ways filled, was evicted instead of the least recently used", older));
      if (fetches_of(newer) != evicted + 1)
        fail($sformatf("segment 0x%08x, the least recently used way, was not evicted", newer));
    end
    $display("[cycle %0d] replacement done: 8 sets, a hit protected the older way each time", cycle);
  endtask

  // R9: a hot segment hammered during its miss
  task automatic order_hot_segment();
    bit [29:0] hot;
    bit [29:0] missing;
    bit [29:0] others[8];
    bit [29:0] segs[$];
    int        other_ids[$];
    int        hot_ids[$];
    int        m;
    longint    worst_other;
    longint    worst_hot;

    hot = seg_at(1, 150, 500);
    missing = seg_at(1, 230, 501);
    for (int i = 0; i < 8; i++) begin
      others[i] = seg_at(1, 160 + 8 * i, 502 + i);
      segs.push_back(others[i]);
    end
    warm(segs);
    backend.latency_min = 60;
    backend.latency_max = 60;
    m = -1;
    for (int c = 0; c < 500; c++) begin
      if (pend_q[HOST].size() < 2) begin
        if (c % 2 == 0)
          hot_ids.push_back(update(lba_at(hot, c % 4), fresh_ppa()));
        else
          hot_ids.push_back(lookup(HOST, lba_at(hot, (c / 2) % 4)));
      end
      if (pend_q[REL].size() < 1 && c % 3 == 0)
        other_ids.push_back(lookup(REL, lba_at(others[c % 8], c % 4)));
      if (c == 120)
        m = lookup(REL, lba_at(missing, 1));
      @(posedge clk);
    end
    wait_idle();
    other_ids.push_back(m);
    worst_other = 0;
    foreach (other_ids[i])
      if (ops[other_ids[i]].response_cycle - ops[other_ids[i]].accept_cycle > worst_other)
        worst_other = ops[other_ids[i]].response_cycle - ops[other_ids[i]].accept_cycle;
    worst_hot = 0;
    foreach (hot_ids[i])
      if (ops[hot_ids[i]].response_cycle - ops[hot_ids[i]].accept_cycle > worst_hot)
        worst_hot = ops[hot_ids[i]].response_cycle - ops[hot_ids[i]].accept_cycle;
    if (worst_other > 1500)
      fail($sformatf("R9: a request to the hot segment's bank waited %0d cycles", worst_other));
    backend.latency_min = 6;
    backend.latency_max = 6;
    $display("[cycle %0d] R9 done: %0d hot and %0d other requests, worst waits %0d and %0d cycles",
             cycle, hot_ids.size(), other_ids.size(), worst_hot, worst_other);
  endtask

  task automatic test_order();
    watchdog_cycles = 120000;
    $display("[cycle %0d] order: R1 forwarding", cycle);
    order_forwarding();
    $display("[cycle %0d] order: every write of the forwarding window", cycle);
    order_forwarding_window();
    $display("[cycle %0d] order: R2 UPDATEs to a fill's victim", cycle);
    order_fill_victim();
    $display("[cycle %0d] order: R3 UPDATEs around a miss entry", cycle);
    order_parked_updates();
    $display("[cycle %0d] order: a park behind an UPDATE still in flight", cycle);
    order_park_behind_notice();
    $display("[cycle %0d] order: R7 held write-back", cycle);
    order_held_writeback();
    $display("[cycle %0d] order: S4 write-back held in the port register", cycle);
    order_port_writeback();
    $display("[cycle %0d] order: replacement order after a hit", cycle);
    order_replacement();
    $display("[cycle %0d] order: R9 hot segment", cycle);
    order_hot_segment();
    verify_all();
  endtask

  // a request waits in the ingress while an entry opens for a segment one bit away from its own
  task automatic storm_one_bit_apart();
    bit [29:0] blockers[$];

    // keep 15 entries open, so only one more can open
    for (int j = 0; j < 15; j++) begin
      blockers.push_back(seg_at(j % 4, 17 * j + 1, 2300 + j));
      backend.hold_fill_of[blockers[j]] = 1;
      void'(lookup(REL, lba_at(blockers[j], j)));
    end
    wait_cycles(200);

    for (int k = 0; k < 30; k++) begin
      bit [29:0] base;
      bit [29:0] twin;
      bit [29:0] waiting;
      int        a;
      int        b;

      base = seg_at(k % 4, 13 * k + 5, 2100 + k);
      twin = base ^ (30'd1 << k);
      waiting = seg_at((k + 1) % 4, 13 * k + 9, 2200 + k);
      backend.hold_fill_of[base] = 1;
      backend.hold_fill_of[twin] = 1;
      backend.hold_fill_of[waiting] = 1;

      // base takes the last entry, waiting has no room, twin sits behind it
      a = update(lba_at(base, k), fresh_ppa());
      void'(lookup(HOST, lba_at(waiting, 1)));
      b = update(lba_at(twin, k + 1), fresh_ppa());
      wait_cycles(60);

      // free one entry for waiting, then let base and twin fill
      backend.hold_fill_of.delete(blockers.pop_front());
      for (int w = 0; w < 2000 && fetches_of(waiting) == 0; w++)
        @(posedge clk);
      wait_cycles(40);
      backend.hold_fill_of.delete(base);
      wait_op(a);
      backend.hold_fill_of.delete(twin);
      wait_op(b);
      if (fetches_of(twin) != 1 || fetches_of(base) != 1)
        fail($sformatf("segments 0x%08x and 0x%08x, one bit apart, fetched %0d and %0d times",
                       base, twin, fetches_of(base), fetches_of(twin)));
      blockers.push_back(waiting);
    end
    backend.hold_fill_of.delete();
    wait_idle();
    $display("[cycle %0d] storm: one bit apart done, 30 segments met their neighbour's new entry in the ingress", cycle);
  endtask

  // a park and a first-pass miss meet at the router with room left for one of them
  task automatic storm_park_and_issue();
    bit [29:0] crowded[3];
    bit [29:0] homes[$];
    int        parked;
    int        host_won;
    int        rel_won;
    int        worst_alone;

    // warm one segment in each bank for hits while the store is crowded
    for (int j = 0; j < 4; j++)
      homes.push_back(seg_at(j, 4, 2440 + j));
    warm(homes);
    worst_alone = 0;

    // three entries and 249 parked requests leave four slots
    parked = 249;
    for (int j = 0; j < 3; j++) begin
      crowded[j] = seg_at(j, 30 + 40 * j, 2400 + j);
      backend.hold_fill_of[crowded[j]] = 1;
    end
    for (int i = 0; i < parked; i++)
      void'(lookup(REL, lba_at(crowded[i % 3], i)));
    for (int w = 0; w < 3000 && (pend_q[REL].size() > 0 || cur_op[REL] >= 0); w++)
      @(posedge clk);
    wait_cycles(50);
    expect_register(5, {7'd0, 9'(parked), 8'd0, 8'd3}, "OCCUPANCY with three entries and 249 parked requests");

    host_won = 0;
    rel_won = 0;
    for (int i = 0; i < 8; i++) begin
      bit [29:0] a;
      bit [29:0] b;
      bit [31:0] x;
      int        first;
      int        second;
      int        other;

      a = seg_at(i % 4, 150 + 7 * i, 2410 + 2 * i);
      b = seg_at(i % 4, 200 + 5 * i, 2411 + 2 * i);
      x = lba_at(a, 2);

      // open the entry of A with its fill held, which leaves two slots, room for one more miss
      backend.hold_fill_of[a] = 1;
      first = lookup(HOST, lba_at(a, 0));
      for (int w = 0; w < 300 && !backend.outstanding.exists(a); w++)
        @(posedge clk);
      wait_cycles(10);
      expect_register(5, {7'd0, 9'(parked + 1), 8'd0, 8'd4}, "OCCUPANCY with the entry of A open");

      // send hits one at a time, each port alone, so no turn is due and none may wait for one
      for (int k = 0; k < 4; k++) begin
        int     h;
        longint took;
        h = lookup((i + k) % 2, lba_at(homes[(i + k) % 4], k));
        wait_op(h, 2000);
        took = ops[h].response_cycle - ops[h].accept_cycle;
        if (took > worst_alone)
          worst_alone = int'(took);
        if (took > 10)
          fail($sformatf("hit with room for one miss and the other port idle answered after %0d cycles, above 10: %s",
                         took, describe(h)));
      end

      // present a new miss on the host port and a park into A on the relocation port together
      other = lookup(HOST, lba_at(b, 1));
      second = relocate(x, current(x), fresh_ppa());
      wait_cycles(100);
      backend.hold_fill_of.delete(a);

      // both answered with the crowding fills still held
      wait_op(first, 2000);
      wait_op(second, 2000);
      wait_op(other, 2000);
      expect_value(first, backend.value(lba_at(a, 0)), "LOOKUP that opened the entry of A");
      expect_status(second, ST_OK, "RELOCATE parked into the entry of A");
      expect_value(other, backend.value(lba_at(b, 1)), "LOOKUP of B beside a park");
      if (ops[other].response_cycle < ops[second].response_cycle)
        host_won++;
      else
        rel_won++;
      wait_cycles(20);
      expect_register(5, {7'd0, 9'(parked), 8'd0, 8'd3}, "OCCUPANCY after A and B were answered");
    end
    backend.hold_fill_of.delete();
    wait_idle();
    expect_register(5, 0, "OCCUPANCY after the crowding fills");
    $display("[cycle %0d] storm: park beside a new miss with room for one, answered first: B %0d times, the park %0d times",
             cycle, host_won, rel_won);
    $display("[cycle %0d] storm: 32 hits with room for one miss and the other port idle, worst latency %0d cycles",
             cycle, worst_alone);
  endtask

  // R4: park store and miss table filled while fills wait
  task automatic test_storm();
    bit [29:0] hot[4];
    bit [29:0] crowded[4];
    bit [29:0] many[$];
    bit [31:0] occupancy;
    int        last;
    int        quiet;

    watchdog_cycles = 60000;
    stuck_limit = 30000;
    for (int b = 0; b < 4; b++)
      hot[b] = seg_at(b, 90, 600 + b);

    // fill the park store from the relocation port
    $display("[cycle %0d] storm: 330 requests to 4 missing segments with fills held", cycle);
    backend.hold_fill = 1;
    for (int i = 0; i < 330; i++) begin
      bit [31:0] x;
      x = lba_at(hot[$urandom_range(3)], $urandom_range(3));
      if (i % 3 == 0)
        void'(relocate(x, start_value(x), fresh_ppa()));
      else
        void'(lookup(REL, x));
    end
    last = -1;
    quiet = 0;

    // count quiet cycles only after the tag-clear walk, which holds every request
    for (int w = 0; w < 4000 && quiet < 200; w++) begin
      quiet = accepted_count[REL] == last && since_reset > 400 ? quiet + 1 : 0;
      last = accepted_count[REL];
      @(posedge clk);
    end
    read_register(5, occupancy);
    $display("[cycle %0d] storm: %0d requests held in the engine, OCCUPANCY 0x%08x (%0d entries, %0d park slots)",
             cycle, in_flight[REL], occupancy, occupancy[7:0], occupancy[24:16]);
    if (in_flight[REL] < 250)
      fail($sformatf("storm: only %0d requests taken with fills held, the park store did not fill", in_flight[REL]));
    if (occupancy[24:16] != 9'd255 - {1'b0, occupancy[7:0]})
      fail($sformatf("storm: a full park store holds %0d requests with %0d entries, expected %0d",
                     occupancy[24:16], occupancy[7:0], 255 - occupancy[7:0]));

    // host traffic piles up behind it, then the fills go
    for (int i = 0; i < 120; i++) begin
      bit [31:0] x;
      x = lba_at(hot[$urandom_range(3)], $urandom_range(3));
      if (i % 2 == 0)
        void'(update(x, fresh_ppa()));
      else
        void'(lookup(HOST, x));
    end
    wait_cycles(300);
    backend.hold_fill = 0;
    wait_idle();
    $display("[cycle %0d] storm: park store drained", cycle);

    // three entries and 251 parked requests leave two slots, which a new entry takes
    $display("[cycle %0d] storm: 251 parked requests, then a new entry in the last two slots", cycle);
    backend.hold_fill = 1;
    for (int b = 0; b < 3; b++)
      crowded[b] = seg_at(b, 60, 640 + b);
    for (int i = 0; i < 251; i++)
      void'(lookup(REL, lba_at(crowded[i % 3], i)));
    for (int w = 0; w < 3000 && (pend_q[REL].size() > 0 || cur_op[REL] >= 0); w++)
      @(posedge clk);
    wait_cycles(50);
    expect_register(5, {7'd0, 9'd251, 8'd0, 8'd3}, "OCCUPANCY with three entries and 251 parked requests");
    crowded[3] = seg_at(3, 60, 643);
    void'(lookup(HOST, lba_at(crowded[3], 1)));
    wait_cycles(100);
    expect_register(5, {7'd0, 9'd252, 8'd0, 8'd4}, "OCCUPANCY after a new entry took the last two slots");

    // free 84 slots with one fill, then append to the new entry while its own fill waits
    for (int b = 1; b < 4; b++)
      backend.hold_fill_of[crowded[b]] = 1;
    backend.hold_fill = 0;
    wait_cycles(400);
    for (int i = 0; i < 3; i++)
      void'(lookup(HOST, lba_at(crowded[3], i + 2)));
    wait_cycles(50);
    expect_register(5, {7'd0, 9'd171, 8'd0, 8'd3}, "OCCUPANCY after one fill and three appends to the newest entry");
    backend.hold_fill_of.delete();
    wait_idle();

    $display("[cycle %0d] storm: a park and a new miss in one cycle with room for one", cycle);
    storm_park_and_issue();

    $display("[cycle %0d] storm: segments one bit apart with the miss table nearly full", cycle);
    storm_one_bit_apart();

    // more missing segments than miss-table entries
    $display("[cycle %0d] storm: 48 missing segments with fills held", cycle);
    backend.hold_fill = 1;
    for (int i = 0; i < 48; i++) begin
      many.push_back(seg_at(i % 4, 5 * i, 700 + i));
      void'(lookup(REL, lba_at(many[i], i)));
      void'(lookup(REL, lba_at(many[i], i + 1)));
    end
    wait_cycles(300);
    read_register(5, occupancy);
    $display("[cycle %0d] storm: OCCUPANCY 0x%08x with the miss table full", cycle, occupancy);
    backend.hold_fill = 0;
    wait_idle();

    // slow, bursty fills under mixed traffic
    $display("[cycle %0d] storm: 600 requests to 8 segments with slow fills", cycle);
    backend.latency_min = 50;
    backend.latency_max = 250;
    backend.fill_valid_pct = 40;
    for (int i = 0; i < 300; i++) begin
      bit [31:0] x;
      bit [31:0] y;
      x = lba_at(seg_at(i % 2, 120, 760 + i % 8), $urandom_range(3));
      y = lba_at(seg_at(i % 2, 120, 760 + (i + 3) % 8), $urandom_range(3));
      if (chance(50))
        void'(update(x, fresh_ppa()));
      else
        void'(lookup(HOST, x));
      if (chance(50))
        void'(relocate(y, current(y), fresh_ppa()));
      else
        void'(lookup(REL, y));
    end
    wait_idle();
    quiet_knobs();
    verify_all();
  endtask

  // S2: UPDATE and a LOOKUP or RELOCATE of its entry one cycle apart, behind a full response room
  task automatic backpressure_full_room();
    bit [29:0] fillers[$];
    bit [31:0] x;
    int        lookups_checked;
    int        relocate_after;
    int        relocate_before;

    lookups_checked = 0;
    relocate_after = 0;
    relocate_before = 0;
    for (int i = 0; i < 8; i++)
      fillers.push_back(seg_at(1, 20 + 9 * i, 1750 + i));
    x = lba_at(seg_at(1, 100, 1760), 2);
    fillers.push_back(x >> 2);
    warm(fillers);

    for (int n = 2; n <= 11; n++) begin
      for (int variant = 0; variant < 2; variant++) begin
        bit [31:0] old;
        bit [31:0] v;
        bit [31:0] w;
        int        u;
        int        second;

        // hold host responses until the bank's room for them is full
        rsp_ready_pct[HOST] = 0;
        for (int k = 0; k < n; k++)
          void'(lookup(HOST, lba_at(fillers[k % 8], k)));
        wait_cycles(40);
        old = current(x);
        v = fresh_ppa();
        w = fresh_ppa();
        u = update(x, v);
        second = variant == 0 ? lookup(HOST, x) : -1;

        // hold 40 cycles more, then let responses out one at a time, and send the RELOCATE right behind the UPDATE
        for (int c = 0; c < 200 && (c < 160 || second < 0); c++) begin
          rsp_ready_pct[HOST] = c >= 40 && c % 5 == 0 ? 100 : 0;
          if (second < 0 && ops[u].accepted)
            second = relocate(x, old, w);
          @(posedge clk);
        end
        rsp_ready_pct[HOST] = 100;
        if (second < 0)
          second = relocate(x, old, w);
        $display("[cycle %0d] S2: %0d lookups held ahead, %0s one cycle behind the UPDATE", cycle, n,
                 variant == 0 ? "LOOKUP" : "RELOCATE");
        wait_op(u);
        wait_op(second);
        if (variant == 0) begin
          expect_value(second, v, $sformatf("S2 LOOKUP one behind an UPDATE with %0d responses held", n));
          lookups_checked++;
        end else if (ops[second].rsp_status == ST_COMPARE_FAIL && ops[second].rsp_ppa == v && ops[u].rsp_ppa == old) begin
          relocate_after++;
        end else if (ops[second].rsp_status == ST_OK && ops[second].rsp_ppa == old && ops[u].rsp_ppa == w) begin
          relocate_before++;
        end else begin
          fail($sformatf("S2: UPDATE returned 0x%08x, RELOCATE 0x%08x status 0x%02x, which fits no order (old 0x%08x, update 0x%08x, relocate 0x%08x)",
                         ops[u].rsp_ppa, ops[second].rsp_ppa, ops[second].rsp_status, old, v, w));
        end
        wait_idle();
      end
    end
    $display("[cycle %0d] S2 done: %0d LOOKUPs checked, RELOCATE compared against the UPDATE %0d times and went first %0d times",
             cycle, lookups_checked, relocate_after, relocate_before);
  endtask

  // S5: dirty victims evicted while write-backs are held, so fills and write-backs wait together
  task automatic backpressure_fill_and_writeback();
    bit [29:0] segs[$];
    int        earlier;

    for (int i = 0; i < 24; i++)
      segs.push_back(seg_at(i % 4, 7 * i, 1770 + i));
    warm(segs);
    foreach (segs[i])
      void'(update(lba_at(segs[i], 1), fresh_ppa()));
    wait_idle();
    earlier = fill_and_wb_waiting;
    for (int round = 0; round < 3; round++) begin
      backend.hold_wb = 1;
      for (int i = 0; i < 24; i++) begin
        void'(lookup(i % 2, lba_at(seg_at(i % 4, 7 * i, 1800 + 48 * round + i), 0)));
        void'(update(lba_at(seg_at(i % 4, 7 * i, 1824 + 48 * round + i), 2), fresh_ppa()));
      end
      wait_cycles(150);
      backend.hold_wb = 0;
      wait_idle();
    end
    $display("[cycle %0d] S5 done: a fill and a write-back waited together for %0d cycles with the back-end free",
             cycle, fill_and_wb_waiting - earlier);
    if (fill_and_wb_waiting == earlier)
      fail("S5: no fill ever waited behind a write-back, so back-end rule 2 went unexercised");
  endtask

  // R6: random ready on every output channel
  task automatic test_backpressure();
    bit [29:0] pool[$];
    int        sent;

    watchdog_cycles = 120000;
    $display("[cycle %0d] backpressure: S2 UPDATE and LOOKUP behind a full response room", cycle);
    backpressure_full_room();
    $display("[cycle %0d] backpressure: S5 fills and write-backs waiting together", cycle);
    backpressure_fill_and_writeback();
    rsp_ready_pct = '{55, 55};
    rsp_stall_pct = 3;
    rsp_stall_max = 40;
    backend.fetch_ready_pct = 55;
    backend.wb_ready_pct = 55;
    backend.fill_valid_pct = 60;
    backend.stall_pct = 3;
    backend.stall_max = 40;
    backend.latency_min = 4;
    backend.latency_max = 40;
    for (int i = 0; i < 24; i++)
      for (int t = 0; t < 3; t++)
        pool.push_back(seg_at(i % 4, 11 * i, 900 + 3 * i + t));
    $display("[cycle %0d] backpressure: 2500 requests a port over %0d segments, ready toggling on every output",
             cycle, pool.size());
    sent = 0;
    while (sent < 2500) begin
      while (pend_q[HOST].size() < 4) begin
        bit [31:0] x;
        x = lba_at(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
        if (chance(50))
          void'(update(x, fresh_ppa()));
        else
          void'(lookup(HOST, x));
        sent++;
      end
      while (pend_q[REL].size() < 4) begin
        bit [31:0] y;
        y = lba_at(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
        if (chance(40))
          void'(relocate(y, chance(70) ? current(y) : fresh_ppa(), fresh_ppa()));
        else
          void'(lookup(REL, y));
      end
      @(posedge clk);
      if (sent % 500 == 0)
        $display("[cycle %0d] backpressure: %0d host requests queued", cycle, sent);
    end
    wait_idle();
    $display("[cycle %0d] backpressure: all answered", cycle);
    verify_all();
  endtask

  // reset alone, in mid-traffic, in the walk, and the first cycle after
  task automatic test_reset();
    bit [29:0] segs[$];
    bit [31:0] dirty[$];
    int        ids[$];
    int        id;

    watchdog_cycles = 40000;

    // reset alone
    $display("[cycle %0d] reset: reset alone", cycle);
    pulse_reset(4);
    wait_ready_after_reset();
    for (int i = 0; i < 8; i++) begin
      segs.push_back(seg_at(i % 4, 20 * i, 1200 + i));
      void'(lookup(i % 2, lba_at(segs[i], i)));
    end
    wait_idle();
    foreach (segs[i])
      if (fetches_of(segs[i]) != 1)
        fail($sformatf("first LOOKUP of segment 0x%08x after reset fetched it %0d times", segs[i], fetches_of(segs[i])));

    // dirty data that the next reset throws away
    for (int i = 0; i < 16; i++) begin
      dirty.push_back(lba_at(segs[i % 8], i / 8 + 2));
      void'(update(dirty[i], fresh_ppa()));
    end
    wait_idle();

    // reset in mid-traffic, with fetches and write-backs outstanding
    $display("[cycle %0d] reset: reset in mid-traffic with requests presented during it", cycle);
    backend.latency_min = 80;
    backend.latency_max = 120;
    backend.hold_wb = 1;
    for (int c = 0; c < 150; c++) begin
      bit [31:0] x;
      x = lba_at(seg_at(c % 4, 7 * c, 1300 + c % 40), c);
      if (pend_q[HOST].size() < 2)
        void'(update(x, fresh_ppa()));
      if (pend_q[REL].size() < 2)
        void'(lookup(REL, lba_at(seg_at(c % 4, 7 * c, 1300 + (c + 5) % 40), c)));
      @(posedge clk);
    end
    $display("[cycle %0d] reset: %0d host and %0d rel requests in flight, %0d fetches outstanding",
             cycle, in_flight[HOST], in_flight[REL], backend.pending.size());
    hold_valid_in_reset = 1;
    pulse_reset(12);
    backend.hold_wb = 0;
    backend.latency_min = 6;
    backend.latency_max = 6;
    id = config_read(2);
    ids.push_back(id);
    void'(config_read(3));
    void'(config_read(4));
    foreach (dirty[i])
      ids.push_back(lookup(i % 2, dirty[i]));
    for (int c = 0; c < 40; c++)
      ids.push_back(lookup(c % 2, lba_at(seg_at(c % 4, 7 * c, 1300 + c % 40), c)));
    wait_ready_after_reset();
    hold_valid_in_reset = 0;
    wait_idle();
    expect_value(id, 0, "HITS after reset");
    expect_value(id + 1, 0, "MISSES after reset");
    expect_value(id + 2, 0, "WRITEBACKS after reset");
    foreach (dirty[i])
      expect_value(ids[i + 1], start_value(dirty[i]), "LOOKUP of an LBA whose update was dropped by reset");

    // a request in the first cycle after reset
    $display("[cycle %0d] reset: requests in the first cycle after reset", cycle);
    pulse_reset(3);
    id = lookup(HOST, dirty[0]);
    void'(lookup(REL, dirty[1]));
    wait_ready_after_reset();
    for (int p = 0; p < 2; p++) begin
      wait_op(id + p);
      if (ops[id + p].accept_cycle - release_cycle > 3)
        fail($sformatf("%s request presented from the first cycle after reset taken %0d cycles after it ended",
                       port_name(p), ops[id + p].accept_cycle - release_cycle));
    end
    wait_idle();

    // short pulses while banks answer, misses wait and write-backs queue
    $display("[cycle %0d] reset: pulses of one to three cycles in mid-traffic", cycle);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(300);
      backend.hold_wb = k % 2;
      for (int c = 0; c < 40 + 9 * k; c++) begin
        if (pend_q[HOST].size() < 2)
          void'(update(lba_at(segs[c % 8], c), fresh_ppa()));
        if (pend_q[REL].size() < 2)
          void'(lookup(REL, lba_at(c % 3 == 0 ? seg_at(c % 4, 9 * c, 1340 + c) : segs[(c + 3) % 8], c + 1)));
        @(posedge clk);
      end
      pulse_reset(1 + k % 3);
      backend.hold_wb = 0;
      wait_ready_after_reset();
    end
    wait_cycles(300);
    for (int i = 0; i < 8; i++)
      void'(lookup(i % 2, lba_at(segs[i], i + 1)));
    wait_idle();

    // reset during the tag-clear walk
    $display("[cycle %0d] reset: reset during the tag-clear walk", cycle);
    pulse_reset(3);
    for (int i = 0; i < 6; i++)
      void'(lookup(i % 2, lba_at(segs[i], 1)));
    wait_ready_after_reset();
    wait_cycles(100);
    pulse_reset(5);
    for (int i = 0; i < 6; i++)
      void'(lookup(i % 2, lba_at(segs[i], 3)));
    wait_ready_after_reset();
    wait_idle();
    verify_all();
  endtask

  // hold a request back until the next reset, so that it is presented from the first cycle after it
  function automatic int send_after_reset(int port, bit [31:0] lba);
    int id;
    id = lookup(port, lba);
    ops[id].epoch = -1;
    void'(pend_q[port].pop_back());
    after_reset_q[port].push_back(id);
    return id;
  endfunction

  // reset alone while requests, fills and write-backs are in flight
  task automatic test_reset_traffic();
    int caught_wb;
    int caught_fill;

    watchdog_cycles = 80000;
    caught_wb = 0;
    caught_fill = 0;
    for (int i = 0; i < 16; i++) begin
      bit [29:0] segs[8][$];
      bit [31:0] probe[2];
      int        first[2];
      int        offset;
      int        length;
      int        hits;
      int        fills_seen;
      longint    last_fill;
      bit        armed;
      bit        wb_at_reset;
      bit        fill_at_reset;

      offset = i % 4;
      length = i < 12 ? 1 + i / 4 : 5;

      // two dirty segments in each of eight sets, two sets a bank
      for (int j = 0; j < 8; j++)
        for (int t = 0; t < 2; t++)
          segs[j].push_back(seg_at(j % 4, 30 * j + 11, 3000 + 100 * i + t));
      for (int j = 0; j < 8; j++)
        for (int t = 0; t < 2; t++)
          void'(lookup((j + t) % 2, lba_at(segs[j][t], t)));
      wait_idle();
      for (int j = 0; j < 8; j++)
        for (int t = 0; t < 2; t++)
          void'(update(lba_at(segs[j][t], t + 1), fresh_ppa()));
      wait_idle();

      // host UPDATEs of new segments evict dirty ones, relocation requests follow them
      backend.latency_min = 20;
      backend.latency_max = 60;
      backend.hold_wb = i % 2;
      backend.wb_ready_pct = 50;
      hold_valid_in_reset = (i / 2) % 2;
      last_fill = -100;
      fills_seen = backend.fills;
      armed = 0;
      hits = 0;
      for (int c = 0; c < 4000 && !armed; c++) begin
        int j;
        j = c % 8;
        if (pend_q[HOST].size() < 2) begin
          segs[j].push_back(seg_at(j % 4, 30 * j + 11, 3000 + 100 * i + segs[j].size()));
          void'(update(lba_at(segs[j][$], c % 4), fresh_ppa()));
        end
        if (pend_q[REL].size() < 2) begin
          bit [31:0] y;
          y = lba_at(segs[(j + 3) % 8][segs[(j + 3) % 8].size() - 1 - c % 2], (c + 1) % 4);
          if (c % 3 == 0)
            void'(relocate(y, current(y), fresh_ppa()));
          else
            void'(lookup(REL, y));
        end

        // read what the next edge will sample, after this edge's updates
        @(posedge clk);
        #1;
        if (backend.fills != fills_seen) begin
          fills_seen = backend.fills;
          last_fill = cycle;
        end

        // reset at the next edge on the offset-th cycle with a write-back at be_wb, a fill taken in the last three edges (first half) or waiting at be_fill, and requests of both ports in flight
        if (c > 40 && be_wb_valid && (i < 8 ? cycle - last_fill <= 2 : be_fill_valid) && in_flight[HOST] > 0 && in_flight[REL] > 0) begin
          hits++;
          armed = hits > offset;
        end
      end
      if (!armed)
        fail($sformatf("reset_traffic %0d: no cycle with a write-back, a fill and requests of both ports in flight", i));

      // reset with requests waiting for its end on both ports
      probe[HOST] = lba_at(segs[i % 8][0], 1);
      probe[REL] = lba_at(segs[(i + 1) % 8][1], 2);
      for (int p = 0; p < 2; p++)
        first[p] = send_after_reset(p, probe[p]);
      wb_at_reset = be_wb_valid;
      fill_at_reset = be_fill_valid || cycle - last_fill <= 2;
      caught_wb += wb_at_reset;
      caught_fill += fill_at_reset;
      $display("[cycle %0d] reset_traffic %0d: %0d-cycle reset with %0d host and %0d rel requests in flight, write-back %0s, fill %0s, last fill taken %0d cycles before",
               cycle, i, length, in_flight[HOST], in_flight[REL], wb_at_reset ? "waiting" : "none",
               be_fill_valid ? "waiting" : "none", cycle - last_fill);
      reset_left = length;
      @(posedge clk);
      while (in_reset || reset_left > 0 || !rst_n)
        @(posedge clk);
      quiet_knobs();
      hold_valid_in_reset = 0;

      // both first requests taken within three cycles, and both miss
      for (int p = 0; p < 2; p++) begin
        expect_value(first[p], start_value(probe[p]), "first LOOKUP after a reset in mid-traffic");
        if (ops[first[p]].accept_cycle - release_cycle > 3)
          fail($sformatf("%s request presented from the first cycle after reset taken %0d cycles after it ended",
                         port_name(p), ops[first[p]].accept_cycle - release_cycle));
        if (fetches_of(probe[p] >> 2) != 1)
          fail($sformatf("first LOOKUP of 0x%08x after reset fetched its segment %0d times", probe[p], fetches_of(probe[p] >> 2)));
      end
      wait_idle();
    end
    $display("[cycle %0d] reset_traffic: 16 resets in mid-traffic, %0d with a write-back waiting, %0d with a fill in flight",
             cycle, caught_wb, caught_fill);
    if (caught_wb != 16 || caught_fill != 16)
      fail("reset_traffic: a reset missed a write-back or a fill in flight");
    verify_all();
  endtask

  // R5: long idle, then every first LOOKUP misses
  task automatic test_powerup();
    bit [29:0] segs[$];
    int        fetches;

    watchdog_cycles = 60000;
    $display("[cycle %0d] powerup: idle for 3000 cycles", cycle);
    wait_cycles(3000);
    // pair tags that differ in bits 2:1 only, so both land in one bank and fill both ways of the set
    for (int s = 0; s < 256; s++) begin
      bit [21:0] odd;
      odd = 22'($urandom());
      if (!(^odd))
        odd[3] = ~odd[3];
      segs.push_back({22'h3F_FFFF, 8'(s)});
      segs.push_back({22'h3F_FFF9, 8'(s)});
      segs.push_back({22'h00_0000, 8'(s)});
      segs.push_back({odd, 8'(s)});
      segs.push_back({odd ^ 22'd6, 8'(s)});
    end
    $display("[cycle %0d] powerup: first LOOKUP of %0d segments, tags near all ones, zero and random", cycle, segs.size());
    foreach (segs[i])
      void'(lookup(i % 2, lba_at(segs[i], i / 4)));
    wait_idle();
    foreach (segs[i])
      if (fetches_of(segs[i]) != 1)
        fail($sformatf("segment 0x%08x fetched %0d times by its first LOOKUP after reset", segs[i], fetches_of(segs[i])));
    fetches = backend.fetches;
    $display("[cycle %0d] powerup: second LOOKUP of every segment", cycle);
    foreach (segs[i])
      void'(lookup((i + 1) % 2, lba_at(segs[i], i / 4 + 1)));
    wait_idle();
    if (backend.fetches != fetches)
      fail($sformatf("%0d fetches on the second pass over resident segments", backend.fetches - fetches));
    check_phase(0);
  endtask

  // fail unless the back-end took a write-back of lba carrying v before the FLUSH answer was shown
  function automatic void expect_written_back(int f, bit [31:0] lba, bit [31:0] v, string what);
    longint taken;
    taken = backend.writeback_cycle(lba, v);
    if (taken < 0)
      fail($sformatf("%s: FLUSH answered, but no write-back of lba 0x%08x carried 0x%08x", what, lba, v));
    else if (taken >= ops[f].shown_cycle)
      fail($sformatf("%s: FLUSH answer shown at cycle %0d, write-back of lba 0x%08x taken at cycle %0d",
                     what, ops[f].shown_cycle, lba, taken));
  endfunction

  // hold be_wb_ready low for up to limit cycles, failing if the FLUSH is answered meanwhile
  task automatic hold_writebacks_through(int f, int limit, string what);
    backend.hold_wb = 1;
    for (int c = 0; c < limit && !ops[f].responded; c++)
      @(posedge clk);
    if (ops[f].responded)
      fail($sformatf("%s: FLUSH answered while be_wb_ready was held low", what));
    backend.hold_wb = 0;
  endtask

  // S3: UPDATE of a missing segment, still parked when the FLUSH arrives
  task automatic flush_behind_parked();
    backend.latency_min = 60;
    backend.latency_max = 60;
    for (int i = 0; i < 8; i++) begin
      bit [31:0] x;
      bit [31:0] start;
      bit [31:0] v;
      int        a;
      int        f;
      x = lba_at(seg_at(i % 4, 130 + 17 * i, 1700 + i), i);
      start = current(x);
      v = fresh_ppa();
      a = update(x, v);
      f = flush();
      if (i >= 4)
        hold_writebacks_through(f, 3000, "S3 parked UPDATE");
      wait_op(f);
      expect_value(a, start, "S3 parked UPDATE");
      if (ops[a].response_cycle > ops[f].response_cycle)
        fail("S3: FLUSH answered before the parked UPDATE ahead of it");
      expect_written_back(f, x, v, "S3 parked UPDATE");
      wait_idle();
    end
    backend.latency_min = 6;
    backend.latency_max = 6;
  endtask

  // S3: dirty victim evicted just before the FLUSH
  task automatic flush_behind_eviction();
    for (int i = 0; i < 8; i++) begin
      bit [29:0] victim;
      bit [29:0] keeper;
      bit [29:0] newcomer;
      bit [31:0] x;
      bit [31:0] v;
      int        f;

      victim = seg_at(i % 4, 150 + 13 * i, 1710 + 3 * i);
      keeper = seg_at(i % 4, 150 + 13 * i, 1711 + 3 * i);
      newcomer = seg_at(i % 4, 150 + 13 * i, 1712 + 3 * i);
      x = lba_at(victim, i + 1);
      void'(lookup(HOST, lba_at(victim, 0)));
      wait_idle();
      v = fresh_ppa();
      void'(update(x, v));
      wait_idle();
      void'(lookup(REL, lba_at(keeper, 1)));
      wait_idle();
      void'(lookup(HOST, lba_at(keeper, 2)));
      wait_idle();

      // newcomer on either port, FLUSH zero to three cycles later
      backend.hold_wb = i % 2;
      void'(lookup(i / 4, lba_at(newcomer, 3)));
      wait_cycles(i % 4);
      f = flush();
      if (i % 2)
        hold_writebacks_through(f, 3000, "S3 victim evicted before the FLUSH");
      wait_op(f);
      expect_written_back(f, x, v, "S3 victim evicted before the FLUSH");
      wait_idle();
    end
  endtask

  // FLUSH, and fills that match no fetch
  task automatic test_flush();
    bit [29:0] resident[$];
    bit [29:0] crowd[$];
    bit [31:0] expected [bit [31:0]];
    bit [29:0] spare;
    bit [29:0] quiet;
    bit [31:0] v;
    int        f;
    int        l;
    int        writebacks;
    int        fetches;

    watchdog_cycles = 60000;
    for (int i = 0; i < 24; i++)
      resident.push_back(seg_at(i % 4, 10 * i, 800 + i));
    warm(resident);
    for (int i = 0; i < 24; i++)
      for (int k = 0; k < 2; k++) begin
        v = fresh_ppa();
        expected[lba_at(resident[i], k)] = v;
        void'(update(lba_at(resident[i], k), v));
      end
    wait_idle();

    // FLUSH behind parked UPDATEs, relocation traffic during the walk
    $display("[cycle %0d] flush: FLUSH with 48 dirty LBAs and 12 parked UPDATEs", cycle);
    backend.latency_min = 150;
    backend.latency_max = 200;
    for (int j = 0; j < 12; j++) begin
      v = fresh_ppa();
      expected[lba_at(seg_at(j % 4, 10 * j + 5, 850 + j), 1)] = v;
      void'(update(lba_at(seg_at(j % 4, 10 * j + 5, 850 + j), 1), v));
    end
    f = flush();
    for (int i = 0; i < 8; i++) begin
      void'(lookup(HOST, lba_at(resident[i], 0)));
      void'(update(lba_at(resident[i], 1), fresh_ppa()));
    end
    for (int i = 0; i < 48; i++) begin
      bit [31:0] y;
      y = lba_at(resident[i % 24], 2 + i % 2);
      if (i % 3 == 0)
        void'(relocate(y, current(y), fresh_ppa()));
      else
        void'(lookup(REL, y));
    end
    wait_op(f);
    foreach (expected[lba])
      if (backend.value(lba) != expected[lba])
        fail($sformatf("FLUSH answered while the back-end holds 0x%08x for lba 0x%08x, expected 0x%08x",
                       backend.value(lba), lba, expected[lba]));
    wait_idle();
    backend.latency_min = 6;
    backend.latency_max = 6;

    // a FLUSH with nothing dirty writes nothing back and keeps segments
    $display("[cycle %0d] flush: FLUSH of clean segments", cycle);
    f = flush();
    wait_op(f);
    writebacks = backend.writebacks;
    fetches = backend.fetches;
    f = flush();
    wait_op(f);
    if (backend.writebacks != writebacks)
      fail($sformatf("FLUSH of clean segments wrote back %0d", backend.writebacks - writebacks));
    for (int i = 0; i < 24; i++)
      void'(lookup(i % 2, lba_at(resident[i], 3)));
    wait_idle();
    if (backend.fetches != fetches)
      fail($sformatf("%0d fetches after FLUSH, whose segments stay resident", backend.fetches - fetches));

    // FLUSH with the write-back channel held
    $display("[cycle %0d] flush: FLUSH with be_wb_ready held low", cycle);
    expected.delete();
    for (int i = 0; i < 8; i++) begin
      v = fresh_ppa();
      expected[lba_at(resident[3 * i], 2)] = v;
      void'(update(lba_at(resident[3 * i], 2), v));
    end
    wait_idle();
    backend.hold_wb = 1;
    f = flush();
    wait_cycles(150);
    if (ops[f].responded)
      fail("FLUSH answered while be_wb_ready was held low");
    backend.hold_wb = 0;
    wait_op(f);
    foreach (expected[lba])
      if (backend.value(lba) != expected[lba])
        fail($sformatf("FLUSH answered while the back-end holds 0x%08x for lba 0x%08x, expected 0x%08x",
                       backend.value(lba), lba, expected[lba]));
    wait_idle();

    // twelve dirty segments a bank, more than the write-back path and any event queue hold
    $display("[cycle %0d] flush: FLUSH of 48 dirty segments with be_wb_ready held low", cycle);
    expected.delete();
    crowd.delete();
    for (int i = 0; i < 48; i++)
      crowd.push_back(seg_at(i % 4, 5 * i + 2, 1900 + i));
    warm(crowd);
    foreach (crowd[i]) begin
      v = fresh_ppa();
      expected[lba_at(crowd[i], 0)] = v;
      void'(update(lba_at(crowd[i], 0), v));
    end
    wait_idle();
    f = flush();
    hold_writebacks_through(f, 400, "FLUSH of 48 dirty segments");
    wait_op(f);
    foreach (expected[lba])
      if (backend.value(lba) != expected[lba])
        fail($sformatf("FLUSH answered while the back-end holds 0x%08x for lba 0x%08x, expected 0x%08x",
                       backend.value(lba), lba, expected[lba]));
    wait_idle();

    // S3: FLUSH right behind a parked UPDATE, and right behind a dirty eviction
    $display("[cycle %0d] flush: S3 FLUSH behind a parked UPDATE and behind an eviction", cycle);
    flush_behind_parked();
    flush_behind_eviction();

    // fills that match no fetch are dropped
    $display("[cycle %0d] flush: fills that match no fetch", cycle);
    v = fresh_ppa();
    void'(update(lba_at(resident[5], 1), v));
    wait_idle();
    backend.inject_fill(resident[5], {32'h4BAD_0003, 32'h4BAD_0002, 32'h4BAD_0001, 32'h4BAD_0000});
    wait_cycles(40);
    l = lookup(HOST, lba_at(resident[5], 1));
    expect_value(l, v, "LOOKUP of a resident segment after a stray fill");
    spare = seg_at(2, 77, 880);
    quiet = seg_at(3, 78, 881);
    backend.inject_fill(spare, {32'h4BAD_1003, 32'h4BAD_1002, 32'h4BAD_1001, 32'h4BAD_1000});
    wait_cycles(40);
    l = lookup(REL, lba_at(spare, 2));
    expect_value(l, backend.value(lba_at(spare, 2)), "LOOKUP of a segment after a stray fill for it");
    if (fetches_of(spare) != 1)
      fail("a stray fill made its segment resident");
    wait_idle();
    l = lookup(HOST, lba_at(quiet, 0));
    wait_idle();
    verify_all();
  endtask

  // read OCCUPANCY on an idle engine, where only STRAY_FILL can be set
  task automatic expect_stray(bit value, string what);
    int id;
    id = config_read(5);
    expect_status(id, ST_OK, what);
    if (ops[id].rsp_ppa != {value, 31'd0})
      fail($sformatf("%s: OCCUPANCY reads 0x%08x, expected 0x%08x", what, ops[id].rsp_ppa, {value, 31'd0}));
  endtask

  function automatic bit [127:0] stray_data(int k);
    return {4{16'h5EED, k[15:0]}};
  endfunction

  task automatic wait_stray_fills(int count, string what);
    int n;
    n = 0;
    while (backend.stray_fills < count) begin
      @(posedge clk);
      n++;
      if (n > 200) begin
        fail($sformatf("%s: stray fill not taken within 200 cycles", what));
        finish_run();
      end
    end
  endtask

  // send a fill that matches no fetch and wait until it is taken
  task automatic send_stray(bit [29:0] seg, int k);
    int count;
    count = backend.stray_fills;
    backend.inject_fill(seg, stray_data(k));
    wait_stray_fills(count + 1, $sformatf("stray fill of segment 0x%08x", seg));
  endtask

  // a CONFIG of OCCUPANCY taken offset edges after a stray fill, before it when offset is negative
  task automatic stray_at_offset(bit [29:0] seg, int offset, bit earlier, bit write = 0);
    int       id;
    int       strays;
    bit       first;
    bit [7:0] status;
    string    what;
    what = $sformatf("taken %0d edges after a stray fill, STRAY_FILL %0d before", offset, earlier);
    what = write ? {"write attempt ", what} : {"read ", what};
    wait_idle();
    wait_cycles(8);
    strays = backend.stray_fills;
    if (offset >= 0) begin
      backend.inject_fill(seg, stray_data(100 + offset));
      repeat (offset) @(posedge clk);
      id = write ? config_write(5, 32'h0) : config_read(5);
    end else begin
      id = write ? config_write(5, 32'h0) : config_read(5);
      repeat (-offset) @(posedge clk);
      backend.inject_fill(seg, stray_data(100 + offset));
    end
    wait_op(id);
    wait_stray_fills(strays + 1, what);
    if (ops[id].accept_cycle - backend.fill_taken_cycle != offset)
      fail($sformatf("%s: taken %0d edges after it instead", what, ops[id].accept_cycle - backend.fill_taken_cycle));

    // check that a later CONFIG shows the fill and an earlier one the bit as it was
    first = offset > 0 ? 1'b1 : earlier;
    status = write ? ST_BAD_REGISTER : ST_OK;
    if (ops[id].rsp_status != status || ops[id].rsp_ppa != {first, 31'd0})
      fail($sformatf("%s: OCCUPANCY reads 0x%08x status 0x%02x, expected 0x%08x status 0x%02x", what,
                     ops[id].rsp_ppa, ops[id].rsp_status, {first, 31'd0}, status));

    // check that a read clears the bit unless the fill came at its edge or later, and a write attempt never does
    if (write) begin
      expect_stray(1, $sformatf("%s, next read", what));
      expect_stray(0, $sformatf("%s, read after the next", what));
    end else begin
      expect_stray(offset <= 0, $sformatf("%s, next read", what));
    end
  endtask

  // STRAY_FILL in OCCUPANCY, and the ID that announces it
  task automatic config_stray_fill();
    bit [29:0] spare[$];
    bit [29:0] hot[$];
    bit [31:0] x;
    bit [31:0] v;
    int        id;

    for (int i = 0; i < 20; i++)
      spare.push_back(seg_at(i % 4, 60 + 3 * i, 1130 + i));
    for (int i = 20; i < 32; i++)
      spare.push_back(seg_at(i % 4, 60 + 3 * i, 1150 + i));
    hot.push_back(seg_at(0, 200, 1160));
    warm(hot);
    x = lba_at(hot[0], 1);
    v = fresh_ppa();
    id = update(x, v);
    wait_op(id);
    $display("[cycle %0d] config: ID and STRAY_FILL before any stray fill", cycle);
    expect_register(0, REG_ID, "ID of release 1.3");
    expect_stray(0, "OCCUPANCY before any stray fill");
    id = config_write(5, 32'h8000_0000);
    expect_status(id, ST_BAD_REGISTER, "write of STRAY_FILL to OCCUPANCY");
    expect_value(id, 0, "write of STRAY_FILL to OCCUPANCY");
    expect_stray(0, "OCCUPANCY after a write of STRAY_FILL");

    // one stray fill, then CONFIG and other requests that must leave the bit set
    $display("[cycle %0d] config: one stray fill, then 200 cycles of requests that keep STRAY_FILL", cycle);
    send_stray(spare[0], 0);
    id = config_write(5, 32'h0);
    expect_status(id, ST_BAD_REGISTER, "write to OCCUPANCY with STRAY_FILL set");
    expect_value(id, 32'h8000_0000, "write to OCCUPANCY with STRAY_FILL set");
    id = send(HOST, OP_CONFIG, 32'h0000_0105);
    expect_status(id, ST_BAD_REGISTER, "read of OCCUPANCY with LBA bit 8 set");
    expect_value(id, 0, "read of OCCUPANCY with LBA bit 8 set");
    for (int number = 0; number < 5; number++)
      void'(config_read(number));
    void'(lookup(HOST, 32'h0000_0005));
    void'(send(HOST, 4'd9, 32'h0000_0005));
    void'(lookup(REL, 32'h0000_0005));
    wait_idle();
    wait_cycles(200);
    expect_stray(1, "OCCUPANCY after one stray fill and 200 cycles of other requests");
    expect_stray(0, "OCCUPANCY after the read that showed STRAY_FILL");

    // several stray fills before one read
    $display("[cycle %0d] config: three stray fills before one read", cycle);
    for (int i = 1; i <= 3; i++) begin
      send_stray(spare[i], i);
      wait_cycles(5);
    end
    expect_stray(1, "OCCUPANCY after three stray fills");
    expect_stray(0, "OCCUPANCY after the read that showed three stray fills");
    id = lookup(HOST, lba_at(spare[2], 0));
    expect_value(id, backend.value(lba_at(spare[2], 0)), "LOOKUP of a segment after a stray fill for it");

    // a fill for a resident segment with no fetch out is a stray fill too
    $display("[cycle %0d] config: stray fill for a resident segment", cycle);
    send_stray(hot[0], 4);
    expect_stray(1, "OCCUPANCY after a stray fill for a resident segment");
    id = lookup(REL, x);
    expect_value(id, v, "LOOKUP of a resident segment after a stray fill for it");
    expect_stray(0, "OCCUPANCY after the read that showed it");

    // reads taken around the edge of a stray fill, with the bit clear and with it set before
    $display("[cycle %0d] config: reads taken -2 to 3 edges from a stray fill", cycle);
    for (int offset = -2; offset <= 3; offset++)
      stray_at_offset(spare[7 + offset], offset, 0);
    for (int offset = -1; offset <= 1; offset++) begin
      send_stray(spare[14 + 2 * offset], 200 + offset);
      stray_at_offset(spare[15 + 2 * offset], offset, 1);
    end

    // write attempts taken around the edge of a stray fill, which must leave the bit for the next read
    $display("[cycle %0d] config: write attempts taken -2 to 3 edges from a stray fill", cycle);
    for (int offset = -2; offset <= 3; offset++)
      stray_at_offset(spare[22 + offset], offset, 0, 1);
    for (int offset = -1; offset <= 1; offset++) begin
      send_stray(spare[28 + 2 * offset], 300 + offset);
      stray_at_offset(spare[29 + 2 * offset], offset, 1, 1);
    end

    // reset clears the bit
    $display("[cycle %0d] config: reset with STRAY_FILL set", cycle);
    send_stray(spare[18], 18);
    wait_cycles(20);
    pulse_reset(2);
    wait_ready_after_reset();
    expect_stray(0, "OCCUPANCY after reset with STRAY_FILL set");
    expect_register(0, REG_ID, "ID after reset");
    wait_idle();
  endtask

  // registers, opcodes, RELOCATE outcomes
  task automatic test_config();
    bit [29:0] s0;
    bit [29:0] s1;
    bit [29:0] m[3];
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] z;
    bit [31:0] v;
    bit [31:0] w;
    bit [31:0] hits;
    int        id;
    int        r;
    int        writebacks;
    int        read_only[3];
    int        missing[5];

    watchdog_cycles = 30000;
    read_only = '{0, 1, 5};
    missing = '{6, 7, 16, 127, 255};
    s0 = seg_at(0, 12, 1100);
    s1 = seg_at(1, 40, 1101);

    // values after reset
    $display("[cycle %0d] config: registers after reset", cycle);
    expect_register(0, REG_ID, "ID");
    expect_register(1, REG_GEOMETRY, "GEOMETRY");
    expect_register(2, 0, "HITS after reset");
    expect_register(3, 0, "MISSES after reset");
    expect_register(4, 0, "WRITEBACKS after reset");
    expect_register(5, 0, "OCCUPANCY when idle");

    // counters on sequential traffic
    $display("[cycle %0d] config: counters", cycle);
    for (int k = 0; k < 4; k++) begin
      id = lookup(k % 2, lba_at(s0, k));
      wait_op(id);
    end
    expect_register(2, 3, "HITS after one miss and three hits");
    expect_register(3, 1, "MISSES after one miss and three hits");
    id = config_write(2, 32'h1234_5678);
    expect_value(id, 3, "HITS write returns the value before");
    expect_register(2, 32'h1234_5678, "HITS after a write");
    id = config_write(3, 32'hFFFF_FFFF);
    expect_value(id, 1, "MISSES write returns the value before");
    id = lookup(HOST, lba_at(s1, 0));
    wait_op(id);
    expect_register(3, 0, "MISSES wraps modulo 2^32");
    void'(update(lba_at(s0, 1), fresh_ppa()));
    void'(update(lba_at(s1, 2), fresh_ppa()));
    wait_idle();
    writebacks = backend.writebacks;
    id = flush();
    wait_op(id);
    if (backend.writebacks - writebacks != 2)
      fail($sformatf("FLUSH of two dirty segments wrote back %0d", backend.writebacks - writebacks));
    expect_register(4, 2, "WRITEBACKS after a FLUSH of two dirty segments");
    id = config_write(4, 32'd77);
    expect_value(id, 2, "WRITEBACKS write returns the value before");
    expect_register(4, 77, "WRITEBACKS after a write");

    // read-only and missing registers, and stray LBA bits
    $display("[cycle %0d] config: read-only and unknown registers", cycle);
    foreach (read_only[i]) begin
      id = config_write(read_only[i], 32'hFFFF_0000);
      expect_status(id, ST_BAD_REGISTER, "write to a read-only register");
    end
    expect_register(0, REG_ID, "ID after a write");
    expect_register(1, REG_GEOMETRY, "GEOMETRY after a write");
    expect_register(5, 0, "OCCUPANCY after a write");
    foreach (missing[i]) begin
      id = config_read(missing[i]);
      expect_status(id, ST_BAD_REGISTER, "read of a missing register");
      id = config_write(missing[i], 32'h5);
      expect_status(id, ST_BAD_REGISTER, "write of a missing register");
    end
    id = config_write(2, 32'h100);
    wait_op(id);
    id = send(HOST, OP_CONFIG, 32'h0000_0102);
    expect_status(id, ST_BAD_REGISTER, "CONFIG with LBA bits 30 to 8 set");
    id = send(HOST, OP_CONFIG, 32'h8000_0202, 32'd99);
    expect_status(id, ST_BAD_REGISTER, "CONFIG write with LBA bits 30 to 8 set");
    id = send(HOST, OP_CONFIG, 32'hC000_0002, 32'd98);
    expect_status(id, ST_BAD_REGISTER, "CONFIG write with LBA bit 30 set");
    expect_register(2, 32'h100, "HITS after writes with stray LBA bits");

    // OCCUPANCY while misses wait for their fills
    $display("[cycle %0d] config: OCCUPANCY with three misses and five parked requests", cycle);
    for (int j = 0; j < 3; j++)
      m[j] = seg_at(j, 150, 1110 + j);
    backend.hold_fill = 1;
    void'(lookup(REL, lba_at(m[0], 0)));
    void'(lookup(REL, lba_at(m[0], 1)));
    void'(lookup(REL, lba_at(m[1], 0)));
    void'(lookup(REL, lba_at(m[2], 0)));
    void'(lookup(REL, lba_at(m[2], 3)));
    wait_cycles(80);
    expect_register(5, {7'd0, 9'd5, 8'd0, 8'd3}, "OCCUPANCY with three entries and five parked requests");
    backend.hold_fill = 0;
    wait_idle();
    expect_register(5, 0, "OCCUPANCY after the fills");

    // opcodes that are unknown or on the wrong port
    $display("[cycle %0d] config: unknown opcodes and opcodes on the wrong port", cycle);
    x = lba_at(s0, 2);
    v = current(x);
    void'(send(HOST, OP_RELOCATE, x, fresh_ppa(), v));
    for (int op = 5; op < 16; op++) begin
      void'(send(HOST, op[3:0], x, fresh_ppa(), v));
      void'(send(REL, op[3:0], x, fresh_ppa(), v));
    end
    void'(send(REL, OP_UPDATE, x, fresh_ppa(), v));
    void'(send(REL, OP_CONFIG, 32'h8000_0002, 32'h55));
    wait_idle();
    void'(update(lba_at(s1, 1), fresh_ppa()));
    wait_idle();
    writebacks = backend.writebacks;
    void'(send(REL, OP_FLUSH, 0));
    wait_idle();
    wait_cycles(100);
    if (backend.writebacks != writebacks)
      fail("FLUSH on the relocation port wrote back");
    expect_register(2, 32'h101, "HITS after a CONFIG on the relocation port and one UPDATE hit");
    id = lookup(HOST, x);
    expect_value(id, v, "LOOKUP after requests with bad opcodes");
    id = lookup(REL, x);
    expect_value(id, v, "LOOKUP after requests with bad opcodes");

    // RELOCATE outcomes, resident and missing
    $display("[cycle %0d] config: RELOCATE success and failure", cycle);
    y = lba_at(s1, 3);
    v = current(y);
    w = fresh_ppa();
    r = relocate(y, v, w);
    expect_status(r, ST_OK, "RELOCATE with the right old PPA");
    expect_value(r, v, "RELOCATE returns the PPA before");
    r = relocate(y, v, fresh_ppa());
    expect_status(r, ST_COMPARE_FAIL, "RELOCATE with a stale old PPA");
    expect_value(r, w, "failed RELOCATE returns the stored PPA");
    id = lookup(REL, y);
    expect_value(id, w, "LOOKUP after a failed RELOCATE");
    z = lba_at(seg_at(2, 99, 1120), 1);
    r = relocate(z, backend.value(z), fresh_ppa());
    expect_status(r, ST_OK, "RELOCATE of a missing LBA with the right old PPA");
    z = lba_at(seg_at(3, 99, 1121), 2);
    r = relocate(z, backend.value(z) ^ 32'h1, fresh_ppa());
    expect_status(r, ST_COMPARE_FAIL, "RELOCATE of a missing LBA with a wrong old PPA");
    expect_value(r, backend.value(z), "failed RELOCATE of a missing LBA returns the stored PPA");
    v = fresh_ppa();
    id = update(y, v);
    wait_op(id);
    r = relocate(y, w, fresh_ppa());
    expect_status(r, ST_COMPARE_FAIL, "RELOCATE after a host UPDATE with the old PPA");
    expect_value(r, v, "RELOCATE after a host UPDATE returns the host's PPA");

    // only UPDATE and a committed RELOCATE mark a segment dirty
    $display("[cycle %0d] config: dirty marking by LOOKUP, failed and committed RELOCATE", cycle);
    id = flush();
    wait_op(id);
    writebacks = backend.writebacks;
    void'(lookup(HOST, lba_at(s1, 0)));
    r = relocate(y, v ^ 32'h1, fresh_ppa());
    expect_status(r, ST_COMPARE_FAIL, "RELOCATE with a wrong old PPA");
    id = flush();
    wait_op(id);
    if (backend.writebacks != writebacks)
      fail($sformatf("%0d write-backs after only a LOOKUP and a failed RELOCATE", backend.writebacks - writebacks));
    r = relocate(y, v, fresh_ppa());
    expect_status(r, ST_OK, "RELOCATE with the right old PPA");
    id = flush();
    wait_op(id);
    if (backend.writebacks != writebacks + 1)
      fail($sformatf("%0d write-backs after one committed RELOCATE, expected 1", backend.writebacks - writebacks));
    verify_all();
    config_stray_fill();
  endtask

  // S1: RELOCATE and a second request to a missing segment with a dirty flush step between them
  task automatic race_flush_between();
    localparam int PAIRS = 10;
    bit [29:0] full[$];
    bit [29:0] missing[PAIRS];
    bit [31:0] x[PAIRS];
    bit [31:0] start[PAIRS];
    bit [31:0] v1[PAIRS];
    int        r1[PAIRS];
    int        r2[PAIRS];
    int        f;
    int        arrived;
    int        c;

    // fill every way of bank 2 and make it dirty
    for (int s = 0; s < 256; s++) begin
      int found;
      found = 0;
      for (int t = 0; t < 16 && found < 2; t++)
        if (bank_of({22'(2000 + t), 8'(s)}) == 2) begin
          full.push_back({22'(2000 + t), 8'(s)});
          found++;
        end
    end
    $display("[cycle %0d] race: S1 filling bank 2 with %0d dirty segments", cycle, full.size());
    warm(full);
    foreach (full[i])
      void'(update(lba_at(full[i], i), fresh_ppa()));
    wait_idle();
    for (int k = 0; k < PAIRS; k++) begin
      missing[k] = full[25 * k + 3] ^ {22'd192, 8'd0};
      x[k] = lba_at(missing[k], k);
      start[k] = current(x[k]);
      v1[k] = fresh_ppa();
    end

    // FLUSH with be_wb_ready high one cycle in twelve, pairs sent during the walk
    $display("[cycle %0d] race: S1 FLUSH walk with write-backs trickling, %0d request pairs", cycle, PAIRS);
    f = flush();
    c = 0;
    while (!ops[f].responded && c < 30000) begin
      backend.hold_wb = c % 12 != 0;
      for (int k = 0; k < PAIRS; k++) begin
        if (c == 30 + 60 * k)
          r1[k] = relocate(x[k], start[k], v1[k]);
        if (c == 31 + 60 * k + k % 3)
          r2[k] = k % 2 == 0 ? relocate(x[k], v1[k], fresh_ppa()) : lookup(REL, x[k]);
      end
      @(posedge clk);
      c++;
    end
    backend.hold_wb = 0;

    // every pair in order, nothing lost, one fetch each
    arrived = 0;
    for (int k = 0; k < PAIRS; k++) begin
      expect_status(r1[k], ST_OK, "S1 RELOCATE of a missing segment");
      expect_value(r1[k], start[k], "S1 RELOCATE of a missing segment");
      if (k % 2 == 0)
        expect_status(r2[k], ST_OK, "S1 RELOCATE behind a RELOCATE and a flush step");
      expect_value(r2[k], v1[k], "S1 request behind a RELOCATE and a flush step");
      if (fetches_of(missing[k]) != 1)
        fail($sformatf("S1: segment 0x%08x fetched %0d times", missing[k], fetches_of(missing[k])));
      if (backend.fill_shown.exists(missing[k]) && backend.fill_shown[missing[k]] < ops[r2[k]].response_cycle)
        arrived++;
    end
    wait_idle();
    for (int k = 0; k < PAIRS; k++)
      void'(lookup(k % 2, lba_at(missing[k], k + 1)));
    wait_idle();
    for (int k = 0; k < PAIRS; k++)
      if (fetches_of(missing[k]) != 1)
        fail($sformatf("S1: resident segment 0x%08x fetched again", missing[k]));
    $display("[cycle %0d] S1 done: FLUSH answered after %0d cycles, %0d of %0d fills shown before the second request was answered",
             cycle, c, arrived, PAIRS);
  endtask

  // cross-port races on one LBA
  task automatic test_race();
    bit [29:0] resident[$];
    int        host_first;
    int        rel_first;
    int        lookup_old;
    int        lookup_new;

    watchdog_cycles = 80000;
    host_first = 0;
    rel_first = 0;
    lookup_old = 0;
    lookup_new = 0;
    for (int i = 0; i < 8; i++)
      resident.push_back(seg_at(i % 4, 30 * i, 1400 + i));
    warm(resident);
    $display("[cycle %0d] race: both ports on one LBA, offsets -2 to 2", cycle);
    for (int iter = 0; iter < 60; iter++) begin
      bit [31:0] x;
      bit [31:0] old;
      bit [31:0] v;
      int        offset;
      int        a;
      int        b;
      offset = iter % 5 - 2;
      if (iter % 3 == 0)
        x = lba_at(seg_at(iter % 4, 40 + 5 * iter, 1450 + iter), iter);
      else
        x = lba_at(resident[iter % 8], iter);
      case ((iter / 5) % 3)
        0: race_update_relocate(x, offset, host_first, rel_first);
        1: begin
          // host LOOKUP against a RELOCATE
          old = current(x);
          v = fresh_ppa();
          a = -1;
          b = -1;
          for (int c = -3; c <= 3; c++) begin
            if (c == 0)
              a = lookup(HOST, x);
            if (c == offset)
              b = relocate(x, old, v);
            @(posedge clk);
          end
          expect_status(b, ST_OK, "RELOCATE racing a LOOKUP");
          wait_op(a);
          if (ops[a].rsp_ppa == old)
            lookup_old++;
          else if (ops[a].rsp_ppa == v)
            lookup_new++;
          else
            fail($sformatf("LOOKUP racing a RELOCATE returned 0x%08x, neither 0x%08x nor 0x%08x", ops[a].rsp_ppa, old, v));
        end
        default: begin
          // relocation LOOKUP against a host UPDATE
          old = current(x);
          v = fresh_ppa();
          a = -1;
          b = -1;
          for (int c = -3; c <= 3; c++) begin
            if (c == 0)
              a = update(x, v);
            if (c == offset)
              b = lookup(REL, x);
            @(posedge clk);
          end
          expect_value(a, old, "UPDATE racing a LOOKUP");
          wait_op(b);
          if (ops[b].rsp_ppa == old)
            lookup_old++;
          else if (ops[b].rsp_ppa == v)
            lookup_new++;
          else
            fail($sformatf("LOOKUP racing an UPDATE returned 0x%08x, neither 0x%08x nor 0x%08x", ops[b].rsp_ppa, old, v));
        end
      endcase
      wait_idle();
    end

    // bursts of two writes from each port
    $display("[cycle %0d] race: two UPDATEs against two RELOCATEs", cycle);
    for (int iter = 0; iter < 12; iter++) begin
      bit [31:0] x;
      bit [31:0] old;
      bit [31:0] v1;
      x = lba_at(resident[iter % 8], iter + 1);
      old = current(x);
      v1 = fresh_ppa();
      void'(update(x, v1));
      void'(update(x, fresh_ppa()));
      void'(relocate(x, old, fresh_ppa()));
      void'(relocate(x, v1, fresh_ppa()));
      wait_idle();
    end
    $display("[cycle %0d] race: UPDATE first %0d, RELOCATE first %0d, LOOKUP saw old %0d and new %0d",
             cycle, host_first, rel_first, lookup_old, lookup_new);
    race_flush_between();
    verify_all();
  endtask

  // random mixed traffic with a full scoreboard
  task automatic test_random();
    bit [29:0] pool[$];
    bit [31:0] hot[4];
    bit        heavy;
    int        total;
    int        sent [2];
    bit [3:0]  wrong_port[3];

    wrong_port = '{OP_UPDATE, OP_FLUSH, OP_CONFIG};
    heavy = seed % 2 == 0;
    watchdog_cycles = 150000;
    stuck_limit = 40000;
    total = heavy ? 1800 : 3000;
    req_gap_pct = heavy ? '{40, 40} : '{15, 15};
    rsp_ready_pct = heavy ? '{50, 50} : '{85, 85};
    rsp_stall_pct = heavy ? 4 : 1;
    rsp_stall_max = heavy ? 60 : 20;
    backend.fetch_ready_pct = heavy ? 50 : 85;
    backend.wb_ready_pct = heavy ? 50 : 85;
    backend.fill_valid_pct = heavy ? 40 : 85;
    backend.stall_pct = heavy ? 3 : 1;
    backend.stall_max = heavy ? 50 : 20;
    backend.latency_min = heavy ? 10 : 4;
    backend.latency_max = heavy ? 200 : 30;
    for (int s = 0; s < 10; s++)
      for (int t = 0; t < 4; t++)
        pool.push_back(seg_at(s % 4, 23 * s, 1500 + 4 * s + t));
    for (int k = 0; k < 4; k++)
      hot[k] = lba_at(pool[k], k);
    $display("[cycle %0d] random: %0d requests a port over %0d segments (%s)", cycle, total, pool.size(),
             heavy ? "heavy back-pressure, slow fills" : "light back-pressure");
    sent = '{0, 0};
    while (sent[HOST] < total || sent[REL] < total) begin
      if (sent[HOST] < total && pend_q[HOST].size() < 3) begin
        bit [31:0] x;
        int        r;
        x = chance(10) ? hot[$urandom_range(3)] : lba_at(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
        r = $urandom_range(99);
        if (r < 40)
          void'(lookup(HOST, x));
        else if (r < 82)
          void'(update(x, fresh_ppa()));
        else if (r < 84)
          void'(flush());
        else if (r < 89)
          void'(config_read($urandom_range(6)));
        else if (r < 90)
          void'(config_write($urandom_range(2, 4), $urandom()));
        else if (r < 95)
          void'(send(HOST, chance(30) ? OP_RELOCATE : 4'($urandom_range(15, 5)), x, fresh_ppa(), current(x)));
        else
          void'(send(HOST, OP_LOOKUP, x));
        sent[HOST]++;
      end
      if (sent[REL] < total && pend_q[REL].size() < 3) begin
        bit [31:0] y;
        int        r;
        y = chance(10) ? hot[$urandom_range(3)] : lba_at(pool[$urandom_range(pool.size() - 1)], $urandom_range(3));
        r = $urandom_range(99);
        if (r < 40)
          void'(lookup(REL, y));
        else if (r < 94)
          void'(relocate(y, chance(70) ? current(y) : fresh_ppa(), fresh_ppa()));
        else
          void'(send(REL, chance(50) ? wrong_port[$urandom_range(2)] : 4'($urandom_range(15, 5)), y, fresh_ppa(), current(y)));
        sent[REL]++;
      end
      @(posedge clk);
      if ((sent[HOST] + sent[REL]) % 1000 == 0)
        $display("[cycle %0d] random: %0d requests queued", cycle, sent[HOST] + sent[REL]);
    end
    wait_idle(60000);
    $display("[cycle %0d] random: all answered", cycle);
    verify_all();
  endtask

  // n-th set of a bank, counting the sets whose tag-0 segment lies there
  function automatic bit [7:0] nth_set(int bank, int n);
    int found;
    found = 0;
    for (int s = 0; s < 256; s++) begin
      if (bank_of({22'd0, 8'(s)}) == 2'(bank)) begin
        if (found == n)
          return 8'(s);
        found++;
      end
    end
    return 0;
  endfunction

  function automatic bit [29:0] seg_in(int bank, int set_index, int tag_index);
    return {even_tag(tag_index), nth_set(bank, set_index)};
  endfunction

  task automatic wait_fetches(int count, int limit, string what);
    int first;
    first = backend.fetches;
    for (int w = 0; w < limit && backend.fetches - first < count; w++)
      @(posedge clk);
    if (backend.fetches - first < count)
      fail($sformatf("%s: %0d fetches within %0d cycles, expected %0d", what, backend.fetches - first, limit, count));
  endtask

  // hit bounds with misses waiting
  // A hit must be taken within ACCEPT_BOUND cycles of being offered and answered within HIT_BOUND cycles of being
  // taken. HIT_BOUND is the unloaded limit of 10 cycles plus room for the hits queued ahead of it on its port.
  localparam int ACCEPT_BOUND = 50;
  localparam int HIT_BOUND = 20;

  task automatic judge_hits(int hits[$], longint offered, string what, output int worst);
    int taken;
    int answered;
    worst = 0;
    taken = 0;
    answered = 0;
    foreach (hits[i]) begin
      int id;
      id = hits[i];
      if (ops[id].accepted)
        taken++;
      if (ops[id].responded) begin
        answered++;
        if (ops[id].response_cycle - ops[id].accept_cycle > worst)
          worst = int'(ops[id].response_cycle - ops[id].accept_cycle);
      end
    end
    $display("[cycle %0d] %s: %0d of %0d hits accepted, %0d answered, worst latency %0d cycles", cycle, what,
             taken, hits.size(), answered, worst);
    foreach (hits[i]) begin
      int id;
      id = hits[i];
      if (!ops[id].accepted || ops[id].accept_cycle - offered > ACCEPT_BOUND)
        fail($sformatf("%s: hit not accepted within %0d cycles of being offered: %s", what, ACCEPT_BOUND, describe(id)));
      else if (!ops[id].responded || ops[id].response_cycle - ops[id].accept_cycle > HIT_BOUND)
        fail($sformatf("%s: hit not answered within %0d cycles of acceptance (%s): %s", what, HIT_BOUND,
                       ops[id].responded ? $sformatf("took %0d", ops[id].response_cycle - ops[id].accept_cycle) : "no answer",
                       describe(id)));
    end
  endtask

  task automatic report_wait(int hits[$], longint offered, string what);
    longint longest;
    longest = 0;
    foreach (hits[i])
      if (ops[hits[i]].response_cycle - offered > longest)
        longest = ops[hits[i]].response_cycle - offered;
    $display("[cycle %0d] %s: last hit answered %0d cycles after the hits were offered", cycle, what, longest);
  endtask

  // every miss-table entry open: a park behind one of them, then hits on the other port
  task automatic table_full_hits(int opener, bit [29:0] homes[$], int set_base, int tag_index);
    bit [29:0] absent[$];
    int        openers[$];
    int        hits[$];
    int        parked;
    int        worst;
    longint    start;
    longint    offered;
    string     what;

    what = $sformatf("table full from the %s port", port_name(opener));
    for (int i = 0; i < 16; i++)
      absent.push_back(seg_in(i % 4, set_base + i / 4, tag_index));

    // open all 16 entries with the fills held
    backend.hold_fill = 1;
    start = cycle;
    foreach (absent[i])
      openers.push_back(lookup(opener, lba_at(absent[i], i)));
    wait_fetches(16, 400, what);
    while (cycle - start < 400)
      @(posedge clk);

    // park one request into an open entry, with eight hits behind it
    offered = cycle;
    parked = lookup(1 - opener, lba_at(absent[5], 3));
    for (int i = 0; i < 8; i++)
      hits.push_back(lookup(1 - opener, lba_at(homes[(5 * i) % homes.size()], i)));
    for (int w = 0; w < 300; w++)
      @(posedge clk);
    judge_hits(hits, offered, what, worst);
    $display("FIGURE table_full_%s_worst_hit_latency %0d", port_name(1 - opener), worst);
    if (!ops[parked].accepted || ops[parked].accept_cycle - offered > ACCEPT_BOUND)
      fail($sformatf("%s: request to an open entry not accepted within %0d cycles: %s", what, ACCEPT_BOUND,
                     describe(parked)));
    if (ops[parked].responded)
      fail($sformatf("%s: request to an open entry answered while its fill is held: %s", what, describe(parked)));

    // release the fills and check the parked answer
    backend.hold_fill = 0;
    wait_idle();
    report_wait(hits, offered, what);
    expect_value(parked, backend.value(ops[parked].lba), $sformatf("%s: request parked into an open entry", what));
    foreach (openers[i])
      expect_value(openers[i], backend.value(ops[openers[i]].lba), $sformatf("%s: LOOKUP that opened an entry", what));
  endtask

  // both ports loaded with uniform hits while all but free entries wait for fills
  task automatic table_full_rate(bit [29:0] homes[$], int free, int set_base, int tag_index, output real rate);
    int     openers[$];
    int     open;
    longint start_cycle;
    int     start_count;

    open = 16 - free;
    backend.hold_fill = 1;
    for (int i = 0; i < open; i++)
      openers.push_back(lookup(i % 2, lba_at(seg_in(i % 4, set_base + i / 4, tag_index), i)));
    wait_fetches(open, 400, $sformatf("table full: %0d entries opened", open));
    wait_cycles(20);

    // offer hits every cycle on both ports, measured after 300 cycles
    start_cycle = 0;
    start_count = 0;
    for (int c = 0; c < 3300; c++) begin
      for (int p = 0; p < 2; p++)
        while (pend_q[p].size() < 4)
          void'(lookup(p, lba_at(homes[$urandom_range(homes.size() - 1)], $urandom_range(3))));
      if (c == 300) begin
        start_cycle = cycle;
        start_count = accepted_count[HOST] + accepted_count[REL];
      end
      @(posedge clk);
    end
    rate = real'(accepted_count[HOST] + accepted_count[REL] - start_count) / real'(cycle - start_cycle);
    $display("[cycle %0d] table full: %0d entries free, %.3f lookups accepted per cycle over %0d cycles", cycle, free,
             rate, cycle - start_cycle);
    $display("FIGURE table_full_lookups_per_cycle_free_%0d %.3f", free, rate);

    foreach (openers[i])
      if (ops[openers[i]].responded)
        fail($sformatf("LOOKUP of a segment whose fill is held answered: %s", describe(openers[i])));
    backend.hold_fill = 0;
    wait_idle();
  endtask

  // hits and parks while every miss-table entry waits for a fill
  task automatic test_table_full();
    bit [29:0] homes[$];
    int        free[4];
    real       rate[4];

    watchdog_cycles = cycle + 40000;

    // resident segments, sets 0 to 3 of each bank for the hit latency
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 4; b++)
        homes.push_back(seg_in(b, j, j));
    $display("[cycle %0d] table full: warming %0d segments", cycle, homes.size());
    warm(homes);
    for (int v = 0; v < 2; v++) begin
      $display("[cycle %0d] table full: 16 entries opened from the %s port, a park and 8 hits on the other", cycle,
               port_name(v == 0 ? HOST : REL));
      table_full_hits(v == 0 ? HOST : REL, homes, 16 + 4 * v, 50 + v);
    end

    // 64 resident segments, sets 0 to 15 of each bank for the throughput
    for (int j = 4; j < 16; j++)
      for (int b = 0; b < 4; b++)
        homes.push_back(seg_in(b, j, j));
    $display("[cycle %0d] table full: warming %0d segments", cycle, homes.size());
    warm(homes);
    free = '{16, 8, 2, 0};
    foreach (free[r]) begin
      $display("[cycle %0d] table full: %0d entries opened with fills held, both ports loaded with hits", cycle,
               16 - free[r]);
      table_full_rate(homes, free[r], 24 + 4 * r, 60 + r, rate[r]);
    end
    foreach (free[r])
      if (rate[r] < 1.6)
        fail($sformatf("table full: %.3f lookups per cycle with %0d of 16 entries free, below 1.6", rate[r], free[r]));
    check_phase(0);
  endtask

  // a request to an open entry on one port while the other port keeps the entry's bank busy
  task automatic park_stream_once(int streamer, int bank, int set_base, int tag_index);
    bit [29:0] busy[$];
    bit [29:0] others[$];
    bit [29:0] missing;
    int        opener;
    int        parked;
    int        hits[$];
    int        worst;
    int        streamed;
    longint    start;
    longint    offered;
    string     what;

    what = $sformatf("bank %0d busy from the %s port", bank, port_name(streamer));

    // six residents in the busy bank, four in each other bank
    for (int j = 0; j < 6; j++)
      busy.push_back(seg_in(bank, set_base + j, tag_index));
    for (int j = 0; j < 4; j++)
      for (int b = 1; b < 4; b++)
        others.push_back(seg_in((bank + b) % 4, set_base + j, tag_index));
    warm(busy);
    warm(others);
    missing = seg_in(bank, set_base + 8, tag_index + 1);

    // open the entry of the missing segment with its fill held
    backend.hold_fill = 1;
    start = cycle;
    opener = lookup(streamer, lba_at(missing, 0));
    for (int w = 0; w < 100 && !backend.outstanding.exists(missing); w++)
      @(posedge clk);
    if (!backend.outstanding.exists(missing))
      fail($sformatf("%s: no fetch of segment 0x%08x within 100 cycles", what, missing));
    while (cycle - start < 100)
      @(posedge clk);

    // stream hits to the busy bank up to cycle 2650, with the park and 12 hits at cycle 150
    offered = 0;
    parked = -1;
    streamed = accepted_count[streamer];
    while (cycle - start < 2650) begin
      while (pend_q[streamer].size() < 2)
        void'(lookup(streamer, lba_at(busy[$urandom_range(busy.size() - 1)], $urandom_range(3))));
      if (cycle - start == 150) begin
        offered = cycle;
        parked = lookup(1 - streamer, lba_at(missing, 2));
        foreach (others[i])
          hits.push_back(lookup(1 - streamer, lba_at(others[i], i)));
      end
      @(posedge clk);
    end
    $display("[cycle %0d] %s: %0d hits to bank %0d taken in 2550 cycles", cycle, what,
             accepted_count[streamer] - streamed, bank);
    judge_hits(hits, offered, what, worst);
    $display("FIGURE park_stream_%s_worst_hit_latency %0d", port_name(1 - streamer), worst);
    if (!ops[parked].accepted || ops[parked].accept_cycle - offered > ACCEPT_BOUND)
      fail($sformatf("%s: request to an open entry not accepted within %0d cycles: %s", what, ACCEPT_BOUND,
                     describe(parked)));
    if (ops[parked].responded)
      fail($sformatf("%s: request to an open entry answered while its fill is held: %s", what, describe(parked)));

    // release the fill and check both requests to the missing segment
    backend.hold_fill = 0;
    wait_idle();
    report_wait(hits, offered, what);
    expect_value(opener, backend.value(ops[opener].lba), $sformatf("%s: LOOKUP that opened the entry", what));
    expect_value(parked, backend.value(ops[parked].lba), $sformatf("%s: request parked into the open entry", what));
  endtask

  // a park into an open entry must not wait behind a stream of hits to the same bank
  task automatic test_park_stream();
    watchdog_cycles = cycle + 20000;
    $display("[cycle %0d] park stream: host streams hits to bank 0, relocation parks and sends 12 hits", cycle);
    park_stream_once(HOST, 0, 40, 200);
    $display("[cycle %0d] park stream: relocation streams hits to bank 2, host parks and sends 12 hits", cycle);
    park_stream_once(REL, 2, 50, 210);
    check_phase(0);
  endtask

  // segment of a given set, with an even tag so that the set alone names the bank
  function automatic bit [29:0] seg_at_set(bit [7:0] set, int tag_index);
    return {even_tag(tag_index), set};
  endfunction

  // UPDATE on the host port, RELOCATE from the expected value on the relocation port
  function automatic int write_entry(int port, bit [31:0] lba, bit [31:0] expected, bit [31:0] value);
    if (port == HOST)
      return update(lba, value);
    return relocate(lba, expected, value);
  endfunction

  function automatic bit ports_drained();
    return pend_q[HOST].size() == 0 && pend_q[REL].size() == 0 && cur_op[HOST] < 0 && cur_op[REL] < 0;
  endfunction

  // one miss waits for an entry while the other port sends hits, the first of them with the miss's segment bits 5:0
  task automatic waiting_miss_hits(int opener, bit [29:0] homes[$], int pass);
    bit [29:0] absent[$];
    bit [29:0] shared;
    bit [29:0] waiting;
    int        openers[$];
    int        hits[$];
    int        missed;
    int        pick;
    int        first_fetches;
    int        answered;
    int        worst;
    longint    start;
    longint    offered;
    longint    released;
    string     what;

    what = $sformatf("miss waiting on the %s port", port_name(opener));
    for (int i = 0; i < 16; i++)
      absent.push_back(seg_in(i % 4, 16 + 8 * (i / 4) + pass, 540 + pass));

    // place the waiting miss in set 64 or above, with the low six set bits of one resident
    pick = 5 + 13 * pass;
    shared = homes[pick];
    waiting = seg_at_set(shared[7:0] | (pass == 0 ? 8'hC0 : 8'h40), 530 + pass);

    // open all 16 entries with the fills held
    backend.hold_fill = 1;
    start = cycle;
    first_fetches = backend.fetches;
    foreach (absent[i])
      openers.push_back(lookup(opener, lba_at(absent[i], i)));
    wait_fetches(16, 200, what);
    while (cycle - start < 200)
      @(posedge clk);

    // send one more miss, which finds no free entry
    missed = lookup(opener, lba_at(waiting, 1));
    while (cycle - start < 400)
      @(posedge clk);
    if (!ops[missed].accepted)
      fail($sformatf("%s: miss with every entry open not accepted within 200 cycles: %s", what, describe(missed)));
    if (backend.fetches - first_fetches != 16 || fetches_of(waiting) != 0)
      fail($sformatf("%s: %0d fetches with every entry open and %0d of segment 0x%08x, expected 16 and none", what,
                     backend.fetches - first_fetches, fetches_of(waiting), waiting));

    // send 16 hits on the other port, the first to the waiting miss's segment bits 5:0
    offered = cycle;
    hits.push_back(lookup(1 - opener, lba_at(shared, 2)));
    for (int i = 0; i < 15; i++)
      hits.push_back(lookup(1 - opener, lba_at(homes[(pick + 1 + 2 * i) % homes.size()], i)));
    while (cycle - start < 700)
      @(posedge clk);
    judge_hits(hits, offered, what, worst);
    answered = 0;
    foreach (hits[i])
      if (ops[hits[i]].responded)
        answered++;
    $display("FIGURE waiting_%s_worst_hit_latency %0d", port_name(1 - opener), worst);
    $display("FIGURE waiting_%s_hits_answered_before_release %0d", port_name(1 - opener), answered);
    if (fetches_of(waiting) != 0 || ops[missed].responded)
      fail($sformatf("%s: miss fetched or answered while every entry waits for its fill: %s", what, describe(missed)));
    foreach (openers[i])
      if (ops[openers[i]].responded)
        fail($sformatf("%s: LOOKUP of a segment whose fill is held answered: %s", what, describe(openers[i])));

    // release the fills and check every answer
    released = cycle;
    backend.hold_fill = 0;
    wait_idle();
    report_wait(hits, offered, what);
    foreach (hits[i])
      expect_value(hits[i], backend.value(ops[hits[i]].lba), $sformatf("%s: hit", what));
    foreach (openers[i])
      expect_value(openers[i], backend.value(ops[openers[i]].lba), $sformatf("%s: LOOKUP that opened an entry", what));
    expect_value(missed, backend.value(ops[missed].lba), $sformatf("%s: LOOKUP that waited for an entry", what));
    if (fetches_of(waiting) != 1 || backend.fetch_cycle[waiting] < released
        || ops[missed].response_cycle <= backend.fill_shown[waiting])
      fail($sformatf("%s: segment 0x%08x fetched %0d times, last at %0d, fill shown at %0d, answered at %0d, fills released at %0d",
                     what, waiting, fetches_of(waiting), backend.fetch_cycle[waiting], backend.fill_shown[waiting],
                     ops[missed].response_cycle, released));
  endtask

  // both ports loaded with uniform hits while every entry waits for its fill and count misses wait for an entry
  task automatic waiting_miss_rate(bit [29:0] homes[$], int count, int pass, output real rate);
    bit [7:0] low_sets[$];
    int       openers[$];
    int       waiting[$];
    int       first_fetches;
    longint   start_cycle;
    int       start_count;
    string    what;

    what = $sformatf("%0d misses waiting", count);

    // give the waiting misses distinct set bits 5:0, those of the residents first
    foreach (homes[i])
      low_sets.push_back(homes[i][7:0]);
    for (int n = 8; n < 16; n++)
      for (int b = 0; b < 4; b++)
        low_sets.push_back(nth_set(b, n));

    // open all 16 entries with the fills held
    backend.hold_fill = 1;
    first_fetches = backend.fetches;
    for (int i = 0; i < 16; i++)
      openers.push_back(lookup(i % 2, lba_at(seg_in(i % 4, 16 + 12 * (i / 4) + pass, 571 + 2 * pass), i)));
    wait_fetches(16, 400, what);
    wait_cycles(20);

    // send the misses that find no free entry, split between the ports
    for (int i = 0; i < count; i++)
      waiting.push_back(lookup(i % 2, lba_at(seg_at_set(low_sets[i] | 8'(64 * (1 + i % 3)), 570 + 2 * pass), i)));
    for (int w = 0; w < 400 && !ports_drained(); w++)
      @(posedge clk);
    wait_cycles(20);
    foreach (waiting[i])
      if (!ops[waiting[i]].accepted)
        fail($sformatf("%s: miss with every entry open not accepted: %s", what, describe(waiting[i])));
    if (backend.fetches - first_fetches != 16)
      fail($sformatf("%s: %0d fetches with every entry open, expected 16", what, backend.fetches - first_fetches));

    // offer hits every cycle on both ports, measured after 300 cycles
    start_cycle = 0;
    start_count = 0;
    for (int c = 0; c < 3300; c++) begin
      for (int p = 0; p < 2; p++)
        while (pend_q[p].size() < 4)
          void'(lookup(p, lba_at(homes[$urandom_range(homes.size() - 1)], $urandom_range(3))));
      if (c == 300) begin
        start_cycle = cycle;
        start_count = accepted_count[HOST] + accepted_count[REL];
      end
      @(posedge clk);
    end
    rate = real'(accepted_count[HOST] + accepted_count[REL] - start_count) / real'(cycle - start_cycle);
    $display("[cycle %0d] %s: %.3f lookups accepted per cycle over %0d cycles", cycle, what, rate, cycle - start_cycle);
    $display("FIGURE waiting_%0d_lookups_per_cycle %.3f", count, rate);
    if (backend.fetches - first_fetches != 16)
      fail($sformatf("%s: %0d fetches while the fills were held, expected 16", what, backend.fetches - first_fetches));
    foreach (openers[i])
      if (ops[openers[i]].responded)
        fail($sformatf("%s: LOOKUP of a segment whose fill is held answered: %s", what, describe(openers[i])));
    foreach (waiting[i])
      if (ops[waiting[i]].responded)
        fail($sformatf("%s: miss answered while every entry waits for its fill: %s", what, describe(waiting[i])));

    // release the fills and check every miss
    backend.hold_fill = 0;
    wait_idle();
    foreach (openers[i])
      expect_value(openers[i], backend.value(ops[openers[i]].lba), $sformatf("%s: LOOKUP that opened an entry", what));
    foreach (waiting[i])
      expect_value(waiting[i], backend.value(ops[waiting[i]].lba), $sformatf("%s: LOOKUP that waited for an entry", what));
  endtask

  // requests to one LBA wait for an entry among misses to other segments, and a last LOOKUP follows the fills
  task automatic waiting_miss_order(int port, int pass);
    bit [29:0] absent[$];
    bit [29:0] target;
    bit [29:0] others[4];
    bit [31:0] x;
    bit [31:0] old;
    bit [31:0] v1;
    bit [31:0] v2;
    bit [31:0] expected[$];
    int        openers[$];
    int        chain[$];
    int        misses[$];
    int        first_fetches;
    int        fills;
    string     what;

    what = $sformatf("waiting requests to one LBA on the %s port", port_name(port));
    for (int i = 0; i < 16; i++)
      absent.push_back(seg_in(i % 4, 16 + 12 * (i / 4) + 2 * pass, 581 + 2 * pass));
    target = seg_in(2 * pass + 1, 20 + pass, 580 + 2 * pass);
    x = lba_at(target, 1 + pass);
    old = current(x);
    v1 = fresh_ppa();
    v2 = fresh_ppa();

    // give the first other segment the target's set bits 5:0
    others[0] = seg_at_set(target[7:0] | 8'hC0, 590 + pass);
    for (int j = 1; j < 4; j++)
      others[j] = seg_in((pass + j) % 4, 44 + j, 592 + pass);

    // open all 16 entries from the other port with the fills held
    backend.hold_fill = 1;
    foreach (absent[i])
      openers.push_back(lookup(1 - port, lba_at(absent[i], i)));
    wait_fetches(16, 400, what);
    wait_cycles(20);
    first_fetches = backend.fetches;

    // send the requests to x in arrival order, with misses to other segments between them
    expected.push_back(old);
    chain.push_back(lookup(port, x));
    misses.push_back(lookup(port, lba_at(others[0], 0)));
    expected.push_back(old);
    chain.push_back(write_entry(port, x, old, v1));
    misses.push_back(lookup(port, lba_at(others[1], 2)));
    expected.push_back(v1);
    chain.push_back(lookup(port, x));
    misses.push_back(lookup(port, lba_at(others[0], 0)));
    expected.push_back(v1);
    chain.push_back(write_entry(port, x, v1, v2));
    misses.push_back(lookup(port, lba_at(others[2], 1)));
    expected.push_back(v2);
    chain.push_back(lookup(port, x));
    misses.push_back(lookup(port, lba_at(others[1], 3)));
    misses.push_back(lookup(port, lba_at(others[3], 0)));
    wait_cycles(200);
    if (backend.fetches != first_fetches)
      fail($sformatf("%s: %0d fetches with every entry waiting for its fill, expected none", what,
                     backend.fetches - first_fetches));
    foreach (chain[i])
      if (ops[chain[i]].responded)
        fail($sformatf("%s: answered while every entry waits for its fill: %s", what, describe(chain[i])));

    // release the fills, then send one more LOOKUP of x once the first fill is taken
    fills = backend.fills;
    backend.hold_fill = 0;
    for (int w = 0; w < 200 && backend.fills == fills; w++)
      @(posedge clk);
    if (backend.fills == fills)
      fail($sformatf("%s: no fill taken within 200 cycles of the release", what));
    expected.push_back(v2);
    chain.push_back(lookup(port, x));
    wait_idle();

    // check each value and the order of the answers to x
    foreach (chain[i]) begin
      expect_status(chain[i], ST_OK, $sformatf("%s: request %0d to 0x%08x", what, i, x));
      expect_value(chain[i], expected[i], $sformatf("%s: request %0d to 0x%08x", what, i, x));
      if (i > 0 && ops[chain[i]].response_cycle <= ops[chain[i - 1]].response_cycle)
        fail($sformatf("%s: request %0d answered at %0d, not after request %0d at %0d: %s", what, i,
                       ops[chain[i]].response_cycle, i - 1, ops[chain[i - 1]].response_cycle, describe(chain[i])));
    end
    foreach (misses[i])
      expect_value(misses[i], backend.value(ops[misses[i]].lba), $sformatf("%s: LOOKUP of another segment", what));
    foreach (openers[i])
      expect_value(openers[i], backend.value(ops[openers[i]].lba), $sformatf("%s: LOOKUP that opened an entry", what));
    if (fetches_of(target) != 1)
      fail($sformatf("%s: segment 0x%08x fetched %0d times, expected once", what, target, fetches_of(target)));
    $display("[cycle %0d] %s: %0d requests to 0x%08x checked, the last sent after the first fill", cycle, what,
             chain.size(), x);
  endtask

  // hits, throughput and order while misses wait for a miss-table entry
  task automatic test_waiting_misses();
    bit [29:0] homes[$];
    int        count[2];
    real       rate[2];

    watchdog_cycles = cycle + 25000;

    // 32 resident segments, eight per bank in sets 0 to 63
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 4; b++)
        homes.push_back(seg_in(b, n, 520));
    $display("[cycle %0d] waiting misses: warming %0d segments", cycle, homes.size());
    warm(homes);

    for (int v = 0; v < 2; v++) begin
      $display("[cycle %0d] waiting misses: 16 entries and a waiting miss from the %s port, 16 hits on the other", cycle,
               port_name(v == 0 ? HOST : REL));
      waiting_miss_hits(v == 0 ? HOST : REL, homes, v);
    end

    count = '{4, 40};
    foreach (count[r]) begin
      $display("[cycle %0d] waiting misses: 16 entries and %0d misses waiting, both ports loaded with hits", cycle,
               count[r]);
      waiting_miss_rate(homes, count[r], r, rate[r]);
    end
    foreach (count[r])
      if (rate[r] < 1.6)
        fail($sformatf("waiting misses: %.3f lookups per cycle with %0d misses waiting for an entry, below 1.6", rate[r],
                       count[r]));

    for (int v = 0; v < 2; v++) begin
      $display("[cycle %0d] waiting misses: requests to one LBA waiting on the %s port", cycle,
               port_name(v == 0 ? HOST : REL));
      waiting_miss_order(v == 0 ? HOST : REL, v);
    end
    check_phase(0);
  endtask

  // hits behind a request held by a gathering entry, while every other entry waits for its fill
  // A hit is timed from the cycle in which the test sent it, not from its acceptance, so that a request port held
  // not ready counts against it.
  localparam int GATHER_BOUND = 300;

  // The bench may not read the design's parameters, so it takes the entry count of the delivered build.
  localparam int TABLE_ENTRIES = 16;

  task automatic gathering_hold_once(int opener, int count, int pass);
    bit [29:0] homes[$];
    bit [29:0] absent[$];
    bit [29:0] waiting[$];
    bit [29:0] target;
    int        entries;
    int        openers[$];
    int        misses[$];
    int        hits[$];
    longint    sent[$];
    int        first;
    int        second;
    int        first_fetches;
    int        early;
    int        worst_sent;
    int        worst_accepted;
    longint    start;
    longint    fetched;
    longint    filled;
    string     what;

    entries = TABLE_ENTRIES;
    what = $sformatf("gathering entry, %0d waiting on the %s port", count, port_name(opener));

    // reset, then let the tag-clear walk end
    pulse_reset(3);
    wait_ready_after_reset();
    while (since_reset < 300)
      @(posedge clk);

    // make 32 segments resident, eight per bank in sets 0 to 63
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 4; b++)
        homes.push_back(seg_in(b, n, 610 + pass));
    $display("[cycle %0d] %s: warming %0d segments", cycle, what, homes.size());
    warm(homes);

    // place the entries, T and the waiting misses in consecutive sets from 64
    for (int i = 0; i < entries; i++)
      absent.push_back(seg_at_set(8'(64 + i), 620 + pass));
    target = seg_at_set(8'(64 + entries), 620 + pass);
    for (int i = 0; i < count; i++)
      waiting.push_back(seg_at_set(8'(65 + entries + i), 620 + pass));

    // hold every fill of the pass until it is named
    foreach (absent[i])
      backend.hold_fill_of[absent[i]] = 1;
    backend.hold_fill_of[target] = 1;
    foreach (waiting[i])
      backend.hold_fill_of[waiting[i]] = 1;

    // open every entry at cycle 0
    start = cycle;
    first_fetches = backend.fetches;
    foreach (absent[i])
      openers.push_back(lookup(opener, lba_at(absent[i], i)));
    wait_fetches(entries, 200, what);
    while (cycle - start < 200)
      @(posedge clk);
    foreach (absent[i])
      if (fetches_of(absent[i]) != 1)
        fail($sformatf("%s: segment 0x%08x fetched %0d times by the LOOKUP that opens its entry", what, absent[i],
                       fetches_of(absent[i])));

    // send T and the misses behind it at cycle 200, none of which finds a free entry
    first = lookup(opener, lba_at(target, 0));
    foreach (waiting[i])
      misses.push_back(lookup(opener, lba_at(waiting[i], i)));
    while (cycle - start < 500)
      @(posedge clk);
    if (!ops[first].accepted)
      fail($sformatf("%s: LOOKUP of T not accepted within 300 cycles: %s", what, describe(first)));
    foreach (misses[i])
      if (!ops[misses[i]].accepted)
        fail($sformatf("%s: waiting miss not accepted within 300 cycles: %s", what, describe(misses[i])));
    if (backend.fetches - first_fetches != entries)
      fail($sformatf("%s: %0d fetches with every entry open, expected %0d", what, backend.fetches - first_fetches,
                     entries));

    // return the first entry's fill alone at cycle 500, so that T opens the freed entry
    backend.hold_fill_of.delete(absent[0]);
    for (int w = 0; w < 300 && fetches_of(target) == 0; w++)
      @(posedge clk);
    if (fetches_of(target) == 0) begin
      fail($sformatf("%s: no fetch of T (segment 0x%08x) within 300 cycles of the first fill", what, target));
      fetched = cycle;
    end else begin
      fetched = backend.fetch_cycle[target];
      $display("[cycle %0d] %s: T fetched at cycle %0d of the pass", cycle, what, fetched - start);
    end

    // send {T,1} on the other port about 20 cycles later, then 15 hits one a cycle
    while (cycle - fetched < 20)
      @(posedge clk);
    second = lookup(1 - opener, lba_at(target, 1));
    @(posedge clk);
    for (int i = 0; i < 15; i++) begin
      sent.push_back(cycle);
      hits.push_back(lookup(1 - opener, lba_at(homes[(5 * i + 1) % homes.size()], i)));
      @(posedge clk);
    end

    // hold T's fill for 1000 cycles after the last hit was sent
    while (cycle - sent[sent.size() - 1] < 1000)
      @(posedge clk);
    if (!ops[openers[0]].responded)
      fail($sformatf("%s: LOOKUP whose fill was returned not answered: %s", what, describe(openers[0])));
    if (backend.fetches - first_fetches != entries + 1)
      fail($sformatf("%s: %0d fetches with T's entry open, expected %0d", what, backend.fetches - first_fetches,
                     entries + 1));
    for (int i = 1; i < openers.size(); i++)
      if (ops[openers[i]].responded)
        fail($sformatf("%s: LOOKUP of a segment whose fill is held answered: %s", what, describe(openers[i])));
    foreach (misses[i])
      if (fetches_of(waiting[i]) != 0 || ops[misses[i]].responded)
        fail($sformatf("%s: miss fetched or answered while every entry waits for its fill: %s", what,
                       describe(misses[i])));
    if (ops[first].responded || ops[second].responded)
      fail($sformatf("%s: request to T answered while its fill is held: %s", what,
                     describe(ops[first].responded ? first : second)));

    // return T's fill, then every other
    backend.hold_fill_of.delete(target);
    for (int w = 0; w < 300 && backend.outstanding.exists(target); w++)
      @(posedge clk);
    if (backend.outstanding.exists(target))
      fail($sformatf("%s: T's fill not taken within 300 cycles of its return", what));
    filled = backend.fill_taken_cycle;
    backend.hold_fill_of.delete();
    wait_idle();

    // check each hit against its send cycle
    worst_sent = 0;
    worst_accepted = 0;
    early = 0;
    foreach (hits[i]) begin
      int id;
      id = hits[i];
      if (ops[id].response_cycle < filled)
        early++;
      if (ops[id].response_cycle - sent[i] > worst_sent)
        worst_sent = int'(ops[id].response_cycle - sent[i]);
      if (ops[id].response_cycle - ops[id].accept_cycle > worst_accepted)
        worst_accepted = int'(ops[id].response_cycle - ops[id].accept_cycle);
      if (ops[id].response_cycle - sent[i] > GATHER_BOUND)
        fail($sformatf("%s: hit answered %0d cycles after it was sent (accepted after %0d), over %0d: %s", what,
                       ops[id].response_cycle - sent[i], ops[id].accept_cycle - sent[i], GATHER_BOUND, describe(id)));
    end
    $display("[cycle %0d] %s: worst hit latency %0d cycles from sent, %0d from accepted", cycle, what, worst_sent,
             worst_accepted);
    $display("[cycle %0d] %s: T's fill taken at cycle %0d of the pass, %0d of 15 hits answered before it", cycle, what,
             filled - start, early);
    $display("FIGURE gathering_%s_%0d_worst_hit_from_sent %0d", port_name(1 - opener), count, worst_sent);
    $display("FIGURE gathering_%s_%0d_worst_hit_from_accepted %0d", port_name(1 - opener), count, worst_accepted);
    $display("FIGURE gathering_%s_%0d_fill_cycle %0d", port_name(1 - opener), count, filled - start);

    // check the order of {T,1} and every value
    if (ops[second].response_cycle <= filled)
      fail($sformatf("%s: LOOKUP of {T,1} answered at cycle %0d, not after T's fill at %0d: %s", what,
                     ops[second].response_cycle, filled, describe(second)));
    foreach (hits[i])
      expect_value(hits[i], backend.value(ops[hits[i]].lba), $sformatf("%s: hit", what));
    expect_value(first, backend.value(ops[first].lba), $sformatf("%s: LOOKUP of T", what));
    expect_value(second, backend.value(ops[second].lba), $sformatf("%s: LOOKUP of {T,1}", what));
    foreach (openers[i])
      expect_value(openers[i], backend.value(ops[openers[i]].lba), $sformatf("%s: LOOKUP that opened an entry", what));
    foreach (misses[i])
      expect_value(misses[i], backend.value(ops[misses[i]].lba), $sformatf("%s: LOOKUP that waited for an entry", what));
    if (fetches_of(target) != 1)
      fail($sformatf("%s: T (segment 0x%08x) fetched %0d times, expected once", what, target, fetches_of(target)));
    foreach (waiting[i])
      if (fetches_of(waiting[i]) != 1)
        fail($sformatf("%s: waiting segment 0x%08x fetched %0d times, expected once", what, waiting[i],
                       fetches_of(waiting[i])));
  endtask

  // a request held by a gathering entry must not hold the hits behind it until the entry's fill
  task automatic test_gathering_hold();
    int count[2];

    watchdog_cycles = cycle + 40000;
    quiet_knobs();
    count = '{3, 39};
    for (int v = 0; v < 2; v++)
      foreach (count[r]) begin
        $display("[cycle %0d] gathering hold: entries opened from the %s port, T and %0d misses waiting", cycle,
                 port_name(v == 0 ? REL : HOST), count[r]);
        gathering_hold_once(v == 0 ? REL : HOST, count[r], 2 * v + r);
      end
    check_phase(0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    req_valid = '{0, 0};
    rsp_ready = '{1, 1};
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    $display("test %s, seed %0d, clock %.3f ns", test_name, seed, period_ns);
    wait_ready_after_reset();
    case (test_name)
      "workload":     test_workload();
      "order":        test_order();
      "storm":        test_storm();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "reset_traffic": test_reset_traffic();
      "powerup":      test_powerup();
      "flush":        test_flush();
      "config":       test_config();
      "race":         test_race();
      "random":       test_random();
      "table_full":   test_table_full();
      "park_stream":  test_park_stream();
      "waiting_misses": test_waiting_misses();
      "gathering_hold": test_gathering_hold();
      "open_entries": begin
        test_table_full();
        test_park_stream();
        test_waiting_misses();
        test_gathering_hold();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
