// Timer engine testbench

module tmr_tb;
  import tmr_model_pkg::*;

  // Clocks and resets
  logic clk;
  logic time_clk;
  logic rst_n;
  logic time_rst_n;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;

  // NIC time
  logic [47:0] time_gray;

  // Lanes, index 0 and 1
  logic [1:0] cmd_valid;
  logic [1:0] cmd_ready;
  logic [95:0] cmd_data [2];
  logic [1:0] ack_valid;
  logic [1:0] ack_ready;
  logic [15:0] ack_data [2];
  logic [1:0] exp_valid;
  logic [1:0] exp_ready;
  logic [63:0] exp_data [2];

  // Scan, held off
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tmr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .time_clk   (time_clk),
    .time_rst_n (time_rst_n),
    .time_gray  (time_gray),
    .cmd0_valid (cmd_valid[0]),
    .cmd0_ready (cmd_ready[0]),
    .cmd0_data  (cmd_data[0]),
    .cmd1_valid (cmd_valid[1]),
    .cmd1_ready (cmd_ready[1]),
    .cmd1_data  (cmd_data[1]),
    .ack0_valid (ack_valid[0]),
    .ack0_ready (ack_ready[0]),
    .ack0_data  (ack_data[0]),
    .ack1_valid (ack_valid[1]),
    .ack1_ready (ack_ready[1]),
    .ack1_data  (ack_data[1]),
    .exp0_valid (exp_valid[0]),
    .exp0_ready (exp_ready[0]),
    .exp0_data  (exp_data[0]),
    .exp1_valid (exp_valid[1]),
    .exp1_ready (exp_ready[1]),
    .exp1_data  (exp_data[1])
  );

  tmr_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // Run settings
  string test_name;
  string then_name;
  int seed;
  real period_ns;
  int high_ps;
  int low_ps;
  longint quiet_after_ns;
  tmr_random random;
  tmr_model model;

  // Bench state
  longint cycle;
  longint nic;
  longint incr;
  bit nic_freeze;
  longint nic_step;
  event cycle_done;
  tmr_command queue[2][$];
  tmr_command current[2];
  int ack_ready_percent[2];
  int exp_ready_percent[2];
  int reset_edges;
  bit in_init;
  longint release_cycle;
  longint ready_cycle;
  real reset_fell_ns;
  bit init_late_reported;
  bit ignore_outputs;
  bit expect_not_ready;
  bit expect_silence;
  bit counting;
  longint count_inserts;
  longint count_expiries;
  longint count_idle_lanes;
  int errors;
  logic [1:0] ack_waiting;
  logic [1:0] exp_waiting;
  logic [15:0] ack_held [2];
  logic [63:0] exp_held [2];
  bit held_known;

  // Traffic control
  bit traffic_stop;
  bit traffic_pause;
  int traffic_percent;
  int delay_low;
  int delay_high;
  int delay_align;
  int tenant_span;
  int tenant_low;
  int tenant_high;
  int deck[$];
  bit backlog_stop;

  // Merge order check
  bit order_on;
  int order_skip;
  int order_count;
  longint order_label[int];
  bit [SLICES-1:0] order_seen;
  longint order_last[SLICES];
  longint order_bound[SLICES][SLICES];

  // Seed offset for a test, so that each test draws its own numbers
  function automatic int name_hash(input string name);
    int hash;
    hash = 0;
    for (int i = 0; i < name.len(); i++) hash = hash * 31 + name[i];
    return hash;
  endfunction

  // Report a bench-level mismatch
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clocks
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

  initial begin
    time_clk = 1'b0;
    forever begin
      #2ns;
      time_clk = ~time_clk;
    end
  end

  // Drive NIC time mid-cycle so that every bit changes at once
  always @(negedge time_clk) begin
    if (nic_step != 0) begin
      nic = nic + nic_step;
      nic_step = 0;
      model.incr_now = incr;
      model.time_pause();
    end else if (!nic_freeze) begin
      nic = nic + 1;
      if (time_rst_n === 1'b1) begin
        incr = incr + 1;
      end
    end
    time_gray = nic[47:0] ^ (nic[47:0] >> 1);
  end

  // Sample every lane on the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    model.advance(cycle, incr, $realtime);
    if (rst_n !== 1'b1 || ignore_outputs) begin
      ack_waiting = '0;
      exp_waiting = '0;
    end
    // Check that no transfer completes at any edge of rst_n; the lane data registers get two edges for the
    // reset to pass its synchronizer, which covers a power-on from any start state. An edge at the very
    // instant of the assertion is left out, since the order of the two is undefined there.
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if ($realtime > reset_fell_ns && (cmd_ready !== 2'b00 || ack_valid !== 2'b00 || exp_valid !== 2'b00)) begin
        fail($sformatf("during rst_n, edge %0d: cmd_ready %b ack_valid %b exp_valid %b (cmd_valid %b ack_ready %b exp_ready %b)",
                       reset_edges, cmd_ready, ack_valid, exp_valid, cmd_valid, ack_ready, exp_ready));
      end
      if (reset_edges >= 3) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (ack_data[lane] !== '0 || exp_data[lane] !== '0) begin
            fail($sformatf("during rst_n: lane %0d ack_data %h exp_data %h, expected 0", lane, ack_data[lane],
                           exp_data[lane]));
          end
          ack_held[lane] = '0;
          exp_held[lane] = '0;
        end
        held_known = 1'b1;
      end
    end else if (ignore_outputs) begin
      reset_edges = 0;
      held_known = 1'b0;
    end else begin
      reset_edges = 0;
      if (in_init) begin
        if (ack_valid !== 2'b00 || exp_valid !== 2'b00) begin
          fail($sformatf("after rst_n, before ready: ack_valid %b exp_valid %b", ack_valid, exp_valid));
        end
        if (cmd_ready !== 2'b00) begin
          in_init = 1'b0;
          ready_cycle = cycle;
          note($sformatf("engine ready %0d cycles after rst_n", cycle - release_cycle));
        end else if (cycle - release_cycle > 3000 && !init_late_reported) begin
          fail("command lanes not ready 3000 cycles after rst_n");
          init_late_reported = 1'b1;
        end
      end
      if (!in_init && $isunknown({cmd_ready, ack_valid, exp_valid})) begin
        fail($sformatf("unknown handshake: cmd_ready %b ack_valid %b exp_valid %b", cmd_ready, ack_valid, exp_valid));
      end
      if (expect_not_ready && cmd_ready !== 2'b00) begin
        fail($sformatf("command lanes ready (%b) while BIST is selected", cmd_ready));
      end
      if (expect_silence && (ack_valid !== 2'b00 || exp_valid !== 2'b00)) begin
        fail($sformatf("idle engine shows ack_valid %b exp_valid %b", ack_valid, exp_valid));
      end
      for (int lane = 0; lane < 2; lane++) begin
        // Check that a waiting acknowledge or expiry stays until it is taken
        if (ack_waiting[lane] && (ack_valid[lane] !== 1'b1 || ack_data[lane] !== ack_held[lane])) begin
          fail($sformatf("acknowledge lane %0d changed %h to valid %b data %h before it was taken", lane, ack_held[lane],
                         ack_valid[lane], ack_data[lane]));
        end
        if (exp_waiting[lane] && (exp_valid[lane] !== 1'b1 || exp_data[lane] !== exp_held[lane])) begin
          fail($sformatf("expiry lane %0d changed %h to valid %b data %h before it was taken", lane, exp_held[lane],
                         exp_valid[lane], exp_data[lane]));
        end
        // Check that a lane holds its last word in every cycle without valid
        if (held_known && ack_valid[lane] !== 1'b1 && ack_data[lane] !== ack_held[lane]) begin
          fail($sformatf("acknowledge lane %0d data changed %h to %h while valid was low", lane, ack_held[lane],
                         ack_data[lane]));
        end
        if (held_known && exp_valid[lane] !== 1'b1 && exp_data[lane] !== exp_held[lane]) begin
          fail($sformatf("expiry lane %0d data changed %h to %h while valid was low", lane, exp_held[lane],
                         exp_data[lane]));
        end
        ack_waiting[lane] = ack_valid[lane] === 1'b1 && !ack_ready[lane];
        ack_held[lane] = ack_data[lane];
        exp_waiting[lane] = exp_valid[lane] === 1'b1 && !exp_ready[lane];
        exp_held[lane] = exp_data[lane];

        if (cmd_valid[lane] && cmd_ready[lane] === 1'b1) begin
          model.accept(lane, current[lane]);
          if (counting && current[lane].opcode == OP_INSERT) begin
            count_inserts++;
          end
          current[lane] = null;
        end
        if (ack_valid[lane] === 1'b1 && ack_ready[lane]) begin
          model.acknowledge(lane, ack_data[lane]);
        end
        if (exp_valid[lane] === 1'b1 && exp_ready[lane]) begin
          model.expiry(lane, exp_data[lane]);
          if (order_on && lane == 0) begin
            check_merge_order(exp_data[lane]);
          end
          if (counting) begin
            count_expiries++;
          end
        end else if (counting && exp_ready[lane]) begin
          count_idle_lanes++;
        end
      end
    end
    ->cycle_done;
  end

  // Drive the lanes on the falling edge
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (current[lane] == null && queue[lane].size() > 0) begin
        current[lane] = queue[lane].pop_front();
      end
      if (current[lane] != null) begin
        cmd_valid[lane] = 1'b1;
        cmd_data[lane] = current[lane].pack();
      end else begin
        cmd_valid[lane] = 1'b0;
        cmd_data[lane] = '0;
      end
      ack_ready[lane] = random.chance(ack_ready_percent[lane]);
      exp_ready[lane] = random.chance(exp_ready_percent[lane]);
    end
  end

  // Check the handshakes just after rst_n falls, between clk edges
  always @(negedge rst_n) begin
    #1ps;
    if (rst_n === 1'b0 && (cmd_ready !== 2'b00 || ack_valid !== 2'b00 || exp_valid !== 2'b00)) begin
      fail($sformatf("1 ps after rst_n fell: cmd_ready %b ack_valid %b exp_valid %b", cmd_ready, ack_valid, exp_valid));
    end
  end

  // Waiting
  task automatic wait_cycles(input longint count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_ns(input real delay_ns);
    #(delay_ns * 1ns);
  endtask

  function automatic bit lanes_idle();
    return queue[0].size() == 0 && queue[1].size() == 0 && current[0] == null && current[1] == null;
  endfunction

  // Wait until every queued command is taken and answered
  task automatic wait_answers(input string label, input int limit = 6000);
    longint start;
    start = cycle;
    while (!(lanes_idle() && model.open_commands() == 0)) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        fail($sformatf("%s: commands not taken or answered within %0d cycles (queued %0d/%0d, open %0d)", label, limit,
                       queue[0].size(), queue[1].size(), model.open_commands()));
        return;
      end
    end
  endtask

  // Commands
  function automatic tmr_command make_insert(input int tenant, input int delay, input int cookie = -1);
    tmr_command command;
    command = new(OP_INSERT, tenant);
    command.delay = delay;
    if (cookie < 0) begin
      command.cookie = random.range(0, 8191);
    end else begin
      command.cookie = cookie;
    end
    command.flow = model.next_flow();
    command.add_noise(random);
    return command;
  endfunction

  function automatic tmr_command make_cancel(input int tenant, input int handle, input int cookie);
    tmr_command command;
    command = new(OP_CANCEL, tenant);
    command.handle = handle;
    command.cookie = cookie;
    command.add_noise(random);
    return command;
  endfunction

  function automatic tmr_command cancel_of(input tmr_timer timer);
    if (timer == null) begin
      return make_cancel(0, 0, 0);
    end
    return make_cancel(timer.tenant, timer.handle, timer.cookie);
  endfunction

  function automatic tmr_command make_write(input int tenant, input int register_number, input int data);
    tmr_command command;
    command = new(OP_WRITE, tenant);
    command.register_number = register_number;
    command.flow = data & 12'hfff;
    command.add_noise(random);
    return command;
  endfunction

  function automatic tmr_command make_read(input int tenant, input int register_number);
    tmr_command command;
    command = new(OP_READ, tenant);
    command.register_number = register_number;
    command.add_noise(random);
    return command;
  endfunction

  function automatic tmr_command make_bad(input int opcode);
    tmr_command command;
    command = new(opcode, random.range(0, 255));
    command.register_number = random.range(0, 15);
    command.handle = random.range(0, 4095);
    command.delay = random.range(0, 262143);
    command.cookie = random.range(0, 8191);
    command.flow = random.range(0, 24'hffffff);
    return command;
  endfunction

  task automatic send(input int lane, input tmr_command command);
    queue[lane].push_back(command);
  endtask

  // Send one command and wait for its acknowledge
  task automatic send_wait(input int lane, input tmr_command command, input int limit = 4000);
    longint start;
    send(lane, command);
    start = cycle;
    while (command.ack_cycle < 0) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        fail($sformatf("lane %0d %s: no acknowledge within %0d cycles", lane, command.describe(), limit));
        return;
      end
    end
  endtask

  task automatic write_register(input int tenant, input int register_number, input int data, input int lane = 0);
    send_wait(lane, make_write(tenant, register_number, data));
  endtask

  task automatic read_register(input int tenant, input int register_number, input int lane = 0);
    send_wait(lane, make_read(tenant, register_number));
  endtask

  // Wait for one timer to leave
  task automatic wait_expiry(input tmr_timer timer, input int limit);
    longint start;
    start = cycle;
    while (timer.delivered_cycle < 0) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        fail($sformatf("flow %0h (tenant %0d delay %0d) did not expire within %0d cycles", timer.flow, timer.tenant,
                       timer.delay, limit));
        return;
      end
    end
  endtask

  // Wait until a number of NIC counts have passed
  task automatic wait_counts(input longint counts);
    longint target;
    target = incr + counts;
    while (incr < target) @(cycle_done);
  endtask

  // Stop NIC time and let the engine settle on its last value
  task automatic freeze_time();
    nic_freeze = 1'b1;
    wait_cycles(20);
  endtask

  task automatic thaw_time();
    nic_freeze = 1'b0;
  endtask

  // Resets
  task automatic assert_core_reset();
    reset_fell_ns = $realtime;
    rst_n = 1'b0;
    model.core_reset_assert();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    in_init = 1'b1;
    init_late_reported = 1'b0;
    model.incr_now = incr;
    model.core_reset_release();
  endtask

  task automatic core_reset(input real length_ns);
    assert_core_reset();
    note($sformatf("rst_n asserted for %0.3f ns", length_ns));
    wait_ns(length_ns);
    release_core_reset();
  endtask

  task automatic time_reset(input real length_ns);
    time_rst_n = 1'b0;
    model.incr_now = incr;
    model.time_pause();
    wait_ns(length_ns);
    time_rst_n = 1'b1;
    model.incr_now = incr;
    model.time_pause();
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (in_init || rst_n !== 1'b1) begin
      @(cycle_done);
      if (cycle - start > 4000) begin
        fail("engine not ready after reset");
        return;
      end
    end
  endtask

  // Find the tenants per slice from configuration reads
  task automatic find_tenants();
    tmr_command command;
    int low;
    int high;
    command = make_read(255, REG_WEIGHT);
    send_wait(0, command);
    if (command.ack_status == ST_READ) begin
      model.set_tenants_per_slice(64);
      return;
    end
    low = SLICES * FEWEST_TENANTS;
    high = 255;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      command = make_read(middle, REG_WEIGHT);
      send_wait(0, command);
      if (command.ack_status == ST_READ) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    if (low % SLICES != 0) begin
      fail($sformatf("first tenant beyond the engine is %0d, not a multiple of four", low));
    end
    model.set_tenants_per_slice(low / SLICES);
  endtask

  // Insert a timer of delay 1 and wait for it, so that the new tick length is in effect
  task automatic probe_tick();
    tmr_command command;
    command = make_insert(random.range(0, model.engine_tenants() - 1), 1);
    send_wait(0, command);
    if (command.timer != null && command.timer.status == 0) begin
      wait_expiry(command.timer, 12000);
    end
  endtask

  task automatic init_engine(input int tick_length, input bit probe);
    wait_ready();
    find_tenants();
    read_register(0, REG_TICK_LENGTH);
    if (tick_length > 0) begin
      write_register(0, REG_TICK_LENGTH, tick_length);
      read_register(random.range(0, 255), REG_TICK_LENGTH, 1);
    end
    if (probe) begin
      probe_tick();
    end
    note($sformatf("engine ready: %0d tenants per slice, tick length %0d", model.tenants_per_slice, model.tick_length));
  endtask

  // Take every expiry until all armed timers have left
  task automatic drain(input string label, input int limit = 40000);
    longint start;
    longint quiet_since;
    int seen;
    ack_ready_percent = '{100, 100};
    exp_ready_percent = '{100, 100};
    wait_answers(label);
    start = cycle;
    quiet_since = cycle;
    seen = model.expiries;
    while (model.outstanding_timers() > 0) begin
      wait_cycles(16);
      if (model.expiries != seen) begin
        seen = model.expiries;
        quiet_since = cycle;
      end
      if (model.tick_lo() > model.latest_due() + 4 && cycle - quiet_since > 3000) begin
        break;
      end
      if (cycle - start > limit) begin
        break;
      end
    end
    model.check_complete(label);
    note($sformatf("%s: drained, %0d expiries so far", label, model.expiries));
  endtask

  // Tenant numbering
  function automatic int slice_tenant(input int slice, input int index);
    return slice * model.tenants_per_slice + (index % model.tenants_per_slice);
  endfunction

  function automatic int random_tenant();
    return random.range(0, model.engine_tenants() - 1);
  endfunction

  // Delay for generated inserts; with delay_align set the due tick falls on a multiple of it
  function automatic int traffic_delay();
    longint now;
    longint due;
    if (delay_align <= 0) begin
      return random.range(delay_low, delay_high);
    end
    now = model.tick_hi();
    due = ((now + delay_low + delay_align - 1) / delay_align) * delay_align;
    return int'(due - now);
  endfunction

  // Two inserts a cycle, every pair of cycles one to each slice
  task automatic full_rate_traffic();
    while (!traffic_stop) begin
      @(cycle_done);
      for (int lane = 0; lane < 2; lane++) begin
        while (queue[lane].size() < 4) begin
          if (deck.size() == 0) begin
            deck = '{0, 1, 2, 3};
            for (int i = 3; i > 0; i--) begin
              int j;
              int swap;
              j = random.range(0, i);
              swap = deck[i];
              deck[i] = deck[j];
              deck[j] = swap;
            end
          end
          queue[lane].push_back(make_insert(slice_tenant(deck.pop_front(), random.range(0, tenant_span - 1)),
                                            traffic_delay()));
        end
      end
    end
  endtask

  // A random command within the tenant range
  function automatic tmr_command random_command();
    int kind;
    int tenant;
    tmr_timer target;
    kind = random.range(0, 99);
    tenant = random.range(tenant_low, tenant_high);
    if (model.engine_tenants() < TENANT_COUNT && random.chance(3)) begin
      tenant = random.range(model.engine_tenants(), TENANT_COUNT - 1);
    end
    if (kind < 58) begin
      int delay;
      delay = random.range(delay_low, delay_high);
      if (random.chance(4)) begin
        if (random.chance(50)) begin
          delay = 0;
        end else begin
          delay = MAX_DELAY + random.range(1, 200);
        end
      end
      return make_insert(tenant, delay);
    end
    if (kind < 78) begin
      target = model.pick_armed(random, tenant_low, tenant_high);
      if (target != null && random.chance(85)) begin
        if (random.chance(90)) begin
          return cancel_of(target);
        end
        return make_cancel(target.tenant, target.handle, target.cookie ^ 1);
      end
      return make_cancel(tenant, random.range(0, 4095), random.range(0, 8191));
    end
    if (kind < 88) begin
      if (random.chance(95)) begin
        return make_read(tenant, random.range(0, 3));
      end
      return make_read(tenant, random.range(4, 15));
    end
    if (kind < 97) begin
      case (random.range(0, 5))
        0: return make_write(tenant, REG_ENABLE, random.chance(80));
        1, 2: return make_write(tenant, REG_WEIGHT, random.range(0, 255));
        default: begin
          if (random.chance(70)) begin
            return make_write(tenant, REG_QUOTA, random.range(900, 1500));
          end
          return make_write(tenant, REG_QUOTA, random.range(0, 12));
        end
      endcase
    end
    if (random.chance(50)) begin
      return make_bad(0);
    end
    return make_bad(random.range(5, 15));
  endfunction

  task automatic random_traffic();
    while (!traffic_stop) begin
      @(cycle_done);
      if (traffic_pause) begin
        continue;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (queue[lane].size() < 2 && random.chance(traffic_percent)) begin
          queue[lane].push_back(random_command());
        end
      end
    end
  endtask

  task automatic start_traffic(input bit full_rate);
    traffic_stop = 1'b0;
    traffic_pause = 1'b0;
    fork
      if (full_rate) begin
        full_rate_traffic();
      end else begin
        random_traffic();
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait_cycles(2);
  endtask

  // Put a tenant's registers back to their reset values
  task automatic restore_tenant(input int tenant);
    write_register(tenant, REG_ENABLE, 1);
    write_register(tenant, REG_QUOTA, 1024);
    write_register(tenant, REG_WEIGHT, 1);
  endtask

  // Rate over a window
  function automatic real rate(input longint count, input longint cycles);
    return cycles > 0 ? real'(count) / real'(cycles) : 0.0;
  endfunction

  // Wait out a window and return the smallest due backlog seen at any cycle of it
  task automatic watch_backlog(input longint cycles, output int least);
    int backlog;
    least = -1;
    repeat (cycles) begin
      @(cycle_done);
      backlog = model.due_backlog();
      if (least < 0 || backlog < least) least = backlog;
    end
  endtask

  // TAP reads
  task automatic read_idcode(input string label);
    logic [63:0] out;
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== 32'h1000_0001) begin
      fail($sformatf("%s: IDCODE %h, expected 10000001", label, out[31:0]));
    end
  endtask

  task automatic check_bypass();
    logic [63:0] pattern;
    logic [63:0] out;
    pattern = 64'h1d5;
    u_tap.load(4'b1111);
    u_tap.shift_dr(9, pattern, out);
    if (out[8:0] !== {pattern[7:0], 1'b0}) begin
      fail($sformatf("BYPASS returned %b for %b", out[8:0], pattern[8:0]));
    end
    u_tap.load(4'b0001);
  endtask

  // Workload: full rate on both lanes over all slices
  // Due ticks are aligned to multiples of 16 ticks, so that each tenant holds several
  // timers in one bucket, as it does with the 8 us tick in use.
  task automatic test_workload();
    longint window;
    real start_ns;
    real end_ns;
    real insert_rate;
    real expiry_rate;
    int least_backlog;
    init_engine(4, 1);
    note("building a backlog of due timers");
    exp_ready_percent = '{0, 0};
    delay_low = 2;
    delay_align = 16;
    start_traffic(1);
    wait_cycles(900);

    note("measuring with both expiry lanes open");
    delay_low = 20;
    exp_ready_percent = '{100, 100};
    wait_cycles(40);
    window = 2000;
    count_inserts = 0;
    count_expiries = 0;
    counting = 1'b1;
    start_ns = $realtime;
    watch_backlog(window, least_backlog);
    counting = 1'b0;
    end_ns = $realtime;
    stop_traffic();
    delay_align = 0;

    insert_rate = rate(count_inserts, window);
    expiry_rate = rate(count_expiries, window);
    $display("FIGURE insert_rate %0.3f", insert_rate);
    $display("FIGURE expiry_rate %0.3f", expiry_rate);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    $display("FIGURE window_min_backlog %0d", least_backlog);
    if (least_backlog <= 0) begin
      fail("no due timer was waiting in some cycle of the window, so the expiry rate does not measure the engine");
    end
    if (count_inserts < 2 * window) begin
      fail($sformatf("insert rate %0.3f below 2.0 (%0d inserts in %0d cycles)", insert_rate, count_inserts, window));
    end
    if (count_expiries < 2 * window) begin
      fail($sformatf("expiry rate %0.3f below 2.0 (%0d expiries in %0d cycles)", expiry_rate, count_expiries, window));
    end
    drain("workload");
  endtask

  // Idle: no armed timers and no traffic while NIC time runs
  task automatic test_idle();
    real start_ns;
    init_engine(4, 1);
    if ($realtime > quiet_after_ns - 200) begin
      fail($sformatf("setup ended at %0.1f ns, after +sram_quiet_after_ns=%0d less 200 ns", $realtime, quiet_after_ns));
    end
    while ($realtime < quiet_after_ns) @(cycle_done);
    start_ns = $realtime;
    expect_silence = 1'b1;
    note("idle window");
    wait_ns(4000);
    expect_silence = 1'b0;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    model.check_complete("idle");
  endtask

  // Partial load: slice 0 at one insert every four cycles
  task automatic partial_traffic();
    while (!traffic_stop) begin
      @(cycle_done);
      if (random.chance(25)) begin
        send(random.range(0, 1), make_insert(slice_tenant(0, random.range(0, 63)), random.range(4, 40)));
      end
    end
  endtask

  task automatic test_partial();
    real start_ns;
    longint window;
    init_engine(2, 1);
    traffic_stop = 1'b0;
    fork
      partial_traffic();
    join_none
    wait_cycles(800);
    window = 3000;
    count_inserts = 0;
    count_expiries = 0;
    counting = 1'b1;
    start_ns = $realtime;
    wait_cycles(window);
    counting = 1'b0;
    $display("FIGURE partial_start_ns %0.1f", start_ns);
    $display("FIGURE partial_end_ns %0.1f", $realtime);
    $display("FIGURE partial_insert_rate %0.3f", rate(count_inserts, window));
    $display("FIGURE partial_expiry_rate %0.3f", rate(count_expiries, window));
    stop_traffic();
    drain("partial");
  endtask

  // rst_n in mid-traffic, with commands offered from the first cycle after it
  task automatic reset_in_traffic(input real length_ns);
    wait_ns(random.range(0, high_ps + low_ps - 1) * 0.001);
    traffic_pause = 1'b1;
    queue[0].delete();
    queue[1].delete();
    assert_core_reset();
    note($sformatf("rst_n asserted for %0.3f ns in traffic", length_ns));
    wait_ns(length_ns);
    send(0, make_write(0, REG_TICK_LENGTH, 2));
    send(1, make_insert(random_tenant(), random.range(1, 4)));
    release_core_reset();
    wait_answers("first commands after rst_n");
    traffic_pause = 1'b0;
  endtask

  // A few timers that rst_n must clear
  task automatic arm_doomed_timers();
    for (int i = 0; i < 12; i++) begin
      send(i % 2, make_insert(random_tenant(), random.range(10, 60)));
    end
  endtask

  task automatic tap_reset_in_scan();
    logic [63:0] out;
    fork
      begin
        u_tap.shift_dr(32, 64'h0, out);
      end
      begin
        repeat (random.range(6, 20)) @(posedge tck);
        u_tap.abort = 1'b1;
        u_tap.pulse_reset(2);
      end
    join
    u_tap.abort = 1'b0;
    note("trst_n released; reading IDCODE from the next cycle");
    u_tap.leave_reset();
    read_idcode("after trst_n");
    check_bypass();
    read_idcode("after BYPASS");
  endtask

  // Release just after a clock edge, so that the insert is offered in the first cycle
  task automatic time_reset_alone(input real length_ns);
    real period;
    period = (high_ps + low_ps) * 0.001;
    traffic_pause = 1'b1;
    wait_answers("before time reset");
    wait_cycles(random.range(1, 5));
    wait_ns(20 * period + 0.05 - length_ns);
    note($sformatf("time_rst_n asserted for %0.3f ns", length_ns));
    time_reset(length_ns);
    send(0, make_insert(random_tenant(), random.range(1, 5)));
    wait_answers("first insert after time reset");
    traffic_pause = 1'b0;
  endtask

  task automatic all_resets(input real core_ns, input real time_ns, input real tap_ns, input real stagger_ns);
    traffic_pause = 1'b1;
    queue[0].delete();
    queue[1].delete();
    note($sformatf("all resets: rst_n %0.3f ns, time_rst_n %0.3f ns, trst_n %0.3f ns", core_ns, time_ns, tap_ns));
    fork
      begin
        assert_core_reset();
        wait_ns(core_ns);
        send(0, make_write(0, REG_TICK_LENGTH, 2));
        send(1, make_insert(random_tenant(), random.range(1, 4)));
        release_core_reset();
      end
      begin
        wait_ns(stagger_ns * random.range(0, 100) * 0.01);
        time_reset(time_ns);
      end
      begin
        wait_ns(stagger_ns * random.range(0, 100) * 0.01);
        u_tap.hold_reset(tap_ns);
      end
    join
    fork
      begin
        wait_answers("first commands after all resets");
      end
      begin
        u_tap.leave_reset();
        read_idcode("after all resets");
      end
    join
    traffic_pause = 1'b0;
  endtask

  // Check the engine after a power-up: ready within 300 cycles of rst_n, every tenant's registers at
  // their reset values, and empty calendars, so that timers on every tenant each expire once
  task automatic check_power_up(input string label);
    wait_ready();
    if (in_init || ready_cycle - release_cycle > 300) begin
      fail($sformatf("%s: command lanes not ready within 300 cycles of rst_n", label));
      return;
    end
    init_engine(2, 1);

    note($sformatf("%s: reading the registers of all %0d tenants", label, model.engine_tenants()));
    for (int tenant = 0; tenant < model.engine_tenants(); tenant++) begin
      send(tenant % 2, make_read(tenant, REG_ENABLE));
      send(tenant % 2, make_read(tenant, REG_WEIGHT));
      send(tenant % 2, make_read(tenant, REG_QUOTA));
    end
    wait_answers($sformatf("%s register reads", label));

    note($sformatf("%s: two timers on every tenant", label));
    for (int tenant = 0; tenant < model.engine_tenants(); tenant++) begin
      send(tenant % 2, make_insert(tenant, random.range(1, 40)));
      send((tenant + 1) % 2, make_insert(tenant, random.range(1, 40)));
    end
    drain(label);
  endtask

  // Assert all three resets with tck stopped, as at a power-up, with the TAP's BIST select set and a
  // BIST run started or not. With late_tck, tck starts 40 ns after the assertion and trst_n is held for
  // two tck cycles from then, so rst_n ends before the first tck edge; otherwise tck stays idle and
  // trst_n low until the engine has been checked.
  task automatic power_up_mid_run(input bit late_tck, input string label);
    logic [63:0] out;
    real period;
    int ack_percent[2];
    int exp_percent[2];
    period = (high_ps + low_ps) * 0.001;
    ack_percent = ack_ready_percent;
    exp_percent = exp_ready_percent;
    traffic_pause = 1'b1;
    drain($sformatf("before %s", label));

    // Leave values other than the reset ones where the init passes begin
    write_register(0, REG_ENABLE, 0);
    write_register(0, REG_WEIGHT, 201, 1);
    write_register(1, REG_QUOTA, 1000);
    write_register(1, REG_WEIGHT, 37, 1);
    wait_answers($sformatf("writes before %s", label));

    // Select BIST, start it or not, and stop tck
    u_tap.load(4'b0010);
    u_tap.shift_dr(2, 64'b01, out);
    if (random.chance(50)) begin
      u_tap.shift_dr(2, 64'b11, out);
      note($sformatf("%s: BIST selected and started", label));
      wait_cycles(random.range(100, 2000));
    end else begin
      note($sformatf("%s: BIST selected", label));
      wait_cycles(random.range(10, 100));
    end
    u_tap.stop_clock();
    wait_ns(random.range(0, 999) * 0.001);

    note($sformatf("%s: all resets asserted with tck stopped", label));
    fork
      begin
        assert_core_reset();
        wait_ns(8 * period);
        release_core_reset();
      end
      begin
        time_reset(12.0);
      end
      begin
        u_tap.assert_reset();
        if (late_tck) begin
          wait_ns(40.0);
          u_tap.start_clock();
          wait_ns(20.0);
          u_tap.release_reset();
        end
      end
    join

    check_power_up(label);
    if (!late_tck) begin
      u_tap.release_reset();
      u_tap.start_clock();
    end
    u_tap.leave_reset();
    read_idcode($sformatf("after %s", label));
    ack_ready_percent = ack_percent;
    exp_ready_percent = exp_percent;
    traffic_pause = 1'b0;
  endtask

  // Select BIST without a start, read the status that the power-on rst_n cleared, and reset the
  // core again after the select
  task automatic bist_status_after_power_on();
    logic [63:0] out;
    real period;
    period = (high_ps + low_ps) * 0.001;
    note("BIST status after the power-on resets");
    u_tap.load(4'b0010);
    u_tap.shift_dr(2, 64'b01, out);
    check_status_cleared("after power-on");
    u_tap.load(4'b0010);
    u_tap.shift_dr(2, 64'b00, out);
    wait_cycles(10);
    core_reset(8 * period);
    init_engine(2, 1);
  endtask

  // rst_n at its minimum length in each clk cycle from a capture of NIC time to its count
  task automatic reset_time_sweep();
    real period;
    period = (high_ps + low_ps) * 0.001;
    for (int phase = 0; phase < 9; phase++) begin
      arm_doomed_timers();
      wait_cycles(random.range(60, 120));
      @(posedge time_clk);
      wait_ns(phase * period);
      reset_in_traffic(8 * period);
    end
  endtask

  // rst_n or trst_n at its minimum length in each clk cycle of the BIST select's crossing.
  // The select still held in the TAP must keep the lanes not ready after rst_n.
  task automatic reset_in_bist_select(input bit tap_reset, input int phase);
    logic [63:0] out;
    real period;
    period = (high_ps + low_ps) * 0.001;
    u_tap.load(4'b0010);
    u_tap.shift_dr(2, 64'b01, out);

    // Count clk edges from just after the update edge of tck
    wait_ns(0.05);
    repeat (phase) @(cycle_done);
    if (tap_reset) begin
      note($sformatf("trst_n asserted %0d clk edges after the BIST select", phase));
      u_tap.hold_reset(20.0);
      u_tap.leave_reset();
      read_idcode("after trst_n in the BIST select");
      u_tap.load(4'b0010);
      u_tap.shift_dr(2, 64'b00, out);
      if (out[0] !== 1'b0) begin
        fail($sformatf("BIST_CTRL select %b after trst_n, expected 0", out[0]));
      end
    end else begin
      note($sformatf("rst_n asserted %0d clk edges after the BIST select", phase));
      assert_core_reset();
      wait_ns(8 * period);
      release_core_reset();
      in_init = 1'b0;
      expect_not_ready = 1'b1;
      wait_cycles(400);
      expect_not_ready = 1'b0;
      u_tap.load(4'b0010);
      u_tap.shift_dr(2, 64'b00, out);
    end

    // Reset the core after the select, then check the lanes
    wait_cycles(10);
    assert_core_reset();
    wait_ns(8 * period);
    send(0, make_write(0, REG_TICK_LENGTH, 2));
    send(1, make_insert(random_tenant(), random.range(1, 4)));
    release_core_reset();
    wait_answers("first commands after the BIST select");
  endtask

  task automatic test_resets();
    real period;
    period = (high_ps + low_ps) * 0.001;
    check_power_up("power-on with tck idle");
    u_tap.start_clock();
    u_tap.reset_state();
    read_idcode("after power-on");
    bist_status_after_power_on();
    tenant_low = 0;
    tenant_high = model.engine_tenants() - 1;
    delay_low = 1;
    delay_high = 20;
    traffic_percent = 40;
    ack_ready_percent = '{85, 85};
    exp_ready_percent = '{85, 85};
    start_traffic(0);

    note("rst_n alone at its minimum length");
    arm_doomed_timers();
    wait_cycles(300);
    reset_in_traffic(8 * period);
    wait_cycles(400);

    note("rst_n alone, random length and phase");
    arm_doomed_timers();
    wait_cycles(200);
    reset_in_traffic(random.range(9, 40) * period + random.range(0, 999) * 0.001 * period);
    wait_cycles(300);

    note("trst_n alone during a scan");
    tap_reset_in_scan();
    wait_cycles(200);

    note("time_rst_n alone at its minimum length");
    time_reset_alone(12.0);
    wait_cycles(300);

    note("all resets together at their minimum lengths");
    arm_doomed_timers();
    wait_cycles(100);
    all_resets(8 * period, 12.0, 20.0, 0.0);
    wait_cycles(300);

    note("all resets, random lengths and starts");
    all_resets(random.range(8, 30) * period + 0.3, random.range(12, 30) * 1.0, random.range(20, 50) * 1.0, 10.0);
    wait_cycles(300);

    note("all resets with tck idle and trst_n held");
    power_up_mid_run(1'b0, "power-up with tck idle");
    wait_cycles(300);

    note("all resets with the first tck edge after rst_n");
    power_up_mid_run(1'b1, "power-up with late tck");
    wait_cycles(300);

    note("rst_n at its minimum length in each cycle of the time crossing");
    reset_time_sweep();
    wait_cycles(300);

    note("rst_n and trst_n in each cycle of the BIST select crossing");
    stop_traffic();
    wait_answers("before BIST select");
    drain("before BIST select");
    ack_ready_percent = '{85, 85};
    exp_ready_percent = '{85, 85};
    for (int phase = 0; phase < 6; phase++) begin
      reset_in_bist_select(1'b0, phase);
      reset_in_bist_select(1'b1, phase);
    end
    start_traffic(0);
    wait_cycles(300);

    stop_traffic();
    wait_answers("resets");

    probe_tick();
    drain("resets");
  endtask

  // Time resets over every phase of the time crossing, and NIC time steps
  task automatic step_time(input longint delta);
    note($sformatf("NIC time steps by %0d", delta));
    nic_step = delta;
    wait_cycles(random.range(60, 120));
  endtask

  task automatic test_time();
    real period;
    period = (high_ps + low_ps) * 0.001;
    init_engine(1, 1);
    tenant_low = 0;
    tenant_high = model.engine_tenants() - 1;
    delay_low = 1;
    delay_high = 30;
    traffic_percent = 35;
    ack_ready_percent = '{90, 90};
    exp_ready_percent = '{90, 90};
    start_traffic(0);

    for (int repeat_index = 0; repeat_index < 24; repeat_index++) begin
      real hold;
      wait_cycles(random.range(30, 60));
      @(posedge time_clk);
      wait_ns((repeat_index % 6) * period + (repeat_index / 6) * 0.21 + 0.05);
      hold = 12.0;
      if (repeat_index % 3 != 0) begin
        hold = 12.0 + random.range(0, 8000) * 0.001;
      end
      time_reset(hold);
      send(0, make_insert(random_tenant(), random.range(1, 6)));
    end
    note("time reset sweep done");

    step_time(2);
    step_time(1000);
    step_time(-1);
    step_time(-1000);
    nic_freeze = 1'b1;
    wait_ns(200);
    nic_freeze = 1'b0;
    wait_cycles(80);
    step_time(7);
    time_reset(16.0);
    wait_cycles(80);
    for (int i = 0; i < 6; i++) begin
      longint delta;
      delta = random.range(-50, 50);
      if (delta == 0 || delta == 1) begin
        delta = 3;
      end
      step_time(delta);
    end

    stop_traffic();
    wait_answers("time");
    probe_tick();
    drain("time");

    // Offer an insert of delay 1 on both lanes every cycle for 600 cycles, to every slice in turn,
    // so that inserts are in the pipeline at every tick boundary of both epochs. An insert that the
    // walker's window passes before its head is written would not leave until its round came back.
    note("delay-1 inserts across 125 tick boundaries");
    for (int i = 0; i < 600; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (queue[lane].size() < 2) begin
          send(lane, make_insert(slice_tenant((i + 2 * lane) % SLICES, random.range(0, model.tenants_per_slice - 1)), 1));
        end
      end
      @(cycle_done);
    end
    drain("delay-1 inserts");
  endtask

  // Rate of one batch from first to last expiry
  function automatic real batch_rate(input tmr_command batch[$]);
    longint first;
    longint last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    foreach (batch[i]) begin
      if (batch[i].timer != null && batch[i].timer.delivered_cycle >= 0) begin
        count++;
        if (first < 0 || batch[i].timer.delivered_cycle < first) first = batch[i].timer.delivered_cycle;
        if (batch[i].timer.delivered_cycle > last) last = batch[i].timer.delivered_cycle;
      end
    end
    return count > 0 ? real'(count) / real'(last - first + 1) : 0.0;
  endfunction

  // Check the due order of one lane's inserts. Each samples the tick when its slice takes it,
  // so due less delay never steps back along the batch.
  function automatic void check_due_order(input tmr_command batch[$], input string label);
    int previous;
    int base;
    int checked;
    previous = -1;
    checked = 0;
    foreach (batch[i]) begin
      tmr_timer timer;
      timer = batch[i].timer;
      if (timer == null || timer.status != 0 || timer.due_bits < 0) continue;
      base = (timer.due_bits - timer.delay) & 127;
      if (previous >= 0 && ((base - previous) & 127) >= 64) begin
        fail($sformatf("%s: flow %0h with delay %0d is due at bits %0d, a tick before the insert ahead of it sampled",
                       label, timer.flow, timer.delay, timer.due_bits));
      end
      previous = base;
      checked++;
    end
    note($sformatf("%s: due bits of %0d expiries follow their delays", label, checked));
  endfunction

  task automatic wait_batch(input tmr_command batch[$], input int limit, input string label);
    longint start;
    bit done;
    start = cycle;
    done = 0;
    while (!done) begin
      done = 1;
      foreach (batch[i]) begin
        if (batch[i].timer != null && batch[i].timer.outstanding()) done = 0;
      end
      if (!done) begin
        wait_cycles(4);
        if (cycle - start > limit) begin
          fail($sformatf("%s: timers still armed after %0d cycles", label, limit));
          return;
        end
      end
    end
  endtask

  // Let NIC time run until every timer of a batch is due, then stop it again
  task automatic settle_batch(input tmr_command batch[$]);
    longint latest;
    latest = 0;
    foreach (batch[i]) begin
      if (batch[i].timer != null && batch[i].timer.status == 0 && batch[i].timer.due_hi > latest) begin
        latest = batch[i].timer.due_hi;
      end
    end
    thaw_time();
    while (model.tick_lo() < latest) @(cycle_done);
    freeze_time();
  endtask

  // Let a batch become due, then stop NIC time while it drains, so that no drain lags
  task automatic drain_batch_frozen(input tmr_command batch[$], input int limit, input string label);
    settle_batch(batch);
    wait_batch(batch, limit, label);
    thaw_time();
  endtask

  task automatic expect_insert(input int lane, input tmr_command command, input int status);
    send_wait(lane, command);
    if (command.ack_status != status) begin
      fail($sformatf("%s: status %0d, the test expects %0d", command.describe(), command.ack_status, status));
    end
  endtask

  // Expiries of one burst, with the cycles of its first and last
  function automatic void burst_span(input tmr_command burst[$], output int count, output longint first,
                                     output longint last);
    count = 0;
    first = -1;
    last = -1;
    foreach (burst[i]) begin
      if (burst[i].timer != null && burst[i].timer.delivered_cycle >= 0) begin
        count++;
        if (first < 0 || burst[i].timer.delivered_cycle < first) first = burst[i].timer.delivered_cycle;
        if (burst[i].timer.delivered_cycle > last) last = burst[i].timer.delivered_cycle;
      end
    end
  endfunction

  // Add one burst to a slice's pooled span. A burst is counted from its first expiry to its last,
  // as (expiries - 1) / (last - first), so that its rate is the slice's spacing of expiries and
  // leaves out the latency from the due tick to the first expiry.
  task automatic add_burst(input tmr_command burst[$], input int slice, input string label, inout longint intervals,
                           inout longint cycles, inout longint previous_last);
    int count;
    longint first;
    longint last;
    burst_span(burst, count, first, last);
    note($sformatf("slice %0d %s: %0d expiries in cycles %0d to %0d, %0.3f a cycle", slice, label, count, first, last,
                   count > 1 ? rate(count - 1, last - first) : 0.0));
    if (count != burst.size()) begin
      fail($sformatf("slice %0d %s: %0d of %0d timers expired", slice, label, count, burst.size()));
    end
    if (count > 0 && first <= previous_last) begin
      fail($sformatf("slice %0d %s: first expiry in cycle %0d, before the last of the previous tick in cycle %0d, so a tenant held two due timers",
                     slice, label, first, previous_last));
    end
    if (count > 1) begin
      intervals += count - 1;
      cycles += last - first;
    end
    if (last > previous_last) previous_last = last;
  endtask

  // Six bursts of one due timer per tenant of a slice, with the slice's tenants at unequal
  // weights, and the pooled rate of the bursts. The weights go back to 1 afterwards.
  function automatic int ramp_weight(input int local_tenant);
    return 1 + 10 * local_tenant;
  endfunction

  task automatic weighted_bursts(input int slice, input bit random_weights, output real burst_rate);
    tmr_command burst[$];
    tmr_command command;
    longint intervals;
    longint cycles;
    longint previous_last;
    int weight;
    string label;
    label = random_weights ? "random weights from 1 to 255" : "weights 1 + 10 i";
    note($sformatf("slice %0d: six bursts of one timer per tenant, delay 2, %s", slice, label));
    for (int i = 0; i < model.tenants_per_slice; i++) begin
      weight = random_weights ? random.range(1, 255) : ramp_weight(i);
      if (weight > 255) weight = 255;
      write_register(slice_tenant(slice, i), REG_WEIGHT, weight, i % 2);
    end
    wait_answers("burst weights");
    intervals = 0;
    cycles = 0;
    previous_last = -1;
    for (int k = 0; k < 6; k++) begin
      burst.delete();
      freeze_time();
      for (int i = 0; i < model.tenants_per_slice; i++) begin
        command = make_insert(slice_tenant(slice, i), 2);
        send(i % 2, command);
        burst.push_back(command);
      end
      wait_answers("weighted burst");
      thaw_time();
      wait_batch(burst, 3000, "weighted burst");
      add_burst(burst, slice, $sformatf("%s, burst %0d", label, k), intervals, cycles, previous_last);
    end
    burst_rate = rate(intervals, cycles);
    for (int i = 0; i < model.tenants_per_slice; i++) begin
      write_register(slice_tenant(slice, i), REG_WEIGHT, 1, i % 2);
    end
    wait_answers("burst weights back to 1");
  endtask

  // Expiry rate of one slice with one due timer per tenant at a time. A tick of 100 counts
  // (about 480 cycles) lets each tick's timers leave well before the next tick is due. The
  // slice's rate pools the spans of its bursts and must be at least 0.5 for each input.
  task automatic one_due_drain(input int slice);
    tmr_command burst[$];
    tmr_command ticks[$];
    tmr_command command;
    longint intervals;
    longint cycles;
    longint previous_last;
    real burst_rate;
    real ramp_rate;
    real random_rate;
    real tick_rate;

    // Insert each burst with NIC time stopped, so that all its timers are due at one tick
    note($sformatf("slice %0d: six bursts of one timer per tenant, delay 2", slice));
    intervals = 0;
    cycles = 0;
    previous_last = -1;
    for (int k = 0; k < 6; k++) begin
      burst.delete();
      freeze_time();
      for (int i = 0; i < model.tenants_per_slice; i++) begin
        command = make_insert(slice_tenant(slice, i), 2);
        send(i % 2, command);
        burst.push_back(command);
      end
      wait_answers("one-due burst");
      thaw_time();
      wait_batch(burst, 3000, "one-due burst");
      add_burst(burst, slice, $sformatf("burst %0d", k), intervals, cycles, previous_last);
    end
    burst_rate = rate(intervals, cycles);

    // The same bursts with unequal weights: local tenant i at weight 1 + 10 i, then each
    // tenant at a random weight from 1 to 255
    weighted_bursts(slice, 1'b0, ramp_rate);
    weighted_bursts(slice, 1'b1, random_rate);

    // Insert twelve ticks' timers at one tick, then let NIC time run through them
    note($sformatf("slice %0d: one timer per tenant at each of 12 successive ticks", slice));
    freeze_time();
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < model.tenants_per_slice; i++) begin
        command = make_insert(slice_tenant(slice, i), 2 + k);
        send((k + i) % 2, command);
        ticks.push_back(command);
      end
    end
    wait_answers("one-due ticks", 8000);
    thaw_time();
    intervals = 0;
    cycles = 0;
    previous_last = -1;
    for (int k = 0; k < 12; k++) begin
      burst = ticks[k * model.tenants_per_slice : (k + 1) * model.tenants_per_slice - 1];
      wait_batch(burst, 3000, "one-due ticks");
      add_burst(burst, slice, $sformatf("tick %0d", k + 1), intervals, cycles, previous_last);
    end
    tick_rate = rate(intervals, cycles);

    $display("FIGURE slice%0d_burst_rate %0.3f", slice, burst_rate);
    $display("FIGURE slice%0d_ramp_weight_rate %0.3f", slice, ramp_rate);
    $display("FIGURE slice%0d_random_weight_rate %0.3f", slice, random_rate);
    $display("FIGURE slice%0d_tick_rate %0.3f", slice, tick_rate);
    $display("FIGURE slice%0d_one_due_rate %0.3f", slice, burst_rate < tick_rate ? burst_rate : tick_rate);
    if (ramp_rate < 0.5) begin
      fail($sformatf("slice %0d with one due timer per tenant at weights 1 + 10 i gave %0.3f expiries a cycle, below 0.5",
                     slice, ramp_rate));
    end
    if (random_rate < 0.5) begin
      fail($sformatf("slice %0d with one due timer per tenant at random weights gave %0.3f expiries a cycle, below 0.5",
                     slice, random_rate));
    end
    if (burst_rate < 0.5) begin
      fail($sformatf("slice %0d with one due timer per tenant in bursts of delay 2 gave %0.3f expiries a cycle, below 0.5",
                     slice, burst_rate));
    end
    if (tick_rate < 0.5) begin
      fail($sformatf("slice %0d with one due timer per tenant at 12 successive ticks gave %0.3f expiries a cycle, below 0.5",
                     slice, tick_rate));
    end
  endtask

  // Configuration read-back, bad commands, reject order, pool and rates
  task automatic test_capacity();
    tmr_command batch[$];
    tmr_command bucket[$];
    tmr_command command;
    tmr_command held[$];
    int tenant;
    longint mark_expiries;
    int least_backlog;
    init_engine(1, 1);

    note("configuration registers");
    tenant = slice_tenant(1, 3);
    read_register(tenant, REG_ENABLE);
    read_register(tenant, REG_WEIGHT, 1);
    read_register(tenant, REG_QUOTA);
    write_register(tenant, REG_WEIGHT, 0);
    read_register(tenant, REG_WEIGHT, 1);
    write_register(tenant, REG_WEIGHT, 255, 1);
    read_register(tenant, REG_WEIGHT);
    write_register(tenant, REG_QUOTA, 1500);
    read_register(tenant, REG_QUOTA);
    write_register(tenant, REG_QUOTA, 0);
    read_register(tenant, REG_QUOTA, 1);
    write_register(tenant, REG_ENABLE, 0);
    read_register(tenant, REG_ENABLE);
    write_register(tenant, REG_TICK_LENGTH, 0);
    read_register(tenant, REG_TICK_LENGTH);
    restore_tenant(tenant);
    read_register(tenant, REG_QUOTA);

    note("bad commands");
    send_wait(0, make_bad(0));
    send_wait(1, make_bad(5));
    send_wait(0, make_bad(9));
    send_wait(1, make_bad(15));
    command = make_write(tenant, 4, 7);
    send_wait(0, command);
    command = make_read(tenant, 15);
    send_wait(1, command);
    if (model.engine_tenants() < 256) begin
      read_register(255, REG_WEIGHT);
      write_register(255, REG_QUOTA, 4);
      expect_insert(0, make_insert(255, 4), ST_DISABLED);
    end

    note("reject order");
    tenant = slice_tenant(0, 7);
    write_register(tenant, REG_ENABLE, 0);
    expect_insert(0, make_insert(tenant, 0), ST_DISABLED);
    expect_insert(1, make_insert(tenant, 5), ST_DISABLED);
    write_register(tenant, REG_ENABLE, 1);
    tenant = slice_tenant(0, 8);
    write_register(tenant, REG_QUOTA, 2);
    held.delete();
    for (int i = 0; i < 2; i++) begin
      command = make_insert(tenant, 400);
      expect_insert(i, command, ST_INSERTED);
      held.push_back(command);
    end
    expect_insert(0, make_insert(tenant, 0), ST_RANGE);
    expect_insert(1, make_insert(tenant, MAX_DELAY + 1), ST_RANGE);
    expect_insert(0, make_insert(tenant, 5), ST_QUOTA);
    send_wait(1, cancel_of(held[0].timer));
    expect_insert(0, make_insert(tenant, 5), ST_QUOTA);
    write_register(tenant, REG_QUOTA, 1);
    expect_insert(1, make_insert(tenant, 5), ST_QUOTA);
    send_wait(0, cancel_of(held[1].timer));
    write_register(tenant, REG_QUOTA, 1024);

    note("a disabled tenant keeps its timers and cancels");
    tenant = slice_tenant(3, 12);
    held.delete();
    for (int i = 0; i < 3; i++) begin
      command = make_insert(tenant, 30);
      expect_insert(i % 2, command, ST_INSERTED);
      held.push_back(command);
    end
    write_register(tenant, REG_ENABLE, 0);
    command = cancel_of(held[0].timer);
    send_wait(1, command);
    if (command.ack_status != ST_HIT) fail("cancel of a disabled tenant's timer did not hit");
    expect_insert(0, make_insert(tenant, 30), ST_DISABLED);
    wait_batch(held, 3000, "timers of a disabled tenant");
    write_register(tenant, REG_ENABLE, 1);

    note("both lanes insert for one tenant at its quota less one");
    tenant = slice_tenant(2, 11);
    write_register(tenant, REG_QUOTA, 3);
    held.delete();
    for (int i = 0; i < 2; i++) begin
      command = make_insert(tenant, 400);
      expect_insert(i, command, ST_INSERTED);
      held.push_back(command);
    end
    wait_answers("before the quota race");
    held.push_back(make_insert(tenant, 400));
    held.push_back(make_insert(tenant, 400));
    queue[0].push_back(held[2]);
    queue[1].push_back(held[3]);
    wait_answers("quota race");
    if ((held[2].ack_status == ST_INSERTED) + (held[3].ack_status == ST_INSERTED) != 1
        || (held[2].ack_status == ST_QUOTA) + (held[3].ack_status == ST_QUOTA) != 1) begin
      fail($sformatf("two inserts at quota less one gave status %0d and %0d, expected one 0 and one 2",
                     held[2].ack_status, held[3].ack_status));
    end
    foreach (held[i]) begin
      if (held[i].ack_status == ST_INSERTED) send(i % 2, cancel_of(held[i].timer));
    end
    wait_answers("quota race cancels");
    write_register(tenant, REG_QUOTA, 1024);

    note("one bucket with more due and not-due timers than a grant");
    tenant = slice_tenant(1, 9);
    bucket.delete();
    freeze_time();
    for (int i = 0; i < 50; i++) begin
      command = make_insert(tenant, i < 20 ? 3 : (i < 40 ? 259 : 515));
      send(i % 2, command);
      bucket.push_back(command);
    end
    wait_answers("bucket");
    for (int i = 0; i < 3; i++) begin
      send(0, cancel_of(bucket[i].timer));
      send(1, cancel_of(bucket[20 + i].timer));
    end
    wait_answers("bucket cancels");
    thaw_time();

    note("one due timer for every tenant");
    batch.delete();
    freeze_time();
    for (int i = 0; i < model.engine_tenants(); i++) begin
      command = make_insert(i, 1);
      send(i % 2, command);
      batch.push_back(command);
    end
    wait_answers("engine batch");
    thaw_time();
    wait_batch(batch, 4000, "engine batch");
    $display("FIGURE engine_expiry_rate %0.3f", batch_rate(batch));

    // Fill the pool of the slice that held the long bucket, once it is empty
    note("wait for the long bucket to drain");
    wait_batch(bucket, 6000, "long bucket");
    for (int round = 0; round < 2; round++) begin
      note($sformatf("fill the pool of slice 1, round %0d", round));
      batch.delete();
      freeze_time();
      for (int i = 0; i < POOL_ENTRIES; i++) begin
        command = make_insert(slice_tenant(1, 16 + i % 4), 2);
        send(i % 2, command);
        batch.push_back(command);
      end
      wait_answers("pool fill", 8000);
      foreach (batch[i]) begin
        if (batch[i].ack_status != ST_INSERTED) begin
          fail($sformatf("pool fill round %0d: insert %0d got status %0d", round, i, batch[i].ack_status));
          break;
        end
      end
      expect_insert(0, make_insert(slice_tenant(1, 5), 2), ST_POOL);
      command = make_insert(slice_tenant(2, 5), 2);
      expect_insert(1, command, ST_INSERTED);
      batch.push_back(command);
      if (round == 0) begin
        for (int i = 0; i < 4; i++) begin
          send(i % 2, cancel_of(batch[i * 100].timer));
        end
        wait_answers("cancels in a full pool");
        expect_insert(0, make_insert(slice_tenant(1, 6), 2), ST_POOL);
      end
      drain_batch_frozen(batch, 6000, "pool fill");
    end

    // A delay of 24 ticks is a multiple of eight, so inserts go to the bank that the
    // walker drains. Sixteen tenants a slice give several timers a bucket at 8 counts a tick.
    note("one shared timeout on every insert");
    write_register(0, REG_TICK_LENGTH, 8);
    probe_tick();
    delay_low = 24;
    delay_high = 24;
    tenant_span = 16;
    exp_ready_percent = '{0, 0};
    count_inserts = 0;
    count_expiries = 0;
    start_traffic(1);
    // Start counting one cycle later, when the first inserts are offered
    wait_cycles(1);
    counting = 1'b1;
    wait_cycles(1400);
    exp_ready_percent = '{100, 100};
    wait_cycles(50);
    mark_expiries = count_expiries;
    watch_backlog(200, least_backlog);
    counting = 1'b0;
    stop_traffic();
    tenant_span = 64;
    $display("FIGURE shared_insert_rate %0.3f", rate(count_inserts, 1650));
    $display("FIGURE shared_expiry_rate %0.3f", rate(count_expiries - mark_expiries, 200));
    $display("FIGURE shared_min_backlog %0d", least_backlog);
    if (least_backlog <= 0) begin
      fail("shared timeout: no due timer was waiting in some cycle of the expiry window");
    end
    if (count_inserts < 2 * 1650) begin
      fail($sformatf("shared timeout: %0d inserts in 1650 cycles, below 2.0 a cycle", count_inserts));
    end
    if (count_expiries - mark_expiries < 2 * 200) begin
      fail($sformatf("shared timeout: %0d expiries in 200 cycles, below 2.0 a cycle", count_expiries - mark_expiries));
    end

    note("acknowledge lane held off");
    wait_answers("before ack hold");
    ack_ready_percent[0] = 0;
    for (int i = 0; i < 40; i++) begin
      send(0, make_cancel(random_tenant(), random.range(0, 4095), random.range(0, 8191)));
    end
    wait_cycles(300);
    if (model.pending[0].size() != ACK_OUTSTANDING) begin
      fail($sformatf("acknowledge lane held: %0d commands taken, expected %0d", model.pending[0].size(), ACK_OUTSTANDING));
    end
    ack_ready_percent[0] = 100;
    wait_answers("after ack hold");
    drain("shared timeout");

    write_register(0, REG_TICK_LENGTH, 1);
    probe_tick();

    // Send each tenant's inserts on one lane, so they reach its slice in order and only the
    // last one finds the quota full
    note("a quota of one to three on every tenant");
    for (int i = 0; i < model.engine_tenants(); i++) begin
      send(i % 2, make_write(i, REG_QUOTA, 1 + i % 3));
    end
    wait_answers("small quota writes");
    batch.delete();
    freeze_time();
    for (int i = 0; i < model.engine_tenants(); i++) begin
      for (int j = 0; j <= 1 + i % 3; j++) begin
        command = make_insert(i, 2);
        send(i % 2, command);
        batch.push_back(command);
      end
    end
    wait_answers("inserts at quota");
    foreach (batch[i]) begin
      int status;
      status = (i == batch.size() - 1 || batch[i + 1].tenant != batch[i].tenant) ? ST_QUOTA : ST_INSERTED;
      if (batch[i].ack_status != status) begin
        fail($sformatf("%s at quota %0d: status %0d, expected %0d", batch[i].describe(), 1 + batch[i].tenant % 3,
                       batch[i].ack_status, status));
      end
    end
    drain_batch_frozen(batch, 4000, "inserts at quota");

    // Raise every quota one bit at a time
    note("quotas of 4 to 1024 on every tenant, one timer each");
    batch.delete();
    freeze_time();
    for (int bit_index = 2; bit_index <= 10; bit_index++) begin
      for (int i = 0; i < model.engine_tenants(); i++) begin
        send(i % 2, make_write(i, REG_QUOTA, 1 << bit_index));
      end
      wait_answers("quota writes");
      for (int i = 0; i < model.engine_tenants(); i++) begin
        command = make_insert(i, 2);
        send(i % 2, command);
        batch.push_back(command);
      end
      wait_answers("inserts below quota");
    end
    foreach (batch[i]) begin
      if (batch[i].ack_status != ST_INSERTED) begin
        fail($sformatf("%s below its quota: status %0d", batch[i].describe(), batch[i].ack_status));
      end
    end
    drain_batch_frozen(batch, 4000, "inserts below quota");

    note("due ticks of one lane's inserts in order");
    batch.delete();
    freeze_time();
    for (int i = 0; i < 2 * model.tenants_per_slice; i++) begin
      command = make_insert(slice_tenant(0, i), 1 + i);
      send(0, command);
      batch.push_back(command);
    end
    wait_answers("ordered batch");
    drain_batch_frozen(batch, 4000, "ordered batch");
    check_due_order(batch, "ordered batch");

    note("one tenant of slice 0 takes the whole pool at its reset quota");
    // Wait a lap of the wheel, so that slice 0 has freed every cancelled timer
    wait_counts(260 * model.tick_length);
    batch.delete();
    freeze_time();
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      command = make_insert(slice_tenant(0, 6), 2);
      send(i % 2, command);
      batch.push_back(command);
    end
    wait_answers("one tenant's pool", 8000);
    foreach (batch[i]) begin
      if (batch[i].ack_status != ST_INSERTED) begin
        fail($sformatf("one tenant's pool: insert %0d got status %0d", i, batch[i].ack_status));
        break;
      end
    end
    expect_insert(0, make_insert(slice_tenant(0, 5), 2), ST_POOL);
    expect_insert(1, make_insert(slice_tenant(0, 6), 2), ST_QUOTA);
    drain_batch_frozen(batch, 6000, "one tenant's pool");

    note("one due timer per tenant at a time, tick length 100");
    write_register(0, REG_TICK_LENGTH, 100);
    probe_tick();
    exp_ready_percent = '{100, 100};
    for (int slice = 0; slice < SLICES; slice++) one_due_drain(slice);

    drain("capacity");
  endtask

  // Cancels swept over the life of their timers
  task automatic cancel_sweep(input int count, input int slice, input int spacing, input int offset_span,
                              input int phase);
    tmr_command inserts[$];
    int offsets[$];
    bit sent[$];
    int remaining;
    for (int k = 0; k < count || remaining > 0; k++) begin
      if (k < count) begin
        tmr_command command;
        int tenant;
        int cookie;
        if (slice < 0) begin
          tenant = random_tenant();
        end else if (k % 2 == 0) begin
          tenant = slice_tenant(slice, 30);
        end else begin
          tenant = slice_tenant(slice, random.range(0, 63));
        end
        if (slice >= 0 && k % 2 == 0) begin
          cookie = 77;
        end else begin
          cookie = random.range(0, 8191);
        end
        command = make_insert(tenant, 3, cookie);
        send(0, command);
        inserts.push_back(command);
        offsets.push_back(2 + (k * 37 + phase) % offset_span);
        sent.push_back(1'b0);
      end
      repeat (spacing) begin
        @(cycle_done);
        foreach (inserts[j]) begin
          if (!sent[j] && inserts[j].ack_cycle >= 0 && cycle >= inserts[j].ack_cycle + offsets[j] && queue[1].size() == 0) begin
            sent[j] = 1'b1;
            if (inserts[j].ack_status == ST_INSERTED) begin
              tmr_timer timer;
              timer = inserts[j].timer;
              send(1, make_cancel(timer.tenant, timer.handle, j % 9 == 4 ? timer.cookie ^ 3 : timer.cookie));
            end
          end
        end
      end
      remaining = 0;
      foreach (sent[j]) begin
        if (!sent[j]) remaining++;
      end
      if (k > count + 4000) begin
        fail("cancel sweep did not finish");
        break;
      end
    end
    wait_answers("cancel sweep");
  endtask

  task automatic test_cancel();
    tmr_command command;
    tmr_command other;
    tmr_command held[$];
    int tenant;
    int sub_seeds[3];
    sub_seeds = '{seed, 41, 53};
    init_engine(2, 1);

    note("cancel outcome rules");
    tenant = slice_tenant(0, 5);
    command = make_insert(tenant, 300);
    expect_insert(0, command, ST_INSERTED);
    if (command.timer == null) begin
      return;
    end
    send_wait(1, make_cancel(tenant, command.timer.handle, command.timer.cookie ^ 5));
    send_wait(0, make_cancel(tenant + 1, command.timer.handle, command.timer.cookie));
    other = cancel_of(command.timer);
    send_wait(1, other);
    if (other.ack_status != ST_HIT) fail("cancel of an armed timer did not hit");
    other = cancel_of(command.timer);
    send_wait(0, other);
    if (other.ack_status != ST_MISS) fail("second cancel of a timer did not miss");

    note("both lanes cancel one handle in one cycle");
    command = make_insert(slice_tenant(1, 6), 300);
    expect_insert(0, command, ST_INSERTED);
    wait_answers("before double cancel");
    other = cancel_of(command.timer);
    held.delete();
    held.push_back(cancel_of(command.timer));
    queue[0].push_back(held[0]);
    queue[1].push_back(other);
    wait_answers("double cancel");
    if ((held[0].ack_status == ST_HIT) + (other.ack_status == ST_HIT) != 1) begin
      fail($sformatf("two cancels of one armed timer in one cycle gave %0d and %0d, expected one hit", held[0].ack_status,
                     other.ack_status));
    end

    note("cancel after expiry");
    command = make_insert(slice_tenant(2, 7), 1);
    expect_insert(1, command, ST_INSERTED);
    wait_expiry(command.timer, 3000);
    other = cancel_of(command.timer);
    send_wait(0, other);
    if (other.ack_status != ST_MISS) fail("cancel of a timer that has left did not miss");

    note("a cancelled timer keeps its quota share");
    tenant = slice_tenant(3, 8);
    write_register(tenant, REG_QUOTA, 4);
    held.delete();
    for (int i = 0; i < 4; i++) begin
      command = make_insert(tenant, 400);
      expect_insert(i % 2, command, ST_INSERTED);
      held.push_back(command);
    end
    send_wait(0, cancel_of(held[0].timer));
    send_wait(1, cancel_of(held[1].timer));
    expect_insert(0, make_insert(tenant, 5), ST_QUOTA);
    write_register(tenant, REG_QUOTA, 1024);
    send_wait(0, cancel_of(held[2].timer));
    send_wait(1, cancel_of(held[3].timer));

    // Sweep with the run's own random numbers, then with those of two more seeds. Each pass
    // fills the pool of another slice, because cancelled long timers keep their entries for
    // up to a lap of the wheel.
    foreach (sub_seeds[pass]) begin
      int slice;
      slice = 1 + pass % 3;
      if (pass > 0) begin
        random = new(longint'(sub_seeds[pass]) * 1000003 + name_hash(test_name));
      end
      note($sformatf("cancels around expiry, all slices, sub-seed %0d", sub_seeds[pass]));
      cancel_sweep(160, -1, 2, 90, pass == 0 ? 0 : random.range(0, 89));

      note($sformatf("cancels around entry reuse in a nearly full pool of slice %0d", slice));
      held.delete();
      for (int i = 0; i < POOL_ENTRIES - 24; i++) begin
        command = make_insert(slice_tenant(slice, 20 + i % 4), 5000);
        send(i % 2, command);
        held.push_back(command);
      end
      wait_answers("pool nearly full", 8000);
      cancel_sweep(120, slice, 3, 150, pass == 0 ? 0 : random.range(0, 149));

      note("cancel the long timers");
      foreach (held[i]) begin
        if (held[i].ack_status == ST_INSERTED) begin
          send(i % 2, cancel_of(held[i].timer));
        end
      end
      wait_answers("long cancels", 8000);
    end
    drain("cancel");
  endtask

  // Range limit, long idle, expiry lanes held off
  task automatic test_range();
    tmr_command command;
    tmr_command long_timers[$];
    tmr_command batch[$];
    tmr_command late[$];
    int tenant;
    int baseline;
    longint latest;
    longint earliest;
    int rounds[7];
    rounds = '{1, 2, 3, 511, 1000, 1022, 1023};
    init_engine(1, 1);

    note("delay range");
    tenant = slice_tenant(0, 2);
    command = make_insert(tenant, MAX_DELAY);
    expect_insert(0, command, ST_INSERTED);
    long_timers.push_back(command);
    expect_insert(1, make_insert(tenant, MAX_DELAY + 1), ST_RANGE);
    expect_insert(0, make_insert(tenant, 0), ST_RANGE);
    expect_insert(1, make_insert(tenant, 262143), ST_RANGE);
    foreach (rounds[r]) begin
      int k;
      k = rounds[r];
      for (int offset = -1; offset <= 1; offset++) begin
        if (256 * k + offset > MAX_DELAY) continue;
        command = make_insert(slice_tenant(k % 4, k % 64), 256 * k + offset);
        expect_insert(offset & 1, command, ST_INSERTED);
        if (k > 3) long_timers.push_back(command);
      end
    end

    note("one expiry lane held off");
    batch.delete();
    for (int i = 0; i < 200; i++) begin
      command = make_insert(random_tenant(), random.range(1, 3));
      send(i % 2, command);
      batch.push_back(command);
    end
    exp_ready_percent = '{0, 100};
    baseline = model.lane_expiries[1];
    wait_cycles(400);
    if (model.lane_expiries[1] - baseline < 60) begin
      fail($sformatf("lane 1 gave %0d expiries while lane 0 was held", model.lane_expiries[1] - baseline));
    end
    exp_ready_percent = '{100, 100};
    wait_batch(batch, 4000, "one lane held");

    note("insert after a long idle");
    command = make_insert(slice_tenant(3, 0), 2);
    expect_insert(0, command, ST_INSERTED);
    wait_expiry(command.timer, 3000);
    wait_counts(300 * model.tick_length + 16);
    batch.delete();
    batch.push_back(make_insert(slice_tenant(3, 0), 5));
    batch.push_back(make_insert(slice_tenant(3, 7), 5));
    batch.push_back(make_insert(slice_tenant(3, 7), 300));
    batch.push_back(make_insert(slice_tenant(2, 1), 2));
    foreach (batch[i]) send(i % 2, batch[i]);
    wait_answers("after idle");
    wait_expiry(batch[0].timer, 3000);
    wait_expiry(batch[1].timer, 3000);

    note("both expiry lanes held past 128 ticks of lag");
    exp_ready_percent = '{0, 0};
    batch.delete();
    for (int i = 0; i < 700; i++) begin
      command = make_insert(random_tenant(), random.range(1, 5));
      send(i % 2, command);
      batch.push_back(command);
    end
    wait_answers("held batch");
    latest = 0;
    earliest = -1;
    foreach (batch[i]) begin
      if (batch[i].timer != null && batch[i].timer.status == 0) begin
        if (batch[i].timer.due_hi > latest) latest = batch[i].timer.due_hi;
        if (earliest < 0 || batch[i].timer.due_lo < earliest) earliest = batch[i].timer.due_lo;
      end
    end
    while (model.tick_lo() < latest + LAG_TICKS + 40) @(cycle_done);
    model.set_owed(1, int'(model.tick_hi() - earliest + 400));
    note("ticks are owed now");
    expect_insert(0, make_insert(tenant, MAX_DELAY), ST_RANGE);
    command = make_insert(tenant, MAX_DELAY - 2000);
    expect_insert(1, command, ST_INSERTED);
    long_timers.push_back(command);
    late.delete();
    for (int i = 0; i < 30; i++) begin
      command = make_insert(random_tenant(), i < 20 ? 40 : 10);
      send(i % 2, command);
      late.push_back(command);
    end
    wait_answers("inserts while ticks are owed");
    wait_cycles(100);
    exp_ready_percent = '{100, 100};
    wait_batch(batch, 8000, "held batch");
    wait_batch(late, 8000, "inserts while owed");
    wait_cycles(2000);
    model.set_owed(0, 0);

    note("cancel the long timers");
    foreach (long_timers[i]) begin
      if (long_timers[i].ack_status == ST_INSERTED) send(i % 2, cancel_of(long_timers[i].timer));
    end
    wait_answers("long cancels");
    foreach (long_timers[i]) begin
      if (long_timers[i].ack_status == ST_INSERTED && long_timers[i].timer.cancel_hit_cycle < 0) begin
        fail($sformatf("cancel of long timer %s did not hit", long_timers[i].describe()));
      end
    end
    drain("range");
  endtask

  // Due tick of the first expiry of a tenant in a batch, or -1
  function automatic longint first_due(input tmr_command batch[$], input int tenant);
    foreach (batch[i]) begin
      if (batch[i].tenant == tenant && batch[i].timer != null && batch[i].timer.delivered_cycle >= 0) begin
        return batch[i].timer.due_full;
      end
    end
    return -1;
  endfunction

  // Inserts that meet a walk, and commands around a slice going to sleep
  // Give eight tenants of slice 0 one timer in each of six buckets that all fall in bucket-head
  // bank 0 (bucket[2:0] equal to the tenant's low bits). The expiry lanes stay closed until every
  // bucket is due, so each grant then walks several one-entry lists and every next head read
  // goes to the same bank as the other engines' reads.
  task automatic one_bank_lists();
    tmr_command batch[$];
    tmr_command command;
    longint now;
    longint base;
    int in_bank;
    int known;
    note("eight tenants whose buckets all fall in bucket-head bank 0");

    // Take a long tick, so that the held tick is nearly always the bench's lower bound. The
    // due ticks are checked against bank 0 once the timers have left.
    write_register(0, REG_TICK_LENGTH, 64);
    probe_tick();
    freeze_time();
    now = model.tick_lo();
    note($sformatf("one-bank buckets: tick %0d..%0d, inserts placed from tick %0d", now, model.tick_hi(), now));
    base = (now + 9) & ~longint'(7);
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 8; i++) begin
        command = make_insert(slice_tenant(0, i), int'(base - now) + 8 * k + i);
        send((k + i) % 2, command);
        batch.push_back(command);
      end
    end
    wait_answers("one-bank buckets");

    // Hold the lanes until the last bucket is due, then drain
    exp_ready_percent = '{0, 0};
    settle_batch(batch);
    exp_ready_percent = '{100, 100};
    wait_batch(batch, 6000, "one-bank buckets");
    thaw_time();

    // Check that the buckets did fall in bank 0
    in_bank = 0;
    known = 0;
    foreach (batch[i]) begin
      if (batch[i].timer != null && batch[i].timer.due_bits >= 0) begin
        known++;
        if (((batch[i].timer.due_bits ^ batch[i].tenant) & 7) == 0) in_bank++;
      end
    end
    note($sformatf("one-bank buckets: %0d of %0d known due ticks in bank 0", in_bank, known));
    if (known < 48 || in_bank != known) begin
      fail($sformatf("only %0d of 48 timers were due in bank 0 (%0d known)", in_bank, known));
    end
    drain("one-bank buckets");
  endtask

  task automatic test_walk();
    tmr_command batch[$];
    tmr_command command;
    int first;
    int second;
    longint start;
    longint walked;
    init_engine(1, 1);

    note("insert into a bucket while its list is walked");
    first = slice_tenant(0, 2);
    second = slice_tenant(0, 10);
    exp_ready_percent = '{10, 10};
    batch.delete();
    freeze_time();
    for (int i = 0; i < 360; i++) begin
      command = make_insert(i < 300 ? first : second, 2);
      send(i % 2, command);
      batch.push_back(command);
    end
    wait_answers("long list");
    thaw_time();
    start = cycle;
    while (first_due(batch, first) < 0 && cycle - start < 4000) @(cycle_done);
    freeze_time();
    walked = first_due(batch, first);
    if (walked < 0) begin
      fail("no due tick known for the walked bucket");
      walked = model.tick_lo();
    end
    note($sformatf("bucket of tick %0d is walked, tick now %0d..%0d", walked, model.tick_lo(), model.tick_hi()));
    for (longint tick = model.tick_lo(); tick <= model.tick_hi(); tick++) begin
      for (int i = 0; i < 2; i++) begin
        send(i % 2, make_insert(first, int'(256 - (tick - walked))));
      end
    end
    wait_answers("inserts into the walked bucket");
    exp_ready_percent = '{100, 100};
    if (model.tenant_outstanding(first) < 200) begin
      fail($sformatf("the walk of tenant %0d ended before the inserts (%0d timers left)", first,
                     model.tenant_outstanding(first)));
    end
    drain_batch_frozen(batch, 6000, "long list");
    drain("walked bucket");
    one_bank_lists();

    // A tick of four counts lets one tenant take a timer in every tick without lagging
    write_register(0, REG_TICK_LENGTH, 4);
    probe_tick();

    note("short timers as the tick advances");
    first = slice_tenant(0, 3);
    second = slice_tenant(0, 4);
    freeze_time();
    for (int i = 0; i < 40; i++) begin
      send(i % 2, make_insert(first, 1));
    end
    wait_answers("backlog for tenant 3");
    thaw_time();
    exp_ready_percent = '{60, 60};
    for (int i = 0; i < 600; i++) begin
      if (i % 5 == 0) send(1, make_insert(first, 1 + (i / 5) % 2));
      if (i % 7 == 0) send(0, make_insert(second, 1));
      @(cycle_done);
    end
    exp_ready_percent = '{100, 100};
    wait_answers("short timers");

    note("commands around a slice going to sleep");
    for (int gap = 0; gap < 64; gap++) begin
      send_wait(gap % 2, make_cancel(slice_tenant(2, gap), random.range(2048, 3071), random.range(0, 8191)));
      wait_cycles(gap);
      command = make_insert(slice_tenant(2, gap + 1), 1);
      send_wait((gap + 1) % 2, command);
    end
    for (int gap = 0; gap < 64; gap += 2) begin
      command = make_insert(slice_tenant(2, gap), 1);
      send_wait(gap % 4 / 2, command);
      if (command.timer != null && command.timer.status == 0) wait_expiry(command.timer, 3000);
      wait_cycles(gap);
      send_wait(1 - gap % 4 / 2, make_cancel(slice_tenant(2, gap), random.range(2048, 3071), random.range(0, 8191)));
    end
    drain("walk");
  endtask

  // Timers on both sides of the wheel's wrap
  // One tenant of every slice at a time gets a timer near the end of the wheel and one in the
  // next lap's word 2, which keeps it armed. Once the first has left, the tenant's next walk
  // starts in the last leaf word, finds it empty and goes on into word 0. A timer inserted into
  // word 0 just after that walk must still expire.
  task automatic wheel_wrap(input int tenants);
    tmr_command last[SLICES];
    longint now;
    longint wrap;
    int delay;
    write_register(0, REG_TICK_LENGTH, 2);
    probe_tick();
    for (int index = 0; index < tenants; index++) begin
      now = model.tick_lo();
      delay = int'((240 - now % 256 + 256) % 256);
      if (delay < 8) delay += 256;
      note($sformatf("wheel wrap, local tenant %0d: tick %0d..%0d, last bucket due in %0d ticks", index,
                     model.tick_lo(), model.tick_hi(), delay));
      for (int slice = 0; slice < SLICES; slice++) begin
        last[slice] = make_insert(slice_tenant(slice, index), delay);
        send(slice % 2, last[slice]);
        send(1 - slice % 2, make_insert(slice_tenant(slice, index), delay + 160));
      end
      wait_answers("wheel wrap");

      // Wait for the walk into word 0, then insert there
      for (int slice = 0; slice < SLICES; slice++) begin
        if (last[slice].timer != null && last[slice].timer.status == 0) begin
          wait_expiry(last[slice].timer, 8000);
        end
      end
      wrap = (model.tick_hi() / 256 + 1) * 256;
      while (model.tick_lo() < wrap + 4) @(cycle_done);
      for (int slice = 0; slice < SLICES; slice++) begin
        send(slice % 2, make_insert(slice_tenant(slice, index), random.range(2, 40)));
      end
    end

    // Give two more tenants timers due in the next lap, nine buckets apart so that they cover
    // every bucket-head bank, and each alone in its list. The first pass over a bucket re-files
    // its timer into an empty list, and the second pass must still find it.
    note("timers due one lap ahead");
    for (int step = 0; step < 8; step++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        send(slice % 2, make_insert(slice_tenant(slice, 8), 272 + 9 * step));
        send(1 - slice % 2, make_insert(slice_tenant(slice, 9), 276 + 9 * step));
      end
    end
    drain("wheel wrap");
  endtask

  // Let NIC time run until a frozen backlog is due, then stop it again, so that no drain
  // lags while the shares are measured
  task automatic settle_due(input int ticks);
    thaw_time();
    wait_counts(ticks * model.tick_length + SEED_COUNTS + SYNC_COUNTS);
    freeze_time();
  endtask

  // Weighted shares in one slice
  // A burst of equal-weight timers spread over every tenant: 3,600 inserts of delay 1, insert k
  // for slice k mod 4 and local tenant (k / 4) mod 24, so each tenant holds about 37, all due
  // at one tick. Every tenant takes its turns of up to eight timers in order of virtual time, so
  // no tenant runs more than two turns (16 expiries) ahead of a tenant of its slice that still
  // has timers, and the four slices drain together at two expiries a cycle.
  task automatic even_burst();
    localparam int COUNT = 3600;
    localparam int SPREAD_BOUND = 16;
    tmr_command batch[$];
    tmr_command command;
    int members[$];
    int base[int];
    int total[int];
    int done;
    int spread;
    int worst_spread;
    int worst_slice;
    longint mark_first;
    longint mark_last;
    real burst_rate;
    note("a burst of 3,600 equal-weight timers, delay 1, spread over every tenant");
    exp_ready_percent = '{100, 100};
    write_register(0, REG_TICK_LENGTH, 400);
    probe_tick();
    freeze_time();
    for (int k = 0; k < COUNT; k++) begin
      int tenant;
      tenant = slice_tenant(k % SLICES, (k / SLICES) % model.tenants_per_slice);
      command = make_insert(tenant, 1);
      send(k % 2, command);
      batch.push_back(command);
      if (!total.exists(tenant)) begin
        total[tenant] = 0;
        members.push_back(tenant);
      end
      total[tenant]++;
    end
    wait_answers("even burst", 12000);
    foreach (batch[i]) begin
      if (batch[i].ack_status != ST_INSERTED) begin
        fail($sformatf("even burst: insert %0d got status %0d", i, batch[i].ack_status));
        break;
      end
    end
    foreach (members[i]) base[members[i]] = model.tenant_expiries[members[i]];
    thaw_time();
    worst_spread = 0;
    worst_slice = 0;
    mark_first = -1;
    mark_last = -1;
    done = 0;
    while (done < COUNT) begin
      int most[SLICES];
      int least[SLICES];
      @(cycle_done);
      done = 0;
      for (int s = 0; s < SLICES; s++) begin
        most[s] = 0;
        least[s] = COUNT;
      end
      foreach (members[i]) begin
        int tenant;
        int sent;
        int s;
        tenant = members[i];
        sent = model.tenant_expiries[tenant] - base[tenant];
        s = model.slice_of(tenant);
        done += sent;
        if (sent > most[s]) most[s] = sent;
        if (sent < total[tenant] && sent < least[s]) least[s] = sent;
      end
      for (int s = 0; s < SLICES; s++) begin
        spread = least[s] == COUNT ? 0 : most[s] - least[s];
        if (spread > worst_spread) begin
          worst_spread = spread;
          worst_slice = s;
        end
      end
      if (mark_first < 0 && done >= 300) mark_first = cycle;
      if (mark_last < 0 && done >= 3300) mark_last = cycle;
      if (cycle - (mark_first < 0 ? cycle : mark_first) > 20000) begin
        fail($sformatf("even burst: %0d of %0d expiries after 20000 cycles", done, COUNT));
        break;
      end
    end
    burst_rate = rate(3000, mark_last - mark_first);
    $display("FIGURE even_burst_spread %0d", worst_spread);
    $display("FIGURE even_burst_rate %0.3f", burst_rate);
    if (worst_spread > SPREAD_BOUND) begin
      fail($sformatf("even burst: a tenant of slice %0d ran %0d expiries ahead of a tenant of its slice with timers left, over %0d",
                     worst_slice, worst_spread, SPREAD_BOUND));
    end
    if (burst_rate < 1.99) begin
      fail($sformatf("even burst: expiries 300 to 3300 left at %0.3f a cycle, below 2.0", burst_rate));
    end
    drain("even burst");
    write_register(0, REG_TICK_LENGTH, 1);
    probe_tick();
  endtask

  task automatic test_fairness();
    tmr_command command;
    tmr_command filler[$];
    tmr_command measured[$];
    int missed;
    int tenants[5];
    int counts[5];
    int baseline[$];
    int total;
    real share;
    real expected;
    longint first_tick;
    int owed_bound;
    int weights[$];
    int weight_sum;
    int measure;
    int expected_count;
    int bound;
    init_engine(1, 1);
    even_burst();

    for (int i = 0; i < 5; i++) begin
      tenants[i] = slice_tenant(1, 5 + i);
      write_register(tenants[i], REG_WEIGHT, i == 0 ? 8 : 1, i % 2);
      read_register(tenants[i], REG_WEIGHT, 1 - i % 2);
    end
    freeze_time();
    for (int i = 0; i < 920; i++) begin
      int which;
      which = i < 600 ? 0 : 1 + (i - 600) / 80;
      send(i % 2, make_insert(tenants[which], 1 + i % 3));
    end
    wait_answers("fairness backlog", 8000);
    for (int i = 0; i < 5; i++) baseline[i] = model.tenant_expiries[tenants[i]];
    first_tick = model.tick_lo();
    thaw_time();
    total = 0;
    while (total < 720) begin
      @(cycle_done);
      total = 0;
      for (int i = 0; i < 5; i++) begin
        counts[i] = model.tenant_expiries[tenants[i]] - baseline[i];
        total += counts[i];
      end
    end
    for (int i = 0; i < 5; i++) begin
      share = real'(counts[i]) / real'(total);
      expected = i == 0 ? 8.0 / 12.0 : 1.0 / 12.0;
      $display("FIGURE share_tenant_%0d %0.3f", i, share);
      if (share < expected - 0.05 || share > expected + 0.05) begin
        fail($sformatf("tenant %0d with weight %0d got %0.3f of %0d expiries, expected %0.3f within 0.05", tenants[i],
                       i == 0 ? 8 : 1, share, total, expected));
      end
    end
    drain("fairness in one slice");

    // A lone backlogged tenant drains slower than a one-count tick, so the engine may hold
    // its tick count and owe the ticks that NIC time ran during the first phase. While ticks
    // are owed an insert is filed from the held count plus the owed ticks, a wheel lap or
    // more past its tenant's drain position, and each drain of those buckets re-files it
    // (doc/specification.rst, Timing wheel). The owed ticks are paid one per 8 cycles once
    // no slice lags, so with NIC time stopped the bench waits for that bound before the
    // next backlog is inserted.
    freeze_time();
    owed_bound = int'(model.tick_hi() - first_tick);
    note($sformatf("waiting for up to %0d owed ticks to be paid", owed_bound));
    wait_cycles(8 * owed_bound + 64);

    // The merge orders the slices only while the expiry lanes are the bottleneck. A filler
    // tenant in slice 2 fills both expiry FIFOs while the lanes are held, before the two
    // measured tenants are due. Had they filled the FIFOs themselves, each would have been
    // charged for that share, and the weight-8 tenant would then take every slot until its
    // virtual time caught up. Each lane is then open one cycle in twenty, below the rate at
    // which a slice drains one backlogged tenant.
    note("weights 8 and 1 in two slices behind throttled lanes");
    tenants[0] = slice_tenant(0, 5);
    tenants[1] = slice_tenant(3, 5);
    tenants[2] = slice_tenant(2, 5);
    write_register(tenants[0], REG_WEIGHT, 8);
    write_register(tenants[1], REG_WEIGHT, 1, 1);
    exp_ready_percent = '{0, 0};
    freeze_time();
    filler.delete();
    for (int i = 0; i < 320; i++) begin
      command = make_insert(tenants[2], 1);
      send(i % 2, command);
      filler.push_back(command);
    end
    for (int i = 0; i < 1200; i++) begin
      command = make_insert(tenants[i < 900 ? 0 : 1], 40 + i % 3);
      send(i % 2, command);
      measured.push_back(command);
    end
    wait_answers("two-slice backlog", 8000);
    settle_batch(filler);
    note("expiry lanes held while the filler fills the FIFOs");
    wait_cycles(800);
    note($sformatf("filler due, tick %0d..%0d", model.tick_lo(), model.tick_hi()));
    settle_batch(measured);
    note($sformatf("measured tenants due, tick %0d..%0d; lanes open one cycle in twenty", model.tick_lo(),
                   model.tick_hi()));
    exp_ready_percent = '{5, 5};
    for (int i = 0; i < 2; i++) baseline[i] = model.tenant_expiries[tenants[i]];
    count_idle_lanes = 0;
    counting = 1'b1;
    total = 0;
    while (total < 720) begin
      @(cycle_done);
      total = 0;
      for (int i = 0; i < 2; i++) begin
        counts[i] = model.tenant_expiries[tenants[i]] - baseline[i];
        total += counts[i];
      end
    end
    counting = 1'b0;
    missed = count_idle_lanes;
    exp_ready_percent = '{100, 100};
    thaw_time();
    $display("FIGURE merge_idle_lane_cycles %0d", missed);
    if (missed > 0) begin
      fail($sformatf("an expiry lane was ready with nothing to send in %0d cycles of the window", missed));
    end
    for (int i = 0; i < 2; i++) begin
      share = real'(counts[i]) / real'(total);
      expected = i == 0 ? 8.0 / 9.0 : 1.0 / 9.0;
      $display("FIGURE merge_share_tenant_%0d %0.3f", i, share);
      if (share < expected - 0.05 || share > expected + 0.05) begin
        fail($sformatf("tenant %0d with weight %0d got %0.3f of %0d expiries across slices, expected %0.3f within 0.05",
                       tenants[i], i == 0 ? 8 : 1, share, total, expected));
      end
    end
    drain("fairness across slices");

    // Equal weights, one tenant with eight timers a bucket and one with three: each must pay
    // for every expiry, so each gets half of the slice's expiries. The lanes are throttled
    // far below one tenant's walk rate, and the first 300 expiries, which the expiry FIFOs
    // held, are not counted.
    note("equal weights, timers grouped eight and three a bucket");
    tenants[0] = slice_tenant(0, 20);
    tenants[1] = slice_tenant(0, 21);
    exp_ready_percent = '{10, 10};
    freeze_time();
    for (int i = 0; i < 840; i++) begin
      if (i < 480) begin
        send(i % 2, make_insert(tenants[0], 1 + i / 8));
      end else begin
        send(i % 2, make_insert(tenants[1], 1 + (i - 480) / 3));
      end
    end
    wait_answers("grouped backlog", 8000);
    settle_due(121);
    for (int i = 0; i < 2; i++) baseline[i] = model.tenant_expiries[tenants[i]];
    total = 0;
    while (total < 300) begin
      @(cycle_done);
      total = model.tenant_expiries[tenants[0]] + model.tenant_expiries[tenants[1]] - baseline[0] - baseline[1];
    end
    for (int i = 0; i < 2; i++) baseline[i] = model.tenant_expiries[tenants[i]];
    total = 0;
    while (total < 200) begin
      @(cycle_done);
      total = 0;
      for (int i = 0; i < 2; i++) begin
        counts[i] = model.tenant_expiries[tenants[i]] - baseline[i];
        total += counts[i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      share = real'(counts[i]) / real'(total);
      $display("FIGURE grouped_share_tenant_%0d %0.3f", i, share);
      if (share < 0.5 - 0.08 || share > 0.5 + 0.08) begin
        fail($sformatf("tenant %0d with %0d timers a bucket got %0.3f of %0d expiries, expected 0.5 within 0.08",
                       tenants[i], i == 0 ? 8 : 3, share, total));
      end
    end
    exp_ready_percent = '{100, 100};
    thaw_time();
    drain("grouped timers");

    // Weights over each half of slice 0
    // A count may stray from its weight's share by three turns of eight expiries and by the
    // scheduler's slip of one weight-1 stride, which is as many expiries as the weight.
    measure = 600;
    for (int half = 0; half < 2; half++) begin
      int first_index;
      int group;
      first_index = half * model.tenants_per_slice / 2;
      group = model.tenants_per_slice / 2;
      note($sformatf("weights 5 and 3 over tenants %0d to %0d of slice 0", slice_tenant(0, first_index),
                     slice_tenant(0, first_index + group - 1)));
      weights.delete();
      weight_sum = 0;
      for (int i = 0; i < group; i++) begin
        weights.push_back(i % 2 == 0 ? 5 : 3);
        weight_sum += weights[i];
        write_register(slice_tenant(0, first_index + i), REG_WEIGHT, weights[i], i % 2);
      end
      freeze_time();
      for (int i = 0; i < group; i++) begin
        int backlog;
        backlog = (measure * weights[i] + weight_sum - 1) / weight_sum + 24;
        for (int j = 0; j < backlog; j++) begin
          send((i + j) % 2, make_insert(slice_tenant(0, first_index + i), 1 + j % 3));
        end
      end
      wait_answers("half of slice 0 backlog", 8000);
      baseline.delete();
      for (int i = 0; i < group; i++) begin
        baseline.push_back(model.tenant_expiries[slice_tenant(0, first_index + i)]);
      end
      thaw_time();
      total = 0;
      while (total < measure) begin
        @(cycle_done);
        total = 0;
        for (int i = 0; i < group; i++) begin
          total += model.tenant_expiries[slice_tenant(0, first_index + i)] - baseline[i];
        end
      end
      for (int i = 0; i < group; i++) begin
        int count;
        count = model.tenant_expiries[slice_tenant(0, first_index + i)] - baseline[i];
        expected_count = (total * weights[i] + weight_sum / 2) / weight_sum;
        bound = 24 + weights[i];
        $display("FIGURE slice0_count_tenant_%0d %0d", first_index + i, count);
        if (count < expected_count - bound || count > expected_count + bound) begin
          fail($sformatf("tenant %0d with weight %0d got %0d of %0d expiries, expected %0d within %0d",
                         slice_tenant(0, first_index + i), weights[i], count, total, expected_count, bound));
        end
      end
      drain($sformatf("weights over half %0d of slice 0", half));
      for (int i = 0; i < group; i++) begin
        write_register(slice_tenant(0, first_index + i), REG_WEIGHT, 1, i % 2);
      end
    end

    merge_order(8, 24, '{2, 3, 5, 8}, '{1, 17, 5, 12}, 25);
    idle_slice_credit();
  endtask

  // Record the order in which lane 0 gives the merge's picks. Each slice's labels are taken as
  // its tenant's count of strides plus an offset of its own, which the order must fit: when the
  // merge took a word of slice a, the head of slice b was slice b's next word on the lane, which
  // bounds offset(a) - offset(b) by the difference of their labels.
  function automatic void check_merge_order(input logic [63:0] data);
    int flow;
    int slice;
    flow = data[23:0];
    if (!order_label.exists(flow)) return;
    order_count++;
    if (order_count <= order_skip) return;
    slice = model.slice_of(data[63:56]);
    for (int a = 0; a < SLICES; a++) begin
      if (a != slice && order_seen[a] && order_label[flow] - order_last[a] < order_bound[a][slice]) begin
        order_bound[a][slice] = order_label[flow] - order_last[a];
      end
    end
    order_seen[slice] = 1'b1;
    order_last[slice] = order_label[flow];
  endfunction

  // Fail if no offsets fit every bound, that is, if the bounds close a negative cycle
  function automatic void check_order_bounds();
    longint path[SLICES][SLICES];
    path = order_bound;
    for (int i = 0; i < SLICES; i++) begin
      if (path[i][i] > 0) path[i][i] = 0;
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < SLICES; i++) begin
        for (int j = 0; j < SLICES; j++) begin
          if (path[i][k] + path[k][j] < path[i][j]) path[i][j] = path[i][k] + path[k][j];
        end
      end
    end
    for (int i = 0; i < SLICES; i++) begin
      if (path[i][i] < 0) begin
        fail($sformatf("merge order: the labels of slice %0d fit no fixed offset against the other slices (cycle %0d)", i,
                       path[i][i]));
      end
    end
  endfunction

  // Merge order across slices, one backlogged tenant in each with per_bucket timers in each of
  // its buckets. After rst_n every virtual time starts at 0 and each expiry raises its tenant's
  // by one stride, and a bucket's list is walked from its last push. Lane 1 is held throughout,
  // so that lane 0 alone takes the merge's picks once the FIFOs are full and every slice has
  // candidates waiting; the words that lane 0 took while its FIFO still had room are not compared.
  task automatic merge_order(input int per_bucket, input int buckets, input int weights[SLICES],
                             input int locals[SLICES], input int ready_percent);
    tmr_command batch[$];
    tmr_command command;
    int total;
    int first;
    longint label;
    longint start;
    real period;
    period = (high_ps + low_ps) * 0.001;
    note($sformatf("merge order: one tenant a slice, weights %p, %0d timers in each of %0d buckets", weights,
                   per_bucket, buckets));
    core_reset(8 * period);
    init_engine(1, 0);
    command = make_insert(slice_tenant(0, 22), 1);
    send_wait(0, command);
    wait_expiry(command.timer, 12000);
    for (int s = 0; s < SLICES; s++) begin
      write_register(slice_tenant(s, locals[s]), REG_WEIGHT, weights[s], s % 2);
    end

    // Give each bucket its timers on one lane, in push order, all buckets in one leaf word
    order_label.delete();
    freeze_time();
    first = int'((model.tick_hi() / 64 + 1) * 64 + 2 - model.tick_hi());
    for (int j = 0; j < buckets; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < per_bucket; m++) begin
          command = make_insert(slice_tenant(s, locals[s]), first + j);
          send(s % 2, command);
          batch.push_back(command);
          label = longint'(j * per_bucket + per_bucket - 1 - m) * (65535 / weights[s]);
          order_label[command.flow] = label;
        end
      end
    end
    wait_answers("merge order backlog", 12000);
    total = batch.size();

    // Fill both FIFOs and every candidate buffer, then let lane 0 take the merge's picks
    exp_ready_percent = '{0, 0};
    order_count = 0;
    order_seen = '0;
    for (int a = 0; a < SLICES; a++) begin
      for (int b = 0; b < SLICES; b++) order_bound[a][b] = 64'h3fff_ffff_ffff_ffff;
    end
    order_skip = 136;
    order_on = 1'b1;
    settle_batch(batch);
    wait_cycles(1200);
    exp_ready_percent = '{ready_percent, 0};
    start = cycle;
    while (order_count < total - 240 && cycle - start < 20000) begin
      wait_cycles(16);
    end
    order_on = 1'b0;
    exp_ready_percent = '{100, 100};
    wait_batch(batch, 8000, "merge order");
    thaw_time();
    $display("FIGURE merge_order_compared %0d", order_count - order_skip);
    check_order_bounds();
    if (order_count - order_skip < 200) begin
      fail($sformatf("merge order: only %0d expiries compared", order_count - order_skip));
    end
    drain("merge order");
    for (int s = 0; s < SLICES; s++) begin
      write_register(slice_tenant(s, locals[s]), REG_WEIGHT, 1, s % 2);
    end
  endtask

  // Hold a tenant's backlog at a fixed count of delay-1 timers, one insert for each expiry
  task automatic keep_backlog(input int tenant, input int count);
    int replaced;
    replaced = model.tenant_expiries[tenant];
    for (int i = 0; i < count; i++) begin
      send(i % 2, make_insert(tenant, 1));
    end
    while (!backlog_stop) begin
      @(cycle_done);
      while (replaced < model.tenant_expiries[tenant]) begin
        send(replaced % 2, make_insert(tenant, 1));
        replaced++;
      end
    end
  endtask

  // Idle slice credit: tenant A of slice 0 keeps the throttled lanes busy for 3,000 expiries
  // while slice 1 serves nothing, then tenant B of slice 1 joins with the same weight and
  // backlog. Each must get 40% to 60% of the 600 expiries from B's first on. The window starts
  // there because up to 256 of A's words still wait in the expiry FIFOs when B becomes due. The
  // margin covers A's words left in the other lane's FIFO at that point (about 11 from the
  // lanes' random draws), the slices' candidate buffers and the scheduler's slip of one stride.
  task automatic idle_slice_credit();
    tmr_command command;
    int tenants[2];
    int start[2];
    int previous[2];
    int counts[2];
    int total;
    int streak;
    int longest;
    longint wait_start;
    real share;
    real period;
    period = (high_ps + low_ps) * 0.001;
    note("idle slice credit: a tenant of slice 0 backlogged while slice 1 serves nothing");
    core_reset(8 * period);
    init_engine(100, 0);
    command = make_insert(slice_tenant(3, 16), 1);
    send_wait(0, command);
    wait_expiry(command.timer, 12000);
    tenants[0] = slice_tenant(0, 12);
    tenants[1] = slice_tenant(1, 12);

    // Run tenant A alone behind lanes ready one cycle in ten
    exp_ready_percent = '{10, 10};
    backlog_stop = 1'b0;
    start[0] = model.tenant_expiries[tenants[0]];
    fork
      keep_backlog(tenants[0], 500);
    join_none
    wait_start = cycle;
    while (model.tenant_expiries[tenants[0]] - start[0] < 3000 && cycle - wait_start < 40000) @(cycle_done);
    if (model.tenant_expiries[tenants[0]] - start[0] < 3000) begin
      fail($sformatf("idle slice credit: tenant %0d took only %0d expiries in 40000 cycles", tenants[0],
                     model.tenant_expiries[tenants[0]] - start[0]));
    end
    note($sformatf("idle slice credit: tenant %0d took %0d expiries in %0d cycles; tenant %0d joins",
                   tenants[0], model.tenant_expiries[tenants[0]] - start[0], cycle - wait_start, tenants[1]));
    fork
      keep_backlog(tenants[1], 500);
    join_none

    // Start the window in the cycle of tenant B's first expiry
    wait_start = cycle;
    forever begin
      for (int t = 0; t < 2; t++) start[t] = model.tenant_expiries[tenants[t]];
      @(cycle_done);
      if (model.tenant_expiries[tenants[1]] != start[1]) break;
      if (cycle - wait_start > 12000) begin
        fail($sformatf("idle slice credit: tenant %0d had no expiry within 12000 cycles", tenants[1]));
        break;
      end
    end

    // Count the next 600 expiries, and the longest run of B's without one of A's
    previous = start;
    total = 0;
    streak = 0;
    longest = 0;
    wait_start = cycle;
    forever begin
      if (model.tenant_expiries[tenants[0]] != previous[0]) begin
        streak = 0;
      end else begin
        streak += model.tenant_expiries[tenants[1]] - previous[1];
      end
      if (streak > longest) longest = streak;
      total = 0;
      for (int t = 0; t < 2; t++) begin
        previous[t] = model.tenant_expiries[tenants[t]];
        counts[t] = previous[t] - start[t];
        total += counts[t];
      end
      if (total >= 600 || cycle - wait_start > 20000) break;
      @(cycle_done);
    end
    backlog_stop = 1'b1;
    $display("FIGURE idle_credit_count_a %0d", counts[0]);
    $display("FIGURE idle_credit_count_b %0d", counts[1]);
    $display("FIGURE idle_credit_longest_b_run %0d", longest);
    for (int t = 0; t < 2; t++) begin
      share = rate(counts[t], total);
      if (total < 600 || share < 0.4 || share > 0.6) begin
        fail($sformatf("idle slice credit: tenant %0d (slice %0d, weight 1) got %0d of %0d expiries, expected 40%% to 60%%",
                       tenants[t], t, counts[t], total));
      end
    end
    wait_cycles(2);
    drain("idle slice credit");
  endtask

  // A tenant that stays idle while its slice's time moves on by more than the floor gap of 2^30
  // comes back at the slice time. In every slice, tenant B drains 38 rounds of 500 timers at
  // weight 1, about 1.16 * 2^30 of virtual time, and eleven tenants C take one timer each round,
  // which keeps them within 2^25 of the slice time, while tenant A has nothing armed, so the
  // floor sweep raises A's time as it falls behind. A, B and the Cs of every slice then get 30
  // timers each, due at one tick. With 13 tenants on 8 engines the order of their times decides
  // who is granted: coming back at the slice time, A gets about half of its 30 into the first
  // half of its slice's 390 expiries (14 to 16 over six seeds); coming back at the floor, 2^30
  // behind the others, it would be granted whenever it is not busy and finish its 30 early, so
  // more than 20 in the first half fails.
  localparam int FLOOR_OTHERS = 12;

  task automatic test_floor();
    tmr_command command;
    tmr_command batch[$];
    tmr_command next[$];
    tmr_command back[$];
    longint cycles[$];
    longint cutoff;
    int tenants[SLICES][FLOOR_OTHERS + 1];
    int idle_first;
    init_engine(16, 0);
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t <= FLOOR_OTHERS; t++) tenants[s][t] = slice_tenant(s, 5 + t);
    end

    // Each round's inserts go in while the round before drains with NIC time stopped. The 30
    // timers of each tenant for the comeback go in while B's last round drains, so the floor
    // moves on between A's rise at its insert and its rise when its timers fall due.
    freeze_time();
    for (int round = 0; round <= 38; round++) begin
      next.delete();
      if (round < 38) begin
        for (int i = 0; i < 500; i++) begin
          for (int s = 0; s < SLICES; s++) begin
            command = make_insert(tenants[s][1], 1);
            send(s % 2, command);
            next.push_back(command);
          end
        end
        for (int t = 2; t <= FLOOR_OTHERS; t++) begin
          for (int s = 0; s < SLICES; s++) begin
            command = make_insert(tenants[s][t], 1);
            send(s % 2, command);
            next.push_back(command);
          end
        end
      end else begin
        for (int i = 0; i < 30; i++) begin
          for (int s = 0; s < SLICES; s++) begin
            for (int t = 0; t <= FLOOR_OTHERS; t++) begin
              command = make_insert(tenants[s][t], 1);
              send((s + t) % 2, command);
              back.push_back(command);
            end
          end
        end
      end
      if (round > 0) begin
        wait_batch(batch, 6000, $sformatf("floor round %0d", round - 1));
      end
      wait_answers($sformatf("floor round %0d inserts", round), 6000);
      batch = next;
      if (round < 38) begin
        settle_batch(batch);
      end
    end
    note("floor: in every slice tenant B drained 19,000 timers and the Cs 38 each, tenant A idle throughout");

    // All 13 tenants of every slice due at one tick
    drain_batch_frozen(back, 6000, "floor comeback");

    // Count each slice's idle tenant among the first half of its slice's expiries
    for (int s = 0; s < SLICES; s++) begin
      cycles.delete();
      foreach (back[i]) begin
        if (back[i].timer != null && back[i].timer.delivered_cycle >= 0 && back[i].tenant / model.tenants_per_slice == s) begin
          cycles.push_back(back[i].timer.delivered_cycle);
        end
      end
      if (cycles.size() != 30 * (FLOOR_OTHERS + 1)) begin
        fail($sformatf("floor comeback, slice %0d: %0d of %0d timers expired", s, cycles.size(), 30 * (FLOOR_OTHERS + 1)));
        continue;
      end
      cycles.sort();
      cutoff = cycles[cycles.size() / 2 - 1];
      idle_first = 0;
      foreach (back[i]) begin
        if (back[i].tenant == tenants[s][0] && back[i].timer.delivered_cycle <= cutoff) idle_first++;
      end
      $display("FIGURE slice%0d_floor_comeback_idle_first %0d", s, idle_first);
      note($sformatf("floor comeback, slice %0d: tenant A took %0d of the first %0d expiries", s, idle_first,
                     cycles.size() / 2));
      if (idle_first > 20) begin
        fail($sformatf("floor comeback, slice %0d: tenant A took %0d of its 30 expiries in the first half, more than 20: it came back behind the slice time",
                       s, idle_first));
      end
    end
    drain("floor");
  endtask

  // Fail if the bounds do not allow every slice's labels an offset of zero
  function automatic void check_order_from_zero();
    for (int a = 0; a < SLICES; a++) begin
      for (int b = 0; b < SLICES; b++) begin
        if (a != b && order_bound[a][b] < 0) begin
          fail($sformatf("merge order: a word of slice %0d left after one of slice %0d whose label was %0d higher", b,
                         a, -order_bound[a][b]));
        end
      end
    end
  endfunction

  // Labels of grants that start from the scheduler's virtual time. A light tenant and a heavy
  // tenant, each the 17th of its slice, get the same history of 24 expiries in the same cycles
  // with the lanes open, so both come back from idle at the same virtual time. The heavy
  // tenant's weight then goes to 254, and each drains one backlog behind a throttled lane 0,
  // the first grant of each starting from the virtual time read at its pick. Counted from that
  // start, every label is the tenant's count of strides, and the merge order must fit offsets
  // of zero. The run after a core reset takes the two slices each way round.
  task automatic test_labels(input int light_slice, input int heavy_slice);
    tmr_command command;
    tmr_command history[$];
    tmr_command filler[$];
    tmr_command measured[$];
    int tenants[2];
    int weights[2];
    int backlogs[2];
    int stride;
    init_engine(100, 0);
    command = make_insert(slice_tenant(3, 16), 1);
    send_wait(0, command);
    wait_expiry(command.timer, 12000);
    // Assign one element at a time: Verilator gave 0 for the second element of this pattern
    tenants[0] = slice_tenant(light_slice, 16);
    tenants[1] = slice_tenant(heavy_slice, 16);
    weights = '{1, 254};
    backlogs = '{2, 300};

    // Give both tenants the same history, each on its own lane
    note("label history: 24 expiries for each tenant at weight 1");
    freeze_time();
    for (int i = 0; i < 24; i++) begin
      for (int t = 0; t < 2; t++) begin
        command = make_insert(tenants[t], 1);
        send(t, command);
        history.push_back(command);
      end
    end
    wait_answers("label history", 4000);
    drain_batch_frozen(history, 4000, "label history");
    wait_cycles(200);
    write_register(tenants[1], REG_WEIGHT, weights[1]);

    // Fill both FIFOs from slice 2 while the lanes are held
    exp_ready_percent = '{0, 0};
    freeze_time();
    for (int i = 0; i < 320; i++) begin
      command = make_insert(slice_tenant(2, 16), 1);
      send(i % 2, command);
      filler.push_back(command);
    end
    wait_answers("label filler", 8000);
    settle_batch(filler);
    wait_cycles(800);

    // Give each tenant one bucket on its own lane, walked from its last push
    order_label.delete();
    for (int m = 0; m < backlogs[1]; m++) begin
      for (int t = 0; t < 2; t++) begin
        if (m < backlogs[t]) begin
          stride = 65535 / weights[t];
          command = make_insert(tenants[t], 1);
          send(t, command);
          measured.push_back(command);
          order_label[command.flow] = longint'(backlogs[t] - 1 - m) * stride;
        end
      end
    end
    wait_answers("label backlog", 8000);
    settle_batch(measured);
    wait_cycles(300);

    // Compare every measured word that lane 0 takes
    note($sformatf("label backlog due, tick %0d..%0d; lane 0 open one cycle in four", model.tick_lo(),
                   model.tick_hi()));
    order_count = 0;
    order_skip = 0;
    order_seen = '0;
    for (int a = 0; a < SLICES; a++) begin
      for (int b = 0; b < SLICES; b++) order_bound[a][b] = 64'h3fff_ffff_ffff_ffff;
    end
    order_on = 1'b1;
    exp_ready_percent = '{25, 0};
    wait_batch(measured, 8000, "label backlog");
    order_on = 1'b0;
    exp_ready_percent = '{100, 100};
    thaw_time();
    $display("FIGURE label_order_compared %0d", order_count);
    if (order_count != measured.size()) begin
      fail($sformatf("label order: %0d of %0d measured expiries compared", order_count, measured.size()));
    end
    check_order_from_zero();
    write_register(tenants[1], REG_WEIGHT, 1);
    drain("labels");
  endtask

  // Memory BIST through the test access port
  // Select BIST, start it, poll BIST_STATUS until every unit is done and compare the fail bits
  task automatic run_bist(input logic [4:0] expect_fail);
    logic [63:0] out;
    int polls;
    note("select BIST");
    u_tap.load(4'b0010);
    u_tap.shift_dr(2, 64'b01, out);
    wait_cycles(40);
    expect_not_ready = 1'b1;
    note("start BIST");
    u_tap.load(4'b0010);
    u_tap.shift_dr(2, 64'b11, out);
    u_tap.load(4'b0011);
    polls = 0;
    out = '0;
    while (out[4:0] !== 5'h1f && polls < 80) begin
      u_tap.shift_dr(10, 64'h0, out);
      polls++;
    end
    note($sformatf("BIST_STATUS %b after %0d polls", out[9:0], polls));
    if (out[4:0] !== 5'h1f) begin
      fail($sformatf("BIST not done: status %b", out[9:0]));
    end
    if (out[9:5] !== expect_fail) begin
      fail($sformatf("BIST fail bits %b, expected %b", out[9:5], expect_fail));
    end
  endtask

  // Read BIST_STATUS, which rst_n must have cleared
  task automatic check_status_cleared(input string label);
    logic [63:0] out;
    u_tap.load(4'b0011);
    u_tap.shift_dr(10, 64'h0, out);
    if (out[9:0] !== 10'h000) begin
      fail($sformatf("%s: BIST_STATUS %b, expected 0", label, out[9:0]));
    end
  endtask

  // Reset the core with BIST still selected, then leave BIST by BIST_CTRL or by a TAP reset and
  // reset the core again
  task automatic leave_bist(input bit by_register);
    logic [63:0] out;
    expect_not_ready = 1'b0;
    ignore_outputs = 1'b1;
    ack_ready_percent = '{0, 0};
    exp_ready_percent = '{0, 0};
    assert_core_reset();
    ignore_outputs = 1'b0;
    wait_ns(8 * (high_ps + low_ps) * 0.001);
    release_core_reset();
    in_init = 1'b0;
    expect_not_ready = 1'b1;
    check_status_cleared("after rst_n with BIST selected");
    expect_not_ready = 1'b0;
    ignore_outputs = 1'b1;
    if (by_register) begin
      u_tap.load(4'b0010);
      u_tap.shift_dr(2, 64'b00, out);
    end else begin
      u_tap.pulse_reset(2);
      u_tap.leave_reset();
      read_idcode("after trst_n");
    end
    wait_cycles(10);
    assert_core_reset();
    ignore_outputs = 1'b0;
    wait_ns(8 * (high_ps + low_ps) * 0.001);
    release_core_reset();
    ack_ready_percent = '{100, 100};
    exp_ready_percent = '{100, 100};
  endtask

  // Check that the engine works again after BIST overwrote its memories
  task automatic traffic_after_bist();
    note("commands after BIST and rst_n");
    init_engine(2, 1);
    for (int i = 0; i < 30; i++) begin
      send(i % 2, make_insert(random_tenant(), random.range(1, 4)));
    end
    write_register(slice_tenant(2, 2), REG_WEIGHT, 9);
    read_register(slice_tenant(2, 2), REG_WEIGHT, 1);
    wait_answers("after BIST");
    drain("bist");
  endtask

  // Run BIST once, clean or with +sram_fault, and check the engine after it
  task automatic test_bist(input bit fault);
    init_engine(0, 0);
    u_tap.reset_state();
    read_idcode("baseline BIST");
    run_bist(fault ? 5'h1f : 5'h00);
    leave_bist(fault);
    traffic_after_bist();
  endtask

  // Map a memory's instance path to its BIST unit: slices 0 to 3 by their u_slice level, else the top
  function automatic logic [4:0] unit_of(string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "3") begin
        return 5'b00001 << (path[i + 7] - "0");
      end
    end
    return 5'b10000;
  endfunction

  // Map every memory of a comma-separated list to its unit, one memory a unit
  function automatic logic [4:0] units_of(string list);
    logic [4:0] units;
    logic [4:0] unit;
    int from;
    units = '0;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        unit = unit_of(list.substr(from, i - 1));
        if ((units & unit) != '0) begin
          fail($sformatf("+fault_in lists two memories of unit %b", unit));
        end
        units |= unit;
        from = i + 1;
      end
    end
    return units;
  endfunction

  // Run memory BIST clean, then with a fault in each memory that +fault_in or +coupling_in lists
  // The memory models hold the faults from +fault_after_ns on, so the clean pass, its trst_n
  // exit and traffic must end before then. Give each listed memory a unit of its own: a second
  // fault in one unit would hide a wrapper that fails to report its memory. A coupling fault is
  // found by the last read alone, where the engine sets its done and fail bits together.
  task automatic test_bist_isolated();
    string list;
    string coupled;
    longint after_ns;
    logic [4:0] units;
    if (!$value$plusargs("fault_in=%s", list) || !$value$plusargs("fault_after_ns=%d", after_ns)) begin
      fail("bist_isolated needs +fault_in and +fault_after_ns");
      return;
    end
    if ($value$plusargs("coupling_in=%s", coupled)) begin
      list = {list, ",", coupled};
    end
    units = units_of(list);

    // Run the clean pass
    init_engine(0, 0);
    u_tap.reset_state();
    read_idcode("baseline BIST");
    run_bist(5'h00);
    leave_bist(1'b0);
    traffic_after_bist();

    // Wait for the faults
    if ($realtime >= after_ns) begin
      fail($sformatf("clean BIST and its traffic ended at %0.1f ns, after the faults of %0d ns", $realtime, after_ns));
      return;
    end
    wait_ns(after_ns - $realtime);

    // Run the pass with faults, expecting the fail bits of their units and no other
    note($sformatf("faults in %s, units %b", list, units));
    run_bist(units);
    leave_bist(1'b1);
    wait_ready();
  endtask

  // Summary
  task automatic finish_run();
    errors = model.errors + u_tap.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE most_late_ticks %0d", model.most_late);
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d+%0d commands, %0d expiries, due ticks checked %0d (%0d unchecked), %0d errors",
             test_name, seed, cycle, model.accepted_commands[0], model.accepted_commands[1], model.expiries,
             model.due_checked, model.due_unchecked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Run settings and power-on
  initial begin
    int period_ps;
    longint watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    if (!$value$plusargs("sram_quiet_after_ns=%d", quiet_after_ns)) quiet_after_ns = 10000;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    low_ps = period_ps - high_ps;
    random = new(longint'(seed) * 1000003 + name_hash(test_name));
    model = new(random.range(0, 24'hffffff));
    if (!$value$plusargs("trace_from=%d", model.trace_from)) model.trace_from = -1;

    // Start every reset high for a picosecond, so that each one falls at least once and the
    // synchronizers' asynchronous clears act on any start state before the first clock edge
    rst_n = 1'b1;
    time_rst_n = 1'b1;
    #1ps;
    reset_fell_ns = $realtime;
    rst_n = 1'b0;
    time_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_valid = '0;
    cmd_data[0] = '0;
    cmd_data[1] = '0;
    ack_ready = '0;
    exp_ready = '0;
    ack_waiting = '0;
    exp_waiting = '0;
    held_known = 1'b0;
    ack_ready_percent = '{100, 100};
    exp_ready_percent = '{100, 100};
    nic = longint'(random.next() & 64'h0000_00ff_ffff_fff0);
    incr = 0;
    nic_step = 0;
    nic_freeze = 1'b0;
    time_gray = nic[47:0] ^ (nic[47:0] >> 1);
    cycle = 0;
    in_init = 1'b1;
    reset_edges = 0;
    release_cycle = 0;
    init_late_reported = 1'b0;
    ignore_outputs = 1'b0;
    expect_not_ready = 1'b0;
    expect_silence = 1'b0;
    counting = 1'b0;
    count_inserts = 0;
    count_expiries = 0;
    count_idle_lanes = 0;
    errors = 0;
    traffic_stop = 1'b1;
    traffic_pause = 1'b0;
    deck.delete();
    order_on = 1'b0;
    traffic_percent = 30;
    tenant_low = 0;
    tenant_high = 255;
    delay_low = 1;
    delay_high = 20;
    delay_align = 0;
    tenant_span = 64;

    $display("test %s seed %0d clk period %0d ps", test_name, seed, period_ps);
    // Allow a few times the normal length, and 8 us for a first tick of the reset length
    case (test_name)
      "workload": watchdog_ns = 25000;
      "idle": watchdog_ns = quiet_after_ns + 12000;
      "partial": watchdog_ns = 25000;
      "resets": watchdog_ns = 70000;
      "time": watchdog_ns = 25000;
      "capacity": watchdog_ns = 150000;
      "cancel": watchdog_ns = 30000;
      "range": watchdog_ns = 40000;
      "walk": watchdog_ns = 40000;
      "fairness": watchdog_ns = 80000;
      "labels": watchdog_ns = 20000;
      default: watchdog_ns = 30000;
    endcase
    if (then_name == "labels") watchdog_ns += 40000;
    if (then_name == "floor") watchdog_ns += 60000;
    if (then_name == "wrap") watchdog_ns += 40000;
    fork
      begin
        wait_ns(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    // Power-on resets, in the resets run each at its minimum length and with tck idle until the
    // engine has been checked
    if (test_name == "resets") begin
      u_tap.clock_on = 1'b0;
      fork
        begin
          wait_ns(12.0);
          time_rst_n = 1'b1;
        end
        begin
          wait_ns(20.0);
          u_tap.release_reset();
        end
        begin
          wait_ns(1.0 + 8 * period_ns);
          release_core_reset();
        end
      join
      note("power-on resets released at their minimum lengths, with no tck edge");
    end else begin
      wait_ns(12.0);
      time_rst_n = 1'b1;
      wait_ns(10.0);
      u_tap.release_reset();
      wait_ns(8.0);
      release_core_reset();
    end

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "resets": test_resets();
      "time": test_time();
      "capacity": test_capacity();
      "cancel": test_cancel();
      "range": test_range();
      "walk": test_walk();
      "fairness": test_fairness();
      "labels": test_labels(1, 0);
      "bist_pass": test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "bist_isolated": test_bist_isolated();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // Run a second test after a core reset, where the sign-off's run list has no room for a run of its own
    case (then_name)
      "": ;
      "labels": begin
        core_reset(8 * period_ns);
        test_labels(1, 0);
        test_labels(0, 1);
      end
      "floor": begin
        core_reset(8 * period_ns);
        test_floor();
      end
      "wrap": begin
        core_reset(8 * period_ns);
        init_engine(0, 0);
        wheel_wrap(6);
      end
      default: fail($sformatf("no test named %s", then_name));
    endcase
    finish_run();
  end
endmodule
