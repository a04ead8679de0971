-- Install engine command protocol

const
  CONTEXTS: 3;
  COMMANDS: 4;
  UNITS: 2;
  ROWS: 2;
  ENTRIES: 2;
  POSITIONS: 4;
  CAP: 2;

  -- Rule left out for a negative run: 0 none, 1 to 6 the command order
  -- rules, 7 one count update at a time, 8 the no-run check made when the
  -- answer arrives instead of when the search starts, 9 rule 5b without
  -- the free on its way to the map, 10 rule 5b with an install's run taken
  -- from its index only, 12 rule 5b without the older deletes, 13 rule 5b
  -- without the map.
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

  -- JUNK is store content that no command wrote. TD takes two units.
  template_t: enum { JUNK, TA, TB, TC, TD };
  op_t: enum { INSTALL, DELETE };
  status_t: enum { NEW, DUPLICATE, RELEASED, FREED, FULL, BUCKET_FULL,
                   NOT_FOUND, SATURATED };
  port_t: enum { BUCKET_PORT, STORE_PORT, COUNT_PORT, ALLOCATOR_PORT };
  kind_t: enum { READ_ROWS, ROWS_DATA, WRITE_ENTRY, ENTRY_WRITTEN,
                 READ_UNIT, UNIT_DATA, WRITE_UNIT, UNIT_WRITTEN,
                 UPDATE_COUNT, COUNT_UPDATED,
                 FIND_RUN, RUN_FOUND, NO_RUN };
  count_op_t: enum { INCREMENT, DECREMENT, SET_ONE, READ_ONLY };
  phase_t: enum { ORDER_WAIT, COUNT_CHECK, UNIT_READ, LOCK_WAIT, ROWS_READ,
                  COMPARE_READ, SEARCH_WAIT, SEARCH, RETRY_WAIT, COUNTING,
                  WRITING, DONE };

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

  -- A port carries one request, then its answer, in the same slot
  message_t: record
    kind: kind_t;
    unit: unit_t;
    size: size_t;
    template: template_t;
    count_op: count_op_t;
    count: count_t;
    inner: boolean;
    bank: bank_t;
    slot: slot_t;
    valid: boolean;
  end;

  context_record_t: record
    op: op_t;
    template: template_t;
    index: unit_t;
    size: size_t;
    row: array [bank_t] of row_t;
    phase: phase_t;
    status: status_t;
    locked: boolean;
    has_locked: boolean;
    run_settled: boolean;
    writes_settled: boolean;
    older_delete: boolean;
    rows: row_pair_t;
    cursor: position_t;
    bank: bank_t;
    slot: slot_t;
    free_wanted: boolean;
    pending: array [port_t] of boolean;
    channel: array [port_t] of message_t;
    count_read: boolean;
    count_copy: count_row_t;
  end;

  table_t: record
    bucket: bucket_table_t;
    count: count_row_t;
    used: map_t;
    store: array [unit_t] of template_t;
  end;

var
  table: table_t;
  reference: table_t;
  transit: array [0..1] of free_t;
  lock_owner: array [bank_t] of array [row_t] of context_t;
  context: array [context_t] of context_record_t;
  depth: depth_t;
  issued: issued_t;

-- TA and TC share rows and signature, TB uses the other rows, and TD
-- shares its rows with the rehash of content that no command wrote
function bucket_row(template: template_t; bank: bank_t): row_t;
begin
  switch template
  case TB:
    return 1;
  case TD, JUNK:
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

-- Context 0 is the oldest command in flight
function older_installs_settled(c: context_t): boolean;
begin
  return forall o: context_t do
    o >= c | context[o].op = DELETE | context[o].run_settled
  endforall;
end;

function older_writes_settled(c: context_t): boolean;
begin
  return forall o: context_t do
    o >= c | context[o].op = DELETE | context[o].writes_settled
  endforall;
end;

function older_all_locked(c: context_t): boolean;
begin
  return forall o: context_t do
    o >= c | context[o].has_locked
  endforall;
end;

function older_delete_in_flight(c: context_t): boolean;
begin
  return exists o: context_t do
    o < c & context[o].op = DELETE & context[o].phase != DONE
  endexists;
end;

