const
  -- run.sh also checks a write run: FRAMES 2, WRITES true, LOCK_CHANGES false
  FRAMES: 3;
  WAYS: 2;
  KWB_ENTRIES: 2;
  WALKER_ENTRIES: 1;
  KEY_CHANGES: 1;
  WRITES: false;
  LOCK_CHANGES: true;

  -- pipeline rules; run.sh --selftest clears them one at a time
  RULE_KWB_FORWARD: true;
  RULE_DRAIN_VISIBLE: true;
  RULE_DRAIN_KEEPS_UPDATED: true;
  RULE_FILL_WAY_HOLDING_FRAME: true;
  RULE_RESERVE_KR_USERS: true;
  RULE_NOTICE_TO_WALKER: true;
  RULE_WALKER_BYPASS: true;
  RULE_NOTICE_TO_INCOMING_FILL: true;
  RULE_WRITE_NEEDS_CHANGE: true;

  KEY_WB_SKIP: true;

type
  frame_t: scalarset(FRAMES);
  way_t: 0..WAYS-1;
  kwb_index_t: 0..KWB_ENTRIES-1;
  kwb_count_t: 0..KWB_ENTRIES;
  entries_t: 0..WALKER_ENTRIES;
  small_count_t: 0..15;

  key_t: record
    locked: boolean;
    reference: boolean;
    change: boolean;
  end;

  front_t: record
    valid: boolean;
    frame: frame_t;
    write: boolean;
  end;

  kind_t: enum {empty, request, replay, fill, notice, drain};

  op_t: record
    kind: kind_t;
    frame: frame_t;
    write: boolean;
    key: key_t;
    hit: boolean;
    hit_way: way_t;
    hit_key: key_t;
    free_valid: boolean;
    free_way: way_t;
  end;

  result_t: record
    valid: boolean;
    frame: frame_t;
    write: boolean;
    allowed: boolean;
    key: key_t;
    updated: boolean;
  end;

  line_t: record
    valid: boolean;
    frame: frame_t;
    key: key_t;
  end;

  kwb_entry_t: record
    frame: frame_t;
    key: key_t;
    way: way_t;
  end;

  phase_t: enum {idle, fetching, holding};

  walker_t: record
    phase: phase_t;
    frame: frame_t;
    key_valid: boolean;
    key: key_t;
    entries: entries_t;
    issued: entries_t;
    fill_pending: boolean;
  end;

  carried_t: record
    valid: boolean;
    frame: frame_t;
    key: key_t;
  end;

  host_t: enum {key_stable, key_changed, notice_issued};

var
  cmp: front_t;
  kr: op_t;
  kc: op_t;
  ob: result_t;

  cache: array [way_t] of line_t;
  round_robin: way_t;
  kwb: array [kwb_index_t] of kwb_entry_t;
  kwb_count: kwb_count_t;

  walker: walker_t;
  fill_queue: carried_t;
  notice_apply: carried_t;

  host: host_t;
  notice_frame: frame_t;
  notice_key: key_t;
  memory_key: array [frame_t] of key_t;
  key_changes_left: 0..KEY_CHANGES;

  draining: boolean;

-- buffer lookups

function kwb_holds(x: frame_t): boolean;
begin
  for j: kwb_index_t do
    if j < kwb_count then
      if kwb[j].frame = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function kwb_slot(x: frame_t): kwb_index_t;
begin
  for j: kwb_index_t do
    if j < kwb_count then
      if kwb[j].frame = x then
        return j;
      end;
    end;
  end;
  error "no buffer entry for the frame";
end;

function key_in_flux(x: frame_t): boolean;
begin
  return host != key_stable & notice_frame = x;
end;

function allowed_by(k: key_t): boolean;
begin
  return !k.locked;
end;

function with_access(k: key_t; write: boolean): key_t;
var n: key_t;
begin
  n := k;
  n.reference := true;
  if write then
    n.change := true;
  end;
  return n;
end;

function creator(k: kind_t): boolean;
begin
  if RULE_RESERVE_KR_USERS then
    return k = request | k = replay | k = fill | k = notice;
  end;
  return k = request;
end;

-- buffer entries held or reserved; requests enter at cmp, since rq and lk only delay them

function reserved(): small_count_t;
var n: small_count_t;
begin
  n := kwb_count;
  if cmp.valid then n := n + 1; end;
  if creator(kr.kind) then n := n + 1; end;
  if creator(kc.kind) then n := n + 1; end;
  if ob.valid then n := n + 1; end;
  return n;
end;

