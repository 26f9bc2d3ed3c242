-- ============================================================================
-- iqe_tag_port.m
-- Cycle model of the tag port and lookup pipeline
-- ============================================================================
--
-- Size: one rule firing is one clk cycle, apart from the kind rule, which
-- completes a predicate's entry within its cycle. Two slots, two predicates,
-- two lookups and one fill in all. A predicate is a single page of A or a
-- VMID-wide scan, each with or without LEAF. The translation cache has two
-- ways in the set of pages A and B, and the scan covers that set and one
-- empty set. The walk cache has one set of two ways. Fills go to way 0 of
-- either cache, and the tags start in any mix of empty, A and B. The
-- generation is 2 bits with a history of 1, which stands for 16 bits with a
-- history of 8: a fill more than the history depth behind is written
-- invalid, and one within it is checked against the history. Starvation
-- lowers xlt_req_ready after 3 waiting cycles instead of 16.
--
-- Cut down: three predicates with a history of 2 ran past five minutes.
-- Left out: syncs and queues (iqe_messages.m holds them), the crossbar delay
-- before a predicate becomes active, ASID and range predicates, the decoding
-- of LEAF from the opcode, entries in a second translation cache set, fills
-- to way 1, the tag clear after reset, generation wrap, and a bounded-time
-- check on retirement and fill writes.

const
  NUM_SLOTS  : 2;
  TC_WAYS    : 2;
  WC_WAYS    : 2;
  SCAN_SETS  : 2;
  PREDS      : 2;
  LOOKUPS    : 2;
  FILLS      : 1;
  GEN_MOD    : 4;
  HISTORY    : 1;
  STARVE     : 3;
  EMPTY      : 0;
  HOLD_A     : 1;
  HOLD_B     : 2;

  -- Variants, selected by the Makefile
  VARIANT          : 0;
  GOOD             : 0;
  FILL_NO_SUPPRESS : 1;
  GEN_LATE         : 2;
  WB_OLD_WORD      : 3;
  DROP_STALE_FILL  : 4;
  LEAF_IGNORED     : 5;
  LEAF_WINDOW      : 6;
  LEAF_WB_CLEAR    : 7;
  LEAF_HIDES       : 8;
  LEAF_FILL_MATCH  : 9;

type
  slot_t   : 0..NUM_SLOTS-1;
  tc_way_t : 0..TC_WAYS-1;
  wc_way_t : 0..WC_WAYS-1;
  set_t    : 0..SCAN_SETS-1;
  phase_t  : 0..3;
  stage_t  : 1..4;
  gen_t    : 0..GEN_MOD-1;
  pred_t   : 1..PREDS;
  seen_t   : 0..PREDS;
  hist_t   : 0..HISTORY-1;
  init_t   : 0..2;
  page_t   : enum { PAGE_A, PAGE_B };
  kind_t   : enum { INV_A, INV_ALL, LEAF_A, LEAF_ALL };
  cache_t  : enum { TC, WC };
  pstate_t : enum { P_NONE, P_ACTIVE, P_RETIRED };
  lock_t   : enum { LOCK_NONE, LOCK_FILL, LOCK_WB };
  wc_site_t: enum { WC_READ, WC_HIDE, WC_CLEAR, WC_FILL };

  -- Per-cycle choices: tag operation in a free cycle, lookup and fill offer.
  -- Predicate entry is a boolean, and the kind rule picks the kind.
  op_t     : enum { OP_NONE, OP_SINGLE, OP_TC_WB, OP_TC_FILL, OP_WC_READ, OP_WC_WRITE };
  request_t: enum { REQ_NONE, REQ_A, REQ_B };
  offer_t  : enum { OFFER_NONE, OFFER_TC, OFFER_WC };

  tag_rec : record
    valid : boolean;
    page  : page_t;
  end;

  data_rec : record
    page  : page_t;
    stale : array[pred_t] of boolean;
  end;

  slot_rec : record
    state   : pstate_t;
    kind    : kind_t;
    id      : pred_t;
    join    : set_t;
    reads   : 0..SCAN_SETS;
    tc_wait : boolean;
    wc_wait : boolean;
  end;

  stage_rec : record
    valid      : boolean;
    page       : page_t;
    after_fill : boolean;
    tc_hit     : boolean;
    tc_way     : tc_way_t;
    wc_hit     : boolean;
    wc_way     : wc_way_t;
    gen        : gen_t;
    seen       : seen_t;
  end;

  hist_rec : record
    valid : boolean;
    gen   : gen_t;
    kind  : kind_t;
  end;

  fill_rec : record
    pending : boolean;
    cache   : cache_t;
    way     : 0..TC_WAYS-1;
    page    : page_t;
    gen     : gen_t;
    seen    : seen_t;
  end;

  walk_rec : record
    state   : enum { W_IDLE, W_WALK, W_REPLACE };
    page    : page_t;
    tc_miss : boolean;
    wc_miss : boolean;
    gen     : gen_t;
    seen    : seen_t;
    cache   : cache_t;
    way     : 0..TC_WAYS-1;
    delay   : 0..4;
  end;

