package vcat_pkg;

  // deskew word width, 64 or 32: 64 is the specification's planned width
  // and the one built; 32 is built only for its own bench runs
`ifdef VCAT_DESKEW_32
  localparam int DESKEW_WIDTH = 32;
`else
  localparam int DESKEW_WIDTH = 64;
`endif

  localparam int WORD_BYTES = DESKEW_WIDTH / 8;
  localparam int WORD_LANE_BITS = $clog2(WORD_BYTES);

  // payload bytes per K4 multiframe of 32 VC multiframes
  localparam int VC11_K4_BYTES = 3200;
  localparam int VC12_K4_BYTES = 4352;

  localparam int VC11_K4_WORDS = VC11_K4_BYTES / WORD_BYTES;
  localparam int VC12_K4_WORDS = VC12_K4_BYTES / WORD_BYTES;

  // time index modulus, 32 K4 multiframes
  localparam int VC11_MODULUS = 32 * VC11_K4_WORDS;
  localparam int VC12_MODULUS = 32 * VC12_K4_WORDS;

  // ring length per member
  localparam int VC11_RING = 24;
  localparam int VC12_RING = 32;

  localparam int TIME_BITS = 16;
  localparam int GROUPS = 64;
  localparam int GROUP_BITS = 6;
  localparam int SLOT_BITS = 9;
  localparam int ADDRESS_BITS = 13;
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 512;
  localparam int MEMBER_BITS = 7;

endpackage