function older_delete_overlaps(c: context_t): boolean;
begin
  return exists o: context_t do
    o < c & context[o].op = DELETE & context[o].phase != DONE
    & overlap(context[o].index, context[o].size, context[c].index, context[c].size)
  endexists;
end;

function transit_overlaps(base: unit_t; size: size_t): boolean;
begin
  return exists i: 0..1 do
    transit[i].valid & overlap(transit[i].base, transit[i].size, base, size)
  endexists;
end;

function transit_empty(): boolean;
begin
  return !transit[0].valid;
end;

-- An install holds its run from the allocator's answer, before its index loads
function older_install_holds(c: context_t): boolean;
begin
  return exists o: context_t do
    o < c & context[o].op = INSTALL
    & ((context[o].phase = WRITING
        & overlap(context[o].index, context[o].size, context[c].index, context[c].size))
       | (DROP_RULE != 10 & context[o].phase = SEARCH
          & !isundefined(context[o].channel[ALLOCATOR_PORT].kind)
          & context[o].channel[ALLOCATOR_PORT].kind = RUN_FOUND
          & overlap(context[o].channel[ALLOCATOR_PORT].unit, context[o].size,
                    context[c].index, context[c].size)))
  endexists;
end;

function delete_may_read(c: context_t): boolean;
begin
  if DROP_RULE = 5 | older_writes_settled(c) then return true; endif;
  return (DROP_RULE = 13 | run_used(table.used, context[c].index, context[c].size))
         & (DROP_RULE = 12 | !older_delete_overlaps(c))
         & (DROP_RULE = 9 | !transit_overlaps(context[c].index, context[c].size))
         & !older_install_holds(c);
end;

function free_ready(c: context_t): boolean;
begin
  return c < depth & context[c].phase = WRITING & context[c].free_wanted
         & (DROP_RULE = 2 | older_installs_settled(c));
end;

function count_busy(): boolean;
begin
  return exists o: context_t do
    o < depth & context[o].count_read
  endexists;
end;

function in_flight(): boolean;
begin
  return depth > 0 | !transit_empty();
end;

function is_request(kind: kind_t): boolean;
begin
  switch kind
  case READ_ROWS, WRITE_ENTRY, READ_UNIT, WRITE_UNIT, UPDATE_COUNT, FIND_RUN:
    return true;
  else
    return false;
  endswitch;
end;

function request_waiting(c: context_t; port: port_t): boolean;
begin
  return !isundefined(context[c].channel[port].kind) & is_request(context[c].channel[port].kind);
end;

function answer_waiting(c: context_t; port: port_t): boolean;
begin
  return !isundefined(context[c].channel[port].kind) & !is_request(context[c].channel[port].kind);
end;

procedure send(c: context_t; port: port_t; m: message_t);
begin
  assert !context[c].pending[port] "second request on a busy port";
  context[c].channel[port] := m;
  context[c].pending[port] := true;
end;

procedure answer(c: context_t; port: port_t; m: message_t);
begin
  context[c].channel[port] := m;
end;

procedure release_locks(c: context_t);
begin
  if context[c].locked then
    for b: bank_t do
      undefine lock_owner[b][context[c].row[b]];
    endfor;
    context[c].locked := false;
  endif;
end;

procedure finish(c: context_t; status: status_t);
begin
  release_locks(c);
  alias x: context[c] do
    x.status := status;
    x.phase := DONE;
    x.run_settled := true;
    x.writes_settled := true;
    x.has_locked := true;
    undefine x.rows;
    undefine x.cursor;
    undefine x.bank;
    undefine x.slot;
    undefine x.older_delete;
    undefine x.count_copy;
    if status = FULL | status = BUCKET_FULL then
      x.index := 0;
    endif;
  endalias;
end;

procedure try_finish(c: context_t);
begin
  alias x: context[c] do
    if x.phase = WRITING & !x.free_wanted
       & forall p: port_t do !x.pending[p] endforall then
      finish(c, x.status);
    endif;
  endalias;
end;

procedure request_unit(c: context_t; u: unit_t);
var m: message_t;
begin
  undefine m;
  m.kind := READ_UNIT;
  m.unit := u;
  m.size := context[c].size;
  send(c, STORE_PORT, m);