var
  -- tag memories and queued work
  tc          : array[tc_way_t] of tag_rec;
  wc          : array[wc_way_t] of tag_rec;
  tc_wb       : array[tc_way_t] of boolean;
  wc_wb       : boolean;
  wc_lock     : lock_t;
  wc_clear    : array[wc_way_t] of boolean;
  wb_word     : array[wc_way_t] of tag_rec;

  -- arbitration
  phase       : phase_t;
  scan_ptr    : set_t;
  bg_wait     : 0..STARVE;

  -- predicates and generation
  slots       : array[slot_t] of slot_rec;
  generation  : gen_t;
  history     : array[hist_t] of hist_rec;
  entered     : seen_t;
  entering    : boolean;
  entry_did_bg: boolean;

  -- lookup pipeline and fill
  stage       : array[stage_t] of stage_rec;
  fill        : fill_rec;

  -- translation pipeline
  walk        : walk_rec;
  tc_data     : array[tc_way_t] of data_rec;
  wc_data     : array[wc_way_t] of data_rec;
  lookups_left: 0..LOOKUPS;
  fills_left  : 0..FILLS;

  -- checker state
  pred_state  : array[pred_t] of pstate_t;
  kinds       : array[pred_t] of kind_t;

-- ============================================================================
-- Functions
-- ============================================================================

function is_scan(kind : kind_t) : boolean;
begin
  return kind = INV_ALL | kind = LEAF_ALL;
end;

function is_leaf(kind : kind_t) : boolean;
begin
  return kind = LEAF_A | kind = LEAF_ALL;
end;

-- Translation cache match, leaf or not
function matches(kind : kind_t; page : page_t) : boolean;
begin
  return is_scan(kind) | page = PAGE_A;
end;

-- Walk cache match of the design in each rule, where a leaf predicate
-- matches nothing unless a variant says otherwise
function wc_matches(site : wc_site_t; kind : kind_t; page : page_t) : boolean;
var leaf_counts : boolean;
begin
  leaf_counts := VARIANT = LEAF_IGNORED
                 | (site = WC_HIDE & VARIANT = LEAF_HIDES)
                 | (site = WC_CLEAR & VARIANT = LEAF_WB_CLEAR)
                 | (site = WC_FILL & VARIANT = LEAF_FILL_MATCH);
  return (leaf_counts | !is_leaf(kind)) & matches(kind, page);
end;

-- Walk cache match of the checker, free of the variants
function wc_covers(kind : kind_t; page : page_t) : boolean;
begin
  return !is_leaf(kind) & matches(kind, page);
end;

function active(s : slot_t) : boolean;
begin
  return slots[s].state = P_ACTIVE;
end;

function scan_active() : boolean;
begin
  return exists s : slot_t do active(s) & is_scan(slots[s].kind) & slots[s].reads < SCAN_SETS end;
end;

function reading_done(s : slot_t) : boolean;
begin
  if is_scan(slots[s].kind) then
    return slots[s].reads = SCAN_SETS;
  end;
  return slots[s].reads = 1;
end;

