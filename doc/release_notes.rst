Release notes
=============

Release 2.1
-----------

Release 2.1 mends two faults of release 2.0's top and states ten rules of
the interface and the specification as the design behaves. The partition is
release 2.0's, unchanged to the byte; the top is rebuilt from its RTL in
release 2.0's floorplan. Release 2.1's sources are commit d1d3a67: ``make
signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of it
(run signoff-21) gave SIGNOFF PASS with the release bars at
``vcat_member`` and ``quinoa_vcat``, goals and record included, and flat
timing, the four-state and scan shift checks and the correlation record
passed. The figures below come from that run. Two targets are missed and
listed below: the clock tree's insertion and skew, and six channel cuts.

Function
~~~~~~~~

- A group's last chunk is never read after its ``GROUP_CTRL.ACTIVE`` reads
  zero. ``ACTIVE`` now holds for the whole of the scheduler's visit of the
  group and for every chunk of it that is queued or being read, a visit
  whose group was disabled or realigned ends without queuing a chunk, and
  ``ALIGNED`` falls in the same cycle as ``ACTIVE``. In release 2.0 a
  disable that met the scheduler's visit could let one more chunk of the
  group be read after ``ACTIVE`` fell, from rings that software may already
  have given to another group, and ``GROUP_CTRL`` could read ``ALIGNED``
  without ``ACTIVE``.
- ``REALIGNS`` counts every realignment. Each group's waiting events now hold
  a count of realignments up to 511 behind a clock gate of their own, which
  is also open while ``rst_n`` is asserted, so that the reset clears them
  from any starting state; in release 2.0 a group kept at most three while
  it waited for the alarm counter, so four invalidates of one group waiting
  together counted three.
- The interface gives the maximum APB wait states for each kind of
  register, a member register write refused by ``rst_n`` that may already
  have taken effect, ingress dropped only while the byte's own partition
  clears, and ten further rules (specification: Sizes, Framing, K4
  multiframe, MFI and SQ, Resets; interface: APB, ``PART_CFG``,
  ``GROUP_CTRL``, ``MEMBER_STATUS.SQ``).

The bench adds the runs ``handover`` and ``realign_count``, which fail on
release 2.0's RTL and pass on release 2.1's (verification chapter).

Layout
~~~~~~

The mended alarm counter adds 2,112 cells to the top's synthesis (29,999
against 27,887). Release 2.0's flow did not close the larger top: the
counter's logic pushed the group state west along the hub strip, hub tap 1
of eight spanned 1.7 mm of the strip, and the repair stage's hold buffers
and incremental route led repaired nets round memory rows that its
estimates had crossed, 1.1 to 2.4 ns late (run alarm-1). Release 2.1's top
has ten hub taps and two more routed stages: rounds of the layout tool's
own routed repair, each routed and extracted again, and a settle stage
that sizes the last paths on sign-off's extraction. The settle stage also
moves registers that sit across a memory row from their clock leaf to a
leaf of the same tree on their side, takes full-rate clock buffers that
drive one or two pins down a size (67 in this layout), sizes clock leaves
whose registers read too much slew (five), and routes again the nets of
any violation left by its detailed route. Every routed stage times the
partitions' outputs at their budget, so the tightest output keeps 0.374 ns
of its 6.0 ns (run alarm-2). A cell joins a placement region only while
the region has room, since a write lane register joined to the 454 um2
region of the presetn synchronizers stopped the placement.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-16)
     - Target
     - Release 2.1 (signoff-21)
   * - Setup slack at sign-off, ``func``, slow: partition, top, flat
     - +0.279, +0.152, +0.152 ns
     - at least +0.200, +0.150, +0.150 ns
     - +0.279, +0.191, +0.191 ns
   * - Hold slack at sign-off and flat, fast: partition, top, flat
     - +0.130, +0.103, +0.087 ns
     - at least +0.050 ns
     - +0.130, +0.102, +0.103 ns
   * - Flow's timer against sign-off's
     - within 0.6 ps (partition) and 9.3 ps (top)
     - within 20 ps
     - within 0.6 ps (partition) and 5.8 ps (top)
   * - Partition outputs, latest of the four placements
     - 5.938 of 6.0 ns
     - at least 0.100 ns left
     - 5.626 ns (``u_member2`` ``cfg_rdata[3]``)
   * - ``clk`` insertion and skew at slow, partitions included
     - 4.012 ns, 0.570 ns
     - at most 2.30 ns, 0.45 ns
     - 3.952 ns, 0.528 ns, missed
   * - Read cycles of all 16 banks
     - met, tightest +0.329 ns
     - met
     - met, tightest +0.335 ns (bank 2, memory to bank output)
   * - Routed channel cuts
     - five over, up to 121.2%
     - each at most 70%
     - six over, up to 134.8%, missed
   * - Power, workload activity
     - 69.10 mW
     - at most 69.2 mW
     - 68.97 mW
   * - Scan shift, all chains
     - 24 chains, longest 1,272
     - pass
     - pass, 24 chains, longest 1,337 (13,171 scan flip-flops)
   * - Static IR drop, top
     - 0.105%
     - within the limits
     - partition 0.029%, top 0.102%
   * - Top synthesis
     - 27,887 cells
     - none
     - 29,999 cells

