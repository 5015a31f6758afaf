// Frame builder testbench

`timescale 1ns/1ps

module mysid_builder_tb;

  import mysid_pkg::*;
  import mysid_ref_pkg::*;

  localparam int RESET_SETTLE = 2;
  localparam int LATENCY_LIMIT = 16;
  localparam int TEMPLATE_WRITE_SPACING = 16;
  localparam int TEMPLATE_WRITE_CYCLES = 4;
  localparam int STAT_LAG = 3;
  localparam int IDLE_LAG = 4;
  localparam int BEAT_BYTES = 64;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STRETCHES, READY_PATTERN} ready_mode_t;

  typedef struct packed {
    logic [7:0] index;
    logic [7:0] vlan_tags;
    logic [7:0] ip_option_words;
    logic [7:0] tcp_option_words;
    logic [7:0] extra_bytes;
  } layout_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic desc_credit;
  logic tmpl_valid = 1'b0;
  logic [5:0] tmpl_index = '0;
  logic [1:0] tmpl_column = '0;
  logic tmpl_info = 1'b0;
  logic [255:0] tmpl_data = '0;
  logic stat_frame;
  logic [10:0] stat_frame_bytes;
  logic stat_idle;
  logic mac_valid;
  logic mac_ready = 1'b0;
  logic [511:0] mac_data;
  logic mac_start;
  logic mac_end;
  logic [5:0] mac_empty;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [BUILDER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [BUILDER_SCAN_CHAINS-1:0] scan_out;

  mysid_builder dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .tmpl_valid(tmpl_valid),
    .tmpl_index(tmpl_index),
    .tmpl_column(tmpl_column),
    .tmpl_info(tmpl_info),
    .tmpl_data(tmpl_data),
    .stat_frame(stat_frame),
    .stat_frame_bytes(stat_frame_bytes),
    .stat_idle(stat_idle),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .mac_data(mac_data),
    .mac_start(mac_start),
    .mac_end(mac_end),
    .mac_empty(mac_empty),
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
  string test_name = "mixed";
  int unsigned seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int error_count = 0;

  // Templates as the builder holds them
  template_t templates[TEMPLATES];
  template_info_t infos[TEMPLATES];
  bit info_valid[TEMPLATES];
  longint last_template_write = -1000;
  logic [264:0] template_words[$];
  layout_t template_layouts[$];
  bit first_cycle_armed = 1'b0;

  // Frames by number, in the order their descriptors are sent
  descriptor_t frame_descriptor[int];
  byte_queue_t frame_expected[int];
  longint frame_sent_cycle[int];
  longint frame_accepted_cycle[int];
  bit frame_measured[int];
  int queued_frames = 0;
  int next_send = 0;
  int accepted_frames = 0;
  int sent_frames = 0;
  int done_frames = 0;
  int send_percent = 100;
  int credits = BUILDER_DESCRIPTOR_CREDITS;
  int reset_cycles = 0;

  // MAC side
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stretch_limit = 40;
  int stretch_left = 0;
  int pattern_high = 1;
  int pattern_low = 1;
  int pattern_position = 0;
  bit in_frame = 1'b0;
  int beat_index = 0;
  bit held = 1'b0;
  logic [511:0] held_data;
  logic [7:0] held_flags;
  int stat_lengths[$];
  longint stat_cycles[$];

  // Figures
  longint worst_latency = 0;
  longint worst_other_latency = 0;
  longint beats = 0;
  longint last_beat_cycle = 0;
  longint frames_checked = 0;
  longint bytes_checked = 0;
  longint stat_count = 0;
  longint stat_bytes = 0;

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

  function automatic int beats_of(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Check one beat against the frame expected next
  function automatic void check_beat();
    int frame;
    int length;
    int last_beat;
    int position;
    logic [7:0] observed;

    if (!in_frame) begin
      if (!mac_start) begin
        fail("beat outside a frame without mac_start");
        return;
      end
      if (done_frames >= sent_frames) begin
        fail($sformatf("frame %0d on the MAC bus with no descriptor sent for it", done_frames));
        return;
      end
      if (!frame_accepted_cycle.exists(done_frames)) begin
        fail($sformatf("frame %0d starts before its descriptor was accepted", done_frames));
      end else if (frame_measured[done_frames]) begin
        if (cycle - frame_accepted_cycle[done_frames] > worst_latency) begin
          worst_latency = cycle - frame_accepted_cycle[done_frames];
        end
      end else if (cycle - frame_accepted_cycle[done_frames] > worst_other_latency) begin
        worst_other_latency = cycle - frame_accepted_cycle[done_frames];
      end
      beat_index = 0;
    end else if (mac_start) begin
      fail($sformatf("mac_start on beat %0d of frame %0d", beat_index, done_frames));
    end

    frame = done_frames;
    length = frame_expected[frame].size();
    last_beat = beats_of(length) - 1;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      position = BEAT_BYTES * beat_index + k;
      if (position >= length) begin
        break;
      end
      observed = mac_data[8 * k +: 8];
      if (observed !== frame_expected[frame][position]) begin
        fail($sformatf("frame %0d (%0d bytes) byte %0d, beat %0d lane %0d: mac_data %02h, expected %02h, from %s",
                       frame, length, position, beat_index, k, observed, frame_expected[frame][position],
                       descriptor_text(frame_descriptor[frame])));
        break;
      end
    end
    if (mac_end !== (beat_index == last_beat)) begin
      fail($sformatf("frame %0d (%0d bytes) beat %0d: mac_end %b", frame, length, beat_index, mac_end));
    end
    if (beat_index == last_beat) begin
      if (mac_empty !== 6'(BEAT_BYTES * (last_beat + 1) - length)) begin
        fail($sformatf("frame %0d (%0d bytes): mac_empty %0d on the last beat, expected %0d", frame, length,
                       mac_empty, BEAT_BYTES * (last_beat + 1) - length));
      end
    end else if (mac_empty !== 6'd0) begin
      fail($sformatf("frame %0d beat %0d: mac_empty %0d before the last beat", frame, beat_index, mac_empty));
    end

    if (beat_index == last_beat || mac_end === 1'b1) begin
      in_frame = 1'b0;
      stat_lengths.push_back(length);
      stat_cycles.push_back(cycle);
      frames_checked++;
      bytes_checked += length;
      frame_descriptor.delete(frame);
      frame_expected.delete(frame);
      done_frames++;
    end else begin
      in_frame = 1'b1;
      beat_index++;
    end
  endfunction

  // Drive mac_ready for the next cycle
  function automatic logic next_ready();
    case (ready_mode)
      READY_RANDOM: return link_random_below(100) < ready_percent;
      READY_STRETCHES: begin
        if (stretch_left == 0) begin
          stretch_left = 1 + link_random_below(stretch_limit);
          return !mac_ready;
        end
        stretch_left--;
        return mac_ready;
      end
      READY_PATTERN: begin
        pattern_position = (pattern_position + 1) % (pattern_high + pattern_low);
        return pattern_position < pattern_high;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Drive a descriptor and form its frame from the templates as written
  function automatic void send_descriptor();
    descriptor_t descriptor;
    descriptor = frame_descriptor[next_send];
    frame_expected[next_send] = frame_bytes(descriptor, templates[descriptor.template_index],
                                            infos[descriptor.template_index]);
    desc_valid <= 1'b1;
    desc_data <= descriptor;
    next_send++;
  endfunction

  function automatic void write_template_word();
    logic [264:0] word;
    word = template_words.pop_front();
    tmpl_valid <= 1'b1;
    {tmpl_index, tmpl_column, tmpl_info, tmpl_data} <= word;
    last_template_write = cycle + 1;
  endfunction

  // Queue template words for the monitor to write
  function automatic void write_word(int index, int column, bit info, logic [255:0] data);
    template_words.push_back({6'(index), 2'(column), info, data});
  endfunction

  function automatic void write_template(int index, template_t template_bytes, template_info_t info);
    for (int c = 0; c < 5; c++) begin
      write_word(index, c % 4, c == 4, (c == 4) ? 256'(info) : template_column(template_bytes, c));
    end
    templates[index] = template_bytes;
    infos[index] = info;
    info_valid[index] = 1'b1;
  endfunction

  // Ask the monitor to build a template from its header layout and write it
  function automatic void load_template(int index, int vlan_tags, int ip_option_words, int tcp_option_words,
                                        int extra_bytes);
    template_layouts.push_back({8'(index), 8'(vlan_tags), 8'(ip_option_words), 8'(tcp_option_words),
                                8'(extra_bytes)});
  endfunction

  function automatic void build_templates();
    template_t template_bytes;
    template_info_t info;
    layout_t layout;
    while (template_layouts.size() != 0) begin
      layout = template_layouts.pop_front();
      make_template(layout.index, layout.vlan_tags, layout.ip_option_words, layout.tcp_option_words,
                    layout.extra_bytes, template_bytes, info);
      write_template(layout.index, template_bytes, info);
    end
  endfunction

  // Monitor and top side of the descriptor link
  // Bench state changes at once so that later steps of the same edge see it.
  // The dut's inputs change by nonblocking assignment, after the dut has sampled them.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("[%0d] ERROR %s: watchdog expired with %0d of %0d frames done", cycle, test_name, done_frames,
               queued_frames);
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > RESET_SETTLE) begin
        if (mac_valid === 1'b1 || desc_credit === 1'b1 || stat_frame === 1'b1) begin
          fail($sformatf("output active during reset (mac_valid %b desc_credit %b stat_frame %b)", mac_valid,
                         desc_credit, stat_frame));
        end
      end
      credits = BUILDER_DESCRIPTOR_CREDITS;
      in_frame = 1'b0;
      held = 1'b0;
      stat_lengths.delete();
      stat_cycles.delete();
      desc_valid <= 1'b0;
      tmpl_valid <= 1'b0;
      if (first_cycle_armed) begin
        first_cycle_armed = 1'b0;
        send_descriptor();
        write_template_word();
      end
      mac_ready <= next_ready();
    end else begin
      reset_cycles = 0;
      build_templates();

      // Take descriptor credits back
      if (desc_credit === 1'b1) begin
        credits++;
        if (credits > BUILDER_DESCRIPTOR_CREDITS) begin
          fail($sformatf("desc_credit returns credit %0d of %0d", credits, BUILDER_DESCRIPTOR_CREDITS));
        end
        if (accepted_frames >= sent_frames) begin
          fail("desc_credit with no descriptor outstanding");
        end else begin
          frame_accepted_cycle[accepted_frames] = cycle;
          accepted_frames++;
        end
      end

      // Account for the descriptor driven in the cycle that ends
      if (desc_valid) begin
        credits--;
        frame_sent_cycle[sent_frames] = cycle;
        sent_frames++;
      end

      // Hold rule of the MAC bus
      if (held) begin
        if (mac_valid !== 1'b1) begin
          fail("mac_valid fell before its beat transferred");
        end else if (mac_data !== held_data || {mac_start, mac_end, mac_empty} !== held_flags) begin
          fail("MAC beat changed while mac_ready was low");
        end
      end
      if (in_frame && mac_valid !== 1'b1) begin
        fail($sformatf("mac_valid low inside frame %0d after beat %0d", done_frames, beat_index - 1));
      end

      // Check the beat that transferred
      if (mac_valid === 1'b1 && mac_ready) begin
        beats++;
        last_beat_cycle = cycle;
        check_beat();
      end
      held = (mac_valid === 1'b1) && !mac_ready;
      held_data = mac_data;
      held_flags = {mac_start, mac_end, mac_empty};

      // Check the frame statistics
      if (stat_frame === 1'b1) begin
        if (stat_lengths.size() == 0) begin
          fail("stat_frame with no frame ended");
        end else begin
          stat_count++;
          stat_bytes += stat_frame_bytes;
          if (stat_frame_bytes !== 11'(stat_lengths[0])) begin
            fail($sformatf("stat_frame_bytes %0d for a frame of %0d bytes", stat_frame_bytes, stat_lengths[0]));
          end
          void'(stat_lengths.pop_front());
          void'(stat_cycles.pop_front());
        end
      end
      if (stat_cycles.size() != 0 && stat_cycles[0] < cycle - STAT_LAG) begin
        fail($sformatf("no stat_frame %0d cycles after the last beat of a %0d-byte frame", STAT_LAG,
                       stat_lengths[0]));
        void'(stat_lengths.pop_front());
        void'(stat_cycles.pop_front());
      end

      // Check the idle flag against frames the bench knows of
      if (stat_idle === 1'b1 && done_frames < sent_frames && frame_sent_cycle[done_frames] <= cycle - IDLE_LAG) begin
        fail($sformatf("stat_idle high while frame %0d is owed (descriptor sent in cycle %0d, %s)", done_frames,
                       frame_sent_cycle[done_frames],
                       frame_accepted_cycle.exists(done_frames) ? "accepted" : "no desc_credit for it yet"));
      end

      // Send the next descriptor while a credit is held
      desc_valid <= 1'b0;
      if (credits > 0 && next_send < queued_frames && link_random_below(100) < send_percent) begin
        send_descriptor();
      end

      // Write the next template word, keeping the top's spacing between writes
      tmpl_valid <= 1'b0;
      if (template_words.size() != 0 && cycle - last_template_write >= TEMPLATE_WRITE_SPACING) begin
        write_template_word();
      end
      mac_ready <= next_ready();
    end
  end

  // Test sequence tasks run on the falling edge, away from the monitor
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  // Wait until every queued template word is written and has taken effect
  task automatic wait_templates();
    while (template_layouts.size() != 0 || template_words.size() != 0
           || cycle < last_template_write + TEMPLATE_WRITE_CYCLES) begin
      wait_cycles(1);
    end
  endtask

  // Load a random header layout of at most the given length
  function automatic void load_random_template(int index, int longest);
    int vlan_tags;
    int ip_words;
    int tcp_words;
    int extra;
    int room;
    vlan_tags = random_below(3);
    room = longest - (14 + 4 * vlan_tags + 40);
    if (room < 0) begin
      vlan_tags = 0;
      room = longest - 54;
    end
    ip_words = (room >= 4) ? random_below((room / 4 < 10 ? room / 4 : 10) + 1) : 0;
    room -= 4 * ip_words;
    tcp_words = (room >= 4) ? random_below((room / 4 < 10 ? room / 4 : 10) + 1) : 0;
    room -= 4 * tcp_words;
    extra = (room > 0) ? random_below((room < 4 ? room : 4) + 1) : 0;
    load_template(index, vlan_tags, ip_words, tcp_words, extra);
  endfunction

  function automatic int header_length(int index);
    return int'(infos[index][7:0]);
  endfunction

  // Queue one frame with a given payload length
  function automatic void queue_frame(int index, int length, bit measured = 1'b0);
    descriptor_t descriptor;
    if (!info_valid[index]) begin
      $fatal(1, "template %0d used before it was written", index);
    end
    descriptor = '0;
    descriptor.connection = 12'(random_word());
    descriptor.template_index = 6'(index);
    descriptor.sequence_number = random_word();
    descriptor.acknowledgement = random_word();
    descriptor.window = 16'(random_word());
    descriptor.flags = (length == 0 && random_below(2) == 0) ? FLAGS_FIN : FLAGS_DATA;
    descriptor.length = 11'(length);
    frame_descriptor[queued_frames] = descriptor;
    frame_measured[queued_frames] = measured;
    queued_frames++;
  endfunction

  // Queue a frame of a given total length on a template that fits it
  function automatic void queue_sized(int index, int frame_bytes_total, bit measured = 1'b0);
    int length;
    length = frame_bytes_total - 4 - header_length(index);
    if (frame_bytes_total <= 64 && header_length(index) <= 60) begin
      length = random_below(60 - header_length(index) + 1);
    end
    if (length < 0) begin
      length = 0;
    end
    queue_frame(index, length, measured);
  endfunction

  // Queue a frame of random size on a template
  function automatic void queue_random(int index);
    int longest;
    int length;
    longest = 1514 - header_length(index);
    case (random_below(8))
      0: length = 0;
      1: length = longest;
      2: length = (64 * (1 + random_below(23)) - 4 - header_length(index) + random_below(3) - 1);
      3, 4: length = random_below(longest + 1);
      default: length = random_below(200);
    endcase
    if (length < 0) begin
      length = 0;
    end
    if (length > longest) begin
      length = longest;
    end
    queue_frame(index, length);
  endfunction

  // Wait until every queued frame has left and the builder reports idle
  task automatic wait_done(int limit = 100000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 8) begin
      wait_cycles(1);
      waited++;
      if (done_frames == queued_frames && stat_lengths.size() == 0 && credits == BUILDER_DESCRIPTOR_CREDITS
          && stat_idle === 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit) begin
        fail($sformatf("%0d of %0d frames done after %0d cycles (%0d sent, %0d accepted, %0d credits, stat_idle %b)",
                       done_frames, queued_frames, limit, sent_frames, accepted_frames, credits, stat_idle));
        return;
      end
    end
    if (stat_count != frames_checked || stat_bytes != bytes_checked) begin
      fail($sformatf("statistics give %0d frames and %0d bytes, the MAC bus %0d frames and %0d bytes", stat_count,
                     stat_bytes, frames_checked, bytes_checked));
    end
  endtask

  task automatic wait_queue_below(int count);
    while (queued_frames - done_frames > count) begin
      wait_cycles(1);
    end
  endtask

  task automatic start_builder();
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    for (int t = 0; t < TEMPLATES; t++) begin
      info_valid[t] = 1'b0;
    end
  endtask

  // Load header layouts from a table of VLAN tags, IPv4 and TCP option words and extra bytes
  task automatic load_layouts(int first, int layouts[$][4]);
    foreach (layouts[k]) begin
      load_template(first + k, layouts[k][0], layouts[k][1], layouts[k][2], layouts[k][3]);
    end
    wait_templates();
  endtask

  // Load short headers that give 64-byte frames
  task automatic load_short_templates();
    load_layouts(0, '{'{0, 0, 0, 0}, '{0, 0, 0, 1}, '{0, 0, 0, 2}, '{0, 0, 0, 3}, '{0, 0, 0, 4}, '{0, 0, 0, 5},
                       '{0, 0, 0, 6}, '{1, 0, 0, 2}});
  endtask

  // Latency of 64-byte frames, alone and back to back
  task automatic test_latency();
    start_builder();
    load_short_templates();

    for (int k = 0; k < 16; k++) begin
      queue_sized(k % 8, 64, 1'b1);
      wait_done();
    end
    note($sformatf("single frames: worst latency %0d cycles", worst_latency));
    for (int k = 0; k < 400; k++) begin
      queue_sized(random_below(8), 64, 1'b1);
      wait_queue_below(40);
    end
    wait_done();
    note($sformatf("%0d frames of 64 bytes, worst latency %0d cycles", frames_checked, worst_latency));
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles exceeds %0d", worst_latency, LATENCY_LIMIT));
    end
  endtask

  // Long frames followed by 64-byte frames back to back
  task automatic test_long_short();
    int longest;

    start_builder();
    load_short_templates();
    load_layouts(8, '{'{0, 0, 0, 0}, '{2, 10, 6, 2}});

    for (int round = 0; round < 24; round++) begin
      case (round % 4)
        0: queue_frame(8, 1514 - 54);
        1: queue_frame(9, 1514 - 128);
        2: queue_frame(8, 1514 - 54 - random_below(200));
        default: queue_frame(9, 300 + random_below(900));
      endcase
      for (int k = 0; k < 1 + round % 6; k++) begin
        queue_sized(random_below(8), 64, 1'b1);
      end
      if (round % 3 == 2) begin
        wait_done();
      end
    end
    wait_done();
    longest = worst_other_latency;
    note($sformatf("%0d frames, worst 64-byte latency behind long frames %0d cycles, long frames %0d", frames_checked,
                   worst_latency, longest));
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("64-byte frame behind a long frame waits %0d cycles, more than %0d", worst_latency,
                     LATENCY_LIMIT));
    end
  endtask

  // Mixed sizes and header lengths
  task automatic load_mixed_templates();
    load_layouts(0, '{'{0, 0, 0, 0}, '{2, 10, 6, 2}, '{0, 0, 0, 1}, '{1, 0, 3, 0}, '{2, 0, 0, 3}, '{0, 10, 8, 2},
                       '{1, 5, 2, 1}, '{0, 0, 10, 3}});
    for (int t = 8; t < 16; t++) begin
      load_random_template(t, 128);
    end
    wait_templates();
  endtask

  task automatic run_mixed(int count);
    for (int k = 0; k < count; k++) begin
      queue_random(random_below(16));
      wait_queue_below(24);
    end
    wait_done();
  endtask

  task automatic test_mixed();
    start_builder();
    load_mixed_templates();
    run_mixed(500);
    note($sformatf("%0d frames, %0d bytes", frames_checked, bytes_checked));
  endtask

  // mac_ready random every cycle and in long stretches
  int ready_percent_steps[4] = '{50, 90, 20, 70};
  int stretch_steps[3] = '{8, 40, 120};

  task automatic test_ready_random();
    start_builder();
    load_mixed_templates();
    foreach (ready_percent_steps[k]) begin
      ready_mode = READY_RANDOM;
      ready_percent = ready_percent_steps[k];
      run_mixed(120);
      note($sformatf("mac_ready %0d%% of cycles: %0d frames", ready_percent, frames_checked));
    end
    ready_mode = READY_STRETCHES;
    foreach (stretch_steps[k]) begin
      stretch_limit = stretch_steps[k];
      run_mixed(120);
      note($sformatf("mac_ready in stretches of up to %0d cycles: %0d frames", stretch_limit, frames_checked));
    end
  endtask

  // mac_ready falling in each position relative to the read slots
  task automatic test_ready_phases();
    start_builder();
    load_mixed_templates();
    ready_mode = READY_PATTERN;
    for (int high = 1; high <= 6; high++) begin
      for (int low = 1; low <= 3; low++) begin
        for (int shift = 0; shift < 2; shift++) begin
          wait_cycles(shift);
          pattern_high = high;
          pattern_low = low;
          pattern_position = 0;
          for (int k = 0; k < 10; k++) begin
            case (k % 5)
              0: queue_sized(random_below(16), 64 + 64 * random_below(4));
              1: queue_frame(random_below(16), 0);
              2: queue_sized(random_below(16), 65 + 64 * random_below(3));
              3: queue_random(random_below(16));
              default: queue_sized(random_below(16), 128 * (1 + random_below(6)));
            endcase
          end
          wait_done();
        end
      end
      note($sformatf("patterns with %0d ready cycles done, %0d frames", high, frames_checked));
    end
  endtask

  // Sustained 64-byte frames
  task automatic test_sustained();
    longint measured_beats;
    longint span;
    real rate;

    start_builder();
    load_short_templates();
    for (int k = 0; k < 200; k++) begin
      queue_sized(random_below(8), 64);
      wait_queue_below(40);
    end
    wait_queue_below(16);
    measured_beats = beats;
    span = cycle;
    for (int k = 0; k < 3000; k++) begin
      queue_sized(random_below(8), 64);
      wait_queue_below(40);
    end
    measured_beats = beats - measured_beats;
    span = last_beat_cycle - span;
    wait_done();
    rate = real'(measured_beats) / real'(span);
    note($sformatf("%0d beats in %0d cycles", measured_beats, span));
    $display("FIGURE beats_per_cycle %0.3f", rate);
    if (measured_beats != span) begin
      fail($sformatf("64-byte frames leave at %0.3f beats a cycle, not one", rate));
    end
  endtask

  // Template writes while idle and beside traffic
  task automatic test_template_write();
    template_info_t info;

    start_builder();
    load_mixed_templates();
    run_mixed(40);

    // Rewrite a template in use while idle, then use it four cycles later
    for (int round = 0; round < 6; round++) begin
      load_random_template(5, 54 + random_below(75));
      wait_templates();
      queue_random(5);
      queue_random(5);
      wait_done();
      note($sformatf("template 5 rewritten with a %0d-byte header", header_length(5)));
    end

    // Write the info word alone, which moves the header end over kept bytes
    load_layouts(6, '{'{0, 0, 3, 0}});
    queue_random(6);
    wait_done();
    info = make_info(header_length(6) + 8, 14);
    write_word(6, 0, 1'b1, 256'(info));
    infos[6] = info;
    wait_templates();
    queue_random(6);
    queue_frame(6, 0);
    wait_done();

    // Write unused templates while frames use the others
    for (int k = 0; k < 200; k++) begin
      queue_random(random_below(8));
      if (k % 10 == 0) begin
        load_random_template(48 + random_below(16), 128);
      end
      wait_queue_below(12);
    end
    wait_done();
    note($sformatf("%0d frames with template writes beside them", frames_checked));
  endtask

  // Load a template whose header is exactly the given length, spreading the IPv4 offset and options by index
  function automatic void load_sized_template(int index, int length);
    int vlan_tags;
    int ip_words;
    int tcp_words;
    int room;
    vlan_tags = index % 3;
    if (length < 14 + 4 * vlan_tags + 40) begin
      vlan_tags = 0;
    end
    room = length - (14 + 4 * vlan_tags + 40);
    ip_words = (index / 3) % 11;
    if (4 * ip_words > room) begin
      ip_words = room / 4;
    end
    room -= 4 * ip_words;
    tcp_words = (7 * index) % 11;
    if (4 * tcp_words > room) begin
      tcp_words = room / 4;
    end
    room -= 4 * tcp_words;
    load_template(index, vlan_tags, ip_words, tcp_words, room);
  endfunction

  // Queue frames from empty to the longest on one template
  function automatic void queue_template_frames(int index);
    int longest;
    longest = 1514 - header_length(index);
    queue_frame(index, 0);
    queue_frame(index, 1 + random_below(8));
    queue_frame(index, random_below(200));
    queue_frame(index, random_below(longest + 1));
    queue_frame(index, longest);
  endfunction

  // Rewrite one column with new bytes, keeping the IHL byte that places the TCP header
  function automatic void rewrite_column(int index, int column);
    logic [255:0] data;
    int ip_offset;
    for (int k = 0; k < 8; k++) begin
      data[32 * k +: 32] = random_word();
    end
    ip_offset = int'(infos[index][12:8]);
    if (ip_offset / 32 == column) begin
      data[8 * (ip_offset % 32) +: 8] = template_byte(templates[index], ip_offset);
    end
    templates[index][256 * column +: 256] = data;
    write_word(index, column, 1'b0, data);
  endfunction

  // Every template index, every header length from 54 to 128 bytes, and single column and info rewrites
  task automatic test_all_templates();
    int other;
    int ip_offset;
    int tcp_offset;
    int length;
    template_info_t info;

    start_builder();
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < TEMPLATES; index++) begin
        load_sized_template(index, (pass == 0) ? 54 + index : 128 - index);
      end
      wait_templates();
      for (int index = 0; index < TEMPLATES; index++) begin
        queue_template_frames(index);
        wait_queue_below(24);
      end
      wait_done();
      note($sformatf("headers of %0d to %0d bytes on all %0d templates: %0d frames", (pass == 0) ? 54 : 65,
                     (pass == 0) ? 117 : 128, TEMPLATES, frames_checked));
    end

    // Rewrite one column of each template, which must leave every info word alone
    for (int index = 0; index < TEMPLATES; index++) begin
      rewrite_column(index, random_below(4));
      wait_templates();
      other = (index + 1 + random_below(TEMPLATES - 1)) % TEMPLATES;
      queue_frame(index, random_below(1514 - header_length(index) + 1));
      queue_frame(index, 0);
      queue_frame(other, random_below(200));
      wait_done();
    end
    note($sformatf("one column of every template rewritten: %0d frames", frames_checked));

    // Write each info word alone, moving the header end over the kept bytes
    for (int index = 0; index < TEMPLATES; index++) begin
      ip_offset = int'(infos[index][12:8]);
      tcp_offset = ip_offset + 4 * int'(template_byte(templates[index], ip_offset) & 8'h0f);
      length = (tcp_offset + 20 > 54) ? tcp_offset + 20 : 54;
      length += random_below(128 - length + 1);
      info = make_info(length, ip_offset);
      write_word(index, 0, 1'b1, 256'(info));
      infos[index] = info;
      wait_templates();
      other = (index + 1 + random_below(TEMPLATES - 1)) % TEMPLATES;
      queue_frame(index, random_below(1514 - length + 1));
      queue_frame(other, random_below(1514 - header_length(other) + 1));
      wait_done();
    end
    note($sformatf("info word of every template rewritten alone: %0d frames", frames_checked));
  endtask

  // Core reset in mid-frame, then a descriptor in the first cycle after it
  task automatic test_reset();
    int waited;
    template_info_t written[TEMPLATES];

    start_builder();
    load_mixed_templates();
    written = infos;
    for (int round = 0; round < 3; round++) begin
      ready_mode = (round == 1) ? READY_RANDOM : READY_ALWAYS;
      ready_percent = 60;
      for (int k = 0; k < 30; k++) begin
        queue_random(random_below(16));
      end
      waited = 0;
      while (!(in_frame && beat_index > round) && waited < 5000) begin
        wait_cycles(1);
        waited++;
      end
      note($sformatf("reset inside frame %0d at beat %0d", done_frames, beat_index));

      // Forget the frames that the reset cuts and the info table it clears
      rst_n = 1'b0;
      wait_cycles(2 + 3 * round);
      for (int k = done_frames; k < queued_frames; k++) begin
        frame_descriptor.delete(k);
        frame_expected.delete(k);
        frame_sent_cycle.delete(k);
        frame_accepted_cycle.delete(k);
      end
      queued_frames = done_frames;
      next_send = done_frames;
      sent_frames = done_frames;
      accepted_frames = done_frames;
      for (int t = 0; t < TEMPLATES; t++) begin
        infos[t] = '0;
        info_valid[t] = 1'b0;
      end

      // Rewrite the info word of template 0 and send a descriptor on it, both in the first cycle after reset
      infos[0] = written[0];
      info_valid[0] = 1'b1;
      write_word(0, 0, 1'b1, 256'(infos[0]));
      queue_frame(0, 100 + random_below(300));
      first_cycle_armed = 1'b1;
      wait_cycles(1);
      rst_n = 1'b1;
      ready_mode = READY_ALWAYS;
      wait_done();
      note("first frame after reset done");

      // Rewrite the other info words before their templates are used again
      for (int t = 1; t < 16; t++) begin
        write_word(t, 0, 1'b1, 256'(written[t]));
        infos[t] = written[t];
        info_valid[t] = 1'b1;
      end
      wait_templates();
      run_mixed(40);
    end
    note($sformatf("%0d frames after resets", frames_checked));
  endtask

  // Random sizes, headers, template writes and mac_ready
  task automatic test_random();
    start_builder();
    load_mixed_templates();
    for (int part = 0; part < 4; part++) begin
      case (random_below(4))
        0: ready_mode = READY_ALWAYS;
        1: ready_mode = READY_RANDOM;
        2: ready_mode = READY_STRETCHES;
        default: ready_mode = READY_PATTERN;
      endcase
      ready_percent = 20 + random_below(81);
      stretch_limit = 1 + random_below(60);
      pattern_high = 1 + random_below(6);
      pattern_low = 1 + random_below(4);
      send_percent = 30 + random_below(71);
      for (int k = 0; k < 150; k++) begin
        queue_random(random_below(16));
        if (random_below(40) == 0) begin
          load_random_template(16 + random_below(48), 128);
        end
        wait_queue_below(random_below(30));
      end
      wait_done();
      note($sformatf("part %0d: %0d frames, %0d bytes", part, frames_checked, bytes_checked));
    end
  endtask

  // Run the selected test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_random_state = step_random(32'h2545_f491 ^ (seed * 32'h0101_0101));
    link_random_state = step_random(32'h9e37_79b9 ^ (seed * 32'h0001_0001));
    for (int t = 0; t < TEMPLATES; t++) begin
      templates[t] = '0;
      infos[t] = '0;
      info_valid[t] = 1'b0;
    end
    $display("[0] %s: seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "latency": test_latency();
      "long_short": test_long_short();
      "mixed": test_mixed();
      "ready_random": test_ready_random();
      "ready_phases": test_ready_phases();
      "sustained": test_sustained();
      "template_write": test_template_write();
      "all_templates": test_all_templates();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0d] %s: %0d frames, %0d bytes checked, %0d stat_frame pulses", cycle, test_name, frames_checked,
             bytes_checked, stat_count);
    if (error_count != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
