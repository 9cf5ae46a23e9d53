`timescale 1ns/1ps

// Self-checking top-level testbench of lme_top, one directed test per run (+test=NAME)
module lme_tb;

  localparam int LANES = 16;
  localparam int MAX_FAILURES = 8;

  // Loop bounds held in variables, so that the verilated loops stay loops
  int lane_count = LANES;
  int grid_size = 32;
  int tag_count = 256;
  int mask_entries = 64;
  int result_words = 18;

  // Run options
  string test_name = "";
  int unsigned seed = 1;
  real core_period = 0.94117;
  real phy_period = 3.7647;
  string case_file = "tests/cases/workload.memh";
  real watchdog_us = 200.0;
  bit verbose = 1'b0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic phy_rst_n = 1'b1;

  // Ports of the design
  logic [511:0] smp_data = '0;
  logic [511:0] smp_shadow = '0;
  logic [15:0]  smp_valid = '0;
  wire  [95:0]  mrg_phase;
  wire  [95:0]  mrg_offset;
  wire  [15:0]  mrg_req;
  logic [15:0]  mrg_ack;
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

  // Verdict
  int failures = 0;

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", failures, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (failures >= MAX_FAILURES) finish_run();
  endtask

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int abs_int(input int a);
    return (a < 0) ? -a : a;
  endfunction

  function automatic int sat16(input longint value);
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  function automatic real random_ns(input real low, input real high);
    int unsigned span;
    span = int'((high - low) * 1000.0);
    return low + $urandom_range(span) / 1000.0;
  endfunction

  // ---------------------------------------------------------------------
  // Cycle count and reset history
  // ---------------------------------------------------------------------

  longint cycle = 0;
  longint release_cycle = 0;
  longint accept_cycle = 0;
  bit rsp_started = 1'b0;
  longint dwell_end[256];
  longint notice_time[256];
  int core_high_run = 0;
  int core_low_run = 0;
  bit armed = 1'b0;
  bit phy_armed = 1'b0;

  // ---------------------------------------------------------------------
  // Sample traffic and PHY eye per lane
  // ---------------------------------------------------------------------

  int eye_pc[LANES];
  int eye_oc[LANES];
  int eye_hw[LANES];
  int eye_hh[LANES];
  int lane_trans[LANES];
  int valid_mode[LANES];
  int valid_phase[LANES];
  logic [31:0] data_table[LANES][256];
  logic [31:0] mask_table[33][64];

  function automatic int eye_errors(input int lane, input int phase, input int offset);
    int phase_excess;
    int offset_excess;
    phase_excess = max_int(0, abs_int(phase - eye_pc[lane]) - eye_hw[lane]);
    offset_excess = max_int(0, abs_int(offset - eye_oc[lane]) - eye_hh[lane]);
    return min_int(32, phase_excess + offset_excess);
  endfunction

  // Data words start and end on the lane's polarity bit and hold exactly
  // lane_trans edges, so every counted word gives the same transition count
  // whatever the previous valid word was.
  task automatic set_lane_data(input int lane, input int transitions, input bit polarity);
    int position[31];
    logic [31:0] word;
    lane_trans[lane] = transitions;
    for (int entry = 0; entry < tag_count; entry++) begin
      for (int i = 0; i < grid_size - 1; i++) position[i] = i + 1;
      for (int i = 0; i < grid_size - 1; i++) begin
        int j;
        int keep;
        j = i + $urandom_range(30 - i);
        keep = position[i];
        position[i] = position[j];
        position[j] = keep;
      end
      word = '0;
      word[0] = polarity;
      for (int bit_index = 1; bit_index < grid_size; bit_index++) begin
        bit edge_here;
        edge_here = 1'b0;
        for (int i = 0; i < transitions; i++) begin
          if (position[i] == bit_index) edge_here = 1'b1;
        end
        word[bit_index] = word[bit_index - 1] ^ edge_here;
      end
      data_table[lane][entry] = word;
    end
  endtask

  task automatic build_mask_table();
    int position[32];
    for (int errors = 0; errors <= grid_size; errors++) begin
      for (int entry = 0; entry < mask_entries; entry++) begin
        logic [31:0] mask;
        for (int i = 0; i < grid_size; i++) position[i] = i;
        for (int i = 0; i < grid_size; i++) begin
          int j;
          int keep;
          j = i + $urandom_range(31 - i);
          keep = position[i];
          position[i] = position[j];
          position[j] = keep;
        end
        mask = '0;
        for (int i = 0; i < errors; i++) mask[position[i]] = 1'b1;
        mask_table[errors][entry] = mask;
      end
    end
  endtask

  task automatic set_eye(input int lane, input int pc, input int oc, input int hw, input int hh);
    eye_pc[lane] = pc;
    eye_oc[lane] = oc;
    eye_hw[lane] = hw;
    eye_hh[lane] = hh;
  endtask

  // ---------------------------------------------------------------------
  // PHY model: four-phase acknowledge after a random delay
  // ---------------------------------------------------------------------

  real ack_rise_min[LANES];
  real ack_rise_max[LANES];
  real ack_fall_min[LANES];
  real ack_fall_max[LANES];
  real next_rise[LANES];
  real next_fall[LANES];
  bit keep_withdrawn[LANES];
  bit phy_active = 1'b0;
  logic ack_bit[LANES];
  int cur_phase[LANES];
  int cur_offset[LANES];
  int handshakes[LANES];
  int request_count[LANES];
  int last_req_phase[LANES];
  int last_req_offset[LANES];
  longint last_req_rise[LANES];
  bit record_requests[LANES];
  bit request_rose[LANES];
  longint request_times[LANES][$];
  longint last_ack_fall[LANES];

  // Last point of a measurement, for the result latency
  int hs_target[LANES];
  int lane_tag[LANES];
  int lane_settle[LANES];
  int lane_dwell[LANES];
  longint dwell_from[LANES];
  int dwell_left[LANES];
  int dwell_tag[LANES];

  // Words held back at a lane's last point until a chosen cycle
  bit hold_last[LANES];
  longint held_from[LANES];
  longint valid_from[LANES];
  int release_gap[LANES];

  // Dwell after each completion
  // The completion follows the fall of mrg_ack, so the lane's next request must
  // come at least settle cycles and dwell valid words after that fall. A reset
  // from the rise of mrg_req to the next request lifts the check, since the
  // point may then be asked for again at once, or the request left open by a
  // core reset may complete a point of the next measurement.
  int reset_count = 0;
  int fall_dwell[LANES];
  int fall_settle[LANES];
  int fall_stamp[LANES];
  int request_stamp[LANES];
  longint fall_cycle[LANES];
  longint fall_words[LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) mrg_ack[lane] = ack_bit[lane];
  end

  task automatic set_phy_delays(input int lane, input real rise_min, input real rise_max,
                                input real fall_min, input real fall_max);
    ack_rise_min[lane] = rise_min;
    ack_rise_max[lane] = rise_max;
    ack_fall_min[lane] = fall_min;
    ack_fall_max[lane] = fall_max;
  endtask

  // Windows of the last two measurements started on each lane, and of a START
  // still waiting for its response; a request left open by a reset may carry the older one.
  logic [31:0] window_phase[LANES][3];
  logic [31:0] window_offset[LANES][3];

  function automatic bit on_axis(input logic [31:0] window, input int code);
    for (int step = 0; step < int'(window[21:16]); step++) begin
      if (int'(window[5:0]) + step * int'(window[13:8]) == code) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_window(input int lane, input int phase, input int offset);
    for (int age = 0; age < 3; age++) begin
      if (on_axis(window_phase[lane][age], phase) && on_axis(window_offset[lane][age], offset)) return 1'b1;
    end
    return 1'b0;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : phy
    int code_phase;
    int code_offset;
    real delay_ns;

    initial begin
      ack_bit[lane] = 1'b0;
      forever begin
        wait (phy_active && mrg_req[lane] === 1'b1);
        code_phase = int'(mrg_phase[6*lane +: 6]);
        code_offset = int'(mrg_offset[6*lane +: 6]);
        if (next_rise[lane] >= 0.0) begin
          delay_ns = next_rise[lane];
          next_rise[lane] = -1.0;
        end else begin
          delay_ns = random_ns(ack_rise_min[lane], ack_rise_max[lane]);
        end
        #(delay_ns);

        // A request withdrawn by a phy reset is either dropped or still acknowledged
        if (mrg_req[lane] !== 1'b1 && !keep_withdrawn[lane]) continue;
        ack_bit[lane] = 1'b1;
        cur_phase[lane] = code_phase;
        cur_offset[lane] = code_offset;
        handshakes[lane]++;

        wait (mrg_req[lane] === 1'b0);
        if (next_fall[lane] >= 0.0) begin
          delay_ns = next_fall[lane];
          next_fall[lane] = -1.0;
        end else begin
          delay_ns = random_ns(ack_fall_min[lane], ack_fall_max[lane]);
        end
        #(delay_ns);
        ack_bit[lane] = 1'b0;
        last_ack_fall[lane] = cycle;
        fall_dwell[lane] = -1;
        if (request_stamp[lane] == reset_count && hs_target[lane] > 0) begin
          fall_dwell[lane] = lane_dwell[lane];
          fall_settle[lane] = lane_settle[lane];
          fall_stamp[lane] = reset_count;
          fall_cycle[lane] = cycle;
          fall_words[lane] = 0;
        end
        if (hs_target[lane] > 0 && handshakes[lane] == hs_target[lane]) begin
          dwell_from[lane] = cycle + lane_settle[lane];
          dwell_left[lane] = lane_dwell[lane];
          dwell_tag[lane] = lane_tag[lane];
          if (hold_last[lane]) begin
            held_from[lane] = cycle;
            if (release_gap[lane] > 0) valid_from[lane] = cycle + release_gap[lane];
          end
        end
      end
    end

    // Margin port protocol
    always @(posedge mrg_req[lane]) begin
      request_count[lane]++;
      request_rose[lane] = 1'b1;
      if (record_requests[lane]) request_times[lane].push_back(cycle);
      last_req_phase[lane] = int'(mrg_phase[6*lane +: 6]);
      last_req_offset[lane] = int'(mrg_offset[6*lane +: 6]);
      last_req_rise[lane] = cycle;
      if (verbose) $display("%0d lane %0d request %0d/%0d", cycle, lane, last_req_phase[lane], last_req_offset[lane]);
      if (phy_armed && !in_window(lane, last_req_phase[lane], last_req_offset[lane])) begin
        fail($sformatf("lane %0d: request at codes %0d/%0d, in no window started on the lane", lane,
                       last_req_phase[lane], last_req_offset[lane]));
      end
      if (phy_armed && ack_bit[lane] !== 1'b0) begin
        fail($sformatf("lane %0d: mrg_req rose while mrg_ack was still high", lane));
      end
      if (fall_dwell[lane] >= 0 && fall_stamp[lane] == reset_count) begin
        if (fall_words[lane] < fall_dwell[lane] || cycle - fall_cycle[lane] < fall_settle[lane] + fall_dwell[lane]) begin
          fail($sformatf("lane %0d: request %0d cycles and %0d valid words after the last fall of mrg_ack, dwell %0d, settle %0d",
                         lane, cycle - fall_cycle[lane], fall_words[lane], fall_dwell[lane], fall_settle[lane]));
        end
      end
      fall_dwell[lane] = -1;
      request_stamp[lane] = reset_count;
    end

    always @(negedge mrg_req[lane]) begin
      if (phy_armed && ack_bit[lane] !== 1'b1 && phy_rst_n === 1'b1) begin
        fail($sformatf("lane %0d: mrg_req fell before mrg_ack rose, outside a phy reset", lane));
      end
    end
  end

  // The phy_clk side leaves reset after the second edge, so its first request
  // can rise at the third
  int phy_high_edges = 100;

  always @(posedge phy_clk) begin
    if (!phy_rst_n) phy_high_edges = 0;
    else if (phy_high_edges < 100) phy_high_edges++;
  end

  always @(posedge mrg_req) begin
    if (phy_armed && !test_mode && phy_high_edges < 3) begin
      fail($sformatf("mrg_req %04h rose %0d phy_clk edges after phy_rst_n rose", mrg_req, phy_high_edges));
    end
  end

  logic [15:0] req_prev;
  logic [95:0] phase_prev;
  logic [95:0] offset_prev;
  bit codes_known = 1'b0;

  // Codes may change only on the edge that raises mrg_req, and hold while it is high
  always @(posedge phy_clk) begin
    if (phy_armed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit changed;
        bit rose;
        changed = (mrg_phase[6*lane +: 6] !== phase_prev[6*lane +: 6])
                  || (mrg_offset[6*lane +: 6] !== offset_prev[6*lane +: 6]);
        rose = ((req_prev[lane] === 1'b0) && (mrg_req[lane] === 1'b1)) || request_rose[lane];
        request_rose[lane] = 1'b0;
        if (!phy_rst_n && mrg_req[lane] !== 1'b0) begin
          fail($sformatf("lane %0d: mrg_req high during phy reset", lane));
        end
        if (codes_known && changed && !rose) begin
          fail($sformatf("lane %0d: margin codes changed from %0d/%0d to %0d/%0d without a new request (req %b->%b)",
                         lane, phase_prev[6*lane +: 6], offset_prev[6*lane +: 6],
                         mrg_phase[6*lane +: 6], mrg_offset[6*lane +: 6], req_prev[lane], mrg_req[lane]));
        end
      end
      codes_known = 1'b1;
    end else begin
      codes_known = 1'b0;
    end
    req_prev = mrg_req;
    phase_prev = mrg_phase;
    offset_prev = mrg_offset;
  end

  // ---------------------------------------------------------------------
  // Sample driver and forwarding checker
  // ---------------------------------------------------------------------

  logic [31:0] hist_data[LANES][16];
  bit hist_valid[LANES][16];
  bit hist_window[LANES][16];
  bit hist_early[LANES][16];
  bit count_window = 1'b0;
  longint offered_words = 0;
  longint forwarded_words = 0;
  int latency_hits[LANES][16];

  function automatic bit lane_valid_now(input int lane);
    if (hold_last[lane] && held_from[lane] > 0 && cycle + 1 < valid_from[lane]) return 1'b0;
    case (valid_mode[lane])
      0: return 1'b0;
      1: return ((cycle + 1 + valid_phase[lane]) % 17) != 0;
      2: return 1'b1;
      4: return ((cycle + 1 - release_cycle) % 8) == valid_phase[lane];
      default: return $urandom_range(99) < 75;
    endcase
  endfunction

  always @(negedge core_clk) begin
    int slot;
    slot = int'((cycle + 1) % 16);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] data;
      logic [31:0] shadow;
      bit valid;
      int unsigned pick;
      valid = lane_valid_now(lane);
      pick = $urandom;
      if (valid) begin
        fall_words[lane]++;
        data = data_table[lane][pick[7:0]];
        shadow = data ^ mask_table[eye_errors(lane, cur_phase[lane], cur_offset[lane])][pick[13:8]];
        if (dwell_left[lane] > 0 && cycle + 1 >= dwell_from[lane]) begin
          dwell_left[lane]--;
          if (dwell_left[lane] == 0) dwell_end[dwell_tag[lane]] = cycle + 1;
        end
      end else begin
        data = $urandom;
        shadow = $urandom;
      end
      smp_data[32*lane +: 32] = data;
      smp_shadow[32*lane +: 32] = shadow;
      smp_valid[lane] = valid;
      hist_data[lane][slot] = data;
      hist_valid[lane][slot] = valid;
      hist_window[lane][slot] = count_window;
      hist_early[lane][slot] = !test_mode && (!core_rst_n || core_high_run < 2);
      if (count_window && valid) offered_words++;
    end
  end

  // A word sampled at edge n leaves on fwd_* after edge n+3, so it is seen here at edge n+4.
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      core_high_run++;
      core_low_run = 0;
      if (core_high_run == 1) release_cycle = cycle;
    end else begin
      core_low_run++;
      core_high_run = 0;
    end

    // The strip leaves reset at the second edge after core_rst_n rises and the
    // port slices one edge later, so cfg_ready is high from the fourth edge
    if (armed && !test_mode && core_high_run > 0 && core_high_run <= 3 && cfg_ready !== 1'b0) begin
      fail($sformatf("cfg_ready high at edge %0d after core_rst_n rose", core_high_run));
    end
    if (armed && !test_mode && core_high_run == 4 && cfg_ready !== 1'b1) begin
      fail("cfg_ready low at the fourth edge after core_rst_n rose");
    end
    if (armed && core_low_run > 0) begin
      if (cfg_ready !== 1'b0) fail("cfg_ready high during core reset");
      if (rsp_valid !== 1'b0) fail("rsp_valid high during core reset");
    end

    if (armed && cycle > 16) begin
      int slot;
      slot = int'((cycle - 4) % 16);
      for (int lane = 0; lane < LANES; lane++) begin
        logic got_valid;
        logic [31:0] got_data;
        got_valid = fwd_valid[lane];
        got_data = fwd_data[32*lane +: 32];
        if (core_high_run >= 8) begin
          if (got_valid !== hist_valid[lane][slot] || got_data !== hist_data[lane][slot]) begin
            fail($sformatf("lane %0d forward: got valid %b data %08h, expected valid %b data %08h (4 cycles after input)",
                           lane, got_valid, got_data, hist_valid[lane][slot], hist_data[lane][slot]));
          end
        end else if (core_low_run >= 2) begin
          if (got_valid !== 1'b0) fail($sformatf("lane %0d: fwd_valid high during core reset", lane));
        end else if (got_valid === 1'b1) begin
          if (hist_early[lane][slot]) begin
            fail($sformatf("lane %0d: fwd_valid for a word sampled before the core reset ended", lane));
          end else if (!hist_valid[lane][slot] || got_data !== hist_data[lane][slot]) begin
            fail($sformatf("lane %0d: fwd_valid after core reset without a matching word", lane));
          end
        end
        if (got_valid === 1'b1) begin
          if (hist_valid[lane][slot] && got_data === hist_data[lane][slot] && hist_window[lane][slot]) begin
            forwarded_words++;
          end
          for (int delay = 1; delay < 13; delay++) begin
            int past;
            past = int'((cycle - delay) % 16);
            if (hist_valid[lane][past] && hist_data[lane][past] === got_data) latency_hits[lane][delay]++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Packets: CRC, driver and response monitor
  // ---------------------------------------------------------------------

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [31:0] word,
                                             input int bits);
    for (int i = 31; i > 31 - bits; i--) begin
      logic feedback;
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // CRC word over the body and the upper half of the CRC word itself
  function automatic logic [31:0] crc_word(input logic [31:0] body[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (body[i]) crc = crc_update(crc, body[i], 32);
    crc = crc_update(crc, 32'h0, 16);
    return {16'h0000, crc};
  endfunction

  function automatic logic [15:0] crc_remainder(input logic [31:0] packet[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (packet[i]) crc = crc_update(crc, packet[i], 32);
    return crc;
  endfunction

  function automatic logic [31:0] header(input int opcode, input int lane, input int tag, input int index);
    return {opcode[7:0], 4'h0, lane[3:0], tag[7:0], index[7:0]};
  endfunction

  int cfg_gap_percent = 0;
  int rsp_ready_percent = 100;

  // One packet on cfg_*, words held until taken; stops at a core reset
  task automatic drive_packet(input logic [31:0] words[$]);
    int index;
    bit taken;
    index = 0;
    @(negedge core_clk);
    while (index < words.size()) begin
      if (!cfg_valid) begin
        if (cfg_gap_percent > 0 && $urandom_range(99) < cfg_gap_percent) begin
          cfg_data = $urandom;
          cfg_last = $urandom_range(1);
        end else begin
          cfg_valid = 1'b1;
          cfg_data = words[index];
          cfg_last = (index == words.size() - 1);
        end
      end
      @(posedge core_clk);
      taken = cfg_valid && cfg_ready === 1'b1 && core_rst_n;
      if (taken) accept_cycle = cycle;
      if (taken && verbose) $display("%0d cfg %08h%s", cycle, cfg_data, cfg_last ? " last" : "");
      @(negedge core_clk);
      if (!core_rst_n) break;
      if (taken) begin
        index++;
        cfg_valid = 1'b0;
        cfg_data = $urandom;
        cfg_last = $urandom_range(1);
      end
    end
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
  endtask

  // Ready pattern on rsp_*
  always @(negedge core_clk) begin
    rsp_ready = (rsp_ready_percent >= 100) ? 1'b1 : ($urandom_range(99) < rsp_ready_percent);
  end

  logic [31:0] rsp_packet[$];
  longint rsp_first_cycle = 0;
  bit rsp_holding = 1'b0;
  logic [31:0] rsp_held_data;
  logic rsp_held_last;
  logic [31:0] reply_fifo[$];
  int reply_sizes[$];
  int notices_seen = 0;
  int notice_order[$];

  // Scoreboard entries, by measurement tag
  logic [31:0] expected[256][18];
  int exp_lane[256];
  bit exp_started[256];
  bit exp_dead[256];
  bit exp_noticed[256];

  function automatic int reply_length(input logic [7:0] kind);
    case (kind)
      8'h81, 8'h83, 8'h84, 8'h85: return 2;
      8'h82, 8'h86: return 3;
      8'h87: return 20;
      8'hE0, 8'hF0: return 2;
      default: return 0;
    endcase
  endfunction

  task automatic take_notice(input int lane, input int tag);
    if (!exp_started[tag] || exp_lane[tag] != lane) begin
      fail($sformatf("notice for lane %0d tag %0d, which no accepted START produced", lane, tag));
    end else if (exp_dead[tag]) begin
      fail($sformatf("notice for lane %0d tag %0d after the measurement was stopped or reset", lane, tag));
    end else if (exp_noticed[tag]) begin
      fail($sformatf("second notice for lane %0d tag %0d", lane, tag));
    end else begin
      exp_noticed[tag] = 1'b1;
      notice_time[tag] = rsp_first_cycle;
      notice_order.push_back(tag);
      notices_seen++;
    end
  endtask

  task automatic close_response();
    logic [31:0] head;
    int length;
    head = rsp_packet[0];
    length = reply_length(head[31:24]);
    if (verbose) $display("%0d rsp %p", cycle, rsp_packet);
    if (crc_remainder(rsp_packet) != 16'h0000) begin
      fail($sformatf("response %08h: CRC check leaves remainder %04h", head, crc_remainder(rsp_packet)));
    end
    if (rsp_packet[rsp_packet.size() - 1][31:16] != 16'h0000) begin
      fail($sformatf("response %08h: upper half of the CRC word is %04h", head,
                     rsp_packet[rsp_packet.size() - 1][31:16]));
    end
    if (head[23:20] != 4'h0) fail($sformatf("response %08h: reserved header bits set", head));
    if (length == 0) begin
      fail($sformatf("response header %08h has an unknown type", head));
    end else if (length != rsp_packet.size()) begin
      fail($sformatf("response %08h is %0d words, expected %0d", head, rsp_packet.size(), length));
    end
    if (head[31:24] == 8'hF0) begin
      if (head[7:0] != 8'h00) fail($sformatf("notice %08h with nonzero code", head));
      take_notice(int'(head[19:16]), int'(head[15:8]));
    end else begin
      if (head[31:24] != 8'hE0 && head[7:0] != 8'h00) fail($sformatf("response %08h with nonzero code", head));
      foreach (rsp_packet[i]) reply_fifo.push_back(rsp_packet[i]);
      reply_sizes.push_back(rsp_packet.size());
    end
    rsp_packet.delete();
  endtask

  always @(posedge core_clk) begin
    if (verbose && rsp_valid === 1'b1) $display("%0d rsp_data %08h ready %b last %b", cycle, rsp_data, rsp_ready, rsp_last);
    if (!armed || !core_rst_n) begin
      rsp_packet.delete();
      rsp_holding = 1'b0;
    end else begin
      if (rsp_holding) begin
        if (rsp_valid !== 1'b1) begin
          fail("rsp_valid dropped before its word was taken");
        end else if (rsp_data !== rsp_held_data || rsp_last !== rsp_held_last) begin
          fail($sformatf("rsp_data changed from %08h to %08h before it was taken", rsp_held_data, rsp_data));
        end
      end
      rsp_holding = 1'b0;
      if (rsp_valid === 1'b1) begin
        if (rsp_packet.size() == 0 && !rsp_started) rsp_first_cycle = cycle;
        rsp_started = 1'b1;
        if (rsp_ready) begin
          rsp_packet.push_back(rsp_data);
          if (rsp_last === 1'b1) begin
            close_response();
            rsp_started = 1'b0;
          end else if (rsp_packet.size() > 20) begin
            fail("response longer than 20 words without rsp_last");
            rsp_packet.delete();
          end
        end else begin
          rsp_holding = 1'b1;
          rsp_held_data = rsp_data;
          rsp_held_last = rsp_last;
        end
      end else if (rsp_valid !== 1'b0) begin
        fail("rsp_valid unknown");
      end
    end
    if (!core_rst_n) rsp_started = 1'b0;
  end

  // ---------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------

  logic [31:0] reply[$];
  logic [31:0] cfg_mirror[LANES][4];
  logic [31:0] status_word;

  function automatic logic [31:0] cfg_used_bits(input int index);
    case (index)
      0, 1: return 32'h003F_3F3F;
      2: return 32'hFFFF_FFFF;
      default: return 32'h00FF_1FFF;
    endcase
  endfunction

  function automatic logic [31:0] error_header(input int lane, input int opcode, input int code);
    return {8'hE0, 4'h0, lane[3:0], opcode[7:0], code[7:0]};
  endfunction

  task automatic collect_reply(input int timeout_cycles);
    int waited;
    waited = 0;
    while (reply_sizes.size() == 0 && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    reply.delete();
    if (reply_sizes.size() == 0) begin
      fail($sformatf("no response within %0d cycles", timeout_cycles));
      return;
    end
    for (int i = reply_sizes.pop_front(); i > 0; i--) reply.push_back(reply_fifo.pop_front());
  endtask

  function automatic void append_crc(ref logic [31:0] packet[$]);
    packet.push_back(crc_word(packet));
  endfunction

  task automatic expect_reply(input logic [31:0] head, input int length, input string what);
    if (reply.size() == 0) return;
    if (reply[0] !== head || reply.size() != length) begin
      fail($sformatf("%s: response %08h (%0d words), expected %08h (%0d words)", what, reply[0],
                     reply.size(), head, length));
    end
  endtask

  function automatic longint limit_of(input int lane);
    longint mantissa;
    longint dwell;
    longint sweeps;
    mantissa = cfg_mirror[lane][3][7:0];
    sweeps = cfg_mirror[lane][3][23:16];
    dwell = cfg_mirror[lane][2][15:0];
    return (mantissa * 32 * dwell * sweeps) >> cfg_mirror[lane][3][12:8];
  endfunction

  // Refusal code for a START on an idle lane, from the written configuration
  function automatic int start_code(input int lane);
    int phase_count;
    int offset_count;
    phase_count = cfg_mirror[lane][0][21:16];
    offset_count = cfg_mirror[lane][1][21:16];
    if (phase_count < 1 || phase_count > 32 || offset_count < 1 || offset_count > 32
        || cfg_mirror[lane][2][15:0] == 0 || cfg_mirror[lane][3][23:16] == 0) return 4;
    if (cfg_mirror[lane][0][5:0] + cfg_mirror[lane][0][13:8] * (phase_count - 1) > 63) return 5;
    if (cfg_mirror[lane][1][5:0] + cfg_mirror[lane][1][13:8] * (offset_count - 1) > 63) return 5;
    if (limit_of(lane) >= 65535) return 6;
    return 0;
  endfunction

  // Expected READ_RESULT payload of a measurement from the configuration and the PHY eye
  task automatic predict_now(input int lane, input int tag);
    int phase_start;
    int phase_step;
    int phase_count;
    int offset_start;
    int offset_step;
    int offset_count;
    int dwell;
    int sweeps;
    longint limit;
    bit pass[32][32];
    int left[32];
    int right[32];
    bit open[32];
    int centre_step;
    int centre_row;
    int height;
    int width;
    int area;
    int centre_trans;
    logic [15:0] entry[32];

    phase_start = cfg_mirror[lane][0][5:0];
    phase_step = cfg_mirror[lane][0][13:8];
    phase_count = cfg_mirror[lane][0][21:16];
    offset_start = cfg_mirror[lane][1][5:0];
    offset_step = cfg_mirror[lane][1][13:8];
    offset_count = cfg_mirror[lane][1][21:16];
    dwell = cfg_mirror[lane][2][15:0];
    sweeps = cfg_mirror[lane][3][23:16];
    limit = limit_of(lane);

    for (int row = 0; row < grid_size; row++) begin
      for (int step = 0; step < grid_size; step++) begin
        int errors;
        int count;
        errors = eye_errors(lane, phase_start + step * phase_step, offset_start + row * offset_step);
        count = sat16(longint'(sat16(longint'(dwell) * errors)) * sweeps);
        pass[row][step] = (row < offset_count) && (step < phase_count) && (count <= limit);
      end
    end

    centre_step = phase_count >> 1;
    centre_row = offset_count >> 1;
    for (int row = 0; row < grid_size; row++) begin
      open[row] = pass[row][centre_step];
      left[row] = centre_step;
      right[row] = centre_step;
      if (open[row]) begin
        while (left[row] > 0 && pass[row][left[row] - 1]) left[row]--;
        while (right[row] < 31 && pass[row][right[row] + 1]) right[row]++;
        entry[row] = {1'b1, 2'b00, right[row][4:0], 3'b000, left[row][4:0]};
      end else begin
        entry[row] = 16'h0000;
      end
    end

    height = 0;
    area = 0;
    width = 0;
    if (open[centre_row]) begin
      width = right[centre_row] - left[centre_row] + 1;
      for (int row = centre_row; row < grid_size && open[row]; row++) begin
        height++;
        area += right[row] - left[row] + 1;
      end
      for (int row = centre_row - 1; row >= 0 && open[row]; row--) begin
        height++;
        area += right[row] - left[row] + 1;
      end
    end
    centre_trans = sat16(longint'(sat16(longint'(dwell) * lane_trans[lane])) * sweeps);

    expected[tag][0] = {10'h0, width[5:0], 2'h0, height[5:0], tag[7:0]};
    expected[tag][1] = {centre_trans[15:0], 5'h0, area[10:0]};
    for (int k = 0; k < grid_size / 2; k++) expected[tag][2 + k] = {entry[2*k + 1], entry[2*k]};
    exp_lane[tag] = lane;
    exp_started[tag] = 1'b1;
    exp_dead[tag] = 1'b0;
    exp_noticed[tag] = 1'b0;
    dwell_end[tag] = 0;
    notice_time[tag] = 0;

    window_phase[lane][1] = window_phase[lane][0];
    window_offset[lane][1] = window_offset[lane][0];
    window_phase[lane][0] = cfg_mirror[lane][0];
    window_offset[lane][0] = cfg_mirror[lane][1];
    hs_target[lane] = phase_count * offset_count * sweeps;
    handshakes[lane] = 0;
    lane_tag[lane] = tag;
    lane_settle[lane] = cfg_mirror[lane][2][31:16];
    lane_dwell[lane] = dwell;
    dwell_left[lane] = 0;
  endtask

  // Each task call is inlined where it stands when the bench is verilated, so
  // every packet exchange runs in one service process and the calls only post to it.
  localparam int OP_SEND = 0;
  localparam int OP_GET = 1;
  localparam int OP_RAW = 2;
  localparam int OP_BODY = 3;
  localparam int OP_WRITE_CFG = 4;
  localparam int OP_READ_CFG = 5;
  localparam int OP_READ_STATUS = 6;
  localparam int OP_START = 7;
  localparam int OP_STOP = 8;
  localparam int OP_CLEAR = 9;
  localparam int OP_RESULT = 10;
  localparam int OP_NOTDONE = 11;
  localparam int OP_PREDICT = 12;

  bit call_busy = 1'b0;
  int call_op;
  int call_lane;
  int call_index;
  int call_tag;
  int call_code;
  logic [31:0] call_data;
  logic [31:0] call_packet[$];
  int call_outcome;

  task automatic call(input int op);
    call_op = op;
    call_busy = 1'b1;
    wait (call_busy == 1'b0);
  endtask

  initial begin
    logic [31:0] packet[$];
    int tag;
    forever begin
      bit do_send;
      bit do_get;
      bit do_predict;
      wait (call_busy == 1'b1);
      do_send = 1'b1;
      do_get = 1'b1;
      do_predict = 1'b0;
      tag = $urandom_range(255);
      packet.delete();

      case (call_op)
        OP_SEND: begin
          packet = call_packet;
          do_get = 1'b0;
        end
        OP_GET: do_send = 1'b0;
        OP_RAW: packet = call_packet;
        OP_BODY: packet = call_packet;
        OP_WRITE_CFG: packet = '{header(1, call_lane, tag, call_index), call_data};
        OP_READ_CFG: packet = '{header(2, call_lane, tag, call_index)};
        OP_READ_STATUS: packet = '{header(6, call_lane, tag, 0)};
        OP_START: packet = '{header(3, call_lane, call_tag, 0)};
        OP_STOP: packet = '{header(4, call_lane, tag, 0)};
        OP_CLEAR: packet = '{header(5, call_lane, tag, 0)};
        OP_RESULT: packet = '{header(7, call_lane, call_tag, 0)};
        OP_NOTDONE: packet = '{header(7, call_lane, 0, 0)};
        default: begin
          do_send = 1'b0;
          do_get = 1'b0;
        end
      endcase
      if (call_op != OP_SEND && call_op != OP_RAW && call_op != OP_GET) append_crc(packet);

      if (call_op == OP_START) begin
        window_phase[call_lane][2] = cfg_mirror[call_lane][0];
        window_offset[call_lane][2] = cfg_mirror[call_lane][1];
      end

      if (do_send) begin
        if (do_get && reply_sizes.size() != 0) begin
          fail($sformatf("response %08h arrived with no command outstanding", reply_fifo[0]));
          reply_sizes.delete();
          reply_fifo.delete();
        end
        drive_packet(packet);
      end
      if (do_get) collect_reply(4000);

      case (call_op)
        OP_WRITE_CFG: begin
          expect_reply(header(8'h81, call_lane, tag, 0), 2, $sformatf("WRITE_CFG lane %0d index %0d", call_lane,
                                                                   call_index));
          cfg_mirror[call_lane][call_index] = call_data & cfg_used_bits(call_index);
        end
        OP_READ_CFG: begin
          expect_reply(header(8'h82, call_lane, tag, 0), 3, $sformatf("READ_CFG lane %0d index %0d", call_lane,
                                                                   call_index));
          if (reply.size() == 3 && reply[1] !== cfg_mirror[call_lane][call_index]) begin
            fail($sformatf("READ_CFG lane %0d index %0d: read %08h, expected %08h", call_lane, call_index, reply[1],
                           cfg_mirror[call_lane][call_index]));
          end
        end
        OP_READ_STATUS: begin
          expect_reply(header(8'h86, call_lane, tag, 0), 3, $sformatf("READ_STATUS lane %0d", call_lane));
          status_word = (reply.size() == 3) ? reply[1] : 32'hFFFF_FFFF;
        end
        OP_START: begin
          // call_code -1 takes the refusal from the configuration, -2 accepts ACK or BUSY
          if (call_code == -1) call_code = start_code(call_lane);
          call_outcome = 2;
          if (reply.size() > 0 && reply[0] == header(8'h83, call_lane, call_tag, 0)) call_outcome = 0;
          if (reply.size() > 0 && reply[0] == error_header(call_lane, 3, 3)) call_outcome = 1;
          if (call_code == -2) begin
            if (call_outcome == 2) fail($sformatf("START lane %0d: response %08h, expected ACK or BUSY", call_lane,
                                                  reply.size() > 0 ? reply[0] : 32'h0));
          end else if (call_code == 0) begin
            expect_reply(header(8'h83, call_lane, call_tag, 0), 2, $sformatf("START lane %0d tag %0d", call_lane,
                                                                            call_tag));
          end else begin
            expect_reply(error_header(call_lane, 3, call_code), 2, $sformatf("refused START lane %0d", call_lane));
          end
          do_predict = (call_outcome == 0);
        end
        OP_STOP: begin
          expect_reply(header(8'h84, call_lane, tag, 0), 2, $sformatf("STOP lane %0d", call_lane));

          // Once every point has been acknowledged the lane may already be copying, and a STOP then does nothing
          if (hs_target[call_lane] > 0 && handshakes[call_lane] < hs_target[call_lane]) begin
            exp_dead[lane_tag[call_lane]] = 1'b1;
          end
          hs_target[call_lane] = 0;
          fall_dwell[call_lane] = -1;
        end
        OP_CLEAR: begin
          if (call_code == 0) expect_reply(header(8'h85, call_lane, tag, 0), 2, $sformatf("CLEAR lane %0d", call_lane));
          else expect_reply(error_header(call_lane, 5, call_code), 2, $sformatf("refused CLEAR lane %0d", call_lane));
        end
        OP_RESULT: begin
          expect_reply(header(8'h87, call_lane, call_tag, 0), 20, $sformatf("READ_RESULT lane %0d tag %0d",
                                                                          call_lane, call_tag));
          if (reply.size() == 20) begin
            for (int i = 0; i < result_words; i++) begin
              if (reply[1 + i] !== expected[call_tag][i]) begin
                fail($sformatf("READ_RESULT lane %0d tag %0d word %0d: read %08h, expected %08h", call_lane,
                               call_tag, i, reply[1 + i], expected[call_tag][i]));
              end
            end
          end
        end
        OP_NOTDONE: begin
          expect_reply(error_header(call_lane, 7, 7), 2, $sformatf("READ_RESULT lane %0d without results",
                                                                   call_lane));
        end
        OP_PREDICT: do_predict = 1'b1;
        default: ;
      endcase
      if (do_predict) predict_now(call_lane, call_tag);
      call_busy = 1'b0;
    end
  end

  task automatic send_packet(input logic [31:0] words[$]);
    call_packet = words;
    call(OP_SEND);
  endtask

  task automatic get_reply();
    call(OP_GET);
  endtask

  task automatic transact_raw(input logic [31:0] packet[$]);
    call_packet = packet;
    call(OP_RAW);
  endtask

  task automatic transact(input logic [31:0] body[$]);
    call_packet = body;
    call(OP_BODY);
  endtask

  task automatic write_cfg(input int lane, input int index, input logic [31:0] data);
    call_lane = lane;
    call_index = index;
    call_data = data;
    call(OP_WRITE_CFG);
  endtask

  task automatic read_cfg_check(input int lane, input int index);
    call_lane = lane;
    call_index = index;
    call(OP_READ_CFG);
  endtask

  task automatic read_status(input int lane);
    call_lane = lane;
    call(OP_READ_STATUS);
  endtask

  // START with the refusal code it must get (-1: from the configuration)
  task automatic start(input int lane, input int tag, input int code);
    call_lane = lane;
    call_tag = tag;
    call_code = code;
    call(OP_START);
  endtask

  task automatic predict(input int lane, input int tag);
    call_lane = lane;
    call_tag = tag;
    call(OP_PREDICT);
  endtask

  task automatic stop(input int lane);
    call_lane = lane;
    call(OP_STOP);
  endtask

  task automatic clear(input int lane, input int code);
    call_lane = lane;
    call_code = code;
    call(OP_CLEAR);
  endtask

  task automatic check_result(input int lane, input int tag);
    call_lane = lane;
    call_tag = tag;
    call(OP_RESULT);
  endtask

  task automatic expect_notdone(input int lane);
    call_lane = lane;
    call(OP_NOTDONE);
  endtask

  task automatic configure(input int lane, input int phase_start, input int phase_step, input int phase_count,
                           input int offset_start, input int offset_step, input int offset_count,
                           input int settle, input int dwell, input int mantissa, input int exponent,
                           input int sweeps);
    logic [31:0] words[4];
    words[0] = {10'h0, phase_count[5:0], 2'h0, phase_step[5:0], 2'h0, phase_start[5:0]};
    words[1] = {10'h0, offset_count[5:0], 2'h0, offset_step[5:0], 2'h0, offset_start[5:0]};
    words[2] = {settle[15:0], dwell[15:0]};
    words[3] = {8'h0, sweeps[7:0], 3'h0, exponent[4:0], mantissa[7:0]};
    for (int index = 0; index < 4; index++) write_cfg(lane, index, words[index]);
  endtask

  task automatic wait_notice(input int tag, input int timeout_cycles);
    longint deadline;
    deadline = cycle + timeout_cycles;
    while (!exp_noticed[tag] && cycle < deadline) @(posedge core_clk);
    if (!exp_noticed[tag]) fail($sformatf("no notice for tag %0d (lane %0d) within %0d cycles", tag,
                                          exp_lane[tag], timeout_cycles));
  endtask

  task automatic wait_idle(input int lane, input int timeout_cycles);
    longint deadline;
    deadline = cycle + timeout_cycles;
    read_status(lane);
    while (status_word[1:0] != 2'd0 && cycle < deadline) begin
      repeat (20) @(posedge core_clk);
      read_status(lane);
    end
    if (status_word[1:0] != 2'd0) fail($sformatf("lane %0d not idle after %0d cycles (status %08h)", lane,
                                                 timeout_cycles, status_word));
  endtask

  task automatic wait_all_idle();
    repeat (520) @(posedge core_clk);
    for (int lane = 0; lane < lane_count; lane++) wait_idle(lane, 3000);
  endtask

  // One complete measurement: start, notice, results
  task automatic measure(input int lane, input int tag);
    start(lane, tag, 0);
    wait_notice(tag, 400000);
    check_result(lane, tag);
  endtask

  // Starts as soon as the lane takes it; a lane still measuring or copying answers BUSY
  task automatic start_when_idle(input int lane, input int tag, output int refusals);
    refusals = 0;
    call_outcome = 1;
    while (call_outcome == 1 && refusals < 5000) begin
      start(lane, tag, -2);
      if (call_outcome == 1) refusals++;
    end
    if (call_outcome != 0) fail($sformatf("START lane %0d not taken after %0d refusals", lane, refusals));
  endtask

  int tag_next = 1;

  function automatic int new_tag();
    tag_next = (tag_next % 255) + 1;
    return tag_next;
  endfunction

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // Core reset that falls at a chosen time after a rising edge and lasts a whole number of cycles
  task automatic core_reset(input int cycles, input real after_edge_ns);
    @(posedge core_clk);
    #(after_edge_ns);
    core_rst_n = 1'b0;
    reset_count++;
    #0.01;
    if (armed && cfg_ready !== 1'b0) fail("cfg_ready did not fall at once with core_rst_n");
    if (armed && rsp_valid !== 1'b0) fail("rsp_valid did not fall at once with core_rst_n");
    #(cycles * core_period - 0.01);
    core_rst_n = 1'b1;
    reply_sizes.delete();
    reply_fifo.delete();
    armed = 1'b1;
  endtask

  task automatic phy_reset(input int cycles, input real after_edge_ns);
    @(posedge phy_clk);
    #(after_edge_ns);
    phy_rst_n = 1'b0;
    reset_count++;
    #0.01;
    if (phy_armed && mrg_req !== 16'h0) fail($sformatf("mrg_req %04h did not fall at once with phy_rst_n", mrg_req));
    #(cycles * phy_period - 0.01);
    phy_rst_n = 1'b1;
    phy_armed = 1'b1;
    phy_active = 1'b1;
  endtask

  // Both resets together from power-up; each lasts its own minimum unless asked longer
  task automatic power_up(input int core_cycles, input int phy_cycles);
    #2;
    fork
      core_reset(core_cycles, core_period / 2.0);
      phy_reset(phy_cycles, phy_period / 2.0);
    join
    armed = 1'b1;
    phy_armed = 1'b1;
    phy_active = 1'b1;
  endtask

  // Marks every running measurement as aborted (core reset)
  task automatic abort_all();
    for (int lane = 0; lane < lane_count; lane++) begin
      if (hs_target[lane] > 0 && !exp_noticed[lane_tag[lane]]) exp_dead[lane_tag[lane]] = 1'b1;
      hs_target[lane] = 0;
      dwell_left[lane] = 0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Setup
  // ---------------------------------------------------------------------

  task automatic setup_lanes();
    build_mask_table();
    for (int lane = 0; lane < lane_count; lane++) begin
      set_lane_data(lane, 2 * $urandom_range(1, 15), $urandom_range(1));
      set_eye(lane, $urandom_range(8, 56), $urandom_range(8, 56), $urandom_range(0, 6), $urandom_range(0, 6));
      set_phy_delays(lane, 1.0, 12.0, 1.0, 12.0);
      next_rise[lane] = -1.0;
      next_fall[lane] = -1.0;
      keep_withdrawn[lane] = $urandom_range(1);
      valid_mode[lane] = 1;
      valid_phase[lane] = $urandom_range(16);
      hold_last[lane] = 1'b0;
      held_from[lane] = 0;
      valid_from[lane] = 0;
      release_gap[lane] = 0;
      cur_phase[lane] = 0;
      cur_offset[lane] = 0;
      handshakes[lane] = 0;
      request_count[lane] = 0;
      record_requests[lane] = 1'b0;
      request_rose[lane] = 1'b0;
      fall_dwell[lane] = -1;
      fall_words[lane] = 0;
      hs_target[lane] = 0;
      dwell_left[lane] = 0;
      dwell_from[lane] = 0;
      for (int index = 0; index < 4; index++) cfg_mirror[lane][index] = '0;
      for (int age = 0; age < 3; age++) begin
        window_phase[lane][age] = '0;
        window_offset[lane][age] = '0;
      end
      for (int slot = 0; slot < grid_size / 2; slot++) begin
        hist_valid[lane][slot] = 1'b0;
        hist_data[lane][slot] = '0;
        hist_window[lane][slot] = 1'b0;
        latency_hits[lane][slot] = 0;
      end
    end
    for (int tag = 0; tag < tag_count; tag++) begin
      exp_started[tag] = 1'b0;
      exp_dead[tag] = 1'b0;
      exp_noticed[tag] = 1'b0;
      exp_lane[tag] = -1;
    end
  endtask

  // Clocks, the phy_clk phase drawn from the seed
  real phy_start = 1.0;
  bit clocks_set = 1'b0;

  initial begin
    wait (clocks_set);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_set);
    #(phy_start);
    forever #(phy_period / 2.0) phy_clk = ~phy_clk;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("case_file=%s", case_file));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    setup_lanes();
    phy_start = random_ns(0.1, phy_period);
    clocks_set = 1'b1;
    $display("lme_tb: test %s, seed %0d, core_clk %0.5f ns, phy_clk %0.4f ns", test_name, seed, core_period,
             phy_period);
    case (test_name)
      "workload": test_workload();
      "packets": test_packets();
      "starts": test_starts();
      "descriptor": test_descriptor();
      "latency": test_latency();
      "saturate": test_saturate();
      "core_reset": test_core_reset();
      "phy_reset": test_phy_reset();
      "reset_min": test_reset_min();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    if (reply_sizes.size() != 0) fail($sformatf("response %08h arrived with no command outstanding", reply_fifo[0]));
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    if (test_name == "workload") watchdog_us = 400.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // ---------------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------------

  // Answer to a packet that must be refused whole
  task automatic expect_refusal(input logic [31:0] packet[$], input logic [31:0] head, input string what);
    transact_raw(packet);
    expect_reply(head, 2, what);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Waits until the lane's current measurement has acknowledged its last point
  task automatic wait_last_point(input int lane, input int timeout_cycles);
    longint deadline;
    deadline = cycle + timeout_cycles;
    while (!(hs_target[lane] > 0 && handshakes[lane] >= hs_target[lane] && ack_bit[lane] == 1'b0)
           && cycle < deadline) begin
      @(posedge core_clk);
    end
    if (cycle >= deadline) fail($sformatf("lane %0d: last point not reached within %0d cycles", lane, timeout_cycles));
  endtask


  // Holds back the words of a lane's last point from the fall of its mrg_ack,
  // for gap cycles, or with gap 0 until release_lane lets them through
  task automatic hold_last_point(input int lane, input int gap);
    hold_last[lane] = 1'b1;
    held_from[lane] = 0;
    valid_from[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
    release_gap[lane] = gap;
  endtask

  task automatic wait_held(input int lane, input int timeout_cycles);
    longint deadline;
    deadline = cycle + timeout_cycles;
    while (held_from[lane] == 0 && cycle < deadline) @(posedge core_clk);
    if (held_from[lane] == 0) fail($sformatf("lane %0d: last point not reached within %0d cycles", lane,
                                             timeout_cycles));
  endtask

  // The point completes at most four phy_clk edges and a synchroniser after
  // mrg_ack falls, so a word let through 24 cycles after the fall is counted.
  task automatic release_lane(input int lane, input longint at);
    if (held_from[lane] == 0 || at < held_from[lane] + 24 || at <= cycle + 1) begin
      fail($sformatf("bench: lane %0d released at cycle %0d, its mrg_ack fell at %0d", lane, at, held_from[lane]));
    end
    valid_from[lane] = at;
  endtask

  // First cycle from the given one that starts a round of four slots after the last core reset
  function automatic longint slot_round(input longint from);
    return from + (8 - (from - release_cycle) % 8) % 8;
  endfunction

  // ---------------------------------------------------------------------
  // packets: stream protocol, CRC, malformed packets, configuration, status
  // ---------------------------------------------------------------------

  task automatic test_packets();
    logic [31:0] body[$];
    logic [31:0] packet[$];
    logic [31:0] word;
    int position;
    int bad_index[4];
    int lane;
    int index;
    int tag;
    longint released;

    power_up(16, 8);
    cfg_gap_percent = 25;
    rsp_ready_percent = 60;

    // Reset values read as zero
    for (lane = 0; lane < lane_count; lane += 5) begin
      for (index = 0; index < 4; index++) read_cfg_check(lane, index);
    end

    // Configuration write and read back, unused bits dropped
    repeat (24) begin
      lane = $urandom_range(15);
      index = $urandom_range(3);
      write_cfg(lane, index, $urandom);
      read_cfg_check(lane, index);
    end
    for (lane = 0; lane < lane_count; lane++) begin
      for (index = 0; index < 4; index++) read_cfg_check(lane, index);
    end

    // A bad CRC is refused whatever the packet holds, and nothing is written
    for (int flip = 0; flip < 3; flip++) begin
      packet = '{header(1, 4, 9, 2), 32'h1234_5678};
      append_crc(packet);
      position = $urandom_range(flip == 2 ? 15 : 31);
      word = packet[flip];
      word[position] = !word[position];
      packet[flip] = word;
      expect_refusal(packet, error_header(0, 0, 1), "WRITE_CFG with a flipped bit");
    end
    packet = '{header(8'h3C, 2, 0, 7), 32'h0};
    append_crc(packet);
    word = packet[1] ^ 32'h0001_0000;
    packet[1] = word;
    expect_refusal(packet, error_header(0, 0, 1), "malformed packet with a bad CRC");
    read_cfg_check(4, 2);

    // All-zero packets: the preset catches the lone zero word, and opcode 0 is illegal
    expect_refusal('{32'h0}, error_header(0, 0, 1), "single all-zero word");
    expect_refusal('{32'h0, 32'h0}, error_header(0, 0, 1), "two all-zero words");
    packet = '{32'h0};
    append_crc(packet);
    expect_refusal(packet, error_header(0, 0, 2), "opcode 0 with a good CRC");

    // Unknown opcodes, bad index, reserved bits
    for (int i = 0; i < 4; i++) begin
      logic [7:0] opcodes[4];
      opcodes = '{8'h08, 8'h80, 8'hFF, 8'h3F};
      lane = $urandom_range(15);
      packet = '{header(opcodes[i], lane, 5, 0)};
      append_crc(packet);
      expect_refusal(packet, error_header(lane, opcodes[i], 2), $sformatf("opcode %02h", opcodes[i]));
    end
    bad_index = '{4, 7, 128, 255};
    for (int i = 0; i < 4; i++) begin
      packet = '{header(1, 3, 1, bad_index[i]), 32'hFFFF_FFFF};
      append_crc(packet);
      expect_refusal(packet, error_header(3, 1, 2), $sformatf("WRITE_CFG index %0d", bad_index[i]));
      packet = '{header(2, 3, 1, bad_index[i])};
      append_crc(packet);
      expect_refusal(packet, error_header(3, 2, 2), $sformatf("READ_CFG index %0d", bad_index[i]));
    end
    for (int reserved = 1; reserved < grid_size / 2; reserved <<= 1) begin
      packet = '{header(1, 3, 1, 0) | (reserved << 20), 32'hFFFF_FFFF};
      append_crc(packet);
      expect_refusal(packet, error_header(3, 1, 2), $sformatf("reserved header bits %01h", reserved));
    end
    read_cfg_check(3, 0);

    // Truncated and overlong packets
    packet = '{header(1, 6, 0, 1)};
    append_crc(packet);
    expect_refusal(packet, error_header(6, 1, 2), "WRITE_CFG without its data word");
    packet = '{header(1, 6, 0, 1), 32'h1111_1111, 32'h2222_2222};
    append_crc(packet);
    expect_refusal(packet, error_header(6, 1, 2), "WRITE_CFG with two data words");
    packet = '{header(1, 6, 0, 1), 32'h1111_1111, 32'h2222_2222, 32'h3333_3333};
    append_crc(packet);
    expect_refusal(packet, error_header(6, 1, 2), "WRITE_CFG with three data words");
    read_cfg_check(6, 1);
    packet = '{header(2, 6, 0, 1), 32'h0};
    append_crc(packet);
    expect_refusal(packet, error_header(6, 2, 2), "READ_CFG with an extra word");
    packet = '{header(6, 6, 0, 0), 32'h0};
    append_crc(packet);
    expect_refusal(packet, error_header(6, 6, 2), "READ_STATUS with an extra word");
    packet = '{header(7, 6, 0, 0), 32'h0, 32'h0};
    append_crc(packet);
    expect_refusal(packet, error_header(6, 7, 2), "READ_RESULT with extra words");

    // Lanes finish their clear after reset; status then reads idle
    wait_all_idle();
    for (lane = 0; lane < lane_count; lane++) begin
      read_status(lane);
      if (status_word[2:0] != 3'b000 || status_word[31:16] != 16'h0) begin
        fail($sformatf("READ_STATUS lane %0d after reset: %08h, expected idle, not done, no stalls", lane,
                       status_word));
      end
    end

    // A refused START and an overlong START change nothing
    configure(6, 10, 1, 3, 10, 1, 3, 2, 8, 1, 3, 1);
    packet = '{header(3, 6, 77, 0), 32'h0};
    append_crc(packet);
    expect_refusal(packet, error_header(6, 3, 2), "START with an extra word");
    read_status(6);
    if (status_word[1:0] != 2'd0) fail($sformatf("lane 6 left idle after a malformed START (%08h)", status_word));
    expect_notdone(6);

    // STOP and CLEAR on idle lanes
    stop(11);
    read_status(11);
    if (status_word[1:0] != 2'd0) fail($sformatf("STOP on an idle lane changed its state (%08h)", status_word));
    clear(12, 0);
    read_status(12);
    if (status_word[1:0] != 2'd3) fail($sformatf("lane 12 not clearing after CLEAR (%08h)", status_word));
    start(12, new_tag(), 3);
    wait_idle(12, 2000);
    clear_each_lane();

    // Commands queued behind held responses come back in order
    for (lane = 0; lane < 3; lane++) write_cfg_quiet(lane);
    rsp_ready_percent = 0;
    fork
      begin
        for (lane = 0; lane < 3; lane++) begin
          packet = '{header(2, lane, 40 + lane, 0)};
          append_crc(packet);
          send_packet(packet);
        end
      end
      begin
        wait_cycles(80);
        rsp_ready_percent = 50;
      end
    join
    for (lane = 0; lane < 3; lane++) begin
      get_reply();
      expect_reply(header(8'h82, lane, 40 + lane, 0), 3, "queued READ_CFG");
      if (reply.size() == 3 && reply[1] !== cfg_mirror[lane][0]) begin
        fail($sformatf("queued READ_CFG lane %0d read %08h, expected %08h", lane, reply[1], cfg_mirror[lane][0]));
      end
    end

    // Mixed packets back to back while their responses are held
    cfg_gap_percent = 0;
    rsp_ready_percent = 0;
    packet = '{header(1, 7, 81, 1), 32'h0023_0405};
    append_crc(packet);
    fork
      begin
        send_packet(packet);
        packet = '{header(2, 7, 82, 1)};
        append_crc(packet);
        send_packet(packet);
        packet = '{header(6, 13, 83, 0)};
        append_crc(packet);
        send_packet(packet);
        packet = '{header(2, 2, 84, 3)};
        append_crc(packet);
        send_packet(packet);
      end
      begin
        wait_cycles(40);
        rsp_ready_percent = 70;
      end
    join
    cfg_mirror[7][1] = 32'h0023_0405;
    get_reply();
    expect_reply(header(8'h81, 7, 81, 0), 2, "WRITE_CFG back to back");
    get_reply();
    expect_reply(header(8'h82, 7, 82, 0), 3, "READ_CFG back to back");
    if (reply.size() == 3 && reply[1] !== cfg_mirror[7][1]) fail($sformatf("READ_CFG back to back read %08h", reply[1]));
    get_reply();
    expect_reply(header(8'h86, 13, 83, 0), 3, "READ_STATUS back to back");
    get_reply();
    expect_reply(header(8'h82, 2, 84, 0), 3, "second READ_CFG back to back");
    if (reply.size() == 3 && reply[1] !== cfg_mirror[2][3]) fail($sformatf("READ_CFG lane 2 back to back read %08h", reply[1]));

    // A response waits while the queue is full: six READ_CFG packets back to
    // back while the stream is held are twelve response words, more than the
    // output stage and the four-entry queue take, so the fourth response must
    // wait for room. The sixth packet is then not taken before the stream is
    // let go, and every response comes back whole and in order.
    rsp_ready_percent = 0;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          packet = '{header(2, 2 * i + 1, 90 + i, i % 4)};
          append_crc(packet);
          send_packet(packet);
        end
      end
      begin
        wait_cycles(150);
        released = cycle;
        rsp_ready_percent = 70;
      end
    join
    if (accept_cycle <= released) begin
      fail($sformatf("sixth READ_CFG behind a full queue taken at cycle %0d, before the stream was let go at %0d",
                     accept_cycle, released));
    end
    for (int i = 0; i < 6; i++) begin
      get_reply();
      expect_reply(header(8'h82, 2 * i + 1, 90 + i, 0), 3, $sformatf("READ_CFG %0d of 6 behind a full queue", i + 1));
      if (reply.size() == 3 && reply[1] !== cfg_mirror[2 * i + 1][i % 4]) begin
        fail($sformatf("READ_CFG %0d of 6 behind a full queue (lane %0d index %0d) read %08h, expected %08h", i + 1,
                       2 * i + 1, i % 4, reply[1], cfg_mirror[2 * i + 1][i % 4]));
      end
    end

    // Notice and results under back-pressure
    set_eye(6, 11, 11, 0, 0);
    rsp_ready_percent = 35;
    tag = new_tag();
    measure(6, tag);
    read_status(6);
    if (status_word[2:0] != 3'b100 || status_word[15:8] != tag[7:0]) begin
      fail($sformatf("READ_STATUS lane 6 after results: %08h, expected idle, done, tag %0d", status_word, tag));
    end
    rsp_ready_percent = 100;
    cfg_gap_percent = 0;

    notice_pair(9, 6, tag);
    notice_pair(9, -1, 0);
  endtask

  // A lane finishes twice while the response stream is held. With a long
  // command response on the stream when the first notice is raised (results of
  // held_lane), that notice is still waiting when the second comes, and one
  // notice names the newer measurement. With the stream idle, the first notice
  // has started and both are sent, older first. The second measurement starts
  // during the first one's copy, and the stream is let go well after its
  // results must be ready.
  task automatic notice_pair(input int lane, input int held_lane, input int held_tag);
    bit busy;
    int first;
    int second;
    int refusals;
    longint deadline;

    busy = held_lane >= 0;
    wait_idle(lane, 3000);
    set_phy_delays(lane, 3.0, 3.0, 3.0, 3.0);
    set_eye(lane, 30, 30, 4, 4);
    configure(lane, 29, 1, 2, 30, 1, 1, 0, 24, 1, 5, 1);
    first = new_tag();
    start(lane, first, 0);
    wait_last_point(lane, 20000);
    second = new_tag();
    start_when_idle(lane, second, refusals);
    rsp_ready_percent = 0;
    fork
      if (busy) check_result(held_lane, held_tag);
      begin
        deadline = cycle + 20000;
        while (!(dwell_end[second] != 0 && cycle >= dwell_end[second] + 1500) && cycle < deadline) begin
          @(posedge core_clk);
        end
        if (dwell_end[second] == 0) fail($sformatf("bench: lane %0d second measurement did not end", lane));
        rsp_ready_percent = 100;
      end
    join
    wait_notice(second, 4000);
    if (busy) begin
      wait_cycles(200);
      if (exp_noticed[first]) fail($sformatf("lane %0d: two notices for a notice still waiting", lane));
    end else begin
      wait_notice(first, 200);
      if (notice_time[first] >= notice_time[second]) begin
        fail($sformatf("lane %0d: notice of tag %0d at %0d, of the older tag %0d at %0d", lane, second,
                       notice_time[second], first, notice_time[first]));
      end
    end
    check_result(lane, second);
  endtask

  // CLEAR reaches its own lane and no other: lanes of each quad are cleared in
  // turn, and the lanes not yet cleared must still be idle
  task automatic clear_each_lane();
    wait_all_idle();
    for (int lane = 0; lane < lane_count; lane++) begin
      clear(lane, 0);
      for (int other = lane; other < 4 * (lane / 4 + 1); other++) begin
        read_status(other);
        if (status_word[1:0] != ((other == lane) ? 2'd3 : 2'd0)) begin
          fail($sformatf("CLEAR of lane %0d: lane %0d status %08h", lane, other, status_word));
        end
      end
    end
    wait_all_idle();
  endtask

  task automatic write_cfg_quiet(input int lane);
    write_cfg(lane, 0, $urandom);
  endtask

  // ---------------------------------------------------------------------
  // starts: refusals in order, code limits, STOP and CLEAR
  // ---------------------------------------------------------------------

  // A START that must be taken, then stopped at once on a spare lane
  task automatic start_and_stop(input int lane);
    start(lane, new_tag(), 0);
    stop(lane);
  endtask

  task automatic window_case(input int lane, input int axis, input int first, input int step, input int count,
                             input int code);
    configure(lane, 10, 1, 2, 10, 1, 2, 0, 4, 1, 3, 1);
    if (axis == 0) write_cfg(lane, 0, {10'h0, count[5:0], 2'h0, step[5:0], 2'h0, first[5:0]});
    else write_cfg(lane, 1, {10'h0, count[5:0], 2'h0, step[5:0], 2'h0, first[5:0]});
    if (start_code(lane) != code) fail($sformatf("bench: window case %0d/%0d/%0d gives code %0d", first, step,
                                                 count, start_code(lane)));
    if (code == 0) start_and_stop(lane);
    else start(lane, new_tag(), code);
  endtask

  task automatic limit_case(input int lane, input int dwell, input int sweeps, input int mantissa,
                            input int exponent, input int code);
    configure(lane, 10, 1, 2, 10, 1, 2, 0, dwell, mantissa, exponent, sweeps);
    if (start_code(lane) != code) fail($sformatf("bench: limit case gives code %0d", start_code(lane)));
    if (code == 0) start_and_stop(lane);
    else start(lane, new_tag(), code);
  endtask

  task automatic test_starts();
    logic [31:0] packet[$];
    int tag;
    int busy_tag;
    int lane;

    power_up(16, 8);
    wait_all_idle();
    cfg_gap_percent = 10;

    // Window that ends on the last codes of both axes
    set_eye(1, 63, 63, 1, 0);
    configure(1, 62, 1, 2, 0, 63, 2, 3, 16, 1, 9, 1);
    tag = new_tag();
    start(1, tag, 0);

    // Window checks on each axis, at and beyond code 63
    for (int axis = 0; axis < 2; axis++) begin
      window_case(2, axis, 63, 1, 2, 5);
      window_case(2, axis, 1, 63, 2, 5);
      window_case(2, axis, 0, 63, 32, 5);
      window_case(2, axis, 33, 1, 32, 5);
      window_case(2, axis, 2, 2, 32, 5);
      window_case(2, axis, 1, 21, 4, 5);
      window_case(3 + 4 * axis, axis, 32, 1, 32, 0);
      window_case(6 + 4 * axis, axis, 1, 2, 32, 0);
      window_case(7 + 4 * axis, axis, 63, 63, 1, 0);
      window_case(13 + axis, axis, 0, 21, 4, 0);

      // Spans of 64, 155, 256, 512 and 1085 codes, each over the limit by one high bit
      window_case(2, axis, 0, 32, 3, 5);
      window_case(2, axis, 0, 5, 32, 5);
      window_case(2, axis, 0, 32, 9, 5);
      window_case(2, axis, 0, 32, 17, 5);
      window_case(2, axis, 0, 35, 32, 5);
    end

    // Parameter checks, and their order against the window and limit checks
    configure(2, 10, 1, 0, 10, 1, 4, 0, 4, 1, 3, 1);
    start(2, new_tag(), 4);
    configure(2, 10, 1, 33, 10, 1, 4, 0, 4, 1, 3, 1);
    start(2, new_tag(), 4);
    configure(2, 10, 1, 4, 10, 1, 0, 0, 4, 1, 3, 1);
    start(2, new_tag(), 4);
    configure(2, 10, 1, 4, 10, 1, 63, 0, 4, 1, 3, 1);
    start(2, new_tag(), 4);
    configure(2, 10, 1, 4, 10, 1, 4, 0, 0, 1, 3, 1);
    start(2, new_tag(), 4);
    configure(2, 10, 1, 4, 10, 1, 4, 0, 4, 1, 3, 0);
    start(2, new_tag(), 4);
    configure(2, 63, 63, 0, 10, 1, 4, 0, 4, 1, 3, 1);
    start(2, new_tag(), 4);
    configure(2, 63, 63, 2, 10, 1, 4, 0, 32768, 1, 8, 16);
    start(2, new_tag(), 5);

    // Limit checks: the largest limit taken is 65534
    limit_case(2, 32768, 16, 1, 8, 6);
    limit_case(2, 65535, 1, 1, 5, 6);
    limit_case(2, 2048, 1, 1, 0, 6);
    limit_case(2, 65535, 255, 255, 0, 6);
    limit_case(15, 65534, 1, 1, 5, 0);
    limit_case(4, 65535, 255, 255, 31, 0);
    limit_case(8, 2047, 1, 1, 0, 0);
    limit_case(12, 65535, 255, 0, 0, 0);
    wait_idle(2, 2000);
    wait_idle(4, 2000);

    // The window at the code limits gives its results
    wait_notice(tag, 20000);
    check_result(1, tag);

    // Sixteen phase steps with steps 5 to 15 passing: the steps past the window must not extend the run
    set_eye(0, 12, 40, 7, 1);
    configure(0, 0, 1, 16, 39, 1, 3, 0, 8, 1, 8, 1);
    measure(0, new_tag());

    // Busy lane: refused whatever its new configuration, and a second START in flight
    set_eye(5, 30, 30, 2, 1);
    configure(5, 26, 1, 8, 27, 1, 6, 1, 160, 1, 4, 1);
    busy_tag = new_tag();
    start(5, busy_tag, 0);
    start(5, new_tag(), 3);
    clear(5, 3);
    write_cfg(5, 0, 32'h0000_0000);
    start(5, new_tag(), 3);
    configure(5, 0, 0, 1, 0, 0, 1, 0, 8, 1, 0, 1);

    set_eye(3, 20, 20, 3, 3);
    configure(3, 18, 1, 4, 18, 1, 4, 1, 12, 1, 3, 1);
    tag = new_tag();
    predict(3, tag);
    packet = '{header(3, 3, tag, 0)};
    append_crc(packet);
    send_packet(packet);
    packet = '{header(3, 3, new_tag(), 0)};
    append_crc(packet);
    send_packet(packet);
    get_reply();
    expect_reply(header(8'h83, 3, tag, 0), 2, "first of two back-to-back STARTs");
    get_reply();
    expect_reply(error_header(3, 3, 3), 2, "second of two back-to-back STARTs");
    wait_notice(tag, 40000);
    check_result(3, tag);

    // The busy lane's measurement used the configuration of its own START
    wait_notice(busy_tag, 200000);
    check_result(5, busy_tag);

    // STOP in mid-measurement: no result, and the next measurement starts from a clear map
    lane = 9;
    set_eye(lane, 32, 32, 1, 0);
    configure(lane, 30, 1, 5, 31, 1, 3, 0, 40, 1, 5, 10);
    tag = new_tag();
    start(lane, tag, 0);
    while (handshakes[lane] < 50) @(posedge core_clk);
    stop(lane);
    read_status(lane);
    if (status_word[1:0] != 2'd3 && status_word[1:0] != 2'd0) begin
      fail($sformatf("lane %0d after STOP: status %08h, expected clear or idle", lane, status_word));
    end
    expect_notdone(lane);
    wait_idle(lane, 3000);
    write_cfg(lane, 3, {8'h0, 8'd1, 3'h0, 5'd5, 8'd1});
    measure(lane, new_tag());

    // STOP while a handshake is open waits for the PHY, then requests nothing more
    lane = 10;
    set_eye(lane, 40, 40, 2, 2);
    configure(lane, 38, 1, 4, 38, 1, 4, 0, 20, 1, 4, 1);
    next_rise[lane] = 400.0;
    request_count[lane] = 0;
    start(lane, new_tag(), 0);
    while (mrg_req[lane] !== 1'b1) @(posedge core_clk);
    stop(lane);
    wait_idle(lane, 3000);
    if (request_count[lane] != 1) fail($sformatf("lane %0d: %0d requests after STOP, expected 1", lane,
                                                 request_count[lane]));
    measure(lane, new_tag());

    // CLEAR on an idle lane, and a START refused while it runs
    clear(11, 0);
    read_status(11);
    if (status_word[1:0] != 2'd3) fail($sformatf("lane 11 not clearing after CLEAR (%08h)", status_word));
    configure(11, 20, 1, 2, 20, 1, 2, 0, 8, 1, 3, 1);
    start(11, new_tag(), 3);
    wait_idle(11, 2000);
    set_eye(11, 21, 21, 0, 0);
    measure(11, new_tag());
    cfg_gap_percent = 0;

    stop_one_per_quad();
    stop_against_copy();
    stop_at_finish();
  endtask

  // STOP and CLEAR while a lane's own copy streams. The lane is IDLE from its
  // grant, so STOP does nothing and CLEAR is taken, and its clear job waits for
  // the copy. A measurement started during the copy and stopped while its
  // updates wait behind it gives nothing, and the next one starts from a clear map.
  task automatic stop_against_copy();
    int lane;
    int tag;
    int second;

    lane = 13;
    set_phy_delays(lane, 3.0, 3.0, 3.0, 3.0);
    set_eye(lane, 20, 20, 3, 3);
    configure(lane, 18, 1, 4, 19, 1, 2, 0, 16, 1, 4, 1);
    wait_idle(lane, 3000);

    tag = new_tag();
    start(lane, tag, 0);
    wait_last_point(lane, 20000);
    wait_idle(lane, 3000);
    stop(lane);
    clear(lane, 0);
    read_status(lane);
    if (exp_noticed[tag]) fail($sformatf("bench: lane %0d copy ended before its STOP and CLEAR", lane));
    if (status_word[1:0] != 2'd3) fail($sformatf("lane %0d: CLEAR during its copy not taken (status %08h)", lane,
                                                 status_word));
    wait_notice(tag, 4000);
    check_result(lane, tag);
    wait_idle(lane, 3000);

    tag = new_tag();
    start(lane, tag, 0);
    wait_last_point(lane, 20000);
    wait_idle(lane, 3000);
    second = new_tag();
    start(lane, second, 0);
    wait_cycles(200);
    if (handshakes[lane] < 2) fail($sformatf("bench: lane %0d made %0d points during its copy", lane, handshakes[lane]));
    stop(lane);
    if (exp_noticed[tag]) fail($sformatf("bench: lane %0d copy ended before the STOP", lane));
    wait_notice(tag, 4000);
    check_result(lane, tag);
    wait_idle(lane, 3000);
    measure(lane, new_tag());
  endtask

  // STOP against the end of a measurement. The words of the last point are let
  // through at a known cycle and the STOP is sent at a range of times around the
  // end of that dwell. A STOP that the quad takes while the lane still measures
  // ends it without results, and a later one changes nothing. Both must occur,
  // and every measurement must start from a clear map, which its transition
  // count shows.
  task automatic stop_at_finish();
    int lane;
    int tag;
    int stopped;
    int finished;
    longint release_at;

    lane = 14;
    stopped = 0;
    finished = 0;
    set_phy_delays(lane, 3.0, 3.0, 3.0, 3.0);
    set_eye(lane, 20, 20, 3, 3);
    configure(lane, 20, 1, 1, 20, 1, 1, 0, 32, 1, 5, 1);
    valid_mode[lane] = 2;
    wait_idle(lane, 3000);
    for (int gap = 10; gap <= 70; gap += 4) begin
      tag = new_tag();
      hold_last_point(lane, 0);
      start(lane, tag, 0);
      wait_held(lane, 4000);
      release_at = cycle + 30;
      release_lane(lane, release_at);
      while (cycle < release_at + gap) @(posedge core_clk);
      stop(lane);
      read_status(lane);
      hold_last[lane] = 1'b0;
      if (status_word[1:0] == 2'd3) begin
        stopped++;
        exp_dead[tag] = 1'b1;
        if (status_word[2] && status_word[15:8] == tag[7:0]) begin
          fail($sformatf("lane %0d shows results of a measurement stopped before its end (%08h)", lane, status_word));
        end
        wait_idle(lane, 3000);
      end else if (status_word[1:0] == 2'd1) begin
        fail($sformatf("lane %0d still measuring after a STOP (%08h)", lane, status_word));
      end else begin
        finished++;
        wait_notice(tag, 4000);
        check_result(lane, tag);
      end
    end
    $display("STOP at the end of a measurement: %0d stopped, %0d finished", stopped, finished);
    if (stopped == 0 || finished == 0) begin
      fail($sformatf("bench: STOP against the end of a measurement not built (%0d stopped, %0d finished)", stopped,
                     finished));
    end
    measure(lane, new_tag());
    valid_mode[lane] = 1;
  endtask

  // Every lane measures while one lane of each quad is stopped, at a different
  // quad position in each quad. The other lanes must finish with their results.
  task automatic stop_one_per_quad();
    int tags[LANES];
    int stopped[4];
    bit halted[LANES];
    longint deadline;

    stopped = '{1, 6, 11, 12};
    for (int lane = 0; lane < lane_count; lane++) halted[lane] = 1'b0;
    for (int quad = 0; quad < 4; quad++) halted[stopped[quad]] = 1'b1;
    wait_all_idle();
    for (int lane = 0; lane < lane_count; lane++) begin
      set_eye(lane, 20, 20, 3, 3);
      configure(lane, 17, 1, 6, 18, 1, 4, 0, 8, 1, 4, 1);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      tags[lane] = new_tag();
      start(lane, tags[lane], 0);
    end

    deadline = cycle + 5000;
    for (int quad = 0; quad < 4; quad++) begin
      while (handshakes[stopped[quad]] < 3 && cycle < deadline) @(posedge core_clk);
    end
    for (int quad = 0; quad < 4; quad++) stop(stopped[quad]);
    for (int quad = 0; quad < 4; quad++) begin
      if (!exp_dead[tags[stopped[quad]]]) fail($sformatf("lane %0d had finished before its STOP", stopped[quad]));
    end

    for (int lane = 0; lane < lane_count; lane++) begin
      if (!halted[lane]) begin
        wait_notice(tags[lane], 20000);
        check_result(lane, tags[lane]);
      end
    end

    // The stopped lanes give no results and start again from a clear map
    for (int quad = 0; quad < 4; quad++) begin
      read_status(stopped[quad]);
      if (status_word[2] && status_word[15:8] == tags[stopped[quad]][7:0]) begin
        fail($sformatf("lane %0d shows results of its stopped measurement (%08h)", stopped[quad], status_word));
      end
      wait_idle(stopped[quad], 3000);
      set_eye(stopped[quad], 19, 21, 2, 2);
      tags[stopped[quad]] = new_tag();
      start(stopped[quad], tags[stopped[quad]], 0);
    end
    for (int quad = 0; quad < 4; quad++) begin
      wait_notice(tags[stopped[quad]], 20000);
      check_result(stopped[quad], tags[stopped[quad]]);
    end
  endtask

  // ---------------------------------------------------------------------
  // descriptor: the walk uses the descriptor of the copied measurement
  // ---------------------------------------------------------------------

  task automatic descriptor_case(input int lane, input int delay_cycles);
    int first_tag;
    int second_tag;
    int refusals;

    // Limit 2: a point with one error per word fails. The rows far from the centre
    // are walked late in the copy, after the next START has been taken.
    set_eye(lane, 24, 32, 1, 0);
    configure(lane, 20, 1, 8, 28, 1, 8, 2, 64, 1, 10, 1);
    first_tag = new_tag();
    start(lane, first_tag, 0);

    // The next measurement is written while the first runs
    configure(lane, 22, 1, 4, 29, 1, 5, 1, 128, 1, 5, 2);
    wait_last_point(lane, 60000);
    wait_cycles(delay_cycles);
    second_tag = new_tag();
    start_when_idle(lane, second_tag, refusals);
    if (refusals == 0) fail($sformatf("lane %0d: second START taken before the copy of the first", lane));

    wait_notice(first_tag, 20000);
    read_status(lane);
    if (status_word[2] !== 1'b1 || status_word[15:8] !== first_tag[7:0] || status_word[1:0] != 2'd1) begin
      fail($sformatf("lane %0d status after the first results: %08h, expected measuring, done, tag %0d", lane,
                     status_word, first_tag));
    end
    check_result(lane, first_tag);
    wait_notice(second_tag, 100000);
    check_result(lane, second_tag);
  endtask

  task automatic test_descriptor();
    power_up(16, 8);
    wait_all_idle();
    cfg_gap_percent = 5;
    descriptor_case(5, 0);
    descriptor_case(14, 0);
    descriptor_case_pair();
    cfg_gap_percent = 0;
  endtask

  // Two lanes of one quad finish together; both restart at once
  task automatic descriptor_case_pair();
    int tags[4];
    int refusals;
    for (int lane = 8; lane < 10; lane++) begin
      set_eye(lane, 24 + lane, 32, 1, 0);
      configure(lane, 20 + lane, 1, 8, 28, 1, 8, 2, 64, 1, 10, 1);
    end
    tags[0] = new_tag();
    start(8, tags[0], 0);
    tags[1] = new_tag();
    start(9, tags[1], 0);
    for (int lane = 8; lane < 10; lane++) configure(lane, 22 + lane, 2, 4, 29, 1, 5, 1, 128, 1, 5, 2);
    wait_last_point(8, 60000);
    wait_last_point(9, 60000);
    tags[2] = new_tag();
    start_when_idle(8, tags[2], refusals);
    tags[3] = new_tag();
    start_when_idle(9, tags[3], refusals);
    for (int i = 0; i < 2; i++) begin
      wait_notice(tags[i], 20000);
      check_result(8 + i, tags[i]);
    end
    for (int i = 2; i < 4; i++) begin
      wait_notice(tags[i], 100000);
      check_result(8 + i - 2, tags[i]);
    end
  endtask

  // ---------------------------------------------------------------------
  // latency: result latency with copies in progress and age order of grants
  // ---------------------------------------------------------------------

  int worst_bounded_latency = 0;

  task automatic latency_setup(input int lane);
    set_phy_delays(lane, 3.0, 3.0, 3.0, 3.0);
    set_eye(lane, 30, 30, 4, 4);
    configure(lane, 29, 1, 2, 30, 1, 1, 0, 24, 1, 5, 1);
  endtask

  function automatic int latency_of(input int tag);
    return int'(notice_time[tag] - dwell_end[tag]);
  endfunction

  task automatic bounded_latency(input int lane, input int tag);
    int latency;
    latency = latency_of(tag);
    $display("lane %0d tag %0d: result latency %0d cycles", lane, tag, latency);
    if (dwell_end[tag] == 0 || latency <= 0) fail($sformatf("lane %0d: no result latency measured", lane));
    if (latency > 1500) fail($sformatf("lane %0d: results %0d cycles after its last point, limit 1500", lane, latency));
    worst_bounded_latency = max_int(worst_bounded_latency, latency);
  endtask

  task automatic test_latency();
    int tags[16];
    int lanes[5];
    int position[16];

    power_up(16, 8);
    wait_all_idle();

    // Three quads finish together: the third waits for a map buffer
    lanes = '{0, 4, 8, 0, 0};
    for (int i = 0; i < 3; i++) latency_setup(lanes[i]);
    for (int i = 0; i < 3; i++) begin
      tags[i] = new_tag();
      start(lanes[i], tags[i], 0);
    end
    for (int i = 0; i < 3; i++) wait_notice(tags[i], 20000);
    for (int i = 0; i < 3; i++) begin
      check_result(lanes[i], tags[i]);
      bounded_latency(lanes[i], tags[i]);
    end

    // Lane 3 requests while lanes 0 and 4 copy; lanes 8 and 12 request later and must not pass it
    lanes = '{0, 4, 3, 8, 12};
    for (int i = 0; i < 5; i++) latency_setup(lanes[i]);
    notice_order.delete();
    for (int i = 0; i < 5; i++) begin
      if (i == 2 || i == 3) wait_cycles(60);
      tags[i] = new_tag();
      start(lanes[i], tags[i], 0);
    end
    for (int i = 0; i < 5; i++) wait_notice(tags[i], 20000);
    for (int i = 0; i < 5; i++) begin
      check_result(lanes[i], tags[i]);
      $display("lane %0d tag %0d: result latency %0d cycles", lanes[i], tags[i], latency_of(tags[i]));
    end
    bounded_latency(3, tags[2]);
    foreach (notice_order[i]) position[exp_lane[notice_order[i]]] = i;
    if (position[3] > position[12]) begin
      fail($sformatf("lane 3 results came after a lane that requested its copy later (notice order %p)", notice_order));
    end

    // Copy requests from every lane in a known order, both ways round
    for (int lane = 0; lane < lane_count; lane++) begin
      set_phy_delays(lane, 3.0, 3.0, 3.0, 3.0);
      set_eye(lane, 30, 30, 4, 4);
      configure(lane, 30, 1, 1, 30, 1, 1, 0, 100, 1, 5, 1);
    end
    copy_order('{15, 3, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 2, 1, 0});
    copy_order('{0, 12, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 14, 15});

    age_pair(13, 40);
    age_pair(3, 40);
    age_pair(3, 0);
    latency_corner();
    $display("FIGURE result_latency_cycles %0d", worst_bounded_latency);
    read_against_grant();
  endtask

  // READ_RESULT against the copy grant of its own lane. The read holds off the
  // grant until its last row word has been read, so with the response held up
  // longer than a copy and its walk, every row word must still belong to the
  // earlier measurement. The later one has a single open row, so a row written
  // by its walk would show.
  task automatic read_against_grant();
    int lane;
    int first;
    int second;
    longint stall_end;
    logic [31:0] body[$];

    lane = 10;
    wait_all_idle();
    set_phy_delays(lane, 3.0, 3.0, 3.0, 3.0);
    set_eye(lane, 30, 30, 4, 20);
    configure(lane, 29, 1, 2, 0, 2, 32, 0, 24, 1, 5, 1);
    first = new_tag();
    measure(lane, first);

    set_eye(lane, 30, 30, 4, 4);
    configure(lane, 29, 1, 2, 30, 1, 1, 0, 24, 1, 5, 1);
    second = new_tag();
    start(lane, second, 0);
    stall_end = cycle + 1200;
    body = '{header(7, lane, first, 0)};
    fork
      transact(body);
      begin
        wait_cycles(12);
        rsp_ready_percent = 0;
        while (cycle < stall_end) @(posedge core_clk);
        if (!(handshakes[lane] >= hs_target[lane] && cycle - last_ack_fall[lane] > 800)) begin
          fail($sformatf("bench: lane %0d did not finish early in the held read", lane));
        end
        rsp_ready_percent = 100;
      end
    join
    expect_reply(header(8'h87, lane, first, 0), 20, $sformatf("READ_RESULT lane %0d against its grant", lane));
    if (reply.size() == 20) begin
      for (int i = 0; i < result_words; i++) begin
        if (reply[1 + i] !== expected[first][i]) begin
          fail($sformatf("READ_RESULT lane %0d against its grant, word %0d: read %08h, expected %08h", lane, i,
                         reply[1 + i], expected[first][i]));
        end
      end
    end
    wait_notice(second, 4000);
    check_result(lane, second);
  endtask

  // Grant order under the age rule, for requests in the given order where the
  // first two find both buffers free and the rest arrive while both are taken.
  // A freed buffer goes to the oldest request whose quad is not copying, and
  // buffers free in the order in which they were granted.
  function automatic void age_order(input int order[16], output int grants[16]);
    int holder[2];
    bit waiting[16];
    int freed[$];
    int count;
    int arrivals;

    holder[0] = -1;
    holder[1] = -1;
    for (int lane = 0; lane < 16; lane++) waiting[lane] = 1'b0;
    count = 0;
    arrivals = 0;
    while (count < 16) begin
      if (arrivals < 16) begin
        waiting[order[arrivals]] = 1'b1;
        arrivals++;
      end else begin
        holder[freed.pop_front()] = -1;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (holder[buffer] < 0) begin
          for (int age = 0; age < 16 && holder[buffer] < 0; age++) begin
            int lane;
            lane = order[age];
            if (waiting[lane] && (holder[1 - buffer] < 0 || holder[1 - buffer] / 4 != lane / 4)) begin
              holder[buffer] = lane;
              waiting[lane] = 1'b0;
              grants[count] = lane;
              count++;
              freed.push_back(buffer);
            end
          end
        end
      end
    end
  endfunction

  // One-point measurements whose dwells are set so that the copy requests come
  // in the given order: the second 200 cycles after the first, the rest 22
  // cycles apart, all before the first copy ends.
  task automatic copy_order(input int order[16]);
    int tags[LANES];
    int grants[16];
    int finish;
    int dwell;
    int seen;
    longint begin_cycle;
    longint previous_end;

    for (int rank = 0; rank < 16; rank++) begin
      finish = (rank == 0) ? 0 : 200 + 22 * (rank - 1);
      dwell = ((1060 + finish - 60 * rank - 60) * 16) / 17;
      write_cfg(order[rank], 2, {16'd0, dwell[15:0]});
    end
    notice_order.delete();
    begin_cycle = cycle + 10;
    for (int rank = 0; rank < 16; rank++) begin
      if (cycle > begin_cycle + 60 * rank) fail($sformatf("copy order: START of lane %0d late", order[rank]));
      while (cycle < begin_cycle + 60 * rank) @(posedge core_clk);
      tags[order[rank]] = new_tag();
      start(order[rank], tags[order[rank]], 0);
    end
    for (int rank = 0; rank < 16; rank++) wait_notice(tags[order[rank]], 20000);

    // The dwells must end in the planned order, or the check below means nothing
    previous_end = 0;
    for (int rank = 0; rank < 16; rank++) begin
      longint dwell_last;
      dwell_last = dwell_end[tags[order[rank]]];
      if (rank > 0 && dwell_last < previous_end + 12) begin
        fail($sformatf("copy order: lane %0d ended its dwell %0d cycles after lane %0d", order[rank],
                       dwell_last - previous_end, order[rank - 1]));
      end
      previous_end = dwell_last;
    end

    age_order(order, grants);
    seen = 0;
    foreach (notice_order[i]) begin
      if (seen < 16 && exp_lane[notice_order[i]] == grants[seen] && notice_order[i] == tags[grants[seen]]) begin
        seen++;
      end else begin
        fail($sformatf("copy order: notice %0d is lane %0d, expected lane %0d (requests %p, grants %p)", i,
                       exp_lane[notice_order[i]], grants[seen], order, grants));
        break;
      end
    end
    for (int rank = 0; rank < 16; rank++) check_result(order[rank], tags[order[rank]]);
  endtask

  // Age order between lanes 3 and 13 (quads 0 and 3) while they wait together
  // ahead of every other request. Lanes 4 and 8 hold both map buffers, lanes 3
  // and 13 ask in the given order, and lane 5 asks after them. A spacing of 0
  // puts both requests in the same cycle, where lane 3 counts as older.
  task automatic age_pair(input int first, input int spacing);
    int lanes[5];
    int tags[5];
    longint base;

    wait_all_idle();
    lanes = '{4, 8, first, (first == 3) ? 13 : 3, 5};
    for (int i = 0; i < 5; i++) begin
      set_phy_delays(lanes[i], 1.0, 3.0, 1.0, 3.0);
      set_eye(lanes[i], 30, 30, 4, 4);
      configure(lanes[i], 30, 1, 1, 30, 1, 1, 0, 1, 1, 5, 1);
      valid_mode[lanes[i]] = 2;
      hold_last_point(lanes[i], 0);
    end

    // Lane 3's last point is step 8, in bank 2, which lane 3 owns in the same
    // slots as lane 13 owns bank 0, so their last updates are written together
    configure(3, 22, 1, 9, 30, 1, 1, 0, 1, 1, 5, 1);
    for (int i = 0; i < 5; i++) begin
      tags[i] = new_tag();
      start(lanes[i], tags[i], 0);
    end
    for (int i = 0; i < 5; i++) wait_held(lanes[i], 3000);

    base = slot_round(cycle + 40);
    release_lane(4, base);
    release_lane(8, base + 16);
    release_lane(lanes[2], base + 120);
    release_lane(lanes[3], base + 120 + spacing);
    release_lane(5, base + 200);
    notice_order.delete();
    for (int i = 0; i < 5; i++) wait_notice(tags[i], 20000);
    for (int i = 0; i < 5; i++) check_result(lanes[i], tags[i]);
    if (notice_order.size() != 5) begin
      fail($sformatf("age order: %0d notices, expected 5", notice_order.size()));
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (notice_order[i] != tags[i]) begin
          fail($sformatf("age order, lanes %0d and %0d %0d cycles apart: notice %0d is lane %0d, expected lane %0d",
                         lanes[2], lanes[3], spacing, i, exp_lane[notice_order[i]], lanes[i]));
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      hold_last[lanes[i]] = 1'b0;
      valid_mode[lanes[i]] = 1;
    end
  endtask

  // The corner case of the result latency bound. Lane 1 starts a measurement of
  // three points as soon as its previous copy is granted, so their updates wait
  // behind that copy and then drain at one per 8 cycles. Lanes 6 and 11 finish
  // 536 cycles after lane 1's previous measurement, which puts their grants in
  // the few cycles between the end of lane 1's previous walk and its next copy
  // request. No other copy waits when lane 1 asks, but both buffers have just
  // been granted, so it waits for a buffer for almost a whole copy.
  task automatic latency_corner();
    int lanes[3];
    int tags[4];
    int refusals;
    longint first_word;

    wait_all_idle();
    lanes = '{1, 6, 11};
    for (int i = 0; i < 3; i++) begin
      set_phy_delays(lanes[i], 3.0, 3.0, 3.0, 3.0);
      set_eye(lanes[i], 30, 30, 4, 4);
      configure(lanes[i], 28 + i, 1, 1, 30, 1, 1, 0, 1, 1, 5, 1);
      valid_mode[lanes[i]] = 2;
      hold_last_point(lanes[i], 0);
      tags[i] = new_tag();
      start(lanes[i], tags[i], 0);
    end

    // The next measurement of lane 1 is one column, so every update goes to bank 0
    configure(1, 30, 1, 1, 28, 1, 3, 0, 1, 1, 5, 1);
    for (int i = 0; i < 3; i++) wait_held(lanes[i], 2000);

    first_word = slot_round(cycle + 40);
    release_lane(1, first_word);
    release_lane(6, first_word + 536);
    release_lane(11, first_word + 536);
    while (cycle <= first_word) @(posedge core_clk);
    hold_last_point(1, 24);
    tags[3] = new_tag();
    start_when_idle(1, tags[3], refusals);

    for (int i = 0; i < 4; i++) begin
      wait_notice(tags[i], 20000);
      check_result(i < 3 ? lanes[i] : 1, tags[i]);
      $display("lane %0d tag %0d: last word at cycle %0d, notice at %0d, result latency %0d cycles", i < 3 ? lanes[i] : 1,
               tags[i], dwell_end[tags[i]], notice_time[tags[i]], latency_of(tags[i]));
    end
    bounded_latency(1, tags[3]);

    // Lane 1 must have waited for the buffer of lane 6 or lane 11, or the case was not built
    if (notice_time[tags[3]] < min_int(notice_time[tags[1]], notice_time[tags[2]]) + 400) begin
      fail($sformatf("bench: latency corner not built, notices of lanes 6, 11 and 1 at %0d, %0d and %0d",
                     notice_time[tags[1]], notice_time[tags[2]], notice_time[tags[3]]));
    end
    for (int i = 0; i < 3; i++) begin
      hold_last[lanes[i]] = 1'b0;
      valid_mode[lanes[i]] = 1;
    end
  endtask

  // ---------------------------------------------------------------------
  // saturate: saturating counts, the limit compare, stalls below the minimum dwell
  // ---------------------------------------------------------------------

  // A stall holds a point with no new request, so the stall count must match the
  // long gaps between requests (within a synchroniser's jitter per gap).
  task automatic check_stalls(input int lane, input int stalls);
    longint shortest;
    longint held;
    int long_gaps;
    int points_in_copy;
    shortest = 1000000;
    held = 0;
    long_gaps = 0;
    points_in_copy = 0;
    for (int i = 1; i < request_times[lane].size(); i++) begin
      shortest = (request_times[lane][i] - request_times[lane][i - 1] < shortest)
                 ? request_times[lane][i] - request_times[lane][i - 1] : shortest;
      if (request_times[lane][i] - request_times[lane][0] < 512) points_in_copy++;
    end
    for (int i = 1; i < request_times[lane].size(); i++) begin
      if (request_times[lane][i] - request_times[lane][i - 1] > shortest + 12) begin
        long_gaps++;
        held += request_times[lane][i] - request_times[lane][i - 1] - shortest;
      end
    end
    $display("lane %0d: %0d requests, %0d in the first 512 cycles, shortest gap %0d, %0d long gaps over %0d cycles, stall count %0d",
             lane, request_times[lane].size(), points_in_copy, shortest, long_gaps, held, stalls);
    if (stalls == 0 && long_gaps != 0) fail($sformatf("lane %0d: points held %0d cycles with no stall counted", lane, held));
    if (stalls != 0 && (stalls > held + 12 || stalls + 12 * (long_gaps + 1) < held)) begin
      fail($sformatf("lane %0d: stall count %0d against %0d cycles of held points", lane, stalls, held));
    end
  endtask

  task automatic test_saturate();
    int tags[8];
    int refusals;

    power_up(16, 8);
    wait_all_idle();

    // Lane 0: two sweeps of 1,208 words against limit 65534; 28 errors per word saturates the map and fails
    set_lane_data(0, 30, 1'b0);
    set_eye(0, 30, 4, 0, 0);
    configure(0, 28, 1, 5, 30, 1, 1, 2, 1208, 217, 8, 2);

    // Lane 1: 2,100 words in one sweep saturate the dwell sum; 16 errors per word sits exactly on the limit
    set_lane_data(1, 6, 1'b1);
    set_eye(1, 40, 40, 0, 0);
    configure(1, 24, 16, 3, 23, 1, 3, 0, 2100, 1, 1, 1);

    if (limit_of(0) != 65534 || limit_of(1) != 33600) fail("bench: saturation limits miscomputed");
    tags[0] = new_tag();
    start(0, tags[0], 0);
    tags[1] = new_tag();
    start(1, tags[1], 0);

    // Lane 6: the next measurement, at a dwell of one word, runs during its own copy
    set_phy_delays(6, 0.2, 0.5, 0.2, 0.5);
    set_eye(6, 12, 12, 2, 1);
    configure(6, 10, 1, 2, 10, 1, 1, 0, 8, 1, 2, 1);
    tags[2] = new_tag();
    start(6, tags[2], 0);
    configure(6, 8, 1, 8, 9, 1, 4, 0, 1, 1, 1, 1);
    wait_last_point(6, 20000);
    tags[3] = new_tag();
    request_times[6].delete();
    record_requests[6] = 1'b1;
    start_when_idle(6, tags[3], refusals);
    if (refusals == 0) fail("lane 6: second START taken before the copy of the first");
    wait_notice(tags[2], 20000);
    check_result(6, tags[2]);
    wait_notice(tags[3], 40000);
    record_requests[6] = 1'b0;
    read_status(6);
    check_stalls(6, status_word[31:16]);
    check_result(6, tags[3]);

    // The stall count starts again at the next START
    configure(6, 8, 1, 2, 9, 1, 1, 0, 400, 1, 4, 1);
    tags[4] = new_tag();
    start(6, tags[4], 0);
    read_status(6);
    if (status_word[31:16] != 16'h0) fail($sformatf("lane 6: stall count %0d not cleared by START", status_word[31:16]));
    stop(6);

    for (int i = 0; i < 2; i++) begin
      wait_notice(tags[i], 200000);
      check_result(i, tags[i]);
    end

    large_sums();
    queue_push_pop();
    centre_in_last_bank();
  endtask

  // The next measurement of a lane runs during the lane's own copy, so its
  // updates wait in the queue, and once the copy has passed they drain at one
  // per 8 cycles, since every point of a single column lies in bank 0. Words
  // come once every 8 cycles, in the cycle that puts each push on the slot end
  // at which the lane takes bank 0, so each push during the drain meets a pop.
  // The rows are set so that a lost update passes a failing row and an update
  // written twice fails a passing one. One lane at each quad position, in
  // different quads, so that two first copies run at a time.
  task automatic queue_push_pop();
    int lanes[4];
    int tags[8];
    int refusals;
    longint base;

    wait_all_idle();
    lanes = '{0, 5, 10, 15};
    for (int i = 0; i < 4; i++) begin
      set_phy_delays(lanes[i], 0.2, 0.5, 0.2, 0.5);
      set_eye(lanes[i], 14, 17, 0, 2);
      valid_mode[lanes[i]] = 4;
      valid_phase[lanes[i]] = (10 - 2 * (lanes[i] % 4)) % 8;
      hold_last_point(lanes[i], 0);
      configure(lanes[i], 20, 1, 1, 17, 1, 1, 0, 1, 1, 2, 1);
      tags[i] = new_tag();
      start(lanes[i], tags[i], 0);
      configure(lanes[i], 20, 1, 1, 10, 1, 16, 0, 1, 1, 2, 1);
    end
    for (int i = 0; i < 4; i++) wait_held(lanes[i], 2000);

    // The first copies are granted in lane order, two at a time
    base = slot_round(cycle + 40);
    for (int i = 0; i < 4; i++) release_lane(lanes[i], base + 16 * i);
    for (int i = 0; i < 4; i++) begin
      tags[4 + i] = new_tag();
      start_when_idle(lanes[i], tags[4 + i], refusals);
      hold_last[lanes[i]] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      wait_notice(tags[i], 20000);
      check_result(lanes[i % 4], tags[i]);
    end
    for (int i = 0; i < 4; i++) begin
      valid_mode[lanes[i]] = 1;
      set_phy_delays(lanes[i], 1.0, 12.0, 1.0, 12.0);
    end
  endtask

  // Two sweeps of one row of 26 steps put the centre point at step 13, point 1
  // of a bank 3 word, whose neighbours in the word are written around it in
  // each sweep. Its transition count must come out as the sum of both sweeps.
  task automatic centre_in_last_bank();
    int lanes[4];
    int tags[4];

    wait_all_idle();
    lanes = '{0, 5, 10, 15};
    for (int i = 0; i < 4; i++) begin
      set_phy_delays(lanes[i], 0.2, 0.5, 0.2, 0.5);
      set_eye(lanes[i], 23, 30, 8, 2);
      configure(lanes[i], 10, 1, 26, 30, 1, 1, 0, 3, 1, 3, 2);
      tags[i] = new_tag();
      start(lanes[i], tags[i], 0);
    end
    for (int i = 0; i < 4; i++) begin
      wait_notice(tags[i], 20000);
      check_result(lanes[i], tags[i]);
      set_phy_delays(lanes[i], 1.0, 12.0, 1.0, 12.0);
    end
  endtask

  // One point on every lane whose error and transition sums climb through every
  // bit to about 60,000 without saturating, against a limit of 16,800
  task automatic large_sums();
    int tags[LANES];

    wait_all_idle();
    for (int lane = 0; lane < lane_count; lane++) begin
      set_lane_data(lane, 28, lane[0]);
      set_eye(lane, 40, 40, 0, 0);
      configure(lane, 10, 1, 1, 38, 1, 1, 0, 2100, 1, 2, 1);
      tags[lane] = new_tag();
      start(lane, tags[lane], 0);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      wait_notice(tags[lane], 40000);
      check_result(lane, tags[lane]);
    end
  endtask

  // ---------------------------------------------------------------------
  // Reset helpers
  // ---------------------------------------------------------------------

  task automatic forget_core_state();
    abort_all();
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int index = 0; index < 4; index++) cfg_mirror[lane][index] = '0;
    end
  endtask

  // kind 0: both resets, 1: core reset alone, 2: phy reset alone
  task automatic reset_kind(input int kind, input int core_cycles, input int phy_cycles);
    case (kind)
      0: fork
           core_reset(core_cycles, random_ns(0.02, core_period - 0.02));
           phy_reset(phy_cycles, random_ns(0.02, phy_period - 0.02));
         join
      1: core_reset(core_cycles, random_ns(0.02, core_period - 0.02));
      default: phy_reset(phy_cycles, random_ns(0.02, phy_period - 0.02));
    endcase
    if (kind != 2) forget_core_state();
  endtask

  // ---------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic
  // ---------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] packet[$];
    int tags[8];
    int held_phase;
    int held_offset;
    longint deadline;

    power_up(16, 8);
    wait_all_idle();

    // Results that the reset must withdraw
    set_eye(4, 20, 20, 2, 2);
    configure(4, 18, 1, 3, 18, 1, 3, 0, 12, 1, 3, 1);
    tags[4] = new_tag();
    measure(4, tags[4]);

    // Lanes 0 and 1 in mid-sweep, lane 2 waiting for a slow acknowledge at codes with 32 errors per word
    for (int lane = 0; lane < 2; lane++) begin
      set_eye(lane, 30, 30, 3, 3);
      configure(lane, 26, 1, 8, 26, 1, 8, 1, 60, 1, 4, 1);
      tags[lane] = new_tag();
      start(lane, tags[lane], 0);
    end
    set_eye(2, 10, 10, 0, 0);
    configure(2, 50, 1, 1, 50, 1, 1, 0, 16, 1, 4, 1);
    next_rise[2] = 3000.0;
    tags[2] = new_tag();
    start(2, tags[2], 0);
    set_eye(3, 40, 40, 1, 1);
    configure(3, 39, 1, 3, 39, 1, 3, 0, 16, 1, 4, 1);
    next_rise[3] = 150.0;
    tags[3] = new_tag();
    start(3, tags[3], 0);
    deadline = cycle + 5000;
    while ((mrg_req[2] !== 1'b1 || mrg_req[3] !== 1'b1 || handshakes[0] < 4) && cycle < deadline) @(posedge core_clk);
    if (cycle >= deadline) fail("lanes 0 to 3 did not reach their handshakes");
    held_phase = int'(mrg_phase[12 +: 6]);
    held_offset = int'(mrg_offset[12 +: 6]);

    // A response held back and a packet half received when the reset falls
    rsp_ready_percent = 0;
    packet = '{header(6, 0, 0, 0)};
    append_crc(packet);
    send_packet(packet);
    deadline = cycle + 200;
    while (rsp_valid !== 1'b1 && cycle < deadline) @(posedge core_clk);
    if (rsp_valid !== 1'b1) fail("status response not offered");
    cfg_gap_percent = 60;
    packet = '{header(1, 9, 0, 0), 32'h0010_0101};
    append_crc(packet);
    fork
      send_packet(packet);
      begin
        wait_cycles(3);
        core_reset(12, random_ns(0.05, core_period - 0.05));
      end
    join
    forget_core_state();
    rsp_ready_percent = 100;
    cfg_gap_percent = 0;

    // Status asked in the first cycle after the reset: every lane clears its map
    read_status(2);
    if (status_word[2:0] != 3'b011) fail($sformatf("lane 2 status after core reset %08h, expected clearing, not done",
                                                   status_word));
    if (mrg_req[2] !== 1'b1 || mrg_phase[12 +: 6] != held_phase[5:0] || mrg_offset[12 +: 6] != held_offset[5:0]) begin
      fail("lane 2: open margin request not held through the core reset");
    end
    clear(2, 3);
    read_cfg_check(9, 0);
    read_cfg_check(0, 2);
    read_status(4);
    if (status_word[2] !== 1'b0) fail($sformatf("lane 4 still done after core reset (%08h)", status_word));
    expect_notdone(4);
    wait_all_idle();

    // Lanes reset in mid-sweep start again from a clear map
    for (int lane = 0; lane < 2; lane++) begin
      configure(lane, 26, 1, 8, 26, 1, 8, 1, 60, 1, 4, 1);
      tags[lane] = new_tag();
      start(lane, tags[lane], 0);
    end

    // Lane 2: new codes only after the PHY has finished the old request
    configure(2, 10, 1, 1, 10, 1, 1, 0, 16, 1, 4, 1);
    tags[2] = new_tag();
    start(2, tags[2], 0);
    wait_notice(tags[2], 20000);
    check_result(2, tags[2]);
    if (last_req_phase[2] != 10 || last_req_offset[2] != 10) begin
      fail($sformatf("lane 2: last request to the PHY was at %0d/%0d, expected 10/10", last_req_phase[2],
                     last_req_offset[2]));
    end
    for (int lane = 0; lane < 2; lane++) begin
      wait_notice(tags[lane], 200000);
      check_result(lane, tags[lane]);
    end

    // Resets at random phases inside a packet; the first packet after each must be read whole
    for (int round = 0; round < 3; round++) begin
      cfg_gap_percent = 40;
      packet = '{header(1, 5, 0, round), 32'h0003_0201};
      append_crc(packet);
      fork
        send_packet(packet);
        begin
          wait_cycles($urandom_range(1, 4));
          core_reset(8 + $urandom_range(8), random_ns(0.05, core_period - 0.05));
        end
      join
      forget_core_state();
      cfg_gap_percent = 0;
      read_cfg_check(5, round);
    end
    wait_all_idle();
    set_eye(7, 33, 33, 2, 2);
    configure(7, 31, 1, 4, 31, 1, 4, 0, 20, 1, 4, 1);
    measure(7, new_tag());

    core_reset_every_lane();
  endtask

  // Every lane waits for a slow acknowledge at a point inside its eye when the
  // core reset falls. The next measurement is started before those acknowledges
  // come, so its first point, far outside the eye, must wait for them and get a
  // request of its own. Its window is one column of 16 failing rows: the first
  // 16 updates after the reset go through the 16 queue entries in turn, and each
  // shows in its own row entry. The acknowledges fall slowly, which gives the
  // dwell check after each fall of mrg_ack something to catch.
  task automatic core_reset_every_lane();
    int tags[LANES];
    longint deadline;
    longint reset_end;

    for (int lane = 0; lane < lane_count; lane++) begin
      set_eye(lane, 40, 20, 2, 2);
      configure(lane, 40, 1, 1, 20, 1, 1, 0, 8, 1, 4, 1);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      next_rise[lane] = 3500.0;
      start(lane, new_tag(), 0);
    end
    deadline = cycle + 2000;
    while (mrg_req !== 16'hFFFF && cycle < deadline) @(posedge core_clk);
    if (mrg_req !== 16'hFFFF) fail($sformatf("open requests before the core reset: mrg_req %04h", mrg_req));
    core_reset(10, random_ns(0.05, core_period - 0.05));
    forget_core_state();
    reset_end = cycle;

    for (int lane = 0; lane < lane_count; lane++) begin
      set_phy_delays(lane, 1.0, 12.0, 40.0, 80.0);
      configure(lane, 10, 0, 1, 10, 1, 16, 0, 30, 1, 8, 1);
    end
    wait_all_idle();
    for (int lane = 0; lane < lane_count; lane++) begin
      tags[lane] = new_tag();
      start(lane, tags[lane], 0);
    end
    if (ack_bit[0] !== 1'b0 || mrg_req[0] !== 1'b1) begin
      fail($sformatf("lane 0: request before the reset answered within %0d cycles, too early for this test",
                     cycle - reset_end));
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      wait_notice(tags[lane], 40000);
      check_result(lane, tags[lane]);
      set_phy_delays(lane, 1.0, 12.0, 1.0, 12.0);
    end
  endtask

  // ---------------------------------------------------------------------
  // phy_reset: phy reset alone during handshakes and dwells
  // ---------------------------------------------------------------------

  task automatic test_phy_reset();
    int tags[8];
    int held_phase;
    int held_offset;
    int requests;
    longint deadline;

    power_up(16, 8);
    wait_all_idle();

    set_phy_delays(4, 60.0, 90.0, 1.0, 5.0);
    set_phy_delays(5, 1.0, 5.0, 60.0, 90.0);
    for (int lane = 4; lane < 8; lane++) set_eye(lane, 20 + lane, 20 + lane, 1, 1);
    configure(4, 22, 1, 3, 22, 1, 3, 1, 30, 1, 4, 1);
    configure(5, 23, 1, 3, 23, 1, 3, 1, 30, 1, 4, 1);
    configure(6, 25, 1, 2, 25, 1, 2, 3, 1500, 1, 6, 1);
    configure(7, 25, 1, 4, 25, 1, 4, 0, 20, 1, 4, 1);
    for (int lane = 4; lane < 8; lane++) begin
      tags[lane] = new_tag();
      start(lane, tags[lane], 0);
    end

    // Lane 4 waits for its acknowledge when the reset falls; the request comes back with the same codes
    deadline = cycle + 5000;
    while (!(mrg_req[4] === 1'b1 && ack_bit[4] == 1'b0) && cycle < deadline) @(posedge core_clk);
    held_phase = int'(mrg_phase[24 +: 6]);
    held_offset = int'(mrg_offset[24 +: 6]);
    requests = request_count[4];
    fork
      phy_reset(10, random_ns(0.02, phy_period - 0.02));
      begin
        wait_cycles(4);
        read_status(7);
        if (status_word[1:0] != 2'd1) fail($sformatf("lane 7 status during phy reset %08h", status_word));
      end
    join
    deadline = cycle + 2000;
    while (request_count[4] == requests && cycle < deadline) @(posedge core_clk);
    if (request_count[4] == requests) begin
      fail("lane 4: request not raised again after the phy reset");
    end else if (last_req_phase[4] != held_phase || last_req_offset[4] != held_offset) begin
      fail($sformatf("lane 4: request after phy reset at %0d/%0d, expected %0d/%0d", last_req_phase[4],
                     last_req_offset[4], held_phase, held_offset));
    end

    // Lane 6 in the middle of a long dwell with no handshake open
    deadline = cycle + 20000;
    while (!(mrg_req[6] === 1'b0 && ack_bit[6] == 1'b0 && handshakes[6] >= 1 && cycle - last_ack_fall[6] > 300)
           && cycle < deadline) @(posedge core_clk);
    if (cycle >= deadline) fail("lane 6 never in a dwell");
    phy_reset(9, random_ns(0.02, phy_period - 0.02));

    // Lane 7's acknowledge falls in the first phy cycle after the reset
    deadline = cycle + 20000;
    while (!(ack_bit[7] == 1'b1 && mrg_req[7] === 1'b1) && cycle < deadline) @(posedge core_clk);
    next_fall[7] = 8 * phy_period + 0.3;
    phy_reset(8, 0.1);

    for (int lane = 4; lane < 8; lane++) begin
      wait_notice(tags[lane], 200000);
      check_result(lane, tags[lane]);
    end

    phy_reset_every_lane(16);
  endtask

  // Phy resets at random times while every lane measures, so that each lane
  // meets them in every step of its handshakes and dwells
  task automatic phy_reset_every_lane(input int resets);
    int tags[LANES];

    for (int lane = 0; lane < lane_count; lane++) begin
      set_phy_delays(lane, 0.5, 15.0, 0.5, 15.0);
      set_eye(lane, 30, 30, 2, 1);
      configure(lane, 28, 1, 4, 29, 1, 3, $urandom_range(3), 12, 1, 4, 1);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      tags[lane] = new_tag();
      start(lane, tags[lane], 0);
    end
    repeat (resets) begin
      wait_cycles($urandom_range(20, 120));
      phy_reset(8 + $urandom_range(4), random_ns(0.02, phy_period - 0.02));
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      wait_notice(tags[lane], 40000);
      check_result(lane, tags[lane]);
    end
  endtask

  // ---------------------------------------------------------------------
  // reset_min: minimum resets alone and together, and in each cycle of a margin request
  // ---------------------------------------------------------------------

  int used_lanes[$];

  task automatic quick_measure(input int lane);
    set_eye(lane, 16, 16, 1, 1);
    configure(lane, 15, 1, 3, 15, 1, 2, 0, 6, 1, 3, 1);
    measure(lane, new_tag());
  endtask

  task automatic random_activity();
    int lane;
    int phase_count;
    int offset_count;
    used_lanes.delete();
    cfg_gap_percent = $urandom_range(40);
    rsp_ready_percent = $urandom_range(40, 100);
    repeat (5) begin
      lane = $urandom_range(15);
      if (hs_target[lane] == 0) begin
        phase_count = $urandom_range(1, 4);
        offset_count = $urandom_range(1, 3);
        if ($urandom_range(3) == 0) set_phy_delays(lane, 20.0, 120.0, 1.0, 60.0);
        else set_phy_delays(lane, 0.5, 12.0, 0.5, 12.0);
        set_eye(lane, $urandom_range(10, 50), $urandom_range(10, 50), $urandom_range(4), $urandom_range(4));
        configure(lane, $urandom_range(8, 50), $urandom_range(0, 3), phase_count, $urandom_range(8, 50),
                  $urandom_range(0, 3), offset_count, $urandom_range(6), $urandom_range(1, 40),
                  $urandom_range(255), $urandom_range(4, 12), $urandom_range(1, 2));
        start(lane, new_tag(), 0);
        used_lanes.push_back(lane);
      end
    end
    if ($urandom_range(1)) stop(used_lanes[0]);
    wait_cycles($urandom_range(20, 300));
    rsp_ready_percent = 100;
    cfg_gap_percent = 0;
  endtask

  task automatic finish_running();
    for (int lane = 0; lane < lane_count; lane++) begin
      if (hs_target[lane] > 0 && !exp_dead[lane_tag[lane]]) begin
        wait_notice(lane_tag[lane], 100000);
        check_result(lane, lane_tag[lane]);
        hs_target[lane] = 0;
      end
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] packet[$];
    int lane;
    int tag;
    int delta;
    int requests;
    int shift;
    longint taken;
    longint deadline;

    // Both resets at their minimum from the power-up state
    power_up(8, 8);
    wait_all_idle();
    read_cfg_check(0, 0);
    quick_measure(13);

    // Random activity, then a minimum reset of each kind
    for (int kind = 0; kind < 3; kind++) begin
      random_activity();
      reset_kind(kind, 8, 8);
      if (kind != 2) wait_all_idle();
      else finish_running();
      quick_measure($urandom_range(15));
      finish_running();
    end

    // Reset in each cycle around the core-to-phy transfer of a margin request
    lane = 9;
    set_phy_delays(lane, 4.0, 4.0, 4.0, 4.0);
    set_eye(lane, 20, 20, 1, 1);
    configure(lane, 20, 1, 1, 20, 1, 1, 0, 4, 1, 3, 1);
    requests = request_count[lane];
    tag = new_tag();
    start(lane, tag, 0);
    taken = accept_cycle;
    deadline = cycle + 2000;
    while (request_count[lane] == requests && cycle < deadline) @(posedge core_clk);
    delta = int'(last_req_rise[lane] - taken);
    $display("START to mrg_req: %0d cycles", delta);
    wait_notice(tag, 20000);
    check_result(lane, tag);

    for (int kind = 0; kind < 3; kind++) begin
      for (shift = max_int(0, delta - 14); shift <= delta + 2; shift++) begin
        if (cfg_mirror[lane][2] == 0) configure(lane, 20, 1, 1, 20, 1, 1, 0, 4, 1, 3, 1);
        tag = new_tag();
        predict(lane, tag);
        packet = '{header(3, lane, tag, 0)};
        append_crc(packet);
        fork
          send_packet(packet);
          begin
            @(posedge core_clk);
            while (!(cfg_valid && cfg_last && cfg_ready === 1'b1)) @(posedge core_clk);
            wait_cycles(shift);
            reset_kind(kind, 8, 8);
          end
        join
        if (kind == 2) begin
          get_reply();
          expect_reply(header(8'h83, lane, tag, 0), 2, "START before a phy reset");
          wait_notice(tag, 20000);
          check_result(lane, tag);
        end else begin
          wait_idle(lane, 3000);
        end
      end
    end
    wait_all_idle();
    quick_measure(lane);
    quick_measure(2);

    // Each kind of reset once more with every lane measuring, each at its own phase
    for (int kind = 0; kind < 3; kind++) begin
      for (int other = 0; other < lane_count; other++) begin
        set_phy_delays(other, 0.5, 15.0, 0.5, 15.0);
        set_eye(other, 20, 20, 1, 1);
        configure(other, 19, 1, 3, 19, 1, 3, $urandom_range(2), 6, 1, 3, 1);
      end
      for (int other = 0; other < lane_count; other++) start(other, new_tag(), 0);
      wait_cycles($urandom_range(10, 60));
      reset_kind(kind, 8, 8);
      if (kind != 2) wait_all_idle();
      else finish_running();
    end

    scan_bypass();
  endtask

  // test_mode with scan_en low: the reset synchronisers pass the ports straight
  // through, so the design must take packets as soon as the ports are high
  task automatic scan_bypass();
    int lanes[4];
    int tags[4];

    lanes = '{0, 5, 10, 15};
    test_mode = 1'b1;
    fork
      core_reset(8, random_ns(0.02, core_period - 0.02));
      phy_reset(8, random_ns(0.02, phy_period - 0.02));
    join
    forget_core_state();
    if (cfg_ready !== 1'b1) fail("test_mode: cfg_ready low with core_rst_n high");
    read_cfg_check(9, 3);
    read_status(lanes[0]);
    if (status_word[2:0] != 3'b011) fail($sformatf("test_mode: lane 0 status after reset %08h, expected clearing", status_word));
    wait_all_idle();
    for (int i = 0; i < 4; i++) begin
      set_phy_delays(lanes[i], 1.0, 12.0, 1.0, 12.0);
      set_eye(lanes[i], 20 + i, 20, 2, 2);
      configure(lanes[i], 18, 1, 4, 18, 1, 3, 0, 10, 1, 4, 1);
      tags[i] = new_tag();
      start(lanes[i], tags[i], 0);
    end
    for (int i = 0; i < 4; i++) begin
      wait_notice(tags[i], 20000);
      check_result(lanes[i], tags[i]);
    end
  endtask

  // ---------------------------------------------------------------------
  // workload: every lane sampling and measuring, copies beside measurements
  // ---------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] case_words[LANES * 24];
    int file;
    int phase[LANES];
    int first_tag[LANES];
    int second_tag[LANES];
    bit used_tag[256];
    bit read_done[256];
    int reads;
    int stall_sum;
    int worst_latency;
    int lane_latency[LANES];
    int candidate;
    bit acted;
    longint deadline;

    file = $fopen(case_file, "r");
    if (file == 0) begin
      fail($sformatf("workload case file %s not found", case_file));
      return;
    end
    $fclose(file);
    for (int i = 0; i < lane_count * 24; i++) case_words[i] = 32'hxxxx_xxxx;
    $readmemh(case_file, case_words);
    for (int i = 0; i < tag_count; i++) begin
      used_tag[i] = 1'b0;
      read_done[i] = 1'b0;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      int transitions;
      transitions = case_words[24*lane + 5][4:0];
      if ($isunknown(case_words[24*lane + 23])) fail($sformatf("case file short at lane %0d", lane));
      if (transitions < 2 || transitions > 30 || transitions % 2 != 0) begin
        fail($sformatf("case file lane %0d: transition count %0d", lane, transitions));
      end
      first_tag[lane] = case_words[24*lane + 5][15:8];
      if (used_tag[first_tag[lane]]) fail($sformatf("case file: tag %0d used twice", first_tag[lane]));
      used_tag[first_tag[lane]] = 1'b1;
    end
    candidate = 1;
    for (int lane = 0; lane < lane_count; lane++) begin
      while (used_tag[candidate]) candidate++;
      second_tag[lane] = candidate;
      used_tag[candidate] = 1'b1;
    end

    power_up(16, 8);
    wait_all_idle();

    for (int lane = 0; lane < lane_count; lane++) begin
      logic [31:0] eye;
      eye = case_words[24*lane + 4];
      set_eye(lane, eye[5:0], eye[13:8], eye[21:16], eye[29:24]);
      set_lane_data(lane, case_words[24*lane + 5][4:0], 1'b0);
      for (int index = 0; index < 4; index++) write_cfg(lane, index, case_words[24*lane + index]);
      if (cfg_mirror[lane][2] != case_words[24*lane + 2] || cfg_mirror[lane][0] != case_words[24*lane]) begin
        fail($sformatf("case file lane %0d: configuration has unused bits set", lane));
      end
    end

    // Starts are 700 cycles apart, so no two lanes finish within one copy of each
    // other and no copy waits for a grant when a lane requests. That is the
    // condition under which the specification bounds the result latency; the
    // latency run covers a lane that finds both buffers taken.
    count_window = 1'b1;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane > 0) wait_cycles(700);
      start(lane, first_tag[lane], 0);
      phase[lane] = 0;
      for (int i = 0; i < result_words; i++) begin
        if (expected[first_tag[lane]][i] !== case_words[24*lane + 6 + i]) begin
          fail($sformatf("lane %0d: scoreboard word %0d %08h differs from the case file %08h", lane, i,
                         expected[first_tag[lane]][i], case_words[24*lane + 6 + i]));
        end
      end
    end

    // Each lane starts again as soon as its copy is granted, then results are read as notices come
    reads = 0;
    stall_sum = 0;
    deadline = cycle + 1500000;
    while (reads < 2 * LANES && cycle < deadline) begin
      acted = 1'b0;
      for (int lane = 0; lane < lane_count; lane++) begin
        if (phase[lane] == 0 && handshakes[lane] >= hs_target[lane] && ack_bit[lane] == 1'b0) phase[lane] = 1;
        if (phase[lane] == 1) begin
          read_status(lane);
          acted = 1'b1;
          if (status_word[1:0] == 2'd0) begin
            stall_sum += status_word[31:16];
            start(lane, second_tag[lane], 0);
            phase[lane] = 2;
          end
        end
      end
      for (int tag = 0; tag < tag_count; tag++) begin
        if (exp_noticed[tag] && !read_done[tag]) begin
          int lane;
          lane = exp_lane[tag];
          check_result(lane, tag);
          for (int i = 0; i < result_words; i++) begin
            logic [31:0] from_file;
            from_file = case_words[24*lane + 6 + i];
            if (i == 0) from_file[7:0] = tag[7:0];
            if (reply.size() == 20 && reply[1 + i] !== from_file) begin
              fail($sformatf("lane %0d tag %0d word %0d: read %08h, case file %08h", lane, tag, i, reply[1 + i],
                             from_file));
            end
          end
          if (tag == second_tag[lane]) begin
            read_status(lane);
            stall_sum += status_word[31:16];
            phase[lane] = 3;
          end
          read_done[tag] = 1'b1;
          reads++;
          acted = 1'b1;
        end
      end
      if (!acted) wait_cycles(4);
    end
    if (reads < 2 * LANES) fail($sformatf("workload: %0d of %0d results read", reads, 2 * LANES));
    count_window = 1'b0;
    wait_cycles(8);

    // Figures
    worst_latency = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      int best;
      best = 1;
      for (int delay = 1; delay < 13; delay++) begin
        if (latency_hits[lane][delay] > latency_hits[lane][best]) best = delay;
      end
      lane_latency[lane] = best;
      worst_latency = max_int(worst_latency, latency_of(first_tag[lane]));
      worst_latency = max_int(worst_latency, latency_of(second_tag[lane]));
      $display("lane %0d: forward latency %0d, result latency %0d and %0d cycles", lane, best,
               latency_of(first_tag[lane]), latency_of(second_tag[lane]));
    end
    begin
      int low;
      int high;
      low = lane_latency[0];
      high = lane_latency[0];
      foreach (lane_latency[i]) begin
        low = min_int(low, lane_latency[i]);
        high = max_int(high, lane_latency[i]);
      end
      $display("FIGURE lane_latency_cycles %0d", high);
      $display("FIGURE lane_latency_spread_cycles %0d", high - low);
    end
    $display("FIGURE result_latency_cycles %0d", worst_latency);
    $display("FIGURE min_dwell_stall_cycles %0d", stall_sum);
    $display("FIGURE accepted_word_ratio %0.4f", (offered_words == 0) ? 0.0 :
             real'(forwarded_words) / real'(offered_words));
    $display("workload: %0d words offered, %0d forwarded, %0d cycles", offered_words, forwarded_words, cycle);
    if (offered_words == 0 || forwarded_words != offered_words) fail("workload: not every offered word was forwarded");
  endtask

endmodule
