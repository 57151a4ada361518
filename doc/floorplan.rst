Floorplan
=========

The top ``quinoa_vcat`` fills the die plan's L, whose north-east corner
belongs to the STM-4 framer. The sixteen deskew banks stand in eight facing
pairs along the south edge, four columns in two rows, with a vertical spine
between the third and fourth columns, under the notch, that carries the bank
traffic and the egress to the egress pins at its foot. Above the banks a hub
strip runs the whole width of the core, and under the notch it reaches up to
the notch's floor. The four partitions stand in a 2x2 block in the
north-west corner above the strip, under the ingress pins. Their buses leave
through the west channel and through the pocket between the block and the
notch, and both open onto the strip. The hub's logic gathers at the spine's
head, between the pocket and the space under the notch. The scripts are
``flow/quinoa_vcat/floorplan.tcl`` and ``pdn.tcl``, with the sizes and
margins in ``settings.tcl``. They find the partitions, memories and bank
registers by their masters and instance names and read every macro's size
from its LEF, so the figures below follow the views that the flow reads.

.. figure:: floorplan.png
   :width: 100%

   Macro placement of the top.

Outline
-------

The die is kept rectangular, as the bounding box of the L, and the notch is
taken out of it: its rows are cut back, a placement blockage covers it, and
every routing layer, Metal1 to TopMetal2, has an obstruction over it. The
power grid stops at these obstructions. No pin lies on the die edges that
bound the notch.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (mm\ :sup:`2`)
   * - Bounding box (die)
     - 3400.32 x 2358.72
     - 8.020
   * - Notch, north-east corner
     - 1131.84 x 945.00
     - 1.070
   * - L
     -
     - 6.951
   * - Core of the L
     - 9.60 margin west and east, 7.56 south and north
     - 6.872

The notch is 33.3% of the width and 40.1% of the height, and the L stays
below the 7.0 mm\ :sup:`2` of the die plan. The width is a whole number of
0.48 um sites and the height a whole number of 3.78 um rows.

Deskew word width
-----------------

``DESKEW_WIDTH`` is 64, the width that the specification plans, with sixteen
512x64 banks of 784.48 x 191.34 um. A facing pair with its 109.62 um pin
channel and 0.60 um rail clearances is 784.48 x 493.50 um.

The first layouts were built at 32 bits. That width was chosen from a trial
with the macros alone and partitions of the planned 0.8 mm\ :sup:`2`, in
which only four of the eight 64-bit pairs found a place. The partitions came
out at 0.46 mm\ :sup:`2`, and the routed top at 32 bits placed its cells at
49% with large parts of the L empty. With the true sizes the L holds eight
64-bit pairs and leaves the hub's logic room at a moderate density:

.. list-table::
   :header-rows: 1

   * - Item
     - 64 bits (mm\ :sup:`2`)
   * - Core of the L
     - 6.872
   * - Eight pairs of 512x64 banks with their pin channels
     - 3.097
   * - Four partitions of 908.16 x 517.86 um
     - 1.881
   * - Order table and group context
     - 0.096
   * - Left for the top's cells, channels and pins
     - 1.798
   * - The top's cells: 0.607 from synthesis, 0.130 for the scan swap
       (8,951 flops at 14.5 um\ :sup:`2` each), 0.09 for the clock tree and
       repair
     - 0.83

The cells take 46% of what is left. The routed top holds its cells at 67%
of the core with the macros counted (run top-7).

Partitions
----------

Every pin of ``vcat_member`` but the ingress is on its east edge, and its
ingress pins are at the east end of its north edge. The east column
(``u_member1``, ``u_member3``) stands in R0 with its pins on the pocket. The
west column (``u_member0``, ``u_member2``) is mirrored (MY), so that its pins
face the west channel. Both the pocket and the west channel have rows and
open onto the hub strip, so every partition bus has a place for repeaters
along its way and none crosses another partition. Metal5 is obstructed over
the partitions at the top, so the router cannot take a bus across one.

