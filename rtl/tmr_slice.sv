// Timer engine slice

module tmr_slice
  import tmr_pkg::*;
#(
  parameter int TENANTS = SLICE_TENANTS
) (
  // Clock, reset and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // Wake handshake
  input  logic                   wake,
  output logic                   awake,
  output logic                   armed,
  output logic                   lag,

  // Command credits, one per command slot freed
  output logic                   cmd_credit,

  // Insert
  input  logic                   ins_valid,
  input  logic [LOCAL_BITS-1:0]  ins_tenant,
  input  logic [DELAY_BITS-1:0]  ins_delay,
  input  logic [FLOW_BITS-1:0]   ins_flow,
  input  logic [COOKIE_BITS-1:0] ins_cookie,
  input  logic                   ins_lane,
  input  logic [TAG_BITS-1:0]    ins_tag,

  // Cancel
  input  logic                   can_valid,
  input  logic [ENTRY_BITS-1:0]  can_entry,
  input  logic [LOCAL_BITS-1:0]  can_tenant,
  input  logic [COOKIE_BITS-1:0] can_cookie,
  input  logic                   can_lane,
  input  logic [TAG_BITS-1:0]    can_tag,

  // Tenant configuration
  input  logic                   cfg_valid,
  input  logic [LOCAL_BITS-1:0]  cfg_tenant,
  input  logic [1:0]             cfg_sel,
  input  logic [STRIDE_BITS-1:0] cfg_data,

  // Responses
  output logic                   rsp_valid,
  output logic                   rsp_lane,
  output logic [TAG_BITS-1:0]    rsp_tag,
  output logic [3:0]             rsp_status,
  output logic [ENTRY_BITS-1:0]  rsp_entry,

  // Expiry candidates
  output logic                   exp_valid,
  output logic [LOCAL_BITS-1:0]  exp_tenant,
  output logic [ENTRY_BITS-1:0]  exp_entry,
  output logic [FLOW_BITS-1:0]   exp_flow,
  output logic [COOKIE_BITS-1:0] exp_cookie,
  output logic [6:0]             exp_due,
  output logic [VT_BITS-1:0]     exp_vt,
  input  logic                   exp_credit,

  // Time and virtual time
  input  logic [TICK_BITS-1:0]   tick_count,
  input  logic [TICK_BITS-1:0]   tick_owed,
  input  logic [VT_BITS-1:0]     vt_system,

  // Memory BIST
  input  logic                   bist_en,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail
);

  // Command buffer entry kinds
  localparam logic [1:0] KIND_INSERT = 2'd0;
  localparam logic [1:0] KIND_CANCEL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam int COMMAND_BITS = 2 + 1 + TAG_BITS + LOCAL_BITS + COOKIE_BITS + DELAY_BITS + FLOW_BITS;
  localparam int SLOT_BITS = $clog2(CMD_CREDITS);
  localparam int FILL_BITS = $clog2(CMD_CREDITS + 1);

  logic gated_clk;
  logic slice_rst_n;
  logic bist_select;
  logic bist_go;
  logic slice_busy;
  logic datapath_busy;
  logic unused_scan;

  // Captured command ports
  logic                   ins_valid_q;
  logic [LOCAL_BITS-1:0]  ins_tenant_q;
  logic [DELAY_BITS-1:0]  ins_delay_q;
  logic [FLOW_BITS-1:0]   ins_flow_q;
  logic [COOKIE_BITS-1:0] ins_cookie_q;
  logic                   ins_lane_q;
  logic [TAG_BITS-1:0]    ins_tag_q;
  logic                   can_valid_q;
  logic [ENTRY_BITS-1:0]  can_entry_q;
  logic [LOCAL_BITS-1:0]  can_tenant_q;
  logic [COOKIE_BITS-1:0] can_cookie_q;
  logic                   can_lane_q;
  logic [TAG_BITS-1:0]    can_tag_q;
  logic                   cfg_valid_q;
  logic [LOCAL_BITS-1:0]  cfg_tenant_q;
  logic [1:0]             cfg_sel_q;
  logic [STRIDE_BITS-1:0] cfg_data_q;

  // Captured time and virtual time
  logic [TICK_BITS-1:0]   tick_count_q;
  logic [TICK_BITS-1:0]   tick_owed_q;
  logic [VT_BITS-1:0]     vt_system_q;

  // Command buffer
  logic [COMMAND_BITS-1:0] command_slot [CMD_CREDITS];
  logic [COMMAND_BITS-1:0] command_in;
  logic [COMMAND_BITS-1:0] command_head;
  logic [SLOT_BITS-1:0]    command_write;
  logic [SLOT_BITS-1:0]    command_read;
  logic [FILL_BITS-1:0]    command_fill;
  logic                    command_push;
  logic                    command_pop;
  logic                    command_ready;
  logic [1:0]              head_kind;
  logic                    head_lane;
  logic [TAG_BITS-1:0]     head_tag;
  logic [LOCAL_BITS-1:0]   head_tenant;
  logic [COOKIE_BITS-1:0]  head_cookie;
  logic [DELAY_BITS-1:0]   head_delay;
  logic [FLOW_BITS-1:0]    head_flow;
  logic                    head_valid;

  // Insert to slice
  logic                    insert_rsp_valid;
  logic                    insert_rsp_lane;
  logic [TAG_BITS-1:0]     insert_rsp_tag;
  logic [3:0]              insert_rsp_status;
  logic [ENTRY_BITS-1:0]   insert_rsp_entry;
  logic                    insert_busy;
  logic                    calendar_busy;
  logic                    walker_busy;
  logic                    calendar_armed;
  logic                    walker_lag;
  logic                    walker_extra_valid;
  logic [LOCAL_BITS-1:0]   walker_extra_tenant;
  logic                    walker_extra_refund;
  logic [STRIDE_BITS-1:0]  walker_extra_stride;
  logic                    init_done;

  // Insert and calendar
  logic                    alloc_valid;
  logic [ENTRY_BITS-1:0]   alloc_entry;
  logic [TENANTS-1:0][QUOTA_BITS-1:0] armed_count;
  logic                    push_valid;
  logic                    push_ready;
  logic [LOCAL_BITS-1:0]   push_tenant;
  logic [7:0]              push_bucket;
  logic [ROUND_BITS-1:0]   push_round;
  logic [COOKIE_BITS-1:0]  push_cookie;
  logic [FLOW_BITS-1:0]    push_flow;
  logic                    push_epoch;
  logic [1:0]              epoch_busy;
  logic                    cancel_valid;
  logic                    cancel_grant;
  logic [ENTRY_BITS-1:0]   cancel_entry;
  logic [LOCAL_BITS-1:0]   cancel_tenant;
  logic [COOKIE_BITS-1:0]  cancel_cookie;
  logic                    cancel_hit;

  // Insert and walker
  logic [TICK_BITS-1:0]    walk_tick;
  logic                    arm_valid;
  logic [LOCAL_BITS-1:0]   arm_tenant;
  logic [TICK_BITS-1:0]    arm_tick;

  // Calendar and walker
  logic [TENANTS-1:0]      tenant_armed;
  logic                    op_valid;
  logic [7:0]              bank_room;
  logic [1:0]              op_kind;
  logic [LOCAL_BITS-1:0]   op_tenant;
  logic [7:0]              op_bucket;
  logic [2:0]              op_engine;
  logic [ENTRY_BITS-1:0]   op_entry;
  logic [ROUND_BITS-1:0]   op_round;
  logic [COOKIE_BITS-1:0]  op_cookie;
  logic                    side_valid;
  logic [1:0]              side_kind;
  logic [LOCAL_BITS-1:0]   side_tenant;
  logic [7:0]              side_bucket;
  logic [2:0]              side_engine;
  logic [FLOW_BITS-1:0]    op_flow;
  logic                    detach_valid;
  logic [2:0]              detach_engine;
  logic                    detach_head_valid;
  logic [ENTRY_BITS-1:0]   detach_head;
  logic                    read_valid;
  logic                    read_grant;
  logic [ENTRY_BITS-1:0]   read_entry;
  pool_entry_t             read_word;
  logic [3:0]              read_bank_free;
  logic [7:0]              hold_valid;
  logic [7:0][ENTRY_BITS-1:0] hold_entry;
  logic                    leaf_valid;
  logic [LOCAL_BITS-1:0]   leaf_tenant;
  logic [1:0]              leaf_word;
  logic [63:0]             leaf_data;
  logic [TENANTS-1:0][3:0] summary;
  logic [1:0]              set_valid;
  logic [1:0][LOCAL_BITS-1:0] set_tenant;
  logic [1:0][7:0]         set_bucket;
  logic                    free_valid;
  logic [ENTRY_BITS-1:0]   free_entry;
  logic [LOCAL_BITS-1:0]   free_tenant;

  // Scheduler and walker
  logic [TENANTS-1:0]      eligible;
  logic [TENANTS-1:0]      engaged;
  logic                    grant_valid;
  logic                    grant_ready;
  logic [LOCAL_BITS-1:0]   grant_tenant;
  logic [VT_BITS-1:0]      grant_vt;
  logic [STRIDE_BITS-1:0]  grant_stride;

  // Walker and expiry queue
  logic                    exq_valid;
  logic                    exq_ready;
  logic [LOCAL_BITS-1:0]   exq_tenant;
  logic [ENTRY_BITS-1:0]   exq_entry;
  logic [FLOW_BITS-1:0]    exq_flow;
  logic [COOKIE_BITS-1:0]  exq_cookie;
  logic [6:0]              exq_due;
  logic [VT_BITS-1:0]      exq_vt;

  // Memory BIST
  logic                    bist_we;
  logic                    bist_re;
  logic [7:0]              bist_addr;
  logic                    bist_data;
  logic                    bist_expect;
  logic                    bist_check;
  logic [13:0]             bist_error;
  logic                    mbist_done;
  logic                    mbist_fail;

  // Scan is stitched in the layout
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // Clock gate, reset and expiry queue
  tmr_slice_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .gated_clk   (gated_clk),
    .rst_sync_n  (slice_rst_n),
    .wake        (wake),
    .awake       (awake),
    .busy        (slice_busy),
    .armed       (calendar_armed | armed),
    .init_done   (init_done),
    .bist_en     (bist_en),
    .bist_start  (bist_start),
    .bist_select (bist_select),
    .bist_go     (bist_go),
    .exq_valid   (exq_valid),
    .exq_ready   (exq_ready),
    .exq_tenant  (exq_tenant),
    .exq_entry   (exq_entry),
    .exq_flow    (exq_flow),
    .exq_cookie  (exq_cookie),
    .exq_due     (exq_due),
    .exq_vt      (exq_vt),
    .exp_valid   (exp_valid),
    .exp_tenant  (exp_tenant),
    .exp_entry   (exp_entry),
    .exp_flow    (exp_flow),
    .exp_cookie  (exp_cookie),
    .exp_due     (exp_due),
    .exp_vt      (exp_vt),
    .exp_credit  (exp_credit)
  );

  // Keep the clock running until every port pulse has cleared
  // The insert's response register is included because it would otherwise freeze high behind
  // the gate and be sent again once the slice wakes.
  assign datapath_busy = insert_busy | calendar_busy | walker_busy;
  assign slice_busy = datapath_busy | ins_valid_q | can_valid_q | cfg_valid_q | (command_fill != '0) |
                      cmd_credit | insert_rsp_valid | rsp_valid | lag | walker_lag;

  // Capture the command ports
  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      ins_valid_q <= 1'b0;
      can_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      ins_valid_q <= ins_valid;
      can_valid_q <= can_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    ins_tenant_q <= ins_tenant;
    ins_delay_q <= ins_delay;
    ins_flow_q <= ins_flow;
    ins_cookie_q <= ins_cookie;
    ins_lane_q <= ins_lane;
    ins_tag_q <= ins_tag;
    can_entry_q <= can_entry;
    can_tenant_q <= can_tenant;
    can_cookie_q <= can_cookie;
    can_lane_q <= can_lane;
    can_tag_q <= can_tag;
    cfg_tenant_q <= cfg_tenant;
    cfg_sel_q <= cfg_sel;
    cfg_data_q <= cfg_data;
    tick_count_q <= tick_count;
    tick_owed_q <= tick_owed;
    vt_system_q <= vt_system;
  end

  // Pack one command into a buffer slot
  always_comb begin
    command_in = '0;
    if (ins_valid_q) begin
      command_in = {KIND_INSERT, ins_lane_q, ins_tag_q, ins_tenant_q, ins_cookie_q, ins_delay_q, ins_flow_q};
    end else if (can_valid_q) begin
      command_in = {KIND_CANCEL, can_lane_q, can_tag_q, can_tenant_q, can_cookie_q, DELAY_BITS'(0),
                    FLOW_BITS'(can_entry_q)};
    end else begin
      command_in = {KIND_CONFIG, 1'b0, TAG_BITS'(0), cfg_tenant_q, COOKIE_BITS'(0), DELAY_BITS'(cfg_sel_q),
                    FLOW_BITS'(cfg_data_q)};
    end
  end

  // Hold up to CMD_CREDITS commands, one credit back per command taken by the insert pipeline
  assign command_push = ins_valid_q | can_valid_q | cfg_valid_q;
  assign head_valid = command_fill != '0;
  assign command_pop = head_valid & command_ready;

  always_ff @(posedge gated_clk) begin
    if (command_push) begin
      command_slot[command_write] <= command_in;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      command_write <= '0;
      command_read <= '0;
      command_fill <= '0;
      cmd_credit <= 1'b0;
    end else begin
      if (command_push) begin
        command_write <= (command_write == SLOT_BITS'(CMD_CREDITS - 1)) ? '0 : command_write + 1'b1;
      end
      if (command_pop) begin
        command_read <= (command_read == SLOT_BITS'(CMD_CREDITS - 1)) ? '0 : command_read + 1'b1;
      end
      command_fill <= command_fill + FILL_BITS'(command_push) - FILL_BITS'(command_pop);
      cmd_credit <= command_pop;
    end
  end

  // Unpack the head command
  assign command_head = command_slot[command_read];
  assign {head_kind, head_lane, head_tag, head_tenant, head_cookie, head_delay, head_flow} = command_head;

  // Insert and cancel pipeline
  tmr_insert #(
    .TENANTS (TENANTS)
  ) u_insert (
    .clk           (gated_clk),
    .rst_n         (slice_rst_n),
    .ins_valid     (head_valid && head_kind == KIND_INSERT),
    .ins_tenant    (head_tenant),
    .ins_delay     (head_delay),
    .ins_flow      (head_flow),
    .ins_cookie    (head_cookie),
    .ins_lane      (head_lane),
    .ins_tag       (head_tag),
    .can_valid     (head_valid && head_kind == KIND_CANCEL),
    .can_entry     (head_flow[ENTRY_BITS-1:0]),
    .can_tenant    (head_tenant),
    .can_cookie    (head_cookie),
    .can_lane      (head_lane),
    .can_tag       (head_tag),
    .cfg_valid     (head_valid && head_kind == KIND_CONFIG),
    .cfg_tenant    (head_tenant),
    .cfg_sel       (head_delay[1:0]),
    .cfg_data      (head_flow[STRIDE_BITS-1:0]),
    .cmd_ready     (command_ready),
    .rsp_valid     (insert_rsp_valid),
    .rsp_lane      (insert_rsp_lane),
    .rsp_tag       (insert_rsp_tag),
    .rsp_status    (insert_rsp_status),
    .rsp_entry     (insert_rsp_entry),
    .tick_count    (tick_count_q),
    .tick_owed     (tick_owed_q),
    .walk_tick     (walk_tick),
    .arm_valid     (arm_valid),
    .arm_tenant    (arm_tenant),
    .arm_tick      (arm_tick),
    .init_done     (init_done),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .armed_count   (armed_count),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_tenant   (push_tenant),
    .push_bucket   (push_bucket),
    .push_round    (push_round),
    .push_cookie   (push_cookie),
    .push_flow     (push_flow),
    .push_epoch    (push_epoch),
    .epoch_busy    (epoch_busy),
    .cancel_valid  (cancel_valid),
    .cancel_grant  (cancel_grant),
    .cancel_entry  (cancel_entry),
    .cancel_tenant (cancel_tenant),
    .cancel_cookie (cancel_cookie),
    .cancel_hit    (cancel_hit),
    .busy          (insert_busy)
  );

  // Calendar storage and memories
  tmr_calendar #(
    .TENANTS (TENANTS)
  ) u_calendar (
    .clk               (gated_clk),
    .rst_n             (slice_rst_n),
    .init_done         (init_done),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .armed_count       (armed_count),
    .tenant_armed      (tenant_armed),
    .armed             (calendar_armed),
    .push_valid        (push_valid),
    .push_ready        (push_ready),
    .push_tenant       (push_tenant),
    .push_bucket       (push_bucket),
    .push_round        (push_round),
    .push_cookie       (push_cookie),
    .push_flow         (push_flow),
    .push_epoch        (push_epoch),
    .epoch_busy        (epoch_busy),
    .cancel_valid      (cancel_valid),
    .cancel_grant      (cancel_grant),
    .cancel_entry      (cancel_entry),
    .cancel_tenant     (cancel_tenant),
    .cancel_cookie     (cancel_cookie),
    .cancel_hit        (cancel_hit),
    .op_valid          (op_valid),
    .bank_room         (bank_room),
    .op_kind           (op_kind),
    .op_tenant         (op_tenant),
    .op_bucket         (op_bucket),
    .op_engine         (op_engine),
    .op_entry          (op_entry),
    .op_round          (op_round),
    .op_cookie         (op_cookie),
    .op_flow           (op_flow),
    .side_valid        (side_valid),
    .side_kind         (side_kind),
    .side_tenant       (side_tenant),
    .side_bucket       (side_bucket),
    .side_engine       (side_engine),
    .detach_valid      (detach_valid),
    .detach_engine     (detach_engine),
    .detach_head_valid (detach_head_valid),
    .detach_head       (detach_head),
    .read_valid        (read_valid),
    .read_grant        (read_grant),
    .read_entry        (read_entry),
    .read_word         (read_word),
    .read_bank_free    (read_bank_free),
    .hold_valid        (hold_valid),
    .hold_entry        (hold_entry),
    .leaf_valid        (leaf_valid),
    .leaf_tenant       (leaf_tenant),
    .leaf_word         (leaf_word),
    .leaf_data         (leaf_data),
    .summary           (summary),
    .set_valid         (set_valid),
    .set_tenant        (set_tenant),
    .set_bucket        (set_bucket),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .free_tenant       (free_tenant),
    .bist_en           (bist_select),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_check        (bist_check),
    .bist_error        (bist_error),
    .busy              (calendar_busy)
  );

  // Drain walker
  tmr_walker #(
    .TENANTS (TENANTS)
  ) u_walker (
    .clk               (gated_clk),
    .rst_n             (slice_rst_n),
    .grant_valid       (grant_valid),
    .grant_ready       (grant_ready),
    .grant_tenant      (grant_tenant),
    .grant_vt          (grant_vt),
    .grant_stride      (grant_stride),
    .eligible          (eligible),
    .engaged           (engaged),
    .walk_tick         (walk_tick),
    .arm_valid         (arm_valid),
    .arm_tenant        (arm_tenant),
    .arm_tick          (arm_tick),
    .tenant_armed      (tenant_armed),
    .set_valid         (set_valid),
    .set_tenant        (set_tenant),
    .set_bucket        (set_bucket),
    .op_valid          (op_valid),
    .bank_room         (bank_room),
    .op_kind           (op_kind),
    .op_tenant         (op_tenant),
    .op_bucket         (op_bucket),
    .op_engine         (op_engine),
    .op_entry          (op_entry),
    .op_round          (op_round),
    .op_cookie         (op_cookie),
    .op_flow           (op_flow),
    .side_valid        (side_valid),
    .side_kind         (side_kind),
    .side_tenant       (side_tenant),
    .side_bucket       (side_bucket),
    .side_engine       (side_engine),
    .detach_valid      (detach_valid),
    .detach_engine     (detach_engine),
    .detach_head_valid (detach_head_valid),
    .detach_head       (detach_head),
    .read_valid        (read_valid),
    .read_grant        (read_grant),
    .read_entry        (read_entry),
    .read_word         (read_word),
    .read_bank_free    (read_bank_free),
    .hold_valid        (hold_valid),
    .hold_entry        (hold_entry),
    .leaf_valid        (leaf_valid),
    .leaf_tenant       (leaf_tenant),
    .leaf_word         (leaf_word),
    .leaf_data         (leaf_data),
    .summary           (summary),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .free_tenant       (free_tenant),
    .exq_valid         (exq_valid),
    .exq_ready         (exq_ready),
    .exq_tenant        (exq_tenant),
    .exq_entry         (exq_entry),
    .exq_flow          (exq_flow),
    .exq_cookie        (exq_cookie),
    .exq_due           (exq_due),
    .exq_vt            (exq_vt),
    .extra_valid       (walker_extra_valid),
    .extra_tenant      (walker_extra_tenant),
    .extra_refund      (walker_extra_refund),
    .extra_stride      (walker_extra_stride),
    .lag               (walker_lag),
    .busy              (walker_busy)
  );

  // Fair scheduler; stride writes come straight from the captured configuration port
  tmr_scheduler #(
    .TENANTS (TENANTS)
  ) u_scheduler (
    .clk          (gated_clk),
    .rst_n        (slice_rst_n),
    .eligible     (eligible),
    .engaged      (engaged),
    .cfg_valid    (cfg_valid_q),
    .cfg_tenant   (cfg_tenant_q),
    .cfg_sel      (cfg_sel_q),
    .cfg_data     (cfg_data_q),
    .vt_system    (vt_system_q),
    .extra_valid  (walker_extra_valid),
    .extra_tenant (walker_extra_tenant),
    .extra_refund (walker_extra_refund),
    .extra_stride (walker_extra_stride),
    .grant_valid  (grant_valid),
    .grant_ready  (grant_ready),
    .grant_tenant (grant_tenant),
    .grant_vt     (grant_vt),
    .grant_stride (grant_stride)
  );

  // Memory BIST engine for the 14 macros
  tmr_mbist #(
    .MEMS (14)
  ) u_mbist (
    .clk         (gated_clk),
    .rst_n       (slice_rst_n),
    .bist_en     (bist_select),
    .bist_start  (bist_go),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_check  (bist_check),
    .bist_error  (bist_error),
    .bist_done   (mbist_done),
    .bist_fail   (mbist_fail)
  );

  // Drive the status ports from registers
  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      armed <= 1'b0;
      lag <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      armed <= calendar_armed;
      lag <= walker_lag;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  // Drive the response port from registers
  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= insert_rsp_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    rsp_lane <= insert_rsp_lane;
    rsp_tag <= insert_rsp_tag;
    rsp_status <= insert_rsp_status;
    rsp_entry <= insert_rsp_entry;
  end

  // At most one command a cycle, and never more than the credits allow
  assert property (@(posedge gated_clk) disable iff (!slice_rst_n)
    !(ins_valid_q && can_valid_q) && !(ins_valid_q && cfg_valid_q) && !(can_valid_q && cfg_valid_q));
  assert property (@(posedge gated_clk) disable iff (!slice_rst_n)
    !(command_push && command_fill == FILL_BITS'(CMD_CREDITS) && !command_pop));

endmodule
