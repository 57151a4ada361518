module vcat_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import vcat_tb_pkg::*;

  int limit = 600;
  int transfers = 0;
  int longest = 0;
  int waits = 0;

  // with chained set, a transfer ends in the setup phase of the next one,
  // which the caller must start at once
  bit chained = 0;

  initial begin
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
  end

  // the master is reset with the slave
  always @(negedge presetn) begin
    psel = 0;
    penable = 0;
  end

  // pready and pslverr may not be unknown while a transfer is open
  always @(negedge pclk)
    if (presetn && psel && penable && $isunknown(pready))
      error("pready is unknown in an access phase");

  // A transfer starts at the next falling edge of pclk, or at once when now
  // is set and the caller stands on a falling edge. It ends at the falling
  // edge after the completing rising edge, with psel low again. done is clear
  // when presetn abandoned it.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit now,
                          output bit [31:0] read_data, output bit refused, output bit done);
    int cycles = 0;
    read_data = 0;
    refused = 0;
    done = 0;
    if (!now)
      @(negedge pclk);
    if (!presetn)
      return;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'($urandom);
    psel = 1;
    penable = 0;
    @(negedge pclk);
    if (!presetn)
      return;
    penable = 1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      cycles++;
      if (!presetn)
        return;
      if (cycles > limit) begin
        error($sformatf("%s %03h: no pready after %0d pclk cycles", write ? "write" : "read", address, cycles));
        psel = 0;
        penable = 0;
        return;
      end
    end
    if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata)))
      error($sformatf("%s %03h: unknown pslverr or prdata", write ? "write" : "read", address));
    refused = pslverr === 1'b1;
    read_data = prdata;
    @(posedge pclk);
    if (!presetn)
      return;
    @(negedge pclk);
    psel = chained;
    penable = 0;
    done = 1;
    transfers++;
    waits = cycles;
    if (cycles > longest)
      longest = cycles;
  endtask

endmodule
