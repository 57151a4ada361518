Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock and power plans, and the
design's own hazards. Each row below is a fault that a case showed, with the
fix taken into the specification and the test or run that covers it. A second
reading of the plan gave rows 15 to 18. Rows 47 to 57 come from the review of
release 2.0's plan (release notes, the floorplan chapter's clock structure,
spare cells and channel paragraphs), which was read after the experimental
layouts lead-a to lead-e and before release 2.0's first sign-off run.

Run names refer to the testbench runs in the verification chapter and to the
flow runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - VC-11 rings of 24 words with a slot of T mod 24: T wraps at 12,800
       words (25,600 at 32 bits), which 24 does not divide, so words after
       the wrap land on slots not yet read and bytes are lost or repeated
       every 512 ms.
     - Serious
     - The ring slot is counted from the group's read position: a word goes
       to slot (p + (T - t) mod M) mod R, with t and p in flip-flops beside
       the write lane, and every time comparison is made modulo M.
     - Bench run ``mfi_wrap`` (VC-11 groups at 10 and 19 words of delay
       across the MFI wrap); the pipeline model.
   * - 2
     - A valid order table entry does not prove that the ring word was
       written: a group enabled with members already locked aligns below the
       leading member's oldest written word and reads stale bank data. The
       same follows a short loss of multiframe, slot reuse and reset.
     - Serious
     - Alignment invalidates the group's slots and sets t one past the
       leading member's newest word. A member sends an invalidate whenever
       its stream stops, and its enable is cleared by reset.
     - Bench runs ``bringup`` (bring-up, slot reuse) and ``lom_reset`` (loss
       of multiframe); gate-level runs from random memory contents.
   * - 3
     - Overrun checked only at chunk start: with egress held off in mid-chunk
       the leading member overwrites the slot being read.
     - Serious
     - The write lane drops a word that lands R - 1 or more words past t,
       counts an overrun and realigns the group.
     - Bench run ``mfi_wrap`` (``egr_ready`` held low from inside a chunk).
   * - 4
     - ``presetn`` shorter than the ``clk`` side's longest access: a late
       acknowledge completes the first transfer after the reset.
     - Serious
     - ``presetn`` lasts at least 16 ``pclk`` cycles, the ``pclk`` side waits
       for the acknowledge to fall after its reset, and the ``clk`` side
       acknowledges only a request that is still raised.
     - Bench runs ``resets`` (``presetn`` across transfers, then an access
       in the first cycle after the reset) and ``lom_reset``.
   * - 5
     - ``rst_n`` during the acknowledge crossing: the ``pclk`` side sees
       acknowledge and lost readiness together and ends OKAY with zero data.
     - Serious
     - Acknowledge and read data are held by registers that ``rst_n`` does
       not reset, until the request is withdrawn. An acknowledged transfer
       ends OKAY with its data, one not acknowledged ends with ``pslverr``.
     - Bench run ``resets`` (``rst_n`` in each cycle of a read and a write).
   * - 6
     - The read margin ignored the slot being read, the word being packed and
       the rounding of the delay.
     - Minor
     - Restated as 3 words (VC-11) and 4 words (VC-12) behind the most
       delayed member, in words of ``DESKEW_WIDTH`` bits.
     - Bench runs ``workload`` (delays up to 26 words with stalls of 0.9
       times the margin) and ``mfi_wrap``.
   * - 7
     - Register writes lost inside read-modify-write windows: a provisioning
       write between the byte pipeline's read and write-back is undone, and
       so is a group disable between the scheduler's read and write.
     - Serious
     - Provisioning sits in pack-memory rows that the byte pipeline only
       reads. Group enable and read state are flip-flops. Provisioning of an
       enabled group is refused. Group counters and configuration are written
       with separate bit masks.
     - Bench runs ``workload`` (register traffic at the full byte rate) and
       ``bringup`` (disable in mid-traffic, location writes against the byte
       pipeline).
   * - 8
     - A deskew width of 32 makes T overflow 15 bits, and 48 gives no whole
       number of words per K4 multiframe.
     - Serious
     - The width is 64 or 32 only, T is 16 bits and an invalid order table
       entry is all ones.
     - The bench at both widths (the second width in the project's own bench
       script).
   * - 9
     - Order table port under-budgeted: checks of large groups that hold the
       port leave words waiting against two-entry buffers that cannot push
       back.
     - Serious
     - The write lane always wins the order table port, and a check resumes
       at the slot it lost.
     - Bench run ``workload`` (four enabled 63-member groups beside the
       traffic) and the RTL assertion that no write buffer overflows.
   * - 10
     - The first outline estimate was 6% over the die plan's 7.0 mm2 L.
     - Serious
     - The L is at most 7.0 mm2. The fit at 64 bits was tried first and the
       width set from it (floorplan chapter).
     - The first top floorplan run, with its macro placement, areas and
       picture; the floorplan check of every run holds the L at 6.951 mm2
       (runs top-2 and top-3).
   * - 11
     - No north-south path from the upper partitions to the spine: nothing
       crosses a bank or partition vertically, and the spine would be 85%
       full.
     - Serious
     - A reserved channel beside the notch, ``cfg_`` routed west to the APB
       logic, and a track budget of at most 70% for the spine and every
       channel.
     - The track budget in the floorplan chapter and global routing of the
       top with free tracks on every gcell edge and no router violation
       (runs top-2 and top-3).
   * - 12
     - Partition SRAMs stacked back to front leave the lower one's pins
       facing the upper one's back.
     - Serious
     - The SRAMs lie across the partition's north and south edges facing the
       logic, or stand R90 along its west and east edges.
     - The partition floorplan and global routing at 63.6% placed
       utilization, routed without violation (run member-2).
   * - 13
     - The hub and the 64x64 group context do not fit the south edge left
       by a row of 64-bit bank pairs.
     - Serious
     - The hub is at least 820 um wide at the foot of the spine with the
       group context lying flat.
     - The top floorplan run; the floorplan check of every run places the
       group context flat on the south edge (runs top-2 and top-3).
   * - 14
     - Hold into the SRAMs at the fast corner needs about 0.3 ns on some
       1,300 bank inputs, and the banks' supply needs Metal5 landings.
     - Minor
     - Both are counted in the pin channels' height, the top's cells and the
       Metal5 track budget over the banks.
     - Hold at the fast corner after clock tree synthesis, and the top's
       global routing; sign-off and flat timing hold slack at the fast corner
       (runs signoff-4 and flat-2).
   * - 15
     - A word that arrives during the alignment scan sets only its order
       table entry, the scan has already passed that member, and t is set one
       past an older newest time: a slot that was never written after the
       alignment is read.
     - Serious
     - The newest time counts every word of the group that the write lane
       takes during the scan, up to the cycle that sets ``ALIGNED``.
     - Bench run ``bringup`` (seven realignments at random phases against
       the members' words) and run ``alignment`` (four alignments checked
       against the exact first chunk, with leader words written during the
       scan); both protocol models.
   * - 16
     - One corrupted MFI string stops an aligned member and realigns its
       whole group, twice, because the plan checked only that the MFI
       advances by one.
     - Serious
     - Once accepted, the MFI advances locally. A new phase is adopted only
       after three consecutive strings agree on it.
     - Bench run ``lom_reset`` (one corrupted MFI string on two members).
   * - 17
     - A member of a disabled group keeps sending with a slot that another
       group now uses, so its time index satisfies the other group's check
       before the real member has written.
     - Serious
     - The write lane drops words and invalidates of groups whose enable is
       clear, before they touch the order table.
     - Bench runs ``bringup`` and ``stalled_chunk`` (last phases); both
       protocol models.
   * - 18
     - An asynchronous ``rst_n`` assertion reaches the response registers
       while the acknowledge holding registers capture them, so an OKAY
       transfer can carry partly cleared data. Static timing does not time
       that path.
     - Serious
     - Both resets are asserted and released on their own clock edge through
       the reset synchronizers, so the path is an ordinary timed path.
       ``scan_mode`` bypasses the synchronizers.
     - Timing sign-off (recovery and removal, setup into the holding
       registers); bench run ``resets``.

