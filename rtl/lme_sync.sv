// Two-flop synchroniser for level signals
module lme_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset on either stage. A reset of the receiving domain lasts
  // longer than two cycles, so the pair is flushed before it is used.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
