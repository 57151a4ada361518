Integration
===========

``quinoa_vcat`` is delivered as one hard block in the shape of the die
plan's L. Its north-east corner, the notch, is left to the STM-4 framer and
high-order pointer processor. The block contains four copies of the
partition ``vcat_member``. The chip sees them only in the GDS, where the
flat view merges them and the other view leaves them as references to be
merged from the partition's own GDS. Everything else that the chip connects
is on the top's pins: ingress on the north edge, egress on the south edge,
and clocks, resets, APB, interrupt and scan on the west edge. Ports,
registers and their behaviour are given in the interface chapter.

Release 2.1, which this checkout builds, is signed off at both levels (commit
d1d3a67, run signoff-21); the targets that it misses are in the release
notes. Its function is release 2.0's with two faults of the top mended (the
read scheduler's handling of a disabled group, and the count of
realignments that wait together), and its outline, pins and pin order are
release 1.2's. The partition is release 2.0's layout; the top is laid out
afresh from the mended RTL, with designed clock trees, spare cells, and
budgets and models written from the extraction that sign-off uses.
Releases 1.0 to 2.0 are built from their release commits, and their
hand-off is described in those commits.

Tables marked as generated below are written from the top's routed layout
and the hand-off's timing models by ``scripts/handoff/integration_tables.py``
(``make integration-tables``), and are rewritten in place whenever the
layout changes. They are not edited by hand. The tables of this checkout
were generated from release 2.1's layouts and views of run signoff-21.

Hand-off views
--------------

``make handoff`` builds and gathers the views in ``build/handoff``, one
folder a level and one for flat timing, each with a ``MANIFEST.txt`` that
gives the source commit, the sign-off verdict, and the size and SHA-256 of
every file. How each view is made and checked is described beside the
scripts in ``scripts/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - ``quinoa_vcat``
     - ``vcat_member``
   * - Abstract (LEF)
     - the L, with an ``OVERLAP`` shape of it
     - the partition's rectangle
   * - Timing models (Liberty), ``func``
     - slow and fast
     - slow, typical and fast
   * - GDS
     - partitions as references, and merged
     - the partition
   * - Netlist with scan
     - without and with supply pins
     - without and with supply pins
   * - Parasitics (SPEF)
     - slow, typical and fast, the partitions' insides left out
     - slow, typical and fast
   * - Constraints
     - ``func`` and ``shift``, as signed off and resolved, with port budgets
     - ``func`` and ``shift``, as signed off and resolved, with port budgets
   * - Flat timing
     - both levels together, both modes, setup at slow and hold at fast
     -

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit's memories have no -40 C view, so their -55 C view
stands in at the fast corner. The constraints as signed off read the
sign-off command's ``sdc.tcl`` for the mean clock arrival. The resolved
constraints hold the same figures and read nothing else.

Outline
-------

The outline is an L, its bounding box less the notch. The abstract has
the bounding box as its size, an ``OVERLAP`` shape of the L, and
obstructions of the L on Metal1 to TopMetal1. It has no shape and no
obstruction in the notch, so the framer can be placed there. The block's
cells and straps come within a few micrometres of the notch's edges, and no
pin lies on them. TopMetal2 carries only the block's supply straps, so the
abstract leaves it open.

.. generated: outline

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Size (um)
     - Corners (um)
   * - Bounding box
     - 3400.32 x 2358.72
     - (0.00, 0.00) to (3400.32, 2358.72)
   * - Framer's notch, north-east
     - 1131.84 x 945.00
     - (2268.48, 1413.72) to (3400.32, 2358.72)
   * - Outline, the L
     - 6.951 mm\ :sup:`2`
     - (0.00, 0.00), (3400.32, 0.00), (3400.32, 1413.72), (2268.48, 1413.72), (2268.48, 2358.72), (0.00, 2358.72)

.. end generated: outline

Pins
----

