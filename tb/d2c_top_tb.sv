module d2c_top_tb;
  import d2c_tb_pkg::*;

  localparam int LANES = 6;
  localparam int MAX_TOP_BEATS = 8192;

  // CLOCKS AND RESETS
  realtime clk_period = 1.0;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n;
  longint cycle = 0;

  // Every delay is a constant, since one that Verilator cannot bound away from zero slows the whole run.
  // A period other than 1 ns is built from 10 ps steps.
  initial begin
    int steps;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    strip_clock_period = clk_period;
    strip_log_on = 0;
    steps = int'(clk_period * 50.0);
    if (steps == 50)
      forever #0.5 clk = ~clk;
    else
      forever begin
        repeat (steps) #0.01;
        clk = ~clk;
      end
  end

  // The ring clock starts off the core clock's edges, since the two are asynchronous.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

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
  logic m_color_tready = 0;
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
    .m_color_tready (m_color_tready),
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

  // CASE
  string test = "workload";
  string folder = "tests/cases";
  string case_name;
  string case_folder;
  int seed = 1;
  logic [31:0] meta [16];
  logic [32:0] counts [LANES];          // [32] marks an entry that the file did not fill
  int frames;
  int height;
  int vblank;
  int gap_percent = 0;
  int extra_blanking = 0;
  int frames_run = 0;                   // frames presented in this run, from the first
  int stop_rows = 0;                    // rows of the last frame after which the run stops, 0 for all

  // SOURCES
  // Each lane's source is set up from its own block, once the bench has read the case.
  event load_sources;
  event restart_sources;
  int frames_allowed = 0;
  logic depth_stop = 0;
  logic [17:0] inject_word = '0;
  event inject_idle_sources;
  event make_sources;
  localparam int MAX_MADE = 16 * ROW_PIXELS;
  logic [17:0] made_pixels [LANES][MAX_MADE];   // pixels that the bench makes, one frame a lane
  int made_count [LANES];
  int made_height [LANES];
  int accepted [LANES];
  int injected [LANES];
  int frames_started [LANES];
  int row_cycles [LANES];
  int start_stall [LANES];
  int source_index [LANES];
  int source_pixels [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic valid;

    d2c_tb_source source (
      .clk            (clk),
      .valid          (valid),
      .data           (s_depth_tdata[16 * lane +: 16]),
      .user           (s_depth_tuser[lane]),
      .last           (s_depth_tlast[lane]),
      .ready          (s_depth_tready[lane]),
      .frames_allowed (frames_allowed),
      .stop           (depth_stop)
    );

    assign s_depth_tvalid[lane] = valid;
    assign accepted[lane] = source.accepted;
    assign injected[lane] = source.injected_accepted;
    assign frames_started[lane] = source.frames_started;
    assign row_cycles[lane] = source.row_cycles_max;
    assign start_stall[lane] = source.start_stall_max;
    assign source_index[lane] = source.index;
    assign source_pixels[lane] = source.pixel_count;

    always @(load_sources) begin
      source.load($sformatf("%spixels_%0d.hex", case_folder, lane), frames * height * ROW_PIXELS, height, lane);
      source.configure(seed, gap_percent, 6, vblank, extra_blanking);
    end

    always @(restart_sources)
      source.restart();

    always @(inject_idle_sources)
      if (!valid)
        source.inject(inject_word);

    always @(make_sources)
      if (made_count[lane] > 0) begin
        source.make(made_count[lane], made_height[lane], lane);
        for (int index = 0; index < made_count[lane]; index++)
          source.set_pixel(index, made_pixels[lane][index]);
      end
  end

  task automatic load_case();
    case_folder = case_path(folder, case_name, "");
    for (int index = 0; index < 16; index++)
      meta[index] = 32'hFFFF_FFFF;
    $readmemh({case_folder, "meta.hex"}, meta);
    frames = int'(meta[0]);
    height = int'(meta[4]);
    vblank = 512 * (int'(meta[5]) + 1);
    if (meta[9] == 32'hFFFF_FFFF || frames < 1 || frames > 16 || height < 2 || height > 480)
      fail($sformatf("%smeta.hex does not hold a top case", case_folder));
    for (int lane = 0; lane < LANES; lane++)
      counts[lane] = {1'b1, 32'h0};
    $readmemh({case_folder, "counts.hex"}, counts);
    for (int lane = 0; lane < LANES; lane++) begin
      if (counts[lane][32])
        fail($sformatf("%scounts.hex holds fewer than %0d entries", case_folder, LANES));
      else
        load_beats(lane, $sformatf("%sexpect_%0d.hex", case_folder, lane), int'(counts[lane][31:0]));
    end
    for (int node = 1; node <= LANES; node++) begin
      expected_flags[node] = meta[8][15:0];
      expected_dropped[node] = -1;
    end
    ring.first_node = 0;
    ring.last_node = LANES;
    ring.load({case_folder, "config.hex"}, int'(meta[3]));
    if (ring.phases() > frames)
      fail($sformatf("%sconfig.hex has writes for %0d phases, but the case has %0d frames", case_folder, ring.phases(), frames));
    -> load_sources;
    $display("case %s: %0d frames of %0d rows, %0d ring writes, RETIRE_LAG up to %0d, VBLANK_MIN %0d",
             case_name, frames, height, meta[3], meta[5], vblank);
  endtask

  // OUTPUT CHECK
  logic [130:0] beats [LANES][MAX_TOP_BEATS];   // [130] marks an entry that the file did not fill
  logic [130:0] file_beats [MAX_TOP_BEATS];
  int beat_count [LANES];
  int beat_index [LANES];
  int beats_total = 0;                  // output handshakes since the top's STATUS was last cleared
  bit beats_barred = 0;
  bit protocol_armed = 1;
  bit settled = 0;                      // set by the reset rule below
  logic held_valid = 0;
  logic held_ready = 0;
  logic [133:0] held_beat = '0;

  task automatic load_beats(int lane, string path, int count);
    for (int index = 0; index < MAX_TOP_BEATS; index++)
      file_beats[index] = {1'b1, 130'h0};
    $readmemh(path, file_beats);
    for (int index = 0; index < MAX_TOP_BEATS; index++)
      beats[lane][index] = file_beats[index];
    beat_count[lane] = count;
    beat_index[lane] = 0;
    if (count < 0 || count >= MAX_TOP_BEATS)
      fail($sformatf("%s: %0d beats do not fit", path, count));
    else if (count > 0 && beats[lane][count - 1][130])
      fail($sformatf("%s holds fewer than the %0d beats of counts.hex", path, count));
    else if (!beats[lane][count][130])
      fail($sformatf("%s holds more than the %0d beats of counts.hex", path, count));
  endtask

  // A lane whose mask bit the bench clears for a while may skip beats, but the ones that come out must keep their
  // order, so each is matched with the first expected beat from the current one on that equals it.
  bit gaps_allowed [LANES] = '{default: 0};
  int gap_count [LANES] = '{default: 0};
  int skipped [LANES] = '{default: 0};

  function automatic void take_beat(int lane, logic [129:0] got);
    logic [129:0] wanted;
    int index;
    int frame_beats = height * TOP_ROW_BEATS;
    if (beats_barred) begin
      fail($sformatf("cycle %0d lane %0d: beat %032h came out while none may", cycle, lane, got[127:0]));
      return;
    end
    if (lane >= LANES) begin
      fail($sformatf("cycle %0d: m_color_tid %0d names no lane", cycle, lane));
      return;
    end
    index = beat_index[lane];
    if (gaps_allowed[lane] && index < beat_count[lane] && got != beats[lane][index][129:0]) begin
      int found = index + 1;
      while (found < beat_count[lane] && got != beats[lane][found][129:0])
        found++;
      if (found < beat_count[lane]) begin
        gap_count[lane]++;
        skipped[lane] += found - index;
        index = found;
      end
    end
    beat_index[lane] = index + 1;
    if (index >= beat_count[lane]) begin
      fail($sformatf("cycle %0d lane %0d: beat %0d is beyond the %0d expected", cycle, lane, index, beat_count[lane]));
      return;
    end
    wanted = beats[lane][index][129:0];
    if (got != wanted)
      fail($sformatf("cycle %0d lane %0d beat %0d (frame %0d row %0d beat %0d): expected user %0d last %0d data %032h, got user %0d last %0d data %032h",
                     cycle, lane, index, index / frame_beats, index % frame_beats / TOP_ROW_BEATS, index % TOP_ROW_BEATS,
                     wanted[129], wanted[128], wanted[127:0], got[129], got[128], got[127:0]));
  endfunction

  // Beats of the frames that the run presents, none for a masked lane
  function automatic int beats_wanted(int lane);
    return beat_count[lane] / frames * frames_run;
  endfunction

  function automatic bit all_beats_out();
    for (int lane = 0; lane < LANES; lane++)
      if (beat_index[lane] < beats_wanted(lane))
        return 0;
    return 1;
  endfunction

  // OUTPUT READY
  localparam int READY_HIGH = 0;
  localparam int READY_HOLD = 1;

  int ready_mode = READY_HIGH;
  int unsigned ready_state = 1;
  longint hold_from = -1;
  int hold_cycles = 0;

  bit output_stopped = 0;

  function automatic logic next_ready();
    if (output_stopped)
      return 0;
    if (ready_mode != READY_HOLD || hold_from < 0 || cycle < hold_from)
      return 1;
    else if (cycle < hold_from + hold_cycles)
      return 0;
    else
      return next_random(ready_state) % 100 < 50;
  endfunction

  always @(posedge clk) begin
    if (settled && protocol_armed && held_valid && !held_ready
        && (!m_color_tvalid || {m_color_tid, m_color_tuser, m_color_tlast, m_color_tdata} != held_beat))
      fail($sformatf("cycle %0d: m_color changed while valid and not ready", cycle));
    held_valid <= m_color_tvalid;
    held_ready <= m_color_tready;
    held_beat <= {m_color_tid, m_color_tuser, m_color_tlast, m_color_tdata};
    if (settled && m_color_tvalid && m_color_tready) begin
      beats_total++;
      take_beat(int'(m_color_tid), {m_color_tuser, m_color_tlast, m_color_tdata});
    end
    m_color_tready <= next_ready();
  end

  // RESET RULE
  // Registers start in an unknown or random state, which the core reset clears only once the synchronizers have
  // passed it on, so the output monitor and the strip log start once rst_n has been low for more than six cycles.
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles > 6) begin
      settled <= 1;
      strip_log_on = 1;
      if ((s_depth_tvalid & s_depth_tready) != 0)
        fail($sformatf("cycle %0d: depth pixel accepted while the core is in reset (lanes %06b)", cycle, s_depth_tvalid & s_depth_tready));
      if (m_color_tvalid)
        fail($sformatf("cycle %0d: m_color_tvalid high while the core is in reset", cycle));
    end
  end

  // GRID ACCESS
  int core_releases = 0;

  always @(posedge rst_n)
    if (strip_log_on)
      core_releases++;

  // WATCHDOG
  localparam longint STALL_LIMIT = 100000;
  localparam longint CYCLE_LIMIT = 1000000;

  function automatic longint progress_now();
    longint sum = beats_total + ring.returned;
    for (int lane = 0; lane < LANES; lane++)
      sum += accepted[lane];
    return sum;
  endfunction

  initial begin
    longint progress = -1;
    longint since = 0;
    forever begin
      @(posedge clk);
      if (progress_now() != progress) begin
        progress = progress_now();
        since = cycle;
      end
      if (cycle - since > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: time-out at cycle %0d, %0d output beats, %0d ring frames back", cycle, beats_total, ring.returned));
        for (int lane = 0; lane < LANES; lane++)
          $display("lane %0d: %0d pixels accepted, %0d of %0d beats", lane, accepted[lane], beat_index[lane], beat_count[lane]);
        verdict();
        $finish;
      end
    end
  end

  // RING ACCESS
  function automatic int status_register(int node);
    return node == 0 ? TOP_REG_STATUS : REG_STATUS;
  endfunction

  task automatic status(int node, output logic [63:0] value);
    bit ack;
    ring.read(node, status_register(node), value, ack);
    if (!ack)
      fail($sformatf("STATUS read of node %0d came back without ack", node));
  endtask

  task automatic write_checked(int node, int register, logic [63:0] data, int ack);
    int id;
    ring.write_with_ack(node, 0, register, data, ack, id);
    ring.wait_returned(id);
    if (ack != 2 && ring.returned_ack[id] != ack[0])
      fail($sformatf("write of node %0d register %0d came back with ack %0d, expected %0d", node, register, ring.returned_ack[id], ack));
  endtask

  // Expected lane fields, with the dropped count judged only where the run knows it
  logic [15:0] expected_flags [1:LANES];
  int expected_dropped [1:LANES];

  // The cores' fields of STATUS are copies that may be up to about 2 us old, so each node is read again
  // until it matches and judged once the run has waited 3 us.
  function automatic bit status_matches(int node, logic [63:0] value, logic [1:0] ring_flags);
    if (value[33:32] != ring_flags)
      return 0;
    if (node == 0)
      return value[31:0] == beats_total;
    if (expected_dropped[node] >= 0 && value[15:0] != 16'(expected_dropped[node]))
      return 0;
    return value[31:16] == expected_flags[node];
  endfunction

  task automatic check_status(string when, logic [1:0] ring_flags);
    logic [63:0] value;
    longint start = cycle;
    for (int node = 0; node <= LANES; node++) begin
      status(node, value);
      while (!status_matches(node, value, ring_flags) && cycle - start < longint'(3000.0 / clk_period)) begin
        ring.idle(20);
        status(node, value);
      end
      $display("STATUS %s, node %0d: %016h", when, node, value);
      if (node == 0 && value[31:0] != beats_total)
        fail($sformatf("STATUS %s: the top counts %0d beats, the bench %0d", when, value[31:0], beats_total));
      if (node > 0 && value[31:16] != expected_flags[node])
        fail($sformatf("STATUS %s: node %0d flags [31:16] %04h, expected %04h", when, node, value[31:16], expected_flags[node]));
      if (node > 0 && expected_dropped[node] >= 0 && value[15:0] != 16'(expected_dropped[node]))
        fail($sformatf("STATUS %s: node %0d dropped_footprints %0d, expected %0d", when, node, value[15:0], expected_dropped[node]));
      if (value[33:32] != ring_flags)
        fail($sformatf("STATUS %s: node %0d core_reset_drop %0d write_overrun %0d, expected %0d %0d",
                       when, node, value[33], value[32], ring_flags[1], ring_flags[0]));
    end
  endtask

  // RUN PARTS
  int phases;

  function automatic bit all_started(int frame);
    for (int lane = 0; lane < LANES; lane++)
      if (source_pixels[lane] > 0 && frames_started[lane] <= frame)
        return 0;
    return 1;
  endfunction

  task automatic wait_frame_started(int frame);
    while (!all_started(frame))
      @(posedge clk);
  endtask

  task automatic wait_mid_frame(int frame);
    int pixels_per_frame = height * ROW_PIXELS;
    while (source_index[0] < frame * pixels_per_frame + pixels_per_frame / 2)
      @(posedge clk);
  endtask

  task automatic run_case(int disturb_frame);
    bit abandon = 0;
    ring.send_phase(0);
    frames_allowed = 1;
    for (int frame = 1; frame <= frames_run; frame++) begin
      wait_frame_started(frame - 1);
      if (frame - 1 == disturb_frame)
        disturb(abandon);
      if (abandon)
        return;
      if (frame < frames_run) begin
        if (frame < phases)
          ring.send_phase(frame);
        frames_allowed = frame + 1;
      end
    end
    if (stop_rows > 0) begin
      stop_early();
      return;
    end
    while (!all_beats_out())
      @(posedge clk);
  endtask

  // Ends the input after some rows of the last frame, once every lane has passed its start, and waits
  // for the earlier frames' beats. Those checked so far are a prefix of each lane's stream.
  task automatic stop_early();
    int pixels = (frames_run - 1) * height * ROW_PIXELS + stop_rows * ROW_PIXELS;
    bit short;
    do begin
      @(posedge clk);
      short = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (source_index[lane] < pixels)
          short = 1;
    end while (short);
    depth_stop = 1;
    for (int lane = 0; lane < LANES; lane++)
      while (beat_index[lane] < beat_count[lane] / frames * (frames_run - 1))
        @(posedge clk);
    $display("input stopped after %0d rows of frame %0d", stop_rows, frames_run - 1);
  endtask

  task automatic disturb(output bit abandon);
    abandon = 0;
    case (test)
      "mask": mask_episodes();
      "ring_reset": ring_reset_episodes();
      "core_reset": begin
        core_reset_episode();
        abandon = 1;
      end
      "status_in_reset": begin
        status_in_reset_episode();
        abandon = 1;
      end
      default: ;
    endcase
  endtask

  // RING RESET
  localparam int TARGET = 3;            // the node of lane 2
  localparam int OVERRUN_NODES [2] = '{2, 5};

  // Cut frames carry the values that the registers already hold, but each for another register, so a
  // request torn between two frames or sent to the wrong register shows in the output after the commit.
  task automatic ring_reset_episodes();
    ring_frame_t cut;
    bit found;
    logic [63:0] intrinsics = ring.phase0_value(TARGET, REG_INTRINSICS, found);
    logic [63:0] distortion = ring.phase0_value(TARGET, REG_DISTORTION, found);
    logic [63:0] translation = ring.phase0_value(TARGET, REG_TRANSLATION, found);
    wait_mid_frame(0);
    ring.stop_tracking();
    ring.idle(1);

    // In the middle of a ring frame
    cut = ring.write_frame(TARGET, 0, REG_INTRINSICS, intrinsics);
    ring.drive_cut(cut, 2);
    ring.release_with(ring.write_frame(TARGET, 0, REG_TRANSLATION, translation));
    ring.idle(30);

    // During the handshake of a complete write
    cut = ring.write_frame(TARGET, 0, REG_DISTORTION, distortion);
    cut.length = 7;
    ring.drive_cut(cut, 5);
    ring.release_with(ring.write_frame(TARGET, 0, REG_INTRINSICS, intrinsics));
    ring.idle(30);
    ring.start_tracking();
    ring.idle(20);
    write_checked(TARGET, REG_COMMIT, 64'h0, 1);
  endtask

  // MASK EPISODES
  // With the output stopped, lane 4's FIFO fills. Its mask bit is then cleared and set again 17 times, each time
  // one ring cycle later, so that the mask returns at every phase of the lane's 17-cycle schedule. A lane whose bit
  // returns between the two beats of a pair must not push that pair into its full FIFO.
  localparam int MASKED_LANE = 4;
  localparam int MASK_EPISODES = 17;

  task automatic mask_episodes();
    logic [63:0] kept;
    logic [63:0] cleared;
    bit found;
    kept = ring.phase0_value(0, TOP_REG_MERGE_CONTROL, found);
    cleared = kept & ~(64'h1 << MASKED_LANE);
    if (!found || !kept[MASKED_LANE])
      fail($sformatf("the mask case does not leave lane %0d enabled", MASKED_LANE));
    while (source_index[MASKED_LANE] < 3 * ROW_PIXELS)
      @(posedge clk);
    output_stopped = 1;
    gaps_allowed[MASKED_LANE] = 1;
    repeat (400) @(posedge clk);
    for (int episode = 0; episode < MASK_EPISODES; episode++) begin
      write_checked(0, TOP_REG_MERGE_CONTROL, cleared, 1);
      ring.idle(episode);
      write_checked(0, TOP_REG_MERGE_CONTROL, kept, 1);
    end
    ring.wait_handshakes();
    output_stopped = 0;
  endtask

  // CORE RESET
  function automatic bit mid_traffic();
    return (s_depth_tvalid & ~s_depth_tready) != 0 && m_color_tvalid;
  endfunction

  task automatic core_reset_episode();
    int id;
    int taken_before;
    int presented;
    logic [63:0] value;
    wait_mid_frame(frames_run - 1);
    while (!mid_traffic())
      @(posedge clk);
    depth_stop = 1;
    ready_mode = READY_HIGH;
    #0.3 rst_n = 0;
    protocol_armed = 0;

    // Beats inside the synchronizer's delay still belong to the expected streams.
    repeat (7) @(posedge clk);
    beats_barred = 1;

    // Writes to the top's node and to a lane are dropped and flagged while the core is in reset.
    ring.idle(20);
    write_checked(0, TOP_REG_MERGE_CONTROL, 64'h3F, 0);
    write_checked(1, REG_CONTROL, 64'h1, 0);
    ring.idle(12);
    status(0, value);
    if (!value[33])
      fail("node 0 core_reset_drop is clear after a write while the core is in reset");
    status(1, value);
    if (!value[33])
      fail("node 1 core_reset_drop is clear after a write while the core is in reset");
    ring.idle(40);

    // Release, with a pixel on every lane and a ring write in the first cycle after.
    ring.idle(1);
    taken_before = 0;
    for (int lane = 0; lane < LANES; lane++)
      taken_before += accepted[lane] + injected[lane];
    #2.13 rst_n = 1;
    inject_word = {2'b00, 16'd1200};
    -> inject_idle_sources;
    ring.write_with_ack(1, 0, REG_CONTROL, 64'h0, 2, id);
    repeat (64) @(posedge clk);
    presented = 0;
    for (int lane = 0; lane < LANES; lane++)
      presented += accepted[lane] + injected[lane];
    if (presented != taken_before + LANES)
      fail($sformatf("%0d of the %0d pixels presented at the release of the core reset were taken within 64 cycles",
                     presented - taken_before, LANES));
    protocol_armed = 1;
    ring.wait_returned(id);
    $display("ring write in the first cycle after the core reset: ack %0d", ring.returned_ack[id]);

    // Clear every node's flags and the beat count ahead of the second pass.
    for (int node = 0; node <= LANES; node++)
      write_checked(node, status_register(node), 64'h0, 1);
    ring.wait_handshakes();
    beats_total = 0;
    for (int lane = 0; lane < LANES; lane++)
      beat_index[lane] = 0;
    beats_barred = 0;
    frames_allowed = 0;
    depth_stop = 0;
    -> restart_sources;
  endtask

  // STATUS IN CORE RESET
  // Every node is read from STATUS_AGE into a long core reset, by which time each copy must show the defaults of
  // the core's fields. The ring side's flags are not judged here.
  localparam int STATUS_AGE = 220;          // ring cycles after which STATUS shows the core's state
  localparam int CORE_RESET_HOLD = 900;     // ring cycles, 9 us
  localparam int READ_SPACING = 150;        // ring cycles between rounds of reads in the reset
  localparam int ROUND_CYCLES = 120;        // ring cycles that one round of seven reads may take

  function automatic bit core_fields_set(int node, logic [63:0] value);
    if (node == 0)
      return value[31:0] != 0;
    return value[15:0] != 0 && value[17] && value[18];
  endfunction

  function automatic string core_fields(int node, logic [63:0] value);
    if (node == 0)
      return $sformatf("beats %0d", value[31:0]);
    return $sformatf("[20:0] %06h (dropped_footprints %0d, grid_rejected %0d, commit_pending %0d, busy %0d, row_length_error %0d, sof_error %0d)",
                     value[20:0], value[15:0], value[16], value[17], value[18], value[19], value[20]);
  endfunction

  task automatic check_core_defaults(string when);
    logic [63:0] value;
    for (int node = 0; node <= LANES; node++) begin
      status(node, value);
      $display("STATUS %s, node %0d: %016h", when, node, value);
      if ((node == 0 && value[31:0] != 0) || (node > 0 && value[20:0] != 0))
        fail($sformatf("STATUS %s: node %0d %s, expected the reset value 0", when, node, core_fields(node, value)));
    end
  endtask

  task automatic status_in_reset_episode();
    logic [63:0] value;
    longint start;
    longint fall;
    realtime fall_time;

    // Commit pending in every lane, in a frame with drops
    wait_mid_frame(0);
    for (int node = 1; node <= LANES; node++)
      write_checked(node, REG_COMMIT, 64'h0, 1);
    ring.idle(STATUS_AGE);
    start = cycle;
    for (int node = 0; node <= LANES; node++) begin
      status(node, value);
      while (!core_fields_set(node, value) && cycle - start < longint'(3000.0 / clk_period)) begin
        ring.idle(20);
        status(node, value);
      end
      $display("STATUS before the core reset, node %0d: %016h", node, value);
      if (!core_fields_set(node, value))
        fail($sformatf("STATUS before the core reset: node %0d %s, where %s", node, core_fields(node, value),
                       node == 0 ? "beats must be counting" : "drops, commit_pending and busy must all be set"));
    end

    // Core reset with the ring running
    depth_stop = 1;
    ready_mode = READY_HIGH;
    #0.3 rst_n = 0;
    fall = ring.cycle;
    fall_time = $realtime;
    protocol_armed = 0;
    repeat (7) @(posedge clk);
    beats_barred = 1;

    for (int due = STATUS_AGE; due + ROUND_CYCLES <= CORE_RESET_HOLD; due += READ_SPACING) begin
      while (ring.cycle < fall + due)
        ring.idle(1);
      check_core_defaults($sformatf("%0.2f us into the core reset", ($realtime - fall_time) / 1000.0));
    end
    while (ring.cycle < fall + CORE_RESET_HOLD)
      ring.idle(1);

    // Release, after which the disabled lanes take and discard the pixels held through the reset.
    #2.13 rst_n = 1;
    repeat (64) @(posedge clk);
    if (s_depth_tvalid != 0)
      fail($sformatf("the pixels held through the core reset on lanes %06b were not taken within 64 cycles of its release",
                     s_depth_tvalid));
    protocol_armed = 1;
    ring.idle(STATUS_AGE);
    check_core_defaults("after the core reset");

    // A fresh copy after the reset
    for (int node = 1; node <= LANES; node++)
      write_checked(node, REG_COMMIT, 64'h0, 1);
    ring.idle(STATUS_AGE);
    for (int node = 1; node <= LANES; node++) begin
      status(node, value);
      if (!value[17])
        fail($sformatf("STATUS after a COMMIT that followed the core reset: node %0d %s, where commit_pending must be set",
                       node, core_fields(node, value)));
    end

    // Second pass, checked in full
    beats_total = 0;
    for (int lane = 0; lane < LANES; lane++)
      beat_index[lane] = 0;
    beats_barred = 0;
    frames_allowed = 0;
    depth_stop = 0;
    -> restart_sources;
  endtask

  // GEOMETRY CASE
  // Lanes 0 and 2 on pinhole grids, made and predicted by the bench. The other lanes run the generated cross-term
  // case, which leaves lanes 0 and 2 disabled, so its pixels for them are replaced before the frame. Lane 0 has
  // distortion and its color camera 1 m ahead of the depth camera, so near points magnify and their footprints
  // leave holes. Its row 0 is a plane rising by 1 mm a column, whose holes lie between neighbours less than
  // 16 apart, and its pixel at 1,000 mm on the optical axis has Z = 7, whose leading one is below bit 4.
  // Lane 2 maps each depth pixel onto itself through 15 rows, past the fraction 14 of the vertical weight.
  localparam int GEOMETRY_FOCAL = 500;
  localparam int AXIS_PIXEL = 320;      // row 0, column 320
  localparam int AHEAD_ROWS = 4;
  localparam int ALIGNED_ROWS = 15;

  task automatic geometry_lane(int lane, int rows, int centre_v, coefficients_t set, ref int unsigned state);
    logic [62:0] grid [] = new[17 * 13];
    logic [15:0] depths [] = new[rows * ROW_PIXELS];
    logic [65:0] lane_beats [];
    int tested;
    int dropped;

    // Grid, registers and start, all before the frame
    for (int word = 0; word < 17 * 13; word++)
      grid[word] = pinhole_ray(GEOMETRY_FOCAL, 320, centre_v, word % 17, word / 17);
    for (int word = 0; word < 2 * 17; word++)
      ring.add_entry(0, lane + 1, 1, word, {1'b0, grid[word]});
    ring.add_entry(0, lane + 1, 0, REG_FRAME_HEIGHT, 64'(rows));
    ring.add_entry(0, lane + 1, 0, REG_WINDOW, window_value(set));
    ring.add_entry(0, lane + 1, 0, REG_INTRINSICS, intrinsics_value(set));
    ring.add_entry(0, lane + 1, 0, REG_DISTORTION, distortion_value(set));
    ring.add_entry(0, lane + 1, 0, REG_TRANSLATION, translation_value(set));
    ring.add_entry(0, lane + 1, 0, REG_COMMIT, 64'h0);
    ring.add_entry(0, lane + 1, 0, REG_CONTROL, 64'h1);

    // Pixels, three in a hundred without a measurement
    made_height[lane] = rows;
    made_count[lane] = rows * ROW_PIXELS;
    if (made_count[lane] > MAX_MADE)
      fail($sformatf("lane %0d: %0d made pixels, room for %0d", lane, made_count[lane], MAX_MADE));
    foreach (depths[index]) begin
      if (next_random(state) % 33 == 0)
        depths[index] = 16'd0;
      else if (lane == 0 && index < ROW_PIXELS)
        depths[index] = 16'(1400 + index);
      else
        depths[index] = 16'(1500 + next_random(state) % 3500);
      if (lane == 0 && index == AXIS_PIXEL)
        depths[index] = 16'd1000;
      made_pixels[lane][index] = {index == 0, index % ROW_PIXELS == ROW_PIXELS - 1, depths[index]};
    end

    // Lane beats packed two to an output beat
    reference_frame(grid, set, rows, depths, lane_beats, tested, dropped);
    beat_count[lane] = lane_beats.size() / 2;
    for (int index = 0; index < beat_count[lane]; index++)
      beats[lane][index] = {1'b0, lane_beats[2 * index][65], lane_beats[2 * index + 1][64],
                            lane_beats[2 * index + 1][63:0], lane_beats[2 * index][63:0]};
    expected_dropped[lane + 1] = dropped;
    $display("case geometry: lane %0d, one frame of %0d rows, %0d footprints tested, %0d dropped", lane, rows, tested, dropped);
  endtask

  task automatic make_geometry_case();
    int unsigned state = first_state(seed, 11);
    coefficients_t ahead = '{fx: 16 * GEOMETRY_FOCAL, fy: 16 * GEOMETRY_FOCAL, cx: 16 * 320, cy: 16 + 8,
                             k1: 819, k2: -1638, p1: 16, p2: -13, tx: 1, ty: 0, tz: -15993, lag: 3, voff: 0};
    coefficients_t aligned = '{fx: 16 * GEOMETRY_FOCAL, fy: 16 * GEOMETRY_FOCAL, cx: 16 * 320, cy: 16 * 7,
                               lag: 3, default: 0};
    frames = 1;
    height = ALIGNED_ROWS;              // for the positions in messages
    vblank = 512 * 4;
    for (int node = 1; node <= LANES; node++) begin
      expected_flags[node] = 16'h0;
      expected_dropped[node] = 0;
    end
    ring.first_node = 0;
    ring.last_node = LANES;
    geometry_lane(0, AHEAD_ROWS, 0, ahead, state);
    geometry_lane(2, ALIGNED_ROWS, 7, aligned, state);
    -> make_sources;
  endtask

  // WRITE OVERRUNS
  // The nodes of lanes 1 and 4 each take a write with a second one an idle cycle behind, which must be dropped
  // and flagged. Both carry the value that the register already holds, so a second write taken changes nothing.
  task automatic write_overruns();
    ring_frame_t frame;
    int id;
    bit found;
    logic [63:0] value;
    foreach (OVERRUN_NODES[index]) begin
      int node = OVERRUN_NODES[index];
      value = ring.phase0_value(node, REG_INTRINSICS, found);
      ring.write(node, 0, REG_INTRINSICS, value, id);
      frame = ring.write_frame(node, 0, REG_INTRINSICS, value);
      frame.ack = 2;
      ring.last_fifth[node] = ring.cycle + 4;
      ring.send(frame, id);
      ring.wait_returned(id);
      ring.idle(12);
      status(node, value);
      if (value[32] != !ring.returned_ack[id])
        fail($sformatf("node %0d: write_overrun is %0d after a second write with ack %0d", node, value[32], ring.returned_ack[id]));
    end
  endtask

  // MAIN
  initial begin
    int worst = 0;
    int stall = 0;
    bit check_start = 0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", folder));
    $display("test %s, seed %0d", test, seed);

    case (test)
      "workload": begin
        case_name = "top_workload";
        check_start = 1;
      end
      "basic": begin
        case_name = "top_basic";
        gap_percent = 20;
        frames_run = 1;
      end
      "backpressure": begin
        case_name = "top_basic";
        ready_mode = READY_HOLD;
        hold_cycles = 500;
        frames_run = 1;
      end
      "mask": case_name = "top_mask";
      "blanking": begin
        case_name = "top_basic";
        check_start = 1;
        stop_rows = 2;
      end
      "core_reset": case_name = "top_mask";
      "status_in_reset": begin
        case_name = "top_basic";
        frames_run = 1;
      end
      "ring_reset": case_name = "top_basic";
      "geometry": begin
        case_name = "top_cross";
        frames_run = 1;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
        verdict();
        $finish;
      end
    endcase

    // Sources wait on events from time zero on, so the case is read after the first edge.
    @(posedge clk);
    load_case();
    if (test == "geometry") begin
      @(posedge clk);
      make_geometry_case();
    end
    if (errors > 0) begin
      verdict();
      $finish;
    end
    if (frames_run == 0 || frames_run > frames)
      frames_run = frames;
    phases = ring.phases();
    $display("%0d of the case's %0d frames are presented", frames_run, frames);
    ready_state = first_state(seed, 9);
    ring.noise = first_state(seed, 10);

    // TLAST in the middle of lane 5's first row, which only flags the row
    if (test == "basic") begin
      @(posedge clk);
      lanes[5].source.pixels[100][16] = 1'b1;
      expected_flags[6] |= 16'h0008;
    end

    // Resets, released apart from either clock's edges
    repeat (20) @(posedge clk);
    ring.reset_pulse(1);
    repeat (7) @(posedge clk);
    #0.21 rst_n = 1;
    ring.idle(10);

    if (test == "backpressure")
      fork
        begin
          wait_mid_frame(0);
          hold_from = cycle;
        end
      join_none

    if (test == "core_reset") begin
      run_case(frames - 1);
      run_case(-1);
    end else if (test == "status_in_reset") begin
      run_case(0);
      run_case(-1);
    end else begin
      run_case(0);
    end

    // End of run
    if (stop_rows == 0) begin
      if (test == "ring_reset") begin
        write_overruns();

        // The writes released with ring_rst_n may meet a handshake still closing, so the ring flags are
        // judged only after a last ring reset alone, which clears them and leaves the cores' fields.
        ring.stop_tracking();
        ring.reset_pulse(12);
        ring.idle(20);
        ring.start_tracking();
      end
      check_status("at the end", 2'b00);
      if (test == "mask") begin
        $display("mask episodes: lane %0d skipped %0d beats in %0d gaps", MASKED_LANE, skipped[MASKED_LANE], gap_count[MASKED_LANE]);
        if (skipped[MASKED_LANE] == 0)
          fail($sformatf("lane %0d lost no beat while its mask bit was clear", MASKED_LANE));
        if (gap_count[MASKED_LANE] > MASK_EPISODES)
          fail($sformatf("lane %0d skipped beats in %0d places, more than its %0d masked spells", MASKED_LANE, gap_count[MASKED_LANE], MASK_EPISODES));
      end
      for (int lane = 0; lane < LANES; lane++)
        if (beat_index[lane] != beats_wanted(lane))
          fail($sformatf("lane %0d: %0d beats came out, %0d expected", lane, beat_index[lane], beats_wanted(lane)));
    end

    // With the skid register ahead of each lane, a lane's hold shows at the pins as a stall once the skid
    // is full, so the 16-cycle bound is checked on the longest stall within each frame's first four pixels,
    // with four cycles for the skid's own registers.
    if (check_start) begin
      for (int lane = 0; lane < LANES; lane++)
        if (start_stall[lane] > stall)
          stall = start_stall[lane];
      $display("frame start: longest stall within the first four pixels %0d cycles", stall);
      if (stall > 20)
        fail($sformatf("a frame's first pixels stalled %0d cycles at the pins, over 16 and the skid's 4", stall));
    end
    if (test == "workload") begin
      for (int lane = 0; lane < LANES; lane++)
        if (row_cycles[lane] > worst)
          worst = row_cycles[lane];
      $display("FIGURE row_cycles %0d", worst);
      if (worst > 1440)
        fail($sformatf("row_cycles %0d is over 1440", worst));
    end
    for (int lane = 0; lane < LANES; lane++)
      check_grid_log(lane, accepted[lane] + injected[lane], core_releases, ring.grid_writes_sent[lane + 1]);
    report_ztest_loop();
    verdict();
    $finish;
  end

endmodule
