-- SIZES

const
  PORTS: 2;
  HANDLES: 2;
  BANKS: 2;
  ROWS: 2;                      -- rows per bank, BANKS * ROWS = 2 * HANDLES
  MAX_FANOUT: 2;
  QUARANTINE: 7;                -- cycles from the count update to the free maps
  REPLAY_DEPTH: 4;
  REPLAY_WINDOW: 4;             -- cycles a matched request is kept
  SETS: 4;                      -- subsets of the ports, 2 ** PORTS
  OUTSTANDING: 2;               -- reads in flight on both ports together
  SEQ_MAX: OUTSTANDING;
  LOSS_LIMIT: 2;                -- matches a request may lose in a row

type
  port_t: 0..PORTS-1;
  handle_t: 0..HANDLES-1;
  handle_choice_t: 0..HANDLES;  -- HANDLES is none
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  row_choice_t: 0..ROWS;        -- ROWS is none
  copy_t: 0..1;
  count_t: 0..MAX_FANOUT;
  fanout_t: 1..MAX_FANOUT;
  inject_t: 0..2;               -- 1 corrupts copy A, 2 both copies
  seq_t: 0..SEQ_MAX;
  timer_t: 0..QUARANTINE;
  losses_t: 0..LOSS_LIMIT;
  replay_index_t: 0..REPLAY_DEPTH-1;
  replay_fill_t: 0..REPLAY_DEPTH;
  age_t: 0..REPLAY_WINDOW-1;    -- 0 waits to be replayed, else cycles since it was sent
  write_choice_t: 0..MAX_FANOUT + 2;   -- none, fanouts, then copy A or both corrupted
  read_choice_t: 0..HANDLES;
  set_t: 0..SETS-1;

  cell_state_t: enum {CELL_FREE, CELL_QUARANTINE, CELL_ALLOCATED};
  row_state_t: enum {ROW_FREE, ROW_QUARANTINE, ROW_ALLOCATED, ROW_LIVE};
  kind_t: enum {KIND_NORMAL, KIND_RESERVED, KIND_RETRY, KIND_DEAD};

  location_t: record
    bank: bank_t;
    row: row_t;
  end;

  cell_t: record
    state: cell_state_t;
    reserve: count_t;           -- the count array, a cycle behind the match
    complete: count_t;
    location: array[copy_t] of location_t;
    timer: timer_t;
  end;

  row_entry_t: record
    state: row_state_t;
    owner: handle_t;
    bad: boolean;
  end;

  -- input buffer, locate, waiting and match registers
  request_t: record
    valid: boolean;
    handle: handle_t;
    seq: seq_t;
    stale: boolean;             -- before the match: its handle was reallocated
    dead: boolean;              -- match: refused whatever the count
    count: count_t;             -- before the updates registered by the last match
    location: array[copy_t] of location_t;
  end;

  -- bank, select and check stages
  operation_t: record
    valid: boolean;
    data: boolean;              -- the port takes a cell
    reader: boolean;            -- the port whose bank read serves its group
    retry: boolean;
    handle: handle_t;
    seq: seq_t;
    location: array[copy_t] of location_t;
    copy: copy_t;
    group: array[port_t] of boolean;
    bad: boolean;
    replayed: boolean;          -- also waits in the replay queue, so the check drops it
  end;

  -- parity failure on its way west, and the retry register
  retry_t: record
    valid: boolean;
    handle: handle_t;
    seq: seq_t;
    location: array[copy_t] of location_t;
    copy: copy_t;
    group: array[port_t] of boolean;
  end;

  replay_entry_t: record
    refused: boolean;
    handle: handle_t;
    seq: seq_t;
    location: array[copy_t] of location_t;
    age: age_t;
  end;

  count_update_t: record
    valid: boolean;
    handle: handle_t;
    count: count_t;
  end;

  write_entry_t: record
    valid: boolean;
    fanout: fanout_t;
    inject: inject_t;
  end;

  stored_write_t: record
    valid: boolean;
    handle: handle_t;
    fanout: fanout_t;
    inject: inject_t;
    location: array[copy_t] of location_t;
  end;

  port_state_t: record
    skid: array[0..1] of request_t;
    locate: request_t;
    waiting: request_t;         -- behind a held match register, always late
    match: request_t;
    losses: losses_t;           -- matches lost in a row
    replay: array[replay_index_t] of replay_entry_t;
    replay_fill: replay_fill_t;
    transport: retry_t;
    retry: retry_t;
    bank: operation_t;
    select: operation_t;
    check: operation_t;
    squash: boolean;
    reads: 0..OUTSTANDING;      -- accepted and not yet answered
  end;

  state_t: record
    cell: array[handle_t] of cell_t;
    row: array[bank_t] of array[row_t] of row_entry_t;
    handle_candidate: array[0..1] of handle_choice_t;
    row_candidate: array[bank_t] of array[0..1] of row_choice_t;
    previous_handle: handle_choice_t;
    previous_row: array[bank_t] of row_choice_t;
    pair: array[bank_t] of boolean;
    pair_valid: boolean;
    bank_pointer: bank_t;
    write_skid: array[0..1] of write_entry_t;
    stored: stored_write_t;
    taken: array[port_t] of count_update_t;
    port: array[port_t] of port_state_t;
    match_pointer: port_t;
    completion_transport: array[handle_t] of count_t;
    completion_apply: array[handle_t] of count_t;
    owed: array[handle_t] of count_t;
    over_read_left: boolean;
    inject_left: boolean;
  end;

var
  st: state_t;

-- FUNCTIONS

function free_handles(var s: state_t): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if s.cell[h].state = CELL_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_rows(var s: state_t; b: bank_t): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: row_t do
    if s.row[b][r].state = ROW_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Handles and rows that rejoin the maps at the end of this cycle
function handles_back(var s: state_t): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if s.cell[h].state = CELL_QUARANTINE & s.cell[h].timer <= 1 then
      n := n + 1;
    end;
  end;
  return n;
end;

function rows_back(var s: state_t; b: bank_t): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for h: handle_t do
    if s.cell[h].state = CELL_QUARANTINE & s.cell[h].timer <= 1 then
      for c: copy_t do
        if s.cell[h].location[c].bank = b then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function empty_request(): request_t;
var r: request_t;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function empty_operation(): operation_t;
var o: operation_t;
begin
  undefine o;
  o.valid := false;
  return o;
end;

function empty_retry(): retry_t;
var r: retry_t;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function empty_update(): count_update_t;
var u: count_update_t;
begin
  undefine u;
  u.valid := false;
  return u;
end;

