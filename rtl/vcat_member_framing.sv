module vcat_member_framing
  import vcat_pkg::*;
  import vcat_member_pkg::*;
(
  input  logic           clk,
  input  logic           scan_en,
  input  logic           load,
  input  logic           vc11,
  input  logic [7:0]     data,
  input  logic           v5_flag,
  input  logic           k4_flag,
  input  framing_row_t   row,
  output framing_row_t   next_row,
  output logic           frame_zero,
  output logic           payload,
  output logic           last_lane,
  output logic           mfi_check,
  output logic           sq_check,
  output logic [1:0]     bip_errors
);

  logic [7:0] last_position;
  logic [7:0] j2_position;
  logic [7:0] n2_position;
  logic [7:0] k4_position;

  assign last_position = vc11 ? 8'(VC11_LAST) : 8'(VC12_LAST);
  assign j2_position = vc11 ? 8'(VC11_J2) : 8'(VC12_J2);
  assign n2_position = vc11 ? 8'(VC11_N2) : 8'(VC12_N2);
  assign k4_position = vc11 ? 8'(VC11_K4) : 8'(VC12_K4);

  // byte classification
  logic [7:0] position_step;
  logic       at_end;
  logic       past_end;
  logic       k4_due;
  logic       start;
  logic       counted;
  logic       slip;
  logic       ordinary;
  logic       lock_drop;

  assign position_step = row.position + 8'd1;
  assign at_end = row.position == last_position;
  assign past_end = row.position >= last_position;
  assign k4_due = position_step == k4_position;

  // a byte flagged as both V5 and K4 is taken as a framing error
  assign start = v5_flag && !k4_flag;
  assign counted = !v5_flag && row.in_frame;
  assign slip = (v5_flag && k4_flag) || (counted && (past_end || (k4_flag != k4_due)));
  assign ordinary = counted && !slip;
  assign lock_drop = slip || (start && row.in_frame && !at_end);

  // bip-2 over bits 1, 3, 5, 7 and bits 2, 4, 6, 8
  logic [1:0] data_parity;
  logic       bip_check;
  logic [1:0] bip_mismatch;

  assign data_parity[1] = data[7] ^ data[5] ^ data[3] ^ data[1];
  assign data_parity[0] = data[6] ^ data[4] ^ data[2] ^ data[0];
  assign bip_check = start && row.in_frame && at_end;
  assign bip_mismatch = 2'(row.bip_parity[1] ^ data[7]) + 2'(row.bip_parity[0] ^ data[6]);

  // signal label, V5 bits 5 to 7
  logic [2:0] label_value;
  logic [2:0] label_count;

  assign label_value = data[3:1];
  assign label_count = (label_value != row.label_candidate) ? 3'd1 :
                       (row.label_count == 3'd5) ? 3'd5 :
                       row.label_count + 3'd1;

  // k4 bit 1 alignment and bit 2 string
  logic [10:0] history;
  logic        mfas_match;
  logic        frame_ten;
  logic        frame_four;

  assign history = {row.mfas_history[9:0], data[7]};
  assign mfas_match = history == MFAS;
  assign frame_ten = row.frame == 5'd10;
  assign frame_four = row.frame == 5'd4;

  framing_row_t row_update;

  always_comb begin
    row_update = row;

    if (start) begin
      row_update.in_frame = 1'b1;
      row_update.position = '0;
      row_update.bip_parity = data_parity;
      row_update.frame = row.frame + 5'd1;
      row_update.label_candidate = label_value;
      row_update.label_count = label_count;
      if (label_count == 3'd5) begin
        row_update.label = label_value;
      end
    end

    if (slip) begin
      row_update.in_frame = 1'b0;
    end

    if (ordinary) begin
      row_update.position = position_step;
      row_update.bip_parity = row.bip_parity ^ data_parity;
    end

    if (ordinary && k4_flag) begin
      row_update.mfas_history = history;
      row_update.k4_string = {row.k4_string[4:0], data[6]};
      if (row.mf_lock) begin
        if (frame_ten && mfas_match) begin
          row_update.mf_miss = 1'b0;
        end else if (frame_ten && row.mf_miss) begin
          row_update.mf_lock = 1'b0;
          row_update.mf_found = 1'b0;
          row_update.mf_miss = 1'b0;
        end else if (frame_ten) begin
          row_update.mf_miss = 1'b1;
        end
      end else if (mfas_match && row.mf_found && frame_ten) begin
        row_update.mf_lock = 1'b1;
        row_update.mf_miss = 1'b0;
      end else if (mfas_match) begin
        // a match out of place restarts the search from it
        row_update.frame = 5'd10;
        row_update.mf_found = 1'b1;
      end else if (row.mf_found && frame_ten) begin
        row_update.mf_found = 1'b0;
      end
    end

    if (lock_drop) begin
      row_update.mf_lock = 1'b0;
      row_update.mf_found = 1'b0;
      row_update.mf_miss = 1'b0;
    end
  end

  logic gated_clk;

  vcat_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    next_row <= row_update;
    frame_zero <= start && (row_update.frame == 5'd0);
    payload <= ordinary && !k4_flag && (position_step != j2_position) && (position_step != n2_position);
    last_lane <= row.lane == 3'(LAST_LANE);
    mfi_check <= ordinary && k4_flag && row.mf_lock && frame_four;
    sq_check <= ordinary && k4_flag && row.mf_lock && row_update.mf_lock && frame_ten;
    bip_errors <= bip_check ? bip_mismatch : 2'd0;
  end

endmodule
