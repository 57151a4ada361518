module vcat_member_sender
  import vcat_pkg::*;
  import vcat_member_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    step,
  input  logic                    prepare,
  input  logic                    update,
  input  logic [MEMBER_BITS-1:0]  member,
  input  logic [7:0]              data,
  input  logic [PARTIAL_BITS-1:0] partial,
  input  logic [GROUP_BITS-1:0]   group,
  input  logic [SLOT_BITS-1:0]    slot,
  input  logic [ADDRESS_BITS-1:0] ring_base,
  input  logic                    frame_zero,
  input  logic                    payload,
  input  logic                    last_lane,
  input  framing_row_t            framing,
  input  tracking_row_t           tracking,
  input  logic                    may_send,
  input  logic                    adopt,
  input  logic [TIME_BITS-1:0]    time_index,
  input  logic [15:0]             stops_step,
  input  logic                    register_stop,
  input  logic [MEMBER_BITS-1:0]  access_member,
  output logic                    access_sending,
  output logic                    access_stop_pending,
  output logic                    writeback_valid,
  output logic [MEMBER_BITS-1:0]  writeback_member,
  output framing_row_t            writeback_framing,
  output tracking_row_t           writeback_tracking,
  output logic                    wr_valid,
  output logic                    wr_kind,
  output logic [GROUP_BITS-1:0]   wr_group,
  output logic [SLOT_BITS-1:0]    wr_slot,
  output logic [ADDRESS_BITS-1:0] wr_base,
  output logic [TIME_BITS-1:0]    wr_time,
  output logic [DESKEW_WIDTH-1:0] wr_data,
  output logic                    cfg_alarm
);

  // per-member sending state in flip-flops, so that a register write can
  // stop a member without touching its context row
  logic [MEMBERS-1:0]        sending;
  logic [MEMBERS-1:0]        stop_pending;
  logic [2**MEMBER_BITS-1:0] sending_lookup;
  logic [2**MEMBER_BITS-1:0] pending_lookup;

  assign sending_lookup = (2**MEMBER_BITS)'(sending);
  assign pending_lookup = (2**MEMBER_BITS)'(stop_pending);
  assign access_sending = sending_lookup[access_member];
  assign access_stop_pending = pending_lookup[access_member];

  // neither a byte nor a register write changes these flags between the
  // phase before the update and the update itself, so they are looked up a
  // cycle early to keep the wide multiplexer off the update path
  logic was_sending;
  logic was_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      was_sending <= 1'b0;
      was_pending <= 1'b0;
    end else if (prepare) begin
      was_sending <= sending_lookup[member];
      was_pending <= pending_lookup[member];
    end
  end

  // decision for this byte
  logic start;
  logic stop;
  logic keep;
  logic advance;
  logic emit;
  logic register_invalidate;

  assign start = frame_zero && may_send && !was_sending;
  assign stop = was_sending && (!may_send || adopt);
  assign keep = was_sending && !stop;
  assign advance = keep && payload;
  assign emit = advance && last_lane;
  assign register_invalidate = register_stop && access_sending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sending <= '0;
      stop_pending <= '0;
    end else begin
      for (int index = 0; index < MEMBERS; index++) begin
        if (update && (member == MEMBER_BITS'(index))) begin
          sending[index] <= start || keep;
          stop_pending[index] <= 1'b0;
        end else if (register_invalidate && (access_member == MEMBER_BITS'(index))) begin
          sending[index] <= 1'b0;
          stop_pending[index] <= 1'b1;
        end
      end
    end
  end

  // lane and word of the next payload byte
  framing_row_t  framing_update;
  tracking_row_t tracking_update;

  always_comb begin
    framing_update = framing;
    if (frame_zero) begin
      framing_update.lane = 3'd0;
      framing_update.word = 11'd0;
    end else if (advance && last_lane) begin
      framing_update.lane = 3'd0;
      framing_update.word = framing.word + 11'd1;
    end else if (advance) begin
      framing_update.lane = framing.lane + 3'd1;
    end
  end

  always_comb begin
    tracking_update = tracking;
    if (stop || was_pending) begin
      tracking_update.stops = stops_step;
    end
  end

  logic writeback_clk;

  vcat_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_member <= member;
    writeback_framing <= framing_update;
    writeback_tracking <= tracking_update;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
    end else if (step) begin
      writeback_valid <= update;
    end
  end

  // word assembly, earliest byte in the most significant lane
  logic [DESKEW_WIDTH-1:0] word_data;

  always_comb begin
    for (int lane = 0; lane < LAST_LANE; lane++) begin
      word_data[DESKEW_WIDTH-1-8*lane -: 8] = partial[8*lane +: 8];
    end
    word_data[7:0] = data;
  end

  // wr_ port, loaded by a byte or by a register write
  logic byte_transfer;
  logic transfer;

  assign byte_transfer = update && (emit || stop);
  assign transfer = byte_transfer || register_invalidate;

  logic port_clk;

  vcat_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n) begin
      wr_kind <= 1'b0;
      wr_group <= '0;
      wr_slot <= '0;
      wr_base <= '0;
      wr_time <= '0;
      wr_data <= '0;
    end else begin
      wr_kind <= register_invalidate || stop;
      wr_group <= group;
      wr_slot <= slot;
      wr_base <= ring_base;
      wr_time <= time_index;
      wr_data <= word_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
      cfg_alarm <= 1'b0;
    end else begin
      wr_valid <= transfer;
      cfg_alarm <= (update && stop) || register_invalidate;
    end
  end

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

  // bytes and register writes use different phases of the schedule
  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) !(byte_transfer && register_invalidate));

  // a register stop is counted by the member's next byte, which comes before
  // the member can start and be stopped again
  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) register_invalidate |-> !access_stop_pending);

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) update |-> (member < MEMBER_BITS'(MEMBERS)));
  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) update |-> (was_sending == sending_lookup[member]) && (was_pending == pending_lookup[member]));

endmodule
