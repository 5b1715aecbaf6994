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
  output logic [TENANTS-1:0]       eligible,

  // Time and arming
  input  logic [TICK_BITS-1:0]     walk_tick,
  input  logic                     arm_valid,
  input  logic [LOCAL_BITS-1:0]    arm_tenant,
  input  logic [TICK_BITS-1:0]     arm_tick,
  input  logic [TENANTS-1:0]       tenant_armed,

  // Calendar: bank operations
  output logic                     op_valid,
  input  logic                     op_ready,
  output logic [1:0]               op_kind,
  output logic [LOCAL_BITS-1:0]    op_tenant,
  output logic [7:0]               op_bucket,
  output logic [1:0]               op_engine,
  output logic [ENTRY_BITS-1:0]    op_entry,
  output logic [ROUND_BITS-1:0]    op_round,
  output logic [COOKIE_BITS-1:0]   op_cookie,
  output logic [FLOW_BITS-1:0]     op_flow,
  output logic                     side_valid,
  input  logic                     side_ready,
  output logic [1:0]               side_kind,
  output logic [LOCAL_BITS-1:0]    side_tenant,
  output logic [7:0]               side_bucket,
  output logic [1:0]               side_engine,
  input  logic                     detach_valid,
  input  logic [1:0]               detach_engine,
  input  logic                     detach_head_valid,
  input  logic [ENTRY_BITS-1:0]    detach_head,

  // Calendar: pool reads
  output logic                     read_valid,
  input  logic                     read_grant,
  output logic [ENTRY_BITS-1:0]    read_entry,
  input  pool_entry_t              read_word,
  input  logic [3:0]               read_bank_free,
  output logic [3:0]               hold_valid,
  output logic [3:0][ENTRY_BITS-1:0] hold_entry,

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

  output logic                     lag,
  output logic                     busy
);

  localparam int INDEX_BITS = $clog2(TENANTS);
  localparam int ENGINES = 4;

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
  logic [ENGINES-1:0][TICK_BITS-1:0]   tick;
  logic [ENGINES-1:0][TICK_BITS-1:0]   tick_next;
  logic [ENGINES-1:0][7:0]             window;
  logic [ENGINES-1:0][7:0]             window_next;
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
  logic [ENGINES-1:0][7:0]             skip;
  logic [ENGINES-1:0]                  word_set;
  logic [ENGINES-1:0]                  wants_leaf;
  logic [ENGINES-1:0]                  wants_op;
  logic [ENGINES-1:0]                  wants_read;
  logic [ENGINES-1:0]                  wants_write;
  logic [ENGINES-1:0]                  wants_load;
  logic [ENGINES-1:0][ENTRY_BITS-1:0]  read_target;

  // Port picks
  logic [ENGINES-1:0]                  leaf_pick;
  logic [ENGINES-1:0]                  op_pick;
  logic [ENGINES-1:0]                  side_pick;
  logic [ENGINES-1:0]                  op_sent;
  logic [ENGINES-1:0][2:0]             engine_bank;
  logic [2:0]                          op_bank;
  logic [ENGINES-1:0]                  read_pick;
  logic [ENGINES-1:0]                  write_pick;
  logic [ENGINES-1:0]                  load_pick;
  logic [1:0]                          turn;

  // Decide stage
  logic                                fetch_1;
  logic                                fetch_granted_1;
  logic [3:0]                          bank_hint;
  logic [1:0]                          fetch_engine_1;
  logic                                decide;
  logic [1:0]                          decide_engine;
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

  // Leaf search stage
  logic                                leaf_1;
  logic [1:0]                          leaf_engine_1;
  logic                                leaf_2;
  logic [1:0]                          leaf_engine_2;
  logic [5:0]                          leaf_offset_1;
  logic [5:0]                          leaf_offset_2;
  logic                                found_valid;
  logic [1:0]                          found_engine;
  logic                                found_any;
  logic [5:0]                          found_index;
  logic [63:0]                         leaf_masked;
  logic                                leaf_any;
  logic [5:0]                          leaf_index;

  // Expiry queue
  expiry_t [1:0]                       expiry;
  logic [1:0]                          expiry_count;
  logic                                expiry_read;
  logic                                expiry_write;
  logic                                expiry_write_pointer;
  logic                                expiry_room;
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

  // Fixed priority pick starting from the rotating turn
  function automatic logic [ENGINES-1:0] pick(input logic [ENGINES-1:0] request, input logic [1:0] start);
    logic [ENGINES-1:0] grant;
    logic found;
    logic [1:0] index;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < ENGINES; i++) begin
      index = start + 2'(i);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [ENGINES-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (onehot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      lag <= 1'b0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        eligible[t] <= (tenant_armed[t] && pending[t] != '0) || resume_valid[t];
      end
      lag <= |(behind & tenant_armed);
    end
  end

  // A tenant's tables are being written or were written a cycle ago
  function automatic logic recent(input logic [LOCAL_BITS-1:0] who);
    return (back_valid && back_tenant == who) || (wrote_valid && wrote_tenant == who)
      || (armed_recent && armed_recent_tenant == who) || (arm_valid && arm_tenant == who);
  endfunction

  // One table read a cycle, for a waiting engine or else for the grant being taken
  logic [INDEX_BITS-1:0]               load_index;
  logic [TICK_BITS-1:0]                load_start;
  logic [7:0]                          load_window;
  logic                                load_resume;
  logic [ENTRY_BITS-1:0]               load_entry;
  logic [3:0]                          load_occupied;

  assign load_index = |load_pick ? INDEX_BITS'(tenant[encode(load_pick)]) : INDEX_BITS'(grant_tenant);
  assign load_start = undrained[load_index];
  assign load_window = pending[load_index];
  assign load_resume = resume_valid[load_index];
  assign load_entry = resume_entry[load_index];
  assign load_occupied = summary[load_index];

  // Engine views
  for (genvar e = 0; e < ENGINES; e++) begin : g_view
    logic [6:0] room;
    assign offset[e] = tick[e][5:0];
    assign room = 7'd64 - 7'(offset[e]);
    assign skip[e] = window[e] < 8'(room) ? window[e] : 8'(room);
    assign word_set[e] = occupied[e][tick[e][7:6]];
    assign wants_leaf[e] = state[e] == SEARCH && window[e] > 8'd1 && word_set[e];
    assign wants_op[e] = (state[e] == SEARCH && window[e] == 8'd1 && word_set[e]) || state[e] == DETACH
      || state[e] == FINISH;
    assign wants_read[e] = state[e] == ISSUE
      || (state[e] == DETACHING && detach_valid && detach_engine == 2'(e) && detach_head_valid);
    assign read_target[e] = state[e] == ISSUE ? entry[e] : detach_head;
    assign wants_write[e] = state[e] == WRITE || (state[e] == SEARCH && window[e] == '0 && dirty[e]);
    assign wants_load[e] = state[e] == WAIT && (wait_mask[e] & ~idle) == '0 && !recent(tenant[e]);
    assign idle[e] = state[e] == IDLE;
    assign hold_valid[e] = state[e] == READING;
    assign hold_entry[e] = entry[e];
  end

  // Decide on the entry read two cycles ago
  assign decide_cancelled = read_word.cancelled;
  assign decide_due = read_word.round == decide_tick[TICK_BITS-1:8];
  assign decide_refile = !decide_cancelled && !decide_due;
  assign decide_last = read_word.next == decide_entry;
  assign expiry_room = expiry_count != 2'd2;
  assign decide_expire = decide && !decide_cancelled && decide_due && expiry_room;
  assign decide_check = decide_last && (decide_cancelled || decide_expire);
  assign decide_op = decide && (decide_refile || decide_check);
  assign decide_done = decide && (decide_cancelled || decide_expire || (decide_refile && op_ready));

  // Share the ports; the decide stage owns the bank operation port when it needs it
  logic [ENGINES-1:0] other;

  for (genvar e = 0; e < ENGINES; e++) begin : g_bank
    assign engine_bank[e] = tick[e][2:0] ^ tenant[e][2:0];
  end

  always_comb begin
    logic [ENGINES-1:0] readable;
    leaf_pick = pick(wants_leaf, turn);
    op_pick = decide_op ? '0 : pick(wants_op, turn);
    op_bank = decide_op ? decide_tick[2:0] ^ decide_tenant[2:0] : engine_bank[encode(op_pick)];
    for (int e = 0; e < ENGINES; e++) begin
      other[e] = wants_op[e] && !op_pick[e] && !((decide_op || op_pick != '0) && engine_bank[e] == op_bank);
    end
    side_pick = pick(other, turn);
    op_sent = (op_pick & {ENGINES{op_ready}}) | (side_pick & {ENGINES{side_ready}});
    for (int e = 0; e < ENGINES; e++) begin
      readable[e] = wants_read[e] && bank_hint[read_target[e][1:0]];
    end
    read_pick = pick(readable, turn);
    write_pick = decide_done ? '0 : pick(wants_write, turn);
    load_pick = pick(wants_load, turn);
  end

  assign leaf_valid = |leaf_pick;
  assign leaf_tenant = tenant[encode(leaf_pick)];
  assign leaf_word = tick[encode(leaf_pick)][7:6];

  assign read_valid = |read_pick;
  assign read_entry = read_target[encode(read_pick)];

  // Bank operation port
  always_comb begin
    logic [1:0] chosen;
    chosen = decide_op ? decide_engine : encode(op_pick);
    op_valid = decide_op || |op_pick;
    op_tenant = decide_op ? decide_tenant : tenant[chosen];
    op_bucket = decide_op ? decide_tick[7:0] : tick[chosen][7:0];
    op_engine = chosen;
    op_entry = decide_entry;
    op_round = read_word.round;
    op_cookie = read_word.cookie;
    op_flow = read_word.flow;
    if (decide_op) begin
      op_kind = decide_refile ? KIND_REFILE : KIND_CHECK;
    end else begin
      op_kind = state[chosen] == FINISH ? KIND_CHECK : KIND_DETACH;
    end
  end

  // Side port: a second detach or check, for another bank
  always_comb begin
    logic [1:0] chosen;
    chosen = encode(side_pick);
    side_valid = |side_pick;
    side_tenant = tenant[chosen];
    side_bucket = tick[chosen][7:0];
    side_engine = chosen;
    side_kind = state[chosen] == FINISH ? KIND_CHECK : KIND_DETACH;
  end

  // Free cancelled and expired entries
  assign free_valid = decide && (decide_cancelled || decide_expire);
  assign free_entry = decide_entry;
  assign free_tenant = read_word.tenant;

  // Engine next state
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [7:0] advance;
      logic       step;
      logic [5:0] distance;
      state_next[e] = state[e];
      entry_next[e] = entry[e];
      count_next[e] = count[e];
      resume_next[e] = resume[e];
      dirty_next[e] = dirty[e];
      occupied_next[e] = occupied[e];
      wait_mask_next[e] = wait_mask[e] & ~idle;
      finish[e] = 1'b0;
      finish_step[e] = 1'b0;
      advance = '0;
      step = 1'b0;
      distance = found_index - offset[e];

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
          if (window[e] == '0) begin
            if (!dirty[e] || write_pick[e]) begin
              state_next[e] = IDLE;
            end
          end else if (!word_set[e]) begin
            advance = skip[e];
            step = 1'b1;
          end else if (window[e] == 8'd1) begin
            if (op_sent[e]) begin
              state_next[e] = DETACHING;
            end
          end else if (leaf_pick[e]) begin
            state_next[e] = LEAF;
          end
        end
        LEAF: begin
          if (found_valid && found_engine == 2'(e)) begin
            if (found_any && 8'(distance) < window[e]) begin
              advance = 8'(distance);
              step = 1'b1;
              state_next[e] = DETACH;
            end else begin
              advance = skip[e];
              step = 1'b1;
              state_next[e] = SEARCH;
            end
          end
        end
        DETACH: begin
          if (op_sent[e]) begin
            state_next[e] = DETACHING;
          end
        end
        DETACHING: begin
          if (detach_valid && detach_engine == 2'(e)) begin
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
          if (fetch_1 && !fetch_granted_1 && fetch_engine_1 == 2'(e)) begin
            state_next[e] = ISSUE;
          end else if (decide && decide_engine == 2'(e)) begin
            if (!decide_done) begin
              state_next[e] = ISSUE;
            end else begin
              count_next[e] = count[e] + 4'd1;
              dirty_next[e] = 1'b1;
              if (decide_last) begin
                if (decide_check && op_ready) begin
                  advance = 8'd1;
                  step = 1'b1;
                  resume_next[e] = 1'b0;
                  if (count[e] == 4'(GRANT_ENTRIES - 1) || window[e] == 8'd1) begin
                    finish[e] = 1'b1;
                    finish_step[e] = 1'b1;
                    state_next[e] = IDLE;
                  end else begin
                    state_next[e] = SEARCH;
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
                  state_next[e] = ISSUE;
                end
              end
            end
          end
        end
        FINISH: begin
          if (op_sent[e]) begin
            advance = 8'd1;
            step = 1'b1;
            resume_next[e] = 1'b0;
            dirty_next[e] = 1'b1;
            state_next[e] = count[e] == 4'(GRANT_ENTRIES) || window[e] == 8'd1 ? WRITE : SEARCH;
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

      // Move the drain position over buckets known to be drained or empty
      if (state[e] == WAIT && load_pick[e]) begin
        tick_next[e] = load_start;
        window_next[e] = load_window;
      end else begin
        tick_next[e] = tick[e] + TICK_BITS'(advance);
        window_next[e] = window[e] - advance;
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

  assign grant_ready = |idle;

  always_comb begin
    take = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (idle[e]) begin
        take = '0;
        take[e] = grant_valid;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      same_tenant[e] = !idle[e] && tenant[e] == grant_tenant;
    end
    take_load = load_pick == '0 && same_tenant == '0 && !recent(grant_tenant);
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
        end else begin
          state[e] <= state_next[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (take[e]) begin
        tenant[e] <= grant_tenant;
        vt[e] <= grant_vt;
        wait_mask[e] <= same_tenant;
        tick[e] <= load_start;
        window[e] <= load_window;
        occupied[e] <= load_occupied;
        entry[e] <= load_entry;
        resume[e] <= load_resume;
        count[e] <= '0;
        dirty[e] <= 1'b0;
      end else begin
        wait_mask[e] <= wait_mask_next[e];
        tick[e] <= tick_next[e];
        window[e] <= window_next[e];
        occupied[e] <= occupied_next[e];
        entry[e] <= entry_next[e];
        count[e] <= count_next[e];
        resume[e] <= resume_next[e];
        dirty[e] <= dirty_next[e];
      end
    end
  end

  // Write back drain positions and resume pointers through one register; arming from zero wins
  logic [1:0] writer;
  logic [1:0] finisher;

  assign writer = encode(write_pick);
  assign finisher = encode(finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= |finish || |write_pick;
    end
  end

  always_ff @(posedge clk) begin
    // A list that ends with the grant moves the start past its bucket as it is written
    if (|finish) begin
      back_tenant <= tenant[finisher];
      back_start <= tick[finisher];
      back_step <= finish_step[finisher];
      back_resume <= resume_next[finisher];
      back_entry <= entry_next[finisher];
    end else begin
      back_tenant <= tenant[writer];
      back_start <= tick[writer];
      back_step <= 1'b0;
      back_resume <= resume[writer];
      back_entry <= entry[writer];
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
      decide <= 1'b0;
    end else begin
      fetch_1 <= read_valid;
      decide <= fetch_1 && fetch_granted_1;
    end
  end

  always_ff @(posedge clk) begin
    fetch_engine_1 <= encode(read_pick);
    fetch_granted_1 <= read_grant;
    bank_hint <= read_bank_free;
    fetch_entry_1 <= read_entry;
    fetch_tick_1 <= tick[encode(read_pick)];
    fetch_tenant_1 <= tenant[encode(read_pick)];
    decide_engine <= fetch_engine_1;
    decide_entry <= fetch_entry_1;
    decide_tick <= fetch_tick_1;
    decide_tenant <= fetch_tenant_1;
  end

  // Leaf search pipeline: mask the buckets before the position, find the first set
  always_comb begin
    leaf_masked = leaf_data & ({64{1'b1}} << leaf_offset_2);
    leaf_any = leaf_masked != '0;
    leaf_index = '0;
    for (int i = 63; i >= 0; i--) begin
      if (leaf_masked[i]) begin
        leaf_index = 6'(i);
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

  always_ff @(posedge clk) begin
    leaf_engine_1 <= encode(leaf_pick);
    leaf_engine_2 <= leaf_engine_1;
    leaf_offset_1 <= offset[encode(leaf_pick)];
    leaf_offset_2 <= leaf_offset_1;
    found_engine <= leaf_engine_2;
    found_any <= leaf_any;
    found_index <= leaf_index;
  end

  // Expiry queue of two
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
      expiry_read <= 1'b0;
      expiry_write_pointer <= 1'b0;
    end else begin
      expiry_count <= expiry_count + 2'(expiry_write) - 2'(expiry_pop);
      if (expiry_write) begin
        expiry_write_pointer <= ~expiry_write_pointer;
      end
      if (expiry_pop) begin
        expiry_read <= ~expiry_read;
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

  // Next head read: a grant that goes on after a list ends asks for the next bucket's head
  // within five cycles, counting only cycles in which it is not refused a port, when that bucket
  // lies in the leaf word being searched (the bank reads it in the next cycle if its queue is
  // empty)
  logic [ENGINES-1:0]      gap_run;
  logic [ENGINES-1:0][3:0] gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_run <= '0;
      gap <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if ((state[e] == READING || state[e] == FINISH) && state_next[e] == SEARCH) begin
          gap_run[e] <= 1'b1;
          gap[e] <= '0;
        end else if (gap_run[e]) begin
          if (state[e] != SEARCH && state[e] != LEAF && state[e] != DETACH) begin
            gap_run[e] <= 1'b0;
          end else if (state[e] == SEARCH && !word_set[e] && window[e] != '0) begin
            gap_run[e] <= 1'b0;
          end else if (state[e] == LEAF && found_valid && found_engine == 2'(e) && state_next[e] != DETACH) begin
            gap_run[e] <= 1'b0;
          end else if (!(wants_leaf[e] && !leaf_pick[e]) && !(wants_op[e] && !op_sent[e])) begin
            gap[e] <= gap[e] + 4'd1;
          end
        end
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_gap
    assert property (@(posedge clk) disable iff (!rst_n)
      gap_run[e] && op_sent[e] && state[e] != FINISH |-> gap[e] <= 4'd4);
  end

  // Busy while any grant, read or expiry is in flight, or any tenant has work
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= !(&idle) || expiry_count != '0 || fetch_1 || decide || leaf_1 || leaf_2 || found_valid
        || eligible != '0;
    end
  end

endmodule
