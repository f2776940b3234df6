-- Coolabah-RC bank issue stage, cycle by cycle

const
  NSET: 1;
  NWAY: 2;
  NENTRY: 2;
  NCTX: 2;
  NTOKEN: 3;
  MISS_CREDITS: 1;
  RSP_CREDITS: 1;

  -- waiting cycles after which no lookup arrives (stands for req_hold after 16)
  HOLD_AFTER: 2;

  -- cycles from a fill or scan read to the earliest issue of its write
  WRITE_GAP: 1;

  -- set that both keys map to
  KEY_SET: 0;

  -- 0 specified rule
  -- 1 refusal keyed to the scan write, fill write not held by the scan
  -- 2 upd_done after the last scan read
  -- 3 no drain
  -- 4 two fills open at once
  -- 5 drain only of walks still out, latched command kept after upd_done
  -- 6 refusal keyed to the scan write, fill write held by the scan
  -- 7 refusal keyed to the scan read, fill write not held by the scan
  VARIANT: 0;

  KEY_COVERED: 0;
  KEY_OTHER: 1;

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
  entry_t: 0..NENTRY-1;
  ctx_t: 0..NCTX-1;
  token_t: 0..NTOKEN-1;
  slot_t: 0..1;
  wait_t: 0..HOLD_AFTER;
  mcredit_t: 0..MISS_CREDITS;
  rcredit_t: 0..RSP_CREDITS;

  op_t: enum { OP_NONE, OP_LOOKUP, OP_FILL_WRITE, OP_FILL_READ, OP_SCAN_WRITE, OP_SCAN_READ };

  tag_r: record
    valid: boolean;
    key: key_t;
  end;

  stage_r: record
    valid: boolean;
    token: token_t;
    key: key_t;
    hit: boolean;
    route: route_t;
    merge: boolean;
    entry: entry_t;
  end;

  token_r: record
    busy: boolean;
    waiting: boolean;
    entry: entry_t;
    late: boolean;
  end;

  entry_state_t: enum { E_FREE, E_QUEUED, E_SENT, E_RESULT, E_FILLED };

  entry_r: record
    state: entry_state_t;
    key: key_t;
    noroute: boolean;
    route: route_t;
    gen: gen_t;
    filling: boolean;
    covered: boolean;
    drain: boolean;
  end;

  request_r: record
    valid: boolean;
    entry: entry_t;
    key: key_t;
  end;

  ctx_state_t: enum { C_IDLE, C_ROOT, C_DONE };

  context_r: record
    state: ctx_state_t;
    entry: entry_t;
    key: key_t;
    gen: gen_t;
    route: route_t;
  end;

  result_r: record
    valid: boolean;
    entry: entry_t;
    route: route_t;
    gen: gen_t;
  end;

  fill_state_t: enum { FL_IDLE, FL_RDATA, FL_READY };

  fill_r: record
    state: fill_state_t;
    entry: entry_t;
    tags: array[way_t] of tag_r;
    data: array[way_t] of route_t;
  end;

  scan_phase_t: enum { SC_IDLE, SC_READ, SC_RDATA, SC_WRITE, SC_FIN };

  update_r: record
    latched: boolean;
    gen: gen_t;
    phase: scan_phase_t;
    ptr: set_t;
    mask: array[way_t] of boolean;
  end;

  cfg_state_t: enum { CF_IDLE, CF_WROTE, CF_GEN, CF_WAIT, CF_ACKED };

  -- last cycle's fill write, for the cover points
  written_t: enum { FW_NONE, FW_ROUTE, FW_OLD };

var
  -- configuration and trie
  trie: array[key_t] of route_t;
  gen: gen_t;
  cfg: cfg_state_t;
  new_route: route_t;

  -- walker
  missq: request_r;
  mcredits: mcredit_t;
  ctx: array[ctx_t] of context_r;
  fill_in: result_r;

  -- bank
  tags: array[set_t] of array[way_t] of tag_r;
  data: array[set_t] of array[way_t] of route_t;
  victim: way_t;
  compare: stage_r;
  result: stage_r;
  tokens: array[token_t] of token_r;
  entries: array[entry_t] of entry_r;
  fill: array[slot_t] of fill_r;
  upd: update_r;
  done_pulse: boolean;
  done_seen: boolean;
  rcredits: rcredit_t;
  bg_wait: wait_t;
  cpl_wait: wait_t;

  -- cover bookkeeping
  last_write: written_t;
  last_write_set: set_t;

