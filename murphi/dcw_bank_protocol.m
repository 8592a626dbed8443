-- ============================================================================
-- dcw_bank_protocol.m : fill protocol messages between walker, banks and L2
-- ============================================================================
-- Reduced size: one bank with one line address and two ways, two
-- fill-buffer entries with waiting lists of two, four lookup ids, one owner,
-- a 1-bit generation and one L2 credit. A second run takes a 2-bit
-- generation with three lookup ids. Left out: cycle timing (the lookup
-- pipeline is a queue of three, a fill writes its tag and both halves in one
-- step, and the ECO age counts the lookups that pass a waiting fill), the
-- pseudo-LRU bits (any valid way can be the victim), the ret_late pulse and
-- the answer bubble, MMU faults and the register handshake.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  ECO_ARBITRATION : false;

  BANKS           : 1;
  WAYS            : 2;
  ENTRIES         : 2;
  LOOKUPS         : 4;
  OWNERS          : 1;
  GEN_MAX         : 1;
  LIST_DEPTH      : 2;
  PIPE_DEPTH      : 3;
  REPLAY_DEPTH    : 4;
  L2_CREDITS      : 1;
  FILL_AGE_LIMIT  : 4;

type
  bank_t         : scalarset(BANKS);
  way_t          : 0..WAYS-1;
  entry_t        : 0..ENTRIES-1;
  id_t           : scalarset(LOOKUPS);
  owner_t        : scalarset(OWNERS);
  gen_t          : 0..GEN_MAX;
  age_t          : 0..FILL_AGE_LIMIT;
  list_count_t   : 0..LIST_DEPTH;
  pipe_count_t   : 0..PIPE_DEPTH;
  replay_count_t : 0..REPLAY_DEPTH;
  entry_count_t  : 0..ENTRIES;
  credit_t       : 0..L2_CREDITS;

  -- era flips at every flash clear and never reaches the hardware
  binding_t : record
    owner : owner_t;
    gen   : gen_t;
    era   : boolean;
  end;

  entry_state_t : enum { FB_FREE, FB_ALLOCATED, FB_REQUESTED, FB_FILLED, FB_ANSWERING };

  entry_rec_t : record
    state   : entry_state_t;
    binding : binding_t;
    marked  : boolean;
    count   : list_count_t;
    list    : array [0..LIST_DEPTH-1] of id_t;
  end;

  answer_rec_t : record
    full : boolean;
    id   : id_t;
    data : binding_t;
  end;

  bank_rec_t : record
    valid        : array [way_t] of boolean;
    tags         : array [way_t] of binding_t;
    fb           : array [entry_t] of entry_rec_t;
    miss_queue   : array [0..ENTRIES-1] of entry_t;
    miss_count   : entry_count_t;
    fill_queue   : array [0..ENTRIES-1] of entry_t;
    fill_count   : entry_count_t;
    age          : age_t;
    pipe         : array [0..PIPE_DEPTH-1] of id_t;
    pipe_count   : pipe_count_t;
    replay       : array [0..REPLAY_DEPTH-1] of id_t;
    replay_count : replay_count_t;
    reserved     : boolean;
    answer       : answer_rec_t;
  end;

  lookup_rec_t : record
    busy     : boolean;
    bank     : bank_t;
    binding  : binding_t;
    replayed : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- sequencer and walker
  lookups      : array [id_t] of lookup_rec_t;
  gen          : array [owner_t] of gen_t;
  era          : boolean;
  draining     : boolean;
  wrapping     : boolean;
  wrap_owner   : owner_t;

  -- banks
  banks        : array [bank_t] of bank_rec_t;

  -- L2 arbiter and L2
  credits      : credit_t;
  owed         : credit_t;
  l2_pending   : array [bank_t] of array [entry_t] of boolean;

-- ----------------------------------------------------------------------------
-- Compares
-- ----------------------------------------------------------------------------
function same_line(a : binding_t; b : binding_t) : boolean;
begin
  return a.owner = b.owner & a.gen = b.gen;
end;

function same_binding(a : binding_t; b : binding_t) : boolean;
begin
  return same_line(a, b) & a.era = b.era;
end;

function matchable(e : entry_rec_t) : boolean;
begin
  return !e.marked
       & (e.state = FB_ALLOCATED | e.state = FB_REQUESTED | e.state = FB_FILLED);
end;

function fb_full(b : bank_t) : boolean;
begin
  return forall e : entry_t do banks[b].fb[e].state != FB_FREE end;
end;

