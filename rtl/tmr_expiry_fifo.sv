// Expiry lane queue

module tmr_expiry_fifo
  import tmr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Push side
  input  logic                push_valid,
  input  logic [EXP_BITS-1:0] push_data,
  output logic                room,

  // Expiry lane
  output logic                exp_valid,
  input  logic                exp_ready,
  output logic [EXP_BITS-1:0] exp_data,

  // Memory BIST
  input  logic                bist_en,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_expect,
  input  logic                bist_check,
  output logic                bist_error
);

  localparam int DEPTH = 128;
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Output register plus two spare words, enough for reads decided a cycle late
  localparam int AHEAD = 3;

  logic [ADDR_BITS-1:0]  write_addr;
  logic [ADDR_BITS-1:0]  read_addr;
  logic [COUNT_BITS-1:0] stored;
  logic                  read;
  logic                  read_done;
  logic [EXP_BITS-1:0]   read_data;

  logic [1:0]            ahead;
  logic [EXP_BITS-1:0]   spare [2];
  logic [1:0]            spare_count;
  logic                  spare_head;
  logic                  spare_tail;
  logic                  spare_read;
  logic                  spare_write;

  logic                  pop;
  logic                  out_free;
  logic                  out_from_spare;
  logic                  out_from_memory;
  logic [COUNT_BITS-1:0] stored_next;

  // Read ahead from registered state only, so exp_ready stays off the memory pins
  assign read = (stored != '0) & (ahead != 2'(AHEAD));

  tmr_sram_2p_128x64 u_mem (
    .clk         (clk),
    .we          (push_valid),
    .waddr       (write_addr),
    .wdata       (push_data),
    .wmask       ({EXP_BITS{1'b1}}),
    .re          (read),
    .raddr       (read_addr),
    .rdata       (read_data),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_check  (bist_check),
    .bist_error  (bist_error)
  );

  // Steer returning words to the output register or the spares
  assign pop = exp_valid & exp_ready;
  assign out_free = ~exp_valid | pop;
  assign out_from_spare = out_free & (spare_count != 2'd0);
  assign out_from_memory = out_free & (spare_count == 2'd0) & read_done;
  assign spare_write = read_done & ~out_from_memory;
  assign spare_read = out_from_spare;

  assign stored_next = stored + COUNT_BITS'(push_valid) - COUNT_BITS'(read);

  // Track the memory and the words read ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
      read_done <= 1'b0;
      ahead <= '0;
      room <= 1'b1;
    end else begin
      if (push_valid) begin
        write_addr <= write_addr + 1'b1;
      end
      if (read) begin
        read_addr <= read_addr + 1'b1;
      end
      stored <= stored_next;
      read_done <= read;
      ahead <= ahead + 2'(read) - 2'(pop);
      room <= stored_next <= COUNT_BITS'(DEPTH - 4);
    end
  end

  // Hold the read-ahead words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      spare_count <= '0;
      spare_head <= 1'b0;
      spare_tail <= 1'b0;
    end else begin
      if (out_free) begin
        exp_valid <= out_from_spare | read_done;
      end
      if (spare_read) begin
        spare_head <= ~spare_head;
      end
      if (spare_write) begin
        spare_tail <= ~spare_tail;
      end
      spare_count <= spare_count + 2'(spare_write) - 2'(spare_read);
    end
  end

  always_ff @(posedge clk) begin
    if (out_from_spare) begin
      exp_data <= spare[spare_head];
    end else if (out_from_memory) begin
      exp_data <= read_data;
    end
    if (spare_write) begin
      spare[spare_tail] <= read_data;
    end
  end

  // Never push into a full memory
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(push_valid && stored == COUNT_BITS'(DEPTH)));

endmodule
