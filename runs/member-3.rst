member-3: the partition at 64 bits
==================================

With ``DESKEW_WIDTH`` at 64 the partition's ``wr_data`` port doubles to 64
bits and its ``wr_`` bus grows to 110 signals; synthesis gives 3,692 cells
(3,628 at 32 bits). At the old aspect the partition came out at 844.80 x
540.54 um and placed at 64.8%, outside the 63% target, and a core
utilization of 0.598 then gave 844.80 x 555.66 um. The top needed the
partition lower, so the strip of logic beside its memories was widened from
40.32 to 103.68 um: the partition is 908.16 x 517.86 um and places at 63.0%
(commit f665873, ``make LEVEL=vcat_member views``).

.. list-table::
   :header-rows: 1

   * - Figure
     - member-2 (32 bits)
     - member-3 (64 bits)
   * - Outline (um)
     - 844.80 x 532.98
     - 908.16 x 517.86
   * - Placed utilization
     - 63.6%
     - 63.0%
   * - Setup, final (ns)
     - +0.254
     - +0.332
   * - Hold, final (ns)
     - +0.070
     - +0.099
   * - Router violations
     - 0
     - 0

Its pins stay where they were, ``wr_`` and ``cfg_`` on the east edge and the
ingress at the east end of the north edge; the top mirrors the west column
so that those pins face the west channel.
