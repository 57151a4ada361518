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
    bit [11:0] unmapped[6] = '{12'h014, 12'h044, 12'h040, 12'h0FC, 12'h400, 12'hFFC};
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
    write(GROUP_EVENT_HI, 32'hFFFF_FFFF);
    check(GROUP_EVENT_HI);
    write(GROUP_EVENT_LO, 32'h0);
    check(GROUP_EVENT_LO);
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
    expect_flow(reused, k4_cycles(1, 1) / 4);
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
    int single_resyncs;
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
    // every kind on the other members must not stop them, until the MFI of d
    // moves by 11 for good and d adopts the new phase at the third string
    resyncs = model.boards[groups[0]].resyncs;
    single_resyncs = model.boards[groups[1]].resyncs;
    k4 = b.k4_number();
    if (b.frame_count() % 32 < 2)
      k4--;
    b.mfas_errors.push_back(k4 + 1);
    b.mfas_errors.push_back(k4 + 2);
    c.mfas_errors.push_back(k4 + 1);
    c.mfi_errors.push_back(k4 + 2);
    d.mfi_errors.push_back(d.k4_number() + 1);
    d.sq_errors.push_back(d.k4_number() + 2);
    for (longint n = d.k4_number() + 3; n < d.k4_number() + 40; n++)
      d.mfi_errors.push_back(n);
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
    wait_resync(groups[1], single_resyncs, k4_cycles(1, 1));
    expect_flow(groups, 3000);
    check_member(b);
    check_member(d);
    if (model.members[3][4].stops != 1)
      error("the model does not stop member d once at its new MFI phase");
    check_counts(groups[0], 0);
    check_counts(groups[1], 0);
    check_interrupts();
    if (model.irq_status != 6'h2A)
      error($sformatf("the model expects IRQ_STATUS %02h, not alarms of tributaries 1 and 3 and a realignment",
                      model.irq_status));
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
    vcat_member_stream pairs[$];

    cycle_limit = 1_500_000;
    power_on();

    // two members on every tributary for a few VC multiframes, so that the
    // byte pipeline writes back the rows of different members in turn
    for (int p = 0; p < PARTITIONS; p++) begin
      pairs.push_back(add_stream(p, 20 + p, 0, $urandom, 0, 32, 0));
      pairs.push_back(add_stream(p, 50 - p, 0, $urandom, 0, 32, delay_bytes(0, 3)));
    end
    ingress_on = 1;
    clocks(6 * frame_bytes(0) * pace * 2);
    ingress_on = 0;
    foreach (pairs[i])
      check_member(pairs[i]);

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

  // Once member starting begins to send, the group's leader is held after its
  // newest word: its last complete word, or the first word of starting where
  // the leader itself restarts. No newer word of the group then reaches the
  // write lane until the scan is surely over, so the first chunk of the
  // alignment must be exactly one past that word.
  int holds = 0;

  task automatic hold_leader(int group, vcat_member_stream leader, vcat_member_stream starting);
    vcat_member_model state = model.members[starting.partition][starting.member];
    longint first;
    longint newest;

    holds++;
    while (!state.sending)
      @(negedge clk);
    first = starting.k4_number() * k4_words(starting.vc11);
    newest = leader == starting ? first : leader.last_word;
    leader.pause_after = newest;
    if (newest < first)
      error($sformatf("group %0d: leader at word %0d is behind the first word %0d of member %0d.%0d", group, newest,
                      first, starting.partition, starting.member));
    model.boards[group].exact_chunk = newest + 1;
    note($sformatf("group %0d: member %0d.%0d starts at word %0d, newest word %0d", group, starting.partition,
                   starting.member, first, newest));
    while (starting.last_word < first)
      @(negedge clk);
    clocks(word_cycles(starting.vc11, round[starting.partition].size()) * 4);
    leader.pause_after = -1;
    holds--;
  endtask

  // K4 frame of a stream, and a register stop a few frames before the next
  // K4 multiframe, where the member restarts
  function automatic int k4_frame(vcat_member_stream stream);
    return stream.index < 0 ? -1 : int'((stream.index / frame_bytes(stream.vc11)) % 32);
  endfunction

  task automatic stop_before_k4(vcat_member_stream stream);
    while (k4_frame(stream) < 28 || k4_frame(stream) > 30)
      clocks(16);
    select(stream.partition, stream.member);
    write(MEMBER_CFG, model.members[stream.partition][stream.member].config_value());
  endtask

  // ENABLE of a group without traffic written and read back, while the
  // scheduler updates the state of the flowing groups
  task automatic toggle_group(int group);
    enable_group(group, 1);
    check(GROUP_CTRL + 12'(4 * group));
    enable_group(group, 0);
    check(GROUP_CTRL + 12'(4 * group));
  endtask

  // Exact read time at alignment. Group 40 of two VC-11 members and group 18
  // of one are enabled before their members send, and their first words lie
  // more than M/2 past zero. Group 40 first aligns when its lagging member
  // starts, group 18 on its member's first word. Then the lagging member of
  // group 40 and the member of group 18 are stopped by register writes and
  // restart at the next K4 multiframe, which realigns both groups from the
  // invalidates. Group 62 of one member flows beside them, and group 7
  // without members is switched on and off.
  task automatic test_alignment();
    int unsigned seeds[3];
    vcat_member_stream pair[$];
    vcat_member_stream single;
    vcat_member_stream other;
    vcat_member_stream streams[$];
    int groups[$] = '{40, 18, 62};
    int spare = 7;
    longint first_k4 = 32 + 13;
    int resyncs[2];
    int toggles = 0;

    // at a width of 32 a word takes half the bytes, and with one member on
    // each tributary the scheduler's visits of four groups would no longer
    // keep up with their chunks, so every tributary gets an idle turn
    int turns = WORD_BITS == 32 ? 2 : 1;

    foreach (seeds[i])
      seeds[i] = $urandom;
    cycle_limit = k4_cycles(1, turns) * 8;
    power_on();
    set_partitions(1, 1, 1, 1);
    pair.push_back(add_stream(0, 5, 1, seeds[0], 0, first_k4, 0));
    pair.push_back(add_stream(1, 70, 1, seeds[0], 1, first_k4, delay_bytes(1, 14)));
    single = add_stream(2, 33, 1, seeds[1], 0, first_k4, 0);
    other = add_stream(3, 47, 1, seeds[2], 0, first_k4 + 7, delay_bytes(1, 5));
    streams = '{pair[0], pair[1], single, other};
    if (turns == 2)
      for (int p = 0; p < PARTITIONS; p++)
        add_idle(p);
    provision_group(groups[0], 0, 0, pair);
    provision_group(groups[1], 2, 48, '{single});
    provision_group(groups[2], 3, 72, '{other});
    write(GROUP_CFG + 12'(4 * spare), group_value(1, 1, 4, 96));
    foreach (groups[g])
      enable_group(groups[g], 1);
    write(IRQ_ENABLE, 32'h3F);
    ingress_on = 1;

    // first alignments, from the enables
    fork
      hold_leader(groups[0], pair[0], pair[1]);
      hold_leader(groups[1], single, single);
    join_none
    wait_synced(groups[1], k4_cycles(1, turns) * 7);
    wait_synced(groups[0], k4_cycles(1, turns));
    wait_synced(groups[2], k4_cycles(1, turns));
    wait (holds == 0);
    foreach (streams[i])
      check_member(streams[i]);
    expect_flow(groups, 2000);

    // register writes to group 7 meet the scheduler's updates of the others
    while (k4_frame(single) < 27) begin
      toggle_group(spare);
      toggles++;
    end
    note($sformatf("group %0d switched %0d times", spare, toggles));

    // second alignments, from the invalidates of the stopped members
    foreach (resyncs[g])
      resyncs[g] = model.boards[groups[g]].resyncs;
    stop_before_k4(single);
    fork
      hold_leader(groups[1], single, single);
    join_none
    stop_before_k4(pair[1]);
    fork
      hold_leader(groups[0], pair[0], pair[1]);
    join_none
    wait_resync(groups[0], resyncs[0], k4_cycles(1, turns) * 2);
    wait_resync(groups[1], resyncs[1], k4_cycles(1, turns) * 2);
    wait (holds == 0);
    expect_flow(groups, 2000);
    foreach (streams[i])
      check_member(streams[i]);
    foreach (groups[g])
      check_counts(groups[g], 0);
    check_counts(spare, 0);
    check_interrupts();
  endtask

  // The largest group that the register map allows: 64 VC-12 members, 16 on
  // each tributary, with delays of 0 to 26 words, beside two groups of two
  // members, so that every tributary carries 17 members at the full byte
  // rate. The rings of members k and k + 8 share a bank at every read
  // position, which puts eight members of the group in each bank that a
  // chunk reads. Lock takes five K4 multiframes of 17 turns, about 2.3
  // million cycles, so this run is kept out of the sign-off set.
  task automatic test_largest_group();
    int turns = 17;
    int unsigned seeds[3];
    vcat_member_stream largest[$];
    vcat_member_stream pairs[2][$];
    vcat_member_stream all[$];
    int group = 31;
    int others[2] = '{3, 52};
    int groups[$] = '{31, 3, 52};
    longint start_cycle;
    longint start_ingress;
    longint start_bytes[$];
    longint start_words[3];
    longint payload_in;
    longint payload_out;
    longint stall;
    int delay;

    foreach (seeds[i])
      seeds[i] = $urandom;
    cycle_limit = k4_cycles(0, turns) * 8;
    power_on();
    set_partitions(0, 0, 0, 0);
    for (int k = 0; k < 64; k++) begin
      delay = k == 0 ? 0 : k == 63 ? 26 : $urandom_range(26);
      largest.push_back(add_stream(k % 4, 1 + 3 * (k / 4) + k % 4, 0, seeds[0], k, 32 + 20, delay_bytes(0, delay)));
    end
    for (int p = 0; p < PARTITIONS; p++)
      pairs[p / 2].push_back(add_stream(p, 60 + p / 2, 0, seeds[1 + p / 2], p % 2, 32 + 9,
                                        delay_bytes(0, $urandom_range(12))));
    provision_group(group, 0, 0, largest);
    provision_group(others[0], 64, 2048, pairs[0]);
    provision_group(others[1], 66, 2112, pairs[1]);
    foreach (groups[i])
      enable_group(groups[i], 1);
    write(IRQ_ENABLE, 32'h3F);
    ingress_on = 1;

    wait_synced(group, k4_cycles(0, turns) * 7);
    wait_synced(others[0], k4_cycles(0, turns));
    wait_synced(others[1], k4_cycles(0, turns));
    all = largest;
    foreach (pairs[i, k])
      all.push_back(pairs[i][k]);
    foreach (all[i])
      check_member(all[i]);
    expect_flow(groups, k4_cycles(0, turns) / 32);

    // steady window at full load, every payload byte of each group delivered
    ready_percent = 90;
    start_cycle = cycle;
    start_ingress = ingress_bytes;
    foreach (all[i])
      start_bytes.push_back(all[i].bytes_sent);
    foreach (groups[g])
      start_words[g] = model.boards[groups[g]].words;
    expect_flow(groups, k4_cycles(0, turns) / 4);
    foreach (groups[g]) begin
      payload_in = 0;
      foreach (all[i])
        if (model.members[all[i].partition][all[i].member].group == groups[g])
          payload_in += all[i].bytes_sent - start_bytes[i];
      payload_in = payload_in * payload_bytes(0) / frame_bytes(0);
      payload_out = 4 * (model.boards[groups[g]].words - start_words[g]);
      if (payload_out * 100 < payload_in * 95)
        error($sformatf("group %0d delivered %0d payload bytes of %0d in the window", groups[g], payload_out,
                        payload_in));
    end
    $display("FIGURE ingress_bytes_per_kcycle %0.1f", real'(ingress_bytes - start_ingress) * 1000.0 /
             real'(cycle - start_cycle));
    ready_percent = 100;

    // egress stalls up to the read margin of the 26-word member
    stall = word_cycles(0, turns) * read_margin(0) * 9 / 10;
    repeat (4) begin
      clocks(word_cycles(0, turns) * 8 + $urandom_range(word_cycles(0, turns)));
      ready_forced_low = 1;
      clocks(stall);
      ready_forced_low = 0;
    end
    expect_flow(groups, word_cycles(0, turns) * 16);
    foreach (groups[g])
      check_counts(groups[g], 0);
    check_interrupts();
  endtask

  // group event registers

  bit [63:0] events_seen_set = 0;
  bit [63:0] events_seen_clear = 0;

  // both registers through the model, noting which bits were seen set and
  // which were seen clear after being set
  task automatic read_events(output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    read(GROUP_EVENT_LO, low);
    read(GROUP_EVENT_HI, high);
    value = {high, low};
    events_seen_clear |= events_seen_set & ~value;
    events_seen_set |= value;
  endtask

  task automatic expect_events(bit [63:0] expected, bit [63:0] ignored, string when);
    bit [63:0] value;
    read_events(value);
    if (((value ^ expected) & ~ignored) != 0)
      error($sformatf("GROUP_EVENT is %016h %s, expected %016h apart from %016h", value, when, expected, ignored));
  endtask

  // A write of MEMBER_LOC or MEMBER_CFG stops a sending member, whose
  // invalidate names its old group. It sends again in the new group from the
  // next K4 multiframe.
  task automatic move_member(vcat_member_stream stream, int group, int slot, int ring);
    select(stream.partition, stream.member);
    if (slot >= 0)
      write(MEMBER_LOC, {3'd0, 13'(ring), 7'd0, 9'(slot)});
    write(MEMBER_CFG, {10'd0, 6'(stream.sq), 2'd0, 6'(group), 7'd0, 1'b1});
  endtask

  task automatic wait_overrun(int group, int overruns);
    bit [31:0] value;
    longint start = cycle;
    do begin
      clocks(256);
      read(GROUP_COUNT + 12'(4 * group), value, 0);
      if (cycle - start > k4_cycles(1, 1) * 2) begin
        error($sformatf("group %0d does not overrun", group));
        return;
      end
    end while (value[15:0] <= 16'(overruns));
  endtask

  // once a group can no longer overrun, its counts become exact again
  task automatic settle_overruns(int group);
    bit [31:0] value;
    clocks(EVENT_SETTLE + ACCESS_SPAN);
    read(GROUP_COUNT + 12'(4 * group), value, 0);
    if (value[15:0] == 0 || value[31:16] != value[15:0] + 16'(model.invalidates[group]))
      error($sformatf("group %0d counts %0d overruns and %0d realigns with %0d invalidates", group, value[15:0],
                      value[31:16], model.invalidates[group]));
    model.overruns[group] = int'(value[15:0]);
    model.overruns_over(group);
  endtask

  task automatic wait_irq(int rises, output longint rise);
    longint start = cycle;
    while (irq_rises == rises) begin
      clocks(1);
      if (cycle - start > k4_cycles(1, 1)) begin
        error("irq does not rise for an overrun");
        break;
      end
    end
    rise = irq_rise;
  endtask

  // Clear the bit of an overrunning group in the cycle in which its counts
  // are written back. Only the overrun interrupt is enabled, so each
  // write-back shows a few cycles later as a rise of irq, and the overruns
  // come at a steady spacing. Each clear starts a lead before the rise
  // expected from the last two. The read after that rise shows whether the
  // clear landed after the write-back, and the lead moves toward it, by four
  // cycles until the first turn and then by one. The meeting itself is
  // checked in the register file.
  task automatic meet_clear(int group, int tries);
    bit [11:0] address = group < 32 ? GROUP_EVENT_LO : GROUP_EVENT_HI;
    bit [31:0] mask = 32'd1 << (group % 32);
    longint previous;
    longint latest;
    longint target;
    int lead = 12;
    int step = 4;
    int direction = 0;
    int early = 0;
    int rises;
    bit [31:0] value;
    bit refused;
    bit done;

    write(IRQ_ENABLE, 32'd1 << IRQ_OVERRUN);
    write(IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
    wait_irq(irq_rises, previous);
    write(IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
    wait_irq(irq_rises, latest);
    for (int attempt = 0; attempt < tries; attempt++) begin
      target = 2 * latest - previous;
      write(IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
      rises = irq_rises;
      do
        @(negedge pclk);
      while (cycle + lead < target);
      apb.transfer(1, address, mask, 1, value, refused, done);
      if (done)
        model.write_done(address, mask, refused);
      previous = latest;
      wait_irq(rises, latest);
      read(address, value);

      // set: the clear came first or met the write-back
      if (value[group % 32]) begin
        early++;
        if (direction > 0)
          step = 1;
        direction = -1;
      end else begin
        if (direction < 0)
          step = 1;
        direction = 1;
      end
      lead += direction * step;
    end
    write(IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
    write(IRQ_ENABLE, 32'h3F);
    if (early == 0 || early == tries)
      error($sformatf("the clears of group %0d all landed on one side of its count write-backs", group));
    note($sformatf("group %0d: %0d of %0d clears landed no later than the write-back, lead %0d cycles at the end", group,
                   early, tries, lead));
  endtask

  // After a round of moves the groups left behind are set. They are cleared
  // in two writes, and each clears only the bits that it writes.
  task automatic clear_round(bit [63:0] left, int round);
    bit [63:0] value;
    bit [63:0] after;
    bit [63:0] unsure;
    bit [63:0] part;
    clocks(EVENT_SETTLE + ACCESS_SPAN);
    read_events(value);
    unsure = model.events_open();
    if ((left & ~value & ~unsure) != 0)
      error($sformatf("GROUP_EVENT is %016h, without the groups %016h that members left", value, left));
    part = value & (round % 2 ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555);
    write(GROUP_EVENT_LO, part[31:0]);
    write(GROUP_EVENT_HI, part[63:32]);
    read_events(after);
    if (((after ^ (value & ~part)) & ~unsure) != 0)
      error($sformatf("GROUP_EVENT is %016h after a clear of %016h from %016h", after, part, value));
    write(GROUP_EVENT_LO, value[31:0] & ~part[31:0]);
    write(GROUP_EVENT_HI, value[63:32] & ~part[63:32]);
    read_events(after);
  endtask

  // Four VC-11 members, one on each tributary. Group 13 overruns again and
  // again, since its second member lags by 30 words; group 45 realigns when
  // its member is stopped, and group 30 flows. Clears are then aimed at the
  // count write-backs of group 13, and of group 52 once both members of
  // group 13 have moved there. The members then move through the other 60
  // groups, one group per K4 multiframe, so that every bit is set and
  // cleared. Last come the resets, each at its minimum length.
  task automatic test_group_events();
    int unsigned seeds[3];
    vcat_member_stream members[4];
    vcat_member_model state;
    int first = 13;
    int second = 52;
    int realigned = 45;
    int flowing = 30;
    int home[4] = '{52, 52, 45, 30};
    int home_slot[4] = '{8, 9, 2, 3};
    int home_ring[4] = '{200, 224, 48, 72};
    int roam[4][$];
    int flow_one[$];
    int flow_two[$];
    int spread = 0;
    longint moved_k4[4];
    bit [3:0] moved;
    bit [63:0] left;
    bit [63:0] value;
    bit [31:0] word;
    bit refused;
    bit done;
    longint start;
    bit all_sending;
    int resyncs[2];

    foreach (seeds[i])
      seeds[i] = $urandom;
    flow_one.push_back(flowing);
    flow_two = '{realigned, flowing};
    cycle_limit = k4_cycles(1, 1) * 45;
    power_on();
    set_partitions(1, 1, 1, 1);
    members[0] = add_stream(0, 4, 1, seeds[0], 0, 32 + 11, 0);
    members[1] = add_stream(1, 9, 1, seeds[0], 1, 32 + 11, delay_bytes(1, 30));
    members[2] = add_stream(2, 22, 1, seeds[1], 0, 32 + 11, 0);
    members[3] = add_stream(3, 71, 1, seeds[2], 0, 32 + 11, 0);
    provision_group(first, 0, 0, '{members[0], members[1]});
    provision_group(realigned, 2, 48, '{members[2]});
    provision_group(flowing, 3, 72, '{members[3]});
    model.boards[first].silent = 1;
    model.overrun_allowed[first] = 1;
    model.irq_maybe = 6'h30;
    enable_group(first, 1);
    enable_group(realigned, 1);
    enable_group(flowing, 1);
    write(IRQ_ENABLE, 32'h3F);
    ingress_on = 1;

    // the other groups take two members' slots of which one is never
    // written, so they never align and never read
    write(GROUP_CFG + 12'(4 * second), group_value(1, 2, 8, 200));
    enable_group(second, 1);
    model.boards[second].silent = 1;
    for (int g = 0; g < GROUPS; g++)
      if (g != first && g != second && g != realigned && g != flowing) begin
        roam[spread].push_back(g);
        write(GROUP_CFG + 12'(4 * g), group_value(1, 2, 100 + 4 * spread, 1000 + 48 * spread));
        enable_group(g, 1);
        spread = (spread + 1) % 4;
      end
    check_interrupts();

    start = cycle;
    do begin
      clocks(1024);
      all_sending = 1;
      foreach (members[r])
        all_sending &= model.members[members[r].partition][members[r].member].sending;
    end while (!all_sending && cycle - start < k4_cycles(1, 1) * 8);
    if (!all_sending)
      error("the members do not send");
    wait_synced(realigned, k4_cycles(1, 1));
    wait_synced(flowing, k4_cycles(1, 1));

    // an overrun, then a realignment, in mid-traffic
    wait_overrun(first, 0);
    expect_events(64'd1 << first, 0, "after the first overrun");
    resyncs[0] = model.boards[realigned].resyncs;
    stop_before_k4(members[2]);
    clocks(EVENT_SETTLE + ACCESS_SPAN);
    expect_events(64'd1 << first | 64'd1 << realigned, 0, "after an overrun and a realignment");
    check_interrupts();

    // a clear that meets a set, in each register
    meet_clear(first, 24);
    expect_flow(flow_one, 2000);
    for (int r = 0; r < 2; r++) begin
      while (k4_frame(members[r]) < 28 || k4_frame(members[r]) > 30)
        clocks(16);
      move_member(members[r], second, home_slot[r], home_ring[r]);
    end
    settle_overruns(first);
    model.overrun_allowed[second] = 1;
    wait_overrun(second, 0);
    meet_clear(second, 24);
    wait_resync(realigned, resyncs[0], k4_cycles(1, 1));
    expect_flow(flow_two, 2000);

    // presetn alone, with an access in the first cycle after it
    @(negedge pclk);
    assert_presetn();
    model.irq_maybe = 6'h30;
    pclocks(16);
    presetn = 1;
    apb.transfer(0, GROUP_EVENT_HI, 0, 1, word, refused, done);
    model.read_done(GROUP_EVENT_HI, word, refused, 1);
    if (refused || !word[realigned - 32])
      error($sformatf("GROUP_EVENT_HI is %08h with pslverr %0d after presetn", word, refused));
    expect_events(64'd1 << first | 64'd1 << realigned, 64'd1 << second, "after presetn");
    check_interrupts();
    expect_flow(flow_two, 2000);

    // one move per member and K4 multiframe, out of each group in turn
    foreach (moved_k4[r])
      moved_k4[r] = members[r].k4_number();
    for (int round = 0; round <= roam[0].size(); round++) begin
      if (round == roam[0].size())
        model.overrun_allowed[second] = 1;
      moved = 0;
      left = 0;
      start = cycle;
      while (moved != 4'hF) begin
        foreach (members[r])
          if (!moved[r] && members[r].k4_number() > moved_k4[r] && k4_frame(members[r]) >= 28 &&
              k4_frame(members[r]) <= 30) begin
            state = model.members[members[r].partition][members[r].member];
            if (!state.sending)
              error($sformatf("member %0d.%0d does not send before its move", members[r].partition,
                              members[r].member));
            left[state.group] = 1;
            if (round == roam[r].size())
              move_member(members[r], home[r], home_slot[r], home_ring[r]);
            else
              move_member(members[r], roam[r][round], round == 0 ? 100 + 4 * r + members[r].sq : -1,
                          1000 + 48 * r);
            moved_k4[r] = members[r].k4_number();
            moved[r] = 1;
          end
        clocks(16);
        if (cycle - start > k4_cycles(1, 1) * 3) begin
          error($sformatf("round %0d of moves does not finish", round));
          break;
        end
      end
      if (round == 0)
        settle_overruns(second);
      clear_round(left, round);
    end
    if (events_seen_set != '1 || events_seen_clear != '1)
      error($sformatf("GROUP_EVENT bits seen set %016h and seen cleared %016h", events_seen_set, events_seen_clear));

    // rst_n alone in mid-traffic, once both registers hold bits
    resyncs[0] = model.boards[realigned].resyncs;
    resyncs[1] = model.boards[flowing].resyncs;
    wait_resync(realigned, resyncs[0], k4_cycles(1, 1));
    wait_resync(flowing, resyncs[1], k4_cycles(1, 1));
    stop_before_k4(members[2]);
    stop_before_k4(members[3]);
    clocks(EVENT_SETTLE + ACCESS_SPAN);
    expect_events(64'd1 << realigned | 64'd1 << flowing, 64'd1 << second, "before rst_n");
    #(real'($urandom_range(80)) / 10.0);
    assert_rst_n();
    #(16.0 * period_ns);
    rst_n = 1;
    @(negedge pclk);
    apb.transfer(0, GROUP_EVENT_LO, 0, 1, word, refused, done);
    model.read_done(GROUP_EVENT_LO, word, refused, 1);
    wait_ready();
    expect_events(0, 0, "after rst_n");
    check(GROUP_COUNT + 12'(4 * realigned));
    check_interrupts();

    // members lock again, stop, and set both registers for the two resets
    set_partitions(1, 1, 1, 1);
    provision_group(realigned, 2, 48, '{members[2]});
    provision_group(flowing, 3, 72, '{members[3]});
    enable_group(realigned, 1);
    enable_group(flowing, 1);
    start = cycle;
    do begin
      clocks(1024);
      all_sending = 1;
      for (int r = 2; r < 4; r++)
        all_sending &= model.members[members[r].partition][members[r].member].sending;
    end while (!all_sending && cycle - start < k4_cycles(1, 1) * 8);
    if (!all_sending)
      error("the members do not send after rst_n");
    for (int r = 2; r < 4; r++) begin
      select(members[r].partition, members[r].member);
      write(MEMBER_CFG, model.members[members[r].partition][members[r].member].config_value());
    end
    clocks(EVENT_SETTLE + ACCESS_SPAN);
    expect_events(64'd1 << realigned | 64'd1 << flowing, 0, "before both resets");
    @(negedge pclk);
    assert_rst_n();
    assert_presetn();
    fork
      begin
        #(16.0 * period_ns);
        rst_n = 1;
      end
      pclocks(16);
    join
    presetn = 1;
    apb.transfer(0, GROUP_EVENT_HI, 0, 1, word, refused, done);
    model.read_done(GROUP_EVENT_HI, word, refused, 1);
    wait_ready();
    expect_events(0, 0, "after both resets");
    check(GROUP_COUNT + 12'(4 * flowing));
    check_interrupts();
  endtask

  // Hand-over of order table slots and rings. Group owner (four VC-11
  // members on tributaries 0 and 1, eight at 32 bits, so that a chunk fills
  // the egress FIFO) and group neighbour (two members on tributaries 2 and 3)
  // flow with egr_ready high about one cycle in four. The two members of
  // group taker, on tributaries 2 and 3, name the owner's slots and rings
  // and send while their group is disabled. In each round the owner is
  // disabled 0 to 11 cycles after its most delayed member completes a word,
  // egress is held from the cycle after the write, and once the owner reads
  // ACTIVE as zero the taker gets its slots and rings. Egress is released
  // 3,000 cycles later. Every later word of the owner must be its own
  // payload and must leave among the words that the egress FIFO held. Then
  // the taker is disabled and the owner enabled again.
  task automatic test_handover();
    int turns = WORD_BITS == 32 ? 4 : 2;
    int size = WORD_BITS == 32 ? 8 : 4;
    int unsigned seeds[3];
    vcat_member_stream owners[$];
    vcat_member_stream neighbours[$];
    vcat_member_stream takers[$];
    vcat_member_stream slowest;
    vcat_member_stream all[$];
    int owner = 21;
    int taker = 50;
    int neighbour = 9;
    int owner_slot = 40;
    int owner_ring = 480;
    int members[2][4] = '{'{6, 45, 19, 71}, '{2, 60, 33, 80}};
    int groups[$];
    int rounds = 24;
    int tries;
    int at_once = 0;
    int let_go = 0;
    bit released;
    longint newest;
    longint released_at;
    bit [31:0] value;

    foreach (seeds[i])
      seeds[i] = $urandom;
    groups = '{owner, neighbour};
    cycle_limit = k4_cycles(1, turns) * 7 + longint'(rounds) * 12_000;
    power_on();
    set_partitions(1, 1, 1, 1);

    // The slowest member of the owner completes its words half a word after
    // the owner's other members and the neighbour's, so that its word starts
    // a visit of its own in which the owner's chunk check passes, and the
    // offsets of the disable move its arrival across that visit.
    for (int k = 0; k < size; k++)
      owners.push_back(add_stream(k % 2, members[k % 2][k / 2], 1, seeds[0], k, 32 + 7,
                                  k == size - 1 ? delay_bytes(1, 3) :
                                                  delay_bytes(1, $urandom_range(2)) - WORD_BYTES / 2));
    slowest = owners[size - 1];
    for (int p = 2; p < PARTITIONS; p++) begin
      neighbours.push_back(add_stream(p, 14 + 13 * (p - 2), 1, seeds[1], p - 2, 32 + 7,
                                      delay_bytes(1, 3) - WORD_BYTES / 2));
      takers.push_back(add_stream(p, 53 + 13 * (p - 2), 1, seeds[2], p - 2, 32 + 7,
                                  delay_bytes(1, $urandom_range(2))));
      while (round[p].size() < turns)
        add_idle(p);
    end
    provision_group(owner, owner_slot, owner_ring, owners);
    provision_group(neighbour, 60, 2000, neighbours);
    provision_group(taker, owner_slot, owner_ring, takers);
    enable_group(owner, 1);
    enable_group(neighbour, 1);
    write(IRQ_ENABLE, 32'h3F);
    ingress_on = 1;

    wait_synced(owner, k4_cycles(1, turns) * 7);
    wait_synced(neighbour, k4_cycles(1, turns));
    all = owners;
    foreach (neighbours[i])
      all.push_back(neighbours[i]);
    foreach (takers[i])
      all.push_back(takers[i]);
    foreach (all[i])
      check_member(all[i]);
    expect_flow(groups, 2000);
    check_counts(owner, 0);
    check_counts(neighbour, 0);

    // The taker overruns while egress is held. Ready is drawn for blocks of
    // eight cycles, so that words often wait in the egress FIFO when a
    // disable lands.
    model.overrun_allowed[taker] = 1;
    model.irq_maybe = 6'h30;
    ready_percent = 25;
    ready_block = 8;
    expect_flow(groups, 2000);

    for (int r = 0; r < rounds; r++) begin
      newest = slowest.last_word;
      while (slowest.last_word == newest)
        @(negedge clk);
      clocks(r % 12);
      enable_group(owner, 0);
      ready_forced_low = 1;

      // The neighbour pauses while the taker aligns. A chunk check of its
      // own that passed with a chunk still waiting for credit would hold the
      // scheduler until egress moves. The pause spans whole periods of the
      // word pattern, which keeps the neighbour's words in their phase.
      fork
        pause_group(neighbour, longint'(frame_bytes(1)) * WORD_BYTES / 4 * turns * pace);
      join_none

      // a chunk of the owner that waits for credit keeps ACTIVE set, so
      // egress is let go for it and held again
      tries = 0;
      released = 0;
      do begin
        read(GROUP_CTRL + 12'(4 * owner), value);
        if (++tries == 4) begin
          ready_forced_low = 0;
          released = 1;
        end
        if (tries > 100) begin
          error($sformatf("group %0d stays active after its disable", owner));
          break;
        end
      end while (value[8]);
      if (released) begin
        ready_forced_low = 1;
        check(GROUP_CTRL + 12'(4 * owner));
        let_go++;
      end else if (tries == 1)
        at_once++;

      // the taker aligns on the owner's slots and writes its rings
      write(GROUP_CFG + 12'(4 * taker), group_value(1, 2, owner_slot, owner_ring));
      enable_group(taker, 1);
      clocks(3000);
      released_at = egress_words;
      ready_forced_low = 0;
      clocks(400);
      if (last_egress[owner] > released_at + EGRESS_FIFO_WORDS)
        error($sformatf("group %0d sent word %0d of egress after the release, which only holds the FIFO's %0d words",
                        owner, last_egress[owner] - released_at, EGRESS_FIFO_WORDS));
      model.boards[owner].finish();

      // the taker may realign once more after its overrun in the hold
      newest = cycle;
      while (!model.boards[taker].synced) begin
        if (cycle - newest > k4_cycles(1, turns) / 8) begin
          error($sformatf("group %0d delivered nothing on the rings it took", taker));
          break;
        end
        clocks(32);
      end

      // and hands them back
      ready_percent = 100;
      enable_group(taker, 0);
      drain_group(taker);
      enable_group(owner, 1);
      wait_synced(owner, k4_cycles(1, turns) / 8);
      ready_percent = 25;
      expect_flow(groups, 500);
    end

    note($sformatf("%0d of %0d disables read ACTIVE as zero at once, %0d waited for egress", at_once, rounds, let_go));
    ready_percent = 100;
    expect_flow(groups, 1000);
    settle_overruns(taker);
    check_counts(owner, 0);
    check_counts(neighbour, 0);
    foreach (all[i])
      check_member(all[i]);
    model.irq_status[IRQ_OVERRUN] = 1;
    model.irq_status[IRQ_REALIGN] = 1;
    model.irq_maybe = 0;
    check_interrupts();
  endtask

  // The members of a group skip their turns for a span of cycles. Both ends
  // fall on a rising edge, away from the ingress turns at the falling edge,
  // so a span of whole rounds skips exactly that many turns of each member.
  task automatic pause_group(int group, longint span);
    vcat_member_stream members[$] = model.boards[group].members;
    @(posedge clk);
    foreach (members[i])
      members[i].pause_after = members[i].last_word;
    repeat (span)
      @(posedge clk);
    resume_members(group);
  endtask

  // REALIGNS of one group with several realignments waiting. Group 59 has
  // four VC-11 members, one on each tributary, and four groups below it
  // have one member each, one on each tributary. First the members of group
  // 59 alone miss a V5. Then a second set of four members, locked but
  // disabled until now, takes their place in group 59, and on every
  // tributary the low group's member misses a V5 six cycles before the
  // member of group 59 after it. The four invalidates of group 59 then wait
  // while the alarm counter writes back the low groups one at a time. Both
  // times REALIGNS of group 59 must rise by four.
  task automatic test_realign_count();
    int unsigned seeds[5];
    vcat_member_stream lows[$];
    vcat_member_stream highs[$];
    vcat_member_stream firsts[$];
    vcat_member_stream both[$];
    vcat_member_stream all[$];
    int high = 59;
    int low_groups[4] = '{4, 17, 28, 42};
    int groups[$];
    int resyncs;

    foreach (seeds[i])
      seeds[i] = $urandom;
    cycle_limit = k4_cycles(1, 3) * 8;
    power_on();
    set_partitions(1, 1, 1, 1);

    // every tributary serves the low member, then the two members of group 59
    for (int p = 0; p < PARTITIONS; p++) begin
      lows.push_back(add_stream(p, 8 + 21 * p, 1, seeds[p], 0, 32 + 5, 0));
      highs.push_back(add_stream(p, 77 - 19 * p, 1, seeds[4], p, 32 + 5, 0));
      firsts.push_back(add_stream(p, 30 + 17 * p, 1, seeds[4], p, 32 + 5, 0));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      provision_group(low_groups[p], 10 + p, 100 + ring_words(1) * p, '{lows[p]});
      groups.push_back(low_groups[p]);
    end
    provision_group(high, 20, 400, firsts);
    foreach (highs[k])
      provision_member(highs[k], high, k, 20 + k, 400 + ring_words(1) * k, 0);
    groups.push_back(high);
    all = lows;
    foreach (highs[i])
      all.push_back(highs[i]);
    foreach (firsts[i])
      all.push_back(firsts[i]);
    foreach (groups[g])
      enable_group(groups[g], 1);
    write(IRQ_ENABLE, 32'h3F);
    ingress_on = 1;

    foreach (groups[g])
      wait_synced(groups[g], k4_cycles(1, 3) * 7);
    foreach (all[i])
      check_member(all[i]);
    expect_flow(groups, 2000);
    foreach (groups[g])
      check_counts(groups[g], 0);

    // the stops of group 59 alone
    stop_by_framing(firsts, groups, high);

    // the second set, which carries the same payload, sends from the next K4
    // multiframe on; the first set is disabled before it locks again
    resyncs = model.boards[high].resyncs;
    foreach (firsts[k]) begin
      select(firsts[k].partition, firsts[k].member);
      write(MEMBER_CFG, model.members[firsts[k].partition][firsts[k].member].config_value() & ~32'd1);
      select(highs[k].partition, highs[k].member);
      write(MEMBER_CFG, model.members[highs[k].partition][highs[k].member].config_value() | 32'd1);
    end
    model.group_members[high] = highs;
    model.boards[high].members = highs;
    wait_resync(high, resyncs, k4_cycles(1, 3) * 2);
    expect_flow(groups, 2000);

    // the low groups' stops, and those of group 59 six cycles later
    both = lows;
    foreach (highs[i])
      both.push_back(highs[i]);
    stop_by_framing(both, groups, high);
    foreach (all[i])
      check_member(all[i]);
  endtask

  // every stream misses its next V5; REALIGNS of group high must rise by
  // the number of its members among the streams
  task automatic stop_by_framing(vcat_member_stream streams[$], int groups[$], int high);
    bit [31:0] earlier;
    bit [31:0] later;
    int stops = 0;
    vcat_member_stream first = streams[0];

    // the streams are in phase, so all of them are away from a V5 here
    while (first.index % frame_bytes(first.vc11) < 8 || first.index % frame_bytes(first.vc11) > 90)
      @(negedge clk);
    read(GROUP_COUNT + 12'(4 * high), earlier, 0);
    foreach (streams[i]) begin
      streams[i].drop_v5 = 1;
      if (model.members[streams[i].partition][streams[i].member].group == high)
        stops++;
    end
    while (streams[streams.size() - 1].drop_v5)
      @(negedge clk);
    clocks(EVENT_SETTLE + ACCESS_SPAN);
    read(GROUP_COUNT + 12'(4 * high), later, 0);
    if (later[31:16] - earlier[31:16] != 16'(stops))
      error($sformatf("group %0d REALIGNS rose by %0d for %0d stops of its members", high,
                      16'(later[31:16] - earlier[31:16]), stops));
    foreach (groups[g])
      check_counts(groups[g], 0);
    check_interrupts();
    clear_interrupts();
    check_interrupts();
  endtask
