// Slice port testbench

module tmr_slice_tb;
  import tmr_pkg::*;

  // Clock, reset and test
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  // Wake handshake and credits
  logic wake;
  logic awake;
  logic armed;
  logic lag;
  logic cmd_credit;

  // Commands
  logic ins_valid;
  logic [LOCAL_BITS-1:0] ins_tenant;
  logic [DELAY_BITS-1:0] ins_delay;
  logic [FLOW_BITS-1:0] ins_flow;
  logic [COOKIE_BITS-1:0] ins_cookie;
  logic ins_lane;
  logic [TAG_BITS-1:0] ins_tag;
  logic can_valid;
  logic [ENTRY_BITS-1:0] can_entry;
  logic [LOCAL_BITS-1:0] can_tenant;
  logic [COOKIE_BITS-1:0] can_cookie;
  logic can_lane;
  logic [TAG_BITS-1:0] can_tag;
  logic cfg_valid;
  logic [LOCAL_BITS-1:0] cfg_tenant;
  logic [1:0] cfg_sel;
  logic [STRIDE_BITS-1:0] cfg_data;

  // Responses and expiry candidates
  logic rsp_valid;
  logic rsp_lane;
  logic [TAG_BITS-1:0] rsp_tag;
  logic [3:0] rsp_status;
  logic [ENTRY_BITS-1:0] rsp_entry;
  logic exp_valid;
  logic [LOCAL_BITS-1:0] exp_tenant;
  logic [ENTRY_BITS-1:0] exp_entry;
  logic [FLOW_BITS-1:0] exp_flow;
  logic [COOKIE_BITS-1:0] exp_cookie;
  logic [6:0] exp_due;
  logic [VT_BITS-1:0] exp_vt;
  logic exp_credit;

  // Time and BIST
  logic [TICK_BITS-1:0] tick_count;
  logic [TICK_BITS-1:0] tick_owed;
  logic [VT_BITS-1:0] vt_system;
  logic bist_en;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  tmr_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .wake       (wake),
    .awake      (awake),
    .armed      (armed),
    .lag        (lag),
    .cmd_credit (cmd_credit),
    .ins_valid  (ins_valid),
    .ins_tenant (ins_tenant),
    .ins_delay  (ins_delay),
    .ins_flow   (ins_flow),
    .ins_cookie (ins_cookie),
    .ins_lane   (ins_lane),
    .ins_tag    (ins_tag),
    .can_valid  (can_valid),
    .can_entry  (can_entry),
    .can_tenant (can_tenant),
    .can_cookie (can_cookie),
    .can_lane   (can_lane),
    .can_tag    (can_tag),
    .cfg_valid  (cfg_valid),
    .cfg_tenant (cfg_tenant),
    .cfg_sel    (cfg_sel),
    .cfg_data   (cfg_data),
    .rsp_valid  (rsp_valid),
    .rsp_lane   (rsp_lane),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status),
    .rsp_entry  (rsp_entry),
    .exp_valid  (exp_valid),
    .exp_tenant (exp_tenant),
    .exp_entry  (exp_entry),
    .exp_flow   (exp_flow),
    .exp_cookie (exp_cookie),
    .exp_due    (exp_due),
    .exp_vt     (exp_vt),
    .exp_credit (exp_credit),
    .tick_count (tick_count),
    .tick_owed  (tick_owed),
    .vt_system  (vt_system),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Run state
  real period_ns;
  int high_ps;
  int low_ps;
  longint cycle;
  longint release_cycle;
  longint awake_cycle;
  int errors;
  int credits;
  int sent;
  int answered;
  int expiries;
  int flow_serial;
  event cycle_done;
  string test_name;

  // Credit pacing: with a pace of N, one owed credit goes back on every Nth falling edge
  int credit_pace;
  int credits_owed;
  longint falling_edges;

  // Random credit holds: an owed credit is held back in hold_percent of the falling edges
  int hold_percent;
  int unsigned hold_state;

  // Commands waiting for the falling edge
  typedef struct {
    bit setting;
    int tenant;
    int delay;
    int sel;
    int data;
  } command_t;
  command_t queue[$];

  // Expected labels per tenant
  logic [VT_BITS-1:0] stride[SLICE_TENANTS];
  logic [VT_BITS-1:0] label_stride[SLICE_TENANTS];
  logic [VT_BITS-1:0] last_vt[SLICE_TENANTS];
  bit seen[SLICE_TENANTS];
  logic [6:0] last_due[SLICE_TENANTS];
  int tenant_expiries[SLICE_TENANTS];
  logic [VT_BITS-1:0] floor_vt;
  bit check_floor;
  bit [SLICE_TENANTS-1:0] above_floor;
  bit check_low_step;
  int lowest_step;
  int turn_starts;

  // Strides after a stride write. The stride before the write stays in use until the tenant's
  // first turn start after it has drained, because grants picked before the write can still be
  // walking and a resume can lift the tenant to a pick made at that stride.
  logic [VT_BITS-1:0] prior_stride[SLICE_TENANTS];
  bit prior_live[SLICE_TENANTS];
  bit drained_since_write[SLICE_TENANTS];
  int armed_timers[SLICE_TENANTS];

  // Fair order of the labels against the tenants of lead_group
  bit check_lead;
  bit floor_moving;
  bit [SLICE_TENANTS-1:0] lead_group;
  longint worst_lead;

  // Due tick of every timer not yet expired, by flow
  logic [TICK_BITS-1:0] due_tick[int];

  // Held candidate fields
  logic [LOCAL_BITS+ENTRY_BITS+FLOW_BITS+COOKIE_BITS+7+VT_BITS-1:0] held;
  bit held_known;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    #1ns;
    forever begin
      #(high_ps * 1ps);
      clk = 1'b1;
      #(low_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Sample the ports on the rising edge
  always @(posedge clk) begin
    logic [LOCAL_BITS+ENTRY_BITS+FLOW_BITS+COOKIE_BITS+7+VT_BITS-1:0] fields;
    cycle++;
    fields = {exp_tenant, exp_entry, exp_flow, exp_cookie, exp_due, exp_vt};
    if (rst_n === 1'b1) begin
      if (awake === 1'b1 && awake_cycle < 0) awake_cycle = cycle;
      if (cmd_credit === 1'b1) credits++;
      if (rsp_valid === 1'b1) begin
        answered++;
        if (rsp_status !== 4'd0) fail($sformatf("insert answered with status %0d", rsp_status));
      end

      // Check that the candidate fields hold in every cycle without valid
      if (held_known && exp_valid !== 1'b1 && fields !== held) begin
        fail($sformatf("candidate fields changed from %h to %h while exp_valid was low", held, fields));
      end
      if (exp_valid === 1'b1) begin
        held_known = 1'b1;
        take_candidate();
      end
      held = fields;
    end
    ->cycle_done;
  end

  // A turn starts from the time its pick read, which may lack the further expiries of the grant
  // before, so it lies a few whole strides from the last label, either way. After a stride
  // write it can hold whole numbers of both strides.
  function automatic bit whole_strides(input int tenant, input logic [VT_BITS-1:0] step);
    int mixes;
    mixes = prior_live[tenant] && prior_stride[tenant] != stride[tenant] ? GRANT_ENTRIES : 0;
    for (int j = -mixes; j <= 2 * mixes; j++) begin
      for (int k = -GRANT_ENTRIES; k <= 2 * GRANT_ENTRIES; k++) begin
        if (step == VT_BITS'(k) * stride[tenant] + VT_BITS'(j) * prior_stride[tenant]) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find the fewest strides that make up a turn's first step, from -GRANT_ENTRIES to
  // 2 * GRANT_ENTRIES of each stride in use, or return 0 when none do
  function automatic bit count_strides(input int tenant, input logic [VT_BITS-1:0] step, output int strides);
    int mixes;
    bit found;
    found = 1'b0;
    strides = 0;
    mixes = prior_live[tenant] && prior_stride[tenant] != stride[tenant] ? GRANT_ENTRIES : 0;
    for (int j = -mixes; j <= 2 * mixes; j++) begin
      for (int k = -GRANT_ENTRIES; k <= 2 * GRANT_ENTRIES; k++) begin
        if (step == VT_BITS'(k) * stride[tenant] + VT_BITS'(j) * prior_stride[tenant] && (!found || j + k < strides)) begin
          strides = j + k;
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  function automatic string stride_names(input int tenant);
    if (prior_live[tenant] && prior_stride[tenant] != stride[tenant]) begin
      return $sformatf("strides %0d and %0d", stride[tenant], prior_stride[tenant]);
    end
    return $sformatf("strides %0d", stride[tenant]);
  endfunction

  // Hold a turn's first label to the specification: a tenant's labels never step back, so a turn
  // starts at least one stride above the tenant's last label, also when its grant was taken after
  // every engine of its tenant had gone idle.
  function automatic void check_turn_step(input int tenant, input logic [VT_BITS-1:0] step);
    int strides;
    turn_starts++;
    if (!count_strides(tenant, step, strides)) begin
      fail($sformatf("tenant %0d turn starts at %h after %h, a step of %0d that is no whole number of %s",
                     tenant, exp_vt, last_vt[tenant], $signed(step), stride_names(tenant)));
      return;
    end
    if (strides < lowest_step) lowest_step = strides;
    if (strides < LOWEST_STEP) begin
      fail($sformatf("tenant %0d turn starts at %h, %0d strides from its last label %h, against at least %0d",
                     tenant, exp_vt, strides, last_vt[tenant], LOWEST_STEP));
    end
  endfunction

  // Hold a label to the fair order. A pick takes the least virtual time within one weight-1
  // stride, and a busy tenant is ordered one such stride above its time, so the pick's time lies
  // less than 2^17 above that of any tenant with due work. The labels of a turn and its follow-up
  // run at most 2 * GRANT_ENTRIES - 1 strides past the pick's time. The other tenant's time is
  // taken from its last label, which trails the scheduler by the expiries still in flight (a
  // queued grant, a turn, its follow-up and the expiry queue, fewer than 3 * GRANT_ENTRIES), or
  // from the floor while the floor moves. Tenants with fewer timers left may be out of due work.
  function automatic void check_fair_lead(input int tenant);
    logic [VT_BITS-1:0] floor_now;
    floor_now = vt_system - (VT_BITS'(1) << 30);
    for (int other = 0; other < SLICE_TENANTS; other++) begin
      logic [VT_BITS-1:0] estimate;
      longint lead;
      longint allowed;
      if (lead_group[other] && other != tenant && seen[other] && armed_timers[other] > 3 * GRANT_ENTRIES) begin
        estimate = last_vt[other] + stride[other];
        if (floor_moving && $signed(floor_now - estimate) > 0) estimate = floor_now;
        lead = longint'($signed(exp_vt - estimate));
        allowed = (longint'(1) << 17) + longint'(2 * GRANT_ENTRIES - 1) * longint'(stride[tenant])
                + longint'(3 * GRANT_ENTRIES) * longint'(stride[other]);
        if (lead - allowed > worst_lead) worst_lead = lead - allowed;
        if (lead > allowed) begin
          fail($sformatf("tenant %0d label %h leads tenant %0d, due at %h and %0d timers behind, by %0d, above %0d",
                         tenant, exp_vt, other, estimate, armed_timers[other], lead, allowed));
        end
      end
    end
  endfunction

  // Check each candidate's label against its tenant's stride
  function automatic void take_candidate();
    int tenant;
    logic [VT_BITS-1:0] step;
    tenant = exp_tenant;
    expiries++;
    if (tenant >= SLICE_TENANTS) begin
      fail($sformatf("candidate names tenant %0d", tenant));
      return;
    end
    tenant_expiries[tenant]++;
    armed_timers[tenant]--;
    if (check_lead) check_fair_lead(tenant);

    // Check the due field, and that the tick count has reached the due tick
    if (!due_tick.exists(int'(exp_flow))) begin
      fail($sformatf("candidate with flow %0d, which is not armed", exp_flow));
    end else begin
      logic [TICK_BITS-1:0] due;
      due = due_tick[int'(exp_flow)];
      due_tick.delete(int'(exp_flow));
      if (exp_due != due[6:0]) fail($sformatf("flow %0d due %0d, expected %0d", exp_flow, exp_due, due[6:0]));
      if (TICK_BITS'(tick_count - due) >= TICK_BITS'(1) << (TICK_BITS - 1)) begin
        fail($sformatf("flow %0d left at tick %0d before its due tick %0d", exp_flow, tick_count, due));
      end
    end
    if (check_floor && !above_floor[tenant]) begin
      if (exp_vt - floor_vt >= VT_BITS'(1) << 24) begin
        fail($sformatf("tenant %0d resumed at %h, not within 2^24 above the floor %h", tenant, exp_vt, floor_vt));
      end
      above_floor[tenant] = 1'b1;
    end else if (seen[tenant] && !floor_moving) begin
      step = exp_vt - last_vt[tenant];
      if (exp_due == last_due[tenant]) begin
        if (step == stride[tenant]) begin
          label_stride[tenant] = stride[tenant];
        end else if (prior_live[tenant] && step == prior_stride[tenant]) begin
          label_stride[tenant] = prior_stride[tenant];
        end else begin
          fail($sformatf("tenant %0d label %h follows %h in one turn, a step of %0d against its %s", tenant,
                         exp_vt, last_vt[tenant], $signed(step), stride_names(tenant)));
        end
      end else if (check_low_step) begin
        check_turn_step(tenant, step);
      end else if (!whole_strides(tenant, step)) begin
        fail($sformatf("tenant %0d turn starts at %h after %h, a step of %0d that is no whole number of %s",
                       tenant, exp_vt, last_vt[tenant], $signed(step), stride_names(tenant)));
      end
    end

    // Retire the stride before a write at the first turn start after the tenant drained
    if (!seen[tenant] || exp_due != last_due[tenant]) begin
      if (drained_since_write[tenant]) prior_live[tenant] = 1'b0;
      label_stride[tenant] = prior_live[tenant] && prior_stride[tenant] != stride[tenant] ? '0 : stride[tenant];
    end
    if (armed_timers[tenant] == 0) drained_since_write[tenant] = 1'b1;
    seen[tenant] = 1'b1;
    last_vt[tenant] = exp_vt;
    last_due[tenant] = exp_due;
  endfunction

  // Drive commands and credits on the falling edge
  always @(negedge clk) begin
    ins_valid = 1'b0;
    cfg_valid = 1'b0;
    falling_edges++;
    if (exp_valid === 1'b1 && rst_n === 1'b1) credits_owed++;
    exp_credit = 1'b0;
    if (credits_owed > 0 && hold_percent > 0) begin
      if (next_random() % 100 >= hold_percent) begin
        exp_credit = 1'b1;
        credits_owed--;
      end
    end else if (credits_owed > 0 && (credit_pace == 0 || falling_edges % credit_pace == 0)) begin
      exp_credit = 1'b1;
      credits_owed--;
    end
    if (rst_n === 1'b1 && credits > 0 && queue.size() > 0) begin
      command_t command;
      command = queue.pop_front();
      credits--;
      if (command.setting) begin
        cfg_valid = 1'b1;
        cfg_tenant = command.tenant;
        cfg_sel = command.sel;
        cfg_data = command.data;
        if (command.sel == CFG_STRIDE) write_stride(command.tenant, VT_BITS'(cfg_data));
      end else begin
        armed_timers[command.tenant]++;
        flow_serial++;
        due_tick[flow_serial] = tick_count + tick_owed + TICK_BITS'(command.delay);
        ins_valid = 1'b1;
        ins_tenant = command.tenant;
        ins_delay = command.delay;
        ins_flow = flow_serial;
        ins_cookie = flow_serial;
        ins_lane = flow_serial[0];
        ins_tag = flow_serial;
        sent++;
      end
    end
  end

  // Keep the stride before a write in use while the tenant's grants can still carry it
  function automatic void write_stride(input int tenant, input logic [VT_BITS-1:0] value);
    if (value != stride[tenant]) begin
      prior_stride[tenant] = stride[tenant];
      prior_live[tenant] = 1'b1;
      drained_since_write[tenant] = armed_timers[tenant] == 0;
    end
    stride[tenant] = value;
  endfunction

  // Step the credit holds' xorshift state
  function automatic int unsigned next_random();
    hold_state ^= hold_state << 13;
    hold_state ^= hold_state >> 17;
    hold_state ^= hold_state << 5;
    return hold_state;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic insert(input int tenant, input int delay);
    command_t command;
    command.setting = 1'b0;
    command.tenant = tenant;
    command.delay = delay;
    queue.push_back(command);
  endtask

  task automatic set_stride(input int tenant, input int value);
    command_t command;
    command.setting = 1'b1;
    command.tenant = tenant;
    command.sel = CFG_STRIDE;
    command.data = value;
    queue.push_back(command);
  endtask

  // Wait until every insert is answered and every timer has left
  task automatic wait_drained(input string label, input int limit);
    longint start;
    start = cycle;
    while (queue.size() > 0 || answered < sent || expiries < sent) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d inserts answered and %0d expired after %0d cycles", label, answered, sent,
                       expiries, limit));
        return;
      end
    end
    note($sformatf("%s: %0d timers expired", label, expiries));
  endtask

  // Give each tenant `per_bucket` timers in each of `buckets` buckets, then move the tick count
  // past them all at once, so that every bucket is due before the first grant
  task automatic backlog(input int tenants[$], input int per_bucket, input int buckets);
    wait_cycles(4);
    foreach (tenants[i]) seen[tenants[i]] = 1'b0;
    for (int j = 0; j < buckets; j++) begin
      foreach (tenants[i]) begin
        for (int m = 0; m < per_bucket; m++) insert(tenants[i], 1 + j);
      end
    end
    while (queue.size() > 0 || answered < sent) @(cycle_done);
    wait_cycles(8);
    tick_count = tick_count + TICK_BITS'(buckets);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    high_ps = ($rtoi(period_ns * 1000.0 + 0.5) + 1) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    cycle = 0;
    errors = 0;
    credits = CMD_CREDITS;
    sent = 0;
    answered = 0;
    expiries = 0;
    flow_serial = 0;
    credit_pace = 0;
    credits_owed = 0;
    falling_edges = 0;
    hold_percent = 0;
    hold_state = 1;
    check_low_step = 1'b0;
    lowest_step = GRANT_ENTRIES;
    turn_starts = 0;
    awake_cycle = -1;
    held_known = 1'b0;
    check_floor = 1'b0;
    above_floor = '0;
    check_lead = 1'b0;
    floor_moving = 1'b0;
    lead_group = '0;
    worst_lead = -(longint'(1) << 40);
    for (int t = 0; t < SLICE_TENANTS; t++) begin
      stride[t] = VT_BITS'(16'hffff);
      prior_stride[t] = stride[t];
      prior_live[t] = 1'b0;
      drained_since_write[t] = 1'b1;
      armed_timers[t] = 0;
      label_stride[t] = '0;
      seen[t] = 1'b0;
      tenant_expiries[t] = 0;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wake = 1'b1;
    ins_valid = 1'b0;
    ins_tenant = '0;
    ins_delay = '0;
    ins_flow = '0;
    ins_cookie = '0;
    ins_lane = 1'b0;
    ins_tag = '0;
    can_valid = 1'b0;
    can_entry = '0;
    can_tenant = '0;
    can_cookie = '0;
    can_lane = 1'b0;
    can_tag = '0;
    cfg_valid = 1'b0;
    cfg_tenant = '0;
    cfg_sel = '0;
    cfg_data = '0;
    exp_credit = 1'b0;
    tick_count = 18'd1000;
    tick_owed = '0;
    vt_system = '0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "ports";
    $display("slice %s, clk period %0d ps", test_name, high_ps + low_ps);
    fork
      begin
        #200us;
        fail("watchdog: still running after 200 us");
        finish_run();
      end
    join_none

    // Reset, releasing mid-cycle
    rst_n = 1'b1;
    #1ps;
    rst_n = 1'b0;
    wait_cycles(10);
    #(high_ps * 0.5ps);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_cycles(400);

    // The synchronizer's two edges, the 256-cycle init pass and the wake register
    $display("FIGURE awake_cycles %0d", awake_cycle - release_cycle);
    if (awake_cycle - release_cycle != AWAKE_CYCLES) begin
      fail($sformatf("awake rose %0d cycles after rst_n, expected %0d", awake_cycle - release_cycle, AWAKE_CYCLES));
    end

    if (test_name == "paced") begin
      paced();
    end else if (test_name == "word_ends") begin
      word_ends();
    end else if (test_name == "ports") begin
      ports();
    end else if (test_name == "holds") begin
      holds();
    end else if (test_name == "stride_refunds") begin
      stride_refunds();
    end else if (test_name == "stride_regrant") begin
      stride_regrant();
    end else if (test_name == "burst") begin
      burst();
    end else if (test_name == "fair_lead") begin
      fair_lead();
    end else begin
      fail($sformatf("no test named %s", test_name));
    end
    finish_run();
  end

  // Labels, held fields and the floor past 2^31
  task automatic ports();
    int tenants[$];

    // Labels with eight timers a turn, strides with most low bits set
    note("labels of three tenants, eight timers a bucket");
    tenants = '{0, 16, 18};
    set_stride(0, 16'h7fff);
    set_stride(16, 16'h1ffb);
    set_stride(18, 16'h2fff);
    backlog(tenants, 8, 20);
    wait_drained("eight a bucket", 20000);

    note("labels of four tenants, one timer a bucket");
    tenants = '{1, 9, 17, 19};
    set_stride(1, 16'h3fdf);
    set_stride(9, 16'h5555);
    set_stride(17, 16'h0fff);
    set_stride(19, 16'hffff);
    backlog(tenants, 1, 60);
    wait_drained("one a bucket", 20000);

    note("labels of every tenant, eight timers a bucket");
    tenants.delete();
    for (int t = 0; t < SLICE_TENANTS; t++) begin
      tenants.push_back(t);
      set_stride(t, 16'h10ff + 16'(t << 9));
    end
    backlog(tenants, 8, 3);
    wait_drained("every tenant", 20000);

    // Move the system time so that the floor is past 2^31, and let every tenant resume there
    note("system time past 2^31");
    vt_system = 32'hc000_1234;
    floor_vt = vt_system - (VT_BITS'(1) << 30);
    wait_cycles(200);
    check_floor = 1'b1;
    tenants = '{0, 2, 16, 18};
    set_stride(2, 16'hffff);
    backlog(tenants, 8, 12);
    wait_drained("past 2^31", 20000);
    for (int i = 0; i < tenants.size(); i++) begin
      if (!above_floor[tenants[i]]) fail($sformatf("tenant %0d gave no candidate past 2^31", tenants[i]));
    end
  endtask

  // Return the expiry credits slowly, so that the walker's grant queue fills and the grant
  // stage picks from recent slots that several cycles have aged. Tenants 4 and 8 together name
  // tenant 12, and 3 and 9 name 11, so a grant that mixes two candidates' fields shows as a label
  // off its tenant's strides.
  task automatic paced();
    int tenants[$];

    note("paced credits, tenants 0, 4, 8 and 12");
    credit_pace = 4;
    tenants = '{0, 4, 8, 12};
    set_stride(0, 3102);
    set_stride(4, 20994);
    set_stride(8, 24686);
    set_stride(12, 47297);
    backlog(tenants, 2, 16);
    wait_drained("paced by 4", 20000);

    note("paced credits, tenants 1, 3, 9 and 11");
    credit_pace = 6;
    tenants = '{1, 3, 9, 11};
    set_stride(1, 3102);
    set_stride(3, 20994);
    set_stride(9, 24686);
    set_stride(11, 47297);
    backlog(tenants, 4, 16);
    wait_drained("paced by 6", 20000);
    credit_pace = 0;
  endtask

  // Let a short list end at the last bucket of a leaf word, with the window running on into the
  // next word, and insert a timer with delay 1 just past the window once the grant is done. Each
  // tenant keeps a timer two words on, so that the next word has no leaf bit and the insert does
  // not set the drain position again. The timer with delay 1 must be drained at the next tick.
  task automatic word_ends();
    int tenants[$];
    int delay;
    note("lists ending at the last bucket of a leaf word");
    for (int k = 0; k < 6; k++) begin
      tenants = '{k, k + 5, k + 10, k + 15};
      delay = (63 - int'(tick_count % 64) + 64) % 64;
      if (delay == 0) delay = 64;
      foreach (tenants[i]) begin
        seen[tenants[i]] = 1'b0;
        insert(tenants[i], delay);
        insert(tenants[i], delay + 105);
      end
      while (queue.size() > 0 || answered < sent) @(cycle_done);
      wait_cycles(4);
      tick_count = tick_count + TICK_BITS'(delay + k + 1);
      wait_cycles(60);

      // Insert just past the window, then move the tick onto it and past the far timers
      foreach (tenants[i]) insert(tenants[i], 1);
      while (queue.size() > 0 || answered < sent) @(cycle_done);
      wait_cycles(4);
      tick_count = tick_count + TICK_BITS'(1);
      wait_cycles(200);
      tick_count = tick_count + TICK_BITS'(110);
      wait_drained($sformatf("window of %0d past a word end", k + 2), 3000);
    end
  endtask

  // Hold back expiry credits at random, so that the walker's engines and the scheduler's grant
  // register stay full for uneven spans, and hold every turn's first label to the lowest step.
  // The tenants of tmask (hex) get the paced run's strides in turn.
  task automatic holds();
    int tenants[$];
    int strides[4] = '{3102, 20994, 24686, 47297};
    int tenant_mask;
    int per_bucket;
    int buckets;
    int unsigned seed;
    if (!$value$plusargs("hold_pct=%d", hold_percent)) hold_percent = 77;
    if (!$value$plusargs("tmask=%h", tenant_mask)) tenant_mask = 'h1111;
    if (!$value$plusargs("per_bucket=%d", per_bucket)) per_bucket = 2;
    if (!$value$plusargs("buckets=%d", buckets)) buckets = 16;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Spread the seed over the state, which must never be 0
    hold_state = seed * 32'h9e3779b9 + 32'h7f4a7c15;
    if (hold_state == 0) hold_state = 1;

    for (int t = 0; t < SLICE_TENANTS; t++) begin
      if (tenant_mask[t]) tenants.push_back(t);
    end
    foreach (tenants[i]) set_stride(tenants[i], strides[i % 4]);
    note($sformatf("credits held %0d%% of cycles, seed %0d, %0d tenants, %0d timers a bucket, %0d buckets",
                   hold_percent, seed, tenants.size(), per_bucket, buckets));
    check_low_step = 1'b1;
    backlog(tenants, per_bucket, buckets);
    wait_drained("holds", 150000);
    hold_percent = 0;
    $display("FIGURE lowest_label_step %0d", lowest_step);
    if (turn_starts == 0) fail("holds: no turn start was checked");
  endtask

  // Lower a tenant's stride while grants picked at the old stride are still queued in the
  // walker, and put it back once they are done. Each grant is charged, refunded and labelled at
  // the stride it was picked with. After each round the run prints the tenant's last label and
  // the stride of the grant that gave it, which scripts/stride_refunds.sh holds to exactly one
  // such stride below the scheduler's time for the tenant, read by a probe bound into the
  // scheduler.
  task automatic stride_refunds();
    int tenant;
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4;
    tenant = 5;
    set_stride(tenant, 65535);
    note($sformatf("tenant %0d, %0d rounds of 8 due timers, stride 65535 dropped to 1 under each turn", tenant,
                   rounds));
    for (int r = 0; r < rounds; r++) begin
      wait_cycles(4);
      for (int m = 0; m < 8; m++) insert(tenant, 1);
      while (queue.size() > 0 || answered < sent) @(cycle_done);
      wait_cycles(8);

      // Stall the turn on held credits and drop the stride under it
      hold_percent = 100;
      tick_count = tick_count + TICK_BITS'(1);
      wait_cycles(30);
      set_stride(tenant, 1);
      wait_cycles(10);
      hold_percent = 0;
      while (expiries < sent) @(cycle_done);
      wait_cycles(100);

      // Put the stride back and report the last label
      set_stride(tenant, 65535);
      wait_cycles(100);
      $display("STRIDE_ROUND %0d tenant %0d last_label %h stride %0d grant_stride %0d", r, tenant, last_vt[tenant],
               stride[tenant], label_stride[tenant]);
    end
    wait_drained("stride refunds", 20000);
  endtask

  // Halve a tenant's stride while the scheduler grants it again and again from its recent picks,
  // one round for each delay between the tick move and the write. Each timer has a bucket of its
  // own, so every label step is a whole number of the new stride. A grant picked after the write
  // must carry the new stride, which a probe bound into the scheduler checks
  // (scripts/stride_regrant.sh).
  task automatic stride_regrant();
    int tenant;
    int rounds;
    int delay;
    int value;
    int first_delay;
    int tenants[$];
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 8;
    if (!$value$plusargs("first_delay=%d", first_delay)) first_delay = 16;
    tenant = 7;
    tenants = '{7};
    value = 32768;
    set_stride(tenant, value);
    for (int r = 0; r < rounds; r++) begin
      delay = first_delay + 2 * r;
      value = value / 2;
      note($sformatf("round %0d, stride %0d to %0d, write queued %0d cycles after the tick move", r, 2 * value, value,
                     delay));
      backlog(tenants, 1, 16);
      wait_cycles(delay);
      set_stride(tenant, value);
      wait_drained($sformatf("round %0d", r), 20000);
      wait_cycles(50);
      $display("REGRANT_ROUND %0d tenant %0d last_label %h", r, tenant, last_vt[tenant]);
    end
  endtask

  // One due timer per tenant: every tenant's timer falls due at one tick, six times over
  // The rate counts the cycles from a burst's first expiry to its last
  task automatic burst();
    longint start;
    longint first;
    longint base;
    real rate;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(4);
      for (int t = 0; t < SLICE_TENANTS; t++) insert(t, 1);
      while (queue.size() > 0 || answered < sent) @(cycle_done);
      wait_cycles(40);
      base = expiries;
      start = cycle;
      first = -1;
      tick_count = tick_count + TICK_BITS'(1);
      while (expiries < base + SLICE_TENANTS && cycle - start < 2000) begin
        @(cycle_done);
        if (first < 0 && expiries > base) first = cycle;
      end
      if (expiries < base + SLICE_TENANTS) begin
        fail($sformatf("burst %0d: %0d of %0d timers expired after 2000 cycles", round, expiries - base, SLICE_TENANTS));
        return;
      end
      rate = real'(SLICE_TENANTS - 1) / real'(cycle - first);
      $display("FIGURE burst_%0d_rate %.3f (%0d expiries in %0d cycles)", round, rate, SLICE_TENANTS, cycle - first);
      if (rate < 0.5) fail($sformatf("burst %0d: %.3f expiries a cycle, below 0.5", round, rate));
    end
    wait_drained("burst", 5000);
  endtask

  // Give each tenant of the group its stride and timers, the first due_now of them due at the
  // next tick and the rest a tick later, then move the tick onto the first
  task automatic fill_group(input int tenants[$], input int strides[$], input int counts[$], input int due_now[$]);
    lead_group = '0;
    foreach (tenants[i]) begin
      set_stride(tenants[i], strides[i]);
      seen[tenants[i]] = 1'b0;
      lead_group[tenants[i]] = 1'b1;
    end
    wait_cycles(4);
    foreach (tenants[i]) begin
      for (int m = 0; m < counts[i]; m++) insert(tenants[i], m < due_now[i] ? 1 : 2);
    end
    while (queue.size() > 0 || answered < sent) @(cycle_done);
    wait_cycles(8);
    tick_count = tick_count + TICK_BITS'(1);
  endtask

  // A weight-1 tenant runs eight strides ahead in its first turn and must then wait while the
  // weight-64 tenants of its slice catch up. Two events drop entries from the scheduler's passes
  // meanwhile: stride writes of an unchanged value, which drop the tenant's top entries and
  // recent picks, and floor raises, which rewrite the times under the passes in flight. Every
  // label is held to the fair order.
  task automatic fair_lead();
    int unsigned seed;
    longint start;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    hold_state = seed * 32'h9e3779b9 + 32'h7f4a7c15;
    if (hold_state == 0) hold_state = 1;
    check_lead = 1'b1;

    // Rewrite the stride of one of two weight-64 tenants that share a leaf group. The written
    // tenant leaves the comparison until a pass reads the new stride, so it bounds no one.
    note($sformatf("stride writes under a backlog of weights 1 and 64, seed %0d", seed));
    fill_group('{16, 20, 21}, '{65535, 1023, 1023}, '{40, 160, 160}, '{40, 160, 160});
    lead_group[20] = 1'b0;
    wait_cycles(40 + int'(next_random() % 16));
    for (int k = 0; k < 60; k++) begin
      set_stride(20, 1023);
      wait_cycles(3 + int'(next_random() % 5));
    end
    wait_drained("stride writes", 20000);
    $display("FIGURE fair_lead_stride_margin %0d", -worst_lead);

    // Give the weight-1 tenant weight 64 once its first turn is done and nothing else of it is
    // due, so that every later grant of it carries the new stride and its labels step finely
    // while it waits. It keeps its own time when its other timers fall due a tick later.
    note("floor raises under a backlog of weights 1 and 64");
    worst_lead = -(longint'(1) << 40);
    start = tenant_expiries[12];
    fill_group('{12, 8, 9, 10, 11}, '{65535, 1023, 1023, 1023, 1023}, '{40, 150, 150, 150, 150},
               '{GRANT_ENTRIES, 150, 150, 150, 150});
    lead_group[12] = 1'b0;
    while (tenant_expiries[12] == start) @(cycle_done);
    floor_moving = 1'b1;
    vt_system = last_vt[12] + (VT_BITS'(1) << 30);
    while (tenant_expiries[12] < start + GRANT_ENTRIES) @(cycle_done);
    set_stride(12, 1023);
    wait_cycles(8);
    tick_count = tick_count + TICK_BITS'(1);

    // Raise the floor past the others six times by about 40,000, which keeps it more than
    // 2^17 + 2^16 below the waiting tenant. Hold the expiry credits around each raise, so that
    // no charge lands and the sweep rewrites all four in consecutive cycles.
    for (int k = 0; k < 6; k++) begin
      hold_percent = 100;
      wait_cycles(16);
      vt_system = vt_system + VT_BITS'(36864 + next_random() % 8192);
      wait_cycles(32);
      hold_percent = 0;
      wait_cycles(24 + int'(next_random() % 24));
    end
    wait_drained("floor raises", 20000);
    floor_moving = 1'b0;
    $display("FIGURE fair_lead_floor_margin %0d", -worst_lead);
  endtask

  task automatic finish_run();
    if (due_tick.size() != 0) fail($sformatf("%0d timers never expired", due_tick.size()));
    $display("SUMMARY slice %s: %0d cycles, %0d inserts, %0d candidates, %0d errors", test_name, cycle, sent, expiries,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  localparam int AWAKE_CYCLES = 261;
  localparam int LOWEST_STEP = 1;
endmodule
