class vcat_ref_model;

  bit ready;
  bit part_vc11[PARTITIONS];
  vcat_member_model members[PARTITIONS][MAX_MEMBERS];
  bit [9:0] member_select;

  // groups
  bit [31:0] group_config[GROUPS];
  bit group_enable[GROUPS];
  int group_active[GROUPS];  // 0, 1, or 2 while it may still be falling
  int invalidates[GROUPS];
  bit overrun_allowed[GROUPS];
  int overruns[GROUPS];
  vcat_member_stream group_members[GROUPS][$];
  int unsigned group_seed[GROUPS];
  vcat_scoreboard boards[GROUPS];

  // interrupt registers, pclk domain
  bit [5:0] irq_status;
  bit [5:0] irq_maybe;
  bit [5:0] irq_enable;

  // group event bits: a rise that the model predicts lands by its deadline,
  // and a bit that a clear may have met stays unknown until a read after the
  // deadline shows it
  bit [63:0] group_event;
  bit [63:0] event_unknown;
  bit [63:0] event_pending;
  longint event_until[GROUPS];
  longint now;

  // A GROUP_COUNT read that started after the last clear of a bit gives a
  // base. A later read with other counts proves a rise after that clear.
  bit [31:0] count_base[GROUPS];
  bit [63:0] count_known;

  // member status and count reads are compared while this is set
  bit check_members;

  function new();
    for (int p = 0; p < PARTITIONS; p++)
      for (int m = 0; m < MAX_MEMBERS; m++)
        members[p][m] = new(0);
    for (int g = 0; g < GROUPS; g++)
      boards[g] = new(g);
    irq_status = 0;
    irq_maybe = 0;
    irq_enable = 0;
    check_members = 1;
    now = 0;
    clk_reset();
  endfunction

  // rst_n: the clk domain and its memories, not the pclk registers
  function void clk_reset();
    ready = 0;
    member_select = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      part_vc11[p] = 0;
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        members[p][m].clear();
        members[p][m].vc11 = 0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_config[g] = 0;
      group_enable[g] = 0;
      group_active[g] = 0;
      invalidates[g] = 0;
      overrun_allowed[g] = 0;
      overruns[g] = 0;
      boards[g].open = 0;
      boards[g].synced = 0;
      boards[g].silent = 0;
      boards[g].candidates.delete();
    end
    group_event = 0;
    event_unknown = 0;
    event_pending = 0;
    count_known = '1;
    foreach (count_base[g])
      count_base[g] = 0;
  endfunction

  function void pclk_reset();
    irq_status = 0;
    irq_maybe = 0;
    irq_enable = 0;
  endfunction

  // a count rise of group g, from an event that the model has just seen
  function void note_event(int g);
    event_pending[g] = 1;
    event_until[g] = now + EVENT_SETTLE;
  endfunction

  // rises that surely landed before a given cycle
  function void settle_events(longint limit);
    for (int g = 0; g < GROUPS; g++)
      if (event_pending[g] && event_until[g] < limit) begin
        event_pending[g] = 0;
        group_event[g] = 1;
        event_unknown[g] = 0;
      end
  endfunction

  // bits that a read cannot predict: an overrun may come at any time, and a
  // pending rise may land on either side of the read
  function bit [63:0] events_open();
    bit [63:0] unsure = event_unknown | event_pending;
    for (int g = 0; g < GROUPS; g++)
      unsure[g] |= overrun_allowed[g];
    return unsure;
  endfunction

  // a W1C write completed now; its clear landed somewhere in the transfer
  function void clear_events(bit [63:0] written);
    bit [63:0] unsure;
    settle_events(now - ACCESS_SPAN);
    unsure = events_open() & written;
    for (int g = 0; g < GROUPS; g++)
      if (unsure[g] && !event_pending[g])
        event_until[g] = now;
    group_event &= ~written;
    event_unknown = (event_unknown & ~written) | unsure;
    event_pending &= ~written;
    count_known &= ~written;
  endfunction

  // an overrunning group that has stopped leaves its bit to the next read
  function void overruns_over(int g);
    overrun_allowed[g] = 0;
    if (!group_event[g]) begin
      event_unknown[g] = 1;
      event_until[g] = now;
    end
  endfunction

  // what a read that ended OKAY tells about the group event bits
  function void learn_events(bit [11:0] a, bit [31:0] data);
    int g;
    if (a == GROUP_EVENT_LO || a == GROUP_EVENT_HI)
      for (int b = 0; b < 32; b++) begin
        g = a == GROUP_EVENT_HI ? 32 + b : b;
        if (event_unknown[g] && !event_pending[g] && !overrun_allowed[g] && event_until[g] < now - ACCESS_SPAN) begin
          group_event[g] = data[b];
          event_unknown[g] = 0;
        end
      end
    else if (a >= GROUP_COUNT) begin
      g = int'(a[7:2]);
      if (count_known[g] && data != count_base[g]) begin
        group_event[g] = 1;
        event_unknown[g] = 0;
        event_pending[g] = 0;
      end
      count_base[g] = data;
      count_known[g] = 1;
    end
  endfunction

  function int group_size(int g);
    return int'(group_config[g][6:1]) + 1;
  endfunction

  function void handle(int partition, member_event_t result);
    if (!result.invalidate)
      return;
    irq_status[partition] = 1;
    if (group_enable[result.group]) begin
      invalidates[result.group]++;
      note_event(result.group);
      irq_status[IRQ_REALIGN] = 1;
      boards[result.group].resync_allowed = 1;
    end
  endfunction

  function void accept_byte(int partition, int member, logic [7:0] data, logic v5, logic k4);
    if (!ready || member >= members_of(part_vc11[partition]))
      return;
    handle(partition, members[partition][member].process(data, v5, k4));
  endfunction

  function vcat_member_model selected();
    int partition = int'(member_select[9:8]);
    int member = int'(member_select[6:0]);
    if (member >= members_of(part_vc11[partition]))
      return null;
    return members[partition][member];
  endfunction

  function bit mapped(bit [11:0] address);
    bit [11:0] a = {address[11:2], 2'b00};
    return (a <= GROUP_EVENT_HI && a != 12'h014) || (a >= MEMBER_CFG && a <= 12'h03C) ||
           (a >= GROUP_CFG && a <= 12'h3FC);
  endfunction

  function bit any_enabled(int partition);
    for (int m = 0; m < MAX_MEMBERS; m++)
      if (members[partition][m].enable)
        return 1;
    return 0;
  endfunction

  // expected error of a write, 2 where either outcome is allowed
  function int write_refused(bit [11:0] address);
    bit [11:0] a = {address[11:2], 2'b00};
    int g;
    if (!ready || !mapped(a))
      return 1;
    if (a >= GROUP_CFG && a < GROUP_CTRL) begin
      g = int'(a[7:2]);
      if (group_enable[g] || group_active[g] == 1)
        return 1;
      return group_active[g] == 2 ? 2 : 0;
    end
    if (a >= PART_CFG && a < GROUP_CFG)
      return int'(any_enabled(int'(a[3:2])));
    return 0;
  endfunction

  function void write_done(bit [11:0] address, bit [31:0] data, bit refused);
    bit [11:0] a = {address[11:2], 2'b00};
    int expected = write_refused(a);
    vcat_member_model member;
    int g;
    int partition;

    if (expected != 2 && refused != expected[0])
      error($sformatf("write %03h = %08h ended with pslverr %0d, expected %0d", a, data, refused, expected));
    if (refused)
      return;
    partition = int'(member_select[9:8]);
    member = selected();
    g = int'(a[7:2]);
    if (a == IRQ_STATUS)
      irq_status = irq_status & ~data[5:0];
    else if (a == IRQ_ENABLE)
      irq_enable = data[5:0];
    else if (a == GROUP_EVENT_LO)
      clear_events({32'd0, data});
    else if (a == GROUP_EVENT_HI)
      clear_events({data, 32'd0});
    else if (a == MEMBER_SEL)
      member_select = {data[9:8], 1'b0, data[6:0]};
    else if (a == MEMBER_CFG && member != null)
      handle(partition, member.write_config(data));
    else if (a == MEMBER_LOC && member != null)
      handle(partition, member.write_location(data));
    else if (a >= PART_CFG && a < GROUP_CFG) begin
      part_vc11[a[3:2]] = data[0];
      for (int m = 0; m < MAX_MEMBERS; m++)
        members[a[3:2]][m].vc11 = data[0];
    end else if (a >= GROUP_CFG && a < GROUP_CTRL)
      group_config[g] = data & 32'h3FFF_FF7F;
    else if (a >= GROUP_CTRL && a < GROUP_COUNT) begin
      if (data[0] && !group_enable[g] && boards[g].open) begin
        group_enable[g] = 1;
        group_active[g] = 1;
        boards[g].resume();
      end else if (data[0] && !group_enable[g]) begin
        group_enable[g] = 1;
        group_active[g] = 1;
        boards[g].start(group_config[g][0], group_seed[g], group_members[g]);
        if (group_members[g].size() != 0 && group_members[g].size() != group_size(g))
          error($sformatf("group %0d has %0d streams for %0d members", g, group_members[g].size(), group_size(g)));
      end else if (!data[0] && group_enable[g]) begin
        group_enable[g] = 0;
        group_active[g] = 2;
      end
    end
  endfunction

  // expected value of a read, with a mask of the bits that are compared
  function void read_expected(bit [11:0] address, bit exact, output bit [31:0] value, output bit [31:0] mask,
                              output bit refused);
    bit [11:0] a = {address[11:2], 2'b00};
    vcat_member_model member = selected();
    int g = int'(a[7:2]);
    bit [63:0] events;
    value = 0;
    mask = 32'hFFFF_FFFF;
    refused = !ready || !mapped(a);
    if (refused)
      return;
    settle_events(now - ACCESS_SPAN);
    events = events_open();
    case (a)
      ID: value = ID_VALUE;
      STATUS: value = {26'd0, WORD_BITS == 64 ? 2'd2 : 2'd1, 3'd0, 1'b1};
      IRQ_STATUS: begin
        value = {26'd0, irq_status};
        mask = exact ? ~{26'd0, irq_maybe} : 32'h0;
      end
      IRQ_ENABLE: value = {26'd0, irq_enable};
      GROUP_EVENT_LO: begin
        value = group_event[31:0];
        mask = exact ? ~events[31:0] : 32'h0;
      end
      GROUP_EVENT_HI: begin
        value = group_event[63:32];
        mask = exact ? ~events[63:32] : 32'h0;
      end
      MEMBER_SEL: value = {22'd0, member_select};
      MEMBER_CFG: value = member == null ? 0 : member.config_value();
      MEMBER_LOC: value = member == null ? 0 : member.location_value();
      MEMBER_STATUS: begin
        value = member == null ? 0 : member.status_value();
        mask = member == null ? 32'hFFFF_FFFF : check_members ? 32'hFFE0_FFFF : 32'h0;
      end
      MEMBER_COUNT: begin
        value = member == null ? 0 : member.count_value();
        mask = member == null || check_members ? 32'hFFFF_FFFF : 32'h0;
      end
      default: begin
        if (a >= PART_CFG && a < GROUP_CFG)
          value = {31'd0, part_vc11[a[3:2]]};
        else if (a >= GROUP_CFG && a < GROUP_CTRL)
          value = group_config[g];
        else if (a >= GROUP_CTRL && a < GROUP_COUNT) begin
          value = {22'd0, 1'b0, group_active[g] == 1, 7'd0, group_enable[g]};
          mask = group_active[g] == 2 ? 32'hFFFF_FCFF : group_enable[g] ? 32'hFFFF_FDFF : 32'hFFFF_FFFF;
        end else begin
          value = {16'(invalidates[g] + overruns[g]), 16'(overruns[g])};
          mask = !exact ? 32'h0 : overrun_allowed[g] ? 32'h0 : 32'hFFFF_FFFF;
        end
      end
    endcase
  endfunction

  function void read_done(bit [11:0] address, bit [31:0] data, bit refused, bit exact);
    bit [11:0] a = {address[11:2], 2'b00};
    bit [31:0] value;
    bit [31:0] mask;
    bit expected_refusal;
    vcat_member_model member;
    int difference;

    read_expected(a, exact, value, mask, expected_refusal);
    if (refused !== expected_refusal)
      error($sformatf("read %03h ended with pslverr %0d, expected %0d", a, refused, expected_refusal));
    else if (refused && data !== 0)
      error($sformatf("read %03h with pslverr returned %08h, not zero", a, data));
    else if (((data ^ value) & mask) != 0)
      error($sformatf("read %03h returned %08h, expected %08h under mask %08h", a, data, value, mask));

    // MFI moves once per K4 multiframe, so a read may see either side of a step
    member = selected();
    if (a == MEMBER_STATUS && !refused && member != null && check_members && member.mfi_accepted) begin
      difference = (int'(data[20:16]) - member.mfi + 32) % 32;
      if (difference != 0 && difference != 1 && difference != 31)
        error($sformatf("member %0d.%0d MFI %0d, expected %0d", member_select[9:8], member_select[6:0], data[20:16],
                        member.mfi));
    end

    if (!refused && !expected_refusal)
      learn_events(a, data);

    // ALIGNED falls with ACTIVE at the latest
    if (a >= GROUP_CTRL && a < GROUP_COUNT && !refused && data[9] && !data[8])
      error($sformatf("group %0d GROUP_CTRL reads %08h, ALIGNED without ACTIVE", a[7:2], data));

    // the fall of ACTIVE after a disable is seen here
    if (a >= GROUP_CTRL && a < GROUP_COUNT && !refused && group_active[a[7:2]] == 2 && !data[8])
      group_active[a[7:2]] = 0;
  endfunction

endclass
