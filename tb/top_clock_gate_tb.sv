module top_clock_gate_tb;
  import d2c_tb_pkg::*;

  localparam int LANES = 6;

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
  logic [95:0] s_depth_tdata;
  logic [5:0] s_depth_tuser;
  logic [5:0] s_depth_tlast;
  logic [5:0] s_depth_tvalid;
  logic [5:0] s_depth_tready;
  logic [127:0] m_color_tdata;
  logic [2:0] m_color_tid;
  logic m_color_tuser;
  logic m_color_tlast;
  logic m_color_tvalid;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [8:0] scan_out;

  d2c_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_depth_tdata  (s_depth_tdata),
    .s_depth_tuser  (s_depth_tuser),
    .s_depth_tlast  (s_depth_tlast),
    .s_depth_tvalid (s_depth_tvalid),
    .s_depth_tready (s_depth_tready),
    .m_color_tdata  (m_color_tdata),
    .m_color_tid    (m_color_tid),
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

  d2c_tb_ring ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // SOURCES
  // A pinhole frame of four rows on every lane, so that every unit of the top has worked before the second window.
  localparam int ROWS = 4;

  int frames_allowed = 0;
  event make_sources;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    d2c_tb_source source (
      .clk            (clk),
      .valid          (s_depth_tvalid[lane]),
      .data           (s_depth_tdata[16 * lane +: 16]),
      .user           (s_depth_tuser[lane]),
      .last           (s_depth_tlast[lane]),
      .ready          (s_depth_tready[lane]),
      .frames_allowed (frames_allowed),
      .stop           (1'b0)
    );

    always @(make_sources) begin
      int unsigned state = first_state(1, 12 + lane);
      source.make(ROWS * ROW_PIXELS, ROWS, lane);
      for (int index = 0; index < ROWS * ROW_PIXELS; index++)
        source.set_pixel(index, {index == 0, index % ROW_PIXELS == ROW_PIXELS - 1, 16'(800 + next_random(state) % 3000)});
      source.configure(1, 0, 0, 0, 0);
    end
  end

  // OUTPUT
  int beats [LANES] = '{default: 0};

  always @(posedge clk)
    if (m_color_tvalid) begin
      if (m_color_tid < 3'(LANES))
        beats[m_color_tid]++;
      else
        fail($sformatf("cycle %0d: m_color_tid %0d names no lane", cycle, m_color_tid));
    end

  function automatic bit all_beats_out();
    for (int lane = 0; lane < LANES; lane++)
      if (beats[lane] < ROWS * TOP_ROW_BEATS)
        return 0;
    return 1;
  endfunction

  // GATE NAMES
  // Only the status copies of both status handshakes, at the top and in each lane, may clock while the top is
  // idle, and each lane's input register while that lane's s_depth_tready is high.
  string prefix = "top_clock_gate_tb.dut.";
  string status_gates [$];

  initial begin
    status_gates.push_back("u_regs.u_handshake.u_status_gate");
    status_gates.push_back("u_ring.u_status_gate");
    for (int lane = 0; lane < LANES; lane++) begin
      status_gates.push_back($sformatf("u_lane%0d.u_regs.u_handshake.u_status_gate", lane));
      status_gates.push_back($sformatf("u_lane%0d.u_ring.u_status_gate", lane));
    end
  end

  function automatic string design_name(string name);
    if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
      return name.substr(prefix.len(), name.len() - 1);
    return name;
  endfunction

  function automatic bit status_gate(string name);
    foreach (status_gates[index])
      if (name == status_gates[index])
        return 1;
    return 0;
  endfunction

  // Lane whose input register gate this is, or -1
  function automatic int input_gate(string name);
    for (int lane = 0; lane < LANES; lane++)
      if (name == $sformatf("u_lane%0d.u_ingress.u_pixel_gate", lane))
        return lane;
    return -1;
  endfunction

  // Lane of a gate inside a lane, or -1 for the top's own
  function automatic int gate_lane(string name);
    for (int lane = 0; lane < LANES; lane++)
      if (name.len() > 7 && name.substr(0, 6) == $sformatf("u_lane%0d", lane) && name.getc(7) == ".")
        return lane;
    return -1;
  endfunction

  // GATE COUNT
  // Every lane must hold the same gates, and the top some of its own, so a bind that misses a level fails here.
  task automatic count_gates();
    int in_lane [LANES] = '{default: 0};
    int own = 0;
    for (int index = 0; index < d2c_gate_log::gates; index++) begin
      int lane = gate_lane(design_name(d2c_gate_log::names[index]));
      if (lane < 0)
        own++;
      else
        in_lane[lane]++;
    end
    $display("clock gates probed: %0d, %0d in each lane and %0d of the top's own", d2c_gate_log::gates, in_lane[0], own);
    if (d2c_gate_log::gates == 0 || d2c_gate_log::gates == d2c_gate_log::MAX_GATES)
      fail($sformatf("%0d clock gates were probed, where the log has room for %0d", d2c_gate_log::gates,
                     d2c_gate_log::MAX_GATES - 1));
    if (own == 0)
      fail("no clock gate of the top's own was probed");
    for (int lane = 0; lane < LANES; lane++)
      if (in_lane[lane] == 0 || in_lane[lane] != in_lane[0])
        fail($sformatf("lane %0d has %0d clock gates probed, lane 0 has %0d", lane, in_lane[lane], in_lane[0]));
    foreach (status_gates[index]) begin
      bit found = 0;
      for (int gate = 0; gate < d2c_gate_log::gates; gate++)
        if (design_name(d2c_gate_log::names[gate]) == status_gates[index])
          found = 1;
      if (!found)
        fail($sformatf("%s, which may run while idle, is not among the probed gates", status_gates[index]));
    end
  endtask

  // IDLE WINDOWS
  localparam int WINDOW_CYCLES = 3000;

  int ready_cycles [LANES];

  always @(posedge clk)
    if (d2c_gate_log::counting)
      for (int lane = 0; lane < LANES; lane++)
        if (dut.lane_depth_tready[lane])
          ready_cycles[lane]++;

  function automatic int macro_accesses();
    int sum = strip_reads + strip_writes;
    for (int lane = 0; lane < LANES; lane++)
      sum += grid_reads[lane] + grid_writes[lane];
    return sum;
  endfunction

  task automatic idle_window(string when);
    int running = 0;
    int accesses = macro_accesses();
    d2c_gate_log::clear();
    ready_cycles = '{default: 0};
    d2c_gate_log::counting = 1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    d2c_gate_log::counting = 0;
    accesses = macro_accesses() - accesses;
    if (accesses > 0)
      fail($sformatf("%s: %0d macro accesses in %0d idle cycles", when, accesses, WINDOW_CYCLES));
    for (int index = 0; index < d2c_gate_log::gates; index++) begin
      string name = design_name(d2c_gate_log::names[index]);
      int edges = d2c_gate_log::edges[index];
      int lane = input_gate(name);
      bit while_ready;
      if (edges == 0)
        continue;

      // The counting flag and the probes change at the same clock edge, so an input register gate may show one
      // edge more than the cycles counted with s_depth_tready high.
      while_ready = lane >= 0 && edges <= ready_cycles[lane] + 1;
      if (status_gate(name)) begin
        running++;
        $display("%s: %s ran with %0d edges", when, name, edges);
      end else if (while_ready) begin
        running++;
        $display("%s: %s ran with %0d edges, s_depth_tready high in %0d cycles", when, name, edges, ready_cycles[lane]);
      end else if (lane >= 0)
        fail($sformatf("%s: %s had %0d clock edges, but s_depth_tready of lane %0d was high in %0d of %0d idle cycles",
                       when, name, edges, lane, ready_cycles[lane], WINDOW_CYCLES));
      else
        fail($sformatf("%s: %s had %0d clock edges in %0d idle clk cycles", when, name, edges, WINDOW_CYCLES));
    end
    $display("%s: %0d clock gates, %0d of them running as allowed, %0d macro accesses", when, d2c_gate_log::gates,
             running, accesses);
  endtask

  // FRAME
  task automatic one_frame();
    d2c_gate_setup::ring_write_t writes [$];
    d2c_gate_setup::pinhole_writes(ROWS, writes);
    for (int lane = 0; lane < LANES; lane++)
      foreach (writes[index])
        ring.add_entry(0, lane + 1, writes[index].grid, writes[index].address, writes[index].data);
    ring.first_node = 0;
    ring.last_node = LANES;
    ring.send_phase(0);
    frames_allowed = 1;
    while (!all_beats_out() && cycle < 200000)
      @(posedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (beats[lane] != ROWS * TOP_ROW_BEATS)
        fail($sformatf("lane %0d: %0d of %0d beats came out of the top", lane, beats[lane], ROWS * TOP_ROW_BEATS));
    $display("frame: %0d rows on each of %0d lanes out of m_color by cycle %0d", ROWS, LANES, cycle);

    // The status copies that still show busy and the last row's fill need a few hundred cycles.
    repeat (2000) @(posedge clk);
  endtask

  // MAIN
  initial begin
    strip_log_on = 0;

    // Sources wait on the event from time zero on, so it fires after the first edge.
    @(posedge clk);
    -> make_sources;
    repeat (20) @(posedge clk);
    ring.reset_pulse(1);
    repeat (7) @(posedge clk);
    #0.21 rst_n = 1;
    repeat (200) @(posedge clk);
    strip_log_on = 1;
    count_gates();
    idle_window("after reset");
    one_frame();
    idle_window("after a frame");
    if (grid_macros != LANES || strip_macros != 8 * LANES)
      fail($sformatf("the macro log holds %0d grid and %0d strip macros, where the top has %0d and %0d", grid_macros,
                     strip_macros, LANES, 8 * LANES));
    verdict();
    $finish;
  end

endmodule