-- HELPERS

function set_of(k: key_t): set_t;
begin
  return KEY_SET;
end;

function covered(k: key_t): boolean;
begin
  return k = KEY_COVERED;
end;

function scan_holds(s: set_t): boolean;
begin
  return upd.latched & upd.ptr = s & (upd.phase = SC_RDATA | upd.phase = SC_WRITE);
end;

function read_issued(s: set_t): boolean;
begin
  if !upd.latched then return false; end;
  if upd.phase = SC_FIN then return true; end;
  return upd.ptr > s | (upd.ptr = s & (upd.phase = SC_RDATA | upd.phase = SC_WRITE));
end;

function write_issued(s: set_t): boolean;
begin
  if !upd.latched then return false; end;
  return upd.phase = SC_FIN | upd.ptr > s;
end;

function draining(): boolean;
begin
  return exists e: entry_t do entries[e].drain end;
end;

function free_token(): boolean;
begin
  return exists t: token_t do !tokens[t].busy end;
end;

-- req_hold for miss entries, counting every lookup in flight that will allocate
function entries_short(k: key_t): boolean;
var
  free: 0..NENTRY;
  need: 0..3;
begin
  free := 0;
  for e: entry_t do
    if entries[e].state = E_FREE then
      free := free + 1;
    end;
  end;
  need := 0;
  if !(exists w: way_t do tags[set_of(k)][w].valid & tags[set_of(k)][w].key = k end) then
    need := need + 1;
  end;
  if result.valid & !result.hit & !result.merge then
    need := need + 1;
  end;
  if compare.valid & !compare.hit &
     !(exists e: entry_t do
         (entries[e].state = E_QUEUED | entries[e].state = E_SENT) & entries[e].key = compare.key
       end) &
     !(result.valid & !result.hit & !result.merge & result.key = compare.key) then
    need := need + 1;
  end;
  return free < need;
end;

function slot_used(f: slot_t): boolean;
begin
  return f = 0 | VARIANT = 4;
end;

function fill_writable(f: slot_t): boolean;
begin
  if !slot_used(f) then return false; end;
  if fill[f].state = FL_READY | (fill[f].state = FL_RDATA & WRITE_GAP = 1) then
    return VARIANT = 1 | VARIANT = 7 | !scan_holds(set_of(entries[fill[f].entry].key));
  end;
  return false;
end;

function fill_pending(e: entry_t): boolean;
begin
  return entries[e].state = E_RESULT & !entries[e].filling;
end;

function scan_writable(): boolean;
begin
  return upd.latched &
         ((upd.phase = SC_RDATA & WRITE_GAP = 1) | upd.phase = SC_WRITE) &
         (exists w: way_t do upd.mask[w] end);
end;

function answer_ready(t: token_t): boolean;
begin
  return tokens[t].busy & tokens[t].waiting &
         (entries[tokens[t].entry].state = E_RESULT | entries[tokens[t].entry].state = E_FILLED);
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
  undefine entries[e];
  entries[e].state := E_FREE;
  entries[e].filling := false;
  entries[e].covered := false;
  entries[e].drain := false;
end;

procedure clear_token(t: token_t);
begin
  undefine tokens[t];
  tokens[t].busy := false;
  tokens[t].waiting := false;
end;

procedure clear_fill(f: slot_t);
begin
  undefine fill[f];
  fill[f].state := FL_IDLE;
end;

procedure clear_update();
begin
  undefine upd;
  upd.latched := false;
  upd.phase := SC_IDLE;
end;

-- START

ruleset v: 0..1 do
  startstate "empty cache"
  begin
    trie[KEY_COVERED] := ROUTE_OLD;
    trie[KEY_OTHER] := ROUTE_OTHER;
    if v = 0 then
      new_route := ROUTE_NEW;
    else
      new_route := ROUTE_NONE;
    end;
    gen := 0;
    cfg := CF_IDLE;

    undefine missq;
    missq.valid := false;
    mcredits := MISS_CREDITS;
    for c: ctx_t do
      undefine ctx[c];
      ctx[c].state := C_IDLE;
    end;
    undefine fill_in;
    fill_in.valid := false;

    for s: set_t do
      for w: way_t do
        tags[s][w].valid := false;
        undefine tags[s][w].key;
        data[s][w] := ROUTE_NONE;
      end;
    end;
    victim := 0;
    undefine compare;
    compare.valid := false;
    undefine result;
    result.valid := false;
    for t: token_t do
      clear_token(t);
    end;
    for e: entry_t do
      clear_entry(e);
    end;
    for f: slot_t do
      clear_fill(f);
    end;
    clear_update();
    done_pulse := false;
    done_seen := false;
    rcredits := RSP_CREDITS;
    bg_wait := 0;
    cpl_wait := 0;
    last_write := FW_NONE;
    undefine last_write_set;
  end;