Every signal pin reaches the die edge, on Metal2 on the north and south
edges and on Metal3 on the west edge. The pin sides are fixed with the
outline: ingress enters on the north edge west of the notch, egress leaves
on the south edge, and the clocks, resets, APB, interrupt and scan pins are
on the west edge. The positions follow the layout and move with it.

.. generated: pins

The block has 248 signal pins: 136 on the west edge, 72 on the north edge,
40 on the south edge, and none on the east edge or the notch's edges. Each
west pin is 0.20 um wide and 0.72 um deep from the edge. Each north and
south pin is 0.20 um wide and 0.72 um deep from the edge. Positions are the
pin centres along the edge, from the lowest bit to the highest.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 12 28 12

   * - Edge
     - Port
     - Dir
     - Layer
     - Position (um)
     - Pitch (um)
   * - west
     - ``clk``
     - in
     - Metal3
     - y = 1015.56
     -
   * - west
     - ``rst_n``
     - in
     - Metal3
     - y = 1018.08
     -
   * - west
     - ``scan_en``
     - in
     - Metal3
     - y = 1020.60
     -
   * - west
     - ``scan_mode``
     - in
     - Metal3
     - y = 1023.12
     -
   * - west
     - ``pclk``
     - in
     - Metal3
     - y = 1025.64
     -
   * - west
     - ``presetn``
     - in
     - Metal3
     - y = 1028.16
     -
   * - west
     - ``psel``
     - in
     - Metal3
     - y = 1030.68
     -
   * - west
     - ``penable``
     - in
     - Metal3
     - y = 1033.20
     -
   * - west
     - ``pwrite``
     - in
     - Metal3
     - y = 1035.72
     -
   * - west
     - ``paddr[11:0]``
     - in
     - Metal3
     - y = 1038.24 to 1065.96
     - 2.52
   * - west
     - ``pwdata[31:0]``
     - in
     - Metal3
     - y = 1068.48 to 1146.60
     - 2.52
   * - west
     - ``prdata[31:0]``
     - out
     - Metal3
     - y = 1149.12 to 1227.24
     - 2.52
   * - west
     - ``pready``
     - out
     - Metal3
     - y = 1229.76
     -
   * - west
     - ``pslverr``
     - out
     - Metal3
     - y = 1232.28
     -
   * - west
     - ``irq``
     - out
     - Metal3
     - y = 1234.80
     -
   * - west
     - ``scan_in[23:16]``
     - in
     - Metal3
     - y = 1237.32 to 1272.60
     - 5.04
   * - west
     - ``scan_out[23:16]``
     - out
     - Metal3
     - y = 1239.84 to 1275.12
     - 5.04
   * - west
     - ``scan_in[7:4]``
     - in
     - Metal3
     - y = 1277.64 to 1292.76
     - 5.04
   * - west
     - ``scan_out[7:4]``
     - out
     - Metal3
     - y = 1280.16 to 1295.28
     - 5.04
   * - west
     - ``scan_in[15:12]``
     - in
     - Metal3
     - y = 1297.80 to 1312.92
     - 5.04
   * - west
     - ``scan_out[15:12]``
     - out
     - Metal3
     - y = 1300.32 to 1315.44
     - 5.04
   * - west
     - ``scan_in[11:8]``
     - in
     - Metal3
     - y = 1522.92 to 1538.04
     - 5.04
   * - west
     - ``scan_out[11:8]``
     - out
     - Metal3
     - y = 1525.44 to 1540.56
     - 5.04
   * - west
     - ``scan_in[3:0]``
     - in
     - Metal3
     - y = 2070.60 to 2085.72
     - 5.04
   * - west
     - ``scan_out[3:0]``
     - out
     - Metal3
     - y = 2073.12 to 2088.24
     - 5.04
   * - north
     - ``ing2_valid``
     - in
     - Metal2
     - x = 151.20
     -
   * - north
     - ``ing2_v5``
     - in
     - Metal2
     - x = 152.16
     -
   * - north
     - ``ing2_member[6:0]``
     - in
     - Metal2
     - x = 158.88 to 153.12
     - -0.96
   * - north
     - ``ing2_k4``
     - in
     - Metal2
     - x = 159.84
     -
   * - north
     - ``ing2_data[7:0]``
     - in
     - Metal2
     - x = 167.52 to 160.80
     - -0.96
   * - north
     - ``ing0_valid``
     - in
     - Metal2
     - x = 262.08
     -
   * - north
     - ``ing0_v5``
     - in
     - Metal2
     - x = 263.04
     -
   * - north
     - ``ing0_member[6:5]``
     - in
     - Metal2
     - x = 264.96 to 264.00
     - -0.96
   * - north
     - ``ing0_data[7:4]``
     - in
     - Metal2
     - x = 269.76 to 266.88
     - -0.96
   * - north
     - ``ing0_member[4:3]``
     - in
     - Metal2
     - x = 272.64 to 265.92
     - -6.72
   * - north
     - ``ing0_data[3:2]``
     - in
     - Metal2
     - x = 273.60 to 270.72
     - -2.88
   * - north
     - ``ing0_member[2:0]``
     - in
     - Metal2
     - x = 276.48 to 274.56
     - -0.96
   * - north
     - ``ing0_k4``
     - in
     - Metal2
     - x = 277.44
     -
   * - north
     - ``ing0_data[1:0]``
     - in
     - Metal2
     - x = 278.40 to 271.68
     - -6.72
   * - north
     - ``ing1_data[1:0]``
     - in
     - Metal2
     - x = 1907.04 to 1913.76
     - 6.72
   * - north
     - ``ing1_k4``
     - in
     - Metal2
     - x = 1908.00
     -
   * - north
     - ``ing1_member[2:0]``
     - in
     - Metal2
     - x = 1908.96 to 1910.88
     - 0.96
   * - north
     - ``ing1_data[3:2]``
     - in
     - Metal2
     - x = 1911.84 to 1914.72
     - 2.88
   * - north
     - ``ing1_member[4:3]``
     - in
     - Metal2
     - x = 1912.80 to 1919.52
     - 6.72
   * - north
     - ``ing1_data[7:4]``
     - in
     - Metal2
     - x = 1915.68 to 1918.56
     - 0.96
   * - north
     - ``ing1_member[6:5]``
     - in
     - Metal2
     - x = 1920.48 to 1921.44
     - 0.96
   * - north
     - ``ing1_v5``
     - in
     - Metal2
     - x = 1922.40
     -
   * - north
     - ``ing1_valid``
     - in
     - Metal2
     - x = 1923.36
     -
   * - north
     - ``ing3_data[7:0]``
     - in
     - Metal2
     - x = 2017.44 to 2024.16
     - 0.96
   * - north
     - ``ing3_k4``
     - in
     - Metal2
     - x = 2025.12
     -
   * - north
     - ``ing3_member[6:0]``
     - in
     - Metal2
     - x = 2026.08 to 2031.84
     - 0.96
   * - north
     - ``ing3_v5``
     - in
     - Metal2
     - x = 2032.80
     -
   * - north
     - ``ing3_valid``
     - in
     - Metal2
     - x = 2033.76
     -
   * - south
     - ``egr_data[31:0]``
     - out
     - Metal2
     - x = 2466.72 to 2526.24
     - 1.92
   * - south
     - ``egr_group[5:0]``
     - out
     - Metal2
     - x = 2528.16 to 2537.76
     - 1.92
   * - south
     - ``egr_valid``
     - out
     - Metal2
     - x = 2539.68
     -
   * - south
     - ``egr_ready``
     - in
     - Metal2
     - x = 2541.60
     -

