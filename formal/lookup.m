-- ============================================================================
-- lookup.m: lookup pipeline, miss table and queue head
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SETS     : 1;
  WAYS     : 2;
  NAMES    : 3;
  VERTICES : 2;
  DEPTH    : 4;
  QUARTER  : 2;
  QUARTERS : 2;
  ENTRIES  : 2;
  SEQS     : 8;

  -- 0 models the specification as written, 1 adds the queue-full issue fence
  ISSUE_FENCE : 1;

  -- 1 lets the output buffer refuse a line in any cycle
  BACKPRESSURE : 0;

type
  set_t     : 0..SETS-1;
  way_t     : 0..WAYS-1;
  name_t    : scalarset(NAMES);
  vertex_t  : 0..VERTICES-1;
  slot_t    : 0..DEPTH-1;
  pointer_t : 0..2*DEPTH-1;
  quarter_t : 0..QUARTERS-1;
  entry_t   : 0..ENTRIES-1;
  seq_t     : 0..SEQS-1;
  count_t   : 0..DEPTH*VERTICES;

  -- a handle is named by its set and a name within the set
  handle_t : record
    set  : set_t;
    name : name_t;
  end;

  tag_t : record
    valid  : boolean;
    handle : handle_t;
  end;

  row_t : array [way_t] of tag_t;

  lookup_t : record
    valid  : boolean;
    handle : handle_t;
    vertex : vertex_t;
    seq    : seq_t;
  end;

  -- set and way are kept for a miss too, so the head override can see them
  ref_t : record
    written : boolean;
    miss    : boolean;
    set     : set_t;
    way     : way_t;
    entry   : entry_t;
    handle  : handle_t;
  end;

  prim_t : record
    valid : boolean;
    seq   : seq_t;
    refs  : array [vertex_t] of ref_t;
  end;

  miss_state_t : enum { FREE, WAITING, FILLED };

  miss_t : record
    state  : miss_state_t;
    handle : handle_t;
    way    : way_t;
    count  : count_t;
  end;

  outcome_t : enum { NONE, HOLD, MERGE, HIT, ALLOCATE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  tags   : array [set_t] of row_t;
  lines  : array [set_t] of array [way_t] of handle_t;
  pins   : array [set_t] of array [way_t] of array [quarter_t] of boolean;

  queue  : array [slot_t] of prim_t;
  head   : pointer_t;
  tail   : pointer_t;
  cursor : vertex_t;

  misses : array [entry_t] of miss_t;

  intake : lookup_t;
  replay : lookup_t;
  s3     : lookup_t;
  s3_row : row_t;
  s4     : lookup_t;
  s4_hit : boolean;
  s4_way : way_t;
  s4_row : row_t;

  write_valid : boolean;
  write_set   : set_t;
  write_row   : row_t;

  next_seq      : seq_t;
  stage4_seq    : seq_t;
  stage4_vertex : vertex_t;
  output_seq    : seq_t;
  output_vertex : vertex_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function set_of(h : handle_t) : set_t;
begin
  return h.set;
end;

function slot_of(p : pointer_t) : slot_t;
begin
  return p % DEPTH;
end;

function quarter_of(p : pointer_t) : quarter_t;
begin
  return (p % DEPTH) / QUARTER;
end;

function used() : 0..DEPTH;
begin
  return (tail + 2*DEPTH - head) % (2*DEPTH);
end;

-- the tail never enters a quarter that still holds the head
function can_take() : boolean;
begin
  return used() < DEPTH
       & (used() = 0 | tail % QUARTER != 0 | quarter_of(tail) != quarter_of(head));
end;

function pinned(s : set_t; w : way_t) : boolean;
begin
  return exists q : quarter_t do pins[s][w][q] end;
end;

function row_of(s : set_t) : row_t;
begin
  if write_valid & write_set = s then
    return write_row;
  else
    return tags[s];
  end;
end;

function owns(h : handle_t; w : way_t) : boolean;
var r : row_t;
begin
  r := row_of(set_of(h));
  return r[w].valid & r[w].handle = h;
end;

function distinct(s : set_t) : boolean;
var r : row_t;
begin
  r := row_of(s);
  return forall w1 : way_t do
           forall w2 : way_t do
             w1 = w2 | !r[w1].valid | !r[w2].valid | r[w1].handle != r[w2].handle
           end
         end;
end;

function distinct_tags(s : set_t) : boolean;
begin
  return forall w1 : way_t do
           forall w2 : way_t do
             w1 = w2 | !tags[s][w1].valid | !tags[s][w2].valid
             | tags[s][w1].handle != tags[s][w2].handle
           end
         end;
end;

procedure clear_lookup(var l : lookup_t);
begin
  l.valid := false;
  undefine l.handle;
  undefine l.vertex;
  undefine l.seq;
end;

procedure clear_row(var r : row_t);
begin
  for w : way_t do
    r[w].valid := false;
    undefine r[w].handle;
  end;
end;

procedure clear_prim(var p : prim_t);
begin
  p.valid := false;
  undefine p.seq;
  for v : vertex_t do
    p.refs[v].written := false;
    undefine p.refs[v].miss;
    undefine p.refs[v].set;
    undefine p.refs[v].way;
    undefine p.refs[v].entry;
    undefine p.refs[v].handle;
  end;
end;

procedure clear_miss(var m : miss_t);
begin
  m.state := FREE;
  undefine m.handle;
  undefine m.way;
  undefine m.count;
end;

-- unread miss references that name entry e
function waiters(e : entry_t) : count_t;
var n : count_t;
var p : pointer_t;
begin
  n := 0;
  p := head;
  while p != tail do
    for v : vertex_t do
      if queue[slot_of(p)].refs[v].written
       & (p != head | v >= cursor) then
        if queue[slot_of(p)].refs[v].miss & queue[slot_of(p)].refs[v].entry = e then
          n := n + 1;
        end;
      end;
    end;
    p := (p + 1) % (2*DEPTH);
  end;
  return n;
end;

procedure shift_lookup(var l : lookup_t; d : seq_t);
begin
  if l.valid then
    l.seq := (l.seq + SEQS - d) % SEQS;
  end;
end;

-- Sequence numbers are counted from the next output, so states that differ
-- only by a rotation of the ghost numbering are stored once.
procedure normalize();
var d : seq_t;
begin
  d := output_seq;
  shift_lookup(intake, d);
  shift_lookup(replay, d);
  shift_lookup(s3, d);
  shift_lookup(s4, d);
  for i : slot_t do
    if queue[i].valid then
      queue[i].seq := (queue[i].seq + SEQS - d) % SEQS;
    end;
  end;
  next_seq := (next_seq + SEQS - d) % SEQS;
  stage4_seq := (stage4_seq + SEQS - d) % SEQS;
  output_seq := 0;
end;

function issue_allowed() : boolean;
begin
  return !(s4.valid & !s4_hit) & !write_valid
       & !(ISSUE_FENCE = 1 & s4.valid & s4.vertex = 0 & !can_take());
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for s : set_t do
    clear_row(tags[s]);
    for w : way_t do
      undefine lines[s][w];
      for q : quarter_t do
        pins[s][w][q] := false;
      end;
    end;
  end;
  for i : slot_t do
    clear_prim(queue[i]);
  end;
  head := 0;
  tail := 0;
  cursor := 0;
  for e : entry_t do
    clear_miss(misses[e]);
  end;
  clear_lookup(intake);
  clear_lookup(replay);
  clear_lookup(s3);
  clear_row(s3_row);
  clear_lookup(s4);
  undefine s4_hit;
  undefine s4_way;
  clear_row(s4_row);
  write_valid := false;
  undefine write_set;
  clear_row(write_row);
  next_seq := 0;
  stage4_seq := 0;
  stage4_vertex := 0;
  output_seq := 0;
  output_vertex := 0;
end;

-- ----------------------------------------------------------------------------
-- One cclk cycle
-- ----------------------------------------------------------------------------

-- offer: a new primitive is at the intake, source: handle of the vertex that
-- the intake issues, chosen as it is issued, victim: pseudo-LRU choice, fill:
-- entry whose line arrives (0 for none), ready: the output buffer has room
ruleset offer : boolean; source_set : set_t; source_name : name_t; victim : way_t;
        fill : 0..ENTRIES; ready : boolean do
rule "cycle"
  (!offer | (issue_allowed() & !replay.valid & !intake.valid))
& (victim = 0 | (s4.valid & !s4_hit))
& (fill = 0 | misses[fill-1].state = WAITING)
& (BACKPRESSURE = 1 | ready)
==>
var
  outcome      : outcome_t;
  match        : entry_t;
  found        : boolean;
  free_found   : boolean;
  free_entry   : entry_t;
  way          : way_t;
  way_found    : boolean;
  eligible     : array [way_t] of boolean;
  at_head      : boolean;
  prim_pointer : pointer_t;
  s4_set       : set_t;
  s4_quarter   : quarter_t;
  new_ref      : ref_t;
  emit         : boolean;
  data         : handle_t;
  read_ref     : ref_t;
  read_entry   : entry_t;
  read_miss    : boolean;
  leave        : boolean;
  left_quarter : quarter_t;
  issued       : lookup_t;
  issue_ok     : boolean;
  took_replay  : boolean;
  to_replay    : boolean;
  next_s4      : lookup_t;
  next_hit     : boolean;
  next_way     : way_t;
  next_row     : row_t;
  release      : array [entry_t] of boolean;
  old_head     : pointer_t;
  old_tail     : pointer_t;
  new_write    : boolean;
  new_row      : row_t;
begin
  old_head := head;
  old_tail := tail;
  outcome := NONE;
  undefine match;
  undefine way;
  undefine free_entry;

  -- release of filled entries with no waiter
  for e : entry_t do
    release[e] := misses[e].state = FILLED & misses[e].count = 0;
  end;

  -- stage 4 decision
  if s4.valid then
    s4_set := set_of(s4.handle);
    if s4.vertex = 0 then
      prim_pointer := old_tail;
    else
      prim_pointer := (old_tail + 2*DEPTH - 1) % (2*DEPTH);
    end;
    s4_quarter := quarter_of(prim_pointer);

    if s4.vertex = 0 & !can_take() then
      outcome := HOLD;
    else
      found := false;
      for e : entry_t do
        if misses[e].state = WAITING & misses[e].handle = s4.handle then
          found := true;
          match := e;
        end;
      end;
      if found then
        outcome := MERGE;
      elsif s4_hit then
        outcome := HIT;
      else
        free_found := false;
        for e : entry_t do
          if misses[e].state = FREE & !free_found then
            free_found := true;
            free_entry := e;
          end;
        end;

        way_found := false;
        for w : way_t do
          eligible[w] := !pinned(s4_set, w);
          if eligible[w] then
            way_found := true;
          end;
        end;

        -- head override
        at_head := (s4.vertex = 0 & used() = 0) | (s4.vertex = 1 & used() = 1);
        if !way_found & at_head then
          for w : way_t do
            eligible[w] := true;
            for v : vertex_t do
              if v < s4.vertex then
                if queue[slot_of(prim_pointer)].refs[v].written
                 & queue[slot_of(prim_pointer)].refs[v].set = s4_set
                 & queue[slot_of(prim_pointer)].refs[v].way = w then
                  eligible[w] := false;
                end;
              end;
            end;
            if eligible[w] then
              way_found := true;
            end;
          end;
        end;

        if !free_found | !way_found then
          outcome := HOLD;
        else
          outcome := ALLOCATE;
          if eligible[victim] then
            way := victim;
          else
            for w : way_t do
              if eligible[w] & isundefined(way) then
                way := w;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- assembler at the queue head
  emit := false;
  leave := false;
  read_miss := false;
  undefine read_entry;
  if used() > 0 & ready then
    read_ref := queue[slot_of(old_head)].refs[cursor];
    if read_ref.written then
      if !read_ref.miss then
        emit := true;
        data := lines[read_ref.set][read_ref.way];
      elsif misses[read_ref.entry].state = FILLED then
        emit := true;
        read_miss := true;
        read_entry := read_ref.entry;
        data := lines[set_of(misses[read_entry].handle)][misses[read_entry].way];
      end;
    end;
    if emit then
      assert data = read_ref.handle "vertex output carries another handle's line";
      assert queue[slot_of(old_head)].seq = output_seq & cursor = output_vertex
        "vertex output out of primitive order";
      if output_vertex = VERTICES-1 then
        output_vertex := 0;
        output_seq := (output_seq + 1) % SEQS;
      else
        output_vertex := output_vertex + 1;
      end;
    end;
  end;

  -- stage 3 to stage 4 or to the replay register
  to_replay := false;
  clear_lookup(next_s4);
  undefine next_hit;
  undefine next_way;
  clear_row(next_row);
  if outcome = HOLD then
    next_s4 := s4;
    next_hit := s4_hit;
    if s4_hit then
      next_way := s4_way;
    end;
    next_row := s4_row;
    to_replay := s3.valid;
  elsif s3.valid then
    if outcome = ALLOCATE & set_of(s3.handle) = s4_set then
      to_replay := true;
    else
      next_s4 := s3;
      next_row := s3_row;
      next_hit := false;
      for w : way_t do
        if s3_row[w].valid & s3_row[w].handle = s3.handle then
          next_hit := true;
          next_way := w;
        end;
      end;
    end;
  end;

  -- stage 2 issue
  clear_lookup(issued);
  took_replay := false;
  issue_ok := issue_allowed();
  if issue_ok then
    if replay.valid then
      issued := replay;
      took_replay := true;
    elsif intake.valid then
      issued := intake;
      issued.handle.set := source_set;
      issued.handle.name := source_name;
      clear_lookup(intake);
    elsif offer then
      issued.valid := true;
      issued.handle.set := source_set;
      issued.handle.name := source_name;
      issued.vertex := 0;
      issued.seq := next_seq;
      intake.valid := true;
      intake.vertex := 1;
      intake.seq := next_seq;
      next_seq := (next_seq + 1) % SEQS;
    end;
  end;

  if to_replay then
    assert !replay.valid | took_replay "replay register overrun";
    replay := s3;
  elsif took_replay then
    clear_lookup(replay);
  end;

  -- ordering at stage 4
  if outcome = MERGE | outcome = HIT | outcome = ALLOCATE then
    assert s4.seq = stage4_seq & s4.vertex = stage4_vertex
      "lookup reached stage 4 out of order";
    if stage4_vertex = VERTICES-1 then
      stage4_vertex := 0;
      stage4_seq := (stage4_seq + 1) % SEQS;
    else
      stage4_vertex := stage4_vertex + 1;
    end;
  end;

  -- tag RAM write from the previous allocation
  if write_valid then
    tags[write_set] := write_row;
  end;
  new_write := false;

  -- stage 4 effects
  if outcome = MERGE | outcome = HIT | outcome = ALLOCATE then
    new_ref.written := true;
    new_ref.handle := s4.handle;
    new_ref.set := s4_set;
    if outcome = MERGE then
      new_ref.miss := true;
      new_ref.entry := match;
      new_ref.way := misses[match].way;
      misses[match].count := misses[match].count + 1;
    elsif outcome = HIT then
      new_ref.miss := false;
      new_ref.way := s4_way;
      undefine new_ref.entry;
    else
      new_ref.miss := true;
      new_ref.entry := free_entry;
      new_ref.way := way;
      misses[free_entry].state := WAITING;
      misses[free_entry].handle := s4.handle;
      misses[free_entry].way := way;
      misses[free_entry].count := 1;
      new_write := true;
      new_row := s4_row;
      new_row[way].valid := true;
      new_row[way].handle := s4.handle;
    end;

    if s4.vertex = 0 then
      queue[slot_of(prim_pointer)].valid := true;
      queue[slot_of(prim_pointer)].seq := s4.seq;
      tail := (old_tail + 1) % (2*DEPTH);
    else
      assert queue[slot_of(prim_pointer)].valid & queue[slot_of(prim_pointer)].seq = s4.seq
        "vertex written into another primitive's entry";
    end;
    queue[slot_of(prim_pointer)].refs[s4.vertex] := new_ref;
  end;

  if new_write then
    write_valid := true;
    write_set := s4_set;
    write_row := new_row;
  else
    write_valid := false;
    undefine write_set;
    clear_row(write_row);
  end;

  -- assembler effects
  if emit then
    if read_miss then
      misses[read_entry].count := misses[read_entry].count - 1;
    end;
    if cursor = VERTICES-1 then
      cursor := 0;
      clear_prim(queue[slot_of(old_head)]);
      head := (old_head + 1) % (2*DEPTH);
      if head % QUARTER = 0 then
        leave := true;
        left_quarter := quarter_of(old_head);
      end;
    else
      cursor := cursor + 1;
    end;
  end;

  -- pin table
  if leave then
    for s : set_t do
      for w : way_t do
        pins[s][w][left_quarter] := false;
      end;
    end;
  end;
  if outcome = MERGE | outcome = HIT | outcome = ALLOCATE then
    pins[s4_set][new_ref.way][s4_quarter] := true;
  end;

  -- fill arrival
  if fill != 0 then
    alias m : misses[fill-1] do
      assert owns(m.handle, m.way)
        "fill lands in a line that its entry does not own";
      lines[set_of(m.handle)][m.way] := m.handle;
      m.state := FILLED;
    end;
  end;

  -- entries released this cycle
  for e : entry_t do
    if release[e] then
      clear_miss(misses[e]);
    end;
  end;

  -- pipeline registers
  s4 := next_s4;
  s4_row := next_row;
  undefine s4_hit;
  undefine s4_way;
  if s4.valid then
    s4_hit := next_hit;
    if next_hit then
      s4_way := next_way;
    end;
  end;

  s3 := issued;
  if issued.valid then
    s3_row := tags[set_of(issued.handle)];
  else
    clear_row(s3_row);
  end;

  normalize();
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a tag row names each handle once"
  forall s : set_t do
    distinct(s) & distinct_tags(s)
  end;

invariant "a live entry owns its line"
  forall e : entry_t do
    misses[e].state = FREE
    | (misses[e].state = FILLED & misses[e].count = 0)
    | owns(misses[e].handle, misses[e].way)
  end;

invariant "one waiting entry for each handle"
  forall e1 : entry_t do
    forall e2 : entry_t do
      e1 = e2 | misses[e1].state != WAITING | misses[e2].state != WAITING
      | misses[e1].handle != misses[e2].handle
    end
  end;

invariant "two entries in use never share a line"
  forall e1 : entry_t do
    forall e2 : entry_t do
      e1 = e2
      | misses[e1].state = FREE | misses[e2].state = FREE
      | (misses[e1].state = FILLED & misses[e1].count = 0)
      | (misses[e2].state = FILLED & misses[e2].count = 0)
      | set_of(misses[e1].handle) != set_of(misses[e2].handle)
      | misses[e1].way != misses[e2].way
    end
  end;

invariant "waiter count equals unread miss references"
  forall e : entry_t do
    misses[e].state = FREE | misses[e].count = waiters(e)
  end;

invariant "every unread reference pins its line in its quarter"
  forall i : slot_t do
    forall v : vertex_t do
      !queue[i].valid | !queue[i].refs[v].written
      | (i = slot_of(head) & v < cursor)
      | pins[queue[i].refs[v].set][queue[i].refs[v].way][i / QUARTER]
    end
  end;

invariant "an unread hit reference names a line holding its handle"
  forall i : slot_t do
    forall v : vertex_t do
      !queue[i].valid | !queue[i].refs[v].written | queue[i].refs[v].miss
      | (i = slot_of(head) & v < cursor)
      | lines[queue[i].refs[v].set][queue[i].refs[v].way] = queue[i].refs[v].handle
    end
  end;
