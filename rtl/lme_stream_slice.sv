// Valid/ready register slice for a packet stream.
// Words pass through an output register, so a word taken at the input leaves
// one cycle later. Upstream ready is a register too: when the output stalls,
// the word already on its way is caught in a skid register and ready drops in
// the next cycle. Neither side's handshake reaches the other combinationally,
// and a stream that is never stalled moves one word in every cycle.
//
// The slice takes the core reset through one more register of its own, placed
// with it beside the ports, so that the reset gating of in_ready and
// out_valid is a short path. The register clears at once with the port and
// releases one cycle after the synchronised core reset. The slice therefore
// leaves reset one cycle after the logic on the other side, which holds its
// own ready and valid low until then.
module lme_stream_slice #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             port_rst_n,
  input  logic             sync_rst_n,
  input  logic             test_mode,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             rst_n;
  logic             reset_stage;

  // Reset stage
  // Synthesis would merge a second synchroniser with the core's, so the
  // stage follows the core's synchronised reset instead.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reset_stage <= 1'b0;
    end else begin
      reset_stage <= sync_rst_n;
    end
  end

  assign rst_n = test_mode ? port_rst_n : reset_stage;

  assign in_ready = !skid_valid & rst_n;
  assign out_valid = main_valid & rst_n;
  assign out_data = main_data;
  assign main_free = !main_valid || out_ready;

  // The slice sits far from the logic on one of its sides, so its own state
  // never waits on a signal that has been there and back. Take is formed from
  // the skid register directly rather than from in_ready, whose gate may be
  // placed with its far load, and the reset term is left to the registers.
  assign take = in_valid && !skid_valid;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // The output word is reset because it carries the last flag, a control
  // output that must never be unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_data <= '0;
    end else if (main_free) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  // The skid register loads whenever it could be needed, so its enable does
  // not depend on in_valid. skid_valid alone says whether it holds a word.
  always_ff @(posedge clk) begin
    if (!main_free && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
