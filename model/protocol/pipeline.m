-- ============================================================================
-- pipeline.m  Cycle model of tile, arbiter and writeback
-- ============================================================================

-- The edge rule loads every register from the state before the edge. The
-- inputs of the following cycle are then chosen by a rule of their own.

const
  NCORES:            2;
  NTILES:            2;
  NTAGS:             2;
  QDEPTH:            2;
  DIV_CYCLES:        2;
  PASS_MAX:          NCORES - 1;
  REFUSE_MAX:        5;
  KEEP_IDLE_MAX:     1;
  HEAD_WAIT_MAX:     NTILES - 1;
  QUOTIENT_WAIT_MAX: 8;
  FENCE_WAIT_MAX:    16;
  INPUT_WAIT_MAX:    6;
  DIV_TILE:          0;
  FENCE_TILE:        0;
  MASK_WRITES:       2;
  IDLE_CHOICE:       3 + NTILES;

type
  core_t:   0..NCORES-1;
  tile_t:   0..NTILES-1;
  tag_t:    scalarset(NTAGS);
  slot_t:   0..QDEPTH-1;
  count_t:  0..QDEPTH;
  kind_t:   enum { FMA, DIV };
  phase_t:  enum { FREE, SENT, NACKED, ACCEPTED };
  divider_t: enum { IDLE, BUSY, DONE };

  op_t: record
    valid: boolean;
    core:  core_t;
    tag:   tag_t;
  end;

  request_t: record
    phase: phase_t;
    kind:  kind_t;
    tile:  tile_t;
  end;

  arbiter_t: record
    pointer:   core_t;
    flag:      array [core_t] of boolean;
    div_last:  boolean;
    fence_req: boolean;
    passed:    array [core_t] of 0..PASS_MAX;
    keep_all:  boolean;
    tile_idle: 0..KEEP_IDLE_MAX;
    keep_div:  boolean;
    owner:     core_t;
    div_idle:  0..KEEP_IDLE_MAX;
    refused:   0..REFUSE_MAX;
  end;

  tile_state_t: record
    input:         op_t;
    s3:            op_t;
    s4:            op_t;
    divider:       divider_t;
    div_count:     0..DIV_CYCLES-1;
    div_op:        op_t;
    queue:         array [slot_t] of op_t;
    count:         count_t;
    issue_ready:   boolean;
    div_ready:     boolean;
    fenced:        boolean;
    head_wait:     0..HEAD_WAIT_MAX;
    quotient_wait: 0..QUOTIENT_WAIT_MAX;
    fence_wait:    0..FENCE_WAIT_MAX;
    input_wait:    0..INPUT_WAIT_MAX;
  end;

  state_t: record
    request:   array [core_t] of array [tag_t] of request_t;
    port:      array [core_t] of op_t;
    arbiter:   array [tile_t] of arbiter_t;
    tile:      array [tile_t] of tile_state_t;
    wb_pointer: array [core_t] of tile_t;
    mask:      boolean;
    mask_d1:   boolean;
    mask_d2:   boolean;
    mask_writes: 0..MASK_WRITES;
    choosing:  boolean;
  end;

var
  S: state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_op(var o: op_t);
begin
  o.valid := false;
  undefine o.core;
  undefine o.tag;
end;

procedure set_op(var o: op_t; c: core_t; t: tag_t);
begin
  o.valid := true;
  o.core := c;
  o.tag := t;
end;

function kind_of(o: op_t): kind_t;
begin
  return S.request[o.core][o.tag].kind;
end;

function is_div(o: op_t): boolean;
begin
  return o.valid & S.request[o.core][o.tag].kind = DIV;
end;

function mask_seen(x: tile_t): boolean;
begin
  return x = FENCE_TILE & S.mask_d2;
end;

function tile_empty(x: tile_t): boolean;
begin
  return !S.tile[x].input.valid & !S.tile[x].s3.valid & !S.tile[x].s4.valid
       & S.tile[x].divider = IDLE & S.tile[x].count = 0;
end;

-- Choice 0 replays a NACKed tag, choices 1 to NTILES send a new FMA to that
-- tile, the next sends a divide to DIV_TILE, and IDLE_CHOICE sends nothing.
-- Core 1 sends to DIV_TILE only, which keeps the model small.
function action_ok(c: core_t; t: tag_t; j: 0..IDLE_CHOICE): boolean;
begin
  if j = IDLE_CHOICE then
    return true;
  elsif j = 0 then
    return S.request[c][t].phase = NACKED;
  elsif c = 1 & j <= NTILES & j - 1 != DIV_TILE then
    return false;
  else
    return S.request[c][t].phase = FREE;
  end;
