// Map buffer: takes one lane's copy from its quad and lets the tracer walk it.
// A copy beat from the owning quad is written at its word index straight from
// the strip's input registers, and the tracer's registered read request takes
// the cycles that carry no beat. Read data is registered before the tracer
// uses it.
module lme_map_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [3:0]   start_lane,
  input  logic [7:0]   start_tag,
  input  logic [15:0]  start_limit,
  input  logic [5:0]   start_phase_count,
  input  logic [5:0]   start_offset_count,

  input  logic [3:0]   beat_valid,
  input  logic [31:0]  beat_index,
  input  logic [511:0] beat_data,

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

  logic [1:0]   owner;
  logic         filling;
  logic [8:0]   written_count;
  logic         beat;
  logic [7:0]   index;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic         sram_reading;

  logic         read_request;
  logic [7:0]   read_address;
  logic         read_grant;
  logic [127:0] read_data;
  logic         read_data_valid;

  // Beats of the owning quad until the last word
  assign index = beat_index[8*owner +: 8];
  assign beat = filling && beat_valid[owner];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      written_count <= 9'd0;
    end else if (start) begin
      filling <= 1'b1;
      written_count <= 9'd0;
    end else if (beat) begin
      written_count <= {1'b0, index} + 9'd1;
      if (index == 8'd255) begin
        filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      owner <= start_lane[3:2];
    end
  end

  // SRAM port, a beat wins the cycle
  assign read_grant = read_request && !beat;
  assign sram_ce = beat || read_request;
  assign sram_we = beat;
  assign sram_addr = beat ? index : read_address;
  assign sram_wdata = beat_data[128*owner +: 128];

  lme_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_reading <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      sram_reading <= read_grant;
      read_data_valid <= sram_reading;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= sram_rdata;
  end

  lme_tracer u_tracer (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .start_lane         (start_lane),
    .start_tag          (start_tag),
    .start_limit        (start_limit),
    .start_phase_count  (start_phase_count),
    .start_offset_count (start_offset_count),
    .written_count      (written_count),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .read_data          (read_data),
    .read_data_valid    (read_data_valid),
    .result_valid       (result_valid),
    .result_address     (result_address),
    .result_data        (result_data),
    .result_final       (result_final),
    .result_lane        (result_lane),
    .result_tag         (result_tag),
    .result_height      (result_height),
    .result_width       (result_width),
    .result_area        (result_area),
    .result_trans       (result_trans),
    .result_accept      (result_accept),
    .walk_done          (walk_done)
  );

endmodule