-- Reservation count one cycle on, from a value read a cycle earlier and the
-- counts registered in between
function corrected(var s: state_t; h: handle_t; count: count_t): count_t;
var result: count_t;
begin
  result := count;
  for p: port_t do
    if s.taken[p].valid then
      if s.taken[p].handle = h then
        result := s.taken[p].count;
      end;
    end;
  end;
  if s.stored.valid then
    if s.stored.handle = h then
      result := s.stored.fanout;
    end;
  end;
  return result;
end;

-- Counts as every match so far has left them
function reserve_now(var s: state_t; h: handle_t): count_t;
begin
  return corrected(s, h, s.cell[h].reserve);
end;

function complete_now(var s: state_t; h: handle_t): count_t;
begin
  if s.stored.valid then
    if s.stored.handle = h then
      return s.stored.fanout;
    end;
  end;
  return s.cell[h].complete;
end;

-- Write handle from the registered candidates
function choose_handle(var s: state_t): handle_choice_t;
begin
  if s.handle_candidate[0] != HANDLES & s.handle_candidate[0] = s.previous_handle then
    return s.handle_candidate[1];
  end;
  return s.handle_candidate[0];
end;

function choose_row(var s: state_t; b: bank_t): row_choice_t;
begin
  if s.row_candidate[b][0] != ROWS & s.row_candidate[b][0] = s.previous_row[b] then
    return s.row_candidate[b][1];
  end;
  return s.row_candidate[b][0];
end;

function waiting_replays(var s: state_t; p: port_t): replay_fill_t;
var n: replay_fill_t;
begin
  n := 0;
  for i: replay_index_t do
    if i < s.port[p].replay_fill then
      if s.port[p].replay[i].age = 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function first_waiting(var s: state_t; p: port_t): replay_fill_t;
begin
  for i: replay_index_t do
    if i < s.port[p].replay_fill then
      if s.port[p].replay[i].age = 0 then
        return i;
      end;
    end;
  end;
  return REPLAY_DEPTH;
end;

function queued(var s: state_t; p: port_t; seq: seq_t): boolean;
begin
  for i: replay_index_t do
    if i < s.port[p].replay_fill then
      if s.port[p].replay[i].seq = seq then
        return true;
      end;
    end;
  end;
  return false;
end;

function live_operation(var o: operation_t): boolean;
begin
  return o.valid & !o.replayed;
end;

function outstanding(var s: state_t; p: port_t): 0..SEQ_MAX + 1;
var n: 0..SEQ_MAX + 1;
begin
  n := waiting_replays(s, p);
  if s.port[p].skid[0].valid then n := n + 1; end;
  if s.port[p].skid[1].valid then n := n + 1; end;
  if s.port[p].locate.valid then n := n + 1; end;
  if s.port[p].waiting.valid then n := n + 1; end;
  if s.port[p].match.valid then n := n + 1; end;
  if s.port[p].retry.valid then n := n + 1; end;
  if s.port[p].transport.valid then n := n + 1; end;
  if live_operation(s.port[p].bank) then n := n + 1; end;
  if live_operation(s.port[p].select) then n := n + 1; end;
  if live_operation(s.port[p].check) then n := n + 1; end;
  return n;
end;

-- Operations that will still complete, dropped ones excluded
function counted_operation(var o: operation_t; h: handle_t): boolean;
begin
  if !live_operation(o) then return false; end;
  if !o.data then return false; end;
  return o.handle = h;
end;

-- Reserved reads not yet completed
function counted_reads(var s: state_t; h: handle_t): 0..PORTS * (REPLAY_DEPTH + 5) + 2 * MAX_FANOUT;
var n: 0..PORTS * (REPLAY_DEPTH + 5) + 2 * MAX_FANOUT;
begin
  n := s.completion_transport[h] + s.completion_apply[h];
  for p: port_t do
    for i: replay_index_t do
      if i < s.port[p].replay_fill then
        if s.port[p].replay[i].age = 0 & !s.port[p].replay[i].refused then
          if s.port[p].replay[i].handle = h then
            n := n + 1;
          end;
        end;
      end;
    end;
    if s.port[p].retry.valid then
      if s.port[p].retry.handle = h then n := n + 1; end;
    end;
    if s.port[p].transport.valid then
      if s.port[p].transport.handle = h then n := n + 1; end;
    end;
    if counted_operation(s.port[p].bank, h) then n := n + 1; end;
    if counted_operation(s.port[p].select, h) then n := n + 1; end;
    if counted_operation(s.port[p].check, h) then n := n + 1; end;
  end;
  return n;
end;

function holds_row(var l: array[copy_t] of location_t; b: bank_t; r: row_t): boolean;
begin
  return (l[0].bank = b & l[0].row = r) | (l[1].bank = b & l[1].row = r);
end;