Release 2.0
-----------

Release 2.0 is the next tape-out of the block: both levels rebuilt from the
RTL in the outline of release 1.2, with release 1.1's registers in the RTL
itself. Release 2.0 is commit ba41986: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of it (run signoff-16) gave
SIGNOFF PASS with the release bars at ``vcat_member`` and ``quinoa_vcat``,
and flat timing, the four-state and scan shift checks and the correlation
record passed. The figures below come from that run. The commits after
ba41986 change documents and move the tree builder's own options into the
tools' hook, with the same layouts. Three of release
2.0's targets are missed and listed below: the clock tree's insertion and
skew, five channel cuts and the margin on the tightest partition output.

Function
~~~~~~~~

The RTL and the testbench are release 1.1's, folded into the sources
(``GROUP_EVENT_LO`` and ``GROUP_EVENT_HI``, ``ID`` revision 2). The folded
files equal release 1.1's patched ones, and the project's equivalence proof
holds between the folded RTL and release 1.1's routed netlist (run fold-1).
Nothing else in the function changes. The top's 24 scan chains are stitched
afresh and carry 1,272 flip-flops each but the last two (1,269 on chain 22
and 114 ``pclk`` flip-flops on chain 23), where release 1.1 put its 64 new
flip-flops on chain 22 alone (1,323).

Timing as sign-off reads it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage of both levels sets the technology LEF's via resistances in the
database and in the wire estimates. The routed stages (route, repair, final)
extract their layout with the open extractor from the DEF, as sign-off does,
and are timed from that extraction, with sign-off's 12% more capacitance at
the slow corner and 12% less at the fast one. The partition's timing views
are written from the same extraction, one corner a session, and the views
stage writes the partition's mean clock arrival beside them, from which the
top's repair times the partition outputs at their budget.

The port budgets are plain times from the mean clock arrival at the
registers: the slow corner's mean for the latest times and the fast
corner's for the earliest. A session with one corner, as each of
sign-off's, and the flow's session with both give every port the same
latest time; the flow times the earliest inputs from a register at the
mean, so that each corner reads its own. The resets are bounded from the
pin, without a budget. The timer takes a reference register's early
arrival for the earliest input times, which the early derate puts about
26 ps ahead of the mean at the fast corner, so the flow offsets those times
by the difference.

The repair margins are the release targets plus 0.05 ns after routing, and
0.2 ns before it against the 0.55 to 0.67 ns by which the route stage's
extraction reads below the estimate (level settings). ``make correlate``
compares the flow's timer with sign-off's at each level: in run
signoff-16 every item lies within 0.6 ps of sign-off in the partition and
within 9.3 ps at the top.

Clock structure
~~~~~~~~~~~~~~~