end;

procedure request_count(c: context_t; op: count_op_t);
var m: message_t;
begin
  undefine m;
  m.kind := UPDATE_COUNT;
  m.unit := context[c].index;
  m.size := context[c].size;
  m.count_op := op;
  send(c, COUNT_PORT, m);
end;

-- A free still on its way was handed over by an older delete
procedure request_search(c: context_t);
var m: message_t;
begin
  undefine m;
  m.kind := FIND_RUN;
  m.size := context[c].size;
  context[c].older_delete := older_delete_in_flight(c) | !transit_empty();
  context[c].phase := SEARCH;
  send(c, ALLOCATOR_PORT, m);
end;

-- Compare the next candidate or decide that none is equal
procedure compare_next(c: context_t);
begin
  alias x: context[c] do
    if x.cursor < POSITIONS then
      request_unit(c, x.rows[position_bank(x.cursor)][position_slot(x.cursor)].index);
      x.phase := COMPARE_READ;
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

procedure start_writes(c: context_t);
var m: message_t;
begin
  alias x: context[c] do
    undefine m;
    m.kind := WRITE_UNIT;
    m.unit := x.index;
    m.size := x.size;
    m.template := x.template;
    send(c, STORE_PORT, m);

    undefine m;
    m.kind := WRITE_ENTRY;
    m.bank := x.bank;
    m.slot := x.slot;
    m.valid := true;
    m.unit := x.index;
    m.size := x.size;
    m.template := x.template;
    send(c, BUCKET_PORT, m);

    request_count(c, SET_ONE);
    x.status := NEW;
    x.phase := WRITING;
  endalias;
end;

-- Handle one answer from the table
procedure receive(c: context_t; port: port_t);
var m: message_t;
var p: position_t;
var w: message_t;
begin
  m := context[c].channel[port];
  undefine context[c].channel[port];
  context[c].pending[port] := false;

  alias x: context[c] do
    switch m.kind
    case ROWS_DATA:
      assert x.phase = ROWS_READ "rows not expected";
      if x.op = INSTALL then
        x.cursor := next_candidate(x.rows, signature(x.template), x.size, 0);
        compare_next(c);
      else
        p := find_entry(x.rows, x.index, x.size);
        if p = POSITIONS then
          finish(c, NOT_FOUND);
        else
          x.bank := position_bank(p);
          x.slot := position_slot(p);
          undefine x.rows;
          request_count(c, DECREMENT);
          x.phase := COUNTING;
        endif;
      endif;

    case UNIT_DATA:
      if x.phase = UNIT_READ then
        x.template := m.template;
        for b: bank_t do
          x.row[b] := bucket_row(m.template, b);
        endfor;
        x.phase := LOCK_WAIT;
      elsif x.phase = COMPARE_READ then
        if m.template = x.template then
          x.index := x.rows[position_bank(x.cursor)][position_slot(x.cursor)].index;
          undefine x.rows;
          undefine x.cursor;
          x.run_settled := true;
          request_count(c, INCREMENT);
          x.phase := COUNTING;
        else
          x.cursor := next_candidate(x.rows, signature(x.template), x.size, x.cursor + 1);
          compare_next(c);
        endif;
      else
        error "store data not expected";
      endif;

    -- A zero count, or a template starting inside the run, ends the
    -- delete before it reads the store, which may never have been written.
    case COUNT_UPDATED:
      if x.phase = COUNT_CHECK then
        if m.count = 0 | m.inner then
          finish(c, NOT_FOUND);
        else
          request_unit(c, x.index);
          x.phase := UNIT_READ;
        endif;
      elsif x.phase = WRITING then
        if DROP_RULE = 6 then
          release_locks(c);
        endif;
        try_finish(c);
      elsif x.phase = COUNTING & x.op = INSTALL then
        if m.count = CAP then
          finish(c, SATURATED);
        else
          finish(c, DUPLICATE);
        endif;
      elsif x.phase = COUNTING then
        if m.count = 1 then
          undefine w;
          w.kind := WRITE_ENTRY;
          w.bank := x.bank;
          w.slot := x.slot;
          w.valid := false;
          send(c, BUCKET_PORT, w);
          x.free_wanted := true;
          x.status := FREED;
          x.phase := WRITING;
          if DROP_RULE = 6 then
            release_locks(c);
          endif;
        else
          finish(c, RELEASED);
        endif;
      else
        error "count answer not expected";
      endif;

    case ENTRY_WRITTEN, UNIT_WRITTEN:
      assert x.phase = WRITING "write acknowledge not expected";
      try_finish(c);

    case RUN_FOUND:
      assert x.phase = SEARCH "run not expected";
      x.index := m.unit;
      x.run_settled := true;
      undefine x.older_delete;
      start_writes(c);

    case NO_RUN:
      assert x.phase = SEARCH "no-run answer not expected";
      if DROP_RULE = 3 then
        finish(c, FULL);
      elsif DROP_RULE = 8 & older_delete_in_flight(c) then
        x.phase := RETRY_WAIT;
      elsif DROP_RULE != 8 & x.older_delete then
        x.phase := RETRY_WAIT;
      else
        finish(c, FULL);
      endif;

    else
      error "answer not expected";
    endswitch;
  endalias;
