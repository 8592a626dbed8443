-- ============================================================================
-- dcw_bank_pipeline.m : bank lookup pipeline and fill buffer, per cycle
-- ============================================================================
-- Reduced size: one set with two ways, two tags, one owner, a 1-bit
-- generation, two fill-buffer entries with waiting lists of two, and three
-- lookup ids on one return lane, so at most one lookup waits for a replay.
-- Left out: the pseudo-LRU bits (any valid way can be the victim), the
-- descriptor data (each half holds the name of the line written into it),
-- the half a lookup asks for (a hit checks both halves), the 16-cycle
-- ret_late pulse and the answer bubble (the lane is granted or not in any
-- cycle), the L2 side (a granted miss can be filled in any later cycle), and
-- the other banks.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  ECO_ARBITRATION : false;

  WAYS            : 2;
  ENTRIES         : 2;
  LOOKUPS         : 3;
  LIST_DEPTH      : 2;
  REPLAY_DEPTH    : 4;
  OWNERS          : 1;
  GEN_MAX         : 1;
  FILL_AGE_LIMIT  : 4;

type
  way_t          : 0..WAYS-1;
  hitway_t       : 0..WAYS;
  entry_t        : 0..ENTRIES-1;
  fill_pick_t    : 0..ENTRIES;
  id_t           : scalarset(LOOKUPS);
  tag_t          : scalarset(2);
  owner_t        : scalarset(OWNERS);
  half_t         : 0..1;
  gen_t          : 0..GEN_MAX;
  age_t          : 0..FILL_AGE_LIMIT;
  list_count_t   : 0..LIST_DEPTH;
  replay_count_t : 0..REPLAY_DEPTH;
  fill_count_t   : 0..ENTRIES;

  -- era flips at every flash clear and never reaches the hardware
  line_t : record
    tag   : tag_t;
    owner : owner_t;
    gen   : gen_t;
    era   : boolean;
  end;

  slot_kind_t : enum { SLOT_EMPTY, SLOT_LOOKUP, SLOT_FILL_FIRST, SLOT_FILL_SECOND };

  slot_t : record
    kind   : slot_kind_t;
    id     : id_t;
    hitway : hitway_t;
    entry  : entry_t;
  end;

  port_t : enum { PORT_LOOKUP, PORT_IDLE, PORT_REPLAY, PORT_FILL_FIRST, PORT_FILL_SECOND };

  entry_state_t : enum { FB_FREE, FB_ALLOCATED, FB_REQUESTED, FB_FILLED,
                         FB_INSTALLING, FB_ANSWERING };

  entry_rec_t : record
    state  : entry_state_t;
    line   : line_t;
    marked : boolean;
    way    : way_t;
    count  : list_count_t;
    list   : array [0..LIST_DEPTH-1] of id_t;
  end;

  answer_rec_t : record
    full : boolean;
    id   : id_t;
    data : line_t;
  end;

  lookup_rec_t : record
    busy     : boolean;
    line     : line_t;
    replayed : boolean;
  end;

  lookup_in_t : record
    id    : id_t;
    tag   : tag_t;
    owner : owner_t;
  end;

  flush_t : enum { FLUSH_NONE, FLUSH_CLEAR, FLUSH_WRAP };

  flush_in_t : record
    kind  : flush_t;
    owner : owner_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- tag table, valid flops and data SRAM contents
  valid        : array [way_t] of boolean;
  tags         : array [way_t] of line_t;
  data         : array [way_t] of array [half_t] of line_t;

  -- pipeline registers
  lookup_reg   : slot_t;
  stage7       : slot_t;
  stage8       : slot_t;
  stage9       : slot_t;
  desc_reg     : slot_t;
  answer       : answer_rec_t;

  -- input port schedule, decided one cycle ahead (lookup_ready = PORT_LOOKUP)
  port         : port_t;
  port_entry   : entry_t;
  age          : age_t;

  -- fill buffer and its queues
  fb           : array [entry_t] of entry_rec_t;
  miss_queue   : array [0..ENTRIES-1] of entry_t;
  miss_count   : fill_count_t;
  fill_queue   : array [0..ENTRIES-1] of entry_t;
  fill_count   : fill_count_t;

  -- replay queue
  replay       : array [0..REPLAY_DEPTH-1] of id_t;
  replay_count : replay_count_t;
  reserved     : boolean;

  -- sequencer and walker side
  lookups      : array [id_t] of lookup_rec_t;
  gen          : array [owner_t] of gen_t;
  era          : boolean;

