-- Hub message protocol

const
  AGENTS: 2;
  PORTS: 2;
  CONTEXTS: 2;
  CHANNEL_DEPTH: 2;
  PIPE_DEPTH: 2;
  RESETS: 2;
  ROUND: 3;
  ROUNDS: 0;

  -- Protocol choices, each true in the protocol as specified.
  CLOSE_ON_SWITCH_RESPONSE: true;
  EVICT_KEEPS_WALK: true;
  REPEAT_INVALIDATION: true;
  DROP_EARLY_SYNC: true;
  WAIT_FOR_EVICTED_REPORT: true;
  DROP_UNANSWERED_REQUESTS: true;
  TEST_AT_PORT_REGISTER: true;
  CHECK_RESTART_GENERATION: true;
  REPEAT_AFTER_ANSWER: true;
  RESTART_INVALIDATES_ALL: true;

type
  agent_t: 0..AGENTS-1;
  port_t: 0..PORTS-1;
  context_t: 0..CONTEXTS-1;
  epoch_t: 0..1;
  generation_t: 0..RESETS;
  -- tracker entry 0 is the requester entry, 1 + p the hub entry of port p
  sync_id_t: 0..PORTS;
  slot_t: 0..CHANNEL_DEPTH-1;
  depth_t: 0..CHANNEL_DEPTH;
  pipe_slot_t: 0..PIPE_DEPTH-1;
  pipe_depth_t: 0..PIPE_DEPTH;
  agent_set: array[agent_t] of boolean;
  port_set: array[port_t] of boolean;
  context_set: array[context_t] of boolean;

  inv_kind_t: enum {INV_PAGE, INV_ASID, INV_VMID, INV_ALL};
  message_kind_t: enum {M_INV, M_EVICT, M_SYNC, M_RESTART, M_FILL_ACK, M_SYNC_DONE};

  message_t: record
    kind: message_kind_t;
    inv: inv_kind_t;
    context: context_t;
    id: sync_id_t;
    generation: generation_t;  -- of a restart; ghost in a completion
    epoch: epoch_t;        -- ghost, epoch a shadowed message belongs to
    before_sync: boolean;  -- ghost, sent ahead of the outstanding requester sync
  end;

  channel_t: record
    count: depth_t;
    slot: array[slot_t] of message_t;
  end;

  request_kind_t: enum {Q_FILL, Q_INV, Q_SYNC};
  request_t: record
    full: boolean;
    kind: request_kind_t;
    inv: inv_kind_t;
    context: context_t;
  end;

  ack_t: record
    full: boolean;
    id: sync_id_t;
  end;

  walk_t: enum {IDLE, REPORTED, WALKING, USE_ONCE, HOLDING};
  requester_t: enum {RQ_IDLE, RQ_INV_DUE, RQ_SYNC_DUE, RQ_WAIT};

  agent_state_t: record
    walk: array[context_t] of walk_t;
    fill_due: context_set;
    fill_out: context_set;
    again: context_set;
    evicted: context_set;
    requester: requester_t;
    inv: inv_kind_t;
    context: context_t;
    ack_due: array[sync_id_t] of boolean;
    ack_wait: array[sync_id_t] of context_set;
    restart_generation: array[port_t] of generation_t;
    answered: generation_t;
    restart_ack_due: boolean;
    answer: generation_t;
    covered: array[agent_t] of context_set;  -- ghost
    recorded_in: array[context_t] of generation_t;  -- ghost, generation of the walk's record
    reported: context_set;                 -- ghost, fill sent at least once
    retry_allowed: context_set;            -- ghost, fill may be sent again
  end;

  pipe_kind_t: enum {P_FILL, P_INV, P_SYNC, P_SWITCH, P_CLEAR};
  pipe_entry_t: record
    kind: pipe_kind_t;
    port: port_t;
    context: context_t;
    inv: inv_kind_t;
    targets: agent_set;
    evicts: boolean;
    victim: context_t;
    shadowed: boolean;
    epoch: epoch_t;
  end;

  phase_t: enum {E_OPEN, E_CLOSING, E_SYNCING, E_CLEARING, E_FREE};

  tracker_t: record
    busy: boolean;
    port: port_t;
    issued: boolean;
    pending: agent_set;
    covers_all: boolean;  -- ghost
  end;

  order_t: record
    count: 0..2;
    slot: array[0..1] of sync_id_t;
  end;