Both levels have a designed ``clk`` tree: a root at the pin, a trunk of
repeaters on a non-default rule to taps at the partitions' clock pins, the
pair channels, the hub and the memories, and the tool's tree for the leaves,
with the taps padded to one arrival and the memories 0.1 ns ahead
(floorplan chapter, clock structure; run clock-1). At the top, each hub and
pair tap's clock gates stand on a gate tap of their own beside it, the
register taps' trees are built of small inverters, and the taps wait on
chains of delay cells that start at the trunk node before them (run
clock-3). That took the power with the workload's activity from 74.79 mW,
5.6 mW over the goal, to 69.10 mW; the earlier tree's full-rate clock
network drew 15.5 mW against release 1.2's 9.5 mW. The cost is in the
tree's time: ``make clock-tree`` measured ``clk`` over both levels from
3.442 to 4.012 ns at slow (skew 0.570 ns) and from 1.358 to 1.796 ns at
fast, against the earlier tree's 2.340 to 2.772 ns (skew 0.432 ns, run
signoff-14).

Spare cells
~~~~~~~~~~~

Each copy of the partition carries eight groups of spare cells, every point
of its rows within 154.8 um of a group, and the top carries 50, every point
within 196.8 um. The top's groups keep out of the spine beside the upper
banks and of the strip's lowest rows near the spine's head, where an
earlier plan pushed hold buffers out of the channel of banks 12 and 13
(floorplan chapter, spare cells).

Floorplan
~~~~~~~~~

