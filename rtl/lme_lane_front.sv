// Lane front end: four-stage forward path and the error and transition counts.
// The sample registers at the west edge feed both the forward pipeline and a
// two-stage popcount. Errors are the bits where the shadow sampler disagrees
// with the data sampler, transitions the changes between adjacent data bits,
// with bit 31 of the previous valid word standing before bit 0.
module lme_lane_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] smp_data,
  input  logic [31:0] smp_shadow,
  input  logic        smp_valid,

  output logic [31:0] fwd_data,
  output logic        fwd_valid,

  output logic        cnt_valid,
  output logic [5:0]  cnt_err,
  output logic [5:0]  cnt_trans
);

  function automatic logic [3:0] byte_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  logic [31:0] sample_data;
  logic [31:0] sample_shadow;
  logic        sample_valid;
  logic [31:0] forward_data [2];
  logic [1:0]  forward_valid;
  logic        previous_bit;
  logic [31:0] error_bits;
  logic [31:0] transition_bits;
  logic [3:0]  error_part [4];
  logic [3:0]  transition_part [4];
  logic        part_valid;

  // Sample registers
  always_ff @(posedge clk) begin
    sample_data <= smp_data;
    sample_shadow <= smp_shadow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // Forward pipeline
  always_ff @(posedge clk) begin
    forward_data[0] <= sample_data;
    forward_data[1] <= forward_data[0];
    fwd_data <= forward_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 2'b00;
      fwd_valid <= 1'b0;
    end else begin
      forward_valid <= {forward_valid[0], sample_valid};
      fwd_valid <= forward_valid[1];
    end
  end

  // Bit differences
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_bit <= 1'b0;
    end else if (sample_valid) begin
      previous_bit <= sample_data[31];
    end
  end

  assign error_bits = sample_data ^ sample_shadow;
  assign transition_bits = sample_data ^ {sample_data[30:0], previous_bit};

  // Byte counts
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      error_part[k] <= byte_ones(error_bits[8*k +: 8]);
      transition_part[k] <= byte_ones(transition_bits[8*k +: 8]);
    end
  end

  // Word counts
  always_ff @(posedge clk) begin
    cnt_err <= {2'd0, error_part[0]} + {2'd0, error_part[1]} + {2'd0, error_part[2]} + {2'd0, error_part[3]};
    cnt_trans <= {2'd0, transition_part[0]} + {2'd0, transition_part[1]} + {2'd0, transition_part[2]} + {2'd0, transition_part[3]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      cnt_valid <= 1'b0;
    end else begin
      part_valid <= sample_valid;
      cnt_valid <= part_valid;
    end
  end

endmodule
