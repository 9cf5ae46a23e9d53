`timescale 1ns/1ps

// Four-state check of lme_top: both resets, then one short measurement on one lane
module lme_xcheck_tb;

  localparam real CORE_PERIOD = 0.94117;
  localparam real PHY_PERIOD = 3.7647;

  // Measurement on lane 5 (u_quad1, quad lane 1): a 3 by 3 window, one sweep
  localparam int LANE = 5;
  localparam int TAG = 8'h5A;
  localparam int PHASE_START = 28;
  localparam int PHASE_STEP = 2;
  localparam int PHASE_COUNT = 3;
  localparam int OFFSET_START = 30;
  localparam int OFFSET_STEP = 1;
  localparam int OFFSET_COUNT = 3;
  localparam int SETTLE = 4;
  localparam int DWELL = 8;
  localparam int SWEEPS = 1;
  localparam int MANTISSA = 1;
  localparam int EXPONENT = 2;
  localparam int POINTS = PHASE_COUNT * OFFSET_COUNT * SWEEPS;

  // The lane's data word has two transitions (into bit 4, out of bit 7).
  // Its shadow word differs in one bit everywhere except at row 0, column 0,
  // where it differs in all 32. With a limit of (1 x 32 x 8 x 1) >> 2 = 64
  // errors, only that corner point fails.
  localparam logic [31:0] LANE_DATA = 32'h0000_00F0;

  // Time-outs in core cycles
  localparam int WORD_TIMEOUT = 200;
  localparam int REPLY_TIMEOUT = 200;
  localparam int IDLE_TIMEOUT = 3000;
  localparam int NOTICE_TIMEOUT = 6000;

  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic phy_rst_n = 1'b1;

  logic [511:0] smp_data = '0;
  logic [511:0] smp_shadow = '0;
  logic [15:0]  smp_valid = '0;
  wire  [95:0]  mrg_phase;
  wire  [95:0]  mrg_offset;
  wire  [15:0]  mrg_req;
  logic [15:0]  mrg_ack = '0;
  wire  [511:0] fwd_data;
  wire  [15:0]  fwd_valid;
  logic [31:0]  cfg_data = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_last = 1'b0;
  wire          cfg_ready;
  wire  [31:0]  rsp_data;
  wire          rsp_valid;
  wire          rsp_last;
  logic         rsp_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [49:0]  scan_in = '0;
  wire  [49:0]  scan_out;

  lme_top dut (
    .core_clk   (core_clk),
    .phy_clk    (phy_clk),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_rst_n),
    .smp_data   (smp_data),
    .smp_shadow (smp_shadow),
    .smp_valid  (smp_valid),
    .mrg_phase  (mrg_phase),
    .mrg_offset (mrg_offset),
    .mrg_req    (mrg_req),
    .mrg_ack    (mrg_ack),
    .fwd_data   (fwd_data),
    .fwd_valid  (fwd_valid),
    .cfg_data   (cfg_data),
    .cfg_valid  (cfg_valid),
    .cfg_last   (cfg_last),
    .cfg_ready  (cfg_ready),
    .rsp_data   (rsp_data),
    .rsp_valid  (rsp_valid),
    .rsp_last   (rsp_last),
    .rsp_ready  (rsp_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(PHY_PERIOD / 2.0) phy_clk = ~phy_clk;
  end

  // Failures
  // Every failure other than an unknown sample is printed. Unknown samples
  // are printed for the first three of each signal and summed at the end.
  localparam int SIGNALS = 6;
  string signal_name[SIGNALS] = '{"cfg_ready", "rsp_valid", "rsp_last", "fwd_valid", "rsp_data", "mrg_req"};
  integer failures = 0;
  integer unknown_samples = 0;
  integer unknown_count[SIGNALS];
  realtime unknown_first[SIGNALS];

  initial begin
    for (int signal = 0; signal < SIGNALS; signal++) unknown_count[signal] = 0;
  end

  task automatic fail(input string message);
    failures = failures + 1;
    $display("XCHECK: %s", message);
  endtask

  task automatic report_unknown(input int signal, input string value);
    unknown_samples = unknown_samples + 1;
    failures = failures + 1;
    if (unknown_count[signal] == 0) unknown_first[signal] = $realtime;
    unknown_count[signal] = unknown_count[signal] + 1;
    if (unknown_count[signal] <= 3) begin
      $display("XCHECK: %s is %s at %0.3f ns", signal_name[signal], value, $realtime);
    end
  endtask

  // PHY model
  // The shadow sampler moves to the requested codes when mrg_ack rises. The
  // codes are read then, while mrg_req is still high and they are held.
  int shadow_phase = -1;
  int shadow_offset = -1;

  for (genvar lane = 0; lane < 16; lane++) begin : phy
    initial begin
      forever begin
        wait (mrg_req[lane] === 1'b1);
        #5.0;
        if (lane == LANE) begin
          shadow_phase = int'(mrg_phase[6*lane +: 6]);
          shadow_offset = int'(mrg_offset[6*lane +: 6]);
        end
        mrg_ack[lane] = 1'b1;
        wait (mrg_req[lane] === 1'b0);
        #3.0;
        mrg_ack[lane] = 1'b0;
      end
    end
  end

  function automatic logic [31:0] error_mask(input int phase, input int offset);
    if (phase == PHASE_START && offset == OFFSET_START) return 32'hFFFF_FFFF;
    return 32'h0000_0001;
  endfunction

  // Sample words, 16 valid in 17 cycles on every lane
  int sample_cycle = 0;

  always @(negedge core_clk) begin
    sample_cycle++;
    smp_valid = (sample_cycle % 17 == 0) ? 16'h0000 : 16'hFFFF;
    for (int lane = 0; lane < 16; lane++) begin
      smp_data[32*lane +: 32] = $random;
      smp_shadow[32*lane +: 32] = $random;
    end
    smp_data[32*LANE +: 32] = LANE_DATA;
    smp_shadow[32*LANE +: 32] = LANE_DATA ^ error_mask(shadow_phase, shadow_offset);
  end

  // Unknown control outputs, from the end of each domain's reset
  bit core_checking = 1'b0;
  bit phy_checking = 1'b0;
  int core_cycles = 0;
  int phy_cycles = 0;

  always @(posedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      if ($isunknown(cfg_ready)) report_unknown(0, $sformatf("%b", cfg_ready));
      if ($isunknown(rsp_valid)) report_unknown(1, $sformatf("%b", rsp_valid));
      if ($isunknown(rsp_last)) report_unknown(2, $sformatf("%b", rsp_last));
      if ($isunknown(fwd_valid)) report_unknown(3, $sformatf("%b", fwd_valid));
      if (rsp_valid !== 1'b0 && $isunknown(rsp_data)) report_unknown(4, $sformatf("%h", rsp_data));
    end
  end

  // Margin requests
  // A sample at a phy_clk edge sees mrg_req as it was before the edge, so a
  // rise is counted one edge late, when the codes are already held.
  logic [15:0] req_before = '0;
  int requests[16];

  initial begin
    for (int lane = 0; lane < 16; lane++) requests[lane] = 0;
  end

  always @(posedge phy_clk) begin
    if (phy_checking) begin
      phy_cycles++;
      if ($isunknown(mrg_req)) report_unknown(5, $sformatf("%b", mrg_req));
      for (int lane = 0; lane < 16; lane++) begin
        if (req_before[lane] === 1'b0 && mrg_req[lane] === 1'b1) begin
          requests[lane]++;
          if (lane != LANE) begin
            fail($sformatf("mrg_req[%0d] rose on a lane that was never started", lane));
          end else if (!in_window(int'(mrg_phase[6*lane +: 6]), int'(mrg_offset[6*lane +: 6]))) begin
            fail($sformatf("lane %0d requested codes %0d/%0d outside its window", lane,
                           mrg_phase[6*lane +: 6], mrg_offset[6*lane +: 6]));
          end
        end
      end
      req_before = mrg_req;
    end
  end

  function automatic bit in_window(input int phase, input int offset);
    int column;
    int row;
    column = (phase - PHASE_START) / PHASE_STEP;
    row = (offset - OFFSET_START) / OFFSET_STEP;
    return phase == PHASE_START + column * PHASE_STEP && column >= 0 && column < PHASE_COUNT
           && offset == OFFSET_START + row * OFFSET_STEP && row >= 0 && row < OFFSET_COUNT;
  endfunction

  // CRC-16/CCITT-FALSE, most significant bit first
  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [31:0] word, input int bits);
    for (int i = 31; i > 31 - bits; i--) begin
      logic feedback;
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [31:0] header(input int opcode, input int lane, input int tag, input int index);
    return {opcode[7:0], 4'h0, lane[3:0], tag[7:0], index[7:0]};
  endfunction

  // Responses
  // Command responses queue up word by word, with their lengths beside them.
  // Notices are kept apart.
  logic [31:0] packet_words[$];
  logic [31:0] reply_fifo[$];
  int reply_sizes[$];
  logic [31:0] notices[$];

  task automatic close_packet();
    logic [31:0] head;
    logic [15:0] remainder;
    head = packet_words[0];
    remainder = 16'hFFFF;
    foreach (packet_words[i]) remainder = crc_update(remainder, packet_words[i], 32);
    if (remainder != 16'h0000) begin
      fail($sformatf("response %08h: CRC remainder %04h", head, remainder));
    end
    if (head[31:24] == 8'hF0) begin
      notices.push_back(head);
    end else begin
      foreach (packet_words[i]) reply_fifo.push_back(packet_words[i]);
      reply_sizes.push_back(packet_words.size());
    end
    packet_words.delete();
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      packet_words.delete();
    end else if (rsp_valid === 1'b1 && rsp_ready) begin
      packet_words.push_back(rsp_data);
      if (rsp_last === 1'b1) begin
        close_packet();
      end else if (packet_words.size() > 20) begin
        fail("response longer than 20 words without rsp_last");
        packet_words.delete();
      end
    end
  end

  // Commands
  // The packet body and its words are module queues, because Icarus 13
  // crashes on a queue passed to a task. status holds the second word of the
  // last response, since Icarus takes no bit select of a queue entry.
  logic [31:0] body[$];
  logic [31:0] words[$];
  logic [31:0] reply[$];
  logic [31:0] status;

  task automatic send_packet(output bit sent);
    logic [15:0] crc;
    int waited;

    crc = 16'hFFFF;
    foreach (body[i]) crc = crc_update(crc, body[i], 32);
    crc = crc_update(crc, 32'h0, 16);
    words = body;
    words.push_back({16'h0000, crc});

    sent = 1'b1;
    for (int i = 0; i < words.size() && sent; i++) begin
      @(negedge core_clk);
      cfg_data = words[i];
      cfg_last = (i == words.size() - 1);
      cfg_valid = 1'b1;
      @(posedge core_clk);
      waited = 0;
      while (cfg_ready !== 1'b1 && waited < WORD_TIMEOUT) begin
        @(posedge core_clk);
        waited++;
      end
      if (cfg_ready !== 1'b1) begin
        fail($sformatf("cfg_ready low for %0d cycles, word %0d of %08h not taken", WORD_TIMEOUT, i, words[0]));
        sent = 1'b0;
      end
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
  endtask

  // One command and its response, which must have the given header and length
  task automatic command(input logic [31:0] expected_head, input int expected_length, input string what,
                         output bit ok);
    int waited;

    reply.delete();
    send_packet(ok);
    if (!ok) return;

    waited = 0;
    while (reply_sizes.size() == 0 && waited < REPLY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (reply_sizes.size() == 0) begin
      fail($sformatf("%s: no response within %0d cycles", what, REPLY_TIMEOUT));
      ok = 1'b0;
      return;
    end
    for (int i = reply_sizes.pop_front(); i > 0; i--) reply.push_back(reply_fifo.pop_front());
    status = (reply.size() > 1) ? reply[1] : 32'hx;
    if (reply[0] !== expected_head || reply.size() != expected_length) begin
      fail($sformatf("%s: response %08h (%0d words), expected %08h (%0d words)", what, reply[0], reply.size(),
                     expected_head, expected_length));
      ok = 1'b0;
    end
  endtask

  // Measurement
  bit completed = 1'b0;
  int status_reads = 0;
  int start_cycle = 0;
  int notice_cycle = 0;

  task automatic measure();
    logic [31:0] settings[4];
    logic [31:0] expected_rows[16];
    bit ok;
    int waited;

    // Configuration registers
    settings[0] = {10'h0, 6'(PHASE_COUNT), 2'h0, 6'(PHASE_STEP), 2'h0, 6'(PHASE_START)};
    settings[1] = {10'h0, 6'(OFFSET_COUNT), 2'h0, 6'(OFFSET_STEP), 2'h0, 6'(OFFSET_START)};
    settings[2] = {16'(SETTLE), 16'(DWELL)};
    settings[3] = {8'h0, 8'(SWEEPS), 3'h0, 5'(EXPONENT), 8'(MANTISSA)};
    for (int index = 0; index < 4; index++) begin
      body = '{header(8'h01, LANE, 0, index), settings[index]};
      command(header(8'h81, LANE, 0, 0), 2, $sformatf("WRITE_CFG %0d", index), ok);
      if (!ok) return;
    end

    // Lane IDLE once the automatic clear after reset has ended
    waited = 0;
    do begin
      repeat (32) @(posedge core_clk);
      waited += 32;
      body = '{header(8'h06, LANE, 0, 0)};
      command(header(8'h86, LANE, 0, 0), 3, "READ_STATUS", ok);
      if (!ok) return;
      status_reads++;
    end while (status[1:0] != 2'd0 && waited < IDLE_TIMEOUT);
    if (status[1:0] != 2'd0) begin
      fail($sformatf("lane %0d not IDLE %0d cycles after reset, status %08h", LANE, waited, status));
      return;
    end

    // START, which must be accepted
    body = '{header(8'h03, LANE, TAG, 0)};
    command(header(8'h83, LANE, TAG, 0), 2, "START refused", ok);
    if (!ok) return;
    start_cycle = core_cycles;

`ifdef FORCE_X_AFTER_START
    // Bad input: rsp_valid unknown for four cycles while no response is due.
    // The force goes on the port slice's valid register, because Icarus
    // refuses a force on a logic port that an assign drives.
    fork
      begin
        force dut.u_rsp_slice.main_valid = 1'bx;
        repeat (4) @(posedge core_clk);
        release dut.u_rsp_slice.main_valid;
      end
    join_none
