-- ============================================================================
-- messages.m  Message model of requests, results, configuration and fence
-- ============================================================================

-- Every transfer is a message and every rule is one agent acting alone, so
-- the order of events between agents is free except where a channel keeps
-- it. A message that its receiver's state does not expect is an error.

const
  NCORES:  2;
  NTILES:  2;
  NTAGS:   2;
  PIPE:    2;
  QDEPTH:  2;
  DOWN:    PIPE + 2;

type
  core_t:  0..NCORES-1;
  tile_t:  0..NTILES-1;
  tag_t:   scalarset(NTAGS);
  mask_t:  0..NTILES;
  phase_t: enum { FREE, SENT, NACKED, ACCEPTED };
  kind_t:  enum { ARITH, CFG_FENCE, CFG_READ };
  mode_t:  enum { RUN, DRAIN, FENCED };
  down_t:  enum { OP, FENCE_REQ, FENCE_DROP };
  up_t:    enum { UP_FENCED, UP_UNFENCED };
  response_t: enum { EMPTY, LOADING, READY };

  op_t: record
    core: core_t;
    tag:  tag_t;
  end;

  request_t: record
    phase: phase_t;
    kind:  kind_t;
    tile:  tile_t;
    mask:  mask_t;
  end;

  down_message_t: record
    kind: down_t;
    op:   op_t;
  end;

  arbiter_t: record
    mask_seen:   boolean;
    fence_req:   boolean;
    fenced_seen: boolean;
  end;

  tile_state_t: record
    mode:       mode_t;
    pipe:       array [0..PIPE-1] of op_t;
    pipe_count: 0..PIPE;
    queue:      array [0..QDEPTH-1] of op_t;
    count:      0..QDEPTH;
  end;

var
  request:       array [core_t] of array [tag_t] of request_t;
  port_valid:    array [core_t] of boolean;
  port_tag:      array [core_t] of tag_t;
  arbiter:       array [tile_t] of arbiter_t;
  down:          array [tile_t] of array [0..DOWN-1] of down_message_t;
  down_count:    array [tile_t] of 0..DOWN;
  up:            array [tile_t] of array [0..1] of up_t;
  up_count:      array [tile_t] of 0..2;
  tile:          array [tile_t] of tile_state_t;
  mask:          mask_t;
  mask_update:   array [tile_t] of boolean;
  mask_pending:  array [tile_t] of boolean;
  busy:          boolean;
  response:      response_t;
  response_tag:  tag_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- A fence packet fences no tile (0) or one tile (x + 1), which keeps the
-- model small. Fences of two tiles do not interact.
function mask_bit(value: mask_t; x: tile_t): boolean;
begin
  return value = x + 1;
end;

function ops_in_down(x: tile_t): 0..DOWN;
var n: 0..DOWN;
begin
  n := 0;
  for i := 0 to DOWN-1 do
    if i < down_count[x] & down[x][i].kind = OP then n := n + 1; end;
  end;
  return n;
end;

-- A grant needs room for every op the tile has or has been sent, which is
-- what issue_ready promises in the cycle model.
function tile_has_room(x: tile_t): boolean;
begin
  return tile[x].pipe_count + ops_in_down(x) < PIPE;
end;

procedure send_op(x: tile_t; c: core_t; t: tag_t);
begin
  assert down_count[x] < DOWN "arbiter to tile channel overflow";
  down[x][down_count[x]].kind := OP;
  down[x][down_count[x]].op.core := c;
  down[x][down_count[x]].op.tag := t;
  down_count[x] := down_count[x] + 1;
end;

procedure send_fence(x: tile_t; k: down_t);
begin
  assert down_count[x] < DOWN "arbiter to tile channel overflow";
  down[x][down_count[x]].kind := k;
  down_count[x] := down_count[x] + 1;
end;

procedure send_up(x: tile_t; k: up_t);
begin
  assert up_count[x] < 2 "tile to arbiter channel overflow";
  up[x][up_count[x]] := k;
  up_count[x] := up_count[x] + 1;
end;

-- The core sees its decision at a fixed offset, before any result, so the
-- decision is applied to the core's own table in the same step.
procedure decide(c: core_t; t: tag_t; accept: boolean);
begin
  assert request[c][t].phase = SENT "decision for a tag not sent";
  if accept then
    request[c][t].phase := ACCEPTED;
  else
    request[c][t].phase := NACKED;
  end;
  port_valid[c] := false;
  undefine port_tag[c];
end;

procedure deliver(c: core_t; t: tag_t);
begin
  assert request[c][t].phase = ACCEPTED "result for a tag not in flight";
  request[c][t].phase := FREE;
  undefine request[c][t].kind;
  undefine request[c][t].tile;
  undefine request[c][t].mask;
end;

function tile_empty(x: tile_t): boolean;
begin
  return tile[x].pipe_count = 0 & tile[x].count = 0;
end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

