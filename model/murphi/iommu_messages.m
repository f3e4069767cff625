const
  FUNCTIONS: 2;
  PAGES: 1;
  FRAMES: 2;
  WALKERS: 2;
  PENDING_DEPTH: 2;
  REQUESTS: 3;
  OUT_ENTRIES: 2;
  WB_ENTRIES: 1;

  -- protocol rules; run.sh --selftest clears them one at a time
  RULE_JOIN_RETURNED_READY: true;
  RULE_FREE_WHEN_UNNAMED: true;
  RULE_NO_JOIN_MARKED: true;
  RULE_OLDEST_WAITER_FIRST: true;
  RULE_MARK_RETURNED_WALKS: true;
  RULE_REWALK_STALE_KEY_ONLY: true;
  RULE_OLDEST_READY_FIRST: true;
  RULE_WALK_CACHE_BYPASS: true;
  RULE_SET_ONLY_WRITEBACK: true;
  RULE_NOTICE_TO_WALKERS: true;
  RULE_REPLAY_RESERVES_WRITEBACK: true;
  RULE_PARK_RESERVED: true;
  RULE_TLB_FIRST_HIT: true;

  KEY_WB_SKIP: true;
  -- run.sh also checks a key run: TABLE_CHANGES 0, KEY_CHANGES 1, TRACK_REFERENCE true, WALK_CACHE false
  TABLE_CHANGES: 1;
  KEY_CHANGES: 0;
  TRACK_REFERENCE: false;
  WALK_CACHE: true;

type
  func_t: scalarset(FUNCTIONS);
  page_t: scalarset(PAGES);
  frame_t: scalarset(FRAMES);
  walker_t: scalarset(WALKERS);
  slot_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  out_count_t: 0..OUT_ENTRIES;
  wb_index_t: 0..WB_ENTRIES-1;
  wb_count_t: 0..WB_ENTRIES;

  key_t: record
    access: boolean;
    reference: boolean;
  end;

  stage_t: enum {looked, waiting_for_walker, waiting_on_walker, ready, replaying, leaving};

  request_t: record
    stage: stage_t;
    func: func_t;
    page: page_t;
    tlb_hit: boolean;
    frame: frame_t;
    walker: walker_t;
    before_clear: boolean;
    rewalk: boolean;
    before_notice: boolean;
  end;

  phase_t: enum {idle, walking, fetching, returned};

  walker_state_t: record
    phase: phase_t;
    func: func_t;
    page: page_t;
    key_only: boolean;
    marked: boolean;
    frame: frame_t;
    key_valid: boolean;
    key: key_t;
    tlb_fill: boolean;
  end;

  key_line_t: record
    valid: boolean;
    key: key_t;
  end;

  writeback_t: record
    frame: frame_t;
    key: key_t;
  end;

  firmware_t: enum {table_stable, table_changed, invalidation_applied};
  host_t: enum {key_stable, key_changed, notice_applied};

var
  requests: array [slot_t] of request_t;
  request_count: count_t;
  out_count: out_count_t;

  walkers: array [walker_t] of walker_state_t;

  page_table: array [func_t] of array [page_t] of frame_t;
  tlb: array [func_t] of array [page_t] of array [frame_t] of boolean;
  walk_cache: array [func_t] of array [page_t] of array [frame_t] of boolean;
  walk_cache_clearing: boolean;

  cached_key: array [frame_t] of key_line_t;
  memory_key: array [frame_t] of key_t;
  writebacks: array [wb_index_t] of writeback_t;
  writeback_count: wb_count_t;

  firmware: firmware_t;
  target_func: func_t;
  target_page: page_t;
  old_frame: frame_t;

  table_changes_left: 0..TABLE_CHANGES;
  key_changes_left: 0..KEY_CHANGES;

  host: host_t;
  notice_frame: frame_t;
  notice_key: key_t;

  draining: boolean;

-- counts

