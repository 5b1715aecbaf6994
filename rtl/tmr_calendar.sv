// Calendar storage

module tmr_calendar
  import tmr_pkg::*;
#(
  parameter int TENANTS = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     init_done,

  // Allocation and armed counts
  output logic                     alloc_valid,
  output logic [ENTRY_BITS-1:0]    alloc_entry,
  output logic [TENANTS-1:0][QUOTA_BITS-1:0] armed_count,
  output logic [TENANTS-1:0]       tenant_armed,
  output logic                     armed,

  // Insert push; an accepted push allocates alloc_entry
  input  logic                     push_valid,
  output logic                     push_ready,
  input  logic [LOCAL_BITS-1:0]    push_tenant,
  input  logic [7:0]               push_bucket,
  input  logic [ROUND_BITS-1:0]    push_round,
  input  logic [COOKIE_BITS-1:0]   push_cookie,
  input  logic [FLOW_BITS-1:0]     push_flow,
  input  logic                     push_epoch,
  output logic [1:0]               epoch_busy,

  // Cancel read-modify-write; cancel_hit comes three cycles after the grant
  input  logic                     cancel_valid,
  output logic                     cancel_grant,
  input  logic [ENTRY_BITS-1:0]    cancel_entry,
  input  logic [LOCAL_BITS-1:0]    cancel_tenant,
  input  logic [COOKIE_BITS-1:0]   cancel_cookie,
  output logic                     cancel_hit,

  // Walker bank operations: refile, detach, check; the side port takes a detach or check for
  // another bank in the same cycle
  input  logic                     op_valid,
  output logic [7:0]               bank_room,
  input  logic [1:0]               op_kind,
  input  logic [LOCAL_BITS-1:0]    op_tenant,
  input  logic [7:0]               op_bucket,
  input  logic [2:0]               op_engine,
  input  logic [ENTRY_BITS-1:0]    op_entry,
  input  logic [ROUND_BITS-1:0]    op_round,
  input  logic [COOKIE_BITS-1:0]   op_cookie,
  input  logic [FLOW_BITS-1:0]     op_flow,
  input  logic                     side_valid,
  input  logic [1:0]               side_kind,
  input  logic [LOCAL_BITS-1:0]    side_tenant,
  input  logic [7:0]               side_bucket,
  input  logic [2:0]               side_engine,
  output logic                     detach_valid,
  output logic [2:0]               detach_engine,
  output logic                     detach_head_valid,
  output logic [ENTRY_BITS-1:0]    detach_head,

  // Walker pool reads; read_grant comes a cycle after the read, read_word three cycles after it
  input  logic                     read_valid,
  output logic                     read_grant,
  input  logic [ENTRY_BITS-1:0]    read_entry,
  output pool_entry_t              read_word,
  output logic [3:0]               read_bank_free,
  input  logic [7:0]               hold_valid,
  input  logic [7:0][ENTRY_BITS-1:0] hold_entry,

  // Walker leaf reads; leaf_data comes two cycles after the read
  input  logic                     leaf_valid,
  input  logic [LOCAL_BITS-1:0]    leaf_tenant,
  input  logic [1:0]               leaf_word,
  output logic [63:0]              leaf_data,
  output logic [TENANTS-1:0][3:0]  summary,
  output logic [1:0]               set_valid,
  output logic [1:0][LOCAL_BITS-1:0] set_tenant,
  output logic [1:0][7:0]          set_bucket,

  // Walker frees
  input  logic                     free_valid,
  input  logic [ENTRY_BITS-1:0]    free_entry,
  input  logic [LOCAL_BITS-1:0]    free_tenant,

  // Memory BIST
  input  logic                     bist_en,
  input  logic                     bist_we,
  input  logic                     bist_re,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_expect,
  input  logic                     bist_check,
  output logic [13:0]              bist_error,

  output logic                     busy
);

  localparam int BANKS = 8;
  localparam int POOL_BANKS = 4;
  localparam int ENGINES = 8;
  localparam int DEPTH = 4;
  localparam int GROUPS = ENTRIES / 32;
  localparam int PAYLOAD_BITS = ROUND_BITS + COOKIE_BITS + FLOW_BITS;

  // Bank operation kinds
  localparam logic [1:0] KIND_REFILE = 2'd0;
  localparam logic [1:0] KIND_DETACH = 2'd1;
  localparam logic [1:0] KIND_CHECK = 2'd2;
  localparam logic [1:0] KIND_INSERT = 2'd3;

  typedef struct packed {
    logic [1:0]              kind;
    logic [7:0]              addr;
    logic [2:0]              slot;
    logic [ENTRY_BITS-1:0]   entry;
    logic [PAYLOAD_BITS-1:0] payload;
    logic                    epoch;
  } bank_op_t;

  // Rotating priority pick among eight requesters
  function automatic logic [BANKS-1:0] pick(input logic [BANKS-1:0] request, input logic [2:0] start);
    logic [BANKS-1:0] upper;
    logic [BANKS-1:0] masked;
    upper = {BANKS{1'b1}} << start;
    masked = request & upper;
    if (masked != '0) begin
      return masked & (~masked + BANKS'(1));
    end
    return request & (~request + BANKS'(1));
  endfunction

  // Initialisation pass
  logic [8:0] init_count;
  logic       init_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_run <= 1'b0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_run <= 1'b1;
      if (init_run) begin
        init_count <= init_count + 9'd1;
        if (init_count == 9'd255) begin
          init_run <= 1'b0;
          init_done <= 1'b1;
        end
      end
    end
  end

  // Memory ports
  logic [BANKS-1:0]             head_ce;
  logic [BANKS-1:0]             head_we;
  logic [BANKS-1:0][7:0]        head_addr;
  logic [BANKS-1:0][127:0]      head_wdata;
  logic [BANKS-1:0][127:0]      head_rdata;
  logic [POOL_BANKS-1:0]        pool_ce;
  logic [POOL_BANKS-1:0]        pool_we;
  logic [POOL_BANKS-1:0][7:0]   pool_addr;
  logic [POOL_BANKS-1:0][63:0]  pool_wdata;
  logic [POOL_BANKS-1:0][63:0]  pool_rdata;
  logic [1:0]                   leaf_we;
  logic [1:0][6:0]              leaf_waddr;
  logic [1:0][63:0]             leaf_wdata;
  logic [1:0][63:0]             leaf_wmask;
  logic [1:0]                   leaf_re;
  logic [1:0][6:0]              leaf_raddr;
  logic [1:0][63:0]             leaf_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_head
    tmr_sram_1rw_256x128 u_head (
      .clk         (clk),
      .ce          (head_ce[b]),
      .we          (head_we[b]),
      .addr        (head_addr[b]),
      .wdata       (head_wdata[b]),
      .rdata       (head_rdata[b]),
      .bist_en     (bist_en),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_check  (bist_check),
      .bist_error  (bist_error[b])
    );
  end

  for (genvar p = 0; p < POOL_BANKS; p++) begin : g_pool
    tmr_sram_1rw_256x64 u_pool (
      .clk         (clk),
      .ce          (pool_ce[p]),
      .we          (pool_we[p]),
      .addr        (pool_addr[p]),
      .wdata       (pool_wdata[p]),
      .rdata       (pool_rdata[p]),
      .bist_en     (bist_en),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_check  (bist_check),
      .bist_error  (bist_error[BANKS+p])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_leaf
    tmr_sram_2p_128x64 u_leaf (
      .clk         (clk),
      .we          (leaf_we[m]),
      .waddr       (leaf_waddr[m]),
      .wdata       (leaf_wdata[m]),
      .wmask       (leaf_wmask[m]),
      .re          (leaf_re[m]),
      .raddr       (leaf_raddr[m]),
      .rdata       (leaf_rdata[m]),
      .bist_en     (bist_en),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_expect (bist_expect),
      .bist_check  (bist_check),
      .bist_error  (bist_error[BANKS+POOL_BANKS+m])
    );
  end

  // Free map
  logic [ENTRIES-1:0]          live;
  logic [GROUPS-1:0]           group_free;
  logic [GROUPS-1:0]           group_empty;
  logic                        take;

  // Allocation candidates
  logic                        cand_valid;
  logic [ENTRY_BITS-1:0]       cand_entry;
  logic [31:0]                 cur_word;
  logic [4:0]                  cur_group;
  logic                        cur_held;
  logic [31:0]                 next_word;
  logic [4:0]                  next_group;
  logic                        next_valid;
  logic                        fetch_valid;
  logic [4:0]                  fetch_group;
  logic [GROUPS-1:0]           fetch_mask;
  logic [4:0]                  fetch_pick;
  logic                        fetch_found;
  logic [31:0]                 fetch_word;
  logic [4:0]                  cur_first;
  logic [4:0]                  next_first;
  logic                        cur_empty;

  // Report the pool full only when every entry is live; an insert waits while the next
  // candidate is being fetched
  logic [ENTRY_BITS:0] live_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count <= '0;
      alloc_valid <= 1'b1;
    end else begin
      live_count <= live_count + (ENTRY_BITS+1)'(take) - (ENTRY_BITS+1)'(free_valid);
      alloc_valid <= live_count + (ENTRY_BITS+1)'(take) - (ENTRY_BITS+1)'(free_valid) != (ENTRY_BITS+1)'(ENTRIES);
    end
  end

  assign alloc_entry = cand_entry;

  // Mark entries taken by inserts and freed by the walker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      if (take) begin
        live[cand_entry] <= 1'b1;
      end
      if (free_valid) begin
        live[free_entry] <= 1'b0;
      end
    end
  end

  // Summarize free entries per group of 32
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] <= ~&live[g*32 +: 32];
      group_empty[g] <= ~|live[g*32 +: 32];
    end
  end

  // Pick the next group to fetch, an unused one if there is one, never the one being handed out.
  // The group in hand is left out by a registered flag, which stays set for a cycle after any
  // change of the word, so an empty word can hold up a fetch for a cycle but never lets its
  // own group be fetched again.
  always_comb begin
    fetch_mask = group_free;
    if (cur_held) begin
      fetch_mask[cur_group] = 1'b0;
    end
    if ((group_empty & fetch_mask) != '0) begin
      fetch_mask = group_empty & fetch_mask;
    end
    fetch_found = 1'b0;
    fetch_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (fetch_mask[g]) begin
        fetch_found = 1'b1;
        fetch_pick = 5'(g);
      end
    end
  end

  // Snapshot a group's free entries, leaving out the current candidate
  always_comb begin
    fetch_word = ~live[fetch_group*32 +: 32];
    if (cand_valid && cand_entry[9:5] == fetch_group) begin
      fetch_word[cand_entry[4:0]] = 1'b0;
    end
  end

  // Hand out the current group's entries, then the fetched group's without a gap
  logic [4:0]  source_group;
  logic        source_next;

  // Switch words on a registered empty flag and search both words at once, so the candidate
  // waits on neither the zero test nor the word select
  assign source_next = cur_empty;
  assign source_group = source_next ? next_group : cur_group;

  always_comb begin
    cur_first = '0;
    next_first = '0;
    for (int i = 31; i >= 0; i--) begin
      if (cur_word[i]) begin
        cur_first = 5'(i);
      end
      if (next_word[i]) begin
        next_first = 5'(i);
      end
    end
  end

  // Flag a word that clearing its lowest bit empties
  function automatic logic single(input logic [31:0] word);
    return (word & (word - 32'd1)) == '0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_entry <= '0;
      cur_word <= '0;
      cur_empty <= 1'b1;
      cur_group <= '0;
      cur_held <= 1'b0;
      next_word <= '0;
      next_group <= '0;
      next_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_group <= '0;
    end else begin
      cur_held <= cur_word != '0;

      // Refill the candidate
      if (!cand_valid || take) begin
        cand_valid <= !source_next || (next_valid && next_word != '0);
        cand_entry <= {source_group, source_next ? next_first : cur_first};
        if (!source_next) begin
          cur_word <= cur_word & (cur_word - 32'd1);
          cur_empty <= single(cur_word);
          cur_held <= 1'b1;
        end else if (next_valid) begin
          cur_word <= next_word & (next_word - 32'd1);
          cur_empty <= single(next_word);
          cur_group <= next_group;
          cur_held <= 1'b1;
          next_valid <= 1'b0;
        end
      end else if (source_next && next_valid) begin
        cur_word <= next_word;
        cur_empty <= next_word == '0;
        cur_group <= next_group;
        cur_held <= 1'b1;
        next_valid <= 1'b0;
      end

      // Fetch the next group in two steps
      fetch_valid <= 1'b0;
      if (fetch_valid) begin
        if (fetch_word != '0) begin
          next_word <= fetch_word;
          next_group <= fetch_group;
          next_valid <= 1'b1;
        end
      end else if (!next_valid && fetch_found) begin
        fetch_valid <= 1'b1;
        fetch_group <= fetch_pick;
      end
    end
  end

  // Armed counts, a cycle behind the takes and frees; the insert adds the takes still missing
  logic                  freed;
  logic [LOCAL_BITS-1:0] freed_tenant;
  logic                  taken;
  logic [LOCAL_BITS-1:0] taken_tenant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 1'b0;
      taken <= 1'b0;
    end else begin
      freed <= free_valid;
      taken <= take;
    end
  end

  always_ff @(posedge clk) begin
    freed_tenant <= free_tenant;
    taken_tenant <= push_tenant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_count <= '0;
      tenant_armed <= '0;
      armed <= 1'b0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        logic [QUOTA_BITS-1:0] count;
        count = armed_count[t];
        if (taken && taken_tenant == LOCAL_BITS'(t)) begin
          count = count + QUOTA_BITS'(1);
        end
        if (freed && freed_tenant == LOCAL_BITS'(t)) begin
          count = count - QUOTA_BITS'(1);
        end
        armed_count[t] <= count;
        tenant_armed[t] <= count != '0;
      end
      armed <= |tenant_armed;
    end
  end

  // Bank queues
  bank_op_t [BANKS-1:0][DEPTH-1:0] queue;
  logic [BANKS-1:0][DEPTH-1:0]     queue_valid;
  logic [BANKS-1:0][2:0]           queue_base;
  logic [BANKS-1:0][2:0]           queue_next;
  logic [BANKS-1:0][2:0]           queue_count;
  logic [BANKS-1:0]                held_valid;
  logic [BANKS-1:0][DEPTH-1:0]     match;
  logic [BANKS-1:0][7:0]           held_next;
  logic [BANKS-1:0][7:0]           held_addr;
  logic [BANKS-1:0][127:0]         held_word;
  logic [BANKS-1:0]                reading;
  bank_op_t [BANKS-1:0]            head_op;
  logic [BANKS-1:0]                head_hit;
  logic [BANKS-1:0]                need_read;
  logic [BANKS-1:0]                fire;
  logic [BANKS-1:0][15:0]          old_head;
  logic [BANKS-1:0][127:0]         new_word;
  logic [BANKS-1:0]                word_write;
  logic [BANKS-1:0]                walker_enqueue;
  logic [BANKS-1:0]                insert_enqueue;
  bank_op_t                        walker_op;
  bank_op_t                        side_op;
  bank_op_t [BANKS-1:0]            bank_walker_op;
  logic [2:0]                      side_bank;
  bank_op_t                        insert_op;
  logic [2:0]                      walker_bank;
  logic [2:0]                      insert_bank;
  logic [2:0]                      rotate;

  assign walker_bank = op_bucket[2:0] ^ op_tenant[2:0];
  assign side_bank = side_bucket[2:0] ^ side_tenant[2:0];
  assign insert_bank = push_bucket[2:0] ^ push_tenant[2:0];

  // Build the queued operations
  always_comb begin
    walker_op.kind = op_kind;
    walker_op.addr = {op_tenant, op_bucket[7:6]};
    walker_op.slot = op_bucket[5:3];
    walker_op.entry = op_kind == KIND_DETACH ? ENTRY_BITS'(op_engine) : op_entry;
    walker_op.payload = {op_round, op_cookie, op_flow};
    walker_op.epoch = 1'b0;
    side_op.kind = side_kind;
    side_op.addr = {side_tenant, side_bucket[7:6]};
    side_op.slot = side_bucket[5:3];
    side_op.entry = ENTRY_BITS'(side_engine);
    side_op.payload = '0;
    side_op.epoch = 1'b0;
    insert_op.kind = KIND_INSERT;
    insert_op.addr = {push_tenant, push_bucket[7:6]};
    insert_op.slot = push_bucket[5:3];
    insert_op.entry = cand_entry;
    insert_op.payload = {push_round, push_cookie, push_flow};
    insert_op.epoch = push_epoch;
  end

  // Report room for a walker operation a cycle ahead: the walker registers its operations and
  // sends none to a bank that one in flight names, so two free places cover it and an insert
  logic op_ready;
  logic side_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_room
    assign bank_room[b] = init_done && queue_count[b] <= 3'(DEPTH - 2);
  end

  assign op_ready = queue_count[walker_bank] < 3'(DEPTH);
  assign side_ready = queue_count[side_bank] < 3'(DEPTH);
  assign push_ready = init_done && cand_valid && queue_count[insert_bank] <= 3'(DEPTH - 2);
  assign take = push_valid && push_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign walker_enqueue[b] = (op_valid && walker_bank == 3'(b)) || (side_valid && side_bank == 3'(b));
    assign bank_walker_op[b] = op_valid && walker_bank == 3'(b) ? walker_op : side_op;
    assign insert_enqueue[b] = take && insert_bank == 3'(b);
    assign head_op[b] = queue[b][0];
    assign queue_base[b] = queue_count[b] - 3'(fire[b]);
    assign queue_next[b] = queue_base[b] + 3'(walker_enqueue[b]) + 3'(insert_enqueue[b]);
    assign head_hit[b] = queue_valid[b][0] && held_valid[b] && !reading[b] && match[b][0];
    assign need_read[b] = queue_valid[b][0] && !head_hit[b] && !reading[b];
    assign held_next[b] = need_read[b] ? head_op[b].addr : held_addr[b];
    assign old_head[b] = held_word[b][head_op[b].slot*16 +: 16];

    // Merge the head operation into the held word. Each slot is written through a constant
    // part-select: the Verilog that Yosys writes for a variable-base select on the left
    // carries a negative base, which Verilator 5.046 places at bit 0, so the mutation
    // check's bench would see every push land in slot 0.
    always_comb begin
      new_word[b] = held_word[b];
      word_write[b] = 1'b0;
      case (head_op[b].kind)
        KIND_REFILE, KIND_INSERT: begin
          for (int s = 0; s < 8; s++) begin
            if (head_op[b].slot == 3'(s)) begin
              new_word[b][s*16 +: 16] = {1'b1, 5'b0, head_op[b].entry};
            end
          end
          word_write[b] = 1'b1;
        end
        KIND_DETACH: begin
          for (int s = 0; s < 8; s++) begin
            if (head_op[b].slot == 3'(s)) begin
              new_word[b][s*16 +: 16] = '0;
            end
          end
          word_write[b] = old_head[b][15];
        end
        default: begin
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[b] <= '0;
        queue_count[b] <= '0;
        held_valid[b] <= 1'b0;
        reading[b] <= 1'b0;
      end else begin
        queue_count[b] <= queue_next[b];
        for (int i = 0; i < DEPTH; i++) begin
          queue_valid[b][i] <= 3'(i) < queue_next[b];
        end

        // Read a word that is not held, and hold it when it returns
        reading[b] <= need_read[b];
        if (need_read[b]) begin
          held_valid[b] <= 1'b0;
        end
        if (reading[b]) begin
          held_valid[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      // Shift out the head and enqueue the walker's operation ahead of the insert's
      // Keep, for every queued operation, whether it names the held word
      for (int i = 0; i < DEPTH; i++) begin
        if (walker_enqueue[b] && queue_base[b] == 3'(i)) begin
          queue[b][i] <= bank_walker_op[b];
          match[b][i] <= bank_walker_op[b].addr == held_next[b];
        end else if (insert_enqueue[b] && queue_base[b] + 3'(walker_enqueue[b]) == 3'(i)) begin
          queue[b][i] <= insert_op;
          match[b][i] <= insert_op.addr == held_next[b];
        end else if (fire[b] && i < DEPTH - 1) begin
          queue[b][i] <= queue[b][(i + 1) % DEPTH];
          match[b][i] <= queue[b][(i + 1) % DEPTH].addr == held_next[b];
        end else begin
          match[b][i] <= queue[b][i].addr == held_next[b];
        end
      end
      if (need_read[b]) begin
        held_addr[b] <= head_op[b].addr;
      end
      if (reading[b]) begin
        held_word[b] <= head_rdata[b];
      end else if (fire[b]) begin
        held_word[b] <= new_word[b];
      end
    end

    // Drive the bank
    always_comb begin
      if (init_run) begin
        head_ce[b] = 1'b1;
        head_we[b] = 1'b1;
        head_addr[b] = init_count[7:0];
        head_wdata[b] = '0;
      end else begin
        head_ce[b] = need_read[b] || (fire[b] && word_write[b]);
        head_we[b] = fire[b] && word_write[b];
        head_addr[b] = need_read[b] ? head_op[b].addr : held_addr[b];
        head_wdata[b] = new_word[b];
      end
    end
  end

  // The walker sends its two operations of a cycle to different banks
  assert property (@(posedge clk) disable iff (!rst_n) !(op_valid && side_valid && walker_bank == side_bank));
  assert property (@(posedge clk) disable iff (!rst_n) op_valid |-> op_ready);
  assert property (@(posedge clk) disable iff (!rst_n) side_valid |-> side_ready);

  // The empty flag follows the current word
  assert property (@(posedge clk) disable iff (!rst_n) cur_empty == (cur_word == '0));

  // Rotate merge priority every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
    end else begin
      rotate <= rotate + 3'd1;
    end
  end

  // Cancel pipeline registers
  logic                        read_stage_valid;
  logic [ENTRY_BITS-1:0]       read_stage_entry;
  logic [1:0]                  read_stage_bank;
  logic [LOCAL_BITS-1:0]       read_stage_tenant;
  logic [COOKIE_BITS-1:0]      read_stage_cookie;
  logic                        fetch_stage_valid;
  logic                        fetch_stage_live;
  logic [ENTRY_BITS-1:0]       fetch_stage_entry;
  logic [1:0]                  fetch_stage_bank;
  logic [LOCAL_BITS-1:0]       fetch_stage_tenant;
  logic [COOKIE_BITS-1:0]      fetch_stage_cookie;
  logic                        compare_valid;
  logic [ENTRY_BITS-1:0]       compare_entry;
  pool_entry_t                 compare_word;
  logic [LOCAL_BITS-1:0]       compare_tenant;
  logic [COOKIE_BITS-1:0]      compare_cookie;
  logic                        compare_live;
  logic                        write_valid;
  logic [ENTRY_BITS-1:0]       write_entry;
  pool_entry_t                 write_word;
  logic                        cancel_clash;

  // Merge arbitration
  logic [BANKS-1:0]                  wants_pool;
  logic [BANKS-1:0]                  wants_leaf;
  logic [BANKS-1:0]                  wants_detach;
  logic [POOL_BANKS-1:0][BANKS-1:0]  pool_request;
  logic [POOL_BANKS-1:0][BANKS-1:0]  pool_grant;
  logic [1:0][BANKS-1:0]             leaf_request;
  logic [1:0][BANKS-1:0]             leaf_grant;
  logic [BANKS-1:0]                  detach_grant;
  logic [POOL_BANKS-1:0]             pool_reserved;

  for (genvar b = 0; b < BANKS; b++) begin : g_want
    assign wants_pool[b] = head_hit[b] && (head_op[b].kind == KIND_INSERT || head_op[b].kind == KIND_REFILE);
    assign wants_leaf[b] = head_hit[b] && (head_op[b].kind == KIND_INSERT || head_op[b].kind == KIND_CHECK);
    assign wants_detach[b] = head_hit[b] && head_op[b].kind == KIND_DETACH;
  end

  // Reserve pool banks for the cancel's write; a cancel read takes a bank that no push wants, so
  // a cancel that waits for its entry's push never holds the push off
  for (genvar p = 0; p < POOL_BANKS; p++) begin : g_reserve
    assign pool_reserved[p] = write_valid && write_entry[1:0] == 2'(p);
  end

  always_comb begin
    for (int p = 0; p < POOL_BANKS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        pool_request[p][b] = wants_pool[b] && head_op[b].entry[1:0] == 2'(p) && !pool_reserved[p];
      end
      pool_grant[p] = pick(pool_request[p], rotate);
    end
    for (int m = 0; m < 2; m++) begin
      for (int b = 0; b < BANKS; b++) begin
        leaf_request[m][b] = wants_leaf[b] && head_op[b].addr[0] == 1'(m) && !init_run;
      end
      leaf_grant[m] = pick(leaf_request[m], rotate);
    end
    detach_grant = pick(wants_detach, rotate);
    for (int b = 0; b < BANKS; b++) begin
      fire[b] = head_hit[b]
        && (!wants_pool[b] || pool_grant[head_op[b].entry[1:0]][b])
        && (!wants_leaf[b] || leaf_grant[head_op[b].addr[0]][b])
        && (!wants_detach[b] || detach_grant[b]);
    end
  end

  // Return detached heads. A detach needs neither the pool nor a leaf, so it fires exactly
  // when its bank holds the one-hot detach grant, and the grant selects the head directly.
  logic [2:0]  detach_engine_pick;
  logic [15:0] detach_head_pick;

  always_comb begin
    detach_engine_pick = '0;
    detach_head_pick = '0;
    for (int b = 0; b < BANKS; b++) begin
      detach_engine_pick = detach_engine_pick | ({3{detach_grant[b]}} & head_op[b].entry[2:0]);
      detach_head_pick = detach_head_pick | ({16{detach_grant[b]}} & old_head[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detach_valid <= 1'b0;
    end else begin
      detach_valid <= |detach_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|detach_grant) begin
      detach_engine <= detach_engine_pick;
      detach_head_valid <= detach_head_pick[15];
      detach_head <= detach_head_pick[ENTRY_BITS-1:0];
    end
  end

  // The grant is one-hot and equals the detaches that fire
  assert property (@(posedge clk) disable iff (!rst_n) (detach_grant & (detach_grant - BANKS'(1))) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) detach_grant == (fire & wants_detach));

  // Leaf writes: set on an insert push, clear on a check that finds the head empty
  logic [1:0]                  leaf_set;
  logic [1:0][7:0]             leaf_set_addr;
  logic [BANKS-1:0][5:0]       leaf_bit;

  // Leaf bit of each bank's head operation; bucket[2:0] is the bank XOR tenant[2:0]
  for (genvar b = 0; b < BANKS; b++) begin : g_leaf_bit
    assign leaf_bit[b] = {head_op[b].slot, 3'(b) ^ head_op[b].addr[4:2]};
  end

  // Register each leaf write, so the macro is driven from flops; both kinds take the same
  // delay, which keeps a bank's sets and clears in order
  logic [1:0]                  leaf_write;
  logic [1:0]                  leaf_write_set;
  logic [1:0][7:0]             leaf_write_addr;
  logic [1:0][5:0]             leaf_write_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        leaf_write[m] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (fire[b] && leaf_grant[m][b]) begin
            leaf_write[m] <= head_op[b].kind == KIND_INSERT || !old_head[b][15];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (leaf_grant[m][b]) begin
          leaf_write_set[m] <= head_op[b].kind == KIND_INSERT;
          leaf_write_addr[m] <= head_op[b].addr;
          leaf_write_bit[m] <= leaf_bit[b];
        end
      end
    end
  end

  // Tell the walker of every leaf bit set, as the macro is written
  for (genvar m = 0; m < 2; m++) begin : g_set
    assign set_valid[m] = leaf_set[m];
    assign set_tenant[m] = leaf_write_addr[m][7:2];
    assign set_bucket[m] = {leaf_write_addr[m][1:0], leaf_write_bit[m]};
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      leaf_set[m] = leaf_write[m] && leaf_write_set[m];
      leaf_set_addr[m] = leaf_write_addr[m];
      if (init_run) begin
        leaf_we[m] = !init_count[7];
        leaf_waddr[m] = init_count[6:0];
        leaf_wmask[m] = '1;
        leaf_wdata[m] = '0;
      end else begin
        leaf_we[m] = leaf_write[m];
        leaf_waddr[m] = leaf_write_addr[m][7:1];
        leaf_wmask[m] = 64'd1 << leaf_write_bit[m];
        leaf_wdata[m] = {64{leaf_write_set[m]}};
      end
    end
  end

  // Walker leaf reads
  logic       leaf_pending;
  logic       leaf_macro;
  logic [7:0] leaf_addr_1;
  logic [7:0] leaf_addr_2;
  logic       leaf_valid_1;
  logic       leaf_valid_2;

  for (genvar m = 0; m < 2; m++) begin : g_leaf_read
    assign leaf_re[m] = leaf_valid && leaf_word[0] == 1'(m);
    assign leaf_raddr[m] = {leaf_tenant, leaf_word[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid_1 <= 1'b0;
      leaf_valid_2 <= 1'b0;
    end else begin
      leaf_valid_1 <= leaf_valid;
      leaf_valid_2 <= leaf_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    leaf_addr_1 <= {leaf_tenant, leaf_word};
    leaf_addr_2 <= leaf_addr_1;
    leaf_macro <= leaf_word[0];
    if (leaf_valid_1) begin
      leaf_data <= leaf_rdata[leaf_macro];
    end
  end
  assign leaf_pending = leaf_valid_1 || leaf_valid_2;

  // Summary bits: set with the leaf bit, cleared by a read of an empty word unless a set
  // to that word came after the read was issued
  logic leaf_kill_1;
  logic leaf_kill_2;

  function automatic logic set_hits(input logic [1:0] set, input logic [1:0][7:0] set_addr, input logic [7:0] addr);
    return (set[0] && set_addr[0] == addr) || (set[1] && set_addr[1] == addr);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary <= '0;
      leaf_kill_1 <= 1'b0;
      leaf_kill_2 <= 1'b0;
    end else begin
      leaf_kill_1 <= set_hits(leaf_set, leaf_set_addr, {leaf_tenant, leaf_word});
      leaf_kill_2 <= leaf_kill_1 || set_hits(leaf_set, leaf_set_addr, leaf_addr_1);
      for (int t = 0; t < TENANTS; t++) begin
        for (int w = 0; w < 4; w++) begin
          if (leaf_valid_2 && leaf_addr_2 == 8'({t[5:0], w[1:0]}) && leaf_data == '0
              && !leaf_kill_2 && !set_hits(leaf_set, leaf_set_addr, leaf_addr_2)) begin
            summary[t][w] <= 1'b0;
          end
          if (set_hits(leaf_set, leaf_set_addr, 8'({t[5:0], w[1:0]}))) begin
            summary[t][w] <= 1'b1;
          end
        end
      end
    end
  end

  // Insert pushes still in the bank queues, by the tick epoch they sampled
  always_comb begin
    epoch_busy = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (queue_valid[b][i] && queue[b][i].kind == KIND_INSERT) begin
          epoch_busy[queue[b][i].epoch] = 1'b1;
        end
      end
    end
  end

  // Hold a cancel while its entry has a pool write pending, is being allocated, is held by the
  // walker or its refile is on the way, or meets an earlier cancel still in flight. The entry's
  // live bit is taken in the cycle of the read, because an entry allocated after it still holds
  // the old word in the pool.
  always_comb begin
    cancel_clash = (read_stage_valid && read_stage_entry == cancel_entry)
      || (take && cand_entry == cancel_entry)
      || (op_valid && op_kind == KIND_REFILE && op_entry == cancel_entry)
      || (fetch_stage_valid && fetch_stage_entry == cancel_entry)
      || (compare_valid && compare_entry == cancel_entry)
      || (write_valid && write_entry == cancel_entry)
      || (write_valid && write_entry[1:0] == cancel_entry[1:0]);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (queue_valid[b][i] && (queue[b][i].kind == KIND_INSERT || queue[b][i].kind == KIND_REFILE)
            && queue[b][i].entry == cancel_entry) begin
          cancel_clash = 1'b1;
        end
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (hold_valid[e] && hold_entry[e] == cancel_entry) begin
        cancel_clash = 1'b1;
      end
    end
  end

  assign cancel_grant = cancel_valid && init_done && !cancel_clash && pool_request[cancel_entry[1:0]] == '0;

  // Cancel read, compare and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      fetch_stage_valid <= 1'b0;
      compare_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_stage_valid <= cancel_grant;
      fetch_stage_valid <= read_stage_valid;
      compare_valid <= fetch_stage_valid;
      write_valid <= cancel_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_entry <= cancel_entry;
    read_stage_bank <= cancel_entry[1:0];
    read_stage_tenant <= cancel_tenant;
    read_stage_cookie <= cancel_cookie;
    fetch_stage_entry <= read_stage_entry;
    fetch_stage_bank <= read_stage_bank;
    fetch_stage_tenant <= read_stage_tenant;
    fetch_stage_cookie <= read_stage_cookie;
    compare_entry <= fetch_stage_entry;
    if (fetch_stage_valid) begin
      compare_word <= pool_entry_t'(pool_rdata[fetch_stage_bank]);
    end
    compare_tenant <= fetch_stage_tenant;
    compare_cookie <= fetch_stage_cookie;
    fetch_stage_live <= live[read_stage_entry];
    compare_live <= fetch_stage_live;
    write_entry <= compare_entry;
    write_word <= compare_word;
    write_word.cancelled <= 1'b1;
  end

  assign cancel_hit = compare_valid && compare_live && !compare_word.cancelled
    && compare_word.tenant == compare_tenant && compare_word.cookie == compare_cookie;

  // Walker pool reads take a bank that nothing else wants
  logic                        walk_request;
  logic [1:0]                  request_bank;
  logic                        walk_pending;
  logic [1:0]                  walk_bank;
  logic                        walk_clash;

  for (genvar p = 0; p < POOL_BANKS; p++) begin : g_bank_free
    assign read_bank_free[p] = !pool_reserved[p] && pool_request[p] == '0
      && !(cancel_valid && cancel_entry[1:0] == 2'(p));
  end

  // Read even when a cancel of the entry is in flight, and report that read as not granted.
  // The grant is answered a cycle later, against the cancel stages as they stood at the read,
  // to keep the entry compare off the walker's select.
  logic                  read_access;
  logic [ENTRY_BITS-1:0] walk_entry;
  logic                  compare_valid_1;
  logic                  write_valid_1;
  logic [ENTRY_BITS-1:0] write_entry_1;

  assign read_access = read_valid && init_done && read_bank_free[read_entry[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_1 <= 1'b0;
      write_valid_1 <= 1'b0;
    end else begin
      compare_valid_1 <= compare_valid;
      write_valid_1 <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_entry <= read_entry;
    write_entry_1 <= write_entry;
  end

  assign walk_clash = (fetch_stage_valid && fetch_stage_entry == walk_entry)
    || (compare_valid && compare_entry == walk_entry)
    || (compare_valid_1 && write_entry == walk_entry)
    || (write_valid_1 && write_entry_1 == walk_entry);
  assign read_grant = walk_request && !walk_clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_request <= 1'b0;
      walk_pending <= 1'b0;
    end else begin
      walk_request <= read_access;
      walk_pending <= walk_request;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= read_entry[1:0];
    walk_bank <= request_bank;
    if (walk_pending) begin
      read_word <= pool_entry_t'(pool_rdata[walk_bank]);
    end
  end

  // Pool words written by merging pushes
  pool_entry_t [BANKS-1:0] push_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_push_word
    assign push_word[b].next = old_head[b][15] ? old_head[b][ENTRY_BITS-1:0] : head_op[b].entry;
    assign push_word[b].tenant = head_op[b].addr[7:2];
    assign push_word[b].cancelled = 1'b0;
    assign {push_word[b].round, push_word[b].cookie, push_word[b].flow} = head_op[b].payload;
  end

  // Choose each pool bank's access a cycle ahead and drive the macro from registers, because
  // the wires to the macro pins and its setup leave no room for the arbitration; address and
  // data selects use requests, so the grants only gate the enables
  logic [POOL_BANKS-1:0] merge_on;
  logic [POOL_BANKS-1:0] merge_fire;
  logic [POOL_BANKS-1:0]        pool_ce_next;
  logic [POOL_BANKS-1:0]        pool_we_next;
  logic [POOL_BANKS-1:0][7:0]   pool_addr_next;
  logic [POOL_BANKS-1:0][63:0]  pool_wdata_next;

  always_comb begin
    for (int p = 0; p < POOL_BANKS; p++) begin
      merge_on[p] = pool_request[p] != '0;
      merge_fire[p] = 1'b0;
      pool_addr_next[p] = read_entry[9:2];
      pool_wdata_next[p] = write_word;
      for (int b = 0; b < BANKS; b++) begin
        if (pool_grant[p][b]) begin
          merge_fire[p] = fire[b];
        end
      end
      if (!pool_reserved[p]) begin
        for (int b = 0; b < BANKS; b++) begin
          if (pool_grant[p][b]) begin
            pool_wdata_next[p] = push_word[b];
          end
        end
      end
      if (pool_reserved[p]) begin
        pool_addr_next[p] = write_entry[9:2];
      end else if (merge_on[p]) begin
        for (int b = 0; b < BANKS; b++) begin
          if (pool_grant[p][b]) begin
            pool_addr_next[p] = head_op[b].entry[9:2];
          end
        end
      end else if (cancel_valid && cancel_entry[1:0] == 2'(p)) begin
        pool_addr_next[p] = cancel_entry[9:2];
      end
      pool_we_next[p] = pool_reserved[p] || merge_fire[p];
      pool_ce_next[p] = pool_we_next[p] || (cancel_grant && cancel_entry[1:0] == 2'(p))
        || (read_access && read_entry[1:0] == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_ce <= '0;
      pool_we <= '0;
    end else begin
      pool_ce <= pool_ce_next;
      pool_we <= pool_we_next;
    end
  end

  always_ff @(posedge clk) begin
    pool_addr <= pool_addr_next;
    pool_wdata <= pool_wdata_next;
  end

  // Busy while any operation or cancel is in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= !init_done || queue_valid != '0 || read_stage_valid || fetch_stage_valid || compare_valid
        || write_valid || walk_request || walk_pending || leaf_pending || pool_ce != '0;
    end
  end

endmodule