-- the port winner: the base revision gives a waiting fill every slot
function fill_wins(b : bank_t) : boolean;
begin
  return banks[b].fill_count > 0
       & (!ECO_ARBITRATION | banks[b].age = FILL_AGE_LIMIT | fb_full(b));
end;

function lookup_ready(b : bank_t) : boolean;
begin
  return banks[b].replay_count = 0 & banks[b].pipe_count < PIPE_DEPTH & !fill_wins(b);
end;

function bank_busy(b : bank_t) : boolean;
begin
  return banks[b].pipe_count > 0 | banks[b].replay_count > 0 | banks[b].reserved;
end;

-- ----------------------------------------------------------------------------
-- Descriptor return at the sequencer
-- ----------------------------------------------------------------------------
procedure deliver(x : id_t; b : bank_t; data : binding_t; is_hit : boolean);
begin
  assert lookups[x].busy "descriptor returned for a lookup that is not outstanding";
  assert lookups[x].bank = b "descriptor returned by another bank";
  assert same_binding(data, lookups[x].binding) "descriptor fetched under another binding";
  if is_hit then
    assert !lookups[x].replayed "replayed lookup returned as a hit, out of lane order";
  end;
  undefine lookups[x];
  lookups[x].busy := false;
end;

-- ----------------------------------------------------------------------------
-- Bank queues
-- ----------------------------------------------------------------------------
procedure pipe_push(b : bank_t; x : id_t);
begin
  assert banks[b].pipe_count < PIPE_DEPTH "lookup sent to a bank that is not ready";
  banks[b].pipe[banks[b].pipe_count] := x;
  banks[b].pipe_count := banks[b].pipe_count + 1;
  if banks[b].fill_count > 0 & banks[b].age < FILL_AGE_LIMIT then
    banks[b].age := banks[b].age + 1;
  end;
end;

procedure pipe_pop(b : bank_t);
begin
  for i : 0..PIPE_DEPTH-2 do
    if i + 1 < banks[b].pipe_count then
      banks[b].pipe[i] := banks[b].pipe[i + 1];
    end;
  end;
  banks[b].pipe_count := banks[b].pipe_count - 1;
  undefine banks[b].pipe[banks[b].pipe_count];
end;

procedure replay_push(b : bank_t; x : id_t);
begin
  assert banks[b].replay_count < REPLAY_DEPTH "replay queue overflow";
  banks[b].replay[banks[b].replay_count] := x;
  banks[b].replay_count := banks[b].replay_count + 1;
  lookups[x].replayed := true;
end;

procedure replay_pop(b : bank_t);
begin
  for i : 0..REPLAY_DEPTH-2 do
    if i + 1 < banks[b].replay_count then
      banks[b].replay[i] := banks[b].replay[i + 1];
    end;
  end;
  banks[b].replay_count := banks[b].replay_count - 1;
  undefine banks[b].replay[banks[b].replay_count];
end;

procedure miss_pop(b : bank_t);
begin
  for i : 0..ENTRIES-2 do
    if i + 1 < banks[b].miss_count then
      banks[b].miss_queue[i] := banks[b].miss_queue[i + 1];
    end;
  end;
  banks[b].miss_count := banks[b].miss_count - 1;
  undefine banks[b].miss_queue[banks[b].miss_count];
end;

procedure fill_pop(b : bank_t);
begin
  for i : 0..ENTRIES-2 do
    if i + 1 < banks[b].fill_count then
      banks[b].fill_queue[i] := banks[b].fill_queue[i + 1];
    end;
  end;
  banks[b].fill_count := banks[b].fill_count - 1;
  undefine banks[b].fill_queue[banks[b].fill_count];
  banks[b].age := 0;
end;

procedure free_entry(b : bank_t; e : entry_t);
begin
  undefine banks[b].fb[e];
  banks[b].fb[e].state  := FB_FREE;
  banks[b].fb[e].marked := false;
  banks[b].fb[e].count  := 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for x : id_t do
    undefine lookups[x];
    lookups[x].busy := false;
  end;
  for o : owner_t do
    gen[o] := 0;
  end;
  era      := false;
  draining := false;
  wrapping := false;
  undefine wrap_owner;

  for b : bank_t do
    undefine banks[b];
    for w : way_t do
      banks[b].valid[w] := false;
    end;
    for e : entry_t do
      banks[b].fb[e].state  := FB_FREE;
      banks[b].fb[e].marked := false;
      banks[b].fb[e].count  := 0;
    end;
    banks[b].miss_count   := 0;
    banks[b].fill_count   := 0;
    banks[b].age          := 0;
    banks[b].pipe_count   := 0;
    banks[b].replay_count := 0;
    banks[b].reserved     := false;
    banks[b].answer.full  := false;
    for e : entry_t do
      l2_pending[b][e] := false;
    end;
  end;

  credits := L2_CREDITS;
  owed    := 0;
