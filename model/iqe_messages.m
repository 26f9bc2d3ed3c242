-- ============================================================================
-- iqe_messages.m
-- Message model of predicates, syncs, lookups and fills
-- ============================================================================
--
-- Size: two queues that each send one predicate and then one sync, two slots,
-- one translation cache set of two ways, one walk cache set of one way, pages
-- A and B of one VMID and ASID, two lookups and one fill. The tags start in
-- any mix of empty, A and B. Every tag operation is one atomic step, and a
-- lookup is accepted, read and compared in one step. Cut down: unbounded
-- lookups and fills with two commands of free choice per queue ran past five
-- minutes.
--
-- Left out: cycle timing (iqe_tag_port.m holds it), the scan pointer and its
-- 256-read window, ASID and range predicates, generation wrap and the history
-- limit, a second walk cache way, a full slot array, a second predicate per
-- queue, command fetch, queue errors and resets.

const
  NUM_QUEUES : 2;
  NUM_SLOTS  : 2;
  TC_WAYS    : 2;
  COMMANDS   : 2;
  NUM_PREDS  : NUM_QUEUES;
  LOOKUPS    : 2;
  FILLS      : 1;
  WC_ENTRY   : TC_WAYS;
  EMPTY      : 0;
  HOLD_A     : 1;
  HOLD_B     : 2;

  -- Variants, selected by the Makefile
  VARIANT          : 0;
  GOOD             : 0;
  DROP_STALE_FILL  : 1;
  SYNC_NO_DRAIN    : 2;
  FILL_NO_GEN      : 3;

type
  queue_t : 0..NUM_QUEUES-1;
  slot_t  : 0..NUM_SLOTS-1;
  entry_t : 0..TC_WAYS;
  tc_way_t : 0..TC_WAYS-1;
  count_t : 0..COMMANDS;
  gen_t   : 0..NUM_PREDS;
  pred_t  : 1..NUM_PREDS;
  page_t  : enum { PAGE_A, PAGE_B };
  kind_t  : enum { INV_A, INV_ALL };
  init_t  : 0..2;

  -- ------------------------------------------------------------------ units
  slot_state_t   : enum { S_FREE, S_READ, S_WB };
  sync_state_t   : enum { Y_IDLE, Y_GRANTED, Y_DRAIN, Y_WRITE };
  lookup_state_t : enum { L_IDLE, L_REQUEST, L_RESPONSE };
  fill_state_t   : enum { F_IDLE, F_OFFERED, F_REPLACE };
  pred_state_t   : enum { P_NONE, P_ACTIVE, P_RETIRED, P_COVERED };

  slot_rec : record
    state : slot_state_t;
    queue : queue_t;
    kind  : kind_t;
    id    : pred_t;
  end;

  tag_rec : record
    valid : boolean;
    page  : page_t;
  end;

  data_rec : record
    page  : page_t;
    stale : array[pred_t] of boolean;
  end;

  lookup_rec : record
    state       : lookup_state_t;
    page        : page_t;
    tc_hit      : boolean;
    tc_way      : tc_way_t;
    wc_hit      : boolean;
    gen         : gen_t;
    drain       : array[queue_t] of boolean;
    before_fill : boolean;
  end;

  fill_rec : record
    pending : boolean;
    entry   : entry_t;
    page    : page_t;
    gen     : gen_t;
  end;

  pipe_fill_rec : record
    state : fill_state_t;
    entry : entry_t;
    page  : page_t;
    gen   : gen_t;
  end;

  -- ------------------------------------------------------------------ messages

var
  -- queues and ordering crossbar
  issued      : array[queue_t] of count_t;
  slots       : array[slot_t] of slot_rec;
  sync_unit   : array[queue_t] of sync_state_t;
  sync_gen    : array[queue_t] of gen_t;
  cmpl_busy   : boolean;

  -- tag port
  tags        : array[entry_t] of tag_rec;
  tc_wb       : array[tc_way_t] of boolean;
  wc_wb       : boolean;
  read_seen   : array[slot_t] of boolean;
  fill        : fill_rec;
  generation  : gen_t;
  history     : array[pred_t] of kind_t;

  -- translation pipeline
  lookup      : lookup_rec;
  pipe_fill   : pipe_fill_rec;
  data        : array[entry_t] of data_rec;

  -- channels
  read_ch      : array[slot_t] of boolean;
  sync_ch      : array[queue_t] of boolean;
  lookup_ch    : boolean;
  response_ch  : boolean;
  fill_ch      : boolean;

  -- pipeline budget
  lookups_left : 0..LOOKUPS;
  fills_left   : 0..FILLS;

  -- checker state
  owner       : array[pred_t] of queue_t;
  pred_state  : array[pred_t] of pred_state_t;