.. end generated: pins

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are
horizontal TopMetal2 straps, 2.20 um wide, ``VDD`` and ``VSS`` alternating
every 25.20 um (50.40 um a pair). Vertical TopMetal1 straps of the same
width and pitch lie under them and feed the Metal1 rails through via
stacks. Each partition has its own grid up to TopMetal1, which the top's
TopMetal2 straps join.

The chip's grid lands on the TopMetal2 straps, either by extending its own
TopMetal2 straps onto them at the same height from the west edge and from
the east edge below the notch, or by straps laid over them. The straps stop
short of the west and east edges, and those above the notch's floor stop
short of the notch's west edge, as the table gives.

.. generated: supply

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 10 26 10 26

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres (um)
     - Pitch (um)
     - Extent (um)
   * - ``VDD``
     - TopMetal2
     - 28
     - 2.20
     - y = 46.36 to 1407.16
     - 50.40
     - x = 9.60 to 3390.72
   * - ``VDD``
     - TopMetal2
     - 18
     - 2.20
     - y = 1457.56 to 2314.36
     - 50.40
     - x = 9.60 to 2266.48
   * - ``VSS``
     - TopMetal2
     - 28
     - 2.20
     - y = 21.16 to 1381.96
     - 50.40
     - x = 9.60 to 3390.72
   * - ``VSS``
     - TopMetal2
     - 19
     - 2.20
     - y = 1432.36 to 2339.56
     - 50.40
     - x = 9.60 to 2266.48
   * - ``VSS``
     - TopMetal2
     - 1
     - 2.20
     - y = 1802.00
     -
     - x = 1836.50 to 2040.30
   * - ``VSS``
     - TopMetal2
     - 1
     - 2.20
     - y = 1802.00
     -
     - x = 122.90 to 326.70