var
  chan: array[port_t] of array[agent_t] of channel_t;
  request: array[port_t] of request_t;
  ack: array[port_t] of ack_t;
  agent: array[agent_t] of agent_state_t;

  table_valid: boolean;
  table_context: context_t;
  table_bitmap: agent_set;
  broadcast: boolean;

  shadow: array[epoch_t] of agent_set;
  open_epoch: epoch_t;
  phase: array[epoch_t] of phase_t;
  epoch_ports: array[epoch_t] of port_set;

  pipe_count: pipe_depth_t;
  pipe: array[pipe_slot_t] of pipe_entry_t;

  accumulated: array[port_t] of agent_set;
  tracker: array[sync_id_t] of tracker_t;
  sync_order: array[port_t] of order_t;
  restarted: agent_set;
  restart_due: port_set;
  generation: generation_t;

  resets_left: 0..RESETS;
  budget: 0..ROUND;
  rounds_left: 0..ROUNDS;
  all_invalidated: port_set;  -- ghost
  broadcast_may_end: boolean; -- ghost

-- common functions

function home(a: agent_t): port_t;
begin
  return a;
end;

function covers(kind: inv_kind_t; target: context_t; c: context_t): boolean;
begin
  -- each context is alone in its VMID, so by-VMID covers its own context only
  return kind = INV_ALL | target = c;
end;

function empty_set(s: agent_set): boolean;
begin
  for a: agent_t do
    if s[a] then return false; endif;
  endfor;
  return true;
end;

function any_context(s: context_set): boolean;
begin
  for c: context_t do
    if s[c] then return true; endif;
  endfor;
  return false;
end;

-- newest restart generation that an agent has received
function newest(a: agent_t): generation_t;
var g: generation_t;
begin
  g := 0;
  for p: port_t do
    if agent[a].restart_generation[p] > g then g := agent[a].restart_generation[p]; endif;
  endfor;
  return g;
end;

function in_round(a: agent_t): boolean;
begin
  return newest(a) != agent[a].answered;
end;

-- the restart of the newest generation has arrived from port p
function restart_seen(a: agent_t; p: port_t): boolean;
begin
  return agent[a].restart_generation[p] = newest(a);
end;

function all_seen(a: agent_t): boolean;
begin
  for p: port_t do
    if !restart_seen(a, p) then return false; endif;
  endfor;
  return true;
end;

function room(p: port_t; targets: agent_set; extra: agent_set): boolean;
var need: 0..2;
begin
  for a: agent_t do
    need := 0;
    if targets[a] then need := need + 1; endif;
    if extra[a] then need := need + 1; endif;
    if chan[p][a].count + need > CHANNEL_DEPTH then return false; endif;
  endfor;
  return true;
end;

procedure clear_message(var m: message_t);
begin
  undefine m;
  m.before_sync := false;
end;

procedure push(p: port_t; a: agent_t; m: message_t);
begin
  assert chan[p][a].count < CHANNEL_DEPTH "channel overflow";
  chan[p][a].slot[chan[p][a].count] := m;
  chan[p][a].count := chan[p][a].count + 1;
end;

procedure pop(p: port_t; a: agent_t);
begin
  for i: slot_t do
    if i + 1 < chan[p][a].count then
      chan[p][a].slot[i] := chan[p][a].slot[i + 1];
    endif;
  endfor;
  chan[p][a].count := chan[p][a].count - 1;
  clear_message(chan[p][a].slot[chan[p][a].count]);
end;

procedure pipe_push(e: pipe_entry_t);
begin
  assert pipe_count < PIPE_DEPTH "pipe overflow";
  pipe[pipe_count] := e;
  pipe_count := pipe_count + 1;
end;

procedure pipe_pop();
begin
  for i: pipe_slot_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- end of one walk instance, which also ends its ghost staleness
procedure end_instance(a: agent_t; c: context_t);
begin
  for r: agent_t do
    agent[r].covered[a][c] := false;
  endfor;
  for id: sync_id_t do
    agent[a].ack_wait[id][c] := false;
  endfor;
end;

procedure set_walk(a: agent_t; c: context_t; w: walk_t);
begin
  agent[a].walk[c] := w;
  if w = IDLE | w = REPORTED then
    undefine agent[a].recorded_in[c];
  endif;
  if w != REPORTED then
    agent[a].fill_due[c] := false;
    agent[a].fill_out[c] := false;
    agent[a].again[c] := false;
    agent[a].evicted[c] := false;
  endif;
end;

