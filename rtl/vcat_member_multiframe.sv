module vcat_member_multiframe
  import vcat_pkg::*;
  import vcat_member_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic                 vc11,
  input  logic                 in_frame,
  input  logic                 lock,
  input  logic                 frame_zero,
  input  logic                 mfi_check,
  input  logic                 sq_check,
  input  logic [1:0]           bip_errors,
  input  logic [5:0]           k4_string,
  input  logic [10:0]          word,
  input  tracking_row_t        row,
  input  logic                 enable,
  input  logic [5:0]           expected_sq,
  output tracking_row_t        next_row,
  output logic                 may_send,
  output logic                 adopt,
  output logic [TIME_BITS-1:0] time_index,
  output logic [15:0]          stops_step
);

  // mfi string, checked at k4 of frame 4
  logic [4:0] received_mfi;
  logic       mfi_follows;
  logic       mfi_agrees;
  logic [1:0] run_step;
  logic       run_complete;

  assign received_mfi = k4_string[4:0];
  assign mfi_follows = received_mfi == (row.mfi_last + 5'd1);
  assign mfi_agrees = received_mfi == row.mfi;
  assign run_step = ((row.mfi_run != 2'd0) && mfi_follows) ? row.mfi_run + 2'd1 : 2'd1;
  assign run_complete = run_step == 2'd3;

  // sq string, checked at k4 of frame 10
  logic [5:0] received_sq;
  logic [1:0] sq_count;

  assign received_sq = k4_string;
  assign sq_count = (received_sq != row.sq_candidate) ? 2'd1 :
                    (row.sq_count == 2'd3) ? 2'd3 :
                    row.sq_count + 2'd1;

  tracking_row_t row_update;
  logic          adopt_update;

  always_comb begin
    row_update = row;
    adopt_update = 1'b0;

    if (frame_zero && lock && row.mfi_accepted) begin
      row_update.mfi = row.mfi + 5'd1;
    end

    if (mfi_check) begin
      row_update.mfi_last = received_mfi;
      if (!row.mfi_accepted) begin
        row_update.mfi = received_mfi;
        row_update.mfi_run = run_complete ? 2'd0 : run_step;
        row_update.mfi_accepted = run_complete;
      end else if (mfi_agrees) begin
        row_update.mfi_run = 2'd0;
      end else if (run_complete) begin
        row_update.mfi = received_mfi;
        row_update.mfi_run = 2'd0;
        adopt_update = 1'b1;
      end else begin
        row_update.mfi_run = run_step;
      end
    end

    if (sq_check) begin
      row_update.sq_candidate = received_sq;
      row_update.sq_count = sq_count;
      if (sq_count == 2'd3) begin
        row_update.sq = received_sq;
        row_update.sq_accepted = 1'b1;
      end
    end

    if (!lock) begin
      row_update.mfi_accepted = 1'b0;
      row_update.mfi_run = 2'd0;
      row_update.sq_accepted = 1'b0;
      row_update.sq_count = 2'd0;
    end

    row_update.bip_errors = row.bip_errors + 16'(bip_errors);
  end

  logic may_send_update;

  assign may_send_update = enable && in_frame && lock && row_update.mfi_accepted && row_update.sq_accepted && (row_update.sq == expected_sq);

  // T = MFI x K + word, with the mfi in force before this byte
  logic [TIME_BITS-1:0] vc11_base;
  logic [TIME_BITS-1:0] vc12_base;
  logic [TIME_BITS-1:0] time_update;

  assign vc11_base = TIME_BITS'(row.mfi) * TIME_BITS'(VC11_K4_WORDS);
  assign vc12_base = TIME_BITS'(row.mfi) * TIME_BITS'(VC12_K4_WORDS);
  assign time_update = (vc11 ? vc11_base : vc12_base) + TIME_BITS'(word);

  logic gated_clk;

  vcat_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    next_row <= row_update;
    may_send <= may_send_update;
    adopt <= adopt_update;
    time_index <= time_update;
    stops_step <= row.stops + 16'd1;
  end

endmodule