The pin placer sets the east edge's pins inside the range of their group
(write bus, controls, register access), in the order that the placement of
their registers gives, so they can move between layouts within their
ranges; the top routes to them from the partition's abstract. The ingress
pins keep fixed places, release 1.2's, from 799.68 to 816.00 um along the
north edge, because the top's ingress pins of ``u_member0`` and
``u_member1`` stand straight above them and the top's pins must not move.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_member0``
     - 169.92, 1821.96
     - MY
   * - ``u_member1``
     - 1107.36, 1821.96
     - R0
   * - ``u_member2``
     - 169.92, 1274.28
     - MY
   * - ``u_member3``
     - 1107.36, 1274.28
     - R0

The partition is 908.16 x 517.86 um. Its memories span the west part of its
north and south edges, and the strip of logic beside them is 103.68 um wide,
which makes the partition wider and lower than the 844.80 x 555.66 um that a
narrower strip gives at the same utilization. The 38 um it saves in each row
raise the hub strip by 76 um.

The channel between the columns is 29.28 um wide and the one between the
rows 29.82 um. Both carry wires only: the first has no rows and the second
is covered by a placement blockage. Between the block and the north edge,
11.34 um of rows hold the buffers of the ingress ports. The west channel,
160.32 um between the west core edge and the block, and the pocket, 247.96
um between the block and the notch's keep-out, carry the buses to the strip.
The floorplan script stops with a message if the partitions leave a pocket
narrower than 240 um or a hub strip lower than 200 um.

Deskew banks and hub
--------------------

Bank 2k of pair k is mirrored (MX) below and bank 2k+1 stands in R0 above, so
that both face the shared pin channel of 109.62 um (29 rows), each 0.60 um
clear of the channel's row edge. Pairs 0 to 3 form the lower row, in columns
A to D from the west, and pairs 4 to 7 the upper row.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Pairs (banks)
   * - A
     - 14.88 to 799.36
     - 0 (0, 1) and 4 (8, 9)
   * - B
     - 819.84 to 1604.32
     - 1 (2, 3) and 5 (10, 11)
   * - C
     - 1624.80 to 2409.28
     - 2 (4, 5) and 6 (12, 13)
   * - D
     - 2601.12 to 3385.60
     - 3 (6, 7) and 7 (14, 15)

The lower row runs from 8.40 to 501.90 um and the upper row from 507.36 to
1000.86 um, with the pin channels at 200.34 to 309.96 and 699.30 to 808.92 um.
Columns A, B and C are 20.16 um apart, so that nets between the two rows of
pairs find vertical tracks between them. The spine, 191.84 um wide from
2409.28 to 2601.12 um, lies under the notch between columns C and D.

The spine stands there, and not between columns B and C, because the hub
needs the widest free area next to it. With the spine between B and C and a
strip 228 um high, the first layout put the write lane and the scheduler in
the pocket and the group state under the partitions, and 1,451 nets had to
cross the strip beside the pocket on 966 tracks (run top-4). Under the notch
the strip widens to 408 um and meets the pocket, so the hub's logic, the
head of the spine and the mouth of the pocket lie together.

The hub strip lies between the banks (1000.86 um) and the partitions' floor
(1274.28 um), 273.42 um high, and east of the pocket it reaches the notch's
keep-out at 1408.72 um. The order table (236.80 x 191.34 um) stands on the
strip's floor 20 um east of the spine, at x = 2620.80 um, mirrored so that
its pins face up. The scheduler takes the order table's output straight into
a register. The table's access takes about 6.3 ns at the slow corner, which
leaves about 1 ns of the period for wire, so the table stands next to the
spine's head. The group context (784.48 x 64.36 um) lies along the notch's
floor at x = 2605.92 um in R0, so that its pins face down to the scheduler
between the two memories.

The channel's 25 rows lose the first and the last along the banks, because
a rail 0.60 um from a memory's pin edge carries a via stack under every
TopMetal1 strap, and those stacks shut in the Metal2 pins beneath the strap.
Every row with a rail nearer than 2 um to a memory's pin edge is therefore
cut back along the memory, which leaves the pins 4.38 um of free Metal2 and
Metal3 to escape through.