end;

procedure count_op(var seen: array [core_t] of array [tag_t] of 0..8; o: op_t);
begin
  if o.valid then
    seen[o.core][o.tag] := seen[o.core][o.tag] + 1;
  end;
end;

function ops_held_once(): boolean;
var seen: array [core_t] of array [tag_t] of 0..8;
begin
  for c: core_t do
    for t: tag_t do
      seen[c][t] := 0;
    end;
    count_op(seen, S.port[c]);
  end;
  for x: tile_t do
    count_op(seen, S.tile[x].input);
    count_op(seen, S.tile[x].s3);
    count_op(seen, S.tile[x].s4);
    count_op(seen, S.tile[x].div_op);
    for q: slot_t do
      count_op(seen, S.tile[x].queue[q]);
    end;
  end;
  for c: core_t do
    for t: tag_t do
      if S.request[c][t].phase = FREE | S.request[c][t].phase = NACKED then
        if seen[c][t] != 0 then return false; end;
      else
        if seen[c][t] != 1 then return false; end;
        if (S.request[c][t].phase = SENT) != (S.port[c].valid & S.port[c].tag = t) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

rule "edge"
!S.choosing
==>
var
  n:          state_t;
  grant:      array [tile_t] of op_t;
  pop:        array [tile_t] of boolean;
  present:    array [core_t] of boolean;
  grantable:  array [core_t] of boolean;
  can_grant:  boolean;
  found:      boolean;
  winner:     core_t;
  d:          core_t;
  y:          tile_t;
  hold:       boolean;
  tile_open:  boolean;
  flag_hold:  boolean;
  owner_here: boolean;
  tile_lapse: boolean;
  div_lapse:  boolean;
  div_grant:  boolean;
  p_ok:       boolean;
  p:          core_t;
  write_main: boolean;
  write_div:  boolean;
  room:       0..QDEPTH+2;
  s4_next:    boolean;
  quotient_next: boolean;
  k:          count_t;