Review of the floorplan at 64 bits
----------------------------------

The change of ``DESKEW_WIDTH`` from 32 to 64 bits gave the top a new
floorplan: eight pairs of 512x64 banks along the south edge, the hub strip
above them, and the partitions above the strip with their buses leaving by
the west channel and the pocket. That plan was reviewed in the same way
before its first run, with the kit's LEF and Liberty figures and the RTL's
port counts. Rows 19 to 23 are its faults. The layout runs that followed
found the faults of rows 24 and 25.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The pair channel's budget counted Metal5 over the banks, but nothing
       can leave Metal5 over a bank, since Metal1 to Metal4 are blocked
       there. With the spine registers in the spine, the cut through a
       channel next to the spine carries 4 x (78 + 68) = 584 signals on 450
       Metal3 and Metal5 tracks, 130%.
     - Serious
     - Each bank's spine and return registers, and the unnamed logic between
       its own cells, are held by its placement region in the rows at its
       pins, so the cut carries the broadcast request, the selects and one
       returned byte for each bank.
     - The floorplan check of bank registers in their channels and global
       routing of the top without overflow beyond the free tracks (run
       top-7).
   * - 20
     - Hold into the memories was sized at the fast corner only. At the slow
       corner the kit's Liberty asks 1.03 ns of hold on data and 0.89 ns on
       address, against a flop's 0.33 ns clock to output, so one delay cell
       an input misses by about 0.1 ns.
     - Minor
     - The flow repairs hold at both corners; the channels keep five middle
       rows for the delay cells and ties.
     - Hold at both corners in the flow and in sign-off (run signoff-5).
   * - 21
     - The plan counted about 110 ties a bank and 25 rows a channel. The
       memories have 207 tied pins a bank, and the rail clearance at the
       pin edges leaves 23 rows.
     - Minor
     - The floorplan chapter counts 414 ties and 23 rows a pair.
     - The floorplan chapter.
   * - 22
     - A partition of 844.80 x 540.54 um placed at 64.8%, outside the 63%
       utilization target.
     - Minor
     - The partition is sized at 63% placed (908.16 x 517.86 um, with the
       strip beside its memories widened).
     - The floorplan check of the partition (run member-3).
   * - 23
     - The scheduler captures the order table's output directly, and the
       table's 6.3 ns access at the slow corner leaves about 1 ns for up to
       1,240 um of wire.
     - Minor
     - The order table stands on the strip's floor 20 um east of the spine
       and faces the scheduler.
     - Sign-off setup at the slow corner and flat timing, every read cycle
       of all sixteen banks (run signoff-6).
   * - 24
     - With the spine between the second and third columns and the strip
       228 um high, the first layout put the write lane and scheduler in
       the pocket and the group state under the partitions: 1,451 nets had
       to cross the strip beside the pocket on 966 tracks, with the order
       table standing in the strip's mouth.
     - Serious
     - The partitions are made wider and lower, which raises the strip to
       304 um, and the spine moves between the third and fourth columns,
       under the notch, so the hub sits in the widest free area next to the
       pocket. The order table stands beside the spine's head, the group
       context along the notch's floor.
     - Global routing of the top (runs top-4 and top-5).
   * - 25
     - The flow timed ``scan_en`` at the 8 ns clock, where sign-off holds it
       at 0, and its repair strung buffers across the die on congested
       wires (setup -4.5 ns on the scan enable pins of the bank registers).
     - Minor
     - The flow gives paths from the scan enable five cycles, the 40 ns
       shift period at which the shift mode times them.
     - Sign-off timing of the shift mode (run signoff-5).

