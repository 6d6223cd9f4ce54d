diff --git a/rtl/dvf_control.sv b/rtl/dvf_control.sv
index 1d396ba..f580b59 100644
--- a/rtl/dvf_control.sv
+++ b/rtl/dvf_control.sv
@@ -22,7 +22,8 @@ module dvf_control
   output logic [1:0]  events_in_flight
 );
 
-  logic             loaded_toggle_q;
+  logic             loaded_toggle_q;  // commit toggle at the last edge
+  logic             pending_q;
   logic [1:0][11:0] radius;         // r_min, r_max
   logic [1:0][11:0] high_square_q;
   logic [1:0][11:0] cross_q;
@@ -94,18 +95,21 @@ module dvf_control
   end
 
   // COMMIT STATUS
-  // The loaded toggle follows the configuration reset, which also clears the commit toggle, so a
-  // commit left pending by a core reset alone still shows until a stream takes it.
+  // A commit shows as a change of the commit toggle, and sets the pending bit. A stream start clears
+  // it, except for a commit at the start's own edge, whose change is seen one edge later. Only the
+  // configuration reset clears it otherwise, so a core reset alone leaves a commit pending.
   always_ff @(posedge clk) begin
     if (cfg_rst) begin
       loaded_toggle_q <= 1'b0;
+      pending_q <= 1'b0;
     end
-    else if (stream_start) begin
+    else begin
       loaded_toggle_q <= commit_toggle;
+      pending_q <= commit_pending & ~stream_start;
     end
   end
 
-  assign commit_pending = commit_toggle ^ loaded_toggle_q;
+  assign commit_pending = pending_q | (commit_toggle ^ loaded_toggle_q);
 
   // EVENTS IN FLIGHT
   always_ff @(posedge clk) begin
diff --git a/tb/dvf_commit_edge_tb.sv b/tb/dvf_commit_edge_tb.sv
index 01c9a5f..f4f00ef 100644
--- a/tb/dvf_commit_edge_tb.sv
+++ b/tb/dvf_commit_edge_tb.sv
@@ -341,14 +341,23 @@ module dvf_commit_edge_tb #(
     core_wait(6);
   endtask
 
+  function automatic string row_text(input bit reset_row, input int earlier_commits);
+    if (reset_row)
+      return "reset";
+    else if (earlier_commits > 0)
+      return $sformatf("commit after %0d commits", earlier_commits);
+    return "commit";
+  endfunction
+
   // ONE COLLISION
   // The change is a commit or a configuration reset, and offset is the edge at which it changes the
   // committed set less the edge at which the stream starts. By the collision table a stream start sees
   // only changes at earlier edges, so the stream takes the new set when offset < 0 and the old set
   // otherwise, and the next stream always takes the new one. After a commit, STATUS stays set when the
   // stream did not take the new set. Before a configuration reset the old set is committed once more,
-  // so that the reset finds STATUS set and must clear it.
-  task automatic run_collision(input bit reset_row, input int offset, input bit tag);
+  // so that the reset finds STATUS set and must clear it. A commit may also follow earlier commits of the
+  // old set, which leave STATUS set after each of them.
+  task automatic run_collision(input bit reset_row, input int offset, input bit tag, input int earlier_commits = 0);
     set_name_t changed_set = reset_row ? RESET_VALUES : NEW;
     set_name_t stream_set = (offset < 0) ? changed_set : OLD;
     bit status_after = !reset_row && offset >= 0;
@@ -357,7 +366,7 @@ module dvf_commit_edge_tb #(
     int last_edge;
     int edge_number;
 