-- Core 0 keeps one tag free for configuration packets. Without it, core 0
-- can hold every tag in replays to a fenced tile and never send the packet
-- that clears the fence.
function free_tags(c: core_t): 0..NTAGS;
var n: 0..NTAGS;
begin
  n := 0;
  for t: tag_t do
    if request[c][t].phase = FREE then n := n + 1; end;
  end;
  return n;
end;

ruleset c: core_t; t: tag_t; x: tile_t do
  rule "core sends an arithmetic request"
    !port_valid[c] & request[c][t].phase = FREE
    & (c != 0 | free_tags(0) > 1)
  ==>
  begin
    request[c][t].phase := SENT;
    request[c][t].kind := ARITH;
    request[c][t].tile := x;
    port_valid[c] := true;
    port_tag[c] := t;
  end;
end;

ruleset t: tag_t; value: mask_t do
  rule "core 0 sends a fence packet"
    !port_valid[0] & request[0][t].phase = FREE
  ==>
  begin
    request[0][t].phase := SENT;
    request[0][t].kind := CFG_FENCE;
    request[0][t].mask := value;
    port_valid[0] := true;
    port_tag[0] := t;
  end;
end;

ruleset t: tag_t do
  rule "core 0 sends a read packet"
    !port_valid[0] & request[0][t].phase = FREE
  ==>
  begin
    request[0][t].phase := SENT;
    request[0][t].kind := CFG_READ;
    port_valid[0] := true;
    port_tag[0] := t;
  end;
end;

ruleset c: core_t; t: tag_t do
  rule "core replays a NACKed request"
    !port_valid[c] & request[c][t].phase = NACKED
  ==>
  begin
    request[c][t].phase := SENT;
    port_valid[c] := true;
    port_tag[c] := t;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arbiters
-- ----------------------------------------------------------------------------

ruleset c: core_t do
  rule "arbiter decides a request"
    port_valid[c] & request[c][port_tag[c]].kind = ARITH
  ==>
  var x: tile_t; t: tag_t;
  begin
    t := port_tag[c];
    x := request[c][t].tile;
    if !arbiter[x].mask_seen & !arbiter[x].fence_req & !arbiter[x].fenced_seen
       & tile_has_room(x) then
      send_op(x, c, t);
      decide(c, t, true);
    else
      decide(c, t, false);
    end;
  end;
end;

-- Another port won the tile in this cycle
ruleset c: core_t do
  rule "arbiter refuses a request"
    port_valid[c] & request[c][port_tag[c]].kind = ARITH
  ==>
  begin
    decide(c, port_tag[c], false);
  end;
end;

ruleset x: tile_t do
  rule "arbiter sees the mask"
    mask_pending[x]
  ==>
  begin
    arbiter[x].mask_seen := mask_update[x];
    mask_pending[x] := false;
  end;

  -- fence_req and fenced form a four-phase handshake, so a new fence_req
  -- waits until the arbiter has seen fenced fall from the last one.
  rule "arbiter raises fence_req"
    arbiter[x].mask_seen & !arbiter[x].fence_req & !arbiter[x].fenced_seen
  ==>
  begin
    arbiter[x].fence_req := true;
    send_fence(x, FENCE_REQ);
  end;

  rule "arbiter drops fence_req"
    arbiter[x].fence_req & arbiter[x].fenced_seen & !arbiter[x].mask_seen
  ==>
  begin
    arbiter[x].fence_req := false;
    send_fence(x, FENCE_DROP);
  end;

  rule "arbiter takes a fenced message"
    up_count[x] > 0
  ==>
  begin
    if up[x][0] = UP_FENCED then
      assert arbiter[x].fence_req & !arbiter[x].fenced_seen "fenced without fence_req";
      arbiter[x].fenced_seen := true;
    else
      assert arbiter[x].fenced_seen "unfenced while not fenced";
      arbiter[x].fenced_seen := false;
    end;
    if up_count[x] = 2 then
      up[x][0] := up[x][1];
    end;
    up_count[x] := up_count[x] - 1;
    undefine up[x][up_count[x]];
  end;
end;

-- ----------------------------------------------------------------------------
-- Tiles
-- ----------------------------------------------------------------------------

ruleset x: tile_t do
  rule "tile takes a message from its arbiter"
    down_count[x] > 0
  ==>
  var m: down_message_t;
  begin
    m := down[x][0];
    for i := 0 to DOWN-2 do
      if i + 1 < down_count[x] then
        down[x][i] := down[x][i + 1];
      end;
    end;
    down_count[x] := down_count[x] - 1;
    undefine down[x][down_count[x]];

    switch m.kind
      case OP:
        assert tile[x].mode = RUN "op reaches a draining or fenced tile";
        assert tile[x].pipe_count < PIPE "op reaches a full tile";
        tile[x].pipe[tile[x].pipe_count] := m.op;
        tile[x].pipe_count := tile[x].pipe_count + 1;
      case FENCE_REQ:
        assert tile[x].mode = RUN "fence_req while fencing";
        tile[x].mode := DRAIN;
      case FENCE_DROP:
        assert tile[x].mode = FENCED "fence_req dropped before fenced";
        tile[x].mode := RUN;
        send_up(x, UP_UNFENCED);
    end;
  end;

  rule "tile raises fenced"
    tile[x].mode = DRAIN & tile_empty(x)
  ==>
  begin
    tile[x].mode := FENCED;
    send_up(x, UP_FENCED);
  end;
