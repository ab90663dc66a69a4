module d2c_tb_source (
  input  logic        clk,
  output logic        valid,
  output logic [15:0] data,
  output logic        user,
  output logic        last,
  input  logic        ready,
  input  int          frames_allowed,   // raised by the bench once a frame's ring writes are done
  input  logic        stop              // presents no new pixel; one already presented stays
);
  import d2c_tb_pkg::*;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // PIXELS
  logic [19:0] pixels [MAX_PIXELS];     // [19:18] mark an entry that the file did not fill
  int pixel_count = 0;
  int lane = 0;
  int frame_count = 0;
  int frame_begin [MAX_FRAMES + 1];     // first pixel of each frame, then pixel_count

  // Frames of one height, or with height 0 frames that begin at each pixel with TUSER
  task automatic load(string path, int count, int height, int lane_number);
    for (int index = 0; index < MAX_PIXELS; index++)
      pixels[index] = 20'hC0000;
    $readmemh(path, pixels);
    pixel_count = count;
    lane = lane_number;
    if (count <= 0 || count >= MAX_PIXELS)
      fail($sformatf("%s: %0d pixels do not fit", path, count));
    else if (pixels[count - 1][19:18] != 0)
      fail($sformatf("%s holds fewer than the %0d pixels of its case", path, count));
    else if (pixels[count][19:18] == 0)
      fail($sformatf("%s holds more than the %0d pixels of its case", path, count));
    if (height == 0)
      frames_from_user();
    else
      even_frames(height);
  endtask

  // Pixels that the bench makes itself go straight into the table.
  task automatic make(int count, int height, int lane_number);
    pixel_count = count;
    lane = lane_number;
    if (count <= 0 || count >= MAX_PIXELS)
      fail($sformatf("%0d made pixels do not fit", count));
    even_frames(height);
  endtask

  function automatic void even_frames(int height);
    int frame_pixels = height * ROW_PIXELS;
    frame_count = 0;
    if (height < 2 || pixel_count % frame_pixels != 0 || pixel_count / frame_pixels > MAX_FRAMES) begin
      fail($sformatf("%0d pixels are no whole number of %0d-row frames, %0d at most", pixel_count, height, MAX_FRAMES));
      return;
    end
    frame_count = pixel_count / frame_pixels;
    for (int number = 0; number <= frame_count; number++)
      frame_begin[number] = number * frame_pixels;
  endfunction

  // Every frame must be whole rows, so a case file with TUSER in the wrong place fails here.
  function automatic void frames_from_user();
    frame_count = 0;
    for (int index = 0; index < pixel_count; index++)
      if (pixels[index][17]) begin
        if (frame_count == MAX_FRAMES) begin
          fail($sformatf("more than %0d frames in %0d pixels", MAX_FRAMES, pixel_count));
          return;
        end
        frame_begin[frame_count] = index;
        frame_count++;
      end
    frame_begin[frame_count] = pixel_count;
    if (frame_count == 0 || frame_begin[0] != 0)
      fail("the first pixel of the case has no TUSER");
    for (int number = 0; number < frame_count; number++)
      if (frame_length(number) < 2 * ROW_PIXELS || frame_length(number) % ROW_PIXELS != 0)
        fail($sformatf("frame %0d has %0d pixels, no whole number of rows", number, frame_length(number)));
  endfunction

  function automatic int frame_length(int number);
    return frame_begin[number + 1] - frame_begin[number];
  endfunction

  function automatic void set_pixel(int index, logic [17:0] word);
    pixels[index] = {2'b00, word};
  endfunction

  // SETTINGS
  int unsigned state = 1;
  int gap_percent = 0;                  // chance of idle cycles ahead of a pixel
  int gap_longest = 0;
  int vblank = 0;
  int extra_blanking = 0;               // largest random addition to vblank

  task automatic configure(int seed, int gaps, int longest, int blanking, int extra);
    state = first_state(seed, lane + 1);
    gap_percent = gaps;
    gap_longest = longest;
    vblank = blanking;
    extra_blanking = extra;
  endtask

  // PROGRESS
  int index = 0;                        // next pixel of the case
  int frame = 0;                        // frame of the next pixel
  int accepted = 0;
  int frames_started = 0;
  int frames_ended = 0;
  longint last_handshake = 0;
  longint blank_until = 0;
  longint presented_at = 0;
  int gap_left = 0;
  bit injected = 0;                     // the presented pixel is not from the case
  logic [17:0] inject_word = '0;
  bit inject_pending = 0;
  int injected_accepted = 0;

  // FIGURES
  longint row_end = 0;                  // handshake of the last row end
  int row_cycles_max = 0;
  int row_cycles_min = 0;               // 0 until a row time is seen
  int start_wait_max = 0;               // first pixel of a frame, presented to handshake
  int start_stall_max = 0;              // longest stall within the first four pixels of a frame
  int stall_run = 0;

  function automatic int random_gap();
    if (gap_percent == 0 || int'(next_random(state) % 100) >= gap_percent)
      return 0;
    return 1 + int'(next_random(state) % gap_longest);
  endfunction

  task automatic restart();
    index = 0;
    frame = 0;
    frames_started = 0;
    frames_ended = 0;
    gap_left = 0;
  endtask

  // For a new case in the same run
  task automatic clear_counts();
    restart();
    accepted = 0;
    injected_accepted = 0;
    blank_until = 0;
    row_cycles_max = 0;
    row_cycles_min = 0;
    start_wait_max = 0;
    start_stall_max = 0;
  endtask

  task automatic inject(logic [17:0] word);
    inject_word = word;
    inject_pending = 1;
  endtask

  initial begin
    valid = 0;
    data = 0;
    user = 0;
    last = 0;
  end

  always @(posedge clk) begin
    bit busy;
    bit present;
    bit first;
    int offset;

    busy = valid;

    // HANDSHAKE
    if (valid && ready) begin
      busy = 0;
      if (injected) begin
        injected_accepted++;
        injected = 0;
      end else begin
        offset = index - frame_begin[frame];
        if (offset == 0) begin
          frames_started++;
          if (frames_started > 1 && cycle - presented_at > start_wait_max)
            start_wait_max = int'(cycle - presented_at);
        end
        if (offset % ROW_PIXELS == ROW_PIXELS - 1) begin
          if (offset >= 2 * ROW_PIXELS - 1) begin
            if (cycle - row_end > row_cycles_max)
              row_cycles_max = int'(cycle - row_end);
            if (row_cycles_min == 0 || cycle - row_end < row_cycles_min)
              row_cycles_min = int'(cycle - row_end);
          end
          row_end = cycle;
        end
        if (index == frame_begin[frame + 1] - 1) begin
          frames_ended++;
          frame++;
          blank_until = cycle + vblank + (extra_blanking > 0 ? int'(next_random(state) % extra_blanking) : 0);
        end
        last_handshake = cycle;
        accepted++;
        index++;
        gap_left = random_gap();
      end
    end

    // STALLS AT THE START OF A FRAME
    if (valid && !ready && !injected && frame > 0 && index - frame_begin[frame] < 4) begin
      stall_run++;
      if (stall_run > start_stall_max)
        start_stall_max = stall_run;
    end else begin
      stall_run = 0;
    end

    // NEXT PIXEL
    if (!busy) begin
      present = 0;
      if (inject_pending) begin
        present = 1;
        injected = 1;
        inject_pending = 0;
        data <= inject_word[15:0];
        last <= inject_word[16];
        user <= inject_word[17];
      end else if (!stop && index < pixel_count) begin
        first = index == frame_begin[frame];
        if (first && (frame >= frames_allowed || cycle < blank_until)) begin
          present = 0;
        end else if (gap_left > 0) begin
          gap_left--;
        end else begin
          present = 1;
          data <= pixels[index][15:0];
          last <= pixels[index][16];
          user <= pixels[index][17];
          if (first)
            presented_at = cycle;
        end
      end
      valid <= present;
    end
  end

endmodule