function use_once_pending(a: agent_t; c: context_t): boolean;
begin
  return agent[a].walk[c] = USE_ONCE
         | (WAIT_FOR_EVICTED_REPORT & agent[a].walk[c] = REPORTED & agent[a].evicted[c]);
end;

procedure release_waits(a: agent_t; c: context_t);
begin
  for id: sync_id_t do
    agent[a].ack_wait[id][c] := false;
  endfor;
end;

-- cancel by a covering invalidation
procedure cancel(a: agent_t; c: context_t);
begin
  switch agent[a].walk[c]
  case REPORTED:
    release_waits(a, c);
    if agent[a].fill_out[c] then
      agent[a].again[c] := true;
      agent[a].evicted[c] := false;
      agent[a].retry_allowed[c] := true;
    endif;
  case WALKING, USE_ONCE:
    end_instance(a, c);
    set_walk(a, c, REPORTED);
    agent[a].fill_due[c] := true;
    agent[a].retry_allowed[c] := true;
  case HOLDING:
    end_instance(a, c);
    set_walk(a, c, IDLE);
  else
  endswitch;
end;

procedure evict(a: agent_t; c: context_t);
begin
  if !EVICT_KEEPS_WALK then
    switch agent[a].walk[c]
    case WALKING, USE_ONCE:
      end_instance(a, c);
      set_walk(a, c, REPORTED);
      agent[a].fill_due[c] := true;
      return;
    else
    endswitch;
  endif;

  switch agent[a].walk[c]
  case REPORTED:
    if agent[a].fill_out[c] & !agent[a].again[c] then
      agent[a].evicted[c] := true;
    endif;
  case WALKING:
    agent[a].walk[c] := USE_ONCE;
  case HOLDING:
    end_instance(a, c);
    set_walk(a, c, IDLE);
  else
  endswitch;
end;

-- emit one multicast on a port
procedure multicast(p: port_t; targets: agent_set; m: message_t);
begin
  for a: agent_t do
    if targets[a] then
      push(p, a, m);
      accumulated[p][a] := true;
    endif;
  endfor;
end;

-- in broadcast mode a sync goes to, and waits for, every agent
function sync_targets(p: port_t): agent_set;
var targets: agent_set;
begin
  for a: agent_t do
    targets[a] := broadcast | accumulated[p][a];
  endfor;
  return targets;
end;

procedure issue_sync(p: port_t; id: sync_id_t);
var m: message_t;
begin
  assert tracker[id].busy "sync without tracker entry";
  tracker[id].issued := true;
  tracker[id].pending := sync_targets(p);
  for a: agent_t do
    accumulated[p][a] := false;
  endfor;

  assert sync_order[p].count < 2 "sync order overflow";
  sync_order[p].slot[sync_order[p].count] := id;
  sync_order[p].count := sync_order[p].count + 1;

  if id = 0 then
    for a: agent_t do
      for i: slot_t do
        if i < chan[p][a].count then
          switch chan[p][a].slot[i].kind
          case M_INV, M_EVICT, M_RESTART:
            chan[p][a].slot[i].before_sync := true;
          else
          endswitch;
        endif;
      endfor;
    endfor;
  endif;

  clear_message(m);
  m.kind := M_SYNC;
  m.id := id;
  for a: agent_t do
    if tracker[id].pending[a] then
      push(p, a, m);
    endif;
  endfor;
end;

procedure close_epoch(e: epoch_t);
begin
  phase[e] := E_SYNCING;
  for p: port_t do
    if epoch_ports[e][p] then
      assert !tracker[1 + p].busy "hub sync entry still busy";
      tracker[1 + p].busy := true;
      tracker[1 + p].port := p;
      tracker[1 + p].covers_all := false;
      issue_sync(p, 1 + p);
    endif;
  endfor;
end;

function hub_syncs_done(): boolean;
begin
  for p: port_t do
    if tracker[1 + p].busy then return false; endif;
  endfor;
  return true;
end;

