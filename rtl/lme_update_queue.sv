// Update queue of one lane: a FIFO of point updates waiting for their bank slot.
// Each entry holds {point[9:0], errors[15:0], transitions[15:0]} on its own
// gated clock. The head is popped when the lane's slot reaches the head's
// bank and no copy or clear job of the lane holds the slot.
module lme_update_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [41:0] push_data,
  input  logic        flush,

  input  logic        slot_end,
  input  logic [1:0]  slot_bank,
  input  logic        blocked,
  output logic        pop,
  output logic [41:0] head_data,

  output logic        full,
  output logic        idle
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam logic [PW-1:0] LAST = PW'(DEPTH - 1);

  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [CW-1:0] count;
  logic          empty;
  logic          in_flight;
  logic [41:0]   entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  assign empty = (count == '0);
  assign full = (count == CW'(DEPTH));
  assign head_data = entry[read_pointer];
  assign pop = slot_end & ~blocked & ~empty & (head_data[35:34] == slot_bank);

  // Entry payloads
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    lme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == PW'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [41:0] payload;

    always_ff @(posedge entry_clk[i]) begin
      payload <= push_data;
    end

    assign entry[i] = payload;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // Popped update still in the bank
  // A pop loads the bank's operands at a slot boundary and the word is
  // written back at the next one, so the flag covers both cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (slot_end) begin
      in_flight <= pop;
    end
  end

  assign idle = empty & ~in_flight;

endmodule
