// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic        fault;

  // Select the stuck-at fault for the BIST test
  initial begin
    fault = $test$plusargs("sram_fault");
  end

  // Write or read one word; the output holds between reads
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        // Hold bit 0 of word 5 at 0 while the fault is selected
        if (fault && addr_in == 8'd5) begin
          rd_out[0] <= 1'b0;
        end
      end
    end
  end

  // Flag any access after +sram_quiet_after_ns (in the time unit, 1 ns)
  longint quiet_after_ns;
  logic   quiet_check;

  initial begin
    quiet_check = $value$plusargs("sram_quiet_after_ns=%d", quiet_after_ns);
  end

  always @(posedge clk) begin
    if (quiet_check && $time >= quiet_after_ns && ce_in) begin
      $error("fakeram_256x64: memory enabled at %0t while the engine must be idle", $time);
    end
  end

endmodule