-- Pages A and B index set 0 of both caches.
function read_set0(s : slot_t) : boolean;
begin
  if !is_scan(slots[s].kind) then
    return slots[s].reads = 1;
  end;
  return (slots[s].join = 0 & slots[s].reads >= 1) | slots[s].reads = SCAN_SETS;
end;

function tc_wb_pending() : boolean;
begin
  return exists w : tc_way_t do tc_wb[w] end;
end;

function wc_wb_pending() : boolean;
begin
  return wc_wb | wc_lock = LOCK_WB;
end;

function tc_blocks(page : page_t) : boolean;
begin
  return exists s : slot_t do
    active(s) & matches(slots[s].kind, page) & (!read_set0(s) | tc_wb_pending())
  end;
end;

function wc_blocks(site : wc_site_t; page : page_t; wb_pending : boolean) : boolean;
begin
  return exists s : slot_t do
    active(s) & wc_matches(site, slots[s].kind, page) & (!read_set0(s) | wb_pending)
  end;
end;

function fill_blocks(cache : cache_t; way : tc_way_t; after_fill : boolean) : boolean;
begin
  if VARIANT = FILL_NO_SUPPRESS then
    return false;
  end;
  return fill.pending & after_fill & fill.cache = cache & fill.way = way;
end;

-- Fill generation check against the history of the last predicates
function fill_stale() : boolean;
var distance : 0..2*GEN_MOD;
    window   : 0..2*GEN_MOD;
begin
  distance := (generation + GEN_MOD - fill.gen) % GEN_MOD;
  window := distance;
  if VARIANT = LEAF_WINDOW & fill.cache = WC then
    -- stands for a design that counts only non-leaf entries
    window := 0;
    for k : pred_t do
      if k > fill.seen & k <= entered & !is_leaf(kinds[k]) then
        window := window + 1;
      end;
    end;
  end;
  if window > HISTORY then
    return true;
  end;
  return exists h : hist_t do
    history[h].valid
    & (fill.cache = WC -> wc_matches(WC_FILL, history[h].kind, fill.page))
    & (fill.cache = TC -> matches(history[h].kind, fill.page))
    & (history[h].gen + GEN_MOD - fill.gen) % GEN_MOD >= 1
    & (history[h].gen + GEN_MOD - fill.gen) % GEN_MOD <= distance
  end;
end;

function single_pending() : boolean;
begin
  return exists s : slot_t do active(s) & !is_scan(slots[s].kind) & slots[s].reads = 0 end;
end;

function background_pending() : boolean;
begin
  return fill.pending | tc_wb_pending() | wc_wb | wc_lock != LOCK_NONE
         | single_pending();
end;

function tc_owned(w : tc_way_t) : boolean;
begin
  return !(fill.pending & fill.cache = TC & fill.way = w)
         & !(walk.state = W_REPLACE & walk.cache = TC & walk.way = w);
end;

function wc_owned(w : wc_way_t) : boolean;
begin
  return !(fill.pending & fill.cache = WC & fill.way = w)
         & !(walk.state = W_REPLACE & walk.cache = WC & walk.way = w);
end;

-- Leaf checks, on the checker's own state. A lookup passes over a valid walk
-- cache way of its page, and a locked read marks a way for clearing, only
-- while an active non-leaf predicate matches that way. The lookup may also
-- pass over a way that a fill accepted by its handshake and not yet written
-- targets. A walk cache fill is written invalid only when G - g exceeds the
-- history or a non-leaf predicate numbered g+1 to G matches it.
function wc_cause(page : page_t) : boolean;
begin
  return exists k : pred_t do pred_state[k] = P_ACTIVE & wc_covers(kinds[k], page) end;
end;

function wc_fill_cause() : boolean;
begin
  return entered - fill.seen > HISTORY
         | exists k : pred_t do k > fill.seen & k <= entered & wc_covers(kinds[k], fill.page) end;
end;

