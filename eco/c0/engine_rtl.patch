diff -ruN a/rtl/engine/mysid_engine_picker.sv b/rtl/engine/mysid_engine_picker.sv
--- a/rtl/engine/mysid_engine_picker.sv	2026-12-23 02:59:10.740472245 +0000
+++ b/rtl/engine/mysid_engine_picker.sv	2026-12-23 02:59:10.743805780 +0000
@@ -29,10 +29,13 @@
   logic [GROUPS-1:0] current_above;
   logic [31:0] remaining;
 
-  // P1 state: next group that holds an eligible bit
+  // P1 state: the next two groups that hold an eligible bit
   logic [GROUP_BITS-1:0] next_group;
   logic [GROUPS-1:0] next_one_hot;
   logic [GROUPS-1:0] next_above;
+  logic [GROUP_BITS-1:0] second_group;
+  logic [GROUPS-1:0] second_one_hot;
+  logic [GROUPS-1:0] second_above;
 
   // Starved connection, and the bank barred after its late pick
   logic starve_valid;
@@ -49,16 +52,19 @@
 
   assign any_eligible = |group_any;
 
-  // Select the words of both groups
+  // Select the words of the three groups
   logic [31:0] word_current;
   logic [31:0] word_next;
+  logic [31:0] word_second;
 
   always_comb begin
     word_current = '0;
     word_next = '0;
+    word_second = '0;
     for (int group = 0; group < GROUPS; group++) begin
       word_current = word_current | ({32{current_one_hot[group]}} & padded[group*32 +: 32]);
       word_next = word_next | ({32{next_one_hot[group]}} & padded[group*32 +: 32]);
+      word_second = word_second | ({32{second_one_hot[group]}} & padded[group*32 +: 32]);
     end
   end
 
@@ -79,6 +85,7 @@
   logic [31:0] write_position;
   logic [31:0] allow_current;
   logic [31:0] allow_next;
+  logic [31:0] allow_second;
 
   assign write_position = 32'b1 << write_index[4:0];
 
@@ -87,21 +94,29 @@
   logic [BANKS-1:0] current_open;
   logic [BANKS-1:0] next_free;
   logic [BANKS-1:0] next_open;
+  logic [BANKS-1:0] second_free;
+  logic [BANKS-1:0] second_open;
 
   assign current_free = bank_free & ~(late_bar & {BANKS{current_group != late_index[INDEX_BITS-1:5]}});
   assign current_open = current_free & ~write_bank;
   assign next_free = bank_free & ~(late_bar & {BANKS{next_group != late_index[INDEX_BITS-1:5]}});
   assign next_open = next_free & ~write_bank;
+  assign second_free = bank_free & ~(late_bar & {BANKS{second_group != late_index[INDEX_BITS-1:5]}});
+  assign second_open = second_free & ~write_bank;
 
   always_comb begin
     allow_current = {8{current_open}};
     allow_next = {8{next_open}};
+    allow_second = {8{second_open}};
     if (write_valid && (write_index[INDEX_BITS-1:5] == current_group)) begin
       allow_current = allow_current | (write_position & {8{current_free}});
     end
     if (write_valid && (write_index[INDEX_BITS-1:5] == next_group)) begin
       allow_next = allow_next | (write_position & {8{next_free}});
     end
+    if (write_valid && (write_index[INDEX_BITS-1:5] == second_group)) begin
+      allow_second = allow_second | (write_position & {8{next_free}});
+    end
   end
 
   // Spread the set bits upwards in log steps, counting one and two of them
@@ -140,7 +155,7 @@
     return {later[0], pair[0], found[0], masked[0]};
   endfunction
 
-  // P2: first two eligible bits after the last index, and the first of the next group
+  // P2: first two eligible bits after the last index, and the first of each group ahead
   logic [31:0] current_request;
   logic [31:0] current_one;
   logic [31:0] current_two;
@@ -158,6 +173,12 @@
   logic next_pair;
   logic next_masked;
   logic next_later_allowed;