.. end generated: supply

The static IR drop limit is 3% of the supply on each rail, shared out
between the levels because their drops add: 1.5% for the top, from its
TopMetal2 straps to the cells and the partitions' pins, and 1.5% for each
partition, from its TopMetal1 straps to its cells. The two shares take the
whole 3%, so no part of it is left to the chip's grid. The chip must hold
the supply at the block's TopMetal2 straps within its own tolerance, outside
this limit. Sign-off fed each level over its own straps, with the activity
of the workload run, and measured 0.12% in the top and 0.03% in the
partition (run signoff-6), so in practice the block uses a small part of
its shares.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``clk``
     - 125 MHz (8 ns)
     - 25 MHz (40 ns)
     - everything but the APB slave, the partitions included
   * - ``pclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - the APB slave, its half of the request handshake, ``IRQ_STATUS``
       and ``IRQ_ENABLE``

The two clocks are asynchronous. Every path between them ends on a
synchronizer or on data that a four-phase handshake holds steady, so the
chip needs no fixed phase between them. The block was closed with a setup
uncertainty of 240 ps and a hold uncertainty of 50 ps on both clocks, and
the jitter of the chip's clocks at the block's pins must stay within them.

Each clock is buffered inside the block from its pin, through the top and
into the partitions. ``clk`` has a designed tree: a root at the pin, a
trunk to taps at the partitions' clock pins, the pair channels, the hub and
the memories, gate taps for the clock gates, and the tool's tree below each
tap (floorplan chapter, clock structure). The memories are clocked 0.1 ns
ahead of their registers. The
timing models carry the insertion delay as the clock tree path from the
pin, so the chip can balance its tree against the model.

Over both levels, with sign-off's parasitics, the late derate and the
driving cell of the constraints at the pin, ``make clock-tree`` measured
``clk`` from 3.424 to 3.952 ns at the slow corner and from 1.478 to 1.873 ns
at the fast corner (run signoff-21; release 2.0: 3.442 to 4.012 ns and
1.358 to 1.796 ns, run signoff-16). These figures include the partitions' registers,
which the top's models count only up to the partitions' pins.

.. generated: clocks

Insertion delay from the clock pin to the registers, at a transition of 0.1
ns at the pin, as the top's timing models give it:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, earliest (ns)
     - Slow, latest (ns)
     - Fast, earliest (ns)
     - Fast, latest (ns)
   * - ``clk``
     - 2.951
     - 3.627
     - 1.332
     - 1.593
   * - ``pclk``
     - 0.658
     - 0.836
     - 0.304
     - 0.380

