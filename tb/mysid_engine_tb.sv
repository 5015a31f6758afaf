// Session engine testbench

`timescale 1ns/1ps

module mysid_engine_tb;

  import mysid_pkg::*;
  import mysid_ref_pkg::*;

  localparam int RESET_SETTLE = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int COMMAND_IDLE_LAG = 5;
  localparam int CREDIT_IDLE_LAG = 2;
  localparam int ENABLE_STOP_CYCLES = 12;
  localparam int SERVICE_GAP_LIMIT = 8;
  localparam int COMMAND_WAIT_LIMIT = 8;
  localparam int COMMAND_CREDIT_LATENCY = 3;
  localparam int DROP_LATENCY = 7;
  localparam int SHARED_BANK_LOSS = 5;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic cmd_credit;
  logic cmd_enable = 1'b0;
  logic cmd_dropped;
  logic cmd_aborted;
  logic desc_valid;
  logic [127:0] desc_data;
  logic desc_credit = 1'b0;
  logic desc_idle;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  mysid_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .cmd_enable(cmd_enable),
    .cmd_dropped(cmd_dropped),
    .cmd_aborted(cmd_aborted),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .desc_idle(desc_idle),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  real period_ns = 0.941;
  real high_ns;

  // Round the high phase to the picosecond so that the period stays exact
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Random numbers
  // The bench keeps its own generators so that a run repeats exactly from its
  // seed on any simulator. The monitor and the test sequence draw separately.
  logic [31:0] test_random_state = 32'h2545_f491;
  logic [31:0] link_random_state = 32'h9e37_79b9;

  function automatic logic [31:0] step_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    test_random_state = step_random(test_random_state);
    return test_random_state % limit;
  endfunction

  function automatic logic [31:0] random_word();
    test_random_state = step_random(test_random_state);
    return test_random_state;
  endfunction

  function automatic int unsigned link_random_below(int unsigned limit);
    link_random_state = step_random(link_random_state);
    return link_random_state % limit;
  endfunction

  // Bench state
  mysid_scoreboard scoreboard = new();
  string test_name = "random";
  string then_name;
  int unsigned seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int error_count = 0;

  command_t send_queue[$];
  int send_percent = 100;
  int pop_percent = 100;
  int command_credits = 0;
  int credit_pulses = 0;
  longint reset_release_cycle = 0;
  longint first_credit_cycle = -1;
  int reset_cycles = 0;
  int fifo_count = 0;
  longint credit_return_cycles[$];
  longint command_sent_cycles[$];
  longint last_credit_latency = 0;
  longint last_drop_cycle = 0;
  longint enable_low_cycles = 0;

  longint observed_drops = 0;
  longint observed_aborts = 0;
  longint descriptor_count = 0;

  // Rate and service measurement
  bit measuring = 1'b0;
  longint rate_count = 0;
  longint rate_first = 0;
  longint rate_last = 0;
  longint last_seen[int];
  longint worst_gap = 0;
  int worst_gap_connection = 0;
  longint command_cycle[int];
  longint first_descriptor_cycle[int];

  // Slots lost by a streaming connection
  bit counting_losses = 1'b0;
  int streaming_index = -1;
  int lost_slots = 0;
  descriptor_t descriptor_seen;

  // Descriptor order from a reset
  bit recording = 1'b0;
  int recorded[$];

  // Round-robin order
  bit order_checking = 1'b0;
  int owed[CONNECTIONS];
  int last_index = -1;

  // Report a mismatch and stop after a few
  function automatic void fail(string message);
    error_count++;
    $display("[%0d] ERROR %s", cycle, message);
    if (error_count >= 5) begin
      $display("[%0d] %s: stopping after %0d errors", cycle, test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Find the next connection after a given one that still owes a descriptor
  function automatic int next_owed(int index);
    for (int step = 1; step <= CONNECTIONS; step++) begin
      if (owed[(index + step) % CONNECTIONS] > 0) begin
        return (index + step) % CONNECTIONS;
      end
    end
    return -1;
  endfunction

  // Check that a descriptor comes from the next connection in round-robin order
  function automatic void check_order(int index);
    int expected;
    if (owed[index] <= 0) begin
      fail($sformatf("descriptor for connection %0d, which owes none in this round", index));
      return;
    end
    if (last_index >= 0) begin
      expected = next_owed(last_index);
      if (index != expected) begin
        fail($sformatf("connection %0d picked after %0d, round-robin order gives %0d", index, last_index, expected));
      end
    end
    owed[index]--;
    last_index = index;
  endfunction

  // Start an order check in which each listed connection owes some descriptors
  function automatic void expect_order(int members[$], int each);
    foreach (owed[k]) begin
      owed[k] = 0;
    end
    foreach (members[k]) begin
      owed[members[k]] = each;
    end
    last_index = -1;
    order_checking = 1'b1;
  endfunction

  // Check one descriptor against the connection model
  function automatic void check_descriptor(descriptor_t descriptor);
    string message;
    int index;

    index = int'(descriptor.connection[9:0]);
    if (descriptor.connection[11:10] != 2'b00) begin
      fail($sformatf("descriptor engine field %0d is not zero: %s", descriptor.connection[11:10],
                     descriptor_text(descriptor)));
    end
    if (!scoreboard.check_descriptor(descriptor, message)) begin
      fail(message);
    end

    descriptor_count++;
    if (recording) begin
      recorded.push_back(index);
    end
    if (order_checking) begin
      check_order(index);
    end
    if (command_cycle.exists(index) && !first_descriptor_cycle.exists(index)) begin
      first_descriptor_cycle[index] = cycle;
    end
    if (measuring) begin
      if (rate_count == 0) begin
        rate_first = cycle;
      end
      rate_last = cycle;
      rate_count++;
      if (last_seen.exists(index) && rate_count - last_seen[index] - 1 > worst_gap) begin
        worst_gap = rate_count - last_seen[index] - 1;
        worst_gap_connection = index;
      end
      last_seen[index] = rate_count;
    end
    fixed_descriptor(index);
  endfunction

  // Monitor and top side of both credit links
  // Bench state changes at once so that later steps of the same edge see it.
  // The dut's inputs change by nonblocking assignment, after the dut has sampled them.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("[%0d] ERROR %s: watchdog expired", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles == 1) begin
        scoreboard.reset();
      end
      if (reset_cycles > RESET_SETTLE) begin
        if (desc_valid === 1'b1 || cmd_credit === 1'b1 || cmd_dropped === 1'b1 || cmd_aborted === 1'b1) begin
          fail($sformatf("output pulse during reset (desc_valid %b cmd_credit %b cmd_dropped %b cmd_aborted %b)",
                         desc_valid, cmd_credit, cmd_dropped, cmd_aborted));
        end
      end
      command_credits = 0;
      credit_pulses = 0;
      first_credit_cycle = -1;
      fifo_count = 0;
      credit_return_cycles.delete();
      command_sent_cycles.delete();
      cmd_valid <= 1'b0;
      desc_credit <= 1'b0;
    end else begin
      if (reset_cycles != 0) begin
        reset_release_cycle = cycle;
        reset_cycles = 0;
      end

      // Take command credits
      if (cmd_credit) begin
        credit_pulses++;
        command_credits++;
        if (credit_pulses == 1) begin
          first_credit_cycle = cycle;
          if (cycle - reset_release_cycle < SWEEP_CYCLES) begin
            fail($sformatf("first cmd_credit %0d cycles after reset, before a %0d-cycle sweep can end",
                           cycle - reset_release_cycle, SWEEP_CYCLES));
          end
        end
        if (credit_pulses > ENGINE_COMMAND_CREDITS) begin
          if (command_sent_cycles.size() == 0) begin
            fail("cmd_credit with no command outstanding");
          end else begin
            last_credit_latency = cycle - command_sent_cycles.pop_front();
          end
        end
        if (command_credits > ENGINE_COMMAND_CREDITS) begin
          fail($sformatf("bench holds %0d command credits", command_credits));
        end
      end

      // Record commands as the engine takes them
      if (cmd_valid) begin
        command_credits--;
        command_sent_cycles.push_back(cycle);
        scoreboard.command(command_t'(cmd_data));
        command_cycle[int'(cmd_data[121:112])] = cycle;
        first_descriptor_cycle.delete(int'(cmd_data[121:112]));
      end

      // Count drop and abort pulses
      if (cmd_dropped) begin
        observed_drops++;
        last_drop_cycle = cycle;
      end
      if (cmd_aborted) begin
        observed_aborts++;
      end

      // Take descriptors into the top FIFO
      if (desc_valid) begin
        fifo_count++;
        if (fifo_count > ENGINE_DESCRIPTOR_CREDITS) begin
          fail("descriptor sent without a credit");
        end
        if (enable_low_cycles > ENABLE_STOP_CYCLES) begin
          fail($sformatf("descriptor %0d cycles after cmd_enable fell", enable_low_cycles));
        end
        check_descriptor(descriptor_t'(desc_data));
      end
      if (counting_losses) begin
        descriptor_seen = descriptor_t'(desc_data);
        if (!desc_valid || int'(descriptor_seen.connection[9:0]) != streaming_index) begin
          lost_slots++;
        end
      end

      // Check the idle flag against work the bench knows of
      while (credit_return_cycles.size() != 0 && credit_return_cycles[0] < cycle - CREDIT_IDLE_LAG) begin
        void'(credit_return_cycles.pop_front());
      end
      if (desc_idle === 1'b1) begin
        if (fifo_count != 0 || credit_return_cycles.size() != 0) begin
          fail("desc_idle high while descriptor credits are away");
        end
        if (command_sent_cycles.size() != 0 && command_sent_cycles[0] <= cycle - COMMAND_IDLE_LAG) begin
          fail("desc_idle high while a command is held");
        end
      end
      enable_low_cycles = cmd_enable ? 0 : enable_low_cycles + 1;

      // Pop the top FIFO and return credits
      if (fifo_count != 0 && link_random_below(100) < pop_percent) begin
        fifo_count--;
        credit_return_cycles.push_back(cycle);
        desc_credit <= 1'b1;
      end else begin
        desc_credit <= 1'b0;
      end

      // Send the next command while a credit is held
      if (command_credits > 0 && send_queue.size() != 0 && link_random_below(100) < send_percent) begin
        cmd_valid <= 1'b1;
        cmd_data <= send_queue.pop_front();
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // Test sequence tasks run on the falling edge, away from the monitor
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  task automatic send(command_t command_word);
    send_queue.push_back(command_word);
  endtask

  task automatic open_connection(int index, int segment_size, int template_index = -1);
    send(make_open(12'(index), (template_index < 0) ? 6'(random_below(64)) : 6'(template_index),
                   random_word(), random_word(), 16'(random_word()), 11'(segment_size)));
  endtask

  task automatic feed(int index, int grant, bit update_peer = 1'b0);
    send(make_feed(12'(index), 28'(grant), update_peer, random_word()));
  endtask

  task automatic close_connection(int index);
    send(make_close(12'(index)));
  endtask

  // Wait for every queued command to be sent and its credit to return.
  // With picks stopped the model then applies the commands at once, because
  // a saturating grant gives a different result once picks interleave.
  task automatic wait_commands(int limit = 2000);
    int waited;
    waited = 0;
    while (send_queue.size() != 0 || cmd_valid || command_credits != ENGINE_COMMAND_CREDITS) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("commands not taken after %0d cycles (%0d queued, %0d credits)", limit,
                       send_queue.size(), command_credits));
        return;
      end
    end
    wait_cycles(8);
    if (enable_low_cycles > ENABLE_STOP_CYCLES) begin
      scoreboard.settle();
    end
  endtask

  // Wait until the engine is idle, then settle the model and compare counts
  task automatic wait_idle(int limit = 20000);
    int waited;
    int quiet;
    string message;
    int owing;

    waited = 0;
    quiet = 0;
    while (quiet < 8) begin
      wait_cycles(1);
      waited++;
      if (send_queue.size() == 0 && !cmd_valid && command_credits == ENGINE_COMMAND_CREDITS
          && fifo_count == 0 && desc_idle === 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit) begin
        owing = scoreboard.outstanding(message);
        fail($sformatf("engine not idle after %0d cycles (desc_idle %b, %0d credits, %0d owing: %s)", limit,
                       desc_idle, command_credits, owing, message));
        return;
      end
    end

    owing = scoreboard.outstanding(message);
    if (owing != 0) begin
      fail($sformatf("engine idle but %0d connections owe descriptors, %s", owing, message));
    end
    if (observed_drops != longint'(scoreboard.dropped)) begin
      fail($sformatf("%0d cmd_dropped pulses, model expects %0d", observed_drops, scoreboard.dropped));
    end
    if (observed_aborts != longint'(scoreboard.aborted)) begin
      fail($sformatf("%0d cmd_aborted pulses, model expects %0d", observed_aborts, scoreboard.aborted));
    end
  endtask

  // Reset the engine and wait for its first four command credits
  task automatic start_engine(int reset_length = 8);
    rst_n = 1'b0;
    cmd_enable = 1'b0;
    wait_cycles(reset_length);
    observed_drops = 0;
    observed_aborts = 0;
    rst_n = 1'b1;
    wait_credits();
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (credit_pulses < ENGINE_COMMAND_CREDITS) begin
      wait_cycles(1);
      waited++;
      if (waited > SWEEP_CYCLES + 64) begin
        fail($sformatf("%0d of %0d command credits after %0d cycles", credit_pulses,
                       ENGINE_COMMAND_CREDITS, waited));
        return;
      end
    end
    note($sformatf("sweep done, first command credit %0d cycles after reset", first_credit_cycle - reset_release_cycle));
  endtask

  task automatic start_measure();
    measuring = 1'b1;
    rate_count = 0;
    last_seen.delete();
    worst_gap = 0;
  endtask

  function automatic real measured_rate();
    measuring = 1'b0;
    if (rate_count == 0) begin
      return 0.0;
    end
    return real'(rate_count) / real'(rate_last - rate_first + 1);
  endfunction

  // Commands meeting write-backs on the same bank
  task automatic test_bank_hazard();
    int busy;
    int other;
    int neighbour;

    busy = 8;
    other = 12;
    neighbour = 9;
    start_engine();
    cmd_enable = 1'b1;
    open_connection(busy, 100);
    open_connection(other, 60);
    open_connection(neighbour, 80);
    wait_idle();

    for (int segments = 1; segments <= 4; segments++) begin
      for (int offset = 0; offset < 16; offset++) begin
        for (int variant = 0; variant < 4; variant++) begin
          feed(busy, 100 * segments);
          wait_cycles(offset);
          case (variant)
            0: feed(other, 60 + random_below(120), 1'b1);
            1: begin
              open_connection(other, 60);
              feed(other, 120);
            end
            2: feed(busy, 100, 1'b1);
            default: begin
              close_connection(other);
              open_connection(other, 60);
              feed(neighbour, 80);
              feed(other, 60);
            end
          endcase
          wait_idle();
        end
      end
      note($sformatf("%0d-segment bursts done, %0d descriptors", segments, descriptor_count));
    end

    // Keep the bank written every cycle while commands arrive for its other rows
    feed(busy, 100 * 3000);
    wait_cycles(40);
    for (int k = 0; k < 200; k++) begin
      neighbour = (random_below(2) == 0) ? 4 * (1 + random_below(40)) : 1 + 4 * random_below(40);
      if (neighbour == busy) begin
        neighbour = other;
      end
      case (random_below(4))
        0: open_connection(neighbour, 1 + random_below(200));
        1: feed(neighbour, random_below(400), random_below(2));
        2: feed(busy, random_below(300), 1'b1);
        default: close_connection(neighbour);
      endcase
      wait_cycles(random_below(6));
    end
    wait_idle(400000);
    note($sformatf("busy bank with commands done, %0d descriptors", descriptor_count));
  endtask

  // One connection alone, then two connections in two banks
  task automatic test_single();
    real rate;
    real pair_rate;

    start_engine();
    open_connection(7, 2047);
    feed(7, 28'hfff_ffff - 100);
    feed(7, 200);
    wait_commands();
    note("grant saturated at 2^28-1 bytes, streaming");
    start_measure();
    cmd_enable = 1'b1;
    wait_idle(200000);
    rate = measured_rate();
    note($sformatf("%0d descriptors in %0d cycles", rate_count, rate_last - rate_first + 1));
    if (rate_count != (28'hfff_ffff + 2046) / 2047) begin
      fail($sformatf("%0d descriptors from a saturated grant", rate_count));
    end
    if (rate_count != rate_last - rate_first + 1) begin
      fail($sformatf("one connection gets %0.3f descriptors a cycle, not one", rate));
    end
    $display("FIGURE descriptors_per_cycle %0.3f", rate);

    cmd_enable = 1'b0;
    open_connection(20, 64);
    open_connection(21, 64);
    feed(20, 64 * 500);
    feed(21, 64 * 500);
    wait_commands();
    start_measure();
    cmd_enable = 1'b1;
    wait_idle();
    pair_rate = measured_rate();
    note($sformatf("two connections in two banks: %0.3f descriptors a cycle", pair_rate));
    if (rate_count != rate_last - rate_first + 1) begin
      fail($sformatf("two connections in two banks get %0.3f descriptors a cycle, not one", pair_rate));
    end
  endtask

  // One-bank sets at the upper positions of their groups
  int upper_sets[6][$] = '{'{17, 21, 25, 29}, '{173, 177, 181, 185}, '{338, 342, 346, 350}, '{1011, 1015, 1019, 1023},
                           '{521, 525, 529, 533}, '{105, 109, 113}};

  // Four connections in one bank with large grants, then with two in other banks
  task automatic test_one_bank();
    real rate;
    int members[$];

    start_engine();
    members = '{0, 4, 8, 12};
    foreach (members[k]) begin
      open_connection(members[k], 64);
      feed(members[k], 64 * 400);
    end
    wait_commands();
    start_measure();
    cmd_enable = 1'b1;
    wait_idle();
    rate = measured_rate();
    note($sformatf("%0d descriptors in %0d cycles, worst gap %0d descriptors (connection %0d)", rate_count,
                   rate_last - rate_first + 1, worst_gap, worst_gap_connection));
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    if (rate < 0.5) begin
      fail($sformatf("one bank gives %0.3f descriptors a cycle, below one every two cycles", rate));
    end
    if (worst_gap > SERVICE_GAP_LIMIT) begin
      fail($sformatf("connection %0d waited %0d descriptors of others", worst_gap_connection, worst_gap));
    end

    cmd_enable = 1'b0;
    open_connection(1, 64);
    open_connection(6, 64);
    members = '{0, 4, 8, 12, 1, 6};
    foreach (members[k]) begin
      feed(members[k], 64 * 300);
    end
    wait_commands();
    start_measure();
    cmd_enable = 1'b1;
    wait_idle();
    rate = measured_rate();
    note($sformatf("with connections 1 and 6 added: %0.3f descriptors a cycle, worst gap %0d (connection %0d)",
                   rate, worst_gap, worst_gap_connection));
    if (worst_gap > 2 * SERVICE_GAP_LIMIT) begin
      fail($sformatf("connection %0d waited %0d descriptors of others", worst_gap_connection, worst_gap));
    end

    // Repeat with three or four connections in one bank at the upper positions of other groups
    foreach (upper_sets[s]) begin
      cmd_enable = 1'b0;
      members = upper_sets[s];
      foreach (members[k]) begin
        open_connection(members[k], 64);
        feed(members[k], 64 * 200);
      end
      wait_commands();
      start_measure();
      cmd_enable = 1'b1;
      wait_idle();
      rate = measured_rate();
      note($sformatf("connections %0d to %0d in bank %0d: %0.3f descriptors a cycle, worst gap %0d (connection %0d)",
                     members[0], members[members.size() - 1], members[0] % 4, rate, worst_gap, worst_gap_connection));
      if (rate < 0.5) begin
        fail($sformatf("one bank gives %0.3f descriptors a cycle, below one every two cycles", rate));
      end
      if (worst_gap > SERVICE_GAP_LIMIT) begin
        fail($sformatf("connection %0d waited %0d descriptors of others", worst_gap_connection, worst_gap));
      end
    end
  endtask

  // One-segment grants spread one connection per 32-bit group
  task automatic test_groups();
    int groups;
    int members[$];
    real rate;
    real worst;
    longint total;
    longint span;

    start_engine();
    groups = CONNECTIONS / 32;
    for (int g = 0; g < groups; g++) begin
      members.push_back(32 * g + (5 + 35 * g) % 32);
      open_connection(members[g], 100 + g);
    end
    wait_commands();

    worst = 1.0;
    total = 0;
    span = 0;
    for (int round = 0; round < 8; round++) begin
      cmd_enable = 1'b0;
      foreach (members[k]) begin
        feed(members[k], 100 + k);
      end
      wait_commands();
      start_measure();
      cmd_enable = 1'b1;
      wait_idle();
      rate = measured_rate();
      total += rate_count;
      span += rate_last - rate_first + 1;
      if (rate_count != groups) begin
        fail($sformatf("round %0d gave %0d descriptors for %0d groups", round, rate_count, groups));
      end
      if (rate < worst) begin
        worst = rate;
      end
    end
    note($sformatf("%0d descriptors in %0d cycles over 8 rounds, worst round %0.3f", total, span, worst));
    $display("FIGURE descriptors_per_cycle %0.3f", real'(total) / real'(span));
    if (total != span) begin
      fail($sformatf("one-segment grants one per group give %0.3f descriptors a cycle, not one",
                     real'(total) / real'(span)));
    end

    // Move the member of every group through all 32 positions, keeping the banks in rotation
    cmd_enable = 1'b0;
    for (int index = 0; index < CONNECTIONS; index++) begin
      if (!(index inside {members})) begin
        open_connection(index, 40 + random_below(60));
      end
    end
    wait_commands(20000);
    total = 0;
    span = 0;
    for (int position = 0; position < 32; position++) begin
      cmd_enable = 1'b0;
      members.delete();
      for (int g = 0; g < groups; g++) begin
        members.push_back(32 * g + (position + 3 * g) % 32);
        feed(members[g], 1);
      end
      wait_commands();
      expect_order(members, 1);
      start_measure();
      cmd_enable = 1'b1;
      wait_idle();
      order_checking = 1'b0;
      rate = measured_rate();
      total += rate_count;
      span += rate_last - rate_first + 1;
      if (rate_count != groups || rate_count != rate_last - rate_first + 1) begin
        fail($sformatf("position round %0d gave %0d descriptors for %0d groups in %0d cycles", position, rate_count,
                       groups, rate_last - rate_first + 1));
      end
    end
    note($sformatf("every position of every group: %0d descriptors in %0d cycles", total, span));
  endtask

  // Every index opened and fed, and served in round-robin order while no pick meets the bank rule
  task automatic test_all_connections();
    int sizes[CONNECTIONS];
    int members[$];
    int first;
    real rate;

    start_engine();
    for (int index = 0; index < CONNECTIONS; index++) begin
      members.push_back(index);
    end

    // Grant two segments to every connection and expect them in index order, one a cycle
    for (int index = 0; index < CONNECTIONS; index++) begin
      sizes[index] = 1 + random_below(2047);
      open_connection(index, sizes[index]);
      feed(index, 2 * sizes[index]);
    end
    wait_commands(20000);
    note($sformatf("%0d connections open with two segments each", CONNECTIONS));
    expect_order(members, 2);
    start_measure();
    cmd_enable = 1'b1;
    wait_idle();
    order_checking = 1'b0;
    rate = measured_rate();
    note($sformatf("%0d descriptors in %0d cycles", rate_count, rate_last - rate_first + 1));
    if (rate_count != 2 * CONNECTIONS || rate_count != rate_last - rate_first + 1) begin
      fail($sformatf("every connection with two segments gave %0d descriptors in %0d cycles", rate_count,
                     rate_last - rate_first + 1));
    end

    // Feed every fifth index, so that the banks still rotate and each group has gaps
    for (int round = 0; round < 5; round++) begin
      cmd_enable = 1'b0;
      members.delete();
      first = random_below(5);
      for (int index = first; index < CONNECTIONS; index += 5) begin
        members.push_back(index);
        feed(index, 3 * sizes[index]);
      end
      wait_commands(20000);
      expect_order(members, 3);
      start_measure();
      cmd_enable = 1'b1;
      wait_idle();
      order_checking = 1'b0;
      rate = measured_rate();
      if (rate_count != 3 * members.size() || rate_count != rate_last - rate_first + 1) begin
        fail($sformatf("every fifth index from %0d gave %0d descriptors in %0d cycles", first, rate_count,
                       rate_last - rate_first + 1));
      end
    end
    note("every fifth index served in order");

    // Feed every connection in random order while picks run and credits come back late
    members.delete();
    for (int index = 0; index < CONNECTIONS; index++) begin
      members.push_back(index);
    end
    for (int round = 0; round < 2; round++) begin
      pop_percent = 40 + random_below(61);
      for (int k = CONNECTIONS - 1; k > 0; k--) begin
        int other;
        int swap;
        other = random_below(k + 1);
        swap = members[k];
        members[k] = members[other];
        members[other] = swap;
      end
      foreach (members[k]) begin
        feed(members[k], random_below(3) * sizes[members[k]] + random_below(sizes[members[k]]), random_below(2));
        if (round == 1 && random_below(4) == 0) begin
          close_connection(members[k]);
        end
        if (random_below(4) == 0) begin
          wait_cycles(random_below(4));
        end
      end
      wait_idle(100000);
      note($sformatf("random grants to every connection, round %0d: %0d descriptors", round, descriptor_count));
    end
    pop_percent = 100;
  endtask

  // Commands for other connections in the bank of a connection picked every cycle
  task automatic command_wait_bank(int busy, int others[$]);
    longint baseline[int];
    longint credit_baseline[int];
    longint latency;
    longint worst;
    command_t command_word;
    int index;
    int targets[$];
    int expected;
    int shared_loss;

    open_connection(busy, 64);
    foreach (others[k]) begin
      open_connection(others[k], 64);
    end
    wait_idle();

    // Measure each connection alone
    foreach (others[k]) begin
      feed(others[k], 64);
      wait_idle();
      baseline[others[k]] = first_descriptor_cycle[others[k]] - command_cycle[others[k]];
      credit_baseline[others[k]] = last_credit_latency;
      note($sformatf("connection %0d alone: first descriptor %0d cycles after its FEED, credit after %0d",
                     others[k], baseline[others[k]], credit_baseline[others[k]]));
    end

    // Repeat while the busy connection takes every pick of its bank
    feed(busy, 64 * 4000);
    wait_cycles(40);
    foreach (others[k]) begin
      worst = 0;
      for (int phase = 0; phase < 6; phase++) begin
        first_descriptor_cycle.delete(others[k]);
        feed(others[k], 64);
        wait_cycles(1);
        for (int waited = 0; !first_descriptor_cycle.exists(others[k]); waited++) begin
          if (waited > 500) begin
            fail($sformatf("FEED for connection %0d not served in 500 cycles beside a busy connection", others[k]));
            break;
          end
          wait_cycles(1);
        end
        if (first_descriptor_cycle.exists(others[k])) begin
          latency = first_descriptor_cycle[others[k]] - command_cycle[others[k]];
          if (latency > worst) begin
            worst = latency;
          end
          if (latency > baseline[others[k]] + COMMAND_WAIT_LIMIT) begin
            fail($sformatf("FEED for connection %0d took %0d cycles beside a busy connection, %0d alone",
                           others[k], latency, baseline[others[k]]));
          end
          if (last_credit_latency > credit_baseline[others[k]] + 3) begin
            fail($sformatf("command credit for connection %0d after %0d cycles beside a busy connection, %0d alone",
                           others[k], last_credit_latency, credit_baseline[others[k]]));
          end
        end
        wait_cycles(phase + 3);
      end
      note($sformatf("connection %0d beside busy connection %0d: worst %0d cycles, %0d alone", others[k], busy,
                     worst, baseline[others[k]]));
    end

    // Send commands that are dropped on entry. They read no record, so the bank rule never holds them back.
    for (int k = 0; k < 8; k++) begin
      index = busy + 4 * (3 + k);
      if (k % 2 == 0) begin
        command_word = command_t'({random_word(), random_word(), random_word(), random_word()});
        command_word.opcode = 4'(4 + random_below(12));
        command_word.connection = 12'(index);
      end else begin
        command_word = make_open(12'(index), 6'(random_below(64)), random_word(), random_word(), 16'h100, 11'd0);
      end
      send(command_word);
      wait_commands();
      if (last_credit_latency != COMMAND_CREDIT_LATENCY) begin
        fail($sformatf("dropped command for connection %0d beside a busy bank: credit after %0d cycles, not %0d", index,
                       last_credit_latency, COMMAND_CREDIT_LATENCY));
      end
      if (last_drop_cycle - command_cycle[index] != DROP_LATENCY) begin
        fail($sformatf("dropped command for connection %0d beside a busy bank: cmd_dropped after %0d cycles, not %0d",
                       index, last_drop_cycle - command_cycle[index], DROP_LATENCY));
      end
      wait_cycles(random_below(4));
    end
    note($sformatf("dropped commands beside busy connection %0d entered at once", busy));

    // Count the slots that the busy connection loses to one command at a time, the last on a closed index
    targets = others;
    targets.push_back(busy);
    targets.push_back(busy + 4 * 11);
    feed(busy, 64 * 1000);
    wait_cycles(20);
    streaming_index = busy;
    shared_loss = 0;
    foreach (targets[k]) begin
      expected = (targets[k] != busy && targets[k] % BANKS == busy % BANKS) ? SHARED_BANK_LOSS : 1;
      for (int trial = 0; trial < 2; trial++) begin
        lost_slots = 0;
        counting_losses = 1'b1;
        feed(targets[k], 0);
        wait_cycles(30);
        counting_losses = 1'b0;
        if (expected == SHARED_BANK_LOSS && lost_slots > shared_loss) begin
          shared_loss = lost_slots;
        end
        if (lost_slots != expected) begin
          fail($sformatf("streaming connection %0d lost %0d slots to a FEED for connection %0d, expected %0d", busy,
                         lost_slots, targets[k], expected));
        end
      end
    end
    note($sformatf("busy connection %0d lost up to %0d slots to a command in its bank", busy, shared_loss));

    // Abort the long grant
    open_connection(busy, 64);
    wait_idle();
  endtask

  // Take each bank in turn as the busy one
  task automatic test_command_wait();
    start_engine();
    cmd_enable = 1'b1;
    command_wait_bank(0, '{4, 68, 1});
    command_wait_bank(1, '{5, 69, 2});
    command_wait_bank(2, '{6, 70, 3});
    command_wait_bank(3, '{7, 71, 0});
  endtask

  // Open, feed, close and FIN, reopen
  task automatic test_lifecycle();
    int index;

    start_engine();
    index = 5;

    // Open and feed with picks disabled
    send(make_open(12'(index), 6'd9, 32'hffff_ff00, 32'h1000_0000, 16'h4000, 11'd300));
    feed(index, 1000);
    wait_commands();
    if (descriptor_count != 0) begin
      fail("descriptor while cmd_enable is low");
    end
    if (desc_idle !== 1'b0) begin
      fail("desc_idle high with a connection eligible");
    end
    cmd_enable = 1'b1;
    wait_idle();
    note($sformatf("grant of 1000 bytes across the sequence wrap gave %0d descriptors", descriptor_count));
    if (descriptor_count != 4) begin
      fail($sformatf("%0d descriptors for 1000 bytes in 300-byte segments", descriptor_count));
    end

    // Feed with a new peer sequence, feed nothing, then close
    feed(index, 650, 1'b1);
    feed(index, 0, 1'b1);
    wait_idle();
    close_connection(index);
    wait_idle();
    note("FIN sent");
    feed(index, 100);
    close_connection(index);
    wait_idle();
    note($sformatf("FEED and CLOSE after the FIN dropped (%0d drops)", observed_drops));

    // Reopen a closed connection, then over an open one in mid-stream
    open_connection(index, 200);
    feed(index, 200 * 40);
    close_connection(index);
    wait_cycles(12);
    open_connection(index, 128);
    feed(index, 600);
    wait_idle();
    note($sformatf("reopened in mid-stream, %0d aborts", observed_aborts));
    if (observed_aborts != 1) begin
      fail($sformatf("%0d aborts after one reopen in mid-stream", observed_aborts));
    end

    // Reopen over a closing connection whose FIN is held back
    cmd_enable = 1'b0;
    feed(index, 500);
    close_connection(index);
    open_connection(index, 64);
    wait_commands();
    cmd_enable = 1'b1;
    wait_idle();
    note($sformatf("reopened while closing, %0d aborts", observed_aborts));

    // Reopen an open connection with nothing left, then back-to-back commands
    open_connection(index, 64);
    feed(index, 64 * 3);
    feed(index, 10, 1'b1);
    close_connection(index);
    open_connection(index + 4, 32);
    feed(index + 4, 96, 1'b1);
    close_connection(index + 4);
    open_connection(index + 4, 32);
    feed(index + 4, 40);
    wait_idle();
    note($sformatf("back-to-back commands done, %0d aborts, %0d drops", observed_aborts, observed_drops));
  endtask

  // Illegal commands are dropped one by one and leave no trace
  task automatic expect_drop(string label, command_t command_word);
    longint drops_before;
    longint aborts_before;
    drops_before = observed_drops;
    aborts_before = observed_aborts;
    send(command_word);
    wait_idle();
    if (observed_drops != drops_before + 1 || observed_aborts != aborts_before) begin
      fail($sformatf("%s: %0d drops and %0d aborts, expected one drop", label, observed_drops - drops_before,
                     observed_aborts - aborts_before));
    end
  endtask

  task automatic test_illegal();
    command_t command_word;
    longint drops_before;

    start_engine();
    cmd_enable = 1'b1;

    // Closed connection
    expect_drop("FEED on a closed connection", make_feed(12'd17, 28'd100));
    expect_drop("CLOSE on a closed connection", make_close(12'd17));
    expect_drop("OPEN with segment size 0", make_open(12'd17, 6'd3, random_word(), random_word(), 16'h100, 11'd0));
    expect_drop("FEED after a dropped OPEN", make_feed(12'd17, 28'd100));

    // Closing connection with its FIN held back
    cmd_enable = 1'b0;
    open_connection(17, 50);
    feed(17, 120);
    close_connection(17);
    wait_commands();
    drops_before = observed_drops;
    feed(17, 100);
    close_connection(17);
    wait_commands();
    cmd_enable = 1'b1;
    wait_idle();
    if (observed_drops != drops_before + 2) begin
      fail($sformatf("FEED and CLOSE on a closing connection gave %0d drops, expected 2",
                     observed_drops - drops_before));
    end

    // OPEN with segment size 0 over a connection with bytes left
    cmd_enable = 1'b0;
    open_connection(18, 70);
    feed(18, 700);
    wait_commands();
    drops_before = observed_drops;
    open_connection(18, 0);
    wait_commands();
    cmd_enable = 1'b1;
    wait_idle();
    if (observed_drops != drops_before + 1 || observed_aborts != 0) begin
      fail($sformatf("OPEN with segment size 0 over an open connection gave %0d drops and %0d aborts",
                     observed_drops - drops_before, observed_aborts));
    end

    // Unknown opcodes on an open connection
    open_connection(19, 90);
    wait_idle();
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode inside {OP_OPEN, OP_FEED, OP_CLOSE}) begin
        continue;
      end
      command_word = command_t'({random_word(), random_word(), random_word(), random_word()});
      command_word.opcode = 4'(opcode);
      command_word.connection = 12'd19;
      expect_drop($sformatf("opcode %0d", opcode), command_word);
    end
    feed(19, 180);
    wait_idle();

    // Index out of range
    if (CONNECTIONS < 1024) begin
      expect_drop("FEED beyond the last connection", make_feed(12'(CONNECTIONS), 28'd100));
      expect_drop("OPEN beyond the last connection",
                  make_open(12'd1023, 6'd1, random_word(), random_word(), 16'h100, 11'd100));
    end else begin
      note("every 10-bit index is a connection, so no index is out of range");
    end
    note($sformatf("%0d drops counted", observed_drops));
  endtask

  // Random traffic on a set of connections
  task automatic random_traffic(int members[$], int commands, bit with_enable_toggles);
    int index;
    int segment;

    for (int k = 0; k < commands; k++) begin
      index = members[random_below(members.size())];
      case (random_below(16))
        0: segment = 1 + random_below(8);
        1, 2, 3, 4: segment = 1 + random_below(2047);
        default: segment = 16 + random_below(113);
      endcase
      case (random_below(20))
        0, 1, 2: open_connection(index, segment);
        3, 4: close_connection(index);
        5: open_connection(index, 0);
        6: begin
          if (CONNECTIONS < 1024) begin
            feed(CONNECTIONS + random_below(1024 - CONNECTIONS), 100);
          end else begin
            send(command_t'({4'(4 + random_below(12)), 12'(index), random_word(), random_word(), random_word(),
                             16'(random_word())}));
          end
        end
        7: feed(index, (random_below(8) == 0) ? 1000 + random_below(4000) : random_below(400), 1'b1);
        default: feed(index, (random_below(8) == 0) ? 1000 + random_below(4000) : random_below(400),
                      random_below(4) == 0);
      endcase
      if (random_below(100) < 30) begin
        wait_cycles(random_below(8));
      end
      if (k % 100 == 99) begin
        send_percent = 30 + random_below(71);
        pop_percent = 10 + random_below(91);
        if (with_enable_toggles) begin
          cmd_enable = (random_below(4) != 0);
        end
      end
    end
  endtask

  function automatic void pick_members(ref int members[$], input int count);
    int index;
    members.delete();
    while (members.size() < count) begin
      case (random_below(3))
        0: index = 4 * random_below(16);
        1: index = random_below(CONNECTIONS);
        default: index = (members.size() != 0) ? (members[members.size() - 1] + 1) % CONNECTIONS : 0;
      endcase
      if (!(index inside {members})) begin
        members.push_back(index);
      end
    end
  endfunction

  task automatic test_random();
    int members[$];

    start_engine();
    cmd_enable = 1'b1;
    pick_members(members, 24);
    note($sformatf("%0d connections, first %0d %0d %0d %0d", members.size(), members[0], members[1], members[2],
                   members[3]));
    for (int part = 0; part < 4; part++) begin
      random_traffic(members, 400, 1'b1);
      send_percent = 100;
      pop_percent = 100;
      cmd_enable = 1'b1;
      wait_idle(100000);
      note($sformatf("part %0d: %0d descriptors, %0d drops, %0d aborts", part, descriptor_count, observed_drops,
                     observed_aborts));
    end
  endtask

  // Core reset in mid-traffic, then a command in the first cycle after the sweep
  task automatic test_reset();
    int members[$];

    start_engine();
    cmd_enable = 1'b1;
    pick_members(members, 24);
    foreach (members[k]) begin
      open_connection(members[k], 1 + random_below(300));
    end
    wait_idle();

    for (int round = 0; round < 3; round++) begin
      pop_percent = 60;
      send_percent = 80;
      foreach (members[k]) begin
        if (random_below(2) == 0) begin
          open_connection(members[k], 1 + random_below(300));
        end
        feed(members[k], 5000 + random_below(5000));
        if (k == members.size() / 2) begin
          wait_cycles(30);
        end
      end
      wait_cycles(2 + 3 * round);
      note($sformatf("reset with %0d commands queued and %0d descriptors in the top FIFO", send_queue.size(),
                     fifo_count));

      // Hold reset with traffic queued, then let the queue drain after the sweep
      rst_n = 1'b0;
      wait_cycles(2 + 3 * round);
      send_queue.delete();
      foreach (members[k]) begin
        feed(members[k], 100 + random_below(100));
      end
      open_connection(members[0], 64);
      feed(members[0], 64 * 10);
      close_connection(members[1]);
      wait_cycles(1);
      observed_drops = 0;
      observed_aborts = 0;
      pop_percent = 100;
      send_percent = 100;
      rst_n = 1'b1;
      wait_credits();
      wait_idle();
      note($sformatf("after reset: %0d drops, every record was closed", observed_drops));
      if (observed_drops != members.size() + 1) begin
        fail($sformatf("%0d drops after reset for %0d commands on swept connections", observed_drops,
                       members.size() + 1));
      end
    end

    // Reopen everything and run once more
    foreach (members[k]) begin
      open_connection(members[k], 1 + random_below(300));
      feed(members[k], random_below(3000));
    end
    wait_idle();
    note($sformatf("traffic after reset done, %0d descriptors", descriptor_count));
  endtask

  // Fixed sets and sparse sets against the bounds of the interface
  // The interface (section Where requests meet) passes an eligible connection
  // over by at most four picks of others while the eligible set spans two
  // banks and at most six in one bank, four more for each command of its bank
  // (specification, sections Bank rule and Revision C0, Bounds). The sparse
  // set whose banks repeat every third pick gets about three descriptors in
  // four cycles (specification, section Bank rule), whatever the picker did
  // before: 0.762 with banks 1, 2, 1 or 1, 2, 3, three in four and a slot
  // gained where the lap of 32 groups wraps. The bound leaves the window's
  // rounding below that figure.
  localparam int OVERTAKE_TWO_BANKS = 4;
  localparam int OVERTAKE_ONE_BANK = 6;
  localparam int OVERTAKE_PER_COMMAND = 4;
  localparam int OVERTAKE_COMMAND_REACH = 8;
  localparam int FIXED_SET_DESCRIPTORS = 2000;
  localparam int SPARSE_SETTLE_CYCLES = 200;
  localparam int SPARSE_WINDOW_CYCLES = 3000;
  localparam real SPARSE_121_RATE_MIN = 0.74;
  localparam real SPARSE_123_RATE_MIN = 0.74;
  localparam int FULL_GRANT = 28'hfff_ffff;

  // Overtake count of a fixed set at the ports
  bit fixed_watching = 1'b0;
  bit fixed_member[CONNECTIONS];
  int fixed_members[$];
  int fixed_limit = 0;
  longint fixed_sequence = 0;
  longint fixed_last[CONNECTIONS];
  longint fixed_last_cycle[CONNECTIONS];
  int fixed_overtakes[CONNECTIONS];
  int fixed_served[CONNECTIONS];
  bit fixed_reported[CONNECTIONS];
  longint fixed_command_cycles[BANKS][$];
  int fixed_worst = 0;
  int fixed_worst_connection = -1;
  int fixed_outsiders = 0;
  int new_test_failures = 0;

  // Report a failure of the new tests and go on, so that every figure of the run is printed
  function automatic void record_failure(string message);
    error_count++;
    new_test_failures++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  // Commands that the engine takes, by bank, while a fixed set is watched
  always @(posedge clk) begin
    if (rst_n && cmd_valid && fixed_watching) begin
      fixed_command_cycles[int'(cmd_data[113:112])].push_back(cycle);
    end
  end

  // Commands of a bank taken from shortly before a cycle on
  function automatic int fixed_commands_since(int bank, longint first_cycle);
    int count;
    count = 0;
    for (int k = fixed_command_cycles[bank].size() - 1; k >= 0; k--) begin
      if (fixed_command_cycles[bank][k] < first_cycle - OVERTAKE_COMMAND_REACH) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // Count, for every member, the descriptors of members served more recently than it.
  // A member served since another's last descriptor overtakes that one with each
  // further descriptor. Before its first descriptor a member counts as served
  // before every other.
  function automatic void fixed_descriptor(int index);
    int other;
    int limit;

    if (!fixed_watching) begin
      return;
    end
    if (!fixed_member[index]) begin
      fixed_outsiders++;
      if (fixed_outsiders == 1) begin
        record_failure($sformatf("fixed set: descriptor of connection %0d, which is not in the set", index));
      end
      return;
    end
    fixed_sequence++;
    foreach (fixed_members[k]) begin
      other = fixed_members[k];
      if (other != index && fixed_last[index] > fixed_last[other]) begin
        fixed_overtakes[other]++;
        if (fixed_overtakes[other] > fixed_worst) begin
          fixed_worst = fixed_overtakes[other];
          fixed_worst_connection = other;
        end
        limit = fixed_limit + OVERTAKE_PER_COMMAND * fixed_commands_since(other % BANKS, fixed_last_cycle[other]);
        if (fixed_overtakes[other] > limit && !fixed_reported[other]) begin
          fixed_reported[other] = 1'b1;
          record_failure($sformatf("fixed set: connection %0d overtaken by %0d descriptors of %s, limit %0d%s", other,
                                   fixed_overtakes[other], "connections served after it", limit,
                                   (fixed_served[other] == 0) ? " (not yet served)" : ""));
        end
      end
    end
    fixed_last[index] = fixed_sequence;
    fixed_last_cycle[index] = cycle;
    fixed_overtakes[index] = 0;
    fixed_served[index]++;
  endfunction

  // Start watching a fixed set, with the bound of its banks
  function automatic void fixed_watch(int members[$]);
    bit one_bank;
    foreach (fixed_member[k]) begin
      fixed_member[k] = 1'b0;
      fixed_last[k] = 0;
      fixed_last_cycle[k] = cycle;
      fixed_overtakes[k] = 0;
      fixed_served[k] = 0;
      fixed_reported[k] = 1'b0;
    end
    one_bank = 1'b1;
    foreach (members[k]) begin
      fixed_member[members[k]] = 1'b1;
      one_bank &= (members[k] % BANKS == members[0] % BANKS);
    end
    for (int b = 0; b < BANKS; b++) begin
      fixed_command_cycles[b].delete();
    end
    fixed_members = members;
    fixed_limit = one_bank ? OVERTAKE_ONE_BANK : OVERTAKE_TWO_BANKS;
    fixed_sequence = 0;
    fixed_worst = 0;
    fixed_worst_connection = -1;
    fixed_outsiders = 0;
    fixed_watching = 1'b1;
  endfunction

  // Open a set with grants that outlast the run while picks are disabled
  task automatic grant_set(int members[$], bit open_first);
    cmd_enable = 1'b0;
    foreach (members[k]) begin
      if (open_first) begin
        open_connection(members[k], 6);
      end
      feed(members[k], FULL_GRANT);
    end
    wait_commands(20000);
  endtask

  // Disable picks, take the grants back by a new OPEN and wait for the engine to empty
  task automatic abort_set(int members[$]);
    cmd_enable = 1'b0;
    foreach (members[k]) begin
      open_connection(members[k], 6);
    end
    wait_commands(20000);
    wait_idle();
  endtask

  // Serve one fixed set for a number of descriptors and hold it to its bound
  task automatic serve_fixed_set(string label, int members[$], bit open_first);
    int waited;
    string counts;

    grant_set(members, open_first);
    fixed_watch(members);
    cmd_enable = 1'b1;
    waited = 0;
    while (fixed_sequence < FIXED_SET_DESCRIPTORS && waited < 4 * FIXED_SET_DESCRIPTORS) begin
      wait_cycles(1);
      waited++;
    end
    fixed_watching = 1'b0;
    if (fixed_sequence < FIXED_SET_DESCRIPTORS) begin
      record_failure($sformatf("%s: %0d descriptors in %0d cycles", label, fixed_sequence, waited));
    end

    // Every member must be served, each count is printed
    counts = "";
    foreach (members[k]) begin
      counts = $sformatf("%s %0d:%0d", counts, members[k], fixed_served[members[k]]);
      if (fixed_served[members[k]] == 0) begin
        record_failure($sformatf("%s: connection %0d got no descriptor of %0d", label, members[k], fixed_sequence));
      end
    end
    note($sformatf("%s: %0d descriptors in %0d cycles, served%s", label, fixed_sequence, waited, counts));
    if (fixed_outsiders != 0) begin
      note($sformatf("%s: %0d descriptors of connections outside the set", label, fixed_outsiders));
    end
    note($sformatf("%s: overtaken by at most %0d descriptors of %s (connection %0d), limit %0d", label, fixed_worst,
                   "connections served after it", fixed_worst_connection, fixed_limit));
    abort_set(members);
  endtask

  // Fixed sets of the specification, each served without a command
  task automatic test_fixed_set();
    start_engine();
    serve_fixed_set("connections 0, 1, 4 and 8", '{0, 1, 4, 8}, 1'b1);
    serve_fixed_set("connections 0, 4, 8 and 12 (one bank)", '{0, 4, 8, 12}, 1'b1);
    serve_fixed_set("connections 0, 5, 10, 32, 36 and 67", '{0, 5, 10, 32, 36, 67}, 1'b1);
    serve_fixed_set("connections 0, 4, 9, 32, 66, 96 and 131", '{0, 4, 9, 32, 66, 96, 131}, 1'b1);
    serve_fixed_set("connections 0, 1, 4 and 8 again", '{0, 1, 4, 8}, 1'b0);
    if (new_test_failures != 0) begin
      $error("%s: %0d failures of the fixed sets' service or bound", test_name, new_test_failures);
    end
  endtask

  // One connection per 32-bit group at position 12 + b, b taken from a pattern by group mod 3
  function automatic void sparse_state_members(ref int members[$], input int pattern[3]);
    members.delete();
    for (int g = 0; g < CONNECTIONS / 32; g++) begin
      members.push_back(32 * g + 12 + pattern[g % 3]);
    end
  endfunction

  // Serve a few other connections briefly, which leaves the picker elsewhere
  task automatic move_picker(int step);
    int others[$];
    for (int k = 0; k <= step % 3; k++) begin
      others.push_back(32 * ((7 * step + 11 * k + 3) % 32) + (5 * step + 3 * k) % 12);
    end
    cmd_enable = 1'b0;
    foreach (others[k]) begin
      open_connection(others[k], 6);
      feed(others[k], 6 * (1 + (step + k) % 3));
    end
    wait_commands();
    cmd_enable = 1'b1;
    wait_idle();
    cmd_enable = 1'b0;
    note($sformatf("picker moved by %0d other connections, last %0d", others.size(), others[others.size() - 1]));
  endtask

  // One repetition: grant, settle, count over the window, then take the grants back
  task automatic measure_sparse(string label, int members[$], bit open_first, real minimum, ref real lowest);
    longint first_count;
    real rate;

    grant_set(members, open_first);
    cmd_enable = 1'b1;
    wait_cycles(SPARSE_SETTLE_CYCLES);
    first_count = descriptor_count;
    wait_cycles(SPARSE_WINDOW_CYCLES);
    rate = real'(descriptor_count - first_count) / real'(SPARSE_WINDOW_CYCLES);
    note($sformatf("%s: %0d descriptors in %0d cycles, %0.3f a cycle (at least %0.3f)", label,
                   descriptor_count - first_count, SPARSE_WINDOW_CYCLES, rate, minimum));
    if (rate < minimum) begin
      record_failure($sformatf("%s: %0.3f descriptors a cycle, below %0.3f", label, rate, minimum));
    end
    lowest = (rate < lowest) ? rate : lowest;
    abort_set(members);
  endtask

  // Sparse sets measured again and again, from the reset and from other picker states
  task automatic test_sparse_states();
    int set_a[$];
    int set_b[$];
    bit opened_a;
    bit opened_b;
    real lowest_a;
    real lowest_b;
    int runs_a;
    int runs_b;
    // Set of each step (0 for A, banks 1, 2, 1; 1 for B, banks 1, 2, 3), and the other
    // connections served before it to move the picker (0 for none)
    int plan_set[13] = '{0, 0, 1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0};
    int plan_move[13] = '{0, 0, 0, 0, 0, 0, 1, 2, 0, 3, 4, 0, 5};

    start_engine();
    sparse_state_members(set_a, '{1, 2, 1});
    sparse_state_members(set_b, '{1, 2, 3});
    opened_a = 1'b0;
    opened_b = 1'b0;
    lowest_a = 1.0;
    lowest_b = 1.0;
    runs_a = 0;
    runs_b = 0;
    foreach (plan_set[k]) begin
      if (plan_move[k] != 0) begin
        move_picker(plan_move[k]);
      end
      if (plan_set[k] == 0) begin
        runs_a++;
        measure_sparse($sformatf("set A, banks 1, 2, 1, run %0d (step %0d)", runs_a, k), set_a, !opened_a,
                       SPARSE_121_RATE_MIN, lowest_a);
        opened_a = 1'b1;
      end else begin
        runs_b++;
        measure_sparse($sformatf("set B, banks 1, 2, 3, run %0d (step %0d)", runs_b, k), set_b, !opened_b,
                       SPARSE_123_RATE_MIN, lowest_b);
        opened_b = 1'b1;
      end
    end
    note($sformatf("set A lowest %0.3f in %0d runs, set B lowest %0.3f in %0d runs", lowest_a, runs_a, lowest_b,
                   runs_b));
    if (new_test_failures != 0) begin
      $error("%s: %0d sparse rates below their minimum", test_name, new_test_failures);
    end
  endtask

  // Open a set with grants that outlast any window, and start picks
  task automatic open_set(int members[$]);
    cmd_enable = 1'b0;
    foreach (members[k]) begin
      open_connection(members[k], 64);
      feed(members[k], FULL_GRANT);
    end
    wait_commands(20000);
    cmd_enable = 1'b1;
  endtask

  // Abort the grants of a set and wait for the engine to empty
  task automatic close_set(int members[$]);
    cmd_enable = 1'b0;
    foreach (members[k]) begin
      open_connection(members[k], 64);
    end
    wait_commands(20000);
    wait_idle();
  endtask

  // Compare the first descriptors of a set after a reset with the order of the bank rule
  task automatic expect_order_from_reset(string label, int members[$], int expected[$]);
    string seen;
    string wanted;

    start_engine();
    recorded.delete();
    recording = 1'b1;
    open_set(members);
    for (int waited = 0; recorded.size() < expected.size() && waited < 400; waited++) begin
      wait_cycles(1);
    end
    recording = 1'b0;

    // Report the whole order on a mismatch
    seen = "";
    wanted = "";
    foreach (expected[k]) begin
      wanted = $sformatf("%s %0d", wanted, expected[k]);
      seen = (k < recorded.size()) ? $sformatf("%s %0d", seen, recorded[k]) : seen;
    end
    if (seen != wanted) begin
      fail($sformatf("%s: descriptors%s, the bank rule gives%s", label, seen, wanted));
    end else begin
      note($sformatf("%s: first %0d descriptors in order%s", label, expected.size(), seen));
    end
    close_set(members);
  endtask

  // Late bar on the second candidate.
  // A starved connection that waited behind a write-back of its bank (753,
  // 986 and 257) bars its bank in the other groups for one cycle after its
  // pick. The first candidate meets the write-back of its own bank in that
  // cycle, so it is stored and nothing is picked.
  task automatic expect_late_bar_orders();
    expect_order_from_reset("late bar, second candidate of the current group", '{712, 718, 724, 725, 737, 747, 753},
                            '{712, 718, 724, 725, 737, 747, 712, 718, 753, 724, 725, 737});
    expect_order_from_reset("late bar, second candidate two places up", '{936, 937, 940, 942, 954, 971, 986},
                            '{936, 937, 940, 942, 954, 971, 936, 937, 986, 940, 942, 954});
    expect_order_from_reset("late bar, second candidate of the next group", '{200, 201, 217, 223, 257, 264, 271},
                            '{200, 201, 217, 223, 264, 271, 257, 200, 201, 217, 223, 264});
  endtask

  // Pick order of fixed sets from a reset.
  // Each order follows from the priorities of the specification, section Bank
  // rule, where a candidate meets the write-back of the pick three cycles
  // before it and the index of that pick is exempt.
  task automatic test_pick_order();
    // Second candidate in the current group, allowed
    expect_order_from_reset("second candidate of the current group allowed", '{20, 21, 22, 24, 29},
                            '{20, 21, 22, 29, 24, 20, 22, 21, 29, 24, 20, 22});

    // Second candidate in the bank of the first, so none is picked and the first is stored
    expect_order_from_reset("second candidate of the current group masked", '{20, 21, 22, 24, 28},
                            '{20, 21, 22, 24, 28, 20, 21, 22, 24, 28, 20, 21});

    // Both candidates in the next group
    expect_order_from_reset("second candidate second of the next group", '{0, 1, 2, 56, 58},
                            '{0, 1, 2, 58, 56, 0, 1, 2, 58, 56, 0, 1});

    // A lone masked bit of the next group has no second candidate in A0.
    // It is stored, picked in the next cycle, and the group after follows.
    expect_order_from_reset("lone bit of the next group masked", '{0, 1, 2, 60, 65},
                            '{0, 1, 2, 60, 65, 0, 1, 2, 60, 65, 0, 1});
    expect_order_from_reset("lone bit of the next group masked, bit 31 after it", '{864, 865, 866, 924, 959},
                            '{864, 865, 866, 924, 959, 864, 865, 866, 924, 959, 864, 865});

    // One group wrapping onto itself, its first bit the index that W writes back
    expect_order_from_reset("one group wrapping onto itself", '{23, 31},
                            '{23, 31, 23, 23, 31, 23, 31, 23, 31, 31, 23, 31});

    // Two groups in one bank
    expect_order_from_reset("two groups in one bank", '{7, 75},
                            '{7, 75, 7, 75, 7, 75, 7, 75, 7, 75, 7, 75});

    // Pass-overs in both groups and across the wrap from group 31 to group 30
    expect_order_from_reset("groups 30 and 31", '{965, 972, 981, 985, 993, 995, 1013, 1018},
                            '{965, 972, 981, 985, 995, 993, 1018, 1013, 972, 965, 981, 985});

    // Last bit of a group masked, the first of the next group taken as the second candidate
    expect_order_from_reset("second candidate first of the next group", '{224, 225, 257, 264},
                            '{224, 225, 257, 224, 264, 257, 225, 264, 224, 225, 257, 224});

    // First bit of the next group masked while the register is full
    expect_order_from_reset("next group masked with the register full", '{757, 761, 764, 789},
                            '{757, 761, 764, 789, 757, 764, 761, 789, 761, 757, 764, 789});

    // Late bar on the second candidate
    expect_late_bar_orders();
  endtask

  // Run one test by its name
  task automatic run_test(string name);
    case (name)
      "bank_hazard": test_bank_hazard();
      "single": test_single();
      "one_bank": test_one_bank();
      "groups": test_groups();
      "all_connections": test_all_connections();
      "command_wait": test_command_wait();
      "lifecycle": test_lifecycle();
      "illegal": test_illegal();
      "reset": test_reset();
      "random": test_random();
      "fixed_set": test_fixed_set();
      "sparse_states": test_sparse_states();
      "pick_order": test_pick_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Run the selected test, then the one that +then names
  // The sign-off command takes a bounded number of runs, so a run may hold
  // two tests. Each test starts with its own reset.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_random_state = step_random(32'h2545_f491 ^ (seed * 32'h0101_0101));
    link_random_state = step_random(32'h9e37_79b9 ^ (seed * 32'h0001_0001));
    $display("[0] %s: seed %0d, period %0.3f ns, %0d connections", test_name, seed, period_ns, CONNECTIONS);

    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      test_name = then_name;
      $display("[%0d] %s: second test of the run", cycle, test_name);
      run_test(test_name);
    end

    $display("[%0d] %s: %0d descriptors, %0d drops, %0d aborts", cycle, test_name, descriptor_count,
             observed_drops, observed_aborts);
    if (error_count != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
