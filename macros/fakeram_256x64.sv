// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic        fault;

  // Select the stuck-at fault for the BIST test
  initial begin
    fault = $test$plusargs("sram_fault");
  end

  // Select a fault in the instances that +fault_in lists, from +fault_after_ns on. Keep these
  // names apart from sram_fault: $test$plusargs above takes any plusarg that begins with it.
  string  fault_list;
  longint fault_after_ns;
  logic   instance_fault;

  initial begin
    instance_fault = $value$plusargs("fault_in=%s", fault_list) && fault_list.len() > 0
                     && listed($sformatf("%m"), fault_list);
    if (!$value$plusargs("fault_after_ns=%d", fault_after_ns)) fault_after_ns = 0;
    if (instance_fault) begin
      $display("fakeram_256x64: bit 0 of word 5 stuck at 0 in %m from %0d ns", fault_after_ns);
    end
  end

  // Select a coupling fault in the instances that +coupling_in lists, from +fault_after_ns on: a write
  // that takes bit 0 of word 0 from 1 to 0 sets bit 0 of word 255. March C- finds it at its last read
  // alone, since only its down (r1, w0) element writes word 0 after word 255.
  string  coupling_list;
  logic   coupling_fault;

  initial begin
    coupling_fault = $value$plusargs("coupling_in=%s", coupling_list) && coupling_list.len() > 0
                     && listed($sformatf("%m"), coupling_list);
    if (coupling_fault) begin
      $display("fakeram_256x64: bit 0 of word 0 falling sets bit 0 of word 255 in %m");
    end
  end

  // Tell whether an entry of a comma-separated list names this instance. Each dotted level of an
  // entry is looked for as part of a name, in order, because a flattened netlist renames the
  // levels that it merges (u_calendar stands as u_u_calendar in the slice's netlist).
  function automatic bit listed(string path, string list);
    int at;
    int from;
    at = 0;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != "," && list[i] != ".") continue;

      // Find the level that ends here, after the one before it
      if (at >= 0) at = find(path, list.substr(from, i - 1), at);
      from = i + 1;

      // Close an entry
      if (i == list.len() || list[i] == ",") begin
        if (at >= 0) return 1'b1;
        at = 0;
      end
    end
    return 1'b0;
  endfunction

  // Find a part of the path at or after a position, and return the position after it
  function automatic int find(string path, string part, int start);
    for (int i = start; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return i + part.len();
    end
    return -1;
  endfunction

  // Write or read one word; the output holds between reads
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (coupling_fault && $time >= fault_after_ns && addr_in == 8'd0 && mem[0][0] === 1'b1 && !wd_in[0]) begin
          mem[255][0] <= 1'b1;
        end
      end else begin
        rd_out <= mem[addr_in];
        // Hold bit 0 of word 5 at 0 while a fault is selected
        if ((fault || (instance_fault && $time >= fault_after_ns)) && addr_in == 8'd5) begin
          rd_out[0] <= 1'b0;
        end
      end
    end
  end

  // Flag any access after +sram_quiet_after_ns (in the time unit, 1 ns)
  longint quiet_after_ns;
  logic   quiet_check;

  initial begin
    quiet_check = $value$plusargs("sram_quiet_after_ns=%d", quiet_after_ns);
  end

  always @(posedge clk) begin
    if (quiet_check && $time >= quiet_after_ns && ce_in) begin
      $error("fakeram_256x64: memory enabled at %0t while the engine must be idle", $time);
    end
  end

endmodule
