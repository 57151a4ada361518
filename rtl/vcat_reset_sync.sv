module vcat_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst_sync_n
);

  // assertion and release both wait for a clock edge, so every path from
  // this reset into the domain is an ordinary timed path
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // scan takes the reset straight from the pin
  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
