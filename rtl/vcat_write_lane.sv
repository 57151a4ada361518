module vcat_write_lane
  import vcat_pkg::*;
(
  input  wire                               clk,
  input  wire                               rst_n,
  input  wire                               scan_en,

  input  wire [3:0]                         member_valid,
  input  wire [3:0]                         member_kind,
  input  wire [3:0][GROUP_BITS-1:0]         member_group,
  input  wire [3:0][SLOT_BITS-1:0]          member_slot,
  input  wire [3:0][ADDRESS_BITS-1:0]       member_base,
  input  wire [3:0][TIME_BITS-1:0]          member_time,
  input  wire [3:0][DESKEW_WIDTH-1:0]       member_data,

  output wire [GROUP_BITS-1:0]              sample_group,
  input  wire                               sample_enable,
  input  wire                               sample_aligned,
  input  wire                               sample_newest_valid,
  input  wire                               sample_vc11,
  input  wire [TIME_BITS-1:0]               sample_time,
  input  wire [4:0]                         sample_position,

  input  wire                               commit_valid,
  input  wire [GROUP_BITS-1:0]              commit_group,

  output wire                               state_valid,
  output wire                               state_merge,
  output wire [GROUP_BITS-1:0]              state_group,
  output wire [TIME_BITS-1:0]               state_time,

  output wire                               alarm_valid,
  output wire                               alarm_overrun,

  output reg                                pop_valid,
  output wire [GROUP_BITS-1:0]              pop_group,
  output reg                                decide_valid,
  output wire [GROUP_BITS-1:0]              decide_group,

  output reg                                issue_table_valid,
  output reg  [SLOT_BITS-1:0]               issue_table_slot,
  output reg  [TIME_BITS-1:0]               issue_table_data,
  output reg                                issue_bank_valid,
  output reg  [3:0]                         issue_bank,
  output reg  [8:0]                         issue_row,
  output reg  [DESKEW_WIDTH-1:0]            issue_data
);

  typedef struct packed {
    logic                    kind;
    logic [GROUP_BITS-1:0]   group;
    logic [SLOT_BITS-1:0]    slot;
    logic [ADDRESS_BITS-1:0] base;
    logic [TIME_BITS-1:0]    time_index;
    logic [DESKEW_WIDTH-1:0] data;
  } entry_t;

  // two-entry buffer per partition
  wire entry_t buffer_entry [4][2];
  reg   [1:0] buffer_count [4];
  reg   [3:0] buffer_write_pointer;
  reg   [3:0] buffer_read_pointer;
  wire  [3:0] buffer_pop;
  wire  [3:0] buffer_filled;
  entry_t     buffer_head [4];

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

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    entry_t incoming;

    assign incoming.kind = member_kind[i];
    assign incoming.group = member_group[i];
    assign incoming.slot = member_slot[i];
    assign incoming.base = member_base[i];
    assign incoming.time_index = member_time[i];
    assign incoming.data = member_data[i];

    for (genvar k = 0; k < 2; k++) begin : g_entry
      wire entry_clk;

      vcat_clock_gate u_gate (
        .clk         (clk),
        .enable      (member_valid[i] & (buffer_write_pointer[i] == k[0])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      entry_t stored;

      always @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign buffer_entry[i][k] = stored;
    end

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_count[i] <= 2'd0;
        buffer_write_pointer[i] <= 1'b0;
        buffer_read_pointer[i] <= 1'b0;
      end else begin
        buffer_count[i] <= buffer_count[i] + {1'b0, member_valid[i]} - {1'b0, buffer_pop[i]};
        if (member_valid[i]) begin
          buffer_write_pointer[i] <= ~buffer_write_pointer[i];
        end
        if (buffer_pop[i]) begin
          buffer_read_pointer[i] <= ~buffer_read_pointer[i];
        end
      end
    end

    assign buffer_filled[i] = (buffer_count[i] != 2'd0);
    assign buffer_head[i] = buffer_entry[i][buffer_read_pointer[i]];

    // a partition sends one transfer per byte, six cycles apart, and one more
    // for a register write, while each buffer is served within four cycles
    always @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (!(member_valid[i] && buffer_count[i] == 2'd2 && !buffer_pop[i]))
          else $error("write buffer %0d overflow", i);
      end
    end
  end

  // round robin over the buffers
  reg [1:0] last_grant;
  reg [1:0] grant;
  reg       grant_valid;

  always_comb begin
    grant = last_grant;
    grant_valid = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (buffer_filled[2'(last_grant + 2'(offset))]) begin
        grant = 2'(last_grant + 2'(offset));
        grant_valid = 1'b1;
      end
    end
  end

  assign buffer_pop = grant_valid ? (4'b0001 << grant) : 4'b0000;

  // pop stage
  entry_t pop_entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= grant_valid;
      if (grant_valid) begin
        last_grant <= grant;
      end
    end
  end

  always @(posedge clk) begin
    if (grant_valid) begin
      pop_entry <= buffer_head[grant];
    end
  end

  assign pop_group = pop_entry.group;
  assign sample_group = pop_entry.group;

  // modulo comparison of time indices, with raw = later - earlier in (-M, M)
  localparam logic signed [TIME_BITS:0] VC11_HALF = (TIME_BITS+1)'(VC11_MODULUS / 2);
  localparam logic signed [TIME_BITS:0] VC12_HALF = (TIME_BITS+1)'(VC12_MODULUS / 2);
  localparam logic signed [TIME_BITS:0] VC11_LIMIT = (TIME_BITS+1)'(VC11_RING - 1);
  localparam logic signed [TIME_BITS:0] VC12_LIMIT = (TIME_BITS+1)'(VC12_RING - 1);
  localparam logic signed [TIME_BITS:0] VC11_WRAP_LIMIT = (TIME_BITS+1)'(VC11_RING - 1 - VC11_MODULUS);
  localparam logic signed [TIME_BITS:0] VC12_WRAP_LIMIT = (TIME_BITS+1)'(VC12_RING - 1 - VC12_MODULUS);

  function automatic logic signed [TIME_BITS:0] difference(input logic [TIME_BITS-1:0] later,
                                                            input logic [TIME_BITS-1:0] earlier,
                                                            input logic minus_one);
    difference = $signed({1'b0, later} + {1'b1, ~earlier} + {{TIME_BITS{1'b0}}, ~minus_one});
  endfunction

  // d = raw mod M is more than M/2
  function automatic logic behind_of(input logic signed [TIME_BITS:0] raw, input logic vc11);
    if (vc11) begin
      behind_of = raw[TIME_BITS] ? (raw > -VC11_HALF) : (raw > VC11_HALF);
    end else begin
      behind_of = raw[TIME_BITS] ? (raw > -VC12_HALF) : (raw > VC12_HALF);
    end
  endfunction

  // d is below R - 1
  function automatic logic window_of(input logic signed [TIME_BITS:0] raw, input logic vc11);
    if (vc11) begin
      window_of = raw[TIME_BITS] ? (raw < VC11_WRAP_LIMIT) : (raw < VC11_LIMIT);
    end else begin
      window_of = raw[TIME_BITS] ? (raw < VC12_WRAP_LIMIT) : (raw < VC12_LIMIT);
    end
  endfunction

  // decide stage
  entry_t               decide_entry;
  reg                   decide_enable;
  reg                   decide_aligned;
  reg                   decide_newest_valid;
  reg                   decide_vc11;
  reg [TIME_BITS-1:0]   decide_time;
  reg [4:0]             decide_position;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= pop_valid;
    end
  end

  always @(posedge clk) begin
    if (pop_valid) begin
      decide_entry <= pop_entry;
      decide_enable <= sample_enable;
      decide_aligned <= sample_aligned;
      decide_newest_valid <= sample_newest_valid;
      decide_vc11 <= sample_vc11;
      decide_time <= sample_time;
      decide_position <= sample_position;
    end
  end

  assign decide_group = decide_entry.group;

  // against the sampled read time, and against one that advanced since
  wire signed [TIME_BITS:0] sampled_raw = difference(decide_entry.time_index, decide_time, 1'b0);
  wire signed [TIME_BITS:0] advanced_raw = difference(decide_entry.time_index, decide_time, 1'b1);
  wire sampled_behind = behind_of(sampled_raw, decide_vc11);
  wire sampled_window = window_of(sampled_raw, decide_vc11);
  wire sampled_equal = (sampled_raw == '0);
  wire advanced_behind = behind_of(advanced_raw, decide_vc11);
  wire advanced_window = window_of(advanced_raw, decide_vc11);

  // the state write of the previous cycle is not in the sample
  reg                    last_state_valid;
  reg                    last_state_merge;
  reg [GROUP_BITS-1:0]   last_state_group;
  reg [TIME_BITS-1:0]    last_state_time;

  wire forward_match = last_state_valid && (last_state_group == decide_entry.group);
  wire commit_match = commit_valid && (commit_group == decide_entry.group);

  wire signed [TIME_BITS:0] forward_raw = difference(decide_entry.time_index, last_state_time, 1'b0);
  wire forward_behind = behind_of(forward_raw, decide_vc11);
  wire forward_equal = (forward_raw == '0);

  // either state write leaves the group unaligned
  wire aligned_now = decide_aligned && !forward_match;
  wire newest_valid_now = forward_match ? last_state_merge : decide_newest_valid;
  wire newer_now = (forward_match && last_state_merge) ? (!forward_behind && !forward_equal)
                                                       : (!sampled_behind && !sampled_equal);
  wire behind_now = commit_match ? advanced_behind : sampled_behind;
  wire window_now = commit_match ? advanced_window : sampled_window;

  wire taken = decide_valid && decide_enable;
  wire invalidate = taken && decide_entry.kind;
  wire word = taken && !decide_entry.kind;
  wire overrun = word && aligned_now && !behind_now && !window_now;
  wire placed = word && aligned_now && !behind_now && window_now;
  wire merge = word && !aligned_now && (!newest_valid_now || newer_now);
  wire table_write = invalidate || (word && !aligned_now) || placed;

  assign state_valid = invalidate || overrun || merge;
  assign state_merge = merge;
  assign state_group = decide_entry.group;
  assign state_time = decide_entry.time_index;
  assign alarm_valid = invalidate || overrun;
  assign alarm_overrun = overrun;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_state_valid <= 1'b0;
    end else begin
      last_state_valid <= state_valid;
    end
  end

  always @(posedge clk) begin
    last_state_merge <= merge;
    last_state_group <= decide_entry.group;
    last_state_time <= decide_entry.time_index;
  end

  // place stage
  reg                      place_table_valid;
  reg [SLOT_BITS-1:0]      place_table_slot;
  reg [TIME_BITS-1:0]      place_table_data;
  reg                      place_bank_valid;
  reg [ADDRESS_BITS-1:0]   place_base;
  reg [DESKEW_WIDTH-1:0]   place_data;
  // M is a multiple of 32 at both widths, so d and raw agree in their low bits
  reg [4:0]                place_difference;
  reg [4:0]                place_position;
  reg                      place_vc11;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_table_valid <= 1'b0;
      place_bank_valid <= 1'b0;
    end else begin
      place_table_valid <= table_write;
      place_bank_valid <= placed;
    end
  end

  always @(posedge clk) begin
    if (decide_valid) begin
      place_table_slot <= decide_entry.slot;
      place_table_data <= decide_entry.kind ? {TIME_BITS{1'b1}} : decide_entry.time_index;
      place_base <= decide_entry.base;
      place_data <= decide_entry.data;
      place_difference <= sampled_raw[4:0];
      place_position <= decide_position;
      place_vc11 <= decide_vc11;
    end
  end

  // ring slot (p + d) mod R and deskew address
  wire [5:0] slot_sum = {1'b0, place_position} + {1'b0, place_difference};
  wire [4:0] slot_wrapped = slot_sum[4:0] - 5'(VC11_RING);
  wire [4:0] ring_slot = (place_vc11 && slot_sum >= 6'(VC11_RING)) ? slot_wrapped : slot_sum[4:0];
  wire [ADDRESS_BITS-1:0] address = place_base + {{(ADDRESS_BITS-5){1'b0}}, ring_slot};

  // issue stage
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_table_valid <= 1'b0;
      issue_bank_valid <= 1'b0;
    end else begin
      issue_table_valid <= place_table_valid;
      issue_bank_valid <= place_bank_valid;
    end
  end

  always @(posedge clk) begin
    issue_table_slot <= place_table_slot;
    issue_table_data <= place_table_data;
    issue_bank <= address[3:0] ^ address[7:4];
    issue_row <= address[12:4];
    issue_data <= place_data;
  end

endmodule