begin
  n := S;

  -- Arbitration of the port registers
  for x: tile_t do
    clear_op(grant[x]);
    p := S.arbiter[x].pointer;
    tile_open := !mask_seen(x) & !S.arbiter[x].fence_req & !S.tile[x].fenced;
    can_grant := tile_open & S.tile[x].issue_ready;
    for c: core_t do
      present[c] := S.port[c].valid & S.request[c][S.port[c].tag].tile = x;
      grantable[c] := present[c] & can_grant;
      if present[c] & kind_of(S.port[c]) = DIV then
        grantable[c] := grantable[c] & S.tile[x].div_ready & !S.arbiter[x].div_last;
      end;

      -- A kept divider takes only its owner's divides, and a kept tile only
      -- the port at the pointer and that owner's divide
      if S.arbiter[x].keep_div & c != S.arbiter[x].owner & present[c] & kind_of(S.port[c]) = DIV then
        grantable[c] := false;
      end;
      if S.arbiter[x].keep_all & c != p
         & !(S.arbiter[x].keep_div & c = S.arbiter[x].owner & present[c] & kind_of(S.port[c]) = DIV) then
        grantable[c] := false;
      end;
    end;

    found := false;
    winner := S.arbiter[x].pointer;
    for i := 0 to NCORES-1 do
      d := (S.arbiter[x].pointer + i) % NCORES;
      if !found & grantable[d] then
        found := true;
        winner := d;
      end;
    end;

    -- The owner's divide wins over every port but port p
    if S.arbiter[x].keep_div & grantable[S.arbiter[x].owner]
       & kind_of(S.port[S.arbiter[x].owner]) = DIV & !grantable[p] then
      found := true;
      winner := S.arbiter[x].owner;
    end;

    n.arbiter[x].div_last := false;
    for c: core_t do
      if present[c] then
        if found & c = winner then
          set_op(grant[x], c, S.port[c].tag);
          n.request[c][S.port[c].tag].phase := ACCEPTED;
          n.arbiter[x].flag[c] := false;
          n.arbiter[x].passed[c] := 0;
          if kind_of(S.port[c]) = DIV then
            n.arbiter[x].div_last := true;
          end;
        else
          n.request[c][S.port[c].tag].phase := NACKED;
          n.arbiter[x].flag[c] := true;
          if grantable[c] & found then
            assert S.arbiter[x].passed[c] < PASS_MAX "replaying core refused again";
            n.arbiter[x].passed[c] := S.arbiter[x].passed[c] + 1;
          end;
        end;
      end;
    end;

    -- A flagged port at the pointer holds it. Once refused there while it
    -- presents, it keeps the tile (issue_ready alone low) until it is
    -- granted, and the divider (a divide) until a divide is granted. The
    -- pointer's hold and a keep lapse when the port presents nothing it is
    -- kept for in KEEP_IDLE_MAX + 1 cycles in a row, and the refusal count
    -- then starts again.
    flag_hold := S.arbiter[x].flag[p] & !(found & winner = p);
    owner_here := S.arbiter[x].keep_div & present[S.arbiter[x].owner]
                & kind_of(S.port[S.arbiter[x].owner]) = DIV;
    tile_lapse := flag_hold & !present[p] & S.arbiter[x].tile_idle = KEEP_IDLE_MAX;
    hold := flag_hold & !tile_lapse;
    p_ok := present[p];
    if present[p] & kind_of(S.port[p]) = DIV then
      p_ok := S.tile[x].div_ready & !S.arbiter[x].div_last
            & !(S.arbiter[x].keep_div & S.arbiter[x].owner != p);
    end;
    div_lapse := S.arbiter[x].keep_div & !owner_here & S.arbiter[x].div_idle = KEEP_IDLE_MAX;
    div_grant := found & kind_of(S.port[winner]) = DIV;

    n.arbiter[x].keep_all := !tile_lapse & !(found & winner = p)
                           & (S.arbiter[x].keep_all | (flag_hold & p_ok & !S.tile[x].issue_ready));
    if hold & !present[p] & !tile_lapse then
      n.arbiter[x].tile_idle := S.arbiter[x].tile_idle + 1;
    else
      n.arbiter[x].tile_idle := 0;
    end;

    n.arbiter[x].div_idle := 0;
    if S.arbiter[x].keep_div then
      if div_lapse | div_grant then
        n.arbiter[x].keep_div := false;
        n.arbiter[x].owner := 0;
      elsif !owner_here then
        n.arbiter[x].div_idle := S.arbiter[x].div_idle + 1;
      end;
    elsif flag_hold & present[p] & kind_of(S.port[p]) = DIV then
      n.arbiter[x].keep_div := true;
      n.arbiter[x].owner := p;
    end;

    n.arbiter[x].refused := 0;
    -- Counted at the divide tile, the only one at which the model's cores
    -- meet. A divide that waits for a divider kept for another port is not
    -- counted.
    if x = DIV_TILE & hold & !tile_lapse & !div_lapse & present[p] & tile_open
       & !(kind_of(S.port[p]) = DIV & S.arbiter[x].keep_div & S.arbiter[x].owner != p) then
      assert S.arbiter[x].refused < REFUSE_MAX "port at the pointer refused again";
      n.arbiter[x].refused := S.arbiter[x].refused + 1;
    elsif x = DIV_TILE & hold & !tile_lapse & !div_lapse then
      n.arbiter[x].refused := S.arbiter[x].refused;
    end;

    if hold then
      n.arbiter[x].pointer := S.arbiter[x].pointer;
    else
      if found then
        d := (winner + 1) % NCORES;
      elsif tile_lapse then
        -- a port that lost the pointer to a lapse replayed too late for the
        -- bound on its refusals
        d := (S.arbiter[x].pointer + 1) % NCORES;
        n.arbiter[x].passed[p] := 0;
      else
        d := S.arbiter[x].pointer;
      end;
      n.arbiter[x].pointer := d;
      found := false;
      for i := 0 to NCORES-1 do
        if !found & n.arbiter[x].flag[(d + i) % NCORES] then
          found := true;
          n.arbiter[x].pointer := (d + i) % NCORES;
        end;
      end;
    end;
  end;

  -- Writeback, one head a core, single-cycle pop
  for x: tile_t do
    pop[x] := false;
  end;
  for c: core_t do
    found := false;
    for i := 0 to NTILES-1 do
      y := (S.wb_pointer[c] + i) % NTILES;
      if !found & S.tile[y].count > 0 & S.tile[y].queue[0].core = c then
        found := true;
        pop[y] := true;
        assert S.request[c][S.tile[y].queue[0].tag].phase = ACCEPTED "result for a tag not in flight";
        n.request[c][S.tile[y].queue[0].tag].phase := FREE;
        undefine n.request[c][S.tile[y].queue[0].tag].kind;
        undefine n.request[c][S.tile[y].queue[0].tag].tile;
        n.wb_pointer[c] := (y + 1) % NTILES;
      end;
    end;
  end;

  -- Tiles
  for x: tile_t do
    if S.tile[x].fenced & S.arbiter[x].fence_req then
      -- root gate closed, only fenced is clocked
      assert !grant[x].valid "grant to a gated tile";
      assert !pop[x] "pop from a gated tile";
    else
      hold := S.tile[x].s4.valid & S.tile[x].count = QDEPTH;
      write_main := S.tile[x].s4.valid & !hold;
      if write_main then room := S.tile[x].count + 1; else room := S.tile[x].count; end;
      write_div := S.tile[x].divider = DONE & room < QDEPTH;

      -- result queue
      k := S.tile[x].count;
      for q: slot_t do
        clear_op(n.tile[x].queue[q]);
      end;
      if pop[x] then
        for q: slot_t do
          if q + 1 < k then
            n.tile[x].queue[q] := S.tile[x].queue[q + 1];
          end;
        end;
        k := k - 1;
      else
        for q: slot_t do
          if q < k then
            n.tile[x].queue[q] := S.tile[x].queue[q];
          end;
        end;
      end;
      if write_main then
        assert k < QDEPTH "queue overflow from the main pipe";
        n.tile[x].queue[k] := S.tile[x].s4;
        k := k + 1;
      end;
      if write_div then
        assert k < QDEPTH "queue overflow from the divider";
        n.tile[x].queue[k] := S.tile[x].div_op;
        k := k + 1;
      end;
      n.tile[x].count := k;

      -- divider
      if write_div then
        n.tile[x].divider := IDLE;
        clear_op(n.tile[x].div_op);
        n.tile[x].div_count := 0;
      elsif S.tile[x].divider = BUSY then
        if S.tile[x].div_count = 0 then
          n.tile[x].divider := DONE;
        else
          n.tile[x].div_count := S.tile[x].div_count - 1;
        end;
      end;

      -- main pipe and input register
      if hold then
        assert !grant[x].valid "op granted into a held input register";
      else
        n.tile[x].s4 := S.tile[x].s3;
        clear_op(n.tile[x].s3);
        if S.tile[x].input.valid then
          if kind_of(S.tile[x].input) = DIV then
            assert S.tile[x].divider = IDLE "divide reaches a busy divider";
            n.tile[x].divider := BUSY;
            n.tile[x].div_count := DIV_CYCLES - 1;
            n.tile[x].div_op := S.tile[x].input;
          else
            n.tile[x].s3 := S.tile[x].input;
          end;
        end;
        n.tile[x].input := grant[x];
      end;

      -- ready registers, one cycle ahead
      if hold then s4_next := S.tile[x].s4.valid; else s4_next := S.tile[x].s3.valid; end;
      quotient_next := (S.tile[x].divider = DONE & !write_div)
                     | (S.tile[x].divider = BUSY & S.tile[x].div_count = 0);
      if write_div then room := room + 1; end;
      n.tile[x].issue_ready := !((room >= QDEPTH & s4_next)
                               | (quotient_next & room >= QDEPTH - 1));
      n.tile[x].div_ready := S.tile[x].divider = IDLE & !is_div(S.tile[x].input);
    end;

    n.tile[x].fenced := S.arbiter[x].fence_req & tile_empty(x);
    if S.arbiter[x].fence_req then
      n.arbiter[x].fence_req := mask_seen(x) | !S.tile[x].fenced;
    else
      n.arbiter[x].fence_req := mask_seen(x) & !S.tile[x].fenced;
    end;
  end;

  -- Fence mask pipeline, written at edge 2 of a fence packet
  n.mask_d2 := S.mask_d1;
  n.mask_d1 := S.mask;

  for c: core_t do
    clear_op(n.port[c]);
  end;

  -- Bounded waits
  for x: tile_t do
    if S.tile[x].count > 0 & !pop[x] then
      assert S.tile[x].head_wait < HEAD_WAIT_MAX "queue head not drained";
      n.tile[x].head_wait := S.tile[x].head_wait + 1;
    else
      n.tile[x].head_wait := 0;
    end;
    if n.tile[x].divider = DONE then
      assert S.tile[x].quotient_wait < QUOTIENT_WAIT_MAX "quotient kept out of the queue";
      n.tile[x].quotient_wait := S.tile[x].quotient_wait + 1;
    else
      n.tile[x].quotient_wait := 0;
    end;
    if S.tile[x].input.valid & n.tile[x].input.valid
     & n.tile[x].input.core = S.tile[x].input.core & n.tile[x].input.tag = S.tile[x].input.tag then
    assert S.tile[x].input_wait < INPUT_WAIT_MAX "input register stalled";
    n.tile[x].input_wait := S.tile[x].input_wait + 1;
  else
    n.tile[x].input_wait := 0;
  end;
  if n.arbiter[x].fence_req & !n.tile[x].fenced then
      assert S.tile[x].fence_wait < FENCE_WAIT_MAX "fence does not complete";
      n.tile[x].fence_wait := S.tile[x].fence_wait + 1;
    else
      n.tile[x].fence_wait := 0;
    end;
  end;

  n.choosing := true;
  S := n;