function writeback_owed(x: frame_t; write: boolean): boolean;
begin
  if ob.valid then
    if ob.frame = x & ob.allowed & (ob.write | !write) then
      return true;
    end;
  end;
  return false;
end;

function key_follows_memory(x: frame_t; k: key_t): boolean;
begin
  return k.locked = memory_key[x].locked
       & (k.reference -> (memory_key[x].reference | writeback_owed(x, false)))
       & (k.change -> (memory_key[x].change | writeback_owed(x, true)));
end;

-- kr read of the one set

procedure read_set(var o: op_t);
begin
  o.hit := false;
  o.free_valid := false;
  for w: way_t do
    if cache[w].valid then
      if cache[w].frame = o.frame then
        o.hit := true;
        o.hit_way := w;
        o.hit_key := cache[w].key;
      end;
    else
      if !o.free_valid then
        o.free_valid := true;
        o.free_way := w;
      end;
    end;
  end;
end;

-- buffer update at kc; the way of a new entry is resolved here

procedure kwb_write(o: op_t; k: key_t; var touched: boolean);
var j: kwb_index_t;
var w: way_t;
begin
  if kwb_holds(o.frame) then
    j := kwb_slot(o.frame);
    if kwb[j].key != k then
      kwb[j].key := k;
      touched := true;
    end;
  else
    touched := true;
    if kwb_count >= KWB_ENTRIES then
      error "key write buffer full at kc, update lost";
    end;
    if o.hit & (RULE_FILL_WAY_HOLDING_FRAME | o.kind = request) then
      w := o.hit_way;
    elsif o.free_valid then
      w := o.free_way;
    else
      w := round_robin;
      round_robin := (round_robin + 1) % WAYS;
    end;
    kwb[kwb_count].frame := o.frame;
    kwb[kwb_count].key := k;
    kwb[kwb_count].way := w;
    kwb_count := kwb_count + 1;
  end;
end;

-- walker start or join for a key miss at kc

procedure park(x: frame_t);
begin
  if walker.phase = idle then
    if !draining then
      undefine walker;
      walker.phase := fetching;
      walker.frame := x;
      walker.key_valid := false;
      walker.entries := 1;
      walker.issued := 0;
      walker.fill_pending := false;
    end;
  elsif walker.frame = x & walker.entries < WALKER_ENTRIES then
    walker.entries := walker.entries + 1;
  end;
end;

-- the walker key as handed over, with the notice of the last kc bypassed onto it

function walker_result(): key_t;
begin
  if RULE_WALKER_BYPASS & notice_apply.valid & notice_apply.frame = walker.frame then
    return notice_apply.key;
  end;
  return walker.key;
end;

procedure release_walker();
begin
  if walker.phase = holding & walker.entries = 0 & !walker.fill_pending then
    undefine walker;
    walker.phase := idle;
  end;
end;

-- request or replay at kc

procedure check(o: op_t; k: key_t; var result: result_t; var touched: boolean);
var updated_key: key_t;
begin
  if !key_in_flux(o.frame) then
    assert k.locked = memory_key[o.frame].locked "younger request used a stale key";
  end;
  undefine result;
  result.valid := true;
  result.frame := o.frame;
  result.write := o.write;
  result.allowed := allowed_by(k);
  result.key := k;
  result.updated := false;
  if result.allowed then
    updated_key := with_access(k, o.write);
    if updated_key != k then
      kwb_write(o, updated_key, touched);
      result.updated := true;
    end;
  end;
end;

-- one clock edge

