-- Engine record pipeline, C0 picker

const
  -- Switch a fix off by setting it false
  COMMAND_BANK_RULE: true;
  THIRD_FORWARD: true;
  STARVATION_BAR: true;
  COMMAND_BAR: true;

  -- True passes over at most one connection a cycle, and only into the
  -- empty starvation register, with P1's second group from a registered
  -- search. False runs the first plan of C0, in which the swap alone may
  -- jump a connection and P1 searches from P2's next group.
  FAIR_PASS_OVER: true;

  -- Switch the swap, or one of its conditions, off by setting it false.
  -- The conditions belong to the first plan only.
  SWAP: true;
  SWAP_NEEDS_NOTHING_LEFT: true;
  SWAP_NEEDS_SINGLE: true;
  SWAP_NEEDS_EMPTY_REGISTER: true;

  -- Layouts, in connection order:
  -- 1 puts one connection in each of groups 0 to 3, in banks 1, 2, 3 and 1.
  -- 2 puts three connections in group 0 in banks 0, 1 and 2, two in group 1
  -- in bank 0 and one in group 2 in bank 3.
  -- 3 puts three connections in group 0 in banks 0, 0 and 1 and one in each
  -- of groups 1 to 4 in banks 0, 2, 0 and 3.
  -- 4 puts two connections in group 0 and one in group 1, all in bank 0, and
  -- one in group 2 in bank 2.
  -- 5 puts connections 0, 1, 4 and 8 of group 0 in banks 0, 1, 0 and 0.
  LAYOUT: 1;
  CONNECTIONS: 4;
  GROUPS: 4;

  -- False starts every connection open and sends FEED commands only
  OPEN_AND_CLOSE: true;

  -- True starts every open connection with BYTES_LIMIT bytes left, as if the
  -- top had held its credits back while the commands fed them
  FED_AT_START: false;

  -- True checks that no slot is lost while every connection stays eligible
  -- and P1 hands P2 a second group of its own
  RATE_CHECK: false;

  CREDITS: 4;

  -- True lets the top hold credits back for any number of cycles
  TOP_STALLS: false;
  SEQUENCES: 4;
  BYTES_LIMIT: 3;
  SEGMENT_SIZE: 2;
  GRANT: 3;
  COMMAND_WAIT_LIMIT: 3;
  STARVE_LIMIT: 4;
  PASS_LIMIT: 4;
  IDLE_LIMIT: 3;

type
  connection_t: 0..CONNECTIONS-1;
  group_t: 0..GROUPS-1;
  bank_t: 0..3;
  boundary_t: 0..CONNECTIONS;
  sequence_t: 0..SEQUENCES-1;
  bytes_t: 0..BYTES_LIMIT;
  credit_t: 0..CREDITS;
  distance_t: 0..3;
  wait_t: 0..COMMAND_WAIT_LIMIT+1;
  starve_wait_t: 0..STARVE_LIMIT;
  pass_t: 0..PASS_LIMIT+1;
  idle_t: 0..IDLE_LIMIT+1;

  state_t: enum { CLOSED, OPEN, CLOSING };
  kind_t: enum { PICK, OPEN_COMMAND, FEED_COMMAND, CLOSE_COMMAND };
  command_kind_t: enum { OPEN_REQUEST, FEED_REQUEST, CLOSE_REQUEST };
  descriptor_t: enum { NO_DESCRIPTOR, DATA_ONE, DATA_TWO, FIN };

  record_t: record
    state: state_t;
    sequence: sequence_t;
    bytes_left: bytes_t;
  end;

  -- Distance and data are set in R1, result and descriptor in U
  operation_t: record
    valid: boolean;
    kind: kind_t;
    connection: connection_t;
    distance: distance_t;
    read_issued: boolean;
    data: record_t;
    result: record_t;
    descriptor: descriptor_t;
  end;

  written_t: record
    valid: boolean;
    connection: connection_t;
    value: record_t;
  end;

  command_t: record
    valid: boolean;
    kind: kind_t;
    connection: connection_t;
  end;

  held_index_t: record
    valid: boolean;
    connection: connection_t;
  end;

  held_group_t: record
    valid: boolean;
    group: group_t;
  end;

  checker_t: record
    session: boolean;
    expected: sequence_t;
  end;

