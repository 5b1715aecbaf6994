// Two-flop synchronizer

module tmr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_meta;

  // Capture, then settle for one cycle
  always_ff @(posedge clk) begin
    sync_meta <= async_in;
    sync_out <= sync_meta;
  end

endmodule
