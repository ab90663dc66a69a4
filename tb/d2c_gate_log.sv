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

// Ring writes that set a lane up for a pinhole frame of the given height
package d2c_gate_setup;
  import d2c_tb_pkg::*;

  typedef struct {
    bit grid;
    int address;
    logic [63:0] data;
  } ring_write_t;

  function automatic void pinhole_writes(int rows, ref ring_write_t writes [$]);
    coefficients_t set = '{fx: 16 * 500, fy: 16 * 500, cx: 16 * 320, cy: 16 * 2, k1: 400, p1: 20, tx: 16,
                           lag: 2, default: 0};
    writes.delete();
    for (int word = 0; word < 2 * 17; word++)
      writes.push_back('{1, word, {1'b0, pinhole_ray(500, 320, 2, word % 17, word / 17)}});
    writes.push_back('{0, REG_FRAME_HEIGHT, 64'(rows)});
    writes.push_back('{0, REG_WINDOW, window_value(set)});
    writes.push_back('{0, REG_INTRINSICS, intrinsics_value(set)});
    writes.push_back('{0, REG_DISTORTION, distortion_value(set)});
    writes.push_back('{0, REG_TRANSLATION, translation_value(set)});
    writes.push_back('{0, REG_COMMIT, 64'h0});
    writes.push_back('{0, REG_CONTROL, 64'h1});
  endfunction

endpackage

// Core clock, ring clock and the core cycle count of both idle benches
module d2c_gate_clocks (
  output logic clk,
  output logic ring_clk,
  output longint cycle
);
  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;
endmodule
