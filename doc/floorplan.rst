Floorplan
=========

The top ``quinoa_vcat`` fills the die plan's L, whose north-east corner
belongs to the STM-4 framer. The four partitions stand in a 2x2 block in the
north-west corner, under the ingress pins. East of them a vertical spine runs
from the north edge to the hub, which lies along the south edge with the
egress pins below it. Six pairs of deskew banks stand in two rows of three
east of the spine, under the notch, and two more pairs stand at the south
edge under the partitions. The scripts are ``flow/quinoa_vcat/floorplan.tcl``
and ``pdn.tcl``, with the sizes and margins in ``settings.tcl``. They find the
partitions, memories and bank registers by their masters and instance names
and read every macro's size from its LEF, so the figures below follow the
views that the flow reads.

.. figure:: floorplan.png
   :width: 100%

   Macro placement of the top, with the bank registers' regions shaded.

Outline
-------

OpenROAD keeps a rectangular die, so the die is the bounding box of the L and
the notch is taken out of it: its rows are cut back, a placement blockage
covers it, and every routing layer, Metal1 to TopMetal2, has an obstruction
over it. The power grid stops at these obstructions. No pin lies on the die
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

The notch is 33.3% of the width and 40.1% of the height. The L is below
the 7.0 mm\ :sup:`2` of the die plan and does not change with the design.
The width is a whole number of 0.48 um sites and the height of 3.78 um rows,
and both margins are whole sites and rows.

Deskew word width
-----------------

The first floorplan was tried at ``DESKEW_WIDTH`` = 64 with the macros alone
in the same L. A 512x64 bank is 784.48 x 191.34 um. A facing pair with its
94.50 um pin channel and 0.60 um rail clearances is 784.48 x 478.38 um.

.. figure:: floorplan_width64.png
   :width: 100%

   Macro-only trial at 64 bits. Four pairs find a place; the other four,
   drawn east of the die, do not.

