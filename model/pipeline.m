-- Bank pipeline

const
  SETS: 2;
  WAYS: 4;
  WORDS: 2;
  AGENTS: 2;
  CONTEXTS: 3;
  OPERATIONS: 5;

  -- design choices, each true in the bank as specified; without the first,
  -- words are forwarded only from operations on the same context
  FORWARD_TAG_WORDS: true;
  MATCH_FROM_CONTEXT: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  word_t: 0..WORDS-1;
  agent_t: 0..AGENTS-1;
  context_t: 0..CONTEXTS-1;
  epoch_t: 0..1;
  distance_t: 1..3;
  count_t: 0..OPERATIONS;
  bitmap_t: array[agent_t] of boolean;
  way_set_t: array[way_t] of boolean;

  kind_t: enum {FILL, INV_PAGE, INV_ASID, EPOCH_SWITCH, EPOCH_CLEAR, FLUSH};

  table_t: record
    tag: array[set_t] of array[way_t] of context_t;
    bitmap: array[set_t] of array[way_t] of bitmap_t;
    valid: array[set_t] of way_set_t;
    poison: array[set_t] of way_set_t;
    lru: array[set_t] of array[0..2] of boolean;
    shadow: array[epoch_t] of bitmap_t;
    open: epoch_t;
  end;

  response_t: record
    hit: boolean;
    broadcast: boolean;
    recorded: boolean;
    targets: bitmap_t;
    evicts: boolean;
    victim: context_t;
    victim_bitmap: bitmap_t;
    tagged: boolean;
    epoch: epoch_t;
  end;

  operation_t: record
    kind: kind_t;
    context: context_t;
    agent: agent_t;
    epoch: epoch_t;
    same_set: array[distance_t] of boolean;
    same_context: array[distance_t] of boolean;
    -- edge 5 read
    read_tag: array[word_t] of array[0..1] of context_t;
    read_bitmap: array[way_t] of bitmap_t;
    -- edge 6 compare
    match: way_set_t;
    -- edge 7 decision, written at edge 8
    way: way_t;
    writes_tag: boolean;
    writes_bitmap: boolean;
    write_tag: array[0..1] of context_t;
    write_bitmap: bitmap_t;
    response: response_t;
    expected: response_t;  -- ghost, from the reference
  end;

  slot_t: record
    busy: boolean;
    op: operation_t;
  end;

var
  -- bank state: SRAM words and flops
  sram_tag: array[set_t] of array[word_t] of array[0..1] of context_t;
  sram_bitmap: array[set_t] of array[way_t] of bitmap_t;
  valid: array[set_t] of way_set_t;
  poison: array[set_t] of way_set_t;
  lru: array[set_t] of array[0..2] of boolean;
  shadow: array[epoch_t] of bitmap_t;
  open_epoch: epoch_t;

  -- stage registers after edges 4, 5, 6 and 7
  stage: array[4..7] of slot_t;
  -- operations that wrote back one and two cycles ago
  written: array[1..2] of slot_t;

  -- reference, updated at issue in program order
  reference: table_t;
  held: array[context_t] of bitmap_t;                   -- ghost, recorded in the table
  moved: array[epoch_t] of array[context_t] of bitmap_t; -- ghost, moved into an epoch

  -- top side epoch bookkeeping
  closing: boolean;
  closing_epoch: epoch_t;
  switch_returned: boolean;
  clear_issued: boolean;

  issued: count_t;

-- common functions

function set_of(c: context_t): set_t;
begin
  -- contexts 0 and 1 share set 0, context 2 lives in set 1
  if c = 2 then return 1; else return 0; endif;
end;

function word_of(w: way_t): word_t;
begin
  return w / 2;
end;

function half_of(w: way_t): 0..1;
begin
  return w % 2;
end;

function any_bit(b: bitmap_t): boolean;
begin
  for a: agent_t do
    if b[a] then return true; endif;
  endfor;
  return false;
end;

function any_way(s: way_set_t): boolean;
begin
  for w: way_t do
    if s[w] then return true; endif;
  endfor;
  return false;
end;

-- tree pseudo-LRU victim among ways that are not poisoned
function victim_way(l: array[0..2] of boolean; p: way_set_t): way_t;
var left, right: boolean;
    half: 0..1;
