// Scan shift check on a layout's netlist
//
// Holds test_mode and scan_en high, shifts a pseudo-random sequence into every scan_in
// on each clock, and records every scan_out. A chain shifts when its output repeats its
// input after a fixed number of clocks, the chain's length, either as sent or inverted
// (the scan flops have only an inverting output). The bench prints each chain's length
// and fails on any chain whose output follows no delayed copy of its input.

module scan_shift_tb;
  parameter int CHAINS = 3;
  parameter int CYCLES = 16000;
  parameter int WINDOW = 2000;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr;

`ifdef SCAN_TOP
  tmr_top dut (
    .clk        (clk),
    .time_clk   (clk),
    .tck        (1'b0),
    .rst_n      (1'b1),
    .time_rst_n (1'b1),
    .trst_n     (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tmr_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Shift at 100 MHz
  initial begin
    clk = 1'b0;
    forever begin
      #5ns;
      clk = ~clk;
    end
  end

  initial begin
    int failures;
    int length;
    int flip;
    bit found;
    lfsr = 32'h1;
    scan_in = '0;
    failures = 0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[c] = lfsr[0];
      end
      sent[t] = scan_in;
    end

    // The bit sent at clock t leaves at clock t + length; judge the last WINDOW clocks
    for (int c = 0; c < CHAINS; c++) begin
      found = 1'b0;
      for (int l = 1; l <= CYCLES - WINDOW && !found; l++) begin
        bit match;
        flip = int'(seen[CYCLES - WINDOW][c] ^ sent[CYCLES - WINDOW - l][c]);
        match = 1'b1;
        for (int t = CYCLES - WINDOW; t < CYCLES && match; t++) begin
          if (seen[t][c] !== (sent[t - l][c] ^ 1'(flip))) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = 1'b1;
          length = l;
        end
      end
      if (found) begin
        $display("SCAN chain %0d shifts: %0d clocks from scan_in to scan_out%s", c, length, flip ? ", inverted" : "");
      end else begin
        $display("SCAN chain %0d does not shift: scan_out follows no delayed copy of scan_in within %0d clocks", c,
                 CYCLES - WINDOW);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shift", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failures, CHAINS);
    end
    $finish;
  end
endmodule