var
  bank_memory: array [connection_t] of record_t;
  bitmap: array [connection_t] of boolean;

  r1: operation_t;
  r2: operation_t;
  u: operation_t;
  w: operation_t;
  written: written_t;
  written_earlier: written_t;

  -- P2 searches its group from the boundary on, P1 hands it two groups ahead
  current: held_group_t;
  boundary: boundary_t;
  first_ahead: held_group_t;
  second_ahead: held_group_t;

  starved: held_index_t;
  starve_wait: starve_wait_t;
  command: command_t;
  command_wait: wait_t;

  credits: credit_t;
  outstanding: credit_t;

  reference: array [connection_t] of record_t;
  checker: array [connection_t] of checker_t;
  passed: array [connection_t] of pass_t;
  idle: idle_t;
  bitmap_steady: boolean;

-- Group and bank of a connection
function group_of(c: connection_t): group_t;
begin
  switch LAYOUT
    case 1:
      return c;
    case 2:
      if c < 3 then return 0; end;
      if c < 5 then return 1; end;
      return 2;
    case 3:
      if c < 3 then return 0; end;
      return c - 2;
    case 5:
      return 0;
    else
      if c < 2 then return 0; end;
      return c - 1;
  end;
end;

function bank_of(c: connection_t): bank_t;
begin
  switch LAYOUT
    case 1:
      return c % 3 + 1;
    case 2:
      if c < 3 then return c; end;
      if c < 5 then return 0; end;
      return 3;
    case 4:
      if c < 3 then return 0; end;
      return 2;
    case 5:
      if c = 1 then return 1; end;
      return 0;
    else
      switch c
        case 2:
          return 1;
        case 4:
          return 2;
        case 6:
          return 3;
        else
          return 0;
      end;
  end;
end;

-- Boundary that leaves only the connections after c in its group
function after(c: connection_t): boundary_t;
begin
  if c + 1 < CONNECTIONS then
    if group_of(c + 1) = group_of(c) then
      return c + 1;
    end;
  end;
  return CONNECTIONS;
end;

function group_eligible(g: group_t): boolean;
begin
  return exists c: connection_t do group_of(c) = g & bitmap[c] end;
end;

function eligible(value: record_t): boolean;
begin
  return (value.state = OPEN & value.bytes_left > 0) | value.state = CLOSING;
end;

-- Forwarding covers the operations in R1, R2 and U at P2 time
function in_flight(c: connection_t): boolean;
begin
  return (r1.valid & r1.connection = c) |
         (r2.valid & r2.connection = c) |
         (THIRD_FORWARD & u.valid & u.connection = c);
end;

-- W in the R1 cycle of an operation entering P2 now is the operation in U
function write_conflict(c: connection_t): boolean;
begin
  return u.valid & bank_of(u.connection) = bank_of(c);
end;

function command_may_enter(c: connection_t): boolean;
begin
  return !COMMAND_BANK_RULE | in_flight(c) | !write_conflict(c);
end;

function masked(c: connection_t): boolean;
begin
  return write_conflict(c) & !(THIRD_FORWARD & u.connection = c);
end;

function barred(c: connection_t): boolean;
begin
  if COMMAND_BAR & command.valid then
    if bank_of(command.connection) = bank_of(c) then
      return true;
    end;
  end;
  if STARVATION_BAR & starved.valid then
    if bank_of(starved.connection) = bank_of(c) & starved.connection != c then
      return true;
    end;
  end;
  return false;
end;

