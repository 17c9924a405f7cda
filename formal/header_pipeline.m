const
  PORTS: 2;
  ROWS: 2;
  ENTRIES: 2;
  GENERATIONS: 2;
  WAITERS: 2;
  COMPLETIONS: 2;

  -- words of a line written back (the data SRAM takes four)
  WORDS: 2;

  -- the writer of this row waits for a lookup answer to this port
  DEPENDENT_ROW: 1;
  READER_PORT: 1;

  -- 0 is the design; 1 to 4 enable a known defect (see README)
  DEFECT: 0;

  -- each false gives the reading of the stated pipeline without the rule
  LATE_LINE_CHECK: true;
  SAME_CYCLE_JOIN: true;
  FILL_GENERATION_CHECK: true;
  ALIASING: false;

type
  port_t: 0..PORTS-1;
  row_t: 0..ROWS-1;
  count_t: 0..ROWS;
  height_t: 1..ROWS;
  entry_t: 0..ENTRIES-1;
  fill_t: 0..PORTS*ENTRIES;
  generation_t: 0..GENERATIONS-1;
  age_t: 0..GENERATIONS;
  word_t: 0..WORDS;
  completion_t: 0..COMPLETIONS-1;

  phase_t: enum { idle, watermark, bank, waiter, response, answered };

  entry_r: record
    phase: phase_t;
    row: row_t;
    generation: generation_t;
    age: age_t;
    failed: boolean;
  end;

  stage_r: record
    valid: boolean;
    port: port_t;
    entry: entry_t;
    hit: boolean;
    data_age: age_t;
  end;

  tracker_r: record
    busy: boolean;
    row: row_t;
    generation: generation_t;
    age: age_t;
  end;

  line_register_r: record
    occupied: boolean;
    row: row_t;
    generation: generation_t;
    age: age_t;
    words: word_t;
  end;

  line_r: record
    valid: boolean;
    generation: generation_t;
    age: age_t;
  end;

  completion_r: record
    valid: boolean;
    row: row_t;
    generation: generation_t;
    age: age_t;
  end;

var
  -- frame table and watermarks
  generation: generation_t;
  height: height_t;
  count: count_t;
  window: array [row_t] of boolean;

  -- stubs, oldest entry at head
  entries: array [port_t] of array [entry_t] of entry_r;
  head: array [port_t] of entry_t;
  output: array [port_t] of boolean;
  priority: port_t;

  -- bank
  s1: stage_r;
  s2: stage_r;
  s3: stage_r;
  tracker: tracker_r;
  fill_read: boolean;
  line_register: line_register_r;
  lines: array [row_t] of line_r;

  -- write path
  completions: array [completion_t] of completion_r;
  written: array [row_t] of boolean;
  reader_answered: boolean;
  quiet: boolean;

function older(age: age_t): age_t;
begin
  if age < GENERATIONS then
    return age + 1;
  end;
  return age;
end;

function slot(p: port_t; n: entry_t): entry_t;
begin
  return (head[p] + n) % ENTRIES;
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

function generation_in_use(age: age_t): boolean;
begin
  return (exists p: port_t do exists e: entry_t do
            (entries[p][e].phase = bank | entries[p][e].phase = waiter)
            & entries[p][e].age = age end end)
       | (tracker.busy & tracker.age = age)
       | (exists c: completion_t do completions[c].valid & completions[c].age = age end);
end;

function completion_key(message: completion_r): 0..ROWS * GENERATIONS * (GENERATIONS + 1);
begin
  return (message.row * GENERATIONS + message.generation) * (GENERATIONS + 1) + message.age;
end;

