-- Coolabah-RC fill, scan and update protocol, message level

const
  NSET: 1;
  NWAY: 2;
  NENTRY: 2;
  NCTX: 2;
  NTOKEN: 3;
  MISS_CREDITS: 1;

  -- 0 specified rule
  -- 1 refusal keyed to the scan write, fill write not held by the scan
  -- 2 upd_done after the last scan read
  -- 3 no drain
  -- 4 two fills open at once
  -- 5 drain only of walks still out, latched command kept after upd_done
  -- 6 refusal keyed to the scan write, fill write held by the scan
  -- 7 refusal keyed to the scan read, fill write not held by the scan
  VARIANT: 0;

  -- key 0 is covered by the update, key 1 is not
  KEY_COVERED: 0;
  KEY_OTHER: 1;

  -- route values: 0 no route (or an unwritten data field)
  ROUTE_NONE: 0;
  ROUTE_OLD: 1;
  ROUTE_NEW: 2;
  ROUTE_OTHER: 3;

type
  set_t: 0..NSET-1;
  way_t: 0..NWAY-1;
  key_t: 0..1;
  route_t: 0..3;
  gen_t: 0..1;
  credit_t: 0..MISS_CREDITS;
  entry_t: scalarset(NENTRY);
  ctx_t: scalarset(NCTX);
  token_t: scalarset(NTOKEN);
  slot_t: 0..1;

  tag_r: record
    valid: boolean;
    key: key_t;
  end;

  entry_state_t: enum { E_FREE, E_QUEUED, E_SENT, E_RESULT, E_FILLED };

  entry_r: record
    state: entry_state_t;
    key: key_t;
    noroute: boolean;
    route: route_t;
    gen: gen_t;
    filling: boolean;
    drain: boolean;
  end;

  token_r: record
    busy: boolean;
    entry: entry_t;
    late: boolean;
  end;

  request_r: record
    valid: boolean;
    key: key_t;
  end;

  context_r: record
    busy: boolean;
    entry: entry_t;
    key: key_t;
    gen: gen_t;
  end;

  result_r: record
    valid: boolean;
    noroute: boolean;
    route: route_t;
    gen: gen_t;
  end;

  fill_r: record
    open: boolean;
    entry: entry_t;
    tags: array[way_t] of tag_r;
    data: array[way_t] of route_t;
  end;

  scan_phase_t: enum { SC_IDLE, SC_READ, SC_WRITE, SC_FIN };

  update_r: record
    latched: boolean;
    gen: gen_t;
    phase: scan_phase_t;
    ptr: set_t;
    mask: array[way_t] of boolean;
  end;

  cfg_state_t: enum { CF_IDLE, CF_WROTE, CF_GEN, CF_WAIT, CF_ACKED };

var
  -- trie and configuration
  trie: array[key_t] of route_t;
  gen: gen_t;
  cfg: cfg_state_t;

  -- channels
  missq: array[entry_t] of request_r;
  credits: credit_t;
  fillq: array[entry_t] of result_r;
  updq: boolean;
  doneq: boolean;

  -- walker
  ctx: array[ctx_t] of context_r;

  -- bank
  tags: array[set_t] of array[way_t] of tag_r;
  data: array[set_t] of array[way_t] of route_t;
  victim: way_t;
  entries: array[entry_t] of entry_r;
  tokens: array[token_t] of token_r;
  fill: array[slot_t] of fill_r;
  upd: update_r;
  done_sent: boolean;

-- HELPERS

function set_of(k: key_t): set_t;
begin
  -- both keys share the last set, so fills collide and the scan reaches them last
  return NSET - 1;
end;

function covered(k: key_t): boolean;
begin
  return k = KEY_COVERED;
end;

function hit(k: key_t): boolean;
begin
  return exists w: way_t do tags[set_of(k)][w].valid & tags[set_of(k)][w].key = k end;
end;

function mergeable(e: entry_t; k: key_t): boolean;
begin
  return (entries[e].state = E_QUEUED | entries[e].state = E_SENT) & entries[e].key = k;
end;

function read_issued(s: set_t): boolean;
begin
  return upd.phase = SC_FIN | upd.ptr > s | (upd.ptr = s & upd.phase = SC_WRITE);
