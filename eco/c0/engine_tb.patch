diff -ruN a/tb/mysid_engine_tb.sv b/tb/mysid_engine_tb.sv
--- a/tb/mysid_engine_tb.sv	2026-12-23 03:46:28.820507323 +0000
+++ b/tb/mysid_engine_tb.sv	2026-12-23 03:46:28.824509177 +0000
@@ -17,6 +17,15 @@
   localparam int COMMAND_CREDIT_LATENCY = 3;
   localparam int DROP_LATENCY = 7;
   localparam int SHARED_BANK_LOSS = 5;
+  localparam int PICK_TO_DESCRIPTOR = 5;
+  localparam int CREDIT_TO_RECORD = 4;
+  localparam int GROUP_SEARCH_LAG = 2;
+  localparam int PASS_OVER_WAIT = 4;
+  localparam int COMMAND_WAIT_CYCLES = 3;
+  localparam int COMMAND_BANK_ALLOWANCE = COMMAND_WAIT_CYCLES + 1;
+  localparam int COMMAND_REACH = 7;
+  localparam int OVERTAKE_BEYOND_ROUND = 6;
+  localparam int OVERTAKE_SWEEP_CYCLES = 16;
 
   // Ports
   logic clk = 1'b0;
@@ -142,6 +151,64 @@
   int lost_slots = 0;
   descriptor_t descriptor_seen;
 
+  // Eligibility model at the ports
+  // A command changes the model CREDIT_TO_RECORD cycles after its cmd_credit,
+  // when the descriptors of every pick ahead of it have left and none after
+  // it has. A descriptor changes the model as it leaves.
+  logic [2:0] model_state[CONNECTIONS];
+  logic [27:0] model_bytes[CONNECTIONS];
+  bit model_eligible[CONNECTIONS];
+  longint eligible_since[CONNECTIONS];
+  int eligible_total = 0;
+  command_t taken_commands[$];
+  command_t credited_commands[$];
+  longint credited_cycles[$];
+
+  // Overtake bound
+  longint pick_total = 0;
+  longint overtake_mark[CONNECTIONS];
+  longint overtake_mark_cycle[CONNECTIONS];
+  longint overtake_mark_commands[CONNECTIONS];
+  longint bank_commands[BANKS];
+  bit mark_pending[CONNECTIONS];
+  longint mark_cycle[CONNECTIONS];
+  int mark_queue[$];
+  longint mark_due[$];
+  int monitor_index;
+  bit overtake_reported[CONNECTIONS];
+  longint history_cycle[$];
+  int history_eligible[$];
+  longint overtake_worst = 0;
+  int overtake_worst_connection = -1;
+  int overtake_worst_eligible = 0;
+  longint overtake_excess = 0;
+  int overtake_excess_connection = -1;
+  int overtake_excess_eligible = 0;
+  longint run_overtake_worst = 0;
+  int run_overtake_eligible = 0;
+
+  // Pass-over wait
+  bit wait_checking = 1'b0;
+  bit wait_reporting = 1'b0;
+  int round_pointer = -1;
+  int round_count = 0;
+  int owed_connections[$];
+  int owed_by[$];
+  int owed_seen[$];
+  int owed_allowance[$];
+  bit owed_enforced[$];
+  int pass_overs = 0;
+  int wait_worst = 0;
+  int wait_worst_connection = -1;
+  int barring_banks[$];
+  longint barring_credits[$];
+
+  // Descriptors per connection in a window
+  bit window_counting = 1'b0;
+  int window_counts[CONNECTIONS];
+  int last_descriptor_index = -1;
+  longint last_descriptor_cycle = 0;
+
   // Descriptor order from a reset
   bit recording = 1'b0;
   int recorded[$];
@@ -222,6 +289,13 @@
     if (order_checking) begin
       check_order(index);
     end
+    check_pass_over(index);
+    model_descriptor(descriptor);
+    if (window_counting) begin
+      window_counts[index]++;
+    end
+    last_descriptor_index = index;
+    last_descriptor_cycle = cycle;
     if (command_cycle.exists(index) && !first_descriptor_cycle.exists(index)) begin
       first_descriptor_cycle[index] = cycle;
     end
@@ -240,6 +314,311 @@
     fixed_descriptor(index);
   endfunction
 