procedure reset_hub();
begin
  table_valid := false;
  undefine table_context;
  for a: agent_t do
    table_bitmap[a] := false;
    restarted[a] := false;
  endfor;
  broadcast := true;
  broadcast_may_end := false;

  for e: epoch_t do
    for a: agent_t do
      shadow[e][a] := false;
    endfor;
    for p: port_t do
      epoch_ports[e][p] := false;
    endfor;
    phase[e] := E_FREE;
  endfor;
  open_epoch := 0;
  phase[0] := E_OPEN;

  pipe_count := 0;
  undefine pipe;

  for id: sync_id_t do
    tracker[id].busy := false;
    undefine tracker[id].port;
    tracker[id].issued := false;
    for a: agent_t do
      tracker[id].pending[a] := false;
    endfor;
    tracker[id].covers_all := false;
  endfor;

  for p: port_t do
    for a: agent_t do
      accumulated[p][a] := false;
    endfor;
    sync_order[p].count := 0;
    undefine sync_order[p].slot;
    request[p].full := false;
    undefine request[p].kind;
    undefine request[p].inv;
    undefine request[p].context;
    ack[p].full := false;
    undefine ack[p].id;
    all_invalidated[p] := false;
  endfor;
end;

-- repeat what the hub did not answer
procedure repeat_requests(a: agent_t);
begin
  for c: context_t do
    if agent[a].walk[c] = REPORTED & agent[a].fill_out[c] then
      agent[a].fill_out[c] := false;
      agent[a].fill_due[c] := true;
      agent[a].again[c] := false;
      agent[a].evicted[c] := false;
      agent[a].retry_allowed[c] := true;
      release_waits(a, c);
    endif;
  endfor;
  if agent[a].requester = RQ_WAIT | agent[a].requester = RQ_SYNC_DUE then
    if REPEAT_INVALIDATION then
      agent[a].requester := RQ_INV_DUE;
    else
      agent[a].requester := RQ_SYNC_DUE;
    endif;
  endif;
end;

-- the hub tests a request as it passes the ingress port register
function admitted(a: agent_t): boolean;
begin
  return !DROP_UNANSWERED_REQUESTS | !TEST_AT_PORT_REGISTER | restarted[a];
end;

startstate "power on"
begin
  reset_hub();
  resets_left := RESETS;
  budget := ROUND;
  rounds_left := ROUNDS;
  generation := 0;
  for p: port_t do
    restart_due[p] := false;
    for a: agent_t do
      chan[p][a].count := 0;
      for i: slot_t do
        clear_message(chan[p][a].slot[i]);
      endfor;
    endfor;
  endfor;

  -- start from a settled hub, filtering, with no translations held
  broadcast := false;

  for a: agent_t do
    for c: context_t do
      agent[a].walk[c] := IDLE;
      agent[a].fill_due[c] := false;
      agent[a].fill_out[c] := false;
      agent[a].again[c] := false;
      agent[a].evicted[c] := false;
      agent[a].reported[c] := false;
      agent[a].retry_allowed[c] := false;
      undefine agent[a].recorded_in[c];
      for r: agent_t do
        agent[r].covered[a][c] := false;
      endfor;
    endfor;
    agent[a].requester := RQ_IDLE;
    undefine agent[a].inv;
    undefine agent[a].context;
    for id: sync_id_t do
      agent[a].ack_due[id] := false;
      for c: context_t do
        agent[a].ack_wait[id][c] := false;
      endfor;
    endfor;
    for p: port_t do
      agent[a].restart_generation[p] := 0;
    endfor;
    agent[a].answered := 0;
    agent[a].restart_ack_due := false;
    undefine agent[a].answer;
    restarted[a] := true;
  endfor;
end;

