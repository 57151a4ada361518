flat-3: flat timing at 64 bits, one output budget missed
========================================================

``make flat-timing`` on the sign-off outputs of run signoff-5 (commit
f95a716) linked 72,415 cells. Setup and hold of the whole design were met
in both modes, and three of the four sessions passed. The ``func`` session
at the slow corner failed on one copy's output budget::

    partition ports, setup: latest input and longest output against 6.200 and 6.000 ns
      copy        clock in slack out slack    input  pin          output  pin          budget
      u_member0   2.793    0.731    0.790    5.753  cfg_write     5.846  cfg_rdata[2]  met
      u_member1   2.871    0.708    0.634    5.746  scan_in[2]    6.076  wr_valid      MISSED
      u_member2   2.792    0.775    1.133    5.711  cfg_write     5.665  cfg_rdata[7]  met
      u_member3   2.873    0.834    0.708    5.633  scan_in[3]    5.963  scan_out[3]   met

The path leaves ``u_member1`` at 3.338 ns and reaches a write lane clock
gate at 8.054 ns, through three slew buffers, a wire-length buffer and an
``and2_1`` that takes 1.253 ns. The top met this path with 0.634 ns to
spare, because the partition's timing view gives ``wr_valid`` 0.47 ns after
its mean clock arrival, well inside the 1.76 ns that the partition's budget
allows it. Nothing in the top's flow held the top to its share of the
period, so its repairs left weak cells on the path.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst slack (ns)
     - Result
   * - ``func``, slow, setup
     - +0.051
     - failed, output budget of ``u_member1``
   * - ``func``, fast, hold
     - +0.054
     - passed
   * - ``shift``, slow, setup
     - +2.823
     - passed
   * - ``shift``, fast, hold
     - +0.054
     - passed

The fix is run top-9.
