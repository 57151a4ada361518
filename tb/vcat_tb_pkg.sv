package vcat_tb_pkg;

`ifdef VCAT_DESKEW_32
  localparam int WORD_BITS = 32;
`else
  localparam int WORD_BITS = 64;
`endif
  localparam int WORD_BYTES = WORD_BITS / 8;

  localparam int PARTITIONS = 4;
  localparam int GROUPS = 64;
  localparam int MAX_MEMBERS = 84;
  localparam bit [10:0] ALIGNMENT_SIGNAL = 11'b01111111110;
  localparam bit [31:0] ID_VALUE = 32'h5156_0002;
  localparam int EGRESS_FIFO_WORDS = 8;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] IRQ_STATUS = 12'h008;
  localparam bit [11:0] IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] MEMBER_SEL = 12'h010;
  localparam bit [11:0] GROUP_EVENT_LO = 12'h018;
  localparam bit [11:0] GROUP_EVENT_HI = 12'h01C;
  localparam bit [11:0] MEMBER_CFG = 12'h020;
  localparam bit [11:0] MEMBER_LOC = 12'h024;
  localparam bit [11:0] MEMBER_STATUS = 12'h028;
  localparam bit [11:0] MEMBER_COUNT = 12'h02C;
  localparam bit [11:0] PART_CFG = 12'h030;
  localparam bit [11:0] GROUP_CFG = 12'h100;
  localparam bit [11:0] GROUP_CTRL = 12'h200;
  localparam bit [11:0] GROUP_COUNT = 12'h300;

  localparam int IRQ_OVERRUN = 4;
  localparam int IRQ_REALIGN = 5;

  // clk cycles that an APB transfer of a top register may spend before it
  // completes, and that a count write-back may lag the event behind it
  localparam int ACCESS_SPAN = 120;
  localparam int EVENT_SETTLE = 500;

  typedef struct {
    bit word;
    bit invalidate;
    int group;
    int slot;
    int ring_base;
    int time_index;
    logic [63:0] data;
  } member_event_t;

  // sizes of one member

  function automatic int frame_bytes(bit vc11);
    return vc11 ? 104 : 140;
  endfunction

  function automatic int payload_bytes(bit vc11);
    return vc11 ? 100 : 136;
  endfunction

  function automatic int j2_position(bit vc11);
    return vc11 ? 26 : 35;
  endfunction

  function automatic int n2_position(bit vc11);
    return vc11 ? 52 : 70;
  endfunction

  function automatic int k4_position(bit vc11);
    return vc11 ? 78 : 105;
  endfunction

  function automatic int members_of(bit vc11);
    return vc11 ? 84 : 63;
  endfunction

  function automatic int k4_words(bit vc11);
    return 32 * payload_bytes(vc11) / WORD_BYTES;
  endfunction

  function automatic int time_modulus(bit vc11);
    return 32 * k4_words(vc11);
  endfunction

  function automatic int ring_words(bit vc11);
    return vc11 ? 24 : 32;
  endfunction

  function automatic int read_margin(bit vc11);
    return vc11 ? 3 : 4;
  endfunction

  // payload index within a VC multiframe, or -1 for overhead
  function automatic int payload_index(bit vc11, int position);
    if (position == 0 || position == j2_position(vc11) || position == n2_position(vc11) || position == k4_position(vc11))
      return -1;
    return position - 1 - (position > j2_position(vc11)) - (position > n2_position(vc11)) - (position > k4_position(vc11));
  endfunction

  // stream bytes that hold a given number of words of payload, for delays
  function automatic longint delay_bytes(bit vc11, int words);
    return (longint'(words) * WORD_BYTES * frame_bytes(vc11) + payload_bytes(vc11) / 2) / payload_bytes(vc11);
  endfunction

  // payload content, a hash of the group seed, the sequence number and the
  // absolute payload byte, so that a stale or misplaced byte shows
  function automatic bit [7:0] payload_byte(int unsigned seed, int sq, longint index);
    bit [31:0] x;
    x = seed ^ (32'(sq) * 32'h9E37_79B1) ^ (32'(index) * 32'h85EB_CA77) ^ (32'(index >> 32) * 32'hC2B2_AE3D);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  // error log shared by every part of the bench
  int error_count = 0;
  int error_limit = 30;
  string test_name = "";

  function automatic void error(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0d ns %s: %s", $time, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0d ns %s: %s", $time, test_name, text);
  endfunction

`include "vcat_member_stream.svh"
`include "vcat_member_model.svh"
`include "vcat_scoreboard.svh"
`include "vcat_ref_model.svh"

endpackage