-- ============================================================================
-- Functions
-- ============================================================================

function matches(kind : kind_t; page : page_t) : boolean;
begin
  return kind = INV_ALL | page = PAGE_A;
end;

function active(s : slot_t) : boolean;
begin
  return slots[s].state = S_READ | slots[s].state = S_WB;
end;

function wb_pending(e : entry_t) : boolean;
begin
  if e = WC_ENTRY then
    return wc_wb;
  end;
  return exists w : tc_way_t do tc_wb[w] end;
end;

-- Lookup suppression rules of the ordering rules, lookup against predicates
function suppressed(e : entry_t) : boolean;
begin
  if fill.pending & fill.entry = e then
    return true;
  end;
  return exists s : slot_t do
    active(s) & matches(slots[s].kind, tags[e].page) & (!read_seen[s] | wb_pending(e))
  end;
end;

function queue_busy(q : queue_t) : boolean;
begin
  return exists s : slot_t do slots[s].state != S_FREE & slots[s].queue = q end;
end;

-- Fill generation check against the predicates that entered after the lookup
function fill_stale(page : page_t; gen : gen_t) : boolean;
begin
  return exists k : pred_t do k > gen & k <= generation & matches(history[k], page) end;
end;

function owned(e : entry_t) : boolean;
begin
  return !(fill.pending & fill.entry = e) & !(pipe_fill.state = F_REPLACE & pipe_fill.entry = e);
end;

procedure retire(s : slot_t);
var q : queue_t;
begin
  q := slots[s].queue;
  pred_state[slots[s].id] := P_RETIRED;
  if lookup.state = L_RESPONSE then
    lookup.drain[q] := true;
  end;
  undefine slots[s];
  slots[s].state := S_FREE;
  read_seen[s] := false;
end;

procedure check_hit(e : entry_t);
begin
  assert !isundefined(data[e].page) & data[e].page = lookup.page "ownership: hit on replaced data";
  for k : pred_t do
    if data[e].stale[k] then
      assert k > lookup.gen "data: hit on entry of a predicate active at compare";
      assert pred_state[k] != P_COVERED "data: hit on entry covered by a completed sync";
    end;
  end;
end;

procedure load(e : entry_t; content : init_t);
begin
  if content = HOLD_A then
    tags[e].valid := true;
    tags[e].page := PAGE_A;
    data[e].page := PAGE_A;
  elsif content = HOLD_B then
    tags[e].valid := true;
    tags[e].page := PAGE_B;
    data[e].page := PAGE_B;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- The translation cache ways are alike, so swapped starts fold into one.
ruleset first : init_t; second : init_t; walk : init_t do
startstate "tags"
begin
  undefine issued;
  undefine slots;
  undefine tags;
  undefine data;
  undefine fill;
  undefine lookup;
  undefine pipe_fill;
  undefine owner;
  undefine history;
  undefine sync_gen;

  for q : queue_t do
    issued[q] := 0;
    sync_unit[q] := Y_IDLE;
    sync_ch[q] := false;
  end;
  for s : slot_t do
    slots[s].state := S_FREE;
    read_seen[s] := false;
    read_ch[s] := false;
  end;
  for e : entry_t do
    tags[e].valid := false;
    for k : pred_t do
      data[e].stale[k] := false;
    end;
  end;
  for w : tc_way_t do
    tc_wb[w] := false;
  end;
  for k : pred_t do
    pred_state[k] := P_NONE;
  end;

  wc_wb := false;
  fill.pending := false;
  generation := 0;
  cmpl_busy := false;
  lookup.state := L_IDLE;
  pipe_fill.state := F_IDLE;
  lookup_ch := false;
  response_ch := false;
  fill_ch := false;
  lookups_left := LOOKUPS;
  fills_left := FILLS;

  if first <= second then
    load(0, first);
    load(1, second);
  else
    load(0, second);
    load(1, first);
  end;
  load(WC_ENTRY, walk);
end;
end;

-- ============================================================================
-- Head arbiter, crossbar and slots
-- ============================================================================

ruleset q : queue_t; s : slot_t; kind : kind_t do
  rule "grant predicate"
    issued[q] = 0 & slots[s].state = S_FREE
  ==>
  var id : pred_t;
  begin
    issued[q] := 1;
    generation := generation + 1;
    id := generation;
    history[id] := kind;
    owner[id] := q;
    pred_state[id] := P_ACTIVE;

    -- Pipeline data that the new predicate covers is stale from here on
    for e : entry_t do
      if !isundefined(data[e].page) & matches(kind, data[e].page) then
        data[e].stale[id] := true;
      end;
    end;

    slots[s].state := S_READ;
    slots[s].queue := q;
    slots[s].kind := kind;
    slots[s].id := id;
    assert !read_ch[s] "read channel overrun";
    read_ch[s] := true;
  end;
