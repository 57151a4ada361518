module vcat_member
  import vcat_pkg::*;
  import vcat_member_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [7:0]              ing_data,
  input  logic [MEMBER_BITS-1:0]  ing_member,
  input  logic                    ing_v5,
  input  logic                    ing_k4,
  input  logic                    ing_valid,
  output logic                    wr_valid,
  output logic                    wr_kind,
  output logic [GROUP_BITS-1:0]   wr_group,
  output logic [SLOT_BITS-1:0]    wr_slot,
  output logic [ADDRESS_BITS-1:0] wr_base,
  output logic [TIME_BITS-1:0]    wr_time,
  output logic [DESKEW_WIDTH-1:0] wr_data,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [8:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic [31:0]             cfg_rdata,
  output logic                    cfg_ack,
  output logic                    cfg_alarm,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  // chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  assign scan_out = '0;

  // the assertions are disabled by the same reset
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  vcat_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reset_n)
  );

  // six-cycle schedule
  //   phase  context          pack
  //   0      byte row 0       byte provisioning
  //   1      byte row 1       byte partial word
  //   2      write-back row 0 byte lane write
  //   3      write-back row 1 register read
  //   4      register row 0   register write
  //   5      register row 1   -
  logic [5:0] phase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 6'b000001;
    end else begin
      phase <= {phase[4:0], phase[5]};
    end
  end

  // memory clearing after reset
  logic       clearing;
  logic [7:0] clear_row;
  logic       ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // ingress, registered at the pins
  logic [7:0]             ingress_data;
  logic [MEMBER_BITS-1:0] ingress_member;
  logic                   ingress_v5;
  logic                   ingress_k4;
  logic                   ingress_pending;
  logic                   ingress_clk;

  vcat_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_data <= ing_data;
    ingress_member <= ing_member;
    ingress_v5 <= ing_v5;
    ingress_k4 <= ing_k4;
  end

  // a byte waits here for phase 0, at most five cycles, so the next byte
  // never finds it still pending
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ingress_pending <= 1'b0;
    end else begin
      ingress_pending <= (ing_valid && ready) || (ingress_pending && !phase[0]);
    end
  end

  logic vc11;
  logic in_range;
  logic take;

  assign in_range = ingress_member < (vc11 ? MEMBER_BITS'(VC11_MEMBERS) : MEMBER_BITS'(VC12_MEMBERS));
  assign take = phase[0] && ingress_pending && in_range;

  // byte stage
  logic                   byte_valid;
  logic [MEMBER_BITS-1:0] byte_member;
  logic [7:0]             byte_data;
  logic                   byte_v5;
  logic                   byte_k4;
  logic                   byte_forward;
  logic                   byte_clk;
  logic                   writeback_valid;
  logic [MEMBER_BITS-1:0] writeback_member;
  framing_row_t           writeback_framing;
  tracking_row_t          writeback_tracking;

  vcat_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    byte_member <= ingress_member;
    byte_data <= ingress_data;
    byte_v5 <= ingress_v5;
    byte_k4 <= ingress_k4;
    byte_forward <= writeback_valid && (writeback_member == ingress_member);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      byte_valid <= 1'b0;
    end else if (phase[0]) begin
      byte_valid <= take;
    end
  end

  // register access
  logic [MEMBER_BITS-1:0] access_member;
  logic                   provision_read;
  logic                   provision_write;
  logic                   provision_capture;
  logic [63:0]            provision_data;
  logic [63:0]            provision_mask;
  logic                   context_read_first;
  logic                   context_read_second;
  logic                   context_capture_second;
  logic                   register_stop;
  logic                   access_sending;
  logic                   access_stop_pending;

  // memories
  framing_row_t            framing_hold;
  tracking_row_t           tracking_hold;
  provision_t              provision_hold;
  logic [PARTIAL_BITS-1:0] partial_hold;
  logic                    context_enable;
  logic                    context_write;
  logic [7:0]              context_address;
  logic [63:0]             context_write_data;
  logic                    pack_enable;
  logic                    pack_write;
  logic [7:0]              pack_address;
  logic [63:0]             pack_write_data;
  logic [63:0]             pack_write_mask;

  // the rows are narrower than the memory words
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             context_read_data;
  logic [63:0]             pack_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    context_enable = clearing;
    context_write = clearing;
    context_address = clear_row;
    context_write_data = '0;
    if (!clearing) begin
      context_enable = (phase[0] && take) || (phase[1] && byte_valid) || ((phase[2] || phase[3]) && writeback_valid) || context_read_first || context_read_second;
      context_write = phase[2] || phase[3];
      case (1'b1)
        phase[0]: context_address = {ingress_member, 1'b0};
        phase[1]: context_address = {byte_member, 1'b1};
        phase[2]: context_address = {writeback_member, 1'b0};
        phase[3]: context_address = {writeback_member, 1'b1};
        phase[4]: context_address = {access_member, 1'b0};
        phase[5]: context_address = {access_member, 1'b1};
        default: context_address = clear_row;
      endcase
      context_write_data = phase[2] ? 64'(writeback_framing) : 64'(writeback_tracking);
    end
  end

  always_comb begin
    pack_enable = clearing;
    pack_write = clearing;
    pack_address = clear_row;
    pack_write_data = '0;
    pack_write_mask = '1;
    if (!clearing) begin
      pack_enable = (phase[0] && take) || ((phase[1] || phase[2]) && byte_valid) || provision_read || provision_write;
      pack_write = phase[2] || phase[4];
      case (1'b1)
        phase[0]: pack_address = {ingress_member, 1'b1};
        phase[1]: pack_address = {byte_member, 1'b0};
        phase[2]: pack_address = {byte_member, 1'b0};
        phase[3]: pack_address = {access_member, 1'b1};
        phase[4]: pack_address = {access_member, 1'b1};
        phase[5]: pack_address = {access_member, 1'b1};
        default: pack_address = clear_row;
      endcase
      // every byte is written at the current lane, since a byte that is not
      // payload is overwritten before the word is read
      pack_write_data = phase[4] ? provision_data : {8{byte_data}};
      pack_write_mask = phase[4] ? provision_mask : (64'hff << {framing_hold.lane, 3'b000});
    end
  end

  vcat_sram_256x64 u_context_memory (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .write_mask ('1),
    .read_data  (context_read_data)
  );

  vcat_sram_256x64 u_pack_memory (
    .clk        (clk),
    .enable     (pack_enable),
    .write      (pack_write),
    .address    (pack_address),
    .write_data (pack_write_data),
    .write_mask (pack_write_mask),
    .read_data  (pack_read_data)
  );

  // memory output registers
  logic framing_clk;
  logic tracking_clk;
  logic provision_clk;
  logic partial_clk;

  vcat_clock_gate u_framing_gate (
    .clk         (clk),
    .enable      ((phase[1] && byte_valid) || context_read_second),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  vcat_clock_gate u_tracking_gate (
    .clk         (clk),
    .enable      ((phase[2] && byte_valid) || context_capture_second),
    .test_enable (scan_en),
    .gated_clk   (tracking_clk)
  );

  vcat_clock_gate u_provision_gate (
    .clk         (clk),
    .enable      ((phase[1] && byte_valid) || provision_capture),
    .test_enable (scan_en),
    .gated_clk   (provision_clk)
  );

  vcat_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (phase[2] && byte_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // the previous byte writes its rows back only in this period, so a byte of
  // the same member takes them from the write-back registers instead
  always_ff @(posedge framing_clk) begin
    if (phase[1] && byte_forward) begin
      framing_hold <= writeback_framing;
    end else begin
      framing_hold <= framing_row_t'(context_read_data);
    end
  end

  always_ff @(posedge tracking_clk) begin
    if (phase[2] && byte_forward) begin
      tracking_hold <= writeback_tracking;
    end else begin
      tracking_hold <= tracking_row_t'(context_read_data);
    end
  end

  always_ff @(posedge provision_clk) begin
    provision_hold.enable <= pack_read_data[0];
    provision_hold.group <= pack_read_data[13:8];
    provision_hold.expected_sq <= pack_read_data[21:16];
    provision_hold.slot <= pack_read_data[40:32];
    provision_hold.ring_base <= pack_read_data[60:48];
  end

  always_ff @(posedge partial_clk) begin
    partial_hold <= pack_read_data[PARTIAL_BITS-1:0];
  end

  // framing, bip-2, signal label and k4 alignment at phase 2
  framing_row_t framing_next;
  logic         frame_zero;
  logic         payload;
  logic         last_lane;
  logic         mfi_check;
  logic         sq_check;
  logic [1:0]   bip_errors;

  vcat_member_framing u_framing (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (phase[2] && byte_valid),
    .vc11       (vc11),
    .data       (byte_data),
    .v5_flag    (byte_v5),
    .k4_flag    (byte_k4),
    .row        (framing_hold),
    .next_row   (framing_next),
    .frame_zero (frame_zero),
    .payload    (payload),
    .last_lane  (last_lane),
    .mfi_check  (mfi_check),
    .sq_check   (sq_check),
    .bip_errors (bip_errors)
  );

  // mfi, sq, counters and time index at phase 3
  tracking_row_t        tracking_next;
  logic                 may_send;
  logic                 adopt;
  logic [TIME_BITS-1:0] time_index;
  logic [15:0]          stops_step;

  vcat_member_multiframe u_multiframe (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (phase[3] && byte_valid),
    .vc11        (vc11),
    .in_frame    (framing_next.in_frame),
    .lock        (framing_next.mf_lock),
    .frame_zero  (frame_zero),
    .mfi_check   (mfi_check),
    .sq_check    (sq_check),
    .bip_errors  (bip_errors),
    .k4_string   (framing_next.k4_string),
    .word        (framing_next.word),
    .row         (tracking_hold),
    .enable      (provision_hold.enable),
    .expected_sq (provision_hold.expected_sq),
    .next_row    (tracking_next),
    .may_send    (may_send),
    .adopt       (adopt),
    .time_index  (time_index),
    .stops_step  (stops_step)
  );

  // sending decision, words and invalidates at phase 4
  vcat_member_sender u_sender (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .step                (phase[4]),
    .prepare             (phase[3] && byte_valid),
    .update              (phase[4] && byte_valid),
    .member              (byte_member),
    .data                (byte_data),
    .partial             (partial_hold),
    .group               (provision_hold.group),
    .slot                (provision_hold.slot),
    .ring_base           (provision_hold.ring_base),
    .frame_zero          (frame_zero),
    .payload             (payload),
    .last_lane           (last_lane),
    .framing             (framing_next),
    .tracking            (tracking_next),
    .may_send            (may_send),
    .adopt               (adopt),
    .time_index          (time_index),
    .stops_step          (stops_step),
    .register_stop       (register_stop),
    .access_member       (access_member),
    .access_sending      (access_sending),
    .access_stop_pending (access_stop_pending),
    .writeback_valid     (writeback_valid),
    .writeback_member    (writeback_member),
    .writeback_framing   (writeback_framing),
    .writeback_tracking  (writeback_tracking),
    .wr_valid            (wr_valid),
    .wr_kind             (wr_kind),
    .wr_group            (wr_group),
    .wr_slot             (wr_slot),
    .wr_base             (wr_base),
    .wr_time             (wr_time),
    .wr_data             (wr_data),
    .cfg_alarm           (cfg_alarm)
  );

  vcat_member_access u_access (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .ready                  (ready),
    .provision_slot         (phase[3]),
    .context_slot           (phase[4]),
    .cfg_req                (cfg_req),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_rdata              (cfg_rdata),
    .cfg_ack                (cfg_ack),
    .provision              (provision_hold),
    .in_frame               (framing_hold.in_frame),
    .mf_lock                (framing_hold.mf_lock),
    .label                  (framing_hold.label),
    .mfi                    (tracking_hold.mfi),
    .mfi_accepted           (tracking_hold.mfi_accepted),
    .sq                     (tracking_hold.sq),
    .sq_accepted            (tracking_hold.sq_accepted),
    .bip_errors             (tracking_hold.bip_errors),
    .stops                  (tracking_hold.stops),
    .member_sending         (access_sending),
    .member_stop_pending    (access_stop_pending),
    .vc11                   (vc11),
    .member                 (access_member),
    .provision_read         (provision_read),
    .provision_write        (provision_write),
    .provision_capture      (provision_capture),
    .provision_data         (provision_data),
    .provision_mask         (provision_mask),
    .context_read_first     (context_read_first),
    .context_read_second    (context_read_second),
    .context_capture_second (context_capture_second),
    .register_stop          (register_stop)
  );

  // checks start once the synchronized reset was low at four edges in a
  // row: a random start draws the synchronizer stages too, up to four in
  // the partition, and can make a false reset pulse before the pin's
  // reset arrives
  bit [1:0] reset_edges = 2'd0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;
    if (!reset_n && reset_edges == 2'd3)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) ing_valid |-> !(ingress_pending && !phase[0]));
  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) $onehot(phase));

endmodule