end;

-- ONE CYCLE

-- lu: lookup arriving at issue (0 none, 1 key 0, 2 key 1)
-- wk: walk context that takes a step (0 none)
-- cf: configuration takes its next step
ruleset lu: 0..2; wk: 0..NCTX; cf: 0..1 do
  rule "cycle"
    (lu = 0 | (free_token() & !entries_short(lu - 1) & bg_wait < HOLD_AFTER & cpl_wait < HOLD_AFTER)) &
    (wk = 0 | (ctx[wk - 1].state = C_IDLE & missq.valid) | ctx[wk - 1].state = C_ROOT) &
    (cf = 0 | cfg = CF_IDLE | cfg = CF_WROTE | cfg = CF_GEN)
  ==>
  var
    op: op_t;
    k: key_t;
    s: set_t;
    e: entry_t;
    w: way_t;
    t: token_t;
    nt: token_t;
    fw: slot_t;
    fr: entry_t;
    found: boolean;
    refuse: boolean;
    any: boolean;
    hit_now: boolean;
    answered: boolean;
    wrote: written_t;
    done_next: boolean;
    pulse_now: boolean;
    send_ok: boolean;
    credit_back: boolean;
    cov_next: array[entry_t] of boolean;
    busy_before: array[entry_t] of boolean;
    old_data: array[way_t] of route_t;
  begin
    -- REGISTERED STATE AT THE START OF THE CYCLE
    pulse_now := done_pulse;
    send_ok := !missq.valid & mcredits > 0;
    credit_back := rcredits < RSP_CREDITS;
    for x: entry_t do
      busy_before[x] := entries[x].state != E_FREE;
      cov_next[x] := upd.latched & entries[x].state != E_FREE & covered(entries[x].key);
    end;

    if VARIANT = 2 then
      done_next := upd.latched & !done_seen & !draining() &
                   (upd.phase = SC_FIN |
                    (upd.ptr = NSET - 1 & (upd.phase = SC_RDATA | upd.phase = SC_WRITE)));
    else
      done_next := upd.latched & !done_seen & upd.phase = SC_FIN & !draining();
    end;

    -- ISSUE CHOICE
    -- lookup > fill write > fill read > scan write > scan read
    op := OP_NONE;
    any := false;
    for f: slot_t do
      if !any & fill_writable(f) then
        fw := f;
        any := true;
      end;
    end;
    if any then
      op := OP_FILL_WRITE;
    else
      found := false;
      for f: slot_t do
        if !found & slot_used(f) & fill[f].state = FL_IDLE then
          found := true;
        end;
      end;
      any := false;
      if found then
        for x: entry_t do
          if !any & fill_pending(x) then
            fr := x;
            any := true;
          end;
        end;
      end;
      if any then
        op := OP_FILL_READ;
      elsif scan_writable() then
        op := OP_SCAN_WRITE;
      elsif upd.latched & upd.phase = SC_READ then
        op := OP_SCAN_READ;
      end;
    end;

    -- background work that loses the cycle to a lookup
    if lu != 0 then
      if op != OP_NONE & bg_wait < HOLD_AFTER then
        bg_wait := bg_wait + 1;
      elsif op = OP_NONE then
        bg_wait := 0;
      end;
      op := OP_LOOKUP;
    else
      bg_wait := 0;
    end;

    cover "fill write held by the scan"
      exists f: slot_t do
        slot_used(f) & (fill[f].state = FL_READY | (fill[f].state = FL_RDATA & WRITE_GAP = 1)) &
        scan_holds(set_of(entries[fill[f].entry].key))
      end;

    cover "fill write held in the cycle after the scan read of its set"
      WRITE_GAP = 1 |
      exists f: slot_t do
        slot_used(f) & fill[f].state != FL_IDLE & upd.latched & upd.phase = SC_RDATA &
        upd.ptr = set_of(entries[fill[f].entry].key)
      end;

    -- LOOKUP AT ISSUE: SRAM READ
    undefine k;
    if op = OP_LOOKUP then
      k := lu - 1;
      s := set_of(k);
      found := false;
      for t2: token_t do
        if !found & !tokens[t2].busy then
          nt := t2;
          found := true;
        end;
      end;
    end;

    -- RESULT STAGE (CYCLE 6): HIT OUT, OR MERGE OR ALLOCATE
    hit_now := false;
    if result.valid then
      t := result.token;
      if result.hit then
        hit_now := true;
        check_answer(result.key, result.route, tokens[t].late);
        clear_token(t);
      elsif result.merge then
        if entries[result.entry].state = E_FREE then
          error "merge into an entry that has been freed";
        end;
        cover "merge into an entry whose result arrived after the compare"
          entries[result.entry].state = E_RESULT | entries[result.entry].state = E_FILLED;
        cover "lookup issued after upd_done merges into a walk"
          tokens[t].late;
        tokens[t].waiting := true;
        tokens[t].entry := result.entry;
      else
        found := false;
        for x: entry_t do
          if !found & entries[x].state = E_FREE then
            entries[x].state := E_QUEUED;
            entries[x].key := result.key;
            entries[x].filling := false;
            entries[x].covered := false;
            entries[x].drain := false;
            tokens[t].waiting := true;
            tokens[t].entry := x;
            found := true;
          end;
        end;
        if !found then
          error "lookup refused by the bank";
        end;
      end;
    end;
    undefine result;
    result.valid := false;

    -- COMPARE STAGE (CYCLE 5): TAGS AND MISS ENTRIES
    -- an entry allocated just above is already in the array, which stands for the bypass
    if compare.valid then
      result := compare;
      if !compare.hit then
        result.merge := false;
        for x: entry_t do
          if !result.merge & (entries[x].state = E_QUEUED | entries[x].state = E_SENT) &
             entries[x].key = compare.key then
            result.merge := true;
            result.entry := x;
          end;
        end;
      end;
    end;
    undefine compare;
    compare.valid := false;

    -- COMPLETIONS: ONE PER CYCLE, HITS FIRST, AGAINST CREDITS
    answered := false;
    any := exists x: token_t do answer_ready(x) end;
    if any & rcredits > 0 & !hit_now then
      for x: token_t do
        if !answered & answer_ready(x) then
          e := tokens[x].entry;
          if entries[e].noroute then
            check_answer(entries[e].key, ROUTE_NONE, tokens[x].late);
          else
            check_answer(entries[e].key, entries[e].route, tokens[x].late);
          end;
          clear_token(x);
          answered := true;
        end;
      end;
      rcredits := rcredits - 1;
    end;
    if any & rcredits > 0 & hit_now then
      if cpl_wait < HOLD_AFTER then
        cpl_wait := cpl_wait + 1;
      end;
    else
      cpl_wait := 0;
    end;
    -- the top drains its completion queue one result per cycle
    if credit_back then
      rcredits := rcredits + 1;
    end;

    -- NEW LOOKUP: SRAM READ (CYCLE 4)
    if op = OP_LOOKUP then
      compare.valid := true;
      compare.token := nt;
      compare.key := k;
      compare.hit := false;
      for x: way_t do
        if tags[s][x].valid & tags[s][x].key = k then
          compare.hit := true;
          compare.route := data[s][x];
        end;
      end;
      tokens[nt].busy := true;
      tokens[nt].waiting := false;
      tokens[nt].late := done_seen;
      cover "lookup of the last set in the first cycle after upd_done"
        KEY_SET != NSET - 1 | (done_pulse & s = NSET - 1 & k = KEY_COVERED);
    end;

    -- FILL WRITE
    wrote := FW_NONE;
    if op = OP_FILL_WRITE then
      e := fill[fw].entry;
      s := set_of(entries[e].key);
      refuse := false;
      if upd.latched & entries[e].gen != upd.gen & entries[e].covered then
        if VARIANT = 1 | VARIANT = 6 then
          refuse := write_issued(s);
        else
          refuse := read_issued(s);
        end;
      end;
      cover "old route refused while the scan runs"
        KEY_SET = NSET - 1 | (refuse & upd.phase != SC_FIN);
      cover "old route refused after the scan finished"
        refuse & upd.phase = SC_FIN;
      cover "new generation route written while the update is latched"
        !refuse & upd.latched & entries[e].gen = upd.gen & covered(entries[e].key);
      cover "old route written before the scan read of its set"
        !refuse & upd.latched & entries[e].gen != upd.gen & covered(entries[e].key);
      if !refuse then
        found := false;
        for x: way_t do
          if !found & fill[fw].tags[x].valid & fill[fw].tags[x].key = entries[e].key then
            w := x;
            found := true;
          end;
        end;
        for x: way_t do
          if !found & !fill[fw].tags[x].valid then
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
        old_data := fill[fw].data;
        old_data[w] := entries[e].route;
        data[s] := old_data;
        if upd.latched & entries[e].gen != upd.gen & covered(entries[e].key) then
          wrote := FW_OLD;
        else
          wrote := FW_ROUTE;
        end;
      end;
      entries[e].state := E_FILLED;
      entries[e].filling := false;
      entries[e].drain := false;
      clear_fill(fw);
    end;

    -- FILL READ
    if op = OP_FILL_READ then
      found := false;
      for f: slot_t do
        if !found & slot_used(f) & fill[f].state = FL_IDLE then
          s := set_of(entries[fr].key);
          fill[f].state := FL_RDATA;
          fill[f].entry := fr;
          fill[f].tags := tags[s];
          fill[f].data := data[s];
          found := true;
        end;
      end;
      entries[fr].filling := true;
      cover "second fill reads the set in the cycle after the first one wrote it"
        last_write != FW_NONE & last_write_set = set_of(entries[fr].key);
    end;
    for f: slot_t do
      if fill[f].state = FL_RDATA & !(op = OP_FILL_READ & fill[f].entry = fr) then
        fill[f].state := FL_READY;
      end;
    end;

    -- SCAN
    if upd.latched then
      if op = OP_SCAN_READ then
        cover "scan read in the cycle after an old route was written to its set"
          last_write = FW_OLD & last_write_set = upd.ptr;
        for x: way_t do
          upd.mask[x] := tags[upd.ptr][x].valid & covered(tags[upd.ptr][x].key);
        end;
        upd.phase := SC_RDATA;
      elsif upd.phase = SC_RDATA | upd.phase = SC_WRITE then
        any := exists x: way_t do upd.mask[x] end;
        if op = OP_SCAN_WRITE then
          for x: way_t do
            if upd.mask[x] then
              tags[upd.ptr][x].valid := false;
              undefine tags[upd.ptr][x].key;
            end;
          end;
          any := false;
        end;
        if !any then
          undefine upd.mask;
          if upd.ptr = NSET - 1 then
            upd.phase := SC_FIN;
          else
            upd.ptr := upd.ptr + 1;
            upd.phase := SC_READ;
          end;
        else
          upd.phase := SC_WRITE;
        end;
      end;
    end;

    -- WALK RESULT INTO ITS ENTRY
    if fill_in.valid then
      e := fill_in.entry;
      if entries[e].state != E_SENT then
        error "walk result for an entry that is not waiting for its walk";
      end;
      cover "old generation walk result after the scan finished"
        upd.latched & upd.phase = SC_FIN & fill_in.gen != upd.gen;
      entries[e].noroute := fill_in.route = ROUTE_NONE;
      entries[e].route := fill_in.route;
      entries[e].gen := fill_in.gen;
      if fill_in.route = ROUTE_NONE then
        entries[e].state := E_FILLED;
        entries[e].drain := false;
      else
        entries[e].state := E_RESULT;
        if VARIANT = 5 then
          entries[e].drain := false;
        end;
      end;
      undefine fill_in;
      fill_in.valid := false;
    end;

    -- WALKER
    if wk != 0 then
      alias c: ctx[wk - 1] do
        if c.state = C_IDLE then
          c.state := C_ROOT;
          c.entry := missq.entry;
          c.key := missq.key;
          c.gen := gen;
          undefine missq;
          missq.valid := false;
          mcredits := mcredits + 1;
        else
          c.state := C_DONE;
          c.route := trie[c.key];
        end;
      end;
    end;
    found := false;
    for c: ctx_t do
      if !found & ctx[c].state = C_DONE & !(wk = c + 1) then
        fill_in.valid := true;
        fill_in.entry := ctx[c].entry;
        fill_in.route := ctx[c].route;
        fill_in.gen := ctx[c].gen;
        undefine ctx[c];
        ctx[c].state := C_IDLE;
        found := true;
      end;
    end;

    -- WALK REQUEST
    if send_ok then
      found := false;
      for x: entry_t do
        if !found & entries[x].state = E_QUEUED & busy_before[x] then
          missq.valid := true;
          missq.entry := x;
          missq.key := entries[x].key;
          mcredits := mcredits - 1;
          entries[x].state := E_SENT;
          found := true;
        end;
      end;
    end;

    -- UPDATE DONE
    -- variant 5 keeps the latched command in force until the next upd_valid
    done_pulse := done_next;
    if done_next then
      done_seen := true;
      if VARIANT != 5 then
        clear_update();
      end;
    end;

    -- CONFIGURATION
    if cfg = CF_WAIT & pulse_now then
      cfg := CF_ACKED;
    elsif cf = 1 then
      switch cfg
      case CF_IDLE:
        trie[KEY_COVERED] := new_route;
        cfg := CF_WROTE;
      case CF_WROTE:
        gen := 1;
        cfg := CF_GEN;
      case CF_GEN:
        if upd.latched & !done_seen then
          error "update command while the bank is scanning";
        end;
        upd.latched := true;
        upd.gen := gen;
        upd.phase := SC_READ;
        upd.ptr := 0;
        for x: entry_t do
          if VARIANT = 5 then
            entries[x].drain := busy_before[x] &
                                (entries[x].state = E_QUEUED | entries[x].state = E_SENT);
          elsif VARIANT != 3 then
            entries[x].drain := busy_before[x] &
                                (entries[x].state = E_QUEUED | entries[x].state = E_SENT |
                                 entries[x].state = E_RESULT);
          end;
        end;
        cfg := CF_WAIT;
      else
      end;
    end;

    -- END OF CYCLE
    for x: entry_t do
      if entries[x].state = E_FILLED &
         !(exists y: token_t do tokens[y].waiting & tokens[y].entry = x end) then
        clear_entry(x);
      else
        entries[x].covered := cov_next[x];
      end;
    end;

    if wrote = FW_NONE then
      last_write := FW_NONE;
      undefine last_write_set;
    else
      last_write := wrote;
      last_write_set := s;
    end;

    cover "two walks of one key"
      entries[0].state != E_FREE & entries[1].state != E_FREE &
      entries[0].key = entries[1].key;
    cover "completion waits for a hit"
      cpl_wait > 0;
    cover "fill waits for a lookup"
      bg_wait = HOLD_AFTER;
    cover "walk finds no route"
      exists x: entry_t do entries[x].state = E_FILLED & entries[x].noroute end;
    cover "scan finished, upd_done waits for a result in hand"
      VARIANT = 3 | VARIANT = 5 |
      (upd.latched & !done_seen & upd.phase = SC_FIN &
       exists x: entry_t do entries[x].drain & entries[x].state = E_RESULT end);
    cover "old generation fill still to be written after upd_done"
      VARIANT != 5 |
      (done_seen & exists x: entry_t do entries[x].state = E_RESULT & entries[x].gen != gen end);
  end;
end;

-- PROPERTIES

invariant "cache holds only routes the trie held, and only current ones after upd_done"
  forall s: set_t do forall w: way_t do
    tags[s][w].valid ->
      (data[s][w] != ROUTE_NONE &
       (data[s][w] = trie[tags[s][w].key] |
        (!done_seen & tags[s][w].key = KEY_COVERED & data[s][w] = ROUTE_OLD)))
  end end;

invariant "one way per key"
  forall s: set_t do forall w: way_t do forall x: way_t do
    (w != x & tags[s][w].valid & tags[s][x].valid) -> tags[s][w].key != tags[s][x].key
  end end end;

invariant "no walk or fill of the old generation after upd_done"
  VARIANT = 3 | VARIANT = 5 | !done_seen |
  ((fill_in.valid -> fill_in.gen = gen) &
   (forall e: entry_t do entries[e].state = E_RESULT -> entries[e].gen = gen end) &
   (forall c: ctx_t do ctx[c].state != C_IDLE -> ctx[c].gen = gen end));

liveness "every lookup is answered"
  forall t: token_t do !tokens[t].busy end;

liveness "the update is acknowledged"
  cfg = CF_ACKED;
