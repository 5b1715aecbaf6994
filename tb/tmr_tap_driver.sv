// Test access port driver

module tmr_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  bit abort;
  int errors;
  bit checking;
  bit shifting;
  logic tdo_held;
  bit clock_on = 1'b1;

  // Run the test clock at 10 ns while clock_on is set; it stops low
  initial begin
    tck = 1'b0;
    forever begin
      #5ns;
      if (clock_on || tck) begin
        tck = ~tck;
      end
    end
  end

  // Start trst_n high for a picosecond, so that it falls once even with tck idle
  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    abort = 1'b0;
    errors = 0;
    checking = 1'b0;
    shifting = 1'b0;
    #1ps;
    trst_n = 1'b0;
  end

  // Stop tck low, or start it on the next 5 ns step
  task automatic stop_clock();
    clock_on = 1'b0;
    wait (tck === 1'b0);
  endtask

  task automatic start_clock();
    clock_on = 1'b1;
  endtask

  // Assert trst_n without a tck edge
  task automatic assert_reset();
    checking = 1'b0;
    trst_n = 1'b0;
  endtask

  // Check that tdo holds outside the shift states. The port has no high-impedance state, so
  // tdo keeps the last bit shifted; checking starts once the driver has left reset.
  always @(posedge tck) begin
    tdo_held = tdo;
  end

  always @(negedge tck) begin
    #1ns;
    if (checking && !shifting && trst_n === 1'b1 && tdo !== tdo_held) begin
      errors++;
      $display("ERROR %0t: tdo changed from %b to %b outside the shift states", $realtime, tdo_held, tdo);
    end
  end

  // Move one state on the next rising edge
  task automatic step(input bit value);
    if (abort) begin
      return;
    end
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  // Hold trst_n for a number of test clock cycles from the next falling edge
  task automatic pulse_reset(input int cycles);
    @(negedge tck);
    checking = 1'b0;
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
  endtask

  // Hold trst_n from now for a time, then offer Run-Test/Idle at once
  task automatic hold_reset(input real length_ns);
    checking = 1'b0;
    trst_n = 1'b0;
    #(length_ns * 1ns);
    trst_n = 1'b1;
    tms = 1'b0;
  endtask

  task automatic release_reset();
    trst_n = 1'b1;
    tms = 1'b0;
  endtask

  // Hold TMS low from the first edge after trst_n rises. The port stays in reset for
  // two more edges behind its synchronizer, so three edges reach Run-Test/Idle.
  task automatic leave_reset();
    repeat (3) step(1'b0);
    shifting = 1'b0;
    checking = 1'b1;
  endtask

  // Go to Run-Test/Idle through Test-Logic-Reset
  task automatic reset_state();
    repeat (5) step(1'b1);
    step(1'b0);
    shifting = 1'b0;
    checking = 1'b1;
  endtask

  // Shift the instruction register from Run-Test/Idle and return there
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    shifting = 1'b1;
    for (int i = 0; i < 4; i++) begin
      @(negedge tck);
      tdi = code[i];
      tms = (i == 3);
      @(posedge tck);
      captured[i] = tdo;
    end
    shifting = 1'b0;
    step(1'b1);
    step(1'b0);
  endtask

  // Shift a data register from Run-Test/Idle and return there
  task automatic shift_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    shifting = 1'b1;
    for (int i = 0; i < bits; i++) begin
      if (abort) begin
        return;
      end
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == bits - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
    shifting = 1'b0;
    step(1'b1);
    step(1'b0);
  endtask

  // Select an instruction and check the captured pattern
  task automatic load(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001) begin
      errors++;
      $display("ERROR %0t: instruction register captured %b, expected 0001", $realtime, captured);
    end
  endtask

endmodule