function stage_count(s: stage_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < request_count then
      if requests[i].stage = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_pipeline(): count_t;
begin
  return stage_count(looked);
end;

function pending_used(): count_t;
begin
  return stage_count(waiting_for_walker) + stage_count(waiting_on_walker) + stage_count(ready) + stage_count(replaying);
end;

function replay_writeback_reserve(): count_t;
begin
  if RULE_REPLAY_RESERVES_WRITEBACK then
    return stage_count(replaying);
  end;
  return 0;
end;

function names(i: slot_t; w: walker_t): boolean;
begin
  return i < request_count
       & (requests[i].stage = waiting_on_walker | requests[i].stage = ready | requests[i].stage = replaying)
       & requests[i].walker = w;
end;

function writeback_pending(x: frame_t): boolean;
begin
  for j: wb_index_t do
    if j < writeback_count then
      if writebacks[j].frame = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function key_in_flux(x: frame_t): boolean;
begin
  return host = key_changed & notice_frame = x;
end;

function translation_in_flux(f: func_t; p: page_t): boolean;
begin
  return firmware != table_stable & target_func = f & target_page = p;
end;

function tlb_valid(f: func_t; p: page_t): boolean;
begin
  return exists x: frame_t do tlb[f][p][x] end;
end;

-- the key cache and its write buffer are one line here, so a new frame evicts the other

procedure hold_key(x: frame_t; k: key_t);
begin
  for y: frame_t do
    if y != x then
      undefine cached_key[y];
      cached_key[y].valid := false;
    end;
  end;
  cached_key[x].valid := true;
  cached_key[x].key := k;
end;

-- walkers

procedure release(w: walker_t);
var named: boolean;
begin
  if walkers[w].phase = returned & !walkers[w].tlb_fill then
    named := false;
    for i: slot_t do
      if names(i, w) then
        if RULE_FREE_WHEN_UNNAMED | requests[i].stage = waiting_on_walker then
          named := true;
        end;
      end;
    end;
    if !named then
      undefine walkers[w];
      walkers[w].phase := idle;
    end;
  end;
end;

procedure start(w: walker_t; i: slot_t);
begin
  for j: slot_t do
    if j < i & requests[j].stage = waiting_for_walker then
      error "a walker was granted past an older entry waiting for one";
    end;
  end;

  alias r: requests[i]; v: walkers[w] do
    undefine v;
    v.func := r.func;
    v.page := r.page;
    v.key_only := r.tlb_hit;
    v.marked := false;
    v.key_valid := false;
    v.tlb_fill := false;
    if r.tlb_hit then
      v.frame := r.frame;
      v.phase := fetching;
    else
      v.phase := walking;
    end;
    r.stage := waiting_on_walker;
    r.walker := w;

    -- attach the other waiters of this page
    for j: slot_t do
      if j < request_count & j != i then
        if requests[j].stage = waiting_for_walker & requests[j].func = r.func & requests[j].page = r.page then
          requests[j].stage := waiting_on_walker;
          requests[j].walker := w;
        end;
      end;
    end;
  end;
end;

function oldest_waiter(i: slot_t): boolean;
begin
  for j: slot_t do
    if j < i & requests[j].stage = waiting_for_walker then
      return false;
    end;
  end;
  return true;
end;

procedure park(i: slot_t);
var joined: boolean;
var started: boolean;
begin
  if pending_used() >= PENDING_DEPTH then
    error "park without a free pending entry";
  end;

  alias r: requests[i] do
    undefine r.rewalk;
    joined := false;
    for w: walker_t do
      if !joined & walkers[w].phase != idle then
        if walkers[w].func = r.func & walkers[w].page = r.page & (!walkers[w].marked | !RULE_NO_JOIN_MARKED) then
          joined := true;
          r.walker := w;
          if walkers[w].phase = returned & RULE_JOIN_RETURNED_READY then
            r.stage := ready;
          else
            r.stage := waiting_on_walker;
          end;
        end;
      end;
    end;

    if !joined then
      r.stage := waiting_for_walker;
      started := false;
      if !RULE_OLDEST_WAITER_FIRST | stage_count(waiting_for_walker) = 1 then
        for w: walker_t do
          if !started & walkers[w].phase = idle then
            started := true;
            start(w, i);
          end;
        end;
      end;
    end;
  end;
end;

-- check at kc, then the output buffer and the write-back queue

procedure enqueue_writeback(x: frame_t; k: key_t);
begin
  if writeback_count >= WB_ENTRIES then
    error "write-back without a reserved queue slot";
  end;
  undefine writebacks[writeback_count];
  writebacks[writeback_count].frame := x;
  if !RULE_SET_ONLY_WRITEBACK then
    writebacks[writeback_count].key := k;
  end;
  writeback_count := writeback_count + 1;
end;

procedure check(i: slot_t; x: frame_t; k: key_t);
var updated: key_t;
var needed: boolean;
begin
  alias r: requests[i] do
    if translation_in_flux(r.func, r.page) then
      assert (x = page_table[r.func][r.page] | x = old_frame) "translation from neither table version";
    else
      assert x = page_table[r.func][r.page] "translation differs from the page table";
    end;

    if !key_in_flux(x) then
      assert k.access = memory_key[x].access "request checked against a stale access-control key";
    end;

    -- access control reduced to one bit: set means locked
    if !k.access & TRACK_REFERENCE then
      updated := k;
      updated.reference := true;
      needed := !k.reference;
      if needed then
        hold_key(x, updated);
      end;
      if needed | !KEY_WB_SKIP then
        enqueue_writeback(x, updated);
      else
        if !key_in_flux(x) then
          assert (memory_key[x].reference | writeback_pending(x)) "reference skipped but not in memory";
        end;
      end;
    end;

    if out_count >= OUT_ENTRIES then
      error "request at ob without a reserved output slot";
    end;
    out_count := out_count + 1;
    r.stage := leaving;
    r.frame := x;
    undefine r.walker;
    undefine r.tlb_hit;
    undefine r.rewalk;
  end;
end;

procedure remove(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < request_count then
      requests[j] := requests[j + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

ruleset start_frame: frame_t; other_frame: frame_t do
  startstate
  var first: boolean;
  begin
    first := true;
    undefine requests;
    request_count := 0;
    out_count := 0;
    for w: walker_t do
      undefine walkers[w];
      walkers[w].phase := idle;
    end;
    for f: func_t do
      for p: page_t do
        if first then
          page_table[f][p] := start_frame;
          first := false;
        else
          page_table[f][p] := other_frame;
        end;
        for x: frame_t do
          tlb[f][p][x] := false;
          walk_cache[f][p][x] := false;
        end;
      end;
    end;
    walk_cache_clearing := false;
    for x: frame_t do
      undefine cached_key[x];
      cached_key[x].valid := false;
      memory_key[x].access := false;
      memory_key[x].reference := false;
    end;
    undefine writebacks;
    writeback_count := 0;
    firmware := table_stable;
    table_changes_left := TABLE_CHANGES;
    key_changes_left := KEY_CHANGES;
    undefine target_func;
    undefine target_page;
    undefine old_frame;
    host := key_stable;
    undefine notice_frame;
    undefine notice_key;
    draining := false;
  end;
end;

-- requests

ruleset f: func_t; p: page_t; x: frame_t do
  rule "accept and tlb lookup"
    !draining
    & request_count < REQUESTS
    & (!RULE_PARK_RESERVED | in_pipeline() + pending_used() < PENDING_DEPTH)
    & in_pipeline() + stage_count(replaying) + out_count < OUT_ENTRIES
    & in_pipeline() + replay_writeback_reserve() + writeback_count < WB_ENTRIES
    & (tlb[f][p][x] | !tlb_valid(f, p))
  ==>
  begin
    undefine requests[request_count];
    alias r: requests[request_count] do
      r.stage := looked;
      r.func := f;
      r.page := p;
      r.before_clear := false;
      r.rewalk := false;
      r.before_notice := false;
      r.tlb_hit := tlb_valid(f, p);
      if r.tlb_hit then
        if !RULE_TLB_FIRST_HIT then
          for y: frame_t do
            if y != x & tlb[f][p][y] then
              error "two ways of one page hit with different frames";
            end;
          end;
        end;
        r.frame := x;
      end;
    end;
    request_count := request_count + 1;
  end;
end;

ruleset i: slot_t do
  rule "key check or park"
    i < request_count & requests[i].stage = looked
    & !exists j: slot_t do j < i & requests[j].stage = looked end
  ==>
  begin
    alias r: requests[i] do
      if r.tlb_hit & cached_key[r.frame].valid then
        check(i, r.frame, cached_key[r.frame].key);
      else
        if r.rewalk & r.tlb_hit then
          r.tlb_hit := false;
          undefine r.frame;
        end;
        park(i);
      end;
    end;
  end;

  rule "replay issue"
    i < request_count & requests[i].stage = ready
    & (!RULE_OLDEST_READY_FIRST | !exists j: slot_t do j < i & requests[j].stage = ready end)
    & stage_count(replaying) = 0
    & in_pipeline() + out_count < OUT_ENTRIES
    & (!RULE_REPLAY_RESERVES_WRITEBACK | in_pipeline() + writeback_count < WB_ENTRIES)
  ==>
  begin
    alias r: requests[i]; v: walkers[requests[i].walker] do
      if v.phase != returned then
        error "replay from a walker without a result";
      end;
      for j: slot_t do
        if j < i & requests[j].stage = ready then
          error "a younger ready entry issued first";
        end;
        if j < i & (requests[j].stage = waiting_for_walker | requests[j].stage = waiting_on_walker) then
          if requests[j].func = r.func & requests[j].page = r.page then
            if requests[j].stage = waiting_for_walker | !walkers[requests[j].walker].marked then
              error "parked requests of one page left out of order";
            end;
          end;
        end;
      end;
      r.stage := replaying;
      r.frame := v.frame;
    end;
  end;

  -- the cached key, else the walker key, which a notice replaces; the key pipeline model has the exact rule
  rule "replay check"
    i < request_count & requests[i].stage = replaying
  ==>
  var w: walker_t;
  begin
    w := requests[i].walker;
    if walkers[w].phase != returned then
      error "replay at kc from a walker without a result";
    end;
    if cached_key[requests[i].frame].valid then
      check(i, requests[i].frame, cached_key[requests[i].frame].key);
    else
      check(i, requests[i].frame, walkers[w].key);
    end;
    release(w);
  end;

  rule "walker grant"
    i < request_count & requests[i].stage = waiting_for_walker
    & (!RULE_OLDEST_WAITER_FIRST | oldest_waiter(i))
    & exists w: walker_t do walkers[w].phase = idle end
  ==>
  var started: boolean;
  begin
    started := false;
    for w: walker_t do
      if !started & walkers[w].phase = idle then
        started := true;
        start(w, i);
      end;
    end;
  end;

  rule "leave"
    i < request_count & requests[i].stage = leaving
  ==>
  begin
    alias r: requests[i] do
      if firmware = table_stable then
        assert r.frame = page_table[r.func][r.page] "request left after the invalidation with the old frame";
      end;
    end;
    out_count := out_count - 1;
    remove(i);
  end;
end;

-- walks

ruleset w: walker_t; x: frame_t do
  rule "table walk"
    walkers[w].phase = walking
    & (WALK_CACHE & walk_cache[walkers[w].func][walkers[w].page][x] & (!walk_cache_clearing | !RULE_WALK_CACHE_BYPASS)
       | x = page_table[walkers[w].func][walkers[w].page])
  ==>
  begin
    alias v: walkers[w] do
      v.frame := x;
      if !v.marked & WALK_CACHE then
        walk_cache[v.func][v.page][x] := true;
      end;
      v.phase := fetching;
    end;
  end;
end;

ruleset w: walker_t do
  rule "key read"
    walkers[w].phase = fetching & !walkers[w].key_valid
  ==>
  begin
    walkers[w].key := memory_key[walkers[w].frame];
    walkers[w].key_valid := true;
  end;

  -- the key fill is taken with the return and keeps a cached key, which is at least as new
  rule "walk return"
    walkers[w].phase = fetching & walkers[w].key_valid
  ==>
  begin
    alias v: walkers[w] do
      for i: slot_t do
        if i < request_count then
          if requests[i].stage = waiting_on_walker & requests[i].walker = w then
            requests[i].stage := ready;
          end;
        end;
      end;
      v.phase := returned;
      v.tlb_fill := !v.marked & !v.key_only;
      if !v.marked & !cached_key[v.frame].valid then
        hold_key(v.frame, v.key);
      end;
    end;
    release(w);
  end;

  rule "tlb fill"
    walkers[w].phase = returned & walkers[w].tlb_fill
  ==>
  begin
    alias v: walkers[w] do
      if !v.marked then
        tlb[v.func][v.page][v.frame] := true;
      end;
      v.tlb_fill := false;
    end;
    release(w);
  end;
end;

-- caches

ruleset f: func_t; p: page_t; x: frame_t do
  rule "tlb evict"
    !draining & tlb[f][p][x]
  ==>
  begin
    tlb[f][p][x] := false;
  end;
end;

ruleset x: frame_t do
  rule "key evict"
    !draining & cached_key[x].valid
  ==>
  begin
    undefine cached_key[x];
    cached_key[x].valid := false;
  end;
end;

rule "write-back"
  writeback_count > 0
==>
var before: key_t;
begin
  alias b: writebacks[0]; m: memory_key[writebacks[0].frame] do
    before := m;
    if RULE_SET_ONLY_WRITEBACK then
      m.reference := true;
    else
      m := b.key;
    end;
    assert m.access = before.access "write-back changed the access-control byte";
    assert (m.reference | !before.reference) "write-back cleared the reference bit";
  end;
  for j: wb_index_t do
    if j + 1 < writeback_count then
      writebacks[j] := writebacks[j + 1];
    end;
  end;
  writeback_count := writeback_count - 1;
  undefine writebacks[writeback_count];
end;

-- firmware: change a page table entry, then invalidate the page

ruleset f: func_t; p: page_t; x: frame_t do
  rule "table change"
    !draining & firmware = table_stable & table_changes_left > 0 & x != page_table[f][p]
  ==>
  begin
    table_changes_left := table_changes_left - 1;
    firmware := table_changed;
    target_func := f;
    target_page := p;
    old_frame := page_table[f][p];
    page_table[f][p] := x;
  end;
end;

rule "invalidation applied"
  firmware = table_changed
==>
begin
  firmware := invalidation_applied;
  for x: frame_t do
    tlb[target_func][target_page][x] := false;
  end;
  walk_cache_clearing := true;

  for w: walker_t do
    alias v: walkers[w] do
      if v.phase != idle then
        if v.func = target_func & v.page = target_page & (v.phase != returned | RULE_MARK_RETURNED_WALKS) then
          v.marked := true;
          v.tlb_fill := false;
        end;
      end;
    end;
    release(w);
  end;

  for i: slot_t do
    if i < request_count then
      alias r: requests[i] do
        r.before_clear := true;
        -- a key-only miss whose tlb frame predates the clear walks again
        if r.func = target_func & r.page = target_page & RULE_REWALK_STALE_KEY_ONLY then
          if r.stage = looked then
            r.rewalk := true;
          end;
          if r.stage = waiting_for_walker & r.tlb_hit then
            r.tlb_hit := false;
            undefine r.frame;
          end;
        end;
      end;
    end;
  end;
end;

rule "walk cache cleared"
  walk_cache_clearing
==>
begin
  for f: func_t do
    for p: page_t do
      for x: frame_t do
        walk_cache[f][p][x] := false;
      end;
    end;
  end;
  walk_cache_clearing := false;
end;

rule "invalidation complete"
  firmware = invalidation_applied
  & !walk_cache_clearing
  & !exists w: walker_t do walkers[w].phase != idle & walkers[w].marked end
  & !exists i: slot_t do i < request_count & requests[i].before_clear end
==>
begin
  firmware := table_stable;
  undefine target_func;
  undefine target_page;
  undefine old_frame;
end;

-- host: change a storage key record, then send the notice

ruleset x: frame_t; clear_bits: boolean do
  rule "key change"
    !draining & host = key_stable & key_changes_left > 0
  ==>
  begin
    key_changes_left := key_changes_left - 1;
    if clear_bits then
      memory_key[x].reference := false;
    else
      memory_key[x].access := !memory_key[x].access;
    end;
    host := key_changed;
    notice_frame := x;
    notice_key := memory_key[x];
  end;
end;

rule "notice applied"
  host = key_changed
==>
begin
  hold_key(notice_frame, notice_key);
  if RULE_NOTICE_TO_WALKERS then
    for w: walker_t do
      alias v: walkers[w] do
        if v.phase = fetching | v.phase = returned then
          if v.frame = notice_frame then
            v.key := notice_key;
            v.key_valid := true;
          end;
        end;
      end;
    end;
  end;
  for i: slot_t do
    if i < request_count then
      if requests[i].stage = leaving then
        requests[i].before_notice := true;
      end;
    end;
  end;
  host := notice_applied;
end;

rule "notice complete"
  host = notice_applied
  & !exists i: slot_t do i < request_count & requests[i].before_notice end
==>
begin
  host := key_stable;
  undefine notice_frame;
  undefine notice_key;
end;

-- ownership

invariant "parked entry names a live walker of its page"
  forall i: slot_t do
    (i < request_count & (requests[i].stage = waiting_on_walker | requests[i].stage = ready | requests[i].stage = replaying))
    ->
    (walkers[requests[i].walker].phase != idle
     & walkers[requests[i].walker].func = requests[i].func
     & walkers[requests[i].walker].page = requests[i].page
     & (requests[i].stage != waiting_on_walker -> walkers[requests[i].walker].phase = returned))
  end;

invariant "one open walk per page"
  forall v: walker_t do
    forall u: walker_t do
      (v != u & walkers[v].phase != idle & walkers[u].phase != idle & !walkers[v].marked & !walkers[u].marked)
      -> !(walkers[v].func = walkers[u].func & walkers[v].page = walkers[u].page)
    end
  end;

invariant "marked walk serves only requests accepted before the invalidation"
  forall i: slot_t do
    (i < request_count & (requests[i].stage = waiting_on_walker | requests[i].stage = ready | requests[i].stage = replaying))
    -> (walkers[requests[i].walker].marked -> requests[i].before_clear)
  end;

-- data

invariant "cached translations follow the page table"
  forall f: func_t do
    forall p: page_t do
      forall x: frame_t do
        !translation_in_flux(f, p)
        -> ((tlb[f][p][x] -> x = page_table[f][p]) & (walk_cache[f][p][x] -> x = page_table[f][p]))
      end
    end
  end;

invariant "held keys follow memory"
  forall x: frame_t do
    !key_in_flux(x)
    -> ((cached_key[x].valid ->
           (cached_key[x].key.access = memory_key[x].access
            & (cached_key[x].key.reference -> (memory_key[x].reference | writeback_pending(x)))))
        & forall w: walker_t do
            ((walkers[w].phase = fetching | walkers[w].phase = returned) & walkers[w].key_valid)
            -> (walkers[w].frame = x -> walkers[w].key.access = memory_key[x].access)
          end)
  end;

-- deadlock: once traffic stops, every request must leave and every command complete

rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "resume traffic"
  draining & request_count = 0 & firmware = table_stable & host = key_stable & writeback_count = 0
  & !walk_cache_clearing & forall w: walker_t do walkers[w].phase = idle end
==>
begin
  draining := false;
end;
