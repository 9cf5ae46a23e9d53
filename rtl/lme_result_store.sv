// Result store: row-edge words of every lane and the per-lane summaries.
// The two tracers write row pairs and the command unit reads them back for a
// result response. Reads win the port, since a response must leave without
// gaps, and a tracer holds its word until it is taken. The last word of a
// walk loads the lane's summary, sets its done flag and raises a notice.
module lme_result_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   write_valid,
  input  logic [15:0]  write_address,
  input  logic [63:0]  write_data,
  input  logic [1:0]   write_final,
  input  logic [7:0]   write_lane,
  input  logic [15:0]  write_tag,
  input  logic [11:0]  write_height,
  input  logic [11:0]  write_width,
  input  logic [21:0]  write_area,
  input  logic [31:0]  write_trans,
  output logic [1:0]   write_accept,

  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic         read_accept,
  output logic [31:0]  read_data,
  output logic         read_data_valid,

  input  logic         clear_valid,
  input  logic [3:0]   clear_lane,

  output logic [15:0]  result_done,
  output logic [127:0] result_tag,
  output logic [95:0]  result_height,
  output logic [95:0]  result_width,
  output logic [175:0] result_area,
  output logic [255:0] result_trans,

  output logic         notice_set,
  output logic [3:0]   notice_lane
);

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;

  logic        writer;
  logic        final_write;
  logic [3:0]  final_lane;

  // Port arbitration, reads first, then tracer 0
  assign read_accept = read_request;
  assign write_accept[0] = write_valid[0] && !read_request;
  assign write_accept[1] = write_valid[1] && !read_request && !write_valid[0];
  assign writer = !write_accept[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_request || (write_accept != 2'b00);
      sram_we <= !read_request && (write_accept != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      sram_addr <= read_address;
    end else begin
      sram_addr <= write_address[8*writer +: 8];
      sram_wdata <= write_data[32*writer +: 32];
    end
  end

  lme_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (read_data)
  );

  // Read data is valid in the cycle after the SRAM samples a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= sram_ce && !sram_we;
    end
  end

  // Summaries
  assign final_write = (write_accept[0] && write_final[0]) || (write_accept[1] && write_final[1]);
  assign final_lane = write_lane[4*writer +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_done <= 16'd0;
    end else begin
      for (int l = 0; l < 16; l++) begin
        if (clear_valid && clear_lane == 4'(l)) begin
          result_done[l] <= 1'b0;
        end else if (final_write && final_lane == 4'(l)) begin
          result_done[l] <= 1'b1;
        end
      end
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic        enable;
    logic        summary_clk;
    logic [7:0]  tag;
    logic [5:0]  height;
    logic [5:0]  width;
    logic [10:0] area;
    logic [15:0] trans;

    assign enable = (final_write && final_lane == 4'(l)) || !rst_n;

    lme_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (summary_clk)
    );

    always_ff @(posedge summary_clk) begin
      if (!rst_n) begin
        tag <= 8'd0;
      end else begin
        tag <= write_tag[8*writer +: 8];
      end
    end

    always_ff @(posedge summary_clk) begin
      height <= write_height[6*writer +: 6];
      width <= write_width[6*writer +: 6];
      area <= write_area[11*writer +: 11];
      trans <= write_trans[16*writer +: 16];
    end

    assign result_tag[8*l +: 8] = tag;
    assign result_height[6*l +: 6] = height;
    assign result_width[6*l +: 6] = width;
    assign result_area[11*l +: 11] = area;
    assign result_trans[16*l +: 16] = trans;
  end

  // Notice of a finished lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_set <= 1'b0;
    end else begin
      notice_set <= final_write;
    end
  end

  always_ff @(posedge clk) begin
    if (final_write) begin
      notice_lane <= final_lane;
    end
  end

endmodule
