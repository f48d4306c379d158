// ============================================================================
// smelt_fpu_runs.svh  Traffic of each testbench run
// ============================================================================

// ============================================================================
// Shared traffic patterns
// ============================================================================

// A victim core streams to all four tiles of its group with bursts of
// divides, so its result port stays oversubscribed and its heads block the
// queues of the target tile, which three filler cores keep loaded with ops
// of one set, or of the directed, random and FMA sets mixed. With
// spare_target set the victim's divides go only to the other tiles.
function automatic void stall_feed(int group, int victim_port, int target, int filler_first, int filler_set,
                                   bit spare_target = 1'b0);
  int victim = group * PORTS + victim_port;
  int phase = cycle % 24;
  if (source_count[victim] < 2) begin
    if (spare_target && phase < TILES_PER_GROUP - 1)
      push_vector(victim, SET_DIVSQRT, KIND_DIV, (target + 1 + phase) % TILES_PER_GROUP, 0, EXPECT_ANY);
    else if (!spare_target && phase < TILES_PER_GROUP)
      push_vector(victim, SET_DIVSQRT, KIND_DIV, phase, 0, EXPECT_ANY);
    else
      push_vector(victim, SET_FMA, KIND_MAIN, cycle % TILES_PER_GROUP, 0, EXPECT_ANY);
  end
  for (int port = filler_first; port < filler_first + 3; port++)
    feed(group * PORTS + port, filler_set < 0 ? random_below(3) : filler_set, KIND_MAIN, target, 2);
endfunction

// Directed vectors sorted by what they leave in the pipe, so that a stalled
// pipe holds neighbours whose special cases differ. Conversions of negative
// values to signed and to unsigned integers are kept apart, and each gives a
// nonzero signed result or NV, so a held stage that takes a field of its
// neighbour changes the result.
function automatic void sort_classes();
  logic [151:0] word;
  logic [4:0]   opcode;
  logic [31:0]  a;
  logic [31:0]  result;
  logic [4:0]   flags;
  int           kind;
  for (int i = 0; i < CLASSES; i++) begin
    class_count[i] = 0;
    class_next[i]  = 0;
  end
  for (int i = 0; i < vector_count[SET_DIRECTED]; i++) begin
    word   = directed_vectors[i];
    opcode = word[148:144];
    a      = word[135:104];
    result = word[39:8];
    flags  = word[4:0];
    if (word[138:136] > 3'd4)
      continue;
    if (opcode <= 5'd6 && result == CANONICAL_NAN)
      kind = 0;
    else if (opcode <= 5'd6 && result[30:23] == 8'd0)
      kind = 1;
    else if (opcode <= 5'd6)
      kind = 2;
    else if (opcode == 5'd14 && a[31] && !flags[4] && result != '0)
      kind = 3;
    else if (opcode == 5'd15 && a[31] && a[30:23] < 8'd127 && flags[4])
      kind = 4;
    else
      continue;
    class_index[kind][class_count[kind]] = i;
    class_count[kind]++;
  end
  for (int i = 0; i < CLASSES; i++)
    if (class_count[i] == 0)
      fail($sformatf("directed vectors hold no operation of class %0d", i));
endfunction

function automatic int class_vector(int kind);
  int index = class_index[kind][class_next[kind]];
  class_next[kind] = (class_next[kind] + 1) % class_count[kind];
  return index;
endfunction

function automatic void feed_mixed(int core, int tile, int depth);
  while (source_count[core] < depth)
    push_index(core, SET_DIRECTED, class_vector(random_below(CLASSES)), tile, 0, EXPECT_ANY);
endfunction

// One divide alone on every tile, with every result port free, returns at
// exactly the stated count.
task automatic lone_divides();
  int start = cycle + 2;
  strict_divider = 1'b1;
  for (int tile = 0; tile < tile_total; tile++)
    if (tile_built(tile))
      push_vector((tile / 4) * PORTS + tile % 4, SET_DIVSQRT, KIND_DIV, tile % 4, start, EXPECT_ACCEPT);
  drain(200);
  strict_divider = 1'b0;
  for (int tile = 0; tile < tile_total; tile++)
    if (tile_built(tile) && last_latency[(tile / 4) * PORTS + tile % 4] != DIVIDER_LATENCY)
      fail($sformatf("a lone divide took %0d cycles on tile %0d, expected %0d",
                     last_latency[(tile / 4) * PORTS + tile % 4], tile, DIVIDER_LATENCY));
  $display("a lone divide returns after %0d cycles on every tile", DIVIDER_LATENCY);
endtask

// Operand classes of the divider: 25 pairs of normal, subnormal, zero,
// infinity and NaN for FDIV, then FSQRT of a positive normal, positive
// subnormal, zero, negative finite value, +inf, -inf and NaN.
localparam int DIVIDER_CLASSES = 32;

function automatic int operand_class(logic [31:0] value);
  if (value[30:23] == 8'hFF)
    return value[22:0] == '0 ? 3 : 4;
  if (value[30:23] == 8'h00)
    return value[22:0] == '0 ? 2 : 1;
  return 0;
endfunction

function automatic int divider_class(logic [151:0] word);
  logic [4:0]  opcode = word[148:144];
  logic [31:0] a      = word[135:104];
  logic [31:0] b      = word[103:72];
  int          kind;
  if (!is_div(opcode, word[138:136]))
    return -1;
  if (opcode == OP_FDIV)
    return operand_class(a) * 5 + operand_class(b);
  kind = operand_class(a);
  if (kind == 4)
    return 31;
  if (kind == 3)
    return a[31] ? 30 : 29;
  if (kind == 2)
    return 27;
  return a[31] ? 28 : 25 + kind;
endfunction

// One op of each class, alone on its tile and its core's port, returns at
// exactly the stated count.
task automatic divider_classes();
  int first [DIVIDER_CLASSES];
  int kind;
  int start;
  int tile;
  int built [$];
  for (int i = 0; i < DIVIDER_CLASSES; i++)
    first[i] = -1;
  for (int i = 0; i < vector_count[SET_DIRECTED]; i++) begin
    kind = divider_class(directed_vectors[i]);
    if (kind >= 0 && first[kind] < 0)
      first[kind] = i;
  end
  for (int i = 0; i < tile_total; i++)
    if (tile_built(i))
      built.push_back(i);
  strict_divider = 1'b1;
  for (int round = 0; round * built.size() < DIVIDER_CLASSES; round++) begin
    start = cycle + 3;
    for (int i = 0; i < built.size() && round * built.size() + i < DIVIDER_CLASSES; i++) begin
      kind = round * built.size() + i;
      tile = built[(i * 5) % built.size()];
      if (first[kind] < 0)
        fail($sformatf("directed vectors hold no divide or square root of class %0d", kind));
      else
        push_index((tile / 4) * PORTS + tile % 4 + 4 * (round % 2), SET_DIRECTED, first[kind], tile % 4, start + i, EXPECT_ACCEPT);
    end
    drain(300);
  end
  strict_divider = 1'b0;
endtask

function automatic void clear_strict();
  for (int tile = 0; tile < tile_total; tile++)
    strict_tile[tile] = 1'b0;
endfunction

function automatic void clear_stalls();
  for (int tile = 0; tile < tile_total; tile++)
    stall_cycles[tile] = 0;
endfunction

// ============================================================================
// directed_ops
// ============================================================================

// Multiply-adds whose product cancels against the addend to about 2^-39 of
// itself, some into subnormals. Results are from the reference model, and
// every one is exact.
localparam int CANCEL_CASES = 8;

function automatic op_t cancel_op(int index, int tile);
  // {opcode, rm}, a, b, c and result
  logic [135:0] fields [CANCEL_CASES] = '{
    {8'h00, 32'h1580000F, 32'h3D80000B, 32'h9380001A, 32'h00528000},
    {8'h09, 32'h55000018, 32'h02800005, 32'h1800001D, 32'h04700000},
    {8'h12, 32'h13800002, 32'h44800037, 32'h18800039, 32'h84DC0000},
    {8'h1B, 32'h12800002, 32'h4880003C, 32'h9B80003E, 32'h87F00000},
    {8'h04, 32'h20000037, 32'h3E000002, 32'h9E800039, 32'h0ADC0000},
    {8'h08, 32'h23800016, 32'h3E000005, 32'h2200001B, 32'h0E5C0000},
    {8'h11, 32'h06000002, 32'h5F80003C, 32'h2600003E, 32'h92700000},
    {8'h1A, 32'h2C000004, 32'h3B000019, 32'hA780001D, 32'h93C80000}
  };
  op_t op = '0;
  {op.opcode, op.rm, op.a, op.b, op.c, op.result} = fields[index];
  op.tile = 2'(tile);
  return op;
endfunction

task automatic run_directed_ops();
  logic [151:0] word;
  int           core;
  load_vectors(SET_DIRECTED);
  for (int i = 0; i < core_total; i++)
    replay_delay[i] = i % 3;
  for (int i = 0; i < vector_count[SET_DIRECTED]; i++) begin
    word = directed_vectors[i];
    core = (i * 7 + i / CORES) % CORES;
    if (!vector_fits(word, core, KIND_ANY))
      core = 1 + i % (CORES - 1);
    while (source_full(core))
      tick();
    push_index(core, SET_DIRECTED, i, (i + i / CORES) % 4, 0, EXPECT_ANY);
  end
  for (int tile = 0; tile < tile_total; tile++) begin
    core = (tile / 4) * PORTS + tile % 4 + 4;
    for (int i = 0; i < CANCEL_CASES; i++) begin
      while (source_full(core))
        tick();
      push_custom(core, cancel_op(i, tile % 4), 0, EXPECT_ANY);
    end
  end
  drain(5000);
endtask

// ============================================================================
// random_ops
// ============================================================================
task automatic run_random_ops();
  logic [151:0] word;
  int           core;
  int           index = 0;
  load_vectors(SET_RANDOM);
  while (index < vector_count[SET_RANDOM]) begin
    if (cycle % 128 == 0)
      for (int i = 0; i < core_total; i++) begin
        core_rate[i]    = 20 + random_below(81);
        replay_delay[i] = random_below(5);
      end
    for (int attempt = 0; attempt < 24 && index < vector_count[SET_RANDOM]; attempt++) begin
      core = random_below(CORES);
      word = random_vectors[index];
      if (!vector_fits(word, core, KIND_ANY))
        core = 1 + random_below(CORES - 1);
      if (source_count[core] < 4) begin
        push_index(core, SET_RANDOM, index, random_below(4), 0, EXPECT_ANY);
        index++;
      end
    end
    tick();
  end
  drain(3000);
endtask

// ============================================================================
// collide
// ============================================================================

// All eight cores of a group name one tile in every cycle. Each core takes
// results from that tile alone, so the tile never stalls and the arbiter
// model is held to its exact winner.
task automatic run_collide();
  int target;
  load_vectors(SET_FMA);
  load_vectors(SET_RANDOM);
  load_vectors(SET_DIVSQRT);
  lone_divides();
  for (int count = 0; count <= PORTS; count++)
    tile_meetings[count] = 0;
  for (int phase = 0; phase < 3; phase++) begin
    clear_strict();
    for (int group = 0; group < group_total; group++)
      strict_tile[group_tile(group, (group + phase) % 4)] = phase < 2;
    for (int core = 0; core < core_total; core++) begin
      core_rate[core]    = phase == 1 ? 60 + random_below(41) : 100;
      replay_delay[core] = phase == 1 ? random_below(4) : 0;
    end
    repeat (phase == 2 ? 250 : 300) begin
      for (int core = 0; core < core_total; core++) begin
        target = (group_of(core) + phase) % 4;
        if (phase == 0)
          feed(core, SET_FMA, KIND_MAIN, target, 2);
        else if (phase == 1)
          feed(core, SET_RANDOM, KIND_MAIN, target, 2);
        else if (source_count[core] < 2)
          push_vector(core, random_below(3) == 0 ? SET_DIVSQRT : SET_RANDOM, KIND_ANY, target, 0, EXPECT_ANY);
      end
      tick();
    end
    drain(2000);
  end
  clear_strict();

  // Every count of two to eight requests met on a tile under the exact winner
  for (int count = 2; count <= PORTS; count++) begin
    $display("%0d requests met on one tile in %0d cycles", count, tile_meetings[count]);
    if (tile_meetings[count] == 0)
      fail($sformatf("%0d requests never met on one tile", count));
  end
endtask

// ============================================================================
// writeback
// ============================================================================

// Divides to four tiles, then a stream of FMAs whose results meet the late
// quotients, so four heads name one core at once. Each core is alone in its
// group and queues stay short, so a main-pipe result reaches its head
// exactly seven cycles after it was presented.
task automatic run_writeback();
  int cores [4] = '{5, 13, 22, 31};
  int start;
  load_vectors(SET_FMA);
  load_vectors(SET_DIVSQRT);
  set_cores(100, 0);
  lone_divides();

  for (int i = 0; i < 4; i++)
    wait_check[cores[i]] = 1'b1;
  for (int round = 0; round < 5; round++) begin
    start = cycle + 2;
    for (int i = 0; i < 4; i++) begin
      for (int tile = 0; tile < 4; tile++)
        push_vector(cores[i], SET_DIVSQRT, KIND_DIV, (tile + round) % 4, start + tile, EXPECT_ANY);
      for (int op = 0; op < 40; op++)
        push_vector(cores[i], SET_FMA, KIND_MAIN, (op + round) % 4, start + 4 + op, EXPECT_ANY);
    end
    drain(800);
  end
  for (int i = 0; i < 4; i++)
    wait_check[cores[i]] = 1'b0;
  $display("longest wait of a head for cores 5, 13, 22 and 31: %0d cycles", longest_head_wait);
  if (longest_head_wait < HEAD_WAIT)
    fail($sformatf("heads waited %0d cycles at most, so %0d heads never met", longest_head_wait, HEAD_WAIT));
  longest_head_wait = 0;

  // Core 0 with the configuration response as a fifth source
  wait_check[0] = 1'b1;
  for (int round = 0; round < 5; round++) begin
    start = cycle + 2;
    for (int tile = 0; tile < 4; tile++)
      push_vector(0, SET_DIVSQRT, KIND_DIV, tile, start + tile, EXPECT_ANY);
    for (int op = 0; op < 40; op++)
      if (op % 5 == round % 5)
        push_custom(0, cfg_read_op(random_below(3), random_below(TILES)), start + 4 + op, EXPECT_ANY);
      else
        push_vector(0, SET_FMA, KIND_MAIN, op % 4, start + 4 + op, EXPECT_ANY);
    drain(800);
  end
  wait_check[0] = 1'b0;
  $display("longest wait of a head for core 0: %0d cycles", longest_head_wait);

  heads_meet();
  twin_tags();
endtask

// A divide and an FMA to two tiles, timed so that both heads first name the
// core in one cycle, and on core 0 the configuration response as well. The
// port takes one of them a cycle from the next cycle on, in any order.
task automatic heads_meet();
  // Core 0 shares its tiles with core 5. Below four tiles a group the two
  // cores' four tiles fold onto fewer, where one core's head would hold the
  // other's in a queue, so core 0 meets in rounds of its own.
  if (TILES_PER_GROUP == 4) begin
    meet_rounds(1'b1, 1'b1);
  end else begin
    meet_rounds(1'b1, 1'b0);
    meet_rounds(1'b0, 1'b1);
  end
  $display("heads of two tiles, and on core 0 the configuration response, met in one cycle and left one a cycle");
endtask

task automatic meet_rounds(bit others, bit core_zero);
  int cores [5] = '{5, 13, 22, 31, 0};
  int start;
  int tile;
  int sources;
  int seen;
  int meet = DIVIDER_LATENCY - 1;
  for (int round = 0; round < 4; round++) begin
    start = cycle + 3;
    return_total = 0;
    log_returns = 1'b1;
    for (int i = 0; i < 5; i++) begin
      if (cores[i] == 0 ? !core_zero : !others)
        continue;
      tile = (round + (cores[i] == 0 ? 2 : 0)) % TILES_PER_GROUP;
      push_vector(cores[i], SET_DIVSQRT, KIND_DIV, tile, start, EXPECT_ACCEPT);
      if (cores[i] == 0)
        push_custom(0, cfg_read_op(round % 3, random_below(TILES)), start + meet - CFG_LOAD_EDGE, EXPECT_ACCEPT);
      push_vector(cores[i], SET_FMA, KIND_MAIN, (tile + 1) % TILES_PER_GROUP, start + meet - (FMA_LATENCY - 1), EXPECT_ACCEPT);
    end
    drain(300);
    log_returns = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (cores[i] == 0 ? !core_zero : !others)
        continue;
      sources = cores[i] == 0 ? 3 : 2;
      seen = 0;
      for (int k = 0; k < return_total; k++)
        if (return_core[k] == cores[i] && return_present[k] >= start) begin
          if (return_cycle[k] <= start + meet || return_cycle[k] > start + meet + sources)
            fail($sformatf("core %0d: result of the request of cycle %0d shown in cycle %0d, outside cycles %0d to %0d",
                           cores[i], return_present[k], return_cycle[k], start + meet + 1, start + meet + sources));
          else
            seen |= 1 << (return_cycle[k] - start - meet - 1);
        end
      if (seen != (1 << sources) - 1)
        fail($sformatf("core %0d: %0d heads met in cycle %0d but were shown in cycles %b after it",
                       cores[i], sources, start + meet, seen));
    end
  end
endtask

// A core that breaks the tag rule. The block never compares tags, so two
// ops in flight with one tag both run and both return with it: from one
// tile in the order of its queue, from two tiles in either order.
task automatic twin_tags();
  int   cores [4] = '{5, 13, 22, 31};
  int   start;
  int   index;
  op_t  op;
  for (int round = 0; round < 6; round++) begin
    start = cycle + 3;
    for (int i = 0; i < 4; i++) begin
      if (round >= 4) begin
        index = next_vector(SET_DIVSQRT, cores[i], KIND_DIV);
        push_index(cores[i], SET_DIVSQRT, index, round % 4, start, EXPECT_ACCEPT);
        op = vector_op(vector_word(SET_FMA, next_vector(SET_FMA, cores[i], KIND_MAIN)), round % 4);
      end else begin
        index = next_vector(SET_FMA, cores[i], KIND_MAIN);
        push_index(cores[i], SET_FMA, index, round % 4, start, EXPECT_ACCEPT);
        if (round < 2)
          op = vector_op(vector_word(SET_FMA, next_vector(SET_FMA, cores[i], KIND_MAIN)), round % 4);
        else
          op = vector_op(vector_word(SET_FMA, index), (round + 1) % 4);
      end
      op.twin = 1'b1;
      push_custom(cores[i], op, start + 1, EXPECT_ACCEPT);
    end
    drain(300);
  end
  $display("ops that share a tag in flight both returned with it");
endtask

// ============================================================================
// divmix
// ============================================================================
task automatic run_divmix();
  int groups [2] = '{1, 3};
  int base;
  int core;
  int victim;
  load_vectors(SET_DIRECTED);
  load_vectors(SET_FMA);
  load_vectors(SET_RANDOM);
  load_vectors(SET_DIVSQRT);
  set_cores(100, 0);
  lone_divides();
  divider_classes();

  // Mixed divide, square root and FMA in one tile
  repeat (300) begin
    for (int g = 0; g < 2; g++)
      for (int port = 0; port < 4; port++) begin
        core = groups[g] * PORTS + port;
        if (source_count[core] < 2)
          if (random_below(2) == 0)
            push_vector(core, SET_DIVSQRT, KIND_DIV, 0, 0, EXPECT_ANY);
          else
            push_vector(core, SET_FMA, KIND_MAIN, 0, 0, EXPECT_ANY);
      end
    tick();
  end
  drain(1500);

  // Divides from two cores in one cycle and in consecutive cycles
  for (int trial = 0; trial < 9; trial++) begin
    base = cycle + 3;
    for (int g = 0; g < 2; g++) begin
      core = groups[g] * PORTS;
      push_vector(core + 4, SET_DIVSQRT, KIND_DIV, 1, base + (trial % 3 == 2 ? 1 : 0), EXPECT_ANY);
      push_vector(core + 5, SET_DIVSQRT, KIND_DIV, 1, base + (trial % 3 == 1 ? 1 : 0), EXPECT_ANY);
      if (trial >= 6)
        push_vector(core + 7, SET_FMA, KIND_MAIN, 1, base + 1, EXPECT_ANY);
    end
    wait_cycles(3 + trial % 4);
  end
  drain(1500);

  // A second divide two or three cycles after the first, from the same core
  // or another, finds the first in the input register or the divider
  for (int trial = 0; trial < 8; trial++) begin
    base = cycle + 3;
    for (int g = 0; g < 2; g++) begin
      core = groups[g] * PORTS;
      push_vector(core + 1, SET_DIVSQRT, KIND_DIV, 2, base, EXPECT_ACCEPT);
      push_vector(trial % 2 == 0 ? core + 1 : core + 3, SET_DIVSQRT, KIND_DIV, 2, base + 2 + trial / 4, EXPECT_NACK);
      push_vector(core + 2, SET_FMA, KIND_MAIN, 2, base + 1 + trial % 3, EXPECT_ACCEPT);
    end
    drain(400);
  end

  // Divides into a stalled tile and against a queue of three. Below four
  // tiles a group the victim moves to port 7 and its divides spare the
  // target, or its port runs dry and its heads there never wait. The
  // divide from port 7 would hold the target's pointer on that port while
  // it waits for div_ready, so the fillers on ports 0 to 2 win ahead of a
  // victim on port 6. A divide of the victim's own into the target is
  // replayed ahead of its other ops for up to 20 cycles.
  victim = TILES_PER_GROUP < 4 ? 7 : 6;
  clear_stalls();
  repeat (600) begin
    for (int g = 0; g < 2; g++) begin
      stall_feed(groups[g], victim, 2, 0, -1, TILES_PER_GROUP < 4);
      core = groups[g] * PORTS + 13 - victim;
      if (cycle % 20 == 0 && source_count[core] == 0)
        push_vector(core, SET_DIVSQRT, KIND_DIV, 2, 0, EXPECT_ANY);
    end
    tick();
  end
  // Shown below four tiles only, so the log at four stays as signed off
  for (int g = 0; g < 2; g++) begin
    if (TILES_PER_GROUP < 4)
      $display("tile %0d refused every request in %0d cycles", group_tile(groups[g], 2),
               stall_cycles[group_tile(groups[g], 2)]);
    if (stall_cycles[group_tile(groups[g], 2)] == 0)
      unreached($sformatf("tile %0d never refused a request, so the stall was not reached", group_tile(groups[g], 2)));
  end
  drain(2000);

  // Divides and square roots through every tile's divider
  repeat (800) begin
    for (int group = 0; group < group_total; group++)
      for (int port = 0; port < 4; port++)
        if (source_count[group * PORTS + port] == 0)
          push_vector(group * PORTS + port, SET_DIVSQRT, KIND_DIV, port, 0, EXPECT_ANY);
    tick();
  end
  drain(1000);

  // A quotient that waits while a steady FMA stream keeps the queue near full
  repeat (500) begin
    for (int g = 0; g < 2; g++) begin
      stall_feed(groups[g], 6, 3, 3, -1);
      core = groups[g] * PORTS + 2;
      if (cycle % 100 == 0)
        push_vector(core, SET_DIVSQRT, KIND_DIV, 3, 0, EXPECT_ANY);
    end
    tick();
  end
  drain(2000);
endtask

// ============================================================================
// queue_stall
// ============================================================================
// Each phase stalls one tile a group, so every tile is stalled twice, once
// with directed operands. A fifth core sends divides into the stalled tile,
// so quotients and FMA results meet a queue of three.
task automatic run_queue_stall();
  int target;
  int start;
  int step;
  int offset = 8;
  int burst = 0;
  int stalled [TILES];
  load_vectors(SET_DIRECTED);
  load_vectors(SET_FMA);
  load_vectors(SET_RANDOM);
  load_vectors(SET_DIVSQRT);
  set_cores(100, 0);
  lone_divides();
  for (int tile = 0; tile < tile_total; tile++)
    stalled[tile] = 0;
  for (int phase = 0; phase < 8; phase++) begin
    clear_stalls();
    repeat (450) begin
      for (int group = 0; group < group_total; group++) begin
        stall_feed(group, 7, (group + phase) % TILES_PER_GROUP, 1, phase < 4 ? SET_DIRECTED : -1);
        if (cycle % 9 == group && source_count[group * PORTS + 5] == 0)
          push_vector(group * PORTS + 5, SET_DIVSQRT, KIND_DIV, (group + phase) % TILES_PER_GROUP, 0, EXPECT_ANY);
      end
      tick();
    end
    for (int group = 0; group < group_total; group++) begin
      target = group_tile(group, (group + phase) % TILES_PER_GROUP);
      stalled[target] += stall_cycles[target];
    end
    drain(2000);
  end
  for (int tile = 0; tile < tile_total; tile++) begin
    if (!tile_built(tile))
      continue;
    $display("tile %0d refused every request in %0d cycles", tile, stalled[tile]);
    if (stalled[tile] == 0)
      unreached($sformatf("tile %0d never stalled", tile));
  end

  // Bursts that stall the pipe while it is full. The victim's divides go to
  // the other three tiles, and its quotients then hold its port while its
  // burst of four FMAs reaches the head of the target tile, which the
  // fillers keep full of ops whose special cases differ from their
  // neighbours'. The fillers pause before each burst so that the queue
  // starts low, and the burst offset sweeps over six cycles because the
  // divide latency is left to the implementation. In every other burst a
  // fifth core's divide enters the target tile while the fillers pause, so
  // its quotient is finished into a full queue and closes issue with S4
  // empty.
  sort_classes();
  for (int phase = 0; phase < 4; phase++) begin
    start = cycle;
    while (cycle < start + 2400) begin
      step = (cycle - start) % 32;
      if (step == 0) begin
        offset = 8 + burst % 6;
        burst++;
        for (int group = 0; group < group_total; group++) begin
          target = (group + phase) % TILES_PER_GROUP;
          for (int i = 0; i < TILES_PER_GROUP - 1; i++)
            push_vector(group * PORTS + 7, SET_DIVSQRT, KIND_DIV, (target + 1 + i) % TILES_PER_GROUP, cycle + 1 + i,
                        EXPECT_ANY);
          for (int i = 0; i < 4; i++)
            push_vector(group * PORTS + 7, SET_FMA, KIND_MAIN, target, cycle + offset + i, EXPECT_ANY);
          if (TILES_PER_GROUP < 4)
            for (int i = 0; i < 8; i++)
              push_vector(group * PORTS + 7, SET_FMA, KIND_MAIN, (target + 1 + i % (TILES_PER_GROUP - 1)) % TILES_PER_GROUP,
                          cycle + offset + 4 + i, EXPECT_ANY);
          if (burst % 2 == 0)
            push_vector(group * PORTS + 5, SET_DIVSQRT, KIND_DIV, target, cycle + offset - 6 + (burst / 6) % 4,
                        EXPECT_ANY);
        end
      end
      if (step < offset - 6 || step >= offset)
        for (int group = 0; group < group_total; group++)
          for (int port = 1; port < TILES_PER_GROUP; port++)
            feed_mixed(group * PORTS + port, (group + phase) % TILES_PER_GROUP, 1);
      tick();
    end
    drain(2000);
  end
  for (int tile = 0; tile < tile_total; tile++) begin
    if (!tile_built(tile))
      continue;
    $display("tile %0d: %0d requests checked against the ready rules, %0d with the queue full and S4 empty, %0d holds of a full pipe, %0d refused for a waiting quotient alone",
             tile, ready_checks[tile], full_idle_grants[tile], full_holds[tile], quotient_closes[tile]);
    if (full_idle_grants[tile] == 0)
      unreached($sformatf("tile %0d never took a request with its queue full and S4 empty", tile));
    if (full_holds[tile] == 0)
      unreached($sformatf("tile %0d never held with S2, S1 and its input register loaded", tile));
    if (quotient_closes[tile] == 0)
      unreached($sformatf("tile %0d never refused a request for a waiting quotient alone", tile));
  end
endtask

// ============================================================================
// fence
// ============================================================================
function automatic logic [15:0] random_mask(int bits);
  logic [15:0] mask = '0;
  for (int i = 0; i < bits; i++)
    mask[random_below(16)] = 1'b1;
  return mask;
endfunction

task automatic run_fence();
  int          start;
  int          grant_cycle;
  logic [15:0] mask;
  load_vectors(SET_DIRECTED);
  load_vectors(SET_RANDOM);
  load_vectors(SET_FMA);
  load_vectors(SET_DIVSQRT);
  replay_age_limit   = 5000;
  accepted_age_limit = 800;
  lone_divides();

  // Fence and unfence in mid-traffic
  set_cores(40, 0);
  core_rate[0] = 100;
  start = cycle + 10;
  for (int step = 0; step < 8; step++) begin
    mask = step % 4 == 3 ? 16'h0000 : random_mask(2 + step % 3);
    push_custom(0, cfg_fence_op(mask), start + step * 70, EXPECT_ANY);
    push_custom(0, cfg_read_op(2, 0), start + step * 70 + 20, EXPECT_ANY);
    push_custom(0, cfg_read_op(2, 0), start + step * 70 + 45, EXPECT_ANY);
    if (step % 2 == 1)
      push_custom(0, cfg_fence_op(mask | random_mask(1)), start + step * 70 + 50, EXPECT_ANY);
  end
  push_custom(0, cfg_fence_op(16'h0000), start + 8 * 70, EXPECT_ANY);
  while (cycle < start + 8 * 70) begin
    for (int core = 1; core < core_total; core++)
      if (source_count[core] < 2)
        if (random_below(8) == 0)
          push_vector(core, SET_DIVSQRT, KIND_DIV, random_below(4), 0, EXPECT_ANY);
        else
          push_vector(core, SET_RANDOM, KIND_MAIN, random_below(4), 0, EXPECT_ANY);
    tick();
  end
  set_cores(100, 0);
  drain(3000);

  // Mask written before, in and after the grant to an idle tile 5
  for (int delta = -3; delta <= 1; delta++) begin
    grant_cycle = cycle + 6;
    push_vector(12, SET_FMA, KIND_MAIN, 1, grant_cycle, delta >= -2 ? EXPECT_ACCEPT : EXPECT_NACK);
    push_custom(0, cfg_fence_op(16'h0020), grant_cycle + delta, EXPECT_ACCEPT);
    push_custom(0, cfg_read_op(2, 0), grant_cycle + 30, EXPECT_ACCEPT);
    push_custom(0, cfg_fence_op(16'h0000), grant_cycle + 45, EXPECT_ACCEPT);
    push_custom(0, cfg_read_op(2, 0), grant_cycle + 60, EXPECT_ACCEPT);
    drain(500);
  end

  // Fence cleared while tile 10 still drains a divide
  for (int variant = 0; variant < 3; variant++) begin
    start = cycle + 6;
    push_vector(20, SET_DIVSQRT, KIND_DIV, 2, start, EXPECT_ACCEPT);
    push_custom(0, cfg_fence_op(16'h0001 << group_tile(2, 2)), start + 1, EXPECT_ACCEPT);
    push_custom(0, cfg_fence_op(16'h0000), start + 3 + variant * 3, EXPECT_ANY);
    push_custom(0, cfg_read_op(2, 0), start + 14, EXPECT_ANY);
    for (int op = 0; op < 40; op++)
      push_vector(21, SET_FMA, KIND_MAIN, 2, start + 2 + op, EXPECT_ANY);
    drain(800);
  end

  // Set, clear, set and clear of tile 6 back to back, with FMAs and a
  // divide streaming to it, with and without status reads between
  for (int variant = 0; variant < 2; variant++) begin
    start = cycle + 4;
    for (int step = 0; step < 4; step++) begin
      push_custom(0, cfg_fence_op(step % 2 == 0 ? 16'h0001 << group_tile(1, 2) : 16'h0000), start + step, EXPECT_ANY);
      if (variant == 1)
        push_custom(0, cfg_read_op(2, 0), start + step, EXPECT_ANY);
    end
    push_vector(13, SET_DIVSQRT, KIND_DIV, 2, start + 3, EXPECT_ANY);
    for (int op = 0; op < 60; op++) begin
      push_vector(10, SET_FMA, KIND_MAIN, 2, start + op, EXPECT_ANY);
      push_vector(11, SET_RANDOM, KIND_MAIN, 2, start + 2 * op, EXPECT_ANY);
    end
    drain(1000);
  end

  // Core 0 fills all but one of its tags with replays to the tile it
  // fenced and must still send the packets that read and clear the fence
  start = cycle + 4;
  push_custom(0, cfg_fence_op(16'h0002), start, EXPECT_ACCEPT);
  for (int op = 0; op < TAGS - 1; op++)
    push_vector(0, SET_FMA, KIND_MAIN, 1, start + 12, EXPECT_ANY);
  push_custom(0, cfg_read_op(2, 0), start + 12, EXPECT_ANY);
  push_custom(0, cfg_fence_op(16'h0000), start + 12, EXPECT_ANY);
  drain(1000);

  // Fence of stalled tiles whose quotients wait for queue room, with the
  // status word read back to back while they drain
  for (int round = 0; round < 4; round++) begin
    mask = '0;
    for (int group = 0; group < group_total; group++)
      mask[group_tile(group, (group + round + 1) % 4)] = 1'b1;
    start = cycle + 120;
    push_custom(0, cfg_fence_op(mask), start, EXPECT_ACCEPT);
    for (int read = 0; read < 8; read++)
      push_custom(0, cfg_read_op(2, 0), start + 1, EXPECT_ANY);
    push_custom(0, cfg_fence_op(16'h0000), start + 90, EXPECT_ANY);
    for (int read = 0; read < 3; read++)
      push_custom(0, cfg_read_op(2, 0), start + 91, EXPECT_ANY);
    repeat (300) begin
      for (int group = 0; group < group_total; group++) begin
        stall_feed(group, 7, (group + round + 1) % 4, 1, -1);
        if (cycle % 12 == 0 && source_count[group * PORTS + 4] == 0)
          push_vector(group * PORTS + 4, SET_DIVSQRT, KIND_DIV, (group + round + 1) % 4, 0, EXPECT_ANY);
      end
      tick();
    end
    drain(2000);
  end
  $display("%0d replays met a fence and were NACKed", fence_replay_nacks);
  if (fence_replay_nacks == 0)
    fail("no replay met a fence");
endtask

// ============================================================================
// config
// ============================================================================
function automatic op_t foreign_cfg_op(int core, logic [4:0] opcode, int tile);
  op_t op = undefined_op(core, tile);
  op.opcode = opcode;
  op.rm     = 3'(random_below(5));
  return op;
endfunction

task automatic run_config();
  int start;
  int core;
  load_vectors(SET_RANDOM);
  load_vectors(SET_FMA);

  // Counters after colliding traffic
  for (int i = 1; i < 16; i++) begin
    core_rate[i]    = 60;
    replay_delay[i] = i % 3;
  end
  repeat (200) begin
    for (int i = 1; i < 16; i++)
      feed(i, SET_RANDOM, KIND_MAIN, -1, 2);
    tick();
  end
  set_cores(100, 0);
  drain(1500);
  read_all_counters();

  // Back-to-back packets, the second NACKed while busy
  start = cycle + 3;
  push_custom(0, cfg_read_op(2, 0), start, EXPECT_ACCEPT);
  push_custom(0, cfg_read_op(0, 3), start + 1, EXPECT_NACK);
  drain(200);
  start = cycle + 3;
  push_custom(0, cfg_fence_op(16'h0F0F), start, EXPECT_ACCEPT);
  push_custom(0, cfg_read_op(2, 0), start + 1, EXPECT_NACK);
  push_custom(0, cfg_fence_op(16'h0000), start + 2, EXPECT_ANY);
  drain(200);

  // Busy clears at the edge that takes the response
  start = cycle + 3;
  push_custom(0, cfg_read_op(1, 7), start, EXPECT_ACCEPT);
  push_custom(0, cfg_read_op(2, 0), start + CFG_LATENCY - 1, EXPECT_ACCEPT);
  drain(200);
  start = cycle + 3;
  push_custom(0, cfg_read_op(0, 9), start, EXPECT_ACCEPT);
  push_custom(0, cfg_read_op(3, 9), start + CFG_LATENCY - 2, EXPECT_NACK);
  drain(200);

  // Reads while core 0 streams FMAs and its group collides
  for (int i = 1; i < 8; i++)
    core_rate[i] = 50;
  start = cycle + 2;
  for (int op = 0; op < 240; op++)
    if (op % 12 == 5 || op % 12 == 6)
      push_custom(0, cfg_read_op(random_below(4), random_below(8)), start + op, EXPECT_ANY);
    else if (op % 12 == 11)
      push_custom(0, cfg_fence_op(16'h0000), start + op, EXPECT_ANY);
    else
      push_vector(0, SET_FMA, KIND_MAIN, op % 4, start + op, EXPECT_ANY);
  while (source_count[0] != 0) begin
    for (int i = 1; i < 8; i++)
      feed(i, SET_RANDOM, KIND_MAIN, -1, 2);
    tick();
  end
  set_cores(100, 0);
  drain(1500);

  // Configuration opcodes from other cores are undefined tile operations
  for (int i = 0; i < 62; i++) begin
    core = 1 + i % 31;
    push_custom(core, foreign_cfg_op(core, i < 31 ? OP_CFG_FENCE : OP_CFG_READ, random_below(4)), 0, EXPECT_ANY);
  end
  drain(500);
endtask

// ============================================================================
// reset
// ============================================================================

// Quiet reset of low_cycles with requests around it. Cores 5 and 6 present
// on the last edges that are arbitrated normally and in reset; cores 1 and
// 14 in the last NACKed cycle; cores 2 and 17 in the first cycle arbitrated
// normally again; cores 0, 15, 16 and 31 in the first cycle after the
// internal reset ends.
task automatic reset_episode(int low_cycles, int core0_packet);
  int first_edge;
  int margin = 3;
  int low_edge = cycle + 1 + margin;
  int open_cycle = low_edge + low_cycles + 2;
  push_vector(3, SET_FMA, KIND_MAIN, 3, low_edge - 2, EXPECT_ACCEPT);
  push_custom(0, cfg_read_op(2, 0), low_edge - 1, EXPECT_ACCEPT);
  push_vector(5, SET_FMA, KIND_MAIN, 1, low_edge + 1, EXPECT_ACCEPT);
  push_vector(6, SET_FMA, KIND_MAIN, 2, low_edge + 2, EXPECT_NACK);
  push_vector(1, SET_FMA, KIND_MAIN, 3, open_cycle - 1, EXPECT_NACK);
  push_vector(14, SET_FMA, KIND_MAIN, 2, open_cycle - 1, EXPECT_NACK);
  push_vector(2, SET_FMA, KIND_MAIN, 1, open_cycle, EXPECT_ACCEPT);
  push_vector(17, SET_FMA, KIND_MAIN, 1, open_cycle, EXPECT_ACCEPT);
  if (core0_packet == 0)
    push_vector(0, SET_FMA, KIND_MAIN, 0, open_cycle + 1, EXPECT_ACCEPT);
  else if (core0_packet == 1)
    push_custom(0, cfg_fence_op(16'h1008), open_cycle + 1, EXPECT_ACCEPT);
  else
    push_custom(0, cfg_read_op(2, 0), open_cycle + 1, EXPECT_ACCEPT);
  push_vector(15, SET_FMA, KIND_MAIN, 3, open_cycle + 1, EXPECT_ACCEPT);
  push_vector(16, SET_FMA, KIND_MAIN, 0, open_cycle + 1, EXPECT_ACCEPT);
  push_vector(31, SET_FMA, KIND_MAIN, 3, open_cycle + 1, EXPECT_ACCEPT);
  wait_cycles(margin);
  pulse_reset(low_cycles, first_edge);
  $display("core_rst_n low at edges %0d to %0d, internal reset in cycles %0d to %0d",
           first_edge, first_edge + low_cycles - 1, first_edge + RESET_DEPTH - 1, first_edge + low_cycles + 2);
  if (first_edge != low_edge)
    fail($sformatf("reset began at edge %0d, planned %0d", first_edge, low_edge));
  drain(600);
endtask

// Divides still in the divider when core_rst_n falls are dropped. Divides
// presented in the first cycle after the internal reset ends find the
// divider ready and return at the stated count.
task automatic reset_during_divide(int low_cycles);
  int first_edge;
  int margin = 14;
  int low_edge = cycle + 1 + margin;
  int open_cycle = low_edge + low_cycles + 2;
  for (int group = 0; group < group_total; group++) begin
    push_vector(group * PORTS + 1, SET_DIVSQRT, KIND_DIV, group, low_edge - 12, EXPECT_ACCEPT);
    push_vector(group * PORTS + 2, SET_DIVSQRT, KIND_DIV, group, open_cycle, EXPECT_ACCEPT);
  end
  wait_cycles(margin);
  strict_divider = 1'b1;
  pulse_reset(low_cycles, first_edge);
  if (first_edge != low_edge)
    fail($sformatf("reset began at edge %0d, planned %0d", first_edge, low_edge));
  drain(300);
  strict_divider = 1'b0;
  $display("divides dropped by a reset at edge %0d, and divides presented in cycle %0d returned after %0d cycles",
           low_edge, open_cycle, DIVIDER_LATENCY);
endtask

task automatic run_reset();
  int first_edge;
  load_vectors(SET_DIRECTED);
  load_vectors(SET_RANDOM);
  load_vectors(SET_FMA);
  load_vectors(SET_DIVSQRT);
  set_cores(100, 0);
  lone_divides();

  // Reset in mid-traffic with results in every queue
  repeat (250) begin
    for (int group = 0; group < group_total; group++)
      stall_feed(group, 7, group, 1, -1);
    for (int group = 0; group < group_total; group++)
      for (int port = 4; port < 7; port++)
        feed(group * PORTS + port, SET_RANDOM, KIND_ANY, -1, 2);
    if (cycle % 50 == 0 && source_count[0] == 0)
      push_custom(0, cfg_read_op(random_below(3), random_below(TILES)), 0, EXPECT_ANY);
    tick();
  end
  core_rst_n = 1'b0;
  repeat (3) begin
    for (int group = 0; group < group_total; group++)
      stall_feed(group, 7, group, 1, -1);
    tick();
  end
  core_rst_n = 1'b1;
  repeat (150) begin
    for (int group = 0; group < group_total; group++)
      stall_feed(group, 7, group, 1, -1);
    tick();
  end
  drain(2000);

  // Requests at the edges of quiet resets
  reset_episode(RESET_MIN_LOW, 0);
  reset_episode(3, 1);
  push_custom(0, cfg_read_op(2, 0), 0, EXPECT_ANY);
  push_custom(0, cfg_fence_op(16'h0000), 0, EXPECT_ANY);
  drain(300);
  reset_episode(5, 2);

  reset_during_divide(RESET_MIN_LOW);
  reset_during_divide(4);

  // A pulse under the minimum low time, then a full reset
  short_pulse_expected = 1'b1;
  checks_on = 1'b0;
  pulse_reset(1, first_edge);
  wait_cycles(8);
  if (short_pulses_caught != 1)
    fail($sformatf("the minimum low time check caught %0d short pulses, expected 1", short_pulses_caught));
  else
    $display("short reset pulse at edge %0d caught by the minimum low time check", first_edge);
  short_pulse_expected = 1'b0;
  checks_resume_on_reset = 1'b1;
  pulse_reset(3, first_edge);
  wait_cycles(RESET_DEPTH + 3);
  checks_resume_on_reset = 1'b0;
  if (!checks_on)
    fail("checks did not resume after the full reset");
  repeat (150) begin
    for (int core = 1; core < core_total; core++)
      feed(core, SET_RANDOM, KIND_MAIN, -1, 1);
    tick();
  end
  drain(1500);
endtask

// ============================================================================
// arbiter_fairness
// ============================================================================

// A core that replays every R cycles against k cores that present every
// cycle is NACKed at most ceil(k/R) times: each grant moves the pointer to
// the next flagged port, so it reaches the replaying port within k grants
// and holds there until that port presents again.
task automatic run_arbiter_fairness();
  int streamer_first [4] = '{0, 8, 16, 24};
  int streamer_count [4] = '{2, 7, 3, 2};
  int replayer       [4] = '{2, 15, 19, 27};
  int period         [4] = '{4, 4, 3, 6};
  int bound          [4];
  int tile;
  int core;
  load_vectors(SET_FMA);
  set_cores(100, 0);
  for (int group = 0; group < group_total; group++) begin
    bound[group] = (streamer_count[group] + period[group] - 1) / period[group];
    replay_delay[replayer[group]] = period[group] - 2;
    strict_tile[group_tile(group, group)] = 1'b1;
    max_nacks[replayer[group]] = 0;
  end
  repeat (600) begin
    for (int group = 0; group < group_total; group++) begin
      tile = group;
      for (int i = 0; i < streamer_count[group]; i++) begin
        core = group == 3 && i == 0 ? 31 : streamer_first[group] + i;
        feed(core, SET_FMA, KIND_MAIN, tile, 2);
      end
      core = replayer[group];
      if (core_quiet[core])
        push_vector(core, SET_FMA, KIND_MAIN, tile, cycle + 1 + random_below(3), EXPECT_ANY);
    end
    tick();
  end
  drain(1000);
  clear_strict();
  for (int group = 0; group < group_total; group++) begin
    $display("core %0d replaying every %0d cycles against %0d cores: at most %0d NACKs, bound %0d",
             replayer[group], period[group], streamer_count[group], max_nacks[replayer[group]], bound[group]);
    assert (max_nacks[replayer[group]] <= bound[group])
      else $error("core %0d NACKed %0d times in a row", replayer[group], max_nacks[replayer[group]]);
    if (max_nacks[replayer[group]] == 0)
      fail($sformatf("core %0d was never NACKed, so the case was not reached", replayer[group]));
  end

  // Replays timed against the tile's ready signals, each case run alone
  load_vectors(SET_DIVSQRT);
  replays_against_issue_ready();
  replays_against_divider(1'b0);
  replays_against_divider(1'b1);
  oldest_first_across_tiles();
  newer_ops_between_divides();
  oldest_first_pointers();
endtask

// A refused request of the core waits for its replay. C and D present no new
// request while one does, as a core must that needs a bound for every
// request.
function automatic bit refused_waiting(int core);
  for (int tag = 0; tag < TAGS; tag++)
    if (slot_state[core][tag] inside {SLOT_SENT, SLOT_REPLAY} && slot_nacks[core][tag] > 0)
      return 1'b1;
  return 1'b0;
endfunction

// Watch of one port of one tile over one case
function automatic void watch_begin(int group, int tile, int port);
  watch_tile        = group_tile(group, tile % TILES_PER_GROUP);
  watch_port        = port;
  watch_accepts     = 0;
  watch_at_pointer  = 0;
  watch_away        = 0;
  watch_ahead       = 0;
  watch_max_pointer = 0;
  watch_max_away    = 0;
  watch_max_ahead   = 0;
endfunction

// The watched port was refused at least once and accepted at least once.
// Between two of its grants, at most seven other ports were granted at the
// pointer while it was flagged, and it was refused at most POINTER_REFUSALS
// times at the pointer.
// A case built for 4 tiles a group is listed as not reached at 2 or 3.
function automatic void watch_end(string name, int refusal_limit, bit four_tiles);
  int core = (watch_tile / 4) * PORTS + watch_port;
  watch_fold(1'b0);
  $display("%s: core %0d accepted %0d times, refused at most %0d times at the pointer and %0d away from it, %0d grants at the pointer ahead of it",
           name, core, watch_accepts, watch_max_pointer, watch_max_away, watch_max_ahead);
  if (watch_accepts == 0)
    fail($sformatf("%s: core %0d was never accepted at tile %0d", name, core, watch_tile));
  if (watch_max_pointer + watch_max_away == 0 && four_tiles && TILES_PER_GROUP < 4)
    $display("NOT REACHED [%s]: %s: core %0d was never refused", test_name, name, core);
  else if (watch_max_pointer + watch_max_away == 0)
    fail($sformatf("%s: core %0d was never refused, so the case was not reached", name, core));
  assert (watch_max_pointer <= POINTER_REFUSALS)
    else $error("%s: core %0d refused %0d times at the pointer", name, core, watch_max_pointer);
  assert (watch_max_ahead <= 7)
    else $error("%s: %0d ports granted at the pointer ahead of core %0d", name, watch_max_ahead, core);
  assert (watch_max_pointer + watch_max_away <= refusal_limit)
    else $error("%s: core %0d refused %0d times between two grants, over the case's limit of %0d",
                name, core, watch_max_pointer + watch_max_away, refusal_limit);
  watch_tile = -1;
  watch_port = -1;
endfunction

// Core 1 keeps tile 0's queue near full, so that its issue_ready is high in
// every second cycle, and core 3 presents one FMA, and replays it at once,
// so that it is arbitrated only in the cycles in which issue_ready is low.
// Without the reservation of the tile for the port at the pointer, core 1
// wins every cycle in which the tile can take an op and core 3 is never
// accepted. Cycle 0 is core 1's first presentation.
task automatic replays_against_issue_ready();
  int start;
  int alternate = 0;
  drain(300);
  set_cores(100, 0);
  watch_begin(0, 0, 3);
  start = cycle + 2;
  for (int tile = 1; tile < 4; tile++)
    push_vector(1, SET_DIVSQRT, KIND_DIV, tile, start + tile - 1, EXPECT_ANY);
  for (int i = 3; i < 15; i++)
    push_vector(1, SET_FMA, KIND_MAIN, 0, start + i, EXPECT_ANY);
  push_vector(3, SET_FMA, KIND_MAIN, 0, start + 60, EXPECT_ANY);
  while (cycle < start + 2000) begin
    if (source_count[1] < 2) begin
      push_vector(1, SET_FMA, KIND_MAIN, alternate, 0, EXPECT_ANY);
      alternate = 1 - alternate;
    end
    tick();
  end
  drain(500);
  // Core 3 reaches the pointer at its first refusal
  watch_end("replays against issue_ready", 1 + POINTER_REFUSALS, 1'b1);
endtask

// Core B presents a divide to one tile in every cycle and replays at once.
// Core A presents its one divide two cycles after each cycle in which the
// divider was granted, every 19 cycles, when div_ready is low. In the third
// case core D, the port after A, takes the divider in place of B, with a
// divide presented so that it is arbitrated in the cycle in which div_ready
// rises and an FMA in every other cycle, and core C presents an FMA in every
// cycle and replays at once, and C and D present no new request while one of
// theirs waits for its replay. Without the reservation of the divider for the
// port at the pointer, A is never accepted, and in the third case the
// pointer holds on A while D wins every cycle and C is never accepted.
task automatic replays_against_divider(bit third);
  int group = 1;
  int tile = 1;
  int port_b = 2;
  int port_a = 5;
  int port_d = 6;
  int port_c = 0;
  int base = group * PORTS;
  int divider_port = third ? port_d : port_b;
  int first_grant = -1;
  int next_divide = -1;
  int finish;
  drain(300);
  set_cores(100, 0);
  replay_delay[base + port_a] = 17;
  watch_begin(group, tile, third ? port_c : port_a);
  if (third)
    push_vector(base + port_d, SET_DIVSQRT, KIND_DIV, tile, cycle + 1, EXPECT_ANY);
  finish = cycle + 3000;
  while (cycle < finish) begin
    if (!third && source_count[base + port_b] < 2)
      push_vector(base + port_b, SET_DIVSQRT, KIND_DIV, tile, 0, EXPECT_ANY);
    if (third) begin
      if (source_count[base + port_c] == 0 && !refused_waiting(base + port_c))
        push_vector(base + port_c, SET_FMA, KIND_MAIN, tile, 0, EXPECT_ANY);
      if (source_count[base + port_d] == 0 && !refused_waiting(base + port_d))
        push_vector(base + port_d, cycle + 1 == next_divide ? SET_DIVSQRT : SET_FMA,
                    cycle + 1 == next_divide ? KIND_DIV : KIND_MAIN, tile, cycle + 1, EXPECT_ANY);
    end
    tick();
    // A divide accepted now was granted in the previous cycle
    if (req_accept[base + divider_port] === 1'b1 &&
        is_div(slot_op[base + divider_port][sent_tag[base + divider_port][(cycle + 2) % 4]].opcode,
               slot_op[base + divider_port][sent_tag[base + divider_port][(cycle + 2) % 4]].rm)) begin
      next_divide = cycle + 17;
      if (first_grant < 0) begin
        first_grant = cycle - 1;
        push_vector(base + port_a, SET_DIVSQRT, KIND_DIV, tile, cycle + 1, EXPECT_ANY);
      end
    end
  end
  set_cores(100, 0);
  drain(1000);
  if (first_grant < 0)
    fail("the divider was never granted, so the case was not reached");
  // A reaches the pointer after one port. In the third case C waits at most
  // for A, which keeps the pointer for at most two of its 19-cycle periods,
  // and then for D, which presents in every cycle and keeps the divider for
  // at most KEEP_LIMIT cycles.
  if (third)
    watch_end("replays against the divider, third core", 2 * 19 + KEEP_LIMIT, 1'b0);
  else
    watch_end("replays against the divider", 2 + POINTER_REFUSALS, 1'b0);
endtask

// ============================================================================
// workload
// ============================================================================
task automatic run_workload();
  int   start;
  int   offset = -1;
  int   latency;
  int   window = 2400;
  real  rate;
  int   streamer [16];
  load_vectors(SET_FMA);
  set_cores(100, 0);
  strict_latency = 1'b1;
  for (int tile = 0; tile < tile_total; tile++)
    strict_tile[tile] = 1'b1;

  // Lone FMA: decision offset and latency
  start = cycle + 2;
  push_vector(1, SET_FMA, KIND_MAIN, 0, start, EXPECT_ACCEPT);
  wait_until(start);
  for (int i = 1; i <= DECISION_LIMIT + 2 && offset < 0; i++) begin
    tick();
    if (req_accept[1] === 1'b1 || req_nack[1] === 1'b1)
      offset = cycle - start;
  end
  drain(100);
  latency = last_latency[1];
  assert (offset >= 0 && offset <= DECISION_LIMIT)
    else $error("decision offset %0d over the limit of %0d", offset, DECISION_LIMIT);
  assert (latency <= LATENCY_LIMIT)
    else $error("uncontended FMA latency %0d over the limit of %0d", latency, LATENCY_LIMIT);
  if (offset != DECISION_OFFSET)
    fail($sformatf("decision offset %0d, expected %0d", offset, DECISION_OFFSET));
  if (latency != FMA_LATENCY)
    fail($sformatf("uncontended FMA latency %0d, expected %0d", latency, FMA_LATENCY));

  // One core for each built tile, streaming to it alone
  for (int tile = 0; tile < tile_total; tile++)
    streamer[tile] = (tile / 4) * PORTS + (tile % 4) * 2 + (tile / 4) % 2;
  window_first = cycle + 40;
  window_last  = window_first + window - 1;
  grants_in_window = 0;
  while (cycle <= window_last) begin
    for (int tile = 0; tile < tile_total; tile++)
      if (tile_built(tile))
        feed(streamer[tile], SET_FMA, KIND_MAIN, tile % 4, 2);
    tick();
  end
  drain(200);
  rate = real'(grants_in_window) / real'(window);
  $display("FIGURE fma_per_cycle %.3f", rate);
  $display("FIGURE fma_latency_cycles %0d", latency);
  $display("FIGURE ack_offset_cycles %0d", offset);
  if (rate < real'(FMA_PER_CYCLE))
    fail($sformatf("sustained rate %.3f FMAs a cycle, under %0d", rate, FMA_PER_CYCLE));
  strict_latency = 1'b0;
  clear_strict();
endtask

// ============================================================================
// undefined_ops
// ============================================================================

// Undefined opcodes, configuration opcodes from cores 1 to 31 and reserved
// rounding modes, FDIV and FSQRT included, all run in the main pipe at the
// FMA latency.
task automatic run_undefined_ops();
  int core;
  set_cores(100, 0);
  strict_latency = 1'b1;
  for (int tile = 0; tile < tile_total; tile++)
    strict_tile[tile] = 1'b1;
  for (int round = 0; round < 2; round++) begin
    repeat (80) begin
      for (int tile = 0; tile < tile_total; tile++) begin
        core = (tile / 4) * PORTS + (tile % 4) + 4 * round;
        if (source_count[core] < 2)
          push_custom(core, undefined_op(core, tile % 4), 0, EXPECT_ANY);
      end
      tick();
    end
    drain(300);
  end
  strict_latency = 1'b0;
  clear_strict();
  repeat (200) begin
    for (int i = 0; i < core_total; i++)
      if (source_count[i] < 2 && random_below(2) == 0)
        push_custom(i, undefined_op(i, random_below(4)), 0, EXPECT_ANY);
    tick();
  end
  drain(1000);
endtask

// Cores X (1) and Y (3) replay only their oldest refused request and send
// new ones in between, V (6), W_A (0) and W_B (2) replay at once, and every
// request is a divide to tile A (req_tile 0) or B (1). X's newest request
// keeps A's divider while X replays only its oldest, at B, and Y's keeps B's
// while Y replays only its oldest, at A. Without the lapse of an idle keep
// neither divider is granted again. Cycle 0 is V's first presentation.
task automatic oldest_first_across_tiles();
  int start;
  int finish;
  drain(300);
  set_cores(100, 0);
  oldest_only[1] = 1'b1;
  oldest_only[3] = 1'b1;
  start = cycle + 2;
  push_vector(6, SET_DIVSQRT, KIND_DIV, 0, start, EXPECT_ANY);
  push_vector(6, SET_DIVSQRT, KIND_DIV, 1, start + 1, EXPECT_ANY);
  push_vector(0, SET_DIVSQRT, KIND_DIV, 0, start + 1, EXPECT_ANY);
  push_vector(2, SET_DIVSQRT, KIND_DIV, 1, start + 2, EXPECT_ANY);
  push_vector(1, SET_DIVSQRT, KIND_DIV, 1, start + 3, EXPECT_ANY);
  push_vector(1, SET_DIVSQRT, KIND_DIV, 0, start + 4, EXPECT_ANY);
  push_vector(1, SET_DIVSQRT, KIND_DIV, 0, start + 22, EXPECT_ANY);
  push_vector(3, SET_DIVSQRT, KIND_DIV, 0, start + 3, EXPECT_ANY);
  push_vector(3, SET_DIVSQRT, KIND_DIV, 1, start + 4, EXPECT_ANY);
  push_vector(3, SET_DIVSQRT, KIND_DIV, 1, start + 22, EXPECT_ANY);
  finish = start + 400;
  while (cycle < finish && (cycle < start + 30 || !bench_quiet))
    tick();
  $display("oldest first across tiles: %0d keeps lapsed, all ops %s by cycle %0d of the case",
           keep_lapses, bench_quiet ? "returned" : "NOT returned", cycle - start);
  if (!bench_quiet)
    fail("oldest first across tiles: the six cores' divides did not all return within 400 cycles");
  if (keep_lapses == 0 && TILES_PER_GROUP == 4)
    fail("oldest first across tiles: no keep lapsed, so the case was not reached");
  oldest_only[1] = 1'b0;
  oldest_only[3] = 1'b0;
endtask

// Core Z (5) presents a divide to tile 0 in every cycle and replays at once.
// Core X (1) presents one divide d in cycle 2, replays it oldest first at
// each NACK, and presents a new FMA to tile 0 in every other cycle. Without
// the divider kept until X is granted a divide, each grant of X's FMAs ends
// the keep, Z takes the divider every time it frees and d is never granted.
task automatic newer_ops_between_divides();
  int start;
  int finish;
  int divide_tag = -1;
  int divide_nacks = 0;
  bit divide_done = 1'b0;
  drain(300);
  set_cores(100, 0);
  oldest_only[1] = 1'b1;
  start = cycle + 2;
  push_vector(1, SET_DIVSQRT, KIND_DIV, 0, start + 2, EXPECT_ANY);
  finish = start + 2500;
  while (cycle < finish) begin
    if (source_count[5] < 2)
      push_vector(5, SET_DIVSQRT, KIND_DIV, 0, 0, EXPECT_ANY);
    if (cycle >= start + 2 && source_count[1] < 2)
      push_vector(1, SET_FMA, KIND_MAIN, 0, 0, EXPECT_ANY);
    tick();
    if (divide_tag < 0 && cycle == start + 2)
      for (int tag = 0; tag < TAGS; tag++)
        if (slot_state[1][tag] == SLOT_SENT && slot_present[1][tag] == start + 2)
          divide_tag = tag;
    if (divide_tag >= 0 && !divide_done) begin
      divide_nacks = slot_nacks[1][divide_tag];
      divide_done  = slot_state[1][divide_tag] inside {SLOT_ACCEPTED, SLOT_FREE};
    end
  end
  set_cores(100, 0);
  drain(1000);
  oldest_only[1] = 1'b0;
  $display("newer ops between divides: core 1's divide %s after %0d refusals",
           divide_done ? "accepted" : "NOT accepted", divide_nacks);
  if (divide_tag < 0)
    fail("newer ops between divides: core 1's divide was not presented in cycle 2");
  else if (!divide_done)
    fail("newer ops between divides: core 1's divide was not accepted within 2,500 cycles");
  else if (divide_nacks == 0)
    fail("newer ops between divides: core 1's divide was never refused, so the case was not reached");
  assert (divide_nacks <= REQUEST_REFUSALS)
    else $error("newer ops between divides: core 1's divide refused %0d times", divide_nacks);
endtask

// FMAs only, from reset, in group 0 with tiles X (req_tile 0) and Y (1).
// Cores A (0) and C (4) replay only their oldest refused request, A's at Y
// and C's at X, while each has a newer request refused at the other tile,
// where it is flagged at the pointer. B (1) then presents to X and D (5) to
// Y in every cycle, and come first from those pointers. Without the lapse
// of the pointer's hold on a port that presents nothing, A and C are never
// accepted. Cycle k below is the arbitration cycle of the case.
task automatic oldest_first_pointers();
  int first_edge;
  int start;
  int finish;
  drain(300);
  set_cores(100, 0);
  pulse_reset(2, first_edge);
  wait_cycles(8);
  oldest_only[0] = 1'b1;
  oldest_only[4] = 1'b1;
  replay_delay[6] = 1;
  replay_delay[2] = 1;
  start = cycle + 2;
  // k = 1: B and E to X, A and G to Y
  push_vector(1, SET_FMA, KIND_MAIN, 0, start, EXPECT_ANY);
  push_vector(6, SET_FMA, KIND_MAIN, 0, start, EXPECT_ANY);
  push_vector(0, SET_FMA, KIND_MAIN, 1, start, EXPECT_ANY);
  push_vector(2, SET_FMA, KIND_MAIN, 1, start, EXPECT_ANY);
  // k = 2: B and C to X, D and A to Y
  push_vector(1, SET_FMA, KIND_MAIN, 0, start + 1, EXPECT_ANY);
  push_vector(4, SET_FMA, KIND_MAIN, 0, start + 1, EXPECT_ANY);
  push_vector(5, SET_FMA, KIND_MAIN, 1, start + 1, EXPECT_ANY);
  push_vector(0, SET_FMA, KIND_MAIN, 1, start + 1, EXPECT_ANY);
  // k = 3: H and A to X, I and C to Y; k = 4: E, G, A and C replay
  push_vector(7, SET_FMA, KIND_MAIN, 0, start + 2, EXPECT_ANY);
  push_vector(0, SET_FMA, KIND_MAIN, 0, start + 2, EXPECT_ANY);
  push_vector(3, SET_FMA, KIND_MAIN, 1, start + 2, EXPECT_ANY);
  push_vector(4, SET_FMA, KIND_MAIN, 1, start + 2, EXPECT_ANY);
  finish = start + 400;
  while (cycle < finish) begin
    if (cycle >= start + 3) begin
      if (source_count[1] == 0)
        push_vector(1, SET_FMA, KIND_MAIN, 0, 0, EXPECT_ANY);
      if (source_count[5] == 0)
        push_vector(5, SET_FMA, KIND_MAIN, 1, 0, EXPECT_ANY);
    end
    tick();
  end
  $display("oldest first pointers: A %s, C %s after 400 cycles of the case, %0d keeps or holds lapsed",
           refused_waiting(0) ? "still refused" : "served", refused_waiting(4) ? "still refused" : "served",
           keep_lapses);
  if (refused_waiting(0) || refused_waiting(4))
    fail("oldest first pointers: core 0 or core 4 still refused while cores 1 and 5 stream");
  oldest_only[0] = 1'b0;
  oldest_only[4] = 1'b0;
  set_cores(100, 0);
  drain(1000);
endtask
