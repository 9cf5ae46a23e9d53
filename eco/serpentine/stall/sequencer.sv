// Sweep sequencer: a push, and every cycle that waits at the push step, comes
// at least nine cycles after the START taken or the push before it
module stall_sequencer (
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
  input  logic        queue_full,
  input  logic        queue_idle,
  input  logic        grant_accept,
  input  logic        clear_done
);

  logic        point_request;
  logic [5:0]  point_phase;
  logic [5:0]  point_offset;
  logic        point_accepted;
  logic        push;
  logic [41:0] push_data;
  logic        flush;
  logic        copy_waiting;
  logic        copy_request;
  logic        clear_request;
  logic [1:0]  state;
  logic [15:0] stall_count;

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
    .grant_accept   (grant_accept),
    .clear_request  (clear_request),
    .clear_done     (clear_done),
    .state          (state),
    .stall_count    (stall_count)
  );

  // Clock and the power-up reset
  logic [1:0] core_edges = 2'd0;
  logic       core_clk_past = 1'b0;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    if (core_clk && !core_clk_past && core_edges != 2'd3) core_edges <= core_edges + 2'd1;
    assume (core_clk != core_clk_past);
  end

  // Accepts of the last two cycles, for the port lemma
  logic accepted_1 = 1'b0;
  logic accepted_2 = 1'b0;

  always @(posedge core_clk) begin
    accepted_1 <= point_accepted;
    accepted_2 <= accepted_1;
  end

  // Step of the sequencer
  // This wire has no driver here. The script connects it to the sequencer's
  // step register after flattening.
  logic [3:0]  seen_step;
  logic        attempt;

  assign attempt = (state == 2'd1) && (seen_step == 4'd5) && !phy_reset_seen;

  // Cycles since the last START taken or push, and since the last push alone
  logic [3:0]  since_push;
  logic [3:0]  event_age;
  logic [15:0] stall_before;
  logic        counted_before;

  always @(posedge core_clk) begin
    if (!core_rst_n) since_push <= 4'd15;
    else if (push) since_push <= 4'd1;
    else if (since_push != 4'd15) since_push <= since_push + 4'd1;
    if (!core_rst_n) event_age <= 4'd0;
    else if ((start && state == 2'd0) || push) event_age <= 4'd1;
    else if (event_age != 4'd15 && event_age != 4'd0) event_age <= event_age + 4'd1;
    stall_before <= stall_count;
    counted_before <= (state == 2'd1) && queue_full;
  end

  always @(*) begin
    if (core_edges != 2'd3) begin
      assume (!core_rst_n);
    end else begin
      if (accepted_1 || accepted_2) assume (!point_complete);

      // Environment of the update queue lemma, which assumes it in reset too
      if (attempt) assert (since_push >= 4'd9);
      assert (!(flush && attempt));

      if (core_rst_n) begin
        if (push) assert (event_age >= 4'd9);
        if (attempt) assert (event_age >= 4'd9);
        if (stall_count != stall_before && stall_count != 16'd0) begin
          assert (stall_count == stall_before + 16'd1 && counted_before && event_age >= 4'd10);
        end
      end
    end
  end

endmodule