The top's outline, its 250 pins and their order are release 1.2's:
against release 1.2's hand-off abstract the outline, every pin with its layer and shape, the pin order and the obstructions are the same, and only the pins' antenna figures differ (run signoff-12). The partition keeps its outline and pin sides; its ingress
pins keep release 1.2's places, and its east edge's pins move inside their
groups' ranges. The partition's ``wr_`` outputs are held to the loads that
the routed top gives them, port by port, with 20% margin
(``make port-loads``, largest 0.352 pF from run lead-d), in place of the
0.4 pF of a Metal5 crossing that the floorplan no longer has. ``make
channels`` counts the routed nets across every channel cut against the 70%
track budget (runs channels-1 and channels-2).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0 target
     - Release 2.0 (signoff-16)
   * - Setup slack at sign-off, ``func``, slow: partition, top, flat
     - +0.281, +0.174, +0.173 ns
     - at least +0.200, +0.150, +0.150 ns
     - +0.279, +0.152, +0.152 ns
   * - Hold slack at sign-off and flat, fast, both modes: partition, top, flat
     - +0.132, +0.051, +0.051 ns
     - at least +0.050 ns
     - +0.130, +0.103, +0.087 ns
   * - Flow's timer against sign-off's (20 worst setup and hold endpoints, 5 worst output ports, every clock pin)
     - up to 286 ps, ports up to 230 ps
     - within 20 ps
     - within 0.6 ps (partition) and 9.3 ps (top)
   * - Partition outputs, tightest of the four placements
     - 5.892 of 6.0 ns
     - at least 0.100 ns left
     - 5.938 ns, 0.062 ns left, missed
   * - ``clk`` insertion at slow, pin to the latest sink, partitions included
     - 3.394 ns (``make clock-tree``)
     - at most 2.30 ns
     - 4.012 ns, missed
   * - ``clk`` skew at slow, latest less earliest sink
     - 0.756 ns (``make clock-tree``)
     - at most 0.45 ns
     - 0.570 ns, missed
   * - Read cycles of all 16 banks
     - met, tightest +0.412 ns
     - met
     - met, tightest +0.329 ns (bank 6, memory to bank output)
   * - Routed channel cuts; global-route overflow
     - up to 135% (release 1.0's routed top); 4 gcell edges
     - each at most 70%; none
     - five cuts over, up to 121.2%, missed; none
   * - Spare cells
     - none
     - every point of each level's cell area within 200 um of a group
     - partition 8 groups, 154.8 um at most; top 50 groups, 196.8 um at most
   * - Partition utilization
     - 62.2% placed
     - 63%, spare cells included
     - 63% placed
   * - Power, workload activity
     - 68.47 mW
     - at most 69.2 mW
     - 69.10 mW
   * - Scan shift, both levels, all chains
     - pass
     - pass
     - pass, 24 chains, longest 1,272
   * - Static IR drop, each level
     - within the limits
     - within the limits
     - partition 0.029%, top 0.105%
   * - ``.ci/run`` on a clean clone
     - 40.6 min
     - aim 30 min, under 45 min
     - 20.5 min (commit ba41986)

Release 1.2's insertion and skew above are measured as release 2.0's are,
over both levels with sign-off's parasitics and the late derate; release
1.2's timing models without derate gave 2.885 and 0.517 ns.

What chip integration must redo
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.2, chip integration takes every hand-off view anew: the
abstract has the same outline, pins and order, but new antenna figures; the
timing models, netlists, parasitics and GDS are a new layout. The chip's
clock tree is balanced again against the models' new insertion delay. The
port budgets are unchanged in value, and the resets lose their budget. The
scan chains have new lengths, so the test patterns are made again. The flat
netlist holds the spare cells of both levels. The top's clock insertion is
3.4 to 4.0 ns at slow (release 1.2's models gave 2.885 ns without derate),
and the partitions' clock pins see the clock 3.70 to 3.84 ns after the
top's pin, so the chip's tree is balanced against the new models. The power
is 69.10 mW with the workload activity, against 68.47 mW.

Release 1.2
-----------

Release 1.2 recovers the setup margin that release 1.1 lost. Function, pins,
registers, scan chains and the partition are release 1.1's; the
integration tables are unchanged.

The layout flow's timer had read the routed top's clocks up to 0.24 ns
earlier than sign-off, because every extraction of releases 1.0 and 1.1
took a tenth of the technology LEF's via resistance, and so release 1.1's
repair read its new read path at +0.180 ns where sign-off finds +0.017 ns
(ECO chapter, release 1.2). Release 1.2's stage times the layout as sign-off
does, within 12 ps on the worst setup endpoints and 1 ps on the worst hold
endpoints (run corr-1), and sizes three gates where they stand
(``max_cap34789``, ``rebuffer27390``, ``rebuffer23400``). No cell of release
1.1 moved, none was added or removed, and 16 nets were routed again (run
teco-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack at sign-off, func, slow
     - +0.174 ns
     - +0.017 ns
   * - Setup slack, flat timing
     - +0.173 ns
     - +0.009 ns
   * - Hold slack at sign-off and flat, fast, both modes
     - +0.051 ns
     - +0.051 ns
   * - Partition outputs, all four placements
     - met, tightest 5.892 of 6.0 ns
     - met, tightest 5.892 of 6.0 ns
   * - Power, workload activity
     - 68.47 mW
     - 68.47 mW

Release 1.2 is commit 7bf3931. ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of it (run signoff-10) gave SIGNOFF PASS with the
release bars at release 1.2's configuration, with its frozen comparison
against release 1.1's routed top and its goals, and again at release 1.0's
two levels and release 1.1's top, which the same run rebuilt unchanged. Flat
timing with release 1.2's top met the floors of +0.100 ns setup and +0.040 ns
hold in both modes, the partition's port budgets in all four placements and
every read cycle of all sixteen banks (tightest +0.412 ns); the four-state
and scan shift checks passed. The figures above come from that run.

Release 1.1
-----------

Release 1.1 adds two registers that name the groups behind an ``OVERRUN``
or ``REALIGN`` interrupt, so that a handler no longer reads all 64
``GROUP_COUNT`` registers through the clock-domain handshake.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Change
   * - 0x000
     - ``ID``
     - Revision 2 (0x51560002).
   * - 0x018
     - ``GROUP_EVENT_LO``
     - New, W1C: bit G is set when group G's ``OVERRUNS`` or ``REALIGNS``
       count rises, for groups 0 to 31.
   * - 0x01C
     - ``GROUP_EVENT_HI``
     - New, W1C: the same for groups 32 to 63.

Both registers are in the ``clk`` domain, are cleared by ``rst_n`` and
kept through ``presetn``. ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` behave
as in release 1.0. The handler's order and the write-back bound are given in
the interface chapter. Scan chain 22 grows from 1,259 to 1,323 flip-flops,
so one scan load takes 1,323 shift cycles.

The change is a functional ECO on the routed top of release 1.0 (ECO
chapter). The partition, the outline, the pins and their order, the
memories, the power grid and the place of every cell of release 1.0 are
unchanged; 168 gates that the change left dead were removed, 71 gates of
release 1.0 were given a larger size where they stand, and the new logic,
its buffers and the repairs added 765 cells (run eco-7).

Release 1.1 is commit 87f8f82. ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 380d97a (run signoff-8), and again of the
release commit (run signoff-9, the same figures), gave SIGNOFF PASS with the release bars at the
ECO'd top's own configuration, with its frozen comparison (outline, pins,
pin order and placement unchanged) and its goals (0 cells moved, 765 added,
168 removed, 4,575 nets routed again), and again at both levels of release
1.0, which the same run rebuilt. The ECO'd top's setup slack at sign-off is
+0.017 ns and its hold slack +0.051 ns, power 68.5 mW. Flat timing with the
ECO'd top met setup (+0.009 ns) and hold (+0.051 ns) in both modes, the
partition's port budgets in all four placements (tightest output 5.892 ns
against 6.0 ns) and every read cycle of all sixteen banks.

The setup margin is smaller than release 1.0's (+0.122 ns at sign-off,
+0.123 ns flat). The worst path is new: the group context memory's read
data through the patched read multiplexer of the register file. It is met at
every corner that sign-off times.

The partition's constraints load every ``wr_`` output with 0.4 pF, with a
comment that the west column's buses cross the east column on Metal5 with no
place for a buffer. The 64-bit floorplan routes them through the west channel
and the pocket with repeaters instead (floorplan chapter, "Partitions"), so
that reason no longer holds. In release 1.0's routed top (extracted
parasitics of run signoff-7's layout) the wire from a partition pin to its
first repeater carries up to 0.346 pF (``u_member3/wr_data[45]``), and half
of the 440 ``wr_`` nets carry less than 0.056 pF. The load is therefore
right for the worst pins and sizes most drivers beyond need. The partition
is frozen and is not rebuilt in this release; the load and its comment are
to be brought to the routed figures in a later release.

Release 1.0
-----------

Release 1.0 is the first hand-off of Quinoa-VCAT to chip integration. It is
built in IHP SG13G2 as two levels: the member
partition ``vcat_member``, hardened once and placed four times as
``u_member0`` to ``u_member3``, and the top ``quinoa_vcat``. The deskew word
width ``DESKEW_WIDTH`` is 64 bits, the specification's planned width, which
gives 750 us of differential delay.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
   * - Deskew banks
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 16
   * - Group order table
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1
   * - Group context
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
   * - Member context and pack words
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2 per partition, 8 in all

The outline is the die plan's L: a bounding box of 3400.32 x 2358.72 um
less the framer's notch of 1131.84 x 945.00 um at the north-east corner,
6.951 mm\ :sup:`2`, with the pin sides of the die plan. The partition is
908.16 x 517.86 um. The timing modes are ``func`` (``clk`` at 125 MHz,
``pclk`` at 50 MHz) and ``shift`` (both clocks at 25 MHz).

The RTL is frozen at commit 955171f. Its logic is that of commit 3b38355
with ``DESKEW_WIDTH`` set to 64 (commit 6331e3b). Commit 955171f changed
only the simulation checks, which now start after four cycles of
synchronized reset.

The hand-off views, the outline, the pins and the rules for connecting the
block are given in the integration notes.

Results
-------

All figures come from ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 4ab335b (run signoff-6), which rebuilt both levels from
the RTL. The release adds documents to that commit and changes no source of
the build.

The sign-off command gave SIGNOFF PASS at both levels with the release
bars, and flat timing, the four-state reset check and the scan shift
simulation passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - ``clk`` setup at slow (1.08 V, 125 C)
     - 8.0 ns, 240 ps uncertainty
     - partition +0.281 ns, top +0.122 ns, flat +0.123 ns
   * - Hold at fast (1.32 V, -40 C)
     - 50 ps uncertainty
     - partition +0.132 ns, top +0.054 ns, flat +0.054 ns
   * - Scan shift
     - 25 MHz on both clocks
     - setup +7.566 ns (partition), +2.808 ns (top); all 24 chains
       shifted in simulation
   * - Read latency
     - 7 cycles from every bank
     - every cycle of all 16 banks met; farthest bank 0, 2,498 um from the
       request register, worst cycle +0.738 ns (memory access)
   * - Partition port budgets
     - hold in all four placements
     - met in all four, both modes and corners; tightest output 5.970 ns
       against 6.0 ns
   * - Sustained ingress
     - at least 666 bytes per 1000 cycles
     - 666.7 in, 649.0 out (bench run ``workload``)
   * - Static IR drop
     - 1.5% at each level
     - partition 0.027%, top 0.125%
   * - Partition utilization
     - 63%
     - 62.2% placed (floorplan check), 64.0% with the clock tree and repairs
       (sign-off)
   * - Channels between partitions
     - at most 30 um
     - 29.28 and 29.82 um
   * - Outline
     - the die plan's L, 8,020,403 um\ :sup:`2` bounding box at most
     - 8,020,403 um\ :sup:`2` bounding box, 6.951 mm\ :sup:`2` L
   * - Cells after synthesis
     - 21,000 per partition, 26,000 top (estimates)
     - 3,687 per partition, 27,249 top
   * - Coverage
     - 90% of lines and branches
     - partition 99.4% and 98.8%, top 98.5% and 98.0%
   * - Mutants caught
     - 85% of all, 70% of control
     - partition 86.7% and 95%, top 93.3% and 95%
   * - DRC and LVS
     - clean, no waiver
     - 0 violations and clean at both levels, the kit's memories as black
       boxes

Changes since the first sign-off
--------------------------------

The first layouts were signed off at a deskew word width of 32 bits (commit
60b33ba, run signoff-4). Since then:

- ``DESKEW_WIDTH`` is 64. At 32 bits the banks were half the planned size
  and the top placed at 49% in the L. The bench runs at both widths in both
  simulators.
- The top has a new floorplan for sixteen 512x64 banks: eight facing pairs
  along the south edge in four columns, the hub strip above them, the spine
  under the notch, and the partitions in two rows above the strip, the west
  column mirrored. It was reviewed before its first run (rows 19 to 25 of
  the review table). The floorplan chapter derives it.
- The partition is 908.16 x 517.86 um, sized for 63% placed with the 64-bit
  ``wr_`` port, and gives the top 77.5% of the period at its inputs and 75%
  at its outputs.
- The layout flow times every stage against the timing views it reads,
  bars the weakest buffer and inverter at the top, and repairs the routed
  top once more against the extracted wires with sign-off's capacitance
  spread. That repair also holds the top to its share of each partition
  output (run top-9).
- Synthesis names the bits of unpacked arrays as the sign-off comparison
  reads them, so that every register is paired and the earlier list of
  registers taken as retimed is gone.
- The bench has the runs ``alignment`` (the exact first chunk after an
  alignment) and ``largest_group`` (64 VC-12 members at full differential
  delay, run by ``make test`` and CI), catches the named mutants that
  survived at 32 bits, and evaluates the design's assertions in every run,
  the four-state simulator's random start included.
- ``make handoff`` builds the views of both levels from the routed layouts,
  and the integration notes and these notes were added.

Open items
----------

- Metal density is not checked and no metal fill is placed. The chip places
  fill over the block.
- The kit's memories are black boxes in sign-off's DRC and LVS.
- Static IR drop was analysed for each level fed over its own straps, not
  with the chip's supply pads. The 3% limit is taken entirely by the two
  levels' shares, which leaves none of it to the chip's grid.
- No test patterns were generated for the tester. Every chain was shifted
  in simulation, and capture was not simulated.
- The top's setup margin at sign-off is small (+0.122 ns), on the enables
  of the group state's clock gates, and flat timing leaves 0.030 ns of the
  partition's output budget in the tightest copy.
- The global route of the top exceeded its reserve on 13,088 gcell edges,
  4 of them with more wires than free tracks near the notch's inner corner.
  The detailed router left no violation. The cuts beside the pocket and the
  west channel are routed at 82% and 73%, over the 70% track budget.

Weaknesses of the verification
------------------------------

The weaknesses of the bench and the mutants that survive, each with its
reason, are listed in the verification chapter. The main ones:

- The read time of an alignment is checked exactly only in ``alignment``.
  Elsewhere the first word after an alignment is accepted at any chunk in a
  window of about 2R words.
- The bench compresses member time, so a word can take as little as 25
  cycles, and the read margin is then smaller than at real member rates.
- Overruns are checked as at least one, ``IRQ_STATUS`` and ``GROUP_COUNT``
  only at quiet points, and the scheduler's round robin not at all.
- The partition's ``cfg_`` and ``wr_`` ports and the first-send timing of
  each member are not checked by the bench.
- The largest group runs only in ``largest_group``, outside the sign-off
  set.
