// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] mem [0:127];

  // Write the bits that the mask selects
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old word when both ports name one address
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Flag any access after +sram_quiet_after_ns (in the time unit, 1 ns)
  longint quiet_after_ns;
  logic   quiet_check;

  initial begin
    quiet_check = $value$plusargs("sram_quiet_after_ns=%d", quiet_after_ns);
  end

  always @(posedge wclk) begin
    if (quiet_check && $time >= quiet_after_ns && (wen_in | ren_in)) begin
      $error("fakeregfile_128x64: memory enabled at %0t while the engine must be idle", $time);
    end
  end

endmodule
