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
  logic                  out_load;
  logic                  next_valid;
  logic [EXP_BITS-1:0]   next_data;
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
  // The next word is chosen from registers alone, so exp_ready only enables the output register.
  assign next_valid = (spare_count != 2'd0) | read_done;
  assign next_data = (spare_count != 2'd0) ? spare[spare_head] : read_data;
  assign pop = exp_valid & exp_ready;
  assign out_free = ~exp_valid | pop;
  assign out_load = out_free & next_valid;
  assign out_from_spare = out_free & (spare_count != 2'd0);
  assign out_from_memory = out_free & (spare_count == 2'd0) & read_done;
  assign spare_write = read_done & ~out_from_memory;
  assign spare_read = out_from_spare;

  assign stored_next = stored + COUNT_BITS'(push_valid) - COUNT_BITS'(read);

  // Form the counts for both outcomes of the lane's handshake from registers, so that exp_ready
  // only selects between them. Its port budget leaves a short window, and an adder behind it
  // left no setup slack for the hold buffers that the input's fast corner needs.
  logic [1:0] ahead_kept;
  logic [1:0] ahead_popped;
  logic [1:0] spare_held;
  logic [1:0] spare_freed;

  assign ahead_kept = ahead + 2'(read);
  assign ahead_popped = ahead + 2'(read) - 2'd1;
  assign spare_held = spare_count + 2'(read_done);
  assign spare_freed = (spare_count != 2'd0) ? spare_count + 2'(read_done) - 2'd1 : 2'd0;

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
      ahead <= pop ? ahead_popped : ahead_kept;
      // Compare the count before the push and read are known, then pick
      unique case ({push_valid, read})
        2'b10   : room <= stored <= COUNT_BITS'(DEPTH - 5);
        2'b01   : room <= stored <= COUNT_BITS'(DEPTH - 3);
        default : room <= stored <= COUNT_BITS'(DEPTH - 4);
      endcase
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
        exp_valid <= next_valid;
      end
      if (spare_read) begin
        spare_head <= ~spare_head;
      end
      if (spare_write) begin
        spare_tail <= ~spare_tail;
      end
      spare_count <= out_free ? spare_freed : spare_held;
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_data <= '0;
    end else if (out_load) begin
      exp_data <= next_data;
    end
  end

  // Write every returning word into the free spare
  // Both spares are full only while the head one leaves for the output register in the same cycle,
  // so the write never lands on a word that is still wanted.
  always_ff @(posedge clk) begin
    if (read_done) begin
      spare[spare_tail] <= read_data;
    end
  end

  // Never push into a full memory
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(push_valid && stored == COUNT_BITS'(DEPTH)));

endmodule