end;

-- Ops leave the pipe in any order, which covers the divider overtaking
-- or falling behind the main pipe.
ruleset x: tile_t; i: 0..PIPE-1 do
  rule "tile finishes an op"
    i < tile[x].pipe_count & tile[x].count < QDEPTH
  ==>
  begin
    tile[x].queue[tile[x].count] := tile[x].pipe[i];
    tile[x].count := tile[x].count + 1;
    for j := 0 to PIPE-1 do
      if j >= i & j + 1 < tile[x].pipe_count then
        tile[x].pipe[j] := tile[x].pipe[j + 1];
      end;
    end;
    tile[x].pipe_count := tile[x].pipe_count - 1;
    undefine tile[x].pipe[tile[x].pipe_count];
  end;
end;

-- ----------------------------------------------------------------------------
-- Writeback
-- ----------------------------------------------------------------------------

ruleset x: tile_t do
  rule "writeback pops a head"
    tile[x].count > 0
  ==>
  begin
    deliver(tile[x].queue[0].core, tile[x].queue[0].tag);
    for i := 0 to QDEPTH-2 do
      if i + 1 < tile[x].count then
        tile[x].queue[i] := tile[x].queue[i + 1];
      end;
    end;
    tile[x].count := tile[x].count - 1;
    undefine tile[x].queue[tile[x].count];
  end;
end;

rule "writeback takes the configuration response"
  response = READY
==>
begin
  deliver(0, response_tag);
  response := EMPTY;
  undefine response_tag;
  busy := false;
end;

-- ----------------------------------------------------------------------------
-- Configuration unit
-- ----------------------------------------------------------------------------

rule "configuration unit decides a packet"
  port_valid[0] & request[0][port_tag[0]].kind != ARITH
==>
var t: tag_t;
begin
  t := port_tag[0];
  if busy then
    decide(0, t, false);
  else
    assert response = EMPTY "response register booked twice";
    busy := true;
    response := LOADING;
    response_tag := t;
    if request[0][t].kind = CFG_FENCE then
      mask := request[0][t].mask;
      for x: tile_t do
        assert !mask_pending[x] "mask update overtakes the previous one";
        mask_update[x] := mask_bit(mask, x);
        mask_pending[x] := true;
      end;
    end;
    decide(0, t, true);
  end;
end;

-- The response is loaded at a fixed edge after every arbiter has seen the
-- new mask.
rule "configuration unit loads the response"
  response = LOADING & forall x: tile_t do !mask_pending[x] end
==>
begin
  response := READY;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for c: core_t do
    for t: tag_t do
      request[c][t].phase := FREE;
      undefine request[c][t].kind;
      undefine request[c][t].tile;
      undefine request[c][t].mask;
    end;
    port_valid[c] := false;
    undefine port_tag[c];
  end;
  for x: tile_t do
    arbiter[x].mask_seen := false;
    arbiter[x].fence_req := false;
    arbiter[x].fenced_seen := false;
    undefine down[x];
    down_count[x] := 0;
    undefine up[x];
    up_count[x] := 0;
    tile[x].mode := RUN;
    undefine tile[x].pipe;
    tile[x].pipe_count := 0;
    undefine tile[x].queue;
    tile[x].count := 0;
    undefine mask_update[x];
    mask_pending[x] := false;
  end;
  mask := 0;
  busy := false;
  response := EMPTY;
  undefine response_tag;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function held(c: core_t; t: tag_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if port_valid[c] & port_tag[c] = t then n := n + 1; end;
  for x: tile_t do
    for i := 0 to DOWN-1 do
      if i < down_count[x] & down[x][i].kind = OP
         & down[x][i].op.core = c & down[x][i].op.tag = t then
        n := n + 1;
      end;
    end;
    for i := 0 to PIPE-1 do
      if i < tile[x].pipe_count & tile[x].pipe[i].core = c & tile[x].pipe[i].tag = t then
        n := n + 1;
      end;
    end;
    for i := 0 to QDEPTH-1 do
      if i < tile[x].count & tile[x].queue[i].core = c & tile[x].queue[i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  if c = 0 & response != EMPTY & response_tag = t then n := n + 1; end;
  return n;
end;

invariant "every op held exactly once"
  forall c: core_t do
    forall t: tag_t do
      (request[c][t].phase = ACCEPTED -> held(c, t) = 1)
    & (request[c][t].phase = SENT -> held(c, t) = 1 & port_valid[c] & port_tag[c] = t)
    & ((request[c][t].phase = FREE | request[c][t].phase = NACKED) -> held(c, t) = 0)
    end
  end;

liveness "all ops can complete"
  forall c: core_t do
    forall t: tag_t do
      request[c][t].phase = FREE
    end
  end;

liveness "no tile stays draining"
  forall x: tile_t do
    tile[x].mode != DRAIN
  end;
