// Slot schedule, copy and clear jobs of the quad's four lanes.
// A free-running counter splits time into two-cycle slots, and in slot s lane l
// owns bank (l + s) mod 4. A job starts in the first slot in which its lane owns
// bank 0 and then takes each of the lane's slots, word 0 to 255, so the rotation
// brings exactly the next word's bank every slot. A copy sends each word it reads
// on the copy bus, and both kinds of job write zeros back.
module lme_copy_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         grant_valid,
  input  logic [1:0]   grant_lane,
  input  logic [3:0]   copy_waiting,
  output logic [3:0]   grant_accept,
  input  logic [3:0]   clear_request,
  output logic [3:0]   clear_done,

  output logic         slot_end,
  output logic [1:0]   slot,
  output logic [3:0]   job_now,
  output logic [31:0]  job_word,
  output logic [3:0]   job_busy,

  input  logic [511:0] bank_data,

  output logic         cpy_valid,
  output logic [7:0]   cpy_index,
  output logic [127:0] cpy_data
);

  logic        phase;
  logic [3:0]  job_pending;
  logic [3:0]  job_started;
  logic [3:0]  job_copy;
  logic [7:0]  word [4];
  logic        copy_busy;
  logic [3:0]  aligned;
  logic [3:0]  beat_lane;
  logic [7:0]  beat_word;
  logic        beat_issue;
  logic [7:0]  beat_index;
  logic        beat_capture;
  logic        cpy_valid_reg;
  logic        data_clk;

  // Slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      slot <= 2'd0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        slot <= slot + 2'd1;
      end
    end
  end

  assign slot_end = phase;

  // Job requests
  assign copy_busy = |(job_pending & job_copy);

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign grant_accept[l] = grant_valid & (grant_lane == 2'(l)) & copy_waiting[l] & ~copy_busy;
    assign aligned[l] = (2'(l) + slot + 2'd1) == 2'd0;
    assign job_now[l] = slot_end & job_pending[l] & (job_started[l] | aligned[l]);
    assign clear_done[l] = job_now[l] & ~job_copy[l] & (word[l] == 8'd255);
    assign job_word[8*l +: 8] = word[l];
    assign beat_lane[l] = job_now[l] & job_copy[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_pending[l] <= 1'b0;
        job_started[l] <= 1'b0;
        job_copy[l] <= 1'b0;
        word[l] <= 8'd0;
      end else if (grant_accept[l]) begin
        job_pending[l] <= 1'b1;
        job_started[l] <= 1'b0;
        job_copy[l] <= 1'b1;
        word[l] <= 8'd0;
      end else if (clear_request[l] && !job_pending[l]) begin
        job_pending[l] <= 1'b1;
        job_started[l] <= 1'b0;
        job_copy[l] <= 1'b0;
        word[l] <= 8'd0;
      end else if (job_now[l]) begin
        job_started[l] <= 1'b1;
        word[l] <= word[l] + 8'd1;
        if (word[l] == 8'd255) begin
          job_pending[l] <= 1'b0;
          job_started[l] <= 1'b0;
        end
      end
    end
  end

  assign job_busy = job_pending;

  // Copy beat tracking
  // The word loaded at a slot end is read in the next cycle and is on rd_out
  // in the cycle after, which ends the slot, so the beat is taken there.
  always_comb begin
    beat_word = 8'd0;
    for (int l = 0; l < 4; l++) begin
      beat_word = beat_word | (word[l] & {8{beat_lane[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_issue <= 1'b0;
    end else if (slot_end) begin
      beat_issue <= |beat_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      beat_index <= beat_word;
    end
  end

  assign beat_capture = beat_issue & slot_end;

  // Copy bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpy_valid_reg <= 1'b0;
    end else begin
      cpy_valid_reg <= beat_capture;
    end
  end

  lme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cpy_index <= beat_index;
    cpy_data <= bank_data[128*beat_index[1:0] +: 128];
  end

  assign cpy_valid = cpy_valid_reg & rst_n;

endmodule
