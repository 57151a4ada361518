Floorplan
=========

The top ``quinoa_vcat`` fills the die plan's L, whose north-east corner
belongs to the STM-4 framer. The four partitions stand in a 2x2 block in the
north-west corner, under the ingress pins. East of them a vertical spine runs
from the north edge down to the hub, which lies along the south edge with
the egress pins below it. Six pairs of deskew banks stand in two rows of
three east of the spine, under the notch, and two more pairs stand at the
south edge under the partitions. The scripts are
``flow/quinoa_vcat/floorplan.tcl`` and ``pdn.tcl``, with the sizes and
margins in ``settings.tcl``. They find the partitions, memories and bank
registers by their masters and instance names and read every macro's size
from its LEF, so the figures below follow the views that the flow reads.

.. figure:: floorplan.png
   :width: 100%

   Macro placement of the top. The shaded bars are the regions that hold
   each bank's registers next to its pins.

Outline
-------

The die is kept rectangular, as the bounding box of the L, and the notch is
taken out of it: its rows are cut back, a placement blockage covers it, and
every routing layer, Metal1 to TopMetal2, has an obstruction over it. The power grid stops at these obstructions. No pin lies on the die
edges that bound the notch.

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
   * - Core margin
     - 9.60 west and east, 7.56 south and north
     -

The notch is 33.3% of the width and 40.1% of the height, and the L stays
below the 7.0 mm\ :sup:`2` of the die plan. The width is a whole number of
0.48 um sites and the height a whole number of 3.78 um rows.

Deskew word width
-----------------

The first floorplan was tried at ``DESKEW_WIDTH`` = 64, with the macros alone
in the same L and partitions of the planned 0.8 mm\ :sup:`2`
(880 x 910 um). A 512x64 bank is 784.48 x 191.34 um, and a facing pair with
its 94.50 um pin channel and 0.60 um rail clearances is 784.48 x 478.38 um.

.. figure:: floorplan_width64.png
   :width: 100%

   Macro-only trial at 64 bits. Four pairs find a place; the other four,
   drawn east of the die, do not.

East of the spine, from 2058.72 um to the core edge at 3390.72 um, there is
room for one column of 784.48 um; a second would end at 3632.68 um. Under
the notch that column takes two pairs, with 434 um left below them for the
hub, which needs the south edge and at least 820 um of width for the group
context. The south edge under the partitions takes two pairs side by side
(1,574 um of 1,789 um). The pocket between the partitions and the notch is
390 um wide and takes none, since even a pair turned R90 is 478 um wide. Four
of the eight pairs fit.

The areas lead to the same answer:

.. list-table::
   :header-rows: 1

   * - Item
     - 64 bits (mm\ :sup:`2`)
     - 32 bits (mm\ :sup:`2`)
   * - Sixteen banks
     - 2.402
     - 1.276
   * - Eight pairs with their pin channels
     - 3.002
     - 1.595
   * - Four partitions of the planned size
     - 3.200
     - 3.200
   * - Order table and group context
     - 0.096
     - 0.096
   * - Spine (180 um) and west channel (80 um), full height
     - 0.61
     - 0.61
   * - Total before the hub's logic
     - 6.91
     - 5.50
   * - Left of the L for the hub's logic
     - 0.04
     - 1.45

Synthesis of the top gives 0.592 mm\ :sup:`2` of cells at 64 bits (26,471
cells, 8,777 flops) and 0.481 mm\ :sup:`2` at 32 bits (23,212 cells, 6,743
flops), before the scan swap, which adds 14.5 um\ :sup:`2` a flop. About a
third of it sits in the pin channels. The rest needs some 0.6 mm\ :sup:`2`
of the hub at a density of 0.65, which the L does not have at 64 bits.

``DESKEW_WIDTH`` is therefore 32, with 512x32 banks of 416.64 x 191.34 um,
and the outline stays as it is. The partitions came out at
844.80 x 532.98 um (0.45 mm\ :sup:`2`), which would leave room for more
64-bit pairs, but still not for eight: the south edge would take four in two
rows, the column east of the spine two, and the 618 um beyond that column one
pair turned R90.

Partitions
----------

