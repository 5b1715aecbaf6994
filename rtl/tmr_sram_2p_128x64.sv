// Two-port 128x64 memory wrapper

module tmr_sram_2p_128x64 (
  input  logic        clk,

  // Functional write port with bit mask
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // Functional read port
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // Memory BIST port; addresses 128 to 255 are skipped
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_check,
  output logic        bist_error
);

  logic        mem_we;
  logic        mem_re;
  logic [6:0]  mem_waddr;
  logic [6:0]  mem_raddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic        check_low;

  // Register the BIST port beside the macro, so that every wire from the BIST engine ends on a
  // flop here and the fan-out to the macro's pins stays local; the whole test runs a cycle later
  logic       port_we;
  logic       port_re;
  logic [7:0] port_addr;
  logic       port_data;
  logic       port_expect;
  logic       port_check;

  always_ff @(posedge clk) begin
    port_we <= bist_we;
    port_re <= bist_re;
    port_addr <= bist_addr;
    port_data <= bist_data;
    port_expect <= bist_expect;
    port_check <= bist_check;
  end

  // Select the BIST port
  assign mem_we = bist_en ? (port_we & ~port_addr[7]) : we;
  assign mem_re = bist_en ? (port_re & ~port_addr[7]) : re;
  assign mem_waddr = bist_en ? port_addr[6:0] : waddr;
  assign mem_raddr = bist_en ? port_addr[6:0] : raddr;
  assign mem_wdata = bist_en ? {64{port_data}} : wdata;
  assign mem_wmask = bist_en ? {64{1'b1}} : wmask;

  fakeregfile_128x64 u_mem (
    .rdata_out (rdata),
    .raddr_in  (mem_raddr),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  (mem_wmask),
    .wen_in    (mem_we),
    .ren_in    (mem_re),
    .rclk      (clk),
    .wclk      (clk)
  );

  // Remember whether the last read was in range
  always_ff @(posedge clk) begin
    check_low <= ~port_addr[7];
  end

  // Carry the expected background and the check flag of each read to the cycle of its data
  logic expect_q;
  logic check_q;

  always_ff @(posedge clk) begin
    expect_q <= port_expect;
    check_q <= port_check;
  end

  // Compare the read data with them in the next cycle, and register the result, so the
  // long wire back to the BIST engine starts from a flop
  always_ff @(posedge clk) begin
    bist_error <= check_q & check_low & (rdata != {64{expect_q}});
  end

endmodule
