// Mysid-TG top-level testbench

`timescale 1ns/1ps

module mysid_tg_tb;

  import mysid_pkg::*;
  import mysid_ref_pkg::*;

  // Bench constants
  localparam real RING_PERIOD_NS = 10.0;
  localparam int REQUEST_SPACING = 8;
  localparam int SWEEP_CYCLES = 256;

  // The synchronized core reset reaches the command skid and the MAC output
  // register a few cycles after rst_n falls. cmd_ready must be low within
  // three clk cycles and mac_valid within five. The ring side gets this many
  // ring_clk cycles.
  localparam int CMD_READY_RESET_CYCLES = 3;
  localparam int MAC_VALID_RESET_CYCLES = 5;
  localparam int RING_RESET_ALLOWANCE = 4;

  // A ring reset takes effect at the third ring_clk edge after ring_rst_n
  // falls, so the words sampled at the first two are still served. The node
  // may refuse headers for five ring_clk cycles after the release.
  localparam int RING_RESET_SERVED_EDGES = 2;
  localparam int RING_RELEASE_CYCLES = 5;

  // Core resets that meet a pending request
  localparam int CORE_RESET_HOLD_CYCLES = 9;
  localparam int CORE_RESET_OFFSETS = 25;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic mac_valid;
  logic mac_ready = 1'b0;
  logic [511:0] mac_data;
  logic mac_start;
  logic mac_end;
  logic [5:0] mac_empty;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_start;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  mysid_tg dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .mac_data(mac_data),
    .mac_start(mac_start),
    .mac_end(mac_end),
    .mac_empty(mac_empty),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  mysid_scoreboard scoreboard;
  string test_name = "workload";
  string then_name;
  int seed = 1;
  real period_ns = 0.941;
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  int failures = 0;

  task automatic note(string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endtask

  task automatic fail(string message);
    failures++;
    $display("[%t] %s: BENCH FAIL %s", $realtime, test_name, message);
    $error("%s", message);
    $finish;
  endtask

  // Clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Start the ring clock at an odd offset because it is asynchronous to clk
  initial begin
    #3.7;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Command source
  command_t command_queue[$];
  int command_gap_percent = 0;
  bit flush_commands = 1'b0;
  longint unsigned commands_accepted = 0;
  longint unsigned first_ready_cycle = 0;
  longint unsigned first_accept_cycle = 0;
  bit watch_first_ready = 1'b0;

  always @(posedge clk) begin
    bit transfer;
    transfer = cmd_valid && cmd_ready;
    if (transfer) begin
      if (rst_n) begin
        scoreboard.command(command_t'(cmd_data));
        commands_accepted++;
      end
      if (watch_first_ready && first_accept_cycle == 0) begin
        first_accept_cycle = cycle;
      end
    end
    if (watch_first_ready && cmd_ready && first_ready_cycle == 0) begin
      first_ready_cycle = cycle;
    end

    if (flush_commands) begin
      command_queue.delete();
      cmd_valid <= #0.1 1'b0;
      flush_commands = 1'b0;
    end else if (!cmd_valid || transfer) begin
      if (command_queue.size() != 0 && $urandom_range(99) >= command_gap_percent) begin
        cmd_data <= #0.1 command_queue.pop_front();
        cmd_valid <= #0.1 1'b1;
      end else begin
        cmd_valid <= #0.1 1'b0;
      end
    end
  end

  task automatic send(command_t command_word);
    command_queue.push_back(command_word);
  endtask

  task automatic wait_commands(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (command_queue.size() != 0 || cmd_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("commands not taken after %0d cycles (%0d queued, cmd_ready %0b)",
                       limit_cycles, command_queue.size(), cmd_ready));
      end
    end
  endtask

  // MAC ready patterns
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_MIXED} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int phase_left = 0;
  int phase_kind = 0;

  // Switch between random, alternating, long stalls and full rate in mixed mode
  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: mac_ready <= #0.1 1'b1;
      READY_RANDOM: mac_ready <= #0.1 ($urandom_range(99) < ready_percent);
      default: begin
        if (phase_left == 0) begin
          phase_kind = $urandom_range(3);
          phase_left = (phase_kind == 2) ? $urandom_range(1000, 200) : $urandom_range(1500, 300);
          ready_percent = $urandom_range(90, 30);
        end
        phase_left--;
        case (phase_kind)
          0: mac_ready <= #0.1 ($urandom_range(99) < ready_percent);
          1: mac_ready <= #0.1 ~mac_ready;
          2: mac_ready <= #0.1 1'b0;
          default: mac_ready <= #0.1 1'b1;
        endcase
      end
    endcase
  end

  // Round-robin watch. While it is on, every data frame of a connection
  // that still has segments to send must come within a bound of frames of
  // its own engine after its previous one.
  bit watch_turns = 1'b0;
  int turn_bound = 0;
  int segments_owed[CONNECTION_IDS];
  longint unsigned last_turn[CONNECTION_IDS];
  longint unsigned engine_frames[ENGINES];
  longint unsigned worst_passes = 0;

  function automatic int tcp_offset(byte_queue_t bytes);
    int ip_offset;
    ip_offset = 12;
    while ({bytes[ip_offset], bytes[ip_offset + 1]} inside {16'h8100, 16'h88a8}) begin
      ip_offset += 4;
    end
    ip_offset += 2;
    return ip_offset + 4 * int'(bytes[ip_offset] & 8'h0f);
  endfunction

  // Find the connection from the acknowledgement, which carries it in bits 31:20
  task automatic take_turn(byte_queue_t bytes);
    int offset;
    logic [11:0] connection;
    longint unsigned passes;
    offset = tcp_offset(bytes);
    connection = {bytes[offset + 8], bytes[offset + 9][7:4]};
    if (bytes[offset + 13] == FLAGS_DATA && segments_owed[connection] > 0) begin
      passes = engine_frames[connection[11:10]] - last_turn[connection];
      if (passes > worst_passes) begin
        worst_passes = passes;
      end
      if (passes > turn_bound) begin
        fail($sformatf("connection %03h passed over by %0d frames of engine %0d, bound %0d", connection, passes,
                       connection[11:10], turn_bound));
      end
      segments_owed[connection]--;
    end
    engine_frames[connection[11:10]]++;
    last_turn[connection] = engine_frames[connection[11:10]];
  endtask

  // Fixed-set watch. While every member of the set still owes segments,
  // each frame of its engine is held to the bounds of the picker: the
  // overtake count of section Bank rule, the wait of section Revision C0,
  // Bounds, and the pass-over rules.
  localparam int OVERTAKE_TWO_BANKS = 4;
  localparam int OVERTAKE_ONE_BANK = 6;
  localparam int OVERTAKE_BEYOND_ROUND = 6;
  localparam int PASS_OVER_WAIT = 4;
  localparam int SET_SETTLE_FRAMES = 5;
  bit watch_set = 1'b0;
  bit set_complete = 1'b0;
  int set_engine = 0;
  int set_members[$];
  bit set_member[CONNECTIONS];
  int set_left[CONNECTIONS];
  int set_last[CONNECTIONS];
  int set_overtakes[CONNECTIONS];
  int set_overtake_limit = OVERTAKE_TWO_BANKS;
  int set_worst_overtakes = 0;
  int set_frames = 0;
  int set_pointer = -1;
  int set_owed = -1;
  logic [11:0] set_owed_by = '0;
  int set_owed_seen = 0;
  int set_pass_overs = 0;
  int set_worst_waited = 0;
  int set_worst_wait = 0;
  int set_rate_first = 0;
  int set_rate_last = 0;
  longint unsigned set_rate_first_cycle = 0;
  longint unsigned set_rate_last_cycle = 0;

  // Check the frames of others that each member has waited through
  task automatic check_set_overtakes(int index);
    int waited;
    foreach (set_members[k]) begin
      waited = set_frames - set_last[set_members[k]] + ((set_members[k] == index) ? 0 : 1);
      if (waited > set_worst_waited) begin
        set_worst_waited = waited;
      end
      if (waited > set_members.size() - 1 + OVERTAKE_BEYOND_ROUND) begin
        fail($sformatf("overtake bound: connection %03h waited through %0d frames of others, limit %0d",
                       {2'(set_engine), 10'(set_members[k])}, waited, set_members.size() - 1 + OVERTAKE_BEYOND_ROUND));
      end
    end
  endtask

  // Count for every member the frames of members served more recently than
  // it. Before its first frame a member counts as served before every other.
  task automatic check_set_turns(int index);
    int other;
    foreach (set_members[k]) begin
      other = set_members[k];
      if (other != index && set_last[index] > set_last[other]) begin
        set_overtakes[other]++;
        if (set_overtakes[other] > set_worst_overtakes) begin
          set_worst_overtakes = set_overtakes[other];
        end
        if (set_overtakes[other] > set_overtake_limit) begin
          fail($sformatf("bank rule bound: connection %03h overtaken by %0d frames of members served after it, limit %0d",
                         {2'(set_engine), 10'(other)}, set_overtakes[other], set_overtake_limit));
        end
      end
    end
    set_overtakes[index] = 0;
  endtask

  // Place a frame against the round-robin pointer, the last frame that was not a return.
  // The picker's own pointer is unknown before the first frame, so in the first few
  // frames one that lies far behind the pointer is read as a return.
  task automatic check_set_order(int index);
    int between;
    int overtaken;
    int position;

    if (set_owed >= 0) begin
      set_owed_seen++;
      if (set_owed == index) begin
        set_worst_wait = (set_owed_seen > set_worst_wait) ? set_owed_seen : set_worst_wait;
        set_owed = -1;
        return;
      end
      if (set_owed_seen >= PASS_OVER_WAIT) begin
        fail($sformatf("pass-over wait: connection %03h, passed over by %03h, not among the %0d frames after it",
                       {2'(set_engine), 10'(set_owed)}, set_owed_by, PASS_OVER_WAIT));
      end
    end
    if (set_pointer < 0) begin
      set_pointer = index;
      return;
    end

    // Count the members between the pointer and this frame
    between = 0;
    overtaken = -1;
    for (int step = 1; step < CONNECTIONS; step++) begin
      position = (set_pointer + step) % CONNECTIONS;
      if (position == index) begin
        break;
      end
      if (set_member[position] && position != set_owed) begin
        between++;
        overtaken = (overtaken < 0) ? position : overtaken;
      end
    end
    if (between != 0 && set_frames < SET_SETTLE_FRAMES && 2 * between > set_members.size()) begin
      return;
    end
    if (between > 1 || (between == 1 && set_owed >= 0)) begin
      fail($sformatf("frame of connection %03h passes over %0d members after %03h with %0s held",
                     {2'(set_engine), 10'(index)}, between, {2'(set_engine), 10'(set_pointer)},
                     (set_owed >= 0) ? $sformatf("%03h", {2'(set_engine), 10'(set_owed)}) : "none"));
    end
    if (between == 1) begin
      set_owed = overtaken;
      set_owed_by = {2'(set_engine), 10'(index)};
      set_owed_seen = 0;
      set_pass_overs++;
    end
    set_pointer = index;
  endtask

  // Follow one frame of the watched engine
  task automatic follow_set(byte_queue_t bytes);
    int offset;
    logic [11:0] connection;
    int index;

    offset = tcp_offset(bytes);
    connection = {bytes[offset + 8], bytes[offset + 9][7:4]};
    index = int'(connection[9:0]);
    if (int'(connection[11:10]) != set_engine || !set_member[index] || bytes[offset + 13] != FLAGS_DATA) begin
      return;
    end
    if (set_complete) begin
      check_set_overtakes(index);
      check_set_turns(index);
      check_set_order(index);
    end
    set_frames++;
    set_last[index] = set_frames;
    if (set_frames == set_rate_first) begin
      set_rate_first_cycle = cycle;
    end
    if (set_frames == set_rate_last) begin
      set_rate_last_cycle = cycle;
    end
    set_left[index]--;
    if (set_left[index] == 0) begin
      set_complete = 1'b0;
    end
  endtask

  // MAC monitor
  byte_queue_t frame;
  bit in_frame = 1'b0;
  bit holding = 1'b0;
  logic [519:0] held_beat;
  longint unsigned beats = 0;
  longint unsigned frames_seen = 0;
  longint unsigned window_first = 0;
  longint unsigned window_last = 0;
  longint unsigned window_first_cycle = 0;
  longint unsigned window_last_cycle = 0;
  longint unsigned window_bubbles = 0;
  longint unsigned last_beat_cycle = 0;
  realtime last_beat_time = 0.0;
  int core_reset_age = 0;
  int core_release_age = 1000000;

  always @(posedge clk) begin
    string message;
    logic [519:0] beat;
    int valid_bytes;

    beat = {mac_data, mac_start, mac_end, mac_empty};
    if (!rst_n) begin
      core_reset_age++;
      core_release_age = 0;
      if (core_reset_age > MAC_VALID_RESET_CYCLES && mac_valid) begin
        fail($sformatf("mac_valid high %0d cycles into the core reset", core_reset_age - 1));
      end
      if (core_reset_age > CMD_READY_RESET_CYCLES && cmd_ready) begin
        fail($sformatf("cmd_ready high %0d cycles into the core reset", core_reset_age - 1));
      end
      in_frame = 1'b0;
      holding = 1'b0;
      frame.delete();
    end else begin
      core_reset_age = 0;
      if (core_release_age < 1000000) begin
        core_release_age++;
      end
      if (cmd_ready && core_release_age <= SWEEP_CYCLES) begin
        fail($sformatf("cmd_ready high %0d cycles after the core reset, before the bank sweep can end",
                       core_release_age));
      end

      // Hold rules
      if (holding && (!mac_valid || beat !== held_beat)) begin
        fail("MAC beat changed or withdrawn before it was transferred");
      end
      if (in_frame && !mac_valid) begin
        fail($sformatf("mac_valid low inside a frame after %0d bytes", frame.size()));
      end

      // Window bubbles
      if (window_last != 0 && beats >= window_first && beats < window_last && !(mac_valid && mac_ready)) begin
        window_bubbles++;
      end

      if (mac_valid && mac_ready) begin
        holding = 1'b0;
        if (^beat === 1'bx) begin
          fail("MAC beat has unknown bits");
        end
        if (mac_start) begin
          if (in_frame) begin
            fail($sformatf("mac_start inside a frame after %0d bytes", frame.size()));
          end
          in_frame = 1'b1;
          frame.delete();
        end else if (!in_frame) begin
          fail("MAC beat without mac_start outside a frame");
        end
        if (!mac_end && mac_empty != 0) begin
          fail($sformatf("mac_empty %0d on a beat that is not the last", mac_empty));
        end
        valid_bytes = mac_end ? 64 - int'(mac_empty) : 64;
        for (int j = 0; j < valid_bytes; j++) begin
          frame.push_back(mac_data[8 * j +: 8]);
        end
        if (beats == window_first) begin
          window_first_cycle = cycle;
        end
        if (beats == window_last) begin
          window_last_cycle = cycle;
        end
        beats++;
        last_beat_cycle = cycle;
        last_beat_time = $realtime;
        if (mac_end) begin
          in_frame = 1'b0;
          frames_seen++;
          if (!scoreboard.check_frame(frame, message)) begin
            fail($sformatf("frame %0d: %s", frames_seen, message));
          end
          if (watch_turns) begin
            take_turn(frame);
          end
          if (watch_set) begin
            follow_set(frame);
          end
          if (frames_seen % 1000 == 0) begin
            note($sformatf("%0d frames checked", frames_seen));
          end
        end
      end else if (mac_valid) begin
        holding = 1'b1;
        held_beat = beat;
      end else begin
        holding = 1'b0;
      end
    end
  end

  // Ring monitor
  typedef struct packed {
    logic start;
    logic [31:0] data;
  } ring_word_t;

  ring_word_t ring_received[$];
  logic ring_previous_valid = 1'b0;
  logic ring_previous_start = 1'b0;

  // Check the one-stage pass-through of valid and start in every cycle
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle > 2) begin
      if (ring_out_valid !== ring_previous_valid
          || (ring_previous_valid && ring_out_start !== ring_previous_start)) begin
        fail("ring output does not follow its input by one ring_clk cycle");
      end
    end
    if (ring_out_valid) begin
      ring_received.push_back({ring_out_start, ring_out_data});
    end
    ring_previous_valid = ring_in_valid;
    ring_previous_start = ring_in_start;
  end

  // Ring transactions
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    bit request;
    int gap;
    int hold;
    logic [31:0] header_out;
    logic [31:0] data_out;
    realtime data_time;
  } ring_transaction_t;

  ring_transaction_t ring_batch[$];
  realtime request_data_time = -1000.0;


  // Expected header after this node: decremented, marked, or unchanged
  function automatic logic [31:0] node_header(logic [31:0] header_word, bit in_ring_reset);
    ring_header_t header;
    header = header_word;
    if (header.done) begin
      return header;
    end
    if (header.hop != 0) begin
      header.hop = header.hop - 3'd1;
      return header;
    end
    header.done = 1'b1;
    header.taken = !in_ring_reset;
    return header;
  endfunction


  // Ring master. It runs in a process of its own and serves one batch at a
  // time, so each ring access in a test costs only a request and a wait.
  // Paced batches hold back every TEMPLATE_DATA and SNAPSHOT write to this
  // node until its data word lands the minimum spacing after the data word
  // of the last request-sending write. A transaction's hold puts idle
  // cycles between its header and its data word.
  // The ring inputs change 0.1 ns after the edge. The node reads them
  // combinationally, and the simulator does not re-evaluate that logic after
  // a nonblocking update made at the edge itself.
  bit ring_request = 1'b0;
  bit ring_paced = 1'b0;
  bit ring_expect_taken = 1'b0;

  function automatic bit spaced_write(logic [31:0] header_word);
    ring_header_t header;
    header = header_word;
    return header.write && !header.done && header.hop == 0
           && (header.address == REG_TEMPLATE_DATA || header.address == REG_SNAPSHOT);
  endfunction

  initial begin
    int words;
    forever begin
      wait (ring_request);
      ring_received.delete();
      @(posedge ring_clk);
      foreach (ring_batch[k]) begin
        if (ring_paced && spaced_write(ring_batch[k].header)) begin
          while ($realtime + 2 * RING_PERIOD_NS < request_data_time + REQUEST_SPACING * RING_PERIOD_NS - 0.5) begin
            ring_in_valid <= #0.1 1'b0;
            ring_in_start <= #0.1 1'b0;
            @(posedge ring_clk);
          end
        end
        repeat (ring_batch[k].gap) begin
          ring_in_valid <= #0.1 1'b0;
          ring_in_start <= #0.1 1'b0;
          @(posedge ring_clk);
        end
        if (ring_batch[k].request) begin
          request_data_time = $realtime + 2 * RING_PERIOD_NS;
        end
        ring_in_valid <= #0.1 1'b1;
        ring_in_start <= #0.1 1'b1;
        ring_in_data <= #0.1 ring_batch[k].header;
        @(posedge ring_clk);
        repeat (ring_batch[k].hold) begin
          ring_in_valid <= #0.1 1'b0;
          ring_in_start <= #0.1 1'b0;
          @(posedge ring_clk);
        end
        ring_in_valid <= #0.1 1'b1;
        ring_in_start <= #0.1 1'b0;
        ring_in_data <= #0.1 ring_batch[k].data;
        ring_batch[k].data_time = $realtime + RING_PERIOD_NS;
        @(posedge ring_clk);
      end
      ring_in_valid <= #0.1 1'b0;
      ring_in_start <= #0.1 1'b0;
      ring_in_data <= #0.1 '0;
      @(posedge ring_clk);
      @(negedge ring_clk);

      // Collect the words and check that this node took each transaction
      words = 2 * ring_batch.size();
      if (ring_received.size() != words) begin
        fail($sformatf("ring returned %0d words for %0d sent", ring_received.size(), words));
      end
      foreach (ring_batch[k]) begin
        if (!ring_received[2 * k].start || ring_received[2 * k + 1].start) begin
          fail($sformatf("ring start flags out of place in transaction %0d", k));
        end
        ring_batch[k].header_out = ring_received[2 * k].data;
        ring_batch[k].data_out = ring_received[2 * k + 1].data;
        if (ring_expect_taken && ring_batch[k].header_out !== node_header(ring_batch[k].header, 1'b0)) begin
          fail($sformatf("ring header %08h came back as %08h, expected %08h", ring_batch[k].header,
                         ring_batch[k].header_out, node_header(ring_batch[k].header, 1'b0)));
        end
        if (ring_expect_taken && ring_batch[k].header[31] && ring_batch[k].data_out !== ring_batch[k].data) begin
          fail($sformatf("ring write data %08h came back as %08h", ring_batch[k].data,
                         ring_batch[k].data_out));
        end
      end
      ring_request = 1'b0;
    end
  end

  // Bench copies of templates and sessions
  template_t bench_templates[TEMPLATES];
  template_info_t bench_infos[TEMPLATES];
  int template_lengths[TEMPLATES];
  logic [31:0] expected_counters[$];
  localparam int COUNTER_REGISTERS = ENGINES + 5;
  typedef logic [31:0] counter_values_t[COUNTER_REGISTERS];
  int peer_serial = 0;
  logic [11:0] sessions[$];
  int session_segment[CONNECTION_IDS];

  // Test steps. They sit in a class because the simulator compiles class
  // methods as functions of their own instead of expanding every call.
  class bench_steps;

    function automatic logic [31:0] make_header(bit write, logic [7:0] address, int hop = 0, bit done = 0);
      ring_header_t header;
      header = '0;
      header.write = write;
      header.done = done;
      header.hop = 3'(hop);
      header.address = address;
      return header;
    endfunction

    function automatic void queue_transaction(logic [31:0] header, logic [31:0] data, bit request = 0,
                                              int gap = 0, int hold = 0);
      ring_transaction_t transaction;
      transaction.header = header;
      transaction.data = data;
      transaction.request = request;
      transaction.gap = gap;
      transaction.hold = hold;
      transaction.header_out = '0;
      transaction.data_out = '0;
      transaction.data_time = 0.0;
      ring_batch.push_back(transaction);
    endfunction

    task automatic ring_run(bit paced = 1'b1, bit expect_taken = 1'b0);
      ring_paced = paced;
      ring_expect_taken = expect_taken;
      ring_request = 1'b1;
      wait (!ring_request);
    endtask

    // Let the last request complete before an unpaced batch that needs it gone
    task automatic wait_spacing();
      while ($realtime < request_data_time + REQUEST_SPACING * RING_PERIOD_NS) begin
        @(posedge ring_clk);
      end
    endtask

    task automatic ring_write(logic [7:0] address, logic [31:0] data, bit request = 0);
      ring_batch.delete();
      queue_transaction(make_header(1'b1, address), data, request);
      ring_run(1'b1, 1'b1);
    endtask

    task automatic ring_read(logic [7:0] address, output logic [31:0] data);
      ring_batch.delete();
      queue_transaction(make_header(1'b0, address), 32'h5a5a_0000 | 32'(address));
      ring_run(1'b1, 1'b1);
      data = ring_batch[0].data_out;
    endtask

    task automatic read_status(output logic [31:0] status);
      ring_read(REG_STATUS, status);
      if (status[31:3] !== '0) begin
        fail($sformatf("STATUS reads %08h, bits 31:3 must be zero", status));
      end
    endtask

    task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      ring_read(address, value);
      if (value !== expected) begin
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
      end
    endtask

    task automatic expect_overrun(bit expected, string what);
      logic [31:0] status;
      read_status(status);
      if (status[1] !== expected) begin
        fail($sformatf("%s: STATUS.overrun is %0b, expected %0b", what, status[1], expected));
      end
      if (expected) begin
        ring_write(REG_STATUS, 32'h2);
        read_status(status);
        if (status[1] !== 1'b0) begin
          fail("STATUS.overrun did not clear on a write of 1");
        end
      end
    endtask

    task automatic set_enable(bit enable);
      ring_write(REG_CONTROL, 32'(enable));
    endtask

    // Template loading
    task automatic write_template(int index, template_t template_bytes, template_info_t info);
      int columns;
      columns = (int'(info[7:0]) + 31) / 32;
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_TEMPLATE_ADDRESS), 32'(index));
      for (int word = 0; word < 8 * columns; word++) begin
        queue_transaction(make_header(1'b1, REG_TEMPLATE_DATA), template_bytes[32 * word +: 32], word % 8 == 7);
      end
      ring_run(1'b1, 1'b1);

      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_TEMPLATE_ADDRESS), (32'(TEMPLATE_INFO_WORD) << 8) | 32'(index));
      queue_transaction(make_header(1'b1, REG_TEMPLATE_DATA), 32'(info), 1'b1);
      ring_run(1'b1, 1'b1);

      for (int column = 0; column < columns; column++) begin
        scoreboard.set_template_column(index, column, template_column(template_bytes, column));
      end
      scoreboard.set_template_info(index, info);
    endtask


    task automatic load_template(int index, int vlan_tags, int ip_option_words, int tcp_option_words,
                                 int extra_bytes);
      make_template(index, vlan_tags, ip_option_words, tcp_option_words, extra_bytes,
                    bench_templates[index], bench_infos[index]);
      template_lengths[index] = bench_infos[index][7:0];
      write_template(index, bench_templates[index], bench_infos[index]);
    endtask

    // Rewrite every template in use, as needed after a core reset
    task automatic reload_templates(int count);
      for (int t = 0; t < count; t++) begin
        write_template(t, bench_templates[t], bench_infos[t]);
      end
    endtask

    // Idle and counters
    task automatic wait_idle(int limit_ring_cycles = 20000);
      logic [31:0] status;
      int waited;
      wait_commands();
      repeat (6) @(posedge ring_clk);
      waited = 0;
      forever begin
        read_status(status);
        if (status[0] === 1'b1 && !in_frame) begin
          if (status[2] !== 1'b0) begin
            fail($sformatf("STATUS.core_reset is %0b with the core idle", status[2]));
          end
          break;
        end
        repeat (20) @(posedge ring_clk);
        waited += 26;
        if (waited > limit_ring_cycles) begin
          fail($sformatf("STATUS.idle not set after %0d ring cycles (%0d frames seen)", waited, frames_seen));
        end
      end
    endtask

    task automatic check_complete(string when);
      string message;
      int left;
      left = scoreboard.outstanding(message);
      if (left != 0) begin
        fail($sformatf("%s: %0d connections still owe descriptors, first: %s", when, left, message));
      end
    endtask

    // Read the counters in the same batch as the SNAPSHOT write. One STATUS
    // read between them puts the first counter's data word exactly four
    // ring_clk cycles after the SNAPSHOT data word, the earliest read that
    // must return the new snapshot.
    task automatic check_counters(string when);
      scoreboard.settle();
      expected_counters.delete();
      for (int e = 0; e < ENGINES; e++) begin
        expected_counters.push_back(32'(scoreboard.descriptors[e]));
      end
      expected_counters.push_back(32'(scoreboard.frames));
      expected_counters.push_back(scoreboard.frame_bytes_sent[31:0]);
      expected_counters.push_back(32'(scoreboard.frame_bytes_sent[47:32]));
      expected_counters.push_back(32'(scoreboard.dropped));
      expected_counters.push_back(32'(scoreboard.aborted));
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_SNAPSHOT), 32'h1, 1'b1);
      queue_transaction(make_header(1'b0, REG_STATUS), 32'h0);
      foreach (expected_counters[k]) begin
        queue_transaction(make_header(1'b0, REG_DESCRIPTORS_0 + 8'(k)), 32'h0);
      end
      ring_run(1'b1, 1'b1);
      if (ring_batch[1].data_out[1] !== 1'b0) begin
        fail($sformatf("%s: SNAPSHOT refused, STATUS reads %08h", when, ring_batch[1].data_out));
      end
      ring_batch = ring_batch[2:$];
      foreach (expected_counters[k]) begin
        if (ring_batch[k].data_out !== expected_counters[k]) begin
          fail($sformatf("%s: counter %02h reads %0d, expected %0d", when, REG_DESCRIPTORS_0 + 8'(k),
                         ring_batch[k].data_out, expected_counters[k]));
        end
      end
      expect_overrun(1'b0, when);
      note($sformatf("%s: counters match (%0d frames, %0d bytes, %0d dropped, %0d aborted)", when,
                     scoreboard.frames, scoreboard.frame_bytes_sent, scoreboard.dropped, scoreboard.aborted));
    endtask


    // Give every session its own peer sequence, which the scoreboard uses to
    // find the connection of a frame
    function automatic logic [31:0] next_peer(logic [11:0] connection);
      peer_serial++;
      return {connection, 20'(peer_serial)};
    endfunction

    function automatic logic [31:0] random_sequence();
      return ($urandom_range(3) == 0) ? 32'hffff_ff00 + 32'($urandom_range(255)) : $urandom;
    endfunction

    task automatic open_session(logic [11:0] connection, int template_index, int segment, int grant);
      send(make_open(connection, 6'(template_index), random_sequence(), next_peer(connection),
                     16'($urandom), 11'(segment)));
      session_segment[connection] = segment;
      if (grant > 0) begin
        send(make_feed(connection, 28'(grant)));
      end
    endtask

    function automatic int random_segment(int template_index);
      int largest;
      largest = 1514 - template_lengths[template_index];
      case ($urandom_range(3))
        0: return $urandom_range(6, 1);
        1: return largest;
        default: return $urandom_range(largest, 1);
      endcase
    endfunction

    function automatic logic [11:0] random_connection();
      logic [11:0] connection;
      do begin
        connection = {2'($urandom_range(3)), 10'($urandom_range(CONNECTIONS - 1))};
      end while (connection inside {sessions});
      return connection;
    endfunction

    // Resets
    task automatic power_on();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (8) @(posedge ring_clk);
      #0.3 ring_rst_n = 1'b1;
      #1.1 rst_n = 1'b1;
      note("resets released");
      wait_ready();
    endtask

    task automatic wait_ready();
      int waited;
      waited = 0;
      while (!cmd_ready) begin
        @(posedge clk);
        waited++;
        if (waited > 4000) begin
          fail("cmd_ready did not rise after the core reset");
        end
      end
      note($sformatf("cmd_ready high %0d cycles after the core reset", core_release_age));
    endtask

    // Assert rst_n between clock edges, as it is asynchronous at the pin
    task automatic assert_core_reset();
      @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b0;
      flush_commands = 1'b1;
      scoreboard.reset();
      note("core reset asserted");
    endtask

    task automatic release_core_reset();
      #(period_ns * 0.61);
      rst_n = 1'b1;
      note("core reset released");
    endtask

    // Throughput window
    task automatic report_rate(string what, bit print_figure);
      real rate;
      longint unsigned window_cycles;
      if (window_last_cycle == 0) begin
        fail($sformatf("%s: the window never closed (%0d beats)", what, beats));
      end
      window_cycles = window_last_cycle - window_first_cycle;
      rate = 512.0 * real'(window_last - window_first) / (real'(window_cycles) * period_ns);
      note($sformatf("%s: %0d beats in %0d cycles, %0d bubbles, %.2f Gb/s", what,
                     window_last - window_first, window_cycles, window_bubbles, rate));
      if (print_figure) begin
        $display("FIGURE mac_gbps %.2f", rate);
      end
      if (window_cycles != window_last - window_first || window_bubbles != 0) begin
        fail($sformatf("%s: %0d bubbles in the steady-state window, one beat a cycle is required", what,
                       window_cycles - (window_last - window_first)));
      end
    endtask

    // Minimum-size traffic: every frame is one beat, so beats count frames.
    // H = 54 and payload at most 6 bytes keeps each frame at 64 bytes.
    task automatic open_small_sessions(int engine_first, int engine_last, int per_engine, int index_step,
                                       int frames_each);
      for (int e = engine_first; e <= engine_last; e++) begin
        for (int k = 0; k < per_engine; k++) begin
          logic [11:0] connection;
          int segment;
          connection = {2'(e), 10'(k * index_step)};
          segment = 1 + (k % 6);
          sessions.push_back(connection);
          open_session(connection, k % 4, segment, segment * frames_each);
        end
      end
    endtask

    task automatic load_small_templates();
      for (int t = 0; t < 4; t++) begin
        load_template(t, 0, 0, 0, 0);
      end
      expect_overrun(1'b0, "template load");
    endtask

    // Runs

    // Steady-state window: from beat 1,000 to beat 6,800 of 7,808 one-beat
    // frames, which leaves out the start-up of the picks and the tail in
    // which connections run out.
    task automatic run_workload();
      load_small_templates();
      open_small_sessions(0, 3, 32, 5, 40);
      wait_commands();
      window_first = 1000;
      window_last = 6800;
      set_enable(1'b1);
      note("generator enabled, 128 connections on four engines");
      foreach (sessions[k]) begin
        send(make_feed(sessions[k], 28'(session_segment[sessions[k]] * 20)));
      end
      foreach (sessions[k]) begin
        send(make_close(sessions[k]));
      end
      wait_idle();
      check_complete("workload");
      if (frames_seen != 128 * 61) begin
        fail($sformatf("%0d frames seen, expected %0d", frames_seen, 128 * 61));
      end
      report_rate("workload", 1'b1);
      check_counters("workload");
    endtask

    // One connection alone must still get one descriptor a cycle
    task automatic run_one_connection();
      logic [11:0] connection;
      load_small_templates();
      connection = {2'd0, 10'd5};
      sessions.push_back(connection);
      open_session(connection, 0, 6, 6 * 6000);
      send(make_close(connection));
      wait_commands();
      window_first = 500;
      window_last = 5500;
      set_enable(1'b1);
      note("generator enabled, one connection");
      wait_idle();
      check_complete("one connection");
      report_rate("one connection", 1'b0);
      check_counters("one connection");
    endtask

    // Engine 0 alone, connections over all four banks
    task automatic run_one_engine();
      load_small_templates();
      open_small_sessions(0, 0, 16, 1, 400);
      foreach (sessions[k]) begin
        send(make_close(sessions[k]));
      end
      wait_commands();
      window_first = 500;
      window_last = 6000;
      set_enable(1'b1);
      note("generator enabled, 16 connections on engine 0");
      wait_idle();
      check_complete("one engine");
      report_rate("one engine", 1'b0);
      check_counters("one engine");

      // Then engine 3, an east engine, with one connection in each of 16
      // groups and the banks in rotation
      sessions.delete();
      window_first_cycle = 0;
      window_last_cycle = 0;
      window_bubbles = 0;
      window_first = beats + 500;
      window_last = beats + 6000;
      for (int g = 0; g < 16; g++) begin
        logic [11:0] connection;
        int segment;
        connection = {2'd3, 10'(32 * g + 8 + 4 * (g / 4) + (4 - g % 4) % 4)};
        segment = 1 + g % 6;
        sessions.push_back(connection);
        open_session(connection, g % 4, segment, segment * 400);
        send(make_close(connection));
      end
      note("16 connections on engine 3, one in each group");
      wait_idle();
      check_complete("one engine, groups");
      report_rate("one engine, groups", 1'b0);
      check_counters("one engine, groups");
      run_fixed_sets();
    endtask

    // Open a fixed set on one engine with the generator disabled, so that
    // every member is eligible from the first pick
    task automatic open_set(int engine, int members[$], int segments);
      set_enable(1'b0);
      sessions.delete();
      set_engine = engine;
      set_members = members;
      foreach (set_member[k]) begin
        set_member[k] = 1'b0;
      end
      foreach (members[k]) begin
        logic [11:0] connection;
        int segment;
        connection = {2'(engine), 10'(members[k])};
        segment = 1 + k % 6;
        sessions.push_back(connection);
        open_session(connection, k % 4, segment, segment * segments);
        set_member[members[k]] = 1'b1;
        set_left[members[k]] = segments;
        set_last[members[k]] = 0;
        set_overtakes[members[k]] = 0;
      end
      wait_commands();
      repeat (300) @(posedge clk);
    endtask

    // Serve a fixed set on one engine alone and hold it to the bounds
    task automatic run_set(string label, int engine, int members[$], int segments, real rate_floor = 0.0);
      real rate;
      bit one_bank;

      open_set(engine, members, segments);
      one_bank = 1'b1;
      foreach (members[k]) begin
        one_bank &= (members[k] % BANKS == members[0] % BANKS);
      end
      set_overtake_limit = one_bank ? OVERTAKE_ONE_BANK : OVERTAKE_TWO_BANKS;
      set_worst_overtakes = 0;
      set_frames = 0;
      set_pointer = -1;
      set_owed = -1;
      set_pass_overs = 0;
      set_worst_waited = 0;
      set_worst_wait = 0;
      set_rate_first = 100;
      set_rate_last = members.size() * (segments - 2);
      set_rate_first_cycle = 0;
      set_rate_last_cycle = 0;
      set_complete = 1'b1;
      watch_set = 1'b1;
      set_enable(1'b1);
      wait_idle(60000);
      watch_set = 1'b0;
      check_complete(label);

      // Report the bounds and the rate while the set was whole
      if (set_rate_last_cycle == 0) begin
        fail($sformatf("%s: only %0d frames of the set", label, set_frames));
      end
      rate = real'(set_rate_last - set_rate_first) / real'(set_rate_last_cycle - set_rate_first_cycle);
      note($sformatf("%s on engine %0d: %0d members, %.3f frames a cycle, overtaken by at most %0d frames (limit %0d)",
                     label, engine, members.size(), rate, set_worst_waited,
                     members.size() - 1 + OVERTAKE_BEYOND_ROUND));
      note($sformatf("%s on engine %0d: at most %0d frames of members served after another before its next (limit %0d)",
                     label, engine, set_worst_overtakes, set_overtake_limit));
      note($sformatf("%s on engine %0d: %0d passed over, each back within %0d frames (limit %0d)", label, engine,
                     set_pass_overs, set_worst_wait, PASS_OVER_WAIT));
      if (rate < rate_floor) begin
        fail($sformatf("%s on engine %0d: %.3f frames a cycle, at least %.3f required", label, engine, rate,
                       rate_floor));
      end
      foreach (sessions[k]) begin
        send(make_close(sessions[k]));
      end
      wait_idle(60000);
      check_complete($sformatf("%s, closed", label));
    endtask

    // Place members at the same positions in the first groups
    function automatic void fill_set(ref int members[$], input int groups, input int positions[$]);
      members.delete();
      for (int g = 0; g < groups; g++) begin
        foreach (positions[k]) begin
          members.push_back(32 * g + positions[k]);
        end
      end
    endfunction

    // Rates of section Bank rule: 0.762 for the sparse set with banks 1, 2
    // and 3, 0.625 for four connections in one bank, and one a cycle for a
    // set whose banks rotate through all four. The floors leave room for the
    // window's rounding, and the one-bank floor is the target of section
    // Revision C0, Rates.
    localparam real SPARSE_RATE_TARGET = 0.75;
    localparam real ROTATING_RATE_TARGET = 0.99;
    localparam real ONE_BANK_RATE_TARGET = 0.60;

    // Serve fixed sets on every engine alone. In the triples the picker
    // passes over masked members and picks the member after them, which
    // lies at position 30 in the first set and at 25 in the second.
    task automatic run_fixed_sets();
      int sparse[$];
      int rotating[$];
      int pairs[$];
      int triples[$];
      int bank_positions[4] = '{0, 25, 14, 3};
      int rotating_positions[4] = '{8, 25, 30, 3};

      // One member in each group, banks repeating 1, 2, 3 at positions 25, 14 and 3
      for (int g = 0; g < CONNECTIONS / 32; g++) begin
        sparse.push_back(32 * g + bank_positions[1 + g % 3]);
      end

      // One member in each group, banks 0, 1, 2, 3 in turn
      for (int g = 0; g < CONNECTIONS / 32; g++) begin
        rotating.push_back(32 * g + rotating_positions[g % 4]);
      end

      // Two members in each of 16 groups, the second in rotating banks
      for (int g = 0; g < 16; g++) begin
        pairs.push_back(32 * g + 9);
        pairs.push_back(32 * g + 12 + g % 4);
      end

      for (int e = 0; e < ENGINES; e++) begin
        run_set("sparse set", e, sparse, 30, SPARSE_RATE_TARGET);
        run_set("rotating set", e, rotating, 30, ROTATING_RATE_TARGET);
        run_set("pairs", e, pairs, 20);
        run_set("one bank", e, '{0, 4, 8, 12}, 250, ONE_BANK_RATE_TARGET);
        fill_set(triples, 16, '{0, 30, 31});
        run_set("triples at 0, 30, 31", e, triples, 20);
        fill_set(triples, 16, '{25, 26, 27});
        run_set("triples at 25, 26, 27", e, triples, 20);
      end
      check_counters("fixed sets");
    endtask

    // Header lengths 54 to 128 bytes with VLAN tags, IPv4 and TCP options,
    // one odd length and one that runs past the TCP data offset
    task automatic load_mixed_templates();
      load_template(0, 0, 0, 0, 0);
      load_template(1, 1, 0, 0, 0);
      load_template(2, 2, 0, 0, 0);
      load_template(3, 0, 0, 3, 0);
      load_template(4, 1, 2, 10, 0);
      load_template(5, 2, 5, 10, 0);
      load_template(6, 0, 0, 0, 74);
      load_template(7, 1, 1, 2, 1);
      expect_overrun(1'b0, "template load");
    endtask

    // Grants are counted in segments, so that tiny segments do not stretch a run
    task automatic open_random_sessions(int count, int frames_limit);
      repeat (count) begin
        logic [11:0] connection;
        int template_index;
        int segment;
        connection = random_connection();
        template_index = $urandom_range(7);
        segment = random_segment(template_index);
        sessions.push_back(connection);
        open_session(connection, template_index, segment,
                     segment * $urandom_range(frames_limit - 1) + $urandom_range(segment, 1));
      end
    endtask

    // Top up, move the peer sequence and close a random mix of sessions
    task automatic stir_sessions(int count, int frames_limit);
      repeat (count) begin
        logic [11:0] connection;
        int grant;
        connection = sessions[$urandom_range(sessions.size() - 1)];
        grant = session_segment[connection] * $urandom_range(frames_limit - 1) + $urandom_range(40, 1);
        if ($urandom_range(3) == 0) begin
          send(make_feed(connection, 28'(grant), 1'b1, next_peer(connection)));
        end else begin
          send(make_feed(connection, 28'(grant)));
        end
      end
    endtask

    task automatic close_half();
      foreach (sessions[k]) begin
        if (k % 2 == 0) begin
          send(make_close(sessions[k]));
        end
      end
    endtask

    task automatic run_mixed();
      ready_mode = READY_MIXED;
      command_gap_percent = 30;
      load_mixed_templates();
      open_random_sessions(48, 10);
      set_enable(1'b1);
      note("generator enabled, 48 connections, mixed sizes, MAC stalls");
      repeat (3000) @(posedge clk);
      stir_sessions(40, 6);
      close_half();
      wait_idle(60000);
      check_complete("mixed");
      note($sformatf("%0d frames, %0d beats", frames_seen, beats));
      check_counters("mixed");
    endtask

    // Core reset alone in mid-traffic
    task automatic run_core_reset();
      logic [31:0] status;
      logic [11:0] first_connection;

      ready_mode = READY_RANDOM;
      ready_percent = 80;
      load_mixed_templates();
      open_random_sessions(32, 16);
      set_enable(1'b1);

      // Leave six words of template 9 in the staging register
      make_template(9, 1, 0, 2, 0, bench_templates[9], bench_infos[9]);
      template_lengths[9] = bench_infos[9][7:0];
      ring_write(REG_TEMPLATE_ADDRESS, 32'd9);
      for (int word = 0; word < 6; word++) begin
        ring_write(REG_TEMPLATE_DATA, bench_templates[9][32 * word +: 32]);
      end
      for (int waited = 0; frames_seen < 20; waited++) begin
        if (waited > 5000) begin
          fail($sformatf("%0d frames in 5000 cycles before the core reset", frames_seen));
        end
        @(posedge clk);
      end

      // Stall the MAC so that the reset meets a full builder
      ready_percent = 0;
      repeat (400) @(posedge clk);
      note($sformatf("MAC stalled for 400 cycles after %0d frames", frames_seen));

      assert_core_reset();
      ready_percent = 80;
      repeat (6) @(posedge ring_clk);
      read_status(status);
      if (status[2] !== 1'b1) begin
        fail($sformatf("STATUS.core_reset is %0b during the core reset", status[2]));
      end
      expect_register(REG_CONTROL, 32'h1, "CONTROL during core reset");
      expect_register(REG_TEMPLATE_ADDRESS, (32'd6 << 8) | 32'd9, "TEMPLATE_ADDRESS during core reset");
      ring_write(REG_SNAPSHOT, 32'h1, 1'b1);
      expect_overrun(1'b1, "SNAPSHOT during core reset");
      ring_write(REG_TEMPLATE_ADDRESS, (32'd7 << 8) | 32'd10);
      ring_write(REG_TEMPLATE_DATA, 32'hdead_beef, 1'b1);
      expect_overrun(1'b1, "TEMPLATE_DATA send during core reset");
      ring_write(REG_TEMPLATE_ADDRESS, (32'd6 << 8) | 32'd9);
      set_enable(1'b0);
      sessions.delete();

      // Offer an OPEN through the reset, so it meets the first ready cycle
      first_connection = {2'd2, 10'd17};
      sessions.push_back(first_connection);
      watch_first_ready = 1'b1;
      open_session(first_connection, 9, random_segment(9), 0);
      repeat (20) @(posedge ring_clk);
      release_core_reset();

      // Snapshot in the first ring cycle after the release, either outcome allowed
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_SNAPSHOT), 32'h1, 1'b1);
      ring_run(1'b0, 1'b1);
      repeat (REQUEST_SPACING) @(posedge ring_clk);
      read_status(status);
      if (status[1]) begin
        note("snapshot right after the core reset was refused");
        expect_overrun(1'b1, "snapshot after the core reset");
      end else begin
        note("snapshot right after the core reset was taken");
        expect_register(REG_FRAMES, 32'h0, "FRAMES after the core reset");
        expect_register(REG_DROPPED, 32'h0, "DROPPED after the core reset");
      end

      wait_ready();
      @(posedge clk);
      @(posedge clk);
      if (first_accept_cycle != first_ready_cycle) begin
        fail($sformatf("first command taken in cycle %0d, cmd_ready rose in cycle %0d", first_accept_cycle,
                       first_ready_cycle));
      end
      watch_first_ready = 1'b0;

      // Finish template 9 from the kept staging words, then rewrite the info table
      wait_idle();
      for (int word = 6; word < 8 * ((template_lengths[9] + 31) / 32); word++) begin
        ring_write(REG_TEMPLATE_DATA, bench_templates[9][32 * word +: 32], word % 8 == 7);
      end
      ring_write(REG_TEMPLATE_ADDRESS, (32'(TEMPLATE_INFO_WORD) << 8) | 32'd9);
      ring_write(REG_TEMPLATE_DATA, 32'(bench_infos[9]), 1'b1);
      for (int column = 0; column < (template_lengths[9] + 31) / 32; column++) begin
        scoreboard.set_template_column(9, column, template_column(bench_templates[9], column));
      end
      scoreboard.set_template_info(9, bench_infos[9]);
      reload_templates(8);
      expect_overrun(1'b0, "templates after the core reset");

      set_enable(1'b1);
      send(make_feed(first_connection, 28'(session_segment[first_connection] * 5 + 3)));
      open_random_sessions(24, 6);
      stir_sessions(10, 4);
      close_half();
      wait_idle(60000);
      check_complete("after core reset");
      check_counters("after core reset");
    endtask

    // Ring reset alone in mid-traffic
    task automatic run_ring_reset();
      longint unsigned frames_at_reset;
      logic [31:0] snapshot_frames;
      longint unsigned quiet_since;

      ready_mode = READY_RANDOM;
      ready_percent = 85;
      load_mixed_templates();
      open_random_sessions(32, 16);
      set_enable(1'b1);

      // Leave overrun set and staging words 4 to 6 filled
      wait_spacing();
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_SNAPSHOT), 32'h1, 1'b1);
      queue_transaction(make_header(1'b1, REG_SNAPSHOT), 32'h1, 1'b1);
      ring_run(1'b0, 1'b1);
      ring_write(REG_TEMPLATE_ADDRESS, (32'd4 << 8) | 32'd10);
      for (int word = 4; word < 7; word++) begin
        ring_write(REG_TEMPLATE_DATA, 32'hc0de_0000 | 32'(word));
      end
      repeat (2000) @(posedge clk);
      if (frames_seen == 0) begin
        fail("no traffic before the ring reset");
      end

      // Take a snapshot that the ring reset must hide
      ring_write(REG_SNAPSHOT, 32'h1, 1'b1);
      repeat (4) @(posedge ring_clk);
      ring_read(REG_FRAMES, snapshot_frames);
      if (snapshot_frames == 0) begin
        fail("FRAMES reads 0 after traffic before the ring reset");
      end

      // Assert ring_rst_n between ring clock edges
      @(posedge ring_clk);
      #3.1 ring_rst_n = 1'b0;
      note("ring reset asserted");
      frames_at_reset = frames_seen;
      repeat (RING_RESET_ALLOWANCE) @(posedge ring_clk);

      // Transactions for this node pass marked done and not taken
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_CONTROL), 32'h1);
      queue_transaction(make_header(1'b0, REG_STATUS), 32'h1234_5678);
      queue_transaction(make_header(1'b1, REG_CONTROL, 2), 32'h1);
      queue_transaction(make_header(1'b0, REG_FRAMES, 0, 1'b1), 32'h8765_4321);
      ring_run(1'b0);
      foreach (ring_batch[k]) begin
        if (ring_batch[k].header_out !== node_header(ring_batch[k].header, 1'b1)
            || ring_batch[k].data_out !== ring_batch[k].data) begin
          fail($sformatf("during ring reset: %08h/%08h came back as %08h/%08h, expected %08h/%08h",
                         ring_batch[k].header, ring_batch[k].data, ring_batch[k].header_out,
                         ring_batch[k].data_out, node_header(ring_batch[k].header, 1'b1), ring_batch[k].data));
        end
      end

      // The core runs on with enable low: frames in flight finish, then nothing
      quiet_since = cycle;
      while (cycle - quiet_since < 600) begin
        @(posedge clk);
        if (mac_valid) begin
          quiet_since = cycle;
        end
        if (cycle - last_beat_cycle > 20000) begin
          break;
        end
      end
      note($sformatf("MAC quiet after %0d more frames", frames_seen - frames_at_reset));

      // Release, then address this node in the very next ring cycle
      @(posedge ring_clk);
      #2.9 ring_rst_n = 1'b1;
      note("ring reset released");
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_CONTROL), 32'h1);
      ring_run(1'b0);
      if (ring_batch[0].data_out !== ring_batch[0].data) begin
        fail("first write data after the ring reset changed");
      end
      repeat (RING_RESET_ALLOWANCE) @(posedge ring_clk);
      if (ring_batch[0].header_out === node_header(ring_batch[0].header, 1'b0)) begin
        note("first write after the ring reset was taken");
        expect_register(REG_CONTROL, 32'h1, "CONTROL after a taken write");
      end else if (ring_batch[0].header_out === node_header(ring_batch[0].header, 1'b1)) begin
        note("first write after the ring reset was not taken");
        expect_register(REG_CONTROL, 32'h0, "CONTROL after the ring reset");
      end else begin
        fail($sformatf("first header after the ring reset came back as %08h", ring_batch[0].header_out));
      end
      expect_overrun(1'b0, "after the ring reset");
      expect_register(REG_TEMPLATE_ADDRESS, 32'h0, "TEMPLATE_ADDRESS after the ring reset");
      expect_register(REG_FRAMES, 32'h0, "FRAMES after the ring reset, before a snapshot");
      expect_register(REG_BYTES_LOW, 32'h0, "BYTES_LOW after the ring reset, before a snapshot");
      set_enable(1'b1);
      wait_idle(60000);
      check_complete("after ring reset");
      set_enable(1'b0);

      // Staging words 4 to 6 must now be zero in column 0 of template 10
      make_template(10, 0, 0, 1, 0, bench_templates[10], bench_infos[10]);
      bench_templates[10][32 * 4 +: 96] = '0;
      template_lengths[10] = bench_infos[10][7:0];
      ring_write(REG_TEMPLATE_ADDRESS, 32'd10);
      for (int word = 0; word < 4; word++) begin
        ring_write(REG_TEMPLATE_DATA, bench_templates[10][32 * word +: 32]);
      end
      ring_write(REG_TEMPLATE_ADDRESS, (32'd7 << 8) | 32'd10);
      ring_write(REG_TEMPLATE_DATA, bench_templates[10][32 * 7 +: 32], 1'b1);
      scoreboard.set_template_column(10, 0, template_column(bench_templates[10], 0));
      ring_write(REG_TEMPLATE_ADDRESS, (32'd8 << 8) | 32'd10);
      for (int word = 8; word < 24; word++) begin
        ring_write(REG_TEMPLATE_DATA, bench_templates[10][32 * word +: 32], word % 8 == 7);
      end
      scoreboard.set_template_column(10, 1, template_column(bench_templates[10], 1));
      scoreboard.set_template_column(10, 2, template_column(bench_templates[10], 2));
      ring_write(REG_TEMPLATE_ADDRESS, (32'(TEMPLATE_INFO_WORD) << 8) | 32'd10);
      ring_write(REG_TEMPLATE_DATA, 32'(bench_infos[10]), 1'b1);
      scoreboard.set_template_info(10, bench_infos[10]);
      expect_overrun(1'b0, "template 10");

      set_enable(1'b1);
      repeat (4) begin
        logic [11:0] connection;
        connection = random_connection();
        sessions.push_back(connection);
        open_session(connection, 10, $urandom_range(400, 1), $urandom_range(3000, 500));
      end
      close_half();
      wait_idle(60000);
      check_complete("after ring reset");
      check_counters("after ring reset");
    endtask

    // Register ring rules
    task automatic run_ring();
      logic [31:0] snapshot_frames;
      template_t changed;

      load_mixed_templates();

      // Headers for other nodes and finished transactions pass through
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_CONTROL, 3), 32'h1);
      queue_transaction(make_header(1'b1, REG_CONTROL, 1), 32'h1);
      queue_transaction(make_header(1'b0, REG_STATUS, 7), 32'h0bad_cafe);
      queue_transaction(make_header(1'b1, REG_CONTROL, 0, 1'b1), 32'h1);
      queue_transaction(make_header(1'b0, REG_STATUS, 2, 1'b1), 32'hfeed_f00d);
      queue_transaction(32'h0000_ff00 | make_header(1'b0, REG_STATUS, 4), 32'h1357_9bdf);
      ring_run(1'b0);
      foreach (ring_batch[k]) begin
        if (ring_batch[k].header_out !== node_header(ring_batch[k].header, 1'b0)
            || ring_batch[k].data_out !== ring_batch[k].data) begin
          fail($sformatf("pass-through: %08h/%08h came back as %08h/%08h, expected %08h/%08h",
                         ring_batch[k].header, ring_batch[k].data, ring_batch[k].header_out,
                         ring_batch[k].data_out, node_header(ring_batch[k].header, 1'b0), ring_batch[k].data));
        end
      end
      expect_register(REG_CONTROL, 32'h0, "CONTROL after writes addressed past this node");
      note("hop count and done headers pass through");

      // Unused addresses read 0 and ignore writes
      ring_write(8'h07, 32'hffff_ffff);
      expect_register(8'h07, 32'h0, "unused address");
      expect_register(8'hff, 32'h0, "unused address");

      // TEMPLATE_ADDRESS reads back and steps with each data word
      ring_write(REG_TEMPLATE_ADDRESS, (32'd1 << 8) | 32'd20);
      expect_register(REG_TEMPLATE_ADDRESS, (32'd1 << 8) | 32'd20, "TEMPLATE_ADDRESS");
      ring_write(REG_TEMPLATE_DATA, 32'h1);
      ring_write(REG_TEMPLATE_DATA, 32'h2);
      expect_register(REG_TEMPLATE_ADDRESS, (32'd3 << 8) | 32'd20, "TEMPLATE_ADDRESS after two words");

      // Words 33 to 63 ignore data writes, without overrun
      for (int word = 33; word < 64; word += 15) begin
        ring_write(REG_TEMPLATE_ADDRESS, (32'(word) << 8) | 32'd20);
        ring_write(REG_TEMPLATE_DATA, 32'h5);
        expect_register(REG_TEMPLATE_ADDRESS, (32'(word) << 8) | 32'd20, "TEMPLATE_ADDRESS after a write past the info word");
      end
      expect_overrun(1'b0, "writes past the info word");

      // Back-to-back sends: column 3 of template 5 is taken, the info word
      // right behind it is refused and the old header length stays
      changed = bench_templates[5];
      for (int k = 100; k < 106; k++) begin
        changed[8 * k +: 8] = 8'h70 + 8'(k);
      end
      wait_spacing();
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_TEMPLATE_ADDRESS), (32'd24 << 8) | 32'd5);
      for (int word = 24; word < 32; word++) begin
        queue_transaction(make_header(1'b1, REG_TEMPLATE_DATA), changed[32 * word +: 32], word == 31);
      end
      queue_transaction(make_header(1'b1, REG_TEMPLATE_DATA), 32'(bench_infos[5]) - 32'd2, 1'b1);
      ring_run(1'b0, 1'b1);
      expect_overrun(1'b1, "info send 2 ring cycles after a column send");
      bench_templates[5] = changed;
      scoreboard.set_template_column(5, 3, template_column(changed, 3));

      // Back-to-back snapshots: the second is refused
      wait_spacing();
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_SNAPSHOT), 32'h1, 1'b1);
      queue_transaction(make_header(1'b1, REG_SNAPSHOT), 32'h1, 1'b1);
      ring_run(1'b0, 1'b1);
      expect_overrun(1'b1, "second snapshot 2 ring cycles after the first");

      // Traffic, then counters from a snapshot taken before more traffic
      for (int k = 0; k < 3; k++) begin
        sessions.push_back({2'(k), 10'(40 + k)});
        open_session({2'(k), 10'(40 + k)}, 5, random_segment(5), 4 * template_lengths[5]);
      end
      open_random_sessions(12, 4);
      set_enable(1'b1);
      wait_idle(60000);
      check_counters("first snapshot");
      snapshot_frames = 32'(scoreboard.frames);
      open_random_sessions(6, 4);
      wait_idle(60000);
      check_complete("ring traffic");
      expect_register(REG_FRAMES, snapshot_frames, "FRAMES before a new snapshot");
      check_counters("second snapshot");

      // A transaction for this node during its ring reset is marked done only
      @(posedge ring_clk);
      #4.2 ring_rst_n = 1'b0;
      repeat (RING_RESET_ALLOWANCE) @(posedge ring_clk);
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_TEMPLATE_ADDRESS), 32'h0000_1f3f);
      queue_transaction(make_header(1'b0, REG_FRAMES), 32'h2468_ace0);
      queue_transaction(make_header(1'b1, REG_CONTROL, 1), 32'h1);
      ring_run(1'b0);
      foreach (ring_batch[k]) begin
        if (ring_batch[k].header_out !== node_header(ring_batch[k].header, 1'b1)
            || ring_batch[k].data_out !== ring_batch[k].data) begin
          fail($sformatf("during ring reset: %08h/%08h came back as %08h/%08h, expected %08h/%08h",
                         ring_batch[k].header, ring_batch[k].data, ring_batch[k].header_out,
                         ring_batch[k].data_out, node_header(ring_batch[k].header, 1'b1), ring_batch[k].data));
        end
      end
      @(posedge ring_clk);
      #4.2 ring_rst_n = 1'b1;
      repeat (RING_RESET_ALLOWANCE) @(posedge ring_clk);
      expect_register(REG_TEMPLATE_ADDRESS, 32'h0, "TEMPLATE_ADDRESS after a write during ring reset");
      expect_register(REG_CONTROL, 32'h0, "CONTROL after the ring reset");
      note("transactions during the ring reset marked done and not taken");

      // Template send and snapshot during a core reset are refused
      assert_core_reset();
      repeat (6) @(posedge ring_clk);
      ring_write(REG_TEMPLATE_ADDRESS, (32'd7 << 8) | 32'd1);
      ring_write(REG_TEMPLATE_DATA, 32'h0f0f_0f0f, 1'b1);
      expect_overrun(1'b1, "template send during core reset");
      ring_write(REG_SNAPSHOT, 32'h1, 1'b1);
      expect_overrun(1'b1, "snapshot during core reset");
      release_core_reset();
      wait_ready();
      sessions.delete();
      wait_idle();
      reload_templates(8);
      expect_overrun(1'b0, "templates after the core reset");
      check_counters("after core reset");
      set_enable(1'b1);
      open_random_sessions(6, 4);
      wait_idle(60000);
      check_complete("after core reset");
      check_counters("after core reset traffic");
    endtask

    // Reopen in mid-stream and a template rewrite after disable and idle
    task automatic run_reopen();
      logic [31:0] status;

      ready_mode = READY_RANDOM;
      ready_percent = 90;
      load_mixed_templates();
      for (int k = 0; k < 16; k++) begin
        logic [11:0] connection;
        connection = {2'(k % 4), 10'(k * 3)};
        sessions.push_back(connection);
        open_session(connection, k % 8, $urandom_range(300, 40), 200000);
      end
      set_enable(1'b1);
      repeat (1500) @(posedge clk);

      // OPEN over open sessions with grant left
      for (int k = 0; k < 8; k++) begin
        open_session(sessions[k], (k + 3) % 8, $urandom_range(200, 20), $urandom_range(2000, 100));
      end
      // CLOSE with grant left, then OPEN over the closing session
      for (int k = 8; k < 12; k++) begin
        send(make_close(sessions[k]));
        open_session(sessions[k], k % 8, $urandom_range(200, 20), $urandom_range(2000, 100));
      end
      // Reopen the rest with nothing granted yet
      for (int k = 12; k < 16; k++) begin
        open_session(sessions[k], k % 8, $urandom_range(200, 20), 0);
        send(make_feed(sessions[k], 28'($urandom_range(3000, 100))));
      end
      foreach (sessions[k]) begin
        send(make_close(sessions[k]));
      end
      wait_idle(60000);
      check_complete("reopen");
      if (scoreboard.aborted != 16) begin
        fail($sformatf("model counts %0d aborts, expected 16", scoreboard.aborted));
      end
      check_counters("reopen");

      // OPEN over closed sessions is no abort
      foreach (sessions[k]) begin
        open_session(sessions[k], 1, 100, 250);
      end
      wait_idle(60000);
      check_complete("open after close");
      check_counters("open after close");

      // Disable, confirm idle, rewrite template 1 with a VLAN tag and options
      set_enable(1'b0);
      repeat (REQUEST_SPACING) @(posedge ring_clk);
      read_status(status);
      if (status[0] !== 1'b1) begin
        fail("STATUS.idle clear with the generator disabled and drained");
      end
      load_template(1, 2, 1, 4, 0);
      expect_overrun(1'b0, "template rewrite");
      set_enable(1'b1);
      foreach (sessions[k]) begin
        send(make_feed(sessions[k], 28'($urandom_range(1500, 1))));
        send(make_close(sessions[k]));
      end
      wait_idle(60000);
      check_complete("after template rewrite");
      check_counters("after template rewrite");
    endtask

    // Illegal commands are dropped and counted
    task automatic run_illegal();
      logic [11:0] closed_connection;
      command_t unknown;

      ready_mode = READY_RANDOM;
      ready_percent = 90;
      load_small_templates();
      for (int k = 0; k < 8; k++) begin
        logic [11:0] connection;
        connection = {2'(k % 4), 10'(100 + k)};
        sessions.push_back(connection);
        open_session(connection, k % 4, $urandom_range(6, 1), 3000);
      end
      set_enable(1'b1);

      // FEED and CLOSE on closed connections
      for (int k = 0; k < 4; k++) begin
        closed_connection = {2'(k), 10'(700 + k)};
        send(make_feed(closed_connection, 28'd100));
        send(make_close(closed_connection));
      end

      // Unknown opcodes on open and closed connections
      foreach (sessions[k]) begin
        unknown = make_feed(sessions[k], 28'd500);
        unknown.opcode = (k % 2 == 0) ? 4'd0 : 4'(4 + k);
        send(unknown);
      end
      unknown = make_open(12'h3ff, 6'd0, 32'h0, 32'h0, 16'h0, 11'd10);
      unknown.opcode = 4'hf;
      send(unknown);

      // OPEN with segment size 0, on a closed and on an open connection
      send(make_open(12'h2aa, 6'd0, 32'h10, next_peer(12'h2aa), 16'h1, 11'd0));
      send(make_open(sessions[0], 6'd1, 32'h10, next_peer(sessions[0]), 16'h1, 11'd0));

      // FEED and CLOSE on closing connections
      for (int k = 4; k < 8; k++) begin
        send(make_close(sessions[k]));
        send(make_feed(sessions[k], 28'd64));
        send(make_close(sessions[k]));
      end

      // Index beyond CONNECTIONS, when the engines hold fewer than 1,024
      if (CONNECTIONS < 1024) begin
        send(make_open({2'd1, 10'(CONNECTIONS)}, 6'd0, 32'h0, next_peer({2'd1, 10'(CONNECTIONS)}), 16'h0, 11'd6));
        send(make_feed({2'd2, 10'(1023)}, 28'd6));
        send(make_close({2'd3, 10'(CONNECTIONS + 1)}));
      end else begin
        note("every index is below CONNECTIONS, out-of-range commands not applicable");
      end

      for (int k = 0; k < 4; k++) begin
        send(make_feed(sessions[k], 28'd120));
        send(make_close(sessions[k]));
      end
      wait_idle(60000);
      check_complete("illegal");
      note($sformatf("model counts %0d dropped", scoreboard.dropped));
      if (scoreboard.dropped != 8 + 9 + 2 + 8 + ((CONNECTIONS < 1024) ? 3 : 0) || scoreboard.aborted != 0) begin
        fail($sformatf("model counts %0d dropped and %0d aborted", scoreboard.dropped, scoreboard.aborted));
      end
      check_counters("illegal");
    endtask

    // Every template entry, each with its own header length. Frames of each
    // template show that its columns and info word reached its own entry.
    task automatic run_templates();
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      for (int t = 0; t < TEMPLATES; t++) begin
        load_template(t, t % 3, 0, 0, t);
      end
      expect_overrun(1'b0, "template load");
      note($sformatf("%0d templates loaded, header lengths %0d to %0d", TEMPLATES, template_lengths[0],
                     template_lengths[TEMPLATES - 1]));

      for (int t = 0; t < TEMPLATES; t++) begin
        logic [11:0] connection;
        int segment;
        connection = {2'(t % 4), 10'(13 * t + 2)};
        segment = random_segment(t);
        sessions.push_back(connection);
        open_session(connection, t, segment, 2 * segment + $urandom_range(segment, 1));
        send(make_close(connection));
      end
      set_enable(1'b1);
      wait_idle(60000);
      check_complete("templates");
      check_counters("templates");
    endtask

    // Bursts of commands to one bank of one engine while a connection of
    // that bank streams alone. The first command of a burst waits for the
    // bank, so the ones behind it back up in the engine's command FIFO.
    function automatic logic [11:0] bank_connection(int engine, int k);
      return {2'(engine), 10'(4 * k + 32 * engine)};
    endfunction

    task automatic send_bank_burst(int engine, int round);
      for (int k = 1; k < 8; k++) begin
        logic [11:0] connection;
        connection = bank_connection(engine, k);
        if ((k + round) % 3 == 0) begin
          send(make_feed(connection, 28'(session_segment[connection] * (k + 2)), 1'b1, next_peer(connection)));
        end else begin
          send(make_feed(connection, 28'(session_segment[connection] * k)));
        end
      end
    endtask

    // STATUS.idle must stay 0 until the last frame has left. Each trial
    // grants one segment with the generator disabled, so the connection is
    // eligible and idle is already 0 when the enable and a train of STATUS
    // reads go out together. Every other trial delays the reads by one ring
    // cycle, so that together they sample idle in every ring cycle.
    task automatic watch_idle(logic [11:0] connection, int trials);
      logic [31:0] status;
      open_session(connection, 0, 6, 0);
      for (int trial = 0; trial < trials; trial++) begin
        longint unsigned frames_before;
        set_enable(1'b0);
        frames_before = frames_seen;
        send(make_feed(connection, 28'(session_segment[connection])));
        wait_commands();
        repeat (6) @(posedge ring_clk);
        read_status(status);
        if (status[0] !== 1'b0) begin
          fail("STATUS.idle set with a connection eligible");
        end
        ring_batch.delete();
        queue_transaction(make_header(1'b1, REG_CONTROL), 32'h1);
        queue_transaction(make_header(1'b0, REG_STATUS), 32'h0, 1'b0, trial % 2);
        repeat (11) begin
          queue_transaction(make_header(1'b0, REG_STATUS), 32'h0);
        end
        ring_run(1'b0, 1'b1);
        // A read returns idle as the synchronizer's first stage took it two
        // ring_clk edges before the data word
        foreach (ring_batch[k]) begin
          if (k > 0 && ring_batch[k].data_out[0] === 1'b1
              && (frames_seen == frames_before
                  || ring_batch[k].data_time - 2 * RING_PERIOD_NS < last_beat_time)) begin
            fail($sformatf("STATUS.idle read 1 at %.1f ns, taken before the frame that ended at %.1f ns",
                           ring_batch[k].data_time, last_beat_time));
          end
        end
      end
      wait_idle();
      check_complete("idle watch");
      note($sformatf("idle watch: %0d single frames, STATUS.idle never early", trials));
    endtask

    localparam int SHARE_SEGMENTS = 30;
    int share_indices[$] = '{0, 5, 10, 15, 36, 73, 202, 1003};

    task automatic run_commands();
      load_small_templates();
      set_enable(1'b1);

      // Bursts beside one streaming connection, engine by engine
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < 8; k++) begin
          sessions.push_back(bank_connection(e, k));
          open_session(bank_connection(e, k), k % 4, (k == 0) ? 6 : $urandom_range(6, 1), (k == 0) ? 6 * 600 : 0);
        end
        for (int round = 0; round < 4; round++) begin
          repeat (60) @(posedge clk);
          send_bank_burst(e, round);
        end
        repeat (60) @(posedge clk);
        for (int k = 0; k < 8; k++) begin
          send(make_close(bank_connection(e, k)));
        end
        wait_idle(60000);
        check_complete($sformatf("command bursts on engine %0d", e));
      end
      check_counters("commands");

      // Equal shares over groups and banks, all eligible from the enable on
      set_enable(1'b0);
      sessions.delete();
      for (int e = 0; e < ENGINES; e++) begin
        foreach (share_indices[k]) begin
          logic [11:0] connection;
          connection = {2'(e), 10'(share_indices[k])};
          sessions.push_back(connection);
          open_session(connection, k % 4, $urandom_range(6, 1), 0);
          send(make_feed(connection, 28'(session_segment[connection] * SHARE_SEGMENTS)));
          segments_owed[connection] = SHARE_SEGMENTS;
          last_turn[connection] = 0;
        end
        engine_frames[e] = 0;
      end
      wait_commands();

      // Each connection must have its turn within two rounds of the others
      turn_bound = 2 * share_indices.size();
      watch_turns = 1'b1;
      set_enable(1'b1);
      note($sformatf("generator enabled, %0d connections on each engine in equal shares", share_indices.size()));
      foreach (sessions[k]) begin
        send(make_close(sessions[k]));
      end
      wait_idle(60000);
      watch_turns = 1'b0;
      check_complete("equal shares");
      note($sformatf("equal shares: worst %0d frames of one engine between two of a connection (bound %0d)",
                     worst_passes, turn_bound));
      check_counters("equal shares");
      watch_idle(sessions[0], 16);
    endtask

    // Ring reset at a known edge

    // Start a batch and drop ring_rst_n a third of a ring_clk period after
    // edge 0, the edge that samples a header queued with no gap
    task automatic ring_run_reset();
      @(negedge ring_clk);
      ring_paced = 1'b0;
      ring_expect_taken = 1'b0;
      ring_request = 1'b1;
      repeat (2) @(posedge ring_clk);
      #(RING_PERIOD_NS / 3.0) ring_rst_n = 1'b0;
      wait (!ring_request);
    endtask

    task automatic release_ring_reset();
      @(posedge ring_clk);
      #2.9 ring_rst_n = 1'b1;
      repeat (RING_RELEASE_CYCLES) @(posedge ring_clk);
    endtask

    // Send one transaction whose header is sampled at edge header_edge and
    // whose data word at edge data_edge, counted from edge 0 of the ring
    // reset, then release the reset. A read returns value only when its data
    // word is served.
    task automatic reset_edge_transaction(logic [31:0] header, logic [31:0] data, int header_edge, int data_edge,
                                          logic [31:0] value, string what);
      logic [31:0] header_expected;
      logic [31:0] data_expected;
      ring_batch.delete();
      queue_transaction(header, data, 1'b0, header_edge, data_edge - header_edge - 1);
      ring_run_reset();
      header_expected = node_header(header, header_edge > RING_RESET_SERVED_EDGES);
      data_expected = (!header[31] && data_edge <= RING_RESET_SERVED_EDGES) ? value : data;
      if (ring_batch[0].header_out !== header_expected || ring_batch[0].data_out !== data_expected) begin
        fail($sformatf("%s at edges %0d and %0d of the ring reset: %08h/%08h came back as %08h/%08h, expected %08h/%08h",
                       what, header_edge, data_edge, header, data, ring_batch[0].header_out,
                       ring_batch[0].data_out, header_expected, data_expected));
      end
      release_ring_reset();
    endtask

    // Two data frames and a FIN on one template, checked by the scoreboard
    task automatic frames_on_template(int index, logic [11:0] connection, string what);
      set_enable(1'b1);
      open_session(connection, index, 100, 200);
      send(make_close(connection));
      wait_idle();
      check_complete(what);
      set_enable(1'b0);
    endtask

    // Transactions of this node around the edge at which its ring reset takes effect
    task automatic run_ring_reset_edge();
      logic [7:0] read_addresses[4];
      logic [31:0] read_values[4];
      int header_edges[3] = '{1, 0, 2};
      int data_edges[3] = '{2, 3, 3};
      template_t changed;

      // Load template 0 and drop three commands for the counters
      load_template(0, 0, 0, 0, 0);
      expect_overrun(1'b0, "template load");
      for (int e = 0; e < 3; e++) begin
        send(make_feed({2'(e), 10'(700 + e)}, 28'd10));
      end
      wait_idle();
      check_counters("before the ring resets");

      // Read CONTROL with header and data word at every pair of edges 0 to 4
      for (int header_edge = 0; header_edge < 4; header_edge++) begin
        for (int data_edge = header_edge + 1; data_edge <= 4; data_edge++) begin
          set_enable(1'b1);
          reset_edge_transaction(make_header(1'b0, REG_CONTROL), 32'h55, header_edge, data_edge, 32'h1,
                                 "CONTROL read");
        end
      end
      note("CONTROL reads served up to edge 2 of the ring reset and not from edge 3");

      // Read the other registers with the data word at edge 2 and at edge 3
      read_addresses = '{REG_STATUS, REG_TEMPLATE_ADDRESS, REG_DROPPED, 8'h07};
      read_values = '{32'h1, (32'd5 << 8) | 32'd9, 32'(scoreboard.dropped), 32'h0};
      foreach (read_addresses[k]) begin
        foreach (header_edges[j]) begin
          ring_write(REG_TEMPLATE_ADDRESS, (32'd5 << 8) | 32'd9);
          if (read_addresses[k] == REG_DROPPED) begin
            ring_write(REG_SNAPSHOT, 32'h1, 1'b1);
            wait_spacing();
          end
          reset_edge_transaction(make_header(1'b0, read_addresses[k]), 32'h55, header_edges[j], data_edges[j],
                                 read_values[k], $sformatf("read of register %02h", read_addresses[k]));
        end
      end
      note("STATUS, TEMPLATE_ADDRESS, counter and unused reads served at edge 2 and not at edge 3");

      // Write CONTROL and TEMPLATE_ADDRESS with the data word at edge 3
      for (int header_edge = 0; header_edge < 3; header_edge++) begin
        reset_edge_transaction(make_header(1'b1, REG_CONTROL), 32'h1, header_edge, 3, 32'h0, "CONTROL write");
        expect_register(REG_CONTROL, 32'h0, "CONTROL after a write at edge 3 of the ring reset");
      end
      reset_edge_transaction(make_header(1'b1, REG_TEMPLATE_ADDRESS), 32'h0000_1f3f, 2, 3, 32'h0,
                             "TEMPLATE_ADDRESS write");
      expect_register(REG_TEMPLATE_ADDRESS, 32'h0, "TEMPLATE_ADDRESS after a write at edge 3 of the ring reset");

      // Send SNAPSHOT at edge 2 and at edge 3, neither copied after the reset
      foreach (header_edges[j]) begin
        ring_write(REG_SNAPSHOT, 32'h1, 1'b1);
        wait_spacing();
        reset_edge_transaction(make_header(1'b1, REG_SNAPSHOT), 32'h1, header_edges[j], data_edges[j], 32'h0,
                               "SNAPSHOT");
        repeat (REQUEST_SPACING) @(posedge ring_clk);
        expect_register(REG_DROPPED, 32'h0, $sformatf("DROPPED after a SNAPSHOT at edge %0d of the ring reset",
                                                        data_edges[j]));
        expect_overrun(1'b0, "SNAPSHOT at the ring reset");
      end
      note("writes with the data word at edge 3 not carried out");

      // Stage column 0 of template 0, then send its word 7 at edge 3 and at edge 2
      changed = bench_templates[0];
      for (int k = 0; k < 12; k++) begin
        changed[8 * k +: 8] = 8'h30 + 8'(k);
      end
      for (int data_edge = 3; data_edge >= 2; data_edge--) begin
        ring_batch.delete();
        queue_transaction(make_header(1'b1, REG_TEMPLATE_ADDRESS), 32'd0);
        for (int word = 0; word < 7; word++) begin
          queue_transaction(make_header(1'b1, REG_TEMPLATE_DATA), changed[32 * word +: 32]);
        end
        ring_run(1'b1, 1'b1);
        reset_edge_transaction(make_header(1'b1, REG_TEMPLATE_DATA), changed[32 * 7 +: 32], data_edge - 1,
                               data_edge, 32'h0, "TEMPLATE_DATA send");
        expect_register(REG_TEMPLATE_ADDRESS, 32'h0, "TEMPLATE_ADDRESS after the ring reset");
        expect_overrun(1'b0, "TEMPLATE_DATA send at the ring reset");
        if (data_edge <= RING_RESET_SERVED_EDGES) begin
          bench_templates[0] = changed;
          scoreboard.set_template_column(0, 0, template_column(changed, 0));
        end
        frames_on_template(0, {2'd1, 10'(20 + data_edge)},
                           $sformatf("template 0 after a column send at edge %0d", data_edge));
        note($sformatf("column send at edge %0d of the ring reset %0s", data_edge,
                       (data_edge <= RING_RESET_SERVED_EDGES) ? "carried out" : "not carried out"));
      end
    endtask

    // Requests pending at a core reset

    // rst_n falls from 7 ps to about eight clk cycles after the data word
    function automatic realtime reset_offset(int step);
      return 0.007 + step * period_ns / 3.0;
    endfunction

    // Start a batch, drop rst_n offset after the edge that samples the data
    // word of its last transaction, and hold it for CORE_RESET_HOLD_CYCLES
    task automatic ring_run_core_reset(realtime offset);
      int last;
      last = ring_batch.size() - 1;
      ring_paced = 1'b1;
      ring_expect_taken = 1'b1;
      ring_request = 1'b1;
      do begin
        @(negedge ring_clk);
      end while (ring_batch[last].data_time == 0.0);
      #(ring_batch[last].data_time + offset - $realtime);
      rst_n = 1'b0;
      flush_commands = 1'b1;
      scoreboard.reset();
      #(CORE_RESET_HOLD_CYCLES * period_ns);
      rst_n = 1'b1;
      wait (!ring_request);
    endtask

    // Counter registers as the model counts them
    function automatic counter_values_t model_counters();
      counter_values_t values;
      scoreboard.settle();
      for (int e = 0; e < ENGINES; e++) begin
        values[e] = 32'(scoreboard.descriptors[e]);
      end
      values[ENGINES] = 32'(scoreboard.frames);
      values[ENGINES + 1] = scoreboard.frame_bytes_sent[31:0];
      values[ENGINES + 2] = 32'(scoreboard.frame_bytes_sent[47:32]);
      values[ENGINES + 3] = 32'(scoreboard.dropped);
      values[ENGINES + 4] = 32'(scoreboard.aborted);
      return values;
    endfunction

    // A SNAPSHOT pending at a core reset. The last snapshot holds one
    // dropped command and the counters two, and they clear in the reset.
    task automatic snapshot_request_at_reset(int step);
      logic [11:0] closed_connection;
      counter_values_t last_snapshot;
      counter_values_t counters;
      logic [31:0] status;
      bit kept;
      bit taken;
      bit cleared;
      realtime offset;

      // Leave one dropped command in the last snapshot and two in the counters
      offset = reset_offset(step);
      closed_connection = {2'(step % ENGINES), 10'd700};
      send(make_feed(closed_connection, 28'd1));
      wait_idle();
      check_counters($sformatf("before reset %0d", step));
      last_snapshot = model_counters();
      send(make_feed(closed_connection, 28'd1));
      wait_idle();
      counters = model_counters();

      // Send SNAPSHOT with rst_n falling after its data word
      wait_spacing();
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_SNAPSHOT), 32'h1, 1'b1);
      ring_run_core_reset(offset);
      wait_ready();

      // Read STATUS and every counter once the request has settled
      repeat (REQUEST_SPACING) @(posedge ring_clk);
      ring_batch.delete();
      queue_transaction(make_header(1'b0, REG_STATUS), 32'h0);
      for (int k = 0; k < COUNTER_REGISTERS; k++) begin
        queue_transaction(make_header(1'b0, REG_DESCRIPTORS_0 + 8'(k)), 32'h0);
      end
      ring_run(1'b1, 1'b1);
      status = ring_batch[0].data_out;
      kept = 1'b1;
      taken = 1'b1;
      cleared = 1'b1;
      for (int k = 0; k < COUNTER_REGISTERS; k++) begin
        kept &= (ring_batch[k + 1].data_out === last_snapshot[k]);
        taken &= (ring_batch[k + 1].data_out === counters[k]);
        cleared &= (ring_batch[k + 1].data_out === 32'h0);
      end

      // Accept overrun with the last snapshot kept, or no overrun with the
      // counters taken before or after the reset
      if (status[1] ? !kept : !(taken || cleared)) begin
        fail($sformatf("SNAPSHOT with rst_n %.3f ns after its data word: overrun %0b and DROPPED %0d, the last snapshot held %0d and the counters %0d",
                       offset, status[1], ring_batch[ENGINES + 4].data_out, last_snapshot[ENGINES + 3],
                       counters[ENGINES + 3]));
      end
      note($sformatf("SNAPSHOT with rst_n %.3f ns after its data word: %0s", offset,
                     status[1] ? "dropped, overrun set" : (taken ? "taken before the reset" : "taken after the reset")));
      if (status[1]) begin
        ring_write(REG_STATUS, 32'h2);
      end
      expect_overrun(1'b0, "after the SNAPSHOT at a core reset");
    endtask

    // A column send pending at a core reset, with the generator disabled and
    // idle. Frames on the template must carry the new column when overrun
    // stays clear and the old one when it is set.
    task automatic template_request_at_reset(int index, int step);
      logic [31:0] status;
      template_t changed;
      realtime offset;

      // Rewrite column 3 with rst_n falling after its last data word
      offset = reset_offset(step);
      wait_idle();
      changed = bench_templates[index];
      for (int k = 96; k < 128; k++) begin
        changed[8 * k +: 8] = 8'(37 * (step + 1) + k);
      end
      ring_batch.delete();
      queue_transaction(make_header(1'b1, REG_TEMPLATE_ADDRESS), (32'd24 << 8) | 32'(index));
      for (int word = 24; word < 32; word++) begin
        queue_transaction(make_header(1'b1, REG_TEMPLATE_DATA), changed[32 * word +: 32], word == 31);
      end
      ring_run_core_reset(offset);
      wait_ready();

      // The builder keeps its info table through a core reset, which the model clears
      scoreboard.set_template_info(index, bench_infos[index]);

      // Expect the new column with overrun clear, else the old one
      read_status(status);
      if (status[1]) begin
        ring_write(REG_STATUS, 32'h2);
      end else begin
        bench_templates[index] = changed;
        scoreboard.set_template_column(index, 3, template_column(changed, 3));
      end
      note($sformatf("column 3 with rst_n %.3f ns after its last data word: overrun %0b, frames must carry the %0s column",
                     offset, status[1], status[1] ? "old" : "new"));
      frames_on_template(index, {2'(step % ENGINES), 10'(40 + step)},
                         $sformatf("column 3 with rst_n %.3f ns after its last data word", offset));
      expect_overrun(1'b0, "after the column send at a core reset");
    endtask

    task automatic run_core_reset_request();
      load_template(12, 0, 0, 0, 74);
      expect_overrun(1'b0, "template load");
      for (int step = 0; step < CORE_RESET_OFFSETS; step++) begin
        snapshot_request_at_reset(step);
      end
      note($sformatf("%0d SNAPSHOT writes met a core reset, each either taken or reported dropped",
                     CORE_RESET_OFFSETS));
      for (int step = 0; step < CORE_RESET_OFFSETS; step++) begin
        template_request_at_reset(12, step);
      end
      note($sformatf("%0d column sends met a core reset, each either written or reported dropped",
                     CORE_RESET_OFFSETS));
    endtask

    // One engine's DESCRIPTORS past 32,768: the snapshot takes each counter
    // in a lower and an upper 16-bit half, and only a count with bit 15 set
    // tells the upper half's bits apart from the lower half's. The rotating
    // set of the fixed-set phase, 32 members with 1,030 segments each, runs
    // at one frame a cycle on engine 2 alone, and the counters are then read
    // whole against the reference model.
    localparam int COUNT_ENGINE = 2;
    localparam int COUNT_SEGMENTS = 1030;
    localparam int COUNT_FLOOR = 32768;

    task automatic run_descriptor_count();
      int rotating[$];
      int rotating_positions[4] = '{8, 25, 30, 3};
      load_small_templates();
      for (int g = 0; g < CONNECTIONS / 32; g++) begin
        rotating.push_back(32 * g + rotating_positions[g % 4]);
      end
      run_set("long rotating set", COUNT_ENGINE, rotating, COUNT_SEGMENTS, ROTATING_RATE_TARGET);
      if (scoreboard.descriptors[COUNT_ENGINE] < COUNT_FLOOR) begin
        fail($sformatf("descriptor count: engine %0d sent %0d descriptors, at least %0d required", COUNT_ENGINE,
                       scoreboard.descriptors[COUNT_ENGINE], COUNT_FLOOR));
      end
      check_counters("descriptor count");
      note($sformatf("descriptor count: DESCRIPTORS of engine %0d read %0d (%08h)", COUNT_ENGINE,
                     scoreboard.descriptors[COUNT_ENGINE], 32'(scoreboard.descriptors[COUNT_ENGINE])));
    endtask

  endclass

  bench_steps steps;

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %.0f us, %0d frames seen", limit_us, frames_seen));
  end

  // Run one test by its name
  task automatic run_test(string name);
    case (name)
      "workload": steps.run_workload();
      "one_connection": steps.run_one_connection();
      "one_engine": steps.run_one_engine();
      "mixed": steps.run_mixed();
      "core_reset": steps.run_core_reset();
      "ring_reset": steps.run_ring_reset();
      "ring": steps.run_ring();
      "reopen": steps.run_reopen();
      "illegal": steps.run_illegal();
      "templates": steps.run_templates();
      "commands": steps.run_commands();
      "ring_reset_edge": steps.run_ring_reset_edge();
      "core_reset_request": steps.run_core_reset_request();
      "descriptor_count": steps.run_descriptor_count();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main
  // A run may hold a second test, which +then names, since the sign-off
  // command takes a bounded number of runs. The second test starts from a
  // new scoreboard and a power-on of both resets.
  initial begin
    $timeformat(-9, 1, " ns", 12);
    scoreboard = new();
    steps = new();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("seed %0d, clk period %.3f ns", seed, period_ns));
    steps.power_on();

    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      test_name = then_name;
      note($sformatf("second test of the run: %s", test_name));
      scoreboard = new();
      steps.power_on();
      run_test(test_name);
    end

    note($sformatf("%0d frames, %0d beats, %0d commands, %0d cycles", frames_seen, beats, commands_accepted, cycle));
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
