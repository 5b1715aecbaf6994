// Drain walker

module tmr_walker
  import tmr_pkg::*;
#(
  parameter int TENANTS = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Grants from the scheduler
  input  logic                     grant_valid,
  output logic                     grant_ready,
  input  logic [LOCAL_BITS-1:0]    grant_tenant,
  input  logic [VT_BITS-1:0]       grant_vt,
  input  logic [STRIDE_BITS-1:0]   grant_stride,
  output logic [TENANTS-1:0]       eligible,
  output logic [TENANTS-1:0]       engaged,

  // Time and arming
  input  logic [TICK_BITS-1:0]     walk_tick,
  input  logic                     arm_valid,
  input  logic [LOCAL_BITS-1:0]    arm_tenant,
  input  logic [TICK_BITS-1:0]     arm_tick,
  input  logic [TENANTS-1:0]       tenant_armed,
  input  logic [1:0]               set_valid,
  input  logic [1:0][LOCAL_BITS-1:0] set_tenant,
  input  logic [1:0][7:0]          set_bucket,

  // Calendar: bank operations
  output logic                     op_valid,
  output logic [1:0]               op_kind,
  output logic [LOCAL_BITS-1:0]    op_tenant,
  output logic [7:0]               op_bucket,
  output logic [2:0]               op_engine,
  output logic [ENTRY_BITS-1:0]    op_entry,
  output logic [ROUND_BITS-1:0]    op_round,
  output logic [COOKIE_BITS-1:0]   op_cookie,
  output logic [FLOW_BITS-1:0]     op_flow,
  output logic                     side_valid,
  input  logic [7:0]               bank_room,
  output logic [1:0]               side_kind,
  output logic [LOCAL_BITS-1:0]    side_tenant,
  output logic [7:0]               side_bucket,
  output logic [2:0]               side_engine,
  input  logic                     detach_valid,
  input  logic [2:0]               detach_engine,
  input  logic                     detach_head_valid,
  input  logic [ENTRY_BITS-1:0]    detach_head,

  // Calendar: pool reads
  output logic                     read_valid,
  input  logic                     read_grant,
  output logic [ENTRY_BITS-1:0]    read_entry,
  input  pool_entry_t              read_word,
  input  logic [3:0]               read_bank_free,
  output logic [7:0]               hold_valid,
  output logic [7:0][ENTRY_BITS-1:0] hold_entry,

  // Calendar: leaf reads and summary
  output logic                     leaf_valid,
  output logic [LOCAL_BITS-1:0]    leaf_tenant,
  output logic [1:0]               leaf_word,
  input  logic [63:0]              leaf_data,
  input  logic [TENANTS-1:0][3:0]  summary,

  // Calendar: frees
  output logic                     free_valid,
  output logic [ENTRY_BITS-1:0]    free_entry,
  output logic [LOCAL_BITS-1:0]    free_tenant,

  // Expiries towards the slice's queue
  output logic                     exq_valid,
  input  logic                     exq_ready,
  output logic [LOCAL_BITS-1:0]    exq_tenant,
  output logic [ENTRY_BITS-1:0]    exq_entry,
  output logic [FLOW_BITS-1:0]     exq_flow,
  output logic [COOKIE_BITS-1:0]   exq_cookie,
  output logic [6:0]               exq_due,
  output logic [VT_BITS-1:0]       exq_vt,

  // Charge feedback towards the scheduler
  output logic                     extra_valid,
  output logic [LOCAL_BITS-1:0]    extra_tenant,
  output logic                     extra_refund,
  output logic [STRIDE_BITS-1:0]   extra_stride,

  output logic                     lag,
  output logic                     busy
);

  localparam int INDEX_BITS = $clog2(TENANTS);
  localparam int ENGINES = 8;

  // Bank operation kinds
  localparam logic [1:0] KIND_REFILE = 2'd0;
  localparam logic [1:0] KIND_DETACH = 2'd1;
  localparam logic [1:0] KIND_CHECK = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    SEARCH,
    LEAF,
    DETACH,
    DETACHING,
    ISSUE,
    READING,
    FINISH,
    WRITE
  } state_t;

  typedef struct packed {
    logic [LOCAL_BITS-1:0]  tenant;
    logic [ENTRY_BITS-1:0]  entry;
    logic [FLOW_BITS-1:0]   flow;
    logic [COOKIE_BITS-1:0] cookie;
    logic [6:0]             due;
    logic [VT_BITS-1:0]     vt;
  } expiry_t;

  // Tenant tables
  logic [TENANTS-1:0][TICK_BITS-1:0]  undrained;
  logic [TENANTS-1:0]                 resume_valid;
  logic [TENANTS-1:0][ENTRY_BITS-1:0] resume_entry;
  logic [TENANTS-1:0][7:0]            pending;
  logic [TENANTS-1:0]                 behind;

  // Engine registers
  state_t                              state [ENGINES];
  state_t                              state_next [ENGINES];
  logic [ENGINES-1:0][LOCAL_BITS-1:0]  tenant;
  logic [ENGINES-1:0][VT_BITS-1:0]     vt;
  logic [ENGINES-1:0][VT_BITS-1:0]     vt_step;
  logic [ENGINES-1:0][STRIDE_BITS-1:0] stride;
  logic [ENGINES-1:0][TICK_BITS-1:0]   tick;
  logic [ENGINES-1:0][TICK_BITS-1:0]   tick_next;
  logic [ENGINES-1:0][7:0]             window;
  logic [ENGINES-1:0][7:0]             window_next;
  logic [ENGINES-1:0][TICK_BITS-1:0]   tick_over;
  logic [ENGINES-1:0][7:0]             window_over;
  logic [ENGINES-1:0]                  window_zero;
  logic [ENGINES-1:0]                  window_zero_next;
  logic [ENGINES-1:0]                  window_over_zero;
  logic [ENGINES-1:0][3:0]             occupied;
  logic [ENGINES-1:0][3:0]             occupied_next;
  logic [ENGINES-1:0][ENTRY_BITS-1:0]  entry;
  logic [ENGINES-1:0][ENTRY_BITS-1:0]  entry_next;
  logic [ENGINES-1:0][3:0]             count;
  logic [ENGINES-1:0][3:0]             count_next;
  logic [ENGINES-1:0]                  resume;
  logic [ENGINES-1:0]                  resume_next;
  logic [ENGINES-1:0]                  dirty;
  logic [ENGINES-1:0]                  dirty_next;
  logic [ENGINES-1:0][ENGINES-1:0]     wait_mask;
  logic [ENGINES-1:0][ENGINES-1:0]     wait_mask_next;
  logic [ENGINES-1:0]                  idle;

  // Per-engine views
  logic [ENGINES-1:0][5:0]             offset;
  logic [ENGINES-1:0]                  word_set;
  logic [ENGINES-1:0]                  wants_leaf;
  logic [ENGINES-1:0]                  wants_op;
  logic [ENGINES-1:0]                  wants_read;
  logic [ENGINES-1:0]                  wants_write;
  logic [ENGINES-1:0]                  wants_load;
  logic [ENGINES-1:0][ENTRY_BITS-1:0]  read_target;

  // Port picks
  logic [ENGINES-1:0]                  leaf_pick;
  logic [ENGINES-1:0]                  side_pick;
  logic [ENGINES-1:0]                  op_sent;
  logic                                op_ready;
  logic [ENGINES-1:0][2:0]             engine_bank;
  logic [ENGINES-1:0]                  read_pick;
  logic [ENGINES-1:0]                  write_pick;
  logic [ENGINES-1:0]                  load_pick;
  logic [2:0]                          turn;

  // Decide stage
  logic                                fetch_1;
  logic                                fetch_granted_1;
  logic [3:0]                          bank_hint;
  logic [2:0]                          fetch_engine_1;
  logic                                fetch_2;
  logic [2:0]                          fetch_engine_2;
  logic [ENTRY_BITS-1:0]               fetch_entry_2;
  logic [TICK_BITS-1:0]                fetch_tick_2;
  logic [LOCAL_BITS-1:0]               fetch_tenant_2;
  logic                                decide;
  logic [2:0]                          decide_engine;
  logic [ENTRY_BITS-1:0]               fetch_entry_1;
  logic [TICK_BITS-1:0]                fetch_tick_1;
  logic [LOCAL_BITS-1:0]               fetch_tenant_1;
  logic [ENTRY_BITS-1:0]               decide_entry;
  logic [TICK_BITS-1:0]                decide_tick;
  logic [LOCAL_BITS-1:0]               decide_tenant;
  logic                                decide_cancelled;
  logic                                decide_due;
  logic                                decide_refile;
  logic                                decide_last;
  logic                                decide_expire;
  logic                                decide_done;
  logic                                decide_check;
  logic                                decide_op;
  logic                                chain_try;
  logic                                chain;
  logic [ENGINES-1:0]                  chain_pick;
  logic [ENGINES-1:0]                  other_pick;
  logic [2:0]                          read_engine;

  // Leaf search stage
  logic                                leaf_1;
  logic [2:0]                          leaf_engine_1;
  logic                                leaf_2;
  logic [2:0]                          leaf_engine_2;
  logic [5:0]                          leaf_offset_1;
  logic [8:0]                          leaf_limit_1;
  logic [63:0]                         leaf_mask_2;
  logic [8:0]                          leaf_limit_2;
  logic [7:0]                          group_any;
  logic [7:0][2:0]                     group_first;
  logic                                found_valid;
  logic [2:0]                          found_engine;
  logic                                found_hit;
  logic [5:0]                          found_index;
  logic [7:0]                          found_window;
  logic [63:0]                         leaf_masked;
  logic                                leaf_any;
  logic [5:0]                          leaf_index;

  // Expiry queue
  expiry_t [3:0]                       expiry;
  logic [2:0]                          expiry_count;
  logic [1:0]                          expiry_read;
  logic                                expiry_write;
  logic [1:0]                          expiry_write_pointer;
  logic                                expiry_room;
  logic                                extra_room;

  // Prefetch of the next bucket while a list is walked
  logic [ENGINES-1:0][TICK_BITS-1:0]   next_tick;
  logic [ENGINES-1:0][1:0]             next_word;
  logic [ENGINES-1:0]                  wants_prefetch;
  logic [ENGINES-1:0]                  pre_issued;
  logic [ENGINES-1:0]                  pre_flight;
  logic [ENGINES-1:0]                  pre_valid;
  logic [ENGINES-1:0]                  pre_hit;
  logic [ENGINES-1:0][5:0]             pre_index;
  logic [ENGINES-1:0][7:0]             pre_window;
  logic [ENGINES-1:0][7:0]             pre_advance;
  logic [ENGINES-1:0]                  moved;
  logic [ENGINES-1:0]                  gap_start;
  logic                                found_prefetch;
  logic [7:0]                          found_advance;
  logic [7:0]                          leaf_advance;
  logic [ENGINES-1:0][7:0]             found_step;

  // Buckets known to hold no leaf bit from a tenant's drain position on
  logic [ENGINES-1:0]                  clear_set;
  logic [ENGINES-1:0][7:0]             clear_value;
  logic [ENGINES-1:0]                  clear_valid;
  logic [ENGINES-1:0][7:0]             clear_to;
  logic [ENGINES-1:0]                  pre_any;
  logic                                found_any;
  logic [ENGINES-1:0]                  touched;
  logic [ENGINES-1:0]                  touched_now;
  logic [ENGINES-1:0]                  finish_clear;
  logic [ENGINES-1:0][7:0]             finish_to;
  logic                                back_hint_valid;
  logic [7:0]                          back_hint;
  logic [TENANTS-1:0]                  hint_valid;
  logic [TENANTS-1:0][7:0]             hint;
  logic [TENANTS-1:0][7:0]             hint_gap;
  logic [TENANTS-1:0]                  hint_on;

  // Charge feedback
  logic [ENGINES-1:0]                  refund_pending;
  logic [ENGINES-1:0]                  follow_valid;
  logic [ENGINES-1:0][STRIDE_BITS-1:0] follow_stride;
  logic [ENGINES-1:0]                  free;
  logic [ENGINES-1:0]                  sent;
  logic [ENGINES-1:0][LOCAL_BITS-1:0]  refund_tenant;
  logic [ENGINES-1:0][STRIDE_BITS-1:0] refund_stride;
  logic [3:0][LOCAL_BITS-1:0]          extra_queue;
  logic [3:0][STRIDE_BITS-1:0]         extra_queue_stride;
  logic [2:0]                          extra_count;
  logic [1:0]                          extra_read;
  logic [1:0]                          extra_write;
  logic                                extra_push;
  logic                                extra_pop;
  logic [ENGINES-1:0]                  refund_pick;
  logic [ENGINES-1:0]                  ended;
  logic [ENGINES-1:0]                  expired_now;
  expiry_t                             expiry_new;

  // Table write-back register, and recent table writes, so a load never reads a pending count
  // older than its drain position
  logic                                back_valid;
  logic [LOCAL_BITS-1:0]               back_tenant;
  logic [TICK_BITS-1:0]                back_start;
  logic                                back_resume;
  logic [ENTRY_BITS-1:0]               back_entry;
  logic [ENGINES-1:0]                  finish;
  logic [ENGINES-1:0]                  finish_step;
  logic                                back_step;
  logic                                wrote_valid;
  logic [LOCAL_BITS-1:0]               wrote_tenant;
  logic                                armed_recent;
  logic [LOCAL_BITS-1:0]               armed_recent_tenant;

  // Rotating priority pick among the engines
  function automatic logic [ENGINES-1:0] pick(input logic [ENGINES-1:0] request, input logic [2:0] start);
    logic [ENGINES-1:0] upper;
    logic [ENGINES-1:0] masked;
    upper = {ENGINES{1'b1}} << start;
    masked = request & upper;
    if (masked != '0) begin
      return masked & (~masked + ENGINES'(1));
    end
    return request & (~request + ENGINES'(1));
  endfunction

  function automatic logic [2:0] encode(input logic [ENGINES-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (onehot[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 3'd1;
    end
  end

  // Window per tenant: ticks between the drain position and the walker's tick, from equality
  // compares of the upper bits, because a drain position is never more than a few ticks ahead
  logic [TICK_BITS-1:0]   walk_plus;
  logic [TICK_BITS-1:0]   walk_local;
  logic [TICK_BITS-9:0]   walk_high_next;
  logic [TICK_BITS-9:0]   walk_high_last;

  // Keep the tick after the walker's, so the window is its difference from the first undrained tick
  assign walk_plus = walk_tick + TICK_BITS'(1);

  always_ff @(posedge clk) begin
    walk_local <= walk_plus;
    walk_high_next <= walk_plus[TICK_BITS-1:8] + (TICK_BITS-8)'(1);
    walk_high_last <= walk_plus[TICK_BITS-1:8] - (TICK_BITS-8)'(1);
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      logic [8:0] low;
      low = {1'b0, walk_local[7:0]} - {1'b0, undrained[t][7:0]};
      if (undrained[t][TICK_BITS-1:8] == walk_local[TICK_BITS-1:8]) begin
        pending[t] <= low[8] ? 8'd0 : low[7:0];
        behind[t] <= !low[8] && low[7];
      end else if (undrained[t][TICK_BITS-1:8] == walk_high_last) begin
        pending[t] <= low[8] ? low[7:0] : 8'd255;
        behind[t] <= !low[8] || low[7];
      end else if (undrained[t][TICK_BITS-1:8] == walk_high_next) begin
        pending[t] <= '0;
        behind[t] <= 1'b0;
      end else begin
        pending[t] <= 8'd255;
        behind[t] <= 1'b1;
      end
    end
  end

  // Drop a tenant whose grant has ended with nothing left as soon as the write-back is known,
  // ahead of its pending window. A tenant with work left is never dropped, because a fall
  // and rise of eligible makes the scheduler resume it at the slice's time.
  logic               back_done;
  logic               wrote_done;
  logic [TENANTS-1:0] claimed;

  assign back_done = !back_resume && back_start + TICK_BITS'(back_step) == walk_local;

  always_ff @(posedge clk) begin
    wrote_done <= back_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_on <= '0;
    end else begin
      hint_on <= hint_valid;
    end
  end

  always_comb begin
    claimed = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if ((back_valid && back_done && back_tenant == LOCAL_BITS'(t))
          || (wrote_valid && wrote_done && wrote_tenant == LOCAL_BITS'(t))) begin
        claimed[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      lag <= 1'b0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        eligible[t] <= ((tenant_armed[t] && pending[t] != '0 && !(hint_on[t] && pending[t] <= hint_gap[t]))
          || resume_valid[t]) && !claimed[t];
      end
      lag <= |(behind & tenant_armed);
    end
  end

  // Flag a tenant whose tables are being written or were written a cycle ago
  function automatic logic recent(input logic [LOCAL_BITS-1:0] who, input logic [3:0] valid,
                                  input logic [3:0][LOCAL_BITS-1:0] writer);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hit = hit || (valid[i] && writer[i] == who);
    end
    return hit;
  endfunction

  logic [3:0]                 table_write;
  logic [3:0][LOCAL_BITS-1:0] table_tenant;

  assign table_write = {arm_valid, armed_recent, wrote_valid, back_valid};
  assign table_tenant = {arm_tenant, armed_recent_tenant, wrote_tenant, back_tenant};

  // One table read a cycle, for a waiting engine or else for the grant being taken
  logic [INDEX_BITS-1:0]               load_index;
  logic [TICK_BITS-1:0]                load_start;
  logic [7:0]                          load_window;
  logic                                load_resume;
  logic [ENTRY_BITS-1:0]               load_entry;
  logic [3:0]                          load_occupied;

  // Choose the waiting engine that loads a cycle ahead, which keeps the engine pick out of the
  // table read
  logic [2:0] load_engine;
  logic       load_engine_valid;

  assign load_index = load_engine_valid ? INDEX_BITS'(tenant[load_engine]) : INDEX_BITS'(grant_tenant);
  // Look the tenant up by compare, so a number past the last tenant reads zero
  always_comb begin
    load_start = '0;
    load_window = '0;
    load_resume = 1'b0;
    load_entry = '0;
    load_occupied = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if (load_index == INDEX_BITS'(t)) begin
        load_start = undrained[t];
        load_window = pending[t];
        load_resume = resume_valid[t];
        load_entry = resume_entry[t];
        load_occupied = summary[t];
      end
    end
  end

  // Engine views
  for (genvar e = 0; e < ENGINES; e++) begin : g_view
    logic [6:0] room;
    assign offset[e] = tick[e][5:0];
    assign room = 7'd64 - 7'(offset[e]);
    assign word_set[e] = occupied[e][tick[e][7:6]];
    assign wants_leaf[e] = state[e] == SEARCH && window[e] > 8'd1 && word_set[e];
    assign next_tick[e] = tick[e] + TICK_BITS'(1);

    // Add up the moves that do not wait for the decide stage ahead of it: the rest of the word
    // or window when searching, the prefetch's advance when a list ends
    logic [7:0] follow_advance;
    logic       searching;
    assign follow_advance = pre_valid[e] ? pre_advance[e] : found_step[e];
    assign searching = state[e] == SEARCH || state[e] == LEAF;
    assign tick_over[e] = !searching ? tick[e] + TICK_BITS'(follow_advance)
      : window[e] < 8'(room) ? {tick[e][TICK_BITS-1:6], offset[e] + 6'(window[e])}
      : {tick[e][TICK_BITS-1:6] + (TICK_BITS-6)'(1), 6'd0};
    assign window_over[e] = !searching ? window[e] - follow_advance
      : window[e] < 8'(room) ? 8'd0 : window[e] - 8'(room);
    assign window_over_zero[e] = !searching ? window[e] == follow_advance : window[e] <= 8'(room);
    assign next_word[e] = tick[e][7:6] + 2'(&offset[e]);
    assign wants_prefetch[e] = (state[e] == DETACH || state[e] == DETACHING || state[e] == ISSUE || state[e] == READING)
      && !pre_issued[e] && !pre_flight[e] && !window_zero[e] && occupied[e][next_word[e]];
    assign wants_op[e] = (state[e] == SEARCH && window[e] == 8'd1 && word_set[e]) || state[e] == DETACH
      || state[e] == FINISH;
    assign wants_read[e] = state[e] == ISSUE
      || (state[e] == DETACHING && detach_valid && detach_engine == 3'(e) && detach_head_valid);
    assign read_target[e] = state[e] == ISSUE ? entry[e] : detach_head;
    assign chain_pick[e] = chain && decide_engine == 3'(e);
    assign wants_write[e] = state[e] == WRITE || (state[e] == SEARCH && window_zero[e] && dirty[e]);
    assign wants_load[e] = state[e] == WAIT && (wait_mask[e] & ~idle) == '0 && !recent(tenant[e], table_write, table_tenant)
      && !refund_pending[e] && !pre_flight[e];
    assign idle[e] = state[e] == IDLE;
    assign hold_valid[e] = state[e] == READING;
    assign hold_entry[e] = entry[e];
  end

  // Decide on the entry read three cycles ago
  assign decide_cancelled = read_word.cancelled;
  assign decide_due = read_word.round == decide_tick[TICK_BITS-1:8];
  assign decide_refile = !decide_cancelled && !decide_due;
  assign decide_last = read_word.next == decide_entry;
  assign expiry_room = expiry_count != 3'd4;
  assign decide_expire = decide && !decide_cancelled && decide_due && expiry_room
    && (extra_room || !sent[decide_engine]);
  assign decide_check = decide_last && (decide_cancelled || decide_expire);
  assign decide_op = decide && (decide_refile || decide_check);
  assign decide_done = decide && (decide_cancelled || decide_expire || (decide_refile && op_ready));

  // Read the next entry of the list in the decide cycle, ahead of every other read, when the
  // grant goes on with it and its bank is expected to be free. The port is held for it before
  // the outcome is known, which keeps the outcome out of the read address.
  assign chain_try = decide && !decide_last && count[decide_engine] != 4'(GRANT_ENTRIES - 1)
    && bank_hint[read_word.next[1:0]];
  assign chain = chain_try && decide_done;

  // Share the ports. The decide stage owns the bank operation port, the engines' detaches and
  // checks take the side port. Both are registered towards the calendar, so an operation
  // is only picked for a bank with room that no operation in flight names.
  logic [7:0]         room_ok;
  logic [2:0]         decide_bank;
  logic [2:0]         op_bank_q;
  logic [2:0]         side_bank_q;
  logic [ENGINES-1:0] side_request;
  logic [ENGINES-1:0] prefetch_pick;
  logic [2:0]         side_chosen;
  logic [2:0]         leaf_chosen;

  for (genvar e = 0; e < ENGINES; e++) begin : g_bank
    assign engine_bank[e] = tick[e][2:0] ^ tenant[e][2:0];
  end

  assign decide_bank = decide_tick[2:0] ^ decide_tenant[2:0];

  always_comb begin
    room_ok = bank_room;
    if (op_valid) begin
      room_ok[op_bank_q] = 1'b0;
    end
    if (side_valid) begin
      room_ok[side_bank_q] = 1'b0;
    end
  end

  assign op_ready = room_ok[decide_bank];

  always_comb begin
    logic [ENGINES-1:0] readable;
    for (int e = 0; e < ENGINES; e++) begin
      side_request[e] = wants_op[e] && room_ok[engine_bank[e]] && !(decide_op && engine_bank[e] == decide_bank);
    end
    side_pick = pick(side_request, turn);
    prefetch_pick = pick(wants_prefetch, turn);
    leaf_pick = wants_prefetch != '0 ? '0 : pick(wants_leaf, turn);
    for (int e = 0; e < ENGINES; e++) begin
      readable[e] = wants_read[e] && bank_hint[read_target[e][1:0]];
    end
    other_pick = pick(readable, turn);
    read_pick = chain_try ? chain_pick : other_pick;
    load_pick = '0;
    load_pick[load_engine] = load_engine_valid && wants_load[load_engine];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_engine <= '0;
      load_engine_valid <= 1'b0;
    end else begin
      load_engine <= encode(pick(wants_load & ~load_pick, turn));
      load_engine_valid <= (wants_load & ~load_pick) != '0;
    end
  end

  assign op_sent = side_pick;
  assign write_pick = decide_done ? '0 : pick(wants_write, turn);
  assign side_chosen = encode(side_pick);
  assign leaf_chosen = wants_prefetch != '0 ? encode(prefetch_pick) : encode(leaf_pick);

  // Read the leaf word of the bucket after the position for a prefetch, else at the position.
  // The request is registered because the leaf macro's address pins leave no time for the
  // engine select, so the word comes a cycle later than the pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= |leaf_pick || |prefetch_pick;
    end
  end

  always_ff @(posedge clk) begin
    leaf_tenant <= tenant[leaf_chosen];
    leaf_word <= wants_prefetch != '0 ? next_word[leaf_chosen] : tick[leaf_chosen][7:6];
  end

  assign read_valid = |read_pick;
  assign read_engine = chain_try ? decide_engine : encode(other_pick);
  assign read_entry = chain_try ? read_word.next : read_target[read_engine];

  // Register both bank operation ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      op_valid <= decide_op && op_ready;
      side_valid <= |side_pick;
    end
  end

  always_ff @(posedge clk) begin
    op_kind <= decide_refile ? KIND_REFILE : KIND_CHECK;
    op_tenant <= decide_tenant;
    op_bucket <= decide_tick[7:0];
    op_engine <= decide_engine;
    op_entry <= decide_entry;
    op_round <= read_word.round;
    op_cookie <= read_word.cookie;
    op_flow <= read_word.flow;
    op_bank_q <= decide_bank;
    side_kind <= state[side_chosen] == FINISH ? KIND_CHECK : KIND_DETACH;
    side_tenant <= tenant[side_chosen];
    side_bucket <= tick[side_chosen][7:0];
    side_engine <= side_chosen;
    side_bank_q <= engine_bank[side_chosen];
  end

  // Free cancelled and expired entries
  assign free_valid = decide && (decide_cancelled || decide_expire);
  assign free_entry = decide_entry;
  assign free_tenant = read_word.tenant;

  // Engine next state
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic       bump;
      logic       over;
      logic       step;
      logic       jump;
      logic       follow;
      logic       arriving;
      state_next[e] = state[e];
      entry_next[e] = entry[e];
      count_next[e] = count[e];
      resume_next[e] = resume[e];
      dirty_next[e] = dirty[e];
      occupied_next[e] = occupied[e];
      wait_mask_next[e] = wait_mask[e] & ~idle;
      finish[e] = 1'b0;
      finish_step[e] = 1'b0;
      bump = 1'b0;
      over = 1'b0;
      step = 1'b0;
      jump = 1'b0;
      follow = 1'b0;
      gap_start[e] = 1'b0;
      clear_set[e] = 1'b0;
      clear_value[e] = '0;
      arriving = found_valid && found_prefetch && found_engine == 3'(e);

      case (state[e])
        WAIT: begin
          if (load_pick[e]) begin
            entry_next[e] = load_entry;
            resume_next[e] = load_resume;
            occupied_next[e] = load_occupied;
            state_next[e] = load_resume ? ISSUE : SEARCH;
          end
        end
        SEARCH: begin
          if (window_zero[e]) begin
            if (!dirty[e] || write_pick[e]) begin
              state_next[e] = IDLE;
            end
          end else if (!word_set[e]) begin
            over = 1'b1;
            step = 1'b1;
            clear_set[e] = 1'b1;
            clear_value[e] = {tick[e][7:6] + 2'd1, 6'd0};
          end else if (window[e] == 8'd1) begin
            if (op_sent[e]) begin
              state_next[e] = DETACHING;
            end
          end else if (leaf_pick[e]) begin
            state_next[e] = LEAF;
          end
        end
        LEAF: begin
          if (found_valid && found_engine == 3'(e)) begin
            if (found_hit) begin
              step = 1'b1;
              state_next[e] = DETACH;
            end else begin
              over = 1'b1;
              step = 1'b1;
              state_next[e] = SEARCH;
              clear_set[e] = 1'b1;
              clear_value[e] = found_any ? {tick[e][7:6], found_index} : {tick[e][7:6] + 2'd1, 6'd0};
            end
          end
        end
        DETACH: begin
          if (op_sent[e]) begin
            state_next[e] = DETACHING;
          end
        end
        DETACHING: begin
          if (detach_valid && detach_engine == 3'(e)) begin
            if (detach_head_valid) begin
              entry_next[e] = detach_head;
              state_next[e] = read_pick[e] ? READING : ISSUE;
            end else begin
              state_next[e] = FINISH;
            end
          end
        end
        ISSUE: begin
          if (read_pick[e]) begin
            state_next[e] = READING;
          end
        end
        READING: begin
          if (fetch_1 && !fetch_granted_1 && fetch_engine_1 == 3'(e)) begin
            state_next[e] = ISSUE;
          end else if (decide && decide_engine == 3'(e)) begin
            if (!decide_done) begin
              state_next[e] = ISSUE;
            end else begin
              count_next[e] = count[e] + 4'd1;
              dirty_next[e] = 1'b1;
              if (decide_last) begin
                if (decide_check && op_ready) begin
                  bump = 1'b1;
                  step = 1'b1;
                  resume_next[e] = 1'b0;
                  if (count[e] == 4'(GRANT_ENTRIES - 1) || window[e] == 8'd1) begin
                    finish[e] = 1'b1;
                    finish_step[e] = 1'b1;
                    state_next[e] = IDLE;
                  end else begin
                    follow = 1'b1;
                  end
                end else begin
                  state_next[e] = FINISH;
                end
              end else begin
                entry_next[e] = read_word.next;
                if (count[e] == 4'(GRANT_ENTRIES - 1)) begin
                  resume_next[e] = 1'b1;
                  finish[e] = 1'b1;
                  state_next[e] = IDLE;
                end else begin
                  state_next[e] = chain_pick[e] ? READING : ISSUE;
                end
              end
            end
          end
        end
        FINISH: begin
          if (op_sent[e]) begin
            bump = 1'b1;
            step = 1'b1;
            resume_next[e] = 1'b0;
            dirty_next[e] = 1'b1;
            if (count[e] == 4'(GRANT_ENTRIES) || window[e] == 8'd1) begin
              state_next[e] = WRITE;
            end else begin
              follow = 1'b1;
            end
          end
        end
        WRITE: begin
          if (write_pick[e]) begin
            state_next[e] = IDLE;
          end
        end
        default: begin
        end
      endcase

      // Go on to the next bucket from the prefetch: detach the bucket found, step over a word
      // without one, or wait in LEAF for a prefetch still under way
      if (follow) begin
        if (pre_valid[e] || arriving) begin
          if (pre_valid[e] ? pre_hit[e] : found_hit) begin
            jump = 1'b1;
            state_next[e] = DETACH;
            gap_start[e] = 1'b1;
          end else begin
            over = 1'b1;
            state_next[e] = SEARCH;
            clear_set[e] = 1'b1;
            if (pre_valid[e] ? pre_any[e] : found_any) begin
              clear_value[e] = {next_word[e], pre_valid[e] ? pre_index[e] : found_index};
            end else begin
              clear_value[e] = {next_word[e] + 2'd1, 6'd0};
            end
          end
        end else begin
          state_next[e] = pre_flight[e] || prefetch_pick[e] ? LEAF : SEARCH;
          gap_start[e] = 1'b1;
        end
      end
      moved[e] = step;

      // Move the drain position over buckets known to be drained or empty
      if (state[e] == WAIT && load_pick[e]) begin
        tick_next[e] = load_start;
        window_next[e] = load_window;
        window_zero_next[e] = load_window == '0;
      end else if (state[e] == LEAF && found_valid && found_engine == 3'(e) && found_hit) begin
        tick_next[e] = {tick[e][TICK_BITS-1:6], found_index};
        window_next[e] = found_window;
        window_zero_next[e] = found_window == '0;
      end else if (jump) begin
        tick_next[e] = {next_tick[e][TICK_BITS-1:6], pre_valid[e] ? pre_index[e] : found_index};
        window_next[e] = pre_valid[e] ? pre_window[e] : found_window;
        window_zero_next[e] = pre_valid[e] ? pre_window[e] == '0 : found_window == '0;
      end else if (over) begin
        tick_next[e] = tick_over[e];
        window_next[e] = window_over[e];
        window_zero_next[e] = window_over_zero[e];
      end else if (bump) begin
        tick_next[e] = next_tick[e];
        window_next[e] = window[e] - 8'd1;
        window_zero_next[e] = window[e] == 8'd1;
      end else begin
        tick_next[e] = tick[e];
        window_next[e] = window[e];
        window_zero_next[e] = window_zero[e];
      end
      if (step) begin
        dirty_next[e] = 1'b1;
      end
      if (state[e] == WAIT && load_pick[e]) begin
        count_next[e] = '0;
        dirty_next[e] = 1'b0;
      end
    end
  end

  // Take a grant into an idle engine, loading its tables at once when nothing stands in the way
  logic [ENGINES-1:0] take;
  logic [ENGINES-1:0] same_tenant;
  logic               take_load;

  // An engine takes a new grant only once its refund has left
  assign free = idle & ~refund_pending & ~pre_flight;
  assign grant_ready = |free;

  // A grant for a tenant that exactly one engine serves waits in that engine's follow-up slot,
  // so it holds no engine of its own; the engine starts it when the grant before ends
  logic [ENGINES-1:0] attach;
  logic [ENGINES-1:0] follow_start;

  // The virtual time that each tenant's last turn reached, written when a turn with an expiry
  // ends. A grant that a free engine takes after every engine of its tenant has gone idle may have
  // read its virtual time at the pick, before those engines reported their further expiries, and
  // the engine that ended the tenant's last turn may serve another tenant by then. The take notes
  // the tenant's last time, and in the cycle after it the engine goes on from that time instead,
  // when it lies ahead of the grant's by less than 2^24 (a resume that moves the tenant back to
  // the slice time moves it by more, and a raise to the slice time or the floor leaves it behind).
  logic [TENANTS-1:0][VT_BITS-1:0]  last_vt;
  logic [TENANTS-1:0]               last_valid;
  logic                             last_write;
  logic [2:0]                       last_engine;
  logic [ENGINES-1:0]               last_ends;
  logic                             catch_fresh;
  logic                             catch_hit;
  logic [VT_BITS-1:0]               catch_vt;
  logic                             catch_valid;
  logic [2:0]                       catch_engine;
  logic [VT_BITS-1:0]               catch_new;
  logic [VT_BITS-1:0]               catch_base;
  logic [VT_BITS-1:0]               catch_lead;
  logic                             catch_use;

  always_comb begin
    logic [ENGINES-1:0] any_take;
    any_take = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (free[e]) begin
        any_take = '0;
        any_take[e] = grant_valid;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      same_tenant[e] = !idle[e] && tenant[e] == grant_tenant;
    end
    attach = '0;
    if (same_tenant != '0 && (same_tenant & (same_tenant - ENGINES'(1))) == '0) begin
      attach = same_tenant & ~follow_valid & {ENGINES{grant_valid && grant_ready}};
    end
    take = attach != '0 ? '0 : any_take;
    take_load = !load_engine_valid && same_tenant == '0 && !recent(grant_tenant, table_write, table_tenant);
    for (int e = 0; e < ENGINES; e++) begin
      follow_start[e] = state_next[e] == IDLE && !idle[e] && (follow_valid[e] || attach[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (follow_start[e]) begin
          follow_valid[e] <= 1'b0;
        end else if (attach[e]) begin
          follow_valid[e] <= 1'b1;
        end
      end
    end
  end

  // Flag the tenants whose turn on an engine may take all of their due work, so that the
  // scheduler does not grant them again until the turn ends. A turn has shown more work than it
  // can take once it has decided half of its entries and the list goes on past the entry decided;
  // its tenant may then be granted one follow-up, which waits in the engine's follow-up slot and
  // goes on without a gap when the turn ends.
  logic [ENGINES-1:0] deep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deep <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (take[e] || follow_start[e]) begin
          deep[e] <= 1'b0;
        end else if (decide_done && decide_engine == 3'(e) && !decide_last
                     && count[e] >= 4'(GRANT_ENTRIES / 2 - 1)) begin
          deep[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        logic hit;
        hit = 1'b0;
        for (int e = 0; e < ENGINES; e++) begin
          hit = hit | (!idle[e] & (tenant[e] == LOCAL_BITS'(t)) & !(deep[e] & !follow_valid[e]));
        end
        engaged[t] <= hit;
      end
    end
  end

  // Note the engine that ends a turn with an expiry, and write its time in the cycle after, once
  // the last expiry has stepped it. At most one such turn ends in a cycle: an expiry ends a turn
  // only in the decide stage, and no write-back is picked in a cycle with a decide done.
  assign last_ends = ended & (sent | expired_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      last_valid <= '0;
    end else begin
      last_write <= last_ends != '0;
      if (last_write) begin
        last_valid[INDEX_BITS'(tenant[last_engine])] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_engine <= encode(last_ends);
    if (last_write) begin
      last_vt[INDEX_BITS'(tenant[last_engine])] <= vt[last_engine];
    end
  end

  // The tenant's last time for the grant on offer, from the engine that is writing it if the
  // turn ended in the cycle before
  always_comb begin
    catch_fresh = last_write && tenant[last_engine] == grant_tenant;
    catch_hit = catch_fresh || last_valid[INDEX_BITS'(grant_tenant)];
    catch_vt = catch_fresh ? vt[last_engine] : last_vt[INDEX_BITS'(grant_tenant)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      catch_valid <= 1'b0;
    end else begin
      catch_valid <= take != '0 && catch_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (take != '0) begin
      catch_engine <= encode(take);
      catch_new <= catch_vt;
      catch_base <= grant_vt;
    end
  end

  assign catch_lead = catch_new - catch_base;
  assign catch_use = catch_valid && catch_lead != '0 && catch_lead[VT_BITS-1:24] == '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (attach[e]) begin
        follow_stride[e] <= grant_stride;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        state[e] <= IDLE;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (take[e]) begin
          state[e] <= !take_load ? WAIT : load_resume ? ISSUE : SEARCH;
        end else if (follow_start[e]) begin
          state[e] <= WAIT;
        end else begin
          state[e] <= state_next[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      vt_step[e] <= vt[e] + VT_BITS'(stride[e]);
      if (expired_now[e]) begin
        vt[e] <= vt_step[e];
      end
      // A grant that follows one of its tenant's grants on this engine goes on from the
      // virtual time that the grant before reached, since its own was read before the
      // grant before reported its further expiries
      if (follow_start[e]) begin
        stride[e] <= follow_valid[e] ? follow_stride[e] : grant_stride;
      end
      // A grant taken after its tenant's engines went idle goes on from the tenant's last time
      if (catch_use && catch_engine == 3'(e)) begin
        vt[e] <= catch_new;
      end
      // A grant that waits for other engines serving its tenant takes the virtual time
      // that the last of them reached when it ends
      for (int p = 0; p < ENGINES; p++) begin
        if (state[e] == WAIT && wait_mask[e][p] && idle[p]) begin
          vt[e] <= vt[p];
        end
      end
      if (take[e]) begin
        tenant[e] <= grant_tenant;
        vt[e] <= grant_vt;
        stride[e] <= grant_stride;
        wait_mask[e] <= same_tenant;
        tick[e] <= load_start;
        window[e] <= load_window;
        window_zero[e] <= load_window == '0;
        occupied[e] <= load_occupied;
        entry[e] <= load_entry;
        resume[e] <= load_resume;
        count[e] <= '0;
        dirty[e] <= 1'b0;
      end else begin
        wait_mask[e] <= follow_start[e] ? '0 : wait_mask_next[e];
        tick[e] <= tick_next[e];
        window[e] <= window_next[e];
        window_zero[e] <= window_zero_next[e];
        occupied[e] <= occupied_next[e];
        entry[e] <= entry_next[e];
        count[e] <= count_next[e];
        resume[e] <= resume_next[e];
        dirty[e] <= dirty_next[e];
      end
    end
  end

  // Write back drain positions and resume pointers through one register; arming from zero wins
  logic [2:0] writer;

  assign writer = encode(pick(wants_write, turn));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= |finish || |write_pick;
    end
  end

  always_ff @(posedge clk) begin
    // A list that ends with the grant moves the start past its bucket as it is written. Only the
    // decide stage's engine can finish, and no write is picked while a decide is done, so the
    // decide outcome selects the source and the late finish only sets back_valid.
    if (decide_done) begin
      back_tenant <= tenant[decide_engine];
      back_start <= tick[decide_engine];
      back_step <= finish_step[decide_engine];
      back_resume <= resume_next[decide_engine];
      back_entry <= entry_next[decide_engine];
      back_hint_valid <= finish_step[decide_engine] && finish_clear[decide_engine] && !touched_now[decide_engine];
      back_hint <= finish_to[decide_engine];
    end else begin
      back_tenant <= tenant[writer];
      back_start <= tick[writer];
      back_step <= 1'b0;
      back_resume <= resume[writer];
      back_entry <= entry[writer];
      back_hint_valid <= clear_valid[writer] && !touched_now[writer];
      back_hint <= clear_to[writer];
    end
  end

  // Keep per tenant the first bucket that may hold a leaf bit, so a tenant whose window lies
  // before it draws no grant; a leaf bit set before it moves it back, two at once void it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        logic [1:0] hit;
        for (int m = 0; m < 2; m++) begin
          hit[m] = set_valid[m] && set_tenant[m] == LOCAL_BITS'(t);
        end
        if ((arm_valid && arm_tenant == LOCAL_BITS'(t)) || hit == 2'b11
            || (back_valid && back_tenant == LOCAL_BITS'(t) && hit != '0)) begin
          hint_valid[t] <= 1'b0;
        end else if (back_valid && back_tenant == LOCAL_BITS'(t)) begin
          hint_valid[t] <= back_hint_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      if (back_valid && back_tenant == LOCAL_BITS'(t)) begin
        hint[t] <= back_hint;
      end else begin
        for (int m = 0; m < 2; m++) begin
          if (set_valid[m] && set_tenant[m] == LOCAL_BITS'(t)
              && set_bucket[m] - undrained[t][7:0] < hint[t] - undrained[t][7:0]) begin
            hint[t] <= set_bucket[m];
          end
        end
      end
      hint_gap[t] <= hint[t] - undrained[t][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        undrained[t] <= TICK_BITS'(1);
      end
      resume_valid <= '0;
      resume_entry <= '0;
      wrote_valid <= 1'b0;
      armed_recent <= 1'b0;
    end else begin
      if (back_valid) begin
        undrained[INDEX_BITS'(back_tenant)] <= back_start + TICK_BITS'(back_step);
        resume_valid[INDEX_BITS'(back_tenant)] <= back_resume;
        resume_entry[INDEX_BITS'(back_tenant)] <= back_entry;
      end
      if (arm_valid) begin
        undrained[INDEX_BITS'(arm_tenant)] <= arm_tick + TICK_BITS'(1);
      end
      wrote_valid <= back_valid;
      armed_recent <= arm_valid;
    end
  end

  always_ff @(posedge clk) begin
    wrote_tenant <= back_tenant;
    armed_recent_tenant <= arm_tenant;
  end

  // Pool read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      decide <= 1'b0;
    end else begin
      fetch_1 <= read_valid;
      fetch_2 <= fetch_1 && fetch_granted_1;
      decide <= fetch_2;
    end
  end

  // The calendar answers a read in the cycle after it
  assign fetch_granted_1 = read_grant;

  always_ff @(posedge clk) begin
    fetch_engine_1 <= read_engine;
    bank_hint <= read_bank_free;
    fetch_entry_1 <= read_entry;
    fetch_tick_1 <= tick[read_engine];
    fetch_tenant_1 <= tenant[read_engine];
    fetch_engine_2 <= fetch_engine_1;
    fetch_entry_2 <= fetch_entry_1;
    fetch_tick_2 <= fetch_tick_1;
    fetch_tenant_2 <= fetch_tenant_1;
    decide_engine <= fetch_engine_2;
    decide_entry <= fetch_entry_2;
    decide_tick <= fetch_tick_2;
    decide_tenant <= fetch_tenant_2;
  end

  // Leaf search pipeline: make the masks of the buckets from the position and of the window
  // while the word is read, then find the first set bit in the cycle the word arrives; the
  // bucket found gives the new position and the window left, with no add in the engine
  always_comb begin
    leaf_masked = leaf_data & leaf_mask_2;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = leaf_masked[g*8 +: 8] != '0;
      group_first[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (leaf_masked[g*8 + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    leaf_any = group_any != '0;
    leaf_index = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        leaf_index = {3'(g), group_first[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_1 <= 1'b0;
      leaf_2 <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      leaf_1 <= leaf_valid;
      leaf_2 <= leaf_1;
      found_valid <= leaf_2;
    end
  end

  // A prefetch searches from the bucket after the position to the end of the window
  logic       leaf_prefetch_1;
  logic       leaf_prefetch_2;
  logic [7:0] leaf_window_1;
  logic [7:0] leaf_window_2;
  logic [5:0] leaf_offset_2;
  logic [63:0] leaf_range_2;

  // Take the picked engine's position with the request, and add up its limit a cycle later
  logic [2:0] leaf_engine_0;
  logic       leaf_prefetch_0;
  logic [7:0] leaf_window_0;
  logic [5:0] leaf_offset_0;
  logic [8:0] leaf_limit_0;

  assign leaf_limit_0 = leaf_prefetch_0 && &leaf_offset_0 ? 9'(leaf_window_0) - 9'd1
    : 9'(leaf_offset_0) + 9'(leaf_window_0);

  assign leaf_advance = leaf_limit_2 > 9'd64 ? 8'd65 - 8'(leaf_offset_2) : leaf_window_2;

  always_ff @(posedge clk) begin
    leaf_engine_0 <= leaf_chosen;
    leaf_prefetch_0 <= wants_prefetch != '0;
    leaf_window_0 <= window[leaf_chosen];
    leaf_offset_0 <= offset[leaf_chosen];
    leaf_engine_1 <= leaf_engine_0;
    leaf_engine_2 <= leaf_engine_1;
    leaf_prefetch_1 <= leaf_prefetch_0;
    leaf_prefetch_2 <= leaf_prefetch_1;
    leaf_window_1 <= leaf_window_0;
    leaf_window_2 <= leaf_window_1;
    leaf_offset_1 <= leaf_offset_0 + 6'(leaf_prefetch_0);
    leaf_limit_1 <= leaf_limit_0;
    leaf_mask_2 <= {64{1'b1}} << leaf_offset_1;
    leaf_range_2 <= ({64{1'b1}} << leaf_offset_1) & (leaf_limit_1 > 9'd63 ? {64{1'b1}} : ~({64{1'b1}} << leaf_limit_1[5:0]));
    leaf_offset_2 <= leaf_offset_1;
    leaf_limit_2 <= leaf_limit_1;
    found_engine <= leaf_engine_2;
    found_prefetch <= leaf_prefetch_2;
    found_hit <= (leaf_data & leaf_range_2) != '0;
    found_any <= leaf_any;
    found_index <= leaf_index;
    found_window <= 8'(leaf_limit_2 - 9'(leaf_index));
    found_advance <= leaf_advance;
  end

  // Keep what the engine's last search found empty, and whether a leaf bit of its tenant was
  // set since the grant was taken, which voids it
  for (genvar e = 0; e < ENGINES; e++) begin : g_touch
    assign touched_now[e] = touched[e] || (set_valid[0] && set_tenant[0] == tenant[e])
      || (set_valid[1] && set_tenant[1] == tenant[e]);
    assign finish_clear[e] = pre_valid[e] || !occupied[e][next_word[e]];
    assign finish_to[e] = pre_valid[e] && pre_any[e] ? {next_word[e], pre_index[e]}
      : {next_word[e] + 2'd1, 6'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= '0;
      touched <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (take[e]) begin
          clear_valid[e] <= 1'b0;
        end else if (clear_set[e]) begin
          clear_valid[e] <= 1'b1;
        end else if (moved[e]) begin
          clear_valid[e] <= 1'b0;
        end
        if (take[e]) begin
          touched[e] <= (set_valid[0] && set_tenant[0] == grant_tenant) || (set_valid[1] && set_tenant[1] == grant_tenant);
        end else begin
          touched[e] <= touched_now[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (clear_set[e]) begin
        clear_to[e] <= clear_value[e];
      end
    end
  end

  // Keep a prefetch result until the list ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_issued <= '0;
      pre_flight <= '0;
      pre_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (take[e] || moved[e] || state_next[e] == IDLE) begin
          pre_issued[e] <= 1'b0;
          pre_valid[e] <= 1'b0;
        end else begin
          if (prefetch_pick[e]) begin
            pre_issued[e] <= 1'b1;
          end
          if (found_valid && found_prefetch && found_engine == 3'(e) && state[e] != LEAF) begin
            pre_valid[e] <= 1'b1;
          end
        end
        if (prefetch_pick[e]) begin
          pre_flight[e] <= 1'b1;
        end else if (found_valid && found_prefetch && found_engine == 3'(e)) begin
          pre_flight[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (found_valid && found_prefetch && found_engine == 3'(e)) begin
        pre_hit[e] <= found_hit;
        pre_any[e] <= found_any;
        pre_index[e] <= found_index;
        pre_window[e] <= found_window;
        pre_advance[e] <= found_advance;
      end
    end
  end

  // Copy a prefetch's advance into its engine as it is found, so the tick sum of a list end
  // starts from a local register and not from the shared result
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (leaf_2 && leaf_prefetch_2 && leaf_engine_2 == 3'(e)) begin
        found_step[e] <= leaf_advance;
      end
    end
  end

  // Expiry queue of four, so a short hold-off of the slice's queue does not send entries back
  // to be read again
  assign expiry_write = decide_expire;
  assign expiry_new.tenant = decide_tenant;
  assign expiry_new.entry = decide_entry;
  assign expiry_new.flow = read_word.flow;
  assign expiry_new.cookie = read_word.cookie;
  assign expiry_new.due = decide_tick[6:0];
  assign expiry_new.vt = vt[decide_engine];

  logic expiry_pop;

  assign expiry_pop = exq_valid && exq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_count <= '0;
      expiry_read <= '0;
      expiry_write_pointer <= '0;
    end else begin
      expiry_count <= expiry_count + 3'(expiry_write) - 3'(expiry_pop);
      if (expiry_write) begin
        expiry_write_pointer <= expiry_write_pointer + 2'd1;
      end
      if (expiry_pop) begin
        expiry_read <= expiry_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expiry_write) begin
      expiry[expiry_write_pointer] <= expiry_new;
    end
  end

  assign exq_valid = expiry_count != '0;
  assign exq_tenant = expiry[expiry_read].tenant;
  assign exq_entry = expiry[expiry_read].entry;
  assign exq_flow = expiry[expiry_read].flow;
  assign exq_cookie = expiry[expiry_read].cookie;
  assign exq_due = expiry[expiry_read].due;
  assign exq_vt = expiry[expiry_read].vt;

  // Charge feedback: an extra stride for every expiry after a grant's first, a refund for a
  // grant that ends without one. Each report carries the stride that came with its grant, so
  // that the scheduler charges or refunds what the grant's labels step by, whatever stride
  // the tenant holds by then.
  for (genvar e = 0; e < ENGINES; e++) begin : g_charge
    assign expired_now[e] = decide_expire && decide_engine == 3'(e);
    assign ended[e] = !idle[e] && state_next[e] == IDLE;
  end

  assign extra_room = extra_count != 3'd4;
  assign extra_push = decide_expire && sent[decide_engine];
  assign refund_pick = pick(refund_pending, turn);
  assign extra_pop = refund_pending == '0 && extra_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      refund_pending <= '0;
      extra_count <= '0;
      extra_read <= '0;
      extra_write <= '0;
      extra_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (take[e] || follow_start[e]) begin
          sent[e] <= 1'b0;
        end else if (expired_now[e]) begin
          sent[e] <= 1'b1;
        end
        if (ended[e] && !sent[e] && !expired_now[e]) begin
          refund_pending[e] <= 1'b1;
        end else if (refund_pick[e]) begin
          refund_pending[e] <= 1'b0;
        end
      end
      extra_count <= extra_count + 3'(extra_push) - 3'(extra_pop);
      if (extra_push) begin
        extra_write <= extra_write + 2'd1;
      end
      if (extra_pop) begin
        extra_read <= extra_read + 2'd1;
      end
      extra_valid <= refund_pending != '0 || extra_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (ended[e]) begin
        refund_tenant[e] <= tenant[e];
        refund_stride[e] <= stride[e];
      end
    end
    if (extra_push) begin
      extra_queue[extra_write] <= decide_tenant;
      extra_queue_stride[extra_write] <= stride[decide_engine];
    end
    extra_refund <= refund_pending != '0;
    extra_tenant <= refund_pending != '0 ? refund_tenant[encode(refund_pick)] : extra_queue[extra_read];
    extra_stride <= refund_pending != '0 ? refund_stride[encode(refund_pick)] : extra_queue_stride[extra_read];
  end

  // Next head read: a grant that goes on after a list ends asks for the next bucket's head
  // within five cycles, counting only cycles in which it is not refused a port, when that bucket
  // lies in the leaf word being searched (the bank reads it in the next cycle if its queue is
  // empty)
  // A prefetch refused the leaf port while the list was walked counts as refused here too
  logic [ENGINES-1:0]      gap_run;
  logic [ENGINES-1:0][3:0] gap;
  logic [ENGINES-1:0][2:0] refused;
  logic [ENGINES-1:0][2:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_run <= '0;
      gap <= '0;
      refused <= '0;
      credit <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (take[e] || moved[e]) begin
          refused[e] <= '0;
        end else if (wants_prefetch[e] && !prefetch_pick[e] && refused[e] != 3'd7) begin
          refused[e] <= refused[e] + 3'd1;
        end
        if (gap_start[e]) begin
          gap_run[e] <= 1'b1;
          gap[e] <= '0;
          credit[e] <= refused[e];
        end else if (gap_run[e]) begin
          if (state[e] != SEARCH && state[e] != LEAF && state[e] != DETACH) begin
            gap_run[e] <= 1'b0;
          end else if (state[e] == SEARCH && !word_set[e] && !window_zero[e]) begin
            gap_run[e] <= 1'b0;
          end else if (state[e] == LEAF && found_valid && found_engine == 3'(e) && state_next[e] != DETACH) begin
            gap_run[e] <= 1'b0;
          end else if (!(wants_leaf[e] && !leaf_pick[e]) && !(wants_op[e] && !op_sent[e])) begin
            if (credit[e] != '0) begin
              credit[e] <= credit[e] - 3'd1;
            end else begin
              gap[e] <= gap[e] + 4'd1;
            end
          end
        end
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_gap
    assert property (@(posedge clk) disable iff (!rst_n)
      gap_run[e] && op_sent[e] && state[e] != FINISH |-> gap[e] <= 4'd3);
  end

  // An engine decides no expiry in the cycle after its take, when it may still go on from its
  // tenant's last time, and at most one turn with an expiry ends in a cycle
  assert property (@(posedge clk) disable iff (!rst_n) catch_valid |-> !expired_now[catch_engine]);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(last_ends));

  // The zero flag follows the window of a busy engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_zero
    assert property (@(posedge clk) disable iff (!rst_n) state[e] != IDLE |-> window_zero[e] == (window[e] == '0));
  end

  // The engine's copy of the advance matches the result arriving for it
  for (genvar e = 0; e < ENGINES; e++) begin : g_step
    assert property (@(posedge clk) disable iff (!rst_n)
      found_valid && found_prefetch && found_engine == 3'(e) |-> found_step[e] == found_advance);
  end

  // Busy while any grant, read or expiry is in flight, or any tenant has work
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= !(&idle) || expiry_count != '0 || fetch_1 || fetch_2 || decide || leaf_valid || leaf_1 || leaf_2
        || found_valid || eligible != '0 || refund_pending != '0 || extra_count != '0 || extra_valid || follow_valid != '0;
    end
  end

endmodule
