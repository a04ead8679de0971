-- Install engine pipeline, cycle by cycle

const
  CONTEXTS: 4;
  COMMANDS: 4;
  UNITS: 3;
  ROWS: 3;
  ENTRIES: 2;
  POSITIONS: 4;
  CAP: 2;
  HASH_CYCLES: 2;

  -- Rule left out for a negative run: 0 none, 1 to 6 the command order
  -- rules, 7 one count update at a time, 8 the no-run retry without the
  -- frees handed over during the search, 9 rule 5b without the free on its
  -- way to the map, 10 rule 5b with an install's run taken from its index
  -- only, 11 every ready free granted in one cycle into one free register,
  -- 12 rule 5b without the older deletes, 13 rule 5b without the map.
  DROP_RULE: 0;

type
  context_t: 0..CONTEXTS-1;
  depth_t: 0..CONTEXTS;
  issued_t: 0..COMMANDS;
  unit_t: 0..UNITS-1;
  size_t: 0..1;
  bank_t: 0..1;
  row_t: 0..ROWS-1;
  slot_t: 0..ENTRIES-1;
  position_t: 0..POSITIONS;
  count_t: 0..CAP;
  signature_t: 0..1;
  wait_t: 0..HASH_CYCLES;

  -- JUNK is store content that no command wrote. TD takes two units.
  template_t: enum { JUNK, TA, TB, TC, TD };
  op_t: enum { INSTALL, DELETE };
  status_t: enum { NEW, DUPLICATE, RELEASED, FREED, FULL, BUCKET_FULL,
                   NOT_FOUND, SATURATED };
  offer_t: enum { NO_COMMAND, INSTALL_A, INSTALL_B, INSTALL_C, INSTALL_D,
                  DELETE_0, DELETE_1, DELETE_2, DELETE_PAIR };
  count_op_t: enum { INCREMENT, DECREMENT, SET_ONE, READ_ONLY };
  phase_t: enum { ORDER_WAIT, COUNT_CHECK, READ_WAIT, HASHING, LOCK_WAIT,
                  ROWS_READ, COMPARE_WAIT, COMPARE, SEARCH_WAIT, SEARCHING,
                  RETRY_WAIT, COUNTING, WRITING, DONE };

  -- The template field is not in the hardware entry. The model keeps it to
  -- check that no two entries hold equal templates.
  entry_t: record
    valid: boolean;
    index: unit_t;
    size: size_t;
    signature: signature_t;
    template: template_t;
  end;

  bucket_row_t: array [slot_t] of entry_t;
  row_pair_t: array [bank_t] of bucket_row_t;
  bucket_table_t: array [bank_t] of array [row_t] of bucket_row_t;
  count_row_t: array [unit_t] of count_t;
  map_t: array [unit_t] of boolean;

  free_t: record
    valid: boolean;
    base: unit_t;
    size: size_t;
  end;

  context_record_t: record
    op: op_t;
    template: template_t;
    index: unit_t;
    size: size_t;
    row: array [bank_t] of row_t;
    phase: phase_t;
    status: status_t;
    wait: wait_t;
    locked: boolean;
    has_locked: boolean;
    run_settled: boolean;
    writes_settled: boolean;
    rows: row_pair_t;
    cursor: position_t;
    bank: bank_t;
    slot: slot_t;
    data: template_t;
    store_pending: boolean;
    bucket_pending: boolean;
    count_pending: boolean;
    free_wanted: boolean;
    count_request: boolean;
    count_op: count_op_t;
    count_answer: count_t;
    count_inner: boolean;
  end;

  table_t: record
    bucket: bucket_table_t;
    count: count_row_t;
    used: map_t;
    store: array [unit_t] of template_t;
  end;

  engine_t: record
    table: table_t;
    lock_owner: array [bank_t] of array [row_t] of context_t;
    context: array [context_t] of context_record_t;
    depth: depth_t;
    count_busy: boolean;
    count_owner: context_t;
    count_copy: count_row_t;
    search_busy: boolean;
    search_owner: context_t;
    search_done: boolean;
    search_found: boolean;
    search_base: unit_t;
    free_seen: boolean;
    free_sent: free_t;
    free_held: free_t;
  end;

var
  engine: engine_t;
  reference: table_t;
  issued: issued_t;

-- TA and TC share rows and signature, TB and TD have rows of their own
function bucket_row(template: template_t; bank: bank_t): row_t;
begin
  switch template
  case TB:
    return 1;
  case TD:
    return 2;
  case JUNK:
    if bank = 0 then return 1; else return 0; endif;
  else
    return 0;
  endswitch;
end;

function signature(template: template_t): signature_t;
begin
  if template = TA | template = TC then return 0; else return 1; endif;
