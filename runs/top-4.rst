top-4: first floorplan at 64 bits, spine between columns B and C
================================================================

The first layout of the top at ``DESKEW_WIDTH`` = 64 followed the reviewed
plan: eight pairs along the south edge in four columns, the spine between
the second and third columns, the hub strip above the banks, the partitions
above the strip with the west column mirrored, and the order table 100 um
east of the spine on the strip's floor. The partition was then 844.80 x
555.66 um, so the strip was 228 um high.

The top placed and built its clock tree (setup +0.060 ns, hold +0.100 ns
after the tree) and stopped in global routing::

    [WARNING GRT-1285] 1451 nets must cross the edge of the area from
    (1879.2, 957.6) to (3400.3, 2358.7) um, but at these settings the router
    counts 966 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

That area is the pocket, the space under the notch and the strip east of
the partitions. Its only way west is the strip, and the order table stood in
the strip there with 31 um of Metal3 above it. The placement had put most of
the write lane (84,000 um2) and the scheduler (31,000 um2) east of that cut
and the group state (99,000 um2) west of it, so their traffic crossed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
   * - Placed, setup (ideal clocks)
     - -0.973 ns (a slew-limited net in the scheduler)
   * - Clock tree, setup and hold
     - +0.060 ns, +0.100 ns
   * - Global route
     - failed, 1,451 nets across 966 tracks

The fixes went into run top-5: a wider and lower partition to raise the
strip, the spine under the notch so that the hub sits in the widest free
area, and the order table beside the spine's head.
