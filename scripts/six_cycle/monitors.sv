// Monitors for the two 6-cycle targets, bound into the RTL for scripts/six_cycle.sh
//
// Walker: for every bucket whose detached list ended (gap_start), the clock cycles until the head
// read of the next nonempty bucket is sent (the point where the walker's own assertion checks its
// gap), counted raw, arbitration waits included. Scheduler: for every grant, the cycles until the
// granted tenant is back in the comparison (recent slot 1 holds its charged time). Each prints its
// largest count at the end of the run.
//
// A second walker monitor counts the same gap without the walker's own stops: it goes on while the
// engine writes back its tables and starts a follow-up grant, and ends at the engine's next detach.
// It counts only a next bucket that was due when the list ended and lies in the leaf word of the
// bucket after the list's own or in the word after it, and it drops the gap when the engine goes
// idle.

module six_cycle_walker_monitor #(
  parameter int ENGINES = 8
) (
  input logic               clk,
  input logic               rst_n,
  input logic [ENGINES-1:0] gap_start,
  input logic [ENGINES-1:0] measured
);
  longint cycle;
  longint started [ENGINES];
  bit     open_gap [ENGINES];
  int     most;
  longint count;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) open_gap[e] = 0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (measured[e] && open_gap[e]) begin
          if (int'(cycle - started[e]) > most) most = int'(cycle - started[e]);
          count++;
          open_gap[e] = 0;
        end
        if (gap_start[e]) begin
          started[e] = cycle;
          open_gap[e] = 1;
        end
      end
    end
  end

  final begin
    $display("SIXCYCLE walker %m: %0d bucket changes, next head read at most %0d cycles after the last entry", count, most);
  end
endmodule

module six_cycle_walker_due_monitor #(
  parameter int ENGINES = 8,
  parameter int TICK_BITS = 18
) (
  input logic                               clk,
  input logic                               rst_n,
  input logic [ENGINES-1:0]                 gap_start,
  input logic [ENGINES-1:0]                 sent,
  input logic [ENGINES-1:0]                 idle,
  input logic [ENGINES-1:0][TICK_BITS-1:0]  tick,
  input logic [ENGINES-1:0][7:0]            bucket,
  input logic [TICK_BITS-1:0]               walk_tick
);
  longint cycle;
  longint started [ENGINES];
  bit     open_gap [ENGINES];
  int     ahead [ENGINES];
  logic [7:0] last [ENGINES];
  int     most;
  longint count;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) open_gap[e] = 0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (open_gap[e] && sent[e]) begin
          int distance;
          int words;
          distance = int'(8'(bucket[e] - last[e]));
          words = int'(2'(bucket[e][7:6] - 2'(last[e][7:6] + 2'(&last[e][5:0]))));
          if (distance <= ahead[e] && words <= 1) begin
            if (int'(cycle - started[e]) > most) most = int'(cycle - started[e]);
            count++;
          end
          open_gap[e] = 0;
        end
        if (idle[e]) open_gap[e] = 0;
        if (gap_start[e]) begin
          started[e] = cycle;
          open_gap[e] = 1;
          last[e] = tick[e][7:0];
          ahead[e] = int'(walk_tick - tick[e]);
        end
      end
    end
  end

  final begin
    $display("SIXCYCLE walker %m: %0d next buckets due at a list end, over grant ends too, next head read at most %0d cycles after the last entry",
             count, most);
  end
endmodule

module six_cycle_scheduler_monitor #(
  parameter int LOCAL_BITS = 6
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  pick,
  input logic [LOCAL_BITS-1:0] pick_tenant,
  input logic                  back_valid,
  input logic [LOCAL_BITS-1:0] back_tenant
);
  longint cycle;
  longint picked [2**LOCAL_BITS];
  bit     waiting [2**LOCAL_BITS];
  int     most;
  longint count;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (back_valid && waiting[back_tenant]) begin
        if (int'(cycle - picked[back_tenant]) > most) most = int'(cycle - picked[back_tenant]);
        count++;
        waiting[back_tenant] = 0;
      end
      if (pick) begin
        picked[pick_tenant] = cycle;
        waiting[pick_tenant] = 1;
      end
    end
  end

  final begin
    $display("SIXCYCLE scheduler %m: %0d grants, tenant back in the comparison at most %0d cycles after its pick", count, most);
  end
endmodule

bind tmr_walker six_cycle_walker_monitor #(.ENGINES(ENGINES)) u_six_cycle (
  .clk       (clk),
  .rst_n     (rst_n),
  .gap_start (gap_start),
  .measured  (gap_run & op_sent & ~{state[7] == FINISH, state[6] == FINISH, state[5] == FINISH, state[4] == FINISH,
                                    state[3] == FINISH, state[2] == FINISH, state[1] == FINISH, state[0] == FINISH})
);

bind tmr_walker six_cycle_walker_due_monitor #(.ENGINES(ENGINES), .TICK_BITS(TICK_BITS)) u_six_cycle_due (
  .clk       (clk),
  .rst_n     (rst_n),
  .gap_start (gap_start),
  .sent      (op_sent & ~{state[7] == FINISH, state[6] == FINISH, state[5] == FINISH, state[4] == FINISH,
                          state[3] == FINISH, state[2] == FINISH, state[1] == FINISH, state[0] == FINISH}),
  .idle      ({state[7] == IDLE || state[7] == WRITE, state[6] == IDLE || state[6] == WRITE,
               state[5] == IDLE || state[5] == WRITE, state[4] == IDLE || state[4] == WRITE,
               state[3] == IDLE || state[3] == WRITE, state[2] == IDLE || state[2] == WRITE,
               state[1] == IDLE || state[1] == WRITE, state[0] == IDLE || state[0] == WRITE}),
  .tick      (tick),
  .bucket    (detach_bucket),
  .walk_tick (walk_tick)
);

bind tmr_scheduler six_cycle_scheduler_monitor #(.LOCAL_BITS(LOCAL_BITS)) u_six_cycle (
  .clk         (clk),
  .rst_n       (rst_n),
  .pick        (pick),
  .pick_tenant (pick_tenant),
  .back_valid  (recent_valid_q[1]),
  .back_tenant (recent_tenant_q[1])
);
