package d2c_gate_log;

  localparam int MAX_GATES = 2048;

  string names [MAX_GATES];
  int edges [MAX_GATES];
  int gates = 0;
  bit counting = 0;

  function automatic int register(string path);
    if (gates == MAX_GATES)
      return -1;
    names[gates] = path.substr(0, path.len() - 9);   // less ".u_probe"
    edges[gates] = 0;
    gates++;
    return gates - 1;
  endfunction

  function automatic void edge_seen(int index);
    if (counting && index >= 0)
      edges[index]++;
  endfunction

  function automatic void clear();
    for (int index = 0; index < gates; index++)
      edges[index] = 0;
  endfunction

endpackage

module d2c_gate_probe (
  input logic gated_clk
);
  int index;

  initial
    index = d2c_gate_log::register($sformatf("%m"));

  always @(posedge gated_clk)
    d2c_gate_log::edge_seen(index);
endmodule

// The probe sits in every clock gate of the design. A sign-off bench may not reach inside the design, so the
// benches that use it run among the project's own checks.
bind d2c_clock_gate d2c_gate_probe u_probe (.gated_clk(gated_clk));