A pair's channel then has 27 rows. The first layouts had 25 rows, 23 usable,
and a hold buffer for a bank's enable found no room there: it was placed in
the strip above the bank and drove the pin round the bank with 1.16 ns of
slew at sign-off, against the memory's 0.60 ns (run top-7). Each bank's input and output registers,
its spine and return registers (``g_bank[i].u_channel``), and the unnamed
logic between them, such as the byte lane select, are held by a placement
region to the nine rows (34.02 um) next to the cut row at its own pins.
Nothing leaves Metal5 over a bank, since Metal1 to Metal4 are blocked there,
so a spine register in the spine would send the bank's whole word (78
signals) and the whole read word back (68) along the pair channel's own
tracks: four banks' worth, 584 signals, through the channel of a pair next
to the spine, more than its 450 Metal3 and Metal5 tracks. Held by their
bank, the stations take only the broadcast request (85 signals), the two
selects of each bank and one returned byte of each bank through that cut.
The legalizer keeps every cell that is not in a region's group out of it, so
the middle nine rows stay free for the 414 ties of the memories' test and
mask pins and for the hold buffers. Cells that the repairs add inside a
region join its group before each legalization, so that they are not carried
away from their nets.

Channels and track budgets
--------------------------

Metal1 to Metal4 are blocked over every memory and partition, and Metal5
runs east to west, so every north-south path uses a channel. A channel's
budget counts the signals that cross a cut through it against its Metal2
and Metal4 tracks at 0.48 um pitch, less 1 um at each edge and 5 tracks a
layer for each TopMetal1 strap whose via stacks stand in it, and may reach
70%. An east-west cut through a pair channel or the strip counts its Metal3
and Metal5 tracks at 0.42 um. The planned signals follow the RTL's ports: a
partition's ``wr_`` bus is 110 signals, its ``cfg_`` outputs 34, the shared
``cfg_`` inputs 42 and a request for each partition, the ingress 18 for each
partition, the bank request 85 (write row and data, read row and lane) with
two selects for each bank, the return one byte for each bank, and the egress
40. The routed nets are those whose detailed route crosses the cut, counted
from the routed DEF of run top-8.

.. list-table::
   :header-rows: 1

   * - Channel, cut
     - Width (um)
     - Tracks
     - Planned signals
     - Planned use
     - Routed nets
     - Routed use
   * - Spine, at the top of the banks
     - 191.84
     - 710
     - 85 request, 32 selects, 128 return, 40 egress, 10 clock and scan
     - 42%
     - 350
     - 49%
   * - Spine, between the bank rows
     - 191.84
     - 710
     - 85, 16 selects, 64 return, 40, 10
     - 30%
     - 125
     - 18%
   * - West channel, beside ``u_member2``
     - 160.32
     - 600
     - 220 ``wr_``, 68 ``cfg_`` outputs, 44 ``cfg_`` inputs, 6 clock,
       resets and scan enables
     - 56%
     - 435
     - 73%
   * - West channel, beside ``u_member0``
     - 160.32
     - 600
     - 110 ``wr_``, 34, 44, 6, 18 ingress of ``u_member2``
     - 35%
     - 177
     - 30%
   * - Pocket, beside ``u_member3``
     - 247.96
     - 924
     - 220 ``wr_``, 68, 44, 18 ingress of ``u_member3``, 16 scan of
       ``u_member1`` and ``u_member3``, 6
     - 40%
     - 762
     - 82%
   * - Hub strip, under ``u_member3``
     - 273.42 high
     - 1,302
     - 288 from the west column, 82 APB, 44 ``cfg_``, 24 scan, 10
     - 34%
     - 838
     - 64%
   * - Pair channel in column C at the spine, upper row
     - 109.62 high
     - 522
     - 85, 12 selects, 48 return
     - 28%
     - 250
     - 48%
   * - Pair channel in column C at the spine, lower row
     - 109.62 high
     - 522
     - 85, 12, 48
     - 28%
     - 140
     - 27%
   * - Between bank columns A and B
     - 20.16
     - 74
     - none planned
     - 0%
     - 68
     - 92%
   * - Between bank columns B and C
     - 20.16
     - 74
     - none planned
     - 0%
     - 64
     - 86%
   * - Between the partition columns
     - 29.28
     - 0 (obstructed)
     - none
     - 0%
     - 0
     - 0%