end;

-- Check a result against the command run alone
procedure check_result(c: context_t);
var b: bank_t;
var s: slot_t;
var found: boolean;
var rows: row_pair_t;
var expected: status_t;
var expected_index: unit_t;
begin
  alias x: context[c]; r: reference do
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

procedure take(op: op_t);
begin
  alias x: context[depth] do
    x.op := op;
    x.locked := false;
    x.has_locked := false;
    x.free_wanted := false;
    x.count_read := false;
    for p: port_t do
      x.pending[p] := false;
    endfor;
  endalias;
  depth := depth + 1;
  issued := issued + 1;
end;

-- Commands
ruleset t: template_t do
  rule "take install"
    issued < COMMANDS & depth < CONTEXTS & t != JUNK
  ==>
  begin
    alias x: context[depth] do
      undefine x;
      x.template := t;
      x.size := template_size(t);
      for b: bank_t do
        x.row[b] := bucket_row(t, b);
      endfor;
      x.phase := LOCK_WAIT;
      x.run_settled := false;
      x.writes_settled := false;
    endalias;
    take(INSTALL);
  endrule;
endruleset;

ruleset u: unit_t; size: size_t do
  rule "take delete"
    issued < COMMANDS & depth < CONTEXTS & run_fits(u, size)
  ==>
  begin
    alias x: context[depth] do
      undefine x;
      x.index := u;
      x.size := size;
      x.phase := ORDER_WAIT;
      x.run_settled := true;
      x.writes_settled := true;
    endalias;
    take(DELETE);
  endrule;
endruleset;

-- Context steps
ruleset c: context_t do
  rule "start delete"
    c < depth & context[c].phase = ORDER_WAIT & delete_may_read(c)
  ==>
  begin
    request_count(c, READ_ONLY);
    context[c].phase := COUNT_CHECK;
  endrule;

  rule "take row locks"
    c < depth & context[c].phase = LOCK_WAIT
    & (DROP_RULE = 1 | older_all_locked(c))
    & forall b: bank_t do isundefined(lock_owner[b][context[c].row[b]]) endforall
  ==>
  var m: message_t;
  begin
    for b: bank_t do
      lock_owner[b][context[c].row[b]] := c;
    endfor;
    context[c].locked := true;
    context[c].has_locked := true;
    undefine m;
    m.kind := READ_ROWS;
    send(c, BUCKET_PORT, m);
    context[c].phase := ROWS_READ;
  endrule;

  rule "search free map"
    c < depth & context[c].phase = SEARCH_WAIT
    & (DROP_RULE = 4 | older_installs_settled(c))
  ==>
  begin
    request_search(c);
  endrule;

  rule "search again"
    c < depth & context[c].phase = RETRY_WAIT & !older_delete_in_flight(c)
  ==>
  begin
    request_search(c);
  endrule;

  -- Frees leave one at a time, oldest first, into the two free registers
  rule "hand over free"
    free_ready(c) & !transit[1].valid
    & forall o: context_t do o >= c | !free_ready(o) endforall
  ==>
  begin
    if transit[0].valid then
      transit[1].valid := true;
      transit[1].base := context[c].index;
      transit[1].size := context[c].size;
    else
      transit[0].valid := true;
      transit[0].base := context[c].index;
      transit[0].size := context[c].size;
    endif;
    context[c].free_wanted := false;
    try_finish(c);
  endrule;

  ruleset port: port_t do
    rule "receive answer"
      c < depth & answer_waiting(c, port)
    ==>
    begin
      receive(c, port);
    endrule;
  endruleset;
