ECOs
====

Two releases change the routed top of release 1.0 by scripted stages on its
database: release 1.1, a functional ECO, and release 1.2, a timing ECO on the
routed top of release 1.1. This chapter describes them as built from their
release commits (87f8f82 and 7bf3931), which hold their patches, stages,
make targets and sign-off configurations; file names and make targets below
are those of that commit. Release 2.0 folds release 1.1's patches into the
sources and rebuilds both levels, and keeps from release 1.2 the extraction
and via resistance scripts, now in ``flow/stages/extract.tcl`` and
``flow/stages/parasitics.tcl``, and the correlation scripts, now in
``scripts/correlation``.

Release 1.1: group event registers
----------------------------------

Release 1.1 adds the group event registers ``GROUP_EVENT_LO`` and
``GROUP_EVENT_HI`` (interface chapter, "Register map") to the routed top of
release 1.0 as a functional ECO. The partition, the outline, the pins, the
macros, the power grid and every placed cell of release 1.0 stay as they are.

Logic change
~~~~~~~~~~~~

The change lies in the register file of the top (``u_registers``) and is kept
as a patch of its RTL in the ECO folder, which the build applies to a copy of
the sources. It adds 64 event flip-flops (``group_event``), each set from the
alarm counter's write-back of its group's counts and cleared by a write of 1,
decodes addresses 0x018 and 0x01C for read and write, and raises ``ID`` to
revision 2.

Synthesis of the patched RTL, compared with that of release 1.0 register by
register, changes the next state of 33 registers and adds 64.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why
   * - ``u_registers.group_event[63:0]``
     - 64 added
     - The event bits.
   * - ``u_registers.access_read_data[31:0]``
     - 32 changed
     - Read data of the new addresses, and ``ID`` revision 2.
   * - ``u_registers.access_error``
     - 1 changed
     - 0x018 and 0x01C no longer end with an error.

Every other register of ``u_registers`` was proved unchanged by a solver, and
every register elsewhere has the same next state on 1,024 random assignments;
the equivalence checks of the sign-off run cover both over the whole design.

ECO stages
~~~~~~~~~~

The ECO is two scripted stages on the routed top database of release 1.0, as
``make`` rebuilds it (``make eco-route``).

The first stage edits the database.

1. The fan-in cones of the added and changed registers are taken from the
   patched synthesis down to registers, memories, partitions and ports. A net
   of a cone that the routed netlist of release 1.0 already carries (equal on
   random values, then proved by the solver) is taken from the database
   instead, so only new logic is copied: 469 gates, with 83 nets of release
   1.0 reused.
2. The gates and flip-flops are created in the database and joined by name,
   since registers, memories and ports match between the netlists. The
   changed registers' data inputs move to the new cones. Gates of release 1.0
   that then drive nothing are removed, back from those data inputs only,
   until none is left (168 gates).
3. A gate of release 1.0 whose net now also feeds new cells keeps its load:
   a new buffer beside it takes the new loads, because the gate itself may not
   be resized (66 buffers).
4. The new cells start at the mean position of the pins that they connect to,
   their loads counted three times, and the placer spreads them from there by
   wire length, timing and congestion, with every cell of release 1.0 locked.
   Fill is removed first and placed again before routing.
5. A clock sink joins a leaf net of the tree within 60 um that has fewer than
   eight sinks, or a new leaf buffer fed from the parent of the nearest leaf.
   Reset and scan enable loads join the nearest net of their buffer tree in
   the same way, or a new buffer of the tree (10 leaf buffers and 11 tree
   buffers).
6. The new flip-flops are scan flip-flops from the start. They are stitched
   into ``clk`` chain 22, the shortest of the top, after the chain flip-flop
   nearest to their placed centre, which takes the chain from 1,259 to 1,323
   flip-flops.
7. Cells of release 1.0 are held at their size and place, and only the new
   cells and the nets whose pins changed may be repaired. The nets of new,
   removed and moved pins lose their wires and are routed again by
   incremental global and detailed routing, with up to three rounds in which
   the nets of router violations and antennas are routed once more.

