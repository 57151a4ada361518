module vcat_reassembly
  import vcat_pkg::*;
(
  input  wire                       clk,
  input  wire                       rst_n,

  input  wire                       request_valid,
  input  wire [3:0]                 request_bank,
  input  wire [GROUP_BITS-1:0]      request_group,
  input  wire                       request_word_end,

  input  wire [BANKS-1:0][7:0]      return_byte,

  output wire                       word_valid,
  output wire [31:0]                word_data,
  output wire [GROUP_BITS-1:0]      word_group
);

  // read tags, cycle 1 to 7 after the request register
  reg                  tag_valid [1:7];
  reg [3:0]            tag_bank  [1:5];
  reg [GROUP_BITS-1:0] tag_group [1:7];
  reg                  tag_end   [1:7];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 7; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= request_valid;
      for (int k = 2; k <= 7; k++) begin
        tag_valid[k] <= tag_valid[k-1];
      end
    end
  end

  always @(posedge clk) begin
    tag_bank[1] <= request_bank;
    tag_group[1] <= request_group;
    tag_end[1] <= request_word_end;
    for (int k = 2; k <= 5; k++) begin
      tag_bank[k] <= tag_bank[k-1];
    end
    for (int k = 2; k <= 7; k++) begin
      tag_group[k] <= tag_group[k-1];
      tag_end[k] <= tag_end[k-1];
    end
  end

  // hub return register
  reg [7:0] hub_byte;

  always @(posedge clk) begin
    if (tag_valid[5]) begin
      hub_byte <= return_byte[tag_bank[5]];
    end
  end

  // reassembly register, earliest byte ends up most significant
  reg [31:0] assembly;

  wire assembly_load = tag_valid[6];

  always @(posedge clk) begin
    if (assembly_load) begin
      assembly <= {assembly[23:0], hub_byte};
    end
  end

  assign word_valid = tag_valid[7] && tag_end[7];
  assign word_data = assembly;
  assign word_group = tag_group[7];

endmodule