.. end generated: clocks

Resets
------

Both resets are active low, asserted asynchronously at the pins and released
through a reset synchronizer on the clock of their domain. Either can be
applied alone. Each must be held asserted for its minimum length, which
covers the other domain's synchronizer and the longest access in flight.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the partitions, the write lane, the scheduler, the egress FIFO and
       every other ``clk`` register, ``GROUP_EVENT_LO`` and
       ``GROUP_EVENT_HI`` of release 1.1 included. ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` keep their values.
   * - ``presetn``
     - 16 ``pclk`` cycles
     - ``IRQ_STATUS``, ``IRQ_ENABLE`` and the APB slave. The transfer in
       flight is abandoned. Traffic goes on, and the ``GROUP_EVENT``
       registers keep their values.

The memories are not reset. After ``rst_n`` is released the block clears its
partition memories, order table and group context, one row a cycle, and sets
``STATUS.READY`` when the longest, the order table's 512 rows, is done. Until then ingress bytes are
dropped, ``egr_valid`` is low and every APB transfer ends with ``pslverr``.

Scan
----

Every flip-flop is on a scan chain. The block has 24 chains from
``scan_in[N]`` to ``scan_out[N]``, and chains 4N to 4N+3 run through
``u_memberN``. A chain holds flip-flops of one clock only, so it has no
lockup latch, and chain 23 is the only one on ``pclk``.

Chains shift at 25 MHz on both clocks with ``scan_en`` and ``scan_mode``
high and both resets held released. ``scan_mode`` bypasses the reset
synchronizers, so a reset edge during the shift would clear every chain at
once. In functional operation ``scan_en`` and ``scan_mode`` must be held
low. ``scan_out`` is not held low while ``scan_en`` is low.

.. generated: scan

The block has 24 chains with 13171 scan flops. The longest holds 1337 flops,
so one load takes 1337 shift cycles, 53.5 us at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Chain
     - Clock
     - Flops
     - Runs through
   * - 0
     - clk
     - 232
     - ``u_member0``, its chain 0
   * - 1
     - clk
     - 232
     - ``u_member0``, its chain 1
   * - 2
     - clk
     - 232
     - ``u_member0``, its chain 2
   * - 3
     - clk
     - 229
     - ``u_member0``, its chain 3
   * - 4
     - clk
     - 232
     - ``u_member1``, its chain 0
   * - 5
     - clk
     - 232
     - ``u_member1``, its chain 1
   * - 6
     - clk
     - 232
     - ``u_member1``, its chain 2
   * - 7
     - clk
     - 229
     - ``u_member1``, its chain 3
   * - 8
     - clk
     - 232
     - ``u_member2``, its chain 0
   * - 9
     - clk
     - 232
     - ``u_member2``, its chain 1
   * - 10
     - clk
     - 232
     - ``u_member2``, its chain 2
   * - 11
     - clk
     - 229
     - ``u_member2``, its chain 3
   * - 12
     - clk
     - 232
     - ``u_member3``, its chain 0
   * - 13
     - clk
     - 232
     - ``u_member3``, its chain 1
   * - 14
     - clk
     - 232
     - ``u_member3``, its chain 2
   * - 15
     - clk
     - 229
     - ``u_member3``, its chain 3
   * - 16
     - clk
     - 1337
     - the top's own flops
   * - 17
     - clk
     - 1337
     - the top's own flops
   * - 18
     - clk
     - 1337
     - the top's own flops
   * - 19
     - clk
     - 1337
     - the top's own flops
   * - 20
     - clk
     - 1337
     - the top's own flops
   * - 21
     - clk
     - 1337
     - the top's own flops
   * - 22
     - clk
     - 1335
     - the top's own flops
   * - 23
     - pclk
     - 114
     - the top's own flops

.. end generated: scan

Spare cells
-----------

Each copy of ``vcat_member`` carries eight groups of spare cells for a
metal-only change, and the top carries 50. A group holds four
scan flip-flops (``sg13g2_sdfrbpq_1``), four each of ``sg13g2_inv_2``,
``sg13g2_inv_4``, ``sg13g2_buf_2`` and ``sg13g2_buf_4``, six each of
``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, four each of ``sg13g2_xor2_1``,
``sg13g2_mux2_1`` and ``sg13g2_a21oi_1``, and its tie cells. Every input is
tied, the flip-flops' resets high and all else low, clocks included, and
every output is open.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um\ :sup:`2`)
     - Share of the standard-cell area
   * - ``vcat_member``, each copy
     - 8
     - 448
     - 6,096
     - 2.53%
   * - ``quinoa_vcat``
     - 50
     - 2,800
     - 38,102
     - 1.72%

The cells are named ``spare_R_S_NN``, where R and S are the row and site of
the group's lower-left corner and NN runs from 00 to 55 in the order of the
list above, ties last; their tie nets are ``spare_R_S_low_K`` and
``spare_R_S_high_0``. An ECO finds them by name and master (``spare_*``
at the top and ``u_memberN/spare_*`` in the flat netlist), clears
dont_touch on the cells and nets that it rewires, and leaves them at their
places.

Port budgets
------------

The block was closed against these budgets at its boundary, from its locked
sign-off limits and its constraints. Times count from the clock edge at the
mean arrival of the block's registers, that is the chip's clock at the
block's pin plus the model's insertion delay: the slow corner's mean for
the latest times and the fast corner's for the earliest. The constraints
give them as plain times, the mean added to each input's time and taken
from each output's, so every timer reads the same budgets. An input must arrive at the
pin no earlier and no later than given. For an output, the chip gets the
given time from the block's pin to its capturing register, setup included,
and no output changes before the clock edge. Every
input is taken as driven by ``sg13g2_buf_4`` and every output as loaded with
10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, earliest to latest (ns)
     - Output, time outside (ns)
   * - ``ing0_*`` to ``ing3_*``
     - ``clk``
     - 0 to 3.6
     -
   * - ``egr_data``, ``egr_group``, ``egr_valid``, ``egr_ready``
     - ``clk``
     - 0 to 4.0
     - 4.0
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - 0 to 9.0
     - 9.0
   * - ``scan_in[22:0]``, ``scan_out[22:0]``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 0 to 2.4
     - 2.4
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``pclk``
     - 0 to 6.0
     - 6.0
   * - every data and scan port in ``shift``
     - ``clk`` or ``pclk``
     - 0 to 12.0
     - 12.0

The resets are asynchronous and have no budget: the path from each reset
pin to its synchronizer is held to 8 ns from the pin with the clock latency
ignored, and has no hold check. Release 1.2 counted a budget of 2.4 ns
(``rst_n``) and 6.0 ns (``presetn``) and the mean clock arrival inside that
bound. In ``func`` the scan controls are
held low by case analysis, and their budget applies to the flow's hold
repair of the shift paths. In ``shift`` both resets are held released.

What the chip must do
---------------------

- Place the framer in the notch, at the design rules' spacing from the
  block's shapes along the notch's edges.
- Connect ``VDD`` and ``VSS`` on TopMetal2 as above.
- Place metal fill and meet the density rules over the block. The block has
  no fill, and its density was not checked.
- Provide the seal ring, the pads and their supplies. The block has none.
- Merge ``vcat_member`` into ``quinoa_vcat.gds`` from the partition's GDS,
  or take ``quinoa_vcat.flat.gds``.
- Hold ``scan_en`` and ``scan_mode`` low in functional operation, and apply
  each reset for at least its minimum length.

What was not checked
--------------------

- The inside of the kit's memories. Sign-off's DRC and LVS take them as
  black boxes, so their layout is the kit's as delivered.
- IR drop with the chip's real supply pads. Each level was analysed fed
  over its own straps, and the chip's grid and pads were not modelled.
- Metal density, as above.
- The block's timing with the chip's real clock tree. Flat timing covers
  both levels of the block with their own trees and the budgets above.
