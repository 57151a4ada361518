module vcat_scheduler
  import vcat_pkg::*;
(
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,

  input  wire [GROUPS-1:0]         enabled,
  output wire [GROUPS-1:0]         in_chunk,

  output wire [GROUP_BITS-1:0]     sample_group,
  input  wire                      sample_aligned,
  input  wire                      sample_newest_valid,
  input  wire                      sample_vc11,
  input  wire [TIME_BITS-1:0]      sample_time,
  input  wire [4:0]                sample_position,
  input  wire [1:0]                sample_phase,
  input  wire [5:0]                sample_scan,

  // group state writes from the register file, granted when the engine is quiet
  input  wire                      register_update_valid,
  input  wire [GROUP_BITS-1:0]     register_update_group,
  input  wire                      register_update_enable,
  input  wire                      register_update_disable,
  input  wire                      register_update_config,
  input  wire                      register_update_vc11,
  output wire                      register_update_grant,

  output wire                      update_valid,
  output wire [GROUP_BITS-1:0]     update_group,
  output wire                      update_commit,
  output wire                      update_align,
  output wire                      update_phase,
  output wire                      update_enable,
  output wire                      update_disable,
  output wire                      update_config,
  output wire [TIME_BITS-1:0]      update_time,
  output wire [4:0]                update_position,
  output wire [1:0]                update_phase_value,
  output wire [5:0]                update_scan,
  output wire                      update_vc11,

  input  wire                      lane_pop_valid,
  input  wire [GROUP_BITS-1:0]     lane_pop_group,
  input  wire                      lane_decide_valid,
  input  wire [GROUP_BITS-1:0]     lane_decide_group,
  input  wire                      lane_start_valid,
  input  wire [GROUP_BITS-1:0]     lane_start_group,

  output wire                      context_request,
  output wire [GROUP_BITS-1:0]     context_row,
  input  wire [5:0]                context_members_data,
  input  wire [SLOT_BITS-1:0]      context_slot_base_data,
  input  wire [ADDRESS_BITS-1:0]   context_ring_base_data,

  input  wire                      clearing,
  input  wire [SLOT_BITS-1:0]      clear_row,
  input  wire                      lane_table_valid,
  input  wire [SLOT_BITS-1:0]      lane_table_slot,
  input  wire [TIME_BITS-1:0]      lane_table_data,
  output wire                      table_enable,
  output wire                      table_write,
  output wire [SLOT_BITS-1:0]      table_address,
  output wire [TIME_BITS-1:0]      table_write_data,
  input  wire [TIME_BITS-1:0]      table_read_data,

  input  wire                      lane_bank_valid,
  input  wire [3:0]                lane_bank,
  input  wire [8:0]                lane_row,
  input  wire [DESKEW_WIDTH-1:0]   lane_data,

  output reg  [BANKS-1:0]          request_write_select,
  output reg  [8:0]                request_write_row,
  output reg  [DESKEW_WIDTH-1:0]   request_write_data,
  output reg  [BANKS-1:0]          request_read_select,
  output reg  [8:0]                request_read_row,
  output reg  [WORD_LANE_BITS-1:0] request_read_lane,
  output reg                       request_valid,
  output reg  [3:0]                request_bank,
  output reg  [GROUP_BITS-1:0]     request_group,
  output reg                       request_word_end,

  input  wire                      egress_pop
);

  localparam logic [1:0] PHASE_SCAN = 2'd2;
  localparam logic [1:0] PHASE_SCAN_DONE = 2'd3;
  localparam logic [1:0] PHASE_INVALIDATE = 2'd1;
  localparam logic [TIME_BITS-1:0] VC11_LAST_TIME = TIME_BITS'(VC11_MODULUS - 1);
  localparam logic [TIME_BITS-1:0] VC12_LAST_TIME = TIME_BITS'(VC12_MODULUS - 1);
  localparam logic [ADDRESS_BITS-1:0] VC11_STRIDE = ADDRESS_BITS'(VC11_RING);
  localparam logic [ADDRESS_BITS-1:0] VC12_STRIDE = ADDRESS_BITS'(VC12_RING);
  localparam logic [WORD_LANE_BITS-1:0] LAST_LANE = WORD_LANE_BITS'(WORD_BYTES - 1);

  typedef enum logic [3:0] {
    ENGINE_PICK,
    ENGINE_CONTEXT,
    ENGINE_LOAD,
    ENGINE_DECIDE,
    ENGINE_CHECK,
    ENGINE_COMMIT,
    ENGINE_INVALIDATE,
    ENGINE_SCAN,
    ENGINE_SET_HOLD,
    ENGINE_SET_TIME,
    ENGINE_SET
  } engine_state_t;

  function automatic logic [GROUP_BITS-1:0] lowest(input logic [GROUPS-1:0] request);
    lowest = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (request[g]) begin
        lowest = GROUP_BITS'(g);
      end
    end
  endfunction

  engine_state_t         engine_state;
  engine_state_t         engine_next;
  reg [GROUP_BITS-1:0]   engine_group;
  reg [GROUP_BITS-1:0]   last_group;

  // A group is visited only while pending. The write lane's decide stage sets
  // the flag two cycles ahead of the order table write of every word or
  // invalidate, and a visit that does not end in a failed check sets it again,
  // so a group that waits for a member costs nothing.
  reg  [GROUPS-1:0] pending;
  wire [GROUPS-1:0] held;
  reg  [GROUPS-1:0] held_last;
  wire [GROUPS-1:0] ready = enabled & pending;
  wire [GROUPS-1:0] ready_free = ready & ~held_last;

  // Round robin, groups without a chunk in flight first. The masks of that
  // preference are a cycle old, which costs at most an idle cycle.
  reg               free_last;
  wire [GROUPS-1:0] candidates = free_last ? ready_free : ready;
  wire [GROUPS-1:0] after_last = candidates & ~(({{(GROUPS-1){1'b0}}, 1'b1} << last_group << 1) - 1'b1);
  wire [GROUP_BITS-1:0] next_group = (after_last != '0) ? lowest(after_last) : lowest(candidates);

  // The choice is registered for timing and is one cycle old in ENGINE_PICK.
  // The engine spends at least four cycles on a visit, so the group that it
  // last cleared is never chosen again from a stale flag.
  reg                  pick_valid;
  reg [GROUP_BITS-1:0] pick_group;

  wire pick = (engine_state == ENGINE_PICK) && pick_valid && enabled[pick_group];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (candidates != '0);
    end
  end

  always @(posedge clk) begin
    pick_group <= next_group;
    held_last <= held;
    free_last <= (ready_free != '0);
  end

  // group state of engine_group, one cycle old
  reg                   state_enabled;
  reg                   state_aligned;
  reg                   state_newest_valid;
  reg                   state_vc11;
  reg [TIME_BITS-1:0]   state_time;
  reg [4:0]             state_position;
  reg [1:0]             state_phase;
  reg [5:0]             state_scan;

  assign sample_group = engine_group;

  always @(posedge clk) begin
    state_enabled <= enabled[engine_group];
    state_aligned <= sample_aligned;
    state_newest_valid <= sample_newest_valid;
    state_vc11 <= sample_vc11;
    state_time <= sample_time;
    state_position <= sample_position;
    state_phase <= sample_phase;
    state_scan <= sample_scan;
  end

  // group context fields
  reg [5:0]              context_members;
  reg [SLOT_BITS-1:0]    context_slot_base;
  reg [ADDRESS_BITS-1:0] context_ring_base;

  assign context_request = (engine_state == ENGINE_CONTEXT);
  assign context_row = engine_group;

  // order table accesses of the engine
  reg [SLOT_BITS-1:0]    engine_address;
  reg [6:0]              issued;
  reg [6:0]              passed;
  reg                    abort;

  // An invalidation writes at most eight slots per visit and resumes at the
  // next one, because 63 slots in one visit hold off the checks of other
  // groups for longer than their read margin.
  reg [3:0]              burst;

  reg  [6:0] members;
  wire burst_done = (engine_state == ENGINE_INVALIDATE) && burst[3];
  wire accessing = (engine_state == ENGINE_CHECK) || (engine_state == ENGINE_SCAN) || (engine_state == ENGINE_INVALIDATE);
  wire engine_table_request = accessing && (issued != members) && !burst_done;
  wire engine_table_write = (engine_state == ENGINE_INVALIDATE);
  wire engine_granted = engine_table_request && !lane_table_valid && !clearing;

  assign table_enable = clearing || lane_table_valid || engine_table_request;
  assign table_write = clearing || lane_table_valid || engine_table_write;
  assign table_address = clearing ? clear_row : (lane_table_valid ? lane_table_slot : engine_address);
  assign table_write_data = (lane_table_valid && !clearing) ? lane_table_data : {TIME_BITS{1'b1}};

  // entry check, its result three cycles after the read
  reg                   read_pending;
  reg                   entry_valid;
  reg [TIME_BITS-1:0]   entry;
  reg                   result_valid;
  reg                   result_pass;

  reg [TIME_BITS-1:0]   chunk_time;
  reg [TIME_BITS-1:0]   chunk_next_time;
  reg [4:0]             chunk_next_position;
  reg [ADDRESS_BITS-1:0] chunk_start_address;
  reg                   chunk_vc11;
  reg [TIME_BITS-1:0]   align_time;

  // the entry must lie in the write window, (entry - t) mod M < R - 1: an
  // entry left from about M/2 behind the leader at the alignment is not
  // behind t by the half-range rule, yet nothing of it was written since
  localparam logic [TIME_BITS:0] VC11_SPAN = (TIME_BITS+1)'(VC11_MODULUS);
  localparam logic [TIME_BITS:0] VC12_SPAN = (TIME_BITS+1)'(VC12_MODULUS);
  localparam logic [TIME_BITS:0] VC11_WINDOW = (TIME_BITS+1)'(VC11_RING - 1);
  localparam logic [TIME_BITS:0] VC12_WINDOW = (TIME_BITS+1)'(VC12_RING - 1);

  wire [TIME_BITS:0] entry_raw = {1'b0, entry} - {1'b0, chunk_time};
  wire [TIME_BITS:0] entry_ahead = entry_raw[TIME_BITS] ? entry_raw + (chunk_vc11 ? VC11_SPAN : VC12_SPAN) : entry_raw;
  wire entry_in_window = entry_ahead < (chunk_vc11 ? VC11_WINDOW : VC12_WINDOW);

  wire entry_present = (entry != {TIME_BITS{1'b1}});
  wire checking = (engine_state == ENGINE_CHECK);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_pending <= engine_granted && !engine_table_write;
      entry_valid <= read_pending;
      result_valid <= entry_valid;
    end
  end

  always @(posedge clk) begin
    entry <= table_read_data;
    result_pass <= entry_present && (!checking || entry_in_window);
  end

  wire last_result = (passed == {1'b0, context_members});

  // queue of checked chunks, head first, and issuer
  reg [1:0]                queue_count;
  reg [GROUP_BITS-1:0]     queue_group [2];
  reg [5:0]                queue_members [2];
  reg [ADDRESS_BITS-1:0]   queue_start_address [2];
  reg                      queue_vc11 [2];

  reg                      busy;
  reg [GROUP_BITS-1:0]     issue_group;
  reg [5:0]                issue_members;
  reg                      issue_vc11;
  reg [ADDRESS_BITS-1:0]   issue_start_address;
  reg [ADDRESS_BITS-1:0]   member_address;
  reg [5:0]                member_index;
  reg [WORD_LANE_BITS-1:0] lane;
  reg [1:0]                byte_phase;
  reg [3:0]                reserved;

  wire [3:0] read_bank = member_address[3:0] ^ member_address[7:4];
  wire conflict = lane_bank_valid && (lane_bank == read_bank);
  wire credit = (byte_phase != 2'd0) || (reserved != 4'd8);
  wire issue = busy && credit && !conflict;
  wire last_member = (member_index == issue_members);
  wire chunk_end = issue && last_member && (lane == LAST_LANE);
  wire take = (queue_count != 2'd0) && (!busy || chunk_end);

  // a group keeps at most one chunk in the queue or the issuer, so its read
  // time runs exactly one ahead of the chunk being read and the write lane
  // keeps off that chunk's slot
  wire queue_holds = ((queue_count != 2'd0) && (queue_group[0] == engine_group))
                  || ((queue_count == 2'd2) && (queue_group[1] == engine_group));
  wire issuer_holds = busy && (issue_group == engine_group) && !chunk_end;
  wire push = (engine_state == ENGINE_COMMIT) && !abort && ((queue_count != 2'd2) || take) && !queue_holds && !issuer_holds;
  wire engine_in_chunk = (busy && issue_group == engine_group) || queue_holds;
  wire push_second = (queue_count == 2'd2) || ((queue_count == 2'd1) && !take);

  // engine
  wire pop_hit = lane_pop_valid && (lane_pop_group == engine_group);
  wire decide_hit = lane_decide_valid && (lane_decide_group == engine_group);
  wire register_hit = register_update_grant && (register_update_group == engine_group) && (register_update_enable || register_update_disable);
  wire start_hit = lane_start_valid && (lane_start_group == engine_group);

  wire [TIME_BITS-1:0] time_plus_one = (state_time == (state_vc11 ? VC11_LAST_TIME : VC12_LAST_TIME)) ? '0 : state_time + 1'b1;
  wire [4:0] position_plus_one = (state_position == (state_vc11 ? 5'(VC11_RING - 1) : 5'(VC12_RING - 1))) ? 5'd0 : state_position + 5'd1;

  reg                  engine_update_commit;
  reg                  engine_update_align;
  reg                  engine_update_phase;
  reg [1:0]            engine_update_phase_value;
  reg [5:0]            engine_update_scan;

  always_comb begin
    engine_next = engine_state;
    engine_update_commit = 1'b0;
    engine_update_align = 1'b0;
    engine_update_phase = 1'b0;
    engine_update_phase_value = PHASE_SCAN_DONE;
    engine_update_scan = passed[5:0];

    case (engine_state)
      ENGINE_PICK: begin
        if (pick) begin
          engine_next = ENGINE_CONTEXT;
        end
      end

      ENGINE_CONTEXT: begin
        engine_next = ENGINE_LOAD;
      end

      ENGINE_LOAD: begin
        engine_next = ENGINE_DECIDE;
      end

      // a group whose ENABLE was cleared before the state was sampled is
      // left at once
      ENGINE_DECIDE: begin
        if (!state_enabled) begin
          engine_next = ENGINE_PICK;
        end else if (state_aligned) begin
          engine_next = ENGINE_CHECK;
        end else if (state_phase == PHASE_INVALIDATE) begin
          engine_next = engine_in_chunk ? ENGINE_PICK : ENGINE_INVALIDATE;
        end else if (state_phase == PHASE_SCAN) begin
          engine_next = ENGINE_SCAN;
        end else if (state_phase == PHASE_SCAN_DONE) begin
          engine_next = ENGINE_SET_HOLD;
        end else begin
          engine_next = ENGINE_PICK;
        end
      end

      // an alignment trigger or a clearing of ENABLE abandons the check, and
      // nothing is queued
      ENGINE_CHECK: begin
        if (abort || (result_valid && !result_pass)) begin
          engine_next = ENGINE_PICK;
        end else if (result_valid && last_result) begin
          engine_next = ENGINE_COMMIT;
        end
      end

      ENGINE_COMMIT: begin
        if (abort) begin
          engine_next = ENGINE_PICK;
        end else if (push) begin
          engine_update_commit = 1'b1;
          engine_next = ENGINE_PICK;
        end
      end

      ENGINE_INVALIDATE: begin
        if (issued == members) begin
          engine_update_phase = !abort;
          engine_update_phase_value = PHASE_SCAN;
          engine_update_scan = 6'd0;
          engine_next = ENGINE_PICK;
        end else if (burst_done) begin
          engine_update_phase = !abort;
          engine_update_phase_value = PHASE_INVALIDATE;
          engine_update_scan = issued[5:0];
          engine_next = ENGINE_PICK;
        end
      end

      ENGINE_SCAN: begin
        if (result_valid && !result_pass) begin
          engine_update_phase = !abort;
          engine_update_phase_value = PHASE_SCAN;
          engine_next = ENGINE_PICK;
        end else if (result_valid && last_result) begin
          engine_next = ENGINE_SET_HOLD;
        end
      end

      // no word of the group may be sampled before the alignment and used after it
      ENGINE_SET_HOLD: begin
        if (pop_hit || decide_hit || engine_in_chunk || abort) begin
          engine_update_phase = !abort;
          engine_next = ENGINE_PICK;
        end else begin
          engine_next = ENGINE_SET_TIME;
        end
      end

      ENGINE_SET_TIME: begin
        if (pop_hit || !state_newest_valid || abort) begin
          engine_update_phase = !abort;
          engine_next = ENGINE_PICK;
        end else begin
          engine_next = ENGINE_SET;
        end
      end

      ENGINE_SET: begin
        if (pop_hit || abort) begin
          engine_update_phase = !abort;
        end else begin
          engine_update_align = 1'b1;
        end
        engine_next = ENGINE_PICK;
      end

      default: begin
        engine_next = ENGINE_PICK;
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_PICK;
      engine_group <= '0;
      last_group <= {GROUP_BITS{1'b1}};
      abort <= 1'b0;
    end else begin
      engine_state <= engine_next;
      if (pick) begin
        engine_group <= pick_group;
        last_group <= pick_group;
      end
      // the decision rests on the state sampled in ENGINE_LOAD, so a start
      // that lands from then on cancels the visit's phase updates
      if (engine_state == ENGINE_LOAD) begin
        abort <= start_hit || register_hit;
      end else if (start_hit || register_hit) begin
        abort <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (engine_state == ENGINE_LOAD) begin
      context_members <= context_members_data;
      context_slot_base <= context_slot_base_data;
      context_ring_base <= context_ring_base_data;
    end

    if (engine_state == ENGINE_DECIDE) begin
      chunk_time <= state_time;
      chunk_next_time <= time_plus_one;
      chunk_next_position <= position_plus_one;
      chunk_start_address <= context_ring_base + {{(ADDRESS_BITS-5){1'b0}}, state_position};
      chunk_vc11 <= state_vc11;
      members <= {1'b0, context_members} + 7'd1;
      burst <= 4'd0;
      if (state_phase == PHASE_SCAN || state_phase == PHASE_INVALIDATE) begin
        engine_address <= context_slot_base + {3'b000, state_scan};
        issued <= {1'b0, state_scan};
        passed <= {1'b0, state_scan};
      end else begin
        engine_address <= context_slot_base;
        issued <= 7'd0;
        passed <= 7'd0;
      end
    end else begin
      if (engine_granted) begin
        engine_address <= engine_address + 1'b1;
        issued <= issued + 7'd1;
        burst <= burst + 4'd1;
      end
      if (result_valid && result_pass) begin
        passed <= passed + 7'd1;
      end
    end

    if (engine_state == ENGINE_SET_TIME) begin
      align_time <= time_plus_one;
    end
  end

  // pending groups
  wire visit_end = (engine_state != ENGINE_PICK) && (engine_next == ENGINE_PICK);
  wire visit_waits = (engine_state == ENGINE_CHECK || engine_state == ENGINE_SCAN) && result_valid && !result_pass && !abort;
  wire register_enable_hit = register_update_grant && register_update_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if ((lane_decide_valid && lane_decide_group == GROUP_BITS'(g))
            || (register_enable_hit && register_update_group == GROUP_BITS'(g))
            || (visit_end && !visit_waits && engine_group == GROUP_BITS'(g))) begin
          pending[g] <= 1'b1;
        end else if (pick && pick_group == GROUP_BITS'(g)) begin
          pending[g] <= 1'b0;
        end
      end
    end
  end

  // group state port, engine before register file
  wire engine_update = engine_update_commit || engine_update_align || engine_update_phase;

  assign register_update_grant = register_update_valid && !engine_update;

  assign update_valid = engine_update || register_update_valid;
  assign update_group = engine_update ? engine_group : register_update_group;
  assign update_commit = engine_update_commit;
  assign update_align = engine_update_align;
  assign update_phase = engine_update_phase;
  assign update_enable = !engine_update && register_update_enable;
  assign update_disable = !engine_update && register_update_disable;
  assign update_config = !engine_update && register_update_config;
  assign update_time = engine_update_commit ? chunk_next_time : (engine_update_align ? align_time : '0);
  assign update_position = engine_update_commit ? chunk_next_position : 5'd0;
  assign update_phase_value = engine_update_phase_value;
  assign update_scan = engine_update_scan;
  assign update_vc11 = register_update_vc11;

  // issuer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      busy <= 1'b0;
      byte_phase <= 2'd0;
      reserved <= 4'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, take};

      if (take) begin
        busy <= 1'b1;
      end else if (chunk_end) begin
        busy <= 1'b0;
      end

      if (issue) begin
        byte_phase <= byte_phase + 2'd1;
      end

      reserved <= reserved + {3'b000, issue && byte_phase == 2'd0} - {3'b000, egress_pop};
    end
  end

  always @(posedge clk) begin
    if (take) begin
      queue_group[0] <= queue_group[1];
      queue_members[0] <= queue_members[1];
      queue_start_address[0] <= queue_start_address[1];
      queue_vc11[0] <= queue_vc11[1];
    end

    if (push) begin
      queue_group[push_second] <= engine_group;
      queue_members[push_second] <= context_members;
      queue_start_address[push_second] <= chunk_start_address;
      queue_vc11[push_second] <= chunk_vc11;
    end

    if (take) begin
      issue_group <= queue_group[0];
      issue_members <= queue_members[0];
      issue_vc11 <= queue_vc11[0];
      issue_start_address <= queue_start_address[0];
      member_address <= queue_start_address[0];
      member_index <= 6'd0;
      lane <= '0;
    end else if (issue) begin
      if (last_member) begin
        member_address <= issue_start_address;
        member_index <= 6'd0;
        lane <= lane + 1'b1;
      end else begin
        member_address <= member_address + (issue_vc11 ? VC11_STRIDE : VC12_STRIDE);
        member_index <= member_index + 6'd1;
      end
    end
  end

  // groups the scheduler still serves: the group of a visit, which may read
  // or write its order table slots and queue a chunk, and every group with
  // a chunk queued or being read
  reg [GROUPS-1:0] engine_holds;

  always_comb begin
    engine_holds = '0;
    if (engine_state != ENGINE_PICK) begin
      engine_holds[engine_group] = 1'b1;
    end
  end

  assign held = (busy ? (GROUPS'(1) << issue_group) : '0)
              | ((queue_count != 2'd0) ? (GROUPS'(1) << queue_group[0]) : '0)
              | ((queue_count == 2'd2) ? (GROUPS'(1) << queue_group[1]) : '0);

  assign in_chunk = engine_holds | held;

  // request register
  wire write_clk;

  vcat_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (lane_bank_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write_select <= '0;
      request_read_select <= '0;
      request_valid <= 1'b0;
    end else begin
      request_write_select <= lane_bank_valid ? (BANKS'(1) << lane_bank) : '0;
      request_read_select <= issue ? (BANKS'(1) << read_bank) : '0;
      request_valid <= issue;
    end
  end

  always @(posedge write_clk) begin
    request_write_row <= lane_row;
    request_write_data <= lane_data;
  end

  always @(posedge clk) begin
    if (issue) begin
      request_read_row <= member_address[12:4];
      request_read_lane <= lane;
      request_bank <= read_bank;
      request_group <= issue_group;
      request_word_end <= (byte_phase == 2'd3);
    end
  end

endmodule