-- agent actions
ruleset a: agent_t do

  ruleset c: context_t do
    rule "report fill"
      agent[a].walk[c] = IDLE & budget > 0
    ==>
    begin
      budget := budget - 1;
      agent[a].walk[c] := REPORTED;
      agent[a].fill_due[c] := true;
      agent[a].reported[c] := false;
      agent[a].retry_allowed[c] := false;
    end;

    rule "send fill"
      agent[a].fill_due[c] & !request[home(a)].full
    ==>
    begin
      -- a fill is reported again only after a requester's invalidation or a restart
      if agent[a].reported[c] then
        assert agent[a].retry_allowed[c] "fill reported again without an invalidation";
      endif;
      agent[a].reported[c] := true;
      agent[a].retry_allowed[c] := false;
      agent[a].fill_due[c] := false;
      agent[a].fill_out[c] := true;
      if admitted(a) then
        request[home(a)].full := true;
        request[home(a)].kind := Q_FILL;
        request[home(a)].context := c;
      endif;
    end;

    rule "finish walk"
      agent[a].walk[c] = WALKING | agent[a].walk[c] = USE_ONCE
    ==>
    begin
      if agent[a].walk[c] = WALKING then
        agent[a].walk[c] := HOLDING;
      else
        end_instance(a, c);
        set_walk(a, c, IDLE);
      endif;
    end;

    rule "drop translation"
      agent[a].walk[c] = HOLDING
    ==>
    begin
      end_instance(a, c);
      set_walk(a, c, IDLE);
    end;
  endruleset;

  ruleset kind: inv_kind_t; c: context_t do
    rule "start invalidation"
      agent[a].requester = RQ_IDLE & (kind != INV_ALL | c = 0) & budget > 0
    ==>
    begin
      budget := budget - 1;
      agent[a].requester := RQ_INV_DUE;
      agent[a].inv := kind;
      if kind = INV_ALL then
        undefine agent[a].context;
      else
        agent[a].context := c;
      endif;
    end;
  endruleset;

  rule "send invalidation"
    agent[a].requester = RQ_INV_DUE & !request[home(a)].full
  ==>
  begin
    if admitted(a) then
      request[home(a)].full := true;
      request[home(a)].kind := Q_INV;
      request[home(a)].inv := agent[a].inv;
      if agent[a].inv = INV_ALL then
        undefine request[home(a)].context;
      else
        request[home(a)].context := agent[a].context;
      endif;
    endif;
    agent[a].requester := RQ_SYNC_DUE;

    -- mark every walk or translation this invalidation makes stale
    for b: agent_t do
      for c: context_t do
        if (agent[a].inv = INV_ALL | agent[a].context = c)
           & (agent[b].walk[c] = WALKING | agent[b].walk[c] = USE_ONCE | agent[b].walk[c] = HOLDING) then
          agent[a].covered[b][c] := true;
        endif;
      endfor;
    endfor;
  end;

  rule "send sync"
    agent[a].requester = RQ_SYNC_DUE & !request[home(a)].full
  ==>
  begin
    if admitted(a) then
      request[home(a)].full := true;
      request[home(a)].kind := Q_SYNC;
      undefine request[home(a)].inv;
      undefine request[home(a)].context;
    endif;
    agent[a].requester := RQ_WAIT;
  end;

  ruleset id: sync_id_t do
    rule "send sync ack"
      agent[a].ack_due[id] & !any_context(agent[a].ack_wait[id])
      & !in_round(a) & !agent[a].restart_ack_due & !ack[home(a)].full
    ==>
    begin
      agent[a].ack_due[id] := false;
      ack[home(a)].full := true;
      ack[home(a)].id := id;
    end;
  endruleset;

  -- The hub takes the answer as it passes the ingress port register, behind
  -- every acknowledgment that the agent sent before it.
  rule "send restart ack"
    agent[a].restart_ack_due & !ack[home(a)].full
  ==>
  begin
    if !CHECK_RESTART_GENERATION | agent[a].answer = generation then
      assert !restarted[a] "second restart acknowledgment";
      restarted[a] := true;
    endif;
    agent[a].answered := agent[a].answer;
    agent[a].restart_ack_due := false;
    undefine agent[a].answer;
    if REPEAT_AFTER_ANSWER then
      repeat_requests(a);
    endif;
  end;

  -- receive one hub message
  ruleset p: port_t do
    rule "receive"
      chan[p][a].count > 0
    ==>
    var m: message_t;
    begin
      m := chan[p][a].slot[0];
      pop(p, a);

      switch m.kind
      case M_INV:
        for c: context_t do
          if covers(m.inv, m.context, c) then
            cancel(a, c);
          endif;
        endfor;

      case M_EVICT:
        evict(a, m.context);

      case M_SYNC:
        if DROP_EARLY_SYNC & in_round(a) & !restart_seen(a, p) then
          -- sent before the reset: its entry number now belongs to a new sync
        else
          assert !agent[a].ack_due[m.id] "second sync on one entry";
          agent[a].ack_due[m.id] := true;
          for c: context_t do
            agent[a].ack_wait[m.id][c] := use_once_pending(a, c);
          endfor;
        endif;

      case M_RESTART:
        assert m.generation > agent[a].restart_generation[p] "restart of an old generation";

        -- the first restart of a generation drops every acknowledgment not yet sent
        if m.generation > newest(a) then
          for id: sync_id_t do
            agent[a].ack_due[id] := false;
            for c: context_t do
              agent[a].ack_wait[id][c] := false;
            endfor;
          endfor;
        endif;
        agent[a].restart_generation[p] := m.generation;

        if RESTART_INVALIDATES_ALL then
          for c: context_t do
            cancel(a, c);
          endfor;
        endif;

        if !REPEAT_AFTER_ANSWER & p = home(a) then
          repeat_requests(a);
        endif;

        if all_seen(a) then
          agent[a].restart_ack_due := true;
          agent[a].answer := m.generation;
        endif;

      case M_FILL_ACK:
        if in_round(a) & !restart_seen(a, home(a)) then
          -- acknowledges a record that the reset erased
        else
          assert agent[a].walk[m.context] = REPORTED & agent[a].fill_out[m.context]
            "unexpected fill acknowledgment";
          agent[a].fill_out[m.context] := false;
          if agent[a].again[m.context] then
            release_waits(a, m.context);
            agent[a].again[m.context] := false;
            agent[a].fill_due[m.context] := true;
          elsif agent[a].evicted[m.context] then
            set_walk(a, m.context, USE_ONCE);
            agent[a].recorded_in[m.context] := m.generation;
          else
            set_walk(a, m.context, WALKING);
            agent[a].recorded_in[m.context] := m.generation;
          endif;
        endif;

      case M_SYNC_DONE:
        if in_round(a) & !restart_seen(a, home(a)) then
          -- completes a sync that the reset erased
        else
          assert agent[a].requester = RQ_WAIT "unexpected sync completion";
          for b: agent_t do
            for c: context_t do
              assert !agent[a].covered[b][c] "sync completed while a covered translation is still held";
              if !isundefined(agent[b].recorded_in[c]) then
                assert agent[b].recorded_in[c] >= m.generation
                  "sync completed while a translation from before the reset is still held";
              endif;
            endfor;
          endfor;
          agent[a].requester := RQ_IDLE;
          undefine agent[a].inv;
          undefine agent[a].context;
        endif;
      endswitch;
    end;
  endruleset;