Review of the release 1.1 ECO
-----------------------------

The group event registers and the ECO plan (ECO chapter) were reviewed by
working through two groups with events in one cycle, a clear meeting a set,
each reset alone in mid-traffic, the read path through the APB handshake,
scan of the new flip-flops, room for the new cells and the frozen
exceptions. The cases that held are not listed: no two count write-backs
fall in one cycle, the read data is held across the handshake as the
qualified crossing requires, and no chain can end on a synchronizer stage.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Group 5 overruns, the handler reads ``IRQ_STATUS`` and
       ``GROUP_EVENT_LO``, group 5 overruns again before the handler clears
       both with the values read: the second overrun is left in no flag.
     - Medium
     - The interface chapter has the handler clear ``IRQ_STATUS`` first, and
       states that a rise on a bit that is already set is merged, with
       ``GROUP_COUNT`` giving the number.
     - Interface chapter, "Register map"; bench run ``group_events``.
   * - 27
     - Realignments of groups 0 to 39 at once: the alarm counter writes one
       group back every five cycles or more, lowest first, so group 39's bit
       is set 200 cycles or more after its event, later than a handler's
       read. "A few cycles" and "rises in consecutive cycles" were wrong.
     - Medium
     - The bound is stated, with a second read after it for a handler that
       must find every group.
     - Interface chapter; bench run ``group_events`` (its model allows 500
       cycles).
   * - 28
     - ``presetn`` falls after the bridge has started a clearing write to
       ``GROUP_EVENT_LO``: the ``clk`` side still completes it, so
       "``presetn`` leaves both registers as they were" does not hold.
     - Minor
     - The row in "Requests that meet" names the exception.
     - Not tested: no bench run asserts ``presetn`` during a clearing write.
   * - 29
     - The plan stitched the new flip-flops after the chain flip-flop nearest
       to them before they were placed.
     - Medium
     - The stage places the new cells first and stitches them after the
       chain flip-flop nearest to their placed centre.
     - Scan shift simulation of the ECO's top (chain 22 of 1,323).
   * - 30
     - A new sink on a clock leaf, or a new leaf buffer on a parent net,
       shifts the clock arrival of the flip-flops already there, so old
       paths change slack while only new paths were to be repaired.
     - Medium
     - The ECO's sign-off times every path of both modes at both corners,
       and flat timing repeats it with the partitions; the repair stage may
       buffer any net that the ECO touched.
     - Sign-off of the ECO (slack, clocks) and flat timing.
   * - 31
     - The 64 new reset and scan enable pins could all join one net of
       release 1.0, whose driver may not be resized.
     - Medium
     - Each new load joins the nearest net of its buffer tree that has fewer
       than eight loads, or a new buffer of the tree where none lies within
       60 um, and the design repair runs on every touched net.
     - Sign-off of the ECO (electrical, recovery and removal).
   * - 32
     - The frozen table had no bound on removed cells, and a sweep of every
       cell that drives nothing would also remove antenna diodes.
     - Minor
     - The sweep starts only from the data nets that the changed registers
       left and removes only gates whose outputs drive nothing. Each removed
       gate is listed by name among the frozen exceptions, and a goal bounds
       their number.
     - Sign-off of the ECO (frozen, goals).
   * - 33
     - Chain 22's new length was not among the targets, so a stitch that
       dropped or reordered the new flip-flops would pass every frozen
       figure.
     - Minor
     - The stage writes the chain lengths beside the layout, and the scan
       shift simulation compares them with the chains that it traces.
     - Scan shift simulation of the ECO's top.
   * - 34
     - A clear that meets a set cannot be told at the ports from a clear one
       cycle later, because the interface does not give the cycle in which a
       write takes effect, so a bench without internal probes cannot show
       that the set wins.
     - Minor
     - The register file carries an assertion that a set meeting a clear
       leaves its bit set, and the run that aims clears at the write-backs
       fails if no clear met a set.
     - Bench run ``group_events``.