The second stage repairs setup and hold from the extracted wires of the first,
with release 1.0's routed margin of 0.35 ns, on the new cells and on every net
whose wiring the first stage changed, the neighbours that the router moved
included (3,957 nets in both stages by the stage's own count, run eco-7; sign-off counts 4,575 nets routed again). As in release 1.0's repair
stage, each partition output is timed as if it settled as late as the
partition's output budget allows, since a partition's timing view gives its
outputs as early as its own layout makes them; without that, run eco-6 left
the top's share of three partition outputs over the budget that flat timing
holds. The block is a copy of release 1.0's, because release 1.0's layout
scripts stay frozen. The layout tool's repair does not size a locked cell,
and the router's detours had lengthened some nets of release 1.0 driven by
weak gates. On the paths still short of the margin, a gate of release 1.0
whose output slew exceeds 0.4 ns therefore takes the next drive strength
where the larger cell stays in its row, overlaps no neighbour and the worst
slack does not fall (71 gates in run eco-7), and one whose output slew still
exceeds 0.6 ns drives its whole load through a new buffer beside it (13
gates). A larger master keeps the cell's origin, which for a mirrored cell
(MY, R180) is on its right edge, so the stage puts the lower-left corner back
after the swap and every sized gate grows to the right; in run eco-6 the 14
mirrored gates among those sized had moved their corner by 0.48 to 0.96 um.
Only the nets that change are routed again. ``make eco-finish`` then writes
the GDS with the partitions merged.

In run eco-3 the first stage gave identical layouts at six and eight threads.

Frozen items and targets
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration compares its layout with release 1.0's routed
top. It keeps the outline, the pins, the pin order and the placement, so no
cell of release 1.0 may move; the 71 gates sized in place (run eco-7) keep
their lower-left corner and count as resized. The
exceptions are the gates removed as dead logic, each by name, in a list that
``make eco-exceptions`` writes from the first stage's report. Fill is not
compared. The goals bound the frozen comparison's figures with a margin over
the counts of the stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stages
     - Bound
   * - Cells of release 1.0 moved
     - 0
     - 0
   * - Cells removed
     - 168 dead gates
     - 200
   * - Cells added
     - 469 gates, 64 flip-flops, 87 buffers in the first stage, 13 driving
       buffers and the repairs' cells (765 in run eco-7)
     - 1,000
   * - Nets routed again
     - nets of the new cells and of the changed pins, and the neighbours that
       the router moved
     - 6,000

Chain 22's length is checked by the scan shift simulation of the ECO's top,
against the chain lengths that the first stage writes beside the layout.

Release 1.2: timing ECO
-----------------------

Release 1.2 recovers the setup margin of release 1.1's top with a timing ECO
on its routed database. Function does not change: the RTL and the bench are
release 1.1's, and the partition is not rebuilt.

Correlation of the layout flow's timer with sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run corr-1 times release 1.1's routed top in the layout tool's timer in
several set-ups and compares each with sign-off's run on the same layout
(``make teco-correlate``; the table is in ``runs/corr-1.rst``). With sign-off's
own SPEF read into the flow's session, the 20 worst setup endpoints agree with
sign-off's run within 12 ps and every clock arrival agrees exactly, so the
whole difference lies in the parasitics. It has two causes:

* Via resistance. The platform's RC script, which every stage of the flow
  sources for its wire estimates, sets the via resistances with
  ``set_layer_rc -via``, and that writes them into the database's cut layers:
  2 ohm for Via1 to Via4, 0.4 for TopVia1 and 0.22 for TopVia2, a tenth of
  the technology LEF's 20, 4 and 2.2 ohm. The extractor reads a via's
  resistance from the database, so every extraction of releases 1.0 and 1.1
  had a tenth of the kit's via resistance. Sign-off's extraction puts the
  LEF's values back first. On the leaf net of the group context memory's
  clock the flow's extraction gave 199 ohm, sign-off's 399 ohm, with the same
  capacitance.
* The extractor. Sign-off extracts with the open extractor for which the
  kit's rules are written, once, and takes capacitance 12% high at the slow
  corner and 12% low at the fast one, resistance as extracted; the flow scaled
  capacitance the same way. With the via resistances put back, the layout
  tool's own extractor still reads the load of the clock tree's nets 8 to 9%
  below sign-off's (0.268 against 0.292 pF on ``clkbuf_2_0_0_clk``), and the
  20 endpoints differ by up to 90 ps.

At the memory of the worst path (``u_group_context.u_macro``) the flow put the
clock at 2.61 ns and sign-off at 2.82 ns; the largest difference at any memory
was 0.22 ns and at any flip-flop 0.24 ns, every one of them early. Because the
capture flip-flops were read early too, most paths lost less than that, but
the repairs of releases 1.0 and 1.1 worked on a clock tree that sign-off reads
0.1 to 0.25 ns later and on data nets with too little via resistance: release
1.0's routed setup margin of 0.35 ns covered it, and release 1.1's repair read
its new read path at +0.180 ns where sign-off finds +0.017 ns. Hold at the
fast corner was misread too, and not on the safe side: the old set-up read the
20 worst hold endpoints up to 121 ps better than sign-off (the worst at
+0.098 ns where sign-off finds +0.051 ns), because the capture clocks of those
scan data paths were read early. The top's output ports are not compared
closely: their budgets count from a reference register that the SDC picks over
the corners that a session loads, one at sign-off and two in the flow, and
they differ by up to 0.23 ns; the worst of them has 0.617 ns at sign-off.

The timing ECO's stage therefore times the layout as sign-off does: the routed
DEF is extracted by the open extractor with the technology LEF's cut
resistances (``flow/eco/rcx.tcl``), the layout tool's timer reads it with
capacitance scaled for each corner, the SDC is read after the SPEF with the
clock tree built and the SPEF read once more after it, as sign-off does, and
the via resistances of the database's cut layers and of the wire estimates
are put back to the LEF's values (``flow/eco/timing.tcl``). In that set-up (view ``rcx`` of run corr-1)
the 20 worst setup endpoints agree with sign-off within 12 ps, the 20 worst
hold endpoints within 1 ps and the clock arrival at every memory and
flip-flop within 0.5 ps. Releases 1.0's and 1.1's scripts
stay frozen, so their stages keep the old set-up.

Plan
~~~~

Start: release 1.1's routed top as ``make`` rebuilds it (the ECO's
``6_final`` database and DEF), after its GDS stage.