The routed cuts carry more than planned. The strip takes the hub's own nets
between the logic under the partitions and the logic under the notch. The
pocket and the west channel take, beside the partition buses, the repeaters'
copies of them, and the nets that the closed channels between the partitions
no longer carry; the pocket and the west channel beside ``u_member2`` end at
82% and 73%, over the 70% budget. The gaps between bank columns, planned for
nets between the two rows only, take nets of the bank request that the
router brings down from the strip, at 92% and 86%. All of them routed
without violation. The global route of run top-8, with 30% of every layer
held back, used part of that reserve on 13,088 gcell edges and had more wires
than free tracks on 4 of them, at the notch's inner corner, which the
detailed router resolved.

Release 2.0 measures every cut with ``make channels`` on the routed top,
at the fullest line along each channel, wall to wall, with the trunk's nets
at three tracks each, and fails a cut over 70% and any global-route
overflow (``scripts/channels/README.rst``). Release 1.0's routed top, which
releases 1.1 and 1.2 keep, reads 98.9% beside ``u_member2`` in the west
channel, 97.4% in the pocket, 89.1% across the strip under ``u_member3``,
and 130% and 135% in the gaps between columns A and B and B and C, with 4
gcell edges of overflow. The cuts over budget carry, beside the planned
buses, the hub's own nets where its logic is placed in the pocket, the west
channel and the spine, and the gaps between columns carry the bank requests
that the router takes down from the strip. Soft placement blockages over the
west channel, the pocket and the spine, which keep the hub's logic out of
them, made the global route fail at the pocket's mouth by the notch's inner
corner: 1,227 nets must cross into the block of partitions and the pocket on
1,137 tracks (run channels-1). The gaps between bank columns, whose 20.48 um
hold 66 tracks against some 80 nets, have no plan that meets the budget
inside the outline, since the spine beside them is itself near 70% and the
columns fill the rest of the core's width. Release 2.0 keeps the channels of
release 1.2 and lists the cuts over budget as open.

Read path
---------

A read passes the request register in the hub, the spine register and the
bank input register, the memory, the bank output register, the channel
return register and the hub return register, one clock each. The bank input
and output registers are held to the rows next to the bank's pins, so the
memory's own cycle has no wire, and the spine and return registers are held
to the same rows. The longest wires are therefore the request from the hub
to the spine register and the returned byte from the return register to the
hub. Pair 0 in column A is the farthest from the spine's head: from the
request register at the head, about 2,500 um west and 850 um south of the
hub, to its bank's registers, some 3.3 mm, which is about 2 ns of repeated
wire at the slow corner against 7.76 ns of the period. The flat timing
report gives every cycle of every bank (see Flat timing).

Hold into the memories needs delay on each used input: the kit's Liberty
asks about 0.9 to 1.0 ns of hold on address and data at the slow corner and
0.4 ns at the fast corner, against a flop's clock to output of 0.33 and
0.15 ns. The hold repair adds those delay cells in the middle rows of the
pair channels.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layer
   * - ``ing0_*``, ``ing1_*``
     - north
     - straight above the ingress pins of ``u_member0`` (at its west end,
       since it is mirrored) and ``u_member1`` (at its east end)
     - Metal2
   * - ``ing2_*``
     - north
     - over the west channel, which leads down to the ingress pins of
       ``u_member2`` at its north-west corner
     - Metal2
   * - ``ing3_*``
     - north
     - over the pocket, which leads down to the ingress pins of
       ``u_member3`` at its north-east corner
     - Metal2
   * - ``egr_*``
     - south
     - centred under the spine
     - Metal2
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``pclk``,
       ``presetn``, APB, ``irq``, and ``scan_in``, ``scan_out`` 16 to 23,
       4 to 7 and 12 to 15
     - west
     - from 10 um above the hub strip's floor upward
     - Metal3
   * - ``scan_in``, ``scan_out`` 0 to 3 and 8 to 11
     - west
     - centred on ``u_member0`` and on ``u_member2``
     - Metal3

The chains of ``u_member1`` and ``u_member3`` leave their partitions on the
pocket and come round through the strip, since no wire crosses a partition.
North-edge pins of a bus are 0.96 um apart, south-edge pins 1.92 um and
west-edge pins 2.52 um. The east edge and the notch's edges carry no pins.
The supply pins are the TopMetal2 straps.

