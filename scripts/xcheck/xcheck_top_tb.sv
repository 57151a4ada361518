`timescale 1ns/1ps

module xcheck_top_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int APB_LIMIT = 400;

  int cycles = 3000;
  int seed = 1;
  int failures = 0;
  int timeouts = 0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int bytes = 0;
  int transfers = 0;
  bit clk_check = 1'b0;
  bit pclk_check = 1'b0;
  bit done = 1'b0;
  bit accesses_done = 1'b0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #4 clk = !clk;

  // pclk starts off the clk edges, since the two are asynchronous
  initial begin
    #3.3;
    forever #10 pclk = !pclk;
  end

  logic [3:0][7:0] ing_data = '0;
  logic [3:0][6:0] ing_member = '0;
  logic [3:0]      ing_v5 = '0;
  logic [3:0]      ing_k4 = '0;
  logic [3:0]      ing_valid = '0;
  logic            egr_ready = 1'b0;
  logic [11:0]     paddr = '0;
  logic            psel = 1'b0;
  logic            penable = 1'b0;
  logic            pwrite = 1'b0;
  logic [31:0]     pwdata = '0;

  wire [31:0] egr_data;
  wire [5:0]  egr_group;
  wire        egr_valid;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;

  quinoa_vcat dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ing0_data   (ing_data[0]),
    .ing0_member (ing_member[0]),
    .ing0_v5     (ing_v5[0]),
    .ing0_k4     (ing_k4[0]),
    .ing0_valid  (ing_valid[0]),
    .ing1_data   (ing_data[1]),
    .ing1_member (ing_member[1]),
    .ing1_v5     (ing_v5[1]),
    .ing1_k4     (ing_k4[1]),
    .ing1_valid  (ing_valid[1]),
    .ing2_data   (ing_data[2]),
    .ing2_member (ing_member[2]),
    .ing2_v5     (ing_v5[2]),
    .ing2_k4     (ing_k4[2]),
    .ing2_valid  (ing_valid[2]),
    .ing3_data   (ing_data[3]),
    .ing3_member (ing_member[3]),
    .ing3_v5     (ing_v5[3]),
    .ing3_k4     (ing_k4[3]),
    .ing3_valid  (ing_valid[3]),
    .egr_data    (egr_data),
    .egr_group   (egr_group),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (24'd0),
    .scan_out    ()
  );

  // stimulus draws from its own generator, so every simulator sees the same inputs
  logic [31:0] state = 32'h1234_5678;

  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic unknown(input string name, input realtime at);
    failures++;
    if (failures <= 20) begin
      $display("xcheck: %s unknown at %0t", name, at);
    end
  endtask

  // outputs sampled between edges of their own clock
  always @(negedge clk) begin
    if (clk_check) begin
      clk_samples++;
      if ($isunknown(egr_valid)) begin
        unknown("egr_valid", $realtime);
      end else if (egr_valid && $isunknown({egr_data, egr_group})) begin
        unknown("egr_data or egr_group with egr_valid", $realtime);
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_check) begin
      pclk_samples++;
      if ($isunknown(pready)) begin
        unknown("pready", $realtime);
      end
      if ($isunknown(pslverr)) begin
        unknown("pslverr", $realtime);
      end
      if ($isunknown(irq)) begin
        unknown("irq", $realtime);
      end
    end
  end

  // ingress: each tributary at most one byte in six cycles
  int slot = 0;

  always @(negedge clk) begin
    logic [31:0] value;
    ing_valid <= '0;
    slot <= (slot == 5) ? 0 : slot + 1;
    if (rst_n && !done) begin
      for (int n = 0; n < 4; n++) begin
        value = draw();
        if (slot == n && value[0]) begin
          ing_valid[n] <= 1'b1;
          bytes++;
          ing_data[n] <= value[15:8];
          ing_member[n] <= 7'(value[22:16] % 90);
          ing_v5[n] <= (value[26:24] == 3'd0);
          ing_k4[n] <= (value[30:27] == 4'd0);
        end
      end
      value = draw();
      egr_ready <= value[1] || value[2];
    end
  end

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    paddr <= address;
    pwrite <= write;
    pwdata <= data;
    psel <= 1'b1;
    penable <= 1'b0;
    @(negedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < APB_LIMIT) begin
      waited++;
      @(posedge pclk);
    end
    if (pready !== 1'b1) begin
      timeouts++;
      $display("xcheck: APB transfer to 0x%03h not completed in %0d pclk cycles", address, APB_LIMIT);
    end else if (!write && !pslverr && $isunknown(prdata)) begin
      unknown($sformatf("prdata of 0x%03h", address), $realtime);
    end else begin
      transfers++;
    end
    @(negedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // register accesses, the first one while the memories are cleared
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    state = 32'h1234_5678 ^ seed;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
        clk_check <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
        repeat (SETTLE_CYCLES) @(posedge pclk);
        pclk_check <= 1'b1;
      end
    join

    apb(1'b0, 12'h004, '0);
    repeat (300) @(posedge pclk);
    apb(1'b0, 12'h000, '0);
    apb(1'b0, 12'h004, '0);
    apb(1'b1, 12'h00c, 32'h3f);
    apb(1'b0, 12'h00c, '0);
    apb(1'b0, 12'h008, '0);
    apb(1'b1, 12'h010, 32'h0105);
    apb(1'b1, 12'h020, 32'h0001_0201);
    apb(1'b0, 12'h020, '0);
    apb(1'b0, 12'h028, '0);
    apb(1'b0, 12'h02c, '0);
    apb(1'b0, 12'h100, '0);
    apb(1'b0, 12'h200, '0);
    apb(1'b0, 12'hffc, '0);
    apb(1'b1, 12'h008, 32'h3f);
    accesses_done = 1'b1;
  end

  initial begin
    wait (clk_check);
    repeat (cycles) @(posedge clk);
    done = 1'b1;
    $display("xcheck: %0d clk and %0d pclk samples, %0d bytes, %0d transfers, %0d unknown, %0d time-outs",
             clk_samples, pclk_samples, bytes, transfers, failures, timeouts);
    if (!accesses_done) begin
      $display("xcheck: register accesses not finished in %0d cycles", cycles);
    end
    if (clk_samples == 0 || pclk_samples == 0 || failures != 0 || timeouts != 0 || !accesses_done) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