end;

-- ----------------------------------------------------------------------------
-- Sequencer and walker
-- ----------------------------------------------------------------------------
-- The generation is read at pointer select and travels with the lane, so a
-- rebind can commit while the lookup waits in the bank's queue.
ruleset x : id_t; b : bank_t; o : owner_t do
  rule "lane granted to its bank"
    !draining & !lookups[x].busy & lookup_ready(b)
  ==>
  begin
    lookups[x].busy          := true;
    lookups[x].bank          := b;
    lookups[x].binding.owner := o;
    lookups[x].binding.gen   := gen[o];
    lookups[x].binding.era   := era;
    lookups[x].replayed      := false;
    pipe_push(b, x);
  end;
end;

ruleset o : owner_t do
  rule "rebind commit"
    !draining
  ==>
  begin
    if gen[o] < GEN_MAX then
      gen[o] := gen[o] + 1;
    else
      draining   := true;
      wrapping   := true;
      wrap_owner := o;
    end;
  end;
end;

rule "register clear requested"
  !draining
==>
begin
  draining := true;
  wrapping := false;
end;

-- the walker raises the clear only after the banks have drained
rule "flash clear"
  draining & forall b : bank_t do !bank_busy(b) end
==>
begin
  for b : bank_t do
    assert !bank_busy(b) "flash clear while lookups are in flight";
    for w : way_t do
      banks[b].valid[w] := false;
      undefine banks[b].tags[w];
    end;
    for e : entry_t do
      if banks[b].fb[e].state != FB_FREE then
        banks[b].fb[e].marked := true;
        if banks[b].fb[e].state = FB_FILLED then
          banks[b].fb[e].state := FB_ANSWERING;
        end;
      end;
    end;
    banks[b].fill_count := 0;
    undefine banks[b].fill_queue;
    banks[b].age := 0;
  end;

  era := !era;
  if wrapping then
    gen[wrap_owner] := 0;
  end;
  draining := false;
  wrapping := false;
  undefine wrap_owner;
end;

