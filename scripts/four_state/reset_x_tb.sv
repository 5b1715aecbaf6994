// Four-state check after reset on the engine's final netlists
//
// Every register, memory word and latch starts unknown. The three resets are held for
// their minimum lengths (doc/interface.rst) with all clocks running and the inputs idle,
// then released. From a settling time on, no control output (the lanes' valid and ready
// bits and tdo) may be unknown in any clock cycle. The bench prints each output that was
// seen unknown and the first cycle of it.

module reset_x_tb;
  parameter int SETTLE = 400;
  parameter int CYCLES = 3000;

  logic clk;
  logic time_clk;
  logic tck;
  logic rst_n;
  logic time_rst_n;
  logic trst_n;
  logic [15:0] scan_out;
  logic tdo;
  logic cmd0_ready;
  logic cmd1_ready;
  logic ack0_valid;
  logic ack1_valid;
  logic exp0_valid;
  logic exp1_valid;
  logic [15:0] ack0_data;
  logic [15:0] ack1_data;
  logic [63:0] exp0_data;
  logic [63:0] exp1_data;

  tmr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .time_clk   (time_clk),
    .time_rst_n (time_rst_n),
    .time_gray  ('0),
    .cmd0_valid (1'b0),
    .cmd0_ready (cmd0_ready),
    .cmd0_data  ('0),
    .cmd1_valid (1'b0),
    .cmd1_ready (cmd1_ready),
    .cmd1_data  ('0),
    .ack0_valid (ack0_valid),
    .ack0_ready (1'b1),
    .ack0_data  (ack0_data),
    .ack1_valid (ack1_valid),
    .ack1_ready (1'b1),
    .ack1_data  (ack1_data),
    .exp0_valid (exp0_valid),
    .exp0_ready (1'b1),
    .exp0_data  (exp0_data),
    .exp1_valid (exp1_valid),
    .exp1_ready (1'b1),
    .exp1_data  (exp1_data)
  );

  // Core clock 833 ps, NIC time clock 4 ns, test clock 10 ns
  initial begin
    clk = 1'b0;
    forever #0.4165ns clk = ~clk;
  end
  initial begin
    time_clk = 1'b0;
    forever #2ns time_clk = ~time_clk;
  end
  initial begin
    tck = 1'b0;
    forever #5ns tck = ~tck;
  end

  // Resets at their minimum lengths: rst_n 8 clk, time_rst_n 3 time_clk, trst_n 2 tck
  initial begin
    rst_n = 1'b0;
    time_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge time_clk);
        time_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        trst_n = 1'b1;
      end
    join
  end

  initial begin
    string names [7];
    int first [7];
    logic values [7];
    int unknown;
    names = '{"cmd0_ready", "cmd1_ready", "ack0_valid", "ack1_valid", "exp0_valid", "exp1_valid", "tdo"};
    for (int i = 0; i < 7; i++) first[i] = -1;
    repeat (SETTLE) @(posedge clk);
    for (int c = SETTLE; c < CYCLES; c++) begin
      @(negedge clk);
      values = '{cmd0_ready, cmd1_ready, ack0_valid, ack1_valid, exp0_valid, exp1_valid, tdo};
      for (int i = 0; i < 7; i++) begin
        if ($isunknown(values[i]) && first[i] < 0) begin
          first[i] = c;
        end
      end
    end
    unknown = 0;
    for (int i = 0; i < 7; i++) begin
      if (first[i] >= 0) begin
        $display("XCHECK %s unknown from cycle %0d", names[i], first[i]);
        unknown++;
      end else begin
        $display("XCHECK %s known in cycles %0d to %0d", names[i], SETTLE, CYCLES - 1);
      end
    end
    if (unknown == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown after reset", unknown);
    end
    $finish;
  end
endmodule
