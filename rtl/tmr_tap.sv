// Test access port

module tmr_tap
  import tmr_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  input  logic       test_mode,
  output logic       tdo,
  output logic       bist_en,
  output logic       bist_run,
  input  logic [4:0] bist_done,
  input  logic [4:0] bist_fail
);

  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE = 32'h1000_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hf,
    RUN_TEST_IDLE    = 4'hc,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'he,
    SHIFT_IR         = 4'ha,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hb,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hd
  } tap_state_t;

  logic       trst_sync_n;
  tap_state_t state;
  tap_state_t state_next;

  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] id_shift;
  logic [1:0]  ctrl_shift;
  logic [9:0]  status_shift;
  logic        bypass_shift;
  logic [9:0]  status_sync;
  logic        dr_out;

  // Release the test reset on tck
  tmr_reset_sync u_trst_sync (
    .clk         (tck),
    .rst_async_n (trst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (trst_sync_n)
  );

  // Bring BIST status into tck
  tmr_sync #(
    .WIDTH (10)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({bist_fail, bist_done}),
    .sync_out (status_sync)
  );

  // Step the controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN   : state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN   : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Clear the controller, the instruction and the BIST controls at once on trst_n, with no tck edge
  // The BIST select reaches the memory wrappers, so it must be 0 before rst_n ends even when tck
  // is idle. Release still waits for two tck edges in the synchronizer.
  always_ff @(posedge tck or negedge trst_sync_n) begin
    if (!trst_sync_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_sync_n) begin
    if (!trst_sync_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      unique case (ir)
        IR_IDCODE      : id_shift <= IDCODE;
        IR_BIST_CTRL   : ctrl_shift <= {1'b0, bist_en};
        IR_BIST_STATUS : status_shift <= status_sync;
        default        : bypass_shift <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (ir)
        IR_IDCODE      : id_shift <= {tdi, id_shift[31:1]};
        IR_BIST_CTRL   : ctrl_shift <= {tdi, ctrl_shift[1]};
        IR_BIST_STATUS : status_shift <= {tdi, status_shift[9:1]};
        default        : bypass_shift <= tdi;
      endcase
    end
  end

  // Apply BIST control writes
  always_ff @(posedge tck or negedge trst_sync_n) begin
    if (!trst_sync_n) begin
      bist_en <= 1'b0;
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_en <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_CTRL) begin
      bist_en <= ctrl_shift[0];
      if (ctrl_shift[1]) begin
        bist_run <= ~bist_run;
      end
    end
  end

  // Drive tdo from the falling edge
  always_comb begin
    unique case (ir)
      IR_IDCODE      : dr_out = id_shift[0];
      IR_BIST_CTRL   : dr_out = ctrl_shift[0];
      IR_BIST_STATUS : dr_out = status_shift[0];
      default        : dr_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck or negedge trst_sync_n) begin
    if (!trst_sync_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end
  end

endmodule
