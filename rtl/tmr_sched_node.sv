// Scheduler two-least node

module tmr_sched_node
  import tmr_pkg::*;
#(
  parameter int DATA_BITS = VT_BITS
) (
  input  logic [1:0]                     in_swap,
  input  logic [1:0][1:0]                in_valid,
  input  logic [1:0][1:0]                in_phantom,
  input  logic [1:0][1:0]                in_kill,
  input  logic [1:0]                     in_more,
  input  logic [1:0][1:0][DATA_BITS-1:0] in_data,
  input  logic [1:0][1:0]                in_first,
  output logic [1:0]                     out_valid,
  output logic [1:0]                     out_phantom,
  output logic                           out_more,
  output logic [1:0][DATA_BITS-1:0]      out_data
);

  // Each side is a pair, in_swap[s] set when its raw slot 1 is ahead of raw slot 0. Valid,
  // phantom, kill, data and the compares in_first[i][j] (side 0 raw slot i is ahead of
  // side 1 raw slot j, ties settled by the caller's rule) all come in raw order, so that the pair order
  // only steers single bits and each output takes its data through one select.
  // in_more says that the side's subtree held further entries, all behind its slot 1. A
  // phantom entry stands for such hidden entries: its time is a lower bound, and it is
  // never granted.
  logic [1:0][1:0] valid, phantom, kill;
  logic [1:0]      live0, live1;
  logic [1:0]      has0, has1;
  logic [1:0]      ghost0, ghost1;
  logic [1:0][1:0] raw;
  logic [1:0][1:0] first;
  logic            lead_a, lead_b;
  logic            run_a1, run_fb, run_fa, run_b1;
  logic [1:0][3:0] pick;
  logic [1:0][1:0][1:0] select;

  // Drop killed entries; a killed entry with hidden entries behind it leaves a phantom
  // at slot 1's time, which bounds them
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 2; j++) begin
        valid[s][j] = in_swap[s] ? in_valid[s][1-j] : in_valid[s][j];
        phantom[s][j] = in_swap[s] ? in_phantom[s][1-j] : in_phantom[s][j];
        kill[s][j] = in_swap[s] ? in_kill[s][1-j] : in_kill[s][j];
      end
      live0[s] = valid[s][0] & (phantom[s][0] | !kill[s][0]);
      live1[s] = valid[s][1] & (phantom[s][1] | !kill[s][1]);
      has0[s] = live0[s] | live1[s] | in_more[s];
      has1[s] = (live0[s] & (live1[s] | in_more[s])) | (!live0[s] & live1[s] & in_more[s]);
      ghost0[s] = live0[s] ? phantom[s][0] : (!live1[s] | phantom[s][1]);
      ghost1[s] = !(live0[s] & live1[s]) | phantom[s][1];
      raw[s][0] = live0[s] ^ in_swap[s] ? 1'b0 : 1'b1;
      raw[s][1] = !in_swap[s];
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        first[i][j] = in_first[raw[0][i]][raw[1][j]];
      end
    end
  end

  // Find the leader, then the runner-up: the leader's own second against the other
  // side's first
  always_comb begin
    lead_a = has0[0] & (!has0[1] | first[0][0]);
    lead_b = has0[1] & !lead_a;
    run_a1 = lead_a & has1[0] & (!has0[1] | first[1][0]);
    run_fb = lead_a & !run_a1 & has0[1];
    run_fa = lead_b & has0[0] & (!has1[1] | first[0][1]);
    run_b1 = lead_b & !run_fa & has1[1];
  end

  // Select the two winners straight from the raw inputs
  always_comb begin
    pick[0] = {1'b0, lead_b, 1'b0, lead_a};
    pick[1] = {run_b1, run_fb, run_a1, run_fa};
    out_valid[0] = has0[0] | has0[1];
    out_valid[1] = run_a1 | run_fb | run_fa | run_b1;
    out_more = in_more[0] | in_more[1] | (has1[0] & has0[1]) | (has1[1] & has0[0]);
    for (int k = 0; k < 2; k++) begin
      out_phantom[k] = (pick[k][0] & ghost0[0]) | (pick[k][1] & ghost1[0])
                     | (pick[k][2] & ghost0[1]) | (pick[k][3] & ghost1[1]);
      out_data[k] = '0;
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 2; r++) begin
          select[k][s][r] = (pick[k][2*s] & (raw[s][0] == 1'(r))) | (pick[k][2*s+1] & (raw[s][1] == 1'(r)));
          out_data[k] = out_data[k] | ({DATA_BITS{select[k][s][r]}} & in_data[s][r]);
        end
      end
    end
  end

endmodule