end;

function template_size(template: template_t): size_t;
begin
  if template = TD then return 1; else return 0; endif;
end;

function span(size: size_t): 1..2;
begin
  if size = 0 then return 1; else return 2; endif;
end;

function covers(base: unit_t; size: size_t; u: unit_t): boolean;
begin
  return u / span(size) = base / span(size);
end;

function overlap(base1: unit_t; size1: size_t; base2: unit_t; size2: size_t): boolean;
begin
  return exists u: unit_t do covers(base1, size1, u) & covers(base2, size2, u) endexists;
end;

function run_fits(base: unit_t; size: size_t): boolean;
begin
  return base % span(size) = 0 & base + span(size) <= UNITS;
end;

function run_free(used: map_t; base: unit_t; size: size_t): boolean;
begin
  return forall u: unit_t do !covers(base, size, u) | !used[u] endforall;
end;

function run_used(used: map_t; base: unit_t; size: size_t): boolean;
begin
  return forall u: unit_t do !covers(base, size, u) | used[u] endforall;
end;

function has_free_run(used: map_t; size: size_t): boolean;
begin
  return exists b: unit_t do run_fits(b, size) & run_free(used, b, size) endexists;
end;

function first_fit(used: map_t; size: size_t): unit_t;
begin
  for b: unit_t do
    if run_fits(b, size) & run_free(used, b, size) then return b; endif;
  endfor;
  error "no free run";
end;

-- What a read of a run gives: a template only if the run holds all of it
function read_run(table: table_t; base: unit_t; size: size_t): template_t;
begin
  if size = 0 then
    if table.store[base] = TD then return JUNK; endif;
    return table.store[base];
  endif;
  if forall u: unit_t do !covers(base, size, u) | table.store[u] = TD endforall then
    return TD;
  endif;
  return JUNK;
end;

function position_bank(p: position_t): bank_t;
begin
  return p / ENTRIES;
end;

function position_slot(p: position_t): slot_t;
begin
  return p % ENTRIES;
end;

