// Timer engine reference model

package tmr_model_pkg;

  // Engine limits
  localparam int SLICES = 4;
  localparam int TENANT_COUNT = 256;
  localparam int POOL_ENTRIES = 1024;
  localparam int QUOTA_LIMIT = 1024;
  localparam int MAX_DELAY = 261888;
  localparam int ACK_OUTSTANDING = 32;
  localparam int LAG_TICKS = 128;
  localparam int FEWEST_TENANTS = 24;

  // Opcodes and registers
  localparam int OP_INSERT = 1;
  localparam int OP_CANCEL = 2;
  localparam int OP_WRITE = 3;
  localparam int OP_READ = 4;
  localparam int REG_ENABLE = 0;
  localparam int REG_WEIGHT = 1;
  localparam int REG_QUOTA = 2;
  localparam int REG_TICK_LENGTH = 3;

  // Acknowledge status
  localparam int ST_INSERTED = 0;
  localparam int ST_DISABLED = 1;
  localparam int ST_QUOTA = 2;
  localparam int ST_RANGE = 3;
  localparam int ST_POOL = 4;
  localparam int ST_HIT = 5;
  localparam int ST_MISS = 6;
  localparam int ST_WRITTEN = 7;
  localparam int ST_READ = 8;
  localparam int ST_BAD = 15;

  // Reset values
  localparam int RESET_ENABLE = 1;
  localparam int RESET_WEIGHT = 1;
  localparam int RESET_QUOTA = 1024;
  localparam int RESET_TICK_LENGTH = 2000;

  // Margins in NIC counts
  // The core sees NIC time through a capture register and two synchronizer
  // flops, so its view trails the driven value by up to this many counts.
  localparam int SYNC_COUNTS = 3;
  // A reseed after rst_n, time_rst_n or a step needs two agreeing samples.
  localparam int SEED_COUNTS = 8;
  localparam int EARLY_SLACK = 3;

  // Verdicts of one reject check
  localparam int PASSES = 0;
  localparam int EITHER = 1;
  localparam int FAILS = 2;

  typedef class tmr_timer;

  // Random numbers, the same sequence in every simulator
  class tmr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One command on a lane
  class tmr_command;
    int opcode;
    int register_number;
    int tenant;
    int handle;
    int delay;
    int cookie;
    int flow;
    logic [95:0] noise;
    int lane = -1;
    longint accept_cycle = -1;
    longint accept_incr;
    longint tick_lo_at_accept;
    longint tick_hi_at_accept;
    longint ack_cycle = -1;
    int ack_status = -1;
    int ack_payload;
    tmr_timer timer;

    function new(int opcode, int tenant);
      this.opcode = opcode;
      this.tenant = tenant;
      register_number = 0;
      handle = 0;
      delay = 0;
      cookie = 0;
      flow = 0;
      noise = '0;
    endfunction

    function logic [95:0] pack();
      logic [95:0] word;
      word = '0;
      word[95:92] = opcode[3:0];
      word[91:88] = register_number[3:0];
      word[87:80] = tenant[7:0];
      word[79:68] = handle[11:0];
      word[67:50] = delay[17:0];
      word[49:37] = cookie[12:0];
      word[23:0] = flow[23:0];
      return word | noise;
    endfunction

    // Fill the fields that the opcode ignores; bits 36:24 stay 0
    function void add_noise(tmr_random random);
      logic [95:0] bits;
      logic [95:0] mask;
      bits = {random.next(), random.next()};
      mask = '0;
      case (opcode)
        OP_INSERT: begin
          mask[91:88] = '1;
          mask[79:68] = '1;
        end
        OP_CANCEL: begin
          mask[91:88] = '1;
          mask[67:50] = '1;
          mask[23:0] = '1;
        end
        OP_WRITE: begin
          mask[79:37] = '1;
          mask[23:12] = '1;
        end
        OP_READ: begin
          mask[79:37] = '1;
          mask[23:0] = '1;
        end
        default: begin
          mask = '0;
        end
      endcase
      noise = bits & mask;
    endfunction

    function string describe();
      case (opcode)
        OP_INSERT: return $sformatf("insert tenant %0d delay %0d cookie %0d flow %0h", tenant, delay, cookie, flow);
        OP_CANCEL: return $sformatf("cancel tenant %0d handle %03h cookie %0d", tenant, handle, cookie);
        OP_WRITE: return $sformatf("write tenant %0d register %0d data %0d", tenant, register_number, flow & 12'hfff);
        OP_READ: return $sformatf("read tenant %0d register %0d", tenant, register_number);
        default: return $sformatf("opcode %0d", opcode);
      endcase
    endfunction
  endclass

  // One armed or offered timer
  class tmr_timer;
    tmr_command insert;
    int tenant;
    int slice;
    int cookie;
    int flow;
    int delay;
    int handle = -1;
    int status = -1;
    longint due_lo;
    longint due_hi;
    longint due_full = -1;
    int due_bits = -1;
    int tick_length_min;
    longint delivered_cycle = -1;
    int delivered_lane = -1;
    int delivered_handle = -1;
    longint cancel_hit_cycle = -1;
    longint cancel_tick_lo;
    longint gone_cycle = -1;
    bit killed;
    int hit_before_handle = -1;

    function bit expected();
      return !killed && status <= 0 && cancel_hit_cycle < 0;
    endfunction

    function bit outstanding();
      return expected() && delivered_cycle < 0;
    endfunction
  endclass

  // One configuration write
  class tmr_write;
    int value;
    longint accept_cycle;
    longint ack_cycle = -1;
  endclass

  // Linear bound on the engine's tick count against NIC increments
  class tmr_tick_bound;
    longint base_tick;
    longint base_incr;
    longint length;

    function void set(longint tick, longint from_incr, longint tick_length);
      base_tick = tick;
      base_incr = from_incr;
      length = tick_length < 1 ? 1 : tick_length;
    endfunction

    function longint at(longint incr);
      if (incr <= base_incr) begin
        return base_tick;
      end
      return base_tick + (incr - base_incr) / length;
    endfunction
  endclass

  // Expected behaviour of tmr_top at its ports
  class tmr_model;
    // Time and progress
    longint cycle_now;
    longint incr_now;
    real ns_now;
    tmr_tick_bound upper;
    tmr_tick_bound lower;
    int tick_length;
    longint length_ack_cycle;
    int length_before;
    int length_writes_open;
    int owed_lo;
    int owed_hi;

    // Engine size, found at start
    int tenants_per_slice;
    bit tenants_known;

    // Commands waiting for their acknowledge
    tmr_command pending[2][$];

    // Configuration writes by key
    tmr_write writes[int][$];

    // Timers
    tmr_timer by_flow[int];
    tmr_timer tenant_timers[TENANT_COUNT][$];
    tmr_timer slice_timers[SLICES][$];
    tmr_timer handle_timers[int][$];
    tmr_timer handle_owner[int];
    tmr_command cancels[int][$];
    longint last_due[2][TENANT_COUNT];
    int flow_serial;
    int flow_offset;
    longint next_purge;

    // Counts
    int errors;
    int max_errors;
    int accepted_commands[2];
    int status_count[16];
    int expiries;
    int lane_expiries[2];
    int tenant_expiries[TENANT_COUNT];
    int due_checked;
    int due_unchecked;
    longint most_late;
    longint trace_from;

    function new(int flow_offset);
      upper = new();
      lower = new();
      this.flow_offset = flow_offset;
      flow_serial = 0;
      max_errors = 40;
      errors = 0;
      tenants_per_slice = 64;
      tenants_known = 0;
      owed_lo = 0;
      owed_hi = 0;
      trace_from = -1;
      clear_state();
      reset_time(0);
    endfunction

    // Report a mismatch
    function void fail(string message);
      errors++;
      if (errors <= max_errors) begin
        $display("ERROR %0.3f ns cycle %0d: %s", ns_now, cycle_now, message);
      end
      if (errors == max_errors) begin
        $display("ERROR further errors are counted but not printed");
      end
    endfunction

    function bit tracing();
      return trace_from >= 0 && cycle_now >= trace_from;
    endfunction

    // Engine size
    function int engine_tenants();
      return SLICES * tenants_per_slice;
    endfunction

    function int slice_of(int tenant);
      return tenant / tenants_per_slice;
    endfunction

    function void set_tenants_per_slice(int count);
      tenants_per_slice = count;
      tenants_known = 1;
    endfunction

    // Unique flow IDs, spread over all 24 bits
    function int next_flow();
      flow_serial++;
      return (flow_serial * 24'h9e3779 + flow_offset) & 24'hffffff;
    endfunction

    // Drop everything that rst_n clears
    function void clear_state();
      foreach (pending[lane]) begin
        for (int i = 0; i < pending[lane].size(); i++) begin
          if (pending[lane][i].timer != null) begin
            pending[lane][i].timer.killed = 1;
          end
        end
        pending[lane].delete();
      end
      foreach (by_flow[flow]) begin
        by_flow[flow].killed = 1;
      end
      for (int tenant = 0; tenant < TENANT_COUNT; tenant++) begin
        tenant_timers[tenant].delete();
        last_due[0][tenant] = -1;
        last_due[1][tenant] = -1;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_timers[slice].delete();
      end
      handle_timers.delete();
      handle_owner.delete();
      cancels.delete();
      writes.delete();
      tick_length = RESET_TICK_LENGTH;
      length_before = RESET_TICK_LENGTH;
      length_ack_cycle = cycle_now;
      length_writes_open = 0;
      owed_lo = 0;
      owed_hi = 0;
    endfunction

    function void reset_time(longint incr);
      upper.set(0, incr, RESET_TICK_LENGTH);
      lower.set(0, incr + SEED_COUNTS + SYNC_COUNTS, RESET_TICK_LENGTH);
    endfunction

    // Events from the bench
    function void advance(longint cycle, longint incr, real ns);
      cycle_now = cycle;
      incr_now = incr;
      ns_now = ns;
      if (cycle >= next_purge) begin
        purge();
        next_purge = cycle + 256;
      end
    endfunction

    function void core_reset_assert();
      clear_state();
    endfunction

    function void core_reset_release();
      reset_time(incr_now);
    endfunction

    // A time reset or a NIC time step stops ticks until a new seed
    function void time_pause();
      if (tracing()) begin
        $display("TRACE %0d time pause at incr %0d ticks %0d..%0d", cycle_now, incr_now, lower.at(incr_now), upper.at(incr_now));
      end
      lower.set(lower.at(incr_now), incr_now + SEED_COUNTS + SYNC_COUNTS, lower.length);
    endfunction

    function void set_owed(int low, int high);
      owed_lo = low;
      owed_hi = high;
    endfunction

    function longint tick_hi();
      return upper.at(incr_now);
    endfunction

    function longint tick_lo();
      return lower.at(incr_now);
    endfunction

    // Configuration registers
    function int write_key(int tenant, int register_number);
      if (register_number == REG_TICK_LENGTH) begin
        return 4 * TENANT_COUNT + REG_TICK_LENGTH;
      end
      return 4 * tenant + register_number;
    endfunction

    function int reset_value(int register_number);
      case (register_number)
        REG_ENABLE: return RESET_ENABLE;
        REG_WEIGHT: return RESET_WEIGHT;
        REG_QUOTA: return RESET_QUOTA;
        default: return RESET_TICK_LENGTH;
      endcase
    endfunction

    function int stored_value(int register_number, int data);
      case (register_number)
        REG_ENABLE: return data & 1;
        REG_WEIGHT: return (data & 8'hff) == 0 ? 1 : data & 8'hff;
        REG_QUOTA: return (data & 11'h7ff) > QUOTA_LIMIT ? QUOTA_LIMIT : data & 11'h7ff;
        default: return (data & 12'hfff) == 0 ? 1 : data & 12'hfff;
      endcase
    endfunction

    // Values a register may hold for a command accepted at first and answered at last
    function void allowed_values(int key, int register_number, longint first, longint last, ref int values[$]);
      tmr_write done[$];
      tmr_write list[$];
      values.delete();
      if (writes.exists(key)) begin
        list = writes[key];
        foreach (list[i]) begin
          if (list[i].ack_cycle >= 0 && list[i].ack_cycle < first) begin
            done.push_back(list[i]);
          end
        end
        foreach (list[i]) begin
          if (list[i].accept_cycle < last && (list[i].ack_cycle < 0 || list[i].ack_cycle >= first)) begin
            values.push_back(list[i].value);
          end
        end
      end
      if (done.size() == 0) begin
        values.push_back(reset_value(register_number));
      end
      foreach (done[i]) begin
        bit superseded;
        superseded = 0;
        foreach (done[j]) begin
          if (done[j].accept_cycle > done[i].ack_cycle) begin
            superseded = 1;
          end
        end
        if (!superseded) begin
          values.push_back(done[i].value);
        end
      end
    endfunction

    function int values_min(int values[$]);
      int result;
      result = values[0];
      foreach (values[i]) begin
        if (values[i] < result) result = values[i];
      end
      return result;
    endfunction

    function int values_max(int values[$]);
      int result;
      result = values[0];
      foreach (values[i]) begin
        if (values[i] > result) result = values[i];
      end
      return result;
    endfunction

    // A lane takes a command
    function void accept(int lane, tmr_command command);
      command.lane = lane;
      command.accept_cycle = cycle_now;
      command.accept_incr = incr_now;
      command.tick_lo_at_accept = lower.at(incr_now);
      command.tick_hi_at_accept = upper.at(incr_now);
      pending[lane].push_back(command);
      accepted_commands[lane]++;
      if (tracing()) begin
        $display("TRACE %0d lane %0d takes %s", cycle_now, lane, command.describe());
      end
      if (pending[lane].size() > ACK_OUTSTANDING) begin
        fail($sformatf("lane %0d holds %0d commands without acknowledge, more than %0d", lane, pending[lane].size(), ACK_OUTSTANDING));
      end

      case (command.opcode)
        OP_INSERT: accept_insert(command);
        OP_CANCEL: begin
          if (!cancels.exists(command.handle)) begin
            cancels[command.handle] = {};
          end
          cancels[command.handle].push_back(command);
        end
        OP_WRITE: accept_write(command);
        default: begin
        end
      endcase
    endfunction

    function void accept_insert(tmr_command command);
      tmr_timer timer;
      int lengths[$];
      timer = new();
      timer.insert = command;
      timer.tenant = command.tenant;
      timer.slice = command.tenant < engine_tenants() ? slice_of(command.tenant) : -1;
      timer.cookie = command.cookie;
      timer.flow = command.flow;
      timer.delay = command.delay;
      allowed_values(write_key(0, REG_TICK_LENGTH), REG_TICK_LENGTH, cycle_now, cycle_now + 1, lengths);
      timer.tick_length_min = values_min(lengths);
      command.timer = timer;
      if (by_flow.exists(command.flow)) begin
        fail($sformatf("bench reused flow %0h", command.flow));
      end
      by_flow[command.flow] = timer;
      tenant_timers[timer.tenant].push_back(timer);
      if (timer.slice >= 0) begin
        slice_timers[timer.slice].push_back(timer);
      end
    endfunction

    function void accept_write(tmr_command command);
      tmr_write write;
      int register_number;
      int key;
      register_number = command.register_number;
      if (register_number > REG_TICK_LENGTH) begin
        return;
      end
      if (register_number != REG_TICK_LENGTH && command.tenant >= engine_tenants()) begin
        return;
      end
      key = write_key(command.tenant, register_number);
      write = new();
      write.value = stored_value(register_number, command.flow);
      write.accept_cycle = cycle_now;
      if (!writes.exists(key)) begin
        writes[key] = {};
      end
      writes[key].push_back(write);
      if (register_number == REG_TICK_LENGTH) begin
        // Allow a tick at once and up to two more of the old length
        upper.set(upper.at(incr_now) + 2, incr_now - (write.value - 1), write.value);
        foreach (by_flow[flow]) begin
          if (by_flow[flow].outstanding() && by_flow[flow].tick_length_min > write.value) begin
            by_flow[flow].tick_length_min = write.value;
          end
        end
        length_writes_open++;
      end
    endfunction

    // An acknowledge arrives
    function void acknowledge(int lane, logic [15:0] data);
      tmr_command command;
      int status;
      int payload;
      if ($isunknown(data)) begin
        fail($sformatf("acknowledge lane %0d carries unknown bits %h", lane, data));
      end
      status = data[15:12];
      payload = data[11:0];
      status_count[status]++;
      if (pending[lane].size() == 0) begin
        fail($sformatf("acknowledge %h on lane %0d with no command waiting", data, lane));
        return;
      end
      command = pending[lane].pop_front();
      if (tracing()) begin
        $display("TRACE %0d lane %0d acknowledge %0d/%03h for %s (accepted at incr %0d ticks %0d..%0d, now incr %0d ticks %0d..%0d)",
                 cycle_now, lane, status, payload, command.describe(), command.accept_incr, command.tick_lo_at_accept,
                 command.tick_hi_at_accept, incr_now, lower.at(incr_now), upper.at(incr_now));
      end
      command.ack_cycle = cycle_now;
      command.ack_status = status;
      command.ack_payload = payload;

      if (command.opcode == OP_INSERT) begin
        check_insert(command, status, payload);
      end else if (command.opcode == OP_CANCEL) begin
        check_cancel(command, status, payload);
      end else if (command.opcode == OP_WRITE || command.opcode == OP_READ) begin
        check_config(command, status, payload);
      end else begin
        expect_status(command, status, payload, ST_BAD, 0);
      end
    endfunction

    function void expect_status(tmr_command command, int status, int payload, int want_status, int want_payload);
      if (status != want_status || payload != want_payload) begin
        fail($sformatf("lane %0d %s: acknowledge %0d/%03h, expected %0d/%03h", command.lane, command.describe(),
                       status, payload, want_status, want_payload));
      end
    endfunction

    // Configuration commands
    function void check_config(tmr_command command, int status, int payload);
      int register_number;
      int key;
      int values[$];
      bit found;
      register_number = command.register_number;
      if (register_number > REG_TICK_LENGTH) begin
        expect_status(command, status, payload, ST_BAD, 0);
        return;
      end
      if (register_number != REG_TICK_LENGTH && command.tenant >= engine_tenants()) begin
        expect_status(command, status, payload, ST_BAD, 0);
        return;
      end
      if (register_number != REG_TICK_LENGTH && !tenants_known && command.tenant >= SLICES * FEWEST_TENANTS && status == ST_BAD) begin
        if (payload != 0) begin
          fail($sformatf("%s: status 15 with payload %03h", command.describe(), payload));
        end
        return;
      end
      key = write_key(command.tenant, register_number);

      if (command.opcode == OP_WRITE) begin
        tmr_write write;
        tmr_write list[$];
        write = null;
        if (writes.exists(key)) begin
          list = writes[key];
        end
        foreach (list[i]) begin
          if (list[i].accept_cycle == command.accept_cycle && list[i].ack_cycle < 0) begin
            write = list[i];
          end
        end
        expect_status(command, status, payload, ST_WRITTEN, stored_value(register_number, command.flow));
        if (write != null) begin
          write.ack_cycle = cycle_now;
        end
        if (register_number == REG_TICK_LENGTH) begin
          int value;
          value = stored_value(register_number, command.flow);
          length_before = int'(lower.length);
          lower.set(lower.at(incr_now), incr_now + length_before + SYNC_COUNTS - value, value);
          tick_length = value;
          length_ack_cycle = cycle_now;
          length_writes_open--;
        end
        return;
      end

      allowed_values(key, register_number, command.accept_cycle, cycle_now, values);
      found = 0;
      foreach (values[i]) begin
        if (values[i] == payload) found = 1;
      end
      if (status != ST_READ || !found) begin
        fail($sformatf("lane %0d %s: acknowledge %0d/%0d, expected %0d with one of %p", command.lane,
                       command.describe(), status, payload, ST_READ, values));
      end
    endfunction

    // Inserts
    function int tenant_verdict(tmr_command command);
      int values[$];
      if (command.tenant >= engine_tenants()) begin
        return FAILS;
      end
      allowed_values(write_key(command.tenant, REG_ENABLE), REG_ENABLE, command.accept_cycle, cycle_now, values);
      if (values_max(values) == 0) return FAILS;
      if (values_min(values) == 1) return PASSES;
      return EITHER;
    endfunction

    function int delay_verdict(tmr_command command);
      if (command.delay == 0 || command.delay > MAX_DELAY) return FAILS;
      if (command.delay + owed_lo > MAX_DELAY) return FAILS;
      if (command.delay + owed_hi > MAX_DELAY) return EITHER;
      return PASSES;
    endfunction

    // Bounds on the timers that the engine held when it judged an insert
    function void held_bounds(tmr_timer timers[$], tmr_command command, output int low, output int high);
      longint first;
      longint now_hi;
      first = command.accept_cycle;
      now_hi = upper.at(incr_now);
      low = 0;
      high = 0;
      foreach (timers[i]) begin
        tmr_timer other;
        other = timers[i];
        if (other == command.timer || other.killed) begin
          continue;
        end
        if ((other.status == 0 || other.status < 0) && other.insert.accept_cycle < cycle_now
            && !(other.delivered_cycle >= 0 && other.delivered_cycle < first)
            && !(other.gone_cycle >= 0 && other.gone_cycle < first)) begin
          high++;
        end
        if (other.status == 0 && other.insert.ack_cycle < first && other.delivered_cycle < 0
            && other.gone_cycle < 0 && other.due_lo > now_hi
            && !(other.cancel_hit_cycle >= 0 && cancelled_may_be_freed(other, now_hi))) begin
          low++;
        end
      end
    endfunction

    function int quota_verdict(tmr_command command);
      int values[$];
      int low;
      int high;
      allowed_values(write_key(command.tenant, REG_QUOTA), REG_QUOTA, command.accept_cycle, cycle_now, values);
      if (tenant_timers[command.tenant].size() - 1 < values_min(values)) begin
        return PASSES;
      end
      held_bounds(tenant_timers[command.tenant], command, low, high);
      if (low >= values_max(values)) return FAILS;
      if (high < values_min(values)) return PASSES;
      return EITHER;
    endfunction

    function int pool_verdict(tmr_command command);
      int low;
      int high;
      int slice;
      slice = slice_of(command.tenant);
      if (slice_timers[slice].size() - 1 < POOL_ENTRIES) begin
        return PASSES;
      end
      held_bounds(slice_timers[slice], command, low, high);
      if (low >= POOL_ENTRIES) return FAILS;
      if (high < POOL_ENTRIES) return PASSES;
      return EITHER;
    endfunction

    function void check_insert(tmr_command command, int status, int payload);
      tmr_timer timer;
      int codes[4];
      int verdict;
      timer = command.timer;
      codes = '{ST_DISABLED, ST_RANGE, ST_QUOTA, ST_POOL};
      for (int check = 0; check < 4; check++) begin
        case (check)
          0: verdict = tenant_verdict(command);
          1: verdict = delay_verdict(command);
          2: verdict = quota_verdict(command);
          default: verdict = pool_verdict(command);
        endcase
        if (status == codes[check]) begin
          if (verdict == PASSES) begin
            fail($sformatf("lane %0d %s: rejected with status %0d, which cannot apply", command.lane,
                           command.describe(), status));
          end
          if (payload != 0) begin
            fail($sformatf("lane %0d %s: reject with payload %03h", command.lane, command.describe(), payload));
          end
          reject_timer(timer, status);
          return;
        end
        if (verdict == FAILS) begin
          fail($sformatf("lane %0d %s: acknowledge %0d/%03h, expected status %0d", command.lane,
                         command.describe(), status, payload, codes[check]));
          reject_timer(timer, status);
          return;
        end
      end
      if (status != ST_INSERTED) begin
        fail($sformatf("lane %0d %s: acknowledge %0d/%03h, expected an insert status", command.lane,
                       command.describe(), status, payload));
        reject_timer(timer, status);
        return;
      end
      arm_timer(timer, payload);
    endfunction

    function void reject_timer(tmr_timer timer, int status);
      timer.status = status == 0 ? 15 : status;
      if (timer.delivered_cycle >= 0) begin
        fail($sformatf("timer flow %0h expired although its insert got status %0d", timer.flow, status));
      end
    endfunction

    function void arm_timer(tmr_timer timer, int handle);
      tmr_timer owner;
      longint now_hi;
      now_hi = upper.at(incr_now);
      timer.status = 0;
      timer.handle = handle;
      timer.due_lo = timer.insert.tick_lo_at_accept + timer.delay;
      timer.due_hi = now_hi + timer.delay;
      if (handle[11:10] != timer.slice) begin
        fail($sformatf("tenant %0d got handle %03h outside its slice %0d", timer.tenant, handle, timer.slice));
      end
      if (timer.delivered_cycle >= 0 && timer.delivered_handle != handle) begin
        fail($sformatf("flow %0h expired with handle %03h before its acknowledge gave %03h", timer.flow,
                       timer.delivered_handle, handle));
      end
      if (timer.hit_before_handle >= 0 && timer.hit_before_handle != handle) begin
        fail($sformatf("a cancel of handle %03h hit flow %0h, which then got handle %03h", timer.hit_before_handle,
                       timer.flow, handle));
      end
      if (handle_owner.exists(handle)) begin
        owner = handle_owner[handle];
        if (!owner.killed && owner.status == 0 && owner.delivered_cycle < 0 && owner.due_lo > now_hi
            && !(owner.cancel_hit_cycle >= 0 && cancelled_may_be_freed(owner, now_hi))) begin
          fail($sformatf("handle %03h given to flow %0h while flow %0h still holds it", handle, timer.flow, owner.flow));
        end
      end
      handle_owner[handle] = timer;
      if (!handle_timers.exists(handle)) begin
        handle_timers[handle] = {};
      end
      handle_timers[handle].push_back(timer);
    endfunction

    // Cancels
    function void check_cancel(tmr_command command, int status, int payload);
      tmr_timer candidates[$];
      tmr_timer timer_list[$];
      tmr_command rival_list[$];
      tmr_timer chosen;
      bit must_hit;
      bit rivals;
      longint first;
      longint now_hi;
      first = command.accept_cycle;
      now_hi = upper.at(incr_now);

      if (payload != command.handle) begin
        fail($sformatf("lane %0d %s: payload %03h is not the handle", command.lane, command.describe(), payload));
      end

      rivals = 0;
      if (cancels.exists(command.handle)) begin
        rival_list = cancels[command.handle];
      end
      foreach (rival_list[i]) begin
        tmr_command other;
        other = rival_list[i];
        if (other != command && other.accept_cycle < cycle_now && (other.ack_cycle < 0 || other.ack_cycle >= first)) begin
          rivals = 1;
        end
      end

      if (handle_timers.exists(command.handle)) begin
        timer_list = handle_timers[command.handle];
        foreach (timer_list[i]) begin
          tmr_timer timer;
          timer = timer_list[i];
          if (timer.killed || timer.tenant != command.tenant || timer.cookie != command.cookie) begin
            continue;
          end
          if (timer.delivered_cycle >= 0 && timer.delivered_cycle < first) begin
            continue;
          end
          if (timer.cancel_hit_cycle >= 0 && timer.cancel_hit_cycle < first) begin
            continue;
          end
          candidates.push_back(timer);
        end
      end

      must_hit = 0;
      foreach (candidates[i]) begin
        if (candidates[i].insert.ack_cycle < first && candidates[i].delivered_cycle < 0 && candidates[i].cancel_hit_cycle < 0
            && candidates[i].due_lo > now_hi && !rivals) begin
          must_hit = 1;
        end
      end

      if (status == ST_MISS) begin
        if (must_hit) begin
          fail($sformatf("lane %0d %s: miss, but the timer is armed and not due", command.lane, command.describe()));
        end
        return;
      end
      if (status != ST_HIT) begin
        fail($sformatf("lane %0d %s: acknowledge %0d/%03h, expected 5 or 6", command.lane, command.describe(),
                       status, payload));
        return;
      end

      chosen = null;
      foreach (candidates[i]) begin
        if (chosen == null && candidates[i].delivered_cycle < 0 && candidates[i].cancel_hit_cycle < 0) begin
          chosen = candidates[i];
        end
      end
      if (chosen == null && candidates.size() == 0) begin
        // The handle may belong to an insert whose acknowledge is still to come
        for (int i = 0; i < tenant_timers[command.tenant].size(); i++) begin
          tmr_timer timer;
          timer = tenant_timers[command.tenant][i];
          if (chosen == null && timer.status < 0 && !timer.killed && timer.cookie == command.cookie
              && timer.insert.accept_cycle < cycle_now && timer.delivered_cycle < 0 && timer.cancel_hit_cycle < 0) begin
            chosen = timer;
            timer.hit_before_handle = command.handle;
          end
        end
      end
      if (chosen == null) begin
        if (candidates.size() > 0) begin
          fail($sformatf("lane %0d %s taken at cycle %0d: hit, but flow %0h %s at cycle %0d", command.lane,
                         command.describe(), command.accept_cycle, candidates[0].flow,
                         candidates[0].delivered_cycle >= 0 ? "left on an expiry lane" : "had a cancel hit",
                         candidates[0].delivered_cycle >= 0 ? candidates[0].delivered_cycle : candidates[0].cancel_hit_cycle));
        end else begin
          fail($sformatf("lane %0d %s: hit, but no armed timer has this handle, tenant and cookie", command.lane,
                         command.describe()));
        end
        return;
      end
      chosen.cancel_hit_cycle = cycle_now;
      chosen.cancel_tick_lo = command.tick_lo_at_accept;
    endfunction

    // A cancelled timer keeps its entry until its bucket is next drained. The drain of its
    // tenant trails the tick count by up to LAG_TICKS and the owed ticks, so the bucket may
    // come up at any tick from that far back before the cancel.
    function bit cancelled_may_be_freed(tmr_timer timer, longint now_hi);
      longint start;
      start = timer.cancel_tick_lo - LAG_TICKS - owed_hi;
      for (longint lap = 0; timer.due_hi - 256 * lap >= start; lap++) begin
        if (timer.due_lo - 256 * lap <= now_hi) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // An expiry arrives
    function void expiry(int lane, logic [63:0] data);
      tmr_timer timer;
      int tenant;
      int handle;
      int cookie;
      int due;
      int flow;
      longint earliest;
      longint window_lo;
      longint window_hi;
      if ($isunknown(data)) begin
        fail($sformatf("expiry lane %0d carries unknown bits %h", lane, data));
        return;
      end
      tenant = data[63:56];
      handle = data[55:44];
      cookie = data[43:31];
      due = data[30:24];
      flow = data[23:0];
      if (tracing()) begin
        $display("TRACE %0d lane %0d expiry tenant %0d handle %03h cookie %0d due %0d flow %0h (incr %0d ticks %0d..%0d)",
                 cycle_now, lane, tenant, handle, cookie, due, flow, incr_now, lower.at(incr_now), upper.at(incr_now));
      end
      expiries++;
      lane_expiries[lane]++;
      tenant_expiries[tenant]++;

      if (!by_flow.exists(flow)) begin
        fail($sformatf("expiry lane %0d %h names no timer", lane, data));
        return;
      end
      timer = by_flow[flow];
      if (timer.killed) begin
        fail($sformatf("expiry lane %0d of flow %0h, which rst_n cleared", lane, flow));
        return;
      end
      if (timer.status > 0) begin
        fail($sformatf("expiry lane %0d of flow %0h, whose insert got status %0d", lane, flow, timer.status));
        return;
      end
      if (timer.delivered_cycle >= 0) begin
        fail($sformatf("second expiry of flow %0h on lane %0d", flow, lane));
        return;
      end
      if (timer.cancel_hit_cycle >= 0) begin
        fail($sformatf("expiry lane %0d of flow %0h after its cancel hit", lane, flow));
      end
      if (tenant != timer.tenant || cookie != timer.cookie) begin
        fail($sformatf("expiry lane %0d of flow %0h: tenant %0d cookie %0d, expected tenant %0d cookie %0d", lane, flow,
                       tenant, cookie, timer.tenant, timer.cookie));
      end
      if (timer.handle >= 0 && handle != timer.handle) begin
        fail($sformatf("expiry lane %0d of flow %0h: handle %03h, expected %03h", lane, flow, handle, timer.handle));
      end
      timer.delivered_cycle = cycle_now;
      timer.delivered_lane = lane;
      timer.delivered_handle = handle;
      timer.due_bits = due;

      // Never before real NIC time allows
      earliest = timer.insert.accept_incr + longint'(timer.delay - 1) * timer.tick_length_min - EARLY_SLACK;
      if (incr_now < earliest) begin
        fail($sformatf("expiry lane %0d of flow %0h (tenant %0d delay %0d) is early: %0d NIC counts after the insert, at least %0d due",
                       lane, flow, tenant, timer.delay, incr_now - timer.insert.accept_incr,
                       earliest - timer.insert.accept_incr));
      end

      // Due tick, where the window allows it to be known
      window_lo = timer.insert.tick_lo_at_accept + timer.delay;
      window_hi = (timer.status == 0 ? timer.due_hi : upper.at(incr_now) + timer.delay);
      if (window_hi - window_lo < 128) begin
        longint full;
        full = window_lo + ((due - window_lo) % 128 + 128) % 128;
        due_checked++;
        if (full > window_hi) begin
          fail($sformatf("expiry lane %0d of flow %0h: due bits %0d fit no tick in %0d..%0d", lane, flow, due,
                         window_lo, window_hi));
        end else begin
          timer.due_full = full;
          if (full > upper.at(incr_now)) begin
            fail($sformatf("expiry lane %0d of flow %0h due at tick %0d left while the tick count is at most %0d", lane,
                           flow, full, upper.at(incr_now)));
          end
          if (full < last_due[lane][tenant]) begin
            fail($sformatf("expiry lane %0d of tenant %0d due at tick %0d after one due at %0d", lane, tenant, full,
                           last_due[lane][tenant]));
          end
          last_due[lane][tenant] = full;
          if (lower.at(incr_now) - full > most_late) begin
            most_late = lower.at(incr_now) - full;
          end
          tighten(timer);
          release_cancelled(tenant, full);
        end
      end else begin
        due_unchecked++;
      end
    endfunction

    // Narrow the tick bounds from a due tick that the engine reported
    function void tighten(tmr_timer timer);
      tmr_tick_bound candidate;
      longint probe;
      if (length_writes_open > 0 || timer.insert.accept_cycle <= length_ack_cycle) begin
        return;
      end
      candidate = new();
      candidate.set(timer.due_full, incr_now + SYNC_COUNTS, tick_length);
      probe = incr_now + SYNC_COUNTS + tick_length;
      if (candidate.at(probe) > lower.at(probe)) begin
        if (tracing()) begin
          $display("TRACE %0d lower bound raised by flow %0h: tick %0d from incr %0d", cycle_now, timer.flow,
                   timer.due_full, incr_now + SYNC_COUNTS);
        end
        lower = candidate;
      end
      if (length_before < tick_length) begin
        return;
      end
      // The engine judged the insert after it was taken, from a view of NIC time that
      // trails the bench by up to SYNC_COUNTS, and may sample the tick count a cycle early.
      candidate = new();
      candidate.set(timer.due_full - timer.delay + 1 + (SYNC_COUNTS + tick_length - 1) / tick_length,
                    timer.insert.accept_incr - (tick_length - 1), tick_length);
      if (candidate.at(incr_now) < upper.at(incr_now)) begin
        if (tracing()) begin
          $display("TRACE %0d upper bound lowered by flow %0h: tick %0d at incr %0d", cycle_now, timer.flow,
                   timer.due_full - timer.delay, timer.insert.accept_incr);
        end
        upper = candidate;
      end
      if (upper.at(incr_now) < lower.at(incr_now)) begin
        fail($sformatf("tick bounds crossed: at most %0d, at least %0d", upper.at(incr_now), lower.at(incr_now)));
        upper.set(lower.at(incr_now), incr_now, tick_length);
      end
    endfunction

    // A later expiry of the tenant shows that its walk freed cancelled timers
    function void release_cancelled(int tenant, longint due_full);
      for (int i = 0; i < tenant_timers[tenant].size(); i++) begin
        tmr_timer timer;
        timer = tenant_timers[tenant][i];
        if (timer.cancel_hit_cycle >= 0 && timer.gone_cycle < 0 && timer.due_hi < due_full) begin
          timer.gone_cycle = cycle_now;
        end
      end
    endfunction

    // Forget timers that no open command can see any more
    function void purge();
      longint oldest;
      tmr_timer kept[$];
      oldest = cycle_now;
      for (int lane = 0; lane < 2; lane++) begin
        if (pending[lane].size() > 0 && pending[lane][0].accept_cycle < oldest) begin
          oldest = pending[lane][0].accept_cycle;
        end
      end
      for (int tenant = 0; tenant < TENANT_COUNT; tenant++) begin
        if (tenant_timers[tenant].size() == 0) continue;
        kept.delete();
        for (int i = 0; i < tenant_timers[tenant].size(); i++) begin
          if (!stale(tenant_timers[tenant][i], oldest)) kept.push_back(tenant_timers[tenant][i]);
        end
        tenant_timers[tenant] = kept;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        kept.delete();
        for (int i = 0; i < slice_timers[slice].size(); i++) begin
          if (!stale(slice_timers[slice][i], oldest)) kept.push_back(slice_timers[slice][i]);
        end
        slice_timers[slice] = kept;
      end
      foreach (handle_timers[handle]) begin
        tmr_timer list[$];
        list = handle_timers[handle];
        kept.delete();
        foreach (list[i]) begin
          if (!stale(list[i], oldest)) kept.push_back(list[i]);
        end
        handle_timers[handle] = kept;
      end
      foreach (cancels[handle]) begin
        tmr_command list[$];
        tmr_command open[$];
        list = cancels[handle];
        open.delete();
        foreach (list[i]) begin
          if (list[i].ack_cycle < 0 || list[i].ack_cycle >= oldest) open.push_back(list[i]);
        end
        cancels[handle] = open;
      end
    endfunction

    function bit stale(tmr_timer timer, longint oldest);
      if (timer.killed || timer.status > 0) return 1;
      if (timer.delivered_cycle >= 0 && timer.delivered_cycle < oldest) return 1;
      if (timer.gone_cycle >= 0 && timer.gone_cycle < oldest) return 1;
      return 0;
    endfunction

    // Queries for the bench
    function int open_commands();
      return pending[0].size() + pending[1].size();
    endfunction

    function int outstanding_timers();
      int count;
      count = 0;
      foreach (by_flow[flow]) begin
        if (by_flow[flow].outstanding()) count++;
      end
      return count;
    endfunction

    function longint latest_due();
      longint latest;
      latest = 0;
      foreach (by_flow[flow]) begin
        tmr_timer timer;
        timer = by_flow[flow];
        if (timer.outstanding()) begin
          longint due;
          due = timer.status == 0 ? timer.due_hi : upper.at(incr_now) + timer.delay;
          if (due > latest) latest = due;
        end
      end
      return latest;
    endfunction

    // Timers past their due tick by every bound that have not left yet
    function int due_backlog();
      longint now_lo;
      int count;
      now_lo = tick_lo();
      count = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int i = 0; i < slice_timers[slice].size(); i++) begin
          tmr_timer timer;
          timer = slice_timers[slice][i];
          if (timer.outstanding() && timer.status == 0 && timer.due_hi <= now_lo) count++;
        end
      end
      return count;
    endfunction

    function int tenant_outstanding(int tenant);
      int count;
      count = 0;
      for (int i = 0; i < tenant_timers[tenant].size(); i++) begin
        if (tenant_timers[tenant][i].outstanding()) count++;
      end
      return count;
    endfunction

    // Every armed timer has left, every command has its acknowledge
    function void check_complete(string label);
      int missing;
      missing = 0;
      foreach (pending[lane]) begin
        for (int i = 0; i < pending[lane].size(); i++) begin
          fail($sformatf("%s: lane %0d %s accepted at cycle %0d has no acknowledge", label, lane,
                         pending[lane][i].describe(), pending[lane][i].accept_cycle));
        end
      end
      foreach (by_flow[flow]) begin
        tmr_timer timer;
        timer = by_flow[flow];
        if (timer.outstanding()) begin
          missing++;
          if (missing <= 10) begin
            fail($sformatf("%s: timer flow %0h tenant %0d handle %03h delay %0d (due %0d..%0d) never expired", label,
                           flow, timer.tenant, timer.handle, timer.delay, timer.due_lo, timer.due_hi));
          end
        end
      end
      if (missing > 10) begin
        fail($sformatf("%s: %0d timers in all never expired", label, missing));
      end
    endfunction

    // A random armed timer for a cancel, or null
    function tmr_timer pick_armed(tmr_random random, int tenant_low, int tenant_high);
      tmr_timer choices[$];
      int tries;
      for (tries = 0; tries < 8 && choices.size() == 0; tries++) begin
        int tenant;
        tenant = random.range(tenant_low, tenant_high);
        for (int i = 0; i < tenant_timers[tenant].size(); i++) begin
          if (tenant_timers[tenant][i].status == 0 && tenant_timers[tenant][i].handle >= 0) begin
            choices.push_back(tenant_timers[tenant][i]);
          end
        end
      end
      if (choices.size() == 0) return null;
      return choices[random.range(0, choices.size() - 1)];
    endfunction
  endclass

endpackage