begin
  left := !p[0] | !p[1];
  right := !p[2] | !p[3];
  if !l[0] then half := 0; else half := 1; endif;
  if half = 0 & !left then half := 1; endif;
  if half = 1 & !right then half := 0; endif;
  if half = 0 then
    if (!l[1] & !p[0]) | p[1] then return 0; else return 1; endif;
  else
    if (!l[2] & !p[2]) | p[3] then return 2; else return 3; endif;
  endif;
end;

procedure touch(var l: array[0..2] of boolean; w: way_t);
begin
  -- point the tree away from the way just used
  l[0] := w < 2;
  if w < 2 then
    l[1] := w = 0;
  else
    l[2] := w = 2;
  endif;
end;

procedure clear_response(var r: response_t);
begin
  r.hit := false;
  r.broadcast := false;
  r.recorded := false;
  for a: agent_t do
    r.targets[a] := false;
    r.victim_bitmap[a] := false;
  endfor;
  r.evicts := false;
  undefine r.victim;
  r.tagged := false;
  undefine r.epoch;
end;

-- one lookup and update on a table view; used by the reference and by edge 7
procedure decide(var t: table_t; var r: response_t; var way: way_t; var writes_tag: boolean;
                 var writes_bitmap: boolean; kind: kind_t; c: context_t; a: agent_t; e: epoch_t;
                 match: way_set_t);
var s: set_t;
    hit_way: way_t;
    found: boolean;
    free_found: boolean;
    usable: boolean;
begin
  clear_response(r);
  writes_tag := false;
  writes_bitmap := false;
  undefine way;

  switch kind
  case EPOCH_SWITCH:
    t.open := 1 - t.open;
    return;
  case EPOCH_CLEAR:
    for b: agent_t do
      t.shadow[e][b] := false;
    endfor;
    return;
  case FLUSH:
    for s2: set_t do
      for w: way_t do
        t.valid[s2][w] := false;
        t.poison[s2][w] := false;
      endfor;
    endfor;
    return;
  else
  endswitch;

  s := set_of(c);
  found := false;
  for w: way_t do
    if !found & t.valid[s][w] & !t.poison[s][w] & match[w] then
      found := true;
      hit_way := w;
    endif;
  endfor;
  r.hit := found;
  r.broadcast := any_way(t.poison[s]);

  switch kind
  case FILL:
    if found then
      way := hit_way;
      t.bitmap[s][way][a] := true;
      touch(t.lru[s], way);
      writes_bitmap := true;
      r.recorded := true;
    else
      free_found := false;
      usable := false;
      for w: way_t do
        if !t.poison[s][w] then usable := true; endif;
        if !free_found & !t.valid[s][w] & !t.poison[s][w] then
          free_found := true;
          way := w;
        endif;
      endfor;
      if !usable then
        r.broadcast := true;
        return;
      endif;
      if !free_found then
        way := victim_way(t.lru[s], t.poison[s]);
        r.evicts := true;
        r.victim := t.tag[s][way];
        r.victim_bitmap := t.bitmap[s][way];
        if any_bit(t.bitmap[s][way]) then
          r.tagged := true;
          r.epoch := t.open;
          for b: agent_t do
            if t.bitmap[s][way][b] then t.shadow[t.open][b] := true; endif;
          endfor;
        endif;
      endif;
      t.tag[s][way] := c;
      for b: agent_t do
        t.bitmap[s][way][b] := b = a;
      endfor;
      t.valid[s][way] := true;
      touch(t.lru[s], way);
      writes_tag := true;
      writes_bitmap := true;
      r.recorded := true;
    endif;

  case INV_PAGE, INV_ASID:
    for b: agent_t do
      r.targets[b] := t.shadow[0][b] | t.shadow[1][b];
      if found then
        r.targets[b] := r.targets[b] | t.bitmap[s][hit_way][b];
      endif;
      if r.broadcast then r.targets[b] := true; endif;
    endfor;
    if found then
      way := hit_way;
    endif;
    if kind = INV_ASID & found then
      if any_bit(t.bitmap[s][way]) then
        r.tagged := true;
        r.epoch := t.open;
        for b: agent_t do
          if t.bitmap[s][way][b] then t.shadow[t.open][b] := true; endif;
          t.bitmap[s][way][b] := false;
        endfor;
        writes_bitmap := true;
      endif;
    endif;
  else
  endswitch;