Beside the spine, from 1988.64 um to the core edge at 3390.72 um, there is
room for one column of 784.48 um; a second would end at 3592 um. Under the
notch (1,398 um of height above the core's south edge) that column takes two
pairs, because the hub of at least 820 um width needs the south edge below
it. The south edge under the partitions, 1,719 um wide, takes two pairs
(1,579 um). The pocket between the partitions and the notch, 455 um wide,
takes none, since even a pair turned R90 is 478 um wide. Four of the eight
pairs fit.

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
   * - Four partitions at the planned 0.8 mm\ :sup:`2`
     - 3.200
     - 3.200
   * - Order table and group context
     - 0.096
     - 0.096
   * - Spine (180 um) and west channel (80 um), full height
     - 0.60
     - 0.60
   * - Total before the hub's logic
     - 6.90
     - 5.49
   * - Left of the L for the hub's logic
     - 0.05
     - 1.46

Synthesis of the top gives 0.592 mm\ :sup:`2` of cells at 64 bits (26,471
cells, 8,777 flops) and 0.481 mm\ :sup:`2` at 32 bits (23,212 cells, 6,743
flops), before the scan swap, which adds 14.5 um\ :sup:`2` a flop. About a
third of that area sits in the pin channels. The rest, 0.4 mm\ :sup:`2` at
64 bits and a density of 0.65, needs some 0.6 mm\ :sup:`2` of the hub, which
the L does not have at 64 bits.

``DESKEW_WIDTH`` is therefore 32, with 512x32 banks of 416.64 x 191.34 um.
The outline stays as it is. At 32 bits three columns of pairs fit beside the
spine with 112 um to spare, and the partitions, which came out at
844.80 x 521.64 um (0.44 mm\ :sup:`2`), leave the south-west of the L
largely free. The floorplan still holds partitions of the planned size, up to
900 um wide and 909 um tall.

Partitions
----------

All pins of ``vcat_member`` but the ingress are on its east edge, and its
ingress pins are at the east end of its north edge. The write lane and the
register access logic end up in the spine and at its foot, so every
partition is placed R0 and faces the spine. The east column's ``wr_`` and
``cfg_`` pins open straight onto the spine. The west column's pins face the
29 um channel between the columns; from there their buses cross the east
column on Metal5, 845 um, at the height of their pins. The partition's
abstract obstructs Metal5 only at its own supply shapes. Mirroring the west
column would send its buses to the west edge, 845 um further from the spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_member0``
     - 89.76, 1818.18
     - R0
   * - ``u_member1``
     - 963.84, 1818.18
     - R0
   * - ``u_member2``
     - 89.76, 1266.72
     - R0
   * - ``u_member3``
     - 963.84, 1266.72
     - R0

The channel between the columns is 29.28 um and the one between the rows
29.82 um. Both carry wires only: their rows are cut (a piece narrower than a
pair of TopMetal1 straps is dropped) or blocked, because buffers there drew
the west column's buses down the 29 um channel. Above the block, 11.34 um of
rows below the north edge hold the buffers of the ingress ports. The west
channel, 80.16 um between the west edge and the partitions, holds the
buffers of the west-edge pins.

A partition must stay within 900.6 um in width, where bank column C meets the
core edge, and 909.3 um in height, where the lower row meets the south
pairs. The floorplan script stops with a message beyond either.

Deskew banks and hub
--------------------

The banks stand in pairs, bank 2k mirrored (MX) below and bank 2k+1 in R0
above, so that both face the shared pin channel of 94.50 um. The banks
stand 0.60 um clear of the channel's first and last rails. Pairs 0 and 1 are
at the south edge under ``u_member2``; pairs 2 to 7 fill two rows of three
columns east of the spine, the upper row 8.40 um below the notch.

.. list-table::
   :header-rows: 1

   * - Pair
     - Banks
     - Lower-left corner (um)
     - Channel (y, um)
   * - 0
     - 0, 1
     - 94.56, 8.40
     - 200.34 to 294.84
   * - 1
     - 2, 3
     - 516.00, 8.40
     - 200.34 to 294.84
   * - 2, 3, 4
     - 4 to 9
     - 1988.64, 2425.44, 2862.24; 443.10
     - 635.04 to 729.54
   * - 5, 6, 7
     - 10 to 15
     - 1988.64, 2425.44, 2862.24; 926.94
     - 1118.88 to 1213.38

The columns are 20.16 um apart, so that the returns and broadcast bits that
pass from one row of pairs to the next find vertical tracks between them.
Below the lower row the hub runs along the south edge from the south pairs
to the core's east edge, 435 um high under the banks. The group context
(784.48 x 64.36 um) lies flat on the south edge at x = 2088.48 um and the
order table beside it at x = 2892.96 um, both mirrored so that their pins face
the hub's logic.

A pair's channel holds 2 x 84 bank registers, two clock gates, 220 ties
for the memories' test and mask pins, and some 88 hold buffers, in all about
16,000 um\ :sup:`2` of its 39,370 um\ :sup:`2`. Each bank's input and output
registers are kept by a placement region to the eight rows (30.24 um) next to
its own pins. The legalizer keeps every cell that is not in a region's group
out of it, so the regions leave the middle nine rows free for the ties, the
hold buffers and the stations' logic. A first try that gave the whole
channel to the registers pushed the ties 200 um away, behind the banks, and
left the global route 48,000 tracks short.

Channels and track budgets
--------------------------

Metal1 to Metal4 are blocked over every memory and partition and Metal5 runs
east to west, so every north-south path uses a channel. A channel's budget
counts the signals that cross a cut through it against its Metal2 and Metal4
tracks at 0.48 um pitch, less 1 um at each edge and 5 tracks a layer for each
TopMetal1 strap whose via stacks stand in it, and may reach 70%. The
planned count follows the RTL's ports; the routed count is the number of
nets whose global route crosses the cut on Metal2 or Metal4.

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
     - 697
     - 172 bank, 182 ``cfg_``, 100 write lane, 10 clock and scan
     - 66%
     - 256
     - 37%
   * - Spine, beside ``u_member3``
     - 180.00
     - 697
     - 156 ``wr_`` and 35 ``cfg_`` of the upper row, 172 bank, 10
     - 54%
     - 334
     - 48%
   * - Pocket, beside ``u_member1``
     - 454.84
     - 1,850
     - 155 ``wr_`` and ``cfg_`` of the upper row, 19 ingress
     - 9%
     - 270
     - 15%
   * - Channel between the partition columns
     - 29.28
     - 118
     - 19 ingress of ``u_member2``
     - 16%
     - 68
     - 58%
   * - West channel, beside ``u_member2``
     - 80.16
     - 320
     - 16 scan
     - 5%
     - 17
     - 5%
   * - Between bank columns
     - 20.16
     - 80
     - 40 returns and broadcast between the rows
     - 50%
     - 51
     - 64%

Bank traffic in the spine is the broadcast of row, data and lane (52), two
selects per bank and the returned byte of each bank (eight), for the twelve
banks east of it. The pair channels run east to west: a row's channel carries
the broadcast and the selects and returns of its six banks (112) on Metal3
and Metal5, 225 tracks each, 25% of them.

The routed counts come from the global route of the placed top with the
partition's abstract (844.80 x 521.64 um) and 30% of every layer held back.
It ended with an overflow of 166 tracks on 105 gcell edges, all in the rows
under the north edge beside the ingress pins and in the channel between the
partition columns. The partition channels carry more than planned, because
the west column's pins escape through them to Metal5.

Read path
---------

A read passes the request register in the hub, the spine register and the
bank input register, the memory, the bank output register, the channel
return register and the hub return register, one clock each. The bank input
and output registers are held to the rows next to the bank's pins, so the
memory's own cycle has no wire. The spine and return registers
(``g_bank[i].u_channel``) are free, and the placer puts them in or beside
their pair's channel. Distances below are Manhattan, between the centres of
the registers of one station, from the placed top.

.. list-table::
   :header-rows: 1

   * - Banks
     - Request to spine register (um)
     - Spine to bank registers (um)
     - Return register to hub (um)
   * - 0 to 3, south edge
     - 1,720 to 2,070
     - 70 to 270
     - 1,300 to 1,650
   * - 4, 5, 10, 11, column A
     - 280 to 540
     - 60 to 90
     - 390 to 950
   * - 6, 7, 12, 13, column B
     - 800 to 1,000
     - 30 to 50
     - 920 to 1,410
   * - 8, 9, 14, 15, column C
     - 1,200 to 1,410
     - 30
     - 1,340 to 1,820

The farthest bank, 15, returns over 1.82 mm, and no station is more than
2.07 mm from the one before it, within the 2.5 mm that the seven-cycle
latency allows. At the placement, with ideal clocks, the worst setup slack of
the top is +0.6 ns. Hold into the memories at the fast corner needs about
0.3 ns on each of the 44 used inputs of a bank (704 in all), which the hold
repair adds as delay cells in the middle rows of the pair channels; the
channel budget above counts 88 of them a pair.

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
     - straight above the ingress pins of ``u_member0`` and ``u_member1``
     - Metal2
   * - ``ing2_*``
     - north
     - above the channel between the partition columns, beside the ingress
       pins of ``u_member2`` at the foot of the channel
     - Metal2
   * - ``ing3_*``
     - north
     - above the spine, beside ``u_member3``'s ingress pins at its foot
     - Metal2
   * - ``egr_*``
     - south
     - 1691.52 to 1766.40 um, at 1.92 um, under the egress FIFO at the foot
       of the spine
     - Metal2
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``pclk``,
       ``presetn``, APB, ``irq``, ``scan_in`` and ``scan_out`` 16 to 23
     - west
     - from 107.56 um upward at 2.52 um, beside the hub
     - Metal3
   * - ``scan_in``, ``scan_out`` 0 to 7 and 8 to 15
     - west
     - at 2.52 um, centred on ``u_member0`` and on ``u_member2``
     - Metal3

The north-edge pins of a bus are 0.96 um apart and lie west of the notch; the
east edge and the notch's edges carry no pins. The supply pins are the
TopMetal2 straps.

Power grid
----------

The top's grid is on TopMetal1 (vertical) and TopMetal2 (horizontal) straps,
2.20 um wide, VDD and VSS alternating every 18.90 um (37.80 um a pair), from
13.60 um. The Metal1 rails (0.44 um) join the TopMetal1 straps through via
stacks, and the TopMetal2 straps are the supply pins of the top. Rows are cut
around every macro and pieces narrower than one pair of straps (40 um) are
dropped, so every rail reaches both supplies.

Each partition brings its own grid up to TopMetal1 straps, which are its
supply pins; the top joins them from the TopMetal2 straps that cross it. Each
memory has its supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) as Metal4
stripes. A VDD and VSS pair of Metal5 landings, 3 um wide, crosses them 12 um
from the pin edge and another 12 um from the far edge, so that in either
orientation one pair meets the periphery supply and one the array supply. The
landings join the TopMetal1 straps above. They take 12 um of the 191 um of
Metal5 over a bank and leave the rest to signals.