+  logic [31:0] second_first;
+  logic [31:0] second_after;
+  logic second_any;
+  logic second_masked;
+  logic second_apart;
+  logic second_found;
 
   assign current_request = word_current & remaining;
   assign {current_two, current_one} = spread_two(current_request);
@@ -169,6 +190,24 @@
   assign next_second = word_next & (next_one << 1) & ~(next_two << 1);
   assign {next_later_allowed, next_pair, next_found, next_masked} = tally(word_next, allow_next);
 
+  mysid_engine_first #(
+    .WIDTH(32)
+  ) u_second_first (
+    .request(word_second),
+    .first(second_first),
+    .above(second_after),
+    .found(second_any)
+  );
+
+  // Check the first bit of the second group against the masks
+  assign second_masked = |(second_first & ~allow_second);
+
+  // Ignore a second group that repeats the current or the next group.
+  // P1 repeats the next group there when its search one cycle old does not
+  // follow on from the new next group.
+  assign second_apart = (second_group != current_group) && (second_group != next_group);
+  assign second_found = second_any && second_apart;
+
   // Take the first eligible bit, which the masks may hide
   logic [31:0] natural_first;
   logic [4:0] natural_position;
@@ -189,7 +228,7 @@
     .binary(natural_position)
   );
 
-  // Take the eligible bit after it, in its own group or else in the next group.
+  // Take the eligible bit after it, in its own group or else in the group that follows.
   // A next group that wraps back to the current one holds no later bit unless one lies up to the last index.
   logic wrap_back;
   logic later_found;
@@ -214,12 +253,18 @@
       later_first = next_first;
       later_after = next_one << 1;
       later_group = next_group;
-    end else begin
-      later_found = next_pair;
+    end else if (next_pair) begin
+      later_found = 1'b1;
       later_allowed = next_later_allowed;
       later_first = next_second;
       later_after = next_two << 1;
       later_group = next_group;
+    end else begin
+      later_found = second_found;
+      later_allowed = !second_masked;
+      later_first = second_first;
+      later_after = second_after;
+      later_group = second_group;
     end
   end
 
@@ -238,6 +283,7 @@
   logic pass_over;
   logic take_later;
   logic stop_at_natural;
+  logic swap_group;
   logic switch_group;
 
   assign starve_ready = starve_valid && !command_bar[starve_index[1:0]] && (!write_bank[starve_index[1:0]] || (write_index == starve_index));
@@ -255,19 +301,22 @@
   // a pick waits in front of the next group's first bit, which passes over
   // nothing that the register does not hold.
   logic lone_masked;
+  logic lone_next_masked;
   logic beyond;
 
   assign lone_masked = |(current_request & ~allow_current);
+  assign lone_next_masked = |(word_next & ~allow_next);
+  assign swap_group = advance && !current_found && !next_pair && lone_next_masked && !starve_valid && second_found;
 
   always_comb begin
     if (current_found) begin
       switch_group = advance && !current_pair && lone_masked && !starve_valid && next_found && !wrap_back;
     end else begin
-      switch_group = advance && next_found;
+      switch_group = advance && next_found && !swap_group;
     end
   end
 
-  assign beyond = switch_group && current_found;
+  assign beyond = swap_group || (switch_group && current_found);
   assign stop_at_natural = take_natural || (pass_over && !beyond);
   assign pick_valid = pick_allowed && (starve_ready || take_natural || take_later);
 
@@ -326,6 +375,9 @@
     if (!reset_n) begin
       current_one_hot <= '0;
       current_above <= '1;
+    end else if (swap_group) begin
+      current_one_hot <= second_one_hot;
+      current_above <= second_above;
     end else if (switch_group) begin
       current_one_hot <= next_one_hot;
       current_above <= next_above;
@@ -333,7 +385,9 @@
   end
 
   always_ff @(posedge clk) begin
-    if (switch_group) begin
+    if (swap_group) begin
+      current_group <= second_group;
+    end else if (switch_group) begin
       current_group <= next_group;
     end
     if (take_later) begin