end;

procedure clear_slot(var x: slot_t);
begin
  x.busy := false;
  undefine x.op;
end;

-- the newest view of an operation's set at edge 7, built from its edge 5 read and the forwarded writes
procedure build_view(var t: table_t; var match: way_set_t; x: operation_t);
var s: set_t;
    older: operation_t;
    have: boolean;
begin
  s := set_of(x.context);
  t.valid := valid;
  t.poison := poison;
  t.lru := lru;
  t.shadow := shadow;
  t.open := open_epoch;
  if x.kind != FILL & x.kind != INV_PAGE & x.kind != INV_ASID then
    undefine match;
    return;
  endif;
  for w: way_t do
    t.tag[s][w] := x.read_tag[word_of(w)][half_of(w)];
    t.bitmap[s][w] := x.read_bitmap[w];
  endfor;
  match := x.match;

  -- apply distance 3, then 2, then 1, so the newest write wins
  for d := 3 to 1 by -1 do
    have := false;
    if d = 1 then
      have := stage[7].busy;
      if have then older := stage[7].op; endif;
    else
      have := written[d - 1].busy;
      if have then older := written[d - 1].op; endif;
    endif;
    if have & x.same_set[d] & (FORWARD_TAG_WORDS | x.same_context[d]) then
      if older.writes_tag then
        for h: 0..1 do
          t.tag[s][2 * word_of(older.way) + h] := older.write_tag[h];
        endfor;
      endif;
      if older.writes_bitmap then
        t.bitmap[s][older.way] := older.write_bitmap;
      endif;
      if older.writes_tag | older.writes_bitmap then
        if MATCH_FROM_CONTEXT then
          match[older.way] := x.same_context[d];
        endif;
      endif;
    endif;
  endfor;
end;

procedure check_response(got: response_t; want: response_t);
begin
  assert got.hit = want.hit & got.broadcast = want.broadcast & got.recorded = want.recorded
         & got.targets = want.targets & got.evicts = want.evicts & got.tagged = want.tagged
         "response differs from reference";
  if want.evicts then
    assert got.victim = want.victim & got.victim_bitmap = want.victim_bitmap "eviction differs from reference";
  endif;
  if want.tagged then
    assert got.epoch = want.epoch "epoch tag differs from reference";
  endif;
end;

-- track which agent records must survive in the table or the shadow
procedure note_records(before: table_t; r: response_t; way: way_t; kind: kind_t; c: context_t; a: agent_t; e: epoch_t);
var s: set_t;
begin
  switch kind
  case FILL:
    if r.evicts then
      for b: agent_t do
        if r.victim_bitmap[b] then
          moved[r.epoch][r.victim][b] := true;
        endif;
        held[r.victim][b] := false;
      endfor;
    endif;
    if r.recorded then
      held[c][a] := true;
    endif;
  case INV_ASID:
    s := set_of(c);
    if r.tagged then
      for b: agent_t do
        if before.bitmap[s][way][b] then
          moved[r.epoch][c][b] := true;
        endif;
        held[c][b] := false;
      endfor;
    endif;
  case EPOCH_CLEAR:
    for c2: context_t do
      for b: agent_t do
        moved[e][c2][b] := false;
      endfor;
    endfor;
  case FLUSH:
    for c2: context_t do
      for b: agent_t do
        held[c2][b] := false;
      endfor;
    endfor;
  else
  endswitch;
end;

procedure check_reference();
var s: set_t;
begin
  -- compare SRAM and flops with the reference once nothing is in flight
  for s2: set_t do
    for w: way_t do
      assert valid[s2][w] = reference.valid[s2][w] "valid differs from reference";
      assert poison[s2][w] = reference.poison[s2][w] "poison differs from reference";
      if valid[s2][w] then
        assert sram_tag[s2][word_of(w)][half_of(w)] = reference.tag[s2][w] "tag differs from reference";
        assert sram_bitmap[s2][w] = reference.bitmap[s2][w] "bitmap differs from reference";
      endif;
    endfor;
    assert lru[s2] = reference.lru[s2] "replacement state differs from reference";
  endfor;
  assert shadow = reference.shadow "shadow differs from reference";
  assert open_epoch = reference.open "open epoch differs from reference";

  -- no recorded agent is lost from the table and the shadow
  for c: context_t do
    s := set_of(c);
    for b: agent_t do
      if held[c][b] then
        assert (exists w: way_t do valid[s][w] & !poison[s][w]
                  & sram_tag[s][word_of(w)][half_of(w)] = c & sram_bitmap[s][w][b] endexists)
               | shadow[0][b] | shadow[1][b] "recorded agent lost";
      endif;
      for e: epoch_t do
        if moved[e][c][b] then
          assert shadow[e][b] "evicted agent left its epoch before the clear";
        endif;
      endfor;
    endfor;
  endfor;
