// Simulation model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // Write or read one word; the output holds between reads
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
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
      $error("fakeram_256x128: memory enabled at %0t while the engine must be idle", $time);
    end
  end

endmodule