The reset inputs are bounded to one ``clk`` period from the pin. Up to
release 1.2 the bound counted the port budget and the mean clock arrival
inside it, which left ``presetn`` under 0.7 ns for its wire, so its two
synchronizers (``u_pclk_reset`` and ``u_bridge_reset``) and their scan
bypass muxes are held by a placement region of four rows and 30 um beside
the pin, against the west edge. Release 2.0's designed tree puts the mean
arrival near 2.5 ns, and with it inside the bound the wire of ``rst_n`` to
the partitions' synchronizers missed by 0.26 ns (run lead-h), so the bound
now counts from the pin alone, as the partition's does. The synchronizers'
outputs are ordinary timed paths with a whole period to reach their logic.

Partition port budgets
----------------------

Every port of ``vcat_member`` is registered inside it, next to its pin, so
the partition needs only a small part of the period at its boundary and the
top gets the rest. The budgets are set in the partition's constraints as
input and output delays from the mean clock arrival at its registers, and in
its sign-off configuration as the bounds that those delays must cover:

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs, latest arrival
     - Outputs, time left outside
     - Outputs, held after the clock
   * - ``func`` (8 ns)
     - 6.2 ns (77.5%)
     - 6.0 ns (75%)
     - 0.1 ns
   * - ``shift`` (40 ns)
     - 31.0 ns (77.5%)
     - 30.0 ns (75%)
     - 0.1 ns

Inputs may arrive as early as the clock edge. ``rst_n`` is bounded to the
partition's share, 1.8 ns in ``func``, from the pin to its synchronizer. The
first budgets, 30% of the period on each side, did not hold at the top:
ingress and scan inputs arrive at the top's own ports 3.6 ns and 12 ns after
the clock, before any wire, and ``cfg_wdata`` crosses most of the die. At 64
bits the budgets of 75% and 70% missed in three copies by up to 0.19 ns,
since ``cfg_`` now runs from the hub under the notch to the west column and
the chains of the east column come round through the strip, about 3 mm.
``make flat-timing`` measures each copy's use of the budgets in its own
placement (see Flat timing in the verification of the layout, below).

The partition's timing views give its outputs as early as its layout makes
them, about 0.5 ns after its mean clock arrival, where the budget allows
1.76 ns. The top's repair after routing therefore times each partition
output at the latest settling time that the budget allows, the view's
clock insertion at the copy's clock slew plus 1.76 ns, and 0.15 ns more,
because flat timing takes the output reference of the top's ports at the
mean arrival of all registers, 0.14 ns earlier than the top's alone. Without
that, the top used 6.076 ns after one copy's ``wr_valid`` (run flat-3).

Clock structure
---------------

Both levels build ``clk`` the same way. A root buffer stands at the ``clk``
pin, a trunk of ``sg13g2_buf_16`` repeaters runs from it to taps where the
sinks gather, and the tool's tree builder builds the leaves below each tap
and below each clock gate. The scripts are ``flow/stages/clock.tcl`` and
``flow/LEVEL/clock.tcl``, which find every place by query of the placed
layout (the pin, the partitions' clock pins, the bank memories and the hub
memories), and the sizes are in ``settings.tcl``. The trees behind the
clock gates are built first, so that the tree above them sees the time
behind each gate and balances its registers against it.

At the top, the clock gates that a register tap would carry stand on a gate
tap of their own, fed from the same trunk node and placed at the gates'
centre, so that the register tap's tree carries registers only. The
register tap then waits for the gates' trees on one chain of delay cells at
its input, where a tap's tree that carried both waited on every branch
that led to an ungated register, at the full clock (run clock-3). The trees
behind the gates carry a clock only while their gate is open, which under
the workload's activity is seldom, and are built of ``sg13g2_buf_16`` for
the least time behind each gate; the gate taps' trees are built of buffers,
which keep their time on the routed wire; the register taps' trees, at the
full clock, of inverters (``sg13g2_inv_2`` leaves, ``sg13g2_inv_4``
branches, a slew aim of 0.15 ns at the registers), and tap cells and the
trees' roots are ``sg13g2_buf_4``. The partition keeps one tree for its
registers and gates, of the tool's buffers.

The trunk's nets carry a non-default rule of twice the width and twice the
spacing on Metal3 to Metal5 at the top and on Metal3 and Metal4 in the
partition. A repeater drives at most 1,300 um of trunk. At the slow corner a
``sg13g2_buf_16`` stage costs about 0.13 ns with no load and 0.2 to 0.3 ns
with a 1,300 um segment, so the trunk has as few stages as its lengths allow,
and a branch takes the wire of the last repeater before it, which costs no
stage.

