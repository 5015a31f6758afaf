// Round-robin picker

module mysid_engine_picker
  import mysid_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(CONNECTIONS)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [CONNECTIONS-1:0] eligible,
  input  logic write_valid,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [BANKS-1:0] command_bar,
  input  logic pick_allowed,
  output logic pick_valid,
  output logic [INDEX_BITS-1:0] pick_index,
  output logic any_eligible
);

  localparam int GROUPS = (CONNECTIONS + 31) / 32;
  localparam int GROUP_BITS = INDEX_BITS - 5;

  logic [GROUPS*32-1:0] padded;
  logic [GROUPS-1:0] group_any;

  // P2 state: current group and the bits after its last pick
  logic [GROUP_BITS-1:0] current_group;
  logic [GROUPS-1:0] current_one_hot;
  logic [GROUPS-1:0] current_above;
  logic [31:0] remaining;

  // P1 state: next group that holds an eligible bit
  logic [GROUP_BITS-1:0] next_group;
  logic [GROUPS-1:0] next_one_hot;
  logic [GROUPS-1:0] next_above;

  // Starved connection, and the bank barred after its late pick
  logic starve_valid;
  logic [INDEX_BITS-1:0] starve_index;
  logic starve_late;
  logic late_valid;
  logic [INDEX_BITS-1:0] late_index;

  assign padded = (GROUPS * 32)'(eligible);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_any
    assign group_any[group] = |padded[group*32 +: 32];
  end

  assign any_eligible = |group_any;

  // Select the words of both groups
  logic [31:0] word_current;
  logic [31:0] word_next;

  always_comb begin
    word_current = '0;
    word_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      word_current = word_current | ({32{current_one_hot[group]}} & padded[group*32 +: 32]);
      word_next = word_next | ({32{next_one_hot[group]}} & padded[group*32 +: 32]);
    end
  end

  // Build the bank masks
  logic [BANKS-1:0] write_bank;
  logic [BANKS-1:0] starve_bar;
  logic [BANKS-1:0] late_bar;
  logic [BANKS-1:0] bank_free;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_mask
    assign write_bank[bank] = write_valid && (write_index[1:0] == 2'(bank));
    assign starve_bar[bank] = starve_valid && (starve_index[1:0] == 2'(bank));
    assign late_bar[bank] = late_valid && (late_index[1:0] == 2'(bank));
    assign bank_free[bank] = !command_bar[bank] && !starve_bar[bank];
  end

  // Spare the connection that W writes back, since its record is forwarded
  logic [31:0] write_position;
  logic [31:0] allow_current;
  logic [31:0] allow_next;

  assign write_position = 32'b1 << write_index[4:0];

  // Hold the late bar to the groups other than the starved connection's own
  logic [BANKS-1:0] current_free;
  logic [BANKS-1:0] current_open;
  logic [BANKS-1:0] next_free;
  logic [BANKS-1:0] next_open;

  assign current_free = bank_free & ~(late_bar & {BANKS{current_group != late_index[INDEX_BITS-1:5]}});
  assign current_open = current_free & ~write_bank;
  assign next_free = bank_free & ~(late_bar & {BANKS{next_group != late_index[INDEX_BITS-1:5]}});
  assign next_open = next_free & ~write_bank;

  always_comb begin
    allow_current = {8{current_open}};
    allow_next = {8{next_open}};
    if (write_valid && (write_index[INDEX_BITS-1:5] == current_group)) begin
      allow_current = allow_current | (write_position & {8{current_free}});
    end
    if (write_valid && (write_index[INDEX_BITS-1:5] == next_group)) begin
      allow_next = allow_next | (write_position & {8{next_free}});
    end
  end

  // Spread the set bits upwards in log steps, counting one and two of them
  function automatic logic [63:0] spread_two(logic [31:0] request);
    logic [31:0] one;
    logic [31:0] two;
    one = request;
    two = '0;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      two = two | (two << shift) | (one & (one << shift));
      one = one | (one << shift);
    end
    return {two, one};
  endfunction

  // Reduce a word in a tree to whether it holds a first and a second bit,
  // whether its first bit is masked and whether its second bit is allowed.
  // The decisions take these, which settle before the spread bits.
  function automatic logic [3:0] tally(logic [31:0] request, logic [31:0] allow);
    logic [31:0] found;
    logic [31:0] pair;
    logic [31:0] masked;
    logic [31:0] later;
    found = request;
    pair = '0;
    masked = request & ~allow;
    later = '0;
    for (int width = 1; width < 32; width = width * 2) begin
      for (int low = 0; low < 32; low = low + 2 * width) begin
        later[low] = pair[low] ? later[low] : (found[low] ? (found[low+width] && !masked[low+width]) : later[low+width]);
        pair[low] = pair[low] || pair[low+width] || (found[low] && found[low+width]);
        masked[low] = found[low] ? masked[low] : masked[low+width];
        found[low] = found[low] || found[low+width];
      end
    end
    return {later[0], pair[0], found[0], masked[0]};
  endfunction

  // P2: first two eligible bits after the last index, and the first of the next group
  logic [31:0] current_request;
  logic [31:0] current_one;
  logic [31:0] current_two;
  logic [31:0] current_first;
  logic [31:0] current_second;
  logic current_found;
  logic current_pair;
  logic current_masked;
  logic current_later_allowed;
  logic [31:0] next_one;
  logic [31:0] next_two;
  logic [31:0] next_first;
  logic [31:0] next_second;
  logic next_found;
  logic next_pair;
  logic next_masked;
  logic next_later_allowed;

  assign current_request = word_current & remaining;
  assign {current_two, current_one} = spread_two(current_request);
  assign {next_two, next_one} = spread_two(word_next);
  assign current_first = current_request & ~(current_one << 1);
  assign current_second = current_request & (current_one << 1) & ~(current_two << 1);
  assign {current_later_allowed, current_pair, current_found, current_masked} = tally(current_request, allow_current);
  assign next_first = word_next & ~(next_one << 1);
  assign next_second = word_next & (next_one << 1) & ~(next_two << 1);
  assign {next_later_allowed, next_pair, next_found, next_masked} = tally(word_next, allow_next);

  // Take the first eligible bit, which the masks may hide
  logic [31:0] natural_first;
  logic [4:0] natural_position;
  logic [INDEX_BITS-1:0] natural_index;
  logic natural_found;
  logic skipped;

  assign natural_found = current_found || next_found;
  assign natural_first = current_found ? current_first : next_first;
  assign natural_index = {current_found ? current_group : next_group, natural_position};
  assign skipped = current_found ? current_masked : next_masked;

  mysid_engine_encoder #(
    .WIDTH(32),
    .BITS(5)
  ) u_natural_position (
    .one_hot(natural_first),
    .binary(natural_position)
  );

  // Take the eligible bit after it, in its own group or else in the next group.
  // A next group that wraps back to the current one holds no later bit unless one lies up to the last index.
  logic wrap_back;
  logic later_found;
  logic later_allowed;
  logic [31:0] later_first;
  logic [31:0] later_after;
  logic [GROUP_BITS-1:0] later_group;
  logic [4:0] later_position;

  assign wrap_back = (next_group == current_group) && !(|(word_next & ~remaining));

  always_comb begin
    if (current_pair) begin
      later_found = 1'b1;
      later_allowed = current_later_allowed;
      later_first = current_second;
      later_after = current_two << 1;
      later_group = current_group;
    end else if (current_found) begin
      later_found = next_found && !wrap_back;
      later_allowed = !next_masked;
      later_first = next_first;
      later_after = next_one << 1;
      later_group = next_group;
    end else begin
      later_found = next_pair;
      later_allowed = next_later_allowed;
      later_first = next_second;
      later_after = next_two << 1;
      later_group = next_group;
    end
  end

  mysid_engine_encoder #(
    .WIDTH(32),
    .BITS(5)
  ) u_later_position (
    .one_hot(later_first),
    .binary(later_position)
  );

  // Pick the starved connection as soon as its bank is open to it
  logic starve_ready;
  logic advance;
  logic take_natural;
  logic pass_over;
  logic take_later;
  logic stop_at_natural;
  logic switch_group;

  assign starve_ready = starve_valid && !command_bar[starve_index[1:0]] && (!write_bank[starve_index[1:0]] || (write_index == starve_index));
  assign advance = pick_allowed && !starve_ready;

  // Pass over at most one masked bit a cycle, and only into an empty register.
  // The later bit may be picked only when the masked one is stored, so no
  // eligible connection is jumped without being remembered.
  assign take_natural = advance && natural_found && !skipped;
  assign pass_over = advance && natural_found && skipped && !starve_valid;
  assign take_later = pass_over && later_found && later_allowed;

  // Decide the group move from reductions of the words alone, so that it
  // settles early enough for P1's late select. P2 that leaves a group without
  // a pick waits in front of the next group's first bit, which passes over
  // nothing that the register does not hold.
  logic lone_masked;
  logic beyond;

  assign lone_masked = |(current_request & ~allow_current);

  always_comb begin
    if (current_found) begin
      switch_group = advance && !current_pair && lone_masked && !starve_valid && next_found && !wrap_back;
    end else begin
      switch_group = advance && next_found;
    end
  end

  assign beyond = switch_group && current_found;
  assign stop_at_natural = take_natural || (pass_over && !beyond);
  assign pick_valid = pick_allowed && (starve_ready || take_natural || take_later);

  always_comb begin
    if (starve_ready) begin
      pick_index = starve_index;
    end else if (skipped) begin
      pick_index = {later_group, later_position};
    end else begin
      pick_index = natural_index;
    end
  end

  // Remember the passed-over connection and bar its bank until it is picked
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      starve_valid <= 1'b0;
    end else if (pick_allowed && starve_ready) begin
      starve_valid <= 1'b0;
    end else if (pass_over) begin
      starve_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_over) begin
      starve_index <= natural_index;
    end
  end

  // Bar the bank in other groups for one more cycle after a starved
  // connection that had to wait behind the write-back of another connection
  // of its bank. Its bank was then written in two adjacent cycles, and a pick
  // of the same bank from another group right after it would keep a sparse
  // set in a loop that loses two slots for every three picks.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      starve_late <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      if (pass_over) begin
        starve_late <= 1'b0;
      end else if (starve_valid && write_bank[starve_index[1:0]] && (write_index != starve_index)) begin
        starve_late <= 1'b1;
      end
      late_valid <= pick_allowed && starve_ready && starve_late;
    end
  end

  always_ff @(posedge clk) begin
    late_index <= starve_index;
  end

  // Move P2 to its pick, onto the bit that it passed over, or in front of a group
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_one_hot <= '0;
      current_above <= '1;
    end else if (switch_group) begin
      current_one_hot <= next_one_hot;
      current_above <= next_above;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_group) begin
      current_group <= next_group;
    end
    if (take_later) begin
      remaining <= later_after;
    end else if (stop_at_natural && current_found) begin
      remaining <= current_one << 1;
    end else if (stop_at_natural) begin
      remaining <= next_one << 1;
    end else if (switch_group) begin
      remaining <= '1;
    end
  end

  // P1: search the groups after the one that P2 holds next cycle
  logic [GROUPS-1:0] stay_first;
  logic [GROUPS-1:0] stay_above;
  logic stay_found;
  logic [GROUPS-1:0] switch_first;
  logic [GROUPS-1:0] switch_above;
  logic switch_found;
  logic [GROUPS-1:0] wrap_first;
  logic [GROUPS-1:0] wrap_above;

  // The search gives an all-zero one-hot when it finds no group
  /* verilator lint_off UNUSEDSIGNAL */
  logic wrap_found;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUP_BITS-1:0] stay_group;
  logic [GROUP_BITS-1:0] switch_group_index;
  logic [GROUP_BITS-1:0] wrap_group;
  logic [GROUPS-1:0] found_one_hot;
  logic [GROUPS-1:0] found_above;
  logic [GROUP_BITS-1:0] found_group;

  mysid_engine_first #(
    .WIDTH(GROUPS)
  ) u_stay_first (
    .request(group_any & current_above),
    .first(stay_first),
    .above(stay_above),
    .found(stay_found)
  );

  mysid_engine_first #(
    .WIDTH(GROUPS)
  ) u_switch_first (
    .request(group_any & next_above),
    .first(switch_first),
    .above(switch_above),
    .found(switch_found)
  );

  mysid_engine_first #(
    .WIDTH(GROUPS)
  ) u_wrap_first (
    .request(group_any),
    .first(wrap_first),
    .above(wrap_above),
    .found(wrap_found)
  );

  mysid_engine_encoder #(
    .WIDTH(GROUPS),
    .BITS(GROUP_BITS)
  ) u_stay_group (
    .one_hot(stay_first),
    .binary(stay_group)
  );

  mysid_engine_encoder #(
    .WIDTH(GROUPS),
    .BITS(GROUP_BITS)
  ) u_switch_group (
    .one_hot(switch_first),
    .binary(switch_group_index)
  );

  mysid_engine_encoder #(
    .WIDTH(GROUPS),
    .BITS(GROUP_BITS)
  ) u_wrap_group (
    .one_hot(wrap_first),
    .binary(wrap_group)
  );

  // Select late, since switch_group settles last
  always_comb begin
    if (switch_group && switch_found) begin
      found_one_hot = switch_first;
      found_above = switch_above;
      found_group = switch_group_index;
    end else if (!switch_group && stay_found) begin
      found_one_hot = stay_first;
      found_above = stay_above;
      found_group = stay_group;
    end else begin
      found_one_hot = wrap_first;
      found_above = wrap_above;
      found_group = wrap_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_one_hot <= '0;
    end else begin
      next_one_hot <= found_one_hot;
    end
  end

  always_ff @(posedge clk) begin
    next_group <= found_group;
    next_above <= found_above;
  end

endmodule