-- ----------------------------------------------------------------------------
-- Bank
-- ----------------------------------------------------------------------------
ruleset b : bank_t do
  rule "lookup compared in S8"
    banks[b].pipe_count > 0
  ==>
  var
    x      : id_t;
    found  : boolean;
    target : entry_t;
    hit    : boolean;
    way    : way_t;
  begin
    x := banks[b].pipe[0];
    pipe_pop(b);

    hit := false;
    for w : way_t do
      if banks[b].valid[w] & same_line(banks[b].tags[w], lookups[x].binding) then
        hit := true;
        way := w;
      end;
    end;

    if hit then
      if lookups[x].replayed then
        assert banks[b].reserved & !banks[b].answer.full
               "replayed hit finds the answer register occupied";
        banks[b].reserved    := false;
        banks[b].answer.full := true;
        banks[b].answer.id   := x;
        banks[b].answer.data := banks[b].tags[way];
      else
        deliver(x, b, banks[b].tags[way], true);
      end;
      return;
    end;

    if lookups[x].replayed then
      banks[b].reserved := false;
    end;

    found := false;
    for e : entry_t do
      if !found & matchable(banks[b].fb[e])
         & same_line(banks[b].fb[e].binding, lookups[x].binding) then
        found  := true;
        target := e;
      end;
    end;
    if found then
      if banks[b].fb[target].count < LIST_DEPTH then
        banks[b].fb[target].list[banks[b].fb[target].count] := x;
        banks[b].fb[target].count := banks[b].fb[target].count + 1;
      else
        replay_push(b, x);
      end;
      return;
    end;

    for e : entry_t do
      if !found & banks[b].fb[e].state = FB_FREE then
        found  := true;
        target := e;
      end;
    end;
    if found then
      banks[b].fb[target].state   := FB_ALLOCATED;
      banks[b].fb[target].binding := lookups[x].binding;
      banks[b].fb[target].marked  := false;
      banks[b].fb[target].count   := 1;
      banks[b].fb[target].list[0] := x;
      banks[b].miss_queue[banks[b].miss_count] := target;
      banks[b].miss_count := banks[b].miss_count + 1;
    else
      replay_push(b, x);
    end;
  end;

  -- a replay goes only into an empty answer register, which is kept for it
  rule "replayed lookup issued"
    banks[b].replay_count > 0
    & !banks[b].answer.full & !banks[b].reserved
    & exists e : entry_t do banks[b].fb[e].state = FB_FREE end
    & banks[b].pipe_count < PIPE_DEPTH & !fill_wins(b)
  ==>
  var
    x : id_t;
  begin
    x := banks[b].replay[0];
    replay_pop(b);
    banks[b].reserved := true;
    pipe_push(b, x);
  end;

  ruleset victim : way_t do
    rule "fill takes the tag and data port"
      banks[b].fill_count > 0
      & (exists w : way_t do !banks[b].valid[w] end
         -> (!banks[b].valid[victim]
             & forall w : way_t do w < victim -> banks[b].valid[w] end))
    ==>
    var
      e : entry_t;
    begin
      e := banks[b].fill_queue[0];
      fill_pop(b);
      assert banks[b].fb[e].state = FB_FILLED & !banks[b].fb[e].marked
             "port given to a fill that is not waiting";
      banks[b].tags[victim]  := banks[b].fb[e].binding;
      banks[b].valid[victim] := true;
      banks[b].fb[e].state   := FB_ANSWERING;
    end;
  end;

  rule "entry answers a waiting lookup"
    !banks[b].answer.full & !banks[b].reserved
    & exists e : entry_t do banks[b].fb[e].state = FB_ANSWERING end
  ==>
  var
    done : boolean;
  begin
    done := false;
    for e : entry_t do
      if !done & banks[b].fb[e].state = FB_ANSWERING then
        done := true;
        assert banks[b].fb[e].count > 0 "answering entry with no waiting lookup";
        banks[b].answer.full := true;
        banks[b].answer.id   := banks[b].fb[e].list[0];
        banks[b].answer.data := banks[b].fb[e].binding;
        for i : 0..LIST_DEPTH-2 do
          if i + 1 < banks[b].fb[e].count then
            banks[b].fb[e].list[i] := banks[b].fb[e].list[i + 1];
          end;
        end;
        banks[b].fb[e].count := banks[b].fb[e].count - 1;
        undefine banks[b].fb[e].list[banks[b].fb[e].count];
        if banks[b].fb[e].count = 0 then
          free_entry(b, e);
        end;
      end;
    end;
  end;

  -- a hit of another bank may hold the lane, so the grant can wait
  rule "return crossbar takes an answer"
    banks[b].answer.full
  ==>
  begin
    deliver(banks[b].answer.id, b, banks[b].answer.data, false);
    undefine banks[b].answer;
    banks[b].answer.full := false;
  end;

-- ----------------------------------------------------------------------------
-- L2 arbiter and L2
-- ----------------------------------------------------------------------------
  rule "L2 arbiter grants a miss"
    credits > 0 & banks[b].miss_count > 0
  ==>
  var
    e : entry_t;
  begin
    e := banks[b].miss_queue[0];
    miss_pop(b);
    assert banks[b].fb[e].state = FB_ALLOCATED "miss request for an entry that is not allocated";
    banks[b].fb[e].state := FB_REQUESTED;
    credits := credits - 1;

    assert owed < L2_CREDITS "L2 request without a credit";
    assert !l2_pending[b][e] "second L2 request for one entry";
    owed := owed + 1;
    l2_pending[b][e] := true;
  end;

  -- The top's fill register adds a fixed cycle, so the fill is delivered in
  -- the same step as it leaves L2.
  ruleset e : entry_t do
    rule "L2 returns a fill"
      l2_pending[b][e]
    ==>
    begin
      l2_pending[b][e] := false;
      switch banks[b].fb[e].state
      case FB_REQUESTED:
        if banks[b].fb[e].marked then
          banks[b].fb[e].state := FB_ANSWERING;
        else
          banks[b].fb[e].state := FB_FILLED;
          if banks[b].fill_count = 0 then
            banks[b].age := 0;
          end;
          banks[b].fill_queue[banks[b].fill_count] := e;
          banks[b].fill_count := banks[b].fill_count + 1;
        end;
      else
        error "fill for an entry that is not waiting for one";
      end;
    end;
  end;
end;

rule "L2 returns a credit"
  owed > 0
==>
begin
  owed := owed - 1;
  assert credits < L2_CREDITS "credit returned beyond the limit";
  credits := credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------
