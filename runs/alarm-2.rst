Run alarm-2: the top rebuilt against the partition output budgets and from random starts
======================================================================================

Run signoff-19 left release 2.1 with two failures: flat timing missed two
partition output budgets, and the partition's sign-off had not run on
release 2.1's sources. This run closed both. Each build is the top at
eight threads on this machine, in the working build; the partition is
release 2.0's layout throughout, unchanged.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit and change
     - Outcome
   * - b1
     - a794df2 (first version): the repair stage's partition output
       budgets (assigned delays on the partitions' output arcs, from the
       partition's mean clock arrival plus 1.76 + 0.15 ns) also in the
       rounds and settle stages, and a second sizing pass after the settle
       stage's slew repair
     - worst slack through the partitions' outputs at the settle stage's
       start +0.044 ns (``u_member1``), after it +0.253 ns; the settle
       stage's incremental detailed route ended with one Metal4 short at
       ``u_member3``'s pin edge (x = 2017 um, y = 1273 um), where no cell
       had moved
   * - b2
     - a794df2: the nets that the router's report names routed again, up
       to twice
     - the first attempt moved the short to Metal2 at the same spot, the
       second ended clean; the settle stage took 945 s, the flow's gate
       read setup +0.183 ns and hold +0.102 ns
   * - --
     - partition sign-off on release 2.1's sources (run signoff-20)
     - ``gatesim`` failed all 16 items: from two of three random starts,
       ``GROUP_EVENT_HI`` read 0x1ffffffc after reset. The alarm counter's
       waiting counts sit behind a clock gate that opened only on an event
       or a take, and a simulation whose synchronized reset starts low
       gives them no edge; mended in commit 90d7db4 (the gate is open while
       ``rst_n`` is asserted)
   * - b3
     - 90d7db4: the mended RTL; synthesis 29,999 cells (30,616 before)
     - the place stage's legalization failed (DPL-0036) on a write lane
       register that the global placer had put in the 454 um2 region of
       the presetn synchronizers, where joining it and five buffers took
       the region from 0.70 to 0.90 of its area
   * - b4
     - 51fb8b7: a cell joins a region's group only while the group fills
       at most 0.75 of it (the bank register regions reach 0.67 to 0.71)
     - placed and routed; the settle stage moved the input of a leaf
       buffer of hub 9's gate tree to its own output, a loop; stopped
   * - b5
     - ce41903: the settle stage moves only registers and clock gates
     - flow's gate setup +0.178 ns, hold +0.105 ns; at sign-off (run
       signoff-20) seven registers of two hub 2 leaves read 157 ps of
       clock slew at the typical corner (limit 150), after the settle stage
       had sized their sibling leaf up, and power was 69.49 mW against the
       69.2 mW goal: the clock tree drew 8.21 mW against run signoff-19's
       7.90 mW, most of it in the gate taps' trees (hub 4's gate tap had 27
       buffers for 18 clock gates, and 97 buf_8 and buf_16 buffers of the
       full-rate trees drove one or two pins, 1.55 mW)
   * - b6
     - c1e99dc: the settle stage takes such buffers down a size while their
       loads' slew stays within bound and their clock is at most 0.02 ns
       later, and sizes clock leaves in passes against 0.235 ns at slow
     - 67 buffers down a size, five hub 2 leaves up; full-rate clock power
       estimate of the tree 8.02 to 7.50 mW (``make clock-power``), worst
       clock slew at the typical corner 157.4 to 141.5 ps. The layout of
       release 2.1

Stages of b6 (the flow's reports; setup at slow and hold at fast, 5%
derates):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Area (um2, utilization)
   * - place
     - -0.297
     - -0.620
     - -0.717
     - 5,325,430 (67%)
   * - clock tree
     - +0.406
     - 0
     - +0.100
     - 5,474,107 (69%)
   * - route
     - -1.186
     - -14.157
     - -0.006
     - 5,548,563 (70%)
   * - repair
     - -0.036
     - -0.070
     - +0.098
     - 5,585,593 (70%)
   * - rounds
     - +0.052
     - 0
     - +0.105
     - 5,587,919 (71%)
   * - settle and final
     - +0.191
     - 0
     - +0.103
     - 5,587,108 (71%)

The route stage's incremental global route left four gcell edges over
(GRT-1288 near x = 2002 um, y = 1411 um), and the detailed routes of every
stage ended clean. At eight threads the top's stages took 154 s (route),
38 s (repair), 36 s (rounds) and 45 s (settle).