Review of the release 1.2 timing ECO
------------------------------------

The correlation and the plan of the timing ECO (ECO chapter, release 1.2)
were reviewed against the requirements and the specification, by working
through hold at the fast corner on paths through sized gates and new buffers
in both modes, a changed clock leaf, the partition outputs in all four
placements, scan shift through sized cells, room for larger cells, the
frozen exceptions, the margins, the corners and the stage's reports. The
cases that held are not listed: the margin sums, the gains that the three
short paths need against the drivers' slews, mirrored gates that keep their
corner, and equivalence against release 1.1's patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - A flip-flop sized from ``sdfrbpq_1`` to ``sdfrbpq_2`` changes the
       load and the wiring of its clock leaf, so the clock arrival moves at
       every flip-flop on the leaf, and hold and setup of paths to and from
       them change without passing through a changed cell.
     - Serious
     - Flip-flops are not sized.
     - Stage settings of run teco-1; sign-off timing and clocks.
   * - 36
     - Nothing was checked after routing: the router moves neighbours and
       clock trunks, and a target missed after the reroute had no next step.
     - Serious
     - The routed result is extracted and timed again on every endpoint
       against the targets less the correlation's difference, and the
       routed gate fails on a miss. The plan's further rounds from the
       routed result were not needed in run teco-1 and are not scripted.
     - Routed gate of run teco-1; sign-off of release 1.2.
   * - 37
     - A buffer that takes a driver's far loads speeds its near loads, whose
       hold paths do not pass through the buffer.
     - Moderate
     - The plan keeps a buffer only under the sizing rule, with hold
       checked through the driver as well as through the buffer. Sizing
       alone met the target in run teco-1, so the buffer step is not
       scripted and the stage adds no cell.
     - Run teco-1 (0 cells added); sign-off goals of release 1.2.
   * - 38
     - The hold margin had no measurement behind it, and the correlation
       compared only setup endpoints at the slow corner. The claim that the
       old set-up read hold on the safe side was unproven.
     - Moderate
     - Run corr-1 compares the 20 worst hold endpoints at the fast corner as
       well: the old set-up read them up to 121 ps better than sign-off, so
       the claim was wrong and is withdrawn; the new set-up reads them within
       1 ps.
     - Run corr-1.
   * - 39
     - The partition's timing views come from the flow's extraction with the
       low via resistance, so top sign-off reads partition outputs and clock
       insertion early.
     - Moderate
     - Flat timing, which reads sign-off's extraction of every copy, is the
       check of the partition ports; release 1.1's flat run finds their
       tightest setup slack at 0.564 ns and hold at 0.168 ns, so no port path
       joins the stage's list. The partition is not rebuilt.
     - Flat timing of release 1.2, all four placements.
   * - 40
     - An SDC that asks for arrivals keeps the nets' models that it saw, so
       a port's load read after the SPEF is timed wrongly.
     - Moderate
     - The stage reads the SPEF before the SDC and again after it, as
       sign-off does. Run corr-1 adds the five worst output ports: their
       budgets still differ by up to 0.23 ns, because the SDC's reference
       register is picked over the corners that a session loads, so the
       stage's targets apply to register, memory and partition endpoints,
       and port paths are left to sign-off, where the worst has 0.617 ns.
     - Run corr-1; sign-off timing of release 1.2.
   * - 41
     - Antenna diodes placed after the last detailed route need routing
       themselves and may move cells.
     - Moderate
     - Every cell of the start is locked while the stage places anything,
       and up to three rounds of rerouting and antenna repair come before
       fill; the routed gate fails on any violation or antenna left, and the
       diodes count against the added-cell bound.
     - Routed gate of run teco-1; sign-off drc and antenna.
   * - 42
     - The frozen set-up left fill out of the plan, and removals had no
       bound.
     - Moderate
     - Fill is not compared, as in release 1.1, and a goal allows no
       removed cell.
     - Sign-off of release 1.2 (frozen, goals).
   * - 43
     - Paths that exist only with ``scan_mode`` high, such as the reset
       synchronizer bypass, are not in the stage's func timing.
     - Minor
     - Shift mode is left to sign-off and flat timing, which time it at both
       corners.
     - Sign-off of release 1.2, shift mode.
   * - 44
     - Only setup at the slow corner and hold at the fast one were checked.
     - Minor
     - The routed report gives setup at the fast corner and hold at the
       slow one as well; sign-off checks every corner.
     - Run teco-1 summary; sign-off of release 1.2.
   * - 45
     - Power and the banks' read cycles were missing from the checks.
     - Minor
     - Both are listed: sign-off's power against 69.2 mW as a goal, and the
       flat read report of all 16 banks.
     - Sign-off and flat timing of release 1.2.
   * - 46
     - Two counts of release 1.1's rerouted nets disagreed (3,957 and 4,575),
       and the via resistance was said to be restored only for changed nets.
     - Minor
     - The counts are named as the stage's and sign-off's; the text says
       that the cut layers' resistance is restored.
     - ECO chapter.
   * - 47
     - The trunk's row nodes put two trunk nets into each gap between bank
       columns A, B and C, which already carry about 80 nets on 66 tracks;
       with three tracks a trunk net the gaps go from about 120% to 130% of
       their tracks, against a 70% budget that no spacing inside the outline
       meets.
     - Serious
     - None in release 2.0: the gaps stay over budget and are listed open
       with their figures. ``make channels`` counts the trunk nets at three
       tracks, and the chapter gives the gaps' width as placed (20.48 um, 66
       tracks).
     - ``make channels`` (run channels-1 and release 2.0's sign-off run).
   * - 48
     - The 200 um rule for spare cells: the rows between the partitions and
       the north edge are three rows high, where a group needs four, so a
       point above the middle of ``u_member0`` could lie 457 um from any
       group.
     - Serious
     - The grid's fallback places a group for every point that the grid
       leaves uncovered, and the floorplan check proves the reach from the
       rows themselves. At the top the farthest point, at the strip's
       south-west corner, lies 196.8 um from a group.
     - Floorplan check (spare reach), at both levels.
   * - 49
     - The skew target counts the memories, which the plan held 0.2 ns ahead
       of the latest register tap on purpose; with the padding tolerance and
       the spread inside a tap the lead alone takes half of the 0.45 ns.
     - Moderate
     - The memory taps' lead is 0.1 ns at both levels; the partition's
       memory tap is padded as the top's, and the clock measurement reports
       every memory's arrival beside the registers'.
     - ``make clock-tree``; taps reports of each routed stage.
   * - 50
     - The rule of at most 1,300 um between repeaters counts the main line,
       while the root's net with its branches spans about 3 mm and the first
       main repeater's about 2 mm, so those stages are slower than the
       chapter's 0.2 to 0.3 ns.
     - Moderate
     - The chapter states the spacing along each leg and gives the measured
       stage delays; the insertion is measured on every run rather than
       derived from the stage figure, and the target of 2.30 ns is open where
       it is missed.
     - Run clock-1; ``make clock-tree``.
   * - 51
     - Spare groups push the partition over its 63% utilization.
     - Moderate
     - The partition takes eight groups (6,096 um\ :sup:`2`, 2.53% of its
       standard-cell area) and is 63.0% placed with them, within the check's
       63 +- 2.
     - Floorplan check of the partition (utilization).
   * - 52
     - Earliest port times taken from the fast corner's mean give false hold
       misses at the slow corner, where the registers clock at the slow mean.
     - Moderate
     - A session with one corner loaded, as every sign-off session, takes
       that corner's mean for both bounds; only the flow's two-corner
       session takes the fast mean for the earliest times, which is
       pessimistic at slow and costs at most some hold buffers there.
     - Sign-off hold at every corner (release 2.0's sign-off run).
   * - 53
     - The plan did not say how the repair margins are derived, and the
       margins of release 1.2 were sized for a 0.3 ns gap between the flow's
       timer and sign-off's that no longer exists.
     - Moderate
     - Each margin is given with its source in the level's settings: the
       routed margins as the release target plus the correlation record's
       largest difference and a guard, the pre-route margins from the
       difference between the tree stage's estimate and the route stage's
       extraction.
     - ``make correlate`` at each level; runs clock-1 and lead-f.
   * - 54
     - ``presetn``'s wire allowance inside its one-period bound would vanish
       if the padded ``clk`` tree's arrival counted inside the bound.
     - Moderate
     - The bound counts ``presetn``'s budget from ``pclk``'s mean arrival,
       whose tree is the tool's alone and is not padded, so the allowance
       stays at about 0.9 ns.
     - Sign-off timing of the top (``presetn`` to ``u_bridge_reset``).
   * - 55
     - The top's repair still adds 0.15 ns to every partition output, a
       margin from release 1.2's offset of 0.14 ns between the mean arrival
       of all registers and the top's own, which the balanced tree removes.
     - Minor
     - Not changed in release 2.0: the margin stays at 0.15 ns, which leaves
       the top's repair on the safe side, and flat timing measures each
       copy's use of the budget.
     - Flat timing (budget use of each copy).
   * - 56
     - Spare groups in the pair channels can only stand in the rows of the
       bank registers' regions if they keep out of the channel's middle.
     - Minor
     - Each pair channel gets two groups of its own, a quarter and three
       quarters along it, in the banks' register regions on the rows that
       face the middle, and a third at an end that faces the spine; no grid
       group stands at a channel's height. A first plan of 64 groups filled
       the middle rows of the channel of banks 12 and 13 to 97%, because
       groups in the spine and low in the strip pushed hub logic and hold
       buffers there, and sign-off's slew at ``g_bank[13]`` ``A_DIN[31]``
       read 1.279 ns against 0.595 ns. The 50 groups of release 2.0 keep out
       of the spine beside the upper banks and of the strip's lowest 100 um
       from column C to the order table, and that channel's middle rows end
       at 95.8%, against 92.0% without spare cells.
     - Floorplan check (spare-channels); top sign-off electrical check.
   * - 57
     - Text: a trunk net was said to take two tracks a side where it takes
       three; the hub strip's cut was missing from the trunk's list; the
       scan flip-flop of a group has a scan enable and no data enable; the
       specification scanned every flip-flop, the spares included.
     - Minor
     - Corrected in the floorplan chapter and the specification.
     - Floorplan chapter; specification, scan and clock gating.