@@ -342,49 +396,31 @@
       remaining <= current_one << 1;
     end else if (stop_at_natural) begin
       remaining <= next_one << 1;
-    end else if (switch_group) begin
+    end else if (switch_group || swap_group) begin
       remaining <= '1;
     end
   end
 
-  // P1: search the groups after the one that P2 holds next cycle
-  logic [GROUPS-1:0] stay_first;
-  logic [GROUPS-1:0] stay_above;
-  logic stay_found;
-  logic [GROUPS-1:0] switch_first;
-  logic [GROUPS-1:0] switch_above;
-  logic switch_found;
+  // P1: search the group after each group that P2 or P1 holds
+  localparam int CURRENT = 0;
+  localparam int NEXT = 1;
+  localparam int SECOND = 2;
+
+  logic [GROUPS-1:0] base_above [3];
+
+  assign base_above[CURRENT] = current_above;
+  assign base_above[NEXT] = next_above;
+  assign base_above[SECOND] = second_above;
+
+  // Search from the lowest group when a search runs past the last group
   logic [GROUPS-1:0] wrap_first;
   logic [GROUPS-1:0] wrap_above;
+  logic [GROUP_BITS-1:0] wrap_group;
 
   // The search gives an all-zero one-hot when it finds no group
   /* verilator lint_off UNUSEDSIGNAL */
   logic wrap_found;
   /* verilator lint_on UNUSEDSIGNAL */
-  logic [GROUP_BITS-1:0] stay_group;
-  logic [GROUP_BITS-1:0] switch_group_index;
-  logic [GROUP_BITS-1:0] wrap_group;
-  logic [GROUPS-1:0] found_one_hot;
-  logic [GROUPS-1:0] found_above;
-  logic [GROUP_BITS-1:0] found_group;
-
-  mysid_engine_first #(
-    .WIDTH(GROUPS)
-  ) u_stay_first (
-    .request(group_any & current_above),
-    .first(stay_first),
-    .above(stay_above),
-    .found(stay_found)
-  );
-
-  mysid_engine_first #(
-    .WIDTH(GROUPS)
-  ) u_switch_first (
-    .request(group_any & next_above),
-    .first(switch_first),
-    .above(switch_above),
-    .found(switch_found)
-  );
 
   mysid_engine_first #(
     .WIDTH(GROUPS)
@@ -398,55 +434,113 @@
   mysid_engine_encoder #(
     .WIDTH(GROUPS),
     .BITS(GROUP_BITS)
-  ) u_stay_group (
-    .one_hot(stay_first),
-    .binary(stay_group)
-  );
-
-  mysid_engine_encoder #(
-    .WIDTH(GROUPS),
-    .BITS(GROUP_BITS)
-  ) u_switch_group (
-    .one_hot(switch_first),
-    .binary(switch_group_index)
-  );
-
-  mysid_engine_encoder #(
-    .WIDTH(GROUPS),
-    .BITS(GROUP_BITS)
   ) u_wrap_group (
     .one_hot(wrap_first),
     .binary(wrap_group)
   );
 
