// Scheduler two-least node

module tmr_sched_node
  import tmr_pkg::*;
#(
  parameter int DATA_BITS = VT_BITS
) (
  input  logic [3:0][1:0]                in_valid,
  input  logic [3:0][1:0][DATA_BITS-1:0] in_data,
  output logic [1:0]                     out_valid,
  output logic [1:0][1:0]                out_node,
  output logic [1:0][DATA_BITS-1:0]      out_data
);

  // Modular order on the low VT_BITS of the data
  function automatic logic vt_before(input logic [VT_BITS-1:0] a, input logic [VT_BITS-1:0] b);
    logic [VT_BITS-1:0] diff;
    diff = a - b;
    return diff[VT_BITS-1];
  endfunction

  // The least of an input pair is its slot 0, and slot 1 is valid only with slot 0.
  // Ties go to the lower input, which keeps the order total.
  logic [3:0][3:0] first_beats;
  logic [3:0][3:0] first_beats_second;
  logic [3:0]      least;
  logic [3:0]      next_first;
  logic [3:0]      next_second;
  logic [3:0]      least_blocked;
  logic [3:0]      first_blocked;
  logic [3:0]      second_blocked;

  // Compare every pair of inputs
  always_comb begin
    first_beats = '0;
    first_beats_second = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          first_beats[i][j] = !vt_before(in_data[j][0][VT_BITS-1:0], in_data[i][0][VT_BITS-1:0]);
          first_beats_second[i][j] = !vt_before(in_data[j][1][VT_BITS-1:0], in_data[i][0][VT_BITS-1:0]);
        end else if (i > j) begin
          first_beats[i][j] = vt_before(in_data[i][0][VT_BITS-1:0], in_data[j][0][VT_BITS-1:0]);
          first_beats_second[i][j] = vt_before(in_data[i][0][VT_BITS-1:0], in_data[j][1][VT_BITS-1:0]);
        end
      end
    end
  end

  // Find the least, then the runner-up among the other firsts and the winner's second
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      least_blocked[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (k != i) begin
          least_blocked[i] = least_blocked[i] | (in_valid[k][0] & !first_beats[i][k]);
        end
      end
      least[i] = in_valid[i][0] & !least_blocked[i];
    end

    for (int j = 0; j < 4; j++) begin
      first_blocked[j] = 1'b0;
      second_blocked[j] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (k != j) begin
          first_blocked[j] = first_blocked[j] | (in_valid[k][0] & !least[k] & !first_beats[j][k]);
          first_blocked[j] = first_blocked[j] | (least[k] & in_valid[k][1] & !first_beats_second[j][k]);
          second_blocked[j] = second_blocked[j] | (in_valid[k][0] & first_beats_second[k][j]);
        end
      end
      next_first[j] = in_valid[j][0] & !least[j] & !first_blocked[j];
      next_second[j] = least[j] & in_valid[j][1] & !second_blocked[j];
    end
  end

  // Select the two winners
  always_comb begin
    out_node = '0;
    out_data = '0;
    for (int i = 0; i < 4; i++) begin
      out_node[0] = out_node[0] | ({2{least[i]}} & 2'(i));
      out_data[0] = out_data[0] | ({DATA_BITS{least[i]}} & in_data[i][0]);
      out_node[1] = out_node[1] | ({2{next_first[i] | next_second[i]}} & 2'(i));
      out_data[1] = out_data[1] | ({DATA_BITS{next_first[i]}} & in_data[i][0]);
      out_data[1] = out_data[1] | ({DATA_BITS{next_second[i]}} & in_data[i][1]);
    end
    out_valid[0] = |least;
    out_valid[1] = (|least) & ((|next_first) | (|next_second));
  end

endmodule
