top-9: the top held to its share of the partition's outputs
============================================================

Run flat-3 found that the top used 6.076 ns of the period after
``u_member1/wr_valid``, against the 6.0 ns that the partition's output
budget leaves it. The partition's timing view gives each output as early
as this layout makes it, so the top's repairs saw 0.6 ns or more of slack
on those paths and left weak cells on them.

The repair stage now times each partition output as settling at the
latest time that the budget allows (commit 4ab335b): the clock insertion
inside the partition, from the view's clock tree path at the slew of the
copy's clock pin, plus 1.76 ns, the period less the setup uncertainty and
the 6.0 ns output budget. A first trial with that figure alone met
``wr_valid`` but left two scan outputs over the budget in flat timing::

      u_member1   2.871    0.707    0.596    5.747  scan_in[2]    6.105  scan_out[1]   MISSED
      u_member3   2.873    0.852    0.653    5.610  scan_in[3]    6.018  scan_out[3]   MISSED

Both go to the top's ``scan_out`` ports. Their output delay is taken from
the mean clock arrival of the registers, which in flat timing counts the
partitions' registers too and lies 0.14 ns earlier (2.658 against 2.795 ns).
The repair stage therefore adds 0.15 ns to the settling time. The
partition and the top's stages up to routing are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8, flat-3
     - Trial
     - top-9
   * - Flow, repaired (setup, hold, ns)
     - +0.368, +0.099
     - +0.367, +0.100
     - +0.367, +0.100
   * - Sign-off timing of the top (setup, hold, ns)
     - +0.052, +0.054
     - +0.035, +0.056
     - +0.122, +0.054
   * - Flat timing, worst output use (ns, limit 6.0)
     - 6.076, ``u_member1/wr_valid``
     - 6.105, ``u_member1/scan_out[1]``
     - 5.970, ``u_member1/scan_out[3]``
   * - Flat timing sessions passed
     - 3 of 4
     - 3 of 4
     - 4 of 4

The repair changed 2,231 cells of the routed layout, which were routed again
without violation or antenna. The sign-off figures of this column come from
``signoff run --only parasitics,timing``. The whole sign-off run on this
layout is signoff-6.
