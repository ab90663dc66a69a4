// Holds both resets with every input known and checks that no control output is unknown once they are released.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam int RESET_RING_CYCLES = 16;
  localparam int AFTER_RING_CYCLES = 32;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic released = 1'b0;
  int cycle = 0;
  int unknown = 0;
  int checked = 0;
  int unknown_cycles [32];

  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  // DESIGN UNDER TEST
  // Data inputs are zero, the output is always ready and scan is off.
`ifdef D2C_TOP
  wire [5:0] s_depth_tready;
  wire [2:0] m_color_tid;
  wire m_color_tuser;
  wire m_color_tlast;
  wire m_color_tvalid;
  wire ring_out_valid;

  d2c_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_depth_tdata(96'd0),
    .s_depth_tuser(6'd0),
    .s_depth_tlast(6'd0),
    .s_depth_tvalid(6'd0),
    .s_depth_tready(s_depth_tready),
    .m_color_tdata(),
    .m_color_tid(m_color_tid),
    .m_color_tuser(m_color_tuser),
    .m_color_tlast(m_color_tlast),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out()
  );

  localparam int CONTROLS = 13;
  wire [CONTROLS-1:0] controls = {s_depth_tready, m_color_tid, m_color_tuser, m_color_tlast, m_color_tvalid,
                                  ring_out_valid};
  function automatic string control_name(int bit_index);
    if (bit_index == 0) return "ring_out_valid";
    if (bit_index == 1) return "m_color_tvalid";
    if (bit_index == 2) return "m_color_tlast";
    if (bit_index == 3) return "m_color_tuser";
    if (bit_index < 7) return $sformatf("m_color_tid[%0d]", bit_index - 4);
    return $sformatf("s_depth_tready[%0d]", bit_index - 7);
  endfunction
`else
  wire s_depth_tready;
  wire m_color_tuser;
  wire m_color_tlast;
  wire m_color_tvalid;
  wire ring_out_valid;

  d2c_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(3'd0),
    .s_depth_tdata(16'd0),
    .s_depth_tuser(1'b0),
    .s_depth_tlast(1'b0),
    .s_depth_tvalid(1'b0),
    .s_depth_tready(s_depth_tready),
    .m_color_tdata(),
    .m_color_tuser(m_color_tuser),
    .m_color_tlast(m_color_tlast),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out()
  );

  localparam int CONTROLS = 5;
  wire [CONTROLS-1:0] controls = {s_depth_tready, m_color_tuser, m_color_tlast, m_color_tvalid, ring_out_valid};
  function automatic string control_name(int bit_index);
    if (bit_index == 0) return "ring_out_valid";
    if (bit_index == 1) return "m_color_tvalid";
    if (bit_index == 2) return "m_color_tlast";
    if (bit_index == 3) return "m_color_tuser";
    return "s_depth_tready";
  endfunction
`endif

  // CHECK
  // Outputs are sampled on the falling edge of clk, from the cycle in which the resets are released.
  always @(negedge clk) begin
    if (released) begin
      cycle++;
      checked++;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          if (unknown == 0)
            $display("four_state_tb: first unknown: %s is %b at clk cycle %0d after release",
                     control_name(bit_index), controls[bit_index], cycle);
          unknown++;
          unknown_cycles[bit_index]++;
        end
      end
    end
  end

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    repeat (AFTER_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    #0.1;

    for (int bit_index = 0; bit_index < CONTROLS; bit_index++)
      if (unknown_cycles[bit_index] != 0)
        $display("four_state_tb: %s unknown in %0d of %0d cycles", control_name(bit_index),
                 unknown_cycles[bit_index], checked);
    $display("four_state_tb: %0d control outputs over %0d clk cycles after release, %0d unknown samples",
             CONTROLS, checked, unknown);
    if (unknown != 0 || checked == 0)
      $display("four_state_tb: FAIL");
    else
      $display("four_state_tb: PASS");
    $finish;
  end

endmodule