end;

function write_issued(s: set_t): boolean;
begin
  return upd.phase = SC_FIN | upd.ptr > s;
end;

function draining(): boolean;
begin
  return exists e: entry_t do entries[e].drain end;
end;

procedure check_answer(k: key_t; r: route_t; late: boolean);
begin
  if k = KEY_OTHER then
    assert r = ROUTE_OTHER "key 1 answered with a route it never had";
  else
    assert r = ROUTE_OLD | r = trie[KEY_COVERED] "key 0 answered with a route it never had";
  end;
  if late then
    assert r = trie[k] "lookup issued after upd_done answered with an old route";
  end;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].state := E_FREE;
  undefine entries[e].key;
  undefine entries[e].noroute;
  undefine entries[e].route;
  undefine entries[e].gen;
  entries[e].filling := false;
  entries[e].drain := false;
end;

procedure try_free(e: entry_t);
begin
  if entries[e].state = E_FILLED &
     !(exists t: token_t do tokens[t].busy & tokens[t].entry = e end) then
    clear_entry(e);
  end;
end;

procedure fill_done(e: entry_t);
begin
  entries[e].state := E_FILLED;
  entries[e].drain := false;
  try_free(e);
end;

-- START

startstate "empty cache"
begin
  trie[KEY_COVERED] := ROUTE_OLD;
  trie[KEY_OTHER] := ROUTE_OTHER;
  gen := 0;
  cfg := CF_IDLE;
  for e: entry_t do
    undefine missq[e];
    missq[e].valid := false;
    undefine fillq[e];
    fillq[e].valid := false;
    undefine entries[e];
    clear_entry(e);
  end;
  credits := MISS_CREDITS;
  updq := false;
  doneq := false;
  for c: ctx_t do
    undefine ctx[c];
    ctx[c].busy := false;
  end;
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      undefine tags[s][w].key;
      data[s][w] := ROUTE_NONE;
    end;
  end;
  victim := 0;
  for t: token_t do
    undefine tokens[t];
    tokens[t].busy := false;
  end;
  for f: slot_t do
    undefine fill[f];
    fill[f].open := false;
  end;
  undefine upd;
  upd.latched := false;
  upd.phase := SC_IDLE;
  done_sent := false;
end;

-- LOOKUPS

ruleset k: key_t do
  rule "lookup hit"
    hit(k)
  ==>
  begin
    for w: way_t do
      if tags[set_of(k)][w].valid & tags[set_of(k)][w].key = k then
        check_answer(k, data[set_of(k)][w], done_sent);
      end;
    end;
  end;
end;

ruleset k: key_t; t: token_t; e: entry_t do
  rule "lookup miss merges"
    !hit(k) & !tokens[t].busy & mergeable(e, k)
  ==>
  begin
    tokens[t].busy := true;
    tokens[t].entry := e;
    tokens[t].late := done_sent;
  end;

  rule "lookup miss allocates"
    !hit(k) & !tokens[t].busy & entries[e].state = E_FREE &
    !(exists f: entry_t do mergeable(f, k) end)
  ==>
  begin
    entries[e].state := E_QUEUED;
    entries[e].key := k;
    entries[e].filling := false;
    entries[e].drain := false;
    tokens[t].busy := true;
    tokens[t].entry := e;
    tokens[t].late := done_sent;
  end;
end;

-- WALK REQUESTS AND WALKS

ruleset e: entry_t do
  rule "miss request"
    entries[e].state = E_QUEUED & credits > 0
  ==>
  begin
    assert !missq[e].valid "second walk request for one entry";
    missq[e].valid := true;
    missq[e].key := entries[e].key;
    credits := credits - 1;
    entries[e].state := E_SENT;
  end;
end;

ruleset c: ctx_t; e: entry_t do
  rule "walker root read"
    missq[e].valid & !ctx[c].busy
  ==>
  begin
    ctx[c].busy := true;
    ctx[c].entry := e;
    ctx[c].key := missq[e].key;
    ctx[c].gen := gen;
    undefine missq[e];
    missq[e].valid := false;
    assert credits < MISS_CREDITS "walk-request credit returned twice";
    credits := credits + 1;
  end;
end;

