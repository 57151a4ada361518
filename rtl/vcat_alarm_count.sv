module vcat_alarm_count
  import vcat_pkg::*;
(
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  alarm_valid,
  input  wire                  alarm_overrun,
  input  wire [GROUP_BITS-1:0] alarm_group,

  output wire                  context_request,
  output wire                  context_write,
  output wire [GROUP_BITS-1:0] context_row,
  output wire [63:0]           context_write_data,
  output wire [63:0]           context_write_mask,
  input  wire                  context_grant,
  input  wire [31:0]           context_counts
);

  // Events wait per group: an overrun flag and a count of realignments,
  // which every event raises. A write-back takes at most eight cycles (five,
  // a context read of the scheduler and a register access), a group waits
  // for the write-backs of the other 63 when no group below it has a new
  // event meanwhile, and the write lane hands on at most one event a cycle:
  // the count holds 511 and stops there. A second overrun of one group needs
  // the group realigned and R - 1 more words from its leading member, at
  // least 552 cycles at one byte in six, so one flag holds the overruns of
  // such a wait.
  localparam int REALIGN_BITS = 9;
  localparam logic [REALIGN_BITS-1:0] REALIGN_FULL = {REALIGN_BITS{1'b1}};

  wire                    overrun_pending [GROUPS];
  wire [REALIGN_BITS-1:0] realign_pending [GROUPS];
  wire [GROUPS-1:0]       pending;

  typedef enum logic [2:0] {
    COUNT_IDLE,
    COUNT_READ,
    COUNT_LOAD,
    COUNT_ADD,
    COUNT_WRITE
  } count_state_t;

  count_state_t          count_state;
  reg [GROUP_BITS-1:0]   count_group;
  reg                    count_overrun;
  reg [REALIGN_BITS-1:0] count_realign;
  reg [15:0]             overruns;
  reg [15:0]             realigns;

  // the lowest pending group is found a cycle ahead, which is safe because
  // only a take clears it
  reg [GROUP_BITS-1:0] next_group;
  wire take = (count_state == COUNT_IDLE) && pending[next_group];

  // one event a cycle, so one incrementer serves every group
  wire [REALIGN_BITS-1:0] event_waiting = realign_pending[alarm_group];
  wire [REALIGN_BITS-1:0] event_count = (event_waiting == REALIGN_FULL) ? REALIGN_FULL : event_waiting + 1'b1;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    wire hit = alarm_valid && (alarm_group == g[GROUP_BITS-1:0]);
    wire taken = take && (next_group == g[GROUP_BITS-1:0]);

    // the waiting events change only on an event or a take of the group;
    // the gate is also open while the reset is asserted, since a simulation
    // that starts with the reset already low applies it only on a clock edge
    wire pending_clk;

    vcat_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (hit || taken || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    reg                    overrun_waiting;
    reg [REALIGN_BITS-1:0] realign_waiting;

    always @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        overrun_waiting <= 1'b0;
        realign_waiting <= '0;
      end else begin
        overrun_waiting <= (hit && alarm_overrun) || (overrun_waiting && !taken);
        realign_waiting <= taken ? {{(REALIGN_BITS-1){1'b0}}, hit} : event_count;
      end
    end

    assign overrun_pending[g] = overrun_waiting;
    assign realign_pending[g] = realign_waiting;
    assign pending[g] = (realign_waiting != '0);
  end

  reg [GROUP_BITS-1:0] lowest;

  always_comb begin
    lowest = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (pending[g]) begin
        lowest = GROUP_BITS'(g);
      end
    end
  end

  always @(posedge clk) begin
    next_group <= lowest;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_state <= COUNT_IDLE;
    end else begin
      case (count_state)
        COUNT_IDLE: begin
          if (take) begin
            count_state <= COUNT_READ;
          end
        end
        COUNT_READ: begin
          if (context_grant) begin
            count_state <= COUNT_LOAD;
          end
        end
        COUNT_LOAD: begin
          count_state <= COUNT_ADD;
        end
        COUNT_ADD: begin
          count_state <= COUNT_WRITE;
        end
        default: begin
          if (context_grant) begin
            count_state <= COUNT_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (take) begin
      count_group <= next_group;
      count_overrun <= overrun_pending[next_group];
      count_realign <= realign_pending[next_group];
    end
    if (count_state == COUNT_LOAD) begin
      overruns <= context_counts[15:0];
      realigns <= context_counts[31:16];
    end
    if (count_state == COUNT_ADD) begin
      overruns <= overruns + {15'd0, count_overrun};
      realigns <= realigns + {{(16-REALIGN_BITS){1'b0}}, count_realign};
    end
  end

  assign context_request = (count_state == COUNT_READ) || (count_state == COUNT_WRITE);
  assign context_write = (count_state == COUNT_WRITE);
  assign context_row = count_group;
  assign context_write_data = {realigns, overruns, 32'd0};
  assign context_write_mask = {{16{count_realign != '0}}, {16{count_overrun}}, 32'd0};

endmodule
