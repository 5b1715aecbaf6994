// March C- memory BIST engine

module tmr_mbist
  import tmr_pkg::*;
#(
  parameter int MEMS = 14
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_en,
  input  logic            bist_start,
  output logic            bist_we,
  output logic            bist_re,
  output logic [7:0]      bist_addr,
  output logic            bist_data,
  output logic            bist_expect,
  output logic            bist_check,
  input  logic [MEMS-1:0] bist_error,
  output logic            bist_done,
  output logic            bist_fail
);

  // March elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_half;

  logic       next_running;
  logic [2:0] next_element;
  logic [7:0] next_address;
  logic       next_write_half;
  logic       next_read;
  logic       next_write;

  logic       pair;
  logic       down;
  logic       element_end;
  logic       next_pair;

  logic       we_q;
  logic       re_q;
  logic [7:0] addr_q;
  logic       last_read;
  logic       data_q;
  logic       check_q;
  logic       check_port_q;
  logic       last_port_q;
  logic       last_check_q;
  logic       error_check_q;
  logic       last_error_q;
  logic       done_q;
  logic       fail_q;

  // Decode the current element
  assign pair = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign element_end = down ? (address == 8'd0) : (address == 8'hff);

  // Step through the elements, a read then a write at each address of a pair
  always_comb begin
    next_running = running;
    next_element = element;
    next_address = address;
    next_write_half = 1'b0;
    if (bist_start) begin
      next_running = 1'b1;
      next_element = 3'd0;
      next_address = 8'd0;
    end else if (running) begin
      if (pair && !write_half) begin
        next_write_half = 1'b1;
      end else if (!element_end) begin
        next_address = down ? address - 8'd1 : address + 8'd1;
      end else if (element == LAST_ELEMENT) begin
        next_running = 1'b0;
      end else begin
        next_element = element + 3'd1;
        next_address = (element == 3'd2 || element == 3'd3) ? 8'hff : 8'd0;
      end
    end
  end

  // Decode the operation of the next step
  assign next_pair = (next_element != 3'd0) && (next_element != LAST_ELEMENT);
  assign next_read = next_running && (next_element == LAST_ELEMENT || (next_pair && !next_write_half));
  assign next_write = next_running && (next_element == 3'd0 || (next_pair && next_write_half));

  // The read of the last step: the registered step's own element and address, which the
  // registers of the read issued with it hold
  assign last_read = re_q && element == LAST_ELEMENT && element_end;

  // Register the sequence and the memory controls
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_en) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      write_half <= 1'b0;
      we_q <= 1'b0;
      re_q <= 1'b0;
      addr_q <= 8'd0;
      data_q <= 1'b0;
      check_q <= 1'b0;
      check_port_q <= 1'b0;
      last_port_q <= 1'b0;
      last_check_q <= 1'b0;
      error_check_q <= 1'b0;
      last_error_q <= 1'b0;
    end else begin
      running <= next_running;
      element <= next_element;
      address <= next_address;
      write_half <= next_write_half;
      we_q <= next_write;
      re_q <= next_read;
      addr_q <= next_address;
      data_q <= next_element[0];
      check_q <= re_q;
      last_check_q <= last_read;
      check_port_q <= check_q;
      last_port_q <= last_check_q;
      error_check_q <= check_port_q;
      last_error_q <= last_port_q;
    end
  end

  // Collect the result of every check; the wrappers register the port and their compare, so
  // each result arrives two cycles after its check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (bist_en && bist_start) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (bist_en) begin
      if (last_error_q) begin
        done_q <= 1'b1;
      end
      if (error_check_q && (|bist_error)) begin
        fail_q <= 1'b1;
      end
    end
  end

  // Hold every output low while BIST is not selected
  assign bist_we = bist_en & we_q;
  assign bist_re = bist_en & re_q;
  assign bist_addr = bist_en ? addr_q : 8'd0;
  assign bist_data = bist_en & data_q;
  // Expected background and check flag of each read, in the cycle of the read: each wrapper
  // registers them with the rest of the port and compares when the data comes
  assign bist_expect = bist_en & ~element[0];
  assign bist_check = bist_en & re_q;
  assign bist_done = bist_en & done_q;
  assign bist_fail = bist_en & fail_q;

endmodule