end;

ruleset q : queue_t do
  rule "grant sync"
    issued[q] = 1 & !queue_busy(q) & sync_unit[q] = Y_IDLE
  ==>
  begin
    assert !sync_ch[q] "sync channel overrun";
    issued[q] := issued[q] + 1;
    sync_unit[q] := Y_GRANTED;
    sync_gen[q] := generation;
    sync_ch[q] := true;
  end;
end;

-- ============================================================================
-- Tag port
-- ============================================================================

ruleset s : slot_t do
  rule "tag port: predicate read"
    read_ch[s]
  ==>
  var found : boolean;
  begin
    if !active(s) | read_seen[s] then
      error "tag port: unexpected predicate read";
    end;
    found := false;
    for w : tc_way_t do
      if tags[w].valid & matches(slots[s].kind, tags[w].page) then
        tc_wb[w] := true;
        found := true;
      end;
    end;
    if tags[WC_ENTRY].valid & matches(slots[s].kind, tags[WC_ENTRY].page) then
      wc_wb := true;
      found := true;
    end;
    read_seen[s] := true;
    read_ch[s] := false;
    if found then
      slots[s].state := S_WB;
    else
      retire(s);
    end;
  end;

  rule "tag port: write-back done"
    slots[s].state = S_WB & !wc_wb & !(exists w : tc_way_t do tc_wb[w] end)
  ==>
  begin
    retire(s);
  end;
end;

rule "tag port: translation cache write-back"
  exists w : tc_way_t do tc_wb[w] end
==>
begin
  for w : tc_way_t do
    if tc_wb[w] then
      tags[w].valid := false;
      undefine tags[w].page;
      tc_wb[w] := false;
    end;
  end;
end;

-- Locked read and write of the walk cache set
rule "tag port: walk cache write-back"
  wc_wb
==>
begin
  if tags[WC_ENTRY].valid & (exists s : slot_t do active(s) & matches(slots[s].kind, tags[WC_ENTRY].page) end) then
    tags[WC_ENTRY].valid := false;
    undefine tags[WC_ENTRY].page;
  end;
  wc_wb := false;
end;

rule "tag port: lookup"
  lookup_ch
==>
begin
  if lookup.state != L_REQUEST then
    error "tag port: unexpected lookup";
  end;
  lookup.tc_hit := false;
  for w : tc_way_t do
    if !lookup.tc_hit & tags[w].valid & tags[w].page = lookup.page & !suppressed(w) then
      lookup.tc_hit := true;
      lookup.tc_way := w;
    end;
  end;
  lookup.wc_hit := tags[WC_ENTRY].valid & tags[WC_ENTRY].page = lookup.page & !suppressed(WC_ENTRY);
  lookup.gen := generation;
  lookup.state := L_RESPONSE;
  lookup_ch := false;
  assert !response_ch "response channel overrun";
  response_ch := true;
end;

rule "tag port: fill handshake"
  fill_ch & !fill.pending
==>
begin
  if pipe_fill.state != F_OFFERED then
    error "tag port: unexpected fill";
  end;
  fill.pending := true;
  fill.entry := pipe_fill.entry;
  fill.page := pipe_fill.page;
  fill.gen := pipe_fill.gen;
  if lookup.state = L_RESPONSE then
    lookup.before_fill := true;
  end;
  pipe_fill.state := F_REPLACE;
  fill_ch := false;
end;

rule "tag port: fill write"
  fill.pending
==>
var stale : boolean;
begin
  stale := fill_stale(fill.page, fill.gen);
  if VARIANT = FILL_NO_GEN then
    stale := false;
  end;

  if stale & VARIANT = DROP_STALE_FILL then
    -- old entry is left in place
  elsif stale then
    tags[fill.entry].valid := false;
    undefine tags[fill.entry].page;
  else
    tags[fill.entry].valid := true;
    tags[fill.entry].page := fill.page;
  end;

  -- A translation cache fill cancels the pending write-back of its way
  if fill.entry != WC_ENTRY then
    tc_wb[fill.entry] := false;
  end;

  undefine fill;
  fill.pending := false;
end;

-- ============================================================================
-- Translation pipeline
-- ============================================================================

