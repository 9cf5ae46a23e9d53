// Sweep sequencer of one lane: rasters the measurement window and pushes one
// update per grid point. Each point takes a margin code handshake, the settle
// time and the sums of the next dwell valid words, and is measured again with
// the same codes if a phy_clk reset shows between handshake completion and push.
// After the last sweep the sequencer waits for its updates to reach the map and
// requests a copy, and a stop, a clear or a core reset zeroes the lane's map
// through a clear job.
module lme_sweep_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop,
  input  logic        clear,
  input  logic [75:0] desc,

  input  logic        cnt_valid,
  input  logic [5:0]  cnt_err,
  input  logic [5:0]  cnt_trans,

  output logic        point_request,
  output logic [5:0]  point_phase,
  output logic [5:0]  point_offset,
  input  logic        point_accepted,
  input  logic        point_complete,
  input  logic        handshake_open,
  input  logic        phy_reset_seen,

  output logic        push,
  output logic [41:0] push_data,
  input  logic        queue_full,
  input  logic        queue_idle,
  output logic        flush,

  output logic        copy_waiting,
  output logic        copy_request,
  input  logic        grant_accept,
  output logic        clear_request,
  input  logic        clear_done,

  output logic [1:0]  state,
  output logic [15:0] stall_count
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] MEASURE = 2'd1;
  localparam logic [1:0] COPY = 2'd2;
  localparam logic [1:0] CLEAR = 2'd3;

  // Steps within MEASURE and CLEAR
  localparam logic [3:0] STEP_REQUEST = 4'd0;
  localparam logic [3:0] STEP_HANDSHAKE = 4'd1;
  localparam logic [3:0] STEP_SETTLE = 4'd2;
  localparam logic [3:0] STEP_DWELL = 4'd3;
  localparam logic [3:0] STEP_TAIL = 4'd4;
  localparam logic [3:0] STEP_PUSH = 4'd5;
  localparam logic [3:0] STEP_DRAIN = 4'd6;
  localparam logic [3:0] STEP_HALT = 4'd7;
  localparam logic [3:0] STEP_ERASE = 4'd8;

  // Cycles between the last counted word and the push. The phy reset level
  // comes through a two-flop synchroniser and the counts lag the sample port,
  // so we wait to see a reset that starts during the last words of a dwell.
  localparam logic [15:0] TAIL_CYCLES = 16'd3;

  logic [3:0]  step;
  logic        start_accept;
  logic        stop_accept;
  logic        clear_accept;
  logic        desc_clk;

  logic [5:0]  phase_start;
  logic [5:0]  phase_step;
  logic [4:0]  phase_last;
  logic [5:0]  offset_start;
  logic [5:0]  offset_step;
  logic [4:0]  offset_last;
  logic [15:0] settle;
  logic [15:0] dwell;
  logic [7:0]  sweep_last;

  logic [4:0]  column;
  logic [4:0]  row;
  logic [7:0]  sweep;
  logic [15:0] timer;
  logic [15:0] error_sum;
  logic [15:0] transition_sum;
  logic [16:0] error_next;
  logic [16:0] transition_next;
  logic        last_column;
  logic        last_row;
  logic        last_sweep;
  logic        settle_none;
  logic        point_watched;
  logic        point_disturbed;
  logic        copy_request_reg;

  assign start_accept = start & (state == IDLE);
  assign stop_accept = stop & (state == MEASURE);
  assign clear_accept = clear & (state == IDLE);

  // Measurement descriptor
  lme_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (start_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    phase_start <= desc[5:0];
    phase_step <= desc[11:6];
    phase_last <= 5'(desc[17:12] - 6'd1);
    offset_start <= desc[23:18];
    offset_step <= desc[29:24];
    offset_last <= 5'(desc[35:30] - 6'd1);
    settle <= desc[51:36];
    dwell <= desc[67:52];
    sweep_last <= desc[75:68] - 8'd1;
  end

  // Raster position
  assign last_column = (column == phase_last);
  assign last_row = (row == offset_last);
  assign last_sweep = (sweep == sweep_last);
  assign settle_none = (settle == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 5'd0;
      row <= 5'd0;
      sweep <= 8'd0;
    end else if (start_accept) begin
      column <= 5'd0;
      row <= 5'd0;
      sweep <= 8'd0;
    end else if (push) begin
      if (!last_column) begin
        column <= column + 5'd1;
      end else begin
        column <= 5'd0;
        if (!last_row) begin
          row <= row + 5'd1;
        end else begin
          row <= 5'd0;
          sweep <= sweep + 8'd1;
        end
      end
    end
  end

  // Codes of the current point
  always_ff @(posedge clk) begin
    if (start_accept) begin
      point_phase <= desc[5:0];
      point_offset <= desc[23:18];
    end else if (push) begin
      if (!last_column) begin
        point_phase <= point_phase + phase_step;
      end else begin
        point_phase <= phase_start;
        if (!last_row) begin
          point_offset <= point_offset + offset_step;
        end else begin
          point_offset <= offset_start;
        end
      end
    end
  end

  // Phy reset watch, from handshake completion to the push
  assign point_watched = (step == STEP_HANDSHAKE && point_complete)
                      || step == STEP_SETTLE
                      || step == STEP_DWELL
                      || step == STEP_TAIL
                      || step == STEP_PUSH;
  assign point_disturbed = (state == MEASURE) & point_watched & phy_reset_seen;

  // Lane state and step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      step <= STEP_ERASE;
    end else begin
      case (state)
        IDLE: begin
          if (start_accept) begin
            state <= MEASURE;
            step <= STEP_REQUEST;
          end else if (clear_accept) begin
            state <= CLEAR;
            step <= STEP_ERASE;
          end
        end
        MEASURE: begin
          if (stop_accept) begin
            state <= CLEAR;
            step <= STEP_HALT;
          end else if (point_disturbed) begin
            step <= STEP_REQUEST;
          end else begin
            case (step)
              STEP_REQUEST: begin
                if (point_accepted) begin
                  step <= STEP_HANDSHAKE;
                end
              end
              STEP_HANDSHAKE: begin
                if (point_complete) begin
                  step <= settle_none ? STEP_DWELL : STEP_SETTLE;
                end
              end
              STEP_SETTLE: begin
                if (timer == 16'd1) begin
                  step <= STEP_DWELL;
                end
              end
              STEP_DWELL: begin
                if (cnt_valid && timer == 16'd1) begin
                  step <= STEP_TAIL;
                end
              end
              STEP_TAIL: begin
                if (timer == 16'd1) begin
                  step <= STEP_PUSH;
                end
              end
              STEP_PUSH: begin
                if (push) begin
                  step <= (last_column && last_row && last_sweep) ? STEP_DRAIN : STEP_REQUEST;
                end
              end
              default: begin
                if (queue_idle) begin
                  state <= COPY;
                end
              end
            endcase
          end
        end
        COPY: begin
          if (grant_accept) begin
            state <= IDLE;
          end
        end
        default: begin
          if (step == STEP_HALT) begin
            if (!handshake_open) begin
              step <= STEP_ERASE;
            end
          end else if (clear_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Settle and dwell timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 16'd0;
    end else if (point_complete && step == STEP_HANDSHAKE) begin
      timer <= settle_none ? dwell : settle;
    end else if (state == MEASURE && step == STEP_SETTLE) begin
      timer <= (timer == 16'd1) ? dwell : timer - 16'd1;
    end else if (state == MEASURE && step == STEP_DWELL && cnt_valid) begin
      timer <= (timer == 16'd1) ? TAIL_CYCLES : timer - 16'd1;
    end else if (state == MEASURE && step == STEP_TAIL) begin
      timer <= timer - 16'd1;
    end
  end

  // Dwell sums
  assign error_next = {1'b0, error_sum} + {11'd0, cnt_err};
  assign transition_next = {1'b0, transition_sum} + {11'd0, cnt_trans};

  always_ff @(posedge clk) begin
    if (step == STEP_HANDSHAKE || step == STEP_SETTLE) begin
      error_sum <= 16'd0;
      transition_sum <= 16'd0;
    end else if (step == STEP_DWELL && cnt_valid) begin
      error_sum <= error_next[15:0] | {16{error_next[16]}};
      transition_sum <= transition_next[15:0] | {16{transition_next[16]}};
    end
  end

  // Stall counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count <= 16'd0;
    end else if (start_accept) begin
      stall_count <= 16'd0;
    end else if (state == MEASURE && step == STEP_PUSH && queue_full && !phy_reset_seen && stall_count != 16'hFFFF) begin
      stall_count <= stall_count + 16'd1;
    end
  end

  // Handshakes with the margin port, queue and copy engine
  assign point_request = (state == MEASURE) & (step == STEP_REQUEST);
  assign push = (state == MEASURE) & (step == STEP_PUSH) & ~queue_full & ~phy_reset_seen;
  assign push_data = {row, column, error_sum, transition_sum};
  assign flush = (state == CLEAR) & (step == STEP_HALT) & ~handshake_open;
  assign clear_request = (state == CLEAR) & (step == STEP_ERASE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_request_reg <= 1'b0;
    end else if (state == MEASURE && step == STEP_DRAIN && queue_idle && !stop_accept) begin
      copy_request_reg <= 1'b1;
    end else if (grant_accept) begin
      copy_request_reg <= 1'b0;
    end
  end

  assign copy_waiting = copy_request_reg;
  assign copy_request = copy_request_reg & rst_n;

endmodule
