module clock_gate_tb;
  import d2c_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n = 0;
  logic ring_rst_n;
  longint cycle;

  d2c_gate_clocks clocks (
    .clk      (clk),
    .ring_clk (ring_clk),
    .cycle    (cycle)
  );

  // DESIGN
  localparam int LANE = 2;

  logic s_depth_tvalid;
  logic [15:0] s_depth_tdata;
  logic s_depth_tuser;
  logic s_depth_tlast;
  logic s_depth_tready;
  logic [63:0] m_color_tdata;
  logic m_color_tuser;
  logic m_color_tlast;
  logic m_color_tvalid;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [8:0] scan_out;

  d2c_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_id        (3'(LANE)),
    .s_depth_tdata  (s_depth_tdata),
    .s_depth_tuser  (s_depth_tuser),
    .s_depth_tlast  (s_depth_tlast),
    .s_depth_tvalid (s_depth_tvalid),
    .s_depth_tready (s_depth_tready),
    .m_color_tdata  (m_color_tdata),
    .m_color_tuser  (m_color_tuser),
    .m_color_tlast  (m_color_tlast),
    .m_color_tvalid (m_color_tvalid),
    .m_color_tready (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  int frames_allowed = 0;

  d2c_tb_source source (
    .clk            (clk),
    .valid          (s_depth_tvalid),
    .data           (s_depth_tdata),
    .user           (s_depth_tuser),
    .last           (s_depth_tlast),
    .ready          (s_depth_tready),
    .frames_allowed (frames_allowed),
    .stop           (1'b0)
  );

  d2c_tb_ring ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  int beats = 0;

  always @(posedge clk)
    if (m_color_tvalid)
      beats++;

  // IDLE WINDOWS
  // Only the two status handshakes, which run all the time, and the input register, which follows s_depth_tready,
  // may clock while the lane is idle, and no macro may be enabled.
  localparam int WINDOW_CYCLES = 3000;

  function automatic int macro_accesses();
    return strip_reads + strip_writes + grid_reads[0] + grid_writes[0];
  endfunction

  function automatic bit may_run_idle(string name);
    return contains(name, "u_handshake.u_status_gate") || contains(name, "u_ring.u_status_gate")
           || contains(name, "u_ingress.u_pixel_gate");
  endfunction

  task automatic idle_window(string when);
    int running = 0;
    int accesses = macro_accesses();
    d2c_gate_log::clear();
    d2c_gate_log::counting = 1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    d2c_gate_log::counting = 0;
    accesses = macro_accesses() - accesses;
    if (accesses > 0)
      fail($sformatf("%s: %0d macro accesses in %0d idle cycles", when, accesses, WINDOW_CYCLES));
    for (int index = 0; index < d2c_gate_log::gates; index++)
      if (d2c_gate_log::edges[index] > 0) begin
        if (may_run_idle(d2c_gate_log::names[index])) begin
          running++;
          $display("%s: %s ran with %0d edges", when, d2c_gate_log::names[index], d2c_gate_log::edges[index]);
        end else
          fail($sformatf("%s: %s had %0d clock edges in %0d idle cycles", when, d2c_gate_log::names[index],
                         d2c_gate_log::edges[index], WINDOW_CYCLES));
      end
    $display("%s: %0d clock gates, %0d of them running as allowed, %0d macro accesses", when, d2c_gate_log::gates,
             running, accesses);
  endtask

  // FRAME
  // A pinhole lane of four rows, so that every unit has worked before the second window.
  localparam int ROWS = 4;

  task automatic one_frame();
    d2c_gate_setup::ring_write_t writes [$];
    int unsigned state = first_state(1, 12);
    int node = LANE + 1;
    d2c_gate_setup::pinhole_writes(ROWS, writes);
    foreach (writes[index])
      ring.add_entry(0, node, writes[index].grid, writes[index].address, writes[index].data);
    ring.first_node = node;
    ring.last_node = node;
    ring.send_phase(0);
    source.make(ROWS * ROW_PIXELS, ROWS, LANE);
    for (int index = 0; index < ROWS * ROW_PIXELS; index++)
      source.set_pixel(index, {index == 0, index % ROW_PIXELS == ROW_PIXELS - 1, 16'(800 + next_random(state) % 3000)});
    source.configure(1, 0, 0, 0, 0);
    frames_allowed = 1;
    while (beats < ROWS * LANE_ROW_BEATS && cycle < 200000)
      @(posedge clk);
    if (beats < ROWS * LANE_ROW_BEATS)
      fail($sformatf("%0d of %0d beats came out", beats, ROWS * LANE_ROW_BEATS));
    // The status copy that still shows busy and the last row's fill need a few hundred cycles.
    repeat (2000) @(posedge clk);
  endtask

  // MAIN
  initial begin
    strip_log_on = 0;
    repeat (20) @(posedge clk);
    ring.reset_pulse(1);
    repeat (7) @(posedge clk);
    #0.21 rst_n = 1;
    repeat (200) @(posedge clk);
    strip_log_on = 1;
    idle_window("after reset");
    one_frame();
    idle_window("after a frame");
    if (d2c_gate_log::gates == 0 || d2c_gate_log::gates == d2c_gate_log::MAX_GATES)
      fail($sformatf("%0d clock gates were probed, where the log has room for %0d", d2c_gate_log::gates,
                     d2c_gate_log::MAX_GATES - 1));
    if (grid_macros != 1 || strip_macros != 8)
      fail($sformatf("the macro log holds %0d grid and %0d strip macros, where the lane has 1 and 8", grid_macros, strip_macros));
    verdict();
    $finish;
  end

endmodule