-  // Select late, since switch_group settles last
+  // Find the first group after each base
+  logic [GROUPS-1:0] ahead_one_hot [3];
+  logic [GROUPS-1:0] ahead_above [3];
+  logic [GROUP_BITS-1:0] ahead_group [3];
+
+  for (genvar base = 0; base < 3; base++) begin : g_base
+    logic [GROUPS-1:0] near_one_hot;
+    logic [GROUPS-1:0] near_above;
+    logic near_found;
+    logic [GROUP_BITS-1:0] near_group;
+
+    mysid_engine_first #(
+      .WIDTH(GROUPS)
+    ) u_near (
+      .request(group_any & base_above[base]),
+      .first(near_one_hot),
+      .above(near_above),
+      .found(near_found)
+    );
+
+    mysid_engine_encoder #(
+      .WIDTH(GROUPS),
+      .BITS(GROUP_BITS)
+    ) u_near_group (
+      .one_hot(near_one_hot),
+      .binary(near_group)
+    );
+
+    assign ahead_one_hot[base] = near_found ? near_one_hot : wrap_first;
+    assign ahead_above[base] = near_found ? near_above : wrap_above;
+    assign ahead_group[base] = near_found ? near_group : wrap_group;
+  end
+
+  // Take as the second group the search one cycle old after the new next group.
+  // Where the new next group is not the group that this search started from,
+  // repeat the next group, which P2 ignores.
+  logic stay_follows;
+  logic switch_follows;
+  logic [GROUPS-1:0] stay_second_one_hot;
+  logic [GROUPS-1:0] stay_second_above;
+  logic [GROUP_BITS-1:0] stay_second_group;
+  logic [GROUPS-1:0] switch_second_one_hot;
+  logic [GROUPS-1:0] switch_second_above;
+  logic [GROUP_BITS-1:0] switch_second_group;
+
+  assign stay_follows = ahead_group[CURRENT] == next_group;
+  assign switch_follows = ahead_group[NEXT] == second_group;
+  assign stay_second_one_hot = stay_follows ? ahead_one_hot[NEXT] : ahead_one_hot[CURRENT];
+  assign stay_second_above = stay_follows ? ahead_above[NEXT] : ahead_above[CURRENT];
+  assign stay_second_group = stay_follows ? ahead_group[NEXT] : ahead_group[CURRENT];
+  assign switch_second_one_hot = switch_follows ? ahead_one_hot[SECOND] : ahead_one_hot[NEXT];
+  assign switch_second_above = switch_follows ? ahead_above[SECOND] : ahead_above[NEXT];
+  assign switch_second_group = switch_follows ? ahead_group[SECOND] : ahead_group[NEXT];
+
+  // Select late, since swap_group and switch_group settle last
+  logic [GROUPS-1:0] found_one_hot;
+  logic [GROUPS-1:0] found_above;
+  logic [GROUP_BITS-1:0] found_group;
+  logic [GROUPS-1:0] found_second_one_hot;
+  logic [GROUPS-1:0] found_second_above;
+  logic [GROUP_BITS-1:0] found_second_group;
+
   always_comb begin
-    if (switch_group && switch_found) begin
-      found_one_hot = switch_first;
-      found_above = switch_above;
-      found_group = switch_group_index;
-    end else if (!switch_group && stay_found) begin
-      found_one_hot = stay_first;
-      found_above = stay_above;
-      found_group = stay_group;
+    if (swap_group) begin
+      found_one_hot = ahead_one_hot[SECOND];
+      found_above = ahead_above[SECOND];
+      found_group = ahead_group[SECOND];
+      found_second_one_hot = ahead_one_hot[SECOND];
+      found_second_above = ahead_above[SECOND];
+      found_second_group = ahead_group[SECOND];
+    end else if (switch_group) begin
+      found_one_hot = ahead_one_hot[NEXT];
+      found_above = ahead_above[NEXT];
+      found_group = ahead_group[NEXT];
+      found_second_one_hot = switch_second_one_hot;
+      found_second_above = switch_second_above;
+      found_second_group = switch_second_group;
     end else begin
-      found_one_hot = wrap_first;
-      found_above = wrap_above;
-      found_group = wrap_group;
+      found_one_hot = ahead_one_hot[CURRENT];
+      found_above = ahead_above[CURRENT];
+      found_group = ahead_group[CURRENT];
+      found_second_one_hot = stay_second_one_hot;
+      found_second_above = stay_second_above;
+      found_second_group = stay_second_group;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       next_one_hot <= '0;
+      second_one_hot <= '0;
     end else begin
       next_one_hot <= found_one_hot;
+      second_one_hot <= found_second_one_hot;
     end
   end
 
   always_ff @(posedge clk) begin
     next_group <= found_group;
     next_above <= found_above;
+    second_group <= found_second_group;
+    second_above <= found_second_above;
   end
 
 endmodule
