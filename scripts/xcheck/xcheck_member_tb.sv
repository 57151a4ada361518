`timescale 1ns/1ps

module xcheck_member_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int ACK_LIMIT = 40;

  int cycles = 3000;
  int seed = 1;
  int failures = 0;
  int timeouts = 0;
  int samples = 0;
  int bytes = 0;
  int acknowledges = 0;
  bit check = 1'b0;
  bit done = 1'b0;
  bit accesses_done = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic [7:0]  ing_data = '0;
  logic [6:0]  ing_member = '0;
  logic        ing_v5 = 1'b0;
  logic        ing_k4 = 1'b0;
  logic        ing_valid = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  wire        wr_valid;
  wire        wr_kind;
  wire [5:0]  wr_group;
  wire [8:0]  wr_slot;
  wire [12:0] wr_base;
  wire [15:0] wr_time;
  wire [31:0] cfg_rdata;
  wire        cfg_ack;
  wire        cfg_alarm;

  vcat_member dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_data   (ing_data),
    .ing_member (ing_member),
    .ing_v5     (ing_v5),
    .ing_k4     (ing_k4),
    .ing_valid  (ing_valid),
    .wr_valid   (wr_valid),
    .wr_kind    (wr_kind),
    .wr_group   (wr_group),
    .wr_slot    (wr_slot),
    .wr_base    (wr_base),
    .wr_time    (wr_time),
    .wr_data    (),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .cfg_alarm  (cfg_alarm),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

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

  // an invalidate defines only its kind, group and slot
  always @(negedge clk) begin
    if (check) begin
      samples++;
      if ($isunknown(wr_valid)) begin
        unknown("wr_valid", $realtime);
      end else if (wr_valid && $isunknown({wr_kind, wr_group, wr_slot})) begin
        unknown("wr_kind, wr_group or wr_slot with wr_valid", $realtime);
      end else if (wr_valid && !wr_kind && $isunknown({wr_base, wr_time})) begin
        unknown("wr_base or wr_time of a word", $realtime);
      end
      if ($isunknown(cfg_ack)) begin
        unknown("cfg_ack", $realtime);
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        unknown("cfg_rdata with cfg_ack", $realtime);
      end else if (cfg_ack) begin
        acknowledges++;
      end
      if ($isunknown(cfg_alarm)) begin
        unknown("cfg_alarm", $realtime);
      end
    end
  end

  // ingress, at most one byte in six cycles
  int slot = 0;

  always @(negedge clk) begin
    logic [31:0] value;
    ing_valid <= 1'b0;
    slot <= (slot == 5) ? 0 : slot + 1;
    value = draw();
    if (rst_n && !done && slot == 0 && value[0]) begin
      ing_valid <= 1'b1;
      bytes++;
      ing_data <= value[15:8];
      ing_member <= 7'(value[22:16] % 90);
      ing_v5 <= (value[26:24] == 3'd0);
      ing_k4 <= (value[30:27] == 4'd0);
    end
  end

  // one access at a time: a request pulse, then wait for its acknowledge
  task automatic access(input bit write, input logic [8:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(negedge clk);
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      waited++;
      @(negedge clk);
    end
    if (cfg_ack !== 1'b1) begin
      timeouts++;
      $display("xcheck: access to 0x%03h not acknowledged in %0d cycles", address, ACK_LIMIT);
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    state = 32'h1234_5678 ^ seed;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    check <= 1'b1;

    access(1'b0, 9'h1fc, '0);
    repeat (300) @(negedge clk);
    access(1'b0, 9'h1fc, '0);
    access(1'b1, 9'h00d, 32'h0140_0003);
    access(1'b1, 9'h00c, 32'h0002_0501);
    access(1'b0, 9'h00c, '0);
    access(1'b0, 9'h00d, '0);
    access(1'b0, 9'h00e, '0);
    access(1'b0, 9'h00f, '0);
    access(1'b0, 9'h152, '0);
    access(1'b1, 9'h1fc, 32'h1);
    access(1'b1, 9'h00c, 32'h0);
    access(1'b0, 9'h0fe, '0);
    accesses_done = 1'b1;
  end

  initial begin
    wait (check);
    repeat (cycles) @(posedge clk);
    done = 1'b1;
    $display("xcheck: %0d clk samples, %0d bytes, %0d acknowledges, %0d unknown, %0d time-outs",
             samples, bytes, acknowledges, failures, timeouts);
    if (!accesses_done) begin
      $display("xcheck: register accesses not finished in %0d cycles", cycles);
    end
    if (samples == 0 || failures != 0 || timeouts != 0 || !accesses_done) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