`endif

    // Handshakes, copy, walk and notice
    while (notices.size() == 0 && core_cycles - start_cycle < NOTICE_TIMEOUT) @(posedge core_clk);
    if (requests[LANE] == 0) fail($sformatf("mrg_req[%0d] never rose after the START", LANE));
    if (notices.size() == 0) begin
      fail($sformatf("no notice within %0d cycles of the START", NOTICE_TIMEOUT));
      return;
    end
    notice_cycle = core_cycles;
    if (notices[0] !== header(8'hF0, LANE, TAG, 0)) fail($sformatf("notice %08h, expected %08h", notices[0],
                                                                  header(8'hF0, LANE, TAG, 0)));
    if (requests[LANE] != POINTS) fail($sformatf("%0d requests on lane %0d, expected %0d", requests[LANE], LANE, POINTS));

    // Status: IDLE and done, with the tag
    body = '{header(8'h06, LANE, 0, 0)};
    command(header(8'h86, LANE, 0, 0), 3, "READ_STATUS after the notice", ok);
    if (!ok) return;
    if (status[15:0] !== {8'(TAG), 8'h04}) fail($sformatf("status %08h after the notice, expected done and tag %02h",
                                                        status, TAG));

    // Results
    // Row 0 runs from step 1 to 2 (its step 0 fails), rows 1 and 2 from 0 to
    // 2, and rows 3 to 31 are closed. The centre point (row 1, step 1) saw
    // 8 words of 2 transitions each.
    for (int k = 0; k < 16; k++) expected_rows[k] = 32'h0;
    expected_rows[0] = 32'h8200_8201;
    expected_rows[1] = 32'h0000_8200;
    body = '{header(8'h07, LANE, 0, 0)};
    command(header(8'h87, LANE, 0, 0), 20, "READ_RESULT", ok);
    if (!ok) return;
    if (reply[1] !== {10'h0, 6'd3, 2'h0, 6'd3, 8'(TAG)}) fail($sformatf("RES0 %08h, expected height 3, width 3, tag %02h",
                                                                   reply[1], TAG));
    if (reply[2] !== {16'd16, 5'h0, 11'd8}) fail($sformatf("RES1 %08h, expected centre transitions 16, area 8", reply[2]));
    for (int k = 0; k < 16; k++) begin
      if (reply[3 + k] !== expected_rows[k]) fail($sformatf("row word %0d %08h, expected %08h", k, reply[3 + k],
                                                            expected_rows[k]));
    end

    completed = 1'b1;
  endtask

  initial begin
    // Some cycles with every register unknown
    repeat (6) @(posedge core_clk);

    // Both resets at their minimum length, released on their own clocks
    @(negedge core_clk);
`ifndef SKIP_RESET
    core_rst_n = 1'b0;
    phy_rst_n = 1'b0;
`endif
    fork
      begin
        #(8 * CORE_PERIOD);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        #(8 * PHY_PERIOD);
        phy_rst_n = 1'b1;
        phy_checking = 1'b1;
      end
    join

    measure();
    repeat (50) @(posedge core_clk);

    if (!completed && failures == 0) fail("the measurement did not run to its end");
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_count[signal] > 0) begin
        $display("XCHECK: %s unknown in %0d samples, first at %0.3f ns", signal_name[signal], unknown_count[signal],
                 unknown_first[signal]);
      end
    end
    if (start_cycle > 0) begin
      $display("xcheck: lane %0d IDLE after %0d status reads, START taken at core cycle %0d", LANE, status_reads,
               start_cycle);
    end
    if (failures == 0) begin
      $display("XCHECK PASS: lane %0d, %0d points, notice %0d cycles after START, result read; no unknown %s",
               LANE, requests[LANE], notice_cycle - start_cycle,
               $sformatf("control output in %0d core and %0d phy cycles after reset", core_cycles, phy_cycles));
    end else begin
      $display("XCHECK FAIL: %0d failures, %0d of them unknown control output samples", failures, unknown_samples);
    end
    $finish;
  end

endmodule
