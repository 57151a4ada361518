diff -ruN a/designs/quinoa_vcat.json b/designs/quinoa_vcat.json
--- a/designs/quinoa_vcat.json
+++ b/designs/quinoa_vcat.json
@@ -75,7 +75,8 @@
       "+test=resets +seed=5",
       "+test=half_range +seed=6",
       "+test=stalled_chunk +seed=7",
-      "+test=alignment +seed=8"
+      "+test=alignment +seed=8",
+      "+test=group_events +seed=10 +event_meeting"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/quinoa_vcat_tb.sv b/tb/quinoa_vcat_tb.sv
--- a/tb/quinoa_vcat_tb.sv
+++ b/tb/quinoa_vcat_tb.sv
@@ -125,6 +125,11 @@
   int turn[PARTITIONS] = '{0, 0, 0, 0};
   longint ingress_bytes = 0;
 
+  // latest rise of irq, in clk cycles
+  bit irq_high = 0;
+  longint irq_rise = -1;
+  int irq_rises = 0;
+
   always @(negedge clk) begin
     logic [7:0] data;
     logic v5;
@@ -132,6 +137,12 @@
     vcat_member_stream stream;
 
     cycle++;
+    model.now = cycle;
+    if (irq === 1'b1 && !irq_high) begin
+      irq_rise = cycle;
+      irq_rises++;
+    end
+    irq_high = irq === 1'b1;
     if (cycle > cycle_limit) begin
       error($sformatf("watchdog: %0d cycles", cycle_limit));
       finish_run();
@@ -338,6 +349,8 @@
     bit [31:0] value;
     read(IRQ_STATUS, value);
     check(IRQ_ENABLE);
+    check(GROUP_EVENT_LO);
+    check(GROUP_EVENT_HI);
     if (irq !== |(value[5:0] & model.irq_enable))
       error($sformatf("irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, value[5:0], model.irq_enable));
   endtask
@@ -602,6 +615,7 @@
       "stalled_chunk": test_stalled_chunk();
       "alignment": test_alignment();
       "largest_group": test_largest_group();
+      "group_events": test_group_events();
       default: error($sformatf("no test named %s", name));
     endcase
     finish_run();
diff -ruN a/tb/vcat_ref_model.svh b/tb/vcat_ref_model.svh
--- a/tb/vcat_ref_model.svh
+++ b/tb/vcat_ref_model.svh
@@ -11,6 +11,7 @@
   int group_active[GROUPS];  // 0, 1, or 2 while it may still be falling
   int invalidates[GROUPS];
   bit overrun_allowed[GROUPS];
+  int overruns[GROUPS];
   vcat_member_stream group_members[GROUPS][$];
   int unsigned group_seed[GROUPS];
   vcat_scoreboard boards[GROUPS];
@@ -20,6 +21,20 @@
   bit [5:0] irq_maybe;
   bit [5:0] irq_enable;
 
+  // group event bits: a rise that the model predicts lands by its deadline,
+  // and a bit that a clear may have met stays unknown until a read after the
+  // deadline shows it
+  bit [63:0] group_event;
+  bit [63:0] event_unknown;
+  bit [63:0] event_pending;
+  longint event_until[GROUPS];
+  longint now;
+
+  // A GROUP_COUNT read that started after the last clear of a bit gives a
+  // base. A later read with other counts proves a rise after that clear.
+  bit [31:0] count_base[GROUPS];
+  bit [63:0] count_known;
+
   // member status and count reads are compared while this is set
   bit check_members;
 
@@ -33,6 +48,7 @@
     irq_maybe = 0;
     irq_enable = 0;
     check_members = 1;
+    now = 0;
     clk_reset();
   endfunction
 
@@ -53,11 +69,18 @@
       group_active[g] = 0;
       invalidates[g] = 0;
       overrun_allowed[g] = 0;
+      overruns[g] = 0;
       boards[g].open = 0;
       boards[g].synced = 0;
       boards[g].silent = 0;
       boards[g].candidates.delete();
     end
+    group_event = 0;
+    event_unknown = 0;
+    event_pending = 0;
+    count_known = '1;
+    foreach (count_base[g])
+      count_base[g] = 0;
   endfunction
 
   function void pclk_reset();
@@ -66,6 +89,77 @@
     irq_enable = 0;
   endfunction
 
+  // a count rise of group g, from an event that the model has just seen
+  function void note_event(int g);
+    event_pending[g] = 1;
+    event_until[g] = now + EVENT_SETTLE;
+  endfunction
+
+  // rises that surely landed before a given cycle
+  function void settle_events(longint limit);
+    for (int g = 0; g < GROUPS; g++)
+      if (event_pending[g] && event_until[g] < limit) begin
+        event_pending[g] = 0;
+        group_event[g] = 1;
+        event_unknown[g] = 0;
+      end
+  endfunction
+
+  // bits that a read cannot predict: an overrun may come at any time, and a
+  // pending rise may land on either side of the read
+  function bit [63:0] events_open();
+    bit [63:0] unsure = event_unknown | event_pending;
+    for (int g = 0; g < GROUPS; g++)
+      unsure[g] |= overrun_allowed[g];
+    return unsure;
+  endfunction
+
+  // a W1C write completed now; its clear landed somewhere in the transfer
+  function void clear_events(bit [63:0] written);
+    bit [63:0] unsure;
+    settle_events(now - ACCESS_SPAN);
+    unsure = events_open() & written;
+    for (int g = 0; g < GROUPS; g++)
+      if (unsure[g] && !event_pending[g])
+        event_until[g] = now;
+    group_event &= ~written;
+    event_unknown = (event_unknown & ~written) | unsure;
+    event_pending &= ~written;
+    count_known &= ~written;
+  endfunction
+
+  // an overrunning group that has stopped leaves its bit to the next read
+  function void overruns_over(int g);
+    overrun_allowed[g] = 0;
+    if (!group_event[g]) begin
+      event_unknown[g] = 1;
+      event_until[g] = now;
+    end
+  endfunction
+
+  // what a read that ended OKAY tells about the group event bits
+  function void learn_events(bit [11:0] a, bit [31:0] data);
+    int g;
+    if (a == GROUP_EVENT_LO || a == GROUP_EVENT_HI)
+      for (int b = 0; b < 32; b++) begin
+        g = a == GROUP_EVENT_HI ? 32 + b : b;
+        if (event_unknown[g] && !event_pending[g] && !overrun_allowed[g] && event_until[g] < now - ACCESS_SPAN) begin
+          group_event[g] = data[b];
+          event_unknown[g] = 0;
+        end
+      end
+    else if (a >= GROUP_COUNT) begin
+      g = int'(a[7:2]);
+      if (count_known[g] && data != count_base[g]) begin
+        group_event[g] = 1;
+        event_unknown[g] = 0;
+        event_pending[g] = 0;
+      end
+      count_base[g] = data;
+      count_known[g] = 1;
+    end
+  endfunction
+
   function int group_size(int g);
     return int'(group_config[g][6:1]) + 1;
   endfunction
@@ -76,6 +170,7 @@
     irq_status[partition] = 1;
     if (group_enable[result.group]) begin
       invalidates[result.group]++;
+      note_event(result.group);
       irq_status[IRQ_REALIGN] = 1;
       boards[result.group].resync_allowed = 1;
     end
@@ -97,7 +192,8 @@
 
   function bit mapped(bit [11:0] address);
     bit [11:0] a = {address[11:2], 2'b00};
-    return a <= MEMBER_SEL || (a >= MEMBER_CFG && a <= 12'h03C) || (a >= GROUP_CFG && a <= 12'h3FC);
+    return (a <= GROUP_EVENT_HI && a != 12'h014) || (a >= MEMBER_CFG && a <= 12'h03C) ||
+           (a >= GROUP_CFG && a <= 12'h3FC);
   endfunction
 
   function bit any_enabled(int partition);
@@ -142,6 +238,10 @@
       irq_status = irq_status & ~data[5:0];
     else if (a == IRQ_ENABLE)
       irq_enable = data[5:0];
+    else if (a == GROUP_EVENT_LO)
+      clear_events({32'd0, data});
+    else if (a == GROUP_EVENT_HI)
+      clear_events({data, 32'd0});
     else if (a == MEMBER_SEL)
       member_select = {data[9:8], 1'b0, data[6:0]};
     else if (a == MEMBER_CFG && member != null)
@@ -178,11 +278,14 @@
     bit [11:0] a = {address[11:2], 2'b00};
     vcat_member_model member = selected();
     int g = int'(a[7:2]);
+    bit [63:0] events;
     value = 0;
     mask = 32'hFFFF_FFFF;
     refused = !ready || !mapped(a);
     if (refused)
       return;
+    settle_events(now - ACCESS_SPAN);
+    events = events_open();
     case (a)
       ID: value = ID_VALUE;
       STATUS: value = {26'd0, WORD_BITS == 64 ? 2'd2 : 2'd1, 3'd0, 1'b1};
@@ -191,6 +294,14 @@
         mask = exact ? ~{26'd0, irq_maybe} : 32'h0;
       end
       IRQ_ENABLE: value = {26'd0, irq_enable};
+      GROUP_EVENT_LO: begin
+        value = group_event[31:0];
+        mask = exact ? ~events[31:0] : 32'h0;
+      end
+      GROUP_EVENT_HI: begin
+        value = group_event[63:32];
+        mask = exact ? ~events[63:32] : 32'h0;
+      end
       MEMBER_SEL: value = {22'd0, member_select};
       MEMBER_CFG: value = member == null ? 0 : member.config_value();
       MEMBER_LOC: value = member == null ? 0 : member.location_value();
@@ -211,7 +322,7 @@
           value = {22'd0, 1'b0, group_active[g] == 1, 7'd0, group_enable[g]};
           mask = group_active[g] == 2 ? 32'hFFFF_FCFF : group_enable[g] ? 32'hFFFF_FDFF : 32'hFFFF_FFFF;
         end else begin
-          value = {16'(invalidates[g]), 16'd0};
+          value = {16'(invalidates[g] + overruns[g]), 16'(overruns[g])};
           mask = !exact ? 32'h0 : overrun_allowed[g] ? 32'h0 : 32'hFFFF_FFFF;
         end
       end
@@ -243,6 +354,9 @@
                         member.mfi));
     end
 
+    if (!refused && !expected_refusal)
+      learn_events(a, data);
+
     // the fall of ACTIVE after a disable is seen here
     if (a >= GROUP_CTRL && a < GROUP_COUNT && !refused && group_active[a[7:2]] == 2 && !data[8])
       group_active[a[7:2]] = 0;
diff -ruN a/tb/vcat_tb_pkg.sv b/tb/vcat_tb_pkg.sv
--- a/tb/vcat_tb_pkg.sv
+++ b/tb/vcat_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam int GROUPS = 64;
   localparam int MAX_MEMBERS = 84;
   localparam bit [10:0] ALIGNMENT_SIGNAL = 11'b01111111110;
-  localparam bit [31:0] ID_VALUE = 32'h5156_0001;
+  localparam bit [31:0] ID_VALUE = 32'h5156_0002;
   localparam int EGRESS_FIFO_WORDS = 8;
 
   // register map
@@ -20,6 +20,8 @@
   localparam bit [11:0] IRQ_STATUS = 12'h008;
   localparam bit [11:0] IRQ_ENABLE = 12'h00C;
   localparam bit [11:0] MEMBER_SEL = 12'h010;
+  localparam bit [11:0] GROUP_EVENT_LO = 12'h018;
+  localparam bit [11:0] GROUP_EVENT_HI = 12'h01C;
   localparam bit [11:0] MEMBER_CFG = 12'h020;
   localparam bit [11:0] MEMBER_LOC = 12'h024;
   localparam bit [11:0] MEMBER_STATUS = 12'h028;
@@ -32,6 +34,11 @@
   localparam int IRQ_OVERRUN = 4;
   localparam int IRQ_REALIGN = 5;
 
+  // clk cycles that an APB transfer of a top register may spend before it
+  // completes, and that a count write-back may lag the event behind it
+  localparam int ACCESS_SPAN = 120;
+  localparam int EVENT_SETTLE = 500;
+
   typedef struct {
     bit word;
     bit invalidate;
diff -ruN a/tb/vcat_tb_tests.svh b/tb/vcat_tb_tests.svh
--- a/tb/vcat_tb_tests.svh
+++ b/tb/vcat_tb_tests.svh
@@ -224,7 +224,7 @@
     int unsigned seeds[2];
     vcat_member_stream early[$];
     vcat_member_stream late[$];
-    bit [11:0] unmapped[6] = '{12'h014, 12'h01C, 12'h040, 12'h0FC, 12'h400, 12'hFFC};
+    bit [11:0] unmapped[6] = '{12'h014, 12'h044, 12'h040, 12'h0FC, 12'h400, 12'hFFC};
     bit [31:0] value;
     bit sending;
     bit refused;
@@ -295,6 +295,10 @@
     end
     write(ID, 32'h0);
     check(ID);
+    write(GROUP_EVENT_HI, 32'hFFFF_FFFF);
+    check(GROUP_EVENT_HI);
+    write(GROUP_EVENT_LO, 32'h0);
+    check(GROUP_EVENT_LO);
     select(1, 84);
     write(MEMBER_LOC, 32'h1FFF_01FF);
     check(MEMBER_LOC);
@@ -1112,3 +1116,380 @@
       check_counts(groups[g], 0);
     check_interrupts();
   endtask
+
+  // group event registers
+
+  bit [63:0] events_seen_set = 0;
+  bit [63:0] events_seen_clear = 0;
+
+  // both registers through the model, noting which bits were seen set and
+  // which were seen clear after being set
+  task automatic read_events(output bit [63:0] value);
+    bit [31:0] low;
+    bit [31:0] high;
+    read(GROUP_EVENT_LO, low);
+    read(GROUP_EVENT_HI, high);
+    value = {high, low};
+    events_seen_clear |= events_seen_set & ~value;
+    events_seen_set |= value;
+  endtask
+
+  task automatic expect_events(bit [63:0] expected, bit [63:0] ignored, string when);
+    bit [63:0] value;
+    read_events(value);
+    if (((value ^ expected) & ~ignored) != 0)
+      error($sformatf("GROUP_EVENT is %016h %s, expected %016h apart from %016h", value, when, expected, ignored));
+  endtask
+
+  // A write of MEMBER_LOC or MEMBER_CFG stops a sending member, whose
+  // invalidate names its old group. It sends again in the new group from the
+  // next K4 multiframe.
+  task automatic move_member(vcat_member_stream stream, int group, int slot, int ring);
+    select(stream.partition, stream.member);
+    if (slot >= 0)
+      write(MEMBER_LOC, {3'd0, 13'(ring), 7'd0, 9'(slot)});
+    write(MEMBER_CFG, {10'd0, 6'(stream.sq), 2'd0, 6'(group), 7'd0, 1'b1});
+  endtask
+
+  task automatic wait_overrun(int group, int overruns);
+    bit [31:0] value;
+    longint start = cycle;
+    do begin
+      clocks(256);
+      read(GROUP_COUNT + 12'(4 * group), value, 0);
+      if (cycle - start > k4_cycles(1, 1) * 2) begin
+        error($sformatf("group %0d does not overrun", group));
+        return;
+      end
+    end while (value[15:0] <= 16'(overruns));
+  endtask
+
+  // once a group can no longer overrun, its counts become exact again
+  task automatic settle_overruns(int group);
+    bit [31:0] value;
+    clocks(EVENT_SETTLE + ACCESS_SPAN);
+    read(GROUP_COUNT + 12'(4 * group), value, 0);
+    if (value[15:0] == 0 || value[31:16] != value[15:0] + 16'(model.invalidates[group]))
+      error($sformatf("group %0d counts %0d overruns and %0d realigns with %0d invalidates", group, value[15:0],
+                      value[31:16], model.invalidates[group]));
+    model.overruns[group] = int'(value[15:0]);
+    model.overruns_over(group);
+  endtask
+
+  task automatic wait_irq(int rises, output longint rise);
+    longint start = cycle;
+    while (irq_rises == rises) begin
+      clocks(1);
+      if (cycle - start > k4_cycles(1, 1)) begin
+        error("irq does not rise for an overrun");
+        break;
+      end
+    end
+    rise = irq_rise;
+  endtask
+
+  // Clear the bit of an overrunning group in the cycle in which its counts
+  // are written back. Only the overrun interrupt is enabled, so each
+  // write-back shows a few cycles later as a rise of irq, and the overruns
+  // come at a steady spacing. Each clear starts a lead before the rise
+  // expected from the last two. The read after that rise shows whether the
+  // clear landed after the write-back, and the lead moves toward it, by four
+  // cycles until the first turn and then by one. The meeting itself is
+  // checked in the register file.
+  task automatic meet_clear(int group, int tries);
+    bit [11:0] address = group < 32 ? GROUP_EVENT_LO : GROUP_EVENT_HI;
+    bit [31:0] mask = 32'd1 << (group % 32);
+    longint previous;
+    longint latest;
+    longint target;
+    int lead = 12;
+    int step = 4;
+    int direction = 0;
+    int early = 0;
+    int rises;
+    bit [31:0] value;
+    bit refused;
+    bit done;
+
+    write(IRQ_ENABLE, 32'd1 << IRQ_OVERRUN);
+    write(IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
+    wait_irq(irq_rises, previous);
+    write(IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
+    wait_irq(irq_rises, latest);
+    for (int attempt = 0; attempt < tries; attempt++) begin
+      target = 2 * latest - previous;
+      write(IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
+      rises = irq_rises;
+      do
+        @(negedge pclk);
+      while (cycle + lead < target);
+      apb.transfer(1, address, mask, 1, value, refused, done);
+      if (done)
+        model.write_done(address, mask, refused);
+      previous = latest;
+      wait_irq(rises, latest);
+      read(address, value);
+
+      // set: the clear came first or met the write-back
+      if (value[group % 32]) begin
+        early++;
+        if (direction > 0)
+          step = 1;
+        direction = -1;
+      end else begin
+        if (direction < 0)
+          step = 1;
+        direction = 1;
+      end
+      lead += direction * step;
+    end
+    write(IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
+    write(IRQ_ENABLE, 32'h3F);
+    if (early == 0 || early == tries)
+      error($sformatf("the clears of group %0d all landed on one side of its count write-backs", group));
+    note($sformatf("group %0d: %0d of %0d clears landed no later than the write-back, lead %0d cycles at the end", group,
+                   early, tries, lead));
+  endtask
+
+  // After a round of moves the groups left behind are set. They are cleared
+  // in two writes, and each clears only the bits that it writes.
+  task automatic clear_round(bit [63:0] left, int round);
+    bit [63:0] value;
+    bit [63:0] after;
+    bit [63:0] unsure;
+    bit [63:0] part;
+    clocks(EVENT_SETTLE + ACCESS_SPAN);
+    read_events(value);
+    unsure = model.events_open();
+    if ((left & ~value & ~unsure) != 0)
+      error($sformatf("GROUP_EVENT is %016h, without the groups %016h that members left", value, left));
+    part = value & (round % 2 ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555);
+    write(GROUP_EVENT_LO, part[31:0]);
+    write(GROUP_EVENT_HI, part[63:32]);
+    read_events(after);
+    if (((after ^ (value & ~part)) & ~unsure) != 0)
+      error($sformatf("GROUP_EVENT is %016h after a clear of %016h from %016h", after, part, value));
+    write(GROUP_EVENT_LO, value[31:0] & ~part[31:0]);
+    write(GROUP_EVENT_HI, value[63:32] & ~part[63:32]);
+    read_events(after);
+  endtask
+
+  // Four VC-11 members, one on each tributary. Group 13 overruns again and
+  // again, since its second member lags by 30 words; group 45 realigns when
+  // its member is stopped, and group 30 flows. Clears are then aimed at the
+  // count write-backs of group 13, and of group 52 once both members of
+  // group 13 have moved there. The members then move through the other 60
+  // groups, one group per K4 multiframe, so that every bit is set and
+  // cleared. Last come the resets, each at its minimum length.
+  task automatic test_group_events();
+    int unsigned seeds[3];
+    vcat_member_stream members[4];
+    vcat_member_model state;
+    int first = 13;
+    int second = 52;
+    int realigned = 45;
+    int flowing = 30;
+    int home[4] = '{52, 52, 45, 30};
+    int home_slot[4] = '{8, 9, 2, 3};
+    int home_ring[4] = '{200, 224, 48, 72};
+    int roam[4][$];
+    int flow_one[$];
+    int flow_two[$];
+    int spread = 0;
+    longint moved_k4[4];
+    bit [3:0] moved;
+    bit [63:0] left;
+    bit [63:0] value;
+    bit [31:0] word;
+    bit refused;
+    bit done;
+    longint start;
+    bit all_sending;
+    int resyncs[2];
+
+    foreach (seeds[i])
+      seeds[i] = $urandom;
+    flow_one.push_back(flowing);
+    flow_two = '{realigned, flowing};
+    cycle_limit = k4_cycles(1, 1) * 45;
+    power_on();
+    set_partitions(1, 1, 1, 1);
+    members[0] = add_stream(0, 4, 1, seeds[0], 0, 32 + 11, 0);
+    members[1] = add_stream(1, 9, 1, seeds[0], 1, 32 + 11, delay_bytes(1, 30));
+    members[2] = add_stream(2, 22, 1, seeds[1], 0, 32 + 11, 0);
+    members[3] = add_stream(3, 71, 1, seeds[2], 0, 32 + 11, 0);
+    provision_group(first, 0, 0, '{members[0], members[1]});
+    provision_group(realigned, 2, 48, '{members[2]});
+    provision_group(flowing, 3, 72, '{members[3]});
+    model.boards[first].silent = 1;
+    model.overrun_allowed[first] = 1;
+    model.irq_maybe = 6'h30;
+    enable_group(first, 1);
+    enable_group(realigned, 1);
+    enable_group(flowing, 1);
+    write(IRQ_ENABLE, 32'h3F);
+    ingress_on = 1;
+
+    // the other groups take two members' slots of which one is never
+    // written, so they never align and never read
+    write(GROUP_CFG + 12'(4 * second), group_value(1, 2, 8, 200));
+    enable_group(second, 1);
+    model.boards[second].silent = 1;
+    for (int g = 0; g < GROUPS; g++)
+      if (g != first && g != second && g != realigned && g != flowing) begin
+        roam[spread].push_back(g);
+        write(GROUP_CFG + 12'(4 * g), group_value(1, 2, 100 + 4 * spread, 1000 + 48 * spread));
+        enable_group(g, 1);
+        spread = (spread + 1) % 4;
+      end
+    check_interrupts();
+
+    start = cycle;
+    do begin
+      clocks(1024);
+      all_sending = 1;
+      foreach (members[r])
+        all_sending &= model.members[members[r].partition][members[r].member].sending;
+    end while (!all_sending && cycle - start < k4_cycles(1, 1) * 8);
+    if (!all_sending)
+      error("the members do not send");
+    wait_synced(realigned, k4_cycles(1, 1));
+    wait_synced(flowing, k4_cycles(1, 1));
+
+    // an overrun, then a realignment, in mid-traffic
+    wait_overrun(first, 0);
+    expect_events(64'd1 << first, 0, "after the first overrun");
+    resyncs[0] = model.boards[realigned].resyncs;
+    stop_before_k4(members[2]);
+    clocks(EVENT_SETTLE + ACCESS_SPAN);
+    expect_events(64'd1 << first | 64'd1 << realigned, 0, "after an overrun and a realignment");
+    check_interrupts();
+
+    // a clear that meets a set, in each register
+    meet_clear(first, 24);
+    expect_flow(flow_one, 2000);
+    for (int r = 0; r < 2; r++) begin
+      while (k4_frame(members[r]) < 28 || k4_frame(members[r]) > 30)
+        clocks(16);
+      move_member(members[r], second, home_slot[r], home_ring[r]);
+    end
+    settle_overruns(first);
+    model.overrun_allowed[second] = 1;
+    wait_overrun(second, 0);
+    meet_clear(second, 24);
+    wait_resync(realigned, resyncs[0], k4_cycles(1, 1));
+    expect_flow(flow_two, 2000);
+
+    // presetn alone, with an access in the first cycle after it
+    @(negedge pclk);
+    assert_presetn();
+    model.irq_maybe = 6'h30;
+    pclocks(16);
+    presetn = 1;
+    apb.transfer(0, GROUP_EVENT_HI, 0, 1, word, refused, done);
+    model.read_done(GROUP_EVENT_HI, word, refused, 1);
+    if (refused || !word[realigned - 32])
+      error($sformatf("GROUP_EVENT_HI is %08h with pslverr %0d after presetn", word, refused));
+    expect_events(64'd1 << first | 64'd1 << realigned, 64'd1 << second, "after presetn");
+    check_interrupts();
+    expect_flow(flow_two, 2000);
+
+    // one move per member and K4 multiframe, out of each group in turn
+    foreach (moved_k4[r])
+      moved_k4[r] = members[r].k4_number();
+    for (int round = 0; round <= roam[0].size(); round++) begin
+      if (round == roam[0].size())
+        model.overrun_allowed[second] = 1;
+      moved = 0;
+      left = 0;
+      start = cycle;
+      while (moved != 4'hF) begin
+        foreach (members[r])
+          if (!moved[r] && members[r].k4_number() > moved_k4[r] && k4_frame(members[r]) >= 28 &&
+              k4_frame(members[r]) <= 30) begin
+            state = model.members[members[r].partition][members[r].member];
+            if (!state.sending)
+              error($sformatf("member %0d.%0d does not send before its move", members[r].partition,
+                              members[r].member));
+            left[state.group] = 1;
+            if (round == roam[r].size())
+              move_member(members[r], home[r], home_slot[r], home_ring[r]);
+            else
+              move_member(members[r], roam[r][round], round == 0 ? 100 + 4 * r + members[r].sq : -1,
+                          1000 + 48 * r);
+            moved_k4[r] = members[r].k4_number();
+            moved[r] = 1;
+          end
+        clocks(16);
+        if (cycle - start > k4_cycles(1, 1) * 3) begin
+          error($sformatf("round %0d of moves does not finish", round));
+          break;
+        end
+      end
+      if (round == 0)
+        settle_overruns(second);
+      clear_round(left, round);
+    end
+    if (events_seen_set != '1 || events_seen_clear != '1)
+      error($sformatf("GROUP_EVENT bits seen set %016h and seen cleared %016h", events_seen_set, events_seen_clear));
+
+    // rst_n alone in mid-traffic, once both registers hold bits
+    resyncs[0] = model.boards[realigned].resyncs;
+    resyncs[1] = model.boards[flowing].resyncs;
+    wait_resync(realigned, resyncs[0], k4_cycles(1, 1));
+    wait_resync(flowing, resyncs[1], k4_cycles(1, 1));
+    stop_before_k4(members[2]);
+    stop_before_k4(members[3]);
+    clocks(EVENT_SETTLE + ACCESS_SPAN);
+    expect_events(64'd1 << realigned | 64'd1 << flowing, 64'd1 << second, "before rst_n");
+    #(real'($urandom_range(80)) / 10.0);
+    assert_rst_n();
+    #(16.0 * period_ns);
+    rst_n = 1;
+    @(negedge pclk);
+    apb.transfer(0, GROUP_EVENT_LO, 0, 1, word, refused, done);
+    model.read_done(GROUP_EVENT_LO, word, refused, 1);
+    wait_ready();
+    expect_events(0, 0, "after rst_n");
+    check(GROUP_COUNT + 12'(4 * realigned));
+    check_interrupts();
+
+    // members lock again, stop, and set both registers for the two resets
+    set_partitions(1, 1, 1, 1);
+    provision_group(realigned, 2, 48, '{members[2]});
+    provision_group(flowing, 3, 72, '{members[3]});
+    enable_group(realigned, 1);
+    enable_group(flowing, 1);
+    start = cycle;
+    do begin
+      clocks(1024);
+      all_sending = 1;
+      for (int r = 2; r < 4; r++)
+        all_sending &= model.members[members[r].partition][members[r].member].sending;
+    end while (!all_sending && cycle - start < k4_cycles(1, 1) * 8);
+    if (!all_sending)
+      error("the members do not send after rst_n");
+    for (int r = 2; r < 4; r++) begin
+      select(members[r].partition, members[r].member);
+      write(MEMBER_CFG, model.members[members[r].partition][members[r].member].config_value());
+    end
+    clocks(EVENT_SETTLE + ACCESS_SPAN);
+    expect_events(64'd1 << realigned | 64'd1 << flowing, 0, "before both resets");
+    @(negedge pclk);
+    assert_rst_n();
+    assert_presetn();
+    fork
+      begin
+        #(16.0 * period_ns);
+        rst_n = 1;
+      end
+      pclocks(16);
+    join
+    presetn = 1;
+    apb.transfer(0, GROUP_EVENT_HI, 0, 1, word, refused, done);
+    model.read_done(GROUP_EVENT_HI, word, refused, 1);
+    wait_ready();
+    expect_events(0, 0, "after both resets");
+    check(GROUP_COUNT + 12'(4 * flowing));
+    check_interrupts();
+  endtask