The top's share of the static drop is 1.5% of the supply. The power grid
analysis of the placed top at the slow corner, with the default activity
(109 mW, 80% of it in the flops), gave a worst drop of 20.1 mV on VDD and
22.2 mV on VSS with straps every 75.6 um, beside ``u_member3`` where the
write lane and register flops crowd the spine. The straps were then set
every 37.8 um.

Checks
------

``flow/quinoa_vcat/checks.tcl`` gives the flow's floorplan check the top's
macro orientations, pin sides and top layer, and adds the top's own targets:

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
     - ``ing*`` north, west of the notch; ``egr_*`` south; every other
       signal port west
   * - Partition channels
     - both at most 30 um; partitions in the orientations above
   * - Memories
     - each pair MX under R0 with at least 94.50 um between them; hub memories
       MX
   * - Bank registers
     - every flop of ``g_bank[i].u_bank`` in its pair's channel
   * - Routing layers
     - signals on Metal2 to Metal5, nothing above Metal5

What was run
------------

The figures in this chapter come from synthesis of the top at both widths,
the flow's floorplan and placement stages, and a global route of the placed
top, with the partition's abstract and timing views of 844.80 x 521.64 um.
Clock tree synthesis, hold repair, detailed routing and sign-off have not
run on this floorplan, so the track use, distances and slack are estimates.
The power figure rests on default switching activity and on memory models
that give little internal power, not on the workload.