Every pin of ``vcat_member`` but the ingress is on its east edge, and its
ingress pins are at the east end of its north edge. The write lane's input
buffers and the register access logic are placed in the spine and at its
foot, so every partition is placed R0 and faces the spine. The east column's
``wr_`` and ``cfg_`` pins open straight onto the spine. The west column's
pins face the channel between the columns; from there their buses cross the
east column on Metal5, 845 um, at the height of their pins. The partition's
abstract obstructs Metal5 only at its own supply shapes. Mirrored, the west
column would send its buses to the west edge, 845 um further from the spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_member0``
     - 89.76, 1806.84
     - R0
   * - ``u_member1``
     - 963.84, 1806.84
     - R0
   * - ``u_member2``
     - 89.76, 1244.04
     - R0
   * - ``u_member3``
     - 963.84, 1244.04
     - R0

The channel between the columns is 29.28 um wide and the one between the rows
29.82 um. Both carry wires only. The first has no rows, and the second is
covered by a placement blockage, because buffers there drew the west column's
buses down the narrow channel. Between the block and the north edge, 11.34 um
of rows hold the buffers of the ingress ports. The west channel, 80.16 um
between the west edge and the partitions, holds the buffers of the west-edge
pins.

A partition may be at most 900.6 um wide, where bank column C meets the core
edge, and 909.3 um tall, where the lower row meets the south pairs. The
floorplan script stops with a message beyond either.

Deskew banks and hub
--------------------

Bank 2k of pair k is mirrored (MX) below and bank 2k+1 stands in R0 above, so
that both face the shared pin channel of 94.50 um (25 rows), each 0.60 um
clear of the channel's row edge. Pairs 0 and 1 are at the south edge under
``u_member2``; pairs 2 to 7 fill two rows of three columns east of the spine,
the upper row 8.40 um below the notch.

.. list-table::
   :header-rows: 1

   * - Pair
     - Banks
     - Lower-left corner (um)
     - Channel, y (um)
   * - 0, 1
     - 0 to 3
     - 94.56 and 516.00; 8.40
     - 200.34 to 294.84
   * - 2, 3, 4
     - 4 to 9
     - 1988.64, 2425.44 and 2862.24; 443.10
     - 635.04 to 729.54
   * - 5, 6, 7
     - 10 to 15
     - 1988.64, 2425.44 and 2862.24; 926.94
     - 1118.88 to 1213.38

The columns are 20.16 um apart, so that nets between the two rows of pairs
find vertical tracks between them. Below the lower row the hub runs along the
south edge, 435 um high, from the south pairs to the core's east edge. The
group context (784.48 x 64.36 um) lies flat on the south edge at
x = 2088.48 um and the order table beside it at x = 2892.96 um, both mirrored
so that their pins face the hub's logic.

The channel's 25 rows lose the first and the last along the banks, because
a rail 0.60 um from a memory's pin edge carries a via stack under every
TopMetal1 strap, and those stacks shut in the Metal2 pins beneath the strap.
With such rails the router found no access point for 104 bank pins. Every
row with a rail nearer than 2 um to a memory's pin edge is therefore cut
back along the memory, which leaves the pins 4.38 um of free Metal2 and
Metal3 to escape through. The hub memories need no cut, since their nearest
rails already lie 3.68 um (group context) and 5.22 um (order table) from
their pins.

A pair's channel then holds two banks' input and output registers (168
flops), two clock gates, 220 ties for the memories' test and mask pins and
about 88 hold buffers, some 14,000 um\ :sup:`2` of the 36,220 um\ :sup:`2`
of its 23 rows, and the stations' registers (106 flops, 6,700 um\ :sup:`2`)
where the placer puts them in it. Each bank's input and output registers are
held by a placement region to the eight rows (30.24 um) next to the cut row
at its own pins. The legalizer keeps every cell that is not in a region's
group out of it, so the regions leave the middle seven rows free for the
ties, the hold buffers and the stations. A region over the whole channel
pushed the ties 200 um away, behind the banks, and left the global route
48,000 tracks short. The regions are made in ``pdn.tcl``, after the scan
swap, which replaces every flop.

Channels and track budgets
--------------------------

Metal1 to Metal4 are blocked over every memory and partition and Metal5 runs
east to west, so every north-south path uses a channel. A channel's budget
counts the signals that cross a cut through it against its Metal2 and Metal4
tracks at 0.48 um pitch, less 1 um at each edge and 5 tracks a layer for each
TopMetal1 strap whose via stacks stand in it, and may reach 70%. The planned
signals follow the RTL's ports. The routed nets are those whose global route
crosses the cut on Metal2 or Metal4.

