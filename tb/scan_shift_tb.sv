// Shifts a random pattern through every scan chain of a gate netlist and checks it at each scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;  // shift at 100 MHz

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int checked_bits;
  int unsigned state;
  int checked [CHAINS];
  int errors [CHAINS];
  int failed = 0;
  logic [CHAINS-1:0] sent [$];

  // DESIGN UNDER TEST
  // Every input other than the clocks and the chains is held, the resets inactive.
`ifdef D2C_TOP
  d2c_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_depth_tdata(96'd0),
    .s_depth_tuser(6'd0),
    .s_depth_tlast(6'd0),
    .s_depth_tvalid(6'd0),
    .s_depth_tready(),
    .m_color_tdata(),
    .m_color_tid(),
    .m_color_tuser(),
    .m_color_tlast(),
    .m_color_tvalid(),
    .m_color_tready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  d2c_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .lane_id(3'd0),
    .s_depth_tdata(16'd0),
    .s_depth_tuser(1'b0),
    .s_depth_tlast(1'b0),
    .s_depth_tvalid(1'b0),
    .s_depth_tready(),
    .m_color_tdata(),
    .m_color_tuser(),
    .m_color_tlast(),
    .m_color_tvalid(),
    .m_color_tready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  function automatic logic next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // SHIFT ONE CLOCK'S CHAINS
  // Before each rising edge the chains' inputs take new bits and each output is compared with the bit sent
  // length cycles earlier. Every SDFH stage inverts, so an odd length inverts the pattern. The other clock stays
  // low, so a register on the wrong clock breaks its chain.
  task automatic shift(input bit on_ring_clock);
    int first = on_ring_clock ? CORE_CHAINS : 0;
    int last = on_ring_clock ? CHAINS - 1 : CORE_CHAINS - 1;
    int longest = 0;
    logic [CHAINS-1:0] earlier;
    logic expected;

    for (int chain = first; chain <= last; chain++)
      longest = length[chain] > longest ? length[chain] : longest;
    sent.delete();

    for (int cycle = 0; cycle < longest + checked_bits; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = next_bit();
      sent.push_back(bits);
      scan_in = bits;

      for (int chain = first; chain <= last; chain++) begin
        if (cycle < length[chain])
          continue;
        earlier = sent[cycle - length[chain]];
        expected = earlier[chain] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0)
            $display("scan_shift_tb: chain %0d: first error at shift %0d, scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
          errors[chain]++;
        end
      end

      #(HALF_PERIOD);
      if (on_ring_clock)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #(HALF_PERIOD);
      ring_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  initial begin

    // CHAIN LENGTHS
    // The format of $value$plusargs must be a constant here, so each chain has its own line.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      bit found;
      case (chain)
        0: found = $value$plusargs("length0=%d", value);
        1: found = $value$plusargs("length1=%d", value);
        2: found = $value$plusargs("length2=%d", value);
        3: found = $value$plusargs("length3=%d", value);
        4: found = $value$plusargs("length4=%d", value);
        5: found = $value$plusargs("length5=%d", value);
        6: found = $value$plusargs("length6=%d", value);
        7: found = $value$plusargs("length7=%d", value);
        default: found = $value$plusargs("length8=%d", value);
      endcase
      if (!found || value < 1) begin
        $display("scan_shift_tb: FAIL: +length%0d is missing or not positive", chain);
        $fatal(1);
      end
      length[chain] = value;
    end
    if (!$value$plusargs("bits=%d", checked_bits))
      checked_bits = 512;
    if (!$value$plusargs("seed=%d", state) || state == 0)
      state = 32'h2545_f491;

    // SHIFT
    shift(1'b0);
    shift(1'b1);

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d on %0s: %0d stages, %0d bits checked, %0d errors",
               chain, chain < CORE_CHAINS ? "clk" : "ring_clk", length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < checked_bits)
        failed++;
    end
    if (failed != 0)
      $display("scan_shift_tb: FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
