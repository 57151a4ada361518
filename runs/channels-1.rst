Run channels-1: routed channel cuts against the track budget
============================================================

``make channels`` counted the routed nets across every cut of the
floorplan chapter's table on release 1.0's routed top (run top-9, which
releases 1.1 and 1.2 keep) and on release 2.0's experimental top of run
lead-d, at the fullest line along each channel, wall to wall, with a
non-default-rule net taking three tracks. The chapter's own "routed use"
column had been counted by hand at one line per channel of run top-8; the
script reproduces its figures at those lines (350 at y = 990 um in the
spine, 838 at x = 1300 um in the strip) and reports the fullest line
instead.

.. list-table::
   :header-rows: 1

   * - Cut
     - Tracks
     - Release 1.0 nets, use
     - lead-d nets, use
   * - Spine, at the top of the banks
     - 710
     - 377, 53.4%
     - 554, 80.0%
   * - Spine, between the bank rows
     - 710
     - 125, 18.5%
     - 111, 16.2%
   * - West channel, beside ``u_member2``
     - 638
     - 627, 98.9%
     - 585, 92.6%
   * - West channel, beside ``u_member0``
     - 638
     - 325, 51.3%
     - 358, 56.4%
   * - Pocket, beside ``u_member3``
     - 954
     - 925, 97.4%
     - 944, 99.8%
   * - Hub strip, under ``u_member3``
     - 1,292
     - 1,143, 89.1%
     - 1,066, 82.7%
   * - Pair channel in column C, upper row
     - 520
     - 256, 49.2%
     - 253, 49.4%
   * - Pair channel in column C, lower row
     - 520
     - 149, 29.8%
     - 135, 26.7%
   * - Between bank columns A and B
     - 66
     - 80, 130.3%
     - 77, 119.7%
   * - Between bank columns B and C
     - 66
     - 85, 134.8%
     - 80, 121.2%
   * - Global-route overflow (gcell edges)
     -
     - 4
     - 0

Run lead-e put soft placement blockages over the west channel beside the
partitions, the pocket and the spine, so that the hub's logic would stay
out of them and leave their tracks to the buses. The global route then
failed at the pocket's mouth by the notch's inner corner, where the logic
went instead:

.. code-block:: text

   [WARNING GRT-1285] 1227 nets must cross the edge of the area from (820.8, 1396.8)
   to (2397.6, 2358.7) um, but at these settings the router counts 1137 tracks
   across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The blockages were taken out again. The gaps between bank columns cannot
reach 70% by their spacing alone: they need about 31 um each for the nets
they carry, and the 232.8 um that the four columns leave across the core
below the strip also hold the spine, itself at 80%. No further attempt was
made in this run; the cuts over budget stay open.
