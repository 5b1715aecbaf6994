// Reset synchronizer

module tmr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_meta_n;
  logic rst_hold_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      rst_meta_n <= 1'b0;
      rst_hold_n <= 1'b0;
    end else begin
      rst_meta_n <= 1'b1;
      rst_hold_n <= rst_meta_n;
    end
  end

  // Take the reset straight from the pin in test mode
  assign rst_sync_n = test_mode ? rst_async_n : rst_hold_n;

endmodule
