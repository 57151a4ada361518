Release 1.1 ECO
===============

Release 1.1 adds the group event registers ``GROUP_EVENT_LO`` and
``GROUP_EVENT_HI`` (interface chapter, "Register map") to the routed top of
release 1.0 as a functional ECO. The partition, the outline, the pins, the
macros, the power grid and every placed cell of release 1.0 stay as they are.

Logic change
------------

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
----------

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
included (3,957 nets in both stages, run eco-7). As in release 1.0's repair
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
------------------------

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
