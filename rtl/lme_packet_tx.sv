// Response stream transmitter.
// At each packet boundary we send a waiting command response if there is one,
// otherwise the pending notice of the next lane in round-robin order. Words go
// through a two-entry output stage whose upstream ready is a register, so that
// rsp_ready only reaches the output registers. The CRC word is appended to
// every packet.
module lme_packet_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        response_valid,
  input  logic        response_start,
  input  logic [31:0] response_data,
  input  logic        response_end,
  output logic        response_pop,

  input  logic         notice_set,
  input  logic [3:0]   notice_lane,
  input  logic [127:0] result_tag,

  output logic [31:0] rsp_data,
  output logic        rsp_valid,
  output logic        rsp_last,
  input  logic        rsp_ready
);

  typedef enum logic [1:0] {
    BOUNDARY,
    COMMAND,
    CHECKSUM
  } state_t;

  state_t      state;

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        out_free;

  logic        push;
  logic [31:0] push_data;
  logic        push_last;

  logic [15:0] pending;
  logic [3:0]  last_notice;
  logic        notice_found;
  logic [3:0]  notice_next;
  logic [7:0]  notice_next_tag;
  logic        select_found;
  logic [3:0]  select_lane;
  logic [31:0] notice_word;

  logic        send_command;
  logic        send_notice;
  logic [15:0] crc;
  logic [15:0] crc_base;
  logic [31:0] crc_word;
  logic [15:0] crc_next;
  logic [15:0] crc_tail;

  // Output stage
  assign rsp_valid = out_valid & rst_n;
  assign rsp_data = out_data;
  assign rsp_last = out_last;
  assign out_free = !out_valid || rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= push;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The last flag is reset so that rsp_last is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (out_free) begin
      out_last <= skid_valid ? skid_last : push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
    if (!out_free && push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  // Packet sequence
  assign send_command = (state == BOUNDARY) && !skid_valid && response_valid && response_start;
  assign send_notice = (state == BOUNDARY) && !skid_valid && !send_command && notice_found;
  assign response_pop = send_command || ((state == COMMAND) && !skid_valid && response_valid);
  assign notice_word = {8'hF0, 4'h0, notice_next, notice_next_tag, 8'h00};

  always_comb begin
    push = 1'b0;
    push_data = response_data;
    push_last = 1'b0;
    if (send_notice) begin
      push = 1'b1;
      push_data = notice_word;
    end else if (response_pop) begin
      push = 1'b1;
    end else if (state == CHECKSUM && !skid_valid) begin
      push = 1'b1;
      push_data = {16'h0000, crc_tail};
      push_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BOUNDARY;
    end else begin
      case (state)
        BOUNDARY: begin
          if (send_notice || (send_command && response_end)) begin
            state <= CHECKSUM;
          end else if (send_command) begin
            state <= COMMAND;
          end
        end
        COMMAND: begin
          if (response_pop && response_end) begin
            state <= CHECKSUM;
          end
        end
        default: begin
          if (!skid_valid) begin
            state <= BOUNDARY;
          end
        end
      endcase
    end
  end

  // Running CRC, preset at the header
  assign crc_base = (state == BOUNDARY) ? 16'hFFFF : crc;
  assign crc_word = send_notice ? notice_word : response_data;

  lme_crc16 #(
    .DATA_WIDTH (32)
  ) u_crc (
    .crc_in  (crc_base),
    .data    (crc_word),
    .crc_out (crc_next)
  );

  // The CRC word's upper half is zero and is part of the division
  lme_crc16 #(
    .DATA_WIDTH (16)
  ) u_crc_tail (
    .crc_in  (crc),
    .data    (16'h0000),
    .crc_out (crc_tail)
  );

  always_ff @(posedge clk) begin
    if (push && state != CHECKSUM) begin
      crc <= crc_next;
    end
  end

  // Pending notices, one per lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 16'd0;
      last_notice <= 4'd15;
    end else begin
      for (int l = 0; l < 16; l++) begin
        if (notice_set && notice_lane == 4'(l)) begin
          pending[l] <= 1'b1;
        end else if (send_notice && notice_next == 4'(l)) begin
          pending[l] <= 1'b0;
        end
      end
      if (send_notice) begin
        last_notice <= notice_next;
      end
    end
  end

  // Next notice, lowest pending lane after the last one sent
  always_comb begin
    logic [15:0] after_last;
    logic [15:0] candidates;
    logic [15:0] seen;
    logic [15:0] first;
    for (int l = 0; l < 16; l++) begin
      after_last[l] = 4'(l) > last_notice;
    end
    candidates = ((pending & after_last) != 16'd0) ? (pending & after_last) : pending;
    seen = candidates;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    seen = seen | (seen << 8);
    first = candidates & ~(seen << 1);
    select_lane = 4'd0;
    for (int l = 0; l < 16; l++) begin
      if (first[l]) begin
        select_lane = select_lane | 4'(l);
      end
    end
    select_found = candidates != 16'd0;
  end

  // The selection and its tag are registered one after the other, and a
  // notice is offered only once both name the same lane. A notice carries the
  // lane's latest result tag, which the result store loads before it raises
  // the notice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_found <= 1'b0;
    end else begin
      notice_found <= select_found && !send_notice && (select_lane == notice_next);
    end
  end

  always_ff @(posedge clk) begin
    notice_next <= select_lane;
    notice_next_tag <= result_tag[8*notice_next +: 8];
  end

endmodule
