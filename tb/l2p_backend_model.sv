// Flash back-end model
`timescale 1ns/1ps

module l2p_backend_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [29:0]  fetch_seg,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [29:0]  fill_seg,
  output logic [127:0] fill_data,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [29:0]  wb_seg,
  input  logic [127:0] wb_data
);

  // knobs, set by the bench
  int fetch_ready_pct = 100;
  int wb_ready_pct = 100;
  int fill_valid_pct = 100;
  int latency_min = 6;
  int latency_max = 6;
  int stall_pct = 0;
  int stall_max = 0;
  bit hold_fetch = 0;
  bit hold_fill = 0;
  bit hold_fill_of [bit [29:0]];
  bit hold_wb = 0;

  // the full map and what is in flight
  bit [31:0] store [bit [31:0]];

  typedef struct {
    bit [29:0]  seg;
    longint     due;
    bit [127:0] data;
    bit         spurious;
  } fill_t;

  fill_t      pending[$];
  fill_t      current;
  bit         fill_busy;
  bit         outstanding [bit [29:0]];
  bit [29:0]  resident [bit [9:0]];
  int         fetch_count [bit [29:0]];
  longint     fetch_cycle [bit [29:0]];
  longint     fill_shown [bit [29:0]];
  longint     last_writeback [bit [29:0]];
  longint     history_cycle [bit [31:0]][$];
  bit [31:0]  history_value [bit [31:0]][$];
  longint     cycle;
  int         fetches;
  int         fills;
  int         stray_fills;
  longint     fill_taken_cycle;
  int         writebacks;
  int         errors;
  int         fetch_stall;
  int         wb_stall;

  function automatic bit [31:0] initial_ppa(bit [31:0] lba);
    bit [31:0] h;
    h = lba * 32'h9E3779B1;
    h = h ^ (h >> 15) ^ 32'h1234_5678;
    return {1'b0, h[30:0]};
  endfunction

  function automatic bit [31:0] value(bit [31:0] lba);
    if (store.exists(lba))
      return store[lba];
    return initial_ppa(lba);
  endfunction

  // value after the write-backs taken up to and including edge c
  function automatic bit [31:0] value_at(bit [31:0] lba, longint c);
    if (history_cycle.exists(lba))
      for (int i = history_cycle[lba].size() - 1; i >= 0; i--)
        if (history_cycle[lba][i] <= c)
          return history_value[lba][i];
    return initial_ppa(lba);
  endfunction

  // edge of the first write-back of lba carrying value, or -1
  function automatic longint writeback_cycle(bit [31:0] lba, bit [31:0] v);
    if (history_cycle.exists(lba))
      foreach (history_cycle[lba][i])
        if (history_value[lba][i] == v)
          return history_cycle[lba][i];
    return -1;
  endfunction

  function automatic bit [9:0] set_key(bit [29:0] seg);
    return {l2p_engine_tb.bank_of(seg), seg[7:0]};
  endfunction

  function automatic bit [127:0] segment_data(bit [29:0] seg);
    bit [127:0] data;
    for (int k = 0; k < 4; k++)
      data[32*k +: 32] = value({seg, k[1:0]});
    return data;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR [cycle %0d] back-end: %s", cycle, text);
  endfunction

  // queue a fill that answers no fetch
  function automatic void inject_fill(bit [29:0] seg, bit [127:0] data);
    fill_t f;
    f.seg = seg;
    f.due = cycle;
    f.data = data;
    f.spurious = 1;
    pending.push_front(f);
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  // sample transfers
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      pending.delete();
      outstanding.delete();
      resident.delete();
      fill_busy = 0;
      stray_fills = 0;
    end else begin

      // a fetch may not be shown while a write-back of its segment waits at be_wb
      if (fetch_valid && wb_valid && fetch_seg == wb_seg)
        fail($sformatf("fetch of segment 0x%08x shown while its write-back waits at be_wb", fetch_seg));

      // fetches are checked before fills and write-backs of the same edge
      if (fetch_valid && fetch_ready) begin
        fill_t f;
        fetches++;
        if (outstanding.exists(fetch_seg))
          fail($sformatf("second fetch of segment 0x%08x while one is outstanding", fetch_seg));
        if (resident.exists(set_key(fetch_seg)) && resident[set_key(fetch_seg)] == fetch_seg)
          fail($sformatf("fetch of segment 0x%08x while it is resident (no fill into its set since its own)", fetch_seg));
        fetch_cycle[fetch_seg] = cycle;
        if (l2p_engine_tb.newer_copy_held(fetch_seg))
          fail($sformatf("fetch of segment 0x%08x while the engine holds a newer copy that was not written back", fetch_seg));
        outstanding[fetch_seg] = 1;
        if (fetch_count.exists(fetch_seg))
          fetch_count[fetch_seg]++;
        else
          fetch_count[fetch_seg] = 1;
        f.seg = fetch_seg;
        f.due = cycle + $urandom_range(latency_max, latency_min);
        f.data = segment_data(fetch_seg);
        f.spurious = 0;
        pending.push_back(f);
      end

      // only fills evict, so the last segment filled into a set stays resident until the next fill there
      if (fill_valid && fill_ready) begin
        fills++;
        fill_taken_cycle = cycle;
        if (current.spurious)
          stray_fills++;
        else begin
          outstanding.delete(current.seg);
          resident[set_key(current.seg)] = current.seg;
        end
        fill_busy = 0;
      end

      if (wb_valid && wb_ready) begin
        writebacks++;
        if (outstanding.exists(wb_seg))
          fail($sformatf("write-back of segment 0x%08x arrived after its fetch", wb_seg));
        for (int k = 0; k < 4; k++) begin
          store[{wb_seg, k[1:0]}] = wb_data[32*k +: 32];
          history_cycle[{wb_seg, k[1:0]}].push_back(cycle);
          history_value[{wb_seg, k[1:0]}].push_back(wb_data[32*k +: 32]);
        end
        last_writeback[wb_seg] = cycle;
      end
    end
  end

  // drive readies and fills
  always @(negedge clk) begin
    if (!rst_n) begin
      fetch_ready = 0;
      wb_ready = 0;
      fill_valid = 0;
      fetch_stall = 0;
      wb_stall = 0;
    end else begin

      // fetch and write-back readies with stretches held low
      if (fetch_stall > 0)
        fetch_stall--;
      else if (chance(stall_pct))
        fetch_stall = $urandom_range(stall_max, 1);
      fetch_ready = !hold_fetch && fetch_stall == 0 && chance(fetch_ready_pct);
      if (wb_stall > 0)
        wb_stall--;
      else if (chance(stall_pct))
        wb_stall = $urandom_range(stall_max, 1);
      wb_ready = !hold_wb && wb_stall == 0 && chance(wb_ready_pct);

      // pick any fill that is due, so fills can overtake
      if (!fill_busy && !hold_fill && chance(fill_valid_pct)) begin
        foreach (pending[i]) begin
          if (pending[i].due <= cycle && !hold_fill_of.exists(pending[i].seg)) begin
            current = pending[i];
            pending.delete(i);
            fill_busy = 1;
            fill_shown[current.seg] = cycle;
            break;
          end
        end
      end
      fill_valid = fill_busy;
      fill_seg = current.seg;
      fill_data = current.data;
    end
  end

endmodule
