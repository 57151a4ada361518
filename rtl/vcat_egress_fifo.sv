module vcat_egress_fifo
  import vcat_pkg::*;
(
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  push,
  input  wire [31:0]           push_data,
  input  wire [GROUP_BITS-1:0] push_group,

  output reg  [31:0]           egr_data,
  output reg  [GROUP_BITS-1:0] egr_group,
  output reg                   egr_valid,
  input  wire                  egr_ready,

  output wire                  pop
);

  // eight words, the output register and seven behind it
  localparam int DEPTH = 7;

  wire [31:0]           entry_data  [DEPTH];
  wire [GROUP_BITS-1:0] entry_group [DEPTH];
  reg  [2:0]            write_pointer;
  reg  [2:0]            read_pointer;
  reg  [2:0]            count;

  assign pop = egr_valid && egr_ready;

  wire output_free = !egr_valid || pop;
  wire stored = (count != 3'd0);
  wire take = output_free && stored;
  wire bypass = output_free && !stored && push;
  wire store = push && !bypass;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    wire entry_clk;

    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_pointer == k[2:0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    reg [31:0]           stored_data;
    reg [GROUP_BITS-1:0] stored_group;

    always @(posedge entry_clk) begin
      stored_data <= push_data;
      stored_group <= push_group;
    end

    assign entry_data[k] = stored_data;
    assign entry_group[k] = stored_group;
  end

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    advance = (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      egr_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= advance(write_pointer);
      end
      if (take) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + {2'b00, store} - {2'b00, take};
      if (output_free) begin
        egr_valid <= stored || push;
      end
    end
  end

  // output register
  wire output_clk;

  vcat_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take || bypass),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  reg [31:0]           head_data;
  reg [GROUP_BITS-1:0] head_group;

  always_comb begin
    head_data = entry_data[0];
    head_group = entry_group[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_pointer == 3'(k)) begin
        head_data = entry_data[k];
        head_group = entry_group[k];
      end
    end
  end

  always @(posedge output_clk) begin
    egr_data <= stored ? head_data : push_data;
    egr_group <= stored ? head_group : push_group;
  end

  // the scheduler's credit keeps the words at or below eight
  // checks start once the synchronized reset was low at four edges in a
  // row: a random start draws the synchronizer stages too, up to four in
  // the partition, and can make a false reset pulse before the pin's
  // reset arrives
  bit [1:0] reset_edges = 2'd0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;
    if (!rst_n && reset_edges == 2'd3)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(store && count == 3'(DEPTH) && !take))
        else $error("egress fifo overflow");
    end
  end

endmodule
