// NIC time and tick count

module tmr_time
  import tmr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        time_clk,
  input  logic                        time_rst_n,
  input  logic                        test_mode,
  input  logic [TIME_BITS-1:0]        time_gray,
  input  logic [TICK_LENGTH_BITS-1:0] tick_length,
  input  logic                        lag_any,
  output logic [TICK_BITS-1:0]        tick_count,
  output logic [TICK_BITS-1:0]        tick_owed
);

  localparam int NIBBLE = 4;
  localparam int BLOCK = 16;
  localparam int NIBBLES_PER_BLOCK = BLOCK / NIBBLE;
  localparam int BLOCKS = TIME_BITS / BLOCK;
  localparam logic [2:0] RELEASE_GAP = 3'd7;

  logic [TIME_BITS-1:0]        gray_capture;
  logic [TIME_BITS-1:0]        gray_sync;
  logic                        time_rst_local_n;
  logic                        time_rst_sync_n;

  logic [TIME_BITS-1:0]        nibble_binary;
  logic [TIME_BITS-1:0]        block_binary;
  logic [TIME_BITS-1:0]        time_binary;
  logic [TIME_BITS-1:0]        time_sample;
  logic [TIME_BITS-1:0]        time_now;
  logic [TIME_BITS-1:0]        time_now_plus;
  logic [TIME_BITS-1:0]        time_last;
  logic [TIME_BITS-1:0]        time_last_plus;
  logic                        seeded;
  logic                        fresh;
  logic                        step;

  logic [TICK_LENGTH_BITS-1:0] count_in_tick;
  logic                        tick;
  logic [2:0]                  release_wait;
  logic                        owed_any;
  logic                        owed_full;
  logic                        direct;
  logic                        owe;
  logic                        release_tick;

  // Capture NIC time with no reset, so a time reset never moves several Gray bits
  always_ff @(posedge time_clk) begin
    gray_capture <= time_gray;
  end

  tmr_sync #(
    .WIDTH (TIME_BITS)
  ) u_time_sync (
    .clk      (clk),
    .async_in (gray_capture),
    .sync_out (gray_sync)
  );

  // Bring the time reset into clk
  tmr_reset_sync u_time_reset_sync (
    .clk         (time_clk),
    .rst_async_n (time_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (time_rst_local_n)
  );

  tmr_sync #(
    .WIDTH (1)
  ) u_time_reset_cross (
    .clk      (clk),
    .async_in (time_rst_local_n),
    .sync_out (time_rst_sync_n)
  );

  // Convert Gray to binary in three registered steps of a few gates each, first within each
  // nibble, then within each 16-bit block, then across the blocks. The Gray bits arrive from
  // synchronizers at the ports, so a longer chain of gates here would also carry long wires.
  always_ff @(posedge clk) begin
    for (int n = 0; n < TIME_BITS / NIBBLE; n++) begin
      logic parity;
      parity = 1'b0;
      for (int b = NIBBLE - 1; b >= 0; b--) begin
        parity ^= gray_sync[n * NIBBLE + b];
        nibble_binary[n * NIBBLE + b] <= parity;
      end
    end
  end

  // Fold in the parity of the nibbles above within the block
  always_ff @(posedge clk) begin
    for (int k = 0; k < BLOCKS; k++) begin
      logic upper;
      upper = 1'b0;
      for (int n = NIBBLES_PER_BLOCK - 1; n >= 0; n--) begin
        for (int b = 0; b < NIBBLE; b++) begin
          block_binary[k * BLOCK + n * NIBBLE + b] <= nibble_binary[k * BLOCK + n * NIBBLE + b] ^ upper;
        end
        upper ^= nibble_binary[k * BLOCK + n * NIBBLE];
      end
    end
  end

  // Fold in the parity of the blocks above
  always_comb begin
    logic upper;
    upper = 1'b0;
    for (int k = BLOCKS - 1; k >= 0; k--) begin
      for (int b = 0; b < BLOCK; b++) begin
        time_binary[k * BLOCK + b] = block_binary[k * BLOCK + b] ^ upper;
      end
      upper ^= block_binary[k * BLOCK];
    end
  end

  always_ff @(posedge clk) begin
    time_sample <= time_binary;
  end

  // Form the sample and its successor in one stage, so both stay aligned
  always_ff @(posedge clk) begin
    time_now <= time_sample;
    time_now_plus <= time_sample + 1'b1;
  end

  // Accept a sample equal to the last one or one more, else seed again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeded <= 1'b0;
      fresh <= 1'b0;
      step <= 1'b0;
    end else begin
      step <= 1'b0;
      if (!time_rst_sync_n) begin
        seeded <= 1'b0;
        fresh <= 1'b0;
      end else if (!seeded) begin
        fresh <= 1'b1;
        if (fresh && time_now == time_last) begin
          seeded <= 1'b1;
        end
      end else if (time_now != time_last) begin
        if (time_now == time_last_plus) begin
          step <= 1'b1;
        end else begin
          seeded <= 1'b0;
        end
      end
    end
  end

  // Keep the last sample, which is the seed while unseeded
  always_ff @(posedge clk) begin
    if (!seeded || time_now != time_last) begin
      time_last <= time_now;
      time_last_plus <= time_now_plus;
    end
  end

  // Count NIC increments into ticks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_in_tick <= '0;
      tick <= 1'b0;
    end else begin
      tick <= 1'b0;
      if (step) begin
        if (count_in_tick + 1'b1 >= tick_length) begin
          count_in_tick <= '0;
          tick <= 1'b1;
        end else begin
          count_in_tick <= count_in_tick + 1'b1;
        end
      end
    end
  end

  // Hold ticks while a drain lags, and pay them back one per eight cycles
  // owed_any and owed_full are kept as registers beside the count, so the 18-bit
  // compares stay off the path into the count.
  assign direct = tick & ~lag_any & ~owed_any;
  assign owe = tick & (lag_any | owed_any);
  assign release_tick = ~lag_any & owed_any & (release_wait == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick_owed <= '0;
      owed_any <= 1'b0;
      owed_full <= 1'b0;
      release_wait <= RELEASE_GAP;
    end else begin
      if (direct | release_tick) begin
        tick_count <= tick_count + 1'b1;
      end

      if (owe & ~release_tick) begin
        if (!owed_full) begin
          tick_owed <= tick_owed + 1'b1;
          owed_any <= 1'b1;
          owed_full <= tick_owed == {{(TICK_BITS-1){1'b1}}, 1'b0};
        end
      end else if (release_tick & ~owe) begin
        tick_owed <= tick_owed - 1'b1;
        owed_any <= tick_owed != TICK_BITS'(1);
        owed_full <= 1'b0;
      end

      if (lag_any | release_tick) begin
        release_wait <= RELEASE_GAP;
      end else if (release_wait != '0) begin
        release_wait <= release_wait - 1'b1;
      end
    end
  end

endmodule
