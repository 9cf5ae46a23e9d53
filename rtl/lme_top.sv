// Lane margining and eye-map engine, top level.
// Four lane quads do the sampling, forwarding, sweeps and map accumulation.
// The top strip holds the packet endpoint, the command unit, the copy arbiter,
// two map buffers with their tracers and the result store. Sample, forward
// and margin-code ports run straight to the quads, and everything that passes
// between the strip and a quad is registered at both ends.
module lme_top (
  input  logic         core_clk,
  input  logic         phy_clk,
  input  logic         core_rst_n,
  input  logic         phy_rst_n,

  input  logic [511:0] smp_data,
  input  logic [511:0] smp_shadow,
  input  logic [15:0]  smp_valid,

  output logic [95:0]  mrg_phase,
  output logic [95:0]  mrg_offset,
  output logic [15:0]  mrg_req,
  input  logic [15:0]  mrg_ack,

  output logic [511:0] fwd_data,
  output logic [15:0]  fwd_valid,

  input  logic [31:0]  cfg_data,
  input  logic         cfg_valid,
  input  logic         cfg_last,
  output logic         cfg_ready,

  output logic [31:0]  rsp_data,
  output logic         rsp_valid,
  output logic         rsp_last,
  input  logic         rsp_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [49:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [49:0]  scan_out
);

  logic         rst_n;

  // Quad ports
  logic [3:0]   ctl_valid;
  logic [1:0]   ctl_op;
  logic [1:0]   ctl_lane;
  logic [75:0]  ctl_desc;
  logic [31:0]  sts_state;
  logic [255:0] sts_stall;
  logic [15:0]  cpy_req;
  logic [3:0]   cpy_grant;
  logic [1:0]   cpy_lane;
  logic [3:0]   cpy_valid;
  logic [31:0]  cpy_index;
  logic [511:0] cpy_data;

  // Quad outputs, registered in the strip
  logic [31:0]  sts_state_reg;
  logic [255:0] sts_stall_reg;
  logic [15:0]  cpy_req_reg;
  logic [3:0]   cpy_valid_reg;
  logic [31:0]  cpy_index_reg;
  logic [511:0] cpy_data_reg;

  // Packets and commands
  logic         command_valid;
  logic [7:0]   command_error;
  logic [7:0]   command_opcode;
  logic [3:0]   command_lane;
  logic [7:0]   command_tag;
  logic [1:0]   command_index;
  logic [31:0]  command_data;
  logic         command_done;
  logic         response_valid;
  logic         response_start;
  logic [31:0]  response_data;
  logic         response_end;
  logic         response_pop;

  // Packet streams between the south slices and the strip
  logic [31:0]  cfg_strip_data;
  logic         cfg_strip_valid;
  logic         cfg_strip_last;
  logic         cfg_strip_ready;
  logic [31:0]  rsp_strip_data;
  logic         rsp_strip_valid;
  logic         rsp_strip_last;
  logic         rsp_strip_ready;

  // Copies and walks
  logic         hold_valid;
  logic [3:0]   hold_lane;
  logic [1:0]   buffer_start;
  logic [3:0]   start_lane;
  logic [7:0]   walk_tag;
  logic [15:0]  walk_limit;
  logic [5:0]   walk_phase_count;
  logic [5:0]   walk_offset_count;
  logic [1:0]   walk_done;

  // Result store
  logic [1:0]   write_valid;
  logic [15:0]  write_address;
  logic [63:0]  write_data;
  logic [1:0]   write_final;
  logic [7:0]   write_lane;
  logic [15:0]  write_tag;
  logic [11:0]  write_height;
  logic [11:0]  write_width;
  logic [21:0]  write_area;
  logic [31:0]  write_trans;
  logic [1:0]   write_accept;
  logic         read_request;
  logic [7:0]   read_address;
  logic         read_accept;
  logic [31:0]  read_data;
  logic         read_data_valid;
  logic [15:0]  result_done;
  logic [127:0] result_tag;
  logic [95:0]  result_height;
  logic [95:0]  result_width;
  logic [175:0] result_area;
  logic [255:0] result_trans;
  logic         notice_set;
  logic [3:0]   notice_lane;

  // The strip's own chains are stitched in the netlist
  assign scan_out[49:40] = 10'd0;

  lme_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n)
  );

  // Lane quads, lanes 4q to 4q+3 in quad q
  lme_quad u_quad0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .phy_clk    (phy_clk),
    .phy_rst_n  (phy_rst_n),
    .smp_data   (smp_data[127:0]),
    .smp_shadow (smp_shadow[127:0]),
    .smp_valid  (smp_valid[3:0]),
    .mrg_phase  (mrg_phase[23:0]),
    .mrg_offset (mrg_offset[23:0]),
    .mrg_req    (mrg_req[3:0]),
    .mrg_ack    (mrg_ack[3:0]),
    .fwd_data   (fwd_data[127:0]),
    .fwd_valid  (fwd_valid[3:0]),
    .ctl_valid  (ctl_valid[0]),
    .ctl_op     (ctl_op),
    .ctl_lane   (ctl_lane),
    .ctl_desc   (ctl_desc),
    .sts_state  (sts_state[7:0]),
    .sts_stall  (sts_stall[63:0]),
    .cpy_req    (cpy_req[3:0]),
    .cpy_grant  (cpy_grant[0]),
    .cpy_lane   (cpy_lane),
    .cpy_valid  (cpy_valid[0]),
    .cpy_index  (cpy_index[7:0]),
    .cpy_data   (cpy_data[127:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:0]),
    .scan_out   (scan_out[9:0])
  );

  lme_quad u_quad1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .phy_clk    (phy_clk),
    .phy_rst_n  (phy_rst_n),
    .smp_data   (smp_data[255:128]),
    .smp_shadow (smp_shadow[255:128]),
    .smp_valid  (smp_valid[7:4]),
    .mrg_phase  (mrg_phase[47:24]),
    .mrg_offset (mrg_offset[47:24]),
    .mrg_req    (mrg_req[7:4]),
    .mrg_ack    (mrg_ack[7:4]),
    .fwd_data   (fwd_data[255:128]),
    .fwd_valid  (fwd_valid[7:4]),
    .ctl_valid  (ctl_valid[1]),
    .ctl_op     (ctl_op),
    .ctl_lane   (ctl_lane),
    .ctl_desc   (ctl_desc),
    .sts_state  (sts_state[15:8]),
    .sts_stall  (sts_stall[127:64]),
    .cpy_req    (cpy_req[7:4]),
    .cpy_grant  (cpy_grant[1]),
    .cpy_lane   (cpy_lane),
    .cpy_valid  (cpy_valid[1]),
    .cpy_index  (cpy_index[15:8]),
    .cpy_data   (cpy_data[255:128]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:10]),
    .scan_out   (scan_out[19:10])
  );

  lme_quad u_quad2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .phy_clk    (phy_clk),
    .phy_rst_n  (phy_rst_n),
    .smp_data   (smp_data[383:256]),
    .smp_shadow (smp_shadow[383:256]),
    .smp_valid  (smp_valid[11:8]),
    .mrg_phase  (mrg_phase[71:48]),
    .mrg_offset (mrg_offset[71:48]),
    .mrg_req    (mrg_req[11:8]),
    .mrg_ack    (mrg_ack[11:8]),
    .fwd_data   (fwd_data[383:256]),
    .fwd_valid  (fwd_valid[11:8]),
    .ctl_valid  (ctl_valid[2]),
    .ctl_op     (ctl_op),
    .ctl_lane   (ctl_lane),
    .ctl_desc   (ctl_desc),
    .sts_state  (sts_state[23:16]),
    .sts_stall  (sts_stall[191:128]),
    .cpy_req    (cpy_req[11:8]),
    .cpy_grant  (cpy_grant[2]),
    .cpy_lane   (cpy_lane),
    .cpy_valid  (cpy_valid[2]),
    .cpy_index  (cpy_index[23:16]),
    .cpy_data   (cpy_data[383:256]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[29:20]),
    .scan_out   (scan_out[29:20])
  );

  lme_quad u_quad3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .phy_clk    (phy_clk),
    .phy_rst_n  (phy_rst_n),
    .smp_data   (smp_data[511:384]),
    .smp_shadow (smp_shadow[511:384]),
    .smp_valid  (smp_valid[15:12]),
    .mrg_phase  (mrg_phase[95:72]),
    .mrg_offset (mrg_offset[95:72]),
    .mrg_req    (mrg_req[15:12]),
    .mrg_ack    (mrg_ack[15:12]),
    .fwd_data   (fwd_data[511:384]),
    .fwd_valid  (fwd_valid[15:12]),
    .ctl_valid  (ctl_valid[3]),
    .ctl_op     (ctl_op),
    .ctl_lane   (ctl_lane),
    .ctl_desc   (ctl_desc),
    .sts_state  (sts_state[31:24]),
    .sts_stall  (sts_stall[255:192]),
    .cpy_req    (cpy_req[15:12]),
    .cpy_grant  (cpy_grant[3]),
    .cpy_lane   (cpy_lane),
    .cpy_valid  (cpy_valid[3]),
    .cpy_index  (cpy_index[31:24]),
    .cpy_data   (cpy_data[511:384]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:30]),
    .scan_out   (scan_out[39:30])
  );

  // Quad status and copy beats
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sts_state_reg <= '1;
      cpy_req_reg <= 16'd0;
      cpy_valid_reg <= 4'd0;
    end else begin
      sts_state_reg <= sts_state;
      cpy_req_reg <= cpy_req;
      cpy_valid_reg <= cpy_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sts_stall_reg <= sts_stall;
    cpy_index_reg <= cpy_index;
    cpy_data_reg <= cpy_data;
  end

  // Packet port slices
  // They are placed in the south channel beside the ports, so the long run
  // across u_quad3 and u_quad2 to the strip is register to register. Each
  // takes the core reset through a register of its own there.
  lme_stream_slice #(
    .WIDTH (33)
  ) u_cfg_slice (
    .clk        (core_clk),
    .port_rst_n (core_rst_n),
    .sync_rst_n (rst_n),
    .test_mode  (test_mode),
    .in_data    ({cfg_last, cfg_data}),
    .in_valid   (cfg_valid),
    .in_ready   (cfg_ready),
    .out_data   ({cfg_strip_last, cfg_strip_data}),
    .out_valid  (cfg_strip_valid),
    .out_ready  (cfg_strip_ready)
  );

  lme_stream_slice #(
    .WIDTH (33)
  ) u_rsp_slice (
    .clk        (core_clk),
    .port_rst_n (core_rst_n),
    .sync_rst_n (rst_n),
    .test_mode  (test_mode),
    .in_data    ({rsp_strip_last, rsp_strip_data}),
    .in_valid   (rsp_strip_valid),
    .in_ready   (rsp_strip_ready),
    .out_data   ({rsp_last, rsp_data}),
    .out_valid  (rsp_valid),
    .out_ready  (rsp_ready)
  );

  // Packet endpoint
  lme_packet_rx u_packet_rx (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .cfg_data       (cfg_strip_data),
    .cfg_valid      (cfg_strip_valid),
    .cfg_last       (cfg_strip_last),
    .cfg_ready      (cfg_strip_ready),
    .command_valid  (command_valid),
    .command_error  (command_error),
    .command_opcode (command_opcode),
    .command_lane   (command_lane),
    .command_tag    (command_tag),
    .command_index  (command_index),
    .command_data   (command_data),
    .command_done   (command_done)
  );

  lme_packet_tx u_packet_tx (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .response_valid (response_valid),
    .response_start (response_start),
    .response_data  (response_data),
    .response_end   (response_end),
    .response_pop   (response_pop),
    .notice_set     (notice_set),
    .notice_lane    (notice_lane),
    .result_tag     (result_tag),
    .rsp_data       (rsp_strip_data),
    .rsp_valid      (rsp_strip_valid),
    .rsp_last       (rsp_strip_last),
    .rsp_ready      (rsp_strip_ready)
  );

  lme_command u_command (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_error     (command_error),
    .command_opcode    (command_opcode),
    .command_lane      (command_lane),
    .command_tag       (command_tag),
    .command_index     (command_index),
    .command_data      (command_data),
    .command_done      (command_done),
    .sts_state         (sts_state_reg),
    .sts_stall         (sts_stall_reg),
    .ctl_valid         (ctl_valid),
    .ctl_op            (ctl_op),
    .ctl_lane          (ctl_lane),
    .ctl_desc          (ctl_desc),
    .walk_lane         (start_lane),
    .walk_tag          (walk_tag),
    .walk_limit        (walk_limit),
    .walk_phase_count  (walk_phase_count),
    .walk_offset_count (walk_offset_count),
    .hold_valid        (hold_valid),
    .hold_lane         (hold_lane),
    .result_done       (result_done),
    .result_tag        (result_tag),
    .result_height     (result_height),
    .result_width      (result_width),
    .result_area       (result_area),
    .result_trans      (result_trans),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_accept       (read_accept),
    .read_data         (read_data),
    .read_data_valid   (read_data_valid),
    .response_valid    (response_valid),
    .response_start    (response_start),
    .response_data     (response_data),
    .response_end      (response_end),
    .response_pop      (response_pop)
  );

  // Copies
  lme_copy_arbiter u_copy_arbiter (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .request      (cpy_req_reg),
    .hold_valid   (hold_valid),
    .hold_lane    (hold_lane),
    .walk_done    (walk_done),
    .cpy_grant    (cpy_grant),
    .cpy_lane     (cpy_lane),
    .buffer_start (buffer_start),
    .start_lane   (start_lane)
  );

  lme_map_buffer u_buffer0 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .start              (buffer_start[0]),
    .start_lane         (start_lane),
    .start_tag          (walk_tag),
    .start_limit        (walk_limit),
    .start_phase_count  (walk_phase_count),
    .start_offset_count (walk_offset_count),
    .beat_valid         (cpy_valid_reg),
    .beat_index         (cpy_index_reg),
    .beat_data          (cpy_data_reg),
    .result_valid       (write_valid[0]),
    .result_address     (write_address[7:0]),
    .result_data        (write_data[31:0]),
    .result_final       (write_final[0]),
    .result_lane        (write_lane[3:0]),
    .result_tag         (write_tag[7:0]),
    .result_height      (write_height[5:0]),
    .result_width       (write_width[5:0]),
    .result_area        (write_area[10:0]),
    .result_trans       (write_trans[15:0]),
    .result_accept      (write_accept[0]),
    .walk_done          (walk_done[0])
  );

  lme_map_buffer u_buffer1 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .start              (buffer_start[1]),
    .start_lane         (start_lane),
    .start_tag          (walk_tag),
    .start_limit        (walk_limit),
    .start_phase_count  (walk_phase_count),
    .start_offset_count (walk_offset_count),
    .beat_valid         (cpy_valid_reg),
    .beat_index         (cpy_index_reg),
    .beat_data          (cpy_data_reg),
    .result_valid       (write_valid[1]),
    .result_address     (write_address[15:8]),
    .result_data        (write_data[63:32]),
    .result_final       (write_final[1]),
    .result_lane        (write_lane[7:4]),
    .result_tag         (write_tag[15:8]),
    .result_height      (write_height[11:6]),
    .result_width       (write_width[11:6]),
    .result_area        (write_area[21:11]),
    .result_trans       (write_trans[31:16]),
    .result_accept      (write_accept[1]),
    .walk_done          (walk_done[1])
  );

  // Results
  lme_result_store u_result_store (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_final     (write_final),
    .write_lane      (write_lane),
    .write_tag       (write_tag),
    .write_height    (write_height),
    .write_width     (write_width),
    .write_area      (write_area),
    .write_trans     (write_trans),
    .write_accept    (write_accept),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_accept     (read_accept),
    .read_data       (read_data),
    .read_data_valid (read_data_valid),
    .clear_valid     (buffer_start != 2'b00),
    .clear_lane      (start_lane),
    .result_done     (result_done),
    .result_tag      (result_tag),
    .result_height   (result_height),
    .result_width    (result_width),
    .result_area     (result_area),
    .result_trans    (result_trans),
    .notice_set      (notice_set),
    .notice_lane     (notice_lane)
  );

endmodule