end;

-- set 0 starts either clean or with ways 1 to 3 poisoned, so that its two contexts evict each other
ruleset poisoned: boolean do
startstate "reset"
begin
  for s: set_t do
    for w: word_t do
      for h: 0..1 do
        sram_tag[s][w][h] := 0;
      endfor;
    endfor;
    for w: way_t do
      for a: agent_t do
        sram_bitmap[s][w][a] := false;
      endfor;
      valid[s][w] := false;
      poison[s][w] := poisoned & s = 0 & w != 0;
    endfor;
    for i: 0..2 do
      lru[s][i] := false;
    endfor;
  endfor;
  for e: epoch_t do
    for a: agent_t do
      shadow[e][a] := false;
      for c: context_t do
        moved[e][c][a] := false;
      endfor;
    endfor;
  endfor;
  open_epoch := 0;

  for i: 4..7 do
    clear_slot(stage[i]);
  endfor;
  for i: 1..2 do
    clear_slot(written[i]);
  endfor;

  for s: set_t do
    for w: way_t do
      reference.tag[s][w] := 0;
      reference.bitmap[s][w] := sram_bitmap[s][w];
    endfor;
  endfor;
  reference.valid := valid;
  reference.poison := poison;
  reference.lru := lru;
  reference.shadow := shadow;
  reference.open := open_epoch;

  for c: context_t do
    for a: agent_t do
      held[c][a] := false;
    endfor;
  endfor;

  closing := false;
  undefine closing_epoch;
  switch_returned := false;
  clear_issued := false;
  issued := 0;
end;
endruleset;

