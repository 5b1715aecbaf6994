// Fair scheduler

module tmr_scheduler
  import tmr_pkg::*;
#(
  parameter int TENANTS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [TENANTS-1:0]     eligible,
  input  logic                   cfg_valid,
  input  logic [LOCAL_BITS-1:0]  cfg_tenant,
  input  logic [1:0]             cfg_sel,
  input  logic [STRIDE_BITS-1:0] cfg_data,
  input  logic [VT_BITS-1:0]     vt_system,
  input  logic                   extra_valid,
  input  logic [LOCAL_BITS-1:0]  extra_tenant,
  output logic                   grant_valid,
  input  logic                   grant_ready,
  output logic [LOCAL_BITS-1:0]  grant_tenant,
  output logic [VT_BITS-1:0]     grant_vt
);

  localparam int SLOTS = 64;
  localparam int STEP_BITS = STRIDE_BITS + 3;
  localparam logic [STRIDE_BITS-1:0] RESET_STRIDE = '1;

  function automatic logic vt_before(input logic [VT_BITS-1:0] a, input logic [VT_BITS-1:0] b);
    logic [VT_BITS-1:0] diff;
    diff = a - b;
    return diff[VT_BITS-1];
  endfunction

  // Per-tenant state
  logic [TENANTS-1:0]                  eligible_q;
  logic [TENANTS-1:0]                  rise_pending;
  logic [TENANTS-1:0][VT_BITS-1:0]     vt_q;
  logic [TENANTS-1:0][STRIDE_BITS-1:0] stride_q;
  logic [TENANTS-1:0]                  ready;

  // Picks in flight, newest first: the pick of the last cycle is being charged
  logic                   charge_valid_q;
  logic [LOCAL_BITS-1:0]  charge_tenant_q;
  logic [VT_BITS-1:0]     charge_vt_q;
  logic [2:0]             recent_valid_q;
  logic [2:0][LOCAL_BITS-1:0] recent_tenant_q;
  logic [2:0][VT_BITS-1:0] recent_vt_q;
  logic [STEP_BITS-1:0]   charge_step_q;
  logic [STEP_BITS-1:0]   charge_step_join_q;

  // Finalists of the grant stage
  logic [1:0]                 final_valid_q;
  logic [1:0][LOCAL_BITS-1:0] final_tenant;

  // Each port that writes vt_q reads the time at least a cycle before it writes.
  // A write to the same tenant in between is forwarded, counted into the charge, or
  // makes the operation drop, so no charge is lost when the ports meet.

  // Register the extra charge pulses
  logic                  extra_valid_q;
  logic [LOCAL_BITS-1:0] extra_tenant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_valid_q <= 1'b0;
    end else begin
      extra_valid_q <= extra_valid;
    end
  end

  always_ff @(posedge clk) begin
    extra_tenant_q <= extra_tenant;
  end

  // Write ports of the pick's charge and the extra charge
  logic                   extra_write_valid_q;
  logic [LOCAL_BITS-1:0]  extra_write_tenant_q;
  logic [VT_BITS-1:0]     extra_base_q;
  logic [STRIDE_BITS-1:0] extra_stride_q;
  logic                   extra_joins;
  logic                   extra_alone;
  logic [VT_BITS-1:0]     extra_sum;
  logic [TENANTS-1:0]     extra_hit;
  logic [VT_BITS-1:0]     charge_sum;
  logic [TENANTS-1:0]     charge_hit;

  // Add the stride of the pick and of an extra charge that meets it
  always_comb begin
    extra_joins = extra_write_valid_q & charge_valid_q & (extra_write_tenant_q == charge_tenant_q);
    extra_alone = extra_write_valid_q & !extra_joins;
    extra_sum = extra_base_q + VT_BITS'(extra_stride_q);
    charge_hit = '0;
    extra_hit = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if (charge_tenant_q == LOCAL_BITS'(t)) begin
        charge_hit[t] = charge_valid_q;
      end
      if (extra_write_tenant_q == LOCAL_BITS'(t)) begin
        extra_hit[t] = extra_alone;
      end
    end
    charge_sum = charge_vt_q + VT_BITS'(extra_joins ? charge_step_join_q : charge_step_q);
  end

  // Read the time and stride for the extra charge
  logic [VT_BITS-1:0]     extra_read;
  logic [STRIDE_BITS-1:0] extra_read_stride;

  always_comb begin
    extra_read = '0;
    extra_read_stride = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if (extra_tenant_q == LOCAL_BITS'(t)) begin
        extra_read = vt_q[t];
        extra_read_stride = stride_q[t];
      end
    end
    if (charge_valid_q && charge_tenant_q == extra_tenant_q) begin
      extra_read = charge_sum;
    end else if (extra_alone && extra_write_tenant_q == extra_tenant_q) begin
      extra_read = extra_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_write_valid_q <= 1'b0;
    end else begin
      extra_write_valid_q <= extra_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    extra_write_tenant_q <= extra_tenant_q;
    extra_base_q <= extra_read;
    extra_stride_q <= extra_read_stride;
  end

  // Record the writes of the last three cycles, which a pass in flight has not seen
  logic [2:0]                 extra_seen_valid_q;
  logic [2:0][LOCAL_BITS-1:0] extra_seen_tenant_q;
  logic [2:0]                 upkeep_seen_valid_q;
  logic [2:0][LOCAL_BITS-1:0] upkeep_seen_tenant_q;
  logic                       upkeep_wrote;
  logic [LOCAL_BITS-1:0]      upkeep_tenant;
  logic [VT_BITS-1:0]         upkeep_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_seen_valid_q <= '0;
      upkeep_seen_valid_q <= '0;
    end else begin
      extra_seen_valid_q <= {extra_seen_valid_q[1:0], extra_alone};
      upkeep_seen_valid_q <= {upkeep_seen_valid_q[1:0], upkeep_wrote};
    end
  end

  always_ff @(posedge clk) begin
    extra_seen_tenant_q <= {extra_seen_tenant_q[1:0], extra_write_tenant_q};
    upkeep_seen_tenant_q <= {upkeep_seen_tenant_q[1:0], upkeep_tenant};
  end

  // Resume and floor port, one tenant a cycle.
  // A pending resume is served first, but every fourth cycle the floor sweep goes
  // ahead, so the sweep is never starved. The port reads the time in one cycle,
  // applies the rules in the next and writes in the third. An operation whose tenant
  // another port writes in the meantime, or reads or writes in the third cycle, is
  // dropped, and a dropped resume is tried again.
  localparam logic [VT_BITS-1:0] MAX_LEAD = VT_BITS'(1) << 24;
  localparam logic [VT_BITS-1:0] FLOOR_GAP = VT_BITS'(1) << 30;

  logic [VT_BITS-1:0]    vt_slice;
  logic [VT_BITS-1:0]    vt_floor;
  logic [1:0]            turn_q;
  logic [LOCAL_BITS-1:0] sweep_tenant_q;
  logic                  read_valid_q;
  logic                  read_resume_q;
  logic [LOCAL_BITS-1:0] read_tenant_q;
  logic [VT_BITS-1:0]    read_vt;
  logic                  rule_valid_q;
  logic                  rule_resume_q;
  logic [LOCAL_BITS-1:0] rule_tenant_q;
  logic [VT_BITS-1:0]    rule_vt_q;
  logic                  rule_clash_q;
  logic [VT_BITS-1:0]    rule_lead;
  logic                  rule_lift;
  logic                  rule_raise;
  logic                  apply_valid_q;
  logic                  apply_resume_q;
  logic                  apply_write_q;
  logic [LOCAL_BITS-1:0] apply_tenant_q;
  logic                  apply_raise_q;
  logic                  apply_clash_q;
  logic                  apply_go;
  logic [TENANTS-1:0]    upkeep_hit;
  logic [TENANTS-1:0]    resume_done;
  logic [TENANTS-1:0]    resume_busy;
  logic [TENANTS-1:0]    resume_open;
  logic                  resume_next_valid;
  logic [LOCAL_BITS-1:0] resume_next;
  logic                  sweep_next;

  assign vt_slice = grant_vt;
  assign vt_floor = vt_system - FLOOR_GAP;

  // Flag a tenant that another port writes in this cycle
  function automatic logic written_now(input logic [LOCAL_BITS-1:0] tenant);
    return (charge_valid_q & (tenant == charge_tenant_q))
         | (extra_alone & (tenant == extra_write_tenant_q))
         | (upkeep_wrote & (tenant == upkeep_tenant));
  endfunction

  // Read the time of the chosen tenant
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
    end else begin
      rule_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rule_resume_q <= read_resume_q;
    rule_tenant_q <= read_tenant_q;
    rule_vt_q <= read_vt;
    rule_clash_q <= written_now(read_tenant_q);
  end

  // Resume at the slice time when behind it or too far ahead of it, and raise a time
  // that fell too far behind the system time
  always_comb begin
    rule_lead = rule_vt_q - vt_slice;
    rule_lift = rule_resume_q & (rule_lead > MAX_LEAD);
    rule_raise = rule_lift ? vt_before(vt_slice, vt_floor) : vt_before(rule_vt_q, vt_floor);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid_q <= 1'b0;
    end else begin
      apply_valid_q <= rule_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    apply_resume_q <= rule_resume_q;
    apply_write_q <= rule_lift | rule_raise;
    apply_tenant_q <= rule_tenant_q;
    apply_raise_q <= rule_raise;
    apply_clash_q <= rule_clash_q | written_now(rule_tenant_q);
  end

  // Write unless another port writes the tenant now or reads it for a later write
  always_comb begin
    apply_go = apply_valid_q & !apply_clash_q
             & !(charge_valid_q & (apply_tenant_q == charge_tenant_q))
             & !(extra_write_valid_q & (apply_tenant_q == extra_write_tenant_q))
             & !(extra_valid_q & (apply_tenant_q == extra_tenant_q))
             & !(final_valid_q[0] & (apply_tenant_q == final_tenant[0]))
             & !(final_valid_q[1] & (apply_tenant_q == final_tenant[1]));
    upkeep_wrote = apply_go & apply_write_q;
    upkeep_tenant = apply_tenant_q;
    upkeep_value = apply_raise_q ? vt_floor : vt_slice;

    upkeep_hit = '0;
    resume_done = '0;
    resume_busy = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if (apply_tenant_q == LOCAL_BITS'(t)) begin
        upkeep_hit[t] = upkeep_wrote;
        resume_done[t] = apply_go & apply_resume_q;
        resume_busy[t] = apply_valid_q & apply_resume_q;
      end
      if (rule_tenant_q == LOCAL_BITS'(t)) begin
        resume_busy[t] = resume_busy[t] | (rule_valid_q & rule_resume_q);
      end
      if (read_tenant_q == LOCAL_BITS'(t)) begin
        resume_busy[t] = resume_busy[t] | (read_valid_q & read_resume_q);
      end
    end
  end

  // Choose the next tenant to read: the lowest pending resume that is not in flight,
  // or the sweep
  always_comb begin
    resume_open = rise_pending & ~resume_busy;
    resume_next_valid = |resume_open;
    resume_next = '0;
    for (int t = TENANTS - 1; t >= 0; t--) begin
      if (resume_open[t]) begin
        resume_next = LOCAL_BITS'(t);
      end
    end
    sweep_next = (turn_q == 2'd2) | !resume_next_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
      sweep_tenant_q <= '0;
      read_valid_q <= 1'b0;
      read_resume_q <= 1'b0;
      read_tenant_q <= '0;
    end else begin
      turn_q <= turn_q + 2'd1;
      read_valid_q <= 1'b1;
      read_resume_q <= !sweep_next;
      read_tenant_q <= sweep_next ? sweep_tenant_q : resume_next;
      if (sweep_next) begin
        sweep_tenant_q <= (sweep_tenant_q == LOCAL_BITS'(TENANTS - 1)) ? '0 : sweep_tenant_q + 1'b1;
      end
    end
  end

  // Update the tenant state.
  // A rise is held as a pending resume, and the tenant stays out of the comparison
  // until the resume port has served it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
      rise_pending <= '0;
      for (int t = 0; t < TENANTS; t++) begin
        vt_q[t] <= '0;
        stride_q[t] <= RESET_STRIDE;
      end
    end else begin
      eligible_q <= eligible;
      rise_pending <= (rise_pending & ~resume_done) | (eligible & ~eligible_q);
      for (int t = 0; t < TENANTS; t++) begin
        if (charge_hit[t]) begin
          vt_q[t] <= charge_sum;
        end else if (extra_hit[t]) begin
          vt_q[t] <= extra_sum;
        end else if (upkeep_hit[t]) begin
          vt_q[t] <= upkeep_value;
        end
        if (cfg_valid && cfg_sel == CFG_STRIDE && cfg_tenant == LOCAL_BITS'(t)) begin
          stride_q[t] <= cfg_data;
        end
      end
    end
  end

  assign ready = eligible_q & ~rise_pending;

  // Leaves: eligible tenants, without the one being charged
  logic [SLOTS-1:0] leaf_eligible;
  logic [SLOTS-1:0] leaf_valid;
  logic [SLOTS-1:0][VT_BITS-1:0] leaf_vt;

  always_comb begin
    leaf_eligible = SLOTS'(ready);
    leaf_valid = '0;
    leaf_vt = '0;
    for (int t = 0; t < TENANTS; t++) begin
      leaf_valid[t] = ready[t] & !charge_hit[t];
      leaf_vt[t] = vt_q[t];
    end
  end

  // Cycle 1: 64 to 16
  localparam int L1_BITS = 2 + VT_BITS;

  logic [15:0][1:0]              l1_valid;
  logic [15:0][1:0][1:0]         l1_node;
  logic [15:0][1:0][VT_BITS-1:0] l1_vt;
  logic [15:0][1:0]              l1_valid_q;
  logic [15:0][1:0][L1_BITS-1:0] l1_data_q;

  for (genvar n = 0; n < 16; n++) begin : g_level1
    logic [3:0][1:0]              node_valid;
    logic [3:0][1:0][VT_BITS-1:0] node_vt;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        node_valid[i][0] = leaf_valid[4*n+i];
        node_valid[i][1] = 1'b0;
        node_vt[i][0] = leaf_vt[4*n+i];
        node_vt[i][1] = '0;
      end
    end

    tmr_sched_node #(
      .DATA_BITS(VT_BITS)
    ) u_node (
      .in_valid (node_valid),
      .in_data  (node_vt),
      .out_valid(l1_valid[n]),
      .out_node (l1_node[n]),
      .out_data (l1_vt[n])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        l1_valid_q[n] <= '0;
      end else begin
        l1_valid_q[n] <= l1_valid[n];
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        l1_data_q[n][s] <= {l1_node[n][s], l1_vt[n][s]};
      end
    end
  end

  // Cycle 2: 16 to 4
  localparam int L2_BITS = 4 + VT_BITS;

  logic [3:0][1:0]              l2_valid;
  logic [3:0][1:0][1:0]         l2_node;
  logic [3:0][1:0][L1_BITS-1:0] l2_data;
  logic [3:0][1:0]              l2_valid_q;
  logic [3:0][1:0][L2_BITS-1:0] l2_data_q;

  for (genvar n = 0; n < 4; n++) begin : g_level2
    tmr_sched_node #(
      .DATA_BITS(L1_BITS)
    ) u_node (
      .in_valid (l1_valid_q[4*n+3:4*n]),
      .in_data  (l1_data_q[4*n+3:4*n]),
      .out_valid(l2_valid[n]),
      .out_node (l2_node[n]),
      .out_data (l2_data[n])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        l2_valid_q[n] <= '0;
      end else begin
        l2_valid_q[n] <= l2_valid[n];
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        l2_data_q[n][s] <= {l2_node[n][s], l2_data[n][s]};
      end
    end
  end

  // Cycle 3: 4 to 1
  localparam int L3_BITS = LOCAL_BITS + VT_BITS;

  logic [1:0]              l3_valid;
  logic [1:0][1:0]         l3_node;
  logic [1:0][L2_BITS-1:0] l3_data;
  logic [1:0][L3_BITS-1:0] final_data_q;

  tmr_sched_node #(
    .DATA_BITS(L2_BITS)
  ) u_level3 (
    .in_valid (l2_valid_q),
    .in_data  (l2_data_q),
    .out_valid(l3_valid),
    .out_node (l3_node),
    .out_data (l3_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid_q <= '0;
    end else begin
      final_valid_q <= l3_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      final_data_q[s] <= {l3_node[s], l3_data[s]};
    end
  end

  // Cycle 4: grant stage
  logic [1:0][VT_BITS-1:0]    final_vt;
  logic [1:0][STRIDE_BITS-1:0] final_stride;
  logic [1:0][2:0]            final_extras;
  logic [1:0][STEP_BITS-1:0]  final_triple;
  logic [1:0][STEP_BITS-1:0]  final_fivefold;
  logic [1:0][STEP_BITS-1:0]  final_step;
  logic [1:0][STEP_BITS-1:0]  final_step_join;
  logic [1:0]                 final_stale;
  logic [1:0]                 final_fair;
  logic [1:0][2:0]            final_ahead;
  logic [1:0]                 final_usable;
  logic [2:0]                 recent_blocks;
  logic                       pick;
  logic                       pick_second;
  logic [LOCAL_BITS-1:0]      pick_tenant;
  logic [VT_BITS-1:0]         pick_vt;

  // Check each finalist against the picks that its pass could not see.
  // A tenant picked since the pass began appears with its old virtual time, so it is
  // skipped, and its charged time bounds the finalist to keep the weighted order. The
  // charge of the last cycle is not summed yet, so its old time bounds instead.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      recent_blocks[r] = 1'b0;
      for (int t = 0; t < TENANTS; t++) begin
        if (recent_tenant_q[r] == LOCAL_BITS'(t)) begin
          recent_blocks[r] = recent_valid_q[r] & eligible_q[t];
        end
      end
    end

    for (int s = 0; s < 2; s++) begin
      final_tenant[s] = final_data_q[s][L3_BITS-1:VT_BITS];
      final_vt[s] = final_data_q[s][VT_BITS-1:0];
      final_stale[s] = charge_valid_q & (final_tenant[s] == charge_tenant_q);
      final_fair[s] = !(charge_valid_q & vt_before(charge_vt_q, final_vt[s]));
      for (int r = 0; r < 3; r++) begin
        final_stale[s] = final_stale[s] | (recent_valid_q[r] & (final_tenant[s] == recent_tenant_q[r]));
        final_stale[s] = final_stale[s] | (upkeep_seen_valid_q[r] & (final_tenant[s] == upkeep_seen_tenant_q[r]));
        final_ahead[s][r] = vt_before(final_vt[s], recent_vt_q[r]);
        final_ahead[s][r] = final_ahead[s][r] | (final_vt[s] == recent_vt_q[r] & final_tenant[s] < recent_tenant_q[r]);
        final_fair[s] = final_fair[s] & !(recent_blocks[r] & !final_ahead[s][r]);
      end
      final_usable[s] = final_valid_q[s] & !final_stale[s] & final_fair[s];
      for (int t = TENANTS; t < SLOTS; t++) begin
        if (final_tenant[s] == LOCAL_BITS'(t)) begin
          final_usable[s] = 1'b0;
        end
      end
      for (int t = 0; t < TENANTS; t++) begin
        if (final_tenant[s] == LOCAL_BITS'(t)) begin
          final_usable[s] = final_usable[s] & ready[t];
        end
      end
    end

    pick_second = final_valid_q[0] & final_stale[0] & final_usable[1];
    pick = (final_usable[0] | pick_second) & (!grant_valid | grant_ready);
    pick_tenant = pick_second ? final_tenant[1] : final_tenant[0];
    pick_vt = pick_second ? final_vt[1] : final_vt[0];
  end

  // Size the charge of each finalist.
  // The pass saw the times of three cycles ago. The charge starts from that time, so
  // each extra charge written since then adds one stride to it, and a resume or floor
  // raise since then makes the finalist stale above. The join step also covers an
  // extra charge that meets the write-back.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      final_stride[s] = '0;
      for (int t = 0; t < TENANTS; t++) begin
        if (final_tenant[s] == LOCAL_BITS'(t)) begin
          final_stride[s] = stride_q[t];
        end
      end
      final_triple[s] = STEP_BITS'(final_stride[s]) + (STEP_BITS'(final_stride[s]) << 1);
      final_fivefold[s] = STEP_BITS'(final_stride[s]) + (STEP_BITS'(final_stride[s]) << 2);
      final_extras[s] = 3'(extra_alone & (extra_write_tenant_q == final_tenant[s]));
      for (int r = 0; r < 3; r++) begin
        final_extras[s] = final_extras[s]
                        + 3'(extra_seen_valid_q[r] & (extra_seen_tenant_q[r] == final_tenant[s]));
      end
      final_step[s] = '0;
      final_step_join[s] = '0;
      case (final_extras[s])
        3'd0: begin
          final_step[s] = STEP_BITS'(final_stride[s]);
          final_step_join[s] = STEP_BITS'(final_stride[s]) << 1;
        end
        3'd1: begin
          final_step[s] = STEP_BITS'(final_stride[s]) << 1;
          final_step_join[s] = final_triple[s];
        end
        3'd2: begin
          final_step[s] = final_triple[s];
          final_step_join[s] = STEP_BITS'(final_stride[s]) << 2;
        end
        3'd3: begin
          final_step[s] = STEP_BITS'(final_stride[s]) << 2;
          final_step_join[s] = final_fivefold[s];
        end
        default: begin
          final_step[s] = final_fivefold[s];
          final_step_join[s] = final_triple[s] << 1;
        end
      endcase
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

  // The last grant's time is also the slice time that resumes start from
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_vt <= '0;
    end else if (pick) begin
      grant_vt <= pick_vt;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      grant_tenant <= pick_tenant;
    end
  end

  // Cycle 5: charge pipeline and the record of recent picks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid_q <= 1'b0;
      recent_valid_q <= '0;
    end else begin
      charge_valid_q <= pick;
      recent_valid_q <= {recent_valid_q[1:0], charge_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    charge_tenant_q <= pick_tenant;
    charge_vt_q <= pick_vt;
    charge_step_q <= pick_second ? final_step[1] : final_step[0];
    charge_step_join_q <= pick_second ? final_step_join[1] : final_step_join[0];
    recent_tenant_q <= {recent_tenant_q[1:0], charge_tenant_q};
    recent_vt_q <= {recent_vt_q[1:0], charge_sum};
  end

  // The picked tenant is back in the comparison two cycles after its pick, which is
  // cycle 6 of the pass that picked it
  assert property (@(posedge clk) disable iff (!rst_n)
    charge_valid_q |=> leaf_valid[$past(charge_tenant_q)] == leaf_eligible[$past(charge_tenant_q)])
  else $error("charged tenant not back in the comparison");

  assert property (@(posedge clk) disable iff (!rst_n)
    charge_valid_q |=> vt_q[$past(charge_tenant_q)] == $past(charge_sum))
  else $error("charge not written back");

  // No grant names the tenant being charged
  assert property (@(posedge clk) disable iff (!rst_n)
    pick |-> !(charge_valid_q && pick_tenant == charge_tenant_q))
  else $error("grant to a tenant being charged");

  // No grant names a tenant whose resume is still pending
  assert property (@(posedge clk) disable iff (!rst_n)
    pick |-> !rise_pending[pick_tenant])
  else $error("grant before the resume rule was applied");

  // The charge and the extra charge add to the tenant's current time
  assert property (@(posedge clk) disable iff (!rst_n)
    charge_valid_q |-> charge_vt_q + VT_BITS'(charge_step_q) - VT_BITS'(charge_step_join_q - charge_step_q)
                       == vt_q[charge_tenant_q])
  else $error("charge started from a stale time");

  assert property (@(posedge clk) disable iff (!rst_n)
    extra_alone |-> extra_base_q == vt_q[extra_write_tenant_q])
  else $error("extra charge read a stale time");

  assert property (@(posedge clk) disable iff (!rst_n)
    apply_go |-> $past(rule_vt_q) == vt_q[apply_tenant_q])
  else $error("resume or floor read a stale time");

  // Every extra charge lands, alone or together with the write-back of its tenant
  assert property (@(posedge clk) disable iff (!rst_n)
    extra_write_valid_q |=> vt_q[$past(extra_write_tenant_q)]
      == $past(vt_q[extra_write_tenant_q]
               + ((charge_valid_q && charge_tenant_q == extra_write_tenant_q)
                  ? (VT_BITS'(charge_step_join_q - charge_step_q) << 1)
                  : VT_BITS'(extra_stride_q))))
  else $error("extra charge lost");

endmodule
