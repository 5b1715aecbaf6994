// Behaviour of the kit's integrated clock gate, which its Liberty leaves without a function:
// a latch open while the clock is low passes ENA or SE, and the clock is ANDed with it
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;
endmodule