.. list-table::
   :header-rows: 1

   * - Channel, cut
     - Width (um)
     - Tracks
     - Planned signals
     - Planned use
     - Routed nets
     - Routed use
   * - Spine, at the top of the hub
     - 180.00
     - 670
     - 172 bank, 182 ``cfg_``, 100 from the write lane, 10 clock and scan
     - 69%
     - 229
     - 34%
   * - Spine, at the notch floor
     - 180.00
     - 670
     - 182 ``cfg_``, 100 from the write lane, 10
     - 44%
     - 288
     - 43%
   * - Spine, beside ``u_member3``
     - 180.00
     - 670
     - 156 ``wr_`` and 112 ``cfg_`` of the upper row, 10
     - 41%
     - 319
     - 48%
   * - Pocket, beside ``u_member1``
     - 454.84
     - 1,716
     - 156 ``wr_``, 112 ``cfg_``, 19 ingress of ``u_member3``
     - 17%
     - 260
     - 15%
   * - Between the partition columns
     - 29.28
     - 112
     - 19 ingress of ``u_member2``
     - 17%
     - 56
     - 50%
   * - West channel, beside ``u_member2``
     - 80.16
     - 294
     - 16 scan
     - 5%
     - 9
     - 3%
   * - Between bank columns
     - 20.16
     - 74
     - none
     - 0%
     - 34
     - 46%

The bank traffic is the broadcast of row, data and lane (52 signals), two
selects per bank and one returned byte per bank (8), for the twelve banks
east of the spine. ``cfg_`` counts the shared write, address and data (42)
once and the request, acknowledge, alarm and read data of each partition (35)
once for each. The write lane's two-entry buffers sit in the spine at the
height of the partitions, so only its bank write and order table traffic go
down. The pair channels run east to west: a row's channel carries the
broadcast and the selects and returns of its six banks (112) on Metal3 and
Metal5, 225 tracks each, 25% of them.

The global route of the placed top, with 30% of every layer held back, ended
with an overflow of one track on one gcell edge. The channel between the
partition columns carries more than planned, because the west column's pins
escape through it to Metal5.

Read path
---------

A read passes the request register in the hub, the spine register and the
bank input register, the memory, the bank output register, the channel
return register and the hub return register, one clock each. The bank input
and output registers are held to the rows next to the bank's pins, so the
memory's own cycle has no wire. The spine and return registers
(``g_bank[i].u_channel``) are free, and the placer puts them in or beside
their pair's channel. The distances below are Manhattan, between the centres
of the registers of each station, in the placed top.

.. list-table::
   :header-rows: 1

   * - Banks
     - Request to spine register (um)
     - Spine to bank registers (um)
     - Return register to hub (um)
   * - 0 to 3, south edge
     - 1,750 to 2,100
     - 70 to 290
     - 1,090 to 1,440
   * - 4, 5, 10, 11, column A
     - 280 to 520
     - 50 to 70
     - 630 to 1,180
   * - 6, 7, 12, 13, column B
     - 780 to 990
     - 20 to 30
     - 1,140 to 1,640
   * - 8, 9, 14, 15, column C
     - 1,180 to 1,390
     - 40
     - 1,540 to 2,050

No station lies more than 2.1 mm from the one before it, within the 2.5 mm
that the seven-cycle latency allows; the farthest bank, 15, returns over
2.05 mm. At the placement, with ideal clocks, the worst setup slack of the
top is -0.20 ns, on ``cfg_write`` into ``u_member0``. The clock tree and
its repair close it, and the routed top has +0.57 ns. Hold into the memories at the fast corner needs about
0.3 ns on each of the 44 used inputs of a bank, 704 in all, which the hold
repair adds as delay cells in the middle rows of the pair channels.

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
     - straight above the ingress pins of ``u_member0`` (889 to 906 um) and
       ``u_member1`` (1764 to 1780 um)
     - Metal2
   * - ``ing2_*``
     - north
     - over the channel between the partition columns (936 to 953 um), which
       leads down to the ingress pins of ``u_member2``
     - Metal2
   * - ``ing3_*``
     - north
     - over the spine (1811 to 1827 um), beside the ingress pins of
       ``u_member3`` at its foot
     - Metal2
   * - ``egr_*``
     - south
     - 1691.52 to 1766.40 um, at the foot of the spine
     - Metal2
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``pclk``,
       ``presetn``, APB, ``irq``, ``scan_in`` and ``scan_out`` 16 to 23
     - west
     - 107.52 to 367.08 um, beside the hub
     - Metal3
   * - ``scan_in``, ``scan_out`` 0 to 7 and 8 to 15
     - west
     - centred on ``u_member0`` and on ``u_member2``
     - Metal3

