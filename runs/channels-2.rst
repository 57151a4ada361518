Run channels-2: the hub's placement against the channel cuts
============================================================

Run signoff-12 left five cuts over the 70% budget. The nets in them, by
``make channels`` and a count of each crossing net's ends:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets, use
     - What crosses
   * - West channel beside ``u_member2``
     - 674, 106.6%
     - the east column's ``wr_`` buses to write lane registers placed in the
       channel (139), write lane nets to the strip (about 120), ``cfg_``
       nets to the register file in the pocket (108), APB nets (70)
   * - Pocket beside ``u_member3``
     - 935, 99.1%
     - the east column's ``wr_`` buses (196), ``cfg_`` (66) and over 300
       nets of group state, alarm counters, register file and bridge, all
       placed in the pocket
   * - Hub strip under ``u_member3``
     - 1,052, 81.9%
     - ``wr_`` (193), ``cfg_`` (about 100), APB (41), over 400 of the hub's
       own nets
   * - Between bank columns A and B
     - 77, 122.7%
     - about 50 bank request nets (``u_scheduler.request_*``) from
       registers at the strip's west end
   * - Between bank columns B and C
     - 75, 113.6%
     - about 30 nets to group-state registers placed in column C's pair
       channel

The placer had put the hub's logic wherever rows were free, in the
channels included. Three changes of the plan were tried on signoff-12's
floorplan:

1. Placement regions holding the hub in the strip, by module (write lane
   west of the pocket's mouth, the rest east of it), kept through the whole
   flow. Every ordering failed the global route (GRT-0116, for example
   2,071 nets against 1,476 tracks at the strip west of the pocket). The
   hub holds about 0.45 mm\ :sup:`2` of cells before repair, which needs about
   0.7 mm\ :sup:`2` of rows at the placement density; the strip east of
   ``u_member3`` and the rows under the notch give about 0.45 mm\ :sup:`2`.
2. Global routing capacity held back in the gaps between bank columns
   (0.8): 115.2% and 121.2%, the rest unchanged. The gaps' nets start at
   cells placed above or inside the pair channels, and the other way is
   about 1.6 mm longer.
3. The regions of attempt 1 for the first global placement only, the second
   (timing-driven) placement with only the pocket above the notch's floor
   kept empty, and all regions released before legalization, since the
   clock tree and repair stages legalize their cells without joining them
   to a region.

The third attempt, with the gaps' capacity held back fully, on the flow of
the release (runs exp-i and exp-j, the latter with the top's spare cells):

.. list-table::
   :header-rows: 1

   * - Cut
     - signoff-12
     - exp-i
     - exp-j
   * - West channel beside ``u_member2``
     - 106.6%
     - 58.5%
     - 58.6%
   * - Pocket beside ``u_member3``
     - 99.1%
     - 48.2%
     - 52.0%
   * - Hub strip under ``u_member3``
     - 81.9%
     - 75.2%
     - 75.2%
   * - Spine, at the top of the banks
     - 66.1%
     - 74.6%
     - 73.1%
   * - Pair channel in column C, upper row
     - 48.8%
     - 72.1%
     - 66.3%
   * - Between bank columns A and B
     - 122.7%
     - 80.3%
     - 93.9%
   * - Between bank columns B and C
     - 113.6%
     - 140.9%
     - 142.4%
   * - Global-route overflow (gcell edges)
     - 0
     - 0
     - 3
   * - Sign-off setup / hold, top (ns)
     - +0.345 / +0.078
     - +0.179 / +0.091
     - +0.097 / +0.113
   * - Sign-off electrical, top
     - pass
     - fail, ``g_bank[12]`` ``A_DIN[43]`` 0.598 ns
     - fail, ``g_bank[15]`` ``A_ADDR[5]`` 2.18 ns

The west channel and the pocket came within budget, but the placement
crowded the banks' inputs, broke the memories' slew limit and, with the
spare cells, the setup target and the global route. It was not kept; the
flow places the hub as in signoff-12 and the cuts stay open in the pending
list. Other ways were weighed and not run: Metal5 over a partition or bank
is reachable only from a channel beside it (Metal1 to Metal4 are blocked
there), and a west-column ``wr_`` bus over both partitions would need 1.9 mm
without a row for a repeater; layer ranges per net only move a net between
the two layers that a cut already counts; wider gaps between bank columns
narrow the spine, itself near 70%, and move the egress pins.
