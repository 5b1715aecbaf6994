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

  // The BIST write background comes a cycle ahead and is registered here, so that the wire from
  // the BIST engine ends on one flop and its fan-out to the data pins stays beside the macro
  logic data_q;

  always_ff @(posedge clk) begin
    data_q <= bist_data;
  end

  // Select the BIST port
  assign mem_we = bist_en ? (bist_we & ~bist_addr[7]) : we;
  assign mem_re = bist_en ? (bist_re & ~bist_addr[7]) : re;
  assign mem_waddr = bist_en ? bist_addr[6:0] : waddr;
  assign mem_raddr = bist_en ? bist_addr[6:0] : raddr;
  assign mem_wdata = bist_en ? {64{data_q}} : wdata;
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
    check_low <= ~bist_addr[7];
  end

  // Take the expected background and the check flag of each read in the cycle of the read,
  // so that the wire from the BIST engine ends on a flop beside the macro
  logic expect_q;
  logic check_q;

  always_ff @(posedge clk) begin
    expect_q <= bist_expect;
    check_q <= bist_check;
  end

  // Compare the read data with them in the next cycle, and register the result, so the
  // long wire back to the BIST engine starts from a flop
  always_ff @(posedge clk) begin
    bist_error <= check_q & check_low & (rdata != {64{expect_q}});
  end

endmodule
