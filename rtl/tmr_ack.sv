// Acknowledge reorder buffers

module tmr_ack
  import tmr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Slot allocation at command acceptance
  input  logic [1:0]                       alloc,
  output logic [1:0][TAG_BITS-1:0]         alloc_tag,
  output logic [1:0]                       room,

  // Slice responses, registered on the top side
  input  logic [SLICES-1:0]                rsp_valid,
  input  logic [SLICES-1:0]                rsp_lane,
  input  logic [SLICES-1:0][TAG_BITS-1:0]  rsp_tag,
  input  logic [SLICES-1:0][ACK_BITS-1:0]  rsp_data,

  // Answers made at decode, one lane each
  input  logic [1:0]                       local_valid,
  input  logic [1:0][TAG_BITS-1:0]         local_tag,
  input  logic [1:0][ACK_BITS-1:0]         local_data,

  // Configuration answers
  input  logic                             cfg_ack_valid,
  input  logic                             cfg_ack_lane,
  input  logic [TAG_BITS-1:0]              cfg_ack_tag,
  input  logic [ACK_BITS-1:0]              cfg_ack_data,

  // Acknowledge lanes
  output logic [1:0]                       ack_valid,
  input  logic [1:0]                       ack_ready,
  output logic [1:0][ACK_BITS-1:0]         ack_data
);

  localparam int SLOTS = 1 << TAG_BITS;
  localparam int SOURCES = SLICES + 3;
  localparam int COUNT_BITS = TAG_BITS + 1;

  logic [SOURCES-1:0]                 src_valid;
  logic [SOURCES-1:0]                 src_lane;
  logic [SOURCES-1:0][TAG_BITS-1:0]   src_tag;
  logic [SOURCES-1:0][ACK_BITS-1:0]   src_data;

  logic [1:0][SLOTS-1:0]              done;
  logic [1:0][SLOTS-1:0]              write;
  logic [1:0][SLOTS-1:0]              collide;
  logic [1:0][SLOTS-1:0][ACK_BITS-1:0] write_data;
  logic [ACK_BITS-1:0]                slot_data [2][SLOTS];

  logic [1:0][SLOTS-1:0]              head_select;
  logic [1:0]                         head_done;
  logic [1:0][ACK_BITS-1:0]           slot_head_data;
  logic [1:0][COUNT_BITS-1:0]         count_up;
  logic [1:0][COUNT_BITS-1:0]         count_down;
  logic [1:0][TAG_BITS-1:0]           tail;
  logic [1:0][COUNT_BITS-1:0]         count;
  logic [1:0]                         take;
  logic [1:0]                         load;

  // Gather the answer sources
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      src_valid[s] = rsp_valid[s];
      src_lane[s] = rsp_lane[s];
      src_tag[s] = rsp_tag[s];
      src_data[s] = rsp_data[s];
    end
    for (int l = 0; l < 2; l++) begin
      src_valid[SLICES+l] = local_valid[l];
      src_lane[SLICES+l] = 1'(l);
      src_tag[SLICES+l] = local_tag[l];
      src_data[SLICES+l] = local_data[l];
    end
    src_valid[SLICES+2] = cfg_ack_valid;
    src_lane[SLICES+2] = cfg_ack_lane;
    src_tag[SLICES+2] = cfg_ack_tag;
    src_data[SLICES+2] = cfg_ack_data;
  end

  // Steer every answer to its slot
  always_comb begin
    write = '0;
    collide = '0;
    write_data = '0;
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < SLOTS; e++) begin
        for (int k = 0; k < SOURCES; k++) begin
          if (src_valid[k] && src_lane[k] == 1'(l) && src_tag[k] == TAG_BITS'(e)) begin
            collide[l][e] = write[l][e];
            write[l][e] = 1'b1;
            write_data[l][e] = write_data[l][e] | src_data[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < SLOTS; e++) begin
        if (write[l][e]) begin
          slot_data[l][e] <= write_data[l][e];
        end
      end
    end
  end

  // Release the head slot into the port register
  // Every answer lands in its slot first, and the head is kept one-hot, so the release
  // reads registers only.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      head_done[l] = |(done[l] & head_select[l]);
      slot_head_data[l] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        slot_head_data[l] = slot_head_data[l] | (slot_data[l][e] & {ACK_BITS{head_select[l][e]}});
      end
      take[l] = ack_valid[l] & ack_ready[l];
      load[l] = (~ack_valid[l] | ack_ready[l]) & head_done[l];
      count_up[l] = count[l] + 1'b1;
      count_down[l] = count[l] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      head_select <= {SLOTS'(1), SLOTS'(1)};
      tail <= '0;
      count <= '0;
      ack_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        for (int e = 0; e < SLOTS; e++) begin
          if (load[l] && head_select[l][e]) begin
            done[l][e] <= 1'b0;
          end else if (write[l][e]) begin
            done[l][e] <= 1'b1;
          end
        end
        if (load[l]) begin
          head_select[l] <= {head_select[l][SLOTS-2:0], head_select[l][SLOTS-1]};
        end
        if (alloc[l]) begin
          tail[l] <= tail[l] + 1'b1;
        end
        // Select the new count last, since alloc and take come from the ports
        unique case ({alloc[l], take[l]})
          2'b10   : count[l] <= count_up[l];
          2'b01   : count[l] <= count_down[l];
          default : count[l] <= count[l];
        endcase
        ack_valid[l] <= load[l] | (ack_valid[l] & ~ack_ready[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_data <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (load[l]) begin
          ack_data[l] <= slot_head_data[l];
        end
      end
    end
  end

  // Count the port register as outstanding, so exactly SLOTS commands wait on a held lane
  // Room means a slot is free next cycle; the allocation and the take of this cycle come last
  // in the logic because both depend on port inputs.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      alloc_tag[l] = tail[l];
      room[l] = (count[l] < COUNT_BITS'(SLOTS - 1))
              | ((count[l] == COUNT_BITS'(SLOTS - 1)) & (~alloc[l] | take[l]))
              | ((count[l] == COUNT_BITS'(SLOTS)) & take[l] & ~alloc[l]);
    end
  end

  // Every answer lands on an empty slot, and no slot is taken beyond the buffer
  for (genvar l = 0; l < 2; l++) begin : g_check
    for (genvar e = 0; e < SLOTS; e++) begin : g_slot
      assert property (@(posedge clk) disable iff (!rst_n) write[l][e] |-> !done[l][e] && !collide[l][e]);
    end
    assert property (@(posedge clk) disable iff (!rst_n) alloc[l] |-> count[l] < COUNT_BITS'(SLOTS));
  end

endmodule