Paths. At sign-off (run signoff-9) three setup endpoints lie under 0.15 ns:

* ``u_registers.access_read_data[31]`` at +0.017 ns, from the group context
  memory's ``A_DOUT[63]`` through ``max_cap34789`` (buf_2), ``max_length35002``
  (buf_2, 0.22 pF, 0.69 ns output slew, 0.58 ns), ``remap34956`` (a21oi_2,
  0.78 ns with that input slew) and the ECO's ``eco_cell_194`` (o21ai_1);
* the clock gate enables of groups 10 and 59 (``u_time_gate.u_cell/GATE``) at
  +0.102 and +0.134 ns, 29 and 30 gates from ``u_group_state.commit_group[0]``,
  with buffers of drive 2 and 4 on 0.11 to 0.19 pF (``max_length32141``,
  ``max_length32159``, ``rebuffer27390``, ``max_length32161``,
  ``rebuffer27359``, ``rebuffer31931``) and ``remap27459`` (and2_2, 0.47 ns).

None needs a logic change: each has weak drivers on long wires. Flat timing of
release 1.1 (run signoff-9) finds no partition port near a target: the
tightest input and output setup slacks are 0.564 and 0.809 ns, the tightest
hold slacks 0.168 and 0.177 ns, in all four placements. Its worst hold path,
+0.051 ns at the fast corner, is a scan data input in bank 5
(``g_bank[5].u_bank.sram_address[1]/SCD``), which no planned move touches.

Targets in the flow's timer: setup slack of at least 0.150 ns at the slow
corner on every endpoint (the 0.100 ns target, the correlation's 12 ps, the
8 ps by which flat timing read the worst path below the top's sign-off in run
signoff-9, and 30 ps for the rerouting of the changed nets), and hold slack of
at least 0.060 ns at the fast corner on every path through a changed cell
(the 0.040 ns target and 20 ps). The flow times func with ``scan_en`` free, so
these hold paths include the scan shift paths; shift mode's own setup, hold
with ``scan_mode`` high, and hold at the slow corner are left to sign-off.
The 30 ps for rerouting is an allowance, not a measurement; run teco-1 gives
the figure.

Moves, in this order, on each path under the target:

1. A gate is sized where it stands: the next drive strengths of its function
   are tried, the lower-left corner is kept, and the larger cell must lie in
   its row and overlap no cell but fill, which the stage removes first and
   places again at the end. A size is kept only if the path's endpoint gains,
   the worst setup slack of the design does not fall and every hold path
   through the gate keeps the hold target. Flip-flops are not sized, because
   a larger master changes the load and wiring of its clock leaf and so the
   clock arrival of every flip-flop on the leaf. Clock buffers, clock gates,
   delay cells, memories and partitions are not sized either.
