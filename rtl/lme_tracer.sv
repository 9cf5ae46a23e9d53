// Pass/fail boundary walk of one map buffer.
// We read the buffer in word order as far as the copy has written it, judge
// four points per word against the descriptor's limit, and collect a row's 32
// results. Each finished row goes through a short pipeline that finds the run
// of passing points around the centre step, and rows are paired into result
// store words. Height, width and area build up as the rows go by.
module lme_tracer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [3:0]   start_lane,
  input  logic [7:0]   start_tag,
  input  logic [15:0]  start_limit,
  input  logic [5:0]   start_phase_count,
  input  logic [5:0]   start_offset_count,

  input  logic [8:0]   written_count,
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  input  logic         read_data_valid,

  output logic         result_valid,
  output logic [7:0]   result_address,
  output logic [31:0]  result_data,
  output logic         result_final,
  output logic [3:0]   result_lane,
  output logic [7:0]   result_tag,
  output logic [5:0]   result_height,
  output logic [5:0]   result_width,
  output logic [10:0]  result_area,
  output logic [15:0]  result_trans,
  input  logic         result_accept,
  output logic         walk_done
);

  logic        active;
  logic [15:0] limit;
  logic [5:0]  phase_count;
  logic [5:0]  offset_count;
  logic [4:0]  centre_step;
  logic [4:0]  centre_row;
  logic [8:0]  read_next;
  logic [8:0]  read_following;
  logic [7:0]  word_count;

  logic        judged_valid;
  logic [3:0]  judged_pass;
  logic [7:0]  judged_word;
  logic [27:0] row_collect;

  logic        row_valid;
  logic [31:0] row_pass;
  logic [4:0]  row_index;

  logic        edge_valid;
  logic        edge_open;
  logic [31:0] fail_above;
  logic [31:0] fail_below;
  logic [31:0] fail_below_reversed;
  logic [4:0]  edge_row;

  logic        found_valid;
  logic        found_open;
  logic        found_above;
  logic [4:0]  index_above;
  logic        found_below;
  logic [4:0]  index_below;
  logic [4:0]  found_row;
  logic [4:0]  right_edge;
  logic [4:0]  left_edge;

  logic        run_valid;
  logic        run_open;
  logic [4:0]  run_left;
  logic [4:0]  run_right;
  logic [5:0]  run_length;
  logic [4:0]  run_row;
  logic [15:0] run_entry;

  logic [15:0] even_entry;
  logic        extending;

  // Lowest set bit, with a prefix OR so that the depth grows as log2 of the width
  function automatic logic [5:0] lowest_set(input logic [31:0] value);
    logic [31:0] seen;
    logic [31:0] first;
    logic [4:0]  index;
    seen = value;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    seen = seen | (seen << 8);
    seen = seen | (seen << 16);
    first = value & ~(seen << 1);
    index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (first[i]) begin
        index = index | 5'(i);
      end
    end
    return {value != 32'd0, index};
  endfunction

  // Descriptor, taken from the command unit at the grant
  always_ff @(posedge clk) begin
    if (start) begin
      result_lane <= start_lane;
      result_tag <= start_tag;
      limit <= start_limit;
      phase_count <= start_phase_count;
      offset_count <= start_offset_count;
      centre_step <= start_phase_count[5:1];
      centre_row <= start_offset_count[5:1];
    end
  end

  // Word reads, never ahead of the copy. Reads also stop while a row word
  // waits for the store, so that no second row word can complete behind it.
  assign read_following = (read_request && read_grant) ? read_next + 9'd1 : read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_next <= 9'd0;
      read_request <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      read_next <= 9'd0;
      read_request <= 1'b0;
    end else begin
      read_next <= read_following;
      read_request <= active && !read_following[8] && (read_following < written_count) && !result_valid;
      if (result_valid && result_accept && result_final) begin
        active <= 1'b0;
      end
    end
  end

  assign read_address = read_next[7:0];

  // Point judgement, four points per word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judged_valid <= 1'b0;
      word_count <= 8'd0;
    end else begin
      judged_valid <= read_data_valid;
      if (start) begin
        word_count <= 8'd0;
      end else if (read_data_valid) begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      judged_word <= word_count;
      for (int k = 0; k < 4; k++) begin
        judged_pass[k] <= (read_data[32*k +: 16] <= limit)
                       && ({1'b0, word_count[2:0], 2'(k)} < phase_count)
                       && ({1'b0, word_count[7:3]} < offset_count);
      end
      if (word_count[7:3] == centre_row && word_count[2:0] == centre_step[4:2]) begin
        result_trans <= read_data[32*centre_step[1:0] + 16 +: 16];
      end
    end
  end

  // Row collection
  always_ff @(posedge clk) begin
    if (judged_valid) begin
      row_collect <= {judged_pass, row_collect[27:4]};
    end
    if (judged_valid && judged_word[2:0] == 3'd7) begin
      row_pass <= {judged_pass, row_collect};
      row_index <= judged_word[7:3];
    end
  end

  // Failing points on either side of the centre step
  always_ff @(posedge clk) begin
    if (row_valid) begin
      edge_open <= row_pass[centre_step];
      edge_row <= row_index;
      for (int i = 0; i < 32; i++) begin
        fail_above[i] <= !row_pass[i] && (5'(i) > centre_step);
        fail_below[i] <= !row_pass[i] && (5'(i) < centre_step);
      end
    end
  end

  // Nearest failing point on each side
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fail_below_reversed[i] = fail_below[31 - i];
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      found_open <= edge_open;
      found_row <= edge_row;
      {found_above, index_above} <= lowest_set(fail_above);
      {found_below, index_below} <= lowest_set(fail_below_reversed);
    end
  end

  // Run edges and length. The highest failing point below the centre is
  // found on the reversed vector, so its index comes back complemented.
  assign right_edge = found_above ? index_above - 5'd1 : 5'd31;
  assign left_edge = found_below ? ~index_below + 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    if (found_valid) begin
      run_open <= found_open;
      run_row <= found_row;
      run_left <= left_edge;
      run_right <= right_edge;
      run_length <= found_open ? {1'b0, right_edge} - {1'b0, left_edge} + 6'd1 : 6'd0;
    end
  end

  assign run_entry = run_open ? {1'b1, 2'b00, run_right, 3'b000, run_left} : 16'h0000;

  // Pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      edge_valid <= 1'b0;
      found_valid <= 1'b0;
      run_valid <= 1'b0;
    end else begin
      row_valid <= judged_valid && judged_word[2:0] == 3'd7;
      edge_valid <= row_valid;
      found_valid <= edge_valid;
      run_valid <= found_valid;
    end
  end

  // Row pairs to the result store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (run_valid && run_row[0]) begin
      result_valid <= 1'b1;
    end else if (result_accept) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_valid && !run_row[0]) begin
      even_entry <= run_entry;
    end
    if (run_valid && run_row[0]) begin
      result_address <= {result_lane, run_row[4:1]};
      result_data <= {run_entry, even_entry};
      result_final <= run_row == 5'd31;
    end
  end

  // Height and area: open rows in a run through the centre row
  always_ff @(posedge clk) begin
    if (start) begin
      result_height <= 6'd0;
      result_width <= 6'd0;
      result_area <= 11'd0;
      extending <= 1'b0;
    end else if (run_valid) begin
      if (run_row < centre_row) begin
        if (run_open) begin
          result_height <= result_height + 6'd1;
          result_area <= result_area + {5'd0, run_length};
        end else begin
          result_height <= 6'd0;
          result_area <= 11'd0;
        end
      end else if (run_row == centre_row) begin
        result_width <= run_length;
        extending <= run_open;
        if (run_open) begin
          result_height <= result_height + 6'd1;
          result_area <= result_area + {5'd0, run_length};
        end else begin
          result_height <= 6'd0;
          result_area <= 11'd0;
        end
      end else if (extending && run_open) begin
        result_height <= result_height + 6'd1;
        result_area <= result_area + {5'd0, run_length};
      end else begin
        extending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done <= 1'b0;
    end else begin
      walk_done <= result_valid && result_accept && result_final;
    end
  end

endmodule