end;

-- ----------------------------------------------------------------------------
-- Inputs of the next cycle
-- ----------------------------------------------------------------------------

-- The edge above is deterministic, so the inputs of the cycle after it are
-- chosen in a rule of their own. A core can therefore replay in the cycle in
-- which it is NACKed, one cycle earlier than it could, which only adds cases.
ruleset t0: tag_t; j0: 0..IDLE_CHOICE; t1: tag_t; j1: 0..IDLE_CHOICE; toggle: boolean do
  rule "inputs"
    S.choosing & action_ok(0, t0, j0) & action_ok(1, t1, j1)
    & (!toggle | (S.mask_writes < MASK_WRITES
                  & S.mask = S.mask_d1 & S.mask_d1 = S.mask_d2))
  ==>
  var
    t: tag_t;
    j: 0..IDLE_CHOICE;
  begin
    for c: core_t do
      if c = 0 then
        t := t0;
        j := j0;
      else
        t := t1;
        j := j1;
      end;
      if j != IDLE_CHOICE then
        if j > NTILES then
          S.request[c][t].kind := DIV;
          S.request[c][t].tile := DIV_TILE;
        elsif j > 0 then
          S.request[c][t].kind := FMA;
          S.request[c][t].tile := j - 1;
        end;
        S.request[c][t].phase := SENT;
        set_op(S.port[c], c, t);
      end;
    end;

    if toggle then
      S.mask := !S.mask;
      S.mask_writes := S.mask_writes + 1;
    end;

    S.choosing := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for c: core_t do
    for t: tag_t do
      S.request[c][t].phase := FREE;
      undefine S.request[c][t].kind;
      undefine S.request[c][t].tile;
    end;
    clear_op(S.port[c]);
    S.wb_pointer[c] := 0;
  end;
  for x: tile_t do
    S.arbiter[x].pointer := 0;
    S.arbiter[x].div_last := false;
    S.arbiter[x].fence_req := false;
    S.arbiter[x].keep_all := false;
    S.arbiter[x].tile_idle := 0;
    S.arbiter[x].keep_div := false;
    S.arbiter[x].owner := 0;
    S.arbiter[x].div_idle := 0;
    S.arbiter[x].refused := 0;
    for c: core_t do
      S.arbiter[x].flag[c] := false;
      S.arbiter[x].passed[c] := 0;
    end;
    clear_op(S.tile[x].input);
    clear_op(S.tile[x].s3);
    clear_op(S.tile[x].s4);
    clear_op(S.tile[x].div_op);
    S.tile[x].divider := IDLE;
    S.tile[x].div_count := 0;
    for q: slot_t do
      clear_op(S.tile[x].queue[q]);
    end;
    S.tile[x].count := 0;
    S.tile[x].issue_ready := true;
    S.tile[x].div_ready := true;
    S.tile[x].fenced := false;
    S.tile[x].head_wait := 0;
    S.tile[x].quotient_wait := 0;
    S.tile[x].fence_wait := 0;
    S.tile[x].input_wait := 0;
  end;
  S.mask := false;
  S.mask_d1 := false;
  S.mask_d2 := false;
  S.mask_writes := 0;
  S.choosing := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every op held exactly once"
  ops_held_once();

invariant "fenced tile is empty"
  forall x: tile_t do
    S.tile[x].fenced -> tile_empty(x)
  end;

invariant "queue count matches entries"
  forall x: tile_t do
    forall q: slot_t do
      S.tile[x].queue[q].valid = (q < S.tile[x].count)
    end
  end;