Taps are padded with delay cells at their input until the mean arrival of
each tap's sinks lies within 40 ps of the latest register tap: at the tree
stage from the estimated wires, and again at the repair stage from the
extraction, because the routed trunk read the eastern taps up to 0.37 ns
later than the estimate (run clock-1). The partition pads with
``sg13g2_buf_4`` buffers (about 0.13 ns at the slow corner) beside the tap.
The top pads with the library's delay cells, ``sg13g2_dlygate4sd3_1``,
``sd2`` and ``sd1`` (about 0.65, 0.38 and 0.29 ns on a light load) and
``sg13g2_buf_4`` for the rest, since a delay cell takes the power of a
``sg13g2_buf_4`` for up to five times its delay. A delay cell's delay grows
far beyond its table's light-load figure on a slow input edge: a
``sg13g2_dlygate4sd1_1`` that the table put at 0.22 ns read 0.40 ns behind a
long trunk segment (run lead-i). So each chain begins at the trunk node
before its tap, where the channels' full rows do not carry it away (the
chains of banks 12 and 13 landed 250 um from their taps when placed beside
them, run clock-3), and its last cell, which drives the leg's wire to the
tap, is a plain ``sg13g2_buf_8``. After routing, a chain is lengthened first
by larger delay cells in place of its own (a swap of like footprints needs
no new site) and then by new cells. A partition's tap
counts its registers at the partition's mean clock arrival inside, which
the partition's views stage writes beside its timing views.

Read capture
~~~~~~~~~~~~

Every memory is clocked from a memory tap of its own, one buffer after the
trunk, while the registers around it get their tap's tree. The padding
holds each memory tap 0.1 ns ahead of the latest register tap. The early
memory clock gives the read access the 0.1 ns, and the read access is the
binding path of every bank and of the group context (about 6.3 ns of the
7.76 ns left after uncertainty at the slow corner). It takes the same time
from the memory's address and data setup, which have about 5 ns to spare,
and it eases hold into the memory, which asks about 0.4 ns at the fast
corner. The lead counts against the skew target, which takes every sink,
memories included, so it is kept to 0.1 ns.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Place
     - Sinks
   * - Root
     - 15 um inside the ``clk`` pin on the west edge, at the hub strip's
       floor
     - the main line, the west column's partitions, the rows of columns A
       and the first hub taps
   * - Main line
     - east along the strip's floor to the spine's head, repeaters at equal
       steps (1,245 um)
     - every other branch
   * - Partition taps
     - 20 um outside each partition's clock pin: the west column's up the
       west channel from the root, the east column's up the pocket from the
       first main repeater
     - the partition's ``clk`` pin alone
   * - Row nodes
     - over the gap between columns A and B (column A), the gap between B
       and C (columns B and C) and the spine (column D), at each row of pair
       channels
     - the pair taps of the row
   * - Pair taps
     - the middle of each pair channel
     - the registers of both banks (``g_bank[2k]`` and ``g_bank[2k+1]``, bank
       and channel) that no clock gate drives
   * - Memory taps
     - 20 um east of each pair tap, and between the order table and the
       group context
     - the two bank memories of the pair; the two hub memories
   * - Hub taps
     - 8, at the centre of gravity of an equal share of the remaining
       sinks taken in order of x, fed from the last main repeater before it
     - the hub's registers
   * - Gate taps
     - at the centre of the clock gates of each hub and pair tap, fed from
       the same trunk node as that tap
     - the clock gates of the tap
   * - ``pclk``
     - the tool's tree only
     - the APB slave's registers beside the west edge

