module vcat_bank_channel
  import vcat_pkg::*;
(
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,

  input  wire                      write_select,
  input  wire [8:0]                write_row,
  input  wire [DESKEW_WIDTH-1:0]   write_data,
  input  wire                      read_select,
  input  wire [8:0]                read_row,
  input  wire [WORD_LANE_BITS-1:0] read_lane,

  output reg                       spine_valid,
  output reg                       spine_write,
  output reg  [8:0]                spine_row,
  output reg  [DESKEW_WIDTH-1:0]   spine_data,
  output reg  [WORD_LANE_BITS-1:0] spine_lane,

  input  wire [DESKEW_WIDTH-1:0]   bank_data,
  input  wire [WORD_LANE_BITS-1:0] bank_lane,
  input  wire                      bank_valid,

  output reg  [7:0]                return_byte
);

  // spine register
  wire spine_clk;

  vcat_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (write_select | read_select),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= write_select | read_select;
    end
  end

  always @(posedge spine_clk) begin
    spine_write <= write_select;
    spine_row <= write_select ? write_row : read_row;
    spine_data <= write_data;
    spine_lane <= read_lane;
  end

  // lane 0 is the most significant byte
  wire [7:0] lane_byte = bank_data[DESKEW_WIDTH-1-8*bank_lane -: 8];

  // channel return register
  always @(posedge clk) begin
    if (bank_valid) begin
      return_byte <= lane_byte;
    end
  end

endmodule
