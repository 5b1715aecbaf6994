// Timer expiry engine

module tmr_top
  import tmr_pkg::*;
(
  // Core clock, reset and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Test access port
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,

  // NIC time
  input  logic                   time_clk,
  input  logic                   time_rst_n,
  input  logic [TIME_BITS-1:0]   time_gray,

  // Command lanes
  input  logic                   cmd0_valid,
  output logic                   cmd0_ready,
  input  logic [CMD_BITS-1:0]    cmd0_data,
  input  logic                   cmd1_valid,
  output logic                   cmd1_ready,
  input  logic [CMD_BITS-1:0]    cmd1_data,

  // Acknowledge lanes
  output logic                   ack0_valid,
  input  logic                   ack0_ready,
  output logic [ACK_BITS-1:0]    ack0_data,
  output logic                   ack1_valid,
  input  logic                   ack1_ready,
  output logic [ACK_BITS-1:0]    ack1_data,

  // Expiry lanes
  output logic                   exp0_valid,
  input  logic                   exp0_ready,
  output logic [EXP_BITS-1:0]    exp0_data,
  output logic                   exp1_valid,
  input  logic                   exp1_ready,
  output logic [EXP_BITS-1:0]    exp1_data
);

endmodule