-- Predicate read of set p: queue write-backs for the entries it matches
procedure predicate_read(s : slot_t; p : set_t);
begin
  if p = 0 then
    for w : tc_way_t do
      if tc[w].valid & matches(slots[s].kind, tc[w].page) then
        tc_wb[w] := true;
        slots[s].tc_wait := true;
      end;
    end;
  end;
  for w : wc_way_t do
    if wc[w].valid & wc_matches(WC_READ, slots[s].kind, wc[w].page) then
      if VARIANT = WB_OLD_WORD then
        -- the write-back keeps the word as the first read saw it
        for v : wc_way_t do
          if !wc_wb then
            wb_word[v] := wc[v];
          end;
          if wb_word[v].valid & wc_matches(WC_READ, slots[s].kind, wb_word[v].page) then
            wb_word[v].valid := false;
            undefine wb_word[v].page;
          end;
        end;
      end;
      wc_wb := true;
      slots[s].wc_wait := true;
    end;
  end;
  slots[s].reads := slots[s].reads + 1;
end;

-- Starvation count: xlt_req_ready drops once background work has waited
procedure count_wait(did_bg : boolean);
begin
  if background_pending() & !did_bg then
    if bg_wait < STARVE then
      bg_wait := bg_wait + 1;
    end;
  else
    bg_wait := 0;
  end;
end;

procedure check_hit(page : page_t; data : data_rec; seen : seen_t);
begin
  assert !isundefined(data.page) & data.page = page "ownership: hit on replaced data";
  for k : pred_t do
    if data.stale[k] then
      assert k > seen "data: hit on entry of a predicate active at compare";
    end;
  end;
end;

procedure load(cache : cache_t; w : tc_way_t; content : init_t);
begin
  if content != EMPTY then
    if cache = TC then
      tc[w].valid := true;
      tc[w].page := (content = HOLD_A ? PAGE_A : PAGE_B);
      tc_data[w].page := tc[w].page;
    else
      wc[w].valid := true;
      wc[w].page := (content = HOLD_A ? PAGE_A : PAGE_B);
      wc_data[w].page := wc[w].page;
    end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- Swapped starts of the two translation cache ways fold into one state.
ruleset tc0 : init_t; tc1 : init_t; wc0 : init_t; wc1 : init_t do
startstate "tags"
begin
  undefine tc;
  undefine wc;
  undefine tc_data;
  undefine wc_data;
  undefine wb_word;
  undefine wc_clear;
  undefine slots;
  undefine history;
  undefine kinds;
  undefine stage;
  undefine fill;
  undefine walk;

  for w : tc_way_t do
    tc[w].valid := false;
    tc_wb[w] := false;
    for k : pred_t do
      tc_data[w].stale[k] := false;
    end;
  end;
  for w : wc_way_t do
    wc[w].valid := false;
    for k : pred_t do
      wc_data[w].stale[k] := false;
    end;
  end;
  for s : slot_t do
    slots[s].state := P_NONE;
  end;
  for h : hist_t do
    history[h].valid := false;
  end;
  for i : stage_t do
    stage[i].valid := false;
  end;
  for k : pred_t do
    pred_state[k] := P_NONE;
  end;

  wc_wb := false;
  wc_lock := LOCK_NONE;
  phase := 0;
  scan_ptr := 0;
  bg_wait := 0;
  generation := 0;
  entered := 0;
  entering := false;
  undefine entry_did_bg;
  fill.pending := false;
  walk.state := W_IDLE;
  lookups_left := LOOKUPS;
  fills_left := FILLS;

  if tc0 <= tc1 then
    load(TC, 0, tc0);
    load(TC, 1, tc1);
  else
    load(TC, 0, tc1);
    load(TC, 1, tc0);
  end;
  load(WC, 0, wc0);
  load(WC, 1, wc1);
end;
end;

-- ============================================================================
-- One clk cycle
-- ============================================================================

