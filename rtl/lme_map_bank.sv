// One map bank: an unmasked SRAM updated by read-modify-write in two-cycle slots.
// At the end of each slot the bank loads the operands of its owner lane for the
// next slot, either that lane's popped queue head or a word of its copy or clear
// job. The word is read in the first cycle, and in the second the addressed
// point gets the two saturating adds and the word is written back (zeros for a job).
module lme_map_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         slot_end,
  input  logic [1:0]   slot,

  input  logic [3:0]   pop,
  input  logic [167:0] head_data,
  input  logic [3:0]   job_now,
  input  logic [31:0]  job_word,

  output logic [127:0] rd_data
);

  logic [1:0]   owner;
  logic [5:0]   owner_address;
  logic [1:0]   owner_select;
  logic [31:0]  owner_counts;
  logic [5:0]   owner_word;
  logic         load_job;
  logic         load_update;
  logic         operand_clk;

  logic         op_valid;
  logic         op_write;
  logic [7:0]   op_addr;
  logic [1:0]   op_sel;
  logic [3:0]   op_hit;
  logic         op_keep;
  logic [15:0]  op_err;
  logic [15:0]  op_trans;

  logic [31:0]  stored_point [4];
  logic [31:0]  old_point;
  logic [15:0]  addend [2];
  (* keep *) logic [1:0][4:0][15:0] group_generate;
  (* keep *) logic [1:0][3:0][15:0] group_propagate;
  logic [15:0]  count_total [2];
  logic [127:0] write_word;

  // Owner lane of the next slot, (BANK - slot - 1) mod 4
  assign owner = BANK + ~slot;
  assign owner_address = head_data[42*owner + 36 +: 6];
  assign owner_select = head_data[42*owner + 32 +: 2];
  assign owner_counts = head_data[42*owner +: 32];
  assign owner_word = job_word[8*owner + 2 +: 6];
  assign load_job = job_now[owner];
  assign load_update = pop[owner];

  // Operand registers
  lme_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slot_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_addr <= {owner, load_job ? owner_word : owner_address};
    op_sel <= owner_select;
    for (int k = 0; k < 4; k++) begin
      op_hit[k] <= ~load_job & (owner_select == 2'(k));
    end
    op_keep <= ~load_job;
    op_err <= owner_counts[31:16];
    op_trans <= owner_counts[15:0];
  end

  // Read in the first cycle of a slot, write in the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
    end else begin
      if (slot_end) begin
        op_valid <= load_job | load_update;
      end
      op_write <= ~slot_end & op_valid;
    end
  end

  // Read-modify-write
  // This is the one path from rd_out to wd_in in a single cycle. Select, hit
  // and keep come from registers so that only the adds and the merge lie on it.
  for (genvar k = 0; k < 4; k++) begin : g_point
    assign stored_point[k] = rd_data[32*k +: 32];
  end

  assign old_point = stored_point[op_sel];
  assign addend[0] = op_err;
  assign addend[1] = op_trans;

  // Saturating adds on a Kogge-Stone carry tree
  // The tree levels are kept through synthesis, because logic optimisation
  // sees no arrival time on rd_out and would otherwise trade the tree for a
  // ripple chain that is too slow here.
  for (genvar f = 0; f < 2; f++) begin : g_add
    assign group_generate[f][0] = old_point[16*f +: 16] & addend[f];
    assign group_propagate[f][0] = old_point[16*f +: 16] ^ addend[f];

    for (genvar level = 0; level < 4; level++) begin : g_level
      for (genvar i = 0; i < 16; i++) begin : g_bit
        if (i >= (1 << level)) begin : g_node
          assign group_generate[f][level + 1][i] = group_generate[f][level][i] | (group_propagate[f][level][i] & group_generate[f][level][i - (1 << level)]);
        end else begin : g_pass
          assign group_generate[f][level + 1][i] = group_generate[f][level][i];
        end
      end
    end

    // Only the spans that a later level reads are formed, the rest are copies
    for (genvar level = 0; level < 3; level++) begin : g_span
      for (genvar i = 0; i < 16; i++) begin : g_bit
        if (i >= (2 << level)) begin : g_node
          assign group_propagate[f][level + 1][i] = group_propagate[f][level][i] & group_propagate[f][level][i - (1 << level)];
        end else begin : g_pass
          assign group_propagate[f][level + 1][i] = group_propagate[f][level][i];
        end
      end
    end

    assign count_total[f] = (group_propagate[f][0] ^ {group_generate[f][4][14:0], 1'b0}) | {16{group_generate[f][4][15]}};
  end

  for (genvar k = 0; k < 4; k++) begin : g_merge
    assign write_word[32*k +: 32] = op_hit[k] ? {count_total[1], count_total[0]} : (stored_point[k] & {32{op_keep}});
  end

  lme_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (op_valid),
    .we    (op_write),
    .addr  (op_addr),
    .wdata (write_word),
    .rdata (rd_data)
  );

endmodule