ruleset c: ctx_t do
  rule "walker trie read"
    ctx[c].busy
  ==>
  begin
    alias m: fillq[ctx[c].entry] do
      assert !m.valid "second walk result for one entry";
      m.valid := true;
      m.noroute := trie[ctx[c].key] = ROUTE_NONE;
      m.route := trie[ctx[c].key];
      m.gen := ctx[c].gen;
    end;
    undefine ctx[c];
    ctx[c].busy := false;
  end;
end;

ruleset e: entry_t do
  rule "walk result"
    fillq[e].valid
  ==>
  begin
    if entries[e].state != E_SENT then
      error "walk result for an entry that is not waiting for its walk";
    end;
    entries[e].noroute := fillq[e].noroute;
    entries[e].route := fillq[e].route;
    entries[e].gen := fillq[e].gen;
    if fillq[e].noroute then
      fill_done(e);
    else
      entries[e].state := E_RESULT;
      if VARIANT = 5 then
        entries[e].drain := false;
      end;
    end;
    undefine fillq[e];
    fillq[e].valid := false;
  end;
end;

-- ANSWERS

ruleset t: token_t do
  rule "answer waiter"
    tokens[t].busy &
    (entries[tokens[t].entry].state = E_RESULT | entries[tokens[t].entry].state = E_FILLED)
  ==>
  var e: entry_t;
  begin
    e := tokens[t].entry;
    if entries[e].noroute then
      check_answer(entries[e].key, ROUTE_NONE, tokens[t].late);
    else
      check_answer(entries[e].key, entries[e].route, tokens[t].late);
    end;
    undefine tokens[t];
    tokens[t].busy := false;
    try_free(e);
  end;
end;

-- FILLS

ruleset f: slot_t; e: entry_t do
  rule "fill read"
    entries[e].state = E_RESULT & !entries[e].filling & !fill[f].open &
    (VARIANT = 4 | f = 0)
  ==>
  var s: set_t;
  begin
    s := set_of(entries[e].key);
    fill[f].open := true;
    fill[f].entry := e;
    fill[f].tags := tags[s];
    fill[f].data := data[s];
    entries[e].filling := true;
  end;
end;

ruleset f: slot_t do
  rule "fill write"
    fill[f].open &
    (VARIANT = 1 | VARIANT = 7 |
     !(upd.latched & upd.phase = SC_WRITE & upd.ptr = set_of(entries[fill[f].entry].key)))
  ==>
  var e: entry_t;
      s: set_t;
      w: way_t;
      found: boolean;
      passed: boolean;
      refuse: boolean;
  begin
    e := fill[f].entry;
    s := set_of(entries[e].key);

    -- refusal
    refuse := false;
    if upd.latched then
      if VARIANT = 1 | VARIANT = 6 then
        passed := write_issued(s);
      else
        passed := read_issued(s);
      end;
      refuse := entries[e].gen != upd.gen & covered(entries[e].key) & passed;
    end;

    if !refuse then
      -- way choice from the read
      found := false;
      for x: way_t do
        if !found & fill[f].tags[x].valid & fill[f].tags[x].key = entries[e].key then
          w := x;
          found := true;
        end;
      end;
      for x: way_t do
        if !found & !fill[f].tags[x].valid then
          w := x;
          found := true;
        end;
      end;
      if !found then
        w := victim;
        victim := (victim + 1) % NWAY;
      end;

      tags[s][w].valid := true;
      tags[s][w].key := entries[e].key;
      data[s] := fill[f].data;
      data[s][w] := entries[e].route;
    end;

    undefine fill[f];
    fill[f].open := false;
    fill_done(e);
  end;
end;

-- UPDATE

ruleset v: 0..1 do
  rule "trie write"
    cfg = CF_IDLE
  ==>
  begin
    if v = 0 then
      trie[KEY_COVERED] := ROUTE_NEW;
    else
      trie[KEY_COVERED] := ROUTE_NONE;
    end;
    cfg := CF_WROTE;
  end;
end;

rule "generation"
  cfg = CF_WROTE
==>
begin
  gen := 1;
  cfg := CF_GEN;
end;

rule "upd_valid"
  cfg = CF_GEN
==>
begin
  assert !updq "second update command in flight";
  updq := true;
  cfg := CF_WAIT;
