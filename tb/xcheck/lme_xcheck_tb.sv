`timescale 1ns/1ps

// Four-state reset check: every register starts unknown, both resets are applied
// at their minimum length, and the handshake outputs must then stay known.
module lme_xcheck_tb;

  localparam real CORE_PERIOD = 0.94117;
  localparam real PHY_PERIOD = 3.7647;
  localparam int CHECK_CYCLES = 700;

  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic phy_rst_n = 1'b1;

  logic [511:0] smp_data = '0;
  logic [511:0] smp_shadow = '0;
  logic [15:0]  smp_valid = '0;
  wire  [95:0]  mrg_phase;
  wire  [95:0]  mrg_offset;
  wire  [15:0]  mrg_req;
  logic [15:0]  mrg_ack = '0;
  wire  [511:0] fwd_data;
  wire  [15:0]  fwd_valid;
  logic [31:0]  cfg_data = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_last = 1'b0;
  wire          cfg_ready;
  wire  [31:0]  rsp_data;
  wire          rsp_valid;
  wire          rsp_last;
  logic         rsp_ready = 1'b1;
  wire  [39:0]  scan_out;

  lme_top dut (
    .core_clk   (core_clk),
    .phy_clk    (phy_clk),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_rst_n),
    .smp_data   (smp_data),
    .smp_shadow (smp_shadow),
    .smp_valid  (smp_valid),
    .mrg_phase  (mrg_phase),
    .mrg_offset (mrg_offset),
    .mrg_req    (mrg_req),
    .mrg_ack    (mrg_ack),
    .fwd_data   (fwd_data),
    .fwd_valid  (fwd_valid),
    .cfg_data   (cfg_data),
    .cfg_valid  (cfg_valid),
    .cfg_last   (cfg_last),
    .cfg_ready  (cfg_ready),
    .rsp_data   (rsp_data),
    .rsp_valid  (rsp_valid),
    .rsp_last   (rsp_last),
    .rsp_ready  (rsp_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (40'h0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(PHY_PERIOD / 2.0) phy_clk = ~phy_clk;
  end

  // Sample words and a PHY that acknowledges every request
  always @(negedge core_clk) begin
    smp_valid = {$random} & 16'hFFFF;
    smp_data = {16{$random}};
    smp_shadow = {16{$random}};
  end

  genvar lane;
  for (lane = 0; lane < 16; lane = lane + 1) begin : phy
    always @(mrg_req[lane]) begin
      if (mrg_req[lane] === 1'b1) #5 mrg_ack[lane] = 1'b1;
      else if (mrg_req[lane] === 1'b0) #5 mrg_ack[lane] = 1'b0;
    end
  end

  // Checks
  integer failures = 0;
  integer responses = 0;
  bit checking = 1'b0;

  task automatic report(input string name, input logic [63:0] value);
    failures = failures + 1;
    if (failures <= 10) $display("XCHECK: %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ready)) report("cfg_ready", cfg_ready);
      if ($isunknown(rsp_valid)) report("rsp_valid", rsp_valid);
      if ($isunknown(rsp_last)) report("rsp_last", rsp_last);
      if ($isunknown(fwd_valid)) report("fwd_valid", fwd_valid);
      if (rsp_valid === 1'b1 && $isunknown(rsp_data)) report("rsp_data", rsp_data);
      if (rsp_valid === 1'b1 && rsp_ready) responses = responses + 1;
    end
  end

  always @(posedge phy_clk) begin
    if (checking && $isunknown(mrg_req)) report("mrg_req", mrg_req);
  end

  // One status read and one start, so that responses and margin requests move
  task automatic send_word(input logic [31:0] word, input bit last);
    @(negedge core_clk);
    cfg_data = word;
    cfg_last = last;
    cfg_valid = 1'b1;
    @(posedge core_clk);
    for (int wait_cycles = 0; wait_cycles < 100 && cfg_ready !== 1'b1; wait_cycles++) @(posedge core_clk);
    @(negedge core_clk);
    cfg_valid = 1'b0;
  endtask

  initial begin
    // Some cycles with every register unknown
    repeat (6) @(posedge core_clk);

`ifndef SKIP_RESET
    // Both resets at their minimum length, released on their own clocks
    @(negedge core_clk);
    core_rst_n = 1'b0;
    phy_rst_n = 1'b0;
    fork
      begin
        #(8 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        #(8 * PHY_PERIOD);
        phy_rst_n = 1'b1;
      end
    join
`endif
    checking = 1'b1;

    repeat (600) @(posedge core_clk);
    send_word(32'h0600_0000, 1'b0);
    send_word(32'h0000_83F1, 1'b1);
    repeat (CHECK_CYCLES - 600) @(posedge core_clk);

    if (responses != 3) begin
      failures = failures + 1;
      $display("XCHECK: %0d response words to the status read, expected 3", responses);
    end
    if (failures == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d unknown control output samples", failures);
    end
    $finish;
  end

endmodule
