module quinoa_vcat_tb;

  import vcat_tb_pkg::*;

  // clocks and resets
  real period_ns = 8.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at 20 ns with an offset, so its edges walk against clk
  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  // ports
  logic [7:0] ing_data[PARTITIONS];
  logic [6:0] ing_member[PARTITIONS];
  logic ing_v5[PARTITIONS];
  logic ing_k4[PARTITIONS];
  logic ing_valid[PARTITIONS];
  logic [31:0] egr_data;
  logic [5:0] egr_group;
  logic egr_valid;
  logic egr_ready = 0;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;

  initial
    for (int p = 0; p < PARTITIONS; p++) begin
      ing_data[p] = 0;
      ing_member[p] = 0;
      ing_v5[p] = 0;
      ing_k4[p] = 0;
      ing_valid[p] = 0;
    end

  quinoa_vcat dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ing0_data   (ing_data[0]),
    .ing0_member (ing_member[0]),
    .ing0_v5     (ing_v5[0]),
    .ing0_k4     (ing_k4[0]),
    .ing0_valid  (ing_valid[0]),
    .ing1_data   (ing_data[1]),
    .ing1_member (ing_member[1]),
    .ing1_v5     (ing_v5[1]),
    .ing1_k4     (ing_k4[1]),
    .ing1_valid  (ing_valid[1]),
    .ing2_data   (ing_data[2]),
    .ing2_member (ing_member[2]),
    .ing2_v5     (ing_v5[2]),
    .ing2_k4     (ing_k4[2]),
    .ing2_valid  (ing_valid[2]),
    .ing3_data   (ing_data[3]),
    .ing3_member (ing_member[3]),
    .ing3_v5     (ing_v5[3]),
    .ing3_k4     (ing_k4[3]),
    .ing3_valid  (ing_valid[3]),
    .egr_data    (egr_data),
    .egr_group   (egr_group),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  vcat_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  vcat_ref_model model = new();

  longint cycle = 0;
  longint cycle_limit = 2_000_000;

  // ingress schedule: each tributary serves its round of streams, one byte
  // every pace cycles; a null entry is an idle turn
  vcat_member_stream round[PARTITIONS][$];
  bit ingress_on = 0;
  int pace = 6;
  int countdown[PARTITIONS] = '{0, 0, 0, 0};
  int turn[PARTITIONS] = '{0, 0, 0, 0};
  longint ingress_bytes = 0;

  // latest rise of irq, in clk cycles
  bit irq_high = 0;
  longint irq_rise = -1;
  int irq_rises = 0;

  always @(negedge clk) begin
    logic [7:0] data;
    logic v5;
    logic k4;
    vcat_member_stream stream;

    cycle++;
    model.now = cycle;
    if (irq === 1'b1 && !irq_high) begin
      irq_rise = cycle;
      irq_rises++;
    end
    irq_high = irq === 1'b1;
    if (cycle > cycle_limit) begin
      error($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_run();
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      ing_valid[p] = 0;
      ing_v5[p] = 0;
      ing_k4[p] = 0;
      // bytes go on while rst_n is low and wait from its release to READY
      if (ingress_on && round[p].size() > 0 && (!rst_n || model.ready)) begin
        if (countdown[p] > 0)
          countdown[p]--;
        else begin
          countdown[p] = pace - 1;
          stream = round[p][turn[p]];
          turn[p] = (turn[p] + 1) % round[p].size();
          if (stream != null && !stream.paused()) begin
            stream.next(data, v5, k4);
            ing_data[p] = data;
            ing_member[p] = 7'(stream.member);
            ing_v5[p] = v5;
            ing_k4[p] = k4;
            ing_valid[p] = 1;
            if (rst_n && model.ready) begin
              model.accept_byte(p, stream.member, data, v5, k4);
              ingress_bytes++;
            end
          end
        end
      end
    end
  end

  // egress sink: ready is decided at the falling edge for the next rising
  // edge, drawn once per block of ready_block cycles, and a word is taken
  // where valid and ready meet
  int ready_percent = 100;
  int ready_block = 1;
  bit ready_drawn = 1;
  bit ready_forced_low = 0;
  bit reset_acted = 0;
  int reset_edges = 0;
  bit holding = 0;
  logic [31:0] held_data = 0;
  logic [5:0] held_group = 0;
  longint egress_words = 0;

  // the count of egress words when each group's latest word left
  longint last_egress[GROUPS];

  // a stall armed for a group starts when its word at the head of egress
  // lies inside a chunk, or starts at byte stall_position of its stream
  bit stall_armed = 0;
  int stall_group = 0;
  longint stall_position = -1;

  always @(negedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3)
      reset_acted = 1;

    if (reset_edges > 0) begin
      holding = 0;
      egr_ready = !ready_forced_low;
      // two synchronizer stages pass before the reset acts
      if (reset_edges >= 3 && egr_valid !== 1'b0)
        error("egr_valid is not low while rst_n is low");
    end else if (reset_acted) begin
      if ($isunknown(egr_valid))
        error("egr_valid is unknown");
      if (holding && (egr_valid !== 1'b1 || egr_data !== held_data || egr_group !== held_group))
        error($sformatf("egress word %08h of group %0d changed before it was taken", held_data, held_group));
      if (stall_armed && egr_valid === 1'b1 && egr_group === 6'(stall_group) && model.boards[stall_group].synced &&
          (stall_position < 0 ? model.boards[stall_group].position % model.boards[stall_group].chunk_bytes() != 0 :
                                model.boards[stall_group].position == stall_position)) begin
        ready_forced_low = 1;
        stall_armed = 0;
      end
      if (!ready_forced_low && cycle % ready_block == 0)
        ready_drawn = $urandom_range(99) < ready_percent;
      egr_ready = !ready_forced_low && ready_drawn;
      if (egr_valid === 1'b1 && egr_ready) begin
        egress_words++;
        if ($isunknown(egr_group))
          error("egr_group is unknown");
        else begin
          last_egress[egr_group] = egress_words;
          model.boards[egr_group].check(egr_data);
        end
      end
      holding = egr_valid === 1'b1 && !egr_ready;
      held_data = egr_data;
      held_group = egr_group;
    end
  end

  // waiting

  task automatic clocks(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclocks(int count);
    repeat (count) @(negedge pclk);
  endtask

  function automatic longint k4_cycles(bit vc11, int turns);
    return longint'(32) * frame_bytes(vc11) * pace * turns;
  endfunction

  // cycles in which a member of a round of turns completes a word
  function automatic longint word_cycles(bit vc11, int turns);
    return longint'(WORD_BYTES) * frame_bytes(vc11) * pace * turns / payload_bytes(vc11);
  endfunction

  task automatic wait_k4(vcat_member_stream stream, longint k4);
    while (stream.k4_number() < k4)
      clocks(16);
  endtask

  // register access through the model

  task automatic write_register(bit [11:0] address, bit [31:0] data, output bit refused);
    bit [31:0] unused;
    bit done;
    apb.transfer(1, address, data, 0, unused, refused, done);
    if (!done)
      error($sformatf("write %03h abandoned", address));
    else
      model.write_done(address, data, refused);
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data);
    bit refused;
    write_register(address, data, refused);
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] data, input bit exact = 1);
    bit refused;
    bit done;
    apb.transfer(0, address, 0, 0, data, refused, done);
    if (!done)
      error($sformatf("read %03h abandoned", address));
    else
      model.read_done(address, data, refused, exact);
  endtask

  task automatic check(bit [11:0] address);
    bit [31:0] unused;
    read(address, unused);
  endtask

  task automatic select(int partition, int member);
    bit [9:0] value = {2'(partition), 1'b0, 7'(member)};
    if (model.member_select != value)
      write(MEMBER_SEL, {22'd0, value});
  endtask

  task automatic check_member(vcat_member_stream stream);
    select(stream.partition, stream.member);
    check(MEMBER_STATUS);
    check(MEMBER_COUNT);
  endtask

  // every member of a partition, with or without traffic
  task automatic check_partition(int partition);
    for (int m = 0; m < members_of(model.part_vc11[partition]); m++) begin
      select(partition, m);
      check(MEMBER_STATUS);
      check(MEMBER_COUNT);
    end
  endtask

  task automatic check_groups();
    for (int g = 0; g < GROUPS; g++) begin
      check(GROUP_CTRL + 12'(4 * g));
      check(GROUP_COUNT + 12'(4 * g));
    end
  endtask

  // the second transfer starts in the cycle after the first one completes
  task automatic back_to_back(bit first_write, bit [11:0] first_address, bit [31:0] first_data, bit second_write,
                              bit [11:0] second_address, bit [31:0] second_data);
    bit [31:0] value;
    bit refused;
    bit done;
    apb.chained = 1;
    apb.transfer(first_write, first_address, first_data, 0, value, refused, done);
    apb.chained = 0;
    if (first_write)
      model.write_done(first_address, first_data, refused);
    else
      model.read_done(first_address, value, refused, 1);
    apb.transfer(second_write, second_address, second_data, 1, value, refused, done);
    if (!done)
      error($sformatf("transfer %03h after %03h abandoned", second_address, first_address));
    else if (second_write)
      model.write_done(second_address, second_data, refused);
    else
      model.read_done(second_address, value, refused, 1);
  endtask

  task automatic expect_sending(vcat_member_stream stream, bit sending);
    bit [31:0] value;
    select(stream.partition, stream.member);
    read(MEMBER_STATUS, value);
    if (value[4] != sending)
      error($sformatf("member %0d.%0d SENDING is %0d, expected %0d", stream.partition, stream.member, value[4], sending));
  endtask

  // interrupt state at a quiet time
  task automatic check_interrupts();
    bit [31:0] value;
    read(IRQ_STATUS, value);
    check(IRQ_ENABLE);
    check(GROUP_EVENT_LO);
    check(GROUP_EVENT_HI);
    if (irq !== |(value[5:0] & model.irq_enable))
      error($sformatf("irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, value[5:0], model.irq_enable));
  endtask

  task automatic clear_interrupts();
    write(IRQ_STATUS, 32'h3F);
    model.irq_maybe = 0;
  endtask

  // STATUS is refused while the clk domain clears its memories
  task automatic wait_ready();
    bit [31:0] value;
    bit refused;
    bit done;
    int tries = 0;
    forever begin
      apb.transfer(0, STATUS, 0, 0, value, refused, done);
      if (done && !refused) begin
        if (value !== {26'd0, WORD_BITS == 64 ? 2'd2 : 2'd1, 3'd0, 1'b1})
          error($sformatf("STATUS is %08h when ready", value));
        break;
      end
      if (done && value !== 0)
        error($sformatf("refused STATUS read returned %08h", value));
      if (++tries > 200) begin
        error("READY did not rise");
        break;
      end
    end
    model.ready = 1;
  endtask

  task automatic assert_rst_n();
    rst_n = 0;
    model.clk_reset();
  endtask

  task automatic assert_presetn();
    presetn = 0;
    model.pclk_reset();
  endtask

  // both resets from the start of the run, then the identity checks
  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    model.clk_reset();
    model.pclk_reset();
    clocks(20);
    pclocks(18);
    presetn = 1;
    clocks(5);
    rst_n = 1;
    wait_ready();
    check(ID);
    check(STATUS);
    check_interrupts();

    // provisioning rows come out of the memory clearing as zero
    for (int p = 0; p < PARTITIONS; p++) begin
      select(p, 62 - 20 * p);
      check(MEMBER_CFG);
      check(MEMBER_LOC);
    end
  endtask

  // provisioning

  function automatic vcat_member_stream add_stream(int partition, int member, bit vc11, int unsigned seed, int sq,
                                                   longint first_k4, longint delay);
    vcat_member_stream stream = new(partition, member, vc11, seed, sq, 3'($urandom_range(7, 1)), first_k4, delay);
    round[partition].push_back(stream);
    return stream;
  endfunction

  task automatic add_idle(int partition);
    round[partition].push_back(null);
  endtask

  task automatic provision_member(vcat_member_stream stream, int group, int sq, int slot, int ring, bit enable);
    select(stream.partition, stream.member);
    write(MEMBER_LOC, {3'd0, 13'(ring), 7'd0, 9'(slot)});
    write(MEMBER_CFG, {10'd0, 6'(sq), 2'd0, 6'(group), 7'd0, enable});
  endtask

  function automatic bit [31:0] group_value(bit vc11, int size, int slot_base, int ring_base);
    return {2'd0, 13'(ring_base), 9'(slot_base), 1'b0, 6'(size - 1), vc11};
  endfunction

  // group g with its members in SQ order; the enable is a separate step
  task automatic provision_group(int group, int slot_base, int ring_base, vcat_member_stream streams[$]);
    bit vc11 = streams[0].vc11;
    model.group_members[group] = streams;
    model.group_seed[group] = streams[0].seed;
    write(GROUP_CFG + 12'(4 * group), group_value(vc11, streams.size(), slot_base, ring_base));
    foreach (streams[k])
      provision_member(streams[k], group, k, slot_base + k, ring_base + ring_words(vc11) * k, 1);
  endtask

  task automatic enable_group(int group, bit enable);
    write(GROUP_CTRL + 12'(4 * group), {31'd0, enable});
  endtask

  // after a disable: ACTIVE falls, the tail drains, the stream ends on a chunk
  task automatic drain_group(int group);
    bit [31:0] value;
    int tries = 0;
    do begin
      read(GROUP_CTRL + 12'(4 * group), value);
      if (++tries > 100) begin
        error($sformatf("group %0d stays active after its disable", group));
        break;
      end
    end while (value[8]);
    clocks(64);
    model.boards[group].finish();
    check(GROUP_CTRL + 12'(4 * group));
  endtask

  task automatic set_partitions(bit vc11_0, bit vc11_1, bit vc11_2, bit vc11_3);
    write(PART_CFG + 12'h0, {31'd0, vc11_0});
    write(PART_CFG + 12'h4, {31'd0, vc11_1});
    write(PART_CFG + 12'h8, {31'd0, vc11_2});
    write(PART_CFG + 12'hC, {31'd0, vc11_3});
  endtask

  // egress checks

  task automatic wait_synced(int group, longint limit);
    longint start = cycle;
    while (!model.boards[group].synced) begin
      if (cycle - start > limit) begin
        error($sformatf("group %0d delivered no matching chunk in %0d cycles", group, limit));
        return;
      end
      clocks(32);
    end
    model.boards[group].resync_allowed = 0;
  endtask

  // a realignment shows as a jump to a later chunk
  task automatic wait_resync(int group, int resyncs_before, longint limit);
    longint start = cycle;
    while (model.boards[group].resyncs <= resyncs_before || !model.boards[group].synced) begin
      if (cycle - start > limit) begin
        error($sformatf("group %0d did not resume after its realignment in %0d cycles", group, limit));
        return;
      end
      clocks(32);
    end
    model.boards[group].resync_allowed = 0;
  endtask

  // egress keeps pace: every group delivers and stays within its ring of the
  // slowest member
  task automatic expect_flow(int groups[$], longint span);
    longint earlier[$];
    longint resyncs[$];
    vcat_scoreboard board;
    foreach (groups[i]) begin
      earlier.push_back(model.boards[groups[i]].words);
      resyncs.push_back(model.boards[groups[i]].resyncs);
    end
    clocks(span);
    foreach (groups[i]) begin
      board = model.boards[groups[i]];
      if (board.words == earlier[i])
        error($sformatf("group %0d delivered nothing in %0d cycles", groups[i], span));
      else if (!board.synced)
        error($sformatf("group %0d is not in step with its payload", groups[i]));
      else if (board.lag() > ring_words(board.vc11))
        error($sformatf("group %0d lags its slowest member by %0d words", groups[i], board.lag()));
      if (board.resyncs != resyncs[i])
        error($sformatf("group %0d jumped %0d times in a steady span", groups[i], board.resyncs - resyncs[i]));
    end
  endtask

  // Stop the scheduler at a given word of a chunk of the group, with no later
  // chunk that could pass its check. The members pause after the word of that
  // chunk, and egr_ready falls as many egress words before it as the egress
  // FIFO holds.
  task automatic stall_scheduler(int group, int word, output longint chunk);
    vcat_scoreboard board = model.boards[group];
    int chunk_words = board.chunk_bytes() / 4;
    int head = ((word - EGRESS_FIFO_WORDS) % chunk_words + chunk_words) % chunk_words;
    int ahead = (head + EGRESS_FIFO_WORDS) / chunk_words;
    bit paused;

    chunk = board.newest_word() + ahead + 2;
    foreach (board.members[i])
      board.members[i].pause_after = chunk;
    stall_group = group;
    stall_position = (chunk - ahead) * board.chunk_bytes() + 4 * head;
    stall_armed = 1;
    wait (ready_forced_low);
    stall_position = -1;
    do begin
      clocks(16);
      paused = 1;
      foreach (board.members[i])
        paused &= board.members[i].paused();
    end while (!paused);
    clocks(64);
  endtask

  task automatic resume_members(int group);
    foreach (model.boards[group].members[i])
      model.boards[group].members[i].pause_after = -1;
  endtask

  // GROUP_CTRL bits that the model leaves open; -1 skips a bit
  task automatic expect_control(int group, int enable, int active, int aligned);
    bit [31:0] value;
    read(GROUP_CTRL + 12'(4 * group), value);
    if (enable >= 0 && value[0] != enable[0] || active >= 0 && value[8] != active[0] ||
        aligned >= 0 && value[9] != aligned[0])
      error($sformatf("group %0d GROUP_CTRL is %08h, expected ENABLE %0d, ACTIVE %0d, ALIGNED %0d", group, value,
                      enable, active, aligned));
  endtask

  task automatic check_counts(int group, int overruns);
    bit [31:0] value;
    read(GROUP_COUNT + 12'(4 * group), value, 0);
    if (value[15:0] != 16'(overruns) || value[31:16] != 16'(model.invalidates[group] + overruns))
      error($sformatf("group %0d counts %0d overruns and %0d realigns, expected %0d and %0d", group, value[15:0],
                      value[31:16], overruns, model.invalidates[group] + overruns));
  endtask

  // final verdict

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE  %s: %0d cycles, %0d egress words, %0d APB transfers, longest wait %0d pclk", test_name, cycle,
             egress_words, apb.transfers, apb.longest);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("bench failed");
    end
    $finish;
  endtask

`include "vcat_tb_tests.svh"

  int seed = 1;
  string name = "workload";

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    case (name)
      "workload": test_workload();
      "mfi_wrap": test_mfi_wrap();
      "bringup": test_bringup();
      "lom_reset": test_lom_reset();
      "resets": test_resets();
      "half_range": test_half_range();
      "stalled_chunk": test_stalled_chunk();
      "alignment": test_alignment();
      "largest_group": test_largest_group();
      "group_events": test_group_events();
      "handover": test_handover();
      "realign_count": test_realign_count();
      default: error($sformatf("no test named %s", name));
    endcase
    finish_run();
  end

endmodule
