// Lane quad: four lanes of sampling, forwarding, sweeping and map accumulation.
// Each lane forwards its data words east and counts errors and transitions,
// while its sequencer steps the margin codes and queues one update per point.
// Four map banks, shared by all lanes in rotating slots, accumulate the updates
// and serve copy and clear jobs, and a finished map leaves on the copy bus.
module lme_quad #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         phy_clk,
  input  logic         phy_rst_n,

  input  logic [127:0] smp_data,
  input  logic [127:0] smp_shadow,
  input  logic [3:0]   smp_valid,

  output logic [23:0]  mrg_phase,
  output logic [23:0]  mrg_offset,
  output logic [3:0]   mrg_req,
  input  logic [3:0]   mrg_ack,

  output logic [127:0] fwd_data,
  output logic [3:0]   fwd_valid,

  input  logic         ctl_valid,
  input  logic [1:0]   ctl_op,
  input  logic [1:0]   ctl_lane,
  input  logic [75:0]  ctl_desc,
  output logic [7:0]   sts_state,
  output logic [63:0]  sts_stall,

  output logic [3:0]   cpy_req,
  input  logic         cpy_grant,
  input  logic [1:0]   cpy_lane,
  output logic         cpy_valid,
  output logic [7:0]   cpy_index,
  output logic [127:0] cpy_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  logic         core_rst_n_sync;
  logic         phy_rst_n_sync;

  logic [3:0]   lane_start;
  logic [3:0]   lane_stop;
  logic [3:0]   lane_clear;
  logic [75:0]  desc;
  logic         grant_valid;
  logic [1:0]   grant_lane;

  logic [3:0]   cnt_valid;
  logic [23:0]  cnt_err;
  logic [23:0]  cnt_trans;

  logic [3:0]   point_request;
  logic [23:0]  point_phase;
  logic [23:0]  point_offset;
  logic [3:0]   point_accepted;
  logic [3:0]   point_complete;
  logic [3:0]   handshake_open;
  logic [3:0]   phy_reset_seen;

  logic [3:0]   push;
  logic [167:0] push_data;
  logic [3:0]   queue_full;
  logic [3:0]   queue_idle;
  logic [3:0]   flush;
  logic [3:0]   pop;
  logic [167:0] head_data;

  logic [3:0]   copy_waiting;
  logic [3:0]   grant_accept;
  logic [3:0]   clear_request;
  logic [3:0]   clear_done;

  logic         slot_end;
  logic [1:0]   slot;
  logic [3:0]   job_now;
  logic [31:0]  job_word;
  logic [3:0]   job_busy;
  logic [511:0] bank_data;

  // Chains 0 to 8 on core_clk and 9 on phy_clk, stitched in the netlist
  assign scan_out = 10'd0;

  // Reset synchronisers
  lme_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  lme_reset_sync u_phy_reset (
    .clk        (phy_clk),
    .rst_n      (phy_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (phy_rst_n_sync)
  );

  // Commands and grants
  lme_quad_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .ctl_valid   (ctl_valid),
    .ctl_op      (ctl_op),
    .ctl_lane    (ctl_lane),
    .ctl_desc    (ctl_desc),
    .cpy_grant   (cpy_grant),
    .cpy_lane    (cpy_lane),
    .lane_start  (lane_start),
    .lane_stop   (lane_stop),
    .lane_clear  (lane_clear),
    .desc        (desc),
    .grant_valid (grant_valid),
    .grant_lane  (grant_lane)
  );

  // Lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [1:0] slot_bank;

    lme_lane_front u_front (
      .clk        (core_clk),
      .rst_n      (core_rst_n_sync),
      .smp_data   (smp_data[32*l +: 32]),
      .smp_shadow (smp_shadow[32*l +: 32]),
      .smp_valid  (smp_valid[l]),
      .fwd_data   (fwd_data[32*l +: 32]),
      .fwd_valid  (fwd_valid[l]),
      .cnt_valid  (cnt_valid[l]),
      .cnt_err    (cnt_err[6*l +: 6]),
      .cnt_trans  (cnt_trans[6*l +: 6])
    );

    lme_sweep_seq u_seq (
      .clk            (core_clk),
      .rst_n          (core_rst_n_sync),
      .scan_en        (scan_en),
      .start          (lane_start[l]),
      .stop           (lane_stop[l]),
      .clear          (lane_clear[l]),
      .desc           (desc),
      .cnt_valid      (cnt_valid[l]),
      .cnt_err        (cnt_err[6*l +: 6]),
      .cnt_trans      (cnt_trans[6*l +: 6]),
      .point_request  (point_request[l]),
      .point_phase    (point_phase[6*l +: 6]),
      .point_offset   (point_offset[6*l +: 6]),
      .point_accepted (point_accepted[l]),
      .point_complete (point_complete[l]),
      .handshake_open (handshake_open[l]),
      .phy_reset_seen (phy_reset_seen[l]),
      .push           (push[l]),
      .push_data      (push_data[42*l +: 42]),
      .queue_full     (queue_full[l]),
      .queue_idle     (queue_idle[l]),
      .flush          (flush[l]),
      .copy_waiting   (copy_waiting[l]),
      .copy_request   (cpy_req[l]),
      .grant_accept   (grant_accept[l]),
      .clear_request  (clear_request[l]),
      .clear_done     (clear_done[l]),
      .state          (sts_state[2*l +: 2]),
      .stall_count    (sts_stall[16*l +: 16])
    );

    lme_margin_port u_margin (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n_sync),
      .phy_clk        (phy_clk),
      .phy_rst_n      (phy_rst_n_sync),
      .point_request  (point_request[l]),
      .point_phase    (point_phase[6*l +: 6]),
      .point_offset   (point_offset[6*l +: 6]),
      .point_accepted (point_accepted[l]),
      .point_complete (point_complete[l]),
      .handshake_open (handshake_open[l]),
      .phy_reset_seen (phy_reset_seen[l]),
      .mrg_phase      (mrg_phase[6*l +: 6]),
      .mrg_offset     (mrg_offset[6*l +: 6]),
      .mrg_req        (mrg_req[l]),
      .mrg_ack        (mrg_ack[l])
    );

    // Bank owned by this lane in the next slot, (l + slot + 1) mod 4
    assign slot_bank = 2'(l + 1) + slot;

    lme_update_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .scan_en   (scan_en),
      .push      (push[l]),
      .push_data (push_data[42*l +: 42]),
      .flush     (flush[l]),
      .slot_end  (slot_end),
      .slot_bank (slot_bank),
      .blocked   (job_busy[l]),
      .pop       (pop[l]),
      .head_data (head_data[42*l +: 42]),
      .full      (queue_full[l]),
      .idle      (queue_idle[l])
    );
  end

  // Map banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    lme_map_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .scan_en   (scan_en),
      .slot_end  (slot_end),
      .slot      (slot),
      .pop       (pop),
      .head_data (head_data),
      .job_now   (job_now),
      .job_word  (job_word),
      .rd_data   (bank_data[128*b +: 128])
    );
  end

  // Copy and clear jobs
  lme_copy_engine u_copy (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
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
    .bank_data     (bank_data),
    .cpy_valid     (cpy_valid),
    .cpy_index     (cpy_index),
    .cpy_data      (cpy_data)
  );

endmodule
