module d2c_lane_tb;
  import d2c_tb_pkg::*;

  // CLOCKS AND RESETS
  // Registers start in an unknown or random state, which the core reset clears only once the synchronizer has
  // passed it on. The monitors and the strip log therefore start once rst_n has been low for more than the
  // synchronizer's allowance after power-up.
  bit settled = 0;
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
  logic [2:0] lane_id = 0;
  logic s_depth_tvalid;
  logic [15:0] s_depth_tdata;
  logic s_depth_tuser;
  logic s_depth_tlast;
  logic s_depth_tready;
  logic [63:0] m_color_tdata;
  logic m_color_tuser;
  logic m_color_tlast;
  logic m_color_tvalid;
  logic m_color_tready = 0;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [8:0] scan_out;
  logic test_mode = 0;

  d2c_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_id        (lane_id),
    .s_depth_tdata  (s_depth_tdata),
    .s_depth_tuser  (s_depth_tuser),
    .s_depth_tlast  (s_depth_tlast),
    .s_depth_tvalid (s_depth_tvalid),
    .s_depth_tready (s_depth_tready),
    .m_color_tdata  (m_color_tdata),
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
    .test_mode      (test_mode),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  int frames_allowed = 0;
  logic depth_stop = 0;

  d2c_tb_source source (
    .clk            (clk),
    .valid          (s_depth_tvalid),
    .data           (s_depth_tdata),
    .user           (s_depth_tuser),
    .last           (s_depth_tlast),
    .ready          (s_depth_tready),
    .frames_allowed (frames_allowed),
    .stop           (depth_stop)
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
  // meta.hex: frames, pixels, beats, ring writes, height of frame 0, largest RETIRE_LAG in effect, dropped
  // footprints, lane, STATUS[31:16], dropped after frame 0, point of each phase (two bits a phase) and
  // commit_pending after each phase (a bit a phase).
  string test = "workload";
  string part;
  string folder = "tests/cases";
  string case_name;
  int seed = 1;
  logic [31:0] meta [16];
  int frames;
  int height;                           // of frame 0
  int node;
  int vblank;

  task automatic load_case();
    string path = case_path(folder, case_name, "");
    for (int index = 0; index < 16; index++)
      meta[index] = 32'hFFFF_FFFF;
    $readmemh({path, "meta.hex"}, meta);
    frames = int'(meta[0]);
    height = int'(meta[4]);
    if (meta[11] == 32'hFFFF_FFFF || frames < 1 || frames > MAX_FRAMES || height < 2 || height > 480 || meta[7] > 5) begin
      fail($sformatf("%smeta.hex does not hold a lane case", path));
      return;
    end
    lane_id = meta[7][2:0];
    node = int'(meta[7]) + 1;
    vblank = 512 * (int'(meta[5]) + 1);
    ring.first_node = node;
    ring.last_node = node;
    ring.load({path, "config.hex"}, int'(meta[3]));
    source.load({path, "pixels.hex"}, int'(meta[1]), 0, int'(meta[7]));
    if (source.frame_count != frames || source.frame_length(0) != height * ROW_PIXELS)
      fail($sformatf("%spixels.hex holds %0d frames, the first of %0d pixels, where meta.hex gives %0d frames of which the first has %0d rows",
                     path, source.frame_count, source.frame_length(0), frames, height));
    load_beats({path, "expect.hex"}, int'(meta[2]));
    if (ring.phases() > frames)
      fail($sformatf("%sconfig.hex has writes for %0d phases, but the case has %0d frames", path, ring.phases(), frames));
    $display("case %s: lane %0d, %0d frames, the first of %0d rows, %0d ring writes, RETIRE_LAG up to %0d, VBLANK_MIN %0d",
             case_name, meta[7], frames, height, meta[3], meta[5], vblank);
  endtask

  // OUTPUT CHECK
  logic [66:0] beats [MAX_BEATS];       // [66] marks an entry that the file did not fill
  int beat_count = 0;
  int beat_index = 0;
  int beat_frames = 0;                  // frames whose last beat has come out
  int overlapped_seams = 0;             // of those, frames whose next frame had started by then
  bit beats_barred = 0;                 // no beat may come out
  bit protocol_armed = 1;
  logic held_valid = 0;
  logic held_ready = 0;
  logic [65:0] held_beat = '0;

  task automatic load_beats(string path, int count);
    for (int index = 0; index < MAX_BEATS; index++)
      beats[index] = {1'b1, 66'h0};
    $readmemh(path, beats);
    beat_count = count;
    if (count <= 0 || count >= MAX_BEATS)
      fail($sformatf("%s: %0d beats do not fit", path, count));
    else if (beats[count - 1][66])
      fail($sformatf("%s holds fewer than the %0d beats of its meta.hex", path, count));
    else if (!beats[count][66])
      fail($sformatf("%s holds more than the %0d beats of its meta.hex", path, count));
  endtask

  function automatic void take_beat(logic [65:0] got);
    logic [65:0] wanted;
    if (beats_barred) begin
      fail($sformatf("cycle %0d lane %0d: beat %016h came out while none may", cycle, lane_id, got[63:0]));
      return;
    end
    if (beat_index >= beat_count) begin
      fail($sformatf("cycle %0d lane %0d: beat %0d is beyond the %0d expected", cycle, lane_id, beat_index, beat_count));
      beat_index++;
      return;
    end
    wanted = beats[beat_index][65:0];
    if (beat_index + 1 == beat_count || beats[beat_index + 1][65]) begin
      beat_frames++;
      if (source.frames_started > beat_frames)
        overlapped_seams++;
    end
    if (got != wanted)
      fail($sformatf("cycle %0d lane %0d beat %0d (row %0d of the stream, beat %0d): expected user %0d last %0d data %016h, got user %0d last %0d data %016h",
                     cycle, lane_id, beat_index, beat_index / LANE_ROW_BEATS, beat_index % LANE_ROW_BEATS,
                     wanted[65], wanted[64], wanted[63:0], got[65], got[64], got[63:0]));
    beat_index++;
  endfunction

  // OUTPUT READY
  localparam int READY_HIGH = 0;
  localparam int READY_THIRD = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_QUARTER = 3;

  int ready_mode = READY_HIGH;
  int unsigned ready_state = 1;
  longint hold_from = -1;
  int hold_cycles = 0;

  function automatic logic next_ready();
    case (ready_mode)
      READY_THIRD:
        return cycle % 3 == 0;
      READY_QUARTER:
        return cycle % 4 == 0;
      READY_HOLD:
        if (hold_from < 0 || cycle < hold_from)
          return 1;
        else if (cycle < hold_from + hold_cycles)
          return 0;
        else
          return next_random(ready_state) % 100 < 50;
      default:
        return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (settled && protocol_armed && held_valid && !held_ready
        && (!m_color_tvalid || {m_color_tuser, m_color_tlast, m_color_tdata} != held_beat))
      fail($sformatf("cycle %0d lane %0d: m_color changed while valid and not ready", cycle, lane_id));
    held_valid <= m_color_tvalid;
    held_ready <= m_color_tready;
    held_beat <= {m_color_tuser, m_color_tlast, m_color_tdata};
    if (settled && m_color_tvalid && m_color_tready)
      take_beat({m_color_tuser, m_color_tlast, m_color_tdata});
    m_color_tready <= next_ready();
  end

  // OUTPUT HOLD
  // The hold starts while a row retires with most of its reads to go, so a retire slot is due in every
  // schedule frame. With no beat leaving, the output buffer fills and every frame then holds at its retire
  // slot, after which the lane takes only the pixels that its splat credits cover. Neither size is specified,
  // so HOLD_SETTLE allows eight frames for the buffer and 60 pixels of credit. From then until ready rises
  // no pixel may be taken.
  localparam int HOLD_SETTLE = 8 * 17 + 60 * 2;

  int hold_taken = 0;                   // pixels taken once the hold has settled
  int hold_offered = 0;                 // cycles in which a pixel waited then
  longint hold_last_taken = -1;

  always @(posedge clk)
    if (ready_mode == READY_HOLD && hold_from >= 0 && cycle <= hold_from + hold_cycles) begin
      if (s_depth_tvalid && s_depth_tready)
        hold_last_taken = cycle - hold_from;
      if (cycle > hold_from + HOLD_SETTLE) begin
        if (s_depth_tvalid && s_depth_tready)
          hold_taken++;
        if (s_depth_tvalid)
          hold_offered++;
      end
    end

  // INPUT AND RESET RULES
  int reset_cycles = 0;
  int reset_delay = 6;
  logic depth_ready_before = 0;

  always @(posedge clk) begin
    if (settled && s_depth_tready && depth_ready_before)
      fail($sformatf("cycle %0d lane %0d: s_depth_tready high in two consecutive cycles", cycle, lane_id));
    depth_ready_before <= s_depth_tready;

    // The synchronizer and the port flop may pass a few cycles after rst_n falls.
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles > reset_delay) begin
      settled <= 1;
      strip_log_on = 1;
      if (s_depth_tvalid && s_depth_tready)
        fail($sformatf("cycle %0d lane %0d: depth pixel accepted while the core is in reset", cycle, lane_id));
      if (m_color_tvalid)
        fail($sformatf("cycle %0d lane %0d: m_color_tvalid high while the core is in reset", cycle, lane_id));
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

  initial begin
    longint progress = -1;
    longint since = 0;
    forever begin
      @(posedge clk);
      if (source.accepted + beat_index + ring.returned != progress) begin
        progress = source.accepted + beat_index + ring.returned;
        since = cycle;
      end
      if (cycle - since > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: time-out at cycle %0d, %0d pixels accepted, %0d of %0d beats, %0d ring frames back",
                       cycle, source.accepted, beat_index, beat_count, ring.returned));
        verdict();
        $finish;
      end
    end
  end

  // RING ACCESS
  task automatic status(output logic [63:0] value);
    bit ack;
    ring.read(node, REG_STATUS, value, ack);
    if (!ack)
      fail($sformatf("STATUS read of node %0d came back without ack", node));
  endtask

  // The core's fields are a copy that may be up to about 2 us old, so STATUS is read again until it matches
  // and judged once it has had 3 us.
  task automatic check_status(string when, logic [15:0] dropped, logic [15:0] flags, logic [15:0] flag_mask,
                              logic [1:0] ring_flags, logic [1:0] ring_mask);
    logic [63:0] value;
    longint start = cycle;
    bit matched;
    do begin
      status(value);
      matched = value[15:0] == dropped && (value[31:16] & flag_mask) == (flags & flag_mask)
                && (value[33:32] & ring_mask) == (ring_flags & ring_mask);
      if (!matched)
        ring.idle(20);
    end while (!matched && cycle - start < longint'(3000.0 / clk_period));
    $display("STATUS %s: %016h", when, value);
    if (value[15:0] != dropped)
      fail($sformatf("STATUS %s: dropped_footprints %0d, expected %0d", when, value[15:0], dropped));
    if ((value[31:16] & flag_mask) != (flags & flag_mask))
      fail($sformatf("STATUS %s: flags [31:16] %04h, expected %04h under mask %04h", when, value[31:16], flags, flag_mask));
    if ((value[33:32] & ring_mask) != (ring_flags & ring_mask))
      fail($sformatf("STATUS %s: core_reset_drop %0d write_overrun %0d, expected %0d %0d",
                     when, value[33], value[32], ring_flags[1], ring_flags[0]));
  endtask

  task automatic write_checked(int register, logic [63:0] data, int ack);
    int id;
    ring.write_with_ack(node, 0, register, data, ack, id);
    ring.wait_returned(id);
    if (ack != 2 && ring.returned_ack[id] != ack[0])
      fail($sformatf("write of register %0d came back with ack %0d, expected %0d", register, ring.returned_ack[id], ack));
  endtask

  // RUN PARTS
  int phases;
  bit mid_status = 0;
  bit check_start = 0;

  task automatic wait_frame_started(int frame);
    while (source.frames_started <= frame)
      @(posedge clk);
  endtask

  task automatic wait_beats(int count);
    while (beat_index < count)
      @(posedge clk);
  endtask

  // Phase 0, then each frame's ring writes at their point of the frame before.
  task automatic run_case(int disturb_frame);
    bit abandon = 0;
    ring.send_phase(0);
    check_pending(0);
    frames_allowed = 1;
    for (int frame = 1; frame <= frames; frame++) begin
      wait_frame_started(frame - 1);
      if (frame - 1 == disturb_frame)
        disturb(abandon);
      if (abandon)
        return;
      if (frame < frames) begin
        if (frame < phases)
          send_phase_at(frame);
        if (mid_status && frame == 1) begin
          wait_beats(height * LANE_ROW_BEATS);
          check_status("after frame 0", meta[9][15:0], 16'h0000, 16'h0004, 2'b00, 2'b11);
        end
        frames_allowed = frame + 1;
      end
    end
    wait_beats(beat_count);
  endtask

  task automatic wait_mid_frame(int frame);
    while (source.index < source.frame_begin[frame] + source.frame_length(frame) / 2)
      @(posedge clk);
  endtask

  // PHASE POINTS
  localparam int AFTER_START = 0;       // after the first pixel of the frame before
  localparam int MIDDLE = 1;            // from its middle, landing before its last pixel
  localparam int SETTLED = 2;           // after its last pixel, once busy reads 0
  localparam int STATUS_AGE = 220;      // ring cycles after which STATUS shows the core's state

  task automatic send_phase_at(int phase);
    int point = int'(meta[10] >> (2 * phase)) & 3;
    if (point == MIDDLE)
      wait_mid_frame(phase - 1);
    else if (point == SETTLED)
      wait_settled(phase - 1);
    else if (point != AFTER_START)
      fail($sformatf("phase %0d has point %0d, which the bench does not know", phase, point));
    ring.send_phase(phase);
    if (point == MIDDLE && source.frames_ended >= phase)
      fail($sformatf("the writes of phase %0d were to land inside frame %0d, but its last pixel was taken first", phase, phase - 1));
    check_pending(phase);
  endtask

  // A copy that still shows busy from inside the frame only delays the writes.
  task automatic wait_settled(int frame);
    logic [63:0] value;
    longint start;
    while (source.frames_ended <= frame)
      @(posedge clk);
    start = cycle;
    do begin
      status(value);
      if (value[18])
        ring.idle(20);
    end while (value[18] && cycle - start < 20000);
    if (value[18])
      fail($sformatf("busy is still set %0d cycles after the last pixel of frame %0d", cycle - start, frame));
  endtask

  // Judged once STATUS_AGE has passed, so a copy from before the phase's last write cannot pass for the answer.
  task automatic check_pending(int phase);
    logic [63:0] value;
    ring.idle(STATUS_AGE);
    status(value);
    if (value[17] != meta[11][phase])
      fail($sformatf("commit_pending is %0d after the writes of phase %0d, expected %0d", value[17], phase, meta[11][phase]));
  endtask

  task automatic disturb(output bit abandon);
    abandon = 0;
    case (part)
      "ring_reset": ring_reset_episodes();
      "ring_frames": ring_frame_faults();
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
  logic [63:0] intrinsics;
  logic [63:0] distortion;
  logic [63:0] translation;

  task automatic good_values();
    bit found;
    intrinsics = ring.phase0_value(node, REG_INTRINSICS, found);
    distortion = ring.phase0_value(node, REG_DISTORTION, found);
    translation = ring.phase0_value(node, REG_TRANSLATION, found);
  endtask

  // Cut frames carry the values that the registers already hold, but each for another register, so a
  // request torn between two frames or sent to the wrong register shows in the output after the commit.
  task automatic ring_reset_episodes();
    ring_frame_t cut;
    good_values();
    wait_mid_frame(0);
    ring.stop_tracking();
    ring.idle(1);

    // In the middle of a ring frame
    cut = ring.write_frame(node, 0, REG_INTRINSICS, intrinsics);
    ring.drive_cut(cut, 2);
    ring.release_with(ring.write_frame(node, 0, REG_TRANSLATION, translation));
    ring.idle(30);

    // During the handshake of a complete write
    cut = ring.write_frame(node, 0, REG_DISTORTION, distortion);
    cut.length = 7;
    ring.drive_cut(cut, 5);
    ring.release_with(ring.write_frame(node, 0, REG_INTRINSICS, intrinsics));
    ring.idle(30);
    ring.start_tracking();
    ring.idle(20);
    write_checked(REG_COMMIT, 64'h0, 1);
  endtask

  // RING FRAME FAULTS
  bit overrun_flag = 0;

  task automatic ring_frame_faults();
    ring_frame_t frame;
    int id;
    int other = node % 6 + 1;
    logic [63:0] value;
    good_values();
    wait_mid_frame(0);

    // Frame already under way when ring_rst_n is released, repeating writes that would change TRANSLATION
    ring.stop_tracking();
    frame = '0;
    frame.length = 20;
    for (int word = 0; word < 20; word++)
      frame.words[word] = word % 5 == 0 ? ring_header(node, 1, 0, REG_TRANSLATION) : ~translation[16 * (word % 5 - 1) +: 16];
    ring.burst_across_release(frame, 3);
    ring.idle(20);
    ring.start_tracking();

    // Truncated write of INTRINSICS
    // A node decides the ack as the header passes, before it can know that the frame will be cut short.
    frame = ring.write_frame(node, 0, REG_INTRINSICS, ~intrinsics);
    frame.length = 4;
    frame.ack = 2;
    ring.wait_spacing(node);
    ring.send(frame, id);
    ring.idle(12);

    // Writes and a read addressed to other nodes
    ring.write(other, 0, REG_INTRINSICS, ~intrinsics, id);
    ring.write(7, 0, REG_INTRINSICS, ~intrinsics, id);
    frame = ring.write_frame(other, 0, REG_STATUS, 64'h0);
    frame.words[0][12] = 0;
    ring.send(frame, id);

    // Words after the fifth are ignored
    frame = ring.write_frame(node, 0, REG_INTRINSICS, intrinsics);
    frame.length = 10;
    frame.words[5] = ring_header(node, 1, 0, REG_TRANSLATION);
    for (int word = 6; word < 10; word++)
      frame.words[word] = ~translation[16 * (word - 6) +: 16];
    ring.wait_spacing(node);
    ring.last_fifth[node] = ring.cycle + 4;
    ring.send(frame, id);
    ring.wait_returned(id);

    // Overrun, with the second write one idle cycle after the first
    ring.idle(12);
    ring.write(node, 0, REG_TRANSLATION, translation, id);
    frame = ring.write_frame(node, 0, REG_INTRINSICS, ~intrinsics);
    frame.ack = 2;
    ring.last_fifth[node] = ring.cycle + 4;
    ring.send(frame, id);
    ring.wait_returned(id);
    overrun_flag = !ring.returned_ack[id];
    if (overrun_flag) begin
      $display("overrun: second write dropped");
    end else begin
      $display("note: the second write was taken, so the handshake ended within six ring cycles and no overrun arose");
      write_checked(REG_INTRINSICS, intrinsics, 1);
    end
    ring.idle(12);
    status(value);
    if (value[32] != overrun_flag)
      fail($sformatf("write_overrun is %0d after a second write with ack %0d", value[32], !overrun_flag));

    // A write that replaces a wrong value, with a frame to another node and a read of this node inside its
    // handshake, both carrying the wrong value. The output after the commit shows that it landed whole.
    write_checked(REG_INTRINSICS, ~intrinsics, 1);
    ring.write(node, 0, REG_INTRINSICS, intrinsics, id);
    ring.write(other, 0, REG_INTRINSICS, ~intrinsics, id);
    frame = ring.write_frame(node, 0, REG_STATUS, ~intrinsics);
    frame.words[0][12] = 0;
    frame.replaced = 1;
    ring.send(frame, id);
    ring.wait_returned(id);

    write_checked(REG_COMMIT, 64'h0, 1);
  endtask

  // TEST MODE RESETS
  // With test_mode set the raw pins drive both resets, so the ports must be closed from the second clock edge
  // after a pin falls, where the synchronizer is allowed six. Pixels and ring words keep coming meanwhile. The
  // core reset clears the registers, which the second pass loads again.
  bit offering = 0;

  task automatic test_mode_resets();
    ring_frame_t frame;
    logic [63:0] value;
    int accepted_before;
    #0.37 test_mode = 1;
    reset_delay = 0;
    ring.reset_delay = 0;

    // The ring runs in test mode, and a ring reset under a burst stops it
    status(value);
    ring.stop_tracking();
    frame = ring.write_frame(node % 6 + 1, 0, REG_INTRINSICS, 64'h0);
    frame.length = 12;
    ring.drive_cut(frame, 3);
    ring.release_with(ring.write_frame(node % 6 + 1, 0, REG_INTRINSICS, 64'h0));
    ring.idle(4);
    ring.start_tracking();
    status(value);

    // Core reset while pixels keep coming
    offering = 1;
    fork
      while (offering) begin
        @(posedge clk);
        #0.1;
        if (offering && !source.inject_pending)
          source.inject({2'b00, 16'd900});
      end
    join_none
    repeat (20) @(posedge clk);
    #0.3 rst_n = 0;
    repeat (40) @(posedge clk);
    accepted_before = source.injected_accepted;
    #0.21 rst_n = 1;
    repeat (64) @(posedge clk);
    if (source.injected_accepted == accepted_before)
      fail("no pixel was taken within 64 cycles of the release of a test-mode core reset");
    offering = 0;
    repeat (2) @(posedge clk);
    while (s_depth_tvalid || source.inject_pending)
      @(posedge clk);

    #0.37 test_mode = 0;
    reset_delay = 6;
    ring.reset_delay = 6;
    ring.idle(2);
  endtask

  // CORE RESET
  task automatic core_reset_episode();
    int id;
    int accepted_before;
    logic [63:0] value;
    wait_mid_frame(frames - 1);
    // A pixel that is presented and not taken at this edge stays presented through the reset.
    while (!(s_depth_tvalid && !s_depth_tready && m_color_tvalid))
      @(posedge clk);
    depth_stop = 1;
    ready_mode = READY_HIGH;
    #0.3 rst_n = 0;
    protocol_armed = 0;

    // Beats inside the synchronizer's delay still belong to the expected stream.
    repeat (7) @(posedge clk);
    beats_barred = 1;

    // Writes to a lane in reset are dropped and flagged, and a STATUS read still answers.
    ring.idle(20);
    write_checked(REG_CONTROL, 64'h1, 0);
    ring.idle(12);
    status(value);
    if (!value[33])
      fail("core_reset_drop is clear after a write to the lane in reset");
    ring.idle(40);

    // Release, with a pixel and a ring write in the first cycle after. The pixel is the one held through
    // the reset, or a fresh one where the lane took the held pixel before its reset acted.
    ring.idle(1);
    accepted_before = source.accepted + source.injected_accepted;
    #2.13 rst_n = 1;
    if (!s_depth_tvalid)
      source.inject({2'b00, 16'd1200});
    ring.write_with_ack(node, 0, REG_CONTROL, 64'h0, 2, id);
    repeat (64) @(posedge clk);
    if (source.accepted + source.injected_accepted != accepted_before + 1)
      fail("the pixel presented at the release of the core reset was not taken within 64 cycles");
    protocol_armed = 1;
    ring.wait_returned(id);
    $display("ring write in the first cycle after the core reset: ack %0d", ring.returned_ack[id]);

    // A disabled lane takes and discards a first pixel
    accepted_before = source.injected_accepted;
    source.inject({2'b10, 16'd1000});
    repeat (64) @(posedge clk);
    if (source.injected_accepted != accepted_before + 1)
      fail("a pixel with TUSER was not taken by the disabled lane within 64 cycles");

    ring.idle(12);
    write_checked(REG_STATUS, 64'h0, 1);
    ring.idle(12);
    status(value);
    if (value[33:32] != 0)
      fail($sformatf("ring flags %0b remain after a STATUS write", value[33:32]));

    test_mode_resets();

    // Second pass, checked in full
    beat_index = 0;
    beats_barred = 0;
    frames_allowed = 0;
    depth_stop = 0;
    source.restart();
  endtask

  // STATUS IN CORE RESET
  // The core's fields are read from STATUS_AGE into a long core reset, by which time the copy must show the
  // defaults. The ring side's flags are not judged here.
  localparam int CORE_RESET_HOLD = 1200;    // ring cycles, 12 us
  localparam int READ_SPACING = 150;        // ring cycles between reads in the reset
  localparam int READ_CYCLES = 30;          // ring cycles that one read may take

  function automatic string core_fields(logic [63:0] value);
    return $sformatf("[20:0] %06h (dropped_footprints %0d, grid_rejected %0d, commit_pending %0d, busy %0d, row_length_error %0d, sof_error %0d)",
                     value[20:0], value[15:0], value[16], value[17], value[18], value[19], value[20]);
  endfunction

  task automatic check_core_defaults(string when, logic [63:0] value);
    $display("STATUS %s: %016h", when, value);
    if (value[20:0] != 0)
      fail($sformatf("STATUS %s: core fields %s, expected the reset value 0", when, core_fields(value)));
  endtask

  // RESET UNDER A READ
  // A read answers one value in its four words, so a core reset that meets a STATUS read must give either the
  // copy from before the reset or the defaults. Each pass starts its read one ring cycle later after rst_n falls,
  // so that one of them meets the end of the synchronizer's delay inside the frame. The pixels of each pass run
  // on the default registers, which send every footprint outside the image.
  localparam int READ_OFFSETS = 5;
  localparam int PASS_PIXELS = 8;

  task automatic reset_under_read(int offset);
    logic [63:0] earlier;
    logic [63:0] value;
    int taken = source.injected_accepted;

    // Drops and busy on the default registers
    write_checked(REG_CONTROL, 64'h1, 1);
    for (int pixel = 0; pixel < PASS_PIXELS; pixel++) begin
      source.inject({pixel == 0, 1'b0, 16'd1000});
      while (source.injected_accepted < taken + pixel + 1)
        @(posedge clk);
    end
    ring.idle(STATUS_AGE);
    status(earlier);
    if (earlier[15:0] == 0 || !earlier[18])
      fail($sformatf("STATUS ahead of the reset at read offset %0d: core fields %s, where drops and busy must be set",
                     offset, core_fields(earlier)));

    // Reset, then the read
    #0.3 rst_n = 0;
    ring.idle(offset);
    status(value);
    $display("STATUS read %0d ring cycles after rst_n fell: %016h, with %016h before the reset", offset, value, earlier);
    if (value[20:0] != earlier[20:0] && value[20:0] != 0)
      fail($sformatf("STATUS read %0d ring cycles after rst_n fell: core fields %s, neither the copy %06h from before the reset nor the defaults",
                     offset, core_fields(value), earlier[20:0]));
    ring.idle(30);
    #2.13 rst_n = 1;
    repeat (64) @(posedge clk);
  endtask

  task automatic status_in_reset_episode();
    logic [63:0] value;
    longint start;
    longint fall;
    realtime fall_time;
    string when;

    // Commit pending in a frame with drops
    while (source.index < source.frame_begin[0] + 2 * ROW_PIXELS)
      @(posedge clk);
    write_checked(REG_COMMIT, 64'h0, 1);
    ring.idle(STATUS_AGE);
    start = cycle;
    do begin
      status(value);
      if (value[15:0] == 0 || !value[17] || !value[18])
        ring.idle(20);
    end while ((value[15:0] == 0 || !value[17] || !value[18]) && cycle - start < longint'(3000.0 / clk_period));
    $display("STATUS before the core reset: %016h", value);
    if (value[15:0] == 0 || !value[17] || !value[18])
      fail($sformatf("STATUS before the core reset: core fields %s, where drops, commit_pending and busy must all be set",
                     core_fields(value)));

    // Core reset with the ring running
    depth_stop = 1;
    ready_mode = READY_HIGH;
    #0.3 rst_n = 0;
    fall = ring.cycle;
    fall_time = $realtime;
    protocol_armed = 0;
    repeat (7) @(posedge clk);
    beats_barred = 1;

    for (int due = STATUS_AGE; due + READ_CYCLES <= CORE_RESET_HOLD; due += READ_SPACING) begin
      while (ring.cycle < fall + due)
        ring.idle(1);
      when = $sformatf("%0.2f us into the core reset", ($realtime - fall_time) / 1000.0);
      status(value);
      check_core_defaults(when, value);
    end
    while (ring.cycle < fall + CORE_RESET_HOLD)
      ring.idle(1);

    // Release, after which the disabled lane takes and discards the pixel held through the reset.
    #2.13 rst_n = 1;
    repeat (64) @(posedge clk);
    if (s_depth_tvalid)
      fail("the pixel held through the core reset was not taken within 64 cycles of its release");
    protocol_armed = 1;
    ring.idle(STATUS_AGE);
    status(value);
    check_core_defaults("after the core reset", value);

    for (int offset = 0; offset < READ_OFFSETS; offset++)
      reset_under_read(offset);

    // Second pass, checked in full
    beat_index = 0;
    beats_barred = 0;
    frames_allowed = 0;
    depth_stop = 0;
    source.restart();
  endtask

  // GEOMETRY CASE
  // A pinhole pair with no distortion and no translation, made and predicted by the bench. The frame is tall
  // enough to use grid rows 8 and 9, and a depth focal length of 500 pixels makes the ray step between grid
  // columns (20,972) differ in bits 11 and 12, which no case from a file covers.
  localparam int GEOMETRY_LANE = 3;
  localparam int GEOMETRY_HEIGHT = 324;
  localparam int GEOMETRY_FOCAL = 500;
  localparam int GEOMETRY_CENTRE = 162; // row of the optical axis
  localparam int GEOMETRY_GRID_ROWS = 10;

  task automatic make_geometry_case();
    int unsigned state = first_state(seed, 11);
    int pixel_total = GEOMETRY_HEIGHT * ROW_PIXELS;
    logic [62:0] grid [] = new[17 * 13];
    logic [15:0] depths [] = new[pixel_total];
    logic [65:0] lane_beats [];
    coefficients_t set = '{fx: 16 * GEOMETRY_FOCAL, fy: 16 * GEOMETRY_FOCAL, cx: 16 * 320, cy: 16 * GEOMETRY_CENTRE,
                           lag: 3, default: 0};
    int tested;
    int dropped;

    lane_id = 3'(GEOMETRY_LANE);
    node = GEOMETRY_LANE + 1;
    frames = 1;
    height = GEOMETRY_HEIGHT;
    vblank = 512 * (set.lag + 1);
    ring.first_node = node;
    ring.last_node = node;

    // Grid, registers and start, all before the frame
    for (int word = 0; word < 17 * 13; word++)
      grid[word] = pinhole_ray(GEOMETRY_FOCAL, 320, GEOMETRY_CENTRE, word % 17, word / 17);
    for (int word = 0; word < 17 * GEOMETRY_GRID_ROWS; word++)
      ring.add_entry(0, node, 1, word, {1'b0, grid[word]});
    ring.add_entry(0, node, 0, REG_FRAME_HEIGHT, 64'(GEOMETRY_HEIGHT));
    ring.add_entry(0, node, 0, REG_WINDOW, window_value(set));
    ring.add_entry(0, node, 0, REG_INTRINSICS, intrinsics_value(set));
    ring.add_entry(0, node, 0, REG_DISTORTION, distortion_value(set));
    ring.add_entry(0, node, 0, REG_TRANSLATION, translation_value(set));
    ring.add_entry(0, node, 0, REG_COMMIT, 64'h0);
    ring.add_entry(0, node, 0, REG_CONTROL, 64'h1);

    // Pixels, two in a hundred without a measurement
    source.make(pixel_total, GEOMETRY_HEIGHT, GEOMETRY_LANE);
    foreach (depths[index]) begin
      depths[index] = next_random(state) % 50 == 0 ? 16'd0 : 16'(700 + next_random(state) % 4000);
      source.set_pixel(index, {index == 0, index % ROW_PIXELS == ROW_PIXELS - 1, depths[index]});
    end

    reference_frame(grid, set, GEOMETRY_HEIGHT, depths, lane_beats, tested, dropped);
    beat_count = lane_beats.size();
    foreach (lane_beats[index])
      beats[index] = {1'b0, lane_beats[index]};
    meta[6] = 32'(dropped);
    meta[8] = 32'h0;
    meta[10] = 32'h0;
    meta[11] = 32'h1;
    $display("case geometry: lane %0d, one frame of %0d rows, %0d ring writes, %0d footprints tested, %0d dropped",
             GEOMETRY_LANE, GEOMETRY_HEIGHT, ring.entry_count, tested, dropped);
  endtask

  // PARTS
  // A run is one part or several joined by '+', each with its own case. Both domains are reset between parts,
  // so each starts from the lane's defaults.
  localparam int ROW_TIME = 80 * 17;    // cycles of a row at full input rate

  int gap_percent;
  int gap_longest;
  int extra_blanking;

  function automatic bit part_settings();
    gap_percent = 0;
    gap_longest = 6;
    extra_blanking = 0;
    mid_status = 0;
    check_start = 0;
    ready_mode = READY_HIGH;
    hold_from = -1;
    hold_cycles = 0;
    overrun_flag = 0;
    case (part)
      "workload": begin
        case_name = "workload";
        check_start = 1;
      end
      "stress": begin
        case_name = "stress";
        gap_percent = 20;
        mid_status = 1;
        extra_blanking = 400;
      end
      "gaps": begin
        case_name = "basic";
        gap_percent = 30;
        mid_status = 1;
        extra_blanking = 400;
      end
      "backpressure": begin
        case_name = "basic";
        ready_mode = READY_HOLD;
        hold_cycles = 500;
        mid_status = 1;
      end
      "blanking": begin
        case_name = "workload";
        ready_mode = READY_THIRD;
        check_start = 1;
      end
      "commit": case_name = "commit";
      "grid_enabled": case_name = "grid_enabled";
      "core_reset": case_name = "basic";
      "status_in_reset": case_name = "basic";
      "ring_reset": case_name = "basic";
      "ring_frames": case_name = "basic";
      "geometry": case_name = "";
      "window": case_name = "window";
      "window_gaps": begin
        case_name = "window";
        gap_percent = 100;
        gap_longest = 8;
      end
      "withdrawn": case_name = "commit_withdrawn";
      "voff": case_name = "voff";
      "midframe": case_name = "midframe";
      "seams": begin
        case_name = "seams";
        ready_mode = READY_QUARTER;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  task automatic split_parts(string text, ref string parts [$]);
    int from = 0;
    for (int place = 0; place <= text.len(); place++)
      if (place == text.len() || text.getc(place) == "+") begin
        parts.push_back(text.substr(from, place - 1));
        from = place + 1;
      end
  endtask

  task automatic run_part(bit first);
    logic [15:0] flags;

    // Resets held while the case loads, since the lane's strap may change
    if (!first) begin
      ring.stop_tracking();
      #0.3 rst_n = 0;
      ring.hold_reset();
      ring.start_tracking();
    end
    if (part == "geometry")
      make_geometry_case();
    else
      load_case();
    if (errors > 0)
      return;
    phases = ring.phases();
    source.clear_counts();
    clear_grid_log();
    core_releases = 0;
    ring.grid_writes_sent = '{default: 0};
    source.configure(seed, gap_percent, gap_longest, vblank, extra_blanking);
    beat_index = 0;
    beat_frames = 0;
    overlapped_seams = 0;
    beats_barred = 0;
    frames_allowed = 0;
    depth_stop = 0;
    ready_state = first_state(seed, 9);
    ring.noise = first_state(seed, 10);

    // Resets, released apart from either clock's edges
    repeat (20) @(posedge clk);
    ring.reset_pulse(1);
    repeat (7) @(posedge clk);
    #0.21 rst_n = 1;
    ring.idle(10);

    if (part == "backpressure")
      fork
        begin
          wait_mid_frame(0);
          while (beat_index % LANE_ROW_BEATS != 16)
            @(posedge clk);
          hold_from = cycle;
        end
      join_none

    if (part == "core_reset") begin
      run_case(frames - 1);
      run_case(-1);
    end else if (part == "status_in_reset") begin
      run_case(0);
      run_case(-1);
    end else begin
      run_case(0);
    end

    // End of part
    flags = meta[8][15:0];
    if (part == "ring_reset") begin
      // The writes released with ring_rst_n may meet a handshake still closing, so the ring flags are
      // judged only after a last ring reset alone, which clears them and leaves the core's fields.
      check_status("at the end", meta[6][15:0], flags, 16'hFFFF, 2'b00, 2'b00);
      ring.stop_tracking();
      ring.reset_pulse(12);
      ring.idle(20);
      ring.start_tracking();
      check_status("after a last ring reset", meta[6][15:0], flags, 16'hFFFF, 2'b00, 2'b11);
    end else begin
      check_status("at the end", meta[6][15:0], flags, 16'hFFFF, {1'b0, overrun_flag}, 2'b11);
    end
    if (beat_index != beat_count)
      fail($sformatf("%0d beats came out, %0d expected", beat_index, beat_count));
    if (part != "core_reset" && part != "status_in_reset" && source.accepted != source.pixel_count)
      fail($sformatf("%0d pixels accepted, %0d in the case", source.accepted, source.pixel_count));
    if (check_start) begin
      $display("frame start: first pixel taken %0d cycles after it was presented", source.start_wait_max);
      if (source.start_wait_max > 16)
        fail($sformatf("s_depth_tready came %0d cycles after the first pixel of a frame was presented, over 16", source.start_wait_max));
    end
    if (part == "backpressure") begin
      $display("output hold: last pixel taken %0d cycles after ready fell, %0d taken after %0d cycles",
               hold_last_taken, hold_taken, HOLD_SETTLE);
      if (hold_offered == 0)
        fail("no pixel waited during the settled part of the output hold, so the hold went unchecked");
      if (hold_taken > 0)
        fail($sformatf("%0d pixels were taken from %0d cycles into a %0d-cycle output hold", hold_taken, HOLD_SETTLE, hold_cycles));
    end
    // With the output at one beat in four the flush outlasts VBLANK_MIN, so each new frame must start while the
    // last row of the frame before is still on its way out.
    if (part == "seams") begin
      $display("seams: %0d of %0d frames had their last beat out after the next frame started", overlapped_seams, frames - 1);
      if (overlapped_seams != frames - 1)
        fail($sformatf("only %0d of %0d frame starts met a flush still running", overlapped_seams, frames - 1));
    end
    check_grid_log(0, source.accepted + source.injected_accepted, core_releases, ring.grid_writes_sent[node]);
    if (part == "window" || part == "window_gaps")
      $display("row time: %0d to %0d cycles", source.row_cycles_min, source.row_cycles_max);
    if (part == "window_gaps" && source.row_cycles_min < 2 * ROW_TIME)
      fail($sformatf("the input gaps left a row time of %0d cycles, under twice the %0d of full rate",
                     source.row_cycles_min, ROW_TIME));
    if (part == "workload") begin
      $display("FIGURE row_cycles %0d", source.row_cycles_max);
      if (source.row_cycles_max > 1440)
        fail($sformatf("row_cycles %0d is over 1440", source.row_cycles_max));
    end
  endtask

  // MAIN
  initial begin
    string parts [$];

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", folder));
    $display("test %s, seed %0d", test, seed);
    split_parts(test, parts);

    foreach (parts[index]) begin
      part = parts[index];
      if (!part_settings())
        fail($sformatf("unknown part %s of test %s", part, test));
      if (errors > 0)
        break;
      if (parts.size() > 1)
        $display("part %s", part);
      run_part(index == 0);
    end

    report_ztest_loop();
    verdict();
    $finish;
  end

endmodule