-- ----------------------------------------------------------------------------
-- Compares
-- ----------------------------------------------------------------------------
function same_line(a : line_t; b : line_t) : boolean;
begin
  return a.tag = b.tag & a.owner = b.owner & a.gen = b.gen;
end;

function same_binding(a : line_t; b : line_t) : boolean;
begin
  return same_line(a, b) & a.era = b.era;
end;

function matchable(e : entry_rec_t) : boolean;
begin
  return !e.marked
       & (e.state = FB_ALLOCATED | e.state = FB_REQUESTED
        | e.state = FB_FILLED    | e.state = FB_INSTALLING);
end;

function fb_full() : boolean;
begin
  return forall e : entry_t do fb[e].state != FB_FREE end;
end;

function holds_lookup(s : slot_t) : boolean;
begin
  return s.kind = SLOT_LOOKUP;
end;

function lowest_invalid() : hitway_t;
begin
  for w : way_t do
    if !valid[w] then
      return w;
    end;
  end;
  return WAYS;
end;

-- ----------------------------------------------------------------------------
-- Slot updates
-- ----------------------------------------------------------------------------
procedure empty_slot(var s : slot_t);
begin
  undefine s;
  s.kind := SLOT_EMPTY;
end;

procedure lookup_slot(var s : slot_t; x : id_t);
begin
  undefine s;
  s.kind := SLOT_LOOKUP;
  s.id   := x;
end;

procedure fill_slot(var s : slot_t; k : slot_kind_t; e : entry_t);
begin
  undefine s;
  s.kind  := k;
  s.entry := e;
end;

-- ----------------------------------------------------------------------------
-- Descriptor return at the sequencer
-- ----------------------------------------------------------------------------
-- Hits leave S10 in the order they entered S6, so a hit can pass an older
-- one only if it took a second pass through the replay queue.
procedure deliver(x : id_t; is_hit : boolean);
begin
  assert lookups[x].busy "descriptor returned for a lookup that is not outstanding";
  if is_hit then
    assert !lookups[x].replayed "replayed lookup returned as a hit, out of lane order";
  end;
  undefine lookups[x];
  lookups[x].busy := false;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------
procedure replay_push(x : id_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count] := x;
  replay_count := replay_count + 1;
  lookups[x].replayed := true;
end;

function replay_pop() : id_t;
var
  head : id_t;
begin
  head := replay[0];
  for i : 0..REPLAY_DEPTH-2 do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
  return head;
end;

procedure miss_push(e : entry_t);
begin
  miss_queue[miss_count] := e;
  miss_count := miss_count + 1;
end;

procedure miss_pop();
begin
  for i : 0..ENTRIES-2 do
    if i + 1 < miss_count then
      miss_queue[i] := miss_queue[i + 1];
    end;
  end;
  miss_count := miss_count - 1;
  undefine miss_queue[miss_count];
end;

procedure fill_push(e : entry_t);
begin
  fill_queue[fill_count] := e;
  fill_count := fill_count + 1;
end;

procedure fill_remove(e : entry_t);
var
  kept : fill_count_t;
