// Grant stride probe for scripts/stride_regrant.sh

// Report every grant that is picked after a stride write to its tenant but carries another
// stride than the register holds, and count the bench's error for it
module stride_regrant_probe #(
  parameter int TENANTS = 24,
  parameter int CANDIDATES = 8
) (
  input logic                                clk,
  input logic                                rst_n,
  input logic                                cfg_valid,
  input logic [1:0]                          cfg_sel,
  input logic [5:0]                          cfg_tenant,
  input logic [15:0]                         cfg_data,
  input logic                                pick,
  input logic [CANDIDATES-1:0]               pick_one,
  input logic [5:0]                          pick_tenant,
  input logic [15:0]                         pick_stride,
  input logic [TENANTS-1:0][15:0]            stride_q
);
  longint cycle;
  longint written[int];

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (pick) begin
        $display("GRANT_PICK cycle %0d tenant %0d stride %0d register %0d from %s", cycle, pick_tenant, pick_stride,
                 stride_q[pick_tenant], (pick_one[1:0] != '0) ? "tree" : "recent slot");
        if (written.exists(int'(pick_tenant)) && cycle > written[int'(pick_tenant)]
            && pick_stride != stride_q[pick_tenant]) begin
          $display("GRANT_LATE cycle %0d tenant %0d", cycle, pick_tenant);
          tmr_slice_tb.fail($sformatf("tenant %0d granted %0d cycles after its stride write with stride %0d, the register holds %0d",
                                      pick_tenant, cycle - written[int'(pick_tenant)], pick_stride,
                                      stride_q[pick_tenant]));
        end
      end
      if (cfg_valid && cfg_sel == tmr_pkg::CFG_STRIDE) begin
        $display("GRANT_STRIDE_WRITE cycle %0d tenant %0d stride %0d", cycle, cfg_tenant, cfg_data);
        written[int'(cfg_tenant)] = cycle;
      end
    end
  end
endmodule

bind tmr_scheduler stride_regrant_probe #(.TENANTS(TENANTS), .CANDIDATES(CANDIDATES)) u_stride_regrant_probe (
  .clk(clk), .rst_n(rst_n), .cfg_valid(cfg_valid), .cfg_sel(cfg_sel), .cfg_tenant(cfg_tenant), .cfg_data(cfg_data),
  .pick(pick), .pick_one(pick_one), .pick_tenant(pick_tenant), .pick_stride(pick_stride), .stride_q(stride_q)
);