The farthest sinks are the registers of pair 3 in column D, about 3.9 mm
of trunk from the pin (root, two main repeaters, the spine's row node and
the tap), and the east column's partitions, whose registers see the trunk
to the pocket and the partition's own tree. The gate taps' sinks wait
behind the gates' trees, about 0.8 ns more than a register tap's own tree
(run clock-3), so every register tap is padded to the latest gate tap's
mean, and the spread inside the register taps' small inverter trees after
routing (up to 0.48 ns in the hub's second tap, run clock-3) sets the
latest sink.

Partition
~~~~~~~~~

The registers of ``vcat_member`` lie within 800 um of its ``clk`` pin, so
the root buffer 15 um inside the pin carries the tool's tree for every
register and clock gate. The two memories, on the north and south edges,
share a tap on the port beside the root, halfway between their clock pins
in x, which keeps their clock one buffer ahead of the registers.

Layers and channels
~~~~~~~~~~~~~~~~~~~

The trunk's segments are routed on Metal3 to Metal5 like every clock net,
and at double width and spacing each trunk net takes the room of three
signal tracks of a layer: its 0.40 um wire with 0.42 um on each side blocks
one track beside it on either side. The west channel carries two trunk nets (the
west column's partitions), the pocket two (the east column's), the gaps
between columns A and B and between B and C two each (the upper and lower
rows), the spine two and the hub strip the main line, and the track
budgets count them (Channels and track budgets).

Spare cells
-----------

The partition carries groups of spare cells for a metal-only change after
release 2.0. Every point of its rows lies within 200 um of a group,
measured to the group's edge. The groups stand on a grid whose pitch,
254.6 um, is the side of a square with a half diagonal of 180 um: the 200 um
rule less 20 um for a group's move from its tile's centre to free rows. Each
tile that holds rows gets one group at the free rows nearest their centroid,
and a point that the grid leaves uncovered gets one of its own. The groups
are placed and fixed in the floorplan stage, before placement, and every
later stage keeps them: their cells and tie nets are dont_touch, the scan
swap and stitch pass them by, and their clock pins are tied, so the clock
tree finds no sink among them. The scripts are ``flow/stages/spares.tcl``
and ``flow/vcat_member/spares.tcl``, and the floorplan check proves the
200 um rule, each group's contents and ties, and that every spare stays at
its place.

A group is four rows of 50.40 um (762.1 um\ :sup:`2`):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop with scan enable)
     - 4
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 4 and 4
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 4 and 4
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 6 and 6
   * - ``sg13g2_xor2_1``
     - 4
   * - ``sg13g2_mux2_1``
     - 4
   * - ``sg13g2_a21oi_1`` (and-or-invert)
     - 4
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 11 and 1

The flip-flops' resets are tied high and every other input low, the clock
included, with at most eight inputs on a tie; the outputs are open. The
cells are named ``spare_ROW_SITE_NN`` after the group's lower-left row and
site. The partition holds 8 groups (6,096 um\ :sup:`2`, 2.53% of its
standard-cell area), its farthest point lies 154.8 um from a group, and it
is 63.0% placed with them.

The top carries 50 groups of the same contents, placed by the same
procedures with the settings in ``flow/quinoa_vcat/spares.tcl``. Each pair
channel has a group a quarter and three quarters along it, in the banks'
register regions on the rows that face the channel's middle, and a channel
end that faces the spine has a third group in its upper bank's region. The
channels' middle rows hold the clock taps, the ties of the memories' test
pins and the hold buffers into the memories, so the grid places no group at
a channel's height. It places none in the spine beside the upper banks or
in the lowest 100 um of the strip from column C to the order table either,
and a tile that earlier groups already reach gets none.

A group in a register region moves only the bank's own registers, which the
region holds anyway. A group in the free rows near the spine's head moves
the hub's logic down the spine into the middle rows of the channel of banks
12 and 13, the fullest of the top. An earlier plan of 64 groups, with grid
groups in the spine beside bank 13 and low in the strip, filled those rows
to 97%, and a hold buffer legalized above the bank drove ``g_bank[13]``'s
``A_DIN[31]`` with 1.279 ns of slew at sign-off against the memory's
0.595 ns. The spine beside the upper banks is now reached from the groups
at the channel ends next to it, and the spine's head from a strip group
above the kept rows, which meet only while the kept rows are less than
about 160 um deep. The top's groups take 38,102 um\ :sup:`2` (2,800 cells,
1.72% of its standard-cell area), and its farthest point, at the strip's
south-west corner, lies 196.8 um from a group. The floorplan check proves
the reach and that no group stands in the kept boxes.

Power grid
----------

