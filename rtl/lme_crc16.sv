// CRC-16 register update (polynomial 0x1021), most significant data bit first
module lme_crc16 #(
  parameter int DATA_WIDTH = 32
) (
  input  logic [15:0]           crc_in,
  input  logic [DATA_WIDTH-1:0] data,
  output logic [15:0]           crc_out
);

  // The update is linear, so each output bit is the XOR of a fixed set of
  // register and data bits. We work the sets out at elaboration and reduce
  // each one as a balanced XOR tree rather than a bit-serial chain.
  localparam int INPUTS = 16 + DATA_WIDTH;

  function automatic logic [15:0] serial_update(input logic [INPUTS-1:0] state);
    logic [15:0] crc;
    logic        feedback;
    crc = state[15:0];
    for (int i = DATA_WIDTH - 1; i >= 0; i--) begin
      feedback = crc[15] ^ state[16 + i];
      crc = {crc[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
    end
    return crc;
  endfunction

  function automatic logic [INPUTS-1:0] output_terms(input logic [3:0] bit_index);
    logic [INPUTS-1:0] terms;
    logic [15:0]       response;
    for (int i = 0; i < INPUTS; i++) begin
      response = serial_update(INPUTS'(1) << i);
      terms[i] = response[bit_index];
    end
    return terms;
  endfunction

  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [INPUTS-1:0] TERMS = output_terms(4'(j));
    assign crc_out[j] = ^({data, crc_in} & TERMS);
  end

endmodule
