module vcat_bank
  import vcat_pkg::*;
(
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,

  input  wire                      spine_valid,
  input  wire                      spine_write,
  input  wire [8:0]                spine_row,
  input  wire [DESKEW_WIDTH-1:0]   spine_data,
  input  wire [WORD_LANE_BITS-1:0] spine_lane,

  output reg  [DESKEW_WIDTH-1:0]   read_data,
  output reg  [WORD_LANE_BITS-1:0] read_lane,
  output reg                       read_valid
);

  // bank input register
  wire input_clk;

  vcat_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (spine_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  reg                      sram_enable;
  reg                      sram_write;
  reg [8:0]                sram_address;
  reg [DESKEW_WIDTH-1:0]   sram_data;
  reg [WORD_LANE_BITS-1:0] access_lane;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= spine_valid;
    end
  end

  always @(posedge input_clk) begin
    sram_write <= spine_write;
    sram_address <= spine_row;
    sram_data <= spine_data;
    access_lane <= spine_lane;
  end

  // macro by word width
  wire [DESKEW_WIDTH-1:0] sram_read_data;

  if (DESKEW_WIDTH == 64) begin : g_sram
    vcat_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_data),
      .write_mask ({DESKEW_WIDTH{1'b1}}),
      .read_data  (sram_read_data)
    );
  end else begin : g_sram
    vcat_sram_512x32 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_data),
      .write_mask ({DESKEW_WIDTH{1'b1}}),
      .read_data  (sram_read_data)
    );
  end

  // access cycle
  reg                      access_read;
  reg [WORD_LANE_BITS-1:0] output_lane;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_read <= sram_enable & ~sram_write;
      read_valid <= access_read;
    end
  end

  always @(posedge clk) begin
    output_lane <= access_lane;
  end

  // bank output register
  wire output_clk;

  vcat_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (access_read),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    read_data <= sram_read_data;
    read_lane <= output_lane;
  end

endmodule
