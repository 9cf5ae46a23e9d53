--- a/tb/lme_tb.sv
+++ b/tb/lme_tb.sv
@@ -439,6 +439,349 @@
   end
 
   // ---------------------------------------------------------------------
+  // Serpentine order of the margin requests
+  // ---------------------------------------------------------------------
+
+  // Each lane's requests are matched against the raster of the START that
+  // made them. Equal codes in a row can be a repeat after a phy reset, a step
+  // of size 0 or the next sweep of a one-point window, so the checker keeps
+  // the range of raster positions that fit every request so far. It is one
+  // run of positions with the same codes, and empty means a wrong request.
+  bit          order_live[LANES];
+  bit          order_lost[LANES];
+  int          order_tag[LANES];
+  logic [31:0] order_phase_cfg[LANES];
+  logic [31:0] order_offset_cfg[LANES];
+  int          order_points[LANES];
+  int          order_low[LANES];
+  int          order_high[LANES];
+  int          order_last_phase[LANES];
+  int          order_last_offset[LANES];
+  bit          order_phy_reset[LANES];
+  longint      order_last_rise[LANES];
+  longint      order_longest_gap[LANES];
+  int          order_gap_position[LANES];
+
+  // STARTs that may begin a raster: slot 0 holds the last one accepted,
+  // slot 1 one sent whose response has not come back
+  bit          next_valid[LANES][2];
+  bit          next_begun[LANES][2];
+  int          next_tag[LANES][2];
+  logic [31:0] next_phase_cfg[LANES][2];
+  logic [31:0] next_offset_cfg[LANES][2];
+  int          next_sweeps[LANES][2];
+
+  // Counts per lane, and the last position reached by each measurement
+  int order_requests[LANES];
+  int order_unchecked[LANES];
+  int order_steps[LANES];
+  int order_sweep_starts[LANES];
+  int order_repeats[LANES];
+  int order_odd_repeats[LANES];
+  int order_starts[LANES];
+  bit order_multi_done[LANES];
+  int order_reached[256];
+  int order_window_points[256];
+
+  function automatic int window_columns(input logic [31:0] phase_cfg);
+    return int'(phase_cfg[21:16]);
+  endfunction
+
+  function automatic int window_rows(input logic [31:0] offset_cfg);
+    return int'(offset_cfg[21:16]);
+  endfunction
+
+  // Rows in order, even rows from column 0 up, odd rows from the last column down
+  function automatic void raster_point(input logic [31:0] phase_cfg, input logic [31:0] offset_cfg,
+                                       input int position, output int phase, output int offset,
+                                       output int sweep, output int row, output int column);
+    int columns;
+    int place;
+    columns = window_columns(phase_cfg);
+    sweep = position / (columns * window_rows(offset_cfg));
+    place = position % (columns * window_rows(offset_cfg));
+    row = place / columns;
+    column = place % columns;
+    if (row % 2 == 1) column = columns - 1 - column;
+    phase = int'(phase_cfg[5:0]) + column * int'(phase_cfg[13:8]);
+    offset = int'(offset_cfg[5:0]) + row * int'(offset_cfg[13:8]);
+  endfunction
+
+  function automatic int order_row(input int lane);
+    int phase;
+    int offset;
+    int sweep;
+    int row;
+    int column;
+    if (!order_live[lane]) return -1;
+    raster_point(order_phase_cfg[lane], order_offset_cfg[lane], order_high[lane], phase, offset, sweep, row, column);
+    return row;
+  endfunction
+
+  // A START sent (slot 1), or predicted to be taken (slot 0)
+  task automatic order_expect(input int lane, input int tag, input logic [31:0] phase_cfg,
+                              input logic [31:0] offset_cfg, input logic [31:0] ber_cfg, input bit accepted);
+    int slot;
+    slot = accepted ? 0 : 1;
+    next_valid[lane][slot] = window_columns(phase_cfg) >= 1 && window_columns(phase_cfg) <= 32
+                             && window_rows(offset_cfg) >= 1 && window_rows(offset_cfg) <= 32 && ber_cfg[23:16] != 0;
+    next_begun[lane][slot] = 1'b0;
+    next_tag[lane][slot] = tag;
+    next_phase_cfg[lane][slot] = phase_cfg;
+    next_offset_cfg[lane][slot] = offset_cfg;
+    next_sweeps[lane][slot] = int'(ber_cfg[23:16]);
+    order_reached[tag] = -1;
+    order_window_points[tag] = window_columns(phase_cfg) * window_rows(offset_cfg) * int'(ber_cfg[23:16]);
+    if (accepted) order_end_previous(lane);
+  endtask
+
+  // The lane was idle when its START was taken, so the measurement before it
+  // had made its last request
+  task automatic order_end_previous(input int lane);
+    order_live[lane] = 1'b0;
+    order_lost[lane] = 1'b0;
+  endtask
+
+  task automatic order_accept(input int lane);
+    next_valid[lane][0] = next_valid[lane][1];
+    next_begun[lane][0] = next_begun[lane][1];
+    next_tag[lane][0] = next_tag[lane][1];
+    next_phase_cfg[lane][0] = next_phase_cfg[lane][1];
+    next_offset_cfg[lane][0] = next_offset_cfg[lane][1];
+    next_sweeps[lane][0] = next_sweeps[lane][1];
+    next_valid[lane][1] = 1'b0;
+    if (!next_begun[lane][0]) order_end_previous(lane);
+  endtask
+
+  task automatic order_refuse(input int lane);
+    if (next_valid[lane][1] && next_begun[lane][1]) begin
+      fail($sformatf("serpentine order: lane %0d made requests for START tag %0d, which was refused", lane,
+                     next_tag[lane][1]));
+      order_live[lane] = 1'b0;
+      order_lost[lane] = 1'b1;
+    end
+    next_valid[lane][1] = 1'b0;
+  endtask
+
+  task automatic order_begin(input int lane, input int slot, input int phase, input int offset);
+    order_live[lane] = 1'b1;
+    order_lost[lane] = 1'b0;
+    order_tag[lane] = next_tag[lane][slot];
+    order_phase_cfg[lane] = next_phase_cfg[lane][slot];
+    order_offset_cfg[lane] = next_offset_cfg[lane][slot];
+    order_points[lane] = window_columns(next_phase_cfg[lane][slot]) * window_rows(next_offset_cfg[lane][slot])
+                         * next_sweeps[lane][slot];
+    order_low[lane] = 0;
+    order_high[lane] = 0;
+    order_last_phase[lane] = phase;
+    order_last_offset[lane] = offset;
+    order_longest_gap[lane] = 0;
+    order_gap_position[lane] = 0;
+    order_reached[order_tag[lane]] = 0;
+    order_starts[lane]++;
+    next_begun[lane][slot] = 1'b1;
+  endtask
+
+  // What a wrong request did, against the point that the raster gives next
+  task automatic order_fault(input int lane, input int phase, input int offset);
+    int points_per_sweep;
+    int next;
+    int want_phase;
+    int want_offset;
+    int sweep;
+    int row;
+    int column;
+    int phase_move;
+    int offset_move;
+    string what;
+    string start_note;
+
+    start_note = "";
+    for (int slot = 0; slot < 2; slot++) begin
+      if (next_valid[lane][slot] && !next_begun[lane][slot]) begin
+        start_note = {start_note, $sformatf(", and START tag %0d begins at %0d/%0d", next_tag[lane][slot],
+                                            next_phase_cfg[lane][slot][5:0], next_offset_cfg[lane][slot][5:0])};
+      end
+    end
+    if (!order_live[lane]) begin
+      fail($sformatf("serpentine order: lane %0d: request %0d/%0d while no measurement is sequenced%s", lane, phase,
+                     offset, start_note));
+      return;
+    end
+
+    points_per_sweep = window_columns(order_phase_cfg[lane]) * window_rows(order_offset_cfg[lane]);
+    next = order_high[lane] + 1;
+    phase_move = phase - order_last_phase[lane];
+    offset_move = offset - order_last_offset[lane];
+    // Equal codes always fit after a phy reset, so a wrong repeat had none
+    if (phase_move == 0 && offset_move == 0) begin
+      what = "repeats it with no phy reset in between";
+    end else if (next >= order_points[lane]) begin
+      what = "comes after the last point of the measurement";
+    end else if (next % points_per_sweep == 0) begin
+      what = "does not start the sweep at row 0 column 0";
+    end else if (phase_move != 0 && offset_move != 0) begin
+      what = $sformatf("changes both codes (phase %0d, offset %0d)", phase_move, offset_move);
+    end else if (phase_move != 0 && abs_int(phase_move) != int'(order_phase_cfg[lane][13:8])) begin
+      what = $sformatf("moves the phase by %0d, not by one step of %0d", phase_move, order_phase_cfg[lane][13:8]);
+    end else if (offset_move != 0 && offset_move != int'(order_offset_cfg[lane][13:8])) begin
+      what = $sformatf("moves the offset by %0d, not by one step of %0d", offset_move, order_offset_cfg[lane][13:8]);
+    end else begin
+      what = "is one step, but against the serpentine order";
+    end
+
+    if (next < order_points[lane]) begin
+      raster_point(order_phase_cfg[lane], order_offset_cfg[lane], next, want_phase, want_offset, sweep, row, column);
+      fail($sformatf("serpentine order: lane %0d tag %0d: request %0d/%0d after %0d/%0d %s; expected %0d/%0d at sweep %0d row %0d column %0d%s",
+                     lane, order_tag[lane], phase, offset, order_last_phase[lane], order_last_offset[lane], what,
+                     want_phase, want_offset, sweep, row, column, start_note));
+    end else begin
+      fail($sformatf("serpentine order: lane %0d tag %0d: request %0d/%0d after %0d/%0d %s (%0d points)%s", lane,
+                     order_tag[lane], phase, offset, order_last_phase[lane], order_last_offset[lane], what,
+                     order_points[lane], start_note));
+    end
+  endtask
+
+  task automatic order_request(input int lane, input int phase, input int offset);
+    bit phy_reset_seen;
+    bit same;
+    bit continues;
+    bit begins[2];
+    int low;
+    int high;
+    int new_low;
+    int new_high;
+    int next_phase;
+    int next_offset;
+    int sweep;
+    int row;
+    int column;
+
+    order_requests[lane]++;
+    phy_reset_seen = order_phy_reset[lane];
+    order_phy_reset[lane] = 1'b0;
+
+    // Next positions: the one after the range if its codes match, and with
+    // equal codes the range itself moved on by one, or kept after a phy reset
+    continues = 1'b0;
+    if (order_live[lane]) begin
+      low = order_low[lane];
+      high = order_high[lane];
+      same = phase == order_last_phase[lane] && offset == order_last_offset[lane];
+      new_low = same ? (phy_reset_seen ? low : low + 1) : high + 1;
+      new_high = high;
+      if (high + 1 < order_points[lane]) begin
+        raster_point(order_phase_cfg[lane], order_offset_cfg[lane], high + 1, next_phase, next_offset, sweep, row,
+                     column);
+        if (next_phase == phase && next_offset == offset) new_high = high + 1;
+      end
+      continues = new_low <= new_high;
+    end
+    for (int slot = 0; slot < 2; slot++) begin
+      begins[slot] = next_valid[lane][slot] && !next_begun[lane][slot] && phase == int'(next_phase_cfg[lane][slot][5:0])
+                     && offset == int'(next_offset_cfg[lane][slot][5:0]);
+    end
+
+    // A START taken has ended the raster before it, so its first point comes first
+    if (begins[0]) begin
+      order_begin(lane, 0, phase, offset);
+    end else if (continues) begin
+      if (new_high > high) begin
+        if ((high + 1) % (window_columns(order_phase_cfg[lane]) * window_rows(order_offset_cfg[lane])) == 0) begin
+          order_sweep_starts[lane]++;
+        end else begin
+          order_steps[lane]++;
+        end
+      end else begin
+        order_repeats[lane]++;
+        if (order_row(lane) % 2 == 1) order_odd_repeats[lane]++;
+      end
+      if (cycle - order_last_rise[lane] > order_longest_gap[lane]) begin
+        order_longest_gap[lane] = cycle - order_last_rise[lane];
+        order_gap_position[lane] = high;
+      end
+      order_low[lane] = new_low;
+      order_high[lane] = new_high;
+      order_last_phase[lane] = phase;
+      order_last_offset[lane] = offset;
+      order_reached[order_tag[lane]] = new_high;
+    end else if (begins[1]) begin
+      order_begin(lane, 1, phase, offset);
+    end else if (order_lost[lane]) begin
+      order_unchecked[lane]++;
+    end else begin
+      order_fault(lane, phase, offset);
+      order_live[lane] = 1'b0;
+      order_lost[lane] = 1'b1;
+      order_unchecked[lane]++;
+    end
+    order_last_rise[lane] = cycle;
+  endtask
+
+  // A notice means that the lane requested every point of the measurement
+  task automatic order_notice(input int lane, input int tag);
+    if (order_window_points[tag] > 1) order_multi_done[lane] = 1'b1;
+    if (order_reached[tag] != order_window_points[tag] - 1) begin
+      fail($sformatf("serpentine order: notice of lane %0d tag %0d after its requests reached raster position %0d of 0 to %0d",
+                     lane, tag, order_reached[tag], order_window_points[tag] - 1));
+    end
+  endtask
+
+  task automatic order_summary();
+    for (int lane = 0; lane < lane_count; lane++) begin
+      int checked;
+      checked = order_steps[lane] + order_sweep_starts[lane] + order_repeats[lane];
+      if (order_requests[lane] > 0) begin
+        $display("serpentine order: lane %0d: %0d requests, %0d measurements, %0d steps checked (%0d sweep starts, %0d repeats, %0d of them in odd rows), %0d unchecked",
+                 lane, order_requests[lane], order_starts[lane], checked, order_sweep_starts[lane], order_repeats[lane],
+                 order_odd_repeats[lane], order_unchecked[lane]);
+      end
+      if (order_multi_done[lane] && checked == 0) begin
+        fail($sformatf("serpentine order: lane %0d finished a measurement of several points with no step checked", lane));
+      end
+      if (order_requests[lane] > 0 && order_unchecked[lane] == order_requests[lane]) begin
+        fail($sformatf("serpentine order: lane %0d made %0d requests and none was checked", lane,
+                       order_requests[lane]));
+      end
+    end
+  endtask
+
+  task automatic order_reset_counts();
+    for (int lane = 0; lane < LANES; lane++) begin
+      order_live[lane] = 1'b0;
+      order_lost[lane] = 1'b0;
+      order_phy_reset[lane] = 1'b0;
+      order_last_rise[lane] = 0;
+      for (int slot = 0; slot < 2; slot++) begin
+        next_valid[lane][slot] = 1'b0;
+        next_begun[lane][slot] = 1'b0;
+      end
+      order_requests[lane] = 0;
+      order_unchecked[lane] = 0;
+      order_steps[lane] = 0;
+      order_sweep_starts[lane] = 0;
+      order_repeats[lane] = 0;
+      order_odd_repeats[lane] = 0;
+      order_starts[lane] = 0;
+      order_multi_done[lane] = 1'b0;
+    end
+    for (int tag = 0; tag < 256; tag++) begin
+      order_reached[tag] = -1;
+      order_window_points[tag] = 0;
+    end
+  endtask
+
+  always @(negedge phy_rst_n) begin
+    for (int lane = 0; lane < LANES; lane++) order_phy_reset[lane] = 1'b1;
+  end
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : order
+    always @(posedge mrg_req[lane]) begin
+      if (phy_armed) order_request(lane, int'(mrg_phase[6*lane +: 6]), int'(mrg_offset[6*lane +: 6]));
+    end
+  end
+
+  // ---------------------------------------------------------------------
   // Sample driver and forwarding checker
   // ---------------------------------------------------------------------
 
@@ -669,6 +1012,7 @@
       fail($sformatf("second notice for lane %0d tag %0d", lane, tag));
     end else begin
       exp_noticed[tag] = 1'b1;
+      order_notice(lane, tag);
       notice_time[tag] = rsp_first_cycle;
       notice_order.push_back(tag);
       notices_seen++;
@@ -982,6 +1326,8 @@
       if (call_op == OP_START) begin
         window_phase[call_lane][2] = cfg_mirror[call_lane][0];
         window_offset[call_lane][2] = cfg_mirror[call_lane][1];
+        order_expect(call_lane, call_tag, cfg_mirror[call_lane][0], cfg_mirror[call_lane][1], cfg_mirror[call_lane][3],
+                     1'b0);
       end
 
       if (do_send) begin
@@ -1028,6 +1374,8 @@
             expect_reply(error_header(call_lane, 3, call_code), 2, $sformatf("refused START lane %0d", call_lane));
           end
           do_predict = (call_outcome == 0);
+          if (do_predict) order_accept(call_lane);
+          else order_refuse(call_lane);
         end
         OP_STOP: begin
           expect_reply(header(8'h84, call_lane, tag, 0), 2, $sformatf("STOP lane %0d", call_lane));
@@ -1059,7 +1407,11 @@
           expect_reply(error_header(call_lane, 7, 7), 2, $sformatf("READ_RESULT lane %0d without results",
                                                                    call_lane));
         end
-        OP_PREDICT: do_predict = 1'b1;
+        OP_PREDICT: begin
+          do_predict = 1'b1;
+          order_expect(call_lane, call_tag, cfg_mirror[call_lane][0], cfg_mirror[call_lane][1], cfg_mirror[call_lane][3],
+                       1'b1);
+        end
         default: ;
       endcase
       if (do_predict) predict_now(call_lane, call_tag);
@@ -1304,6 +1656,7 @@
       exp_noticed[tag] = 1'b0;
       exp_lane[tag] = -1;
     end
+    order_reset_counts();
   endtask
 
   // Clocks, the phy_clk phase drawn from the seed
@@ -1343,10 +1696,12 @@
       "core_reset": test_core_reset();
       "phy_reset": test_phy_reset();
       "reset_min": test_reset_min();
+      "serpentine": test_serpentine();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     repeat (20) @(posedge core_clk);
     if (reply_sizes.size() != 0) fail($sformatf("response %08h arrived with no command outstanding", reply_fifo[0]));
+    order_summary();
     finish_run();
   end
 
@@ -3289,4 +3644,216 @@
     if (offered_words == 0 || forwarded_words != offered_words) fail("workload: not every offered word was forwarded");
   endtask
 
+  // ---------------------------------------------------------------------
+  // serpentine: window shapes, and STOP, resets and a stall in odd rows
+  // ---------------------------------------------------------------------
+
+  task automatic wait_position(input int lane, input int tag, input int position, input int timeout_cycles);
+    longint deadline;
+    deadline = cycle + timeout_cycles;
+    while (!(order_live[lane] && order_tag[lane] == tag && order_high[lane] >= position) && cycle < deadline) begin
+      @(posedge core_clk);
+    end
+    if (cycle >= deadline) begin
+      fail($sformatf("bench: lane %0d tag %0d did not reach raster position %0d", lane, tag, position));
+    end
+  endtask
+
+  task automatic wait_next_request(input int lane, input int requests, input int timeout_cycles);
+    longint deadline;
+    deadline = cycle + timeout_cycles;
+    while (order_requests[lane] == requests && cycle < deadline) @(posedge core_clk);
+    if (order_requests[lane] == requests) fail($sformatf("lane %0d: no margin request within %0d cycles", lane,
+                                                         timeout_cycles));
+  endtask
+
+  task automatic test_serpentine();
+    int shapes[LANES][7];
+    int shaped[10];
+    int tags[LANES];
+    int steps[LANES];
+    int sweep_starts[LANES];
+    int repeats[LANES];
+    int lane;
+    int tag;
+    int position;
+    int requests;
+    int refusals;
+    int phase;
+    int offset;
+    int sweep;
+    int row;
+    int column;
+    real phy_nominal;
+    bit keep_drawn;
+    longint deadline;
+
+    power_up(16, 8);
+    wait_all_idle();
+
+    // Window shapes over several sweeps, one per lane: phase start, step and
+    // count, offset start, step and count, sweeps
+    shapes[0] = '{20, 1, 1, 20, 1, 4, 2};
+    shapes[1] = '{18, 1, 5, 22, 1, 1, 2};
+    shapes[2] = '{14, 3, 4, 17, 2, 3, 3};
+    shapes[3] = '{16, 2, 3, 16, 1, 4, 2};
+    shapes[4] = '{30, 1, 1, 30, 1, 1, 3};
+    shapes[5] = '{25, 0, 3, 24, 1, 2, 2};
+    shapes[6] = '{32, 1, 32, 62, 1, 2, 1};
+    shapes[7] = '{10, 1, 5, 40, 0, 3, 2};
+
+    // Lane 12 has an even number of rows over three sweeps, so each sweep
+    // ends at column 0 and the third start repeats the second. Lane 13 takes
+    // phase step 63, which odd rows add as 1 in six bits.
+    shapes[12] = '{16, 2, 3, 16, 1, 4, 3};
+    shapes[13] = '{0, 63, 2, 30, 1, 3, 2};
+    shaped = '{0, 1, 2, 3, 4, 5, 6, 7, 12, 13};
+    for (int i = 0; i < 10; i++) begin
+      lane = shaped[i];
+      set_phy_delays(lane, 0.5, 6.0, 0.5, 6.0);
+      set_eye(lane, shapes[lane][0] + shapes[lane][1] * (shapes[lane][2] / 2),
+              shapes[lane][3] + shapes[lane][4] * (shapes[lane][5] / 2), 1, 1);
+      configure(lane, shapes[lane][0], shapes[lane][1], shapes[lane][2], shapes[lane][3], shapes[lane][4],
+                shapes[lane][5], 1, 16, 1, 5, shapes[lane][6]);
+      steps[lane] = order_steps[lane];
+      sweep_starts[lane] = order_sweep_starts[lane];
+      repeats[lane] = order_repeats[lane];
+      tags[lane] = new_tag();
+      start(lane, tags[lane], 0);
+    end
+    for (int i = 0; i < 10; i++) begin
+      int points;
+      lane = shaped[i];
+      wait_notice(tags[lane], 40000);
+      check_result(lane, tags[lane]);
+      points = shapes[lane][2] * shapes[lane][5];
+      if (order_steps[lane] - steps[lane] != shapes[lane][6] * (points - 1)
+          || order_sweep_starts[lane] - sweep_starts[lane] != shapes[lane][6] - 1
+          || order_repeats[lane] != repeats[lane]) begin
+        fail($sformatf("serpentine order: lane %0d, %0d by %0d points over %0d sweeps: %0d steps, %0d sweep starts and %0d repeats checked",
+                       lane, shapes[lane][2], shapes[lane][5], shapes[lane][6], order_steps[lane] - steps[lane],
+                       order_sweep_starts[lane] - sweep_starts[lane], order_repeats[lane] - repeats[lane]));
+      end
+    end
+
+    // STOP in the middle of row 1, then the next START begins at row 0 column 0
+    lane = 8;
+    set_phy_delays(lane, 0.5, 6.0, 0.5, 6.0);
+    set_eye(lane, 21, 21, 1, 1);
+    configure(lane, 20, 1, 4, 20, 1, 4, 0, 40, 1, 5, 2);
+    tag = new_tag();
+    start(lane, tag, 0);
+    wait_position(lane, tag, 5, 4000);
+    stop(lane);
+    wait_idle(lane, 3000);
+    position = order_high[lane];
+    $display("lane %0d: STOP after raster position %0d", lane, position);
+    if (position < 4 || position > 6) fail($sformatf("bench: STOP of lane %0d not inside row 1 (position %0d)", lane,
+                                                     position));
+    tags[lane] = new_tag();
+    start(lane, tags[lane], 0);
+    wait_notice(tags[lane], 20000);
+    check_result(lane, tags[lane]);
+
+    // Phy resets in row 1 during a dwell and in row 3 while a request waits
+    // for its acknowledge: each point is requested again with its codes, and
+    // the raster goes on down the row
+    lane = 9;
+    set_phy_delays(lane, 0.5, 6.0, 0.5, 6.0);
+    keep_drawn = keep_withdrawn[lane];
+    keep_withdrawn[lane] = 1'b0;
+    set_eye(lane, 21, 21, 1, 1);
+    configure(lane, 20, 1, 4, 20, 1, 4, 2, 300, 1, 5, 1);
+    tag = new_tag();
+    start(lane, tag, 0);
+    wait_position(lane, tag, 5, 4000);
+    deadline = cycle + 4000;
+    while (!(mrg_req[lane] === 1'b0 && ack_bit[lane] == 1'b0 && cycle - last_ack_fall[lane] > 60)
+           && cycle < deadline) begin
+      @(posedge core_clk);
+    end
+    position = order_high[lane];
+    repeats[lane] = order_odd_repeats[lane];
+    requests = order_requests[lane];
+    phy_reset(8, random_ns(0.02, phy_period - 0.02));
+    wait_next_request(lane, requests, 3000);
+    if (order_row(lane) != 1 || order_high[lane] != position || order_odd_repeats[lane] != repeats[lane] + 1) begin
+      fail($sformatf("lane %0d: a phy reset in the dwell of raster position %0d gave no repeat (now at %0d)", lane,
+                     position, order_high[lane]));
+    end
+
+    wait_position(lane, tag, 12, 8000);
+    while (!(ack_bit[lane] == 1'b0 && mrg_req[lane] === 1'b0) && order_high[lane] == 12) @(posedge core_clk);
+    next_rise[lane] = 600.0;
+    wait_position(lane, tag, 13, 4000);
+    wait_cycles(20);
+    if (!(mrg_req[lane] === 1'b1 && ack_bit[lane] == 1'b0)) begin
+      fail($sformatf("bench: lane %0d request at raster position 13 not waiting", lane));
+    end
+    repeats[lane] = order_odd_repeats[lane];
+    requests = order_requests[lane];
+    phy_reset(8, random_ns(0.02, phy_period - 0.02));
+    wait_next_request(lane, requests, 3000);
+    if (order_row(lane) != 3 || order_high[lane] != 13 || order_odd_repeats[lane] != repeats[lane] + 1) begin
+      fail($sformatf("lane %0d: a phy reset under the request of raster position 13 gave no repeat (now at %0d)", lane,
+                     order_high[lane]));
+    end
+    wait_notice(tag, 20000);
+    check_result(lane, tag);
+    keep_withdrawn[lane] = keep_drawn;
+
+    // Stall in row 3. With the specified clocks a point lasts too long for the
+    // queue of 16 to fill, so phy_clk runs at 0.6 ns here and a point takes
+    // about 14 core cycles. A measurement started during its own lane's copy
+    // then pushes 16 updates before the copy ends, and the seventeenth point,
+    // row 3 column 3 of a five-column window, waits for the copy to pass.
+    lane = 10;
+    set_phy_delays(lane, 0.2, 0.5, 0.2, 0.5);
+    set_eye(lane, 20, 20, 1, 1);
+    configure(lane, 20, 1, 1, 20, 1, 1, 0, 8, 1, 4, 1);
+    tag = new_tag();
+    start(lane, tag, 0);
+    wait_last_point(lane, 20000);
+    phy_nominal = phy_period;
+    phy_period = 0.6;
+    configure(lane, 18, 1, 5, 18, 1, 6, 0, 1, 1, 2, 1);
+    tags[lane] = new_tag();
+    start_when_idle(lane, tags[lane], refusals);
+    wait_notice(tag, 20000);
+    check_result(lane, tag);
+    wait_notice(tags[lane], 20000);
+    check_result(lane, tags[lane]);
+    phy_period = phy_nominal;
+    read_status(lane);
+    raster_point(order_phase_cfg[lane], order_offset_cfg[lane], order_gap_position[lane], phase, offset, sweep, row,
+                 column);
+    $display("lane %0d: %0d stall cycles, longest gap %0d cycles after raster position %0d (row %0d column %0d)", lane,
+             status_word[31:16], order_longest_gap[lane], order_gap_position[lane], row, column);
+    if (status_word[31:16] == 16'h0) fail($sformatf("bench: lane %0d did not stall", lane));
+    if (row % 2 != 1) fail($sformatf("bench: lane %0d stalled longest in row %0d, not in an odd row", lane, row));
+    set_phy_delays(lane, 1.0, 12.0, 1.0, 12.0);
+
+    // Core reset in the middle of row 1
+    lane = 11;
+    set_phy_delays(lane, 0.5, 6.0, 0.5, 6.0);
+    set_eye(lane, 22, 21, 2, 1);
+    configure(lane, 20, 1, 6, 20, 1, 3, 0, 30, 1, 5, 1);
+    tag = new_tag();
+    start(lane, tag, 0);
+    wait_position(lane, tag, 8, 4000);
+    core_reset(8, random_ns(0.05, core_period - 0.05));
+    forget_core_state();
+    wait_cycles(60);
+    position = order_high[lane];
+    $display("lane %0d: core reset after raster position %0d", lane, position);
+    if (position < 7 || position > 10) fail($sformatf("bench: core reset of lane %0d not inside row 1 (position %0d)",
+                                                      lane, position));
+    wait_all_idle();
+    configure(lane, 20, 1, 6, 20, 1, 3, 0, 30, 1, 5, 1);
+    tags[lane] = new_tag();
+    start(lane, tags[lane], 0);
+    wait_notice(tags[lane], 20000);
+    check_result(lane, tags[lane]);
+  endtask
+
 endmodule
--- /dev/null
+++ b/tb/lme_quad_tb.sv
@@ -0,0 +1,548 @@
+`timescale 1ns/1ps
+
+// Testbench of one lme_quad: every copy-out word on cpy_data against the points measured
+module lme_quad_tb;
+
+  localparam int LANES = 4;
+  localparam int MAX_FAILURES = 8;
+
+  // Loop bounds held in variables, so that the verilated loops stay loops
+  int lane_count = LANES;
+  int map_points = 1024;
+  int map_words = 256;
+  int word_bits = 32;
+  int mask_entries = 64;
+
+  // Run options
+  string test_name = "";
+  int unsigned seed = 1;
+  real core_period = 0.94117;
+  real phy_period = 3.7647;
+  real watchdog_us = 100.0;
+
+  // Ports of the design
+  logic         core_clk = 1'b0;
+  logic         phy_clk = 1'b0;
+  logic         core_rst_n = 1'b1;
+  logic         phy_rst_n = 1'b1;
+  logic [127:0] smp_data = '0;
+  logic [127:0] smp_shadow = '0;
+  logic [3:0]   smp_valid = '0;
+  wire  [23:0]  mrg_phase;
+  wire  [23:0]  mrg_offset;
+  wire  [3:0]   mrg_req;
+  logic [3:0]   mrg_ack;
+  wire  [127:0] fwd_data;
+  wire  [3:0]   fwd_valid;
+  logic         ctl_valid = 1'b0;
+  logic [1:0]   ctl_op = 2'd0;
+  logic [1:0]   ctl_lane = 2'd0;
+  logic [75:0]  ctl_desc = '0;
+  wire  [7:0]   sts_state;
+  wire  [63:0]  sts_stall;
+  wire  [3:0]   cpy_req;
+  logic         cpy_grant = 1'b0;
+  logic [1:0]   cpy_lane = 2'd0;
+  wire          cpy_valid;
+  wire  [7:0]   cpy_index;
+  wire  [127:0] cpy_data;
+  logic         scan_en = 1'b0;
+  logic         test_mode = 1'b0;
+  logic [9:0]   scan_in = '0;
+  wire  [9:0]   scan_out;
+
+  lme_quad dut (
+    .core_clk   (core_clk),
+    .core_rst_n (core_rst_n),
+    .phy_clk    (phy_clk),
+    .phy_rst_n  (phy_rst_n),
+    .smp_data   (smp_data),
+    .smp_shadow (smp_shadow),
+    .smp_valid  (smp_valid),
+    .mrg_phase  (mrg_phase),
+    .mrg_offset (mrg_offset),
+    .mrg_req    (mrg_req),
+    .mrg_ack    (mrg_ack),
+    .fwd_data   (fwd_data),
+    .fwd_valid  (fwd_valid),
+    .ctl_valid  (ctl_valid),
+    .ctl_op     (ctl_op),
+    .ctl_lane   (ctl_lane),
+    .ctl_desc   (ctl_desc),
+    .sts_state  (sts_state),
+    .sts_stall  (sts_stall),
+    .cpy_req    (cpy_req),
+    .cpy_grant  (cpy_grant),
+    .cpy_lane   (cpy_lane),
+    .cpy_valid  (cpy_valid),
+    .cpy_index  (cpy_index),
+    .cpy_data   (cpy_data),
+    .scan_en    (scan_en),
+    .test_mode  (test_mode),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out)
+  );
+
+  // Verdict
+  int failures = 0;
+  longint cycle = 0;
+
+  task automatic finish_run();
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d check(s) failed in test %s", failures, test_name);
+      $error("test %s failed", test_name);
+    end
+    $finish;
+  endtask
+
+  task automatic fail(input string message);
+    failures++;
+    $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
+    if (failures >= MAX_FAILURES) finish_run();
+  endtask
+
+  function automatic int sat16(input longint value);
+    return (value > 65535) ? 65535 : int'(value);
+  endfunction
+
+  function automatic real random_ns(input real low, input real high);
+    int unsigned span;
+    span = int'((high - low) * 1000.0);
+    return low + $urandom_range(span) / 1000.0;
+  endfunction
+
+  // ---------------------------------------------------------------------
+  // Counts seen by the PHY at each point
+  // ---------------------------------------------------------------------
+
+  // Every point of a lane gets its own error and transition count per word,
+  // so a word written under another point index shows in the copy
+  function automatic int point_errors(input int lane, input int phase, input int offset);
+    return (phase * 5 + offset * 11 + lane * 7) % 33;
+  endfunction
+
+  function automatic int point_transitions(input int lane, input int phase, input int offset);
+    return 2 * ((phase * 3 + offset * 7 + lane) % 16);
+  endfunction
+
+  logic [31:0] mask_table[33][64];
+  logic [31:0] data_table[LANES][16][64];
+  bit          polarity[LANES];
+
+  task automatic build_tables();
+    int position[32];
+    for (int errors = 0; errors <= word_bits; errors++) begin
+      for (int entry = 0; entry < mask_entries; entry++) begin
+        logic [31:0] mask;
+        for (int i = 0; i < word_bits; i++) position[i] = i;
+        for (int i = 0; i < word_bits; i++) begin
+          int j;
+          int keep;
+          j = i + $urandom_range(word_bits - 1 - i);
+          keep = position[i];
+          position[i] = position[j];
+          position[j] = keep;
+        end
+        mask = '0;
+        for (int i = 0; i < errors; i++) mask[position[i]] = 1'b1;
+        mask_table[errors][entry] = mask;
+      end
+    end
+
+    // Words start and end on the lane's polarity bit, so no transition
+    // falls between two words and each word gives its own count
+    for (int lane = 0; lane < lane_count; lane++) begin
+      polarity[lane] = $urandom_range(1);
+      for (int pairs = 0; pairs < 16; pairs++) begin
+        for (int entry = 0; entry < mask_entries; entry++) begin
+          logic [31:0] word;
+          for (int i = 0; i < word_bits - 1; i++) position[i] = i + 1;
+          for (int i = 0; i < word_bits - 1; i++) begin
+            int j;
+            int keep;
+            j = i + $urandom_range(word_bits - 2 - i);
+            keep = position[i];
+            position[i] = position[j];
+            position[j] = keep;
+          end
+          word = '0;
+          word[0] = polarity[lane];
+          for (int bit_index = 1; bit_index < word_bits; bit_index++) begin
+            bit edge_here;
+            edge_here = 1'b0;
+            for (int i = 0; i < 2 * pairs; i++) begin
+              if (position[i] == bit_index) edge_here = 1'b1;
+            end
+            word[bit_index] = word[bit_index - 1] ^ edge_here;
+          end
+          data_table[lane][pairs][entry] = word;
+        end
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------
+  // PHY model and sample driver
+  // ---------------------------------------------------------------------
+
+  int  cur_phase[LANES];
+  int  cur_offset[LANES];
+  int  valid_phase[LANES];
+  logic ack_bit[LANES];
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) mrg_ack[lane] = ack_bit[lane];
+  end
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : phy
+    initial begin
+      ack_bit[lane] = 1'b0;
+      forever begin
+        wait (phy_rst_n === 1'b1 && mrg_req[lane] === 1'b1);
+        #(random_ns(1.0, 12.0));
+        cur_phase[lane] = int'(mrg_phase[6*lane +: 6]);
+        cur_offset[lane] = int'(mrg_offset[6*lane +: 6]);
+        ack_bit[lane] = 1'b1;
+        wait (mrg_req[lane] === 1'b0);
+        #(random_ns(1.0, 12.0));
+        ack_bit[lane] = 1'b0;
+      end
+    end
+  end
+
+  always @(negedge core_clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [31:0] data;
+      logic [31:0] shadow;
+      bit valid;
+      int unsigned pick;
+      int errors;
+      int pairs;
+      valid = ((cycle + 1 + valid_phase[lane]) % 17) != 0;
+      pick = $urandom;
+      if (valid) begin
+        errors = point_errors(lane, cur_phase[lane], cur_offset[lane]);
+        pairs = point_transitions(lane, cur_phase[lane], cur_offset[lane]) / 2;
+        data = data_table[lane][pairs][pick[5:0]];
+        shadow = data ^ mask_table[errors][pick[13:8]];
+      end else begin
+        data = $urandom;
+        shadow = $urandom;
+      end
+      smp_data[32*lane +: 32] = data;
+      smp_shadow[32*lane +: 32] = shadow;
+      smp_valid[lane] = valid;
+    end
+  end
+
+  always @(posedge core_clk) cycle++;
+
+  // ---------------------------------------------------------------------
+  // Map model
+  // ---------------------------------------------------------------------
+
+  // Lane maps as the banks should hold them, and the map that a granted copy must send
+  int map_errors[LANES][1024];
+  int map_transitions[LANES][1024];
+  int copy_errors[1024];
+  int copy_transitions[1024];
+
+  // Each sweep adds the saturated dwell sum of a point, and the bank adder saturates too
+  task automatic model_measurement(input int lane, input int phase_start, input int phase_step,
+                                   input int phase_count, input int offset_start, input int offset_step,
+                                   input int offset_count, input int dwell, input int sweeps);
+    for (int row = 0; row < offset_count; row++) begin
+      for (int column = 0; column < phase_count; column++) begin
+        int phase;
+        int offset;
+        int point;
+        phase = phase_start + column * phase_step;
+        offset = offset_start + row * offset_step;
+        point = row * 32 + column;
+        for (int sweep = 0; sweep < sweeps; sweep++) begin
+          map_errors[lane][point] = sat16(longint'(map_errors[lane][point])
+                                          + sat16(longint'(dwell) * point_errors(lane, phase, offset)));
+          map_transitions[lane][point] = sat16(longint'(map_transitions[lane][point])
+                                               + sat16(longint'(dwell) * point_transitions(lane, phase, offset)));
+        end
+      end
+    end
+  endtask
+
+  function automatic logic [127:0] model_word(input int word);
+    logic [127:0] value;
+    for (int k = 0; k < 4; k++) begin
+      value[32*k +: 16] = copy_errors[4*word + k][15:0];
+      value[32*k + 16 +: 16] = copy_transitions[4*word + k][15:0];
+    end
+    return value;
+  endfunction
+
+  // ---------------------------------------------------------------------
+  // Lane commands
+  // ---------------------------------------------------------------------
+
+  task automatic command(input int op, input int lane, input logic [75:0] desc);
+    @(negedge core_clk);
+    ctl_valid = 1'b1;
+    ctl_op = op[1:0];
+    ctl_lane = lane[1:0];
+    ctl_desc = desc;
+    @(negedge core_clk);
+    ctl_valid = 1'b0;
+    ctl_desc = '0;
+  endtask
+
+  function automatic int lane_state(input int lane);
+    return int'(sts_state[2*lane +: 2]);
+  endfunction
+
+  task automatic wait_state(input int lane, input int state, input int timeout_cycles);
+    longint deadline;
+    deadline = cycle + timeout_cycles;
+    while (lane_state(lane) != state && cycle < deadline) @(posedge core_clk);
+    if (lane_state(lane) != state) begin
+      fail($sformatf("lane %0d: state %0d, expected %0d within %0d cycles", lane, lane_state(lane), state,
+                     timeout_cycles));
+    end
+  endtask
+
+  // START of an idle lane, and the map that its measurement leaves
+  task automatic start(input int lane, input int phase_start, input int phase_step, input int phase_count,
+                       input int offset_start, input int offset_step, input int offset_count, input int settle,
+                       input int dwell, input int sweeps);
+    logic [75:0] desc;
+    desc = {sweeps[7:0], dwell[15:0], settle[15:0], offset_count[5:0], offset_step[5:0], offset_start[5:0],
+            phase_count[5:0], phase_step[5:0], phase_start[5:0]};
+    if (lane_state(lane) != 0) fail($sformatf("bench: START of lane %0d in state %0d", lane, lane_state(lane)));
+    command(0, lane, desc);
+    model_measurement(lane, phase_start, phase_step, phase_count, offset_start, offset_step, offset_count, dwell,
+                      sweeps);
+    wait_state(lane, 1, 4);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Copy bus: grants and beats
+  // ---------------------------------------------------------------------
+
+  bit     copy_active = 1'b0;
+  int     copy_lane = 0;
+  int     copy_next = 0;
+  longint copy_grant_cycle = 0;
+  longint copy_beat_cycle = 0;
+  int     copies_done[LANES];
+  int     copy_word_faults = 0;
+
+  // Grants one waiting lane, as the top would, and moves its map into the
+  // copy's expectation, since the copy leaves the map cleared
+  task automatic grant(input int lane);
+    if (copy_active) fail($sformatf("bench: grant of lane %0d during the copy of lane %0d", lane, copy_lane));
+    if (cpy_req[lane] !== 1'b1) fail($sformatf("bench: grant of lane %0d without its cpy_req", lane));
+    @(negedge core_clk);
+    for (int point = 0; point < map_points; point++) begin
+      copy_errors[point] = map_errors[lane][point];
+      copy_transitions[point] = map_transitions[lane][point];
+      map_errors[lane][point] = 0;
+      map_transitions[lane][point] = 0;
+    end
+    copy_active = 1'b1;
+    copy_lane = lane;
+    copy_next = 0;
+    copy_grant_cycle = cycle + 1;
+    copy_word_faults = 0;
+    cpy_grant = 1'b1;
+    cpy_lane = lane[1:0];
+    @(negedge core_clk);
+    cpy_grant = 1'b0;
+    cpy_lane = 2'($urandom);
+  endtask
+
+  task automatic wait_copy_request(input int lane, input int timeout_cycles);
+    longint deadline;
+    deadline = cycle + timeout_cycles;
+    while (cpy_req[lane] !== 1'b1 && cycle < deadline) @(posedge core_clk);
+    if (cpy_req[lane] !== 1'b1) fail($sformatf("lane %0d: no cpy_req within %0d cycles", lane, timeout_cycles));
+    if (lane_state(lane) != 2) fail($sformatf("lane %0d: cpy_req in state %0d", lane, lane_state(lane)));
+  endtask
+
+  task automatic wait_copy_end(input int timeout_cycles);
+    longint deadline;
+    deadline = cycle + timeout_cycles;
+    while (copy_active && cycle < deadline) @(posedge core_clk);
+    if (copy_active) fail($sformatf("copy of lane %0d stopped at word %0d", copy_lane, copy_next));
+  endtask
+
+  // The lane is idle from the cycle after the grant, while its copy streams
+  task automatic copy_begin(input int lane, input int timeout_cycles);
+    wait_copy_request(lane, timeout_cycles);
+    grant(lane);
+    wait_state(lane, 0, 3);
+    @(posedge core_clk);
+    if (cpy_req[lane] !== 1'b0) fail($sformatf("lane %0d: cpy_req still high after its grant", lane));
+  endtask
+
+  task automatic copy_out(input int lane, input int timeout_cycles);
+    copy_begin(lane, timeout_cycles);
+    wait_copy_end(600);
+  endtask
+
+  // Beats come in word order two cycles apart, the first at most 8 slot
+  // cycles and the read and output registers after the grant
+  always @(posedge core_clk) begin
+    logic [127:0] expected_word;
+    expected_word = copy_active ? model_word(copy_next) : '0;
+    if (core_rst_n && cpy_valid !== 1'b0) begin
+      if (cpy_valid !== 1'b1) begin
+        fail("cpy_valid unknown");
+      end else if (!copy_active) begin
+        fail($sformatf("copy beat with index %0d and no copy granted", cpy_index));
+      end else begin
+        if (cpy_index !== copy_next[7:0]) begin
+          fail($sformatf("copy of lane %0d: beat index %0d, expected %0d", copy_lane, cpy_index, copy_next));
+        end
+        if (copy_next == 0 && cycle - copy_grant_cycle > 14) begin
+          fail($sformatf("copy of lane %0d: first beat %0d cycles after the grant", copy_lane,
+                         cycle - copy_grant_cycle));
+        end
+        if (copy_next > 0 && cycle - copy_beat_cycle != 2) begin
+          fail($sformatf("copy of lane %0d: beat %0d came %0d cycles after the one before", copy_lane, copy_next,
+                         cycle - copy_beat_cycle));
+        end
+        if (cpy_data !== expected_word) begin
+          copy_word_faults++;
+          for (int k = 0; k < 4; k++) begin
+            if (cpy_data[32*k +: 32] !== expected_word[32*k +: 32] && copy_word_faults <= 4) begin
+              fail($sformatf("copy of lane %0d word %0d point %0d (row %0d column %0d): errors %0d transitions %0d, expected %0d and %0d",
+                             copy_lane, copy_next, 4 * copy_next + k, (4 * copy_next + k) / 32,
+                             (4 * copy_next + k) % 32, cpy_data[32*k +: 16], cpy_data[32*k + 16 +: 16],
+                             copy_errors[4 * copy_next + k], copy_transitions[4 * copy_next + k]));
+            end
+          end
+        end
+        copy_beat_cycle = cycle;
+        copy_next++;
+        if (copy_next == map_words) begin
+          copy_active = 1'b0;
+          copies_done[copy_lane]++;
+          if (copy_word_faults > 0) begin
+            fail($sformatf("copy of lane %0d: %0d of 256 words differ from the model", copy_lane, copy_word_faults));
+          end
+        end
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------
+  // Clocks, resets, watchdog
+  // ---------------------------------------------------------------------
+
+  bit clocks_set = 1'b0;
+  real phy_start = 1.0;
+
+  initial begin
+    wait (clocks_set);
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  initial begin
+    wait (clocks_set);
+    #(phy_start);
+    forever #(phy_period / 2.0) phy_clk = ~phy_clk;
+  end
+
+  // Both resets from power-up, each well over its 8-cycle minimum
+  task automatic power_up();
+    #2;
+    core_rst_n = 1'b0;
+    phy_rst_n = 1'b0;
+    #(16 * phy_period + 16 * core_period);
+    phy_rst_n = 1'b1;
+    @(posedge core_clk);
+    #(core_period / 4.0);
+    core_rst_n = 1'b1;
+  endtask
+
+  task automatic wait_all_idle();
+    for (int lane = 0; lane < lane_count; lane++) wait_state(lane, 0, 1200);
+  endtask
+
+  initial begin
+    #1;
+    #(watchdog_us * 1000.0);
+    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
+    finish_run();
+  end
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", core_period));
+    void'($urandom(seed));
+    build_tables();
+    for (int lane = 0; lane < lane_count; lane++) begin
+      valid_phase[lane] = $urandom_range(16);
+      cur_phase[lane] = 0;
+      cur_offset[lane] = 0;
+      copies_done[lane] = 0;
+      for (int point = 0; point < map_points; point++) begin
+        map_errors[lane][point] = 0;
+        map_transitions[lane][point] = 0;
+      end
+    end
+    phy_start = random_ns(0.1, phy_period);
+    clocks_set = 1'b1;
+    $display("lme_quad_tb: test %s, seed %0d, core_clk %0.5f ns, phy_clk %0.4f ns", test_name, seed, core_period,
+             phy_period);
+    case (test_name)
+      "copyout": test_copyout();
+      default: fail($sformatf("unknown test '%s'", test_name));
+    endcase
+    repeat (20) @(posedge core_clk);
+    finish_run();
+  end
+
+  // ---------------------------------------------------------------------
+  // copyout: map words of serpentine windows, saturated counts, and a
+  // measurement started during its own lane's copy
+  // ---------------------------------------------------------------------
+
+  task automatic test_copyout();
+    int total;
+
+    power_up();
+    wait_all_idle();
+
+    // Odd rows over all four banks, phase step 63, 32 columns, saturation
+    start(0, 8, 1, 6, 20, 2, 5, 0, 12, 2);
+    start(1, 0, 63, 2, 0, 9, 8, 2, 8, 3);
+    start(2, 1, 2, 32, 40, 1, 2, 0, 4, 1);
+    start(3, 11, 1, 2, 5, 0, 1, 0, 2100, 2);
+
+    // Lanes 0 to 2 start again while their own copy streams, so their
+    // updates wait behind it, and the next copy shows the map cleared
+    for (int lane = 0; lane < 3; lane++) begin
+      copy_begin(lane, 20000);
+      start(lane, 3 + lane, 3, 7, 9, 1, 4, 1, 10, 2);
+      wait_copy_end(600);
+    end
+    copy_out(3, 20000);
+    for (int lane = 0; lane < 3; lane++) copy_out(lane, 20000);
+
+    // One point on the map that the saturating copy cleared
+    start(3, 60, 0, 1, 61, 0, 1, 0, 3, 1);
+    copy_out(3, 20000);
+
+    total = 0;
+    for (int lane = 0; lane < lane_count; lane++) begin
+      total += copies_done[lane];
+      if (sts_stall[16*lane +: 16] !== 16'h0) begin
+        fail($sformatf("lane %0d: stall count %0d with the specified clocks", lane, sts_stall[16*lane +: 16]));
+      end
+    end
+    $display("copyout: %0d copies of 256 words checked", total);
+    if (total != 8) fail($sformatf("copyout: %0d copies checked, expected 8", total));
+  endtask
+
+endmodule