invariant "one valid way per line, owner and generation"
  forall b : bank_t do forall v : way_t do forall w : way_t do
    (v != w & banks[b].valid[v] & banks[b].valid[w])
    -> !same_line(banks[b].tags[v], banks[b].tags[w])
  end end end;

invariant "one open entry per line, owner and generation"
  forall b : bank_t do forall e : entry_t do forall f : entry_t do
    (e != f & matchable(banks[b].fb[e]) & matchable(banks[b].fb[f]))
    -> !same_line(banks[b].fb[e].binding, banks[b].fb[f].binding)
  end end end;

invariant "no miss for a line that is already valid"
  forall b : bank_t do forall e : entry_t do forall w : way_t do
    (matchable(banks[b].fb[e]) & banks[b].valid[w])
    -> !same_line(banks[b].fb[e].binding, banks[b].tags[w])
  end end end;

invariant "waiting lookups belong to their entry"
  forall b : bank_t do forall e : entry_t do forall i : 0..LIST_DEPTH-1 do
    (banks[b].fb[e].state != FB_FREE & i < banks[b].fb[e].count)
    -> (lookups[banks[b].fb[e].list[i]].busy
        & lookups[banks[b].fb[e].list[i]].bank = b
        & same_binding(banks[b].fb[e].binding, lookups[banks[b].fb[e].list[i]].binding))
  end end end;

invariant "credits are conserved"
  credits + owed = L2_CREDITS;

invariant "an L2 request is held only for a requested entry"
  forall b : bank_t do forall e : entry_t do
    l2_pending[b][e] -> banks[b].fb[e].state = FB_REQUESTED
  end end;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------
invariant "valid lines belong to the current era"
  forall b : bank_t do forall w : way_t do
    banks[b].valid[w] -> banks[b].tags[w].era = era
  end end;

function places(x : id_t) : 0..16;
var
  n : 0..16;
begin
  n := 0;
  for b : bank_t do
    for i : 0..PIPE_DEPTH-1 do
      if i < banks[b].pipe_count & banks[b].pipe[i] = x then n := n + 1; end;
    end;
    for i : 0..REPLAY_DEPTH-1 do
      if i < banks[b].replay_count & banks[b].replay[i] = x then n := n + 1; end;
    end;
    for e : entry_t do
      for i : 0..LIST_DEPTH-1 do
        if banks[b].fb[e].state != FB_FREE & i < banks[b].fb[e].count
           & banks[b].fb[e].list[i] = x then n := n + 1; end;
      end;
    end;
    if banks[b].answer.full & banks[b].answer.id = x then n := n + 1; end;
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
liveness "every lookup is answered and every clear completes"
  !draining
  & (forall x : id_t do !lookups[x].busy end)
  & (forall b : bank_t do forall e : entry_t do banks[b].fb[e].state = FB_FREE end end);

-- ----------------------------------------------------------------------------
-- Reached cases
-- ----------------------------------------------------------------------------
cover "credits spent with a miss waiting"
  credits = 0 & exists b : bank_t do banks[b].miss_count > 0 end;

cover "merge"
  exists b : bank_t do exists e : entry_t do banks[b].fb[e].count = LIST_DEPTH end end;

cover "replayed lookup hits"
  exists b : bank_t do
    banks[b].pipe_count > 0 & lookups[banks[b].pipe[0]].replayed
    & exists w : way_t do
        banks[b].valid[w] & same_line(banks[b].tags[w], lookups[banks[b].pipe[0]].binding)
      end
  end;

cover "marked entry answers"
  exists b : bank_t do exists e : entry_t do
    banks[b].fb[e].marked & banks[b].fb[e].state = FB_ANSWERING end end;

cover "L2 holds the request of a marked entry"
  exists b : bank_t do exists e : entry_t do
    l2_pending[b][e] & banks[b].fb[e].marked end end;

cover "generation wrap drains"
  draining & wrapping;

cover "register clear drains"
  draining & !wrapping;

cover "lookup with an old generation after a rebind"
  exists x : id_t do lookups[x].busy & lookups[x].binding.era = era
    & lookups[x].binding.gen != gen[lookups[x].binding.owner] end;

cover "lookup passes a waiting fill"
  ECO_ARBITRATION -> exists b : bank_t do
    banks[b].fill_count > 0 & banks[b].age > 0 & banks[b].pipe_count > 0 end;

cover "fill held back four lookups"
  ECO_ARBITRATION -> exists b : bank_t do banks[b].age = FILL_AGE_LIMIT end;
