// Tenant configuration and tenant table

module tmr_config
  import tmr_pkg::*;
#(
  parameter int TENANTS = SLICE_TENANTS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        init_done,

  // Requests from ingress
  input  logic                        creq_valid,
  output logic                        creq_ready,
  input  logic                        creq_lane,
  input  logic [TAG_BITS-1:0]         creq_tag,
  input  logic                        creq_write,
  input  logic [1:0]                  creq_register,
  input  logic [TENANT_BITS-1:0]      creq_tenant,
  input  logic [1:0]                  creq_slice,
  input  logic [LOCAL_BITS-1:0]       creq_local,
  input  logic [TICK_LENGTH_BITS-1:0] creq_data,

  // Slice configuration commands, sent through ingress
  output logic                        scfg_valid,
  output logic [1:0]                  scfg_slice,
  output logic [LOCAL_BITS-1:0]       scfg_tenant,
  output logic [1:0]                  scfg_sel,
  output logic [STRIDE_BITS-1:0]      scfg_data,
  input  logic                        scfg_taken,

  // Answers
  output logic                        cfg_ack_valid,
  output logic                        cfg_ack_lane,
  output logic [TAG_BITS-1:0]         cfg_ack_tag,
  output logic [ACK_BITS-1:0]         cfg_ack_data,

  // Engine tick length
  output logic [TICK_LENGTH_BITS-1:0] tick_length,

  // Memory BIST
  input  logic                        bist_en,
  input  logic                        bist_we,
  input  logic                        bist_re,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_expect,
  input  logic                        bist_check,
  output logic                        bist_error
);

  typedef struct packed {
    logic [27:0]              spare;
    logic [QUOTA_BITS-1:0]    quota;
    logic [STRIDE_BITS-1:0]   stride;
    logic [WEIGHT_BITS-1:0]   weight;
    logic                     enable;
  } tenant_word_t;

  typedef enum logic [3:0] {
    S_INIT,
    S_IDLE,
    S_READ,
    S_LATCH,
    S_MODIFY,
    S_DIVIDE,
    S_WRITE,
    S_SEND,
    S_ANSWER
  } state_t;

  localparam tenant_word_t RESET_WORD = '{
    spare: '0,
    quota: RESET_QUOTA,
    stride: 16'hffff,
    weight: RESET_WEIGHT,
    enable: 1'b1
  };

  state_t                        state;
  logic [7:0]                    init_addr;

  // Request held during its operation
  logic                          req_lane;
  logic [TAG_BITS-1:0]           req_tag;
  logic                          req_write;
  logic [1:0]                    req_register;
  logic [1:0]                    req_slice;
  logic [LOCAL_BITS-1:0]         req_local;
  logic [TICK_LENGTH_BITS-1:0]   req_data;

  // Tenant table port, driven from registers
  logic                          mem_ce;
  logic                          mem_we;
  logic [7:0]                    mem_addr;
  tenant_word_t                  mem_wdata;
  logic [63:0]                   mem_rdata;
  tenant_word_t                  word;
  tenant_word_t                  new_word;

  // Stride divider
  logic [4:0]                    divide_step;
  logic [WEIGHT_BITS-1:0]        remainder;
  logic [STRIDE_BITS-1:0]        quotient;
  logic [WEIGHT_BITS:0]          shifted;

  logic [WEIGHT_BITS-1:0]        write_weight;
  logic [QUOTA_BITS-1:0]         write_quota;
  logic [TICK_LENGTH_BITS-1:0]   stored_value;

  tmr_sram_1rw_256x64 u_table (
    .clk         (clk),
    .ce          (mem_ce),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_check  (bist_check),
    .bist_error  (bist_error)
  );

  // Limit written values to the register ranges
  always_comb begin
    write_weight = (req_data[WEIGHT_BITS-1:0] == '0) ? RESET_WEIGHT : req_data[WEIGHT_BITS-1:0];
    write_quota = (req_data > TICK_LENGTH_BITS'(RESET_QUOTA)) ? RESET_QUOTA : req_data[QUOTA_BITS-1:0];
  end

  // Merge the written field into the tenant word
  always_comb begin
    new_word = word;
    case (req_register)
      REG_ENABLE[1:0]: new_word.enable = req_data[0];
      REG_WEIGHT[1:0]: begin
        new_word.weight = write_weight;
        new_word.stride = quotient;
      end
      default: new_word.quota = write_quota;
    endcase
  end

  // Value returned by the acknowledge
  always_comb begin
    case (req_register)
      REG_ENABLE[1:0]: stored_value = TICK_LENGTH_BITS'(word.enable);
      REG_WEIGHT[1:0]: stored_value = TICK_LENGTH_BITS'(word.weight);
      REG_QUOTA[1:0]: stored_value = TICK_LENGTH_BITS'(word.quota);
      default: stored_value = tick_length;
    endcase
  end

  // Shift in one dividend bit a step; the dividend is all ones
  assign shifted = {remainder, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_INIT;
      init_addr <= '0;
      init_done <= 1'b0;
      creq_ready <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      scfg_valid <= 1'b0;
      cfg_ack_valid <= 1'b0;
      tick_length <= RESET_TICK_LENGTH;
    end else begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      cfg_ack_valid <= 1'b0;
      case (state)
        // Write the reset word to every tenant
        S_INIT: begin
          mem_ce <= 1'b1;
          mem_we <= 1'b1;
          init_addr <= init_addr + 1'b1;
          if (init_addr == 8'hff) begin
            state <= S_IDLE;
            init_done <= 1'b1;
            creq_ready <= 1'b1;
          end
        end

        // Take a request; the tick length needs no table access
        S_IDLE: begin
          if (creq_valid) begin
            creq_ready <= 1'b0;
            if (creq_register == REG_TICK_LENGTH[1:0]) begin
              state <= S_ANSWER;
              if (creq_write) begin
                tick_length <= (creq_data == '0) ? TICK_LENGTH_BITS'(1) : creq_data;
              end
            end else begin
              state <= S_READ;
              mem_ce <= 1'b1;
            end
          end
        end

        // Wait for the read data, then hold it
        S_READ: state <= S_LATCH;
        S_LATCH: state <= S_MODIFY;

        // Answer a read, or prepare the write
        S_MODIFY: begin
          if (!req_write) begin
            state <= S_ANSWER;
          end else if (req_register == REG_WEIGHT[1:0]) begin
            state <= S_DIVIDE;
          end else begin
            state <= S_WRITE;
          end
        end

        S_DIVIDE: begin
          if (divide_step == 5'd16) begin
            state <= S_WRITE;
          end
        end

        // Write the table and hand the slice command to ingress
        S_WRITE: begin
          mem_ce <= 1'b1;
          mem_we <= 1'b1;
          scfg_valid <= 1'b1;
          state <= S_SEND;
        end

        // Answer once the slice port has taken the command
        S_SEND: begin
          if (scfg_taken) begin
            scfg_valid <= 1'b0;
            state <= S_ANSWER;
          end
        end

        default: begin
          cfg_ack_valid <= 1'b1;
          creq_ready <= 1'b1;
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Drive the table address and data
  always_ff @(posedge clk) begin
    case (state)
      S_INIT: begin
        mem_addr <= init_addr;
        mem_wdata <= RESET_WORD;
      end
      S_IDLE: begin
        if (creq_valid) begin
          mem_addr <= creq_tenant;
        end
      end
      S_WRITE: mem_wdata <= new_word;
      default: begin
      end
    endcase
  end

  // Hold the request
  always_ff @(posedge clk) begin
    if (state == S_IDLE && creq_valid) begin
      req_lane <= creq_lane;
      req_tag <= creq_tag;
      req_write <= creq_write;
      req_register <= creq_register;
      req_slice <= creq_slice;
      req_local <= creq_local;
      req_data <= creq_data;
    end
  end

  // Capture the tenant word in the cycle it is on the read port
  always_ff @(posedge clk) begin
    if (state == S_LATCH) begin
      word <= tenant_word_t'(mem_rdata);
    end else if (state == S_MODIFY && req_write && req_register != REG_WEIGHT[1:0]) begin
      word <= new_word;
    end else if (state == S_DIVIDE && divide_step == 5'd16) begin
      word <= new_word;
    end
  end

  // Divide 65535 by the new weight, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (state == S_MODIFY) begin
      divide_step <= '0;
      remainder <= '0;
      quotient <= '0;
    end else if (state == S_DIVIDE && divide_step != 5'd16) begin
      divide_step <= divide_step + 1'b1;
      if (shifted >= {1'b0, write_weight}) begin
        remainder <= WEIGHT_BITS'(shifted - {1'b0, write_weight});
        quotient <= {quotient[STRIDE_BITS-2:0], 1'b1};
      end else begin
        remainder <= shifted[WEIGHT_BITS-1:0];
        quotient <= {quotient[STRIDE_BITS-2:0], 1'b0};
      end
    end
  end

  // Slice command for the written field
  always_ff @(posedge clk) begin
    if (state == S_WRITE) begin
      scfg_slice <= req_slice;
      scfg_tenant <= req_local;
      case (req_register)
        REG_ENABLE[1:0]: begin
          scfg_sel <= CFG_ENABLE;
          scfg_data <= STRIDE_BITS'(word.enable);
        end
        REG_WEIGHT[1:0]: begin
          scfg_sel <= CFG_STRIDE;
          scfg_data <= word.stride;
        end
        default: begin
          scfg_sel <= CFG_QUOTA;
          scfg_data <= STRIDE_BITS'(word.quota);
        end
      endcase
    end
  end

  // Answer with the stored value
  always_ff @(posedge clk) begin
    if (state == S_ANSWER) begin
      cfg_ack_lane <= req_lane;
      cfg_ack_tag <= req_tag;
      cfg_ack_data <= {req_write ? ACK_CFG_WRITTEN : ACK_CFG_DATA, stored_value};
    end
  end

  // The table port is quiet outside the init pass and single accesses
  assert property (@(posedge clk) disable iff (!rst_n) (state == S_LATCH || state == S_MODIFY || state == S_DIVIDE || state == S_ANSWER) |-> !mem_ce);

endmodule