-- one clock: the choice is the operation entering edge 4, or a bubble
ruleset kind: kind_t; c: context_t; a: agent_t; bubble: boolean do
  rule "clock"
    (bubble & kind = FILL & c = 0 & a = 0 & (issued > 0 | stage[4].busy | stage[5].busy | stage[6].busy | stage[7].busy))
    | (!bubble & issued < OPERATIONS
       & (kind = FILL | a = 0)
       & (kind = FILL | kind = INV_PAGE | kind = INV_ASID | c = 0)
       & (kind != EPOCH_SWITCH | !closing)
       & (kind != EPOCH_CLEAR | (closing & switch_returned & !clear_issued)))
  ==>
  var t: table_t;
      match: way_set_t;
      x: operation_t;
      s: set_t;
      r: response_t;
      way: way_t;
      wt, wb: boolean;
      fresh: operation_t;
      y: operation_t;
      before: table_t;
  begin
    -- edge 5: SRAM read, which sees writes of earlier edges only
    if stage[4].busy then
      fresh := stage[4].op;
      s := set_of(fresh.context);
      if fresh.kind = FILL | fresh.kind = INV_PAGE | fresh.kind = INV_ASID then
        fresh.read_tag := sram_tag[s];
        fresh.read_bitmap := sram_bitmap[s];
      endif;
    endif;

    -- edge 7: decision loop with the bypass
    if stage[6].busy then
      x := stage[6].op;
      undefine t;
      build_view(t, match, x);
      s := set_of(x.context);
      decide(t, r, way, wt, wb, x.kind, x.context, x.agent, x.epoch, match);
      x.response := r;
      x.writes_tag := wt;
      x.writes_bitmap := wb;
      if wt | wb then
        x.way := way;
        for h: 0..1 do
          x.write_tag[h] := t.tag[s][2 * word_of(way) + h];
        endfor;
        x.write_bitmap := t.bitmap[s][way];
      endif;
      if x.kind = FILL | x.kind = INV_PAGE | x.kind = INV_ASID then
        for w1: way_t do
          for w2: way_t do
            if w1 < w2 & t.valid[s][w1] & t.valid[s][w2] & !t.poison[s][w1] & !t.poison[s][w2] then
              assert t.tag[s][w1] != t.tag[s][w2] "context in two ways";
            endif;
          endfor;
        endfor;
      endif;
      undefine x.read_tag;
      undefine x.read_bitmap;
      undefine x.match;
      undefine x.same_set;
      undefine x.same_context;
      valid := t.valid;
      poison := t.poison;
      lru := t.lru;
      shadow := t.shadow;
      open_epoch := t.open;
    endif;

    -- edge 8: write-back and response
    if stage[7].busy then
      y := stage[7].op;
      if y.writes_tag | y.writes_bitmap then
        s := set_of(y.context);
        if y.writes_tag then
          sram_tag[s][word_of(y.way)] := y.write_tag;
        endif;
        if y.writes_bitmap then
          sram_bitmap[s][y.way] := y.write_bitmap;
        endif;
      endif;
      check_response(y.response, y.expected);
      if y.kind = EPOCH_SWITCH then
        switch_returned := true;
      endif;
      if y.kind = EPOCH_CLEAR then
        closing := false;
        undefine closing_epoch;
        switch_returned := false;
        clear_issued := false;
      endif;
    endif;

    -- shift the stages, keeping only the write data of the last two write-backs
    written[2] := written[1];
    if stage[7].busy & (y.writes_tag | y.writes_bitmap) then
      written[1].busy := true;
      written[1].op := y;
      undefine written[1].op.response;
      undefine written[1].op.expected;
      undefine written[1].op.agent;
      undefine written[1].op.epoch;
    else
      clear_slot(written[1]);
    endif;
    if stage[6].busy then
      stage[7].busy := true;
      stage[7].op := x;
    else
      clear_slot(stage[7]);
    endif;

    -- edge 6: tag compare on the SRAM words
    if stage[5].busy then
      x := stage[5].op;
      if x.kind = FILL | x.kind = INV_PAGE | x.kind = INV_ASID then
        for w: way_t do
          x.match[w] := x.read_tag[word_of(w)][half_of(w)] = x.context;
        endfor;
      endif;
      stage[6].busy := true;
      stage[6].op := x;
    else
      clear_slot(stage[6]);
    endif;

    if stage[4].busy then
      stage[5].busy := true;
      stage[5].op := fresh;
    else
      clear_slot(stage[5]);
    endif;

    -- edge 4: new operation with its matches against the three older ones
    if bubble then
      clear_slot(stage[4]);
    else
      undefine fresh;
      fresh.kind := kind;
      if kind = FILL | kind = INV_PAGE | kind = INV_ASID then
        fresh.context := c;
      else
        fresh.context := 0;
      endif;
      if kind = FILL then
        fresh.agent := a;
      else
        fresh.agent := 0;
      endif;
      if kind = EPOCH_SWITCH then
        closing := true;
        closing_epoch := reference.open;
      endif;
      if kind = EPOCH_CLEAR then
        fresh.epoch := closing_epoch;
        clear_issued := true;
      else
        fresh.epoch := 0;
      endif;
      for d: distance_t do
        fresh.same_set[d] := false;
        fresh.same_context[d] := false;
      endfor;
      for d: distance_t do
        if stage[4 + d].busy then
          fresh.same_set[d] := set_of(stage[4 + d].op.context) = set_of(fresh.context);
          fresh.same_context[d] := stage[4 + d].op.context = fresh.context;
        endif;
      endfor;
      for w: way_t do
        match[w] := reference.valid[set_of(fresh.context)][w] & reference.tag[set_of(fresh.context)][w] = fresh.context;
      endfor;
      before := reference;
      decide(reference, r, way, wt, wb, kind, fresh.context, fresh.agent, fresh.epoch, match);
      fresh.expected := r;
      note_records(before, r, way, kind, fresh.context, fresh.agent, fresh.epoch);
      stage[4].busy := true;
      stage[4].op := fresh;
      issued := issued + 1;
    endif;

    if !stage[4].busy & !stage[5].busy & !stage[6].busy & !stage[7].busy then
      check_reference();
    endif;
  end;
endruleset;
