// Configuration stream receiver.
// Words are registered at the port and run through the CRC register as they
// arrive, so the whole packet, CRC word included, has been divided by the
// generator when its last word is in. One cycle later the remainder and the
// packet's shape are judged, and the packet is held for the command unit until
// its response has been queued. Only then is the stream ready again.
module lme_packet_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  input  logic        cfg_last,
  output logic        cfg_ready,

  output logic        command_valid,
  output logic [7:0]  command_error,
  output logic [7:0]  command_opcode,
  output logic [3:0]  command_lane,
  output logic [7:0]  command_tag,
  output logic [1:0]  command_index,
  output logic [31:0] command_data,
  input  logic        command_done
);

  localparam logic [7:0] OP_WRITE_CFG = 8'h01;
  localparam logic [7:0] OP_READ_RESULT = 8'h07;
  localparam logic [7:0] ERROR_CRC = 8'h01;
  localparam logic [7:0] ERROR_MALFORMED = 8'h02;

  typedef enum logic [1:0] {
    RECEIVE,
    CHECK,
    HOLD
  } state_t;

  state_t      state;
  logic        ready;
  logic [31:0] word;
  logic        word_last;
  logic        word_taken;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [2:0]  count;
  logic [31:0] header;
  logic [31:0] data_word;
  logic [7:0]  error;

  logic [7:0]  opcode;
  logic        opcode_known;
  logic [2:0]  expected_count;
  logic        malformed;

  assign cfg_ready = ready & rst_n;

  // Port registers
  always_ff @(posedge clk) begin
    word <= cfg_data;
    word_last <= cfg_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
    end else begin
      word_taken <= cfg_valid & cfg_ready;
    end
  end

  // Ready drops in the cycle the last word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else if (cfg_valid && cfg_ready && cfg_last) begin
      ready <= 1'b0;
    end else if (state == HOLD && command_done) begin
      ready <= 1'b1;
    end
  end

  // Division over the packet
  lme_crc16 #(
    .DATA_WIDTH (32)
  ) u_crc (
    .crc_in  (crc),
    .data    (word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE;
      crc <= 16'hFFFF;
      count <= 3'd0;
    end else begin
      case (state)
        RECEIVE: begin
          if (word_taken) begin
            crc <= crc_next;
            if (count != 3'd4) begin
              count <= count + 3'd1;
            end
            if (word_last) begin
              state <= CHECK;
            end
          end
        end
        CHECK: begin
          state <= HOLD;
        end
        default: begin
          if (command_done) begin
            state <= RECEIVE;
            crc <= 16'hFFFF;
            count <= 3'd0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == RECEIVE && word_taken && count == 3'd0) begin
      header <= word;
    end
    if (state == RECEIVE && word_taken && count == 3'd1) begin
      data_word <= word;
    end
  end

  // Packet shape
  assign opcode = header[31:24];
  assign opcode_known = (opcode != 8'h00) && (opcode <= OP_READ_RESULT);
  assign expected_count = (opcode == OP_WRITE_CFG) ? 3'd3 : 3'd2;
  assign malformed = !opcode_known
                   || (count != expected_count)
                   || (header[23:20] != 4'd0)
                   || (header[7:2] != 6'd0);

  // A failed remainder is reported whatever the contents
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      if (crc != 16'd0) begin
        error <= ERROR_CRC;
      end else if (malformed) begin
        error <= ERROR_MALFORMED;
      end else begin
        error <= 8'd0;
      end
    end
  end

  assign command_valid = (state == HOLD);
  assign command_error = error;
  assign command_opcode = opcode;
  assign command_lane = header[19:16];
  assign command_tag = header[15:8];
  assign command_index = header[1:0];
  assign command_data = data_word;

endmodule