ruleset page : page_t do
  rule "pipeline: issue lookup"
    lookup.state = L_IDLE & lookups_left > 0
  ==>
  begin
    lookups_left := lookups_left - 1;
    assert !lookup_ch "lookup channel overrun";
    undefine lookup;
    lookup.state := L_REQUEST;
    lookup.page := page;
    lookup.before_fill := false;
    for q : queue_t do
      lookup.drain[q] := false;
    end;
    lookup_ch := true;
  end;
end;

-- The pipeline writes its new data before it uses a later response.
ruleset e : entry_t do
  rule "pipeline: response with fill"
    response_ch & !(pipe_fill.state = F_REPLACE & !lookup.before_fill)
    & pipe_fill.state = F_IDLE & fills_left > 0
    & ((e = WC_ENTRY & !lookup.wc_hit) | (e != WC_ENTRY & !lookup.tc_hit))
  ==>
  begin
    if lookup.state != L_RESPONSE then
      error "pipeline: unexpected response";
    end;
    if lookup.tc_hit then
      check_hit(lookup.tc_way);
    end;
    if lookup.wc_hit then
      check_hit(WC_ENTRY);
    end;
    fills_left := fills_left - 1;
    pipe_fill.state := F_OFFERED;
    pipe_fill.entry := e;
    pipe_fill.page := lookup.page;
    pipe_fill.gen := lookup.gen;
    assert !fill_ch "fill channel overrun";
    fill_ch := true;
    undefine lookup;
    lookup.state := L_IDLE;
    response_ch := false;
  end;
end;

rule "pipeline: response"
  response_ch & !(pipe_fill.state = F_REPLACE & !lookup.before_fill)
==>
begin
  if lookup.state != L_RESPONSE then
    error "pipeline: unexpected response";
  end;
  if lookup.tc_hit then
    check_hit(lookup.tc_way);
  end;
  if lookup.wc_hit then
    check_hit(WC_ENTRY);
  end;
  undefine lookup;
  lookup.state := L_IDLE;
  response_ch := false;
end;

-- Old data is kept until lookups issued before the fill handshake are answered
rule "pipeline: replace data"
  pipe_fill.state = F_REPLACE & !(lookup.state = L_RESPONSE & lookup.before_fill)
==>
var e : entry_t;
begin
  e := pipe_fill.entry;
  data[e].page := pipe_fill.page;
  for k : pred_t do
    data[e].stale[k] := k > pipe_fill.gen & k <= generation & matches(history[k], pipe_fill.page);
  end;
  undefine pipe_fill;
  pipe_fill.state := F_IDLE;
end;

-- ============================================================================
-- Sync and completion
-- ============================================================================

ruleset q : queue_t do
  rule "sync takes marker"
    sync_ch[q]
  ==>
  begin
    if sync_unit[q] != Y_GRANTED then
      error "sync: unexpected marker";
    end;
    sync_unit[q] := Y_DRAIN;
    sync_ch[q] := false;
  end;

  rule "sync posts completion"
    sync_unit[q] = Y_DRAIN & !cmpl_busy
    & (VARIANT = SYNC_NO_DRAIN | !(lookup.state = L_RESPONSE & lookup.drain[q]))
  ==>
  begin
    for k : pred_t do
      if k <= sync_gen[q] & owner[k] = q then
        assert pred_state[k] != P_ACTIVE "order: sync before an earlier predicate retired";
        pred_state[k] := P_COVERED;
      end;
    end;
    assert !(lookup.state = L_RESPONSE
             & exists k : pred_t do k <= sync_gen[q] & owner[k] = q & lookup.gen < k end)
      "order: sync before a lookup in flight answered";
    cmpl_busy := true;
    sync_unit[q] := Y_WRITE;
  end;

  rule "completion write response"
    sync_unit[q] = Y_WRITE
  ==>
  begin
    cmpl_busy := false;
    sync_unit[q] := Y_IDLE;
    undefine sync_gen[q];
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: valid tag over replaced data"
  forall e : entry_t do
    (tags[e].valid & owned(e)) -> (!isundefined(data[e].page) & data[e].page = tags[e].page)
  end;

invariant "data: valid entry of a retired predicate"
  forall e : entry_t do
    forall k : pred_t do
      (tags[e].valid & owned(e) & data[e].stale[k]) -> pred_state[k] = P_ACTIVE
    end
  end;

-- Lets the finished state step to itself, so that stuck detection flags only
-- states that stop early.
rule "finished"
  (forall q : queue_t do issued[q] = COMMANDS & sync_unit[q] = Y_IDLE end)
  & (forall s : slot_t do slots[s].state = S_FREE end)
  & pipe_fill.state = F_IDLE & !fill.pending & !fill_ch
==>
begin
end;