ruleset op : op_t; request : request_t; offer : offer_t; enter : boolean do
  rule "cycle"
    -- Inputs first and the costly tests last, because the guard is
    -- evaluated for every choice in every state.
    !entering
    & (request != REQ_NONE -> lookups_left > 0)
    & (offer = OFFER_TC -> walk.state = W_WALK & walk.tc_miss)
    & (offer = OFFER_WC -> walk.state = W_WALK & walk.wc_miss)
    & (enter -> entered < PREDS & exists s : slot_t do slots[s].state != P_ACTIVE end)

    -- free-cycle operation is legal and no background work is left idle
    & (op = OP_WC_WRITE -> wc_lock != LOCK_NONE)
    & (wc_lock != LOCK_NONE & op != OP_NONE -> op = OP_WC_WRITE)
    & (op = OP_TC_FILL -> fill.pending & fill.cache = TC)
    & (op = OP_WC_READ -> wc_lock = LOCK_NONE & ((fill.pending & fill.cache = WC) | wc_wb))
    & (op = OP_TC_WB -> tc_wb_pending())
    & (op = OP_SINGLE -> single_pending())
    & (op != OP_NONE -> !stage[1].valid & !(phase = 3 & scan_active()))
    & (op = OP_NONE -> !background_pending() | stage[1].valid | (phase = 3 & scan_active()))
  ==>
  var
    req_ready  : boolean;
    fill_ready : boolean;
    scan_read  : boolean;
    free       : boolean;
    did_bg     : boolean;
    accepted   : boolean;
    new_fill   : boolean;
    stale      : boolean;
    slot       : slot_t;
    id         : pred_t;
    response   : stage_rec;
  begin
    -- ------------------------------------------------------------ port ready
    req_ready := !(scan_active() & phase = 2) & bg_wait < STARVE;
    fill_ready := !fill.pending;

    -- ------------------------------------------------------------ response, cycle 4
    if stage[4].valid then
      response := stage[4];
      if response.tc_hit then
        check_hit(response.page, tc_data[response.tc_way], response.seen);
      end;
      if response.wc_hit then
        check_hit(response.page, wc_data[response.wc_way], response.seen);
      end;
      if walk.state = W_IDLE & fills_left > 0 & (!response.tc_hit | !response.wc_hit) then
        walk.state := W_WALK;
        walk.page := response.page;
        walk.tc_miss := !response.tc_hit;
        walk.wc_miss := !response.wc_hit;
        walk.gen := response.gen;
        walk.seen := response.seen;
        fills_left := fills_left - 1;
      end;
    end;

    -- ------------------------------------------------------------ compare, cycle 2
    -- The tags were read in cycle 1, and no write can fall in that cycle.
    if stage[2].valid then
      stage[2].tc_hit := false;
      for w : tc_way_t do
        if !stage[2].tc_hit & tc[w].valid & tc[w].page = stage[2].page
           & !tc_blocks(tc[w].page)
           & !fill_blocks(TC, w, stage[2].after_fill) then
          stage[2].tc_hit := true;
          stage[2].tc_way := w;
        end;
      end;
      stage[2].wc_hit := false;
      for w : wc_way_t do
        if !stage[2].wc_hit & wc[w].valid & wc[w].page = stage[2].page
           & !wc_blocks(WC_HIDE, wc[w].page, wc_wb_pending())
           & !fill_blocks(WC, w, stage[2].after_fill) then
          stage[2].wc_hit := true;
          stage[2].wc_way := w;
        end;
      end;
      for w : wc_way_t do
        if wc[w].valid & wc[w].page = stage[2].page
           & (!stage[2].wc_hit | w < stage[2].wc_way) then
          assert wc_cause(wc[w].page)
                 | (fill.pending & stage[2].after_fill & fill.cache = WC & fill.way = w)
                 "leaf: walk cache hit hidden without a non-leaf predicate";
        end;
      end;
      stage[2].seen := entered;
      if VARIANT != GEN_LATE then
        stage[2].gen := generation;
      end;
    end;
    if VARIANT = GEN_LATE & stage[3].valid then
      stage[3].gen := generation;
    end;

    -- ------------------------------------------------------------ tag operation
    scan_read := phase = 3 & scan_active() & !stage[1].valid;
    free := !scan_read & !stage[1].valid;
    assert free | op = OP_NONE "tag port: two operations in one cycle";
    did_bg := op != OP_NONE;

    if scan_read then
      for s : slot_t do
        if active(s) & is_scan(slots[s].kind) & slots[s].reads < SCAN_SETS then
          predicate_read(s, scan_ptr);
        end;
      end;
      scan_ptr := (scan_ptr + 1) % SCAN_SETS;
    end;

    switch op
    case OP_SINGLE:
      if active(0) & !is_scan(slots[0].kind) & slots[0].reads = 0 then
        predicate_read(0, 0);
      else
        predicate_read(1, 0);
      end;
    case OP_TC_WB:
      for w : tc_way_t do
        if tc_wb[w] then
          tc[w].valid := false;
          undefine tc[w].page;
          tc_wb[w] := false;
        end;
      end;
    case OP_TC_FILL:
      stale := fill_stale();
      if !(stale & VARIANT = DROP_STALE_FILL) then
        tc[fill.way].valid := !stale;
        if stale then
          undefine tc[fill.way].page;
        else
          tc[fill.way].page := fill.page;
        end;
      end;
      -- A translation cache fill cancels the pending write-back of its way
      tc_wb[fill.way] := false;
      undefine fill;
      fill.pending := false;
    case OP_WC_READ:
      -- Locked read: the write in the next free cycle also clears every way
      -- that matches an active predicate.
      if fill.pending & fill.cache = WC then
        wc_lock := LOCK_FILL;
      elsif VARIANT = WB_OLD_WORD then
        wc := wb_word;
        wc_wb := false;
        undefine wb_word;
      else
        wc_lock := LOCK_WB;
        wc_wb := false;
      end;
      if wc_lock != LOCK_NONE then
        for w : wc_way_t do
          wc_clear[w] := wc[w].valid & wc_blocks(WC_CLEAR, wc[w].page, true);
          if wc_clear[w] then
            assert wc_cause(wc[w].page) "leaf: walk cache way cleared without a non-leaf predicate";
          end;
        end;
      end;
    case OP_WC_WRITE:
      for w : wc_way_t do
        if wc_clear[w] then
          wc[w].valid := false;
          undefine wc[w].page;
        end;
      end;
      if wc_lock = LOCK_FILL then
        stale := fill_stale();
        if stale & VARIANT != DROP_STALE_FILL then
          assert wc_fill_cause() "leaf: walk cache fill written invalid without a non-leaf predicate";
        end;
        if !(stale & VARIANT = DROP_STALE_FILL) then
          wc[fill.way].valid := !stale;
          if stale then
            undefine wc[fill.way].page;
          else
            wc[fill.way].page := fill.page;
          end;
        end;
        undefine fill;
        fill.pending := false;
      end;
      wc_lock := LOCK_NONE;
      undefine wc_clear;
    else
    end;

    -- ------------------------------------------------------------ lookup handshake
    accepted := request != REQ_NONE & req_ready;
    new_fill := offer != OFFER_NONE & fill_ready;

    for i : stage_t do
      if new_fill & stage[i].valid then
        stage[i].after_fill := false;
      end;
    end;

    -- ------------------------------------------------------------ fill handshake
    if new_fill then
      fill.pending := true;
      fill.cache := (offer = OFFER_TC ? TC : WC);
      fill.way := 0;
      fill.page := walk.page;
      fill.gen := walk.gen;
      fill.seen := walk.seen;
      walk.state := W_REPLACE;
      walk.cache := fill.cache;
      walk.way := fill.way;
      -- Old data stays until the lookups already in flight have answered.
      walk.delay := 0;
      for i : stage_t do
        if stage[i].valid & 5 - i > walk.delay then
          walk.delay := 5 - i;
        end;
      end;
      undefine walk.tc_miss;
      undefine walk.wc_miss;
    end;

    -- ------------------------------------------------------------ pipeline data
    if walk.state = W_REPLACE then
      if walk.delay <= 1 then
        if walk.cache = TC then
          tc_data[walk.way].page := walk.page;
          for k : pred_t do
            tc_data[walk.way].stale[k] := k > walk.seen & k <= entered & matches(kinds[k], walk.page);
          end;
        else
          wc_data[walk.way].page := walk.page;
          for k : pred_t do
            wc_data[walk.way].stale[k] := k > walk.seen & k <= entered & wc_covers(kinds[k], walk.page);
          end;
        end;
        undefine walk;
        walk.state := W_IDLE;
      else
        walk.delay := walk.delay - 1;
      end;
    end;

    -- ------------------------------------------------------------ predicate entry
    -- Active from the next cycle, where the generation already counts it.
    -- The kind rule completes the entry before the next cycle.
    if enter then
      slot := 0;
      if slots[0].state = P_ACTIVE then
        slot := 1;
      end;
      entered := entered + 1;
      id := entered;
      generation := (generation + 1) % GEN_MOD;
      for h : hist_t do
        if HISTORY - 1 - h > 0 then
          history[HISTORY - 1 - h] := history[HISTORY - 2 - h];
        end;
      end;
      undefine history[0];
      history[0].valid := true;
      history[0].gen := generation;
      pred_state[id] := P_ACTIVE;
      undefine slots[slot];
      slots[slot].state := P_ACTIVE;
      slots[slot].id := id;
      slots[slot].join := scan_ptr;
      slots[slot].reads := 0;
      slots[slot].tc_wait := false;
      slots[slot].wc_wait := false;
    end;

    -- ------------------------------------------------------------ retirement
    for s : slot_t do
      if active(s) & !(enter & s = slot) then
        if slots[s].tc_wait & !tc_wb_pending() then
          slots[s].tc_wait := false;
        end;
        if slots[s].wc_wait & !wc_wb_pending() then
          slots[s].wc_wait := false;
        end;
        if reading_done(s) & !slots[s].tc_wait & !slots[s].wc_wait then
          pred_state[slots[s].id] := P_RETIRED;
          undefine slots[s];
          slots[s].state := P_RETIRED;
        end;
      end;
    end;

    -- ------------------------------------------------------------ pipeline advance
    for i := 4 to 2 by -1 do
      stage[i] := stage[i - 1];
    end;
    undefine stage[1];
    stage[1].valid := accepted;
    if accepted then
      lookups_left := lookups_left - 1;
      stage[1].page := (request = REQ_A ? PAGE_A : PAGE_B);
      stage[1].after_fill := fill.pending;
    end;

    -- ------------------------------------------------------------ counters
    -- The starvation count needs the kind of an entering predicate.
    if enter then
      entering := true;
      entry_did_bg := did_bg;
    else
      count_wait(did_bg);
    end;
    phase := (phase + 1) % 4;
  end;