2. Where sizing leaves a path short, a driver gets a buffer of drive 4 or 8
   for its far loads, in a free place of a row within 20 um, found among the
   fill, without moving a cell. It is kept under the same rule as a size,
   with hold checked on every path through the driver as well as through the
   buffer, since the near loads become faster. Sizing alone met the target
   in run teco-1, so this step is not scripted.
3. A delay on a clock leaf is not planned. It would change every path from
   and to the leaf's flip-flops, and the three paths gain enough by sizing.

Routing: every cell of the start is locked, so that antenna diodes and new
buffers cannot push one aside. The nets of every changed pin lose their wires
and are routed again by an incremental global route and detailed routing,
which keeps every other wire and may move neighbours to make way; then up to
three rounds in which the nets of router violations and antennas lose their
wires, antenna diodes are placed and the nets routed again, ahead of fill.
The stage fails on a router or antenna report that is missing, and the
routed gate fails on any violation or antenna left.

After routing, the result is extracted and timed again in the same set-up, on
every endpoint of a register, memory or partition, with the partitions as
their timing views give them, as at sign-off: setup at the slow corner must
be at least 0.112 ns and hold at the fast corner at least 0.041 ns (the
release targets and the correlation's 12 ps on setup and 1 ps on hold). A
miss fails the routed gate. The plan's answer to a miss, further rounds of
the same moves from the routed result and, after three attempts, a pending
row with the best figure, was not needed in run teco-1 and is not scripted.
``make`` then writes the GDS with the partitions merged.

Frozen and goals: a configuration of its own compares the layout with release
1.1's routed top and keeps the outline, the pins, the pin order and the
placement; sized gates keep their lower-left corner and count as resized, so
no exception is planned. Fill is not compared. Goals: no cell moved and none
removed; at most 20 cells added (plan: 0 to 6 buffers, and antenna diodes);
at most 60 cells resized (plan: about 15); at most 1,500 nets routed again
(the changed nets and the neighbours that the router moves; release 1.1
routed 4,575 nets again by sign-off's count for 765 added cells).

Checks: equivalence of the routed netlist with release 1.1's patched RTL;
the patched bench, coverage and mutants as in release 1.1; sign-off's power
with the workload's activity (at most 69.2 mW); flat timing with the new top
in both modes at both corners, with the partition ports in all four
placements and every read cycle of the 16 banks; the four-state check and the
scan shift simulation of all 24 chains. The partition outputs are held to
their budget in the stage as in release 1.1 (``flow/eco/settle.tcl``), which
moves only their late arrival, so hold keeps the partition view's fast
figures.

Result
~~~~~~

Run teco-1 found the three paths of the plan and nothing else under the
target among register, memory and partition endpoints. One round sized one
gate on each, where it stands: ``max_cap34789`` from buf_2 to buf_16,
``rebuffer27390`` from buf_2 to buf_4 and ``rebuffer23400`` from inv_4 to
inv_8. No buffer, no flip-flop and no clock leaf was changed, no cell was
added, moved or removed, and the router routed 6 nets again and moved 10
neighbours (16 by sign-off's count), with no violation and no antenna. The
routed result reads +0.173 ns of setup and +0.051 ns of hold in the stage's
timer and +0.174 and +0.051 ns at sign-off; the rerouting cost nothing
measurable against the 30 ps allowance.

The stage counts its changes against the start database by name, master,
place and orientation, as sign-off's frozen comparison does, and both give 3
resized and 0 moved, added or removed. Release 1.1's stage counted 72 gates
sized in place where sign-off counts 71; its script stays frozen, so that
count stays as it was.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Stage (run teco-1)
     - Bound
   * - Cells of release 1.1 moved
     - 0
     - 0
   * - Cells removed
     - 0
     - 0
   * - Cells added
     - 0
     - 20
   * - Cells resized
     - 3
     - 60
   * - Nets routed again
     - 6 by the stage, 16 by sign-off
     - 1,500

The picture of release 1.2's top marks the cells that release 1.1 added or
sized (orange) and the three that release 1.2 sized (red rings):

.. image:: images/quinoa_vcat_timing_eco.png