-    case_text = $sformatf("%s at offset %s%0d, tag %0d", reset_row ? "reset" : "commit", offset < 0 ? "-" : "+",
+    case_text = $sformatf("%s at offset %s%0d, tag %0d", row_text(reset_row, earlier_commits), offset < 0 ? "-" : "+",
                           offset < 0 ? -offset : offset, tag);
     expect_shadow(0, STALE, NEVER);
     expect_shadow(1, STALE, NEVER);
@@ -373,11 +382,16 @@ module dvf_commit_edge_tb #(
     cfg_write(ADDR_COMMIT, 32'h1);
     start_stream(!tag, OLD);
     core_wait(4);
-    if (reset_row)
+    if (reset_row) begin
       cfg_write(ADDR_COMMIT, 32'h1);
-    else
+    end else begin
+      for (int i = 0; i < earlier_commits; i++) begin
+        cfg_write(ADDR_COMMIT, 32'h1);
+        check_status(1'b1, $sformatf("after earlier commit %0d", i + 1));
+      end
       program_set(NEW);
-    check_status(reset_row, "before the collision");
+    end
+    check_status(reset_row || earlier_commits > 0, "before the collision");
 
     // Collision window
     // The commit is taken from AW and W at the cfg_clk edge two core_clk edges before its change edge,
@@ -438,16 +452,17 @@ module dvf_commit_edge_tb #(
       fail($sformatf("BUILD 0x%08h, expected NUM_LANES %0d and N_MAX %0d", build, NUM_LANES, N_MAX));
     $display("CHECKED BUILD gives NUM_LANES %0d and N_MAX %0d", build[1:0], build[13:8]);
 
-    for (int row = 0; row < 2; row++) begin
+    // rows: a commit, a configuration reset, and a commit after two commits with no stream between
+    for (int row = 0; row < 3; row++) begin
       for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
         errors_before = errors;
-        run_collision(row == 1, offset, 1'b0);
-        run_collision(row == 1, offset, 1'b1);
+        run_collision(row == 1, offset, 1'b0, row == 2 ? 2 : 0);
+        run_collision(row == 1, offset, 1'b1, row == 2 ? 2 : 0);
         if (errors == errors_before)
           $display("CHECKED %s at offset %s%0d for both tags: stream took the %s set, next stream the %s set, STATUS %0d",
-                   row == 1 ? "reset" : "commit", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
+                   row_text(row == 1, row == 2 ? 2 : 0), offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                    set_text(offset < 0 ? (row == 1 ? RESET_VALUES : NEW) : OLD),
-                   set_text(row == 1 ? RESET_VALUES : NEW), (row == 0 && offset >= 0));
+                   set_text(row == 1 ? RESET_VALUES : NEW), (row != 1 && offset >= 0));
       end
     end
 
diff --git a/tb/dvf_tb_tests.svh b/tb/dvf_tb_tests.svh
index 79db856..a1a6c3d 100644
--- a/tb/dvf_tb_tests.svh
+++ b/tb/dvf_tb_tests.svh
@@ -538,6 +538,36 @@
     wait_drained(2000);
     $display("CHECKED a write after a commit and two commits before one stream");
     check_counters(5, 0);
+    commits_without_stream();
+    check_counters(7, 0);
+  endtask
+
+  // COMMITS WITH NO STREAM BETWEEN
+  // STATUS must stay set after every commit until a stream starts, whatever the number of commits. The
+  // sets are 6 to 10 of the axi vectors, and the events 5 and 6.
+  task automatic commits_without_stream();
+    reg_check(ADDR_STATUS, 32'h0, "STATUS before the commits");
+    program_config(6);
+    reg_check(ADDR_STATUS, 32'h1, "STATUS after the first of two commits");
+    program_config(7);
+    reg_check(ADDR_STATUS, 32'h1, "STATUS after the second of two commits");
+    send_event(5);
+    wait_status_clear(1000);
+    wait_drained(2000);
+    reg_check(ADDR_STATUS, 32'h0, "STATUS after the event");
+    $display("CHECKED STATUS after each of two commits, and the stream took the second set");
+
+    program_config(8);
+    reg_check(ADDR_STATUS, 32'h1, "STATUS after the first of three commits");
+    program_config(9);
+    reg_check(ADDR_STATUS, 32'h1, "STATUS after the second of three commits");
+    program_config(10);
+    reg_check(ADDR_STATUS, 32'h1, "STATUS after the third of three commits");
+    send_event(6);
+    wait_status_clear(1000);
+    wait_drained(2000);
+    reg_check(ADDR_STATUS, 32'h0, "STATUS after the event");
+    $display("CHECKED STATUS after each of three commits, and the stream took the third set");
   endtask
 
   // CONFIGURATION CHANGE IN MID-TRAFFIC
diff --git a/tests/cases/top_axi.mem b/tests/cases/top_axi.mem
index 5b9fb96..47a52f2 100644
--- a/tests/cases/top_axi.mem
+++ b/tests/cases/top_axi.mem
@@ -6,6 +6,11 @@
 02000000000f00200206418040000306
 02000000000f01400206410040640906
 02000000000f014002064100a0000106
+02000000000f01401905010040000306
+02000000000f01400206410040320506
+02000000000f00f00206414040000306
+02000000000f014002064100c0000206
+02000000000f01401206410040460306
 03000000000000000000000000000000
 04000000000000fef285d005f4a10333
 0400000000000000f860901f006e2e86
@@ -215,3 +220,87 @@
 0500000000000000fe900982c4180080
 050000000000000001c7f5bde6168080
 0500000000000001019ff4fdf412c080
+03000000000000000000000000000007
+0400000000000001f187501211bf488c
+0400000000000001a700dffc0b11e532
+04000000000000ff71fa1029ea9e31a7
+0400000000000000c142efec05cfea6a
+0400000000000000b4a950010b41ad45
+04000000000000ff19336ffff9d0f502
+0400000000000000c0e60fe80fe14275
+0400000000000000775f90171060125c
+0400000000000000c2836fdc09317366
+04000000000000fec99d2fbbf2f1bc23
+04000000000000009bf8e028efc09e29
+04000000000000070157bffd0c9fea28
+04000000000000ff6e763fd9e951f95f
+0400000000000000907d30030d910cba
+04000000000000fea2fff02bf091a25e
+0400000000000000739ca00e02ef7de8
+0400000000000000ecc2a0060c1113ca
+04000000000000ff7ac4ffccf47fa39c
+0400000000000000a5c36fcaf810434b
+04000000000000fefec26000078119dc
+04000000000000ff8d222ff30491ad79
+040000000000000072408039ff5e5244
+04000000000000ff4f05302303a09fd2
+04000000000000ff6db430070120a1e3
+0400000000000000a0d8dff800a0e6ee
+04000000000001feb1af80020c314fe9
+0500000000000000ff9ffac208eb0380
+05000000000000000007fb80469d8280
+0500000000000000002fff01968f0280
+050000000000000000880940ac8c8280
+0500000000000000fe3009fed6600200
+0500000000000000fe1811feb82d8080
+050000000000000000bff340d02b8080
+0500000000000000ff480b3e282a0080
+0500000000000000ff780afdae278080
+0500000000000000fe200dbed4250080
+05000000000000000020018164240080
+0500000000000000ff980afdcc220080
+0500000000000000ffcffb0206210080
+05000000000000000007ff01a4200080
+0500000000000000002ffc80581d8080
+050000000000000100100041861c8080
+0300000000000000000000000000000a
+04000000000000ff933f5fd01811daca
+04000000000000fe3d1d5023058f8d4b
+04000000000000ff3796a004091e8bd8
+04000000000000fef7055ffbf3e0ace3
+04000000000000feef1e3000ffde27bc
+04000000000000fdfe39dfebf15e480c
+04000000000000024ce090450801b582
+04000000000000fe43588ff21490d3dd
+0400000000000001792a6febf1a11535
+04000000000000fd7ce07009eef15acd
+040000000000000622dd4ffff380cf1b
+04000000000000fbc4eb9ff10a607a5c
+04000000000000ffa0de204404108efb
+04000000000000fe77aac03f0ab1dc5b
+04000000000000fe88544ff2f19fac19
+04000000000000ff416b000209611c19
+04000000000000fe3112a02e03ff4243
+040000000000000132b13fecfeaf6ac9
+04000000000000f7a6778004f3cf5f17
+04000000000000ff71f81ffcf45f7eb4
+0400000000000000614bcfd2f6418c27
+04000000000000087dd58fff08711722
+04000000000000fd1c3d1ffe09103e6b
+0400000000000001e919e000115088b7
+04000000000000fc9f837fcd01df48ed
+04000000000001007b682fd706aec3c2
+0500000000000000009ffe3e490b0400
+05000000000000000177f501c3078300
+050000000000000000d8118036988280
+0500000000000000ffe80c803c958280
+050000000000000000280cc0602a0080
+0500000000000000fe900180ee298080
+0500000000000000008ffa7ec0280080
+0500000000000000009ffdfe581c8080
+050000000000000001480d80c01b0080
+05000000000000000067f9c17e180080
+0500000000000000ff100c0002140080
+050000000000000001a7fc7e16138080
+05000000000000000127f04258130080
+050000000000000100080bc066120080
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 86244fa..85b450c 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -337,6 +337,20 @@ def case_axi(lanes, rng):
     case.event(events[2], moved)
     case.event(events[3], third)
     case.event(events[4], twice)
+
+    # commits with no stream between: sets 6 to 10, events 5 and 6, from a generator of their own
+    status_rng = random.Random(30)
+    sets = [with_fields(DEFAULT, r_min=25, r_max=80), with_fields(DEFAULT, merge_xy=5, score_min=50),
+            with_fields(DEFAULT, z_window=15, weight_quality=20), with_fields(DEFAULT, merge_xy=2, weight_z=12),
+            with_fields(DEFAULT, r_min=18, score_min=70)]
+    for cfg in sets:
+        assert case.config(cfg) == len(case.configs) - 1
+    plans = [(sets[1], [twice, sets[0]]), (sets[4], [sets[1]] + sets[2:4])]
+    for taken, earlier in plans:
+        words = dense_event(status_rng, limit)
+        while not all(differ(words, other, taken, lanes) for other in earlier):
+            words = dense_event(status_rng, limit)
+        case.event(words, taken)
     return case
 
 
