// Slice clock control and expiry queue

module tmr_slice_ctrl
  import tmr_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,
  parameter int SLEEP_WAIT = 4
) (
  // Free-running clock, pin reset and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  output logic                   gated_clk,
  output logic                   rst_sync_n,

  // Wake handshake and slice state
  input  logic                   wake,
  output logic                   awake,
  input  logic                   busy,
  input  logic                   armed,
  input  logic                   init_done,

  // BIST select and start, registered on the free clock
  input  logic                   bist_en,
  input  logic                   bist_start,
  output logic                   bist_select,
  output logic                   bist_go,

  // Expiries from the walker
  input  logic                   exq_valid,
  output logic                   exq_ready,
  input  logic [LOCAL_BITS-1:0]  exq_tenant,
  input  logic [ENTRY_BITS-1:0]  exq_entry,
  input  logic [FLOW_BITS-1:0]   exq_flow,
  input  logic [COOKIE_BITS-1:0] exq_cookie,
  input  logic [6:0]             exq_due,
  input  logic [VT_BITS-1:0]     exq_vt,

  // Expiry candidate port
  output logic                   exp_valid,
  output logic [LOCAL_BITS-1:0]  exp_tenant,
  output logic [ENTRY_BITS-1:0]  exp_entry,
  output logic [FLOW_BITS-1:0]   exp_flow,
  output logic [COOKIE_BITS-1:0] exp_cookie,
  output logic [6:0]             exp_due,
  output logic [VT_BITS-1:0]     exp_vt,
  input  logic                   exp_credit
);

  localparam int EXQ_BITS = LOCAL_BITS + ENTRY_BITS + FLOW_BITS + COOKIE_BITS + 7 + VT_BITS;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(EXP_CREDITS + 1);
  localparam int QUIET_BITS = $clog2(SLEEP_WAIT + 1);

  logic                    wake_q;
  logic                    bist_hold;
  logic                    gate_enable;
  logic                    queue_busy;
  logic                    idle;
  logic [QUIET_BITS-1:0]   quiet;

  logic [EXQ_BITS-1:0]     queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_q;
  logic                    push;
  logic                    pop;

  // Synchronize the pin reset on the free clock
  tmr_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  // Capture wake and the BIST controls ahead of the gate
  // The BIST controls are taken on the free clock because the gate enable needs them before the
  // slice clock runs; bist_start would be lost if the gate opened on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wake_q <= 1'b0;
      bist_select <= 1'b0;
      bist_go <= 1'b0;
    end else begin
      wake_q <= wake;
      bist_select <= bist_en;
      bist_go <= bist_start;
    end
  end

  // Open the gate for wake, work in flight, reset, the init pass and BIST
  // bist_hold keeps the gate open for one edge after BIST is deselected, so the BIST engine and
  // the slice's BIST status registers return to 0 before the clock may stop.
  assign queue_busy = (count != '0) || exp_valid || credit_q || (credits != CREDIT_BITS'(EXP_CREDITS));
  assign gate_enable = wake_q | awake | busy | armed | queue_busy | ~rst_sync_n | ~init_done | bist_select | bist_hold;

  tmr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Count cycles since wake fell
  assign idle = ~busy & ~armed & ~queue_busy;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n || wake_q) begin
      quiet <= '0;
    end else if (quiet != QUIET_BITS'(SLEEP_WAIT)) begin
      quiet <= quiet + 1'b1;
    end
  end

  // Raise awake on wake, drop it once wake has stayed low for the round trip and nothing is left
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n || !init_done || bist_select) begin
      awake <= 1'b0;
    end else if (wake_q) begin
      awake <= 1'b1;
    end else if (quiet == QUIET_BITS'(SLEEP_WAIT) && idle) begin
      awake <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_select;
    end
  end

  // Queue expiries from the walker
  assign exq_ready = count != COUNT_BITS'(QUEUE_DEPTH);
  assign push = exq_valid & exq_ready;
  assign pop = (count != '0) && (credits != '0);

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue[tail] <= {exq_tenant, exq_entry, exq_flow, exq_cookie, exq_due, exq_vt};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Spend one credit per candidate sent, take one back per credit pulse
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      credit_q <= 1'b0;
      credits <= CREDIT_BITS'(EXP_CREDITS);
    end else begin
      credit_q <= exp_credit;
      credits <= credits + CREDIT_BITS'(credit_q) - CREDIT_BITS'(pop);
    end
  end

  // Drive the candidate port from registers
  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      exp_valid <= 1'b0;
    end else begin
      exp_valid <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      {exp_tenant, exp_entry, exp_flow, exp_cookie, exp_due, exp_vt} <= queue[head];
    end
  end

  // Credits never exceed the initial count
  assert property (@(posedge gated_clk) disable iff (!rst_sync_n) credits <= CREDIT_BITS'(EXP_CREDITS));

endmodule
