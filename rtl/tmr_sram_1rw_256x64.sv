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

  // Select the BIST port
  assign mem_ce = bist_en ? (bist_we | bist_re) : ce;
  assign mem_we = bist_en ? bist_we : we;
  assign mem_addr = bist_en ? bist_addr : addr;
  assign mem_wdata = bist_en ? {64{bist_data}} : wdata;

  fakeram_256x64 u_mem (
    .rd_out  (rdata),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wdata),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

  // Compare read data with the expected background beside the macro, and register the
  // result, so the long wire to the BIST engine starts from a flop
  always_ff @(posedge clk) begin
    bist_error <= bist_check & (rdata != {64{bist_expect}});
  end

endmodule
