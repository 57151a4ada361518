Run signoff-11: release 2.0's first sign-off run
================================================

``make signoff NUM_THREADS=4`` in a clean checkout of commit ec64af4, the
first commit with release 2.0's flow, designed clock trees and own checks
together. It took 73 minutes beside other runs. Every step ran to its end,
and the target failed on the items below.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Sign-off
     - FAIL: record only (29 passed)
     - FAIL: electrical, levels, record (28 passed)
   * - Setup slack, func, slow (ns)
     - +0.038
     - +0.084
   * - Hold slack, fast (ns)
     - +0.102
     - +0.099
   * - Power, workload (mW)
     - 10.72
     - 74.58 (the four partitions included)
   * - Flow's timer against sign-off's, largest difference
     - 1.2 ps (output ports)
     - 4.6 ps (setup endpoints)

The record check compares with release 1.2's recorded figures, which
release 2.0 changes by design (cells, slack, power); ``levels`` failed at
the top only because the partition's report did. The top's electrical check
found the trunk's first two main repeaters driving 15 and 10 inputs against
the library's limit of 8, and one net, ``max_length13797/A``, at 2.878 ns of
slew against 2.507 ns:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clk_trunk_main_1/X 15 (at most 8), clk_trunk_main_2/X 10 (at most 8)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst max_length13797/A 2.878 ns (at most 2.507)

The partition's worst setup path was ``cfg_addr[4]`` into
``u_access.address[4]``, which the hold repair had given a 0.617 ns delay
cell: the flow's two-corner session took the fast corner's mean arrival for
the earliest input times at the slow corner too. Commit 7394b5a times the
flow's earliest inputs at each corner's own mean, and the partition's routed
setup went to +0.314 ns (run lead-g). Commit 2946f25 splits trunk nets at
seven loads.

The own checks: flat timing passed in both modes at both corners, the
four-state and scan shift checks passed (24 chains, 12,715 scan flops, the
longest 1,272), the correlation record met its 20 ps aim on every item at
both levels, and the hand-off was gathered. The clock measurement failed:
``clk`` from 2.402 to 2.884 ns at slow, 0.482 ns of skew. The channel check
failed on five cuts (west channel beside ``u_member2`` 102.8%, pocket 99.3%,
hub strip 84.3%, the gaps between bank columns 118.2% and 119.7%), with no
global-route overflow.
