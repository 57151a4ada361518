  bit background_stop = 0;
  bit background_running = 0;
  int background_transfers = 0;

  // register traffic beside the bytes: status of active members, group state,
  // and provisioning of members without traffic, each read back
  task automatic background_registers(vcat_member_stream active[$], int groups[$], int spare_first, int spare_count);
    int partition;
    int member;
    int group;
    bit [31:0] value;
    background_running = 1;
    while (!background_stop) begin
      background_transfers++;
      case ($urandom_range(4))
        0, 1: check_member(active[$urandom_range(active.size() - 1)]);
        2: begin
          group = groups[$urandom_range(groups.size() - 1)];
          check(GROUP_CTRL + 12'(4 * group));
          check(GROUP_COUNT + 12'(4 * group));
        end
        3: begin
          partition = $urandom_range(PARTITIONS - 1);
          member = spare_first + $urandom_range(spare_count - 1);
          select(partition, member);
          value = $urandom;
          write(MEMBER_LOC, value);
          check(MEMBER_LOC);
          value = $urandom;
          write(MEMBER_CFG, {value[31:1], 1'b0});
          check(MEMBER_CFG);
        end
        default: begin
          partition = $urandom_range(PARTITIONS - 1);
          write(PART_CFG + 12'(4 * partition), {31'd0, model.part_vc11[partition]});
          check(PART_CFG + 12'(4 * partition));
          check(IRQ_STATUS);
        end
      endcase
    end
    background_running = 0;
  endtask

  // Full STM-4 load: two members on every tributary, each tributary at the
  // full byte rate, all eight in one VC-12 group whose most delayed member is
  // 26 words behind
  task automatic test_workload();
    int turns = 2;
    int unsigned seed = $urandom;
    vcat_member_stream streams[$];
    int group = 44;
    int groups[$] = '{group};
    int idle_groups[$];
    longint start_cycle;
    longint start_bytes;
    longint start_words;
    longint payload_in;
    longint payload_out;
    longint stall;
    real figure;

    cycle_limit = k4_cycles(0, turns) * 8;
    power_on();
    set_partitions(0, 0, 0, 0);
    for (int k = 0; k < turns; k++) begin
      streams.push_back(add_stream(2, 17 + k, 0, seed, streams.size(), 32 + 20, delay_bytes(0, $urandom_range(4))));
      streams.push_back(add_stream(0, 2 + 9 * k, 0, seed, streams.size(), 32 + 20, delay_bytes(0, $urandom_range(4))));
      streams.push_back(add_stream(3, 62 - k, 0, seed, streams.size(), 32 + 20, delay_bytes(0, $urandom_range(4))));
      streams.push_back(add_stream(1, 40 - 30 * k, 0, seed, streams.size(), 32 + 20, delay_bytes(0, k == 0 ? 26 : 8)));
    end
    provision_group(group, 0, 0, streams);
    enable_group(group, 1);
    write(IRQ_ENABLE, 32'h3F);
    ingress_on = 1;

    wait_synced(group, k4_cycles(0, turns) * 7);
    foreach (streams[i])
      check_member(streams[i]);
    expect_flow(groups, 3000);

    // steady window, with register traffic at the full byte rate
    ready_percent = 90;
    start_cycle = cycle;
    start_bytes = ingress_bytes;
    start_words = model.boards[group].words;
    background_stop = 0;
    fork
      background_registers(streams, groups, 44, 5);
    join_none
    expect_flow(groups, 12_000);
    figure = real'(ingress_bytes - start_bytes) * 1000.0 / real'(cycle - start_cycle);
    payload_in = (ingress_bytes - start_bytes) * payload_bytes(0) / frame_bytes(0);
    payload_out = 4 * (model.boards[group].words - start_words);
    $display("FIGURE ingress_bytes_per_kcycle %0.1f", figure);
    $display("FIGURE egress_bytes_per_kcycle %0.1f", real'(payload_out) * 1000.0 / real'(cycle - start_cycle));
    if (figure < 666.0)
      error($sformatf("ingress carried %0.1f bytes per 1000 cycles, below full load", figure));
    if (payload_out * 100 < payload_in * 95)
      error($sformatf("egress delivered %0d payload bytes of %0d in the window", payload_out, payload_in));

    background_stop = 1;
    wait (!background_running);

    // four groups of 63 members that never become ready keep the scheduler
    // scanning the order table while the write lane runs at full load
    for (int g = 60; g < 64; g++) begin
      write(GROUP_CFG + 12'(4 * g), group_value(0, 63, 128 + 63 * (g - 60), 4096));
      enable_group(g, 1);
      idle_groups.push_back(g);
    end
    background_stop = 0;
    fork
      background_registers(streams, groups, 44, 5);
    join_none
    expect_flow(groups, 6000);
    background_stop = 1;
    wait (!background_running);
    ready_percent = 100;

    // egress stalls up to the read margin of the 26-word member
    stall = word_cycles(0, turns) * read_margin(0) * 9 / 10;
    repeat (8) begin
      clocks(1000 + $urandom_range(500));
      ready_forced_low = 1;
      clocks(stall);
      ready_forced_low = 0;
    end
    expect_flow(groups, 2000);
    check_counts(group, 0);
    foreach (idle_groups[i])
      check_counts(idle_groups[i], 0);
    check_interrupts();
    note($sformatf("%0d register accesses beside the traffic", background_transfers));
  endtask

  // MFI wrap of VC-11 groups at 10 and 19 words of delay, with egress stalls
  // up to the read margin, then a stall from inside a chunk past the margin
  task automatic test_mfi_wrap();
    int unsigned seeds[2];
    vcat_member_stream streams[2][$];
    int groups[$] = '{40, 11};
    longint stall;
    longint wrap_k4 = 64;
    longint wrapped_at;
    int resyncs[2];
    bit [31:0] value;

    foreach (seeds[i])
      seeds[i] = $urandom;
    cycle_limit = k4_cycles(1, 1) * 10;
    power_on();
    set_partitions(1, 1, 1, 1);
    streams[0].push_back(add_stream(0, 3, 1, seeds[0], 0, 32 + 25, 0));
    streams[0].push_back(add_stream(1, 7, 1, seeds[0], 1, 32 + 25, delay_bytes(1, 10)));
    streams[1].push_back(add_stream(2, 20, 1, seeds[1], 0, 32 + 25, delay_bytes(1, 19)));
    streams[1].push_back(add_stream(3, 63, 1, seeds[1], 1, 32 + 25, 0));
    provision_group(groups[0], 0, 0, streams[0]);
    provision_group(groups[1], 2, 48, streams[1]);
    enable_group(groups[0], 1);
    enable_group(groups[1], 1);
    write(IRQ_ENABLE, 32'h30);
    ingress_on = 1;

    wait_synced(groups[0], k4_cycles(1, 1) * 7);
    wait_synced(groups[1], k4_cycles(1, 1) * 7);
    if (streams[1][0].k4_number() >= wrap_k4)
      error("the groups aligned after the MFI wrap, which this run must cross");
    foreach (streams[g, k])
      check_member(streams[g][k]);

    // stalls up to the margin, on through the wrap of the most delayed member
    stall = word_cycles(1, 1) * read_margin(1) * 9 / 10;
    wrapped_at = 0;
    while (wrapped_at == 0 || cycle < wrapped_at + 4000) begin
      clocks(1000 + $urandom_range(500));
      ready_forced_low = 1;
      clocks(stall);
      ready_forced_low = 0;
      if (wrapped_at == 0 && streams[1][0].k4_number() >= wrap_k4)
        wrapped_at = cycle;
    end
    expect_flow(groups, 2000);
    check_counts(groups[0], 0);
    check_counts(groups[1], 0);
    check_interrupts();

    // past the margin from inside a chunk of the 19-word group
    foreach (resyncs[g]) begin
      resyncs[g] = model.boards[groups[g]].resyncs;
      model.boards[groups[g]].resync_allowed = 1;
      model.overrun_allowed[groups[g]] = 1;
    end
    model.irq_maybe = 6'h30;
    stall_group = groups[1];
    stall_armed = 1;
    wait (ready_forced_low);
    clocks(word_cycles(1, 1) * (ring_words(1) + 8));
    ready_forced_low = 0;
    wait_resync(groups[0], resyncs[0], k4_cycles(1, 1) / 2);
    wait_resync(groups[1], resyncs[1], k4_cycles(1, 1) / 2);
    expect_flow(groups, 3000);
    for (int g = 0; g < 2; g++) begin
      read(GROUP_COUNT + 12'(4 * groups[g]), value, 0);
      if (value[15:0] == 0 || value[31:16] != value[15:0] + 16'(model.invalidates[groups[g]]))
        error($sformatf("group %0d counts %0d overruns and %0d realigns after a stall past its margin", groups[g],
                        value[15:0],
                        value[31:16]));
    end
    read(IRQ_STATUS, value, 0);
    if (value[5:4] != 2'b11)
      error($sformatf("IRQ_STATUS is %02h after the overrun", value[5:0]));
    if (irq !== 1'b1)
      error("irq is low with OVERRUN and REALIGN set and enabled");
    model.irq_status = value[5:0];
    clear_interrupts();
    check_interrupts();
  endtask

  // Members that lock at different times, a group enabled after its members
  // send with the leader 17 words ahead, refused accesses, and slot and ring
  // reuse: the second group takes over the slots and rings of the disabled
  // first group, whose members go on sending unless disabled themselves.
  task automatic test_bringup();
    int unsigned seeds[2];
    vcat_member_stream early[$];
    vcat_member_stream late[$];
    bit [11:0] unmapped[6] = '{12'h014, 12'h01C, 12'h040, 12'h0FC, 12'h400, 12'hFFC};
    bit [31:0] value;
    bit sending;
    bit refused;
    int groups[$] = '{37, 57};
    int reused[$] = '{57};

    foreach (seeds[i])
      seeds[i] = $urandom;
    cycle_limit = k4_cycles(1, 1) * 10;
    power_on();
    set_partitions(1, 1, 1, 1);
    early.push_back(add_stream(0, 10, 1, seeds[0], 0, 32 + 4, 0));
    early.push_back(add_stream(3, 11, 1, seeds[0], 1, 32 + 4, delay_bytes(1, 4)));
    early[1].quiet_until = 20 * frame_bytes(1) + 70;
    late.push_back(add_stream(2, 31, 1, seeds[1], 0, 32 + 4, delay_bytes(1, 17)));
    late.push_back(add_stream(1, 76, 1, seeds[1], 1, 32 + 4, 0));
    provision_group(groups[0], 100, 1000, early);
    enable_group(groups[0], 1);
    provision_group(groups[1], 110, 1200, late);
    ingress_on = 1;

    // a member out of frame reads as such
    clocks(2000);
    check_member(early[1]);

    // the second group is enabled only once both of its members send
    model.check_members = 0;
    for (int tries = 0; tries < 64; tries++) begin
      clocks(k4_cycles(1, 1) / 8);
      select(late[0].partition, late[0].member);
      read(MEMBER_STATUS, value);
      sending = value[4];
      select(late[1].partition, late[1].member);
      read(MEMBER_STATUS, value);
      if (sending && value[4])
        break;
    end
    model.check_members = 1;
    if (!sending || !value[4])
      error("the members of the second group do not send");
    clocks(1000);
    enable_group(groups[1], 1);
    wait_synced(groups[1], k4_cycles(1, 1));
    wait_synced(groups[0], k4_cycles(1, 1) * 3);
    foreach (early[i])
      check_member(early[i]);
    foreach (late[i])
      check_member(late[i]);
    expect_flow(groups, 3000);

    // realign the second group at scattered phases against its members' words
    for (int i = 0; i < 6; i++) begin
      enable_group(groups[1], 0);
      drain_group(groups[1]);
      clocks($urandom_range(word_cycles(1, 1)));
      enable_group(groups[1], 1);
      wait_synced(groups[1], k4_cycles(1, 1) / 4);
    end

    // refused and ignored accesses
    write(GROUP_CFG + 12'(4 * groups[1]), group_value(1, 2, 30, 300));
    check(GROUP_CFG + 12'(4 * groups[1]));
    write(PART_CFG, 32'h0);
    check(PART_CFG);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF, refused);
      check(unmapped[i]);
    end
    write(ID, 32'h0);
    check(ID);
    select(1, 84);
    write(MEMBER_LOC, 32'h1FFF_01FF);
    check(MEMBER_LOC);
    check(MEMBER_STATUS);
    write(MEMBER_SEL, 32'hFFFF_FFFF);
    check(MEMBER_SEL);
    write(MEMBER_CFG, 32'h0015_2B01);
    check(MEMBER_CFG);
    expect_flow(groups, 2000);
    check_counts(groups[0], 0);
    check_counts(groups[1], 0);

    // back to back on the APB, each transfer in the cycle after the last
    back_to_back(1, IRQ_ENABLE, 32'h2D, 0, IRQ_ENABLE, 0);
    back_to_back(0, GROUP_CFG + 12'(4 * groups[0]), 0, 1, MEMBER_SEL,
                 {22'd0, 2'(late[0].partition), 8'(late[0].member)});
    back_to_back(0, MEMBER_STATUS, 0, 0, MEMBER_COUNT, 0);

    // hand the slots and rings of the first group to the second; the location
    // writes hit sending members and must hold against their bytes
    enable_group(groups[0], 0);
    drain_group(groups[0]);

    // a sending member that is disabled stops and stays stopped
    select(early[0].partition, early[0].member);
    write(MEMBER_CFG, model.members[early[0].partition][early[0].member].config_value() & ~32'd1);

    enable_group(groups[1], 0);
    drain_group(groups[1]);
    foreach (late[k]) begin
      select(late[k].partition, late[k].member);
      write(MEMBER_LOC, {3'd0, 13'(1000 + ring_words(1) * k), 7'd0, 9'(100 + k)});
    end
    for (int i = 0; i < 6; i++) begin
      clocks(400);
      foreach (late[k]) begin
        select(late[k].partition, late[k].member);
        check(MEMBER_LOC);
        check(MEMBER_STATUS);
      end
    end
    write(GROUP_CFG + 12'(4 * groups[1]), group_value(1, 2, 100, 1000));
    enable_group(groups[1], 1);
    wait_synced(groups[1], k4_cycles(1, 1) * 2);
    expect_flow(reused, k4_cycles(1, 1));
    expect_sending(early[0], 0);
    expect_sending(early[1], 1);
    check_counts(groups[0], 0);
    check_counts(groups[1], 0);
    check_interrupts();

    // the register stops counted where they happened and nowhere else
    check_partition(late[0].partition);
  endtask

  // Single errors that must not stop a member, a loss of multiframe in
  // mid-traffic, then each reset alone at its minimum length, and both.
  task automatic test_lom_reset();
    int unsigned seeds[2];
    vcat_member_stream a;
    vcat_member_stream b;
    vcat_member_stream c;
    vcat_member_stream d;
    vcat_member_stream first[$];
    vcat_member_stream second[$];
    longint k4;
    int resyncs;
    bit [31:0] value;
    bit refused;
    bit done;
    int groups[$] = '{24, 0};
    int single[$] = '{0};

    foreach (seeds[i])
      seeds[i] = $urandom;
    cycle_limit = k4_cycles(1, 1) * 22;
    power_on();
    set_partitions(1, 1, 1, 1);
    a = add_stream(0, 1, 1, seeds[0], 0, 32 + 3, 0);
    b = add_stream(1, 2, 1, seeds[0], 1, 32 + 3, delay_bytes(1, 5));
    c = add_stream(2, 3, 1, seeds[0], 2, 32 + 3, delay_bytes(1, 2));
    d = add_stream(3, 4, 1, seeds[1], 0, 32 + 9, 0);
    first = '{a, b, c};
    second = '{d};
    provision_group(groups[0], 0, 0, first);
    provision_group(groups[1], 3, 72, second);
    enable_group(groups[0], 1);
    enable_group(groups[1], 1);
    write(IRQ_ENABLE, 32'h0F);
    ingress_on = 1;
    wait_synced(groups[0], k4_cycles(1, 1) * 7);
    wait_synced(groups[1], k4_cycles(1, 1) * 7);
    check_interrupts();

    // two alignment mismatches in a row take b out of lock; single errors of
    // every kind on the other members must not stop them
    resyncs = model.boards[groups[0]].resyncs;
    k4 = b.k4_number();
    if (b.frame_count() % 32 < 2)
      k4--;
    b.mfas_errors.push_back(k4 + 1);
    b.mfas_errors.push_back(k4 + 2);
    c.mfas_errors.push_back(k4 + 1);
    c.mfi_errors.push_back(k4 + 2);
    d.mfi_errors.push_back(d.k4_number() + 1);
    d.sq_errors.push_back(d.k4_number() + 2);
    a.sq_errors.push_back(k4 + 1);
    a.label = a.label ^ 3'b110;
    wait_k4(b, k4 + 1);
    a.bip_flips = 1;
    clocks(k4_cycles(1, 1) / 4);
    a.bip_flips = 2;
    c.bip_flips = 1;
    wait_k4(b, k4 + 3);
    if (model.members[1][2].mf_lock || model.members[1][2].sending)
      error("the model kept member b in lock through two mismatches");
    if (model.members[0][1].bip_errors != 3 || model.members[0][1].label != a.label)
      error("the model missed the BIP errors or the label of member a");
    check_member(a);
    check_member(b);
    check_member(c);
    check_member(d);
    expect_flow(single, 2000);

    // the status of b is read through its relock and the new acceptance
    for (int i = 0; i < 32 && model.boards[groups[0]].resyncs <= resyncs; i++) begin
      clocks(k4_cycles(1, 1) / 4);
      check_member(b);
    end
    wait_resync(groups[0], resyncs, k4_cycles(1, 1) * 8);
    expect_flow(groups, 3000);
    check_member(b);
    check_counts(groups[0], 0);
    check_counts(groups[1], 0);
    check_interrupts();
    if (model.irq_status != 6'h22)
      error($sformatf("the model expects IRQ_STATUS %02h, not an alarm of tributary 1 and a realignment", model.irq_status));
    clear_interrupts();
    check_interrupts();

    // presetn alone: traffic goes on, the pclk registers clear, and the first
    // access after the reset is served as usual
    write(IRQ_ENABLE, 32'h2A);
    @(negedge pclk);
    assert_presetn();
    pclocks(16);
    presetn = 1;
    apb.transfer(0, GROUP_CFG, 0, 1, value, refused, done);
    model.read_done(GROUP_CFG, value, refused, 1);
    check_interrupts();
    expect_flow(groups, 3000);

    // rst_n alone: egress stops, IRQ_ENABLE stays, the rest clears, and the
    // access in the first pclk cycle after the reset is refused
    write(IRQ_ENABLE, 32'h15);
    #(real'($urandom_range(80)) / 10.0);
    assert_rst_n();
    #(16.0 * period_ns);
    rst_n = 1;
    @(negedge pclk);
    apb.transfer(1, IRQ_ENABLE, 32'h3F, 1, value, refused, done);
    model.write_done(IRQ_ENABLE, 32'h3F, refused);
    wait_ready();
    check_interrupts();
    check(MEMBER_CFG);
    check(MEMBER_LOC);
    check(GROUP_CFG);
    check(GROUP_CTRL);
    check(GROUP_CFG + 12'(4 * groups[0]));
    check(GROUP_CTRL + 12'(4 * groups[0]));
    check(PART_CFG + 12'h4);
    set_partitions(1, 1, 1, 1);
    provision_group(groups[0], 0, 0, first);
    provision_group(groups[1], 3, 72, second);
    enable_group(groups[0], 1);
    enable_group(groups[1], 1);
    wait_synced(groups[0], k4_cycles(1, 1) * 7);
    wait_synced(groups[1], k4_cycles(1, 1) * 2);
    expect_flow(groups, 2000);
    check_counts(groups[0], 0);

    // both together
    #(real'($urandom_range(80)) / 10.0);
    assert_rst_n();
    assert_presetn();
    #(16.0 * period_ns);
    rst_n = 1;
    pclocks(16);
    presetn = 1;
    apb.transfer(0, STATUS, 0, 1, value, refused, done);
    model.read_done(STATUS, value, refused, 1);
    wait_ready();
    check_interrupts();
    check(GROUP_CFG);
    check(PART_CFG);
    clocks(2000);
  endtask

  // One transfer with a reset asserted offset ns after its setup phase. The
  // reset is held at its minimum length, and the access that follows starts
  // in the first pclk cycle after the reset ends.
  task automatic swept_transfer(bit clk_reset, bit pclk_reset, bit write, bit [11:0] address, bit [31:0] data,
                                real offset, output bit [31:0] read_data, output bit refused, output bit done);
    realtime finished;
    realtime released;
    @(negedge pclk);
    fork
      begin
        apb.transfer(write, address, data, 1, read_data, refused, done);
        finished = $realtime;
      end
      begin
        #(offset);
        if (clk_reset)
          assert_rst_n();
        if (pclk_reset)
          assert_presetn();
        fork
          if (clk_reset) begin
            #(16.0 * period_ns);
            rst_n = 1;
          end
          if (pclk_reset) begin
            #(16 * 20.0);
            @(negedge pclk);
            presetn = 1;
          end
        join
        if (!pclk_reset)
          @(negedge pclk);
        released = $realtime;
      end
    join
    if (done && finished > released)
      error($sformatf("transfer %03h outlived a reset %0.1f ns into it", address, offset));
  endtask

  task automatic test_resets();
    bit [31:0] group_pattern = group_value(1, 46, 343, 5461) | 32'h0000_0001;
    bit [31:0] other_pattern = group_value(0, 19, 170, 2730);
    bit [31:0] member_pattern = {10'd0, 6'h15, 2'd0, 6'h2B, 7'd0, 1'b0};
    bit [31:0] value;
    bit [31:0] next;
    bit refused;
    bit done;
    int top_span;
    int member_span;
    int outcomes[2];
    real step = 11.0;

    cycle_limit = 1_500_000;
    power_on();

    // transfer lengths, which set the sweep spans
    write(GROUP_CFG + 12'(4 * 5), group_pattern);
    check(GROUP_CFG + 12'(4 * 5));
    top_span = (apb.waits + 5) * 20;
    select(1, 5);
    write(MEMBER_CFG, member_pattern);
    check(MEMBER_CFG);
    member_span = (apb.waits + 5) * 20;
    note($sformatf("sweeps over %0d ns of a top register transfer and %0d ns of a member register transfer", top_span,
                   member_span));

    // rst_n in a read of a top register: all of the data or pslverr
    outcomes = '{0, 0};
    for (real offset = 0; offset < top_span; offset += step) begin
      swept_transfer(1, 0, 0, GROUP_CFG + 12'(4 * 5), 0, offset, value, refused, done);
      if (!refused && value !== group_pattern || refused && value !== 0)
        error($sformatf("read with rst_n %0.1f ns in: pslverr %0d, prdata %08h", offset, refused, value));
      outcomes[refused]++;
      apb.transfer(1, IRQ_ENABLE, {26'd0, ~model.irq_enable}, 1, value, refused, done);
      model.write_done(IRQ_ENABLE, {26'd0, ~model.irq_enable}, refused);
      wait_ready();
      check(IRQ_ENABLE);
      write(GROUP_CFG + 12'(4 * 5), group_pattern);
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      error($sformatf("the rst_n sweep of a read saw %0d completions and %0d refusals", outcomes[0], outcomes[1]));

    // rst_n in a write of IRQ_ENABLE: it takes effect exactly when it ends OKAY
    outcomes = '{0, 0};
    for (real offset = 0; offset < top_span; offset += step) begin
      next = {26'd0, ~model.irq_enable};
      swept_transfer(1, 0, 1, IRQ_ENABLE, next, offset, value, refused, done);
      outcomes[refused]++;
      if (!refused)
        model.irq_enable = next[5:0];
      apb.transfer(0, ID, 0, 1, value, refused, done);
      model.read_done(ID, value, refused, 1);
      wait_ready();
      check(IRQ_ENABLE);
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      error($sformatf("the rst_n sweep of a write saw %0d completions and %0d refusals", outcomes[0], outcomes[1]));

    // rst_n in a read of a member register, the longest access
    outcomes = '{0, 0};
    for (real offset = 0; offset < member_span; offset += step) begin
      select(1, 5);
      write(MEMBER_CFG, member_pattern);
      swept_transfer(1, 0, 0, MEMBER_CFG, 0, offset, value, refused, done);
      if (!refused && value !== member_pattern || refused && value !== 0)
        error($sformatf("member read with rst_n %0.1f ns in: pslverr %0d, prdata %08h", offset, refused, value));
      outcomes[refused]++;
      apb.transfer(0, MEMBER_SEL, 0, 1, value, refused, done);
      model.read_done(MEMBER_SEL, value, refused, 1);
      wait_ready();
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      error($sformatf("the rst_n sweep of a member read saw %0d completions and %0d refusals", outcomes[0],
                      outcomes[1]));

    // presetn in a member read: the late acknowledge must not complete the
    // next transfer, which reads a different value
    select(1, 5);
    write(MEMBER_CFG, member_pattern);
    write(GROUP_CFG + 12'(4 * 5), group_pattern);
    for (real offset = 0; offset < member_span; offset += step) begin
      write(IRQ_ENABLE, 32'h3F);
      swept_transfer(0, 1, 0, MEMBER_CFG, 0, offset, value, refused, done);
      if (done && (refused || value !== member_pattern))
        error($sformatf("member read completed before presetn %0.1f ns in: pslverr %0d, prdata %08h", offset, refused,
                        value));
      apb.transfer(0, GROUP_CFG + 12'(4 * 5), 0, 1, value, refused, done);
      model.read_done(GROUP_CFG + 12'(4 * 5), value, refused, 1);
      check(IRQ_ENABLE);
    end

    // presetn in a write: the write may land or not, and nothing else changes
    write(GROUP_CFG + 12'(4 * 6), other_pattern);
    for (real offset = 0; offset < top_span; offset += step) begin
      next = model.group_config[6] == other_pattern ? group_pattern : other_pattern;
      swept_transfer(0, 1, 1, GROUP_CFG + 12'(4 * 6), next, offset, value, refused, done);
      apb.transfer(0, GROUP_CFG + 12'(4 * 6), 0, 1, value, refused, done);
      if (refused || value !== next && value !== model.group_config[6])
        error($sformatf("GROUP_CFG after presetn %0.1f ns into its write: pslverr %0d, %08h", offset, refused, value));
      else
        model.group_config[6] = value;
      check(GROUP_CFG + 12'(4 * 5));
    end

    // both resets together in a read
    for (real offset = 0; offset < top_span; offset += 2 * step) begin
      write(IRQ_ENABLE, 32'h3F);
      swept_transfer(1, 1, 0, GROUP_CFG + 12'(4 * 5), 0, offset, value, refused, done);
      if (done && (!refused && value !== group_pattern || refused && value !== 0))
        error($sformatf("read with both resets %0.1f ns in: pslverr %0d, prdata %08h", offset, refused, value));
      apb.transfer(0, STATUS, 0, 1, value, refused, done);
      model.read_done(STATUS, value, refused, 1);
      wait_ready();
      check(IRQ_ENABLE);
      write(GROUP_CFG + 12'(4 * 5), group_pattern);
    end
    check_interrupts();
  endtask

  // Two VC-11 groups whose members lie half the time range apart: MFI 16
  // apart is M/2 at either width. In group 0 the lagging member's bytes come
  // one word early, so it lags by M/2 - 1; in group 1 by exactly M/2. No chunk
  // check may pass, and the leading member overruns again and again.
  task automatic test_half_range();
    int unsigned seeds[2];
    vcat_member_stream streams[2][$];
    longint start;
    bit all_sending;
    bit [31:0] value;
    int groups[2] = '{6, 33};

    foreach (seeds[i])
      seeds[i] = $urandom;
    cycle_limit = k4_cycles(1, 1) * 8;
    power_on();
    set_partitions(1, 1, 1, 1);
    streams[0].push_back(add_stream(0, 12, 1, seeds[0], 0, 32 + 20, 0));
    streams[0].push_back(add_stream(1, 13, 1, seeds[0], 1, 32 + 4, -delay_bytes(1, 1)));
    streams[1].push_back(add_stream(2, 14, 1, seeds[1], 0, 32 + 20, 0));
    streams[1].push_back(add_stream(3, 15, 1, seeds[1], 1, 32 + 4, 0));
    provision_group(groups[0], 0, 0, streams[0]);
    provision_group(groups[1], 2, 48, streams[1]);
    for (int g = 0; g < 2; g++) begin
      model.boards[groups[g]].silent = 1;
      model.overrun_allowed[groups[g]] = 1;
    end
    model.irq_maybe = 6'h30;
    enable_group(groups[0], 1);
    enable_group(groups[1], 1);
    write(IRQ_ENABLE, 32'h30);
    ingress_on = 1;

    start = cycle;
    do begin
      clocks(1024);
      all_sending = 1;
      foreach (streams[g, k])
        all_sending &= model.members[streams[g][k].partition][streams[g][k].member].sending;
    end while (!all_sending && cycle - start < k4_cycles(1, 1) * 7);
    if (!all_sending)
      error("the members do not send");

    // several overrun periods of the leading member
    clocks(word_cycles(1, 1) * ring_words(1) * 4);
    foreach (streams[g, k])
      check_member(streams[g][k]);
    for (int g = 0; g < 2; g++) begin
      expect_control(groups[g], 1, 1, -1);
      read(GROUP_COUNT + 12'(4 * groups[g]), value, 0);
      if (value[15:0] == 0 || value[31:16] != value[15:0])
        error($sformatf("group %0d counts %0d overruns and %0d realigns half the range apart", groups[g], value[15:0],
                        value[31:16]));
    end
    read(IRQ_STATUS, value, 0);
    if (value[5:0] != 6'h30)
      error($sformatf("IRQ_STATUS is %02h, expected OVERRUN and REALIGN alone", value[5:0]));
    if (irq !== 1'b1)
      error("irq is low with OVERRUN and REALIGN set and enabled");
    model.irq_status = value[5:0];
    clear_interrupts();

    // the next overrun sets both bits again
    clocks(word_cycles(1, 1) * ring_words(1) * 2);
    read(IRQ_STATUS, value, 0);
    if (value[5:0] != 6'h30)
      error($sformatf("IRQ_STATUS is %02h after a clear, expected OVERRUN and REALIGN again", value[5:0]));
    model.irq_status = value[5:0];

    for (int g = 0; g < 2; g++) begin
      enable_group(groups[g], 0);
      drain_group(groups[g]);
    end
    if (egress_words != 0)
      error($sformatf("%0d egress words from groups whose chunk check must fail", egress_words));

    // the alarms counted in their own groups only, and no group is left active
    check_groups();
  endtask

  // A VC-12 group of three members. The scheduler is stopped inside a chunk
  // by egress backpressure, at each word of a chunk in turn, and the group is
  // disabled and enabled again meanwhile; then a member is stopped in the same
  // window; then the group is disabled in a stalled chunk and its slots and
  // rings go to a spare group once ACTIVE has fallen.
  task automatic test_stalled_chunk();
    int unsigned seeds[2];
    vcat_member_stream streams[$];
    vcat_member_stream spare;
    longint hold = word_cycles(0, 1) * (ring_words(0) + 8);
    longint chunk;
    int chunk_words;
    int resyncs;
    bit refused;
    int groups[2] = '{18, 51};
    int members[3] = '{29, 1, 36};
    int main_group[$] = '{18};
    int spare_group[$] = '{51};

    foreach (seeds[i])
      seeds[i] = $urandom;
    cycle_limit = k4_cycles(0, 1) * 12;
    power_on();
    set_partitions(0, 0, 0, 0);
    for (int k = 0; k < 3; k++)
      streams.push_back(add_stream(k, members[k], 0, seeds[0], k, 32 + 10, delay_bytes(0, $urandom_range(2))));
    spare = add_stream(3, 28, 0, seeds[1], 0, 32 + 10, 0);
    provision_group(groups[0], 0, 0, streams);
    provision_group(groups[1], 16, 512, '{spare});
    enable_group(groups[0], 1);
    write(IRQ_ENABLE, 32'h3F);
    ingress_on = 1;
    wait_synced(groups[0], k4_cycles(0, 1) * 7);
    foreach (streams[i])
      check_member(streams[i]);
    expect_flow(main_group, 2000);
    chunk_words = model.boards[groups[0]].chunk_bytes() / 4;

    // The alignment of the enable must wait for the stalled chunk. The members
    // resume and run a ring and more past it, which overwrites the chunk's
    // slots if the alignment completes early.
    for (int word = 1; word < chunk_words; word++) begin
      stall_scheduler(groups[0], word, chunk);
      resyncs = model.boards[groups[0]].resyncs;
      enable_group(groups[0], 0);
      enable_group(groups[0], 1);
      expect_control(groups[0], 1, 1, 0);
      resume_members(groups[0]);
      clocks(hold);
      expect_control(groups[0], 1, 1, 0);
      ready_forced_low = 0;
      wait_resync(groups[0], resyncs, k4_cycles(0, 1) / 4);
      if (model.boards[groups[0]].jumped_from != chunk + 1)
        error($sformatf("group %0d stalled in chunk %0d resumed after chunk %0d", groups[0], chunk,
                        model.boards[groups[0]].jumped_from - 1));
      expect_flow(main_group, 1000);
      expect_control(groups[0], 1, 1, 1);
    end
    check_counts(groups[0], 0);
    check_interrupts();

    // a member stopped by a write of its configuration starts an alignment
    // that waits in the same way
    select(streams[1].partition, streams[1].member);
    stall_scheduler(groups[0], 1, chunk);
    resyncs = model.boards[groups[0]].resyncs;
    write(MEMBER_CFG, model.members[streams[1].partition][streams[1].member].config_value());
    expect_control(groups[0], 1, 1, 0);
    resume_members(groups[0]);
    clocks(hold);
    expect_control(groups[0], 1, 1, 0);
    ready_forced_low = 0;
    wait_resync(groups[0], resyncs, k4_cycles(0, 1) * 2);
    if (model.boards[groups[0]].jumped_from != chunk + 1)
      error($sformatf("group %0d stalled in chunk %0d resumed after chunk %0d", groups[0], chunk,
                      model.boards[groups[0]].jumped_from - 1));
    expect_flow(main_group, 1000);
    check_member(streams[1]);
    check_counts(groups[0], 0);
    check_interrupts();
    clear_interrupts();

    // disabled in a stalled chunk: ACTIVE holds, GROUP_CFG is refused, and
    // the chunk leaves whole and last once egress takes it
    stall_scheduler(groups[0], chunk_words - 1, chunk);
    enable_group(groups[0], 0);
    expect_control(groups[0], 0, 1, -1);
    write_register(GROUP_CFG + 12'(4 * groups[0]), group_value(0, 2, 100, 1000), refused);
    if (!refused)
      error("a GROUP_CFG write to a disabled group with a stalled chunk ended OKAY");
    check(GROUP_CFG + 12'(4 * groups[0]));
    resume_members(groups[0]);
    clocks(hold);
    expect_control(groups[0], 0, 1, -1);
    ready_forced_low = 0;
    drain_group(groups[0]);
    if (model.boards[groups[0]].position != (chunk + 1) * model.boards[groups[0]].chunk_bytes())
      error($sformatf("group %0d disabled in chunk %0d stopped at byte %0d of its stream, not at the end of that chunk",
                      groups[0], chunk, model.boards[groups[0]].position));

    // only now do the slot and ring of member 0 of the first group go to the
    // spare group, while the members of the first group go on sending
    select(spare.partition, spare.member);
    write(MEMBER_LOC, {3'd0, 13'd0, 7'd0, 9'd0});
    write(GROUP_CFG + 12'(4 * groups[1]), group_value(0, 1, 0, 0));
    enable_group(groups[1], 1);
    wait_synced(groups[1], k4_cycles(0, 1) * 2);
    expect_flow(spare_group, 2000);
    foreach (streams[i])
      expect_sending(streams[i], 1);

    // the invalidate of member 0 of the first group names the slot that the
    // spare group now uses, and must be dropped with its disabled group
    select(streams[0].partition, streams[0].member);
    write(MEMBER_CFG, model.members[streams[0].partition][streams[0].member].config_value());
    expect_flow(spare_group, 2000);
    check_member(streams[0]);
    check_counts(groups[0], 0);
    check_counts(groups[1], 0);
    check_interrupts();
  endtask
