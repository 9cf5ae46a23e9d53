// Margin code port of one lane: a four-phase request and acknowledge to the PHY.
// The core side holds the codes and a request level, the phy_clk side raises
// mrg_req with the codes, waits for mrg_ack to rise and fall, and returns a
// completion level. A busy level from the phy_clk side stays high while the PHY
// handshake is open, so a request left open by a core reset is finished before
// the core side may load new codes. A phy_clk reset is passed to the core side
// as a level, so the sequencer can repeat a point that the reset disturbed.
module lme_margin_port (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       phy_clk,
  input  logic       phy_rst_n,

  input  logic       point_request,
  input  logic [5:0] point_phase,
  input  logic [5:0] point_offset,
  output logic       point_accepted,
  output logic       point_complete,
  output logic       handshake_open,
  output logic       phy_reset_seen,

  output logic [5:0] mrg_phase,
  output logic [5:0] mrg_offset,
  output logic       mrg_req,
  input  logic       mrg_ack
);

  logic       core_req;
  logic [5:0] core_phase;
  logic [5:0] core_offset;
  logic       done_sync;
  logic       busy_sync;
  logic       busy_seen;
  logic       port_idle;
  logic       phy_running;

  logic       req_sync;
  logic       ack_sync;
  logic       phy_idle;
  logic       phy_issue;
  logic       phy_req;
  logic       phy_ack_low;
  logic       phy_done;
  logic       phy_busy;
  logic       next_req;
  logic       next_ack_low;
  logic       next_done;

  // Completion and busy into core_clk
  lme_sync #(.WIDTH(1)) u_done_sync (
    .clk (core_clk),
    .d   (phy_done),
    .q   (done_sync)
  );

  lme_sync #(.WIDTH(1)) u_busy_sync (
    .clk (core_clk),
    .d   (phy_busy),
    .q   (busy_sync)
  );

  // Phy reset into core_clk
  // The inversion follows the synchroniser to keep logic off the crossing.
  lme_sync #(.WIDTH(1)) u_phy_reset_sync (
    .clk (core_clk),
    .d   (phy_rst_n),
    .q   (phy_running)
  );

  assign phy_reset_seen = ~phy_running;

  // Busy reads high while the core side is in reset
  assign busy_seen = busy_sync | ~core_rst_n;
  assign port_idle = ~core_req & ~done_sync & ~busy_seen;
  assign point_accepted = point_request & port_idle;
  assign point_complete = core_req & done_sync;
  assign handshake_open = core_req;

  // Core code registers
  // They have no reset and load only with a new request, so a core reset
  // can never change the codes that the phy_clk side may be sampling.
  always_ff @(posedge core_clk) begin
    if (point_accepted) begin
      core_phase <= point_phase;
      core_offset <= point_offset;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_req <= 1'b0;
    end else if (point_accepted) begin
      core_req <= 1'b1;
    end else if (done_sync) begin
      core_req <= 1'b0;
    end
  end

  // Request and acknowledge into phy_clk
  lme_sync #(.WIDTH(1)) u_req_sync (
    .clk (phy_clk),
    .d   (core_req),
    .q   (req_sync)
  );

  lme_sync #(.WIDTH(1)) u_ack_sync (
    .clk (phy_clk),
    .d   (mrg_ack),
    .q   (ack_sync)
  );

  // PHY handshake states
  assign phy_idle = ~phy_req & ~phy_ack_low & ~phy_done;
  assign phy_issue = phy_idle & req_sync & ~ack_sync;

  always_comb begin
    next_req = phy_req;
    next_ack_low = phy_ack_low;
    next_done = phy_done;
    if (phy_issue) begin
      next_req = 1'b1;
    end
    if (phy_req && ack_sync) begin
      next_req = 1'b0;
      next_ack_low = 1'b1;
    end
    if (phy_ack_low && !ack_sync) begin
      next_ack_low = 1'b0;
      next_done = 1'b1;
    end
    if (phy_done && !req_sync) begin
      next_done = 1'b0;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      phy_req <= 1'b0;
      phy_ack_low <= 1'b0;
      phy_done <= 1'b0;
      phy_busy <= 1'b0;
    end else begin
      phy_req <= next_req;
      phy_ack_low <= next_ack_low;
      phy_done <= next_done;
      phy_busy <= next_req | next_ack_low | next_done | ack_sync;
    end
  end

  // Codes at the port
  // They load only as mrg_req rises and take no reset, so they hold the last
  // requested point across a phy_clk reset.
  always_ff @(posedge phy_clk) begin
    if (phy_issue && phy_rst_n) begin
      mrg_phase <= core_phase;
      mrg_offset <= core_offset;
    end
  end

  assign mrg_req = phy_req & phy_rst_n;

endmodule
