// Timer pool and tenant table memory wrapper

module tmr_sram_1rw_256x64 (
  input  logic         clk,

  // Functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // Memory BIST port
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_check,
  output logic         bist_error
);

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [63:0] mem_wdata;

  // The BIST write background comes a cycle ahead and is registered here, so that the wire from
  // the BIST engine ends on one flop and its fan-out to the data pins stays beside the macro
  logic data_q;

  always_ff @(posedge clk) begin
    data_q <= bist_data;
  end

  // Select the BIST port
  assign mem_ce = bist_en ? (bist_we | bist_re) : ce;
  assign mem_we = bist_en ? bist_we : we;
  assign mem_addr = bist_en ? bist_addr : addr;
  assign mem_wdata = bist_en ? {64{data_q}} : wdata;

  fakeram_256x64 u_mem (
    .rd_out  (rdata),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wdata),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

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
    bist_error <= check_q & (rdata != {64{expect_q}});
  end

endmodule
