// Copy arbiter for the two map buffers.
// Requests are granted oldest first, with an age matrix that is written when a
// request arrives (same-cycle arrivals rank by lane number). A lane is passed
// over while its quad holds a buffer or while its results are being read out.
// Eligibility is registered to keep the age search within a cycle, so the
// cycle after a grant or a buffer release makes no decision.
module lme_copy_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] request,
  input  logic        hold_valid,
  input  logic [3:0]  hold_lane,
  input  logic [1:0]  walk_done,

  output logic [3:0]  cpy_grant,
  output logic [1:0]  cpy_lane,

  output logic [1:0]  buffer_start,
  output logic [3:0]  start_lane
);

  logic [15:0] request_seen;
  logic [15:0] granted;
  logic [15:0] pending;
  logic [15:0] arrival;
  logic [255:0] older;
  logic [15:0] blocked;
  logic [15:0] eligible;
  logic [15:0] oldest;
  logic [3:0]  oldest_lane;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_quad [2];
  logic [3:0]  quad_busy;
  logic        grant_now;
  logic        grant_buffer;
  logic        cooldown;
  logic [3:0]  grant_reg;
  logic [3:0]  lane_reg;

  // Request tracking, a lane is granted once per rise of its request
  assign arrival = request & ~request_seen;
  assign pending = request & ~granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 16'd0;
      granted <= 16'd0;
    end else begin
      request_seen <= request;
      for (int l = 0; l < 16; l++) begin
        if (!request[l]) begin
          granted[l] <= 1'b0;
        end else if (grant_now && oldest_lane == 4'(l)) begin
          granted[l] <= 1'b1;
        end
      end
    end
  end

  // Age matrix, bit 16i+j set when lane i asked before lane j. Only the
  // upper triangle is stored, the lower one is its complement.
  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      if (i < j) begin : g_stored
        logic first;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first <= 1'b1;
          end else if (arrival[i] && arrival[j]) begin
            first <= 1'b1;
          end else if (arrival[i]) begin
            first <= !pending[j];
          end else if (arrival[j]) begin
            first <= pending[i];
          end
        end

        assign older[16*i + j] = first;
        assign older[16*j + i] = !first;
      end else if (i == j) begin : g_self
        assign older[16*i + j] = 1'b1;
      end
    end
  end

  // Eligibility, one cycle behind the state it reads
  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign quad_busy[q] = (buffer_busy[0] && buffer_quad[0] == 2'(q))
                       || (buffer_busy[1] && buffer_quad[1] == 2'(q));
  end

  for (genvar l = 0; l < 16; l++) begin : g_block
    assign blocked[l] = quad_busy[l / 4] || (hold_valid && hold_lane == 4'(l));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 16'd0;
    end else begin
      eligible <= pending & ~blocked;
    end
  end

  // Oldest eligible request
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < 16; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (!eligible[j] || older[16*i + j]);
        end
      end
    end
    oldest_lane = 4'd0;
    for (int l = 0; l < 16; l++) begin
      if (oldest[l]) begin
        oldest_lane = oldest_lane | 4'(l);
      end
    end
  end

  assign grant_now = (oldest != 16'd0) && (buffer_busy != 2'b11) && !cooldown;
  assign grant_buffer = buffer_busy[0];

  // Grant and buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cooldown <= 1'b0;
      grant_reg <= 4'd0;
      buffer_start <= 2'b00;
      buffer_busy <= 2'b00;
    end else begin
      // A freed buffer reaches the registered eligibility one cycle late, and
      // deciding in that cycle would pass over an older request of the quad
      // whose buffer just freed
      cooldown <= grant_now || (walk_done != 2'b00);
      grant_reg <= 4'd0;
      buffer_start <= 2'b00;
      if (grant_now) begin
        grant_reg[oldest_lane[3:2]] <= 1'b1;
        buffer_start[grant_buffer] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (grant_now && grant_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if (walk_done[b]) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_reg <= 4'd0;
    end else if (grant_now) begin
      lane_reg <= oldest_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      buffer_quad[grant_buffer] <= oldest_lane[3:2];
    end
  end

  assign cpy_grant = grant_reg & {4{rst_n}};
  assign cpy_lane = lane_reg[1:0];
  assign start_lane = lane_reg;

endmodule
