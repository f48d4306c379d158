// ============================================================================
// smelt_fpu_tb.sv  Self-checking testbench of the FPU pool
// ============================================================================

module smelt_fpu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, encodings and limits
  // ==========================================================================
  localparam int CORES           = 32;
  localparam int PORTS           = 8;
  localparam int GROUPS          = 4;
  localparam int TILES           = 16;
`ifdef SMELT_TILES_PER_GROUP
  localparam int TILES_PER_GROUP = `SMELT_TILES_PER_GROUP;
`else
  localparam int TILES_PER_GROUP = 4;
`endif
  localparam int TAGS            = 32;
  localparam int FMA_PER_CYCLE   = GROUPS * TILES_PER_GROUP;

  // Tiles 4g+t with t at or above TILES_PER_GROUP are not built
  localparam logic [15:0] MISSING_TILES = {GROUPS{4'b1111 << TILES_PER_GROUP}};

  localparam int DECISION_OFFSET = 2;
  localparam int DECISION_LIMIT  = 4;
  localparam int FMA_LATENCY     = 8;
  localparam int LATENCY_LIMIT   = 14;
  localparam int DIVIDER_LATENCY = 20;
  // A kept tile or divider can take the port's op within KEEP_LIMIT cycles,
  // a port at the pointer is refused at most POINTER_REFUSALS times, and a
  // request replayed within 23 cycles of each NACK REQUEST_REFUSALS times
  localparam int KEEP_LIMIT       = 72;
  localparam int POINTER_REFUSALS = 145;
  localparam int REQUEST_REFUSALS = 73;
  localparam int HEAD_WAIT       = TILES_PER_GROUP;
  localparam int HEAD_WAIT_CORE0 = TILES_PER_GROUP + 1;
  localparam int CFG_LOAD_EDGE   = 8;
  localparam int CFG_LATENCY     = CFG_LOAD_EDGE + 1;
  localparam int CFG_LATENCY_MAX = CFG_LOAD_EDGE + HEAD_WAIT_CORE0;
  localparam int SAMPLE_FIRST    = 2;
  localparam int SAMPLE_LAST     = 7;
  localparam int RESET_MIN_LOW   = 2;
  localparam int RESET_DEPTH     = 4;

  localparam int VECTOR_DEPTH    = 8192;
  localparam int SOURCE_DEPTH    = 256;
  localparam int CUSTOM_DEPTH    = 1024;
  localparam int HISTORY         = 32;
  localparam int DEAD_CYCLES     = 64;
  localparam int MAX_ERRORS      = 30;
  localparam int CLASSES         = 5;
  localparam int NEVER           = 32'h7FFF_FFFF;

  localparam logic [4:0]  OP_FDIV       = 5'd7;
  localparam logic [4:0]  OP_FSQRT      = 5'd8;
  localparam logic [4:0]  OP_CFG_FENCE  = 5'd28;
  localparam logic [4:0]  OP_CFG_READ   = 5'd29;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam logic [4:0]  FLAGS_NV      = 5'b10000;

  localparam int SLOT_FREE     = 0;
  localparam int SLOT_SENT     = 1;
  localparam int SLOT_REPLAY   = 2;
  localparam int SLOT_ACCEPTED = 3;
  localparam int SLOT_DEAD     = 4;

  localparam int SET_DIRECTED = 0;
  localparam int SET_RANDOM   = 1;
  localparam int SET_FMA      = 2;
  localparam int SET_DIVSQRT  = 3;

  localparam int KIND_ANY  = 0;
  localparam int KIND_MAIN = 1;
  localparam int KIND_DIV  = 2;

  localparam logic [1:0] EXPECT_ANY    = 2'd0;
  localparam logic [1:0] EXPECT_ACCEPT = 2'd1;
  localparam logic [1:0] EXPECT_NACK   = 2'd2;

  typedef struct packed {
    logic [4:0]  opcode;
    logic [2:0]  rm;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [1:0]  tile;
    logic [31:0] result;
    logic [4:0]  flags;
    logic [1:0]  expect_decision;
    logic [31:0] not_before;
    logic        twin;
  } op_t;

  // A source entry names a vector, the next vector of a kind, or an op built
  // by the run in the custom table
  typedef struct packed {
    logic [1:0]  set;
    logic        custom;
    logic        pick;
    logic [1:0]  kind;
    logic [12:0] index;
    logic [1:0]  tile;
    logic [1:0]  expect_decision;
    logic [31:0] not_before;
  } order_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                 core_clk      = 1'b0;
  logic                 core_rst_n    = 1'b0;
  logic                 scan_en       = 1'b0;
  logic [31:0]          scan_in       = '0;
  wire  [31:0]          scan_out;
  logic [CORES-1:0]     req_valid     = '0;
  logic [CORES*5-1:0]   req_opcode    = '0;
  logic [CORES*3-1:0]   req_rm        = '0;
  logic [CORES*32-1:0]  req_operand_a = '0;
  logic [CORES*32-1:0]  req_operand_b = '0;
  logic [CORES*32-1:0]  req_operand_c = '0;
  logic [CORES*2-1:0]   req_tile      = '0;
  logic [CORES*5-1:0]   req_tag       = '0;
  wire  [CORES-1:0]     req_accept;
  wire  [CORES-1:0]     req_nack;
  wire  [CORES-1:0]     res_valid;
  wire  [CORES*32-1:0]  res_data;
  wire  [CORES*5-1:0]   res_flags;
  wire  [CORES*5-1:0]   res_tag;

`ifdef SMELT_TILES_PER_GROUP
  smelt_fpu #(
    .TILES_PER_GROUP (TILES_PER_GROUP)
  ) dut (
`else
  smelt_fpu dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_opcode    (req_opcode),
    .req_rm        (req_rm),
    .req_operand_a (req_operand_a),
    .req_operand_b (req_operand_b),
    .req_operand_c (req_operand_c),
    .req_tile      (req_tile),
    .req_tag       (req_tag),
    .req_accept    (req_accept),
    .req_nack      (req_nack),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_flags     (res_flags),
    .res_tag       (res_tag)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================
  int period_ps = 952;

  initial begin : clock_source
    real period_ns;
    int  high_ps;
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps) core_clk = 1'b1;
      #(high_ps * 1ps) core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run control. Loops in the runs count to these variables rather than to
  // the parameters, which keeps the simulator from unrolling each of them.
  int          core_total             = CORES;
  int          tile_total             = TILES;
  int          group_total            = GROUPS;
  string       test_name              = "";
  int          cycle                  = 0;
  int          errors                 = 0;
  int          watchdog_cycles        = 20000;
  bit          checks_on              = 1'b0;
  bit          checks_resume_on_reset = 1'b0;
  bit          strict_latency         = 1'b0;
  bit          strict_divider         = 1'b0;
  int          accepted_age_limit     = 400;
  int          replay_age_limit       = 1500;
  logic [31:0] random_state           = 32'h5EED_1234;

  // Reset tracking, bit i set when core_rst_n was low at edge cycle-i
  logic [15:0] reset_low            = '0;
  bit          short_pulse_expected = 1'b0;
  int          short_pulses_caught  = 0;

  // Vector sets
  logic [151:0] directed_vectors [VECTOR_DEPTH];
  logic [151:0] random_vectors   [VECTOR_DEPTH];
  logic [151:0] fma_vectors      [VECTOR_DEPTH];
  logic [151:0] divsqrt_vectors  [VECTOR_DEPTH];
  int           vector_count     [4];
  int           vector_next      [4];

  // Cores
  order_t source_order   [CORES][SOURCE_DEPTH];
  op_t    custom_op      [CUSTOM_DEPTH];
  int     custom_next    = 0;
  int     source_head    [CORES];
  int     source_count   [CORES];
  int     core_rate      [CORES];
  int     replay_delay   [CORES];
  int     next_tag       [CORES];
  bit     wait_check     [CORES];
  int     last_latency   [CORES];
  int     max_nacks      [CORES];
  bit     core_quiet     [CORES];
  bit     bench_quiet    = 1'b1;
  bit     report_request = 1'b0;

  // Tags in flight
  op_t slot_op      [CORES][TAGS];
  int  slot_state   [CORES][TAGS];
  int  slot_present [CORES][TAGS];
  int  slot_first   [CORES][TAGS];
  int  slot_nacks   [CORES][TAGS];
  int  slot_when    [CORES][TAGS];
  int  slot_tile    [CORES][TAGS];
  int  slot_seq     [CORES][TAGS];
  bit  slot_flagged [CORES][TAGS];

  // A twin is presented with the wire tag of another slot still in flight
  int  slot_alias   [CORES][TAGS];
  int  last_new_tag [CORES];

  // Presentations by cycle modulo 4
  bit  sent_valid [CORES][4];
  int  sent_tag   [CORES][4];

  // Arbiters
  int          arb_pointer    [TILES];
  logic [7:0]  arb_flags      [TILES];
  bit          arb_prev_div   [TILES];
  // Tile or divider kept for the port at the pointer, and a keep of the
  // tile that cannot be told because issue_ready was not known
  bit          arb_keep_all   [TILES];
  int          arb_div_owner  [TILES];
  bit          arb_keep_maybe [TILES];
  int          arb_tile_idle  [TILES];
  int          arb_div_idle   [TILES];
  int          arb_idle_clock [TILES];
  int          keep_lapses    = 0;
  bit          oldest_only    [CORES];
  int          keep_starts    [TILES];
  int          keep_all_since [TILES];
  int          keep_div_since [TILES];
  int          keep_longest   = 0;

  // One watched port of one tile. Between two of its grants it counts the
  // port's refusals at the pointer and away from it, and the grants to other
  // ports at the pointer while it is flagged and away from the pointer; the
  // largest of each is kept.
  int          watch_tile        = -1;
  int          watch_port        = -1;
  int          watch_accepts     = 0;
  int          watch_at_pointer  = 0;
  int          watch_away        = 0;
  int          watch_ahead       = 0;
  int          watch_max_pointer = 0;
  int          watch_max_away    = 0;
  int          watch_max_ahead   = 0;
  bit          strict_tile    [TILES];
  logic [31:0] count_accept   [TILES];
  logic [31:0] count_nack     [TILES];
  logic [31:0] accept_history [TILES][HISTORY];
  logic [31:0] nack_history   [TILES][HISTORY];
  int          stall_cycles   [TILES];

  // Statistics
  int total_accepts     = 0;
  int total_nacks       = 0;
  int total_results     = 0;
  int total_responses   = 0;
  int longest_head_wait = 0;
  int grants_in_window  = 0;
  int window_first      = 0;
  int window_last       = -1;

  // Tiles and writeback
  int  in_tile       [TILES];
  int  tile_last_pop [TILES];
  int  main_seq_next [TILES][PORTS];
  int  main_seq_pop  [TILES][PORTS];

  // Tile occupancy by the ready rules. Stage bit 0 is the input register,
  // bits 1 to 4 are S1 to S4. A tile whose results break the model goes
  // unchecked until it is empty again.
  bit          occupancy_known  [TILES];
  logic [4:0]  stage_valid      [TILES];
  int          queue_level      [TILES];
  bit          tile_granted     [TILES];
  bit          tile_granted_div [TILES];
  bit          tile_popped      [TILES];
  bit          ready_known      [TILES];
  bit          ready_expected   [TILES];
  bit          ready_full_idle  [TILES];
  bit          ready_quotient   [TILES];
  int          ready_checks     [TILES];
  int          full_idle_grants [TILES];
  int          full_holds       [TILES];
  int          quotient_closes  [TILES];

  // Divider of each tile and its quotients in the queue
  int          divider_latency  = DIVIDER_LATENCY;
  bit          divider_busy     [TILES];
  int          divider_id       [TILES];
  int          divider_done     [TILES];
  int          divider_free     [TILES];
  int          quotients_queued [TILES];

  // Order of each tile's queue, by slot (core * TAGS + slot). Stage 0 is the
  // input register.
  int          stage_id         [TILES][5];
  int          tile_granted_id  [TILES];
  int          queue_order      [TILES][8];
  int          queue_count      [TILES];

  // Meetings on one resource
  int          tile_meetings    [PORTS + 1];
  int          fence_replay_nacks = 0;
  bit          log_returns      = 1'b0;
  int          return_total     = 0;
  int          return_core      [64];
  int          return_present   [64];
  int          return_cycle     [64];

  // Directed vectors by the state they leave in the pipe: multiply-adds
  // with a canonical NaN, a zero or subnormal, or another result, and
  // conversions of negative values to signed and to unsigned integers
  int  class_index [CLASSES][VECTOR_DEPTH];
  int  class_count [CLASSES];
  int  class_next  [CLASSES];

  // Configuration unit and fence
  bit          cfg_busy       = 1'b0;
  logic [5:0]  sample_window  = '1;
  logic [15:0] fence_mask     = '0;
  logic [15:0] mask_seen      = '0;
  logic [15:0] fence_req      = '0;
  logic [15:0] fenced         = '0;
  logic [15:0] fenced_seen    = '0;
  logic [15:0] tile_empty     = '1;
  logic [15:0] mask_history   [HISTORY];
  logic [31:0] status_history [HISTORY];

  // ==========================================================================
  // Utilities
  // ==========================================================================
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // With two tiles a group a head waits at most one cycle for its core, and
  // the bursts of queue_stall no longer fill a queue behind it while the
  // pipe is full or a quotient waits. Those corners are reported instead of
  // failing.
  function automatic void unreached(string message);
    if (TILES_PER_GROUP == 2)
      $display("NOT REACHED [%s]: %s", test_name, message);
    else
      fail(message);
  endfunction

  function automatic bit is_cfg(int core, logic [4:0] opcode);
    return core == 0 && (opcode == OP_CFG_FENCE || opcode == OP_CFG_READ);
  endfunction

  function automatic bit is_div(logic [4:0] opcode, logic [2:0] rm);
    return (opcode == OP_FDIV || opcode == OP_FSQRT) && rm <= 3'd4;
  endfunction

  function automatic int group_of(int core);
    return core / PORTS;
  endfunction

  function automatic int tile_of(int core, logic [1:0] tile);
    return group_of(core) * 4 + (int'(tile) % TILES_PER_GROUP);
  endfunction

  // Tile that a req_tile code names in a group
  function automatic int group_tile(int group, int tile);
    return group * 4 + tile % TILES_PER_GROUP;
  endfunction

  function automatic bit tile_built(int tile);
    return !MISSING_TILES[tile];
  endfunction

  function automatic int popcount8(logic [7:0] bits);
    int total = 0;
    for (int i = 0; i < 8; i++)
      total += bits[i];
    return total;
  endfunction

  function automatic int first_from(logic [7:0] bits, int start);
    for (int i = 0; i < 8; i++)
      if (bits[(start + i) % 8])
        return (start + i) % 8;
    return -1;
  endfunction

  function automatic int since(int when);
    return cycle - when;
  endfunction

  // ==========================================================================
  // Vector sets
  // ==========================================================================
  function automatic logic [151:0] vector_word(int set, int index);
    case (set)
      SET_DIRECTED: return directed_vectors[index];
      SET_RANDOM:   return random_vectors[index];
      SET_FMA:      return fma_vectors[index];
      default:      return divsqrt_vectors[index];
    endcase
  endfunction

  task automatic load_vectors(int set);
    logic [151:0] word;
    int           count;
    case (set)
      SET_DIRECTED: begin
        foreach (directed_vectors[i])
          directed_vectors[i] = '1;
        $readmemh("tests/cases/directed.hex", directed_vectors);
      end
      SET_RANDOM: begin
        foreach (random_vectors[i])
          random_vectors[i] = '1;
        $readmemh("tests/cases/random.hex", random_vectors);
      end
      SET_FMA: begin
        foreach (fma_vectors[i])
          fma_vectors[i] = '1;
        $readmemh("tests/cases/fma.hex", fma_vectors);
      end
      default: begin
        foreach (divsqrt_vectors[i])
          divsqrt_vectors[i] = '1;
        $readmemh("tests/cases/divsqrt.hex", divsqrt_vectors);
      end
    endcase
    count = 0;
    word = vector_word(set, 0);
    while (count < VECTOR_DEPTH - 1 && word[151:144] != 8'hFF) begin
      if ($isunknown(word) || word[151:149] != 3'b000)
        fail($sformatf("vector set %0d line %0d unreadable: %h", set, count, word));
      count++;
      word = vector_word(set, count);
    end
    if (count == 0 || word[151:144] != 8'hFF)
      fail($sformatf("vector set %0d has no vectors or no end marker", set));
    vector_count[set] = count;
    vector_next[set]  = 0;
  endtask

  function automatic bit vector_fits(logic [151:0] word, int core, int kind);
    logic [4:0] opcode = word[148:144];
    logic [2:0] rm     = word[138:136];
    if (is_cfg(core, opcode))
      return 1'b0;
    if (kind == KIND_MAIN)
      return !is_div(opcode, rm);
    if (kind == KIND_DIV)
      return is_div(opcode, rm);
    return 1'b1;
  endfunction

  function automatic op_t vector_op(logic [151:0] word, int tile);
    op_t op = '0;
    op.opcode = word[148:144];
    op.rm     = word[138:136];
    op.a      = word[135:104];
    op.b      = word[103:72];
    op.c      = word[71:40];
    op.result = word[39:8];
    op.flags  = word[4:0];
    op.tile   = 2'(tile);
    return op;
  endfunction

  // Index of the next vector of a set that the core may send, in file order
  function automatic int next_vector(int set, int core, int kind);
    logic [151:0] word;
    int           index;
    for (int tries = 0; tries < vector_count[set]; tries++) begin
      index = vector_next[set];
      word  = vector_word(set, index);
      vector_next[set] = (index + 1) % vector_count[set];
      if (vector_fits(word, core, kind))
        return index;
    end
    fail($sformatf("vector set %0d holds no operation of kind %0d for core %0d", set, kind, core));
    return 0;
  endfunction

  function automatic op_t undefined_op(int core, int tile);
    op_t op = '0;
    int  choice = random_below(4);
    if (choice == 0)
      op.opcode = 5'(18 + random_below(10));
    else if (choice == 1)
      op.opcode = random_below(2) == 0 ? 5'd30 : 5'd31;
    else if (choice == 2 && core != 0)
      op.opcode = random_below(2) == 0 ? OP_CFG_FENCE : OP_CFG_READ;
    else
      op.opcode = 5'(random_below(18));
    if (choice == 3 || (choice == 2 && core == 0))
      op.rm = 3'(5 + random_below(3));
    else
      op.rm = 3'(random32());
    op.a      = random32();
    op.b      = random32();
    op.c      = random32();
    op.tile   = 2'(tile);
    op.result = CANONICAL_NAN;
    op.flags  = FLAGS_NV;
    return op;
  endfunction

  // Configuration packets carry random bits wherever the packet ignores them
  function automatic op_t cfg_read_op(int select, int tile);
    op_t         op = '0;
    logic [31:0] noise = random32();
    op.opcode = OP_CFG_READ;
    op.rm     = 3'(random32());
    op.a      = {noise[31:6], 2'(select), 4'(tile)};
    op.b      = random32();
    op.c      = random32();
    op.tile   = 2'(random32());
    return op;
  endfunction

  function automatic op_t cfg_fence_op(logic [15:0] mask);
    op_t         op = '0;
    logic [31:0] noise = random32();
    op.opcode = OP_CFG_FENCE;
    op.rm     = 3'(random32());
    op.a      = {noise[31:16], mask};
    op.b      = random32();
    op.c      = random32();
    op.tile   = 2'(random32());
    return op;
  endfunction

  // ==========================================================================
  // Core sources
  // ==========================================================================
  function automatic bit source_full(int core);
    return source_count[core] >= SOURCE_DEPTH;
  endfunction

  function automatic void push_order(int core, order_t order);
    if (source_full(core)) begin
      fail($sformatf("core %0d source overflow", core));
      return;
    end
    source_order[core][(source_head[core] + source_count[core]) % SOURCE_DEPTH] = order;
    source_count[core]++;
  endfunction

  // One vector of a set to one tile, presented in cycle when or later
  function automatic void push_index(int core, int set, int index, int tile, int when, logic [1:0] decision);
    order_t order;
    order.set             = 2'(set);
    order.custom          = 1'b0;
    order.pick            = index < 0;
    order.kind            = 2'(-index - 1);
    order.index           = 13'(index);
    order.tile            = 2'(tile);
    order.expect_decision = decision;
    order.not_before      = 32'(when);
    push_order(core, order);
  endfunction

  // The vector itself is chosen when the op is first presented
  function automatic void push_vector(int core, int set, int kind, int tile, int when, logic [1:0] decision);
    push_index(core, set, -1 - kind, tile, when, decision);
  endfunction

  function automatic void push_custom(int core, op_t op, int when, logic [1:0] decision);
    order_t order;
    custom_op[custom_next] = op;
    order.set             = 2'd0;
    order.custom          = 1'b1;
    order.pick            = 1'b0;
    order.kind            = 2'd0;
    order.index           = 13'(custom_next);
    order.tile            = op.tile;
    order.expect_decision = decision;
    order.not_before      = 32'(when);
    custom_next = (custom_next + 1) % CUSTOM_DEPTH;
    push_order(core, order);
  endfunction

  // Quiet: nothing waiting in the source and no tag in flight
  function automatic void update_quiet();
    bench_quiet = 1'b1;
    for (int core = 0; core < CORES; core++) begin
      core_quiet[core] = source_count[core] == 0;
      for (int tag = 0; tag < TAGS; tag++)
        if (slot_state[core][tag] inside {SLOT_SENT, SLOT_REPLAY, SLOT_ACCEPTED})
          core_quiet[core] = 1'b0;
      bench_quiet &= core_quiet[core];
    end
  endfunction

  function automatic void set_cores(int rate, int delay);
    for (int core = 0; core < core_total; core++) begin
      core_rate[core]    = rate;
      replay_delay[core] = delay;
    end
  endfunction

  // ==========================================================================
  // Models reset
  // ==========================================================================

  // Every op accepted before the reset is dropped, and its tag may not come back
  function automatic void reset_models();
    for (int core = 0; core < CORES; core++)
      for (int tag = 0; tag < TAGS; tag++)
        if (slot_state[core][tag] == SLOT_ACCEPTED || slot_state[core][tag] == SLOT_DEAD) begin
          slot_state[core][tag] = SLOT_DEAD;
          slot_when[core][tag]  = cycle + DEAD_CYCLES;
        end
    for (int tile = 0; tile < TILES; tile++) begin
      arb_pointer[tile]   = 0;
      arb_flags[tile]     = '0;
      arb_prev_div[tile]  = 1'b0;
      arb_keep_all[tile]  = 1'b0;
      arb_div_owner[tile]  = -1;
      arb_keep_maybe[tile] = 1'b0;
      arb_tile_idle[tile]  = 0;
      arb_div_idle[tile]   = 0;
      arb_idle_clock[tile] = 0;
      count_accept[tile]  = '0;
      count_nack[tile]    = '0;
      in_tile[tile]       = 0;
      tile_last_pop[tile] = 0;
      occupancy_known[tile]  = 1'b1;
      stage_valid[tile]      = '0;
      queue_level[tile]      = 0;
      tile_granted[tile]     = 1'b0;
      tile_granted_div[tile] = 1'b0;
      tile_popped[tile]      = 1'b0;
      ready_known[tile]      = 1'b0;
      ready_expected[tile]   = 1'b1;
      ready_full_idle[tile]  = 1'b0;
      ready_quotient[tile]   = 1'b0;
      divider_busy[tile]     = 1'b0;
      divider_done[tile]     = 0;
      divider_free[tile]     = 0;
      quotients_queued[tile] = 0;
      divider_id[tile]       = -1;
      tile_granted_id[tile]  = -1;
      queue_count[tile]      = 0;
      for (int stage = 0; stage < 5; stage++)
        stage_id[tile][stage] = -1;
      for (int port = 0; port < PORTS; port++) begin
        main_seq_next[tile][port] = 0;
        main_seq_pop[tile][port]  = 0;
      end
    end
    cfg_busy   = 1'b0;
    fence_mask = '0;
    mask_seen  = '0;
    fence_req   = '0;
    fenced      = MISSING_TILES;
    fenced_seen = MISSING_TILES;
    tile_empty  = '1;
    for (int i = 0; i < HISTORY; i++)
      mask_history[i] = '0;
  endfunction

  // ==========================================================================
  // Decisions and arbitration
  // ==========================================================================
  function automatic void check_decisions(bit reset_arbitration);
    int   index = (cycle + 4 - DECISION_OFFSET) % 4;
    logic accept_bit;
    logic nack_bit;
    int   tag;
    bit   tile_request;

    // One decision per request
    for (int core = 0; core < CORES; core++) begin
      accept_bit = req_accept[core];
      nack_bit   = req_nack[core];
      if (checks_on) begin
        if ($isunknown({accept_bit, nack_bit}))
          fail($sformatf("core %0d decision unknown (accept %b nack %b)", core, accept_bit, nack_bit));
        else if (!sent_valid[core][index] && (accept_bit || nack_bit))
          fail($sformatf("core %0d decision without a request in cycle %0d (accept %b nack %b)",
                         core, cycle - DECISION_OFFSET, accept_bit, nack_bit));
        else if (sent_valid[core][index] && !(accept_bit ^ nack_bit))
          fail($sformatf("core %0d tag %0d request of cycle %0d got accept %b nack %b",
                         core, sent_tag[core][index], cycle - DECISION_OFFSET, accept_bit, nack_bit));
      end
    end

    // Configuration packets
    if (sent_valid[0][index]) begin
      tag = sent_tag[0][index];
      if (is_cfg(0, slot_op[0][tag].opcode) && checks_on) begin
        if (req_accept[0] !== !(reset_arbitration || cfg_busy))
          fail($sformatf("core 0 tag %0d configuration packet of cycle %0d: accept %b, expected %b (busy %b, reset %b)",
                         tag, cycle - DECISION_OFFSET, req_accept[0], !(reset_arbitration || cfg_busy),
                         cfg_busy, reset_arbitration));
      end
    end

    // Tile arbiters
    for (int tile = 0; tile < TILES; tile++)
      check_arbiter(tile, index, reset_arbitration);

    // Slot updates
    for (int core = 0; core < CORES; core++) begin
      if (!sent_valid[core][index])
        continue;
      tag = sent_tag[core][index];
      tile_request = !is_cfg(core, slot_op[core][tag].opcode);
      if (slot_state[core][tag] != SLOT_SENT) begin
        fail($sformatf("core %0d tag %0d decision for a tag not waiting for one", core, tag));
        continue;
      end
      if (slot_nacks[core][tag] == 0 && slot_first[core][tag] == slot_present[core][tag]) begin
        if (slot_op[core][tag].expect_decision == EXPECT_ACCEPT && req_accept[core] !== 1'b1)
          fail($sformatf("core %0d tag %0d presented in cycle %0d must be accepted, got NACK",
                         core, tag, slot_present[core][tag]));
        if (slot_op[core][tag].expect_decision == EXPECT_NACK && req_nack[core] !== 1'b1)
          fail($sformatf("core %0d tag %0d presented in cycle %0d must be NACKed, got accept",
                         core, tag, slot_present[core][tag]));
      end
      if (req_accept[core] === 1'b1) begin
        total_accepts++;
        slot_state[core][tag] = SLOT_ACCEPTED;
        slot_when[core][tag]  = cycle;
        if (slot_nacks[core][tag] > max_nacks[core])
          max_nacks[core] = slot_nacks[core][tag];
        if (!tile_request)
          cfg_busy = 1'b1;
      end else begin
        total_nacks++;
        slot_state[core][tag] = SLOT_REPLAY;
        slot_when[core][tag]  = cycle + replay_delay[core];
        slot_nacks[core][tag]++;
      end
    end
  endfunction

  function automatic void watch_fold(bit restart);
    if (watch_at_pointer > watch_max_pointer)
      watch_max_pointer = watch_at_pointer;
    if (watch_away > watch_max_away)
      watch_max_away = watch_away;
    if (watch_ahead > watch_max_ahead)
      watch_max_ahead = watch_ahead;
    if (restart) begin
      watch_at_pointer = 0;
      watch_away       = 0;
      watch_ahead      = 0;
    end
  endfunction

  // Legal outcomes of one tile's round-robin: the first requester from the
  // pointer, or the first non-divide one when divides cannot be granted, or
  // no grant at all when the tile cannot take an op. While the tile or its
  // divider is kept for the port at the pointer, the other ports' requests,
  // or their divides, are not grantable.
  function automatic void check_arbiter(int tile, int index, bit reset_arbitration);
    int         group = tile / 4;
    logic [7:0] eligible = '0;
    logic [7:0] divide = '0;
    logic [7:0] granted = '0;
    logic [7:0] nacked;
    logic [7:0] flags_next;
    int         core;
    int         tag;
    int         winner;
    int         first_any;
    int         first_main;
    int         pointer = arb_pointer[tile];
    bit         blocked;
    bit         legal;
    bit         divide_ready;
    bit         hold;
    bit         flag_hold;
    bit         kept_any;
    int         owner;
    bit         tile_lapse;
    bit         pointer_ok;
    bit         idle_tick;
    bit         div_lapse;
    bit         kept_free;
    logic [7:0] allowed;
    logic [7:0] pointer_bit;
    int         first_free;
    int         start;
    int         found;
    int         expected;

    for (int port = 0; port < PORTS; port++) begin
      core = group * PORTS + port;
      if (!sent_valid[core][index])
        continue;
      tag = sent_tag[core][index];
      if (is_cfg(core, slot_op[core][tag].opcode) || slot_tile[core][tag] != tile)
        continue;
      eligible[port] = 1'b1;
      divide[port]   = is_div(slot_op[core][tag].opcode, slot_op[core][tag].rm);
      granted[port]  = req_accept[core] === 1'b1;
    end
    blocked     = reset_arbitration || mask_seen[tile] || fence_req[tile] || fenced[tile] || fenced_seen[tile];
    pointer_bit = 8'b1 << pointer;
    allowed     = eligible;
    if (arb_keep_all[tile])
      allowed = allowed & (pointer_bit | (arb_div_owner[tile] >= 0 ? (8'b1 << arb_div_owner[tile]) & divide : 8'h00));
    if (arb_div_owner[tile] >= 0)
      allowed = allowed & ((8'b1 << arb_div_owner[tile]) | ~divide);
    first_any  = first_from(allowed, pointer);
    first_main = first_from(allowed & ~divide, pointer);
    // The owner of a kept divider wins with its divide over every port but
    // port p
    if (arb_div_owner[tile] >= 0 && allowed[arb_div_owner[tile]] && divide[arb_div_owner[tile]] &&
        !(allowed[pointer] && (!divide[pointer] || pointer == arb_div_owner[tile])))
      first_any = arb_div_owner[tile];
    winner     = granted == '0 ? -1 : first_from(granted, 0);
    // With the whole-tile reservation unknown, the outcome without it is
    // also legal, and its ready checks are not made.
    first_free = first_from(eligible & (arb_div_owner[tile] >= 0 ? ((8'b1 << arb_div_owner[tile]) | ~divide) : 8'hFF), pointer);
    kept_free  = arb_keep_maybe[tile] && winner >= 0 && winner != first_any &&
                 (winner == first_free || winner == first_from(eligible & ~divide, pointer));

    if (checks_on && eligible != '0) begin
      if (popcount8(granted) > 1)
        fail($sformatf("tile %0d granted ports %b in one cycle", tile, granted));
      else if (blocked && granted != '0)
        fail($sformatf("tile %0d granted port %0d while it cannot take ops (reset %b mask %b fence_req %b fenced %b, %b a cycle earlier)",
                       tile, winner, reset_arbitration, mask_seen[tile], fence_req[tile], fenced[tile], fenced_seen[tile]));
      else if (winner >= 0) begin
        legal = (winner == first_any && !(divide[winner] && arb_prev_div[tile])) || winner == first_main;
        if (strict_tile[tile] && first_any >= 0 && !divide[first_any])
          legal = winner == first_any;
        if (kept_free)
          legal = 1'b1;
        if (!legal)
          fail($sformatf("tile %0d granted port %0d; requests %b, divides %b, pointer %0d, flags %b, divide granted last cycle %b",
                         tile, winner, eligible, divide, pointer, arb_flags[tile], arb_prev_div[tile]));
      end else if (strict_tile[tile] && !blocked && first_main >= 0 && !arb_keep_maybe[tile]) begin
        fail($sformatf("tile %0d granted nothing to requests %b (pointer %0d), though it should take ops",
                       tile, eligible, pointer));
      end
    end
    if (!blocked && eligible != '0 && granted == '0)
      stall_cycles[tile]++;

    // Requests that meet on this tile, and replays that meet a fence
    if (checks_on && strict_tile[tile] && !blocked && eligible != '0)
      tile_meetings[popcount8(eligible)]++;
    if (checks_on && blocked && !reset_arbitration)
      for (int port = 0; port < PORTS; port++)
        if (eligible[port] && slot_nacks[group * PORTS + port][sent_tag[group * PORTS + port][index]] > 0)
          fence_replay_nacks++;

    // issue_ready and div_ready by the ready rules
    divide_ready = !ready_known[tile] || cycle - 1 >= divider_free[tile];
    expected = (arb_prev_div[tile] || !divide_ready) ? first_main : first_any;
    if (checks_on && ready_known[tile] && !blocked && winner >= 0 && divide[winner] && !divide_ready)
      fail($sformatf("tile %0d granted a divide to port %0d while div_ready must be low", tile, winner));
    if (checks_on && ready_known[tile] && !blocked && expected >= 0 && !arb_keep_maybe[tile]) begin
      if (!ready_expected[tile] && granted != '0)
        fail($sformatf("tile %0d granted port %0d while issue_ready must be low (queue %0d, stages %b, quotient waiting %b)",
                       tile, winner, queue_level[tile], stage_valid[tile], ready_quotient[tile]));
      else if (ready_expected[tile] && granted == '0)
        fail($sformatf("tile %0d refused requests %b while issue_ready must be high (queue %0d, stages %b)",
                       tile, eligible, queue_level[tile], stage_valid[tile]));
      if (ready_expected[tile]) begin
        ready_checks[tile]++;
        if (ready_full_idle[tile])
          full_idle_grants[tile]++;
      end else if (ready_quotient[tile]) begin
        quotient_closes[tile]++;
      end
    end

    if (reset_arbitration) begin
      arb_pointer[tile]    = 0;
      arb_flags[tile]      = '0;
      arb_prev_div[tile]   = 1'b0;
      arb_keep_all[tile]   = 1'b0;
      arb_div_owner[tile]  = -1;
      arb_keep_maybe[tile] = 1'b0;
      arb_tile_idle[tile]  = 0;
      arb_div_idle[tile]   = 0;
      arb_idle_clock[tile] = 0;
      return;
    end

    // Counters and tile occupancy
    nacked = eligible & ~granted;
    count_accept[tile] += 32'(popcount8(granted));
    count_nack[tile]   += 32'(popcount8(nacked));
    tile_granted[tile]     = winner >= 0;
    tile_granted_div[tile] = winner >= 0 && divide[winner];
    if (winner >= 0) begin
      in_tile[tile]++;
      if (cycle - 1 >= window_first && cycle - 1 <= window_last)
        grants_in_window++;
      core = group * PORTS + winner;
      tag  = sent_tag[core][index];
      tile_granted_id[tile] = core * TAGS + tag;
      if (!divide[winner]) begin
        slot_seq[core][tag] = main_seq_next[tile][winner];
        main_seq_next[tile][winner]++;
      end
    end

    if (tile == watch_tile && !reset_arbitration) begin
      if (winner == pointer && winner != watch_port && arb_flags[tile][watch_port])
        watch_ahead++;
      if (eligible[watch_port] && granted[watch_port])
        watch_accepts++;
      else if (eligible[watch_port] && pointer == watch_port)
        watch_at_pointer++;
      else if (eligible[watch_port])
        watch_away++;
      watch_fold(granted[watch_port]);
    end

    // Pointer, NACK flags and keeps. A flagged port refused at the pointer
    // while it presents keeps the tile if issue_ready alone refused it, until
    // it is granted, and the divider if its request was a divide, until a
    // divide is granted. A keep, and the pointer's hold, lapse at the fourth
    // tick of an eight-cycle count in which the port has presented nothing
    // it is kept for; the pointer then moves on from p+1.
    flags_next = (arb_flags[tile] | nacked) & ~granted;
    flag_hold  = arb_flags[tile][pointer] && !granted[pointer];
    owner      = arb_div_owner[tile];
    kept_any   = arb_keep_all[tile] || arb_keep_maybe[tile];
    idle_tick  = arb_idle_clock[tile] == 7;
    arb_idle_clock[tile] = (arb_idle_clock[tile] + 1) % 8;
    tile_lapse = flag_hold && arb_tile_idle[tile] == 3 && idle_tick && !eligible[pointer];
    pointer_ok = eligible[pointer] &&
                 (!divide[pointer] || (divide_ready && !arb_prev_div[tile] && (owner < 0 || owner == pointer)));
    div_lapse  = owner >= 0 && arb_div_idle[tile] == 3 && idle_tick && !(eligible[owner] && divide[owner]);

    // A kept tile or divider frees within KEEP_LIMIT cycles, so the port
    // that keeps it is granted at any later presentation that the tile can
    // take.
    if (checks_on && !blocked && ready_known[tile] && !arb_keep_maybe[tile]) begin
      if (arb_keep_all[tile] && eligible[pointer] && !granted[pointer] && cycle - keep_all_since[tile] >= KEEP_LIMIT &&
          (!divide[pointer] || (divide_ready && !arb_prev_div[tile] && (owner < 0 || owner == pointer))))
        fail($sformatf("tile %0d kept for port %0d since cycle %0d refused it in cycle %0d",
                       tile, pointer, keep_all_since[tile] - 1, cycle - 1));
      else if (owner >= 0 && eligible[owner] && divide[owner] && !granted[owner] && ready_expected[tile] &&
               (!arb_keep_all[tile] || owner == pointer) && winner < 0 && cycle - keep_div_since[tile] >= KEEP_LIMIT)
        fail($sformatf("divider of tile %0d kept for port %0d since cycle %0d refused it in cycle %0d",
                       tile, owner, keep_div_since[tile] - 1, cycle - 1));
    end
    if (!blocked) begin
      if (arb_keep_all[tile] && eligible[pointer] && !granted[pointer] && cycle - keep_all_since[tile] > keep_longest &&
          (!divide[pointer] || (divide_ready && !arb_prev_div[tile] && (owner < 0 || owner == pointer))))
        keep_longest = cycle - keep_all_since[tile];
      if (owner >= 0 && eligible[owner] && divide[owner] && !granted[owner] && ready_expected[tile] && winner < 0 &&
          cycle - keep_div_since[tile] > keep_longest)
        keep_longest = cycle - keep_div_since[tile];
    end

    if (kept_free)
      arb_keep_maybe[tile] = 1'b0;
    if (flag_hold && !tile_lapse && !eligible[pointer])
      arb_tile_idle[tile] += int'(idle_tick);
    else
      arb_tile_idle[tile] = 0;
    if (tile_lapse || granted[pointer]) begin
      arb_keep_all[tile]   = 1'b0;
      arb_keep_maybe[tile] = 1'b0;
    end
    if (flag_hold && pointer_ok && !tile_lapse && !arb_keep_all[tile] && !arb_keep_maybe[tile]) begin
      if (!ready_known[tile])
        arb_keep_maybe[tile] = 1'b1;
      else if (!ready_expected[tile]) begin
        arb_keep_all[tile]   = 1'b1;
        keep_all_since[tile] = cycle;
      end
      if (arb_keep_all[tile] || arb_keep_maybe[tile])
        keep_starts[tile]++;
    end
    if (owner >= 0 && !div_lapse && !(winner >= 0 && divide[winner]) && !(eligible[owner] && divide[owner]))
      arb_div_idle[tile] += int'(idle_tick);
    else
      arb_div_idle[tile] = 0;
    if (owner >= 0 && (div_lapse || (winner >= 0 && divide[winner])))
      arb_div_owner[tile] = -1;
    else if (owner < 0 && flag_hold && eligible[pointer] && divide[pointer]) begin
      arb_div_owner[tile]  = pointer;
      keep_div_since[tile] = cycle;
      keep_starts[tile]++;
    end
    if (tile_lapse || div_lapse)
      keep_lapses++;

    hold = flag_hold && !tile_lapse;
    if (!hold) begin
      start = winner >= 0 ? (winner + 1) % 8 : tile_lapse ? (pointer + 1) % 8 : pointer;
      found = first_from(flags_next, start);
      arb_pointer[tile] = found >= 0 ? found : start;
    end
    arb_flags[tile]    = flags_next;
    arb_prev_div[tile] = winner >= 0 && divide[winner];
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================
  function automatic void check_cfg_response(int tag, logic [31:0] data, logic [4:0] flags);
    op_t         op = slot_op[0][tag];
    int          presented = slot_present[0][tag];
    int          latency = cycle - presented;
    int          tile = int'(op.a[3:0]);
    int          select = int'(op.a[5:4]);
    logic [5:0]  fits = '0;
    logic [31:0] expected;
    int          moment;
    string       window = "";

    if (flags !== 5'b0)
      fail($sformatf("core 0 tag %0d configuration response flags %b, expected 0", tag, flags));
    if (latency < CFG_LATENCY || latency > CFG_LATENCY_MAX)
      fail($sformatf("core 0 tag %0d configuration response after %0d cycles, expected %0d to %0d",
                     tag, latency, CFG_LATENCY, CFG_LATENCY_MAX));
    if (latency > HISTORY - 2)
      return;

    // Value held in one fixed cycle of the packet
    for (int offset = SAMPLE_FIRST; offset <= SAMPLE_LAST; offset++) begin
      moment = (presented + offset) % HISTORY;
      if (op.opcode == OP_CFG_FENCE || select == 2)
        expected = status_history[moment];
      else if (select == 0)
        expected = accept_history[tile][moment];
      else if (select == 1)
        expected = nack_history[tile][moment];
      else
        expected = '0;
      if (op.opcode == OP_CFG_FENCE && expected[15:0] != op.a[15:0])
        expected = 32'hxxxx_xxxx;
      if (data === expected)
        fits[offset - SAMPLE_FIRST] = 1'b1;
      window = {window, $sformatf(" %08h", expected)};
    end
    if (fits == '0)
      fail($sformatf("core 0 tag %0d %s (a %08h) presented in cycle %0d returned %08h, expected one of cycles %0d..%0d:%s",
                     tag, op.opcode == OP_CFG_FENCE ? "CFG_FENCE" : "CFG_READ", op.a, presented, data,
                     presented + SAMPLE_FIRST, presented + SAMPLE_LAST, window));
    else if ((sample_window & fits) == '0)
      fail($sformatf("core 0 tag %0d configuration value fits sample cycles %b, earlier packets fit %b only",
                     tag, fits, sample_window));
    else
      sample_window &= fits;
  endfunction

  function automatic void take_result(int core, int tag, logic [31:0] data, logic [4:0] flags);
    op_t op;
    int  latency;
    int  tile;
    int  port = core % PORTS;
    int  head_since;
    int  bound;

    if (slot_state[core][tag] == SLOT_DEAD) begin
      fail($sformatf("core %0d tag %0d result %08h for an op dropped by the reset", core, tag, data));
      return;
    end
    if (slot_state[core][tag] != SLOT_ACCEPTED) begin
      fail($sformatf("core %0d tag %0d result %08h for a tag that is not accepted (state %0d)",
                     core, tag, data, slot_state[core][tag]));
      return;
    end
    op      = slot_op[core][tag];
    latency = cycle - slot_present[core][tag];
    last_latency[core] = latency;
    if (log_returns && return_total < 64) begin
      return_core[return_total]    = core;
      return_present[return_total] = slot_present[core][tag];
      return_cycle[return_total]   = cycle;
      return_total++;
    end

    if (is_cfg(core, op.opcode)) begin
      total_responses++;
      check_cfg_response(tag, data, flags);
      cfg_busy = 1'b0;
    end else begin
      total_results++;
      tile = slot_tile[core][tag];
      pop_queue(tile, core, tag);
      if (is_div(op.opcode, op.rm)) begin
        if (latency < DIVIDER_LATENCY)
          fail($sformatf("core %0d tag %0d divide or square root returned after %0d cycles, earlier than %0d",
                         core, tag, latency, DIVIDER_LATENCY));
        if (strict_divider && latency != DIVIDER_LATENCY)
          fail($sformatf("core %0d tag %0d uncontended divide or square root (a %08h b %08h) returned after %0d cycles, expected %0d",
                         core, tag, op.a, op.b, latency, DIVIDER_LATENCY));
      end
      if (data !== op.result || flags !== op.flags)
        fail($sformatf("core %0d tag %0d tile %0d op %0d rm %0d a %08h b %08h c %08h: got %08h flags %05b, expected %08h flags %05b",
                       core, tag, tile, op.opcode, op.rm, op.a, op.b, op.c, data, flags, op.result, op.flags));
      if (is_div(op.opcode, op.rm) && occupancy_known[tile] && divider_latency > 0) begin
        if (quotients_queued[tile] == 0)
          fail($sformatf("core %0d tag %0d quotient of tile %0d returned before the divider's count allows",
                         core, tag, tile));
        else
          quotients_queued[tile]--;
      end
      if (!is_div(op.opcode, op.rm)) begin
        if (latency < FMA_LATENCY)
          fail($sformatf("core %0d tag %0d main-pipe result after %0d cycles, earlier than %0d",
                         core, tag, latency, FMA_LATENCY));
        if (strict_latency && latency != FMA_LATENCY)
          fail($sformatf("core %0d tag %0d uncontended result after %0d cycles, expected %0d",
                         core, tag, latency, FMA_LATENCY));
        assert (!strict_latency || latency <= LATENCY_LIMIT)
          else $error("uncontended latency %0d over the limit of %0d", latency, LATENCY_LIMIT);
        if (slot_seq[core][tag] != main_seq_pop[tile][port])
          fail($sformatf("core %0d tag %0d left tile %0d out of order (position %0d, expected %0d)",
                         core, tag, tile, slot_seq[core][tag], main_seq_pop[tile][port]));
        main_seq_pop[tile][port] = slot_seq[core][tag] + 1;
        if (wait_check[core]) begin
          head_since = slot_present[core][tag] + FMA_LATENCY - 1;
          if (tile_last_pop[tile] > head_since)
            head_since = tile_last_pop[tile];
          bound = core == 0 ? HEAD_WAIT_CORE0 : HEAD_WAIT;
          if (cycle - head_since > longest_head_wait)
            longest_head_wait = cycle - head_since;
          if (cycle - head_since > bound)
            fail($sformatf("core %0d tag %0d head of tile %0d since cycle %0d taken in cycle %0d, over %0d cycles",
                           core, tag, tile, head_since, cycle, bound));
        end
      end
      in_tile[tile]--;
      tile_last_pop[tile] = cycle;
      tile_popped[tile]   = 1'b1;
    end
    slot_state[core][tag] = SLOT_FREE;
    slot_alias[core][tag] = -1;
  endfunction

  // Slot of a result by its wire tag. Of two accepted twins, the one at the
  // head of its tile's queue is taken.
  function automatic int result_slot(int core, int tag_seen);
    int found = -1;
    int tile;
    for (int slot = 0; slot < TAGS; slot++) begin
      if (wire_tag(core, slot) != tag_seen || slot_state[core][slot] != SLOT_ACCEPTED)
        continue;
      tile = slot_tile[core][slot];
      if (found < 0)
        found = slot;
      else if (occupancy_known[tile] && queue_count[tile] > 0 && queue_order[tile][0] == core * TAGS + slot)
        found = slot;
    end
    return found < 0 ? tag_seen : found;
  endfunction

  function automatic void check_results();
    logic        valid;
    logic [31:0] data;
    logic [4:0]  flags;
    logic [4:0]  tag;
    for (int core = 0; core < CORES; core++) begin
      valid = res_valid[core];
      data  = res_data[core*32 +: 32];
      flags = res_flags[core*5 +: 5];
      tag   = res_tag[core*5 +: 5];
      if (!checks_on)
        continue;
      if (valid === 1'b0) begin
        if ({data, flags, tag} !== '0)
          fail($sformatf("core %0d idle result port shows data %08h flags %05b tag %0d", core, data, flags, tag));
      end else if (valid !== 1'b1 || $isunknown({data, flags, tag})) begin
        fail($sformatf("core %0d result port unknown: valid %b data %h flags %b tag %b", core, valid, data, flags, tag));
      end else begin
        take_result(core, result_slot(core, int'(tag)), data, flags);
      end
    end
  endfunction

  // ==========================================================================
  // Tile occupancy model
  // ==========================================================================
  function automatic void push_queue(int tile, int id);
    if (queue_count[tile] < 8) begin
      queue_order[tile][queue_count[tile]] = id;
      queue_count[tile]++;
    end
  endfunction

  // Checks that a result leaves its tile's queue next, and removes it
  function automatic void pop_queue(int tile, int core, int tag);
    if (!occupancy_known[tile])
      return;
    if (queue_count[tile] == 0 || queue_order[tile][0] != core * TAGS + tag) begin
      fail($sformatf("core %0d tag %0d left tile %0d out of the queue's order (head core %0d tag %0d, %0d queued)",
                     core, tag, tile, queue_count[tile] == 0 ? -1 : queue_order[tile][0] / TAGS,
                     queue_count[tile] == 0 ? -1 : queue_order[tile][0] % TAGS, queue_count[tile]));
      occupancy_known[tile] = 1'b0;
      return;
    end
    for (int i = 1; i < queue_count[tile]; i++)
      queue_order[tile][i - 1] = queue_order[tile][i];
    queue_count[tile]--;
  endfunction

  // Runs after the decisions and results of a cycle, which give the grant of
  // the previous cycle and the pop at this cycle's edge. issue_ready for this
  // cycle is formed from the previous cycle's state, as the tile does.
  function automatic void update_occupancy();
    bit advance;
    bit main_write;
    bit s4_next;
    bit quotient_done;
    bit quotient_write;
    int free_next;
    for (int tile = 0; tile < tile_total; tile++) begin
      advance        = !(stage_valid[tile][4] && queue_level[tile] == 4);
      main_write     = stage_valid[tile][4] && queue_level[tile] < 4;
      s4_next        = advance ? stage_valid[tile][3] : stage_valid[tile][4];
      quotient_done  = divider_busy[tile] && cycle - 1 >= divider_done[tile];
      quotient_write = quotient_done && queue_level[tile] + int'(main_write) < 4;
      free_next      = 4 - queue_level[tile] - int'(main_write) - int'(quotient_write);

      // A quotient left waiting also closes issue at three or more entries
      ready_known[tile]     = occupancy_known[tile];
      ready_expected[tile]  = !(s4_next && free_next == 0) && !(quotient_done && !quotient_write && free_next <= 1);
      ready_full_idle[tile] = free_next == 0 && !s4_next;
      ready_quotient[tile]  = quotient_done && !quotient_write && !s4_next;
      if (occupancy_known[tile] && !advance && stage_valid[tile][2:0] == 3'b111)
        full_holds[tile]++;

      // Queue order, main pipe first
      if (main_write)
        push_queue(tile, stage_id[tile][4]);
      if (quotient_write)
        push_queue(tile, divider_id[tile]);

      // Pipe and queue
      if (advance) begin
        stage_valid[tile][4:1] = stage_valid[tile][3:0];
        for (int stage = 4; stage > 0; stage--)
          stage_id[tile][stage] = stage_id[tile][stage - 1];
      end
      if (tile_granted[tile] && !tile_granted_div[tile]) begin
        stage_valid[tile][0] = 1'b1;
        stage_id[tile][0]    = tile_granted_id[tile];
      end else if (advance) begin
        stage_valid[tile][0] = 1'b0;
        stage_id[tile][0]    = -1;
      end
      queue_level[tile] += int'(main_write) + int'(quotient_write) - int'(tile_popped[tile]);

      if (occupancy_known[tile] && (queue_level[tile] < 0 || queue_level[tile] > 4)) begin
        fail($sformatf("tile %0d returned a result that its pipeline timing does not allow (queue level %0d)",
                       tile, queue_level[tile]));
        occupancy_known[tile] = 1'b0;
      end

      // Divider. A granted divide starts in the next cycle. A lone divide
      // starts two cycles after it is presented and its quotient is shown
      // two cycles after it is finished, both within the stated count.
      // div_ready rises in the second cycle after the write.
      if (quotient_write) begin
        divider_busy[tile] = 1'b0;
        divider_free[tile] = cycle + 1;
        quotients_queued[tile]++;
      end
      if (tile_granted_div[tile]) begin
        if (divider_latency > 0 && !divider_busy[tile]) begin
          divider_busy[tile] = 1'b1;
          divider_done[tile] = cycle + divider_latency - 4;
          divider_free[tile] = NEVER;
          divider_id[tile]   = tile_granted_id[tile];
        end else begin
          occupancy_known[tile] = 1'b0;
        end
      end

      // An empty tile is known again
      if (!occupancy_known[tile] && in_tile[tile] == 0) begin
        occupancy_known[tile]  = 1'b1;
        stage_valid[tile]      = '0;
        queue_level[tile]      = 0;
        divider_busy[tile]     = 1'b0;
        divider_free[tile]     = cycle;
        quotients_queued[tile] = 0;
        queue_count[tile]      = 0;
        for (int stage = 0; stage < 5; stage++)
          stage_id[tile][stage] = -1;
      end
      tile_granted[tile]     = 1'b0;
      tile_granted_div[tile] = 1'b0;
      tile_popped[tile]      = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Fence model
  // ==========================================================================
  function automatic void update_fence(bit reset_edge);
    logic [15:0] seen_before = mask_seen;
    logic [15:0] request_before = fence_req;
    logic [15:0] fenced_before = fenced;
    logic [15:0] empty_before = tile_empty;
    // fence_req and fenced form a four-phase handshake. The arbiter registers
    // fenced once, so grants resume a cycle after it falls.
    if (reset_edge) begin
      fence_mask  = '0;
      mask_seen   = '0;
      fence_req   = '0;
      fenced      = MISSING_TILES;
      fenced_seen = MISSING_TILES;
    end else begin
      mask_seen   = mask_history[(cycle + HISTORY - 2) % HISTORY];
      fence_req   = (request_before & ~(fenced_before & ~seen_before)) | (~request_before & seen_before & ~fenced_before);
      fence_req  &= ~MISSING_TILES;
      fenced      = (request_before & empty_before) | MISSING_TILES;
      fenced_seen = fenced_before;
    end
    for (int tile = 0; tile < TILES; tile++)
      tile_empty[tile] = in_tile[tile] == 0;
    mask_history[cycle % HISTORY]   = fence_mask;
    status_history[cycle % HISTORY] = {fenced, fence_mask};
    for (int tile = 0; tile < TILES; tile++) begin
      accept_history[tile][cycle % HISTORY] = count_accept[tile];
      nack_history[tile][cycle % HISTORY]   = count_nack[tile];
    end
  endfunction

  // A fence packet's new mask is held from the cycle its accept is shown
  function automatic void apply_fence_accepts();
    int index = (cycle + 4 - DECISION_OFFSET) % 4;
    int tag;
    if (sent_valid[0][index] && req_accept[0] === 1'b1) begin
      tag = sent_tag[0][index];
      if (slot_op[0][tag].opcode == OP_CFG_FENCE)
        fence_mask = slot_op[0][tag].a[15:0];
    end
  endfunction

  // ==========================================================================
  // Request drive
  // ==========================================================================
  function automatic bit tag_aliased(int core, int tag);
    for (int slot = 0; slot < TAGS; slot++)
      if (slot_alias[core][slot] == tag && slot_state[core][slot] != SLOT_FREE)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int free_tag(int core, int spare);
    int tag;
    int found = -1;
    int free = 0;
    for (int i = 0; i < TAGS; i++) begin
      tag = (next_tag[core] + i) % TAGS;
      if (slot_state[core][tag] == SLOT_DEAD && cycle >= slot_when[core][tag]) begin
        slot_state[core][tag] = SLOT_FREE;
        slot_alias[core][tag] = -1;
      end
      if (slot_state[core][tag] == SLOT_FREE && !tag_aliased(core, tag)) begin
        if (found < 0)
          found = tag;
        free++;
      end
    end
    if (found < 0 || free <= spare)
      return -1;
    next_tag[core] = (found + 1) % TAGS;
    return found;
  endfunction

  function automatic bit source_ready(int core);
    return source_count[core] > 0 && int'(source_order[core][source_head[core]].not_before) <= cycle;
  endfunction

  // Position in core 0's source of the first configuration packet due now
  function automatic int cfg_in_source();
    order_t order;
    for (int position = 0; position < source_count[0]; position++) begin
      order = source_order[0][(source_head[0] + position) % SOURCE_DEPTH];
      if (int'(order.not_before) > cycle)
        return -1;
      if (order.custom && is_cfg(0, custom_op[order.index].opcode))
        return position;
    end
    return -1;
  endfunction

  // Moves a source entry to the head, keeping the others in order
  function automatic void source_to_head(int core, int position);
    order_t order = source_order[core][(source_head[core] + position) % SOURCE_DEPTH];
    for (int i = position; i > 0; i--)
      source_order[core][(source_head[core] + i) % SOURCE_DEPTH] = source_order[core][(source_head[core] + i - 1) % SOURCE_DEPTH];
    source_order[core][source_head[core]] = order;
  endfunction

  function automatic op_t order_op(int core, order_t order);
    op_t op;
    int  index = int'(order.index);
    if (order.pick)
      index = next_vector(int'(order.set), core, int'(order.kind));
    if (order.custom)
      op = custom_op[index];
    else
      op = vector_op(vector_word(int'(order.set), index), int'(order.tile));
    op.tile            = order.tile;
    op.expect_decision = order.expect_decision;
    op.not_before      = order.not_before;
    return op;
  endfunction

  function automatic int wire_tag(int core, int tag);
    return slot_alias[core][tag] >= 0 ? slot_alias[core][tag] : tag;
  endfunction

  function automatic void drive_requests();
    int  index = cycle % 4;
    int  tag;
    int  oldest;
    bit  cfg_first;
    int  position;
    op_t op;
    for (int core = 0; core < CORES; core++) begin
      tag = -1;
      oldest = 0;
      cfg_first = 1'b0;

      // Core 0 keeps a tag for configuration packets and sends them ahead
      // of its replays and other ops, or replays to a fenced tile could
      // lock it out.
      if (core == 0) begin
        for (int candidate = 0; candidate < TAGS; candidate++)
          if (slot_state[0][candidate] == SLOT_REPLAY && slot_when[0][candidate] <= cycle &&
              is_cfg(0, slot_op[0][candidate].opcode))
            tag = candidate;
        position = tag < 0 ? cfg_in_source() : -1;
        if (position > 0)
          source_to_head(0, position);
        cfg_first = position >= 0;
      end

      // Replays first, oldest first. A core set to oldest_only replays
      // nothing but its oldest refused request.
      if (tag < 0 && !cfg_first)
        for (int candidate = 0; candidate < TAGS; candidate++)
          if (slot_state[core][candidate] == SLOT_REPLAY && slot_when[core][candidate] <= cycle &&
              (tag < 0 || slot_first[core][candidate] < oldest)) begin
            tag = candidate;
            oldest = slot_first[core][candidate];
          end
      if (tag >= 0 && oldest_only[core])
        for (int candidate = 0; candidate < TAGS; candidate++)
          if (slot_state[core][candidate] inside {SLOT_SENT, SLOT_REPLAY} && slot_nacks[core][candidate] > 0 &&
              slot_first[core][candidate] < oldest)
            tag = -1;

      // Then the next op of the source
      if (tag < 0 && source_ready(core) &&
          (cfg_first || core_rate[core] >= 100 || random_below(100) < core_rate[core])) begin
        tag = free_tag(core, core == 0 && !cfg_first ? 1 : 0);
        if (tag >= 0) begin
          slot_op[core][tag]      = order_op(core, source_order[core][source_head[core]]);
          slot_first[core][tag]   = cycle;
          slot_nacks[core][tag]   = 0;
          slot_flagged[core][tag] = 1'b0;
          slot_tile[core][tag]    = tile_of(core, slot_op[core][tag].tile);
          slot_alias[core][tag]   = -1;
          if (slot_op[core][tag].twin && last_new_tag[core] >= 0)
            slot_alias[core][tag] = wire_tag(core, last_new_tag[core]);
          last_new_tag[core]      = tag;
          source_head[core]       = (source_head[core] + 1) % SOURCE_DEPTH;
          source_count[core]--;
        end
      end

      sent_valid[core][index] = tag >= 0;
      sent_tag[core][index]   = tag;
      if (tag >= 0) begin
        op = slot_op[core][tag];
        slot_state[core][tag]          = SLOT_SENT;
        slot_present[core][tag]        = cycle;
        req_valid[core]                = 1'b1;
        req_opcode[core*5 +: 5]        = op.opcode;
        req_rm[core*3 +: 3]            = op.rm;
        req_operand_a[core*32 +: 32]   = op.a;
        req_operand_b[core*32 +: 32]   = op.b;
        req_operand_c[core*32 +: 32]   = op.c;
        req_tile[core*2 +: 2]          = op.tile;
        req_tag[core*5 +: 5]           = 5'(wire_tag(core, tag));
      end else begin
        // Idle slots carry noise, which the block must ignore
        req_valid[core]                = 1'b0;
        req_opcode[core*5 +: 5]        = 5'(random32());
        req_rm[core*3 +: 3]            = 3'(random32());
        req_operand_a[core*32 +: 32]   = random32();
        req_operand_b[core*32 +: 32]   = random32();
        req_operand_c[core*32 +: 32]   = random32();
        req_tile[core*2 +: 2]          = 2'(random32());
        req_tag[core*5 +: 5]           = 5'(random32());
      end
    end
    scan_in = random32();
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  function automatic void check_ages();
    for (int core = 0; core < CORES; core++)
      for (int tag = 0; tag < TAGS; tag++) begin
        if (slot_flagged[core][tag])
          continue;
        if (slot_state[core][tag] == SLOT_ACCEPTED && since(slot_when[core][tag]) > accepted_age_limit) begin
          fail($sformatf("core %0d tag %0d accepted in cycle %0d has not returned", core, tag, slot_when[core][tag]));
          slot_flagged[core][tag] = 1'b1;
        end
        if (slot_state[core][tag] inside {SLOT_SENT, SLOT_REPLAY} && since(slot_first[core][tag]) > replay_age_limit) begin
          fail($sformatf("core %0d tag %0d first presented in cycle %0d is still refused after %0d NACKs",
                         core, tag, slot_first[core][tag], slot_nacks[core][tag]));
          slot_flagged[core][tag] = 1'b1;
        end
      end
  endfunction

  function automatic void reset_monitor();
    int low_run = 0;
    if (!reset_low[0] && reset_low[1]) begin
      for (int i = 1; i < 16 && reset_low[i]; i++)
        low_run++;
      if (low_run < RESET_MIN_LOW) begin
        if (short_pulse_expected)
          short_pulses_caught++;
        else
          fail($sformatf("core_rst_n low for %0d cycles, under the minimum of %0d", low_run, RESET_MIN_LOW));
      end
      assert (low_run >= RESET_MIN_LOW || short_pulse_expected)
        else $error("reset pulse shorter than %0d cycles", RESET_MIN_LOW);
    end
  endfunction

  // The whole cycle runs in one process at the falling edge: outputs of the
  // cycle are checked, then the inputs for the next rising edge are driven.
  // Runs wait for step_done, so they always act after the cycle's step.
  event step_done;

  function automatic void cycle_step();
    bit reset_arbitration;
    cycle++;

    // Reset pipeline: internal reset high in cycle k when core_rst_n was low at edge k-3
    reset_low = {reset_low[14:0], core_rst_n !== 1'b1};
    reset_monitor();
    reset_arbitration = reset_low[RESET_DEPTH];
    if (reset_arbitration) begin
      reset_models();
      if (checks_resume_on_reset)
        checks_on = 1'b1;
    end

    if (checks_on && scan_out !== '0)
      fail($sformatf("scan_out %h, expected 0 in functional mode", scan_out));
    check_decisions(reset_arbitration);
    apply_fence_accepts();
    check_results();
    if (!reset_arbitration)
      update_occupancy();
    update_fence(reset_arbitration);
    if (cycle % 16 == 0)
      check_ages();
    drive_requests();
    update_quiet();
    if (report_request) begin
      report_outstanding();
      report_request = 1'b0;
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle));
      finish_run();
    end
    if (errors > MAX_ERRORS)
      finish_run();
  endfunction

  always @(negedge core_clk) begin
    cycle_step();
    -> step_done;
  end

  task automatic tick();
    @(step_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      tick();
  endtask

  task automatic wait_until(int when);
    while (cycle < when)
      tick();
  endtask

  task automatic drain(int limit);
    int start = cycle;
    tick();
    while (!bench_quiet) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        report_request = 1'b1;
        tick();
        return;
      end
    end
    wait_cycles(4);
  endtask

  function automatic void report_outstanding();
    int shown = 0;
    $display("  outstanding at cycle %0d:", cycle);
    for (int core = 0; core < CORES; core++) begin
      if (source_count[core] != 0)
        $display("  core %0d has %0d ops not yet presented", core, source_count[core]);
      for (int tag = 0; tag < TAGS; tag++)
        if (slot_state[core][tag] inside {SLOT_SENT, SLOT_REPLAY, SLOT_ACCEPTED} && shown < 20) begin
          $display("  core %0d tag %0d state %0d tile %0d op %0d first %0d last %0d nacks %0d",
                   core, tag, slot_state[core][tag], slot_tile[core][tag], slot_op[core][tag].opcode,
                   slot_first[core][tag], slot_present[core][tag], slot_nacks[core][tag]);
          shown++;
        end
    end
  endfunction

  // ==========================================================================
  // Reset control
  // ==========================================================================

  // core_rst_n is low at edges cycle+1 .. cycle+low_cycles; returns that first edge
  task automatic pulse_reset(int low_cycles, output int first_edge);
    first_edge = cycle + 1;
    core_rst_n = 1'b0;
    wait_cycles(low_cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    int first_edge;
    core_rst_n = 1'b0;
    checks_on = 1'b0;
    checks_resume_on_reset = 1'b1;
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(RESET_DEPTH + 2);
    checks_resume_on_reset = 1'b0;
    if (!checks_on)
      fail("internal reset never seen");
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================
  task automatic read_all_counters();
    for (int tile = 0; tile < tile_total; tile++) begin
      push_custom(0, cfg_read_op(0, tile), 0, EXPECT_ANY);
      push_custom(0, cfg_read_op(1, tile), 0, EXPECT_ANY);
    end
    push_custom(0, cfg_read_op(2, random_below(16)), 0, EXPECT_ANY);
    push_custom(0, cfg_read_op(3, random_below(16)), 0, EXPECT_ANY);
    drain(1500);
  endtask

  task automatic final_checks();
    set_cores(100, 0);
    drain(3000);
    read_all_counters();
    if (!bench_quiet) begin
      fail("ops still outstanding at the end");
      report_request = 1'b1;
      tick();
    end
    if (short_pulse_expected)
      fail("short reset pulse expectation left armed");
  endtask

  function automatic void finish_run();
    int starts = 0;
    for (int tile = 0; tile < TILES; tile++)
      starts += keep_starts[tile];
    $display("keeps for the port at the pointer: %0d begun, %0d keeps or pointer holds lapsed, the latest refusal of a kept port %0d cycles after the keep began",
             starts, keep_lapses, keep_longest);
    $display("run %s: %0d cycles, %0d accepts, %0d NACKs, %0d results and %0d configuration responses checked",
             test_name, cycle, total_accepts, total_nacks, total_results, total_responses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish(0);
  endfunction

  // ==========================================================================
  // Feeding
  // ==========================================================================

  // Keeps a core's source topped up with one kind of op to one tile, or to a
  // random tile when tile is negative
  function automatic void feed(int core, int set, int kind, int tile, int depth);
    int target;
    while (source_count[core] < depth) begin
      target = tile < 0 ? random_below(4) : tile;
      push_vector(core, set, kind, target, 0, EXPECT_ANY);
    end
  endfunction

  `include "smelt_fpu_runs.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    int seed;
    for (int core = 0; core < CORES; core++) begin
      source_head[core]  = 0;
      source_count[core] = 0;
      core_rate[core]    = 100;
      replay_delay[core] = 0;
      oldest_only[core]  = 1'b0;
      next_tag[core]     = core % TAGS;
      wait_check[core]   = 1'b0;
      last_latency[core] = 0;
      max_nacks[core]    = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        slot_state[core][tag]   = SLOT_FREE;
        slot_op[core][tag]      = '0;
        slot_present[core][tag] = 0;
        slot_first[core][tag]   = 0;
        slot_nacks[core][tag]   = 0;
        slot_when[core][tag]    = 0;
        slot_tile[core][tag]    = 0;
        slot_seq[core][tag]     = 0;
        slot_flagged[core][tag] = 1'b0;
        slot_alias[core][tag]   = -1;
      end
      last_new_tag[core] = -1;
      for (int i = 0; i < 4; i++) begin
        sent_valid[core][i] = 1'b0;
        sent_tag[core][i]   = 0;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      strict_tile[tile]      = 1'b0;
      stall_cycles[tile]     = 0;
      keep_starts[tile]      = 0;
      ready_checks[tile]     = 0;
      full_idle_grants[tile] = 0;
      full_holds[tile]       = 0;
      quotient_closes[tile]  = 0;
      for (int i = 0; i < HISTORY; i++) begin
        accept_history[tile][i] = '0;
        nack_history[tile][i]   = '0;
      end
    end
    for (int i = 0; i < HISTORY; i++)
      status_history[i] = '0;
    for (int set = 0; set < 4; set++) begin
      vector_count[set] = 0;
      vector_next[set]  = 0;
    end
    reset_models();

    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h5EED_1234;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no run selected: give +test=<name>");
      finish_run();
    end

    power_on_reset();
    case (test_name)
      "directed_ops":     run_directed_ops();
      "random_ops":       run_random_ops();
      "collide":          run_collide();
      "writeback":        run_writeback();
      "divmix":           run_divmix();
      "queue_stall":      run_queue_stall();
      "fence":            run_fence();
      "config":           run_config();
      "reset":            run_reset();
      "arbiter_fairness": run_arbiter_fairness();
      "workload":         run_workload();
      "undefined_ops":    run_undefined_ops();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase
    final_checks();
    finish_run();
  end

endmodule
