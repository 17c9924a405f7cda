const
  PORTS: 2;
  ROWS: 2;
  ENTRIES: 2;
  GENERATIONS: 2;
  WAITERS: 2;
  COMPLETIONS: 2;

  -- the writer of this row waits for a lookup answer to this port
  DEPENDENT_ROW: 1;
  READER_PORT: 1;
  RESET_PORT: 0;

  -- 0 is the design; 1 to 6 enable a known defect (see README)
  DEFECT: 0;

  -- true lets a commit bring back a generation that is still carried
  ALIASING: false;

  -- false starts a fill for a lookup of an old generation, at the new table
  FILL_GENERATION_CHECK: true;

type
  port_t: 0..PORTS-1;
  row_t: 0..ROWS-1;
  count_t: 0..ROWS;
  height_t: 1..ROWS;
  entry_t: 0..ENTRIES-1;
  fill_t: 0..ENTRIES;
  generation_t: 0..GENERATIONS-1;

  -- commits since the generation was taken; GENERATIONS marks anything older
  age_t: 0..GENERATIONS;
  completion_t: 0..COMPLETIONS-1;

  phase_t: enum {
    idle,
    watermark,
    crossbar,
    waiter,
    answered,
    payload_request,
    payload_read
  };

  entry_r: record
    phase: phase_t;
    row: row_t;
    generation: generation_t;
    age: age_t;
    failed: boolean;
    orphan: boolean;
  end;

  line_r: record
    valid: boolean;
    generation: generation_t;
    age: age_t;
  end;

  tracker_r: record
    busy: boolean;
    row: row_t;
    generation: generation_t;
    age: age_t;
  end;

  completion_r: record
    valid: boolean;
    row: row_t;
    generation: generation_t;
    age: age_t;
  end;

  read_r: record
    valid: boolean;
    row: row_t;
  end;

var
  -- frame table and watermarks
  generation: generation_t;
  height: height_t;
  count: count_t;
  window: array [row_t] of boolean;
  slot_error: boolean;

  -- ports and their stubs
  ready: array [port_t] of boolean;
  grant: array [port_t] of boolean;
  entries: array [port_t] of array [entry_t] of entry_r;

  -- cache bank
  lines: array [row_t] of line_r;
  tracker: tracker_r;

  -- AXI read channel, fill (ID 8) and payload (ID port)
  fill_read: boolean;
  payload_reads: array [port_t] of array [entry_t] of read_r;

  -- write path
  completions: array [completion_t] of completion_r;
  written: array [row_t] of boolean;
  reader_answered: boolean;

  -- no more commits or port resets once set; liveness is judged from here
  quiet: boolean;

function older(age: age_t): age_t;
begin
  if age < GENERATIONS then
    return age + 1;
  end;
  return age;
end;

function delivered(phase: phase_t): boolean;
begin
  return phase = payload_request | phase = payload_read;
end;

function waiter_count(): fill_t;
var n: fill_t;
begin
  n := 0;
  for p: port_t do
    for e: entry_t do
      if entries[p][e].phase = waiter then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a commit must not bring back a generation that something still carries
function generation_in_use(age: age_t): boolean;
begin
  return (exists p: port_t do exists e: entry_t do
            (entries[p][e].phase = crossbar | entries[p][e].phase = waiter |
             entries[p][e].phase = payload_request |
             (entries[p][e].phase = answered & !entries[p][e].failed))
            & entries[p][e].age = age end end)
       | (tracker.busy & tracker.age = age)
       | (exists c: completion_t do completions[c].valid & completions[c].age = age end);
end;

procedure clear_entry(var entry: entry_r);
begin
  undefine entry;
  entry.phase := idle;
end;

procedure compact(p: port_t);
var packed: array [entry_t] of entry_r;
var n: fill_t;
begin
  for e: entry_t do
    clear_entry(packed[e]);
  end;
  n := 0;
  for e: entry_t do
    if entries[p][e].phase != idle then
      packed[n] := entries[p][e];
      n := n + 1;
    end;
  end;
  entries[p] := packed;
end;

procedure compact_reads(p: port_t);
var packed: array [entry_t] of read_r;
var n: fill_t;
begin
  for e: entry_t do
    undefine packed[e];
    packed[e].valid := false;
  end;
  n := 0;
  for e: entry_t do
    if payload_reads[p][e].valid then
      packed[n] := payload_reads[p][e];
      n := n + 1;
    end;
  end;
  payload_reads[p] := packed;
end;

