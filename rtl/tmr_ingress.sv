// Command lanes and slice steering

module tmr_ingress
  import tmr_pkg::*;
#(
  parameter int TENANTS = SLICE_TENANTS,
  parameter int QUEUE_DEPTH = 6,
  parameter int CONFIG_DEPTH = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Engine state
  input  logic                                  bist_en,
  input  logic                                  config_ready,

  // Command lanes
  input  logic [1:0]                            cmd_valid,
  output logic [1:0]                            cmd_ready,
  input  logic [1:0][CMD_BITS-1:0]              cmd_data,

  // Reorder slots
  output logic [1:0]                            alloc,
  input  logic [1:0][TAG_BITS-1:0]              alloc_tag,
  input  logic [1:0]                            room,

  // Answers made at decode
  output logic [1:0]                            local_valid,
  output logic [1:0][TAG_BITS-1:0]              local_tag,
  output logic [1:0][ACK_BITS-1:0]              local_data,

  // Configuration requests
  output logic                                  creq_valid,
  input  logic                                  creq_ready,
  output logic                                  creq_lane,
  output logic [TAG_BITS-1:0]                   creq_tag,
  output logic                                  creq_write,
  output logic [1:0]                            creq_register,
  output logic [TENANT_BITS-1:0]                creq_tenant,
  output logic [1:0]                            creq_slice,
  output logic [LOCAL_BITS-1:0]                 creq_local,
  output logic [TICK_LENGTH_BITS-1:0]           creq_data,

  // Slice configuration commands
  input  logic                                  scfg_valid,
  input  logic [1:0]                            scfg_slice,
  input  logic [LOCAL_BITS-1:0]                 scfg_tenant,
  input  logic [1:0]                            scfg_sel,
  input  logic [STRIDE_BITS-1:0]                scfg_data,
  output logic                                  scfg_taken,

  // Slice wake handshake and credits, registered on the top side
  output logic [SLICES-1:0]                     wake,
  input  logic [SLICES-1:0]                     awake,
  input  logic [SLICES-1:0]                     cmd_credit,

  // Slice command ports
  output logic [SLICES-1:0]                     ins_valid,
  output logic [SLICES-1:0]                     can_valid,
  output logic [SLICES-1:0]                     cfg_valid,
  output logic [SLICES-1:0][LOCAL_BITS-1:0]     cmd_tenant,
  output logic [SLICES-1:0][COOKIE_BITS-1:0]    cmd_cookie,
  output logic [SLICES-1:0]                     cmd_lane,
  output logic [SLICES-1:0][TAG_BITS-1:0]       cmd_tag,
  output logic [SLICES-1:0][DELAY_BITS-1:0]     cmd_delay,
  output logic [SLICES-1:0][FLOW_BITS-1:0]      cmd_flow,
  output logic [SLICES-1:0][1:0]                cmd_sel
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int CONFIG_POINTER_BITS = (CONFIG_DEPTH > 1) ? $clog2(CONFIG_DEPTH) : 1;
  localparam int CONFIG_COUNT_BITS = $clog2(CONFIG_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CMD_CREDITS + 1);
  localparam int ROUTE_LSB = CMD_HANDLE_LSB + HANDLE_BITS - 2;

  typedef struct packed {
    logic                   cancel;
    logic [LOCAL_BITS-1:0]  tenant;
    logic [TAG_BITS-1:0]    tag;
    logic [COOKIE_BITS-1:0] cookie;
    logic [DELAY_BITS-1:0]  delay;
    logic [FLOW_BITS-1:0]   flow;
  } slice_cmd_t;

  typedef struct packed {
    logic                        write;
    logic [1:0]                  config_register;
    logic [TENANT_BITS-1:0]      tenant;
    logic [1:0]                  slice;
    logic [LOCAL_BITS-1:0]       local_tenant;
    logic [TICK_LENGTH_BITS-1:0] data;
    logic [TAG_BITS-1:0]         tag;
  } config_cmd_t;

  // Lane input buffers
  logic [CMD_BITS-1:0]          in_data [2][2];
  logic [TAG_BITS-1:0]          in_tag [2][2];
  logic [1:0]                   in_write;
  logic [1:0]                   in_read;
  logic [1:0][1:0]              in_count;
  logic [1:0][1:0]              in_count_next;
  logic                         open;

  // Decode of the buffer heads
  logic [1:0][CMD_BITS-1:0]     head;
  logic [1:0][TAG_BITS-1:0]     head_tag;
  logic [1:0]                   head_valid;
  logic [1:0][3:0]              head_op;
  logic [1:0][3:0]              head_register;
  logic [1:0][TENANT_BITS-1:0]  head_tenant;
  logic [1:0][HANDLE_BITS-1:0]  head_handle;
  logic [1:0][1:0]              head_slice;
  logic [1:0][LOCAL_BITS-1:0]   head_local;
  logic [1:0][ACK_BITS-1:0]     answer;
  logic [1:0]                   pop;
  logic [1:0]                   head_room;
  logic [1:0][1:0]              slot_room;
  logic [1:0][1:0]              slot_to_config;
  logic [1:0][1:0]              slot_to_local;
  logic [1:0][1:0][SLICES-1:0]  slot_push;
  slice_cmd_t [1:0]             decoded;
  config_cmd_t [1:0]            decoded_config;

  // Per lane and slice queues
  slice_cmd_t                   queue [2][SLICES][QUEUE_DEPTH];
  logic [POINTER_BITS-1:0]      queue_write [2][SLICES];
  logic [POINTER_BITS-1:0]      queue_read [2][SLICES];
  logic [COUNT_BITS-1:0]        queue_count [2][SLICES];
  logic [1:0][SLICES-1:0]       push;
  logic [1:0][SLICES-1:0]       take;
  logic [1:0][SLICES-1:0]       held;
  logic [1:0][SLICES-1:0]       full;
  slice_cmd_t [1:0][SLICES-1:0] queue_head;

  // Per lane configuration queues
  config_cmd_t                  config_queue [2][CONFIG_DEPTH];
  logic [1:0][CONFIG_POINTER_BITS-1:0] config_write;
  logic [1:0][CONFIG_POINTER_BITS-1:0] config_read;
  logic [1:0][CONFIG_COUNT_BITS-1:0]   config_count;
  logic [1:0]                   config_push;
  logic [1:0]                   config_pop;
  logic [1:0]                   config_held;
  logic                         config_turn;
  logic                         config_lane;
  config_cmd_t                  config_head;

  // Slice issue
  logic [SLICES-1:0][CREDIT_BITS-1:0] credits;
  logic [SLICES-1:0]            has_credit;
  logic [SLICES-1:0]            slice_up;
  logic [SLICES-1:0]            wake_held;
  logic [SLICES-1:0]            wake_settled;
  logic [SLICES-1:0]            turn;
  logic [SLICES-1:0]            can_send;
  logic [SLICES-1:0]            want_config;
  logic [SLICES-1:0]            pick_config;
  logic [SLICES-1:0][1:0]       pick_lane;
  logic [SLICES-1:0]            issue;
  slice_cmd_t [SLICES-1:0]      chosen;

  // Take a command into the lane buffer
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      alloc[l] = cmd_valid[l] & cmd_ready[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (alloc[l]) begin
        in_data[l][in_write[l]] <= cmd_data[l];
        in_tag[l][in_write[l]] <= alloc_tag[l];
      end
    end
  end

  // Ready only with room for the next command in the buffer and in the reorder buffer
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      in_count_next[l] = in_count[l] + 2'(alloc[l]) - 2'(pop[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_write <= '0;
      in_read <= '0;
      in_count <= '0;
      cmd_ready <= '0;
      open <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (alloc[l]) begin
          in_write[l] <= ~in_write[l];
        end
        if (pop[l]) begin
          in_read[l] <= ~in_read[l];
        end
        in_count[l] <= in_count_next[l];
        cmd_ready[l] <= open & (in_count_next[l] <= 2'd1) & room[l];
      end
      open <= (&slice_up) & config_ready & ~bist_en;
    end
  end

  // Decode the buffer heads
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      head[l] = in_data[l][in_read[l]];
      head_tag[l] = in_tag[l][in_read[l]];
      head_valid[l] = in_count[l] != 2'd0;
      head_op[l] = head[l][CMD_OP_LSB +: 4];
      head_register[l] = head[l][CMD_REG_LSB +: 4];
      head_tenant[l] = head[l][CMD_TENANT_LSB +: TENANT_BITS];
      head_handle[l] = head[l][CMD_HANDLE_LSB +: HANDLE_BITS];

      // Split the tenant into slice and local tenant
      head_slice[l] = 2'd0;
      head_local[l] = LOCAL_BITS'(head_tenant[l]);
      for (int s = 1; s < SLICES; s++) begin
        if ({1'b0, head_tenant[l]} >= 9'(s * TENANTS)) begin
          head_slice[l] = 2'(s);
          head_local[l] = LOCAL_BITS'(head_tenant[l] - 8'(s * TENANTS));
        end
      end

      // Form the answer given here when the command goes to no slice and no configuration
      case (head_op[l])
        OP_INSERT: answer[l] = {ACK_DISABLED, 12'd0};
        OP_CANCEL: answer[l] = {ACK_CANCEL_MISS, head_handle[l]};
        default: answer[l] = {ACK_BAD_COMMAND, 12'd0};
      endcase

      decoded[l].cancel = head_op[l] == OP_CANCEL;
      decoded[l].tenant = head_local[l];
      decoded[l].tag = head_tag[l];
      decoded[l].cookie = head[l][CMD_COOKIE_LSB +: COOKIE_BITS];
      decoded[l].delay = head[l][CMD_DELAY_LSB +: DELAY_BITS];
      if (head_op[l] == OP_CANCEL) begin
        decoded[l].flow = FLOW_BITS'(head_handle[l][ENTRY_BITS-1:0]);
      end else begin
        decoded[l].flow = head[l][CMD_FLOW_LSB +: FLOW_BITS];
      end

      decoded_config[l].write = head_op[l] == OP_CFG_WRITE;
      decoded_config[l].config_register = head_register[l][1:0];
      decoded_config[l].tenant = head_tenant[l];
      decoded_config[l].slice = head_slice[l];
      decoded_config[l].local_tenant = head_local[l];
      decoded_config[l].data = head[l][CMD_DATA_LSB +: TICK_LENGTH_BITS];
      decoded_config[l].tag = head_tag[l];
    end
  end

  // Route both buffer slots of a lane in parallel and pick the head's result last,
  // so the read pointer selects a few flags rather than the whole command
  function automatic logic [SLICES+1:0] route(logic [CMD_BITS-1:ROUTE_LSB] command);
    logic [3:0]             op;
    logic [3:0]             register;
    logic [TENANT_BITS-1:0] tenant;
    logic [1:0]             slice;
    logic                   engine;
    logic                   slice_bound;
    logic                   config_bound;
    op = command[CMD_OP_LSB +: 4];
    register = command[CMD_REG_LSB +: 4];
    tenant = command[CMD_TENANT_LSB +: TENANT_BITS];
    engine = {1'b0, tenant} < 9'(SLICES * TENANTS);
    slice = 2'd0;
    for (int s = 1; s < SLICES; s++) begin
      if ({1'b0, tenant} >= 9'(s * TENANTS)) begin
        slice = 2'(s);
      end
    end
    slice_bound = (op == OP_INSERT && engine) ||
                  (op == OP_CANCEL && engine && command[CMD_HANDLE_LSB + HANDLE_BITS - 2 +: 2] == slice);
    config_bound = (op == OP_CFG_WRITE || op == OP_CFG_READ) &&
                   (register == REG_TICK_LENGTH || (register < REG_TICK_LENGTH && engine));
    route = '0;
    for (int s = 0; s < SLICES; s++) begin
      route[s] = slice_bound && slice == 2'(s);
    end
    route[SLICES] = config_bound;
    route[SLICES+1] = !slice_bound && !config_bound;
  endfunction

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 2; k++) begin
        logic [SLICES+1:0] target;
        target = route(in_data[l][k][CMD_BITS-1:ROUTE_LSB]);
        slot_push[l][k] = target[SLICES-1:0];
        slot_to_config[l][k] = target[SLICES];
        slot_to_local[l][k] = target[SLICES+1];
        slot_room[l][k] = (|(target[SLICES-1:0] & ~full[l])) |
                          (target[SLICES] & (config_count[l] != CONFIG_COUNT_BITS'(CONFIG_DEPTH))) |
                          target[SLICES+1];
      end
    end
  end

  // Move the head on when its queue has room
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      head_room[l] = slot_room[l][in_read[l]];
      pop[l] = head_valid[l] & head_room[l];
      config_push[l] = pop[l] & slot_to_config[l][in_read[l]];
      for (int s = 0; s < SLICES; s++) begin
        push[l][s] = pop[l] & slot_push[l][in_read[l]][s];
      end
    end
  end

  // Register the answers made here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        local_valid[l] <= pop[l] & slot_to_local[l][in_read[l]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (pop[l] && slot_to_local[l][in_read[l]]) begin
        local_tag[l] <= head_tag[l];
        local_data[l] <= answer[l];
      end
    end
  end

  // Queue inserts and cancels per lane and slice
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (push[l][s]) begin
          queue[l][s][queue_write[l][s]] <= decoded[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < SLICES; s++) begin
          queue_write[l][s] <= '0;
          queue_read[l][s] <= '0;
          queue_count[l][s] <= '0;
          held[l][s] <= 1'b0;
          full[l][s] <= 1'b0;
        end
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (push[l][s]) begin
            queue_write[l][s] <= (queue_write[l][s] == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write[l][s] + 1'b1;
          end
          if (take[l][s]) begin
            queue_read[l][s] <= (queue_read[l][s] == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read[l][s] + 1'b1;
          end
          queue_count[l][s] <= queue_count[l][s] + COUNT_BITS'(push[l][s]) - COUNT_BITS'(take[l][s]);

          // Keep the empty and full flags beside the count, so the decode and the slice issue
          // start from flops
          held[l][s] <= push[l][s] | (queue_count[l][s] > COUNT_BITS'(1)) |
                        ((queue_count[l][s] == COUNT_BITS'(1)) & ~take[l][s]);
          full[l][s] <= ~take[l][s] & (push[l][s] ? queue_count[l][s] == COUNT_BITS'(QUEUE_DEPTH - 1)
                                                  : queue_count[l][s] == COUNT_BITS'(QUEUE_DEPTH));
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < SLICES; s++) begin
        queue_head[l][s] = queue[l][s][queue_read[l][s]];
      end
    end
  end

  // Queue configuration commands per lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (config_push[l]) begin
        config_queue[l][config_write[l]] <= decoded_config[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_write <= '0;
      config_read <= '0;
      config_count <= '0;
      config_turn <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (config_push[l]) begin
          config_write[l] <= (config_write[l] == CONFIG_POINTER_BITS'(CONFIG_DEPTH - 1)) ? '0 : config_write[l] + 1'b1;
        end
        if (config_pop[l]) begin
          config_read[l] <= (config_read[l] == CONFIG_POINTER_BITS'(CONFIG_DEPTH - 1)) ? '0 : config_read[l] + 1'b1;
        end
        config_count[l] <= config_count[l] + CONFIG_COUNT_BITS'(config_push[l]) - CONFIG_COUNT_BITS'(config_pop[l]);
      end
      if (creq_valid && creq_ready) begin
        config_turn <= ~config_lane;
      end
    end
  end

  // Offer one configuration command at a time, alternating between the lanes
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      config_held[l] = config_count[l] != '0;
    end
    config_lane = config_held[1] & (~config_held[0] | config_turn);
    config_head = config_queue[config_lane][config_read[config_lane]];
    creq_valid = |config_held;
    creq_lane = config_lane;
    creq_tag = config_head.tag;
    creq_write = config_head.write;
    creq_register = config_head.config_register;
    creq_tenant = config_head.tenant;
    creq_slice = config_head.slice;
    creq_local = config_head.local_tenant;
    creq_data = config_head.data;
    for (int l = 0; l < 2; l++) begin
      config_pop[l] = creq_valid & creq_ready & (config_lane == 1'(l));
    end
  end

  // Send to a slice only with a credit and while wake and awake are both high
  // Wake must also have been high for the two cycles before. An awake seen just after wake rises
  // can be the end of the last wake period, which the slice may drop on the next edge.
  always_comb begin
    scfg_taken = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      can_send[s] = wake[s] & wake_settled[s] & awake[s] & has_credit[s];
      want_config[s] = scfg_valid & (scfg_slice == 2'(s));
      pick_config[s] = can_send[s] & want_config[s];
      pick_lane[s][0] = can_send[s] & ~want_config[s] & held[0][s] & (~held[1][s] | ~turn[s]);
      pick_lane[s][1] = can_send[s] & ~want_config[s] & held[1][s] & (~held[0][s] | turn[s]);
      issue[s] = pick_config[s] | (|pick_lane[s]);
      take[0][s] = pick_lane[s][0];
      take[1][s] = pick_lane[s][1];
      chosen[s] = pick_lane[s][1] ? queue_head[1][s] : queue_head[0][s];
      scfg_taken = scfg_taken | pick_config[s];
    end
  end

  // Keep credits and the wake request per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= CREDIT_BITS'(CMD_CREDITS);
      end
      has_credit <= '1;
      slice_up <= '0;
      turn <= '0;
      wake <= '0;
      wake_held <= '0;
      wake_settled <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits[s] - CREDIT_BITS'(issue[s]) + CREDIT_BITS'(cmd_credit[s]);
        has_credit[s] <= cmd_credit[s] | (credits[s] > CREDIT_BITS'(1)) | ((credits[s] == CREDIT_BITS'(1)) & ~issue[s]);
        if (awake[s]) begin
          slice_up[s] <= 1'b1;
        end
        if (pick_lane[s][0]) begin
          turn[s] <= 1'b1;
        end else if (pick_lane[s][1]) begin
          turn[s] <= 1'b0;
        end
        wake_held[s] <= wake[s];
        wake_settled[s] <= wake[s] & wake_held[s];
        wake[s] <= ~slice_up[s] | held[0][s] | held[1][s] | push[0][s] | push[1][s] | want_config[s] | issue[s] | (credits[s] != CREDIT_BITS'(CMD_CREDITS));
      end
    end
  end

  // Drive the slice command ports from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= '0;
      can_valid <= '0;
      cfg_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        ins_valid[s] <= (|pick_lane[s]) & ~chosen[s].cancel;
        can_valid[s] <= (|pick_lane[s]) & chosen[s].cancel;
        cfg_valid[s] <= pick_config[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (pick_config[s]) begin
        cmd_tenant[s] <= scfg_tenant;
        cmd_sel[s] <= scfg_sel;
        cmd_flow[s] <= FLOW_BITS'(scfg_data);
      end else if (|pick_lane[s]) begin
        cmd_tenant[s] <= chosen[s].tenant;
        cmd_cookie[s] <= chosen[s].cookie;
        cmd_lane[s] <= pick_lane[s][1];
        cmd_tag[s] <= chosen[s].tag;
        cmd_delay[s] <= chosen[s].delay;
        cmd_flow[s] <= chosen[s].flow;
      end
    end
  end

  // Credits stay within the slice's command buffer
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) credits[s] <= CREDIT_BITS'(CMD_CREDITS));
    assert property (@(posedge clk) disable iff (!rst_n) issue[s] |-> wake[s] && awake[s]);
    assert property (@(posedge clk) disable iff (!rst_n) has_credit[s] == (credits[s] != '0));
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assert property (@(posedge clk) disable iff (!rst_n) held[l][s] == (queue_count[l][s] != '0));
      assert property (@(posedge clk) disable iff (!rst_n) full[l][s] == (queue_count[l][s] == COUNT_BITS'(QUEUE_DEPTH)));
    end
  end

endmodule
