// Command unit for the configuration stream.
// Each checked packet is executed here: configuration reads and writes, lane
// status, the start checks with the limit worked out by shift and add, quad
// control, and result reads. Every response is assembled into a four-entry
// queue that the transmitter drains. Result rows are fetched from the result
// store on credit while the packet is going out, one queue entry ahead, so a
// result response leaves without gaps when rsp_ready stays high.
module lme_command (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Checked packets
  input  logic         command_valid,
  input  logic [7:0]   command_error,
  input  logic [7:0]   command_opcode,
  input  logic [3:0]   command_lane,
  input  logic [7:0]   command_tag,
  input  logic [1:0]   command_index,
  input  logic [31:0]  command_data,
  output logic         command_done,

  // Quad status, registered at the top
  input  logic [31:0]  sts_state,
  input  logic [255:0] sts_stall,

  // Quad control
  output logic [3:0]   ctl_valid,
  output logic [1:0]   ctl_op,
  output logic [1:0]   ctl_lane,
  output logic [75:0]  ctl_desc,

  // Walk descriptor of the lane being granted
  input  logic [3:0]   walk_lane,
  output logic [7:0]   walk_tag,
  output logic [15:0]  walk_limit,
  output logic [5:0]   walk_phase_count,
  output logic [5:0]   walk_offset_count,

  // Result read in progress, holds off a grant of that lane
  output logic         hold_valid,
  output logic [3:0]   hold_lane,

  // Results
  input  logic [15:0]  result_done,
  input  logic [127:0] result_tag,
  input  logic [95:0]  result_height,
  input  logic [95:0]  result_width,
  input  logic [175:0] result_area,
  input  logic [255:0] result_trans,
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_accept,
  input  logic [31:0]  read_data,
  input  logic         read_data_valid,

  // Response queue
  output logic         response_valid,
  output logic         response_start,
  output logic [31:0]  response_data,
  output logic         response_end,
  input  logic         response_pop
);

  localparam logic [7:0] OP_WRITE_CFG = 8'h01;
  localparam logic [7:0] OP_READ_CFG = 8'h02;
  localparam logic [7:0] OP_START = 8'h03;
  localparam logic [7:0] OP_STOP = 8'h04;
  localparam logic [7:0] OP_CLEAR = 8'h05;
  localparam logic [7:0] OP_READ_STATUS = 8'h06;
  localparam logic [7:0] OP_READ_RESULT = 8'h07;

  localparam logic [7:0] ERROR_BUSY = 8'h03;
  localparam logic [7:0] ERROR_PARAM = 8'h04;
  localparam logic [7:0] ERROR_WINDOW = 8'h05;
  localparam logic [7:0] ERROR_LIMIT = 8'h06;
  localparam logic [7:0] ERROR_NOTDONE = 8'h07;

  localparam logic [1:0] CTL_START = 2'd0;
  localparam logic [1:0] CTL_STOP = 2'd1;
  localparam logic [1:0] CTL_CLEAR = 2'd2;
  localparam logic [1:0] LANE_IDLE = 2'd0;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    MULTIPLY_RATE,
    MULTIPLY_DWELL,
    SCALE,
    JUDGE,
    RESULT_WAIT,
    RESULT_CHECK,
    RESPOND,
    ROWS,
    SETTLE,
    FINISH
  } state_t;

  state_t      state;

  // Configuration registers, flattened by lane
  logic [287:0] phase_flat;
  logic [287:0] offset_flat;
  logic [511:0] timing_flat;
  logic [335:0] ber_flat;
  logic [575:0] walk_flat;
  logic         config_write;
  logic         walk_write;

  // Selected lane
  logic [5:0]  phase_start;
  logic [5:0]  phase_step;
  logic [5:0]  phase_count;
  logic [5:0]  offset_start;
  logic [5:0]  offset_step;
  logic [5:0]  offset_count;
  logic [15:0] dwell;
  logic [15:0] settle;
  logic [7:0]  mantissa;
  logic [4:0]  exponent;
  logic [7:0]  sweeps;
  logic [1:0]  lane_state;
  logic [15:0] lane_stall;
  logic        lane_done;
  logic [7:0]  lane_result_tag;

  logic        param_bad;
  logic [31:0] config_word;
  logic [31:0] ack_header;
  logic [31:0] error_header;

  // Limit and window arithmetic
  logic [36:0] product;
  logic [15:0] multiplicand;
  logic [16:0] partial_sum;
  logic [3:0]  step_count;
  logic [4:0]  shift_count;
  logic [10:0] phase_addend;
  logic [4:0]  phase_multiplier;
  logic [10:0] phase_span;
  logic [10:0] offset_addend;
  logic [4:0]  offset_multiplier;
  logic [10:0] offset_span;
  logic [11:0] phase_end;
  logic [11:0] offset_end;
  logic        window_bad;
  logic        limit_bad;

  // Response assembly
  // Every response opens with an ack or error header, whose bit 31 is set,
  // so the first word keeps only bits 30:0 in a register
  logic [30:0] response_head;
  logic [31:0] response_word [1:2];
  logic [1:0]  response_words;
  logic [1:0]  word_index;
  logic        response_rows;
  logic        settle_needed;
  logic [2:0]  wait_count;
  logic [4:0]  rows_issued;
  logic [4:0]  rows_pushed;
  logic [1:0]  reads_in_flight;

  // Response queue
  logic [32:0] queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_ends;
  logic        queue_room;
  logic        push;
  logic [31:0] push_data;
  logic        push_end;

  logic [3:0]  ctl_valid_reg;

  // Per-lane registers behind clock gates

  assign config_write = (state == DECODE) && (command_error == 8'd0) && (command_opcode == OP_WRITE_CFG);
  assign walk_write = (state == JUDGE) && !window_bad && !limit_bad;

  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [3:0]  enable;
    logic [3:0]  config_clk;
    logic        walk_enable;
    logic        walk_clk;
    logic [17:0] phase;
    logic [17:0] offset;
    logic [31:0] timing;
    logic [20:0] ber;
    logic [35:0] walk;

    for (genvar i = 0; i < 4; i++) begin : g_register
      assign enable[i] = (config_write && command_lane == 4'(l) && command_index == 2'(i)) || !rst_n;

      lme_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable[i]),
        .test_enable (scan_en),
        .gated_clk   (config_clk[i])
      );
    end

    always_ff @(posedge config_clk[0]) begin
      if (!rst_n) begin
        phase <= 18'd0;
      end else begin
        phase <= {command_data[21:16], command_data[13:8], command_data[5:0]};
      end
    end

    always_ff @(posedge config_clk[1]) begin
      if (!rst_n) begin
        offset <= 18'd0;
      end else begin
        offset <= {command_data[21:16], command_data[13:8], command_data[5:0]};
      end
    end

    always_ff @(posedge config_clk[2]) begin
      if (!rst_n) begin
        timing <= 32'd0;
      end else begin
        timing <= command_data;
      end
    end

    always_ff @(posedge config_clk[3]) begin
      if (!rst_n) begin
        ber <= 21'd0;
      end else begin
        ber <= {command_data[23:16], command_data[12:8], command_data[7:0]};
      end
    end

    // Walk descriptor, latched by an accepted start
    assign walk_enable = (walk_write && command_lane == 4'(l)) || !rst_n;

    lme_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (walk_enable),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      walk <= {command_tag, product[15:0], phase_count, offset_count};
    end

    assign phase_flat[18*l +: 18] = phase;
    assign offset_flat[18*l +: 18] = offset;
    assign timing_flat[32*l +: 32] = timing;
    assign ber_flat[21*l +: 21] = ber;
    assign walk_flat[36*l +: 36] = walk;
  end

  assign walk_tag = walk_flat[36*walk_lane + 28 +: 8];
  assign walk_limit = walk_flat[36*walk_lane + 12 +: 16];
  assign walk_phase_count = walk_flat[36*walk_lane + 6 +: 6];
  assign walk_offset_count = walk_flat[36*walk_lane +: 6];

  // Lane selection, loaded when a packet arrives

  always_ff @(posedge clk) begin
    if (state == IDLE && command_valid) begin
      {phase_count, phase_step, phase_start} <= phase_flat[18*command_lane +: 18];
      {offset_count, offset_step, offset_start} <= offset_flat[18*command_lane +: 18];
      {settle, dwell} <= timing_flat[32*command_lane +: 32];
      {sweeps, exponent, mantissa} <= ber_flat[21*command_lane +: 21];
      lane_state <= sts_state[2*command_lane +: 2];
      lane_stall <= sts_stall[16*command_lane +: 16];
      lane_done <= result_done[command_lane];
      lane_result_tag <= result_tag[8*command_lane +: 8];
    end
  end

  assign ctl_desc = {sweeps, dwell, settle, offset_count, offset_step, offset_start,
                     phase_count, phase_step, phase_start};

  always_comb begin
    case (command_index)
      2'd0: config_word = {10'd0, phase_count, 2'd0, phase_step, 2'd0, phase_start};
      2'd1: config_word = {10'd0, offset_count, 2'd0, offset_step, 2'd0, offset_start};
      2'd2: config_word = {settle, dwell};
      default: config_word = {8'd0, sweeps, 3'd0, exponent, mantissa};
    endcase
  end

  assign param_bad = (phase_count == 6'd0) || (phase_count > 6'd32)
                  || (offset_count == 6'd0) || (offset_count > 6'd32)
                  || (dwell == 16'd0) || (sweeps == 8'd0);

  assign ack_header = {8'h80 | command_opcode, 4'h0, command_lane, command_tag, 8'h00};
  assign error_header = {8'hE0, 4'h0, command_lane, command_opcode, 8'h00};

  // Limit by shift and add

  // The product register keeps the running product in bits 36:5, so when the
  // two multiplies end it already holds m * sweeps * dwell * 32, and the scale
  // step only shifts it right by e.
  assign partial_sum = {1'b0, product[36:21]} + (product[5] ? {1'b0, multiplicand} : 17'd0);

  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        product <= {24'd0, sweeps, 5'd0};
        multiplicand <= {8'd0, mantissa};
        step_count <= 4'd15;
        shift_count <= exponent;
        phase_addend <= {5'd0, phase_step};
        phase_multiplier <= 5'(phase_count - 6'd1);
        phase_span <= 11'd0;
        offset_addend <= {5'd0, offset_step};
        offset_multiplier <= 5'(offset_count - 6'd1);
        offset_span <= 11'd0;
      end
      MULTIPLY_RATE, MULTIPLY_DWELL: begin
        product <= {partial_sum, product[20:6], 5'd0};
        step_count <= step_count - 4'd1;
        if (state == MULTIPLY_RATE && step_count == 4'd0) begin
          multiplicand <= dwell;
        end
        if (phase_multiplier[0]) begin
          phase_span <= phase_span + phase_addend;
        end
        if (offset_multiplier[0]) begin
          offset_span <= offset_span + offset_addend;
        end
        phase_addend <= phase_addend << 1;
        phase_multiplier <= phase_multiplier >> 1;
        offset_addend <= offset_addend << 1;
        offset_multiplier <= offset_multiplier >> 1;
      end
      SCALE: begin
        if (shift_count != 5'd0) begin
          product <= product >> 1;
          shift_count <= shift_count - 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign phase_end = {6'd0, phase_start} + {1'b0, phase_span};
  assign offset_end = {6'd0, offset_start} + {1'b0, offset_span};

  always_ff @(posedge clk) begin
    window_bad <= (phase_end > 12'd63) || (offset_end > 12'd63);
  end

  assign limit_bad = (product[36:16] != 21'd0) || (product[15:0] == 16'hFFFF);

  // Command sequence

  assign queue_room = queue_count != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ctl_valid_reg <= 4'd0;
      hold_valid <= 1'b0;
      settle_needed <= 1'b0;
    end else begin
      ctl_valid_reg <= 4'd0;
      case (state)
        IDLE: begin
          if (command_valid) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          settle_needed <= 1'b0;
          state <= RESPOND;
          if (command_error == 8'd0) begin
            case (command_opcode)
              OP_START: begin
                if (lane_state == LANE_IDLE && !param_bad) begin
                  state <= MULTIPLY_RATE;
                end
              end
              OP_STOP: begin
                ctl_valid_reg[command_lane[3:2]] <= 1'b1;
                settle_needed <= 1'b1;
              end
              OP_CLEAR: begin
                if (lane_state == LANE_IDLE) begin
                  ctl_valid_reg[command_lane[3:2]] <= 1'b1;
                  settle_needed <= 1'b1;
                end
              end
              OP_READ_RESULT: begin
                hold_valid <= 1'b1;
                state <= RESULT_WAIT;
              end
              default: begin
              end
            endcase
          end
        end

        MULTIPLY_RATE: begin
          if (step_count == 4'd0) begin
            state <= MULTIPLY_DWELL;
          end
        end

        MULTIPLY_DWELL: begin
          if (step_count == 4'd0) begin
            state <= SCALE;
          end
        end

        SCALE: begin
          if (shift_count == 5'd0) begin
            state <= JUDGE;
          end
        end

        JUDGE: begin
          state <= RESPOND;
          if (!window_bad && !limit_bad) begin
            ctl_valid_reg[command_lane[3:2]] <= 1'b1;
            settle_needed <= 1'b1;
          end
        end

        // A grant decided before the hold was seen clears the done flag
        // within two cycles, so the flag is read only after that.
        RESULT_WAIT: begin
          if (wait_count == 3'd0) begin
            state <= RESULT_CHECK;
          end
        end

        RESULT_CHECK: begin
          state <= RESPOND;
          if (!result_done[command_lane]) begin
            hold_valid <= 1'b0;
          end
        end

        RESPOND: begin
          if (word_index == response_words) begin
            if (response_rows) begin
              state <= ROWS;
            end else if (settle_needed) begin
              state <= SETTLE;
            end else begin
              state <= FINISH;
            end
          end
        end

        ROWS: begin
          if (read_data_valid && rows_pushed == 5'd15) begin
            hold_valid <= 1'b0;
            state <= FINISH;
          end
        end

        SETTLE: begin
          if (wait_count == 3'd0) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign command_done = (state == FINISH);

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      hold_lane <= command_lane;
      ctl_lane <= command_lane[1:0];
      if (command_opcode == OP_STOP) begin
        ctl_op <= CTL_STOP;
      end else if (command_opcode == OP_CLEAR) begin
        ctl_op <= CTL_CLEAR;
      end else begin
        ctl_op <= CTL_START;
      end
    end
  end

  assign ctl_valid = ctl_valid_reg & {4{rst_n}};

  // Wait counter. After a lane command the next packet is held off for eight
  // cycles, which covers the trip through the quad's registers back to
  // sts_state, so the next busy check never sees a command still in flight.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      wait_count <= 3'd2;
    end else if (state == RESPOND) begin
      wait_count <= 3'd7;
    end else if (wait_count != 3'd0) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // Response words

  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        response_head <= 31'(ack_header);
        response_words <= 2'd1;
        response_rows <= 1'b0;
        if (command_error != 8'd0) begin
          response_head <= 31'((command_error == 8'h01) ? 32'hE000_0001 : (error_header | {24'd0, command_error}));
        end else begin
          case (command_opcode)
            OP_READ_CFG: begin
              response_word[1] <= config_word;
              response_words <= 2'd2;
            end
            OP_START: begin
              if (lane_state != LANE_IDLE) begin
                response_head <= 31'(error_header | {24'd0, ERROR_BUSY});
              end else if (param_bad) begin
                response_head <= 31'(error_header | {24'd0, ERROR_PARAM});
              end
            end
            OP_CLEAR: begin
              if (lane_state != LANE_IDLE) begin
                response_head <= 31'(error_header | {24'd0, ERROR_BUSY});
              end
            end
            OP_READ_STATUS: begin
              response_word[1] <= {lane_stall, lane_result_tag, 5'd0, lane_done, lane_state};
              response_words <= 2'd2;
            end
            default: begin
            end
          endcase
        end
      end
      JUDGE: begin
        if (window_bad) begin
          response_head <= 31'(error_header | {24'd0, ERROR_WINDOW});
        end else if (limit_bad) begin
          response_head <= 31'(error_header | {24'd0, ERROR_LIMIT});
        end
      end
      RESULT_CHECK: begin
        if (!result_done[command_lane]) begin
          response_head <= 31'(error_header | {24'd0, ERROR_NOTDONE});
        end else begin
          response_word[1] <= {10'd0, result_width[6*command_lane +: 6], 2'd0,
                               result_height[6*command_lane +: 6], result_tag[8*command_lane +: 8]};
          response_word[2] <= {result_trans[16*command_lane +: 16], 5'd0, result_area[11*command_lane +: 11]};
          response_words <= 2'd3;
          response_rows <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      word_index <= 2'd0;
    end else if (state == RESPOND && queue_room && word_index != response_words) begin
      word_index <= word_index + 2'd1;
    end
  end

  // Result rows on credit: the queue's free entries cover every read in flight
  assign read_request = (state == ROWS) && (rows_issued != 5'd16)
                     && ({1'b0, queue_count} + {2'd0, reads_in_flight} < 4'd4);
  assign read_address = {command_lane, rows_issued[3:0]};

  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      rows_issued <= 5'd0;
      rows_pushed <= 5'd0;
    end else begin
      if (read_request && read_accept) begin
        rows_issued <= rows_issued + 5'd1;
      end
      if (read_data_valid) begin
        rows_pushed <= rows_pushed + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_in_flight <= 2'd0;
    end else if (read_request && read_accept && !read_data_valid) begin
      reads_in_flight <= reads_in_flight + 2'd1;
    end else if (!(read_request && read_accept) && read_data_valid) begin
      reads_in_flight <= reads_in_flight - 2'd1;
    end
  end

  // Response queue

  always_comb begin
    push = 1'b0;
    push_data = read_data;
    push_end = 1'b0;
    if (state == RESPOND && queue_room && word_index != response_words) begin
      push = 1'b1;
      case (word_index)
        2'd0: push_data = {1'b1, response_head};
        2'd1: push_data = response_word[1];
        default: push_data = response_word[2];
      endcase
      push_end = !response_rows && (word_index == response_words - 2'd1);
    end else if (state == ROWS && read_data_valid) begin
      push = 1'b1;
      push_end = rows_pushed == 5'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= {push_end, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      queue_ends <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (response_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (push && !response_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (!push && response_pop) begin
        queue_count <= queue_count - 3'd1;
      end
      if ((push && push_end) && !(response_pop && response_end)) begin
        queue_ends <= queue_ends + 3'd1;
      end else if (!(push && push_end) && (response_pop && response_end)) begin
        queue_ends <= queue_ends - 3'd1;
      end
    end
  end

  assign response_valid = queue_count != 3'd0;
  assign {response_end, response_data} = queue[queue_read];

  // A packet may start once it is complete in the queue or fills it, which
  // is enough for the row reads to keep ahead of the transmitter
  assign response_start = (queue_count == 3'd4) || (queue_ends != 3'd0);

endmodule
