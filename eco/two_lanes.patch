diff --git a/design.json b/design.json
index 33a6eba..4f3a201 100644
--- a/design.json
+++ b/design.json
@@ -1,5 +1,5 @@
 {
-  "top": "dvf_top",
+  "top": "dvf_top_two_lanes",
   "files": [
     "rtl/dvf_pkg.sv",
     "rtl/dvf_clock_gate.sv",
@@ -22,7 +22,7 @@
     "rtl/dvf_merge_sort.sv",
     "rtl/dvf_control.sv",
     "rtl/dvf_axil_regs.sv",
-    "rtl/dvf_top.sv"
+    "rtl/dvf_top_two_lanes.sv"
   ],
   "inc": [],
   "clocks": [
diff --git a/model/check_model.py b/model/check_model.py
index e44e5f7..c2179bf 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -14,6 +14,14 @@ TRANSVERSE_LIMIT_MM = 3.0
 Z_LIMIT_MM = 4.0
 FOUND_SHARE = 0.90
 
+# STREAM LENGTHS, EVENT LIMITS AND PAIR ORDER
+STREAM_CYCLES = {(36, 2): 342, (26, 1): 351, (44, 3): 345, (37, 2): 361, (27, 1): 378, (45, 3): 360, (0, 2): 1}
+EVENT_LIMITS = {1: 26, 2: 36, 3: 44}
+TRACED_ORDERS = {
+    (5, 2): [(0, 1), (0, 2), (1, 2), (0, 3), (1, 3), (0, 4), (1, 4), (2, 3), (2, 4), (3, 4)],
+    (4, 3): [(0, 1), (0, 2), (1, 2), (0, 3), (1, 3), (2, 3)],
+}
+
 
 def float_intersection(c1, c2):
     dx, dy = c2.xc - c1.xc, c2.yc - c1.yc
@@ -63,7 +71,32 @@ def truth_agreement(rng):
     return found / EVENTS
 
 
+def order_faults():
+    faults = []
+    for (tracks, lanes), cycles in STREAM_CYCLES.items():
+        if model.stream_cycles(tracks, lanes) != cycles:
+            faults.append(f"S({tracks}, {lanes}) is {model.stream_cycles(tracks, lanes)}, not {cycles}")
+    for lanes, limit in EVENT_LIMITS.items():
+        if model.event_limit(lanes) != limit:
+            faults.append(f"event limit at {lanes} lanes is {model.event_limit(lanes)}, not {limit}")
+    for (tracks, lanes), order in TRACED_ORDERS.items():
+        if list(model.pair_order(tracks, lanes)) != order:
+            faults.append(f"pair order of {tracks} tracks on {lanes} lanes differs from the traced one")
+    for lanes in EVENT_LIMITS:
+        for tracks in range(model.event_limit(lanes) + 1):
+            pairs = list(model.pair_order(tracks, lanes))
+            if sorted(pairs) != [(i, j) for i in range(tracks) for j in range(i + 1, tracks)]:
+                faults.append(f"{tracks} tracks on {lanes} lanes do not form every pair once")
+    return faults
+
+
 def main():
+    faults = order_faults()
+    for fault in faults:
+        print(f"FAIL: {fault}")
+    if faults:
+        return 1
+    print(f"stream lengths, event limits {sorted(EVENT_LIMITS.values())} and pair order as specified")
     rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
     worst, met = arithmetic_error(rng)
     if worst is None:
diff --git a/rtl/dvf_top.sv b/rtl/dvf_top_two_lanes.sv
similarity index 88%
rename from rtl/dvf_top.sv
rename to rtl/dvf_top_two_lanes.sv
index ef925ce..f1acacd 100644
--- a/rtl/dvf_top.sv
+++ b/rtl/dvf_top_two_lanes.sv
@@ -1,8 +1,8 @@
-// Displaced-vertex finder slice for one phi sector.
-module dvf_top
+// Displaced-vertex finder slice for one phi sector, with two intersection lanes.
+module dvf_top_two_lanes
   import dvf_pkg::*;
 #(
-  parameter int NUM_LANES = 1
+  parameter int NUM_LANES = 2
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -48,7 +48,12 @@ module dvf_top
 
   localparam int N_MAX = event_limit(NUM_LANES);
 
-  logic        core_rst;
+  logic        core_rst;                  // control and the event counter
+  logic        core_rst_track;            // conditioner
+  logic        core_rst_buffer;
+  logic        core_rst_pairs;            // pair generator
+  logic [NUM_LANES-1:0] core_rst_lane;
+  logic        core_rst_merge;
   logic        cfg_rst;
   logic        count_clear;
 
@@ -105,8 +110,15 @@ module dvf_top
   logic [1:0]  events_in_flight;
 
   // RESETS
+  // The core reset is registered once for each unit, so that each copy is placed in its unit and drives
+  // only that unit's flops and port gate. The copies are equal, so every unit leaves reset on one edge.
   always_ff @(posedge core_clk) begin
     core_rst <= ~core_rst_n;
+    core_rst_track <= ~core_rst_n;
+    core_rst_buffer <= ~core_rst_n;
+    core_rst_pairs <= ~core_rst_n;
+    core_rst_lane <= {NUM_LANES{~core_rst_n}};
+    core_rst_merge <= ~core_rst_n;
   end
 
   always_ff @(posedge cfg_clk) begin
@@ -122,7 +134,7 @@ module dvf_top
   // TRACK PATH
   dvf_conditioner u_conditioner (
     .clk         (core_clk),
-    .rst         (core_rst),
+    .rst         (core_rst_track),
     .count_clear (count_clear),
     .trk_valid   (trk_valid),
     .trk_data    (trk_data),
@@ -143,7 +155,7 @@ module dvf_top
     .N_MAX (N_MAX)
   ) u_buffer (
     .clk           (core_clk),
-    .rst           (core_rst),
+    .rst           (core_rst_buffer),
     .test_mode     (test_mode),
     .scan_en       (scan_en),
     .wr_valid      (wr_valid),
@@ -174,7 +186,7 @@ module dvf_top
     .N_MAX     (N_MAX)
   ) u_pair_gen (
     .clk              (core_clk),
-    .rst              (core_rst),
+    .rst              (core_rst_pairs),
     .bank_full        (bank_full),
     .bank_count       (bank_count),
     .bank_overflow    (bank_overflow),
@@ -204,7 +216,7 @@ module dvf_top
   for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane
     dvf_lane u_lane (
       .clk       (core_clk),
-      .rst       (core_rst),
+      .rst       (core_rst_lane[k]),
       .scan_en   (scan_en),
       .bc_pair   (bc_pair[k]),
       .bc_load   (bc_load[k]),
@@ -222,7 +234,7 @@ module dvf_top
     .NUM_LANES (NUM_LANES)
   ) u_merge (
     .clk               (core_clk),
-    .rst               (core_rst),
+    .rst               (core_rst_merge),
     .candidate         (candidate),
     .end_valid         (end_valid),
     .end_tag           (end_tag),
diff --git a/tb/dvf_tb.sv b/tb/dvf_tb.sv
index db52818..5b0618f 100644
--- a/tb/dvf_tb.sv
+++ b/tb/dvf_tb.sv
@@ -45,7 +45,7 @@ module dvf_tb;
   logic [7:0] scan_in = '0;
   logic [7:0] scan_out;
 
-  dvf_top dut (
+  dvf_top_two_lanes dut (
     .core_clk      (core_clk),
     .core_rst_n    (core_rst_n),
     .cfg_clk       (cfg_clk),
diff --git a/tb/dvf_tb_tests.svh b/tb/dvf_tb_tests.svh
index 79db856..1dd716a 100644
--- a/tb/dvf_tb_tests.svh
+++ b/tb/dvf_tb_tests.svh
@@ -30,6 +30,18 @@
     return count == 0 ? 1 : total;
   endfunction
 
+  function automatic int stored_tracks(input int number);
+    logic [72:0] word;
+    int total;
+    total = 0;
+    for (int i = 0; i < ev_tracks[number]; i++) begin
+      word = tracks[ev_first_track[number] + i];
+      if (word[3:0] != 4'h0)
+        total++;
+    end
+    return total;
+  endfunction
+
   function automatic int dropped_total();
     int total;
     total = 0;
@@ -55,11 +67,15 @@
     int interval;
     int worst;
     int expected;
+    int fewest;
     watchdog_cycles = 8000;
     use_config(ev_config[0]);
+    fewest = file_limit;
     for (int e = 0; e < event_count; e++) begin
-      if (ev_tracks[e] != file_limit)
-        fail($sformatf("workload event %0d has %0d tracks, not the limit", e, ev_tracks[e]));
+      if (stored_tracks(e) != file_limit)
+        fail($sformatf("workload event %0d stores %0d tracks, not the limit of %0d", e, stored_tracks(e), file_limit));
+      if (stored_tracks(e) < fewest)
+        fewest = stored_tracks(e);
       send_event(e);
     end
     wait_drained(3000);
@@ -77,6 +93,7 @@
     $display("FIGURE event_cycles %0d", worst);
     if (worst > 486)
       fail($sformatf("event_cycles %0d exceeds 486", worst));
+    $display("FIGURE event_tracks %0d", fewest);
     check_counters(event_count, 0);
   endtask
 
@@ -90,10 +107,14 @@
     int target;
     int latency;
     int worst;
+    int gap;
+    int closest;
     watchdog_cycles = 8000;
     use_config(ev_config[0]);
     base = cycle + 60;
     for (int e = 0; e < event_count; e++) begin
+      if (stored_tracks(e) != file_limit)
+        fail($sformatf("latency event %0d stores %0d tracks, not the limit of %0d", e, stored_tracks(e), file_limit));
       slot_start = base + SLOT * e;
       target = slot_start + ((e % 2 == 0) ? WINDOW - 1 : 0);
       while (cycle < target - (ev_tracks[e] - 1))
@@ -105,6 +126,19 @@
     end
     wait_drained(3000);
 
+    // The window lets consecutive last tracks come SLOT - WINDOW + 1 cycles apart and no closer. The run
+    // must reach that gap, because a wider one would hide a wait that builds up from event to event.
+    closest = SLOT;
+    for (int e = 1; e < event_count; e++) begin
+      gap = last_taken[e] - last_taken[e - 1];
+      if (gap < closest)
+        closest = gap;
+    end
+    if (closest != SLOT - WINDOW + 1)
+      fail($sformatf("last tracks at least %0d cycles apart, the window allows %0d", closest, SLOT - WINDOW + 1));
+    else
+      $display("CHECKED last tracks of consecutive events down to %0d cycles apart", closest);
+
     worst = 0;
     for (int e = 0; e < event_count; e++) begin
       latency = done_cycle[e] - last_taken[e];
diff --git a/tb/scan_shift_tb.sv b/tb/scan_shift_tb.sv
index 9c827a3..c77acf3 100644
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -12,7 +12,7 @@ module scan_shift_tb;
   logic [7:0] scan_in = '0;
   wire  [7:0] scan_out;
 
-  dvf_top dut (
+  dvf_top_two_lanes dut (
     .core_clk      (core_clk),
     .core_rst_n    (1'b1),
     .cfg_clk       (cfg_clk),
diff --git a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
index 0aefd6b..3621db5 100644
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -2,7 +2,7 @@
 
 module xcheck_tb;
 
-  localparam int NUM_LANES = 1;
+  localparam int NUM_LANES = 2;
   localparam int RESET_CYCLES = 1;
   localparam int EVENTS = 3;
   localparam int EVENT_SIZE [EVENTS] = '{6, 1, 9};
@@ -52,7 +52,7 @@ module xcheck_tb;
   logic [1:0]  s_axi_rresp;
   logic [7:0]  scan_out;
 
-  dvf_top dut (
+  dvf_top_two_lanes dut (
     .core_clk      (core_clk),
     .core_rst_n    (core_rst_n),
     .cfg_clk       (cfg_clk),
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 86244fa..8c43f61 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -154,7 +154,7 @@ def random_config(rng):
                   merge_z=rng.randint(0, 16))
 
 
-def random_event(rng, limit):
+def random_event(rng, limit, spare):
     shape = rng.random()
     if shape < 0.08:
         words = []
@@ -166,6 +166,11 @@ def random_event(rng, limit):
         noise = rng.randint(0, 6)
         words, _ = make_event(rng, vertices, per_vertex, noise)
         cap = limit + (rng.randint(1, 6) if rng.random() < 0.2 else 0)
+        # Noise tracks from their own generator top up an event meant to go over the limit, so that the
+        # draws of every other event stay as they were.
+        while len(words) < cap and cap > limit:
+            words.append(track_through(spare, spare.uniform(-1, 1), spare.uniform(-1, 1),
+                                       spare.uniform(-150, 150)).pack())
         words = words[:cap]
     for _ in range(rng.choice([0, 0, 0, 1, 2, 4])):
         words.insert(rng.randint(0, len(words)), null_word(rng))
@@ -177,12 +182,13 @@ def random_event(rng, limit):
 def case_random(lanes, seed):
     rng = random.Random(7100 + seed)
     limits = random.Random(7300 + seed)
+    spare = random.Random(7500 + seed)
     case = TopCase(f"random_{seed}", lanes)
     cfg = DEFAULT
     for index in range(16):
         if index % 4 == 2:
             cfg = with_fields(random_config(rng), vtx_limit=limits.choice([1, 4, 11, 15, 15, 15]))
-        case.event(random_event(rng, case.limit), cfg)
+        case.event(random_event(rng, case.limit, spare), cfg)
     return case
 
 
@@ -407,8 +413,9 @@ def case_short_events(lanes, rng):
     second = with_fields(DEFAULT, r_min=50, weight_quality=8, merge_xy=12, merge_z=20)
     case.config(first)
     case.config(second)
+    per_point = max(6, -(-(limit - 4) // 5))
     while True:
-        body = event_at(rng, ring_points(rng, 5, 5, 90), 6)[:limit - 4]
+        body = event_at(rng, ring_points(rng, 5, 5, 90), per_point)[:limit - 4]
         tail = event_at(rng, [(22, -17, 35)], 4)
         full = body + tail
         plain = [(r.x, r.y, r.z, r.score, r.mult) for r in run_event(full, first, lanes)]
@@ -462,7 +469,8 @@ def case_vtx_limit(lanes, rng):
     case.event(event_with(rng, lanes, [4], 3, 3, limit), limited(4))
     case.event(full_event(rng, lanes, [16]), DEFAULT)
     for vtx_limit in (2, 0):
-        words = event_at(rng, ring_points(rng, 3, 2, 80), 11)[:limit + 5]
+        words = event_at(rng, ring_points(rng, 3, 2, 80), -(-(limit + 5) // 3))[:limit + 5]
+        assert stored_count(words) == limit + 5
         assert vertex_count(words, DEFAULT, lanes) > 3
         records = case.event(words, limited(vtx_limit))
         assert records[-1].overflow
@@ -727,11 +735,7 @@ class MergeStream:
         """rows: per cycle, one candidate or None per lane; the end marker goes with the last row."""
         self.set_shadow(tag, cfg)
         number = self.events & 0xF
-        table = [None] * 16
-        for row in rows:
-            for candidate in row:
-                if candidate is not None:
-                    fold(table, candidate, cfg)
+        table = fold_rows(rows, cfg)
         if not rows:
             rows = [[None] * self.lanes]
         for position, row in enumerate(rows):
@@ -842,12 +846,101 @@ def merge_vectors(lanes, rng):
     stream.lines.append(line(RESET, 2, stream.digits))
     rows = cluster_rows(rng, lanes, 30, [(20, 20, 20), (-20, 20, 40)], 2, (1, 900), 0.8)
     stream.event(rows, next_tag(), DEFAULT)
+
+    # FULL TABLE: A LIFTED ENTRY, THEN A CANDIDATE THAT MEETS NOTHING
+    for rows, cfg in full_table_events(lanes):
+        stream.event(rows, next_tag(), cfg)
     return stream
 
 
+FULL_TABLE_CONFIG = with_fields(DEFAULT, merge_xy=2, merge_z=4)
+
+
+def table_spot(index):
+    return 200 * index - 1500, 40 * (index % 4) - 60, 30 * index - 200
+
+
+def fold_rows(rows, cfg):
+    table = [None] * 16
+    for row in rows:
+        for cand in row:
+            if cand is not None:
+                fold(table, cand, cfg)
+    return table
+
+
+def full_table_event(lanes, low, next_low, scores, lift, fresh, same_cycle, idle, tail, busy):
+    """Rows that fill the table, lift entry low with a candidate in lane lift and then offer a candidate in
+    lane fresh that meets no entry, in the same cycle or the next. The end marker follows tail rows later."""
+    low_score, next_score, lift_score, fresh_score = scores
+    table_scores = [300 + 7 * index for index in range(16)]
+    table_scores[low] = low_score
+    table_scores[next_low] = next_score
+    spots = [candidate(*table_spot(index), table_scores[index]) for index in range(16)]
+    rows = [spots[first:first + lanes] + [None] * (first + lanes - 16) for first in range(0, 16, lanes)]
+    rows += [[None] * lanes for _ in range(idle)]
+
+    x, y, z = table_spot(low)
+    lift_row = [None] * lanes
+    lift_row[lift] = candidate(x + 1, y - 1, z + 2, lift_score)
+    if busy:
+        x, y, z = table_spot(15)
+        lift_row[1 - lift] = candidate(x, y, z, 1)
+    fresh_row = lift_row if same_cycle else [None] * lanes
+    fresh_row[fresh] = candidate(*FRESH_SPOT, fresh_score)
+    rows += [lift_row] if same_cycle else [lift_row, fresh_row]
+    rows += [[None] * lanes for _ in range(tail)]
+    return rows
+
+
+FRESH_SPOT = (1700, -1700, 900)
+
+
+def full_table_events(lanes):
+    """The lifted entry must survive with two candidates folded in, and the fresh candidate must replace the
+    entry that is lowest after the lift, or be dropped when it does not score strictly higher."""
+    plain = (10, 20, 15, 40)
+    cases = [
+        # low, next-lowest, scores (low, next-lowest, lift, fresh), lift lane, fresh lane, same cycle, idle rows
+        # before the lift, rows before the end marker, other lane busy
+        (5, 11, plain, 0, 0, False, 2, 2, False),
+        (11, 5, plain, 0, 0, False, 0, 0, False),
+        (3, 9, (10, 10, 15, 40), 0, 0, False, 1, 0, False),     # tie at the lowest score
+        (9, 3, (10, 20, 10, 40), 0, 0, False, 0, 2, False),     # lifted to a tie with a lower-numbered entry
+        (6, 2, (10, 20, 15, 20), 0, 0, False, 0, 1, False),     # fresh score equal to the next-lowest
+    ]
+    if lanes > 1:
+        cases += [
+            (5, 11, plain, 0, 1, False, 0, 2, False),
+            (5, 11, plain, 1, 0, False, 0, 0, False),
+            (5, 11, plain, 1, 1, False, 2, 1, False),
+            (14, 0, plain, 1, 0, False, 0, 0, True),
+            (0, 14, plain, 0, 1, False, 0, 2, True),
+            (5, 11, plain, 0, 1, True, 0, 0, False),
+            (12, 4, plain, 0, 1, True, 3, 2, False),
+            (4, 12, (10, 10, 15, 40), 0, 1, True, 0, 1, False),
+            (12, 4, (10, 20, 10, 40), 0, 1, True, 0, 0, False),
+            (12, 4, (10, 20, 15, 20), 0, 1, True, 0, 2, False),
+            (7, 8, plain, 1, 0, True, 0, 0, False),             # fresh first in lane order, so nothing is lifted
+        ]
+    events = []
+    for low, next_low, scores, lift, fresh, same_cycle, idle, tail, busy in cases:
+        rows = full_table_event(lanes, low, next_low, scores, lift, fresh, same_cycle, idle, tail, busy)
+        table = fold_rows(rows, FULL_TABLE_CONFIG)
+        landed = [index for index, entry in enumerate(table) if (entry.x, entry.y, entry.z) == FRESH_SPOT]
+        if same_cycle and fresh < lift:
+            assert landed == [low]
+        elif scores[3] > scores[1]:
+            assert table[low].mult == 2 and landed == [next_low]
+        else:
+            assert table[low].mult == 2 and not landed
+        events.append((rows, FULL_TABLE_CONFIG))
+    return events
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the bench vectors from the reference model.")
-    parser.add_argument("--lanes", type=int, default=1, help="lane count of dvf_top")
+    parser.add_argument("--lanes", type=int, default=2, help="lane count of dvf_top_two_lanes")
     parser.add_argument("--merge-lanes", type=int, nargs="+", default=[1, 2],
                         help="lane counts of the merge unit's bench, one vector file each")
     parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
