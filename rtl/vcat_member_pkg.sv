package vcat_member_pkg;

  import vcat_pkg::*;

  localparam int VC11_MEMBERS = 84;
  localparam int VC12_MEMBERS = 63;
  localparam int MEMBERS = VC11_MEMBERS;

  // byte positions in the VC multiframe, counted from V5
  localparam int VC11_LAST = 103;
  localparam int VC11_J2 = 26;
  localparam int VC11_N2 = 52;
  localparam int VC11_K4 = 78;
  localparam int VC12_LAST = 139;
  localparam int VC12_J2 = 35;
  localparam int VC12_N2 = 70;
  localparam int VC12_K4 = 105;

  // K4 bit 1 multiframe alignment signal, first bit received in the msb
  localparam logic [10:0] MFAS = 11'b011_1111_1110;

  // the last lane of a word comes from the byte itself and is never stored
  localparam int PARTIAL_BITS = DESKEW_WIDTH - 8;
  localparam int LAST_LANE = WORD_BYTES - 1;

  localparam logic [MEMBER_BITS-1:0] PART_CFG_MEMBER = '1;

  // provisioning row of the pack memory, laid out as MEMBER_CFG in the low
  // half and MEMBER_LOC in the high half
  localparam logic [63:0] MEMBER_CFG_MASK = 64'h0000_0000_003f_3f01;
  localparam logic [63:0] MEMBER_LOC_MASK = 64'h1fff_01ff_0000_0000;

  typedef struct packed {
    logic [ADDRESS_BITS-1:0] ring_base;
    logic [SLOT_BITS-1:0]    slot;
    logic [5:0]              expected_sq;
    logic [GROUP_BITS-1:0]   group;
    logic                    enable;
  } provision_t;

  // context row 0
  typedef struct packed {
    logic [10:0] word;
    logic [2:0]  lane;
    logic [5:0]  k4_string;
    logic [4:0]  frame;
    logic        mf_miss;
    logic        mf_found;
    logic        mf_lock;
    logic [10:0] mfas_history;
    logic [2:0]  label;
    logic [2:0]  label_count;
    logic [2:0]  label_candidate;
    logic [1:0]  bip_parity;
    logic [7:0]  position;
    logic        in_frame;
  } framing_row_t;

  // context row 1
  typedef struct packed {
    logic [15:0] stops;
    logic [15:0] bip_errors;
    logic        sq_accepted;
    logic [5:0]  sq;
    logic [1:0]  sq_count;
    logic [5:0]  sq_candidate;
    logic [4:0]  mfi_last;
    logic [1:0]  mfi_run;
    logic        mfi_accepted;
    logic [4:0]  mfi;
  } tracking_row_t;

endpackage