endruleset;

-- the hub tests a request only as it leaves the request buffer
function dropped_late(p: port_t): boolean;
begin
  return DROP_UNANSWERED_REQUESTS & !TEST_AT_PORT_REGISTER & !restarted[p];
end;

-- hub: accept a request into the bank
ruleset p: port_t do
  rule "drop request"
    request[p].full & dropped_late(p)
  ==>
  begin
    request[p].full := false;
    undefine request[p].kind;
    undefine request[p].inv;
    undefine request[p].context;
  end;

  rule "accept request"
    request[p].full & !dropped_late(p) & pipe_count < PIPE_DEPTH
    & (request[p].kind != Q_SYNC | !tracker[0].busy)
  ==>
  var e: pipe_entry_t;
  begin
    undefine e;
    e.port := p;
    e.shadowed := false;
    e.evicts := false;
    for a: agent_t do
      e.targets[a] := false;
    endfor;

    switch request[p].kind
    case Q_FILL:
      e.kind := P_FILL;
      e.context := request[p].context;
      if table_valid & table_context = e.context then
        table_bitmap[p] := true;
      else
        if table_valid then
          e.evicts := true;
          e.victim := table_context;
          e.targets := table_bitmap;
          if !empty_set(table_bitmap) then
            e.shadowed := true;
            e.epoch := open_epoch;
            for a: agent_t do
              if table_bitmap[a] then shadow[open_epoch][a] := true; endif;
            endfor;
          endif;
        endif;
        table_valid := true;
        table_context := e.context;
        for a: agent_t do
          table_bitmap[a] := a = p;
        endfor;
      endif;

    case Q_INV:
      e.kind := P_INV;
      e.inv := request[p].inv;
      if e.inv != INV_ALL then
        e.context := request[p].context;
      endif;
      if broadcast | e.inv = INV_VMID | e.inv = INV_ALL then
        for a: agent_t do
          e.targets[a] := true;
        endfor;
      else
        for a: agent_t do
          e.targets[a] := shadow[0][a] | shadow[1][a]
                          | (table_valid & table_context = e.context & table_bitmap[a]);
        endfor;
      endif;
      if e.inv = INV_ASID & table_valid & table_context = e.context then
        if !empty_set(table_bitmap) then
          e.shadowed := true;
          e.epoch := open_epoch;
          for a: agent_t do
            if table_bitmap[a] then shadow[open_epoch][a] := true; endif;
            table_bitmap[a] := false;
          endfor;
        endif;
      endif;
      if e.inv = INV_ALL then
        all_invalidated[p] := true;
      endif;

    case Q_SYNC:
      e.kind := P_SYNC;
      tracker[0].busy := true;
      tracker[0].port := p;
      tracker[0].issued := false;
    endswitch;

    pipe_push(e);
    request[p].full := false;
    undefine request[p].kind;
    undefine request[p].inv;
    undefine request[p].context;
  end;

  -- acknowledgments drain without waiting
  rule "accept acknowledgment"
    ack[p].full
  ==>
  var a: agent_t;
  begin
    a := p;
    if restarted[a] then
      assert tracker[ack[p].id].busy & tracker[ack[p].id].issued
             & tracker[ack[p].id].pending[a] "unexpected sync acknowledgment";
      tracker[ack[p].id].pending[a] := false;
    endif;
    ack[p].full := false;
    undefine ack[p].id;
  end;

  rule "send restart"
    restart_due[p] & forall a: agent_t do chan[p][a].count < CHANNEL_DEPTH endforall
  ==>
  var m: message_t;
  begin
    clear_message(m);
    m.kind := M_RESTART;
    m.generation := generation;
    for a: agent_t do
      push(p, a, m);
      accumulated[p][a] := true;
    endfor;
    restart_due[p] := false;
  end;

  -- complete the oldest sync of a port
  rule "complete sync"
    sync_order[p].count > 0
    & empty_set(tracker[sync_order[p].slot[0]].pending)
    & (sync_order[p].slot[0] != 0 | chan[p][p].count < CHANNEL_DEPTH)
  ==>
  var id: sync_id_t;
      m: message_t;
  begin
    id := sync_order[p].slot[0];
    if sync_order[p].count = 2 then
      sync_order[p].slot[0] := sync_order[p].slot[1];
    else
      undefine sync_order[p].slot[0];
    endif;
    undefine sync_order[p].slot[1];
    sync_order[p].count := sync_order[p].count - 1;

    if id = 0 then
      for a: agent_t do
        for i: slot_t do
          if i < chan[p][a].count then
            assert !chan[p][a].slot[i].before_sync "sync completed ahead of an older message";
          endif;
        endfor;
      endfor;
      if tracker[0].covers_all then
        broadcast_may_end := true;
      endif;
      clear_message(m);
      m.kind := M_SYNC_DONE;
      m.generation := generation;
      push(p, p, m);
    endif;

    tracker[id].busy := false;
    undefine tracker[id].port;
    tracker[id].issued := false;
    tracker[id].covers_all := false;
  end;