procedure sort_completions();
var swap: completion_r;
begin
  for pass: completion_t do
    for c: completion_t do
      if c < COMPLETIONS - 1 then
        if (!completions[c].valid & completions[c + 1].valid)
           | (completions[c].valid & completions[c + 1].valid
              & completion_key(completions[c]) > completion_key(completions[c + 1])) then
          swap := completions[c];
          completions[c] := completions[c + 1];
          completions[c + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure clear_stage(var stage: stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_line_register();
begin
  undefine line_register;
  line_register.occupied := false;
end;

procedure answer(p: port_t; e: entry_t; failed: boolean; data_age: age_t);
begin
  if !failed then
    assert data_age = entries[p][e].age & data_age < GENERATIONS "header served from another generation";
  end;
  entries[p][e].phase := response;
  entries[p][e].failed := failed;
  undefine entries[p][e].generation;
  undefine entries[p][e].age;
end;

procedure replay(p: port_t; e: entry_t);
begin
  entries[p][e].phase := watermark;
  undefine entries[p][e].generation;
  undefine entries[p][e].age;
end;

procedure check_read(row: row_t);
begin
  assert row < count "read of a tile row at or above the count";
  assert written[row] "read of a tile row the writer has not written";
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
  for p: port_t do
    for e: entry_t do
      undefine entries[p][e];
      entries[p][e].phase := idle;
    end;
    head[p] := 0;
    output[p] := false;
  end;
  priority := 0;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  undefine tracker;
  tracker.busy := false;
  fill_read := false;
  clear_line_register();
  for c: completion_t do
    undefine completions[c];
    completions[c].valid := false;
  end;
  reader_answered := false;
  quiet := false;
end;

-- write path writes a row and queues its completion
ruleset r: row_t do
  rule "write row"
    r < height & !written[r] & (r != DEPENDENT_ROW | reader_answered)
    & !completions[COMPLETIONS - 1].valid
  ==>
  begin
    written[r] := true;
    completions[COMPLETIONS - 1].valid := true;
    completions[COMPLETIONS - 1].row := r;
    completions[COMPLETIONS - 1].generation := generation;
    completions[COMPLETIONS - 1].age := 0;
    sort_completions();
  end;
end;

rule "software settles"
  !quiet
==>
begin
  quiet := true;
end;

-- one clk_fab cycle; the inputs of the cycle are the ruleset's parameters
--   issue: 0 none, 1 port 0 row 0, 2 port 0 row 1, 3 port 1 row 0
--   fill: 0 none, 1 beat returns
--   completion: 0 none, c + 1 takes completions[c]
--   commit: 0 none, c + 1 commits with a staged count of c
ruleset issue: 0..3; fill: 0..1; completion: 0..COMPLETIONS; commit: 0..ROWS + 1 do
  rule "cycle"
    (fill = 0 | fill_read)
    & (completion = 0 | completions[completion - 1].valid)
    & (issue != 3 | entries[1][head[1]].phase = idle)
    & (commit = 0 | !quiet & (ALIASING | !generation_in_use(GENERATIONS - 1)))
  ==>
  var candidate: array [port_t] of boolean;
  var oldest: array [port_t] of entry_t;
  var winner: port_t;
  var granted: boolean;
  var start_tracker: tracker_r;
  var start_line_register: line_register_r;
  var start_s1: stage_r;
  var joined: boolean;
  var joined_port: port_t;
  var joined_entry: entry_t;
  var stale: boolean;
  var row: row_t;
  var tag: generation_t;
  var n: fill_t;
  begin
    -- start-of-cycle state that later steps must not see updated
    start_tracker := tracker;
    start_line_register := line_register;
    start_s1 := s1;
    joined := false;
    undefine joined_port;
    undefine joined_entry;

    -- watermark: oldest unsent lookup of each stub
    for p: port_t do
      candidate[p] := false;
      undefine oldest[p];
      for k: entry_t do
        if isundefined(oldest[p]) & entries[p][slot(p, k)].phase = watermark then
          oldest[p] := slot(p, k);
        end;
      end;
      if !isundefined(oldest[p]) then
        row := entries[p][oldest[p]].row;
        candidate[p] := row < height & (row < count | DEFECT = 4);
      end;
    end;

    -- stub output register to the port
    for p: port_t do
      if output[p] then
        output[p] := false;
        if p = READER_PORT then
          reader_answered := true;
        end;
      end;
      if entries[p][head[p]].phase = answered then
        output[p] := true;
        undefine entries[p][head[p]];
        entries[p][head[p]].phase := idle;
        head[p] := (head[p] + 1) % ENTRIES;
      end;
    end;

    -- S4 response crossbar into the stubs
    for p: port_t do
      for e: entry_t do
        if entries[p][e].phase = response then
          entries[p][e].phase := answered;
        end;
      end;
    end;

    -- S3 hit or miss
    if s3.valid then
      alias p: s3.port; e: s3.entry do
        row := entries[p][e].row;
        tag := entries[p][e].generation;
        if s3.hit then
          cover "hit" true;
          answer(p, e, false, s3.data_age);
        elsif LATE_LINE_CHECK & start_line_register.occupied
              & start_line_register.row = row & start_line_register.generation = tag then
          cover "hit in the line register filled behind the lookup" true;
          answer(p, e, false, start_line_register.age);
        elsif start_tracker.busy & start_tracker.row = row & start_tracker.generation = tag
              & waiter_count() < WAITERS then
          cover "miss joins the fill in flight" true;
          cover "miss joins the fill as it returns" fill != 0;
          entries[p][e].phase := waiter;
          joined := true;
          joined_port := p;
          joined_entry := e;
        elsif !LATE_LINE_CHECK & start_line_register.occupied
              & start_line_register.row = row & start_line_register.generation = tag
              & waiter_count() < WAITERS then
          entries[p][e].phase := waiter;
        elsif !start_tracker.busy & (!start_line_register.occupied | DEFECT = 2)
              & (tag = generation | !FILL_GENERATION_CHECK) then
          cover "miss starts a fill" true;
          if tag = generation then
            assert entries[p][e].age = 0 "fill under a generation that has come round again";
          end;
          check_read(row);
          tracker.busy := true;
          tracker.row := row;
          tracker.generation := tag;
          tracker.age := entries[p][e].age;
          fill_read := true;
          entries[p][e].phase := waiter;
        else
          cover "replay with the tracker or line register busy" start_tracker.busy | start_line_register.occupied;
          cover "replay of a miss of an old generation" tag != generation;
          replay(p, e);
        end;
      end;
    end;

    -- fill beat from the AXI manager, always accepted
    if fill != 0 then
      assert start_tracker.busy "fill beat with no fill in flight";
      stale := start_tracker.generation != generation & DEFECT != 1;
      cover "fill returns after a commit" stale;
      if !stale then
        assert !start_line_register.occupied "line register overwritten while occupied";
        line_register.occupied := true;
        line_register.row := start_tracker.row;
        line_register.generation := start_tracker.generation;
        line_register.age := start_tracker.age;
        line_register.words := 0;
      end;
      for p: port_t do
        for e: entry_t do
          if entries[p][e].phase = waiter
             & !(joined & !SAME_CYCLE_JOIN & p = joined_port & e = joined_entry) then
            if stale then
              replay(p, e);
            else
              answer(p, e, false, start_tracker.age);
            end;
          end;
        end;
      end;
      undefine tracker;
      tracker.busy := false;
      fill_read := false;
    end;

    -- write-back in a cycle with no SRAM access
    if start_line_register.occupied & !start_s1.valid then
      alias line: lines[start_line_register.row] do
        if start_line_register.words = 0 then
          line.valid := false;
          line.generation := start_line_register.generation;
          undefine line.age;
        end;
        if start_line_register.words = WORDS - 1 then
          line.valid := true;
          line.generation := start_line_register.generation;
          line.age := start_line_register.age;
          clear_line_register();
        else
          line_register.words := start_line_register.words + 1;
        end;
      end;
    end;

    -- S2 line register compare
    s3 := s2;
    if s2.valid then
      alias lookup: entries[s2.port][s2.entry] do
        if start_line_register.occupied & start_line_register.row = lookup.row
           & start_line_register.generation = lookup.generation then
          s3.hit := true;
          s3.data_age := start_line_register.age;
        end;
      end;
    end;

    -- S1 SRAM read
    s2 := start_s1;
    if start_s1.valid then
      alias lookup: entries[start_s1.port][start_s1.entry] do
        if lines[lookup.row].valid & lines[lookup.row].generation = lookup.generation then
          s2.hit := true;
          s2.data_age := lines[lookup.row].age;
        else
          s2.hit := false;
          undefine s2.data_age;
        end;
      end;
    end;

    -- request crossbar, round-robin
    granted := false;
    undefine winner;
    for k: port_t do
      if !granted & candidate[(priority + k) % PORTS] then
        granted := true;
        winner := (priority + k) % PORTS;
      end;
    end;
    cover "two stubs ask in one cycle" candidate[0] & candidate[1];
    if DEFECT = 4 & start_s1.valid
       & entries[start_s1.port][start_s1.entry].row >= count then
      -- defect: the watermark wait holds S1 and the crossbar
      s2.valid := false;
      granted := false;
      s1 := start_s1;
      entries[start_s1.port][start_s1.entry].generation := generation;
      entries[start_s1.port][start_s1.entry].age := 0;
    elsif granted then
      entries[winner][oldest[winner]].phase := bank;
      entries[winner][oldest[winner]].generation := generation;
      entries[winner][oldest[winner]].age := 0;
      s1.valid := true;
      s1.port := winner;
      s1.entry := oldest[winner];
      undefine s1.hit;
      undefine s1.data_age;
      priority := (winner + 1) % PORTS;
    else
      clear_stage(s1);
    end;
    for p: port_t do
      if !isundefined(oldest[p]) then
        if entries[p][oldest[p]].phase = watermark & entries[p][oldest[p]].row >= height then
          entries[p][oldest[p]].phase := answered;
          entries[p][oldest[p]].failed := true;
        end;
      end;
    end;

    -- completion message
    if completion != 0 then
      alias message: completions[completion - 1] do
        cover "completion of an old generation dropped" message.generation != generation;
        if message.generation = generation then
          if message.row = count & message.row < height then
            advance_count();
          elsif count < message.row & message.row < height & !window[message.row] then
            window[message.row] := true;
          end;
        end;
        undefine message;
        message.valid := false;
      end;
      sort_completions();
    end;

    -- commit, which wins over a completion in the same cycle
    if commit != 0 then
      cover "commit with a fill in flight" fill_read;
      cover "commit with the line register occupied" line_register.occupied;
      generation := (generation + 1) % GENERATIONS;
      count := commit - 1;
      for r: row_t do
        window[r] := false;
        written[r] := r < commit - 1;
      end;
      reader_answered := false;
      for p: port_t do
        for e: entry_t do
          if !isundefined(entries[p][e].age) then
            entries[p][e].age := older(entries[p][e].age);
          end;
        end;
      end;
      if s3.valid & !isundefined(s3.data_age) then
        s3.data_age := older(s3.data_age);
      end;
      if s2.valid & !isundefined(s2.data_age) then
        s2.data_age := older(s2.data_age);
      end;
      if tracker.busy then
        tracker.age := older(tracker.age);
      end;
      if line_register.occupied then
        line_register.age := older(line_register.age);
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

      -- wrap flush of valid bits and line registers
      if generation = 0 then
        cover "wrap flush with the line register occupied" line_register.occupied;
        for r: row_t do
          undefine lines[r];
          lines[r].valid := false;
        end;
        if DEFECT != 3 then
          clear_line_register();
        end;
      end;
    end;

    -- new lookup from a port
    if issue != 0 then
      if issue = 3 then
        winner := 1;
        row := 0;
      else
        winner := 0;
        row := issue - 1;
      end;
      n := 0;
      while n < ENTRIES & entries[winner][slot(winner, n)].phase != idle do
        n := n + 1;
      end;
      if n < ENTRIES then
        entries[winner][slot(winner, n)].phase := watermark;
        entries[winner][slot(winner, n)].row := row;
      end;
    end;
  end;
end;

invariant "waiters within the list"
  waiter_count() <= WAITERS;

invariant "waiters only on a fill in flight"
  waiter_count() > 0 -> tracker.busy;

invariant "fill read matches the tracker"
  fill_read = tracker.busy;

invariant "every lookup in the bank sits in one stage"
  forall p: port_t do forall e: entry_t do
    entries[p][e].phase = bank ->
      (s1.valid & s1.port = p & s1.entry = e) | (s2.valid & s2.port = p & s2.entry = e)
      | (s3.valid & s3.port = p & s3.entry = e)
  end end;

liveness "every lookup is answered"
  quiet -> forall p: port_t do forall e: entry_t do entries[p][e].phase = idle end end;
