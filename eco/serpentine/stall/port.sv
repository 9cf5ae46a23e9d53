// Margin port: a completion never reaches the sequencer in the two cycles after its accept
module stall_port (
  input  logic       core_clk,
  input  logic       phy_clk,
  input  logic       core_reset_port,
  input  logic       phy_reset_port,
  input  logic       point_request,
  input  logic [5:0] point_phase,
  input  logic [5:0] point_offset,
  input  logic       mrg_ack
);

  logic       point_accepted;
  logic       point_complete;
  logic       handshake_open;
  logic       phy_reset_seen;
  logic [5:0] mrg_phase;
  logic [5:0] mrg_offset;
  logic       mrg_req;

  logic       core_rst_n;
  logic       phy_rst_n;

  lme_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_reset_port),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  lme_reset_sync u_phy_reset (
    .clk        (phy_clk),
    .rst_n      (phy_reset_port),
    .test_mode  (1'b0),
    .rst_n_sync (phy_rst_n)
  );

  lme_margin_port u_margin (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_clk        (phy_clk),
    .phy_rst_n      (phy_rst_n),
    .point_request  (point_request),
    .point_phase    (point_phase),
    .point_offset   (point_offset),
    .point_accepted (point_accepted),
    .point_complete (point_complete),
    .handshake_open (handshake_open),
    .phy_reset_seen (phy_reset_seen),
    .mrg_phase      (mrg_phase),
    .mrg_offset     (mrg_offset),
    .mrg_req        (mrg_req),
    .mrg_ack        (mrg_ack)
  );

  // Clocks, resets and the PHY
  // core_clk toggles at every solver step and phy_clk at any step or none, so
  // phy_clk runs at most as fast as core_clk, at any phase, and may stop. The
  // lemma fails with a faster phy_clk: a PHY reset that ends as a point
  // completes leaves the request in the synchroniser, and the repeated point
  // can then complete within two cycles of its accept. Each reset port starts
  // low and stays low for at least 8 edges of its clock, the specification's
  // minimum, and the PHY keeps the four-phase handshake.
  logic       core_clk_past = 1'b0;
  logic       phy_clk_past = 1'b0;
  logic       core_reset_past = 1'b0;
  logic       phy_reset_past = 1'b0;
  logic       ack_past = 1'b0;
  logic       requested = 1'b0;
  logic [3:0] core_low_edges = 4'd0;
  logic [3:0] phy_low_edges = 4'd0;
  logic       started = 1'b0;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    phy_clk_past <= phy_clk;
    assume (core_clk != core_clk_past);
    core_reset_past <= core_reset_port;
    phy_reset_past <= phy_reset_port;
    ack_past <= mrg_ack;
    started <= 1'b1;
    if (core_reset_port) core_low_edges <= 4'd0;
    else if (core_clk && !core_clk_past && core_low_edges != 4'd15) core_low_edges <= core_low_edges + 4'd1;
    if (phy_reset_port) phy_low_edges <= 4'd0;
    else if (phy_clk && !phy_clk_past && phy_low_edges != 4'd15) phy_low_edges <= phy_low_edges + 4'd1;
    if (mrg_req) requested <= 1'b1;
    else if (!mrg_ack && ack_past) requested <= 1'b0;
  end

  always @(*) begin
    if (!started) begin
      assume (!core_reset_port);
      assume (!phy_reset_port);
    end
    if (core_reset_port && !core_reset_past) assume (core_low_edges >= 4'd8);
    if (phy_reset_port && !phy_reset_past) assume (phy_low_edges >= 4'd8);
    if (mrg_ack && !ack_past) assume (requested || mrg_req);
    if (!mrg_ack && ack_past) assume (!mrg_req);
  end

  // Accepts of the last two cycles
  logic accepted_1 = 1'b0;
  logic accepted_2 = 1'b0;

  always @(posedge core_clk) begin
    accepted_1 <= point_accepted;
    accepted_2 <= accepted_1;
  end

  always @(*) begin
    if (accepted_1 || accepted_2) assert (!point_complete);
  end

endmodule