-- Reserved read that may still read the row
function reserved_read_of(var s: state_t; b: bank_t; r: row_t): boolean;
var o: operation_t;
begin
  for p: port_t do
    for i: replay_index_t do
      if i < s.port[p].replay_fill then
        if !s.port[p].replay[i].refused then
          if holds_row(s.port[p].replay[i].location, b, r) then
            return true;
          end;
        end;
      end;
    end;
    if s.port[p].retry.valid then
      if holds_row(s.port[p].retry.location, b, r) then return true; end;
    end;
    if s.port[p].transport.valid then
      if holds_row(s.port[p].transport.location, b, r) then return true; end;
    end;
    for k: 0..2 do
      switch k
      case 0: o := s.port[p].bank;
      case 1: o := s.port[p].select;
      else o := s.port[p].check;
      end;
      if o.valid & o.data then
        if holds_row(o.location, b, r) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function over_reads_needed(var s: state_t; a0: read_choice_t; a1: read_choice_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if a0 < HANDLES then
    if s.owed[a0] = 0 then n := n + 1; end;
  end;
  if a1 < HANDLES then
    if a0 = a1 then
      if s.owed[a1] < 2 then n := n + 1; end;
    elsif s.owed[a1] = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function host_allows(var s: state_t; w: write_choice_t; a0: read_choice_t; a1: read_choice_t): boolean;
begin
  if w > 0 & s.write_skid[1].valid then return false; end;
  if w > MAX_FANOUT & !s.inject_left then return false; end;
  if a0 < HANDLES & s.port[0].skid[1].valid then return false; end;
  if a1 < HANDLES & s.port[1].skid[1].valid then return false; end;
  if s.port[0].reads + s.port[1].reads
     + (a0 < HANDLES ? 1 : 0) + (a1 < HANDLES ? 1 : 0) > OUTSTANDING then
    return false;
  end;
  if s.over_read_left then
    return over_reads_needed(s, a0, a1) <= 1;
  end;
  return over_reads_needed(s, a0, a1) = 0;
end;

-- Sets of ports as numbers, bit p for port p, up to four ports
function power(p: port_t): 1..SETS;
begin
  return p = 0 ? 1 : (p = 1 ? 2 : (p = 2 ? 4 : 8));
end;

function in_set(set: set_t; p: port_t): boolean;
begin
  return (set / power(p)) % 2 = 1;
end;

function subset(inner: set_t; outer: set_t): boolean;
begin
  for p: port_t do
    if in_set(inner, p) & !in_set(outer, p) then
      return false;
    end;
  end;
  return true;
end;


-- THE CLOCK

procedure clock(w: write_choice_t; a0: read_choice_t; a1: read_choice_t);
var cur: state_t;
    responded: array[port_t] of boolean;
    completed: array[handle_t] of count_t;
    failed: array[port_t] of boolean;
    operation: operation_t;
    live: boolean;
    b: bank_t;
    r: row_choice_t;
    h: handle_t;

    -- write
    write_handle: handle_choice_t;
    write_pending: boolean;
    retry_blocked: boolean;
    advance: boolean;
    bank_open: array[bank_t] of boolean;
    taking: array[bank_t] of boolean;
    ready_handles: 0..HANDLES;
    ready_rows: array[bank_t] of 0..ROWS;
    rows_after: array[bank_t] of 0..ROWS;
    forced_next: array[bank_t] of boolean;
    usable_next: array[bank_t] of boolean;
    usable_count: 0..BANKS;
    avoid: array[bank_t] of boolean;
    precedes: boolean;
    bank_pointer_next: bank_t;
    ahead: 0..BANKS;
    copy_index: copy_t;

    -- match candidates
    present: array[port_t] of boolean;
    kind: array[port_t] of kind_t;
    from_retry: array[port_t] of boolean;
    from_replay: array[port_t] of boolean;
    from_match: array[port_t] of boolean;
    candidate_handle: array[port_t] of handle_t;
    candidate_seq: array[port_t] of seq_t;
    candidate_location: array[port_t] of array[copy_t] of location_t;
    candidate_count: array[port_t] of count_t;
    candidate_bank: array[port_t] of array[copy_t] of bank_t;

    -- matcher
    same: array[port_t] of array[port_t] of boolean;
    leader: array[port_t] of boolean;
    needs_bank: array[port_t] of boolean;
    wants_data: array[port_t] of boolean;
    ok: array[port_t] of array[copy_t] of boolean;
    feasible: array[set_t] of boolean;
    choice: array[set_t] of set_t;
    fits: boolean;
    found: boolean;
    level: array[port_t] of 0..2;
    group_level: array[port_t] of 0..2;
    position: array[port_t] of port_t;
    place: array[port_t] of 0..PORTS - 1;
    rank: array[set_t] of 0..SETS - 1;
    size: array[set_t] of 0..PORTS;
    best: set_t;
    best_found: boolean;
    chosen: set_t;
    copies: set_t;
    leave: array[port_t] of boolean;
    served: array[port_t] of boolean;
    group_copy: array[port_t] of copy_t;
    group_granted: array[port_t] of boolean;
    reads: array[port_t] of 0..PORTS;
    below: 0..PORTS;
    granted: array[port_t] of operation_t;

    -- registers
    match_free: boolean;
    locate_free: boolean;
    arriving: request_t;
    request: request_t;
    count: count_t;
    entry: replay_entry_t;
    fill: replay_fill_t;
    index: replay_fill_t;
    choice_port: array[port_t] of read_choice_t;
    reallocated: boolean;
    used_owed: array[handle_t] of count_t;
begin
  cur := st;
  choice_port[0] := a0;
  choice_port[1] := a1;
  for p: port_t do
    responded[p] := false;
    failed[p] := false;
    granted[p] := empty_operation();
    assert !(cur.port[p].transport.valid & cur.port[p].retry.valid)
      "retry still waiting when a new parity error arrives";
  end;
  for k: handle_t do
    completed[k] := 0;
  end;

  -- COUNT UPDATE, FREE AND QUARANTINE

  for k: handle_t do
    if cur.cell[k].state = CELL_QUARANTINE then
      if cur.cell[k].timer <= 1 then
        st.cell[k].state := CELL_FREE;
        for c: copy_t do
          st.row[cur.cell[k].location[c].bank][cur.cell[k].location[c].row].state := ROW_FREE;
          undefine st.row[cur.cell[k].location[c].bank][cur.cell[k].location[c].row].owner;
        end;
        undefine st.cell[k].location;
        undefine st.cell[k].timer;
      else
        st.cell[k].timer := cur.cell[k].timer - 1;
      end;
    end;

    if cur.completion_apply[k] > 0 then
      if cur.cell[k].state != CELL_ALLOCATED | complete_now(cur, k) < cur.completion_apply[k] then
        error "completion for a handle with no such reads outstanding";
      end;
      st.cell[k].complete := complete_now(cur, k) - cur.completion_apply[k];
      if st.cell[k].complete = 0 then
        assert reserve_now(cur, k) = 0 "handle freed with reservations left";
        for c: copy_t do
          undefine st.row[cur.cell[k].location[c].bank][cur.cell[k].location[c].row].bad;
        end;
        if QUARANTINE = 0 then
          st.cell[k].state := CELL_FREE;
          for c: copy_t do
            st.row[cur.cell[k].location[c].bank][cur.cell[k].location[c].row].state := ROW_FREE;
            undefine st.row[cur.cell[k].location[c].bank][cur.cell[k].location[c].row].owner;
          end;
          undefine st.cell[k].location;
        else
          st.cell[k].state := CELL_QUARANTINE;
          st.cell[k].timer := QUARANTINE;
          for c: copy_t do
            st.row[cur.cell[k].location[c].bank][cur.cell[k].location[c].row].state := ROW_QUARANTINE;
          end;
        end;
      end;
    end;
    st.completion_apply[k] := cur.completion_transport[k];
  end;

  -- RESERVATION COUNT ARRAY

  for k: handle_t do
    st.cell[k].reserve := reserve_now(cur, k);
  end;
  for p: port_t do
    if cur.taken[p].valid & cur.stored.valid then
      assert cur.taken[p].handle != cur.stored.handle
        "counts: a write and a match update one count in the same cycle";
    end;
  end;

  -- ALLOCATION CANDIDATES

  st.handle_candidate[0] := HANDLES;
  st.handle_candidate[1] := HANDLES;
  for k: handle_t do
    if cur.cell[HANDLES - 1 - k].state = CELL_FREE then
      st.handle_candidate[1] := st.handle_candidate[0];
      st.handle_candidate[0] := HANDLES - 1 - k;
    end;
  end;
  for bb: bank_t do
    st.row_candidate[bb][0] := ROWS;
    st.row_candidate[bb][1] := ROWS;
    for k: row_t do
      if cur.row[bb][ROWS - 1 - k].state = ROW_FREE then
        st.row_candidate[bb][1] := st.row_candidate[bb][0];
        st.row_candidate[bb][0] := ROWS - 1 - k;
      end;
    end;
  end;

  -- CHECK STAGE

  -- The port drops every response after a parity failure until its retry
  -- comes back, since those requests are replayed behind the retry.
  for p: port_t do
    operation := cur.port[p].check;
    if operation.valid & (!cur.port[p].squash | operation.retry) then
      failed[p] := operation.data & operation.bad & !operation.retry;
    end;
  end;
  for p: port_t do
    st.port[p].transport := empty_retry();
    operation := cur.port[p].check;
    if operation.valid then
      live := !cur.port[p].squash | operation.retry;
      if !live then
        cover "younger reads squashed" true;
        assert operation.replayed
               | (cur.port[p].transport.valid & queued(cur, p, operation.seq))
          "replay: a response is dropped and never replayed";
      else
        assert !operation.replayed
          "replay: a request is answered and also replayed";
        if failed[p] then
          st.port[p].transport.valid := true;
          st.port[p].transport.handle := operation.handle;
          st.port[p].transport.seq := operation.seq;
          st.port[p].transport.location := operation.location;
          st.port[p].transport.copy := 1 - operation.copy;
          for q: port_t do
            st.port[p].transport.group[q] := operation.group[q] & failed[q];
            if operation.group[q] & failed[q] then
              assert cur.port[q].check.handle = operation.handle "merged retry split across handles";
            end;
          end;
        else
          assert operation.seq = 0 "order: response overtakes an older request of its port";
          responded[p] := true;
          if operation.data then
            cover "double error" operation.bad;
            completed[operation.handle] := completed[operation.handle] + 1;
          end;
        end;
      end;
    end;
    st.port[p].squash := failed[p] | (cur.port[p].squash & !(operation.valid & operation.retry));
  end;
  for k: handle_t do
    st.completion_transport[k] := completed[k];
  end;

  -- BANK AND SELECT STAGES

  for p: port_t do
    operation := cur.port[p].bank;
    if operation.valid & operation.data then
      assert !isundefined(operation.location[operation.copy].bank)
        "data: bank read with no directory entry";
      b := operation.location[operation.copy].bank;
      r := operation.location[operation.copy].row;
      if operation.reader then
        assert !(cur.stored.valid
                 & (cur.stored.location[0].bank = b | cur.stored.location[1].bank = b))
          "bank read and bank write in the same cycle";
        for q: port_t do
          if q != p & cur.port[q].bank.valid & cur.port[q].bank.data then
            if cur.port[q].bank.reader then
              assert cur.port[q].bank.location[cur.port[q].bank.copy].bank != b
                "two groups read one bank in the same cycle";
            end;
          end;
        end;
      else
        found := false;
        for q: port_t do
          if cur.port[q].bank.valid & cur.port[q].bank.data then
            if cur.port[q].bank.reader then
              if cur.port[q].bank.location[cur.port[q].bank.copy].bank = b
                 & cur.port[q].bank.location[cur.port[q].bank.copy].row = r then
                found := true;
              end;
            end;
          end;
        end;
        assert found "data: a merged port takes a row that no group reads";
      end;
      assert cur.row[b][r].state = ROW_LIVE
        "data: bank read of a row that holds no written cell";
      assert cur.row[b][r].owner = operation.handle
        "data: bank read of a row owned by another handle";
      st.port[p].select := operation;
      st.port[p].select.bad := cur.row[b][r].bad;
    else
      st.port[p].select := operation;
    end;
    undefine st.port[p].select.reader;
    st.port[p].check := cur.port[p].select;
  end;

  -- WRITE BANKS HELD FROM THE READS

  write_handle := choose_handle(cur);
  write_pending := cur.write_skid[0].valid & write_handle != HANDLES & cur.pair_valid;
  retry_blocked := false;
  for p: port_t do
    if cur.port[p].retry.valid then
      if cur.pair[cur.port[p].retry.location[cur.port[p].retry.copy].bank] then
        retry_blocked := true;
      end;
    end;
  end;
  advance := write_pending & !retry_blocked;
  cover "write waits for a retry on its bank" write_pending & retry_blocked;

  -- Reads keep off the pair while the write is pending, also in a cycle in
  -- which a retry holds the write back.
  for bb: bank_t do
    bank_open[bb] := !(write_pending & cur.pair[bb]);
  end;

  -- MATCH CANDIDATES

  for p: port_t do
    from_retry[p] := cur.port[p].retry.valid;
    from_replay[p] := !from_retry[p] & waiting_replays(cur, p) > 0;
    from_match[p] := !from_retry[p] & !from_replay[p];
    present[p] := false;
    undefine candidate_handle[p];
    undefine candidate_seq[p];
    undefine candidate_location[p];
    undefine candidate_count[p];
    undefine kind[p];
    if from_retry[p] then
      present[p] := true;
      kind[p] := KIND_RETRY;
      candidate_handle[p] := cur.port[p].retry.handle;
      candidate_seq[p] := cur.port[p].retry.seq;
      candidate_location[p] := cur.port[p].retry.location;
    elsif from_replay[p] then
      present[p] := true;
      cover "replay" true;
      entry := cur.port[p].replay[first_waiting(cur, p)];
      candidate_seq[p] := entry.seq;
      if entry.refused then
        kind[p] := KIND_DEAD;
      else
        kind[p] := KIND_RESERVED;
        candidate_handle[p] := entry.handle;
        candidate_location[p] := entry.location;
      end;
    elsif cur.port[p].match.valid then
      present[p] := true;
      request := cur.port[p].match;
      candidate_seq[p] := request.seq;
      if request.dead then
        kind[p] := KIND_DEAD;
      else
        kind[p] := KIND_NORMAL;
        assert !isundefined(request.location[0].bank)
          "data: a read that may reserve holds no directory entry";
        candidate_handle[p] := request.handle;
        candidate_location[p] := request.location;
        candidate_count[p] := corrected(cur, request.handle, request.count);
        assert candidate_count[p] = reserve_now(cur, request.handle)
          "counts: a request is checked against a stale reservation count";
      end;
    end;
    if present[p] & (kind[p] = KIND_NORMAL | kind[p] = KIND_RESERVED | kind[p] = KIND_RETRY) then
      for c: copy_t do
        candidate_bank[p][c] := candidate_location[p][c].bank;
      end;
    else
      undefine candidate_bank[p];
    end;
  end;

  -- MERGE

  for p: port_t do
    for q: port_t do
      same[p][q] := false;
      if p != q & present[p] & present[q] then
        if kind[p] = KIND_NORMAL & kind[q] = KIND_NORMAL then
          same[p][q] := candidate_handle[p] = candidate_handle[q];
        elsif kind[p] = KIND_RETRY & kind[q] = KIND_RETRY then
          same[p][q] := cur.port[p].retry.group[q];
        end;
      end;
    end;
  end;
  for p: port_t do
    leader[p] := present[p];
    for q: port_t do
      if q < p & same[q][p] then
        leader[p] := false;
      end;
    end;
    needs_bank[p] := leader[p] & kind[p] != KIND_DEAD;
  end;
  for p: port_t do
    for q: port_t do
      if same[p][q] then
        cover "requests merged" kind[p] = KIND_NORMAL;
        cover "held request merged with a new one" kind[p] = KIND_NORMAL & cur.port[p].losses > 0 & cur.port[q].losses = 0;
        cover "merged group retried" kind[p] = KIND_RETRY;
        if kind[p] = KIND_NORMAL then
          assert candidate_count[p] = candidate_count[q]
            "counts: merged requests carry different reservation counts";
          assert candidate_location[p] = candidate_location[q]
            "data: merged reads located different rows";
        end;
        if kind[p] = KIND_RETRY then
          assert candidate_handle[p] = candidate_handle[q] & cur.port[q].retry.group[p]
            "merged retry split across handles";
        end;
      end;
    end;
  end;

  -- RESERVATION CHECK, LOWEST PORTS FIRST

  for p: port_t do
    below := 0;
    for q: port_t do
      if q < p & same[q][p] then
        below := below + 1;
      end;
    end;
    wants_data[p] := false;
    if present[p] then
      switch kind[p]
      case KIND_RESERVED, KIND_RETRY:
        wants_data[p] := true;
      case KIND_NORMAL:
        wants_data[p] := below < candidate_count[p];
        cover "merged group with more ports than the reservation count"
          below > 0 & below >= candidate_count[p] & candidate_count[p] > 0;
      else
      end;
    end;
  end;

  -- BANK ASSIGNMENT

  -- A normal group whose count reached zero at the last match still takes
  -- part, because its zero flag arrives late, and reads nothing.
  for p: port_t do
    for c: copy_t do
      ok[p][c] := true;
      if needs_bank[p] then
        if kind[p] = KIND_RETRY then
          ok[p][c] := cur.port[p].retry.copy = c;
        else
          ok[p][c] := bank_open[candidate_bank[p][c]];
        end;
      end;
    end;
  end;
  for set: set_t do
    feasible[set] := false;
    choice[set] := 0;
    for assignment: set_t do
      if !feasible[set] & subset(assignment, set) then
        fits := true;
        for p: port_t do
          if in_set(set, p) then
            fits := fits & ok[p][(assignment / power(p)) % 2];
            for q: port_t do
              if q > p & in_set(set, q) & needs_bank[p] & needs_bank[q] then
                if candidate_bank[p][(assignment / power(p)) % 2]
                   = candidate_bank[q][(assignment / power(q)) % 2] then
                  fits := false;
                end;
              end;
            end;
          end;
        end;
        if fits then
          feasible[set] := true;
          choice[set] := assignment;
        end;
      end;
    end;
  end;

  -- Retries first in port order, then groups that lost last cycle and
  -- replays, then new groups from a pointer that turns every cycle
  for p: port_t do
    if present[p] & kind[p] = KIND_RETRY then
      level[p] := 2;
    elsif present[p] & (cur.port[p].losses > 0 | kind[p] = KIND_RESERVED) then
      level[p] := 1;
    else
      level[p] := 0;
    end;
  end;
  for p: port_t do
    group_level[p] := level[p];
    for q: port_t do
      if same[p][q] & level[q] > group_level[p] then
        group_level[p] := level[q];
      end;
    end;
    if group_level[p] = 2 then
      position[p] := p;
    else
      position[p] := (p + PORTS - cur.match_pointer) % PORTS;
    end;
  end;
  for p: port_t do
    place[p] := 0;
    for q: port_t do
      if q != p & (group_level[q] > group_level[p]
                   | (group_level[q] = group_level[p] & position[q] < position[p])) then
        place[p] := place[p] + 1;
      end;
    end;
  end;
  for set: set_t do
    rank[set] := 0;
    size[set] := 0;
    for p: port_t do
      if in_set(set, p) then
        rank[set] := rank[set] + power(PORTS - 1 - place[p]);
        size[set] := size[set] + 1;
      end;
    end;
  end;
  best_found := false;
  best := 0;
  for set: set_t do
    if feasible[set] then
      if !best_found then
        best := set;
        best_found := true;
      elsif size[set] > size[best] | (size[set] = size[best] & rank[set] > rank[best]) then
        best := set;
      end;
    end;
  end;
  assert best_found "no feasible assignment";
  chosen := best;
  copies := choice[best];

  -- GRANTS

  for p: port_t do
    leave[p] := false;
    group_copy[p] := 0;
    group_granted[p] := false;
    for head: port_t do
      if head = p | (head < p & same[head][p]) then
        if leader[head] then
          if !needs_bank[head] | in_set(chosen, head)
             | (kind[head] = KIND_NORMAL & candidate_count[head] = 0) then
            leave[p] := true;
          end;
          if in_set(chosen, head) then
            group_copy[p] := (copies / power(head)) % 2;
            group_granted[p] := needs_bank[head];
          end;
        end;
      end;
    end;
    served[p] := wants_data[p] & group_granted[p];
  end;
  for p: port_t do
    reads[p] := 0;
    if leader[p] then
      for q: port_t do
        if (q = p | same[p][q]) & served[q] then
          reads[p] := reads[p] + 1;
        end;
      end;
    end;
    if present[p] & !leave[p] then
      if kind[p] = KIND_NORMAL | kind[p] = KIND_RESERVED then
        cover "read kept off the write's banks"
          write_pending & (!bank_open[candidate_bank[p][0]] | !bank_open[candidate_bank[p][1]]);
      end;
    end;
    if leader[p] & kind[p] = KIND_NORMAL & candidate_count[p] = 0 then
      cover "group refused at the match takes part in the assignment" true;
    end;
  end;

  for p: port_t do
    if leave[p] then
      granted[p].valid := true;
      granted[p].replayed := false;
      granted[p].data := served[p];
      granted[p].retry := kind[p] = KIND_RETRY;
      granted[p].seq := candidate_seq[p];
      if served[p] then
        granted[p].reader := leader[p];
        granted[p].handle := candidate_handle[p];
        granted[p].location := candidate_location[p];
        granted[p].copy := group_copy[p];
        if kind[p] = KIND_RETRY then
          assert group_copy[p] = cur.port[p].retry.copy "retry read from the copy that failed";
        else
          for q: port_t do
            granted[p].group[q] := q = p | same[p][q] | same[q][p];
          end;
        end;
      end;
    end;
    st.port[p].bank := granted[p];
    if present[p] & !leave[p] then
      assert cur.port[p].losses < LOSS_LIMIT "deadlock: a request keeps losing the match";
      st.port[p].losses := cur.port[p].losses + 1;
      cover "a request loses the match twice in a row" cur.port[p].losses = 1;
    else
      st.port[p].losses := 0;
    end;
    st.taken[p] := empty_update();
    if leader[p] & present[p] then
      if kind[p] = KIND_NORMAL & reads[p] > 0 then
        st.taken[p].valid := true;
        st.taken[p].handle := candidate_handle[p];
        st.taken[p].count := candidate_count[p] - reads[p];
      end;
    end;
  end;
  st.match_pointer := (cur.match_pointer + 1) % PORTS;

  -- WRITE

  st.previous_handle := HANDLES;
  for bb: bank_t do
    st.previous_row[bb] := ROWS;
  end;
  if advance then
    h := write_handle;
    assert cur.cell[h].state = CELL_FREE "ownership: handle allocated while in use";
    cover "writes in consecutive cycles" cur.stored.valid;
    st.previous_handle := h;
    copy_index := 0;
    for bb: bank_t do
      if free_rows(cur, bb) = free_handles(cur) then
        cover "bank that must take the write" true;
        assert cur.pair[bb] "allocation: a bank whose free rows equal the free handles is left out of the write";
      end;
      if cur.pair[bb] then
        r := choose_row(cur, bb);
        assert r != ROWS "allocation: a bank of the write has no row candidate";
        assert cur.row[bb][r].state = ROW_FREE "ownership: row allocated while in use";
        assert !reserved_read_of(cur, bb, r)
          "ownership: row reused while a counted read can still read it";
        st.row[bb][r].state := ROW_ALLOCATED;
        st.row[bb][r].owner := h;
        st.previous_row[bb] := r;
        st.cell[h].location[copy_index].bank := bb;
        st.cell[h].location[copy_index].row := r;
        copy_index := 1;
      end;
    end;
    st.cell[h].state := CELL_ALLOCATED;
    st.stored.valid := true;
    st.stored.handle := h;
    st.stored.fanout := cur.write_skid[0].fanout;
    st.stored.inject := cur.write_skid[0].inject;
    st.stored.location := st.cell[h].location;
    st.write_skid[0] := cur.write_skid[1];
    st.write_skid[1].valid := false;
    undefine st.write_skid[1].fanout;
    undefine st.write_skid[1].inject;
  else
    st.stored.valid := false;
    undefine st.stored.handle;
    undefine st.stored.fanout;
    undefine st.stored.inject;
    undefine st.stored.location;
  end;

  -- BANKS OF THE NEXT WRITE

  -- With two banks the pair is always both banks, so the pointer is left
  -- alone to keep it out of the state.
  bank_pointer_next := cur.bank_pointer;
  if BANKS > 2 then
    for p: port_t do
      if cur.port[p].bank.valid then
        bank_pointer_next := (cur.bank_pointer + 1) % BANKS;
      end;
    end;
  end;
  st.bank_pointer := bank_pointer_next;

  -- Worked out as if the pending write goes ahead, and kept when a retry
  -- holds it back.
  if !retry_blocked then
    ready_handles := free_handles(cur) + handles_back(cur);
    usable_count := 0;
    for bb: bank_t do
      taking[bb] := write_pending & cur.pair[bb];
      ready_rows[bb] := free_rows(cur, bb) + rows_back(cur, bb);
      rows_after[bb] := ready_rows[bb] - (taking[bb] ? 1 : 0);
      if write_pending then
        forced_next[bb] := ready_handles > 1 & rows_after[bb] = ready_handles - 1;
      else
        forced_next[bb] := ready_handles > 0 & rows_after[bb] = ready_handles;
      end;
      usable_next[bb] := free_rows(cur, bb) > 1 | (free_rows(cur, bb) = 1 & !taking[bb]);
      if usable_next[bb] then
        usable_count := usable_count + 1;
      end;
      avoid[bb] := false;
    end;
    for p: port_t do
      if cur.port[p].locate.valid & !cur.port[p].locate.stale then
        if !isundefined(cur.port[p].locate.location[0].bank) then
          for c: copy_t do
            avoid[cur.port[p].locate.location[c].bank] := true;
          end;
        end;
      end;
      if cur.port[p].waiting.valid & !cur.port[p].waiting.stale then
        if !isundefined(cur.port[p].waiting.location[0].bank) then
          for c: copy_t do
            avoid[cur.port[p].waiting.location[c].bank] := true;
          end;
        end;
      end;
    end;
    st.pair_valid := usable_count >= 2;
    for bb: bank_t do
      if forced_next[bb] then
        avoid[bb] := false;
        if !usable_next[bb] then
          st.pair_valid := false;
        end;
      end;
    end;
    -- A bank is in the pair when at most one usable bank ranks ahead of it:
    -- forced first, then not read from the locate or waiting register, then most rows
    -- left, then nearest the pointer.
    for bb: bank_t do
      ahead := 0;
      for other: bank_t do
        if other != bb & usable_next[other] then
          if avoid[other] != avoid[bb] then
            precedes := avoid[bb];
          elsif forced_next[other] != forced_next[bb] then
            precedes := forced_next[other];
          elsif rows_after[other] != rows_after[bb] then
            precedes := rows_after[other] > rows_after[bb];
          else
            precedes := (other + BANKS - bank_pointer_next) % BANKS
                        < (bb + BANKS - bank_pointer_next) % BANKS;
          end;
          if precedes then
            ahead := ahead + 1;
          end;
        end;
      end;
      st.pair[bb] := usable_next[bb] & ahead <= 1;
    end;
  end;

  -- BANK AND DIRECTORY WRITE

  if cur.stored.valid then
    for c: copy_t do
      b := cur.stored.location[c].bank;
      st.row[b][cur.stored.location[c].row].state := ROW_LIVE;
      st.row[b][cur.stored.location[c].row].bad :=
        cur.stored.inject = 2 | (cur.stored.inject = 1 & c = 0);
    end;
    st.cell[cur.stored.handle].complete := cur.stored.fanout;
    st.owed[cur.stored.handle] := cur.stored.fanout;
  end;

  -- RETRY REGISTER AND REPLAY QUEUE

  -- Every request that leaves the match register is kept for four cycles.
  -- An entry is dropped here at the end of its third cycle, not its fourth,
  -- because the queue drops it at the end of the fourth whatever happens.
  for p: port_t do
    st.port[p].retry := cur.port[p].retry;
    if from_retry[p] & leave[p] then
      st.port[p].retry := empty_retry();
    end;

    fill := cur.port[p].replay_fill;
    st.port[p].replay := cur.port[p].replay;
    if leave[p] & from_replay[p] then
      index := first_waiting(cur, p);
      st.port[p].replay[index].age := 1;
    end;
    if leave[p] & from_match[p] then
      assert fill < REPLAY_DEPTH "replay queue overflow";
      entry.refused := !served[p];
      entry.seq := candidate_seq[p];
      entry.age := 1;
      if served[p] then
        entry.handle := candidate_handle[p];
        entry.location := candidate_location[p];
      else
        undefine entry.handle;
        undefine entry.location;
      end;
      st.port[p].replay[fill] := entry;
      fill := fill + 1;
    end;

    if cur.port[p].transport.valid then
      -- Parity failure: every kept request is replayed behind the retry.
      for i: replay_index_t do
        if i < fill then
          st.port[p].replay[i].age := 0;
        end;
      end;
      st.port[p].retry := cur.port[p].transport;
      if st.port[p].bank.valid then
        assert !st.port[p].bank.retry "retry squashed by a younger parity error";
        st.port[p].bank.replayed := true;
      end;
      if st.port[p].select.valid then
        assert !st.port[p].select.retry "retry squashed by a younger parity error";
        st.port[p].select.replayed := true;
      end;
      if st.port[p].check.valid then
        assert !st.port[p].check.retry "retry squashed by a younger parity error";
        st.port[p].check.replayed := true;
      end;
    else
      for i: replay_index_t do
        if i < fill then
          if i < cur.port[p].replay_fill & cur.port[p].replay[i].age > 0 then
            if cur.port[p].replay[i].age = REPLAY_WINDOW - 1 then
              assert i = 0 "replay queue out of order";
            else
              st.port[p].replay[i].age := cur.port[p].replay[i].age + 1;
            end;
          end;
        end;
      end;
      if fill > 0 & cur.port[p].replay_fill > 0 then
        if cur.port[p].replay[0].age = REPLAY_WINDOW - 1 then
          for i: replay_index_t do
            if i + 1 < REPLAY_DEPTH then
              st.port[p].replay[i] := st.port[p].replay[i + 1];
            end;
          end;
          fill := fill - 1;
        end;
      end;
    end;
    for i: replay_index_t do
      if i >= fill then
        undefine st.port[p].replay[i];
      end;
    end;
    st.port[p].replay_fill := fill;
  end;

  -- LOOKUP, LOCATE, WAITING AND MATCH ADVANCE

  reallocated := false;
  for p: port_t do
    assert !cur.port[p].waiting.valid | cur.port[p].match.valid
      "order: a waiting request with the match register empty";
    match_free := !cur.port[p].match.valid | (from_match[p] & leave[p]);
    locate_free := !cur.port[p].locate.valid | !cur.port[p].waiting.valid;
    st.port[p].skid := cur.port[p].skid;
    if cur.port[p].waiting.valid then
      arriving := cur.port[p].waiting;
    else
      arriving := cur.port[p].locate;
    end;

    -- Match register: the count follows the last match, and a count seen at
    -- zero or a reallocated handle refuses the request for good.
    if match_free then
      request := arriving;
      cover "match register loads the waiting request" cur.port[p].waiting.valid;
      if request.valid then
        if !request.stale then
          request.count := corrected(cur, request.handle, request.count);
        end;
        request.dead := request.stale | (advance & write_handle = request.handle);
        reallocated := reallocated | (request.dead & !request.stale);
        if !request.dead then
          request.dead := request.count = 0;
        end;
      end;
    else
      request := cur.port[p].match;
      if !request.dead then
        request.count := corrected(cur, request.handle, request.count);
        reallocated := reallocated | (advance & write_handle = request.handle);
        request.dead := (advance & write_handle = request.handle) | request.count = 0;
      end;
    end;
    if request.valid then
      undefine request.stale;
      if request.dead then
        undefine request.count;
        undefine request.location;
      end;
    end;
    st.port[p].match := request;

    -- Waiting register: takes the locate request that the match register
    -- cannot take, and empties when the match register takes it.
    if match_free | !arriving.valid then
      request := empty_request();
    else
      request := arriving;
      cover "request waits behind a held match register" !cur.port[p].waiting.valid;
      if !request.stale then
        request.count := corrected(cur, request.handle, request.count);
      end;
      reallocated := reallocated | (!request.stale & advance & write_handle = request.handle);
      request.stale := request.stale | (advance & write_handle = request.handle);
      if request.stale then
        undefine request.count;
        undefine request.location;
      end;
    end;
    st.port[p].waiting := request;

    -- Locate register, with the count read at lookup
    if locate_free then
      if cur.port[p].skid[0].valid then
        request := cur.port[p].skid[0];
        h := request.handle;
        if cur.cell[h].state = CELL_ALLOCATED & !(cur.stored.valid & cur.stored.handle = h) then
          request.location := cur.cell[h].location;
        else
          undefine request.location;
        end;
        request.count := corrected(cur, h, cur.cell[h].reserve);
        st.port[p].skid[0] := cur.port[p].skid[1];
        st.port[p].skid[1] := empty_request();
      else
        request := empty_request();
      end;
    else
      request := cur.port[p].locate;
      if !request.stale then
        request.count := corrected(cur, request.handle, request.count);
      end;
    end;
    if request.valid then
      reallocated := reallocated | (!request.stale & advance & write_handle = request.handle);
      request.stale := request.stale | (advance & write_handle = request.handle);
      if request.stale then
        undefine request.count;
        undefine request.location;
      end;
    end;
    st.port[p].locate := request;

    -- A read belongs to the cell that held its handle when it was accepted.
    if advance then
      for k: 0..1 do
        if st.port[p].skid[k].valid & st.port[p].skid[k].handle = write_handle then
          reallocated := reallocated | !st.port[p].skid[k].stale;
          st.port[p].skid[k].stale := true;
        end;
      end;
    end;
  end;

  cover "read accepted before its handle was reallocated" reallocated;

  -- HOST

  for p: port_t do
    if responded[p] then
      st.port[p].reads := cur.port[p].reads - 1;
      for k: 0..1 do
        if st.port[p].skid[k].valid then st.port[p].skid[k].seq := st.port[p].skid[k].seq - 1; end;
      end;
      if st.port[p].locate.valid then st.port[p].locate.seq := st.port[p].locate.seq - 1; end;
      if st.port[p].waiting.valid then st.port[p].waiting.seq := st.port[p].waiting.seq - 1; end;
      if st.port[p].match.valid then st.port[p].match.seq := st.port[p].match.seq - 1; end;
      for i: replay_index_t do
        if i < st.port[p].replay_fill then
          st.port[p].replay[i].seq := st.port[p].replay[i].seq - 1;
        end;
      end;
      if st.port[p].retry.valid then st.port[p].retry.seq := st.port[p].retry.seq - 1; end;
      if st.port[p].transport.valid then st.port[p].transport.seq := st.port[p].transport.seq - 1; end;
      if st.port[p].bank.valid then st.port[p].bank.seq := st.port[p].bank.seq - 1; end;
      if st.port[p].select.valid then st.port[p].select.seq := st.port[p].select.seq - 1; end;
      if st.port[p].check.valid then st.port[p].check.seq := st.port[p].check.seq - 1; end;
    end;
  end;

  for k: handle_t do
    used_owed[k] := 0;
  end;
  for p: port_t do
    if choice_port[p] < HANDLES then
      h := choice_port[p];
      if cur.owed[h] > used_owed[h] then
        used_owed[h] := used_owed[h] + 1;
        if !(cur.stored.valid & cur.stored.handle = h) then
          st.owed[h] := st.owed[h] - 1;
        end;
      else
        st.over_read_left := false;
      end;
      request := empty_request();
      request.valid := true;
      request.handle := h;
      request.stale := (advance & write_handle = h)
                       | (cur.stored.valid & cur.stored.handle = h);
      request.seq := st.port[p].reads;
      st.port[p].reads := st.port[p].reads + 1;
      if st.port[p].skid[0].valid then
        st.port[p].skid[1] := request;
      else
        st.port[p].skid[0] := request;
      end;
    end;
  end;

  if w > 0 then
    if st.write_skid[0].valid then
      st.write_skid[1].valid := true;
      st.write_skid[1].fanout := w > MAX_FANOUT ? MAX_FANOUT : w;
      st.write_skid[1].inject := w > MAX_FANOUT ? w - MAX_FANOUT : 0;
    else
      st.write_skid[0].valid := true;
      st.write_skid[0].fanout := w > MAX_FANOUT ? MAX_FANOUT : w;
      st.write_skid[0].inject := w > MAX_FANOUT ? w - MAX_FANOUT : 0;
    end;
    if w > MAX_FANOUT then
      st.inject_left := false;
    end;
  end;

  -- PROGRESS

  -- A write with a handle free waits only for a retry on one of its banks,
  -- or for a handle or row that rejoined the maps in the previous cycle.
  if cur.write_skid[0].valid & !advance & free_handles(cur) > 0 then
    fits := write_handle = HANDLES | retry_blocked;
    for bb: bank_t do
      if free_rows(cur, bb) > 0 & choose_row(cur, bb) = ROWS then
        fits := true;
      end;
    end;
    assert fits "deadlock: a write waits while a handle is free";
  end;
end;

-- START

startstate
begin
  undefine st;
  for k: handle_t do
    st.cell[k].state := CELL_FREE;
    st.cell[k].reserve := 0;
    st.cell[k].complete := 0;
    st.completion_transport[k] := 0;
    st.completion_apply[k] := 0;
    st.owed[k] := 0;
  end;
  for bb: bank_t do
    for r: row_t do
      st.row[bb][r].state := ROW_FREE;
    end;
    st.row_candidate[bb][0] := 0;
    st.row_candidate[bb][1] := ROWS > 1 ? 1 : ROWS;
    st.previous_row[bb] := ROWS;
    st.pair[bb] := bb < 2;
  end;
  st.pair_valid := true;
  st.bank_pointer := 0;
  st.handle_candidate[0] := 0;
  st.handle_candidate[1] := 1;
  st.previous_handle := HANDLES;
  for k: 0..1 do
    st.write_skid[k].valid := false;
  end;
  st.stored.valid := false;
  for p: port_t do
    for k: 0..1 do
      st.port[p].skid[k] := empty_request();
    end;
    st.port[p].locate := empty_request();
    st.port[p].waiting := empty_request();
    st.port[p].match := empty_request();
    st.port[p].losses := 0;
    st.port[p].replay_fill := 0;
    st.port[p].transport := empty_retry();
    st.port[p].retry := empty_retry();
    st.port[p].bank := empty_operation();
    st.port[p].select := empty_operation();
    st.port[p].check := empty_operation();
    st.port[p].squash := false;
    st.port[p].reads := 0;
    st.taken[p] := empty_update();
  end;
  st.match_pointer := 0;
  st.over_read_left := true;
  st.inject_left := true;
end;

-- CYCLE

ruleset w: write_choice_t; a0: read_choice_t; a1: read_choice_t do
  rule "cycle"
    host_allows(st, w, a0, a1)
  ==>
  begin
    clock(w, a0, a1);
  end;
end;

-- PROPERTIES

invariant "ownership: every allocated row belongs to the cell that points at it"
  forall bb: bank_t do
    forall r: row_t do
      st.row[bb][r].state = ROW_FREE
      | exists c: copy_t do
          st.cell[st.row[bb][r].owner].state != CELL_FREE
          & st.cell[st.row[bb][r].owner].location[c].bank = bb
          & st.cell[st.row[bb][r].owner].location[c].row = r
        end
    end
  end;

invariant "ownership: the two copies of a cell are in different banks"
  forall k: handle_t do
    st.cell[k].state = CELL_FREE
    | st.cell[k].location[0].bank != st.cell[k].location[1].bank
  end;

invariant "counts: completion count is the reservation count plus counted reads in flight"
  forall k: handle_t do
    (st.cell[k].state = CELL_ALLOCATED
      -> complete_now(st, k) = reserve_now(st, k) + counted_reads(st, k))
    & (st.cell[k].state != CELL_ALLOCATED
      -> (st.cell[k].complete = 0 & reserve_now(st, k) = 0 & counted_reads(st, k) = 0))
  end;

invariant "order: every accepted read is in the pipeline exactly once"
  forall p: port_t do
    st.port[p].reads = outstanding(st, p)
  end;

invariant "counts: an allocated handle has reads left to complete"
  forall k: handle_t do
    st.cell[k].state = CELL_ALLOCATED -> complete_now(st, k) > 0
  end;

invariant "allocation: a free handle always has free rows in two banks"
  free_handles(st) = 0
  | forall bb: bank_t do free_rows(st, bb) <= free_handles(st) end;
