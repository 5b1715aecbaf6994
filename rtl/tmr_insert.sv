// Insert and cancel pipeline

module tmr_insert
  import tmr_pkg::*;
#(
  parameter int TENANTS = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Command buffer head, at most one valid
  input  logic                     ins_valid,
  input  logic [LOCAL_BITS-1:0]    ins_tenant,
  input  logic [DELAY_BITS-1:0]    ins_delay,
  input  logic [FLOW_BITS-1:0]     ins_flow,
  input  logic [COOKIE_BITS-1:0]   ins_cookie,
  input  logic                     ins_lane,
  input  logic [TAG_BITS-1:0]      ins_tag,
  input  logic                     can_valid,
  input  logic [ENTRY_BITS-1:0]    can_entry,
  input  logic [LOCAL_BITS-1:0]    can_tenant,
  input  logic [COOKIE_BITS-1:0]   can_cookie,
  input  logic                     can_lane,
  input  logic [TAG_BITS-1:0]      can_tag,
  input  logic                     cfg_valid,
  input  logic [LOCAL_BITS-1:0]    cfg_tenant,
  input  logic [1:0]               cfg_sel,
  input  logic [STRIDE_BITS-1:0]   cfg_data,
  output logic                     cmd_ready,

  // Responses
  output logic                     rsp_valid,
  output logic                     rsp_lane,
  output logic [TAG_BITS-1:0]      rsp_tag,
  output logic [3:0]               rsp_status,
  output logic [ENTRY_BITS-1:0]    rsp_entry,

  // Time
  input  logic [TICK_BITS-1:0]     tick_count,
  input  logic [TICK_BITS-1:0]     tick_owed,
  output logic [TICK_BITS-1:0]     walk_tick,

  // Arming a tenant from zero
  output logic                     arm_valid,
  output logic [LOCAL_BITS-1:0]    arm_tenant,
  output logic [TICK_BITS-1:0]     arm_tick,

  // Calendar: allocation and armed counts
  input  logic                     init_done,
  input  logic                     alloc_valid,
  input  logic [ENTRY_BITS-1:0]    alloc_entry,
  input  logic [TENANTS-1:0][QUOTA_BITS-1:0] armed_count,

  // Calendar: insert push
  output logic                     push_valid,
  input  logic                     push_ready,
  output logic [LOCAL_BITS-1:0]    push_tenant,
  output logic [7:0]               push_bucket,
  output logic [ROUND_BITS-1:0]    push_round,
  output logic [COOKIE_BITS-1:0]   push_cookie,
  output logic [FLOW_BITS-1:0]     push_flow,
  output logic                     push_epoch,
  input  logic [1:0]               epoch_busy,

  // Calendar: cancel
  output logic                     cancel_valid,
  input  logic                     cancel_grant,
  output logic [ENTRY_BITS-1:0]    cancel_entry,
  output logic [LOCAL_BITS-1:0]    cancel_tenant,
  output logic [COOKIE_BITS-1:0]   cancel_cookie,
  input  logic                     cancel_hit,

  output logic                     busy
);

  localparam int INDEX_BITS = $clog2(TENANTS);
  localparam logic [1:0] KIND_INSERT = 2'd0;
  localparam logic [1:0] KIND_CANCEL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  typedef struct packed {
    logic [1:0]             kind;
    logic [LOCAL_BITS-1:0]  tenant;
    logic [DELAY_BITS-1:0]  delay;
    logic [FLOW_BITS-1:0]   flow;
    logic [COOKIE_BITS-1:0] cookie;
    logic [ENTRY_BITS-1:0]  entry;
    logic                   lane;
    logic [TAG_BITS-1:0]    tag;
    logic [1:0]             select;
    logic [STRIDE_BITS-1:0] data;
  } command_t;

  // Command queue of two, so cmd_ready comes from registers
  command_t [1:0] queue;
  logic [1:0]     queue_count;
  command_t       incoming;
  command_t       head;
  logic           accept;
  logic           advance;

  always_comb begin
    incoming = '0;
    if (ins_valid) begin
      incoming.kind = KIND_INSERT;
      incoming.tenant = ins_tenant;
      incoming.cookie = ins_cookie;
      incoming.lane = ins_lane;
      incoming.tag = ins_tag;
    end else if (can_valid) begin
      incoming.kind = KIND_CANCEL;
      incoming.tenant = can_tenant;
      incoming.cookie = can_cookie;
      incoming.lane = can_lane;
      incoming.tag = can_tag;
    end else begin
      incoming.kind = KIND_CONFIG;
      incoming.tenant = cfg_tenant;
    end
    incoming.delay = ins_delay;
    incoming.flow = ins_flow;
    incoming.entry = can_entry;
    incoming.select = cfg_sel;
    incoming.data = cfg_data;
  end

  assign cmd_ready = init_done && queue_count != 2'd2;
  assign accept = cmd_ready && (ins_valid || can_valid || cfg_valid);
  assign head = queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(accept) - 2'(advance);
    end
  end

  // Keep the head in the first place
  always_ff @(posedge clk) begin
    if (advance) begin
      queue[0] <= accept && queue_count == 2'd1 ? incoming : queue[1];
    end else if (accept && queue_count == '0) begin
      queue[0] <= incoming;
    end
    if (accept && queue_count - 2'(advance) == 2'd1) begin
      queue[1] <= incoming;
    end
  end

  // Tick sampled by inserts, and the tick the walker may drain to
  logic [TICK_BITS-1:0] sample_tick;
  logic [TICK_BITS-1:0] sample_owed;
  logic [TICK_BITS-1:0] sample_now;
  logic                 epoch;
  logic                 older_busy;

  // Tenant tables
  logic [TENANTS-1:0]                 enable;
  logic [TENANTS-1:0][QUOTA_BITS-1:0] quota;

  // Commit stage
  logic                    commit_valid;
  logic [1:0]              commit_kind;
  logic [LOCAL_BITS-1:0]   commit_tenant;
  logic [FLOW_BITS-1:0]    commit_flow;
  logic [COOKIE_BITS-1:0]  commit_cookie;
  logic [ENTRY_BITS-1:0]   commit_entry;
  logic                    commit_lane;
  logic [TAG_BITS-1:0]     commit_tag;
  logic [1:0]              commit_select;
  logic [QUOTA_BITS-1:0]   commit_data;
  logic                    commit_disabled;
  logic                    commit_range;
  logic [2:0]              commit_over;
  logic                    commit_zero;
  logic [1:0]              commit_bump;
  logic                    took;
  logic [LOCAL_BITS-1:0]   took_tenant;
  logic [TICK_BITS-1:0]    commit_due;
  logic [TICK_BITS-1:0]    commit_tick;
  logic                    commit_epoch;
  logic                    commit_done;
  logic                    quota_full;
  logic [3:0]              commit_status;

  // Response stages
  logic                    answer_valid;
  logic                    answer_cancel;
  logic                    answer_lane;
  logic [TAG_BITS-1:0]     answer_tag;
  logic [3:0]              answer_status;
  logic [ENTRY_BITS-1:0]   answer_entry;
  logic                    middle_valid;
  logic                    middle_cancel;
  logic                    middle_lane;
  logic [TAG_BITS-1:0]     middle_tag;
  logic [3:0]              middle_status;
  logic [ENTRY_BITS-1:0]   middle_entry;
  logic                    final_valid;
  logic                    final_cancel;
  logic                    final_lane;
  logic [TAG_BITS-1:0]     final_tag;
  logic [3:0]              final_status;
  logic [ENTRY_BITS-1:0]   final_entry;

  assign older_busy = epoch_busy[~epoch] || (commit_valid && commit_kind == KIND_INSERT && commit_epoch != epoch);

  // Move the walker's tick only once every insert that sampled an older tick has its head
  // and leaf bit written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_tick <= '0;
      sample_owed <= '0;
      sample_now <= '0;
      epoch <= 1'b0;
      walk_tick <= '0;
    end else if (!older_busy) begin
      walk_tick <= sample_tick;
      if (tick_count != sample_tick || tick_owed != sample_owed) begin
        sample_tick <= tick_count;
        sample_owed <= tick_owed;
        sample_now <= tick_count + tick_owed;
        epoch <= ~epoch;
      end
    end
  end

  // Check the queue head
  logic [TICK_BITS:0]      reach;
  logic [QUOTA_BITS-1:0]   head_armed;
  logic [QUOTA_BITS-1:0]   head_quota;

  assign reach = {1'b0, sample_owed} + {1'b0, head.delay};
  logic                    head_enable;
  logic                    forward;

  // Take a configuration write in the commit stage ahead of the tables
  assign forward = commit_valid && commit_kind == KIND_CONFIG && commit_tenant == head.tenant;
  logic [QUOTA_BITS-1:0]   table_quota;
  logic                    table_enable;

  // Look the tenant up by compare, so a number past the last tenant reads zero
  always_comb begin
    head_armed = '0;
    table_quota = '0;
    table_enable = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      if (head.tenant == LOCAL_BITS'(t)) begin
        head_armed = armed_count[t];
        table_quota = quota[t];
        table_enable = enable[t];
      end
    end
  end

  assign head_quota = forward && commit_select == CFG_QUOTA ? commit_data : table_quota;
  assign head_enable = forward && commit_select == CFG_ENABLE ? commit_data[0] : table_enable;

  // Hold an insert until the sampled tick is current, so no insert counts from a stale tick
  logic sample_stale;

  assign sample_stale = tick_count != sample_tick || tick_owed != sample_owed;
  assign advance = queue_count != '0 && (!commit_valid || commit_done) && !(head.kind == KIND_INSERT && sample_stale);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else if (!commit_valid || commit_done) begin
      commit_valid <= advance;
    end
  end

  // Reset the fields that pick the calendar's bank, so no unknown index reaches its ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_tenant <= '0;
      commit_due <= '0;
    end else if (advance) begin
      commit_tenant <= head.tenant;
      commit_due <= sample_now + head.delay;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      commit_kind <= head.kind;
      commit_flow <= head.flow;
      commit_cookie <= head.cookie;
      commit_entry <= head.entry;
      commit_lane <= head.lane;
      commit_tag <= head.tag;
      commit_select <= head.select;
      commit_data <= head.data[QUOTA_BITS-1:0];
      commit_disabled <= !head_enable;
      commit_range <= head.delay == '0 || reach > (TICK_BITS+1)'(MAX_DELAY);
      commit_over[0] <= head_armed >= head_quota;
      commit_over[1] <= {1'b0, head_armed} + (QUOTA_BITS+1)'(1) >= {1'b0, head_quota};
      commit_over[2] <= {1'b0, head_armed} + (QUOTA_BITS+1)'(2) >= {1'b0, head_quota};
      commit_zero <= head_armed == '0;
      commit_bump <= 2'(push_valid && push_ready && push_tenant == head.tenant) + 2'(took && took_tenant == head.tenant);
      commit_tick <= sample_tick;
      commit_epoch <= epoch;
    end
  end

  // Decide the insert in the order enable, range, quota, pool
  // Index with the low bit only, because a bump of three never occurs
  assign quota_full = commit_bump[1] ? commit_over[2] : commit_over[{1'b0, commit_bump[0]}];

  always_comb begin
    if (commit_disabled) begin
      commit_status = ACK_DISABLED;
    end else if (commit_range) begin
      commit_status = ACK_RANGE;
    end else if (quota_full) begin
      commit_status = ACK_QUOTA;
    end else if (!alloc_valid) begin
      commit_status = ACK_POOL_FULL;
    end else begin
      commit_status = ACK_INSERTED;
    end
  end

  assign push_valid = commit_valid && commit_kind == KIND_INSERT && commit_status == ACK_INSERTED;
  assign push_tenant = commit_tenant;
  assign push_bucket = commit_due[7:0];
  assign push_round = commit_due[TICK_BITS-1:8];
  assign push_cookie = commit_cookie;
  assign push_flow = commit_flow;
  assign push_epoch = commit_epoch;

  assign cancel_valid = commit_valid && commit_kind == KIND_CANCEL;
  assign cancel_entry = commit_entry;
  assign cancel_tenant = commit_tenant;
  assign cancel_cookie = commit_cookie;

  always_comb begin
    case (commit_kind)
      KIND_INSERT: commit_done = !push_valid || push_ready;
      KIND_CANCEL: commit_done = cancel_grant;
      default: commit_done = 1'b1;
    endcase
  end

  // Apply configuration in command order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '1;
      for (int t = 0; t < TENANTS; t++) begin
        quota[t] <= RESET_QUOTA;
      end
    end else if (commit_valid && commit_kind == KIND_CONFIG) begin
      if (commit_select == CFG_ENABLE) begin
        enable[INDEX_BITS'(commit_tenant)] <= commit_data[0];
      end
      if (commit_select == CFG_QUOTA) begin
        quota[INDEX_BITS'(commit_tenant)] <= commit_data;
      end
    end
  end

  // Entries taken in the last cycle are not yet in the armed counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took <= 1'b0;
    end else begin
      took <= push_valid && push_ready;
    end
  end

  always_ff @(posedge clk) begin
    took_tenant <= push_tenant;
  end

  // Arm the tenant's drain position from the sampled tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid <= 1'b0;
    end else begin
      arm_valid <= push_valid && push_ready && commit_zero && commit_bump == '0;
    end
  end

  always_ff @(posedge clk) begin
    arm_tenant <= commit_tenant;
    arm_tick <= commit_tick;
  end

  // Answer inserts and cancels three cycles after the commit, when the cancel's compare is known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      middle_valid <= 1'b0;
      final_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      answer_valid <= commit_valid && commit_done && commit_kind != KIND_CONFIG;
      middle_valid <= answer_valid;
      final_valid <= middle_valid;
      rsp_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_cancel <= commit_kind == KIND_CANCEL;
    answer_lane <= commit_lane;
    answer_tag <= commit_tag;
    answer_status <= commit_status;
    answer_entry <= commit_kind == KIND_CANCEL ? commit_entry : (commit_status == ACK_INSERTED ? alloc_entry : '0);
    middle_cancel <= answer_cancel;
    middle_lane <= answer_lane;
    middle_tag <= answer_tag;
    middle_status <= answer_status;
    middle_entry <= answer_entry;
    final_cancel <= middle_cancel;
    final_lane <= middle_lane;
    final_tag <= middle_tag;
    final_status <= middle_status;
    final_entry <= middle_entry;
    rsp_lane <= final_lane;
    rsp_tag <= final_tag;
    rsp_entry <= final_entry;
    if (final_cancel) begin
      rsp_status <= cancel_hit ? ACK_CANCEL_HIT : ACK_CANCEL_MISS;
    end else begin
      rsp_status <= final_status;
    end
  end

  // Busy while a command is in flight or the sampled tick lags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= queue_count != '0 || commit_valid || answer_valid || middle_valid || final_valid
        || sample_tick != tick_count || sample_owed != tick_owed || walk_tick != sample_tick;
    end
  end

endmodule