endruleset;

-- top: take the oldest bank response and send its messages
function response_fits(): boolean;
var ack_to: agent_set;
    fits: boolean;
begin
  for a: agent_t do
    ack_to[a] := pipe[0].kind = P_FILL & a = pipe[0].port;
  endfor;
  switch pipe[0].kind
  case P_FILL, P_INV:
    return room(pipe[0].port, pipe[0].targets, ack_to);
  case P_SYNC:
    return room(pipe[0].port, sync_targets(pipe[0].port), ack_to);
  case P_SWITCH:
    fits := true;
    for p: port_t do
      if CLOSE_ON_SWITCH_RESPONSE & epoch_ports[pipe[0].epoch][p] & !room(p, sync_targets(p), ack_to) then
        fits := false;
      endif;
    endfor;
    return fits;
  else
    return true;
  endswitch;
end;

rule "send response"
  pipe_count > 0 & !restart_due[pipe[0].port] & response_fits()
==>
var e: pipe_entry_t;
    m: message_t;
begin
  e := pipe[0];
  clear_message(m);
    pipe_pop();

    switch e.kind
    case P_FILL:
      if e.evicts then
        m.kind := M_EVICT;
        m.context := e.victim;
        if e.shadowed then
          m.epoch := e.epoch;
          epoch_ports[e.epoch][e.port] := true;
        endif;
        multicast(e.port, e.targets, m);
      endif;
      clear_message(m);
      m.kind := M_FILL_ACK;
      m.context := e.context;
      m.generation := generation;
      push(e.port, e.port, m);

    case P_INV:
      m.kind := M_INV;
      m.inv := e.inv;
      if e.inv != INV_ALL then
        m.context := e.context;
      endif;
      if e.shadowed then
        m.epoch := e.epoch;
        epoch_ports[e.epoch][e.port] := true;
      endif;
      multicast(e.port, e.targets, m);

    case P_SYNC:
      tracker[0].covers_all := all_invalidated[e.port];
      issue_sync(e.port, 0);

    case P_SWITCH:
      if CLOSE_ON_SWITCH_RESPONSE then
        close_epoch(e.epoch);
      endif;

    case P_CLEAR:
      for p: port_t do
        epoch_ports[e.epoch][p] := false;
      endfor;
      phase[e.epoch] := E_FREE;
    endswitch;
