// Update queue of one lane: once the lane's slots have been free for eight
// cycles, the sequencer never finds the queue full at its push step
module stall_drain #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        attempt,
  input  logic [41:0] push_data,
  input  logic        flush,
  input  logic        blocked
);

  logic         push;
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
  logic         cpy_valid;
  logic [7:0]   cpy_index;
  logic [127:0] cpy_data;

  // attempt is the sequencer at its push step with no phy reset seen
  assign push = attempt & ~queue_full;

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

  // Slot counter of the engine; the lane's slots are held or freed at will
  lme_copy_engine u_copy (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .grant_valid   (1'b0),
    .grant_lane    (2'd0),
    .copy_waiting  (4'd0),
    .grant_accept  (grant_accept),
    .clear_request (4'd0),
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

  // Queue state
  // These wires have no driver here. The script connects them to the
  // queue's registers after flattening.
  logic [4:0] seen_count;
  logic [3:0] seen_read;
  logic [3:0] seen_write;

  // Clock and the power-up reset
  logic [1:0] core_edges = 2'd0;
  logic       core_clk_past = 1'b0;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    if (core_clk && !core_clk_past && core_edges != 2'd3) core_edges <= core_edges + 2'd1;
    assume (core_clk != core_clk_past);
  end

  // Cycles since the last push and since the slots were last held
  logic [3:0] since_push;
  logic [3:0] since_unblock;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since_push <= 4'd15;
      since_unblock <= 4'd0;
    end else begin
      if (push) since_push <= 4'd1;
      else if (since_push != 4'd15) since_push <= since_push + 4'd1;
      if (blocked) since_unblock <= 4'd0;
      else if (since_unblock != 4'd15) since_unblock <= since_unblock + 4'd1;
    end
  end

  always @(*) begin
    if (core_edges != 2'd3) begin
      assume (!core_rst_n);
    end else begin
      // Sequencer lemma, and push and flush never in the same cycle
      if (attempt) assume (since_push >= 4'd9);
      assume (!(flush && attempt));
      if (core_rst_n) begin
        if (!blocked && since_unblock >= 4'd8) assert (!(attempt && queue_full));
        assert (seen_count <= 5'd16);
        assert (seen_write - seen_read == seen_count[3:0]);
      end
    end
  end

endmodule