procedure clock(arrival: front_t; user: kind_t; replay_write: boolean);
var next_kc: op_t;
var next_kr: op_t;
var next_ob: result_t;
var next_apply: carried_t;
var drained: boolean;
var drained_frame: frame_t;
var touched: boolean;
var k: key_t;
var wb_needed: boolean;
var fill_key: key_t;
begin
  -- ob: write-back decision from the key registered at kc
  if ob.valid & ob.allowed then
    if KEY_WB_SKIP then
      wb_needed := !(ob.key.reference & (!ob.write | ob.key.change | !RULE_WRITE_NEEDS_CHANGE));
    else
      wb_needed := true;
    end;
    if KEY_WB_SKIP then
      assert wb_needed = ob.updated "write-back decision at ob differs from the buffer update at kc";
    end;
    -- the write-back is taken to land at once; its queue is in the message model
    if wb_needed then
      memory_key[ob.frame].reference := true;
      if ob.write then
        memory_key[ob.frame].change := true;
      end;
    else
      if !key_in_flux(ob.frame) then
        assert memory_key[ob.frame].reference "reference write-back skipped but not in memory";
        assert (!ob.write | memory_key[ob.frame].change) "change write-back skipped but not in memory";
      end;
    end;
  end;

  -- kr drain: the oldest entry goes to its way and stays visible at kc this cycle
  drained := false;
  if kr.kind = drain & kwb_count > 0 then
    drained := true;
    drained_frame := kwb[0].frame;
    cache[kwb[0].way].valid := true;
    cache[kwb[0].way].frame := kwb[0].frame;
    cache[kwb[0].way].key := kwb[0].key;
    if !RULE_DRAIN_VISIBLE then
      for j: kwb_index_t do
        if j + 1 < kwb_count then
          kwb[j] := kwb[j + 1];
        end;
      end;
      kwb_count := kwb_count - 1;
      undefine kwb[kwb_count];
      drained := false;
    end;
  end;

  -- kc
  undefine next_ob;
  next_ob.valid := false;
  undefine next_apply;
  next_apply.valid := false;
  touched := false;
  switch kc.kind
  case request:
    if RULE_KWB_FORWARD & kwb_holds(kc.frame) then
      check(kc, kwb[kwb_slot(kc.frame)].key, next_ob, touched);
    elsif kc.hit then
      check(kc, kc.hit_key, next_ob, touched);
    else
      park(kc.frame);
    end;
  case replay:
    if kwb_holds(kc.frame) then
      k := kwb[kwb_slot(kc.frame)].key;
    else
      k := kc.key;
    end;
    check(kc, k, next_ob, touched);
    if walker.phase != holding | walker.entries = 0 | walker.issued = 0 then
      error "replay at kc without a parked entry";
    end;
    walker.entries := walker.entries - 1;
    walker.issued := walker.issued - 1;
    release_walker();
  case fill:
    if !kwb_holds(kc.frame) then
      kwb_write(kc, kc.key, touched);
    end;
  case notice:
    kwb_write(kc, kc.key, touched);
    if fill_queue.valid & fill_queue.frame = kc.frame & user != fill then
      fill_queue.key := kc.key;
    end;
    next_apply.valid := true;
    next_apply.frame := kc.frame;
    next_apply.key := kc.key;
    host := key_stable;
    undefine notice_frame;
    undefine notice_key;
  else
  end;

  -- the drained entry leaves the buffer unless kc changed it in the same cycle
  if drained then
    if kwb[0].frame != drained_frame then
      error "drained entry moved";
    end;
    if !(touched & kc.frame = drained_frame & RULE_DRAIN_KEEPS_UPDATED) then
      for j: kwb_index_t do
        if j + 1 < kwb_count then
          kwb[j] := kwb[j + 1];
        end;
      end;
      kwb_count := kwb_count - 1;
      undefine kwb[kwb_count];
    end;
  end;

  -- kr read, then kr from the cmp slot or a hole's user
  next_kc := kr;
  if kr.kind != empty & kr.kind != drain then
    read_set(next_kc);
  end;

  undefine next_kr;
  next_kr.kind := empty;
  if cmp.valid then
    next_kr.kind := request;
    next_kr.frame := cmp.frame;
    next_kr.write := cmp.write;
  else
    switch user
    case drain:
      next_kr.kind := drain;
    case fill:
      next_kr.kind := fill;
      next_kr.frame := fill_queue.frame;
      next_kr.key := fill_queue.key;
      undefine fill_queue;
      fill_queue.valid := false;
    case notice:
      next_kr.kind := notice;
      next_kr.frame := notice_frame;
      next_kr.key := notice_key;
      host := notice_issued;
    case replay:
      next_kr.kind := replay;
      next_kr.frame := walker.frame;
      next_kr.write := replay_write;
      next_kr.key := walker_result();
      walker.issued := walker.issued + 1;
    else
    end;
  end;

  -- fill handshake, then the notice broadcast one cycle after kc
  if walker.phase = holding & walker.fill_pending & !fill_queue.valid then
    fill_key := walker_result();
    if RULE_NOTICE_TO_INCOMING_FILL & next_apply.valid & next_apply.frame = walker.frame then
      fill_key := next_apply.key;
    end;
    fill_queue.valid := true;
    fill_queue.frame := walker.frame;
    fill_queue.key := fill_key;
    walker.fill_pending := false;
    release_walker();
  end;

  if RULE_NOTICE_TO_WALKER & notice_apply.valid & walker.phase != idle then
    if walker.frame = notice_apply.frame then
      walker.key := notice_apply.key;
      walker.key_valid := true;
    end;
  end;

  -- registers take their next values
  ob := next_ob;
  kc := next_kc;
  kr := next_kr;
  notice_apply := next_apply;
  cmp := arrival;