function completion_key(message: completion_r): 0..ROWS * GENERATIONS * (GENERATIONS + 1);
begin
  return (message.row * GENERATIONS + message.generation) * (GENERATIONS + 1) + message.age;
end;

-- completions in flight form a set, so keep them sorted
procedure sort_completions();
var swap: completion_r;
begin
  for pass: completion_t do
    for c: completion_t do
      if c < COMPLETIONS - 1 then
        if !completions[c].valid & completions[c + 1].valid then
          swap := completions[c];
          completions[c] := completions[c + 1];
          completions[c + 1] := swap;
        elsif completions[c].valid & completions[c + 1].valid then
          if completion_key(completions[c]) > completion_key(completions[c + 1]) then
            swap := completions[c];
            completions[c] := completions[c + 1];
            completions[c + 1] := swap;
          end;
        end;
      end;
    end;
  end;
end;

-- reads use the frame table's current bases
procedure check_read(row: row_t);
begin
  assert row < count "read of a tile row at or above the count";
  assert written[row] "read of a tile row the writer has not written";
end;

procedure answer(p: port_t; e: entry_t; failed: boolean; data_age: age_t);
begin
  if !failed then
    assert data_age = entries[p][e].age & data_age < GENERATIONS "header served from another generation";
  end;
  if entries[p][e].orphan then
    cover "answer to a reset port dropped" true;
    clear_entry(entries[p][e]);
  else
    entries[p][e].phase := answered;
    entries[p][e].failed := failed;
    if failed then
      undefine entries[p][e].generation;
      undefine entries[p][e].age;
    end;
  end;
end;

-- the lookup goes back to the watermark and takes the generation again
procedure replay(p: port_t; e: entry_t);
begin
  if entries[p][e].orphan then
    clear_entry(entries[p][e]);
  elsif DEFECT = 5 then
    entries[p][e].phase := crossbar;
  else
    entries[p][e].phase := watermark;
    undefine entries[p][e].generation;
    undefine entries[p][e].age;
  end;
end;

procedure advance_count();
begin
  window[count] := false;
  count := count + 1;
  while count < height & window[count] do
    window[count] := false;
    count := count + 1;
  end;
end;

startstate
begin
  generation := 0;
  height := ROWS;
  count := 0;
  for r: row_t do
    window[r] := false;
    written[r] := false;
    undefine lines[r];
    lines[r].valid := false;
  end;
  slot_error := false;
  for p: port_t do
    ready[p] := true;
    grant[p] := true;
    for e: entry_t do
      clear_entry(entries[p][e]);
      undefine payload_reads[p][e];
      payload_reads[p][e].valid := false;
    end;
  end;
  undefine tracker;
  tracker.busy := false;
  fill_read := false;
  for c: completion_t do
    undefine completions[c];
    completions[c].valid := false;
  end;
  reader_answered := false;
  quiet := false;
end;

-- port issues a lookup
ruleset p: port_t; r: row_t do
  rule "issue lookup"
    grant[p] & entries[p][ENTRIES - 1].phase = idle & (p != READER_PORT | r < DEPENDENT_ROW)
  ==>
  var n: fill_t;
  begin
    n := 0;
    while entries[p][n].phase != idle do
      n := n + 1;
    end;
    entries[p][n].phase := watermark;
    entries[p][n].row := r;
    entries[p][n].orphan := false;
  end;
end;

-- oldest unsent lookup of the stub at the watermark
ruleset p: port_t; e: entry_t do
  rule "pass watermark"
    entries[p][e].phase = watermark
    & (forall o: entry_t do o < e -> entries[p][o].phase != watermark end)
    & (entries[p][e].row >= height | entries[p][e].row < count | DEFECT = 6)
  ==>
  begin
    if entries[p][e].row >= height then
      entries[p][e].phase := answered;
      entries[p][e].failed := true;
    else
      entries[p][e].phase := crossbar;
      entries[p][e].generation := generation;
      entries[p][e].age := 0;
    end;
  end;
end;

