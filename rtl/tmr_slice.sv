// Timer engine slice

module tmr_slice
  import tmr_pkg::*;
#(
  parameter int TENANTS = 64
) (
  // Clock, reset and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // Wake handshake
  input  logic                   wake,
  output logic                   awake,
  output logic                   armed,
  output logic                   lag,

  // Command credits, one per command slot freed
  output logic                   cmd_credit,

  // Insert
  input  logic                   ins_valid,
  input  logic [LOCAL_BITS-1:0]  ins_tenant,
  input  logic [DELAY_BITS-1:0]  ins_delay,
  input  logic [FLOW_BITS-1:0]   ins_flow,
  input  logic [COOKIE_BITS-1:0] ins_cookie,
  input  logic                   ins_lane,
  input  logic [TAG_BITS-1:0]    ins_tag,

  // Cancel
  input  logic                   can_valid,
  input  logic [ENTRY_BITS-1:0]  can_entry,
  input  logic [LOCAL_BITS-1:0]  can_tenant,
  input  logic [COOKIE_BITS-1:0] can_cookie,
  input  logic                   can_lane,
  input  logic [TAG_BITS-1:0]    can_tag,

  // Tenant configuration
  input  logic                   cfg_valid,
  input  logic [LOCAL_BITS-1:0]  cfg_tenant,
  input  logic [1:0]             cfg_sel,
  input  logic [STRIDE_BITS-1:0] cfg_data,

  // Responses
  output logic                   rsp_valid,
  output logic                   rsp_lane,
  output logic [TAG_BITS-1:0]    rsp_tag,
  output logic [3:0]             rsp_status,
  output logic [ENTRY_BITS-1:0]  rsp_entry,

  // Expiry candidates
  output logic                   exp_valid,
  output logic [LOCAL_BITS-1:0]  exp_tenant,
  output logic [ENTRY_BITS-1:0]  exp_entry,
  output logic [FLOW_BITS-1:0]   exp_flow,
  output logic [COOKIE_BITS-1:0] exp_cookie,
  output logic [6:0]             exp_due,
  output logic [VT_BITS-1:0]     exp_vt,
  input  logic                   exp_credit,

  // Time and virtual time
  input  logic [TICK_BITS-1:0]   tick_count,
  input  logic [TICK_BITS-1:0]   tick_owed,
  input  logic [VT_BITS-1:0]     vt_system,

  // Memory BIST
  input  logic                   bist_en,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail
);

endmodule