end;

function user_ready(user: kind_t): boolean;
var room: boolean;
begin
  room := !RULE_RESERVE_KR_USERS | reserved() < KWB_ENTRIES;
  switch user
  case empty:
    return true;
  case drain:
    return !cmp.valid & kwb_count > 0;
  case fill:
    return !cmp.valid & fill_queue.valid & room;
  case notice:
    return !cmp.valid & host = key_changed & room;
  case replay:
    return !cmp.valid & walker.phase = holding & walker.issued < walker.entries & room;
  else
    return false;
  end;
end;

startstate
begin
  undefine cmp;
  cmp.valid := false;
  undefine kr;
  kr.kind := empty;
  undefine kc;
  kc.kind := empty;
  undefine ob;
  ob.valid := false;
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  end;
  round_robin := 0;
  undefine kwb;
  kwb_count := 0;
  undefine walker;
  walker.phase := idle;
  undefine fill_queue;
  fill_queue.valid := false;
  undefine notice_apply;
  notice_apply.valid := false;
  host := key_stable;
  undefine notice_frame;
  undefine notice_key;
  for y: frame_t do
    memory_key[y].locked := false;
    memory_key[y].reference := false;
    memory_key[y].change := false;
  end;
  key_changes_left := KEY_CHANGES;
  draining := false;
end;

-- clock edges

ruleset x: frame_t; write: boolean; user: kind_t do
  rule "edge with a request"
    !draining & user != request & user_ready(user) & (WRITES | !write)
    & reserved() + (creator(user) ? 1 : 0) < KWB_ENTRIES
  ==>
  var arrival: front_t;
  begin
    arrival.valid := true;
    arrival.frame := x;
    arrival.write := write;
    clock(arrival, user, false);
  end;
end;

ruleset user: kind_t; replay_write: boolean do
  rule "edge without a request"
    user != request & user_ready(user) & (user = replay | !replay_write) & (WRITES | !replay_write)
  ==>
  var arrival: front_t;
  begin
    undefine arrival;
    arrival.valid := false;
    clock(arrival, user, replay_write);
  end;
end;

-- walker, memory and host between edges

rule "walker key read"
  walker.phase = fetching & !walker.key_valid
==>
begin
  walker.key := memory_key[walker.frame];
  walker.key_valid := true;
end;

rule "walker return"
  walker.phase = fetching & walker.key_valid
==>
begin
  walker.phase := holding;
  walker.fill_pending := true;
end;

-- host record changes: lock flip, clear reference, clear reference and change
ruleset x: frame_t; change_kind: 0..2 do
  rule "key change"
    !draining & host = key_stable & key_changes_left > 0
    & (change_kind != 0 | LOCK_CHANGES) & (change_kind != 2 | WRITES)
  ==>
  begin
    key_changes_left := key_changes_left - 1;
    switch change_kind
    case 0:
      memory_key[x].locked := !memory_key[x].locked;
    case 1:
      memory_key[x].reference := false;
    else
      memory_key[x].reference := false;
      memory_key[x].change := false;
    end;
    host := key_changed;
    notice_frame := x;
    notice_key := memory_key[x];
  end;
end;

-- tables

invariant "a frame is never in two ways"
  forall v: way_t do
    forall u: way_t do
      (v < u & cache[v].valid & cache[u].valid) -> cache[v].frame != cache[u].frame
    end
  end;

invariant "one buffer entry per frame"
  forall i: kwb_index_t do
    forall j: kwb_index_t do
      (i < j & j < kwb_count) -> kwb[i].frame != kwb[j].frame
    end
  end;

invariant "the forwarded key follows memory"
  forall x: frame_t do
    !key_in_flux(x)
    -> (kwb_holds(x) -> key_follows_memory(x, kwb[kwb_slot(x)].key))
       & forall w: way_t do
           (!kwb_holds(x) & cache[w].valid & cache[w].frame = x) -> key_follows_memory(x, cache[w].key)
         end
  end;

-- deadlock: once traffic stops, the pipeline, the buffer, the walker and the notice must settle

function settled(): boolean;
begin
  return !cmp.valid & kr.kind = empty & kc.kind = empty & !ob.valid
       & kwb_count = 0 & walker.phase = idle & !fill_queue.valid & !notice_apply.valid & host = key_stable;
end;

rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "resume traffic"
  draining & settled()
==>
begin
  draining := false;
end;
