// Bucket head memory wrapper

module tmr_sram_1rw_256x128 (
  input  logic         clk,

  // Functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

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
  logic [127:0] mem_wdata;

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
  assign mem_ce = bist_en ? (port_we | port_re) : ce;
  assign mem_we = bist_en ? port_we : we;
  assign mem_addr = bist_en ? port_addr : addr;
  assign mem_wdata = bist_en ? {128{port_data}} : wdata;

  fakeram_256x128 u_mem (
    .rd_out  (rdata),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wdata),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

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
    bist_error <= check_q & (rdata != {128{expect_q}});
  end

endmodule
