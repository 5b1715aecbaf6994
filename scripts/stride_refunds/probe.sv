// Scheduler probe for scripts/stride_refunds.sh

// Print one tenant's virtual time whenever it changes
module stride_refunds_probe #(
  parameter int TENANTS = 24,
  parameter int TENANT = 5
) (
  input logic                             clk,
  input logic [TENANTS-1:0][31:0]         vt_q
);
  logic [31:0] last;
  bit          seen;

  always @(posedge clk) begin
    if (!seen || vt_q[TENANT] != last) begin
      $display("SCHEDULER_VT tenant %0d %h", TENANT, vt_q[TENANT]);
      last = vt_q[TENANT];
      seen = 1'b1;
    end
  end
endmodule

bind tmr_scheduler stride_refunds_probe #(.TENANTS(TENANTS)) u_stride_refunds_probe (.clk(clk), .vt_q(vt_q));
