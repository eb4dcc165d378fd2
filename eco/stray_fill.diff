diff --git a/model/README.rst b/model/README.rst
index 36c837e..9bd2131 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -16,7 +16,9 @@ banks of 256 two-way sets with their replacement bits, the counters and a
 ``BackEnd``, the full map, whose entries read as ``content(lba)`` until they
 are written back (0 unless you pass your own function). A miss fetches, fills,
 writes back a dirty victim and replays at once, and the back-end transfers are
-appended to ``Engine.traffic``.
+appended to ``Engine.traffic``. ``Engine.stray_fill(seg, data)`` stands for a
+fill that matches no fetch. It is dropped and sets STRAY_FILL, which the next
+read of OCCUPANCY returns and clears.
 
 .. code-block:: python
 
@@ -113,7 +115,23 @@ against the engine at these points:
    * - CONFIG response
      - ID and GEOMETRY exactly. A counter lies in the range that the events
        between its last write and the read allow. OCCUPANCY is bounded by the
-       bank requests in flight
+       bank requests in flight, and its STRAY_FILL bit must fit the dropped
+       fills (see below)
+
+A fill that matches no fetch seen on ``be_fetch`` sets STRAY_FILL two edges
+after the edge that took it. The edge at which a CONFIG of OCCUPANCY executes
+is not seen at the ports, so the checker takes it to lie from the second edge
+after the one that accepted the CONFIG to the edge before the one that took its
+response, later than the CONFIG of OCCUPANCY before it. It keeps every edge at
+which the last clearing read can have executed, and a response must fit one of
+them. On an idle engine the response is taken four edges after the CONFIG, so
+the window is two edges wide. A read taken one edge before a stray fill or at
+the same edge may then show the bit either way, but the next read must agree
+with the edge that the first answer implies. A read taken one edge after the
+fill or later must show it. The bench checks the exact edge of the
+specification on its own. Without cycles, a fill between the acceptance of a
+read and its response may be seen either way, and one before the acceptance
+must be seen.
 
 The checker does not predict hits or misses under concurrent traffic, so the
 HITS counter is only bounded from above. It raises ``CheckerLimit`` when one
@@ -162,9 +180,9 @@ entries, and fails if a trace is missing. Under plain ``python3 -m pytest -q
 tests`` those tests are skipped, with the reason printed, when
 ``build/verify/traces`` does not exist.
 
-Each check on the levels, on the edges of reset, on fetches after reset and
-on segments left dirty by a FLUSH fails on its own corrupted excerpt of a
-bench trace, ``tests/cases/trace_*.log``, whose first lines say what was
+Each check on the levels, on the edges of reset, on fetches after reset, on
+segments left dirty by a FLUSH and on STRAY_FILL fails on its own corrupted
+excerpt of a bench trace, ``tests/cases/trace_*.log``, whose first lines say what was
 changed. ``make bench-check-bad`` builds the bench on a scratch copy of the
 RTL with ``tests/cases/reset_ready_late.diff`` applied, which keeps the top in
 reset one edge longer, and passes only when runs ``reset`` and
diff --git a/model/l2p_model.py b/model/l2p_model.py
index 0966c0b..07a438c 100644
--- a/model/l2p_model.py
+++ b/model/l2p_model.py
@@ -29,7 +29,8 @@ REG_HITS = 0x02
 REG_MISSES = 0x03
 REG_WRITEBACKS = 0x04
 REG_OCCUPANCY = 0x05
-ID_VALUE = 0x4C325031
+ID_VALUE = 0x4C325032
+STRAY_FILL = 1 << 31
 READ_ONLY = (REG_ID, REG_GEOMETRY, REG_OCCUPANCY)
 COUNTERS = (REG_HITS, REG_MISSES, REG_WRITEBACKS)
 
@@ -185,7 +186,8 @@ class Engine:
     A miss fetches, fills (evicting and writing back a dirty victim) and
     replays at once, so the result is the one outcome of that serial order.
     The back-end traffic is appended to traffic as ("fetch", seg),