end;

-- ============================================================================
-- Predicate kind, completing the entry of the cycle before
-- ============================================================================

-- One extra rule firing per entry keeps the cycle rule at two entry choices
-- instead of five, which more than halves the cost of each state.
ruleset kind : kind_t do
  rule "predicate kind"
    entering
  ==>
  var
    slot : slot_t;
  begin
    slot := 0;
    if !(slots[0].state = P_ACTIVE & slots[0].id = entered) then
      slot := 1;
    end;
    slots[slot].kind := kind;
    kinds[entered] := kind;
    history[0].kind := kind;

    for w : tc_way_t do
      if !isundefined(tc_data[w].page) & matches(kind, tc_data[w].page) then
        tc_data[w].stale[entered] := true;
      end;
    end;
    for w : wc_way_t do
      if !isundefined(wc_data[w].page) & wc_covers(kind, wc_data[w].page) then
        wc_data[w].stale[entered] := true;
      end;
    end;

    count_wait(entry_did_bg);
    entering := false;
    undefine entry_did_bg;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: valid tag over replaced data"
  (forall w : tc_way_t do
     (tc[w].valid & tc_owned(w)) -> (!isundefined(tc_data[w].page) & tc_data[w].page = tc[w].page)
   end)
  & (forall w : wc_way_t do
     (wc[w].valid & wc_owned(w)) -> (!isundefined(wc_data[w].page) & wc_data[w].page = wc[w].page)
   end);

invariant "data: valid entry of a retired predicate"
  forall k : pred_t do
    pred_state[k] = P_RETIRED ->
      ((forall w : tc_way_t do !(tc[w].valid & tc_owned(w) & tc_data[w].stale[k]) end)
       & (forall w : wc_way_t do !(wc[w].valid & wc_owned(w) & wc_data[w].stale[k]) end))
  end;