begin
  kept := 0;
  for i : 0..ENTRIES-1 do
    if i < fill_count then
      if fill_queue[i] != e then
        fill_queue[kept] := fill_queue[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : 0..ENTRIES-1 do
    if i >= kept then
      undefine fill_queue[i];
    end;
  end;
  fill_count := kept;
end;

procedure free_entry(e : entry_t);
begin
  undefine fb[e];
  fb[e].state  := FB_FREE;
  fb[e].marked := false;
  fb[e].count  := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
procedure cycle(present    : boolean;
                input      : lookup_in_t;
                fill_pick  : fill_pick_t;
                grant_miss : boolean;
                grant_ret  : boolean;
                flush      : flush_in_t;
                victim     : way_t);
var
  fb_now       : array [entry_t] of entry_rec_t;
  answer_empty : boolean;
  next_reg     : slot_t;
  next7        : slot_t;
  next8        : slot_t;
  next9        : slot_t;
  next_desc    : slot_t;
  x            : id_t;
  e            : entry_t;
  w            : way_t;
  found        : boolean;
  target       : entry_t;
  hit          : hitway_t;
  answered     : boolean;
begin
  fb_now       := fb;
  answer_empty := !answer.full;

  -- S10 return register and answer register
  if holds_lookup(desc_reg) then
    deliver(desc_reg.id, true);
  elsif answer.full & grant_ret then
    assert same_binding(answer.data, lookups[answer.id].line)
           "answer carries data of another line or binding";
    deliver(answer.id, false);
    undefine answer;
    answer.full := false;
  end;

  -- A clear marks the entries before S9 and S6 act, so a fill tag write in
  -- the same cycle leaves its valid bit clear.
  if flush.kind != FLUSH_NONE then
    for v : way_t do
      valid[v] := false;
      undefine tags[v];
      undefine data[v];
    end;
    for f : entry_t do
      if fb[f].state != FB_FREE then
        fb[f].marked := true;
        if fb[f].state = FB_FILLED | fb[f].state = FB_INSTALLING then
          fb[f].state := FB_ANSWERING;
        end;
      end;
    end;
    fill_count := 0;
    undefine fill_queue;
    age := 0;
    era := !era;
    if flush.kind = FLUSH_WRAP then
      gen[flush.owner] := 0;
    end;
  end;

  -- S9 data read or fill data write
  empty_slot(next_desc);
  switch stage9.kind
  case SLOT_LOOKUP:
    x := stage9.id;
    w := stage9.hitway;
    -- both halves are checked, since a lookup may ask for either
    for h : half_t do
      assert !isundefined(data[w][h].gen) "hit reads a descriptor that was never written";
      assert same_binding(data[w][h], lookups[x].line) "hit reads data of another line or binding";
    end;
    if lookups[x].replayed then
      assert answer_empty "replayed hit finds the answer register occupied";
      reserved    := false;
      answer.full := true;
      answer.id   := x;
      answer.data := data[w][0];
    else
      lookup_slot(next_desc, x);
    end;
  case SLOT_FILL_FIRST:
    e := stage9.entry;
    assert fb[e].state = FB_INSTALLING | fb[e].marked "fill slot for an entry that is not installing";
    if !fb[e].marked then
      data[fb[e].way][0] := fb[e].line;
    end;
  case SLOT_FILL_SECOND:
    e := stage9.entry;
    assert fb[e].state = FB_INSTALLING | fb[e].marked "fill slot for an entry that is not installing";
    if !fb[e].marked then
      data[fb[e].way][1] := fb[e].line;
      fb[e].state := FB_ANSWERING;
    end;
  else
  end;

  -- S8 compare, merge, allocate or replay
  empty_slot(next9);
  switch stage8.kind
  case SLOT_LOOKUP:
    x := stage8.id;
    if stage8.hitway != WAYS then
      next9 := stage8;
    else
      if lookups[x].replayed then
        reserved := false;
      end;
      found := false;
      for f : entry_t do
        if !found & matchable(fb_now[f]) & same_line(fb_now[f].line, lookups[x].line) then
          found  := true;
          target := f;
        end;
      end;
      if found then
        if fb[target].count < LIST_DEPTH then
          fb[target].list[fb[target].count] := x;
          fb[target].count := fb[target].count + 1;
        else
          replay_push(x);
        end;
      else
        for f : entry_t do
          if !found & fb_now[f].state = FB_FREE then
            found  := true;
            target := f;
          end;
        end;
        if found then
          fb[target].state   := FB_ALLOCATED;
          fb[target].line    := lookups[x].line;
          fb[target].marked  := false;
          fb[target].count   := 1;
          fb[target].list[0] := x;
          miss_push(target);
        else
          replay_push(x);
        end;
      end;
    end;
  case SLOT_FILL_FIRST, SLOT_FILL_SECOND:
    next9 := stage8;
  else
  end;

  -- answers from the fill buffer, one per cycle
  answered := false;
  for f : entry_t do
    if !answered & answer_empty & !answer.full & !reserved
       & fb_now[f].state = FB_ANSWERING & fb[f].count > 0 then
      answered    := true;
      answer.full := true;
      answer.id   := fb[f].list[0];
      answer.data := fb[f].line;
      for i : 0..LIST_DEPTH-2 do
        if i + 1 < fb[f].count then
          fb[f].list[i] := fb[f].list[i + 1];
        end;
      end;
      fb[f].count := fb[f].count - 1;
      undefine fb[f].list[fb[f].count];
      if fb[f].count = 0 then
        free_entry(f);
      end;
    end;
  end;

  -- S7
  next8 := stage7;

  -- S6 tag read or fill tag write
  empty_slot(next7);
  switch lookup_reg.kind
  case SLOT_LOOKUP:
    x := lookup_reg.id;
    hit := WAYS;
    for v : way_t do
      if valid[v] & same_line(tags[v], lookups[x].line) then
        hit := v;
      end;
    end;
    next7 := lookup_reg;
    next7.hitway := hit;
  case SLOT_FILL_FIRST:
    e := lookup_reg.entry;
    assert fb[e].state = FB_INSTALLING | fb[e].marked "fill slot for an entry that is not installing";
    if !fb[e].marked then
      fb[e].way    := victim;
      tags[victim] := fb[e].line;
      valid[victim] := true;
    end;
    next7 := lookup_reg;
  case SLOT_FILL_SECOND:
    next7 := lookup_reg;
  else
  end;

  -- miss request handed to the L2 arbiter
  if grant_miss then
    e := miss_queue[0];
    miss_pop();
    fb[e].state := FB_REQUESTED;
  end;

  -- fill arrives from L2 into the entry data flops
  if fill_pick != ENTRIES then
    e := fill_pick;
    switch fb[e].state
    case FB_REQUESTED:
      if fb[e].marked then
        fb[e].state := FB_ANSWERING;
      else
        fb[e].state := FB_FILLED;
        fill_push(e);
      end;
    else
      error "fill for an entry that is not waiting for one";
    end;
  end;

  -- lookup register load
  empty_slot(next_reg);
  switch port
  case PORT_LOOKUP:
    if present then
      x := input.id;
      assert !lookups[x].busy "lookup id reused while outstanding";
      lookups[x].busy       := true;
      lookups[x].line.tag   := input.tag;
      lookups[x].line.owner := input.owner;
      lookups[x].line.gen   := gen[input.owner];
      lookups[x].line.era   := era;
      lookups[x].replayed   := false;
      lookup_slot(next_reg, x);
    end;
  case PORT_REPLAY:
    lookup_slot(next_reg, replay_pop());
  case PORT_FILL_FIRST:
    fill_slot(next_reg, SLOT_FILL_FIRST, port_entry);
  case PORT_FILL_SECOND:
    fill_slot(next_reg, SLOT_FILL_SECOND, port_entry);
  else
  end;

  -- A clear cancels the fill slots in flight, because their marked entry
  -- can answer and be reused before the slots reach S9.
  if flush.kind != FLUSH_NONE then
    if next_reg.kind = SLOT_FILL_FIRST | next_reg.kind = SLOT_FILL_SECOND then
      empty_slot(next_reg);
    end;
    if next7.kind = SLOT_FILL_FIRST | next7.kind = SLOT_FILL_SECOND then
      empty_slot(next7);
    end;
    if next8.kind = SLOT_FILL_FIRST | next8.kind = SLOT_FILL_SECOND then
      empty_slot(next8);
    end;
    if next9.kind = SLOT_FILL_FIRST | next9.kind = SLOT_FILL_SECOND then
      empty_slot(next9);
    end;
  end;

  -- port winner for the next cycle
  if port = PORT_FILL_FIRST & flush.kind = FLUSH_NONE then
    port := PORT_FILL_SECOND;
  elsif fill_count > 0 & (!ECO_ARBITRATION | age = FILL_AGE_LIMIT | fb_full()) then
    e := fill_queue[0];
    fill_remove(e);
    fb[e].state := FB_INSTALLING;
    port        := PORT_FILL_FIRST;
    port_entry  := e;
    age         := 0;
  else
    if fill_count > 0 & age < FILL_AGE_LIMIT then
      age := age + 1;
    end;
    undefine port_entry;
    -- A replayed lookup that hits returns through the answer register, so
    -- it is issued only into an empty one, which is then kept for it.
    if replay_count > 0 then
      if !answer.full & !reserved & exists f : entry_t do fb[f].state = FB_FREE end then
        port     := PORT_REPLAY;
        reserved := true;
      else
        port := PORT_IDLE;
      end;
    else
      port := PORT_LOOKUP;
    end;
  end;
  if port != PORT_FILL_FIRST & port != PORT_FILL_SECOND then
    undefine port_entry;
  end;

  -- clock edge
  desc_reg   := next_desc;
  stage9     := next9;
  stage8     := next8;
  stage7     := next7;
  lookup_reg := next_reg;
end;

-- ----------------------------------------------------------------------------
-- Input legality
-- ----------------------------------------------------------------------------
function inputs_legal(fill_pick  : fill_pick_t;
                      grant_miss : boolean;
                      grant_ret  : boolean;
                      victim     : way_t) : boolean;
var
  invalid : hitway_t;
begin
  if fill_pick != ENTRIES then
    if fb[fill_pick].state != FB_REQUESTED then
      return false;
    end;
  end;
  if grant_miss & miss_count = 0 then
    return false;
  end;
  if grant_ret & (holds_lookup(desc_reg) | !answer.full) then
    return false;
  end;

  -- the victim is free only when a tag write finds every way valid
  invalid := lowest_invalid();
  if lookup_reg.kind = SLOT_FILL_FIRST then
    if invalid != WAYS then
      return victim = invalid;
    end;
    return true;
  end;
  return victim = 0;
end;

function drained() : boolean;
begin
  return !holds_lookup(lookup_reg) & !holds_lookup(stage7) & !holds_lookup(stage8)
       & !holds_lookup(stage9) & !holds_lookup(desc_reg)
       & replay_count = 0 & port != PORT_REPLAY;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for v : way_t do
    valid[v] := false;
  end;
  undefine tags;
  undefine data;

  empty_slot(lookup_reg);
  empty_slot(stage7);
  empty_slot(stage8);
  empty_slot(stage9);
  empty_slot(desc_reg);
  undefine answer;
  answer.full := false;

  port := PORT_LOOKUP;
  undefine port_entry;
  age := 0;

  for e : entry_t do
    undefine fb[e];
    fb[e].state  := FB_FREE;
    fb[e].marked := false;
    fb[e].count  := 0;
  end;
  undefine miss_queue;
  miss_count := 0;
  undefine fill_queue;
  fill_count := 0;

  undefine replay;
  replay_count := 0;
  reserved := false;

  for x : id_t do
    undefine lookups[x];
    lookups[x].busy := false;
  end;
  for o : owner_t do
    gen[o] := 0;
  end;
  era := false;
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------
ruleset x : id_t; tag : tag_t; owner : owner_t;
        fill_pick : fill_pick_t; grant_miss : boolean; grant_ret : boolean;
        victim : way_t do
  rule "cycle with a lookup"
    port = PORT_LOOKUP & !lookups[x].busy
    & inputs_legal(fill_pick, grant_miss, grant_ret, victim)
  ==>
  var
    input : lookup_in_t;
    flush : flush_in_t;
  begin
    input.id    := x;
    input.tag   := tag;
    input.owner := owner;
    undefine flush;
    flush.kind  := FLUSH_NONE;
    cycle(true, input, fill_pick, grant_miss, grant_ret, flush, victim);
  end;
end;

ruleset fill_pick : fill_pick_t; grant_miss : boolean; grant_ret : boolean;
        victim : way_t do
  rule "cycle without a lookup"
    inputs_legal(fill_pick, grant_miss, grant_ret, victim)
  ==>
  var
    input : lookup_in_t;
    flush : flush_in_t;
  begin
    undefine input;
    undefine flush;
    flush.kind := FLUSH_NONE;
    cycle(false, input, fill_pick, grant_miss, grant_ret, flush, victim);
  end;
end;

-- the walker has drained every lookup before it raises a flash clear
ruleset kind : flush_t; wrap_owner : owner_t; fill_pick : fill_pick_t;
        grant_miss : boolean; grant_ret : boolean; victim : way_t do
  rule "cycle with a flash clear"
    kind != FLUSH_NONE & drained()
    & (kind = FLUSH_WRAP -> gen[wrap_owner] = GEN_MAX)
    & inputs_legal(fill_pick, grant_miss, grant_ret, victim)
  ==>
  var
    input : lookup_in_t;
    flush : flush_in_t;
  begin
    undefine input;
    flush.kind  := kind;
    flush.owner := wrap_owner;
    cycle(false, input, fill_pick, grant_miss, grant_ret, flush, victim);
  end;
end;

-- rebind commit without a wrap, between two cycles
ruleset owner : owner_t do
  rule "rebind"
    gen[owner] < GEN_MAX
  ==>
  begin
    gen[owner] := gen[owner] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------
invariant "one valid way per line, owner and generation"
  forall a : way_t do forall b : way_t do
    (a != b & valid[a] & valid[b]) -> !same_line(tags[a], tags[b])
  end end;

invariant "one open entry per line, owner and generation"
  forall a : entry_t do forall b : entry_t do
    (a != b & matchable(fb[a]) & matchable(fb[b])) -> !same_line(fb[a].line, fb[b].line)
  end end;

invariant "no miss for a line that is already valid"
  forall f : entry_t do forall v : way_t do
    (!fb[f].marked & valid[v]
     & (fb[f].state = FB_ALLOCATED | fb[f].state = FB_REQUESTED | fb[f].state = FB_FILLED))
    -> !same_line(fb[f].line, tags[v])
  end end;

invariant "waiting lookups belong to their entry"
  forall f : entry_t do forall i : 0..LIST_DEPTH-1 do
    (fb[f].state != FB_FREE & i < fb[f].count)
    -> (lookups[fb[f].list[i]].busy & same_binding(fb[f].line, lookups[fb[f].list[i]].line))
  end end;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------
invariant "valid lines belong to the current era"
  forall v : way_t do
    valid[v] -> tags[v].era = era
  end;

function places(x : id_t) : 0..8;
var
  n : 0..8;
begin
  n := 0;
  if holds_lookup(lookup_reg) & lookup_reg.id = x then n := n + 1; end;
  if holds_lookup(stage7)     & stage7.id = x     then n := n + 1; end;
  if holds_lookup(stage8)     & stage8.id = x     then n := n + 1; end;
  if holds_lookup(stage9)     & stage9.id = x     then n := n + 1; end;
  if holds_lookup(desc_reg)   & desc_reg.id = x   then n := n + 1; end;
  if answer.full & answer.id = x                  then n := n + 1; end;
  for i : 0..REPLAY_DEPTH-1 do
    if i < replay_count & replay[i] = x then n := n + 1; end;
  end;
  for f : entry_t do
    for i : 0..LIST_DEPTH-1 do
      if fb[f].state != FB_FREE & i < fb[f].count & fb[f].list[i] = x then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every outstanding lookup is held exactly once"
  forall x : id_t do
    lookups[x].busy -> places(x) = 1
  end;

invariant "no lookup held after its answer"
  forall x : id_t do
    !lookups[x].busy -> places(x) = 0
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
liveness "every lookup is answered and the fill buffer drains"
  (forall x : id_t do !lookups[x].busy end)
  & (forall f : entry_t do fb[f].state = FB_FREE end);

-- ----------------------------------------------------------------------------
-- Reached cases
-- ----------------------------------------------------------------------------
cover "merge into an installing entry"
  exists f : entry_t do fb[f].state = FB_INSTALLING & fb[f].count = 2 end;

cover "replay queue in use"
  replay_count >= 1;

cover "replayed lookup hits"
  holds_lookup(stage9) & lookups[stage9.id].replayed;

cover "victim evicted under a hit in flight"
  lookup_reg.kind = SLOT_FILL_FIRST & valid[0] & valid[1]
  & (holds_lookup(stage7) & stage7.hitway != WAYS);

cover "marked entry answers"
  exists f : entry_t do fb[f].marked & fb[f].state = FB_ANSWERING end;

cover "generation wrapped"
  exists o : owner_t do gen[o] = 0 end & era;

cover "lookup passes a waiting fill"
  ECO_ARBITRATION -> (fill_count > 0 & age > 0 & holds_lookup(lookup_reg));

cover "fill held back to the age limit"
  ECO_ARBITRATION -> age = FILL_AGE_LIMIT;