function valid_entries(row: bucket_row_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for s: slot_t do
    if row[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slot(row: bucket_row_t): slot_t;
begin
  for s: slot_t do
    if !row[s].valid then return s; endif;
  endfor;
  error "no free slot";
end;

-- Pick the emptier row, bank 0 on a tie
function place_bank(rows: row_pair_t): bank_t;
begin
  if valid_entries(rows[1]) < valid_entries(rows[0]) then return 1; endif;
  return 0;
end;

function rows_full(rows: row_pair_t): boolean;
begin
  return valid_entries(rows[0]) = ENTRIES & valid_entries(rows[1]) = ENTRIES;
end;

function next_candidate(rows: row_pair_t; sig: signature_t; size: size_t; from: position_t): position_t;
var p: position_t;
begin
  p := from;
  while p < POSITIONS do
    if rows[position_bank(p)][position_slot(p)].valid
       & rows[position_bank(p)][position_slot(p)].signature = sig
       & rows[position_bank(p)][position_slot(p)].size = size then
      return p;
    endif;
    p := p + 1;
  endwhile;
  return POSITIONS;
end;

function find_entry(rows: row_pair_t; u: unit_t; size: size_t): position_t;
begin
  for p := 0 to POSITIONS - 1 do
    if rows[position_bank(p)][position_slot(p)].valid
       & rows[position_bank(p)][position_slot(p)].index = u
       & rows[position_bank(p)][position_slot(p)].size = size then
      return p;
    endif;
  endfor;
  return POSITIONS;
end;

-- Judge age on the state at the start of the cycle, context 0 oldest
function older_installs_settled(var old: engine_t; c: context_t): boolean;
begin
  return forall o: context_t do
    o >= c | old.context[o].op = DELETE | old.context[o].run_settled
  endforall;
end;

function older_writes_settled(var old: engine_t; c: context_t): boolean;
begin
  return forall o: context_t do
    o >= c | old.context[o].op = DELETE | old.context[o].writes_settled
  endforall;
end;

function older_all_locked(var old: engine_t; c: context_t): boolean;
begin
  return forall o: context_t do
    o >= c | old.context[o].has_locked
  endforall;
end;

function older_delete_in_flight(var old: engine_t; c: context_t): boolean;
begin
  return exists o: context_t do
    o < c & old.context[o].op = DELETE & old.context[o].phase != DONE
  endexists;
end;

function older_delete_overlaps(var old: engine_t; c: context_t): boolean;
begin
  return exists o: context_t do
    o < c & old.context[o].op = DELETE & old.context[o].phase != DONE
    & overlap(old.context[o].index, old.context[o].size, old.context[c].index, old.context[c].size)
  endexists;
end;

function free_overlaps(free: free_t; base: unit_t; size: size_t): boolean;
begin
  return free.valid & overlap(free.base, free.size, base, size);
end;

-- An install holds its run from the allocator's answer, before its index loads
function older_install_holds(var old: engine_t; c: context_t): boolean;
begin
  return exists o: context_t do
    o < c & old.context[o].op = INSTALL
    & ((old.context[o].phase = WRITING
        & overlap(old.context[o].index, old.context[o].size, old.context[c].index, old.context[c].size))
       | (DROP_RULE != 10 & old.context[o].phase = SEARCHING
          & old.search_done & old.search_found & old.search_owner = o
          & overlap(old.search_base, old.context[o].size, old.context[c].index, old.context[c].size)))
  endexists;
end;

function delete_may_read(var old: engine_t; c: context_t): boolean;
begin
  if DROP_RULE = 5 | older_writes_settled(old, c) then return true; endif;
  alias x: old.context[c] do
    return (DROP_RULE = 13 | run_used(old.table.used, x.index, x.size))
           & (DROP_RULE = 12 | !older_delete_overlaps(old, c))
           & (DROP_RULE = 9
              | (!free_overlaps(old.free_sent, x.index, x.size)
                 & !free_overlaps(old.free_held, x.index, x.size)))
           & !older_install_holds(old, c);
  endalias;
end;

function frees_on_way(): boolean;
begin
  return engine.free_sent.valid | engine.free_held.valid;
end;

function store_wanted(): boolean;
begin
  return exists c: context_t do
    c < engine.depth
    & (engine.context[c].phase = READ_WAIT | engine.context[c].phase = COMPARE_WAIT
       | (engine.context[c].phase = WRITING & engine.context[c].store_pending))
  endexists;
end;

procedure release_locks(c: context_t);
begin
  if engine.context[c].locked then
    for b: bank_t do
      undefine engine.lock_owner[b][engine.context[c].row[b]];
    endfor;
    engine.context[c].locked := false;
  endif;
end;

procedure finish(c: context_t; status: status_t);
begin
  release_locks(c);
  alias x: engine.context[c] do
    x.status := status;
    x.phase := DONE;
    x.run_settled := true;
    x.writes_settled := true;
    x.has_locked := true;
    undefine x.rows;
    undefine x.cursor;
    undefine x.bank;
    undefine x.slot;
    undefine x.data;
    undefine x.wait;
    undefine x.count_op;
    undefine x.count_inner;
    x.store_pending := false;
    x.bucket_pending := false;
    x.count_pending := false;
    x.free_wanted := false;
    if status = FULL | status = BUCKET_FULL then
      x.index := 0;
    endif;
  endalias;
end;

procedure request_count(c: context_t; op: count_op_t);
begin
  engine.context[c].count_request := true;
  engine.context[c].count_pending := true;
  engine.context[c].count_op := op;
end;

-- Hand the search to the allocator, which runs it once no free waits there
procedure load_search(var old: engine_t; c: context_t);
begin
  engine.search_busy := true;
  engine.search_owner := c;
  engine.search_done := false;
  engine.free_seen := old.free_sent.valid;
  engine.context[c].phase := SEARCHING;
end;

-- Compare the next candidate or decide that none is equal
procedure compare_next(c: context_t);
begin
  alias x: engine.context[c] do
    if x.cursor < POSITIONS then
      x.phase := COMPARE_WAIT;
    elsif rows_full(x.rows) then
      finish(c, BUCKET_FULL);
    else
      x.bank := place_bank(x.rows);
      x.slot := free_slot(x.rows[x.bank]);
      undefine x.rows;
      undefine x.cursor;
      x.phase := SEARCH_WAIT;
    endif;
  endalias;
end;

-- One context for one cycle
procedure step(var old: engine_t; c: context_t; store_free: boolean;
               var store_used: boolean; var free_granted: boolean);
var p: position_t;
var granted: boolean;
var retry: boolean;
begin
  alias x: engine.context[c]; y: old.context[c] do
    granted := store_free & !store_used;

    switch y.phase
    case ORDER_WAIT:
      if delete_may_read(old, c) then
        request_count(c, READ_ONLY);
        x.phase := COUNT_CHECK;
      endif;

    -- A zero count, or a template starting inside the run, ends the
    -- delete before it reads the store, which may never have been written.
    case COUNT_CHECK:
      if !isundefined(y.count_answer) then
        undefine x.count_answer;
        undefine x.count_inner;
        undefine x.count_op;
        x.count_pending := false;
        if y.count_answer = 0 | y.count_inner then
          finish(c, NOT_FOUND);
        else
          x.phase := READ_WAIT;
        endif;
      endif;

    case READ_WAIT:
      if granted then
        store_used := true;
        x.data := read_run(old.table, y.index, y.size);
        x.wait := HASH_CYCLES;
        x.phase := HASHING;
      endif;

    case HASHING:
      if y.wait > 1 then
        x.wait := y.wait - 1;
      else
        x.template := y.data;
        for b: bank_t do
          x.row[b] := bucket_row(y.data, b);
        endfor;
        undefine x.data;
        undefine x.wait;
        x.phase := LOCK_WAIT;
      endif;

    case LOCK_WAIT:
      if (DROP_RULE = 1 | older_all_locked(old, c))
         & forall b: bank_t do
             isundefined(old.lock_owner[b][y.row[b]])
             & isundefined(engine.lock_owner[b][y.row[b]])
           endforall then
        for b: bank_t do
          engine.lock_owner[b][y.row[b]] := c;
          x.rows[b] := old.table.bucket[b][y.row[b]];
        endfor;
        x.locked := true;
        x.has_locked := true;
        x.phase := ROWS_READ;
      endif;

    case ROWS_READ:
      if y.op = INSTALL then
        x.cursor := next_candidate(y.rows, signature(y.template), y.size, 0);
        compare_next(c);
      else
        p := find_entry(y.rows, y.index, y.size);
        undefine x.rows;
        if p = POSITIONS then
          finish(c, NOT_FOUND);
        else
          x.bank := position_bank(p);
          x.slot := position_slot(p);
          request_count(c, DECREMENT);
          x.phase := COUNTING;
        endif;
      endif;

    case COMPARE_WAIT:
      if granted then
        store_used := true;
        x.data := read_run(old.table, y.rows[position_bank(y.cursor)][position_slot(y.cursor)].index, y.size);
        x.phase := COMPARE;
      endif;

    case COMPARE:
      undefine x.data;
      if y.data = y.template then
        x.index := y.rows[position_bank(y.cursor)][position_slot(y.cursor)].index;
        undefine x.rows;
        undefine x.cursor;
        x.run_settled := true;
        request_count(c, INCREMENT);
        x.phase := COUNTING;
      else
        x.cursor := next_candidate(y.rows, signature(y.template), y.size, y.cursor + 1);
        compare_next(c);
      endif;

    case SEARCH_WAIT:
      if (DROP_RULE = 4 | older_installs_settled(old, c))
         & !old.search_busy & !engine.search_busy then
        load_search(old, c);
      endif;

    case RETRY_WAIT:
      if !older_delete_in_flight(old, c) & !old.search_busy & !engine.search_busy then
        load_search(old, c);
      endif;

    -- The answer arrives in the cycle after the search marked the map
    case SEARCHING:
      if old.search_done then
        engine.search_busy := false;
        undefine engine.search_owner;
        undefine engine.search_done;
        undefine engine.search_found;
        undefine engine.search_base;
        undefine engine.free_seen;
        if old.search_found then
          x.index := old.search_base;
          x.run_settled := true;
          x.status := NEW;
          x.store_pending := true;
          x.bucket_pending := true;
          request_count(c, SET_ONE);
          x.phase := WRITING;
        else
          switch DROP_RULE
          case 3:
            retry := false;
          case 8:
            retry := older_delete_in_flight(old, c);
          else
            retry := older_delete_in_flight(old, c) | old.free_seen | old.free_sent.valid;
          endswitch;
          if retry then
            x.phase := RETRY_WAIT;
          else
            finish(c, FULL);
          endif;
        endif;
      endif;

    case COUNTING:
      if !isundefined(y.count_answer) then
        undefine x.count_answer;
        x.count_pending := false;
        undefine x.count_op;
        if y.op = INSTALL then
          if y.count_answer = CAP then
            finish(c, SATURATED);
          else
            finish(c, DUPLICATE);
          endif;
        elsif y.count_answer = 1 then
          x.status := FREED;
          x.bucket_pending := true;
          x.free_wanted := true;
          x.phase := WRITING;
          if DROP_RULE = 6 then
            release_locks(c);
          endif;
        else
          finish(c, RELEASED);
        endif;
      endif;

    case WRITING:
      if y.bucket_pending then
        alias e: engine.table.bucket[y.bank][y.row[y.bank]][y.slot] do
          if y.op = INSTALL then
            assert !e.valid "entry written over a live entry";
            e.valid := true;
            e.index := y.index;
            e.size := y.size;
            e.signature := signature(y.template);
            e.template := y.template;
          else
            assert e.valid "empty entry removed";
            undefine e;
            e.valid := false;
          endif;
        endalias;
        x.bucket_pending := false;
      endif;

      if y.store_pending & granted then
        store_used := true;
        assert run_used(engine.table.used, y.index, y.size) "store write to a free unit";
        for u: unit_t do
          if covers(y.index, y.size, u) then
            engine.table.store[u] := y.template;
          endif;
        endfor;
        x.store_pending := false;
      endif;

      if !isundefined(y.count_answer) then
        undefine x.count_answer;
        undefine x.count_op;
        x.count_pending := false;
        if DROP_RULE = 6 then
          release_locks(c);
        endif;
      endif;

      -- One free a cycle, to the oldest ready delete
      if y.free_wanted & (DROP_RULE = 2 | older_installs_settled(old, c))
         & (DROP_RULE = 11 | !free_granted) then
        engine.free_sent.valid := true;
        engine.free_sent.base := y.index;
        engine.free_sent.size := y.size;
        free_granted := true;
        x.free_wanted := false;
      endif;

      if !x.bucket_pending & !x.store_pending & !x.count_pending & !x.free_wanted then
        finish(c, y.status);
      endif;

    case DONE:

    endswitch;
  endalias;
end;

-- Check a result against the command run alone
procedure check_result(var x: context_record_t);
var b: bank_t;
var s: slot_t;
var found: boolean;
var rows: row_pair_t;
var expected: status_t;
var expected_index: unit_t;
begin
  alias r: reference do
    if x.op = INSTALL then
      for k: bank_t do
        rows[k] := r.bucket[k][bucket_row(x.template, k)];
      endfor;
      found := false;
      for q := 0 to POSITIONS - 1 do
        if !found & rows[position_bank(q)][position_slot(q)].valid
           & rows[position_bank(q)][position_slot(q)].template = x.template then
          found := true;
          expected_index := rows[position_bank(q)][position_slot(q)].index;
        endif;
      endfor;

      if found then
        if r.count[expected_index] = CAP then
          expected := SATURATED;
        else
          expected := DUPLICATE;
          r.count[expected_index] := r.count[expected_index] + 1;
        endif;
      elsif rows_full(rows) then
        expected := BUCKET_FULL;
        expected_index := 0;
      elsif !has_free_run(r.used, x.size) then
        expected := FULL;
        expected_index := 0;
      else
        -- Any free run is accepted, so take the engine's
        expected := NEW;
        expected_index := x.index;
        assert x.status != NEW | run_free(r.used, x.index, x.size) "new template placed on a live unit";
        if x.status = NEW then
          b := place_bank(rows);
          s := free_slot(rows[b]);
          alias e: r.bucket[b][bucket_row(x.template, b)][s] do
            e.valid := true;
            e.index := x.index;
            e.size := x.size;
            e.signature := signature(x.template);
            e.template := x.template;
          endalias;
          for u: unit_t do
            if covers(x.index, x.size, u) then
              r.used[u] := true;
              r.store[u] := x.template;
            endif;
          endfor;
          r.count[x.index] := 1;
        endif;
      endif;
    else
      expected := NOT_FOUND;
      expected_index := x.index;
      for k: bank_t do
        for t: row_t do
          for e: slot_t do
            if r.bucket[k][t][e].valid & r.bucket[k][t][e].index = x.index
               & r.bucket[k][t][e].size = x.size then
              if r.count[x.index] = CAP then
                expected := RELEASED;
              elsif r.count[x.index] > 1 then
                expected := RELEASED;
                r.count[x.index] := r.count[x.index] - 1;
              else
                expected := FREED;
                r.count[x.index] := 0;
                for u: unit_t do
                  if covers(x.index, x.size, u) then
                    r.used[u] := false;
                  endif;
                endfor;
                undefine r.bucket[k][t][e];
                r.bucket[k][t][e].valid := false;
              endif;
            endif;
          endfor;
        endfor;
      endfor;
    endif;

    assert x.status = expected "result differs from command order";
    assert x.index = expected_index "result index differs from command order";
  endalias;
end;

procedure take_command(offer: offer_t);
begin
  alias x: engine.context[engine.depth] do
    undefine x;
    switch offer
    case INSTALL_A, INSTALL_B, INSTALL_C, INSTALL_D:
      x.op := INSTALL;
      switch offer
      case INSTALL_A: x.template := TA;
      case INSTALL_B: x.template := TB;
      case INSTALL_C: x.template := TC;
      else x.template := TD;
      endswitch;
      x.size := template_size(x.template);
      for b: bank_t do
        x.row[b] := bucket_row(x.template, b);
      endfor;
      x.phase := LOCK_WAIT;
      x.run_settled := false;
      x.writes_settled := false;
    else
      x.op := DELETE;
      switch offer
      case DELETE_0, DELETE_PAIR: x.index := 0;
      case DELETE_1: x.index := 1;
      else x.index := 2;
      endswitch;
      if offer = DELETE_PAIR then x.size := 1; else x.size := 0; endif;
      x.phase := ORDER_WAIT;
      x.run_settled := true;
      x.writes_settled := true;
    endswitch;
    x.locked := false;
    x.has_locked := false;
    x.store_pending := false;
    x.bucket_pending := false;
    x.count_pending := false;
    x.free_wanted := false;
    x.count_request := false;
  endalias;
  engine.depth := engine.depth + 1;
  issued := issued + 1;
end;

procedure retire();
begin
  alias x: engine.context[0] do
    assert !x.locked & !x.count_request & isundefined(x.count_answer)
           & (!engine.search_busy | engine.search_owner != 0)
           "work left for a retired context";
    check_result(x);
  endalias;

  for i := 0 to CONTEXTS - 2 do
    engine.context[i] := engine.context[i + 1];
  endfor;
  undefine engine.context[CONTEXTS - 1];
  for b: bank_t do
    for r: row_t do
      if !isundefined(engine.lock_owner[b][r]) then
        assert engine.lock_owner[b][r] != 0 "lock owned by a retired context";
        engine.lock_owner[b][r] := engine.lock_owner[b][r] - 1;
      endif;
    endfor;
  endfor;
  if engine.count_busy then
    assert engine.count_owner != 0 "count update owned by a retired context";
    engine.count_owner := engine.count_owner - 1;
  endif;
  if engine.search_busy then
    engine.search_owner := engine.search_owner - 1;
  endif;
  engine.depth := engine.depth - 1;
end;

-- One clock cycle, with the intake offer and a free store as inputs
ruleset offer: offer_t; store_free: boolean do
  rule "cycle"
    (offer = NO_COMMAND | (issued < COMMANDS & engine.depth < CONTEXTS))
    & (store_free | store_wanted())
    & (issued < COMMANDS | engine.depth > 0 | frees_on_way())
  ==>
  var old: engine_t;
  var store_used: boolean;
  var free_granted: boolean;
  var row: count_row_t;
  var lane: count_t;
  var requester: depth_t;
  begin
    old := engine;
    store_used := false;
    free_granted := false;

    -- Finish the count update read in the last cycle
    if old.count_busy then
      row := old.count_copy;
      alias x: engine.context[old.count_owner] do
        lane := row[x.index];
        switch x.count_op
        case INCREMENT:
          assert lane != 0 "count of a dead template incremented";
          if lane != CAP then row[x.index] := lane + 1; endif;
        case DECREMENT:
          assert lane != 0 "count of a dead template decremented";
          if lane != CAP then row[x.index] := lane - 1; endif;
        case SET_ONE:
          assert lane = 0 "count of a new template not zero";
          row[x.index] := 1;
        case READ_ONLY:
          x.count_inner := exists u: unit_t do
            covers(x.index, x.size, u) & u != x.index & row[u] != 0
          endexists;
        endswitch;
        x.count_answer := lane;
        if x.count_op != READ_ONLY then
          engine.table.count := row;
        endif;
      endalias;
      engine.count_busy := false;
      undefine engine.count_owner;
      undefine engine.count_copy;
    endif;

    -- Start the next count update, oldest requester first
    if !old.count_busy | DROP_RULE = 7 then
      requester := CONTEXTS;
      for c: context_t do
        if requester = CONTEXTS & c < old.depth & old.context[c].count_request then
          requester := c;
        endif;
      endfor;
      if requester < CONTEXTS then
        engine.count_busy := true;
        engine.count_owner := requester;
        engine.count_copy := old.table.count;
        engine.context[requester].count_request := false;
      endif;
    endif;

    -- Move the frees on: the engine's register, the allocator's, the map
    if old.free_held.valid then
      for u: unit_t do
        if covers(old.free_held.base, old.free_held.size, u) then
          assert engine.table.used[u] "free of a free unit";
          engine.table.used[u] := false;
        endif;
      endfor;
    endif;
    engine.free_held := old.free_sent;
    undefine engine.free_sent;
    engine.free_sent.valid := false;

    -- Search and mark while no free waits in the allocator
    if old.search_busy & !old.search_done & !old.free_held.valid then
      alias size: old.context[old.search_owner].size do
        engine.search_done := true;
        engine.search_found := has_free_run(old.table.used, size);
        if engine.search_found then
          engine.search_base := first_fit(old.table.used, size);
          for u: unit_t do
            if covers(engine.search_base, size, u) then
              engine.table.used[u] := true;
            endif;
          endfor;
        endif;
      endalias;
    endif;
    if old.search_busy & old.free_sent.valid then
      engine.free_seen := true;
    endif;

    for c: context_t do
      if c < old.depth then
        step(old, c, store_free, store_used, free_granted);
      endif;
    endfor;

    if old.depth > 0 & old.context[0].phase = DONE then
      retire();
    endif;

    if offer != NO_COMMAND then
      take_command(offer);
    endif;
  endrule;
endruleset;

procedure clear_engine();
begin
  undefine engine;
  for b: bank_t do
    for r: row_t do
      for s: slot_t do
        engine.table.bucket[b][r][s].valid := false;
      endfor;
    endfor;
  endfor;
  for u: unit_t do
    engine.table.count[u] := 0;
    engine.table.used[u] := false;
    engine.table.store[u] := JUNK;
  endfor;
  engine.depth := 0;
  engine.count_busy := false;
  engine.search_busy := false;
  engine.free_sent.valid := false;
  engine.free_held.valid := false;
  issued := 0;
end;

-- Place a template as an install run alone would
procedure place(t: template_t; base: unit_t);
var rows: row_pair_t;
var b: bank_t;
var s: slot_t;
begin
  for k: bank_t do
    rows[k] := engine.table.bucket[k][bucket_row(t, k)];
  endfor;
  b := place_bank(rows);
  s := free_slot(rows[b]);
  alias e: engine.table.bucket[b][bucket_row(t, b)][s] do
    e.valid := true;
    e.index := base;
    e.size := template_size(t);
    e.signature := signature(t);
    e.template := t;
  endalias;
  for u: unit_t do
    if covers(base, template_size(t), u) then
      engine.table.used[u] := true;
      engine.table.store[u] := t;
    endif;
  endfor;
  engine.table.count[base] := 1;
end;

startstate "empty table"
begin
  clear_engine();
  reference := engine.table;
endstartstate;

-- Start with the delete of unit 0 taken, to keep the run short
startstate "full table of single units, delete of unit 0 taken"
begin
  clear_engine();
  place(TA, 0);
  place(TB, 1);
  place(TC, 2);
  reference := engine.table;
  take_command(DELETE_0);
endstartstate;

startstate "full table with a pair"
begin
  clear_engine();
  place(TD, 0);
  place(TA, 2);
  reference := engine.table;
  issued := 1;
endstartstate;

-- Table checks
invariant "no two entries hold equal templates"
  forall b1: bank_t do forall r1: row_t do forall s1: slot_t do
  forall b2: bank_t do forall r2: row_t do forall s2: slot_t do
    (b1 = b2 & r1 = r2 & s1 = s2)
    | !engine.table.bucket[b1][r1][s1].valid | !engine.table.bucket[b2][r2][s2].valid
    | engine.table.bucket[b1][r1][s1].template != engine.table.bucket[b2][r2][s2].template
  endforall endforall endforall endforall endforall endforall;

-- A freeing delete may hand its run back before its entry removal lands,
-- so a locked row can still name a unit that a new template holds.
invariant "no two unlocked entries overlap"
  forall b1: bank_t do forall r1: row_t do forall s1: slot_t do
  forall b2: bank_t do forall r2: row_t do forall s2: slot_t do
    (b1 = b2 & r1 = r2 & s1 = s2)
    | !engine.table.bucket[b1][r1][s1].valid | !engine.table.bucket[b2][r2][s2].valid
    | !isundefined(engine.lock_owner[b1][r1]) | !isundefined(engine.lock_owner[b2][r2])
    | !overlap(engine.table.bucket[b1][r1][s1].index, engine.table.bucket[b1][r1][s1].size,
               engine.table.bucket[b2][r2][s2].index, engine.table.bucket[b2][r2][s2].size)
  endforall endforall endforall endforall endforall endforall;

invariant "unlocked entry has its run, count and template"
  forall b: bank_t do forall r: row_t do forall s: slot_t do
    !engine.table.bucket[b][r][s].valid | !isundefined(engine.lock_owner[b][r])
    | (run_used(engine.table.used, engine.table.bucket[b][r][s].index, engine.table.bucket[b][r][s].size)
       & engine.table.count[engine.table.bucket[b][r][s].index] > 0
       & read_run(engine.table, engine.table.bucket[b][r][s].index, engine.table.bucket[b][r][s].size)
         = engine.table.bucket[b][r][s].template)
  endforall endforall endforall;

invariant "idle table matches command order"
  engine.depth > 0 | frees_on_way() | engine.table = reference;

liveness "every command answered"
  issued = COMMANDS & engine.depth = 0 & !frees_on_way();

-- Collisions the run must reach
cover "two installs want the last free run, the older one comparing"
  (exists u: unit_t do !engine.table.used[u] endexists)
  & (forall u1: unit_t do forall u2: unit_t do
       u1 = u2 | engine.table.used[u1] | engine.table.used[u2]
     endforall endforall)
  & exists c1: context_t do exists c2: context_t do
      c1 < c2 & c2 < engine.depth
      & engine.context[c1].op = INSTALL & engine.context[c2].op = INSTALL
      & engine.context[c1].size = 0 & engine.context[c2].size = 0
      & (engine.context[c1].phase = COMPARE_WAIT | engine.context[c1].phase = COMPARE)
      & engine.context[c2].phase = SEARCH_WAIT
    endexists endexists;

cover "install and delete of one template in flight"
  exists c1: context_t do exists c2: context_t do
    c1 < engine.depth & c2 < engine.depth
    & engine.context[c1].op = INSTALL & engine.context[c1].phase != DONE
    & engine.context[c2].op = DELETE
    & (engine.context[c2].phase = LOCK_WAIT | engine.context[c2].phase = ROWS_READ
       | engine.context[c2].phase = COUNTING | engine.context[c2].phase = WRITING)
    & engine.context[c2].template = engine.context[c1].template
  endexists endexists;

cover "two templates update one count row"
  engine.count_busy
  & exists c: context_t do
      c < engine.depth & engine.context[c].count_request
      & engine.context[c].index != engine.context[engine.count_owner].index
    endexists;

cover "delete names a unit that an older install took from another template"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < engine.depth
    & engine.context[c1].op = INSTALL & engine.context[c1].phase = WRITING
    & engine.context[c2].op = DELETE & engine.context[c2].phase = ORDER_WAIT
    & engine.context[c2].index = engine.context[c1].index
    & engine.context[c2].size = engine.context[c1].size
    & engine.table.store[engine.context[c1].index] != JUNK
    & engine.table.store[engine.context[c1].index] != engine.context[c1].template
  endexists endexists;

cover "install waits for an older delete"
  exists c: context_t do c < engine.depth & engine.context[c].phase = RETRY_WAIT endexists;

cover "count saturates"
  exists c: context_t do
    c < engine.depth & engine.context[c].phase = DONE & engine.context[c].status = SATURATED
  endexists;

cover "delete reads while an older install has no run"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < engine.depth
    & engine.context[c1].op = INSTALL & !engine.context[c1].run_settled
    & engine.context[c2].op = DELETE & engine.context[c2].phase = COUNT_CHECK
  endexists endexists;

cover "younger delete ready to free while an older install searches"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < engine.depth
    & engine.context[c1].op = INSTALL
    & (engine.context[c1].phase = SEARCH_WAIT | engine.context[c1].phase = SEARCHING
       | engine.context[c1].phase = RETRY_WAIT)
    & engine.context[c2].op = DELETE & engine.context[c2].free_wanted
  endexists endexists;

cover "delete waits for a free on its way while an older install has no run"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < engine.depth
    & engine.context[c1].op = INSTALL & !engine.context[c1].run_settled
    & engine.context[c2].op = DELETE & engine.context[c2].phase = ORDER_WAIT
    & run_used(engine.table.used, engine.context[c2].index, engine.context[c2].size)
    & !older_delete_overlaps(engine, c2)
    & (free_overlaps(engine.free_sent, engine.context[c2].index, engine.context[c2].size)
       | free_overlaps(engine.free_held, engine.context[c2].index, engine.context[c2].size))
  endexists endexists;

cover "two deletes of overlapping runs"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < engine.depth
    & engine.context[c1].op = DELETE & engine.context[c2].op = DELETE
    & engine.context[c1].phase != ORDER_WAIT & engine.context[c1].phase != DONE
    & engine.context[c2].phase = ORDER_WAIT
    & engine.context[c1].size != engine.context[c2].size
    & overlap(engine.context[c1].index, engine.context[c1].size,
              engine.context[c2].index, engine.context[c2].size)
  endexists endexists;

cover "delete of a run with a template starting inside it"
  exists c: context_t do
    c < engine.depth & engine.context[c].phase = COUNT_CHECK
    & !isundefined(engine.context[c].count_answer)
    & engine.context[c].count_answer != 0 & engine.context[c].count_inner
  endexists;

cover "two deletes ready to free in one cycle"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < engine.depth
    & engine.context[c1].op = DELETE & engine.context[c2].op = DELETE
    & engine.context[c1].free_wanted & engine.context[c2].free_wanted
    & older_installs_settled(engine, c2)
  endexists endexists;