end;

-- top: close the open epoch
rule "switch epoch"
  phase[open_epoch] = E_OPEN & phase[1 - open_epoch] = E_FREE
  & (exists p: port_t do epoch_ports[open_epoch][p] endexists)
  & pipe_count < PIPE_DEPTH
  & (CLOSE_ON_SWITCH_RESPONSE | forall p: port_t do !epoch_ports[open_epoch][p] | room(p, sync_targets(p), sync_targets(p)) endforall)
==>
var e: pipe_entry_t;
    closing: epoch_t;
begin
  closing := open_epoch;
  undefine e;
  e.kind := P_SWITCH;
  e.port := 0;
  e.epoch := closing;
  e.shadowed := false;
  e.evicts := false;
  for a: agent_t do
    e.targets[a] := false;
  endfor;
  pipe_push(e);

  open_epoch := 1 - closing;
  phase[open_epoch] := E_OPEN;
  phase[closing] := E_CLOSING;
  if !CLOSE_ON_SWITCH_RESPONSE then
    close_epoch(closing);
  endif;
end;

-- top: clear an epoch once its hub syncs completed
rule "clear epoch"
  exists e: epoch_t do phase[e] = E_SYNCING endexists
  & hub_syncs_done() & pipe_count < PIPE_DEPTH
==>
var e: pipe_entry_t;
    closing: epoch_t;
begin
  if phase[0] = E_SYNCING then closing := 0; else closing := 1; endif;

  -- every message of the epoch must have reached its agent
  for p: port_t do
    for a: agent_t do
      for i: slot_t do
        if i < chan[p][a].count then
          if !isundefined(chan[p][a].slot[i].epoch) then
            assert chan[p][a].slot[i].epoch != closing "epoch cleared ahead of its message";
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  for i: pipe_slot_t do
    if i < pipe_count & pipe[i].shadowed then
      assert pipe[i].epoch != closing "epoch cleared ahead of its bank response";
    endif;
  endfor;

  undefine e;
  e.kind := P_CLEAR;
  e.port := 0;
  e.epoch := closing;
  e.shadowed := false;
  e.evicts := false;
  for a: agent_t do
    e.targets[a] := false;
    shadow[closing][a] := false;
  endfor;
  pipe_push(e);
  phase[closing] := E_CLEARING;
end;

-- start the next round of requests once the previous one settled
function settled(): boolean;
begin
  if pipe_count > 0 then return false; endif;
  for p: port_t do
    if request[p].full | ack[p].full | restart_due[p] | sync_order[p].count > 0 then return false; endif;
    for a: agent_t do
      if chan[p][a].count > 0 then return false; endif;
    endfor;
  endfor;
  for e: epoch_t do
    if phase[e] != E_OPEN & phase[e] != E_FREE then return false; endif;
  endfor;
  for a: agent_t do
    if agent[a].requester != RQ_IDLE | agent[a].restart_ack_due | in_round(a) then return false; endif;
    for c: context_t do
      if agent[a].walk[c] != IDLE & agent[a].walk[c] != HOLDING then return false; endif;
    endfor;
  endfor;
  return true;
end;

rule "next round"
  budget = 0 & rounds_left > 0 & settled()
==>
begin
  budget := ROUND;
  rounds_left := rounds_left - 1;
end;

-- keep a settled end state from reading as a deadlock
rule "rest"
  budget = 0 & rounds_left = 0 & settled()
==>
begin
end;

-- software leaves broadcast mode
rule "end broadcast mode"
  broadcast & broadcast_may_end
==>
begin
  broadcast := false;
end;

-- core reset of the hub and its mesh stops
ruleset drop0: boolean; drop1: boolean do
  rule "core reset"
    resets_left > 0 & budget > 0
  ==>
  begin
    budget := budget - 1;
    resets_left := resets_left - 1;
    generation := generation + 1;
    reset_hub();
    for p: port_t do
      if (p = 0 & drop0) | (p = 1 & drop1) then
        -- messages still inside the hub are lost
        for a: agent_t do
          chan[p][a].count := 0;
          for i: slot_t do
            clear_message(chan[p][a].slot[i]);
          endfor;
        endfor;
      else
        for a: agent_t do
          for i: slot_t do
            chan[p][a].slot[i].before_sync := false;
          endfor;
        endfor;
      endif;
      restart_due[p] := true;
    endfor;
  end;
endruleset;