+  // Allow a round of the others and six picks beyond it
+  function automatic longint overtake_limit(int eligible);
+    return eligible - 1 + OVERTAKE_BEYOND_ROUND;
+  endfunction
+
+  // Find the largest eligible set since a given cycle
+  function automatic int eligible_after(longint first_cycle);
+    int largest;
+    largest = eligible_total;
+    for (int k = history_cycle.size() - 1; k >= 0; k--) begin
+      if (history_eligible[k] > largest) begin
+        largest = history_eligible[k];
+      end
+      if (history_cycle[k] < first_cycle) begin
+        break;
+      end
+    end
+    return largest;
+  endfunction
+
+  // Keep the size of the eligible set over time, the last change of a cycle only
+  function automatic void note_eligible_change();
+    if (history_cycle.size() != 0 && history_cycle[history_cycle.size() - 1] == cycle) begin
+      history_eligible[history_eligible.size() - 1] = eligible_total;
+    end else begin
+      history_cycle.push_back(cycle);
+      history_eligible.push_back(eligible_total);
+    end
+    if (history_cycle.size() > 20000) begin
+      void'(history_cycle.pop_front());
+      void'(history_eligible.pop_front());
+    end
+  endfunction
+
+  // Count the commands of a bank that can still bar it
+  function automatic int commands_in_bank(int bank);
+    int count;
+    count = 0;
+    foreach (barring_banks[k]) begin
+      if (barring_banks[k] == bank) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Start the overtake count of a connection
+  function automatic void mark_overtake(int index);
+    overtake_mark[index] = pick_total;
+    overtake_mark_cycle[index] = cycle;
+    overtake_mark_commands[index] = bank_commands[index % BANKS] - commands_in_bank(index % BANKS);
+    mark_pending[index] = 1'b0;
+  endfunction
+
+  // Check the descriptors of others that an eligible connection has waited for
+  function automatic void check_overtake(int index);
+    longint count;
+    longint limit;
+    int eligible;
+
+    if (mark_pending[index]) begin
+      return;
+    end
+    count = pick_total - overtake_mark[index];
+    if (count <= overtake_worst && count <= run_overtake_worst && count <= overtake_limit(eligible_total)
+        && count - eligible_total + 1 <= overtake_excess) begin
+      return;
+    end
+    eligible = eligible_after(overtake_mark_cycle[index]);
+    limit = overtake_limit(eligible)
+            + COMMAND_BANK_ALLOWANCE * (bank_commands[index % BANKS] - overtake_mark_commands[index]);
+    if (count > overtake_worst) begin
+      overtake_worst = count;
+      overtake_worst_connection = index;
+      overtake_worst_eligible = eligible;
+    end
+    if (count - eligible + 1 > overtake_excess) begin
+      overtake_excess = count - eligible + 1;
+      overtake_excess_connection = index;
+      overtake_excess_eligible = eligible;
+    end
+    if (count > run_overtake_worst) begin
+      run_overtake_worst = count;
+      run_overtake_eligible = eligible;
+    end
+    if (count > limit && !overtake_reported[index]) begin
+      overtake_reported[index] = 1'b1;
+      fail($sformatf("overtake bound: connection %0d waited through %0d descriptors of others, limit %0d (%0d eligible)",
+                     index, count, limit, eligible));
+    end
+  endfunction
+
+  // Follow a change of eligibility in the model
+  function automatic void model_update(int index);
+    bit eligible;
+
+    eligible = (model_state[index] == STATE_OPEN && model_bytes[index] != 0) || model_state[index] == STATE_CLOSING;
+    if (eligible == model_eligible[index]) begin
+      return;
+    end
+    model_eligible[index] = eligible;
+    if (eligible) begin
+      eligible_total++;
+      eligible_since[index] = cycle;
+      mark_pending[index] = 1'b1;
+      mark_cycle[index] = cycle + PICK_TO_DESCRIPTOR;
+      mark_queue.push_back(index);
+      mark_due.push_back(mark_cycle[index]);
+      overtake_reported[index] = 1'b0;
+    end else begin
+      check_overtake(index);
+      eligible_total--;
+      mark_pending[index] = 1'b0;
+      drop_owed(index);
+    end
+    note_eligible_change();
+  endfunction
+
+  // Apply a command to the model as its record is written
+  function automatic void model_command(command_t command_word);
+    int index;
+    open_fields_t open_fields;
+    feed_fields_t feed_fields;
+    logic [28:0] bytes_left;
+
+    index = int'(command_word.connection[9:0]);
+    if (index >= CONNECTIONS) begin
+      return;
+    end
+    open_fields = command_word.fields;
+    feed_fields = command_word.fields;
+    if (command_word.opcode == OP_OPEN && open_fields.segment_size != 0) begin
+      model_state[index] = STATE_OPEN;
+      model_bytes[index] = '0;
+    end else if (command_word.opcode == OP_FEED && model_state[index] == STATE_OPEN) begin
+      bytes_left = model_bytes[index] + feed_fields.grant;
+      model_bytes[index] = bytes_left[28] ? 28'hfff_ffff : bytes_left[27:0];
+    end else if (command_word.opcode == OP_CLOSE && model_state[index] == STATE_OPEN) begin
+      model_state[index] = STATE_CLOSING;
+    end
+    model_update(index);
+  endfunction
+
+  // Apply a descriptor to the model and close the connection's overtake count
+  function automatic void model_descriptor(descriptor_t descriptor);
+    int index;
+
+    index = int'(descriptor.connection[9:0]);
+    if (!model_eligible[index] || (descriptor.flags != FLAGS_FIN && model_bytes[index] < 28'(descriptor.length))) begin
+      fail($sformatf("eligibility model: descriptor of connection %0d, held at state %0d with %0d bytes", index,
+                     model_state[index], model_bytes[index]));
+    end
+    check_overtake(index);
+    pick_total++;
+    mark_overtake(index);
+    if (descriptor.flags == FLAGS_FIN) begin
+      model_state[index] = STATE_CLOSED;
+    end else begin
+      model_bytes[index] -= 28'(descriptor.length);
+    end
+    model_update(index);
+  endfunction
+
+  // Clear the model as a core reset clears the records
+  function automatic void model_reset();
+    for (int k = 0; k < CONNECTIONS; k++) begin
+      model_state[k] = STATE_CLOSED;
+      model_bytes[k] = '0;
+      model_eligible[k] = 1'b0;
+      mark_pending[k] = 1'b0;
+    end
+    eligible_total = 0;
+    taken_commands.delete();
+    credited_commands.delete();
+    credited_cycles.delete();
+    mark_queue.delete();
+    mark_due.delete();
+    clear_pass_overs();
+    barring_banks.delete();
+    barring_credits.delete();
+    note_eligible_change();
+  endfunction
+
+  // Forget the pointer and every pass-over
+  function automatic void clear_pass_overs();
+    round_pointer = -1;
+    round_count = 0;
+    owed_connections.delete();
+    owed_by.delete();
+    owed_seen.delete();
+    owed_allowance.delete();
+    owed_enforced.delete();
+  endfunction
+
+  // Forget a pass-over whose connection is no longer eligible
+  function automatic void drop_owed(int index);
+    for (int k = owed_connections.size() - 1; k >= 0; k--) begin
+      if (owed_connections[k] == index) begin
+        owed_connections.delete(k);
+        owed_by.delete(k);
+        owed_seen.delete(k);
+        owed_allowance.delete(k);
+        owed_enforced.delete(k);
+      end
+    end
+  endfunction
+
+  // Check that a connection passed over out of round-robin order comes back soon.
+  // The round-robin pointer is the last descriptor that was not such a return.
+  // A check may open while pass-overs from before it are still owed, so in its
+  // first few descriptors one that lies behind the pointer is read as a return,
+  // and the pass-overs that they show are followed but not enforced.
+  function automatic void check_pass_over(int index);
+    int due;
+    int between;
+    int position;
+    bit returned;
+
+    if (!wait_checking) begin
+      return;
+    end
+
+    // Count the descriptors since each pass-over
+    returned = 1'b0;
+    for (int k = owed_connections.size() - 1; k >= 0; k--) begin
+      owed_seen[k]++;
+      if (owed_connections[k] == index) begin
+        if (owed_seen[k] > wait_worst) begin
+          wait_worst = owed_seen[k];
+          wait_worst_connection = index;
+        end
+        returned = 1'b1;
+      end else if (owed_seen[k] >= PASS_OVER_WAIT + owed_allowance[k]) begin
+        if (owed_enforced[k]) begin
+          fail($sformatf("pass-over wait: connection %0d, passed over by %0d, not among the %0d descriptors after it",
+                         owed_connections[k], owed_by[k], PASS_OVER_WAIT + owed_allowance[k]));
+        end
+        drop_owed(owed_connections[k]);
+      end
+    end
+    if (returned) begin
+      drop_owed(index);
+      return;
+    end
+
+    // Find the eligible connections that this descriptor overtook in round-robin order
+    if (round_pointer >= 0) begin
+      due = -1;
+      between = 0;
+      for (int step = 1; step < CONNECTIONS; step++) begin
+        position = (round_pointer + step) % CONNECTIONS;
+        if (position == index || (due >= 0 && round_count > PASS_OVER_WAIT)) begin
+          break;
+        end
+        if (model_eligible[position] && eligible_since[position] + PICK_TO_DESCRIPTOR + GROUP_SEARCH_LAG <= cycle
+            && !(position inside {owed_connections})) begin
+          due = (due < 0) ? position : due;
+          between++;
+        end
+      end
+      if (round_count <= PASS_OVER_WAIT && 2 * between > eligible_total) begin
+        round_count++;
+        return;
+      end
+      if (due >= 0) begin
+        owed_connections.push_back(due);
+        owed_by.push_back(index);
+        owed_seen.push_back(0);
+        owed_allowance.push_back(COMMAND_BANK_ALLOWANCE * commands_in_bank(due % BANKS));
+        owed_enforced.push_back(round_count > PASS_OVER_WAIT);
+        pass_overs += (round_count > PASS_OVER_WAIT);
+      end
+    end
+    round_count++;
+    round_pointer = index;
+  endfunction
+
+  // Start and stop the pass-over check around a fixed set
+  function automatic void check_waits(bit enable);
+    wait_checking = enable;
+    wait_reporting = 1'b1;
+    clear_pass_overs();
+  endfunction
+
+  // Report both bounds since the last report, then start again
+  task automatic report_bounds(string label);
+    note($sformatf("%s: overtaken by at most %0d descriptors of others (connection %0d, %0d eligible)", label,
+                   overtake_worst, overtake_worst_connection, overtake_worst_eligible));
+    note($sformatf("%s: at most %0d descriptors beyond a round (connection %0d, %0d eligible)", label, overtake_excess,
+                   overtake_excess_connection, overtake_excess_eligible));
+    if (wait_reporting) begin
+      note($sformatf("%s: %0d connections passed over, each back within %0d descriptors (connection %0d)", label,
+                     pass_overs, wait_worst, wait_worst_connection));
+    end
+    overtake_worst = 0;
+    overtake_worst_connection = -1;
+    overtake_worst_eligible = 0;
+    overtake_excess = 0;
+    overtake_excess_connection = -1;
+    overtake_excess_eligible = 0;
+    pass_overs = 0;
+    wait_worst = 0;
+    wait_worst_connection = -1;
+  endtask
+
   // Monitor and top side of both credit links
   // Bench state changes at once so that later steps of the same edge see it.
   // The dut's inputs change by nonblocking assignment, after the dut has sampled them.
@@ -255,6 +634,7 @@
       reset_cycles++;
       if (reset_cycles == 1) begin
         scoreboard.reset();
+        model_reset();
       end
       if (reset_cycles > RESET_SETTLE) begin
         if (desc_valid === 1'b1 || cmd_credit === 1'b1 || cmd_dropped === 1'b1 || cmd_aborted === 1'b1) begin
@@ -276,6 +656,25 @@
         reset_cycles = 0;
       end
 
+      // Apply commands whose records are now written
+      while (credited_cycles.size() != 0 && credited_cycles[0] <= cycle) begin
+        void'(credited_cycles.pop_front());
+        model_command(credited_commands.pop_front());
+      end
+
+      // Start the overtake counts of newly eligible connections
+      while (mark_due.size() != 0 && mark_due[0] <= cycle) begin
+        void'(mark_due.pop_front());
+        monitor_index = mark_queue.pop_front();
+        if (mark_pending[monitor_index] && mark_cycle[monitor_index] <= cycle) begin
+          mark_overtake(monitor_index);
+        end
+      end
+      while (barring_credits.size() != 0 && barring_credits[0] >= 0 && barring_credits[0] + COMMAND_REACH < cycle) begin
+        void'(barring_credits.pop_front());
+        void'(barring_banks.pop_front());
+      end
+
       // Take command credits
       if (cmd_credit) begin
         credit_pulses++;
@@ -293,6 +692,16 @@
           end else begin
             last_credit_latency = cycle - command_sent_cycles.pop_front();
           end
+          if (taken_commands.size() != 0) begin
+            credited_commands.push_back(taken_commands.pop_front());
+            credited_cycles.push_back(cycle + CREDIT_TO_RECORD);
+          end
+          foreach (barring_credits[k]) begin
+            if (barring_credits[k] < 0) begin
+              barring_credits[k] = cycle;
+              break;
+            end
+          end
         end
         if (command_credits > ENGINE_COMMAND_CREDITS) begin
           fail($sformatf("bench holds %0d command credits", command_credits));
@@ -304,6 +713,15 @@
         command_credits--;
         command_sent_cycles.push_back(cycle);
         scoreboard.command(command_t'(cmd_data));
+        taken_commands.push_back(command_t'(cmd_data));
+        barring_banks.push_back(int'(cmd_data[113:112]));
+        barring_credits.push_back(-1);
+        bank_commands[int'(cmd_data[113:112])]++;
+        foreach (owed_connections[k]) begin
+          if (owed_connections[k] % BANKS == int'(cmd_data[113:112])) begin
+            owed_allowance[k] += COMMAND_BANK_ALLOWANCE;
+          end
+        end
         command_cycle[int'(cmd_data[121:112])] = cycle;
         first_descriptor_cycle.delete(int'(cmd_data[121:112]));
       end
@@ -349,6 +767,15 @@
       end
       enable_low_cycles = cmd_enable ? 0 : enable_low_cycles + 1;
 
+      // Sweep the eligible connections for overtake counts beyond the limit
+      if (cycle % OVERTAKE_SWEEP_CYCLES == 0) begin
+        for (int k = 0; k < CONNECTIONS; k++) begin
+          if (model_eligible[k]) begin
+            check_overtake(k);
+          end
+        end
+      end
+
       // Pop the top FIFO and return credits
       if (fifo_count != 0 && link_random_below(100) < pop_percent) begin
         fifo_count--;
@@ -1275,7 +1702,8 @@
   localparam int SPARSE_SETTLE_CYCLES = 200;
   localparam int SPARSE_WINDOW_CYCLES = 3000;
   localparam real SPARSE_121_RATE_MIN = 0.74;
-  localparam real SPARSE_123_RATE_MIN = 0.74;
+  // C0 takes the set with three distinct banks to its target of 0.99 (specification, section Revision C0, Rates)
+  localparam real SPARSE_123_RATE_MIN = 0.99;
   localparam int FULL_GRANT = 28'hfff_ffff;
 
   // Overtake count of a fixed set at the ports
@@ -1555,6 +1983,292 @@
     end
   endtask
 
+  // Wait for a descriptor of one connection
+  task automatic wait_descriptor(int index, int limit = 2000);
+    for (int waited = 0; !(last_descriptor_index == index && last_descriptor_cycle == cycle); waited++) begin
+      if (waited > limit) begin
+        fail($sformatf("no descriptor of connection %0d in %0d cycles", index, limit));
+        return;
+      end
+      wait_cycles(1);
+    end
+  endtask
+
+  // Give one connection per 32-bit group, in the banks that repeat with the group
+  function automatic void spread_members(ref int members[$], input int banks[$], input int position_step,
+                                         input int position_first);
+    members.delete();
+    for (int g = 0; g < CONNECTIONS / 32; g++) begin
+      members.push_back(32 * g + 4 * ((position_step * g + position_first) % 8) + banks[g % banks.size()]);
+    end
+  endfunction
+
+  // Count the descriptors of a fixed set over a window of cycles.
+  // A FEED without bytes for another connection is sent at a fixed period when asked.
+  task automatic hold_set(string label, int members[$], int window, output real rate, input int command_index = -1,
+                          input int command_period = 0);
+    longint first_count;
+    string counts;
+
+    if (command_index >= 0) begin
+      open_connection(command_index, 64);
+    end
+    open_set(members);
+    wait_cycles(200);
+    check_waits(1'b1);
+
+    // Count over the window
+    foreach (window_counts[k]) begin
+      window_counts[k] = 0;
+    end
+    window_counting = 1'b1;
+    first_count = descriptor_count;
+    for (int k = 0; k < window; k++) begin
+      if (command_period > 0 && k % command_period == 0) begin
+        feed(command_index, 0);
+      end
+      wait_cycles(1);
+    end
+    window_counting = 1'b0;
+    rate = real'(descriptor_count - first_count) / real'(window);
+
+    // Check that every member stayed eligible and was served
+    counts = "";
+    foreach (members[k]) begin
+      if (!model_eligible[members[k]]) begin
+        fail($sformatf("%s: connection %0d ran out of its grant in the window", label, members[k]));
+      end
+      if (window_counts[members[k]] == 0) begin
+        fail($sformatf("%s: connection %0d got no descriptor in %0d cycles", label, members[k], window));
+      end
+      if (members.size() <= 8) begin
+        counts = $sformatf("%s %0d:%0d", counts, members[k], window_counts[members[k]]);
+      end
+    end
+    note($sformatf("%s: %0d descriptors in a window of %0d cycles, %0.3f a cycle%s", label,
+                   descriptor_count - first_count, window, rate, counts));
+    check_waits(1'b0);
+    close_set(members);
+  endtask
+
+  // Rate of every row of the rate table
+  task automatic test_rates();
+    int members[$];
+    real rate;
+
+    start_engine();
+
+    // Sparse set, banks 1, 2, 3
+    spread_members(members, '{1, 2, 3}, 5, 1);
+    hold_set("one connection per group, banks 1, 2, 3", members, 12000, rate);
+    $display("FIGURE sparse_descriptors_per_cycle %0.3f", rate);
+    report_bounds("sparse set");
+
+    // One connection
+    hold_set("connection 7 alone", '{7}, 4000, rate);
+    $display("FIGURE single_descriptors_per_cycle %0.3f", rate);
+    report_bounds("one connection");
+
+    // Two connections in two banks
+    hold_set("connections 20 and 21", '{20, 21}, 4000, rate);
+    $display("FIGURE two_banks_descriptors_per_cycle %0.3f", rate);
+    report_bounds("two banks");
+
+    // Dense set
+    members.delete();
+    for (int index = 100; index < 132; index++) begin
+      members.push_back(index);
+    end
+    hold_set("connections 100 to 131", members, 4000, rate);
+    $display("FIGURE dense_descriptors_per_cycle %0.3f", rate);
+    report_bounds("dense set");
+
+    // Three and four connections in one bank
+    hold_set("connections 105, 109 and 113", '{105, 109, 113}, 4000, rate);
+    $display("FIGURE three_in_bank_descriptors_per_cycle %0.3f", rate);
+    report_bounds("three in one bank");
+    hold_set("connections 0, 4, 8 and 12", '{0, 4, 8, 12}, 4000, rate);
+    $display("FIGURE four_in_bank_descriptors_per_cycle %0.3f", rate);
+    report_bounds("four in one bank");
+
+    // Sparse set, banks 1, 2, 1
+    spread_members(members, '{1, 2, 1}, 3, 2);
+    hold_set("one connection per group, banks 1, 2, 1", members, 4000, rate);
+    $display("FIGURE banks_121_descriptors_per_cycle %0.3f", rate);
+    report_bounds("banks 1, 2, 1");
+
+    // Streaming connection beside commands for its bank
+    hold_set("connection 8 alone, a FEED for connection 12 every 64 cycles", '{8}, 6400, rate, 12, 64);
+    $display("FIGURE streaming_descriptors_per_cycle %0.3f", rate);
+    report_bounds("streaming");
+  endtask
+
+  // New eligible connections in the groups ahead of a swapping sparse set
+  task automatic swap_arrivals(int members[$]);
+    int extras[4];
+    int extra;
+    longint latency;
+    longint worst;
+
+    for (int b = 0; b < BANKS; b++) begin
+      extras[b] = 32 * ((16 + 5 * b) % 32) + 4 * ((5 * ((16 + 5 * b) % 32) + 5) % 8) + b;
+      open_connection(extras[b], 64);
+    end
+    open_set(members);
+    wait_cycles(200);
+    check_waits(1'b1);
+    worst = 0;
+    for (int trial = 0; trial < 128; trial++) begin
+      extra = extras[trial / 32];
+      wait_descriptor(members[0]);
+      wait_cycles(trial % 32);
+      first_descriptor_cycle.delete(extra);
+      feed(extra, 64);
+      wait_cycles(1);
+      for (int waited = 0; !first_descriptor_cycle.exists(extra); waited++) begin
+        if (waited > 300) begin
+          fail($sformatf("connection %0d fed beside the sparse set, no descriptor in 300 cycles", extra));
+          break;
+        end
+        wait_cycles(1);
+      end
+      if (first_descriptor_cycle.exists(extra)) begin
+        latency = first_descriptor_cycle[extra] - command_cycle[extra];
+        worst = (latency > worst) ? latency : worst;
+      end
+      if (trial % 32 == 31) begin
+        note($sformatf("connection %0d in bank %0d fed at 32 phases of the sparse set, served within %0d cycles",
+                       extra, trial / 32, worst));
+      end
+    end
+    check_waits(1'b0);
+    close_set(members);
+  endtask
+
+  // Commands for each bank at every phase of a swapping sparse set
+  task automatic swap_commands(int members[$]);
+    int bystanders[4];
+    longint worst;
+
+    for (int b = 0; b < BANKS; b++) begin
+      bystanders[b] = 32 * ((8 + 9 * b) % 32) + 4 * ((5 * ((8 + 9 * b) % 32) + 5) % 8) + b;
+      open_connection(bystanders[b], 64);
+    end
+    open_set(members);
+    wait_cycles(200);
+    check_waits(1'b1);
+    for (int b = 0; b < BANKS; b++) begin
+      worst = 0;
+      for (int phase = 0; phase < 32; phase++) begin
+        wait_descriptor(members[0]);
+        wait_cycles(phase);
+        feed(bystanders[b], 0);
+        wait_commands();
+        worst = (last_credit_latency > worst) ? last_credit_latency : worst;
+        if (last_credit_latency > COMMAND_CREDIT_LATENCY + COMMAND_WAIT_CYCLES) begin
+          fail($sformatf("FEED for connection %0d beside the sparse set: credit after %0d cycles", bystanders[b],
+                         last_credit_latency));
+        end
+      end
+      note($sformatf("commands for bank %0d at 32 phases of the sparse set, credit within %0d cycles", b, worst));
+    end
+    check_waits(1'b0);
+    close_set(members);
+  endtask
+
+  // Core resets at phases of a swapping sparse set, then the set again at once after the sweep
+  task automatic swap_resets(int members[$]);
+    longint first_count;
+    real rate;
+    real lowest;
+
+    for (int length = 2; length <= 4; length++) begin
+      lowest = 1.0;
+      for (int phase = 0; phase < 6; phase++) begin
+        open_set(members);
+        wait_cycles(100);
+        wait_descriptor(members[0]);
+        wait_cycles(phase);
+        rst_n = 1'b0;
+        wait_cycles(length);
+        send_queue.delete();
+        observed_drops = 0;
+        observed_aborts = 0;
+        rst_n = 1'b1;
+        wait_credits();
+
+        // Reopen the set with picks enabled, so that swaps start with its first picks
+        foreach (members[k]) begin
+          open_connection(members[k], 64);
+          feed(members[k], 28'hfff_ffff);
+        end
+        wait_descriptor(members[members.size() - 1], 400);
+        wait_cycles(50);
+        check_waits(1'b1);
+        first_count = descriptor_count;
+        wait_cycles(400);
+        rate = real'(descriptor_count - first_count) / 400.0;
+        lowest = (rate < lowest) ? rate : lowest;
+        check_waits(1'b0);
+        close_set(members);
+      end
+      note($sformatf("resets of %0d cycles at 6 phases of the sparse set, lowest rate after %0.3f", length, lowest));
+    end
+  endtask
+
+  // Sets of the review findings and swaps meeting arrivals, commands and resets
+  task automatic test_swaps();
+    int members[$];
+    real rate;
+
+    start_engine();
+
+    hold_set("finding C1, connections 0, 5, 10, 32, 36 and 67", '{0, 5, 10, 32, 36, 67}, 4000, rate);
+    report_bounds("finding C1");
+    hold_set("finding C2, connections 0, 4, 9, 32, 66, 96 and 131", '{0, 4, 9, 32, 66, 96, 131}, 4000, rate);
+    report_bounds("finding C2");
+    spread_members(members, '{1, 2, 1}, 7, 3);
+    hold_set("finding C4, one connection per group, banks 1, 2, 1", members, 4000, rate);
+    report_bounds("finding C4");
+
+    // Swaps that meet a full starvation register
+    members = '{1, 8, 9, 19, 145, 195, 238, 287, 316, 408, 473, 507, 517, 575, 594, 628, 667, 681, 752, 792, 815, 859,
+                891, 934, 981};
+    hold_set("four connections in group 0 and a sparse tail", members, 4000, rate);
+    report_bounds("full register");
+
+    spread_members(members, '{1, 2, 3}, 5, 1);
+    swap_arrivals(members);
+    report_bounds("arrivals in the groups ahead");
+    swap_commands(members);
+    report_bounds("commands during swaps");
+    swap_resets(members);
+    report_bounds("resets during swaps");
+
+    // Check the later bit in order after a masked natural bit.
+    // Connection 20, 864 or 0 holds the natural bit's bank at write-back three picks later.
+    expect_order_from_reset("later bit allowed, second of the current group", '{20, 21, 22, 24, 29},
+                            '{20, 21, 22, 29, 24, 20, 22, 21, 29, 24, 20, 22});
+    expect_order_from_reset("later bit masked, second of the current group", '{20, 21, 22, 24, 28},
+                            '{20, 21, 22, 24, 28, 20, 21, 22, 24, 28, 20, 21});
+    expect_order_from_reset("later bit second of the next group", '{0, 1, 2, 56, 58},
+                            '{0, 1, 2, 58, 56, 0, 1, 2, 58, 56, 0, 1});
+    expect_order_from_reset("later bit first of the group after the next", '{0, 1, 2, 60, 65},
+                            '{0, 1, 2, 65, 60, 0, 2, 1, 65, 60, 0, 2});
+    expect_order_from_reset("later bit 31 of the group after the next", '{864, 865, 866, 924, 959},
+                            '{864, 865, 866, 959, 924, 864, 865, 866, 959, 924, 864, 865});
+    expect_order_from_reset("one group wrapping round onto itself", '{23, 31},
+                            '{23, 31, 23, 23, 31, 23, 31, 23, 31, 31, 23, 31});
+    expect_order_from_reset("two groups and no group after the next", '{7, 75},
+                            '{7, 75, 7, 75, 7, 75, 7, 75, 7, 75, 7, 75});
+    expect_order_from_reset("eight connections of group 30", '{965, 972, 981, 985, 993, 995, 1013, 1018},
+                            '{965, 972, 981, 985, 995, 993, 1018, 1013, 972, 965, 981, 985});
+
+    // No swap comes up in the first twelve picks of these sets, so C0 keeps their A0 order
+    expect_late_bar_orders();
+    report_bounds("later bits");
+  endtask
+
   // Open a set with grants that outlast any window, and start picks
   task automatic open_set(int members[$]);
     cmd_enable = 1'b0;
@@ -1680,6 +2394,8 @@
       "illegal": test_illegal();
       "reset": test_reset();
       "random": test_random();
+      "rates": test_rates();
+      "swaps": test_swaps();
       "fixed_set": test_fixed_set();
       "sparse_states": test_sparse_states();
       "pick_order": test_pick_order();
@@ -1704,6 +2420,9 @@
       run_test(test_name);
     end
 
+    report_bounds(test_name);
+    note($sformatf("overtaken by at most %0d descriptors of others in the run (%0d eligible)", run_overtake_worst,
+                   run_overtake_eligible));
     $display("[%0d] %s: %0d descriptors, %0d drops, %0d aborts", cycle, test_name, descriptor_count,
              observed_drops, observed_aborts);
     if (error_count != 0) begin