The top's grid is on TopMetal1 (vertical) and TopMetal2 (horizontal) straps,
2.20 um wide, VDD and VSS alternating every 25.20 um (50.40 um a pair) from
13.60 um. The Metal1 rails (0.44 um) join the TopMetal1 straps through via
stacks, and the TopMetal2 straps are the supply pins of the top. Rows are cut
around every macro, and pieces narrower than one pair of straps (52.6 um)
are dropped, so every rail reaches both supplies.

Each partition brings its own grid up to TopMetal1 straps, which are its
supply pins, and the top joins them from the TopMetal2 straps that cross it.
Each memory has its supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) as Metal4
stripes. A VDD and VSS pair of Metal5 landings, 3 um wide, crosses them 12 um
from the pin edge and another 12 um from the far edge, so that in either
orientation one pair meets the periphery supply and one the array supply.
The landings join the TopMetal1 straps above them, and take 16 um of the
191 um of Metal5 over a bank.

The top's share of the static drop is 1.5% of the supply. The strap pitch was
chosen on the placed top at 32 bits, with the flow's own power grid analysis
at the slow corner and default switching activity (107 mW, 80% of it in the
flops), which gave these worst drops:

.. list-table::
   :header-rows: 1

   * - Strap pitch (um)
     - VDD (mV)
     - VSS (mV)
     - Worst, % of 1.2 V
   * - 75.60
     - 20.1
     - 22.2
     - 1.85
   * - 50.40
     - 11.3
     - 11.7
     - 0.97
   * - 37.80
     - 3.1
     - 6.7
     - 0.56

The worst point at 75.6 um lay where the write lane and register flops
crowd. The grid uses 50.4 um, which kept the drop at two thirds of the
share, with room for the workload's activity, and its via stacks take 10% of
Metal2 and Metal4 against 13% at 37.8 um. Sign-off's drop of the top at 64
bits, with the workload's activity, is in the run record.

Checks
------

``flow/quinoa_vcat/checks.tcl`` gives the flow's floorplan check the top's
macro orientations, pin sides and top layer, and adds the top's own
targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - Outline
     - die equal to the bounding box above; L at most 7.0 mm\ :sup:`2`;
       notch at least a third of the width and 40% of the height, less 20 um
   * - Notch
     - no placed instance, pin, supply or signal wire in it; every routing
       layer obstructed over it
   * - Pin sides
     - ``ing*`` north and west of the notch; ``egr_*`` south; every other
       signal port west
   * - Partition channels
     - both at most 30 um; the west column MY and the east column R0
   * - Memories
     - each pair MX under R0 with at least 94.50 um between them; the order
       table MX and the group context R0
   * - Memory pin edges
     - no row, and so no rail, within 2 um of a memory's pin edge
   * - Keep-out
     - no cell within 2.2 um of a memory or partition, since sign-off takes
       a memory's wells for another net (rows end 3.4 um beside and 2.2 um
       beyond each macro)
   * - Bank registers
     - every flop of ``g_bank[i].u_bank`` and ``g_bank[i].u_channel`` in its
       pair's channel
   * - Routing layers
     - signals on Metal2 to Metal5, nothing above Metal5

Flat timing
-----------

``make flat-timing`` times the top with its four partitions linked from the
partition's routed netlist, with the extracted parasitics of both levels, in
both modes at the slow corner (setup) and the fast corner (hold). It fails
on negative slack, on a partition port budget that a copy misses in its
placement, and on a net without parasitics, and it reports each read cycle
of every bank. The farthest bank is bank 0 in column A, 2,498 um in a
straight line from the request register to its memory. Its worst cycle is
the memory access (+0.738 ns at the slow corner), the request to the spine
keeps +2.356 ns and the channel return to the hub +2.498 ns (run signoff-6).
The script and its reports are described beside it in
``scripts/flat_timing``.

What was run
------------

The figures in this chapter come from synthesis of the top at both widths
and from the layouts at 64 bits of runs member-3 and top-9, which went
through every stage to GDS with the partition's abstract and timing views
of 908.16 x 517.86 um. Both levels then went through the whole sign-off run
and flat timing from a clean checkout (signoff-6). The track budgets and
the routed cuts were computed from the placed and routed top, and the drop
figures above from the flow's own analysis at default activity; sign-off's
drop for the workload is in the run record.