endruleset;

-- Table side
ruleset c: context_t do
  rule "bucket table"
    c < depth & request_waiting(c, BUCKET_PORT)
  ==>
  var m: message_t;
  var a: message_t;
  begin
    m := context[c].channel[BUCKET_PORT];
    undefine a;
    alias x: context[c] do
      switch m.kind
      case READ_ROWS:
        a.kind := ROWS_DATA;
        for b: bank_t do
          x.rows[b] := table.bucket[b][x.row[b]];
        endfor;
      case WRITE_ENTRY:
        assert !isundefined(lock_owner[m.bank][x.row[m.bank]])
               & lock_owner[m.bank][x.row[m.bank]] = c
               "bucket row written without its lock";
        if m.valid then
          assert !table.bucket[m.bank][x.row[m.bank]][m.slot].valid "entry written over a live entry";
          alias e: table.bucket[m.bank][x.row[m.bank]][m.slot] do
            e.valid := true;
            e.index := m.unit;
            e.size := m.size;
            e.signature := signature(m.template);
            e.template := m.template;
          endalias;
        else
          assert table.bucket[m.bank][x.row[m.bank]][m.slot].valid "empty entry removed";
          undefine table.bucket[m.bank][x.row[m.bank]][m.slot];
          table.bucket[m.bank][x.row[m.bank]][m.slot].valid := false;
        endif;
        a.kind := ENTRY_WRITTEN;
      else
        error "bucket table: request not expected";
      endswitch;
    endalias;
    answer(c, BUCKET_PORT, a);
  endrule;

  rule "template store"
    c < depth & request_waiting(c, STORE_PORT)
  ==>
  var m: message_t;
  var a: message_t;
  begin
    m := context[c].channel[STORE_PORT];
    undefine a;
    switch m.kind
    case READ_UNIT:
      a.kind := UNIT_DATA;
      a.template := read_run(table, m.unit, m.size);
    case WRITE_UNIT:
      assert run_used(table.used, m.unit, m.size) "store write to a free unit";
      for u: unit_t do
        if covers(m.unit, m.size, u) then
          table.store[u] := m.template;
        endif;
      endfor;
      a.kind := UNIT_WRITTEN;
    else
      error "store: request not expected";
    endswitch;
    answer(c, STORE_PORT, a);
  endrule;

  -- Read half of a count update
  rule "count read"
    c < depth & request_waiting(c, COUNT_PORT)
    & !context[c].count_read & (DROP_RULE = 7 | !count_busy())
  ==>
  begin
    assert context[c].channel[COUNT_PORT].kind = UPDATE_COUNT "count table: request not expected";
    context[c].count_copy := table.count;
    context[c].count_read := true;
  endrule;

  -- Write half of a count update
  rule "count write"
    c < depth & context[c].count_read
  ==>
  var m: message_t;
  var a: message_t;
  var row: count_row_t;
  var old: count_t;
  begin
    m := context[c].channel[COUNT_PORT];
    row := context[c].count_copy;
    old := row[m.unit];
    undefine a;
    switch m.count_op
    case INCREMENT:
      assert old != 0 "count of a dead template incremented";
      if old != CAP then row[m.unit] := old + 1; endif;
    case DECREMENT:
      assert old != 0 "count of a dead template decremented";
      if old != CAP then row[m.unit] := old - 1; endif;
    case SET_ONE:
      assert old = 0 "count of a new template not zero";
      row[m.unit] := 1;
    case READ_ONLY:
      a.inner := exists u: unit_t do covers(m.unit, m.size, u) & u != m.unit & row[u] != 0 endexists;
    endswitch;
    if m.count_op != READ_ONLY then
      table.count := row;
    endif;
    context[c].count_read := false;
    undefine context[c].count_copy;
    a.kind := COUNT_UPDATED;
    a.count := old;
    answer(c, COUNT_PORT, a);
  endrule;

  rule "allocator"
    c < depth & request_waiting(c, ALLOCATOR_PORT)
  ==>
  var m: message_t;
  var a: message_t;
  begin
    m := context[c].channel[ALLOCATOR_PORT];
    undefine a;
    assert m.kind = FIND_RUN "allocator: request not expected";
    a.kind := NO_RUN;
    for u: unit_t do
      if a.kind = NO_RUN & run_fits(u, m.size) & run_free(table.used, u, m.size) then
        a.kind := RUN_FOUND;
        a.unit := u;
        for v: unit_t do
          if covers(u, m.size, v) then
            table.used[v] := true;
          endif;
        endfor;
      endif;
    endfor;
    answer(c, ALLOCATOR_PORT, a);
  endrule;