-    ("fill", seg, entries) and ("writeback", seg, entries).
+    ("fill", seg, entries) and ("writeback", seg, entries). A fill that the
+    back-end sends with no fetch goes through stray_fill.
     """
 
     def __init__(self, miss_entries=MISS_ENTRIES, content=None, backend=None):
@@ -200,6 +202,7 @@ class Engine:
         self.ways = [[[Way() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
         self.evict = [[0] * SETS for _ in range(BANKS)]
         self.counters = dict.fromkeys(COUNTERS, 0)
+        self.stray = False
 
     # Cache lookup
 
@@ -256,6 +259,11 @@ class Engine:
         self._touch(segment, number)
         return number
 
+    def stray_fill(self, segment, data):
+        # Drop a fill that answers no fetch and flag it in OCCUPANCY
+        self.traffic.append(("fill", segment, unpack_segment(data)))
+        self.stray = True
+
     # Requests
 
     def submit(self, request):
@@ -309,7 +317,7 @@ class Engine:
         if number == REG_GEOMETRY:
             return geometry(self.miss_entries)
         if number == REG_OCCUPANCY:
-            return 0
+            return STRAY_FILL if self.stray else 0
         return self.counters[number]
 
     def _config(self, field, value):
@@ -318,6 +326,8 @@ class Engine:
             return 0, BAD_REGISTER
         before = self.register(number)
         if not field >> 31:
+            if number == REG_OCCUPANCY:
+                self.stray = False
             return before, OK
         if number in READ_ONLY:
             return before, BAD_REGISTER
@@ -339,7 +349,7 @@ class CheckerLimit(RuntimeError):
 
 class _Operation:
     __slots__ = ("serial", "port", "tag", "opcode", "lba", "new", "old", "kind", "index", "gate",
-                 "answered", "peak", "busy")
+                 "answered", "peak", "busy", "window", "stray_answer")
 
     def __init__(self, serial, request, kind, gate):
         self.serial = serial
@@ -355,6 +365,8 @@ class _Operation:
         self.answered = False
         self.peak = 0
         self.busy = 0
+        self.window = None
+        self.stray_answer = None
 
     def describe(self):
         name = OPCODE_NAMES.get(self.opcode, f"opcode {self.opcode}")
@@ -499,6 +511,13 @@ class Checker:
         self.events = {"bank": [], "fetch": [], "writeback": []}
         self.bases = {number: (0, self.serial, self.serial, True, 0) for number in COUNTERS}
 
+        # STRAY_FILL since reset: edges at which dropped fills set it, edges at which the last read that
+        # cleared it can have executed, and the OCCUPANCY CONFIGs still to judge, in acceptance order
+        self.stray_edges = []
+        self.clear_edges = [self.cycle if self.cycle is not None else 2 * self.serial]
+        self.stray_reads = []
+        self.response_edge = None
+
     def _report(self, problems):
         where = "" if self.cycle is None else f"cycle {self.cycle}: "
         problems = [where + text for text in problems]
@@ -578,6 +597,11 @@ class Checker:
             operation.peak = self.bank_busy
             operation.busy = self.bank_busy
             self.configs.append(operation)
+
+            # The earliest edge at which the CONFIG can execute is the second after the one that took it
+            if lba & 0x7FFFFFFF == REG_OCCUPANCY:
+                operation.window = cycle + 2 if cycle is not None else 2 * self.serial + 1
+                self.stray_reads.append(operation)
         return []
 
     # Response ports
@@ -594,10 +618,13 @@ class Checker:
             return self._report(problems)
 
         # Take the oldest request with this tag that the response fits
+        # A response comes from a register, so its CONFIG executed at the edge before at the latest
+        self.response_edge = cycle - 1 if cycle is not None else 2 * self.serial - 1
         verdicts = [(operation, self._judge(operation, ppa, status)) for operation in candidates]
         fitting = [verdict for operation, verdict in verdicts if not verdict[0]]
         found, commit = (fitting or [verdicts[0][1]])[0]
         commit()
+        found += self._judge_stray()
         return self._report(problems + found)
 
     def allowed(self, port, tag, ppa, status):
@@ -766,7 +793,7 @@ class Checker:
                 problems.append(f"{name} answered {status_name(status)}")
             entries = ppa & 0xFF
             slots = ppa >> 16 & 0x1FF
-            if ppa & 0xFE00FF00:
+            if ppa & 0x7E00FF00:
                 problems.append(f"{name} answered {ppa:#010x} with unused bits set")
             if entries > min(self.miss_entries, operation.peak):
                 problems.append(f"{name} shows {entries} miss entries with at most {operation.peak} "
@@ -787,9 +814,69 @@ class Checker:
             self.configs.remove(operation)
             if commit_base is not None:
                 self.bases[number] = commit_base
+            if operation.window is not None:
+                operation.stray_answer = (ppa >> 31, status == OK and not write, self.response_edge)
 
         return problems, commit
 
+    def _judge_stray(self):
+        # Judge answered OCCUPANCY CONFIGs in acceptance order, which is the order in which they execute
+        problems = []
+        while self.stray_reads and self.stray_reads[0].stray_answer is not None:
+            problems += self._stray_step(self.stray_reads.pop(0))
+        return problems
+
+    def _stray_step(self, operation):
+        """Judge the STRAY_FILL bit of one OCCUPANCY CONFIG.
+
+        The execution edge e is not seen at the ports. It lies from the second
+        edge after the one that took the CONFIG to the edge before the one
+        that took its response, and after the execution of the read that last
+        cleared the bit. The answer shows the bit before e, which is set when
+        a dropped fill set it at or after that read's edge and before e.
+        """
+        low = operation.window
+        bit, clearing, high = operation.stray_answer
+        name = f"CONFIG tag {operation.tag:#04x} register {REG_OCCUPANCY:#04x}"
+        if high < low:
+            return [f"{name} answered before it can execute: edges {low} to {high}"]
+        edges = self.clear_edges
+        sets = self.stray_edges
+
+        def fits(previous, edge):
+            # Whether a read executed at edge after a clear at previous sees bit
+            index = bisect.bisect_left(sets, previous)
+            seen = index < len(sets) and sets[index] < edge
+            return seen == bool(bit)
+
+        problems = []
+        if clearing:
+            # Keep the execution edges that some earlier clearing edge explains
+            kept = []
+            for edge in range(max(low, edges[0] + 1), high + 1):
+                newest = bisect.bisect_left(sets, edge) - 1
+                if bit:
+                    explained = newest >= 0 and edges[0] <= sets[newest]
+                else:
+                    after = bisect.bisect_right(edges, sets[newest]) if newest >= 0 else 0
+                    explained = after < len(edges) and edges[after] < edge
+                if explained:
+                    kept.append(edge)
+        else:
+            # A write attempt leaves the bit alone, so only the earlier clearing edge narrows
+            kept = [edge for edge in edges if max(low, edge + 1) <= high
+                    and fits(edge, high if bit else max(low, edge + 1))]
+        if not kept:
+            state = "set" if bit else "clear"
+            shown = ", ".join(str(edge) for edge in sets if edge >= edges[0] and edge < high) or "none"
+            problems.append(f"{name} answered STRAY_FILL {state}, which no execution at edges {low} to {high} "
+                            f"explains (dropped fills set it at edges {shown}, last clear at edges {edges[0]} "
+                            f"to {edges[-1]})")
+            kept = list(range(low, high + 1)) if clearing else edges
+        self.clear_edges = kept
+        self.stray_edges = [edge for edge in sets if edge >= kept[0]]
+        return problems
+
     # Back-end ports
 
     def fetch(self, segment, cycle=None):
@@ -853,8 +940,12 @@ class Checker:
                         self._arm(other)
             members.add(segment)
             self.installed[segment] = False
-        elif segment in self.stale_fetches:
-            problems.append(f"back-end rule 3: fill of segment {segment:#010x} answers a fetch from before reset")
+        else:
+            if segment in self.stale_fetches:
+                problems.append(f"back-end rule 3: fill of segment {segment:#010x} answers a fetch from before reset")
+
+            # A dropped fill sets STRAY_FILL at the edge at which be_fill_ready rises again
+            self.stray_edges.append(cycle + 2 if cycle is not None else 2 * self.serial)
         return self._report(problems)
 
     def _arm(self, segment):
diff --git a/rtl/top/l2p_config.v b/rtl/top/l2p_config.v
index 8ac595e..936195f 100644
--- a/rtl/top/l2p_config.v
+++ b/rtl/top/l2p_config.v
@@ -19,7 +19,8 @@ module l2p_config #(
     input  wire        writeback,
 
     input  wire [7:0]  entries_used,
-    input  wire [8:0]  parked_used
+    input  wire [8:0]  parked_used,
+    input  wire        stray
 );
 
 localparam REG_ID = 8'h00;
@@ -32,13 +33,15 @@ localparam REG_OCCUPANCY = 8'h05;
 localparam STATUS_OK = 8'h00;
 localparam STATUS_BAD_REGISTER = 8'h81;
 
-localparam [31:0] ID_VALUE = 32'h4C325031;
+// The low byte counts the metal revision (0x31 for releases 1.0 and 1.1)
+localparam [31:0] ID_VALUE = 32'h4C325032;
 localparam [7:0]  ENTRIES = MISS_ENTRIES;
 
 reg  [31:0] hit_count;
 reg  [31:0] miss_count;
 reg  [31:0] writeback_count;
 reg  [31:0] selected;
+reg         stray_fill;
 wire [7:0]  index;
 wire        write;
 wire        exists;
@@ -59,7 +62,7 @@ always @(*) begin
         REG_HITS: selected = hit_count;
         REG_MISSES: selected = miss_count;
         REG_WRITEBACKS: selected = writeback_count;
-        REG_OCCUPANCY: selected = {7'd0, parked_used, 8'd0, entries_used};
+        REG_OCCUPANCY: selected = {stray_fill, 6'd0, parked_used, 8'd0, entries_used};
         default: selected = 32'd0;
     endcase
 end
@@ -115,6 +118,21 @@ always @(posedge clk) begin
     end
 end
 
+// STRAY_FILL: set by every dropped fill, cleared by a read of OCCUPANCY that
+// is answered OK. A fill dropped at the same edge as that read wins, so the
+// bit stays set for the next read.
+wire occupancy_read = execute & ~write & allowed & (index == REG_OCCUPANCY);
+
+always @(posedge clk) begin
+    if (!rst_n) begin
+        stray_fill <= 1'b0;
+    end else if (stray) begin
+        stray_fill <= 1'b1;
+    end else if (occupancy_read) begin
+        stray_fill <= 1'b0;
+    end
+end
+
 endmodule
 
 `default_nettype wire
diff --git a/rtl/top/l2p_engine.v b/rtl/top/l2p_engine.v
index 67a4122..2787521 100644
--- a/rtl/top/l2p_engine.v
+++ b/rtl/top/l2p_engine.v
@@ -103,6 +103,7 @@ wire         fetch_probe_blocked;
 wire [7:0]   entries_used;
 wire [8:0]   parked_used;
 wire         notice_taken;
+wire         stray_fill;
 
 wire [3:0]   bank_ready;
 wire [3:0]   cmd_valid;
@@ -269,7 +270,8 @@ l2p_miss_unit #(
     .be_fill_data        (be_fill_data),
     .entries_used        (entries_used),
     .parked_used         (parked_used),
-    .notice_taken        (notice_taken)
+    .notice_taken        (notice_taken),
+    .stray_fill          (stray_fill)
 );
 
 // Route commands to the banks
@@ -560,7 +562,8 @@ l2p_config #(
     .miss         (notice_taken),
     .writeback    (wb_taken),
     .entries_used (entries_used),
-    .parked_used  (parked_used)
+    .parked_used  (parked_used),
+    .stray        (stray_fill)
 );
 
 // Answer CONFIG, FLUSH and bad opcodes locally
diff --git a/rtl/top/l2p_fill_path.v b/rtl/top/l2p_fill_path.v
index e7223c1..5ec3287 100644
--- a/rtl/top/l2p_fill_path.v
+++ b/rtl/top/l2p_fill_path.v
@@ -31,7 +31,10 @@ module l2p_fill_path #(
     // progress of the matched entry
     output wire                   low_taken,
     output wire                   high_taken,
-    output reg  [INDEX_BITS-1:0]  fill_index
+    output reg  [INDEX_BITS-1:0]  fill_index,
+
+    // a fill dropped at this edge
+    output wire                   stray
 );
 
     reg          held;
@@ -67,6 +70,8 @@ module l2p_fill_path #(
     wire vacate    = drop | high_taken;
     wire held_next = accept | (held & ~vacate);
 
+    assign stray = drop;
+
     always @(posedge clk) begin
         if (!rst_n) begin
             held     <= 1'b0;
diff --git a/rtl/top/l2p_miss_unit.v b/rtl/top/l2p_miss_unit.v
index 45b58fb..8868911 100644
--- a/rtl/top/l2p_miss_unit.v
+++ b/rtl/top/l2p_miss_unit.v
@@ -72,7 +72,8 @@ module l2p_miss_unit #(
     // status
     output wire [7:0]              entries_used,
     output wire [8:0]              parked_used,
-    output wire                    notice_taken
+    output wire                    notice_taken,
+    output wire                    stray_fill
 );
 
     localparam INDEX_BITS = $clog2(MISS_ENTRIES);
@@ -303,7 +304,8 @@ module l2p_miss_unit #(
         .fill_ready    (fill_ready),
         .low_taken     (low_taken),
         .high_taken    (high_taken),
-        .fill_index    (fill_index)
+        .fill_index    (fill_index),
+        .stray         (stray_fill)
     );
 
     l2p_replay_engine #(
diff --git a/tb/l2p_backend_model.sv b/tb/l2p_backend_model.sv
index 14c25ab..4fa6c7d 100644
--- a/tb/l2p_backend_model.sv
+++ b/tb/l2p_backend_model.sv
@@ -54,6 +54,8 @@ module l2p_backend_model (
   longint     cycle;
   int         fetches;
   int         fills;
+  int         stray_fills;
+  longint     fill_taken_cycle;
   int         writebacks;
   int         errors;
   int         fetch_stall;
@@ -129,6 +131,7 @@ module l2p_backend_model (
       outstanding.delete();
       resident.delete();
       fill_busy = 0;
+      stray_fills = 0;
     end else begin
 
       // a fetch may not be shown while a write-back of its segment waits at be_wb
@@ -161,7 +164,10 @@ module l2p_backend_model (
       // only fills evict, so the last segment filled into a set stays resident until the next fill there
       if (fill_valid && fill_ready) begin
         fills++;
-        if (!current.spurious) begin
+        fill_taken_cycle = cycle;
+        if (current.spurious)
+          stray_fills++;
+        else begin
           outstanding.delete(current.seg);
           resident[set_key(current.seg)] = current.seg;
         end
diff --git a/tb/l2p_engine_tb.sv b/tb/l2p_engine_tb.sv
index ab067d0..7eed748 100644
--- a/tb/l2p_engine_tb.sv
+++ b/tb/l2p_engine_tb.sv
@@ -17,7 +17,7 @@ module l2p_engine_tb;
   localparam int HOST = 0;
   localparam int REL = 1;
 
-  localparam bit [31:0] REG_ID = 32'h4C32_5031;
+  localparam bit [31:0] REG_ID = 32'h4C32_5032;
   localparam bit [31:0] REG_GEOMETRY = {16'd256, 8'd4, 8'd16};
 
   // clock and reset
@@ -375,7 +375,7 @@ module l2p_engine_tb;
         fail($sformatf("write to ID answered PPA 0x%08x, expected 0x%08x", ppa, REG_ID));
       if (field[30:8] == 0 && number == 1 && ppa != REG_GEOMETRY)
         fail($sformatf("write to GEOMETRY answered PPA 0x%08x, expected 0x%08x", ppa, REG_GEOMETRY));
-      if (field[30:8] == 0 && number == 5 && (ppa[7:0] > REG_GEOMETRY[7:0] || ppa[31:25] != 0 || ppa[15:8] != 0))
+      if (field[30:8] == 0 && number == 5 && (ppa[7:0] > REG_GEOMETRY[7:0] || ppa[30:25] != 0 || ppa[15:8] != 0))
         fail($sformatf("write to OCCUPANCY answered PPA 0x%08x, not an occupancy", ppa));
     end else begin
       if (status != ST_OK)
@@ -384,9 +384,13 @@ module l2p_engine_tb;
         fail($sformatf("ID reads 0x%08x, expected 0x%08x", ppa, REG_ID));
       if (number == 1 && ppa != REG_GEOMETRY)
         fail($sformatf("GEOMETRY reads 0x%08x, expected 0x%08x", ppa, REG_GEOMETRY));
-      if (number == 5 && (ppa[7:0] > REG_GEOMETRY[7:0] || ppa[24:16] > 256 || ppa[15:8] != 0 || ppa[31:25] != 0))
+      if (number == 5 && (ppa[7:0] > REG_GEOMETRY[7:0] || ppa[24:16] > 256 || ppa[15:8] != 0 || ppa[30:25] != 0))
         fail($sformatf("OCCUPANCY reads 0x%08x, outside the table and store sizes", ppa));
     end
+
+    // only a fill that matches no fetch sets STRAY_FILL, and reset clears it
+    if (field[30:8] == 0 && number == 5 && ppa[31] && backend.stray_fills == 0)
+      fail($sformatf("OCCUPANCY reads 0x%08x, with STRAY_FILL set and no stray fill since reset", ppa));
   endfunction
 
   // a response beat
@@ -2627,6 +2631,154 @@ module l2p_engine_tb;
     verify_all();
   endtask
 
+  // read OCCUPANCY on an idle engine, where only STRAY_FILL can be set
+  task automatic expect_stray(bit value, string what);
+    int id;
+    id = config_read(5);
+    expect_status(id, ST_OK, what);
+    if (ops[id].rsp_ppa != {value, 31'd0})
+      fail($sformatf("%s: OCCUPANCY reads 0x%08x, expected 0x%08x", what, ops[id].rsp_ppa, {value, 31'd0}));
+  endtask
+
+  function automatic bit [127:0] stray_data(int k);
+    return {4{16'h5EED, k[15:0]}};
+  endfunction
+
+  task automatic wait_stray_fills(int count, string what);
+    int n;
+    n = 0;
+    while (backend.stray_fills < count) begin
+      @(posedge clk);
+      n++;
+      if (n > 200) begin
+        fail($sformatf("%s: stray fill not taken within 200 cycles", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  // send a fill that matches no fetch and wait until it is taken
+  task automatic send_stray(bit [29:0] seg, int k);
+    int count;
+    count = backend.stray_fills;
+    backend.inject_fill(seg, stray_data(k));
+    wait_stray_fills(count + 1, $sformatf("stray fill of segment 0x%08x", seg));
+  endtask
+
+  // a read of OCCUPANCY taken offset edges after a stray fill, before it when offset is negative
+  task automatic stray_at_offset(bit [29:0] seg, int offset, bit earlier);
+    int    id;
+    int    strays;
+    bit    first;
+    string what;
+    what = $sformatf("read taken %0d edges after a stray fill, STRAY_FILL %0d before", offset, earlier);
+    wait_idle();
+    wait_cycles(8);
+    strays = backend.stray_fills;
+    if (offset >= 0) begin
+      backend.inject_fill(seg, stray_data(100 + offset));
+      repeat (offset) @(posedge clk);
+      id = config_read(5);
+    end else begin
+      id = config_read(5);
+      repeat (-offset) @(posedge clk);
+      backend.inject_fill(seg, stray_data(100 + offset));
+    end
+    wait_op(id);
+    wait_stray_fills(strays + 1, what);
+    if (ops[id].accept_cycle - backend.fill_taken_cycle != offset)
+      fail($sformatf("%s: taken %0d edges after it instead", what, ops[id].accept_cycle - backend.fill_taken_cycle));
+
+    // check that a later read shows the fill and clears it, and an earlier one leaves it for the next
+    first = offset > 0 ? 1'b1 : earlier;
+    if (ops[id].rsp_status != ST_OK || ops[id].rsp_ppa != {first, 31'd0})
+      fail($sformatf("%s: OCCUPANCY reads 0x%08x status 0x%02x, expected 0x%08x OK", what, ops[id].rsp_ppa,
+                     ops[id].rsp_status, {first, 31'd0}));
+    expect_stray(offset <= 0, $sformatf("%s, next read", what));
+  endtask
+
+  // STRAY_FILL in OCCUPANCY, and the ID that announces it
+  task automatic config_stray_fill();
+    bit [29:0] spare[$];
+    bit [29:0] hot[$];
+    bit [31:0] x;
+    bit [31:0] v;
+    int        id;
+
+    for (int i = 0; i < 20; i++)
+      spare.push_back(seg_at(i % 4, 60 + 3 * i, 1130 + i));
+    hot.push_back(seg_at(0, 200, 1160));
+    warm(hot);
+    x = lba_at(hot[0], 1);
+    v = fresh_ppa();
+    id = update(x, v);
+    wait_op(id);
+    $display("[cycle %0d] config: ID and STRAY_FILL before any stray fill", cycle);
+    expect_register(0, REG_ID, "ID of release 1.2");
+    expect_stray(0, "OCCUPANCY before any stray fill");
+    id = config_write(5, 32'h8000_0000);
+    expect_status(id, ST_BAD_REGISTER, "write of STRAY_FILL to OCCUPANCY");
+    expect_value(id, 0, "write of STRAY_FILL to OCCUPANCY");
+    expect_stray(0, "OCCUPANCY after a write of STRAY_FILL");
+
+    // one stray fill, then CONFIG and other requests that must leave the bit set
+    $display("[cycle %0d] config: one stray fill, then 200 cycles of requests that keep STRAY_FILL", cycle);
+    send_stray(spare[0], 0);
+    id = config_write(5, 32'h0);
+    expect_status(id, ST_BAD_REGISTER, "write to OCCUPANCY with STRAY_FILL set");
+    expect_value(id, 32'h8000_0000, "write to OCCUPANCY with STRAY_FILL set");
+    id = send(HOST, OP_CONFIG, 32'h0000_0105);
+    expect_status(id, ST_BAD_REGISTER, "read of OCCUPANCY with LBA bit 8 set");
+    expect_value(id, 0, "read of OCCUPANCY with LBA bit 8 set");
+    for (int number = 0; number < 5; number++)
+      void'(config_read(number));
+    void'(lookup(HOST, 32'h0000_0005));
+    void'(send(HOST, 4'd9, 32'h0000_0005));
+    void'(lookup(REL, 32'h0000_0005));
+    wait_idle();
+    wait_cycles(200);
+    expect_stray(1, "OCCUPANCY after one stray fill and 200 cycles of other requests");
+    expect_stray(0, "OCCUPANCY after the read that showed STRAY_FILL");
+
+    // several stray fills before one read
+    $display("[cycle %0d] config: three stray fills before one read", cycle);
+    for (int i = 1; i <= 3; i++) begin
+      send_stray(spare[i], i);
+      wait_cycles(5);
+    end
+    expect_stray(1, "OCCUPANCY after three stray fills");
+    expect_stray(0, "OCCUPANCY after the read that showed three stray fills");
+    id = lookup(HOST, lba_at(spare[2], 0));
+    expect_value(id, backend.value(lba_at(spare[2], 0)), "LOOKUP of a segment after a stray fill for it");
+
+    // a fill for a resident segment with no fetch out is a stray fill too
+    $display("[cycle %0d] config: stray fill for a resident segment", cycle);
+    send_stray(hot[0], 4);
+    expect_stray(1, "OCCUPANCY after a stray fill for a resident segment");
+    id = lookup(REL, x);
+    expect_value(id, v, "LOOKUP of a resident segment after a stray fill for it");
+    expect_stray(0, "OCCUPANCY after the read that showed it");
+
+    // reads taken around the edge of a stray fill, with the bit clear and with it set before
+    $display("[cycle %0d] config: reads taken -2 to 3 edges from a stray fill", cycle);
+    for (int offset = -2; offset <= 3; offset++)
+      stray_at_offset(spare[7 + offset], offset, 0);
+    for (int offset = -1; offset <= 1; offset++) begin
+      send_stray(spare[14 + 2 * offset], 200 + offset);
+      stray_at_offset(spare[15 + 2 * offset], offset, 1);
+    end
+
+    // reset clears the bit
+    $display("[cycle %0d] config: reset with STRAY_FILL set", cycle);
+    send_stray(spare[18], 18);
+    wait_cycles(20);
+    pulse_reset(2);
+    wait_ready_after_reset();
+    expect_stray(0, "OCCUPANCY after reset with STRAY_FILL set");
+    expect_register(0, REG_ID, "ID after reset");
+    wait_idle();
+  endtask
+
   // registers, opcodes, RELOCATE outcomes
   task automatic test_config();
     bit [29:0] s0;
@@ -2801,6 +2953,7 @@ module l2p_engine_tb;
     if (backend.writebacks != writebacks + 1)
       fail($sformatf("%0d write-backs after one committed RELOCATE, expected 1", backend.writebacks - writebacks));
     verify_all();
+    config_stray_fill();
   endtask
 
   // S1: RELOCATE and a second request to a missing segment with a dirty flush step between them
diff --git a/tests/cases/trace_stray_fill_after_reset.log b/tests/cases/trace_stray_fill_after_reset.log
new file mode 100644
index 0000000..b7bf9c1
--- /dev/null
+++ b/tests/cases/trace_stray_fill_after_reset.log
@@ -0,0 +1,179 @@
+# Bench run test=config, port trace of cycles 1 to 13 (reset, levels and channels only) and from cycle 6700 to the end,
+# with the answer of OCCUPANCY read tag 0x71, the first read after the reset at 6922 that followed the stray fill
+# taken at 6900, changed from 00000000 to 80000000, so that it shows STRAY_FILL set.
+TXN 1 reset
+TXN 1 levels 0 0 0 0 0 0 0
+TXN 1 channels 0 0 0 0
+TXN 10 release
+TXN 10 channels 0 1 0 0
+TXN 13 levels 1 1 1 0 0 0 0
+TXN 13 channels 0 1 0 1
+TXN 6700 levels 1 1 1 0 0 0 0
+TXN 6701 accept host 5e 4 00000005 00000000 00000000
+TXN 6705 levels 1 1 1 1 0 0 0
+TXN 6705 response host 5e 00000000 00
+TXN 6706 levels 1 1 1 0 0 0 0
+TXN 6715 accept host 5f 4 00000005 00000000 00000000
+TXN 6717 channels 0 1 1 1
+TXN 6717 fill 2008de4c 5eed00625eed00625eed00625eed0062
+TXN 6718 levels 1 1 0 0 0 0 0
+TXN 6718 channels 0 1 0 0
+TXN 6719 levels 1 1 0 1 0 0 0
+TXN 6719 response host 5f 00000000 00
+TXN 6720 levels 1 1 1 0 0 0 0
+TXN 6720 channels 0 1 0 1
+TXN 6721 accept host 60 4 00000005 00000000 00000000
+TXN 6725 levels 1 1 1 1 0 0 0
+TXN 6725 response host 60 80000000 00
+TXN 6726 levels 1 1 1 0 0 0 0
+TXN 6735 accept host 61 4 00000005 00000000 00000000
+TXN 6736 channels 0 1 1 1
+TXN 6736 fill 0008e04f 5eed00635eed00635eed00635eed0063
+TXN 6737 levels 1 1 0 0 0 0 0
+TXN 6737 channels 0 1 0 0
+TXN 6739 levels 1 1 1 1 0 0 0
+TXN 6739 channels 0 1 0 1
+TXN 6739 response host 61 00000000 00
+TXN 6740 levels 1 1 1 0 0 0 0
+TXN 6741 accept host 62 4 00000005 00000000 00000000
+TXN 6745 levels 1 1 1 1 0 0 0
+TXN 6745 response host 62 80000000 00
+TXN 6746 levels 1 1 1 0 0 0 0
+TXN 6755 channels 0 1 1 1
+TXN 6755 fill 2008e253 5eed00645eed00645eed00645eed0064
+TXN 6755 accept host 63 4 00000005 00000000 00000000
+TXN 6756 levels 1 1 0 0 0 0 0
+TXN 6756 channels 0 1 0 0
+TXN 6758 levels 1 1 1 0 0 0 0
+TXN 6758 channels 0 1 0 1
+TXN 6759 levels 1 1 1 1 0 0 0
+TXN 6759 response host 63 00000000 00
+TXN 6760 levels 1 1 1 0 0 0 0
+TXN 6761 accept host 64 4 00000005 00000000 00000000
+TXN 6765 levels 1 1 1 1 0 0 0
+TXN 6765 response host 64 80000000 00
+TXN 6766 levels 1 1 1 0 0 0 0
+TXN 6775 channels 0 1 1 1
+TXN 6775 fill 2008e455 5eed00655eed00655eed00655eed0065
+TXN 6776 levels 1 1 0 0 0 0 0
+TXN 6776 channels 0 1 0 0
+TXN 6776 accept host 65 4 00000005 00000000 00000000
+TXN 6778 levels 1 1 1 0 0 0 0
+TXN 6778 channels 0 1 0 1
+TXN 6780 levels 1 1 1 1 0 0 0
+TXN 6780 response host 65 80000000 00
+TXN 6781 levels 1 1 1 0 0 0 0
+TXN 6782 accept host 66 4 00000005 00000000 00000000
+TXN 6786 levels 1 1 1 1 0 0 0
+TXN 6786 response host 66 00000000 00
+TXN 6787 levels 1 1 1 0 0 0 0
+TXN 6796 channels 0 1 1 1
+TXN 6796 fill 0008e65a 5eed00665eed00665eed00665eed0066
+TXN 6797 levels 1 1 0 0 0 0 0
+TXN 6797 channels 0 1 0 0
+TXN 6798 accept host 67 4 00000005 00000000 00000000
+TXN 6799 levels 1 1 1 0 0 0 0
+TXN 6799 channels 0 1 0 1
+TXN 6802 levels 1 1 1 1 0 0 0
+TXN 6802 response host 67 80000000 00
+TXN 6803 levels 1 1 1 0 0 0 0
+TXN 6804 accept host 68 4 00000005 00000000 00000000
+TXN 6808 levels 1 1 1 1 0 0 0
+TXN 6808 response host 68 00000000 00
+TXN 6809 levels 1 1 1 0 0 0 0
+TXN 6818 channels 0 1 1 1
+TXN 6818 fill 2008e85c 5eed00675eed00675eed00675eed0067
+TXN 6819 levels 1 1 0 0 0 0 0
+TXN 6819 channels 0 1 0 0
+TXN 6821 levels 1 1 1 0 0 0 0
+TXN 6821 channels 0 1 0 1
+TXN 6821 accept host 69 4 00000005 00000000 00000000
+TXN 6825 levels 1 1 1 1 0 0 0
+TXN 6825 response host 69 80000000 00
+TXN 6826 levels 1 1 1 0 0 0 0
+TXN 6827 accept host 6a 4 00000005 00000000 00000000
+TXN 6831 levels 1 1 1 1 0 0 0
+TXN 6831 response host 6a 00000000 00
+TXN 6832 levels 1 1 1 0 0 0 0
+TXN 6833 channels 0 1 1 1
+TXN 6833 fill 0008ec60 5eed00c75eed00c75eed00c75eed00c7
+TXN 6834 levels 1 1 0 0 0 0 0
+TXN 6834 channels 0 1 0 0
+TXN 6836 levels 1 1 1 0 0 0 0
+TXN 6836 channels 0 1 0 1
+TXN 6843 accept host 6b 4 00000005 00000000 00000000
+TXN 6844 channels 0 1 1 1
+TXN 6844 fill 2008ee64 5eed00635eed00635eed00635eed0063
+TXN 6845 levels 1 1 0 0 0 0 0
+TXN 6845 channels 0 1 0 0
+TXN 6847 levels 1 1 1 1 0 0 0
+TXN 6847 channels 0 1 0 1
+TXN 6847 response host 6b 80000000 00
+TXN 6848 levels 1 1 1 0 0 0 0
+TXN 6849 accept host 6c 4 00000005 00000000 00000000
+TXN 6853 levels 1 1 1 1 0 0 0
+TXN 6853 response host 6c 80000000 00
+TXN 6854 levels 1 1 1 0 0 0 0
+TXN 6855 channels 0 1 1 1
+TXN 6855 fill 2008f067 5eed00c85eed00c85eed00c85eed00c8
+TXN 6856 levels 1 1 0 0 0 0 0
+TXN 6856 channels 0 1 0 0
+TXN 6858 levels 1 1 1 0 0 0 0
+TXN 6858 channels 0 1 0 1
+TXN 6865 channels 0 1 1 1
+TXN 6865 fill 0008f26d 5eed00645eed00645eed00645eed0064
+TXN 6865 accept host 6d 4 00000005 00000000 00000000
+TXN 6866 levels 1 1 0 0 0 0 0
+TXN 6866 channels 0 1 0 0
+TXN 6868 levels 1 1 1 0 0 0 0
+TXN 6868 channels 0 1 0 1
+TXN 6869 levels 1 1 1 1 0 0 0
+TXN 6869 response host 6d 80000000 00
+TXN 6870 levels 1 1 1 0 0 0 0
+TXN 6871 accept host 6e 4 00000005 00000000 00000000
+TXN 6875 levels 1 1 1 1 0 0 0
+TXN 6875 response host 6e 80000000 00
+TXN 6876 levels 1 1 1 0 0 0 0
+TXN 6877 channels 0 1 1 1
+TXN 6877 fill 0008f46e 5eed00c95eed00c95eed00c95eed00c9
+TXN 6878 levels 1 1 0 0 0 0 0
+TXN 6878 channels 0 1 0 0
+TXN 6880 levels 1 1 1 0 0 0 0
+TXN 6880 channels 0 1 0 1
+TXN 6887 channels 0 1 1 1
+TXN 6887 fill 2008f66f 5eed00655eed00655eed00655eed0065
+TXN 6888 levels 1 1 0 0 0 0 0
+TXN 6888 channels 0 1 0 0
+TXN 6888 accept host 6f 4 00000005 00000000 00000000
+TXN 6890 levels 1 1 1 0 0 0 0
+TXN 6890 channels 0 1 0 1
+TXN 6892 levels 1 1 1 1 0 0 0
+TXN 6892 response host 6f 80000000 00
+TXN 6893 levels 1 1 1 0 0 0 0
+TXN 6894 accept host 70 4 00000005 00000000 00000000
+TXN 6898 levels 1 1 1 1 0 0 0
+TXN 6898 response host 70 00000000 00
+TXN 6899 levels 1 1 1 0 0 0 0
+TXN 6900 channels 0 1 1 1
+TXN 6900 fill 0008f874 5eed00125eed00125eed00125eed0012
+TXN 6901 levels 1 1 0 0 0 0 0
+TXN 6901 channels 0 1 0 0
+TXN 6903 levels 1 1 1 0 0 0 0
+TXN 6903 channels 0 1 0 1
+TXN 6922 reset
+TXN 6922 channels 0 0 0 1
+TXN 6923 levels 0 0 0 0 0 0 0
+TXN 6923 channels 0 0 0 0
+TXN 6924 release
+TXN 6924 channels 0 1 0 0
+TXN 6927 levels 1 1 1 0 0 0 0
+TXN 6927 channels 0 1 0 1
+TXN 6927 accept host 71 4 00000005 00000000 00000000
+TXN 6931 levels 1 1 1 1 0 0 0
+TXN 6931 response host 71 80000000 00
+TXN 6932 levels 1 1 1 0 0 0 0
+TXN 6933 accept host 72 4 00000000 00000000 00000000
+TXN 6937 levels 1 1 1 1 0 0 0
+TXN 6937 response host 72 4c325032 00
+TXN 6937 end
+TXN 6938 levels 1 1 1 0 0 0 0
diff --git a/tests/cases/trace_stray_fill_clear.log b/tests/cases/trace_stray_fill_clear.log
new file mode 100644
index 0000000..a8e20e1
--- /dev/null
+++ b/tests/cases/trace_stray_fill_clear.log
@@ -0,0 +1,179 @@
+# Bench run test=config, port trace of cycles 1 to 13 (reset, levels and channels only) and from cycle 6700 to the end,
+# with the answer of OCCUPANCY read tag 0x62, the first read accepted after the stray fill taken at 6736, changed
+# from 80000000 to 00000000, so that it shows STRAY_FILL clear.
+TXN 1 reset
+TXN 1 levels 0 0 0 0 0 0 0
+TXN 1 channels 0 0 0 0
+TXN 10 release
+TXN 10 channels 0 1 0 0
+TXN 13 levels 1 1 1 0 0 0 0
+TXN 13 channels 0 1 0 1
+TXN 6700 levels 1 1 1 0 0 0 0
+TXN 6701 accept host 5e 4 00000005 00000000 00000000
+TXN 6705 levels 1 1 1 1 0 0 0
+TXN 6705 response host 5e 00000000 00
+TXN 6706 levels 1 1 1 0 0 0 0
+TXN 6715 accept host 5f 4 00000005 00000000 00000000
+TXN 6717 channels 0 1 1 1
+TXN 6717 fill 2008de4c 5eed00625eed00625eed00625eed0062
+TXN 6718 levels 1 1 0 0 0 0 0
+TXN 6718 channels 0 1 0 0
+TXN 6719 levels 1 1 0 1 0 0 0
+TXN 6719 response host 5f 00000000 00
+TXN 6720 levels 1 1 1 0 0 0 0
+TXN 6720 channels 0 1 0 1
+TXN 6721 accept host 60 4 00000005 00000000 00000000
+TXN 6725 levels 1 1 1 1 0 0 0
+TXN 6725 response host 60 80000000 00
+TXN 6726 levels 1 1 1 0 0 0 0
+TXN 6735 accept host 61 4 00000005 00000000 00000000
+TXN 6736 channels 0 1 1 1
+TXN 6736 fill 0008e04f 5eed00635eed00635eed00635eed0063
+TXN 6737 levels 1 1 0 0 0 0 0
+TXN 6737 channels 0 1 0 0
+TXN 6739 levels 1 1 1 1 0 0 0
+TXN 6739 channels 0 1 0 1
+TXN 6739 response host 61 00000000 00
+TXN 6740 levels 1 1 1 0 0 0 0
+TXN 6741 accept host 62 4 00000005 00000000 00000000
+TXN 6745 levels 1 1 1 1 0 0 0
+TXN 6745 response host 62 00000000 00
+TXN 6746 levels 1 1 1 0 0 0 0
+TXN 6755 channels 0 1 1 1
+TXN 6755 fill 2008e253 5eed00645eed00645eed00645eed0064
+TXN 6755 accept host 63 4 00000005 00000000 00000000
+TXN 6756 levels 1 1 0 0 0 0 0
+TXN 6756 channels 0 1 0 0
+TXN 6758 levels 1 1 1 0 0 0 0
+TXN 6758 channels 0 1 0 1
+TXN 6759 levels 1 1 1 1 0 0 0
+TXN 6759 response host 63 00000000 00
+TXN 6760 levels 1 1 1 0 0 0 0
+TXN 6761 accept host 64 4 00000005 00000000 00000000
+TXN 6765 levels 1 1 1 1 0 0 0
+TXN 6765 response host 64 80000000 00
+TXN 6766 levels 1 1 1 0 0 0 0
+TXN 6775 channels 0 1 1 1
+TXN 6775 fill 2008e455 5eed00655eed00655eed00655eed0065
+TXN 6776 levels 1 1 0 0 0 0 0
+TXN 6776 channels 0 1 0 0
+TXN 6776 accept host 65 4 00000005 00000000 00000000
+TXN 6778 levels 1 1 1 0 0 0 0
+TXN 6778 channels 0 1 0 1
+TXN 6780 levels 1 1 1 1 0 0 0
+TXN 6780 response host 65 80000000 00
+TXN 6781 levels 1 1 1 0 0 0 0
+TXN 6782 accept host 66 4 00000005 00000000 00000000
+TXN 6786 levels 1 1 1 1 0 0 0
+TXN 6786 response host 66 00000000 00
+TXN 6787 levels 1 1 1 0 0 0 0
+TXN 6796 channels 0 1 1 1
+TXN 6796 fill 0008e65a 5eed00665eed00665eed00665eed0066
+TXN 6797 levels 1 1 0 0 0 0 0
+TXN 6797 channels 0 1 0 0
+TXN 6798 accept host 67 4 00000005 00000000 00000000
+TXN 6799 levels 1 1 1 0 0 0 0
+TXN 6799 channels 0 1 0 1
+TXN 6802 levels 1 1 1 1 0 0 0
+TXN 6802 response host 67 80000000 00
+TXN 6803 levels 1 1 1 0 0 0 0
+TXN 6804 accept host 68 4 00000005 00000000 00000000
+TXN 6808 levels 1 1 1 1 0 0 0
+TXN 6808 response host 68 00000000 00
+TXN 6809 levels 1 1 1 0 0 0 0
+TXN 6818 channels 0 1 1 1
+TXN 6818 fill 2008e85c 5eed00675eed00675eed00675eed0067
+TXN 6819 levels 1 1 0 0 0 0 0
+TXN 6819 channels 0 1 0 0
+TXN 6821 levels 1 1 1 0 0 0 0
+TXN 6821 channels 0 1 0 1
+TXN 6821 accept host 69 4 00000005 00000000 00000000
+TXN 6825 levels 1 1 1 1 0 0 0
+TXN 6825 response host 69 80000000 00
+TXN 6826 levels 1 1 1 0 0 0 0
+TXN 6827 accept host 6a 4 00000005 00000000 00000000
+TXN 6831 levels 1 1 1 1 0 0 0
+TXN 6831 response host 6a 00000000 00
+TXN 6832 levels 1 1 1 0 0 0 0
+TXN 6833 channels 0 1 1 1
+TXN 6833 fill 0008ec60 5eed00c75eed00c75eed00c75eed00c7
+TXN 6834 levels 1 1 0 0 0 0 0
+TXN 6834 channels 0 1 0 0
+TXN 6836 levels 1 1 1 0 0 0 0
+TXN 6836 channels 0 1 0 1
+TXN 6843 accept host 6b 4 00000005 00000000 00000000
+TXN 6844 channels 0 1 1 1
+TXN 6844 fill 2008ee64 5eed00635eed00635eed00635eed0063
+TXN 6845 levels 1 1 0 0 0 0 0
+TXN 6845 channels 0 1 0 0
+TXN 6847 levels 1 1 1 1 0 0 0
+TXN 6847 channels 0 1 0 1
+TXN 6847 response host 6b 80000000 00
+TXN 6848 levels 1 1 1 0 0 0 0
+TXN 6849 accept host 6c 4 00000005 00000000 00000000
+TXN 6853 levels 1 1 1 1 0 0 0
+TXN 6853 response host 6c 80000000 00
+TXN 6854 levels 1 1 1 0 0 0 0
+TXN 6855 channels 0 1 1 1
+TXN 6855 fill 2008f067 5eed00c85eed00c85eed00c85eed00c8
+TXN 6856 levels 1 1 0 0 0 0 0
+TXN 6856 channels 0 1 0 0
+TXN 6858 levels 1 1 1 0 0 0 0
+TXN 6858 channels 0 1 0 1
+TXN 6865 channels 0 1 1 1
+TXN 6865 fill 0008f26d 5eed00645eed00645eed00645eed0064
+TXN 6865 accept host 6d 4 00000005 00000000 00000000
+TXN 6866 levels 1 1 0 0 0 0 0
+TXN 6866 channels 0 1 0 0
+TXN 6868 levels 1 1 1 0 0 0 0
+TXN 6868 channels 0 1 0 1
+TXN 6869 levels 1 1 1 1 0 0 0
+TXN 6869 response host 6d 80000000 00
+TXN 6870 levels 1 1 1 0 0 0 0
+TXN 6871 accept host 6e 4 00000005 00000000 00000000
+TXN 6875 levels 1 1 1 1 0 0 0
+TXN 6875 response host 6e 80000000 00
+TXN 6876 levels 1 1 1 0 0 0 0
+TXN 6877 channels 0 1 1 1
+TXN 6877 fill 0008f46e 5eed00c95eed00c95eed00c95eed00c9
+TXN 6878 levels 1 1 0 0 0 0 0
+TXN 6878 channels 0 1 0 0
+TXN 6880 levels 1 1 1 0 0 0 0
+TXN 6880 channels 0 1 0 1
+TXN 6887 channels 0 1 1 1
+TXN 6887 fill 2008f66f 5eed00655eed00655eed00655eed0065
+TXN 6888 levels 1 1 0 0 0 0 0
+TXN 6888 channels 0 1 0 0
+TXN 6888 accept host 6f 4 00000005 00000000 00000000
+TXN 6890 levels 1 1 1 0 0 0 0
+TXN 6890 channels 0 1 0 1
+TXN 6892 levels 1 1 1 1 0 0 0
+TXN 6892 response host 6f 80000000 00
+TXN 6893 levels 1 1 1 0 0 0 0
+TXN 6894 accept host 70 4 00000005 00000000 00000000
+TXN 6898 levels 1 1 1 1 0 0 0
+TXN 6898 response host 70 00000000 00
+TXN 6899 levels 1 1 1 0 0 0 0
+TXN 6900 channels 0 1 1 1
+TXN 6900 fill 0008f874 5eed00125eed00125eed00125eed0012
+TXN 6901 levels 1 1 0 0 0 0 0
+TXN 6901 channels 0 1 0 0
+TXN 6903 levels 1 1 1 0 0 0 0
+TXN 6903 channels 0 1 0 1
+TXN 6922 reset
+TXN 6922 channels 0 0 0 1
+TXN 6923 levels 0 0 0 0 0 0 0
+TXN 6923 channels 0 0 0 0
+TXN 6924 release
+TXN 6924 channels 0 1 0 0
+TXN 6927 levels 1 1 1 0 0 0 0
+TXN 6927 channels 0 1 0 1
+TXN 6927 accept host 71 4 00000005 00000000 00000000
+TXN 6931 levels 1 1 1 1 0 0 0
+TXN 6931 response host 71 00000000 00
+TXN 6932 levels 1 1 1 0 0 0 0
+TXN 6933 accept host 72 4 00000000 00000000 00000000
+TXN 6937 levels 1 1 1 1 0 0 0
+TXN 6937 response host 72 4c325032 00
+TXN 6937 end
+TXN 6938 levels 1 1 1 0 0 0 0
diff --git a/tests/test_bench_traces.py b/tests/test_bench_traces.py
index 9538a3b..fa58c83 100644
--- a/tests/test_bench_traces.py
+++ b/tests/test_bench_traces.py
@@ -71,6 +71,8 @@ def test_bench_trace(run):
                              "fetch or the last FLUSH"]),
     ("trace_fill_ready_dropped_late", ["be_fill_ready low at cycle 40378, three cycles after the dropped fill"]),
     ("trace_fill_ready_early", ["be_fill_ready high at cycle 40376, within two cycles of the fill"]),
+    ("trace_stray_fill_clear", ["cycle 6745: CONFIG tag 0x62 register 0x05 answered STRAY_FILL clear"]),
+    ("trace_stray_fill_after_reset", ["cycle 6931: CONFIG tag 0x71 register 0x05 answered STRAY_FILL set"]),
 ])
 def test_trace_check_fails_on_bad_case(name, texts):
     count, checker = check(CASES / f"{name}.log")
diff --git a/tests/test_model.py b/tests/test_model.py
index 66aef67..97fb258 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -51,6 +51,10 @@ def replay(engine, checker, requests):
             checker.reset()
             checker.release()
             continue
+        if isinstance(item, tuple) and item[0] == "stray":
+            engine.stray_fill(item[1], item[2])
+            checker.fill(item[1], item[2])
+            continue
         checker.accept(item.port, item.tag, item.opcode, item.lba, item.new, item.old)
         start = len(engine.traffic)
         response = engine.submit(item)
@@ -240,7 +244,7 @@ def test_replay_does_not_count_as_hit():
 def test_identity_and_geometry():
     for entries, expected in ((32, 0x01000420), (16, 0x01000410), (48, 0x01000430)):
         engine = m.Engine(miss_entries=entries)
-        assert run(engine, m.HOST, m.CONFIG, m.REG_ID) == m.Response(1, 0x4C325031, m.OK)
+        assert run(engine, m.HOST, m.CONFIG, m.REG_ID) == m.Response(1, 0x4C325032, m.OK)
         assert run(engine, m.HOST, m.CONFIG, m.REG_GEOMETRY) == m.Response(1, expected, m.OK)
     with pytest.raises(ValueError):
         m.Engine(miss_entries=8)
@@ -272,6 +276,34 @@ def test_config_errors():
     assert [engine.register(number) for number in m.COUNTERS] == [0, 0, 0]
 
 
+def test_stray_fill_flag():
+    engine = m.Engine(content=content)
+    occupancy = m.REG_OCCUPANCY
+    assert run(engine, m.HOST, m.CONFIG, occupancy) == m.Response(1, 0, m.OK)
+
+    # set by a dropped fill, kept by a write attempt and a malformed read
+    engine.stray_fill(0x1234, [1, 2, 3, 4])
+    engine.stray_fill(0x1235, [5, 6, 7, 8])
+    assert run(engine, m.HOST, m.CONFIG, m.config_field(occupancy, True), 0) == \
+        m.Response(1, m.STRAY_FILL, m.BAD_REGISTER)
+    assert run(engine, m.HOST, m.CONFIG, 0x105) == m.Response(1, 0, m.BAD_REGISTER)
+    for number in (m.REG_ID, m.REG_GEOMETRY, m.REG_HITS, m.REG_MISSES, m.REG_WRITEBACKS):
+        assert run(engine, m.HOST, m.CONFIG, number).status == m.OK
+
+    # cleared by the read that shows it
+    assert run(engine, m.HOST, m.CONFIG, occupancy) == m.Response(1, m.STRAY_FILL, m.OK)
+    assert run(engine, m.HOST, m.CONFIG, occupancy) == m.Response(1, 0, m.OK)
+    assert run(engine, m.HOST, m.CONFIG, m.config_field(occupancy, True), m.STRAY_FILL) == \
+        m.Response(1, 0, m.BAD_REGISTER)
+    assert engine.register(occupancy) == 0
+
+    # the dropped fill installs nothing, and reset clears the flag
+    assert run(engine, m.HOST, m.LOOKUP, lba_of(0x1234, 1)) == m.Response(1, content(lba_of(0x1234, 1)), m.OK)
+    engine.stray_fill(0x1236, [0] * 4)
+    engine.reset()
+    assert run(engine, m.HOST, m.CONFIG, occupancy) == m.Response(1, 0, m.OK)
+
+
 # Reset
 
 def test_reset_empties_cache_without_write_back():
@@ -669,6 +701,108 @@ def test_checker_config_errors_and_occupancy():
     assert checker.respond(m.HOST, 8, 0, m.BAD_OPCODE) == []
 
 
+def test_checker_stray_fill_in_transfer_order():
+    engine = m.Engine(content=content)
+    checker = m.Checker(content=content)
+    occupancy = m.REG_OCCUPANCY
+    write = m.config_field(occupancy, True)
+    responses = replay(engine, checker, [
+        request(m.HOST, 1, m.LOOKUP, 0x40),
+        ("stray", 0x10, [0] * 4),
+        ("stray", m.segment_of(0x40), [7] * 4),
+        request(m.HOST, 2, m.CONFIG, write, 0),
+        request(m.HOST, 3, m.CONFIG, 0x105),
+        request(m.HOST, 4, m.CONFIG, occupancy),
+        request(m.HOST, 5, m.CONFIG, occupancy),
+        ("stray", 0x11, [0] * 4),
+        "reset",
+        request(m.HOST, 6, m.CONFIG, occupancy),
+    ])
+    assert [response.ppa for response in responses] == [content(0x40), m.STRAY_FILL, 0, m.STRAY_FILL, 0, 0]
+    assert checker.ok, checker.violations
+
+    # a read that misses a dropped fill before it, or shows one that never came
+    checker.fill(0x12, [0] * 4)
+    checker.accept(m.HOST, 7, m.CONFIG, occupancy)
+    assert not checker.allowed(m.HOST, 7, 0, m.OK)
+    assert checker.respond(m.HOST, 7, m.STRAY_FILL, m.OK) == []
+    checker.accept(m.HOST, 8, m.CONFIG, occupancy)
+    found = checker.respond(m.HOST, 8, m.STRAY_FILL, m.OK)
+    assert found and "answered STRAY_FILL set" in found[0]
+
+    # a write attempt that cleared the bit
+    checker.violations.clear()
+    checker.fill(0x13, [0] * 4)
+    checker.accept(m.HOST, 9, m.CONFIG, write, 0)
+    assert checker.respond(m.HOST, 9, m.STRAY_FILL, m.BAD_REGISTER) == []
+    checker.accept(m.HOST, 10, m.CONFIG, occupancy)
+    found = checker.respond(m.HOST, 10, 0, m.OK)
+    assert found and "answered STRAY_FILL clear" in found[0]
+
+
+def test_checker_stray_fill_edges():
+    occupancy = m.REG_OCCUPANCY
+
+    def read(checker, tag, accepted, answered, bit):
+        checker.accept(m.HOST, tag, m.CONFIG, occupancy, cycle=accepted)
+        return checker.respond(m.HOST, tag, bit << 31, m.OK, cycle=answered)
+
+    # a read taken after the fill shows it, a read taken with it or before it leaves it for the next
+    checker = m.Checker()
+    checker.reset(cycle=1)
+    checker.release(cycle=5)
+    checker.fill(0x20, [0] * 4, cycle=100)
+    assert read(checker, 1, 101, 104, 1) == []
+    assert read(checker, 2, 120, 123, 0) == []
+    checker.fill(0x21, [0] * 4, cycle=200)
+    found = read(checker, 3, 200, 203, 1)
+    assert found and "answered STRAY_FILL set, which no execution at edges 202 to 202" in found[0]
+    checker = m.Checker()
+    checker.fill(0x21, [0] * 4, cycle=200)
+    assert read(checker, 3, 200, 203, 0) == []
+    found = read(checker, 4, 210, 213, 0)
+    assert found and "answered STRAY_FILL clear" in found[0]
+    checker = m.Checker()
+    checker.accept(m.HOST, 5, m.CONFIG, occupancy, cycle=299)
+    checker.fill(0x22, [0] * 4, cycle=300)
+    assert checker.respond(m.HOST, 5, 0, m.OK, cycle=302) == []
+    assert read(checker, 6, 310, 313, 1) == []
+    assert read(checker, 7, 320, 323, 0) == []
+    checker = m.Checker()
+    checker.fill(0x22, [0] * 4, cycle=300)
+    found = read(checker, 5, 301, 304, 0)
+    assert found and "answered STRAY_FILL clear" in found[0]
+
+    # with a late answer either value fits, and the next read must agree with it
+    for first, second, good in ((0, 1, True), (0, 0, False), (1, 0, True), (1, 1, False)):
+        checker = m.Checker()
+        checker.fill(0x23, [0] * 4, cycle=400)
+        assert read(checker, 8, 400, 410, first) == []
+        assert (read(checker, 9, 420, 423, second) == []) == good, (first, second)
+
+    # a response before the CONFIG can execute
+    checker = m.Checker()
+    found = read(checker, 10, 500, 502, 0)
+    assert found and "answered before it can execute" in found[0]
+
+    # reset clears the bit, even one set by a fill just before it
+    checker = m.Checker()
+    checker.fill(0x24, [0] * 4, cycle=600)
+    checker.reset(cycle=601)
+    checker.release(cycle=604)
+    found = read(checker, 11, 610, 613, 1)
+    assert found and "answered STRAY_FILL set" in found[0]
+    assert read(checker, 12, 620, 623, 0) == []
+
+    # a fill that matches its fetch sets nothing
+    checker = m.Checker()
+    checker.accept(m.HOST, 13, m.LOOKUP, 0x100, cycle=700)
+    checker.fetch(0x40, cycle=702)
+    checker.fill(0x40, [0] * 4, cycle=710)
+    found = read(checker, 14, 720, 723, 1)
+    assert found and "answered STRAY_FILL set" in found[0]
+
+
 def test_checker_reset_drops_everything():
     checker = m.Checker(content=content)
     lba = 0x88
