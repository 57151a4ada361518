Run signoff-20: release 2.1's sign-off runs in the working build
=================================================================

``signoff run signoff/NAME.toml -j 6`` (partition) and ``-j 8`` (top),
each with ``--release``, in the working build while the top's layout was
rebuilt (run alarm-2). The partition's layout is release 2.0's throughout,
unchanged to the byte. The runs gave the record of commit d1d3a67; the
release run is signoff-21.

.. list-table::
   :header-rows: 1

   * - Part
     - Sources
     - Verdict
   * - partition, first
     - release 2.1's RTL of commit d611f79 (the tree at d38c449)
     - FAIL: ``gatesim`` 0 of 16 items. From two of three random starts
       every run read ``GROUP_EVENT_HI`` as 0x1ffffffc after reset (for
       example ``ERROR 5803 ns resets: read 01c returned 1ffffffc,
       expected 00000000``); the runs from all ones and the third random
       start passed. The alarm counter's waiting counts sat behind a clock
       gate that was shut while the reset was asserted (run alarm-2);
       every other check passed, the bench included
   * - partition, second
     - commit 90d7db4 (the gate open during reset)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - top, first
     - layout of commit ce41903 (build b5 of run alarm-2)
     - FAIL: ``clocks`` (157.32 ps of clock slew at the typical corner at
       seven registers, limit 150), ``goals`` (power 69.489 mW, goal
       69.2), ``record``; ``drc`` and ``lvs`` stopped on the partition's
       report, which the partition's second run was writing at the time
   * - top, second
     - layout of commit c1e99dc (build b6)
     - FAIL on ``record`` alone (synthesis cells and wire length against
       run signoff-18's record); 30 passed, goals 5 of 5 and levels
       included. ``make record`` wrote the record from this report and the
       partition's second

The second top run's figures are those of the release run (run
signoff-21), whose layouts are byte-identical: setup +0.191 ns, hold
+0.102 ns, power 68.97 mW, clock slew within 150 ps at the typical corner.
In the working build, ``make -k own-checks`` on these reports passed flat
timing (all four sessions, every partition port budget met), the
four-state, scan shift and correlation checks, and failed the clock tree
(3.952 ns, skew 0.528 ns) and the channel cuts, as the release run did.