endruleset;

-- A free reaches the map some time after it leaves its context
rule "free reaches the map"
  transit[0].valid
==>
begin
  for u: unit_t do
    if covers(transit[0].base, transit[0].size, u) then
      assert table.used[u] "free of a free unit";
      table.used[u] := false;
    endif;
  endfor;
  transit[0] := transit[1];
  undefine transit[1];
  transit[1].valid := false;
endrule;

-- Results leave in command order
rule "retire result"
  depth > 0 & context[0].phase = DONE
==>
begin
  assert forall p: port_t do
    !context[0].pending[p] & isundefined(context[0].channel[p].kind)
  endforall "message left for a retired context";
  assert !context[0].locked "locks held at retirement";
  check_result(0);

  for i := 0 to CONTEXTS - 2 do
    context[i] := context[i + 1];
  endfor;
  undefine context[CONTEXTS - 1];
  for b: bank_t do
    for r: row_t do
      if !isundefined(lock_owner[b][r]) then
        assert lock_owner[b][r] != 0 "lock owned by a retired context";
        lock_owner[b][r] := lock_owner[b][r] - 1;
      endif;
    endfor;
  endfor;
  depth := depth - 1;
endrule;

startstate "empty table"
begin
  for b: bank_t do
    for r: row_t do
      for s: slot_t do
        undefine table.bucket[b][r][s];
        table.bucket[b][r][s].valid := false;
      endfor;
    endfor;
  endfor;
  for u: unit_t do
    table.count[u] := 0;
    table.used[u] := false;
    table.store[u] := JUNK;
  endfor;
  reference := table;
  undefine transit;
  for i: 0..1 do
    transit[i].valid := false;
  endfor;
  undefine lock_owner;
  undefine context;
  depth := 0;
  issued := 0;
endstartstate;

-- Table checks
invariant "no two entries hold equal templates"
  forall b1: bank_t do forall r1: row_t do forall s1: slot_t do
  forall b2: bank_t do forall r2: row_t do forall s2: slot_t do
    (b1 = b2 & r1 = r2 & s1 = s2)
    | !table.bucket[b1][r1][s1].valid | !table.bucket[b2][r2][s2].valid
    | table.bucket[b1][r1][s1].template != table.bucket[b2][r2][s2].template
  endforall endforall endforall endforall endforall endforall;

-- A freeing delete may hand its run back before its entry removal lands,
-- so a locked row can still name a unit that a new template holds.
invariant "no two unlocked entries overlap"
  forall b1: bank_t do forall r1: row_t do forall s1: slot_t do
  forall b2: bank_t do forall r2: row_t do forall s2: slot_t do
    (b1 = b2 & r1 = r2 & s1 = s2)
    | !table.bucket[b1][r1][s1].valid | !table.bucket[b2][r2][s2].valid
    | !isundefined(lock_owner[b1][r1]) | !isundefined(lock_owner[b2][r2])
    | !overlap(table.bucket[b1][r1][s1].index, table.bucket[b1][r1][s1].size,
               table.bucket[b2][r2][s2].index, table.bucket[b2][r2][s2].size)
  endforall endforall endforall endforall endforall endforall;

