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
diff --git a/rtl/dvf_merge_compare.sv b/rtl/dvf_merge_compare.sv
index 99a7914..08ac672 100644
--- a/rtl/dvf_merge_compare.sv
+++ b/rtl/dvf_merge_compare.sv
@@ -20,24 +20,67 @@ module dvf_merge_compare
   output logic [NUM_LANES-1:0][12:0]           group_y,
   output logic [NUM_LANES-1:0][12:0]           group_z,
   output logic [NUM_LANES-1:0][11:0]           group_score,
+  output logic [(1<<NUM_LANES)-1:1][11+NUM_LANES:0] group_sum,  // [subset]: scores of the subset added
   output logic [NUM_LANES-1:0][TABLE_SIZE-1:0] table_match,     // [lane][entry]
-  output logic [NUM_LANES-1:0][NUM_LANES-1:0]  lane_match,      // [lane][earlier lane]
+  output logic [NUM_LANES-1:0][NUM_LANES-1:0]  lane_match,      // [lane][earlier lane], update stage
   output logic [NUM_LANES-1:0][NUM_LANES-1:0]  previous_match,  // [lane][lane of the group before]
   output logic [NUM_LANES-1:0]                 pending_match    // [lane]
 );
 
-  logic [NUM_LANES-1:0][7:0]  window_xy;
-  logic [NUM_LANES-1:0][7:0]  window_z;
-  logic [NUM_LANES-1:0][13:0] low_x;
-  logic [NUM_LANES-1:0][13:0] high_x;
-  logic [NUM_LANES-1:0][13:0] low_y;
-  logic [NUM_LANES-1:0][13:0] high_y;
-  logic [NUM_LANES-1:0][13:0] low_z;
-  logic [NUM_LANES-1:0][13:0] high_z;
+  logic                                 event_tag;        // tag of the last valid candidate
+  logic                                 next_tag;
+  logic [7:0]                           window_xy;
+  logic [7:0]                           window_z;
+  logic [TABLE_SIZE-1:0][13:0]          entry_low_x;
+  logic [TABLE_SIZE-1:0][13:0]          entry_high_x;
+  logic [TABLE_SIZE-1:0][13:0]          entry_low_y;
+  logic [TABLE_SIZE-1:0][13:0]          entry_high_y;
+  logic [TABLE_SIZE-1:0][13:0]          entry_low_z;
+  logic [TABLE_SIZE-1:0][13:0]          entry_high_z;
+  logic [NUM_LANES-1:0][13:0]           group_low_x;
+  logic [NUM_LANES-1:0][13:0]           group_high_x;
+  logic [NUM_LANES-1:0][13:0]           group_low_y;
+  logic [NUM_LANES-1:0][13:0]           group_high_y;
+  logic [NUM_LANES-1:0][13:0]           group_low_z;
+  logic [NUM_LANES-1:0][13:0]           group_high_z;
+  logic [13:0]                          pending_low_x;
+  logic [13:0]                          pending_high_x;
+  logic [13:0]                          pending_low_y;
+  logic [13:0]                          pending_high_y;
+  logic [13:0]                          pending_low_z;
+  logic [13:0]                          pending_high_z;
+  logic [NUM_LANES-1:0][NUM_LANES-1:0][1:0][2:0][7:0] offset_low;   // [lane][earlier lane][side][axis]
+  logic [NUM_LANES-1:0][NUM_LANES-1:0][1:0][2:0][6:0] offset_high;
+  logic [NUM_LANES-1:0][NUM_LANES-1:0][1:0][2:0][7:0] group_offset_low;
+  logic [NUM_LANES-1:0][NUM_LANES-1:0][1:0][2:0][6:0] group_offset_high;
+  logic [13:0]                          offset;
   logic [NUM_LANES-1:0][TABLE_SIZE-1:0] table_test;
-  logic [NUM_LANES-1:0][NUM_LANES-1:0]  lane_test;
   logic [NUM_LANES-1:0][NUM_LANES-1:0]  previous_test;
   logic [NUM_LANES-1:0]                 pending_test;
