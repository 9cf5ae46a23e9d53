// Slot engine: a copy granted to a lane holds the lane's slots for at most 519 cycles
module stall_job #(
  parameter int LANE = 0
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       grant_valid,
  input  logic [1:0] grant_lane,
  input  logic [3:0] copy_waiting,
  input  logic [3:0] clear_request
);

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

  lme_copy_engine u_copy (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .copy_waiting  (copy_waiting),
    .grant_accept  (grant_accept),
    .clear_request (clear_request),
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

  // Engine state of the lane
  // These wires have no driver here. The script connects them to the
  // engine's registers after flattening.
  logic [3:0] seen_started;
  logic [3:0] seen_copy;
  logic       busy;
  logic [7:0] word;

  assign busy = job_busy[LANE];
  assign word = job_word[8*LANE +: 8];

  // Clock and the power-up reset
  logic [1:0] core_edges = 2'd0;
  logic       core_clk_past = 1'b0;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    if (core_clk && !core_clk_past && core_edges != 2'd3) core_edges <= core_edges + 2'd1;
    assume (core_clk != core_clk_past);
  end

  // Cycles since the grant of the job that holds the slots
  logic [9:0] since_grant;
  logic       granted_job;
  logic [3:0] wait_left;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since_grant <= 10'd0;
      granted_job <= 1'b0;
    end else if (grant_accept[LANE]) begin
      since_grant <= 10'd0;
      granted_job <= 1'b1;
    end else begin
      if (since_grant != 10'd1023) since_grant <= since_grant + 10'd1;
      if (!busy) granted_job <= 1'b0;
    end
  end

  // Cycles until the lane owns bank 0 at a slot end
  assign wait_left = {1'b0, 2'(3 - LANE) - slot, 1'b0} + {3'd0, ~slot_end};

  always @(*) begin
    if (core_edges != 2'd3) begin
      assume (!core_rst_n);
    end else if (core_rst_n) begin
      if (busy && granted_job) assert (since_grant <= 10'd518);

      // Inductive form: the job waits for its bank 0 slot, then takes a word every slot
      if (!busy) assert (!seen_started[LANE] && word == 8'd0);
      if (busy) assert (seen_started[LANE] == (word != 8'd0));
      if (busy && granted_job) assert (seen_copy[LANE]);
      if (busy && granted_job && word == 8'd0) assert (since_grant + {6'd0, wait_left} <= 10'd7);
      if (busy && granted_job && word != 8'd0) begin
        assert (since_grant <= {1'b0, word, 1'b0} + {9'd0, slot_end} + 10'd7);
      end
    end
  end

endmodule