invariant "unlocked entry has its run, count and template"
  forall b: bank_t do forall r: row_t do forall s: slot_t do
    !table.bucket[b][r][s].valid | !isundefined(lock_owner[b][r])
    | (run_used(table.used, table.bucket[b][r][s].index, table.bucket[b][r][s].size)
       & table.count[table.bucket[b][r][s].index] > 0
       & read_run(table, table.bucket[b][r][s].index, table.bucket[b][r][s].size)
         = table.bucket[b][r][s].template)
  endforall endforall endforall;

invariant "idle table matches command order"
  in_flight() | table = reference;

liveness "every command answered"
  issued = COMMANDS & !in_flight();

-- Collisions the run must reach
cover "two installs want the last free run, the older one comparing"
  table.used[0] != table.used[1]
  & exists c1: context_t do exists c2: context_t do
      c1 < c2 & c2 < depth
      & context[c1].op = INSTALL & context[c2].op = INSTALL
      & context[c1].size = 0 & context[c2].size = 0
      & context[c1].phase = COMPARE_READ & context[c2].phase = SEARCH_WAIT
    endexists endexists;

cover "install and delete of one template in flight"
  exists c1: context_t do exists c2: context_t do
    c1 < depth & c2 < depth
    & context[c1].op = INSTALL & context[c1].phase != DONE
    & context[c2].op = DELETE
    & (context[c2].phase = LOCK_WAIT | context[c2].phase = ROWS_READ
       | context[c2].phase = COUNTING | context[c2].phase = WRITING)
    & context[c2].template = context[c1].template
  endexists endexists;

cover "two templates update one count row"
  exists c1: context_t do exists c2: context_t do
    c1 < depth & c2 < depth & context[c1].count_read
    & request_waiting(c2, COUNT_PORT) & !context[c2].count_read
    & context[c1].channel[COUNT_PORT].unit != context[c2].channel[COUNT_PORT].unit
  endexists endexists;

cover "delete names a unit that an older install took from another template"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < depth
    & context[c1].op = INSTALL & context[c1].phase = WRITING
    & context[c2].op = DELETE & context[c2].phase = ORDER_WAIT
    & context[c2].index = context[c1].index
    & context[c2].size = context[c1].size
    & table.store[context[c1].index] != JUNK
    & table.store[context[c1].index] != context[c1].template
  endexists endexists;

cover "install waits for an older delete"
  exists c: context_t do c < depth & context[c].phase = RETRY_WAIT endexists;

cover "count saturates"
  exists c: context_t do c < depth & context[c].phase = DONE & context[c].status = SATURATED endexists;

cover "delete reads while an older install has no run"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < depth
    & context[c1].op = INSTALL & !context[c1].run_settled
    & context[c2].op = DELETE & context[c2].phase = COUNT_CHECK
  endexists endexists;

cover "younger delete ready to free while an older install searches"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < depth
    & context[c1].op = INSTALL
    & (context[c1].phase = SEARCH_WAIT | context[c1].phase = SEARCH
       | context[c1].phase = RETRY_WAIT)
    & context[c2].op = DELETE & context[c2].free_wanted
  endexists endexists;

cover "delete waits for a free on its way while an older install has no run"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < depth
    & context[c1].op = INSTALL & !context[c1].run_settled
    & context[c2].op = DELETE & context[c2].phase = ORDER_WAIT
    & run_used(table.used, context[c2].index, context[c2].size)
    & !older_delete_overlaps(c2)
    & transit_overlaps(context[c2].index, context[c2].size)
  endexists endexists;

cover "two deletes of overlapping runs"
  exists c1: context_t do exists c2: context_t do
    c1 < c2 & c2 < depth
    & context[c1].op = DELETE & context[c2].op = DELETE
    & context[c1].phase != ORDER_WAIT & context[c1].phase != DONE
    & context[c2].phase = ORDER_WAIT
    & context[c1].size != context[c2].size
    & overlap(context[c1].index, context[c1].size, context[c2].index, context[c2].size)
  endexists endexists;

cover "delete of a run with a template starting inside it"
  exists c: context_t do
    c < depth & context[c].phase = COUNT_CHECK & answer_waiting(c, COUNT_PORT)
    & context[c].channel[COUNT_PORT].count != 0 & context[c].channel[COUNT_PORT].inner
  endexists;
