// Input registers for lane commands and copy grants from the top
module lme_quad_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ctl_valid,
  input  logic [1:0]  ctl_op,
  input  logic [1:0]  ctl_lane,
  input  logic [75:0] ctl_desc,
  input  logic        cpy_grant,
  input  logic [1:0]  cpy_lane,

  output logic [3:0]  lane_start,
  output logic [3:0]  lane_stop,
  output logic [3:0]  lane_clear,
  output logic [75:0] desc,
  output logic        grant_valid,
  output logic [1:0]  grant_lane
);

  localparam logic [1:0] OP_START = 2'd0;
  localparam logic [1:0] OP_STOP = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  logic       command_valid;
  logic [1:0] command_op;
  logic [1:0] command_lane;
  logic       desc_clk;

  // Command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      command_valid <= ctl_valid;
      grant_valid <= cpy_grant;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= ctl_op;
    command_lane <= ctl_lane;
    grant_lane <= cpy_lane;
  end

  // Descriptor, loaded only with a command
  lme_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (ctl_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= ctl_desc;
  end

  // Per-lane decode
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_start[l] = command_valid & (command_op == OP_START) & (command_lane == 2'(l));
    assign lane_stop[l] = command_valid & (command_op == OP_STOP) & (command_lane == 2'(l));
    assign lane_clear[l] = command_valid & (command_op == OP_CLEAR) & (command_lane == 2'(l));
  end

endmodule
