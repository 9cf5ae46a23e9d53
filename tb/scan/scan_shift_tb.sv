// Scan shift through every chain of a stitched netlist
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int PATTERN_BITS = 128;
  localparam int HALF_PERIOD_PS = 2500;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [31:0] length [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:4095];
  integer errors [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer longest;
  integer cycle;
  integer chain;
  reg [31:0] lfsr;
  reg expected;

  always #HALF_PERIOD_PS clock = ~clock;

  // Shift mode with both clocks at 200 MHz and the resets released
  `DUT dut (
    .core_clk(clock),
    .phy_clk(clock),
    .core_rst_n(1'b1),
    .phy_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemh(`LENGTHS, length);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + PATTERN_BITS > 4096) $fatal(1, "chains longer than the pattern store");

    // A different pseudo-random pattern for each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1 + chain * 32'h9e37;
      for (cycle = 0; cycle < 4096; cycle = cycle + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[0];
      end
    end

    // The value shifted in before edge k leaves scan_out after edge k + length
    // - 1, inverted once for each SDFH stage, since the cell has only QN
    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain] = unknown[chain] + 1;
          else if (scan_out[chain] !== expected) errors[chain] = errors[chain] + 1;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("%0s chain %0d: %0d flops, %0d of %0d bits wrong and %0d unknown at scan_out, %0s",
               errors[chain] || unknown[chain] ? "FAIL" : "PASS", chain, length[chain],
               errors[chain], PATTERN_BITS, unknown[chain],
               length[chain][0] ? "inverted" : "not inverted");
    end
    $display("DONE");
    $finish;
  end

endmodule
