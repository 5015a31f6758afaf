diff -ruN a/tb/mysid_tg_tb.sv b/tb/mysid_tg_tb.sv
--- a/tb/mysid_tg_tb.sv	2026-12-23 02:59:19.577794889 +0000
+++ b/tb/mysid_tg_tb.sv	2026-12-23 02:54:23.280175772 +0000
@@ -252,6 +252,132 @@
     last_turn[connection] = engine_frames[connection[11:10]];
   endtask
 
+  // Fixed-set watch. While every member of the set still owes segments,
+  // each frame of its engine is held to the overtake bound and to the
+  // pass-over rules of the picker.
+  localparam int OVERTAKE_BEYOND_ROUND = 6;
+  localparam int PASS_OVER_WAIT = 4;
+  localparam int SET_SETTLE_FRAMES = 5;
+  bit watch_set = 1'b0;
+  bit set_complete = 1'b0;
+  int set_engine = 0;
+  int set_members[$];
+  bit set_member[CONNECTIONS];
+  int set_left[CONNECTIONS];
+  longint unsigned set_last[CONNECTIONS];
+  longint unsigned set_frames = 0;
+  int set_pointer = -1;
+  int set_owed = -1;
+  int set_owed_by = -1;
+  int set_owed_seen = 0;
+  int set_pass_overs = 0;
+  longint unsigned set_worst_overtake = 0;
+  int set_worst_wait = 0;
+  longint unsigned set_rate_first = 0;
+  longint unsigned set_rate_last = 0;
+  longint unsigned set_rate_first_cycle = 0;
+  longint unsigned set_rate_last_cycle = 0;
+
+  // Check the frames of others that each member has waited through
+  task automatic check_set_overtakes(int index);
+    longint unsigned waited;
+    foreach (set_members[k]) begin
+      waited = set_frames - set_last[set_members[k]] + ((set_members[k] == index) ? 0 : 1);
+      if (waited > set_worst_overtake) begin
+        set_worst_overtake = waited;
+      end
+      if (waited > set_members.size() - 1 + OVERTAKE_BEYOND_ROUND) begin
+        fail($sformatf("overtake bound: connection %03h waited through %0d frames of others, limit %0d",
+                       {2'(set_engine), 10'(set_members[k])}, waited, set_members.size() - 1 + OVERTAKE_BEYOND_ROUND));
+      end
+    end
+  endtask
+
+  // Place a frame against the round-robin pointer, the last frame that was not a return.
+  // The picker's own pointer is unknown before the first frame, so in the first few
+  // frames one that lies far behind the pointer is read as a return.
+  task automatic check_set_order(int index);
+    int between;
+    int overtaken;
+    int position;
+
+    if (set_owed >= 0) begin
+      set_owed_seen++;
+      if (set_owed == index) begin
+        set_worst_wait = (set_owed_seen > set_worst_wait) ? set_owed_seen : set_worst_wait;
+        set_owed = -1;
+        return;
+      end
+      if (set_owed_seen >= PASS_OVER_WAIT) begin
+        fail($sformatf("pass-over wait: connection %03h, passed over by %03h, not among the %0d frames after it",
+                       {2'(set_engine), 10'(set_owed)}, {2'(set_engine), 10'(set_owed_by)}, PASS_OVER_WAIT));
+      end
+    end
+    if (set_pointer < 0) begin
+      set_pointer = index;
+      return;
+    end
+
+    // Count the members between the pointer and this frame
+    between = 0;
+    overtaken = -1;
+    for (int step = 1; step < CONNECTIONS; step++) begin
+      position = (set_pointer + step) % CONNECTIONS;
+      if (position == index) begin
+        break;
+      end
+      if (set_member[position] && position != set_owed) begin
+        between++;
+        overtaken = (overtaken < 0) ? position : overtaken;
+      end
+    end
+    if (between != 0 && set_frames < SET_SETTLE_FRAMES && 2 * between > set_members.size()) begin
+      return;
+    end
+    if (between > 1 || (between == 1 && set_owed >= 0)) begin
+      fail($sformatf("frame of connection %03h passes over %0d members after %03h with %0s held",
+                     {2'(set_engine), 10'(index)}, between, {2'(set_engine), 10'(set_pointer)},
+                     (set_owed >= 0) ? $sformatf("%03h", {2'(set_engine), 10'(set_owed)}) : "none"));
+    end
+    if (between == 1) begin
+      set_owed = overtaken;
+      set_owed_by = index;
+      set_owed_seen = 0;
+      set_pass_overs++;
+    end
+    set_pointer = index;
+  endtask
+
+  // Follow one frame of the watched engine
+  task automatic follow_set(byte_queue_t bytes);
+    int offset;
+    logic [11:0] connection;
+    int index;
+
+    offset = tcp_offset(bytes);
+    connection = {bytes[offset + 8], bytes[offset + 9][7:4]};
+    index = int'(connection[9:0]);
+    if (int'(connection[11:10]) != set_engine || !set_member[index] || bytes[offset + 13] != FLAGS_DATA) begin
+      return;
+    end
+    if (set_complete) begin
+      check_set_overtakes(index);
+      check_set_order(index);
+    end
+    set_frames++;
+    set_last[index] = set_frames;
+    if (set_frames == set_rate_first) begin
+      set_rate_first_cycle = cycle;
+    end
+    if (set_frames == set_rate_last) begin
+      set_rate_last_cycle = cycle;
+    end
+    set_left[index]--;
+    if (set_left[index] == 0) begin
+      set_complete = 1'b0;
+    end
+  endtask
+
   // MAC monitor
   byte_queue_t frame;
   bit in_frame = 1'b0;
@@ -349,6 +475,9 @@
           if (watch_turns) begin
             take_turn(frame);
           end
+          if (watch_set) begin
+            follow_set(frame);
+          end
           if (frames_seen % 1000 == 0) begin
             note($sformatf("%0d frames checked", frames_seen));
           end
@@ -923,6 +1052,101 @@
       check_complete("one engine, groups");
       report_rate("one engine, groups", 1'b0);
       check_counters("one engine, groups");
+      run_fixed_sets();
+    endtask
+
+    // Open a fixed set on one engine with the generator disabled, so that
+    // every member is eligible from the first pick
+    task automatic open_set(int engine, int members[$], int segments);
+      set_enable(1'b0);
+      sessions.delete();
+      set_members = members;
+      foreach (set_member[k]) begin
+        set_member[k] = 1'b0;
+      end
+      foreach (members[k]) begin
+        logic [11:0] connection;
+        int segment;
+        connection = {2'(engine), 10'(members[k])};
+        segment = 1 + k % 6;
+        sessions.push_back(connection);
+        open_session(connection, k % 4, segment, segment * segments);
+        set_member[members[k]] = 1'b1;
+        set_left[members[k]] = segments;
+        set_last[members[k]] = 0;
+      end
+      wait_commands();
+      repeat (300) @(posedge clk);
+    endtask
+
+    // Serve a fixed set on one engine alone and hold it to the bounds
+    task automatic run_set(string label, int engine, int members[$], int segments, real rate_floor = 0.0);
+      real rate;
+
+      open_set(engine, members, segments);
+      set_engine = engine;
+      set_frames = 0;
+      set_pointer = -1;
+      set_owed = -1;
+      set_pass_overs = 0;
+      set_worst_overtake = 0;
+      set_worst_wait = 0;
+      set_rate_first = 100;
+      set_rate_last = members.size() * (segments - 2);
+      set_rate_first_cycle = 0;
+      set_rate_last_cycle = 0;
+      set_complete = 1'b1;
+      watch_set = 1'b1;
+      set_enable(1'b1);
+      wait_idle(60000);
+      watch_set = 1'b0;
+      check_complete(label);
+
+      // Report the bounds and the rate while the set was whole
+      if (set_rate_last_cycle == 0) begin
+        fail($sformatf("%s: only %0d frames of the set", label, set_frames));
+      end
+      rate = real'(set_rate_last - set_rate_first) / real'(set_rate_last_cycle - set_rate_first_cycle);
+      note($sformatf("%s on engine %0d: %0d members, %.3f frames a cycle, overtaken by at most %0d frames (limit %0d)",
+                     label, engine, members.size(), rate, set_worst_overtake,
+                     members.size() - 1 + OVERTAKE_BEYOND_ROUND));
+      note($sformatf("%s on engine %0d: %0d passed over, each back within %0d frames (limit %0d)", label, engine,
+                     set_pass_overs, set_worst_wait, PASS_OVER_WAIT));
+      if (rate < rate_floor) begin
+        fail($sformatf("%s on engine %0d: %.3f frames a cycle, at least %.3f required", label, engine, rate,
+                       rate_floor));
+      end
+      foreach (sessions[k]) begin
+        send(make_close(sessions[k]));
+      end
+      wait_idle(60000);
+      check_complete($sformatf("%s, closed", label));
+    endtask
+
+    localparam real SPARSE_RATE_TARGET = 0.99;
+
+    // Sparse sets and sets of pairs on every engine alone
+    task automatic run_fixed_sets();
+      int sparse[$];
+      int pairs[$];
+      int bank_positions[4] = '{0, 25, 14, 3};
+
+      // One member in each group, banks repeating 1, 2, 3 at positions 25, 14 and 3
+      for (int g = 0; g < CONNECTIONS / 32; g++) begin
+        sparse.push_back(32 * g + bank_positions[1 + g % 3]);
+      end
+
+      // Two members in each of 16 groups, the second in rotating banks
+      for (int g = 0; g < 16; g++) begin
+        pairs.push_back(32 * g + 9);
+        pairs.push_back(32 * g + 12 + g % 4);
+      end
+
+      for (int e = 0; e < ENGINES; e++) begin
+        run_set("sparse set", e, sparse, 30, SPARSE_RATE_TARGET);
+        run_set("pairs", e, pairs, 20);
+      end
+      check_counters("fixed sets");
     endtask
 
     // Header lengths 54 to 128 bytes with VLAN tags, IPv4 and TCP options,