North-edge pins of a bus are 0.96 um apart, south-edge pins 1.92 um and
west-edge pins 2.52 um. The east edge and the notch's edges carry no pins. The
supply pins are the TopMetal2 straps.

The reset inputs are bounded to one ``clk`` period from the clock edge, with
the port budget and the mean clock arrival counted inside the bound. For
``presetn`` that budget is 6 ns, which leaves under 0.7 ns for its wire
after the setup time of the first stage. Its two synchronizers
(``u_pclk_reset`` and ``u_bridge_reset``) and their scan bypass muxes are
therefore held by a placement region of four rows and 30 um beside the pin,
against the west edge. Their outputs are ordinary timed paths with a whole
period to reach the APB logic. The synchronizers of ``rst_n`` have about
3 ns for their wire and stay with their loads in the spine.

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
     - 6.0 ns (75%)
     - 5.6 ns (70%)
     - 0.1 ns
   * - ``shift`` (40 ns)
     - 30.0 ns (75%)
     - 28.0 ns (70%)
     - 0.1 ns

Inputs may arrive as early as the clock edge. ``rst_n`` is bounded to the
partition's share, 2.0 ns in ``func``, from the pin to its synchronizer. The
first budgets, 30% of the period on each side, did not hold at the top:
ingress and scan inputs arrive at the top's own ports 3.6 ns and 12 ns after
the clock, before any wire, and ``cfg_wdata`` crosses most of the die.
``make flat-timing`` measures each copy's use of the budgets in its own
placement (see Flat timing in the verification of the layout, below).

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

The top's share of the static drop is 1.5% of the supply. The power grid
analysis of the placed top, at the slow corner with default switching
activity (107 mW, 80% of it in the flops), gave these worst drops:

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

The worst point at 75.6 um lay in the spine beside ``u_member3``, where the
write lane and register flops crowd. The grid uses 50.4 um, which keeps the
drop at two thirds of the share, with room for the workload's activity, and
its via stacks take 10% of Metal2 and Metal4 against 13% at 37.8 um.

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
     - both at most 30 um; every partition in R0
   * - Memories
     - each pair MX under R0 with at least 94.50 um between them; the hub's
       memories MX
   * - Memory pin edges
     - no row, and so no rail, within 2 um of a memory's pin edge
   * - Keep-out
     - no cell within 2.2 um of a memory or partition, since sign-off takes
       a memory's wells for another net (rows end 3.4 um beside and 2.2 um
       beyond each macro)
   * - Bank registers
     - every flop of ``g_bank[i].u_bank`` in its pair's channel
   * - Routing layers
     - signals on Metal2 to Metal5, nothing above Metal5

Flat timing
-----------

``make flat-timing`` times the top with its four partitions linked from the
partition's routed netlist, with the extracted parasitics of both levels, in
both modes at the slow corner (setup) and the fast corner (hold). It fails
on negative slack, on a partition port budget that a copy misses in its
placement, and on a net without parasitics, and it reports each read cycle
of every bank. The farthest bank is 15, 2.0 mm from the request register;
its worst cycle is the memory access (+0.535 ns at the slow corner), and its
longest wire, the channel return to the hub, keeps +3.0 ns. The script and
its reports are described beside it in ``scripts/flat_timing``.

What was run
------------

The figures in this chapter come from synthesis of the top at both widths
and from the layouts of runs member-2 and top-3, which went through every
stage to GDS with the partition's abstract and timing views of
844.80 x 532.98 um. Both levels then went through the whole sign-off run
(signoff-4) and flat timing (flat-2). The track budgets and the station
distances were computed from the placed top, and the drop figures above
from the flow's own analysis at default activity; sign-off's drop for the
workload is in the run record.