-- bank takes a lookup from the crossbar
ruleset p: port_t; e: entry_t do
  rule "bank lookup"
    entries[p][e].phase = crossbar
  ==>
  var row: row_t;
  var tag: generation_t;
  var age: age_t;
  begin
    row := entries[p][e].row;
    tag := entries[p][e].generation;
    age := entries[p][e].age;
    if lines[row].valid & lines[row].generation = tag then
      cover "hit" true;
      answer(p, e, false, lines[row].age);
    elsif tracker.busy & tracker.row = row & tracker.generation = tag
          & waiter_count() < WAITERS then
      cover "miss joins the fill in flight" true;
      entries[p][e].phase := waiter;
    elsif !tracker.busy & tag != generation & FILL_GENERATION_CHECK then
      cover "miss of an old generation replays without a fill" true;
      replay(p, e);
    elsif !tracker.busy then
      cover "miss starts a fill" true;
      if tag = generation then
        assert age = 0 "fill under a generation that has come round again";
      end;
      check_read(row);
      tracker.busy := true;
      tracker.row := row;
      tracker.generation := tag;
      tracker.age := age;
      fill_read := true;
      entries[p][e].phase := waiter;
    else
      cover "replay with the tracker busy on another line" tracker.row != row;
      cover "replay with the waiter list full" tracker.row = row & waiter_count() = WAITERS;
      cover "replay of a lookup of an old generation" tracker.row = row & tag != tracker.generation;
      replay(p, e);
    end;
    compact(p);
  end;
end;

-- fill beat returns, in any order against payload beats
ruleset okay: boolean do
  rule "fill return"
    fill_read
  ==>
  var keep: boolean;
  var stale: boolean;
  begin
    assert tracker.busy "fill beat with no fill in flight";
    fill_read := false;
    stale := tracker.generation != generation & DEFECT != 2;
    keep := okay & !stale;
    cover "fill returns after a commit, waiters replay" stale & waiter_count() > 0;
    cover "fill returns with an AXI error" !okay & !stale;
    cover "fill returns before a payload beat" exists q: port_t do payload_reads[q][0].valid end;
    if keep then
      assert tracker.age = 0 "fill of an old frame kept";
      lines[tracker.row].valid := true;
      lines[tracker.row].generation := tracker.generation;
      lines[tracker.row].age := tracker.age;
    end;
    for p: port_t do
      for e: entry_t do
        if entries[p][e].phase = waiter then
          if stale then
            replay(p, e);
          else
            answer(p, e, !okay, tracker.age);
          end;
        end;
      end;
    end;
    undefine tracker;
    tracker.busy := false;
    for p: port_t do
      compact(p);
    end;
  end;
end;

-- stub returns responses in lookup order
ruleset p: port_t; e: entry_t do
  rule "deliver response"
    grant[p] & entries[p][e].phase = answered
    & (forall o: entry_t do o < e -> delivered(entries[p][o].phase) end)
  ==>
  begin
    if p = READER_PORT then
      reader_answered := true;
    end;
    if entries[p][e].failed then
      clear_entry(entries[p][e]);
      compact(p);
    else
      entries[p][e].phase := payload_request;
    end;
  end;
end;

-- payload stub: generation check, then the AXI read
ruleset p: port_t; e: entry_t do
  rule "payload request"
    grant[p] & entries[p][e].phase = payload_request
    & (forall o: entry_t do o < e -> entries[p][o].phase = payload_read end)
  ==>
  var n: fill_t;
  begin
    if entries[p][e].generation = generation then
      assert entries[p][e].age = 0 "payload read under a generation that has come round again";
      check_read(entries[p][e].row);
      n := 0;
      while payload_reads[p][n].valid do
        n := n + 1;
      end;
      payload_reads[p][n].valid := true;
      payload_reads[p][n].row := entries[p][e].row;
      entries[p][e].phase := payload_read;
      undefine entries[p][e].generation;
      undefine entries[p][e].age;
      undefine entries[p][e].failed;
    else
      cover "payload request of an old generation" true;
      clear_entry(entries[p][e]);
      compact(p);
    end;
  end;
end;

-- payload beat returns, in order within the port's ID
ruleset p: port_t do
  rule "payload return"
    payload_reads[p][0].valid
  ==>
  var found: boolean;
  begin
    found := false;
    for e: entry_t do
      if !found & entries[p][e].phase = payload_read then
        found := true;
        assert entries[p][e].row = payload_reads[p][0].row "payload beat of another request";
        cover "beat of a reset port dropped" entries[p][e].orphan;
        cover "payload beat returns before the fill" fill_read;
        clear_entry(entries[p][e]);
      end;
    end;
    assert found "payload beat with no read outstanding";
    payload_reads[p][0].valid := false;
    undefine payload_reads[p][0].row;
    compact_reads(p);
    compact(p);
  end;
end;

