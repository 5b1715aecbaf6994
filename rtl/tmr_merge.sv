// Expiry merge across slices

module tmr_merge
  import tmr_pkg::*;
#(
  parameter int TENANTS = SLICE_TENANTS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Candidates from the slices
  input  logic [SLICES-1:0]                    cand_valid,
  input  logic [SLICES-1:0][LOCAL_BITS-1:0]    cand_tenant,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]    cand_entry,
  input  logic [SLICES-1:0][FLOW_BITS-1:0]     cand_flow,
  input  logic [SLICES-1:0][COOKIE_BITS-1:0]   cand_cookie,
  input  logic [SLICES-1:0][6:0]               cand_due,
  input  logic [SLICES-1:0][VT_BITS-1:0]       cand_vt,
  output logic [SLICES-1:0]                    cand_credit,

  // System virtual time
  output logic [VT_BITS-1:0]                   vt_system,

  // Expiry lanes
  output logic [1:0]                           lane_valid,
  output logic [1:0][EXP_BITS-1:0]             lane_data,
  input  logic [1:0]                           lane_room
);

  // A candidate passes through the store and the follow register to the head, so
  // the three together hold EXP_CREDITS entries
  localparam int STORE = EXP_CREDITS - 2;
  localparam int PTR_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);

  typedef struct packed {
    logic [LOCAL_BITS-1:0]  tenant;
    logic [ENTRY_BITS-1:0]  entry;
    logic [FLOW_BITS-1:0]   flow;
    logic [COOKIE_BITS-1:0] cookie;
    logic [6:0]             due;
    logic [VT_BITS-1:0]     vt;
  } candidate_t;

  candidate_t [SLICES-1:0]                 incoming;
  candidate_t [SLICES-1:0][STORE-1:0]      store;
  candidate_t [SLICES-1:0]                 head;
  candidate_t [SLICES-1:0]                 follow;
  candidate_t [SLICES-1:0]                 store_head;
  logic       [SLICES-1:0]                 head_valid;
  logic       [SLICES-1:0]                 follow_valid;
  logic       [SLICES-1:0]                 store_any;
  logic       [SLICES-1:0][PTR_BITS-1:0]   read_ptr;
  logic       [SLICES-1:0][PTR_BITS-1:0]   write_ptr;
  logic       [SLICES-1:0][COUNT_BITS-1:0] stored;
  logic       [SLICES-1:0][COUNT_BITS-1:0] stored_next;
  logic       [SLICES-1:0]                 load;
  logic       [SLICES-1:0]                 refill;

  logic [SLICES-1:0][SLICES-1:0] vt_first;
  logic [SLICES-1:0][SLICES-1:0] earlier;
  logic [1:0]                    least;
  logic [1:0]                    second;
  logic                          least_valid;
  logic                          second_valid;

  logic                          take_least;
  logic                          take_second;
  logic [SLICES-1:0]             take;
  logic [SLICES-1:0][EXP_BITS-1:0] word;

  // Gather the candidate fields
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      incoming[s].tenant = cand_tenant[s];
      incoming[s].entry = cand_entry[s];
      incoming[s].flow = cand_flow[s];
      incoming[s].cookie = cand_cookie[s];
      incoming[s].due = cand_due[s];
      incoming[s].vt = cand_vt[s];
    end
  end

  // Select the oldest stored entry of each slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      store_head[s] = '0;
      for (int k = 0; k < STORE; k++) begin
        if (read_ptr[s] == PTR_BITS'(k)) begin
          store_head[s] = store[s][k];
        end
      end
    end
  end

  // Order every pair of heads, where an empty head loses and the lower index wins a tie
  always_comb begin
    earlier = '0;
    for (int i = 0; i < SLICES; i++) begin
      for (int j = i + 1; j < SLICES; j++) begin
        earlier[i][j] = head_valid[i] & (~head_valid[j] | vt_first[i][j]);
        earlier[j][i] = ~earlier[i][j];
      end
    end
  end

  // Pick the two least heads by a tournament, which gives two different picks
  // even where the modular order is not transitive
  always_comb begin
    logic [1:0] low01;
    logic [1:0] high01;
    logic [1:0] low23;
    logic [1:0] high23;
    logic [1:0] runner_up;
    logic [1:0] pair_loser;

    low01 = earlier[0][1] ? 2'd0 : 2'd1;
    high01 = earlier[0][1] ? 2'd1 : 2'd0;
    low23 = earlier[2][3] ? 2'd2 : 2'd3;
    high23 = earlier[2][3] ? 2'd3 : 2'd2;

    if (earlier[low01][low23]) begin
      least = low01;
      runner_up = low23;
      pair_loser = high01;
    end else begin
      least = low23;
      runner_up = low01;
      pair_loser = high23;
    end
    second = earlier[runner_up][pair_loser] ? runner_up : pair_loser;
    least_valid = head_valid[least];
    second_valid = head_valid[second];
  end

  // Take one candidate for each lane with room, the least to lane 0 first
  assign take_least = least_valid & (lane_room[0] | lane_room[1]);
  assign take_second = second_valid & lane_room[0] & lane_room[1];

  always_comb begin
    take = '0;
    take[least] = take_least;
    if (take_second) begin
      take[second] = 1'b1;
    end
  end

  // Format the expiry word of every head
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [TENANT_BITS-1:0] tenant;
      logic [1:0]             slice;
      tenant = TENANT_BITS'(s * TENANTS) + TENANT_BITS'(head[s].tenant);
      slice = 2'(s);
      word[s] = '0;
      word[s][EXP_TENANT_LSB +: TENANT_BITS] = tenant;
      word[s][EXP_HANDLE_LSB +: HANDLE_BITS] = {slice, head[s].entry};
      word[s][EXP_COOKIE_LSB +: COOKIE_BITS] = head[s].cookie;
      word[s][EXP_DUE_LSB +: 7] = head[s].due;
      word[s][EXP_FLOW_LSB +: FLOW_BITS] = head[s].flow;
    end
  end

  // Refill every head that is empty or taken from its follow register, and the follow
  // register from the store
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      load[s] = (~head_valid[s] | take[s]) & follow_valid[s];
      refill[s] = (~follow_valid[s] | load[s]) & store_any[s];
      stored_next[s] = stored[s] + COUNT_BITS'(cand_valid[s]) - COUNT_BITS'(refill[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      follow_valid <= '0;
      store_any <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      stored <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        head_valid[s] <= load[s] | (head_valid[s] & ~take[s]);
        follow_valid[s] <= refill[s] | (follow_valid[s] & ~load[s]);
        store_any[s] <= stored_next[s] != '0;
        stored[s] <= stored_next[s];
        if (refill[s]) begin
          read_ptr[s] <= (read_ptr[s] == PTR_BITS'(STORE - 1)) ? '0 : read_ptr[s] + 1'b1;
        end
        if (cand_valid[s]) begin
          write_ptr[s] <= (write_ptr[s] == PTR_BITS'(STORE - 1)) ? '0 : write_ptr[s] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (load[s]) begin
        head[s] <= follow[s];
      end
      if (refill[s]) begin
        follow[s] <= store_head[s];
      end
      if (cand_valid[s]) begin
        store[s][write_ptr[s]] <= incoming[s];
      end
    end
  end

  // Compare two virtual times modulo 2^32
  // The sign of time_b - time_a is the top bits and the borrow out of the lower bits. The borrow
  // is written as a tree of four-bit compares, so that synthesis keeps it shallow.
  function automatic logic goes_first(logic [VT_BITS-1:0] time_a, logic [VT_BITS-1:0] time_b);
    logic [VT_BITS-1:0] low_a;
    logic [VT_BITS-1:0] low_b;
    logic [7:0]         less;
    logic [7:0]         equal;
    logic [1:0]         half_less;
    logic               upper_equal;
    logic               borrow;
    low_a = {1'b0, time_a[VT_BITS-2:0]};
    low_b = {1'b0, time_b[VT_BITS-2:0]};
    for (int g = 0; g < 8; g++) begin
      less[g] = low_b[4*g +: 4] < low_a[4*g +: 4];
      equal[g] = low_b[4*g +: 4] == low_a[4*g +: 4];
    end
    for (int h = 0; h < 2; h++) begin
      half_less[h] = less[4*h+3] | (equal[4*h+3] & less[4*h+2]) | (&equal[4*h+2 +: 2] & less[4*h+1]) |
                     (&equal[4*h+1 +: 3] & less[4*h]);
    end
    upper_equal = &equal[7:4];
    borrow = half_less[1] | (upper_equal & half_less[0]);
    return ~(time_a[VT_BITS-1] ^ time_b[VT_BITS-1] ^ borrow);
  endfunction

  // Order next cycle's heads a cycle early, so the pick starts from registers.
  // A new head comes only from its own follow register, and three compares a pair
  // cover every case.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      for (int j = i + 1; j < SLICES; j++) begin
        logic next_head_first;
        logic head_next_first;
        logic next_next_first;
        next_head_first = goes_first(follow[i].vt, head[j].vt);
        head_next_first = goes_first(head[i].vt, follow[j].vt);
        next_next_first = goes_first(follow[i].vt, follow[j].vt);
        unique case ({load[i], load[j]})
          2'b10   : vt_first[i][j] <= next_head_first;
          2'b01   : vt_first[i][j] <= head_next_first;
          2'b11   : vt_first[i][j] <= next_next_first;
          default : vt_first[i][j] <= vt_first[i][j];
        endcase
      end
    end
  end

  // Return one credit per candidate taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_credit <= '0;
    end else begin
      cand_credit <= take;
    end
  end

  // Drive the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid[0] <= take_least & lane_room[0];
      lane_valid[1] <= (take_least & ~lane_room[0]) | take_second;
    end
  end

  always_ff @(posedge clk) begin
    if (take_least & lane_room[0]) begin
      lane_data[0] <= word[least];
    end
    if (take_least & ~lane_room[0]) begin
      lane_data[1] <= word[least];
    end else if (take_second) begin
      lane_data[1] <= word[second];
    end
  end

  // Follow the virtual time of the last candidate taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vt_system <= '0;
    end else if (take_second) begin
      vt_system <= head[second].vt;
    end else if (take_least) begin
      vt_system <= head[least].vt;
    end
  end

  // The credit loop keeps every buffer within its size
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
      !(cand_valid[s] && !refill[s] && stored[s] == COUNT_BITS'(STORE)));
  end

endmodule