function pickable(c: connection_t): boolean;
begin
  return bitmap[c] & !masked(c) & !barred(c);
end;

-- The register holds its connection until the pick, eligible or not
function starve_ready(): boolean;
begin
  if !FAIR_PASS_OVER then
    return pickable(starved.connection);
  end;
  return !masked(starved.connection) & !barred(starved.connection);
end;

function operations_of(c: connection_t): boolean;
begin
  return (r1.valid & r1.connection = c) |
         (r2.valid & r2.connection = c) |
         (u.valid & u.connection = c) |
         (w.valid & w.connection = c);
end;

function command_in_flight(): boolean;
begin
  return command.valid |
         (r1.valid & r1.kind != PICK) |
         (r2.valid & r2.kind != PICK) |
         (u.valid & u.kind != PICK);
end;

function reserved_credits(): credit_t;
var
  count: credit_t;
begin
  count := 0;
  if r1.valid & r1.kind = PICK then count := count + 1; end;
  if r2.valid & r2.kind = PICK then count := count + 1; end;
  if u.valid & u.kind = PICK then count := count + 1; end;
  if w.valid & w.descriptor != NO_DESCRIPTOR then count := count + 1; end;
  return count;
end;

procedure clear_operation(var operation: operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure clear_written(var entry: written_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_group(var entry: held_group_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure hold_group(var entry: held_group_t; g: group_t);
begin
  entry.valid := true;
  entry.group := g;
end;

-- Find the first group after a held group, or from group 0 when none is
-- held. A search that finds nothing gives group 0, as the encoder does.
procedure find_after(base: held_group_t; var found: held_group_t);
var
  step_group: group_t;
begin
  found.valid := false;
  found.group := 0;
  for step: 1..GROUPS do
    if base.valid then
      step_group := (base.group + step) % GROUPS;
    else
      step_group := step - 1;
    end;
    if !found.valid & group_eligible(step_group) then
      hold_group(found, step_group);
    end;
  end;
end;

-- One clock cycle
procedure cycle(arrives: boolean; request: command_kind_t; target: connection_t; give_back: boolean);
var
  next_r1: operation_t;
  next_r2: operation_t;
  next_w: operation_t;
  selected: record_t;
  length: 0..2;
  entered: boolean;
  allowed: boolean;
  held: boolean;
  picked: boolean;
  pick: connection_t;
  hidden: connection_t;
  hidden_found: boolean;
  hidden_in_current: boolean;
  current_pick: connection_t;
  current_found: boolean;
  first_hidden: connection_t;
  first_count: 0..2;
  first_pick: connection_t;
  first_found: boolean;
  second_pick: connection_t;
  second_found: boolean;
  swap: boolean;
  lost_to_empty: boolean;
  passed_over: boolean;
  step_group: group_t;
  current_count: 0..2;
  current_second: connection_t;
  current_hidden: boolean;
  first_second: connection_t;
  first_hidden_any: boolean;
  first_before: boolean;
  second_any: boolean;
  second_known: boolean;
  wrap_back: boolean;
  natural_found: boolean;
  natural: connection_t;
  later_found: boolean;
  later: connection_t;
  take_natural: boolean;
  take_later: boolean;
  switch_group: boolean;
  stop_at_natural: boolean;
  after_current: held_group_t;
  after_first: held_group_t;
  after_second: held_group_t;
  returned: 0..2;
  c: connection_t;
  before: sequence_t;
begin
  -- Note whether P2 holds a second group ahead that is not a repeat of the
  -- first. After reset or a switch, the registered search repeats the first
  -- group until P2 stays in its group for a cycle, and the slot may be lost.
  second_known := !FAIR_PASS_OVER |
                  (first_ahead.valid & second_ahead.valid & second_ahead.group != first_ahead.group);

  returned := 0;
  if give_back then
    outstanding := outstanding - 1;
    returned := returned + 1;
  end;

  -- Compare and read in R1
  clear_operation(next_r2);
  if r1.valid then
    next_r2 := r1;
    c := r1.connection;
    if r2.valid & r2.connection = c then
      next_r2.distance := 1;
    elsif u.valid & u.connection = c then
      next_r2.distance := 2;
    elsif THIRD_FORWARD & w.valid & w.connection = c then
      next_r2.distance := 3;
    else
      next_r2.distance := 0;
    end;
    next_r2.read_issued := !(w.valid & bank_of(w.connection) = bank_of(c));
    if next_r2.distance = 0 & next_r2.read_issued then
      next_r2.data := bank_memory[c];
    end;
  end;

  -- Enter P2, a waiting command first
  clear_operation(next_r1);
  entered := false;
  picked := false;
  swap := false;
  lost_to_empty := false;
  passed_over := false;
  if command.valid then
    if command_may_enter(command.connection) then
      next_r1.valid := true;
      next_r1.kind := command.kind;
      next_r1.connection := command.connection;
      entered := true;
      undefine command;
      command.valid := false;
      command_wait := 0;
    else
      if command_wait <= COMMAND_WAIT_LIMIT then
        command_wait := command_wait + 1;
      end;
    end;
  end;

  -- Release the starvation bar once its connection is no longer eligible
  if !FAIR_PASS_OVER & starved.valid then
    if !bitmap[starved.connection] then
      undefine starved;
      starved.valid := false;
    end;
  end;

  -- Pick the starved connection first, while its bank is open to it
  allowed := !entered & credits > 0;
  held := starved.valid;
  if allowed & starved.valid then
    if starve_ready() then
      picked := true;
      pick := starved.connection;
      undefine starved;
      starved.valid := false;
    end;
  end;

  -- Search after each group that P2 and P1 hold, on this cycle's bitmap
  switch_group := false;
  if FAIR_PASS_OVER then
    find_after(current, after_current);
    find_after(first_ahead, after_first);
    find_after(second_ahead, after_second);
  end;

  if FAIR_PASS_OVER & allowed & !picked then
    -- Take the first two eligible bits of the current group after the
    -- boundary and of the first group ahead, and the first of the second
    current_count := 0;
    current_hidden := false;
    first_count := 0;
    first_hidden_any := false;
    first_before := false;
    second_any := false;
    for d: connection_t do
      if current.valid & group_of(d) = current.group & d >= boundary & bitmap[d] then
        if current_count = 0 then
          current_pick := d;
        elsif current_count = 1 then
          current_second := d;
        end;
        if current_count < 2 then
          current_count := current_count + 1;
        end;
        if !pickable(d) then
          current_hidden := true;
        end;
      end;
      if first_ahead.valid & group_of(d) = first_ahead.group & bitmap[d] then
        if first_count = 0 then
          first_hidden := d;
        elsif first_count = 1 then
          first_second := d;
        end;
        if first_count < 2 then
          first_count := first_count + 1;
        end;
        if !pickable(d) then
          first_hidden_any := true;
        end;
        if d < boundary then
          first_before := true;
        end;
      end;
      if second_ahead.valid & group_of(d) = second_ahead.group & bitmap[d] & !second_any then
        second_any := true;
        second_pick := d;
      end;
    end;

    -- Ignore a second group that repeats the current or the first group ahead
    second_found := SWAP & second_any & second_ahead.group != first_ahead.group &
                    !(current.valid & second_ahead.group = current.group);

    -- Take the natural bit, masked or not
    natural_found := current_count > 0 | first_count > 0;
    if current_count > 0 then
      natural := current_pick;
    elsif first_count > 0 then
      natural := first_hidden;
    end;

    -- Take the later bit. A first group ahead that wraps back to the
    -- current group holds none unless a bit lies before the boundary.
    wrap_back := current.valid & first_ahead.valid & first_ahead.group = current.group & !first_before;
    later_found := false;
    if current_count = 2 then
      later_found := true;
      later := current_second;
    elsif current_count = 1 then
      later_found := first_count > 0 & !wrap_back;
      if later_found then
        later := first_hidden;
      end;
    elsif first_count = 2 then
      later_found := true;
      later := first_second;
    elsif second_found then
      later_found := true;
      later := second_pick;
    end;

    -- Pass over at most one masked bit, and only into the empty register
    take_natural := false;
    if natural_found then
      take_natural := pickable(natural);
      passed_over := !take_natural & !starved.valid;
    end;
    take_later := passed_over & later_found;
    if take_later then
      take_later := pickable(later);
    end;

    -- Move P2 from the reductions, as the picker does
    swap := current_count = 0 & first_count = 1 & first_hidden_any & !starved.valid & second_found;
    if current_count > 0 then
      switch_group := current_count = 1 & current_hidden & !starved.valid & first_count > 0 & !wrap_back;
    else
      switch_group := first_count > 0 & !swap;
    end;
    stop_at_natural := take_natural | (passed_over & !swap & !(switch_group & current_count > 0));

    if take_natural then
      picked := true;
      pick := natural;
    elsif take_later then
      picked := true;
      pick := later;
    end;
    if passed_over then
      cover "passed over without a pick" !take_later;
      starved.valid := true;
      starved.connection := natural;
    end;
    cover "register full stops P2 at a masked bit" natural_found & !take_natural & !passed_over;

    if swap then
      current := second_ahead;
    elsif switch_group then
      current := first_ahead;
    end;
    if take_later then
      boundary := after(later);
    elsif stop_at_natural then
      boundary := after(natural);
    elsif swap | switch_group then
      boundary := 0;
    end;
  end;

  if !FAIR_PASS_OVER & allowed & !picked then
    -- Search the current group from the boundary on
    hidden_found := false;
    current_found := false;
    for d: connection_t do
      if current.valid & group_of(d) = current.group & d >= boundary & bitmap[d] then
        if !hidden_found then
          hidden_found := true;
          hidden := d;
        end;
        if !current_found & pickable(d) then
          current_found := true;
          current_pick := d;
        end;
      end;
    end;
    hidden_in_current := hidden_found;

    -- Judge both groups ahead on the live bitmap
    first_count := 0;
    first_found := false;
    second_found := false;
    for d: connection_t do
      if first_ahead.valid & group_of(d) = first_ahead.group & bitmap[d] then
        if first_count = 0 then
          first_hidden := d;
        end;
        if first_count < 2 then
          first_count := first_count + 1;
        end;
        if !first_found & pickable(d) then
          first_found := true;
          first_pick := d;
        end;
      end;
      if second_ahead.valid & group_of(d) = second_ahead.group & !second_found & pickable(d) then
        second_found := true;
        second_pick := d;
      end;
    end;
    if !hidden_found & first_count > 0 then
      hidden_found := true;
      hidden := first_hidden;
    end;

    -- Swap when the first group ahead holds a single masked connection
    swap := SWAP & !current_found & !first_found & second_found & first_count > 0 &
            (!SWAP_NEEDS_NOTHING_LEFT | !hidden_in_current) &
            (!SWAP_NEEDS_SINGLE | first_count = 1) &
            (!SWAP_NEEDS_EMPTY_REGISTER | !starved.valid);

    if current_found then
      picked := true;
      pick := current_pick;
      boundary := after(pick);
    elsif first_found then
      picked := true;
      pick := first_pick;
      current := first_ahead;
      boundary := after(pick);
    elsif swap then
      picked := true;
      pick := second_pick;
      current := second_ahead;
      boundary := after(pick);
      hidden := first_hidden;
    elsif first_ahead.valid then
      -- Lose the slot and move into the first group ahead, past the
      -- connection that the starvation register takes. A group that has
      -- emptied since P1 found it leaves nothing to search.
      lost_to_empty := first_count = 0;
      current := first_ahead;
      if hidden_in_current | starved.valid then
        boundary := 0;
      elsif first_count > 0 then
        boundary := after(first_hidden);
      else
        boundary := CONNECTIONS;
      end;
    end;

    -- Remember the first connection that the masks hid
    if STARVATION_BAR & hidden_found & !starved.valid then
      if !pickable(hidden) then
        starved.valid := true;
        starved.connection := hidden;
        passed_over := true;
      end;
    end;
  end;

  -- Skip the swap cover where no group lies two ahead
  cover "swap taken" swap | GROUPS < 3;
  cover "slot lost to a first group ahead that has emptied" lost_to_empty | FAIR_PASS_OVER;

  if picked then
    next_r1.valid := true;
    next_r1.kind := PICK;
    next_r1.connection := pick;
    credits := credits - 1;

    for d: connection_t do
      if d = pick | !bitmap[d] then
        passed[d] := 0;
      elsif passed[d] <= PASS_LIMIT then
        passed[d] := passed[d] + 1;
      end;
    end;
  end;

  -- Count the cycles in which the starved connection could have been picked
  if !starved.valid | passed_over then
    starve_wait := 0;
  elsif allowed &
        !(command.valid & bank_of(command.connection) = bank_of(starved.connection)) &
        !(u.valid & u.kind != PICK & bank_of(u.connection) = bank_of(starved.connection)) then
    if starve_wait < STARVE_LIMIT then
      starve_wait := starve_wait + 1;
    end;
  end;

  -- Hand P2 the groups after the one it holds next. After a switch the
  -- second group follows the old second group, and where the searches one
  -- cycle old do not follow on, P1 repeats the first group, which P2 ignores.
  if FAIR_PASS_OVER then
    if swap then
      first_ahead := after_second;
      second_ahead := after_second;
    elsif switch_group then
      first_ahead := after_first;
      if after_first.group = second_ahead.group then
        second_ahead := after_second;
      else
        second_ahead := after_first;
      end;
    else
      if after_current.group = first_ahead.group then
        second_ahead := after_first;
      else
        second_ahead := after_current;
      end;
      first_ahead := after_current;
    end;
  else
    -- Search two groups ahead of P2's next group, on this cycle's bitmap
    clear_group(first_ahead);
    clear_group(second_ahead);
    for step: 1..GROUPS do
      if current.valid then
        step_group := (current.group + step) % GROUPS;
      else
        step_group := step - 1;
      end;
      if group_eligible(step_group) then
        if !first_ahead.valid then
          hold_group(first_ahead, step_group);
        elsif !second_ahead.valid & !(current.valid & step_group = current.group) then
          hold_group(second_ahead, step_group);
        end;
      end;
    end;
  end;

  -- Check that the slot is used while every connection stays eligible
  if RATE_CHECK & allowed & !picked & !held & !command.valid & bitmap_steady & second_known &
     forall d: connection_t do bitmap[d] end then
    error "P2 slot lost although every connection stays eligible";
  end;

  -- Count cycles without a new operation while a connection is eligible
  if entered | picked | !exists c: connection_t do bitmap[c] end then
    idle := 0;
  elsif idle <= IDLE_LIMIT then
    idle := idle + 1;
  end;

  -- Select the record in U and advance it
  clear_operation(next_w);
  if u.valid then
    next_w := u;
    c := u.connection;
    switch u.distance
      case 1:
        if !(w.valid & w.connection = c) then
          error "forward source at distance one is another connection";
        end;
        selected := w.result;
      case 2:
        if !(written.valid & written.connection = c) then
          error "forward source at distance two is another connection";
        end;
        selected := written.value;
      case 3:
        if !(written_earlier.valid & written_earlier.connection = c) then
          error "forward source at distance three is another connection";
        end;
        selected := written_earlier.value;
      else
        if !u.read_issued then
          error "read lost to the write-back, U uses undefined bank data";
        end;
        selected := u.data;
    end;
    if selected != reference[c] then
      error "U advances a stale record";
    end;

    next_w.result := selected;
    next_w.descriptor := NO_DESCRIPTOR;
    switch u.kind
      case PICK:
        if selected.bytes_left > 0 then
          if selected.bytes_left < SEGMENT_SIZE then
            length := selected.bytes_left;
          else
            length := SEGMENT_SIZE;
          end;
          if length = 1 then
            next_w.descriptor := DATA_ONE;
          else
            next_w.descriptor := DATA_TWO;
          end;
          next_w.result.sequence := (selected.sequence + length) % SEQUENCES;
          next_w.result.bytes_left := selected.bytes_left - length;
        elsif selected.state = CLOSING then
          next_w.descriptor := FIN;
          next_w.result.sequence := (selected.sequence + 1) % SEQUENCES;
          next_w.result.state := CLOSED;
        else
          returned := returned + 1;
        end;
      case OPEN_COMMAND:
        next_w.result.state := OPEN;
        next_w.result.sequence := 0;
        next_w.result.bytes_left := 0;
      case FEED_COMMAND:
        if selected.state = OPEN then
          if selected.bytes_left + GRANT > BYTES_LIMIT then
            next_w.result.bytes_left := BYTES_LIMIT;
          else
            next_w.result.bytes_left := selected.bytes_left + GRANT;
          end;
        end;
      case CLOSE_COMMAND:
        if selected.state = OPEN then
          next_w.result.state := CLOSING;
        end;
    end;
    reference[c] := next_w.result;
    undefine next_w.data;
    undefine next_w.distance;
    undefine next_w.read_issued;
  end;

  -- Write back in W and check the descriptor stream
  written_earlier := written;
  clear_written(written);
  bitmap_steady := true;
  if w.valid then
    c := w.connection;
    bank_memory[c] := w.result;
    if bitmap[c] != eligible(w.result) then
      bitmap_steady := false;
    end;
    bitmap[c] := eligible(w.result);
    written.valid := true;
    written.connection := c;
    written.value := w.result;

    if w.kind = OPEN_COMMAND then
      checker[c].session := true;
      checker[c].expected := 0;
    end;
    if w.descriptor != NO_DESCRIPTOR then
      if outstanding = CREDITS then
        error "top FIFO overflow";
      end;
      outstanding := outstanding + 1;
      if !checker[c].session then
        error "descriptor outside an open session";
      end;
      switch w.descriptor
        case DATA_ONE:
          before := (w.result.sequence + SEQUENCES - 1) % SEQUENCES;
        case DATA_TWO:
          before := (w.result.sequence + SEQUENCES - 2) % SEQUENCES;
        case FIN:
          before := (w.result.sequence + SEQUENCES - 1) % SEQUENCES;
      end;
      if before != checker[c].expected then
        error "descriptor sequence not contiguous";
      end;
      checker[c].expected := w.result.sequence;
      if w.descriptor = FIN then
        checker[c].session := false;
        undefine checker[c].expected;
      end;
    end;
  end;

  -- Take back the credits of this cycle
  if credits + returned > CREDITS then
    error "engine gets a credit it does not hold";
  end;
  credits := credits + returned;

  -- Drop the held records that no operation will forward
  if !(r2.valid & r2.distance = 3) then
    clear_written(written_earlier);
  end;
  if !((r2.valid & r2.distance = 2) | (next_r2.valid & next_r2.distance = 3)) then
    clear_written(written);
  end;

  -- Advance the stages
  w := next_w;
  u := r2;
  r2 := next_r2;
  r1 := next_r1;

  -- Take the next command from the command FIFO
  if arrives & !command.valid then
    command.valid := true;
    command.connection := target;
    switch request
      case OPEN_REQUEST:
        command.kind := OPEN_COMMAND;
      case FEED_REQUEST:
        command.kind := FEED_COMMAND;
      case CLOSE_REQUEST:
        command.kind := CLOSE_COMMAND;
    end;
    command_wait := 0;
  end;
end;

ruleset give_back: boolean do
  rule "cycle without a command"
    (TOP_STALLS & (!give_back | outstanding > 0)) |
    (!TOP_STALLS & give_back = (outstanding > 0))
  ==>
  begin
    cycle(false, OPEN_REQUEST, 0, give_back);
  end;

  ruleset request: command_kind_t; target: connection_t do
    rule "cycle with a command"
      ((TOP_STALLS & (!give_back | outstanding > 0)) |
       (!TOP_STALLS & give_back = (outstanding > 0))) &
      !command_in_flight() &
      (OPEN_AND_CLOSE | request = FEED_REQUEST)
    ==>
    begin
      cycle(true, request, target, give_back);
    end;
  end;
end;

startstate "after the reset sweep"
begin
  for c: connection_t do
    bank_memory[c].sequence := 0;
    bank_memory[c].bytes_left := 0;
    bitmap[c] := false;
    if OPEN_AND_CLOSE then
      bank_memory[c].state := CLOSED;
      checker[c].session := false;
      undefine checker[c].expected;
    else
      bank_memory[c].state := OPEN;
      checker[c].session := true;
      checker[c].expected := 0;
      if FED_AT_START then
        bank_memory[c].bytes_left := BYTES_LIMIT;
        bitmap[c] := true;
      end;
    end;
    reference[c] := bank_memory[c];
    passed[c] := 0;
  end;
  idle := 0;
  bitmap_steady := false;
  clear_operation(r1);
  clear_operation(r2);
  clear_operation(u);
  clear_operation(w);
  clear_written(written);
  clear_written(written_earlier);
  clear_group(current);
  boundary := 0;
  first_ahead.valid := false;
  first_ahead.group := 0;
  second_ahead := first_ahead;
  undefine starved;
  starved.valid := false;
  starve_wait := 0;
  undefine command;
  command.valid := false;
  command_wait := 0;
  credits := CREDITS;
  outstanding := 0;
end;

invariant "descriptor credits owned exactly once"
  credits + reserved_credits() + outstanding = CREDITS;

invariant "a command waits at most three cycles"
  command_wait <= COMMAND_WAIT_LIMIT;

invariant "a passed-over connection is picked within four cycles"
  starve_wait < STARVE_LIMIT;

invariant "an eligible connection is passed over a bounded number of picks"
  forall c: connection_t do
    passed[c] <= PASS_LIMIT
  end;

invariant "bank and bitmap agree with the reference when nothing is in flight"
  forall c: connection_t do
    !operations_of(c) ->
      (bank_memory[c] = reference[c] & bitmap[c] = eligible(reference[c]))
  end;

invariant "an eligible connection waits a bounded number of cycles for P2"
  idle <= IDLE_LIMIT;

-- Reach every hazard the checks are meant to see
cover "pick forwarded at distance one"
  u.valid & u.kind = PICK & u.distance = 1;
cover "pick forwarded at distance two"
  u.valid & u.kind = PICK & u.distance = 2;
cover "pick forwarded at distance three"
  u.valid & u.kind = PICK & u.distance = 3;
cover "command forwarded at distance one"
  u.valid & u.kind != PICK & u.distance = 1;
cover "command forwarded at distance three"
  u.valid & u.kind != PICK & u.distance = 3;
cover "read lost but record forwarded"
  u.valid & !u.read_issued & u.distance != 0;
cover "empty pick"
  w.valid & w.kind = PICK & w.descriptor = NO_DESCRIPTOR;
cover "command waits three cycles"
  command_wait = COMMAND_WAIT_LIMIT;
cover "starvation bar held"
  starved.valid;
cover "all credits reserved or out"
  credits = 0;
