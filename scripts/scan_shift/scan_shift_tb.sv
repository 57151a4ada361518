`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif

  int flush = 64;
  int gap = 64;
  int window = 64;
  logic [CHAINS-1:0] invert = '0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #20 clk = !clk;

`ifdef SCAN_TOP
  quinoa_vcat dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .ing0_data   (8'd0),
    .ing0_member (7'd0),
    .ing0_v5     (1'b0),
    .ing0_k4     (1'b0),
    .ing0_valid  (1'b0),
    .ing1_data   (8'd0),
    .ing1_member (7'd0),
    .ing1_v5     (1'b0),
    .ing1_k4     (1'b0),
    .ing1_valid  (1'b0),
    .ing2_data   (8'd0),
    .ing2_member (7'd0),
    .ing2_v5     (1'b0),
    .ing2_k4     (1'b0),
    .ing2_valid  (1'b0),
    .ing3_data   (8'd0),
    .ing3_member (7'd0),
    .ing3_v5     (1'b0),
    .ing3_k4     (1'b0),
    .ing3_valid  (1'b0),
    .egr_data    (),
    .egr_group   (),
    .egr_valid   (),
    .egr_ready   (1'b0),
    .paddr       (12'd0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .irq         (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  vcat_member dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ing_data   (8'd0),
    .ing_member (7'd0),
    .ing_v5     (1'b0),
    .ing_k4     (1'b0),
    .ing_valid  (1'b0),
    .wr_valid   (),
    .wr_kind    (),
    .wr_group   (),
    .wr_slot    (),
    .wr_base    (),
    .wr_time    (),
    .wr_data    (),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (9'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (),
    .cfg_ack    (),
    .cfg_alarm  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // zeros to flush, a walking one, zeros, a pseudo-random window, zeros
  int total;
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] observed [];
  logic [15:0] lfsr [CHAINS];

  function automatic logic pattern_bit(int chain, int shift);
    if (shift == flush) begin
      return 1'b1;
    end
    if (shift >= flush + gap && shift < flush + gap + window) begin
      pattern_bit = lfsr[chain][0];
      lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      return pattern_bit;
    end
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("flush=%d", flush));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("invert=%h", invert));
    total = flush + gap + window + gap;
    driven = new[total];
    observed = new[total];

    // each chain gets its own sequence, so crossed chains show
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 4957 + 1);
    end
    for (int shift = 0; shift < total; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[shift][chain] = pattern_bit(chain, shift);
      end
    end

    // drive after the falling edge, sample just before the rising edge
    for (int shift = 0; shift < total; shift++) begin
      @(negedge clk);
      scan_in = driven[shift];
      #19;
      observed[shift] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int latency;
      int errors;
      int unknown;
      latency = -1;
      errors = 0;
      unknown = 0;
      for (int shift = flush; shift < total; shift++) begin
        if ($isunknown(observed[shift][chain])) begin
          unknown++;
        end
      end
      for (int shift = flush; shift < flush + gap && latency < 0; shift++) begin
        if (observed[shift][chain] === !invert[chain]) begin
          latency = shift - flush;
        end
      end
      if (latency >= 0) begin
        for (int shift = flush + latency; shift < total; shift++) begin
          if (observed[shift][chain] !== (driven[shift - latency][chain] ^ invert[chain])) begin
            errors++;
          end
        end
      end
      $display("chain %0d latency %0d errors %0d unknown %0d", chain, latency, errors, unknown);
    end
    $display("shifts %0d", total);
    $finish;
  end

endmodule