+  logic [(1<<NUM_LANES)-1:1][11+NUM_LANES:0] subset_sum;
+
+  function automatic logic [13:0] widen(input logic [12:0] position);
+    return {position[12], position};
+  endfunction
+
+  // lower seven bits of a - b (side 0) or b - a (side 1), with the borrow on top
+  function automatic logic [7:0] half_below(input logic [12:0] a, input logic [12:0] b, input int side);
+    return side == 0 ? {1'b0, a[6:0]} - {1'b0, b[6:0]} : {1'b0, b[6:0]} - {1'b0, a[6:0]};
+  endfunction
+
+  // upper bits of a - b (side 0) or b - a (side 1), without the borrow from below
+  function automatic logic [6:0] half_above(input logic [12:0] a, input logic [12:0] b, input int side);
+    logic [13:0] left;
+    logic [13:0] right;
+    left = widen(a);
+    right = widen(b);
+    return side == 0 ? left[13:7] - right[13:7] : right[13:7] - left[13:7];
+  endfunction
+
+  // signed difference no larger than the window
+  function automatic logic fits_window(input logic [13:0] difference, input logic [7:0] window);
+    return difference[13] || (difference[12:8] == '0 && difference[7:0] <= window);
+  endfunction
 
   function automatic logic in_window(input logic [12:0] position, input logic signed [13:0] low,
                                    input logic signed [13:0] high);
@@ -46,44 +89,137 @@ module dvf_merge_compare
     return value >= low && value <= high;
   endfunction
 
-  // WINDOW BOUNDS
-  // Each candidate carries the tag of its own event, so the window comes from that event's shadow.
+  // LOCAL WINDOW
+  // The window is registered from the shadow of the last valid candidate's event, which takes the shadow
+  // ports and the tag out of the window tests. A shadow is loaded at the start of a stream and first read
+  // here dozens of cycles later, so the copy is never stale. The first group of an event still gets the
+  // window of the event before, which is harmless because that group meets no live entry, no group ahead
+  // and no pending candidate.
   always_comb begin
+    next_tag = event_tag;
     for (int k = 0; k < NUM_LANES; k++) begin
-      window_xy[k] = candidate[k].tag ? shadow1.merge_xy : shadow0.merge_xy;
-      window_z[k] = candidate[k].tag ? shadow1.merge_z : shadow0.merge_z;
-      low_x[k] = {candidate[k].x[12], candidate[k].x} - {6'd0, window_xy[k]};
-      high_x[k] = {candidate[k].x[12], candidate[k].x} + {6'd0, window_xy[k]};
-      low_y[k] = {candidate[k].y[12], candidate[k].y} - {6'd0, window_xy[k]};
-      high_y[k] = {candidate[k].y[12], candidate[k].y} + {6'd0, window_xy[k]};
-      low_z[k] = {candidate[k].z[12], candidate[k].z} - {6'd0, window_z[k]};
-      high_z[k] = {candidate[k].z[12], candidate[k].z} + {6'd0, window_z[k]};
+      if (candidate[k].valid) begin
+        next_tag = candidate[k].tag;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      event_tag <= 1'b0;
+    end else begin
+      event_tag <= next_tag;
     end
   end
 
+  always_ff @(posedge clk) begin
+    window_xy <= next_tag ? shadow1.merge_xy : shadow0.merge_xy;
+    window_z <= next_tag ? shadow1.merge_z : shadow0.merge_z;
+  end
+
+  // WINDOW BOUNDS
+  // The bounds are put around the stored positions rather than the candidate, so that only a compare
+  // lies between the lane registers and this stage's registers.
+  always_comb begin
+    for (int e = 0; e < TABLE_SIZE; e++) begin
+      entry_low_x[e] = widen(entry_x[e]) - {6'd0, window_xy};
+      entry_high_x[e] = widen(entry_x[e]) + {6'd0, window_xy};
+      entry_low_y[e] = widen(entry_y[e]) - {6'd0, window_xy};
+      entry_high_y[e] = widen(entry_y[e]) + {6'd0, window_xy};
+      entry_low_z[e] = widen(entry_z[e]) - {6'd0, window_z};
+      entry_high_z[e] = widen(entry_z[e]) + {6'd0, window_z};
+    end
+    for (int j = 0; j < NUM_LANES; j++) begin
+      group_low_x[j] = widen(group_x[j]) - {6'd0, window_xy};
+      group_high_x[j] = widen(group_x[j]) + {6'd0, window_xy};
+      group_low_y[j] = widen(group_y[j]) - {6'd0, window_xy};
+      group_high_y[j] = widen(group_y[j]) + {6'd0, window_xy};
+      group_low_z[j] = widen(group_z[j]) - {6'd0, window_z};
+      group_high_z[j] = widen(group_z[j]) + {6'd0, window_z};
+    end
+    pending_low_x = widen(pending_x) - {6'd0, window_xy};
+    pending_high_x = widen(pending_x) + {6'd0, window_xy};
+    pending_low_y = widen(pending_y) - {6'd0, window_xy};
+    pending_high_y = widen(pending_y) + {6'd0, window_xy};
+    pending_low_z = widen(pending_z) - {6'd0, window_z};
+    pending_high_z = widen(pending_z) + {6'd0, window_z};
+  end
+
   // WINDOW TESTS
   // The group in the update stage and the pending candidate are tested too, because their results land
   // in the table only at the end of this cycle.
   always_comb begin
     for (int k = 0; k < NUM_LANES; k++) begin
-      pending_test[k] = in_window(pending_x, low_x[k], high_x[k])
-                      & in_window(pending_y, low_y[k], high_y[k])
-                      & in_window(pending_z, low_z[k], high_z[k]);
+      pending_test[k] = in_window(candidate[k].x, pending_low_x, pending_high_x)
+                      & in_window(candidate[k].y, pending_low_y, pending_high_y)
+                      & in_window(candidate[k].z, pending_low_z, pending_high_z);
       for (int e = 0; e < TABLE_SIZE; e++) begin
-        table_test[k][e] = in_window(entry_x[e], low_x[k], high_x[k])
-                         & in_window(entry_y[e], low_y[k], high_y[k])
-                         & in_window(entry_z[e], low_z[k], high_z[k]);
+        table_test[k][e] = in_window(candidate[k].x, entry_low_x[e], entry_high_x[e])
+                         & in_window(candidate[k].y, entry_low_y[e], entry_high_y[e])
+                         & in_window(candidate[k].z, entry_low_z[e], entry_high_z[e]);
       end
       for (int j = 0; j < NUM_LANES; j++) begin
-        previous_test[k][j] = in_window(group_x[j], low_x[k], high_x[k])
-                            & in_window(group_y[j], low_y[k], high_y[k])
-                            & in_window(group_z[j], low_z[k], high_z[k]);
-        if (j < k) begin
-          lane_test[k][j] = in_window(candidate[j].x, low_x[k], high_x[k])
-                          & in_window(candidate[j].y, low_y[k], high_y[k])
-                          & in_window(candidate[j].z, low_z[k], high_z[k]);
-        end else begin
-          lane_test[k][j] = 1'b0;
+        previous_test[k][j] = in_window(candidate[k].x, group_low_x[j], group_high_x[j])
+                            & in_window(candidate[k].y, group_low_y[j], group_high_y[j])
+                            & in_window(candidate[k].z, group_low_z[j], group_high_z[j]);
+      end
+    end
+  end
+
+  // TEST BETWEEN LANES OF THE GROUP
+  // The differences between the lanes are registered in two halves, and the borrow of the lower half is
+  // applied behind the register, to keep the carry chain after the lane registers short. The update
+  // stage then holds them against the window of the group's own event, which has arrived by then even if
+  // its shadow was loaded in the cycle of the compare.
+  always_comb begin
+    offset_low = '0;
+    offset_high = '0;
+    for (int k = 0; k < NUM_LANES; k++) begin
+      for (int j = 0; j < k; j++) begin
+        for (int side = 0; side < 2; side++) begin
+          offset_low[k][j][side][0] = half_below(candidate[j].x, candidate[k].x, side);
+          offset_low[k][j][side][1] = half_below(candidate[j].y, candidate[k].y, side);
+          offset_low[k][j][side][2] = half_below(candidate[j].z, candidate[k].z, side);
+          offset_high[k][j][side][0] = half_above(candidate[j].x, candidate[k].x, side);
+          offset_high[k][j][side][1] = half_above(candidate[j].y, candidate[k].y, side);
+          offset_high[k][j][side][2] = half_above(candidate[j].z, candidate[k].z, side);
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < NUM_LANES; k++) begin
+      for (int j = 0; j < k; j++) begin
+        group_offset_low[k][j] <= offset_low[k][j];
+        group_offset_high[k][j] <= offset_high[k][j];
+      end
+    end
+  end
+
+  always_comb begin
+    lane_match = '0;
+    for (int k = 0; k < NUM_LANES; k++) begin
+      for (int j = 0; j < k; j++) begin
+        lane_match[k][j] = 1'b1;
+        for (int side = 0; side < 2; side++) begin
+          for (int axis = 0; axis < 3; axis++) begin
+            offset = {group_offset_high[k][j][side][axis] - {6'd0, group_offset_low[k][j][side][axis][7]},
+                      group_offset_low[k][j][side][axis][6:0]};
+            lane_match[k][j] = lane_match[k][j] & fits_window(offset, axis == 2 ? window_z : window_xy);
+          end
+        end
+      end
+    end
+  end
+
+  // SUMS OF EVERY SUBSET OF THE GROUP
+  always_comb begin
+    for (int m = 1; m < (1 << NUM_LANES); m++) begin
+      subset_sum[m] = '0;
+      for (int k = 0; k < NUM_LANES; k++) begin
+        if (m[k]) begin
+          subset_sum[m] = subset_sum[m] + {{NUM_LANES{1'b0}}, candidate[k].score};
         end
       end
     end
@@ -107,8 +243,8 @@ module dvf_merge_compare
       group_z[k] <= candidate[k].z;
       group_score[k] <= candidate[k].score;
     end
+    group_sum <= subset_sum;
     table_match <= table_test;
-    lane_match <= lane_test;
     previous_match <= previous_test;
     pending_match <= pending_test;
   end
diff --git a/rtl/dvf_merge_sort.sv b/rtl/dvf_merge_sort.sv
index 17338f8..2482ca3 100644
--- a/rtl/dvf_merge_sort.sv
+++ b/rtl/dvf_merge_sort.sv
@@ -27,6 +27,7 @@ module dvf_merge_sort
   logic [NUM_LANES-1:0][12:0]           group_y;
   logic [NUM_LANES-1:0][12:0]           group_z;
   logic [NUM_LANES-1:0][11:0]           group_score;
+  logic [(1<<NUM_LANES)-1:1][11+NUM_LANES:0] group_sum;
   logic [NUM_LANES-1:0][TABLE_SIZE-1:0] table_match;
   logic [NUM_LANES-1:0][NUM_LANES-1:0]  lane_match;
   logic [NUM_LANES-1:0][NUM_LANES-1:0]  previous_match;
@@ -68,6 +69,7 @@ module dvf_merge_sort
     .group_y        (group_y),
     .group_z        (group_z),
     .group_score    (group_score),
+    .group_sum      (group_sum),
     .table_match    (table_match),
     .lane_match     (lane_match),
     .previous_match (previous_match),
@@ -86,6 +88,7 @@ module dvf_merge_sort
     .group_y        (group_y),
     .group_z        (group_z),
     .group_score    (group_score),
+    .group_sum      (group_sum),
     .table_match    (table_match),
     .lane_match     (lane_match),
     .previous_match (previous_match),
diff --git a/rtl/dvf_merge_table.sv b/rtl/dvf_merge_table.sv
index cc7d7ba..648a145 100644
--- a/rtl/dvf_merge_table.sv
+++ b/rtl/dvf_merge_table.sv
@@ -12,6 +12,7 @@ module dvf_merge_table
   input  logic [NUM_LANES-1:0][12:0]            group_y,
   input  logic [NUM_LANES-1:0][12:0]            group_z,
   input  logic [NUM_LANES-1:0][11:0]            group_score,
+  input  logic [(1<<NUM_LANES)-1:1][11+NUM_LANES:0] group_sum,
   input  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]  table_match,
   input  logic [NUM_LANES-1:0][NUM_LANES-1:0]   lane_match,
   input  logic [NUM_LANES-1:0][NUM_LANES-1:0]   previous_match,
@@ -33,7 +34,6 @@ module dvf_merge_table
   localparam int INDEX_BITS = $clog2(TABLE_SIZE);
   localparam int ITEMS = 2 * NUM_LANES - 1;
   localparam int SUBSETS = 1 << NUM_LANES;
-  localparam int RANK_BITS = $clog2(NUM_LANES + 1);
   localparam logic [11:0] SCORE_MAX = 12'd4095;
   localparam logic [5:0] MULT_MAX = 6'd63;
 
@@ -48,15 +48,19 @@ module dvf_merge_table
   // ORDER OF THE STORED SCORES
   logic [TABLE_SIZE-1:0][TABLE_SIZE-1:0] score_above;     // [i][j], i < j: score i > score j
   logic [TABLE_SIZE-1:0][TABLE_SIZE-1:0] evict_before;    // [i][j]: i is evicted before j
-  logic [TABLE_SIZE-1:0][RANK_BITS-1:0]  rank;            // entries below, up to NUM_LANES
-  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]  lowest;          // [r]: valid entry of rank r from the bottom
-  logic                                  lowest_seen;
-  logic [TABLE_SIZE-1:0]                 pending_first;   // pending score at the lowest entry goes before it
+  logic [TABLE_SIZE-1:0][NUM_LANES-1:0]  rank;            // [r]: more than r entries below
+  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]  lowest;          // [r]: entry of rank r from the bottom, table full
+  logic [TABLE_SIZE-1:0][TABLE_SIZE-1:0] goes_before;     // [i][j]: j is evicted before i
+  logic [NUM_LANES-1:0]                  pending_count;   // [r]: pending score beats more than r entries
+  logic [TABLE_SIZE-1:0]                 pending_beaten;  // pending score beats this entry or a lower one
+  logic                                  pending_tie;     // pending score ties an entry of lower index
+  logic                                  pending_lowest;  // pending score at the lowest entry stays lowest
 
   // SCORE TESTS
   logic [TABLE_SIZE-1:0]                 pending_above;   // pending score > entry score
   logic [TABLE_SIZE-1:0]                 pending_below;   // pending score < entry score
   logic [TABLE_SIZE-1:0]                 beats_entry;     // lane 0 score > entry score
+  logic [NUM_LANES-1:0]                  beats_count;     // [r]: lane 0 score beats more than r entries
   logic [NUM_LANES-1:0][TABLE_SIZE-1:0]  above_peak;      // lane score > entry peak
   logic [NUM_LANES-1:0][NUM_LANES-1:0]   above_lane;      // [k][j]: lane k score > lane j score
   logic [NUM_LANES-1:0]                  above_pending;   // lane score > pending score
@@ -68,9 +72,11 @@ module dvf_merge_table
 
   // SUMS OF EVERY SUBSET OF THE GROUP
   // A fold adds the candidate score, and saturation commutes with sums of positive scores, so every
-  // result is one of these sums, prepared from registers ahead of the decisions.
+  // result is one of these sums, prepared from registers ahead of the decisions. The sums of the group
+  // alone come from the compare stage, so that each of these adds two words.
   logic [TABLE_SIZE-1:0][SUBSETS-1:0][11:0]           stored_sum;   // stored score plus the subset
   logic [SUBSETS-1:0][11:0]                           pending_sum;  // pending score plus the subset
+  logic [SUBSETS-1:0][11+NUM_LANES:0]                 group_add;    // scores of the subset added
   logic [NUM_LANES-1:0][SUBSETS-1:0][11:0]            lane_sum;     // lane score plus the subset
   logic [TABLE_SIZE-1:0][NUM_LANES:0][5:0]            stored_mult;  // stored multiplicity plus a count
 
@@ -111,16 +117,10 @@ module dvf_merge_table
   logic [NUM_LANES-1:0][ITEMS-1:0][INDEX_BITS-1:0]    item_index;
   logic [NUM_LANES-1:0][ITEMS-1:0]                    item_lowest;
 
-  function automatic logic [11:0] subset_sum(input logic [11:0] base, input int subset,
-                                             input logic [NUM_LANES-1:0][11:0] scores);
-    logic [12+NUM_LANES-1:0] sum;
-    sum = {{NUM_LANES{1'b0}}, base};
-    for (int k = 0; k < NUM_LANES; k++) begin
-      if (subset[k]) begin
-        sum = sum + {{NUM_LANES{1'b0}}, scores[k]};
-      end
-    end
-    return |sum[12+NUM_LANES-1:12] ? SCORE_MAX : sum[11:0];
+  function automatic logic [11:0] subset_sum(input logic [11:0] base, input logic [11+NUM_LANES:0] group);
+    logic [12+NUM_LANES:0] sum;
+    sum = {{(NUM_LANES+1){1'b0}}, base} + {1'b0, group};
+    return |sum[12+NUM_LANES:12] ? SCORE_MAX : sum[11:0];
   endfunction
 
   function automatic logic [5:0] add_mult(input logic [5:0] base, input logic [1:0] count);
@@ -162,15 +162,36 @@ module dvf_merge_table
 
   function automatic logic [TABLE_SIZE-1:0] lowest_one(input logic [TABLE_SIZE-1:0] entries);
     logic [TABLE_SIZE-1:0] one;
-    logic seen;
-    seen = 1'b0;
     for (int e = 0; e < TABLE_SIZE; e++) begin
-      one[e] = entries[e] & !seen;
-      seen = seen | entries[e];
+      one[e] = entries[e] & ~|(entries & ((TABLE_SIZE'(1) << e) - 1'b1));
     end
     return one;
   endfunction
 
+  // Set bits are counted up to NUM_LANES as a thermometer ([r]: more than r) in a tree of gates, because
+  // a count written with adders put full adder cells into the fold loop.
+  function automatic logic [NUM_LANES-1:0] count_up(input logic [TABLE_SIZE-1:0] bits);
+    logic [TABLE_SIZE-1:0][NUM_LANES-1:0] level;
+    logic [NUM_LANES-1:0] left;
+    logic [NUM_LANES-1:0] right;
+    for (int e = 0; e < TABLE_SIZE; e++) begin
+      level[e] = NUM_LANES'(bits[e]);
+    end
+    for (int width = TABLE_SIZE / 2; width >= 1; width = width / 2) begin
+      for (int i = 0; i < width; i++) begin
+        left = level[2 * i];
+        right = level[2 * i + 1];
+        for (int r = 0; r < NUM_LANES; r++) begin
+          level[i][r] = left[r] | right[r];
+          for (int p = 0; p < r; p++) begin
+            level[i][r] = level[i][r] | (left[p] & right[r - 1 - p]);
+          end
+        end
+      end
+    end
+    return level[0];
+  endfunction
+
   function automatic logic [INDEX_BITS-1:0] encode(input logic [TABLE_SIZE-1:0] one_hot);
     logic [INDEX_BITS-1:0] index;
     index = '0;
@@ -217,25 +238,27 @@ module dvf_merge_table
       end
     end
 
-    // rank of each entry from the bottom, counted up to NUM_LANES
+    // Rank of each entry from the bottom, counted up to NUM_LANES. The order is read only to evict, when
+    // the table is full, so the valid bits are left out of it.
     for (int i = 0; i < TABLE_SIZE; i++) begin
-      rank[i] = '0;
       for (int j = 0; j < TABLE_SIZE; j++) begin
-        if (j != i && entry_valid[j] && evict_before[j][i] && rank[i] < RANK_BITS'(NUM_LANES)) begin
-          rank[i] = rank[i] + 1'b1;
-        end
+        goes_before[i][j] = j != i && evict_before[j][i];
       end
-      for (int r = 0; r < NUM_LANES; r++) begin
-        lowest[r][i] = entry_valid[i] && rank[i] == RANK_BITS'(r);
+      rank[i] = count_up(goes_before[i]);
+      lowest[0][i] = !rank[i][0];
+      for (int r = 1; r < NUM_LANES; r++) begin
+        lowest[r][i] = rank[i][r - 1] && !rank[i][r];
       end
     end
 
-    // the pending score, placed at the lowest entry, against every entry with the index as tie break
-    lowest_seen = 1'b0;
-    for (int j = 0; j < TABLE_SIZE; j++) begin
-      pending_first[j] = pending_below[j] | (!pending_above[j] & !pending_below[j] & lowest_seen);
-      lowest_seen = lowest_seen | lowest[0][j];
+    // The pending score replaces the lowest entry and stays lowest unless it also beats a second entry or
+    // ties one of lower index. This is found from the score tests alone, without the rank.
+    pending_count = count_up(pending_above & entry_valid);
+    for (int e = 0; e < TABLE_SIZE; e++) begin
+      pending_beaten[e] = |(pending_above & entry_valid & ((TABLE_SIZE'(2) << e) - 1'b1));
     end
+    pending_tie = |(~pending_above & ~pending_below & entry_valid & ~pending_beaten);
+    pending_lowest = !pending_count[SECOND] & !pending_tie;
   end
 
   // SCORE TESTS
@@ -245,6 +268,7 @@ module dvf_merge_table
       pending_below[e] = pending_score < entry_score[e];
       beats_entry[e] = group_score[0] > entry_score[e];
     end
+    beats_count = count_up(beats_entry & entry_valid);
     for (int k = 0; k < NUM_LANES; k++) begin
       for (int e = 0; e < TABLE_SIZE; e++) begin
         above_peak[k][e] = group_score[k] > entry_peak[e];
@@ -268,15 +292,19 @@ module dvf_merge_table
 
   // SUBSET SUMS
   always_comb begin
+    group_add[0] = '0;
+    for (int m = 1; m < SUBSETS; m++) begin
+      group_add[m] = group_sum[m];
+    end
     for (int m = 0; m < SUBSETS; m++) begin
       for (int e = 0; e < TABLE_SIZE; e++) begin
-        stored_sum[e][m] = subset_sum(entry_score[e], m, group_score);
+        stored_sum[e][m] = subset_sum(entry_score[e], group_add[m]);
       end
-      pending_sum[m] = subset_sum(pending_score, m, group_score);
+      pending_sum[m] = subset_sum(pending_score, group_add[m]);
       for (int r = 0; r < NUM_LANES; r++) begin
         // after a restart from lane r only later lanes can add to it
         if ((m & ((2 << r) - 1)) == 0) begin
-          lane_sum[r][m] = subset_sum(group_score[r], m, group_score);
+          lane_sum[r][m] = subset_sum('0, group_add[m | (1 << r)]);
         end else begin
           lane_sum[r][m] = '0;
         end
@@ -390,16 +418,14 @@ module dvf_merge_table
       lowest_now[k] = '0;
       beats_lowest[k] = 1'b0;
       if (k == 0 && k != LAST) begin
-        // lane 0 reads the stored order and the pending score, without selecting values
+        // Lane 0 beats the lowest entry when it beats any entry. After a pending eviction it beats the new
+        // lowest when it beats the pending score or at least two entries, so no score is selected here.
         if (!evict_pending) begin
           lowest_now[k] = lowest[0];
-          beats_lowest[k] = |(lowest[0] & beats_entry);
-        end else if (|(lowest[SECOND] & pending_first)) begin
-          lowest_now[k] = lowest[0];
-          beats_lowest[k] = above_pending[0];
+          beats_lowest[k] = |(beats_entry & entry_valid);
         end else begin
-          lowest_now[k] = lowest[SECOND];
-          beats_lowest[k] = |(lowest[SECOND] & beats_entry);
+          lowest_now[k] = pending_lowest ? lowest[0] : lowest[SECOND];
+          beats_lowest[k] = above_pending[0] | beats_count[SECOND];
         end
       end else if (k != LAST) begin
         // a middle lane compares the scores of the few entries that can be lowest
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