-- write path writes a row and sends its completion
ruleset r: row_t do
  rule "write row"
    r < height & !written[r] & (r != DEPENDENT_ROW | reader_answered)
    & !completions[COMPLETIONS - 1].valid
  ==>
  begin
    cover "dependent row written while another port waits on it"
      r = DEPENDENT_ROW & exists q: port_t do exists e: entry_t do
        entries[q][e].phase = watermark & entries[q][e].row = r end end;
    written[r] := true;
    completions[COMPLETIONS - 1].valid := true;
    completions[COMPLETIONS - 1].row := r;
    completions[COMPLETIONS - 1].generation := generation;
    completions[COMPLETIONS - 1].age := 0;
    sort_completions();
  end;
end;

-- watermark takes a completion, in any order
ruleset c: completion_t do
  rule "completion"
    completions[c].valid
  ==>
  var row: row_t;
  begin
    row := completions[c].row;
    cover "completion of an old generation dropped" completions[c].generation != generation;
    if completions[c].generation = generation | DEFECT = 1 then
      if row = count & row < height then
        cover "count advances past a recorded row" count + 1 < height & window[count + 1];
        advance_count();
      elsif count < row & row < height & !window[row] then
        window[row] := true;
      else
        slot_error := true;
      end;
    end;
    undefine completions[c];
    completions[c].valid := false;
    sort_completions();
  end;
end;

-- commit of the slot from the staging registers
ruleset new_height: height_t; new_count: count_t do
  rule "commit"
    !quiet & new_count <= new_height & (ALIASING | !generation_in_use(GENERATIONS - 1))
  ==>
  begin
    cover "commit with a fill in flight" tracker.busy;
    cover "commit while a lookup waits at the watermark"
      exists p: port_t do exists e: entry_t do entries[p][e].phase = watermark end end;
    cover "wrap flush of a valid line" generation = GENERATIONS - 1 & exists r: row_t do lines[r].valid end;
    generation := (generation + 1) % GENERATIONS;
    height := new_height;
    count := new_count;
    for r: row_t do
      window[r] := false;
      written[r] := r < new_count;
    end;
    reader_answered := false;

    -- ghost ages of everything that carries a generation
    for p: port_t do
      for e: entry_t do
        if !isundefined(entries[p][e].age) then
          entries[p][e].age := older(entries[p][e].age);
        end;
      end;
    end;
    if tracker.busy then
      tracker.age := older(tracker.age);
    end;
    for c: completion_t do
      if completions[c].valid then
        completions[c].age := older(completions[c].age);
      end;
    end;
    for r: row_t do
      if lines[r].valid then
        lines[r].age := older(lines[r].age);
      end;
    end;

    -- wrap flush
    if generation = 0 & DEFECT != 3 then
      for r: row_t do
        undefine lines[r];
        lines[r].valid := false;
      end;
    end;
  end;
end;

-- port reset: the top answers or drops all the port has outstanding
ruleset p: port_t do
  rule "port reset"
    !quiet & p = RESET_PORT & ready[p]
  ==>
  begin
    cover "port reset with a lookup in the bank"
      exists e: entry_t do entries[p][e].phase = crossbar | entries[p][e].phase = waiter end;
    cover "port reset with a payload read outstanding" payload_reads[p][0].valid;
    ready[p] := false;
    grant[p] := false;
    for e: entry_t do
      switch entries[p][e].phase
      case crossbar, waiter:
        entries[p][e].orphan := true;
      case payload_read:
        if DEFECT = 4 then
          clear_entry(entries[p][e]);
        else
          entries[p][e].orphan := true;
        end;
      case idle:
      else
        clear_entry(entries[p][e]);
      end;
    end;
    compact(p);
  end;
end;

ruleset p: port_t do
  rule "port leaves reset"
    !ready[p]
  ==>
  begin
    ready[p] := true;
  end;
end;

ruleset p: port_t do
  rule "grant"
    ready[p] & !grant[p]
    & (forall e: entry_t do entries[p][e].phase = idle end)
  ==>
  begin
    grant[p] := true;
  end;
end;

rule "software and cores settle"
  !quiet
==>
begin
  quiet := true;
end;

invariant "waiters within the list"
  waiter_count() <= WAITERS;

invariant "waiters only on a fill in flight"
  waiter_count() > 0 -> tracker.busy;

invariant "fill read matches the tracker"
  fill_read = tracker.busy;

invariant "count within height"
  count <= height;

invariant "no orphan in a granted port"
  forall p: port_t do forall e: entry_t do
    grant[p] & entries[p][e].phase != idle -> !entries[p][e].orphan
  end end;

liveness "every lookup is answered and every port drains"
  quiet -> forall p: port_t do entries[p][0].phase = idle end;