end;

rule "bank takes update"
  updq
==>
begin
  if upd.latched & !done_sent then
    error "update command while the bank is scanning";
  end;
  upd.latched := true;
  upd.gen := gen;
  upd.phase := SC_READ;
  upd.ptr := 0;
  for e: entry_t do
    if VARIANT = 5 then
      entries[e].drain := entries[e].state = E_QUEUED | entries[e].state = E_SENT;
    elsif VARIANT != 3 then
      entries[e].drain := entries[e].state = E_QUEUED | entries[e].state = E_SENT |
                          entries[e].state = E_RESULT;
    end;
  end;
  updq := false;
end;

rule "scan read"
  upd.latched & upd.phase = SC_READ
==>
begin
  for w: way_t do
    upd.mask[w] := tags[upd.ptr][w].valid & covered(tags[upd.ptr][w].key);
  end;
  upd.phase := SC_WRITE;
end;

rule "scan write"
  upd.latched & upd.phase = SC_WRITE
==>
begin
  for w: way_t do
    if upd.mask[w] then
      tags[upd.ptr][w].valid := false;
      undefine tags[upd.ptr][w].key;
    end;
  end;
  undefine upd.mask;
  if upd.ptr = NSET - 1 then
    upd.phase := SC_FIN;
  else
    upd.ptr := upd.ptr + 1;
    upd.phase := SC_READ;
  end;
end;

rule "upd_done"
  upd.latched & !done_sent &
  (upd.phase = SC_FIN | (VARIANT = 2 & upd.phase = SC_WRITE & upd.ptr = NSET - 1)) &
  !draining()
==>
begin
  assert !doneq "second upd_done in flight";
  doneq := true;
  done_sent := true;
  if VARIANT != 5 then
    undefine upd;
    upd.latched := false;
    upd.phase := SC_IDLE;
  end;
end;

rule "acknowledgement"
  doneq
==>
begin
  if cfg != CF_WAIT then
    error "upd_done while no update is waiting";
  end;
  doneq := false;
  cfg := CF_ACKED;
end;

-- PROPERTIES

invariant "cache holds only routes the trie held, and only current ones after upd_done"
  forall s: set_t do forall w: way_t do
    tags[s][w].valid ->
      (data[s][w] != ROUTE_NONE &
       (data[s][w] = trie[tags[s][w].key] |
        (!done_sent & tags[s][w].key = KEY_COVERED & data[s][w] = ROUTE_OLD)))
  end end;

invariant "one way per key"
  forall s: set_t do forall w: way_t do forall x: way_t do
    (w != x & tags[s][w].valid & tags[s][x].valid) -> tags[s][w].key != tags[s][x].key
  end end end;

invariant "no walk or fill of the old generation after upd_done"
  VARIANT = 3 | VARIANT = 5 | !done_sent |
  (forall e: entry_t do
     (fillq[e].valid -> fillq[e].gen = gen) &
     (entries[e].state = E_RESULT -> entries[e].gen = gen)
   end &
   forall c: ctx_t do ctx[c].busy -> ctx[c].gen = gen end);

liveness "every waiting lookup is answered"
  forall t: token_t do !tokens[t].busy end;

liveness "the update is acknowledged"
  cfg = CF_ACKED;

cover "old route refused while scanning"
  exists f: slot_t do
    fill[f].open & upd.latched & read_issued(set_of(entries[fill[f].entry].key)) &
    entries[fill[f].entry].gen != upd.gen & covered(entries[fill[f].entry].key)
  end;

cover "new generation fill open while scanning"
  exists f: slot_t do
    fill[f].open & upd.latched & entries[fill[f].entry].gen = upd.gen
  end;

cover "late lookup waiting"
  exists t: token_t do tokens[t].busy & tokens[t].late end;

cover "scan finished, upd_done waits for a result in hand"
  VARIANT = 3 | VARIANT = 5 |
  (upd.latched & !done_sent & upd.phase = SC_FIN &
   exists e: entry_t do entries[e].drain & entries[e].state = E_RESULT end);

cover "old generation fill still to be written after upd_done"
  VARIANT != 5 |
  (done_sent & exists e: entry_t do entries[e].state = E_RESULT & entries[e].gen != gen end);
