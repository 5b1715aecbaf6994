// Fair scheduler

module tmr_scheduler
  import tmr_pkg::*;
#(
  parameter int TENANTS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [TENANTS-1:0]     eligible,
  input  logic [TENANTS-1:0]     engaged,
  input  logic                   cfg_valid,
  input  logic [LOCAL_BITS-1:0]  cfg_tenant,
  input  logic [1:0]             cfg_sel,
  input  logic [STRIDE_BITS-1:0] cfg_data,
  input  logic [VT_BITS-1:0]     vt_system,
  input  logic                   extra_valid,
  input  logic [LOCAL_BITS-1:0]  extra_tenant,
  input  logic                   extra_refund,
  input  logic [STRIDE_BITS-1:0] extra_stride,
  output logic                   grant_valid,
  input  logic                   grant_ready,
  output logic [LOCAL_BITS-1:0]  grant_tenant,
  output logic [VT_BITS-1:0]     grant_vt,
  output logic [STRIDE_BITS-1:0] grant_stride
);

  localparam int LEVELS = $clog2(TENANTS);
  localparam int SLOTS = 1 << LEVELS;
  localparam int NODES = SLOTS / 2;
  localparam int RECENT = LEVELS + 1;
  localparam int CANDIDATES = 2 + RECENT;
  localparam int ORDER_BITS = (RECENT - 1) * (RECENT - 2) / 2;
  localparam int INDEX_TOP = LEVELS + VT_BITS - 1;
  localparam int NODE_BITS = LEVELS + VT_BITS + 1;
  localparam logic [STRIDE_BITS-1:0] RESET_STRIDE = '1;
  localparam logic [VT_BITS-1:0] FLOOR_GAP = VT_BITS'(1) << 30;
  localparam int SLACK_BITS = 16;
  localparam int HIGH_BITS = VT_BITS - SLACK_BITS;

  function automatic logic vt_before(input logic [VT_BITS-1:0] a, input logic [VT_BITS-1:0] b);
    logic [VT_BITS-1:0] diff;
    diff = a - b;
    return diff[VT_BITS-1];
  endfunction

  // Not behind: true on a tie, which the tree's tie rule then settles
  function automatic logic vt_ahead(input logic [VT_BITS-1:0] a, input logic [VT_BITS-1:0] b);
    return !vt_before(b, a);
  endfunction

  // Near: the entry lies less than 2^SLACK_BITS below the slot or above it. The upper half of
  // the difference is zero exactly when the upper halves are equal or, with a borrow from the
  // lower half, differ by one. Both tests are made on the inputs without a carry chain and
  // only the borrow selects between them, so near settles with the sign. With the arguments
  // swapped it tells that the entry lies less than 2^SLACK_BITS above the slot or below it,
  // which is the order of an entry against a busy tenant's slot.
  function automatic logic vt_near(input logic [VT_BITS-1:0] slot, input logic [VT_BITS-1:0] entry);
    logic [VT_BITS-1:0]   lead;
    logic                 borrow;
    logic [HIGH_BITS-1:0] slot_high, entry_high;
    logic [HIGH_BITS-1:0] same;
    logic                 equal, one_above;
    lead = slot - entry;
    borrow = slot[SLACK_BITS-1:0] < entry[SLACK_BITS-1:0];
    slot_high = slot[VT_BITS-1:SLACK_BITS];
    entry_high = entry[VT_BITS-1:SLACK_BITS];
    same = ~(slot_high ^ entry_high);
    equal = &same;
    one_above = same == {slot_high[HIGH_BITS-2:0] | ~entry_high[HIGH_BITS-2:0], 1'b0};
    return lead[VT_BITS-1] | (borrow ? one_above : equal);
  endfunction

  function automatic int order_index(input int a, input int b);
    return (b - 1) * (b - 2) / 2 + (a - 1);
  endfunction

  // Per-tenant state
  logic [TENANTS-1:0]                  eligible_q;
  logic [TENANTS-1:0]                  rise_pending;
  logic [TENANTS-1:0][VT_BITS-1:0]     vt_q;
  logic [TENANTS-1:0][STRIDE_BITS-1:0] stride_q;
  logic [SLOTS-1:0]                    ready;
  logic [SLOTS-1:0]                    busy;
  logic [SLOTS-1:0][VT_BITS-1:0]       leaf_vt;

  // A tenant with a grant in the grant register, taken by the walker in the cycle before, or
  // on an engine is busy. Its grant may take all the work that it has, so it is not granted
  // again until that grant ends. The tree orders it 2^SLACK_BITS above its virtual time, so it
  // bounds the grants of tenants further above it but lets those less far above it pass, and
  // it loses a tie against a tenant that is not busy. The leaves take the walker's flags as
  // they are and the grant register's part from a register, a cycle late: a pass that reads a
  // tenant in the cycle after its pick also reads its time before the pick's charge, so the
  // grant stage drops it as stale.
  logic                  taken_q;
  logic [LOCAL_BITS-1:0] taken_tenant_q;
  logic [SLOTS-1:0]      granted_q;
  logic [SLOTS-1:0]      leaf_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= grant_valid & grant_ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_tenant_q <= grant_tenant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        granted_q[t] <= (grant_valid & (grant_tenant == LOCAL_BITS'(t))) | (taken_q & (taken_tenant_q == LOCAL_BITS'(t)));
      end
    end
  end

  always_comb begin
    ready = '0;
    busy = '0;
    leaf_busy = '0;
    leaf_vt = '0;
    for (int t = 0; t < TENANTS; t++) begin
      ready[t] = eligible_q[t] & !rise_pending[t];
      busy[t] = engaged[t] | (grant_valid & (grant_tenant == LOCAL_BITS'(t)))
              | (taken_q & (taken_tenant_q == LOCAL_BITS'(t)));
      leaf_busy[t] = engaged[t] | granted_q[t];
      leaf_vt[t][SLACK_BITS-1:0] = vt_q[t][SLACK_BITS-1:0];
      leaf_vt[t][VT_BITS-1:SLACK_BITS] = vt_q[t][VT_BITS-1:SLACK_BITS] + HIGH_BITS'(leaf_busy[t]);
    end
  end

  // Side a loses a tie against side b when only a is busy, or when both or neither are and the
  // pass counter hands ties to side b at this level
  function automatic logic tie_lost(input logic a_busy, input logic b_busy, input logic upper);
    return (a_busy & !b_busy) | ((a_busy == b_busy) & upper);
  endfunction

  function automatic logic [STRIDE_BITS-1:0] stride_of(input logic [LOCAL_BITS-1:0] tenant);
    logic [STRIDE_BITS-1:0] stride;
    stride = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if (tenant == LOCAL_BITS'(t)) begin
        stride = stride_q[t];
      end
    end
    return stride;
  endfunction

  // Recent picks, newest first, with their charged times. Slot s holds the pick of s + 1
  // cycles ago; the slot 0 tenant is being charged. The tree's passes still carry the old
  // times of these tenants, so the grant stage takes them from here until a pass that read
  // the charged time reaches the top.
  logic [RECENT-1:0]                  recent_valid_q;
  logic [RECENT-1:0][LOCAL_BITS-1:0]  recent_tenant_q;
  logic [RECENT-1:0][VT_BITS-1:0]     recent_vt_q;
  logic [RECENT-1:1][VT_BITS-1:0]     recent_next_q;
  logic [RECENT-1:0][STRIDE_BITS-1:0] recent_stride_q;
  logic [ORDER_BITS-1:0]              recent_order_q;

  // Register the extra charge port
  logic                   extra_valid_q;
  logic [LOCAL_BITS-1:0]  extra_tenant_q;
  logic                   extra_refund_q;
  logic [STRIDE_BITS-1:0] extra_stride_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_valid_q <= 1'b0;
    end else begin
      extra_valid_q <= extra_valid;
    end
  end

  always_ff @(posedge clk) begin
    extra_tenant_q <= extra_tenant;
    extra_refund_q <= extra_refund;
    extra_stride_q <= extra_stride;
  end

  // Flag the writes of this cycle. The pick's charge and the extra charge are decoded a
  // cycle ahead into one-hot registers, so that each tenant's adder starts from a flop.
  // The charge lands two cycles after the pick, in the cycle when the tenant can first
  // be picked again from recent slot 1, which holds the charged time already.
  // The pick is charged the stride that it was granted with, and an extra charge or a refund
  // the stride that the walker returns with it, which is the stride of the grant that it
  // belongs to. The two steps are formed once, a cycle ahead, as signed values: the charge's
  // step, which also holds an extra charge or refund of the same tenant, and the step of an
  // extra charge or refund of another tenant.
  logic                  charge_valid;
  logic [LOCAL_BITS-1:0] charge_tenant;
  logic                  charge_valid_q;
  logic [TENANTS-1:0]    charge_hit_q;
  logic                  extra_write_q;
  logic [LOCAL_BITS-1:0] extra_write_tenant_q;
  logic [TENANTS-1:0]    add_q;
  logic [STRIDE_BITS:0]  charge_step_q;
  logic                  charge_down_q;
  logic [STRIDE_BITS:0]  extra_step_q;
  logic                  extra_down_q;
  logic [TENANTS-1:0]    upkeep_hit;
  logic [SLOTS-1:0]      rewrite_hit;
  logic                  upkeep_wrote;
  logic [LOCAL_BITS-1:0] upkeep_tenant;
  logic [VT_BITS-1:0]    upkeep_value;

  assign charge_valid = charge_valid_q;
  assign charge_tenant = recent_tenant_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid_q <= 1'b0;
      charge_hit_q <= '0;
      extra_write_q <= 1'b0;
      add_q <= '0;
    end else begin
      charge_valid_q <= recent_valid_q[0];
      extra_write_q <= extra_valid_q;
      for (int t = 0; t < TENANTS; t++) begin
        logic charge;
        logic extra;
        charge = recent_valid_q[0] & (recent_tenant_q[0] == LOCAL_BITS'(t));
        extra = extra_valid_q & (extra_tenant_q == LOCAL_BITS'(t));
        charge_hit_q[t] <= charge;
        add_q[t] <= charge | extra;
      end
    end
  end

  // The signed steps, as the low STRIDE_BITS + 1 bits of the two's complement and a sign that
  // borrows from the high bits. The charge's step lies between -(2^16 - 1) and 2^17 - 2, and
  // the extra step between -(2^16 - 1) and 2^16 - 1.
  always_ff @(posedge clk) begin
    logic [STRIDE_BITS+1:0] report;
    logic [STRIDE_BITS+1:0] charge_sum;
    logic                   same;
    report = extra_refund_q ? -(STRIDE_BITS + 2)'(extra_stride_q) : (STRIDE_BITS + 2)'(extra_stride_q);
    same = extra_valid_q & (extra_tenant_q == recent_tenant_q[0]);
    charge_sum = (STRIDE_BITS + 2)'(recent_stride_q[0]) + (same ? report : '0);
    charge_step_q <= charge_sum[STRIDE_BITS:0];
    charge_down_q <= charge_sum[STRIDE_BITS+1];
    extra_step_q <= report[STRIDE_BITS:0];
    extra_down_q <= report[STRIDE_BITS+1];
  end

  always_ff @(posedge clk) begin
    extra_write_tenant_q <= extra_tenant_q;
  end

  always_comb begin
    upkeep_hit = '0;
    rewrite_hit = '0;
    for (int t = 0; t < TENANTS; t++) begin
      upkeep_hit[t] = upkeep_wrote & (upkeep_tenant == LOCAL_BITS'(t));
      rewrite_hit[t] = charge_hit_q[t] | upkeep_hit[t];
    end
  end

  function automatic logic changed_now(input logic [LOCAL_BITS-1:0] tenant);
    return (charge_valid & (tenant == charge_tenant))
         | (extra_write_q & (tenant == extra_write_tenant_q))
         | (upkeep_wrote & (tenant == upkeep_tenant));
  endfunction

  // Record the rewrites of the last cycles per tenant: stale_q[j] covers the last j cycles.
  // A tree entry read more recently than its tenant's last rewrite is dropped.
  // Extra charges and refunds are not counted: they land in place and only shift the
  // order for the few cycles that a pass takes.
  logic [LEVELS-2:1][SLOTS-1:0] stale_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= '0;
    end else begin
      stale_q[1] <= rewrite_hit;
      for (int j = 2; j < LEVELS - 1; j++) begin
        stale_q[j] <= stale_q[j-1] | rewrite_hit;
      end
    end
  end

  // Update the virtual times in place: the pick's charge, an extra charge or refund, or
  // a resume or floor write. The upkeep port never writes a tenant that is charged in the
  // same cycle. Each adder adds the stride to the low bits and takes the high bits from
  // their increment or decrement, which keeps the carry chain short.
  logic [TENANTS-1:0]              vt_add;
  logic [TENANTS-1:0][VT_BITS-1:0] vt_sum;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      logic [STRIDE_BITS:0]           step;
      logic                           down;
      logic [STRIDE_BITS+1:0]         low;
      logic [VT_BITS-STRIDE_BITS-2:0] high;
      step = charge_hit_q[t] ? charge_step_q : extra_step_q;
      down = charge_hit_q[t] ? charge_down_q : extra_down_q;
      low = {1'b0, vt_q[t][STRIDE_BITS:0]} + {1'b0, step};
      high = vt_q[t][VT_BITS-1:STRIDE_BITS+1];
      if (low[STRIDE_BITS+1] && !down) begin
        high = high + 1'b1;
      end else if (!low[STRIDE_BITS+1] && down) begin
        high = high - 1'b1;
      end
      vt_add[t] = add_q[t];
      vt_sum[t] = {high, low[STRIDE_BITS:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        vt_q[t] <= '0;
        stride_q[t] <= RESET_STRIDE;
      end
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        if (vt_add[t]) begin
          vt_q[t] <= vt_sum[t];
        end else if (upkeep_hit[t]) begin
          vt_q[t] <= upkeep_value;
        end
        if (cfg_valid && cfg_sel == CFG_STRIDE && cfg_tenant == LOCAL_BITS'(t)) begin
          stride_q[t] <= cfg_data;
        end
      end
    end
  end

  // Resume and floor port, one operation a cycle through read, rule, decide and apply.
  // A resume is served first, but one cycle in 16 the floor sweep goes ahead, so the
  // sweep is never starved. An operation whose tenant is written by anything else
  // between its read and its write is dropped, and a dropped resume is tried again.
  logic [VT_BITS-1:0]    vt_floor;
  logic [3:0]            turn_q;
  logic [LOCAL_BITS-1:0] sweep_tenant_q;
  logic                  resume_found_q;
  logic [LOCAL_BITS-1:0] resume_tenant_q;
  logic                  resume_go;
  logic                  read_valid_q;
  logic                  read_resume_q;
  logic [LOCAL_BITS-1:0] read_tenant_q;
  logic [VT_BITS-1:0]    read_vt;
  logic                  rule_valid_q;
  logic                  rule_resume_q;
  logic                  rule_clash_q;
  logic [LOCAL_BITS-1:0] rule_tenant_q;
  logic [VT_BITS-1:0]    rule_vt_q;
  logic [VT_BITS-1:0]    rule_slice_q;
  logic [VT_BITS-1:0]    slice_vt_q;
  logic [VT_BITS-1:0]    rule_floor_q;
  logic                  decide_lead_borrow_q;
  logic                  decide_lead_low_q;
  logic [7:0]            decide_lead_high_q;
  logic                  decide_floor_borrow_q;
  logic [7:0]            decide_floor_high_q;
  logic [7:0]            lead_high;
  logic                  floor_sign;
  logic                  decide_valid_q;
  logic                  decide_resume_q;
  logic                  decide_clash_q;
  logic [LOCAL_BITS-1:0] decide_tenant_q;
  logic                  decide_lift;
  logic                  decide_vt_low;
  logic                  decide_slice_low_q;
  logic [VT_BITS-1:0]    decide_slice_q;
  logic [VT_BITS-1:0]    decide_floor_q;
  logic                  decide_raise;
  logic                  apply_valid_q;
  logic                  apply_resume_q;
  logic                  apply_clash_q;
  logic                  apply_write_q;
  logic [LOCAL_BITS-1:0] apply_tenant_q;
  logic [VT_BITS-1:0]    apply_value_q;
  logic                  apply_go;
  logic [TENANTS-1:0]    resume_busy;
  logic [TENANTS-1:0]    resume_open;
  logic [TENANTS-1:0]    resume_done;

  assign vt_floor = vt_system - FLOOR_GAP;

  // Find the lowest pending resume that is not in flight, a cycle ahead of its issue
  always_comb begin
    resume_busy = '0;
    for (int t = 0; t < TENANTS; t++) begin
      resume_busy[t] = (read_valid_q & read_resume_q & (read_tenant_q == LOCAL_BITS'(t)))
                     | (rule_valid_q & rule_resume_q & (rule_tenant_q == LOCAL_BITS'(t)))
                     | (decide_valid_q & decide_resume_q & (decide_tenant_q == LOCAL_BITS'(t)))
                     | (apply_valid_q & apply_resume_q & (apply_tenant_q == LOCAL_BITS'(t)))
                     | (resume_go & (resume_tenant_q == LOCAL_BITS'(t)));
    end
    resume_open = rise_pending & ~resume_busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_found_q <= 1'b0;
      resume_tenant_q <= '0;
    end else begin
      resume_found_q <= |resume_open;
      resume_tenant_q <= '0;
      for (int t = TENANTS - 1; t >= 0; t--) begin
        if (resume_open[t]) begin
          resume_tenant_q <= LOCAL_BITS'(t);
        end
      end
    end
  end

  // Issue a resume or the next sweep step
  assign resume_go = resume_found_q & (turn_q != 4'd15)
                   & !(read_valid_q & read_resume_q & (read_tenant_q == resume_tenant_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
      sweep_tenant_q <= '0;
      read_valid_q <= 1'b0;
      read_resume_q <= 1'b0;
      read_tenant_q <= '0;
    end else begin
      turn_q <= turn_q + 4'd1;
      read_valid_q <= 1'b1;
      read_resume_q <= resume_go;
      read_tenant_q <= resume_go ? resume_tenant_q : sweep_tenant_q;
      if (!resume_go) begin
        sweep_tenant_q <= (sweep_tenant_q == LOCAL_BITS'(TENANTS - 1)) ? '0 : sweep_tenant_q + 1'b1;
      end
    end
  end

  // Read the tenant's time
  always_comb begin
    read_vt = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if (read_tenant_q == LOCAL_BITS'(t)) begin
        read_vt = vt_q[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_valid_q <= 1'b0;
      decide_valid_q <= 1'b0;
      apply_valid_q <= 1'b0;
    end else begin
      rule_valid_q <= read_valid_q;
      decide_valid_q <= rule_valid_q;
      apply_valid_q <= decide_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rule_resume_q <= read_resume_q;
    rule_tenant_q <= read_tenant_q;
    rule_clash_q <= changed_now(read_tenant_q);
    rule_vt_q <= read_vt;
    rule_slice_q <= slice_vt_q;
    rule_floor_q <= vt_floor;
  end

  // Compare against the slice time and the floor in two halves: the low 24 bits give a
  // borrow in this cycle, and the top byte finishes the compare in the next one. A lead
  // over 2^24 is a top byte above 1, or 1 with a nonzero low part.
  always_ff @(posedge clk) begin
    decide_resume_q <= rule_resume_q;
    decide_tenant_q <= rule_tenant_q;
    decide_clash_q <= rule_clash_q | changed_now(rule_tenant_q);
    decide_lead_borrow_q <= rule_vt_q[23:0] < rule_slice_q[23:0];
    decide_lead_low_q <= rule_vt_q[23:0] != rule_slice_q[23:0];
    decide_lead_high_q <= rule_vt_q[31:24] - rule_slice_q[31:24];
    decide_floor_borrow_q <= rule_vt_q[23:0] < rule_floor_q[23:0];
    decide_floor_high_q <= rule_vt_q[31:24] - rule_floor_q[31:24];
    decide_slice_low_q <= vt_before(rule_slice_q, rule_floor_q);
    decide_slice_q <= rule_slice_q;
    decide_floor_q <= rule_floor_q;
  end

  // Resume at the slice time when behind it or too far ahead of it, and raise a time
  // that fell too far behind the system time
  assign lead_high = decide_lead_high_q - 8'(decide_lead_borrow_q);
  assign floor_sign = decide_floor_high_q[7] ^ (decide_floor_borrow_q & (decide_floor_high_q[6:0] == 7'd0));
  assign decide_lift = decide_resume_q & ((lead_high >= 8'd2) | ((lead_high == 8'd1) & decide_lead_low_q));
  assign decide_vt_low = floor_sign;
  assign decide_raise = decide_lift ? decide_slice_low_q : decide_vt_low;

  always_ff @(posedge clk) begin
    apply_resume_q <= decide_resume_q;
    apply_tenant_q <= decide_tenant_q;
    apply_clash_q <= decide_clash_q | changed_now(decide_tenant_q);
    apply_write_q <= decide_lift | decide_raise;
    apply_value_q <= decide_raise ? decide_floor_q : decide_slice_q;
  end

  // Write unless the tenant is picked, charged or extra charged now
  always_comb begin
    apply_go = apply_valid_q & !apply_clash_q
             & !(recent_valid_q[0] & (apply_tenant_q == recent_tenant_q[0]))
             & !(charge_valid & (apply_tenant_q == charge_tenant))
             & !(extra_write_q & (apply_tenant_q == extra_write_tenant_q));
    upkeep_wrote = apply_go & apply_write_q;
    upkeep_tenant = apply_tenant_q;
    upkeep_value = apply_value_q;
    resume_done = '0;
    for (int t = 0; t < TENANTS; t++) begin
      resume_done[t] = apply_go & apply_resume_q & (apply_tenant_q == LOCAL_BITS'(t));
    end
  end

  // Hold a rise as a pending resume; the tenant stays out of the comparison until the
  // resume port has served it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
      rise_pending <= '0;
    end else begin
      eligible_q <= eligible;
      rise_pending <= (rise_pending & ~resume_done) | (eligible & ~eligible_q);
    end
  end

  // Cycles 1 and up: two-least nodes, one level a cycle, stored as a heap (node 1 is the
  // top, node n has children 2n and 2n+1). A node drops every entry whose tenant was
  // rewritten after the entry's pass read it. Entries that a node dropped earlier are
  // then no longer seen, so the node leaves a phantom that bounds them and blocks any
  // grant behind it.
  // Ties between equal times go to the lower slot or to the upper one, by a bit of a pass
  // counter that differs for each level of the tree. Tenants that resume together share the
  // slice time, and with a fixed order every pass in flight would show the same two, so only
  // the first of them could yield a grant.
  logic [LEVELS-1:0] tie_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_q <= '0;
    end else begin
      tie_q <= tie_q + 1'b1;
    end
  end

  logic [NODES-1:1][1:0]                 node_valid_q;
  logic [NODES-1:1][1:0]                 node_phantom_q;
  logic [NODES-1:1]                      node_more_q;
  logic [NODES-1:1][1:0][NODE_BITS-1:0]  node_data_q;

  // Reduce each group of four leaves from the current times
  for (genvar n = NODES / 2; n < NODES; n++) begin : g_bottom
    localparam int BASE = 4 * (n - NODES / 2);
    logic [1:0]                         swap;
    logic [1:0][1:0]                    valid;
    logic [1:0][1:0][NODE_BITS-1:0]     data;
    logic [1:0][1:0]                    first;
    logic [1:0]                         out_valid;
    logic [1:0]                         out_phantom;
    logic                               out_more;
    logic [1:0][NODE_BITS-1:0]          out_data;

    // Order each pair and compare across the pairs
    always_comb begin
      for (int s = 0; s < 2; s++) begin
        swap[s] = vt_before(leaf_vt[BASE+2*s+1], leaf_vt[BASE+2*s])
                | (tie_lost(leaf_busy[BASE+2*s], leaf_busy[BASE+2*s+1], tie_q[LEVELS-1])
                   & (leaf_vt[BASE+2*s+1] == leaf_vt[BASE+2*s]));
        for (int i = 0; i < 2; i++) begin
          valid[s][i] = ready[BASE+2*s+i];
          data[s][i] = {leaf_busy[BASE+2*s+i], LEVELS'(BASE+2*s+i), leaf_vt[BASE+2*s+i]};
        end
      end
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          first[i][j] = vt_ahead(leaf_vt[BASE+i], leaf_vt[BASE+2+j])
                      & !(tie_lost(leaf_busy[BASE+i], leaf_busy[BASE+2+j], tie_q[LEVELS-2])
                          & (leaf_vt[BASE+i] == leaf_vt[BASE+2+j]));
        end
      end
    end

    tmr_sched_node #(
      .DATA_BITS(NODE_BITS)
    ) u_node (
      .in_swap    (swap),
      .in_valid   (valid),
      .in_phantom ('0),
      .in_kill    ('0),
      .in_more    ('0),
      .in_data    (data),
      .in_first   (first),
      .out_valid  (out_valid),
      .out_phantom(out_phantom),
      .out_more   (out_more),
      .out_data   (out_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        node_valid_q[n] <= '0;
        node_phantom_q[n] <= '0;
        node_more_q[n] <= 1'b0;
      end else begin
        node_valid_q[n] <= out_valid;
        node_phantom_q[n] <= out_phantom;
        node_more_q[n] <= out_more;
      end
    end

    always_ff @(posedge clk) begin
      node_data_q[n] <= out_data;
    end
  end

  // The two children of the top node also look up each entry's stride, so that the top
  // node's charge adder starts from a register. A stride write of this cycle is forwarded,
  // so the register holds the value that stride_q holds in the next cycle, and the top node
  // forwards a write of its own cycle.
  logic [3:2][1:0][STRIDE_BITS-1:0] node_stride_q;

  for (genvar n = 2; n < NODES / 2; n++) begin : g_upper
    localparam int DEPTH = $clog2(n + 1) - 1;
    localparam int AGE = LEVELS - 2 - DEPTH;
    logic [1:0][1:0]                    valid;
    logic [1:0][1:0]                    phantom;
    logic [1:0][1:0]                    kill;
    logic [1:0]                         more;
    logic [1:0][1:0][NODE_BITS-1:0]     data;
    logic [1:0][1:0]                    first;
    logic [1:0]                         out_valid;
    logic [1:0]                         out_phantom;
    logic                               out_more;
    logic [1:0][NODE_BITS-1:0]          out_data;

    // Look up the rewrites that this pass has not seen
    always_comb begin
      for (int s = 0; s < 2; s++) begin
        more[s] = node_more_q[2*n+s];
        for (int i = 0; i < 2; i++) begin
          data[s][i] = node_data_q[2*n+s][i];
          valid[s][i] = node_valid_q[2*n+s][i];
          phantom[s][i] = node_phantom_q[2*n+s][i];
          kill[s][i] = stale_q[AGE][node_data_q[2*n+s][i][INDEX_TOP:VT_BITS]];
        end
      end
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          first[i][j] = vt_ahead(node_data_q[2*n][i][VT_BITS-1:0], node_data_q[2*n+1][j][VT_BITS-1:0])
                      & !(tie_lost(node_data_q[2*n][i][NODE_BITS-1], node_data_q[2*n+1][j][NODE_BITS-1], tie_q[DEPTH])
                          & (node_data_q[2*n][i][VT_BITS-1:0] == node_data_q[2*n+1][j][VT_BITS-1:0]));
        end
      end
    end

    if (n < 4) begin : g_stride
      logic [1:0][1:0][STRIDE_BITS+NODE_BITS-1:0] wide_data;
      logic [1:0][STRIDE_BITS+NODE_BITS-1:0]      wide_out;

      always_comb begin
        for (int s = 0; s < 2; s++) begin
          for (int i = 0; i < 2; i++) begin
            logic [LOCAL_BITS-1:0]  tenant;
            logic [STRIDE_BITS-1:0] stride;
            tenant = LOCAL_BITS'(node_data_q[2*n+s][i][INDEX_TOP:VT_BITS]);
            stride = stride_of(tenant);
            if (cfg_valid && cfg_sel == CFG_STRIDE && cfg_tenant == tenant && int'(tenant) < TENANTS) begin
              stride = cfg_data;
            end
            wide_data[s][i] = {stride, data[s][i]};
          end
        end
      end

      tmr_sched_node #(
        .DATA_BITS(STRIDE_BITS + NODE_BITS)
      ) u_node (
        .in_swap    ('0),
        .in_valid   (valid),
        .in_phantom (phantom),
        .in_kill    (kill),
        .in_more    (more),
        .in_data    (wide_data),
        .in_first   (first),
        .out_valid  (out_valid),
        .out_phantom(out_phantom),
        .out_more   (out_more),
        .out_data   (wide_out)
      );

      always_comb begin
        for (int k = 0; k < 2; k++) begin
          out_data[k] = wide_out[k][NODE_BITS-1:0];
        end
      end

      always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
          node_stride_q[n][k] <= wide_out[k][NODE_BITS +: STRIDE_BITS];
        end
      end
    end else begin : g_plain
      tmr_sched_node #(
        .DATA_BITS(NODE_BITS)
      ) u_node (
        .in_swap    ('0),
        .in_valid   (valid),
        .in_phantom (phantom),
        .in_kill    (kill),
        .in_more    (more),
        .in_data    (data),
        .in_first   (first),
        .out_valid  (out_valid),
        .out_phantom(out_phantom),
        .out_more   (out_more),
        .out_data   (out_data)
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        node_valid_q[n] <= '0;
        node_phantom_q[n] <= '0;
        node_more_q[n] <= 1'b0;
      end else begin
        node_valid_q[n] <= out_valid;
        node_phantom_q[n] <= out_phantom;
        node_more_q[n] <= out_more;
      end
    end

    always_ff @(posedge clk) begin
      node_data_q[n] <= out_data;
    end
  end

  // Top node, a cycle ahead of the grant stage. Each of its four inputs is also ordered
  // against the recent picks of the next cycle, which are the current slots shifted by
  // one, and the order bits travel with the entry through the node's select. This takes
  // the wide compares out of the grant stage, except those against the new slot 0.
  // The entry carries the stride that the node below looked up, and the grant stage adds it
  // to the entry's time beside its compares, to give the charged time. An entry whose
  // tenant gets a stride write in this cycle is dropped in the grant stage, so a granted
  // entry carries the value that stride_q holds in the grant cycle. Both sums are formed and the write only
  // selects between them, to keep the configuration port off the adder. The time is the
  // pass's own, so no charge or refund can change it in between. The reset value of the
  // strides is not forwarded because no entry that the top loads during reset is valid.
  localparam int LATER = RECENT - 1;
  localparam int ORDER_TOP = NODE_BITS + 2 * LATER;
  localparam int TOP_BITS = ORDER_TOP + STRIDE_BITS;

  logic [1:0][LATER:1]           top_first_q;
  logic [1:0][LATER:1]           top_near_q;
  logic [1:0][STRIDE_BITS-1:0]   top_stride_q;

  if (1) begin : g_top
    localparam int AGE = LEVELS - 2;
    logic [1:0][1:0]                    valid;
    logic [1:0][1:0]                    phantom;
    logic [1:0][1:0]                    kill;
    logic [1:0]                         more;
    logic [1:0][1:0][TOP_BITS-1:0]      data;
    logic [1:0][1:0]                    first;
    logic [1:0]                         out_valid;
    logic [1:0]                         out_phantom;
    logic                               out_more;
    logic [1:0][TOP_BITS-1:0]           out_data;
    logic [LATER:1]                     empty_ahead;
    logic [LATER:1]                     empty_near;

    // Order every input against the recent slots it will meet. The tenant of a recent slot is
    // busy while its grant is in flight, which is nearly always, so an input is first when it
    // lies less than 2^SLACK_BITS above the slot, as the tree orders a busy tenant; a slot whose
    // turn has already ended is passed by up to that much too. An empty output slot holds time
    // 0, which still bounds the grant stage as a hidden entry, so it gets the order of time 0.
    always_comb begin
      for (int r = 1; r <= LATER; r++) begin
        empty_near[r] = recent_vt_q[r-1][VT_BITS-1] | (recent_vt_q[r-1][VT_BITS-1:SLACK_BITS] == '0);
        empty_ahead[r] = vt_near(VT_BITS'(0), recent_vt_q[r-1]);
      end
      for (int s = 0; s < 2; s++) begin
        more[s] = node_more_q[2+s];
        for (int i = 0; i < 2; i++) begin
          logic [LATER:1]                 ahead;
          logic [LATER:1]                 near;
          for (int r = 1; r <= LATER; r++) begin
            near[r] = vt_near(recent_vt_q[r-1], node_data_q[2+s][i][VT_BITS-1:0]);
            ahead[r] = vt_near(node_data_q[2+s][i][VT_BITS-1:0], recent_vt_q[r-1]);
          end

          // Carry the stride that the node below looked up; the grant stage adds it
          data[s][i] = {node_stride_q[2+s][i], near, ahead, node_data_q[2+s][i]};
          valid[s][i] = node_valid_q[2+s][i];
          phantom[s][i] = node_phantom_q[2+s][i];
          kill[s][i] = stale_q[AGE][node_data_q[2+s][i][INDEX_TOP:VT_BITS]];
        end
      end
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          first[i][j] = vt_ahead(node_data_q[2][i][VT_BITS-1:0], node_data_q[3][j][VT_BITS-1:0])
                      & !(tie_lost(node_data_q[2][i][NODE_BITS-1], node_data_q[3][j][NODE_BITS-1], tie_q[0])
                          & (node_data_q[2][i][VT_BITS-1:0] == node_data_q[3][j][VT_BITS-1:0]));
        end
      end
    end

    tmr_sched_node #(
      .DATA_BITS(TOP_BITS)
    ) u_node (
      .in_swap    ('0),
      .in_valid   (valid),
      .in_phantom (phantom),
      .in_kill    (kill),
      .in_more    (more),
      .in_data    (data),
      .in_first   (first),
      .out_valid  (out_valid),
      .out_phantom(out_phantom),
      .out_more   (out_more),
      .out_data   (out_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        node_valid_q[1] <= '0;
        node_phantom_q[1] <= '0;
        node_more_q[1] <= 1'b0;
      end else begin
        node_valid_q[1] <= out_valid;
        node_phantom_q[1] <= out_phantom;
        node_more_q[1] <= out_more;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        node_data_q[1][k] <= out_data[k][NODE_BITS-1:0];
        top_first_q[k] <= out_valid[k] ? out_data[k][NODE_BITS +: LATER] : empty_ahead;
        top_near_q[k] <= out_valid[k] ? out_data[k][NODE_BITS + LATER +: LATER] : empty_near;
        top_stride_q[k] <= out_data[k][ORDER_TOP +: STRIDE_BITS];
      end
    end
  end

  // A stride write in the top node's cycle is not forwarded there: the top entry of that
  // tenant carries the old stride, so the grant stage drops it, and the next pass reads
  // the new one
  logic                  stride_write_q;
  logic [LOCAL_BITS-1:0] stride_write_tenant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride_write_q <= 1'b0;
    end else begin
      stride_write_q <= cfg_valid && cfg_sel == CFG_STRIDE;
    end
  end

  always_ff @(posedge clk) begin
    stride_write_tenant_q <= cfg_tenant;
  end

  // A recent pick of a tenant whose stride is written carries the old stride, so it is dropped
  // as a top entry is, and the tenant comes back from a pass that reads the new one. The
  // compare is made a cycle ahead, against the slot that each slot takes over.
  logic [RECENT-1:1] stride_kill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride_kill_q <= '0;
    end else begin
      for (int s = 1; s < RECENT; s++) begin
        stride_kill_q[s] <= cfg_valid && cfg_sel == CFG_STRIDE && recent_tenant_q[s-1] == cfg_tenant;
      end
    end
  end

  // Recent slots whose tenant is busy
  logic [RECENT-1:1] recent_busy_q;

  // Grant stage: the least of the top pair and the recent picks.
  // Candidates 0 and 1 are the top pair, candidate 2 + s is recent slot s. Slot 0 is
  // being charged, a phantom stands for entries not seen, and a busy tenant's entry or slot
  // is not granted again, so none of them is granted, but all bound the others: no grant is
  // made while one of them is least. A busy tenant's entry bounds from 2^SLACK_BITS above
  // its time, which the tree adds to it, and so do the recent slots against the top pair.
  // The least is found without slot 0, whose compares are the last ones made in this cycle.
  // Slot 0 then only gates the grant, so the wide select does not wait for them.
  logic [1:0]                            top_kill;
  logic [1:0]                            top_live;
  logic [1:0]                            top_held;
  logic [1:0][LOCAL_BITS-1:0]            top_tenant;
  logic [1:0][VT_BITS-1:0]               top_vt;
  logic [1:0][VT_BITS-1:0]               top_next;
  logic [1:0][STRIDE_BITS-1:0]           top_stride;
  logic [CANDIDATES-1:0]                 cand_live;
  logic [CANDIDATES-1:0]                 cand_grantable;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] cand_first;
  logic [1:0][RECENT-1:0]                top_first;
  logic [1:0][RECENT-1:0]                top_near;
  logic [CANDIDATES-1:0]                 cand_least;
  logic [CANDIDATES-1:0]                 cand_clear;
  logic [CANDIDATES-1:0]                 cand_choice;
  logic [CANDIDATES-1:0]                 cand_winner;
  logic [CANDIDATES-1:0]                 take;
  logic [ORDER_BITS-1:0]                 order_next;
  logic                                  pick;
  logic [CANDIDATES-1:0]                 pick_one;
  logic [LOCAL_BITS-1:0]                 pick_tenant;
  logic [VT_BITS-1:0]                    pick_vt;
  logic [VT_BITS-1:0]                    pick_next;
  logic [STRIDE_BITS-1:0]                pick_stride;

  always_comb begin
    // Drop top entries rewritten since their pass read them, or without due work now
    for (int i = 0; i < 2; i++) begin
      logic [LEVELS-1:0] leaf;
      leaf = node_data_q[1][i][INDEX_TOP:VT_BITS];
      top_tenant[i] = LOCAL_BITS'(leaf);
      top_vt[i] = node_data_q[1][i][VT_BITS-1:0];
      top_kill[i] = !ready[leaf] | stale_q[1][leaf]
                  | (recent_valid_q[0] & (top_tenant[i] == recent_tenant_q[0]))
                  | (charge_valid & (top_tenant[i] == charge_tenant))
                  | (upkeep_wrote & (top_tenant[i] == upkeep_tenant))
                  | (stride_write_q & (top_tenant[i] == stride_write_tenant_q));
      top_live[i] = node_valid_q[1][i] & (node_phantom_q[1][i] | !top_kill[i]);
      top_stride[i] = top_stride_q[i];
      top_next[i] = top_vt[i] + VT_BITS'(top_stride_q[i]);
    end
    // A phantom, or the entry of a tenant that was busy when its pass read it, only bounds
    for (int i = 0; i < 2; i++) begin
      top_held[i] = node_phantom_q[1][i] | node_data_q[1][i][NODE_BITS-1];
    end
    cand_live[0] = top_live[0] | top_live[1] | node_more_q[1];
    cand_live[1] = (top_live[0] & (top_live[1] | node_more_q[1])) | (!top_live[0] & top_live[1] & node_more_q[1]);
    cand_grantable[0] = top_live[0] ? !top_held[0] : (top_live[1] & !top_held[1]);
    cand_grantable[1] = top_live[0] & top_live[1] & !top_held[1];

    // Take the recent picks that still have due work
    for (int s = 0; s < RECENT; s++) begin
      cand_live[2+s] = recent_valid_q[s] & ready[recent_tenant_q[s][LEVELS-1:0]]
                     & !(upkeep_wrote & (recent_tenant_q[s] == upkeep_tenant));
      cand_grantable[2+s] = (s > 0) && !recent_busy_q[s];
    end
    for (int s = 1; s < RECENT; s++) begin
      cand_live[2+s] = cand_live[2+s] & !stride_kill_q[s];
    end

    // Order every pair; the older recent slots keep the order found when they were slot 0,
    // and the top pair's order against slots 1 and up came with it from the top node
    for (int i = 0; i < 2; i++) begin
      top_near[i][0] = vt_near(recent_vt_q[0], top_vt[i]);
      top_first[i][0] = vt_near(top_vt[i], recent_vt_q[0]);
      for (int s = 1; s < RECENT; s++) begin
        top_first[i][s] = top_first_q[i][s];
        top_near[i][s] = top_near_q[i][s];
      end
    end
    cand_first = '0;
    cand_first[0][1] = 1'b1;
    for (int s = 0; s < RECENT; s++) begin
      cand_first[0][2+s] = top_live[0] ? top_first[0][s] : top_first[1][s];
      cand_first[1][2+s] = top_first[1][s];
    end
    for (int s = 1; s < RECENT; s++) begin
      cand_first[2][2+s] = vt_ahead(recent_vt_q[0], recent_vt_q[s]);
    end
    for (int b = 2; b < RECENT; b++) begin
      for (int a = 1; a < b; a++) begin
        cand_first[2+a][2+b] = recent_order_q[order_index(a, b)];
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < i; j++) begin
        cand_first[i][j] = !cand_first[j][i];
      end
    end

    // Let a recent pick pass a phantom that lies less than 2^SLACK_BITS below it. The
    // tree keeps two entries a node, so a pass that lost both to picks made while it was
    // in flight holds only a phantom; waiting for the next pass would halve the grant rate.
    for (int s = 0; s < RECENT; s++) begin
      if (!cand_grantable[0]) begin
        cand_first[2+s][0] = top_live[0] ? top_near[0][s] : top_near[1][s];
      end
      if (!cand_grantable[1]) begin
        cand_first[2+s][1] = top_near[1][s];
      end
    end

    // Find the least live candidate apart from slot 0, and grant it if it is a real
    // tenant that is also ahead of slot 0
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_least[i] = cand_live[i] & (i != 2);
      cand_clear[i] = !cand_live[2] | cand_first[i][2];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j != i && j != 2) begin
          cand_least[i] = cand_least[i] & (!cand_live[j] | cand_first[i][j]);
        end
      end
    end
    cand_choice = cand_least & cand_grantable;
    cand_winner = cand_choice & cand_clear;
    pick = (|cand_winner) & (!grant_valid | grant_ready);
    pick_one = pick ? cand_winner : '0;

    // Select the chosen entry's fields straight from the top pair's raw slots and the
    // recent slots. The select goes ahead of the slot 0 check, which only enables the
    // registers behind it, so slot 0 can load a choice that was not granted. Its valid
    // bit is clear then.
    take = cand_choice;
    take[0] = cand_choice[0] & top_live[0];
    take[1] = cand_choice[1] | (cand_choice[0] & !top_live[0]);
    pick_tenant = '0;
    pick_vt = '0;
    pick_next = '0;
    pick_stride = '0;
    for (int i = 0; i < 2; i++) begin
      pick_stride = pick_stride | ({STRIDE_BITS{take[i]}} & top_stride[i]);
      pick_tenant = pick_tenant | ({LOCAL_BITS{take[i]}} & top_tenant[i]);
      pick_vt = pick_vt | ({VT_BITS{take[i]}} & top_vt[i]);
      pick_next = pick_next | ({VT_BITS{take[i]}} & top_next[i]);
    end
    for (int s = 1; s < RECENT; s++) begin
      pick_stride = pick_stride | ({STRIDE_BITS{take[2+s]}} & recent_stride_q[s]);
      pick_tenant = pick_tenant | ({LOCAL_BITS{take[2+s]}} & recent_tenant_q[s]);
      pick_vt = pick_vt | ({VT_BITS{take[2+s]}} & recent_vt_q[s]);
      pick_next = pick_next | ({VT_BITS{take[2+s]}} & recent_next_q[s]);
    end

    // Shift the order of the recent slots along with them
    order_next = '0;
    for (int b = 2; b < RECENT; b++) begin
      for (int a = 1; a < b; a++) begin
        if (a == 1) begin
          order_next[order_index(a, b)] = cand_first[2][1+b];
        end else begin
          order_next[order_index(a, b)] = recent_order_q[order_index(a - 1, b - 1)];
        end
      end
    end
  end

  // Flag the recent slots whose tenant is busy, from the busy flags of the cycle before. A pick
  // in the cycle before may have made any of them busy, so every slot is taken as busy then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_busy_q <= '1;
    end else begin
      for (int s = 1; s < RECENT; s++) begin
        recent_busy_q[s] <= pick | busy[recent_tenant_q[s-1][LEVELS-1:0]];
      end
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else if (pick) begin
      grant_valid <= 1'b1;
    end else if (grant_ready) begin
      grant_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_vt <= '0;
      grant_tenant <= '0;
    end else if (pick) begin
      grant_vt <= pick_vt;
      grant_tenant <= pick_tenant;
    end
  end

  // The slice time that resumes start from: the last pick's time, raised to the system time
  // while no tenant of the slice has due work. A slice that served nothing for a while would
  // otherwise hand its tenants credit against the other slices' tenants at the merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_vt_q <= '0;
    end else if (pick) begin
      slice_vt_q <= pick_vt;
    end else if (eligible_q == '0 && vt_before(slice_vt_q, vt_system)) begin
      slice_vt_q <= vt_system;
    end
  end

  // Give the charged stride with the grant, so each expiry of the turn carries its own time
  always_ff @(posedge clk) begin
    if (pick) begin
      grant_stride <= pick_stride;
    end
  end

  // Shift the recent picks; a slot is emptied when its tenant is picked again,
  // rewritten by the upkeep port or given a new stride
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid_q <= '0;
      recent_order_q <= '0;
    end else begin
      recent_valid_q[0] <= pick;
      for (int s = 1; s < RECENT; s++) begin
        recent_valid_q[s] <= recent_valid_q[s-1] & !pick_one[1+s]
                           & !(upkeep_wrote & (recent_tenant_q[s-1] == upkeep_tenant));
      end
      if (stride_write_q && recent_tenant_q[0] == stride_write_tenant_q) begin
        recent_valid_q[1] <= 1'b0;
      end
      for (int s = 2; s < RECENT; s++) begin
        if (stride_kill_q[s-1]) begin
          recent_valid_q[s] <= 1'b0;
        end
      end
      recent_order_q <= order_next;
    end
  end

  always_ff @(posedge clk) begin
    recent_tenant_q[0] <= pick_tenant;
    recent_vt_q[0] <= pick_next;
    recent_stride_q[0] <= pick_stride;
    for (int s = 1; s < RECENT; s++) begin
      recent_stride_q[s] <= recent_stride_q[s-1];
    end
    recent_next_q[1] <= recent_vt_q[0] + VT_BITS'(recent_stride_q[0]);
    for (int s = 1; s < RECENT; s++) begin
      recent_tenant_q[s] <= recent_tenant_q[s-1];
      recent_vt_q[s] <= recent_vt_q[s-1];
    end
    for (int s = 2; s < RECENT; s++) begin
      recent_next_q[s] <= recent_next_q[s-1];
    end
  end

  // A picked tenant competes again two cycles after its pick, from recent slot 1, unless its
  // stride was written
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(pick, 2) && !$past(stride_write_q && recent_tenant_q[0] == stride_write_tenant_q)
    |-> recent_valid_q[1] && recent_tenant_q[1] == $past(pick_tenant, 2))
  else $error("picked tenant not back in the comparison");

  // No grant from a recent slot carries a stride other than its tenant's
  assert property (@(posedge clk) disable iff (!rst_n)
    pick && !(pick_one[0] || pick_one[1]) |-> pick_stride == stride_q[pick_tenant])
  else $error("grant from a recent slot with a stale stride");

  // No grant names a busy tenant
  assert property (@(posedge clk) disable iff (!rst_n)
    pick |-> !busy[pick_tenant[LEVELS-1:0]])
  else $error("grant to a busy tenant");

  // No grant names the tenant being charged or a tenant without due work
  assert property (@(posedge clk) disable iff (!rst_n)
    pick |-> !(recent_valid_q[0] && pick_tenant == recent_tenant_q[0]))
  else $error("grant to a tenant being charged");

  assert property (@(posedge clk) disable iff (!rst_n)
    pick |-> ready[pick_tenant[LEVELS-1:0]] && int'(pick_tenant) < TENANTS)
  else $error("grant to a tenant that is not ready");

  // The grant stage's order is total, so exactly one candidate is least
  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(cand_winner))
  else $error("grant stage found two least candidates");

  // No tenant is granted from a pass that read it before its last rewrite
  assert property (@(posedge clk) disable iff (!rst_n)
    pick && (pick_one[0] || pick_one[1]) |-> !stale_q[1][pick_tenant[LEVELS-1:0]])
  else $error("grant from a stale pass");

  // A grant from the top pair carries the stride that its tenant holds in the grant cycle,
  // and the charged time is its time plus that stride
  assert property (@(posedge clk) disable iff (!rst_n)
    pick && (pick_one[0] || pick_one[1]) |-> pick_stride == stride_q[pick_tenant] && pick_next == pick_vt + VT_BITS'(pick_stride))
  else $error("grant with a stale stride");

  // The charge lands in place three cycles after the pick, together with an extra charge
  // of the same cycle, so every pass that starts after that reads the charged time. The
  // pick is charged the stride that it was granted with, which recent slot 1 holds then,
  // and a report the stride that the walker returned with it.
  logic [STRIDE_BITS-1:0] extra_write_stride_q;
  logic                   extra_write_refund_q;

  always_ff @(posedge clk) begin
    extra_write_stride_q <= extra_stride_q;
    extra_write_refund_q <= extra_refund_q;
  end

  logic [VT_BITS-1:0] report_step;

  assign report_step = extra_write_refund_q ? -VT_BITS'(extra_write_stride_q) : VT_BITS'(extra_write_stride_q);

  assert property (@(posedge clk) disable iff (!rst_n)
    charge_valid && !(extra_write_q && extra_write_tenant_q == charge_tenant)
    |=> vt_q[$past(charge_tenant)] == $past(vt_q[charge_tenant] + VT_BITS'(recent_stride_q[1])))
  else $error("charge not written");

  assert property (@(posedge clk) disable iff (!rst_n)
    charge_valid && extra_write_q && extra_write_tenant_q == charge_tenant
    |=> vt_q[$past(charge_tenant)] == $past(vt_q[charge_tenant] + VT_BITS'(recent_stride_q[1]) + report_step))
  else $error("charge with a report not written");

  assert property (@(posedge clk) disable iff (!rst_n)
    extra_write_q && !(charge_valid && extra_write_tenant_q == charge_tenant)
    |=> vt_q[$past(extra_write_tenant_q)] == $past(vt_q[extra_write_tenant_q] + report_step))
  else $error("extra charge not written");

  // The upkeep port writes only a time that nothing else changed since its read
  assert property (@(posedge clk) disable iff (!rst_n)
    upkeep_wrote |-> $past(rule_vt_q, 2) == vt_q[upkeep_tenant])
  else $error("resume or floor write over a newer time");

endmodule
