// One lane end to end: no measurement stalls for more than 374 cycles
module stall_lane #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic        clear,
  input  logic [75:0] desc,
  input  logic        cnt_valid,
  input  logic [5:0]  cnt_err,
  input  logic [5:0]  cnt_trans,
  input  logic        port_idle,
  input  logic        point_complete,
  input  logic        handshake_open,
  input  logic        phy_reset_seen,
  input  logic        grant_valid,
  input  logic [1:0]  grant_lane,
  input  logic [3:0]  other_copy_waiting,
  input  logic [3:0]  other_clear_request
);

  // A lower limit is read only by the task that must fail
`ifndef STALL_LIMIT
  `define STALL_LIMIT 374
`endif

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] MEASURE = 2'd1;
  localparam logic [1:0] COPY = 2'd2;
  localparam logic [1:0] CLEAR = 2'd3;
  localparam logic [3:0] STEP_PUSH = 4'd5;
  localparam logic [3:0] STEP_HALT = 4'd7;
  localparam logic [3:0] STEP_ERASE = 4'd8;

  logic         point_request;
  logic [5:0]   point_phase;
  logic [5:0]   point_offset;
  logic         point_accepted;
  logic         push;
  logic [41:0]  push_data;
  logic         flush;
  logic         copy_waiting;
  logic         copy_request;
  logic         clear_request;
  logic [1:0]   state;
  logic [15:0]  stall_count;

  logic         queue_full;
  logic         queue_idle;
  logic         pop;
  logic [41:0]  head_data;

  logic [3:0]   grant_accept;
  logic [3:0]   clear_done;
  logic         slot_end;
  logic [1:0]   slot;
  logic [3:0]   job_now;
  logic [31:0]  job_word;
  logic [3:0]   job_busy;
  logic         blocked;
  logic         cpy_valid;
  logic [7:0]   cpy_index;
  logic [127:0] cpy_data;

  // The margin port is replaced by its lemma below
  assign point_accepted = point_request & port_idle;

  lme_sweep_seq u_seq (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .stop           (stop),
    .clear          (clear),
    .desc           (desc),
    .cnt_valid      (cnt_valid),
    .cnt_err        (cnt_err),
    .cnt_trans      (cnt_trans),
    .point_request  (point_request),
    .point_phase    (point_phase),
    .point_offset   (point_offset),
    .point_accepted (point_accepted),
    .point_complete (point_complete),
    .handshake_open (handshake_open),
    .phy_reset_seen (phy_reset_seen),
    .push           (push),
    .push_data      (push_data),
    .queue_full     (queue_full),
    .queue_idle     (queue_idle),
    .flush          (flush),
    .copy_waiting   (copy_waiting),
    .copy_request   (copy_request),
    .grant_accept   (grant_accept[LANE]),
    .clear_request  (clear_request),
    .clear_done     (clear_done[LANE]),
    .state          (state),
    .stall_count    (stall_count)
  );

  lme_update_queue #(
    .DEPTH (16)
  ) u_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .flush     (flush),
    .slot_end  (slot_end),
    .slot_bank (2'(LANE + 1) + slot),
    .blocked   (blocked),
    .pop       (pop),
    .head_data (head_data),
    .full      (queue_full),
    .idle      (queue_idle)
  );

  // The other lanes request copies and clears at will
  logic [3:0] lane_bit;
  logic [3:0] copy_waiting_all;
  logic [3:0] clear_request_all;

  assign lane_bit = 4'd1 << LANE;
  assign copy_waiting_all = (other_copy_waiting & ~lane_bit) | ({4{copy_waiting}} & lane_bit);
  assign clear_request_all = (other_clear_request & ~lane_bit) | ({4{clear_request}} & lane_bit);

  lme_copy_engine u_copy (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .copy_waiting  (copy_waiting_all),
    .grant_accept  (grant_accept),
    .clear_request (clear_request_all),
    .clear_done    (clear_done),
    .slot_end      (slot_end),
    .slot          (slot),
    .job_now       (job_now),
    .job_word      (job_word),
    .job_busy      (job_busy),
    .bank_data     (512'd0),
    .cpy_valid     (cpy_valid),
    .cpy_index     (cpy_index),
    .cpy_data      (cpy_data)
  );

  assign blocked = job_busy[LANE];

  // Unit state
  // These wires have no driver here. The script connects them to the
  // registers after flattening.
  logic [3:0] seen_step;
  logic [4:0] seen_count;

  logic attempt;

  assign attempt = (state == MEASURE) && (seen_step == STEP_PUSH) && !phy_reset_seen;

  // Clock and the power-up reset
  logic [1:0] core_edges = 2'd0;
  logic       core_clk_past = 1'b0;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    if (core_clk && !core_clk_past && core_edges != 2'd3) core_edges <= core_edges + 2'd1;
    assume (core_clk != core_clk_past);
  end

  // Observers of the four lemmas, written as in their own tasks
  logic       accepted_1 = 1'b0;
  logic       accepted_2 = 1'b0;
  logic [3:0] event_age;
  logic [9:0] since_grant;
  logic       granted_job;
  logic [3:0] since_unblock;

  always @(posedge core_clk) begin
    accepted_1 <= point_accepted;
    accepted_2 <= accepted_1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_age <= 4'd0;
      since_grant <= 10'd0;
      granted_job <= 1'b0;
      since_unblock <= 4'd0;
    end else begin
      if ((start && state == IDLE) || push) event_age <= 4'd1;
      else if (event_age != 4'd15 && event_age != 4'd0) event_age <= event_age + 4'd1;

      if (grant_accept[LANE]) begin
        since_grant <= 10'd0;
        granted_job <= 1'b1;
      end else begin
        if (since_grant != 10'd1023) since_grant <= since_grant + 10'd1;
        if (!blocked) granted_job <= 1'b0;
      end

      if (blocked) since_unblock <= 4'd0;
      else if (since_unblock != 4'd15) since_unblock <= since_unblock + 4'd1;
    end
  end

  // Measurement age, pushes and the age of the last START or push
  logic [9:0] age;
  logic [4:0] pushes;
  logic [9:0] event_at;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      age <= 10'd0;
      pushes <= 5'd0;
      event_at <= 10'd0;
    end else if (start && state == IDLE) begin
      age <= 10'd1;
      pushes <= 5'd0;
      event_at <= 10'd0;
    end else begin
      if (age != 10'd0 && age != 10'd1023) age <= age + 10'd1;
      if (push && pushes != 5'd16) pushes <= pushes + 5'd1;
      if (push) event_at <= age;
    end
  end

  always @(*) begin
    if (core_edges != 2'd3) begin
      assume (!core_rst_n);
    end else begin
      // Lemmas of the margin port, sequencer, slot engine and update queue
      // Each is proved by its own task on the same RTL, with free inputs
      // wherever these units drive it, and each rests only on lemmas proved
      // before it, so assuming them here leaves out no run of the lane.
      if (accepted_1 || accepted_2) assume (!point_complete);
      if (core_rst_n) begin
        if (attempt) assume (event_age >= 4'd9);
        if (blocked && granted_job) assume (since_grant <= 10'd518);
        if (!blocked && since_unblock >= 4'd8) assume (!(attempt && queue_full));
      end

      if (core_rst_n) begin
        // Lane states
        if (state == MEASURE) assert (seen_step <= 4'd6);
        if (state == CLEAR) assert (seen_step == STEP_HALT || seen_step == STEP_ERASE);
        assert (copy_waiting == (state == COPY));

        // Queue empty at START, filled only by pushes 9 cycles apart
        if (state == IDLE || state == COPY || (state == CLEAR && seen_step == STEP_ERASE)) assert (seen_count == 5'd0);
        if (state == MEASURE) begin
          assert (pushes <= 5'd16);
          assert (seen_count <= pushes);
          assert (event_at <= age);
          assert ({5'd0, pushes} * 10'd9 <= event_at);
          if (age != 10'd1023) assert (event_age == ((age - event_at >= 10'd15) ? 4'd15 : 4'(age - event_at)));
        end

        // Slots held only by the copy granted before the START
        if (state != CLEAR && blocked) assert (granted_job);
        if (state == MEASURE) assert (since_grant >= age);
        if (state == MEASURE && !blocked && since_unblock < 4'd8 && {6'd0, since_unblock} < age) begin
          assert (since_grant <= 10'd519 + {6'd0, since_unblock});
        end

        // Stall window
        // A stall cycle needs a full queue, so it comes at least 9 cycles after
        // the 16th push, at age 153 or later. The lemmas end the window at age
        // 526, which leaves at most 374 stall cycles.
        assert (stall_count == 16'd0 || stall_count + 16'd153 <= {6'd0, age});
      end

      // Stall limit, in reset too
      stall_limit: assert (stall_count <= 16'd`STALL_LIMIT);
    end
  end

endmodule
